// Result return of one lane: pop requests, return register and return FIFO.
module siu_return_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issued,         // a sample enters the transport register at this edge
  output logic        res_pop,
  input  logic        res_valid,
  input  logic        res_end,
  input  logic        res_last,
  input  logic [5:0]  res_tag,
  input  logic [1:0]  res_pixel,
  input  logic [1:0]  res_sample,
  input  logic [31:0] res_i,
  input  logic [31:0] res_j,

  output logic        result_return,  // one result credit back
  output logic        head_valid,
  output logic        head_end,
  output logic [74:0] head_sample,    // {last, tag, pixel, sample, i, j}
  input  logic        head_pop
);

  localparam int Depth = 8;
  localparam int PointerWidth = 3;
  localparam int CountWidth = 4;
  localparam int EntryWidth = 76;

  // POP REQUESTS
  // reserved counts requests in flight, the return register and the FIFO,
  // so a request is sent only when its result has a FIFO entry waiting.
  logic [5:0]            unrequested;
  logic [CountWidth-1:0] reserved;
  logic [CountWidth-1:0] outstanding;
  logic                  pop_next;
  logic [CountWidth-1:0] outstanding_next;
  logic                  return_gate_enable;

  assign pop_next = (unrequested != 6'd0) && (reserved != CountWidth'(Depth));
  assign outstanding_next = outstanding + CountWidth'(pop_next) - CountWidth'(res_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_pop <= 1'b0;
      unrequested <= '0;
      reserved <= '0;
      outstanding <= '0;
      return_gate_enable <= 1'b0;
    end else begin
      res_pop <= pop_next;
      unrequested <= unrequested + 6'(issued) - 6'(pop_next);
      reserved <= reserved + CountWidth'(pop_next) - CountWidth'(head_pop);
      outstanding <= outstanding_next;
      return_gate_enable <= (outstanding_next != '0);
    end
  end

  // RETURN REGISTER
  logic                  return_valid;
  logic [EntryWidth-1:0] return_entry;
  logic                  return_clk;

  siu_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_entry <= {res_end, res_last, res_tag, res_pixel, res_sample, res_i, res_j};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= res_valid;
    end
  end

  assign result_return = return_valid;

  // FIFO CONTROL
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0]   count;
  logic [PointerWidth-1:0] write_pointer_next;
  logic [Depth-1:0]        entry_enable;

  assign write_pointer_next = write_pointer + PointerWidth'(return_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      entry_enable <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer + PointerWidth'(head_pop);
      count <= count + CountWidth'(return_valid) - CountWidth'(head_pop);
      for (int e = 0; e < Depth; e++) begin
        entry_enable[e] <= res_valid && (write_pointer_next == PointerWidth'(e));
      end
    end
  end

  // FIFO ENTRIES
  logic [EntryWidth-1:0] entry [Depth];

  for (genvar e = 0; e < Depth; e++) begin : g_entry
    logic entry_clk;

    siu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [EntryWidth-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= return_entry;
    end

    assign entry[e] = stored;
  end

  assign head_valid = (count != '0);
  assign head_end = entry[read_pointer][75];
  assign head_sample = entry[read_pointer][74:0];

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
      assert (reserved <= CountWidth'(Depth));
      assert (count <= CountWidth'(Depth));
      assert (!(head_pop && count == '0));
      assert (!(res_valid && outstanding == '0));
    end
  end
`endif

endmodule
