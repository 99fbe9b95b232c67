VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_wheel.u_slot_table.u_macro fakeram7_256x32 + PLACED ( 20000 1080 ) S ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 19008 1080 ) N ;
END COMPONENTS
PINS 3 ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 99988 40000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 79988 ) N ;
- egr0_valid + NET egr0_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -20 -20 ) ( 20 20 ) + PLACED ( 99980 30000 ) N ;
END PINS
NETS 3 ;
- desc_valid ( PIN desc_valid ) ( plain_flop D ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) + USE SIGNAL ;
- egr0_valid ( PIN egr0_valid ) ( plain_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
