# SLICE PIN DRIVERS
# scan_en reaches the slices through the south band's chain of placement buffers, one stage a slice, so on
# run T23 each slice's scan_en pin sat at the end of a long branch and saw 44 to 171 ps of transition at SS.
# The slice's views time scan_en at the edge of the boundary contract, so a buffer beside each slice's pin
# drives that pin alone. This step runs as the round's own edit, ahead of its repair.
namespace eval slice_drivers {
  variable pins {scan_en}
  variable master BUFx4_ASAP7_75t_L
  variable offset_um 2.0
}

proc slice_drivers::run {} {
  variable pins
  variable master
  variable offset_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "frm_slice" } {
      lappend slices [$inst getName]
    }
  }
  if { [llength $slices] != 4 } {
    utl::error FLW 1120 "[llength $slices] frm_slice instances, not 4"
  }
  foreach slice [lsort $slices] {
    foreach name $pins {
      set iterm [[$block findInst $slice] findITerm $name]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 1121 "$slice/$name has no net"
      }
      set box [$iterm getBBox]
      set slice_box [[$block findInst $slice] getBBox]

      # The pin lies on the slice's west edge, so the buffer stands west of it in the channel or strip.
      if { [$box xMax] > [$slice_box xMin] + $dbu } {
        utl::error FLW 1122 "$slice/$name does not lie on the slice's west edge"
      }
      set x [expr { ([$box xMin] - $offset_um * $dbu) / double($dbu) }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set before [get_property [get_pins $slice/$name] slew_max]
      insert_buffer -buffer_cell $master -load_pins [get_pins $slice/$name] -location [list $x $y] \
        -buffer_name ${slice}_${name}_driver -net_name ${slice}_${name}
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $slice/$name]] \
        -filter "direction == output"]]
      utl::info FLW 1123 [format "%s/%s: driven by %s (%s) at (%.2f, %.2f) um, %.1f ps before" \
        $slice $name [get_full_name $driver] $master $x $y $before]
    }
  }
}

slice_drivers::run

# The fifth round takes hold buffers out, which can leave a slice pin or another pin behind a longer wire, so
# the slew step of the fourth round runs again here, on the fifth round's extracted parasitics.
source $::env(TOP_FLOW_DIR)/slew_drivers.tcl
