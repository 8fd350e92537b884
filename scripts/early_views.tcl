# stand-ins for the final views from a stage's database, parasitics estimated from placement
source flow/settings.tcl
read_db $::env(EARLY_DB)
read_timing_views
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6

set out $::env(EARLY_OUT)
file mkdir $out
estimate_parasitics -placement -spef_file $out/slc_slice.spef
file rename -force $out/slc_slice_ss.spef $out/slc_slice.spef
file delete $out/slc_slice_ff.spef
write_db $out/slc_slice.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $out/slc_slice.v
