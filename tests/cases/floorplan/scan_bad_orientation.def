VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxe_scan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88000 130000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1555 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t 2000 127550 FS DO 1555 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_pipe0.u_header.u_macro fakeram_256x64 + FIXED ( 2000 86000 ) N ;
    - u_pipe0.u_transition.u_macro fakeram_256x128 + FIXED ( 2000 2000 ) FN ;
    - u_pipe1.u_header.u_macro fakeram_256x64 + FIXED ( 69280 86000 ) N ;
    - u_pipe1.u_transition.u_macro fakeram_256x128 + FIXED ( 69280 2000 ) N ;
    - u_chunk.u_macro fakeram_256x128 + FIXED ( 35640 2000 ) N ;
    - u_pipe0.state_reg_0_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 100000 ) N ;
    - u_pipe0.state_reg_1_ SDFHx1_ASAP7_75t_R + PLACED ( 26700 100270 ) N ;
    - u_pipe0.state_reg_2_ SDFHx1_ASAP7_75t_R + PLACED ( 29400 100000 ) N ;
    - u_pipe0.state_reg_3_ SDFHx1_ASAP7_75t_R + PLACED ( 32100 100270 ) N ;
    - u_pipe1.state_reg_4_ SDFHx1_ASAP7_75t_R + PLACED ( 34800 100000 ) N ;
    - u_pipe1.state_reg_5_ SDFHx1_ASAP7_75t_R + PLACED ( 37500 100270 ) N ;
    - u_pipe1.state_reg_6_ SDFHx1_ASAP7_75t_R + PLACED ( 40200 100000 ) N ;
    - u_pipe1.state_reg_7_ SDFHx1_ASAP7_75t_R + PLACED ( 42900 100270 ) N ;
    - u_chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 24000 104050 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 22000 100000 ) N ;
END COMPONENTS
PINS 20 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 3000 130000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 3576 130000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 4152 130000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 4728 130000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 5304 130000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 5880 130000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 6456 130000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 7032 130000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 7608 130000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 8184 130000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 8760 130000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 9336 130000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 9912 130000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 10488 130000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 11064 130000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 11640 130000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 12216 130000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -72 ) ( 24 0 )
        + PLACED ( 12792 130000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -500 -144 ) ( 500 144 )
        + FIXED ( 44000 60000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -500 -144 ) ( 500 144 )
        + FIXED ( 44000 70000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2000 2000 ) ( 86000 * )
      NEW M6 288 + SHAPE STRIPE ( 2000 60000 ) ( 86000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2000 2000 ) ( 86000 * )
      NEW M6 288 + SHAPE STRIPE ( 2000 70000 ) ( 86000 * ) ;
END SPECIALNETS
NETS 19 ;
    - core_clk ( PIN core_clk ) ( u_pipe0.state_reg_0_ CLK ) ( u_pipe0.state_reg_1_ CLK ) ( u_pipe0.state_reg_2_ CLK ) ( u_pipe0.state_reg_3_ CLK ) ( u_pipe1.state_reg_4_ CLK ) ( u_pipe1.state_reg_5_ CLK ) ( u_pipe1.state_reg_6_ CLK ) ( u_pipe1.state_reg_7_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pipe0.state_reg_0_ SE ) ( u_pipe0.state_reg_1_ SE ) ( u_pipe0.state_reg_2_ SE ) ( u_pipe0.state_reg_3_ SE ) ( u_pipe1.state_reg_4_ SE ) ( u_pipe1.state_reg_5_ SE ) ( u_pipe1.state_reg_6_ SE ) ( u_pipe1.state_reg_7_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pipe0.state_reg_0_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_pipe0.state_reg_0_ QN ) ( PIN scan_out[0] ) ( u_pipe0.state_reg_0_ D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pipe0.state_reg_1_ SI ) + USE SIGNAL ;
    - scan_out[1] ( u_pipe0.state_reg_1_ QN ) ( PIN scan_out[1] ) ( u_pipe0.state_reg_1_ D ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_pipe0.state_reg_2_ SI ) + USE SIGNAL ;
    - scan_out[2] ( u_pipe0.state_reg_2_ QN ) ( PIN scan_out[2] ) ( u_pipe0.state_reg_2_ D ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pipe0.state_reg_3_ SI ) + USE SIGNAL ;
    - state_3 ( u_pipe0.state_reg_3_ QN ) ( u_chain_buffer A ) ( u_pipe0.state_reg_3_ D ) + USE SIGNAL ;
    - scan_out[3] ( u_chain_buffer Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_pipe1.state_reg_4_ SI ) + USE SIGNAL ;
    - scan_out[4] ( u_pipe1.state_reg_4_ QN ) ( PIN scan_out[4] ) ( u_pipe1.state_reg_4_ D ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_pipe1.state_reg_5_ SI ) + USE SIGNAL ;
    - scan_out[5] ( u_pipe1.state_reg_5_ QN ) ( PIN scan_out[5] ) ( u_pipe1.state_reg_5_ D ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_pipe1.state_reg_6_ SI ) + USE SIGNAL ;
    - scan_out[6] ( u_pipe1.state_reg_6_ QN ) ( PIN scan_out[6] ) ( u_pipe1.state_reg_6_ D ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_pipe1.state_reg_7_ SI ) + USE SIGNAL ;
    - scan_out[7] ( u_pipe1.state_reg_7_ QN ) ( PIN scan_out[7] ) ( u_pipe1.state_reg_7_ D ) + USE SIGNAL ;
END NETS
END DESIGN
