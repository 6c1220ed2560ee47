VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
- u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- u_inv INVx2_ASAP7_75t_SL + PLACED ( 1500 1080 ) N ;
- u_buf BUFx4_ASAP7_75t_SL
  + PLACED ( 2000 1080 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
- u_out INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_macro fakeram_256x64 + FIXED ( 6000 2000 ) N ;
END COMPONENTS
END DESIGN
