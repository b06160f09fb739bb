# Revision B metal-only ECO
set started [clock seconds]
set threads [expr {[info exists ::env(REVB_THREADS)] ? $::env(REVB_THREADS) : 4}]
set_thread_count $threads
set input [expr {[info exists ::env(REVB_INPUT)] ? $::env(REVB_INPUT) : "build/flow/final.odb"}]
set out_dir [expr {[info exists ::env(REVB_DIR)] ? $::env(REVB_DIR) : "build/flow_b"}]
file mkdir $out_dir/reports
source flow/macro_routing.tcl
read_db $input
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "revb_eco: read $input"

# Open an incremental global route
# The router notes every net whose pins change from here on and routes only those when the route is closed.
set_route_capacity
global_route -start_incremental
puts "revb_eco: incremental global route opened after [expr {[clock seconds] - $started}] s"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "revb_eco: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL"} {
    error "revb_eco: no net $name"
  }
  return $net
}
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Name the revision A signals that the changes join
# Ports, registers and the nets that the RTL keeps hold their names through the flow. Every other signal that the
# changes join is found below by the structure or the logic around these, since synthesis and the resizer name
# their nets afresh in each build (run K4b's names for the compare taps were other nets in run K5).
set signals {
  conflict           u_fetch.conflict
  prio               ctrl_prio
  outside_lane_0     lane[0].u_lane.outside
  outside_lane_1     lane[1].u_lane.outside
  core_hold          core_hold
  status_outside     u_regs.status[5]
  irq_enable_outside u_regs.irq_enable[5]
  araddr_2           s_axil_araddr[2]
}

# Check the signals' drivers
set drivers {
  conflict           u_fetch.*
  prio               u_regs.core_prio*
  outside_lane_0     {lane\[0\].u_lane.*}
  outside_lane_1     {lane\[1\].u_lane.*}
  core_hold          *
  status_outside     {u_regs.status\[5\]$_DFF_PN0_}
  irq_enable_outside {u_regs.irq_enable\[5\]$_DFFE_PN0P_}
  araddr_2           input*
}
proc driver_of {net} {
  set iterm [$net getFirstOutput]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}
dict for {signal name} $signals {
  set net [find_net $name]
  if {[$net getBTermCount]} {
    set found 0
    foreach iterm [$net getITerms] {
      if {[string match [dict get $drivers $signal] [plain_name [$iterm getInst]]]} {
        set found 1
      }
    }
    if {!$found} {
      error "revb_eco: port net $name of $signal feeds no [dict get $drivers $signal]"
    }
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match [dict get $drivers $signal] [plain_name $driver]]} {
    error "revb_eco: $signal ($name) is not driven from [dict get $drivers $signal]"
  }
}
puts "revb_eco: [dict size $signals] named revision A signals found"

# Nets of a signal's buffer tree
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend nets {*}[buffer_tree [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

# Follow a net up its buffer tree to the gate's own net
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Count a net's loads
# Antenna diodes do not count, as in the sign-off's fanout check.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ANTENNA_* [plain_name [$iterm getInst]]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Load pins of a buffer tree that lead only to instances matching a pattern
# A buffer whose loads all match is taken whole at its input, so the tree below it stays as it is. Antenna diodes
# count as matching everywhere.
proc matching_loads {net pattern} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set below [matching_loads [[$inst findITerm X] getNet] $pattern]
      if {[lindex $below 0]} {
        lappend pins $iterm
      } else {
        lappend pins {*}[lindex $below 1]
      }
    } elseif {[string match $pattern [plain_name $inst]] && ![string match ANTENNA_* [plain_name $inst]]} {
      lappend pins $iterm
    }
  }
  set all 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match ANTENNA_* [plain_name $inst]] && $iterm ni $pins} {
      set all 0
    }
  }
  return [list $all $pins]
}

# Load pins that a role takes over
# The loads below a signal's net that lead only to instances matching a pattern (matching_loads below). Where that is
# the input of a single buffer that drives a single buffer, the takeover moves down the chain to the last buffer
# before the net branches, so that the role stands where the loads are. For the leader this is the priority net's
# branch buffer that revision A's ECO keeps at the arbiter (flow/prio_branch.tcl): on run K6's layout, without it, the
# leader stood at a wire buffer 1,050 um west of the arbiter and the conflict's copy ran 1,830 um to the toggle.
proc takeover_pins {signal pattern} {
  global signals
  set pins [lindex [matching_loads [find_net [dict get $signals $signal]] $pattern] 1]
  while {[llength $pins] == 1 && [is_buffer [[lindex $pins 0] getInst]]} {
    set below [load_pins [[[[lindex $pins 0] getInst] findITerm X] getNet]]
    if {[llength $below] != 1 || ![is_buffer [[lindex $below 0] getInst]]} {
      break
    }
    set pins $below
  }
  return $pins
}
proc mean_point {iterms} {
  set xs [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Find the taps of the compare outputs
# The toggle forms its own copy of the conflict from the compare's buffered outputs, so that revision A's conflict
# net keeps its load and its route (routed again, it ran 1,198 um for 782 and slowed the lanes' hold gates by
# 0.4 ns). The toggle stands beside the leader, so each input of the conflict's NAND2 is followed up to its compare
# output, and the copy takes the net of that buffer tree with a pin nearest the leader's takeover point, among the
# nets with room for one more load. The copy then stands between the two pins.
set conflict_gate [driver_of [find_net [dict get $signals conflict]]]
if {![string match sg13g2_nand2_* [[$conflict_gate getMaster] getName]]} {
  error "revb_eco: the conflict comes from a [[$conflict_gate getMaster] getName], not a NAND2"
}
set leader_point [mean_point [takeover_pins prio {u_fetch.*}]]
puts [format "revb_eco: the leader's takeover point is %.0f, %.0f um" [expr {[lindex $leader_point 0] / double($dbu)}] \
  [expr {[lindex $leader_point 1] / double($dbu)}]]
set tap_points [dict create]
foreach pin {A B} signal {conflict_a conflict_b} {
  set root [tree_root [[$conflict_gate findITerm $pin] getNet]]
  set best NULL
  set best_distance 1e18
  foreach net [buffer_tree $root] {
    if {[llength [load_pins $net]] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $leader_point 0]) + abs($y - [lindex $leader_point 1])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_pin $iterm
      }
    }
  }
  if {$best eq "NULL"} {
    error "revb_eco: every net of [plain_name $root]'s tree has 8 loads"
  }
  dict set signals $signal [plain_name $best]
  dict set tap_points $signal [center [$best_pin getInst]]
  puts [format "revb_eco: %s is %s of %s's tree, at %s %.0f um from the leader's point" $signal [plain_name $best] \
    [plain_name [driver_of $root]] [pin_name $best_pin] [expr {$best_distance / double($dbu)}]]
}

# Evaluate a net over every value of some source nets
# A net's value is an integer with one bit for each combination of the sources, worked out through the cells'
# Liberty functions. A net whose cone reaches a register, a port or a macro other than the sources has none.
read_liberty $::env(SLOW_LIB)
set functions [dict create]
proc cell_function {master pin} {
  global functions
  set key "[$master getName]/$pin"
  if {![dict exists $functions $key]} {
    dict set functions $key {}
    set ports [get_lib_pins -quiet */$key]
    set function [expr {[llength $ports] ? [[lindex $ports 0] function] : ""}]
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set combinational [expr {$function ne ""}]
    foreach input $inputs {
      set mterm [$master findMTerm $input]
      if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
        set combinational 0
      }
    }
    if {$combinational} {
      set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$::pin_values(&)}]
      set expression [regsub -all {\m1\M} [string map {! ~ * & + |} $expression] {$::mask}]
      dict set functions $key [list $expression $inputs]
    }
  }
  return [dict get $functions $key]
}
proc net_value {net} {
  global values
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  dict set values $name {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getBTermCount]} {
    return {}
  }
  lassign [cell_function [[$driver getInst] getMaster] [[$driver getMTerm] getName]] expression inputs
  if {$expression eq ""} {
    return {}
  }
  set pins [dict create]
  foreach input $inputs {
    set input_net [[[$driver getInst] findITerm $input] getNet]
    set value [expr {$input_net eq "NULL" ? "" : [net_value $input_net]}]
    if {$value eq ""} {
      return {}
    }
    dict set pins $input $value
  }
  array unset ::pin_values
  array set ::pin_values $pins
  set value [expr "($expression) & \$::mask"]
  dict set values $name $value
  return $value
}

# Find the gates of a unit whose output has a given value over the sources
# Source k takes the value of bit k of the combination's number, and the test gives the output for each
# combination. The result is each matching net, taken up to the root of its buffer tree.
proc find_by_logic {sources pattern test} {
  global values mask
  set count [expr {1 << [llength $sources]}]
  set mask [expr {(1 << $count) - 1}]
  set values [dict create]
  set index 0
  foreach name $sources {
    set value 0
    for {set combination 0} {$combination < $count} {incr combination} {
      if {($combination >> $index) & 1} {
        set value [expr {$value | (1 << $combination)}]
      }
    }
    dict set values [[find_net $name] getName] $value
    incr index
  }
  set target 0
  for {set combination 0} {$combination < $count} {incr combination} {
    if [expr $test] {
      set target [expr {$target | (1 << $combination)}]
    }
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [plain_name $inst]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [net_value $net] eq $target} {
        lappend found [tree_root $net]
      }
    }
  }
  return [lsort -unique $found]
}

# Find the synthesized signals by their logic
# The decode of STATUS and IRQ_EN (0x008 and 0x00C) is the gate whose output is low exactly when s_axil_araddr[11:3]
# is 1.
set araddr {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend araddr "s_axil_araddr\[$bit\]"
}
set logic_signals [list \
  status_or_irq_en_n $araddr {($combination >> 1) != 1}]
foreach {signal sources test} $logic_signals {
  set nets [find_by_logic $sources u_regs.* $test]
  if {![llength $nets]} {
    error "revb_eco: no gate of u_regs gives $signal"
  }
  dict set signals $signal [plain_name [lindex $nets 0]]
  puts "revb_eco: $signal is [join [lmap net $nets {plain_name $net}] {, }], from\
 [plain_name [driver_of [lindex $nets 0]]]"
}

# Find revision A's next state of STATUS.OUTSIDE and the IRQ_EN term of read bit 5
# Nothing sets STATUS.OUTSIDE in revision A, so its next state is the net on its register's D. Read bit 5 shows
# IRQ_EN bit 5 through a term that is low when the bit reads one, and the changed read adds STATUS.OUTSIDE to that
# term: it is the gate of the read register's cone, three gates deep at most, that reads u_regs.irq_enable[5].
set status_register [driver_of [find_net [dict get $signals status_outside]]]
dict set signals status_kept [plain_name [tree_root [[$status_register findITerm D] getNet]]]
set read_register [find_inst {u_regs.s_axil_rdata[5]$_DFFE_PN0P_}]
set irq_enable [find_net [dict get $signals irq_enable_outside]]
set level [list [tree_root [[$read_register findITerm D] getNet]]]
set read_kept NULL
for {set depth 0} {$depth < 3 && $read_kept eq "NULL"} {incr depth} {
  set next {}
  foreach net $level {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getBTermCount] ||
        [cell_function [[$driver getInst] getMaster] [[$driver getMTerm] getName]] eq ""} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set feed [tree_root [$iterm getNet]]
      if {$feed eq $irq_enable && $read_kept eq "NULL"} {
        set read_kept $net
      }
      lappend next $feed
    }
  }
  set level $next
}
if {$read_kept eq "NULL"} {
  error "revb_eco: no gate of read bit 5 reads [dict get $signals irq_enable_outside]"
}
dict set signals read_kept [plain_name $read_kept]
foreach signal {status_kept read_kept} {
  set net [find_net [dict get $signals $signal]]
  puts "revb_eco: $signal is [plain_name $net], from [plain_name [driver_of $net]], to\
 [join [lmap iterm [load_pins $net] {pin_name $iterm}] {, }]"
}

# Describe the changes
# Each row is a role, the spare kind it takes, its input pins with the signal or role that drives each, the revision A
# signal whose loads its output takes over (with the pattern those loads match), and the signals, roles or points
# (in um) that it is placed near. A flip-flop's role is the net on its Q, which stays in its scan chain. An inverter
# role may also take a spare NAND2 or NOR2 with its other input tied, and the input high is the tie-high net of the
# cell's own group.
# The toggle flip-flop sits beside the leader mux, since revision A's path from CTRL.PRIO through the arbiter to the
# bank addresses keeps only 0.38 ns; its next state is formed there too, so that the conflict alone travels. The
# OUTSIDE events are joined beside lane 1, whose flag comes last, on a MUX2 as an OR gate: a NOR2 there drove a
# detoured net with its slow rise and left 0.04 ns. They are stretched where the stretched event enters the channel
# between banks 4 and 5 and banks 6 and 7, so that the pulse, which kept 2.5 ns on run K4b's layout, covers the way
# from the lanes (run K5's lanes stand 450 um farther east), and only the stretched event crosses to the registers.
# The core hold's inverse is a spare inverter of its own beside STATUS, fed where core_hold is driven: revision A's
# inverter of core_hold may stand beside the core instead (run W2's, 1,730 um east of STATUS).
set changes {
  toggle_change {
    leader          mux2  {S prio A0 toggle A1 toggle_n}                   {prio u_fetch.*}        {prio u_fetch.*}
    toggle          flop  {D toggle_next}                                  {}                      {leader}
    toggle_n        inv   {A toggle}                                       {}                      {toggle}
    toggle_far_n    inv   {A toggle}                                       {}                      {toggle}
    toggle_next     mux2  {S toggle_far_n A0 conflict_n A1 conflict_copy}  {}                      {toggle}
    conflict_n      inv   {A conflict_copy}                                {}                      {toggle_next}
    conflict_copy   nand2 {A conflict_a B conflict_b}                      {}                      {conflict_a conflict_b}
  }
  outside_change {
    pulse           mux2  {S outside_lane_1 A0 outside_lane_0 A1 high}     {}                      {outside_lane_1}
    event_delayed   flop  {D pulse}                                        {}                      {{1900 960}}
    stretched_next  mux2  {S event_delayed A0 pulse A1 high}               {}                      {event_delayed}
    event_stretched flop  {D stretched_next}                               {}                      {stretched_next}
    set_n           nand2 {A event_stretched B core_hold_n}                {}                      {status_outside}
    core_hold_n     inv   {A core_hold}                                    {}                      {set_n core_hold}
    status_next     mux2  {S set_n A0 high A1 status_kept}                 {status_kept *}         {status_outside}
    read_low        nand2 {A read_kept B show_n}                           {}                      {read_kept}
    read_next       inv   {A read_low}                                     {read_kept *}           {read_low}
    status_select   nor2  {A status_or_irq_en_n B araddr_2}                {}                      {read_low}
    show_n          nand2 {A status_outside B status_select}               {}                      {status_outside read_low}
  }
}

# Describe the repeated nets
# Each row is a change, the signal or role whose net runs far, the role pins that it feeds there, and the corners
# of its path in um between its source and the first of those pins. An even number of inverters carry it along the
# path, and the last one's net feeds the pins.
# The conflict runs straight from its taps to the toggle beside the leader.
# The stretched event runs north past bank 5, west along the channel between banks 4 and 5 and banks 6 and 7, then
# south down the loader strip to the registers.
set chains [list \
  toggle_change  conflict_copy   {toggle_next A1 conflict_n A} {} \
  outside_change event_stretched {set_n A}                     {{1900 960} {150 960}}]

# Note every net's pins before the change
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  }
  return $pins
}
set pins_before [net_pins]

# A wire's shapes as segments {layer x0 y0 x1 y1} and vias {via x y}
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}
proc wire_signature {wire} {
  return [lsort [lmap shape [wire_shapes $wire] {lreplace $shape 0 0 [[lindex $shape 0] getName]}]]
}

# Read the patch rectangles of every routed net from a DEF
# The wire path iterator skips the detailed router's patches (the DEF's RECT entries, 123,320 in revision A), so
# they are read from the DEF that was written with the database. A held net without them showed the router free
# metal where its patches stand: the route on run K4b's layout left a Metal3 short against net6189's patch and a
# Metal2 spacing fault against one of lane[0].u_lane.center_y_8[14], which only the sign-off's check found.
proc read_patches {def} {
  set table [file join $::out_dir reports revb_patches.txt]
  exec $::env(PYTHON_EXE) scripts/def_patches.py $def $table >@ stdout
  set tech [ord::get_db_tech]
  set patches [dict create]
  set handle [open $table]
  while {[gets $handle line] >= 0} {
    # Split the line as text: read as a list, a name's escaped brackets would lose their backslashes.
    lassign [split $line] name layer x0 y0 x1 y1
    dict lappend patches $name [list [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $handle
  return $patches
}
set patches [read_patches "[file rootname $input].def"]
puts "revb_eco: patches of [dict size $patches] nets read"

# Collect the free spare cells
# A spare is free while every input that the change would use is still on its group's tie nets.
set output_pins {nand2 Y nor2 Y inv Y mux2 X flop Q}
set input_pins {nand2 {A B} nor2 {A B} inv A mux2 {A0 A1 S} flop D}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nand2|nor2|inv|mux2|flop)$} [$inst getName] -> group kind]} {
    continue
  }
  set tied 1
  foreach pin [dict get $input_pins $kind] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match "spare_${group}_*" [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "revb_eco: [llength $insts] free spare $kind cells"
}

# Pass over gates whose output lies under other nets' Metal2
# A gate's output was left open in revision A, so the route may run Metal2 over it, and a held wire there leaves no
# room for a via (the first trial left five shorts on spare outputs). Its inputs were tied, so their vias stay
# free once the tie wires go. Each output keeps the stretches of its height that no other net's Metal2 comes within
# one spacing of, and needs one that holds a Via1 pad on Metal2 at two Metal1 tracks, so that the router has a
# second access point. With room for one pad alone (0.4 um), a NAND2 output beside a clock wire's Via2 kept a
# spacing fault through every pass of the route.
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set margin [$metal2 getSpacing]
set via_pad 0
foreach box [[$tech findVia Via1_YY] getBoxes] {
  if {[$box getTechLayer] eq $metal2} {
    set via_pad [expr {[$box yMax] - [$box yMin]}]
  }
}
set pad [expr {[[$tech findLayer Metal1] getPitch] + $via_pad}]
puts "revb_eco: each spare output needs [expr {$pad / double($dbu)}] um of its height clear of other Metal2"
set bin_size [expr {20 * $dbu}]
set pin_bins [dict create]
dict for {kind insts} $free {
  if {$kind eq "flop"} {
    continue
  }
  # A NAND2 or NOR2 takes a new wire on its input B too, from the signal or, as an inverter, from its group's tie
  # cell. Other nets' Metal2 counts there from one via pad and track farther out on either side: on run X1's layout
  # such a wire left that input of spare_14_nand2 downward and shorted with a held wire 0.24 um beside the pin.
  set pins [dict get $output_pins $kind]
  if {$kind in {nand2 nor2}} {
    lappend pins B
  }
  foreach inst $insts {
    foreach pin $pins {
      set box [[$inst findITerm $pin] getBBox]
      set widen [expr {$pin eq "B" ? $pad : 0}]
      dict lappend pin_bins [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] \
        [list [list $inst $pin] [expr {[$box xMin] - $widen}] [$box yMin] [expr {[$box xMax] + $widen}] [$box yMax]]
    }
  }
}
set blocked_spans [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [regexp {^spare_\d+_(low|high)$} [$net getName]]} {
    continue
  }
  set shapes [wire_shapes $wire]
  if {[dict exists $patches [$net getName]]} {
    lappend shapes {*}[dict get $patches [$net getName]]
  }
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      if {![regexp {^Via[12]} [$via getName]]} {
        continue
      }
      set box [$via getBBox]
      set x0 [expr {$x + [$box xMin]}]
      set y0 [expr {$y + [$box yMin]}]
      set x1 [expr {$x + [$box xMax]}]
      set y1 [expr {$y + [$box yMax]}]
    } else {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne $metal2} {
        continue
      }
    }
    for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
        if {![dict exists $pin_bins [list $bx $by]]} {
          continue
        }
        foreach entry [dict get $pin_bins [list $bx $by]] {
          lassign $entry inst px0 py0 px1 py1
          if {$x0 < $px1 + $margin && $x1 > $px0 - $margin && $y0 < $py1 + $margin && $y1 > $py0 - $margin} {
            dict lappend blocked_spans $inst [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
          }
        }
      }
    }
  }
}
set covered [dict create]
dict for {kind insts} $free {
  if {$kind eq "flop"} {
    continue
  }
  set pins [dict get $output_pins $kind]
  if {$kind in {nand2 nor2}} {
    lappend pins B
  }
  foreach inst $insts {
    foreach pin $pins {
      set key [list $inst $pin]
      if {![dict exists $blocked_spans $key]} {
        continue
      }
      set box [[$inst findITerm $pin] getBBox]
      set low [$box yMin]
      set longest 0
      foreach span [lsort -integer -index 0 [dict get $blocked_spans $key]] {
        lassign $span y0 y1
        set longest [expr {max($longest, min($y0, [$box yMax]) - $low)}]
        set low [expr {max($low, $y1)}]
      }
      set longest [expr {max($longest, [$box yMax] - $low)}]
      if {$longest < $pad} {
        dict set covered $inst 1
      }
    }
  }
  dict set free $kind [lmap inst $insts {expr {[dict exists $covered $inst] ? [continue] : $inst}}]
}
puts "revb_eco: [dict size $covered] spare gates passed over for Metal2 over their outputs or beside input B"

# Find a reset, clock or scan-enable net's root through buffers
proc root_of {net} {
  while {1} {
    if {[$net getBTermCount]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    if {![is_buffer $driver]} {
      return "[[$driver getMaster] getName] [plain_name $driver]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Check a spare flip-flop's clock, reset and scan enable
# It must sit on an ungated clk leaf and take the core reset of the registers beside it, the one that
# u_regs.event_stretched[4] takes, and scan_en on SCE.
set reference [find_inst {u_regs.event_stretched[4]$_DFF_PN0_}]
set core_reset [root_of [[$reference findITerm RESET_B] getNet]]
proc flop_fits {inst} {
  set clock [root_of [[$inst findITerm CLK] getNet]]
  set reset [root_of [[$inst findITerm RESET_B] getNet]]
  set enable [root_of [[$inst findITerm SCE] getNet]]
  set fits [expr {$clock eq "port clk" && $reset eq $::core_reset && $enable eq "port scan_en"}]
  if {!$fits} {
    puts "revb_eco: [plain_name $inst] passed over: clock $clock, reset $reset, scan enable $enable"
  }
  return $fits
}
puts "revb_eco: core reset from $core_reset"

# Locate a signal, a role or a point in um
# A tapped signal stands at its tap's pin.
proc anchor_point {name} {
  global signals chosen tap_points dbu
  if {[llength $name] == 2} {
    return [lmap value $name {expr {round($value * $dbu)}}]
  }
  if {[dict exists $tap_points $name]} {
    return [dict get $tap_points $name]
  }
  if {[dict exists $chosen $name]} {
    return [center [dict get $chosen $name]]
  }
  set net [find_net [dict get $signals $name]]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [center $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Pick the nearest free spare of a kind to a point
# An inverter may also be a NAND2 or a NOR2 with its other input tied. A NOR2 counts 40 um farther, since its rise
# is the slowest of the three.
set inverting {inv 0 nand2 0 nor2 40}
proc pick_spare {role kind x y} {
  global free dbu inverting
  set kinds [expr {$kind eq "inv" ? [dict keys $inverting] : [list $kind]}]
  set best NULL
  set best_cost 1e18
  foreach candidate $kinds {
    set penalty [expr {$kind eq "inv" ? [dict get $inverting $candidate] * $dbu : 0}]
    foreach inst [dict get $free $candidate] {
      lassign [center $inst] spare_x spare_y
      set cost [expr {abs($spare_x - $x) + abs($spare_y - $y) + $penalty}]
      if {$cost < $best_cost && ($candidate ne "flop" || [flop_fits $inst])} {
        set best $inst
        set best_cost $cost
        set best_kind $candidate
      }
    }
  }
  if {$best eq "NULL"} {
    error "revb_eco: no free spare $kind for $role"
  }
  return [list $best $best_kind [expr {abs([lindex [center $best] 0] - $x) + abs([lindex [center $best] 1] - $y)}]]
}

# Place a role on a spare
# The tied input of an inverter made from a NAND2 or a NOR2 is noted with its inputs.
set chosen [dict create]
set placed [dict create]
proc claim_spare {change role kind inst actual inputs} {
  global chosen placed free
  dict set free $actual [lsearch -all -inline -not -exact [dict get $free $actual] $inst]
  if {$kind eq "inv" && $actual eq "nand2"} {
    lappend inputs B high
  } elseif {$kind eq "inv" && $actual eq "nor2"} {
    lappend inputs B low
  }
  dict set chosen $role $inst
  dict set placed $role [list $change $actual $inputs]
  if {$actual eq "flop"} {
    puts "revb_eco: [$inst getName] on clock leaf [[[$inst findITerm CLK] getNet] getName],\
 reset [[[$inst findITerm RESET_B] getNet] getName], scan enable [[[$inst findITerm SCE] getNet] getName]"
  }
  lassign [center $inst] x y
  puts [format "revb_eco: %-14s %-17s %-18s at %.1f %.1f" $change $role [$inst getName] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc place_role {change role kind inputs x y} {
  lassign [pick_spare $role $kind $x $y] inst actual distance
  claim_spare $change $role $kind $inst $actual $inputs
}

# Pick the spares of the changes
# The anchor is the mean of the role's anchors; a takeover anchor is the mean of the loads it takes over.
set takeovers [dict create]
dict for {change rows} $changes {
  foreach {role kind inputs takeover anchors} $rows {
    if {[llength $takeover]} {
      lassign $takeover signal pattern
      set pins [takeover_pins $signal $pattern]
      if {![llength $pins]} {
        error "revb_eco: $role takes over no loads of $signal"
      }
      dict set takeovers $role $pins
    }
    set xs {}
    set ys {}
    if {[llength $takeover] && [lindex $anchors 0] eq [lindex $takeover 0]} {
      foreach iterm [dict get $takeovers $role] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    } else {
      foreach anchor $anchors {
        lassign [anchor_point $anchor] x y
        lappend xs $x
        lappend ys $y
      }
    }
    place_role $change $role $kind $inputs [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}

# Place the path of a repeated net
# Each free inverter, NAND2 or NOR2 within the corridor of the path counts by how far along the path it stands. The
# corridor is the first of repeat_corridors in which such a chain exists: where macros or a packed column leave no
# spare group within 100 um of the path for more than a hop, as on run X1's layout between the conflict's taps and
# the toggle, a wider corridor finds one.
# The repeaters are then the chain from the source to the first sink, an even number of them (none included) with no
# hop longer than repeat_hop, that is quickest by a delay of repeat_stage a stage and, for each hop, its length times its
# driver's delay a um. Those delays are the slow corner's Liberty figures for a stage that drives its own wire at
# 0.2 fF/um: an inverter takes about 1.9 ps/um, a NAND2 2.5 and a NOR2 2.8 whatever the spacing, so a chain of
# inverters is quickest, and the stages follow the spare groups rather than fixed points.
set repeat_corridors {100 150 200}
set repeat_hop 300
set repeat_stage 0.07
set repeat_delays {source 2.0 inv 1.9 nand2 2.5 nor2 2.8}
proc along_path {points x y} {
  set best {1e18 0}
  set passed 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set part [expr {($dx * ($x - $x0) + $dy * ($y - $y0)) / double(max(1, $dx * $dx + $dy * $dy))}]
    set part [expr {min(1.0, max(0.0, $part))}]
    set offset [expr {abs($x0 + $part * $dx - $x) + abs($y0 + $part * $dy - $y)}]
    if {$offset < [lindex $best 0]} {
      set best [list $offset [expr {$passed + $part * $length}]]
    }
    set passed [expr {$passed + $length}]
  }
  return $best
}
proc hop {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc repeater_chain {source_point sink_point corners repeat_corridor} {
  global free dbu repeat_hop repeat_stage repeat_delays
  set points [list $source_point]
  foreach corner $corners {
    lappend points [lmap value $corner {expr {round($value * $dbu)}}]
  }
  lappend points $sink_point

  # Collect the candidates in order along the path
  set candidates {}
  foreach kind {inv nand2 nor2} {
    foreach inst [dict get $free $kind] {
      set point [center $inst]
      lassign [along_path $points {*}$point] offset distance
      if {$offset <= $repeat_corridor * $dbu} {
        lappend candidates [list $distance $inst $kind $point]
      }
    }
  }
  set nodes [concat [list [list 0 source source $source_point]] [lsort -real -index 0 $candidates]]

  # Find the quickest chain with an even number of repeaters
  # cost(node, parity) holds the delay to that node and the node before it.
  set cost [dict create [list 0 0] [list 0.0 {}]]
  set limit [expr {$repeat_hop * $dbu}]
  for {set to 1} {$to < [llength $nodes]} {incr to} {
    lassign [lindex $nodes $to] to_distance inst kind to_point
    for {set from 0} {$from < $to} {incr from} {
      lassign [lindex $nodes $from] from_distance - from_kind from_point
      set length [hop $from_point $to_point]
      if {$length > $limit || $from_distance >= $to_distance} {
        continue
      }
      set delay [expr {$repeat_stage + [dict get $repeat_delays $from_kind] * $length / double($dbu) / 1000.0}]
      foreach parity {0 1} {
        if {![dict exists $cost [list $from $parity]]} {
          continue
        }
        set total [expr {[lindex [dict get $cost [list $from $parity]] 0] + $delay}]
        set key [list $to [expr {1 - $parity}]]
        if {![dict exists $cost $key] || $total < [lindex [dict get $cost $key] 0]} {
          dict set cost $key [list $total [list $from $parity]]
        }
      }
    }
  }
  # No repeater at all is an even number too, where the source reaches the sink within one hop
  set best {}
  set best_total 1e18
  set length [hop $source_point $sink_point]
  if {$length <= $limit} {
    set best {0 0}
    set best_total [expr {[dict get $repeat_delays source] * $length / double($dbu) / 1000.0}]
  }
  for {set from 1} {$from < [llength $nodes]} {incr from} {
    lassign [lindex $nodes $from] - - kind point
    set length [hop $point $sink_point]
    if {$length > $limit || ![dict exists $cost [list $from 0]]} {
      continue
    }
    set delay [expr {[dict get $repeat_delays $kind] * $length / double($dbu) / 1000.0}]
    set total [expr {[lindex [dict get $cost [list $from 0]] 0] + $delay}]
    if {$total < $best_total} {
      set best [list $from 0]
      set best_total $total
    }
  }
  if {![llength $best]} {
    return {}
  }

  # Walk the chain back to the source
  set chain {}
  while {[lindex $best 0] != 0} {
    lassign [lindex $nodes [lindex $best 0]] - inst kind
    set chain [linsert $chain 0 [list $inst $kind]]
    set best [lindex [dict get $cost $best] 1]
  }
  return [list $chain $best_total]
}

# Place the repeaters
foreach {change source sinks corners} $chains {
  set sink_point [center [dict get $chosen [lindex $sinks 0]]]
  set found {}
  foreach corridor $repeat_corridors {
    set found [repeater_chain [anchor_point $source] $sink_point $corners $corridor]
    if {[llength $found]} {
      break
    }
  }
  if {![llength $found]} {
    error "revb_eco: no chain of repeaters within $repeat_hop um hops and [lindex $repeat_corridors end] um of the path"
  }
  lassign $found chain delay
  puts [format "revb_eco: %s runs on %d repeaters within %d um of its path, about %.2f ns" $source [llength $chain] \
    $corridor $delay]
  set previous $source
  set index 0
  foreach link $chain {
    lassign $link inst kind
    set role "${source}_[incr index]"
    claim_spare $change $role inv $inst $kind [list A $previous]
    set previous $role
  }
  foreach {role pin} $sinks {
    lassign [dict get $placed $role] row_change kind inputs
    dict set inputs $pin $previous
    dict set placed $role [list $row_change $kind $inputs]
  }
}

# Write the spares that each change uses
set table [open $out_dir/reports/revb_spares.rpt w]
dict for {role row} $placed {
  lassign $row change kind inputs
  set inst [dict get $chosen $role]
  puts $table "$change $role [$inst getName] $kind [[$inst getMaster] getName]"
}
close $table

# Make the role nets
# A gate's output gets a new net named after its role; a flip-flop keeps the net on its Q.
set role_nets [dict create]
dict for {role row} $placed {
  lassign $row change kind inputs
  set inst [dict get $chosen $role]
  set output [$inst findITerm [dict get $output_pins $kind]]
  if {$kind eq "flop"} {
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "revb_$role"]
      $output connect $net
    }
  } else {
    set net [odb::dbNet_create $block "revb_$role"]
  }
  dict set role_nets $role $net
}

# Count the loads that each net keeps after the takeovers
# Antenna diodes do not count, as in the sign-off's fanout check.
set loads [dict create]
proc load_count {net} {
  global loads
  if {![dict exists $loads [$net getName]]} {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match ANTENNA_* [plain_name [$iterm getInst]]]} {
        incr count
      }
    }
    dict set loads [$net getName] $count
  }
  return [dict get $loads [$net getName]]
}
dict for {role pins} $takeovers {
  foreach iterm $pins {
    set net [$iterm getNet]
    dict set loads [$net getName] [expr {[load_count $net] - 1}]
  }
}

# Nets below the takeovers
# A buffer that a role takes over carries the role's signal from then on, so no net of the tree below it may be
# taken as a copy of revision A's signal.
set replaced [dict create]
dict for {role pins} $takeovers {
  foreach iterm $pins {
    if {[is_buffer [$iterm getInst]]} {
      foreach net [buffer_tree [[[$iterm getInst] findITerm X] getNet]] {
        dict set replaced [$net getName] 1
      }
    }
  }
}

# Nearest net of a signal's buffer tree to a pin
# Only nets that stay within the fanout limit of 8 with one more load count. Each net's pins are those that
# revision A left it, so that a load that a role takes over still marks where its net runs. The compare outputs
# are taken from their taps alone: other copies of them arrive later, and a net that gains a pin is routed again.
set exact_signals {conflict_a conflict_b}
proc nearest_copy {signal inst} {
  global signals loads exact_signals replaced
  lassign [center $inst] x y
  set best NULL
  set best_distance 1e18
  set nets [buffer_tree [find_net [dict get $signals $signal]]]
  if {$signal in $exact_signals} {
    set nets [lrange $nets 0 0]
  }
  foreach net $nets {
    if {[load_count $net] >= 8 || [dict exists $replaced [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "revb_eco: every net of $signal's tree has 8 loads"
  }
  dict set loads [$best getName] [expr {[load_count $best] + 1}]
  return $best
}

# Find each input's net before any pin moves
set sources [dict create]
dict for {role row} $placed {
  lassign $row change kind inputs
  set inst [dict get $chosen $role]
  foreach {pin source} $inputs {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    if {$source in {high low}} {
      set net [$block findNet "spare_${group}_$source"]
    } elseif {[dict exists $role_nets $source]} {
      set net [dict get $role_nets $source]
    } else {
      set net [nearest_copy $source $inst]
    }
    dict set sources $role $pin $net
  }
}

# Connect the spares
# The spares and the nets that they join are dont_touch, which blocks any connection, so the flag is lifted while
# they are rewired and set again after.
set untouched {}
set objects [dict values $chosen]
dict for {role pins} $sources {
  lappend objects {*}[dict values $pins]
}
foreach object [lsort -unique $objects] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouched $object
  }
}
dict for {role pins} $takeovers {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect [dict get $role_nets $role]
  }
  puts "revb_eco: $role takes over [lmap iterm $pins {pin_name $iterm}]"
}
dict for {role row} $placed {
  lassign $row change kind inputs
  set inst [dict get $chosen $role]
  if {$kind ne "flop"} {
    [$inst findITerm [dict get $output_pins $kind]] connect [dict get $role_nets $role]
  }
  dict for {pin net} [dict get $sources $role] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    puts "revb_eco: $role [$inst getName]/$pin on [plain_name $net]"
  }
}
foreach object $untouched {
  $object setDoNotTouch 1
}

# Find the changed nets
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
set changed_sorted [lsort $changed]
puts "revb_eco: [llength $changed] nets changed their pins: $changed_sorted"

# Drop the changed nets' wires and route their guides
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
puts "revb_eco: changed nets globally routed after [expr {[clock seconds] - $started}] s"

# Hold every net but those being routed
# The detailed router reroutes nets that the ECO did not touch, whatever their wire type or dont_touch flag, but
# it never routes a special net and takes its special wires as obstacles. Each held net is therefore made special
# for the route, with a special-wire copy of its shapes. The copies are marked COREWIRE, because the router
# extends a special wire of shape NONE by half its width at both ends, and those phantom ends left spacing faults
# and blocked free tracks beside the pins. Each held net's guides go, because the router reads every net's guides
# and stops on those of a special net (DRT-0218). As it writes its result, the router also empties the wire of
# every special signal net, so each held wire is detached from its net for the route and attached again after.
# A held net's patches are copied as special boxes on their layers.
proc hold_nets {routed} {
  set routed [lsort $routed]
  set ::held [dict create]
  set ::saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $routed [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    dict set ::held [$net getName] [lsort [lmap shape $shapes {lreplace $shape 0 0 [[lindex $shape 0] getName]}]]
    if {[dict exists $::patches [$net getName]] && [llength $shapes]} {
      lappend shapes {*}[dict get $::patches [$net getName]]
    }
    if {[llength $shapes]} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        odb::dbSBox_create $swire {*}$shape COREWIRE
      }
    }
    if {$wire ne "NULL"} {
      $wire detach
      dict set ::saved [$net getName] $wire
    }
    $net clearGuides
    $net setSpecial
  }
  puts "revb_eco: [dict size $::held] nets held as special nets after [expr {[clock seconds] - $::started}] s"
}

# Release the held nets and compare their wires
proc release_nets {} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name signature} $::held {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $::saved $name]} {
      [dict get $::saved $name] attach $net
    }
    set wire [$net getWire]
    if {[expr {$wire eq "NULL" ? {} : [wire_signature $wire]}] ne $signature} {
      lappend moved $name
    }
  }
  puts "revb_eco: [expr {[dict size $::held] - [llength $moved]}] of [dict size $::held] held nets kept their wires exactly"
  if {[llength $moved]} {
    error "revb_eco: [llength $moved] held nets lost their wires: [lrange $moved 0 9]"
  }
}

# Clear the pin access catalog
# The timing ECO's new cells have no access points beside the route's old ones, and with that mixed catalog the
# router crashes as it writes its own back (dbITerm::setAccessPoint). The catalog is emptied so that the router
# works out pin access afresh; no shape changes.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Route the nets that are not held
set route_iterations [expr {[info exists ::env(REVB_ROUTE_ITERATIONS)] ? $::env(REVB_ROUTE_ITERATIONS) : 10}]
proc route_held {names report} {
  clear_pin_access
  detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
  set handle [open $report]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  puts "revb_eco: [llength $names] nets routed after [expr {[clock seconds] - $::started}] s,\
 $violations routing violations left"
  release_nets
}

# Find the changed nets that break an antenna rule
proc antenna_nets {names} {
  set broken {}
  foreach name $names {
    if {[[[ord::get_db_block] findNet $name] getWire] ne "NULL" && [check_antennas -net $name]} {
      lappend broken $name
    }
  }
  puts "revb_eco: [llength $broken] of [llength $names] changed nets break an antenna rule: $broken"
  return $broken
}

# Add layer jumps to the changed nets' guides
# No diode may be added, so a changed net that would break the antenna rule gets a jump two layers up next to its
# gates instead. The global router adds jumps only while no net of the block is detailed-routed, so this runs with
# every other net held.
hold_nets $changed
set instance_count [llength [$block getInsts]]
repair_antennas $::env(ANTENNA_CELL) -jumper_only -ratio_margin 10
if {[llength [$block getInsts]] != $instance_count} {
  error "revb_eco: the antenna repair added [expr {[llength [$block getInsts]] - $instance_count}] instances"
}
puts "revb_eco: $instance_count instances before and after the antenna repair"
set jumped {}
foreach name $changed {
  foreach guide [[$block findNet $name] getGuides] {
    if {[$guide isJumper]} {
      lappend jumped $name
      break
    }
  }
}
puts "revb_eco: [llength $jumped] changed nets have layer jumps: [lsort $jumped]"

# Route the changed nets
# make eco-b counts the violations in both routes' reports, so a second route's report from an earlier run goes.
file delete $out_dir/reports/revb_drc_antenna.rpt
route_held $changed $out_dir/reports/revb_drc.rpt
set broken [antenna_nets $changed]

# Mark a net for the incremental global route
# The router notes a net when its pins change, not when its wire goes, so one pin is taken off and put back.
proc mark_changed {net} {
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set flags [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $flags 0]
  $net setDoNotTouch [lindex $flags 1]
}

# Lift a net's long guides to Metal4 and Metal5
# Each guide on Metal2 or Metal3 longer than one routing cell moves up two layers, to Metal4 or Metal5 in the same
# direction, and gets a stack of one-cell guides from its own layer up at each end, so that it stays joined to the
# guides it met there.
proc lift_guides {net} {
  set grid [[ord::get_db_block] getGCellGrid]
  set cell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set stacks {Metal2 {Metal2 Metal3 Metal4} Metal3 {Metal3 Metal4 Metal5}}
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  $net clearGuides
  set lifted 0
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 congested
    set long [expr {$x1 - $x0 > $cell || $y1 - $y0 > $cell}]
    if {![dict exists $stacks $layer] || !$long} {
      add_guide $net $layer [expr {$via eq "" ? $layer : $via}] $x0 $y0 $x1 $y1 $congested
      continue
    }
    set stack [dict get $stacks $layer]
    set top [lindex $stack end]
    add_guide $net $top $top $x0 $y0 $x1 $y1 $congested
    if {$x1 - $x0 > $cell} {
      set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
    }
    foreach end $ends {
      foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        add_guide $net $lower $upper {*}$end 0
      }
    }
    incr lifted
  }
  return $lifted
}
proc add_guide {net layer via x0 y0 x1 y1 congested} {
  set tech [ord::get_db_tech]
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect $congested
}

# Route the nets that still break an antenna rule again over Metal4 and Metal5
# A jump goes two layers up in the same direction, so none can mend a net that breaks the rule on Metal4, and the
# global route's estimate misses some nets that the detailed route makes longer on Metal2 and Metal3. Their long
# guides are lifted instead, so that only the pin stacks stay on Metal2 and Metal3.
# The nets of the first route are held with the patches that it left, so the patches are read again from a DEF of
# the block as it stands.
if {[llength $broken]} {
  write_def $out_dir/revb_routed.def
  set patches [read_patches $out_dir/revb_routed.def]
  file delete $out_dir/revb_routed.def
  global_route -start_incremental
  foreach name $broken {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    mark_changed $net
  }
  global_route -end_incremental -allow_congestion
  foreach name $broken {
    puts "revb_eco: $name has [lift_guides [$block findNet $name]] guides lifted to Metal4 and Metal5"
  }
  hold_nets $broken
  route_held $broken $out_dir/reports/revb_drc_antenna.rpt
  set broken [antenna_nets $changed]
}
# Check the changed nets with every wire in place
# The router reports only what it sees of the held nets. With the patches of the 8,204 nets whose names hold
# brackets left out of the held copies, lane[0].u_lane.outside ended 0.17 um short of such a patch on Metal2,
# against 0.21 um, in every route, and only the sign-off found it. So each tile of check_tile um that a changed
# net's wire crosses is checked by flow/revb_check.tcl on the written database, and every fault that names a
# changed net is kept. Each check costs about 3 s and 80 s a square millimetre, which tiles of 200 um balance.
set check_tile 200
proc check_routes {names report} {
  set block [ord::get_db_block]
  set size [expr {$::check_tile * [$block getDefUnits]}]
  set margin [expr {2 * [$block getDefUnits]}]
  set die [$block getDieArea]
  set tiles [dict create]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      if {[llength $shape] == 3} {
        lassign $shape via x0 y0
        set x1 $x0
        set y1 $y0
      } else {
        lassign $shape layer x0 y0 x1 y1
      }
      for {set tx [expr {$x0 / $size}]} {$tx <= $x1 / $size} {incr tx} {
        for {set ty [expr {$y0 / $size}]} {$ty <= $y1 / $size} {incr ty} {
          dict set tiles [list $tx $ty] 1
        }
      }
    }
  }
  set handle [open $report.boxes w]
  foreach tile [dict keys $tiles] {
    lassign $tile tx ty
    puts $handle [list [expr {max([$die xMin], $tx * $size - $margin)}] \
      [expr {max([$die yMin], $ty * $size - $margin)}] [expr {min([$die xMax], ($tx + 1) * $size + $margin)}] \
      [expr {min([$die yMax], ($ty + 1) * $size + $margin)}]]
  }
  close $handle
  write_db $::out_dir/revb_check.odb
  exec env REVB_CHECK_DB=$::out_dir/revb_check.odb REVB_CHECK_BOXES=$report.boxes REVB_CHECK_REPORT=$report.all \
    openroad -no_init -exit flow/revb_check.tcl 2>@ stderr | grep -E {^revb_check: |ERROR|Error} >@ stdout
  file delete $::out_dir/revb_check.odb $report.boxes
  set handle [open $report.all]
  set text [read $handle]
  close $handle
  file delete $report.all
  set markers [dict create]
  foreach {- type srcs bbox} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
    set nets [lmap src [regexp -all -inline {net:\S+} $srcs] {string range $src 4 end}]
    foreach net $nets {
      if {$net in $names} {
        dict set markers [list $type $srcs $bbox] $nets
      }
    }
  }
  set handle [open $report w]
  dict for {marker nets} $markers {
    lassign $marker type srcs bbox
    puts $handle "violation type: $type\n\tsrcs: $srcs\n\tbbox = $bbox"
  }
  close $handle
  puts "revb_eco: [dict size $tiles] tiles of $::check_tile um checked after [expr {[clock seconds] - $::started}] s,\
 [dict size $markers] faults on changed nets"
  return $markers
}

# Check the changed nets
# make eco-b counts the faults of the check with those of the routes. A fault is not routed again here: an
# obstruction over it did not move the next route of the same session, which laid lane[0].u_lane.outside on the
# same wire three times over one, since the router keeps its own copy of the block.
check_routes $changed $out_dir/reports/revb_drc_check.rpt

check_antennas -report_file $out_dir/reports/revb_antennas.rpt
set handle [open $out_dir/reports/revb_antenna_nets.txt w]
foreach name $broken {
  puts $handle $name
}
close $handle

# Write the database, the DEF and the netlist
write_db $out_dir/final.odb.tmp
file rename -force $out_dir/final.odb.tmp $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v
set handle [open $out_dir/reports/revb_changed_nets.txt w]
puts $handle [join $changed_sorted \n]
close $handle
puts "revb_eco: wrote $out_dir/final.odb, final.def and final.v"

# Stream out the layout
exec $::env(PYTHON_EXE) scripts/def_to_gds.py $out_dir/final.def $out_dir/final.gds \
  $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(SRAM_LEFS) -- $::env(CELL_GDS) {*}$::env(SRAM_GDS) >@ stdout
puts "revb_eco: wrote $out_dir/final.gds after [expr {[clock seconds] - $started}] s"
