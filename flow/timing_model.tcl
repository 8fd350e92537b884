source flow/settings.tcl

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the parent.
set corner $::env(VIEW_CORNER)
read_db $build_dir/final/$design.odb
define_corners $corner
foreach file $liberty($corner) {
  read_liberty -corner $corner $file
}

# The SDC's driving cells are ignored here, since write_timing_model would add
# the clock port's driver to every arc. The parent's own cells drive the ports.
rename ::sta::set_driving_cell {}
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/final/${design}_$corner.lib
