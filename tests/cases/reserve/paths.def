# written by tests/make_check_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reserve_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;

COMPONENTS 62 ;
    - clock_root sky130_fd_sc_hd__clkbuf_8 + PLACED ( 20000 100000 ) N ;
    - u_accumulator.acc_old\[7\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40000 140000 ) N ;
    - u_accumulator.acc_sum\[7\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 380000 140000 ) N ;
    - u_rotator_a.phase_q\[59\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40000 40000 ) N ;
    - u_rotator_a.cosine_1_q\[2\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80000 40000 ) N ;
    - adder_0 sky130_fd_sc_hd__buf_1 + PLACED ( 50000 140000 ) N ;
    - adder_1 sky130_fd_sc_hd__buf_1 + PLACED ( 56000 140000 ) N ;
    - adder_2 sky130_fd_sc_hd__buf_1 + PLACED ( 62000 140000 ) N ;
    - adder_3 sky130_fd_sc_hd__buf_1 + PLACED ( 68000 140000 ) N ;
    - adder_4 sky130_fd_sc_hd__buf_1 + PLACED ( 74000 140000 ) N ;
    - adder_5 sky130_fd_sc_hd__buf_1 + PLACED ( 80000 140000 ) N ;
    - adder_6 sky130_fd_sc_hd__buf_1 + PLACED ( 86000 140000 ) N ;
    - adder_7 sky130_fd_sc_hd__buf_1 + PLACED ( 92000 140000 ) N ;
    - adder_8 sky130_fd_sc_hd__buf_1 + PLACED ( 98000 140000 ) N ;
    - adder_9 sky130_fd_sc_hd__buf_1 + PLACED ( 104000 140000 ) N ;
    - adder_10 sky130_fd_sc_hd__buf_1 + PLACED ( 110000 140000 ) N ;
    - adder_11 sky130_fd_sc_hd__buf_1 + PLACED ( 116000 140000 ) N ;
    - adder_12 sky130_fd_sc_hd__buf_1 + PLACED ( 122000 140000 ) N ;
    - adder_13 sky130_fd_sc_hd__buf_1 + PLACED ( 128000 140000 ) N ;
    - adder_14 sky130_fd_sc_hd__buf_1 + PLACED ( 134000 140000 ) N ;
    - adder_15 sky130_fd_sc_hd__buf_1 + PLACED ( 140000 140000 ) N ;
    - adder_16 sky130_fd_sc_hd__buf_1 + PLACED ( 146000 140000 ) N ;
    - adder_17 sky130_fd_sc_hd__buf_1 + PLACED ( 152000 140000 ) N ;
    - adder_18 sky130_fd_sc_hd__buf_1 + PLACED ( 158000 140000 ) N ;
    - adder_19 sky130_fd_sc_hd__buf_1 + PLACED ( 164000 140000 ) N ;
    - adder_20 sky130_fd_sc_hd__buf_1 + PLACED ( 170000 140000 ) N ;
    - adder_21 sky130_fd_sc_hd__buf_1 + PLACED ( 176000 140000 ) N ;
    - adder_22 sky130_fd_sc_hd__buf_1 + PLACED ( 182000 140000 ) N ;
    - adder_23 sky130_fd_sc_hd__buf_1 + PLACED ( 188000 140000 ) N ;
    - adder_24 sky130_fd_sc_hd__buf_1 + PLACED ( 194000 140000 ) N ;
    - adder_25 sky130_fd_sc_hd__buf_1 + PLACED ( 200000 140000 ) N ;
    - adder_26 sky130_fd_sc_hd__buf_1 + PLACED ( 206000 140000 ) N ;
    - adder_27 sky130_fd_sc_hd__buf_1 + PLACED ( 212000 140000 ) N ;
    - adder_28 sky130_fd_sc_hd__buf_1 + PLACED ( 218000 140000 ) N ;
    - adder_29 sky130_fd_sc_hd__buf_1 + PLACED ( 224000 140000 ) N ;
    - adder_30 sky130_fd_sc_hd__buf_1 + PLACED ( 230000 140000 ) N ;
    - adder_31 sky130_fd_sc_hd__buf_1 + PLACED ( 236000 140000 ) N ;
    - adder_32 sky130_fd_sc_hd__buf_1 + PLACED ( 242000 140000 ) N ;
    - adder_33 sky130_fd_sc_hd__buf_1 + PLACED ( 248000 140000 ) N ;
    - adder_34 sky130_fd_sc_hd__buf_1 + PLACED ( 254000 140000 ) N ;
    - adder_35 sky130_fd_sc_hd__buf_1 + PLACED ( 260000 140000 ) N ;
    - adder_36 sky130_fd_sc_hd__buf_1 + PLACED ( 266000 140000 ) N ;
    - adder_37 sky130_fd_sc_hd__buf_1 + PLACED ( 272000 140000 ) N ;
    - adder_38 sky130_fd_sc_hd__buf_1 + PLACED ( 278000 140000 ) N ;
    - adder_39 sky130_fd_sc_hd__buf_1 + PLACED ( 284000 140000 ) N ;
    - adder_40 sky130_fd_sc_hd__buf_1 + PLACED ( 290000 140000 ) N ;
    - adder_41 sky130_fd_sc_hd__buf_1 + PLACED ( 296000 140000 ) N ;
    - adder_42 sky130_fd_sc_hd__buf_1 + PLACED ( 302000 140000 ) N ;
    - adder_43 sky130_fd_sc_hd__buf_1 + PLACED ( 308000 140000 ) N ;
    - adder_44 sky130_fd_sc_hd__buf_1 + PLACED ( 314000 140000 ) N ;
    - adder_45 sky130_fd_sc_hd__buf_1 + PLACED ( 320000 140000 ) N ;
    - adder_46 sky130_fd_sc_hd__buf_1 + PLACED ( 326000 140000 ) N ;
    - adder_47 sky130_fd_sc_hd__buf_1 + PLACED ( 332000 140000 ) N ;
    - adder_48 sky130_fd_sc_hd__buf_1 + PLACED ( 338000 140000 ) N ;
    - adder_49 sky130_fd_sc_hd__buf_1 + PLACED ( 344000 140000 ) N ;
    - adder_50 sky130_fd_sc_hd__buf_1 + PLACED ( 350000 140000 ) N ;
    - adder_51 sky130_fd_sc_hd__buf_1 + PLACED ( 356000 140000 ) N ;
    - adder_52 sky130_fd_sc_hd__buf_1 + PLACED ( 362000 140000 ) N ;
    - adder_53 sky130_fd_sc_hd__buf_1 + PLACED ( 368000 140000 ) N ;
    - adder_54 sky130_fd_sc_hd__buf_1 + PLACED ( 374000 140000 ) N ;
    - adder_55 sky130_fd_sc_hd__buf_1 + PLACED ( 380000 140000 ) N ;
    - table sky130_fd_sc_hd__inv_1 + PLACED ( 60000 40000 ) N ;
END COMPONENTS

PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 100000 ) N ;
END PINS

NETS 63 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) ;
    - clock ( clock_root X ) ( u_accumulator.acc_old\[7\]$_DFF_P_ CLK ) ( u_accumulator.acc_sum\[7\]$_DFF_P_ CLK ) ( u_rotator_a.phase_q\[59\]$_DFF_P_ CLK ) ( u_rotator_a.cosine_1_q\[2\]$_DFF_P_ CLK ) ;
    - acc_old_q ( u_accumulator.acc_old\[7\]$_DFF_P_ Q ) ( adder_0 A ) ;
    - adder_0_x ( adder_0 X ) ( adder_1 A ) ;
    - adder_1_x ( adder_1 X ) ( adder_2 A ) ;
    - adder_2_x ( adder_2 X ) ( adder_3 A ) ;
    - adder_3_x ( adder_3 X ) ( adder_4 A ) ;
    - adder_4_x ( adder_4 X ) ( adder_5 A ) ;
    - adder_5_x ( adder_5 X ) ( adder_6 A ) ;
    - adder_6_x ( adder_6 X ) ( adder_7 A ) ;
    - adder_7_x ( adder_7 X ) ( adder_8 A ) ;
    - adder_8_x ( adder_8 X ) ( adder_9 A ) ;
    - adder_9_x ( adder_9 X ) ( adder_10 A ) ;
    - adder_10_x ( adder_10 X ) ( adder_11 A ) ;
    - adder_11_x ( adder_11 X ) ( adder_12 A ) ;
    - adder_12_x ( adder_12 X ) ( adder_13 A ) ;
    - adder_13_x ( adder_13 X ) ( adder_14 A ) ;
    - adder_14_x ( adder_14 X ) ( adder_15 A ) ;
    - adder_15_x ( adder_15 X ) ( adder_16 A ) ;
    - adder_16_x ( adder_16 X ) ( adder_17 A ) ;
    - adder_17_x ( adder_17 X ) ( adder_18 A ) ;
    - adder_18_x ( adder_18 X ) ( adder_19 A ) ;
    - adder_19_x ( adder_19 X ) ( adder_20 A ) ;
    - adder_20_x ( adder_20 X ) ( adder_21 A ) ;
    - adder_21_x ( adder_21 X ) ( adder_22 A ) ;
    - adder_22_x ( adder_22 X ) ( adder_23 A ) ;
    - adder_23_x ( adder_23 X ) ( adder_24 A ) ;
    - adder_24_x ( adder_24 X ) ( adder_25 A ) ;
    - adder_25_x ( adder_25 X ) ( adder_26 A ) ;
    - adder_26_x ( adder_26 X ) ( adder_27 A ) ;
    - adder_27_x ( adder_27 X ) ( adder_28 A ) ;
    - adder_28_x ( adder_28 X ) ( adder_29 A ) ;
    - adder_29_x ( adder_29 X ) ( adder_30 A ) ;
    - adder_30_x ( adder_30 X ) ( adder_31 A ) ;
    - adder_31_x ( adder_31 X ) ( adder_32 A ) ;
    - adder_32_x ( adder_32 X ) ( adder_33 A ) ;
    - adder_33_x ( adder_33 X ) ( adder_34 A ) ;
    - adder_34_x ( adder_34 X ) ( adder_35 A ) ;
    - adder_35_x ( adder_35 X ) ( adder_36 A ) ;
    - adder_36_x ( adder_36 X ) ( adder_37 A ) ;
    - adder_37_x ( adder_37 X ) ( adder_38 A ) ;
    - adder_38_x ( adder_38 X ) ( adder_39 A ) ;
    - adder_39_x ( adder_39 X ) ( adder_40 A ) ;
    - adder_40_x ( adder_40 X ) ( adder_41 A ) ;
    - adder_41_x ( adder_41 X ) ( adder_42 A ) ;
    - adder_42_x ( adder_42 X ) ( adder_43 A ) ;
    - adder_43_x ( adder_43 X ) ( adder_44 A ) ;
    - adder_44_x ( adder_44 X ) ( adder_45 A ) ;
    - adder_45_x ( adder_45 X ) ( adder_46 A ) ;
    - adder_46_x ( adder_46 X ) ( adder_47 A ) ;
    - adder_47_x ( adder_47 X ) ( adder_48 A ) ;
    - adder_48_x ( adder_48 X ) ( adder_49 A ) ;
    - adder_49_x ( adder_49 X ) ( adder_50 A ) ;
    - adder_50_x ( adder_50 X ) ( adder_51 A ) ;
    - adder_51_x ( adder_51 X ) ( adder_52 A ) ;
    - adder_52_x ( adder_52 X ) ( adder_53 A ) ;
    - adder_53_x ( adder_53 X ) ( adder_54 A ) ;
    - adder_54_x ( adder_54 X ) ( adder_55 A ) ;
    - adder_55_x ( adder_55 X ) ( u_accumulator.acc_sum\[7\]$_DFF_P_ D ) ;
    - acc_sum_q ( u_accumulator.acc_sum\[7\]$_DFF_P_ Q ) ( u_accumulator.acc_old\[7\]$_DFF_P_ D ) ;
    - phase_q ( u_rotator_a.phase_q\[59\]$_DFF_P_ Q ) ( table A ) ;
    - table_y ( table Y ) ( u_rotator_a.cosine_1_q\[2\]$_DFF_P_ D ) ;
    - cosine_q ( u_rotator_a.cosine_1_q\[2\]$_DFF_P_ Q ) ( u_rotator_a.phase_q\[59\]$_DFF_P_ D ) ;
END NETS

END DESIGN
