# INPUTS
foreach name {ODB SPEF SDC SLICE_LIB EXPECTED OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1100 "$name is not set"
  }
  if {$name in {ODB SPEF SDC SLICE_LIB} && ![file readable $::env($name)]} {
    utl::error FLW 1100 "$name $::env($name) is missing or unreadable"
  }
}
# EXPECTED is the floorplan check's hold buffer count and share of cell area in percent, as it prints them.
if {![regexp {^\s*(\d+)\s+(\d+\.\d)\s*$} $::env(EXPECTED) -> expected_count expected_share]} {
  utl::error FLW 1100 "EXPECTED is '$::env(EXPECTED)', not a count and a share such as '4888 9.6'"
}

# LIBERTY
# Hold is timed at FF, so the slice's view must be its fast one. Its name proves nothing, so its
# operating point is held to the kit's FF libraries.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc operating_point {path} {
  set stream [open $path]
  set text [read $stream 20000]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    utl::error FLW 1101 "$path gives no nominal voltage and temperature"
  }
  return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}
set fast_point [operating_point $kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib]
set slice_point [operating_point $::env(SLICE_LIB)]
if {$slice_point != $fast_point} {
  utl::error FLW 1101 "$::env(SLICE_LIB) is characterised at [lindex $slice_point 0] V and [lindex $slice_point 1] C,\
    not at the FF corner's [lindex $fast_point 0] V and [lindex $fast_point 1] C"
}

suppress_msg 1212
foreach vt {L R SL} {
  read_liberty $kit/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
}
read_liberty $::env(SLICE_LIB)
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeregfile_128x64.lib

# DESIGN
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne "gimbal_frm"} {
  utl::error FLW 1102 "$::env(ODB) holds [$block getName], not gimbal_frm"
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Every slice and memory must be timed through its own view, or the paths across it vanish.
set slices {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[get_property [get_cells [$inst getName]] liberty_cell] in {"" NULL}} {
    utl::error FLW 1102 "[$inst getName] ([$master getName]) has no Liberty view"
  }
  if {[$master getName] eq "frm_slice"} {
    dict set slices [$inst getName] 1
  } else {
    dict set memories [$inst getName] 1
  }
}
if {[dict size $slices] != 4 || [dict size $memories] != 6} {
  utl::error FLW 1102 "[dict size $slices] slices and [dict size $memories] memories, not 4 and 6"
}

# HOLD BUFFERS
# As in the floorplan check, cell area leaves out macros, fill, decaps and taps, and the resizer's holdN
# instances and any HB delay cell count as hold buffers.
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) / $micron * double([$master getHeight]) / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict set buffers [$inst getName] area $area
  }
}
if {$cell_area <= 0} {
  utl::error FLW 1102 "$::env(ODB) has no standard cells"
}
utl::info FLW 1104 "[dict size $buffers] hold buffers, [format %.2f $hold_area] um2 of [format %.2f $cell_area] um2 of cells,\
  worst hold slack [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# GROUPS BY FAN-IN AND FAN-OUT
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  string range $name 0 [expr {[string last / $name] - 1}]
}

# A buffer that fits several groups takes the first in this order. A port's zero minimum delay sets the path
# whatever else it feeds, and a lockup latch's shift path exists only in test, so the functional groups follow.
set groups {port shift memory slice others}
set titles {port "port inputs" shift "shift across lockup latches" memory "memory pins" slice "slice boundary pins" others others}

dict for {name info} $buffers {
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/Y]
  if {![llength $input] || ![llength $output]} {
    utl::error FLW 1103 "hold buffer $name has no A and Y pins"
  }
  set fits {}
  set ends [get_fanout -from $output -endpoints_only -flat]
  foreach start [get_fanin -to $input -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      if {![dict exists $clock_ports [get_full_name $start]]} { dict set fits port 1 }
      continue
    }
    set cell [instance_of $start]
    if {[dict exists $latches $cell]} { dict set fits shift 1 }
    if {[dict exists $slices $cell]} { dict set fits slice 1 }
  }
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    set cell [instance_of $end]
    if {[dict exists $latches $cell]} { dict set fits shift 1 }
    if {[dict exists $memories $cell]} { dict set fits memory 1 }
    if {[dict exists $slices $cell] && [get_property $end direction] eq "input"} { dict set fits slice 1 }
  }
  set group others
  foreach candidate $groups {
    if {[dict exists $fits $candidate]} {
      set group $candidate
      break
    }
  }
  dict set buffers $name group $group
  dict set buffers $name ends [llength $ends]
  dict set buffers $name output [get_full_name $output]
  dict set buffers $name slack [get_property $output slack_min]
}

# PATHS
# Each buffer's cause is read from the worst hold path through it. The worst path to every endpoint covers
# most buffers in one search; a buffer whose own slack is lower than the best of those paths through it is
# searched for alone. Any slack query or later search frees the path ends of a search, so the pins' slacks
# are read above and the single searches come last.
sta::set_report_path_format full

proc path_figures {path_end} {
  global buffers
  with_output_to_variable report [list sta::report_path_end $path_end]
  set figures [dict create start [get_full_name [get_property $path_end startpoint]] \
    end [get_full_name [get_property $path_end endpoint]] slack [get_property $path_end slack] \
    end_pin [get_property [get_property $path_end endpoint] lib_pin_name] buffer_delay 0.0 latencies {} \
    launch_delay {}]
  set step 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
      dict lappend figures latencies $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay} $line -> delay]} {
      dict set figures launch_delay $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> delay]} {
      dict set figures uncertainty $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set figures reconvergence $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> delay]} {
      dict set figures hold_time $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\(} $line -> delay instance pin]} {
      # A clocked startpoint's path opens on its clock pin, at no delay, and the next step is its
      # clock-to-output delay.
      incr step
      if {$step == 1} {
        set clocked [expr {$delay == 0}]
      } elseif {$step == 2 && $clocked} {
        dict set figures launch_delay $delay
      }
      if {[dict exists $buffers $instance]} {
        dict set figures buffer_delay [expr {[dict get $figures buffer_delay] + $delay}]
      }
    }
  }
  if {[llength [dict get $figures latencies]] != 2 || ![dict exists $figures hold_time] || ![dict exists $figures uncertainty]} {
    utl::error FLW 1109 "the hold path from [dict get $figures start] to [dict get $figures end] reads\
      [llength [dict get $figures latencies]] clock latencies and [expr {[dict exists $figures hold_time] ? {a} : {no}}] hold time"
  }
  if {![dict exists $figures reconvergence]} {
    dict set figures reconvergence 0.0
  }
  return $figures
}

set best {}
set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30]
set index 0
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict exists $buffers $instance] && [dict get $buffers $instance output] eq $pin} {
      if {![dict exists $best $instance] || $slack < [lindex [dict get $best $instance] 0]} {
        dict set best $instance [list $slack $index]
      }
    }
  }
  incr index
}

set figures_of {}
set alone {}
dict for {name info} $buffers {
  if {[dict exists $best $name] && abs([lindex [dict get $best $name] 0] - [dict get $info slack]) < 0.01} {
    set index [lindex [dict get $best $name] 1]
    if {![dict exists $figures_of $index]} {
      dict set figures_of $index [path_figures [lindex $path_ends $index]]
    }
    dict set buffers $name path [dict get $figures_of $index]
  } else {
    lappend alone $name
  }
}
foreach name $alone {
  set path_end [find_timing_paths -path_delay min -through [get_pins [dict get $buffers $name output]] -group_path_count 1]
  if {[llength $path_end]} {
    dict set buffers $name path [path_figures [lindex $path_end 0]]
  }
}
utl::info FLW 1104 "worst hold paths of [llength $path_ends] endpoints searched, [dict size $figures_of] of them used,\
  [llength $alone] buffers searched alone"

# The same groups read from the worst path alone, to show where the two readings part.
proc path_group {path} {
  global latches memories slices clock_ports
  set start [dict get $path start]
  set end [dict get $path end]
  set start_cell [string range $start 0 [expr {[string last / $start] - 1}]]
  set end_cell [string range $end 0 [expr {[string last / $end] - 1}]]
  if {$start_cell eq "" && ![dict exists $clock_ports $start]} {
    return port
  } elseif {[dict exists $latches $start_cell] || [dict exists $latches $end_cell]} {
    return shift
  } elseif {[dict exists $memories $end_cell]} {
    return memory
  } elseif {[dict exists $slices $start_cell] || [dict exists $slices $end_cell]} {
    return slice
  }
  return others
}

# OTHERS
# A buffer without a timed endpoint or without a hold path serves nothing that this check can see, so it
# stays in others under that reason and fails the run.
set unassigned {}
dict for {name info} $buffers {
  set reason ""
  if {[dict get $info ends] == 0} {
    set reason "serves no timing endpoint"
  } elseif {![dict exists $info path]} {
    set reason "no constrained hold path"
  } elseif {[dict get $info group] eq "others"} {
    set end [dict get $info path end]
    if {[string match */SI $end]} {
      set reason "shift between the top's own flops, without a lockup latch"
    } else {
      set reason "within the top, ending at [dict get $info path end_pin] pins"
    }
  }
  if {![dict exists $info path]} {
    dict set buffers $name group others
    lappend unassigned $name
  }
  dict set buffers $name reason $reason
}

# TABLE
proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set rows {}
foreach group $groups {
  dict set rows $group {count 0 area 0.0 skew {} hold {} launch {} buffer {} slack {} unneeded 0 elsewhere 0}
}
dict for {name info} $buffers {
  set group [dict get $info group]
  dict with rows $group {
    incr count
    set area [expr {$area + [dict get $info area]}]
    if {[dict exists $info path]} {
      set path [dict get $info path]
      lassign [dict get $path latencies] launch_latency capture_latency
      lappend skew [expr {$capture_latency + [dict get $path reconvergence] - $launch_latency}]
      lappend hold [dict get $path hold_time]
      if {[dict get $path launch_delay] ne ""} {
        lappend launch [dict get $path launch_delay]
      }
      lappend buffer [dict get $path buffer_delay]
      lappend slack [dict get $path slack]
      if {[path_group $path] ne $group} {
        incr elsewhere
      }
      # a path that keeps its hold at FF without any of its hold buffers
      if {[dict get $path slack] > [dict get $path buffer_delay]} {
        incr unneeded
      }
    }
  }
}

# Each cause names the term that sets the group's hold requirement, from the group's median path.
proc cause {group row} {
  set skew [figure [median [dict get $row skew]]]
  set hold [figure [median [dict get $row hold]]]
  set launch [figure [median [dict get $row launch]]]
  if {![dict get $row count]} {
    return "-"
  }
  switch $group {
    port { return "$launch ps minimum input delay, port registers clocked $skew ps after the reference" }
    shift { return "lockup latches clocked $skew ps after the launching flops" }
    memory { return "memory pins need $hold ps hold, clocked $skew ps after the launch" }
    slice { return "top registers clocked $skew ps after the slice pin, against $launch ps slice clock-to-output" }
    others { return "capture clock $skew ps after launch, $hold ps library hold" }
  }
}

set lines {}
lappend lines "hold buffers of gimbal_frm by endpoint group, FF, [file tail $::env(ODB)]"
lappend lines "medians over the worst hold path through each buffer, in ps"
lappend lines ""
set format "%-28s %7s %9s %6s %6s %6s %7s %7s %6s %6s %9s  %s"
lappend lines [format $format group buffers "area um2" share skew hold launch buffers slack spare elsewhere cause]
set total_count 0
set total_area 0.0
foreach group $groups {
  set row [dict get $rows $group]
  incr total_count [dict get $row count]
  set total_area [expr {$total_area + [dict get $row area]}]
  lappend lines [format $format [dict get $titles $group] [dict get $row count] [format %.2f [dict get $row area]] \
    [format %.2f%% [expr {100 * [dict get $row area] / $cell_area}]] [figure [median [dict get $row skew]]] \
    [figure [median [dict get $row hold]]] [figure [median [dict get $row launch]]] \
    [figure [median [dict get $row buffer]]] [figure [median [dict get $row slack]]] [dict get $row unneeded] \
    [dict get $row elsewhere] [cause $group $row]]
}
set total_share [expr {100 * $total_area / $cell_area}]
lappend lines [format $format total $total_count [format %.2f $total_area] [format %.2f%% $total_share] "" "" "" "" "" "" "" \
  "of [format %.2f $cell_area] um2 of cells"]

set reasons {}
dict for {name info} $buffers {
  if {[dict get $info group] eq "others"} {
    dict incr reasons [dict get $info reason]
  }
}
if {[dict size $reasons]} {
  lappend lines ""
  lappend lines "others by reason"
  foreach {reason count} [lsort -stride 2 -index 1 -integer -decreasing $reasons] {
    lappend lines [format "%7d  %s" $count $reason]
  }
}
lappend lines ""
lappend lines "skew: capture less launch clock latency (for a port, its reference register's), less reconvergence pessimism"
lappend lines "launch: clock-to-output, or a port's minimum input delay"
lappend lines "buffers: delay of the hold buffers on the path; spare: buffers whose path keeps hold at FF without them"
lappend lines "elsewhere: buffers whose worst path alone would put them in another group"

file mkdir [file dirname $::env(OUT)]
set stream [open $::env(OUT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
utl::info FLW 1108 "table written to $::env(OUT)"

# CHECKS
if {$total_count != [dict size $buffers] || abs($total_area - $hold_area) > 1e-6} {
  utl::error FLW 1106 "the groups hold $total_count buffers and [format %.4f $total_area] um2, the design\
    [dict size $buffers] and [format %.4f $hold_area] um2"
}
if {$total_count != $expected_count || [format %.1f $total_share] ne $expected_share} {
  utl::error FLW 1106 "$total_count hold buffers in [format %.1f $total_share]% of cell area, the floorplan check\
    counts $expected_count in $expected_share%"
}
if {[llength $unassigned]} {
  utl::error FLW 1107 "[llength $unassigned] hold buffers fit no group, such as [lindex $unassigned 0]\
    ([dict get $buffers [lindex $unassigned 0] reason])"
}
