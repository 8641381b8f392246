// Optical-flow engine testbench

module ofe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_FRAME_LINES = 1920 * 1080 / 8;
  localparam int MAX_BEATS = 324000;
  localparam int ERROR_LIMIT = 5;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDR_FRAME_ROWS = 8'h14;
  localparam logic [7:0] ADDR_STRIPE_COLS = 8'h18;
  localparam logic [7:0] ADDR_STRIPES = 8'h1C;
  localparam logic [7:0] ADDR_CAMERA = 8'h20;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h24;
  localparam logic [7:0] ADDR_FRAME_CYCLES = 8'h28;
  localparam logic [7:0] ADDR_ERROR_INFO = 8'h2C;

  localparam logic [31:0] ID_VALUE = 32'h4F464501;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] ERROR = 32'h2;
  localparam logic [31:0] OVERRUN = 32'h4;

  // DUT ports
  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;

  wire  [63:0] s_cur_tdata;
  wire         s_cur_tvalid;
  wire         s_cur_tlast;
  wire         s_cur_tuser;
  wire         s_cur_tready;
  wire  [63:0] s_prv_tdata;
  wire         s_prv_tvalid;
  wire         s_prv_tlast;
  wire         s_prv_tuser;
  wire         s_prv_tready;

  wire  [63:0] m_flow_tdata;
  wire         m_flow_tvalid;
  wire         m_flow_tlast;
  wire  [4:0]  m_flow_tuser;
  wire         m_flow_tready;

  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire         irq;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  ofe dut (
    .clk           (clk),
    .axil_clk      (axil_clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .s_cur_tdata   (s_cur_tdata),
    .s_cur_tvalid  (s_cur_tvalid),
    .s_cur_tlast   (s_cur_tlast),
    .s_cur_tuser   (s_cur_tuser),
    .s_cur_tready  (s_cur_tready),
    .s_prv_tdata   (s_prv_tdata),
    .s_prv_tvalid  (s_prv_tvalid),
    .s_prv_tlast   (s_prv_tlast),
    .s_prv_tuser   (s_prv_tuser),
    .s_prv_tready  (s_prv_tready),
    .m_flow_tdata  (m_flow_tdata),
    .m_flow_tvalid (m_flow_tvalid),
    .m_flow_tlast  (m_flow_tlast),
    .m_flow_tuser  (m_flow_tuser),
    .m_flow_tready (m_flow_tready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string cases_dir;
  real   period_ns;
  int    seed;
  int    watchdog_cycles;

  // Case data
  logic [31:0] case_config [0:6];
  logic [63:0] prv_frame [0:MAX_FRAME_LINES-1];
  logic [63:0] cur_frame [0:MAX_FRAME_LINES-1];
  logic [79:0] expect_beats [0:MAX_BEATS];
  int          rows;
  int          stripe_cols;
  int          stripes;
  int          case_camera;
  int          case_threshold;
  int          out_beats;
  int          width;
  int          beats_per_row_pair;
  int          in_beats;

  // Bench state shared by the stream processes
  longint      clk_count = 0;
  int          error_count = 0;
  int          job_generation = 0;
  bit          feed_enable = 1'b0;
  int          stall_mode = 0;
  int          ready_mode = 0;
  bit          in_forbidden = 1'b0;
  bit          out_forbidden = 1'b0;
  bit          out_active = 1'b0;
  bit          out_ignore = 1'b1;
  int          expected_camera = 0;
  int          fault_count = 0;
  int          fault_stream [0:7];
  int          fault_index [0:7];
  bit          fault_on_user [0:7];
  int          starts_written = 0;
  int          first_beat_delay = 0;
  bit          record_output = 1'b0;

  // Input stream state, index 0 for s_cur_ and 1 for s_prv_
  logic        feed_valid [0:1];
  logic [63:0] feed_data [0:1];
  logic        feed_last [0:1];
  logic        feed_user [0:1];
  int          feed_index [0:1];
  int          feed_hold_at [0:1];
  int          feed_gap [0:1];
  logic [31:0] feed_random [0:1];
  longint      first_take_cycle [0:1];
  int          feed_seen_generation = 0;

  assign s_cur_tvalid = feed_valid[0];
  assign s_cur_tdata = feed_data[0];
  assign s_cur_tlast = feed_last[0];
  assign s_cur_tuser = feed_user[0];
  assign s_prv_tvalid = feed_valid[1];
  assign s_prv_tdata = feed_data[1];
  assign s_prv_tlast = feed_last[1];
  assign s_prv_tuser = feed_user[1];

  // Output checker state
  int          out_index = 0;
  longint      last_out_cycle = 0;
  int          check_seen_generation = 0;
  bit          flow_pending = 1'b0;
  logic [69:0] flow_pending_beat = '0;
  logic [31:0] ready_random = 32'h1;
  int          ready_hold = 0;
  bit          ready_level = 1'b1;
  int          burst_cycles = 0;
  int          burst_limit = 0;
  int          stall_cycles = 0;
  int          held_beat_cycles = 0;
  int          sweep_first_row = 0;
  int          sweep_stripes = 0;
  int          sweep_first_beat = 0;
  int          sweep_stalls = 0;

  // Clocks
  initial begin
    real half_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(half_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    if (clk_count >= longint'(watchdog_cycles) && watchdog_cycles > 0)
      fail_now($sformatf("watchdog: %0d clk cycles, %0d of %0d output beats", clk_count, out_index, out_beats));
  end

  // Reports
  task automatic report_error(input string text);
    error_count++;
    $display("ERROR [cycle %0d] %s", clk_count, text);
    if (error_count >= ERROR_LIMIT) fail_now("too many errors");
  endtask

  // $finish ends the run only after the current time step, so later processes must see the failure
  bit bench_failed = 1'b0;

  task automatic fail_now(input string text);
    if (!bench_failed) $display("BENCH FAIL: %s", text);
    bench_failed = 1'b1;
    $finish;
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) report_error($sformatf("%s: expected 0x%08x, got 0x%08x", what, expected, got));
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic string stream_name(input int stream);
    return stream == 0 ? "s_cur" : "s_prv";
  endfunction

  // Input beats built from the frames
  // Frames made by the bench: a flat grey, or a smooth pattern that moves 8 pixels right and 8 up
  localparam int FRAME_CASE = 0;
  localparam int FRAME_FLAT = 1;
  localparam int FRAME_MOVING = 2;
  int          frame_kind = FRAME_CASE;
  int          frame_shift = 8;

  function automatic logic [7:0] made_pixel(input int stream, input int column, input int row);
    real x;
    real y;
    if (frame_kind == FRAME_FLAT) return 8'd77;
    x = real'(stream == 0 ? column - frame_shift : column);
    y = real'(stream == 0 ? row + frame_shift : row);
    return 8'($rtoi(128.0 + 50.0 * $sin(x * 0.157) + 50.0 * $cos(y * 0.0604 + 0.3 * $sin(x * 0.05)) + 8.0 * $sin(x * 2.1 + y * 1.3)));
  endfunction

  function automatic logic [7:0] pixel(input int stream, input int column, input int row);
    logic [63:0] line;
    int          address;
    if (frame_kind != FRAME_CASE) return made_pixel(stream, column, row);
    address = row * (width / 8) + column / 8;
    line = stream == 0 ? cur_frame[address] : prv_frame[address];
    return line[8 * (column % 8) +: 8];
  endfunction

  function automatic logic [65:0] make_beat(input int stream, input int index);
    int          stripe;
    int          row_pair;
    int          beat;
    int          column;
    logic [63:0] data;
    logic        last;
    logic        user;
    stripe = index / ((rows / 2) * beats_per_row_pair);
    row_pair = (index / beats_per_row_pair) % (rows / 2);
    beat = index % beats_per_row_pair;
    for (int i = 0; i < 4; i++) begin
      column = 4 * stripe_cols * stripe - 48 + 4 * beat + i;
      if (column < 0) column = 0;
      if (column > width - 1) column = width - 1;
      data[8 * i +: 8] = pixel(stream, column, 2 * row_pair);
      data[32 + 8 * i +: 8] = pixel(stream, column, 2 * row_pair + 1);
    end
    last = beat == beats_per_row_pair - 1;
    user = row_pair == 0 && beat == 0;
    for (int f = 0; f < fault_count; f++) begin
      if (fault_stream[f] == stream && fault_index[f] == index) begin
        if (fault_on_user[f]) user = !user;
        else last = !last;
      end
    end
    return {user, last, data};
  endfunction

  // Drive both input streams
  always @(posedge clk) begin
    bit          taken;
    bit          ready;
    bit          restart;
    int          next_index;
    logic [65:0] beat;
    restart = feed_seen_generation != job_generation;
    for (int stream = 0; stream < 2; stream++) begin
      ready = stream == 0 ? s_cur_tready : s_prv_tready;
      taken = feed_valid[stream] && ready;
      if (taken && in_forbidden)
        report_error($sformatf("%s beat %0d taken outside a job", stream_name(stream), feed_index[stream]));
      if (taken && feed_index[stream] == 0) first_take_cycle[stream] <= clk_count;
      next_index = restart ? 0 : feed_index[stream] + (taken ? 1 : 0);
      feed_random[stream] = next_random(feed_random[stream]);
      if (feed_valid[stream] && !taken && !restart) begin
        // Keep a presented beat until it is taken
      end else if (feed_gap[stream] > 0) begin
        feed_gap[stream] <= feed_gap[stream] - 1;
        feed_valid[stream] <= 1'b0;
      end else if (stall_mode == 1 && feed_random[stream][7:0] < 8'd40) begin
        feed_gap[stream] <= feed_random[stream][15:8] < 8'd8 ? 20 + int'(feed_random[stream][23:16]) / 3 : 0;
        feed_valid[stream] <= 1'b0;
      end else if (feed_enable && next_index < in_beats && next_index < feed_hold_at[stream]) begin
        beat = make_beat(stream, next_index);
        feed_valid[stream] <= 1'b1;
        feed_data[stream] <= beat[63:0];
        feed_last[stream] <= beat[64];
        feed_user[stream] <= beat[65];
      end else begin
        feed_valid[stream] <= 1'b0;
      end
      feed_index[stream] <= next_index;
    end
    feed_seen_generation <= job_generation;
  end

  // Check tready and tvalid outside a job
  always @(posedge clk) begin
    if (in_forbidden && (s_cur_tready !== 1'b0 || s_prv_tready !== 1'b0))
      report_error($sformatf("input tready high outside a job (s_cur %0d, s_prv %0d)", s_cur_tready, s_prv_tready));
    if (out_forbidden && m_flow_tvalid !== 1'b0)
      report_error("m_flow_tvalid high outside a job");
  end

  // Position of an output beat in the frame
  function automatic string beat_place(input int index);
    int stripe;
    int group;
    int offset;
    int stripe_beats;
    stripe_beats = (rows / 4) * (stripe_cols / 2) + (rows / 2) * stripe_cols;
    stripe = index / stripe_beats;
    group = (index % stripe_beats) / (5 * stripe_cols / 2);
    offset = (index % stripe_beats) % (5 * stripe_cols / 2);
    if (offset < stripe_cols / 2)
      return $sformatf("stripe %0d coarse row %0d column %0d (frame column %0d)",
                       stripe, group, 2 * offset, stripe * stripe_cols + 2 * offset);
    offset = offset - stripe_cols / 2;
    return $sformatf("stripe %0d fine row %0d column %0d (frame column %0d)",
                     stripe, 2 * group + offset / stripe_cols, 2 * (offset % stripe_cols),
                     2 * stripe * stripe_cols + 2 * (offset % stripe_cols));
  endfunction

  // Compare every output beat and drive m_flow_tready
  always @(posedge clk) begin
    bit          taken;
    logic [69:0] got;
    logic [69:0] expected;
    taken = m_flow_tvalid && m_flow_tready;
    got = {m_flow_tuser, m_flow_tlast, m_flow_tdata};

    if (flow_pending && rst_n && !out_ignore) begin
      if (m_flow_tvalid !== 1'b1)
        report_error($sformatf("m_flow_tvalid fell before beat %0d was taken", out_index));
      else if (got !== flow_pending_beat)
        report_error($sformatf("m_flow beat %0d changed while it waited for tready", out_index));
    end
    if (m_flow_tvalid === 1'b1 && !m_flow_tready) held_beat_cycles <= held_beat_cycles + 1;
    flow_pending <= m_flow_tvalid && !m_flow_tready;
    flow_pending_beat <= got;

    if (taken && !out_ignore) begin
      if (!out_active) begin
        report_error($sformatf("output beat outside a job: data %016x last %0d user %02x",
                               m_flow_tdata, m_flow_tlast, m_flow_tuser));
      end else if (out_index >= out_beats) begin
        report_error($sformatf("beat %0d is beyond the job's %0d beats", out_index, out_beats));
      end else begin
        expected = expect_beats[out_index][69:0];
        expected[69:67] = 3'(expected_camera);
        if (record_output) begin
          expected[63:0] = got[63:0];
          expect_beats[out_index][63:0] = got[63:0];
        end
        if (got !== expected)
          report_error($sformatf("beat %0d, %s: expected data %016x last %0d user %02x, got data %016x last %0d user %02x",
                                 out_index, beat_place(out_index), expected[63:0], expected[64], expected[69:65],
                                 got[63:0], got[64], got[69:65]));
        if (out_index + 1 == out_beats) last_out_cycle <= clk_count;
        if (out_beats > 100000 && (out_index + 1) % 50000 == 0)
          $display("  %0d of %0d output beats at cycle %0d", out_index + 1, out_beats, clk_count);
        out_index <= out_index + 1;
      end
    end
    if (check_seen_generation != job_generation) begin
      out_index <= 0;
      held_beat_cycles <= 0;
    end
    check_seen_generation <= job_generation;

    // Draw m_flow_tready with long and short low bursts
    ready_random = next_random(ready_random);
    if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
    end else if (ready_mode == 0) begin
      ready_level <= 1'b1;
    end else if (ready_mode == 4) begin
      // Stall once in each row group, one beat further into the group's even fine row than in the group before
      ready_level <= 1'b1;
      if (taken && out_active && !out_ignore && sweep_taken(out_index)) begin
        ready_level <= 1'b0;
        ready_hold <= stall_cycles;
        sweep_stalls <= sweep_stalls + 1;
      end
    end else if (ready_mode == 3) begin
      // Stall for long after a short burst, and lengthen the burst each time so that stalls start at every phase of a row
      ready_level <= !ready_level;
      if (ready_level) begin
        ready_hold <= stall_cycles;
      end else begin
        ready_hold <= burst_cycles;
        burst_cycles <= burst_cycles >= burst_limit ? 0 : burst_cycles + 1;
      end
    end else if (ready_mode == 1) begin
      ready_level <= !ready_level;
      ready_hold <= ready_level ? 20 + int'(ready_random[5:0]) : 60 + int'(ready_random[7:0]);
    end else begin
      if (ready_level && ready_random[4:0] == 5'd0) begin
        ready_level <= 1'b0;
        case (ready_random[7:5])
          3'd0: ready_hold <= 100 + int'(ready_random[15:8]);
          3'd1, 3'd2, 3'd3: ready_hold <= 5 + int'(ready_random[12:8]);
          default: ready_hold <= int'(ready_random[9:8]);
        endcase
      end else if (!ready_level) begin
        ready_level <= 1'b1;
        ready_hold <= int'(ready_random[13:8]);
      end
    end
  end

  assign m_flow_tready = ready_level;

  // Say whether the stall sweep stalls after this beat
  // Odd stripes sweep backwards, so that two different rows stall at each beat.
  function automatic bit sweep_taken(input int index);
    int group_beats;
    int group;
    int coarse_row;
    int step;
    group_beats = 5 * stripe_cols / 2;
    group = index / group_beats;
    coarse_row = group % (rows / 4);
    if (group / (rows / 4) >= sweep_stripes || coarse_row < sweep_first_row) return 1'b0;
    step = (group / (rows / 4)) % 2 == 0 ? coarse_row - sweep_first_row : rows / 4 - 1 - coarse_row;
    return index % group_beats == stripe_cols / 2 + sweep_first_beat + step;
  endfunction

  // Progress watchdog
  int idle_cycles = 0;
  int idle_seen_index = 0;
  always @(posedge clk) begin
    if (!out_active || out_index != idle_seen_index) idle_cycles <= 0;
    else idle_cycles <= idle_cycles + 1;
    idle_seen_index <= out_index;
    if (idle_cycles > 30000)
      fail_now($sformatf("no output beat for 30000 cycles, %0d of %0d beats taken (s_cur %0d, s_prv %0d input beats)",
                         out_index, out_beats, feed_index[0], feed_index[1]));
  end

  // AXI4-Lite master, one write and one read at a time
  int          write_requests = 0;
  int          write_started = 0;
  int          write_done = 0;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_wait = 0;
  bit          write_response_due = 1'b0;
  bit          write_response_wait = 1'b0;
  int          read_requests = 0;
  int          read_started = 0;
  int          read_done = 0;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  int          read_wait = 0;
  bit          read_data_due = 1'b0;
  bit          read_data_wait = 1'b0;
  bit          write_response_seen = 1'b0;
  bit          read_data_seen = 1'b0;
  int          response_delay = 0;
  int          axil_cancels = 0;
  int          axil_seen_cancels = 0;

  int          axil_count = 0;
  int          last_write_handshake = 0;
  int          write_period = 0;

  always @(posedge axil_clk) begin
    axil_count <= axil_count + 1;

    // Write address and data
    if (s_axil_awvalid) begin
      if (s_axil_awready != s_axil_wready)
        report_error($sformatf("write 0x%02x: awready %0d and wready %0d differ", s_axil_awaddr, s_axil_awready, s_axil_wready));
      if (s_axil_awready && s_axil_wready) begin
        write_period <= axil_count - last_write_handshake;
        last_write_handshake <= axil_count;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        write_response_due <= 1'b1;
        write_response_wait <= 1'b1;
        write_wait = 0;
      end else if (++write_wait > 2000) begin
        fail_now($sformatf("write 0x%02x never accepted", s_axil_awaddr));
      end
    end

    // Write response
    if (write_response_wait) begin
      write_response_due <= 1'b0;
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp !== 2'b00) report_error($sformatf("write 0x%02x: bresp %0d", s_axil_awaddr, s_axil_bresp));
        s_axil_bready <= 1'b0;
        write_response_wait <= 1'b0;
        write_response_seen <= 1'b0;
        write_done <= write_started;
      end else if (s_axil_bvalid) begin
        write_response_seen <= 1'b1;
        if (++write_wait >= response_delay) s_axil_bready <= 1'b1;
      end else if (write_response_seen) begin
        report_error($sformatf("write 0x%02x: bvalid fell before bready", s_axil_awaddr));
      end else if (write_response_due) begin
        report_error($sformatf("write 0x%02x: no response in the cycle after the handshake", s_axil_awaddr));
      end else if (++write_wait > 2000) begin
        fail_now($sformatf("write 0x%02x never answered", s_axil_awaddr));
      end
    end

    // Read address
    if (s_axil_arvalid) begin
      if (s_axil_arready) begin
        // Move the address on once it is taken, as a master may, so that the data must not follow it
        s_axil_araddr <= s_axil_araddr == ADDR_ID ? ADDR_THRESHOLD : ADDR_ID;
        s_axil_arvalid <= 1'b0;
        read_data_due <= 1'b1;
        read_data_wait <= 1'b1;
        read_wait = 0;
      end else if (++read_wait > 2000) begin
        fail_now($sformatf("read 0x%02x never accepted", s_axil_araddr));
      end
    end

    // Read data
    if (read_data_wait) begin
      read_data_due <= 1'b0;
      if (s_axil_rvalid && read_data_seen && s_axil_rdata !== read_data)
        report_error($sformatf("read 0x%02x: rdata changed while it waited for rready", s_axil_araddr));
      if (s_axil_rvalid && s_axil_rready) begin
        if (s_axil_rresp !== 2'b00) report_error($sformatf("read 0x%02x: rresp %0d", s_axil_araddr, s_axil_rresp));
        read_data <= s_axil_rdata;
        s_axil_rready <= 1'b0;
        read_data_wait <= 1'b0;
        read_data_seen <= 1'b0;
        read_done <= read_started;
      end else if (s_axil_rvalid) begin
        read_data <= s_axil_rdata;
        read_data_seen <= 1'b1;
        if (++read_wait >= response_delay) s_axil_rready <= 1'b1;
      end else if (read_data_seen) begin
        report_error($sformatf("read 0x%02x: rvalid fell before rready", s_axil_araddr));
      end else if (read_data_due) begin
        report_error($sformatf("read 0x%02x: no data in the cycle after the handshake", s_axil_araddr));
      end else if (++read_wait > 2000) begin
        fail_now($sformatf("read 0x%02x never answered", s_axil_araddr));
      end
    end

    // New requests
    if (write_requests != write_started && !s_axil_awvalid && !write_response_wait) begin
      s_axil_awaddr <= write_address;
      s_axil_wdata <= write_data;
      s_axil_wstrb <= write_strobe;
      s_axil_awvalid <= 1'b1;
      s_axil_wvalid <= 1'b1;
      s_axil_bready <= response_delay == 0;
      write_started <= write_requests;
      write_wait = 0;
    end
    if (read_requests != read_started && !s_axil_arvalid && !read_data_wait) begin
      s_axil_araddr <= read_address;
      s_axil_arvalid <= 1'b1;
      s_axil_rready <= response_delay == 0;
      read_started <= read_requests;
      read_wait = 0;
    end

    // Withdraw what was offered to a port in reset
    if (axil_cancels != axil_seen_cancels) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
      write_response_wait <= 1'b0;
      read_data_wait <= 1'b0;
      write_response_seen <= 1'b0;
      read_data_seen <= 1'b0;
      write_started <= write_requests;
      read_started <= read_requests;
      write_done <= write_requests;
      read_done <= read_requests;
    end
    axil_seen_cancels <= axil_cancels;
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_requests++;
    wait (write_done == write_requests);
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    read_address = address;
    read_requests++;
    wait (read_done == read_requests);
    data = read_data;
  endtask

  task automatic check_register(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axil_read(address, value);
    expect_value(name, value, expected);
  endtask

  // Read until a bit of the mask is set, since events cross from the core
  task automatic poll_register(input string name, input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    for (int poll = 0; poll < 20; poll++) begin
      axil_read(address, value);
      if ((value & mask) != 0) break;
    end
    expect_value(name, value, expected);
  endtask

  task automatic poll_until_zero(input string name, input logic [7:0] address);
    logic [31:0] value;
    for (int poll = 0; poll < 10; poll++) begin
      axil_read(address, value);
      if (value == 0) break;
    end
    expect_value(name, value, 32'h0);
  endtask

  task automatic check_irq(input string when);
    logic [31:0] status;
    logic [31:0] enable;
    axil_read(ADDR_IRQ_STATUS, status);
    axil_read(ADDR_IRQ_ENABLE, enable);
    repeat (2) @(posedge axil_clk);
    if (irq !== |(status & enable))
      report_error($sformatf("%s: irq %0d with IRQ_STATUS 0x%0x and IRQ_ENABLE 0x%0x", when, irq, status, enable));
  endtask

  // Case files
  task automatic load_case();
    string folder;
    folder = {cases_dir, "/", case_name};
    for (int i = 0; i < 7; i++) case_config[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/config.hex"}, case_config);
    if (case_config[6] === 32'hFFFF_FFFF) fail_now({"cannot read ", folder, "/config.hex"});
    rows = int'(case_config[0]);
    stripe_cols = int'(case_config[1]);
    stripes = int'(case_config[2]);
    case_camera = int'(case_config[3]);
    case_threshold = int'(case_config[4]);
    out_beats = int'(case_config[5]);
    width = int'(case_config[6]);
    beats_per_row_pair = stripe_cols + 24;
    in_beats = stripes * (rows / 2) * beats_per_row_pair;
    if (width != 4 * stripe_cols * stripes || out_beats != stripes * ((rows / 4) * (stripe_cols / 2) + (rows / 2) * stripe_cols)
        || width * rows / 8 > MAX_FRAME_LINES || out_beats > MAX_BEATS)
      fail_now($sformatf("inconsistent case %s: H %0d K %0d S %0d W %0d beats %0d", case_name, rows, stripe_cols, stripes, width, out_beats));

    prv_frame[width * rows / 8 - 1] = 64'hA5A5_5A5A_C3C3_3C3C;
    cur_frame[width * rows / 8 - 1] = 64'hA5A5_5A5A_C3C3_3C3C;
    $readmemh({folder, "/prev.hex"}, prv_frame);
    $readmemh({folder, "/cur.hex"}, cur_frame);
    if (prv_frame[width * rows / 8 - 1] === 64'hA5A5_5A5A_C3C3_3C3C || cur_frame[width * rows / 8 - 1] === 64'hA5A5_5A5A_C3C3_3C3C)
      fail_now({"frames of ", folder, " are missing or short"});

    expect_beats[out_beats - 1] = {80{1'b1}};
    expect_beats[out_beats] = {80{1'b1}};
    $readmemh({folder, "/expect.hex"}, expect_beats);
    if (expect_beats[out_beats - 1][79:70] !== 10'd0 || expect_beats[out_beats][79:70] !== 10'h3FF)
      fail_now({"expect.hex of ", folder, " does not hold exactly the job's beats"});
    if (int'(expect_beats[0][69:67]) != case_camera)
      fail_now({"expect.hex of ", folder, " does not carry the case's camera"});
    expected_camera = case_camera;
    $display("case %s: H %0d K %0d S %0d, camera %0d, threshold %0d, %0d input beats a stream, %0d output beats",
             case_name, rows, stripe_cols, stripes, case_camera, case_threshold, in_beats, out_beats);
  endtask

  // Take a geometry of the bench's own, with the beats' framing and a fixed vector in every place
  task automatic set_geometry(input int new_rows, input int new_stripe_cols, input int new_stripes, input logic [31:0] vector);
    int index;
    rows = new_rows;
    stripe_cols = new_stripe_cols;
    stripes = new_stripes;
    width = 4 * stripe_cols * stripes;
    beats_per_row_pair = stripe_cols + 24;
    in_beats = stripes * (rows / 2) * beats_per_row_pair;
    out_beats = stripes * ((rows / 4) * (stripe_cols / 2) + (rows / 2) * stripe_cols);
    index = 0;
    for (int stripe = 0; stripe < stripes; stripe++) begin
      for (int coarse_row = 0; coarse_row < rows / 4; coarse_row++) begin
        for (int part = 0; part < 3; part++) begin
          int row_beats;
          row_beats = part == 0 ? stripe_cols / 2 : stripe_cols;
          for (int beat = 0; beat < row_beats; beat++) begin
            expect_beats[index] = {10'd0, 3'd0, part == 0, index == 0, beat == row_beats - 1, vector, vector};
            index++;
          end
        end
      end
    end
    $display("geometry H %0d K %0d S %0d, %0d input beats a stream, %0d output beats", rows, stripe_cols, stripes, in_beats, out_beats);
  endtask

  // Job control
  task automatic reset_both();
    rst_n <= 1'b0;
    axil_rst_n <= 1'b0;
    repeat (6) @(posedge clk);
    in_forbidden = 1'b1;
    out_forbidden = 1'b1;
    out_ignore = 1'b0;
    repeat (4) @(posedge clk);
    @(posedge axil_clk);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    $display("[%0d] reset done", clk_count);
  endtask

  task automatic program_case(input int camera);
    axil_write(ADDR_FRAME_ROWS, rows);
    axil_write(ADDR_STRIPE_COLS, stripe_cols);
    axil_write(ADDR_STRIPES, stripes);
    axil_write(ADDR_CAMERA, camera);
    axil_write(ADDR_THRESHOLD, case_threshold);
  endtask

  // Restart the streams at beat 0 with tready still forbidden
  task automatic restart_streams();
    in_forbidden = 1'b1;
    job_generation++;
    feed_enable = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic start_job();
    if (first_beat_delay > 0) begin
      feed_hold_at[0] = 0;
      feed_hold_at[1] = 0;
    end
    restart_streams();
    repeat (14) @(posedge clk);
    in_forbidden = 1'b0;
    out_forbidden = 1'b0;
    out_active = 1'b1;
    axil_write(ADDR_CTRL, 32'h1);
    starts_written++;
    $display("[%0d] START %0d written", clk_count, starts_written);

    // Offer the first input beat late, so that FRAME_CYCLES must start from it and not from START
    if (first_beat_delay > 0) begin
      repeat (first_beat_delay) @(posedge clk);
      if (feed_index[0] != 0 || feed_index[1] != 0) report_error("input taken while it was not offered");
      feed_hold_at[0] = in_beats;
      feed_hold_at[1] = in_beats;
      $display("[%0d] first input beats offered %0d cycles after START", clk_count, first_beat_delay);
    end
  endtask

  task automatic wait_output(input int count);
    while (out_index < count) @(posedge clk);
  endtask

  // Wait for the last beat and check the job's registers
  task automatic finish_job(input logic [31:0] expected_irq_status, input logic [31:0] expected_error_info, input bit workload);
    logic [31:0] value;
    longint      first_in;
    longint      own_cycles;
    int          difference;
    wait_output(out_beats);
    out_active = 1'b0;
    out_forbidden = 1'b1;
    $display("[%0d] all %0d output beats taken, %0d cycles with a beat held by m_flow_tready", clk_count, out_beats, held_beat_cycles);
    for (int poll = 0; poll < 40; poll++) begin
      axil_read(ADDR_IRQ_STATUS, value);
      if (value[0]) break;
    end
    in_forbidden = 1'b1;
    expect_value("IRQ_STATUS after the job", value, expected_irq_status);
    check_irq("after the job");
    axil_read(ADDR_STATUS, value);
    expect_value("STATUS after the job", value, 32'(expected_camera) << 8);
    check_register("ERROR_INFO after the job", ADDR_ERROR_INFO, expected_error_info);

    first_in = first_take_cycle[0] < first_take_cycle[1] ? first_take_cycle[0] : first_take_cycle[1];
    own_cycles = last_out_cycle - first_in;
    if (workload) $display("FIGURE frame_cycles %0d", own_cycles);
    axil_read(ADDR_FRAME_CYCLES, value);
    difference = int'(value) - int'(own_cycles);
    if (difference == 0)
      $display("FRAME_CYCLES %0d equals the bench's count", value);
    else
      $display("FRAME_CYCLES %0d differs from the bench's count %0d by %0d", value, own_cycles, difference);
    if (difference != 0) report_error("FRAME_CYCLES differs from the bench's count");
  endtask

  task automatic clear_irq_status();
    axil_write(ADDR_IRQ_STATUS, 32'h7);
  endtask

  // Present beat 0 without START and check that nothing moves
  task automatic check_no_self_start(input string after);
    logic [31:0] value;
    restart_streams();
    repeat (300) @(posedge clk);
    if (feed_index[0] != 0 || feed_index[1] != 0) report_error({"input taken without START after ", after});
    axil_read(ADDR_STATUS, value);
    expect_value({"STATUS.BUSY and CORE_RESET without START after ", after}, value & 32'h3, 32'h0);
    check_register({"IRQ_STATUS without START after ", after}, ADDR_IRQ_STATUS, 32'h0);
    $display("[%0d] no job started by itself after %s", clk_count, after);
  endtask

  // Runs
  task automatic run_plain_job();
    reset_both();
    program_case(case_camera);
    axil_write(ADDR_IRQ_ENABLE, DONE);
    start_job();
    finish_job(DONE, 32'h0, test_name == "workload");
  endtask

  // Run geometries whose rows fill an odd number of pool words, on flat frames that give no valid vector
  task automatic run_flat();
    run_plain_job();
    clear_irq_status();
    frame_kind = FRAME_FLAT;
    set_geometry(32, 10, 2, 32'h8000_8000);
    program_case(case_camera);
    start_job();
    finish_job(DONE, 32'h0, 1'b0);
    clear_irq_status();
    set_geometry(16, 12, 1, 32'h8000_8000);
    program_case(case_camera);
    start_job();
    finish_job(DONE, 32'h0, 1'b0);
  endtask

  // Run moving frames with no output stall, then again under long stalls that start at every phase of a row
  task automatic compare_under_stalls(input int new_rows, input int new_stripe_cols, input int longest_burst);
    frame_kind = FRAME_MOVING;
    set_geometry(new_rows, new_stripe_cols, 1, 32'h0);
    program_case(case_camera);
    record_output = 1'b1;
    ready_mode = 0;
    start_job();
    finish_job(DONE, 32'h0, 1'b0);
    clear_irq_status();
    record_output = 1'b0;
    ready_mode = 3;
    burst_limit = longest_burst;
    burst_cycles = 0;
    $display("[%0d] same job again, stalled for %0d cycles after bursts of up to %0d", clk_count, stall_cycles, burst_limit);
    start_job();
    finish_job(DONE, 32'h0, 1'b0);
    clear_irq_status();
  endtask

  // Run moving frames unstalled, then again with one long stall per row group that sweeps over the beats of the even fine row
  // A stall that starts as the odd fine row starts holds the last reads of the even row in the banks while the input refills the pool, so the output changes if the input may overwrite a row that those reads still need. Sweeping the start over many beats keeps this independent of the pipeline latency.
  task automatic compare_stall_sweep(input int new_rows, input int new_stripe_cols, input int new_stripes, input int sweep_from_beat);
    frame_kind = FRAME_MOVING;

    // Move by 9 pixels, so that the warped frames never match exactly and every window pixel reaches the fine result
    frame_shift = 9;
    set_geometry(new_rows, new_stripe_cols, new_stripes, 32'h0);
    program_case(case_camera);
    record_output = 1'b1;
    ready_mode = 0;
    start_job();
    finish_job(DONE, 32'h0, 1'b0);
    clear_irq_status();

    // Leave out the first 12 fine rows, which free no slot, and the last stripe, whose right edge replicates the frame edge
    record_output = 1'b0;
    ready_mode = 4;
    sweep_stalls = 0;
    sweep_first_row = 6;
    sweep_first_beat = sweep_from_beat;
    sweep_stripes = new_stripes - 1;
    stall_cycles = 120;
    $display("[%0d] same job again, stalled for %0d cycles once in each row group from coarse row %0d of the first %0d stripes, after beats %0d to %0d of the even fine row",
             clk_count, stall_cycles, sweep_first_row, sweep_stripes, sweep_first_beat, sweep_first_beat + new_rows / 4 - sweep_first_row - 1);
    start_job();
    finish_job(DONE, 32'h0, 1'b0);
    clear_irq_status();
    $display("[%0d] %0d stalls swept over the even fine rows", clk_count, sweep_stalls);
    if (sweep_stalls != sweep_stripes * (rows / 4 - sweep_first_row))
      report_error($sformatf("%0d stalls in the sweep, not %0d", sweep_stalls, sweep_stripes * (rows / 4 - sweep_first_row)));
    frame_shift = 8;
  endtask

  task automatic run_narrow();
    run_plain_job();
    clear_irq_status();
    stall_cycles = 80;
    compare_under_stalls(64, 20, 5);
    compare_under_stalls(64, 20, 20);

    // Rows of 70 columns start without waiting for the flow buffer, and the sweep covers beats 14 to 47 of the even fine row
    compare_stall_sweep(160, 70, 3, 14);
  endtask

  // Hold one stream from the first beat, then each in turn
  task automatic stall_one_job(input int first);
    int other;
    other = 1 - first;
    feed_hold_at[first] = 0;
    start_job();
    repeat (1500) @(posedge clk);
    $display("[%0d] %s held at beat 0: %s took %0d beats, %0d output beats",
             clk_count, stream_name(first), stream_name(other), feed_index[other], out_index);
    if (feed_index[other] < beats_per_row_pair) report_error({stream_name(other), " did not run while ", stream_name(first), " was stalled"});
    if (out_index != 0) report_error({"output beats before any ", stream_name(first), " beat"});
    feed_hold_at[first] = in_beats;

    for (int round = 0; round < 6; round++) begin
      wait_output(out_beats * (2 + round) / 10);
      feed_hold_at[(first + round) % 2] = feed_index[(first + round) % 2] + 2;
      repeat (300) @(posedge clk);
      feed_hold_at[(first + round) % 2] = in_beats;
    end
    finish_job(DONE, 32'h0, 1'b0);
    clear_irq_status();
  endtask

  task automatic run_stall_one();
    reset_both();
    program_case(case_camera);
    stall_one_job(0);
    stall_one_job(1);
  endtask

  task automatic add_fault(input int stream, input int index, input bit on_user);
    fault_stream[fault_count] = stream;
    fault_index[fault_count] = index;
    fault_on_user[fault_count] = on_user;
    fault_count++;
  endtask

  task automatic wait_error_bit();
    logic [31:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      axil_read(ADDR_IRQ_STATUS, value);
      if (value[1]) break;
    end
    if (!value[1]) report_error("IRQ_STATUS.ERROR did not rise after a framing error");
    if (irq !== 1'b1) report_error("irq low with IRQ_STATUS.ERROR and its enable set");
  endtask

  task automatic run_malformed();
    int late_cur;
    int late_prv;
    int stripe_beats;
    logic [31:0] value;
    stripe_beats = (rows / 2) * beats_per_row_pair;
    reset_both();
    program_case(case_camera);
    axil_write(ADDR_IRQ_ENABLE, ERROR);

    // Corrupt s_cur_ tlast early and late, and s_prv_ tuser late
    late_cur = stripe_beats + 5 * beats_per_row_pair + 3;
    late_prv = stripe_beats + 8 * beats_per_row_pair + 7;
    add_fault(0, 2 * beats_per_row_pair + beats_per_row_pair - 1, 1'b0);
    add_fault(0, late_cur, 1'b0);
    add_fault(1, late_prv, 1'b1);
    feed_hold_at[0] = late_cur;
    feed_hold_at[1] = late_prv;
    start_job();
    wait_error_bit();
    check_register("ERROR_INFO after the first s_cur tlast error", ADDR_ERROR_INFO, 32'h1);
    axil_write(ADDR_IRQ_STATUS, ERROR);
    check_irq("after clearing ERROR");
    $display("[%0d] ERROR seen and cleared, sending the late faults", clk_count);
    feed_hold_at[0] = in_beats;
    feed_hold_at[1] = in_beats;
    finish_job(DONE, 32'h9, 1'b0);
    clear_irq_status();

    // Corrupt s_prv_ tlast twice, and s_cur_ tuser at the second stripe
    fault_count = 0;
    add_fault(1, 3 * beats_per_row_pair + beats_per_row_pair - 1, 1'b0);
    add_fault(1, 6 * beats_per_row_pair + 4, 1'b0);
    add_fault(0, stripes > 1 ? stripe_beats : 4 * beats_per_row_pair, 1'b1);
    feed_hold_at[1] = 3 * beats_per_row_pair;
    start_job();
    poll_until_zero("ERROR_INFO at the start of the next job", ADDR_ERROR_INFO);
    feed_hold_at[1] = in_beats;
    wait_error_bit();
    finish_job(DONE | ERROR, 32'h6, 1'b0);
  endtask

  // Assert rst_n alone in traffic, then check the port and register views
  task automatic core_reset_in_traffic(input bit aligned, input int starts_in_reset);
    logic [31:0] value;
    @(posedge axil_clk);
    if (!aligned) @(posedge clk);
    rst_n <= 1'b0;
    out_ignore = 1'b1;
    #0.001;
    if (axil_clk) $display("[%0d] rst_n asserted at output beat %0d, on a rising edge of axil_clk", clk_count, out_index);
    else $display("[%0d] rst_n asserted at output beat %0d, between edges of axil_clk", clk_count, out_index);

    // Allow the reset synchronizer its cycles, then nothing may move
    repeat (6) @(posedge clk);
    in_forbidden = 1'b1;
    out_forbidden = 1'b1;
    out_active = 1'b0;
    job_generation++;
    repeat (10) @(posedge clk);

    axil_read(ADDR_STATUS, value);
    expect_value("STATUS in core reset", value & 32'h3, 32'h2);
    check_register("IRQ_STATUS in core reset", ADDR_IRQ_STATUS, 32'h0);
    check_register("FRAME_ROWS kept in core reset", ADDR_FRAME_ROWS, rows);
    check_register("STRIPE_COLS kept in core reset", ADDR_STRIPE_COLS, stripe_cols);
    check_register("STRIPES kept in core reset", ADDR_STRIPES, stripes);
    check_register("CAMERA kept in core reset", ADDR_CAMERA, case_camera);
    check_register("THRESHOLD kept in core reset", ADDR_THRESHOLD, case_threshold);
    check_register("IRQ_ENABLE kept in core reset", ADDR_IRQ_ENABLE, DONE);
    for (int i = 0; i < starts_in_reset; i++) begin
      axil_write(ADDR_CTRL, 32'h1);
      starts_written++;
    end
    if (starts_in_reset > 0) begin
      poll_register("IRQ_STATUS after START in core reset", ADDR_IRQ_STATUS, OVERRUN, OVERRUN);
      axil_write(ADDR_IRQ_STATUS, OVERRUN);
    end
    axil_read(ADDR_STATUS, value);
    expect_value("STATUS still in core reset", value & 32'h3, 32'h2);

    @(posedge clk);
    rst_n <= 1'b1;
    out_ignore = 1'b0;
    $display("[%0d] rst_n released after %0d STARTs", clk_count, starts_written);

    // Access the port in the first axil_clk cycle after the reset
    axil_write(ADDR_CAMERA, 32'(case_camera ^ 5));
    check_register("CAMERA written right after core reset", ADDR_CAMERA, 32'(case_camera ^ 5));
    check_register("ID after core reset", ADDR_ID, ID_VALUE);
    axil_write(ADDR_CAMERA, 32'(case_camera));
  endtask

  // Hold rst_n low for 40 cycles after a job with a framing error, and check the register view during and after
  task automatic core_reset_after_error();
    logic [31:0] value;
    clear_irq_status();
    add_fault(1, 3, 1'b0);
    start_job();
    finish_job(DONE | ERROR, 32'h4, 1'b0);
    fault_count = 0;

    @(posedge clk);
    rst_n <= 1'b0;
    $display("[%0d] rst_n asserted for 40 cycles after a job with an s_prv tlast error", clk_count);
    fork
      begin
        repeat (40) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        // Read once the synchronizer has passed the reset on
        repeat (8) @(posedge clk);
        axil_read(ADDR_STATUS, value);
        expect_value("STATUS in core reset after the job", value & 32'h3, 32'h2);
        check_register("ERROR_INFO kept in core reset", ADDR_ERROR_INFO, 32'h4);
        check_register("IRQ_STATUS kept in core reset", ADDR_IRQ_STATUS, DONE | ERROR);
        if (rst_n) report_error("the reads in core reset ended after its release");
      end
    join
    $display("[%0d] rst_n released", clk_count);

    repeat (12) @(posedge clk);
    check_register("ERROR_INFO kept after core reset", ADDR_ERROR_INFO, 32'h4);
    check_register("FRAME_CYCLES after core reset", ADDR_FRAME_CYCLES, 32'h0);
    axil_read(ADDR_STATUS, value);
    expect_value("STATUS after core reset", value & 32'h3, 32'h0);
    clear_irq_status();
  endtask

  // Hold rst_n low for exactly four clk cycles, the shortest hold allowed, while output runs
  task automatic short_core_reset(input int delay);
    logic [31:0] value;
    start_job();
    wait_output(40);
    repeat (delay) @(posedge clk);
    rst_n <= 1'b0;
    out_ignore = 1'b1;
    $display("[%0d] rst_n asserted for 4 cycles at output beat %0d, %0d cycles after beat 40", clk_count, out_index, delay);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Forbid traffic once the synchronizer has passed the reset on
    repeat (2) @(posedge clk);
    in_forbidden = 1'b1;
    out_forbidden = 1'b1;
    out_active = 1'b0;
    job_generation++;
    repeat (10) @(posedge clk);
    out_ignore = 1'b0;
    axil_read(ADDR_STATUS, value);
    expect_value("STATUS after a four-cycle core reset", value & 32'h3, 32'h0);
    check_register("IRQ_STATUS after a four-cycle core reset", ADDR_IRQ_STATUS, 32'h0);
  endtask

  task automatic run_core_reset();
    logic [31:0] offset_random;
    reset_both();
    program_case(case_camera);
    axil_write(ADDR_IRQ_ENABLE, DONE);

    start_job();
    wait_output(out_beats / 4);
    core_reset_in_traffic(1'b1, 0);
    check_no_self_start("core reset");

    start_job();
    finish_job(DONE, 32'h0, 1'b0);
    clear_irq_status();

    start_job();
    wait_output(out_beats / 2);
    core_reset_in_traffic(1'b0, 2);
    check_no_self_start("core reset");

    start_job();
    finish_job(DONE, 32'h0, 1'b0);

    core_reset_after_error();

    // Drop jobs by four-cycle core resets, one at a cycle drawn from each eighth of the 64 cycles after output beat 40
    offset_random = 32'h3C6E_F372 ^ 32'(seed);
    for (int eighth = 0; eighth < 8; eighth++) begin
      offset_random = next_random(offset_random);
      short_core_reset(8 * eighth + int'(offset_random[2:0]));
    end
    check_no_self_start("four-cycle core resets");
    start_job();
    finish_job(DONE, 32'h0, 1'b0);
  endtask

  // Pulse axil_rst_n alone for eight axil_clk cycles with the port idle
  task automatic pulse_axil_reset();
    @(posedge axil_clk);
    axil_rst_n <= 1'b0;
    $display("[%0d] axil_rst_n asserted for 8 cycles at output beat %0d", clk_count, out_index);
    repeat (8) @(posedge axil_clk);
    axil_rst_n <= 1'b1;
    $display("[%0d] axil_rst_n released", clk_count);
  endtask

  // Clear ERROR_INFO and FRAME_CYCLES by a register reset after a job with a framing error
  task automatic axil_reset_after_error();
    clear_irq_status();
    add_fault(1, 3, 1'b0);
    start_job();
    finish_job(DONE | ERROR, 32'h4, 1'b0);
    fault_count = 0;
    pulse_axil_reset();
    check_register("IRQ_STATUS after register reset", ADDR_IRQ_STATUS, 32'h0);
    check_register("STATUS after register reset", ADDR_STATUS, 32'h0);
    check_register("ERROR_INFO after register reset", ADDR_ERROR_INFO, 32'h0);
    check_register("FRAME_CYCLES after register reset", ADDR_FRAME_CYCLES, 32'h0);
  endtask

  // Run a job through a register reset, with a framing error on each side of it
  task automatic axil_reset_between_errors();
    int late_cur;
    program_case(case_camera);
    axil_write(ADDR_IRQ_ENABLE, ERROR);

    // Set s_prv_ tlast on beat 3, and hold s_cur_ before its wrong tlast until the reset is over
    late_cur = 2 * beats_per_row_pair + 5;
    add_fault(1, 3, 1'b0);
    add_fault(0, late_cur, 1'b0);
    feed_hold_at[0] = late_cur;
    start_job();
    wait_error_bit();
    check_register("ERROR_INFO before the register reset", ADDR_ERROR_INFO, 32'h4);

    pulse_axil_reset();
    check_register("IRQ_STATUS after register reset in the job", ADDR_IRQ_STATUS, 32'h0);
    check_register("ERROR_INFO after register reset in the job", ADDR_ERROR_INFO, 32'h0);
    check_register("STATUS after register reset in the job", ADDR_STATUS, 32'h1);
    axil_write(ADDR_IRQ_ENABLE, 32'h7);
    feed_hold_at[0] = in_beats;

    // Let the job end; the second error sets its bit but no ERROR, and DONE stays unreported
    wait_output(out_beats);
    out_active = 1'b0;
    out_forbidden = 1'b1;
    $display("[%0d] job with an s_cur tlast error after the register reset ran to its end", clk_count);
    repeat (100) @(posedge clk);
    in_forbidden = 1'b1;
    fault_count = 0;
    check_register("ERROR_INFO after the job through the register reset", ADDR_ERROR_INFO, 32'h1);
    check_register("IRQ_STATUS after the job through the register reset", ADDR_IRQ_STATUS, 32'h0);
    if (irq) report_error("irq high after the job through the register reset");
  endtask

  task automatic run_axil_reset();
    logic [31:0] value;
    reset_both();
    program_case(case_camera);
    axil_write(ADDR_IRQ_ENABLE, 32'h7);
    start_job();
    wait_output(out_beats / 4);

    @(posedge axil_clk);
    axil_rst_n <= 1'b0;
    $display("[%0d] axil_rst_n asserted at output beat %0d after %0d STARTs", clk_count, out_index, starts_written);
    repeat (3) @(posedge axil_clk);

    // Offer a write and a read to the port in reset
    write_address = ADDR_CAMERA;
    write_data = 32'h7;
    write_strobe = 4'hF;
    write_requests++;
    read_address = ADDR_ID;
    read_requests++;
    repeat (8) begin
      @(posedge axil_clk);
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        report_error("AXI4-Lite port handshakes in reset");
      if (irq) report_error("irq high in register reset");
    end
    axil_cancels++;
    repeat (3) @(posedge axil_clk);
    axil_rst_n <= 1'b1;
    $display("[%0d] axil_rst_n released", clk_count);

    // Access the port in the first axil_clk cycle after the reset
    check_register("ID right after register reset", ADDR_ID, ID_VALUE);
    check_register("CTRL after register reset", ADDR_CTRL, 32'h0);
    check_register("IRQ_STATUS after register reset", ADDR_IRQ_STATUS, 32'h0);
    check_register("IRQ_ENABLE after register reset", ADDR_IRQ_ENABLE, 32'h0);
    check_register("FRAME_ROWS after register reset", ADDR_FRAME_ROWS, 32'd1080);
    check_register("STRIPE_COLS after register reset", ADDR_STRIPE_COLS, 32'd120);
    check_register("STRIPES after register reset", ADDR_STRIPES, 32'd4);
    check_register("CAMERA after register reset", ADDR_CAMERA, 32'd0);
    check_register("THRESHOLD after register reset", ADDR_THRESHOLD, 32'd16);
    if (out_index < out_beats - out_beats / 8) begin
      axil_read(ADDR_STATUS, value);
      expect_value("STATUS.BUSY while the job runs on", value & 32'h1, 32'h1);
    end
    axil_write(ADDR_IRQ_ENABLE, 32'h7);

    // Let the job run to its end without DONE
    wait_output(out_beats);
    out_active = 1'b0;
    out_forbidden = 1'b1;
    $display("[%0d] job ran to its end after the register reset", clk_count);
    repeat (100) @(posedge clk);
    check_register("IRQ_STATUS after the unreported job", ADDR_IRQ_STATUS, 32'h0);
    if (irq) report_error("irq high after the unreported job");
    check_no_self_start("register reset");

    program_case(case_camera);
    axil_write(ADDR_IRQ_ENABLE, DONE);
    start_job();
    finish_job(DONE, 32'h0, 1'b0);

    axil_reset_after_error();
    axil_reset_between_errors();
  endtask

  task automatic check_reset_values();
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("CTRL", ADDR_CTRL, 32'h0);
    check_register("STATUS", ADDR_STATUS, 32'h0);
    check_register("IRQ_STATUS", ADDR_IRQ_STATUS, 32'h0);
    check_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'h0);
    check_register("FRAME_ROWS", ADDR_FRAME_ROWS, 32'd1080);
    check_register("STRIPE_COLS", ADDR_STRIPE_COLS, 32'd120);
    check_register("STRIPES", ADDR_STRIPES, 32'd4);
    check_register("CAMERA", ADDR_CAMERA, 32'd0);
    check_register("THRESHOLD", ADDR_THRESHOLD, 32'd16);
    check_register("FRAME_CYCLES", ADDR_FRAME_CYCLES, 32'd0);
    check_register("ERROR_INFO", ADDR_ERROR_INFO, 32'd0);
    check_register("unmapped 0x30", 8'h30, 32'd0);
    check_register("unmapped 0xFC", 8'hFC, 32'd0);
  endtask

  task automatic check_rw_fields();
    logic [7:0]  address [0:5];
    logic [31:0] mask [0:5];
    address = '{ADDR_IRQ_ENABLE, ADDR_FRAME_ROWS, ADDR_STRIPE_COLS, ADDR_STRIPES, ADDR_CAMERA, ADDR_THRESHOLD};
    mask = '{32'h7, 32'h7FF, 32'h7F, 32'hF, 32'h7, 32'hFFFF};
    for (int i = 0; i < 6; i++) begin
      axil_write(address[i], 32'hFFFF_FFFF);
      check_register($sformatf("register 0x%02x after writing ones", address[i]), address[i], mask[i]);
      axil_write(address[i], 32'h0);
      check_register($sformatf("register 0x%02x after writing zeros", address[i]), address[i], 32'h0);
    end

    // Write single bytes
    axil_write(ADDR_THRESHOLD, 32'h1234);
    axil_write(ADDR_THRESHOLD, 32'hFFFF_AB00, 4'b0010);
    check_register("THRESHOLD after a byte 1 write", ADDR_THRESHOLD, 32'hAB34);
    axil_write(ADDR_THRESHOLD, 32'hFFFF_FFCD, 4'b0001);
    check_register("THRESHOLD after a byte 0 write", ADDR_THRESHOLD, 32'hABCD);
    axil_write(ADDR_THRESHOLD, 32'h0, 4'b0000);
    axil_write(ADDR_THRESHOLD, 32'h0, 4'b1100);
    check_register("THRESHOLD after strobe-less and upper-byte writes", ADDR_THRESHOLD, 32'hABCD);
    axil_write(ADDR_FRAME_ROWS, 32'h5A5);
    axil_write(ADDR_FRAME_ROWS, 32'h0000_0300, 4'b0010);
    check_register("FRAME_ROWS after a byte 1 write", ADDR_FRAME_ROWS, 32'h3A5);
    axil_write(ADDR_FRAME_ROWS, 32'h0000_071C, 4'b0001);
    check_register("FRAME_ROWS after a byte 0 write", ADDR_FRAME_ROWS, 32'h31C);

    // Write read-only and unmapped addresses
    axil_write(ADDR_ID, 32'h0);
    axil_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axil_write(ADDR_FRAME_CYCLES, 32'hFFFF_FFFF);
    axil_write(ADDR_ERROR_INFO, 32'hFFFF_FFFF);
    axil_write(8'h30, 32'hFFFF_FFFF);
    check_register("ID after a write", ADDR_ID, ID_VALUE);
    check_register("STATUS after a write", ADDR_STATUS, 32'h0);
    check_register("FRAME_CYCLES after a write", ADDR_FRAME_CYCLES, 32'h0);
    check_register("ERROR_INFO after a write", ADDR_ERROR_INFO, 32'h0);
    check_register("unmapped 0x30 after a write", 8'h30, 32'h0);
    check_register("IRQ_STATUS after the register writes", ADDR_IRQ_STATUS, 32'h0);
    $display("[%0d] read-write fields and byte strobes checked", clk_count);
  endtask

  // Start with a geometry out of range and check the refusal
  task automatic check_invalid_start(input int bad_rows, input int bad_cols, input int bad_stripes);
    logic [31:0] value;
    axil_write(ADDR_FRAME_ROWS, bad_rows);
    axil_write(ADDR_STRIPE_COLS, bad_cols);
    axil_write(ADDR_STRIPES, bad_stripes);
    restart_streams();
    axil_write(ADDR_CTRL, 32'h1);
    starts_written++;
    repeat (60) @(posedge clk);
    if (feed_index[0] != 0 || feed_index[1] != 0) report_error("input taken after an invalid START");
    axil_read(ADDR_STATUS, value);
    expect_value($sformatf("STATUS.BUSY after START with H %0d K %0d S %0d", bad_rows, bad_cols, bad_stripes), value & 32'h1, 32'h0);
    poll_register($sformatf("IRQ_STATUS after START with H %0d K %0d S %0d", bad_rows, bad_cols, bad_stripes), ADDR_IRQ_STATUS, ERROR, ERROR);
    axil_read(ADDR_ERROR_INFO, value);
    expect_value("ERROR_INFO.CONFIG after an invalid START", value & 32'h10, 32'h10);
    check_irq("after an invalid START");
    axil_write(ADDR_IRQ_STATUS, ERROR, 4'b1110);
    check_register("IRQ_STATUS after W1C without byte 0", ADDR_IRQ_STATUS, ERROR);
    axil_write(ADDR_IRQ_STATUS, ERROR, 4'b0001);
    check_register("IRQ_STATUS after W1C", ADDR_IRQ_STATUS, 32'h0);
  endtask

  task automatic run_regs();
    int          phases;
    logic [31:0] value;
    logic [31:0] old_value;
    reset_both();
    check_reset_values();
    response_delay = 3;
    check_rw_fields();
    response_delay = 0;

    // Check that address bits 1:0 are ignored
    axil_write(ADDR_CAMERA | 8'h3, 32'h5);
    check_register("CAMERA read at offset 0x22", ADDR_CAMERA | 8'h2, 32'h5);
    axil_write(ADDR_CAMERA, 32'h0);

    // Refuse invalid geometry
    axil_write(ADDR_IRQ_ENABLE, ERROR);
    check_invalid_start(14, 16, 2);
    check_invalid_start(34, 16, 2);
    check_invalid_start(1084, 16, 2);
    check_invalid_start(32, 6, 2);
    check_invalid_start(32, 17, 2);
    check_invalid_start(32, 122, 2);
    check_invalid_start(32, 16, 0);
    $display("[%0d] invalid geometry refused", clk_count);

    // Write the registers during a job
    program_case(case_camera);
    axil_write(ADDR_IRQ_ENABLE, 32'h0);
    start_job();
    poll_until_zero("ERROR_INFO after a valid START", ADDR_ERROR_INFO);
    wait_output(out_beats / 8);
    axil_read(ADDR_STATUS, value);
    expect_value("STATUS during the job", value, 32'h1 | (32'(case_camera) << 8));
    axil_write(ADDR_FRAME_ROWS, 16);
    axil_write(ADDR_STRIPE_COLS, 8);
    axil_write(ADDR_STRIPES, 1);
    axil_write(ADDR_CAMERA, 32'(case_camera ^ 7));
    axil_write(ADDR_THRESHOLD, 32'(case_threshold ^ 16'hFFFF));
    axil_write(ADDR_CTRL, 32'h1);
    starts_written++;
    poll_register("IRQ_STATUS after START while busy", ADDR_IRQ_STATUS, OVERRUN, OVERRUN);
    check_irq("OVERRUN, not enabled");
    axil_write(ADDR_IRQ_ENABLE, OVERRUN);
    check_irq("OVERRUN enabled");
    if (irq !== 1'b1) report_error("irq low with OVERRUN and its enable set");
    axil_write(ADDR_IRQ_STATUS, OVERRUN, 4'b1110);
    check_register("IRQ_STATUS after W1C without byte 0", ADDR_IRQ_STATUS, OVERRUN);
    axil_write(ADDR_IRQ_STATUS, OVERRUN | DONE);
    check_irq("after clearing OVERRUN");
    if (irq !== 1'b0) report_error("irq high after OVERRUN was cleared");

    // Write and read CAMERA in the same cycle
    axil_read(ADDR_CAMERA, old_value);
    fork
      axil_write(ADDR_CAMERA, 32'h2);
      axil_read(ADDR_CAMERA, value);
    join
    expect_value("CAMERA read in the cycle of its write", value, old_value);
    check_register("CAMERA after the same-cycle write", ADDR_CAMERA, 32'h2);

    // Hold rready low while the register read changes under the waiting data
    response_delay = 6;
    fork
      axil_write(ADDR_CAMERA, 32'h6);
      axil_read(ADDR_CAMERA, value);
    join
    response_delay = 0;
    expect_value("CAMERA read while rready was held and a write changed it", value, 32'h2);
    check_register("CAMERA after the write under a held read", ADDR_CAMERA, 32'h6);
    axil_write(ADDR_CAMERA, 32'h2);
    axil_read(ADDR_STATUS, value);
    expect_value("STATUS.CAMERA after CAMERA was written", value, 32'h1 | (32'(case_camera) << 8));
    if (out_index >= out_beats) report_error("job ended before the writes during it were done; the case is too short");
    $display("[%0d] writes during the job done at output beat %0d", clk_count, out_index);

    axil_write(ADDR_IRQ_ENABLE, OVERRUN);
    finish_job(DONE, 32'h0, 1'b0);
    check_irq("DONE, not enabled");
    axil_write(ADDR_IRQ_ENABLE, DONE);
    check_irq("DONE enabled");
    if (irq !== 1'b1) report_error("irq low with DONE and its enable set");
    axil_write(ADDR_IRQ_STATUS, DONE);
    check_irq("after clearing DONE");
    if (irq !== 1'b0) report_error("irq high after DONE was cleared");

    // Run the next job with the new camera
    program_case((case_camera + 1) % 8);
    expected_camera = (case_camera + 1) % 8;
    start_job();
    finish_job(DONE, 32'h0, 1'b0);
    clear_irq_status();

    // Clear DONE over and over while it is set, at every phase of the write train
    axil_write(ADDR_IRQ_ENABLE, DONE);
    phases = write_period;
    if (phases < 1 || phases > 8) fail_now($sformatf("writes follow every %0d axil_clk cycles", phases));
    for (int phase = 0; phase < phases; phase++) begin
      start_job();
      wait_output(out_beats - 8);
      repeat (phase) @(posedge axil_clk);
      irq_seen = 1'b0;
      irq_watch = 1'b1;
      for (int i = 0; i < 40; i++) axil_write(ADDR_IRQ_STATUS, DONE);
      irq_watch = 1'b0;
      if (!irq_seen) report_error($sformatf("DONE lost under W1C writes at phase %0d", phase));
      wait_output(out_beats);
      out_active = 1'b0;
      out_forbidden = 1'b1;
      in_forbidden = 1'b1;
      clear_irq_status();
    end
    $display("[%0d] DONE set under W1C writes every %0d axil_clk cycles, at each phase", clk_count, phases);
  endtask

  bit irq_watch = 1'b0;
  bit irq_seen = 1'b0;
  always @(posedge axil_clk) if (irq_watch && irq === 1'b1) irq_seen <= 1'b1;

  // Main
  initial begin
    for (int stream = 0; stream < 2; stream++) begin
      feed_valid[stream] = 1'b0;
      feed_data[stream] = '0;
      feed_last[stream] = 1'b0;
      feed_user[stream] = 1'b0;
      feed_index[stream] = 0;
      feed_hold_at[stream] = 32'h7FFF_FFFF;
      feed_gap[stream] = 0;
      first_take_cycle[stream] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    feed_random[0] = 32'h1234_5678 ^ 32'(seed * 7919);
    feed_random[1] = 32'h8765_4321 ^ 32'(seed * 104729);
    ready_random = 32'h2468_ACE1 ^ 32'(seed * 15485863);
    watchdog_cycles = 300000;

    case (test_name)
      "workload": begin
        case_name = "workload";
        watchdog_cycles = 800000;
      end
      "seams": begin
        case_name = "seams";
        stall_mode = 1;
        first_beat_delay = 150;
      end
      "motion_edge": case_name = "motion_edge";
      "narrow": begin
        case_name = "narrow";
        ready_mode = 1;
      end
      "backpressure": begin
        case_name = "basic";
        ready_mode = 2;
        stall_mode = 1;
      end
      "flat", "extremes": case_name = test_name;
      "stall_one", "malformed", "core_reset", "axil_reset", "regs": case_name = "basic";
      default: fail_now({"unknown test ", test_name});
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load_case();

    case (test_name)
      "stall_one": run_stall_one();
      "malformed": run_malformed();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "regs": run_regs();
      "flat": run_flat();
      "narrow": run_narrow();
      default: run_plain_job();
    endcase

    repeat (20) @(posedge clk);
    $display("%0d clk cycles, %0d START commands", clk_count, starts_written);
    if (error_count != 0) fail_now($sformatf("%0d errors", error_count));
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
