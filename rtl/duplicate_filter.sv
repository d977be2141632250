// ============================================================================
// duplicate_filter.sv -- Duplicate track removal and output word
// ============================================================================

module duplicate_filter (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Result record
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [89:0]  in_param,
    input  logic [17:0]  in_chi2,
    input  logic         in_parity,
    input  logic [6:0]   in_sector,
    input  logic [4:0]   in_tag,
    input  logic [7:0]   in_index,
    input  logic         in_last,
    input  logic         in_empty,
    input  logic [111:0] in_hit_id,
    input  logic [35:0]  in_extra_id,
    input  logic [3:0]   in_missing,

    input  logic [3:0]   dup_threshold,

    // Output record
    output logic         out_valid,
    input  logic         out_ready,
    output logic [191:0] out_data,
    output logic         out_last,
    output logic         out_empty,

    output logic [3:0]   duplicate_removed,
    output logic         busy
);

    localparam int ENTRIES = 8;
    localparam int LAYERS  = 12;
    localparam int GROUPS  = 4;

    // Stored word: output bits 168:0 without the missing mask, which is
    // zero for every buffered track, and without the tag, which is the
    // current event's for every entry.
    localparam int WORD = 160;

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        BYPASS  = 3'd1,
        COMPARE = 3'd2,
        COUNT   = 3'd3,
        DECIDE  = 3'd4,
        FLUSH   = 3'd5
    } state_t;

    state_t state;

    // --------------------------------------------------------------------
    // Current track
    // --------------------------------------------------------------------
    logic [WORD-1:0] current_word;
    logic [111:0]    current_hit_id;
    logic [3:0]      current_missing;
    logic [4:0]      current_tag;
    logic            current_last;
    logic            current_clock;
    logic            accept;
    logic [35:0]     found_extra_id;

    assign in_ready = (state == IDLE);
    assign accept   = in_valid & in_ready;

    // Missing layers carry a zero hit ID in the output word
    for (genvar l = 0; l < 4; l++) begin : g_found
        assign found_extra_id[9*l +: 9] = in_missing[l] ? 9'd0 : in_extra_id[9*l +: 9];
    end

    clock_gate u_current_gate (
        .clk_in      (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .clk_out     (current_clock)
    );

    always_ff @(posedge current_clock) begin
        current_word    <= {in_parity, found_extra_id, in_index, in_sector, in_chi2, in_param};
        current_tag     <= in_tag;
        current_hit_id  <= in_hit_id;
        current_missing <= in_missing;
        current_last    <= in_last;
    end

    logic [17:0] current_chi2;
    logic [35:0] current_extra_id;

    assign current_chi2     = current_word[107:90];
    assign current_extra_id = current_word[158:123];

    // --------------------------------------------------------------------
    // Buffer entries
    // --------------------------------------------------------------------
    logic [ENTRIES-1:0] valid;
    logic [ENTRIES-1:0] store;
    logic [WORD-1:0]    entry_word [ENTRIES];
    logic [111:0]       entry_hit_id [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic entry_clock;

        clock_gate u_entry_gate (
            .clk_in      (clk),
            .enable      (store[e] | rst),
            .test_enable (scan_en),
            .clk_out     (entry_clock)
        );

        logic [WORD-1:0] word_q;
        logic [111:0]    hit_id_q;

        always_ff @(posedge entry_clock) begin
            word_q   <= current_word;
            hit_id_q <= current_hit_id;
        end

        assign entry_word[e]   = word_q;
        assign entry_hit_id[e] = hit_id_q;
    end

    // Age matrix: older[i][j] is set when entry i was stored before entry j
    logic [ENTRIES-1:0] older [ENTRIES];
    logic [ENTRIES-1:0] oldest;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < ENTRIES; i++) begin
                older[i] <= '0;
            end
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                for (int j = 0; j < ENTRIES; j++) begin
                    if (store[j] && i != j) begin
                        older[i][j] <= 1'b1;
                    end else if (store[i]) begin
                        older[i][j] <= 1'b0;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            oldest[i] = valid[i];
            for (int j = 0; j < ENTRIES; j++) begin
                if (j != i && valid[j] && older[j][i]) begin
                    oldest[i] = 1'b0;
                end
            end
        end
    end

    // --------------------------------------------------------------------
    // Comparison, stage 1: layer equality, partial counts, chi-square halves
    // --------------------------------------------------------------------
    logic [1:0]         group_count [ENTRIES][GROUPS];
    logic [ENTRIES-1:0] chi2_high_less;
    logic [ENTRIES-1:0] chi2_high_equal;
    logic [ENTRIES-1:0] chi2_low_not_more;
    logic [ENTRIES-1:0] entry_better;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
        logic [LAYERS-1:0] same;
        logic [35:0]       entry_extra_id;

        assign entry_extra_id = entry_word[e][158:123];

        for (genvar l = 0; l < 8; l++) begin : g_first
            assign same[l] = (entry_hit_id[e][14*l +: 14] == current_hit_id[14*l +: 14]);
        end
        for (genvar l = 0; l < 4; l++) begin : g_extra
            assign same[8+l] = (entry_extra_id[9*l +: 9] == current_extra_id[9*l +: 9]);
        end

        always_ff @(posedge clk) begin
            if (state == COMPARE) begin
                for (int g = 0; g < GROUPS; g++) begin
                    group_count[e][g] <= 2'(same[3*g]) + 2'(same[3*g+1]) + 2'(same[3*g+2]);
                end
                chi2_high_less[e]    <= (entry_word[e][107:99] < current_chi2[17:9]);
                chi2_high_equal[e]   <= (entry_word[e][107:99] == current_chi2[17:9]);
                chi2_low_not_more[e] <= (entry_word[e][98:90] <= current_chi2[8:0]);
            end
        end
    end

    // --------------------------------------------------------------------
    // Comparison, stage 2: shared count against the threshold
    // --------------------------------------------------------------------
    logic [ENTRIES-1:0] match;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_match
        logic [3:0] shared;

        assign shared = 4'(group_count[e][0]) + 4'(group_count[e][1])
                      + 4'(group_count[e][2]) + 4'(group_count[e][3]);

        always_ff @(posedge clk) begin
            if (state == COUNT) begin
                match[e]        <= valid[e] & (shared >= dup_threshold);
                entry_better[e] <= chi2_high_less[e] | (chi2_high_equal[e] & chi2_low_not_more[e]);
            end
        end
    end

    // --------------------------------------------------------------------
    // Decision
    // --------------------------------------------------------------------
    logic               any_match;
    logic               remove_new;
    logic               full;
    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] first_free;
    logic               out_free;
    logic               evict;
    logic               decided;
    logic [3:0]         match_count;

    assign any_match  = |match;
    assign remove_new = |(match & entry_better);
    assign full       = &valid;
    assign free       = ~valid | match;
    assign first_free = free & (~free + 8'd1);
    assign out_free   = ~out_valid | out_ready;

    // A full buffer with no match must send its oldest entry first
    assign evict   = (state == DECIDE) & ~any_match & full;
    assign decided = (state == DECIDE) & (~evict | out_free);

    always_comb begin
        match_count = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            match_count = match_count + 4'(match[e]);
        end
    end

    always_comb begin
        store = '0;
        if (decided & ~remove_new) begin
            store = evict ? oldest : first_free;
        end
    end

    // --------------------------------------------------------------------
    // Event flush
    // --------------------------------------------------------------------
    logic flush_entry;
    logic flush_end;

    assign flush_entry = (state == FLUSH) & out_free & (|valid);
    assign flush_end   = (state == FLUSH) & out_free & ~(|valid);

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else if (flush_entry) begin
            valid <= valid & ~oldest;
        end else if (decided & ~remove_new) begin
            valid <= (valid & ~match) | store;
        end
    end

    // --------------------------------------------------------------------
    // Control
    // --------------------------------------------------------------------
    logic   bypass_sent;
    state_t next_after_track;

    assign bypass_sent = (state == BYPASS) & out_free;

    always_comb begin
        next_after_track = IDLE;
        if (current_last) next_after_track = FLUSH;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (accept) begin
                        if (in_empty) begin
                            state <= FLUSH;
                        end else if (in_missing != 4'd0) begin
                            state <= BYPASS;
                        end else begin
                            state <= COMPARE;
                        end
                    end
                end
                BYPASS: begin
                    if (bypass_sent) state <= next_after_track;
                end
                COMPARE: state <= COUNT;
                COUNT:   state <= DECIDE;
                DECIDE: begin
                    if (decided) state <= next_after_track;
                end
                FLUSH:   if (flush_end) state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            duplicate_removed <= '0;
        end else if (decided) begin
            duplicate_removed <= remove_new ? 4'd1 : match_count;
        end else begin
            duplicate_removed <= '0;
        end
    end

    // --------------------------------------------------------------------
    // Output register
    // --------------------------------------------------------------------
    logic [WORD-1:0] oldest_word;
    logic [168:0]    out_word;
    logic            out_load;

    always_comb begin
        oldest_word = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            oldest_word = oldest_word | (entry_word[e] & {WORD{oldest[e]}});
        end
    end

    assign out_load = bypass_sent | flush_entry | flush_end | (decided & evict);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (out_load) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    logic out_clock;

    clock_gate u_out_gate (
        .clk_in      (clk),
        .enable      (out_load | rst),
        .test_enable (scan_en),
        .clk_out     (out_clock)
    );

    always_ff @(posedge out_clock) begin
        out_empty <= flush_end;
        out_last  <= flush_end;
        if (bypass_sent) begin
            out_word <= {current_word[159], current_missing, current_word[158:115], current_tag,
                         current_word[114:0]};
        end else if (flush_end) begin
            out_word <= {49'd0, current_tag, 115'd0};
        end else begin
            out_word <= {oldest_word[159], 4'd0, oldest_word[158:115], current_tag, oldest_word[114:0]};
        end
    end

    assign out_data = {23'd0, out_word};

    assign busy = (state != IDLE) | out_valid | (|valid);

endmodule
