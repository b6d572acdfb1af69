# Clock wires with one trunk segment under the rule's width
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_wires_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 1 ;
    - clock_wide
      + LAYER M4 WIDTH 24
      + LAYER M5 WIDTH 120 SPACING 48
      + LAYER M6 WIDTH 160 SPACING 64
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - clkbuf_root BUFx16f_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - clkbuf_east BUFx12f_ASAP7_75t_L + PLACED ( 12000 5400 ) N ;
    - clkbuf_north BUFx12f_ASAP7_75t_L + PLACED ( 2000 12960 ) N ;
    - reg DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 5400 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2100 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK + NONDEFAULTRULE clock_wide
      + ROUTED M5 TAPER ( 2100 12 ) ( * 60 )
      NEW M5 ( 2100 60 ) ( * 2200 ) ;
    - clknet_root ( clkbuf_root Y ) ( clkbuf_east A ) ( clkbuf_north A ) + USE CLOCK + NONDEFAULTRULE clock_wide
      + ROUTED M6 ( 2300 2320 ) ( 12100 * )
      NEW M5 ( 12100 2320 ) ( * 5500 )
      NEW M5 TAPER ( 2300 2320 ) ( * 13000 )
      NEW M4 ( 2300 13000 ) ( 2350 * ) ;
    - clknet_east ( clkbuf_east Y ) ( reg CLK ) + USE CLOCK
      + ROUTED M5 ( 12300 5500 ) ( * 5600 )
      NEW M4 ( 12300 5600 ) ( 14100 * ) ;
    - reg_q ( reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
