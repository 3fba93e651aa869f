VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - logic1 NAND2x1_ASAP7_75t_L + PLACED ( 5000 2160 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 6000 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - q_first ( first QN ) ( hold1 A ) ( logic1 A ) + USE SIGNAL ;
    - q_first_held ( hold1 Y ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data ( PIN data ) ( logic1 B ) ( first D ) ( second D ) + USE SIGNAL ;
END NETS
END DESIGN
