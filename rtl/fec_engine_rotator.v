// Lane rotator

module fec_engine_rotator #(
    parameter LANES = 32,
    parameter WIDTH = 7
) (
    input  [LANES * WIDTH - 1:0] data_in,
    input                  [4:0] amount,
    output [LANES * WIDTH - 1:0] data_out
);

    localparam BITS = LANES * WIDTH;

    wire [BITS - 1:0] stage [0:5];

    assign stage[0] = data_in;

    // Move element i + 2^b into lane i when bit b of the amount is set
    genvar b;
    generate
        for (b = 0; b < 5; b = b + 1) begin : g_stage
            localparam STEP = WIDTH * (1 << b);
            assign stage[b + 1] = amount[b] ? {stage[b][STEP - 1:0], stage[b][BITS - 1:STEP]} : stage[b];
        end
    endgenerate

    assign data_out = stage[5];

endmodule
