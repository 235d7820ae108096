# Timing ECO on a routed database, for either level.
#
# The routed database is extracted, timing is repaired on those parasitics (setup at SS, then
# hold at FF with the delay cells freed), only new and resized cells are legalized, the wires
# of every net whose pins changed are taken off, and the router finishes those nets
# incrementally. Fill comes after, in the final stage.
#
#   ECO_LIBERTY        the level's corner script (defines slow and fast, sets $platform)
#   ECO_DB_IN          routed database
#   ECO_DB_OUT         database written after the ECO
#   ECO_SDC            the level's constraints (read with ::clock_tree_built set)
#   ECO_LAYERS         routing layers, as M2-M5
#   ECO_SETUP_MARGIN   setup margin in ps
#   ECO_HOLD_MARGIN    hold margin in ps
#   ECO_REPORTS        folder for the reports
#   ECO_TAG            prefix of the report names
#   ECO_DONT_USE       cells that repair may not use
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(ECO_LIBERTY)
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
set tag $::env(ECO_TAG)
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
source $platform/setRC.tcl

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# The port budgets are referred to the registers' mean clock arrival, so the constraints are
# read again once the parasitics are in, and the parasitics once more after them, since a load
# set after the SPEF is timed wrongly until the SPEF is read again.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(ECO_SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# PARASITICS OF THE ROUTED DATABASE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_DB_OUT)]_before.spef
write_spef $spef
read_parasitics $spef

# Functional mode, as sign-off times it: the test controls are held at 0.
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls
report_corners "Before the ECO"

# STATE BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# REPAIR
# The test controls are left free, so that shift paths get hold repair too.
unset_case_analysis $test_controls
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer,vt_swap" -skip_last_gasp
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $delay_cells

# LEGALIZE ONLY WHAT CHANGED
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells"

# WIRES OF THE CHANGED NETS
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires taken off [dict size $nets] nets ($destroyed had wires)"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
check_antennas -report_file $reports/${tag}_antennas.rpt
write_db $::env(ECO_DB_OUT)

# TIMING AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_DB_OUT)]_after.spef
write_spef $spef
read_parasitics $spef
set_case_analysis 0 $test_controls
report_corners "After the ECO"
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} -digits 1 \
  > $reports/${tag}_setup_ss.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/${tag}_hold_ff.rpt
