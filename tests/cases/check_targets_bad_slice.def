VERSION 5.8 ;
# Written by tests/cases/make_check_targets_case.py.
# Only the SRAMs and 100 cells, 40 of them SLVT, so utilization is far under 50% and the SLVT
# share over 25%. The fillers must count in neither.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114642 168480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2083 BY 1 STEP 54 0 ;
ROW ROW_615 asap7sc7p5t 1080 167130 FS DO 2083 BY 1 STEP 54 0 ;
COMPONENTS 156 ;
    - u_copy_fetch.g_bank\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 1080 38880 ) FN ;
    - u_copy_fetch.g_bank\[1\].u_sram.u_ram fakeram_256x64 + FIXED ( 96822 38880 ) N ;
    - u_group_lookup.g_bank\[0\].u_sram.u_ram fakeram7_256x34 + FIXED ( 1080 125280 ) FN ;
    - u_group_lookup.g_bank\[1\].u_sram.u_ram fakeram7_256x34 + FIXED ( 1080 82080 ) FN ;
    - u_group_lookup.g_bank\[2\].u_sram.u_ram fakeram7_256x34 + FIXED ( 104598 125280 ) N ;
    - u_group_lookup.g_bank\[3\].u_sram.u_ram fakeram7_256x34 + FIXED ( 104598 82080 ) N ;
    - cell_0 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 10000 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 10000 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_L + PLACED ( 41080 10000 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_L + PLACED ( 41620 10000 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_L + PLACED ( 42160 10000 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 10000 ) N ;
    - cell_6 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 10000 ) N ;
    - cell_7 NAND2x1_ASAP7_75t_L + PLACED ( 43780 10000 ) N ;
    - cell_8 NAND2x1_ASAP7_75t_L + PLACED ( 44320 10000 ) N ;
    - cell_9 NAND2x1_ASAP7_75t_L + PLACED ( 44860 10000 ) N ;
    - cell_10 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 10270 ) N ;
    - cell_11 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 10270 ) N ;
    - cell_12 NAND2x1_ASAP7_75t_L + PLACED ( 41080 10270 ) N ;
    - cell_13 NAND2x1_ASAP7_75t_L + PLACED ( 41620 10270 ) N ;
    - cell_14 NAND2x1_ASAP7_75t_L + PLACED ( 42160 10270 ) N ;
    - cell_15 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 10270 ) N ;
    - cell_16 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 10270 ) N ;
    - cell_17 NAND2x1_ASAP7_75t_L + PLACED ( 43780 10270 ) N ;
    - cell_18 NAND2x1_ASAP7_75t_L + PLACED ( 44320 10270 ) N ;
    - cell_19 NAND2x1_ASAP7_75t_L + PLACED ( 44860 10270 ) N ;
    - cell_20 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 10540 ) N ;
    - cell_21 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 10540 ) N ;
    - cell_22 NAND2x1_ASAP7_75t_L + PLACED ( 41080 10540 ) N ;
    - cell_23 NAND2x1_ASAP7_75t_L + PLACED ( 41620 10540 ) N ;
    - cell_24 NAND2x1_ASAP7_75t_L + PLACED ( 42160 10540 ) N ;
    - cell_25 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 10540 ) N ;
    - cell_26 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 10540 ) N ;
    - cell_27 NAND2x1_ASAP7_75t_L + PLACED ( 43780 10540 ) N ;
    - cell_28 NAND2x1_ASAP7_75t_L + PLACED ( 44320 10540 ) N ;
    - cell_29 NAND2x1_ASAP7_75t_L + PLACED ( 44860 10540 ) N ;
    - cell_30 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 10810 ) N ;
    - cell_31 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 10810 ) N ;
    - cell_32 NAND2x1_ASAP7_75t_L + PLACED ( 41080 10810 ) N ;
    - cell_33 NAND2x1_ASAP7_75t_L + PLACED ( 41620 10810 ) N ;
    - cell_34 NAND2x1_ASAP7_75t_L + PLACED ( 42160 10810 ) N ;
    - cell_35 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 10810 ) N ;
    - cell_36 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 10810 ) N ;
    - cell_37 NAND2x1_ASAP7_75t_L + PLACED ( 43780 10810 ) N ;
    - cell_38 NAND2x1_ASAP7_75t_L + PLACED ( 44320 10810 ) N ;
    - cell_39 NAND2x1_ASAP7_75t_L + PLACED ( 44860 10810 ) N ;
    - cell_40 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 11080 ) N ;
    - cell_41 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 11080 ) N ;
    - cell_42 NAND2x1_ASAP7_75t_L + PLACED ( 41080 11080 ) N ;
    - cell_43 NAND2x1_ASAP7_75t_L + PLACED ( 41620 11080 ) N ;
    - cell_44 NAND2x1_ASAP7_75t_L + PLACED ( 42160 11080 ) N ;
    - cell_45 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 11080 ) N ;
    - cell_46 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 11080 ) N ;
    - cell_47 NAND2x1_ASAP7_75t_L + PLACED ( 43780 11080 ) N ;
    - cell_48 NAND2x1_ASAP7_75t_L + PLACED ( 44320 11080 ) N ;
    - cell_49 NAND2x1_ASAP7_75t_L + PLACED ( 44860 11080 ) N ;
    - cell_50 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 11350 ) N ;
    - cell_51 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 11350 ) N ;
    - cell_52 NAND2x1_ASAP7_75t_L + PLACED ( 41080 11350 ) N ;
    - cell_53 NAND2x1_ASAP7_75t_L + PLACED ( 41620 11350 ) N ;
    - cell_54 NAND2x1_ASAP7_75t_L + PLACED ( 42160 11350 ) N ;
    - cell_55 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 11350 ) N ;
    - cell_56 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 11350 ) N ;
    - cell_57 NAND2x1_ASAP7_75t_L + PLACED ( 43780 11350 ) N ;
    - cell_58 NAND2x1_ASAP7_75t_L + PLACED ( 44320 11350 ) N ;
    - cell_59 NAND2x1_ASAP7_75t_L + PLACED ( 44860 11350 ) N ;
    - cell_60 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 11620 ) N ;
    - cell_61 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 11620 ) N ;
    - cell_62 NAND2x1_ASAP7_75t_L + PLACED ( 41080 11620 ) N ;
    - cell_63 NAND2x1_ASAP7_75t_L + PLACED ( 41620 11620 ) N ;
    - cell_64 NAND2x1_ASAP7_75t_L + PLACED ( 42160 11620 ) N ;
    - cell_65 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 11620 ) N ;
    - cell_66 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 11620 ) N ;
    - cell_67 NAND2x1_ASAP7_75t_L + PLACED ( 43780 11620 ) N ;
    - cell_68 NAND2x1_ASAP7_75t_L + PLACED ( 44320 11620 ) N ;
    - cell_69 NAND2x1_ASAP7_75t_L + PLACED ( 44860 11620 ) N ;
    - cell_70 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 11890 ) N ;
    - cell_71 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 11890 ) N ;
    - cell_72 NAND2x1_ASAP7_75t_L + PLACED ( 41080 11890 ) N ;
    - cell_73 NAND2x1_ASAP7_75t_L + PLACED ( 41620 11890 ) N ;
    - cell_74 NAND2x1_ASAP7_75t_L + PLACED ( 42160 11890 ) N ;
    - cell_75 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 11890 ) N ;
    - cell_76 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 11890 ) N ;
    - cell_77 NAND2x1_ASAP7_75t_L + PLACED ( 43780 11890 ) N ;
    - cell_78 NAND2x1_ASAP7_75t_L + PLACED ( 44320 11890 ) N ;
    - cell_79 NAND2x1_ASAP7_75t_L + PLACED ( 44860 11890 ) N ;
    - cell_80 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 12160 ) N ;
    - cell_81 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 12160 ) N ;
    - cell_82 NAND2x1_ASAP7_75t_L + PLACED ( 41080 12160 ) N ;
    - cell_83 NAND2x1_ASAP7_75t_L + PLACED ( 41620 12160 ) N ;
    - cell_84 NAND2x1_ASAP7_75t_L + PLACED ( 42160 12160 ) N ;
    - cell_85 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 12160 ) N ;
    - cell_86 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 12160 ) N ;
    - cell_87 NAND2x1_ASAP7_75t_L + PLACED ( 43780 12160 ) N ;
    - cell_88 NAND2x1_ASAP7_75t_L + PLACED ( 44320 12160 ) N ;
    - cell_89 NAND2x1_ASAP7_75t_L + PLACED ( 44860 12160 ) N ;
    - cell_90 NAND2x1_ASAP7_75t_SL + PLACED ( 40000 12430 ) N ;
    - cell_91 NAND2x1_ASAP7_75t_SL + PLACED ( 40540 12430 ) N ;
    - cell_92 NAND2x1_ASAP7_75t_L + PLACED ( 41080 12430 ) N ;
    - cell_93 NAND2x1_ASAP7_75t_L + PLACED ( 41620 12430 ) N ;
    - cell_94 NAND2x1_ASAP7_75t_L + PLACED ( 42160 12430 ) N ;
    - cell_95 NAND2x1_ASAP7_75t_SL + PLACED ( 42700 12430 ) N ;
    - cell_96 NAND2x1_ASAP7_75t_SL + PLACED ( 43240 12430 ) N ;
    - cell_97 NAND2x1_ASAP7_75t_L + PLACED ( 43780 12430 ) N ;
    - cell_98 NAND2x1_ASAP7_75t_L + PLACED ( 44320 12430 ) N ;
    - cell_99 NAND2x1_ASAP7_75t_L + PLACED ( 44860 12430 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 40108 20000 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 40216 20000 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 40324 20000 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 40432 20000 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 40540 20000 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_L + PLACED ( 40648 20000 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_L + PLACED ( 40756 20000 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_L + PLACED ( 40864 20000 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_L + PLACED ( 40972 20000 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_L + PLACED ( 41080 20000 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_L + PLACED ( 41188 20000 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_L + PLACED ( 41296 20000 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_L + PLACED ( 41404 20000 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_L + PLACED ( 41512 20000 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_L + PLACED ( 41620 20000 ) N ;
    - FILLER_16 FILLER_ASAP7_75t_L + PLACED ( 41728 20000 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_L + PLACED ( 41836 20000 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_L + PLACED ( 41944 20000 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_L + PLACED ( 42052 20000 ) N ;
    - FILLER_20 FILLER_ASAP7_75t_L + PLACED ( 42160 20000 ) N ;
    - FILLER_21 FILLER_ASAP7_75t_L + PLACED ( 42268 20000 ) N ;
    - FILLER_22 FILLER_ASAP7_75t_L + PLACED ( 42376 20000 ) N ;
    - FILLER_23 FILLER_ASAP7_75t_L + PLACED ( 42484 20000 ) N ;
    - FILLER_24 FILLER_ASAP7_75t_L + PLACED ( 42592 20000 ) N ;
    - FILLER_25 FILLER_ASAP7_75t_L + PLACED ( 42700 20000 ) N ;
    - FILLER_26 FILLER_ASAP7_75t_L + PLACED ( 42808 20000 ) N ;
    - FILLER_27 FILLER_ASAP7_75t_L + PLACED ( 42916 20000 ) N ;
    - FILLER_28 FILLER_ASAP7_75t_L + PLACED ( 43024 20000 ) N ;
    - FILLER_29 FILLER_ASAP7_75t_L + PLACED ( 43132 20000 ) N ;
    - FILLER_30 FILLER_ASAP7_75t_L + PLACED ( 43240 20000 ) N ;
    - FILLER_31 FILLER_ASAP7_75t_L + PLACED ( 43348 20000 ) N ;
    - FILLER_32 FILLER_ASAP7_75t_L + PLACED ( 43456 20000 ) N ;
    - FILLER_33 FILLER_ASAP7_75t_L + PLACED ( 43564 20000 ) N ;
    - FILLER_34 FILLER_ASAP7_75t_L + PLACED ( 43672 20000 ) N ;
    - FILLER_35 FILLER_ASAP7_75t_L + PLACED ( 43780 20000 ) N ;
    - FILLER_36 FILLER_ASAP7_75t_L + PLACED ( 43888 20000 ) N ;
    - FILLER_37 FILLER_ASAP7_75t_L + PLACED ( 43996 20000 ) N ;
    - FILLER_38 FILLER_ASAP7_75t_L + PLACED ( 44104 20000 ) N ;
    - FILLER_39 FILLER_ASAP7_75t_L + PLACED ( 44212 20000 ) N ;
    - FILLER_40 FILLER_ASAP7_75t_L + PLACED ( 44320 20000 ) N ;
    - FILLER_41 FILLER_ASAP7_75t_L + PLACED ( 44428 20000 ) N ;
    - FILLER_42 FILLER_ASAP7_75t_L + PLACED ( 44536 20000 ) N ;
    - FILLER_43 FILLER_ASAP7_75t_L + PLACED ( 44644 20000 ) N ;
    - FILLER_44 FILLER_ASAP7_75t_L + PLACED ( 44752 20000 ) N ;
    - FILLER_45 FILLER_ASAP7_75t_L + PLACED ( 44860 20000 ) N ;
    - FILLER_46 FILLER_ASAP7_75t_L + PLACED ( 44968 20000 ) N ;
    - FILLER_47 FILLER_ASAP7_75t_L + PLACED ( 45076 20000 ) N ;
    - FILLER_48 FILLER_ASAP7_75t_L + PLACED ( 45184 20000 ) N ;
    - FILLER_49 FILLER_ASAP7_75t_L + PLACED ( 45292 20000 ) N ;
END COMPONENTS
END DESIGN
