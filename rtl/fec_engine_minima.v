// Minima memory

module fec_engine_minima #(
    parameter LANES = 32
) (
    input                       clk,
    input                       reset,
    input                       scan_en,
    input                       read_valid,
    input                 [5:0] read_address,
    input                       write_first,
    input                 [5:0] write_first_address,
    input                       write_second,
    input                 [5:0] write_second_address,
    input  [LANES * 14 - 1:0]   write_data,
    output [LANES * 14 - 1:0]   read_data
);

    // Register the macro inputs
    reg       enable;
    reg       write;
    reg       second;
    reg [5:0] address;

    always @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
            write <= 1'b0;
        end else begin
            enable <= read_valid || write_first || write_second;
            write <= write_first || write_second;
        end
    end

    always @(posedge clk) begin
        second <= write_second || (read_valid && read_address[0]);
        if (write_first)
            address <= write_first_address;
        else if (write_second)
            address <= write_second_address;
        else
            address <= read_address;
    end

    wire [511:0] write_pair = {{(512 - LANES * 14){1'b0}}, write_data};
    wire [255:0] macro_write = second ? write_pair[511:256] : write_pair[255:0];
    wire [255:0] macro_data;

    fec_sram_64x256 u_minima (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (macro_write),
        .read_data  (macro_data)
    );

    // Hold word 0 until word 1 arrives, then take both at once
    reg read_first_done;
    reg read_second_done;

    always @(posedge clk) begin
        if (reset) begin
            read_first_done <= 1'b0;
            read_second_done <= 1'b0;
        end else begin
            read_first_done <= enable && !write && !second;
            read_second_done <= enable && !write && second;
        end
    end

    wire first_clk;
    wire pair_clk;
    reg [255:0] first_word;
    reg [LANES * 14 - 1:0] pair;

    fec_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (read_first_done),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    fec_clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (read_second_done),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (pair_clk)
    );

    always @(posedge first_clk) begin
        first_word <= macro_data;
    end

    always @(posedge pair_clk) begin
        pair <= {macro_data[LANES * 14 - 257:0], first_word};
    end

    assign read_data = pair;

endmodule
