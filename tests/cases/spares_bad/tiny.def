VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_ram fakeram_256x64 + FIXED ( 60000 4050 ) N + HALO 540 540 540 540 ;
    - spare_c00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9990 9990 ) N ;
    - spare_c00_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 11340 9990 ) N ;
    - spare_c00_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 11556 9990 ) N ;
    - spare_c00_tie1 TIEHIx1_ASAP7_75t_R + PLACED ( 11718 9990 ) N ;
    - spare_c01_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 44982 35100 ) FS ;
    - spare_c01_inv0 INVx1_ASAP7_75t_R + PLACED ( 46332 35100 ) FS ;
    - spare_c01_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 46494 35100 ) FS ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 4968 19980 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 24984 9990 ) N ;
    - data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 39960 24840 ) N ;
    - data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 49950 45090 ) FS ;
    - r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 29970 29970 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_R
      + PLACED ( 11988 29970 ) N ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 4968 19710 ) FS ;
    - buf_1 BUFx2_ASAP7_75t_R + PLACED ( 39960 24570 ) FS ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 24984 10260 ) FS ;
    - tie_lo_1 TIELOx1_ASAP7_75t_R + PLACED ( 19980 19980 ) N ;
    - lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 29970 30240 ) FS ;
    - clk_gate_0 ICGx1_ASAP7_75t_R + PLACED ( 19980 20250 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - DECAP_0_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1242 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30024 1350 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1350 ) FS ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 21000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 22000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80000 22000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 55080 1350 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 55080 1080 ) ;
END SPECIALNETS
NETS 16 ;
    - clk ( PIN clk ) ( clk_gate_0 CLK ) + USE CLOCK ;
    - en ( PIN en ) ( clk_gate_0 ENA ) + USE SIGNAL ;
    - gclk ( clk_gate_0 GCLK ) ( r0 CLK ) ( r1 CLK ) ( data\[0\]$_DFF_P_ CLK ) ( data\[1\]$_DFF_P_ CLK )
      ( r4 CLK ) ( r5 CLK ) ( lockup_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 20500 20385 ) ( 25000 * )
      NEW M3 ( 25000 20385 ) ( * 30105 ) ;
    - tie_se ( tie_lo_1 L ) ( clk_gate_0 SE ) ( r0 SE ) ( r1 SE ) ( data\[0\]$_DFF_P_ SE ) ( data\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
    - din ( PIN din ) ( buf_0 A ) + USE SIGNAL ;
    - d0 ( buf_0 Y ) ( r0 D ) ( r0 SI ) + USE SIGNAL ;
    - q0 ( r0 QN ) ( r1 D ) ( r1 SI ) + USE SIGNAL ;
    - q1 ( r1 QN ) ( inv_0 A ) ( data\[0\]$_DFF_P_ D ) ( data\[0\]$_DFF_P_ SI ) ( data\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q2 ( data\[0\]$_DFF_P_ QN ) ( data\[1\]$_DFF_P_ D ) ( r4 D ) + USE SIGNAL ;
    - q4 ( r4 QN ) ( lockup_0 D ) ( r5 D ) + USE SIGNAL ;
    - q5 ( r5 QN ) ( buf_1 A ) + USE SIGNAL ;
    - dout ( buf_1 Y ) ( PIN dout ) + USE SIGNAL ;
    - spare_c00_lo ( spare_c00_tie0 L ) ( spare_c00_flop0 CLK ) ( spare_c00_flop0 D ) ( spare_c00_flop0 SE )
      ( spare_c00_flop0 SI ) + USE SIGNAL
      + ROUTED M1 ( 11637 10125 ) ( * 10062 )
      NEW M2 ( 10161 10062 ) ( 11637 * ) ;
    - spare_c00_hi ( spare_c00_tie1 H ) ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) + USE SIGNAL ;
    - spare_c01_lo ( spare_c01_tie0 L ) ( spare_c01_flop0 CLK ) ( spare_c01_flop0 D ) ( spare_c01_flop0 SE ) ( spare_c01_flop0 SI ) ( spare_c01_inv0 A ) + USE SIGNAL ;
    - spare_c01_inv0_y ( spare_c01_inv0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
