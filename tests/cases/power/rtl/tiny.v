// Small level for the power breakdown's tests

module tiny (
    input  wire clk,
    input  wire data_in,
    output wire data_out,
    input  wire enable,
    input  wire read
);

    wire stage;
    wire read_data;

    tiny_unit u_unit (
        .clk     (clk),
        .enable  (enable),
        .data_in (data_in),
        .stage   (stage)
    );

    tiny_other u_other (
        .clk   (clk),
        .stage (stage),
        .hold  (data_out)
    );

    tiny_memory u_mem (
        .clk       (clk),
        .read      (data_out & read),
        .read_data (read_data)
    );

endmodule

module tiny_unit (
    input  wire clk,
    input  wire enable,
    input  wire data_in,
    output reg  stage
);

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk)
        stage <= data_in;

endmodule

module tiny_other (
    input  wire clk,
    input  wire stage,
    output reg  hold
);

    always @(posedge clk)
        hold <= stage;

endmodule

module tiny_memory (
    input  wire clk,
    input  wire read,
    output wire read_data
);

    tinyram_4x1 u_macro (
        .clk    (clk),
        .ce_in  (read),
        .rd_out (read_data)
    );

endmodule
