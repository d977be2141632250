// ============================================================================
// track_input.sv -- Track stream intake and track buffer
// ============================================================================

module track_input (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_reset,
    input  logic         scan_en,

    // Track stream
    input  logic [255:0] trk_in_tdata,
    input  logic [0:0]   trk_in_tuser,
    input  logic         trk_in_tlast,
    input  logic         trk_in_tvalid,
    output logic         trk_in_tready,
    input  logic         run_allow,

    // Track record
    output logic         out_valid,
    input  logic         out_ready,
    output logic [6:0]   out_sector,
    output logic [131:0] out_coord,
    output logic [111:0] out_hit_id,
    output logic [4:0]   out_tag,
    output logic [7:0]   out_index,
    output logic         out_last,
    output logic         out_empty,

    // Port state for run control
    output logic         trk_beat,
    output logic [4:0]   trk_beat_tag,
    output logic         trk_beat_end,
    output logic         trk_between,
    output logic         trk_next_valid,
    output logic [4:0]   trk_next_tag,
    output logic         busy
);

    logic [250:0] item_data;
    logic         item_marker;
    logic         item_empty;
    logic         item_last;

    stream_intake #(
        .WIDTH (251)
    ) u_intake (
        .clk        (clk),
        .rst        (rst),
        .port_reset (port_reset),
        .scan_en    (scan_en),
        .s_data     (trk_in_tdata[250:0]),
        .s_tag      (trk_in_tdata[255:251]),
        .s_last     (trk_in_tlast),
        .s_empty    (trk_in_tuser[0]),
        .s_valid    (trk_in_tvalid),
        .s_ready    (trk_in_tready),
        .run_allow  (run_allow),
        .m_valid    (out_valid),
        .m_ready    (out_ready),
        .m_data     (item_data),
        .m_tag      (out_tag),
        .m_last     (item_last),
        .m_empty    (item_empty),
        .m_marker   (item_marker),
        .beat       (trk_beat),
        .beat_tag   (trk_beat_tag),
        .beat_end   (trk_beat_end),
        .between    (trk_between),
        .next_valid (trk_next_valid),
        .next_tag   (trk_next_tag),
        .busy       (busy)
    );

    assign out_sector = item_data[6:0];
    assign out_coord  = item_data[138:7];
    assign out_hit_id = item_data[250:139];
    assign out_last   = item_last;
    assign out_empty  = item_empty | item_marker;

    // Track index within the event
    logic [7:0] index;

    always_ff @(posedge clk) begin
        if (rst) begin
            index <= '0;
        end else if (out_valid & out_ready) begin
            index <= item_last ? 8'd0 : index + 8'd1;
        end
    end

    assign out_index = index;

endmodule
