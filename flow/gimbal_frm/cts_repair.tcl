# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

# The early port registers are chosen on the tree's own timing, before any step below moves them.
source $::env(PROJECT_FLOW_SCRIPTS)/port_registers.tcl
estimate_parasitics -placement
set ::port_skew_early [port_skew_early_registers $::env(PORT_EARLY_SETUP_PS)]
set ::port_skew_outputs [port_skew_registers backward]

source $::env(TOP_FLOW_DIR)/memory_clocks.tcl
source $::env(TOP_FLOW_DIR)/gated_trees.tcl
source $::env(TOP_FLOW_DIR)/clock_spans.tcl
source $::env(TOP_FLOW_DIR)/gate_balance.tcl

# The port registers are brought within the window of the mean arrival, and the SDC is read again so that the
# port budgets count from the new mean.
source $::env(PROJECT_FLOW_SCRIPTS)/port_skew.tcl

# The memories join the tree once the registers' arrivals are final, and the SDC is read again on the
# finished tree.
memory_clocks::run
source $::env(TOP_SDC_FILE)


# TIMING REPAIR
# Setup and hold at both corners, hold with HOLD_SLACK_MARGIN.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# A SECOND REPAIR
# On run T26, the first with memory feeds and early port gates, the repair above ended with hold at -66.7 ps
# on 254 endpoints (RSZ-0064): it took back most of the buffers it tried. The same repair in a new openroad run on
# the database it wrote mended all 254 with 117 buffers, so the repair runs once more on the legal placement
# while hold misses its margin.
if {[sta::worst_slack_cmd min] * 1e12 < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
