// Clock gate

module fec_clock_gate (
    input  clk,
    input  enable,
    input  reset,
    input  scan_en,
    output gated_clk
);

    // Open the gate during reset so that gated flops see the synchronous reset.
    wire open = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
