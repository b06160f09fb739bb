# Spare cell check of a routed layout
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
source scripts/check_results.tcl

# Collect the standard cells
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
puts "check_spares: [file tail $::env(CHECK_DB)], [llength $cells] standard cells"

source scripts/spare_check.tcl
check_spares $cells
if {$failures} {
  puts "check_spares: the check failed"
  exit 1
}
puts "check_spares: passed"
