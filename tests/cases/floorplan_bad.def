VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 700000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 238140 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 241920 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 245700 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 10080 249480 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 10080 253260 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 10080 257040 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 10080 260820 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 264600 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 10080 268380 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 10080 272160 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 10080 275940 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 10080 279720 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 10080 283500 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 10080 287280 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 10080 291060 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 10080 294840 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 10080 298620 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 10080 302400 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 10080 306180 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 10080 309960 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 10080 313740 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 10080 317520 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 10080 321300 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 10080 325080 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 10080 328860 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 10080 332640 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 10080 336420 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 10080 340200 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 10080 343980 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 10080 347760 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 10080 351540 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 10080 355320 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 10080 359100 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 10080 362880 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 10080 366660 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 10080 370440 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 10080 374220 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 10080 378000 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 10080 381780 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 10080 385560 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 10080 389340 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 10080 393120 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 10080 396900 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 10080 400680 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 10080 404460 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 10080 408240 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 10080 412020 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 10080 415800 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 10080 419580 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 10080 423360 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 10080 427140 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 10080 430920 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 10080 434700 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 10080 438480 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 10080 442260 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 10080 446040 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 10080 449820 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 10080 453600 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 10080 457380 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 10080 461160 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 10080 464940 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 10080 468720 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 10080 472500 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 10080 476280 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 10080 480060 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 10080 483840 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 10080 487620 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 10080 491400 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 10080 495180 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 10080 498960 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 10080 502740 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 10080 506520 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 10080 510300 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 10080 514080 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 10080 517860 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 10080 521640 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 10080 525420 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 10080 529200 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 10080 532980 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 10080 536760 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 10080 540540 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 10080 544320 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 10080 548100 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 10080 551880 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 10080 555660 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 10080 559440 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 10080 563220 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 10080 567000 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 10080 570780 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 10080 574560 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 10080 578340 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 10080 582120 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 10080 585900 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 10080 589680 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 10080 593460 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 10080 597240 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 10080 601020 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 10080 604800 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 10080 608580 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 10080 612360 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 10080 616140 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 10080 619920 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 10080 623700 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 10080 627480 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 10080 631260 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 10080 635040 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 10080 638820 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 10080 642600 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 10080 646380 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 10080 650160 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 10080 653940 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 10080 657720 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 10080 661500 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 10080 665280 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 10080 669060 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 10080 672840 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 10080 676620 N DO 3499 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 10080 680400 FS DO 3499 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 10080 684180 N DO 3499 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
- u_way0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 100000 ) FS ;
- u_way1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 820320 100000 ) FS ;
- u_way2 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 400000 ) FN ;
- u_way3 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 820320 400000 ) N ;
- f0 sg13g2_sdfrbpq_1 + PLACED ( 100320 275940 ) N ;
- f1 sg13g2_sdfrbpq_1 + PLACED ( 130080 275940 ) N ;
- f2 sg13g2_sdfrbpq_1 + PLACED ( 160320 283500 ) N ;
- f3 sg13g2_sdfrbpq_1 + PLACED ( 190080 283500 ) N ;
- cb0 sg13g2_buf_4 + PLACED ( 60000 279720 ) N ;
- cg0 sg13g2_slgcp_1 + PLACED ( 80160 279720 ) N ;
- b0 sg13g2_buf_1 + PLACED ( 300000 222000 ) N ;
- f4 sg13g2_dfrbpq_1 + PLACED ( 240000 283500 ) N ;
END COMPONENTS
PINS 11 ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( 0 -140 ) ( 280 140 ) + PLACED ( 0 350000 ) N ;
- desc_ready + NET f1_q + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 360000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 340000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 345000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 350000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 355000 ) N ;
- scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 360000 ) N ;
- scan_in[1] + NET scan_in_1 + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 365000 ) N ;
- scan_out[0] + NET f1_q + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 370000 ) N ;
- scan_out[1] + NET f3_q + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 375000 ) N ;
- res_valid + NET f3_q + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -280 -140 ) ( 0 140 ) + PLACED ( 1700000 380000 ) N ;
END PINS
NETS 14 ;
- clk ( PIN clk ) ( cb0 A ) ;
- pclk ( PIN pclk ) ( f1 CLK ) ;
- clk_leaf ( cb0 X ) ( f0 CLK ) ( cg0 CLK ) ( f4 CLK ) ;
- clk_gated ( cg0 GCLK ) ( f2 CLK ) ( f3 CLK ) ;
- rst_n ( PIN rst_n ) ( f0 RESET_B ) ( f1 RESET_B ) ( f2 RESET_B ) ( f3 RESET_B ) ( f4 RESET_B ) ;
- scan_en ( PIN scan_en ) ( cg0 SCE ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) ;
- desc_valid ( PIN desc_valid ) ( cg0 GATE ) ( f0 D ) ( f1 D ) ( f2 D ) ( f3 D ) ( f4 D ) ;
- scan_in_0 ( PIN scan_in[0] ) ( b0 A ) ;
- scan_path_0 ( b0 X ) ( f0 SCD ) ;
- f0_q ( f0 Q ) ( f1 SCD )
  + ROUTED TopMetal1 ( 105000 276940 ) ( 132000 * ) ;
- f1_q ( f1 Q ) ( PIN scan_out[0] ) ( PIN desc_ready ) ;
- scan_in_1 ( PIN scan_in[1] ) ( f2 SCD ) ;
- f2_q ( f2 Q ) ( f3 SCD ) ;
- f3_q ( f3 Q ) ( PIN scan_out[1] ) ( PIN res_valid ) ;
END NETS
END DESIGN
