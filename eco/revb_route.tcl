set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(REVB_BUILD)
file mkdir $build/reports

read_db $build/5_eco_grt.odb
source flow/hub/liberty.tcl
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# After an ECO the detailed router can stop on a pin of an untouched net that has lost its
# access point (DRT-1231). The make rule collects such pins from the failed attempts, and
# their nets lose their wires here, so that the router takes them again from their guides.
set access_file $build/5_access_pins.txt
if {[file exists $access_file]} {
  set file [open $access_file]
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
      error "revb route: no net on $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "revb route: wires of [$net getName] removed for $name"
  }
}

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/logs/5_route_maze.log -verbose 1
set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set file [open $build/reports/5_route_drc.rpt]
  set violations [regexp -all -line {violation type} [read $file]]
  close $file
}
puts "revb route: $violations violations"
check_antennas -report_file $build/reports/5_route_antennas.rpt
if {$violations > 0} {
  write_db $build/5_route_unclean.odb
  error "revb route: $violations violations left, see $build/reports/5_route_drc.rpt and 5_route_unclean.odb"
}
write_db $build/5_route.odb
