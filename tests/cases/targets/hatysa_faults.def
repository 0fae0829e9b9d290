VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hatysa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 366480 244320 ) ;
COMPONENTS 15 ;
    - u_stop0 ring_stop + FIXED ( 244836 5940 ) N ;
    - u_stop1 ring_stop + FIXED ( 130700 5940 ) N ;
    - u_stop2 ring_stop + FIXED ( 540 5940 ) N ;
    - u_stop3 ring_stop + FIXED ( 558 127980 ) S ;
    - u_order_buffer.u_sram_high.u_macro fakeram7_128x64 + FIXED ( 166482 220320 ) N ;
    - u_order_buffer.u_sram_low.u_macro fakeram7_128x64 + FIXED ( 166482 196560 ) N ;
    - u_order_point._0001_ INVx1_ASAP7_75t_SL + PLACED ( 150012 180360 ) N ;
    - u_order_point._0002_ NAND2x1_ASAP7_75t_L + PLACED ( 151012 180360 ) N ;
    - u_order_point.slot_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 152012 180360 ) N ;
    - u_order_point._0003_ INVx2_ASAP7_75t_R + PLACED ( 153012 180360 ) N ;
    - u_apb_slave._0004_ BUFx2_ASAP7_75t_R + PLACED ( 154012 180360 ) N ;
    - u_mem_output._0005_ BUFx2_ASAP7_75t_R + PLACED ( 300024 200340 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
END COMPONENTS
PINS 16 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -60414 ) ( 800 60415 )
        + FIXED ( 354740 60945 ) N ;
    - cluster0_req_valid + NET cluster0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 250 50000 ) N ;
    - cluster1_req_ready + NET cluster1_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 150012 250 ) N ;
    - cluster2_req_data[0] + NET cluster2_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 250 57296 ) N ;
    - cluster3_snp_valid + NET cluster3_snp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 250 180048 ) N ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 182990 123276 ) N ;
    - mem_req_data[3] + NET mem_req_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 192396 121910 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 112428 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 113388 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 111468 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 110508 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 6060 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 117420 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 60060 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 61020 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 366438 61980 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 183240 122160 ) ( 366480 244320 ) ;
END BLOCKAGES
END DESIGN
