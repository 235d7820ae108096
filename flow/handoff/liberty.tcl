set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string toupper $::env(HANDOFF_CORNER)]

# CELLS AT THE CORNER
source $platform/liberty_suppressions.tcl
foreach vt {L SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}

# MACROS
# A top reads its slices' views of the same corner. The SRAMs have one typical view, which
# stands in at every corner with the SDC's 10% derate.
if {$::env(HANDOFF_SLICE_VIEWS) ne ""} {
  read_liberty $::env(HANDOFF_SLICE_VIEWS)/irt_slice_[string tolower $corner].lib
} else {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
}
