# Revision B's setup round: gate copies on the paths still under the setup margin after the
# repair rounds. flow/hub/route_eco.tcl sources this script through ECO_EDITS, after it has
# read the repaired database, revision B's constraints and this round's extraction, and before
# its own long-wire, hold and slew repairs (make target 5_4_setup.odb, flow/revb.mk);
# eco/revb_after_route.tcl judges the slew on the nets that the round routes again.
#
# The path that this round is for is dlv0_ready into the enables of
# u_delivery0.u_output_register's two clock gates. Their clock leaves the tree about 175 ps
# before the registers' mean, against which the 50% input budget is set. After the last
# repeater the path passes an AO21x1 that drives five loads, then a NOR2 into the gate's
# enable (runs/revb_eco.rst).
#
# Each endpoint under the margin takes a copy of the gate on its worst path that drives more
# than one load and has the longest stage delay there; the copy, one drive strength up, takes
# the path's branch alone and sits beside its load. Copies are of logic gates only: no
# register, clock gate, buffer, delay cell or cell that drives a clock net is copied. On the
# copy the path's input takes the faster of two like pins (setup_like_pins): on the
# platform's SLVT AO21x2 at SS, A2 to Y is 1.3 to 4.5 ps faster than A1 to Y for input slews
# of 40 to 150 ps into 1 to 4 fF.

set setup_margin 5.0
set drive_steps {xp33 xp5 xp67 x1 x1p5 x2 x3 x4}
# Master pattern, the slower like pin, the faster one.
set setup_like_pins {{^AO21x} A1 A2}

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
        set best [list $iterm [get_property [lindex $points [expr {$i + 1}]] pin] $delay \
          [sta::sta_to_db_pin [get_property [lindex $points [expr {$i - 1}]] pin]]]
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

foreach path $setup_paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set found [setup_gate_on_path $path]
  if {$found eq ""} {
    puts [format "revb setup: %s at %.1f ps has no gate with several loads, left" $endpoint $slack]
    continue
  }
  lassign $found out_iterm branch delay in_iterm
  set inst [$out_iterm getInst]
  set loads [setup_load_count $out_iterm]
  set master [setup_stronger [[$inst getMaster] getName]]
  set name revb_setup_clone_$setup_clones
  set clone [odb::dbInst_create $block [$db findMaster $master] $name]
  # The path's input takes the faster of two like pins on the copy.
  set pin_map [dict create]
  set in_pin [[$in_iterm getMTerm] getName]
  foreach {pattern slower faster} $setup_like_pins {
    if {[regexp $pattern $master] && $in_pin eq $slower} {
      dict set pin_map $slower $faster
      dict set pin_map $faster $slower
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $pin_map $pin]} {
      set pin [dict get $pin_map $pin]
    }
    [$clone findITerm $pin] connect $net
  }
  set clone_net [odb::dbNet_create $block ${name}_net]
  [$clone findITerm [[$out_iterm getMTerm] getName]] connect $clone_net
  set branch_iterm [sta::sta_to_db_pin $branch]
  $branch_iterm disconnect
  $branch_iterm connect $clone_net
  lassign [[$branch_iterm getInst] getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  puts [format "revb setup: %s at %.1f ps: %s (%s, %d loads, %.1f ps, path on %s) copied as %s (%s, path on %s) for %s" \
    $endpoint $slack [$inst getName] [[$inst getMaster] getName] $loads $delay $in_pin \
    $name $master [expr {[dict exists $pin_map $in_pin] ? [dict get $pin_map $in_pin] : $in_pin}] \
    [get_full_name $branch]]
  incr setup_clones
}
puts "revb setup: $setup_clones gates copied"

# The ready nets that the copies join route on M4 to M7 (eco/revb_ready_layers.tcl);
# eco/revb_after_route.tcl gives them their type back after the route.
source eco/revb_ready_layers.tcl
ready_layers_raise
