// 64 x 64 register file, one read and one write port

module fec_regfile_64x64 (
    input         clk,
    input         read,
    input  [5:0]  read_address,
    output [63:0] read_data,
    input         write,
    input  [5:0]  write_address,
    input  [63:0] write_data
);

    wire read_clk;
    wire write_clk;

    // Clock each port only in cycles that use it
    ICGx1_ASAP7_75t_R u_read_gate (
        .CLK  (clk),
        .ENA  (read),
        .SE   (1'b0),
        .GCLK (read_clk)
    );

    ICGx1_ASAP7_75t_R u_write_gate (
        .CLK  (clk),
        .ENA  (write),
        .SE   (1'b0),
        .GCLK (write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
