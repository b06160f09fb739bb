# Buffer the macro outputs near their capacitance limit
# The design repair leaves a net that an SRAM drives over the pin's limit as it was: on run K3's routed layout it
# named 12 capacitance violations, repaired none, and sign-off read two SRAM read-data pins over their 64 fF limit
# (bank[8] A_DOUT[13] at 67.8 fF, bank[11] A_DOUT[33] at 66.2 fF), whose wires run the length of the channel to their
# registers. Each macro output that the slow corner's capacitance check names against MACRO_OUTPUT_CAP_LIMIT gets a buffer just outside the macro's
# edge at the pin, which then drives the wire; the timing repairs that follow see the new stage.
proc buffer_macro_outputs {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  # Macro output pins by the name that the timing reports give them
  set outputs [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set outputs "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" $iterm
      }
    }
  }

  # Pick the outputs over a tighter limit
  # The design-wide limit holds only while the outputs are picked. The tightest limit of a pin rules, so raising the
  # design's limit again leaves the Liberty limits in force.
  set_max_capacitance $::env(MACRO_OUTPUT_CAP_LIMIT) [current_design]
  with_output_to_variable report {report_check_types -max_capacitance -violators}
  set_max_capacitance 1e6 [current_design]
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]
        || ![dict exists $outputs $name]} {
      continue
    }
    set iterm [dict get $outputs $name]
    set inst [$iterm getInst]
    set macro [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Step out of the macro across its nearest edge
    set gap [expr {round(3 * $dbu)}]
    set edges [list \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]] \
      [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set net [[$iterm getNet] getName]
    insert_buffer -net [string map {\\ {}} $net] -buffer_cell $cell -buffer_name macro_out_$count \
      -net_name macro_out_${count}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "macro_outputs: $name buffered by macro_out_$count"
    incr count
  }
  puts "macro_outputs: $count macro outputs over their capacitance limit buffered"
  return $count
}
