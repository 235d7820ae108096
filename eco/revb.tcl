set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(REVB_BUILD)
file mkdir $build/reports

read_db $::env(REVB_BASE_DB)
source flow/hub/liberty.tcl
set ::mode func_revb
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC)
source $platform/setRC.tcl
source flow/hub/routing_layers.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# CLOCK TREE
# Every clock net and every cell that drives one is held, so that no step below sizes,
# buffers or removes a part of the tree.
set clock_nets [sta::find_all_clk_nets]
set clock_cells 0
foreach net $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
if {[llength $clock_nets] == 0 || $clock_cells == 0} {
  error "revb: no clock tree found in $::env(REVB_BASE_DB)"
}
puts "revb: clock tree held, [llength $clock_nets] nets and $clock_cells driving cells"

# SPINE
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "irt_slice"} {
    lappend slice_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
if {[llength $slice_boxes] != 8} {
  error "revb: expected 8 irt_slice instances, found [llength $slice_boxes]"
}
set bottom_row [lindex [lsort -integer -index 0 $slice_boxes] 0]
set top_row [lindex [lsort -integer -index 0 $slice_boxes] end]
set spine_bottom [lindex $bottom_row 1]
set spine_top [lindex $top_row 0]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "revb: spine %.3f to %.3f um" [microns $spine_bottom] [microns $spine_top]]

# PIN SLOTS
# The delivery pins take the free tracks of M4 and M6 on the east edge nearest the spine's
# middle line, where the delivery registers stand. Like every east pin of the base, they
# keep two tracks from any pin on their layer and 2 um from the spine's edges, and take the
# shape of the base's pins on that layer.
set delivery {}
foreach bterm [$block getBTerms] {
  if {[string match dlv0_* [$bterm getName]] || [string match dlv1_* [$bterm getName]]} {
    lappend delivery [$bterm getName]
  }
}
set delivery [lsort -dictionary $delivery]

set east_layers {M4 M6}
set taken [dict create]
set shapes [dict create]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $delivery [$bterm getName]] >= 0} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $east_layers} {
        continue
      }
      if {[$box xMax] >= [$die xMax]} {
        dict lappend taken $layer [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set shapes $layer [list [$box getDX] [$box getDY]]
      } elseif {[$box xMin] <= [$die xMin] && ![dict exists $shapes $layer]} {
        dict set shapes $layer [list [$box getDX] [$box getDY]]
      }
    }
  }
}

set candidates {}
foreach layer $east_layers {
  if {![dict exists $shapes $layer]} {
    error "revb: no base pin on $layer to take the shape from"
  }
  lassign [dict get $shapes $layer] length width
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  set low [expr {$spine_bottom + [dbu 2.0] + $width / 2}]
  set high [expr {$spine_top - [dbu 2.0] - $width / 2}]
  foreach y [[$block findTrackGrid $tech_layer] getGridY] {
    if {$y >= $low && $y <= $high} {
      lappend candidates [list [expr {abs($y - $spine_middle)}] $layer $y $pitch]
    }
  }
}

set slots {}
foreach candidate [lsort -integer -index 0 $candidates] {
  if {[llength $slots] == [llength $delivery]} {
    break
  }
  lassign $candidate distance layer y pitch
  set free 1
  foreach other [expr {[dict exists $taken $layer] ? [dict get $taken $layer] : {}}] {
    if {abs($other - $y) < 2 * $pitch} {
      set free 0
      break
    }
  }
  if {$free} {
    dict lappend taken $layer $y
    lappend slots [list $y $layer]
  }
}
if {[llength $slots] < [llength $delivery]} {
  error "revb: [llength $slots] free east slots for [llength $delivery] delivery pins"
}

# PIN MOVE
# Pins go in name order from the lowest slot up, so each bus stays in order on the edge. The
# boxes are drawn directly, because place_pin rounds the centre of a pin of odd length
# (the base's M6 pins are 0.069 um long) one unit past the die.
global_route -start_incremental

set moved {}
foreach name $delivery slot [lsort -integer -index 0 $slots] {
  lassign $slot y layer
  lassign [dict get $shapes $layer] length width
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set y1 [expr {$y - $width / 2}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {[$die xMax] - $length}] $y1 [$die xMax] [expr {$y1 + $width}]
  $bpin setPlacementStatus FIRM
  lappend moved $name
}
puts [format "revb: %d delivery pins on the east edge, y %.3f to %.3f um" [llength $moved] \
  [microns [lindex [lsort -integer -index 0 $slots] 0 0]] [microns [lindex [lsort -integer -index 0 $slots] end 0]]]

# FILL
remove_fillers

# PORT CELLS
# The base's port buffers and the hold cell of each ready input stand by the old north pins,
# so a path from the east edge would run to the north edge and back to the spine centre (a
# 204.5 ps stage on dlv0_ready in the first routed trial). Every buffer or delay cell with a
# single load between a delivery pin and its logic is moved to that logic, and the repeaters
# start from there.
set new_cells {}
set touched {}
set chain_cells {}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 1 ? [lindex $loads 0] : ""}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq $direction && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

foreach name $moved {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set chain {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [net_driver $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
      lappend chain [$driver getInst]
      set input_net [[pin_of [$driver getInst] INPUT] getNet]
      set driver [expr {[llength [$input_net getITerms]] == 2 ? [net_driver $input_net] : ""}]
    }
    if {$driver eq ""} {
      continue
    }
    set target [list [[$driver getInst] getLocation]]
  } else {
    set load [single_load $net]
    while {$load ne "" && [is_buffer [$load getInst]]} {
      lappend chain [$load getInst]
      set output_net [[pin_of [$load getInst] OUTPUT] getNet]
      set next {}
      foreach iterm [$output_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend next $iterm
        }
      }
      set load [expr {[llength $next] == 1 ? [lindex $next 0] : ""}]
    }
    if {[llength $chain] == 0} {
      continue
    }
    set target [lmap iterm $next {[$iterm getInst] getLocation}]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $target {lindex $point 0}]] / [llength $target]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $target {lindex $point 1}]] / [llength $target]}]
  foreach inst $chain {
    $inst setLocation $x $y
    lappend chain_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
puts "revb: [llength $chain_cells] port buffers and delay cells moved to their logic"
set file [open $build/reports/5_eco_moved.txt w]
puts $file [join [lsort -dictionary $chain_cells] "\n"]
close $file

# BUFFERS
# Each delivery net is cut into pieces of at most 80 um by BUFx12f repeaters placed along its
# route, first along the spine at the pin's height, then down or up to the register side.
# Outputs take them from the driver towards the pin, the two ready inputs from the pin towards
# their loads. BUFx4f at 100 um left repeater inputs at up to 369 ps in the first routed trial,
# because the bus runs side by side on M6.
set spacing [dbu 80.0]
set ready_nets {}
set repeater BUFx12f_ASAP7_75t_L
set ready_repeater BUFx12f_ASAP7_75t_L

proc terminal_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points at the given fractions of the way from one end to the other, along the spine
# first and then across it.
proc route_points {from to count} {
  lassign $from x1 y1
  lassign $to x2 y2
  set along [expr {abs($x2 - $x1)}]
  set across [expr {abs($y2 - $y1)}]
  set total [expr {$along + $across}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set step [expr {double($total) * $k / ($count + 1)}]
    if {$step <= $along} {
      lappend points [list [expr {round($x1 + ($x2 > $x1 ? $step : -$step))}] $y1]
    } else {
      set rest [expr {$step - $along}]
      lappend points [list $x2 [expr {round($y1 + ($y2 > $y1 ? $rest : -$rest))}]]
    }
  }
  return $points
}

foreach name $moved {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set iterms {}
  foreach iterm [$net getITerms] {
    if {!$output || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] == 0} {
    error "revb: $name has no cell on its net"
  }

  # The far end of the net: the driver of an output, or the mean of a ready input's loads.
  set cells [lmap iterm $iterms {terminal_location $iterm}]
  set far_x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / [llength $cells]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
  set length [expr {abs([lindex $pin 0] - $far_x) + abs([lindex $pin 1] - $far_y)}]
  set count [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
  lappend touched [$net getName]
  if {$count == 0} {
    continue
  }

  if {$output} {
    # Along the spine at the pin's height from the driver's column, then across to the driver.
    set points [lreverse [route_points $pin [list $far_x $far_y] $count]]
    foreach point $points {
      lassign $point x y
      set buffer [insert_buffer -load_pins [get_ports $name] -buffer_cell $repeater \
        -location [list [microns $x] [microns $y]] -buffer_name revb_repeater -net_name revb_net]
      lappend new_cells [get_full_name $buffer]
    }
  } else {
    # The outside drives a ready input with a BUFx2 only, so the first repeater stands at the pin.
    set points [concat [list [list [expr {[lindex $pin 0] - [dbu 3.0]}] [lindex $pin 1]]] \
      [route_points $pin [list $far_x $far_y] $count]]
    set driven [$net getName]
    lappend ready_nets $driven
    foreach point $points {
      lassign $point x y
      set buffer [insert_buffer -net [get_nets $driven] -buffer_cell $ready_repeater \
        -location [list [microns $x] [microns $y]] -buffer_name revb_repeater -net_name revb_net]
      lappend new_cells [get_full_name $buffer]
      set driven [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      lappend ready_nets $driven
    }
  }
}
puts "revb: [llength $new_cells] repeaters on [llength $moved] delivery nets"

# The ready nets take triple spacing on M6 and M7, where they cross the spine beside the
# delivery bus, because coupling to the bus is most of their load.
create_ndr -name ready_spacing -width {M6 0.032 M7 0.032} -spacing {M6 0.096 M7 0.096}
foreach name $ready_nets {
  assign_ndr -ndr ready_spacing -net $name
}
puts "revb: [llength $ready_nets] ready nets spaced"

# DELAY CELLS ON THE READY INPUTS
# The base's hold repair put a delay cell after each ready pin (HB4xp67, about 95 ps at SS),
# when no wire stood ahead of it. The repeaters now give that path its hold, so each delay cell
# on a ready input's setup path takes the plain buffer of its own width in place, and keeps it
# if the input's hold at FF stays 10 ps or more on the placement estimate. The estimate charges
# the repeated wire more than the routed M6 does, which is why the margin is kept.
set plain {HB2xp67 BUFx2 HB3xp67 BUFx3 HB4xp67 BUFx4}
set hold_margin 10.0
set swapped_delay {}
foreach port {dlv0_ready dlv1_ready} {
  estimate_parasitics -placement
  set cells [dict create]
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -corner slow -group_path_count 20 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && [regexp {^(HB[234]xp67)_ASAP7_75t_(S?L)$} [[[$iterm getInst] getMaster] getName] -> delay vt]} {
        dict set cells [[$iterm getInst] getName] [list [$iterm getInst] [[$iterm getInst] getMaster] \
          [[ord::get_db] findMaster [dict get $plain $delay]_ASAP7_75t_$vt]]
      }
    }
  }
  if {[dict size $cells] == 0} {
    continue
  }
  dict for {name cell} $cells {
    lassign $cell inst before after
    $inst swapMaster $after
  }
  estimate_parasitics -placement
  set hold [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay min -corner fast] 0] slack]
  if {$hold < $hold_margin} {
    dict for {name cell} $cells {
      lassign $cell inst before after
      $inst swapMaster $before
    }
    puts [format "revb: %s keeps its %d delay cells, hold at FF %.1f ps without them" $port [dict size $cells] $hold]
    continue
  }
  dict for {name cell} $cells {
    lappend swapped_delay $name
    foreach iterm [[lindex $cell 0] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  puts [format "revb: %s delay cells to plain buffers: %s, hold at FF %.1f ps" $port [dict keys $cells] $hold]
}

# PLACEMENT
# Only the new repeaters are legalized: every other placed cell is locked for the step.
set locked {}
set is_new [dict create]
foreach name [concat $new_cells $chain_cells] {
  dict set is_new $name 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# GLOBAL ROUTE
# The old north routes of the delivery nets and any wire on the new nets go, so that the
# detailed router takes them from the new guides.
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "revb: wires removed from $destroyed nets"
# The ready inputs' nets route on M4 to M7 (eco/revb_ready_layers.tcl).
source eco/revb_ready_layers.tcl
ready_layers_raise
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
ready_layers_restore
ready_layers_report

write_db $build/5_eco_grt.odb

# ESTIMATE
# A first look at the changed ports on the placement estimate, which charges long wires
# 32 ohm/um where the routed spine buses run on M6 and M7 at 12. Their timing is closed after
# routing, on extracted parasitics, by the base's own setup and slew swaps.
estimate_parasitics -placement
foreach {label ports} {delivery {dlv0_* dlv1_*} R {axi_r*}} {
  foreach direction {output input} {
    set selected [get_ports $ports -filter "direction == $direction"]
    set to_from [expr {$direction eq "output" ? "-to" : "-from"}]
    set path [lindex [find_timing_paths $to_from $selected -path_delay max -corner slow -group_path_count 1] 0]
    puts [format "revb: %s %ss, setup at SS on the placement estimate %.1f ps" $label $direction [get_property $path slack]]
  }
}
# The ready inputs again, with the global route's estimate of the nets that it routed.
estimate_parasitics -global_routing
foreach port {dlv0_ready dlv1_ready} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -corner slow] 0]
  puts [format "revb: %s, setup at SS on the global route's estimate %.1f ps" $port [get_property $path slack]]
}
