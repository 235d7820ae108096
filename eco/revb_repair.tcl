# Revision B's own edits in a post-route repair round (flow/hub/route_eco.tcl sources this
# script through ECO_EDITS, after it has read the routed database, revision B's constraints
# and the round's extraction, and before its long-wire, hold and slew repairs).
#
# The routed revision B (build/revb_fb6, stage of e74088b) missed setup at SS by 62.6 ps on
# dlv1_ready into u_delivery1.u_output_register.u_main_gate. On that path the fourth BUFx12f
# repeater drove the base's port buffer input24856 (BUFx2) 59 um away, and the router gave
# that piece 69 um of M2 and M3 and 37 um of M4 and M5, down to the spine's south edge and
# back (138 ps), while each earlier 66 um piece took 40 ps. The base's port buffer and delay
# cell of each ready input stand between the last repeater and the logic and add a stage.

# CLOCK TREE
# Every cell that drives a clock net is held, as in eco/revb.tcl, so that no repair sizes,
# swaps or removes a part of the tree. The registers stay free: holding them would also stop
# the repairs from buffering their data pins.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      [$iterm getInst] setDoNotTouch 1
      incr held
    }
  }
}
puts "revb repair: $held cells that drive a clock net held"

# READY INPUTS
# Each ready input runs from its pin through the stage's repeaters (revb_repeater*, and
# revb_ready_repeater* from an earlier round) and then
# through the base's port cells, each with a single load, to its logic. The port cells go, the
# last repeater drives the logic, and that last piece takes one more repeater halfway, so that
# no piece is longer than the others.
proc single_input_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "revb repair: [$inst getName] has no output"
}

set removed_cells {}
set ready_repeaters 0
foreach port {dlv0_ready dlv1_ready} {
  set net [[$block findBTerm $port] getNet]
  set load [single_input_load $net]
  set last ""
  set port_cells {}
  while {$load ne "" && [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
    set inst [$load getInst]
    if {[string match revb_*repeater* [$inst getName]]} {
      if {[llength $port_cells]} {
        error "revb repair: $port has a repeater after the port cells"
      }
      set last $inst
    } else {
      lappend port_cells $inst
    }
    set out_net [[output_iterm $inst] getNet]
    set load [single_input_load $out_net]
  }
  if {$last eq ""} {
    error "revb repair: $port has no repeater before its logic"
  }
  if {[llength $port_cells] == 0} {
    puts "revb repair: $port drives its logic from [$last getName], no port cell left"
    continue
  }
  # The last repeater's net takes the logic's pins; each port cell and its output net go.
  set driven [[output_iterm $last] getNet]
  set end_net [[output_iterm [lindex $port_cells end]] getNet]
  set logic_pins {}
  foreach iterm [$end_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend logic_pins $iterm
    }
  }
  foreach inst $port_cells {
    set out_net [[output_iterm $inst] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    set name [$inst getName]
    lappend removed_cells $name
    odb::dbInst_destroy $inst
    if {[$out_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$out_net getWire]
    }
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  foreach iterm $logic_pins {
    $iterm connect $driven
  }
  if {[$driven getWire] ne "NULL"} {
    odb::dbWire_destroy [$driven getWire]
  }
  # One more repeater halfway between the last repeater and the logic's pins, which are now
  # the last repeater's only loads.
  lassign [[output_iterm $last] getAvgXY] found x y
  set far_x 0
  set far_y 0
  foreach iterm $logic_pins {
    lassign [$iterm getAvgXY] found px py
    incr far_x $px
    incr far_y $py
  }
  set far_x [expr {$far_x / [llength $logic_pins]}]
  set far_y [expr {$far_y / [llength $logic_pins]}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0] -net [get_nets [$driven getName]] \
    -location [list [ord::dbu_to_microns [expr {($x + $far_x) / 2}]] [ord::dbu_to_microns [expr {($y + $far_y) / 2}]]] \
    -buffer_name revb_ready_repeater -net_name revb_ready_net
  incr ready_repeaters
  puts "revb repair: $port loses [lrange $removed_cells end-[expr {[llength $port_cells] - 1}] end] and drives its logic from [$last getName]"
}
puts "revb repair: [llength $removed_cells] port cells removed, $ready_repeaters repeaters added"
set file [open $build/reports/5_3_revb_removed.txt w]
puts $file [join $removed_cells "\n"]
close $file

# DETOURED NETS (from round 2)
# After round 1 of build/revb_fb9 the pins over the slew limit sat on nets that the router had
# taken far round the spine's full horizontal tracks, up a slice on M7 and back: 35 um from
# driver to load routed as 346 um (revb_net39170, 319 ps at its load), and a slice output's
# 68 um as 463 um (812.6 ps). Such a wire sets the slew whatever drives it. From round 2, each
# load over 180 ps at SS or FF on the round's extraction (the long-wire step's threshold) takes
# a chain of repeaters (eco/revb_detours.tcl), so that a piece that is detoured again is short.
# The long-wire step that follows then finds these nets split, and leaves them; the new global
# route is judged again by eco/revb_after_route.tcl.
if {$eco_round >= 2} {
  source eco/revb_detours.tcl
  set detour_report $build/reports/5_3_round${eco_round}_detours.rpt
  set_max_transition 180 [current_design]
  file delete $detour_report
  foreach corner {slow fast} {
    report_check_types -max_slew -violators -corner $corner >> $detour_report
  }
  set_max_transition 200 [current_design]
  set file [open $detour_report]
  set detour_pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend detour_pins $name
    }
  }
  close $file
  detour_chains $detour_pins
}

# READY LAYERS
# The ready nets that this round routes again take M4 to M7 (eco/revb_ready_layers.tcl), and
# eco/revb_after_route.tcl gives them their type back after the round's global route. A ready
# net that the long-wire step below splits routes its new piece on the signal layers.
source eco/revb_ready_layers.tcl
ready_layers_raise
