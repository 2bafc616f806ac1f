VERSION 5.8 ;
# Written by tests/cases/make_check_targets_case.py.
# Slices 12 um apart on a die of 1030 x 191.16 um (5.39:1); the top's own SLVT share is 10%.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1030000 191160 ) ;
ROW ROW_624 asap7sc7p5t 1080 169560 N DO 19000 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_slice_0 mcr_slice + FIXED ( 1080 1080 ) N ;
    - u_slice_1 mcr_slice + FIXED ( 127722 1080 ) N ;
    - u_slice_2 mcr_slice + FIXED ( 254364 1080 ) N ;
    - u_slice_3 mcr_slice + FIXED ( 381006 1080 ) N ;
    - u_slice_4 mcr_slice + FIXED ( 507648 1080 ) N ;
    - u_slice_5 mcr_slice + FIXED ( 634290 1080 ) N ;
    - u_slice_6 mcr_slice + FIXED ( 760932 1080 ) N ;
    - u_slice_7 mcr_slice + FIXED ( 887574 1080 ) N ;
    - top_cell_0 NOR2x1_ASAP7_75t_SL + PLACED ( 10000 175000 ) N ;
    - top_cell_1 NOR2x1_ASAP7_75t_SL + PLACED ( 10540 175000 ) N ;
    - top_cell_2 NOR2x1_ASAP7_75t_L + PLACED ( 11080 175000 ) N ;
    - top_cell_3 NOR2x1_ASAP7_75t_L + PLACED ( 11620 175000 ) N ;
    - top_cell_4 NOR2x1_ASAP7_75t_L + PLACED ( 12160 175000 ) N ;
    - top_cell_5 NOR2x1_ASAP7_75t_L + PLACED ( 12700 175000 ) N ;
    - top_cell_6 NOR2x1_ASAP7_75t_L + PLACED ( 13240 175000 ) N ;
    - top_cell_7 NOR2x1_ASAP7_75t_L + PLACED ( 13780 175000 ) N ;
    - top_cell_8 NOR2x1_ASAP7_75t_L + PLACED ( 14320 175000 ) N ;
    - top_cell_9 NOR2x1_ASAP7_75t_L + PLACED ( 14860 175000 ) N ;
    - top_cell_10 NOR2x1_ASAP7_75t_L + PLACED ( 15400 175000 ) N ;
    - top_cell_11 NOR2x1_ASAP7_75t_L + PLACED ( 15940 175000 ) N ;
    - top_cell_12 NOR2x1_ASAP7_75t_L + PLACED ( 16480 175000 ) N ;
    - top_cell_13 NOR2x1_ASAP7_75t_L + PLACED ( 17020 175000 ) N ;
    - top_cell_14 NOR2x1_ASAP7_75t_L + PLACED ( 17560 175000 ) N ;
    - top_cell_15 NOR2x1_ASAP7_75t_L + PLACED ( 18100 175000 ) N ;
    - top_cell_16 NOR2x1_ASAP7_75t_L + PLACED ( 18640 175000 ) N ;
    - top_cell_17 NOR2x1_ASAP7_75t_L + PLACED ( 19180 175000 ) N ;
    - top_cell_18 NOR2x1_ASAP7_75t_L + PLACED ( 19720 175000 ) N ;
    - top_cell_19 NOR2x1_ASAP7_75t_L + PLACED ( 20260 175000 ) N ;
END COMPONENTS
END DESIGN
