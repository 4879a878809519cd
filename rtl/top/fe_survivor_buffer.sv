// Two-entry survivor buffer in front of the decoder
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

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_pointer;
  logic             read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // one clock gate an entry in place of a hold multiplexer on every bit
  logic [1:0] entry_clock;

  for (genvar i = 0; i < 2; i++) begin : g_entry_gate
    clock_gate u_entry_gate (
        .clk      (clk),
        .enable   ((push && write_pointer == 1'(i)) || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(entry_clock[i])
    );
  end

  always_ff @(posedge entry_clock[0]) begin
    entry0 <= push_data;
  end

  always_ff @(posedge entry_clock[1]) begin
    entry1 <= push_data;
  end

  assign head = read_pointer ? entry1 : entry0;
  assign second = read_pointer ? entry0 : entry1;

endmodule
