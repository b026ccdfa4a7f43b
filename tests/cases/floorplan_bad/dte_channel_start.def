VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3080 1080 ) N ;
- flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4160 1080 ) N ;
- flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 5240 1080 ) N ;
END COMPONENTS
PINS 4 ;
- rd_dq[0] + NET rd_dq[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 2000 0 ) N ;
- req_host_valid + NET req_host_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 3000 20000 ) N ;
- rd_dq[20] + NET rd_dq[20] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 1000 20000 ) N ;
- wr_clk[0] + NET wr_clk[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 1500 20000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 100 + SHAPE STRIPE ( 0 1000 ) ( 20000 1000 ) ;
END SPECIALNETS
END DESIGN
