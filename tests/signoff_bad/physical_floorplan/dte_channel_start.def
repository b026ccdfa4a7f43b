VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 2160 1080 )
  NEW M6 288 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 2160 1350 )
  NEW M6 288 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 ) ;
END SPECIALNETS
END DESIGN
