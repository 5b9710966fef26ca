// Input stager

module fec_stager (
    input              clk,
    input              reset_n,
    input              port_enable,
    input              scan_en,
    input      [127:0] llr_data,
    input              llr_valid,
    output             llr_ready,
    output reg [127:0] in_data,
    output reg [3:0]   in_valid,
    input      [3:0]   in_ready,
    input              restart_hold,
    input              restart_clear,
    output             chain_start,
    output             drained
);

    localparam [7:0] LAST_WORD = 8'd191;

    wire reset = ~reset_n;

    // Write side
    reg        ready;
    reg [7:0]  write_count;
    reg        write_buffer;
    reg [1:0]  full;
    reg        chain_first;

    // Read side
    reg        read_buffer;
    reg [31:0] read_pointer;
    reg [1:0]  last_issue;
    reg [1:0]  last_offer;
    reg [3:0]  engine_left;
    reg [3:0]  pending;
    reg [3:0]  staged;

    // Read pipeline
    reg        command_valid;
    reg [1:0]  command_engine;
    reg        command_buffer;
    reg        fetch_valid;
    reg [1:0]  fetch_engine;
    reg        fetch_buffer;
    reg        capture_valid;
    reg [1:0]  capture_engine;
    reg        capture_buffer;

    // SRAM ports
    reg [1:0]   sram_enable;
    reg [1:0]   sram_write;
    reg [7:0]   sram_address0;
    reg [7:0]   sram_address1;
    reg [127:0] word;
    wire [127:0] read_data0;
    wire [127:0] read_data1;
    reg [127:0] capture0;
    reg [127:0] capture1;

    // Accept a word
    assign llr_ready = ready & port_enable;
    wire accept = llr_valid & llr_ready;
    wire last_word = write_count == LAST_WORD;
    wire frame_end = accept & last_word;
    wire store = accept & ~restart_hold;
    wire store0 = store & ~write_buffer;
    wire store1 = store & write_buffer;
    wire chain_store = store & chain_first;

    // Release a frame once every word is taken
    wire frame_sent = full[read_buffer] & ~|engine_left & ~|pending & ~|staged;

    // Form the next write state with and without an accepted word, so that llr_valid only selects
    wire [1:0] full_kept = full & ~({2{frame_sent}} & {read_buffer, ~read_buffer});
    wire [1:0] full_filled = full_kept | ({2{~restart_hold}} & {write_buffer, ~write_buffer});
    wire ready_idle = restart_hold ? (write_count != 8'd0) : ~full_kept[write_buffer];
    wire ready_taken = restart_hold ? ~last_word : ~full_kept[write_buffer ^ last_word];
    wire [7:0] count_taken = last_word ? 8'd0 : write_count + 8'd1;

    always @(posedge clk) begin
        if (!reset_n || restart_clear) begin
            ready <= 1'b0;
            write_count <= 8'd0;
            write_buffer <= 1'b0;
            full <= 2'b00;
            chain_first <= 1'b1;
        end else begin
            ready <= accept ? ready_taken : ready_idle;
            write_count <= accept ? count_taken : write_count;
            write_buffer <= write_buffer ^ frame_end;
            full <= frame_end ? full_filled : full_kept;
            if (chain_store)
                chain_first <= 1'b0;
        end
    end

    // Register the chain start for the monitor and the register block
    // They sit across the die from llr_valid, whose path through the store logic to the
    // register block's commit gate missed by 13 to 57 ps at 909 ps. A chain start one cycle
    // later moves the monitor's shift-0 selection and the commit with it by that cycle alike.
    reg chain_started;

    always @(posedge clk) begin
        if (!reset_n || restart_clear)
            chain_started <= 1'b0;
        else
            chain_started <= chain_store;
    end

    assign chain_start = chain_started;

    // Register the accepted word
    wire word_clk;
    fec_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (store),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always @(posedge word_clk)
        word <= llr_data;

    // Refill an engine's staging register once its word is taken
    wire [3:0] take = in_valid & in_ready;
    wire [3:0] need = engine_left & ~pending & ~staged;
    wire sending = full[read_buffer] & ~restart_hold;
    wire [3:0] issue_grant;
    wire [1:0] issue_engine;

    fec_top_arbiter u_issue_arbiter (
        .request (need),
        .last    (last_issue),
        .grant   (issue_grant),
        .granted (issue_engine)
    );

    wire issue = sending & |need;
    wire [3:0] advance = issue_grant & {4{sending}};

    // Step each engine's pointer, and keep its last word flag beside it
    wire [31:0] pointer_next;
    wire [31:0] pointer_granted;
    wire [3:0] last_issue_word;
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_engine
            localparam [7:0] LAST = 48 * e + 47;
            assign pointer_next[8 * e +: 8] = read_pointer[8 * e +: 8] + 8'd1;
            assign pointer_granted[8 * e +: 8] = read_pointer[8 * e +: 8] & {8{issue_grant[e]}};
            assign last_issue_word[e] = read_pointer[8 * e +: 8] == LAST;
        end
    endgenerate

    wire [7:0] issue_address = pointer_granted[7:0] | pointer_granted[15:8] | pointer_granted[23:16] | pointer_granted[31:24];
    integer k;

    always @(posedge clk) begin
        if (!reset_n || restart_clear || frame_sent) begin
            read_pointer <= {8'd144, 8'd96, 8'd48, 8'd0};
            engine_left <= 4'b1111;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (advance[k])
                    read_pointer[8 * k +: 8] <= pointer_next[8 * k +: 8];
            end
            engine_left <= engine_left & ~(advance & last_issue_word);
        end
    end

    always @(posedge clk) begin
        if (!reset_n || restart_clear) begin
            read_buffer <= 1'b0;
            last_issue <= 2'd3;
        end else begin
            if (frame_sent)
                read_buffer <= ~read_buffer;
            if (issue)
                last_issue <= issue_engine;
        end
    end

    // Drive the SRAM commands from flops
    always @(posedge clk) begin
        if (!reset_n) begin
            sram_enable <= 2'b00;
            sram_write <= 2'b00;
        end else begin
            sram_enable[0] <= store0 | (issue & ~read_buffer);
            sram_enable[1] <= store1 | (issue & read_buffer);
            sram_write[0] <= store0;
            sram_write[1] <= store1;
        end
    end

    // Address a buffer by the read pointer while it holds a frame to send, else by the write count
    wire [1:0] reading = full & {read_buffer, ~read_buffer};

    always @(posedge clk) begin
        sram_address0 <= reading[0] ? issue_address : write_count;
        sram_address1 <= reading[1] ? issue_address : write_count;
    end

    fec_sram_256x128 u_input0 (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address0),
        .write_data (word),
        .read_data  (read_data0)
    );

    fec_sram_256x128 u_input1 (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address1),
        .write_data (word),
        .read_data  (read_data1)
    );

    // Track reads through the SRAM
    always @(posedge clk) begin
        if (!reset_n || restart_hold) begin
            command_valid <= 1'b0;
            fetch_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            command_valid <= issue;
            fetch_valid <= command_valid;
            capture_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        command_engine <= issue_engine;
        command_buffer <= read_buffer;
        fetch_engine <= command_engine;
        fetch_buffer <= command_buffer;
        capture_engine <= fetch_engine;
        capture_buffer <= fetch_buffer;
    end

    // Capture the SRAM output before any logic
    wire capture0_clk;
    wire capture1_clk;
    fec_clock_gate u_capture0_gate (
        .clk       (clk),
        .enable    (fetch_valid & ~fetch_buffer),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (capture0_clk)
    );

    fec_clock_gate u_capture1_gate (
        .clk       (clk),
        .enable    (fetch_valid & fetch_buffer),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (capture1_clk)
    );

    always @(posedge capture0_clk)
        capture0 <= read_data0;

    always @(posedge capture1_clk)
        capture1 <= read_data1;

    // Stage each engine's next word
    wire [3:0] arrive = {4{capture_valid}} & (4'd1 << capture_engine);
    wire [127:0] captured = capture_buffer ? capture1 : capture0;
    wire [511:0] stage;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_stage
            wire stage_clk;
            reg [127:0] held;

            fec_clock_gate u_stage_gate (
                .clk       (clk),
                .enable    (arrive[e]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (stage_clk)
            );

            always @(posedge stage_clk)
                held <= captured;

            assign stage[128 * e +: 128] = held;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n || restart_hold) begin
            pending <= 4'd0;
            staged <= 4'd0;
        end else begin
            pending <= (pending | advance) & ~arrive;
            staged <= (staged & ~take) | arrive;
        end
    end

    // Offer a staged word to an engine that was ready in the last cycle, other than the one offered now.
    // An offer that is not taken is withdrawn, and the word stays staged.
    reg [3:0] ready_in;

    always @(posedge clk) begin
        if (!reset_n)
            ready_in <= 4'd0;
        else
            ready_in <= in_ready;
    end

    wire [3:0] offerable = staged & ready_in & ~in_valid;
    wire [3:0] offer_grant;
    wire [1:0] offer_engine;

    fec_top_arbiter u_offer_arbiter (
        .request (offerable),
        .last    (last_offer),
        .grant   (offer_grant),
        .granted (offer_engine)
    );

    wire load = |offerable & ~restart_hold;

    always @(posedge clk) begin
        if (!reset_n || restart_clear)
            last_offer <= 2'd3;
        else if (load)
            last_offer <= offer_engine;
    end

    wire bus_clk;
    fec_clock_gate u_bus_gate (
        .clk       (clk),
        .enable    (load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
    );

    wire [511:0] stage_granted;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_offer
            assign stage_granted[128 * e +: 128] = stage[128 * e +: 128] & {128{offer_grant[e]}};
        end
    endgenerate

    always @(posedge bus_clk)
        in_data <= stage_granted[127:0] | stage_granted[255:128] | stage_granted[383:256] | stage_granted[511:384];

    always @(posedge clk) begin
        if (!reset_n || restart_hold)
            in_valid <= 4'd0;
        else
            in_valid <= offer_grant;
    end

    // Report an idle stager to the restart control
    assign drained = ~ready & (write_count == 8'd0);

endmodule
