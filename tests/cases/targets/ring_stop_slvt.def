VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring_stop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 110160 ) ;
COMPONENTS 14 ;
    - u_bank1.g_way\[0\].u_sram.u_macro fakeram7_256x34 + FIXED ( 75546 8640 ) N ;
    - u_slot.next_q\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 50004 100440 ) N ;
    - u_slot.next_q\[1\] SDFHx1_ASAP7_75t_SL + PLACED ( 51004 100440 ) N ;
    - u_slot._0001_ XOR2x1_ASAP7_75t_SL + PLACED ( 52004 100440 ) N ;
    - u_slot._0002_ AND2x2_ASAP7_75t_SL + PLACED ( 53004 100440 ) N ;
    - u_slot._0003_ OR2x2_ASAP7_75t_SL + PLACED ( 54004 100440 ) N ;
    - u_slot._0004_ AO21x1_ASAP7_75t_SL + PLACED ( 55004 100440 ) N ;
    - u_lookup._0005_ NAND2x1_ASAP7_75t_L + PLACED ( 50004 60480 ) N ;
    - u_lookup._0006_ INVx2_ASAP7_75t_R + PLACED ( 51004 60480 ) N ;
    - u_lookup.hit_q DFFHQNx1_ASAP7_75t_R + PLACED ( 52004 60480 ) N ;
    - u_lookup._0007_ BUFx2_ASAP7_75t_R + PLACED ( 53004 60480 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M3 ( -9 -37 ) ( 9 0 )
        + FIXED ( 55017 110160 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_slot.next_q\[0\] CLK ) ( u_slot.next_q\[1\] CLK ) ( u_lookup.hit_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
