// Radix sorter: four LSD passes of radix 16 over the 16-bit score, descending,
// A to B, B to A, A to B and B to A. Each pass first turns the digit's
// histogram into running positions (largest digit first), then reads its
// source in order and writes every key at its digit's running position, so
// equal scores keep their arrival order. The last pass drops positions from 256.
module radix_sorter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [9:0]  kept,
    input  logic [9:0]  histogram [4][16],
    output logic        done,

    output logic [1:0]  a_ce,
    output logic        a_we,
    output logic [7:0]  a_addr,
    output logic [31:0] a_wdata,
    input  logic [31:0] a0_rdata,
    input  logic [31:0] a1_rdata,

    output logic [1:0]  b_ce,
    output logic        b_we,
    output logic [7:0]  b_addr,
    output logic [31:0] b_wdata,
    input  logic [31:0] b0_rdata,
    input  logic [31:0] b1_rdata
);

  logic busy;
  logic sort_clock;

  clock_gate u_sort_gate (
      .clk      (clk),
      .enable   (start || busy || done || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(sort_clock)
  );

  // pass control
  logic [1:0]  pass;
  logic        prefix;
  logic        counting;
  logic [3:0]  prefix_digit;
  logic [9:0]  prefix_sum;
  logic        reading;
  logic [9:0]  read_position;
  logic        read_valid;
  logic        read_bank;
  logic        key_valid;
  logic [31:0] key;
  logic [3:0]  digit;
  logic        write_valid;
  logic [9:0]  position [16];
  logic        pass_end;
  logic        from_b;

  assign from_b = pass[0];
  assign pass_end = !prefix && !counting && !reading && !read_valid && !key_valid && !write_valid;

  always_ff @(posedge sort_clock) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= '0;
      prefix <= 1'b0;
      reading <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        pass <= '0;
        prefix <= 1'b1;
      end else if (busy && prefix && prefix_digit == 4'd0) begin
        prefix <= 1'b0;
      end else if (counting && !prefix) begin
        reading <= kept != '0;
      end else if (reading && read_position == kept - 10'd1) begin
        reading <= 1'b0;
      end else if (busy && pass_end) begin
        pass <= pass + 2'd1;
        if (pass == 2'd3) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          prefix <= 1'b1;
        end
      end
    end
  end

  // running positions, largest digit first, with the histogram entry
  // registered ahead of the add
  logic [3:0] count_digit;
  logic [9:0] count;

  always_ff @(posedge sort_clock) begin
    if (start || pass_end) begin
      prefix_digit <= 4'd15;
    end else if (prefix) begin
      prefix_digit <= prefix_digit - 4'd1;
    end
  end

  always_ff @(posedge sort_clock) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else begin
      counting <= prefix;
    end
  end

  always_ff @(posedge sort_clock) begin
    count_digit <= prefix_digit;
    count <= histogram[pass][prefix_digit];
  end

  always_ff @(posedge sort_clock) begin
    if (start || pass_end) begin
      prefix_sum <= '0;
    end else if (counting) begin
      prefix_sum <= prefix_sum + count;
    end
  end

  always_ff @(posedge sort_clock) begin
    if (counting) begin
      position[count_digit] <= prefix_sum;
    end else if (key_valid) begin
      position[digit] <= position[digit] + 10'd1;
    end
  end

  // source read
  always_ff @(posedge sort_clock) begin
    if (prefix || counting) begin
      read_position <= '0;
    end else if (reading) begin
      read_position <= read_position + 10'd1;
    end
  end

  always_ff @(posedge sort_clock) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      key_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= reading;
      key_valid <= read_valid;
      write_valid <= key_valid && (pass != 2'd3 || position[digit][9:8] == 2'b00);
    end
  end

  always_ff @(posedge sort_clock) begin
    read_bank <= read_position[8];
  end

  logic [31:0] source_data;

  always_comb begin
    case ({from_b, read_bank})
      2'b00: source_data = a0_rdata;
      2'b01: source_data = a1_rdata;
      2'b10: source_data = b0_rdata;
      default: source_data = b1_rdata;
    endcase
  end

  always_ff @(posedge sort_clock) begin
    if (read_valid) begin
      key <= source_data;
      digit <= source_data[16+4*pass+:4];
    end
  end

  // destination write
  logic [9:0]  write_position;
  logic [31:0] write_key;

  always_ff @(posedge sort_clock) begin
    if (key_valid) begin
      write_position <= position[digit];
      write_key <= key;
    end
  end

  // SRAM ports: the source pair reads, the other pair writes
  always_comb begin
    a_ce = '0;
    b_ce = '0;
    a_we = from_b;
    b_we = !from_b;
    if (from_b) begin
      b_ce[read_position[8]] = reading;
      a_ce[write_position[8]] = write_valid;
      b_addr = read_position[7:0];
      a_addr = write_position[7:0];
    end else begin
      a_ce[read_position[8]] = reading;
      b_ce[write_position[8]] = write_valid;
      a_addr = read_position[7:0];
      b_addr = write_position[7:0];
    end
    a_wdata = write_key;
    b_wdata = write_key;
  end

endmodule
