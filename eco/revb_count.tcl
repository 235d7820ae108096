proc cannot_read {what} {
  puts "revb_count: cannot read $what"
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

# {name {master x y orient placed}} of every instance, and of the fill apart, since fill
# is removed ahead of the ECO's placement and laid again after its routing.
proc instances {block} {
  set cells [dict create]
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$inst isPlaced]]
  }
  return [list $cells $fill]
}

set limit 1500
lassign [instances [open_block $::env(REVB_BASE_DB)]] base base_fill
lassign [instances [open_block $::env(REVB_DB)]] eco eco_fill
if {[dict size $base] == 0 || [dict size $eco] == 0} {
  cannot_read "instances ([dict size $base] in the base, [dict size $eco] after the ECO)"
}

set added {}
set removed {}
set resized {}
set moved {}
set kept 0
dict for {name before} $base {
  if {![dict exists $eco $name]} {
    lappend removed $name
    continue
  }
  incr kept
  set after [dict get $eco $name]
  if {[lindex $before 0] ne [lindex $after 0]} {
    lappend resized $name
  }
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    lappend moved $name
  }
}
dict for {name after} $eco {
  if {![dict exists $base $name]} {
    lappend added $name
  }
}

# A database of another design shares almost no names with the base.
if {$kept < [dict size $base] / 2} {
  cannot_read "the ECO database as a change of the base: only $kept of [dict size $base] instances kept"
}

foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  puts [format "%-18s %6d  %s" $label [llength $names] [join [lrange [lsort $names] 0 2]]]
}
puts [format "%-18s %6d  in the base, %d after the ECO (not counted)" fill $base_fill $eco_fill]
set changed [llength [lsort -unique [concat $added $removed $resized $moved]]]
puts [format "%-18s %6d  limit %d  %s" "instances changed" $changed $limit [expr {$changed <= $limit ? "PASS" : "FAIL"}]]
if {$changed > $limit} {
  exit 1
}
