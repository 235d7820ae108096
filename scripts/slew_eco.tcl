# Slew ECO list for a routed database: the driver of every pin whose slew on the extracted
# parasitics exceeds the threshold at the slow corner is to take its SLVT twin, which has the
# same footprint and pin shapes, so no wire changes. This session only writes the list, because
# extraction drops the router's patches from the database in memory. The final stage applies it.
#
#   ECO_LIBERTY    the level's corner script
#   ECO_DB         routed database
#   ECO_SDC        the level's constraints
#   ECO_THRESHOLD  slew threshold in ps
#   ECO_LIST       list to write, one "instance master" a line
#   ECO_REPORT     the checker's report against the threshold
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

set out [open $::env(ECO_LIST) w]
dict for {instance twin} $swaps {
  puts $out [list $instance $twin]
}
close $out
puts "slew ECO: [llength $names] pins over $threshold ps, [dict size $swaps] drivers to swap, [llength $left] left"
foreach entry $left {
  puts "slew ECO: left $entry"
}
