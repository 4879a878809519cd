// Two-entry survivor buffer in front of the decoder
// The entries shift towards the head, so head and second come straight from
// flops. A read pointer in their place selected all 608 bits of both outputs
// and its buffer tree led every decoder path.
module fe_survivor_buffer #(
    parameter int WIDTH = 608
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [1:0]       count,
    output logic [WIDTH-1:0] head,
    output logic [WIDTH-1:0] second
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // head takes the second entry on a pop from a full buffer, else the pushed
  // entry when it lands at the front
  logic head_load;
  logic second_load;
  logic shift;

  assign shift = pop && count == 2'd2;
  assign head_load = shift || (push && (count == 2'd0 || (count == 2'd1 && pop)));
  assign second_load = push && ((count == 2'd1 && !pop) || shift);

  // one clock gate an entry in place of a hold multiplexer on every bit
  logic head_clock;
  logic second_clock;

  clock_gate u_head_gate (
      .clk      (clk),
      .enable   (head_load || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(head_clock)
  );

  clock_gate u_second_gate (
      .clk      (clk),
      .enable   (second_load || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(second_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= count[1] ? second : push_data;
  end

  always_ff @(posedge second_clock) begin
    second <= push_data;
  end

endmodule
