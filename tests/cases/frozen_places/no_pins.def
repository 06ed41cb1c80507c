VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 5 ;
    - u_ram\[0\] ram + FIXED ( 2000 2000 ) N ;
    - u_ram\[1\] ram + FIXED ( 22000 2000 ) FN ;
    - u_inv0 inv2 + PLACED ( 1080 20000 ) N ;
    - u_inv1 inv + PLACED ( 1512 20270 ) FS ;
    - eco_buffer_1 inv + PLACED ( 2052 20000 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( eco_buffer_1 A ) ;
    - clk_eco ( eco_buffer_1 Y ) ( u_inv0 A ) ;
    - din ( PIN din ) ( u_inv1 A ) ;
END NETS
END DESIGN
