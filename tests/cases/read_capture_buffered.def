VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN read_capture_buffered ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 500000 ) ;
COMPONENTS 4 ;
    - u_lane0.u_slice.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + PLACED ( 10000 100000 ) N ;
    - u_lane0.u_slice.read_data_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 50000 ) N ;
    - u_lane0.u_slice.read_data_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 30000 50000 ) N ;
    - rebuffer1 sg13g2_buf_4 + PLACED ( 30000 60000 ) N ;
END COMPONENTS
NETS 3 ;
    - read_bit_0 ( u_lane0.u_slice.u_sram.u_macro A_DOUT[0] ) ( u_lane0.u_slice.read_data_q\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - read_bit_1 ( u_lane0.u_slice.u_sram.u_macro A_DOUT[1] ) ( rebuffer1 A ) + USE SIGNAL ;
    - read_bit_1_buffered ( rebuffer1 X ) ( u_lane0.u_slice.read_data_q\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
