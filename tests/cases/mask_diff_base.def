VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mask_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
TRACKS X 9 DO 555 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 277 STEP 36 LAYER M2 ;
VIAS 0 ;
END VIAS
COMPONENTS 4 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - spare_0_buf BUFx4_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 17820 2160 ) ;
END SPECIALNETS
NETS 3 ;
    - link ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 2277 2403 ) ( 9837 * )
      NEW M1 ( 2277 2403 ) VIA12
      NEW M1 ( 9837 2403 ) VIA12 ;
    - spare_0_low ( spare_0_tielo L ) ( spare_0_buf A ) + USE SIGNAL
      + ROUTED M2 ( 13077 2511 ) ( 14157 * )
      NEW M1 ( 13077 2511 ) VIA12
      NEW M1 ( 14157 2511 ) VIA12 ;
    - load_out ( load Y ) + USE SIGNAL ;
END NETS
END DESIGN
