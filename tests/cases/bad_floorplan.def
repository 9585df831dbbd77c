VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ainslie_l2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212160 134190 ) ;
COMPONENTS 10 ;
    - tag0 fakeram_256x128 + FIXED ( 30000 47500 ) N ;
    - tag1 fakeram_256x128 + FIXED ( 65000 47500 ) N ;
    - tag2 fakeram_256x128 + FIXED ( 85000 47500 ) FS ;
    - tag3 fakeram_256x128 + FIXED ( 120000 47500 ) N ;
    - victim0 fakeregfile_128x64 + FIXED ( 150000 100000 ) N ;
    - victim1 fakeregfile_128x64 + FIXED ( 150000 50000 ) FN ;
    - target0 fakeregfile_64x64 + FIXED ( 200000 2500 ) N ;
    - target1 fakeregfile_64x64 + FIXED ( 200000 35000 ) N ;
    - target2 fakeregfile_64x64 + FIXED ( 190000 67500 ) N ;
    - target3 fakeregfile_64x64 + FIXED ( 200000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - xbar_req_valid + NET xbar_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -3 ) ( 24 3 )
        + PLACED ( 0 67000 ) N ;
    - dp_cmd_valid + NET dp_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -80 -80 ) ( 80 80 )
        + PLACED ( 100000 0 ) N ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -3 -24 ) ( 3 24 )
        + PLACED ( 75000 134190 ) N ;
END PINS
NETS 3 ;
    - xbar_req_valid ( PIN xbar_req_valid ) + USE SIGNAL ;
    - dp_cmd_valid ( PIN dp_cmd_valid ) + USE SIGNAL ;
    - mem_req_valid ( PIN mem_req_valid ) + USE SIGNAL ;
END NETS
END DESIGN
