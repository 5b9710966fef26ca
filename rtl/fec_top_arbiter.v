// Round-robin arbiter

module fec_top_arbiter (
    input  [3:0] request,
    input  [1:0] last,
    output [3:0] grant,
    output [1:0] granted
);

    wire [1:0] first = last + 2'd1;

    // Grant a request when no request ranks ahead of it, counting from the one after the last grant.
    // The ranks depend on the last grant alone, so a request passes two gates.
    genvar e;
    genvar j;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_grant
            localparam [1:0] ENGINE = e;
            wire [1:0] rank = ENGINE - first;
            wire [3:0] ahead;

            for (j = 0; j < 4; j = j + 1) begin : g_ahead
                localparam [1:0] OTHER = j;
                wire [1:0] other_rank = OTHER - first;
                assign ahead[j] = other_rank < rank;
            end

            assign grant[e] = request[e] & ~|(request & ahead);
        end
    endgenerate

    assign granted = {grant[3] | grant[2], grant[3] | grant[1]};

endmodule
