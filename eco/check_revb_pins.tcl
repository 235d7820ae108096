set failures 0
set checked 0

proc report {target figure limit pass} {
  incr ::checked
  if {!$pass} {
    incr ::failures
  }
  puts [format "revb   %-32s %-40s limit %-22s %s" $target $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc cannot_read {what} {
  puts "check_revb_pins: cannot read $what"
  exit 1
}

proc open_block {path} {
  if {![file readable $path]} {
    cannot_read $path
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    cannot_read "$path ($message)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    cannot_read "$path (no block)"
  }
  return [$chip getBlock]
}

# {name {layer x1 y1 x2 y2 ...}} of every signal pin.
proc pin_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}

proc is_delivery {name} {
  return [expr {[string match dlv0_* $name] || [string match dlv1_* $name]}]
}

set base_block [open_block $::env(REVB_BASE_DB)]
set base [pin_shapes $base_block]
set block [open_block $::env(REVB_DB)]
set eco [pin_shapes $block]
set die [$block getDieArea]
set tech [[[$block getChip] getDb] getTech]
set dbu [$block getDbUnitsPerMicron]

# SPINE
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "irt_slice"} {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
if {[llength $rows] != 8} {
  cannot_read "the spine ([llength $rows] irt_slice instances)"
}
set rows [lsort -integer -index 0 $rows]
set spine_bottom [lindex $rows 0 1]
set spine_top [lindex $rows end 0]
set margin [expr {2 * $dbu}]

# DELIVERY PINS
# On the east edge, on M4 or M6 tracks, within the spine less 2 um at each side.
set delivery 0
set off {}
foreach name [dict keys $eco] {
  if {![is_delivery $name]} {
    continue
  }
  incr delivery
  set boxes [dict get $eco $name]
  if {[llength $boxes] == 0} {
    lappend off $name
  }
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set ok [expr {$layer in {M4 M6} && $x2 >= [$die xMax] && $y1 >= $spine_bottom + $margin && $y2 <= $spine_top - $margin}]
    if {$ok} {
      set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
      set ok [expr {[lsearch -exact -integer $grid [expr {($y1 + $y2) / 2}]] >= 0}]
    }
    if {!$ok} {
      lappend off $name
    }
  }
}
set off [lsort -unique $off]
report "delivery pins east, M4/M6 tracks" "[llength $off] of $delivery off [join [lrange $off 0 2]]" "0 off, 132 pins" \
  [expr {$delivery == 132 && [llength $off] == 0}]

# OTHER PINS
set changed {}
set missing {}
dict for {name boxes} $base {
  if {[is_delivery $name]} {
    continue
  }
  if {![dict exists $eco $name]} {
    lappend missing $name
  } elseif {[dict get $eco $name] ne $boxes} {
    lappend changed $name
  }
}
report "other pins as in the base" "[llength $changed] moved, [llength $missing] missing [join [lrange [concat $changed $missing] 0 2]]" \
  "0" [expr {[dict size $base] > 0 && [llength $changed] + [llength $missing] == 0}]

# SPACING
# Pins on one layer of the east edge keep two tracks between centres, as the base's pin placer does.
set closest ""
set crowded {}
foreach layer {M4 M6} {
  set pitch [[$tech findLayer $layer] getPitch]
  set centres {}
  dict for {name boxes} $eco {
    foreach box $boxes {
      lassign $box box_layer x1 y1 x2 y2
      if {$box_layer eq $layer && $x2 >= [$die xMax]} {
        lappend centres [list [expr {($y1 + $y2) / 2}] $name]
      }
    }
  }
  set centres [lsort -integer -index 0 $centres]
  for {set i 1} {$i < [llength $centres]} {incr i} {
    set gap [expr {[lindex $centres $i 0] - [lindex $centres [expr {$i - 1}] 0]}]
    set tracks [expr {double($gap) / $pitch}]
    if {$closest eq "" || $tracks < $closest} {
      set closest $tracks
    }
    if {$gap < 2 * $pitch} {
      lappend crowded [lindex $centres $i 1]
    }
  }
}
report "east pins two tracks apart" [format "closest %s tracks, %d closer" \
  [expr {$closest eq "" ? "none" : [format %.1f $closest]}] [llength $crowded]] "2 tracks" \
  [expr {$closest ne "" && [llength $crowded] == 0}]

if {$checked == 0} {
  puts "check_revb_pins: nothing checked"
  exit 1
}
if {$failures > 0} {
  puts "check_revb_pins: $failures of $checked targets failed"
  exit 1
}
puts "check_revb_pins: all $checked targets met"
