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
    - spare_0_buf BUFx4_ASAP7_75t_R + PLACED ( 13014 2160 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 17820 2160 ) ;
END SPECIALNETS
NETS 4 ;
    - link ( driver Y ) ( spare_0_buf A ) + USE SIGNAL
      + ROUTED M2 ( 2277 2403 ) ( 2325 * )
      NEW M1 ( 2277 2403 ) VIA12
      NEW M2 ( 2325 2403 ) VIA23
      NEW M3 ( 2325 2403 ) VIA34
      NEW M4 ( 2325 2403 ) VIA45
      NEW M5 ( 2325 2403 ) VIA56
      NEW M6 ( 2325 2403 ) ( 13125 * )
      NEW M5 ( 13125 2403 ) VIA56
      NEW M4 ( 13125 2403 ) VIA45
      NEW M3 ( 13125 2403 ) VIA34
      NEW M2 ( 13125 2403 ) VIA23
      NEW M1 ( 13125 2403 ) VIA12 ;
    - spare_0_low ( spare_0_tielo L ) + USE SIGNAL
      + ROUTED M1 ( 14157 2511 ) ( * 2547 ) ;
    - load_out ( load Y ) + USE SIGNAL ;
    - eco_load ( spare_0_buf Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 9837 2619 ) ( 13185 * )
      NEW M1 ( 9837 2619 ) VIA12
      NEW M1 ( 13185 2619 ) VIA12 ;
END NETS
END DESIGN
