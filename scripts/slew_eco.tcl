# Slew ECO on a routed database: the driver of every pin whose slew on the extracted parasitics
# exceeds the threshold at the slow corner takes its SLVT twin. The twin has the same footprint
# and pin shapes, so no wire changes. Drivers that have no twin, or are SLVT already, are
# reported and left.
proc swap_slew_drivers {threshold_ps report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # The violators against the threshold, read back from the checker's own report.
  set_max_transition $threshold_ps [current_design]
  report_check_types -max_slew -violators -corner slow > $report_file
  set names {}
  set file [open $report_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $file

  set swapped 0
  set done {}
  set left {}
  foreach name [lsort -unique $names] {
    set net "NULL"
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      lappend left "$name (no net)"
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      lappend left "$name (driven by a port)"
      continue
    }
    if {[$driver getName] in $done} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin_name]} {
      lappend left "$name ([$driver getName] is $master)"
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      lappend left "$name ($master has no SLVT twin)"
      continue
    }
    if {![$driver swapMaster $twin]} {
      lappend left "$name ([$driver getName] did not take $twin_name)"
      continue
    }
    puts "slew ECO: $name, [$driver getName] $master -> $twin_name"
    lappend done [$driver getName]
    incr swapped
  }
  puts "slew ECO: [llength $names] pins over $threshold_ps ps, $swapped drivers swapped, [llength $left] left"
  foreach entry $left {
    puts "slew ECO: left $entry"
  }
}
