// Engine schedule

module fec_engine_schedule (
    input            clk,
    input            reset,
    input            scan_en,
    input            start,
    input            restart,

    output reg [2:0] next_number,
    output reg [2:0] next_warm,
    output reg       phase,
    output           overlap_allowed,

    output           read_valid,
    output           read_bank,
    output     [7:0] read_address,
    output           sign_read_valid,
    output     [7:0] sign_read_address,
    output           minima_read_valid,
    output     [5:0] minima_read_address,

    output           t2_valid,
    output           t2_bank,
    output     [4:0] t2_rotation,
    output     [4:0] t2_edge,
    output           t2_fresh,
    output           t3_valid,
    output           t3_zero,
    output           t3_frozen,
    output           t3_first,
    output     [1:0] t3_sign_slot,
    output           t3_sign_write,
    output     [7:0] t3_sign_address,
    output           t4_valid,
    output     [4:0] t4_edge,
    output           t5_last,
    output           t6_last,
    output     [5:0] t6_minima_address,
    output           t7_last,
    output     [5:0] t7_minima_address,
    output           t8_final,
    output           t29_valid,
    output           t30_valid,
    output           t30_active,
    output     [4:0] t30_edge,
    output           t31_active,
    output           t32_active,
    output           t32_bank,
    output     [7:0] t32_address,
    output     [4:0] t32_rotation
);

    localparam DEPTH = 32;
    localparam HEAD = 8;
    // Take rows 2, 1, 0 so that adjacent layers share no block column
    localparam [1:0] FIRST_ROW = 2'd2;
    localparam [1:0] LAST_ROW = 2'd0;

    reg [2:0] shift_number;
    reg [2:0] shift_warm;

    reg       busy;
    reg [1:0] position;
    reg [1:0] row;
    reg       half;
    reg [4:0] step;
    reg [4:0] edge_index;

    // Count shifts of the chain
    always @(posedge clk) begin
        if (reset || restart) begin
            next_number <= 3'd0;
            next_warm <= 3'd0;
            shift_number <= 3'd0;
            shift_warm <= 3'd0;
        end else if (start) begin
            shift_number <= next_number;
            shift_warm <= next_warm;
            next_number <= next_number + 3'd1;
            if (next_warm != 3'd5)
                next_warm <= next_warm + 3'd1;
        end
    end

    // Align the read bank with the cycle of the shift
    always @(posedge clk) begin
        if (reset)
            phase <= 1'b0;
        else if (start)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // Step through check positions, rows, halves and edges
    wire [1:0] first_position = (next_warm >= 3'd3) ? 2'd0 : 2'd3 - next_warm[1:0];
    wire       step_end = (step == 5'd23);
    wire       row_end = (row == LAST_ROW);
    wire [1:0] row_next = row - 2'd1;

    always @(posedge clk) begin
        if (reset || restart) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            position <= first_position;
            row <= FIRST_ROW;
            half <= 1'b0;
            step <= 5'd0;
            edge_index <= 5'd0;
        end else if (busy) begin
            if (!step_end) begin
                step <= step + 5'd1;
                edge_index <= half ? edge_index - 5'd1 : edge_index + 5'd1;
            end else begin
                step <= 5'd0;
                half <= ~half;
                if (half && !row_end) begin
                    row <= row_next;
                end else if (half) begin
                    row <= FIRST_ROW;
                    position <= position + 2'd1;
                    if (position == 2'd3)
                        busy <= 1'b0;
                end
            end
        end
    end

    // Look up the edge of this step, counted down in half 1
    wire [1:0] rom_coupling;
    wire [4:0] rom_column;
    wire [5:0] rom_shift;

    fec_engine_edge_rom u_rom (
        .row        (row),
        .edge_index (edge_index),
        .coupling   (rom_coupling),
        .column     (rom_column),
        .shift      (rom_shift)
    );

    // Number the half-pass within the check memories
    wire [1:0] check_slot = shift_number[1:0] + 2'd1 + position;
    wire [4:0] half_pass = {check_slot, 2'b00} + {1'b0, check_slot, 1'b0} + {2'b00, row, half};

    assign minima_read_valid = busy && (step[4:1] == 4'd0);
    assign minima_read_address = {half_pass, step[0]};

    // Register the ROM entry
    reg       s1_valid;
    reg [1:0] s1_coupling;
    reg [4:0] s1_column;
    reg [5:0] s1_shift;
    reg [1:0] s1_position;
    reg       s1_half;
    reg [4:0] s1_edge;
    reg [4:0] s1_half_pass;
    reg       s1_first;
    reg       s1_last;
    reg       s1_group_last;
    reg       s1_group_first;
    reg       s1_final;

    always @(posedge clk) begin
        if (reset || restart)
            s1_valid <= 1'b0;
        else
            s1_valid <= busy;
    end

    always @(posedge clk) begin
        s1_coupling <= rom_coupling;
        s1_column <= rom_column;
        s1_shift <= rom_shift;
        s1_position <= position;
        s1_half <= half;
        s1_edge <= edge_index;
        s1_half_pass <= half_pass;
        s1_first <= (step == 5'd0);
        s1_last <= step_end;
        s1_group_last <= (step[1:0] == 2'd3);
        s1_group_first <= (step[1:0] == 2'd0);
        s1_final <= step_end && half && row_end && (position == 2'd3);
    end

    // Classify the edge by the state of its variable position
    wire [3:0] position_sum = {2'b00, s1_position} + {1'b0, shift_warm};
    wire [3:0] zero_bound = {2'b00, s1_coupling} + 4'd3;
    wire       edge_zero = (position_sum < zero_bound);
    wire       edge_frozen = !edge_zero && (s1_position < s1_coupling);
    wire       edge_active = !edge_zero && !(s1_position < s1_coupling);
    wire       edge_fresh = (s1_position == 2'd3);

    // Form bank, rotation and APP address
    wire [6:0] parity_sum = {1'b0, s1_shift} + {6'd0, s1_half};
    wire       edge_bank = s1_column[0] ^ parity_sum[0];
    wire [4:0] edge_rotation = parity_sum[5:1];
    wire [4:0] inverse_rotation = 5'd0 - edge_rotation;
    wire [2:0] position_slot = shift_number + 3'd5 + {1'b0, s1_position} - {1'b0, s1_coupling};

    assign read_valid = s1_valid && !edge_zero;
    assign read_bank = edge_bank;
    assign read_address = {position_slot, s1_column};

    wire [7:0] half_pass_times_six = {1'b0, s1_half_pass, 2'b00} + {2'b00, s1_half_pass, 1'b0};

    assign sign_read_valid = s1_valid && s1_group_first;
    assign sign_read_address = half_pass_times_six + {5'd0, s1_edge[4:2]};

    // Carry each edge through the pipeline
    reg  [DEPTH - 1:0] line_valid;
    reg      [DEPTH:0] line_active;
    reg            line_bank [0:DEPTH];
    reg      [7:0] line_address [0:DEPTH];
    reg      [4:0] line_rotation [0:DEPTH];
    reg      [4:0] line_edge [0:DEPTH];

    reg            head_fresh [0:HEAD];
    reg            head_zero [0:HEAD];
    reg            head_frozen [0:HEAD];
    reg      [4:0] head_rotation [0:HEAD];
    reg            head_first [0:HEAD];
    reg            head_last [0:HEAD];
    reg            head_group_last [0:HEAD];
    reg            head_final [0:HEAD];
    reg      [4:0] head_half_pass [0:HEAD];

    integer i;

    always @(posedge clk) begin
        if (reset || restart) begin
            line_valid <= {DEPTH{1'b0}};
            line_active <= {(DEPTH + 1){1'b0}};
        end else begin
            line_valid <= {line_valid[DEPTH - 2:0], s1_valid};
            line_active <= {line_active[DEPTH - 1:0], s1_valid && edge_active};
        end
    end

    // Clock the edge data only while edges are in flight
    wire line_clk;
    wire line_enable = s1_valid || (|line_valid[DEPTH - 1:0]);

    fec_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (line_enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always @(posedge line_clk) begin
        line_bank[0] <= edge_bank;
        line_address[0] <= read_address;
        line_rotation[0] <= inverse_rotation;
        line_edge[0] <= s1_edge;
        for (i = 1; i <= DEPTH; i = i + 1) begin
            line_bank[i] <= line_bank[i - 1];
            line_address[i] <= line_address[i - 1];
            line_rotation[i] <= line_rotation[i - 1];
            line_edge[i] <= line_edge[i - 1];
        end
    end

    always @(posedge line_clk) begin
        head_fresh[0] <= edge_fresh;
        head_zero[0] <= edge_zero;
        head_frozen[0] <= edge_frozen;
        head_rotation[0] <= edge_rotation;
        head_first[0] <= s1_first;
        head_last[0] <= s1_last;
        head_group_last[0] <= s1_group_last;
        head_final[0] <= s1_final;
        head_half_pass[0] <= s1_half_pass;
        for (i = 1; i <= HEAD; i = i + 1) begin
            head_fresh[i] <= head_fresh[i - 1];
            head_zero[i] <= head_zero[i - 1];
            head_frozen[i] <= head_frozen[i - 1];
            head_rotation[i] <= head_rotation[i - 1];
            head_first[i] <= head_first[i - 1];
            head_last[i] <= head_last[i - 1];
            head_group_last[i] <= head_group_last[i - 1];
            head_final[i] <= head_final[i - 1];
            head_half_pass[i] <= head_half_pass[i - 1];
        end
    end

    // A short shift of a chain start must drain before the next one reads,
    // because its last layers share words with the first layers of the next.
    assign overlap_allowed = (shift_warm >= 3'd3) || !(busy || s1_valid || (|line_active));

    // Tap the stages
    assign t2_valid = line_valid[2];
    assign t2_bank = line_bank[2];
    assign t2_rotation = head_rotation[2];
    assign t2_edge = line_edge[2];
    assign t2_fresh = head_fresh[2];

    assign t3_valid = line_valid[3];
    assign t3_zero = head_zero[3];
    assign t3_frozen = head_frozen[3];
    assign t3_first = head_first[3];
    assign t3_sign_slot = line_edge[3][1:0];
    assign t3_sign_write = line_valid[3] && head_group_last[3];

    wire [7:0] t3_half_pass_times_six = {1'b0, head_half_pass[3], 2'b00} + {2'b00, head_half_pass[3], 1'b0};

    assign t3_sign_address = t3_half_pass_times_six + {5'd0, line_edge[3][4:2]};

    assign t4_valid = line_valid[4];
    assign t4_edge = line_edge[4];

    assign t5_last = line_valid[5] && head_last[5];
    assign t6_last = line_valid[6] && head_last[6];
    assign t6_minima_address = {head_half_pass[6], 1'b0};
    assign t7_last = line_valid[7] && head_last[7];
    assign t7_minima_address = {head_half_pass[7], 1'b1};
    assign t8_final = line_valid[8] && head_last[8] && head_final[8];

    assign t29_valid = line_valid[29];
    assign t30_valid = line_valid[30];
    assign t30_active = line_active[30];
    assign t30_edge = line_edge[30];
    assign t31_active = line_active[31];
    assign t32_active = line_active[32];
    assign t32_bank = line_bank[32];
    assign t32_address = line_address[32];
    assign t32_rotation = line_rotation[32];

endmodule
