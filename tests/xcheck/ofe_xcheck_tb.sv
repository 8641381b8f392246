// Unknown control outputs after reset

module ofe_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int OUTPUTS = 11;

  // DUT ports
  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        ready = 1'b0;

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
  wire  [15:0] scan_out;

  ofe dut (
    .clk           (clk),
    .axil_clk      (axil_clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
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
    .m_flow_tready (ready),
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
    .s_axil_bready (ready),
    .s_axil_araddr (8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (ready),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks: axil_clk at half the rate of clk, rising edges aligned
  initial begin
    forever begin
      #5ns;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #5ns;
      clk = 1'b0;
    end
  end

  // Control outputs, each widened to five bits
  logic [4:0] values [OUTPUTS];
  string names [OUTPUTS] = '{"s_cur_tready", "s_prv_tready", "m_flow_tvalid", "m_flow_tlast", "m_flow_tuser",
                             "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"};
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  always_comb begin
    values[0] = {4'd0, s_cur_tready};
    values[1] = {4'd0, s_prv_tready};
    values[2] = {4'd0, m_flow_tvalid};
    values[3] = {4'd0, m_flow_tlast};
    values[4] = m_flow_tuser;
    values[5] = {4'd0, s_axil_awready};
    values[6] = {4'd0, s_axil_wready};
    values[7] = {4'd0, s_axil_bvalid};
    values[8] = {4'd0, s_axil_arready};
    values[9] = {4'd0, s_axil_rvalid};
    values[10] = {4'd0, irq};
  end

  // Check every output once a clk cycle, between the edges
  task automatic check_outputs(int cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown_cycles[index] == 0) begin
          first_unknown[index] = cycle;
          $display("xcheck: %s is %b in cycle %0d", names[index], values[index], cycle);
        end
        unknown_cycles[index]++;
      end
    end
  endtask

  initial begin
    int failures;
    int last_cycle;

    foreach (unknown_cycles[index]) unknown_cycles[index] = 0;
    last_cycle = RESET_CYCLES + SYNC_CYCLES + 2 * IDLE_CYCLES - 1;

    // Hold both resets with both clocks running until they have reached the registers
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("xcheck: both resets low, checking cycles %0d to %0d", SETTLE_CYCLES, last_cycle);

    for (int cycle = SETTLE_CYCLES; cycle <= last_cycle; cycle++) begin

      // Release both resets between edges, and later raise every ready input
      if (cycle == RESET_CYCLES) begin
        #2ns;
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        $display("xcheck: both resets released in cycle %0d, after %0d clk and %0d axil_clk cycles", cycle, RESET_CYCLES, RESET_CYCLES / 2);
        $display("xcheck: idle with the ready inputs low, both synchronized resets end by cycle %0d", cycle + SYNC_CYCLES);
      end
      if (cycle == RESET_CYCLES + SYNC_CYCLES + IDLE_CYCLES) begin
        #2ns;
        ready = 1'b1;
        $display("xcheck: idle with the ready inputs high from cycle %0d", cycle);
      end

      @(negedge clk);
      check_outputs(cycle);
      @(posedge clk);
    end

    // Report each output
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("xcheck: %-15s unknown in %0d cycles, first in cycle %0d", names[index], unknown_cycles[index], first_unknown[index]);
        failures++;
      end else begin
        $display("xcheck: %-15s defined in every cycle checked", names[index]);
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule
