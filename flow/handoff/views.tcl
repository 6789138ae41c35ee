source [file dirname [info script]]/liberty.tcl
read_db $::env(HANDOFF_ODB)
source [file dirname [info script]]/parasitics.tcl

set ::writing_views 1
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

source [file dirname [info script]]/driver_check.tcl

# VIEW
set name [$design getName]
set library ${name}_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
write_timing_model -library_name $library -cell_name $name $::env(HANDOFF_OUT)

# ARC SUMMARY
# The mode's case analysis and false paths leave some ports without arcs, so the log names them.
set stream [open $::env(HANDOFF_OUT)]
set view [read $stream]
close $stream
set timed 0
set bare [dict create]
foreach block [lrange [split [string map [list "\n    pin(\"" \x01] $view] \x01] 1 end] {
  set pin [string range $block 0 [string first \" $block]-1]
  set body [string range $block 0 [string first "\n    \}" $block]]
  if {[string first timing() $body] >= 0} {
    incr timed
  } elseif {$pin ni {VDD VSS}} {
    if {[regexp {^(.*)\[\d+\]$} $pin -> bus]} { dict incr bare "$bus\[*\]" } else { dict incr bare $pin }
  }
}
if {!$timed} { utl::error FLW 1081 "$::env(HANDOFF_OUT) has no timing arcs" }
set names [lmap {name count} $bare { expr {[string match {*\[\*\]} $name] ? "$name ($count bits)" : $name} }]
if {[llength $names]} {
  utl::info FLW 1080 "$library: $timed pins with arcs, none on [join $names {, }]"
} else {
  utl::info FLW 1080 "$library: $timed pins with arcs, every signal pin has one"
}
