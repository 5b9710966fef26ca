// 256 x 32 single-port SRAM

module fec_sram_256x32 (
    input              clk,
    input              enable,
    input              write,
    input  [7:0]   address,
    input  [31:0]   write_data,
    output [31:0]   read_data
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
