VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tunny_aead ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1026 8910 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1026 9180 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1026 9450 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1026 9720 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1026 9990 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1026 10260 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1026 10530 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1026 10800 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1026 11070 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1026 11340 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1026 11610 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1026 11880 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1026 12150 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1026 12420 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1026 12690 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1026 12960 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1026 13230 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1026 13500 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1026 13770 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1026 14040 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1026 14310 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1026 14580 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1026 14850 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1026 15120 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1026 15390 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1026 15660 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1026 15930 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1026 16200 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1026 16470 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1026 16740 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1026 17010 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1026 17280 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1026 17550 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1026 17820 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1026 18090 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1026 18360 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1026 18630 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1026 18900 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1026 19170 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1026 19440 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1026 19710 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1026 19980 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1026 20250 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1026 20520 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1026 20790 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1026 21060 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1026 21330 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1026 21600 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1026 21870 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1026 22140 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1026 22410 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1026 22680 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1026 22950 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1026 23220 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1026 23490 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1026 23760 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1026 24030 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1026 24300 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1026 24570 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1026 24840 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1026 25110 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1026 25380 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1026 25650 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1026 25920 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1026 26190 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1026 26460 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1026 26730 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1026 27000 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1026 27270 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1026 27540 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1026 27810 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1026 28080 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1026 28350 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1026 28620 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1026 28890 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1026 29160 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1026 29430 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1026 29700 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1026 29970 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1026 30240 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1026 30510 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1026 30780 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1026 31050 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1026 31320 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1026 31590 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1026 31860 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1026 32130 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1026 32400 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1026 32670 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1026 32940 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1026 33210 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1026 33480 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1026 33750 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1026 34020 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1026 34290 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1026 34560 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1026 34830 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1026 35100 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1026 35370 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1026 35640 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1026 35910 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1026 36180 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1026 36450 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1026 36720 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1026 36990 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1026 37260 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1026 37530 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1026 37800 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1026 38070 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1026 38340 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1026 38610 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1026 38880 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1026 39150 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1026 39420 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1026 39690 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1026 39960 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1026 40230 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1026 40500 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1026 40770 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1026 41040 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1026 41310 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1026 41580 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1026 41850 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1026 42120 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1026 42390 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1026 42660 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1026 42930 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1026 43200 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1026 43470 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1026 43740 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1026 44010 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1026 44280 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1026 44550 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1026 44820 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1026 45090 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1026 45360 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1026 45630 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1026 45900 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1026 46170 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1026 46440 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1026 46710 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1026 46980 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1026 47250 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1026 47520 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1026 47790 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1026 48060 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1026 48330 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1026 48600 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1026 48870 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1026 49140 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1026 49410 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1026 49680 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1026 49950 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1026 50220 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1026 50490 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1026 50760 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1026 51030 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1026 51300 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1026 51570 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1026 51840 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1026 52110 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1026 52380 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1026 52650 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1026 52920 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1026 53190 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1026 53460 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1026 53730 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1026 54000 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1026 54270 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1026 54540 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1026 54810 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1026 55080 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1026 55350 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1026 55620 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1026 55890 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1026 56160 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1026 56430 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1026 56700 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1026 56970 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1026 57240 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1026 57510 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1026 57780 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1026 58050 FS DO 1443 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1026 58320 N DO 1443 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1026 58590 FS DO 1443 BY 1 STEP 54 0 ;
TRACKS X 116 DO 999 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 749 STEP 80 LAYER Pad ;
TRACKS X 116 DO 999 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 749 STEP 80 LAYER M9 ;
TRACKS X 116 DO 999 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 749 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1250 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 938 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1666 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 938 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1667 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M5 ;
TRACKS X 45 DO 2221 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M4 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1667 STEP 36 LAYER M3 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 223 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 222 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 222 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 222 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 222 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 222 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 222 STEP 270 LAYER M2 ;
TRACKS X 9 DO 2222 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1667 STEP 36 LAYER M1 ;
COMPONENTS 9 ;
    - chain0_buffer BUFx2_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - chain1_buffer BUFx2_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - lone SDFHx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_flag_sync.meta SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 30000 2016 ) FN ;
    - u_regfile fakeregfile_64x64 + FIXED ( 3000 10032 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2000 0 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 80000 20000 ) N ;
    - out_tvalid + NET out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 80000 25000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 10000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 12000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 14000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 16000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 18000 0 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_regfile wclk ) ( u_regfile rclk ) ( u_ram clk ) ( u_flag_sync.meta CLK ) ( second CLK ) ( lone CLK )
      ( first CLK ) + USE SIGNAL ;
    - hdr_valid ( PIN hdr_valid ) ( u_ram ce_in ) ( first D ) + USE SIGNAL ;
    - out_tvalid ( PIN out_tvalid ) ( out_buffer Y ) + USE SIGNAL ;
    - q0 ( u_regfile wen_in ) ( u_ram we_in ) ( second SI ) ( second D ) ( first QN ) + USE SIGNAL ;
    - q1 ( u_regfile ren_in ) ( u_flag_sync.meta SI ) ( u_flag_sync.meta D ) ( second QN ) + USE SIGNAL ;
    - q2 ( u_flag_sync.meta QN ) ( lone D ) ( chain0_buffer A ) + USE SIGNAL ;
    - q3 ( out_buffer A ) ( lone QN ) ( chain1_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 20000 30000 ) ( 40000 * ) ;
    - scan_en ( PIN scan_en ) ( u_flag_sync.meta SE ) ( second SE ) ( lone SE ) ( first SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( lone SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_buffer Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
