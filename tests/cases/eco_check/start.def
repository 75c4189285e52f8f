# written by tests/make_eco_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
COMPONENTS 84 ;
    - clkbuf_0_core_clk sky130_fd_sc_hd__clkbuf_8 + SOURCE TIMING + PLACED ( 13800 21760 ) N ;
    - clkbuf_leaf_0_core_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 32200 13600 ) FS ;
    - clkbuf_leaf_1_core_clk sky130_fd_sc_hd__clkbuf_4 + SOURCE TIMING + PLACED ( 32200 29920 ) FS ;
    - reg_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 41400 13600 ) FS ;
    - chain_0 sky130_fd_sc_hd__buf_1 + PLACED ( 50600 8160 ) N ;
    - chain_1 sky130_fd_sc_hd__buf_1 + PLACED ( 52440 8160 ) N ;
    - chain_2 sky130_fd_sc_hd__buf_1 + PLACED ( 54280 8160 ) N ;
    - chain_3 sky130_fd_sc_hd__buf_1 + PLACED ( 56120 8160 ) N ;
    - chain_4 sky130_fd_sc_hd__buf_1 + PLACED ( 57960 8160 ) N ;
    - chain_5 sky130_fd_sc_hd__buf_1 + PLACED ( 59800 8160 ) N ;
    - chain_6 sky130_fd_sc_hd__buf_1 + PLACED ( 61640 8160 ) N ;
    - chain_7 sky130_fd_sc_hd__buf_1 + PLACED ( 63480 8160 ) N ;
    - chain_8 sky130_fd_sc_hd__buf_1 + PLACED ( 65320 8160 ) N ;
    - chain_9 sky130_fd_sc_hd__buf_1 + PLACED ( 67160 8160 ) N ;
    - chain_10 sky130_fd_sc_hd__buf_1 + PLACED ( 69000 8160 ) N ;
    - chain_11 sky130_fd_sc_hd__buf_1 + PLACED ( 70840 8160 ) N ;
    - chain_12 sky130_fd_sc_hd__buf_1 + PLACED ( 72680 8160 ) N ;
    - chain_13 sky130_fd_sc_hd__buf_1 + PLACED ( 74520 8160 ) N ;
    - chain_14 sky130_fd_sc_hd__buf_1 + PLACED ( 76360 8160 ) N ;
    - chain_15 sky130_fd_sc_hd__buf_1 + PLACED ( 78200 8160 ) N ;
    - chain_16 sky130_fd_sc_hd__buf_1 + PLACED ( 80040 8160 ) N ;
    - chain_17 sky130_fd_sc_hd__buf_1 + PLACED ( 81880 8160 ) N ;
    - chain_18 sky130_fd_sc_hd__buf_1 + PLACED ( 83720 8160 ) N ;
    - chain_19 sky130_fd_sc_hd__buf_1 + PLACED ( 85560 8160 ) N ;
    - chain_20 sky130_fd_sc_hd__buf_1 + PLACED ( 87400 8160 ) N ;
    - chain_21 sky130_fd_sc_hd__buf_1 + PLACED ( 89240 8160 ) N ;
    - chain_22 sky130_fd_sc_hd__buf_1 + PLACED ( 91080 8160 ) N ;
    - chain_23 sky130_fd_sc_hd__buf_1 + PLACED ( 92920 8160 ) N ;
    - chain_24 sky130_fd_sc_hd__buf_1 + PLACED ( 94760 8160 ) N ;
    - chain_25 sky130_fd_sc_hd__buf_1 + PLACED ( 96600 8160 ) N ;
    - chain_26 sky130_fd_sc_hd__buf_1 + PLACED ( 98440 8160 ) N ;
    - chain_27 sky130_fd_sc_hd__buf_1 + PLACED ( 100280 8160 ) N ;
    - chain_28 sky130_fd_sc_hd__buf_1 + PLACED ( 102120 8160 ) N ;
    - chain_29 sky130_fd_sc_hd__buf_1 + PLACED ( 103960 8160 ) N ;
    - chain_30 sky130_fd_sc_hd__buf_1 + PLACED ( 50600 10880 ) N ;
    - chain_31 sky130_fd_sc_hd__buf_1 + PLACED ( 52440 10880 ) N ;
    - chain_32 sky130_fd_sc_hd__buf_1 + PLACED ( 54280 10880 ) N ;
    - chain_33 sky130_fd_sc_hd__buf_1 + PLACED ( 56120 10880 ) N ;
    - chain_34 sky130_fd_sc_hd__buf_1 + PLACED ( 57960 10880 ) N ;
    - chain_35 sky130_fd_sc_hd__buf_1 + PLACED ( 59800 10880 ) N ;
    - chain_36 sky130_fd_sc_hd__buf_1 + PLACED ( 61640 10880 ) N ;
    - chain_37 sky130_fd_sc_hd__buf_1 + PLACED ( 63480 10880 ) N ;
    - chain_38 sky130_fd_sc_hd__buf_1 + PLACED ( 65320 10880 ) N ;
    - chain_39 sky130_fd_sc_hd__buf_1 + PLACED ( 67160 10880 ) N ;
    - chain_40 sky130_fd_sc_hd__buf_1 + PLACED ( 69000 10880 ) N ;
    - chain_41 sky130_fd_sc_hd__buf_1 + PLACED ( 70840 10880 ) N ;
    - chain_42 sky130_fd_sc_hd__buf_1 + PLACED ( 72680 10880 ) N ;
    - chain_43 sky130_fd_sc_hd__buf_1 + PLACED ( 74520 10880 ) N ;
    - chain_44 sky130_fd_sc_hd__buf_1 + PLACED ( 76360 10880 ) N ;
    - chain_45 sky130_fd_sc_hd__buf_1 + PLACED ( 78200 10880 ) N ;
    - chain_46 sky130_fd_sc_hd__buf_1 + PLACED ( 80040 10880 ) N ;
    - chain_47 sky130_fd_sc_hd__buf_1 + PLACED ( 81880 10880 ) N ;
    - chain_48 sky130_fd_sc_hd__buf_1 + PLACED ( 83720 10880 ) N ;
    - chain_49 sky130_fd_sc_hd__buf_1 + PLACED ( 85560 10880 ) N ;
    - chain_50 sky130_fd_sc_hd__buf_1 + PLACED ( 87400 10880 ) N ;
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
    - out_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 188600 21760 ) N ;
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
    - FILLER_3 sky130_fd_sc_hd__decap_3 + PLACED ( 156400 38080 ) N ;
    - FILLER_4 sky130_fd_sc_hd__fill_1 + PLACED ( 161000 38080 ) N ;
    - FILLER_5 sky130_fd_sc_hd__decap_3 + PLACED ( 165600 38080 ) N ;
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
NETS 72 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A )
      + USE CLOCK
      + ROUTED met1 ( 10350 6970 ) ( 12190 * )
      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;
    - d_in ( PIN d_in ) ( reg_0 D )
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
    - reg_3_q ( reg_3 Q ) ( reg_4 D )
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
END NETS
END DESIGN
