// Port assertions of canberra_fec

module fec_port_assertions (
    input        clk,
    input        pclk,
    input        rst_n,
    input        presetn,
    input        llr_valid,
    input        llr_ready,
    input        dec_valid,
    input        dec_ready,
    input [31:0] dec_data,
    input        apb_pready,
    input [31:0] apb_prdata,
    input        apb_pslverr
);

    // Keep the reset as the last three clock edges sampled it. Bit 1 is the
    // value two edges back, which is what a two-flop synchronizer passes on,
    // so a port is in reset at an edge when that bit is 0. Start with ones,
    // because the first two edges come before any synchronizer can act and a
    // random start state may then show a ready or valid high.
    logic [2:0] core_history = 3'b111;
    logic [2:0] apb_history = 3'b111;
    int core_low_edges = 0;
    int apb_low_edges = 0;
    logic core_acted = 1'b0;
    logic apb_acted = 1'b0;

    // sample the core reset
    always @(posedge clk) begin
        core_history <= {core_history[1:0], rst_n};
        if (rst_n === 1'b0 && core_low_edges < 8)
            core_low_edges <= core_low_edges + 1;
        if (core_low_edges >= 4)
            core_acted <= 1'b1;
    end

    // sample the APB reset
    always @(posedge pclk) begin
        apb_history <= {apb_history[1:0], presetn};
        if (presetn === 1'b0 && apb_low_edges < 8)
            apb_low_edges <= apb_low_edges + 1;
        if (apb_low_edges >= 4)
            apb_acted <= 1'b1;
    end

    wire core_in_reset = core_history[1] !== 1'b1;
    wire apb_in_reset = apb_history[1] !== 1'b1;
    wire core_quiet = core_history[1] === 1'b1 && core_history[2] === 1'b1;

    // remember a word that was offered and not taken
    logic offer_pending = 1'b0;
    logic [31:0] offer_data = 32'd0;

    always @(posedge clk) begin
        offer_pending <= dec_valid === 1'b1 && dec_ready !== 1'b1;
        offer_data <= dec_data;
    end

    // forbid transfers on the core ports in reset
    llr_in_reset: assert property (@(posedge clk)
        core_in_reset |-> !(llr_valid === 1'b1 && llr_ready === 1'b1))
        else $error("llr_ transfer completed with the core domain in reset");

    dec_in_reset: assert property (@(posedge clk)
        core_in_reset |-> !(dec_valid === 1'b1 && dec_ready === 1'b1))
        else $error("dec_ transfer completed with the core domain in reset");

    // forbid APB completions in reset
    apb_in_reset_ready: assert property (@(posedge pclk)
        apb_in_reset |-> apb_pready !== 1'b1)
        else $error("apb_pready high with the APB domain in reset");

    // hold an offered word until it is taken
    dec_holds: assert property (@(posedge clk)
        (core_acted && offer_pending && core_quiet) |-> (dec_valid === 1'b1 && dec_data === offer_data))
        else $error("dec_valid fell or dec_data changed before the word was taken");

    // forbid unknown handshakes once reset has acted
    llr_ready_known: assert property (@(posedge clk)
        core_acted |-> !$isunknown(llr_ready))
        else $error("llr_ready unknown after reset");

    dec_valid_known: assert property (@(posedge clk)
        core_acted |-> !$isunknown(dec_valid))
        else $error("dec_valid unknown after reset");

    apb_pready_known: assert property (@(posedge pclk)
        apb_acted |-> !$isunknown(apb_pready))
        else $error("apb_pready unknown after reset");

    apb_response_known: assert property (@(posedge pclk)
        (apb_acted && apb_pready === 1'b1) |-> !$isunknown({apb_prdata, apb_pslverr}))
        else $error("apb_prdata or apb_pslverr unknown with apb_pready high");

endmodule
