// Core registers

module fec_regs (
    input              clk,
    input              reset_n,
    input              scan_en,
    input              access_valid,
    input              access_write,
    input      [9:0]   access_address,
    input      [31:0]  access_wdata,
    output reg         access_done,
    output reg [31:0]  access_rdata,
    output reg         access_error,
    output reg         hist_read,
    output             hist_select,
    output     [7:0]   hist_word,
    input              hist_read_done,
    input      [31:0]  hist_read_data,
    input              hist_clearing,
    input              boundary,
    input      [1:0]   norm_offset,
    input      [3:0]   norm_scale,
    input      [2:0]   norm_entry,
    output reg         mon_en,
    output reg [5:0]   fixed_norm,
    output reg [95:0]  thresh,
    output reg [47:0]  norm_table,
    input              shift_start,
    input              stager_drained,
    output             restart_hold,
    output reg         restart_clear
);

    localparam [31:0] BLOCK_ID = 32'hCBFEC001;
    localparam [5:0]  FIXED_RESET = {4'd6, 2'd1};
    localparam [95:0] THRESH_RESET = {12'd4095, 12'd2048, 12'd1024, 12'd512,
                                      12'd256, 12'd128, 12'd64, 12'd32};
    localparam [47:0] TABLE_RESET = {4'd4, 2'd3, 4'd5, 2'd3, 4'd5, 2'd2, 4'd6, 2'd2,
                                     4'd6, 2'd1, 4'd7, 2'd1, 4'd7, 2'd0, 4'd8, 2'd0};

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] DRAIN = 2'd1;
    localparam [1:0] GUARD = 2'd2;

    wire reset = ~reset_n;

    // Decode the word address
    wire [1:0] region = access_address[9:8];
    wire [4:0] index = access_address[4:0];
    wire low = (region == 2'd0) & (access_address[7:5] == 3'd0);
    wire is_id = low & (index == 5'd0);
    wire is_ctrl = low & (index == 5'd1);
    wire is_commit = low & (index == 5'd2);
    wire is_restart = low & (index == 5'd3);
    wire is_status = low & (index == 5'd4);
    wire is_shift_count = low & (index == 5'd5);
    wire is_applied = low & (index == 5'd6);
    wire is_norm_now = low & (index == 5'd7);
    wire is_fixed = low & (index == 5'd8);
    wire is_alarm = low & (index == 5'd10);
    wire is_thresh = low & (index[4:3] == 2'b10);
    wire is_table = low & (index[4:3] == 2'b11);
    wire is_hist = (region == 2'd1) | (region == 2'd2);
    wire mapped = is_id | is_ctrl | is_commit | is_restart | is_status | is_shift_count
                | is_applied | is_norm_now | is_fixed | is_alarm | is_thresh | is_table | is_hist;

    assign hist_select = access_address[9];
    assign hist_word = access_address[7:0];

    // Execute one cycle after the request
    reg executing;
    wire write_strobe = executing & access_write;
    wire ctrl_write = write_strobe & is_ctrl;
    wire fixed_write = write_strobe & is_fixed;
    wire commit_write = write_strobe & is_commit & access_wdata[0];
    wire restart_write = write_strobe & is_restart & access_wdata[0];
    wire status_write = write_strobe & is_status & access_wdata[0];
    wire alarm_write = write_strobe & is_alarm & access_wdata[0];
    wire [7:0] thresh_write = {8{write_strobe & is_thresh}} & (8'd1 << index[2:0]);
    wire [7:0] table_write = {8{write_strobe & is_table}} & (8'd1 << index[2:0]);
    wire hist_start = executing & ~access_write & is_hist;

    always @(posedge clk) begin
        if (!reset_n) begin
            executing <= 1'b0;
            hist_read <= 1'b0;
            access_done <= 1'b0;
        end else begin
            executing <= access_valid;
            if (hist_start)
                hist_read <= 1'b1;
            else if (hist_read_done)
                hist_read <= 1'b0;
            access_done <= (executing & ~hist_start) | (hist_read & hist_read_done);
        end
    end

    // Shadow set
    reg         shadow_mon_en;
    wire [5:0]  shadow_fixed;
    wire [95:0] shadow_thresh;
    wire [47:0] shadow_table;

    always @(posedge clk) begin
        if (!reset_n)
            shadow_mon_en <= 1'b1;
        else if (ctrl_write)
            shadow_mon_en <= access_wdata[0];
    end

    wire fixed_clk;
    reg [5:0] fixed_value;
    fec_clock_gate u_fixed_gate (
        .clk       (clk),
        .enable    (fixed_write),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (fixed_clk)
    );

    always @(posedge fixed_clk) begin
        if (!reset_n)
            fixed_value <= FIXED_RESET;
        else
            fixed_value <= {access_wdata[7:4], access_wdata[1:0]};
    end

    assign shadow_fixed = fixed_value;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire thresh_clk;
            wire table_clk;
            reg [11:0] thresh_value;
            reg [5:0]  table_value;

            fec_clock_gate u_thresh_gate (
                .clk       (clk),
                .enable    (thresh_write[i]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (thresh_clk)
            );

            fec_clock_gate u_table_gate (
                .clk       (clk),
                .enable    (table_write[i]),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (table_clk)
            );

            always @(posedge thresh_clk) begin
                if (!reset_n)
                    thresh_value <= THRESH_RESET[12 * i +: 12];
                else
                    thresh_value <= access_wdata[11:0];
            end

            always @(posedge table_clk) begin
                if (!reset_n)
                    table_value <= TABLE_RESET[6 * i +: 6];
                else
                    table_value <= {access_wdata[7:4], access_wdata[1:0]};
            end

            assign shadow_thresh[12 * i +: 12] = thresh_value;
            assign shadow_table[6 * i +: 6] = table_value;
        end
    endgenerate

    // Apply a pending commit at the shift boundary
    reg commit_pending;
    reg [31:0] shift_count;
    reg [31:0] applied_shift;
    wire apply = boundary & commit_pending;

    always @(posedge clk) begin
        if (!reset_n)
            commit_pending <= 1'b0;
        else
            commit_pending <= commit_write | (commit_pending & ~boundary);
    end

    wire active_clk;
    fec_clock_gate u_active_gate (
        .clk       (clk),
        .enable    (apply),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always @(posedge active_clk) begin
        if (!reset_n) begin
            mon_en <= 1'b1;
            fixed_norm <= FIXED_RESET;
            thresh <= THRESH_RESET;
            norm_table <= TABLE_RESET;
            applied_shift <= 32'd0;
        end else begin
            mon_en <= shadow_mon_en;
            fixed_norm <= shadow_fixed;
            thresh <= shadow_thresh;
            norm_table <= shadow_table;
            applied_shift <= shift_count;
        end
    end

    // Count shifts and keep the parameters of the last one
    reg [8:0] norm_now;

    always @(posedge clk) begin
        if (!reset_n || restart_clear)
            shift_count <= 32'd0;
        else if (shift_start)
            shift_count <= shift_count + 32'd1;
    end

    always @(posedge clk) begin
        if (!reset_n)
            norm_now <= 9'd0;
        else if (shift_start)
            norm_now <= {norm_entry, norm_scale, norm_offset};
    end

    // Keep the core reset flag until software clears it
    reg core_reset_flag;

    always @(posedge clk) begin
        if (!reset_n)
            core_reset_flag <= 1'b1;
        else if (status_write)
            core_reset_flag <= 1'b0;
    end

    // Raise signal degrade on a shift at the last entry
    // A set wins over a clear in the same cycle, so no degraded shift goes unreported.
    reg signal_degrade;
    wire degrade_start = shift_start & (norm_entry == 3'd7);

    always @(posedge clk) begin
        if (!reset_n)
            signal_degrade <= 1'b0;
        else if (degrade_start)
            signal_degrade <= 1'b1;
        else if (alarm_write)
            signal_degrade <= 1'b0;
    end

    // Sequence a restart
    reg [1:0] restart_state;
    reg [3:0] restart_count;
    wire restart_pending = restart_state != IDLE;
    assign restart_hold = restart_pending | restart_write;

    always @(posedge clk) begin
        if (!reset_n) begin
            restart_state <= IDLE;
            restart_count <= 4'd0;
            restart_clear <= 1'b0;
        end else begin
            restart_clear <= 1'b0;
            case (restart_state)
                IDLE: begin
                    restart_count <= 4'd0;
                    if (restart_write)
                        restart_state <= DRAIN;
                end
                DRAIN: begin
                    if (restart_count != 4'd3) begin
                        restart_count <= restart_count + 4'd1;
                    end else if (stager_drained) begin
                        restart_clear <= 1'b1;
                        restart_count <= 4'd0;
                        restart_state <= GUARD;
                    end
                end
                default: begin
                    restart_count <= restart_count + 4'd1;
                    if (restart_count == 4'd7)
                        restart_state <= IDLE;
                end
            endcase
        end
    end

    // Form the read data
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (!access_write) begin
            if (is_id)
                read_value = BLOCK_ID;
            if (is_ctrl)
                read_value = {31'd0, shadow_mon_en};
            if (is_status)
                read_value = {28'd0, hist_clearing, restart_pending, commit_pending, core_reset_flag};
            if (is_shift_count)
                read_value = shift_count;
            if (is_applied)
                read_value = applied_shift;
            if (is_norm_now)
                read_value = {21'd0, norm_now[8:6], norm_now[5:2], 2'd0, norm_now[1:0]};
            if (is_fixed)
                read_value = {24'd0, shadow_fixed[5:2], 2'd0, shadow_fixed[1:0]};
            if (is_alarm)
                read_value = {31'd0, signal_degrade};
            if (is_thresh)
                read_value = {20'd0, shadow_thresh[12 * index[2:0] +: 12]};
            if (is_table)
                read_value = {24'd0, shadow_table[6 * index[2:0] + 2 +: 4], 2'd0, shadow_table[6 * index[2:0] +: 2]};
        end
    end

    always @(posedge clk) begin
        if (executing) begin
            access_rdata <= read_value;
            access_error <= ~mapped;
        end else if (hist_read & hist_read_done) begin
            access_rdata <= hist_read_data;
            access_error <= 1'b0;
        end
    end

endmodule
