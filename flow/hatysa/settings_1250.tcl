# Top settings of the 1.25 GHz grade, over the base's

# Hold misses left after repair are repaired again to 5 ps. mem_req_ready reaches the buffer SRAMs' enable, address
# and write select, whose window between setup at SS and hold at FF leaves no room for the 10 ps margin. With the
# address and write select buffered at their pins (below), 5 ps fits: routed, setup +16.6 ps at SS and hold +5.1 ps
# at FF in run D7, where a 2 ps floor gave +13.2 and +2.4 ps (D6).
set hold_floor_margin 5

# A buffer of its own at each address and write select pin of the order buffer's SRAMs. The late mem_req_ready
# selects them through muxes that drove both macros over long wires, and their slow edges at SS spread the path
# wider than the window between setup at SS and hold at FF.
set macro_input_pins {u_order_buffer.u_sram_*.u_macro/addr_in* u_order_buffer.u_sram_*.u_macro/we_in}
set macro_input_buffer BUFx4_ASAP7_75t_R
