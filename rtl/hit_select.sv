// ============================================================================
// hit_select.sv -- Running nearest hit of one layer scan
// ============================================================================

module hit_select (
    input  logic        clk,
    input  logic        rst,

    input  logic        word_valid,
    input  logic [63:0] word_data,
    input  logic [3:0]  word_hit_valid,
    input  logic [1:0]  word_index,
    input  logic        word_first,
    input  logic        word_final,
    input  logic [11:0] prediction,

    output logic        done,
    output logic        best_valid,
    output logic [11:0] best_distance,
    output logic        best_above,
    output logic [2:0]  best_row,
    output logic [1:0]  best_word,
    output logic [1:0]  best_position
);

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    logic        read_valid;
    logic [63:0] read_data;
    logic [3:0]  read_hit_valid;
    logic [1:0]  read_index;
    logic        read_first;
    logic        read_final;

    always_ff @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= word_valid;
    end

    // Data registers load every cycle and the valid bits qualify them.
    always_ff @(posedge clk) begin
        read_data      <= word_data;
        read_hit_valid <= word_hit_valid;
        read_index     <= word_index;
        read_first     <= word_first;
        read_final     <= word_final;
    end

    // ------------------------------------------------------------------------
    // Distance keys
    // ------------------------------------------------------------------------

    // A key is the distance with a low bit set for a hit above the
    // prediction, so that of two equal distances the lower coordinate wins.
    logic [12:0] key_next [4];
    logic [12:0] key      [4];
    logic [2:0]  row      [4];
    logic        key_valid;
    logic [3:0]  key_hit_valid;
    logic [1:0]  key_index;
    logic        key_first;
    logic        key_final;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [12:0] difference;
            logic [11:0] distance;
            difference  = {1'b0, read_data[16*k +: 12]} - {1'b0, prediction};
            distance    = difference[12] ? 12'd0 - difference[11:0] : difference[11:0];
            key_next[k] = {distance, !difference[12] && difference[11:0] != 12'd0};
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            key_valid <= 1'b0;
        else
            key_valid <= read_valid;
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            key[k] <= key_next[k];
            row[k] <= read_data[16*k+12 +: 3];
        end
        key_hit_valid <= read_hit_valid;
        key_index     <= read_index;
        key_first     <= read_first;
        key_final     <= read_final;
    end

    // ------------------------------------------------------------------------
    // Running best
    // ------------------------------------------------------------------------

    // Candidate 0 is the best so far and candidates 1 to 4 are the hits in
    // word order, so on equal keys the lower candidate number was read first.
    logic [12:0] candidate_key   [5];
    logic [2:0]  candidate_row   [5];
    logic [3:0]  candidate_place [5];
    logic [4:0]  candidate_valid;
    logic [4:0]  wins;
    logic [12:0] best_key;
    logic [3:0]  best_place;
    logic [12:0] winner_key;
    logic [2:0]  winner_row;
    logic [3:0]  winner_place;

    always_comb begin
        candidate_key[0]   = best_key;
        candidate_row[0]   = best_row;
        candidate_place[0] = best_place;
        candidate_valid[0] = best_valid && !key_first;
        for (int k = 0; k < 4; k++) begin
            candidate_key[k+1]   = key[k];
            candidate_row[k+1]   = row[k];
            candidate_place[k+1] = {key_index, 2'(k)};
            candidate_valid[k+1] = key_hit_valid[k];
        end
    end

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            wins[i] = candidate_valid[i];
            for (int j = 0; j < 5; j++) begin
                if (j < i)
                    wins[i] = wins[i] && (!candidate_valid[j] || candidate_key[i] < candidate_key[j]);
                else if (j > i)
                    wins[i] = wins[i] && (!candidate_valid[j] || candidate_key[i] <= candidate_key[j]);
            end
        end
    end

    always_comb begin
        winner_key   = '0;
        winner_row   = '0;
        winner_place = '0;
        for (int i = 0; i < 5; i++) begin
            winner_key   = winner_key   | ({13{wins[i]}} & candidate_key[i]);
            winner_row   = winner_row   | ({3{wins[i]}}  & candidate_row[i]);
            winner_place = winner_place | ({4{wins[i]}}  & candidate_place[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done       <= 1'b0;
            best_valid <= 1'b0;
        end else begin
            done <= key_valid && key_final;
            if (key_valid)
                best_valid <= |candidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (key_valid) begin
            best_key   <= winner_key;
            best_row   <= winner_row;
            best_place <= winner_place;
        end
    end

    assign best_distance = best_key[12:1];
    assign best_above    = best_key[0];
    assign best_word     = best_place[3:2];
    assign best_position = best_place[1:0];

    winner_check: assert property (@(posedge clk) disable iff (rst)
        !key_valid || $countones(wins) == (candidate_valid != 5'd0 ? 1 : 0))
        else $error("nearest hit choice is not one-hot");

endmodule
