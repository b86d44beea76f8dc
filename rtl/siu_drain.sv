// Output beat assembly from the four return FIFOs, with output and skid registers.
module siu_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_end,
  input  logic [74:0]  head_sample [4],
  output logic [3:0]   head_pop,

  output logic         o_valid,
  input  logic         o_ready,
  output logic [303:0] o_data
);

  // BEAT
  // Output lane i takes the head of lane (drain_sequence + i) mod 4, up to
  // and including the first head that ends an issue beat.
  logic [1:0]   drain_sequence;
  logic         complete;
  logic [2:0]   beat_size;
  logic [303:0] beat;

  always_comb begin
    logic run;

    run = 1'b1;
    complete = 1'b0;
    beat_size = 3'd0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] lane;

      lane = drain_sequence + 2'(i);
      run = run && head_valid[lane];
      if (run && head_end[lane] && !complete) begin
        complete = 1'b1;
        beat_size = 3'(i + 1);
      end
    end

    for (int i = 0; i < 4; i++) begin
      logic [1:0] lane;

      lane = drain_sequence + 2'(i);
      beat[76*i +: 76] = {3'(i) < beat_size, head_sample[lane]};
    end
  end

  // OUTPUT CONTROL
  // The output register and its skid register form a two-entry ring. A beat
  // is pushed while the ring is not full at the start of the cycle, which
  // keeps o_ready away from the return FIFOs and still runs at full rate.
  logic       push;
  logic       transfer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_select;
  logic       write_select_next;
  logic       read_select;
  logic [1:0] entry_enable;

  assign push = complete && (count != 2'd2);
  assign transfer = o_valid && o_ready;
  assign count_next = count + 2'(push) - 2'(transfer);
  assign write_select_next = write_select ^ push;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] position;

      position = 2'(k) - drain_sequence;
      head_pop[k] = push && ({1'b0, position} < beat_size);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_sequence <= '0;
      count <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      o_valid <= 1'b0;
      entry_enable <= 2'b01;
    end else begin
      if (push) begin
        drain_sequence <= drain_sequence + beat_size[1:0];
      end
      count <= count_next;
      write_select <= write_select_next;
      read_select <= read_select ^ transfer;
      o_valid <= (count_next != 2'd0);
      entry_enable[0] <= (count_next != 2'd2) && !write_select_next;
      entry_enable[1] <= (count_next != 2'd2) && write_select_next;
    end
  end

  // OUTPUT AND SKID REGISTERS
  logic [303:0] entry [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    siu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [303:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= beat;
    end

    assign entry[e] = stored;
  end

  assign o_data = read_select ? entry[1] : entry[0];

endmodule
