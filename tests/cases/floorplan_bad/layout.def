VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_edge_map_bank_g_0 fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_edge_map_bank_g_1 fakeram_256x64 + PLACED ( 30000 10000 ) S ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 50000 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 50000 0 ) N ;
    - s_pix_tdata[0] + NET s_pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 20000 0 ) N ;
    - s_pix_tdata[1] + NET s_pix_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 30000 ) N ;
    - m_rec_tvalid + NET m_rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( 0 -12 ) ( 100 12 )
        + PLACED ( 100000 55000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M1 RECT ( 80000 40000 ) ( 100000 60000 ) ;
END BLOCKAGES
NETS 4 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_edge_map_bank_g_0 clk ) ( u_edge_map_bank_g_1 clk ) + USE SIGNAL ;
    - s_pix_tdata[0] ( PIN s_pix_tdata[0] ) ( u_flop D ) + USE SIGNAL ;
    - n1 ( u_flop QN ) ( u_inv A ) + USE SIGNAL ;
    - m_rec_tvalid ( PIN m_rec_tvalid ) ( u_inv Y ) + USE SIGNAL
      + ROUTED M8 ( 60000 2160 ) ( 100000 * ) ;
END NETS
END DESIGN
