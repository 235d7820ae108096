if {![info exists ::mode]} {
  set ::mode func
}

# CLOCKS
set core_period [dict get {func 1111.0 shift 10000.0} $::mode]
set ring_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# CLOCK CROSSINGS
# core_clk and ring_clk are asynchronous. They meet only in the ring bridge's two
# FIFOs, whose Gray pointers and handshakes pass two-flop synchronizers. The bound
# of 1000 ps, under one core period, keeps the skew between the bits of a pointer
# below one capture cycle and lands every FIFO word before its pointer.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1000
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# RESETS
# Both reset pins are asynchronous: each asserts through the clear of its own
# synchronizer at the east end and is released two edges later in its domain. The
# bound keeps the pin's fall from reaching the port gates and the clears late.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 1000
# An asynchronous pin has no clock edge for a hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# TEST CONTROLS
# The implementation flow sets test_controls_free, so that it buffers the scan
# enable tree and times shift paths too. Sign-off holds the controls in each mode.
if {![info exists ::test_controls_free]} {
  set ::test_controls_free 0
}
set test_level [expr {$::mode eq "shift" ? 1 : 0}]
if {!$::test_controls_free} {
  # scan_en is 1 in shift, where the tester keeps the chains in scan, and tied low in func.
  set_case_analysis $test_level [get_ports scan_en]
  # test_mode is high throughout a test and tied low in func.
  set_case_analysis $test_level [get_ports test_mode]
  # The tester holds both reset pins released while it shifts. test_mode bypasses the
  # synchronizers, so a pin left free would run straight through to the port gates.
  if {$::mode eq "shift"} {
    set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
  }
  # With scan_en low the scan muxes never select SI, and the scan inputs feed nothing else.
  # The kit's scan flops carry unconditional SI checks that case analysis leaves timed, so
  # the scan inputs are false in func. The testbench flags scan_en high in any functional run.
  if {$::mode eq "func"} {
    set_false_path -from [get_ports scan_in*]
  }
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's SRAMs have a typical view only, so their delays carry 10% each way.
# They are loaded only when the hub is timed flat, with the slices' netlists.
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# The slice's timing view holds one table for each output arc, written without the slice's own
# derates. With the early derate of 0.95, a slice's clock-to-output on the routed top read 18 ps
# over flat timing's at SS (338 ps against 320 ps), which hid hold misses at the completion
# queues. The slices' early arcs carry 0.90 instead, which gives 320 ps. They are derated only
# where the slices are timed on their views.
set slices [get_cells -quiet -filter "ref_name == irt_slice" u_slice*]
if {[llength $slices] && [llength [get_lib_cells -quiet */irt_slice]]} {
  set_timing_derate -early -cell_delay 0.90 $slices
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# PORT BUDGETS
# The share of the period that the outside takes, on every port of an interface in
# both directions. The specification sets none for the test ports, which get 40%.
# Every chain shifts on core_clk but the last, the ring stop's chain, which shifts on ring_clk.
source /opt/signoff/sdc.tcl
# Flat timing (scripts/flat_timing.tcl) loads the slices' netlists, whose registers would move
# the mean (425.1 ps against the top's 467.7 ps at FF on build/hub_fb6). It names, in
# port_reference(CLOCK), the register that the top's own sign-off run took as its reference, so
# that both analyses time the ports against the same clock pin. Every other reader leaves it unset.
foreach clock {core_clk ring_clk} {
  if {[info exists ::port_reference($clock)]} {
    set outside($clock) [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  } else {
    set outside($clock) [at_mean_arrival $clock]
  }
}

set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ring_chains [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]

foreach {ports clock share} [list \
    {ing0_* ing1_*}        core_clk 0.40 \
    {cpl0_* cpl1_*}        core_clk 0.38 \
    {axi_ar*}              core_clk 0.45 \
    {axi_r*}               core_clk 0.42 \
    {dlv0_* dlv1_*}        core_clk 0.40 \
    {ring_in_* ring_out_*} ring_clk 0.45 \
    {scan_en test_mode}    core_clk 0.40 \
    $core_chains           core_clk 0.40 \
    $ring_chains           ring_clk 0.40] {
  set budget [expr {$share * [get_property [get_clocks $clock] period]}]
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside($clock) -max $budget $inputs
    set_input_delay {*}$outside($clock) -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside($clock) -max $budget $outputs
    set_output_delay {*}$outside($clock) -min 0 $outputs
  }
}
