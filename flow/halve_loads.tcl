# Halving of loads
# A list of loads {x y ...} is halved along the longer side of its box until each part is within the limit. The
# clock splits cut at the median, which gives parts of equal count. The reset trees cut at the middle of the box,
# so that a lone far load is not grouped with distant ones (a leaf of one loader flop group and one bank register
# would have spanned the bank array); the median serves where the middle leaves one side empty.
proc halve_loads {loads limit {cut median}} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $low_x}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low_y}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  if {$cut eq "middle"} {
    set middle [expr {$axis ? $low_y + $height / 2 : $low_x + $width / 2}]
    set below 0
    foreach load $sorted {
      if {[lindex $load $axis] > $middle} {
        break
      }
      incr below
    }
    if {$below > 0 && $below < [llength $sorted]} {
      set half $below
    }
  }
  return [concat [halve_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $cut] \
    [halve_loads [lrange $sorted $half end] $limit $cut]]
}
