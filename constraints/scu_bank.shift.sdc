source /opt/signoff/sdc.tcl

# clk, scan shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# spine buffers of the top drive the inputs, its wires load the outputs
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sram has only a typical view, so its cells get a 10% derate in place
# of the 5% above.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# same share of the period outside as in functional mode
set outside [at_mean_arrival clk]
set outside_max 6000
set outside_min 0

# scan
set_input_delay {*}$outside -max $outside_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $outside_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {scan_out[*]}]

# operation ports
set_input_delay {*}$outside -max $outside_max [get_ports {src_valid src_op[*] dst_valid dst_op[*]}]
set_input_delay {*}$outside -min $outside_min [get_ports {src_valid src_op[*] dst_valid dst_op[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {src_credit dst_credit}]
set_output_delay {*}$outside -min $outside_min [get_ports {src_credit dst_credit}]

# record port
set_input_delay {*}$outside -max $outside_max [get_ports rec_credit]
set_input_delay {*}$outside -min $outside_min [get_ports rec_credit]
set_output_delay {*}$outside -max $outside_max [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {rec_valid rec_data[*]}]

# reset and status
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min $outside_min [get_ports rst_n]
set_output_delay {*}$outside -max $outside_max [get_ports idle]
set_output_delay {*}$outside -min $outside_min [get_ports idle]
