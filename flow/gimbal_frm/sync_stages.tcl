# SYNCHRONISER FIRST STAGES ON THE CHAINS
# Sign-off's crossing check wants a synchroniser's first stage to feed one flip-flop of its own clock and
# nothing else, and a lockup latch behind it breaks that. Run T08's chains put u_reset.u_rst_sync.meta alone
# between two lockup latches, as the only flop of its clock in its part of segment 2. Such a stage leaves its
# place, with the lockup latch behind it, and joins the chain behind the nearest flop of the same clock source
# whose successor is a flop of that source too. The order file is written again to match.
proc sync_clock_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "net:[$net getName]"}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return "inst:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc sync_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# The flop whose SI the net reaches, or NULL
proc sync_next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [sync_is_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sync_order_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc move_sync_first_stages {order_in order_out} {
  set block [ord::get_db_block]
  set file [open $order_in]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set moved 0
  foreach stage [$block getInsts] {
    if {![sync_is_flop $stage] || ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$stage getName]]} {
      continue
    }
    set latch NULL
    foreach iterm [[[$stage findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        set latch [$iterm getInst]
      }
    }
    if {$latch eq "NULL"} {
      continue
    }

    # Out of its place, with its latch
    set previous [[$stage findITerm SI] getNet]
    set latch_net [[$latch findITerm Q] getNet]
    foreach iterm [$latch_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    set latch_name [$latch getName]
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $latch_net
    [$stage findITerm SI] disconnect

    # Behind the nearest flop of its own clock source
    set source [sync_clock_source [[$stage findITerm CLK] getNet]]
    lassign [$stage getLocation] x y
    set host NULL
    set best 0
    foreach inst [$block getInsts] {
      if {$inst eq $stage || ![sync_is_flop $inst] || [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL" || [sync_clock_source [[$inst findITerm CLK] getNet]] ne $source} {
        continue
      }
      set next [sync_next_flop $output]
      if {$next eq "NULL" || [sync_clock_source [[$next findITerm CLK] getNet]] ne $source} {
        continue
      }
      lassign [$inst getLocation] host_x host_y
      set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
      if {$host eq "NULL" || $distance < $best} {
        set host $inst
        set best $distance
      }
    }
    if {$host eq "NULL"} {
      utl::error FLW 961 "no flop of [$stage getName]'s clock can take it on its chain"
    }
    set host_net [[$host findITerm QN] getNet]
    set next [sync_next_flop $host_net]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$stage findITerm QN] getNet]
    [$stage findITerm SI] connect $host_net

    # ORDER FILE
    set stage_name [sync_order_name $stage]
    set index [lsearch -exact -index 2 $lines $stage_name]
    set stage_line [lindex $lines $index]
    lassign $stage_line segment position
    set kept {}
    foreach line $lines {
      if {[lindex $line 2] in [list $stage_name $latch_name]} {
        continue
      }
      if {[lindex $line 0] eq $segment && [string is integer [lindex $line 1]] && [lindex $line 1] > $position} {
        set line [join [lreplace [split $line " "] 1 1 [expr {[lindex $line 1] - 1}]] " "]
      }
      lappend kept $line
    }
    set index [lsearch -exact -index 2 $kept [sync_order_name $host]]
    lassign [lindex $kept $index] host_segment host_position
    set lines {}
    foreach line $kept {
      if {[lindex $line 0] eq $host_segment && [string is integer [lindex $line 1]]
          && [lindex $line 1] > $host_position} {
        set line [join [lreplace [split $line " "] 1 1 [expr {[lindex $line 1] + 1}]] " "]
      }
      lappend lines $line
      if {[lindex $line 2] eq [sync_order_name $host]} {
        lappend lines [join [lreplace [split $stage_line " "] 0 1 $host_segment [expr {$host_position + 1}]] " "]
      }
    }
    utl::info FLW 962 "[$stage getName] moved from segment $segment behind [$host getName] in segment $host_segment,\
      $latch_name removed"
    incr moved
  }
  set file [open $order_out w]
  puts $file [join $lines "\n"]
  close $file
  return $moved
}
