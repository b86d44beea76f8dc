// Quad queue: sample order, 64-entry register-file queue and prefetch register.
module siu_quad_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ingress_valid,
  input  logic [15:0]  ingress_coverage,
  input  logic [5:0]   ingress_slot,
  input  logic [5:0]   ingress_tag,
  input  logic [1:0]   ingress_setups,
  input  logic [95:0]  ingress_origin,
  output logic         ingress_advance,

  input  logic         quad_accept,
  input  logic [1:0]   quad_accept_setups,
  output logic [3:0]   setups_waiting,   // bit r: a quad with setup count r waits behind the window

  output logic         prefetch_valid,
  output logic [5:0]   prefetch_slot,
  output logic [5:0]   prefetch_tag,
  output logic [1:0]   prefetch_setups,
  output logic [95:0]  prefetch_origin,
  output logic [63:0]  prefetch_order,
  output logic [4:0]   prefetch_total,
  input  logic         window_take,

  output logic         queue_idle,       // queue, register-file output and prefetch empty
  output logic         queue_active      // a quad may reach the prefetch register this cycle
);

  localparam int Depth = 64;
  localparam int RecordWidth = 6 + 6 + 2 + 96 + 64 + 5;

  // SAMPLE ORDER
  logic [63:0] ingress_order;
  logic [14:0] ingress_pixel_base;
  logic [4:0]  ingress_total;

  siu_sample_order u_sample_order (
    .coverage   (ingress_coverage),
    .order      (ingress_order),
    .pixel_base (ingress_pixel_base),
    .total      (ingress_total)
  );

  logic [RecordWidth-1:0] ingress_record;

  assign ingress_record = {ingress_total, ingress_order, ingress_origin, ingress_setups, ingress_tag, ingress_slot};

  // REGISTER FILE LAYOUT
  // One origin in each of the first three files, with the small fields
  // beside them, then the sample order, then the counts. Unused bits are
  // written as zero with their mask bits low.
  logic [319:0] write_data;
  logic [319:0] write_mask;

  assign write_data = {44'd0, ingress_pixel_base, ingress_total,
                       ingress_order,
                       32'd0, ingress_origin[95:64],
                       30'd0, ingress_setups, ingress_origin[63:32],
                       20'd0, ingress_tag, ingress_slot, ingress_origin[31:0]};
  assign write_mask = {44'd0, {20{1'b1}},
                       {64{1'b1}},
                       32'd0, {32{1'b1}},
                       30'd0, {34{1'b1}},
                       20'd0, {44{1'b1}}};

  // QUEUE CONTROL
  // Every decision here comes from flops, so neither the register-file pins
  // nor the ingress register depend on the compaction pick.
  logic [6:0] count;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       output_valid;           // register-file output holds an unread quad
  logic [1:0] prefetch_count;
  logic       bypass;
  logic       queue_write;
  logic       queue_read;

  assign bypass = ingress_valid && (count == 7'd0) && !output_valid && (prefetch_count != 2'd2);
  assign queue_write = ingress_valid && !bypass && (count != 7'(Depth));
  assign ingress_advance = bypass || queue_write;
  assign queue_read = (count != 7'd0) && (!output_valid || prefetch_count != 2'd2);

  // REGISTER FILES
  // verilator lint_off UNUSEDSIGNAL
  logic [319:0]           read_data;      // pixel bases are stored but not read back
  // verilator lint_on UNUSEDSIGNAL
  logic [RecordWidth-1:0] read_record;

  siu_queue_ram u_queue_ram (
    .clk           (clk),
    .write_enable  (queue_write),
    .write_address (write_pointer),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (queue_read),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  assign read_record = {read_data[260:256], read_data[255:192], read_data[159:128], read_data[95:64],
                        read_data[31:0], read_data[97:96], read_data[43:32]};

  // PREFETCH CONTROL
  logic                   take;
  logic [1:0]             kept;       // prefetch entries left after the window's take
  logic                   output_move;
  logic                   arrive;
  logic [RecordWidth-1:0] arrive_record;

  assign take = window_take && (prefetch_count != 2'd0);
  assign kept = prefetch_count - 2'(take);
  assign output_move = output_valid && (kept != 2'd2);
  assign arrive = bypass || output_move;
  assign arrive_record = bypass ? ingress_record : read_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      output_valid <= 1'b0;
      prefetch_count <= '0;
    end else begin
      count <= count + 7'(queue_write) - 7'(queue_read);
      write_pointer <= write_pointer + 6'(queue_write);
      read_pointer <= read_pointer + 6'(queue_read);
      output_valid <= queue_read || (output_valid && !output_move);
      prefetch_count <= kept + 2'(arrive);
    end
  end

  // PREFETCH REGISTER
  // Two entries, so that a read can be started while both the register-file
  // output and the head are full and the window still refills every cycle.
  logic                   prefetch_clk;
  logic [RecordWidth-1:0] prefetch_head;
  logic [RecordWidth-1:0] prefetch_next;

  siu_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (queue_active),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (kept == 2'd0) begin
      prefetch_head <= arrive_record;
    end else if (take) begin
      prefetch_head <= prefetch_next;
    end
    if (kept == 2'd1) begin
      prefetch_next <= arrive_record;
    end
  end

  assign prefetch_valid = (prefetch_count != 2'd0);
  assign prefetch_slot = prefetch_head[5:0];
  assign prefetch_tag = prefetch_head[11:6];
  assign prefetch_setups = prefetch_head[13:12];
  assign prefetch_origin = prefetch_head[109:14];
  assign prefetch_order = prefetch_head[173:110];
  assign prefetch_total = prefetch_head[178:174];

  assign queue_active = prefetch_valid || output_valid || ingress_valid;
  assign queue_idle = (count == 7'd0) && !output_valid && !prefetch_valid;

  // WAITING QUADS BY SETUP COUNT
  logic [6:0] waiting [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        waiting[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        waiting[r] <= waiting[r] + 7'(quad_accept && quad_accept_setups == 2'(r))
                                 - 7'(take && prefetch_setups == 2'(r));
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      setups_waiting[r] = (waiting[r] != 7'd0);
    end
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
      assert (count <= 7'(Depth));
      assert (!(queue_read && count == 7'd0));
      assert (!(output_move && bypass));
    end
  end
`endif

endmodule
