// Four-state reset check of fec_engine
`timescale 1ns/1ps

module xcheck_engine_tb;

    localparam real CLK_HALF_NS = 0.5;
    localparam int WINDOW_CYCLES = 400;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [127:0] in_data = 128'd0;
    logic in_valid = 1'b0;
    wire in_ready;
    wire [63:0] out_data;
    wire out_valid;
    logic out_ready = 1'b0;
    wire [9:0] mon_unsat;
    wire [10:0] mon_corrected;
    wire mon_valid;
    wire mon_ready;
    logic [1:0] norm_offset = 2'd0;
    logic [3:0] norm_scale = 4'd8;
    logic norm_valid = 1'b0;
    logic cfg_start = 1'b0;
    logic cfg_restart = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    fec_engine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_data       (in_data),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .mon_unsat     (mon_unsat),
        .mon_corrected (mon_corrected),
        .mon_valid     (mon_valid),
        .mon_ready     (mon_ready),
        .norm_offset   (norm_offset),
        .norm_scale    (norm_scale),
        .norm_valid    (norm_valid),
        .cfg_start     (cfg_start),
        .cfg_restart   (cfg_restart),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // run the clock from time 0
    initial
        forever #(CLK_HALF_NS) clk = ~clk;

    int clk_count = 0;
    int errors = 0;
    bit checking = 1'b0;

    always @(posedge clk)
        clk_count <= clk_count + 1;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("XCHECK FAIL: %s (clk cycle %0d, %0.3f ns)", message, clk_count, $realtime);
    endtask

    // check the control outputs in every cycle after the reset
    always @(negedge clk)
        if (checking) begin
            if ($isunknown(in_ready))
                fail("in_ready is unknown");
            if ($isunknown(out_valid))
                fail("out_valid is unknown");
            if ($isunknown(mon_valid))
                fail("mon_valid is unknown");
            if ($isunknown(mon_ready))
                fail("mon_ready is unknown");
        end

    // show the unknown start
    initial begin
        @(negedge clk);
        $display("xcheck: after the first clk edge in_ready %b, out_valid %b, mon_valid %b, mon_ready %b", in_ready,
                 out_valid, mon_valid, mon_ready);
    end

    int reset_clk = 32;
    int release_cycle = 0;

    initial begin
        if (!$value$plusargs("reset_clk=%d", reset_clk))
            reset_clk = 32;
        $display("xcheck: fec_engine from all-X, rst_n held for %0d cycles of clk", reset_clk);

        // hold the reset with the clock running
        while (clk_count < reset_clk)
            @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;
        release_cycle = clk_count;
        $display("xcheck: rst_n released at clk cycle %0d", clk_count);

        // register offset and scale once, as the top does before the first shift
        repeat (10)
            @(negedge clk);
        norm_valid = 1'b1;
        @(negedge clk);
        norm_valid = 1'b0;

        // watch the outputs to the end of the window
        while (clk_count < release_cycle + WINDOW_CYCLES)
            @(negedge clk);
        $display("xcheck: outputs watched for %0d cycles of clk after the reset", clk_count - release_cycle);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule
