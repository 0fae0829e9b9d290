# Ring stop of the 1.25 GHz grade, functional mode

# Core clock
create_clock -name core_clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional operation, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set data_inputs [get_ports -filter "direction == input && name != clk"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ring interface
set ring_inputs [get_ports {ring_req_in[*] ring_rsp_in[*]}]
set ring_outputs [get_ports {ring_req_out[*] ring_rsp_out[*] hold_request}]
set_input_delay {*}$outside -max 320 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 670 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Ring hold, from the top's one hold register placed for even arrival at the four stops
set_input_delay {*}$outside -max 250 [get_ports ring_hold]
set_input_delay {*}$outside -min 0 [get_ports ring_hold]

# Configuration interface
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 320 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 670 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Cluster interface
set cluster_inputs [get_ports -filter "direction == input" {cluster_*}]
set cluster_outputs [get_ports -filter "direction == output" {cluster_*}]
set_input_delay {*}$outside -max 410 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 410 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# Reset, released from the top's synchronizer register
set_input_delay {*}$outside -max 320 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The reset also clears the cluster handshake outputs at once as it asserts. That edge is asynchronous, so it is bounded
# instead of timed against the clock. The bound counts both port budgets, which leaves 200 ps inside the partition.
set gated_outputs [get_ports {cluster_req_ready cluster_snp_valid cluster_upd_ready}]
# The reset's input delay counts from the mean clock arrival, which the bound ignores, so the bound adds it back.
# With both corners loaded, as in the layout flow, the slow corner's arrival is taken.
if {[catch {mean_clock_arrival core_clk} reset_launch]} {
    set reset_launch [mean_clock_arrival core_clk slow]
}
set_max_delay [expr {$reset_launch + 320 + 200 + 410}] -ignore_clock_latency -from [get_ports rst_n] -to $gated_outputs
set_false_path -hold -from [get_ports rst_n] -to $gated_outputs

# Stop number, tied at the top and timed as a ring input
set_input_delay {*}$outside -max 320 [get_ports {stop_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {stop_id[*]}]

# Scan ports
set_input_delay {*}$outside -max 320 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 670 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# A chain's last flop drives its scan output, which nothing reads while the scan enable is low. The path is cut
# here and timed in shift mode, so that the flop can stay where its functional logic needs it.
set_false_path -to [get_ports {scan_out[*]}]

# Derate for variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scale the filter SRAMs' typical view to the corner
source constraints/sram_derates.sdc
