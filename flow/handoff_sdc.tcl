# Hand-off constraints of one mode
set_thread_count $::env(HANDOFF_THREADS)
set corners $::env(VIEW_CORNERS)
set mode $::env(HANDOFF_MODE)

# Read every corner with its parasitics
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_PREFIX)_$corner.spef
}
puts "views: $mode on [llength $corners] corners with their parasitics"

# Read the mode's constraints on the built tree
# The budget helper measures the mean clock arrival only once the tree is declared built, and names the register
# nearest that mean at every corner as the reference pin of each port delay.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# Record the arrivals and slacks
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] { get_property $clock name }]] {
  set means [lmap corner $corners { format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner] }]
  lappend arrivals "#   $clock: [join $means {, }]"
}
source flow/handoff_slacks.tcl
set recorded [slack_figures $corners]
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures [join $recorded \n]
close $figures
puts "views: $mode recorded [llength $recorded] slack figures on the layout"

# Write the constraints as the timer holds them
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $sdc.body
set channel [open $sdc.body]
set body [read $channel]
close $channel
file delete $sdc.body

# Add the title and the arrivals
set channel [open $sdc.tmp w]
puts $channel "# $::env(DESIGN_NAME) constraints in mode $mode"
puts $channel "# Each port delay counts from the clock pin named by -reference_pin, the register whose clock arrival lies"
puts $channel "# nearest the mean of its clock at every corner. Mean clock arrivals at the registers:"
puts $channel [join $arrivals \n]
puts -nonewline $channel $body
close $channel
file rename -force $sdc.tmp $sdc
puts "views: wrote [file tail $sdc]"
