// Gated memory clock edges of the low-power revision

`timescale 1ns / 1ps

// Totals over every port
package lp_gate_edges_pkg;
  int ports = 0;
  int active_ports = 0;
  longint edges = 0;
  longint stray_edges = 0;
endpackage

// One gated clock of a memory port
module lp_gate_edge_check #(
  parameter string NAME = ""
) (
  input wire clk,
  input wire gated_clk,
  input wire enable,
  input wire scan_en
);
  longint enabled_cycles = 0;
  longint edges = 0;
  longint scan_edges = 0;
  longint stray_edges = 0;
  longint unknown_edges = 0;
  bit enable_known = 0;

  initial
    lp_gate_edges_pkg::ports++;

  // Count the cycles that ask for an edge
  always @(posedge clk) begin
    if (enable === 1'b1)
      enabled_cycles++;
    if (enable === 1'b0 || enable === 1'b1)
      enable_known = 1;
  end

  // Judge every edge that reaches the macro
  always @(posedge gated_clk) begin
    edges++;
    lp_gate_edges_pkg::edges++;
    if (edges == 1)
      lp_gate_edges_pkg::active_ports++;
    if (scan_en === 1'b1)
      scan_edges++;
    else if (enable !== 1'b1) begin
      // Edges with an unknown enable before reset first drives it are
      // counted apart, since the gate's latch holds no value yet either
      if (enable !== 1'b0 && !enable_known)
        unknown_edges++;
      else begin
        stray_edges++;
        lp_gate_edges_pkg::stray_edges++;
        if (stray_edges <= 3)
          $display("gate-edges: %s: edge at %0.3f ns without its enable (enable %b, scan_en %b)",
                   NAME, $realtime, enable, scan_en);
      end
    end
  end

  final
    $display("gate-edges: %-22s %7d enabled cycles %7d edges %5d in scan %3d before reset %5d without enable",
             NAME, enabled_cycles, edges, scan_edges, unknown_edges, stray_edges);
endmodule

// The locked testbench with a check on each port of each register file
module lp_gate_edges_tb;
  lfu_tb bench ();

`define LP_GATE_EDGES(partition, memory) \
  lp_gate_edge_check #(.NAME(`"partition.memory read`")) partition``_``memory``_read ( \
    .clk(bench.clk), \
    .gated_clk(bench.dut.partition.memory.u_macro.rclk), \
    .enable(bench.dut.partition.memory.u_macro.ren_in), \
    .scan_en(bench.scan_en)); \
  lp_gate_edge_check #(.NAME(`"partition.memory write`")) partition``_``memory``_write ( \
    .clk(bench.clk), \
    .gated_clk(bench.dut.partition.memory.u_macro.wclk), \
    .enable(bench.dut.partition.memory.u_macro.wen_in), \
    .scan_en(bench.scan_en));

  // Partition 0
  `LP_GATE_EDGES(u_port0, u_desc_lo)
  `LP_GATE_EDGES(u_port0, u_desc_hi)
  `LP_GATE_EDGES(u_port0, u_link_dq)
  `LP_GATE_EDGES(u_port0, u_link_pg)
  `LP_GATE_EDGES(u_port0, u_free)

  // Partition 1
  `LP_GATE_EDGES(u_port1, u_desc_lo)
  `LP_GATE_EDGES(u_port1, u_desc_hi)
  `LP_GATE_EDGES(u_port1, u_link_dq)
  `LP_GATE_EDGES(u_port1, u_link_pg)
  `LP_GATE_EDGES(u_port1, u_free)

  // Partition 2
  `LP_GATE_EDGES(u_port2, u_desc_lo)
  `LP_GATE_EDGES(u_port2, u_desc_hi)
  `LP_GATE_EDGES(u_port2, u_link_dq)
  `LP_GATE_EDGES(u_port2, u_link_pg)
  `LP_GATE_EDGES(u_port2, u_free)

  // Partition 3
  `LP_GATE_EDGES(u_port3, u_desc_lo)
  `LP_GATE_EDGES(u_port3, u_desc_hi)
  `LP_GATE_EDGES(u_port3, u_link_dq)
  `LP_GATE_EDGES(u_port3, u_link_pg)
  `LP_GATE_EDGES(u_port3, u_free)

`undef LP_GATE_EDGES

  // Judge the whole run
  final begin
    $display("gate-edges: %0d ports, %0d with edges, %0d edges, %0d without enable",
             lp_gate_edges_pkg::ports, lp_gate_edges_pkg::active_ports,
             lp_gate_edges_pkg::edges, lp_gate_edges_pkg::stray_edges);
    if (lp_gate_edges_pkg::edges == 0 || lp_gate_edges_pkg::stray_edges != 0) begin
      $display("GATE-EDGES FAIL");
      $error("gated memory clock check failed");
    end
    else
      $display("GATE-EDGES PASS");
  end
endmodule
