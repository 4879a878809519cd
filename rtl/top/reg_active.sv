// Core-side active configuration. A load request from the register domain
// starts the serial derivation of cls_k, box_k and decay_k from the frozen
// staging set; when it is done, the raw fields and the derived values enter
// the active copy in one cycle, cfg_loaded rises and the load is acknowledged.
// A request that falls before the end aborts the load and leaves the active
// copy as it was.
module reg_active #(
    parameter logic [103:0] RESET_SET = '0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         load_req,
    input  logic [103:0] staging_set,
    output logic         load_ack,
    output logic         cfg_loaded,
    output logic [7:0]   act_score_thresh,
    output logic [15:0]  act_out_thresh,
    output logic [16:0]  act_cls_k,
    output logic [16:0]  act_box_k,
    output logic [20:0]  act_decay_k,
    output logic [31:0]  act_strides
);

  // reset values of the derived constants
  localparam longint unsigned L2E = 94548;
  localparam longint unsigned RESET_CLS_SCALE = longint'(RESET_SET[39:24]);
  localparam longint unsigned RESET_BOX_SCALE = longint'(RESET_SET[55:40]);
  localparam longint unsigned RESET_SIGMA = longint'(RESET_SET[71:56]);
  localparam longint unsigned RESET_SG = (RESET_SIGMA < 256) ? 256 : RESET_SIGMA;
  localparam logic [16:0] RESET_CLS_K = 17'((RESET_CLS_SCALE * L2E + 32768) >> 16);
  localparam logic [16:0] RESET_BOX_K = 17'((RESET_BOX_SCALE * L2E + 32768) >> 16);
  localparam logic [20:0] RESET_DECAY_K = 21'((2 * L2E * 4096 + RESET_SG) / (2 * RESET_SG));

  localparam logic [4:0] LAST_STEP = 5'd21;

  logic        load_req_sync;
  logic        loading_q;
  logic        load_ack_q;
  logic [4:0]  step_q;
  logic        start;
  logic        last;
  logic        complete;
  logic [16:0] cls_k;
  logic [16:0] box_k;
  logic [20:0] decay_k;

  sync_2ff u_load_req_sync (
      .clk(clk),
      .d  (load_req),
      .q  (load_req_sync)
  );

  // load sequence
  assign start = load_req_sync && !loading_q && !load_ack_q;
  assign last = loading_q && (step_q == LAST_STEP);
  assign complete = last && load_req_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      load_ack_q <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      if (start) begin
        loading_q <= 1'b1;
      end else if (last || !load_req_sync) begin
        loading_q <= 1'b0;
      end

      if (complete) begin
        load_ack_q <= 1'b1;
      end else if (!load_req_sync) begin
        load_ack_q <= 1'b0;
      end

      if (complete) begin
        cfg_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_q <= 5'd0;
    end else if (loading_q) begin
      step_q <= step_q + 5'd1;
    end
  end

  assign load_ack = load_ack_q;

  // derived constants
  reg_scale_multiplier u_cls_multiplier (
      .clk    (clk),
      .start  (start),
      .advance(loading_q && !step_q[4]),
      .scale  (staging_set[39:24]),
      .index  (step_q[3:0]),
      .product(cls_k)
  );

  reg_scale_multiplier u_box_multiplier (
      .clk    (clk),
      .start  (start),
      .advance(loading_q && !step_q[4]),
      .scale  (staging_set[55:40]),
      .index  (step_q[3:0]),
      .product(box_k)
  );

  reg_decay_divider u_decay_divider (
      .clk     (clk),
      .start   (start),
      .advance (loading_q),
      .sigma   (staging_set[71:56]),
      .quotient(decay_k)
  );

  // active copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_score_thresh <= RESET_SET[7:0];
      act_out_thresh <= RESET_SET[23:8];
      act_strides <= RESET_SET[103:72];
      act_cls_k <= RESET_CLS_K;
      act_box_k <= RESET_BOX_K;
      act_decay_k <= RESET_DECAY_K;
    end else if (complete) begin
      act_score_thresh <= staging_set[7:0];
      act_out_thresh <= staging_set[23:8];
      act_strides <= staging_set[103:72];
      act_cls_k <= cls_k;
      act_box_k <= box_k;
      act_decay_k <= decay_k;
    end
  end

endmodule
