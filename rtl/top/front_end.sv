// Front end of nms_top: stream input, score filter, survivor buffer, sigmoid
// and box decoder. Every frame takes a configuration snapshot at its first
// beat, and its survivors leave in arrival order followed by one end marker.
module front_end (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [255:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tuser,
    output logic         s_axis_tready,

    input  logic         cfg_loaded,
    input  logic [7:0]   act_score_thresh,
    input  logic [15:0]  act_out_thresh,
    input  logic [16:0]  act_cls_k,
    input  logic [16:0]  act_box_k,
    input  logic [20:0]  act_decay_k,
    input  logic [31:0]  act_strides,

    output logic         fe_valid,
    input  logic         fe_ready,
    output logic         fe_last,
    output logic [63:0]  fe_box,
    output logic [15:0]  fe_score,
    output logic [3:0]   fe_class,
    output logic [2:0]   fe_camera,
    output logic [15:0]  fe_frame,
    output logic [15:0]  fe_out_thresh,
    output logic [20:0]  fe_decay_k,

    output logic         ev_anchor,
    output logic         ev_survivor,
    output logic         ev_dropped_survivor,
    output logic         ev_dropped_beat
);

  localparam int ENTRY_WIDTH = 608;

  // stream input
  logic [255:0] beat0;
  logic [255:0] beat1;
  logic [127:0] bottom;
  logic [11:0]  column;
  logic [11:0]  row;
  logic [1:0]   level;
  logic         frame_start;
  logic         camera_load;
  logic         survive;
  logic [1:0]   buffer_count;
  logic         push;
  logic         push_marker;
  logic         push_old;
  logic         end_accepted;

  fe_stream_input u_stream_input (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .s_axis_tdata       (s_axis_tdata),
      .s_axis_tvalid      (s_axis_tvalid),
      .s_axis_tlast       (s_axis_tlast),
      .s_axis_tuser       (s_axis_tuser),
      .s_axis_tready      (s_axis_tready),
      .cfg_loaded         (cfg_loaded),
      .beat0              (beat0),
      .beat1              (beat1),
      .bottom             (bottom),
      .column             (column),
      .row                (row),
      .level              (level),
      .frame_start        (frame_start),
      .camera_load        (camera_load),
      .survive            (survive),
      .buffer_count       (buffer_count),
      .push               (push),
      .push_marker        (push_marker),
      .push_old           (push_old),
      .end_accepted       (end_accepted),
      .ev_anchor          (ev_anchor),
      .ev_survivor        (ev_survivor),
      .ev_dropped_survivor(ev_dropped_survivor),
      .ev_dropped_beat    (ev_dropped_beat)
  );

  // snapshot
  logic [7:0]  score_thresh;
  logic [16:0] cls_k;
  logic [16:0] box_k;
  logic [31:0] strides;
  logic [55:0] marker;
  logic [55:0] marker_old;

  fe_snapshot u_snapshot (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .frame_start     (frame_start),
      .camera_load     (camera_load),
      .camera_in       (s_axis_tdata[170:168]),
      .act_score_thresh(act_score_thresh),
      .act_out_thresh  (act_out_thresh),
      .act_cls_k       (act_cls_k),
      .act_box_k       (act_box_k),
      .act_decay_k     (act_decay_k),
      .act_strides     (act_strides),
      .score_thresh    (score_thresh),
      .cls_k           (cls_k),
      .box_k           (box_k),
      .strides         (strides),
      .marker          (marker),
      .marker_old      (marker_old)
  );

  // score filter
  logic [7:0] best;
  logic [3:0] best_class;
  logic [7:0] left_max;
  logic [7:0] top_max;

  fe_score_filter u_score_filter (
      .clk         (clk),
      .beat0       (beat0),
      .beat1       (beat1),
      .score_thresh(score_thresh),
      .survive     (survive),
      .best        (best),
      .best_class  (best_class),
      .left_max    (left_max),
      .top_max     (top_max)
  );

  // buffer entry: bins, then box_k, cls_k, stride, row, column, class,
  // logit, left and top maxima, marker and closing flags
  // An end marker carries its fields in the bits of the left bins.
  logic [511:0]             entry_bins;
  logic [ENTRY_WIDTH-1:0]   entry;

  assign entry_bins[511:56] = {bottom, beat1, beat0[255:184]};
  assign entry_bins[55:0] = !push_marker ? beat0[183:128] : push_old ? marker_old : marker;
  assign entry = {!push_old, push_marker, top_max, left_max, best, best_class, column, row,
                  strides[8*level+:8], cls_k, box_k, entry_bins};

  // survivor buffer
  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] second;
  logic                   pop;

  fe_survivor_buffer #(
      .WIDTH(ENTRY_WIDTH)
  ) u_survivor_buffer (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (push),
      .push_data(entry),
      .pop      (pop),
      .count    (buffer_count),
      .head     (head),
      .second   (second)
  );

  // decoder and output
  fe_box_decoder #(
      .WIDTH(ENTRY_WIDTH)
  ) u_box_decoder (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .count        (buffer_count),
      .head         (head),
      .second       (second),
      .pop          (pop),
      .fe_valid     (fe_valid),
      .fe_ready     (fe_ready),
      .fe_last      (fe_last),
      .fe_box       (fe_box),
      .fe_score     (fe_score),
      .fe_class     (fe_class),
      .fe_camera    (fe_camera),
      .fe_frame     (fe_frame),
      .fe_out_thresh(fe_out_thresh),
      .fe_decay_k   (fe_decay_k),
      .end_accepted (end_accepted)
  );

endmodule
