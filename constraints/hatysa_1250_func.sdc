# Hatysa top of the 1.25 GHz grade, functional mode

# Core clock
create_clock -name core_clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold the test controls off
# Functional mode runs with the scan multiplexers on their data inputs and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Tie the partitions' constant snoop bits
# Each partition drives snoop bits 57, 64 and 65 (the upper kind bit and the reserved bits) from tie
# cells, which its timing model cannot state, so the constant is given at its pins. Without it the
# cluster snoop ports of those bits are unconstrained endpoints.
set_case_analysis 0 [get_pins {u_stop*/cluster_snp_data[57] u_stop*/cluster_snp_data[64] u_stop*/cluster_snp_data[65]}]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scale the buffer SRAMs' typical view to the corner
source constraints/sram_derates.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Cluster ports
set cluster_inputs [get_ports -filter "direction == input" cluster*]
set cluster_outputs [get_ports -filter "direction == output" cluster*]
set_input_delay {*}$core -max 320 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 320 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# Memory-side ports
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 396 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 396 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# APB ports
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports
# Chains 0 to 19 shift on the core clock and chain 20 on the APB clock, each given half its period.
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

# Time the scan enable as a scan input where the layout frees it
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Drop setup on the scan ports
# The scan enable is held low in this mode, so it never switches and nothing that enters a chain
# is captured. Their hold checks stay.
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]

# Bound the clock crossings
# The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or carries
# data held stable while its request is synchronized, so only its wire delay is bounded, to one
# core period, and its hold check is meaningless.
set crossing_bound 800
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound the asynchronous resets
# Both resets are asserted asynchronously and released through a reset synchronizer, so no clock
# times them. Each takes its domain's ideal clock at zero delay only so that every input is
# constrained, and a bound of one period of that clock replaces its checks. The ideal clock is
# used, not the tree's mean arrival, because the bound ignores clock latency at its end while a
# reference pin would add the tree's latency at its start.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports presetn]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
