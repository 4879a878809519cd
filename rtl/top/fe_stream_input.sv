// Input side of the front end: AXI4-Stream handshake, frame and beat framing,
// anchor assembly and the order of pushes into the survivor buffer. A frame
// closed by tlast or by a new tuser leaves a close request, which enters the
// buffer as an end marker behind the frame's last survivor.
module fe_stream_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [255:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,
    output logic         s_axis_tready,
    input  logic         cfg_loaded,

    // anchor being assembled
    output logic [255:0] beat0,
    output logic [255:0] beat1,
    output logic [127:0] bottom,
    output logic [11:0]  column,
    output logic [11:0]  row,
    output logic [1:0]   level,

    // frame events for the snapshot
    output logic         frame_start,
    output logic         camera_load,

    // filter verdict on the anchor in beat0, and the buffer
    input  logic         survive,
    input  logic [1:0]   buffer_count,
    output logic         push,
    output logic         push_marker,
    output logic         push_old,

    input  logic         end_accepted,

    output logic         ev_anchor,
    output logic         ev_survivor,
    output logic         ev_dropped_survivor,
    output logic         ev_dropped_beat
);

  logic       frame_open;
  logic [1:0] position;
  logic       first_anchor;
  logic       wait_end;
  logic [9:0] kept;
  logic       push_survivor;
  logic       close_old;
  logic       close_current;
  logic [1:0] dropped_pending;

  // ready
  // The buffer counts as full when a push already under way would fill it,
  // so that the push caused by any accepted beat always finds an entry.
  logic space;

  assign space = 2'(buffer_count) + 2'(push_survivor) + 2'(close_old) < 2'd2;
  assign s_axis_tready = rst_n && cfg_loaded && !wait_end && space;

  // beat decode
  logic accept;
  logic in_frame;
  logic anchor_done;
  logic frame_end;
  logic [1:0] beats_lost;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign frame_start = accept && s_axis_tuser;
  assign in_frame = accept && (s_axis_tuser || frame_open);
  assign anchor_done = in_frame && !s_axis_tuser && position == 2'd2;
  assign frame_end = in_frame && s_axis_tlast;
  assign camera_load = anchor_done && first_anchor;

  // beats of an incomplete anchor cut by tuser, then by tlast on beat 0 or 1
  always_comb begin
    beats_lost = 2'd0;
    if (accept && !in_frame) begin
      beats_lost = 2'd1;
    end else if (in_frame) begin
      if (s_axis_tuser && frame_open) begin
        beats_lost = position;
      end
      if (s_axis_tlast && !anchor_done) begin
        beats_lost = beats_lost + (s_axis_tuser ? 2'd1 : position + 2'd1);
      end
    end
  end

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      position <= 2'd0;
      first_anchor <= 1'b0;
      wait_end <= 1'b0;
    end else begin
      if (in_frame) begin
        frame_open <= !s_axis_tlast;
        if (s_axis_tlast || anchor_done) begin
          position <= 2'd0;
        end else if (s_axis_tuser) begin
          position <= 2'd1;
        end else begin
          position <= position + 2'd1;
        end
      end
      if (frame_start) begin
        first_anchor <= 1'b1;
      end else if (anchor_done) begin
        first_anchor <= 1'b0;
      end
      if (frame_end) begin
        wait_end <= 1'b1;
      end else if (end_accepted) begin
        wait_end <= 1'b0;
      end
    end
  end

  // anchor assembly
  // The beat registers load on tvalid alone, which keeps tready out of their
  // clock-gate enables. A beat not yet accepted is held stable by the source
  // and written again on acceptance, and it never lands on a field that a
  // waiting push still reads.
  logic       offered;
  logic [2:0] beat_load;
  logic [2:0] beat_clock;

  assign offered = s_axis_tvalid && (s_axis_tuser || frame_open);
  assign beat_load[0] = offered && (s_axis_tuser || position == 2'd0);
  assign beat_load[1] = offered && !s_axis_tuser && position == 2'd1;
  assign beat_load[2] = offered && !s_axis_tuser && position == 2'd2;

  for (genvar i = 0; i < 3; i++) begin : g_beat_gate
    clock_gate u_beat_gate (
        .clk      (clk),
        .enable   (beat_load[i] || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(beat_clock[i])
    );
  end

  always_ff @(posedge beat_clock[0]) begin
    beat0 <= s_axis_tdata;
  end

  always_ff @(posedge beat_clock[1]) begin
    beat1 <= s_axis_tdata;
  end

  always_ff @(posedge beat_clock[2]) begin
    bottom <= s_axis_tdata[127:0];
    column <= s_axis_tdata[139:128];
    row <= s_axis_tdata[155:144];
    level <= s_axis_tdata[161:160];
  end

  // survivors kept and dropped
  logic survivor_found;

  assign survivor_found = anchor_done && survive;

  // The incremented count is kept ready a cycle ahead, which holds because
  // survivors are at least three beats apart. It keeps the incrementer out of
  // the path from the stream input ports.
  logic [9:0] kept_next;

  always_ff @(posedge clk) begin
    kept_next <= kept + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= 10'd0;
      push_survivor <= 1'b0;
      ev_anchor <= 1'b0;
      ev_survivor <= 1'b0;
      ev_dropped_survivor <= 1'b0;
    end else begin
      if (frame_start) begin
        kept <= 10'd0;
      end else if (survivor_found && !kept[9]) begin
        kept <= kept_next;
      end
      push_survivor <= survivor_found && !kept[9];
      ev_anchor <= anchor_done;
      ev_survivor <= survivor_found && !kept[9];
      ev_dropped_survivor <= survivor_found && kept[9];
    end
  end

  // close requests and the push order: survivor, older frame, current frame
  // A frame cut by tuser keeps its end marker in the snapshot's copy (old); a
  // frame ended by tlast reads the live snapshot, which cannot change before
  // its end marker is accepted.
  logic take_old;
  logic take_current;

  assign take_old = !push_survivor && close_old && buffer_count != 2'd2;
  assign take_current = !push_survivor && !close_old && close_current && buffer_count != 2'd2;
  assign push = push_survivor || take_old || take_current;
  assign push_marker = !push_survivor;
  assign push_old = close_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_old <= 1'b0;
      close_current <= 1'b0;
    end else begin
      if (frame_start && frame_open) begin
        close_old <= 1'b1;
      end else if (take_old) begin
        close_old <= 1'b0;
      end
      if (frame_end) begin
        close_current <= 1'b1;
      end else if (take_current) begin
        close_current <= 1'b0;
      end
    end
  end

  // dropped beats, one pulse a beat
  // The count of lost beats is registered first, which keeps the stream input
  // ports out of the accounting, so the pulses follow a cycle later.
  logic [1:0] lost_beats;
  logic [2:0] dropped_total;

  assign dropped_total = 3'(dropped_pending) + 3'(lost_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_beats <= 2'd0;
      dropped_pending <= 2'd0;
      ev_dropped_beat <= 1'b0;
    end else begin
      lost_beats <= beats_lost;
      ev_dropped_beat <= dropped_total != 3'd0;
      dropped_pending <= 2'(dropped_total - 3'(dropped_total != 3'd0));
    end
  end

endmodule
