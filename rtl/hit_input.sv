// ============================================================================
// hit_input.sv -- Hit stream intake and beat buffer
// ============================================================================

module hit_input (
    input  logic        clk,
    input  logic        rst,
    input  logic        port_reset,
    input  logic        scan_en,

    // Hit stream
    input  logic [63:0] hit_tdata,
    input  logic [7:0]  hit_tkeep,
    input  logic [1:0]  hit_tdest,
    input  logic [10:0] hit_tuser,
    input  logic        hit_tlast,
    input  logic        hit_tvalid,
    output logic        hit_tready,
    input  logic        run_allow,

    // Beats to the loader
    output logic        beat_valid,
    input  logic        beat_ready,
    output logic [63:0] beat_data,
    output logic [2:0]  beat_count,
    output logic [1:0]  beat_layer,
    output logic [4:0]  beat_slot,
    output logic [4:0]  beat_tag,
    output logic        beat_end,
    output logic        beat_empty,
    output logic        beat_truncated,

    // Port state for run control
    output logic        hit_beat,
    output logic [4:0]  hit_beat_tag,
    output logic        hit_beat_end,
    output logic        hit_between,
    output logic        hit_next_valid,
    output logic [4:0]  hit_next_tag,
    output logic        busy
);

    logic [78:0] item_data;
    logic [7:0]  item_keep;

    stream_intake #(
        .WIDTH (79)
    ) u_intake (
        .clk        (clk),
        .rst        (rst),
        .port_reset (port_reset),
        .scan_en    (scan_en),
        .s_data     ({hit_tdest, hit_tuser[4:0], hit_tkeep, hit_tdata}),
        .s_tag      (hit_tuser[10:6]),
        .s_last     (hit_tlast),
        .s_empty    (hit_tuser[5]),
        .s_valid    (hit_tvalid),
        .s_ready    (hit_tready),
        .run_allow  (run_allow),
        .m_valid    (beat_valid),
        .m_ready    (beat_ready),
        .m_data     (item_data),
        .m_tag      (beat_tag),
        .m_last     (beat_end),
        .m_empty    (beat_empty),
        .m_marker   (beat_truncated),
        .beat       (hit_beat),
        .beat_tag   (hit_beat_tag),
        .beat_end   (hit_beat_end),
        .between    (hit_between),
        .next_valid (hit_next_valid),
        .next_tag   (hit_next_tag),
        .busy       (busy)
    );

    assign beat_data  = item_data[63:0];
    assign item_keep  = item_data[71:64];
    assign beat_slot  = item_data[76:72];
    assign beat_layer = item_data[78:77];

    // Hit count from keep, zero for an illegal pattern
    always_comb begin
        case (item_keep)
            8'h03:   beat_count = 3'd1;
            8'h0F:   beat_count = 3'd2;
            8'h3F:   beat_count = 3'd3;
            8'hFF:   beat_count = 3'd4;
            default: beat_count = 3'd0;
        endcase
    end

endmodule
