set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NETLIST
set physical_only {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
  TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_only $out/6_final.v

# LEF
# Every signal layer of the level is blocked over the whole die, wired or not, so the next
# level routes only above it.
set die [$block getDieArea]
foreach name $::env(HANDOFF_BLOCKED_LAYERS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $out/$level.lef
