// Restart against offered decision words
`timescale 1ns/1ps

module restart_word_tb;

    localparam int FRAME_WORDS = 192;
    localparam int OUTPUT_FRAME_WORDS = 168;
    localparam int CHAIN_WORDS = 42;
    localparam int MAX_WORDS = 4096;
    localparam int OLD_FRAMES = 6;
    localparam int CUT_WORDS = 6;
    localparam int NEW_FRAMES = 7;
    localparam int NEW_WORDS = (NEW_FRAMES - 4) * OUTPUT_FRAME_WORDS;
    localparam int TRIALS = 11;
    localparam int START_CYCLES = 400;
    localparam int STALL_CYCLES = 8000;
    localparam int STUCK_CYCLES = 1000;
    localparam int DRAIN_CYCLES = 300;
    localparam int QUIET_CYCLES = 1000;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int CYCLE_CAP = 500000;
    localparam int APB_WAIT_LIMIT = 1000;
    localparam int POLL_LIMIT = 500;

    // The restart reaches the core about this long after the setup phase of
    // its write begins: two cycles of pclk, the request synchronizer and the
    // register write.
    localparam real RESTART_LEAD_PCLK = 2.0;
    localparam int RESTART_LEAD_CLK = 4;

    // Aim the restart this many cycles after the last word of frame 5, early
    // in the retirement of position 0. The ready run's trials spread it over
    // the next pclk period.
    localparam int RESTART_OFFSET = 462;

    // Spread the boundary run's restarts from 440 to 620 cycles after the
    // last word of frame 5, one trial a point. The input of each point starts
    // a different number of cycles after a pclk edge, because the write can
    // only move in steps of one pclk period.
    localparam int BOUNDARY_FIRST = 440;
    localparam int BOUNDARY_LAST = 620;
    localparam int BOUNDARY_POINTS = 46;
    localparam int BOUNDARY_PHASES = 11;

    localparam real PCLK_PERIOD_NS = 10.0;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_RESTART = 12'h00C;
    localparam logic [11:0] ADDRESS_STATUS = 12'h010;
    localparam logic [31:0] ID_VALUE = 32'hCBFEC001;
    localparam int STATUS_RESTART_PENDING = 2;

    localparam logic [127:0] EMPTY_LLR = {4{32'hDEADBEEF}};
    localparam logic [31:0] EMPTY_WORD = 32'hDEADBEEF;

    // drive clocks and resets
    real period_ns = 0.909;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    // connect the design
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
        .llr_valid   (llr_valid),
        .llr_ready   (llr_ready),
        .dec_valid   (dec_valid),
        .dec_ready   (dec_ready),
        .dec_data    (dec_data),
        .apb_pready  (apb_pready),
        .apb_prdata  (apb_prdata),
        .apb_pslverr (apb_pslverr)
    );

    // hold the run settings
    string test_name = "ready";
    string old_case = "";
    int release_cycle = 0;
    int error_count = 0;

    // count cycles and watch for progress
    int cycle = 0;
    int pclk_count = 0;
    int last_progress_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: no input word, decoded word or APB completion for %0d cycles",
                           WATCHDOG_CYCLES));
            finish_run();
        end
        if (cycle > CYCLE_CAP) begin
            fail($sformatf("run exceeded the cap of %0d cycles", CYCLE_CAP));
            finish_run();
        end
    end

    always @(posedge pclk)
        pclk_count <= pclk_count + 1;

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

    // read the vectors
    logic [31:0] meta [0:15];
    logic [127:0] old_llr [0:MAX_WORDS-1];
    logic [31:0] old_dec [0:MAX_WORDS-1];
    logic [127:0] new_llr [0:MAX_WORDS-1];
    logic [31:0] new_dec [0:MAX_WORDS-1];
    int old_llr_count = 0;
    int old_dec_count = 0;

    task automatic read_meta(input string folder, input int line_llr, input int line_dec, output int llr_count,
                             output int dec_count);
        for (int i = 0; i < 16; i++)
            meta[i] = EMPTY_WORD;
        $readmemh({folder, "/meta.hex"}, meta);
        if (meta[15] === EMPTY_WORD) begin
            fail({"cannot read ", folder, "/meta.hex"});
            finish_run();
        end
        llr_count = meta[line_llr];
        dec_count = meta[line_dec];
        if (llr_count <= 0 || llr_count > MAX_WORDS || dec_count <= 0 || dec_count > MAX_WORDS) begin
            fail($sformatf("%s/meta.hex gives %0d input and %0d decoded words", folder, llr_count, dec_count));
            finish_run();
        end
    endtask

    task automatic load_vectors();
        int new_llr_count;
        int new_dec_count;

        // load the old chain
        read_meta(old_case, 0, 1, old_llr_count, old_dec_count);
        old_llr[old_llr_count - 1] = EMPTY_LLR;
        old_dec[old_dec_count - 1] = EMPTY_WORD;
        $readmemh({old_case, "/s0_llr.hex"}, old_llr, 0, old_llr_count - 1);
        $readmemh({old_case, "/s0_dec.hex"}, old_dec, 0, old_dec_count - 1);
        if (old_llr[old_llr_count - 1] === EMPTY_LLR || old_dec[old_dec_count - 1] === EMPTY_WORD)
            fail({"the files of stream 0 in ", old_case, " are missing or short"});

        // load the new chain
        read_meta("tests/cases/restart", 2, 3, new_llr_count, new_dec_count);
        if (new_llr_count < NEW_FRAMES * FRAME_WORDS || new_dec_count < NEW_WORDS)
            fail($sformatf("stream 1 of the restart case is shorter than %0d frames", NEW_FRAMES));
        new_llr[new_llr_count - 1] = EMPTY_LLR;
        new_dec[new_dec_count - 1] = EMPTY_WORD;
        $readmemh("tests/cases/restart/s1_llr.hex", new_llr, 0, new_llr_count - 1);
        $readmemh("tests/cases/restart/s1_dec.hex", new_dec, 0, new_dec_count - 1);
        if (new_llr[new_llr_count - 1] === EMPTY_LLR || new_dec[new_dec_count - 1] === EMPTY_WORD)
            fail("the files of stream 1 in tests/cases/restart are missing or short");
        if (error_count > 0)
            finish_run();
        $display("bench: old chain from %s, %0d input words; new chain from tests/cases/restart stream 1",
                 old_case, old_llr_count);
    endtask

    // offer LLR words
    bit source_new = 1'b0;
    int source_index = 0;
    int source_limit = 0;
    int last_accept_cycle = 0;
    real old_frames_end_ns = 0.0;
    bit offer;

    always @(posedge clk) begin
        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
            source_index = source_index + 1;
            last_accept_cycle = cycle;
            last_progress_cycle = cycle;
            if (!source_new && source_index == OLD_FRAMES * FRAME_WORDS)
                old_frames_end_ns = $realtime;
        end
        offer = source_index < source_limit;
        llr_valid <= offer;
        llr_data <= !offer ? 128'd0 : source_new ? new_llr[source_index] : old_llr[source_index];
    end

    // take decoded words
    logic [31:0] taken [0:MAX_WORDS-1];
    int taken_count = 0;

    always @(posedge clk) begin
        if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
            if (taken_count < MAX_WORDS)
                taken[taken_count] = dec_data;
            taken_count = taken_count + 1;
            last_progress_cycle = cycle;
        end
    end

    // drive one APB transfer
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data);
        int waits;
        string kind;
        kind = write ? "write" : "read";
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= write_data;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waits = 0;
        do begin
            @(posedge pclk);
            waits = waits + 1;
            if (waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB %s of 0x%03h not complete after %0d cycles of pclk", kind, address,
                               APB_WAIT_LIMIT));
                finish_run();
            end
        end while (apb_pready !== 1'b1);
        read_data = apb_prdata;
        if (apb_pslverr !== 1'b0)
            fail($sformatf("APB %s of 0x%03h completed with pslverr %b", kind, address, apb_pslverr));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        last_progress_cycle = cycle;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_transfer(1'b0, address, 32'd0, data);
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        apb_transfer(1'b1, address, data, ignored);
    endtask

    // Change a reset 0.3 periods after a clk edge and clear of any pclk edge,
    // so that the assertions and the design sample it alike.
    real pclk_edge_time = 0.0;

    always @(posedge pclk or negedge pclk)
        pclk_edge_time = $realtime;

    task automatic wait_quiet_point();
        forever begin
            @(posedge clk);
            #(0.3 * period_ns);
            if ($realtime - pclk_edge_time > 0.05 && pclk_edge_time + PCLK_PERIOD_NS / 2.0 - $realtime > 0.05)
                break;
        end
    endtask

    // release both resets after their minimum lengths
    task automatic reset_both();
        while (cycle < 32 || pclk_count < 8)
            @(negedge clk);
        wait_quiet_point();
        rst_n = 1'b1;
        presetn = 1'b1;
        release_cycle = cycle;
        repeat (8)
            @(posedge pclk);
        $display("bench: resets released, clk period %0.3f ns, pclk period %0.3f ns", period_ns, PCLK_PERIOD_NS);
    endtask

    task automatic wait_source_done();
        while (source_index < source_limit)
            @(negedge clk);
    endtask

    // Write RESTART and find how many old-chain words may still leave: those
    // taken so far and one that the port offers at the end of the write.
    int old_words = 0;

    task automatic write_restart(input bit frame_open);
        logic [31:0] status;
        string offered;
        apb_write(ADDRESS_RESTART, 32'h00000001);
        @(negedge clk);
        old_words = taken_count + (dec_valid === 1'b1 ? 1 : 0);
        offered = dec_valid === 1'b1 ? "one more offered" : "none offered";
        $display("bench: RESTART written by cycle %0d, %0d old-chain words taken and %s", cycle, taken_count,
                 offered);
        if (frame_open) begin
            apb_read(ADDRESS_STATUS, status);
            if (status[STATUS_RESTART_PENDING] !== 1'b1)
                fail($sformatf("STATUS.RESTART_PENDING low with the cut frame open (STATUS 0x%08h)", status));
        end
    endtask

    task automatic wait_restart_done();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            apb_read(ADDRESS_STATUS, status);
            polls = polls + 1;
        end while (status[STATUS_RESTART_PENDING] !== 1'b0 && polls < POLL_LIMIT);
        if (status[STATUS_RESTART_PENDING] !== 1'b0) begin
            fail($sformatf("STATUS.RESTART_PENDING still high after %0d reads", POLL_LIMIT));
            finish_run();
        end
        $display("bench: restart complete by cycle %0d", cycle);
    endtask

    // offer the new chain and wait for its decoded words
    task automatic run_new_chain();
        source_new = 1'b1;
        source_index = 0;
        source_limit = NEW_FRAMES * FRAME_WORDS;
        wait_source_done();
        while (taken_count < old_words + NEW_WORDS)
            @(negedge clk);
        repeat (QUIET_CYCLES)
            @(negedge clk);
    endtask

    // compare the output with the old words and then the new chain
    task automatic check_output(input string name);
        logic [31:0] expected;
        int index;
        int wrong;
        wrong = 0;
        for (int i = 0; i < taken_count && i < MAX_WORDS; i++) begin
            index = i - old_words;
            expected = index < 0 ? old_dec[i] : index < NEW_WORDS ? new_dec[index] : EMPTY_WORD;
            if (index < NEW_WORDS && taken[i] === expected)
                continue;
            wrong = wrong + 1;
            if (wrong > 1)
                continue;
            if (index < 0)
                fail($sformatf("%s: old chain: decoded word %0d is 0x%08h, expected 0x%08h", name, i, taken[i],
                               expected));
            else if (index >= NEW_WORDS)
                fail($sformatf("%s: new chain: decoded word %0d is 0x%08h, after the %0d expected words", name, index,
                               taken[i], NEW_WORDS));
            else
                fail($sformatf("%s: new chain: decoded word %0d (frame %0d, chain %0d, word %0d) is 0x%08h, expected 0x%08h",
                               name, index, index / OUTPUT_FRAME_WORDS, index % OUTPUT_FRAME_WORDS / CHAIN_WORDS,
                               index % CHAIN_WORDS, taken[i], expected));
        end
        if (taken_count != old_words + NEW_WORDS)
            fail($sformatf("%s: %0d decoded words taken, expected %0d of the old chain and %0d of the new", name,
                           taken_count, old_words, NEW_WORDS));
        if (wrong > 1)
            fail($sformatf("%s: %0d of %0d decoded words differ", name, wrong, taken_count));
        $display("bench: %s: %0d old-chain and %0d new-chain words taken, %0d differ", name, old_words,
                 taken_count - old_words, wrong);
    endtask

    // reset the core alone for its minimum length
    task automatic reset_core();
        int clk_start;
        int pclk_start;
        wait_quiet_point();
        rst_n = 1'b0;
        clk_start = cycle;
        pclk_start = pclk_count;
        while (cycle - clk_start < 32 || pclk_count - pclk_start < 8)
            @(negedge clk);
        wait_quiet_point();
        rst_n = 1'b1;
        release_cycle = cycle;
        pclk_start = pclk_count;
        while (pclk_count - pclk_start < 7)
            @(posedge pclk);
    endtask

    // Restart with the output always ready, in the retirement of position 0
    // with frame 6 open (ready) or at the frame boundary after frame 5
    // (boundary). The ready run starts the input of each trial one cycle
    // later against pclk, so that the trials together bring the restart to
    // the reorder across a span of one pclk period, which holds cycles in
    // which all four engines offer a word.
    task automatic run_ready(input bit boundary);
        string name;
        int trials;
        int offset;
        int delay;
        int target_cycle;
        int lead_cycles;
        dec_ready = 1'b1;
        trials = boundary ? BOUNDARY_POINTS : TRIALS;
        lead_cycles = int'($ceil(RESTART_LEAD_PCLK * PCLK_PERIOD_NS / period_ns)) + RESTART_LEAD_CLK;
        for (int trial = 0; trial < trials; trial++) begin
            if (boundary) begin
                offset = BOUNDARY_FIRST + trial * (BOUNDARY_LAST - BOUNDARY_FIRST) / (BOUNDARY_POINTS - 1);
                delay = trial % BOUNDARY_PHASES + 1;
                name = $sformatf("point %0d", trial);
            end else begin
                offset = RESTART_OFFSET;
                delay = trial + 1;
                name = $sformatf("trial %0d", trial);
            end
            source_limit = 0;
            reset_core();
            source_new = 1'b0;
            source_index = 0;
            taken_count = 0;

            // offer frames 0 to 5, and the start of frame 6 unless at the boundary
            while (cycle < release_cycle + START_CYCLES)
                @(negedge clk);
            @(posedge pclk);
            repeat (delay)
                @(negedge clk);
            source_limit = OLD_FRAMES * FRAME_WORDS + (boundary ? 0 : CUT_WORDS);
            wait_source_done();
            target_cycle = cycle - int'(($realtime - old_frames_end_ns) / period_ns) + offset;

            // launch the write so that the core takes it near the offset
            while (cycle < target_cycle - lead_cycles)
                @(negedge clk);
            write_restart(!boundary);

            // finish the cut frame, then run the new chain
            source_limit = (OLD_FRAMES + (boundary ? 0 : 1)) * FRAME_WORDS;
            wait_source_done();
            wait_restart_done();
            run_new_chain();
`ifdef RESTART_WORD_WITNESS
            check_witness(name, trial + 1);
`endif
            check_output(name);
        end
`ifdef RESTART_WORD_WITNESS
        if (boundary) begin
            if (full_pulses == 0)
                fail($sformatf("no point had all four engines offering at the restart pulse, span %0d to %0d cycles",
                               first_offset, last_offset));
            $display("bench: witness: %0d of %0d points had all four engines offering at the restart pulse, span %0d to %0d cycles",
                     full_pulses, trials, first_offset, last_offset);
        end else begin
            if (full_offers == 0)
                fail($sformatf("no trial restarted with all four engines offering, span %0d to %0d cycles",
                               first_offset, last_offset));
            $display("bench: witness: %0d of %0d trials restarted with all four engines offering, span %0d to %0d cycles",
                     full_offers, trials, first_offset, last_offset);
        end
`endif
    endtask

    // Restart at a frame boundary with the output stalled and every buffer
    // full
    task automatic run_stalled();
        int start_cycle;
        dec_ready = 1'b0;
        source_limit = old_llr_count;
        start_cycle = cycle;
        while (cycle - start_cycle < STALL_CYCLES)
            @(negedge clk);

        // check that the input has stopped at a frame boundary
        if (cycle - last_accept_cycle < STUCK_CYCLES)
            fail($sformatf("input still taken in cycle %0d, %0d cycles into the stall", last_accept_cycle,
                           last_accept_cycle - start_cycle));
        if (source_index % FRAME_WORDS != 0)
            fail($sformatf("input stopped at word %0d of frame %0d", source_index % FRAME_WORDS,
                           source_index / FRAME_WORDS));
        if (dec_valid !== 1'b1)
            fail("no decoded word offered after the stall");
        $display("bench: %0d frames taken, the last word in cycle %0d", source_index / FRAME_WORDS,
                 last_accept_cycle);

        // withdraw the input and restart
        source_limit = source_index;
        @(negedge clk);
        write_restart(1'b0);
        wait_restart_done();

        // take the offered word, then run the new chain
        dec_ready = 1'b1;
        repeat (DRAIN_CYCLES)
            @(negedge clk);
        run_new_chain();
`ifdef RESTART_WORD_WITNESS
        check_witness("stalled", 1);
        if (full_offers == 0)
            fail("the restart came with fewer than four engines offering");
`endif
        check_output("stalled");
    endtask

`ifdef RESTART_WORD_WITNESS
    // check from inside which engines offered a word as the restart began
    int full_offers = 0;
    int full_pulses = 0;
    int first_offset = 0;
    int last_offset = 0;

    task automatic check_witness(input string name, input int restarts);
        int offset;
        if (dut.u_restart_word_witness.restarts != restarts) begin
            fail($sformatf("%s: %0d restarts seen at the reorder, expected %0d", name,
                           dut.u_restart_word_witness.restarts, restarts));
            return;
        end
        if (dut.u_restart_word_witness.offering == 4'b1111)
            full_offers = full_offers + 1;
        if (dut.u_restart_word_witness.pulse_offering == 4'b1111)
            full_pulses = full_pulses + 1;
        if (test_name == "stalled") begin
            $display("bench: %s: witness: engines offering %b as the restart reached the reorder", name,
                     dut.u_restart_word_witness.offering);
            return;
        end
        if (test_name == "boundary")
            offset = int'((dut.u_restart_word_witness.pulse_ns - old_frames_end_ns) / period_ns);
        else
            offset = int'((dut.u_restart_word_witness.restart_ns - old_frames_end_ns) / period_ns);
        if (restarts == 1 || offset < first_offset)
            first_offset = offset;
        if (restarts == 1 || offset > last_offset)
            last_offset = offset;
        if (test_name == "boundary") begin
            $display("bench: %s: witness: restart pulse %0d cycles after frame %0d, engines offering %b", name, offset,
                     OLD_FRAMES - 1, dut.u_restart_word_witness.pulse_offering);
            return;
        end
        $display("bench: %s: witness: restart at the reorder %0d cycles after frame %0d, engines offering %b", name,
                 offset, OLD_FRAMES - 1, dut.u_restart_word_witness.offering);
    endtask
`endif

    initial begin
        logic [31:0] id;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "ready";
        old_case = test_name == "stalled" ? "tests/cases/workload" : "tests/cases/restart";
        $display("bench: test %s, clk period %0.3f ns", test_name, period_ns);
        if (test_name != "ready" && test_name != "boundary" && test_name != "stalled") begin
            fail({"unknown test ", test_name});
            finish_run();
        end
        load_vectors();
        reset_both();
        apb_read(ADDRESS_ID, id);
        if (id !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_VALUE));
        if (test_name == "stalled")
            run_stalled();
        else
            run_ready(test_name == "boundary");
        finish_run();
    end

endmodule

// Engine offers at each restart
`ifdef RESTART_WORD_WITNESS
module restart_word_witness (
    input       clk,
    input [3:0] out_valid,
    input       restart_hold,
    input       restart_pulse
);

    int restarts = 0;
    logic [3:0] offering = 4'd0;
    real restart_ns = 0.0;
    logic held = 1'b0;
    logic [3:0] pulse_offering = 4'd0;
    real pulse_ns = 0.0;
    logic pulsed = 1'b0;

    always @(posedge clk) begin
        held <= restart_hold === 1'b1;
        if (restart_hold === 1'b1 && !held) begin
            restarts <= restarts + 1;
            offering <= out_valid;
            restart_ns = $realtime;
        end
    end

    always @(posedge clk) begin
        pulsed <= restart_pulse === 1'b1;
        if (restart_pulse === 1'b1 && !pulsed) begin
            pulse_offering <= out_valid;
            pulse_ns = $realtime;
        end
    end

endmodule

bind canberra_fec restart_word_witness u_restart_word_witness (
    .clk           (clk),
    .out_valid     (out_valid),
    .restart_hold  (restart_hold),
    .restart_pulse (cfg_restart)
);
`endif
