create_clock -name clk -period 1066.67 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# scan_en is an inserted control and stays low in functional operation
set_case_analysis 0 [get_ports scan_en]

# The scan flops check setup on SI whatever scan_en holds. With scan_en at 0
# every scan flop loads D, so a value arriving on SI from scan_in is never
# captured and scan_out only shows a chain's last flop. Their setup is checked
# in shift, against the 4.5 ns budgets, and hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

source [file join [file dirname [info script]] common.sdc]
