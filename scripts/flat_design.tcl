# INPUTS
foreach name {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { fail "$name is missing or unreadable" }
}

# LIBERTY
suppress_msg 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  read_liberty $kit/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $kit/$memory.lib
}

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design gimbal_frm]} { fail "gimbal_frm does not link" }
set slices [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == frm_slice"] { get_full_name $cell }]]
if {[llength $slices] != 4} { fail "[llength $slices] frm_slice instances, not 4" }

# PARASITICS
if {![read_spef $::env(TOP_SPEF)]} { fail "cannot read $::env(TOP_SPEF)" }
foreach slice $slices {
  if {![read_spef -path $slice $::env(SLICE_SPEF)]} { fail "cannot read $::env(SLICE_SPEF) for $slice" }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

# Dummy clock loads drive no net, so only connected drivers count. A SPEF that does not fit its netlist
# leaves most drivers bare and stops the run here.
set bare {}
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)(Found|$)} $annotation] 1]
foreach name [split $listing \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {![llength $pin]} continue
  if {[get_nets -quiet -of_objects $pin] ni {{} NULL}} { lappend bare [get_full_name $pin] }
}
if {[llength $bare]} { fail "[llength $bare] connected drivers have no parasitics, such as [lrange $bare 0 4]" }
set partial [expr {[regexp {Found (\d+) partially unannotated drivers} $annotation -> count] ? $count : 0}]

# CONSTRAINTS
# The top's SDC times its ports from the register nearest the mean clock arrival of the top's own
# registers, the slices being macros there. Read flat, the slices' registers would move that mean: on run
# T32's last round the reference became u_slice0/u_pipeline/read_op[173] at SS, and the ports' paths lost
# about 20 ps against the top's own timing. So the slices' registers are left out of the mean here, as the
# sign-off command's at_mean_arrival leaves out a macro, and the register is ranked the same way.
proc flat_top_mean_arrival {clock slices} {
  lassign [::clock_arrival::measure $clock] name pins means
  set own {}
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    set inside 0
    foreach slice $slices {
      if {[string first "$slice/" $instance] == 0} { set inside 1 }
    }
    if {!$inside} { dict set own $pin $corners }
  }
  if {![dict size $own]} { return [list -clock $name] }
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { fail "no register of the top's own takes $name upright" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  return [list -clock $name -reference_pin $pin]
}
set ::flat_slice_instances $slices
set ::clock_tree_built 1
read_sdc [file join $project constraints gimbal_frm_$mode.sdc]

# The top's SDC derates only its own memories. The slice banks have only a typical view as well, so they
# take the slice's doubled derate here too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

