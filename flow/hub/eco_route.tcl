read_db $::env(ROUTE_IN)
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# After an ECO the detailed router can stop on a pin of an untouched net that has lost its
# access point (DRT-1231). The make rule collects such pins from the failed attempts, and
# their nets lose their wires here, so that the router takes them again from their guides.
if {[file exists $::env(ROUTE_ACCESS)]} {
  set file [open $::env(ROUTE_ACCESS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    if {[regexp {^PIN/(.+)$} $name -> port]} {
      set bterm [$block findBTerm $port]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set iterm [$block findITerm $name]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      error "ECO route: no net on $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route: wires of [$net getName] removed for $name"
  }
}

# NETS LEFT WITH A VIOLATION
# A route that ends unclean is taken up again from its own database, with the wires of the
# nets that its report names removed.
if {[info exists ::env(ROUTE_RIPUP)] && [file exists $::env(ROUTE_RIPUP)]} {
  set file [open $::env(ROUTE_RIPUP)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route: wires of $name removed for a violation"
  }
}

# DETAILED ROUTE
# A violation that the router cannot clear keeps it going to its 64th pass (one M4 short
# held revision B's trial for over 40 minutes), so it stops at the 20th. The slice's ECO
# routes on its own layers, M2 to M5 (ROUTE_LAYERS).
set layers M2-M7
if {[info exists ::env(ROUTE_LAYERS)]} {
  set layers $::env(ROUTE_LAYERS)
}
set_routing_layers -signal $layers -clock $layers
file delete $::env(ROUTE_DRC)
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1 -droute_end_iter 20
if {![file exists $::env(ROUTE_DRC)]} {
  error "ECO route: no report at $::env(ROUTE_DRC)"
}
set file [open $::env(ROUTE_DRC)]
set violations [regexp -all -line {violation type} [read $file]]
close $file
puts "ECO route: $violations violations"
check_antennas -report_file [file rootname $::env(ROUTE_DRC)]_antennas.rpt
if {$violations > 0} {
  write_db [file rootname $::env(ROUTE_OUT)]_unclean.odb
  error "ECO route: $violations violations left, see $::env(ROUTE_DRC)"
}
write_db $::env(ROUTE_OUT)
