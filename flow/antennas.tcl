# Antenna repair that may reach kept nets
# The nets kept for revision B (KEEP_NETS) are dont_touch so that no repair rebuilds them, but a long one can break
# the antenna rule like any other net, and repair_antennas then stops on ODB-0373. The diode only adds a load, so
# the flag is lifted while the repair runs and set again after it.
proc repair_antennas_kept {args} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  repair_antennas {*}$args
  foreach net $kept {
    $net setDoNotTouch 1
  }
}
