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
source scripts/clock_report.tcl
source flow/hub/clock_pads.tcl
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set insertion [dict get [slice_insertion $::env(SLICE_VIEWS)] fast]
set pad_delay 10.0
for {set round 0} {$round < 4} {incr round} {
  set means [column_means $block fast]
  set plan {}
  foreach column {0 1 2 3} {
    set early [expr {[dict get $means registers] - [dict get $means $column] - $insertion}]
    set count [expr {int(round($early / $pad_delay))}]
    puts [format "column %d round %d: %+.1f ps against the registers' mean at FF, %d pads" \
      $column $round [expr {-$early}] [expr {max($count, 0)}]]
    if {$count > 0} {
      dict set plan $column $count
    }
  }
  if {[dict size $plan] == 0} {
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

