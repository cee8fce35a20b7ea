# Clamp patch alone, with its ports' budgets in the 1.0 layout

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]

# Round registers to the output registers: the round registers' QN nets
# already carry loads, and the lanes' own inverter and AND-OR gate follow
set_input_delay -clock clk 150 [get_ports {lane0_round_n* lane1_round_n* output_load_n}]
set_output_delay -clock clk 450 [get_ports {lane0_command_n* lane1_command_n*}]

# Executor registers, and the result registers' D nets, which arrive late
set_input_delay -clock clk 150 [get_ports {state_n* operation_n* address_n* data_n* request_sync_n abandoned_n rst}]
set_input_delay -clock clk 800 [get_ports {result_data_d* result_code_high_d}]
set_output_delay -clock clk 60 [get_ports {result_data_next* result_code_high_next}]
