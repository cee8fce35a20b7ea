# Ports, derates and crossings shared by every mode, sourced after the clocks.
# The bounds of one core period follow core_period, which the mode's file
# sets (943 ps, or a speed grade's period).

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Residual input, west edge
set residual_ports [get_ports {res_valid res_frame_start res_data[*]}]
set_input_delay {*}$core_edge -max 380 $residual_ports
set_input_delay {*}$core_edge -min 0 $residual_ports

# Command output, east edge
set command_ports [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_edge -max 430 $command_ports
set_output_delay {*}$core_edge -min 0 $command_ports

# Register ring, south edge
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2200 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out]

# Resets
# rst_n and ring_rst_n are asynchronous and feed only the first stages of
# 2-flop synchronizers in their own domains. They are referred to their own
# clocks so that the timer traces them, and their wire is bounded to one core
# period.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous pin can change at any time, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The request and the acknowledge each enter a 2-flop synchronizer. Their
# wire is bounded to one core period, so that a change reaches the first
# stage within one cycle of either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ring.request_q*] -to [get_cells u_cmd.u_request_sync.sync_first_q*]
# The request has no hold relation to clk, whose edges it doesn't follow.
set_false_path -hold -from [get_cells u_ring.request_q*] -to [get_cells u_cmd.u_request_sync.sync_first_q*]
# Bounded like the request.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cmd.acknowledge_q*] -to [get_cells u_ring.u_acknowledge_sync.sync_first_q*]
# The acknowledge has no hold relation to ring_clk.
set_false_path -hold -from [get_cells u_cmd.acknowledge_q*] -to [get_cells u_ring.u_acknowledge_sync.sync_first_q*]

# The command holding register is loaded only while the request is low and
# stays stable until the core has seen the request through its synchronizer
# and copied the command, which is at least two core cycles later. A bound of
# one core period keeps the copy settled.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ring.command_hold_q*] -to [get_clocks clk]
# The copy is taken while the holding register is stable, so no hold check.
set_false_path -hold -from [get_cells u_ring.command_hold_q*] -to [get_clocks clk]
# The result word is written only while the acknowledge is low and stays
# stable until the ring has seen the acknowledge through its synchronizer and
# copied the word. Bounded like the holding register.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cmd.result_q*] -to [get_cells u_ring.result_q*]
# The ring copies the word while it is stable, so no hold check.
set_false_path -hold -from [get_cells u_cmd.result_q*] -to [get_cells u_ring.result_q*]
