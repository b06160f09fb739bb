# Hand-off timing check of one mode
set corners $::env(VIEW_CORNERS)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)

# Refuse constraints that need the project's helpers
set channel [open $sdc]
set text [read $channel]
close $channel
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival source} {
  if {[regexp -line "(^|\\s)$word\\M" $text]} {
    error "views: [file tail $sdc] still uses $word"
  }
}

# Read the netlist and the parasitics of every corner
# Whether every loaded net has parasitics is for the sign-off's own check on the same extraction.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_PREFIX)_$corner.spef
}

# Read the constraints and check the endpoints
# lite_clk is declared at its own port as clk divided by two, with the divider outside the block, so the timer's
# warning 1062 that no path leads from clk to that port is expected and passed over.
read_sdc $sdc
sta::redirect_string_begin
check_setup -verbose
set problems {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[string trim $line] ne "" && ![regexp {^Warning 1062: generated clock (\S+) source pin \1 missing paths} $line]} {
    lappend problems $line
  }
}
set problems [join $problems \n]
if {$problems ne ""} {
  puts $problems
  error "views: check_setup finds problems with [file tail $sdc]"
}
puts "views: [file tail $sdc] loads in a fresh session, every endpoint constrained"

# Compare the slacks with the layout's
# The netlist, parasitics and constraints are timed here alone, as the chip team will time them, and must give the
# slacks that the mode's own constraints gave on the final database.
set channel [open $::env(HANDOFF_FIGURES)]
set expected [split [string trim [read $channel]] \n]
close $channel
source flow/handoff_slacks.tcl
set figures [slack_figures $corners]
if {[llength $expected] != [llength $figures]} {
  error "views: [file tail $::env(HANDOFF_FIGURES)] holds [llength $expected] figures, not [llength $figures]"
}
set mismatches 0
foreach figure $figures layout $expected {
  set value [lindex $figure end]
  set wanted [lindex $layout end]
  if {[lrange $figure 0 end-1] ne [lrange $layout 0 end-1]} {
    error "views: figure [lrange $figure 0 end-1] stands against [lrange $layout 0 end-1] of the layout"
  }
  set same [expr {[string is double -strict $value] && [string is double -strict $wanted]
    ? abs($value - $wanted) <= 0.0015 : $value eq $wanted}]
  puts "views: $mode [join [lrange $figure 0 end-1]] slack $value ns, $wanted ns on the layout[expr {$same ? "" : ", differs"}]"
  if {!$same} {
    incr mismatches
  }
}
if {$mismatches} {
  error "views: $mismatches slack figures of [file tail $sdc] differ from the layout's"
}
puts "views: [file tail $sdc] gives the layout's slacks at every corner"
