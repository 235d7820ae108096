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
# Such a net is split in two: its loads are halved along the longer side of their box, and the
# half farther from the driver moves to a repeater of the driver's master (a BUFx12f where the
# driver is a clock gate), placed at that half's centre and driven from the net itself. The
# repeater's delay roughly takes the place of the wire delay that it removes, so the moved
# loads keep their arrival to within a few ps; the data rounds that follow repair hold on the
# new extraction.
#
# A net is split where, on the round's parasitics, a register's clock pin reads over
# clock_sink_limit (the worst corner, SS, reads about 3 ps over TT, where the bar of 60 ps is
# judged), or any other load over clock_load_limit.
set clock_sink_limit 57.0
set clock_load_limit 180.0
set clock_split_master BUFx12f_ASAP7_75t_L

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

set clock_split_count 0
foreach entry $clock_splits {
  lassign $entry net driver loads worst over
  set name [$net getName]
  if {[llength $loads] < 2} {
    puts [format "clock ECO: %s left, one load at %.1f ps" $name $worst]
    continue
  }
  set places {}
  foreach iterm $loads {
    lappend places [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $places]
  set half [expr {[llength $sorted] / 2}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set groups {}
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set sum_x 0
    set sum_y 0
    foreach place $group {
      incr sum_x [lindex $place 1]
      incr sum_y [lindex $place 2]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    lappend groups [list $distance $centre_x $centre_y $group]
  }
  lassign [lindex [lsort -real -index 0 $groups] end] distance centre_x centre_y far

  set driver_master [[$driver getInst] getMaster]
  set master [expr {[string match BUF* [$driver_master getName]] ? $driver_master : [$db findMaster $clock_split_master]}]
  set repeater_name clock_split_$clock_split_count
  while {[$block findInst $repeater_name] ne "NULL"} {
    incr clock_split_count
    set repeater_name clock_split_$clock_split_count
  }
  # The round holds the tree's nets and cells dont_touch, which bars any change of connection.
  set held {}
  foreach place $far {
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
  foreach place $far {
    set iterm [lindex $place 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far_net
  foreach object [list $net $far_net $repeater {*}$held] {
    $object setDoNotTouch 1
  }
  puts [format "clock ECO: %s (%s, %d loads, %d over, worst %.1f ps): %d loads to %s %s at (%.1f, %.1f) um" \
    $name [$driver_master getName] [llength $loads] $over $worst [llength $far] $repeater_name [$master getName] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
  incr clock_split_count
}
puts "clock ECO: [llength $clock_splits] clock nets over the limits, $clock_split_count split"
