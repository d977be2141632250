// ============================================================================
// intake_control.sv -- Run control of the two input streams
// ============================================================================

module intake_control (
    input  logic       clk,
    input  logic       rst,
    input  logic       run,

    // Track stream state
    input  logic       trk_beat,
    input  logic [4:0] trk_beat_tag,
    input  logic       trk_beat_end,
    input  logic       trk_between,
    input  logic       trk_next_valid,
    input  logic [4:0] trk_next_tag,

    // Hit stream state
    input  logic       hit_beat,
    input  logic [4:0] hit_beat_tag,
    input  logic       hit_beat_end,
    input  logic       hit_between,
    input  logic       hit_next_valid,
    input  logic [4:0] hit_next_tag,

    output logic       trk_run_allow,
    output logic       hit_run_allow,
    output logic       hit_stream_stopped,
    output logic       intake_stopped
);

    typedef enum logic [1:0] {
        RUNNING  = 2'd0,
        SETTLE   = 2'd1,
        STOPPING = 2'd2
    } state_t;

    state_t     state;
    logic       trk_seen;
    logic       hit_seen;
    logic       stop_valid;
    logic [4:0] stop_tag;

    // --------------------------------------------------------------------
    // Newest event begun
    // --------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            trk_seen <= 1'b0;
            hit_seen <= 1'b0;
        end else begin
            trk_seen <= trk_seen | trk_beat;
            hit_seen <= hit_seen | hit_beat;
        end
    end

    logic       trk_known;
    logic       hit_known;
    logic [4:0] tag_distance;
    logic       hit_newer;

    // The beat flag covers a beat taken at the edge that entered SETTLE
    assign trk_known    = trk_seen | trk_beat;
    assign hit_known    = hit_seen | hit_beat;
    assign tag_distance = hit_beat_tag - trk_beat_tag;
    assign hit_newer    = (tag_distance != 5'd0) & ~(tag_distance[4] & (tag_distance[3:0] != 4'd0));

    always_ff @(posedge clk) begin
        if (rst) begin
            state      <= STOPPING;
            stop_valid <= 1'b0;
        end else begin
            case (state)
                RUNNING:  if (!run) state <= SETTLE;
                SETTLE: begin
                    state      <= STOPPING;
                    stop_valid <= trk_known | hit_known;
                    if (run) state <= RUNNING;
                end
                default:  if (run) state <= RUNNING;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == SETTLE) begin
            stop_tag <= (hit_known & (~trk_known | hit_newer)) ? hit_beat_tag : trk_beat_tag;
        end
    end

    // --------------------------------------------------------------------
    // Per-stream stop rule
    // --------------------------------------------------------------------
    logic trk_done;
    logic hit_done;
    logic trk_next_after;
    logic hit_next_after;
    logic trk_stopped;
    logic hit_stopped;
    logic [4:0] trk_next_distance;
    logic [4:0] hit_next_distance;

    // A tag is after the stop event when (tag - stop) mod 32 is 1 to 16
    assign trk_next_distance = trk_next_tag - stop_tag;
    assign hit_next_distance = hit_next_tag - stop_tag;
    assign trk_next_after    = (trk_next_distance != 5'd0)
                             & ~(trk_next_distance[4] & (trk_next_distance[3:0] != 4'd0));
    assign hit_next_after    = (hit_next_distance != 5'd0)
                             & ~(hit_next_distance[4] & (hit_next_distance[3:0] != 4'd0));

    // The stop event is complete at its end beat, or when a beat of
    // another tag waits behind it.
    assign trk_done = trk_seen & (trk_beat_tag == stop_tag)
                    & (trk_between | (trk_next_valid & (trk_next_tag != stop_tag)));
    assign hit_done = hit_seen & (hit_beat_tag == stop_tag)
                    & (hit_between | (hit_next_valid & (hit_next_tag != stop_tag)));

    assign trk_stopped = ~stop_valid | trk_done | (trk_next_valid & trk_next_after);
    assign hit_stopped = ~stop_valid | hit_done | (hit_next_valid & hit_next_after);

    always_comb begin
        trk_run_allow = 1'b0;
        hit_run_allow = 1'b0;
        if (state == RUNNING) begin
            trk_run_allow = run;
            hit_run_allow = run;
        end else if (state == STOPPING) begin
            trk_run_allow = run | (~trk_stopped & trk_next_valid);
            hit_run_allow = run | (~hit_stopped & hit_next_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            intake_stopped <= 1'b1;
        end else begin
            intake_stopped <= (state == STOPPING) & ~run & trk_stopped & hit_stopped;
        end
    end

    // The hit stream alone has stopped: with RUN clear it takes no more
    // beats, so the hit search may drop tracks that no hit event can meet.
    always_ff @(posedge clk) begin
        if (rst) begin
            hit_stream_stopped <= 1'b0;
        end else begin
            hit_stream_stopped <= (state == STOPPING) & ~run & hit_stopped;
        end
    end

    // End flags are read through the between levels
    logic unused;
    assign unused = trk_beat_end | hit_beat_end;

endmodule
