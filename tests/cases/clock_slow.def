VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tunny_aead ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1026 8910 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1026 9180 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1026 9450 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1026 9720 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1026 9990 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1026 10260 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1026 10530 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1026 10800 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1026 11070 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1026 11340 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1026 11610 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1026 11880 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1026 12150 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1026 12420 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1026 12690 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1026 12960 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1026 13230 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1026 13500 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1026 13770 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1026 14040 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1026 14310 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1026 14580 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1026 14850 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1026 15120 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1026 15390 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1026 15660 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1026 15930 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1026 16200 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1026 16470 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1026 16740 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1026 17010 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1026 17280 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1026 17550 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1026 17820 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1026 18090 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1026 18360 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1026 18630 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1026 18900 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1026 19170 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1026 19440 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1026 19710 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1026 19980 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1026 20250 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1026 20520 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1026 20790 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1026 21060 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1026 21330 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1026 21600 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1026 21870 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1026 22140 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1026 22410 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1026 22680 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1026 22950 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1026 23220 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1026 23490 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1026 23760 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1026 24030 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1026 24300 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1026 24570 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1026 24840 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1026 25110 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1026 25380 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1026 25650 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1026 25920 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1026 26190 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1026 26460 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1026 26730 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1026 27000 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1026 27270 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1026 27540 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1026 27810 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1026 28080 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1026 28350 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1026 28620 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1026 28890 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1026 29160 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1026 29430 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1026 29700 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1026 29970 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1026 30240 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1026 30510 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1026 30780 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1026 31050 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1026 31320 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1026 31590 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1026 31860 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1026 32130 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1026 32400 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1026 32670 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1026 32940 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1026 33210 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1026 33480 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1026 33750 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1026 34020 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1026 34290 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1026 34560 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1026 34830 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1026 35100 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1026 35370 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1026 35640 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1026 35910 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1026 36180 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1026 36450 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1026 36720 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1026 36990 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1026 37260 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1026 37530 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1026 37800 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1026 38070 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1026 38340 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1026 38610 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1026 38880 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1026 39150 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1026 39420 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1026 39690 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1026 39960 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1026 40230 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1026 40500 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1026 40770 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1026 41040 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1026 41310 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1026 41580 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1026 41850 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1026 42120 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1026 42390 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1026 42660 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1026 42930 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1026 43200 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1026 43470 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1026 43740 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1026 44010 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1026 44280 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1026 44550 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1026 44820 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1026 45090 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1026 45360 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1026 45630 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1026 45900 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1026 46170 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1026 46440 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1026 46710 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1026 46980 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1026 47250 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1026 47520 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1026 47790 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1026 48060 N DO 1073 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1026 48330 FS DO 1073 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1026 48600 N DO 1073 BY 1 STEP 54 0 ;
TRACKS X 116 DO 749 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 624 STEP 80 LAYER Pad ;
TRACKS X 116 DO 749 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 624 STEP 80 LAYER M9 ;
TRACKS X 116 DO 749 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 624 STEP 80 LAYER M8 ;
TRACKS X 16 DO 938 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 781 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1249 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 781 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1250 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1042 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1666 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1042 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1389 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 185 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 185 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1667 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1389 STEP 36 LAYER M1 ;
COMPONENTS 44 ;
    - far DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - near DFFHQNx1_ASAP7_75t_L + PLACED ( 3080 1080 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 4160 1080 ) N ;
    - stage0 BUFx2_ASAP7_75t_L + PLACED ( 5240 1080 ) N ;
    - stage1 BUFx2_ASAP7_75t_L + PLACED ( 6320 1080 ) N ;
    - stage10 BUFx2_ASAP7_75t_L + PLACED ( 7400 1080 ) N ;
    - stage11 BUFx2_ASAP7_75t_L + PLACED ( 8480 1080 ) N ;
    - stage12 BUFx2_ASAP7_75t_L + PLACED ( 9560 1080 ) N ;
    - stage13 BUFx2_ASAP7_75t_L + PLACED ( 10640 1080 ) N ;
    - stage14 BUFx2_ASAP7_75t_L + PLACED ( 11720 1080 ) N ;
    - stage15 BUFx2_ASAP7_75t_L + PLACED ( 12800 1080 ) N ;
    - stage16 BUFx2_ASAP7_75t_L + PLACED ( 13880 1080 ) N ;
    - stage17 BUFx2_ASAP7_75t_L + PLACED ( 14960 1080 ) N ;
    - stage18 BUFx2_ASAP7_75t_L + PLACED ( 16040 1080 ) N ;
    - stage19 BUFx2_ASAP7_75t_L + PLACED ( 17120 1080 ) N ;
    - stage2 BUFx2_ASAP7_75t_L + PLACED ( 18200 1080 ) N ;
    - stage20 BUFx2_ASAP7_75t_L + PLACED ( 19280 1080 ) N ;
    - stage21 BUFx2_ASAP7_75t_L + PLACED ( 20360 1080 ) N ;
    - stage22 BUFx2_ASAP7_75t_L + PLACED ( 21440 1080 ) N ;
    - stage23 BUFx2_ASAP7_75t_L + PLACED ( 22520 1080 ) N ;
    - stage24 BUFx2_ASAP7_75t_L + PLACED ( 23600 1080 ) N ;
    - stage25 BUFx2_ASAP7_75t_L + PLACED ( 24680 1080 ) N ;
    - stage26 BUFx2_ASAP7_75t_L + PLACED ( 25760 1080 ) N ;
    - stage27 BUFx2_ASAP7_75t_L + PLACED ( 26840 1080 ) N ;
    - stage28 BUFx2_ASAP7_75t_L + PLACED ( 27920 1080 ) N ;
    - stage29 BUFx2_ASAP7_75t_L + PLACED ( 29000 1080 ) N ;
    - stage3 BUFx2_ASAP7_75t_L + PLACED ( 30080 1080 ) N ;
    - stage30 BUFx2_ASAP7_75t_L + PLACED ( 31160 1080 ) N ;
    - stage31 BUFx2_ASAP7_75t_L + PLACED ( 32240 1080 ) N ;
    - stage32 BUFx2_ASAP7_75t_L + PLACED ( 33320 1080 ) N ;
    - stage33 BUFx2_ASAP7_75t_L + PLACED ( 2000 3240 ) N ;
    - stage34 BUFx2_ASAP7_75t_L + PLACED ( 3080 3240 ) N ;
    - stage35 BUFx2_ASAP7_75t_L + PLACED ( 4160 3240 ) N ;
    - stage36 BUFx2_ASAP7_75t_L + PLACED ( 5240 3240 ) N ;
    - stage37 BUFx2_ASAP7_75t_L + PLACED ( 6320 3240 ) N ;
    - stage38 BUFx2_ASAP7_75t_L + PLACED ( 7400 3240 ) N ;
    - stage39 BUFx2_ASAP7_75t_L + PLACED ( 8480 3240 ) N ;
    - stage4 BUFx2_ASAP7_75t_L + PLACED ( 9560 3240 ) N ;
    - stage5 BUFx2_ASAP7_75t_L + PLACED ( 10640 3240 ) N ;
    - stage6 BUFx2_ASAP7_75t_L + PLACED ( 11720 3240 ) N ;
    - stage7 BUFx2_ASAP7_75t_L + PLACED ( 12800 3240 ) N ;
    - stage8 BUFx2_ASAP7_75t_L + PLACED ( 13880 3240 ) N ;
    - stage9 BUFx2_ASAP7_75t_L + PLACED ( 14960 3240 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 40000 4032 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5292 42 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3372 42 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4332 42 ) N ;
END PINS
NETS 109 ;
    - clk ( PIN clk ) ( stage0 A ) + USE SIGNAL ;
    - d ( PIN d ) ( u_ram ce_in ) ( near D ) + USE SIGNAL ;
    - q ( PIN q ) ( out_buffer Y ) + USE SIGNAL ;
    - q0 ( u_ram we_in ) ( near QN ) ( far D ) + USE SIGNAL ;
    - q1 ( out_buffer A ) ( far QN ) + USE SIGNAL ;
    - rd[0] ( u_ram rd_out[0] ) + USE SIGNAL ;
    - rd[10] ( u_ram rd_out[10] ) + USE SIGNAL ;
    - rd[11] ( u_ram rd_out[11] ) + USE SIGNAL ;
    - rd[12] ( u_ram rd_out[12] ) + USE SIGNAL ;
    - rd[13] ( u_ram rd_out[13] ) + USE SIGNAL ;
    - rd[14] ( u_ram rd_out[14] ) + USE SIGNAL ;
    - rd[15] ( u_ram rd_out[15] ) + USE SIGNAL ;
    - rd[16] ( u_ram rd_out[16] ) + USE SIGNAL ;
    - rd[17] ( u_ram rd_out[17] ) + USE SIGNAL ;
    - rd[18] ( u_ram rd_out[18] ) + USE SIGNAL ;
    - rd[19] ( u_ram rd_out[19] ) + USE SIGNAL ;
    - rd[1] ( u_ram rd_out[1] ) + USE SIGNAL ;
    - rd[20] ( u_ram rd_out[20] ) + USE SIGNAL ;
    - rd[21] ( u_ram rd_out[21] ) + USE SIGNAL ;
    - rd[22] ( u_ram rd_out[22] ) + USE SIGNAL ;
    - rd[23] ( u_ram rd_out[23] ) + USE SIGNAL ;
    - rd[24] ( u_ram rd_out[24] ) + USE SIGNAL ;
    - rd[25] ( u_ram rd_out[25] ) + USE SIGNAL ;
    - rd[26] ( u_ram rd_out[26] ) + USE SIGNAL ;
    - rd[27] ( u_ram rd_out[27] ) + USE SIGNAL ;
    - rd[28] ( u_ram rd_out[28] ) + USE SIGNAL ;
    - rd[29] ( u_ram rd_out[29] ) + USE SIGNAL ;
    - rd[2] ( u_ram rd_out[2] ) + USE SIGNAL ;
    - rd[30] ( u_ram rd_out[30] ) + USE SIGNAL ;
    - rd[31] ( u_ram rd_out[31] ) + USE SIGNAL ;
    - rd[32] ( u_ram rd_out[32] ) + USE SIGNAL ;
    - rd[33] ( u_ram rd_out[33] ) + USE SIGNAL ;
    - rd[34] ( u_ram rd_out[34] ) + USE SIGNAL ;
    - rd[35] ( u_ram rd_out[35] ) + USE SIGNAL ;
    - rd[36] ( u_ram rd_out[36] ) + USE SIGNAL ;
    - rd[37] ( u_ram rd_out[37] ) + USE SIGNAL ;
    - rd[38] ( u_ram rd_out[38] ) + USE SIGNAL ;
    - rd[39] ( u_ram rd_out[39] ) + USE SIGNAL ;
    - rd[3] ( u_ram rd_out[3] ) + USE SIGNAL ;
    - rd[40] ( u_ram rd_out[40] ) + USE SIGNAL ;
    - rd[41] ( u_ram rd_out[41] ) + USE SIGNAL ;
    - rd[42] ( u_ram rd_out[42] ) + USE SIGNAL ;
    - rd[43] ( u_ram rd_out[43] ) + USE SIGNAL ;
    - rd[44] ( u_ram rd_out[44] ) + USE SIGNAL ;
    - rd[45] ( u_ram rd_out[45] ) + USE SIGNAL ;
    - rd[46] ( u_ram rd_out[46] ) + USE SIGNAL ;
    - rd[47] ( u_ram rd_out[47] ) + USE SIGNAL ;
    - rd[48] ( u_ram rd_out[48] ) + USE SIGNAL ;
    - rd[49] ( u_ram rd_out[49] ) + USE SIGNAL ;
    - rd[4] ( u_ram rd_out[4] ) + USE SIGNAL ;
    - rd[50] ( u_ram rd_out[50] ) + USE SIGNAL ;
    - rd[51] ( u_ram rd_out[51] ) + USE SIGNAL ;
    - rd[52] ( u_ram rd_out[52] ) + USE SIGNAL ;
    - rd[53] ( u_ram rd_out[53] ) + USE SIGNAL ;
    - rd[54] ( u_ram rd_out[54] ) + USE SIGNAL ;
    - rd[55] ( u_ram rd_out[55] ) + USE SIGNAL ;
    - rd[56] ( u_ram rd_out[56] ) + USE SIGNAL ;
    - rd[57] ( u_ram rd_out[57] ) + USE SIGNAL ;
    - rd[58] ( u_ram rd_out[58] ) + USE SIGNAL ;
    - rd[59] ( u_ram rd_out[59] ) + USE SIGNAL ;
    - rd[5] ( u_ram rd_out[5] ) + USE SIGNAL ;
    - rd[60] ( u_ram rd_out[60] ) + USE SIGNAL ;
    - rd[61] ( u_ram rd_out[61] ) + USE SIGNAL ;
    - rd[62] ( u_ram rd_out[62] ) + USE SIGNAL ;
    - rd[63] ( u_ram rd_out[63] ) + USE SIGNAL ;
    - rd[6] ( u_ram rd_out[6] ) + USE SIGNAL ;
    - rd[7] ( u_ram rd_out[7] ) + USE SIGNAL ;
    - rd[8] ( u_ram rd_out[8] ) + USE SIGNAL ;
    - rd[9] ( u_ram rd_out[9] ) + USE SIGNAL ;
    - tree[10] ( stage9 Y ) ( stage10 A ) + USE SIGNAL ;
    - tree[11] ( stage11 A ) ( stage10 Y ) + USE SIGNAL ;
    - tree[12] ( stage12 A ) ( stage11 Y ) + USE SIGNAL ;
    - tree[13] ( stage13 A ) ( stage12 Y ) + USE SIGNAL ;
    - tree[14] ( stage14 A ) ( stage13 Y ) + USE SIGNAL ;
    - tree[15] ( stage15 A ) ( stage14 Y ) + USE SIGNAL ;
    - tree[16] ( stage16 A ) ( stage15 Y ) + USE SIGNAL ;
    - tree[17] ( stage17 A ) ( stage16 Y ) + USE SIGNAL ;
    - tree[18] ( stage18 A ) ( stage17 Y ) + USE SIGNAL ;
    - tree[19] ( stage19 A ) ( stage18 Y ) + USE SIGNAL ;
    - tree[1] ( stage1 A ) ( stage0 Y ) + USE SIGNAL ;
    - tree[20] ( u_ram clk ) ( stage20 A ) ( stage19 Y ) + USE SIGNAL ;
    - tree[21] ( stage21 A ) ( stage20 Y ) + USE SIGNAL ;
    - tree[22] ( stage22 A ) ( stage21 Y ) + USE SIGNAL ;
    - tree[23] ( stage23 A ) ( stage22 Y ) + USE SIGNAL ;
    - tree[24] ( stage24 A ) ( stage23 Y ) + USE SIGNAL ;
    - tree[25] ( stage25 A ) ( stage24 Y ) + USE SIGNAL ;
    - tree[26] ( stage26 A ) ( stage25 Y ) + USE SIGNAL ;
    - tree[27] ( stage27 A ) ( stage26 Y ) + USE SIGNAL ;
    - tree[28] ( stage28 A ) ( stage27 Y ) + USE SIGNAL ;
    - tree[29] ( stage29 A ) ( stage28 Y ) + USE SIGNAL ;
    - tree[2] ( stage2 A ) ( stage1 Y ) ( near CLK ) + USE SIGNAL ;
    - tree[30] ( stage30 A ) ( stage29 Y ) + USE SIGNAL ;
    - tree[31] ( stage31 A ) ( stage30 Y ) + USE SIGNAL ;
    - tree[32] ( stage32 A ) ( stage31 Y ) + USE SIGNAL ;
    - tree[33] ( stage33 A ) ( stage32 Y ) + USE SIGNAL ;
    - tree[34] ( stage34 A ) ( stage33 Y ) + USE SIGNAL ;
    - tree[35] ( stage35 A ) ( stage34 Y ) + USE SIGNAL ;
    - tree[36] ( stage36 A ) ( stage35 Y ) + USE SIGNAL ;
    - tree[37] ( stage37 A ) ( stage36 Y ) + USE SIGNAL ;
    - tree[38] ( stage38 A ) ( stage37 Y ) + USE SIGNAL ;
    - tree[39] ( stage39 A ) ( stage38 Y ) + USE SIGNAL ;
    - tree[3] ( stage3 A ) ( stage2 Y ) + USE SIGNAL ;
    - tree[40] ( stage39 Y ) ( far CLK ) + USE SIGNAL ;
    - tree[4] ( stage4 A ) ( stage3 Y ) + USE SIGNAL ;
    - tree[5] ( stage5 A ) ( stage4 Y ) + USE SIGNAL ;
    - tree[6] ( stage6 A ) ( stage5 Y ) + USE SIGNAL ;
    - tree[7] ( stage7 A ) ( stage6 Y ) + USE SIGNAL ;
    - tree[8] ( stage8 A ) ( stage7 Y ) + USE SIGNAL ;
    - tree[9] ( stage9 A ) ( stage8 Y ) + USE SIGNAL ;
END NETS
END DESIGN
