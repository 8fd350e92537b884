source flow/settings.tcl

read_db $build_dir/route.odb
lap "read"

set reports $build_dir/reports
file mkdir $reports

# fill
# one filler pair for each Vt, so that every gap gets the implant of its neighbours
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose
lap "fill"

# The database is written before extraction, which drops the router's patches
# from it. The ECO stage writes the final views from this one.
write_db $build_dir/finish.odb

# parasitics at both corners
read_timing_views
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/finish.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/finish.spef
}
lap "extraction"

set report [open $reports/final.rpt w]
report_corners $report
report_clock_spread $report
close $report
foreach corner $corners {
  report_clock_skew -setup -scenes $corner >> $reports/final.rpt
  report_clock_skew -hold -scenes $corner >> $reports/final.rpt
}
report_design_area >> $reports/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/final_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock_expanded >> $reports/final_timing.rpt
lap "reports"
