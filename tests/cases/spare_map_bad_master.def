VERSION 5.8 ;
# One spare unit of the slice, in which a buffer stands where the spare library places a gate.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - spare_n00_u0_0 SDFHx1_ASAP7_75t_L + PLACED ( 9000 4860 ) N ;
    - spare_n00_u0_1 NAND2x1_ASAP7_75t_L + PLACED ( 10350 4860 ) N ;
    - spare_n00_u0_2 BUFx2_ASAP7_75t_L + PLACED ( 10674 4860 ) N ;
    - spare_n00_u0_tie TIELOx1_ASAP7_75t_L + PLACED ( 9000 5130 ) FS ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 9162 5130 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( spare_n00_u0_0 CLK ) + USE CLOCK ;
    - spare_n00_u0_low ( spare_n00_u0_tie L ) ( spare_n00_u0_0 D ) ( spare_n00_u0_0 SE ) ( spare_n00_u0_0 SI )
      ( spare_n00_u0_1 A ) ( spare_n00_u0_1 B ) ( spare_n00_u0_2 A ) + USE SIGNAL ;
END NETS
END DESIGN
