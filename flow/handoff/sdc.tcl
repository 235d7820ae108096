set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

source [file dirname [info script]]/liberty.tcl
read_db $::env(HANDOFF_DB)

# The port budgets refer to the registers' mean clock arrival, so the extracted parasitics
# are read first and the reference registers are picked on them.
read_spef $::env(HANDOFF_SPEF)
set ::mode $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)/${level}_$mode.sdc
