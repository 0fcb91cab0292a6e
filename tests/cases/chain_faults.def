VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 176 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_front_end.first sg13g2_sdfrbp_1 + PLACED ( 10080 7560 ) N ;
    - u_front_end.second sg13g2_sdfrbp_1 + PLACED ( 30240 7560 ) N ;
    - u_window.gate sg13g2_slgcp_1 + PLACED ( 50400 7560 ) N ;
    - u_window.clock_buffer sg13g2_buf_4 + PLACED ( 60480 7560 ) N ;
    - u_window.first sg13g2_sdfrbp_1 + PLACED ( 10080 11340 ) FS ;
    - u_window.second sg13g2_sdfrbp_1 + PLACED ( 30240 11340 ) FS ;
    - u_window.third sg13g2_sdfrbp_1 + PLACED ( 50400 11340 ) FS ;
    - u_sync.stage1 sg13g2_sdfrbp_1 + PLACED ( 70560 11340 ) FS ;
    - scan_buffer sg13g2_buf_1 + PLACED ( 70560 7560 ) N ;
    - u_window.plain sg13g2_dfrbp_1 + PLACED ( 80640 11340 ) FS ;
END COMPONENTS
PINS 9 ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 20000 ) N ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 22000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 24000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 26000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 28000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 30000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 32000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 34000 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 16 ;
    - sclk ( PIN sclk ) ( u_front_end.first CLK ) ( u_front_end.second CLK ) ( u_window.second CLK ) + USE SIGNAL ;
    - cclk ( PIN cclk ) ( u_window.gate CLK ) + USE SIGNAL ;
    - gated_cclk ( u_window.gate GCLK ) ( u_window.clock_buffer A ) + USE SIGNAL ;
    - window_clock ( u_window.clock_buffer X ) ( u_window.first CLK ) ( u_window.third CLK ) ( u_sync.stage1 CLK ) ( u_window.plain CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_front_end.first SCE ) ( u_front_end.second SCE ) ( u_window.first SCE ) ( u_window.second SCE ) ( u_window.third SCE ) ( u_sync.stage1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_front_end.first SCD ) + USE SIGNAL ;
    - front_end_first_q ( u_front_end.first Q ) ( u_front_end.second SCD ) + USE SIGNAL ;
    - front_end_second_q ( u_front_end.second Q ) ( scan_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_buffer X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_window.first SCD ) + USE SIGNAL ;
    - window_first_q ( u_window.first Q ) ( u_window.second SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_window.second Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_window.third SCD ) + USE SIGNAL ;
    - window_third_q ( u_window.third Q ) ( u_sync.stage1 SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_sync.stage1 Q ) + USE SIGNAL ;
    - gate_enable ( u_window.gate GATE ) ( u_window.gate SCE ) + USE SIGNAL ;
END NETS
END DESIGN
