# SLEW DRIVERS ON THE EXTRACTED TOP
# The ECO's repair_design has no estimated parasitics on a routed level, so it times every net by wire load
# models (EST-0027) and does not see a long routed net as heavy. On run T18 the third ECO round left two pins
# over sign-off's slew limit of 0.32 ns at SS: u_link0.cfg_stage[2]/D at 0.369 ns behind the BUFx2 wire11039
# (43.2 fF of wire) and u_link3.mbist_fail[0]/D at 0.330 ns behind the BUFx2 wire11045 (31.9 fF).
# This step runs as the round's own edit, ahead of its repair, on the extracted parasitics that the round read.
# Each pin over its slew limit gets its net's driver, a buffer or an inverter, swapped for the smallest cell of
# the same kind and threshold voltage whose slew at that pin is within twice the flow's slew margin. The net
# keeps its parasitics while its driver changes, so each candidate is timed on the routed wire. The round
# routes again every net whose cell changed size. The report's parse stops on a line it does not know
# (FLW-1071): run on T18's report with the header patterns taken out, it stopped there.
namespace eval slew_drivers {
  variable violator_line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$}
  variable header_lines {{max slew} {Pin\s+Limit\s+Slew\s+Slack} {-+}}
}

# Pins over their max slew limit at any corner, as {pin limit_ps slew_ps}, read from report_check_types. A line
# that matches neither the report's header nor a violator stops the step.
proc slew_drivers::violators {} {
  variable violator_line
  variable header_lines
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [regexp $violator_line $line -> pin limit slew slack] } {
      lappend pins [list $pin $limit $slew]
      continue
    }
    set known 0
    foreach header $header_lines {
      if { [regexp "^$header\$" $line] } {
        set known 1
      }
    }
    if { !$known } {
      utl::error FLW 1071 "unparsed line in the slew report: $line"
    }
  }
  if { [llength $pins] != [sta::max_slew_violation_count] } {
    utl::error FLW 1072 "slew report lists [llength $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# Larger cells of the driver's own kind (BUF or INV) and threshold voltage, smallest area first, without the
# cells that the flow does not use.
proc slew_drivers::candidates { master } {
  if { ![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive fast vt] } {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set sized {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [get_property $cell dont_use] || [dict exists $sized $name] } {
      continue
    }
    set cell_area [get_property $cell area]
    if { $cell_area > $area } {
      dict set sized $name $cell_area
    }
  }
  return [lsort -real -stride 2 -index 1 $sized]
}

proc slew_drivers::run { margin_percent pins } {
  set mended 0
  set left {}
  foreach violator $pins {
    lassign $violator pin_name limit slew
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $drivers] != 1 } {
      lappend left $pin_name
      utl::warn FLW 1073 "$pin_name: its net has [llength $drivers] cell drivers, so its driver is not sized"
      continue
    }
    set inst [get_cells -of_objects $drivers]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    # A resized driver's net is routed again, and the new route can be slower: on run T32's seventh round
    # u_slice3/scan_mode read 189.5 ps behind a BUFx24 on the old wire, against a target of 192.2 ps, and 227.9
    # ps once routed. A size is therefore taken only within twice the margin; a net that none serves gets a
    # repeater below.
    set target [expr { $limit * (1.0 - 2.0 * $margin_percent / 100.0) }]
    set chosen ""
    foreach {candidate area} [candidates $master] {
      replace_cell $inst $candidate
      if { [get_property $pin slew_max] <= $target } {
        set chosen $candidate
        break
      }
    }
    if { $chosen eq "" } {
      replace_cell $inst $master
      lappend left $pin_name
      utl::warn FLW 1074 "$pin_name: no larger cell of $inst_name ($master) brings its slew of $slew ps under\
        [format %.1f $target] ps"
      continue
    }
    incr mended
    utl::info FLW 1075 [format "%s: %s from %s to %s, slew %.1f ps to %.1f ps (limit %.1f ps)" \
      $pin_name $inst_name $master $chosen $slew [get_property $pin slew_max] $limit]
  }
  utl::info FLW 1076 "$mended slew pins mended by their drivers' size, [llength $left] left,\
    [sta::max_slew_violation_count] pins over the limit now"
  return $left
}

# SLICE PINS
# The slice boundary contract (specification, section Slice boundary) bounds the transition at every slice input
# by group and corner, and the check of the final top holds every slice pin to it at SS, TT and FF. On run T32's
# sixth round 13 slice pins were over it, among them u_slice3/desc_data[120] at 323.9 ps at SS behind an INVx1
# with 77 um of wire, u_slice3/rst_n at 321.3 ps behind a BUFx5 with 324 um, and u_slice0/evt_ready at 157.2 ps
# at TT against 145. The round loads SS and FF, not TT, and a pin's slew at SS bounds the others: on that round
# no slice pin's slew at TT came to more than 0.964 of its slew at SS, nor at FF to more than 0.952. A pin is
# therefore held at SS to the least of its group's most at SS, at TT over 0.97 and at FF over 0.96, and each
# pin over that less the slew margin is mended as a pin over the kit's limit is. The clock, whose pins the
# tree drives, and scan_en, which the sixth round drives from a buffer beside each pin, are left out.
namespace eval slew_drivers {
  variable typical_share 0.97
  variable fast_share 0.96
  variable contract_skipped {clk scan_en}
}
# The round sources this step inside a procedure, and the contract's tables are global.
uplevel #0 [list source [file join $::env(TOP_FLOW_DIR) .. .. constraints frm_slice_boundary.tcl]]

# Slice input pins over the contract's bound at SS less the margin, as {pin limit_ps slew_ps}, the limit being
# the bound at SS.
proc slew_drivers::slice_pins { margin_percent } {
  variable typical_share
  variable fast_share
  variable contract_skipped
  set pins {}
  set checked 0
  foreach slice [get_cells -filter "ref_name == frm_slice"] {
    foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      set group [slice_pin_group $port]
      if { $group eq "" } {
        utl::error FLW 1088 "[get_full_name $pin] is in no group of the slice boundary contract"
      }
      if { $group in $contract_skipped } {
        continue
      }
      set most_slow [lindex [slice_transition $group slow] 1]
      set most_typical [lindex [slice_transition $group typical] 1]
      set most_fast [lindex [slice_transition $group fast] 1]
      set bound [expr { min($most_slow, $most_typical / $typical_share, $most_fast / $fast_share) }]
      set slew [get_property $pin slew_max]
      incr checked
      if { $slew > $bound * (1.0 - $margin_percent / 100.0) } {
        lappend pins [list [get_full_name $pin] $bound $slew]
      }
    }
  }
  utl::info FLW 1093 "[llength $pins] of $checked slice pins over their contract bound at SS less the margin"
  return $pins
}

# ROUTE REPEATERS
# A pin that no driver size mends lies behind a wire whose own resistance and capacitance set its slew. On run
# T32's fifth round seven such pins stayed over sign-off's 0.32 ns at SS, the worst
# u_link3.mbist_fail[1]$_DFF_P_/D at 0.430 ns behind a BUFx2 (record "T32: the ECO rounds and the top's hold").
# Each such net runs between two channels or bands across a slice: a top net crosses a slice only on M7, which
# runs north-south, so an east-west net goes round the slice through a band (net10794, 209 um routed for 94 um
# between its pins), and a north-south net from the south band to the north runs over the slice on M7
# (net3956, 214 um, to u_port3.drop_pending). A buffer halfway between the pins stands on the slice, and the
# legaliser moved it up to 40 um to a channel, next to the driver (trial on T32, in the record above).
# So each such net gets a buffer at the middle of its routed path from the driver to its farthest pin over the
# limit, taken from the path where the path runs outside every macro within a sixth of the path's length of
# its middle; where it does not, the middle is moved off the macro to the nearest side, and the net is routed
# through the channel there. The loads whose routed path passes the middle move behind the buffer, a BUFx4f of
# the driver's threshold voltage, and the round legalises it and routes both nets again.
namespace eval slew_drivers {
  variable repeater_cell BUFx4f_ASAP7_75t_
  # within this share of the path's length of its middle, a point off the macros on the path is taken
  variable middle_share 0.167
}
source $::env(TOP_FLOW_DIR)/clock_repeaters.tcl

# The point nearest x y that lies outside every macro box, moving along one axis only.
proc slew_drivers::off_macros { boxes x y } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list [list [expr { $x0 - 1 }] $y [expr { $x - $x0 }]] \
        [list [expr { $x1 + 1 }] $y [expr { $x1 - $x }]] \
        [list $x [expr { $y0 - 1 }] [expr { $y - $y0 }]] [list $x [expr { $y1 + 1 }] [expr { $y1 - $y }]]]
      lassign [lindex [lsort -integer -index 2 $moves] 0] x y
      return [off_macros $boxes $x $y]
    }
  }
  return [list $x $y]
}

# The node list of the path from source to target.
proc slew_drivers::path_nodes { previous source target } {
  set path [list $target]
  set node $target
  while { $node ne $source } {
    set node [dict get $previous $node]
    set path [linsert $path 0 $node]
  }
  return $path
}

proc slew_drivers::repeat_nets { pin_names } {
  variable repeater_cell
  variable middle_share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [clock_repeaters::macro_boxes]
  set nets {}
  foreach pin_name $pin_names {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set inserted 0
  dict for {net_name over} $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [llength [$net getBTerms]] } {
      utl::warn FLW 1083 "$net_name: it has a port or no cell driver, so no repeater is put on it"
      continue
    }
    if { [$net getWire] eq "NULL" } {
      utl::warn FLW 1083 "$net_name: it has no routed wire, so no repeater is put on it"
      continue
    }
    set graph [clock_repeaters::wire_graph [$net getWire]]
    lassign $graph nodes edges
    set source [clock_repeaters::term_node $graph $driver]
    lassign [clock_repeaters::shortest_paths $edges $source] distance previous
    set far ""
    set far_distance -1
    foreach iterm $over {
      set node [clock_repeaters::term_node $graph $iterm]
      if { ![dict exists $distance $node] } {
        utl::error FLW 1084 "$net_name: the routed wire does not reach\
          [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if { [dict get $distance $node] > $far_distance } {
        set far $node
        set far_distance [dict get $distance $node]
      }
    }
    set path [path_nodes $previous $source $far]
    set half [expr { $far_distance / 2.0 }]
    # the path's middle, and the first node past it
    set beyond ""
    for { set i 1 } { $i < [llength $path] } { incr i } {
      set node [lindex $path $i]
      if { [dict get $distance $node] >= $half } {
        lassign [lindex $path [expr { $i - 1 }]] x0 y0
        lassign $node x1 y1
        set start [dict get $distance [lindex $path [expr { $i - 1 }]]]
        set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
        set t [expr { $length ? ($half - $start) / $length : 0.0 }]
        set mid_x [expr { round($x0 + $t * ($x1 - $x0)) }]
        set mid_y [expr { round($y0 + $t * ($y1 - $y0)) }]
        set beyond $node
        break
      }
    }
    set on_path [clock_repeaters::middle $distance $previous $source $far $boxes]
    if { [llength $on_path] && abs([lindex $on_path 2] - $half) <= $middle_share * $far_distance } {
      lassign $on_path x y at
      set where "on its route"
      # the first node at or past the point taken
      foreach node $path {
        if { [dict get $distance $node] >= $at } {
          set beyond $node
          break
        }
      }
    } else {
      lassign [off_macros $boxes $mid_x $mid_y] x y
      set where [format "off the macro under its route's middle (%.2f %.2f um)" [expr { $mid_x / double($dbu) }] \
        [expr { $mid_y / double($dbu) }]]
    }
    # the loads whose path from the driver passes the node beyond the point
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set node [clock_repeaters::term_node $graph $iterm]
      if { ![dict exists $distance $node] } {
        utl::error FLW 1084 "$net_name: the routed wire does not reach\
          [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      while { $node ne $source && $node ne $beyond } {
        set node [dict get $previous $node]
      }
      if { $node eq $beyond } {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if { ![llength $loads] } {
      utl::error FLW 1085 "$net_name: no load lies past its route's middle"
    }
    set load_count [expr { [llength [$net getITerms]] - 1 }]
    set master [[$driver getInst] getMaster]
    if { ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
      set vt R
    }
    # insert_buffer appends a number of its own to both names, so the repeater is found by its load.
    insert_buffer -buffer_cell $repeater_cell$vt -net $net_name -load_pins $loads \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] -buffer_name slew_repeater_ \
      -net_name slew_repeater_net_
    set name [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
      -filter "direction == output"]]]
    incr inserted
    utl::info FLW 1086 [format "%s: %.1f um routed to its farthest pin over the limit; %s put at %.2f %.2f um %s,\
      driving %d of its %d loads" $net_name [expr { $far_distance / double($dbu) }] $name \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $where [llength $loads] $load_count]
  }
  utl::info FLW 1087 "$inserted slew repeaters put at their routes' middles"
}

# A slice pin over the kit's limit is taken once, with the contract's lower bound.
set slew_drivers_pins {}
foreach violator [concat [slew_drivers::slice_pins $::env(SLEW_MARGIN)] [slew_drivers::violators]] {
  if { ![dict exists $slew_drivers_pins [lindex $violator 0]] } {
    dict set slew_drivers_pins [lindex $violator 0] $violator
  }
}
slew_drivers::repeat_nets [slew_drivers::run $::env(SLEW_MARGIN) [dict values $slew_drivers_pins]]
