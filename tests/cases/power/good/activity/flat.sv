`default_nettype wire
`timescale 1ns/1ps
module tiny(input wire [0:0] \clk , input wire [0:0] \data_in , output wire [0:0] \data_out , input wire [0:0] \enable , input wire [0:0] \read );
wire n_so2;
wire n_so3;
wire n_so4;
wire n_so5;
wire n_so6;
wire n_so7;
wire n_so8;
wire n_so9;
wire n_so10;
assign n_so2 = \clk [0];
assign n_so3 = \enable [0];
assign n_so4 = \data_in [0];
assign n_so5 = \read [0];
assign \data_out [0] = n_so8;
logic _s1_t; always_latch if (~n_so2) _s1_t = n_so3; assign n_so6 = (n_so2 & _s1_t);  // u_unit.u_clock_gate.u_cell
logic _s2_0; always @(posedge n_so6) _s2_0 <= ~n_so4; assign n_so7 = ~_s2_0;  // u_unit.stage$_DFF_P_
logic _s3_0; always @(posedge n_so2) _s3_0 <= n_so7; assign n_so8 = ~_s3_0;  // u_other.hold$_DFF_P_
assign n_so9 = (n_so8 & n_so5);  // _3_
tinyram_4x1 \u_u_mem.u_macro (.\clk (n_so2), .\ce_in (n_so9), .\rd_out (n_so10));
import "DPI-C" function void so_sample(int index, longint unsigned value);
always_comb so_sample(0, 64'({n_so10, n_so9, n_so8, n_so7, n_so6, n_so5, n_so4, n_so3, n_so2}));
endmodule
