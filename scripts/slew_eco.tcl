# Slew and setup ECO list for a routed database. The driver of every pin whose slew on the
# extracted parasitics exceeds the threshold at the slow corner is to take its SLVT twin, which
# has the same footprint and pin shapes, so no wire changes; then the cells that setup repair by
# threshold voltage alone picks are added. This session only writes the list, because extraction
# drops the router's patches from the database in memory. The final stage applies it.
#
#   ECO_LIBERTY    the level's corner script
#   ECO_DB         routed database
#   ECO_SDC        the level's constraints
#   ECO_THRESHOLD  slew threshold in ps
#   ECO_LIST       list to write, one "instance master" a line
#   ECO_REPORT     the checker's report against the threshold
#   ECO_SETUP_MARGIN  setup margin in ps of the threshold-voltage repair
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(ECO_LIBERTY)
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_LIST)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# VIOLATORS
# Read back from the checker's own report against the threshold.
set threshold $::env(ECO_THRESHOLD)
set_max_transition $threshold [current_design]
report_check_types -max_slew -violators -corner slow > $::env(ECO_REPORT)
set names {}
set file [open $::env(ECO_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    lappend names $name
  }
}
close $file

# DRIVERS AND THEIR TWINS
set swaps [dict create]
set left {}
foreach name [lsort -unique $names] {
  set net "NULL"
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    lappend left "$name (no net)"
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    lappend left "$name (driven by a port)"
    continue
  }
  if {[dict exists $swaps [$driver getName]]} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [$db findMaster $twin] eq "NULL"} {
    lappend left "$name ([$driver getName] is $master, no SLVT twin)"
    continue
  }
  dict set swaps [$driver getName] $twin
  puts "slew ECO: $name, [$driver getName] $master -> $twin"
}

# SETUP
# With the slew swaps in place, the functional mode's setup misses at SS, within the margin, are
# repaired by threshold voltage alone, which keeps every footprint. The port budgets follow the
# registers' mean clock arrival, so the constraints and parasitics are read again first.
dict for {instance twin} $swaps {
  [$block findInst $instance] swapMaster [$db findMaster $twin]
}
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "setup ECO: before, setup WNS %.1f ps at SS" [worst_slack -corner slow -max]]
# Every cell on a path within the margin takes its SLVT twin, path by path, until no such path
# is left or no cell on them has a twin. repair_timing's own threshold-voltage move stops here
# in the global router's callback, since this session has no global route.
set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set setup_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $swaps [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
        $inst swapMaster [$db findMaster $twin]
        dict set swaps [$inst getName] $twin
        incr swapped
      }
    }
  }
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts [format "setup ECO: after, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d cells to SLVT" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] $setup_swaps]

set out [open $::env(ECO_LIST) w]
dict for {instance twin} $swaps {
  puts $out [list $instance $twin]
}
close $out
puts "slew ECO: [llength $names] pins over $threshold ps, [dict size $swaps] cells to swap with the setup ECO, [llength $left] left"
foreach entry $left {
  puts "slew ECO: left $entry"
}
