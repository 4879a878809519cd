// Output unit: walks the frame's candidates in order as the decay unit marks
// them ready, keeps those with s' >= OUT_THRESH, fetches their boxes and sends
// one beat each. A beat waits in a two-entry queue until the next beat or the
// end of the scan shows whether it is the frame's last. A frame with no such
// candidate sends one empty beat. Only this unit sees m_axis backpressure.
module output_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         run_start,
    input  logic [8:0]   candidates,
    input  logic [15:0]  out_thresh,
    input  logic [2:0]   camera,
    input  logic [15:0]  frame,
    input  logic [8:0]   ready,

    output logic         key_read,
    output logic [7:0]   key_addr,
    input  logic         key_grant,
    input  logic [31:0]  sorted_rdata,
    input  logic [31:0]  rescored_rdata,

    output logic [1:0]   box_read,
    output logic [7:0]   box_addr,
    input  logic         box_grant,
    input  logic [63:0]  box0_rdata,
    input  logic [63:0]  box1_rdata,

    output logic         release_stores,

    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    output logic         m_axis_tuser,
    input  logic         m_axis_tready,

    output logic         ev_frame_done,
    output logic         ev_detection
);

  localparam int BEAT_WIDTH = 128 + 2;

  // scan state
  logic        scanning;
  logic [8:0]  index;
  logic        key_arrive;
  logic        key_valid;
  logic        key_pass;
  logic        key_checked;
  logic [15:0] key_sorted;
  logic [15:0] key_rescored;
  logic [3:0]  key_class;
  logic [8:0]  key_arrival;
  logic [7:0]  key_rank;
  logic        box_arrive;
  logic        bank;
  logic        frame_hits;
  logic        scan_end;

  // key read, one candidate at a time
  assign key_addr = index[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      key_read <= 1'b0;
      key_arrive <= 1'b0;
      key_valid <= 1'b0;
      key_checked <= 1'b0;
    end else begin
      key_arrive <= key_read && key_grant;
      if (run_start) begin
        scanning <= 1'b1;
      end else if (scan_end) begin
        scanning <= 1'b0;
      end
      if (key_read) begin
        key_read <= !key_grant;
      end else begin
        key_read <= scanning && !run_start && !key_arrive && !key_valid && index < ready;
      end
      key_checked <= key_valid && !key_arrive;
      if (key_arrive) begin
        key_valid <= 1'b1;
      end else if (key_checked && (!key_pass || (box_read != 2'b00 && box_grant))) begin
        key_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      index <= '0;
    end else if (key_read && key_grant) begin
      index <= index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (key_arrive) begin
      key_sorted <= sorted_rdata[31:16];
      key_rescored <= rescored_rdata[31:16];
      key_class <= rescored_rdata[15:12];
      key_arrival <= rescored_rdata[11:3];
      key_rank <= key_addr - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    key_pass <= key_rescored >= out_thresh;
  end

  // box read, when the queue will have room for the beat
  logic       box_request;
  logic [1:0] queue_count;

  assign box_request = key_valid && key_checked && key_pass && !box_arrive && queue_count != 2'd2;
  assign box_read = {box_request && key_arrival[8], box_request && !key_arrival[8]};
  assign box_addr = key_arrival[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_arrive <= 1'b0;
    end else begin
      box_arrive <= box_request && box_grant;
    end
  end

  always_ff @(posedge clk) begin
    bank <= key_arrival[8];
  end

  // end of scan: every candidate read and no beat in flight
  logic scan_idle;

  assign scan_idle = scanning && !run_start && index == candidates && !key_read && !key_arrive
                  && !key_valid && !box_arrive;
  assign scan_end = scan_idle && (frame_hits || queue_count != 2'd2);

  always_ff @(posedge clk) begin
    if (run_start) begin
      frame_hits <= 1'b0;
    end else if (box_arrive) begin
      frame_hits <= 1'b1;
    end
  end

  // beat assembly: box, scores, class, camera, empty, rank, frame
  logic [127:0] beat;
  logic [63:0]  box;
  logic         first;

  assign box = bank ? box1_rdata : box0_rdata;

  always_comb begin
    if (box_arrive) begin
      beat = {frame, key_rank, 1'b0, camera, key_class, key_sorted, key_rescored,
              2'b00, box[61:48], 2'b00, box[45:32], 2'b00, box[29:16], 2'b00, box[13:0]};
    end else begin
      beat = {frame, 8'd0, 1'b1, camera, 100'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      first <= 1'b1;
    end else if (box_arrive || (scan_end && !frame_hits)) begin
      first <= 1'b0;
    end
  end

  // Beat queue, entry 0 drives m_axis. The last flag of the newest entry is
  // set at the end of the scan, because it is not known when the beat enters.
  // A packed array: its two entries load on different clocks (entry 0 behind
  // its clock gate), which a memory inferred from an unpacked array cannot
  // have.
  logic [1:0][BEAT_WIDTH-2:0] entry_data;
  logic [1:0]            entry_last;
  logic                  push;
  logic                  pop;
  logic                  mark_last;
  logic [BEAT_WIDTH-1:0] push_entry;

  assign push = box_arrive || (scan_end && !frame_hits);
  assign mark_last = scan_end && frame_hits;
  assign push_entry = {!box_arrive, first, beat};
  assign m_axis_tvalid = queue_count != 2'd0 && (entry_last[0] || queue_count == 2'd2);
  assign m_axis_tlast = queue_count != 2'd0 && entry_last[0];
  assign m_axis_tuser = queue_count != 2'd0 && entry_data[0][BEAT_WIDTH-2];
  assign m_axis_tdata = entry_data[0][127:0];
  assign pop = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_last[0] <= entry_last[1];
      if (mark_last && queue_count == 2'd2) begin
        entry_last[0] <= 1'b1;
      end
    end else if (mark_last && queue_count == 2'd1) begin
      entry_last[0] <= 1'b1;
    end else if (mark_last && queue_count == 2'd2) begin
      entry_last[1] <= 1'b1;
    end
    if (push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
        entry_last[0] <= push_entry[BEAT_WIDTH-1];
      end else begin
        entry_last[1] <= push_entry[BEAT_WIDTH-1];
      end
    end
  end

  // Entry 0's data loads through its own clock gate with a select that does
  // not depend on m_axis_tready, so the port drives one gate enable instead
  // of 129 flop enables. Entry 1 takes every push, because a push that lands
  // in entry 0 leaves entry 1 unused.
  logic entry0_load;
  logic entry0_clock;

  assign entry0_load = pop || (push && queue_count == 2'd0);

  clock_gate u_entry0_gate (
      .clk      (clk),
      .enable   (entry0_load || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry0_clock)
  );

  always_ff @(posedge entry0_clock) begin
    entry_data[0] <= queue_count == 2'd2 ? entry_data[1] : push_entry[BEAT_WIDTH-2:0];
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[1] <= push_entry[BEAT_WIDTH-2:0];
    end
  end

  // registered: it clears the store control's histograms and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_stores <= 1'b0;
    end else begin
      release_stores <= scan_end;
    end
  end

  // count pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_frame_done <= 1'b0;
      ev_detection <= 1'b0;
    end else begin
      ev_frame_done <= pop && m_axis_tlast;
      ev_detection <= pop && !m_axis_tdata[103];
    end
  end

endmodule
