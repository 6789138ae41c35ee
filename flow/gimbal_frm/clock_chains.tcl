# CLOCK CHAINS ON THE ROUTED TOP
# The tree builder delays the top's registers behind chains of BUFx12 cells, about 24 ps each at SS, so that
# they are clocked with the slices' registers behind the slices' own insertion delay. Its estimate of the
# wires that cross a slice is short: on run T09 the port registers under slices 2 and 3 sat from -19 to
# +10 ps of the mean clock arrival after the tree and from +26 to +67 ps extracted, where a tree wire of
# 118 um between channel 1-2 and the south band was routed as 241 um. The routed top's timing, read from the
# extracted parasitics ahead of the ECO stage's repair, shows each such group's true lateness, so a late group
# is brought back by taking delay cells out of the chain above it.
# A chain is a run of buffers on clk's tree in which each buffer but the last drives only the next. Taking out
# its first k buffers joins the input of buffer k+1 to the chain's input net. The buffers stand side by side,
# so the wires hardly change, and no register changes its clock source, since a chain holds no clock gate.
# Each round takes the latest port register that is over the limit, finds the nearest chain above it whose
# port registers would all stay inside the window on the early side, and takes out the number of buffers that
# brings their middle nearest the mean. The other registers below the chain move with them, and the ECO
# stage's repair that follows times them. Timing is read again after each change.
source $::env(PROJECT_FLOW_SCRIPTS)/port_registers.tcl

namespace eval clock_chains {
  # Sign-off's window is 5% of the period. The step acts above 0.75 of it, and leaves the earliest register
  # of a group no further than 0.75 of it before the mean.
  variable share 0.75
  variable rounds 8
  variable corner slow
}

proc clock_chains::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The buffer that drives a tree net, or NULL
proc clock_chains::driver_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return NULL
  }
  return [$driver getInst]
}

proc clock_chains::sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Offsets from the mean at the step's corner, {instance offset} for every register on clk
proc clock_chains::offsets {} {
  variable corner
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set offsets [$inst getName] [expr {[dict get $corners $corner] - [dict get $means $corner]}]
  }
  return $offsets
}

# The offsets given of the registers below a tree cell; -1 if a slice's clock pin hangs below it, since the
# step never moves a slice's clock.
proc clock_chains::subtree_offsets {cell offsets} {
  set found {}
  set queue [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [sinks [$output getNet]] {
      set load_inst [$load getInst]
      if {[dict exists $offsets [$load_inst getName]]} {
        lappend found [dict get $offsets [$load_inst getName]]
      } elseif {[[$load_inst getMaster] isBlock]} {
        return -1
      } elseif {[regexp {^(BUF|ICG)} [[$load_inst getMaster] getName]]} {
        lappend queue $load_inst
      }
    }
  }
  return $found
}

# The chains above a register, nearest first, each as the list of its buffers from the input side. The walk
# goes up through clock gates, which end a chain.
proc clock_chains::chains_above {register} {
  set chains {}
  set chain {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[llength $chain] > 1} {
        lappend chains $chain
      }
      set chain {}
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_buffer $inst]} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
    set parent [driver_buffer $net]
    if {$parent eq "NULL" || [llength [sinks [[$parent findITerm Y] getNet]]] != 1} {
      if {[llength $chain] > 1} {
        lappend chains $chain
      }
      set chain {}
    }
  }
  if {[llength $chain] > 1} {
    lappend chains $chain
  }
  return $chains
}

# The delay of a buffer at the step's corner, input to output, in seconds
proc clock_chains::buffer_delay {inst} {
  variable corner
  set name [$inst getName]
  set in [get_property [get_pins $name/A] arrival_max_rise]
  set out [get_property [get_pins $name/Y] arrival_max_rise]
  return [expr {($out - $in) * 1e-12}]
}

# Takes the first k buffers out of a chain
proc clock_chains::shorten {chain k} {
  set input_net [[[lindex $chain 0] findITerm A] getNet]
  set keep_input [[lindex $chain $k] findITerm A]
  $keep_input disconnect
  $keep_input connect $input_net
  set nets {}
  foreach inst [lrange $chain 0 [expr {$k - 1}]] {
    lappend nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc clock_chains::run {} {
  variable share
  variable rounds
  set limit [expr {$share * 0.05 * [get_property [get_clocks clk] period] * 1e-12}]
  set block [ord::get_db_block]
  set registers [port_skew_registers]
  set skipped {}
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set offsets [offsets]
    set worst ""
    set worst_offset $limit
    dict for {name offset} $offsets {
      if {[dict exists $registers $name] && ![dict exists $skipped $name] && $offset > $worst_offset} {
        set worst $name
        set worst_offset $offset
      }
    }
    if {$worst eq ""} {
      break
    }
    set done 0
    set port_offsets {}
    dict for {name offset} $offsets {
      if {[dict exists $registers $name]} {
        dict set port_offsets $name $offset
      }
    }
    foreach chain [chains_above [$block findInst $worst]] {
      set group [subtree_offsets [lindex $chain end] $port_offsets]
      if {$group eq "-1" || ![llength $group]} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$group]
      set latest [tcl::mathfunc::max {*}$group]
      set step [buffer_delay [lindex $chain 0]]
      if {$step <= 0} {
        continue
      }
      set middle [expr {($earliest + $latest) / 2}]
      set k [expr {min([llength $chain] - 1, int(round($middle / $step)))}]
      while {$k > 0 && $earliest - $k * $step < -$limit} {
        incr k -1
      }
      if {$k < 1} {
        continue
      }
      utl::info FLW 997 [format "%s at %+.1f ps: %d of %d buffers taken out of the chain from %s, whose %d\
        port registers sat from %+.1f to %+.1f ps" $worst [expr {$worst_offset * 1e12}] $k [llength $chain] \
        [[lindex $chain 0] getName] [llength $group] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
      shorten $chain $k
      incr removed $k
      set done 1
      break
    }
    if {!$done} {
      dict set skipped $worst 1
    }
  }
  set offsets [offsets]
  set early 0
  set late 0
  dict for {name offset} $offsets {
    if {[dict exists $registers $name]} {
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
    }
  }
  utl::info FLW 998 [format "clock chains: %d buffers taken out; port registers from %+.1f to %+.1f ps of the\
    mean at %s, the changed nets without parasitics" $removed [expr {$early * 1e12}] [expr {$late * 1e12}] \
    $clock_chains::corner]
}
