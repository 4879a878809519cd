// Core event counters and the core side of the counter read. A read request
// from the register domain copies the selected counter into a held snapshot
// and raises the acknowledge, which stays high until the request falls.
module reg_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ev_anchor,
    input  logic        ev_survivor,
    input  logic        ev_dropped_survivor,
    input  logic        ev_dropped_beat,
    input  logic        ev_frame_done,
    input  logic        ev_detection,
    input  logic        ev_stall,
    input  logic        rescore_busy,
    input  logic        count_req,
    input  logic [3:0]  count_select,
    output logic        count_ack,
    output logic [31:0] count_snapshot
);

  logic [31:0] frames_q;
  logic [31:0] anchors_q;
  logic [31:0] survivors_q;
  logic [31:0] dropped_survivors_q;
  logic [31:0] dropped_beats_q;
  logic [31:0] array_cycles_q;
  logic [31:0] array_cycles_max_q;
  logic [31:0] stall_cycles_q;
  logic [31:0] detections_q;
  logic [31:0] rescore_run_q;
  logic        rescore_busy_q;
  logic        longer_q;
  logic        frame_rescored;
  logic        count_req_sync;
  logic [31:0] selected;

  // event counters
  reg_event_counter u_frames (
      .clk   (clk),
      .clear (!rst_n),
      .enable(ev_frame_done),
      .value (frames_q)
  );

  reg_event_counter u_anchors (
      .clk   (clk),
      .clear (!rst_n),
      .enable(ev_anchor),
      .value (anchors_q)
  );

  reg_event_counter u_survivors (
      .clk   (clk),
      .clear (!rst_n),
      .enable(ev_survivor),
      .value (survivors_q)
  );

  reg_event_counter u_dropped_survivors (
      .clk   (clk),
      .clear (!rst_n),
      .enable(ev_dropped_survivor),
      .value (dropped_survivors_q)
  );

  reg_event_counter u_dropped_beats (
      .clk   (clk),
      .clear (!rst_n),
      .enable(ev_dropped_beat),
      .value (dropped_beats_q)
  );

  reg_event_counter u_stall_cycles (
      .clk   (clk),
      .clear (!rst_n),
      .enable(ev_stall),
      .value (stall_cycles_q)
  );

  reg_event_counter u_detections (
      .clk   (clk),
      .clear (!rst_n),
      .enable(ev_detection),
      .value (detections_q)
  );

  // rescore cycles
  //
  // The running count is published when rescore_busy falls, so ARRAY_CYCLES
  // always holds a whole frame. The maximum follows one cycle later, which
  // keeps the 32-bit compare in a stage of its own.
  assign frame_rescored = rescore_busy_q && !rescore_busy;

  reg_event_counter u_rescore_run (
      .clk   (clk),
      .clear (!rst_n || !rescore_busy),
      .enable(1'b1),
      .value (rescore_run_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rescore_busy_q <= 1'b0;
      array_cycles_q <= 32'd0;
      array_cycles_max_q <= 32'd0;
      longer_q <= 1'b0;
    end else begin
      rescore_busy_q <= rescore_busy;
      longer_q <= frame_rescored && (rescore_run_q > array_cycles_max_q);
      if (frame_rescored) begin
        array_cycles_q <= rescore_run_q;
      end
      if (longer_q) begin
        array_cycles_max_q <= array_cycles_q;
      end
    end
  end

  // read request
  sync_2ff u_count_req_sync (
      .clk(clk),
      .d  (count_req),
      .q  (count_req_sync)
  );

  always_comb begin
    case (count_select)
      4'd0:    selected = frames_q;
      4'd1:    selected = anchors_q;
      4'd2:    selected = survivors_q;
      4'd3:    selected = dropped_survivors_q;
      4'd4:    selected = dropped_beats_q;
      4'd5:    selected = array_cycles_q;
      4'd6:    selected = array_cycles_max_q;
      4'd7:    selected = stall_cycles_q;
      default: selected = detections_q;
    endcase
  end

  // The snapshot has no reset. The register domain refuses every read that a
  // core reset overlaps before the snapshot is taken over, so a snapshot
  // taken around a reset is never answered.
  always_ff @(posedge clk) begin
    if (count_req_sync && !count_ack) begin
      count_snapshot <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= count_req_sync;
    end
  end

endmodule
