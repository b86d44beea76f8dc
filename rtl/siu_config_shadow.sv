// Core side of the configuration transfer, holding the shadow registers.
module siu_config_shadow (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cfg_request,
  output logic         cfg_acknowledge,
  output logic         cfg_need,
  input  logic         snapshot_round,
  input  logic [127:0] snapshot_sample_pos,
  input  logic         quads_stopped,
  input  logic         pipeline_empty,
  output logic         hold_quads,
  output logic         config_valid,
  output logic         shadow_round,
  output logic [127:0] shadow_sample_pos
);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  siu_sync u_request_sync (
    .clk      (clk),
    .async_in (cfg_request),
    .sync_out (request_sync)
  );

  // RELOAD AFTER A CORE RESET
  // A request raised before the release can carry a snapshot taken during
  // the reset, without the register writes that followed it. Such a load is
  // acknowledged but does not end the reload. Only a request that the core
  // has seen low three cycles or more after the release, past the
  // synchronizer and the crossing bound, carries a snapshot taken after it.
  logic [2:0] settle;
  logic       request_seen_low;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle <= '0;
      request_seen_low <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      request_seen_low <= request_seen_low | (settle[2] & !request_sync);
    end
  end

  // HANDSHAKE
  logic drained;   // quads held, stopped and drained in the last cycle
  logic load;
  logic reload_done;

  // The drain condition is registered to keep datapath logic off the gate
  // enable. It is sampled only while hold_quads is high, so q_ready is
  // already low and no quad can enter before the load.
  assign load = request_sync & drained;
  assign reload_done = load & request_seen_low;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_quads <= 1'b0;
      drained <= 1'b0;
      cfg_acknowledge <= 1'b0;
      config_valid <= 1'b0;
      cfg_need <= 1'b0;
    end else begin
      hold_quads <= request_sync & !cfg_acknowledge & !load;
      drained <= hold_quads & !load & quads_stopped & pipeline_empty;
      cfg_acknowledge <= load | (cfg_acknowledge & request_sync);
      config_valid <= config_valid | reload_done;
      cfg_need <= !config_valid & !reload_done;
    end
  end

  // SHADOW
  logic shadow_clk;

  siu_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_round <= snapshot_round;
    shadow_sample_pos <= snapshot_sample_pos;
  end

endmodule
