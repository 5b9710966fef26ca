// Position loader

module fec_engine_loader (
    input            clk,
    input            reset,
    input            restart,
    input            scan_en,
    input            start,

    input  [127:0]   in_data,
    input            in_valid,
    output reg       in_ready,

    input            slot_bank,
    input            slot_free,
    output           request,
    output           grant,
    output   [7:0]   address,
    output [255:0]   data,
    output reg       loaded
);

    wire take = in_valid && in_ready;

    reg [5:0] word_count;
    reg       sign_pending;
    reg [2:0] sign_group;
    reg [2:0] slot;

    wire       word_odd = word_count[0];
    wire [1:0] word_quarter = word_count[2:1];
    wire       column_done = take && word_odd;

    // Hold the first word of a column
    wire low_clk;
    reg [127:0] column_low;

    fec_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (take && !word_odd),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    always @(posedge low_clk) begin
        column_low <= in_data;
    end

    // Split the column into even and odd variables as the second word arrives
    wire [127:0] split_even;
    wire [127:0] split_odd;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_split
            assign split_even[4 * k + 3:4 * k] = column_low[8 * k + 3:8 * k];
            assign split_even[4 * k + 67:4 * k + 64] = in_data[8 * k + 3:8 * k];
            assign split_odd[4 * k + 3:4 * k] = column_low[8 * k + 7:8 * k + 4];
            assign split_odd[4 * k + 67:4 * k + 64] = in_data[8 * k + 7:8 * k + 4];
        end
    endgenerate

    // Keep two split columns until both of their words are written, since
    // free slots come in bursts between runs of write-backs
    reg  [1:0] even_pending;
    reg  [1:0] odd_pending;
    wire       entry0_busy = even_pending[0] || odd_pending[0];
    wire       fill0 = column_done && !entry0_busy;
    wire       fill1 = column_done && entry0_busy;

    reg  [4:0] entry_column [0:1];
    wire [255:0] entry_even [0:1];
    wire [255:0] entry_odd [0:1];

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_entry
            wire entry_clk;
            reg [127:0] held_even;
            reg [127:0] held_odd;

            fec_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (k == 0 ? fill0 : fill1),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                held_even <= split_even;
                held_odd <= split_odd;
            end

            // Sign-extend the LLRs into processing words
            genvar u;
            for (u = 0; u < 32; u = u + 1) begin : g_format
                assign entry_even[k][7 * u + 6:7 * u] = {{3{held_even[4 * u + 3]}}, held_even[4 * u + 3:4 * u]};
                assign entry_odd[k][7 * u + 6:7 * u] = {{3{held_odd[4 * u + 3]}}, held_odd[4 * u + 3:4 * u]};
            end

            assign entry_even[k][255:224] = 32'd0;
            assign entry_odd[k][255:224] = 32'd0;
        end
    endgenerate

    always @(posedge clk) begin
        if (fill0)
            entry_column[0] <= word_count[5:1];
        if (fill1)
            entry_column[1] <= word_count[5:1];
        if (column_done && word_quarter == 2'd3)
            sign_group <= word_count[5:3];
    end

    // Collect the channel decisions of four columns
    wire [31:0] in_signs;
    wire [31:0] channel_part [0:7];

    generate
        for (k = 0; k < 32; k = k + 1) begin : g_in_sign
            assign in_signs[k] = in_data[4 * k + 3];
        end

        for (k = 0; k < 8; k = k + 1) begin : g_channel
            wire part_clk;
            reg [31:0] part;

            fec_clock_gate u_part_gate (
                .clk       (clk),
                .enable    (take && ({word_quarter, word_odd} == k)),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (part_clk)
            );

            always @(posedge part_clk) begin
                part <= in_signs;
            end

            assign channel_part[k] = part;
        end
    endgenerate

    wire [255:0] channel_word = {channel_part[7], channel_part[6], channel_part[5], channel_part[4],
                                 channel_part[3], channel_part[2], channel_part[1], channel_part[0]};

    // Offer the word that fits the free bank, the channel-sign word first
    // since it holds back the next group
    // The choice is made for both banks from registers alone, and the bank
    // only picks one of them at the end, ahead of the wide data selection.
    reg [4:0] choice [0:1];

    integer b;

    always @(*) begin
        for (b = 0; b < 2; b = b + 1) begin
            choice[b] = 5'd0;
            if (sign_pending && sign_group[0] == b[0])
                choice[b][4] = 1'b1;
            else if (even_pending[0] && entry_column[0][0] == b[0])
                choice[b][0] = 1'b1;
            else if (odd_pending[0] && entry_column[0][0] != b[0])
                choice[b][1] = 1'b1;
            else if (even_pending[1] && entry_column[1][0] == b[0])
                choice[b][2] = 1'b1;
            else if (odd_pending[1] && entry_column[1][0] != b[0])
                choice[b][3] = 1'b1;
        end
    end

    wire [4:0] chosen = slot_bank ? choice[1] : choice[0];
    wire pick_even0 = chosen[0];
    wire pick_odd0 = chosen[1];
    wire pick_even1 = chosen[2];
    wire pick_odd1 = chosen[3];
    wire pick_sign = chosen[4];

    wire [7:0] choice_address [0:1];

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_choice_address
            assign choice_address[k] = choice[k][4] ? {slot, 3'b110, sign_group[2:1]} :
                                       {slot, (choice[k][0] || choice[k][1]) ? entry_column[0] : entry_column[1]};
        end
    endgenerate

    // Form request and address apart from the heavily loaded data selects
    assign request = slot_bank ? (|choice[1]) : (|choice[0]);
    assign grant = request && slot_free;
    assign data = ({256{pick_sign}} & channel_word) |
                  ({256{pick_even0}} & entry_even[0]) |
                  ({256{pick_odd0}} & entry_odd[0]) |
                  ({256{pick_even1}} & entry_even[1]) |
                  ({256{pick_odd1}} & entry_odd[1]);
    assign address = slot_bank ? choice_address[1] : choice_address[0];

    // Track the words of the position
    // in_valid arrives late in the cycle, so each next state is formed for
    // both outcomes of the transfer and in_valid only picks one at the end.
    wire [1:0] even_left = even_pending & ~({pick_even1, pick_even0} & {2{grant}});
    wire [1:0] odd_left = odd_pending & ~({pick_odd1, pick_odd0} & {2{grant}});
    wire       sign_left = sign_pending && !(grant && pick_sign);
    wire       fill_entry1 = word_odd && entry0_busy;
    wire       fill_entry0 = word_odd && !entry0_busy;
    wire       fill_sign = word_odd && (word_quarter == 2'd3);

    always @(posedge clk) begin
        if (reset || restart) begin
            word_count <= 6'd0;
            even_pending <= 2'd0;
            odd_pending <= 2'd0;
            sign_pending <= 1'b0;
            slot <= 3'd0;
        end else if (start) begin
            word_count <= 6'd0;
            slot <= slot + 3'd1;
        end else if (take) begin
            word_count <= word_count + 6'd1;
            even_pending <= even_left | {fill_entry1, fill_entry0};
            odd_pending <= odd_left | {fill_entry1, fill_entry0};
            sign_pending <= sign_left || fill_sign;
        end else begin
            even_pending <= even_left;
            odd_pending <= odd_left;
            sign_pending <= sign_left;
        end
    end

    // Mark the position loaded once its last write has been granted
    wire all_written = (word_count == 6'd48) && even_pending == 2'd0 && odd_pending == 2'd0 && !sign_pending;

    always @(posedge clk) begin
        if (reset || restart || start)
            loaded <= 1'b0;
        else if (all_written)
            loaded <= 1'b1;
    end

    // Accept a word when its register is free
    // The grants of this cycle are left out, which keeps the slot choice off
    // this path at the cost of a cycle when an entry has just been freed.
    wire entries_full = &(even_pending | odd_pending);
    wire idle_accept = !loaded && (word_count < 6'd48) &&
                       (word_odd ? !entries_full : !(word_quarter == 2'd0 && sign_pending));
    wire taken_accept = !loaded && (word_count != 6'd47) &&
                        (word_odd ? (word_quarter != 2'd3) : !entries_full);

    always @(posedge clk) begin
        if (reset || restart)
            in_ready <= 1'b0;
        else if (start)
            in_ready <= 1'b1;
        else if (take)
            in_ready <= taken_accept;
        else
            in_ready <= idle_accept;
    end

endmodule
