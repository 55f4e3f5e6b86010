// Gate-level netlist with three clock cells on signal nets, one of them above drive 6.
module audit_clock_cells (
    input  clk_samp,
    input  clk_cfg,
    input  data_in,
    input  enable,
    output data_out,
    output cfg_out,
    output stray_out
);

    wire clk_root;
    wire clk_gated;
    wire clk_leaf_n;
    wire \clk_tree.leaf[0] ;
    wire clk_alias;
    wire clk_spare;
    wire clk_cfg_buffered;
    wire data_long;
    wire sample;
    wire stray_clock;

    assign clk_alias = clk_root;

    // CLOCK NETWORK
    sky130_fd_sc_hd__clkbuf_16 u_root (
        .A(clk_samp),
        .X(clk_root)
    );

    sky130_fd_sc_hd__sdlclkp_2 u_gate (
        .CLK(clk_root),
        .GATE(enable),
        .SCE(1'b0),
        .GCLK(clk_gated)
    );

    sky130_fd_sc_hd__clkinv_2 u_leaf_inverter (
        .A(clk_gated),
        .Y(clk_leaf_n)
    );

    sky130_fd_sc_hd__inv_2 u_leaf (
        .A(clk_leaf_n),
        .Y(\clk_tree.leaf[0] )
    );

    sky130_fd_sc_hd__dfxtp_1 u_sample (
        .CLK(\clk_tree.leaf[0] ),
        .D(data_long),
        .Q(sample)
    );

    sky130_fd_sc_hd__clkbuf_8 u_spare (
        .A(clk_alias),
        .X(clk_spare)
    );

    sky130_fd_sc_hd__clkbuf_1 u_cfg_buffer (
        .A(clk_cfg),
        .X(clk_cfg_buffered)
    );

    sky130_fd_sc_hd__dfxtp_1 u_cfg (
        .CLK(clk_cfg_buffered),
        .D(sample),
        .Q(cfg_out)
    );

    // SIGNAL NETS
    sky130_fd_sc_hd__clkbuf_16 wire1 (
        .A(data_in),
        .X(data_long)
    );

    sky130_fd_sc_hd__clkinv_1 u_data_inverter (
        .A(sample),
        .Y(data_out)
    );

    // A clock gate clocked from a data net is off the clock network.
    sky130_fd_sc_hd__dlclkp_4 u_stray_gate (
        .CLK(sample),
        .GATE(enable),
        .GCLK(stray_clock)
    );

    sky130_fd_sc_hd__buf_2 u_stray_buffer (
        .A(stray_clock),
        .X(stray_out)
    );

endmodule
