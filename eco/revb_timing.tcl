set platform $::env(FLOW_HOME)/platforms/asap7
source flow/hub/liberty.tcl
read_db $::env(TIMING_DB)
set tag $::env(TIMING_TAG)
set reports [file dirname $::env(TIMING_REPORT)]
file mkdir $reports
set ::mode $::env(TIMING_MODE)
set ::clock_tree_built 1

# PARASITICS
# Our own extraction of the routed layout, as in the base's final stage: the constraints
# first, then the SPEF at both corners, then both again, since the port budgets follow the
# registers' mean clock arrival on these parasitics.
read_sdc $::env(TIMING_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $reports/$tag.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(TIMING_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# FIGURES
proc worst_port_slack {ports direction delay corner} {
  set selected [get_ports $ports -filter "direction == $direction"]
  set to_from [expr {$direction eq "output" ? "-to" : "-from"}]
  set path [lindex [find_timing_paths $to_from $selected -path_delay $delay -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    error "timing $tag: no $delay path $to_from $ports"
  }
  return [get_property $path slack]
}

set lines {}
lappend lines [format "timing %s: setup at SS WNS %.1f ps, TNS %.1f ps; hold at FF WNS %.1f ps, TNS %.1f ps" $tag \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
foreach {label ports direction} {
    "delivery outputs"     {dlv0_* dlv1_*} output
    "delivery ready inputs" {dlv0_* dlv1_*} input
    "R inputs"             {axi_r*}        input
    "R ready output"       {axi_r*}        output} {
  lappend lines [format "timing %s: %-22s setup at SS %7.1f ps, hold at FF %7.1f ps" $tag $label \
    [worst_port_slack $ports $direction max slow] [worst_port_slack $ports $direction min fast]]
}
lappend lines [format "timing %s: slew violations %d, capacitance violations %d" $tag \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set out [open $::env(TIMING_REPORT) w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
report_checks -path_delay max -corner slow -to [get_ports {dlv0_* dlv1_*} -filter "direction == output"] \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_delivery_setup_ss.rpt
report_checks -path_delay max -corner slow -from [get_ports axi_r* -filter "direction == input"] \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_r_setup_ss.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -digits 1 > $reports/${tag}_setup_ss.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/${tag}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_electrical.rpt
