# Flat timing of the hub with every slice copy, at one corner and in one mode.
# Run: sta -no_init -exit scripts/flat_timing.tcl, with the environment below.

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "FLAT FAIL: cannot read $path"
    exit 1
  }
  return $path
}

set corner [required FLAT_CORNER]
set ::mode [required FLAT_MODE]
set hub_netlist [readable [required HUB_NETLIST]]
set hub_spef [readable [required HUB_SPEF]]
set slice_netlist [readable [required SLICE_NETLIST]]
set slice_spef [readable [required SLICE_SPEF]]
set hub_sdc [readable [required HUB_SDC]]
set hub_run_sdc [readable [required HUB_RUN_SDC]]
set report [required FLAT_REPORT]
set slices 8

# REFERENCE REGISTERS
# The top's sign-off run times the slices by their views, so the registers' mean clock arrival
# that its port budgets count from is the hub's own registers'. Flat, the slices' registers
# would join that mean. The clock pin that the top's run took as each clock's reference, read
# from the constraints that it wrote for this mode and corner, is given to the hub's SDC.
set file [open $hub_run_sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {[info exists ::port_reference($clock)] && $::port_reference($clock) ne $pin} {
      puts "FLAT FAIL: $hub_run_sdc names two reference pins for $clock"
      exit 1
    }
    set ::port_reference($clock) $pin
  }
}
close $file
foreach clock {core_clk ring_clk} {
  if {![info exists ::port_reference($clock)]} {
    puts "FLAT FAIL: $hub_run_sdc names no reference pin for $clock"
    exit 1
  }
  puts "flat: $clock ports against $::port_reference($clock)"
}

if {![dict exists {SS SS FF FF} $corner]} {
  puts "FLAT FAIL: corner $corner is neither SS nor FF"
  exit 1
}

# LIBERTY
# One corner a session, so that no view mixes the corners' delays.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [readable $platform/lib/NLDM/asap7sc7p5t_$file]
  }
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
  read_liberty [readable $platform/lib/NLDM/$sram.lib]
}

# NETLISTS AND PARASITICS
read_verilog $slice_netlist
read_verilog $hub_netlist
link_design irt_hub

set copies [get_cells -quiet -filter "ref_name == irt_slice" *]
if {[llength $copies] != $slices} {
  puts "FLAT FAIL: found [llength $copies] slice instances, expected $slices"
  exit 1
}
read_spef $hub_spef
for {set slice 0} {$slice < $slices} {incr slice} {
  read_spef -path u_slice$slice $slice_spef
}

# CONSTRAINTS
# The hub's SDC holds the SRAM derates when the slices' cells are loaded.
# The port budgets refer to the registers' mean clock arrival, which the constraints can only
# find once the clocks are propagated, so they are read a second time.
read_sdc $hub_sdc
set_propagated_clock [all_clocks]
read_sdc $hub_sdc
set_propagated_clock [all_clocks]

# REPORTS
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report.electrical.rpt

set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set line [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %s" \
            $::mode $corner $setup $setup_tns $hold $hold_tns $verdict]
puts $line
set out [open $report w]
puts $out $line
close $out
exit [expr {$verdict eq "PASS" ? 0 : 1}]
