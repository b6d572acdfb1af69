# The small case cut off inside COMPONENTS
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
