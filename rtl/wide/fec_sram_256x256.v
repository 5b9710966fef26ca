// 256 x 256 single-port SRAM, one bank word per access (the derivative's bank memory)

module fec_sram_256x256 (
    input              clk,
    input              enable,
    input              write,
    input  [7:0]   address,
    input  [255:0]   write_data,
    output [255:0]   read_data
);

    wire gated_clk;

    // Clock the macro only in cycles that access it
    ICGx1_ASAP7_75t_R u_clock_gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (1'b0),
        .GCLK (gated_clk)
    );

    fakeram7_256x256 u_macro (
        .clk     (gated_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
