// APB slave and crossing

module fec_apb (
    input              pclk,
    input              apb_reset_n,
    input              apb_port_enable,
    input              apb_psel,
    input              apb_penable,
    input              apb_pwrite,
    input      [11:0]  apb_paddr,
    input      [31:0]  apb_pwdata,
    output     [31:0]  apb_prdata,
    output             apb_pready,
    output             apb_pslverr,
    input              clk,
    input              core_reset_n,
    input              scan_en,
    output reg         access_valid,
    output reg         access_write,
    output reg [9:0]   access_address,
    output reg [31:0]  access_wdata,
    input              access_done,
    input      [31:0]  access_rdata,
    input              access_error
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] HOLD = 2'd1;
    localparam [1:0] WAIT = 2'd2;

    // APB side
    reg  [1:0]  state;
    reg         request;
    reg  [9:0]  address;
    reg         write;
    reg  [31:0] wdata;
    reg         ready;
    reg         error;
    reg  [31:0] rdata;
    wire        core_running;
    wire        ack_seen;

    // Core side
    reg         ack;
    reg         active;
    reg  [31:0] core_rdata;
    reg         core_error;
    wire        request_seen;

    // Synchronize each direction
    fec_sync u_core_reset_sync (
        .clk (pclk),
        .d   (core_reset_n),
        .q   (core_running)
    );

    fec_sync u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_seen)
    );

    fec_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // Start on select alone, as the setup phase may fall in the cycles that the reset synchronizer still holds.
    // The access just completed still shows select and enable in its last cycle, and is skipped.
    wire start = (state == IDLE) & apb_psel & ~(apb_penable & ready);

    // Hold the access while the request is up
    always @(posedge pclk) begin
        if (start) begin
            address <= apb_paddr[11:2];
            write <= apb_pwrite;
            wdata <= apb_pwdata;
        end
    end

    // Run the four-phase handshake, and fail the access once the core is seen in reset
    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            state <= IDLE;
            request <= 1'b0;
            ready <= 1'b0;
            error <= 1'b0;
        end else begin
            ready <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (!core_running) begin
                            ready <= 1'b1;
                            error <= 1'b1;
                        end else if (!ack_seen) begin
                            request <= 1'b1;
                            state <= WAIT;
                        end else begin
                            state <= HOLD;
                        end
                    end
                end
                HOLD: begin
                    if (!core_running) begin
                        ready <= 1'b1;
                        error <= 1'b1;
                        state <= IDLE;
                    end else if (!ack_seen) begin
                        request <= 1'b1;
                        state <= WAIT;
                    end
                end
                default: begin
                    if (!core_running) begin
                        request <= 1'b0;
                        ready <= 1'b1;
                        error <= 1'b1;
                        state <= IDLE;
                    end else if (ack_seen) begin
                        request <= 1'b0;
                        ready <= 1'b1;
                        error <= core_error;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Take the read data once the acknowledge is seen
    wire complete = (state == WAIT) & core_running & ack_seen;

    always @(posedge pclk) begin
        if (complete)
            rdata <= core_rdata;
        else if (!ready)
            rdata <= 32'd0;
    end

    assign apb_pready = ready & apb_port_enable;
    assign apb_pslverr = ready & error & apb_port_enable;
    assign apb_prdata = rdata;

    // Capture the access in the core once the request is seen
    wire capture = request_seen & ~ack & ~active;
    wire capture_clk;

    fec_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .reset     (~core_reset_n),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        access_address <= address;
        access_write <= write;
        access_wdata <= wdata;
    end

    // Raise the acknowledge when the registers are done, and drop it after the request. An access
    // whose request falls before it is done was cut by the APB side's reset: it ends without an
    // acknowledge, so that the next request is captured and not answered with its result.
    reg cut;

    always @(posedge clk) begin
        if (!core_reset_n) begin
            access_valid <= 1'b0;
            active <= 1'b0;
            ack <= 1'b0;
            cut <= 1'b0;
        end else begin
            access_valid <= capture;
            if (capture)
                active <= 1'b1;
            else if (access_done)
                active <= 1'b0;
            if (access_done)
                cut <= 1'b0;
            else if (active & ~request_seen)
                cut <= 1'b1;
            if (access_done & request_seen & ~cut)
                ack <= 1'b1;
            else if (!request_seen)
                ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (access_done) begin
            core_rdata <= access_rdata;
            core_error <= access_error;
        end
    end

endmodule
