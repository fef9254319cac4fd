# Functional mode constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have one view for every corner, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Core clock ports, north edge
set core_clock [at_mean_arrival clk_core]
set mac_inputs [get_ports {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_desc_ready}]
set mac_outputs [get_ports {mac_rx_tready mac_desc_data[*] mac_desc_first mac_desc_last mac_desc_valid}]
set_input_delay {*}$core_clock -max 424 $mac_inputs
set_input_delay {*}$core_clock -min 0 $mac_inputs
set_output_delay {*}$core_clock -max 424 $mac_outputs
set_output_delay {*}$core_clock -min 0 $mac_outputs

# Core clock ports, east edge
set pc_inputs [get_ports {pc_req_valid pc_req_station[*] pc_req_tone[*]}]
set pc_outputs [get_ports {pc_req_ready pc_rsp_valid pc_rsp_data[*] pc_rsp_stale pc_rsp_slot[*] pc_upd_valid pc_upd_station[*]}]
set_input_delay {*}$core_clock -max 376 $pc_inputs
set_input_delay {*}$core_clock -min 0 $pc_inputs
set_output_delay {*}$core_clock -max 376 $pc_outputs
set_output_delay {*}$core_clock -min 0 $pc_outputs

# Register clock ports, south edge
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max 2000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 2000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Test ports, held by case analysis above or unconnected until the chains are stitched
set core_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 376 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 376 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# The last chain runs on the register clock
set_input_delay {*}$reg_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[7]}]

# The register handshake crosses between asynchronous clocks. The request and acknowledge
# levels enter two-flop synchronizers, so their wires are bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins u_regs.u_req_sync.meta_reg/D]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_regport.u_ack_sync.meta_reg/D]
# The held address and data are stable a register clock cycle before the request rises and stay
# until it falls. The read data is loaded on the core edge on which the acknowledge rises, and the
# port samples it only after the synchronized acknowledge, at least a register clock cycle later.
# Both are therefore bounded to one register clock period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold between the asynchronous clocks has no meaning, and the bound above keeps the setup side.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Reset pins are asynchronous and reach only the first flop of their own synchronizer, so the
# wire to that flop is bounded to one period of its clock. The input delay only gives the bound
# a start.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_reg_n]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
