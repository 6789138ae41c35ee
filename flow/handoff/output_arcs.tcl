source [file dirname [info script]]/liberty.tcl
read_db $::env(HANDOFF_ODB)

# Each table load takes the SPEF again, so the views are measured on an extracted layout only.
if {$::env(HANDOFF_SPEF) eq ""} {
  utl::error FLW 1110 "the views are measured on the layout's SPEF, and none is given"
}
foreach name {HANDOFF_VIEW HANDOFF_OUT HANDOFF_OUT_LATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1110 "$name is not set"
  }
}
read_spef $::env(HANDOFF_SPEF)

set ::writing_views 1
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

source [file dirname [info script]]/driver_check.tcl

# CONDITIONS OF THE WRITER
# write_timing_model sets the derates and the source latencies aside. It also sets the input delays aside,
# which can reach an output only through a combinational arc, and the writer's model must have none (checked
# below).
unset_timing_derate
if {[regexp -line {^set_clock_latency .*-source} $constraints]} {
  utl::error FLW 1111 "$::env(HANDOFF_SDC) sets a source latency, which write_timing_model sets aside"
}

# WRITER'S MODEL
set name [$design getName]
set library ${name}_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
set stream [open $::env(HANDOFF_VIEW)]
set lines [split [read $stream] \n]
close $stream

# Every line opens or closes a group or holds one attribute. Each clocked output arc keeps its tables with the
# line of their values.
set stack {}
set templates [dict create]
set arcs {}
set pin ""
set direction ""
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  set kind [lindex $stack end 0]
  set parent [lindex $stack end-1 0]
  if {$text eq ""} {
    continue
  } elseif {$text eq "\}"} {
    if {![llength $stack]} {
      utl::error FLW 1112 "$::env(HANDOFF_VIEW) line $number closes a group that is not open"
    }
    if {$parent eq "timing" && $direction eq "output"} {
      if {$kind ni {cell_rise cell_fall rise_transition fall_transition}} {
        utl::error FLW 1113 "$pin has a $kind table, which a min view does not hold"
      }
      set template [dict get $table template]
      if {![dict exists $templates $template variable_1]
          || [dict get $templates $template variable_1] ne "total_output_net_capacitance"
          || [dict exists $templates $template variable_2]} {
        utl::error FLW 1114 "$pin has a $kind table on template $template, which has no load axis alone"
      }
      if {![llength [dict get $table index]] && [dict exists $templates $template index_1]} {
        dict set table index [dict get $templates $template index_1]
      }
      if {![dict get $table line] || [llength [dict get $table index]] != [dict get $table count]} {
        utl::error FLW 1115 "$pin has a $kind table whose values do not fit its load axis"
      }
      dict lappend arc tables $table
    } elseif {$kind eq "timing" && $direction eq "output"} {
      set type [dict get $arc type]
      if {$type ni {rising_edge falling_edge} || [dict get $arc related] eq ""} {
        utl::error FLW 1116 "$pin has a [expr {$type eq {} ? {combinational} : $type}] arc, which a min view\
          writer does not measure"
      }
      set kinds [lmap table [dict get $arc tables] { dict get $table kind }]
      if {"cell_rise" ni $kinds && "cell_fall" ni $kinds} {
        utl::error FLW 1117 "$pin has a $type arc without delay tables"
      }
      lappend arcs [dict merge $arc [dict create pin $pin]]
    }
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group label]} {
    lappend stack [list $group $label]
    if {$group eq "library"} {
      if {$label ne $library} {
        utl::error FLW 1118 "$::env(HANDOFF_VIEW) holds library $label, not $library"
      }
      set library_line $number
    } elseif {$group eq "cell" && $label ne $name} {
      utl::error FLW 1119 "$::env(HANDOFF_VIEW) holds cell $label, not $name"
    } elseif {$group eq "pin"} {
      set pin $label
      set direction ""
    } elseif {$group eq "timing"} {
      set arc [dict create related "" type "" tables {}]
    } elseif {$kind eq "timing"} {
      set table [dict create kind $group template $label index {} line 0 count 0]
    }
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> key value]} {
    if {$kind eq "pin" && $key eq "direction"} {
      set direction $value
    } elseif {$kind eq "timing" && $key eq "related_pin"} {
      dict set arc related $value
    } elseif {$kind eq "timing" && $key eq "timing_type"} {
      dict set arc type $value
    } elseif {$kind eq "lu_table_template"} {
      dict set templates [lindex $stack end 1] $key $value
    }
  } elseif {[regexp {^(\w+)\s*\("([^"]*)"\)\s*;$} $text -> key value]
            || [regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> key value]} {
    set numbers [lmap item [split $value ,] { string trim $item }]
    if {$kind eq "lu_table_template" && $key eq "index_1"} {
      dict set templates [lindex $stack end 1] index_1 $numbers
    } elseif {$parent eq "timing" && $key eq "index_1"} {
      dict set table index $numbers
    } elseif {$parent eq "timing" && $key eq "values"} {
      dict set table line $number
      dict set table count [llength $numbers]
      dict set table model $numbers
    }
  } else {
    utl::error FLW 1120 "$::env(HANDOFF_VIEW) line $number is not read: $text"
  }
}
if {[llength $stack]} { utl::error FLW 1121 "$::env(HANDOFF_VIEW) ends inside a group" }
if {![llength $arcs]} { utl::error FLW 1122 "$::env(HANDOFF_VIEW) has no clocked output arc" }

# CLOCKS OF THE ARCS
set clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clocks [get_full_name $source] $clock
  }
}
set ports [lsort -unique [lmap arc $arcs { dict get $arc pin }]]
foreach port $ports {
  if {[llength [get_ports -quiet $port]] != 1} { utl::error FLW 1123 "no single port $port in $name" }
  if {[llength [[[$design findBTerm $port] getNet] getBTerms]] != 1} {
    utl::error FLW 1124 "$port shares its net with another port, so its load is not its own"
  }
}
set loads {}
foreach arc $arcs {
  foreach table [dict get $arc tables] {
    lappend loads {*}[lmap load [dict get $table index] { expr {double($load)} }]
  }
}
set loads [lsort -real -unique $loads]

# ARRIVALS AT EACH LOAD
# The writer's tables add the driver's delay at a lumped load to the arrival at one load, which lies up to
# 22 ps above flat timing at the mode file's loads and, with the wire's resistance left out, below the late
# arrival at large loads. Each load is therefore timed as it is, early and late, on every output at once.
set start [clock seconds]
set early [dict create]
set late [dict create]
set slews [dict create]
set late_slews [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  # A load set after timing has run is timed on the parasitics reduced for the load before it, until the
  # SPEF is read again. At 92 fF at FF the slice's evt_valid arrived 227 ps early without the second read,
  # and with it every output arrived as in a session that had the load from its start.
  read_spef $::env(HANDOFF_SPEF)
  foreach port $ports {
    with_output_to_variable report [list report_arrival -digits 5 [get_ports $port]]
    foreach row [split [string trim $report] \n] {
      if {![regexp {^(?:\((\S+) ([\^v])\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $row] -> clock edge \
            rise_early rise_late fall_early fall_late]} {
        utl::error FLW 1125 "report_arrival on $port gives a line that is not read: $row"
      }
      dict set early $port $load "$clock $edge" [dict create rise $rise_early fall $fall_early]
      dict set late $port $load "$clock $edge" [dict create rise $rise_late fall $fall_late]
    }
    set object [get_ports $port]
    dict set slews $port $load [dict create rise [get_property $object slew_min_rise] \
      fall [get_property $object slew_min_fall]]
    dict set late_slews $port $load [dict create rise [get_property $object slew_max_rise] \
      fall [get_property $object slew_max_fall]]
  }
}
utl::info FLW 1126 "[llength $ports] outputs timed at [llength $loads] loads in [expr {[clock seconds] - $start}] s"

# GUARD BAND
# The early tables are written this much early, in ps. The hand-off gives each level its own figure.
if {![info exists ::env(HANDOFF_EARLY_GUARD_PS)] || ![string is double -strict $::env(HANDOFF_EARLY_GUARD_PS)]
    || $::env(HANDOFF_EARLY_GUARD_PS) < 0} {
  utl::error FLW 1132 "HANDOFF_EARLY_GUARD_PS must give the early guard band in ps"
}
set guard_band $::env(HANDOFF_EARLY_GUARD_PS)

# MIN AND MAX VIEWS
# The min view takes the early arrivals and transitions, less the guard band, and the max view the late ones,
# in place of the writer's tables. Each keeps the writer's input checks and clock tree arcs.
set transitions {cell_rise rise cell_fall fall rise_transition rise fall_transition fall}
set min_lines $lines
set max_lines $lines
lset min_lines $library_line-1 "library (${library}_min) \{"
set below {0.0 {}}
foreach arc $arcs {
  set pin [dict get $arc pin]
  set related [dict get $arc related]
  if {![dict exists $clocks $related] || [llength [dict get $clocks $related]] != 1} {
    utl::error FLW 1127 "$pin has an arc from $related, which is not the source of exactly one clock"
  }
  set clock [dict get $clocks $related]
  set edge [dict get {rising_edge rise falling_edge fall} [dict get $arc type]]
  set label "[get_name $clock] [dict get {rise ^ fall v} $edge]"
  set edge_time [sta::time_sta_ui [$clock time $edge]]
  foreach table [dict get $arc tables] {
    set kind [dict get $table kind]
    set transition [dict get $transitions $kind]
    set min_values {}
    set max_values {}
    foreach index [dict get $table index] model [dict get $table model] {
      set load [expr {double($index)}]
      if {[string match cell_* $kind]} {
        if {![dict exists $early $pin $load $label]
            || [set early_arrival [dict get $early $pin $load $label $transition]] eq "---"
            || [set late_arrival [dict get $late $pin $load $label $transition]] eq "---"} {
          utl::error FLW 1128 "$pin has no $transition arrival from $label at $load fF"
        }
        set min_value [expr {$early_arrival - $edge_time - $guard_band}]
        set max_value [expr {$late_arrival - $edge_time}]
        if {$min_value > $max_value} {
          utl::error FLW 1129 "$pin: the early $transition arrival from $label at $load fF lies after the late one"
        }
        if {$model - $max_value < [lindex $below 0]} {
          set below [list [expr {$model - $max_value}] "$pin $transition at $load fF"]
        }
      } else {
        set min_value [dict get $slews $pin $load $transition]
        set max_value [dict get $late_slews $pin $load $transition]
      }
      lappend min_values [format %.5f $min_value]
      lappend max_values [format %.5f $max_value]
    }
    set line [lindex $lines [dict get $table line]-1]
    set indent [string range $line 0 [string first values $line]-1]
    lset min_lines [dict get $table line]-1 "${indent}values(\"[join $min_values ,]\");"
    lset max_lines [dict get $table line]-1 "${indent}values(\"[join $max_values ,]\");"
  }
}

# The writer adds the driver's delay at a lumped load and leaves out the resistance of the wire to the port,
# so at loads far above the mode file's its own figure lies below the late arrival.
if {[lindex $below 0] < 0} {
  utl::info FLW 1131 "the writer's clock-to-output lay up to [format %.1f [expr {-[lindex $below 0]}]] ps below\
    the late arrival ([lindex $below 1])"
}

foreach {path text} [list $::env(HANDOFF_OUT) $min_lines $::env(HANDOFF_OUT_LATE) $max_lines] {
  set stream [open $path w]
  puts -nonewline $stream [join $text \n]
  close $stream
}
utl::info FLW 1130 "$library and ${library}_min: late and early clock-to-output of [llength $arcs] arcs on\
  [llength $ports] outputs, [format %.1f $guard_band] ps of guard band on the early"
