set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HUB_BUILD)
file mkdir $build/reports

read_db $build/5_2_grt_repaired.odb
source flow/hub/liberty.tcl

# DETAILED ROUTE
# M2 to M7, as the global route; the slices block M1 to M5, so the top crosses them on M6 and M7.
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt -output_maze $build/logs/5_route_maze.log -verbose 1
check_antennas -report_file $build/reports/5_route_antennas.rpt
write_db $build/5_route.odb
