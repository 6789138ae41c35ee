# SLICE HOLD MARGINS
# The top is built on the slice's flow views, which take an ideal clock and hold only the late clock-to-output.
# Flat timing of both levels on run T32's last round read hold at FF 24.2 ps below the views on
# u_link2.slice_cfg_params[34] to u_slice2's input cfg_params[34], where u_slice2/clk saw a 90.5 ps edge, and
# 7.8 ps below them on u_slice0's output mbist_address[16] to u_link0.mbist_address[16], where the slice's early
# clock-to-output is that much under the late one. The slice's clock latency grows by about 0.28 ps for each
# ps of clk edge (specification, section Slice boundary: 201.3 ps at SS with an ideal edge, 213.9 ps at 45 ps),
# so a slice behind a slow edge captures its inputs later than its view says.
# The ECO rounds' hold repair and hold recovery therefore take each slice's inputs with that much more hold
# uncertainty at its clk pin, from the worst edge that the routed top gives the pin at any loaded corner, and
# time the slices' own arcs with a further 5% early derate. The sign-off modes keep the specification's
# uncertainty and derates; only the rounds' repairs see these margins.
# The top's SDC is in ps.
namespace eval slice_hold_margins {
  # ps of slice clock latency for each ps of clk edge
  variable latency_per_edge 0.28
  # the clock's own hold uncertainty, in ps, which a pin's uncertainty replaces
  variable clock_hold_ps 8.0
  variable early_derate 0.90
}

proc slice_hold_margins::run {} {
  variable latency_per_edge
  variable clock_hold_ps
  variable early_derate
  set slices [get_cells -filter "ref_name == frm_slice"]
  if { [llength $slices] != 4 } {
    utl::error FLW 1094 "[llength $slices] frm_slice instances, not 4"
  }
  foreach slice $slices {
    set pin [get_pins [get_full_name $slice]/clk]
    set edge [get_property $pin slew_max]
    set margin [expr { $clock_hold_ps + $latency_per_edge * $edge }]
    set_clock_uncertainty -hold $margin $pin
    set_timing_derate -early -cell_delay $early_derate $slice
    utl::info FLW 1095 [format "%s: clk edge %.1f ps, hold uncertainty %.1f ps at its inputs, early derate %.2f" \
      [get_full_name $slice] $edge $margin $early_derate]
  }
}

slice_hold_margins::run
