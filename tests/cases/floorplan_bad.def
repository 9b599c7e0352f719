VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sheki_se ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145854 113400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2621 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2621 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2621 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 2621 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 2621 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 2621 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 30000 N DO 2621 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 110970 FS DO 2621 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - bank0 fakeregfile_128x64 + FIXED ( 45360 60480 ) FN ;
    - bank1 fakeregfile_128x64 + FIXED ( 63504 60480 ) N ;
    - bank2 fakeregfile_128x64 + FIXED ( 73872 60480 ) FN ;
    - bank3 fakeregfile_128x64 + FIXED ( 92016 60480 ) N ;
    - bank4 fakeregfile_128x64 + FIXED ( 45360 19440 ) N ;
    - bank5 fakeregfile_128x64 + FIXED ( 63504 19440 ) FN ;
    - bank6 fakeregfile_128x64 + FIXED ( 73872 19440 ) FN ;
    - bank7 fakeregfile_128x64 + FIXED ( 92016 19440 ) N ;
    - fast0 BUFx4_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - fast1 BUFx4_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - ingress0_valid + NET ingress0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + FIXED ( 70000 113388 ) N ;
    - egress0_valid + NET egress0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 145812 50000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -42 -12 ) ( 42 12 )
        + FIXED ( 60000 113388 ) N ;
END PINS
NETS 4 ;
    - ingress0_valid ( PIN ingress0_valid ) + USE SIGNAL ;
    - egress0_valid ( PIN egress0_valid ) + ROUTED M8 ( 120000 50000 ) ( 145812 * ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
