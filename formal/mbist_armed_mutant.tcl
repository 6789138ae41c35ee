lassign $argv mode port bit output

# ELABORATE AS THE MUTANT CHECK DOES
yosys read_slang --top frm_mbist_control rtl/frm_pkg.sv rtl/frm_sync.sv rtl/frm_mbist_control.sv
yosys proc
yosys flatten
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean

# CASE MATCH OF ARMED
# Every register has its own copy of the IDLE, FINISHED match, so the one to mutate is the only
# $reduce_or between armed and the registers that feed it.
yosys select -set match w:armed %ci1 {%ci1:+$dff[D]} {%ci*:-$dff} {t:$reduce_or} %i
yosys select -assert-count 1 @match
set cell [lindex [split [string trim [yosys tee -q -s result.string select -list @match]] /] 1]

# MUTANT
yosys mutate -mode $mode -module frm_mbist_control -cell $cell -port $port -portbit $bit
yosys rename frm_mbist_control frm_mbist_control_mutant
yosys write_verilog -noattr $output
