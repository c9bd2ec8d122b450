# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take the wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x21}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set return_bus_share 600
set top_share 550

# refill
set_input_delay {*}$outside -max $return_bus_share [get_ports {refill_rsp_valid refill_rsp_data*}]
set_input_delay {*}$outside -max $top_share [get_ports refill_req_ready]
set_output_delay {*}$outside -max $top_share [get_ports {refill_req_valid refill_req_addr*}]

# lookup request and return
set_input_delay {*}$outside -max $return_bus_share [get_ports {lookup_rsp_valid lookup_rsp_slot* lookup_rsp_data*}]
set_input_delay {*}$outside -max $top_share [get_ports lookup_req_ready]
set_output_delay {*}$outside -max $top_share [get_ports {lookup_req_valid lookup_req_key* lookup_req_op* lookup_req_slot*}]

# packet load and unload
set_input_delay {*}$outside -max $top_share [get_ports {load_valid load_data* load_last load_seq* unload_ready}]
set_output_delay {*}$outside -max $top_share [get_ports {load_ready unload_valid unload_data* unload_last unload_seq*}]

# control and identity
set_input_delay {*}$outside -max $top_share [get_ports {engine_id* engine_enable watchdog_limit*}]
set_output_delay {*}$outside -max $top_share [get_ports engine_error]

# scan
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]

# hold
set_input_delay {*}$outside -min 0 [get_ports -filter {direction == input} {engine_* watchdog_* load_* unload_* lookup_* refill_* scan_in*}]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESET
# rst_n is asynchronous and only reaches the reset synchronizer. Its delay is
# bounded to one cycle from the pin, and it has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
