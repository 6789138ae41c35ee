proc fail {message} {
  puts "VIEW CHECK FAIL: $message"
  exit 1
}

# INPUTS
set corner $::env(VIEW_CHECK_CORNER)
set mode $::env(VIEW_CHECK_MODE)
set out_dir $::env(VIEW_CHECK_OUT)
set project [file dirname [file dirname [file normalize [info script]]]]
if {$corner ni {slow fast}} { fail "corner $corner is neither slow nor fast" }
if {$mode ni {func capture}} { fail "no views of mode $mode" }
file mkdir $out_dir
set rows_file [file join $out_dir flat_${mode}_$corner.tsv]
set json_file [file join $out_dir path_${mode}_$corner.json]
file delete $rows_file

# The views are written with the clock ports undriven, so the flat design is timed that way too.
set ::writing_views 1
source [file join $project scripts flat_design.tcl]

# write_timing_model sets the derates aside, so the flat figures are taken without them too.
unset_timing_derate
if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6} { fail "sta does not count time in ps" }

# OUTPUT LOADS
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written
set loads {}
foreach {line load name} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{?([^\s\}]+)\}?\]$} $constraints] {
  dict set loads $name $load
}

# WORST PATHS
# The writer takes an input's data delay less the capture clock's latency plus the check's own time, without
# uncertainty or clock pessimism removal. The data delay comes from the path's points, since the JSON report
# has four digits and an input arrives several nanoseconds after its clock edge. The latency and check time
# are below one nanosecond and come from the JSON report of the same path. That report searches again, which
# leaves the path found before unusable, so the path is read first.
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] > 1} { fail "[llength $ends] worst paths for $args" }
  return [lindex $ends 0]
}

proc check_clock {path clock text} {
  set launch [get_property $path startpoint_clock]
  if {$launch eq "" || [get_name $launch] ne [get_name $clock]} { fail "$text is launched by another clock" }
}

proc capture_terms {endpoint text args} {
  global json_file
  report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format json > $json_file
  set stream [open $json_file]
  set report [read $stream]
  close $stream
  if {![regexp {"endpoint": "([^"]*)"} $report -> reported] || $reported ne $endpoint} {
    fail "the JSON report of $text does not end at $endpoint"
  }
  # The array ends at its own closing line, since a point's hier_pins and a flop's name hold brackets too.
  if {![regexp {"target_clock_path": \[(.*?)\n  \]} $report -> clock_path]} { fail "no capture clock path for $text" }
  if {![regexp {"crpr": ([-0-9.e+]+)} $report -> pessimism] || $pessimism != 0} {
    fail "$text has clock pessimism removal, which the writer's unclocked inputs never have"
  }
  set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} $clock_path]
  if {![regexp {"margin": ([-0-9.e+]+)} $report -> margin] || [llength $arrivals] < 4} { fail "no check time for $text" }
  set latency [sta::time_sta_ui [expr {[lindex $arrivals end] - [lindex $arrivals 1]}]]
  return [list $latency [sta::time_sta_ui $margin]]
}

proc cell_of {pin} {
  if {$pin eq "-"} { return - }
  return [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
}

# PORTS
set stream [open $rows_file w]
foreach clock [all_clocks] {
  puts $stream [join [list clock [get_name $clock] {*}[lmap source [get_property $clock sources] { get_full_name $source }]] \t]
}
foreach name [split $::env(VIEW_CHECK_PORTS)] {
  set port [get_ports -quiet $name]
  if {![llength $port]} { fail "no port $name" }
  set direction [get_property $port direction]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
      foreach transition {rise fall} {
        foreach bound {max min} {
          set text "$name $transition to $clock_name $edge, $bound"
          if {$direction eq "input"} {
            set query [list -${transition}_from $port -${edge}_to $clock -path_delay $bound]
            set path [worst_path {*}$query]
            set value -
            set register -
            if {$path ne ""} {
              check_clock $path $clock $text
              set points [get_property $path points]
              set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
              set register [get_full_name [get_property $path endpoint]]
              lassign [capture_terms $register $text {*}$query] latency margin
              set value [expr {$bound eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
            }
            puts $stream [join [list input $name $transition $clock_name $edge $bound $value - $register [cell_of $register]] \t]
          } else {
            if {![dict exists $loads $name]} { fail "the $mode constraints set no load on $name" }
            set path [worst_path -${edge}_from $clock -${transition}_to $port -path_delay $bound]
            set value -
            set register -
            if {$path ne ""} {
              check_clock $path $clock $text
              set register [get_full_name [get_property $path startpoint]]
              set end [lindex [get_property $path points] end]
              set value [expr {[get_property $end arrival] - [sta::time_sta_ui [$clock time $edge]]}]
            }
            set load [dict get $loads $name]
            puts $stream [join [list output $name $transition $clock_name $edge $bound $value $load $register [cell_of $register]] \t]
          }
        }
      }
    }
  }
}
close $stream
puts "VIEW CHECK: flat figures of mode $mode at the $corner corner in $rows_file"
