// Reset synchronizer

module fec_reset_sync (
    input  clk,
    input  reset_n_in,
    input  test_mode,
    output reset_n_out
);

    wire synced;

    fec_sync u_sync (
        .clk (clk),
        .d   (reset_n_in),
        .q   (synced)
    );

    // Bypass in test mode so that the tester drives reset directly
    assign reset_n_out = test_mode ? reset_n_in : synced;

endmodule
