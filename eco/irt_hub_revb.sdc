if {![info exists ::mode]} {
  set ::mode func_revb
}

# BASE CONSTRAINTS
# The base file knows the modes func and shift. func_revb is read as func, and the two
# interfaces whose budgets revision B changes are set again below.
set revision_mode $::mode
if {$::mode eq "func_revb"} {
  set ::mode func
}
source flow/constraints/irt_hub.sdc
set ::mode $revision_mode

# PORT BUDGETS, revision B
# The R channel takes 52% and delivery 50% of the core period, in both directions like every
# other interface. A second set_input_delay or set_output_delay on a port replaces the base value.
if {$::mode eq "func_revb"} {
  foreach {ports share} {
      {axi_r*}        0.52
      {dlv0_* dlv1_*} 0.50} {
    set budget [expr {$share * [get_property [get_clocks core_clk] period]}]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set_input_delay {*}$outside(core_clk) -max $budget $inputs
    set_input_delay {*}$outside(core_clk) -min 0 $inputs
    set_output_delay {*}$outside(core_clk) -max $budget $outputs
    set_output_delay {*}$outside(core_clk) -min 0 $outputs
  }
}
