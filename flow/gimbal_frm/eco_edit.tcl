# CHAIN EDITS
# The routed base may carry a synchroniser's first stage ahead of a lockup latch, from a stitch before the
# stitch step moved such stages itself.
source $::env(TOP_FLOW_DIR)/sync_stages.tcl
set moved [move_sync_first_stages $::env(ECO_SOURCE)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt]
utl::info FLW 963 "$moved synchroniser first stages moved on the chains"

# CLOCK CHAINS
# Late port registers are brought back by taking delay buffers out of the chains above them, on the routed
# top's own parasitics; the SDC is read again so that the port budgets count from the new mean.
source $::env(TOP_FLOW_DIR)/clock_chains.tcl
clock_chains::run

# CLOCK REPEATERS
# Long clock nets whose loads see too much slew are split at the middle of their routed path, and macro
# clock pins that slow a leaf net's registers get a buffer of their own. Both follow the chain step, whose
# timing they would change, and the SDC is read again after them.
source $::env(TOP_FLOW_DIR)/clock_repeaters.tcl
clock_repeaters::run
clock_repeaters::macro_feeds
source $::env(ECO_SDC_FILE)
source_env_var_if_exists ECO_MARGINS_TCL
