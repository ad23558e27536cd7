VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 160000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 64800 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 75600 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86400 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 97200 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 0 108000 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 0 118800 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_480 asap7sc7p5t 0 129600 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_520 asap7sc7p5t 0 140400 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_560 asap7sc7p5t 0 151200 N DO 5925 BY 1 STEP 54 0 ;
ROW ROW_591 asap7sc7p5t 0 159570 FS DO 5925 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_port0 lfu_port + FIXED ( 6000 24000 ) N ;
    - u_port1 lfu_port + FIXED ( 78000 24000 ) N ;
    - u_port2 lfu_port + FIXED ( 150000 24000 ) N ;
    - u_port3 lfu_port + FIXED ( 222000 24000 ) N ;
    - u_pcnt_ram fakeram_256x64 + FIXED ( 296000 60000 ) N ;
    - u_log_ram fakeram7_64x28 + FIXED ( 100000 5000 ) N ;
    - scan_16a SDFHx1_ASAP7_75t_R + PLACED ( 40000 10260 ) N ;
    - scan_16b SDFHx1_ASAP7_75t_R + PLACED ( 41350 10260 ) N ;
    - scan_17a SDFHx1_ASAP7_75t_R + PLACED ( 42700 10260 ) N ;
    - scan_17b SDFHx1_ASAP7_75t_R + PLACED ( 44050 10260 ) N ;
    - scan_18a SDFHx1_ASAP7_75t_R + PLACED ( 45400 10260 ) N ;
    - scan_18b SDFHx1_ASAP7_75t_R + PLACED ( 46750 10260 ) N ;
    - clk_buf BUFx4_ASAP7_75t_R + PLACED ( 48100 10260 ) N ;
    - clk_gate ICGx1_ASAP7_75t_R + PLACED ( 49450 10260 ) N ;
    - out_buf BUFx2_ASAP7_75t_R + PLACED ( 50800 10260 ) N ;
    - tie_enable TIEHIx1_ASAP7_75t_R + PLACED ( 52150 10260 ) N ;
END COMPONENTS
PINS 56 ;
    - sch0_req_valid + NET sch0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 320000 155000 ) N ;
    - sch0_rsp_valid + NET sch0_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 320000 152000 ) N ;
    - sch1_req_valid + NET sch1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 320000 149000 ) N ;
    - sch1_rsp_valid + NET sch1_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 320000 146000 ) N ;
    - sch2_req_valid + NET sch2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 320000 143000 ) N ;
    - sch2_rsp_valid + NET sch2_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 320000 140000 ) N ;
    - sch3_req_valid + NET sch3_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 320000 137000 ) N ;
    - sch3_rsp_valid + NET sch3_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 320000 134000 ) N ;
    - ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 40000 ) N ;
    - crd0_valid + NET crd0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 50000 ) N ;
    - link_up[0] + NET link_up[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 0 ) N ;
    - apb_sel + NET apb_sel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 26000 0 ) N ;
    - apb_ready + NET apb_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 32000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 38000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 44000 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 0 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 56000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 62000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 68000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 74000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 80000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 86000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 92000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 98000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 104000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 110000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 116000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 122000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 128000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 134000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 140000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 146000 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 152000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 158000 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 164000 0 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 170000 0 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 176000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 182000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 188000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 194000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 200000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 206000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 212000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 218000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 224000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 230000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 236000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 242000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 248000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 254000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 260000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 266000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 272000 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 278000 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 284000 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 290000 0 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 5000 23000 ) ( 73000 153000 ) ;
    - PLACEMENT RECT ( 77000 23000 ) ( 145000 153000 ) ;
    - PLACEMENT RECT ( 149000 23000 ) ( 217000 153000 ) ;
    - PLACEMENT RECT ( 221000 23000 ) ( 289000 153000 ) ;
    - PLACEMENT RECT ( 295000 59000 ) ( 313720 103000 ) ;
    - PLACEMENT RECT ( 99000 4000 ) ( 115630 12000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 0 80000 ) ( 320000 80000 ) ;
END SPECIALNETS
NETS 59 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_port0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_port0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_port0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_port0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_port0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_port0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_port0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_port1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_port1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_port1 scan_in[1] ) + USE SIGNAL ;
    - port1_scan_out1 ( u_port1 scan_out[1] ) ( out_buf A ) + USE SIGNAL ;
    - scan_out[5] ( out_buf Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_port1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( u_port1 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_port1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( u_port1 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_port2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( u_port2 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_port2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( u_port2 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_port2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( u_port2 scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_port2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( u_port2 scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_port3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( u_port3 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_port3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( u_port3 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_port3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( u_port3 scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_port3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( u_port3 scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( scan_16a SI ) + USE SIGNAL ;
    - scan_q_16a ( scan_16a QN ) ( scan_16b SI ) ( PIN crd0_valid ) + USE SIGNAL ;
    - scan_out[16] ( scan_16b QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( scan_17a SI ) + USE SIGNAL ;
    - scan_q_17a ( scan_17a QN ) ( scan_17b SI ) + USE SIGNAL ;
    - scan_out[17] ( scan_17b QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( scan_18a SI ) + USE SIGNAL ;
    - scan_q_18a ( scan_18a QN ) ( scan_18b SI ) + USE SIGNAL ;
    - scan_out[18] ( scan_18b QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clk_buf A ) + USE SIGNAL ;
    - clk_root ( clk_buf Y ) ( clk_gate CLK ) ( scan_16a CLK ) ( scan_16b CLK ) ( scan_17a CLK ) ( u_port0 clk ) ( u_port1 clk ) ( u_port2 clk ) ( u_port3 clk ) + USE SIGNAL
      + ROUTED M4 ( 48200 10400 ) ( 52000 * ) ;
    - clk_gated ( clk_gate GCLK ) ( scan_17b CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( scan_18a CLK ) ( scan_18b CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( clk_gate SE ) ( scan_16a SE ) ( scan_16b SE ) ( scan_17a SE ) ( scan_17b SE ) ( scan_18a SE ) ( scan_18b SE ) ( u_port0 scan_en ) ( u_port1 scan_en ) ( u_port2 scan_en ) ( u_port3 scan_en ) + USE SIGNAL ;
    - enable ( tie_enable H ) ( clk_gate ENA ) + USE SIGNAL ;
    - sch0_req_valid ( PIN sch0_req_valid ) ( u_port0 sch_req_valid ) + USE SIGNAL ;
    - sch0_rsp_valid ( u_port0 sch_rsp_valid ) ( PIN sch0_rsp_valid ) + USE SIGNAL ;
    - sch1_req_valid ( PIN sch1_req_valid ) ( u_port1 sch_req_valid ) + USE SIGNAL ;
    - sch1_rsp_valid ( u_port1 sch_rsp_valid ) ( PIN sch1_rsp_valid ) + USE SIGNAL ;
    - sch2_req_valid ( PIN sch2_req_valid ) ( u_port2 sch_req_valid ) + USE SIGNAL ;
    - sch2_rsp_valid ( u_port2 sch_rsp_valid ) ( PIN sch2_rsp_valid ) + USE SIGNAL ;
    - sch3_req_valid ( PIN sch3_req_valid ) ( u_port3 sch_req_valid ) + USE SIGNAL ;
    - sch3_rsp_valid ( u_port3 sch_rsp_valid ) ( PIN sch3_rsp_valid ) + USE SIGNAL ;
    - ing0_valid ( PIN ing0_valid ) ( scan_16a D ) ( scan_16b D ) + USE SIGNAL ;
    - link_up[0] ( PIN link_up[0] ) ( scan_17a D ) ( scan_17b D ) + USE SIGNAL ;
    - apb_sel ( PIN apb_sel ) ( scan_18a D ) ( scan_18b D ) + USE SIGNAL ;
END NETS
END DESIGN
