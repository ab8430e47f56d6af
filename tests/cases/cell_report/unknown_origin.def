VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - mystery_fix_0 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( input1 A ) + USE SIGNAL ;
    - scan_en_buffered ( input1 Y ) ( _100_ A ) + USE SIGNAL ;
    - inverted ( _100_ Y ) ( mystery_fix_0 A ) + USE SIGNAL ;
    - data_out ( mystery_fix_0 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
