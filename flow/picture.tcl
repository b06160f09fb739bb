# Placement picture
read_db $::env(FLOW_DIR)/placed.odb

# Write every instance box with its unit
set block [ord::get_db_block]
set die [$block getDieArea]
file mkdir $::env(FLOW_DIR)/reports
set boxes [open $::env(FLOW_DIR)/reports/placement_boxes.txt w]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [$master getType] == "CORE_WELLTAP"} {
    continue
  } else {
    set kind cell
  }
  set unit [lindex [split [string map {\\ {}} [$inst getName]] "."] 0]
  puts $boxes "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

# Draw the boxes
exec python3 scripts/draw_placement.py $::env(FLOW_DIR)/reports/placement_boxes.txt \
  $::env(FLOW_DIR)/reports/placement.png $::env(PICTURE_WIDTH)
puts "picture: wrote $::env(FLOW_DIR)/reports/placement.png"
