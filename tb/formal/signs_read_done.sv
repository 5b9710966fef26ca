// Sign memory read-flag proof

module signs_read_done_proof (
    input         clk,
    input         reset_next,
    input         scan_en,
    input         read_valid,
    input   [7:0] read_address,
    input         collect,
    input   [1:0] collect_slot,
    input  [31:0] collect_signs,
    input         write_valid,
    input   [7:0] write_address,
    input [127:0] macro_data
);

    // Register the reset as the engine does, and keep its last two cycles
    reg reset = 1'b0;
    reg reset_last = 1'b0;
    reg reset_before = 1'b0;

    always @(posedge clk) begin
        reset <= reset_next;
        reset_last <= reset;
        reset_before <= reset_last;
    end

    // The engine holds its reset for at least two cycles
    always @(*)
        assume (!(reset_last && !reset && !reset_before));

    wire [127:0] read_data_original;
    wire [127:0] read_data_mutant;
    wire macro_enable_original;
    wire macro_enable_mutant;
    wire macro_write_original;
    wire macro_write_mutant;
    wire [7:0] macro_address_original;
    wire [7:0] macro_address_mutant;
    wire [127:0] macro_write_data_original;
    wire [127:0] macro_write_data_mutant;

    // Both copies see the same memory output, which the equal memory inputs
    // asserted below justify.
    fec_engine_signs original (
        .clk (clk), .reset (reset), .scan_en (scan_en), .read_valid (read_valid), .read_address (read_address),
        .collect (collect), .collect_slot (collect_slot), .collect_signs (collect_signs),
        .write_valid (write_valid), .write_address (write_address), .read_data (read_data_original),
        .\u_sign.read_data (macro_data), .\u_sign.enable (macro_enable_original), .\u_sign.write (macro_write_original),
        .\u_sign.address (macro_address_original), .\u_sign.write_data (macro_write_data_original)
    );

    fec_engine_signs_mutant mutant (
        .clk (clk), .reset (reset), .scan_en (scan_en), .read_valid (read_valid), .read_address (read_address),
        .collect (collect), .collect_slot (collect_slot), .collect_signs (collect_signs),
        .write_valid (write_valid), .write_address (write_address), .read_data (read_data_mutant),
        .\u_sign.read_data (macro_data), .\u_sign.enable (macro_enable_mutant), .\u_sign.write (macro_write_mutant),
        .\u_sign.address (macro_address_mutant), .\u_sign.write_data (macro_write_data_mutant)
    );

    always @(*) begin
        assert (read_data_original == read_data_mutant);
        assert (macro_enable_original == macro_enable_mutant);
        assert (macro_write_original == macro_write_mutant);
        assert (macro_address_original == macro_address_mutant);
        assert (macro_write_data_original == macro_write_data_mutant);
    end

endmodule
