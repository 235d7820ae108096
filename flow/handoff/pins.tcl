set level $::env(HANDOFF_LEVEL)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# SIGNAL PINS BY EDGE
# West and east run south to north, south and north run west to east.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [llength [$bpin getBoxes]] == 0} {
    error "pin [$bterm getName] has no shape"
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set along $x
  } else {
    error "pin [$bterm getName] at ([microns $x], [microns $y]) um lies on no edge"
  }
  lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [microns $x] [microns $y]]
}
if {[llength $pins] == 0} {
  error "$level has no signal pin"
}

set csv [open $::env(HANDOFF_OUT)/${level}_pins.csv w]
puts $csv "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {west north east south} {
  set order 0
  set on_edge [lsort -dictionary -index 2 [lsearch -all -inline -exact -index 0 $pins $edge]]
  foreach pin [lsort -integer -index 1 $on_edge] {
    lassign $pin edge along name direction layer x y
    puts $csv [join [list $edge $order $name $direction $layer $x $y] ,]
    incr order
  }
  puts "$level pins $edge: $order"
}
close $csv
