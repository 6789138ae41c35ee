foreach name {HANDOFF_ODB HANDOFF_CHAINS HANDOFF_SLICE_ODB HANDOFF_SLICE_CHAINS HANDOFF_OUT} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 1090 "$name is not set"
  }
  if { $name ne "HANDOFF_OUT" && ![file exists $::env($name)] } {
    utl::error FLW 1090 "$name names $::env($name), which is missing"
  }
}
file delete $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_ODB)
set top [ord::get_db_block]
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(HANDOFF_SLICE_ODB)
set slice [[$slice_db getChip] getBlock]

set single_inputs {}
set faults 0

proc plain { name } {
  return [string map {\\ ""} $name]
}

proc fault { id message } {
  utl::warn FLW $id $message
  incr ::faults
}

# Buffers, inverters and delay cells of any name: one signal input and one output.
proc single_input { master } {
  set name [$master getName]
  if { ![dict exists $::single_inputs $name] } {
    set directions {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        lappend directions [$mterm getIoType]
      }
    }
    dict set ::single_inputs $name [expr { ![$master isBlock] && [lsort $directions] eq {INPUT OUTPUT} }]
  }
  return [dict get $::single_inputs $name]
}

# Up through the tree's buffers and inverters to a clock gate, a port or a hardened block.
proc clock_root { iterm } {
  set net [$iterm getNet]
  set seen {}
  while { $net ne "NULL" && ![dict exists $seen [$net getId]] } {
    dict set seen [$net getId] 1
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return none
    }
    set inst [$driver getInst]
    if { ![single_input [$inst getMaster]] } {
      return [plain [$inst getName]]
    }
    set net NULL
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        set net [$input getNet]
      }
    }
  }
  return none
}

# Every scan input and scan_out port that a net reaches through buffers, inverters and lockup latches, each
# with the latches passed and the inverters counted on the way. The search is exhaustive, so that a fork
# shows as a second stop.
proc next_stops { net } {
  set stops {}
  set seen {}
  set frontier [list [list $net {} 0]]
  while { [llength $frontier] } {
    set following {}
    foreach entry $frontier {
      lassign $entry here latches inversions
      if { [dict exists $seen [$here getId]] } {
        continue
      }
      dict set seen [$here getId] 1
      foreach port [$here getBTerms] {
        if { [$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]] } {
          lappend stops [list $port $latches $inversions]
        }
      }
      foreach iterm [$here getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin]) } {
          lappend stops [list $iterm $latches $inversions]
          continue
        }
        set latch [expr { [string match DLL* [$master getName]] && $pin eq "D" }]
        if { !$latch && ![single_input $master] } {
          continue
        }
        set passed [expr { $latch ? [concat $latches [list $inst]] : $latches }]
        set inverted [expr { $inversions + [string match INV* [$master getName]] }]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend following [list [$output getNet] $passed $inverted]
          }
        }
      }
    }
    set frontier $following
  }
  return $stops
}

# The chain from port start in shift order, as {flop name master clock}, {latch name master clock} and
# {block instance chain}, then the port it ends on and the number of inversions. Errors name the last element.
proc trace_chain { start } {
  set elements {}
  set inversions 0
  set visited {}
  set last [$start getName]
  set net [$start getNet]
  while { true } {
    if { $net eq "NULL" } {
      error "it stops at an unconnected pin after $last"
    }
    set stops [next_stops $net]
    if { [llength $stops] == 0 } {
      error "it reaches no scan input after $last"
    }
    if { [llength $stops] > 1 } {
      set names {}
      foreach stop $stops {
        set end [lindex $stop 0]
        lappend names [expr { [string match *dbBTerm* $end] ? [$end getName] :
          "[plain [[$end getInst] getName]]/[[$end getMTerm] getName]" }]
      }
      error "it forks after $last into [join $names {, }]"
    }
    lassign [lindex $stops 0] end latches inverted
    incr inversions $inverted
    foreach latch $latches {
      lappend elements [list latch [plain [$latch getName]] [[$latch getMaster] getName] \
        [clock_root [$latch findITerm CLK]]]
    }
    if { [string match *dbBTerm* $end] } {
      return [list $elements [$end getName] $inversions]
    }
    set inst [$end getInst]
    if { [dict exists $visited [$inst getId]] } {
      error "it loops back to [plain [$inst getName]]"
    }
    dict set visited [$inst getId] 1
    set pin [[$end getMTerm] getName]
    if { [[$inst getMaster] isBlock] } {
      set chain [string trim [string range $pin [string first \[ $pin] end] {[]}]
      lappend elements [list block [plain [$inst getName]] [[$inst getMaster] getName] $chain]
      set last "[plain [$inst getName]]/scan_out\[$chain\]"
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    lappend elements [list flop [plain [$inst getName]] [[$inst getMaster] getName] [clock_root [$inst findITerm CLK]]]
    set last [plain [$inst getName]]
    set net NULL
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set net [$output getNet]
        incr inversions [expr { [[$output getMTerm] getName] eq "QN" }]
      }
    }
  }
}

proc scan_in_ports { block } {
  set ports {}
  foreach port [$block getBTerms] {
    if { [regexp {^scan_in\[(\d+)\]$} [$port getName] -> index] } {
      lappend ports [list $index $port]
    }
  }
  return [lsort -integer -index 0 $ports]
}

proc scan_flops { block } {
  set count 0
  foreach inst [$block getInsts] {
    incr count [string match SDF* [[$inst getMaster] getName]]
  }
  return $count
}

# Flops, latches and block pins of each chain in a chain file, in its order, under the keys {chain kind}.
proc read_chain_file { path } {
  set chains {}
  set stream [open $path]
  gets $stream
  set number 1
  while { [gets $stream line] >= 0 } {
    incr number
    if { [llength $line] != 7 || ![string is integer -strict [lindex $line 0]] } {
      fault 1092 "line $number of $path is no chain row: $line"
      continue
    }
    lassign $line chain position instance master
    dict set chains [list $chain port] {}
    if { [string match SDF* $master] } {
      dict lappend chains [list $chain flops] $instance
    } elseif { [string match DLL* $master] } {
      dict lappend chains [list $chain latches] $instance
    } elseif { $master ne "port" } {
      dict lappend chains [list $chain blocks] $instance
    }
  }
  close $stream
  return $chains
}

proc listed { chains chain kind } {
  if { [dict exists $chains [list $chain $kind]] } {
    return [dict get $chains [list $chain $kind]]
  }
  return {}
}

proc chain_count { chains } {
  return [llength [lsearch -all [dict keys $chains] {* port}]]
}

proc compare_with_file { level chain kind traced listed } {
  if { [llength $traced] != [llength $listed] } {
    fault 1092 "$level chain $chain: [llength $traced] $kind traced, [llength $listed] in the chain file"
    return
  }
  set index 0
  foreach here $traced there $listed {
    if { $here ne $there } {
      fault 1092 "$level chain $chain: $kind differ from the chain file at number $index, $here traced and $there listed"
      return
    }
    incr index
  }
}

proc of_kind { elements kind } {
  set names {}
  foreach element $elements {
    if { [lindex $element 0] eq $kind } {
      lappend names [lindex $element 1]
    }
  }
  return $names
}

# SLICE CHAINS
set slice_file [read_chain_file $::env(HANDOFF_SLICE_CHAINS)]
set slice_chains {}
set slice_stitched 0
foreach entry [scan_in_ports $slice] {
  lassign $entry chain port
  if { [catch { trace_chain $port } traced] } {
    fault 1091 "[$slice getName] chain $chain can't be traced: $traced"
    continue
  }
  lassign $traced elements end inversions
  if { $end ne "scan_out\[$chain\]" } {
    fault 1091 "[$slice getName] chain $chain ends on $end"
    continue
  }
  if { [llength [of_kind $elements block]] } {
    fault 1091 "[$slice getName] chain $chain enters a hardened block"
    continue
  }
  set flops [of_kind $elements flop]
  dict set slice_chains $chain [list $elements $inversions]
  incr slice_stitched [llength $flops]
  compare_with_file [$slice getName] $chain flops $flops [listed $slice_file $chain flops]
  compare_with_file [$slice getName] $chain "lockup latches" [of_kind $elements latch] [listed $slice_file $chain latches]
}
if { [chain_count $slice_file] != [dict size $slice_chains] } {
  fault 1092 "[$slice getName]: [dict size $slice_chains] chains traced, [chain_count $slice_file] in the chain file"
}
if { $slice_stitched != [scan_flops $slice] } {
  fault 1095 "[$slice getName]: [scan_flops $slice] scan flops, $slice_stitched on its chains"
}

# TOP CHAINS
# A block element is replaced by the slice chain it enters, its names under the slice's instance.
set top_file [read_chain_file $::env(HANDOFF_CHAINS)]
set chains {}
set entered {}
set top_stitched 0
foreach entry [scan_in_ports $top] {
  lassign $entry chain port
  if { [catch { trace_chain $port } traced] } {
    fault 1091 "[$top getName] chain $chain can't be traced: $traced"
    continue
  }
  lassign $traced elements end inversions
  if { $end ne "scan_out\[$chain\]" } {
    fault 1091 "[$top getName] chain $chain ends on $end"
    continue
  }
  set top_flops [of_kind $elements flop]
  incr top_stitched [llength $top_flops]
  compare_with_file [$top getName] $chain flops $top_flops [listed $top_file $chain flops]
  compare_with_file [$top getName] $chain "lockup latches" [of_kind $elements latch] [listed $top_file $chain latches]

  set expanded {}
  set blocks {}
  set traceable true
  foreach element $elements {
    lassign $element kind name master detail
    if { $kind ne "block" } {
      lappend expanded $element
      continue
    }
    if { $master ne [$slice getName] || ![dict exists $slice_chains $detail] } {
      fault 1091 "[$top getName] chain $chain enters $name/scan_in\[$detail\], a chain of $master that was not traced"
      set traceable false
      break
    }
    lappend blocks "$name/scan_in\[$detail\]"
    dict lappend entered "$name $detail" $chain
    lassign [dict get $slice_chains $detail] inner inner_inversions
    incr inversions $inner_inversions
    lappend expanded [list in $name $master $detail]
    foreach inner_element $inner {
      lassign $inner_element inner_kind inner_name inner_master clock
      set clock [expr { $clock eq "none" ? $clock : "$name/$clock" }]
      lappend expanded [list $inner_kind $name/$inner_name $inner_master $clock]
    }
    lappend expanded [list out $name $master $detail]
  }
  if { !$traceable } {
    continue
  }
  compare_with_file [$top getName] $chain "slice pins" $blocks [listed $top_file $chain blocks]

  # LOCKUP LATCHES
  # A latch must be clocked by the branch it leaves, and every change of branch between two flops needs one.
  set clock ""
  set previous [$port getName]
  set guarded false
  foreach element $expanded {
    lassign $element kind name master detail
    if { $kind eq "latch" } {
      if { $clock ne "" && $detail ne $clock } {
        fault 1094 "[$top getName] chain $chain: lockup latch $name is clocked from $detail, not from $clock of $previous"
      }
      set guarded true
    } elseif { $kind eq "flop" } {
      if { $detail eq "none" } {
        fault 1093 "[$top getName] chain $chain: flop $name has no clock"
      } elseif { $clock ne "" && $detail ne $clock && !$guarded } {
        fault 1093 "[$top getName] chain $chain: no lockup latch from $previous ($clock) to $name ($detail)"
      }
      set clock $detail
      set previous $name
      set guarded false
    }
  }
  dict set chains $chain [list $expanded [llength $top_flops] $blocks $inversions]
}
if { [dict size $chains] == 0 } {
  fault 1091 "[$top getName]: no chain traced from a scan_in port"
}
if { [chain_count $top_file] != [dict size $chains] } {
  fault 1092 "[$top getName]: [dict size $chains] chains traced, [chain_count $top_file] in the chain file"
}
if { $top_stitched != [scan_flops $top] } {
  fault 1095 "[$top getName]: [scan_flops $top] scan flops of its own, $top_stitched on its chains"
}

# Every slice chain of every placed slice is entered exactly once, or its flops are off the chains.
foreach inst [$top getInsts] {
  if { [[$inst getMaster] getName] ne [$slice getName] } {
    continue
  }
  foreach slice_chain [dict keys $slice_chains] {
    set key "[plain [$inst getName]] $slice_chain"
    set users [expr { [dict exists $entered $key] ? [dict get $entered $key] : {} }]
    if { [llength $users] != 1 } {
      fault 1095 "[plain [$inst getName]] chain $slice_chain is entered by [llength $users] top chains"
    }
  }
}

if { $faults } {
  utl::error FLW 1099 "$faults [expr { $faults == 1 ? "fault" : "faults" }] in the scan chains, $::env(HANDOFF_OUT) not written"
}

# CHAIN ORDER FILE
set output [open $::env(HANDOFF_OUT) w]
puts $output "# Generated by flow/handoff/chains.tcl from the final databases of [$top getName] and [$slice getName]. Do not edit."
puts $output "# chain scan_in scan_out top_flops slice slice_chain slice_flops flops lockup_latches scan_out_polarity"
set lengths {}
set latch_count 0
dict for {chain entry} $chains {
  lassign $entry expanded top_flops blocks inversions
  set flops [llength [of_kind $expanded flop]]
  set latches [llength [of_kind $expanded latch]]
  lappend lengths $flops
  incr latch_count $latches
  set slice_name -
  set slice_chain -
  if { [llength $blocks] } {
    regexp {^(.*)/scan_in\[(\d+)\]$} [lindex $blocks 0] -> slice_name slice_chain
  }
  puts $output [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %s %s %s %d %d %s" $chain $chain $chain $top_flops \
    $slice_name $slice_chain [expr { $flops - $top_flops }] $flops $latches [expr { $inversions % 2 ? "inverted" : "true" }]]
}

# A latch row sits between the flops at position - 1 and position. A slice's pin rows carry the position of
# the first flop behind them.
puts $output "# element chain position instance master clock"
dict for {chain entry} $chains {
  set expanded [lindex $entry 0]
  set position 0
  puts $output "port $chain 0 scan_in\[$chain\] - -"
  foreach element $expanded {
    lassign $element kind name master detail
    switch $kind {
      flop {
        puts $output "flop $chain $position $name $master $detail"
        incr position
      }
      latch {
        puts $output "latch $chain $position $name $master $detail"
      }
      in {
        puts $output "pin $chain $position $name/scan_in\[$detail\] $master -"
      }
      out {
        puts $output "pin $chain $position $name/scan_out\[$detail\] $master -"
      }
    }
  }
  puts $output "port $chain $position scan_out\[$chain\] - -"
}
close $output

set lengths [lsort -integer $lengths]
utl::info FLW 1096 "[dict size $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops,\
  $latch_count lockup latches, every change of clock branch latched"
utl::info FLW 1097 "chain order written to $::env(HANDOFF_OUT)"
