# One OpenROAD run for each mode and corner. With several corners loaded, a fast view takes slow clock-to-output
# delays and hides hold misses at the top level.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
source constraints/lsu_$mode.sdc
set_propagated_clock [all_clocks]

# Drivers and loads belong to the neighbour at the top level, not to the view. An input transition
# in place of the driving cell keeps the clock port's buffer out of every arc.
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]

write_timing_model -library_name lsu_${mode}_$corner $out/lsu_${mode}_$corner.lib
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/lsu.lef
}
