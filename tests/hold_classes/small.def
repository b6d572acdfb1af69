# Hold buffers of each class, one chain of two
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 12 ;
    - u_clock_divider.u_gate.u_icg ICGx5_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_regs.flag_q SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_stream.data_q SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_stream.next_q SDFHx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - u_line_buffer.u_row_0.u_macro fakeram_256x64 + FIXED ( 20000 2160 ) N ;
    - rebuffer1 BUFx4_ASAP7_75t_R + PLACED ( 12960 2430 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 11340 2160 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 11340 2430 ) FS ;
    - hold5 BUFx4_ASAP7_75t_R
      + PLACED ( 10800 2700 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 11340 2700 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2100 42 ) N ;
    - axi_wdata[0] + NET axi_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3100 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4100 42 ) N ;
    - reg_clk_phase + NET data_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5100 42 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_clock_divider.u_gate.u_icg CLK ) ( u_stream.data_q CLK ) ( u_stream.next_q CLK )
      ( u_line_buffer.u_row_0.u_macro clk ) + USE CLOCK ;
    - reg_clk ( u_clock_divider.u_gate.u_icg GCLK ) ( u_regs.flag_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_clock_divider.u_gate.u_icg SE ) ( u_regs.flag_q SE ) ( u_stream.data_q SE )
      ( u_stream.next_q SE ) + USE SIGNAL ;
    - data_q ( u_stream.data_q QN ) ( hold1 A ) ( hold3 A ) ( hold6 A ) ( PIN reg_clk_phase ) + USE SIGNAL
      + ROUTED M2 ( 6600 2300 ) ( 10900 * )
      NEW M2 ( 10900 2300 ) VIA12 ;
    - hold_net1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - hold_net2 ( hold2 Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - wd_net ( rebuffer1 Y ) ( u_line_buffer.u_row_0.u_macro wd_in[0] ) + USE SIGNAL ;
    - hold_net3 ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - hold_net4 ( hold4 Y ) ( u_stream.next_q SI ) + USE SIGNAL ;
    - axi_wdata[0] ( PIN axi_wdata[0] ) ( hold5 A ) + USE SIGNAL ;
    - hold_net5 ( hold5 Y ) ( u_regs.flag_q D ) + USE SIGNAL ;
    - hold_net6 ( hold6 Y ) ( u_stream.next_q D ) + USE SIGNAL ;
END NETS
END DESIGN
