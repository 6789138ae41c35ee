# TCK BRANCHES ACROSS THE SLICES
# The TAP's status shift register stands beside the status that it captures, so tck's few leaves spread over
# the whole die. The tree builder hung leaves from both sides of a slice on one net, and their inputs saw
# 0.544 ns of slew at SS (run T08). Every group of loads on a tck tree net that stands more than
# clock_span_gap um from the rest therefore gets a buffer of its own at its centre, so each net that crosses
# a slice drives one input at its far end. A group of one load gains nothing from a buffer and is left.
set clock_span_gap 30.0
set clock_span_cell BUFx12_ASAP7_75t_L

proc clock_span_nets {port_name} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

# Loads in groups, joined wherever two stand within the gap of each other
proc clock_span_groups {loads gap} {
  set groups {}
  foreach load $loads {
    lassign $load iterm x y
    set joined {}
    set kept {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $gap} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend kept $group
      }
    }
    lappend joined $load
    set groups [linsert $kept end $joined]
  }
  return $groups
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {$clock_span_gap * $dbu}]
set span_buffers 0
foreach net [clock_span_nets tck] {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [clock_span_groups $loads $gap]
  if {[llength $groups] < 2} {
    continue
  }

  # The group nearest the driver stays on the net
  set home ""
  set home_distance 0
  foreach group $groups {
    foreach member $group {
      set distance [expr {abs([lindex $member 1] - $driver_x) + abs([lindex $member 2] - $driver_y)}]
      if {$home eq "" || $distance < $home_distance} {
        set home $group
        set home_distance $distance
      }
    }
  }

  foreach group $groups {
    if {$group eq $home || [llength $group] == 1} {
      continue
    }
    set index [incr span_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_span_cell] clock_span_buf_$index]
    set output [odb::dbNet_create $block clock_span_net_$index]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach member $group {
      lassign $member iterm member_x member_y
      $iterm disconnect
      $iterm connect $output
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set x [expr {round($x / [llength $group])}]
    set y [expr {round($y / [llength $group])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 978 "[$net getName]: [llength $group] loads behind clock_span_buf_$index at\
      [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um"
  }
}
utl::info FLW 979 "$span_buffers buffers on tck branches"
