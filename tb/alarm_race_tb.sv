// Signal-degrade race bench
`timescale 1ns/1ps

module alarm_race_tb;

    localparam int FRAME_WORDS = 192;
    localparam int DEGRADED_COLUMN = 5;
    localparam int WARM_UP_LIMIT = 8;
    localparam int SETTLE_CYCLES = 1500;
    localparam int LEAD_CYCLES = 320;
    localparam int FIRST_OFFSET = 0;
    localparam int LAST_OFFSET = 255;
    localparam int SEARCH_LIMIT = 4000;
    localparam int APB_WAIT_LIMIT = 4000;
    localparam int POLL_LIMIT = 2000;
    localparam int CYCLE_CAP = 3000000;
    localparam int ERROR_LIMIT = 20;

    // Run pclk at 10.006 ns rather than 10 ns so that its phase against clk
    // drifts through every value at any core period. That is within 0.1% of
    // the specified period.
    localparam real PCLK_HALF_NS = 5.003;
    localparam real PCLK_PERIOD_NS = 2.0 * PCLK_HALF_NS;

    // Keep the transfer's launching pclk edge this far from a clk rising
    // edge, in periods of clk, so that the request synchronizer takes it on
    // a known edge.
    localparam real LAUNCH_MARGIN = 0.2;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_SHIFT_COUNT = 12'h014;
    localparam logic [11:0] ADDRESS_NORM_NOW = 12'h01C;
    localparam logic [11:0] ADDRESS_ALARM = 12'h028;
    localparam logic [31:0] ID_VALUE = 32'hCBFEC001;

    // drive clocks and resets
    real period_ns = 1.0;
    real pclk_phase_ns = 2.137;
    real clk_edge_time = 0.0;
    real clk_period = 0.0;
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
    logic dec_ready = 1'b1;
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

    // count cycles
    int seed = 1;
    int error_count = 0;
    int cycle = 0;
    int pclk_count = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (clk_edge_time > 0.0)
            clk_period = $realtime - clk_edge_time;
        clk_edge_time = $realtime;
        if (cycle > CYCLE_CAP) begin
            fail($sformatf("run exceeded the cap of %0d cycles", CYCLE_CAP));
            finish_run();
        end
    end

    always @(posedge pclk)
        pclk_count <= pclk_count + 1;

    real pclk_edge_time = 0.0;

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
        $display("bench: ended at cycle %0d with %0d errors", cycle, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    endtask

    // Offer a degraded line. One column is inverted in every position, and
    // since each column has one edge in every row, every check of a full
    // window is then unsatisfied. That count is above the last threshold of
    // the reset table, so every shift after the first few selects entry 7.
    int source_index = 0;
    int source_limit = 0;
    int decoded_words = 0;

    function automatic logic [127:0] degraded_word(input int index);
        int column;
        column = (index % FRAME_WORDS % 48) / 2;
        return column == DEGRADED_COLUMN ? {32{4'h8}} : {32{4'h7}};
    endfunction

    always @(posedge clk) begin
        if (llr_valid === 1'b1 && llr_ready === 1'b1)
            source_index = source_index + 1;
        llr_valid <= source_index < source_limit;
        llr_data <= source_index < source_limit ? degraded_word(source_index) : 128'd0;
        if (dec_valid === 1'b1 && dec_ready === 1'b1)
            decoded_words <= decoded_words + 1;
    end

    // Drive one APB transfer. A prompt transfer starts its setup phase at
    // once, so that the caller picks the pclk edge that launches the request.
    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error, input bit prompt = 1'b0);
        int waits;
        read_data = 32'd0;
        error = 1'b0;

        // start the setup phase
        if (!prompt)
            @(posedge pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= write ? write_data : 32'd0;

        // start the access phase
        @(posedge pclk);
        apb_penable <= 1'b1;

        // wait for the slave
        waits = 0;
        do begin
            @(posedge pclk);
            waits = waits + 1;
            if (waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB %s of 0x%03h not complete after %0d cycles of pclk", write ? "write" : "read",
                               address, APB_WAIT_LIMIT));
                finish_run();
            end
        end while (apb_pready !== 1'b1);
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, 32'd0, data, error);
        if (error !== 1'b0)
            fail($sformatf("APB read of 0x%03h completed with pslverr %b", address, error));
    endtask

    task automatic expect_read(input logic [11:0] address, input string register, input logic [31:0] expected,
                               input string name);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: %s (0x%03h) reads 0x%08h, expected 0x%08h", name, register, address, data, expected));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count)
            @(negedge clk);
    endtask

    // Change the resets 0.3 periods after a clk edge and clear of any pclk
    // edge, so that the assertions and the design sample them alike.
    task automatic release_resets();
        while (cycle < 32 || pclk_count < 8)
            @(negedge clk);
        forever begin
            @(posedge clk);
            #(0.3 * period_ns);
            if ($realtime - pclk_edge_time > 0.05 && pclk_edge_time + PCLK_HALF_NS - $realtime > 0.05)
                break;
        end
        rst_n = 1'b1;
        presetn = 1'b1;
        $display("bench: resets released at cycle %0d", cycle);

        // let the APB side see the core leave reset
        repeat (8)
            @(posedge pclk);
    endtask

    // count shifts
    int shifts = 0;

    task automatic wait_shift_count(input int target, input string name);
        logic [31:0] count;
        int polls;
        polls = 0;
        do begin
            apb_read(ADDRESS_SHIFT_COUNT, count);
            polls = polls + 1;
        end while (count < target && polls < POLL_LIMIT);
        if (count != target)
            fail($sformatf("%s: SHIFT_COUNT reads %0d, expected %0d", name, count, target));
        shifts = target;
    endtask

    task automatic read_entry(output logic [2:0] entry);
        logic [31:0] norm_now;
        apb_read(ADDRESS_NORM_NOW, norm_now);
        entry = norm_now[10:8];
    endtask

    // Run one trial of the race. The frame's last word is held back, and the
    // transfer, a read of SHIFT_COUNT or a write of 1 to ALARM, is launched
    // on a pclk edge that falls mid-cycle in a cycle of the asked parity.
    // The last word is released so that it arrives LEAD_CYCLES - offset
    // cycles before that cycle. A shift starts only every other cycle, in
    // cycles of one parity from the core reset, so the two parities of the
    // launching cycle together put a shift start on every cycle of the access.
    int lead_edges = 0;

    task automatic race_trial(input bit write, input int parity, input int offset, output logic [31:0] data);
        logic error;
        real since_edge;
        real launch_cycles;
        real launch_phase;
        int launch_cycle;
        int release_cycle;
        int searched;
        int seen_cycle;
        real seen_phase;

        // hold back the frame's last word and let the core go idle
        source_limit = source_limit + FRAME_WORDS - 1;
        while (source_index < source_limit)
            @(negedge clk);
        wait_cycles(SETTLE_CYCLES);

        // pick a reference edge that launches mid-cycle in the asked parity
        searched = 0;
        do begin
            @(posedge pclk);
            #0.01;
            since_edge = $realtime - 0.01 - clk_edge_time;
            launch_cycles = (since_edge + (lead_edges + 1) * PCLK_PERIOD_NS) / clk_period;
            launch_cycle = cycle + int'($floor(launch_cycles));
            launch_phase = launch_cycles - $floor(launch_cycles);
            searched = searched + 1;
            if (searched > SEARCH_LIMIT) begin
                fail($sformatf("no pclk edge in %0d that launches mid-cycle in a cycle of parity %0d", SEARCH_LIMIT,
                               parity));
                finish_run();
            end
        end while (launch_phase < LAUNCH_MARGIN || launch_phase > 1.0 - LAUNCH_MARGIN
                   || launch_cycle % 2 != parity);
        release_cycle = launch_cycle - LEAD_CYCLES + offset;

        // launch the transfer and release the last word
        fork
            begin
                repeat (lead_edges)
                    @(posedge pclk);
                #0.01;
                apb_transfer(write, write ? ADDRESS_ALARM : ADDRESS_SHIFT_COUNT, 32'h00000001, data, error, 1'b1);
            end
            begin
                repeat (lead_edges + 1)
                    @(posedge pclk);
                #0.01;
                seen_cycle = cycle;
                seen_phase = ($realtime - 0.01 - clk_edge_time) / clk_period;
            end
            begin
                do
                    @(negedge clk);
                while (cycle < release_cycle - 1);
                if (cycle != release_cycle - 1)
                    fail($sformatf("last word released in cycle %0d, after cycle %0d", cycle + 1, release_cycle));
                source_limit = source_limit + 1;
            end
        join

        // check the launch against the prediction
        if (seen_cycle != launch_cycle || seen_phase < launch_phase - 0.01 || seen_phase > launch_phase + 0.01)
            fail($sformatf("transfer launched in cycle %0d at %0.2f of a period, expected cycle %0d at %0.2f",
                           seen_cycle, seen_phase, launch_cycle, launch_phase));
        if (error !== 1'b0)
            fail($sformatf("%s in the trial at offset %0d completed with pslverr %b",
                           write ? "write of ALARM" : "read of SHIFT_COUNT", offset, error));
    endtask

    // Scan the offsets upward with reads of SHIFT_COUNT. The meeting is the
    // first offset at which the read returns the old count, that is at which
    // the shift starts in the cycle of the access or later.
    task automatic find_meeting(input int parity, output int meeting);
        logic [31:0] data;
        logic [2:0] entry;
        int old_count;
        meeting = -1;
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET && meeting < 0; offset++) begin
            old_count = shifts;
            race_trial(1'b0, parity, offset, data);
            if (data == 32'(old_count))
                meeting = offset;
            else if (data != 32'(old_count + 1))
                fail($sformatf("parity %0d, read at offset %0d: SHIFT_COUNT reads %0d, expected %0d or %0d", parity,
                               offset, data, old_count, old_count + 1));
            wait_shift_count(old_count + 1, $sformatf("parity %0d, read at offset %0d", parity, offset));
            read_entry(entry);
            if (entry != 3'd7)
                fail($sformatf("parity %0d, read at offset %0d: the shift is at entry %0d, not 7", parity, offset,
                               entry));
            expect_read(ADDRESS_ALARM, "ALARM", 32'h00000001,
                        $sformatf("parity %0d, read at offset %0d", parity, offset));
            $display("bench: parity %0d, read at offset %0d returns the %s count", parity, offset,
                     data == 32'(old_count) ? "old" : "new");
            if (error_count > 0)
                return;
        end
        if (meeting < 0)
            fail($sformatf("parity %0d: every read from offset %0d to %0d returns the new count", parity,
                           FIRST_OFFSET, LAST_OFFSET));
        else if (meeting == FIRST_OFFSET)
            fail($sformatf("parity %0d: the read at the first offset %0d already returns the old count", parity,
                           FIRST_OFFSET));
    endtask

    // Write 1 to ALARM at the offset before the meeting and at the meeting.
    // The shift then starts before the write, and at the meeting in the same
    // cycle as the write for one parity and one cycle after it for the other.
    // SD must read 0 after the first and 1 after the second.
    task automatic race_writes(input int parity, input int meeting);
        logic [31:0] data;
        logic [2:0] entry;
        logic [31:0] expected;
        string name;
        for (int offset = meeting - 1; offset <= meeting; offset++) begin
            name = offset == meeting ? $sformatf("parity %0d, write of 1 at the meeting offset %0d", parity, offset)
                                     : $sformatf("parity %0d, write of 1 at offset %0d, before the meeting", parity,
                                                 offset);
            race_trial(1'b1, parity, offset, data);
            wait_shift_count(shifts + 1, name);
            read_entry(entry);
            if (entry != 3'd7)
                fail($sformatf("%s: the shift is at entry %0d, not 7", name, entry));
            expected = offset == meeting ? 32'h00000001 : 32'h00000000;
            apb_read(ADDRESS_ALARM, data);
            if (data !== expected)
                fail($sformatf("%s: ALARM (0x%03h) reads 0x%08h, expected 0x%08h", name, ADDRESS_ALARM, data,
                               expected));
            $display("bench: %s, SD reads %0d", name, data[0]);
        end
    endtask

    // run the bench
    int meetings [0:1];

    task automatic run_race();
        logic [2:0] entry;
        bit degraded;

        release_resets();
        lead_edges = int'($ceil((LEAD_CYCLES + 3) * clk_period / PCLK_PERIOD_NS));
        $display("bench: clk period %0.3f ns (%0.3f ns asked), pclk period %0.3f ns, pclk phase %0.3f ns, seed %0d",
                 clk_period, period_ns, PCLK_PERIOD_NS, pclk_phase_ns, seed);
        $display("bench: transfers launched %0d pclk edges after their reference edge", lead_edges + 1);
        expect_read(ADDRESS_ID, "ID", ID_VALUE, "after reset");
        expect_read(ADDRESS_ALARM, "ALARM", 32'h00000000, "after reset");

        // run shifts until one selects entry 7
        degraded = 1'b0;
        for (int shift = 0; shift < WARM_UP_LIMIT && !degraded; shift++) begin
            source_limit = source_limit + FRAME_WORDS;
            wait_shift_count(shift + 1, $sformatf("warm-up shift %0d", shift));
            read_entry(entry);
            degraded = entry == 3'd7;
            expect_read(ADDRESS_ALARM, "ALARM", {31'd0, degraded},
                        $sformatf("warm-up shift %0d at entry %0d", shift, entry));
            $display("bench: warm-up shift %0d at entry %0d", shift, entry);
        end
        if (!degraded) begin
            fail($sformatf("no shift at entry 7 in %0d warm-up shifts", WARM_UP_LIMIT));
            return;
        end

        // race each parity
        for (int parity = 0; parity < 2; parity++) begin
            find_meeting(parity, meetings[parity]);
            if (error_count > 0)
                return;
            $display("bench: parity %0d, reads return the old SHIFT_COUNT from offset %0d", parity, meetings[parity]);
            race_writes(parity, meetings[parity]);
        end
        $display("bench: meeting offsets %0d and %0d, %0d shifts, %0d decoded words", meetings[0], meetings[1], shifts,
                 decoded_words);
    endtask

    initial begin
        run_race();
`ifdef ALARM_RACE_WITNESS
        if (error_count == 0 && dut.u_regs.u_alarm_race_witness.meetings == 0)
            fail("no shift at entry 7 met a write of 1 to ALARM in one cycle");
        if (dut.u_regs.u_alarm_race_witness.cleared != 0)
            fail($sformatf("%0d same-cycle set and clear left SD 0 in the register block",
                           dut.u_regs.u_alarm_race_witness.cleared));
        $display("bench: %0d same-cycle set and clear seen in the register block",
                 dut.u_regs.u_alarm_race_witness.meetings);
`endif
        finish_run();
    end

endmodule

// Same-cycle set and clear, seen in the register block
`ifdef ALARM_RACE_WITNESS
module alarm_race_witness (
    input clk,
    input reset_n,
    input degrade_start,
    input alarm_write,
    input signal_degrade
);

    int meetings = 0;
    int cleared = 0;

    always @(posedge clk) begin
        if (reset_n && degrade_start && alarm_write) begin
            meetings <= meetings + 1;
            @(negedge clk);
            if (signal_degrade !== 1'b1)
                cleared = cleared + 1;
            $display("bench: witness: shift at entry 7 and write of 1 in one cycle, SD then %b", signal_degrade);
        end
    end

endmodule

bind fec_regs alarm_race_witness u_alarm_race_witness (
    .clk            (clk),
    .reset_n        (reset_n),
    .degrade_start  (degrade_start),
    .alarm_write    (alarm_write),
    .signal_degrade (signal_degrade)
);
`endif
