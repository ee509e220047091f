# Deliberate test fault for the threshold-flavour check: COMPONENTS declares three items and holds two, as in a truncated DEF.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - g1 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( g1 Y ) ( state_reg D ) ;
END NETS
END DESIGN
