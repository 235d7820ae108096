set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HUB_BUILD)
file mkdir $build/reports

read_db $build/4_1_cts_tree.odb
source flow/hub/liberty.tcl
read_sdc $::env(HUB_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# FREE REGISTER TREE
clock_tree_synthesis -clk_nets core_clk_free -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -no_insertion_delay

# FAR SINKS
# The builder clusters leaves by load alone, and one leaf took a register 100 um east of its other
# five sinks, whose clock pin then saw 94 ps of slew at TT. Holding the clusters to 50 um across
# instead spread the registers' arrivals from 72 to 123 ps. So a sink over 40 um from its leaf
# buffer moves to the nearest leaf of the same tree within 40 um. Sinks with no such leaf get a
# copy of their leaf buffer on the same parent net, one for each group of sinks within 20 um. A
# single copy at the centre of far sinks that lay apart clocked them 57 ps from the rest.
set far_limit [dbu 40.0]
set group_limit [dbu 20.0]
set leaf_load_limit 20

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} {
    set leaf [leaf_driver $net]
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
      dict lappend leaves $tree $net
    }
  }
}

set moved 0
set copies 0
dict for {tree nets} $leaves {
  foreach net $nets {
    set leaf [leaf_driver $net]
    set leaf_place [$leaf getLocation]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [distance [[$iterm getInst] getLocation] $leaf_place] > $far_limit} {
        lappend far $iterm
      }
    }
    set alone {}
    foreach iterm $far {
      set place [[$iterm getInst] getLocation]
      set best ""
      set best_distance $far_limit
      foreach other $nets {
        if {$other eq $net || [llength [$other getITerms]] > $leaf_load_limit} {
          continue
        }
        set other_distance [distance [[leaf_driver $other] getLocation] $place]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        lappend alone $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
    while {[llength $alone] > 0} {
      set first [[[lindex $alone 0] getInst] getLocation]
      set group {}
      set rest {}
      foreach iterm $alone {
        if {[distance [[$iterm getInst] getLocation] $first] <= $group_limit} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set alone $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set copy [odb::dbInst_create $block [$leaf getMaster] clock_far_$copies]
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      set copy_net [odb::dbNet_create $block clock_far_${copies}_clock]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
  }
}
puts "far sinks: $moved moved to a nearer leaf, $copies leaf copies"

# SLICE INSERTION DELAY
source scripts/clock_report.tcl
set slice_delays [slice_insertion $::env(SLICE_VIEWS)]
set insertion [dict get $slice_delays slow]
puts "slice insertion delay $slice_delays ps"

# SPINE GEOMETRY
set row_low [expr {2**31}]
set row_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [expr {min($row_low, [$box yMin])}]
  set row_high [expr {max($row_high, [$box yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set die_width [[$block getDieArea] dx]
set trunk_y [expr {$row_low + (($row_high - $row_low) / 2 / $row_height + 12) * $row_height}]
set slice_width [[$db findMaster irt_slice] getWidth]
set slice_pitch 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice_pitch [expr {max($slice_pitch, [lindex [$inst getLocation] 0])}]
  }
}
set slice_pitch [expr {$slice_pitch / 3}]

set core_net [[$block findBTerm core_clk] getNet]
set free_root [$block findInst clock_free_root]
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root [$iterm getInst]
  }
}
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column [expr {int(([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 / $slice_pitch)}]
    dict lappend slice_pins $column [$inst findITerm core_clk]
  }
}

# SLICE TRUNK
# The clock runs west from the east pin along the spine as a chain of buffers about 72 um
# apart, with a tap for each column that drives the column's two slice pins. The trunk sits in
# the upper half of the spine, clear of the revision B reserve and the monitor keep-out.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]

set taps [list \
  {} [expr {$die_width - [dbu 22.0]}] \
  3  [expr {3 * $slice_pitch + $slice_width / 2}] \
  {} [expr {(5 * $slice_pitch + $slice_width) / 2}] \
  2  [expr {2 * $slice_pitch + $slice_width / 2}] \
  {} [expr {(3 * $slice_pitch + $slice_width) / 2}] \
  1  [expr {$slice_pitch + $slice_width / 2}] \
  {} [expr {($slice_pitch + $slice_width) / 2}] \
  0  [expr {$slice_width / 2}]]

proc add_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set feed $core_net
set node 0
set root_x [lindex [$tree_root getLocation] 0]
set root_feed ""
set nearest [expr {2**31}]
foreach {column x} $taps {
  set feed [add_buffer $block $trunk_master clock_trunk_$node $x $trunk_y $feed]
  if {abs($x - $root_x) < $nearest} {
    set nearest [expr {abs($x - $root_x)}]
    set root_feed $feed
  }
  if {$column ne ""} {
    set tap [add_buffer $block $tap_master clock_slices$column [expr {$x + [dbu 2.16]}] \
      [expr {$trunk_y - $row_height}] $feed]
    foreach iterm [dict get $slice_pins $column] {
      $iterm connect $tap
    }
  }
  incr node
}

# The gate tree's root hangs on the trunk buffer nearest to it. On the port's own net, 340 um
# long and driven by the port's BUFx2, it saw about 250 ps of wire delay at SS.
set root_input [$tree_root findITerm A]
$root_input disconnect
$root_input connect $root_feed
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(HUB_SDC)
clock_report $slice_delays

# FREE REGISTERS
# The free registers are brought to the gated registers' mean at SS by a chain of pads ahead
# of their tree's root.
source flow/hub/clock_pads.tcl

proc behind_gate {iterm} {
  return [expr {[gate_of $iterm] ne ""}]
}

proc register_means {} {
  set sums {0 0.0 1 0.0}
  set counts {0 0 1 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set gated [behind_gate [sta::sta_to_db_pin $pin]]
    dict set sums $gated [expr {[dict get $sums $gated] + [dict get $corners slow] * 1e12}]
    dict incr counts $gated
  }
  return [list [expr {[dict get $sums 0] / [dict get $counts 0]}] [expr {[dict get $sums 1] / [dict get $counts 1]}]]
}

# A BUFx4f pad adds about 17 ps at SS.
set pad_master [$db findMaster BUFx4f_ASAP7_75t_L]
set pad_delay 17.0
set pads 0

# GATE BALANCE
# The builder balances each gate's registers on their own, and a gate with a large bank sits one
# or two buffer levels deeper than a small one, so the banks' means spread over about 80 ps at SS.
# Each bank takes pads ahead of its gate's clock pin, up to the latest bank or to 60 ps after the
# median bank, and a bank later than that takes a stronger gate. The register tree is delayed at
# its root to meet the west slices anyway, so the pads cost little insertion delay.
proc gate_banks {} {
  set banks [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set gate [gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} {
      dict lappend banks [$gate getName] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $banks
}

set gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_pads 0
set gate_sizes 0
for {set round 0} {$round < 3} {incr round} {
  set means [dict map {name values} [gate_banks] {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set sorted [lsort -real [dict values $means]]
  set target [expr {min([lindex $sorted end], [lindex $sorted [expr {[llength $sorted] / 2}]] + 60.0)}]
  set changes 0
  dict for {name mean} $means {
    set gate [$block findInst $name]
    if {$mean > $target + 8.0} {
      set step [lsearch -exact $gate_masters [[$gate getMaster] getName]]
      if {$step >= 0 && $step < [llength $gate_masters] - 1} {
        $gate swapMaster [$db findMaster [lindex $gate_masters [expr {$step + 1}]]]
        incr gate_sizes
        incr changes
      }
      continue
    }
    for {set index 0} {$index < int(round(($target - $mean) / $pad_delay))} {incr index} {
      pad_pin $block $pad_master [$gate findITerm CLK]
      incr gate_pads
      incr changes
    }
  }
  puts [format "gate balance round %d: %d banks from %.1f to %.1f ps, target %.1f ps, %d changes" \
    $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $changes]
  if {$changes == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "gate balance: $gate_pads pads, $gate_sizes gates resized"
incr pads $gate_pads
for {set round 0} {$round < 3} {incr round} {
  lassign [register_means] free gated
  set count [expr {int(round(($gated - $free) / $pad_delay))}]
  puts [format "free registers round %d: mean %.1f ps, gated %.1f ps, %d pads" $round $free $gated $count]
  if {$count < 1} {
    break
  }
  set driver $free_root
  for {set index 0} {$index < $count} {incr index} {
    set driver [add_pad $block $pad_master $driver]
    incr pads
  }
  detailed_placement
  estimate_parasitics -placement
}

# BALANCE
# The slice pins of each column are brought to the registers' mean arrival at SS less the
# slice's insertion delay, by buffers ahead of the column's tap. Where a column cannot be that
# early, the whole register tree is delayed at its root instead.
set means [column_means $block slow]
set late 0.0
foreach column {0 1 2 3} {
  set late [expr {max($late, [dict get $means $column] + $insertion - [dict get $means registers])}]
}
set target [expr {[dict get $means registers] + $late}]
for {set round 0} {$round < 5} {incr round} {
  set added 0
  dict for {name mean} $means {
    set goal [expr {$name eq "registers" ? $target : $target - $insertion}]
    puts [format "round %d: %-9s mean %6.1f ps, goal %6.1f ps" $round $name $mean $goal]
    set driver [expr {$name eq "registers" ? $tree_root : [$block findInst clock_slices$name]}]
    for {set index 0} {$index < int(round(($goal - $mean) / $pad_delay))} {incr index} {
      set driver [add_pad $block $pad_master $driver]
      incr pads
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [column_means $block slow]
}
puts "clock pads: $pads"
write_db $build/4_2_cts_balanced.odb
clock_report $slice_delays
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# The port budgets are referred to the registers' mean arrival, which the pads have just moved,
# so the SDC is read again before repair.
source $::env(HUB_SDC)

# The platform bars the HB delay cells (*xp*), which give several times the delay of a buffer for
# their area, so they are freed for hold repair alone.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin 10
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
unset_case_analysis $test_controls
repair_timing -hold -hold_margin 5
set_case_analysis 0 $test_controls
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
write_db $build/4_cts.odb

# REPORTS
estimate_parasitics -placement
clock_report $slice_delays
set report $build/reports/4_cts.rpt
file delete $report
report_clock_skew >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
