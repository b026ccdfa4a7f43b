VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 80000 ) ;
COMPONENTS 13 ;
- u_channel0 dte_channel + FIXED ( 1000 59000 ) N ;
- u_channel1 dte_channel + FIXED ( 35000 59000 ) N ;
- u_channel2 dte_channel + FIXED ( 56000 59000 ) FS ;
- u_channel3 dte_channel + FIXED ( 78000 59000 ) N ;
- u_bank0 fakeregfile_128x64 + FIXED ( 10000 2000 ) N ;
- u_bank1 fakeregfile_128x64 + FIXED ( 20000 2000 ) N ;
- u_bank2 fakeregfile_128x64 + FIXED ( 30000 2000 ) N ;
- u_bank3 fakeregfile_128x64 + FIXED ( 40000 2000 ) N ;
- u_bank4 fakeregfile_128x64 + FIXED ( 50000 2000 ) N ;
- u_bank5 fakeregfile_128x64 + FIXED ( 60000 2000 ) N ;
- u_bank6 fakeregfile_128x64 + FIXED ( 70000 2000 ) N ;
- u_bank7 fakeregfile_128x64 + FIXED ( 80000 2000 ) N ;
- stray INVx1_ASAP7_75t_R + PLACED ( 18500 10000 ) N ;
END COMPONENTS
PINS 4 ;
- host0_req_valid + NET host0_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 5000 80000 ) N ;
- ring_si + NET ring_si + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 30000 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 40000 ) N ;
- ch1_rd_dq[0] + NET ch1_rd_dq[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 40000 80000 ) N ;
END PINS
END DESIGN
