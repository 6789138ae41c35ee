# CLOCK REPEATERS ON THE ROUTED TOP
# A top net can cross a slice only on M7 and on the third of M6 that the slice leaves, and the tree stage's
# estimate does not know it. On run T10's routed base the register-tree net net5553 ran from its driver
# wire5554 in channel 0-1 round slice 0 to four leaf buffers in the west strip (301 um on T09), and their
# inputs saw 0.447 ns of slew at SS against sign-off's 0.32 ns. The repair never touches a clock net, so this
# step does: each clock net whose routed wire is long and whose worst load sees too much slew on the routed
# top's extracted parasitics gets a buffer of the tree's own cell at the middle of its routed path from the
# driver to its farthest load, and the loads beyond that point move behind it. Halving the wire quarters the
# delay of each half, so the loads are clocked earlier, and the ECO stage's repair that follows times them.
# The middle is taken where the route runs outside every macro, since a cell cannot stand on a slice or a
# memory, and the legaliser moves the buffer to the nearest free site.
namespace eval clock_repeaters {
  # Sign-off's slew limit is 0.32 ns at SS. A net acts above this worst load slew, in ps, at any corner.
  variable slew_ps 250.0
  # and only with at least this much routed wire, in um, since a shorter net gains little from a split
  variable length_um 150.0
  variable cell BUFx12_ASAP7_75t_L
  # sign-off's clock-pin limit is 60 ps at TT, which the ECO does not load, so it is held at SS
  variable register_slew_ps 60.0
}

# The routed wire of a net as a graph: {nodes edges terms}, with nodes as {x y} keys, edges as a dict from a
# node to {node length} pairs, and terms from each iterm's name to the node where the wire reaches it. A path
# may start on the middle of another's segment, so every segment is split at the nodes that lie on it.
proc clock_repeaters::wire_graph {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set points {}
  set segments {}
  set terms {}
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        set previous ""
      } \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set junction [$decoder getJunctionValue]
        set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $previous ne $point} {
          lappend segments [list $previous $point]
        }
        dict set points [$decoder getJunctionId] $point
        set previous $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if {$previous ne ""} {
          dict set points [$decoder getJunctionId] $previous
        }
      } \
      $::odb::dbWireDecoder_ITERM {
        if {$previous ne ""} {
          set iterm [$decoder getITerm]
          dict set terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $previous
        }
      }
  }
  odb::delete_dbWireDecoder $decoder
  set nodes [lsort -unique [dict values $points]]

  set edges {}
  foreach segment $segments {
    lassign $segment a b
    lassign $a xa ya
    lassign $b xb yb
    set along [list $a $b]
    foreach node $nodes {
      lassign $node x y
      if {$node ne $a && $node ne $b
          && (($x == $xa && $x == $xb && $y > min($ya, $yb) && $y < max($ya, $yb))
              || ($y == $ya && $y == $yb && $x > min($xa, $xb) && $x < max($xa, $xb)))} {
        lappend along $node
      }
    }
    set along [lsort -command [list clock_repeaters::closer $a] $along]
    for {set i 1} {$i < [llength $along]} {incr i} {
      set from [lindex $along [expr {$i - 1}]]
      set to [lindex $along $i]
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      dict lappend edges $from [list $to $length]
      dict lappend edges $to [list $from $length]
    }
  }
  return [list $nodes $edges $terms]
}

proc clock_repeaters::closer {origin a b} {
  set da [expr {abs([lindex $a 0] - [lindex $origin 0]) + abs([lindex $a 1] - [lindex $origin 1])}]
  set db [expr {abs([lindex $b 0] - [lindex $origin 0]) + abs([lindex $b 1] - [lindex $origin 1])}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

proc clock_repeaters::wire_length {graph} {
  set total 0
  dict for {node node_edges} [lindex $graph 1] {
    foreach edge $node_edges {
      incr total [lindex $edge 1]
    }
  }
  return [expr {$total / 2}]
}

# Path lengths from a node to every node it reaches, and each node's predecessor: {distance previous}
proc clock_repeaters::shortest_paths {edges source} {
  set distance [dict create $source 0]
  set previous {}
  set open [list $source]
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    if {![dict exists $edges $best]} {
      continue
    }
    foreach edge [dict get $edges $best] {
      lassign $edge node length
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $node] || $through < [dict get $distance $node]} {
        if {![dict exists $distance $node]} {
          lappend open $node
        }
        dict set distance $node $through
        dict set previous $node $best
      }
    }
  }
  return [list $distance $previous]
}

# The node of the graph nearest a point, for a pin that the decoder did not tie to the wire
proc clock_repeaters::nearest_node {nodes x y} {
  set best ""
  set best_distance 0
  foreach node $nodes {
    set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $d < $best_distance} {
      set best $node
      set best_distance $d
    }
  }
  return $best
}

proc clock_repeaters::term_node {graph iterm} {
  lassign $graph nodes edges terms
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $terms $name]} {
    return [dict get $terms $name]
  }
  lassign [$iterm getAvgXY] found x y
  return [nearest_node $nodes $x $y]
}

proc clock_repeaters::macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc clock_repeaters::over_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The point outside every macro nearest the middle of the path from source to target, walked in steps of
# one um, and its path distance from the source: {x y distance}, or an empty list
proc clock_repeaters::middle {distance previous source target boxes} {
  set path [list $target]
  set node $target
  while {$node ne $source} {
    set node [dict get $previous $node]
    set path [linsert $path 0 $node]
  }
  set total [dict get $distance $target]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_off 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set start [dict get $distance [lindex $path [expr {$i - 1}]]]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set step 0} {$step <= $length} {incr step $dbu} {
      set t [expr {$length ? double($step) / $length : 0.0}]
      set x [expr {round($x0 + $t * ($x1 - $x0))}]
      set y [expr {round($y0 + $t * ($y1 - $y0))}]
      set off [expr {abs($start + $step - $total / 2.0)}]
      if {($best eq "" || $off < $best_off) && ![over_macro $boxes $x $y]} {
        set best [list $x $y [expr {$start + $step}]]
        set best_off $off
      }
    }
  }
  return $best
}

proc clock_repeaters::worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc clock_repeaters::run {} {
  variable slew_ps
  variable length_um
  variable cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set length [expr {[wire_length [wire_graph [$net getWire]]] / double($dbu)}]
    if {$length < $length_um} {
      continue
    }
    set slew [worst_load_slew $net]
    if {$slew > $slew_ps} {
      lappend candidates [list $net $length $slew]
    }
  }
  set added 0
  set boxes [macro_boxes]
  foreach candidate $candidates {
    lassign $candidate net length slew
    set driver [$net getFirstOutput]
    set graph [wire_graph [$net getWire]]
    lassign $graph nodes edges
    set source [term_node $graph $driver]
    lassign [shortest_paths $edges $source] distance previous
    set loads {}
    set far ""
    set far_distance -1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set node [term_node $graph $iterm]
      if {![dict exists $distance $node]} {
        utl::warn FLW 948 "[$net getName]: the routed wire does not reach\
          [[$iterm getInst] getName]/[[$iterm getMTerm] getName], so no repeater is placed"
        set far ""
        break
      }
      lappend loads [list $iterm [dict get $distance $node]]
      if {[dict get $distance $node] > $far_distance} {
        set far $node
        set far_distance [dict get $distance $node]
      }
    }
    if {$far eq ""} {
      continue
    }
    set split [middle $distance $previous $source $far $boxes]
    if {![llength $split]} {
      utl::warn FLW 948 "[$net getName]: its route runs over macros only, so no repeater is placed"
      continue
    }
    lassign $split x y at
    if {$at <= 0 || $at >= $far_distance} {
      utl::warn FLW 948 "[$net getName]: its route leaves macros only at its ends, so no repeater is placed"
      continue
    }
    set index [incr added]
    set buffer [odb::dbInst_create $block $master clock_repeater_$index]
    set output [odb::dbNet_create $block clock_repeater_net_$index]
    $output setSigType CLOCK
    set moved 0
    foreach load $loads {
      lassign $load iterm load_distance
      if {$load_distance > $at} {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 949 [format "%s: %.0f um routed, worst load slew %.1f ps; %d of %d loads behind\
      clock_repeater_%d at %.1f %.1f um, %.0f um along the path to the farthest load" [$net getName] $length \
      $slew $moved [llength $loads] $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$at / double($dbu)}]]
  }
  utl::info FLW 950 "[llength $candidates] clock nets over [format %.0f $slew_ps] ps of load slew with\
    [format %.0f $length_um] um of wire or more; $added repeaters placed"
}

# MACRO CLOCK PINS
# A memory clock pin loads its leaf net with 25 fF, as much as about forty register clock pins. On run T10's
# base the registers over sign-off's clock-pin slew limit (68.6 ps at TT on _34649_/CLK) shared their leaf
# net with both clock pins of an event memory. Where a register on a clock net that also drives macro clock
# pins sees more than register_slew_ps, the macro pins move behind a buffer of their own.
# On run T11's ECO layout the feed of event memory 0 stood beside the memory's clock pins, in the core's top
# row, and read 2.48% of drop on VSS there (17.4 mV, against 8.1 mV at its leaf driver and about 6 mV along the
# rest of that row). The buffer therefore stands halfway between the leaf net's driver and the macro pins.
proc clock_repeaters::macro_feeds {} {
  variable register_slew_ps
  variable cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set feeds 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set macro_pins {}
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
      } elseif {[[$inst getMaster] isSequential]} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
      }
    }
    if {![llength $macro_pins] || $worst <= $register_slew_ps} {
      continue
    }
    set index [incr feeds]
    set buffer [odb::dbInst_create $block $master clock_macro_feed_$index]
    set output [odb::dbNet_create $block clock_macro_feed_net_$index]
    $output setSigType CLOCK
    set x 0
    set y 0
    set names {}
    foreach iterm $macro_pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set x [expr {round(($x / [llength $macro_pins] + $driver_x) / 2.0)}]
    set y [expr {round(($y / [llength $macro_pins] + $driver_y) / 2.0)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 939 [format "%s: register clock pins up to %.1f ps (%s); %s behind clock_macro_feed_%d at\
      %.1f %.1f um" [$net getName] $worst $worst_pin [join $names {, }] $index [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
  }
  utl::info FLW 940 "$feeds macro clock feeds placed"
}
