set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HUB_BUILD)
file mkdir $build/reports

read_db $build/5_4_clock_eco.odb
source flow/hub/liberty.tcl

# SLEW ECO
# The list from scripts/slew_eco.tcl, made on this database's extracted parasitics: each driver
# of a pin within 5 ps of the 200 ps slew limit takes its SLVT twin.
set swaps [open $build/5_4_slew_eco.txt]
foreach line [split [string trim [read $swaps]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line instance twin
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
    error "slew ECO: cannot give $instance the master $twin"
  }
  puts "slew ECO: $instance -> $twin"
}
close $swaps

# FILL
# Fill only: decap cells placed after routing can break spacing to the wires. Each threshold
# voltage has its own fillers, because a gap takes the implant of its row.
set fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fillers

# SUPPLY PINS
# global_connect passes over dont_touch cells, and the clock-net repair holds its repeaters so,
# which left their supply pins on no net (sign-off's grid check and drop analysis at 14c1772).
# Every held cell is released for the connection and held again, and no supply pin may be left
# unconnected.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating] > 0} {
  error "final: [llength $floating] supply pins on no net: [lrange $floating 0 9]"
}
puts "final: [llength $held] dont_touch cells connected to the supplies with the rest"
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules, which serves both corners. The constraints go in
# first, because a load set after the SPEF is timed wrongly until it is read again.
set ::clock_tree_built 1
read_sdc $::env(HUB_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
# The port budgets are referred to the registers' mean clock arrival, so the constraints are read
# again on the extracted parasitics, and the parasitics once more after them.
read_sdc $::env(HUB_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# REPORTS
# Functional mode, as sign-off times it. The slices are their timing views here; flat timing
# reads their netlists and parasitics instead.
source scripts/clock_report.tcl
clock_report [slice_insertion $::env(SLICE_VIEWS)]
foreach corner {slow fast} {
  puts [format "Final at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
set reports $build/reports
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_setup_ss.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/6_final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area

# PICTURE
save_image -width 960 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final.png
file mkdir runs
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/irt_hub_route.png
