set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_chains 10
set segments 40
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "frm_slice" && [regexp {u_slice(\d+)} [$inst getName] -> port]} {
    dict set slices $port $inst
  }
}

# SCAN CELLS IN PLACEMENT ORDER
# Segment i runs from scan_in[i] into chain i mod 10 of slice i div 10, and that slice chain leaves on
# scan_out[i]. The flops are dealt west to east into four equal groups, one for each slice, and each group is
# walked in a serpentine over bands of ten rows, so every segment covers a compact region near the
# slice that it feeds.
set cells {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend cells [list $x $y $inst [[$inst findITerm CLK] getNet]]
  }
}
set cells [lsort -integer -index 0 $cells]
set total [llength $cells]
if {$total < $segments} {
  utl::error FLW 941 "only $total scan flops for $segments segments"
}

set ordered {}
for {set group 0} {$group < [dict size $slices]} {incr group} {
  set members {}
  foreach cell [lrange $cells [expr {$group * $total / 4}] [expr {($group + 1) * $total / 4 - 1}]] {
    lassign $cell x y inst clock
    set row_band [expr {$y / $band}]
    lappend members [list $row_band [expr {$row_band % 2 ? -$x : $x}] $inst $clock]
  }
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]
  lappend ordered {*}$members
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "chain position instance master clock_net x_um y_um"
set lockups 0

proc lockup_latch {name data_net clock_net like} {
  set block [ord::get_db_block]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$like getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] $name]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$like getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

proc release_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

for {set segment 0} {$segment < $segments} {incr segment} {
  set members [lrange $ordered [expr {$segment * $total / $segments}] [expr {($segment + 1) * $total / $segments - 1}]]

  # GROUP BY CLOCK NET
  # Flops behind one clock gate stay together, so that the segment changes clock branch as seldom as
  # possible. The sort is stable and keeps the placement order.
  set rank {}
  set ranked {}
  foreach member $members {
    set clock [lindex $member 3]
    if {![dict exists $rank $clock]} {
      dict set rank $clock [dict size $rank]
    }
    lappend ranked [list [dict get $rank $clock] {*}$member]
  }
  set members [lsort -integer -index 0 $ranked]

  # No segment ends on a synchroniser's first stage.
  set end [expr {[llength $members] - 1}]
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $members $end 3] getName]]} {
    set members [linsert [lreplace $members $end $end] end-1 [lindex $members $end]]
  }

  # STITCH THE SEGMENT
  set port [$block findBTerm "scan_in\[$segment\]"]
  set previous_net [$port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$segment\]"]
    $port connect $previous_net
  }
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach member $members {
    set inst [lindex $member 3]
    set clock [lindex $member 4]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [lockup_latch "scan_lockup_${segment}_$position" $previous_net $previous_clock $previous_inst]
      set previous_net [[$latch findITerm Q] getNet]
      incr lockups
      puts $order_file "$segment $position [$latch getName] [[$latch getMaster] getName] [$previous_clock getName] - -"
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_segment_${segment}_$position"]
    }
    set previous_net [$output getNet]
    set previous_clock $clock
    set previous_inst $inst
    lassign [$inst getLocation] x y
    puts $order_file [format "%d %d %s %s %s %.3f %.3f" $segment $position [string map {\\ ""} [$inst getName]] \
      [[$inst getMaster] getName] [$clock getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr position
  }

  # INTO THE SLICE
  # The slice's chains sit on another clock tree, so the segment always ends in a lockup latch.
  set slice [dict get $slices [expr {$segment / $slice_chains}]]
  set chain [expr {$segment % $slice_chains}]
  set latch [lockup_latch "scan_lockup_${segment}_$position" $previous_net $previous_clock $previous_inst]
  incr lockups
  puts $order_file "$segment $position [$latch getName] [[$latch getMaster] getName] [$previous_clock getName] - -"
  set slice_in [$slice findITerm "scan_in\[$chain\]"]
  set tie_net [$slice_in getNet]
  if {$tie_net ne "NULL"} {
    $slice_in disconnect
    release_tie $tie_net
  }
  $slice_in connect [[$latch findITerm Q] getNet]
  puts $order_file "$segment [incr position] [$slice getName]/scan_in\[$chain\] frm_slice - - -"

  # OUT OF THE SLICE
  # The RTL ties scan_out low. Walk back from the port through any port buffer to the tie cell, and hang
  # that load on the slice's chain output instead.
  set slice_out [$slice findITerm "scan_out\[$chain\]"]
  set chain_net [$slice_out getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block "scan_slice_${segment}_out"]
    $slice_out connect $chain_net
  }
  set port [$block findBTerm "scan_out\[$segment\]"]
  set load $port
  set load_net [$port getNet]
  while {$load_net ne "NULL"} {
    set driver [$load_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set load_net [$load getNet]
  }
  if {$load_net ne "NULL"} {
    $load disconnect
    release_tie $load_net
  }
  $load connect $chain_net
  puts $order_file "$segment [incr position] scan_out\[$segment\] port - - -"
  utl::info FLW 942 "scan segment $segment: [llength $members] flops into [$slice getName] chain $chain"
}
close $order_file
utl::info FLW 943 "$total scan flops in $segments segments, $lockups lockup latches"

# SCAN PORT BUFFERS
# The flow buffers its ports before global placement, while the scan ports were still open or tied, so each
# scan port gets its buffer here, at the port, as every other port has.
proc scan_port_buffer {port} {
  set block [ord::get_db_block]
  set net [$port getNet]
  set cells [$net getITerms]
  if {[llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    return 0
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
  set inner [odb::dbNet_create $block "${name}_inner"]
  foreach iterm $cells {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return 1
}

set port_buffers 0
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$port getName]]} {
    incr port_buffers [scan_port_buffer $port]
  }
}
utl::info FLW 944 "$port_buffers scan port buffers"
