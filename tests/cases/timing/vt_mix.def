VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 21 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1000 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1000 1350 ) FS ;
    - u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R
      + PLACED ( 3500 1080 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 1350 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 4000 1350 ) FS ;
    - u_nor_0 NOR2xp33_ASAP7_75t_SL + PLACED ( 4500 1080 ) N ;
    - u_buf_1 BUFx4_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_xor_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 5500 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6054 1080 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6108 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6162 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6000 1350 ) FS ;
    - DECAP_1 DECAPx4_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6500 1350 ) FS ;
    - DECAP_2 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 7000 1350 ) FS ;
    - DECAP_3 DECAPx1_ASAP7_75t_SL + SOURCE DIST + PLACED ( 7500 1350 ) FS ;
END COMPONENTS
END DESIGN
