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
# views time setup at the most and hold at the least. The data groups' most is the top's transition rule of
# 168 ps, which the top's SDC sets on every net at every corner (the specification, section Clocks and
# timing), so that the contract follows a design rule rather than the slowest edge that one layout gave. The
# least is a floor below every edge that the top gives. The clock keeps its measured range, 10% below its
# sharpest edge, so that each slice's clock latency in the views stays near the flat figure.
set slice_transition_rule 168
set slice_transitions [list \
  clk         {slow {45 105} typical {35 95} fast {30 95}} \
  rst_n       [list slow [list 8 $slice_transition_rule] typical [list 5 $slice_transition_rule] fast [list 4 $slice_transition_rule]] \
]
foreach group {desc cfg evt mbist scan_mode scan_en scan_in} {
  dict set slice_transitions $group [dict get $slice_transitions rst_n]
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
