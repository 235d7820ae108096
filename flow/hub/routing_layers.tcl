# ROUTING LAYERS
# Signals and clocks route on M2 to M7. The slices block M1 to M5, so the top crosses them on
# M6 and M7 only. M2 carries the cells' own wiring in the spine and keeps the largest derate.
# M6 and M7 are derated least, because the buses that the spine cannot hold run on them over the
# slices, where no pin or cell asks for room.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.1
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M6-M7 0.05

# CLOCK NET RULES
# The tree's double-spacing rule is taken off every clock net before routing. With the rule on,
# the router ends each round of extra iterations with overflow, drops the rule on one net and
# starts another round. With five iterations a round the hub went through three rounds in
# 12 minutes and did not finish.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
