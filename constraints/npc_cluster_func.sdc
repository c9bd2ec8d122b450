# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan enable is held low so that every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# HEADER IN
set_input_delay {*}$core -max 450 [get_ports {header_in_valid header_in_data[*] header_in_desc[*] header_in_last}]
set_input_delay {*}$core -min 0 [get_ports {header_in_valid header_in_data[*] header_in_desc[*] header_in_last}]
set_output_delay {*}$core -max 450 [get_ports header_in_ready]
set_output_delay {*}$core -min 0 [get_ports header_in_ready]

# HEADER OUT
set_input_delay {*}$core -max 500 [get_ports header_out_ready]
set_input_delay {*}$core -min 0 [get_ports header_out_ready]
set_output_delay {*}$core -max 500 [get_ports {header_out_valid header_out_data[*] header_out_desc[*] header_out_last}]
set_output_delay {*}$core -min 0 [get_ports {header_out_valid header_out_data[*] header_out_desc[*] header_out_last}]

# LOOKUP MEMORY
set_input_delay {*}$core -max 550 [get_ports {lookup_req_ready lookup_rsp_*}]
set_input_delay {*}$core -min 0 [get_ports {lookup_req_ready lookup_rsp_*}]
set_output_delay {*}$core -max 550 [get_ports {lookup_req_valid lookup_req_addr[*] lookup_req_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {lookup_req_valid lookup_req_addr[*] lookup_req_tag[*]}]

# INSTRUCTION STORE
set_input_delay {*}$core -max 550 [get_ports {refill_req_ready refill_rsp_*}]
set_input_delay {*}$core -min 0 [get_ports {refill_req_ready refill_rsp_*}]
set_output_delay {*}$core -max 550 [get_ports {refill_req_valid refill_req_addr[*]}]
set_output_delay {*}$core -min 0 [get_ports {refill_req_valid refill_req_addr[*]}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# SCAN PORTS
# Chain 7 holds the APB flops and is timed on pclk like the APB ports. The
# scan ports keep their budgets in this mode too, because the flow repairs
# hold in this mode only, and the first flop behind each scan input needs it.
set apb_chain 7
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain == $apb_chain} continue
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 450 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 450 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb -max 450 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$apb_chain\]"]

# RESETS
# Both resets are asynchronous at the pins and go only to reset synchronizers (the top's,
# the APB block's and each engine's). The zero delays only give them a launching clock, and
# the bound of one core period from the pin replaces a budget. Hold is not checked.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB CROSSINGS
# The request and acknowledge cross through two-flop synchronizers and the data they qualify
# is held until the handshake completes, so the paths are bounded by one core period for skew
# between bits. Hold between the unrelated clocks is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
