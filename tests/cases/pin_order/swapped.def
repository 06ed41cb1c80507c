# good.def with the places of in_data[1] and in_data[2] swapped
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_order_example ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 20 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -4000 ) ( 60 4000 )
        + FIXED ( 10000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -4000 ) ( 60 4000 )
        + FIXED ( 11000 5000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 9000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 7000 ) N ;
    - in_data[2] + NET in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - in_data[3] + NET in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + LAYER M4 ( -42 -60 ) ( 0 -36 )
        + PLACED ( 42 4000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 9000 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 8000 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 7000 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 6000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 5000 ) N
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 4900 ) N ;
    - cfg[6] + NET cfg[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 9958 ) N ;
    - cfg[7] + NET cfg[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 9958 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -42 -12 ) ( 42 12 )
      + FIXED ( 7000 9958 ) E ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8000 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M5 MASK 1 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9000 42 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SCAN
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + VIA VIA45_1_2_58_58 ( 0 0 )
        + FIXED ( 10000 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11000 42 ) N ;
END PINS
END DESIGN
