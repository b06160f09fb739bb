# Check results

# Read the misses listed in signoff/pending
set ::pending {}
set ::listed 0
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend ::pending $key
    }
  }
  close $handle
}

# Print a check's verdict and count the failures
# A miss listed in signoff/pending is printed as such and not counted, so that work can land with it.
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } elseif {$name in $::pending} {
    puts "FAIL $name: $detail (listed in signoff/pending)"
    incr ::listed
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Convert database units to micrometres
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
