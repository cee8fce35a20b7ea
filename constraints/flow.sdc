# Layout constraints: the functional mode with scan_en left free

# Core clock: 943 ps, unless a speed grade's constraints set core_period
# before they source this file
if {![info exists core_period]} {
    set core_period 943
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

source [file join [file dirname [info script]] interface.sdc]

# Scan enable
set_input_delay {*}$core_edge 0 [get_ports scan_en]
# scan_en is left free in the layout, so that the shift paths are timed at the
# functional clocks and get their hold repair. It is static in each mode, so
# its tree only has to settle within one core period, whichever clock takes it.
set_max_delay $core_period -from [get_ports scan_en]
# A static pin has no hold check.
set_false_path -hold -from [get_ports scan_en]

# Scan ports, as in the functional mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 380 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 430 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 2200 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]
