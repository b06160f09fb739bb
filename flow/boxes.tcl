# Instance boxes for the pictures
# Writes the die, each macro with its unit and each cell with the name that cell_kind gives it (a cell for which it
# gives nothing is left out), in the form that scripts/draw_placement.py reads.
proc write_boxes {path cell_kind} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes [open $path w]
  puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set unit [lindex [split [string map {\\ {}} [$inst getName]] "."] 0]
    if {[$master isBlock]} {
      puts $boxes "macro $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set kind [$cell_kind $unit]
      if {$kind ne ""} {
        puts $boxes "cell $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $boxes
}
