# SLEW DRIVERS ON THE EXTRACTED TOP
# The ECO's repair_design has no estimated parasitics on a routed level, so it times every net by wire load
# models (EST-0027) and does not see a long routed net as heavy. On run T18 the third ECO round left two pins
# over sign-off's slew limit of 0.32 ns at SS: u_link0.cfg_stage[2]/D at 0.369 ns behind the BUFx2 wire11039
# (43.2 fF of wire) and u_link3.mbist_fail[0]/D at 0.330 ns behind the BUFx2 wire11045 (31.9 fF).
# This step runs as the round's own edit, ahead of its repair, on the extracted parasitics that the round read.
# Each pin over its slew limit gets its net's driver, a buffer or an inverter, swapped for the smallest cell of
# the same kind and threshold voltage whose slew at that pin is within the flow's slew margin. The net keeps its
# parasitics while its driver changes, so each candidate is timed on the routed wire. The round routes again
# every net whose cell changed size. The report's parse stops on a line it does not know (FLW-1071): run on
# T18's report with the header patterns taken out, it stopped there.
namespace eval slew_drivers {
  variable violator_line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$}
  variable header_lines {{max slew} {Pin\s+Limit\s+Slew\s+Slack} {-+}}
}

# Pins over their max slew limit at any corner, as {pin limit_ps slew_ps}, read from report_check_types. A line
# that matches neither the report's header nor a violator stops the step.
proc slew_drivers::violators {} {
  variable violator_line
  variable header_lines
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [regexp $violator_line $line -> pin limit slew slack] } {
      lappend pins [list $pin $limit $slew]
      continue
    }
    set known 0
    foreach header $header_lines {
      if { [regexp "^$header\$" $line] } {
        set known 1
      }
    }
    if { !$known } {
      utl::error FLW 1071 "unparsed line in the slew report: $line"
    }
  }
  if { [llength $pins] != [sta::max_slew_violation_count] } {
    utl::error FLW 1072 "slew report lists [llength $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# Larger cells of the driver's own kind (BUF or INV) and threshold voltage, smallest area first, without the
# cells that the flow does not use.
proc slew_drivers::candidates { master } {
  if { ![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive fast vt] } {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set sized {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [get_property $cell dont_use] || [dict exists $sized $name] } {
      continue
    }
    set cell_area [get_property $cell area]
    if { $cell_area > $area } {
      dict set sized $name $cell_area
    }
  }
  return [lsort -real -stride 2 -index 1 $sized]
}

proc slew_drivers::run { margin_percent } {
  set mended 0
  set left {}
  foreach violator [violators] {
    lassign $violator pin_name limit slew
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $drivers] != 1 } {
      lappend left $pin_name
      utl::warn FLW 1073 "$pin_name: its net has [llength $drivers] cell drivers, so its driver is not sized"
      continue
    }
    set inst [get_cells -of_objects $drivers]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set target [expr { $limit * (1.0 - $margin_percent / 100.0) }]
    set chosen ""
    foreach {candidate area} [candidates $master] {
      replace_cell $inst $candidate
      if { [get_property $pin slew_max] <= $target } {
        set chosen $candidate
        break
      }
    }
    if { $chosen eq "" } {
      replace_cell $inst $master
      lappend left $pin_name
      utl::warn FLW 1074 "$pin_name: no larger cell of $inst_name ($master) brings its slew of $slew ps under\
        [format %.1f $target] ps"
      continue
    }
    incr mended
    utl::info FLW 1075 [format "%s: %s from %s to %s, slew %.1f ps to %.1f ps (limit %.1f ps)" \
      $pin_name $inst_name $master $chosen $slew [get_property $pin slew_max] $limit]
  }
  utl::info FLW 1076 "$mended slew pins mended by their drivers' size, [llength $left] left,\
    [sta::max_slew_violation_count] pins over the limit now"
  return $left
}

slew_drivers::run $::env(SLEW_MARGIN)
