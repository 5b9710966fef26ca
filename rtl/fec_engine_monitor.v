// Shift counts and readiness

module fec_engine_monitor #(
    parameter LANES = 32
) (
    input                  clk,
    input                  reset,
    input                  restart,
    input                  start,

    input                  norm_valid,
    input            [1:0] norm_offset,
    input            [3:0] norm_scale,
    output reg       [1:0] offset,
    output reg       [3:0] next_scale,

    input                  parity_capture,
    input                  parity_add,
    input  [LANES - 1:0]   parities,
    input                  shift_final,
    input                  retire_busy,
    input           [10:0] corrected,
    input                  loaded,
    input                  overlap_allowed,

    output reg       [9:0] mon_unsat,
    output reg      [10:0] mon_corrected,
    output reg             mon_valid,
    output reg             mon_ready
);

    // Register offset and scale for the next shift
    reg [1:0] next_offset;
    reg       norm_pending;

    always @(posedge clk) begin
        if (norm_valid) begin
            next_offset <= norm_offset;
            next_scale <= norm_scale;
        end
        if (start)
            offset <= next_offset;
    end

    always @(posedge clk) begin
        if (reset || restart || start)
            norm_pending <= 1'b0;
        else if (norm_valid)
            norm_pending <= 1'b1;
    end

    // Count the unsatisfied checks of the half-pass in two halves, then add
    // them to the count of the shift
    localparam HALF = LANES / 2;

    function [4:0] count_ones;
        input [HALF - 1:0] bits;
        integer b;
        begin
            count_ones = 5'd0;
            for (b = 0; b < HALF; b = b + 1)
                count_ones = count_ones + {4'd0, bits[b]};
        end
    endfunction

    reg [4:0] unsat_low;
    reg [4:0] unsat_high;
    reg [9:0] unsat;

    always @(posedge clk) begin
        if (parity_capture) begin
            unsat_low <= count_ones(parities[HALF - 1:0]);
            unsat_high <= count_ones(parities[LANES - 1:HALF]);
        end
    end

    always @(posedge clk) begin
        if (reset || restart || start)
            unsat <= 10'd0;
        else if (parity_add)
            unsat <= unsat + {5'd0, unsat_low} + {5'd0, unsat_high};
    end

    // Report the counts once processing and retirement are done
    reg processed;
    reg reported;

    always @(posedge clk) begin
        if (reset || restart) begin
            processed <= 1'b1;
            reported <= 1'b1;
        end else if (start) begin
            processed <= 1'b0;
            reported <= 1'b0;
        end else begin
            if (shift_final)
                processed <= 1'b1;
            if (mon_valid)
                reported <= 1'b1;
        end
    end

    wire report = processed && !reported && !retire_busy && !mon_valid && !start;

    always @(posedge clk) begin
        if (reset || restart)
            mon_valid <= 1'b0;
        else
            mon_valid <= report;
    end

    always @(posedge clk) begin
        if (reset) begin
            mon_unsat <= 10'd0;
            mon_corrected <= 11'd0;
        end else if (report) begin
            mon_unsat <= unsat;
            mon_corrected <= corrected;
        end
    end

    // Signal readiness for the next start
    always @(posedge clk) begin
        if (reset || restart || start)
            mon_ready <= 1'b0;
        else
            mon_ready <= reported && loaded && norm_pending && overlap_allowed;
    end

endmodule
