# Hand-off netlists and abstract
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)
set views_dir $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

# Write the netlists
# The fill cells carry no logic, so both netlists leave them out.
write_verilog -remove_cells $::env(FILL_CELLS) $views_dir/$name.v.tmp
file rename -force $views_dir/$name.v.tmp $views_dir/$name.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $views_dir/${name}_pg.v.tmp
file rename -force $views_dir/${name}_pg.v.tmp $views_dir/${name}_pg.v
puts "views: wrote $name.v and ${name}_pg.v"

# Write the abstract
# Every layer that the block draws on is obstructed whole, so the chip routes over the block on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $views_dir/$name.lef.tmp
file rename -force $views_dir/$name.lef.tmp $views_dir/$name.lef
puts "views: wrote $name.lef"
