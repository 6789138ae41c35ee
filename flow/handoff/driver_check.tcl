# DRIVER CHECK
# write_timing_model counts a clock port's driving cell into every arc, so a view is written only from an SDC
# that leaves the clock ports undriven.
set design [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written
foreach port $clock_ports {
  if { [regexp -line "^set_driving_cell .*get_ports \\{?$port\\}?\\\]" $constraints] } {
    utl::error FLW 1061 "$::env(HANDOFF_SDC) gives clock port $port a driving cell with ::writing_views set"
  }
}
