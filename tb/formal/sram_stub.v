// Memory wrapper as a black box

(* blackbox *)
module fec_sram_256x128 (
    input          clk,
    input          enable,
    input          write,
    input    [7:0] address,
    input  [127:0] write_data,
    output [127:0] read_data
);
endmodule
