# written by tests/make_check_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;

COMPONENTS 23 ;
    - core_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 20000 100000 ) N ;
    - core_branch_0 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 100000 140000 ) N ;
    - core_branch_1 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 100000 60000 ) N ;
    - core_delay_0 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 110000 60000 ) N ;
    - core_delay_1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 120000 60000 ) N ;
    - core_delay_2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 130000 60000 ) N ;
    - core_delay_3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 140000 60000 ) N ;
    - core_delay_4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 150000 60000 ) N ;
    - core_delay_5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 160000 60000 ) N ;
    - core_delay_6 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 170000 60000 ) N ;
    - core_delay_7 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 180000 60000 ) N ;
    - core_reg_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 200000 140000 ) N ;
    - core_reg_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 220000 140000 ) N ;
    - core_reg_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 240000 140000 ) N ;
    - core_reg_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 260000 140000 ) N ;
    - core_reg_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 200000 60000 ) N ;
    - core_reg_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 220000 60000 ) N ;
    - core_reg_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 240000 60000 ) N ;
    - core_reg_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 260000 60000 ) N ;
    - ctl_reg_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100000 20000 ) N ;
    - ctl_reg_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 120000 20000 ) N ;
    - ctl_reg_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 140000 20000 ) N ;
    - out_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 380000 100000 ) N ;
END COMPONENTS

PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 100000 ) N ;
    - ctl_clk + NET ctl_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 60000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 0 140000 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( 400000 100000 ) N ;
END PINS

NETS 26 ;
    - core_clk ( PIN core_clk ) ( core_root A ) ;
    - ctl_clk ( PIN ctl_clk ) ( ctl_reg_0 CLK ) ( ctl_reg_1 CLK ) ( ctl_reg_2 CLK ) ;
    - d_in ( PIN d_in ) ( core_reg_0 D ) ;
    - q_out ( PIN q_out ) ( out_buffer X ) ;
    - core_trunk ( core_root X ) ( core_branch_0 A ) ( core_branch_1 A ) ;
    - core_leaf_0 ( core_branch_0 X ) ( core_reg_0 CLK ) ( core_reg_1 CLK ) ( core_reg_2 CLK ) ( core_reg_3 CLK ) ;
    - core_leaf_1 ( core_branch_1 X ) ( core_delay_0 A ) ;
    - core_delay_0_x ( core_delay_0 X ) ( core_delay_1 A ) ;
    - core_delay_1_x ( core_delay_1 X ) ( core_delay_2 A ) ;
    - core_delay_2_x ( core_delay_2 X ) ( core_delay_3 A ) ;
    - core_delay_3_x ( core_delay_3 X ) ( core_delay_4 A ) ;
    - core_delay_4_x ( core_delay_4 X ) ( core_delay_5 A ) ;
    - core_delay_5_x ( core_delay_5 X ) ( core_delay_6 A ) ;
    - core_delay_6_x ( core_delay_6 X ) ( core_delay_7 A ) ;
    - core_delay_7_x ( core_delay_7 X ) ( core_reg_4 CLK ) ( core_reg_5 CLK ) ( core_reg_6 CLK ) ( core_reg_7 CLK ) ;
    - core_reg_0_q ( core_reg_0 Q ) ( core_reg_1 D ) ;
    - core_reg_1_q ( core_reg_1 Q ) ( core_reg_2 D ) ;
    - core_reg_2_q ( core_reg_2 Q ) ( core_reg_3 D ) ;
    - core_reg_3_q ( core_reg_3 Q ) ( core_reg_4 D ) ;
    - core_reg_4_q ( core_reg_4 Q ) ( core_reg_5 D ) ;
    - core_reg_5_q ( core_reg_5 Q ) ( core_reg_6 D ) ;
    - core_reg_6_q ( core_reg_6 Q ) ( core_reg_7 D ) ;
    - core_reg_7_q ( core_reg_7 Q ) ( ctl_reg_0 D ) ;
    - ctl_reg_0_q ( ctl_reg_0 Q ) ( ctl_reg_1 D ) ;
    - ctl_reg_1_q ( ctl_reg_1 Q ) ( ctl_reg_2 D ) ;
    - ctl_reg_2_q ( ctl_reg_2 Q ) ( out_buffer A ) ;
END NETS

END DESIGN
