VERSION 5.8 ;
# Faults: the east copy bank faces away from the datapath (FN), ring_in_valid lies on the east
# edge, and no standard cells are placed, so utilization is far below target.
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 156060 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 1960 BY 1 STEP 54 0 ;
ROW ROW_91_2 asap7sc7p5t 18900 25650 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_92_2 asap7sc7p5t 18900 25920 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_93_2 asap7sc7p5t 18900 26190 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_94_2 asap7sc7p5t 18900 26460 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_95_2 asap7sc7p5t 18900 26730 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_96_2 asap7sc7p5t 18900 27000 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_97_2 asap7sc7p5t 18900 27270 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_98_2 asap7sc7p5t 18900 27540 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_99_2 asap7sc7p5t 18900 27810 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_100_2 asap7sc7p5t 18900 28080 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_101_2 asap7sc7p5t 18900 28350 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_102_2 asap7sc7p5t 18900 28620 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_103_2 asap7sc7p5t 18900 28890 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_104_2 asap7sc7p5t 18900 29160 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_105_2 asap7sc7p5t 18900 29430 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_106_2 asap7sc7p5t 18900 29700 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_107_2 asap7sc7p5t 18900 29970 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_108_2 asap7sc7p5t 18900 30240 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_109_2 asap7sc7p5t 18900 30510 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_110_2 asap7sc7p5t 18900 30780 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_111_2 asap7sc7p5t 18900 31050 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_112_2 asap7sc7p5t 18900 31320 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_113_2 asap7sc7p5t 18900 31590 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_114_2 asap7sc7p5t 18900 31860 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_115_2 asap7sc7p5t 18900 32130 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_116_2 asap7sc7p5t 18900 32400 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_117_2 asap7sc7p5t 18900 32670 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_118_2 asap7sc7p5t 18900 32940 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_119_2 asap7sc7p5t 18900 33210 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_120_2 asap7sc7p5t 18900 33480 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_121_2 asap7sc7p5t 18900 33750 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_122_2 asap7sc7p5t 18900 34020 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_123_2 asap7sc7p5t 18900 34290 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_124_2 asap7sc7p5t 18900 34560 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_125_2 asap7sc7p5t 18900 34830 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_126_2 asap7sc7p5t 18900 35100 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_127_2 asap7sc7p5t 18900 35370 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_128_2 asap7sc7p5t 18900 35640 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_129_2 asap7sc7p5t 18900 35910 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_130_2 asap7sc7p5t 18900 36180 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_131_2 asap7sc7p5t 18900 36450 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_132_2 asap7sc7p5t 18900 36720 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_133_2 asap7sc7p5t 18900 36990 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_134_2 asap7sc7p5t 18900 37260 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_135_2 asap7sc7p5t 18900 37530 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_136_2 asap7sc7p5t 18900 37800 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_137_2 asap7sc7p5t 18900 38070 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_138_2 asap7sc7p5t 18900 38340 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_139_2 asap7sc7p5t 18900 38610 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_140_2 asap7sc7p5t 18900 38880 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_141_2 asap7sc7p5t 18900 39150 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_142_2 asap7sc7p5t 18900 39420 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_143_2 asap7sc7p5t 18900 39690 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_144_2 asap7sc7p5t 18900 39960 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_145_2 asap7sc7p5t 18900 40230 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_146_2 asap7sc7p5t 18900 40500 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_147_2 asap7sc7p5t 18900 40770 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_148_2 asap7sc7p5t 18900 41040 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_149_2 asap7sc7p5t 18900 41310 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_150_2 asap7sc7p5t 18900 41580 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_151_2 asap7sc7p5t 18900 41850 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_152_2 asap7sc7p5t 18900 42120 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_153_2 asap7sc7p5t 18900 42390 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_154_2 asap7sc7p5t 18900 42660 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_155_2 asap7sc7p5t 18900 42930 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_156_2 asap7sc7p5t 18900 43200 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_157_2 asap7sc7p5t 18900 43470 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_158_2 asap7sc7p5t 18900 43740 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_159_2 asap7sc7p5t 18900 44010 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_160_2 asap7sc7p5t 18900 44280 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_161_2 asap7sc7p5t 18900 44550 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_162_2 asap7sc7p5t 18900 44820 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_163_2 asap7sc7p5t 18900 45090 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_164_2 asap7sc7p5t 18900 45360 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_165_2 asap7sc7p5t 18900 45630 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_166_2 asap7sc7p5t 18900 45900 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_167_2 asap7sc7p5t 18900 46170 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_168_2 asap7sc7p5t 18900 46440 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_169_2 asap7sc7p5t 18900 46710 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_170_2 asap7sc7p5t 18900 46980 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_171_2 asap7sc7p5t 18900 47250 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_172_2 asap7sc7p5t 18900 47520 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_173_2 asap7sc7p5t 18900 47790 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_174_2 asap7sc7p5t 18900 48060 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_175_2 asap7sc7p5t 18900 48330 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_176_2 asap7sc7p5t 18900 48600 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_177_2 asap7sc7p5t 18900 48870 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_178_2 asap7sc7p5t 18900 49140 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_179_2 asap7sc7p5t 18900 49410 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_180_2 asap7sc7p5t 18900 49680 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_181_2 asap7sc7p5t 18900 49950 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_182_2 asap7sc7p5t 18900 50220 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_183_2 asap7sc7p5t 18900 50490 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_184_2 asap7sc7p5t 18900 50760 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_185_2 asap7sc7p5t 18900 51030 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_186_2 asap7sc7p5t 18900 51300 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_187_2 asap7sc7p5t 18900 51570 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_188_2 asap7sc7p5t 18900 51840 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_189_2 asap7sc7p5t 18900 52110 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_190_2 asap7sc7p5t 18900 52380 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_191_2 asap7sc7p5t 18900 52650 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_192_2 asap7sc7p5t 18900 52920 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_193_2 asap7sc7p5t 18900 53190 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_194_2 asap7sc7p5t 18900 53460 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_195_2 asap7sc7p5t 18900 53730 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_196_2 asap7sc7p5t 18900 54000 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_197_2 asap7sc7p5t 18900 54270 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_198_2 asap7sc7p5t 18900 54540 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_199_2 asap7sc7p5t 18900 54810 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_200_2 asap7sc7p5t 18900 55080 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_201_2 asap7sc7p5t 18900 55350 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_202_2 asap7sc7p5t 18900 55620 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_203_2 asap7sc7p5t 18900 55890 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_204_2 asap7sc7p5t 18900 56160 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_205_2 asap7sc7p5t 18900 56430 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_206_2 asap7sc7p5t 18900 56700 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_207_2 asap7sc7p5t 18900 56970 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_208_2 asap7sc7p5t 18900 57240 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_209_2 asap7sc7p5t 18900 57510 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_210_2 asap7sc7p5t 18900 57780 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_211_2 asap7sc7p5t 18900 58050 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_212_2 asap7sc7p5t 18900 58320 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_213_2 asap7sc7p5t 18900 58590 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_214_2 asap7sc7p5t 18900 58860 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_215_2 asap7sc7p5t 18900 59130 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_216_2 asap7sc7p5t 18900 59400 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_217_2 asap7sc7p5t 18900 59670 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_218_2 asap7sc7p5t 18900 59940 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_219_2 asap7sc7p5t 18900 60210 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_220_2 asap7sc7p5t 18900 60480 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_221_2 asap7sc7p5t 18900 60750 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_222_2 asap7sc7p5t 18900 61020 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_223_2 asap7sc7p5t 18900 61290 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_224_2 asap7sc7p5t 18900 61560 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_225_2 asap7sc7p5t 18900 61830 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_226_2 asap7sc7p5t 18900 62100 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_227_2 asap7sc7p5t 18900 62370 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_228_2 asap7sc7p5t 18900 62640 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_229_2 asap7sc7p5t 18900 62910 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_230_2 asap7sc7p5t 18900 63180 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_231_2 asap7sc7p5t 18900 63450 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_232_2 asap7sc7p5t 18900 63720 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_233_2 asap7sc7p5t 18900 63990 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_234_2 asap7sc7p5t 18900 64260 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_235_2 asap7sc7p5t 18900 64530 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_236_2 asap7sc7p5t 18900 64800 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_237_2 asap7sc7p5t 18900 65070 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_238_2 asap7sc7p5t 18900 65340 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_239_2 asap7sc7p5t 18900 65610 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_240_2 asap7sc7p5t 18900 65880 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_241_2 asap7sc7p5t 18900 66150 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_242_2 asap7sc7p5t 18900 66420 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_243_2 asap7sc7p5t 18900 66690 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_244_2 asap7sc7p5t 18900 66960 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_245_2 asap7sc7p5t 18900 67230 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_246_2 asap7sc7p5t 18900 67500 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_247_2 asap7sc7p5t 18900 67770 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_248_2 asap7sc7p5t 18900 68040 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_249_2 asap7sc7p5t 18900 68310 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_250_3 asap7sc7p5t 18900 68580 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_251_3 asap7sc7p5t 18900 68850 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_252_3 asap7sc7p5t 18900 69120 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_253_3 asap7sc7p5t 18900 69390 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_254_2 asap7sc7p5t 11124 69660 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_255_2 asap7sc7p5t 11124 69930 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_256_2 asap7sc7p5t 11124 70200 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_257_2 asap7sc7p5t 11124 70470 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_258_2 asap7sc7p5t 11124 70740 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_259_2 asap7sc7p5t 11124 71010 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_260_2 asap7sc7p5t 11124 71280 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_261_2 asap7sc7p5t 11124 71550 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_262_2 asap7sc7p5t 11124 71820 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_263_2 asap7sc7p5t 11124 72090 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_264_2 asap7sc7p5t 11124 72360 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_265_2 asap7sc7p5t 11124 72630 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_266_2 asap7sc7p5t 11124 72900 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_267_2 asap7sc7p5t 11124 73170 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_268_2 asap7sc7p5t 11124 73440 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_269_2 asap7sc7p5t 11124 73710 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_270_2 asap7sc7p5t 11124 73980 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_271_2 asap7sc7p5t 11124 74250 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_272_2 asap7sc7p5t 11124 74520 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_273_2 asap7sc7p5t 11124 74790 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_274_2 asap7sc7p5t 11124 75060 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_275_2 asap7sc7p5t 11124 75330 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_276_2 asap7sc7p5t 11124 75600 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_277_2 asap7sc7p5t 11124 75870 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_278_2 asap7sc7p5t 11124 76140 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_279_2 asap7sc7p5t 11124 76410 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_280_2 asap7sc7p5t 11124 76680 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_281_2 asap7sc7p5t 11124 76950 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_282_2 asap7sc7p5t 11124 77220 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_283_2 asap7sc7p5t 11124 77490 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_284_2 asap7sc7p5t 11124 77760 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_285_2 asap7sc7p5t 11124 78030 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_286_2 asap7sc7p5t 11124 78300 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_287_2 asap7sc7p5t 11124 78570 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_288_2 asap7sc7p5t 11124 78840 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_289_2 asap7sc7p5t 11124 79110 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_290_2 asap7sc7p5t 11124 79380 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_291_2 asap7sc7p5t 11124 79650 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_292_2 asap7sc7p5t 11124 79920 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_293_2 asap7sc7p5t 11124 80190 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_294_2 asap7sc7p5t 11124 80460 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_295_2 asap7sc7p5t 11124 80730 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_296_2 asap7sc7p5t 11124 81000 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_297_2 asap7sc7p5t 11124 81270 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_298_2 asap7sc7p5t 11124 81540 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_299_2 asap7sc7p5t 11124 81810 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_300_2 asap7sc7p5t 11124 82080 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_301_2 asap7sc7p5t 11124 82350 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_302_2 asap7sc7p5t 11124 82620 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_303_2 asap7sc7p5t 11124 82890 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_304_2 asap7sc7p5t 11124 83160 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_305_2 asap7sc7p5t 11124 83430 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_306_2 asap7sc7p5t 11124 83700 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_307_2 asap7sc7p5t 11124 83970 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_308_2 asap7sc7p5t 11124 84240 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_309_2 asap7sc7p5t 11124 84510 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_310_2 asap7sc7p5t 11124 84780 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_311_2 asap7sc7p5t 11124 85050 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_312_2 asap7sc7p5t 11124 85320 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_313_2 asap7sc7p5t 11124 85590 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_314_2 asap7sc7p5t 11124 85860 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_315_2 asap7sc7p5t 11124 86130 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_316_2 asap7sc7p5t 11124 86400 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_317_2 asap7sc7p5t 11124 86670 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_318_2 asap7sc7p5t 11124 86940 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_319_2 asap7sc7p5t 11124 87210 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_320_2 asap7sc7p5t 11124 87480 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_321_2 asap7sc7p5t 11124 87750 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_322_2 asap7sc7p5t 11124 88020 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_323_2 asap7sc7p5t 11124 88290 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_324_2 asap7sc7p5t 11124 88560 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_325_2 asap7sc7p5t 11124 88830 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_326_2 asap7sc7p5t 11124 89100 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_327_2 asap7sc7p5t 11124 89370 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_328_2 asap7sc7p5t 11124 89640 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_329_2 asap7sc7p5t 11124 89910 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_330_2 asap7sc7p5t 11124 90180 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_331_2 asap7sc7p5t 11124 90450 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_332_2 asap7sc7p5t 11124 90720 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_333_2 asap7sc7p5t 11124 90990 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_334_2 asap7sc7p5t 11124 91260 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_335_2 asap7sc7p5t 11124 91530 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_336_2 asap7sc7p5t 11124 91800 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_337_2 asap7sc7p5t 11124 92070 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_338_2 asap7sc7p5t 11124 92340 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_339_2 asap7sc7p5t 11124 92610 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_340_2 asap7sc7p5t 11124 92880 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_341_2 asap7sc7p5t 11124 93150 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_342_2 asap7sc7p5t 11124 93420 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_343_2 asap7sc7p5t 11124 93690 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_344_2 asap7sc7p5t 11124 93960 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_345_2 asap7sc7p5t 11124 94230 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_346_2 asap7sc7p5t 11124 94500 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_347_2 asap7sc7p5t 11124 94770 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_348_2 asap7sc7p5t 11124 95040 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_349_2 asap7sc7p5t 11124 95310 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_350_2 asap7sc7p5t 11124 95580 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_351_2 asap7sc7p5t 11124 95850 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_352_2 asap7sc7p5t 11124 96120 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_353_2 asap7sc7p5t 11124 96390 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_354_2 asap7sc7p5t 11124 96660 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_355_2 asap7sc7p5t 11124 96930 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_356_2 asap7sc7p5t 11124 97200 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_357_2 asap7sc7p5t 11124 97470 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_358_2 asap7sc7p5t 11124 97740 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_359_2 asap7sc7p5t 11124 98010 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_360_2 asap7sc7p5t 11124 98280 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_361_2 asap7sc7p5t 11124 98550 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_362_2 asap7sc7p5t 11124 98820 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_363_2 asap7sc7p5t 11124 99090 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_364_2 asap7sc7p5t 11124 99360 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_365_2 asap7sc7p5t 11124 99630 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_366_2 asap7sc7p5t 11124 99900 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_367_2 asap7sc7p5t 11124 100170 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_368_2 asap7sc7p5t 11124 100440 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_369_2 asap7sc7p5t 11124 100710 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_370_2 asap7sc7p5t 11124 100980 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_371_2 asap7sc7p5t 11124 101250 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_372_2 asap7sc7p5t 11124 101520 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_373_2 asap7sc7p5t 11124 101790 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_374_2 asap7sc7p5t 11124 102060 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_375_2 asap7sc7p5t 11124 102330 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_376_2 asap7sc7p5t 11124 102600 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_377_2 asap7sc7p5t 11124 102870 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_378_2 asap7sc7p5t 11124 103140 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_379_2 asap7sc7p5t 11124 103410 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_380_2 asap7sc7p5t 11124 103680 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_381_2 asap7sc7p5t 11124 103950 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_382_2 asap7sc7p5t 11124 104220 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_383_2 asap7sc7p5t 11124 104490 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_384_2 asap7sc7p5t 11124 104760 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_385_2 asap7sc7p5t 11124 105030 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_386_2 asap7sc7p5t 11124 105300 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_387_2 asap7sc7p5t 11124 105570 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_388_2 asap7sc7p5t 11124 105840 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_389_2 asap7sc7p5t 11124 106110 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_390_2 asap7sc7p5t 11124 106380 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_391_2 asap7sc7p5t 11124 106650 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_392_2 asap7sc7p5t 11124 106920 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_393_2 asap7sc7p5t 11124 107190 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_394_2 asap7sc7p5t 11124 107460 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_395_2 asap7sc7p5t 11124 107730 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_396_2 asap7sc7p5t 11124 108000 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_397_2 asap7sc7p5t 11124 108270 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_398_2 asap7sc7p5t 11124 108540 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_399_2 asap7sc7p5t 11124 108810 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_400_2 asap7sc7p5t 11124 109080 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_401_2 asap7sc7p5t 11124 109350 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_402_2 asap7sc7p5t 11124 109620 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_403_2 asap7sc7p5t 11124 109890 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_404_2 asap7sc7p5t 11124 110160 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_405_2 asap7sc7p5t 11124 110430 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_406_2 asap7sc7p5t 11124 110700 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_407_2 asap7sc7p5t 11124 110970 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_408_2 asap7sc7p5t 11124 111240 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_409_2 asap7sc7p5t 11124 111510 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_410_3 asap7sc7p5t 11124 111780 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_411_3 asap7sc7p5t 11124 112050 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_412_3 asap7sc7p5t 11124 112320 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_413_3 asap7sc7p5t 11124 112590 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_414_2 asap7sc7p5t 11124 112860 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_415_2 asap7sc7p5t 11124 113130 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_416_2 asap7sc7p5t 11124 113400 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_417_2 asap7sc7p5t 11124 113670 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_418_2 asap7sc7p5t 11124 113940 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_419_2 asap7sc7p5t 11124 114210 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_420_2 asap7sc7p5t 11124 114480 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_421_2 asap7sc7p5t 11124 114750 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_422_2 asap7sc7p5t 11124 115020 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_423_2 asap7sc7p5t 11124 115290 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_424_2 asap7sc7p5t 11124 115560 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_425_2 asap7sc7p5t 11124 115830 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_426_2 asap7sc7p5t 11124 116100 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_427_2 asap7sc7p5t 11124 116370 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_428_2 asap7sc7p5t 11124 116640 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_429_2 asap7sc7p5t 11124 116910 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_430_2 asap7sc7p5t 11124 117180 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_431_2 asap7sc7p5t 11124 117450 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_432_2 asap7sc7p5t 11124 117720 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_433_2 asap7sc7p5t 11124 117990 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_434_2 asap7sc7p5t 11124 118260 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_435_2 asap7sc7p5t 11124 118530 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_436_2 asap7sc7p5t 11124 118800 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_437_2 asap7sc7p5t 11124 119070 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_438_2 asap7sc7p5t 11124 119340 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_439_2 asap7sc7p5t 11124 119610 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_440_2 asap7sc7p5t 11124 119880 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_441_2 asap7sc7p5t 11124 120150 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_442_2 asap7sc7p5t 11124 120420 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_443_2 asap7sc7p5t 11124 120690 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_444_2 asap7sc7p5t 11124 120960 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_445_2 asap7sc7p5t 11124 121230 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_446_2 asap7sc7p5t 11124 121500 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_447_2 asap7sc7p5t 11124 121770 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_448_2 asap7sc7p5t 11124 122040 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_449_2 asap7sc7p5t 11124 122310 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_450_2 asap7sc7p5t 11124 122580 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_451_2 asap7sc7p5t 11124 122850 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_452_2 asap7sc7p5t 11124 123120 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_453_2 asap7sc7p5t 11124 123390 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_454_2 asap7sc7p5t 11124 123660 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_455_2 asap7sc7p5t 11124 123930 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_456_2 asap7sc7p5t 11124 124200 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_457_2 asap7sc7p5t 11124 124470 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_458_2 asap7sc7p5t 11124 124740 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_459_2 asap7sc7p5t 11124 125010 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_460_2 asap7sc7p5t 11124 125280 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_461_2 asap7sc7p5t 11124 125550 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_462_2 asap7sc7p5t 11124 125820 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_463_2 asap7sc7p5t 11124 126090 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_464_2 asap7sc7p5t 11124 126360 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_465_2 asap7sc7p5t 11124 126630 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_466_2 asap7sc7p5t 11124 126900 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_467_2 asap7sc7p5t 11124 127170 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_468_2 asap7sc7p5t 11124 127440 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_469_2 asap7sc7p5t 11124 127710 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_470_2 asap7sc7p5t 11124 127980 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_471_2 asap7sc7p5t 11124 128250 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_472_2 asap7sc7p5t 11124 128520 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_473_2 asap7sc7p5t 11124 128790 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_474_2 asap7sc7p5t 11124 129060 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_475_2 asap7sc7p5t 11124 129330 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_476_2 asap7sc7p5t 11124 129600 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_477_2 asap7sc7p5t 11124 129870 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_478_2 asap7sc7p5t 11124 130140 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_479_2 asap7sc7p5t 11124 130410 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_480_2 asap7sc7p5t 11124 130680 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_481_2 asap7sc7p5t 11124 130950 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_482_2 asap7sc7p5t 11124 131220 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_483_2 asap7sc7p5t 11124 131490 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_484_2 asap7sc7p5t 11124 131760 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_485_2 asap7sc7p5t 11124 132030 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_486_2 asap7sc7p5t 11124 132300 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_487_2 asap7sc7p5t 11124 132570 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_488_2 asap7sc7p5t 11124 132840 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_489_2 asap7sc7p5t 11124 133110 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_490_2 asap7sc7p5t 11124 133380 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_491_2 asap7sc7p5t 11124 133650 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_492_2 asap7sc7p5t 11124 133920 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_493_2 asap7sc7p5t 11124 134190 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_494_2 asap7sc7p5t 11124 134460 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_495_2 asap7sc7p5t 11124 134730 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_496_2 asap7sc7p5t 11124 135000 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_497_2 asap7sc7p5t 11124 135270 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_498_2 asap7sc7p5t 11124 135540 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_499_2 asap7sc7p5t 11124 135810 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_500_2 asap7sc7p5t 11124 136080 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_501_2 asap7sc7p5t 11124 136350 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_502_2 asap7sc7p5t 11124 136620 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_503_2 asap7sc7p5t 11124 136890 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_504_2 asap7sc7p5t 11124 137160 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_505_2 asap7sc7p5t 11124 137430 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_506_2 asap7sc7p5t 11124 137700 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_507_2 asap7sc7p5t 11124 137970 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_508_2 asap7sc7p5t 11124 138240 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_509_2 asap7sc7p5t 11124 138510 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_510_2 asap7sc7p5t 11124 138780 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_511_2 asap7sc7p5t 11124 139050 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_512_2 asap7sc7p5t 11124 139320 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_513_2 asap7sc7p5t 11124 139590 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_514_2 asap7sc7p5t 11124 139860 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_515_2 asap7sc7p5t 11124 140130 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_516_2 asap7sc7p5t 11124 140400 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_517_2 asap7sc7p5t 11124 140670 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_518_2 asap7sc7p5t 11124 140940 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_519_2 asap7sc7p5t 11124 141210 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_520_2 asap7sc7p5t 11124 141480 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_521_2 asap7sc7p5t 11124 141750 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_522_2 asap7sc7p5t 11124 142020 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_523_2 asap7sc7p5t 11124 142290 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_524_2 asap7sc7p5t 11124 142560 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_525_2 asap7sc7p5t 11124 142830 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_526_2 asap7sc7p5t 11124 143100 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_527_2 asap7sc7p5t 11124 143370 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_528_2 asap7sc7p5t 11124 143640 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_529_2 asap7sc7p5t 11124 143910 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_530_2 asap7sc7p5t 11124 144180 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_531_2 asap7sc7p5t 11124 144450 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_532_2 asap7sc7p5t 11124 144720 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_533_2 asap7sc7p5t 11124 144990 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_534_2 asap7sc7p5t 11124 145260 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_535_2 asap7sc7p5t 11124 145530 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_536_2 asap7sc7p5t 11124 145800 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_537_2 asap7sc7p5t 11124 146070 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_538_2 asap7sc7p5t 11124 146340 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_539_2 asap7sc7p5t 11124 146610 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_540_2 asap7sc7p5t 11124 146880 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_541_2 asap7sc7p5t 11124 147150 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_542_2 asap7sc7p5t 11124 147420 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_543_2 asap7sc7p5t 11124 147690 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_544_2 asap7sc7p5t 11124 147960 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_545_2 asap7sc7p5t 11124 148230 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_546_2 asap7sc7p5t 11124 148500 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_547_2 asap7sc7p5t 11124 148770 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_548_2 asap7sc7p5t 11124 149040 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_549_2 asap7sc7p5t 11124 149310 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_550_2 asap7sc7p5t 11124 149580 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_551_2 asap7sc7p5t 11124 149850 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_552_2 asap7sc7p5t 11124 150120 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_553_2 asap7sc7p5t 11124 150390 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_554_2 asap7sc7p5t 11124 150660 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_555_2 asap7sc7p5t 11124 150930 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_556_2 asap7sc7p5t 11124 151200 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_557_2 asap7sc7p5t 11124 151470 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_558_2 asap7sc7p5t 11124 151740 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_559_2 asap7sc7p5t 11124 152010 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_560_2 asap7sc7p5t 11124 152280 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_561_2 asap7sc7p5t 11124 152550 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_562_2 asap7sc7p5t 11124 152820 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_563_2 asap7sc7p5t 11124 153090 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_564_2 asap7sc7p5t 11124 153360 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_565_2 asap7sc7p5t 11124 153630 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_566_2 asap7sc7p5t 11124 153900 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_567_2 asap7sc7p5t 11124 154170 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_568_2 asap7sc7p5t 11124 154440 N DO 1588 BY 1 STEP 54 0 ;
ROW ROW_569_2 asap7sc7p5t 11124 154710 FS DO 1588 BY 1 STEP 54 0 ;
ROW ROW_90_2 asap7sc7p5t 18900 25380 N DO 1300 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1349 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1950 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1349 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1950 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1349 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1950 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1688 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2438 STEP 64 LAYER M7 ;
TRACKS X 60 DO 2249 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2438 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2250 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3251 STEP 48 LAYER M5 ;
TRACKS X 45 DO 2999 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 3251 STEP 48 LAYER M4 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 4335 STEP 36 LAYER M3 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 578 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 578 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 578 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 578 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 578 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 578 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 577 STEP 270 LAYER M2 ;
TRACKS X 9 DO 3000 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 4335 STEP 36 LAYER M1 ;
VIAS 7 ;
    - via1_2_105840_18_1_2940_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2940  ;
    - via1_2_85752_18_1_2382_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2382  ;
    - via1_2_70200_18_1_1950_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1950  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 6 ;
    - u_copy_fetch.u_bank_0.u_ram fakeram_256x64 + FIXED ( 1080 26460 ) FN ;
    - u_copy_fetch.u_bank_1.u_ram fakeram_256x64 + FIXED ( 90180 26460 ) FN ;
    - u_group_lookup.u_bank_0.u_ram fakeram7_256x34 + FIXED ( 1080 112860 ) FN ;
    - u_group_lookup.u_bank_1.u_ram fakeram7_256x34 + FIXED ( 1080 69660 ) FN ;
    - u_group_lookup.u_bank_2.u_ram fakeram7_256x34 + FIXED ( 97956 112860 ) N ;
    - u_group_lookup.u_bank_3.u_ram fakeram7_256x34 + FIXED ( 97956 69660 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -52920 -144 ) ( 52920 144 )
        + LAYER M6 ( -52920 -4464 ) ( 52920 -4176 )
        + LAYER M6 ( -52920 -8784 ) ( 52920 -8496 )
        + LAYER M6 ( -52920 -13104 ) ( 52920 -12816 )
        + LAYER M6 ( -52920 -17424 ) ( 52920 -17136 )
        + LAYER M6 ( -52920 -21744 ) ( 52920 -21456 )
        + LAYER M6 ( -52920 -26064 ) ( 52920 -25776 )
        + LAYER M6 ( -52920 -30384 ) ( 52920 -30096 )
        + LAYER M6 ( -52920 -34704 ) ( 52920 -34416 )
        + LAYER M6 ( -52920 -39024 ) ( 52920 -38736 )
        + LAYER M6 ( -52920 -43344 ) ( 52920 -43056 )
        + LAYER M6 ( -52920 -47664 ) ( 52920 -47376 )
        + LAYER M6 ( -52920 -51984 ) ( 52920 -51696 )
        + LAYER M6 ( -52920 -56304 ) ( 52920 -56016 )
        + LAYER M6 ( -52920 -60624 ) ( 52920 -60336 )
        + LAYER M6 ( -52920 -64944 ) ( 52920 -64656 )
        + LAYER M6 ( -52920 -69264 ) ( 52920 -68976 )
        + LAYER M6 ( -52920 -73584 ) ( 52920 -73296 )
        + LAYER M6 ( -52920 -77904 ) ( 52920 -77616 )
        + LAYER M6 ( -52920 -82224 ) ( 52920 -81936 )
        + LAYER M6 ( -52920 -86544 ) ( 52920 -86256 )
        + LAYER M6 ( -52920 -90864 ) ( 52920 -90576 )
        + LAYER M6 ( -52920 -95184 ) ( 52920 -94896 )
        + LAYER M6 ( -52920 -99504 ) ( 52920 -99216 )
        + LAYER M6 ( -52920 -103824 ) ( 52920 -103536 )
        + LAYER M6 ( -52920 -108144 ) ( 52920 -107856 )
        + LAYER M6 ( -52920 -112464 ) ( 52920 -112176 )
        + LAYER M6 ( -52920 -116784 ) ( 52920 -116496 )
        + LAYER M6 ( -52920 -121104 ) ( 52920 -120816 )
        + LAYER M6 ( -52920 -125424 ) ( 52920 -125136 )
        + LAYER M6 ( -52920 -129744 ) ( 52920 -129456 )
        + LAYER M6 ( -52920 -134064 ) ( 52920 -133776 )
        + LAYER M6 ( -52920 -138384 ) ( 52920 -138096 )
        + LAYER M6 ( -52920 -142704 ) ( 52920 -142416 )
        + LAYER M6 ( -52920 -147024 ) ( 52920 -146736 )
        + LAYER M6 ( -52920 -151344 ) ( 52920 -151056 )
        + FIXED ( 54000 153744 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -52920 -144 ) ( 52920 144 )
        + LAYER M6 ( -52920 -4464 ) ( 52920 -4176 )
        + LAYER M6 ( -52920 -8784 ) ( 52920 -8496 )
        + LAYER M6 ( -52920 -13104 ) ( 52920 -12816 )
        + LAYER M6 ( -52920 -17424 ) ( 52920 -17136 )
        + LAYER M6 ( -52920 -21744 ) ( 52920 -21456 )
        + LAYER M6 ( -52920 -26064 ) ( 52920 -25776 )
        + LAYER M6 ( -52920 -30384 ) ( 52920 -30096 )
        + LAYER M6 ( -52920 -34704 ) ( 52920 -34416 )
        + LAYER M6 ( -52920 -39024 ) ( 52920 -38736 )
        + LAYER M6 ( -52920 -43344 ) ( 52920 -43056 )
        + LAYER M6 ( -52920 -47664 ) ( 52920 -47376 )
        + LAYER M6 ( -52920 -51984 ) ( 52920 -51696 )
        + LAYER M6 ( -52920 -56304 ) ( 52920 -56016 )
        + LAYER M6 ( -52920 -60624 ) ( 52920 -60336 )
        + LAYER M6 ( -52920 -64944 ) ( 52920 -64656 )
        + LAYER M6 ( -52920 -69264 ) ( 52920 -68976 )
        + LAYER M6 ( -52920 -73584 ) ( 52920 -73296 )
        + LAYER M6 ( -52920 -77904 ) ( 52920 -77616 )
        + LAYER M6 ( -52920 -82224 ) ( 52920 -81936 )
        + LAYER M6 ( -52920 -86544 ) ( 52920 -86256 )
        + LAYER M6 ( -52920 -90864 ) ( 52920 -90576 )
        + LAYER M6 ( -52920 -95184 ) ( 52920 -94896 )
        + LAYER M6 ( -52920 -99504 ) ( 52920 -99216 )
        + LAYER M6 ( -52920 -103824 ) ( 52920 -103536 )
        + LAYER M6 ( -52920 -108144 ) ( 52920 -107856 )
        + LAYER M6 ( -52920 -112464 ) ( 52920 -112176 )
        + LAYER M6 ( -52920 -116784 ) ( 52920 -116496 )
        + LAYER M6 ( -52920 -121104 ) ( 52920 -120816 )
        + LAYER M6 ( -52920 -125424 ) ( 52920 -125136 )
        + LAYER M6 ( -52920 -129744 ) ( 52920 -129456 )
        + LAYER M6 ( -52920 -134064 ) ( 52920 -133776 )
        + LAYER M6 ( -52920 -138384 ) ( 52920 -138096 )
        + LAYER M6 ( -52920 -142704 ) ( 52920 -142416 )
        + LAYER M6 ( -52920 -147024 ) ( 52920 -146736 )
        + LAYER M6 ( -52920 -151344 ) ( 52920 -151056 )
        + FIXED ( 54000 153360 ) N ;
    - axis_tdata[0] + NET axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 20025 18 ) N ;
    - axis_tlast + NET axis_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 87921 18 ) N ;
    - bcast_valid + NET bcast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 2169 156041 ) N ;
    - cnt_valid + NET cnt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 105561 156041 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54012 156018 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 19308 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 107958 3852 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 107958 19020 ) N ;
    - sb_rd_data[0] + NET sb_rd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87948 156018 ) N ;
    - sb_req_valid + NET sb_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 20025 156041 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 107958 19212 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 10010 69660 ) ( 13010 111660 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 10010 112860 ) ( 13010 154860 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 17800 26460 ) ( 20800 68460 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 87180 26460 ) ( 90180 68460 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 94956 69660 ) ( 97956 111660 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 94956 112860 ) ( 97956 154860 ) ;
END BLOCKAGES
END DESIGN
