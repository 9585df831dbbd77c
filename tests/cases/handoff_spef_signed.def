VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spef_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 2700 ) N ;
END COMPONENTS
END DESIGN
