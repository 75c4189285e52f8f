# written by tests/make_eco_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
COMPONENTS 334 ;
    - clkbuf_0_core_clk sky130_fd_sc_hd__clkbuf_8 + SOURCE TIMING + PLACED ( 13800 21760 ) N ;
    - clkbuf_leaf_0_core_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 32200 13600 ) FS ;
    - clkbuf_leaf_1_core_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 32200 29920 ) FS ;
    - reg_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 41400 13600 ) FS ;
    - chain_0 sky130_fd_sc_hd__buf_1 + PLACED ( 50600 24480 ) N ;
    - chain_1 sky130_fd_sc_hd__buf_1 + PLACED ( 52440 24480 ) N ;
    - chain_2 sky130_fd_sc_hd__buf_1 + PLACED ( 54280 24480 ) N ;
    - chain_3 sky130_fd_sc_hd__buf_1 + PLACED ( 56120 24480 ) N ;
    - chain_4 sky130_fd_sc_hd__buf_1 + PLACED ( 57960 24480 ) N ;
    - chain_5 sky130_fd_sc_hd__buf_1 + PLACED ( 59800 24480 ) N ;
    - chain_6 sky130_fd_sc_hd__buf_1 + PLACED ( 61640 24480 ) N ;
    - chain_7 sky130_fd_sc_hd__buf_1 + PLACED ( 63480 24480 ) N ;
    - chain_8 sky130_fd_sc_hd__buf_1 + PLACED ( 65320 24480 ) N ;
    - chain_9 sky130_fd_sc_hd__buf_1 + PLACED ( 67160 24480 ) N ;
    - chain_10 sky130_fd_sc_hd__buf_1 + PLACED ( 69000 24480 ) N ;
    - chain_11 sky130_fd_sc_hd__buf_1 + PLACED ( 70840 24480 ) N ;
    - chain_12 sky130_fd_sc_hd__buf_1 + PLACED ( 72680 24480 ) N ;
    - chain_13 sky130_fd_sc_hd__buf_1 + PLACED ( 74520 24480 ) N ;
    - chain_14 sky130_fd_sc_hd__buf_1 + PLACED ( 76360 24480 ) N ;
    - chain_15 sky130_fd_sc_hd__buf_1 + PLACED ( 78200 24480 ) N ;
    - chain_16 sky130_fd_sc_hd__buf_1 + PLACED ( 80040 24480 ) N ;
    - chain_17 sky130_fd_sc_hd__buf_1 + PLACED ( 81880 24480 ) N ;
    - chain_18 sky130_fd_sc_hd__buf_1 + PLACED ( 83720 24480 ) N ;
    - chain_19 sky130_fd_sc_hd__buf_1 + PLACED ( 85560 24480 ) N ;
    - chain_20 sky130_fd_sc_hd__buf_1 + PLACED ( 87400 24480 ) N ;
    - chain_21 sky130_fd_sc_hd__buf_1 + PLACED ( 89240 24480 ) N ;
    - chain_22 sky130_fd_sc_hd__buf_1 + PLACED ( 91080 24480 ) N ;
    - chain_23 sky130_fd_sc_hd__buf_1 + PLACED ( 92920 24480 ) N ;
    - chain_24 sky130_fd_sc_hd__buf_1 + PLACED ( 94760 24480 ) N ;
    - chain_25 sky130_fd_sc_hd__buf_1 + PLACED ( 96600 24480 ) N ;
    - chain_26 sky130_fd_sc_hd__buf_1 + PLACED ( 98440 24480 ) N ;
    - chain_27 sky130_fd_sc_hd__buf_1 + PLACED ( 100280 24480 ) N ;
    - chain_28 sky130_fd_sc_hd__buf_1 + PLACED ( 102120 24480 ) N ;
    - chain_29 sky130_fd_sc_hd__buf_1 + PLACED ( 103960 24480 ) N ;
    - chain_30 sky130_fd_sc_hd__buf_1 + PLACED ( 50600 27200 ) N ;
    - chain_31 sky130_fd_sc_hd__buf_1 + PLACED ( 52440 27200 ) N ;
    - chain_32 sky130_fd_sc_hd__buf_1 + PLACED ( 54280 27200 ) N ;
    - chain_33 sky130_fd_sc_hd__buf_1 + PLACED ( 56120 27200 ) N ;
    - chain_34 sky130_fd_sc_hd__buf_1 + PLACED ( 57960 27200 ) N ;
    - chain_35 sky130_fd_sc_hd__buf_1 + PLACED ( 59800 27200 ) N ;
    - chain_36 sky130_fd_sc_hd__buf_1 + PLACED ( 61640 27200 ) N ;
    - chain_37 sky130_fd_sc_hd__buf_1 + PLACED ( 63480 27200 ) N ;
    - chain_38 sky130_fd_sc_hd__buf_1 + PLACED ( 65320 27200 ) N ;
    - chain_39 sky130_fd_sc_hd__buf_1 + PLACED ( 67160 27200 ) N ;
    - chain_40 sky130_fd_sc_hd__buf_1 + PLACED ( 69000 27200 ) N ;
    - chain_41 sky130_fd_sc_hd__buf_1 + PLACED ( 70840 27200 ) N ;
    - chain_42 sky130_fd_sc_hd__buf_1 + PLACED ( 72680 27200 ) N ;
    - chain_43 sky130_fd_sc_hd__buf_1 + PLACED ( 74520 27200 ) N ;
    - chain_44 sky130_fd_sc_hd__buf_1 + PLACED ( 76360 27200 ) N ;
    - chain_45 sky130_fd_sc_hd__buf_1 + PLACED ( 78200 27200 ) N ;
    - chain_46 sky130_fd_sc_hd__buf_1 + PLACED ( 80040 27200 ) N ;
    - chain_47 sky130_fd_sc_hd__buf_1 + PLACED ( 81880 27200 ) N ;
    - chain_48 sky130_fd_sc_hd__buf_1 + PLACED ( 83720 27200 ) N ;
    - chain_49 sky130_fd_sc_hd__buf_1 + PLACED ( 85560 27200 ) N ;
    - chain_50 sky130_fd_sc_hd__buf_1 + PLACED ( 87400 27200 ) N ;
    - chain_51 sky130_fd_sc_hd__buf_1 + PLACED ( 89240 10880 ) N ;
    - chain_52 sky130_fd_sc_hd__buf_1 + PLACED ( 91080 10880 ) N ;
    - chain_53 sky130_fd_sc_hd__buf_1 + PLACED ( 92920 10880 ) N ;
    - chain_54 sky130_fd_sc_hd__buf_1 + PLACED ( 94760 10880 ) N ;
    - chain_55 sky130_fd_sc_hd__buf_1 + PLACED ( 96600 10880 ) N ;
    - chain_56 sky130_fd_sc_hd__buf_1 + PLACED ( 98440 10880 ) N ;
    - chain_57 sky130_fd_sc_hd__buf_1 + PLACED ( 100280 10880 ) N ;
    - chain_58 sky130_fd_sc_hd__buf_1 + PLACED ( 102120 10880 ) N ;
    - chain_59 sky130_fd_sc_hd__buf_1 + PLACED ( 103960 10880 ) N ;
    - reg_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 59800 13600 ) FS ;
    - reg_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 78200 13600 ) FS ;
    - reg_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 96600 29920 ) FS ;
    - reg_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 115000 29920 ) FS ;
    - reg_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 133400 29920 ) FS ;
    - out_buffer sky130_fd_sc_hd__buf_4 + PLACED ( 188600 21760 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 4600 5440 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 27600 13600 ) N ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 50600 21760 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 73600 29920 ) N ;
    - TAP_4 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 96600 5440 ) N ;
    - TAP_5 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 119600 13600 ) N ;
    - TAP_6 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 142600 21760 ) N ;
    - TAP_7 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 165600 29920 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + PLACED ( 142600 38080 ) N ;
    - FILLER_1 sky130_fd_sc_hd__decap_3 + PLACED ( 147200 38080 ) N ;
    - FILLER_2 sky130_fd_sc_hd__fill_1 + PLACED ( 151800 38080 ) N ;
    - FILLER_4 sky130_fd_sc_hd__fill_1 + PLACED ( 161000 38080 ) N ;
    - FILLER_5 sky130_fd_sc_hd__decap_3 + PLACED ( 165600 38080 ) N ;
    - eco_case_1 sky130_fd_sc_hd__inv_1 + PLACED ( 115000 32640 ) N ;
    - eco_case_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 116840 32640 ) N ;
    - eco_case_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 119600 29920 ) FS ;
    - eco_case_FILLER_0 sky130_fd_sc_hd__fill_1 + PLACED ( 156400 38080 ) N ;
    - eco_case_spare_0 sky130_fd_sc_hd__buf_1 + PLACED ( 4600 40800 ) N ;
    - eco_case_spare_1 sky130_fd_sc_hd__buf_1 + PLACED ( 6440 40800 ) N ;
    - eco_case_spare_2 sky130_fd_sc_hd__buf_1 + PLACED ( 8280 40800 ) N ;
    - eco_case_spare_3 sky130_fd_sc_hd__buf_1 + PLACED ( 10120 40800 ) N ;
    - eco_case_spare_4 sky130_fd_sc_hd__buf_1 + PLACED ( 11960 40800 ) N ;
    - eco_case_spare_5 sky130_fd_sc_hd__buf_1 + PLACED ( 13800 40800 ) N ;
    - eco_case_spare_6 sky130_fd_sc_hd__buf_1 + PLACED ( 15640 40800 ) N ;
    - eco_case_spare_7 sky130_fd_sc_hd__buf_1 + PLACED ( 17480 40800 ) N ;
    - eco_case_spare_8 sky130_fd_sc_hd__buf_1 + PLACED ( 19320 40800 ) N ;
    - eco_case_spare_9 sky130_fd_sc_hd__buf_1 + PLACED ( 21160 40800 ) N ;
    - eco_case_spare_10 sky130_fd_sc_hd__buf_1 + PLACED ( 23000 40800 ) N ;
    - eco_case_spare_11 sky130_fd_sc_hd__buf_1 + PLACED ( 24840 40800 ) N ;
    - eco_case_spare_12 sky130_fd_sc_hd__buf_1 + PLACED ( 26680 40800 ) N ;
    - eco_case_spare_13 sky130_fd_sc_hd__buf_1 + PLACED ( 28520 40800 ) N ;
    - eco_case_spare_14 sky130_fd_sc_hd__buf_1 + PLACED ( 30360 40800 ) N ;
    - eco_case_spare_15 sky130_fd_sc_hd__buf_1 + PLACED ( 32200 40800 ) N ;
    - eco_case_spare_16 sky130_fd_sc_hd__buf_1 + PLACED ( 34040 40800 ) N ;
    - eco_case_spare_17 sky130_fd_sc_hd__buf_1 + PLACED ( 35880 40800 ) N ;
    - eco_case_spare_18 sky130_fd_sc_hd__buf_1 + PLACED ( 37720 40800 ) N ;
    - eco_case_spare_19 sky130_fd_sc_hd__buf_1 + PLACED ( 39560 40800 ) N ;
    - eco_case_spare_20 sky130_fd_sc_hd__buf_1 + PLACED ( 41400 40800 ) N ;
    - eco_case_spare_21 sky130_fd_sc_hd__buf_1 + PLACED ( 43240 40800 ) N ;
    - eco_case_spare_22 sky130_fd_sc_hd__buf_1 + PLACED ( 45080 40800 ) N ;
    - eco_case_spare_23 sky130_fd_sc_hd__buf_1 + PLACED ( 46920 40800 ) N ;
    - eco_case_spare_24 sky130_fd_sc_hd__buf_1 + PLACED ( 48760 40800 ) N ;
    - eco_case_spare_25 sky130_fd_sc_hd__buf_1 + PLACED ( 50600 40800 ) N ;
    - eco_case_spare_26 sky130_fd_sc_hd__buf_1 + PLACED ( 52440 40800 ) N ;
    - eco_case_spare_27 sky130_fd_sc_hd__buf_1 + PLACED ( 54280 40800 ) N ;
    - eco_case_spare_28 sky130_fd_sc_hd__buf_1 + PLACED ( 56120 40800 ) N ;
    - eco_case_spare_29 sky130_fd_sc_hd__buf_1 + PLACED ( 57960 40800 ) N ;
    - eco_case_spare_30 sky130_fd_sc_hd__buf_1 + PLACED ( 59800 40800 ) N ;
    - eco_case_spare_31 sky130_fd_sc_hd__buf_1 + PLACED ( 61640 40800 ) N ;
    - eco_case_spare_32 sky130_fd_sc_hd__buf_1 + PLACED ( 63480 40800 ) N ;
    - eco_case_spare_33 sky130_fd_sc_hd__buf_1 + PLACED ( 65320 40800 ) N ;
    - eco_case_spare_34 sky130_fd_sc_hd__buf_1 + PLACED ( 67160 40800 ) N ;
    - eco_case_spare_35 sky130_fd_sc_hd__buf_1 + PLACED ( 69000 40800 ) N ;
    - eco_case_spare_36 sky130_fd_sc_hd__buf_1 + PLACED ( 70840 40800 ) N ;
    - eco_case_spare_37 sky130_fd_sc_hd__buf_1 + PLACED ( 72680 40800 ) N ;
    - eco_case_spare_38 sky130_fd_sc_hd__buf_1 + PLACED ( 74520 40800 ) N ;
    - eco_case_spare_39 sky130_fd_sc_hd__buf_1 + PLACED ( 76360 40800 ) N ;
    - eco_case_spare_40 sky130_fd_sc_hd__buf_1 + PLACED ( 78200 40800 ) N ;
    - eco_case_spare_41 sky130_fd_sc_hd__buf_1 + PLACED ( 80040 40800 ) N ;
    - eco_case_spare_42 sky130_fd_sc_hd__buf_1 + PLACED ( 81880 40800 ) N ;
    - eco_case_spare_43 sky130_fd_sc_hd__buf_1 + PLACED ( 83720 40800 ) N ;
    - eco_case_spare_44 sky130_fd_sc_hd__buf_1 + PLACED ( 85560 40800 ) N ;
    - eco_case_spare_45 sky130_fd_sc_hd__buf_1 + PLACED ( 87400 40800 ) N ;
    - eco_case_spare_46 sky130_fd_sc_hd__buf_1 + PLACED ( 89240 40800 ) N ;
    - eco_case_spare_47 sky130_fd_sc_hd__buf_1 + PLACED ( 91080 40800 ) N ;
    - eco_case_spare_48 sky130_fd_sc_hd__buf_1 + PLACED ( 92920 40800 ) N ;
    - eco_case_spare_49 sky130_fd_sc_hd__buf_1 + PLACED ( 94760 40800 ) N ;
    - eco_case_spare_50 sky130_fd_sc_hd__buf_1 + PLACED ( 96600 40800 ) N ;
    - eco_case_spare_51 sky130_fd_sc_hd__buf_1 + PLACED ( 98440 40800 ) N ;
    - eco_case_spare_52 sky130_fd_sc_hd__buf_1 + PLACED ( 100280 40800 ) N ;
    - eco_case_spare_53 sky130_fd_sc_hd__buf_1 + PLACED ( 102120 40800 ) N ;
    - eco_case_spare_54 sky130_fd_sc_hd__buf_1 + PLACED ( 103960 40800 ) N ;
    - eco_case_spare_55 sky130_fd_sc_hd__buf_1 + PLACED ( 105800 40800 ) N ;
    - eco_case_spare_56 sky130_fd_sc_hd__buf_1 + PLACED ( 107640 40800 ) N ;
    - eco_case_spare_57 sky130_fd_sc_hd__buf_1 + PLACED ( 109480 40800 ) N ;
    - eco_case_spare_58 sky130_fd_sc_hd__buf_1 + PLACED ( 111320 40800 ) N ;
    - eco_case_spare_59 sky130_fd_sc_hd__buf_1 + PLACED ( 113160 40800 ) N ;
    - eco_case_spare_60 sky130_fd_sc_hd__buf_1 + PLACED ( 115000 40800 ) N ;
    - eco_case_spare_61 sky130_fd_sc_hd__buf_1 + PLACED ( 116840 40800 ) N ;
    - eco_case_spare_62 sky130_fd_sc_hd__buf_1 + PLACED ( 118680 40800 ) N ;
    - eco_case_spare_63 sky130_fd_sc_hd__buf_1 + PLACED ( 120520 40800 ) N ;
    - eco_case_spare_64 sky130_fd_sc_hd__buf_1 + PLACED ( 122360 40800 ) N ;
    - eco_case_spare_65 sky130_fd_sc_hd__buf_1 + PLACED ( 124200 40800 ) N ;
    - eco_case_spare_66 sky130_fd_sc_hd__buf_1 + PLACED ( 126040 40800 ) N ;
    - eco_case_spare_67 sky130_fd_sc_hd__buf_1 + PLACED ( 127880 40800 ) N ;
    - eco_case_spare_68 sky130_fd_sc_hd__buf_1 + PLACED ( 129720 40800 ) N ;
    - eco_case_spare_69 sky130_fd_sc_hd__buf_1 + PLACED ( 131560 40800 ) N ;
    - eco_case_spare_70 sky130_fd_sc_hd__buf_1 + PLACED ( 133400 40800 ) N ;
    - eco_case_spare_71 sky130_fd_sc_hd__buf_1 + PLACED ( 135240 40800 ) N ;
    - eco_case_spare_72 sky130_fd_sc_hd__buf_1 + PLACED ( 137080 40800 ) N ;
    - eco_case_spare_73 sky130_fd_sc_hd__buf_1 + PLACED ( 138920 40800 ) N ;
    - eco_case_spare_74 sky130_fd_sc_hd__buf_1 + PLACED ( 140760 40800 ) N ;
    - eco_case_spare_75 sky130_fd_sc_hd__buf_1 + PLACED ( 142600 40800 ) N ;
    - eco_case_spare_76 sky130_fd_sc_hd__buf_1 + PLACED ( 144440 40800 ) N ;
    - eco_case_spare_77 sky130_fd_sc_hd__buf_1 + PLACED ( 146280 40800 ) N ;
    - eco_case_spare_78 sky130_fd_sc_hd__buf_1 + PLACED ( 148120 40800 ) N ;
    - eco_case_spare_79 sky130_fd_sc_hd__buf_1 + PLACED ( 149960 40800 ) N ;
    - eco_case_spare_80 sky130_fd_sc_hd__buf_1 + PLACED ( 151800 40800 ) N ;
    - eco_case_spare_81 sky130_fd_sc_hd__buf_1 + PLACED ( 153640 40800 ) N ;
    - eco_case_spare_82 sky130_fd_sc_hd__buf_1 + PLACED ( 155480 40800 ) N ;
    - eco_case_spare_83 sky130_fd_sc_hd__buf_1 + PLACED ( 157320 40800 ) N ;
    - eco_case_spare_84 sky130_fd_sc_hd__buf_1 + PLACED ( 159160 40800 ) N ;
    - eco_case_spare_85 sky130_fd_sc_hd__buf_1 + PLACED ( 161000 40800 ) N ;
    - eco_case_spare_86 sky130_fd_sc_hd__buf_1 + PLACED ( 162840 40800 ) N ;
    - eco_case_spare_87 sky130_fd_sc_hd__buf_1 + PLACED ( 164680 40800 ) N ;
    - eco_case_spare_88 sky130_fd_sc_hd__buf_1 + PLACED ( 166520 40800 ) N ;
    - eco_case_spare_89 sky130_fd_sc_hd__buf_1 + PLACED ( 168360 40800 ) N ;
    - eco_case_spare_90 sky130_fd_sc_hd__buf_1 + PLACED ( 170200 40800 ) N ;
    - eco_case_spare_91 sky130_fd_sc_hd__buf_1 + PLACED ( 172040 40800 ) N ;
    - eco_case_spare_92 sky130_fd_sc_hd__buf_1 + PLACED ( 173880 40800 ) N ;
    - eco_case_spare_93 sky130_fd_sc_hd__buf_1 + PLACED ( 175720 40800 ) N ;
    - eco_case_spare_94 sky130_fd_sc_hd__buf_1 + PLACED ( 177560 40800 ) N ;
    - eco_case_spare_95 sky130_fd_sc_hd__buf_1 + PLACED ( 179400 40800 ) N ;
    - eco_case_spare_96 sky130_fd_sc_hd__buf_1 + PLACED ( 181240 40800 ) N ;
    - eco_case_spare_97 sky130_fd_sc_hd__buf_1 + PLACED ( 183080 40800 ) N ;
    - eco_case_spare_98 sky130_fd_sc_hd__buf_1 + PLACED ( 184920 40800 ) N ;
    - eco_case_spare_99 sky130_fd_sc_hd__buf_1 + PLACED ( 186760 40800 ) N ;
    - eco_case_spare_100 sky130_fd_sc_hd__buf_1 + PLACED ( 4600 43520 ) N ;
    - eco_case_spare_101 sky130_fd_sc_hd__buf_1 + PLACED ( 6440 43520 ) N ;
    - eco_case_spare_102 sky130_fd_sc_hd__buf_1 + PLACED ( 8280 43520 ) N ;
    - eco_case_spare_103 sky130_fd_sc_hd__buf_1 + PLACED ( 10120 43520 ) N ;
    - eco_case_spare_104 sky130_fd_sc_hd__buf_1 + PLACED ( 11960 43520 ) N ;
    - eco_case_spare_105 sky130_fd_sc_hd__buf_1 + PLACED ( 13800 43520 ) N ;
    - eco_case_spare_106 sky130_fd_sc_hd__buf_1 + PLACED ( 15640 43520 ) N ;
    - eco_case_spare_107 sky130_fd_sc_hd__buf_1 + PLACED ( 17480 43520 ) N ;
    - eco_case_spare_108 sky130_fd_sc_hd__buf_1 + PLACED ( 19320 43520 ) N ;
    - eco_case_spare_109 sky130_fd_sc_hd__buf_1 + PLACED ( 21160 43520 ) N ;
    - eco_case_spare_110 sky130_fd_sc_hd__buf_1 + PLACED ( 23000 43520 ) N ;
    - eco_case_spare_111 sky130_fd_sc_hd__buf_1 + PLACED ( 24840 43520 ) N ;
    - eco_case_spare_112 sky130_fd_sc_hd__buf_1 + PLACED ( 26680 43520 ) N ;
    - eco_case_spare_113 sky130_fd_sc_hd__buf_1 + PLACED ( 28520 43520 ) N ;
    - eco_case_spare_114 sky130_fd_sc_hd__buf_1 + PLACED ( 30360 43520 ) N ;
    - eco_case_spare_115 sky130_fd_sc_hd__buf_1 + PLACED ( 32200 43520 ) N ;
    - eco_case_spare_116 sky130_fd_sc_hd__buf_1 + PLACED ( 34040 43520 ) N ;
    - eco_case_spare_117 sky130_fd_sc_hd__buf_1 + PLACED ( 35880 43520 ) N ;
    - eco_case_spare_118 sky130_fd_sc_hd__buf_1 + PLACED ( 37720 43520 ) N ;
    - eco_case_spare_119 sky130_fd_sc_hd__buf_1 + PLACED ( 39560 43520 ) N ;
    - eco_case_spare_120 sky130_fd_sc_hd__buf_1 + PLACED ( 41400 43520 ) N ;
    - eco_case_spare_121 sky130_fd_sc_hd__buf_1 + PLACED ( 43240 43520 ) N ;
    - eco_case_spare_122 sky130_fd_sc_hd__buf_1 + PLACED ( 45080 43520 ) N ;
    - eco_case_spare_123 sky130_fd_sc_hd__buf_1 + PLACED ( 46920 43520 ) N ;
    - eco_case_spare_124 sky130_fd_sc_hd__buf_1 + PLACED ( 48760 43520 ) N ;
    - eco_case_spare_125 sky130_fd_sc_hd__buf_1 + PLACED ( 50600 43520 ) N ;
    - eco_case_spare_126 sky130_fd_sc_hd__buf_1 + PLACED ( 52440 43520 ) N ;
    - eco_case_spare_127 sky130_fd_sc_hd__buf_1 + PLACED ( 54280 43520 ) N ;
    - eco_case_spare_128 sky130_fd_sc_hd__buf_1 + PLACED ( 56120 43520 ) N ;
    - eco_case_spare_129 sky130_fd_sc_hd__buf_1 + PLACED ( 57960 43520 ) N ;
    - eco_case_spare_130 sky130_fd_sc_hd__buf_1 + PLACED ( 59800 43520 ) N ;
    - eco_case_spare_131 sky130_fd_sc_hd__buf_1 + PLACED ( 61640 43520 ) N ;
    - eco_case_spare_132 sky130_fd_sc_hd__buf_1 + PLACED ( 63480 43520 ) N ;
    - eco_case_spare_133 sky130_fd_sc_hd__buf_1 + PLACED ( 65320 43520 ) N ;
    - eco_case_spare_134 sky130_fd_sc_hd__buf_1 + PLACED ( 67160 43520 ) N ;
    - eco_case_spare_135 sky130_fd_sc_hd__buf_1 + PLACED ( 69000 43520 ) N ;
    - eco_case_spare_136 sky130_fd_sc_hd__buf_1 + PLACED ( 70840 43520 ) N ;
    - eco_case_spare_137 sky130_fd_sc_hd__buf_1 + PLACED ( 72680 43520 ) N ;
    - eco_case_spare_138 sky130_fd_sc_hd__buf_1 + PLACED ( 74520 43520 ) N ;
    - eco_case_spare_139 sky130_fd_sc_hd__buf_1 + PLACED ( 76360 43520 ) N ;
    - eco_case_spare_140 sky130_fd_sc_hd__buf_1 + PLACED ( 78200 43520 ) N ;
    - eco_case_spare_141 sky130_fd_sc_hd__buf_1 + PLACED ( 80040 43520 ) N ;
    - eco_case_spare_142 sky130_fd_sc_hd__buf_1 + PLACED ( 81880 43520 ) N ;
    - eco_case_spare_143 sky130_fd_sc_hd__buf_1 + PLACED ( 83720 43520 ) N ;
    - eco_case_spare_144 sky130_fd_sc_hd__buf_1 + PLACED ( 85560 43520 ) N ;
    - eco_case_spare_145 sky130_fd_sc_hd__buf_1 + PLACED ( 87400 43520 ) N ;
    - eco_case_spare_146 sky130_fd_sc_hd__buf_1 + PLACED ( 89240 43520 ) N ;
    - eco_case_spare_147 sky130_fd_sc_hd__buf_1 + PLACED ( 91080 43520 ) N ;
    - eco_case_spare_148 sky130_fd_sc_hd__buf_1 + PLACED ( 92920 43520 ) N ;
    - eco_case_spare_149 sky130_fd_sc_hd__buf_1 + PLACED ( 94760 43520 ) N ;
    - eco_case_spare_150 sky130_fd_sc_hd__buf_1 + PLACED ( 96600 43520 ) N ;
    - eco_case_spare_151 sky130_fd_sc_hd__buf_1 + PLACED ( 98440 43520 ) N ;
    - eco_case_spare_152 sky130_fd_sc_hd__buf_1 + PLACED ( 100280 43520 ) N ;
    - eco_case_spare_153 sky130_fd_sc_hd__buf_1 + PLACED ( 102120 43520 ) N ;
    - eco_case_spare_154 sky130_fd_sc_hd__buf_1 + PLACED ( 103960 43520 ) N ;
    - eco_case_spare_155 sky130_fd_sc_hd__buf_1 + PLACED ( 105800 43520 ) N ;
    - eco_case_spare_156 sky130_fd_sc_hd__buf_1 + PLACED ( 107640 43520 ) N ;
    - eco_case_spare_157 sky130_fd_sc_hd__buf_1 + PLACED ( 109480 43520 ) N ;
    - eco_case_spare_158 sky130_fd_sc_hd__buf_1 + PLACED ( 111320 43520 ) N ;
    - eco_case_spare_159 sky130_fd_sc_hd__buf_1 + PLACED ( 113160 43520 ) N ;
    - eco_case_spare_160 sky130_fd_sc_hd__buf_1 + PLACED ( 115000 43520 ) N ;
    - eco_case_spare_161 sky130_fd_sc_hd__buf_1 + PLACED ( 116840 43520 ) N ;
    - eco_case_spare_162 sky130_fd_sc_hd__buf_1 + PLACED ( 118680 43520 ) N ;
    - eco_case_spare_163 sky130_fd_sc_hd__buf_1 + PLACED ( 120520 43520 ) N ;
    - eco_case_spare_164 sky130_fd_sc_hd__buf_1 + PLACED ( 122360 43520 ) N ;
    - eco_case_spare_165 sky130_fd_sc_hd__buf_1 + PLACED ( 124200 43520 ) N ;
    - eco_case_spare_166 sky130_fd_sc_hd__buf_1 + PLACED ( 126040 43520 ) N ;
    - eco_case_spare_167 sky130_fd_sc_hd__buf_1 + PLACED ( 127880 43520 ) N ;
    - eco_case_spare_168 sky130_fd_sc_hd__buf_1 + PLACED ( 129720 43520 ) N ;
    - eco_case_spare_169 sky130_fd_sc_hd__buf_1 + PLACED ( 131560 43520 ) N ;
    - eco_case_spare_170 sky130_fd_sc_hd__buf_1 + PLACED ( 133400 43520 ) N ;
    - eco_case_spare_171 sky130_fd_sc_hd__buf_1 + PLACED ( 135240 43520 ) N ;
    - eco_case_spare_172 sky130_fd_sc_hd__buf_1 + PLACED ( 137080 43520 ) N ;
    - eco_case_spare_173 sky130_fd_sc_hd__buf_1 + PLACED ( 138920 43520 ) N ;
    - eco_case_spare_174 sky130_fd_sc_hd__buf_1 + PLACED ( 140760 43520 ) N ;
    - eco_case_spare_175 sky130_fd_sc_hd__buf_1 + PLACED ( 142600 43520 ) N ;
    - eco_case_spare_176 sky130_fd_sc_hd__buf_1 + PLACED ( 144440 43520 ) N ;
    - eco_case_spare_177 sky130_fd_sc_hd__buf_1 + PLACED ( 146280 43520 ) N ;
    - eco_case_spare_178 sky130_fd_sc_hd__buf_1 + PLACED ( 148120 43520 ) N ;
    - eco_case_spare_179 sky130_fd_sc_hd__buf_1 + PLACED ( 149960 43520 ) N ;
    - eco_case_spare_180 sky130_fd_sc_hd__buf_1 + PLACED ( 151800 43520 ) N ;
    - eco_case_spare_181 sky130_fd_sc_hd__buf_1 + PLACED ( 153640 43520 ) N ;
    - eco_case_spare_182 sky130_fd_sc_hd__buf_1 + PLACED ( 155480 43520 ) N ;
    - eco_case_spare_183 sky130_fd_sc_hd__buf_1 + PLACED ( 157320 43520 ) N ;
    - eco_case_spare_184 sky130_fd_sc_hd__buf_1 + PLACED ( 159160 43520 ) N ;
    - eco_case_spare_185 sky130_fd_sc_hd__buf_1 + PLACED ( 161000 43520 ) N ;
    - eco_case_spare_186 sky130_fd_sc_hd__buf_1 + PLACED ( 162840 43520 ) N ;
    - eco_case_spare_187 sky130_fd_sc_hd__buf_1 + PLACED ( 164680 43520 ) N ;
    - eco_case_spare_188 sky130_fd_sc_hd__buf_1 + PLACED ( 166520 43520 ) N ;
    - eco_case_spare_189 sky130_fd_sc_hd__buf_1 + PLACED ( 168360 43520 ) N ;
    - eco_case_spare_190 sky130_fd_sc_hd__buf_1 + PLACED ( 170200 43520 ) N ;
    - eco_case_spare_191 sky130_fd_sc_hd__buf_1 + PLACED ( 172040 43520 ) N ;
    - eco_case_spare_192 sky130_fd_sc_hd__buf_1 + PLACED ( 173880 43520 ) N ;
    - eco_case_spare_193 sky130_fd_sc_hd__buf_1 + PLACED ( 175720 43520 ) N ;
    - eco_case_spare_194 sky130_fd_sc_hd__buf_1 + PLACED ( 177560 43520 ) N ;
    - eco_case_spare_195 sky130_fd_sc_hd__buf_1 + PLACED ( 179400 43520 ) N ;
    - eco_case_spare_196 sky130_fd_sc_hd__buf_1 + PLACED ( 181240 43520 ) N ;
    - eco_case_spare_197 sky130_fd_sc_hd__buf_1 + PLACED ( 183080 43520 ) N ;
    - eco_case_spare_198 sky130_fd_sc_hd__buf_1 + PLACED ( 184920 43520 ) N ;
    - eco_case_spare_199 sky130_fd_sc_hd__buf_1 + PLACED ( 186760 43520 ) N ;
    - eco_case_spare_200 sky130_fd_sc_hd__buf_1 + PLACED ( 4600 46240 ) N ;
    - eco_case_spare_201 sky130_fd_sc_hd__buf_1 + PLACED ( 6440 46240 ) N ;
    - eco_case_spare_202 sky130_fd_sc_hd__buf_1 + PLACED ( 8280 46240 ) N ;
    - eco_case_spare_203 sky130_fd_sc_hd__buf_1 + PLACED ( 10120 46240 ) N ;
    - eco_case_spare_204 sky130_fd_sc_hd__buf_1 + PLACED ( 11960 46240 ) N ;
    - eco_case_spare_205 sky130_fd_sc_hd__buf_1 + PLACED ( 13800 46240 ) N ;
    - eco_case_spare_206 sky130_fd_sc_hd__buf_1 + PLACED ( 15640 46240 ) N ;
    - eco_case_spare_207 sky130_fd_sc_hd__buf_1 + PLACED ( 17480 46240 ) N ;
    - eco_case_spare_208 sky130_fd_sc_hd__buf_1 + PLACED ( 19320 46240 ) N ;
    - eco_case_spare_209 sky130_fd_sc_hd__buf_1 + PLACED ( 21160 46240 ) N ;
    - eco_case_spare_210 sky130_fd_sc_hd__buf_1 + PLACED ( 23000 46240 ) N ;
    - eco_case_spare_211 sky130_fd_sc_hd__buf_1 + PLACED ( 24840 46240 ) N ;
    - eco_case_spare_212 sky130_fd_sc_hd__buf_1 + PLACED ( 26680 46240 ) N ;
    - eco_case_spare_213 sky130_fd_sc_hd__buf_1 + PLACED ( 28520 46240 ) N ;
    - eco_case_spare_214 sky130_fd_sc_hd__buf_1 + PLACED ( 30360 46240 ) N ;
    - eco_case_spare_215 sky130_fd_sc_hd__buf_1 + PLACED ( 32200 46240 ) N ;
    - eco_case_spare_216 sky130_fd_sc_hd__buf_1 + PLACED ( 34040 46240 ) N ;
    - eco_case_spare_217 sky130_fd_sc_hd__buf_1 + PLACED ( 35880 46240 ) N ;
    - eco_case_spare_218 sky130_fd_sc_hd__buf_1 + PLACED ( 37720 46240 ) N ;
    - eco_case_spare_219 sky130_fd_sc_hd__buf_1 + PLACED ( 39560 46240 ) N ;
    - eco_case_spare_220 sky130_fd_sc_hd__buf_1 + PLACED ( 41400 46240 ) N ;
    - eco_case_spare_221 sky130_fd_sc_hd__buf_1 + PLACED ( 43240 46240 ) N ;
    - eco_case_spare_222 sky130_fd_sc_hd__buf_1 + PLACED ( 45080 46240 ) N ;
    - eco_case_spare_223 sky130_fd_sc_hd__buf_1 + PLACED ( 46920 46240 ) N ;
    - eco_case_spare_224 sky130_fd_sc_hd__buf_1 + PLACED ( 48760 46240 ) N ;
    - eco_case_spare_225 sky130_fd_sc_hd__buf_1 + PLACED ( 50600 46240 ) N ;
    - eco_case_spare_226 sky130_fd_sc_hd__buf_1 + PLACED ( 52440 46240 ) N ;
    - eco_case_spare_227 sky130_fd_sc_hd__buf_1 + PLACED ( 54280 46240 ) N ;
    - eco_case_spare_228 sky130_fd_sc_hd__buf_1 + PLACED ( 56120 46240 ) N ;
    - eco_case_spare_229 sky130_fd_sc_hd__buf_1 + PLACED ( 57960 46240 ) N ;
    - eco_case_spare_230 sky130_fd_sc_hd__buf_1 + PLACED ( 59800 46240 ) N ;
    - eco_case_spare_231 sky130_fd_sc_hd__buf_1 + PLACED ( 61640 46240 ) N ;
    - eco_case_spare_232 sky130_fd_sc_hd__buf_1 + PLACED ( 63480 46240 ) N ;
    - eco_case_spare_233 sky130_fd_sc_hd__buf_1 + PLACED ( 65320 46240 ) N ;
    - eco_case_spare_234 sky130_fd_sc_hd__buf_1 + PLACED ( 67160 46240 ) N ;
    - eco_case_spare_235 sky130_fd_sc_hd__buf_1 + PLACED ( 69000 46240 ) N ;
    - eco_case_spare_236 sky130_fd_sc_hd__buf_1 + PLACED ( 70840 46240 ) N ;
    - eco_case_spare_237 sky130_fd_sc_hd__buf_1 + PLACED ( 72680 46240 ) N ;
    - eco_case_spare_238 sky130_fd_sc_hd__buf_1 + PLACED ( 74520 46240 ) N ;
    - eco_case_spare_239 sky130_fd_sc_hd__buf_1 + PLACED ( 76360 46240 ) N ;
    - eco_case_spare_240 sky130_fd_sc_hd__buf_1 + PLACED ( 78200 46240 ) N ;
    - eco_case_spare_241 sky130_fd_sc_hd__buf_1 + PLACED ( 80040 46240 ) N ;
    - eco_case_spare_242 sky130_fd_sc_hd__buf_1 + PLACED ( 81880 46240 ) N ;
    - eco_case_spare_243 sky130_fd_sc_hd__buf_1 + PLACED ( 83720 46240 ) N ;
    - eco_case_spare_244 sky130_fd_sc_hd__buf_1 + PLACED ( 85560 46240 ) N ;
    - eco_case_spare_245 sky130_fd_sc_hd__buf_1 + PLACED ( 87400 46240 ) N ;
    - eco_case_spare_246 sky130_fd_sc_hd__buf_1 + PLACED ( 89240 46240 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 21760 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 27200 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 200000 21760 ) N ;
END PINS
SPECIALNETS 2 ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 20000 5440 ) ( * 44560 )
      NEW met4 1600 + SHAPE STRIPE ( 100000 5440 ) ( * 44560 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 4600 5440 ) ( 195400 * ) ;
    - VGND ( * VGND ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 33600 5440 ) ( * 44560 )
      NEW met4 1600 + SHAPE STRIPE ( 113600 5440 ) ( * 44560 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 4600 8160 ) ( 195400 * ) ;
END SPECIALNETS
NETS 74 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A )
      + USE CLOCK
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - d_in ( PIN d_in ) ( reg_0 D ) ( eco_case_2 B )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - q_out ( PIN q_out ) ( out_buffer X )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - clknet_0_core_clk ( clkbuf_0_core_clk X ) ( clkbuf_leaf_0_core_clk A ) ( clkbuf_leaf_1_core_clk A )
      + USE CLOCK
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk X ) ( reg_0 CLK ) ( reg_1 CLK ) ( reg_2 CLK )
      + USE CLOCK
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - clknet_leaf_1_core_clk ( clkbuf_leaf_1_core_clk X ) ( reg_3 CLK ) ( reg_4 CLK ) ( reg_5 CLK )
      ( eco_case_3 CLK )
      + USE CLOCK
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - reg_0_q ( reg_0 Q ) ( chain_0 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_0_x ( chain_0 X ) ( chain_1 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_1_x ( chain_1 X ) ( chain_2 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_2_x ( chain_2 X ) ( chain_3 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_3_x ( chain_3 X ) ( chain_4 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_4_x ( chain_4 X ) ( chain_5 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_5_x ( chain_5 X ) ( chain_6 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_6_x ( chain_6 X ) ( chain_7 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_7_x ( chain_7 X ) ( chain_8 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_8_x ( chain_8 X ) ( chain_9 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_9_x ( chain_9 X ) ( chain_10 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_10_x ( chain_10 X ) ( chain_11 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_11_x ( chain_11 X ) ( chain_12 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_12_x ( chain_12 X ) ( chain_13 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_13_x ( chain_13 X ) ( chain_14 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_14_x ( chain_14 X ) ( chain_15 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_15_x ( chain_15 X ) ( chain_16 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_16_x ( chain_16 X ) ( chain_17 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_17_x ( chain_17 X ) ( chain_18 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_18_x ( chain_18 X ) ( chain_19 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_19_x ( chain_19 X ) ( chain_20 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_20_x ( chain_20 X ) ( chain_21 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_21_x ( chain_21 X ) ( chain_22 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_22_x ( chain_22 X ) ( chain_23 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_23_x ( chain_23 X ) ( chain_24 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_24_x ( chain_24 X ) ( chain_25 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_25_x ( chain_25 X ) ( chain_26 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_26_x ( chain_26 X ) ( chain_27 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_27_x ( chain_27 X ) ( chain_28 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_28_x ( chain_28 X ) ( chain_29 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_29_x ( chain_29 X ) ( chain_30 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_30_x ( chain_30 X ) ( chain_31 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_31_x ( chain_31 X ) ( chain_32 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_32_x ( chain_32 X ) ( chain_33 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_33_x ( chain_33 X ) ( chain_34 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_34_x ( chain_34 X ) ( chain_35 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_35_x ( chain_35 X ) ( chain_36 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_36_x ( chain_36 X ) ( chain_37 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_37_x ( chain_37 X ) ( chain_38 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_38_x ( chain_38 X ) ( chain_39 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_39_x ( chain_39 X ) ( chain_40 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_40_x ( chain_40 X ) ( chain_41 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_41_x ( chain_41 X ) ( chain_42 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_42_x ( chain_42 X ) ( chain_43 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_43_x ( chain_43 X ) ( chain_44 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_44_x ( chain_44 X ) ( chain_45 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_45_x ( chain_45 X ) ( chain_46 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_46_x ( chain_46 X ) ( chain_47 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_47_x ( chain_47 X ) ( chain_48 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_48_x ( chain_48 X ) ( chain_49 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_49_x ( chain_49 X ) ( chain_50 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_50_x ( chain_50 X ) ( chain_51 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_51_x ( chain_51 X ) ( chain_52 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_52_x ( chain_52 X ) ( chain_53 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_53_x ( chain_53 X ) ( chain_54 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_54_x ( chain_54 X ) ( chain_55 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_55_x ( chain_55 X ) ( chain_56 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_56_x ( chain_56 X ) ( chain_57 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_57_x ( chain_57 X ) ( chain_58 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_58_x ( chain_58 X ) ( chain_59 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - chain_59_x ( chain_59 X ) ( reg_1 D )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - reg_1_q ( reg_1 Q ) ( reg_2 D )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - reg_2_q ( reg_2 Q ) ( reg_3 D )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - reg_3_q ( reg_3 Q ) ( reg_4 D ) ( eco_case_1 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - reg_4_q ( reg_4 Q ) ( reg_5 D )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - reg_5_q ( reg_5 Q ) ( out_buffer A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - eco_case_net_1 ( eco_case_1 Y ) ( eco_case_2 A )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - eco_case_net_2 ( eco_case_2 Y ) ( eco_case_3 D )
      + USE SIGNAL
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
END NETS
END DESIGN
