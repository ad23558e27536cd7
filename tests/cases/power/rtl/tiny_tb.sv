// Testbench of the small level

`timescale 1ns / 1ps

module tiny_tb;

  real period_ns;
  string test_name;
  logic clk = 0;
  logic data_in = 0;
  logic enable = 0;
  logic read = 0;
  wire data_out;
  int cycle = 0;

  tiny dut (
      .clk(clk),
      .data_in(data_in),
      .data_out(data_out),
      .enable(enable),
      .read(read)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // Busy for 400 cycles, then quiet
  always @(negedge clk) begin
    enable <= cycle < 400 ? cycle % 4 != 3 : 1'b0;
    data_in <= cycle < 400 ? cycle % 4 == 0 : data_in;
    read <= cycle < 400 ? cycle % 5 != 0 : 1'b0;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name != "silent") begin
      $display("[0] %s: start", test_name);
      repeat (200) @(posedge clk);
      $display("[%0d] %s: busy", cycle, test_name);
      repeat (300) @(posedge clk);
      $display("[%0d] %s: quiet", cycle, test_name);
    end
    #(1000 * period_ns - $realtime);
    if (test_name == "fail")
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
