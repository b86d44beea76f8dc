// Compaction window: picks the next covered samples and loads the crossbar registers.
module siu_compact #(
  parameter int WINDOW_QUADS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         prefetch_valid,
  input  logic [5:0]   prefetch_slot,
  input  logic [5:0]   prefetch_tag,
  input  logic [1:0]   prefetch_setups,
  input  logic [95:0]  prefetch_origin,
  input  logic [63:0]  prefetch_order,
  input  logic [4:0]   prefetch_total,
  output logic         window_take,
  input  logic         queue_active,
  input  logic [3:0]   setups_waiting,

  input  logic         setup_valid,
  input  logic [5:0]   setup_slot,
  input  logic [191:0] setup_data,
  output logic         setup_pop,

  input  logic [3:0]   result_return,

  output logic [3:0]   cross_valid,
  output logic [3:0]   cross_end,
  output logic [3:0]   cross_last,
  output logic [5:0]   cross_tag [4],
  output logic [1:0]   cross_pixel [4],
  output logic [1:0]   cross_sample [4],
  output logic [5:0]   cross_slot [4],
  output logic [95:0]  cross_origin [4],

  output logic         cross_grd_valid,
  output logic [5:0]   cross_grd_slot,
  output logic [191:0] cross_grd_data,

  output logic         window_empty,
  output logic         credits_full
);

  localparam int W = WINDOW_QUADS;
  localparam int Credits = 32;

  // WINDOW STATE
  logic        entry_valid [W];
  logic [1:0]  entry_setups [W];
  logic [5:0]  entry_slot [W];
  logic [5:0]  entry_tag [W];
  logic [95:0] entry_origin [W];
  logic [63:0] entry_order [W];      // next sample first
  logic [15:0] entry_left [W];       // bit n: more than n samples left

  logic [1:0]  written;              // setup writes issued, modulo 4
  logic [1:0]  sequence_number;      // samples issued, modulo 4
  logic        credit_ok;
  logic [5:0]  credit [4];
  logic [5:0]  lane_slot [4];
  logic [3:0]  lane_slot_valid;
  logic        window_gate_enable;

  // ELIGIBILITY
  // Counts are kept as thermometers (entry_left bit n: more than n samples
  // left) so that the pick is a few levels of AND-OR from flops.
  logic       unfenced [W];           // every setup accepted before the quad is written
  logic       eligible [W];
  logic [3:0] avail [W];              // bit i: the entry offers more than i samples

  always_comb begin
    logic run;

    run = 1'b1;
    for (int w = 0; w < W; w++) begin
      unfenced[w] = run && entry_valid[w] && (entry_setups[w] == written);
      run = unfenced[w];
      eligible[w] = unfenced[w] && credit_ok;
      avail[w] = eligible[w] ? entry_left[w][3:0] : 4'd0;
    end
  end

  // BEAT POSITIONS
  // offset[w][i][o]: beat position i takes sample o of entry w's remaining
  // order. start[w][j]: entry w starts at beat position j.
  logic [3:0] start [W];
  logic [3:0] offset [W][4];
  logic [3:0] taken [W];              // bit o: sample o of the entry is in the beat
  logic [3:0] occupied;               // bit i: beat position i holds a sample

  always_comb begin
    logic [3:0] filled;

    filled = 4'd0;
    for (int w = 0; w < W; w++) begin
      start[w][0] = !filled[0];
      for (int j = 1; j < 4; j++) begin
        start[w][j] = filled[j-1] && !filled[j];
      end

      taken[w] = 4'd0;
      for (int i = 0; i < 4; i++) begin
        offset[w][i] = 4'd0;
        for (int o = 0; o <= i; o++) begin
          offset[w][i][o] = start[w][i-o] && avail[w][o];
          taken[w][o] = taken[w][o] || offset[w][i][o];
        end
        filled[i] = filled[i] || (|offset[w][i]);
      end
    end
    occupied = filled;
  end

  // LANE SELECTION
  // Beat position i goes to lane (sequence_number + i) mod 4.
  logic [3:0]  lane_valid;
  logic [3:0]  lane_end;
  logic [3:0]  lane_last;
  logic [5:0]  lane_tag [4];
  logic [3:0]  lane_index [4];
  logic [5:0]  lane_source_slot [4];
  logic [95:0] lane_origin [4];
  logic [3:0]  lane_read;
  logic        mismatch [4][W];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < W; w++) begin
        mismatch[k][w] = !lane_slot_valid[k] || (entry_slot[w] != lane_slot[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] rotate;
      logic       from [W];
      logic [3:0] select [W];

      for (int i = 0; i < 4; i++) begin
        rotate[i] = (sequence_number == 2'(k - i));
      end

      lane_valid[k] = |(rotate & occupied);
      lane_end[k] = |(rotate & occupied & ~{1'b0, occupied[3:1]});
      lane_last[k] = 1'b0;
      lane_index[k] = '0;
      lane_read[k] = 1'b0;

      // A lane takes the quad fields of the first entry unless a later entry
      // supplies its sample. They are not cleared for an idle lane, because
      // cross_valid qualifies them, and clearing them put the pick in front
      // of all 108 bits of every crossbar register.
      lane_tag[k] = entry_tag[0];
      lane_source_slot[k] = entry_slot[0];
      lane_origin[k] = entry_origin[0];
      for (int w = 0; w < W; w++) begin
        for (int o = 0; o < 4; o++) begin
          select[w][o] = 1'b0;
          for (int i = o; i < 4; i++) begin
            select[w][o] = select[w][o] || (rotate[i] && offset[w][i][o]);
          end
          lane_index[k] = lane_index[k] | ({4{select[w][o]}} & entry_order[w][4*o +: 4]);
          lane_last[k] = lane_last[k] || (select[w][o] && !entry_left[w][o+1]);
        end
        from[w] = |select[w];
        if (w > 0 && from[w]) begin
          lane_tag[k] = entry_tag[w];
          lane_source_slot[k] = entry_slot[w];
          lane_origin[k] = entry_origin[w];
        end
        lane_read[k] = lane_read[k] || (from[w] && mismatch[k][w]);
      end
    end
  end

  // WINDOW UPDATE
  logic [15:0] updated_left [W];
  logic [63:0] updated_order [W];
  logic        finished [W];
  logic [1:0]  retire;
  logic [1:0]  valid_count;
  logic [1:0]  kept_count;
  logic [15:0] prefetch_left;
  logic        next_valid [W];
  logic [1:0]  next_setups [W];
  logic [5:0]  next_slot [W];
  logic [5:0]  next_tag [W];
  logic [95:0] next_origin [W];
  logic [63:0] next_order [W];
  logic [15:0] next_left [W];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      prefetch_left[n] = (prefetch_total > 5'(n));
    end
  end

  always_comb begin
    logic run;

    run = 1'b1;
    retire = 2'd0;
    valid_count = 2'd0;
    for (int w = 0; w < W; w++) begin
      if (taken[w][3]) begin
        updated_left[w] = entry_left[w] >> 4;
        updated_order[w] = entry_order[w] >> 16;
      end else if (taken[w][2]) begin
        updated_left[w] = entry_left[w] >> 3;
        updated_order[w] = entry_order[w] >> 12;
      end else if (taken[w][1]) begin
        updated_left[w] = entry_left[w] >> 2;
        updated_order[w] = entry_order[w] >> 8;
      end else if (taken[w][0]) begin
        updated_left[w] = entry_left[w] >> 1;
        updated_order[w] = entry_order[w] >> 4;
      end else begin
        updated_left[w] = entry_left[w];
        updated_order[w] = entry_order[w];
      end
      // The first entry always starts the beat, so it finishes exactly when
      // four or fewer samples are left. Taking that from the count keeps the
      // window update, with its 110-bit load select, off the pick.
      if (w == 0) begin
        finished[w] = eligible[w] && !entry_left[w][4];
      end else begin
        finished[w] = eligible[w] && !updated_left[w][0];
      end
      run = run && finished[w];
      retire = retire + 2'(run);
      valid_count = valid_count + 2'(entry_valid[w]);
    end
    kept_count = valid_count - retire;
    window_take = prefetch_valid && ({1'b0, kept_count} < 3'(W));

    for (int j = 0; j < W; j++) begin
      next_valid[j] = 1'b0;
      next_setups[j] = prefetch_setups;
      next_slot[j] = prefetch_slot;
      next_tag[j] = prefetch_tag;
      next_origin[j] = prefetch_origin;
      next_order[j] = prefetch_order;
      next_left[j] = prefetch_left;
      if (2'(j) < kept_count) begin
        for (int r = 0; r + j < W; r++) begin
          if (retire == 2'(r)) begin
            next_valid[j] = 1'b1;
            next_setups[j] = entry_setups[j + r];
            next_slot[j] = entry_slot[j + r];
            next_tag[j] = entry_tag[j + r];
            next_origin[j] = entry_origin[j + r];
            next_order[j] = updated_order[j + r];
            next_left[j] = updated_left[j + r];
          end
        end
      end else if (2'(j) == kept_count) begin
        next_valid[j] = prefetch_valid;
      end
    end
  end

  // SETUP WRITE
  // The oldest pending setup goes with this beat when no lane reads its
  // gradient memory and no quad accepted before the setup has samples left
  // after the beat, in the window or behind it.
  logic eligible_done;
  logic write_ok;

  always_comb begin
    eligible_done = 1'b1;
    for (int w = 0; w < W; w++) begin
      if (unfenced[w] && !finished[w]) begin
        eligible_done = 1'b0;
      end
    end
  end

  assign write_ok = setup_valid && !setups_waiting[written] && eligible_done && !(|lane_read);
  assign setup_pop = write_ok;

  // WINDOW AND CROSSBAR REGISTERS
  // Both are clocked through a gate whose enable is a flop set whenever the
  // window or the queue holds a quad, so the pick only reaches D pins.
  logic gated_clk;

  siu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int w = 0; w < W; w++) begin
      entry_setups[w] <= next_setups[w];
      entry_slot[w] <= next_slot[w];
      entry_tag[w] <= next_tag[w];
      entry_origin[w] <= next_origin[w];
      entry_order[w] <= next_order[w];
      entry_left[w] <= next_left[w];
    end
    for (int k = 0; k < 4; k++) begin
      cross_end[k] <= lane_end[k];
      cross_last[k] <= lane_last[k];
      cross_tag[k] <= lane_tag[k];
      cross_pixel[k] <= lane_index[k][3:2];
      cross_sample[k] <= lane_index[k][1:0];
      cross_slot[k] <= lane_source_slot[k];
      cross_origin[k] <= lane_origin[k];
    end
  end

  // CONTROL
  logic any_valid;

  always_comb begin
    any_valid = 1'b0;
    for (int w = 0; w < W; w++) begin
      any_valid = any_valid || entry_valid[w];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < W; w++) begin
        entry_valid[w] <= 1'b0;
      end
      cross_valid <= '0;
      cross_grd_valid <= 1'b0;
      written <= '0;
      sequence_number <= '0;
      window_gate_enable <= 1'b0;
    end else begin
      for (int w = 0; w < W; w++) begin
        entry_valid[w] <= next_valid[w];
      end
      cross_valid <= lane_valid;
      cross_grd_valid <= write_ok;
      written <= written + 2'(write_ok);
      sequence_number <= sequence_number + 2'(occupied[0]) + 2'(occupied[1])
                                         + 2'(occupied[2]) + 2'(occupied[3]);
      window_gate_enable <= any_valid || queue_active;
    end
  end

  assign window_empty = !any_valid;

  // LANE SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_slot_valid <= '0;
    end else begin
      lane_slot_valid <= lane_slot_valid | lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (lane_valid[k]) begin
        lane_slot[k] <= lane_source_slot[k];
      end
    end
  end

  // CREDITS
  // credit_ok is registered from the count before this cycle's issue, so it
  // asks for two credits where one would do; the pick never waits on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= 6'(Credits);
      end
    end else begin
      credit_ok <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit[k] - 6'(lane_valid[k]) + 6'(result_return[k]);
        if (credit[k] + 6'(result_return[k]) < 6'd2) begin
          credit_ok <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (credit[k] != 6'(Credits)) begin
        credits_full = 1'b0;
      end
    end
  end

  // SETUP WRITE REGISTER
  logic grd_clk;

  siu_clock_gate u_grd_gate (
    .clk         (clk),
    .enable      (setup_valid),
    .test_enable (scan_en),
    .gated_clk   (grd_clk)
  );

  always_ff @(posedge grd_clk) begin
    cross_grd_slot <= setup_slot;
    cross_grd_data <= setup_data;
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
      for (int k = 0; k < 4; k++) begin
        assert (!(lane_valid[k] && credit[k] == 6'd0));
        assert (credit[k] <= 6'(Credits));
      end
    end
  end
`endif

endmodule
