# ---------------------------------------------------------------------------
# spares_untied.def  Spare NAND2 with one input left on logic, a fault case
# ---------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xrf_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

COMPONENTS 7 ;
    - spare_lane0_00_inv_1_0 sg13g2_inv_1 + PLACED ( 100800 102060 ) N ;
    - spare_lane0_00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 102240 102060 ) FN ;
    - spare_lane0_00_tielo_0 sg13g2_tielo + PLACED ( 104160 102060 ) N ;
    - spare_lane0_00_tiehi_0 sg13g2_tiehi + PLACED ( 106080 102060 ) N ;
    - u_core.u_lane0.u_capture.valid_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 96000 98280 ) FS ;
    - u_core.u_lane0.u_capture.valid_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 96000 94500 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 108000 102060 ) N ;
END COMPONENTS

NETS 3 ;
    - spare_lane0_00_tie_0 ( spare_lane0_00_tielo_0 L_LO ) ( spare_lane0_00_inv_1_0 A ) ( spare_lane0_00_nand2_1_0 A )
      + USE SIGNAL ;
    - u_core.u_lane0.u_capture.valid\[0\] ( u_core.u_lane0.u_capture.valid_q\[0\]$_DFF_PN0_ Q )
      ( u_core.u_lane0.u_capture.valid_q\[1\]$_DFF_PN0_ D ) ( spare_lane0_00_nand2_1_0 B ) + USE SIGNAL ;
    - u_core.u_lane0.u_capture.valid\[1\] ( u_core.u_lane0.u_capture.valid_q\[1\]$_DFF_PN0_ Q )
      ( u_core.u_lane0.u_capture.valid_q\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
END NETS

END DESIGN
