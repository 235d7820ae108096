source [file dirname [info script]]/liberty.tcl

# DESIGN
read_db $::env(SLICE_BUILD)/5_3_route_eco.odb
set reports $::env(SLICE_BUILD)/reports

# SETUP AND SLEW ECO
# The list from scripts/slew_eco.tcl, made on this database's extracted parasitics: cells on
# paths within 5 ps of setup, and drivers of pins within 5 ps of the 200 ps slew limit, take
# their SLVT twins.
set swaps [open $::env(SLICE_BUILD)/5_3_slew_eco.txt]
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

# M4 STRAP ENDS
# pdngen ends an M4 strap flush with its last via to an M5 strap, where the via then has M4
# enclosure on one side only (V4.M4.EN.1 in the deck, 16 markers). Those end vias are taken out
# where the strap keeps a via inside its ends. A strap that has vias at its ends only is taken
# out with them: with its end vias gone, six such straps were cut off from the grid.
set end_vias 0
set lone_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M4"} {
        lappend vias $box
      }
    }
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
        lappend straps $box
      }
    }
    foreach strap $straps {
      set ends {}
      set inner 0
      foreach via $vias {
        if {[info exists gone($via)]} {
          continue
        }
        if {[$via yMin] >= [$strap yMax] || [$via yMax] <= [$strap yMin] ||
            [$via xMin] >= [$strap xMax] || [$via xMax] <= [$strap xMin]} {
          continue
        }
        if {[$via xMin] <= [$strap xMin] || [$via xMax] >= [$strap xMax]} {
          lappend ends $via
        } else {
          incr inner
        }
      }
      foreach via $ends {
        set gone($via) 1
        odb::dbSBox_destroy $via
        incr end_vias
      }
      if {$inner == 0 && [llength $ends] > 0} {
        odb::dbSBox_destroy $strap
        incr lone_straps
      }
    }
  }
}
puts "M4 strap ends: $end_vias vias and $lone_straps straps with no inner via taken out"

# FILL
# Fill only: decap cells placed after routing can break spacing to the wires. Each
# threshold voltage has its own fillers, because a gap takes the implant of its row.
set fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(SLICE_BUILD)/6_final.odb
write_def $::env(SLICE_BUILD)/6_final.def
set physical_only [concat $fillers TAPCELL_ASAP7_75t_L]
write_verilog -remove_cells $physical_only $::env(SLICE_BUILD)/6_final.v

# PARASITICS
# The kit has one set of extraction rules, which serves both corners. The constraints
# go in first, because a load set after the SPEF is timed wrongly until it is read again.
set clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SLICE_BUILD)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLICE_BUILD)/6_final.spef
}
# The port budgets are referred to the registers' mean clock arrival, so the constraints are
# read again on the extracted parasitics, and the parasitics once more after them.
read_sdc $::env(SLICE_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLICE_BUILD)/6_final.spef
}

# TIMING
# Functional mode, as sign-off times it.
foreach corner {slow fast} {
  puts [format "Final at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} -digits 1 \
  > $reports/6_final_setup_ss.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/6_final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew > $reports/6_final_skew.rpt
report_design_area

# PICTURE
save_image -width 960 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final.png
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(SLICE_RUNS)/irt_slice_route.png
