set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HUB_BUILD)
file mkdir $build/reports

read_db $build/4_cts.odb
source flow/hub/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(HUB_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source flow/hub/routing_layers.tcl

# OUTPUT BUFFERS OF THE NORTH AND SOUTH PORTS
# The north and south ports are 124 um from the spine's edge, over a row of slices or in a
# channel, with no room for a cell on the way. Behind the BUFx6f output buffers sign-off at
# 6723beb read up to 297 ps of slew at SS on the delivery outputs. Each output buffer there is
# made a BUFx16f; timed on that run's parasitics this took 28 ps off the worst, and the rest
# lay in the wires (see the channels in routing_layers.tcl).
set block [ord::get_db_block]
set die [$block getDieArea]
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set sized 0
set unsized {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    # A constant output (the low address bits) never switches.
    continue
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    if {[$driver getMaster] ne $strong} {
      $driver swapMaster $strong
      incr sized
    }
  } else {
    lappend unsized [$bterm getName]
  }
}
puts "Outputs on the north and south edges: $sized output buffers made BUFx16f"
if {[llength $unsized] > 0} {
  error "outputs on the north and south edges without an output buffer: $unsized"
}
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Congestion is allowed here, and judged in the repair session that follows.
file delete {*}[glob -nocomplain $build/reports/5_congestion*.rpt]
global_route -congestion_iterations 20 -congestion_report_file $build/reports/5_congestion.rpt \
  -congestion_report_iter_step 5 -allow_congestion -verbose

# The port budgets are referred to the registers' mean clock arrival, which the routed clock
# wires move, so the SDC is read again on the route's parasitics. Read at the start, before any
# parasitics, it put the arrival 90 ps early and failed input hold by as much.
estimate_parasitics -global_routing
source $::env(HUB_SDC)

# SLICE COLUMNS ON THE ROUTE
# The trunk routes on M4 to M7 and comes out faster than the tree's M5 estimate, the more so
# the nearer a column is to the clock pin: routed, the east columns' slices were clocked 37 to
# 49 ps ahead of the registers' mean at FF, and their outputs missed hold by 21 ps. Each
# column is brought to the mean at FF here, by pads ahead of its tap. Setup from the slices
# into the top had 177 to 404 ps in those columns, so the SS corner is left to follow.
# The target is 10 ps after the mean: balanced to the mean itself, the routed top of 6723beb
# missed hold by 5.0 ps at FF on slice outputs wired straight to registers on late gated leaves,
# and a hold margin of 20 ps at repair instead of 10 found 11,231 endpoints to pad, against
# 1,243. Paths from the top into the slices, which this costs 10 ps of hold, are repaired
# with the rest.
source scripts/clock_report.tcl
source flow/hub/clock_pads.tcl
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set insertion [dict get [slice_insertion $::env(SLICE_VIEWS)] fast]
set pad_delay 10.0
set column_target 10.0
set bank_pad_delay 17.0
for {set round 0} {$round < 5} {incr round} {
  # REGISTER BANKS ON THE ROUTE
  # On the route one branch of the free registers' tree came out 50 ps after the rest at SS,
  # where the tree's estimate had every register within 30 ps, and its registers broke the port
  # skew limit. In the first two rounds each bank earlier than the registers' 97th percentile at SS
  # takes pads ahead of its gate or leaf buffer, about 17 ps each. The nets that a pad splits
  # lose their parasitics until the next route, so the columns wait for that route.
  set bank_pads 0
  if {$round < 2} {
    set banks [register_banks slow]
    set arrivals [lsort -real [concat {*}[dict values $banks]]]
    set bank_target [lindex $arrivals [expr {int(0.97 * ([llength $arrivals] - 1))}]]
    dict for {name values} $banks {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set driver [$block findInst $name]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      for {set index 0} {$index < int(round(($bank_target - $mean) / $bank_pad_delay))} {incr index} {
        pad_pin $block $pad_master [$driver findITerm $input]
        incr bank_pads
      }
    }
    puts [format "banks round %d: registers from %.1f to %.1f ps at SS, target %.1f ps, %d pads" \
      $round [lindex $arrivals 0] [lindex $arrivals end] $bank_target $bank_pads]
  }

  set means [column_means $block fast]
  set plan {}
  foreach column [expr {$bank_pads > 0 ? {} : {0 1 2 3}}] {
    set early [expr {[dict get $means registers] + $column_target - [dict get $means $column] - $insertion}]
    set count [expr {int(round($early / $pad_delay))}]
    puts [format "column %d round %d: %+.1f ps against the registers' mean at FF, %d pads" \
      $column $round [expr {$column_target - $early}] [expr {max($count, 0)}]]
    if {$count > 0} {
      dict set plan $column $count
    }
  }
  if {[dict size $plan] == 0 && $bank_pads == 0} {
    break
  }
  dict for {column count} $plan {
    set driver [$block findInst clock_slices$column]
    for {set index 0} {$index < $count} {incr index} {
      set driver [add_pad $block $pad_master $driver]
    }
  }
  detailed_placement
  file delete {*}[glob -nocomplain $build/reports/5_congestion*.rpt]
  global_route -congestion_iterations 20 -congestion_report_file $build/reports/5_congestion.rpt \
    -congestion_report_iter_step 5 -allow_congestion
  estimate_parasitics -global_routing
  source $::env(HUB_SDC)
}
write_db $build/5_1_grt.odb

