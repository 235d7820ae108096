source [file dirname [info script]]/scan_shift_trace.tcl

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
# Physical-only cells (fill, decap, taps) have no logic model and are left out of the netlist.
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] && $master ni $physical_only} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)

# SLICE CHAINS
# At the top, a chain that enters a slice takes the slice's chain as traced in the
# slice's own database.
set slice_chains {}
if {[info exists ::env(SCAN_SLICE_CHAINS)]} {
  set file [open $::env(SCAN_SLICE_CHAINS)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] chain length inversions last problem
    dict set slice_chains $chain [list $length $inversions $last $problem]
  }
  close $file
}

# CHAINS
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chains
  }
}

set output [open $::env(SCAN_CHAINS) w]
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length 0
  set inversions 0
  set last ""
  set problem ""
  set seen {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {[catch {
    while 1 {
      lassign [scan_next $net] kind object polarity
      incr inversions $polarity
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "ends on [$object getName]"
        }
        break
      }
      if {$kind eq "flop"} {
        if {[dict exists $seen [$object getId]]} {
          error "loops back to [$object getName]"
        }
        dict set seen [$object getId] 1
        if {![string match SDFH* [[$object getMaster] getName]]} {
          error "[$object getName] is a [[$object getMaster] getName], whose output polarity is not known here"
        }
        incr length
        incr inversions
        incr stitched
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
        continue
      }

      # A slice: its chain, then on from the matching scan_out pin.
      set pin [[$object getMTerm] getName]
      regexp {\[([0-9]+)\]} $pin -> inner
      if {![dict exists $slice_chains $inner]} {
        error "no traced slice chain for [[$object getInst] getName]/$pin"
      }
      lassign [dict get $slice_chains $inner] inner_length inner_inversions inner_last inner_problem
      if {$inner_problem ne ""} {
        error "slice chain $inner: $inner_problem"
      }
      incr length $inner_length
      incr inversions $inner_inversions
      set last "[[$object getInst] getName]/$inner_last"
      set net [[[$object getInst] findITerm "scan_out\[$inner\]"] getNet]
    }
  } message]} {
    set problem $message
  }
  puts $output [join [list $chain $length $inversions $last $problem] \t]
}

# Every scan flop of this level must be on a chain.
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts $output "# flops $stitched $flops"
close $output
