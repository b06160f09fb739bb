# Routing-violation map
# Draws the violations of a detailed route's report over its layout and counts them by area and layer.
read_db $::env(CHECK_DB)
source flow/boxes.tcl

# Write the macros and the dimmed cells
file mkdir $::env(FLOW_DIR)/reports
proc dimmed {unit} {
  return drc_cell
}
write_boxes $::env(FLOW_DIR)/reports/drc_boxes.txt dimmed

# Count and draw the violations
puts [exec python3 scripts/drc_map.py $::env(FLOW_DIR)/reports/drc_boxes.txt $::env(DRC_REPORT) \
  $::env(FLOW_DIR)/reports/drc_map.png $::env(PICTURE_WIDTH) $::env(CROSSBAR_COLUMN)]
