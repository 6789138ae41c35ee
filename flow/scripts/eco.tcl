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

# The wires of every net whose pins changed or moved since the signatures in before are taken up, and the
# count is returned.
proc eco_take_up_touched { block before } {
  set touched 0
  dict for {name pins} [eco_net_signatures $block] {
    if { [dict exists $before $name] && [dict get $before $name] == $pins } {
      continue
    }
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  return $touched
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
repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "repaired"

eco_legalise $block $kept

# TOUCHED NETS
utl::info FLW 952 "[eco_take_up_touched $block $before] nets rerouted"
# With the level's own adjustments the incremental route of T09's ECO left overflow and stopped the stage
# (GRT-0232). What is left is counted, and detailed routing resolves it.
utl::info FLW 955 "[eco_end_incremental_route $::env(REPORTS_DIR)/6_eco_congestion.rpt] gcells over capacity\
  after the incremental route"
source_env_var_if_exists ECO_ROUTE_LAYERS_TCL

# DETAILED ROUTING
# The repaired, unrouted level is written first, so that a detailed route that stops can be run again from it
# in a new session (eco_route.tcl).
orfs_write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_unrouted.sdc
set ::eco_in_session 1
source $::env(PROJECT_FLOW_SCRIPTS)/eco_route.tcl
