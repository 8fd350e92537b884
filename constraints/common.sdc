set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The arrays have only a typical view, so their own arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" chi_*]
set_load 10 [get_ports -filter "direction == output" axi_*]
set_load 4 [get_ports -filter "direction == output" cfg_*]
set_load 4 [get_ports -filter "direction == output" scan_*]

source /opt/signoff/sdc.tcl

# chi, west edge
set outside [at_mean_arrival clk]
set chi_inputs [get_ports -filter "direction == input" chi_*]
set chi_outputs [get_ports -filter "direction == output" chi_*]
set_input_delay {*}$outside -max 430 $chi_inputs
set_input_delay {*}$outside -min 0 $chi_inputs
set_output_delay {*}$outside -max 430 $chi_outputs
set_output_delay {*}$outside -min 0 $chi_outputs

# axi, east edge
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 590 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 590 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# scan
# The last chain shifts the reg_clk registers, so its two ports count from
# reg_clk, below. The others and scan_en count from clk.
set reg_clk_chain {scan_in[15] scan_out[15]}
set scan_inputs {}
set scan_outputs {}
foreach port [get_ports scan_*] {
  if {[get_full_name $port] in $reg_clk_chain} continue
  if {[get_property $port direction] eq "input"} {
    lappend scan_inputs $port
  } else {
    lappend scan_outputs $port
  }
}
set_input_delay {*}$outside -max 4500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# register port, on reg_clk
set reg_outside [at_mean_arrival reg_clk]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$reg_outside -max 4500 $cfg_inputs
set_input_delay {*}$reg_outside -min 0 $cfg_inputs
set_output_delay {*}$reg_outside -max 4500 $cfg_outputs
set_output_delay {*}$reg_outside -min 0 $cfg_outputs
set_input_delay {*}$reg_outside -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and reg_rst_n assert asynchronously and release through reset_sync, so removal is not checked.
# One clk period bounds the assertion in place of a port budget.
set_max_delay -ignore_clock_latency 1066.67 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# The request and acknowledge pass through sync_2ff, and the read data is held stable by the handshake.
# One clk period, with no hold check, bounds every register path between the two asynchronous clocks.
set clk_registers [all_registers -clock clk]
set reg_clk_registers [all_registers -clock reg_clk]
set_max_delay -ignore_clock_latency 1066.67 -from $reg_clk_registers -to $clk_registers
set_max_delay -ignore_clock_latency 1066.67 -from $clk_registers -to $reg_clk_registers
set_false_path -hold -from $reg_clk_registers -to $clk_registers
set_false_path -hold -from $clk_registers -to $reg_clk_registers

# The clk half samples cfg_write, cfg_addr and cfg_wdata straight from the pins, a reg_clk cycle or more
# after they settle. They get their 4.5 ns outside plus one clk period, with no hold check.
set held_inputs [get_ports {cfg_write cfg_addr* cfg_wdata*}]
set_max_delay -ignore_clock_latency 5566.67 -from $held_inputs -to $clk_registers
set_false_path -hold -from $held_inputs -to $clk_registers
