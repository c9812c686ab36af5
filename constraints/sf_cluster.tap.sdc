# sf_cluster TAP access mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set clk_period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TAP clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 33 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The table's vector and count macros have only a typical view, so they take twice the derate.
set table_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $table_macros
set_timing_derate -cell_delay -late 1.10 $table_macros

# Test controls
# Follow a mode net back from the first slice, through buffers and inverters, to the register that holds it.
proc mode_register {pin value} {
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
        if {[get_property $cell is_inverter]} {
            set value [expr {!$value}]
        } elseif {![get_property $cell is_buffer]} {
            return [list $value $driver]
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
}

# Hold scan off during TAP access
set_case_analysis 0 [get_ports scan_en]
# Hold the TAP's test-mode register off during TAP access
set_case_analysis {*}[mode_register [get_pins u_slice0/test_mode] 0]

# The BIST mode stays free, so the crossings are timed both while BIST runs and while it is off.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# Request channel
set request_inputs [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -max 500 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Response channel
set response_outputs [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -max 445 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# Snoop channel
set snoop_outputs [get_ports {snp_valid snp_addr* snp_sharers*}]
set_output_delay {*}$outside -max 555 $snoop_outputs
set_output_delay {*}$outside -min 0 $snoop_outputs

# Scan ports
# The tester drives scan_en and scan_in at half the clk period. It samples scan_out only in shift, at
# 100 MHz against 5 ns, so at speed scan_out has only to settle within the period. The sign-off wants an output
# budget above 0, so the outside gets a tenth of the period (111 ps).
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 555 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 111 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# TAP ports
# TMS and TDI are sampled on the rising edge of tck.
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -max 10000 $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs

# TDO and its enable change on the falling edge, so their 10 ns count from that edge.
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap_outside -clock_fall -max 10000 $tap_outputs
set_output_delay {*}$tap_outside -clock_fall -min 0 $tap_outputs

# The enable also passes a rising-edge gate, which changes only as the controller leaves Test-Logic-Reset.
# The receiver samples it on the rising edge a full tck period later, as it does the falling-edge data.
set_multicycle_path -setup 2 -rise_from [get_clocks tck] -to [get_ports tap_tdo_en]
# Keep the hold check of the gate on its own launching edge
set_multicycle_path -hold 1 -rise_from [get_clocks tck] -to [get_ports tap_tdo_en]

# Asynchronous resets
# The resets carry a zero input delay only so that every input has a clock; the bounds below replace it.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$tap_outside 0 [get_ports trst_n]

# rst_n only enters the core reset synchronizer, whose first stage must see it within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless on the asynchronous rst_n, which is synchronized.
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously and must reach it within half a tck period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# Hold is meaningless on the asynchronous trst_n.
set_false_path -hold -from [get_ports trst_n]

# Clock crossings
# Every clk to tck path ends in a two-flop synchronizer or in data that a synchronized flag qualifies, so one clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The clk to tck crossings are asynchronous, so hold does not apply.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Every tck to clk path ends in a two-flop synchronizer or in data that a synchronized flag qualifies, so one clk period bounds it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The tck to clk crossings are asynchronous, so hold does not apply.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
