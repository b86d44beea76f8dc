module siu_top_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 300;
  localparam int SAMPLES = 16;
  localparam int DRAIN_CYCLES = 80;
  localparam int REPORT_LIMIT = 10;
  localparam real TIMEOUT_NS = 3000.0;
  localparam logic [5:0] SLOT = 6'd5;
  localparam logic [5:0] TAG = 6'd9;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [159:0] q_data = '0;
  logic         s_valid = 1'b0;
  logic         s_ready;
  logic [223:0] s_data = '0;
  logic         o_valid;
  logic         o_ready = 1'b1;
  logic [303:0] o_data;
  logic         ahb_hsel = 1'b0;
  logic [4:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  siu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_data        (q_data),
    .s_valid       (s_valid),
    .s_ready       (s_ready),
    .s_data        (s_data),
    .o_valid       (o_valid),
    .o_ready       (o_ready),
    .o_data        (o_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The high phase of clk is 1 ps shorter than the low phase because 941 ps
  // does not split into whole picoseconds. hclk starts 0.3 ns late to keep
  // its edges away from those of clk.
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #0.300;
    forever begin
      #0.938 hclk = 1'b1;
      #0.938 hclk = 1'b0;
    end
  end

  // CHECKS
  logic  core_checking = 1'b0;
  logic  fabric_checking = 1'b0;
  int    unknown_count = 0;
  int    core_cycles = 0;
  int    fabric_cycles = 0;
  int    reads = 0;
  int    samples_out = 0;
  string phase = "reset";

  function automatic void check_known(input string name, input logic unknown);
    if (unknown) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("%0.3f ns (%s): %s is unknown", $realtime, phase, name);
      end
    end
  endfunction

  // Icarus 13 returns 1 from $isunknown(o_data[76*k+75]) even for a known
  // bit. The valid bits are therefore gathered with constant selects first.
  logic [3:0] lane_valid;

  assign lane_valid = {o_data[303], o_data[227], o_data[151], o_data[75]};

  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      check_known("q_ready", $isunknown(q_ready));
      check_known("s_ready", $isunknown(s_ready));
      check_known("o_valid", $isunknown(o_valid));
      for (int k = 0; k < 4; k++) begin
        check_known($sformatf("o_data lane %0d valid", k), $isunknown(lane_valid[k]));
      end
      if (o_valid === 1'b1 && o_ready === 1'b1) begin
        for (int k = 0; k < 4; k++) begin
          samples_out += int'(lane_valid[k] === 1'b1);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      fabric_cycles++;
      check_known("ahb_hreadyout", $isunknown(ahb_hreadyout));
      check_known("ahb_hresp", $isunknown(ahb_hresp));
    end
  end

  function automatic void finish_check(input string stop_reason);
    string summary;

    summary = $sformatf("%0d unknown in %0d clk and %0d hclk cycles, %0d reads, %0d of %0d samples out%s",
                        unknown_count, core_cycles, fabric_cycles, reads, samples_out, SAMPLES,
                        stop_reason);
    if (unknown_count == 0 && samples_out == SAMPLES && stop_reason == "") begin
      $display("siu_top xcheck: PASS, %s", summary);
      $finish;
    end else begin
      $display("siu_top xcheck: FAIL, %s", summary);
      $fatal(1, "siu_top xcheck failed");
    end
  endfunction

  // AHB READ
  // Read data is checked in the middle of the data phase.
  task automatic ahb_read(input logic [4:0] address);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= address;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(negedge hclk);
    check_known($sformatf("ahb_hrdata of a read at 0x%02h", address), $isunknown(ahb_hrdata));
    reads++;
  endtask

  // HANDSHAKES
  // Ready comes from a flop. Ready high at a falling edge therefore means
  // that the transfer happens at the next rising edge.
  task automatic send_setup(input logic [223:0] packet);
    @(posedge clk);
    s_valid <= 1'b1;
    s_data <= packet;
    do @(negedge clk); while (s_ready !== 1'b1);
    @(posedge clk);
    s_valid <= 1'b0;
  endtask

  task automatic send_quad(input logic [159:0] packet);
    @(posedge clk);
    q_valid <= 1'b1;
    q_data <= packet;
    do @(negedge clk); while (q_ready !== 1'b1);
    @(posedge clk);
    q_valid <= 1'b0;
  endtask

  // RESETS
  // rst_n is released away from a clk edge because it is asynchronous.
  // hresetn is released just after an hclk edge, as AHB-Lite requires.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.200;
    rst_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    fabric_checking <= 1'b1;
  end

  // STIMULUS
  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    phase = "quiet";
    repeat (QUIET_CYCLES) @(posedge clk);

    // Register reads, unmapped and write-only offsets included
    phase = "reads";
    for (int offset = 0; offset < 32; offset += 4) begin
      ahb_read(5'(offset));
    end

    // Setup packet, then a fully covered quad of its primitive
    phase = "traffic";
    send_setup({32'h0000_0000, 32'h3C80_0000, 32'h3C80_0000, 32'h0000_0000,
                32'h0000_0000, 32'h3C80_0000, 26'd0, SLOT});
    send_quad({32'd0, 32'h3F80_0000, 32'h3E00_0000, 32'h3E80_0000, 4'd0, TAG, SLOT, 16'hFFFF});

    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    finish_check("");
  end

  initial begin
    #(TIMEOUT_NS);
    finish_check($sformatf(", stopped by the %0.0f ns timeout in phase %s", TIMEOUT_NS, phase));
  end

endmodule
