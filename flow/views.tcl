# Timing views
# One corner reads the slow views alone; two read the slow and fast views as corners of those names.
proc read_views {corners} {
  if {$corners eq "slow"} {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(SRAM_SLOW_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(SRAM_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}
