// canberra_fec top-level main bench
`timescale 1ns/1ps

module canberra_fec_main_tb;

    localparam int MAX_WORDS = 16384;
    localparam int MAX_CONFIG = 64;
    localparam int MAX_SHIFTS = 128;
    localparam int FRAME_WORDS = 192;
    localparam int OUTPUT_FRAME_WORDS = 168;
    localparam int WATCHDOG_CYCLES = 200000;
    localparam int CYCLE_CAP = 3000000;
    localparam int ERROR_LIMIT = 20;
    localparam int APB_WAIT_LIMIT = 4000;
    localparam int POLL_LIMIT = 2000;

    // Run pclk at 10.006 ns rather than 10 ns so that its phase against clk
    // drifts through every value during a run. That is within 0.1% of the
    // specified period.
    localparam real PCLK_HALF_NS = 5.003;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
    localparam logic [11:0] ADDRESS_RESTART = 12'h00C;
    localparam logic [11:0] ADDRESS_STATUS = 12'h010;
    localparam logic [11:0] ADDRESS_SHIFT_COUNT = 12'h014;
    localparam logic [11:0] ADDRESS_APPLIED_SHIFT = 12'h018;
    localparam logic [11:0] ADDRESS_NORM_NOW = 12'h01C;
    localparam logic [11:0] ADDRESS_FIXED_NORM = 12'h020;
    localparam logic [11:0] ADDRESS_ALARM = 12'h028;
    localparam logic [11:0] ADDRESS_THRESH = 12'h040;
    localparam logic [11:0] ADDRESS_NORM_TABLE = 12'h060;
    localparam logic [11:0] ADDRESS_HIST_UNSAT = 12'h400;
    localparam logic [11:0] ADDRESS_HIST_CORR = 12'h800;

    localparam logic [31:0] ID_VALUE = 32'hCBFEC001;
    localparam int STATUS_CORE_RESET = 0;
    localparam int STATUS_COMMIT_PENDING = 1;
    localparam int STATUS_RESTART_PENDING = 2;
    localparam int STATUS_HIST_CLEARING = 3;

    localparam int OFFER_ALWAYS = 0;
    localparam int OFFER_BURSTS = 1;
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STRETCHES = 2;
    localparam int READY_NEVER = 3;

    localparam int STREAM_GENERATED = 3;
    localparam int DEGRADED_COLUMN = 5;
    localparam int RACE_SETTLE_CYCLES = 1500;
    localparam int RACE_FIRST_OFFSET = 8;
    localparam int RACE_LAST_OFFSET = 30;
    localparam int RACE_LEAD_PCLK = 30;

    // Fill arrays with these before each read of a vector file, so that a
    // missing or short file shows as a line still holding them.
    localparam logic [127:0] EMPTY_LLR = {4{32'hDEADBEEF}};
    localparam logic [31:0] EMPTY_WORD = 32'hDEADBEEF;
    localparam logic [11:0] EMPTY_NORM = 12'hFFF;

    // drive clocks and resets
    real period_ns = 1.0;
    real pclk_phase_ns = 2.137;
    real pclk_edge_time = 0.0;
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

    // Fault injection for the assertions: these signals replace the port
    // values that the assertions see, so that each assertion can be made to
    // fire once on a known bad input. They equal the ports in normal runs.
    logic inject_core_reset = 1'b0;
    logic inject_apb_reset = 1'b0;
    logic inject_dec_taken = 1'b0;
    logic inject_unknown_ready = 1'b0;
    logic inject_unknown_prdata = 1'b0;

    wire checked_rst_n = inject_core_reset ? 1'b0 : rst_n;
    wire checked_presetn = inject_apb_reset ? 1'b0 : presetn;
    wire checked_dec_ready = inject_dec_taken ? 1'b0 : dec_ready;
    wire checked_llr_ready = inject_unknown_ready ? 1'bx : llr_ready;
    wire [31:0] checked_prdata = inject_unknown_prdata ? 32'hxxxxxxxx : apb_prdata;

    fec_port_assertions u_assertions (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (checked_rst_n),
        .presetn     (checked_presetn),
        .llr_valid   (llr_valid),
        .llr_ready   (checked_llr_ready),
        .dec_valid   (dec_valid),
        .dec_ready   (checked_dec_ready),
        .dec_data    (dec_data),
        .apb_pready  (apb_pready),
        .apb_prdata  (checked_prdata),
        .apb_pslverr (apb_pslverr)
    );

    // hold the run settings
    string test_name = "workload";
    string inject = "none";
    string case_dir = "";
    int seed = 1;
    int error_count = 0;

    // hold the vectors
    logic [31:0] meta [0:15];
    logic [43:0] config_words [0:MAX_CONFIG-1];
    logic [43:0] config_mid_words [0:MAX_CONFIG-1];
    logic [127:0] s0_llr [0:MAX_WORDS-1];
    logic [127:0] s1_llr [0:MAX_WORDS-1];
    logic [31:0] s0_dec [0:MAX_WORDS-1];
    logic [31:0] s1_dec [0:MAX_WORDS-1];
    logic [31:0] s0_hist_unsat [0:255];
    logic [31:0] s0_hist_corr [0:255];
    logic [31:0] s1_hist_unsat [0:255];
    logic [31:0] s1_hist_corr [0:255];
    logic [11:0] s0_norm [0:MAX_SHIFTS-1];
    logic [11:0] s1_norm [0:MAX_SHIFTS-1];
    logic [31:0] captured [0:MAX_WORDS-1];
    int llr_count [0:1];
    int dec_count [0:1];
    int frame_count [0:1];
    int config_count = 0;
    int config_mid_count = 0;

    // count cycles and watch for progress
    int cycle = 0;
    int pclk_count = 0;
    int last_progress_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: no decoded word or APB completion for %0d cycles", WATCHDOG_CYCLES));
            finish_run();
        end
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
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // start the APB clock at a phase set by the seed
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        pclk_phase_ns = 2.137 + 0.0731 * (seed % 11);
        #(pclk_phase_ns);
        forever #(PCLK_HALF_NS) pclk = ~pclk;
    end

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
    logic [31:0] main_random = 32'h3;

    // report failures and end the run
    task automatic fail(input string message);
        error_count = error_count + 1;
        $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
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

    // offer LLR words
    int source_stream = 0;
    int source_index = 0;
    int source_limit = 0;
    int source_mode = OFFER_ALWAYS;
    bit source_enable = 1'b0;
    bit source_in_burst = 1'b0;
    int source_left = 0;
    int first_accept_cycle = -1;
    bit source_offer;

    // Generate a degraded line. Frames before generated_random_frames carry
    // random signs at full magnitude, which leaves about half the checks
    // unsatisfied. Later frames receive one column inverted in every position,
    // and since each column has one edge in every row, every check of a full
    // window is then unsatisfied (U = 3072, above THRESH[6] of the reset table).
    int generated_random_frames = 0;

    function automatic logic [127:0] generated_word(input int index);
        logic [127:0] word;
        logic [31:0] signs;
        int frame;
        int column;
        frame = index / FRAME_WORDS;
        column = (index % FRAME_WORDS % 48) / 2;
        if (frame < generated_random_frames) begin
            signs = next_random(next_random(32'(index) * 32'h9E3779B1 ^ 32'(seed) ^ 32'h5A5A0F0F));
            for (int k = 0; k < 32; k++)
                word[4 * k +: 4] = signs[k] ? 4'h8 : 4'h7;
        end
        else begin
            word = column == DEGRADED_COLUMN ? {32{4'h8}} : {32{4'h7}};
        end
        return word;
    endfunction

    function automatic logic [127:0] source_word(input int stream, input int index);
        if (stream == 0)
            return s0_llr[index];
        else if (stream == 1)
            return s1_llr[index];
        else if (stream == STREAM_GENERATED)
            return generated_word(index);
        else
            return s0_llr[index % llr_count[0]];
    endfunction

    always @(posedge clk) begin
        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
            source_index = source_index + 1;
            if (first_accept_cycle < 0)
                first_accept_cycle = cycle;
        end

        source_random = next_random(source_random);
        source_offer = source_enable && source_index < source_limit;

        // alternate bursts and gaps
        if (source_mode == OFFER_BURSTS) begin
            if (source_left == 0) begin
                source_in_burst = !source_in_burst;
                source_left = source_in_burst ? pick(source_random, 1, 400) : pick(source_random, 0, 1500);
            end
            else begin
                source_left = source_left - 1;
            end
            source_offer = source_offer && source_in_burst;
        end

        llr_valid <= source_offer;
        llr_data <= source_offer ? source_word(source_stream, source_index) : {4{source_random}};
    end

    // take and compare decoded words
    int sink_stream = 0;
    int sink_index = 0;
    int sink_mode = READY_ALWAYS;
    bit sink_armed = 1'b0;
    bit sink_capture = 1'b0;
    bit sink_ready_phase = 1'b1;
    int sink_left = 0;
    int frame_start_cycle [0:MAX_SHIFTS-1];
    logic [31:0] expected_word;

    task automatic take_word(input logic [31:0] word);
        if (sink_index >= MAX_WORDS) begin
            fail("more decoded words than the bench can hold");
            return;
        end
        captured[sink_index] = word;
        if (sink_index % OUTPUT_FRAME_WORDS == 0 && sink_index / OUTPUT_FRAME_WORDS < MAX_SHIFTS)
            frame_start_cycle[sink_index / OUTPUT_FRAME_WORDS] = cycle;
        if (!sink_capture) begin
            if (sink_index >= dec_count[sink_stream]) begin
                fail($sformatf("stream %0d: unexpected decoded word %0d, 0x%08h", sink_stream, sink_index, word));
            end
            else begin
                expected_word = sink_stream == 0 ? s0_dec[sink_index] : s1_dec[sink_index];
                if (inject == "data" && sink_index == 5)
                    expected_word = expected_word ^ 32'd1;
                if (word !== expected_word)
                    fail($sformatf("stream %0d: decoded word %0d (frame %0d, word %0d) is 0x%08h, expected 0x%08h",
                                   sink_stream, sink_index, sink_index / OUTPUT_FRAME_WORDS,
                                   sink_index % OUTPUT_FRAME_WORDS, word, expected_word));
            end
        end
        sink_index = sink_index + 1;
        last_progress_cycle = cycle;
        if (sink_index % (4 * OUTPUT_FRAME_WORDS) == 0)
            $display("bench: stream %0d, %0d decoded words at cycle %0d", sink_stream, sink_index, cycle);
    endtask

    always @(posedge clk) begin
        if (sink_armed && dec_valid === 1'b1 && dec_ready === 1'b1)
            take_word(dec_data);

        sink_random = next_random(sink_random);
        case (sink_mode)
            READY_ALWAYS:
                dec_ready <= sink_armed;
            READY_RANDOM:
                dec_ready <= sink_armed && sink_random[9:0] < 10'd820;
            READY_STRETCHES: begin
                // hold low for long stretches, random in between
                if (sink_left == 0) begin
                    sink_ready_phase = !sink_ready_phase;
                    sink_left = sink_ready_phase ? pick(sink_random, 500, 3000) : pick(sink_random, 1500, 6000);
                end
                else begin
                    sink_left = sink_left - 1;
                end
                dec_ready <= sink_armed && sink_ready_phase && sink_random[20:11] < 10'd600;
            end
            default:
                dec_ready <= 1'b0;
        endcase
    end

    // drive APB transfers
    bit apb_setup_started = 1'b0;

    // A chained transfer starts its setup phase at the edge on which the
    // last one completed, so that psel stays high between the two.
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error, output logic cut,
                                input bit chained = 1'b0);
        int waits;
        string kind;
        kind = write ? "write" : "read";
        read_data = 32'd0;
        error = 1'b0;
        cut = 1'b0;
        while (presetn !== 1'b1)
            @(posedge pclk);

        // start the setup phase
        if (!chained)
            @(posedge pclk);
        if (presetn !== 1'b1) begin
            cut = 1'b1;
            return;
        end
        main_random = next_random(main_random);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= write ? write_data : main_random;
        apb_setup_started = 1'b1;

        // start the access phase
        @(posedge pclk);
        if (presetn !== 1'b1) begin
            cut = 1'b1;
            apb_setup_started = 1'b0;
            return;
        end
        apb_penable <= 1'b1;

        // wait for the slave
        waits = 0;
        forever begin
            @(posedge pclk);
            if (presetn !== 1'b1) begin
                cut = 1'b1;
                break;
            end
            if (apb_pready === 1'b1)
                break;
            waits = waits + 1;
            if (waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB %s of 0x%03h not complete after %0d cycles of pclk", kind, address,
                               APB_WAIT_LIMIT));
                finish_run();
            end
        end
        apb_setup_started = 1'b0;
        if (cut)
            return;
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        last_progress_cycle = cycle;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        logic error;
        logic cut;
        apb_transfer(1'b1, address, data, ignored, error, cut);
        if (cut)
            fail($sformatf("APB write of 0x%03h cut by reset", address));
        else if (error)
            fail($sformatf("APB write of 0x%03h <- 0x%08h completed with pslverr", address, data));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        logic cut;
        apb_transfer(1'b0, address, 32'd0, data, error, cut);
        if (cut)
            fail($sformatf("APB read of 0x%03h cut by reset", address));
        else if (error)
            fail($sformatf("APB read of 0x%03h completed with pslverr", address));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== expected)
            fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
    endtask

    task automatic expect_error(input logic write, input logic [11:0] address, input string name);
        logic [31:0] data;
        logic error;
        logic cut;
        apb_transfer(write, address, 32'hFFFFFFFF, data, error, cut);
        if (cut)
            fail($sformatf("%s: access to 0x%03h cut by reset", name, address));
        else if (error !== 1'b1)
            fail($sformatf("%s: access to 0x%03h completed without pslverr", name, address));
    endtask

    // check all 32 bits of ALARM
    task automatic expect_alarm(input string name, input bit flip = 1'b0);
        logic [31:0] data;
        logic [31:0] expected;
        logic error;
        logic cut;
        expected = {31'd0, alarm_expected ^ flip};
        if (inject == "alarm_bits")
            expected = expected | 32'h00000100;
        apb_transfer(1'b0, ADDRESS_ALARM, 32'd0, data, error, cut);
        if (cut)
            fail($sformatf("%s: read of ALARM cut by reset", name));
        else if (error !== (inject == "alarm_error" ? 1'b1 : 1'b0))
            fail($sformatf("%s: read of ALARM (0x028) completed with pslverr %b", name, error));
        else if (data !== expected)
            fail($sformatf("%s: ALARM (0x028) reads 0x%08h, expected 0x%08h", name, data, expected));
    endtask

    // write ALARM and read it back
    task automatic check_alarm_access(input logic [31:0] value, input string name);
        logic [31:0] data;
        logic error;
        logic cut;
        apb_transfer(1'b1, ADDRESS_ALARM, value, data, error, cut);
        if (cut)
            fail($sformatf("%s: write of ALARM cut by reset", name));
        else if (error !== (inject == "alarm_error" ? 1'b1 : 1'b0))
            fail($sformatf("%s: write of 0x%08h to ALARM (0x028) completed with pslverr %b", name, value, error));
        if (value[0] ? inject != "alarm_clear" : inject == "alarm_keep")
            alarm_expected = 1'b0;
        expect_alarm(name);
    endtask

    // wait on either clock
    task automatic wait_cycles(input int count);
        repeat (count)
            @(negedge clk);
    endtask

    task automatic wait_pclk(input int count);
        repeat (count)
            @(posedge pclk);
    endtask

    // Change a reset only 0.3 periods after a clk edge and clear of any pclk
    // edge, so that the assertions and the design sample it alike.
    task automatic wait_quiet_point();
        forever begin
            @(posedge clk);
            #(0.3 * period_ns);
            if ($realtime - pclk_edge_time > 0.05 && pclk_edge_time + PCLK_HALF_NS - $realtime > 0.05)
                break;
        end
    endtask

    int core_release_pclk = 0;
    bit alarm_expected = 1'b0;

    task automatic pulse_reset(input bit core, input bit apb);
        int clk_start;
        int pclk_start;
        string names;

        // assert the resets
        wait_quiet_point();
        if (core) begin
            rst_n = 1'b0;
            alarm_expected = 1'b0;
        end
        if (apb) begin
            presetn = 1'b0;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
        clk_start = cycle;
        pclk_start = pclk_count;
        names = core && apb ? "rst_n and presetn" : core ? "rst_n" : "presetn";
        $display("bench: %s asserted at cycle %0d", names, cycle);

        // hold for the minimum length
        while (cycle - clk_start < 32 || pclk_count - pclk_start < 8)
            @(negedge clk);

        // release the resets
        wait_quiet_point();
        if (core) begin
            rst_n = 1'b1;
            core_release_pclk = pclk_count;
        end
        if (apb)
            presetn = 1'b1;
        $display("bench: reset released at cycle %0d after %0d cycles of clk and %0d of pclk", cycle,
                 cycle - clk_start, pclk_count - pclk_start);
    endtask

    // wait until an access may begin after a core reset
    task automatic wait_core_access_allowed();
        while (pclk_count - core_release_pclk < 7)
            @(posedge pclk);
    endtask

    // read the vectors
    function automatic string case_file(input string name);
        return {case_dir, "/", name};
    endfunction

    task automatic load_vectors();
        for (int i = 0; i < 16; i++)
            meta[i] = EMPTY_WORD;
        $readmemh(case_file("meta.hex"), meta);
        if (meta[15] === EMPTY_WORD || meta[0] === EMPTY_WORD) begin
            fail({"cannot read ", case_file("meta.hex")});
            finish_run();
        end
        llr_count[0] = meta[0];
        dec_count[0] = meta[1];
        llr_count[1] = meta[2];
        dec_count[1] = meta[3];
        config_count = meta[4];
        config_mid_count = meta[5];
        frame_count[0] = meta[9];
        frame_count[1] = meta[10];
        $display("bench: case %s, stream 0 %0d frames, stream 1 %0d frames, %0d configuration writes",
                 test_name, frame_count[0], frame_count[1], config_count);

        // check the counts against one another
        for (int stream = 0; stream < 2; stream++) begin
            if (llr_count[stream] != frame_count[stream] * FRAME_WORDS)
                fail($sformatf("meta: stream %0d has %0d input words for %0d frames", stream, llr_count[stream],
                               frame_count[stream]));
            if (frame_count[stream] >= 4 && dec_count[stream] != (frame_count[stream] - 4) * OUTPUT_FRAME_WORDS)
                fail($sformatf("meta: stream %0d has %0d decoded words for %0d frames", stream, dec_count[stream],
                               frame_count[stream]));
            if (llr_count[stream] > MAX_WORDS || dec_count[stream] > MAX_WORDS || frame_count[stream] > MAX_SHIFTS)
                fail($sformatf("meta: stream %0d is larger than the bench holds", stream));
        end
        if (config_count > MAX_CONFIG || config_mid_count > MAX_CONFIG)
            fail("meta: more configuration writes than the bench holds");
        if (llr_count[0] == 0)
            fail("meta: stream 0 is empty");
        if (error_count > 0)
            finish_run();

        if (config_count > 0) begin
            config_words[config_count - 1] = {12'hFFF, EMPTY_WORD};
            $readmemh(case_file("config.hex"), config_words, 0, config_count - 1);
            if (config_words[config_count - 1] === {12'hFFF, EMPTY_WORD})
                fail("config.hex is missing or short");
        end
        if (config_mid_count > 0) begin
            config_mid_words[config_mid_count - 1] = {12'hFFF, EMPTY_WORD};
            $readmemh(case_file("config_mid.hex"), config_mid_words, 0, config_mid_count - 1);
            if (config_mid_words[config_mid_count - 1] === {12'hFFF, EMPTY_WORD})
                fail("config_mid.hex is missing or short");
        end

        load_stream(0);
        if (llr_count[1] > 0)
            load_stream(1);
        if (error_count > 0)
            finish_run();
    endtask

    task automatic load_stream(input int stream);
        string prefix;
        prefix = stream == 0 ? "s0_" : "s1_";
        for (int i = 0; i < 256; i++) begin
            if (stream == 0) begin
                s0_hist_unsat[i] = EMPTY_WORD;
                s0_hist_corr[i] = EMPTY_WORD;
            end
            else begin
                s1_hist_unsat[i] = EMPTY_WORD;
                s1_hist_corr[i] = EMPTY_WORD;
            end
        end
        for (int i = 0; i < MAX_SHIFTS; i++) begin
            if (stream == 0)
                s0_norm[i] = EMPTY_NORM;
            else
                s1_norm[i] = EMPTY_NORM;
        end
        if (stream == 0) begin
            s0_llr[llr_count[0] - 1] = EMPTY_LLR;
            $readmemh(case_file({prefix, "llr.hex"}), s0_llr, 0, llr_count[0] - 1);
            if (s0_llr[llr_count[0] - 1] === EMPTY_LLR)
                fail("s0_llr.hex is missing or short");
            if (dec_count[0] > 0) begin
                s0_dec[dec_count[0] - 1] = EMPTY_WORD;
                $readmemh(case_file({prefix, "dec.hex"}), s0_dec, 0, dec_count[0] - 1);
                if (s0_dec[dec_count[0] - 1] === EMPTY_WORD)
                    fail("s0_dec.hex is missing or short");
            end
            $readmemh(case_file({prefix, "hist_unsat.hex"}), s0_hist_unsat);
            $readmemh(case_file({prefix, "hist_corr.hex"}), s0_hist_corr);
            if (s0_hist_unsat[255] === EMPTY_WORD || s0_hist_corr[255] === EMPTY_WORD)
                fail("s0 histogram files are missing or short");
            $readmemh(case_file({prefix, "norm.hex"}), s0_norm, 0, frame_count[0] - 1);
        end
        else begin
            s1_llr[llr_count[1] - 1] = EMPTY_LLR;
            $readmemh(case_file({prefix, "llr.hex"}), s1_llr, 0, llr_count[1] - 1);
            if (s1_llr[llr_count[1] - 1] === EMPTY_LLR)
                fail("s1_llr.hex is missing or short");
            if (dec_count[1] > 0) begin
                s1_dec[dec_count[1] - 1] = EMPTY_WORD;
                $readmemh(case_file({prefix, "dec.hex"}), s1_dec, 0, dec_count[1] - 1);
                if (s1_dec[dec_count[1] - 1] === EMPTY_WORD)
                    fail("s1_dec.hex is missing or short");
            end
            $readmemh(case_file({prefix, "hist_unsat.hex"}), s1_hist_unsat);
            $readmemh(case_file({prefix, "hist_corr.hex"}), s1_hist_corr);
            if (s1_hist_unsat[255] === EMPTY_WORD || s1_hist_corr[255] === EMPTY_WORD)
                fail("s1 histogram files are missing or short");
            $readmemh(case_file({prefix, "norm.hex"}), s1_norm, 0, frame_count[1] - 1);
        end
    endtask

    // read the expected results of a mid-traffic commit at shift n
    task automatic load_commit_candidate(input int shift);
        string suffix;
        suffix = $sformatf("_n%02d.hex", shift);
        s0_dec[dec_count[0] - 1] = EMPTY_WORD;
        s0_hist_unsat[255] = EMPTY_WORD;
        s0_hist_corr[255] = EMPTY_WORD;
        s0_norm[frame_count[0] - 1] = EMPTY_NORM;
        $readmemh(case_file({"s0_dec", suffix}), s0_dec, 0, dec_count[0] - 1);
        $readmemh(case_file({"s0_norm", suffix}), s0_norm, 0, frame_count[0] - 1);
        $readmemh(case_file({"s0_hist_unsat", suffix}), s0_hist_unsat);
        $readmemh(case_file({"s0_hist_corr", suffix}), s0_hist_corr);
        if (s0_dec[dec_count[0] - 1] === EMPTY_WORD || s0_hist_unsat[255] === EMPTY_WORD
            || s0_hist_corr[255] === EMPTY_WORD || s0_norm[frame_count[0] - 1] === EMPTY_NORM)
            fail($sformatf("expected files of a commit at shift %0d are missing or short", shift));
    endtask

    // describe the register map
    function automatic logic [31:0] register_mask(input logic [11:0] address);
        if (address == ADDRESS_CTRL)
            return 32'h00000001;
        if (address == ADDRESS_FIXED_NORM)
            return 32'h000000F3;
        if (address >= ADDRESS_THRESH && address < ADDRESS_THRESH + 12'h020)
            return 32'h00000FFF;
        if (address >= ADDRESS_NORM_TABLE && address < ADDRESS_NORM_TABLE + 12'h020)
            return 32'h000000F3;
        return 32'h00000000;
    endfunction

    function automatic logic [31:0] thresh_reset(input int i);
        case (i)
            0: return 32'd32;
            1: return 32'd64;
            2: return 32'd128;
            3: return 32'd256;
            4: return 32'd512;
            5: return 32'd1024;
            6: return 32'd2048;
            default: return 32'd4095;
        endcase
    endfunction

    function automatic logic [31:0] norm_table_reset(input int i);
        case (i)
            0: return 32'h80;
            1: return 32'h70;
            2: return 32'h71;
            3: return 32'h61;
            4: return 32'h62;
            5: return 32'h52;
            6: return 32'h53;
            default: return 32'h43;
        endcase
    endfunction

    task automatic check_configuration_reset();
        expect_read(ADDRESS_CTRL, 32'h00000001, "CTRL");
        expect_read(ADDRESS_FIXED_NORM, 32'h00000061, "FIXED_NORM");
        for (int i = 0; i < 8; i++) begin
            expect_read(ADDRESS_THRESH + 12'(4 * i), thresh_reset(i), $sformatf("THRESH[%0d]", i));
            expect_read(ADDRESS_NORM_TABLE + 12'(4 * i), norm_table_reset(i), $sformatf("NORM_TABLE[%0d]", i));
        end
        expect_read(ADDRESS_SHIFT_COUNT, 32'd0, "SHIFT_COUNT");
        expect_read(ADDRESS_APPLIED_SHIFT, 32'd0, "APPLIED_SHIFT");
        $display("bench: configuration reads its reset values");
    endtask

    task automatic read_status(output logic [31:0] status);
        apb_read(ADDRESS_STATUS, status);
    endtask

    task automatic clear_core_reset_flag();
        logic [31:0] status;
        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b1)
            fail($sformatf("STATUS.CORE_RESET not set after a core reset (STATUS 0x%08h)", status));
        apb_write(ADDRESS_STATUS, 32'h00000001);
        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b0)
            fail($sformatf("STATUS.CORE_RESET not cleared by writing 1 (STATUS 0x%08h)", status));
    endtask

    task automatic check_identifier();
        logic [31:0] expected;
        expected = inject == "regmap" ? ID_VALUE ^ 32'h1 : ID_VALUE;
        expect_read(ADDRESS_ID, expected, "ID");
    endtask

    // check the register map
    task automatic check_register_map();
        logic [31:0] status;
        int polls;
        $display("bench: register map checks");

        // check the reset values
        polls = 0;
        do begin
            read_status(status);
            polls = polls + 1;
        end while (status[STATUS_HIST_CLEARING] === 1'b1 && polls < POLL_LIMIT);
        if (status !== 32'h00000001)
            fail($sformatf("STATUS reads 0x%08h after reset, expected 0x00000001", status));
        check_identifier();
        expect_read(ADDRESS_ID | 12'h003, ID_VALUE, "ID with address bits 1 and 0 set");
        check_configuration_reset();
        for (int w = 0; w < 256; w += 85) begin
            expect_read(ADDRESS_HIST_UNSAT + 12'(4 * w), 32'd0, $sformatf("HIST_UNSAT[%0d] after clearing", w));
            expect_read(ADDRESS_HIST_CORR + 12'(4 * w), 32'd0, $sformatf("HIST_CORR[%0d] after clearing", w));
        end

        // access unmapped addresses
        expect_error(1'b0, 12'h024, "unmapped read");
        expect_error(1'b1, 12'h03C, "unmapped write");
        expect_error(1'b0, 12'h080, "unmapped read");
        expect_error(1'b0, 12'h3FC, "unmapped read");
        expect_error(1'b1, 12'hC00, "unmapped write");
        expect_error(1'b0, 12'hFFC, "unmapped read");

        // access ALARM before any shift
        check_alarm_access(32'hFFFFFFFE, "ALARM after writing 0xFFFFFFFE");
        check_alarm_access(32'hFFFFFFFF, "ALARM after writing all ones");
        expect_error(1'b0, 12'h02C, "unmapped read");
        expect_error(1'b1, 12'h02C, "unmapped write");

        // read the write-only registers
        expect_read(ADDRESS_COMMIT, 32'd0, "COMMIT");
        expect_read(ADDRESS_RESTART, 32'd0, "RESTART");

        // write the read-only registers
        apb_write(ADDRESS_ID, 32'h00000000);
        expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
        apb_write(ADDRESS_SHIFT_COUNT, 32'h12345678);
        expect_read(ADDRESS_SHIFT_COUNT, 32'd0, "SHIFT_COUNT after a write");
        apb_write(ADDRESS_APPLIED_SHIFT, 32'h12345678);
        expect_read(ADDRESS_APPLIED_SHIFT, 32'd0, "APPLIED_SHIFT after a write");
        apb_write(ADDRESS_HIST_UNSAT, 32'h12345678);
        expect_read(ADDRESS_HIST_UNSAT, 32'd0, "HIST_UNSAT[0] after a write");
        apb_write(ADDRESS_HIST_CORR + 12'h3FC, 32'h12345678);
        expect_read(ADDRESS_HIST_CORR + 12'h3FC, 32'd0, "HIST_CORR[255] after a write");

        // clear STATUS.CORE_RESET and try its read-only bits
        apb_write(ADDRESS_STATUS, 32'h0000000E);
        expect_read(ADDRESS_STATUS, 32'h00000001, "STATUS after writing 0xE");
        apb_write(ADDRESS_STATUS, 32'h00000001);
        expect_read(ADDRESS_STATUS, 32'h00000000, "STATUS after writing 1");

        // write every bit of the read-write registers
        apb_write(ADDRESS_CTRL, 32'hFFFFFFFE);
        expect_read(ADDRESS_CTRL, 32'h00000000, "CTRL after writing 0xFFFFFFFE");
        apb_write(ADDRESS_FIXED_NORM, 32'hFFFFFFFF);
        expect_read(ADDRESS_FIXED_NORM, 32'h000000F3, "FIXED_NORM after writing all ones");
        for (int i = 0; i < 8; i++) begin
            apb_write(ADDRESS_THRESH + 12'(4 * i), 32'hFFFFF000 | (32'h5A5 + i));
            apb_write(ADDRESS_NORM_TABLE + 12'(4 * i), 32'hFFFFFF0C | (i << 4) | (i & 3));
        end
        for (int i = 0; i < 8; i++) begin
            expect_read(ADDRESS_THRESH + 12'(4 * i), 32'h5A5 + i, $sformatf("THRESH[%0d]", i));
            expect_read(ADDRESS_NORM_TABLE + 12'(4 * i), (i << 4) | (i & 3), $sformatf("NORM_TABLE[%0d]", i));
        end

        check_back_to_back();

        // restore the reset values
        apb_write(ADDRESS_CTRL, 32'h00000001);
        apb_write(ADDRESS_FIXED_NORM, 32'h00000061);
        for (int i = 0; i < 8; i++) begin
            apb_write(ADDRESS_THRESH + 12'(4 * i), thresh_reset(i));
            apb_write(ADDRESS_NORM_TABLE + 12'(4 * i), norm_table_reset(i));
        end
        check_configuration_reset();
        $display("bench: register map checks done");
    endtask

    // run transfers back to back
    task automatic check_back_to_back();
        logic [31:0] data;
        logic [31:0] expected;
        logic error;
        logic cut;

        // write and read back the thresholds with no idle cycle between transfers
        for (int i = 0; i < 8; i++) begin
            apb_transfer(1'b1, ADDRESS_THRESH + 12'(4 * i), 32'h300 + 32'(17 * i), data, error, cut, i > 0);
            if (error !== 1'b0 || cut)
                fail($sformatf("back-to-back write of THRESH[%0d] completed with pslverr or was cut", i));
        end
        for (int i = 0; i < 8; i++) begin
            apb_transfer(1'b0, ADDRESS_THRESH + 12'(4 * i), 32'd0, data, error, cut, 1'b1);
            expected = 32'h300 + 32'(17 * i);
            if (inject == "chain" && i == 3)
                expected = expected ^ 32'd1;
            if (error !== 1'b0 || cut || data !== expected)
                fail($sformatf("back-to-back read of THRESH[%0d] gives 0x%08h (pslverr %b), expected 0x%08h", i,
                               data, error, expected));
        end

        // put an error between two normal transfers
        apb_transfer(1'b0, 12'h024, 32'd0, data, error, cut, 1'b1);
        if (error !== 1'b1 || cut)
            fail("back-to-back read of the unmapped address 0x024 completed without pslverr");
        apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error, cut, 1'b1);
        if (error !== 1'b0 || cut || data !== ID_VALUE)
            fail($sformatf("back-to-back read of ID after an error gives 0x%08h (pslverr %b)", data, error));
        $display("bench: back-to-back transfers checked");
    endtask

    // configure a stream
    task automatic write_configuration(input bit middle);
        int count;
        logic [43:0] line;
        logic [43:0] later;
        logic [31:0] mask;
        count = middle ? config_mid_count : config_count;
        for (int i = 0; i < count; i++) begin
            line = middle ? config_mid_words[i] : config_words[i];
            apb_write(line[43:32], line[31:0]);
        end

        // read back the shadow set
        for (int i = 0; i < count; i++) begin
            line = middle ? config_mid_words[i] : config_words[i];
            mask = register_mask(line[43:32]);
            for (int j = i + 1; j < count; j++) begin
                later = middle ? config_mid_words[j] : config_words[j];
                if (later[43:32] == line[43:32])
                    mask = 32'd0;
            end
            if (mask != 32'd0)
                expect_read(line[43:32], line[31:0] & mask, $sformatf("shadow register"));
        end
        apb_write(ADDRESS_COMMIT, 32'h00000001);
        $display("bench: %0d configuration writes and COMMIT done at cycle %0d", count, cycle);
    endtask

    task automatic start_stream(input int stream, input int mode);
        source_stream = stream;
        source_index = 0;
        source_limit = llr_count[stream];
        source_mode = mode;
        source_in_burst = 1'b0;
        source_left = 0;
        first_accept_cycle = -1;
        sink_stream = stream;
        sink_index = 0;
        source_enable = 1'b1;
        $display("bench: stream %0d offered from cycle %0d", stream, cycle);
    endtask

    task automatic wait_commit_applied(output logic [31:0] applied);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_status(status);
            polls = polls + 1;
        end while (status[STATUS_COMMIT_PENDING] !== 1'b0 && polls < POLL_LIMIT);
        if (status[STATUS_COMMIT_PENDING] !== 1'b0)
            fail("STATUS.COMMIT_PENDING did not fall");
        apb_read(ADDRESS_APPLIED_SHIFT, applied);
    endtask

    task automatic confirm_start_commit();
        logic [31:0] applied;
        logic [31:0] expected;
        while (first_accept_cycle < 0)
            @(negedge clk);
        wait_commit_applied(applied);
        expected = inject == "applied" ? 32'd1 : 32'd0;
        if (applied !== expected)
            fail($sformatf("APPLIED_SHIFT reads %0d after the start commit, expected %0d", applied, expected));
        else
            $display("bench: start commit applied at shift %0d", applied);
    endtask

    task automatic wait_stream_decoded(input int stream);
        while (sink_index < dec_count[stream])
            @(negedge clk);
        $display("bench: stream %0d, all %0d decoded words taken at cycle %0d", stream, dec_count[stream], cycle);
    endtask

    function automatic logic [31:0] expected_hist(input int stream, input bit corr, input int w);
        logic [31:0] value;
        if (stream == 0)
            value = corr ? s0_hist_corr[w] : s0_hist_unsat[w];
        else
            value = corr ? s1_hist_corr[w] : s1_hist_unsat[w];
        if (inject == "hist" && !corr && w == 0)
            value = value + 32'd1;
        return value;
    endfunction

    function automatic logic [31:0] expected_norm_now(input int stream, input int shift);
        logic [11:0] line;
        logic [31:0] value;
        line = stream == 0 ? s0_norm[shift] : s1_norm[shift];
        value = {21'd0, line[10:8], line[3:0], 2'b00, line[5:4]};
        if (inject == "norm")
            value = value ^ 32'h10;
        return value;
    endfunction

    // check the results once every shift of a stream has ended
    task automatic check_stream_results(input int stream, input bit check_norm);
        logic [31:0] data;
        logic [31:0] expected;
        int polls;
        int mismatches;

        // wait for the count of shifts to reach its final value
        polls = 0;
        do begin
            apb_read(ADDRESS_HIST_CORR + 12'(4 * 252), data);
            polls = polls + 1;
        end while (data !== expected_hist(stream, 1'b1, 252) && polls < POLL_LIMIT);
        if (data !== expected_hist(stream, 1'b1, 252))
            fail($sformatf("stream %0d: HIST_CORR[252] reads %0d, expected %0d", stream, data,
                           expected_hist(stream, 1'b1, 252)));
        wait_cycles(1000);

        expect_read(ADDRESS_SHIFT_COUNT, frame_count[stream], "SHIFT_COUNT at the end of the stream");
        if (check_norm) begin
            if ((stream == 0 ? s0_norm[frame_count[0] - 1] : s1_norm[frame_count[1] - 1]) === EMPTY_NORM)
                fail($sformatf("s%0d_norm.hex has no line for shift %0d", stream, frame_count[stream] - 1));
            else
                expect_read(ADDRESS_NORM_NOW, expected_norm_now(stream, frame_count[stream] - 1),
                            "NORM_NOW at the end of the stream");
            for (int shift = 0; shift < frame_count[stream]; shift++)
                if ((stream == 0 ? s0_norm[shift][10:8] : s1_norm[shift][10:8]) == 3'd7)
                    alarm_expected = 1'b1;
            expect_alarm($sformatf("stream %0d: ALARM at the end of the stream", stream), inject == "alarm_end");
        end

        // compare every histogram word
        mismatches = 0;
        for (int corr = 0; corr < 2; corr++) begin
            for (int w = 0; w < 256; w++) begin
                apb_read((corr != 0 ? ADDRESS_HIST_CORR : ADDRESS_HIST_UNSAT) + 12'(4 * w), data);
                expected = expected_hist(stream, corr[0], w);
                if (data !== expected) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 8)
                        fail($sformatf("stream %0d: %s[%0d] reads 0x%08h, expected 0x%08h", stream,
                                       corr != 0 ? "HIST_CORR" : "HIST_UNSAT", w, data, expected));
                end
            end
        end
        $display("bench: stream %0d, histograms read, %0d of 512 words differ", stream, mismatches);
        if (mismatches > 8)
            fail($sformatf("stream %0d: %0d histogram words differ", stream, mismatches));
    endtask

    // start every run
    task automatic start_of_run();
        source_random = 32'h9E3779B9 ^ (seed * 32'h01000193);
        sink_random = 32'h85EBCA6B ^ (seed * 32'h00010003);
        main_random = 32'hC2B2AE35 ^ (seed * 32'h00000101);
        if (source_random == 0)
            source_random = 32'h1;
        if (sink_random == 0)
            sink_random = 32'h1;
        if (main_random == 0)
            main_random = 32'h1;
        for (int i = 0; i < MAX_SHIFTS; i++)
            frame_start_cycle[i] = 0;

        // release both resets from time 0
        while (cycle < 32 || pclk_count < 8)
            @(negedge clk);
        wait_quiet_point();
        rst_n = 1'b1;
        presetn = 1'b1;
        core_release_pclk = pclk_count;
        $display("bench: initial reset released at cycle %0d", cycle);
        sink_armed = 1'b1;

        wait_core_access_allowed();
        check_identifier();
        expect_alarm("ALARM after the initial reset", inject == "alarm_reset");
    endtask

    // report the figures of the workload
    task automatic report_figures();
        int frames;
        int first;
        int last;
        real cycles_per_position;
        real throughput;
        frames = dec_count[0] / OUTPUT_FRAME_WORDS;
        first = 2;
        last = frames - 1;
        if (last - first < 4) begin
            fail("too few output frames for a steady-state figure");
            return;
        end
        cycles_per_position = real'(frame_start_cycle[last] - frame_start_cycle[first]) / real'(last - first);
        throughput = 4.0 * 1344.0 / (cycles_per_position * period_ns) * 1000.0;
        $display("bench: output frames %0d to %0d start at cycles %0d and %0d", first, last,
                 frame_start_cycle[first], frame_start_cycle[last]);
        $display("FIGURE position_cycles %0.2f", cycles_per_position);
        $display("FIGURE throughput_mbps %0.1f", throughput);
    endtask

    // check the normalization in force during traffic
    task automatic check_norm_during_traffic(input int stream);
        logic [31:0] count_before;
        logic [31:0] norm_now;
        logic [31:0] count_after;
        int checked;
        checked = 0;
        while (sink_index < dec_count[stream]) begin
            apb_read(ADDRESS_SHIFT_COUNT, count_before);
            apb_read(ADDRESS_NORM_NOW, norm_now);
            apb_read(ADDRESS_SHIFT_COUNT, count_after);
            if (count_before == count_after && count_before >= 1 && count_before <= frame_count[stream]) begin
                checked = checked + 1;
                if (norm_now !== expected_norm_now(stream, count_before - 1))
                    fail($sformatf("NORM_NOW reads 0x%03h in shift %0d, expected 0x%03h", norm_now, count_before - 1,
                                   expected_norm_now(stream, count_before - 1)));
            end
            wait_cycles(pick(main_random, 50, 400));
            main_random = next_random(main_random);
        end
        $display("bench: NORM_NOW checked in %0d shifts during traffic", checked);
        if (checked < frame_count[stream] / 2)
            fail($sformatf("NORM_NOW checked in only %0d shifts", checked));
    endtask

    // read histograms while the monitor updates them
    task automatic check_histograms_during_traffic(input int stream);
        int words [0:15];
        logic [31:0] last_value [0:15];
        int count;
        int reads;
        int rounds;
        int unit;
        logic [31:0] count_before;
        logic [31:0] shifts;
        logic [31:0] count_after;
        logic [31:0] data;
        logic [31:0] final_value;

        // watch the sums, the shift count and the first filled bins
        count = 0;
        for (int w = 248; w <= 252; w++) begin
            words[count] = 256 + w;
            count = count + 1;
        end
        for (int w = 0; w < 256 && count < 11; w++)
            if (expected_hist(stream, 1'b0, w) != 0) begin
                words[count] = w;
                count = count + 1;
            end
        for (int w = 0; w < 248 && count < 16; w++)
            if (expected_hist(stream, 1'b1, w) != 0) begin
                words[count] = 256 + w;
                count = count + 1;
            end
        for (int i = 0; i < 16; i++)
            last_value[i] = 32'd0;
        unit = 0;
        if (expected_hist(stream, 1'b1, 252) % frame_count[stream] == 0)
            unit = expected_hist(stream, 1'b1, 252) / frame_count[stream];
        if (unit == 0)
            fail("HIST_CORR[252] is not a whole multiple of the shifts of the stream");

        reads = 0;
        rounds = 0;
        while (sink_index < dec_count[stream]) begin
            rounds = rounds + 1;
            // compare the count of shifts with SHIFT_COUNT
            apb_read(ADDRESS_SHIFT_COUNT, count_before);
            apb_read(ADDRESS_HIST_CORR + 12'(4 * 252), shifts);
            apb_read(ADDRESS_SHIFT_COUNT, count_after);
            if (unit > 0 && (shifts % unit != 0 || shifts / unit + 1 < count_before || shifts / unit > count_after))
                fail($sformatf("HIST_CORR[252] reads %0d between SHIFT_COUNT %0d and %0d", shifts, count_before, count_after));

            // check that every word only grows, up to its final value
            for (int i = 0; i < count; i++) begin
                apb_read((words[i] >= 256 ? ADDRESS_HIST_CORR : ADDRESS_HIST_UNSAT) + 12'(4 * (words[i] % 256)),
                         data);
                final_value = expected_hist(stream, words[i] >= 256, words[i] % 256);
                if (data < last_value[i] || data > final_value)
                    fail($sformatf("%s[%0d] reads %0d during traffic after %0d, final value %0d",
                                   words[i] >= 256 ? "HIST_CORR" : "HIST_UNSAT", words[i] % 256, data,
                                   last_value[i], final_value));
                last_value[i] = data;
                reads = reads + 1;
            end
        end
        $display("bench: %0d histogram reads in %0d rounds during traffic", reads, rounds);
        if (rounds < 4)
            fail($sformatf("only %0d rounds of histogram reads during traffic", rounds));
    endtask

    // run one stream from configuration to results
    task automatic run_stream(input int stream, input int mode);
        write_configuration(1'b0);
        start_stream(stream, mode);
        confirm_start_commit();
        wait_stream_decoded(stream);
        check_stream_results(stream, 1'b1);
    endtask

    // reset the core, or both domains, in traffic
    task automatic reset_in_traffic(input bit apb);
        int reset_frame;
        int delay;
        logic [31:0] data;
        logic error;
        logic cut;
        int ready_cycles;
        bit bus_was_busy;
        main_random = next_random(main_random);
        reset_frame = pick(main_random, 6, frame_count[0] > 9 ? frame_count[0] - 3 : 6);
        main_random = next_random(main_random);
        delay = pick(main_random, 0, 639);

        write_configuration(1'b0);
        start_stream(0, OFFER_ALWAYS);
        confirm_start_commit();
        while (source_index < reset_frame * FRAME_WORDS)
            @(negedge clk);
        wait_cycles(delay);
        $display("bench: stream 0 reset after %0d input words and %0d decoded words", source_index, sink_index);

        fork
            begin
                pulse_reset(1'b1, apb);
                source_enable = 1'b0;

                // check that llr_ready rises within 8 cycles of clk
                ready_cycles = 0;
                while (ready_cycles < 40) begin
                    @(posedge clk);
                    ready_cycles = ready_cycles + 1;
                    if (llr_ready === 1'b1)
                        break;
                end
                if (ready_cycles > (inject == "ready_rise" ? 1 : 9))
                    fail($sformatf("llr_ready high only at clk edge %0d after rst_n rose", ready_cycles));
                else
                    $display("bench: llr_ready high at clk edge %0d after rst_n rose", ready_cycles);
            end
            begin
                // access the registers during the core reset
                if (!apb) begin
                    wait (rst_n === 1'b0);
                    wait_pclk(2);
                    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error, cut);
                    if (error !== 1'b1 || cut)
                        fail("read during the core reset completed without pslverr");
                    else
                        $display("bench: read during the core reset completed with pslverr");
                end
                else begin
                    wait (rst_n === 1'b0);
                end

                // access the registers in the first pclk cycle after the reset
                bus_was_busy = rst_n === 1'b1;
                wait (rst_n === 1'b1 && presetn === 1'b1);
                if (bus_was_busy)
                    $display("bench: the access after the reset begins late, the bus was busy at the release");
                apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, data, error, cut);
                if (cut)
                    fail("access after the reset cut");
                else if (error)
                    $display("bench: access right after the reset completed with pslverr, which the interface allows");
                else if (data[STATUS_CORE_RESET] !== 1'b1)
                    fail($sformatf("STATUS reads 0x%08h right after the core reset, CORE_RESET not set", data));
                else
                    $display("bench: access right after the reset completed normally");
            end
        join

        // check that stream 0 stopped with a correct prefix
        wait_cycles(4);
        if (sink_index > dec_count[0])
            fail("stream 0 gave more decoded words than expected");
        $display("bench: stream 0 gave %0d decoded words before the reset, each compared with the expected stream",
                 sink_index);
        sink_stream = 1;
        sink_index = 0;

        // check the state after the reset
        wait_core_access_allowed();
        clear_core_reset_flag();
        check_configuration_reset();

        run_stream(1, OFFER_ALWAYS);
    endtask

    // reset the APB domain alone in every cycle of a transfer
    task automatic reset_apb_in_traffic();
        logic [31:0] value;
        logic [31:0] possible_old;
        logic [31:0] possible_new;
        logic [31:0] data;
        logic error;
        logic cut;
        logic [31:0] status;
        bit write;
        bit was_cut;
        int phase;

        write_configuration(1'b0);
        start_stream(0, OFFER_ALWAYS);
        confirm_start_commit();
        apb_read(ADDRESS_FIXED_NORM, possible_old);
        possible_new = possible_old;

        for (int repetition = 0; repetition < 12; repetition++) begin
            main_random = next_random(main_random);
            wait_cycles(pick(main_random, 200, 700));
            phase = repetition % 6;
            write = repetition % 4 >= 2;
            value = 32'h00000040 | (repetition % 5 << 4) | (repetition % 4);

            fork
                begin
                    apb_transfer(write, write ? ADDRESS_FIXED_NORM : ADDRESS_ID, value, data, error, cut);
                    was_cut = cut;
                    if (!cut && error)
                        fail("transfer before presetn completed with pslverr");
                    if (!cut && !write && data !== ID_VALUE)
                        fail($sformatf("ID reads 0x%08h", data));
                    if (write) begin
                        possible_new = value & 32'hF3;
                        if (!cut)
                            possible_old = possible_new;
                    end
                end
                begin
                    wait (apb_setup_started);
                    wait_pclk(phase);
                    #1;
                    pulse_reset(1'b0, 1'b1);
                end
            join

            // access the registers right after presetn
            apb_transfer(1'b0, ADDRESS_FIXED_NORM, 32'd0, data, error, cut);
            if (cut || error)
                fail("first access after presetn did not complete normally");
            else if (data !== possible_old && data !== possible_new)
                fail($sformatf("FIXED_NORM reads 0x%08h after a cut write, expected 0x%08h or 0x%08h", data,
                               possible_old, possible_new));
            possible_old = data;
            possible_new = data;
            $display("bench: presetn in cycle %0d of a transfer (write %0d, cut %0d), then a normal access", phase,
                     write, was_cut);
        end

        // check that the core saw no reset
        read_status(status);
        if (status[STATUS_CORE_RESET] !== 1'b0)
            fail($sformatf("STATUS.CORE_RESET set by presetn alone (STATUS 0x%08h)", status));
        wait_stream_decoded(0);
        check_stream_results(0, 1'b1);
    endtask

    // restart after a partial frame
    task automatic restart_mid_frame();
        logic [31:0] status;
        int polls;
        int partial;
        int taken_before;
        partial = meta[11];
        if (partial <= 0 || partial >= FRAME_WORDS)
            fail($sformatf("meta line 11 gives %0d words for the partial frame", partial));

        run_stream(0, OFFER_ALWAYS);

        // offer part of a frame, then write RESTART
        source_stream = 2;
        source_index = 0;
        source_limit = partial;
        source_enable = 1'b1;
        while (source_index < partial)
            @(negedge clk);
        apb_write(ADDRESS_RESTART, 32'h00000001);
        read_status(status);
        if (status[STATUS_RESTART_PENDING] !== 1'b1)
            fail($sformatf("STATUS.RESTART_PENDING low while the frame is incomplete (STATUS 0x%08h)", status));

        // finish the frame, then offer stream 1 at once
        source_limit = FRAME_WORDS;
        while (source_index < FRAME_WORDS)
            @(negedge clk);
        $display("bench: restart frame completed at cycle %0d", cycle);
        sink_stream = 1;
        sink_index = 0;
        start_stream(1, OFFER_ALWAYS);

        // A read that begins after a word of the new chain was taken must
        // not see the restart still pending.
        polls = 0;
        do begin
            taken_before = source_index;
            read_status(status);
            polls = polls + 1;
            if (taken_before > 0 && status[STATUS_RESTART_PENDING] === 1'b1)
                fail($sformatf("STATUS.RESTART_PENDING high after %0d words of the new chain were taken",
                               taken_before));
        end while (status[STATUS_RESTART_PENDING] !== 1'b0 && polls < POLL_LIMIT);
        if (status[STATUS_RESTART_PENDING] !== 1'b0)
            fail("STATUS.RESTART_PENDING did not fall");
        $display("bench: restart complete at cycle %0d, %0d words of stream 1 taken", cycle, source_index);

        // check that the configuration was kept
        for (int i = 0; i < config_count; i++)
            if (register_mask(config_words[i][43:32]) != 0)
                expect_read(config_words[i][43:32], config_words[i][31:0] & register_mask(config_words[i][43:32]),
                            "configuration after the restart");
        wait_stream_decoded(1);
        check_stream_results(1, 1'b1);
    endtask

    // commit a configuration in traffic
    task automatic commit_in_traffic();
        logic [31:0] applied;
        int mismatches;
        write_configuration(1'b0);
        sink_capture = 1'b1;
        start_stream(0, OFFER_ALWAYS);
        confirm_start_commit();
        while (source_index < (meta[6] + 1) * FRAME_WORDS)
            @(negedge clk);
        $display("bench: frame %0d accepted, mid-traffic writes start", meta[6]);
        write_configuration(1'b1);
        wait_commit_applied(applied);
        $display("bench: mid-traffic commit applied at shift %0d, candidates %0d to %0d", applied, meta[7], meta[8]);
        if (applied < meta[7] || applied > meta[8]) begin
            fail($sformatf("APPLIED_SHIFT %0d is outside the candidates %0d to %0d", applied, meta[7], meta[8]));
            finish_run();
        end
        load_commit_candidate(applied);
        wait_stream_decoded(0);

        // compare the decoded words with the matching candidate
        for (int i = 0; i < dec_count[0]; i++)
            if (captured[i] !== (s0_dec[i] ^ (inject == "data" && i == 5 ? 32'd1 : 32'd0)))
                fail($sformatf("decoded word %0d (frame %0d, word %0d) is 0x%08h, expected 0x%08h", i,
                               i / OUTPUT_FRAME_WORDS, i % OUTPUT_FRAME_WORDS, captured[i], s0_dec[i]));
        $display("bench: %0d decoded words compared with the commit at shift %0d", dec_count[0], applied);
        check_stream_results(0, 1'b1);

        // compare the output with every candidate
        if (error_count > 0)
            for (int shift = meta[7]; shift <= meta[8]; shift++) begin
                load_commit_candidate(shift);
                mismatches = 0;
                for (int i = 0; i < dec_count[0]; i++)
                    if (captured[i] !== s0_dec[i])
                        mismatches = mismatches + 1;
                $display("bench: the output differs in %0d words from the commit at shift %0d", mismatches, shift);
            end
    endtask

    // read histograms in traffic and through clearing
    task automatic histogram_races();
        logic [31:0] status;
        logic [31:0] data;
        logic error;
        logic cut;
        int filled;
        write_configuration(1'b0);
        start_stream(0, OFFER_ALWAYS);
        confirm_start_commit();
        check_histograms_during_traffic(0);
        wait_stream_decoded(0);
        check_stream_results(0, 1'b1);

        // read histograms during clearing
        filled = 0;
        for (int w = 0; w < 256; w++)
            if (s0_hist_unsat[w] != 0 && filled == 0)
                filled = w;

        // Assert rst_n within a clk cycle of a read's setup phase. The request
        // reaches the core only after its synchronized reset has asserted, so
        // the access can only end with pslverr.
        fork
            begin
                apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error, cut);
                if (error !== 1'b1 || cut)
                    fail($sformatf("read begun as the core reset asserts completed with pslverr %b (cut %b)", error,
                                   cut));
                else
                    $display("bench: read begun as the core reset asserts completed with pslverr");
            end
            begin
                wait (apb_setup_started);
                if (inject == "reset_race")
                    wait (!apb_setup_started);
                pulse_reset(1'b1, 1'b0);
            end
        join
        wait_core_access_allowed();
        read_status(status);
        if (status[STATUS_HIST_CLEARING] !== 1'b1)
            fail($sformatf("STATUS.HIST_CLEARING low right after a core reset (STATUS 0x%08h)", status));
        expect_read(ADDRESS_HIST_CORR + 12'(4 * 252), 32'd0, "HIST_CORR[252] during clearing");
        expect_read(ADDRESS_HIST_UNSAT + 12'(4 * filled), 32'd0, $sformatf("HIST_UNSAT[%0d] during clearing", filled));
        read_status(status);
        if (status[STATUS_HIST_CLEARING] !== 1'b0)
            fail($sformatf("STATUS.HIST_CLEARING high after a histogram read (STATUS 0x%08h)", status));
        $display("bench: histogram reads during clearing returned 0");
        clear_core_reset_flag();

        if (llr_count[1] > 0) begin
            run_stream(1, OFFER_ALWAYS);
        end
        else begin
            for (int w = 0; w < 256; w++) begin
                expect_read(ADDRESS_HIST_UNSAT + 12'(4 * w), 32'd0, "HIST_UNSAT after clearing");
                expect_read(ADDRESS_HIST_CORR + 12'(4 * w), 32'd0, "HIST_CORR after clearing");
            end
        end
    endtask

    // hold the expected configuration
    logic [7:0] bench_table [0:7];
    logic [7:0] bench_fixed = 8'h61;
    bit bench_monitor = 1'b1;
    int entry_shifts [0:7];
    int first_degraded_shift = -1;
    string alarm_phase = "";

    function automatic logic [3:0] clamp_scale(input logic [3:0] scale);
        if (scale < 4'd4)
            return 4'd4;
        if (scale > 4'd8)
            return 4'd8;
        return scale;
    endfunction

    // reset the core after the case
    task automatic reset_for_phase();
        expect_alarm({alarm_phase, ": ALARM before the core reset"});
        pulse_reset(1'b1, 1'b0);
        source_enable = 1'b0;
        wait_core_access_allowed();
        expect_alarm({alarm_phase, ": ALARM after the core reset"}, inject == "alarm_core_reset");
        clear_core_reset_flag();
        for (int i = 0; i < 8; i++) begin
            bench_table[i] = norm_table_reset(i);
            entry_shifts[i] = 0;
        end
        bench_fixed = 8'h61;
        bench_monitor = 1'b1;
        first_degraded_shift = -1;
    endtask

    // commit CTRL and FIXED_NORM
    task automatic commit_bench_configuration();
        apb_write(ADDRESS_CTRL, {31'd0, bench_monitor});
        apb_write(ADDRESS_FIXED_NORM, {24'd0, bench_fixed});
        apb_write(ADDRESS_COMMIT, 32'h00000001);
    endtask

    // offer a stream one frame at a time
    task automatic start_paced_stream(input int stream, input bit compare);
        source_stream = stream;
        source_index = 0;
        source_limit = 0;
        source_mode = OFFER_ALWAYS;
        first_accept_cycle = -1;
        sink_stream = stream == STREAM_GENERATED ? 0 : stream;
        sink_index = 0;
        sink_capture = !compare;
        source_enable = 1'b1;
        $display("bench: %s: paced stream %0d from cycle %0d", alarm_phase, stream, cycle);
    endtask

    task automatic wait_shift_count(input int target);
        logic [31:0] count;
        int polls;
        polls = 0;
        do begin
            apb_read(ADDRESS_SHIFT_COUNT, count);
            polls = polls + 1;
        end while (count < target && polls < POLL_LIMIT);
        if (count != target)
            fail($sformatf("%s: SHIFT_COUNT reads %0d with frames 0 to %0d offered, expected %0d", alarm_phase,
                           count, target - 1, target));
    endtask

    // check NORM_NOW and ALARM after shift n
    task automatic check_shift_alarm(input int shift, input bit from_file);
        logic [31:0] norm_now;
        logic [31:0] expected;
        logic [7:0] field;
        logic [2:0] entry;
        bit flip;
        apb_read(ADDRESS_NORM_NOW, norm_now);
        if (from_file) begin
            expected = expected_norm_now(0, shift);
            entry = s0_norm[shift][10:8];
        end
        else begin
            entry = bench_monitor ? norm_now[10:8] : 3'd0;
            field = bench_monitor ? bench_table[entry] : bench_fixed;
            expected = {21'd0, entry, clamp_scale(field[7:4]), 2'b00, field[1:0]};
        end
        if (norm_now !== expected)
            fail($sformatf("%s: NORM_NOW reads 0x%03h in shift %0d, expected 0x%03h", alarm_phase, norm_now, shift,
                           expected));
        entry_shifts[entry] = entry_shifts[entry] + 1;
        flip = 1'b0;
        if (entry == 3'd7 && !alarm_expected && first_degraded_shift < 0) begin
            first_degraded_shift = shift;
            flip = inject == "alarm_set";
        end
        if (entry != 3'd7 && !alarm_expected)
            flip = inject == "alarm_below";
        if (entry == 3'd7)
            alarm_expected = 1'b1;
        expect_alarm($sformatf("%s: shift %0d at entry %0d", alarm_phase, shift, entry), flip);
    endtask

    task automatic paced_shift(input int shift, input bit from_file);
        source_limit = (shift + 1) * FRAME_WORDS;
        wait_shift_count(shift + 1);
        check_shift_alarm(shift, from_file);
    endtask

    task automatic wait_generated_decoded(input int frames);
        while (sink_index < (frames - 4) * OUTPUT_FRAME_WORDS)
            @(negedge clk);
        wait_cycles(2000);
        if (sink_index != (frames - 4) * OUTPUT_FRAME_WORDS)
            fail($sformatf("%s: %0d decoded words from %0d frames, expected %0d", alarm_phase, sink_index, frames,
                           (frames - 4) * OUTPUT_FRAME_WORDS));
        $display("bench: %s: %0d decoded words taken at cycle %0d", alarm_phase, sink_index, cycle);
    endtask

    task automatic report_entries();
        $display("bench: %s: shifts at entries 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d, first at entry 7: %0d",
                 alarm_phase, entry_shifts[0], entry_shifts[1], entry_shifts[2], entry_shifts[3], entry_shifts[4],
                 entry_shifts[5], entry_shifts[6], entry_shifts[7], first_degraded_shift);
    endtask

    // replay the table case frame by frame
    task automatic alarm_table_phase();
        logic [31:0] applied;
        reset_for_phase();
        write_configuration(1'b0);
        start_paced_stream(0, 1'b1);
        for (int shift = 0; shift < frame_count[0]; shift++) begin
            paced_shift(shift, 1'b1);
            if (shift == 0) begin
                wait_commit_applied(applied);
                if (applied !== 32'd0)
                    fail($sformatf("%s: APPLIED_SHIFT reads %0d, expected 0", alarm_phase, applied));
            end
        end
        wait_stream_decoded(0);
        check_stream_results(0, 1'b1);
        report_entries();
        if (first_degraded_shift < 1 || entry_shifts[7] == 0)
            fail($sformatf("%s: no shift at entry 7 after shifts at lower entries", alarm_phase));

        // try write-one-to-clear and presetn
        check_alarm_access(32'h00000000, {alarm_phase, ": ALARM after writing 0"});
        check_alarm_access(32'hFFFFFFFE, {alarm_phase, ": ALARM after writing 0xFFFFFFFE"});
        pulse_reset(1'b0, 1'b1);
        expect_alarm({alarm_phase, ": ALARM after presetn alone"}, inject == "alarm_apb_reset");
        check_alarm_access(32'h00000001, {alarm_phase, ": ALARM after writing 1"});
        check_alarm_access(32'h00000001, {alarm_phase, ": ALARM after writing 1 again"});
        $display("bench: %s: SD held through writes of 0 and presetn, cleared by writing 1", alarm_phase);
    endtask

    // offer random signs, then a degraded line
    task automatic alarm_degrade_phase();
        int frames;
        int cleared;
        frames = 16;
        cleared = 0;
        reset_for_phase();
        commit_bench_configuration();
        generated_random_frames = 6;
        start_paced_stream(STREAM_GENERATED, 1'b0);
        for (int shift = 0; shift < frames; shift++) begin
            paced_shift(shift, 1'b0);

            // clear SD between degraded shifts
            if (alarm_expected && cleared < 2 && shift < frames - 1) begin
                check_alarm_access(32'h00000000, $sformatf("%s: ALARM after writing 0 after shift %0d", alarm_phase,
                                                           shift));
                check_alarm_access(32'h00000001, $sformatf("%s: ALARM after writing 1 after shift %0d", alarm_phase,
                                                           shift));
                cleared = cleared + 1;
            end
        end
        wait_generated_decoded(frames);
        report_entries();
        if (entry_shifts[6] == 0 || first_degraded_shift < 0 || entry_shifts[7] < 3)
            fail($sformatf("%s: the traffic did not reach entry 6 and then entry 7", alarm_phase));
    endtask

    // offer a degraded line unmonitored, then enable the monitor
    task automatic alarm_disabled_phase();
        int frames;
        int enable_shift;
        logic [31:0] applied;
        frames = 14;
        enable_shift = 10;
        reset_for_phase();
        bench_monitor = 1'b0;
        bench_fixed = 8'h70;
        commit_bench_configuration();
        generated_random_frames = 0;
        start_paced_stream(STREAM_GENERATED, 1'b0);
        for (int shift = 0; shift < frames; shift++) begin
            if (shift == enable_shift) begin
                bench_monitor = 1'b1;
                commit_bench_configuration();
            end
            paced_shift(shift, 1'b0);
            if (shift == enable_shift) begin
                wait_commit_applied(applied);
                if (applied !== 32'(enable_shift))
                    fail($sformatf("%s: APPLIED_SHIFT reads %0d, expected %0d", alarm_phase, applied, enable_shift));
            end
        end
        wait_generated_decoded(frames);
        report_entries();
        if (first_degraded_shift != enable_shift || entry_shifts[0] < enable_shift)
            fail($sformatf("%s: the first shift at entry 7 is %0d, expected %0d once the monitor is enabled",
                           alarm_phase, first_degraded_shift, enable_shift));
    endtask

    // One trial of the race. The frame's last word is held back and released
    // a given number of clk cycles after a pclk edge, and a transfer, either a
    // read of SHIFT_COUNT or a write of 1 to ALARM, starts its setup phase
    // RACE_LEAD_PCLK pclk edges later. That first edge must lie between 0.1
    // and 0.4 of a clk period after a clk edge, so that with the drift of
    // pclk the transfer still reaches the core in the same number of clk
    // cycles, and the first falling clk edge after it is in the same cycle.
    // The time from the last word to the shift start takes one of two values,
    // with the parity of the cycle in which the word arrives, so a shift
    // starts only every other cycle against the transfer. The first edge is
    // therefore taken in an even or an odd cycle as asked, and the two
    // parities together put a shift start on every cycle.
    real clk_edge_time = 0.0;

    always @(posedge clk)
        clk_edge_time = $realtime;

    task automatic race_trial(input int frame, input bit write, input int parity, input int offset,
                              output logic [31:0] data);
        logic error;
        logic cut;
        real phase;
        source_limit = frame * FRAME_WORDS + FRAME_WORDS - 1;
        while (source_index < source_limit)
            @(negedge clk);
        wait_cycles(RACE_SETTLE_CYCLES);
        do begin
            @(posedge pclk);
            #0.01;
            phase = $realtime - 0.01 - clk_edge_time;
        end while (phase < 0.1 * period_ns || phase > 0.4 * period_ns || cycle % 2 != parity);
        fork
            begin
                repeat (RACE_LEAD_PCLK)
                    @(posedge pclk);
                #0.01;
                apb_transfer(write, write ? ADDRESS_ALARM : ADDRESS_SHIFT_COUNT, 32'h00000001, data, error, cut,
                             1'b1);
            end
            begin
                repeat (offset)
                    @(negedge clk);
                source_limit = source_limit + 1;
            end
        join
        if (cut || error)
            fail($sformatf("%s: %s in the race trial at offset %0d completed with pslverr or was cut", alarm_phase,
                           write ? "write of ALARM" : "read of SHIFT_COUNT", offset));
        wait_shift_count(frame + 1);
    endtask

    // For each parity, find the first offset at which a read of SHIFT_COUNT
    // still returns the old count, that is the first at which the shift
    // starts in the cycle of the transfer or later, then write 1 to ALARM at
    // that offset and at the one before. With one parity the shift then
    // starts in the very cycle of the write, where set must win over clear,
    // and with the other one cycle later. The ports do not show which parity
    // is which, so both are run.
    int race_meetings = 0;

    task automatic alarm_race_phase();
        logic [31:0] data;
        logic [31:0] norm_now;
        int frame;
        int meeting;
        bit expected;
        reset_for_phase();
        commit_bench_configuration();
        generated_random_frames = 0;
        start_paced_stream(STREAM_GENERATED, 1'b0);
        for (frame = 0; frame < 5; frame++)
            paced_shift(frame, 1'b0);
        if (!alarm_expected)
            fail($sformatf("%s: SD not set after the warm-up shifts", alarm_phase));

        for (int parity = 0; parity < 2; parity++) begin
            // scan the offsets with reads
            meeting = -1;
            for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET && meeting < 0; offset++) begin
                race_trial(frame, 1'b0, parity, offset, data);
                check_shift_alarm(frame, 1'b0);
                if (data == 32'(frame))
                    meeting = offset;
                else if (data != 32'(frame + 1))
                    fail($sformatf("%s: SHIFT_COUNT reads %0d in trial %0d", alarm_phase, data, frame));
                frame = frame + 1;
            end
            $display("bench: %s: parity %0d, reads return the old SHIFT_COUNT from offset %0d", alarm_phase, parity,
                     meeting);
            if (meeting <= RACE_FIRST_OFFSET) begin
                fail($sformatf("%s: no offset from %0d to %0d where the read turns from the new count to the old",
                               alarm_phase, RACE_FIRST_OFFSET + 1, RACE_LAST_OFFSET));
                return;
            end

            // write 1 to ALARM at the offset before and at the meeting
            for (int offset = meeting - 1; offset <= meeting; offset++) begin
                race_trial(frame, 1'b1, parity, offset, data);
                expected = offset == meeting;
                if (offset == meeting && inject == "alarm_race")
                    expected = 1'b0;
                alarm_expected = expected;
                apb_read(ADDRESS_NORM_NOW, norm_now);
                if (norm_now[10:8] != 3'd7)
                    fail($sformatf("%s: the shift of trial %0d is at entry %0d, not 7", alarm_phase, frame,
                                   norm_now[10:8]));
                expect_alarm($sformatf("%s: write of 1 at offset %0d, %0d from the meeting offset", alarm_phase,
                                       offset, offset - meeting));
                $display("bench: %s: parity %0d, write of 1 at offset %0d leaves SD %0d", alarm_phase, parity, offset,
                         expected);
                frame = frame + 1;
            end
            race_meetings = race_meetings + 1;
        end
        $display("bench: %s: writes at the meeting offset of %0d parities, SD held", alarm_phase, race_meetings);
    endtask

    task automatic run_alarm_phase();
        $display("bench: alarm phase %s at cycle %0d", alarm_phase, cycle);
        if (alarm_phase == "table")
            alarm_table_phase();
        else if (alarm_phase == "degrade")
            alarm_degrade_phase();
        else if (alarm_phase == "disabled")
            alarm_disabled_phase();
        else if (alarm_phase == "race")
            alarm_race_phase();
        else
            fail({"unknown alarm phase ", alarm_phase});
        $display("bench: alarm phase %s done at cycle %0d", alarm_phase, cycle);
    endtask

    // Each +inject=NAME makes one check fail once. data, hist, norm, applied,
    // regmap, ready_rise and chain expect a wrong value, reset_race asserts
    // rst_n only after the read it should meet, and watchdog stops taking
    // decoded words. llr_reset, dec_reset, apb_reset, dec_hold, unknown_ready
    // and unknown_prdata feed the assertions a bad port value; the last two
    // can show only in four states.
    task automatic injected_assertion_faults();
        if (inject == "llr_reset") begin
            while (source_index < 100)
                @(negedge clk);
            inject_core_reset = 1'b1;
        end
        if (inject == "dec_reset") begin
            while (source_index < source_limit || sink_index < 200)
                @(negedge clk);
            inject_core_reset = 1'b1;
        end
        if (inject == "apb_reset") begin
            inject_apb_reset = 1'b1;
        end
        if (inject == "dec_hold") begin
            while (sink_index < 200)
                @(negedge clk);
            inject_dec_taken = 1'b1;
        end
        if (inject == "unknown_ready") begin
            wait_cycles(100);
            inject_unknown_ready = 1'b1;
        end
        if (inject == "unknown_prdata") begin
            inject_unknown_prdata = 1'b1;
        end
        if (inject == "watchdog")
            sink_mode = READY_NEVER;
        wait_cycles(2000);
        inject_core_reset = 1'b0;
        inject_apb_reset = 1'b0;
        inject_dec_taken = 1'b0;
        inject_unknown_ready = 1'b0;
        inject_unknown_prdata = 1'b0;
    endtask

    // run the case
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("inject=%s", inject))
            inject = "none";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("alarm=%s", alarm_phase))
            alarm_phase = "";
        case_dir = {"tests/cases/", test_name};
        $display("bench: test %s, seed %0d, clk period %0.3f ns, pclk phase %0.3f ns, injection %s",
                 test_name, seed, period_ns, pclk_phase_ns, inject);
        load_vectors();

        // choose the sink behaviour of the case
        if (test_name == "backpressure")
            sink_mode = READY_STRETCHES;
        else if (test_name == "bursts" || test_name == "reset_core" || test_name == "reset_apb"
                 || test_name == "reset_both" || test_name == "restart" || test_name == "histogram")
            sink_mode = READY_RANDOM;
        else
            sink_mode = READY_ALWAYS;

        start_of_run();
        if (inject != "none")
            fork
                injected_assertion_faults();
            join_none
        if (test_name != "fixed")
            clear_core_reset_flag();

        if (test_name == "workload") begin
            run_stream(0, OFFER_ALWAYS);
            report_figures();
        end
        else if (test_name == "bursts" || test_name == "noise" || test_name == "backpressure") begin
            run_stream(0, test_name == "bursts" ? OFFER_BURSTS : OFFER_ALWAYS);
        end
        else if (test_name == "table") begin
            write_configuration(1'b0);
            start_stream(0, OFFER_ALWAYS);
            confirm_start_commit();
            check_norm_during_traffic(0);
            wait_stream_decoded(0);
            check_stream_results(0, 1'b1);
        end
        else if (test_name == "commit") begin
            commit_in_traffic();
        end
        else if (test_name == "reset_core") begin
            reset_in_traffic(1'b0);
        end
        else if (test_name == "reset_apb") begin
            reset_apb_in_traffic();
        end
        else if (test_name == "reset_both") begin
            reset_in_traffic(1'b1);
        end
        else if (test_name == "restart") begin
            restart_mid_frame();
        end
        else if (test_name == "fixed") begin
            check_register_map();
            run_stream(0, OFFER_ALWAYS);
        end
        else if (test_name == "histogram") begin
            histogram_races();
        end
        else begin
            fail({"unknown test ", test_name});
        end
        if (alarm_phase != "")
            run_alarm_phase();
        finish_run();
    end

endmodule

// Same-cycle alarm rule, bound into the register block
`ifdef ALARM_RULE_CHECK
module alarm_rule_check (
    input clk,
    input reset_n,
    input degrade_start,
    input alarm_write,
    input signal_degrade
);

    int meetings = 0;
    bit inject_rule = $test$plusargs("inject=alarm_rule");

    always @(posedge clk) begin
        if (reset_n && degrade_start && alarm_write) begin
            meetings <= meetings + 1;
            @(negedge clk);
            if (signal_degrade !== !inject_rule)
                $error("alarm rule: a shift at entry 7 and a write of 1 in one cycle left SD %b", signal_degrade);
            else
                $display("bench: alarm rule: shift at entry 7 and write of 1 in one cycle, SD held (%0d so far)",
                         meetings + 1);
        end
    end

endmodule

bind fec_regs alarm_rule_check u_alarm_rule_check (
    .clk            (clk),
    .reset_n        (reset_n),
    .degrade_start  (degrade_start),
    .alarm_write    (alarm_write),
    .signal_degrade (signal_degrade)
);
`endif
