VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dscd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 385560 193860 ) ;
PINS 3 ;
    - din_data[0] + NET din_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3660 ) N ;
    - din_data[1] + NET din_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 20042 3468 ) N ;
    - pix_de + NET pix_de + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 385518 120012 ) N ;
END PINS
END DESIGN
