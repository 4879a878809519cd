// Four-state reset test of nms_top: every flop starts at X
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 0.889;
  localparam real CFG_NS = 5.0;
  localparam real RESET_NS = 20.0;
  localparam int IN_BEATS = 12;
  localparam int OUT_BEATS = 6;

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
  logic         m_axis_tready = 1'b1;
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
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks, asynchronous to each other
  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #(CLK_NS / 2);
      clk = 1'b0;
      #(CLK_NS / 2);
    end
  end

  initial begin
    #1.7;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_NS / 2);
      cfg_clk = 1'b0;
      #(CFG_NS / 2);
    end
  end

  // vectors
  logic [263:0] in_mem [0:IN_BEATS-1];
  logic [135:0] out_mem [0:OUT_BEATS-1];
  string vectors = "build/reset_x";

  int errors = 0;
  int core_edges = -1;
  int cfg_edges = -1;
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // third edge of its own clock after a reset port falls
  always @(negedge rst_n)
    core_edges = 0;

  always @(negedge cfg_rst_n)
    cfg_edges = 0;

  // Checks start at the clock fall after the third edge, so that a sample at a
  // rising edge sees the values that the edge before left.
  always @(posedge clk)
    if (core_edges >= 0 && core_edges < 3)
      core_edges++;

  always @(negedge clk)
    if (core_edges == 3) begin
      core_edges = 4;
      core_checked = 1'b1;
    end

  always @(posedge cfg_clk)
    if (cfg_edges >= 0 && cfg_edges < 3)
      cfg_edges++;

  always @(negedge cfg_clk)
    if (cfg_edges == 3) begin
      cfg_edges = 4;
      cfg_checked = 1'b1;
    end

  // control outputs, sampled at both edges of their clock
  task automatic check_core(input string edge_name);
    if (!core_checked)
      return;
    if ($isunknown(s_axis_tready))
      error($sformatf("s_axis_tready is %b at clk %s", s_axis_tready, edge_name));
    if ($isunknown(m_axis_tvalid))
      error($sformatf("m_axis_tvalid is %b at clk %s", m_axis_tvalid, edge_name));
    if ($isunknown(m_axis_tuser))
      error($sformatf("m_axis_tuser is %b at clk %s", m_axis_tuser, edge_name));
    if ($isunknown(m_axis_tlast))
      error($sformatf("m_axis_tlast is %b at clk %s", m_axis_tlast, edge_name));
    if ($isunknown(scan_out))
      error($sformatf("scan_out is %b at clk %s", scan_out, edge_name));
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
      error($sformatf("m_axis_tdata is %h with m_axis_tvalid high", m_axis_tdata));
    if (rst_n === 1'b0 && core_edges == 4 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      error("s_axis_tready or m_axis_tvalid high in core reset");
  endtask

  task automatic check_cfg(input string edge_name);
    if (!cfg_checked)
      return;
    if ($isunknown(reg_ack))
      error($sformatf("reg_ack is %b at cfg_clk %s", reg_ack, edge_name));
    if ($isunknown(reg_rdata))
      error($sformatf("reg_rdata is %h at cfg_clk %s", reg_rdata, edge_name));
    if (cfg_rst_n === 1'b0 && cfg_edges == 4 && reg_ack !== 1'b0)
      error("reg_ack high in register-domain reset");
  endtask

  always @(posedge clk)
    check_core("rise");

  always @(negedge clk)
    check_core("fall");

  always @(posedge cfg_clk)
    check_cfg("rise");

  always @(negedge cfg_clk)
    check_cfg("fall");

  // a reset of the minimum length, both ports or one
  realtime released;

  task automatic pulse_reset(input bit core, input bit cfg);
    @(negedge clk);
    #0.1;
    if (core)
      rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = $realtime;
  endtask

  // input ready after the reload, within 2 us
  task automatic wait_ready();
    int cycles = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2250) begin
        error("s_axis_tready not high 2 us after reset");
        return;
      end
    end
  endtask

  // stream driver and sink
  int in_index = 0;
  int out_index = 0;
  bit drive = 1'b0;

  always @(posedge clk) begin
    if (drive && s_axis_tvalid && s_axis_tready === 1'b1)
      in_index <= in_index + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (out_index >= OUT_BEATS)
        error($sformatf("unexpected output beat %h", m_axis_tdata));
      else if ({3'b000, m_axis_tlast, 3'b000, m_axis_tuser, m_axis_tdata} !== out_mem[out_index])
        error($sformatf("output beat %0d is %b %b %h, expected %h", out_index, m_axis_tlast, m_axis_tuser,
                        m_axis_tdata, out_mem[out_index]));
      out_index <= out_index + 1;
    end
  end

  always @(negedge clk) begin
    s_axis_tvalid <= drive && in_index < IN_BEATS;
    if (in_index < IN_BEATS) begin
      s_axis_tdata <= in_mem[in_index][255:0];
      s_axis_tuser <= in_mem[in_index][256];
      s_axis_tlast <= in_mem[in_index][260];
    end
  end

  task automatic send_frame(input int expected_out);
    int cycles = 0;
    in_index = 0;
    drive = 1'b1;
    while (out_index < expected_out) begin
      @(posedge clk);
      cycles++;
      if (cycles > 6000) begin
        error($sformatf("frame not through: %0d beats in, %0d out", in_index, out_index));
        break;
      end
    end
    drive = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // register read on cfg_clk
  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int cycles = 0;
    @(posedge cfg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 40);
    data = reg_rdata;
    if (reg_ack !== 1'b1)
      error($sformatf("no answer to a read of 0x%h", address));
    #0.2;
    reg_req = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      error($sformatf("read of 0x%h gives %h, expected %h", address, data, expected));
  endtask

  // sequence
  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    $readmemh({vectors, "/frame_in.hex"}, in_mem);
    $readmemh({vectors, "/frame_out.hex"}, out_mem);
    if ($isunknown(in_mem[IN_BEATS-1]) || $isunknown(out_mem[OUT_BEATS-1])) begin
      $display("FAIL: vectors missing in %s", vectors);
      $finish;
    end

    // start from X: a few cycles with both resets high
    repeat (10) @(posedge clk);
    if (!$isunknown(m_axis_tvalid))
      $display("note: m_axis_tvalid is %b before any reset", m_axis_tvalid);

    $display("both resets, %0.1f ns", RESET_NS);
    pulse_reset(1'b1, 1'b1);
    wait_ready();
    $display("ready %0.3f ns after release", $realtime - released);
    send_frame(3);
    expect_read(8'h40, 32'd1);
    expect_read(8'h44, 32'd4);
    expect_read(8'h04, 32'd0);

    $display("core reset alone");
    pulse_reset(1'b1, 1'b0);
    wait_ready();
    $display("ready %0.3f ns after release", $realtime - released);
    out_index = 0;
    send_frame(3);
    expect_read(8'h40, 32'd1);

    $display("register-domain reset alone");
    pulse_reset(1'b0, 1'b1);
    repeat (40) @(posedge clk);
    send_frame(6);
    expect_read(8'h40, 32'd2);
    expect_read(8'h48, 32'd6);

    if (!core_checked || !cfg_checked)
      error("checks never enabled");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    error("watchdog at 100 us");
    $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
