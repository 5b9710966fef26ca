// Stager last-word proof

module stager_last_word_proof (
    input         clk,
    input         reset_n,
    input         port_enable,
    input         scan_en,
    input [127:0] llr_data,
    input         llr_valid,
    input   [3:0] in_ready,
    input         restart_hold,
    input         restart_clear,
    input [127:0] read_data0,
    input [127:0] read_data1
);

    // Start from reset, as the block does
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!reset_n);

    wire [31:0] read_pointer;
    wire  [3:0] engine_left;

    fec_stager stager (
        .clk (clk), .reset_n (reset_n), .port_enable (port_enable), .scan_en (scan_en), .llr_data (llr_data),
        .llr_valid (llr_valid), .llr_ready (), .in_data (), .in_valid (), .in_ready (in_ready),
        .restart_hold (restart_hold), .restart_clear (restart_clear), .chain_start (), .drained (),
        .read_pointer (read_pointer), .engine_left (engine_left), .\u_input0.read_data (read_data0), .\u_input1.read_data (read_data1),
        .\u_input0.clk (), .\u_input0.enable (), .\u_input0.write (), .\u_input0.address (), .\u_input0.write_data (),
        .\u_input1.clk (), .\u_input1.enable (), .\u_input1.write (), .\u_input1.address (), .\u_input1.write_data ()
    );

    // Bit 6 of engine 3's pointer decides its last-word compare only at 255
    wire [7:0] pointer = read_pointer[31:24];

    // Keep the pointer within the engine's words, which makes the proof inductive
    always @(*) begin
        if (started) begin
            assert (pointer >= 8'd144 && pointer <= 8'd192);
            assert (pointer != 8'd192 || !engine_left[3]);
        end
        assert ((pointer == 8'd191) == ((pointer & 8'hBF) == 8'd191));
    end

endmodule
