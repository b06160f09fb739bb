# Placement picture
read_db $::env(FLOW_DIR)/placed.odb
source flow/boxes.tcl

# Write every instance box with its unit
file mkdir $::env(FLOW_DIR)/reports
proc unit_kind {unit} {
  return $unit
}
write_boxes $::env(FLOW_DIR)/reports/placement_boxes.txt unit_kind

# Draw the boxes
exec python3 scripts/draw_placement.py $::env(FLOW_DIR)/reports/placement_boxes.txt \
  $::env(FLOW_DIR)/reports/placement.png $::env(PICTURE_WIDTH)
puts "picture: wrote $::env(FLOW_DIR)/reports/placement.png"
