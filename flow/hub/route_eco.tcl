set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HUB_BUILD)
set eco_round $::env(ECO_ROUND)
file mkdir $build/reports

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# CORNERS
# Sign-off also judges hold at TT, so this stage loads the typical corner beside the two of the flow.
source $platform/liberty_suppressions.tcl
define_corners slow fast typical
foreach {corner tag view} {slow SS ss fast FF ff typical TT tt} {
  foreach vt {L SL} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/irt_slice_$view.lib
}

# PARASITICS
# From flow/hub/extract.tcl on this database, in functional mode with the test controls held, as
# sign-off times it. The constraints and the parasitics are read twice, because the port budgets
# follow the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(HUB_SDC)
proc read_parasitics {spef} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(ECO_SPEF)
read_sdc $::env(HUB_SDC)
read_parasitics $::env(ECO_SPEF)

# SCAN INPUTS
# Sign-off times the scan inputs in shift mode, where they reach each chain's first flop, and the
# functional constraints make them false, so the rounds saw no hold on them: the top of 2c15f9f
# routed with hold +6.2 ps at FF here and failed sign-off's shift mode at FF by 3.0 ps, from
# scan_in[39] to its first flop. Their hold is taken here too, at the functional budgets (the
# minimum input delay is 0 in both modes); their setup stays false, since shift has a 10 ns period.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

foreach corner {slow fast typical} {
  puts [format "route ECO before at %s: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
    [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_3_round${eco_round}_electrical.rpt

# STATE BEFORE THE EDITS
# Every instance's master, place and status, to find what the ECO adds, resizes or moves.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# The tree is finished. No clock net is buffered or resized here.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "route ECO: $clock_nets clock nets kept"

global_route -start_incremental

# A stage built on this one may make its own edits first, on the same parasitics and record
# of the cells before (ECO_EDITS names the script; the base flow sets none).
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

# LONG WIRES
# Over the limit on the routed database, the wire sets the slew, not its driver (a BUFx24 gave
# 342 ps after 97 um of routed wire, 38 fF), and the placement estimate does not see it. Each
# input within 20 ps of the limit at SS or FF takes a repeater of its own, halfway between its
# driver and itself. One repeater at the centre of a net's far inputs left inputs on other
# branches over the limit. An input within 10 um of its driver takes none: there the driver
# sets the slew, a repeater beside it adds only its own input capacitance, and each round would
# add another. Such inputs are listed and left to the final stage's swaps.
set slew_report $build/reports/5_3_round${eco_round}_long_wires.rpt
set_max_transition 180 [current_design]
file delete $slew_report
foreach corner {slow fast} {
  report_check_types -max_slew -violators -corner $corner >> $slew_report
}
set_max_transition 200 [current_design]
set file [open $slew_report]
set long_loads [dict create]
set long_load_nets [dict create]
set long_ports {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      lappend long_ports $port
    }
    continue
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set long_loads [get_full_name $pin] $pin
  dict set long_load_nets [get_full_name $pin] $net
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

set near_limit 10.0
set repeaters 0
set near_loads 0
dict for {load_name load} $long_loads {
  set net [dict get $long_load_nets $load_name]
  set net_name [get_full_name $net]
  if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
    puts "route ECO: $net_name is a clock net, left"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] == 1} {
    lassign [pin_xy $driver] x y
  } elseif {[llength $port] == 1} {
    # A repeater on a port net lands past the slice row as well (see below), so the port
    # net is spaced instead.
    lappend long_ports $port
    continue
  } else {
    puts "route ECO: no single driver on $net_name, left"
    continue
  }
  lassign [pin_xy $load] load_x load_y
  set distance [ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]
  if {$distance < $near_limit} {
    puts [format "route ECO: %s is %.1f um from its driver %s, which sets its slew, left" \
      $load_name $distance [get_full_name $driver]]
    incr near_loads
    continue
  }
  set x [ord::dbu_to_microns [expr {($x + $load_x) / 2}]]
  set y [ord::dbu_to_microns [expr {($y + $load_y) / 2}]]
  set cell_name long_wire_$repeaters
  # The resizer cannot put a buffer before some loads (RSZ-3017 on a slice's input pin): such
  # a load is reported and left.
  if {[catch {insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] \
      -load_pins $load -location [list $x $y] \
      -buffer_name $cell_name -net_name ${cell_name}_net} message]} {
    puts "route ECO: no repeater before $load_name, left: $message"
    continue
  }
  incr repeaters
}

# An input port over the limit drives its whole net through the constraints' BUFx2, so it
# takes a repeater for all its loads. The slices leave no site near the south and north pins,
# so the repeater lands past the slice row and the port still drives about 125 um of wire.
# There the neighbours set the load: round 4 read 28.2 fF of coupling against 6.1 fF to
# ground on axi_rdata[149] (278 ps), and 1.7 fF on axi_rdata[5] at the bus's edge. Such a port
# net takes triple spacing on M6 and M7 and is routed again.
if {[$block findNonDefaultRule port_spacing] eq "NULL"} {
  create_ndr -name port_spacing -width {M6 0.032 M7 0.032} -spacing {M6 0.096 M7 0.096}
}
set spaced_ports {}
foreach port_name [lsort -unique [lmap port $long_ports {get_full_name $port}]] {
  set net [get_nets -quiet $port_name]
  if {[llength $net] != 1} {
    puts "route ECO: no net named as port $port_name, left"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 1} {
    lassign [[$block findBTerm $port_name] getFirstPinLocation] found x y
    set cell_name long_wire_$repeaters
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] \
      -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    incr repeaters
  }
  if {[[sta::sta_to_db_net $net] getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr port_spacing -net $port_name
    lappend spaced_ports $port_name
  }
}
puts "route ECO: $repeaters repeaters on long wires, $near_loads inputs near their drivers left,\
  [llength $spaced_ports] input port nets spaced"

# HOLD ON THE CAPTURE BRANCH
# A hold miss gets delay cells on the endpoint's own branch of its net, so the other loads of the
# net, which can be setup-critical clock-gate enables, keep their timing. An endpoint takes at
# most six cells, and none where its setup slack at SS would fall under the floor.
set delay_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells [lmap master $delay_masters {string cat */ $master}]]
# With a 2 ps margin here, hold read -3.5 ps after the new cells were routed, so the margin is 6 ps.
set hold_margin 6.0
set setup_floor 5.0
set hold_cells 0
set hold_skipped {}

proc hold_misses {margin} {
  set pins [dict create]
  foreach corner {fast typical slow} {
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
puts "route ECO: $hold_cells hold cells, [llength [hold_misses 0.0]] endpoints still under 0 ps"
foreach entry $hold_skipped {
  puts "route ECO: hold left $entry"
}

# SLEW AND CAPACITANCE
# On the extracted parasitics of the routed nets. The nets just split are estimated (EST-0027).
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -cap_margin 5

# LEGALIZE THE NEW AND RESIZED CELLS
# Every other cell is locked, so that only the ECO's cells move.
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
# A site of room on each side of every new cell keeps its neighbours' pins reachable.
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
# A spaced port net is taken again by the global router, which reroutes only the nets whose
# connections change: its load is disconnected and connected again.
foreach port_name $spaced_ports {
  set net [[$block findBTerm $port_name] getNet]
  dict set changed_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route ECO: $added cells added, $resized resized, $moved moved, [dict size $changed_nets] nets to route again"

if {$added + $resized + $moved + [llength $spaced_ports] == 0} {
  puts "route ECO: round $eco_round has nothing to repair"
  exit 0
}

source flow/hub/routing_layers.tcl
global_route -end_incremental

# A stage built on this one may judge the new global route and edit again before it is
# written (ECO_AFTER_ROUTE names the script; the base flow sets none).
if {[info exists ::env(ECO_AFTER_ROUTE)] && $::env(ECO_AFTER_ROUTE) ne ""} {
  source $::env(ECO_AFTER_ROUTE)
}

write_db $::env(ECO_OUT)
