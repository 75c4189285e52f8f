# written by tests/make_check_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1800000 700000 ) ;

COMPONENTS 42 ;
    - u_ram.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + PLACED ( 1100000 120000 ) N ;
    - tie sky130_fd_sc_hd__conb_1 + PLACED ( 1000000 60000 ) N ;
    - clock_root sky130_fd_sc_hd__clkbuf_8 + PLACED ( 1050000 350000 ) N ;
    - addr0_0_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1159960 115810 ) N ;
    - addr0_1_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1166760 113090 ) N ;
    - addr0_2_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1172200 115810 ) N ;
    - wmask0_0_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1177640 113090 ) N ;
    - din0_0_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1183760 115810 ) N ;
    - din0_1_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1189880 113090 ) N ;
    - din0_2_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1195320 115810 ) N ;
    - din0_3_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1200760 113090 ) N ;
    - din0_4_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1206880 115810 ) N ;
    - din0_5_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1212320 113090 ) N ;
    - din0_6_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1219120 115810 ) N ;
    - din0_7_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1223880 113090 ) N ;
    - clock_leaf_south sky130_fd_sc_hd__clkbuf_4 + PLACED ( 1192373 114450 ) N ;
    - clock_leaf_clk0 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 1096530 160310 ) N ;
    - csb0_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 161670 ) N ;
    - web0_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 169830 ) N ;
    - addr0_3_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 261630 ) N ;
    - weak_driver sky130_fd_sc_hd__buf_1 + PLACED ( 100000 650000 ) N ;
    - addr0_4_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 269790 ) N ;
    - addr0_5_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 276590 ) N ;
    - addr0_6_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 284750 ) N ;
    - addr0_7_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 290190 ) N ;
    - addr0_8_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 298350 ) N ;
    - addr0_9_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1088530 303790 ) N ;
    - clock_leaf_west sky130_fd_sc_hd__clkbuf_4 + PLACED ( 1088530 257398 ) N ;
    - addr1_2_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1468000 567930 ) N ;
    - addr1_1_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1473440 570650 ) N ;
    - addr1_0_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1478880 567930 ) N ;
    - clock_leaf_north sky130_fd_sc_hd__clkbuf_4 + PLACED ( 1473440 568836 ) N ;
    - addr1_9_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1556770 173910 ) N ;
    - addr1_8_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1556770 180710 ) N ;
    - addr1_7_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1556770 188870 ) N ;
    - addr1_6_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1556770 194310 ) N ;
    - addr1_5_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1556770 203150 ) N ;
    - addr1_4_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1556770 208590 ) N ;
    - addr1_3_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1556770 217430 ) N ;
    - clock_leaf_clk1 sky130_fd_sc_hd__clkbuf_2 + PLACED ( 1556770 514590 ) N ;
    - csb1_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1556770 517310 ) N ;
    - clock_leaf_east sky130_fd_sc_hd__clkbuf_4 + PLACED ( 1556770 235535 ) N ;
END COMPONENTS

PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 350000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 600000 ) N ;
END PINS

NETS 43 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) ;
    - d_in ( PIN d_in ) ( addr0_0_reg D ) ( addr0_1_reg D ) ( addr0_2_reg D ) ( wmask0_0_reg D ) ( din0_0_reg D ) ( din0_1_reg D ) ( din0_2_reg D ) ( din0_3_reg D ) ( din0_4_reg D ) ( din0_5_reg D ) ( din0_6_reg D ) ( din0_7_reg D ) ( csb0_reg D ) ( web0_reg D ) ( addr0_3_reg D ) ( addr0_4_reg D ) ( addr0_5_reg D ) ( addr0_6_reg D ) ( addr0_7_reg D ) ( addr0_8_reg D ) ( addr0_9_reg D ) ( addr1_2_reg D ) ( addr1_1_reg D ) ( addr1_0_reg D ) ( addr1_9_reg D ) ( addr1_8_reg D ) ( addr1_7_reg D ) ( addr1_6_reg D ) ( addr1_5_reg D ) ( addr1_4_reg D ) ( addr1_3_reg D ) ( csb1_reg D ) ;
    - tie_lo ( tie LO ) ( addr0_0_reg SCD ) ( addr0_0_reg SCE ) ( addr0_1_reg SCD ) ( addr0_1_reg SCE ) ( addr0_2_reg SCD ) ( addr0_2_reg SCE ) ( wmask0_0_reg SCD ) ( wmask0_0_reg SCE ) ( din0_0_reg SCD ) ( din0_0_reg SCE ) ( din0_1_reg SCD ) ( din0_1_reg SCE ) ( din0_2_reg SCD ) ( din0_2_reg SCE ) ( din0_3_reg SCD ) ( din0_3_reg SCE ) ( din0_4_reg SCD ) ( din0_4_reg SCE ) ( din0_5_reg SCD ) ( din0_5_reg SCE ) ( din0_6_reg SCD ) ( din0_6_reg SCE ) ( din0_7_reg SCD ) ( din0_7_reg SCE ) ( csb0_reg SCD ) ( csb0_reg SCE ) ( web0_reg SCD ) ( web0_reg SCE ) ( addr0_3_reg SCD ) ( addr0_3_reg SCE ) ( addr0_4_reg SCD ) ( addr0_4_reg SCE ) ( addr0_5_reg SCD ) ( addr0_5_reg SCE ) ( addr0_6_reg SCD ) ( addr0_6_reg SCE ) ( addr0_7_reg SCD ) ( addr0_7_reg SCE ) ( addr0_8_reg SCD ) ( addr0_8_reg SCE ) ( addr0_9_reg SCD ) ( addr0_9_reg SCE ) ( addr1_2_reg SCD ) ( addr1_2_reg SCE ) ( addr1_1_reg SCD ) ( addr1_1_reg SCE ) ( addr1_0_reg SCD ) ( addr1_0_reg SCE ) ( addr1_9_reg SCD ) ( addr1_9_reg SCE ) ( addr1_8_reg SCD ) ( addr1_8_reg SCE ) ( addr1_7_reg SCD ) ( addr1_7_reg SCE ) ( addr1_6_reg SCD ) ( addr1_6_reg SCE ) ( addr1_5_reg SCD ) ( addr1_5_reg SCE ) ( addr1_4_reg SCD ) ( addr1_4_reg SCE ) ( addr1_3_reg SCD ) ( addr1_3_reg SCE ) ( csb1_reg SCD ) ( csb1_reg SCE ) ;
    - clock_trunk ( clock_root X ) ( clock_leaf_south A ) ( clock_leaf_clk0 A ) ( clock_leaf_west A ) ( clock_leaf_north A ) ( clock_leaf_clk1 A ) ( clock_leaf_east A ) ;
    - addr0_0_q ( addr0_0_reg Q ) ( u_ram.u_macro addr0[0] ) ;
    - addr0_1_q ( addr0_1_reg Q ) ( u_ram.u_macro addr0[1] ) ;
    - addr0_2_q ( addr0_2_reg Q ) ( u_ram.u_macro addr0[2] ) ;
    - wmask0_0_q ( wmask0_0_reg Q ) ( u_ram.u_macro wmask0[0] ) ;
    - din0_0_q ( din0_0_reg Q ) ( u_ram.u_macro din0[0] ) ;
    - din0_1_q ( din0_1_reg Q ) ( u_ram.u_macro din0[1] ) ;
    - din0_2_q ( din0_2_reg Q ) ( u_ram.u_macro din0[2] ) ;
    - din0_3_q ( din0_3_reg Q ) ( u_ram.u_macro din0[3] ) ;
    - din0_4_q ( din0_4_reg Q ) ( u_ram.u_macro din0[4] ) ;
    - din0_5_q ( din0_5_reg Q ) ( u_ram.u_macro din0[5] ) ;
    - din0_6_q ( din0_6_reg Q ) ( u_ram.u_macro din0[6] ) ;
    - din0_7_q ( din0_7_reg Q ) ( u_ram.u_macro din0[7] ) ;
    - clock_south ( clock_leaf_south X ) ( addr0_0_reg CLK ) ( addr0_1_reg CLK ) ( addr0_2_reg CLK ) ( wmask0_0_reg CLK ) ( din0_0_reg CLK ) ( din0_1_reg CLK ) ( din0_2_reg CLK ) ( din0_3_reg CLK ) ( din0_4_reg CLK ) ( din0_5_reg CLK ) ( din0_6_reg CLK ) ( din0_7_reg CLK ) ;
    - clock_clk0 ( clock_leaf_clk0 X ) ( u_ram.u_macro clk0 ) ;
    - csb0_q ( csb0_reg Q ) ( u_ram.u_macro csb0 ) ;
    - web0_q ( web0_reg Q ) ( u_ram.u_macro web0 ) ;
    - addr0_3_q ( addr0_3_reg Q ) ( weak_driver A ) ;
    - weak_driver_x ( weak_driver X ) ( u_ram.u_macro addr0[3] ) ;
    - addr0_4_q ( addr0_4_reg Q ) ( u_ram.u_macro addr0[4] ) ;
    - addr0_5_q ( addr0_5_reg Q ) ( u_ram.u_macro addr0[5] ) ;
    - addr0_6_q ( addr0_6_reg Q ) ( u_ram.u_macro addr0[6] ) ;
    - addr0_7_q ( addr0_7_reg Q ) ( u_ram.u_macro addr0[7] ) ;
    - addr0_8_q ( addr0_8_reg Q ) ( u_ram.u_macro addr0[8] ) ;
    - addr0_9_q ( addr0_9_reg Q ) ( u_ram.u_macro addr0[9] ) ;
    - clock_west ( clock_leaf_west X ) ( csb0_reg CLK ) ( web0_reg CLK ) ( addr0_3_reg CLK ) ( addr0_4_reg CLK ) ( addr0_5_reg CLK ) ( addr0_6_reg CLK ) ( addr0_7_reg CLK ) ( addr0_8_reg CLK ) ( addr0_9_reg CLK ) ;
    - addr1_2_q ( addr1_2_reg Q ) ( u_ram.u_macro addr1[2] ) ;
    - addr1_1_q ( addr1_1_reg Q ) ( u_ram.u_macro addr1[1] ) ;
    - addr1_0_q ( addr1_0_reg Q ) ( u_ram.u_macro addr1[0] ) ;
    - clock_north ( clock_leaf_north X ) ( addr1_2_reg CLK ) ( addr1_1_reg CLK ) ( addr1_0_reg CLK ) ;
    - addr1_9_q ( addr1_9_reg Q ) ( u_ram.u_macro addr1[9] ) ;
    - addr1_8_q ( addr1_8_reg Q ) ( u_ram.u_macro addr1[8] ) ;
    - addr1_7_q ( addr1_7_reg Q ) ( u_ram.u_macro addr1[7] ) ;
    - addr1_6_q ( addr1_6_reg Q ) ( u_ram.u_macro addr1[6] ) ;
    - addr1_5_q ( addr1_5_reg Q ) ( u_ram.u_macro addr1[5] ) ;
    - addr1_4_q ( addr1_4_reg Q ) ( u_ram.u_macro addr1[4] ) ;
    - addr1_3_q ( addr1_3_reg Q ) ( u_ram.u_macro addr1[3] ) ;
    - clock_clk1 ( clock_leaf_clk1 X ) ( u_ram.u_macro clk1 ) ;
    - csb1_q ( csb1_reg Q ) ( u_ram.u_macro csb1 ) ;
    - clock_east ( clock_leaf_east X ) ( addr1_9_reg CLK ) ( addr1_8_reg CLK ) ( addr1_7_reg CLK ) ( addr1_6_reg CLK ) ( addr1_5_reg CLK ) ( addr1_4_reg CLK ) ( addr1_3_reg CLK ) ( csb1_reg CLK ) ;
END NETS

END DESIGN
