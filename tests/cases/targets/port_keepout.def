VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfu_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24624 101520 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 59400 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 64800 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 0 70200 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 75600 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 0 81000 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86400 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 0 91800 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 97200 N DO 456 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 0 101250 FS DO 456 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - u_link_dq fakeregfile_128x64 + FIXED ( 16264 67200 ) N ;
    - u_desc_lo fakeregfile_128x64 + FIXED ( 16264 33600 ) N ;
    - u_free fakeregfile_128x64 + FIXED ( 16264 0 ) N ;
    - u_link_pg fakeregfile_128x64 + FIXED ( 0 33600 ) FN ;
    - u_desc_hi fakeregfile_128x64 + FIXED ( 0 0 ) FN ;
    - scan_a0 SDFHx1_ASAP7_75t_R + PLACED ( 9720 40500 ) N ;
    - scan_inv0 INVx1_ASAP7_75t_R + PLACED ( 11070 40500 ) N ;
    - scan_b0 SDFHx1_ASAP7_75t_R + PLACED ( 12420 40500 ) N ;
    - scan_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 13770 40500 ) N ;
    - scan_a1 SDFHx1_ASAP7_75t_R + PLACED ( 9720 40770 ) N ;
    - scan_inv1 INVx1_ASAP7_75t_R + PLACED ( 11070 40770 ) N ;
    - scan_b1 SDFHx1_ASAP7_75t_R + PLACED ( 12420 40770 ) N ;
    - scan_buf1 BUFx2_ASAP7_75t_R + PLACED ( 13770 40770 ) N ;
    - scan_a2 SDFHx1_ASAP7_75t_R + PLACED ( 9720 41040 ) N ;
    - scan_inv2 INVx1_ASAP7_75t_R + PLACED ( 11070 41040 ) N ;
    - scan_b2 SDFHx1_ASAP7_75t_R + PLACED ( 12420 41040 ) N ;
    - scan_buf2 BUFx2_ASAP7_75t_R + PLACED ( 13770 41040 ) N ;
    - scan_a3 SDFHx1_ASAP7_75t_R + PLACED ( 9720 41310 ) N ;
    - scan_inv3 INVx1_ASAP7_75t_R + PLACED ( 11070 41310 ) N ;
    - scan_b3 SDFHx1_ASAP7_75t_R + PLACED ( 12420 41310 ) N ;
    - scan_buf3 BUFx2_ASAP7_75t_R + PLACED ( 13770 41310 ) N ;
    - clk_buf BUFx4_ASAP7_75t_R + PLACED ( 9720 41580 ) N ;
    - tie_ready TIEHIx1_ASAP7_75t_R + PLACED ( 11070 41580 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 12420 41580 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 13770 41580 ) N ;
END COMPONENTS
PINS 17 ;
    - sch_req_valid + NET sch_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 12000 101520 ) N ;
    - sch_rsp_valid + NET sch_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 13000 101520 ) N ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 9500 0 ) N ;
    - ing_ready + NET ing_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12500 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 13000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 10500 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 11000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 11500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12500 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 13000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 13500 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 14000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 -1000 ) ( 144 1000 )
        + FIXED ( 12000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -144 -1000 ) ( 144 1000 )
        + FIXED ( 12000 50000 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 15264 66200 ) ( 24624 101520 ) ;
    - PLACEMENT RECT ( 15264 0 ) ( 24624 34600 ) ;
    - PLACEMENT RECT ( 0 32600 ) ( 9360 68200 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 9360 34600 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 50000 ) ( 24624 50000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 24624 0 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 12000 0 ) ( 12000 101520 ) ;
END SPECIALNETS
NETS 25 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_a0 SI ) + USE SIGNAL ;
    - scan_q_a0 ( scan_a0 QN ) ( scan_inv0 A ) + USE SIGNAL ;
    - scan_d_b0 ( scan_inv0 Y ) ( scan_b0 SI ) ( PIN sch_rsp_valid ) + USE SIGNAL ;
    - scan_q_b0 ( scan_b0 QN ) ( scan_buf0 A ) ( scan_a0 D ) + USE SIGNAL ;
    - scan_out[0] ( scan_buf0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_a1 SI ) + USE SIGNAL ;
    - scan_q_a1 ( scan_a1 QN ) ( scan_inv1 A ) + USE SIGNAL ;
    - scan_d_b1 ( scan_inv1 Y ) ( scan_b1 SI ) + USE SIGNAL ;
    - scan_q_b1 ( scan_b1 QN ) ( scan_buf1 A ) ( scan_a1 D ) + USE SIGNAL ;
    - scan_out[1] ( scan_buf1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_a2 SI ) + USE SIGNAL ;
    - scan_q_a2 ( scan_a2 QN ) ( scan_inv2 A ) + USE SIGNAL ;
    - scan_d_b2 ( scan_inv2 Y ) ( scan_b2 SI ) + USE SIGNAL ;
    - scan_q_b2 ( scan_b2 QN ) ( scan_buf2 A ) ( scan_a2 D ) + USE SIGNAL ;
    - scan_out[2] ( scan_buf2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_a3 SI ) + USE SIGNAL ;
    - scan_q_a3 ( scan_a3 QN ) ( scan_inv3 A ) + USE SIGNAL ;
    - scan_d_b3 ( scan_inv3 Y ) ( scan_b3 SI ) + USE SIGNAL ;
    - scan_q_b3 ( scan_b3 QN ) ( scan_buf3 A ) ( scan_a3 D ) + USE SIGNAL ;
    - scan_out[3] ( scan_buf3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clk_buf A ) + USE SIGNAL ;
    - clk_leaf ( clk_buf Y ) ( scan_a0 CLK ) ( scan_b0 CLK ) ( scan_a1 CLK ) ( scan_b1 CLK ) ( scan_a2 CLK ) ( scan_b2 CLK ) ( scan_a3 CLK ) ( scan_b3 CLK ) + USE SIGNAL
      + ROUTED M2 ( 9720 40635 ) ( 11070 * ) ;
    - scan_en ( PIN scan_en ) ( scan_a0 SE ) ( scan_b0 SE ) ( scan_a1 SE ) ( scan_b1 SE ) ( scan_a2 SE ) ( scan_b2 SE ) ( scan_a3 SE ) ( scan_b3 SE ) + USE SIGNAL ;
    - ing_valid ( PIN ing_valid ) ( scan_b0 D ) ( scan_b1 D ) ( scan_b2 D ) ( scan_b3 D ) + USE SIGNAL ;
    - ing_ready ( tie_ready H ) ( PIN ing_ready ) + USE SIGNAL ;
END NETS
END DESIGN
