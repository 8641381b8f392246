// Scan shift testbench

module ofe_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int WALK_BITS = 64;
  localparam int RANDOM_BITS = 256;
  localparam int FLUSH_BITS = 32;
  localparam int PATTERN_BITS = WALK_BITS + RANDOM_BITS + FLUSH_BITS;
  localparam realtime HALF_PERIOD = 20ns;

  // DUT ports
  logic        shift_clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         s_cur_tready;
  wire         s_prv_tready;
  wire  [63:0] m_flow_tdata;
  wire         m_flow_tvalid;
  wire         m_flow_tlast;
  wire  [4:0]  m_flow_tuser;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;

  ofe dut (
    .clk           (shift_clock),
    .axil_clk      (shift_clock),
    .rst_n         (1'b1),
    .axil_rst_n    (1'b1),
    .s_cur_tdata   (64'd0),
    .s_cur_tvalid  (1'b0),
    .s_cur_tready  (s_cur_tready),
    .s_cur_tlast   (1'b0),
    .s_cur_tuser   (1'b0),
    .s_prv_tdata   (64'd0),
    .s_prv_tvalid  (1'b0),
    .s_prv_tready  (s_prv_tready),
    .s_prv_tlast   (1'b0),
    .s_prv_tuser   (1'b0),
    .m_flow_tdata  (m_flow_tdata),
    .m_flow_tvalid (m_flow_tvalid),
    .m_flow_tready (1'b0),
    .m_flow_tlast  (m_flow_tlast),
    .m_flow_tuser  (m_flow_tuser),
    .s_axil_awaddr (8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b0),
    .s_axil_araddr (8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b0),
    .irq           (irq),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Expected chain lengths, from the stitcher
  int length [CHAINS];
  int longest;

  // Streams: a walking one with growing gaps, a pseudo-random part of each chain's own, then zeros
  bit stream [CHAINS][PATTERN_BITS];

  function automatic void build_streams();
    logic [31:0] state;
    int gap;
    int next_one;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < PATTERN_BITS; index++) stream[chain][index] = 1'b0;
      gap = 1;
      next_one = 0;
      for (int index = 0; index < WALK_BITS; index++) begin
        if (index == next_one) begin
          stream[chain][index] = 1'b1;
          gap++;
          next_one = index + gap;
        end
      end
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int index = 0; index < RANDOM_BITS; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][WALK_BITS + index] = state[0];
      end
    end
  endfunction

  // Results per chain
  int errors [CHAINS];
  int unknowns [CHAINS];
  int measured [CHAINS];
  int total_errors;

  initial begin
    string name;
    int shifts;
    int expected_index;

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan: no valid +length%0d given", chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
      unknowns[chain] = 0;
      measured[chain] = -1;
    end
    build_streams();
    shifts = longest + PATTERN_BITS;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles of %0.0f ns", CHAINS, longest, shifts, 2 * HALF_PERIOD / 1ns);

    // Shift every chain at once: drive on the falling edge, compare before the next rising edge
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? stream[chain][cycle] : 1'b0;
      end
      #(HALF_PERIOD);
      shift_clock = 1'b1;
      #(HALF_PERIOD);
      shift_clock = 1'b0;
      #1ps;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && scan_out[chain] === 1'b1) measured[chain] = cycle + 1;
        expected_index = cycle + 1 - length[chain];
        if (expected_index < 0) continue;
        if (expected_index >= PATTERN_BITS) continue;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (unknowns[chain] <= 3) $display("scan: chain %0d gives %b after %0d shifts", chain, scan_out[chain], cycle + 1);
        end else if (scan_out[chain] !== stream[chain][expected_index]) begin
          errors[chain]++;
          if (errors[chain] <= 3) $display("scan: chain %0d gives %b after %0d shifts, expected bit %0d = %b", chain, scan_out[chain], cycle + 1, expected_index, stream[chain][expected_index]);
        end
      end
      if ((cycle + 1) % 500 == 0) $display("scan: %0d shifts done", cycle + 1);
    end

    // Report each chain
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d expected %4d flops, first one after %4d shifts, %0d wrong, %0d unknown",
               chain, length[chain], measured[chain], errors[chain], unknowns[chain]);
      if (measured[chain] != length[chain]) total_errors++;
      total_errors += errors[chain] + unknowns[chain];
    end
    if (total_errors == 0) begin
      $display("scan: %0d bits compared on each chain", PATTERN_BITS);
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1);
  end

endmodule
