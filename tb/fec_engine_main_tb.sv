// fec_engine main bench
`timescale 1ns/1ps

module fec_engine_main_tb;

    localparam int POSITION_WORDS = 48;
    localparam int RETIRED_WORDS = 21;
    localparam int MAX_POSITIONS = 160;
    localparam int MAX_INPUT = MAX_POSITIONS * POSITION_WORDS;
    localparam int MAX_OUTPUT = MAX_POSITIONS * RETIRED_WORDS;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int CYCLE_CAP = 200000;
    localparam int ERROR_LIMIT = 20;
    localparam int RESET_CYCLES = 32;
    localparam int REFUSAL_LIMIT = 24;

    // Outputs answer a registered input two edges after it is driven, so
    // the rules on mon_ready apply from the fourth edge after a start or a
    // restart, and the outputs are checked from the third edge of reset.
    localparam int INPUT_LATENCY = 3;

    // Space offers and grants as the stager and the reorder do for one of
    // the four engines in the top's workload.
    localparam int SHARE_OFFER_SPACING = 6;
    localparam int SHARE_GRANT_SPACING = 4;

    localparam int OFFER_ALWAYS = 0;
    localparam int OFFER_GAPS = 1;
    localparam int OFFER_SHARE = 2;
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STRETCHES = 2;
    localparam int READY_NEVER = 3;
    localparam int READY_SHARE = 4;
    localparam int NORM_EARLY = 0;
    localparam int NORM_ANYTIME = 1;
    localparam int NORM_LATE = 2;
    localparam int NORM_MIXED = 3;
    localparam int CUT_NONE = 0;
    localparam int CUT_RESTART = 1;
    localparam int CUT_RESET = 2;

    // Fill arrays with these before each read of a vector file, so that a
    // missing or short file shows as a line still holding them.
    localparam logic [127:0] EMPTY_INPUT = {4{32'hDEADBEEF}};
    localparam logic [63:0] EMPTY_OUTPUT = {2{32'hDEADBEEF}};
    localparam logic [31:0] EMPTY_WORD = 32'hDEADBEEF;
    localparam logic [11:0] EMPTY_COUNT = 12'hFFF;
    localparam logic [7:0] EMPTY_NORM = 8'hFF;

    // drive the clock
    real period_ns = 1.0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    // connect the design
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
    logic [3:0] norm_scale = 4'd0;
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

    // hold the run settings
    string test_name = "engine_workload";
    string inject = "none";
    string case_dir = "";
    string offer_name = "";
    int seed = 1;
    int error_count = 0;
    int offer_mode = OFFER_ALWAYS;
    int ready_mode = READY_ALWAYS;
    int norm_mode = NORM_EARLY;
    int cut_mode = CUT_NONE;
    int start_delay_limit = 0;

    // hold the vectors
    logic [31:0] meta [0:15];
    logic [127:0] chain_input [0:1][0:MAX_INPUT-1];
    logic [63:0] chain_output [0:1][0:MAX_OUTPUT-1];
    logic [7:0] chain_norm [0:1][0:MAX_POSITIONS-1];
    logic [11:0] chain_unsat [0:1][0:MAX_POSITIONS-1];
    logic [11:0] chain_corrected [0:1][0:MAX_POSITIONS-1];
    int input_count [0:1];
    int output_count [0:1];
    int shift_count [0:1];
    int chain_total = 1;
    int cut_shift = 0;

    // draw random numbers, one generator for each process
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    function automatic int pick(input logic [31:0] value, input int low, input int high);
        return low + int'(value % (high - low + 1));
    endfunction

    logic [31:0] source_random = 32'h1;
    logic [31:0] sink_random = 32'h2;
    logic [31:0] norm_random = 32'h3;
    logic [31:0] start_random = 32'h4;
    logic [31:0] main_random = 32'h5;

    // report failures and end the run
    int cycle = 0;

    task automatic fail(input string message);
        error_count = error_count + 1;
        $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
        if (error_count >= ERROR_LIMIT) begin
            $display("bench: error limit reached");
            finish_run();
        end
    endtask

    task automatic finish_run();
        $display("bench: test %s seed %0d ended at cycle %0d with %0d errors", test_name, seed, cycle, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endtask

    // run the clock from +period_ns
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // track the chain that the engine works on
    int chain = 0;
    bit chain_active = 1'b0;
    int starts = 0;
    int reported = 0;
    int taken = 0;
    int decided = 0;
    int decided_chain = 0;
    int last_start_cycle = 0;
    bit norm_since_start = 1'b0;
    int last_progress_cycle = 0;

    // drive and check the ports
    int reset_age = 0;
    bit held_before = 1'b0;
    logic [63:0] held_data = 64'd0;
    int restart_cycle = -1;
    int cut_cycle = 0;
    bit restart_quiet = 1'b0;
    bit offer_in_burst = 1'b0;
    int offer_left = 0;
    bit sink_phase = 1'b1;
    int sink_left = 0;
    int ready_seen_cycle = -1;
    int start_wait = 0;
    int norm_due = -1;
    int decoy_due = -1;
    bit norm_wait_late = 1'b0;
    int norm_for = 0;
    int norm_real_cycle = -1;
    bit forced_ready_done = 1'b0;
    int first_taken_cycle = -1;
    int start_cycle [0:MAX_POSITIONS-1];

    // Judge no output until the first reset has been low for RESET_CYCLES
    // or has been released. A netlist starts from any state, and its outputs
    // mean nothing before the reset has reached every register. Later resets
    // are judged from their third edge.
    bit reset_acted = 1'b0;
    int refused = 0;
    int last_report_cycle = 0;

    // Injections replace what one check sees with a bad value, once, so
    // that each check can be shown to fail.
    logic checked_out_ready;
    logic checked_in_ready;
    logic checked_mon_ready;
    logic checked_mon_valid;
    logic checked_out_valid;
    int checked_decided;

    function automatic bit shift_retires(input int n);
        return n >= 4;
    endfunction

    // plan the norm pulse for the shift after the one just started
    task automatic plan_norm(input int shift);
        int kind;
        norm_for = shift;
        norm_due = -1;
        decoy_due = -1;
        norm_wait_late = 1'b0;
        norm_real_cycle = -1;
        if (shift >= shift_count[chain])
            return;
        norm_random = next_random(norm_random);
        kind = norm_mode == NORM_MIXED ? pick(norm_random, 0, 2) : norm_mode;
        norm_random = next_random(norm_random);
        if (kind == NORM_EARLY)
            norm_due = cycle + pick(norm_random, 2, 40);
        else if (kind == NORM_ANYTIME)
            norm_due = cycle + pick(norm_random, 2, 700);
        else
            norm_wait_late = 1'b1;
        norm_random = next_random(norm_random);
        if (norm_mode == NORM_MIXED) begin
            if (norm_random[3:2] != 2'd0)
                decoy_due = cycle + pick(norm_random, 2, 12);
            if (norm_due >= 0 && norm_due <= decoy_due + 1)
                norm_due = decoy_due + 2;
        end
    endtask

    // start bookkeeping for a chain
    task automatic begin_chain(input int index);
        chain = index;
        chain_active = 1'b1;
        starts = 0;
        reported = 0;
        taken = 0;
        refused = 0;
        norm_since_start = 1'b0;
        last_start_cycle = cycle;
        ready_seen_cycle = -1;
        plan_norm(0);
        $display("bench: chain %0d begins at cycle %0d, %0d positions", index, cycle, shift_count[index]);
    endtask

    always @(posedge clk) begin
        logic take_in;
        logic take_out;
        logic ready_rules;
        logic [63:0] expected_word;
        logic [11:0] expected_unsat;
        logic [11:0] expected_corrected;
        int next_limit;
        int shift;
        bit drive_start;

        cycle = cycle + 1;
        if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: no word taken, decision or count for %0d cycles", WATCHDOG_CYCLES));
            finish_run();
        end
        if (cycle > (inject == "cycle_cap" ? 2000 : CYCLE_CAP)) begin
            fail($sformatf("run exceeded the cap of %0d cycles", inject == "cycle_cap" ? 2000 : CYCLE_CAP));
            finish_run();
        end

        // count the cycles of reset
        if (rst_n === 1'b0)
            reset_age = reset_age + 1;
        else
            reset_age = 0;
        if (reset_age >= RESET_CYCLES || rst_n === 1'b1)
            reset_acted = 1'b1;

        // apply the injections to what the checks see
        checked_out_ready = out_ready;
        checked_in_ready = in_ready;
        checked_mon_ready = mon_ready;
        checked_mon_valid = mon_valid;
        checked_out_valid = out_valid;
        checked_decided = decided;
        if (inject == "hold" && decided == 30 && out_valid === 1'b1 && out_ready === 1'b1)
            checked_out_ready = 1'b0;
        if (inject == "in_ready_full" && !forced_ready_done && chain_active && starts == 2
            && taken == 3 * POSITION_WORDS && cycle - last_start_cycle > 20) begin
            checked_in_ready = 1'b1;
            forced_ready_done = 1'b1;
        end
        if (inject == "mon_valid_extra" && !forced_ready_done && chain_active && starts == 3 && reported == 3
            && cycle - last_report_cycle == 5) begin
            checked_mon_valid = 1'b1;
            forced_ready_done = 1'b1;
        end
        if (inject == "reset_outputs" && !forced_ready_done && reset_acted && reset_age >= INPUT_LATENCY) begin
            checked_in_ready = 1'b1;
            forced_ready_done = 1'b1;
        end
        if (inject == "mon_valid_reset" && reset_age == RESET_CYCLES)
            checked_mon_valid = 1'b1;
        if (inject == "restart_quiet" && !forced_ready_done && restart_quiet && !held_before
            && cycle - cut_cycle == 20) begin
            checked_out_valid = 1'b1;
            forced_ready_done = 1'b1;
        end
        if (inject == "refusal" && chain_active && starts == 0 && taken % 2 == 1)
            checked_in_ready = 1'b0;
        if (inject == "counts_words" && reported == 5)
            checked_decided = decided - 1;

        // check the outputs in reset
        if (reset_acted && reset_age >= INPUT_LATENCY) begin
            if (checked_in_ready !== 1'b0)
                fail("in_ready high in reset");
            if (out_valid !== 1'b0 || mon_valid !== 1'b0 || mon_ready !== 1'b0)
                fail($sformatf("out_valid %b, mon_valid %b or mon_ready %b high in reset", out_valid, mon_valid,
                               mon_ready));
        end

        // check that an offered decision word holds
        if (held_before && reset_age == 0 && (checked_out_valid !== 1'b1 || out_data !== held_data))
            fail($sformatf("out_valid fell or out_data changed before out_ready (0x%016h to 0x%016h, valid %b)",
                           held_data, out_data, checked_out_valid));
        if (restart_quiet && checked_out_valid === 1'b1 && !held_before)
            fail("old-chain word offered after the restart");
        held_before = checked_out_valid === 1'b1 && checked_out_ready !== 1'b1 && reset_age == 0;
        held_data = out_data;

        // keep in_ready low once the next position is complete
        next_limit = (starts + 1) * POSITION_WORDS;
        if (chain_active && starts < shift_count[chain] && taken >= next_limit && reset_age == 0
            && restart_cycle < 0 && checked_in_ready === 1'b1)
            fail($sformatf("in_ready high with position %0d complete and shift %0d not started", starts, starts));

        // count the words of position 0 refused before the first start
        if (chain_active && starts == 0 && reset_age == 0 && restart_cycle < 0 && in_valid === 1'b1
            && checked_in_ready !== 1'b1) begin
            refused = refused + 1;
            if (refused == REFUSAL_LIMIT + 1)
                fail($sformatf("in_ready low in %0d cycles with a word of position 0 offered before the first start",
                               refused));
        end

        // take input words
        take_in = in_valid === 1'b1 && in_ready === 1'b1;
        if (take_in) begin
            taken = taken + 1;
            last_progress_cycle = cycle;
            if (first_taken_cycle < 0)
                first_taken_cycle = cycle;
        end

        // take and compare decision words
        take_out = reset_acted && out_valid === 1'b1 && out_ready === 1'b1 && reset_age == 0;
        if (take_out) begin
            shift = 4 + decided / RETIRED_WORDS;
            if (decided >= output_count[decided_chain] - (inject == "extra_word" ? 1 : 0)) begin
                fail($sformatf("chain %0d: unexpected decision word %0d, 0x%016h", decided_chain, decided,
                               out_data));
            end
            else begin
                expected_word = chain_output[decided_chain][decided];
                if (inject == "data" && decided == 5)
                    expected_word = expected_word ^ 64'd1;
                if (out_data !== expected_word)
                    fail({$sformatf("chain %0d: decision word %0d (position %0d, column %0d) ", decided_chain,
                                    decided, decided / RETIRED_WORDS, decided % RETIRED_WORDS),
                          $sformatf("is 0x%016h, expected 0x%016h", out_data, expected_word)});
                if (decided_chain == chain && chain_active
                    && shift >= starts - (inject == "early_word" && decided == 21 ? 1 : 0))
                    fail($sformatf("decision word %0d offered before shift %0d started", decided, shift));
            end
            decided = decided + 1;
            last_progress_cycle = cycle;
        end

        // compare the counts of each shift
        if (reset_acted && checked_mon_valid === 1'b1) begin
            if (!chain_active || reported >= starts) begin
                fail($sformatf("mon_valid with no shift waiting for its counts (%0d started, %0d reported)", starts,
                               reported));
            end
            else begin
                expected_unsat = chain_unsat[chain][reported];
                expected_corrected = chain_corrected[chain][reported];
                if (inject == "unsat" && reported == 2)
                    expected_unsat = expected_unsat ^ 12'd1;
                if (inject == "corrected" && reported == 5)
                    expected_corrected = expected_corrected + 12'd1;
                if ({2'd0, mon_unsat} !== expected_unsat)
                    fail($sformatf("chain %0d: mon_unsat of shift %0d is %0d, expected %0d", chain, reported,
                                   mon_unsat, expected_unsat));
                if ({1'd0, mon_corrected} !== expected_corrected)
                    fail($sformatf("chain %0d: mon_corrected of shift %0d is %0d, expected %0d", chain, reported,
                                   mon_corrected, expected_corrected));
                if (shift_retires(reported) && decided_chain == chain
                    && checked_decided < (reported - 3) * RETIRED_WORDS)
                    fail($sformatf("counts of shift %0d came before its %0d decision words were taken (%0d taken)",
                                   reported, RETIRED_WORDS, checked_decided - (reported - 4) * RETIRED_WORDS));
            end
            reported = reported + 1;
            last_report_cycle = cycle;
            last_progress_cycle = cycle;
        end

        // force mon_ready where one of its rules alone is unmet
        if (chain_active && reset_age == 0 && restart_cycle < 0 && !forced_ready_done
            && cycle - last_start_cycle > INPUT_LATENCY && starts > 1) begin
            if (inject == "ready_norm" && !norm_since_start && taken >= next_limit && reported == starts) begin
                checked_mon_ready = 1'b1;
                forced_ready_done = 1'b1;
            end
            if (inject == "ready_loaded" && norm_since_start && taken < next_limit && reported == starts) begin
                checked_mon_ready = 1'b1;
                forced_ready_done = 1'b1;
            end
            if (inject == "ready_counts" && norm_since_start && taken >= next_limit && reported < starts) begin
                checked_mon_ready = 1'b1;
                forced_ready_done = 1'b1;
            end
        end

        // check the rules of mon_ready
        ready_rules = chain_active && reset_age == 0 && restart_cycle < 0
                      && cycle - last_start_cycle > INPUT_LATENCY;
        if (ready_rules && checked_mon_ready === 1'b1) begin
            if (!norm_since_start && starts == 0)
                fail($sformatf("mon_ready high with no norm_valid since chain %0d began", chain));
            else if (!norm_since_start)
                fail($sformatf("mon_ready high with no norm_valid since the start of shift %0d", starts - 1));
            else if (taken < next_limit)
                fail($sformatf("mon_ready high before position %0d is complete (%0d of %0d words)", starts,
                               taken - starts * POSITION_WORDS, POSITION_WORDS));
            else if (reported < starts)
                fail($sformatf("mon_ready high before the counts of shift %0d", starts - 1));
        end

        // offer input words
        source_random = next_random(source_random);
        if (offer_mode == OFFER_GAPS) begin
            if (offer_left == 0) begin
                offer_in_burst = !offer_in_burst;
                offer_left = offer_in_burst ? pick(source_random, 1, 60) : pick(source_random, 0, 90);
            end
            else begin
                offer_left = offer_left - 1;
            end
        end
        if (chain_active && taken < next_limit && taken < input_count[chain] && restart_cycle < 0 && rst_n === 1'b1
            && (offer_mode == OFFER_ALWAYS || (offer_in_burst && source_random[31:30] != 2'd0)
                || (offer_mode == OFFER_SHARE && cycle % SHARE_OFFER_SPACING == 0))) begin
            in_valid <= 1'b1;
            in_data <= chain_input[chain][taken];
        end
        else begin
            // offer words of other engines meanwhile
            in_valid <= 1'b0;
            in_data <= {source_random, ~source_random, source_random ^ 32'h5A5A5A5A, {source_random[15:0],
                        source_random[31:16]}};
        end

        // grant decision words
        sink_random = next_random(sink_random);
        case (ready_mode)
            READY_ALWAYS:
                out_ready <= 1'b1;
            READY_RANDOM:
                out_ready <= sink_random[9:0] < 10'd700;
            READY_STRETCHES: begin
                if (sink_left == 0) begin
                    sink_phase = !sink_phase;
                    sink_left = sink_phase ? pick(sink_random, 50, 600) : pick(sink_random, 300, 2500);
                end
                else begin
                    sink_left = sink_left - 1;
                end
                out_ready <= sink_phase && sink_random[20:11] < 10'd600;
            end
            READY_SHARE:
                out_ready <= cycle % SHARE_GRANT_SPACING == 0;
            default:
                out_ready <= 1'b0;
        endcase

        // pulse norm_valid for the next shift
        if (chain_active && norm_wait_late && norm_due < 0 && taken >= next_limit
            && (starts == 0 || reported == starts)) begin
            norm_random = next_random(norm_random);
            norm_due = cycle + pick(norm_random, 1, 150);
            if (decoy_due >= cycle && norm_due <= decoy_due + 1)
                norm_due = decoy_due + 2;
        end
        norm_random = next_random(norm_random);
        if (chain_active && cycle == decoy_due) begin
            norm_valid <= 1'b1;
            norm_offset <= norm_random[1:0];
            norm_scale <= norm_random[5:2];
            norm_since_start = 1'b1;
        end
        else if (chain_active && cycle == norm_due) begin
            norm_valid <= 1'b1;
            norm_offset <= chain_norm[chain][norm_for][5:4];
            norm_scale <= chain_norm[chain][norm_for][3:0];
            norm_since_start = 1'b1;
            norm_wait_late = 1'b0;
            norm_real_cycle = cycle;
        end
        else begin
            // change the parameters between pulses
            norm_valid <= 1'b0;
            norm_offset <= norm_random[1:0];
            norm_scale <= norm_random[5:2];
        end

        // start the next shift when the engine is ready
        drive_start = 1'b0;
        if (chain_active && mon_ready === 1'b1 && reset_age == 0 && restart_cycle < 0
            && starts < shift_count[chain] && cycle - last_start_cycle > INPUT_LATENCY
            && norm_real_cycle >= 0 && cycle - norm_real_cycle > INPUT_LATENCY) begin
            if (ready_seen_cycle < 0) begin
                ready_seen_cycle = cycle;
                start_random = next_random(start_random);
                start_wait = pick(start_random, 0, start_delay_limit);
            end
            // Start only on even cycles, so that starts are an even number
            // of cycles apart.
            if (cycle - ready_seen_cycle >= start_wait && cycle % 2 == 0)
                drive_start = 1'b1;
        end
        cfg_start <= drive_start;
        if (drive_start) begin
            start_cycle[starts] = cycle;
            starts = starts + 1;
            last_start_cycle = cycle;
            ready_seen_cycle = -1;
            norm_since_start = 1'b0;
            last_progress_cycle = cycle;
            plan_norm(starts);
            if (starts == 1)
                $display("bench: chain %0d, position 0 taken with %0d offered words refused", chain, refused);
            if (starts % 4 == 0 || starts == shift_count[chain])
                $display("bench: chain %0d, shift %0d started at cycle %0d, %0d words taken, %0d decided", chain,
                         starts - 1, cycle, taken, decided);
            if (starts == 4 && chain != decided_chain) begin
                decided_chain = chain;
                decided = 0;
            end
        end
    end

    // read the vectors
    function automatic string case_file(input string name);
        return {case_dir, "/", name};
    endfunction

    task automatic load_chain(input int index);
        string prefix;
        logic [127:0] input_words [0:MAX_INPUT-1];
        logic [63:0] output_words [0:MAX_OUTPUT-1];
        logic [7:0] norms [0:MAX_POSITIONS-1];
        logic [11:0] unsat [0:MAX_POSITIONS-1];
        logic [11:0] corrected [0:MAX_POSITIONS-1];
        prefix = $sformatf("s%0d_", index);
        input_words[input_count[index] - 1] = EMPTY_INPUT;
        output_words[output_count[index] - 1] = EMPTY_OUTPUT;
        norms[shift_count[index] - 1] = EMPTY_NORM;
        unsat[shift_count[index] - 1] = EMPTY_COUNT;
        corrected[shift_count[index] - 1] = EMPTY_COUNT;
        $readmemh(case_file({prefix, "llr.hex"}), input_words, 0, input_count[index] - 1);
        $readmemh(case_file({prefix, "dec.hex"}), output_words, 0, output_count[index] - 1);
        $readmemh(case_file({prefix, "norm.hex"}), norms, 0, shift_count[index] - 1);
        $readmemh(case_file({prefix, "unsat.hex"}), unsat, 0, shift_count[index] - 1);
        $readmemh(case_file({prefix, "corrected.hex"}), corrected, 0, shift_count[index] - 1);
        if (input_words[input_count[index] - 1] === EMPTY_INPUT
            || output_words[output_count[index] - 1] === EMPTY_OUTPUT
            || norms[shift_count[index] - 1] === EMPTY_NORM
            || unsat[shift_count[index] - 1] === EMPTY_COUNT
            || corrected[shift_count[index] - 1] === EMPTY_COUNT)
            fail($sformatf("files of chain %0d are missing or short", index));
        for (int i = 0; i < input_count[index]; i++)
            chain_input[index][i] = input_words[i];
        for (int i = 0; i < output_count[index]; i++)
            chain_output[index][i] = output_words[i];
        for (int i = 0; i < shift_count[index]; i++) begin
            chain_norm[index][i] = norms[i];
            chain_unsat[index][i] = unsat[i];
            chain_corrected[index][i] = corrected[i];
        end
    endtask

    task automatic load_vectors();
        for (int i = 0; i < 16; i++)
            meta[i] = EMPTY_WORD;
        $readmemh(case_file("meta.hex"), meta);
        if (meta[15] === EMPTY_WORD || meta[0] === EMPTY_WORD) begin
            fail({"cannot read ", case_file("meta.hex")});
            finish_run();
        end
        input_count[0] = meta[0];
        output_count[0] = meta[1];
        input_count[1] = meta[2];
        output_count[1] = meta[3];
        shift_count[0] = meta[4];
        shift_count[1] = meta[5];
        cut_shift = meta[6];
        chain_total = input_count[1] > 0 ? 2 : 1;
        if (inject == "meta")
            shift_count[0] = shift_count[0] + 1;

        // check the counts against one another
        for (int index = 0; index < chain_total; index++) begin
            if (shift_count[index] < 5 || shift_count[index] > MAX_POSITIONS
                || input_count[index] != shift_count[index] * POSITION_WORDS
                || output_count[index] != (shift_count[index] - 4) * RETIRED_WORDS)
                fail($sformatf("meta: chain %0d has %0d input words, %0d decision words and %0d shifts", index,
                               input_count[index], output_count[index], shift_count[index]));
        end
        if (chain_total == 2 && (cut_shift < 1 || cut_shift >= shift_count[0]))
            fail($sformatf("meta: chain 0 is cut in shift %0d of %0d", cut_shift, shift_count[0]));
        if (error_count > 0)
            finish_run();
        if (inject == "short_files")
            input_count[0] = input_count[0] + 1;
        for (int index = 0; index < chain_total; index++)
            load_chain(index);
        if (error_count > 0)
            finish_run();
        $display("bench: case %s, %0d chains of %0d and %0d positions", test_name, chain_total, shift_count[0],
                 shift_count[1]);
    endtask

    // wait on the clock
    task automatic wait_cycles(input int count);
        repeat (count)
            @(negedge clk);
    endtask

    task automatic wait_chain_done();
        while (starts < shift_count[chain] || reported < shift_count[chain] || decided < output_count[chain]
               || decided_chain != chain)
            @(negedge clk);
        $display("bench: chain %0d done at cycle %0d, %0d decision words and %0d counts", chain, cycle, decided,
                 reported);
    endtask

    // cut chain 0 in mid-shift by a restart or a reset
    task automatic cut_chain();
        int delay;
        while (starts <= cut_shift)
            @(negedge clk);
        main_random = next_random(main_random);
        delay = pick(main_random, 10, 560);
        wait_cycles(delay);
        restart_cycle = cycle;
        cut_cycle = cycle;
        if (cut_mode == CUT_RESTART) begin
            $display("bench: cfg_restart at cycle %0d, %0d cycles into shift %0d", cycle, delay, cut_shift);
            cfg_restart <= 1'b1;
            @(negedge clk);
            cfg_restart <= 1'b0;
            wait_cycles(INPUT_LATENCY);
            restart_quiet = 1'b1;
        end
        else begin
            main_random = next_random(main_random);
            delay = pick(main_random, 4, 12);
            $display("bench: rst_n low for %0d cycles from cycle %0d, in shift %0d", delay, cycle, cut_shift);
            rst_n <= 1'b0;
            wait_cycles(delay);
            rst_n <= 1'b1;
        end
        wait_cycles(INPUT_LATENCY);
        begin_chain(1);
        restart_cycle = -1;
        while (starts < 5)
            @(negedge clk);
        restart_quiet = 1'b0;
    endtask

    // show the watchdog by stopping the grants
    task automatic injected_faults();
        if (inject == "watchdog") begin
            while (decided < 10)
                @(negedge clk);
            ready_mode = READY_NEVER;
        end
    endtask

    // report the cycles of each position in a run with input offered always
    task automatic report_rate();
        int cycles;
        cycles = last_report_cycle - first_taken_cycle;
        $display("bench: %0d shifts in %0d cycles from the first word taken, %0.1f cycles per position",
                 shift_count[0], cycles, real'(cycles) / real'(shift_count[0]));
    endtask

    // report the start spacing from shift 4, the first that retires
    task automatic report_position_cycles();
        int last;
        real spacing;
        last = inject == "figure_shifts" ? 4 : shift_count[0] - 1;
        if (last < 5) begin
            fail($sformatf("a position figure needs at least 6 shifts, the case has %0d", last + 1));
            return;
        end
        spacing = real'(start_cycle[last] - start_cycle[4]) / real'(last - 4);
        $display("bench: shifts 4 to %0d started at cycles %0d and %0d", last, start_cycle[4], start_cycle[last]);
        $display("FIGURE position_cycles %0.2f", spacing);
    endtask

    // run the case
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "engine_workload";
        if (!$value$plusargs("inject=%s", inject))
            inject = "none";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        source_random = 32'h1000 + seed;
        sink_random = 32'h2000 + seed;
        norm_random = 32'h3000 + seed;
        start_random = 32'h4000 + seed;
        main_random = 32'h5000 + seed;
        case_dir = {"tests/cases/", test_name};
        if (inject == "files")
            case_dir = {"tests/", test_name};
        $display("bench: test %s, seed %0d, clk period %0.3f ns, injection %s", test_name, seed, period_ns, inject);

        // choose the port behaviour of the case
        if (test_name == "engine_workload") begin
            norm_mode = NORM_EARLY;
        end
        else if (test_name == "engine_gaps") begin
            offer_mode = OFFER_GAPS;
            ready_mode = READY_RANDOM;
            norm_mode = NORM_MIXED;
            start_delay_limit = 40;
        end
        else if (test_name == "engine_scale") begin
            ready_mode = READY_RANDOM;
            norm_mode = NORM_ANYTIME;
        end
        else if (test_name == "engine_clamp") begin
            ready_mode = READY_RANDOM;
            norm_mode = NORM_ANYTIME;
        end
        else if (test_name == "engine_norm") begin
            norm_mode = NORM_LATE;
            start_delay_limit = 8;
        end
        else if (test_name == "engine_backpressure") begin
            offer_mode = OFFER_GAPS;
            ready_mode = READY_STRETCHES;
            norm_mode = NORM_MIXED;
        end
        else if (test_name == "engine_restart") begin
            offer_mode = OFFER_GAPS;
            ready_mode = READY_RANDOM;
            norm_mode = NORM_MIXED;
            cut_mode = CUT_RESTART;
        end
        else if (test_name == "engine_reset") begin
            ready_mode = READY_RANDOM;
            norm_mode = NORM_MIXED;
            cut_mode = CUT_RESET;
        end
        else begin
            fail({"unknown test ", test_name});
            finish_run();
        end

        // offer and grant at one engine's share of the top's stream
        if ($value$plusargs("offer=%s", offer_name)) begin
            if (offer_name == "share") begin
                offer_mode = OFFER_SHARE;
                ready_mode = READY_SHARE;
            end
            else begin
                fail({"unknown offer ", offer_name});
                finish_run();
            end
        end

        if (inject == "second_chain")
            cut_mode = CUT_RESTART;
        load_vectors();
        if ((cut_mode != CUT_NONE) != (chain_total == 2)) begin
            fail("the case and the test disagree on a second chain");
            finish_run();
        end

        // reset the engine
        rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        rst_n <= 1'b1;
        $display("bench: rst_n released at cycle %0d", cycle);
        wait_cycles(INPUT_LATENCY);

        if (inject != "none")
            fork
                injected_faults();
            join_none
        begin_chain(0);
        if (cut_mode == CUT_NONE) begin
            wait_chain_done();
            if (offer_mode == OFFER_ALWAYS)
                report_rate();
            if (offer_mode == OFFER_SHARE) begin
                report_rate();
                report_position_cycles();
            end
        end
        else begin
            cut_chain();
            wait_chain_done();
        end

        // keep checking mon_ready for a while after the last shift
        wait_cycles(400);
        finish_run();
    end

endmodule
