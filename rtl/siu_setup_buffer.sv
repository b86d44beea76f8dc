// Setup packet input: registered ready and three pending entries.
module siu_setup_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_valid,
  output logic         s_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [223:0] s_data,          // bits 31:6 reserved
  // verilator lint_on UNUSEDSIGNAL

  input  logic         config_valid,
  output logic         setup_accept,
  output logic [1:0]   setups_accepted, // modulo 4

  output logic         head_valid,
  output logic [5:0]   head_slot,
  output logic [191:0] head_data,
  input  logic         head_pop
);

  // Two buffer entries and the skid entry form one ring. s_ready is computed
  // without the pop of the same cycle, so the compaction pick never reaches
  // the s_ pins.
  localparam int Entries = 3;
  localparam int EntryWidth = 6 + 192;

  // CONTROL
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic [1:0] write_pointer_next;
  logic [1:0] count_after_accept;
  logic       ready_next;
  logic [Entries-1:0] entry_enable;

  assign setup_accept = s_valid & s_ready;
  assign count_after_accept = count + 2'(setup_accept);
  assign ready_next = config_valid && (count_after_accept < 2'(Entries));
  assign write_pointer_next = !setup_accept ? write_pointer
                            : (write_pointer == 2'(Entries - 1)) ? 2'd0 : write_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_ready <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      setups_accepted <= '0;
      entry_enable <= '0;
    end else begin
      s_ready <= ready_next;
      write_pointer <= write_pointer_next;
      if (head_pop) begin
        read_pointer <= (read_pointer == 2'(Entries - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_after_accept - 2'(head_pop);
      setups_accepted <= setups_accepted + 2'(setup_accept);
      for (int e = 0; e < Entries; e++) begin
        entry_enable[e] <= ready_next && (write_pointer_next == 2'(e));
      end
    end
  end

  // ENTRIES
  logic [EntryWidth-1:0] entry [Entries];

  for (genvar e = 0; e < Entries; e++) begin : g_entry
    logic entry_clk;

    siu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [EntryWidth-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {s_data[223:32], s_data[5:0]};
    end

    assign entry[e] = stored;
  end

  // HEAD
  logic [EntryWidth-1:0] head;

  always_comb begin
    head = entry[0];
    for (int e = 1; e < Entries; e++) begin
      if (read_pointer == 2'(e)) begin
        head = entry[e];
      end
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_slot = head[5:0];
  assign head_data = head[EntryWidth-1:6];

  // CHECKS
  // Armed by a reset of at least four cycles. The state before it is
  // arbitrary, and from a random start the retimed reset can pulse shorter.
`ifndef SYNTHESIS
  logic       checking = 1'b0;
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles == 2'd3) begin
      checking <= 1'b1;
    end else begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(head_pop && count == 2'd0));
      assert (!(setup_accept && count == 2'(Entries)));
    end
  end
`endif

endmodule
