source [file dirname [info script]]/liberty.tcl

# DESIGN
read_db $::env(SLICE_BUILD)/5_2_route.odb
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports

# PARASITICS
# Extracted from the routed wires in a session of their own (flow/hub/extract.tcl), because
# extraction drops the router's patches from the database in memory. The flow keeps the test
# controls free, so the shift paths between scan flip-flops are timed with the functional ones.
set clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set spef $::env(SLICE_BUILD)/5_3_route_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SLICE_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

foreach corner {slow fast} {
  puts [format "route ECO before at %s: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
    [total_negative_slack -corner $corner -min]]
}
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/5_3_route_eco_before_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_route_eco_before_electrical.rpt

# STATE BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The tree is finished, so no clock net is touched.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# The global router works on the slice's layers, without the global route stage's adjustment:
# here every other net's routed wires stand as usage already, and with the adjustment of 0.25 on
# top the incremental route took net5933 of run K's slice from 162 um of guides to 271 um round
# the datapath's dense spot, and its loads from 99 to 283 ps on the route's estimate.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.0
global_route -start_incremental

# LONG WIRES
# Over the limit on the routed database, the wire sets the slew, not its driver: BUFx10 and
# BUFx6f SLVT drivers read up to 208 ps at FF on their far loads, which repair_design on the
# same parasitics left. Each input within 2 ps of the limit at SS or FF takes a repeater (see
# below). Within 10 ps gave 45 repeaters, which crowded one spot of the datapath so that the
# route kept three M3 spacing violations to the supply.
set slew_report $reports/5_3_route_eco_long_wires.rpt
set_max_transition 198 [current_design]
file delete $slew_report
foreach corner {slow fast} {
  report_check_types -max_slew -violators -corner $corner >> $slew_report
}
set_max_transition 200 [current_design]
set file [open $slew_report]
set long_loads [dict create]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_property $pin direction] eq "input"} {
    dict set long_loads $name $pin
  }
}
close $file

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The loads over the limit are taken net by net, and those of one net within 10 um of each
# other share one repeater at their centre, which drives them alone. With a repeater for each
# load, halfway to its driver, a BUFx6f's net took 14 and a BUFx10's 11 on run K's slice: the
# halfway points of loads spread round a far driver lie twice as close as the loads, and seven
# repeaters stood in one 5 um square of the datapath, where the ECO route kept four violations
# through three attempts. One repeater for each group halfway to the driver stretched the
# driver's own net from 23 to 32 fF and left its other loads at up to 311 ps
# (runs/slice_route.rst).
set long_nets [dict create]
dict for {load_name load} $long_loads {
  dict lappend long_nets [get_full_name [get_nets -of_objects $load]] $load
}
set repeaters 0
dict for {net_name loads} $long_nets {
  set net [get_nets $net_name]
  if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
    puts "route ECO: $net_name is a clock net, left"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "route ECO: no single driver on $net_name, left"
    continue
  }
  lassign [pin_xy $driver] x y
  set groups {}
  foreach load $loads {
    lassign [pin_xy $load] load_x load_y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {abs($group_x - $load_x) + abs($group_y - $load_y) <= [ord::microns_to_dbu 10.0]} {
        lappend members $load
        lset groups $i [list $group_x $group_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $load_x $load_y [list $load]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach load $members {
      lassign [pin_xy $load] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    set cell_name long_wire_$repeaters
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0] -load_pins $members \
      -location [list [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    incr repeaters
  }
}
puts "route ECO: $repeaters repeaters on long wires"

# SLEW AND CAPACITANCE
# Drivers too weak for their loads, such as a NAND2x1 that read 229 ps on its five loads at SS,
# already SLVT, so the final stage's swap could not help it. The nets that this step and the
# repeaters split are estimated from the layer values.
source $platform/setRC.tcl
set_dont_use $::env(SLICE_DONT_USE)
repair_design -slew_margin 5 -cap_margin 5

# HOLD ON THE CAPTURE BRANCH
# The global route's hold repair can leave a scan path short where the two registers sit on
# leaves of different insertion delay (valid_bits.lines[767] to lines[765] read -15.3 ps at FF
# after both passes). A miss within the margin gets delay cells on the endpoint's own branch of
# its net, so the driver's other loads keep their timing. An endpoint takes at most six cells,
# and none where its setup slack at SS would fall under the floor.
set delay_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells [lmap master $delay_masters {string cat */ $master}]]
set hold_margin 6.0
set setup_floor 5.0
set hold_cells 0
set hold_skipped {}

proc hold_misses {margin} {
  set pins [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 2000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

proc pin_slack {pin kind} {
  set slack [get_property $pin $kind]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

for {set round 0} {$round < 6} {incr round} {
  set misses [hold_misses $hold_margin]
  puts "route ECO hold round $round: [llength $misses] endpoints under $hold_margin ps"
  if {[llength $misses] == 0} {
    break
  }
  set added 0
  foreach pin $misses {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      lappend hold_skipped "$name (a port)"
      continue
    }
    set need [expr {$hold_margin - [pin_slack $pin slack_min]}]
    set room [expr {[pin_slack $pin slack_max] - $setup_floor}]
    # HB1 gives about 12 ps at FF and 25 ps at SS, HB2 about 20 and 40.
    set master [expr {$need > 12.0 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
    set cost [expr {$master eq "HB2xp67_ASAP7_75t_L" ? 40.0 : 25.0}]
    if {$room < $cost} {
      lappend hold_skipped [format "%s (hold %.1f ps, setup room %.1f ps)" $name [pin_slack $pin slack_min] $room]
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set cell_name hold_branch_$hold_cells
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] \
      -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    incr hold_cells
    incr added
  }
  if {$added == 0} {
    break
  }
}
set_dont_use [get_lib_cells [lmap master $delay_masters {string cat */ $master}]]
puts "route ECO: $hold_cells hold cells, [llength [hold_misses 0.0]] endpoints still under 0 ps (estimate)"
foreach entry $hold_skipped {
  puts "route ECO: hold left $entry"
}

# LEGALIZE THE NEW AND RESIZED CELLS
# Every other cell is locked, and each changed cell keeps a site of room on both sides so that
# its neighbours' pins stay reachable.
set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unchanged [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
  if {$unchanged && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$unchanged} {
    lappend padded [string map {[ \\[ ] \\]} $name]
  }
}
if {[llength $padded] == 0} {
  puts "route ECO: nothing to repair"
  write_db $::env(SLICE_BUILD)/5_3_route_eco.odb
  exit 0
}
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set added 0
set resized 0
set moved 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route ECO: $added cells added, $resized resized, $moved moved, [dict size $changed_nets] nets to route again"

# The detailed route of these nets runs in a session of its own (flow/hub/eco_route.sh).
global_route -end_incremental
write_db $::env(SLICE_BUILD)/5_3_route_eco_grt.odb
