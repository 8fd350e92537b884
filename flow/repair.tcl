source flow/settings.tcl

read_db $build_dir/stitch.odb
read_timing_views
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# slew, capacitance and the scan enable tree
# scan_en drives every scan flop and clock gate, but under case analysis its
# load is invisible to repair_design, so the case is lifted for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup at ss
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_iterations $repair_iterations

connect_supplies
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/repair.odb
