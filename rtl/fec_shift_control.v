// Shift start control

module fec_shift_control (
    input            clk,
    input            reset_n,
    input      [3:0] mon_ready,
    input            norm_valid,
    input            restart_hold,
    input            restart_clear,
    output reg       cfg_start
);

    reg [3:0] ready_in;
    reg       phase;
    reg       norm_loaded;

    // Start on odd phase only, so that starts are an even number of cycles apart
    wire start = &ready_in & norm_loaded & phase & ~restart_hold;

    always @(posedge clk) begin
        if (!reset_n) begin
            ready_in <= 4'd0;
            phase <= 1'b0;
            norm_loaded <= 1'b0;
            cfg_start <= 1'b0;
        end else begin
            ready_in <= mon_ready;
            phase <= ~phase;
            cfg_start <= start;
            if (restart_clear || start)
                norm_loaded <= 1'b0;
            else if (norm_valid)
                norm_loaded <= 1'b1;
        end
    end

endmodule
