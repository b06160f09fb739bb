# Placement picture
read_db $::env(FLOW_DIR)/placed.odb

# Show the cells and macros without the grid
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_DIR)/reports/placement.png
puts "picture: wrote $::env(FLOW_DIR)/reports/placement.png"
