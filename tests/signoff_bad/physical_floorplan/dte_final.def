VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 61000 ) ;
COMPONENTS 14 ;
- u_channel0 dte_channel + FIXED ( 1000 40000 ) N ;
- u_channel1 dte_channel + FIXED ( 29000 40000 ) N ;
- u_channel2 dte_channel + FIXED ( 61000 40000 ) N ;
- u_channel3 dte_channel + FIXED ( 89000 40000 ) N ;
- u_bank0 fakeregfile_128x64 + FIXED ( 10380 2000 ) FN ;
- u_bank1 fakeregfile_128x64 + FIXED ( 36020 2000 ) N ;
- u_bank2 fakeregfile_128x64 + FIXED ( 45460 2000 ) FN ;
- u_bank3 fakeregfile_128x64 + FIXED ( 71100 2000 ) N ;
- u_bank4 fakeregfile_128x64 + FIXED ( 80540 2000 ) FN ;
- u_bank5 fakeregfile_128x64 + FIXED ( 106180 2000 ) N ;
- u_bank6 fakeregfile_128x64 + FIXED ( 115620 2000 ) FN ;
- u_bank7 fakeregfile_128x64 + FIXED ( 141260 2000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 155000 1080 ) N ;
- FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 155108 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 61000 ) ;
END SPECIALNETS
NETS 1 ;
- n0 ( u_channel0 ring_so ) ( u_channel1 ring_si )
  + ROUTED M2 ( 21000 50000 ) ( 29000 50000 ) ;
END NETS
END DESIGN
