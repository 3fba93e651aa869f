VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - logic1 NAND2x2_ASAP7_75t_L + PLACED ( 5216 2160 ) FS ;
    - added1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - added2 AND2x2_ASAP7_75t_L + PLACED ( 4500 2160 ) FS ;
    - added3 INVx1_ASAP7_75t_L + PLACED ( 4800 2160 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 6216 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - q_first ( first QN ) ( hold1 A ) ( logic1 A ) + USE SIGNAL ;
    - q_first_held ( hold1 Y ) ( second SI ) + USE SIGNAL ;
    - q_second ( second QN ) ( added1 SI ) ( added2 A ) + USE SIGNAL ;
    - scan_out[0] ( added1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data ( PIN data ) ( logic1 B ) ( first D ) ( second D ) ( added2 B ) + USE SIGNAL ;
    - turn ( added2 Y ) ( added3 A ) ( added1 D ) + USE SIGNAL ;
END NETS
END DESIGN
