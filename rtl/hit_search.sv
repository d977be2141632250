// ============================================================================
// hit_search.sv -- Event pairing, layer hit search and residuals
// ============================================================================

module hit_search (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [6:0]   in_sector,
    input  logic [131:0] in_coord,
    input  logic [111:0] in_hit_id,
    input  logic [4:0]   in_tag,
    input  logic [7:0]   in_index,
    input  logic         in_last,
    input  logic         in_empty,
    input  logic [3:0]   in_pred_found,
    input  logic [19:0]  in_pred_slot,
    input  logic [47:0]  in_pred_local,
    input  logic [11:0]  in_pred_eta_local,

    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic [63:0]  beat_data,
    input  logic [2:0]   beat_count,
    input  logic [1:0]   beat_layer,
    input  logic [4:0]   beat_slot,
    input  logic [4:0]   beat_tag,
    input  logic         beat_end,
    input  logic         beat_empty,
    input  logic         beat_truncated,

    input  logic [47:0]  window,
    input  logic         skip_marked,
    input  logic         hit_stopped,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [6:0]   out_sector,
    output logic [131:0] out_coord,
    output logic [111:0] out_hit_id,
    output logic [4:0]   out_tag,
    output logic [7:0]   out_index,
    output logic         out_last,
    output logic         out_empty,
    output logic [64:0]  out_residual,
    output logic [3:0]   out_missing,
    output logic [35:0]  out_extra_id,

    output logic         loader_error,
    output logic         busy
);

    // ------------------------------------------------------------------------
    // Track register
    // ------------------------------------------------------------------------

    // The record stays here from intake until the fit takes the result.
    logic         head_valid;
    logic [6:0]   head_sector;
    logic [131:0] head_coord;
    logic [111:0] head_hit_id;
    logic [4:0]   head_tag;
    logic [7:0]   head_index;
    logic         head_last;
    logic         head_empty;
    logic [3:0]   head_found;
    logic [19:0]  head_slot;
    logic [47:0]  head_local;
    logic [11:0]  head_eta_local;

    logic         result_valid;
    logic         leave;
    logic         discard_track;
    logic         finish;
    logic         head_enable;
    logic         head_clock;

    assign in_ready = !head_valid;
    assign leave    = result_valid && out_ready;

    always_ff @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else if (in_valid && in_ready)
            head_valid <= 1'b1;
        else if (leave || discard_track)
            head_valid <= 1'b0;
    end

    assign head_enable = in_valid && in_ready;

    clock_gate u_head_gate (
        .clk_in      (clk),
        .enable      (head_enable),
        .test_enable (scan_en),
        .clk_out     (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_sector    <= in_sector;
        head_coord     <= in_coord;
        head_hit_id    <= in_hit_id;
        head_tag       <= in_tag;
        head_index     <= in_index;
        head_last      <= in_last;
        head_empty     <= in_empty;
        head_found     <= in_pred_found;
        head_slot      <= in_pred_slot;
        head_local     <= in_pred_local;
        head_eta_local <= in_pred_eta_local;
    end

    // ------------------------------------------------------------------------
    // Event pairing
    // ------------------------------------------------------------------------

    logic         search_valid;
    logic [4:0]   search_tag;
    logic         release_pending;
    logic         searching;
    logic [3:0]   layer_pending;
    logic [3:0]   searched;
    logic [4:0]   tag_lead;
    logic         pair;
    logic         stranded;
    logic         take;
    logic         discard_hits;
    logic         swap;
    logic         load_half;
    logic         load_complete;
    logic [4:0]   load_tag;
    logic         load_drained;
    logic [19:0]  lookup_count;
    logic [3:0]   start_request;
    logic [3:0]   scanner_busy;
    logic [3:0]   select_done;

    // The hit event leads by 1 to 15 tags when the track event is behind,
    // and by 16 to 31 when the hit event is behind.
    assign tag_lead      = search_tag - head_tag;
    assign pair          = head_valid && !searching && !result_valid
                           && search_valid && !release_pending;
    assign take          = pair && tag_lead == 5'd0;
    assign discard_track = (pair && tag_lead != 5'd0 && !tag_lead[4]) || stranded;
    assign discard_hits  = pair && tag_lead[4];

    // A track whose hit event can no longer arrive is dropped: the hit
    // stream has stopped with its intake empty, and no hit event is loaded,
    // complete or still being written.
    assign stranded = head_valid && !searching && !result_valid && !search_valid
                      && !release_pending && hit_stopped && !load_complete && load_drained;

    // The searched half is handed back once the event's last item has made
    // its last bank read.
    assign swap = load_complete && load_drained && !search_valid && !release_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            search_valid    <= 1'b0;
            release_pending <= 1'b0;
        end else begin
            if (swap)
                search_valid <= 1'b1;
            else if (discard_hits || (release_pending && scanner_busy == 4'd0))
                search_valid <= 1'b0;

            if (take)
                release_pending <= head_last;
            else if (scanner_busy == 4'd0)
                release_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (swap)
            search_tag <= load_tag;
    end

    // ------------------------------------------------------------------------
    // Search control
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < 4; l++) begin : g_start
        assign start_request[l] = take && !head_empty && head_found[l]
                                  && lookup_count[5*l +: 5] != 5'd0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            searching     <= 1'b0;
            layer_pending <= 4'd0;
            result_valid  <= 1'b0;
        end else begin
            if (take) begin
                searching     <= 1'b1;
                layer_pending <= start_request;
            end else begin
                layer_pending <= layer_pending & ~select_done;
                if (finish)
                    searching <= 1'b0;
            end

            if (finish)
                result_valid <= 1'b1;
            else if (leave)
                result_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take)
            searched <= start_request;
    end

    // ------------------------------------------------------------------------
    // Loader
    // ------------------------------------------------------------------------

    logic [3:0]   write_valid;
    logic [31:0]  write_address;
    logic [255:0] write_data;
    logic [3:0]   write_grant;
    logic         loader_busy;

    hit_loader u_loader (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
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
        .swap           (swap),
        .load_half      (load_half),
        .load_complete  (load_complete),
        .load_tag       (load_tag),
        .load_drained   (load_drained),
        .lookup_slot    (head_slot),
        .lookup_count   (lookup_count),
        .write_valid    (write_valid),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_grant    (write_grant),
        .loader_error   (loader_error),
        .busy           (loader_busy)
    );

    // ------------------------------------------------------------------------
    // Banks, scanners and nearest hits
    // ------------------------------------------------------------------------

    logic [3:0]   bank_chip_enable;
    logic [3:0]   bank_write_enable;
    logic [7:0]   bank_address    [4];
    logic [63:0]  bank_write_data [4];
    logic [63:0]  bank_read_data  [4];

    logic [3:0]   best_valid;
    logic [11:0]  best_distance [4];
    logic [3:0]   best_above;
    logic [2:0]   best_row      [4];
    logic [1:0]   best_word     [4];
    logic [1:0]   best_position [4];

    sram_256x64 u_bank0 (
        .clk          (clk),
        .chip_enable  (bank_chip_enable[0]),
        .write_enable (bank_write_enable[0]),
        .address      (bank_address[0]),
        .write_data   (bank_write_data[0]),
        .read_data    (bank_read_data[0])
    );

    sram_256x64 u_bank1 (
        .clk          (clk),
        .chip_enable  (bank_chip_enable[1]),
        .write_enable (bank_write_enable[1]),
        .address      (bank_address[1]),
        .write_data   (bank_write_data[1]),
        .read_data    (bank_read_data[1])
    );

    sram_256x64 u_bank2 (
        .clk          (clk),
        .chip_enable  (bank_chip_enable[2]),
        .write_enable (bank_write_enable[2]),
        .address      (bank_address[2]),
        .write_data   (bank_write_data[2]),
        .read_data    (bank_read_data[2])
    );

    sram_256x64 u_bank3 (
        .clk          (clk),
        .chip_enable  (bank_chip_enable[3]),
        .write_enable (bank_write_enable[3]),
        .address      (bank_address[3]),
        .write_data   (bank_write_data[3]),
        .read_data    (bank_read_data[3])
    );

    for (genvar l = 0; l < 4; l++) begin : g_layer
        logic        word_valid;
        logic [63:0] word_data;
        logic [3:0]  word_hit_valid;
        logic [1:0]  word_index;
        logic        word_first;
        logic        word_final;
        logic [11:0] prediction;

        layer_scanner u_scanner (
            .clk               (clk),
            .rst               (rst),
            .start_request     (start_request[l]),
            .start_slot        (head_slot[5*l +: 5]),
            .start_prediction  (head_local[12*l +: 12]),
            .start_count       (lookup_count[5*l +: 5]),
            .search_half       (!load_half),
            .write_valid       (write_valid[l]),
            .write_address     (write_address[8*l +: 8]),
            .write_data        (write_data[64*l +: 64]),
            .write_grant       (write_grant[l]),
            .bank_chip_enable  (bank_chip_enable[l]),
            .bank_write_enable (bank_write_enable[l]),
            .bank_address      (bank_address[l]),
            .bank_write_data   (bank_write_data[l]),
            .bank_read_data    (bank_read_data[l]),
            .word_valid        (word_valid),
            .word_data         (word_data),
            .word_hit_valid    (word_hit_valid),
            .word_index        (word_index),
            .word_first        (word_first),
            .word_final        (word_final),
            .prediction        (prediction),
            .busy              (scanner_busy[l])
        );

        hit_select u_select (
            .clk            (clk),
            .rst            (rst),
            .word_valid     (word_valid),
            .word_data      (word_data),
            .word_hit_valid (word_hit_valid),
            .word_index     (word_index),
            .word_first     (word_first),
            .word_final     (word_final),
            .prediction     (prediction),
            .done           (select_done[l]),
            .best_valid     (best_valid[l]),
            .best_distance  (best_distance[l]),
            .best_above     (best_above[l]),
            .best_row       (best_row[l]),
            .best_word      (best_word[l]),
            .best_position  (best_position[l])
        );
    end

    // ------------------------------------------------------------------------
    // Residuals and hit IDs
    // ------------------------------------------------------------------------

    logic [3:0]   layer_missing;
    logic [12:0]  layer_residual [4];
    logic [12:0]  eta_residual;
    logic [64:0]  residual_next;
    logic [35:0]  extra_id_next;

    assign finish = searching && (layer_pending & ~select_done) == 4'd0;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            layer_missing[l]  = !searched[l] || !best_valid[l]
                                || best_distance[l] > window[12*l +: 12];
            layer_residual[l] = best_above[l] ? {1'b0, best_distance[l]}
                                              : 13'd0 - {1'b0, best_distance[l]};
            extra_id_next[9*l +: 9] = layer_missing[l] ? 9'd0
                                      : {head_slot[5*l +: 5], best_word[l], best_position[l]};
        end
    end

    assign eta_residual  = {1'b0, best_row[0], 1'b1, 8'd0} - {1'b0, head_eta_local};
    assign residual_next = layer_missing != 4'd0 ? 65'd0
                           : {layer_residual[3], layer_residual[2], layer_residual[1],
                              eta_residual, layer_residual[0]};

    always_ff @(posedge clk) begin
        if (finish) begin
            out_residual <= head_empty ? 65'd0 : residual_next;
            out_missing  <= head_empty ? 4'd0  : layer_missing;
            out_extra_id <= head_empty ? 36'd0 : extra_id_next;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign out_valid  = result_valid;
    assign out_sector = head_sector;
    assign out_coord  = head_coord;
    assign out_hit_id = head_hit_id;
    assign out_tag    = head_tag;
    assign out_index  = head_index;
    assign out_last   = head_last;
    assign out_empty  = head_empty;

    assign busy = head_valid || release_pending || scanner_busy != 4'd0 || loader_busy;

    pairing_check: assert property (@(posedge clk) disable iff (rst)
        !take || search_tag == head_tag)
        else $error("track searched against another event");

endmodule
