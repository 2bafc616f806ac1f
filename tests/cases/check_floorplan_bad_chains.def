VERSION 5.8 ;
# Faults: chain 3 is cut between its two flops, and the flop stray_flop is on no chain.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114642 168480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2083 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2083 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2083 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2083 BY 1 STEP 54 0 ;
COMPONENTS 49 ;
    - chain0_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 2000 ) N ;
    - chain0_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 2000 ) N ;
    - scan_lockup0 DLLx1_ASAP7_75t_L + PLACED ( 100000 2000 ) N ;
    - chain1_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 4000 ) N ;
    - chain1_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 4000 ) N ;
    - scan_lockup1 DLLx1_ASAP7_75t_L + PLACED ( 100000 4000 ) N ;
    - chain2_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 6000 ) N ;
    - chain2_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 6000 ) N ;
    - scan_lockup2 DLLx1_ASAP7_75t_L + PLACED ( 100000 6000 ) N ;
    - chain3_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 8000 ) N ;
    - chain3_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 8000 ) N ;
    - scan_lockup3 DLLx1_ASAP7_75t_L + PLACED ( 100000 8000 ) N ;
    - chain4_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - chain4_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 10000 ) N ;
    - scan_lockup4 DLLx1_ASAP7_75t_L + PLACED ( 100000 10000 ) N ;
    - chain5_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 12000 ) N ;
    - chain5_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 12000 ) N ;
    - scan_lockup5 DLLx1_ASAP7_75t_L + PLACED ( 100000 12000 ) N ;
    - chain6_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 14000 ) N ;
    - chain6_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 14000 ) N ;
    - scan_lockup6 DLLx1_ASAP7_75t_L + PLACED ( 100000 14000 ) N ;
    - chain7_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 16000 ) N ;
    - chain7_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 16000 ) N ;
    - scan_lockup7 DLLx1_ASAP7_75t_L + PLACED ( 100000 16000 ) N ;
    - chain8_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 18000 ) N ;
    - chain8_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 18000 ) N ;
    - scan_lockup8 DLLx1_ASAP7_75t_L + PLACED ( 100000 18000 ) N ;
    - chain9_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - chain9_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
    - scan_lockup9 DLLx1_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;
    - chain10_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 22000 ) N ;
    - chain10_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 22000 ) N ;
    - scan_lockup10 DLLx1_ASAP7_75t_L + PLACED ( 100000 22000 ) N ;
    - chain11_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 24000 ) N ;
    - chain11_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 24000 ) N ;
    - scan_lockup11 DLLx1_ASAP7_75t_L + PLACED ( 100000 24000 ) N ;
    - chain12_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 26000 ) N ;
    - chain12_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 26000 ) N ;
    - scan_lockup12 DLLx1_ASAP7_75t_L + PLACED ( 100000 26000 ) N ;
    - chain13_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 28000 ) N ;
    - chain13_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 28000 ) N ;
    - scan_lockup13 DLLx1_ASAP7_75t_L + PLACED ( 100000 28000 ) N ;
    - chain14_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 30000 ) N ;
    - chain14_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 30000 ) N ;
    - scan_lockup14 DLLx1_ASAP7_75t_L + PLACED ( 100000 30000 ) N ;
    - chain15_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 32000 ) N ;
    - chain15_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 32000 ) N ;
    - scan_lockup15 DLLx1_ASAP7_75t_L + PLACED ( 100000 32000 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 40000 ) N ;
END COMPONENTS
PINS 32 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 2200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 4200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6200 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 6200 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8200 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 8200 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10200 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 10200 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 12200 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 12200 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14200 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 14200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 16200 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 16200 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 18200 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 18200 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20200 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 20200 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 22200 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 22200 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 24200 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 24200 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 26200 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 26200 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 28200 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 28200 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30200 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 30200 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 32200 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 114600 32200 ) N ;
END PINS
NETS 64 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) + USE SIGNAL ;
    - chain0_q0 ( chain0_a QN ) ( chain0_b SI ) + USE SIGNAL ;
    - chain0_q1 ( chain0_b QN ) ( scan_lockup0 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_lockup0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SI ) + USE SIGNAL ;
    - chain1_q0 ( chain1_a QN ) ( chain1_b SI ) + USE SIGNAL ;
    - chain1_q1 ( chain1_b QN ) ( scan_lockup1 D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_lockup1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_a SI ) + USE SIGNAL ;
    - chain2_q0 ( chain2_a QN ) ( chain2_b SI ) + USE SIGNAL ;
    - chain2_q1 ( chain2_b QN ) ( scan_lockup2 D ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_lockup2 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_a SI ) + USE SIGNAL ;
    - chain3_q0 ( chain3_a QN ) + USE SIGNAL ;
    - chain3_q1 ( chain3_b QN ) ( scan_lockup3 D ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_lockup3 Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_a SI ) + USE SIGNAL ;
    - chain4_q0 ( chain4_a QN ) ( chain4_b SI ) + USE SIGNAL ;
    - chain4_q1 ( chain4_b QN ) ( scan_lockup4 D ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_lockup4 Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_a SI ) + USE SIGNAL ;
    - chain5_q0 ( chain5_a QN ) ( chain5_b SI ) + USE SIGNAL ;
    - chain5_q1 ( chain5_b QN ) ( scan_lockup5 D ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_lockup5 Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_a SI ) + USE SIGNAL ;
    - chain6_q0 ( chain6_a QN ) ( chain6_b SI ) + USE SIGNAL ;
    - chain6_q1 ( chain6_b QN ) ( scan_lockup6 D ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_lockup6 Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_a SI ) + USE SIGNAL ;
    - chain7_q0 ( chain7_a QN ) ( chain7_b SI ) + USE SIGNAL ;
    - chain7_q1 ( chain7_b QN ) ( scan_lockup7 D ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_lockup7 Q ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_a SI ) + USE SIGNAL ;
    - chain8_q0 ( chain8_a QN ) ( chain8_b SI ) + USE SIGNAL ;
    - chain8_q1 ( chain8_b QN ) ( scan_lockup8 D ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( scan_lockup8 Q ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_a SI ) + USE SIGNAL ;
    - chain9_q0 ( chain9_a QN ) ( chain9_b SI ) + USE SIGNAL ;
    - chain9_q1 ( chain9_b QN ) ( scan_lockup9 D ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( scan_lockup9 Q ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_a SI ) + USE SIGNAL ;
    - chain10_q0 ( chain10_a QN ) ( chain10_b SI ) + USE SIGNAL ;
    - chain10_q1 ( chain10_b QN ) ( scan_lockup10 D ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( scan_lockup10 Q ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_a SI ) + USE SIGNAL ;
    - chain11_q0 ( chain11_a QN ) ( chain11_b SI ) + USE SIGNAL ;
    - chain11_q1 ( chain11_b QN ) ( scan_lockup11 D ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( scan_lockup11 Q ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_a SI ) + USE SIGNAL ;
    - chain12_q0 ( chain12_a QN ) ( chain12_b SI ) + USE SIGNAL ;
    - chain12_q1 ( chain12_b QN ) ( scan_lockup12 D ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( scan_lockup12 Q ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_a SI ) + USE SIGNAL ;
    - chain13_q0 ( chain13_a QN ) ( chain13_b SI ) + USE SIGNAL ;
    - chain13_q1 ( chain13_b QN ) ( scan_lockup13 D ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( scan_lockup13 Q ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_a SI ) + USE SIGNAL ;
    - chain14_q0 ( chain14_a QN ) ( chain14_b SI ) + USE SIGNAL ;
    - chain14_q1 ( chain14_b QN ) ( scan_lockup14 D ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( scan_lockup14 Q ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_a SI ) + USE SIGNAL ;
    - chain15_q0 ( chain15_a QN ) ( chain15_b SI ) + USE SIGNAL ;
    - chain15_q1 ( chain15_b QN ) ( scan_lockup15 D ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( scan_lockup15 Q ) + USE SIGNAL ;
END NETS
END DESIGN
