# CLOCK GATES AGAINST THE UNGATED REGISTERS
# The tree builder balanced each clock gate's input against the tree it had built below the gate, and the
# fishbones that replace those trees have other delays. After the tree of run T08 the registers of one gate
# sat 24 ps before the mean arrival and those of another 43 ps after it, and the decoder's packet registers,
# 31 ps late, launched the setup miss of its sign-off run. Each gate whose registers sit, on average, more than
# gate_balance_step ps from the ungated registers' mean is moved at the slow corner: a late gate's clock pin
# goes up the buffers above it to the net whose arrival takes off most nearly its lateness, and an early gate
# gets buffers of its own ahead of its clock pin. The ungated registers serve as the reference because none
# of them moves.
# A gate that drives no register launching to an output, and at least gate_balance_early_share of whose
# registers are early port registers (port_skew_early_registers), is balanced to the middle of their band
# instead, PORT_EARLY_PS / 2 before the ungated registers' mean. On run T26's first tree, in which
# each early register was to be brought into its band alone, the port register step moved single registers
# between leaf nets and lifted subtrees for eight rounds and left port registers up to 73 ps after the mean: no
# gate had only early registers, since every gate drives some whose setup was under the limit. A whole gate's
# tree moves as one, and only the registers below an early gate keep the early band.
set gate_balance_step 12.0
set ::gate_balance_early_share 0.75
# Hook scripts are sourced inside a procedure, so what the procedures below share is global.
set ::gate_balance_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc gate_balance_corner {} {
  return [lindex $::env(CORNERS) 0]
}

# Clock arrival at a cell's clock input pin, in ps at the slow corner
proc gate_balance_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk [gate_balance_corner]] * 1e12}]
}

# {gate {arrival ...}} and the ungated registers' mean, in ps; the registers of each gate, and its counts of
# early port registers and of registers that launch to an output, go to globals.
proc gate_balance_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set corner [gate_balance_corner]
  set groups {}
  set ungated {}
  set ::gate_balance_counts {}
  set ::gate_balance_members {}
  dict for {pin corners} $pins {
    set arrival [expr {[dict get $corners $corner] * 1e12}]
    set register [[sta::sta_to_db_pin $pin] getInst]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$inst getName]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$gate eq ""} {
      lappend ungated $arrival
    } else {
      dict lappend groups $gate $arrival
      dict lappend ::gate_balance_members $gate [$register getName]
      if {[dict exists $::port_skew_early [$register getName]]} {
        dict incr ::gate_balance_counts $gate,early
      }
      if {[dict exists $::port_skew_outputs [$register getName]]} {
        dict incr ::gate_balance_counts $gate,output
      }
    }
  }
  return [list $groups [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]]
}

proc gate_balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc gate_balance_is_early {gate} {
  if {![info exists ::env(PORT_EARLY_PS)] || [dict exists $::gate_balance_counts $gate,output]
      || ![dict exists $::gate_balance_counts $gate,early]} {
    return 0
  }
  set share [expr {[dict get $::gate_balance_counts $gate,early] / double([llength [dict get $::gate_balance_members $gate]])}]
  return [expr {$share >= $::gate_balance_early_share}]
}

# The offset in ps from the ungated registers' mean at which a gate's registers are balanced
proc gate_balance_target {gate} {
  if {![gate_balance_is_early $gate]} {
    return 0.0
  }
  return [expr {-$::env(PORT_EARLY_PS) / 2.0}]
}

# A late gate: the clock pin joins the input net of the buffer above it, n levels up, that takes off most
# nearly the given lateness; buffers left with no load go. Buffers ahead of the pin for the rest of a lift
# that takes off more were tried on run T26's placement: the gates then ended up to 107 ps
# late, since the lifts reached nets far from the gates.
proc gate_balance_lift {gate late} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set now [gate_balance_arrival $clock_pin]
  set best ""
  set best_error [expr {abs($late)}]
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set error [expr {abs($late - ($now - [gate_balance_arrival $input]))}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    return 0
  }
  set net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  while {$net ne $best && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $above
  }
  return 1
}

# An early gate: buffers in a row ahead of its clock pin, as many as the lateness needs
proc gate_balance_delay {gate early buffer_delay} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set count [expr {int(round($early / $buffer_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::gate_balance_buffers]
    set buffer [odb::dbInst_create $block $::gate_balance_master gate_balance_buf_$number]
    set output [odb::dbNet_create $block gate_balance_net_$number]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  return $count
}

set ::gate_balance_buffers 0
set gate_balance_moves {}
foreach round {1 2} {
  estimate_parasitics -placement
  lassign [gate_balance_groups] groups reference
  set changes 0
  dict for {gate arrivals} $groups {
    set offset [expr {[gate_balance_mean $arrivals] - $reference - [gate_balance_target $gate]}]
    set last [expr {[dict exists $gate_balance_moves $gate] ? [dict get $gate_balance_moves $gate] : "none"}]
    if {$offset > $gate_balance_step && $last ne "early" && [gate_balance_lift $gate $offset]} {
      dict set gate_balance_moves $gate late
      incr changes
      utl::info FLW 987 [format "round %d: %s at %+.1f ps, clock pin moved up" $round $gate $offset]
    } elseif {$offset < -$gate_balance_step && $last ne "late"} {
      set count [gate_balance_delay $gate [expr {-$offset}] 22.0]
      dict set gate_balance_moves $gate early
      incr changes
      utl::info FLW 987 [format "round %d: %s at %+.1f ps, %d buffers ahead" $round $gate $offset $count]
    }
  }
  if {$changes == 0} {
    break
  }
}
# EARLY GATES ON ANOTHER NET
# A lift takes a gate's clock pin up its own branch only. On run T27 the gates of u_port2 and u_port3 stayed
# 17.8 and 15.4 ps after their early target, since the first net up their branch took off more than twice
# that, and their descriptor inputs kept the hold buffers of a gate at the mean. An early gate still late by
# more than the step is therefore tried on other nets of the ungated register tree whose drivers stand within
# gate_balance_reach_um, the few whose arrival promises the target best, each timed in place, and it keeps the
# one that brings its registers nearest the target.
set ::gate_balance_reach_um 100
set ::gate_balance_tries 6

proc gate_balance_offset {gate} {
  lassign [gate_balance_groups] groups reference
  return [expr {[gate_balance_mean [dict get $groups $gate]] - $reference - [gate_balance_target $gate]}]
}

# The arrival at a net's driver, or at the clock port for the net that the port drives; empty where no clock
# arrives. The search is brought up to date first, since the odb edits above leave it stale.
proc gate_balance_driver_arrival {net} {
  sta::worst_slack_cmd max
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set pin [get_ports clk]
  } else {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk [gate_balance_corner]]} {
    return ""
  }
  return [expr {[dict get $times clk [gate_balance_corner]] * 1e12}]
}

proc gate_balance_rehang {gate offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set home [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  # The wire and load from a driver to the gate's pin, as on its own net
  set at_home [gate_balance_driver_arrival $home]
  if {$at_home eq ""} {
    return [list 0 $offset [$home getName]]
  }
  set wire [expr {[gate_balance_arrival $clock_pin] - $at_home}]
  set wanted [expr {[gate_balance_arrival $clock_pin] - $offset}]
  set ranked {}
  foreach net [memory_clocks::tree_nets $block] {
    if {$net eq $home} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $::gate_balance_reach_um * $dbu} {
      continue
    }
    set at_driver [gate_balance_driver_arrival $net]
    if {$at_driver ne ""} {
      lappend ranked [list $net [expr {abs($at_driver + $wire - $wanted)}]]
    }
  }
  set best $home
  set best_offset $offset
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$::gate_balance_tries - 1}]] {
    $clock_pin disconnect
    $clock_pin connect [lindex $entry 0]
    estimate_parasitics -placement
    set now [gate_balance_offset $gate]
    if {abs($now) < abs($best_offset)} {
      set best [lindex $entry 0]
      set best_offset $now
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  return [list [expr {$best ne $home}] $best_offset [$best getName]]
}

estimate_parasitics -placement
lassign [gate_balance_groups] groups reference
dict for {gate arrivals} $groups {
  set offset [expr {[gate_balance_mean $arrivals] - $reference - [gate_balance_target $gate]}]
  if {[gate_balance_is_early $gate] && $offset > $gate_balance_step} {
    lassign [gate_balance_rehang $gate $offset] moved after net
    utl::info FLW 1126 [format "%s at %+.1f ps of its target: %s, now %+.1f ps" $gate $offset \
      [expr {$moved ? "clock pin moved to $net" : "no nearby net of the tree serves better"}] $after]
  }
}

estimate_parasitics -placement
lassign [gate_balance_groups] groups reference
dict for {gate arrivals} $groups {
  utl::info FLW 988 [format "%s: %d registers at %+.1f ps of the ungated registers, target %+.1f ps" $gate \
    [llength $arrivals] [expr {[gate_balance_mean $arrivals] - $reference}] [gate_balance_target $gate]]
}
utl::info FLW 989 "[dict size $gate_balance_moves] clock gates moved, $::gate_balance_buffers buffers added"

# Only the port registers below an early gate keep the early band in the port register step.
set early_below_gates {}
dict for {gate members} $::gate_balance_members {
  if {[gate_balance_is_early $gate]} {
    foreach name $members {
      if {[dict exists $::port_skew_early $name]} {
        dict set early_below_gates $name 1
      }
    }
  }
}
utl::info FLW 990 "[dict size $early_below_gates] of [dict size $::port_skew_early] early port registers below early gates"
set ::port_skew_early $early_below_gates
