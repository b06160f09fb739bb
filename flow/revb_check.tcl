# Revision B route check
# The ECO session's router keeps its own copy of the block, in which the held nets are still special, so the
# checker runs here on a fresh read of the written database.
set_thread_count $::env(REVB_THREADS)
read_db $::env(REVB_CHECK_DB)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}

# Check each box and gather the faults
set boxes [open $::env(REVB_CHECK_BOXES)]
set report [open $::env(REVB_CHECK_REPORT) w]
set count 0
while {[gets $boxes box] >= 0} {
  drt::check_drc -box $box -output_file $::env(REVB_CHECK_REPORT).box
  set handle [open $::env(REVB_CHECK_REPORT).box]
  puts -nonewline $report [read $handle]
  close $handle
  incr count
}
close $boxes
close $report
file delete $::env(REVB_CHECK_REPORT).box
puts "revb_check: $count boxes checked"
