// Self-checking testbench of iou_tile at its own ports
`timescale 1ns/1ps

module iou_tile_tb;

  localparam int COLUMNS = 32;
  localparam int SLOT_CYCLES = COLUMNS / nms_pkg::IOU_LANES;
  localparam int MAX_CANDIDATES = 256;
  localparam int RECORDS = 1024;
  localparam int RESET_CYCLES = 23;

  // A slot start that the edge register takes at edge E is returned at edge
  // E + 22, after the 19 lane stages, the fold edge, the squarer and ret_.
  localparam int RETURN_LATENCY = 22;

  // Spine registers between ret_ and cmax_. Five is the most that keeps the
  // cmax loop within its 10 cycles (5 registers inside the tile).
  localparam int MAX_SPINE = 5;

  localparam logic [3:0] TAG_FRAME = 4'h1;
  localparam logic [3:0] TAG_CANDIDATE = 4'h2;
  localparam logic [3:0] TAG_END = 4'hF;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  tile_id = '0;
  logic [1:0]  row_op = nms_pkg::ROW_IDLE;
  logic [7:0]  row_index = '0;
  logic [55:0] row_box = '0;
  logic [27:0] row_area = '0;
  logic [3:0]  row_class = '0;
  logic        cmax_valid = 1'b0;
  logic        cmax_parity = 1'b0;
  logic [15:0] cmax_sq = '0;
  logic        ret_valid;
  logic [15:0] ret_csq;
  logic [15:0] ret_dmax;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  iou_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tile_id     (tile_id),
    .row_op      (row_op),
    .row_index   (row_index),
    .row_box     (row_box),
    .row_area    (row_area),
    .row_class   (row_class),
    .cmax_valid  (cmax_valid),
    .cmax_parity (cmax_parity),
    .cmax_sq     (cmax_sq),
    .ret_valid   (ret_valid),
    .ret_csq     (ret_csq),
    .ret_dmax    (ret_dmax),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run options
  string test = "frames";
  int    tile = 0;
  int    seed = 1;
  int    spine = -1;
  int    reset_length = RESET_CYCLES;
  bit    shuffle = 1'b0;
  bit    gaps = 1'b0;
  real   period_ns = 0.889;

  // vectors
  logic [127:0] records [0:RECORDS-1];
  int           frame_first [$];
  int           frame_count [$];

  // bench state
  int          cycle = 0;
  bit          checks_on = 1'b0;
  int unsigned random_state;
  logic [31:0] expect_return [int];
  logic [16:0] broadcast [int];
  int          returns_checked = 0;
  int          broadcasts_sent = 0;
  int          resets_applied = 0;

  typedef struct {
    logic [1:0] op;
    int         record;
    int         rank;
  } op_t;

  op_t ops [$];

  task automatic fail(input string message);
    $display("ERROR at %0.3f ns, edge %0d, run %s tile %0d: %s", $realtime, cycle, test, tile, message);
    $display("BENCH FAIL");
    $finish;

    // $finish takes effect only when this process yields, so hold it here
    wait (1'b0);
  endtask

  // Own generator, so that a run repeats under any reseed of $urandom
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // record fields
  function automatic logic [55:0] record_box(input int record);
    return records[record][87:32];
  endfunction

  function automatic logic [27:0] record_area(input int record);
    return records[record][115:88];
  endfunction

  function automatic logic [3:0] record_class(input int record);
    return records[record][119:116];
  endfunction

  function automatic logic [15:0] record_csq(input int record);
    return records[record][31:16];
  endfunction

  function automatic logic [15:0] record_dmax(input int record);
    return records[record][15:0];
  endfunction

  function automatic bit owned(input int rank);
    return rank / COLUMNS == tile;
  endfunction

  // clock
  initial begin
    int high_ps;
    int low_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // return checks, on what the edge just passed has registered
  always @(negedge clk) begin
    if (checks_on) begin
      if (expect_return.exists(cycle)) begin
        if (ret_valid !== 1'b1) begin
          fail($sformatf("no return, expected csq %h dmax %h", expect_return[cycle][31:16],
                         expect_return[cycle][15:0]));
        end
        if ({ret_csq, ret_dmax} !== expect_return[cycle]) begin
          fail($sformatf("return csq %h dmax %h, expected csq %h dmax %h", ret_csq, ret_dmax,
                         expect_return[cycle][31:16], expect_return[cycle][15:0]));
        end
        expect_return.delete(cycle);
        returns_checked++;
      end else if (ret_valid !== 1'b0) begin
        fail($sformatf("unexpected return csq %h dmax %h", ret_csq, ret_dmax));
      end
      if (ret_valid !== 1'b1 && {ret_csq, ret_dmax} !== '0) begin
        fail($sformatf("ret_ data %h %h without ret_valid", ret_csq, ret_dmax));
      end
    end
  end

  // Inputs for the next edge. Everything that the op or cmax_valid does not
  // qualify carries random values.
  task automatic apply_now(input logic [1:0] op, input int record, input int rank);
    int edge_number;

    edge_number = cycle + 1;
    row_op = op;
    row_index = 8'(next_random());
    row_box = {24'(next_random()), 32'(next_random())};
    row_area = 28'(next_random());
    row_class = 4'(next_random());
    if (op == nms_pkg::ROW_LOAD || op == nms_pkg::ROW_SLOT) begin
      row_index = 8'(rank);
      row_box = record_box(record);
      row_area = record_area(record);
      row_class = record_class(record);
    end
    if (broadcast.exists(edge_number)) begin
      cmax_valid = 1'b1;
      {cmax_parity, cmax_sq} = broadcast[edge_number];
      broadcast.delete(edge_number);
      broadcasts_sent++;
    end else begin
      cmax_valid = 1'b0;
      {cmax_parity, cmax_sq} = 17'(next_random());
    end
    scan_in = 4'(next_random());
    if (op == nms_pkg::ROW_SLOT) begin
      schedule_slot(edge_number, record, rank);
    end
  endtask

  task automatic drive(input logic [1:0] op, input int record, input int rank);
    @(negedge clk);
    apply_now(op, record, rank);
  endtask

  // The owner returns candidate rank + 1, and the spine broadcasts its cmax^2
  // back whichever tile owns it
  task automatic schedule_slot(input int edge_number, input int record, input int rank);
    int return_edge;
    int delay;

    return_edge = edge_number + RETURN_LATENCY;
    if (owned(rank + 1)) begin
      expect_return[return_edge] = {record_csq(record + 1), record_dmax(record + 1)};
    end
    delay = spine >= 0 ? spine : random_below(MAX_SPINE + 1);
    broadcast[return_edge + 1 + delay] = {1'((rank + 1) & 1), record_csq(record + 1)};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(nms_pkg::ROW_IDLE, 0, 0);
  endtask

  // The ops of one frame: clear, the loads, then slots 0 to N - 2 every
  // SLOT_CYCLES. With +gaps the loads and the first slot wait random idle
  // cycles, and with +shuffle the loads come in random order.
  task automatic build_ops(input int frame);
    int first;
    int count;
    int order [$];
    int pick;
    int swap;

    first = frame_first[frame];
    count = frame_count[frame];
    ops.delete();
    ops.push_back('{nms_pkg::ROW_CLEAR, 0, 0});

    for (int rank = 0; rank < count; rank++) begin
      order.push_back(rank);
    end
    if (shuffle) begin
      for (int position = count - 1; position > 0; position--) begin
        pick = random_below(position + 1);
        swap = order[position];
        order[position] = order[pick];
        order[pick] = swap;
      end
    end
    foreach (order[position]) begin
      ops.push_back('{nms_pkg::ROW_LOAD, first + order[position], order[position]});
      if (gaps) begin
        repeat (random_below(3)) ops.push_back('{nms_pkg::ROW_IDLE, 0, 0});
      end
    end

    if (gaps) begin
      repeat (random_below(6)) ops.push_back('{nms_pkg::ROW_IDLE, 0, 0});
    end
    for (int rank = 0; rank < count - 1; rank++) begin
      ops.push_back('{nms_pkg::ROW_SLOT, first + rank, rank});
      repeat (SLOT_CYCLES - 1) ops.push_back('{nms_pkg::ROW_IDLE, 0, 0});
    end
  endtask

  task automatic play(input int length);
    for (int position = 0; position < length && position < ops.size(); position++) begin
      drive(ops[position].op, ops[position].record, ops[position].rank);
    end
  endtask

  // The tile samples rst_n with the other inputs at edge T. From edge T + 1 on
  // nothing is returned, and what the spine still held is dropped with it.
  task automatic reset_tile(input int cycles);
    int reset_edge;
    int dropped [$];

    for (int count = 0; count < cycles; count++) begin
      @(negedge clk);
      reset_edge = cycle + 1;
      if (count == 0) begin
        dropped.delete();
        foreach (expect_return[edge_number]) begin
          if (edge_number > reset_edge) begin
            dropped.push_back(edge_number);
          end
        end
        foreach (dropped[position]) begin
          expect_return.delete(dropped[position]);
        end
        broadcast.delete();
      end
      rst_n = 1'b0;
      row_op = 2'(next_random());
      row_index = 8'(next_random());
      row_box = {24'(next_random()), 32'(next_random())};
      row_area = 28'(next_random());
      row_class = 4'(next_random());
      {cmax_valid, cmax_parity, cmax_sq} = 18'(next_random());
      scan_in = 4'(next_random());
    end
    @(negedge clk);
    rst_n = 1'b1;
    resets_applied++;
  endtask

  // reset_tile returns at the negedge before the first edge out of reset, so
  // the first op here lands on that edge
  task automatic play_after_reset(input int length);
    for (int position = 0; position < length && position < ops.size(); position++) begin
      if (position > 0) begin
        @(negedge clk);
      end
      apply_now(ops[position].op, ops[position].record, ops[position].rank);
    end
  endtask

  task automatic drain();
    idle(RETURN_LATENCY + MAX_SPINE + 4);
    if (expect_return.size() != 0 || broadcast.size() != 0) begin
      fail($sformatf("%0d returns and %0d broadcasts still pending", expect_return.size(),
                     broadcast.size()));
    end
  endtask

  // vector file
  task automatic read_vectors();
    string file;
    int    record;
    int    count;

    file = {"tb/tile_vectors/", test, ".hex"};
    for (int index = 0; index < RECORDS; index++) begin
      records[index] = '0;
    end
    $readmemh(file, records);
    record = 0;
    forever begin
      if (record >= RECORDS) begin
        fail($sformatf("%s has no end record", file));
      end
      if (records[record][127:124] == TAG_END) begin
        break;
      end
      if (records[record][127:124] != TAG_FRAME) begin
        fail($sformatf("%s record %0d is not a frame header", file, record));
      end
      count = int'(records[record][8:0]);
      if (count > MAX_CANDIDATES) begin
        fail($sformatf("%s frame of %0d candidates", file, count));
      end
      frame_first.push_back(record + 1);
      frame_count.push_back(count);
      for (int rank = 0; rank < count; rank++) begin
        if (record + 1 + rank >= RECORDS || records[record + 1 + rank][127:124] != TAG_CANDIDATE) begin
          fail($sformatf("%s record %0d is not a candidate", file, record + 1 + rank));
        end
      end
      record += count + 1;
    end
    if (frame_count.size() == 0) begin
      fail($sformatf("%s holds no frame", file));
    end
  endtask

  // runs
  task automatic run_frames();
    for (int frame = 0; frame < frame_count.size(); frame++) begin
      build_ops(frame);
      play(ops.size());
      if (gaps) begin
        idle(random_below(40));
      end
    end
    drain();
  endtask

  // A reset of reset_length cycles at every edge of the first frame, from its
  // clear to a few edges after its last slot, and the second frame's clear on
  // the first edge out of reset
  task automatic run_resets();
    int length;

    if (frame_count.size() < 2) begin
      fail("the reset run needs two frames");
    end
    build_ops(0);
    length = ops.size() + 4;
    for (int offset = 0; offset <= length; offset++) begin
      build_ops(0);
      play(offset);
      if (offset > ops.size()) begin
        idle(offset - ops.size());
      end
      reset_tile(reset_length);
      build_ops(1);
      play_after_reset(ops.size());
      drain();
      idle(SLOT_CYCLES);
    end
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("spine=%d", spine));
    void'($value$plusargs("reset_length=%d", reset_length));
    shuffle = $test$plusargs("shuffle");
    gaps = $test$plusargs("gaps");
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (tile < 0 || tile > 7 || spine > MAX_SPINE || reset_length < 1) begin
      fail("option out of range");
    end
    if (test != "frames" && test != "workload" && test != "resets") begin
      fail($sformatf("unknown test %s", test));
    end
    tile_id = 3'(tile);
    read_vectors();

    // first reset, from whatever state the flops start in
    repeat (2) @(negedge clk);
    reset_tile(RESET_CYCLES);
    apply_now(nms_pkg::ROW_IDLE, 0, 0);
    checks_on = 1'b1;
    idle(4);

    if (test != "resets") begin
      run_frames();
    end else begin
      run_resets();
    end

    if (returns_checked == 0) begin
      fail("no return was checked");
    end
    $display("run %s tile %0d: %0d frames, %0d returns checked, %0d broadcasts, %0d resets, %0d edges",
             test, tile, frame_count.size(), returns_checked, broadcasts_sent, resets_applied, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    int limit_us;

    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(1us * limit_us);
    fail($sformatf("watchdog at %0d us", limit_us));
  end

endmodule
