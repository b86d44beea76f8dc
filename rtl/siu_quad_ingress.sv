// Quad input: registered ready, skid register and ingress register.
module siu_quad_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         q_valid,
  output logic         q_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [159:0] q_data,          // bits 31:28 and 159:128 reserved
  // verilator lint_on UNUSEDSIGNAL

  input  logic         config_valid,
  input  logic         hold_quads,
  input  logic [1:0]   setups_accepted,
  input  logic         setup_accept,

  output logic         quad_accept,     // a covered quad was accepted at the last edge
  output logic [1:0]   quad_accept_setups,
  output logic         quads_stopped,

  input  logic         ingress_advance,
  output logic         ingress_valid,
  output logic [15:0]  ingress_coverage,
  output logic [5:0]   ingress_slot,
  output logic [5:0]   ingress_tag,
  output logic [1:0]   ingress_setups,
  output logic [95:0]  ingress_origin   // {w, j, i}
);

  localparam int RecordWidth = 16 + 6 + 6 + 2 + 96;

  // INCOMING QUAD
  logic                   transfer;
  logic                   incoming;
  logic [1:0]             incoming_setups;
  logic [RecordWidth-1:0] incoming_record;

  assign transfer = q_valid & q_ready;
  assign incoming = transfer & (|q_data[15:0]);
  assign incoming_setups = setups_accepted + 2'(setup_accept);
  assign incoming_record = {q_data[127:32], incoming_setups, q_data[27:22], q_data[21:16], q_data[15:0]};


  // CONTROL
  logic skid_valid;
  logic skid_valid_next;
  logic ingress_free;
  logic ingress_valid_next;
  logic ready_next;
  logic ready_last;
  logic ingress_gate_enable;

  assign ingress_free = !ingress_valid || ingress_advance;
  assign skid_valid_next = skid_valid ? !ingress_free : (incoming && !ingress_free);
  assign ingress_valid_next = (ingress_valid && !ingress_advance)
                            || (ingress_free && (skid_valid || incoming));
  assign ready_next = config_valid && !hold_quads && !skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_ready <= 1'b0;
      ready_last <= 1'b0;
      skid_valid <= 1'b0;
      ingress_valid <= 1'b0;
      ingress_gate_enable <= 1'b0;
    end else begin
      q_ready <= ready_next;
      ready_last <= q_ready;
      skid_valid <= skid_valid_next;
      ingress_valid <= ingress_valid_next;
      ingress_gate_enable <= ready_next || skid_valid_next;
    end
  end

  // The waiting count of the queue sees an accepted quad one cycle late.
  // That is early enough, because a setup accepted after the quad cannot
  // be written before the edge after next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_accept <= 1'b0;
    end else begin
      quad_accept <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    quad_accept_setups <= incoming_setups;
  end

  assign quads_stopped = !q_ready && !ready_last && !skid_valid;

  // SKID REGISTER
  // The skid loads on every edge at which q_ready is high; only skid_valid
  // says whether the copy is kept.
  logic                   skid_clk;
  logic [RecordWidth-1:0] skid_record;

  siu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (q_ready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_record <= incoming_record;
  end

  // INGRESS REGISTER
  logic                   ingress_clk;
  logic [RecordWidth-1:0] ingress_record;

  siu_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    if (ingress_free) begin
      ingress_record <= skid_valid ? skid_record : incoming_record;
    end
  end

  assign ingress_coverage = ingress_record[15:0];
  assign ingress_slot = ingress_record[21:16];
  assign ingress_tag = ingress_record[27:22];
  assign ingress_setups = ingress_record[29:28];
  assign ingress_origin = ingress_record[125:30];

endmodule
