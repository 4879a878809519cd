`timescale 1ps / 1ps
// Self-checking testbench of reg_block: register access, apply and reload,
// counter reads, and resets of either domain at every offset of a handshake
module reg_block_tb;

  localparam int VECTOR_COUNT = 256;
  localparam int COUNTERS = 9;
  localparam int MIN_RESET_PS = 20000;
  localparam int CFG_PERIOD_PS = 5000;
  localparam int CLK_PERIOD_PS = 889;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SCORE_THRESH = 8'h08;
  localparam logic [7:0] ADDR_OUT_THRESH = 8'h0C;
  localparam logic [7:0] ADDR_CLS_SCALE = 8'h10;
  localparam logic [7:0] ADDR_BOX_SCALE = 8'h14;
  localparam logic [7:0] ADDR_SIGMA = 8'h18;
  localparam logic [7:0] ADDR_STRIDES = 8'h1C;
  localparam logic [7:0] ADDR_LANES = 8'h20;
  localparam logic [7:0] ADDR_COUNTERS = 8'h40;

  // clocks with drifting phase
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   cfg_jitter_ps = 25;
  int   seed = 1;
  int   sweep_step_ps = 97;
  int   random_rounds = 300;

  initial begin
    #($urandom_range(888, 0));
    forever begin
      #444 clk = 1'b1;
      #445 clk = 1'b0;
    end
  end

  initial begin
    int period;
    #($urandom_range(4999, 0));
    forever begin
      period = CFG_PERIOD_PS + $urandom_range(2 * cfg_jitter_ps, 0) - cfg_jitter_ps;
      cfg_clk = 1'b1;
      #(period / 2);
      cfg_clk = 1'b0;
      #(period - period / 2);
    end
  end

  // resets through the block's own synchronizers
  logic rst_port_n = 1'b0;
  logic cfg_rst_port_n = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  reset_sync u_core_reset_sync (
      .clk       (clk),
      .rst_n     (rst_port_n),
      .scan_mode (1'b0),
      .rst_sync_n(rst_n)
  );

  reset_sync u_cfg_reset_sync (
      .clk       (cfg_clk),
      .rst_n     (cfg_rst_port_n),
      .scan_mode (1'b0),
      .rst_sync_n(cfg_rst_n)
  );

  // device under test
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_loaded;
  logic [7:0]  act_score_thresh;
  logic [15:0] act_out_thresh;
  logic [16:0] act_cls_k;
  logic [16:0] act_box_k;
  logic [20:0] act_decay_k;
  logic [31:0] act_strides;
  logic [6:0]  events = 7'd0;
  logic        rescore_busy = 1'b0;

  reg_block dut (
      .cfg_clk            (cfg_clk),
      .cfg_rst_n          (cfg_rst_n),
      .clk                (clk),
      .rst_n              (rst_n),
      .reg_req            (reg_req),
      .reg_we             (reg_we),
      .reg_addr           (reg_addr),
      .reg_wdata          (reg_wdata),
      .reg_ack            (reg_ack),
      .reg_rdata          (reg_rdata),
      .cfg_loaded         (cfg_loaded),
      .act_score_thresh   (act_score_thresh),
      .act_out_thresh     (act_out_thresh),
      .act_cls_k          (act_cls_k),
      .act_box_k          (act_box_k),
      .act_decay_k        (act_decay_k),
      .act_strides        (act_strides),
      .ev_anchor          (events[1]),
      .ev_survivor        (events[2]),
      .ev_dropped_survivor(events[3]),
      .ev_dropped_beat    (events[4]),
      .ev_frame_done      (events[0]),
      .ev_detection       (events[6]),
      .ev_stall           (events[5]),
      .rescore_busy       (rescore_busy)
  );

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // configuration sets and their derived constants from the reference model
  typedef struct packed {
    logic [7:0]  score_thresh;
    logic [15:0] out_thresh;
    logic [31:0] strides;
    logic [16:0] cls_k;
    logic [16:0] box_k;
    logic [20:0] decay_k;
  } active_t;

  logic [159:0] vectors[VECTOR_COUNT];

  function automatic active_t expected_active(int index);
    logic [159:0] v;
    active_t a;
    v = vectors[index];
    a.score_thresh = v[7:0];
    a.out_thresh = v[23:8];
    a.strides = v[103:72];
    a.cls_k = v[120:104];
    a.box_k = v[137:121];
    a.decay_k = v[158:138];
    return a;
  endfunction

  function automatic active_t observed_active();
    active_t a;
    a.score_thresh = act_score_thresh;
    a.out_thresh = act_out_thresh;
    a.strides = act_strides;
    a.cls_k = act_cls_k;
    a.box_k = act_box_k;
    a.decay_k = act_decay_k;
    return a;
  endfunction

  function automatic int matching_vector(active_t a);
    for (int i = 0; i < VECTOR_COUNT; i++) begin
      if (expected_active(i) == a) begin
        return i;
      end
    end
    return -1;
  endfunction

  // edge and reset history
  longint cfg_edge_time[16];
  int     cfg_edge_count = 0;
  longint core_reset_start[$];
  longint core_reset_end[$];
  longint cfg_reset_start[$];
  longint cfg_reset_end[$];
  bit     core_in_reset = 1'b0;
  bit     cfg_in_reset = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_edge_time[cfg_edge_count % 16] = $time;
    cfg_edge_count++;
    if (!cfg_rst_n && !cfg_in_reset) begin
      cfg_reset_start.push_back($time);
      cfg_reset_end.push_back(NEVER);
      cfg_in_reset = 1'b1;
    end else if (cfg_rst_n && cfg_in_reset) begin
      cfg_reset_end[$] = $time;
      cfg_in_reset = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n && !core_in_reset) begin
      core_reset_start.push_back($time);
      core_reset_end.push_back(NEVER);
      core_in_reset = 1'b1;
    end else if (rst_n && core_in_reset) begin
      core_reset_end[$] = $time;
      core_in_reset = 1'b0;
    end
  end

  function automatic bit core_reset_between(longint from_time, longint to_time);
    for (int i = 0; i < core_reset_start.size(); i++) begin
      if (core_reset_start[i] <= to_time && core_reset_end[i] > from_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint first_core_reset_after(longint from_time);
    longint earliest;
    earliest = NEVER;
    for (int i = 0; i < core_reset_start.size(); i++) begin
      if (core_reset_start[i] >= from_time && core_reset_start[i] < earliest) begin
        earliest = core_reset_start[i];
      end
    end
    return earliest;
  endfunction

  function automatic bit cfg_reset_between(longint from_time, longint to_time);
    for (int i = 0; i < cfg_reset_start.size(); i++) begin
      if (cfg_reset_start[i] <= to_time && cfg_reset_end[i] > from_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint cfg_edge_before(int back);
    return cfg_edge_time[(cfg_edge_count - 1 - back) % 16];
  endfunction

  // event stimulus
  bit events_on = 1'b1;
  int busy_left = 0;
  int idle_left = 5;

  always @(negedge clk) begin
    for (int i = 0; i < 7; i++) begin
      events[i] <= events_on && ($urandom_range(99, 0) < 35);
    end
    if (rescore_busy) begin
      busy_left--;
      if (busy_left <= 0) begin
        rescore_busy <= 1'b0;
        idle_left = $urandom_range(40, 1);
      end
    end else begin
      idle_left--;
      if (idle_left <= 0 && events_on) begin
        rescore_busy <= 1'b1;
        busy_left = $urandom_range(150, 1);
      end
    end
  end

  // counter model with the history of its values
  longint model_count[COUNTERS];
  localparam int HISTORY = 4096;
  longint history_time[COUNTERS][HISTORY];
  longint history_value[COUNTERS][HISTORY];
  int     history_count[COUNTERS];
  bit     model_busy_q = 1'b0;
  longint model_run = 0;
  bit     model_longer = 1'b0;

  initial begin
    for (int i = 0; i < COUNTERS; i++) begin
      model_count[i] = 0;
      history_time[i][0] = 0;
      history_value[i][0] = 0;
      history_count[i] = 1;
    end
  end

  always @(posedge clk) begin
    longint next[COUNTERS];
    bit rescored;
    next = model_count;
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        next[i] = 0;
      end
      model_busy_q = 1'b0;
      model_run = 0;
      model_longer = 1'b0;
    end else begin
      if (events[0]) next[0] = (next[0] + 1) & 32'hFFFF_FFFF;
      if (events[1]) next[1] = (next[1] + 1) & 32'hFFFF_FFFF;
      if (events[2]) next[2] = (next[2] + 1) & 32'hFFFF_FFFF;
      if (events[3]) next[3] = (next[3] + 1) & 32'hFFFF_FFFF;
      if (events[4]) next[4] = (next[4] + 1) & 32'hFFFF_FFFF;
      if (events[5]) next[7] = (next[7] + 1) & 32'hFFFF_FFFF;
      if (events[6]) next[8] = (next[8] + 1) & 32'hFFFF_FFFF;
      rescored = model_busy_q && !rescore_busy;
      if (model_longer) next[6] = model_count[5];
      model_longer = rescored && (model_run > model_count[6]);
      if (rescored) next[5] = model_run;
      model_run = rescore_busy ? model_run + 1 : 0;
      model_busy_q = rescore_busy;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (next[i] != model_count[i]) begin
        model_count[i] = next[i];
        history_time[i][history_count[i] % HISTORY] = $time;
        history_value[i][history_count[i] % HISTORY] = next[i];
        history_count[i]++;
      end
    end
  end

  function automatic bit counter_value_seen(int index, longint value, longint from_time, longint to_time);
    longint held_until;
    int first;
    first = (history_count[index] > HISTORY) ? history_count[index] - HISTORY : 0;
    for (int k = first; k < history_count[index]; k++) begin
      held_until = (k + 1 < history_count[index]) ? history_time[index][(k + 1) % HISTORY] : NEVER;
      if (history_time[index][k % HISTORY] <= to_time && held_until >= from_time
          && history_value[index][k % HISTORY] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // port and output monitors
  bit     ack_seen_last = 1'b0;
  active_t active_last;
  bit     cfg_loaded_last = 1'b0;
  bit     cfg_loaded_fell = 1'b0;
  longint cfg_loaded_rise_time = 0;
  longint rst_port_rise_time = 0;
  longint reload_min_ps = NEVER;
  longint reload_max_ps = 0;
  bit     reload_timing = 1'b0;

  always @(negedge cfg_clk) begin
    if (!reg_ack && reg_rdata != 32'd0) begin
      fail("reg_rdata not zero outside reg_ack");
    end
    if (reg_ack && ack_seen_last) begin
      fail("reg_ack high for two cycles");
    end
    if (reg_ack && cfg_in_reset) begin
      fail("reg_ack during register-domain reset");
    end
    ack_seen_last = reg_ack;
  end

  always @(negedge clk) begin
    active_t now;
    now = observed_active();
    if (now != active_last && matching_vector(now) < 0) begin
      fail($sformatf("active copy is no configuration set: %h", now));
    end
    if (cfg_loaded && !cfg_loaded_last) begin
      cfg_loaded_rise_time = $time;
      if (matching_vector(now) < 0) begin
        fail("cfg_loaded rose on an incomplete set");
      end
      if (reload_timing && !cfg_reset_between(rst_port_rise_time, $time)) begin
        if ($time - rst_port_rise_time < reload_min_ps) reload_min_ps = $time - rst_port_rise_time;
        if ($time - rst_port_rise_time > reload_max_ps) reload_max_ps = $time - rst_port_rise_time;
        reload_timing = 1'b0;
      end
    end
    if (!cfg_loaded && cfg_loaded_last) begin
      cfg_loaded_fell = 1'b1;
      if (!core_in_reset) begin
        fail("cfg_loaded fell outside a core reset");
      end
    end
    active_last = now;
    cfg_loaded_last = cfg_loaded;
  end

  always @(posedge rst_port_n) begin
    rst_port_rise_time = $time;
    reload_timing = !cfg_loaded && cfg_rst_port_n;
  end

  // apply handshake figures
  longint apply_start_time = 0;
  bit     apply_timing = 1'b0;
  int     apply_min_cycles = 1000;
  int     apply_max_cycles = 0;

  always @(posedge cfg_clk) begin
    if (apply_timing && !dut.apply_busy && cfg_rst_n && !core_reset_between(apply_start_time, $time)) begin
      int cycles;
      cycles = 0;
      for (int back = 0; back < 16 && cfg_edge_before(back) > apply_start_time; back++) begin
        cycles++;
      end
      if (cycles < apply_min_cycles) apply_min_cycles = cycles;
      if (cycles > apply_max_cycles) apply_max_cycles = cycles;
      apply_timing = 1'b0;
    end
    if (cfg_rst_n && dut.apply_request && !dut.apply_refused) begin
      apply_start_time = $time;
      apply_timing = 1'b1;
    end
    if (!cfg_rst_n) begin
      apply_timing = 1'b0;
    end
  end

  // register port master
  int config_max_cycles = 0;
  int counter_min_cycles = 1000;
  int counter_max_cycles = 0;
  int refused_max_cycles = 0;

  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles,
                        output longint first_time, output longint answer_time);
    // a transfer starts in the cycle after an acknowledge at the earliest
    if (cfg_clk || reg_ack) begin
      @(negedge cfg_clk);
    end
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    @(posedge cfg_clk);
    first_time = $time;
    cycles = 0;
    forever begin
      @(negedge cfg_clk);
      cycles++;
      if (reg_ack) begin
        break;
      end
      if (cycles > 20000) begin
        fail("reg_ack never came");
        break;
      end
    end
    rdata = reg_rdata;
    answer_time = cfg_edge_before(0);
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (!cfg_reset_between(first_time, answer_time)) begin
      if (addr >= ADDR_COUNTERS && addr <= 8'h63 && !we) begin
        if (cycles > 16) begin
          fail($sformatf("counter read took %0d cycles", cycles));
        end
      end else begin
        if (cycles > 3) begin
          fail($sformatf("configuration access took %0d cycles", cycles));
        end
        if (cycles > config_max_cycles) config_max_cycles = cycles;
      end
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int cycles;
    longint first_time;
    longint answer_time;
    access(1'b1, addr, data, rdata, cycles, first_time, answer_time);
    if (rdata != 32'd0) begin
      fail("reg_rdata not zero on a write");
    end
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    int cycles;
    longint first_time;
    longint answer_time;
    access(1'b0, addr, 32'd0, data, cycles, first_time, answer_time);
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: address %h read %h, expected %h", what, addr, data, expected));
    end
  endtask

  // Counter read with the refusal rules: a refused read must have met a
  // core reset, an answered one must not have, and its value must be one the
  // counter held during the read before any core reset began.
  task automatic read_counter(input int index, input bit check_refusal, output bit refused);
    logic [31:0] value;
    logic [31:0] status;
    int cycles;
    longint first_time;
    longint answer_time;
    longint capture_time;
    longint valid_until;
    access(1'b0, ADDR_COUNTERS + 8'(4 * index), 32'd0, value, cycles, first_time, answer_time);
    capture_time = cfg_edge_before(3);
    refused = 1'b0;
    if (check_refusal) begin
      read_register(ADDR_STATUS, status);
      refused = status[3];
      if (refused) begin
        write_register(ADDR_STATUS, 32'h8);
      end
    end
    if (refused) begin
      if (value != 32'd0) begin
        fail("refused counter read returned data");
      end
      if (!core_reset_between(first_time - 4 * CFG_PERIOD_PS - 2 * CLK_PERIOD_PS, answer_time)) begin
        fail("counter read refused without a core reset");
      end
      if (cycles > refused_max_cycles) refused_max_cycles = cycles;
    end else begin
      if (check_refusal && core_reset_between(first_time, capture_time - CLK_PERIOD_PS)) begin
        fail($sformatf("counter read %0d answered across a core reset", index));
      end
      valid_until = first_core_reset_after(first_time) - 1;
      if (valid_until > answer_time) valid_until = answer_time;
      if (!counter_value_seen(index, longint'(value), first_time, valid_until)) begin
        fail($sformatf("counter %0d read %h, never held during the read (now %h)", index, value, model_count[index]));
      end
      if (!cfg_reset_between(first_time, answer_time)) begin
        if (cycles < counter_min_cycles) counter_min_cycles = cycles;
        if (cycles > counter_max_cycles) counter_max_cycles = cycles;
      end
    end
  endtask

  // sweep outcomes
  int refused_applies = 0;
  int aborted_applies = 0;
  int completed_applies = 0;
  int reset_applies = 0;
  int lost_reloads = 0;
  int refused_reads = 0;
  int answered_reads = 0;

  // configuration tasks
  int active_index = 0;
  int staged_index = 0;

  task automatic program_set(input int index);
    logic [159:0] v;
    v = vectors[index];
    write_register(ADDR_SCORE_THRESH, {24'd0, v[7:0]});
    write_register(ADDR_OUT_THRESH, {16'd0, v[23:8]});
    write_register(ADDR_CLS_SCALE, {16'd0, v[39:24]});
    write_register(ADDR_BOX_SCALE, {16'd0, v[55:40]});
    write_register(ADDR_SIGMA, {16'd0, v[71:56]});
    write_register(ADDR_STRIDES, v[103:72]);
  endtask

  task automatic settle();
    logic [31:0] status;
    for (int guard = 0; guard < 400; guard++) begin
      read_register(ADDR_STATUS, status);
      if (!status[0] && !status[1] && cfg_loaded) begin
        return;
      end
    end
    fail("block never settled");
  endtask

  task automatic check_active(input int index, input string what);
    if (observed_active() != expected_active(index)) begin
      fail($sformatf("%s: active copy %h, expected set %0d %h", what, observed_active(), index,
                     expected_active(index)));
    end
    if (!cfg_loaded) begin
      fail($sformatf("%s: cfg_loaded low", what));
    end
  endtask

  task automatic apply_set(input int index);
    program_set(index);
    write_register(ADDR_CTRL, 32'd1);
    settle();
    check_active(index, "apply");
    active_index = index;
    staged_index = index;
  endtask

  task automatic clear_status();
    write_register(ADDR_STATUS, 32'hC);
  endtask

  task automatic core_reset_pulse(input int length_ps);
    rst_port_n = 1'b0;
    #(length_ps);
    rst_port_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int length_ps);
    cfg_rst_port_n = 1'b0;
    #(length_ps);
    cfg_rst_port_n = 1'b1;
    staged_index = 0;
  endtask

  function automatic int other_set(input int avoid);
    int index;
    do begin
      index = $urandom_range(VECTOR_COUNT - 1, 1);
    end while (index == avoid || expected_active(index) == expected_active(avoid));
    return index;
  endfunction

  // tests
  task automatic test_reset_values();
    logic [31:0] data;
    check_register(ADDR_CTRL, 32'd0, "reset CTRL");
    check_register(ADDR_STATUS, 32'd0, "reset STATUS");
    check_register(ADDR_SCORE_THRESH, 32'h00, "reset SCORE_THRESH");
    check_register(ADDR_OUT_THRESH, 32'h0000, "reset OUT_THRESH");
    check_register(ADDR_CLS_SCALE, 32'h1800, "reset CLS_SCALE");
    check_register(ADDR_BOX_SCALE, 32'h1000, "reset BOX_SCALE");
    check_register(ADDR_SIGMA, 32'h0800, "reset SIGMA");
    check_register(ADDR_STRIDES, 32'h40201008, "reset STRIDES");
    check_register(ADDR_LANES, 32'(nms_pkg::IOU_LANES), "LANES");
    check_active(0, "reset active copy");
    for (int word = 9; word < 64; word++) begin
      if (word < 16 || word > 24) begin
        check_register(8'(4 * word), 32'd0, "unused address");
      end
    end
    events_on = 1'b0;
    repeat (300) @(posedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(ADDR_COUNTERS + 8'(4 * i), data);
      if (data != 32'(model_count[i])) begin
        fail($sformatf("counter %0d read %h, model %h", i, data, model_count[i]));
      end
    end
    events_on = 1'b1;
  endtask

  task automatic test_register_access();
    logic [31:0] value;
    logic [31:0] masks[8];
    masks = '{32'h0, 32'h0, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFFF};
    for (int round = 0; round < 40; round++) begin
      for (int word = 2; word < 8; word++) begin
        value = $urandom();
        write_register(8'(4 * word) | 8'($urandom_range(3, 0)), value);
        check_register(8'(4 * word) | 8'($urandom_range(3, 0)), value & masks[word], "read back");
      end
    end
    write_register(ADDR_LANES, 32'hFFFF_FFFF);
    check_register(ADDR_LANES, 32'(nms_pkg::IOU_LANES), "LANES after write");
    write_register(8'h80, 32'hFFFF_FFFF);
    check_register(8'h80, 32'd0, "unused address after write");
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register(ADDR_CTRL, 32'd0, "CTRL");
    check_register(ADDR_STATUS, 32'd0, "STATUS after CTRL without APPLY");
    check_active(active_index, "no apply without APPLY");
    write_register(ADDR_COUNTERS, 32'hFFFF_FFFF);
    // back-to-back transfers keep reg_req high through the acknowledge
    program_set(5);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_SIGMA;
    do @(negedge cfg_clk); while (!reg_ack);
    if (reg_rdata != {16'd0, vectors[5][71:56]}) fail("back-to-back first read");
    reg_addr = ADDR_STRIDES;
    @(negedge cfg_clk);
    if (reg_ack) fail("back-to-back: acknowledge in the cycle after an acknowledge");
    do @(negedge cfg_clk); while (!reg_ack);
    if (reg_rdata != vectors[5][103:72]) fail("back-to-back second read");
    reg_req = 1'b0;
  endtask

  task automatic test_apply_and_derived();
    int next_index;
    for (int index = 1; index < VECTOR_COUNT; index++) begin
      apply_set(index);
    end
    // writes right after an apply change the programmed registers only
    for (int round = 0; round < 20; round++) begin
      program_set(round + 10);
      write_register(ADDR_CTRL, 32'd1);
      program_set(round + 100);
      settle();
      check_active(round + 10, "write after apply");
      active_index = round + 10;
      staged_index = round + 10;
    end
  endtask

  task automatic test_refusal();
    logic [31:0] status;
    int first;
    int second;
    first = other_set(active_index);
    second = other_set(first);
    program_set(first);
    write_register(ADDR_CTRL, 32'd1);
    write_register(ADDR_SCORE_THRESH, {24'd0, vectors[second][7:0]});
    write_register(ADDR_CTRL, 32'd1);
    read_register(ADDR_STATUS, status);
    if (!status[0]) fail("APPLY_BUSY low during an apply");
    if (!status[2]) fail("apply while busy was not refused");
    settle();
    check_active(first, "refused apply");
    active_index = first;
    staged_index = first;
    write_register(ADDR_STATUS, 32'h8);
    check_register(ADDR_STATUS, 32'h4, "W1C of the other bit");
    write_register(ADDR_STATUS, 32'h3);
    check_register(ADDR_STATUS, 32'h4, "W1C of read-only bits");
    write_register(ADDR_STATUS, 32'h4);
    check_register(ADDR_STATUS, 32'h0, "W1C of APPLY_REFUSED");

    // apply during a core reset
    program_set(second);
    rst_port_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    check_register(ADDR_STATUS, 32'h3, "STATUS in core reset");
    write_register(ADDR_CTRL, 32'd1);
    check_register(ADDR_STATUS, 32'h7, "apply in core reset");
    begin
      logic [31:0] data;
      read_register(ADDR_COUNTERS + 8'd4, data);
      if (data != 0) fail("counter read in core reset returned data");
      check_register(ADDR_STATUS, 32'hF, "counter read in core reset");
    end
    rst_port_n = 1'b1;
    settle();
    check_active(first, "reload after a refused apply");
    check_register(ADDR_STATUS, 32'hC, "sticky bits after reset");
    write_register(ADDR_STATUS, 32'hC);
    check_register(ADDR_STATUS, 32'h0, "W1C of both");
  endtask

  task automatic test_reload();
    int applied;
    int partial;
    applied = other_set(active_index);
    apply_set(applied);
    partial = other_set(applied);
    write_register(ADDR_SIGMA, {16'd0, vectors[partial][71:56]});
    write_register(ADDR_SCORE_THRESH, {24'd0, vectors[partial][7:0]});
    core_reset_pulse(MIN_RESET_PS);
    settle();
    check_active(applied, "reload after core reset");
    check_register(ADDR_SIGMA, {16'd0, vectors[partial][71:56]}, "programmed SIGMA kept");
    // register-domain reset after zero, one and two applies
    for (int applies = 0; applies < 3; applies++) begin
      cfg_reset_pulse(MIN_RESET_PS);
      settle();
      check_active(active_index, "register-domain reset alone");
      check_register(ADDR_SIGMA, 32'h0800, "SIGMA after register-domain reset");
      for (int i = 0; i <= applies; i++) begin
        if (i < applies) apply_set(other_set(active_index));
      end
      cfg_reset_pulse(MIN_RESET_PS);
      settle();
      check_active(active_index, "register-domain reset alone");
      // the staging set now holds the reset values
      core_reset_pulse(MIN_RESET_PS);
      settle();
      check_active(0, "reload after both kinds of reset");
      active_index = 0;
    end
    // both together
    apply_set(other_set(0));
    rst_port_n = 1'b0;
    cfg_rst_port_n = 1'b0;
    #(MIN_RESET_PS);
    rst_port_n = 1'b1;
    cfg_rst_port_n = 1'b1;
    staged_index = 0;
    settle();
    check_active(0, "both resets");
    active_index = 0;
    test_reset_values();
  endtask

  task automatic test_counters_random();
    bit refused;
    for (int round = 0; round < random_rounds; round++) begin
      fork
        begin
          repeat ($urandom_range(6, 0)) @(negedge cfg_clk);
          read_counter($urandom_range(COUNTERS - 1, 0), 1'b1, refused);
        end
        begin
          if ($urandom_range(2, 0) == 0) begin
            #($urandom_range(60000, 0));
            core_reset_pulse($urandom_range(60000, MIN_RESET_PS));
          end
        end
      join
      if ($urandom_range(3, 0) == 0) begin
        settle();
      end
    end
    settle();
  endtask

  // Minimum-length resets swept across each handshake. The request goes out
  // two cfg_clk cycles after the reference point, and the reset starts at the
  // offset from that point.
  task automatic sweep_apply(input bit core_side);
    logic [31:0] status;
    int previous;
    int applied;
    longint write_time;
    for (int offset = 0; offset < 100000; offset += sweep_step_ps) begin
      previous = active_index;
      applied = other_set(previous);
      program_set(applied);
      clear_status();
      cfg_loaded_fell = 1'b0;
      @(negedge cfg_clk);
      fork
        begin
          #(offset);
          if (core_side) core_reset_pulse(MIN_RESET_PS);
          else cfg_reset_pulse(MIN_RESET_PS);
        end
        begin
          logic [31:0] rdata;
          int cycles;
          longint first_time;
          repeat (2) @(negedge cfg_clk);
          access(1'b1, ADDR_CTRL, 32'd1, rdata, cycles, first_time, write_time);
        end
      join
      settle();
      if (core_side) begin
        read_register(ADDR_STATUS, status);
        if (status[2]) begin
          check_active(staged_index, $sformatf("refused apply, core reset at %0d ps", offset));
          refused_applies++;
          active_index = staged_index;
          clear_status();
        end else begin
          check_active(applied, $sformatf("apply, core reset at %0d ps", offset));
          active_index = applied;
          staged_index = applied;
        end
      end else begin
        if (cfg_loaded_fell) fail("register-domain reset dropped cfg_loaded");
        if (cfg_reset_between(0, write_time) && cfg_reset_start[$] <= write_time) begin
          check_active(0, $sformatf("apply after register-domain reset at %0d ps", offset));
          reset_applies++;
          active_index = 0;
        end else if (observed_active() == expected_active(applied)) begin
          active_index = applied;
          completed_applies++;
        end else begin
          check_active(previous, $sformatf("apply, register-domain reset at %0d ps", offset));
          aborted_applies++;
          active_index = previous;
        end
      end
    end
  endtask

  task automatic sweep_reload(input bit core_side);
    int applied;
    int partial;
    longint first_release;
    for (int offset = 0; offset < 80000; offset += sweep_step_ps) begin
      if (staged_index == 0 || $urandom_range(3, 0) == 0) begin
        apply_set(other_set(active_index));
      end
      applied = staged_index;
      partial = other_set(applied);
      write_register(ADDR_SIGMA, {16'd0, vectors[partial][71:56]});
      write_register(ADDR_CLS_SCALE, {16'd0, vectors[partial][39:24]});
      @(negedge cfg_clk);
      core_reset_pulse(MIN_RESET_PS);
      first_release = $time;
      #(offset);
      if (core_side) core_reset_pulse(MIN_RESET_PS);
      else cfg_reset_pulse(MIN_RESET_PS);
      settle();
      if (core_side) begin
        check_active(applied, $sformatf("reload, core reset at %0d ps", offset));
        active_index = applied;
      end else if (observed_active() != expected_active(applied)) begin
        check_active(0, $sformatf("reload, register-domain reset at %0d ps", offset));
        lost_reloads++;
        if (cfg_loaded_rise_time < cfg_reset_start[$]) begin
          fail($sformatf("reload completed at %0d before the register-domain reset at %0d but was lost (release %0d, offset %0d)",
                         cfg_loaded_rise_time, cfg_reset_start[$], first_release, offset));
        end
        active_index = 0;
      end else begin
        active_index = applied;
      end
    end
  endtask

  task automatic sweep_counter(input bit core_side);
    bit refused;
    for (int offset = 0; offset < 90000; offset += sweep_step_ps) begin
      clear_status();
      @(negedge cfg_clk);
      fork
        begin
          #(offset);
          if (core_side) core_reset_pulse(MIN_RESET_PS);
          else cfg_reset_pulse(MIN_RESET_PS);
        end
        begin
          repeat (2) @(negedge cfg_clk);
          read_counter($urandom_range(COUNTERS - 1, 0), core_side, refused);
          if (refused) refused_reads++;
          else answered_reads++;
        end
      join
      settle();
      // first access after the reset, then a read that must be answered
      read_counter($urandom_range(COUNTERS - 1, 0), 1'b1, refused);
      if (refused) fail("counter read refused with the core out of reset");
    end
  endtask

  initial begin
    string vector_file;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL: no +vectors= file");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("step=%d", sweep_step_ps));
    void'($value$plusargs("rounds=%d", random_rounds));
    void'($urandom(seed));
    for (int i = 0; i < VECTOR_COUNT; i++) begin
      vectors[i] = 'x;
    end
    $readmemh(vector_file, vectors);
    for (int i = 0; i < VECTOR_COUNT; i++) begin
      if ($isunknown(vectors[i])) begin
        $display("FAIL: vector file %s is incomplete at entry %0d", vector_file, i);
        $finish;
      end
    end

    #(MIN_RESET_PS + 7000);
    rst_port_n = 1'b1;
    cfg_rst_port_n = 1'b1;
    settle();

    $display("reset values");
    test_reset_values();
    $display("register access");
    test_register_access();
    $display("apply and derived constants");
    test_apply_and_derived();
    $display("apply refusal and W1C");
    test_refusal();
    $display("reload and single-domain resets");
    test_reload();
    $display("counter reads around core resets");
    test_counters_random();
    $display("reset sweeps, step %0d ps", sweep_step_ps);
    sweep_apply(1'b1);
    sweep_apply(1'b0);
    sweep_reload(1'b1);
    sweep_reload(1'b0);
    sweep_counter(1'b1);
    sweep_counter(1'b0);

    $display("configuration access %0d cycles; counter read %0d to %0d cycles, refused read up to %0d",
             config_max_cycles, counter_min_cycles, counter_max_cycles, refused_max_cycles);
    $display("apply handshake %0d to %0d cfg_clk cycles; reload %0d to %0d ps after rst_n release",
             apply_min_cycles, apply_max_cycles, reload_min_ps, reload_max_ps);
    $display("sweep outcomes: applies refused %0d, kept old set %0d, completed %0d, reset set %0d; reloads lost %0d; reads refused %0d, answered %0d",
             refused_applies, aborted_applies, completed_applies, reset_applies, lost_reloads, refused_reads, answered_reads);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2000_000_000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
