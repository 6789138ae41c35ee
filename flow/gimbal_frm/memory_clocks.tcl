# MEMORY CLOCKS
# The memories' clock pins are held off the tree while it is built (cts_setup.tcl), and hung on the register
# tree here, after the last step that moves registers' arrivals (port_skew.tcl). On T25's top each pin hung on
# the nearest register leaf net, and the first ECO round put a feed buffer ahead of three of them, where their
# load slowed the leaf's registers. At FF the memories were then clocked 32 to 104 ps after the mean arrival,
# a median 32.8 ps after the flops that launch into them, and the memories need 50 ps of hold at every corner:
# 1,253 hold buffers stood at their inputs, 2.5% of the top's cell area.
# Each memory therefore gets a feed buffer of its own, sized as the tree's buffers, which stands halfway
# between the memory's clock pins and the tree net that drives it. That net is taken among the ungated
# register tree's nets, at any level, so that the memory is clocked with the registers that launch into its
# inputs: the mean of their arrivals at each corner, which the step measures. The feed keeps the memory's load
# off the registers' leaf nets.
# Sourced in the clock-tree hook after the SDC, so at_mean_arrival's procedures are loaded.
namespace eval memory_clocks {
  variable reach_um 200
  variable shortlist 6
  variable feed_shares {0.5 0.85}
  variable masters {fakeram_256x64 fakeregfile_128x64}
  variable clock_pins {clk rclk wclk}
  variable feed_cell BUFx12_ASAP7_75t_L
}

# The feed stands the given share of the way from the tree net's driver to the memory's clock pins.
proc memory_clocks::place_feed {feed net x y share} {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  $feed setLocation [expr {round($driver_x + ($x - $driver_x) * $share)}] \
    [expr {round($driver_y + ($y - $driver_y) * $share)}]
}

# {corner seconds}: the arrival of a rising edge at a pin, midway between early and late
proc memory_clocks::arrival {pin_name} {
  # The arrivals are read from the search, which a slack query brings up to date.
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk]} {
    return {}
  }
  return [dict get $times clk]
}

# The clock pins of the registers that launch into a memory's data, address and control inputs
proc memory_clocks::launching {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $name in $memory_clocks::clock_pins || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach start [get_fanin -to [get_pins [$inst getName]/$name] -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[string first / $start_name] < 0} {
        continue
      }
      set cell [[ord::get_db_block] findInst [file dirname $start_name]]
      if {$cell eq "NULL" || ![port_skew_is_register [$cell getMaster]]} {
        continue
      }
      dict set found [$cell getName]/CLK 1
    }
  }
  return [dict keys $found]
}

# {corner seconds}: the mean arrival over the given register clock pins
proc memory_clocks::mean_arrival {pins} {
  set sums {}
  set counts {}
  foreach pin $pins {
    dict for {corner time} [arrival $pin] {
      dict incr counts $corner
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set means {}
  dict for {corner sum} $sums {
    dict set means $corner [expr {$sum / [dict get $counts $corner]}]
  }
  return $means
}

# 1 for a net of the register tree of clk that no gate stands above: only buffers between it and the port
proc ungated_tree_net {net} {
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# The nets of the register tree of clk that no gate stands above: driven by a buffer, with only buffers
# between them and the port
proc memory_clocks::tree_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[ungated_tree_net $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# The worst distance over the corners, in seconds, between the memory's clock arrival and its target
proc memory_clocks::miss {pin_name target} {
  set times [arrival $pin_name]
  set worst 1.0
  if {[dict size $times]} {
    set worst 0.0
    dict for {corner time} $times {
      set worst [expr {max($worst, abs($time - [dict get $target $corner]))}]
    }
  }
  return $worst
}

proc memory_clocks::run {} {
  variable reach_um
  variable shortlist
  variable masters
  variable clock_pins
  variable feed_cell
  variable feed_shares
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $feed_cell]
  set tree [tree_nets $block]
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pins {}
    set x 0
    set y 0
    foreach pin_name $clock_pins {
      set pin [$inst findITerm $pin_name]
      if {$pin ne "NULL"} {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      utl::error FLW 1120 "[$inst getName] has none of the clock pins $clock_pins"
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set launching [launching $inst]
    if {![llength $launching]} {
      utl::error FLW 1121 "no register launches into [$inst getName]"
    }
    set target [mean_arrival $launching]
    if {[info exists ::env(MEMORY_CLOCKS_TRACE)]} {
      lassign [::clock_arrival::measure clk] name all_pins means
      set line {}
      dict for {corner time} $target {
        lappend line [format "%s %+.1f ps" $corner [expr {($time - [dict get $means $corner]) * 1e12}]]
      }
      utl::info FLW 1125 "[$inst getName]: launching registers [lrange $launching 0 3] ... at [join $line {, }] of the mean;\
        clock pins at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    }

    set feed [odb::dbInst_create $block $master memory_clock_feed_[incr index]]
    set feed_net [odb::dbNet_create $block memory_clock_feed_net_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    foreach pin $pins {
      $pin connect $feed_net
    }
    set probe "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"

    # SHORTLIST
    # Each tree net within reach is ranked by the arrival at its driver's output, plus the feed's delay on
    # the leaf net nearest the memory, against the target; the best few are then tried in place.
    set reach [expr {$reach_um * $dbu}]
    set nearby {}
    foreach net $tree {
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= $reach} {
        lappend nearby [list $net $distance]
      }
    }
    if {![llength $nearby]} {
      utl::error FLW 1122 "no net of the register tree drives from within $reach_um um of [$inst getName]"
    }
    set nearest [lindex [lsort -integer -index 1 $nearby] 0 0]
    [$feed findITerm A] connect $nearest
    place_feed $feed $nearest $x $y 0.5
    $feed setPlacementStatus PLACED
    estimate_parasitics -placement
    set feed_delay {}
    set at_feed [arrival [$feed getName]/A]
    dict for {corner time} [arrival $probe] {
      dict set feed_delay $corner [expr {$time - [dict get $at_feed $corner]}]
    }
    set ranked {}
    foreach entry $nearby {
      set net [lindex $entry 0]
      set driver [$net getFirstOutput]
      set at_driver [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {![dict size $at_driver]} {
        continue
      }
      set predicted 0.0
      dict for {corner time} $at_driver {
        set predicted [expr {max($predicted, abs($time + [dict get $feed_delay $corner] - [dict get $target $corner]))}]
      }
      lappend ranked [list $net $predicted]
    }
    if {![llength $ranked]} {
      utl::error FLW 1122 "no net of the register tree near [$inst getName] has a clock arrival"
    }
    set best ""
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$shortlist - 1}]] {
      set net [lindex $entry 0]
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $net
      foreach share $feed_shares {
        place_feed $feed $net $x $y $share
        estimate_parasitics -placement
        set miss [miss $probe $target]
        if {[info exists ::env(MEMORY_CLOCKS_TRACE)]} {
          utl::info FLW 1124 [format "%s on %s at %.2f: predicted %.1f ps, tried %.1f ps" [$inst getName] \
            [$net getName] $share [expr {[lindex $entry 1] * 1e12}] [expr {$miss * 1e12}]]
        }
        if {$best eq "" || $miss < $best_miss} {
          set best $net
          set best_share $share
          set best_miss $miss
        }
      }
    }
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $best
    place_feed $feed $best $x $y $best_share
    estimate_parasitics -placement
    set times [arrival $probe]
    set report {}
    dict for {corner time} $times {
      lappend report [format "%s %+.1f ps" $corner [expr {($time - [dict get $target $corner]) * 1e12}]]
    }
    utl::info FLW 1123 "[$inst getName]: [llength $pins] clock pins behind [$feed getName] on [$best getName],\
      against the mean of its [llength $launching] launching registers: [join $report {, }]"
  }
}
