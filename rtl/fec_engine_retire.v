// Position retirement

module fec_engine_retire (
    input             clk,
    input             reset,
    input             restart,
    input             scan_en,
    input             start,
    input             start_enable,
    input       [2:0] start_slot,

    input             slot_bank,
    input             slot_free,
    output            grant,
    output      [7:0] address,
    input     [255:0] read_data0,
    input     [255:0] read_data1,

    output reg [63:0] out_data,
    output reg        out_valid,
    input             out_ready,

    output reg [10:0] corrected,
    output            busy
);

    reg       issuing;
    reg [2:0] slot;
    reg [2:0] group;
    reg [2:0] step;
    reg       need_first;
    reg       need_second;
    reg [1:0] words_held;

    // Name the item: the channel-sign word of the group or one of its columns
    wire       sign_item = (step == 3'd0);
    wire [1:0] quarter = step[1:0] - 2'd1;
    wire [4:0] column = {group, quarter};
    wire       column_sent = (column <= 5'd20);
    wire       last_item = (group == 3'd5) && (step == 3'd4);

    // Start a sent column only while the output can hold it
    wire column_start = !sign_item && need_first && need_second;
    wire held_full = (words_held == 2'd2);
    wire may_start = !(column_start && column_sent && held_full);

    // Offer a read that fits the free bank
    wire first_bank = sign_item ? group[0] : column[0];
    wire pick_first = need_first && (first_bank == slot_bank) && may_start;
    wire pick_second = need_second && (column[0] != slot_bank) && may_start;
    wire item_done = grant && !(need_first && need_second && !sign_item);

    assign grant = (pick_first || pick_second) && slot_free;
    assign address = sign_item ? {slot, 3'b110, group[2:1]} : {slot, column};

    // Move to the next item in the cycle after the last grant, which keeps
    // the grant off the paths into the item counters
    reg advance;

    always @(posedge clk) begin
        if (reset || restart) begin
            issuing <= 1'b0;
            advance <= 1'b0;
            need_first <= 1'b0;
            need_second <= 1'b0;
        end else if (start) begin
            issuing <= start_enable;
            advance <= 1'b0;
            slot <= start_slot;
            group <= 3'd0;
            step <= 3'd0;
            need_first <= start_enable;
            need_second <= 1'b0;
        end else begin
            advance <= item_done;
            if (grant && pick_first)
                need_first <= 1'b0;
            if (grant && !pick_first)
                need_second <= 1'b0;
            if (advance && last_item) begin
                issuing <= 1'b0;
            end else if (advance && step == 3'd4) begin
                group <= group + 3'd1;
                step <= 3'd0;
                need_first <= 1'b1;
            end else if (advance) begin
                step <= step + 3'd1;
                need_first <= 1'b1;
                need_second <= 1'b1;
            end
        end
    end

    // Follow each read to its data, three cycles after the grant
    reg [2:0] tag_valid;
    reg [2:0] tag_sign;
    reg [2:0] tag_odd;
    reg [2:0] tag_bank;
    reg [2:0] tag_last;
    reg [4:0] tag_column [0:2];

    always @(posedge clk) begin
        if (reset || restart)
            tag_valid <= 3'd0;
        else
            tag_valid <= {tag_valid[1:0], grant};
        tag_sign <= {tag_sign[1:0], sign_item};
        tag_odd <= {tag_odd[1:0], pick_second && !pick_first};
        tag_bank <= {tag_bank[1:0], slot_bank};
        tag_last <= {tag_last[1:0], item_done};
        tag_column[0] <= column;
        tag_column[1] <= tag_column[0];
        tag_column[2] <= tag_column[1];
    end

    wire [255:0] landed = tag_bank[2] ? read_data1 : read_data0;
    wire         land_sign = tag_valid[2] && tag_sign[2];
    wire         land_even = tag_valid[2] && !tag_sign[2] && !tag_odd[2];
    wire         land_odd = tag_valid[2] && !tag_sign[2] && tag_odd[2];
    wire         land_column = tag_valid[2] && !tag_sign[2] && tag_last[2];

    // Keep the channel decisions of the group
    wire channel_clk;
    reg [255:0] channel;

    fec_clock_gate u_channel_gate (
        .clk       (clk),
        .enable    (land_sign),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (channel_clk)
    );

    always @(posedge channel_clk) begin
        channel <= landed;
    end

    // Take the decisions of a word from the APP signs
    wire [31:0] landed_signs;
    wire [31:0] channel_signs;
    wire  [1:0] landed_quarter = tag_column[2][1:0];
    wire [63:0] channel_column = channel[64 * landed_quarter +: 64];

    genvar u;
    generate
        for (u = 0; u < 32; u = u + 1) begin : g_sign
            assign landed_signs[u] = landed[7 * u + 6];
            assign channel_signs[u] = channel_column[2 * u + tag_odd[2]];
        end
    endgenerate

    wire even_clk;
    wire odd_clk;
    reg [31:0] decision_even;
    reg [31:0] decision_odd;

    fec_clock_gate u_even_gate (
        .clk       (clk),
        .enable    (land_even),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (even_clk)
    );

    fec_clock_gate u_odd_gate (
        .clk       (clk),
        .enable    (land_odd),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (odd_clk)
    );

    always @(posedge even_clk) begin
        decision_even <= landed_signs;
    end

    always @(posedge odd_clk) begin
        decision_odd <= landed_signs;
    end

    wire [63:0] decision;

    generate
        for (u = 0; u < 32; u = u + 1) begin : g_interleave
            assign decision[2 * u] = decision_even[u];
            assign decision[2 * u + 1] = decision_odd[u];
        end
    endgenerate

    // Pass the finished column on in the cycle after its last word lands,
    // before the next column's words can overwrite it
    reg       complete;
    reg [4:0] complete_column;

    always @(posedge clk) begin
        if (reset || restart)
            complete <= 1'b0;
        else
            complete <= land_column;
        complete_column <= tag_column[2];
    end

    wire complete_sent = complete && (complete_column <= 5'd20);

    // Queue up to two decision words in front of the decision bus
    // out_ready comes late in the cycle, so it reaches the two word
    // registers only through the enables of their clock gates.
    reg waiting_valid;
    reg [63:0] waiting_data;

    wire out_take = out_valid && out_ready;
    wire out_free = !out_valid || out_ready;
    wire out_load = out_free && (waiting_valid || complete_sent);
    wire wait_load = complete_sent && (waiting_valid || !out_free);

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= waiting_valid || complete_sent;
        end
    end

    always @(posedge clk) begin
        if (reset || restart)
            waiting_valid <= 1'b0;
        else if (wait_load)
            waiting_valid <= 1'b1;
        else if (out_free)
            waiting_valid <= 1'b0;
    end

    wire out_clk;
    wire wait_clk;

    fec_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    fec_clock_gate u_wait_gate (
        .clk       (clk),
        .enable    (wait_load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (wait_clk)
    );

    always @(posedge out_clk) begin
        out_data <= waiting_valid ? waiting_data : decision;
    end

    always @(posedge wait_clk) begin
        waiting_data <= decision;
    end

    // Count words of sent columns from their first read until taken
    // out_ready only picks between the two counts at the end of the path.
    wire       column_begin = grant && column_start && column_sent;
    wire [1:0] held_idle = words_held + {1'b0, column_begin};
    wire [1:0] held_taken = held_idle - 2'd1;

    always @(posedge clk) begin
        if (reset)
            words_held <= 2'd0;
        else if (restart)
            words_held <= {1'b0, out_valid && !out_ready};
        else if (out_take)
            words_held <= held_taken;
        else
            words_held <= held_idle;
    end

    // Count the decisions that differ from the channel, in two halves
    function [4:0] count16;
        input [15:0] bits;
        integer b;
        begin
            count16 = 5'd0;
            for (b = 0; b < 16; b = b + 1)
                count16 = count16 + {4'd0, bits[b]};
        end
    endfunction

    reg       changed_valid;
    reg       count_valid;
    reg [31:0] changed;
    reg [4:0] count_low;
    reg [4:0] count_high;

    always @(posedge clk) begin
        if (reset || restart) begin
            changed_valid <= 1'b0;
            count_valid <= 1'b0;
        end else begin
            changed_valid <= land_even || land_odd;
            count_valid <= changed_valid;
        end
        if (land_even || land_odd)
            changed <= landed_signs ^ channel_signs;
        if (changed_valid) begin
            count_low <= count16(changed[15:0]);
            count_high <= count16(changed[31:16]);
        end
    end

    always @(posedge clk) begin
        if (reset || restart || start)
            corrected <= 11'd0;
        else if (count_valid)
            corrected <= corrected + {6'd0, count_low} + {6'd0, count_high};
    end

    // Hold busy from the start until the last word is taken and counted
    reg retiring;

    wire draining = issuing || advance || (|tag_valid) || complete || changed_valid || count_valid || waiting_valid || out_valid;

    always @(posedge clk) begin
        if (reset || restart)
            retiring <= 1'b0;
        else if (start)
            retiring <= start_enable;
        else if (!draining)
            retiring <= 1'b0;
    end

    assign busy = retiring;

endmodule
