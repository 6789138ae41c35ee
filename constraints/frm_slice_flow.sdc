# CLOCKS
# Each mode's own file sets sdc_mode and reads this one. The flow reads it alone.
if {![info exists ::sdc_mode]} { set ::sdc_mode flow }

set clk_period 840
if {$::sdc_mode in {shift capture}} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]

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

# The flow banks have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# Sign-off wants a driving cell on every input, so it times the slice with a BUFx2 at each. A mode's views are
# written at the edges of the slice boundary contract instead, because write_timing_model holds each input
# check as a scalar taken at the edge that it is given, and counts a clock port's driving cell into every arc.
# The flow's own views keep the drivers, less the clock's, that the top was built on.
if {[info exists ::writing_views] && $::sdc_mode ne "flow"} {
  source [file join [file dirname [info script]] frm_slice_boundary.tcl]
  slice_input_transitions $::env(HANDOFF_CORNER)
} else {
  if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
}
set_load 4 [all_outputs]

# at_mean_arrival comes with the sign-off command, found through PATH.
set signoff_command [exec readlink -f [lindex [auto_execok signoff] 0]]
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
set clk_reference [at_mean_arrival clk]

# TOP WIRE BUDGET
# Every slice port is one end of a register-to-register path through the top. An input is given the top's
# flop clock-to-output at SS, its buffered wire and the skew between the two trees; an output the same wire and
# skew and the top flop's setup. Wire is 60 ps per 100 um of buffered M4 and M5 at SS.
set top_clock_to_output 60
set top_setup 30
set level_skew 40
proc top_wire {length_um} { expr {0.6 * $length_um} }

# DESCRIPTOR PORTS
# The port register sits in the south band right under the slice, about 60 um from its pins.
set desc_inputs [get_ports {desc_valid desc_op desc_data[*]}]
set_input_delay {*}$clk_reference -max [expr {$top_clock_to_output + [top_wire 60] + $level_skew}] $desc_inputs
set_input_delay {*}$clk_reference -min 0 $desc_inputs
set_output_delay {*}$clk_reference -max [expr {$top_setup + [top_wire 60] + $level_skew}] [get_ports desc_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports desc_ready]

# EVENT PORTS
# The merge sits at the north centre, up to 150 um from an outer slice.
set_input_delay {*}$clk_reference -max [expr {$top_clock_to_output + [top_wire 150] + $level_skew}] [get_ports evt_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports evt_ready]
set evt_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$clk_reference -max [expr {$top_setup + [top_wire 150] + $level_skew}] $evt_outputs
set_output_delay {*}$clk_reference -min 0 $evt_outputs

# TENANT PORTS
# The tenant unit sits in the north band right above the slice.
set tnt_outputs [get_ports {tnt_valid tnt_data[*]}]
set_output_delay {*}$clk_reference -max [expr {$top_setup + [top_wire 60] + $level_skew}] $tnt_outputs
set_output_delay {*}$clk_reference -min 0 $tnt_outputs

# BROADCAST AND STATUS PORTS
# Reset, configuration and MBIST run up to 300 um from the west strip, where the top retimes them.
set broadcast_inputs [get_ports {rst_n cfg_params[*] cfg_port[*] mbist_start}]
set_input_delay {*}$clk_reference -max [expr {$top_clock_to_output + [top_wire 300] + $level_skew}] $broadcast_inputs
set_input_delay {*}$clk_reference -min 0 $broadcast_inputs
set mbist_outputs [get_ports {mbist_done mbist_fail[*] mbist_address[*]}]
set_output_delay {*}$clk_reference -max [expr {$top_setup + [top_wire 300] + $level_skew}] $mbist_outputs
set_output_delay {*}$clk_reference -min 0 $mbist_outputs

# SCAN PORTS
# Scan controls and chain ends run 300 um to the top's west pins, which have 40% of the period outside.
# scan_in comes from a lockup latch at the slice edge, which opens in the low phase of clk.
set scan_pin_budget [expr {0.4 * $clk_period}]
set scan_controls [get_ports {scan_mode scan_en}]
set_input_delay {*}$clk_reference -max [expr {$scan_pin_budget + [top_wire 300] + $level_skew}] $scan_controls
set_input_delay {*}$clk_reference -min 0 $scan_controls
set_input_delay {*}$clk_reference -max [expr {0.5 * $clk_period + $top_clock_to_output + [top_wire 20] + $level_skew}] [get_ports scan_in[*]]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_in[*]]
set_output_delay {*}$clk_reference -max [expr {$scan_pin_budget + [top_wire 300] + $level_skew}] [get_ports scan_out[*]]
set_output_delay {*}$clk_reference -min 0 [get_ports scan_out[*]]

# The scan controls change only in capture, where clk runs at 10 ns and the capture mode times them with no
# exception. The flow times them at 0.840 ns, so it gives them the same 12 cycles and repair leaves them alone.
if {$::sdc_mode eq "flow"} {
  set_multicycle_path -setup 12 -from $scan_controls
  set_multicycle_path -hold 11 -from $scan_controls
}
