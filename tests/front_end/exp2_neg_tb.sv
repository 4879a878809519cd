// Exponential against the reference model, one argument a cycle
module exp2_neg_tb;

  parameter int A_WIDTH = 24;
  parameter string VECTORS = "exp2.vec";
  localparam int LATENCY = 9;
  localparam int MAX_VECTORS = 1 << 20;

  logic               clk = 1'b0;
  logic [A_WIDTH-1:0] a = '0;
  logic [16:0]        result;

  exp2_neg #(.A_WIDTH(A_WIDTH)) u_exp2_neg (
      .clk   (clk),
      .a     (a),
      .result(result)
  );

  always #5 clk = ~clk;

  logic [31:0] vector_a [MAX_VECTORS];
  logic [16:0] vector_result [MAX_VECTORS];

  initial begin
    int          file;
    int          count;
    int          errors;
    logic [31:0] value;
    logic [31:0] value_result;
    string       line;

    if (u_exp2_neg.LATENCY != LATENCY) begin
      $fatal(1, "FAIL exp2_neg latency %0d, bench expects %0d", u_exp2_neg.LATENCY, LATENCY);
    end

    // vectors, first line is the generator's
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", VECTORS);
    end
    void'($fgets(line, file));
    count = 0;
    while (count < MAX_VECTORS && $fscanf(file, "%h %h\n", value, value_result) == 2) begin
      vector_a[count] = value;
      vector_result[count] = value_result[16:0];
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "FAIL no vectors in %s", VECTORS);
    end

    // one argument a cycle, result checked LATENCY cycles later
    errors = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (result !== vector_result[cycle-LATENCY]) begin
          if (errors < 10) begin
            $display("mismatch a=%0d: result=%0d, model %0d", vector_a[cycle-LATENCY], result,
                     vector_result[cycle-LATENCY]);
          end
          errors++;
        end
      end
      if (cycle < count) begin
        a = vector_a[cycle][A_WIDTH-1:0];
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL exp2_neg A_WIDTH=%0d errors=%0d of %0d", A_WIDTH, errors, count);
    end
    $display("PASS exp2_neg A_WIDTH=%0d vectors=%0d", A_WIDTH, count);
    $finish;
  end

endmodule
