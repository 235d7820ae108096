set db [odb::dbDatabase_create]
odb::read_db $db $::env(FAULT_INPUT_DB)
set block [[$db getChip] getBlock]

# ONE RESIZE OVER THE LIMIT
# 1,501 cells of the base take their SLVT twins, one more than revision B may change.
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped == 1501} {
    break
  }
  set master [$inst getMaster]
  if {[regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin] && [$master getType] ne "CORE_SPACER"} {
    set twin_master [$db findMaster $twin]
    if {$twin_master ne "NULL" && [$inst swapMaster $twin_master]} {
      incr swapped
    }
  }
}
if {$swapped != 1501} {
  error "only $swapped cells with an SLVT twin"
}

odb::write_db $db $::env(FAULT_OUTPUT_DB)
