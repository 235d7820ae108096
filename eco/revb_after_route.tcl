# Revision B's check of a post-route repair round's new global route, from round 2 and in the
# setup round (flow/hub/route_eco.tcl sources this script through ECO_AFTER_ROUTE, after its
# incremental global route and before it writes the round's database). In every round it first
# gives the ready nets their own type back (eco/revb_ready_layers.tcl).
#
# On build/revb_fb9's round 1 and round 2 the hold cells that the round put at the capture
# registers of the completion and delivery queues made their slice outputs' nets be routed
# again, and the router took some of them round the spine's full horizontal tracks (an output
# of u_slice2 with loads 79 um away got 219 um of guides in round 2's trial). On run J's
# revision B the setup round's copies joined the reset trunk's net25845, which its route took
# from 100.5 um to 234.3 um, 391.3 ps at its far loads. Each net routed in this round is
# estimated from its global route; a pin over 150 ps there (the estimate has no detailed wire,
# so it is held under the 200 ps limit) takes a repeater chain (eco/revb_detours.tcl), the new
# cells are legalized with every other cell held, and the global route runs again on the nets
# that changed. At most three passes.

source eco/revb_ready_layers.tcl
ready_layers_restore
ready_layers_report

if {$eco_round eq "setup" || ([string is integer -strict $eco_round] && $eco_round >= 2)} {
  source eco/revb_detours.tcl
  set after_limit 150.0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set routed {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
        lappend routed $net
      }
    }
    estimate_parasitics -global_routing
    set over {}
    foreach net $routed {
      foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $after_limit} {
          lappend over [get_full_name $pin]
          puts [format "revb after route pass %d: %s %.1f ps" $pass [get_full_name $pin] $slew]
        }
      }
    }
    puts "revb after route pass $pass: [llength $routed] nets routed in this round, [llength $over] pins over $after_limit ps"
    if {[llength $over] == 0} {
      break
    }
    global_route -start_incremental
    set added [detour_chains $over]
    if {[llength $added] == 0} {
      global_route -end_incremental
      break
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -instances [get_cells [lmap name $added {string map {[ \\[ ] \\]} $name}]] -left 1 -right 1
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    ready_layers_raise
    global_route -end_incremental
    ready_layers_restore
  }
}
