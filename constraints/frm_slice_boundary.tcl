# SLICE INPUT GROUPS
# Every input of the slice is in one group, by its name without a bus index.
set slice_pin_groups {
  clk         {clk}
  rst_n       {rst_n}
  desc        {desc_valid desc_op desc_data}
  cfg         {cfg_params cfg_port}
  evt         {evt_ready}
  mbist       {mbist_start}
  scan_mode   {scan_mode}
  scan_en     {scan_en}
  scan_in     {scan_in}
}

# INPUT TRANSITIONS
# The least and the most transition in ps that the top gives a slice input, by group and corner. A mode's
# views time setup at the most and hold at the least. Each most is the slowest edge of its group on any slice
# of run T24 plus 10%, in steps of 5 ps and at most the kit's limit of 320 ps. The least is a floor below
# every edge that the top gives, and for clk 10% below the sharpest edge of the top's tree, taken on run T32's
# sixth round (29.2 ps at SS, 24.0 at TT, 21.8 at FF, each a BUFx12 beside the pin) and rounded down to 5 ps,
# so that each slice's clock latency in the views stays near the flat figure.
set slice_transitions {
  clk         {slow {25 105} typical {20 95} fast {15 95}}
  rst_n       {slow {8 305} typical {5 265} fast {4 245}}
  desc        {slow {8 320} typical {5 230} fast {4 165}}
  cfg         {slow {8 260} typical {5 215} fast {4 195}}
  evt         {slow {8 210} typical {5 145} fast {4 120}}
  mbist       {slow {8 280} typical {5 220} fast {4 195}}
  scan_mode   {slow {8 315} typical {5 240} fast {4 205}}
  scan_en     {slow {8 30} typical {5 20} fast {4 15}}
  scan_in     {slow {8 245} typical {5 175} fast {4 145}}
}

proc slice_pin_group {name} {
  regsub {\[[0-9]+\]$} $name "" base
  foreach {group bases} $::slice_pin_groups {
    if {$base in $bases} { return $group }
  }
  return ""
}

proc slice_transition {group corner} {
  return [dict get $::slice_transitions $group $corner]
}

# Each input of the slice at its group's edges, for a view of the given corner
proc slice_input_transitions {corner} {
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set group [slice_pin_group $name]
    if {$group eq ""} {
      error "slice input $name is in no group of the boundary contract"
    }
    lassign [slice_transition $group $corner] least most
    set_input_transition -min $least $port
    set_input_transition -max $most $port
  }
}
