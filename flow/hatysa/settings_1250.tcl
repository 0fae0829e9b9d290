# Top settings of the 1.25 GHz grade, over the base's

# The hold register, placed after global placement midway between the four stops' ring_hold pins. At the middle
# itself, 6 um above stop 1, its buffers joined the east-west nets that crowd into the channel under the notch, and
# M4 overflowed there at global route; 10 um further north it is still within 10 um of even.
set balanced_registers {u_hold.ring_hold* u_stop*/ring_hold 0 10}

# Hold misses left after repair are repaired again to 2 ps. The buffer SRAMs' enable from mem_req_ready has a window
# of 238 ps between setup at SS and hold at FF, of which its logic spreads over 224 ps, so the 10 ps margin does not
# fit there.
set hold_floor_margin 2

# A strip of 2.16 um (eight rows) along each partition's ring side kept free of logic. Without it the gcells just
# outside stop 0's and stop 1's ring pins took 104% of what detailed routing can fill at global route.
set pin_strip 2.16

# A buffer of its own at each address and write select pin of the order buffer's SRAMs. The late mem_req_ready
# selects them through muxes that drove both macros over long wires, and their slow edges at SS spread the path
# wider than the window between setup at SS and hold at FF.
set macro_input_pins {u_order_buffer.u_sram_*.u_macro/addr_in* u_order_buffer.u_sram_*.u_macro/we_in}
set macro_input_buffer BUFx4_ASAP7_75t_R
