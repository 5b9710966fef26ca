// Four-state reset check of canberra_fec
`timescale 1ns/1ps

module xcheck_top_tb;

    localparam real CLK_HALF_NS = 0.5;
    localparam real PCLK_HALF_NS = 5.0;
    localparam real PCLK_PHASE_NS = 0.37;
    localparam int WINDOW_CYCLES = 400;
    localparam int APB_WAIT_LIMIT = 100;
    localparam logic [31:0] ID_VALUE = 32'hCBFEC001;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic [127:0] llr_data = 128'd0;
    logic llr_valid = 1'b0;
    wire llr_ready;
    wire [31:0] dec_data;
    wire dec_valid;
    logic dec_ready = 1'b0;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'd0;
    logic [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [35:0] scan_in = 36'd0;
    wire [35:0] scan_out;

    canberra_fec dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .llr_data    (llr_data),
        .llr_valid   (llr_valid),
        .llr_ready   (llr_ready),
        .dec_data    (dec_data),
        .dec_valid   (dec_valid),
        .dec_ready   (dec_ready),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // run both clocks from time 0
    initial
        forever #(CLK_HALF_NS) clk = ~clk;

    initial begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_HALF_NS) pclk = ~pclk;
    end

    int clk_count = 0;
    int pclk_count = 0;
    int errors = 0;
    bit checking = 1'b0;

    always @(posedge clk)
        clk_count <= clk_count + 1;

    always @(posedge pclk)
        pclk_count <= pclk_count + 1;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("XCHECK FAIL: %s (clk cycle %0d, %0.3f ns)", message, clk_count, $realtime);
    endtask

    // check the control outputs in every cycle after the reset
    always @(negedge clk)
        if (checking) begin
            if ($isunknown(llr_ready))
                fail("llr_ready is unknown");
            if ($isunknown(dec_valid))
                fail("dec_valid is unknown");
        end

    always @(negedge pclk)
        if (checking) begin
            if ($isunknown(apb_pready))
                fail("apb_pready is unknown");
            if ($isunknown(apb_pslverr))
                fail("apb_pslverr is unknown");
        end

    // read one register once an access may begin
    task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic error);
        int waits;
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= 1'b0;
        apb_paddr <= address;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waits = 0;
        do begin
            @(posedge pclk);
            waits = waits + 1;
        end while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
        data = apb_prdata;
        error = apb_pslverr;
        if (apb_pready !== 1'b1)
            fail($sformatf("read of 0x%03h not complete after %0d cycles of pclk", address, APB_WAIT_LIMIT));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // show the unknown start
    initial begin
        @(negedge clk);
        $display("xcheck: after the first clk edge llr_ready %b, dec_valid %b, apb_pready %b, apb_pslverr %b",
                 llr_ready, dec_valid, apb_pready, apb_pslverr);
    end

    int reset_clk = 32;
    int release_cycle = 0;
    int reset_pclk = 8;
    logic [31:0] data;
    logic error;

    initial begin
        if (!$value$plusargs("reset_clk=%d", reset_clk))
            reset_clk = 32;
        if (!$value$plusargs("reset_pclk=%d", reset_pclk))
            reset_pclk = 8;
        $display("xcheck: canberra_fec from all-X, rst_n and presetn held for %0d cycles of clk and %0d of pclk",
                 reset_clk, reset_pclk);

        // hold both resets with the clocks running
        while (clk_count < reset_clk || pclk_count < reset_pclk)
            @(negedge clk);
        #(0.2);
        rst_n = 1'b1;
        presetn = 1'b1;
        checking = 1'b1;
        release_cycle = clk_count;
        $display("xcheck: resets released at clk cycle %0d, pclk cycle %0d", clk_count, pclk_count);

        // read ID and STATUS
        repeat (7)
            @(posedge pclk);
        read_register(12'h000, data, error);
        if ($isunknown({data, error}) || data !== ID_VALUE || error !== 1'b0)
            fail($sformatf("ID reads 0x%08h with pslverr %b, expected 0x%08h without", data, error, ID_VALUE));
        else
            $display("xcheck: ID read 0x%08h at clk cycle %0d", data, clk_count);
        read_register(12'h010, data, error);
        if ($isunknown({data, error}) || (data !== 32'h9 && data !== 32'h1) || error !== 1'b0)
            fail($sformatf("STATUS reads 0x%08h with pslverr %b, expected 0x00000009 or 0x00000001", data, error));
        else
            $display("xcheck: STATUS read 0x%08h at clk cycle %0d", data, clk_count);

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
