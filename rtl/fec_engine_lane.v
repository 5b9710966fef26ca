// Check lane

module fec_engine_lane (
    input            rotate_clk,
    input            input_clk,
    input            select_clk,
    input            scale_clk,
    input            offset_clk,
    input            magnitude_clk,
    input            update_clk,
    input            parameter_clk,

    input      [6:0] app_value,
    input      [3:0] old_r1,
    input      [3:0] old_r2,
    input      [4:0] old_index,
    input            old_parity,
    input            old_sign,
    input      [4:0] rotate_edge,
    input            rotate_fresh,

    input            input_zero,
    input            input_frozen,
    input            input_first,

    input      [4:0] select_edge,

    input      [3:0] next_scale,
    input      [1:0] offset,

    input      [4:0] magnitude_edge,
    input      [5:0] fifo_message,

    output     [5:0] message,
    output           message_sign_next,
    output           final_parity,
    output reg [3:0] new_r1,
    output reg [3:0] new_r2,
    output reg [4:0] new_index,
    output reg       new_parity,
    output reg [6:0] app_update
);

    // Form the old message of the edge
    wire [3:0] old_magnitude = (old_index == rotate_edge) ? old_r2 : old_r1;
    wire       old_negative = old_parity ^ old_sign;
    wire [4:0] old_signed = old_negative ? 5'd0 - {1'b0, old_magnitude} : {1'b0, old_magnitude};

    reg [6:0] app_held;
    reg [4:0] old_message;

    always @(posedge rotate_clk) begin
        app_held <= app_value;
        old_message <= rotate_fresh ? 5'd0 : old_signed;
    end

    // Form Q of the edge
    localparam [5:0] PLUS_31 = 6'b011111;
    localparam [5:0] MINUS_31 = 6'b100001;

    wire [7:0] difference = {app_held[6], app_held} - {{3{old_message[4]}}, old_message};
    wire       above = !difference[7] && (difference[6:5] != 2'b00);
    wire       below = difference[7] && (difference[6:5] != 2'b11 || difference[4:0] == 5'd0);

    reg [5:0] q_next;

    always @(*) begin
        if (input_zero)
            q_next = PLUS_31;
        else if (input_frozen)
            q_next = app_held[6] ? MINUS_31 : PLUS_31;
        else if (above)
            q_next = PLUS_31;
        else if (below)
            q_next = MINUS_31;
        else
            q_next = difference[5:0];
    end

    // Keep the first-edge flag with Q, which spares its fan-out in the loop
    reg [5:0] q;
    reg       select_first;

    always @(posedge input_clk) begin
        q <= q_next;
        select_first <= input_first;
    end

    assign message = q;
    assign message_sign_next = q_next[5];

    // Run the compare-select over the edges of the half-pass
    wire [4:0] q_magnitude = q[5] ? 5'd0 - q[4:0] : q[4:0];

    reg [4:0] min1;
    reg [4:0] min2;
    reg [4:0] index;
    reg       parity;

    wire [4:0] start_min1 = select_first ? 5'd31 : min1;
    wire [4:0] start_min2 = select_first ? 5'd31 : min2;
    wire [4:0] start_index = select_first ? 5'd0 : index;
    wire       start_parity = select_first ? 1'b0 : parity;

    always @(posedge select_clk) begin
        parity <= start_parity ^ q[5];
        if (q_magnitude < start_min1) begin
            min1 <= q_magnitude;
            min2 <= start_min1;
            index <= select_edge;
        end else if (q_magnitude < start_min2) begin
            min1 <= start_min1;
            min2 <= q_magnitude;
            index <= start_index;
        end else begin
            min1 <= start_min1;
            min2 <= start_min2;
            index <= start_index;
        end
    end

    // Keep a copy of the scale in each lane to spare the wide fan-out
    reg [3:0] scale;

    always @(posedge parameter_clk) begin
        scale <= next_scale;
    end

    // Scale the minima
    wire [8:0] scaled1 = scale * min1;
    wire [8:0] scaled2 = scale * min2;

    reg [5:0] floor1;
    reg [5:0] floor2;
    reg [4:0] final_index;
    reg       parity_held;

    always @(posedge scale_clk) begin
        floor1 <= scaled1[8:3];
        floor2 <= scaled2[8:3];
        final_index <= index;
        parity_held <= parity;
    end

    assign final_parity = parity_held;

    // Subtract the offset and clamp to 0 to 15
    wire [6:0] offset1 = {1'b0, floor1} - {5'd0, offset};
    wire [6:0] offset2 = {1'b0, floor2} - {5'd0, offset};
    wire [3:0] clamped1 = offset1[6] ? 4'd0 : (offset1[5:4] != 2'b00) ? 4'd15 : offset1[3:0];
    wire [3:0] clamped2 = offset2[6] ? 4'd0 : (offset2[5:4] != 2'b00) ? 4'd15 : offset2[3:0];

    always @(posedge offset_clk) begin
        new_r1 <= clamped1;
        new_r2 <= clamped2;
        new_index <= final_index;
        new_parity <= parity_held;
    end

    // Pick the new message magnitude of the edge
    reg [3:0] r_magnitude;
    reg       r_parity;

    always @(posedge magnitude_clk) begin
        r_magnitude <= (new_index == magnitude_edge) ? new_r2 : new_r1;
        r_parity <= new_parity;
    end

    // Add the new message to Q
    wire       r_negative = r_parity ^ fifo_message[5];
    wire [6:0] r_signed = r_negative ? 7'd0 - {3'd0, r_magnitude} : {3'd0, r_magnitude};

    // The sum stays within -46 to 46, so the clamp to 63 never acts.
    always @(posedge update_clk) begin
        app_update <= {fifo_message[5], fifo_message} + r_signed;
    end

endmodule
