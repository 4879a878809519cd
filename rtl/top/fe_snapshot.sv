// Frame configuration snapshot and frame numbering
// The end-marker fields of a frame cut by a new tuser are copied aside, so
// the new frame can take the snapshot before the old end marker is pushed.
module fe_snapshot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        frame_start,
    input  logic        camera_load,
    input  logic [2:0]  camera_in,

    input  logic [7:0]  act_score_thresh,
    input  logic [15:0] act_out_thresh,
    input  logic [16:0] act_cls_k,
    input  logic [16:0] act_box_k,
    input  logic [20:0] act_decay_k,
    input  logic [31:0] act_strides,

    output logic [7:0]  score_thresh,
    output logic [16:0] cls_k,
    output logic [16:0] box_k,
    output logic [31:0] strides,

    // end marker fields: frame, camera, out_thresh, decay_k
    output logic [55:0] marker,
    output logic [55:0] marker_old
);

  logic [15:0] frame_count;
  logic [15:0] frame_count_next;
  logic [15:0] frame;
  logic [2:0]  camera;
  logic [15:0] out_thresh;
  logic [20:0] decay_k;

  // The snapshot loads through a clock gate, because frame_start comes from
  // the stream input ports and would otherwise select on about 200 flops.
  logic snapshot_clock;

  clock_gate u_snapshot_gate (
      .clk      (clk),
      .enable   (frame_start || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(snapshot_clock)
  );

  // The next count is held ready, so that frame_start drives only the load
  // and not the incrementer.
  always_ff @(posedge snapshot_clock) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      frame_count_next <= 16'd1;
    end else begin
      frame_count <= frame_count_next;
      frame_count_next <= frame_count_next + 16'd1;
    end
  end

  // Loads in reset are harmless: every field is read only after the frame's
  // first beat has loaded it again.
  always_ff @(posedge snapshot_clock) begin
    score_thresh <= act_score_thresh;
    out_thresh <= act_out_thresh;
    cls_k <= act_cls_k;
    box_k <= act_box_k;
    decay_k <= act_decay_k;
    strides <= act_strides;
    frame <= frame_count;
    marker_old <= marker;
  end

  // camera of the first complete anchor, 0 for a frame without one
  always_ff @(posedge clk) begin
    if (frame_start) begin
      camera <= 3'd0;
    end else if (camera_load) begin
      camera <= camera_in;
    end
  end

  assign marker = {frame, camera, out_thresh, decay_k};

endmodule
