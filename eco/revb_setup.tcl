# Revision B's setup round: gate cloning and wire splits on the paths still under the setup
# margin after the repair rounds. flow/hub/route_eco.tcl sources this script through ECO_EDITS, after it has
# read the repaired database, revision B's constraints and this round's extraction, and before
# its own long-wire, hold and slew repairs (make target 5_4_setup.odb, flow/revb.mk).
#
# On the new base (2c15f9f's top), the repair rounds left dlv0_ready into the enables of
# u_delivery0.u_output_register's two clock gates at -40.7 ps and -32.0 ps at SS; the final
# stage's SLVT swaps took them to -9.1 ps and +4.1 ps. The gates' clock leaves the tree about
# 175 ps before the registers' mean, against which the 50% input budget is set, and the ready
# wire crosses 268 um of the spine, where the router gave two of its pieces M2 and M3 (68.6 um
# of M2 on one 65 um piece; 83 um of M2 to M5 on the 32 um piece into the logic). The one stage
# that the repairs leave alone is the logic after the last repeater: an AO21x1 that drives five
# loads (53.6 ps at SS after the swaps), then the NOR2 into the skid gate's enable.
#
# On that base the copies took the two enables to -32.7 ps before the swaps; after them the skid
# gate's enable stays 4.4 ps short at SS (runs/revb_eco.rst): the copy gains 11 ps of gate delay,
# and its input piece, routed again, loses 10 ps.
#
# Each endpoint under the margin takes a copy of the gate on its worst path that drives more
# than one load and has the longest stage delay there; the copy, one drive strength up, takes
# the path's branch alone and sits beside its load. Copies are of logic gates only: no
# register, clock gate, buffer, delay cell or cell that drives a clock net is copied.
#
# Run H's path kept three repeater-driven wires of 22 to 36 ps at SS across the spine. So each
# wire on such a path from a buffer to its next pin that takes more than setup_wire_limit is
# split too: a BUFx12f halfway between the driver and the path's load takes the loads within
# 10 um of that load. On run J's base the round split three wires and the path came out 3 ps
# slower before the final swaps, so the splits gained nothing there (runs/revb_eco.rst).

set setup_margin 5.0
set drive_steps {xp33 xp5 xp67 x1 x1p5 x2 x3 x4}

# CLOCK TREE
# As in eco/revb_repair.tcl, every cell that drives a clock net is held.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

proc setup_stronger {master} {
  if {![regexp {^(.*)(xp33|xp5|xp67|x1p5|x1|x2|x3|x4)(_ASAP7_75t_S?L)$} $master -> stem drive tail]} {
    return $master
  }
  set steps $::drive_steps
  set i [lsearch -exact $steps $drive]
  for {set j [expr {$i + 1}]} {$j < [llength $steps]} {incr j} {
    set step [lindex $steps $j]
    # The top's flow does not use the fractional drives (HUB_DONT_USE, flow/hub.mk).
    if {[string match *p* $step]} {
      continue
    }
    set name $stem$step$tail
    if {[$::db findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return $master
}

proc setup_load_count {iterm} {
  set count 0
  foreach other [[$iterm getNet] getITerms] {
    if {[[$other getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# The gate to copy on one path: the output pin, the next pin on the path (its branch), and the
# stage delay from the gate's input on the path.
proc setup_gate_on_path {path} {
  set best ""
  set best_delay -1
  set previous ""
  set points [get_property $path points]
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set pin [get_property [lindex $points $i] pin]
    set arrival [get_property [lindex $points $i] arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set net [$iterm getNet]
      set delay [expr {$arrival - $previous}]
      if {![$inst isDoNotTouch] && ![$net isDoNotTouch] && [$net getSigType] ne "CLOCK"
          && ![regexp {^(BUF|HB|ICG|DFF|SDF|DHL|DLL|ASYNC|TIE|INV)} $master]
          && [setup_load_count $iterm] > 1 && $delay > $best_delay} {
        set best [list $iterm [get_property [lindex $points [expr {$i + 1}]] pin] $delay]
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  return $best
}

set setup_clones 0
set setup_paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
  -group_path_count 100 -endpoint_path_count 1]
puts "revb setup: [llength $setup_paths] endpoints under $setup_margin ps at SS"

# LONG WIRES ON THE PATHS
# A wire from a buffer to the next pin on one of these paths that takes more than
# setup_wire_limit at SS is split by a repeater (applied after the copies, below). Halving a
# wire about halves its delay, and a BUFx12f stage costs about 15 ps at SS; the load's slower
# input slew comes on top. The names are taken before any edit.
set setup_wire_limit 25.0
set setup_splits [dict create]
foreach path $setup_paths {
  set points [get_property $path points]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set load [get_property [lindex $points $i] pin]
    set driver [get_property [lindex $points [expr {$i - 1}]] pin]
    if {[get_property $load is_port] || [get_property $driver is_port]
        || [get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} {
      continue
    }
    set driver_iterm [sta::sta_to_db_pin $driver]
    if {![string match BUF* [[[$driver_iterm getInst] getMaster] getName]]
        || [[$driver_iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set wire [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
    if {$wire > $setup_wire_limit} {
      dict set setup_splits [[$driver_iterm getNet] getName] [list [get_full_name $load] $wire]
    }
  }
}
foreach path $setup_paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set found [setup_gate_on_path $path]
  if {$found eq ""} {
    puts [format "revb setup: %s at %.1f ps has no gate with several loads, left" $endpoint $slack]
    continue
  }
  lassign $found out_iterm branch delay
  set inst [$out_iterm getInst]
  set loads [setup_load_count $out_iterm]
  set master [setup_stronger [[$inst getMaster] getName]]
  set name revb_setup_clone_$setup_clones
  set clone [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set clone_net [odb::dbNet_create $block ${name}_net]
  [$clone findITerm [[$out_iterm getMTerm] getName]] connect $clone_net
  set branch_iterm [sta::sta_to_db_pin $branch]
  $branch_iterm disconnect
  $branch_iterm connect $clone_net
  lassign [[$branch_iterm getInst] getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  puts [format "revb setup: %s at %.1f ps: %s (%s, %d loads, %.1f ps) copied as %s (%s) for %s" \
    $endpoint $slack [$inst getName] [[$inst getMaster] getName] $loads $delay \
    $name $master [get_full_name $branch]]
  incr setup_clones
}
puts "revb setup: $setup_clones gates copied"

# SPLITS
# Each long wire found above takes a BUFx12f halfway between its driver and the path's load,
# for the loads of its net within 10 um of that load (the copies just made among them).
set setup_repeaters 0
dict for {net_name entry} $setup_splits {
  lassign $entry load_name wire
  set net [$block findNet $net_name]
  set load_iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $load_name]]]
  lassign [$load_iterm getAvgXY] found load_x load_y
  set driver_xy {}
  set group {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver_xy [list $x $y]
    } elseif {abs($x - $load_x) + abs($y - $load_y) <= 10000} {
      lappend group [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      incr sum_x $x
      incr sum_y $y
    }
  }
  lassign $driver_xy driver_x driver_y
  set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / [llength $group]) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / [llength $group]) / 2}]]
  set name revb_setup_repeater_$setup_repeaters
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] \
    -load_pins [get_pins $group] -location [list $x $y] -buffer_name $name -net_name ${name}_net
  puts [format "revb setup: %s (%.1f ps to %s) split by %s at %.1f %.1f um for %d loads" \
    $net_name $wire $load_name $name $x $y [llength $group]]
  incr setup_repeaters
}
puts "revb setup: $setup_repeaters long wires split"
