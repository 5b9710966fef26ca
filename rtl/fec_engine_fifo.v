// V2C FIFO

module fec_engine_fifo #(
    parameter LANES = 32
) (
    input                      clk,
    input                      reset,
    input                      scan_en,
    input                      write,
    input  [LANES * 6 - 1:0]   write_data,
    input                      read,
    input                      capture,
    output [LANES * 6 - 1:0]   read_data
);

    // Keep the read address 25 cycles behind the write address
    localparam [5:0] READ_START = 6'd39;

    reg [5:0] write_address;
    reg [5:0] read_address;

    always @(posedge clk) begin
        if (reset) begin
            write_address <= 6'd0;
            read_address <= READ_START;
        end else begin
            write_address <= write_address + 6'd1;
            read_address <= read_address + 6'd1;
        end
    end

    wire [191:0] macro_data;

    fec_regfile_64x64 u_fifo0 (
        .clk           (clk),
        .read          (read),
        .read_address  (read_address),
        .read_data     (macro_data[63:0]),
        .write         (write),
        .write_address (write_address),
        .write_data    (write_data[63:0])
    );

    fec_regfile_64x64 u_fifo1 (
        .clk           (clk),
        .read          (read),
        .read_address  (read_address),
        .read_data     (macro_data[127:64]),
        .write         (write),
        .write_address (write_address),
        .write_data    (write_data[127:64])
    );

    fec_regfile_64x64 u_fifo2 (
        .clk           (clk),
        .read          (read),
        .read_address  (read_address),
        .read_data     (macro_data[191:128]),
        .write         (write),
        .write_address (write_address),
        .write_data    (write_data[191:128])
    );

    // Register the read word
    wire capture_clk;
    reg [191:0] captured;

    fec_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        captured <= macro_data;
    end

    assign read_data = captured;

endmodule
