VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - u_block0 block + FIXED ( 2000 1000 ) N ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 500 500 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + LAYER M9 ( -6200 -4000 ) ( -4600 4000 )
        + FIXED ( 7000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 4000 9750 ) N ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) 
        + FIXED ( 4288 9750 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 9000 250 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 128 0 ) ( 160 10000 ) ;
    - LAYER M7 RECT ( 320 0 ) ( 352 10000 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
