set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(REVB_BUILD)

read_db $build/5_5_closing.odb
source flow/hub/liberty.tcl

# SETUP AND SLEW SWAPS
# The list from scripts/slew_eco.tcl on this database's extracted parasitics under revision B's
# constraints: SLVT twins, which change no wire.
set swaps [open $build/5_3_slew_eco.txt]
foreach line [split [string trim [read $swaps]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line instance twin
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
    error "revb: cannot give $instance the master $twin"
  }
  puts "revb swap: $instance -> $twin"
}
close $swaps

# FILL
set fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# CONSTRAINTS
# The functional mode of revision B as read on the final layout, for the hand-off.
set ::mode func_revb
set ::clock_tree_built 1
read_sdc $::env(REVB_SDC)
write_sdc $build/6_final.sdc
