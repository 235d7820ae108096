# CLOCK-NET SLEW REPAIR
# Sourced by flow/hub/route_eco.tcl as its ECO_EDITS in the clock rounds of the base top, after
# the data rounds and before the tree freezes for revision B. It runs on the round's own
# extraction, with the clock nets held dont_touch by the round.
#
# The global router keeps the clock layers M4 to M7 for the tree's upper nets alone: a leaf
# net, which drives registers, takes the signal layers. In a crowded spine a leaf net then runs
# on M2 and M3 with detours (a clean build's leaf of seven output registers: 86 um of wire, 56 um
# of it on M3, 90.6 ps of slew at TT against the clocks bar of 60). An upper net whose loads lie
# to one side of its driver takes a long trunk (275 um of M4 and M5 to ten buffers, 209.9 ps at
# SS against the electrical bar of 200).
#
# Loads of such a net move to repeaters of the driver's master (a BUFx12f where the driver is a
# clock gate), driven from the net itself and placed at the centre of the loads they take. On a
# leaf, every register over clock_near_limit from the leaf buffer moves, in groups within
# clock_group_limit of each other: a leaf buffer can stand 30 um from all of its registers, and
# halving such a leaf left the half that stayed on the same detoured wire (95.2 ps after the
# route). On an upper net, and on a leaf whose registers all lie near it, the loads are halved
# along the longer side of their box and the half farther from the driver moves. The
# repeater's delay roughly takes the place of the wire delay that it removes; the same round
# repairs hold on the result, and the next round judges it on its own extraction.
#
# A net is split where, on the round's parasitics, a register's clock pin reads over
# clock_sink_limit (the worst corner, SS, reads about 3 ps over TT, where the bar of 60 ps is
# judged), or any other load over clock_load_limit.
set clock_sink_limit 57.0
set clock_load_limit 180.0
set clock_split_master BUFx12f_ASAP7_75t_L
set clock_near_limit 10.0
set clock_group_limit 20.0

proc clock_pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "clock ECO: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

# A register's or gate's clock pin is a sink; a buffer's input is a load of the tree itself.
proc clock_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set clock_splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set loads {}
  set worst 0.0
  set over 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set slew [clock_pin_slew $iterm]
    set worst [expr {max($worst, $slew)}]
    set limit [expr {[clock_is_sink $iterm] ? $clock_sink_limit : $clock_load_limit}]
    if {$slew > $limit} {
      incr over
    }
  }
  if {$over > 0} {
    lappend clock_splits [list $net $driver $loads $worst $over]
  }
}

proc clock_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach place $group {
    incr sum_x [lindex $place 1]
    incr sum_y [lindex $place 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# The loads that leave the net, in groups, one repeater a group.
proc clock_far_groups {places driver_x driver_y leaf} {
  set near_limit [ord::microns_to_dbu $::clock_near_limit]
  set group_limit [ord::microns_to_dbu $::clock_group_limit]
  if {$leaf} {
    # A leaf's registers farther than clock_near_limit from its buffer move, in groups of
    # registers within clock_group_limit of the farthest one left.
    set far {}
    foreach place $places {
      lassign $place iterm x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $near_limit} {
        lappend far [list {*}$place $distance]
      }
    }
    set far [lsort -integer -decreasing -index 3 $far]
    set groups {}
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach place $far {
        lassign $place iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_limit} {
          lappend group $place
        } else {
          lappend rest $place
        }
      }
      lappend groups $group
      set far $rest
    }
    if {[llength $groups] > 0} {
      return $groups
    }
  }
  # An upper net, or a leaf whose registers all lie near its buffer: the loads are halved along
  # the longer side of their box, and the half farther from the driver moves.
  if {[llength $places] < 2} {
    return {}
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $places]
  set half [expr {[llength $sorted] / 2}]
  set best {}
  set best_distance -1
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lassign [clock_centre $group] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  return [list $best]
}

set clock_repeaters 0
set clock_index 0
foreach entry $clock_splits {
  lassign $entry net driver loads worst over
  set name [$net getName]
  set places {}
  set leaf 1
  foreach iterm $loads {
    lappend places [list $iterm {*}[[$iterm getInst] getLocation]]
    if {![clock_is_sink $iterm]} {
      set leaf 0
    }
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set groups [clock_far_groups $places $driver_x $driver_y $leaf]
  if {[llength $groups] == 0} {
    puts [format "clock ECO: %s left, one load near its driver at %.1f ps" $name $worst]
    continue
  }

  set driver_master [[$driver getInst] getMaster]
  set master [expr {[string match BUF* [$driver_master getName]] ? $driver_master : [$db findMaster $clock_split_master]}]
  foreach group $groups {
    lassign [clock_centre $group] centre_x centre_y
    while {[$block findInst clock_split_$clock_index] ne "NULL"} {
      incr clock_index
    }
    set repeater_name clock_split_$clock_index
    # The round holds the tree's nets and cells dont_touch, which bars any change of connection.
    set held {}
    foreach place $group {
      set inst [[lindex $place 0] getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    $net setDoNotTouch 0
    set repeater [odb::dbInst_create $block $master $repeater_name]
    $repeater setLocation $centre_x $centre_y
    $repeater setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block ${repeater_name}_clock]
    $far_net setSigType CLOCK
    foreach place $group {
      set iterm [lindex $place 0]
      $iterm disconnect
      $iterm connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    foreach object [list $net $far_net $repeater {*}$held] {
      $object setDoNotTouch 1
    }
    puts [format "clock ECO: %s (%s, %s, %d loads, %d over, worst %.1f ps): %d loads to %s %s at (%.1f, %.1f) um" \
      $name [expr {$leaf ? "leaf" : "upper"}] [$driver_master getName] [llength $loads] $over $worst [llength $group] \
      $repeater_name [$master getName] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
    incr clock_repeaters
  }
}
puts "clock ECO: [llength $clock_splits] clock nets over the limits, $clock_repeaters repeaters"
