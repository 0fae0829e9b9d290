# Hatysa top layout settings

# Outline
# The partition side P comes from the ring_stop abstract. The die box is 3P + 3 channels wide and
# 2P + 2 channels high, and the north-east quarter is left to the cache tag pipeline.
set partition_master ring_stop
set channel 12.0
# The south strip holds the cluster ports' buffers. At 6 um it left the channel under the notch 6 um tall,
# which overflowed at global route; at 1.6 um the port buffers moved away and missed setup.
set edge_margin 2.70

# Layers
set min_signal_layer M2
set max_signal_layer M7
set partition_pin_layer M3
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_layer_over_partition_horizontal M6

# Buffer SRAMs
set sram_master fakeram7_128x64
set sram_halo 1.0
set sram_gap 2.16
set sram_hold_room 2.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30
set row_min_width 14.0

# Placement
set place_density 0.60

# Scan
set scan_chain_count 5
set scan_first_chain 16
set scan_flop_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_skip_patterns {*sync*.stage1* *sync*.stage2*}

# Port buffers
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree
# The partitions stay on the tree as sinks, whose own latency the tree builder reads from their
# timing models, so the top's registers arrive with the partitions' internal registers.
set clock_ports {clk pclk}
set test_ports {scan_en test_mode}
set macro_clock_pin clk
set macro_clock_buffer BUFx4_ASAP7_75t_L
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 40

# Partition clock pins are delayed in steps of one buffer until the partitions' internal registers arrive within the
# tolerance of the lag after the top's registers, in ps
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_lag 20
set partition_clock_tolerance 8

# Timing repair after the tree, in ps, with the larger scan flops free for sizing
set sizable_scan_flops {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
set setup_margin 10
set hold_margin 10

# Limit repair, in percent of each limit kept in hand
set slew_margin 10
set cap_margin 10

# Routing
set routing_adjustment 0.2

# The channel under the notch carries stop 0's ring lanes and the east ports' wires west, and its gcells just outside
# stop 0's and stop 1's ring pins are the top's tightest at global route. A strip of 2.16 um (eight rows) along each
# partition's ring side is kept free of logic, and the hold register is placed after global placement midway between
# the four stops' ring_hold pins, 10 um north of the middle, where its buffers stay out of the channel and it is still
# within 10 um of even. Without these, one or two gcell edges there took more than what detailed routing can fill.
set pin_strip 2.16
set balanced_registers {u_hold.ring_hold* u_stop*/ring_hold 0 10}

# Fill
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
