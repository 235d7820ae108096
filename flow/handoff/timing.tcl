set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set name ${level}_[string tolower $::env(HANDOFF_CORNER)]

source [file dirname [info script]]/liberty.tcl
read_db $::env(HANDOFF_DB)

# CONSTRAINTS
# The port drivers are left out, the clock's among them, because write_timing_model folds a
# driving cell into every arc of the view and the next level would read hold as better than it
# is. The constraints go in ahead of the SPEF, because a load set after it is timed wrongly
# until it is read again.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so the three corners' SPEF are alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$name.spef
if {[catch {exec grep -c {^\*D_NET} $out/$name.spef} nets] || $nets == 0} {
  error "$out/$name.spef holds no extracted net: is $::env(HANDOFF_DB) routed?"
}
puts "$name: $nets nets extracted"
read_spef $out/$name.spef

# TIMING VIEW
write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $out/$name.lib
