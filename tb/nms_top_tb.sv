// Self-checking top-level testbench of nms_top
`timescale 1ns/1ps

module nms_top_tb;

  // register map
  localparam logic [7:0] CTRL              = 8'h00;
  localparam logic [7:0] STATUS            = 8'h04;
  localparam logic [7:0] SCORE_THRESH      = 8'h08;
  localparam logic [7:0] OUT_THRESH        = 8'h0C;
  localparam logic [7:0] CLS_SCALE         = 8'h10;
  localparam logic [7:0] BOX_SCALE         = 8'h14;
  localparam logic [7:0] SIGMA             = 8'h18;
  localparam logic [7:0] STRIDES           = 8'h1C;
  localparam logic [7:0] LANES             = 8'h20;
  localparam logic [7:0] FRAMES            = 8'h40;
  localparam logic [7:0] ANCHORS           = 8'h44;
  localparam logic [7:0] SURVIVORS         = 8'h48;
  localparam logic [7:0] DROPPED_SURVIVORS = 8'h4C;
  localparam logic [7:0] DROPPED_BEATS     = 8'h50;
  localparam logic [7:0] ARRAY_CYCLES      = 8'h54;
  localparam logic [7:0] ARRAY_CYCLES_MAX  = 8'h58;
  localparam logic [7:0] STALL_CYCLES      = 8'h5C;
  localparam logic [7:0] DETECTIONS        = 8'h60;

  localparam logic [31:0] APPLY_BUSY    = 32'h1;
  localparam logic [31:0] CORE_RESET    = 32'h2;
  localparam logic [31:0] APPLY_REFUSED = 32'h4;
  localparam logic [31:0] READ_REFUSED  = 32'h8;

  localparam real RESET_NS = 20.0;
  localparam int NONE = -1;

  // segment record fields
  localparam int F_TAG = 0;
  localparam int F_IN_START = 1;
  localparam int F_IN_COUNT = 2;
  localparam int F_OUT_START = 3;
  localparam int F_OUT_COUNT = 4;
  localparam int F_ALT = 5;
  localparam int F_ANCHORS = 7;
  localparam int F_KEPT = 8;
  localparam int F_DROPPED_KEPT = 9;
  localparam int F_DROPPED_BEATS = 10;
  localparam int F_LAST_N = 13;
  localparam int F_HOLD = 14;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  nms_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string test = "workload";
  int    seed = 1;
  real   period_ns = 0.889;
  real   cfg_period_ns = 5.0;
  int    cfg_phase_ps = 1300;
  int    step = 1;
  int    watchdog_us = 0;

  int    clk_high_ps;
  int    clk_low_ps;

  // vectors
  logic [259:0] in_mem [0:16383];
  logic [131:0] out_mem [0:4095];
  logic [511:0] seg_mem [0:255];
  logic [191:0] cfg_mem [0:15];

  // bench state
  bit    checks_on = 1'b0;
  realtime cfg_release = -1000.0;
  bit    core_checks_on = 1'b0;
  int    cycle = 0;
  int    lanes = 0;

  // failure
  task automatic fail(input string message);
    $display("ERROR at %0.3f ns, clk cycle %0d, run %s: %s", $realtime, cycle, test, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers, own generator so that a run repeats under any reseed
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned main_random;
  int unsigned drive_random;
  int unsigned sink_random;

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
  end

  realtime clk_rise = 0.0;
  realtime cfg_rise = 0.0;

  initial begin
    #0.001;
    forever begin
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      clk_rise = $realtime;
    end
  end

  initial begin
    #(cfg_phase_ps * 1ps);
    forever begin
      cfg_clk = 1'b1;
      cfg_rise = $realtime;
      #(cfg_period_ns * 0.5);
      cfg_clk = 1'b0;
      #(cfg_period_ns * 0.5);
    end
  end

  // a reset edge closer than 60 ps to a rising clock edge is moved on, so
  // that the bench and the design agree on the cycle it falls in
  function automatic bit near_edge();
    realtime since_clk;
    realtime since_cfg;
    since_clk = $realtime - clk_rise;
    since_cfg = $realtime - cfg_rise;
    return since_clk < 0.06 || since_clk > period_ns - 0.06
           || since_cfg < 0.06 || since_cfg > cfg_period_ns - 0.06;
  endfunction

  task automatic away_from_edges();
    while (near_edge())
      #0.03;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // Edges since each reset port fell and since it rose. A port may still
  // complete a transfer at the first three edges after its reset falls, and
  // must stay quiet from the fourth until the fourth edge after release.
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  int core_release_edges = 100;
  int cfg_release_edges = 100;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    core_release_edges <= !rst_n ? 0 : (core_release_edges < 100 ? core_release_edges + 1 : 100);
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
    cfg_release_edges <= !cfg_rst_n ? 0 : (cfg_release_edges < 100 ? cfg_release_edges + 1 : 100);
  end

  function automatic bit core_quiet();
    return rst_n ? core_release_edges < 4 : core_reset_edges >= 3;
  endfunction

  function automatic bit cfg_quiet();
    return cfg_rst_n ? cfg_release_edges < 4 : cfg_reset_edges >= 3;
  endfunction

  // segment table
  function automatic int field(input int index, input int number);
    return int'(seg_mem[index][32 * number +: 32]);
  endfunction

  function automatic int find_segment(input int tag);
    for (int i = 0; i < 256; i++) begin
      if (field(i, F_IN_START) == -1)
        break;
      if (field(i, F_TAG) == tag && field(i, F_ALT) != 2)
        return i;
    end
    return NONE;
  endfunction

  function automatic logic [31:0] cfg_value(input int index, input int number);
    return cfg_mem[index][32 * number +: 32];
  endfunction

  // input driver and framing monitor
  int    drive_queue[$];
  int    hold_beat = NONE;
  bit    gate_open = 1'b0;
  int    gap_percent = 0;
  int    accepted = 0;
  int    mon_anchors = 0;
  int    mon_dropped_beats = 0;
  int    frame_count = 0;
  int    frame_numbers[$];
  bit    in_frame = 1'b0;
  int    beat_position = 0;
  int    anchor_history [0:255];

  bit in_reset_input = 1'b0;

  always @(posedge clk) begin
    bit take;
    logic [259:0] beat;
    anchor_history[cycle & 255] = mon_anchors;
    if (core_checks_on && core_quiet() && s_axis_tready)
      fail($sformatf("s_axis_tready high in core reset (rst_n %b, %0d edges after it fell, %0d after it rose)",
                     rst_n, core_reset_edges, core_release_edges));
    if (!rst_n && !in_reset_input) begin
      frame_count = 0;
      frame_numbers.delete();
      in_frame = 1'b0;
      beat_position = 0;
      mon_anchors = 0;
      mon_dropped_beats = 0;
    end
    in_reset_input = !rst_n;
    // a beat taken in the first edges of a reset is lost with the frame
    if (s_axis_tvalid && s_axis_tready) begin
      if (drive_queue.size() == 0)
        fail("driver queue empty at an accepted beat");
      void'(drive_queue.pop_front());
    end
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      accepted++;
      if (s_axis_tuser) begin
        if (in_frame)
          mon_dropped_beats += beat_position;
        in_frame = 1'b1;
        beat_position = 0;
        frame_numbers.push_back(frame_count);
        frame_count++;
      end
      if (!in_frame) begin
        mon_dropped_beats++;
      end else begin
        beat_position++;
        if (beat_position == 3) begin
          mon_anchors++;
          beat_position = 0;
        end
        if (s_axis_tlast) begin
          mon_dropped_beats += beat_position;
          beat_position = 0;
          in_frame = 1'b0;
        end
      end
    end

    // next beat: a presented beat stays until it is taken
    take = !(s_axis_tvalid && !s_axis_tready);
    if (take) begin
      if (drive_queue.size() != 0 && !(drive_queue[0] == hold_beat && !gate_open)
          && (gap_percent == 0 || next_random(drive_random) % 100 >= gap_percent)) begin
        beat = in_mem[drive_queue[0]];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat[255:0];
        s_axis_tuser <= beat[256];
        s_axis_tlast <= beat[257];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= '0;
        s_axis_tuser <= 1'b0;
        s_axis_tlast <= 1'b0;
      end
    end
  end

  // output checker
  typedef struct {
    int seg;
    int start_a;
    int count_a;
    int start_b;
    int count_b;
    bit has_b;
  } item_t;

  item_t expect_queue[$];
  int    item_position = 0;
  bit    ok_a;
  bit    ok_b;
  int    current_frame = 0;
  int    mon_frames = 0;
  int    mon_detections = 0;
  int    mon_out_beats = 0;
  int    exp_kept = 0;
  int    exp_dropped_kept = 0;
  int    gen_anchors = 0;
  int    gen_dropped_beats = 0;
  bit    items_cut = 1'b0;
  int    last_match = 0;
  int    sink_mode = 0;
  bit    sink_hold = 1'b0;
  int    sink_stall = 0;
  logic  prev_valid = 1'b0;
  logic  prev_ready = 1'b0;
  logic [129:0] prev_beat;

  function automatic bit beat_matches(input logic [131:0] expected, input logic [127:0] data,
                                      input logic user, input logic last);
    logic [127:0] mask;
    mask = {16'h0000, {112{1'b1}}};
    return ((data & mask) == (expected[127:0] & mask)) && user == expected[128] && last == expected[129];
  endfunction

  task automatic finish_item(input item_t item, input int which);
    int record;
    record = (which == 0) ? item.seg : item.seg + 1;
    last_match = which;
    exp_kept += field(record, F_KEPT);
    exp_dropped_kept += field(record, F_DROPPED_KEPT);
    gen_anchors += field(record, F_ANCHORS);
    gen_dropped_beats += field(record, F_DROPPED_BEATS);
  endtask

  bit in_reset_output = 1'b0;

  always @(posedge clk) begin
    if (core_checks_on && core_quiet() && m_axis_tvalid)
      fail($sformatf("m_axis_tvalid high in core reset (rst_n %b, %0d edges after it fell, %0d after it rose)",
                     rst_n, core_reset_edges, core_release_edges));
    if (!rst_n && !in_reset_output) begin
      if (expect_queue.size() != 0 || item_position != 0)
        items_cut = 1'b1;
      expect_queue.delete();
      item_position = 0;
      mon_frames = 0;
      mon_detections = 0;
      exp_kept = 0;
      exp_dropped_kept = 0;
      gen_anchors = 0;
      gen_dropped_beats = 0;
    end
    in_reset_output = !rst_n;
    if (!rst_n) begin
      prev_valid = 1'b0;
    end else if (core_checks_on) begin
      if (prev_valid && !prev_ready) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid dropped before the beat was taken");
        if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != prev_beat)
          fail("m_axis beat changed while stalled");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        item_t item;
        logic [131:0] expected;
        if (expect_queue.size() == 0)
          fail($sformatf("unexpected output beat %h user %b last %b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
        item = expect_queue[0];
        if (item_position == 0) begin
          ok_a = 1'b1;
          ok_b = item.has_b;
        end
        expected = out_mem[item.start_a + item_position];
        ok_a = ok_a && item_position < item.count_a
               && beat_matches(expected, m_axis_tdata, m_axis_tuser, m_axis_tlast);
        if (item.has_b)
          ok_b = ok_b && item_position < item.count_b
                 && beat_matches(out_mem[item.start_b + item_position], m_axis_tdata, m_axis_tuser, m_axis_tlast);
        if (!ok_a && !ok_b)
          fail($sformatf("segment %0d beat %0d: got %h user %b last %b, expected %h",
                         field(item.seg, F_TAG), item_position, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                         expected));
        if (m_axis_tuser) begin
          if (frame_numbers.size() == 0)
            fail("output frame with no frame started at the input");
          current_frame = frame_numbers.pop_front();
        end
        if (m_axis_tdata[127:112] != current_frame[15:0])
          fail($sformatf("frame number %0d, expected %0d", m_axis_tdata[127:112], current_frame));
        mon_out_beats++;
        if (m_axis_tlast)
          mon_frames++;
        if (!m_axis_tdata[103])
          mon_detections++;
        if (m_axis_tlast && ok_a && item_position == item.count_a - 1) begin
          finish_item(item, 0);
          void'(expect_queue.pop_front());
          item_position = 0;
        end else if (m_axis_tlast && ok_b && item_position == item.count_b - 1) begin
          finish_item(item, 1);
          void'(expect_queue.pop_front());
          item_position = 0;
        end else begin
          item_position++;
        end
      end
      prev_valid = m_axis_tvalid;
      prev_ready = m_axis_tready;
      prev_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    end

    // sink: always ready, random, or held low by the test
    if (sink_hold) begin
      m_axis_tready <= 1'b0;
    end else if (sink_mode == 0) begin
      m_axis_tready <= 1'b1;
    end else if (sink_stall > 0) begin
      sink_stall--;
      m_axis_tready <= 1'b0;
    end else begin
      if (next_random(sink_random) % 400 == 0)
        sink_stall = 100 + next_random(sink_random) % 300;
      m_axis_tready <= (next_random(sink_random) % 100) >= 45;
    end
  end

  // register port checks
  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if (cfg_quiet() && reg_ack)
        fail($sformatf("reg_ack high in register-domain reset (cfg_rst_n %b, %0d edges after it fell, %0d after it rose)",
                       cfg_rst_n, cfg_reset_edges, cfg_release_edges));
      if (reg_ack && !reg_req)
        fail("reg_ack without a request");
      if (!(reg_ack && reg_req && !reg_we) && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata %h outside a read answer", reg_rdata));
    end
  end

  // register access: inputs change 100 ps after an edge, outputs are taken
  // as sampled at the edge
  bit          reg_lock = 1'b0;
  int          reg_cycles = 0;
  logic        ack_at_edge = 1'b0;
  logic [31:0] rdata_at_edge = '0;
  logic        cfg_rst_at_edge = 1'b0;

  always @(posedge cfg_clk) begin
    ack_at_edge <= reg_ack;
    rdata_at_edge <= reg_rdata;
    cfg_rst_at_edge <= cfg_rst_n;
  end

  task automatic reg_xfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] value, input int limit);
    int cycles;
    bit waited;
    while (reg_lock)
      @(posedge cfg_clk);
    reg_lock = 1'b1;
    @(posedge cfg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    waited = $realtime - cfg_release < 5.0 * cfg_period_ns;
    forever begin
      @(posedge cfg_clk);
      #0.1;
      if (!cfg_rst_at_edge) begin
        waited = 1'b1;
        cycles = 0;
      end else begin
        cycles++;
      end
      if ($realtime - cfg_release < 5.0 * cfg_period_ns)
        waited = 1'b1;
      if (ack_at_edge)
        break;
      if (cycles > 400)
        fail($sformatf("no reg_ack for address %h", address));
    end
    value = rdata_at_edge;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_cycles = cycles;
    reg_lock = 1'b0;
    // a request that waited through a register-domain reset, or came right
    // after one, is taken once the port logic leaves reset at the fourth edge
    if (cycles > limit + (waited ? 4 : 0))
      fail($sformatf("address %h answered in %0d cycles, limit %0d", address, cycles, limit));
  endtask

  function automatic int limit_of(input logic [7:0] address);
    return (address[7:2] >= 6'h10 && address[7:2] <= 6'h18) ? 16 : 2;
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_xfer(1'b1, address, data, unused, limit_of(address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_xfer(1'b0, address, 32'h0, value, limit_of(address));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  // configuration
  localparam logic [7:0] CFG_ADDRESS [6] = '{SCORE_THRESH, OUT_THRESH, CLS_SCALE, BOX_SCALE, SIGMA, STRIDES};
  localparam logic [31:0] CFG_MASK [6] = '{32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF};

  task automatic program_cfg(input int index);
    for (int i = 0; i < 6; i++)
      reg_write(CFG_ADDRESS[i], cfg_value(index, i));
  endtask

  task automatic expect_programmed(input int index);
    for (int i = 0; i < 6; i++)
      expect_reg(CFG_ADDRESS[i], cfg_value(index, i) & CFG_MASK[i]);
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      reg_read(STATUS, value);
      if ((value & (APPLY_BUSY | CORE_RESET)) == 0)
        return;
    end
    fail($sformatf("APPLY_BUSY or CORE_RESET stuck, STATUS %h", value));
  endtask

  // STATUS can read zero for a few cycles between the core leaving reset and
  // the reload taking the staging set, so we give the reload request time to
  // cross before trusting APPLY_BUSY
  task automatic wait_reload();
    #(10.0 * cfg_period_ns);
    wait_not_busy();
  endtask

  task automatic apply_cfg(input int index);
    program_cfg(index);
    reg_write(CTRL, 32'h1);
    wait_not_busy();
    expect_reg(STATUS, 32'h0, APPLY_REFUSED | READ_REFUSED);
  endtask

  // streams
  task automatic send_segment(input int tag);
    int index;
    item_t item;
    index = find_segment(tag);
    if (index == NONE)
      fail($sformatf("segment %0d missing from the vectors", tag));
    item.seg = index;
    item.start_a = field(index, F_OUT_START);
    item.count_a = field(index, F_OUT_COUNT);
    item.has_b = field(index, F_ALT) == 1;
    item.start_b = item.has_b ? field(index + 1, F_OUT_START) : 0;
    item.count_b = item.has_b ? field(index + 1, F_OUT_COUNT) : 0;
    expect_queue.push_back(item);
    if (field(index, F_HOLD) != -1) begin
      hold_beat = field(index, F_IN_START) + field(index, F_HOLD);
      gate_open = 1'b0;
    end
    for (int i = 0; i < field(index, F_IN_COUNT); i++)
      drive_queue.push_back(field(index, F_IN_START) + i);
  endtask

  task automatic wait_input_done(input int limit = 100000);
    for (int i = 0; i < limit; i++) begin
      if (drive_queue.size() == 0)
        return;
      @(posedge clk);
    end
    fail("input stream not taken");
  endtask

  task automatic wait_idle(input int limit = 100000);
    int i;
    for (i = 0; i < limit; i++) begin
      if (drive_queue.size() == 0 && expect_queue.size() == 0)
        break;
      @(posedge clk);
    end
    if (i == limit)
      fail($sformatf("output not complete, %0d items and %0d beats left", expect_queue.size(),
                     drive_queue.size()));
    repeat (40)
      @(posedge clk);
    if (expect_queue.size() != 0)
      fail("output item reopened");
  endtask

  task automatic check_counters();
    expect_reg(FRAMES, mon_frames);
    expect_reg(ANCHORS, mon_anchors);
    expect_reg(SURVIVORS, exp_kept);
    expect_reg(DROPPED_SURVIVORS, exp_dropped_kept);
    expect_reg(DROPPED_BEATS, mon_dropped_beats);
    expect_reg(DETECTIONS, mon_detections);
    expect_reg(STALL_CYCLES, 0);
    if (!items_cut && (gen_anchors != mon_anchors || gen_dropped_beats != mon_dropped_beats))
      fail($sformatf("bench framing monitor (%0d anchors, %0d dropped) differs from the vectors (%0d, %0d)",
                     mon_anchors, mon_dropped_beats, gen_anchors, gen_dropped_beats));
  endtask

  // resets, asserted and released away from the clock edges
  task automatic assert_resets(input bit core, input bit regs);
    away_from_edges();
    if (core) begin
      rst_n = 1'b0;
      items_cut = 1'b0;
    end
    if (regs)
      cfg_rst_n = 1'b0;
  endtask

  task automatic release_resets();
    away_from_edges();
    if (!cfg_rst_n)
      cfg_release = $realtime;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit regs);
    assert_resets(core, regs);
    #(RESET_NS);
    release_resets();
  endtask

  // polling: sample bench state just after the clock edge
  task automatic settle_clk();
    @(posedge clk);
    #0.05;
  endtask

  task automatic wait_lock_free();
    while (reg_lock)
      @(posedge cfg_clk);
  endtask

  task automatic mid_clk();
    @(posedge clk);
    #(clk_high_ps * 1ps / 2);
  endtask

  // anchors read while the stream runs: the answer must be a count the
  // stream actually passed through between request and answer
  bit reader_stop = 1'b0;
  int reader_reads = 0;

  task automatic read_anchors_in_flight();
    logic [31:0] value;
    int lower;
    int start_cycle;
    int previous;
    previous = 0;
    while (!reader_stop) begin
      repeat (7)
        @(posedge cfg_clk);
      start_cycle = cycle;
      lower = anchor_history[(cycle - 16) & 255];
      reg_read(ANCHORS, value);
      if (cycle - start_cycle > 200)
        continue;
      if (int'(value) < lower || int'(value) > mon_anchors || int'(value) < previous)
        fail($sformatf("ANCHORS read %0d outside %0d to %0d (previous %0d)", value, lower, mon_anchors,
                       previous));
      previous = int'(value);
      reader_reads++;
    end
  endtask

  task automatic stream_with_reader(input int tag);
    reader_stop = 1'b0;
    fork
      read_anchors_in_flight();
    join_none
    send_segment(tag);
    wait_input_done();
    reader_stop = 1'b1;
    wait_idle();
    wait_lock_free();
    $display("note: %0d in-flight ANCHORS reads", reader_reads);
  endtask

  // start: both resets together from whatever state the simulator gives
  task automatic start();
    logic [31:0] value;
    realtime asserted;
    main_random = 32'h9E37_79B9 ^ seed;
    drive_random = 32'h2545_F491 ^ (seed << 8);
    sink_random = 32'h6A09_E667 ^ (seed << 16);
    $readmemh({"tb/vectors/", test, "_in.hex"}, in_mem);
    $readmemh({"tb/vectors/", test, "_out.hex"}, out_mem);
    for (int i = 0; i < 256; i++)
      seg_mem[i] = '1;
    $readmemh({"tb/vectors/", test, "_seg.hex"}, seg_mem);
    $readmemh({"tb/vectors/", test, "_cfg.hex"}, cfg_mem);
    // outputs are judged from the third clock edge in reset on, because a
    // random start gives registered outputs any value before that; the
    // register port is judged from its fourth edge, as the reset reaches its
    // flops only at the third
    #0.1;
    asserted = $realtime;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2)
      @(posedge clk);
    #0.05;
    core_checks_on = 1'b1;
    repeat (3)
      @(posedge cfg_clk);
    #0.1;
    checks_on = 1'b1;
    #(asserted + RESET_NS - $realtime);
    release_resets();
    wait_reload();
    expect_reg(STATUS, 32'h0);
    reg_read(LANES, value);
    lanes = int'(value);
    if (lanes != 1 && lanes != 2)
      fail($sformatf("LANES reads %0d", lanes));
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] cycles;
    apply_cfg(1);
    stream_with_reader(1);
    check_counters();
    reg_read(ARRAY_CYCLES_MAX, cycles);
    $display("FIGURE rescore_cycles %0d", cycles);
    $display("FIGURE iou_lanes %0d", lanes);
    if (int'(cycles) < 255 * 32 / lanes)
      fail($sformatf("ARRAY_CYCLES_MAX %0d below the slot schedule", cycles));
    if (int'(cycles) * lanes > 8192)
      fail($sformatf("rescore takes %0d cycles with %0d lanes, over 8192 lane cycles", cycles, lanes));
  endtask

  task automatic run_backpressure();
    apply_cfg(1);
    gap_percent = 30;
    sink_mode = 1;
    stream_with_reader(1);
    check_counters();
  endtask

  task automatic run_shapes();
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    logic [31:0] cycles;
    for (int tag = 1; tag <= 6; tag++) begin
      send_segment(tag);
      wait_idle();
    end
    check_counters();

    reg_read(STALL_CYCLES, stalls_before);
    send_segment(7);
    wait_idle();
    reg_read(STALL_CYCLES, stalls_after);
    reg_read(ARRAY_CYCLES, cycles);
    if (cycles != 255 * 32 / lanes + (stalls_after - stalls_before))
      fail($sformatf("ARRAY_CYCLES %0d for 256 candidates, %0d stalls", cycles, stalls_after - stalls_before));

    send_segment(8);
    wait_idle();
    check_counters();
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

    // reset values
    expect_reg(CTRL, 32'h0);
    expect_reg(STATUS, 32'h0);
    expect_programmed(0);
    for (int address = 'h40; address <= 'h60; address += 4)
      expect_reg(address[7:0], 32'h0);
    for (int address = 'h24; address < 'h40; address += 4)
      expect_reg(address[7:0], 32'h0);
    for (int address = 'h64; address < 'h100; address += 4)
      expect_reg(address[7:0], 32'h0);

    // read and write, through every alias of bits 1:0
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 6; i++)
        reg_write(CFG_ADDRESS[i] | 8'(p), patterns[p] ^ (32'h1111_1111 * i));
      for (int i = 0; i < 6; i++)
        expect_reg(CFG_ADDRESS[i] | 8'(3 - p), (patterns[p] ^ (32'h1111_1111 * i)) & CFG_MASK[i]);
    end

    // read-only, counters and unused addresses ignore writes
    reg_write(LANES, 32'hFFFF_FFFF);
    expect_reg(LANES, lanes);
    for (int address = 'h40; address <= 'h60; address += 4)
      reg_write(address[7:0], 32'hFFFF_FFFF);
    for (int address = 'h40; address <= 'h60; address += 4)
      expect_reg(address[7:0], 32'h0);
    for (int address = 'h24; address < 'h40; address += 4)
      reg_write(address[7:0], 32'hFFFF_FFFF);
    for (int address = 'h64; address < 'h100; address += 4)
      reg_write(address[7:0], 32'hFFFF_FFFF);
    for (int address = 'h24; address < 'h40; address += 4)
      expect_reg(address[7:0], 32'h0);
    for (int address = 'h64; address < 'h100; address += 4)
      expect_reg(address[7:0], 32'h0);
    reg_write(CTRL, 32'hFFFF_FFFE);
    expect_reg(STATUS, 32'h0);
    expect_reg(CTRL, 32'h0);
    expect_reg(SIGMA, (patterns[3] ^ 32'h4444_4444) & 32'hFFFF);

    // apply, and an apply while busy is refused
    apply_cfg(1);
    reg_write(CTRL, 32'h1);
    reg_write(CTRL, 32'h1);
    wait_not_busy();
    expect_reg(STATUS, APPLY_REFUSED);
    reg_write(STATUS, 32'h0);
    reg_write(STATUS, APPLY_BUSY | CORE_RESET);
    expect_reg(STATUS, APPLY_REFUSED);
    reg_write(STATUS, APPLY_REFUSED);
    expect_reg(STATUS, 32'h0);
    expect_reg(CTRL, 32'h0);

    // in core reset: counter reads refused at once, applies refused
    mid_clk();
    rst_n = 1'b0;
    for (int i = 0; i < 20; i++) begin
      reg_read(STATUS, value);
      if ((value & CORE_RESET) != 0)
        break;
    end
    if ((value & CORE_RESET) == 0)
      fail("STATUS.CORE_RESET not set during a core reset");
    reg_xfer(1'b0, FRAMES, 32'h0, value, 2);
    if (value != 0)
      fail($sformatf("FRAMES read %h in core reset", value));
    expect_reg(STATUS, APPLY_BUSY | CORE_RESET | READ_REFUSED);
    program_cfg(2);
    reg_write(CTRL, 32'h1);
    expect_reg(STATUS, APPLY_BUSY | CORE_RESET | READ_REFUSED | APPLY_REFUSED);
    reg_write(STATUS, READ_REFUSED);
    expect_reg(STATUS, APPLY_BUSY | CORE_RESET | APPLY_REFUSED);
    reg_write(STATUS, APPLY_REFUSED);
    expect_reg(STATUS, APPLY_BUSY | CORE_RESET);
    mid_clk();
    rst_n = 1'b1;
    wait_reload();
    expect_reg(STATUS, 32'h0);

    // frame A under P while Q is applied, frame B back to back under Q
    send_segment(1);
    while (frame_count == 0)
      settle_clk();
    program_cfg(2);
    reg_write(CTRL, 32'h1);
    wait_not_busy();
    gate_open = 1'b1;
    wait_idle();

    // writes right after an apply reach only the programmed registers
    program_cfg(3);
    reg_write(CTRL, 32'h1);
    reg_write(SIGMA, cfg_value(4, 4));
    reg_read(STATUS, value);
    $display("note: APPLY_BUSY %0d after the write that follows an apply", value[0]);
    program_cfg(4);
    wait_not_busy();
    expect_programmed(4);
    send_segment(2);
    wait_idle();
    reg_write(CTRL, 32'h1);
    wait_not_busy();
    send_segment(3);
    wait_idle();
    send_segment(4);
    wait_idle();
    check_counters();
  endtask

  // a core reset at the minimum length; the next segment waits at the input
  // and a counter read starts in the first cycle after the reset
  task automatic reset_and_probe(input int next_tag);
    logic [31:0] value;
    realtime asserted;
    assert_resets(1'b1, 1'b0);
    asserted = $realtime;
    repeat (5)
      @(posedge clk);
    send_segment(next_tag);
    #(asserted + RESET_NS - $realtime);
    release_resets();
    reg_xfer(1'b0, FRAMES, 32'h0, value, 16);
    if (value != 0)
      fail($sformatf("FRAMES %0d right after a core reset", value));
    wait_reload();
    reg_write(STATUS, READ_REFUSED);
  endtask

  task automatic wait_out_beats(input int count);
    for (int i = 0; i < 100000; i++) begin
      if (mon_out_beats >= count)
        return;
      settle_clk();
    end
    fail("output beats did not arrive");
  endtask

  task automatic run_core_reset();
    int target;
    logic [31:0] value;
    apply_cfg(1);
    program_cfg(2);

    // at each beat position of an anchor; the rest of the frame is discarded
    for (int position = 0; position < 3; position++) begin
      send_segment(10 + position);
      target = field(find_segment(10 + position), F_IN_START) + 12 + position;
      while (drive_queue.size() == 0 || drive_queue[0] != target)
        settle_clk();
      reset_and_probe(20 + position);
      wait_idle();
      check_counters();
      expect_reg(FRAMES, 1);
    end

    // after the stream, while the frame is sorted
    send_segment(30);
    wait_input_done();
    repeat (300)
      @(posedge clk);
    reset_and_probe(31);
    wait_idle();
    check_counters();

    // during rescore, with output running
    send_segment(32);
    wait_out_beats(mon_out_beats + 4);
    reset_and_probe(33);
    wait_idle();
    check_counters();

    // an output frame held by the sink and cut
    send_segment(34);
    wait_out_beats(mon_out_beats + 3);
    sink_hold = 1'b1;
    repeat (6000)
      @(posedge clk);
    #0.05;
    if (!m_axis_tvalid)
      fail("no output beat waiting while the sink holds");
    sink_hold = 1'b0;
    reset_and_probe(35);
    wait_idle();
    check_counters();

    // a long reset: reads refused, apply refused, programmed set kept
    assert_resets(1'b1, 1'b0);
    do
      reg_read(STATUS, value);
    while ((value & CORE_RESET) == 0);
    reg_xfer(1'b0, DETECTIONS, 32'h0, value, 2);
    if (value != 0)
      fail("counter read in core reset not zero");
    reg_write(CTRL, 32'h1);
    expect_reg(STATUS, APPLY_BUSY | CORE_RESET | APPLY_REFUSED | READ_REFUSED);
    #(200.0);
    release_resets();
    wait_reload();
    expect_reg(STATUS, APPLY_REFUSED | READ_REFUSED);
    reg_write(STATUS, APPLY_REFUSED | READ_REFUSED);
    expect_reg(STATUS, 32'h0);
    expect_programmed(2);
    send_segment(36);
    wait_idle();
    check_counters();
  endtask

  // a register-domain reset at the minimum length while a frame streams, with
  // a read request waiting through it
  task automatic cfg_reset_in_traffic(input int tag);
    logic [31:0] value;
    realtime asserted;
    send_segment(tag);
    while (mon_anchors < 8)
      settle_clk();
    if (drive_queue.size() == 0)
      fail("stream ended before the register-domain reset");
    wait_lock_free();
    assert_resets(1'b0, 1'b1);
    asserted = $realtime;
    repeat (2)
      @(posedge cfg_clk);
    fork
      reg_xfer(1'b0, SIGMA, 32'h0, value, 2);
    join_none
    #(asserted + RESET_NS - $realtime);
    release_resets();
    #1;
    wait_lock_free();
    if (value != cfg_value(0, 4))
      fail($sformatf("SIGMA %h after a register-domain reset", value));
    wait_not_busy();
    expect_reg(STATUS, 32'h0);
    expect_programmed(0);
    wait_idle();
  endtask

  task automatic run_cfg_reset();
    // zero applies
    cfg_reset_in_traffic(1);
    send_segment(2);
    wait_idle();
    check_counters();

    // one apply
    apply_cfg(1);
    cfg_reset_in_traffic(3);
    send_segment(4);
    wait_idle();
    check_counters();

    // two applies
    apply_cfg(1);
    apply_cfg(2);
    cfg_reset_in_traffic(5);
    send_segment(6);
    wait_idle();
    check_counters();

    // the staging set is back at reset values, so a core reset reloads them
    mid_clk();
    pulse_resets(1'b1, 1'b0);
    wait_reload();
    send_segment(7);
    wait_idle();
    check_counters();
  endtask

  // a frame that shows the active configuration
  task automatic probe_frame(input int expected, input int alternative = NONE);
    int tag;
    tag = (alternative == NONE) ? 100 * expected : 100 * expected + 10 * (alternative + 1);
    send_segment(tag);
    wait_idle();
  endtask

  function automatic int result_of(input int expected, input int alternative);
    return (last_match == 0) ? expected : alternative;
  endfunction

  task automatic run_resets_apply();
    int active;
    int target;
    int offsets;
    active = 0;
    probe_frame(0);
    for (int kind = 0; kind < 3; kind++) begin
      offsets = (kind == 0) ? 80 : 16;
      for (int offset = 0; offset < offsets; offset += step) begin
        target = (active == 1) ? 2 : 1;
        program_cfg(target);
        reg_write(CTRL, 32'h1);
        if (kind == 0)
          #(offset * period_ns + period_ns * 0.5);
        else
          #(offset * cfg_period_ns + cfg_period_ns * 0.25);
        pulse_resets(kind != 1, kind != 0);
        wait_reload();
        if (kind == 0) begin
          probe_frame(target);
          active = target;
        end else if (kind == 1) begin
          expect_programmed(0);
          probe_frame(target, active);
          active = result_of(target, active);
        end else begin
          probe_frame(0);
          active = 0;
        end
        reg_write(STATUS, READ_REFUSED | APPLY_REFUSED);
      end
    end
    check_counters();
  endtask

  task automatic run_resets_reload();
    int target;
    int offsets;
    target = 1;
    for (int kind = 0; kind < 3; kind++) begin
      offsets = (kind == 0) ? 80 : 16;
      for (int offset = 0; offset < offsets; offset += step) begin
        target = 3 - target;
        apply_cfg(target);
        mid_clk();
        pulse_resets(1'b1, 1'b0);
        if (kind == 0)
          #(offset * period_ns + period_ns * 0.5);
        else
          #(offset * cfg_period_ns + cfg_period_ns * 0.25);
        pulse_resets(kind != 1, kind != 0);
        wait_reload();
        if (kind == 0)
          probe_frame(target);
        else if (kind == 1)
          probe_frame(target, 0);
        else
          probe_frame(0);
        reg_write(STATUS, READ_REFUSED | APPLY_REFUSED);
      end
    end
    check_counters();
  endtask

  task automatic run_resets_read();
    int offsets;
    logic [31:0] value;
    logic [31:0] status;
    int expected;
    apply_cfg(1);
    for (int kind = 0; kind < 3; kind++) begin
      offsets = (kind == 0) ? 96 : 20;
      for (int offset = 0; offset < offsets; offset += step) begin
        if (mon_anchors == 0)
          probe_frame(1);
        expected = mon_anchors;
        wait_lock_free();
        fork
          reg_xfer(1'b0, ANCHORS, 32'h0, value, 16);
        join_none
        @(posedge cfg_clk);
        if (kind == 0)
          #(offset * period_ns + period_ns * 0.5);
        else
          #(offset * cfg_period_ns + cfg_period_ns * 0.25);
        pulse_resets(kind != 1, kind != 0);
        #1;
        wait_lock_free();
        if (kind == 1 && int'(value) != expected)
          fail($sformatf("ANCHORS %0d across a register-domain reset, expected %0d", value, expected));
        if (kind != 1 && value != 0 && int'(value) != expected)
          fail($sformatf("ANCHORS %0d across a core reset, expected %0d or 0", value, expected));
        reg_read(STATUS, status);
        if ((status & READ_REFUSED) != 0 && value != 0)
          fail("READ_REFUSED with a nonzero answer");
        wait_reload();
        reg_write(STATUS, READ_REFUSED | APPLY_REFUSED);
        if (kind != 1)
          expect_reg(ANCHORS, 0);
        if (kind == 2)
          apply_cfg(1);
      end
    end
    probe_frame(1);
    check_counters();
  endtask

  task automatic run_review();
    apply_cfg(1);
    send_segment(1);
    wait_idle();
    apply_cfg(2);
    send_segment(2);
    wait_idle();
    apply_cfg(3);
    send_segment(3);
    wait_idle();
    check_counters();

    // scores in every top nibble, then a frame that drops 4,100 survivors
    apply_cfg(4);
    send_segment(4);
    wait_idle();
    send_segment(5);
    wait_idle();
    check_counters();
  endtask

  // watchdog
  initial begin
    int limit;
    #1;
    limit = watchdog_us;
    if (limit == 0) begin
      case (test)
        "workload":      limit = 150;
        "backpressure":  limit = 60;
        "shapes":        limit = 120;
        "config":        limit = 40;
        "core_reset":    limit = 60;
        "cfg_reset":     limit = 30;
        "resets_apply":  limit = 200;
        "resets_reload": limit = 250;
        "resets_read":   limit = 200;
        "review":        limit = 100;
        default:         limit = 200;
      endcase
    end
    #(limit * 1000.0);
    fail($sformatf("watchdog at %0d us", limit));
  end

  initial begin
    #0.01;
    start();
    case (test)
      "workload":      run_workload();
      "backpressure":  run_backpressure();
      "shapes":        run_shapes();
      "config":        run_config();
      "core_reset":    run_core_reset();
      "cfg_reset":     run_cfg_reset();
      "resets_apply":  run_resets_apply();
      "resets_reload": run_resets_reload();
      "resets_read":   run_resets_read();
      "review":        run_review();
      default:         fail({"unknown test ", test});
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
