// front_end against the reference model: random gaps on the input, random
// backpressure on fe_ready and cfg_loaded, every record and counter checked
module front_end_tb;

  string STIMULUS = "front_end.stim";
  string EXPECTED = "front_end.exp";
  localparam int MAX_LINES = 1 << 16;
  localparam int TIMEOUT = 400000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tready;
  logic         cfg_loaded = 1'b0;
  logic [7:0]   act_score_thresh = '0;
  logic [15:0]  act_out_thresh = '0;
  logic [16:0]  act_cls_k = '0;
  logic [16:0]  act_box_k = '0;
  logic [20:0]  act_decay_k = '0;
  logic [31:0]  act_strides = '0;
  logic         fe_valid;
  logic         fe_ready = 1'b0;
  logic         fe_last;
  logic [63:0]  fe_box;
  logic [15:0]  fe_score;
  logic [3:0]   fe_class;
  logic [2:0]   fe_camera;
  logic [15:0]  fe_frame;
  logic [15:0]  fe_out_thresh;
  logic [20:0]  fe_decay_k;
  logic         ev_anchor;
  logic         ev_survivor;
  logic         ev_dropped_survivor;
  logic         ev_dropped_beat;

  front_end u_front_end (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .s_axis_tdata       (s_axis_tdata),
      .s_axis_tvalid      (s_axis_tvalid),
      .s_axis_tlast       (s_axis_tlast),
      .s_axis_tuser       (s_axis_tuser),
      .s_axis_tready      (s_axis_tready),
      .cfg_loaded         (cfg_loaded),
      .act_score_thresh   (act_score_thresh),
      .act_out_thresh     (act_out_thresh),
      .act_cls_k          (act_cls_k),
      .act_box_k          (act_box_k),
      .act_decay_k        (act_decay_k),
      .act_strides        (act_strides),
      .fe_valid           (fe_valid),
      .fe_ready           (fe_ready),
      .fe_last            (fe_last),
      .fe_box             (fe_box),
      .fe_score           (fe_score),
      .fe_class           (fe_class),
      .fe_camera          (fe_camera),
      .fe_frame           (fe_frame),
      .fe_out_thresh      (fe_out_thresh),
      .fe_decay_k         (fe_decay_k),
      .ev_anchor          (ev_anchor),
      .ev_survivor        (ev_survivor),
      .ev_dropped_survivor(ev_dropped_survivor),
      .ev_dropped_beat    (ev_dropped_beat)
  );

  always #5 clk = ~clk;

  string stimulus [MAX_LINES];
  string expected [MAX_LINES];
  int    stimulus_count;
  int    expected_count;
  int    expected_index;
  int    errors;
  int    cycle;
  bit    throughput;
  bit    driver_done;
  bit    waiting_end;
  bit    end_seen;
  int    events [4];
  int    reset_cycle;
  int    survivor_cycles [$];
  int    first_push_cycle;

  task automatic read_lines(input string name, ref string lines [MAX_LINES], output int count);
    int    file;
    string line;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", name);
    end
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 1 && line[0] != "#") begin
        lines[count] = line;
        count++;
      end
    end
    $fclose(file);
  endtask

  task automatic error(input string text);
    if (errors < 20) begin
      $display("%0d: %s", cycle, text);
    end
    errors++;
  endtask

  // stimulus
  initial begin
    int           user;
    int           last;
    int           closes;
    logic [255:0] data;
    logic [31:0]  field [6];

    void'($value$plusargs("STIMULUS=%s", STIMULUS));
    read_lines(STIMULUS, stimulus, stimulus_count);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);

    for (int i = 0; i < stimulus_count; i++) begin
      case (stimulus[i][0])
        "c": begin
          void'($sscanf(stimulus[i], "c %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                        field[4], field[5]));
          act_score_thresh = field[0][7:0];
          act_out_thresh = field[1][15:0];
          act_cls_k = field[2][16:0];
          act_box_k = field[3][16:0];
          act_decay_k = field[4][20:0];
          act_strides = field[5];
        end
        "x": begin
          void'($sscanf(stimulus[i], "x %d", user));
          while (expected_index < user) begin
            @(negedge clk);
          end
          repeat (20) @(negedge clk);
          rst_n = 1'b0;
          repeat (23) @(negedge clk);
          events = '{default: 0};
          rst_n = 1'b1;
          reset_cycle = cycle;
        end
        "t": throughput = 1'b1;
        "r": throughput = 1'b0;
        "b": begin
          void'($sscanf(stimulus[i], "b %d %d %d %h", user, last, closes, data));
          if (!throughput) begin
            while ($urandom_range(3) == 0) begin
              s_axis_tvalid = 1'b0;
              s_axis_tdata = {8{$urandom}};
              @(negedge clk);
            end
          end
          s_axis_tvalid = 1'b1;
          s_axis_tdata = data;
          s_axis_tuser = 1'(user);
          s_axis_tlast = 1'(last);
          #1;
          while (!s_axis_tready) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
          if (closes != 0) begin
            waiting_end = 1'b1;
          end
          s_axis_tvalid = 1'b0;
        end
        default: $fatal(1, "FAIL bad stimulus line %s", stimulus[i]);
      endcase
    end
    driver_done = 1'b1;
  end

  // configuration and backpressure
  int ready_mode;

  always @(negedge clk) begin
    if (rst_n && $urandom_range(300) == 0) begin
      ready_mode = $urandom_range(3);
    end
    cfg_loaded <= rst_n && cycle > reset_cycle + 20 && (throughput || $urandom_range(60) != 0);
    case (ready_mode)
      0: fe_ready <= 1'b1;
      1: fe_ready <= $urandom_range(1) == 0;
      2: fe_ready <= $urandom_range(8) == 0;
      default: fe_ready <= $urandom_range(100) != 0;
    endcase
    if (throughput) begin
      fe_ready <= 1'b1;
    end
  end

  // checks a little after each falling edge, before the rising edge
  initial begin
    logic [31:0] field [6];
    string       text;

    void'($value$plusargs("EXPECTED=%s", EXPECTED));
    read_lines(EXPECTED, expected, expected_count);
    expected_index = 0;
    forever begin
      @(negedge clk);
      #2;
      cycle++;
      if (end_seen) begin
        waiting_end = 1'b0;
        end_seen = 1'b0;
      end

      if (rst_n) begin
        if (s_axis_tready && !cfg_loaded) begin
          error("tready high while cfg_loaded is low");
        end
        if (s_axis_tready && waiting_end) begin
          error("tready high before the end marker was accepted");
        end
      end

      events[0] += int'(ev_anchor);
      events[1] += int'(ev_survivor);
      events[2] += int'(ev_dropped_survivor);
      events[3] += int'(ev_dropped_beat);
      if (throughput && ev_survivor && first_push_cycle == 0) begin
        first_push_cycle = cycle;
      end

      if (fe_valid && fe_ready) begin
        if (expected_index >= expected_count || expected[expected_index][0] == "n") begin
          error("record beyond the expected ones");
        end else if (expected[expected_index][0] == "s") begin
          void'($sscanf(expected[expected_index], "s %h %h %h %h %h %h", field[0], field[1], field[2],
                        field[3], field[4], field[5]));
          if (fe_last || fe_score !== field[0][15:0] || fe_class !== field[1][3:0]
              || fe_box !== {field[5][15:0], field[4][15:0], field[3][15:0], field[2][15:0]}) begin
            $sformat(text, "record %0d: last %0d score %h class %h box %h, model %s", expected_index,
                     fe_last, fe_score, fe_class, fe_box, expected[expected_index]);
            error(text);
          end
          if (throughput) begin
            survivor_cycles.push_back(cycle);
          end
        end else begin
          void'($sscanf(expected[expected_index], "m %h %h %h %h %h", field[0], field[1], field[2],
                        field[3], field[4]));
          if (!fe_last || fe_camera !== field[0][2:0] || fe_frame !== field[1][15:0]
              || fe_out_thresh !== field[2][15:0] || fe_decay_k !== field[3][20:0]) begin
            $sformat(text, "record %0d: last %0d camera %h frame %h out %h decay %h, model %s",
                     expected_index, fe_last, fe_camera, fe_frame, fe_out_thresh, fe_decay_k,
                     expected[expected_index]);
            error(text);
          end
          end_seen = field[4] != 0;
        end
        expected_index++;
      end
    end
  end

  // end of the run
  initial begin
    logic [31:0] field [4];
    int          gap_min;
    int          gap_max;

    wait (driver_done);
    while (expected_index < expected_count - 1 && cycle < TIMEOUT) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    if (expected_index != expected_count - 1) begin
      error($sformatf("%0d of %0d records seen", expected_index, expected_count - 1));
    end
    void'($sscanf(expected[expected_count-1], "n %h %h %h %h", field[0], field[1], field[2], field[3]));
    if (events[0] != field[0] || events[1] != field[1] || events[2] != field[2] || events[3] != field[3]) begin
      error($sformatf("events %0d %0d %0d %0d, model %s", events[0], events[1], events[2], events[3],
                      expected[expected_count-1]));
    end

    gap_min = 1 << 30;
    gap_max = 0;
    for (int i = 1; i < survivor_cycles.size(); i++) begin
      gap_min = survivor_cycles[i] - survivor_cycles[i-1] < gap_min ? survivor_cycles[i] - survivor_cycles[i-1] : gap_min;
      gap_max = survivor_cycles[i] - survivor_cycles[i-1] > gap_max ? survivor_cycles[i] - survivor_cycles[i-1] : gap_max;
    end
    $display("throughput: %0d survivors back to back, %0d to %0d cycles apart, first one %0d cycles after its push",
             survivor_cycles.size(), gap_min, gap_max, survivor_cycles[0] - first_push_cycle);
    $display("records %0d, anchors %0d, survivors %0d, dropped survivors %0d, dropped beats %0d",
             expected_index, events[0], events[1], events[2], events[3]);
    // The decoder takes a survivor every 32 cycles, and a longer gap in the
    // back-to-back run means its pipeline outgrew the two result slots.
    if (survivor_cycles.size() < 2 || gap_max != 32) begin
      error($sformatf("back-to-back survivors %0d to %0d cycles apart, expected 32", gap_min, gap_max));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL front_end errors=%0d", errors);
    end
    $display("PASS front_end");
    $finish;
  end

endmodule
