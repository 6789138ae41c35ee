source $::env(TOP_FLOW_DIR)/bus_stripes.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/sync_stages.tcl
utl::info FLW 963 "[move_sync_first_stages $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt]\
  synchroniser first stages moved on the chains"
