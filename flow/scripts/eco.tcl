source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
# A level's own margins for the round's repairs, after its SDC and on its parasitics
source_env_var_if_exists ECO_MARGINS_TCL
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report { stage } {
  utl::info FLW 951 [format "%s: %d slew, %d capacitance violations; setup %.1f ps, hold %.1f ps" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
}
eco_report "routed"
report_check_types -max_slew -max_capacitance -violators

# A cell swapped for another flavour of its footprint (another Vt) keeps its pin shapes, so its wires stay
# valid. On run T10's top the timing repair swapped place4606 to SLVT, its net was taken up and routed again
# as 589.6 um where it had been 68.7 um, and setup fell to -1,291 ps. With ECO_KEEP_SWAPPED_WIRES=1 a master
# is therefore known by its size and pin shapes, not by its name.
set ::eco_master_keys {}
proc eco_master_key { master } {
  if { ![info exists ::env(ECO_KEEP_SWAPPED_WIRES)] || !$::env(ECO_KEEP_SWAPPED_WIRES) } {
    return [$master getName]
  }
  set name [$master getName]
  if { ![dict exists $::eco_master_keys $name] } {
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend shapes "[$mterm getName]:$layer:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        }
      }
    }
    dict set ::eco_master_keys $name "[$master getWidth]x[$master getHeight]:[lsort $shapes]"
  }
  return [dict get $::eco_master_keys $name]
}

# Each net is known by its pins, their cells and where those stand, so that
# a net whose pins changed or moved can be told from one that kept them.
proc eco_net_signatures { block } {
  set signatures {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [eco_master_key [$inst getMaster]]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:$key@[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Only new and resized cells are legalised. The others are locked so that
# their wires stay valid. kept maps each cell that stood before the repair to its master's key.
proc eco_legalise { block kept } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $kept [$inst getName]]
         && [dict get $kept [$inst getName]] == [eco_master_key [$inst getMaster]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_cell_masters { block } {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [eco_master_key [$inst getMaster]]
  }
  return $masters
}

# The wires of every net whose pins changed or moved since the signatures in before are taken up, and their
# names are returned.
proc eco_take_up_touched { block before } {
  set touched {}
  dict for {name pins} [eco_net_signatures $block] {
    if { [dict exists $before $name] && [dict get $before $name] == $pins } {
      continue
    }
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
  return $touched
}

# BASE GUIDES
# On run T11's top the repair resized one load of the decoder net _03377_, whose base route ran 61.9 um on M1
# to M3 inside channel 0-1. The incremental global route laid it round the north band and through channel 1-2
# as 497 um (97.3 fF), and setup fell from -125.2 to -1,353 ps. Its pins had stayed inside the base's guides,
# which detailed routing had already routed once. So the guides of each touched net that stood in the base are
# recorded before the incremental route ends, and put back after it wherever every pin of the net still lies
# in one of them, on its own layer or the next, or within 10 um of one for a bridge; a net with a pin farther
# out keeps the new guides. A net that the repair makes has no base guides of its own. On T12, the first run
# with base guides, the repair's wire12406 took 17 loads of net4172 in channel 0-1, and the incremental route
# laid its new net as 442.9 um from the south band, where the loads span 24 um; setup was -640 ps at the
# load u_port0.drop_pending. Such a net takes the base guides of the net that most of its loads stood on.
proc eco_record_guides { block names } {
  set saved {}
  foreach name $names {
    set net [$block findNet $name]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    if { [llength $guides] } {
      dict set saved $name $guides
    }
  }
  return $saved
}

# Each cell pin's net before the repair, as inst/pin to net name, so that a net that the repair makes can
# be traced to the base net whose loads it took.
proc eco_pin_nets { block } {
  set pin_nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set pin_nets "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
  return $pin_nets
}

# The base net that most of a new net's pins stood on before the repair, among those with saved guides, or an
# empty string.
proc eco_parent_net { net pin_nets saved } {
  set counts {}
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $pin_nets $key] } {
      set parent [dict get $pin_nets $key]
      if { [dict exists $saved $parent] } {
        dict incr counts $parent
      }
    }
  }
  set best ""
  set best_count 0
  dict for {parent count} $counts {
    if { $count > $best_count } {
      set best $parent
      set best_count $count
    }
  }
  return $best
}

# Each pin of the net as its centre and the routing levels of its shapes, block pins included.
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set levels {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [$layer getRoutingLevel] > 0 } {
          lappend levels [$layer getRoutingLevel]
        }
      }
    }
    set bbox [$iterm getBBox]
    lappend pins [list [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }] [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }] \
      [lsort -unique -integer $levels]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
          [[$box getTechLayer] getRoutingLevel]]
      }
    }
  }
  return $pins
}

# The distance from a point to a box, in database units.
proc eco_point_box_distance { x y x0 y0 x1 y1 } {
  set dx [expr { max($x0 - $x, 0, $x - $x1) }]
  set dy [expr { max($y0 - $y, 0, $y - $y1) }]
  return [expr { hypot($dx, $dy) }]
}

# Returns the guides with a bridge to each pin that lies outside them by up to bridge_um, or an empty list
# where a pin lies farther out. A resized cell's pins can stand a gcell beside the base's guides: on T11's top
# the AND3x4 that replaced _25843_'s AND3x2 put its A pin at (89.19, 57.09) um, one gcell north of them. A hold
# buffer or a clone that the repair puts on a net stands a few um from it: clone12451 on net4605 stood 2.0 um
# from the net's base guides, where the incremental route gave the net 702.8 um for 73.0 um. A bridge runs
# from the pin to the nearest point of the nearest guide, half a gcell wide on each side, on every layer from
# the one above the pin to that guide's, so that detailed routing can climb from the pin to the guide inside it.
proc eco_bridge_guides { net guides bridge_um } {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set gcell 0
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1
    set side [expr { min($x1 - $x0, $y1 - $y0) }]
    if { $side > 0 && ($gcell == 0 || $side < $gcell) } {
      set gcell $side
    }
  }
  set bridged $guides
  foreach pin [eco_net_pins $net] {
    lassign $pin x y levels
    set covered 0
    set nearest ""
    set nearest_distance 0
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1
      set distance [eco_point_box_distance $x $y $x0 $y0 $x1 $y1]
      if { $distance == 0 } {
        foreach level $levels {
          if { abs([$layer getRoutingLevel] - $level) <= 1 } {
            set covered 1
          }
        }
      }
      if { $covered } {
        break
      }
      if { $nearest == "" || $distance < $nearest_distance } {
        set nearest $guide
        set nearest_distance $distance
      }
    }
    if { $covered } {
      continue
    }
    if { $nearest == "" || $nearest_distance > $bridge_um * $dbu } {
      return {}
    }
    lassign $nearest layer via_layer x0 y0 x1 y1
    set near_x [expr { min(max($x, $x0), $x1) }]
    set near_y [expr { min(max($y, $y0), $y1) }]
    set half [expr { $gcell / 2 }]
    set pin_level [expr { [lindex [lsort -integer $levels] end] + 1 }]
    if { $pin_level > $top_level } {
      set pin_level [expr { $top_level - 1 }]
    }
    set guide_level [$layer getRoutingLevel]
    for { set level [expr { min($pin_level, $guide_level) }] } { $level <= max($pin_level, $guide_level) } \
      { incr level } {
      set bridge_layer [$tech findRoutingLayer $level]
      lappend bridged [list $bridge_layer $bridge_layer [expr { min($x, $near_x) - $half }] \
        [expr { min($y, $near_y) - $half }] [expr { max($x, $near_x) + $half }] [expr { max($y, $near_y) + $half }] 0 1]
    }
  }
  return $bridged
}

# The length of a net's guides: the long side of each box on one layer, in um.
proc eco_guide_length { guides } {
  set length 0
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1
    if { $layer == $via_layer } {
      set length [expr { $length + max($x1 - $x0, $y1 - $y0) }]
    }
  }
  return [expr { $length / double([[[ord::get_db] getTech] getDbUnitsPerMicron]) }]
}

# The length of bridged guides: the base's, and each bridge's long side once, however many layers it spans.
proc eco_bridged_length { base bridged } {
  set length [eco_guide_length $base]
  set boxes {}
  foreach guide [lrange $bridged [llength $base] end] {
    lassign $guide layer via_layer x0 y0 x1 y1
    dict set boxes [list $x0 $y0 $x1 $y1] 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach box [dict keys $boxes] {
    lassign $box x0 y0 x1 y1
    set length [expr { $length + max($x1 - $x0, $y1 - $y0) / double($dbu) }]
  }
  return $length
}

# A net with a pin farther out than bridge_um takes a longer bridge where its bridged guides come out shorter
# than the incremental route's. On T13's top the repair's wire12435 drove net12434, whose pins lay over 10 um
# from the 289.6 um of guides of its loads' base net net4913. The incremental route's 441.2 um stood, the net
# routed as 353.7 um, and setup missed by 239.8 ps through it. T14 lifted the limit for every net and kept
# the incremental guides wherever they were no longer. That left 1,453 nets on the incremental route's guides,
# and 5 M3 markers, so here the limit is lifted only for the nets that it leaves out.
proc eco_restore_guides { block touched saved pin_nets bridge_um } {
  set restored 0
  set inherited 0
  set bridges 0
  set long_bridged {}
  set changes {}
  set kept_new {}
  foreach name $touched {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    if { [dict exists $saved $name] } {
      set base [dict get $saved $name]
      set source $name
    } else {
      set source [eco_parent_net $net $pin_nets $saved]
      if { $source == "" } {
        continue
      }
      set base [dict get $saved $source]
    }
    set new_length 0
    set new_guides [eco_record_guides $block [list $name]]
    if { [dict exists $new_guides $name] } {
      set new_length [eco_guide_length [dict get $new_guides $name]]
    }
    set guides [eco_bridge_guides $net $base $bridge_um]
    if { ![llength $guides] } {
      set guides [eco_bridge_guides $net $base 1e9]
      set bridged_length [eco_bridged_length $base $guides]
      if { $new_length > 0 && $bridged_length >= $new_length } {
        lappend kept_new [list $name [eco_guide_length $base] $new_length $source]
        continue
      }
      lappend long_bridged [list $name $bridged_length $new_length $source]
    }
    incr bridges [expr { [llength $guides] - [llength $base] }]
    lappend changes [list $name [eco_guide_length $base] $new_length $source]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested on_term
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $created setIsConnectedToTerm $on_term
    }
    if { $source == $name } {
      incr restored
    } else {
      incr inherited
    }
  }
  foreach change [lrange [lsort -real -decreasing -index 2 $changes] 0 7] {
    lassign $change name base_length new_length source
    utl::info FLW 1067 [format "%s: base guides of %s (%.1f um) kept, where the incremental route gave %.1f um" \
      $name $source $base_length $new_length]
  }
  foreach change [lrange [lsort -real -decreasing -index 2 $kept_new] 0 4] {
    lassign $change name base_length new_length source
    utl::info FLW 1069 [format "%s: a pin lies outside the base guides of %s (%.1f um), so the incremental\
      route's %.1f um stand" $name $source $base_length $new_length]
  }
  foreach change $long_bridged {
    lassign $change name bridged_length new_length source
    utl::info FLW 1070 [format "%s: a pin lies over the bridge limit from the base guides of %s, which take a\
      longer bridge (%.1f um in all), where the incremental route gave %.1f um" $name $source $bridged_length \
      $new_length]
  }
  utl::info FLW 1068 "base guides put back on $restored touched nets and given to $inherited new nets from the\
    base net of their loads, with $bridges bridges to moved pins; [llength $long_bridged] nets took a bridge over\
    the limit, and [llength $kept_new] with a pin farther out keep the incremental route's guides"
}

# Ends an incremental global route, keeping what overflow is left for detailed routing, and returns the
# number of gcells over capacity that its report lists.
proc eco_end_incremental_route { report_name } {
  file delete -force $report_name
  global_route -end_incremental -allow_congestion -congestion_report_file $report_name
  set overflow_gcells 0
  if { [file exists $report_name] } {
    set report [open $report_name]
    set overflow_gcells [regexp -all {violation type} [read $report]]
    close $report
  }
  return $overflow_gcells
}

set block [ord::get_db_block]
set before [eco_net_signatures $block]
# ECO_KEEP_BASE_GUIDES=1 keeps the base's guides of touched nets (BASE GUIDES above).
set keep_base_guides [expr { [info exists ::env(ECO_KEEP_BASE_GUIDES)] && $::env(ECO_KEEP_BASE_GUIDES) }]
if { $keep_base_guides } {
  set pin_nets [eco_pin_nets $block]
}

# REPAIR
# Wires grew in routing after the last repair, so slew is repaired on the
# extracted parasitics, with the flow's margins.
remove_fillers
# The global router gets the level's own layers and adjustments, which the routed database does not keep
# as the flow's global route had them. Without them the top's router saw M7 closed over the slices, and
# detailed routing rerouted a clock branch across slice 0 that was not touched (run T08).
source_env_var_if_exists FASTROUTE_TCL
# The incremental route starts ahead of the level's own edits, since it lays only the nets that change
# after its start.
global_route -start_incremental
set kept [eco_cell_masters $block]

# A level's own netlist edits, ahead of the repair
source_env_var_if_exists ECO_EDIT_TCL

repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
# On T09's routed top the setup repair sat at -13.0 ps from its 300th to its 925th move, for 90 minutes.
# ECO_REPAIR_SETUP=0 leaves setup alone, for a last round that mends slew only.
if { ![info exists ::env(ECO_REPAIR_SETUP)] || $::env(ECO_REPAIR_SETUP) } {
  repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
}
# ECO_REPAIR_HOLD=0 leaves hold alone, for a last round whose hold already passes on extracted parasitics.
if { ![info exists ::env(ECO_REPAIR_HOLD)] || $::env(ECO_REPAIR_HOLD) } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
eco_report "repaired"

eco_legalise $block $kept

# TOUCHED NETS
set touched [eco_take_up_touched $block $before]
utl::info FLW 952 "[llength $touched] nets rerouted"
if { $keep_base_guides } {
  set base_guides [eco_record_guides $block $touched]
}
# With the level's own adjustments the incremental route of T09's ECO left overflow and stopped the stage
# (GRT-0232). What is left is counted, and detailed routing resolves it.
utl::info FLW 955 "[eco_end_incremental_route $::env(REPORTS_DIR)/6_eco_congestion.rpt] gcells over capacity\
  after the incremental route"
if { $keep_base_guides } {
  eco_restore_guides $block $touched $base_guides $pin_nets 10.0
}
source_env_var_if_exists ECO_ROUTE_LAYERS_TCL

# DETAILED ROUTING
# A net that stopped the round before at a pin without an access point stops the next round too: on run T32's
# top, u_reset.close_history[1]/SE (net4819) stopped the first three rounds' routes, each time after the
# round's pin access and first iteration. The nets that the source round listed, where they still exist,
# therefore start this round's list, and eco_route.tcl takes up their wires before it routes.
set source_retry_list $::env(ECO_SOURCE)/6_eco_retry_nets.txt
if {[file exists $source_retry_list]} {
  set list_file [open $source_retry_list]
  set carried {}
  foreach name [split [string trim [read $list_file]] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      lappend carried $name
    }
  }
  close $list_file
  if {[llength $carried]} {
    set list_file [open $::env(RESULTS_DIR)/6_eco_retry_nets.txt w]
    puts $list_file [join $carried "\n"]
    close $list_file
  }
  utl::info FLW 959 "[llength $carried] nets carried from the source round's list of stops"
}
# The repaired, unrouted level is written first, so that a detailed route that stops can be run again from it
# in a new session (eco_route.tcl).
orfs_write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_unrouted.sdc
set ::eco_in_session 1
source $::env(PROJECT_FLOW_SCRIPTS)/eco_route.tcl
