# ---------------------------------------------------------------------------
# signal_net_topmetal1.def  Signal net routed over TopMetal1, a fault case
# ---------------------------------------------------------------------------

NETS 1 ;
    - fault_topmetal1 + USE SIGNAL
      + ROUTED Metal4 ( 1500000 1800000 ) Via4_YX
      NEW Metal5 ( 1500000 1800000 ) TopVia1EWNS
      NEW TopMetal1 ( 1500000 1800000 ) ( 1500000 1900000 )
      NEW Metal5 ( 1500000 1900000 ) TopVia1EWNS
      NEW Metal4 ( 1500000 1900000 ) Via4_YX ;
END NETS
