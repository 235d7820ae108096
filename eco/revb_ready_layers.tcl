# The ready inputs' repeated nets on the upper layers, for every global route of revision B
# (sourced by eco/revb.tcl, eco/revb_repair.tcl and eco/revb_setup.tcl before their global
# route, and by eco/revb_after_route.tcl after it).
#
# Each ready input crosses about 268 um of the spine from its east pin to its logic at the
# spine's centre, cut by BUFx12f repeaters. The router puts a net on the lowest layer of its
# direction that has room, so the pieces ran on M2 (46 ohm/um in the platform's table, against
# 20 on M4 and 12 on M6): on run J's revision B, 34.5 to 50.7 um pieces nearly all on M2, eight
# repeaters and 227.3 ps from the pin to the logic. A chain of BUFx12f (SLVT, SS) over 270 um
# with the platform's layer values takes about 215 ps at best on M2, 150 ps on M4 and 120 ps on
# M6 (four to six repeaters).
#
# The global router has one layer range for signal nets and one for clock nets that reach no
# register clock pin (set_routing_layers -clock M4-M7, flow/hub/routing_layers.tcl). So the
# ready trees' nets take the type CLOCK for the global route alone, which routes those that
# it routes again on M4 to M7, with their pins reached from below at their own tiles, and
# take their own type back before the database is written (ready_layers_restore). No other
# step reads the type in between: the route ECO holds the clock nets it found when it read the
# database, before its edits.

# The nets of each ready input's tree: the port's net and the output net of every buffer or
# delay cell that it reaches through buffers and delay cells alone. The last of them drives the
# logic.
proc ready_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {dlv0_ready dlv1_ready} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "revb ready layers: no port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"
            || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        foreach out [[$iterm getInst] getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc ready_layers_raise {} {
  set ::ready_layers_raised {}
  foreach net [ready_tree_nets] {
    if {[$net getSigType] ne "SIGNAL"} {
      error "revb ready layers: [$net getName] is of type [$net getSigType]"
    }
    $net setSigType CLOCK
    lappend ::ready_layers_raised [$net getName]
  }
  puts "revb ready layers: [llength $::ready_layers_raised] ready nets routed on the clock's layers"
}

proc ready_layers_restore {} {
  if {![info exists ::ready_layers_raised]} {
    return
  }
  set block [ord::get_db_block]
  foreach name $::ready_layers_raised {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "revb ready layers: the ready net $name is gone"
    }
    $net setSigType SIGNAL
  }
  puts "revb ready layers: [llength $::ready_layers_raised] ready nets back to SIGNAL"
  unset ::ready_layers_raised
}

# The routed layers of the ready nets, from their guides: net, guide length on each layer (um).
proc ready_layers_report {} {
  foreach net [ready_tree_nets] {
    set lengths [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
      lappend text [format "%s %.1f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
    }
    puts "revb ready layers: [$net getName] guides [join $text {, }]"
  }
}
