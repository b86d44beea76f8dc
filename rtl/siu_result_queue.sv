// Result buffer of the lane with its bypass, pending-pop count and output register.
module siu_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid_next,  // valid of the stage before the input, one cycle ahead
  input  logic        in_valid,
  input  logic [75:0] in_data,
  input  logic        pop,
  output logic        out_valid,
  output logic [75:0] out_data
);

  // Order of the queue, oldest first: head register, RAM read data, RAM entries, input.
  // An input that finds the queue empty and a request outstanding goes straight to the
  // output register, so the head register adds no latency.

  // STATE
  logic        head_valid;
  logic [75:0] head_data;
  logic        fetched;                  // RAM read data holds the entry after the head
  logic [5:0]  stored;                   // entries in the RAM, 0 to 32
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  pending;                  // requests not yet answered, 0 to 32
  logic [75:0] fetched_data;

  // MOVES
  logic requested;
  logic ram_empty;
  logic send_head;
  logic send_input;
  logic send;
  logic head_free;
  logic take_fetched;
  logic take_input;
  logic write;
  logic read;
  logic head_valid_next;
  logic fetched_next;

  assign requested = pending != 6'd0 || pop;
  assign ram_empty = stored == 6'd0;
  assign send_head = head_valid && requested;
  assign send_input = !head_valid && !fetched && ram_empty && in_valid && requested;
  assign send = send_head || send_input;
  assign head_free = !head_valid || send_head;
  assign take_fetched = head_free && fetched;
  assign take_input = head_free && !fetched && ram_empty && in_valid && !send_input;
  assign write = in_valid && !send_input && !take_input;
  assign read = !ram_empty && (!fetched || take_fetched);
  assign head_valid_next = take_fetched || take_input || (head_valid && !send_head);
  assign fetched_next = read || (fetched && !take_fetched);

  // RESULT MEMORY
  siu_result_ram u_ram (
    .clk           (clk),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (in_data),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (fetched_data)
  );

  // CONTROL
  // The two clock-gate enables are registered copies of the conditions under which the
  // head and output registers can load: input or fetched data, and head or input data.
  logic head_enable;
  logic output_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      fetched <= 1'b0;
      stored <= 6'd0;
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      pending <= 6'd0;
      out_valid <= 1'b0;
      head_enable <= 1'b0;
      output_enable <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      fetched <= fetched_next;
      stored <= stored + {5'd0, write} - {5'd0, read};
      write_pointer <= write_pointer + {4'd0, write};
      read_pointer <= read_pointer + {4'd0, read};
      pending <= pending + {5'd0, pop} - {5'd0, send};
      out_valid <= send;
      head_enable <= in_valid_next || fetched_next;
      output_enable <= in_valid_next || head_valid_next;
    end
  end

  // HEAD REGISTER
  logic head_clk;

  siu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (take_fetched) begin
      head_data <= fetched_data;
    end else if (take_input) begin
      head_data <= in_data;
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  siu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= head_valid ? head_data : in_data;
  end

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
      assert (!(write && stored == 6'd32));
      assert (!(pop && !send && pending == 6'd32));
    end
  end
`endif

endmodule
