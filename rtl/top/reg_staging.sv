// Staging set and the register-domain side of the load handshake. An accepted
// apply copies the programmed set into the staging set and raises load_req;
// when the core has left reset without a loaded copy, the same request is
// raised on the unchanged staging set, which reloads the last applied set. The
// staging set stays frozen from the request until the core's acknowledge has
// returned to zero.
module reg_staging #(
    parameter logic [103:0] RESET_SET = '0
) (
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic [103:0] programmed_set,
    input  logic         apply_request,
    input  logic         core_reset,
    input  logic         load_ack,
    input  logic         cfg_loaded,
    output logic [103:0] staging_set,
    output logic         load_req,
    output logic         apply_busy,
    output logic         apply_refused
);

  logic load_ack_sync;
  logic cfg_loaded_sync;
  logic load_req_q;
  logic release_q;
  logic apply_accept;
  logic reload;

  sync_2ff u_load_ack_sync (
      .clk(cfg_clk),
      .d  (load_ack),
      .q  (load_ack_sync)
  );

  sync_2ff u_cfg_loaded_sync (
      .clk(cfg_clk),
      .d  (cfg_loaded),
      .q  (cfg_loaded_sync)
  );

  // A request is raised only once the acknowledge of the previous one is seen
  // low, which also covers an acknowledge left high by a register-domain reset.
  assign apply_busy = load_req_q || release_q || load_ack_sync;
  assign apply_accept = apply_request && !apply_busy && !core_reset;
  assign apply_refused = apply_request && !apply_accept;
  assign reload = !cfg_loaded_sync && !apply_busy;

  // four-phase request
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      load_req_q <= 1'b0;
      release_q <= 1'b0;
    end else if (apply_accept || reload) begin
      load_req_q <= 1'b1;
    end else if (load_req_q && load_ack_sync) begin
      load_req_q <= 1'b0;
      release_q <= 1'b1;
    end else if (release_q && !load_ack_sync) begin
      release_q <= 1'b0;
    end
  end

  assign load_req = load_req_q;

  // Under reset the staging set is cleared one cycle after load_req has
  // fallen, never in the same cycle. The core drops a load within three core
  // cycles of the request falling, so it can never take a set that the reset
  // is clearing.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (!load_req_q) begin
        staging_set <= RESET_SET;
      end
    end else if (apply_accept) begin
      staging_set <= programmed_set;
    end
  end

endmodule
