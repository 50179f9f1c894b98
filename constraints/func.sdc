# Dauntless-DFT functional mode

# Clocks
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold test control off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {s_axis_tready apb_prdata* apb_pready apb_pslverr sensor_alarm scan_out*}]
set_load 10 [get_ports m_axis_t*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs' Liberty is typical only, so they take the 10% derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# The sensor's outputs are valid 300 ps after its clock edge at the latest, and how long they hold after the
# edge is not stated. Its slow and typical views give 0.300 ns, which setup takes with the 10% late derate of
# a view that is not characterised for each corner. The early derate of 0 times hold at every corner from a
# clock-to-output of 0 ps.
set_timing_derate -early 0.0 -cell_delay [get_lib_cells */thermal_droop_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */thermal_droop_sensor]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# West stream from the MIMO detector
set west_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 355 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 355 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# East stream to the demapper
set east_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 445 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs
set_input_delay {*}$core_clock -max 445 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# North APB and alarm
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 2200 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2200 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 2000 [get_ports sensor_alarm]
set_output_delay {*}$apb_clock -min 0 [get_ports sensor_alarm]

# Scan pins while idle
# Chains 0 to 13 hold core clock flops and chains 14 and 15 the APB clock's, so each port takes its chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_clock -max 355 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 355 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set apb_scan_in [get_ports {scan_in[14] scan_in[15]}]
set apb_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$apb_clock -max 355 $apb_scan_in
set_input_delay {*}$apb_clock -min 0 $apb_scan_in
set_output_delay {*}$apb_clock -max 355 $apb_scan_out
set_output_delay {*}$apb_clock -min 0 $apb_scan_out

# Clock domain crossings
# clk and pclk are asynchronous. Every signal that crosses goes through a two-flop synchronizer, or is held
# under a request and acknowledge handshake, so its path is bounded to one core clock period instead of being
# cut by clock groups, which would leave it unbounded.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The capturing synchronizer or handshake takes care of hold across the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same bound from the APB side, for ENABLE, the table read ports and the twiddle request.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the crossing is covered by the synchronizers and the handshake.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n only reaches the asynchronous clear of the core reset synchronizer, so its delay is bounded to one clk period.
set_max_delay 888.9 -from [get_ports rst_n]
# The synchronizer releases on its own clock, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# presetn clears the APB reset synchronizer and also gates sensor_alarm low at once, which is the alarm's
# asynchronous path to the power controller. Both are bounded to one pclk period, of which the path to
# sensor_alarm also gives its 2.0 ns output budget to the power controller.
set_max_delay 4000 -from [get_ports presetn]
# presetn is released through its synchronizer and gates the alarm without a clock, so no hold check applies.
set_false_path -hold -from [get_ports presetn]
