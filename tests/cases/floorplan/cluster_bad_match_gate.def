VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxe_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 366000 288000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 6703 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_scan0 rxe_scan + FIXED ( 90000 2000 ) N ;
    - u_scan1 rxe_scan + FIXED ( 227000 2000 ) N ;
    - u_scan2 rxe_scan + FIXED ( 90000 149000 ) FS ;
    - u_scan3 rxe_scan + FIXED ( 227000 149000 ) FS ;
    - u_flow_core.u_flow_table.u_macro fakeram7_2048x39 + FIXED ( 2000 60000 ) FN ;
    - u_core_reset_sync.first_stage_reg DFFHQNx1_ASAP7_75t_R + FIXED ( 40000 20000 ) N ;
    - u_regs.control_reg_8_ SDFHx1_ASAP7_75t_R + PLACED ( 61600 30000 ) N ;
    - u_regs.control_reg_9_ SDFHx1_ASAP7_75t_R + PLACED ( 64300 30000 ) N ;
    - u_regs.control_reg_10_ SDFHx1_ASAP7_75t_R + PLACED ( 67000 30000 ) N ;
    - u_regs.control_reg_11_ SDFHx1_ASAP7_75t_R + PLACED ( 69700 30000 ) N ;
    - u_core.u_match_port.match_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 356000 142000 ) N ;
    - match_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 75400 30000 ) N ;
END COMPONENTS
PINS 28 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 100000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 100576 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 101152 ) N ;
    - match_valid + NET match_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -24 ) ( 0 24 )
        + PLACED ( 366000 101728 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 102304 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 102880 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 103456 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 104032 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 104608 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 105184 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 105760 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 106336 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 106912 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 107488 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 108064 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 108640 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 109216 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 109792 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 110368 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 110944 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 111520 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 112096 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 112672 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 113248 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 113824 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 114400 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 114976 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 72 24 )
        + PLACED ( 0 115552 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 0 25000 ) ( 366000 * )
      NEW M8 1600 + SHAPE STRIPE ( 25000 0 ) ( * 288000 ) ;
END SPECIALNETS
NETS 50 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan0 scan_in[0] ) + USE SIGNAL ;
    - chain_0_1 ( u_scan0 scan_out[0] ) ( u_scan1 scan_in[0] ) + USE SIGNAL ;
    - chain_0_2 ( u_scan1 scan_out[0] ) ( u_scan3 scan_in[0] ) + USE SIGNAL ;
    - chain_0_3 ( u_scan3 scan_out[0] ) ( u_scan2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_scan2 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_scan0 scan_in[1] ) + USE SIGNAL ;
    - chain_1_1 ( u_scan0 scan_out[1] ) ( u_scan1 scan_in[1] ) + USE SIGNAL ;
    - chain_1_2 ( u_scan1 scan_out[1] ) ( u_scan3 scan_in[1] ) + USE SIGNAL ;
    - chain_1_3 ( u_scan3 scan_out[1] ) ( u_scan2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_scan2 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_scan0 scan_in[2] ) + USE SIGNAL ;
    - chain_2_1 ( u_scan0 scan_out[2] ) ( u_scan1 scan_in[2] ) + USE SIGNAL ;
    - chain_2_2 ( u_scan1 scan_out[2] ) ( u_scan3 scan_in[2] ) + USE SIGNAL ;
    - chain_2_3 ( u_scan3 scan_out[2] ) ( u_scan2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_scan2 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_scan0 scan_in[3] ) + USE SIGNAL ;
    - chain_3_1 ( u_scan0 scan_out[3] ) ( u_scan1 scan_in[3] ) + USE SIGNAL ;
    - chain_3_2 ( u_scan1 scan_out[3] ) ( u_scan3 scan_in[3] ) + USE SIGNAL ;
    - chain_3_3 ( u_scan3 scan_out[3] ) ( u_scan2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_scan2 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_scan0 scan_in[4] ) + USE SIGNAL ;
    - chain_4_1 ( u_scan0 scan_out[4] ) ( u_scan1 scan_in[4] ) + USE SIGNAL ;
    - chain_4_2 ( u_scan1 scan_out[4] ) ( u_scan3 scan_in[4] ) + USE SIGNAL ;
    - chain_4_3 ( u_scan3 scan_out[4] ) ( u_scan2 scan_in[4] ) + USE SIGNAL ;
    - scan_out[4] ( u_scan2 scan_out[4] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_scan0 scan_in[5] ) + USE SIGNAL ;
    - chain_5_1 ( u_scan0 scan_out[5] ) ( u_scan1 scan_in[5] ) + USE SIGNAL ;
    - chain_5_2 ( u_scan1 scan_out[5] ) ( u_scan3 scan_in[5] ) + USE SIGNAL ;
    - chain_5_3 ( u_scan3 scan_out[5] ) ( u_scan2 scan_in[5] ) + USE SIGNAL ;
    - scan_out[5] ( u_scan2 scan_out[5] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_scan0 scan_in[6] ) + USE SIGNAL ;
    - chain_6_1 ( u_scan0 scan_out[6] ) ( u_scan1 scan_in[6] ) + USE SIGNAL ;
    - chain_6_2 ( u_scan1 scan_out[6] ) ( u_scan3 scan_in[6] ) + USE SIGNAL ;
    - chain_6_3 ( u_scan3 scan_out[6] ) ( u_scan2 scan_in[6] ) + USE SIGNAL ;
    - scan_out[6] ( u_scan2 scan_out[6] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_scan0 scan_in[7] ) + USE SIGNAL ;
    - chain_7_1 ( u_scan0 scan_out[7] ) ( u_scan1 scan_in[7] ) + USE SIGNAL ;
    - chain_7_2 ( u_scan1 scan_out[7] ) ( u_scan3 scan_in[7] ) + USE SIGNAL ;
    - chain_7_3 ( u_scan3 scan_out[7] ) ( u_scan2 scan_in[7] ) + USE SIGNAL ;
    - scan_out[7] ( u_scan2 scan_out[7] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_regs.control_reg_8_ SI ) + USE SIGNAL ;
    - scan_out[8] ( u_regs.control_reg_8_ QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_regs.control_reg_9_ SI ) + USE SIGNAL ;
    - scan_out[9] ( u_regs.control_reg_9_ QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_regs.control_reg_10_ SI ) + USE SIGNAL ;
    - chain_10_1 ( u_regs.control_reg_10_ QN ) ( u_core.u_match_port.match_valid_reg SI ) + USE SIGNAL ;
    - scan_out[10] ( u_core.u_match_port.match_valid_reg QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - match_clock ( match_clock_gate GCLK ) ( u_core.u_match_port.match_valid_reg CLK ) + USE CLOCK ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_regs.control_reg_11_ SI ) + USE SIGNAL ;
    - scan_out[11] ( u_regs.control_reg_11_ QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
END NETS
END DESIGN
