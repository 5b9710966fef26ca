// Histogram update

module fec_top_histogram (
    input             clk,
    input             reset_n,
    input             scan_en,
    input             start,
    input      [3:0]  last_step,
    output     [3:0]  issue_step,
    input      [7:0]  issue_address,
    output     [3:0]  fetch_step,
    input      [31:0] fetch_increment,
    input             read_request,
    input      [7:0]  read_address,
    output            read_done,
    output     [31:0] read_data,
    output            clearing,
    output reg        sram_enable,
    output reg        sram_write,
    output reg [7:0]  sram_address,
    output reg [31:0] sram_write_data,
    input      [31:0] sram_read_data
);

    wire reset = ~reset_n;

    // Clearing
    reg        clear_active;
    reg [7:0]  clear_address;

    // Update sequence
    reg        pending;
    reg        busy;
    reg        gap;
    reg [3:0]  step;

    // Pipeline
    reg        command_update;
    reg        command_read;
    reg [3:0]  command_step;
    reg        fetch_update;
    reg        fetch_read;
    reg [7:0]  fetch_address;
    reg [3:0]  fetch_step_held;
    reg        add_update;
    reg        add_read;
    reg [7:0]  add_address;
    reg [31:0] add_increment;
    reg [31:0] read_word;
    reg [7:0]  result_address;

    assign clearing = clear_active;
    assign issue_step = step;
    assign fetch_step = fetch_step_held;
    assign read_done = add_read;
    assign read_data = read_word;

    // Clear every word once after reset
    always @(posedge clk) begin
        if (!reset_n) begin
            clear_active <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_active) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255)
                clear_active <= 1'b0;
        end
    end

    // Start a sequence once clearing and the last sequence are done
    wire update_busy = busy | command_update | fetch_update | add_update;
    wire begin_sequence = (start | pending) & ~clear_active & ~update_busy;

    // Issue a read every other cycle, so that writes fall between them
    wire issue = busy & ~gap;

    always @(posedge clk) begin
        if (!reset_n) begin
            pending <= 1'b0;
            busy <= 1'b0;
            gap <= 1'b0;
            step <= 4'd0;
        end else begin
            pending <= (pending | start) & ~begin_sequence;
            if (begin_sequence) begin
                busy <= 1'b1;
                gap <= 1'b0;
                step <= 4'd0;
            end else if (issue) begin
                gap <= 1'b1;
                step <= step + 4'd1;
                if (step == last_step)
                    busy <= 1'b0;
            end else begin
                gap <= 1'b0;
            end
        end
    end

    // Serve a register read only while no update is under way
    wire read_busy = command_read | fetch_read | add_read;
    wire read_issue = read_request & ~read_busy & ~update_busy & ~clear_active;

    // Drive the SRAM commands from flops
    always @(posedge clk) begin
        if (!reset_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            command_update <= 1'b0;
            command_read <= 1'b0;
        end else begin
            sram_enable <= clear_active | add_update | issue | read_issue;
            sram_write <= clear_active | add_update;
            command_update <= issue;
            command_read <= read_issue;
        end
    end

    always @(posedge clk) begin
        if (clear_active)
            sram_address <= clear_address;
        else if (add_update)
            sram_address <= add_address;
        else if (issue)
            sram_address <= issue_address;
        else
            sram_address <= read_address;
        command_step <= step;
    end

    // Follow each read to the adder
    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_update <= 1'b0;
            fetch_read <= 1'b0;
            add_update <= 1'b0;
            add_read <= 1'b0;
        end else begin
            fetch_update <= command_update;
            fetch_read <= command_read;
            add_update <= fetch_update;
            add_read <= fetch_read;
        end
    end

    always @(posedge clk) begin
        fetch_step_held <= command_step;
        fetch_address <= sram_address;
        add_address <= fetch_address;
        add_increment <= fetch_increment;
    end

    // Capture the SRAM output before any logic
    wire read_clk;
    fec_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (fetch_update | fetch_read),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk)
        read_word <= sram_read_data;

    // Take the previous sum when the last step hit the same word, whose write is still ahead of this read.
    // The previous step's address is known one stage early, so the compare is registered.
    reg bypass;

    always @(posedge clk)
        bypass <= (fetch_step_held != 4'd0) & (fetch_address == result_address);

    wire [31:0] operand = bypass ? sram_write_data : read_word;

    wire result_clk;
    fec_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (clear_active | add_update),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        if (!reset_n || clear_active)
            sram_write_data <= 32'd0;
        else
            sram_write_data <= operand + add_increment;
    end

    always @(posedge clk) begin
        if (add_update)
            result_address <= add_address;
    end

endmodule
