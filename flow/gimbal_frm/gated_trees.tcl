# GATED TREES
# The tree builder hangs some leaf buffers of a clock gate's tree straight on the gate and the rest one level
# lower, behind one buffer that drives fifteen leaves across 57 um of the south band. On run T08's placement
# the registers behind u_port1's gate then spread from +4 to +90 ps of the mean arrival, and no later step
# can bring such a tree into the port window. Each gate's tree is therefore built again as a fishbone: one
# trunk buffer at the registers' centre and one leaf buffer for each run of twelve registers along the tree's
# longer side, so every register sits two buffers behind its gate.
# Sourced in the clock-tree hook ahead of the port register step.
set ::gated_leaf_size 12
set ::gated_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gated_count 0

proc gated_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc gated_buffer {block name input_net x y} {
  set buffer [odb::dbInst_create $block $::gated_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A trunk buffer at the registers' centre, driven from the source net, and a leaf buffer for each run of
# registers along the longer side; returns the number of leaves.
proc gated_fishbone {block name source_net clock_pins} {
  set points {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach pin $clock_pins {
    lassign [[$pin getInst] getLocation] x y
    lappend points [list $x $y $pin]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set trunk_net [gated_buffer $block gated_trunk_$name $source_net \
    [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  set leaves [expr {int(ceil([llength $points] / double($::gated_leaf_size)))}]
  set per_leaf [expr {int(ceil([llength $points] / double($leaves)))}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set run [lrange $points [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    set x 0
    set y 0
    foreach point $run {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set leaf_net [gated_buffer $block gated_leaf_${name}_$leaf $trunk_net \
      [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]]
    foreach point $run {
      [lindex $point 2] connect $leaf_net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }

  # The registers below the gate and the buffers between
  set clock_pins {}
  set buffers {}
  set queue [list $gate_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend clock_pins $iterm
      }
    }
  }
  if {[llength $clock_pins] <= $::gated_leaf_size} {
    continue
  }

  # Old tree
  foreach pin $clock_pins {
    $pin disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  set leaves [gated_fishbone $block [string map {. _} [$gate getName]] $gate_net $clock_pins]
  incr gated_count
  utl::info FLW 975 "[$gate getName]: [llength $clock_pins] registers on $leaves leaves, [llength $buffers] buffers replaced"
}
utl::info FLW 976 "$gated_count clock gate trees built again"

# SOUTH BAND
# The register tree reaches the south band only by branches that run around or over the slices. On run T08's
# placement its leaves there clocked the ports' ungated registers up to 100 ps after the mean. Every ungated
# register in the band therefore gets a fishbone of its own, driven from the net that clocks the nearest
# port's gate, one gate delay ahead of that gate's own registers.
proc gated_behind_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Takes away tree buffers left without loads, from the given nets upwards.
proc gated_prune {nets} {
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net getITermCount] != 1} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$above ne "NULL"} {
      lappend nets $above
    }
  }
}

set south_top [[[$block findInst u_slice0] getBBox] yMin]
set port_gates {}
foreach port {0 1 2 3} {
  set gate [$block findInst u_port$port.u_slice_gate.u_icg]
  lassign [$gate getLocation] x y
  lappend port_gates [list $port $x [[$gate findITerm CLK] getNet]]
}
set south_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set pin [$inst findITerm CLK]
  if {$y >= $south_top || [$pin getNet] eq "NULL" || [gated_behind_gate [$pin getNet]]} {
    continue
  }
  set nearest [lindex [lsort -integer -index 1 [lmap gate $port_gates {
    list [lindex $gate 0] [expr {abs([lindex $gate 1] - $x)}]
  }]] 0 0]
  dict lappend south_pins $nearest $pin
}
set left {}
foreach gate $port_gates {
  lassign $gate port x source
  if {![dict exists $south_pins $port]} {
    continue
  }
  set clock_pins [dict get $south_pins $port]
  foreach pin $clock_pins {
    lappend left [$pin getNet]
    $pin disconnect
  }
  set leaves [gated_fishbone $block south_$port $source $clock_pins]
  utl::info FLW 977 "south band under slice $port: [llength $clock_pins] ungated registers on $leaves leaves"
}
gated_prune [lsort -unique $left]
detailed_placement
