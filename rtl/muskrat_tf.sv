// ============================================================================
// muskrat_tf.sv -- Second-stage track fitter, top level
// ============================================================================

module muskrat_tf #(
    parameter int FIT_LANES = 8
) (
    // Core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // Tracks in
    input  logic [255:0] trk_in_tdata,
    input  logic         trk_in_tuser,
    input  logic         trk_in_tlast,
    input  logic         trk_in_tvalid,
    output logic         trk_in_tready,

    // Hits in
    input  logic [63:0]  hit_tdata,
    input  logic [7:0]   hit_tkeep,
    input  logic [1:0]   hit_tdest,
    input  logic [10:0]  hit_tuser,
    input  logic         hit_tlast,
    input  logic         hit_tvalid,
    output logic         hit_tready,

    // Tracks out
    output logic [191:0] trk_out_tdata,
    output logic         trk_out_tuser,
    output logic         trk_out_tlast,
    output logic         trk_out_tvalid,
    input  logic         trk_out_tready,

    // APB3
    input  logic         pclk,
    input  logic         presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // Scan, stitched after synthesis
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic rst;
    logic apb_rst;

    reset_sync #(.STAGES(3)) u_core_reset_sync (
        .clk        (clk),
        .reset_in_n (rst_n),
        .reset_out  (rst)
    );

    reset_sync #(.STAGES(2)) u_apb_reset_sync (
        .clk        (pclk),
        .reset_in_n (presetn),
        .reset_out  (apb_rst)
    );

    // A registered copy of the core reset for each unit keeps the reset
    // tree's delay off the handshake paths. The port gates take the
    // synchronizer output itself, so a port closes one cycle before its
    // logic enters reset and opens one cycle after the logic leaves it.
    logic register_file_rst;
    logic track_input_rst;
    logic hit_input_rst;
    logic intake_control_rst;
    logic extrapolator_rst;
    logic hit_search_rst;
    logic fit_rst;
    logic chi_square_rst;
    logic duplicate_filter_rst;
    logic track_output_rst;

    reset_stage u_register_file_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (register_file_rst)
    );

    reset_stage u_track_input_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (track_input_rst)
    );

    reset_stage u_hit_input_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (hit_input_rst)
    );

    reset_stage u_intake_control_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (intake_control_rst)
    );

    reset_stage u_extrapolator_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (extrapolator_rst)
    );

    reset_stage u_hit_search_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (hit_search_rst)
    );

    reset_stage u_fit_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (fit_rst)
    );

    reset_stage u_chi_square_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (chi_square_rst)
    );

    reset_stage u_duplicate_filter_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (duplicate_filter_rst)
    );

    reset_stage u_track_output_reset (
        .clk       (clk),
        .reset_in  (rst),
        .reset_out (track_output_rst)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    logic         access_request;
    logic         access_write;
    logic [11:0]  access_address;
    logic [31:0]  access_write_data;
    logic         access_acknowledge;
    logic         access_error;
    logic [31:0]  access_read_data;

    logic         run;
    logic         skip_marked;
    logic [47:0]  window;
    logic [3:0]   dup_threshold;
    logic         intake_stopped;
    logic         hit_stream_stopped;
    logic         pipeline_busy;

    logic         cfg_mem_request;
    logic         cfg_mem_write;
    logic [3:0]   cfg_mem_select;
    logic [10:0]  cfg_mem_address;
    logic [38:0]  cfg_mem_write_data;
    logic [38:0]  extrap_mem_read_data;
    logic [38:0]  fit_mem_read_data;

    logic         event_sent;
    logic         track_sent;
    logic         missing_sent;
    logic         parity_sent;
    logic [3:0]   duplicate_removed;
    logic         loader_error;

    apb_bridge u_apb_bridge (
        .pclk               (pclk),
        .rst                (apb_rst),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_acknowledge (access_acknowledge),
        .access_error       (access_error),
        .access_read_data   (access_read_data),
        .core_reset         (rst)
    );

    register_file u_register_file (
        .clk                  (clk),
        .rst                  (register_file_rst),
        .scan_en              (scan_en),
        .access_request       (access_request),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_write_data    (access_write_data),
        .access_acknowledge   (access_acknowledge),
        .access_error         (access_error),
        .access_read_data     (access_read_data),
        .intake_stopped       (intake_stopped),
        .pipeline_busy        (pipeline_busy),
        .run                  (run),
        .skip_marked          (skip_marked),
        .window               (window),
        .dup_threshold        (dup_threshold),
        .cfg_mem_request      (cfg_mem_request),
        .cfg_mem_write        (cfg_mem_write),
        .cfg_mem_select       (cfg_mem_select),
        .cfg_mem_address      (cfg_mem_address),
        .cfg_mem_write_data   (cfg_mem_write_data),
        .extrap_mem_read_data (extrap_mem_read_data),
        .fit_mem_read_data    (fit_mem_read_data),
        .event_sent           (event_sent),
        .track_sent           (track_sent),
        .missing_sent         (missing_sent),
        .parity_sent          (parity_sent),
        .duplicate_removed    (duplicate_removed),
        .loader_error         (loader_error)
    );

    // ------------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------------
    logic         trk_run_allow;
    logic         hit_run_allow;

    logic         trk_beat;
    logic [4:0]   trk_beat_tag;
    logic         trk_beat_end;
    logic         trk_between;
    logic         trk_next_valid;
    logic [4:0]   trk_next_tag;
    logic         hit_beat;
    logic [4:0]   hit_beat_tag;
    logic         hit_beat_end;
    logic         hit_between;
    logic         hit_next_valid;
    logic [4:0]   hit_next_tag;

    logic         track_valid;
    logic         track_ready;
    logic [6:0]   track_sector;
    logic [131:0] track_coord;
    logic [111:0] track_hit_id;
    logic [4:0]   track_tag;
    logic [7:0]   track_index;
    logic         track_last;
    logic         track_empty;

    logic         beat_valid;
    logic         beat_ready;
    logic [63:0]  beat_data;
    logic [2:0]   beat_count;
    logic [1:0]   beat_layer;
    logic [4:0]   beat_slot;
    logic [4:0]   beat_tag;
    logic         beat_end;
    logic         beat_empty;
    logic         beat_truncated;

    logic         track_input_busy;
    logic         hit_input_busy;

    track_input u_track_input (
        .clk            (clk),
        .rst            (track_input_rst),
        .port_reset     (rst),
        .scan_en        (scan_en),
        .trk_in_tdata   (trk_in_tdata),
        .trk_in_tuser   (trk_in_tuser),
        .trk_in_tlast   (trk_in_tlast),
        .trk_in_tvalid  (trk_in_tvalid),
        .trk_in_tready  (trk_in_tready),
        .run_allow      (trk_run_allow),
        .out_valid      (track_valid),
        .out_ready      (track_ready),
        .out_sector     (track_sector),
        .out_coord      (track_coord),
        .out_hit_id     (track_hit_id),
        .out_tag        (track_tag),
        .out_index      (track_index),
        .out_last       (track_last),
        .out_empty      (track_empty),
        .trk_beat       (trk_beat),
        .trk_beat_tag   (trk_beat_tag),
        .trk_beat_end   (trk_beat_end),
        .trk_between    (trk_between),
        .trk_next_valid (trk_next_valid),
        .trk_next_tag   (trk_next_tag),
        .busy           (track_input_busy)
    );

    hit_input u_hit_input (
        .clk            (clk),
        .rst            (hit_input_rst),
        .port_reset     (rst),
        .scan_en        (scan_en),
        .hit_tdata      (hit_tdata),
        .hit_tkeep      (hit_tkeep),
        .hit_tdest      (hit_tdest),
        .hit_tuser      (hit_tuser),
        .hit_tlast      (hit_tlast),
        .hit_tvalid     (hit_tvalid),
        .hit_tready     (hit_tready),
        .run_allow      (hit_run_allow),
        .beat_valid     (beat_valid),
        .beat_ready     (beat_ready),
        .beat_data      (beat_data),
        .beat_count     (beat_count),
        .beat_layer     (beat_layer),
        .beat_slot      (beat_slot),
        .beat_tag       (beat_tag),
        .beat_end       (beat_end),
        .beat_empty     (beat_empty),
        .beat_truncated (beat_truncated),
        .hit_beat       (hit_beat),
        .hit_beat_tag   (hit_beat_tag),
        .hit_beat_end   (hit_beat_end),
        .hit_between    (hit_between),
        .hit_next_valid (hit_next_valid),
        .hit_next_tag   (hit_next_tag),
        .busy           (hit_input_busy)
    );

    intake_control u_intake_control (
        .clk                (clk),
        .rst                (intake_control_rst),
        .run                (run),
        .trk_beat           (trk_beat),
        .trk_beat_tag       (trk_beat_tag),
        .trk_beat_end       (trk_beat_end),
        .trk_between        (trk_between),
        .trk_next_valid     (trk_next_valid),
        .trk_next_tag       (trk_next_tag),
        .hit_beat           (hit_beat),
        .hit_beat_tag       (hit_beat_tag),
        .hit_beat_end       (hit_beat_end),
        .hit_between        (hit_between),
        .hit_next_valid     (hit_next_valid),
        .hit_next_tag       (hit_next_tag),
        .trk_run_allow      (trk_run_allow),
        .hit_run_allow      (hit_run_allow),
        .hit_stream_stopped (hit_stream_stopped),
        .intake_stopped     (intake_stopped)
    );

    // ------------------------------------------------------------------------
    // Extrapolation
    // ------------------------------------------------------------------------
    logic         predicted_valid;
    logic         predicted_ready;
    logic [6:0]   predicted_sector;
    logic [131:0] predicted_coord;
    logic [111:0] predicted_hit_id;
    logic [4:0]   predicted_tag;
    logic [7:0]   predicted_index;
    logic         predicted_last;
    logic         predicted_empty;
    logic [3:0]   pred_found;
    logic [19:0]  pred_slot;
    logic [47:0]  pred_local;
    logic [11:0]  pred_eta_local;
    logic         extrapolator_busy;

    extrapolator u_extrapolator (
        .clk                  (clk),
        .rst                  (extrapolator_rst),
        .in_valid             (track_valid),
        .in_ready             (track_ready),
        .in_sector            (track_sector),
        .in_coord             (track_coord),
        .in_hit_id            (track_hit_id),
        .in_tag               (track_tag),
        .in_index             (track_index),
        .in_last              (track_last),
        .in_empty             (track_empty),
        .cfg_mem_request      (cfg_mem_request),
        .cfg_mem_write        (cfg_mem_write),
        .cfg_mem_select       (cfg_mem_select),
        .cfg_mem_address      (cfg_mem_address),
        .cfg_mem_write_data   (cfg_mem_write_data),
        .extrap_mem_read_data (extrap_mem_read_data),
        .out_valid            (predicted_valid),
        .out_ready            (predicted_ready),
        .out_sector           (predicted_sector),
        .out_coord            (predicted_coord),
        .out_hit_id           (predicted_hit_id),
        .out_tag              (predicted_tag),
        .out_index            (predicted_index),
        .out_last             (predicted_last),
        .out_empty            (predicted_empty),
        .pred_found           (pred_found),
        .pred_slot            (pred_slot),
        .pred_local           (pred_local),
        .pred_eta_local       (pred_eta_local),
        .busy                 (extrapolator_busy)
    );

    // ------------------------------------------------------------------------
    // Hit search
    // ------------------------------------------------------------------------
    logic         searched_valid;
    logic         searched_ready;
    logic [6:0]   searched_sector;
    logic [131:0] searched_coord;
    logic [111:0] searched_hit_id;
    logic [4:0]   searched_tag;
    logic [7:0]   searched_index;
    logic         searched_last;
    logic         searched_empty;
    logic [64:0]  searched_residual;
    logic [3:0]   searched_missing;
    logic [35:0]  searched_extra_id;
    logic         hit_search_busy;

    hit_search u_hit_search (
        .clk               (clk),
        .rst               (hit_search_rst),
        .scan_en           (scan_en),
        .in_valid          (predicted_valid),
        .in_ready          (predicted_ready),
        .in_sector         (predicted_sector),
        .in_coord          (predicted_coord),
        .in_hit_id         (predicted_hit_id),
        .in_tag            (predicted_tag),
        .in_index          (predicted_index),
        .in_last           (predicted_last),
        .in_empty          (predicted_empty),
        .in_pred_found     (pred_found),
        .in_pred_slot      (pred_slot),
        .in_pred_local     (pred_local),
        .in_pred_eta_local (pred_eta_local),
        .beat_valid        (beat_valid),
        .beat_ready        (beat_ready),
        .beat_data         (beat_data),
        .beat_count        (beat_count),
        .beat_layer        (beat_layer),
        .beat_slot         (beat_slot),
        .beat_tag          (beat_tag),
        .beat_end          (beat_end),
        .beat_empty        (beat_empty),
        .beat_truncated    (beat_truncated),
        .window            (window),
        .skip_marked       (skip_marked),
        .hit_stopped       (hit_stream_stopped & ~hit_input_busy),
        .out_valid         (searched_valid),
        .out_ready         (searched_ready),
        .out_sector        (searched_sector),
        .out_coord         (searched_coord),
        .out_hit_id        (searched_hit_id),
        .out_tag           (searched_tag),
        .out_index         (searched_index),
        .out_last          (searched_last),
        .out_empty         (searched_empty),
        .out_residual      (searched_residual),
        .out_missing       (searched_missing),
        .out_extra_id      (searched_extra_id),
        .loader_error      (loader_error),
        .busy              (hit_search_busy)
    );

    // ------------------------------------------------------------------------
    // Fit and chi-square
    // ------------------------------------------------------------------------
    logic         lane_valid;
    logic [17:0]  lane_value;
    logic         lane_first;
    logic         lane_final;
    logic         lane_parity;
    logic         lane_space;

    logic         side_push;
    logic [6:0]   side_sector;
    logic [4:0]   side_tag;
    logic [7:0]   side_index;
    logic         side_last;
    logic         side_empty;
    logic [111:0] side_hit_id;
    logic [35:0]  side_extra_id;
    logic [3:0]   side_missing;
    logic         fit_busy;

    fit #(.FIT_LANES(FIT_LANES)) u_fit (
        .clk                (clk),
        .rst                (fit_rst),
        .scan_en            (scan_en),
        .in_valid           (searched_valid),
        .in_ready           (searched_ready),
        .in_sector          (searched_sector),
        .in_coord           (searched_coord),
        .in_hit_id          (searched_hit_id),
        .in_tag             (searched_tag),
        .in_index           (searched_index),
        .in_last            (searched_last),
        .in_empty           (searched_empty),
        .in_residual        (searched_residual),
        .in_missing         (searched_missing),
        .in_extra_id        (searched_extra_id),
        .cfg_mem_request    (cfg_mem_request),
        .cfg_mem_write      (cfg_mem_write),
        .cfg_mem_select     (cfg_mem_select),
        .cfg_mem_address    (cfg_mem_address),
        .cfg_mem_write_data (cfg_mem_write_data),
        .fit_mem_read_data  (fit_mem_read_data),
        .result_valid       (lane_valid),
        .result_value       (lane_value),
        .result_first       (lane_first),
        .result_final       (lane_final),
        .result_parity      (lane_parity),
        .result_space       (lane_space),
        .side_push          (side_push),
        .side_sector        (side_sector),
        .side_tag           (side_tag),
        .side_index         (side_index),
        .side_last          (side_last),
        .side_empty         (side_empty),
        .side_hit_id        (side_hit_id),
        .side_extra_id      (side_extra_id),
        .side_missing       (side_missing),
        .busy               (fit_busy)
    );

    logic         result_valid;
    logic         result_ready;
    logic [89:0]  result_param;
    logic [17:0]  result_chi2;
    logic         result_parity;
    logic [6:0]   result_sector;
    logic [4:0]   result_tag;
    logic [7:0]   result_index;
    logic         result_last;
    logic         result_empty;
    logic [111:0] result_hit_id;
    logic [35:0]  result_extra_id;
    logic [3:0]   result_missing;
    logic         chi_square_busy;

    chi_square u_chi_square (
        .clk           (clk),
        .rst           (chi_square_rst),
        .result_valid  (lane_valid),
        .result_value  (lane_value),
        .result_first  (lane_first),
        .result_final  (lane_final),
        .result_parity (lane_parity),
        .result_space  (lane_space),
        .side_push     (side_push),
        .side_sector   (side_sector),
        .side_tag      (side_tag),
        .side_index    (side_index),
        .side_last     (side_last),
        .side_empty    (side_empty),
        .side_hit_id   (side_hit_id),
        .side_extra_id (side_extra_id),
        .side_missing  (side_missing),
        .out_valid     (result_valid),
        .out_ready     (result_ready),
        .out_param     (result_param),
        .out_chi2      (result_chi2),
        .out_parity    (result_parity),
        .out_sector    (result_sector),
        .out_tag       (result_tag),
        .out_index     (result_index),
        .out_last      (result_last),
        .out_empty     (result_empty),
        .out_hit_id    (result_hit_id),
        .out_extra_id  (result_extra_id),
        .out_missing   (result_missing),
        .busy          (chi_square_busy)
    );

    // ------------------------------------------------------------------------
    // Duplicate removal and output
    // ------------------------------------------------------------------------
    logic         kept_valid;
    logic         kept_ready;
    logic [191:0] kept_data;
    logic         kept_last;
    logic         kept_empty;
    logic         duplicate_filter_busy;
    logic         track_output_busy;

    duplicate_filter u_duplicate_filter (
        .clk               (clk),
        .rst               (duplicate_filter_rst),
        .scan_en           (scan_en),
        .in_valid          (result_valid),
        .in_ready          (result_ready),
        .in_param          (result_param),
        .in_chi2           (result_chi2),
        .in_parity         (result_parity),
        .in_sector         (result_sector),
        .in_tag            (result_tag),
        .in_index          (result_index),
        .in_last           (result_last),
        .in_empty          (result_empty),
        .in_hit_id         (result_hit_id),
        .in_extra_id       (result_extra_id),
        .in_missing        (result_missing),
        .dup_threshold     (dup_threshold),
        .out_valid         (kept_valid),
        .out_ready         (kept_ready),
        .out_data          (kept_data),
        .out_last          (kept_last),
        .out_empty         (kept_empty),
        .duplicate_removed (duplicate_removed),
        .busy              (duplicate_filter_busy)
    );

    track_output u_track_output (
        .clk            (clk),
        .rst            (track_output_rst),
        .port_reset     (rst),
        .scan_en        (scan_en),
        .in_valid       (kept_valid),
        .in_ready       (kept_ready),
        .in_data        (kept_data),
        .in_last        (kept_last),
        .in_empty       (kept_empty),
        .trk_out_tdata  (trk_out_tdata),
        .trk_out_tuser  (trk_out_tuser),
        .trk_out_tlast  (trk_out_tlast),
        .trk_out_tvalid (trk_out_tvalid),
        .trk_out_tready (trk_out_tready),
        .event_sent     (event_sent),
        .track_sent     (track_sent),
        .missing_sent   (missing_sent),
        .parity_sent    (parity_sent),
        .busy           (track_output_busy)
    );

    // ------------------------------------------------------------------------
    // Status and scan
    // ------------------------------------------------------------------------
    assign pipeline_busy = track_input_busy | hit_input_busy | extrapolator_busy | hit_search_busy
                         | fit_busy | chi_square_busy | duplicate_filter_busy | track_output_busy;

    assign scan_out = '0;

endmodule
