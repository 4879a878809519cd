// Back end of nms_top: stores, sorter, feeder, spine, decay and output units
// around the six SRAMs. Store control owns the memories while a frame comes in
// and the sorter while it sorts. During the run the feeder has priority on
// every port it uses, then the decay unit, then the output unit.
module back_end (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                scan_en,

    input  logic                                fe_valid,
    output logic                                fe_ready,
    input  logic                                fe_last,
    input  logic [63:0]                         fe_box,
    input  logic [15:0]                         fe_score,
    input  logic [3:0]                          fe_class,
    input  logic [2:0]                          fe_camera,
    input  logic [15:0]                         fe_frame,
    input  logic [15:0]                         fe_out_thresh,
    input  logic [20:0]                         fe_decay_k,

    output logic [127:0]                        m_axis_tdata,
    output logic                                m_axis_tvalid,
    output logic                                m_axis_tlast,
    output logic                                m_axis_tuser,
    input  logic                                m_axis_tready,

    output logic [7:0][nms_pkg::ROW_WIDTH-1:0]  tile_row,
    output logic [7:0][nms_pkg::CMAX_WIDTH-1:0] tile_cmax,
    input  logic [7:0][nms_pkg::RET_WIDTH-1:0]  tile_ret,

    output logic                                ev_frame_done,
    output logic                                ev_detection,
    output logic                                ev_stall,
    output logic                                rescore_busy
);

  // The feeder owns its ports for the whole run, so a started slot is never
  // held and there is nothing to count.
  assign ev_stall = 1'b0;

  // memory read data
  logic [63:0] box0_rdata;
  logic [63:0] box1_rdata;
  logic [31:0] a0_rdata;
  logic [31:0] a1_rdata;
  logic [31:0] b0_rdata;
  logic [31:0] b1_rdata;

  // store control
  logic [1:0]  store_ce;
  logic [7:0]  store_addr;
  logic [63:0] store_box;
  logic [31:0] store_key;
  logic        phase_ingest;
  logic        phase_sort;
  logic        phase_run;
  logic        sort_start;
  logic        sort_done;
  logic        run_start;
  logic        release_stores;
  logic [9:0]  kept;
  logic [8:0]  candidates;
  logic [9:0]  histogram [4][16];
  logic [2:0]  frame_camera;
  logic [15:0] frame_number;
  logic [15:0] frame_out_thresh;
  logic [20:0] frame_decay_k;

  store_control u_store_control (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .fe_valid        (fe_valid),
      .fe_ready        (fe_ready),
      .fe_last         (fe_last),
      .fe_box          (fe_box),
      .fe_score        (fe_score),
      .fe_class        (fe_class),
      .fe_camera       (fe_camera),
      .fe_frame        (fe_frame),
      .fe_out_thresh   (fe_out_thresh),
      .fe_decay_k      (fe_decay_k),
      .store_ce        (store_ce),
      .store_addr      (store_addr),
      .store_box       (store_box),
      .store_key       (store_key),
      .phase_ingest    (phase_ingest),
      .phase_sort      (phase_sort),
      .phase_run       (phase_run),
      .sort_start      (sort_start),
      .sort_done       (sort_done),
      .run_start       (run_start),
      .release_stores  (release_stores),
      .kept            (kept),
      .candidates      (candidates),
      .histogram       (histogram),
      .frame_camera    (frame_camera),
      .frame_number    (frame_number),
      .frame_out_thresh(frame_out_thresh),
      .frame_decay_k   (frame_decay_k)
  );

  // sorter
  logic [1:0]  sort_a_ce;
  logic        sort_a_we;
  logic [7:0]  sort_a_addr;
  logic [31:0] sort_a_wdata;
  logic [1:0]  sort_b_ce;
  logic        sort_b_we;
  logic [7:0]  sort_b_addr;
  logic [31:0] sort_b_wdata;

  radix_sorter u_radix_sorter (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .start    (sort_start),
      .kept     (kept),
      .histogram(histogram),
      .done     (sort_done),
      .a_ce     (sort_a_ce),
      .a_we     (sort_a_we),
      .a_addr   (sort_a_addr),
      .a_wdata  (sort_a_wdata),
      .a0_rdata (a0_rdata),
      .a1_rdata (a1_rdata),
      .b_ce     (sort_b_ce),
      .b_we     (sort_b_we),
      .b_addr   (sort_b_addr),
      .b_wdata  (sort_b_wdata),
      .b0_rdata (b0_rdata),
      .b1_rdata (b1_rdata)
  );

  // feeder
  logic                          feed_key_read;
  logic [7:0]                    feed_key_addr;
  logic [1:0]                    feed_box_read;
  logic [7:0]                    feed_box_addr;
  logic [nms_pkg::ROW_WIDTH-1:0] feed_row;

  feeder u_feeder (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (run_start),
      .candidates  (candidates),
      .key_read    (feed_key_read),
      .key_addr    (feed_key_addr),
      .key_rdata   (a0_rdata),
      .box_read    (feed_box_read),
      .box_addr    (feed_box_addr),
      .box0_rdata  (box0_rdata),
      .box1_rdata  (box1_rdata),
      .row         (feed_row),
      .rescore_busy(rescore_busy)
  );

  // spine
  logic        dmax_valid;
  logic [15:0] dmax;

  spine u_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .row       (feed_row),
      .tile_row  (tile_row),
      .tile_cmax (tile_cmax),
      .tile_ret  (tile_ret),
      .dmax_valid(dmax_valid),
      .dmax      (dmax)
  );

  // decay unit
  logic        decay_key_read;
  logic [7:0]  decay_key_addr;
  logic        decay_key_grant;
  logic        decay_write;
  logic [7:0]  decay_write_addr;
  logic [31:0] decay_write_data;
  logic [8:0]  ready;

  assign decay_key_grant = !feed_key_read;

  decay_unit u_decay_unit (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .run_start (run_start),
      .candidates(candidates),
      .decay_k   (frame_decay_k),
      .dmax_valid(dmax_valid),
      .dmax      (dmax),
      .key_read  (decay_key_read),
      .key_addr  (decay_key_addr),
      .key_grant (decay_key_grant),
      .key_rdata (a0_rdata),
      .write     (decay_write),
      .write_addr(decay_write_addr),
      .write_data(decay_write_data),
      .ready     (ready)
  );

  // output unit
  logic       out_key_read;
  logic [7:0] out_key_addr;
  logic       out_key_grant;
  logic [1:0] out_box_read;
  logic [7:0] out_box_addr;
  logic       out_box_grant;

  assign out_key_grant = !feed_key_read && !decay_key_read && !decay_write;
  assign out_box_grant = feed_box_read == 2'b00;

  output_unit u_output_unit (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .run_start     (run_start),
      .candidates    (candidates),
      .out_thresh    (frame_out_thresh),
      .camera        (frame_camera),
      .frame         (frame_number),
      .ready         (ready),
      .key_read      (out_key_read),
      .key_addr      (out_key_addr),
      .key_grant     (out_key_grant),
      .sorted_rdata  (a0_rdata),
      .rescored_rdata(b0_rdata),
      .box_read      (out_box_read),
      .box_addr      (out_box_addr),
      .box_grant     (out_box_grant),
      .box0_rdata    (box0_rdata),
      .box1_rdata    (box1_rdata),
      .release_stores(release_stores),
      .m_axis_tdata  (m_axis_tdata),
      .m_axis_tvalid (m_axis_tvalid),
      .m_axis_tlast  (m_axis_tlast),
      .m_axis_tuser  (m_axis_tuser),
      .m_axis_tready (m_axis_tready),
      .ev_frame_done (ev_frame_done),
      .ev_detection  (ev_detection)
  );

  // box store ports
  logic [1:0] box_ce;
  logic       box_we;
  logic [7:0] box_addr;
  logic [1:0] run_box_read;

  assign run_box_read = feed_box_read | (out_box_grant ? out_box_read : 2'b00);
  assign box_ce = phase_ingest ? store_ce : (phase_run ? run_box_read : 2'b00);
  assign box_we = phase_ingest;
  assign box_addr = phase_ingest ? store_addr : (feed_box_read != 2'b00 ? feed_box_addr : out_box_addr);

  sram_256x64 u_box_store0 (
      .clk  (clk),
      .ce   (box_ce[0]),
      .we   (box_we),
      .addr (box_addr),
      .wdata(store_box),
      .rdata(box0_rdata)
  );

  sram_256x64 u_box_store1 (
      .clk  (clk),
      .ce   (box_ce[1]),
      .we   (box_we),
      .addr (box_addr),
      .wdata(store_box),
      .rdata(box1_rdata)
  );

  // pair A ports
  logic       a0_ce;
  logic       a0_we;
  logic [7:0] a0_addr;
  logic [7:0] run_a_addr;
  logic       run_a_read;

  assign run_a_read = feed_key_read || decay_key_read || (out_key_read && out_key_grant);
  assign run_a_addr = feed_key_read ? feed_key_addr : (decay_key_read ? decay_key_addr : out_key_addr);

  always_comb begin
    if (phase_ingest) begin
      a0_ce = store_ce[0];
      a0_we = 1'b1;
      a0_addr = store_addr;
    end else if (phase_sort) begin
      a0_ce = sort_a_ce[0];
      a0_we = sort_a_we;
      a0_addr = sort_a_addr;
    end else begin
      a0_ce = phase_run && run_a_read;
      a0_we = 1'b0;
      a0_addr = run_a_addr;
    end
  end

  sram_256x32 u_sort_a0 (
      .clk  (clk),
      .ce   (a0_ce),
      .we   (a0_we),
      .addr (a0_addr),
      .wdata(phase_ingest ? store_key : sort_a_wdata),
      .rdata(a0_rdata)
  );

  sram_256x32 u_sort_a1 (
      .clk  (clk),
      .ce   (phase_ingest ? store_ce[1] : phase_sort && sort_a_ce[1]),
      .we   (phase_ingest || sort_a_we),
      .addr (phase_ingest ? store_addr : sort_a_addr),
      .wdata(phase_ingest ? store_key : sort_a_wdata),
      .rdata(a1_rdata)
  );

  // pair B ports
  logic       b0_ce;
  logic       b0_we;
  logic [7:0] b0_addr;

  always_comb begin
    if (phase_sort) begin
      b0_ce = sort_b_ce[0];
      b0_we = sort_b_we;
      b0_addr = sort_b_addr;
    end else begin
      b0_ce = phase_run && (decay_write || (out_key_read && out_key_grant));
      b0_we = decay_write;
      b0_addr = decay_write ? decay_write_addr : out_key_addr;
    end
  end

  sram_256x32 u_sort_b0 (
      .clk  (clk),
      .ce   (b0_ce),
      .we   (b0_we),
      .addr (b0_addr),
      .wdata(phase_sort ? sort_b_wdata : decay_write_data),
      .rdata(b0_rdata)
  );

  sram_256x32 u_sort_b1 (
      .clk  (clk),
      .ce   (phase_sort && sort_b_ce[1]),
      .we   (sort_b_we),
      .addr (sort_b_addr),
      .wdata(sort_b_wdata),
      .rdata(b1_rdata)
  );

endmodule
