// Register block
module ofe_regs (
  input  logic        axil_clk,
  input  logic        reset,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  output logic [10:0] cfg_rows,
  output logic [6:0]  cfg_stripe_cols,
  output logic [3:0]  cfg_stripes,
  output logic [2:0]  cfg_camera,
  output logic [15:0] cfg_threshold,
  output logic        start_toggle,
  output logic        axil_reset,
  input  logic        core_reset,
  input  logic        busy,
  input  logic        done_toggle,
  input  logic        error_toggle,
  input  logic        overrun_toggle,
  input  logic [3:0]  error_info,
  input  logic [23:0] frame_cycles
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] ADDRESS_FRAME_ROWS = 6'h05;
  localparam logic [5:0] ADDRESS_STRIPE_COLS = 6'h06;
  localparam logic [5:0] ADDRESS_STRIPES = 6'h07;
  localparam logic [5:0] ADDRESS_CAMERA = 6'h08;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h09;
  localparam logic [5:0] ADDRESS_FRAME_CYCLES = 6'h0a;
  localparam logic [5:0] ADDRESS_ERROR_INFO = 6'h0b;

  assign axil_reset = reset;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Accept a write one cycle after address and data are both present
  logic write_now;
  logic read_now;

  assign write_now = s_axil_awready;
  assign read_now = s_axil_arready;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_awready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
      s_axil_wready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready && !s_axil_bvalid;
      if (write_now) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // Accept a read the same way
  always_ff @(posedge axil_clk) begin
    if (reset) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
      if (read_now) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Decode the write
  logic [5:0] write_address;
  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_frame_rows;
  logic       write_stripe_cols;
  logic       write_stripes;
  logic       write_camera;
  logic       write_threshold;

  assign write_address = s_axil_awaddr[7:2];
  assign write_ctrl = write_now && write_address == ADDRESS_CTRL;
  assign write_irq_status = write_now && write_address == ADDRESS_IRQ_STATUS;
  assign write_irq_enable = write_now && write_address == ADDRESS_IRQ_ENABLE;
  assign write_frame_rows = write_now && write_address == ADDRESS_FRAME_ROWS;
  assign write_stripe_cols = write_now && write_address == ADDRESS_STRIPE_COLS;
  assign write_stripes = write_now && write_address == ADDRESS_STRIPES;
  assign write_camera = write_now && write_address == ADDRESS_CAMERA;
  assign write_threshold = write_now && write_address == ADDRESS_THRESHOLD;

  // Write the configuration registers byte by byte
  logic [2:0] irq_enable;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      irq_enable <= 3'd0;
      cfg_rows <= 11'd1080;
      cfg_stripe_cols <= 7'd120;
      cfg_stripes <= 4'd4;
      cfg_camera <= 3'd0;
      cfg_threshold <= 16'd16;
    end else begin
      if (write_irq_enable && s_axil_wstrb[0]) begin
        irq_enable <= s_axil_wdata[2:0];
      end
      if (write_frame_rows && s_axil_wstrb[0]) begin
        cfg_rows[7:0] <= s_axil_wdata[7:0];
      end
      if (write_frame_rows && s_axil_wstrb[1]) begin
        cfg_rows[10:8] <= s_axil_wdata[10:8];
      end
      if (write_stripe_cols && s_axil_wstrb[0]) begin
        cfg_stripe_cols <= s_axil_wdata[6:0];
      end
      if (write_stripes && s_axil_wstrb[0]) begin
        cfg_stripes <= s_axil_wdata[3:0];
      end
      if (write_camera && s_axil_wstrb[0]) begin
        cfg_camera <= s_axil_wdata[2:0];
      end
      if (write_threshold && s_axil_wstrb[0]) begin
        cfg_threshold[7:0] <= s_axil_wdata[7:0];
      end
      if (write_threshold && s_axil_wstrb[1]) begin
        cfg_threshold[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  // Check the geometry before a START is passed on
  logic geometry_ok;
  logic start_request;
  logic start_refused;
  logic start_rejected;
  logic start_passed;

  assign geometry_ok = (cfg_rows >= 11'd16) && (cfg_rows <= 11'd1080) && (cfg_rows[1:0] == 2'd0) && (cfg_stripe_cols >= 7'd8) && (cfg_stripe_cols <= 7'd120) && !cfg_stripe_cols[0] && (cfg_stripes != 4'd0);
  assign start_request = write_ctrl && s_axil_wstrb[0] && s_axil_wdata[0];
  assign start_refused = start_request && (busy || core_reset);
  assign start_rejected = start_request && !start_refused && !geometry_ok;
  assign start_passed = start_request && !start_refused && geometry_ok;

  logic [2:0] status_camera;
  logic       config_error;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      start_toggle <= 1'b0;
      status_camera <= 3'd0;
      config_error <= 1'b0;
    end else begin
      if (start_passed) begin
        start_toggle <= !start_toggle;
        status_camera <= cfg_camera;
        config_error <= 1'b0;
      end else if (start_rejected) begin
        config_error <= 1'b1;
      end
    end
  end

  // Receive core events, copying the toggles while either domain is in reset and for one cycle after
  logic done_seen;
  logic error_seen;
  logic overrun_seen;
  logic reset_recent;
  logic core_reset_recent;
  logic quiet;
  logic done_event;
  logic error_event;
  logic overrun_event;

  assign quiet = reset || core_reset || reset_recent || core_reset_recent;

  always_ff @(posedge axil_clk) begin
    done_seen <= done_toggle;
    error_seen <= error_toggle;
    overrun_seen <= overrun_toggle;
    reset_recent <= reset;
    core_reset_recent <= core_reset;
  end

  // Swallow the DONE of a job that was running when the register domain reset
  logic orphan_job;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      orphan_job <= busy;
    end else if (core_reset || done_toggle != done_seen) begin
      orphan_job <= 1'b0;
    end
  end

  assign done_event = !quiet && !orphan_job && done_toggle != done_seen;
  assign error_event = !quiet && error_toggle != error_seen;
  assign overrun_event = !quiet && overrun_toggle != overrun_seen;

  // Set interrupt bits on events, clear them by W1C where no event meets the write
  logic [2:0] irq_status;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign irq_set = {overrun_event || start_refused, error_event || start_rejected, done_event};
  assign irq_clear = (write_irq_status && s_axil_wstrb[0]) ? s_axil_wdata[2:0] : 3'd0;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // Return the value before any write of the same cycle
  logic [31:0] read_value;

  always_comb begin
    case (s_axil_araddr[7:2])
      ADDRESS_ID: read_value = 32'h4F46_4501;
      ADDRESS_STATUS: read_value = {21'd0, status_camera, 6'd0, core_reset, busy};
      ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      ADDRESS_FRAME_ROWS: read_value = {21'd0, cfg_rows};
      ADDRESS_STRIPE_COLS: read_value = {25'd0, cfg_stripe_cols};
      ADDRESS_STRIPES: read_value = {28'd0, cfg_stripes};
      ADDRESS_CAMERA: read_value = {29'd0, cfg_camera};
      ADDRESS_THRESHOLD: read_value = {16'd0, cfg_threshold};
      ADDRESS_FRAME_CYCLES: read_value = {8'd0, frame_cycles};
      ADDRESS_ERROR_INFO: read_value = {27'd0, config_error, error_info};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      s_axil_rdata <= 32'd0;
    end else if (read_now) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
