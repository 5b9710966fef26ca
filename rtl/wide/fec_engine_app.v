// APP memory of the wide-bank derivative

module fec_engine_app (
    input          clk,
    input          reset,
    input          scan_en,

    input          read_valid,
    input          read_bank,
    input    [7:0] read_address,

    input          writeback_valid,
    input          writeback_bank,
    input    [7:0] writeback_address,
    input  [255:0] writeback_data,

    input          slot_valid,
    input          slot_bank,
    input          slot_write,
    input    [7:0] slot_address,
    input  [255:0] slot_data,

    output [255:0] read_data0,
    output [255:0] read_data1
);

    // Sort the requests of the next cycle by bank
    wire read0 = read_valid && !read_bank;
    wire read1 = read_valid && read_bank;
    wire writeback0 = writeback_valid && !writeback_bank;
    wire writeback1 = writeback_valid && writeback_bank;
    wire slot0 = slot_valid && !slot_bank;
    wire slot1 = slot_valid && slot_bank;

    // Register the macro inputs
    reg       enable0;
    reg       enable1;
    reg       write0;
    reg       write1;
    reg [7:0] address0;
    reg [7:0] address1;

    always @(posedge clk) begin
        if (reset) begin
            enable0 <= 1'b0;
            enable1 <= 1'b0;
            write0 <= 1'b0;
            write1 <= 1'b0;
        end else begin
            enable0 <= read0 || writeback0 || slot0;
            enable1 <= read1 || writeback1 || slot1;
            write0 <= !read0 && (writeback0 || (slot0 && slot_write));
            write1 <= !read1 && (writeback1 || (slot1 && slot_write));
        end
    end

    always @(posedge clk) begin
        if (read0)
            address0 <= read_address;
        else if (writeback0)
            address0 <= writeback_address;
        else
            address0 <= slot_address;
        if (read1)
            address1 <= read_address;
        else if (writeback1)
            address1 <= writeback_address;
        else
            address1 <= slot_address;
    end

    // Share one write word between the banks
    wire write_clk;
    reg [255:0] write_data;

    fec_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (writeback_valid || (slot_valid && slot_write)),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        if (writeback_valid)
            write_data <= writeback_data;
        else
            write_data <= slot_data;
    end

    // Instantiate the two banks
    // BANK MEMORY BEGIN (the derivative's one difference from rtl/fec_engine_app.v)
    // One 256x256 macro holds each bank's whole word.
    wire [255:0] macro_data0;
    wire [255:0] macro_data1;

    fec_sram_256x256 u_app0 (
        .clk        (clk),
        .enable     (enable0),
        .write      (write0),
        .address    (address0),
        .write_data (write_data),
        .read_data  (macro_data0)
    );

    fec_sram_256x256 u_app1 (
        .clk        (clk),
        .enable     (enable1),
        .write      (write1),
        .address    (address1),
        .write_data (write_data),
        .read_data  (macro_data1)
    );
    // BANK MEMORY END

    // Register the read words one cycle after the read
    reg read_done0;
    reg read_done1;

    always @(posedge clk) begin
        if (reset) begin
            read_done0 <= 1'b0;
            read_done1 <= 1'b0;
        end else begin
            read_done0 <= enable0 && !write0;
            read_done1 <= enable1 && !write1;
        end
    end

    wire capture0_clk;
    wire capture1_clk;
    reg [255:0] captured0;
    reg [255:0] captured1;

    fec_clock_gate u_capture0_gate (
        .clk       (clk),
        .enable    (read_done0),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (capture0_clk)
    );

    fec_clock_gate u_capture1_gate (
        .clk       (clk),
        .enable    (read_done1),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (capture1_clk)
    );

    always @(posedge capture0_clk) begin
        captured0 <= macro_data0;
    end

    always @(posedge capture1_clk) begin
        captured1 <= macro_data1;
    end

    assign read_data0 = captured0;
    assign read_data1 = captured1;

    // Arm the checks once reset has acted, since gate-level runs start from any state. The flag
    // starts set, as a random start that cleared it armed the checks on unreset state.
    reg checks_waiting;

    initial checks_waiting = 1'b1;

    always @(posedge clk) begin
        if (reset)
            checks_waiting <= 1'b0;
    end

    // Allow one access per bank and cycle (DR1)
    bank0_single_access: assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_waiting !== 1'b0)
        !(read0 && writeback0) && !(read0 && slot0) && !(writeback0 && slot0));

    bank1_single_access: assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_waiting !== 1'b0)
        !(read1 && writeback1) && !(read1 && slot1) && !(writeback1 && slot1));

endmodule
