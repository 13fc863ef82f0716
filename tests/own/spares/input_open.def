VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN input_open ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2882560 1441280 ) ;
COMPONENTS 8 ;
    - spare_inv_0 sg13g2_inv_2 + FIXED ( 951360 158760 ) N ;
    - spare_buf_0 sg13g2_buf_2 + FIXED ( 955200 158760 ) N ;
    - spare_nand2_0 sg13g2_nand2_1 + FIXED ( 957600 158760 ) N ;
    - spare_nor2_0 sg13g2_nor2_1 + FIXED ( 959520 158760 ) N ;
    - spare_a21oi_0 sg13g2_a21oi_1 + FIXED ( 961440 158760 ) N ;
    - spare_mux2_0 sg13g2_mux2_1 + FIXED ( 968640 162540 ) FS ;
    - spare_tie_0_0 sg13g2_tielo + FIXED ( 953280 158760 ) N ;
    - spare_tie_0_1 sg13g2_tielo + FIXED ( 963840 158760 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_tie_net_0_0 ( spare_tie_0_0 L_LO ) ( spare_inv_0 A ) ( spare_buf_0 A ) ( spare_nand2_0 A ) ( spare_nand2_0 B ) ( spare_nor2_0 A ) ( spare_nor2_0 B )
      ( spare_a21oi_0 A1 ) ( spare_a21oi_0 A2 ) + USE SIGNAL ;
    - spare_tie_net_0_1 ( spare_tie_0_1 L_LO ) ( spare_a21oi_0 B1 ) ( spare_mux2_0 A0 ) ( spare_mux2_0 A1 ) + USE SIGNAL ;
END NETS
END DESIGN
