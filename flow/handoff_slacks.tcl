# Slack figures for the hand-off constraints

# Worst slack of the paths that a filter selects, in ns
proc worst_path_slack {corner side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$args] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f [expr {$worst * 1e9}]]
}

# Figures of every corner: worst and total negative slack, and worst slack from the inputs and to the outputs
proc slack_figures {corners} {
  set figures {}
  foreach corner $corners {
    foreach side {max min} {
      lappend figures [list $corner $side worst [format %.4f [expr {[sta::worst_slack_scene $corner $side] * 1e9}]]]
      lappend figures [list $corner $side total [format %.4f [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e9}]]]
      lappend figures [list $corner $side inputs [worst_path_slack $corner $side -from [all_inputs -no_clocks]]]
      lappend figures [list $corner $side outputs [worst_path_slack $corner $side -to [all_outputs]]]
    }
  }
  return $figures
}
