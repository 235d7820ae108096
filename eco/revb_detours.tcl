# Repeater chains on detoured nets, for revision B's post-route repair rounds from round 2
# (sourced by eco/revb_repair.tcl before the round's repairs and by eco/revb_after_route.tcl
# after its global route).
#
# A net that the router takes round the spine's full horizontal tracks gets a wire several
# times its pins' span, and that wire sets the slew whatever drives it. Each load over the
# limit takes a chain of BUFx12f repeaters on the straight line from its net's driver, one
# every 20 um, so that a piece that is detoured again is short. Loads of one net within 10 um
# of each other share a chain. The chain's first repeater takes the group's pins, each later
# one the whole net of the one before. A driver over the limit with no load over it gives its
# whole net as the group. Clock nets and nets without a single driving pin are left.

set ::detour_step 20.0
if {![info exists ::detour_repeaters]} {
  set ::detour_repeaters 0
}

proc detour_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc detour_groups {pins} {
  set groups {}
  foreach pin $pins {
    lassign [detour_xy $pin] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= 10000} {
        lappend members $pin
        lset groups $i [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  return $groups
}

# Takes pin names over the limit; returns the names of the repeaters that it added.
proc detour_chains {pin_names} {
  set nets [dict create]
  foreach name [lsort -unique $pin_names] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "revb detours: $name is a port, left to the long-wire step"
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name {}
    }
    if {[get_property $pin direction] eq "input"} {
      dict lappend nets $net_name $pin
    }
  }
  set added {}
  dict for {net_name loads} $nets {
    set net [get_nets $net_name]
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
      puts "revb detours: $net_name is a clock net, left"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "revb detours: $net_name has no single driving pin, left"
      continue
    }
    if {[llength $loads] == 0} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    lassign [detour_xy $driver] dx dy
    foreach group [detour_groups $loads] {
      set members [lindex $group 2]
      set sum_x 0
      set sum_y 0
      foreach pin $members {
        lassign [detour_xy $pin] px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
      }
      set cx [expr {$sum_x / double([llength $members])}]
      set cy [expr {$sum_y / double([llength $members])}]
      set distance [ord::dbu_to_microns [expr {round(abs($cx - $dx) + abs($cy - $dy))}]]
      set count [expr {max(1, int(ceil($distance / $::detour_step)) - 1)}]
      set target ""
      set made 0
      for {set k 1} {$k <= $count} {incr k} {
        set x [ord::dbu_to_microns [expr {round($dx + ($cx - $dx) * $k / ($count + 1))}]]
        set y [ord::dbu_to_microns [expr {round($dy + ($cy - $dy) * $k / ($count + 1))}]]
        set cell_name revb_detour_${::eco_round}_${::detour_repeaters}_
        if {$target eq ""} {
          set where [list -load_pins $members]
        } else {
          set where [list -net $target]
        }
        if {[catch {insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] {*}$where \
            -location [list $x $y] -buffer_name $cell_name -net_name ${cell_name}net} message]} {
          puts "revb detours: no repeater on $net_name towards [get_full_name [lindex $members 0]], left: $message"
          break
        }
        set cell [get_cells ${cell_name}*]
        lappend added [get_full_name $cell]
        set target [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        incr ::detour_repeaters
        incr made
      }
      puts [format "revb detours: %s, %d loads at %.1f um, %d repeaters" $net_name [llength $members] $distance $made]
    }
  }
  puts "revb detours: [dict size $nets] nets, [llength $added] repeaters"
  return $added
}
