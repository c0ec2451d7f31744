# cfg_clock_open_tree.def    Register-port clock tree left without sinks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 8 ;
    - clk_root sg13g2_buf_8 ;
    - u_pipe_gate.u_icg sg13g2_slgcp_1 ;
    - gated_a sg13g2_dfrbpq_1 ;
    - gated_b sg13g2_dfrbpq_1 ;
    - free_a sg13g2_dfrbpq_1 ;
    - free_b sg13g2_dfrbpq_1 ;
    - cfg_clk_root sg13g2_buf_8 ;
    - enable_high sg13g2_tiehi ;
END COMPONENTS

PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL ;
    - reg_write + NET reg_write + DIRECTION INPUT + USE SIGNAL ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS

NETS 22 ;
    - clk ( PIN clk ) ( clk_root A ) ;
    - clk_buffered ( clk_root X ) ( u_pipe_gate.u_icg CLK ) ( free_a CLK ) ( free_b CLK ) ;
    - gated_clk ( u_pipe_gate.u_icg GCLK ) ( gated_a CLK ) ( gated_b CLK ) ;
    - enable ( enable_high L_HI ) ( u_pipe_gate.u_icg GATE ) ;
    - scan_en ( PIN scan_en ) ( u_pipe_gate.u_icg SCE ) ;
    - rst_n ( PIN rst_n ) ( gated_a RESET_B ) ( gated_b RESET_B ) ( free_a RESET_B ) ( free_b RESET_B ) ;
    - in_valid ( PIN in_valid ) ( free_a D ) ;
    - in_data[0] ( PIN in_data[0] ) ( gated_a D ) ;
    - reg_req ( PIN reg_req ) ( free_b D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( gated_b D ) ;
    - out_valid ( PIN out_valid ) ( free_a Q ) ;
    - out_data[0] ( PIN out_data[0] ) ( gated_a Q ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( gated_b Q ) ;
    - reg_ack ( PIN reg_ack ) ( free_b Q ) ;
    - cfg_clk ( PIN cfg_clk ) ( cfg_clk_root A ) ;
    - cfg_clk_open ( cfg_clk_root X ) ;
    - cfg_rst_n ( PIN cfg_rst_n ) ;
    - test_mode ( PIN test_mode ) ;
    - reg_write ( PIN reg_write ) ;
    - reg_addr[0] ( PIN reg_addr[0] ) ;
    - reg_wdata[0] ( PIN reg_wdata[0] ) ;
    - reg_rdata[0] ( PIN reg_rdata[0] ) ;
END NETS

END DESIGN
