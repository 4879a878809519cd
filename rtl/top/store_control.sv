// Store control: takes the front end's records into the box store and sort
// pair A, counts the four digit histograms of the scores, and steps the back
// end through ingest, sort and run. The next frame is taken in only after the
// output unit has released the stores.
module store_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        fe_valid,
    output logic        fe_ready,
    input  logic        fe_last,
    input  logic [63:0] fe_box,
    input  logic [15:0] fe_score,
    input  logic [3:0]  fe_class,
    input  logic [2:0]  fe_camera,
    input  logic [15:0] fe_frame,
    input  logic [15:0] fe_out_thresh,
    input  logic [20:0] fe_decay_k,

    output logic [1:0]  store_ce,
    output logic [7:0]  store_addr,
    output logic [63:0] store_box,
    output logic [31:0] store_key,

    output logic        phase_ingest,
    output logic        phase_sort,
    output logic        phase_run,
    output logic        sort_start,
    input  logic        sort_done,
    output logic        run_start,
    input  logic        release_stores,

    output logic [9:0]  kept,
    output logic [8:0]  candidates,
    output logic [9:0]  histogram [4][16],
    output logic [2:0]  frame_camera,
    output logic [15:0] frame_number,
    output logic [15:0] frame_out_thresh,
    output logic [20:0] frame_decay_k
);

  logic accept;

  assign accept = fe_valid && fe_ready;

  // phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_ingest <= 1'b1;
      phase_sort <= 1'b0;
      phase_run <= 1'b0;
      sort_start <= 1'b0;
      run_start <= 1'b0;
    end else begin
      sort_start <= accept && fe_last;
      run_start <= sort_done;
      if (accept && fe_last) begin
        phase_ingest <= 1'b0;
        phase_sort <= 1'b1;
      end
      if (sort_done) begin
        phase_sort <= 1'b0;
        phase_run <= 1'b1;
      end
      if (release_stores) begin
        phase_run <= 1'b0;
        phase_ingest <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_ready <= 1'b0;
    end else begin
      fe_ready <= (phase_ingest && !(accept && fe_last)) || release_stores;
    end
  end

  // gated store registers
  logic write_pending;
  logic store_clock;

  clock_gate u_store_gate (
      .clk      (clk),
      .enable   (accept || write_pending || release_stores || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(store_clock)
  );

  // record write, one cycle after the accept
  logic [8:0] arrival;

  always_ff @(posedge store_clock) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      store_ce <= 2'b00;
    end else begin
      write_pending <= accept && !fe_last;
      store_ce[0] <= accept && !fe_last && !arrival[8];
      store_ce[1] <= accept && !fe_last && arrival[8];
    end
  end

  always_ff @(posedge store_clock) begin
    if (accept) begin
      store_addr <= arrival[7:0];
      store_box <= fe_box;
      store_key <= {fe_score, fe_class, arrival, 3'b000};
    end
  end

  // arrival count and histograms
  always_ff @(posedge store_clock) begin
    if (!rst_n || release_stores) begin
      arrival <= '0;
      kept <= '0;
    end else if (accept && !fe_last) begin
      arrival <= arrival + 9'd1;
      kept <= kept + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    candidates <= kept[9:8] != 2'b00 ? 9'd256 : {1'b0, kept[7:0]};
  end

  // Every histogram bin has its own clock gate, so a bin needs no enable
  // mux and only the counted bin toggles.
  for (genvar digit = 0; digit < 4; digit++) begin : gen_histogram
    for (genvar bin = 0; bin < 16; bin++) begin : gen_bin
      logic bin_clock;

      clock_gate u_bin_gate (
          .clk      (clk),
          .enable   ((write_pending && store_key[16+4*digit+:4] == 4'(bin)) || release_stores || !rst_n),
          .scan_en  (scan_en),
          .gated_clk(bin_clock)
      );

      always_ff @(posedge bin_clock) begin
        if (!rst_n || release_stores) begin
          histogram[digit][bin] <= '0;
        end else begin
          histogram[digit][bin] <= histogram[digit][bin] + 10'd1;
        end
      end
    end
  end

  // frame settings from the end marker
  always_ff @(posedge store_clock) begin
    if (accept && fe_last) begin
      frame_camera <= fe_camera;
      frame_number <= fe_frame;
      frame_out_thresh <= fe_out_thresh;
      frame_decay_k <= fe_decay_k;
    end
  end

endmodule
