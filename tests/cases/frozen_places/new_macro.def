VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 6 ;
    - u_ram\[0\] ram + FIXED ( 2000 2000 ) N ;
    - u_ram\[1\] ram + FIXED ( 22000 2000 ) FN ;
    - u_inv0 inv2 + PLACED ( 1080 20000 ) N ;
    - u_inv1 inv + PLACED ( 1512 20270 ) FS ;
    - eco_buffer_1 inv + PLACED ( 2052 20000 ) N ;
    - u_ram\[2\] ram + FIXED ( 2000 14000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 500 )
        + FIXED ( 10000 0 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -60 ) ( 500 60 )
        + FIXED ( 0 15000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -14000 ) ( 60 14000 )
        + FIXED ( 20000 15000 ) N
      + PORT
        + LAYER M5 ( -60 -14000 ) ( 60 14000 )
        + FIXED ( 30000 15000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( eco_buffer_1 A ) ;
    - clk_eco ( eco_buffer_1 Y ) ( u_inv0 A ) ;
    - din ( PIN din ) ( u_inv1 A ) ;
END NETS
END DESIGN
