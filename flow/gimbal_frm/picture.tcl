# LAYOUT PICTURE
read_db $::env(ODB)
gui::fit

# DISPLAY CONTROLS
# Everything is turned off first, because the wildcard also turns on the GCell grid and the
# module view, which cover the whole die in a pink dotted wash at this scale.
gui::set_display_controls "*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Labels" visible true

# LAYER COLORS
# The lower layers are dimmed so that the top's M6 and M7 buses and the cells stand out.
foreach {layer color} {
  M1 #80808080
  M2 #a0303080
  M3 #30a03080
  M4 #a0a03080
  M5 #a060a080
  M6 #20a0c0c0
  M7 #c04080c0
} {
  gui::set_display_controls "Layers/$layer" color $color
}

# CELLS AND MACRO NAMES
# A cell is under one pixel here and the viewer skips its outline, so the top's logic cells
# are shown as a highlight group. Memory names sit above the die edge, since the memories are
# too narrow to hold them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    gui::highlight_inst [$inst getName] 7
  } elseif {[$master isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set name [$inst getName]
    if {[regsub {\.u_mem$} $name "" wrapper]} {
      set y [expr {[$box yMax] / double($dbu) + 1.5}]
      add_label -position [list $x $y] -anchor "bottom center" -color white -size 10 $wrapper
    } else {
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      add_label -position [list $x $y] -anchor center -color white $name
    }
  }
}

# IMAGE
set die [$block getDieArea]
set margin 10.0
save_image -area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]] -resolution 0.3 $::env(PNG)
exit
