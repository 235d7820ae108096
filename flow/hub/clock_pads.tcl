# CLOCK PADS
# A pad is a buffer put ahead of a clock driver's input, next to it, to delay that driver's
# sinks. Pads are numbered across stages, so their names stay unique.
proc add_pad {block master driver} {
  return [pad_pin $block $master [$driver findITerm A]]
}

proc pad_pin {block master input} {
  set index 0
  while {[$block findInst clock_pad_$index] ne "NULL"} {
    incr index
  }
  set name clock_pad_$index
  set feed [$input getNet]
  set pad [odb::dbInst_create $block $master $name]
  lassign [[$input getInst] getLocation] x y
  $pad setLocation [expr {$x + [ord::microns_to_dbu 1.08]}] $y
  $pad setPlacementStatus PLACED
  set padded [odb::dbNet_create $block ${name}_clock]
  $padded setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $padded
  $input connect $padded
  return $pad
}

# Mean arrival in ps at one corner of the top's registers, and of the slice clock pins of each
# column, keyed by column number. Needs the ::clock_arrival procedures of the hub's SDC.
proc column_means {block corner} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set means [dict create registers [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  foreach column {0 1 2 3} {
    set values {}
    foreach iterm [[[[$block findInst clock_slices$column] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set vertex [lindex [[get_pins [[$iterm getInst] getName]/core_clk] vertices] 0]
        lappend values [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner] * 1e12}]
      }
    }
    dict set means $column [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# The clock gate above a register's clock pin, or "" for a register without one.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Arrivals in ps at one corner of the top's registers by bank, keyed by the bank's driver: the
# clock gate of a gated register, else the buffer that drives its clock pin.
proc register_banks {corner} {
  set banks [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set bank [gate_of $iterm]
    if {$bank eq ""} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          set bank [$load getInst]
        }
      }
    }
    dict lappend banks [$bank getName] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $banks
}
