// Reciprocal against the reference model, one divisor a cycle
module recip_tb;

  parameter int D_WIDTH = 29;
  parameter string VECTORS = "recip.vec";
  localparam int LATENCY = 7;
  localparam int MAX_VECTORS = 1 << 20;

  logic               clk = 1'b0;
  logic [D_WIDTH-1:0] d = '0;
  logic [18:0]        y;
  logic [4:0]         k;

  recip #(.D_WIDTH(D_WIDTH)) u_recip (
      .clk(clk),
      .d  (d),
      .y  (y),
      .k  (k)
  );

  always #5 clk = ~clk;

  logic [31:0] vector_d [MAX_VECTORS];
  logic [18:0] vector_y [MAX_VECTORS];
  logic [4:0]  vector_k [MAX_VECTORS];

  initial begin
    int          file;
    int          count;
    int          errors;
    logic [31:0] value;
    logic [31:0] value_y;
    logic [31:0] value_k;

    if (u_recip.LATENCY != LATENCY) begin
      $fatal(1, "FAIL recip latency %0d, bench expects %0d", u_recip.LATENCY, LATENCY);
    end

    // vectors
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", VECTORS);
    end
    count = 0;
    while (count < MAX_VECTORS && $fscanf(file, "%h %h %h\n", value, value_y, value_k) == 3) begin
      vector_d[count] = value;
      vector_y[count] = value_y[18:0];
      vector_k[count] = value_k[4:0];
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "FAIL no vectors in %s", VECTORS);
    end

    // one divisor a cycle, result checked LATENCY cycles later
    errors = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (y !== vector_y[cycle-LATENCY] || k !== vector_k[cycle-LATENCY]) begin
          if (errors < 10) begin
            $display("mismatch d=%0d: y=%0d k=%0d, model y=%0d k=%0d", vector_d[cycle-LATENCY], y, k,
                     vector_y[cycle-LATENCY], vector_k[cycle-LATENCY]);
          end
          errors++;
        end
      end
      if (cycle < count) begin
        d = vector_d[cycle][D_WIDTH-1:0];
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL recip D_WIDTH=%0d errors=%0d of %0d", D_WIDTH, errors, count);
    end
    $display("PASS recip D_WIDTH=%0d vectors=%0d", D_WIDTH, count);
    $finish;
  end

endmodule
