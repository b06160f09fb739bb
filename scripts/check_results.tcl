# Check results

# Print a check's verdict and count the failures
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Convert database units to micrometres
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
