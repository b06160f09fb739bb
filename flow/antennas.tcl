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
  # The repair legalizes the cells beside its diodes; the spare groups stay where the spare stage put them.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  repair_antennas {*}$args
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  remove_clock_diodes
}

# No diodes on clock nets
# A diode adds a load to a clock net: in run F2 the diodes took two clock leaves to 10 and 13 loads, past the kit's
# fanout limit of 8, and each adds capacitance and delay to its leaf. The repair's layer jumps serve clock nets;
# a diode that the repair puts on one is taken out again, and a clock net that still breaks the rule is named,
# so that check_antennas and the sign-off report it.
proc remove_clock_diodes {} {
  set removed 0
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
        odb::dbInst_destroy $inst
        incr removed
        if {[lsearch -exact $nets [$net getName]] < 0} {
          lappend nets [$net getName]
        }
      }
    }
  }
  puts "antennas: $removed diodes taken off [llength $nets] clock nets"
  foreach name $nets {
    puts "antennas: clock net $name keeps its antenna ratio without a diode"
  }
}

# Antenna repair on a routed layout
# The repair puts diodes beside the gates and legalizes them by moving neighbouring cells, and the detailed route
# that follows cannot reach a moved pin that its guides miss: in run H1 the first antenna round's route stopped on
# DRT-0206 with 133 nets broken, spare flip-flop outputs, two clock leaves and repair buffers among them. Every
# placed cell is locked while the repair runs, so that only the diodes take free sites, beside their gates.
proc repair_antennas_routed {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas_kept {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
