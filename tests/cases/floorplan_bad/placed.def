VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pws_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 148500 148500 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tag_ram fakeram_256x64 + PLACED ( 540 105000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 17500 105030 ) FS ;
    - u_scan SDFHx1_ASAP7_75t_R + PLACED ( 30000 540 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
      + PLACED ( 70020 148452 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
      + PLACED ( 72036 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
      + PLACED ( 72996 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
      + PLACED ( 73956 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_tag_ram clk ) ( u_flop CLK ) ( u_scan CLK ) ;
    - req_valid ( PIN req_valid ) ( u_flop D ) ( u_scan D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
