// Output reorder

module fec_reorder (
    input              clk,
    input              reset_n,
    input              port_enable,
    input              scan_en,
    input      [255:0] out_data,
    input      [3:0]   out_valid,
    output reg [3:0]   out_ready,
    output reg [31:0]  dec_data,
    output             dec_valid,
    input              dec_ready,
    input              restart_hold,
    input              restart_clear
);

    localparam [4:0] LAST_COLUMN = 5'd20;

    wire reset = ~reset_n;

    // Frame slots
    reg [3:0]  done0;
    reg [3:0]  done1;
    reg [3:0]  write_slot;
    reg [19:0] write_column;
    reg [1:0]  last_engine;

    // Write pipeline
    reg        taken;
    reg [3:0]  taken_from;
    reg [7:0]  taken_address;
    reg [63:0] write_data;

    // Read pipeline
    reg        read_slot;
    reg [1:0]  read_engine;
    reg [4:0]  read_column;
    reg        command_read;
    reg        fetch_read;
    reg        word_valid;
    reg        half;
    reg [63:0] word;
    reg        offer;

    // SRAM ports
    reg         sram_enable;
    reg         sram_write;
    reg [7:0]   sram_address;
    wire [63:0] read_data;

    // Take a granted word, unless it was granted during a restart: such a word belongs to the old
    // chain, and the engine drops it once granted
    reg        dropping;
    wire [3:0] take = out_valid & out_ready & ~{4{dropping}};
    wire taking = |take;
    wire [3:0] column_last;
    wire [19:0] column_next;
    wire [31:0] column_address;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_column
            localparam [1:0] ENGINE = e;
            assign column_last[e] = write_column[5 * e +: 5] == LAST_COLUMN;
            assign column_next[5 * e +: 5] = column_last[e] ? 5'd0 : write_column[5 * e +: 5] + 5'd1;
            assign column_address[8 * e +: 8] = {write_slot[e], ENGINE, write_column[5 * e +: 5]} & {8{take[e]}};
        end
    endgenerate

    wire [7:0] take_address = column_address[7:0] | column_address[15:8] | column_address[23:16] | column_address[31:24];

    // Grant an engine in turn that offered in the last cycle and whose slot has room, and during a
    // restart grant every offer, so that no old-chain word is still offered when the new chain starts
    reg [3:0] valid_in;

    always @(posedge clk) begin
        if (!reset_n)
            valid_in <= 4'd0;
        else
            valid_in <= out_valid;
    end

    wire [3:0] slot_done = (write_slot & done1) | (~write_slot & done0);
    wire [3:0] eligible = valid_in & (~slot_done | {4{restart_hold}}) & ~out_ready;
    wire [3:0] grant_vector;
    wire [1:0] grant_engine;

    fec_top_arbiter u_grant_arbiter (
        .request (eligible),
        .last    (last_engine),
        .grant   (grant_vector),
        .granted (grant_engine)
    );

    wire grant = |eligible;

    always @(posedge clk) begin
        if (!reset_n) begin
            out_ready <= 4'd0;
            last_engine <= 2'd3;
            dropping <= 1'b0;
        end else begin
            out_ready <= grant_vector;
            if (grant)
                last_engine <= grant_engine;
            dropping <= restart_hold;
        end
    end

    // Read a full slot in output order
    wire [3:0] read_done = read_slot ? done1 : done0;
    wire read_wanted = &read_done & ~command_read & ~fetch_read & ~word_valid & ~restart_hold;
    wire read_issue = read_wanted & ~taken;
    wire read_last = (read_engine == 2'd3) & (read_column == LAST_COLUMN);
    wire read_finish = read_issue & read_last;

    // Count columns and slots per engine
    wire [3:0] finish = take & column_last;
    integer k;

    always @(posedge clk) begin
        if (!reset_n || restart_clear) begin
            write_column <= 20'd0;
            write_slot <= 4'd0;
            done0 <= 4'd0;
            done1 <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (take[k])
                    write_column[5 * k +: 5] <= column_next[5 * k +: 5];
            end
            write_slot <= write_slot ^ finish;
            done0 <= (done0 | (finish & ~write_slot)) & ~{4{read_finish & ~read_slot}};
            done1 <= (done1 | (finish & write_slot)) & ~{4{read_finish & read_slot}};
        end
    end

    // Capture each engine's word before any logic
    wire [255:0] captured;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_engine
            wire capture_clk;
            reg [63:0] capture;

            fec_clock_gate u_capture_gate (
                .clk       (clk),
                .enable    (take[e]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (capture_clk)
            );

            always @(posedge capture_clk)
                capture <= out_data[64 * e +: 64];

            assign captured[64 * e +: 64] = capture;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n || restart_clear)
            taken <= 1'b0;
        else
            taken <= taking;
    end

    always @(posedge clk) begin
        taken_from <= take;
        taken_address <= take_address;
    end

    // Select the taken word for the SRAM write
    wire write_clk;
    fec_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (taken),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // Select by a one-hot AND-OR, so that each engine's select stays beside its capture register
    // and the word crosses the die once. A binary select went out to the captures and back, and
    // missed by 54 ps at 909 ps.
    wire [63:0] taken_word = (captured[63:0] & {64{taken_from[0]}}) | (captured[127:64] & {64{taken_from[1]}})
        | (captured[191:128] & {64{taken_from[2]}}) | (captured[255:192] & {64{taken_from[3]}});

    always @(posedge write_clk)
        write_data <= taken_word;

    // Give the write its slot and fill the others with reads
    always @(posedge clk) begin
        if (!reset_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_enable <= taken | read_issue;
            sram_write <= taken;
        end
    end

    always @(posedge clk)
        sram_address <= taken ? taken_address : {read_slot, read_engine, read_column};

    fec_sram_256x64 u_reorder_ram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    // Step the read pointer
    always @(posedge clk) begin
        if (!reset_n || restart_clear) begin
            read_slot <= 1'b0;
            read_engine <= 2'd0;
            read_column <= 5'd0;
        end else if (read_issue) begin
            read_column <= (read_column == LAST_COLUMN) ? 5'd0 : read_column + 5'd1;
            if (read_column == LAST_COLUMN)
                read_engine <= read_engine + 2'd1;
            if (read_last)
                read_slot <= ~read_slot;
        end
    end

    // Track reads through the SRAM
    always @(posedge clk) begin
        if (!reset_n || restart_hold) begin
            command_read <= 1'b0;
            fetch_read <= 1'b0;
        end else begin
            command_read <= read_issue;
            fetch_read <= command_read;
        end
    end

    // Capture the SRAM output before any logic
    wire word_clk;
    fec_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (fetch_read),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always @(posedge word_clk)
        word <= read_data;

    // Send the low half, then the high half
    assign dec_valid = offer & port_enable;
    wire dec_take = dec_valid & dec_ready;
    wire move = word_valid & (~offer | dec_take) & ~restart_hold;

    always @(posedge clk) begin
        if (!reset_n || restart_hold) begin
            word_valid <= 1'b0;
            half <= 1'b0;
        end else begin
            word_valid <= fetch_read | (word_valid & ~(move & half));
            if (move)
                half <= ~half;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            offer <= 1'b0;
        else
            offer <= move | (offer & ~dec_take);
    end

    wire output_clk;
    fec_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (move),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk)
        dec_data <= half ? word[63:32] : word[31:0];

    // Arm the checks once reset has acted, since gate-level runs start from any state
    reg checks_waiting;

    always @(posedge clk) begin
        if (!reset_n)
            checks_waiting <= 1'b0;
    end

    // Check one grant and one SRAM access per cycle (DR4)
    dr4_one_grant: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_waiting !== 1'b0)
        (out_ready & (out_ready - 4'd1)) == 4'd0);

    dr4_one_access: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_waiting !== 1'b0)
        !(taken && read_issue));

    dr4_write_kept: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || checks_waiting !== 1'b0)
        taken |=> (sram_enable && sram_write));

endmodule
