// APB reset across a waiting histogram read
`timescale 1ns/1ps

module apb_cut_tb;

    localparam int HIST_READ_PCLK = 7;
    localparam int CONTROL_READ_PCLK = 40;
    localparam int CUT_PCLK = 2;
    localparam int RESET_PCLK = 8;
    localparam int RESET_CLK = 32;
    localparam int SETTLE_PCLK = 40;
    localparam int APB_WAIT_LIMIT = 1000;
    localparam int CYCLE_CAP = 200000;

    localparam real PCLK_PERIOD_NS = 10.0;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_FIXED_NORM = 12'h020;
    localparam logic [11:0] ADDRESS_HIST_SHIFTS = 12'h8F0;
    localparam logic [31:0] ID_VALUE = 32'hCBFEC001;
    localparam logic [31:0] FIXED_NORM_RESET = 32'h00000061;
    localparam logic [31:0] FIXED_NORM_WRITE = 32'h0000002B;
    localparam logic [31:0] FIXED_NORM_READ = 32'h00000023;

    // drive clocks and resets
    real period_ns = 0.909;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    // connect the design
    wire llr_ready;
    wire [31:0] dec_data;
    wire dec_valid;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'd0;
    logic [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [35:0] scan_out;

    canberra_fec dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .llr_data    (128'd0),
        .llr_valid   (1'b0),
        .llr_ready   (llr_ready),
        .dec_data    (dec_data),
        .dec_valid   (dec_valid),
        .dec_ready   (1'b1),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (36'd0),
        .scan_out    (scan_out)
    );

    fec_port_assertions u_assertions (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .llr_valid   (1'b0),
        .llr_ready   (llr_ready),
        .dec_valid   (dec_valid),
        .dec_ready   (1'b1),
        .dec_data    (dec_data),
        .apb_pready  (apb_pready),
        .apb_prdata  (apb_prdata),
        .apb_pslverr (apb_pslverr)
    );

    // hold the run settings
    string test_name = "read";
    int error_count = 0;

    // count cycles
    int cycle = 0;
    int pclk_count = 0;
    real pclk_edge_time = 0.0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_CAP) begin
            fail($sformatf("run exceeded the cap of %0d cycles", CYCLE_CAP));
            finish_run();
        end
    end

    always @(posedge pclk)
        pclk_count <= pclk_count + 1;

    always @(posedge pclk or negedge pclk)
        pclk_edge_time = $realtime;

    // run the core clock from +period_ns
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.909;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #2.137;
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end

    // report failures and end the run
    task automatic fail(input string message);
        error_count = error_count + 1;
        $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    endtask

    task automatic finish_run();
        $display("bench: test %s ended at cycle %0d with %0d errors", test_name, cycle, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endtask

    // Change a reset or start a transfer 0.3 periods after a clk edge and
    // clear of any pclk edge, so that the assertions and the design sample
    // it alike.
    task automatic wait_quiet_point();
        forever begin
            @(posedge clk);
            #(0.3 * period_ns);
            if ($realtime - pclk_edge_time > 0.05 && pclk_edge_time + PCLK_PERIOD_NS / 2.0 - $realtime > 0.05)
                break;
        end
    endtask

    task automatic wait_pclk(input int count);
        repeat (count)
            @(posedge pclk);
        #0.1;
    endtask

    // Drive the setup phase of a transfer now, between pclk edges, and
    // leave the rest to finish_transfer
    task automatic start_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 32'd0;
    endtask

    task automatic finish_transfer(input string name, output logic [31:0] read_data, output logic error);
        int waits;
        @(posedge pclk);
        #0.1;
        apb_penable = 1'b1;
        waits = 0;
        do begin
            @(posedge pclk);
            waits = waits + 1;
            if (waits > APB_WAIT_LIMIT) begin
                fail($sformatf("%s not complete after %0d cycles of pclk", name, APB_WAIT_LIMIT));
                finish_run();
            end
        end while (apb_pready !== 1'b1);
        read_data = apb_prdata;
        error = apb_pslverr;
        #0.1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input string name, output logic [31:0] read_data);
        logic error;
        wait_pclk(1);
        start_transfer(write, address, data);
        finish_transfer(name, read_data, error);
        if (error !== 1'b0)
            fail($sformatf("%s completed with pslverr %b", name, error));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        apb_access(1'b0, address, 32'd0, name, data);
        if (data !== expected)
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", name, address, data, expected));
    endtask

    // hold a reset for its minimum length in both clocks
    task automatic hold_reset();
        int clk_start;
        int pclk_start;
        clk_start = cycle;
        pclk_start = pclk_count;
        while (cycle - clk_start < RESET_CLK || pclk_count - pclk_start < RESET_PCLK)
            @(negedge clk);
        wait_quiet_point();
    endtask

    // Cut a histogram read with presetn and make one access at once after
    // it. The read waits for the clearing that follows the core reset
    // unless it starts late.
    task automatic cut_and_access(input bit write, input int read_pclk);
        string name;
        logic [31:0] data;
        logic error;
        if (write)
            name = $sformatf("write of FIXED_NORM after presetn, histogram read %0d pclk after rst_n", read_pclk);
        else
            name = $sformatf("read of ID after presetn, histogram read %0d pclk after rst_n", read_pclk);
        $display("bench: %s", name);

        // reset the core
        wait_quiet_point();
        rst_n = 1'b0;
        hold_reset();
        rst_n = 1'b1;
        $display("bench: rst_n released at cycle %0d", cycle);

        // start the histogram read
        wait_pclk(read_pclk);
        start_transfer(1'b0, ADDRESS_HIST_SHIFTS, 32'd0);
        wait_pclk(1);
        apb_penable = 1'b1;

        // cut it with presetn alone
        wait_pclk(CUT_PCLK - 1);
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        $display("bench: presetn asserted at cycle %0d", cycle);
        hold_reset();

        // start the access as presetn rises
        presetn = 1'b1;
        start_transfer(write, write ? ADDRESS_FIXED_NORM : ADDRESS_ID, FIXED_NORM_WRITE);
        $display("bench: presetn released at cycle %0d", cycle);
        finish_transfer(name, data, error);
        if (error !== 1'b0)
            fail($sformatf("%s completed with pslverr %b", name, error));
        if (!write && data !== ID_VALUE)
            fail($sformatf("%s: ID reads 0x%08h, expected 0x%08h", name, data, ID_VALUE));
        if (write)
            expect_read(ADDRESS_FIXED_NORM, FIXED_NORM_READ, {name, ", read back"});

        // check that the core is as it should be
        wait_pclk(SETTLE_PCLK);
        expect_read(ADDRESS_ID, ID_VALUE, {name, ", ID"});
        expect_read(ADDRESS_HIST_SHIFTS, 32'd0, {name, ", HIST_CORR[252]"});
        expect_read(ADDRESS_FIXED_NORM, write ? FIXED_NORM_READ : FIXED_NORM_RESET, {name, ", FIXED_NORM"});
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "read";
        $display("bench: test %s, clk period %0.3f ns, pclk period %0.3f ns", test_name, period_ns,
                 PCLK_PERIOD_NS);

        // release both resets and let the clearing end
        hold_reset();
        rst_n = 1'b1;
        presetn = 1'b1;
        wait_pclk(SETTLE_PCLK);
        expect_read(ADDRESS_ID, ID_VALUE, "ID after reset");

        if (test_name == "read") begin
            cut_and_access(1'b0, HIST_READ_PCLK);
        end
        else if (test_name == "write") begin
            cut_and_access(1'b1, HIST_READ_PCLK);
        end
        else if (test_name == "control") begin
            cut_and_access(1'b0, CONTROL_READ_PCLK);
            cut_and_access(1'b1, CONTROL_READ_PCLK);
        end
        else begin
            fail({"unknown test ", test_name});
        end
        finish_run();
    end

endmodule
