// Sign memory

module fec_engine_signs #(
    parameter LANES = 32
) (
    input                  clk,
    input                  reset,
    input                  scan_en,
    input                  read_valid,
    input            [7:0] read_address,
    input                  collect,
    input            [1:0] collect_slot,
    input  [LANES - 1:0]   collect_signs,
    input                  write_valid,
    input            [7:0] write_address,
    output [LANES * 4 - 1:0] read_data
);

    // Collect the Q signs of four edges into one word
    wire [LANES - 1:0] collected [0:3];

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_collect
            wire slot_clk;

            fec_clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (collect && (collect_slot == q)),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            reg [LANES - 1:0] part;

            always @(posedge slot_clk) begin
                part <= collect_signs;
            end

            assign collected[q] = part;
        end
    endgenerate

    // Register the macro inputs
    reg       enable;
    reg       write;
    reg [7:0] address;

    always @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
            write <= 1'b0;
        end else begin
            enable <= read_valid || write_valid;
            write <= write_valid;
        end
    end

    always @(posedge clk) begin
        if (write_valid)
            address <= write_address;
        else
            address <= read_address;
    end

    wire [127:0] macro_data;

    fec_sram_256x128 u_sign (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data ({collected[3], collected[2], collected[1], collected[0]}),
        .read_data  (macro_data)
    );

    // Register the read word for the four edges that use it
    reg read_done;

    always @(posedge clk) begin
        if (reset)
            read_done <= 1'b0;
        else
            read_done <= enable && !write;
    end

    wire word_clk;
    reg [127:0] word;

    fec_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (read_done),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always @(posedge word_clk) begin
        word <= macro_data;
    end

    assign read_data = word;

endmodule
