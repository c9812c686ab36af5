# sf_slice scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tag and pointer macros have only a typical view, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
# scan_en is left free, so its paths to the scan-enable and clock-gate test pins are timed against its 5 ns.
# Hold test mode on during shift
set_case_analysis 1 [get_ports test_mode]
# Give the macro pins to the request pipeline
set_case_analysis 0 [get_ports bist_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester drives and samples every port at half the 100 MHz shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 5000

# Request dispatch
set request_inputs [get_ports {req_valid req_op* req_core* req_txid* req_line*}]
set request_outputs [get_ports {req_stop req_idle}]
set_input_delay {*}$outside -max $port_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $port_budget $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Configuration and reset
set config_inputs [get_ports {cfg_way_mask* rst}]
set config_outputs [get_ports cfg_init_done]
set_input_delay {*}$outside -max $port_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $port_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Table requests and responses
set table_inputs [get_ports {tbl_credit tbl_rsp_*}]
set table_outputs [get_ports tbl_req_*]
set_input_delay {*}$outside -max $port_budget $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs
set_output_delay {*}$outside -max $port_budget $table_outputs
set_output_delay {*}$outside -min 0 $table_outputs

# BIST commands and logs
set bist_inputs [get_ports {bist_mode bist_ce bist_we bist_addr* bist_wdata bist_check bist_expect bist_elem* bist_clear bist_sel*}]
set bist_outputs [get_ports {bist_fail* bist_log_*}]
set_input_delay {*}$outside -max $port_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $port_budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Scan and test
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
