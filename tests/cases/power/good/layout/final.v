module tiny (clk,
    data_in,
    data_out,
    enable,
    read);
 input clk;
 input data_in;
 output data_out;
 input enable;
 input read;

 wire clknet_0_clk;
 wire gated_clk;
 wire stage_d;
 wire stage_q;
 wire stage_q_held;
 wire hold_q;
 wire read_enable;
 wire read_data;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_unit.u_clock_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk));
 INVx1_ASAP7_75t_R _1_ (.A(data_in),
    .Y(stage_d));
 DFFHQNx1_ASAP7_75t_R \u_unit.stage$_DFF_P_  (.CLK(gated_clk),
    .D(stage_d),
    .QN(stage_q));
 BUFx2_ASAP7_75t_R hold1 (.A(stage_q),
    .Y(stage_q_held));
 DFFHQNx1_ASAP7_75t_R \u_other.hold$_DFF_P_  (.CLK(clknet_0_clk),
    .D(stage_q_held),
    .QN(hold_q));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(hold_q),
    .Y(data_out));
 AND2x2_ASAP7_75t_R _3_ (.A(hold_q),
    .B(read),
    .Y(read_enable));
 tinyram_4x1 \u_mem.u_macro  (.clk(clknet_0_clk),
    .ce_in(read_enable),
    .rd_out(read_data));
endmodule
