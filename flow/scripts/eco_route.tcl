# DETAILED ROUTING OF THE ECO STAGE
# Sourced at the end of eco.tcl, and run on its own to route again after a stop, from the repaired, unrouted
# database that eco.tcl wrote.
# The router can stop at DRT-1231 (a pin without an access point) on a net that was not touched, where a new
# cell now stands beside the pin. On run T09's top the stage then took up that net's wires and routed again in
# the same session, three times: each run began with more violations than the last (17,012 at the first
# iteration, against 9,951 in the base's own routing) and the third stood at about 4,500 after 22 iterations.
# A stop therefore ends the session: the pin's net is added to a list, and the level's make rule runs this
# script again in a new session, which takes up the wires of every listed net before it routes.
if {![info exists ::eco_in_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
  read_sdc $::env(RESULTS_DIR)/6_eco_unrouted.sdc
  source_env_var_if_exists ECO_ROUTE_LAYERS_TCL
}
set block [ord::get_db_block]
set retry_list $::env(RESULTS_DIR)/6_eco_retry_nets.txt
set retry_nets {}
if {[file exists $retry_list]} {
  set list_file [open $retry_list]
  set retry_nets [split [string trim [read $list_file]] "\n"]
  close $list_file
}
foreach name $retry_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 957 "net $name of the retry list is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 954 "wires of [llength $retry_nets] nets taken up from earlier stops"

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 953 "detailed route stopped: $message"
  # The error's message may carry only its code; the pin is then read from the session's log.
  set log_name "$::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log"
  if {![regexp {Pin (\S+) does not have access point} $message] && [file exists $log_name]} {
    set log_file [open $log_name]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $log_file]]
    close $log_file
    if {[llength $found]} {
      set message [lindex $found end-1]
    }
  }
  set net "NULL"
  if {[regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net eq "NULL" || [$net getName] in $retry_nets} {
    utl::error FLW 956 "detailed route stopped, and no new net to take up: $message"
  }
  set list_file [open $retry_list a]
  puts $list_file [$net getName]
  close $list_file
  utl::error FLW 958 "detailed route stopped at a pin of [$net getName], which is listed for the next session"
}
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
