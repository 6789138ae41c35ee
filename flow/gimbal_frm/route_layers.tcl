# REPAIR ON THE GLOBAL ROUTES
# The stock repair after global routing reroutes the nets it touched incrementally. On run T04 that
# incremental route took about half an hour and left three one-track overflows at the slices' edges in
# channel 0-1, which stopped the flow. SKIP_INCREMENTAL_REPAIR therefore turns the stock repair off, and the
# same repair runs here, with the flow's margins, on the parasitics of the first global route.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
# HOLD WAITS FOR THE EXTRACTED LAYOUT
# On run T30's top the repairs of this stage put in 2,129 hold buffers (T25: 1,305), from a hold of
# -114.9 ps over 720 endpoints on the global routes' estimates. The global-routed top then held 5,496 hold
# buffers, 10.4% of its cell area, 3,735 of them within 8 um of the south edge among the descriptor pins,
# and its detailed route still held 2 violations after 47 iterations and two hours, where the M3 and M2 shorts
# of the last reports lay under the M7 straps there, whose via stacks close M3 (run T31).
# The repairs of this stage therefore mend setup alone. Hold is repaired after the tree, on the placement's
# estimates, and in the first ECO round, on the extracted parasitics.
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# FULL GLOBAL ROUTE AFTER REPAIR
# Every net is routed again from the repaired netlist, with the full number of rounds, so that the guides
# that detailed routing reads belong to it. Any overflow left stops the flow before detailed routing.
# FINAL_GRT_ALLOW_CONGESTION=1 lets the flow go on with what is left, and the count is printed.
set final_args {}
if {[info exists ::env(FINAL_GRT_ALLOW_CONGESTION)] && $::env(FINAL_GRT_ALLOW_CONGESTION)} {
  set final_args -allow_congestion
}
set final_report $::env(REPORTS_DIR)/congestion_final.rpt
global_route -congestion_iterations 100 -verbose {*}$final_args -congestion_report_file $final_report
set overflow_gcells 0
if {[file exists $final_report]} {
  set report [open $final_report]
  set overflow_gcells [regexp -all {violation type} [read $report]]
  close $report
}
utl::info FLW 992 "global route after repair ends with $overflow_gcells gcells over capacity"
estimate_parasitics -global_routing
utl::info FLW 993 [format "after the final global route: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# REPAIR ON THE FINAL GLOBAL ROUTES
# The final route takes other paths than the first where the channels and the south band are crowded, and
# detailed routing follows its guides. On run T09 it ended at setup -617 ps where the first had left +0.4 ps:
# the decoder's decode net behind place4217 ran from the south band up channel 0-1 and carried 77 fF. Its
# clock wires that cross a slice were longer than the tree stage's estimates too: slice 0's link registers
# hung on a register-tree leaf net routed as 301 um round slice 0 to the west strip, and their hold missed
# by 51.8 ps at FF against slice 0's outputs.
# So the repair runs once more on the final routes, as the stock flow's repair after global routing does,
# and only the nets that it changes are routed again. Overflow left by these incremental routes is counted
# and left to detailed routing, as in the ECO stage.
# The port register step was tried here too, on T09's final global route, where the port registers under
# slices 2 and 3 sat up to 77.4 ps after the mean clock arrival: it put buffers ahead of 37 early groups,
# kept none of the 7 lifts of late subtrees and moved no late register, so the late side stayed at 74.8 ps,
# and the repair after it stopped on EST-0104 (inconsistent parasitics state).
proc incremental_route_overflow {report_name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_name
  set overflow_gcells 0
  if {[file exists $report_name]} {
    set report [open $report_name]
    set overflow_gcells [regexp -all {violation type} [read $report]]
    close $report
  }
  return $overflow_gcells
}
repair_design_helper
set overflow_gcells [incremental_route_overflow $::env(REPORTS_DIR)/congestion_second_repair_design.rpt]
utl::info FLW 994 "incremental global route after the second design repair ends with $overflow_gcells gcells over capacity"
estimate_parasitics -global_routing
repair_timing_helper -setup
set overflow_gcells [incremental_route_overflow $::env(REPORTS_DIR)/congestion_second_repair_timing.rpt]
utl::info FLW 995 "incremental global route after the second timing repair ends with $overflow_gcells gcells over capacity"
estimate_parasitics -global_routing
utl::info FLW 996 [format "after the second repair: setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
check_placement -verbose

source $::env(TOP_FLOW_DIR)/detail_layers.tcl
