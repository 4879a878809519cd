// Register port and register file on cfg_clk. A transfer is decoded in the
// first cycle reg_req is seen and answered by a one-cycle reg_ack. A core
// counter read is passed to the core by a four-phase request and answered only
// after the core-reset status has had its synchronizer delay to show any reset
// that could have touched the snapshot; a reset seen at any point of the read
// turns the answer into zero with READ_REFUSED.
module reg_port #(
    parameter logic [103:0] RESET_SET = '0
) (
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic [103:0] programmed_set,
    output logic         apply_request,
    input  logic         apply_busy,
    input  logic         apply_refused,
    input  logic         core_reset,
    output logic         count_req,
    output logic [3:0]   count_select,
    input  logic         count_ack,
    input  logic [31:0]  count_snapshot
);

  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_SCORE_THRESH = 6'h02;
  localparam logic [5:0] WORD_OUT_THRESH = 6'h03;
  localparam logic [5:0] WORD_CLS_SCALE = 6'h04;
  localparam logic [5:0] WORD_BOX_SCALE = 6'h05;
  localparam logic [5:0] WORD_SIGMA = 6'h06;
  localparam logic [5:0] WORD_STRIDES = 6'h07;
  localparam logic [5:0] WORD_LANES = 6'h08;

  // checks wait for the acknowledge's capture plus this many cycles
  localparam logic [1:0] CHECK_CYCLES = 2'd3;

  logic [5:0]  word;
  logic        transfer;
  logic        write;
  logic        counter_address;
  logic        counter_read;
  logic        count_free;
  logic        count_start;
  logic        capture;
  logic        read_refuse;
  logic        read_done;
  logic        answer;
  logic [31:0] read_value;

  logic        reg_ack_q;
  logic [31:0] rdata_q;
  logic        read_pending_q;
  logic [1:0]  check_q;
  logic        count_req_q;
  logic        count_release_q;
  logic [3:0]  count_select_q;
  logic        count_ack_sync;
  logic        apply_refused_q;
  logic        read_refused_q;

  logic [7:0]  score_thresh_q;
  logic [15:0] out_thresh_q;
  logic [15:0] cls_scale_q;
  logic [15:0] box_scale_q;
  logic [15:0] sigma_q;
  logic [31:0] strides_q;

  sync_2ff u_count_ack_sync (
      .clk(cfg_clk),
      .d  (count_ack),
      .q  (count_ack_sync)
  );

  // decode
  assign word = reg_addr[7:2];
  assign transfer = reg_req && !reg_ack_q && !read_pending_q;
  assign write = transfer && reg_we;
  assign counter_address = (word[5:4] == 2'b01) && (word[3:0] <= 4'd8);
  assign counter_read = transfer && !reg_we && counter_address;

  // counter read
  assign count_free = !count_req_q && !count_release_q && !count_ack_sync;
  assign count_start = counter_read && !core_reset && count_free;
  assign capture = read_pending_q && count_req_q && count_ack_sync;
  assign read_refuse = core_reset && (counter_read || read_pending_q);
  assign read_done = read_pending_q && !core_reset && (check_q == 2'd1);

  // A counter read that finds the previous handshake still returning to zero
  // waits without an answer; that only happens just after a core reset.
  assign answer = (transfer && !(counter_read && !core_reset)) || read_refuse || read_done;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_pending_q <= 1'b0;
      check_q <= 2'd0;
      count_req_q <= 1'b0;
      count_release_q <= 1'b0;
    end else begin
      if (count_start) begin
        read_pending_q <= 1'b1;
      end else if (read_refuse || read_done) begin
        read_pending_q <= 1'b0;
      end

      if (capture) begin
        check_q <= CHECK_CYCLES;
      end else if (check_q != 2'd0) begin
        check_q <= check_q - 2'd1;
      end

      // A request abandoned by a refused read still runs to completion, so
      // that no late acknowledge can be taken for the next read.
      if (count_start) begin
        count_req_q <= 1'b1;
      end else if (count_req_q && count_ack_sync) begin
        count_req_q <= 1'b0;
        count_release_q <= 1'b1;
      end else if (count_release_q && !count_ack_sync) begin
        count_release_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (count_start) begin
      count_select_q <= word[3:0];
    end
  end

  assign count_req = count_req_q;
  assign count_select = count_select_q;

  // read data
  always_comb begin
    read_value = 32'd0;
    if (!reg_we) begin
      case (word)
        WORD_STATUS:       read_value = {28'd0, read_refused_q, apply_refused_q, core_reset, apply_busy};
        WORD_SCORE_THRESH: read_value = {24'd0, score_thresh_q};
        WORD_OUT_THRESH:   read_value = {16'd0, out_thresh_q};
        WORD_CLS_SCALE:    read_value = {16'd0, cls_scale_q};
        WORD_BOX_SCALE:    read_value = {16'd0, box_scale_q};
        WORD_SIGMA:        read_value = {16'd0, sigma_q};
        WORD_STRIDES:      read_value = strides_q;
        WORD_LANES:        read_value = 32'(nms_pkg::IOU_LANES);
        default:           read_value = 32'd0;
      endcase
    end
  end

  // answer
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= answer;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_refuse) begin
      rdata_q <= 32'd0;
    end else if (capture) begin
      rdata_q <= count_snapshot;
    end else if (transfer) begin
      rdata_q <= read_value;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_ack_q ? rdata_q : 32'd0;

  // status
  assign apply_request = write && (word == WORD_CTRL) && reg_wdata[0];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      apply_refused_q <= 1'b0;
      read_refused_q <= 1'b0;
    end else begin
      if (apply_refused) begin
        apply_refused_q <= 1'b1;
      end else if (write && (word == WORD_STATUS) && reg_wdata[2]) begin
        apply_refused_q <= 1'b0;
      end

      if (read_refuse) begin
        read_refused_q <= 1'b1;
      end else if (write && (word == WORD_STATUS) && reg_wdata[3]) begin
        read_refused_q <= 1'b0;
      end
    end
  end

  // programmed registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      score_thresh_q <= RESET_SET[7:0];
      out_thresh_q <= RESET_SET[23:8];
      cls_scale_q <= RESET_SET[39:24];
      box_scale_q <= RESET_SET[55:40];
      sigma_q <= RESET_SET[71:56];
      strides_q <= RESET_SET[103:72];
    end else if (write) begin
      case (word)
        WORD_SCORE_THRESH: score_thresh_q <= reg_wdata[7:0];
        WORD_OUT_THRESH:   out_thresh_q <= reg_wdata[15:0];
        WORD_CLS_SCALE:    cls_scale_q <= reg_wdata[15:0];
        WORD_BOX_SCALE:    box_scale_q <= reg_wdata[15:0];
        WORD_SIGMA:        sigma_q <= reg_wdata[15:0];
        WORD_STRIDES:      strides_q <= reg_wdata;
        default:           ;
      endcase
    end
  end

  assign programmed_set = {strides_q, sigma_q, box_scale_q, cls_scale_q, out_thresh_q, score_thresh_q};

endmodule
