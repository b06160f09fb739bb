# Hand-off timing model of one corner
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)

# Read this corner alone
# With several corners loaded, the fast model gets the slow corner's clock-to-output and would hide hold misses at
# the chip level.
foreach lib $::env(VIEW_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints without input drivers
# The model's tables are indexed by the input slew, so the chip's own drivers take the place of set_driving_cell.
set channel [open $::env(HANDOFF_MODE_SDC)]
set lines [split [read $channel] \n]
close $channel
set model_sdc $::env(HANDOFF_WORK)/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel
read_sdc $model_sdc
puts "views: $corner read with [file tail $::env(HANDOFF_MODE_SDC)], set_driving_cell left out"

# Write the model
set lib $::env(HANDOFF_LIB)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [$block getName] $lib.tmp

# Close the area attribute
# write_timing_model leaves out its semicolon, which stricter Liberty readers refuse.
set channel [open $lib.tmp]
set text [read $channel]
close $channel
if {![regsub -line {^(\s*area\s*:\s*[0-9.]+)\s*$} $text {\1;} text]} {
  puts "views: the area attribute already ends in a semicolon"
}
set channel [open $lib.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $lib.tmp $lib
puts "views: wrote [file tail $lib]"
