// Reset synchronizer

module fec_reset_sync (
    input  clk,
    input  reset_n_in,
    input  test_mode,
    output reset_n_out,
    output port_enable
);

    reg stage1;
    reg stage2;
    reg distribution;

    // Synchronize, bypassing the first stage in test mode so that the tester drives reset
    always @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= test_mode ? reset_n_in : stage1;
    end

    // Register the reset once more for its fanout
    always @(posedge clk) begin
        distribution <= stage2;
    end

    assign reset_n_out = distribution;

    // Close the ports a cycle before the logic enters reset, and open them once it has left
    assign port_enable = stage2 & distribution;

endmodule
