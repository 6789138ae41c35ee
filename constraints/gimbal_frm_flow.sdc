# CLOCKS
# Each mode's own file sets sdc_mode and reads this one. The flow reads it alone.
if {![info exists ::sdc_mode]} { set ::sdc_mode flow }

set clk_period 840
if {$::sdc_mode in {shift capture}} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]

set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# The flow leaves scan_mode and scan_en free, so that shift paths behind the clock gates get hold repair.
if {$::sdc_mode in {func bist}} {
  # Functional and at-speed BIST modes hold both scan controls low.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::sdc_mode eq "shift"} {
  # Shift mode holds both scan controls high.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$::sdc_mode eq "capture"} {
  # Capture mode holds scan_mode high and times scan_en as an input.
  set_case_analysis 1 [get_ports scan_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tenant and event memories have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
# The top's views are written without a driver on the clock ports, because write_timing_model counts it into
# every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk tck}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk tck}]]
set_load 4 [all_outputs]
set_load 8 [get_ports {rec_valid rec_data[*]}]

# at_mean_arrival comes with the sign-off command, found through PATH.
set signoff_command [exec readlink -f [lindex [auto_execok signoff] 0]]
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
# Flat timing of both levels (scripts/flat_design.tcl) reads the slices' registers as well, which
# at_mean_arrival would count, and names the slices in flat_slice_instances. The ports are then timed from the
# register nearest the mean of the top's own registers, as in the top's own timing, which reads each slice
# as a macro.
if {[info exists ::flat_slice_instances]} {
  set clk_reference [flat_top_mean_arrival clk $::flat_slice_instances]
  set tck_reference [flat_top_mean_arrival tck $::flat_slice_instances]
} else {
  set clk_reference [at_mean_arrival clk]
  set tck_reference [at_mean_arrival tck]
}

# DESCRIPTOR PORTS
set desc_budget 380
if {$::sdc_mode in {shift capture}} { set desc_budget [expr {0.4 * $clk_period}] }
set desc_inputs [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$clk_reference -max $desc_budget $desc_inputs
set_input_delay {*}$clk_reference -min 0 $desc_inputs
set_output_delay {*}$clk_reference -max $desc_budget [get_ports desc*_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports desc*_ready]

# RECORD PORTS
set rec_budget 460
if {$::sdc_mode in {shift capture}} { set rec_budget [expr {0.4 * $clk_period}] }
set_input_delay {*}$clk_reference -max $rec_budget [get_ports rec_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports rec_ready]
set rec_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_reference -max $rec_budget $rec_outputs
set_output_delay {*}$clk_reference -min 0 $rec_outputs

# SCAN PORTS
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_reference -max $scan_budget $scan_inputs
set_input_delay {*}$clk_reference -min 0 $scan_inputs
set_output_delay {*}$clk_reference -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$clk_reference -min 0 [get_ports scan_out[*]]

# The scan controls change only in capture, where clk runs at 10 ns and the capture mode times them with no
# exception. The flow times them at 0.840 ns, so it gives them the same 12 cycles and repair leaves them alone.
if {$::sdc_mode eq "flow"} {
  set scan_controls [get_ports {scan_mode scan_en}]
  set_multicycle_path -setup 12 -from $scan_controls
  set_multicycle_path -hold 11 -from $scan_controls
}

# A slice's scan_in reaches only the SI pin of its chain's first flop, and the top's scan_out ports only the
# slices' last flops, so these paths carry data only while scan_en selects SI, which is shift, where clk runs at
# 10 ns and the shift mode times them with no exception. In the at-speed modes scan_en is held low by case
# analysis, which cuts them. The flow times them at 0.840 ns, where the lockup latch ahead of each slice chain
# leaves half a cycle, so it gives them the same 12 cycles as the scan controls; hold is still repaired at the
# launch edge.
if {$::sdc_mode eq "flow"} {
  set slice_scan_inputs [get_pins -quiet u_slice*/scan_in*]
  if {[llength $slice_scan_inputs]} {
    set_multicycle_path -setup 12 -through $slice_scan_inputs
    set_multicycle_path -hold 11 -through $slice_scan_inputs
  }
  set_multicycle_path -setup 12 -to [get_ports scan_out[*]]
  set_multicycle_path -hold 11 -to [get_ports scan_out[*]]
}

# The same holds for every SI pin of the top's own scan flops and for the top's scan_in ports, which reach
# nothing but SI pins (on run T04's database after the tree each of the 40 reaches one SDFH SI pin, through
# buffers only). An SI pin is selected only while scan_en is 1, that is in shift, timed at 10 ns with no
# exception, and in capture, where clk also runs at 10 ns. Timed at 0.840 ns in the flow, the SI paths between
# flops far apart on the tree left no setup room for hold buffers, and hold repair after global routing
# stopped at -31.7 ps on one of them. Hold is still repaired at the launch edge.
if {$::sdc_mode eq "flow"} {
  set shift_inputs [get_pins -quiet */SI]
  if {[llength $shift_inputs]} {
    set_multicycle_path -setup 12 -to $shift_inputs
    set_multicycle_path -hold 11 -to $shift_inputs
  }
  set_multicycle_path -setup 12 -from [get_ports scan_in[*]]
  set_multicycle_path -hold 11 -from [get_ports scan_in[*]]
}

# In the functional and at-speed BIST modes a slice's scan_in reaches only the SI pin of its chain's first
# flop (make scan-paths shows it on the slice's final database), and scan_en, held at 0 by case analysis,
# deselects every SI pin. The slice's timing views carry the scan_in arcs without that condition, so these
# modes cut the paths through the slices' scan_in pins. Run T06's sign-off timed them at 0.840 ns from the
# lockup latches and missed setup by 300 ps.
if {$::sdc_mode in {func bist}} {
  set slice_scan_inputs [get_pins -quiet u_slice*/scan_in*]
  if {[llength $slice_scan_inputs]} {
    set_false_path -through $slice_scan_inputs
  }
}

# For the same reason the functional and at-speed BIST modes cut the paths to the SI pins of the top's own scan
# flops: make scan-paths also shows that every SE pin is driven from scan_en through buffers only, so scan_en
# held at 0 deselects every SI pin. Sign-off times the SI checks in these modes regardless, and run T06 missed
# setup there by 165 ps from the lockup latches, which are timed over half a cycle.
if {$::sdc_mode in {func bist}} {
  set shift_inputs [get_pins -quiet */SI]
  if {[llength $shift_inputs]} {
    set_false_path -to $shift_inputs
  }
}

# The scan_out ports are tied low in the RTL and carry the slices' last flops only once the chains are stitched.
# The tester reads them in shift alone, where the shift mode times them at 10 ns, so the functional and at-speed
# BIST modes do not time them. Run T06's sign-off timed them at 0.840 ns from the slices' last flops and
# missed by 270 ps.
if {$::sdc_mode in {func bist}} {
  set_false_path -to [get_ports scan_out[*]]
}

# TAP PORTS
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_reference -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_reference -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_reference -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_reference -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# The zero input delays only keep the flow's check for unconstrained endpoints quiet, and each bound below
# replaces its clock's requirement.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# rst_n is sampled as data by the reset synchroniser's first flop. One clk period keeps the pin's wire short
# enough that the eight-cycle minimum low time is seen by at least seven edges. Hold means nothing for it.
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously while tck is idle. It gets the budget of the other TAP inputs, and no
# hold or removal check, because the tester releases it with tms high and tck stopped.
set_max_delay $tap_budget -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# Only the MBIST start and done synchronisers and the status capture, which the synchronised done qualifies,
# cross between clk and tck. Each is bounded to one clk period at speed, so that no crossing adds more than a
# cycle to the synchroniser's two and the status bus has settled before tck can capture it. Hold has no
# meaning between the unrelated clocks.
set_max_delay 840 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
