set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HUB_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(SLICE_VIEWS)/irt_slice.lef
source flow/hub/liberty.tcl
read_verilog $build/1_synth.v
link_design irt_hub

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# OUTLINE
# The die follows from the slice abstract: four slices and three channels across, two slice rows and the spine up.
# Slice origins sit on the M5 track pitch, so the slices' pins stay on the top's tracks.
set slice_master [[ord::get_db] findMaster irt_slice]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site != "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set m5_pitch [[$tech findLayer M5] getPitch]

# The spine is 56 um, not the 44 um first planned. At 44 um the global route of the clocked top kept
# 2,855 of overflow after five iterations, horizontal, beside the monitor keep-out (where 24 um of the
# spine stay open) and at the centre, which 2,052 nets cross against about 1,770 tracks (see the record
# of the top's routing). 12 um more opens a half more room beside the keep-out; the outline is then 1.75:1.
set channel_max [dbu 12.0]
set spine_target [dbu 56.0]

set slice_pitch [snap_down [expr {$slice_width + $channel_max}] $m5_pitch]
set channel [expr {$slice_pitch - $slice_width}]
set spine_bottom [snap_up $slice_height $row_height]
set spine_top [expr {$spine_bottom + round(double($spine_target) / $row_height) * $row_height}]
set die_width [snap_up [expr {3 * $slice_pitch + $slice_width}] $site_width]
set die_height [expr {$spine_top + $slice_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]] \
  -core_area [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
source $platform/openRoad/make_tracks.tcl

puts [format "hub die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
  [ord::dbu_to_microns $slice_width] [ord::dbu_to_microns $slice_height] \
  [ord::dbu_to_microns $channel] [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]]

# SLICES
# u_slice0 to u_slice3 fill the bottom row west to east with their pins north (R0), u_slice4 to u_slice7 the top row
# mirrored (MX), so that every slice faces the spine.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "irt_slice"} {
    regexp {(\d+)\D*$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
if {[llength $slices] != 8} {
  error "expected 8 irt_slice instances, found [llength $slices]"
}

foreach entry [lsort -integer -index 0 $slices] {
  lassign $entry number inst
  set column [expr {$number % 4}]
  set x [expr {$column * $slice_pitch}]
  if {$number < 4} {
    set y 0
    set orient R0
  } else {
    set y $spine_top
    set orient MX
  }
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus FIRM
}

# CHANNELS
for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$column * $slice_pitch + $slice_width}]
  set x2 [expr {($column + 1) * $slice_pitch}]
  foreach {y1 y2} [list 0 $spine_bottom $spine_top $die_height] {
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}

# MONITOR KEEP-OUT
# The process and voltage monitor takes 20 x 20 um in the spine, centred a third of the way from the west edge.
set keepout_size [dbu 20.0]
set keepout_x1 [expr {$die_width / 3 - $keepout_size / 2}]
set keepout_y1 [expr {($spine_bottom + $spine_top) / 2 - $keepout_size / 2}]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]
set keepout [odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
# A ring 1 um wide round it holds no cell either. With cells placed within 0.1 um of its
# edges, which lie off the routing tracks, the detailed router could not clear the wires and
# vias that reach their pins at its north-east corner (runs/hub_route.rst).
set halo [dbu 1.0]
odb::dbBlockage_create $block [expr {$keepout_x1 - $halo}] [expr {$keepout_y1 - $halo}] \
  [expr {$keepout_x2 + $halo}] [expr {$keepout_y2 + $halo}]

# ROWS
# Standard cell rows exist only in the spine, one row height clear of the slices, whose supply pins and blockages
# reach a little past their outline.
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y < $spine_bottom + $row_height || $row_y + 2 * $row_height > $spine_top} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

# The tap cells place no cell in a row that the keep-out and its ring only partly cover, so they
# are taken out by hand.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $keepout_x1 - $halo && [$box xMin] < $keepout_x2 + $halo &&
      [$box yMax] > $keepout_y1 - $halo && [$box yMin] < $keepout_y2 + $halo} {
    odb::dbInst_destroy $inst
  }
}

# SCAN FLOPS
# The flops take their scan masters before any is placed, so that the fixed registers below
# and the placer see their final widths.
source flow/hub/scan.tcl
swap_scan_flops

# REVISION B RESERVE
# The registers at the delivery and R ports are placed at the spine centre and fixed there, so that revision B can
# carry delivery to the east edge by buffering from the same registers. Delivery registers sit above the spine's
# centre line and R registers below it, in every second row.
proc port_registers {patterns} {
  set ports [get_ports -quiet $patterns]
  set pins [concat \
    [get_fanin -to [get_ports -quiet -filter "direction == output" $ports] -startpoints_only -flat] \
    [get_fanout -from [get_ports -quiet -filter "direction == input" $ports] -endpoints_only -flat]]
  set registers {}
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet $pins]] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend registers [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -unique -index 0 $registers] {lindex $entry 1}]
}

set centre_x [snap_down [expr {$die_width / 2}] $site_width]
set centre_y [expr {$spine_bottom + [snap_down [expr {($spine_top - $spine_bottom) / 2}] [expr {2 * $row_height}]]}]
set register_columns 16
set column_pitch [dbu 2.16]
set line_pitch [expr {2 * $row_height}]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set revb_registers {}
foreach {patterns side} {{dlv*} 1 {axi_r*} -1} {
  set index 0
  foreach inst [port_registers $patterns] {
    if {[lsearch -exact $revb_registers $inst] >= 0} {
      continue
    }
    set x [expr {$centre_x + ($index % $register_columns - $register_columns / 2) * $column_pitch}]
    set line [expr {$index / $register_columns}]
    set y [expr {$side > 0 ? $centre_y + $line * $line_pitch : $centre_y - ($line + 1) * $line_pitch}]
    set width [[$inst getMaster] getWidth]
    foreach span [lsort -integer -index 0 [dict get $occupied $y]] {
      lassign $span x1 x2
      if {$x < $x2 && $x + $width > $x1} {
        set x $x2
      }
    }
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend revb_registers $inst
    incr index
  }
}
puts "revision B registers: [llength $revb_registers] at the spine centre"

# A soft blockage keeps the middle of the spine between the centre and the east-end logic free of ordinary cells,
# as room for delivery's buffers.
set reserve_half_height [dbu 5.4]
set reserve [odb::dbBlockage_create $block [expr {$centre_x + [dbu 20.0]}] \
  [expr {$centre_y - $reserve_half_height}] [expr {$die_width - [dbu 30.0]}] \
  [expr {$centre_y + $reserve_half_height}]]
$reserve setSoft

# PINS
# Each port group has its edge and span. West and east pins sit at the spine on M4 and M6. South and north pins are
# placed in name order at the centre on M7, over the centre channel and the slices beside it, where the pin placer
# would not put them.
set groups {
  west  {ing* cpl*}
  east  {ring_* scan_* test_mode *clk *rst_n}
  south {axi_*}
  north {dlv*}
}
set edge_names {west left east right}
set pin_spacing [dbu 0.256]
set pin_margin [dbu 2.0]
set assigned {}
foreach {edge patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend pins [get_full_name $port]
    }
  }
  set pins [lsort -dictionary -unique $pins]
  lappend assigned {*}$pins
  puts "pins $edge: [llength $pins]"
  if {$edge == "west" || $edge == "east"} {
    set low [ord::dbu_to_microns [expr {$spine_bottom + $pin_margin}]]
    set high [ord::dbu_to_microns [expr {$spine_top - $pin_margin}]]
    set_io_pin_constraint -pin_names $pins -region "[dict get $edge_names $edge]:$low-$high"
    continue
  }
  # place_pin does not snap to the track grid, and a pin off the M7 tracks has no access for the
  # detailed router (DRT-0255), so the first pin is put on an M7 track and the rest follow at a
  # whole number of tracks.
  set m7 [$tech findLayer M7]
  set m7_grid [$block findTrackGrid $m7]
  set m7_origin [lindex [$m7_grid getGridX] 0]
  set m7_pitch [$m7 getPitch]
  set x [expr {$centre_x - [llength $pins] * $pin_spacing / 2}]
  set x [expr {$m7_origin + round(double($x - $m7_origin) / $m7_pitch) * $m7_pitch}]
  # place_pin takes the pin's centre, so the pins sit half their length inside the edge.
  set half_length [dbu 0.1]
  set y [expr {$edge == "south" ? $half_length : $die_height - $half_length}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M7 -pin_size {0.032 0.2} \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set x [expr {$x + $pin_spacing}]
  }
}
foreach port [get_ports *] {
  if {[lsearch -exact $assigned [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no edge"
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M7} -min_distance 2 -min_distance_in_tracks

# POWER GRID
source flow/hub/pdn.tcl

write_db $build/2_floorplan.odb
