// AHB-Lite register slave and the fabric side of the configuration transfer.
module siu_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   ahb_haddr,      // bits 1:0 ignored
  input  logic [1:0]   ahb_htrans,     // bit 0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         snapshot_round,
  output logic [127:0] snapshot_sample_pos,
  output logic         cfg_request,
  input  logic         cfg_acknowledge,
  input  logic         cfg_need
);

  localparam logic [2:0] MODE_INDEX = 3'd0;
  localparam logic [2:0] COMMIT_INDEX = 3'd1;
  localparam logic [2:0] STATUS_INDEX = 3'd2;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [31:0] SAMPLE_POS_RESET = 32'hEAA26E26;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // ADDRESS PHASE
  logic       transfer;
  logic       write_word;
  logic [2:0] word_index;

  assign transfer = hresetn & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign write_word = transfer & ahb_hwrite & (ahb_hsize == SIZE_WORD);
  assign word_index = ahb_haddr[4:2];

  // Write strobes are decoded in the address phase, so that the clock gate
  // enables in the data phase start at flops.
  logic       mode_write;
  logic       commit_write;
  logic [3:0] position_write;

  always_ff @(posedge hclk) begin
    mode_write <= write_word & (word_index == MODE_INDEX);
    commit_write <= write_word & (word_index == COMMIT_INDEX);
    for (int p = 0; p < 4; p++) begin
      position_write[p] <= write_word & (word_index == 3'(4 + p));
    end
  end

  // MODE
  logic mode_round;
  logic round_next;

  assign round_next = mode_write ? ahb_hwdata[0] : mode_round;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mode_round <= 1'b0;
    end else begin
      mode_round <= round_next;
    end
  end

  // SAMPLE_POS
  logic [127:0] sample_pos;
  logic [127:0] position_next;

  for (genvar p = 0; p < 4; p++) begin : g_position
    logic        position_clk;
    logic [31:0] position;

    // The gate also opens during reset, so that the reset value is loaded.
    siu_clock_gate u_position_gate (
      .clk         (hclk),
      .enable      (position_write[p] | !hresetn),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      position <= hresetn ? ahb_hwdata : SAMPLE_POS_RESET;
    end

    assign sample_pos[32*p +: 32] = position;
    assign position_next[32*p +: 32] = position_write[p] ? ahb_hwdata : position;
  end

  // TRANSFER CONTROL
  logic acknowledge_sync;
  logic need_sync;

  siu_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (cfg_acknowledge),
    .sync_out (acknowledge_sync)
  );

  siu_sync u_need_sync (
    .clk      (hclk),
    .async_in (cfg_need),
    .sync_out (need_sync)
  );

  logic start;            // snapshot taken and request raised at the next edge
  logic commit_waiting;   // commit or fabric reset not yet in a snapshot
  logic pending;
  logic commit;
  logic busy;
  logic schedule;
  logic pending_next;

  assign commit = commit_write & ahb_hwdata[0];

  // A transfer lasts until the acknowledge is seen low again. After a fabric
  // reset the core can still raise a late acknowledge up to three clk cycles
  // after the request falls, and the four-cycle minimum of hresetn keeps
  // the next start clear of it.
  assign busy = start | cfg_request | acknowledge_sync;
  assign schedule = !busy & (commit_waiting | commit | need_sync);
  assign pending_next = !hresetn | commit | (pending & (commit_waiting | busy));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start <= 1'b0;
      cfg_request <= 1'b0;
      commit_waiting <= 1'b1;
    end else begin
      start <= schedule;
      cfg_request <= start | (cfg_request & !acknowledge_sync);
      commit_waiting <= (commit_waiting | commit) & !schedule;
    end
  end

  always_ff @(posedge hclk) begin
    pending <= pending_next;
  end

  // SNAPSHOT
  logic snapshot_clk;

  // A reset on the start edge holds the gate shut, so the snapshot only
  // changes together with a rising request.

  siu_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (start & hresetn),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_round <= mode_round;
    snapshot_sample_pos <= sample_pos;
  end

  // READ DATA
  // The read data flop takes the value that the register will hold in the
  // data phase, so a read right behind a write returns the new value.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_index)
      MODE_INDEX:   read_value[0] = round_next;
      STATUS_INDEX: read_value[0] = pending_next;
      3'd4:         read_value = position_next[31:0];
      3'd5:         read_value = position_next[63:32];
      3'd6:         read_value = position_next[95:64];
      3'd7:         read_value = position_next[127:96];
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    ahb_hrdata <= (transfer & !ahb_hwrite) ? read_value : '0;
  end

endmodule
