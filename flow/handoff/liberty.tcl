# LIBERTY OF ONE CORNER
set process [dict get {slow SS fast FF typical TT} $::env(HANDOFF_CORNER)]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The memories have a typical view only, and the slice one view per corner.
foreach library $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $library
}

# A min view writer times the slices by their late views on late paths and their early views on early ones.
foreach bound {max min} {
  set variable HANDOFF_[string toupper $bound]_LIBS
  if {[info exists ::env($variable)]} {
    foreach library $::env($variable) {
      read_liberty -$bound $library
    }
  }
}
