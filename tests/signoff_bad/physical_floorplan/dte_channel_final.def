VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 1080 ) N ;
- FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
- FILLER_1_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 2160 1080 )
  NEW M6 288 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 2160 1350 )
  NEW M6 288 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 ) ;
END SPECIALNETS
NETS 1 ;
- q0 ( flop0 QN ) ( flop1 D )
  + ROUTED M2 ( 1500 1215 ) ( 1500 1485 )
  NEW M3 ( 1500 1485 ) ( 1800 * ) ;
END NETS
END DESIGN
