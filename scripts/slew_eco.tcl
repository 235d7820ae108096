# Setup and slew ECO list for a routed database, by SLVT twins, which have the same footprint and
# pin shapes, so no wire changes. Every cell on a functional path within the setup margin at SS
# that has room for hold takes its twin first. Then the driver of every pin whose slew exceeds the threshold at SS or FF
# takes its twin, in rounds, since a swapped cell loads its own driver more. This session only
# writes the list, because extraction drops the router's patches from the database in memory.
# The final stage applies it.
#
#   ECO_LIBERTY       the level's corner script
#   ECO_DB            routed database
#   ECO_SDC           the level's constraints
#   ECO_THRESHOLD     slew threshold in ps
#   ECO_SETUP_MARGIN  setup margin in ps
#   ECO_LIST          list to write, one "instance master" a line
#   ECO_REPORT        the checker's slew report against the threshold, last round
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
# The port budgets follow the registers' mean clock arrival, so the constraints and parasitics
# are read again.
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

set swaps [dict create]
proc twin_of {inst} {
  # Revision B holds the clock tree's cells as dont_touch.
  if {[$inst isDoNotTouch]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [$::db findMaster $twin] ne "NULL"} {
    return $twin
  }
  return ""
}
proc swap {inst twin} {
  $inst swapMaster [$::db findMaster $twin]
  dict set ::swaps [$inst getName] $twin
}

# SETUP
# A cell that also lies on a path within 15 ps of hold keeps its threshold voltage, because the
# inputs that meet a clock gate's enable late also reach registers whose hold is tight.
set hold_floor 15.0
proc hold_room {inst} {
  set room 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $room} {
      set room $slack
    }
  }
  return $room
}
puts [format "setup ECO: before, setup WNS %.1f ps at SS" [worst_slack -corner slow -max]]
set margin $::env(ECO_SETUP_MARGIN)
set setup_swaps 0
for {set round 0} {$round < 10} {incr round} {
  # The cells are gathered before any swap, since a swap retimes the design under the paths.
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL"} {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set candidates {}
  dict for {name inst} $cells {
    set twin [twin_of $inst]
    if {$twin ne "" && [hold_room $inst] > $hold_floor} {
      lappend candidates $inst $twin
    }
  }
  set swapped 0
  foreach {inst twin} $candidates {
    swap $inst $twin
    incr swapped
  }
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts [format "setup ECO: after, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d cells to SLVT" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] $setup_swaps]

# SLEW
# Violators are read back from the checker's own report against the threshold.
set threshold $::env(ECO_THRESHOLD)
set_max_transition $threshold [current_design]
set slew_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set names {}
  file delete $::env(ECO_REPORT)
  foreach corner {slow fast} {
    report_check_types -max_slew -violators -corner $corner >> $::env(ECO_REPORT)
  }
  set file [open $::env(ECO_REPORT)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  set names [lsort -unique $names]

  set left {}
  set swapped 0
  foreach name $names {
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
    set twin [twin_of $driver]
    if {$twin eq ""} {
      lappend left "$name ([$driver getName] is [[$driver getMaster] getName], no SLVT twin)"
      continue
    }
    swap $driver $twin
    incr swapped
  }
  incr slew_swaps $swapped
  puts "slew ECO round $round: [llength $names] pins over $threshold ps at SS or FF, $swapped drivers swapped"
  if {$swapped == 0} {
    break
  }
}

set out [open $::env(ECO_LIST) w]
dict for {instance twin} $swaps {
  puts $out [list $instance $twin]
}
close $out
puts "ECO: $setup_swaps cells for setup, $slew_swaps drivers for slew, [llength $left] pins left over $threshold ps"
foreach entry $left {
  puts "slew ECO: left $entry"
}
puts [format "ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
