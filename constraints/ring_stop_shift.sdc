# Ring stop, scan shift mode

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The tester holds the scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Drive and load the ports
set data_inputs [get_ports -filter "direction == input && name != clk"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 758 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Ring and configuration interfaces
set ring_inputs [get_ports {ring_req_in[*] ring_rsp_in[*] ring_hold cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set ring_outputs [get_ports {ring_req_out[*] ring_rsp_out[*] hold_request cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 400 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 758 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Cluster interface
set cluster_inputs [get_ports -filter "direction == input" {cluster_*}]
set cluster_outputs [get_ports -filter "direction == output" {cluster_*}]
set_input_delay {*}$outside -max 455 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 455 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# Reset and stop number
set_input_delay {*}$outside -max 400 [get_ports {rst_n stop_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n stop_id[*]}]

# The reset also clears the cluster handshake outputs at once as it asserts. That edge is asynchronous, so it is bounded
# instead of timed against the clock. The bound counts both port budgets, which leaves 200 ps inside the partition.
set gated_outputs [get_ports {cluster_req_ready cluster_snp_valid cluster_upd_ready}]
# The reset's input delay counts from the mean clock arrival, which the bound ignores, so the bound adds it back.
# With both corners loaded, as in the layout flow, the slow corner's arrival is taken.
if {[catch {mean_clock_arrival core_clk} reset_launch]} {
    set reset_launch [mean_clock_arrival core_clk slow]
}
set_max_delay [expr {$reset_launch + 400 + 200 + 455}] -ignore_clock_latency -from [get_ports rst_n] -to $gated_outputs
set_false_path -hold -from [get_ports rst_n] -to $gated_outputs

# Derate for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The filter SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]
