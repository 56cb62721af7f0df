VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8208 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 132 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 FS DO 132 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 810 N DO 132 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1080 FS DO 132 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
- flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
- flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 270 ) N ;
- flop3 SDFHx1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
- flop4 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
- flop5 SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
- flop6 SDFHx1_ASAP7_75t_R + PLACED ( 3780 540 ) FS ;
- flop7 SDFHx1_ASAP7_75t_R + PLACED ( 5400 540 ) FS ;
- out_gate0 AND2x2_ASAP7_75t_R + PLACED ( 540 810 ) N ;
- out_gate1 AND2x2_ASAP7_75t_R + PLACED ( 1296 810 ) N ;
- out_gate2 AND2x2_ASAP7_75t_R + PLACED ( 2052 810 ) N ;
- out_gate3 AND2x2_ASAP7_75t_R + PLACED ( 2808 810 ) N ;
- out_gate4 AND2x2_ASAP7_75t_R + PLACED ( 3564 810 ) N ;
- out_gate5 AND2x2_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
- out_gate6 AND2x2_ASAP7_75t_R + PLACED ( 5076 810 ) N ;
- out_gate7 AND2x2_ASAP7_75t_R + PLACED ( 5832 810 ) N ;
- out_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
- out_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 1296 1080 ) FS ;
- out_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 2052 1080 ) FS ;
- out_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 2808 1080 ) FS ;
- out_buffer4 BUFx2_ASAP7_75t_R + PLACED ( 3564 1080 ) FS ;
- out_buffer5 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
- out_buffer6 BUFx2_ASAP7_75t_R + PLACED ( 5076 1080 ) FS ;
- out_buffer7 BUFx2_ASAP7_75t_R + PLACED ( 5832 1080 ) FS ;
- scan_en_buffer BUFx4_ASAP7_75t_R + PLACED ( 6588 810 ) N ;
- enable_buffer0 BUFx4_ASAP7_75t_R + PLACED ( 7020 810 ) N ;
- enable_buffer1 BUFx4_ASAP7_75t_R + PLACED ( 6588 1080 ) FS ;
- enable_inverter INVx1_ASAP7_75t_R + PLACED ( 7020 1080 ) FS ;
- scan_mode_buffer BUFx2_ASAP7_75t_R + PLACED ( 7236 1080 ) FS ;
END COMPONENTS
PINS 18 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 600 50 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 1000 50 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 1400 50 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 1800 50 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 2200 50 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 2600 50 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 3000 50 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 3400 50 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 3800 50 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 4200 50 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 4600 50 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 5000 50 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 5400 50 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 5800 50 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 6200 50 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 6600 50 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 7000 50 ) N ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 100 )
    + PLACED ( 7400 50 ) N ;
END PINS
NETS 39 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- chain0 ( flop0 QN ) ( out_gate0 A ) ;
- gated0 ( out_gate0 Y ) ( out_buffer0 A ) ;
- scan_out[0] ( out_buffer0 Y ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) ;
- chain1 ( flop1 QN ) ( out_gate1 A ) ;
- gated1 ( out_gate1 Y ) ( out_buffer1 A ) ;
- scan_out[1] ( out_buffer1 Y ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) ;
- chain2 ( flop2 QN ) ( out_gate2 A ) ;
- gated2 ( out_gate2 Y ) ( out_buffer2 A ) ;
- scan_out[2] ( out_buffer2 Y ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( flop3 SI ) ;
- chain3 ( flop3 QN ) ( out_gate3 A ) ;
- gated3 ( out_gate3 Y ) ( out_buffer3 A ) ;
- scan_out[3] ( out_buffer3 Y ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( flop4 SI ) ;
- chain4 ( flop4 QN ) ( out_gate4 A ) ;
- gated4 ( out_gate4 Y ) ( out_buffer4 A ) ;
- scan_out[4] ( out_buffer4 Y ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( flop5 SI ) ;
- chain5 ( flop5 QN ) ( out_gate5 A ) ;
- gated5 ( out_gate5 Y ) ( out_buffer5 A ) ;
- scan_out[5] ( out_buffer5 Y ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( flop6 SI ) ;
- chain6 ( flop6 QN ) ( out_gate6 A ) ;
- gated6 ( out_gate6 Y ) ( out_buffer6 A ) ;
- scan_out[6] ( out_buffer6 Y ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( flop7 SI ) ;
- chain7 ( flop7 QN ) ( out_gate7 A ) ;
- gated7 ( out_gate7 Y ) ( out_buffer7 A ) ;
- scan_out[7] ( out_buffer7 Y ) ( PIN scan_out[7] ) ;
- scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;
- scan_enable ( scan_en_buffer Y ) ( enable_buffer0 A ) ( enable_buffer1 A )
  ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ( flop4 SE ) ( flop5 SE ) ( flop6 SE ) ( flop7 SE ) ;
- scan_enable0 ( enable_buffer0 Y ) ( out_gate0 B ) ( out_gate1 B ) ( out_gate2 B ) ;
- scan_enable1 ( enable_buffer1 Y ) ( out_gate4 B ) ( out_gate5 B ) ( out_gate7 B ) ( enable_inverter A ) ;
- scan_enable_inverted ( enable_inverter Y ) ( out_gate6 B ) ;
- scan_mode ( PIN scan_mode ) ( scan_mode_buffer A ) ;
- scan_mode_buffered ( scan_mode_buffer Y ) ( out_gate3 B ) ;
END NETS
END DESIGN
