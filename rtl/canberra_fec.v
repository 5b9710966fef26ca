// canberra-fec top level

module canberra_fec (
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,
    input  [127:0] llr_data,
    input          llr_valid,
    output         llr_ready,
    output [31:0]  dec_data,
    output         dec_valid,
    input          dec_ready,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    input          scan_en,
    input          test_mode,
    input  [35:0]  scan_in,
    output [35:0]  scan_out
);

    // Resets
    wire core_reset_n;
    wire core_port_enable;
    wire apb_reset_n;
    wire apb_port_enable;

    fec_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n),
        .port_enable (core_port_enable)
    );

    fec_reset_sync u_apb_reset (
        .clk         (pclk),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (apb_reset_n),
        .port_enable (apb_port_enable)
    );

    // Engine buses
    wire [127:0] in_data;
    wire [3:0]   in_valid;
    wire [3:0]   in_ready;
    wire [255:0] out_data;
    wire [3:0]   out_valid;
    wire [3:0]   out_ready;
    wire [39:0]  mon_unsat;
    wire [43:0]  mon_corrected;
    wire [3:0]   mon_valid;
    wire [3:0]   mon_ready;
    wire [1:0]   norm_offset;
    wire [3:0]   norm_scale;
    wire [2:0]   norm_entry;
    wire         norm_valid;
    wire         cfg_start;
    wire         cfg_restart;

    // Control between the units
    wire         restart_hold;
    wire         chain_start;
    wire         stager_drained;
    wire         boundary;
    wire         mon_en;
    wire [5:0]   fixed_norm;
    wire [95:0]  thresh;
    wire [47:0]  norm_table;
    wire         hist_clearing;
    wire         hist_read;
    wire         hist_select;
    wire [7:0]   hist_word;
    wire         hist_read_done;
    wire [31:0]  hist_read_data;
    wire         access_valid;
    wire         access_write;
    wire [9:0]   access_address;
    wire [31:0]  access_wdata;
    wire         access_done;
    wire [31:0]  access_rdata;
    wire         access_error;

    fec_stager u_stager (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .port_enable   (core_port_enable),
        .scan_en       (scan_en),
        .llr_data      (llr_data),
        .llr_valid     (llr_valid),
        .llr_ready     (llr_ready),
        .in_data       (in_data),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .restart_hold  (restart_hold),
        .restart_clear (cfg_restart),
        .chain_start   (chain_start),
        .drained       (stager_drained)
    );

    fec_reorder u_reorder (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .port_enable   (core_port_enable),
        .scan_en       (scan_en),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .dec_data      (dec_data),
        .dec_valid     (dec_valid),
        .dec_ready     (dec_ready),
        .restart_hold  (restart_hold),
        .restart_clear (cfg_restart)
    );

    fec_monitor u_monitor (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .mon_valid      (mon_valid),
        .mon_unsat      (mon_unsat),
        .mon_corrected  (mon_corrected),
        .chain_start    (chain_start),
        .restart_hold   (restart_hold),
        .restart_clear  (cfg_restart),
        .mon_en         (mon_en),
        .fixed_norm     (fixed_norm),
        .thresh         (thresh),
        .norm_table     (norm_table),
        .boundary       (boundary),
        .norm_offset    (norm_offset),
        .norm_scale     (norm_scale),
        .norm_entry     (norm_entry),
        .norm_valid     (norm_valid),
        .hist_clearing  (hist_clearing),
        .hist_read      (hist_read),
        .hist_select    (hist_select),
        .hist_word      (hist_word),
        .hist_read_done (hist_read_done),
        .hist_read_data (hist_read_data)
    );

    fec_shift_control u_shift_control (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .mon_ready     (mon_ready),
        .norm_valid    (norm_valid),
        .restart_hold  (restart_hold),
        .restart_clear (cfg_restart),
        .cfg_start     (cfg_start)
    );

    fec_regs u_regs (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_error   (access_error),
        .hist_read      (hist_read),
        .hist_select    (hist_select),
        .hist_word      (hist_word),
        .hist_read_done (hist_read_done),
        .hist_read_data (hist_read_data),
        .hist_clearing  (hist_clearing),
        .boundary       (boundary),
        .norm_offset    (norm_offset),
        .norm_scale     (norm_scale),
        .norm_entry     (norm_entry),
        .mon_en         (mon_en),
        .fixed_norm     (fixed_norm),
        .thresh         (thresh),
        .norm_table     (norm_table),
        .shift_start    (cfg_start),
        .stager_drained (stager_drained),
        .restart_hold   (restart_hold),
        .restart_clear  (cfg_restart)
    );

    fec_apb u_apb (
        .pclk           (pclk),
        .apb_reset_n    (apb_reset_n),
        .apb_port_enable (apb_port_enable),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_error   (access_error)
    );

    // Engines
    fec_engine u_engine0 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .in_data       (in_data),
        .in_valid      (in_valid[0]),
        .in_ready      (in_ready[0]),
        .out_data      (out_data[63:0]),
        .out_valid     (out_valid[0]),
        .out_ready     (out_ready[0]),
        .mon_unsat     (mon_unsat[9:0]),
        .mon_corrected (mon_corrected[10:0]),
        .mon_valid     (mon_valid[0]),
        .mon_ready     (mon_ready[0]),
        .norm_offset   (norm_offset),
        .norm_scale    (norm_scale),
        .norm_valid    (norm_valid),
        .cfg_start     (cfg_start),
        .cfg_restart   (cfg_restart),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:0]),
        .scan_out      (scan_out[7:0])
    );

    fec_engine u_engine1 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .in_data       (in_data),
        .in_valid      (in_valid[1]),
        .in_ready      (in_ready[1]),
        .out_data      (out_data[127:64]),
        .out_valid     (out_valid[1]),
        .out_ready     (out_ready[1]),
        .mon_unsat     (mon_unsat[19:10]),
        .mon_corrected (mon_corrected[21:11]),
        .mon_valid     (mon_valid[1]),
        .mon_ready     (mon_ready[1]),
        .norm_offset   (norm_offset),
        .norm_scale    (norm_scale),
        .norm_valid    (norm_valid),
        .cfg_start     (cfg_start),
        .cfg_restart   (cfg_restart),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:8]),
        .scan_out      (scan_out[15:8])
    );

    fec_engine u_engine2 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .in_data       (in_data),
        .in_valid      (in_valid[2]),
        .in_ready      (in_ready[2]),
        .out_data      (out_data[191:128]),
        .out_valid     (out_valid[2]),
        .out_ready     (out_ready[2]),
        .mon_unsat     (mon_unsat[29:20]),
        .mon_corrected (mon_corrected[32:22]),
        .mon_valid     (mon_valid[2]),
        .mon_ready     (mon_ready[2]),
        .norm_offset   (norm_offset),
        .norm_scale    (norm_scale),
        .norm_valid    (norm_valid),
        .cfg_start     (cfg_start),
        .cfg_restart   (cfg_restart),
        .scan_en       (scan_en),
        .scan_in       (scan_in[23:16]),
        .scan_out      (scan_out[23:16])
    );

    fec_engine u_engine3 (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .in_data       (in_data),
        .in_valid      (in_valid[3]),
        .in_ready      (in_ready[3]),
        .out_data      (out_data[255:192]),
        .out_valid     (out_valid[3]),
        .out_ready     (out_ready[3]),
        .mon_unsat     (mon_unsat[39:30]),
        .mon_corrected (mon_corrected[43:33]),
        .mon_valid     (mon_valid[3]),
        .mon_ready     (mon_ready[3]),
        .norm_offset   (norm_offset),
        .norm_scale    (norm_scale),
        .norm_valid    (norm_valid),
        .cfg_start     (cfg_start),
        .cfg_restart   (cfg_restart),
        .scan_en       (scan_en),
        .scan_in       (scan_in[31:24]),
        .scan_out      (scan_out[31:24])
    );

    // Top scan chains are stitched after synthesis
    assign scan_out[35:32] = 4'd0;

endmodule
