# Constraint check
set_thread_count $::env(THREADS)
read_db $::env(CHECK_DB)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}

# Refuse an object query that matches nothing
# OpenSTA only warns on an empty match, and the constraint then silently covers nothing.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::unchecked_$command
  proc $command {args} [format {
    set found [::unchecked_%1$s {*}$args]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

# Read the mode's constraints
puts "check: [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_DB)]"
read_sdc $::env(CHECK_SDC)

# Check clocks, delays and endpoints
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts $problems
  error "check: check_setup found problems in [file tail $::env(CHECK_SDC)]"
}
puts "check: [llength [all_registers]] registers, every endpoint constrained"
