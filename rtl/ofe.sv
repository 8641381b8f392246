// Optical-flow engine
module ofe #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic [63:0] s_cur_tdata,
  input  logic        s_cur_tvalid,
  output logic        s_cur_tready,
  input  logic        s_cur_tlast,
  input  logic        s_cur_tuser,

  input  logic [63:0] s_prv_tdata,
  input  logic        s_prv_tvalid,
  output logic        s_prv_tready,
  input  logic        s_prv_tlast,
  input  logic        s_prv_tuser,

  output logic [63:0] m_flow_tdata,
  output logic        m_flow_tvalid,
  input  logic        m_flow_tready,
  output logic        m_flow_tlast,
  output logic [4:0]  m_flow_tuser,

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

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_reset;
  logic axil_sync_reset;
  logic axil_reset;

  ofe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  ofe_reset_sync u_axil_reset_sync (
    .clk       (axil_clk),
    .reset_n_in(axil_rst_n),
    .test_mode (test_mode),
    .reset     (axil_sync_reset)
  );

  // Registers
  logic [10:0] cfg_rows;
  logic [6:0]  cfg_stripe_cols;
  logic [3:0]  cfg_stripes;
  logic [2:0]  cfg_camera;
  logic [15:0] cfg_threshold;
  logic        start_toggle;
  logic        busy;
  logic        done_toggle;
  logic        error_toggle;
  logic        overrun_toggle;
  logic [3:0]  error_info;
  logic [23:0] frame_cycles;

  ofe_regs u_regs (
    .axil_clk       (axil_clk),
    .reset          (axil_sync_reset),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .cfg_rows       (cfg_rows),
    .cfg_stripe_cols(cfg_stripe_cols),
    .cfg_stripes    (cfg_stripes),
    .cfg_camera     (cfg_camera),
    .cfg_threshold  (cfg_threshold),
    .start_toggle   (start_toggle),
    .axil_reset     (axil_reset),
    .core_reset     (core_reset),
    .busy           (busy),
    .done_toggle    (done_toggle),
    .error_toggle   (error_toggle),
    .overrun_toggle (overrun_toggle),
    .error_info     (error_info),
    .frame_cycles   (frame_cycles)
  );

  // Scheduler
  logic        adv;
  logic        job_end;
  logic        job_start;
  logic [10:0] job_rows;
  logic [6:0]  job_stripe_cols;
  logic [3:0]  job_stripes;
  logic [2:0]  job_camera;
  logic [15:0] job_threshold;
  logic        first_beat;
  logic        framing_error;
  logic [12:0] fine_rows_cur;
  logic [12:0] fine_rows_prv;
  logic [11:0] coarse_rows_cur;
  logic [11:0] coarse_rows_prv;
  logic [12:0] fine_limit_cur;
  logic [12:0] fine_limit_prv;
  logic [11:0] coarse_limit;
  logic        flow_row_started;
  logic        issue_read;
  logic        issue_phase;
  logic        issue_level;
  logic [6:0]  issue_word;
  logic [4:0]  issue_cur_slot;
  logic [4:0]  issue_prv_slot;
  logic [2:0]  issue_cur_place;
  logic [2:0]  issue_prv_place;
  logic        issue_pair;
  logic [9:0]  issue_row;
  logic [8:0]  issue_col;
  logic        issue_first;
  logic        issue_last;
  logic        issue_job_first;
  logic        issue_job_last;

  ofe_sched u_sched (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .adv             (adv),
    .cfg_rows        (cfg_rows),
    .cfg_stripe_cols (cfg_stripe_cols),
    .cfg_stripes     (cfg_stripes),
    .cfg_camera      (cfg_camera),
    .cfg_threshold   (cfg_threshold),
    .start_toggle    (start_toggle),
    .axil_reset      (axil_reset),
    .busy            (busy),
    .done_toggle     (done_toggle),
    .error_toggle    (error_toggle),
    .overrun_toggle  (overrun_toggle),
    .frame_cycles    (frame_cycles),
    .job_end         (job_end),
    .job_start       (job_start),
    .job_rows        (job_rows),
    .job_stripe_cols (job_stripe_cols),
    .job_stripes     (job_stripes),
    .job_camera      (job_camera),
    .job_threshold   (job_threshold),
    .first_beat      (first_beat),
    .framing_error   (framing_error),
    .fine_rows_cur   (fine_rows_cur),
    .fine_rows_prv   (fine_rows_prv),
    .coarse_rows_cur (coarse_rows_cur),
    .coarse_rows_prv (coarse_rows_prv),
    .fine_limit_cur  (fine_limit_cur),
    .fine_limit_prv  (fine_limit_prv),
    .coarse_limit    (coarse_limit),
    .flow_row_started(flow_row_started),
    .issue_read      (issue_read),
    .issue_phase     (issue_phase),
    .issue_level     (issue_level),
    .issue_word      (issue_word),
    .issue_cur_slot  (issue_cur_slot),
    .issue_prv_slot  (issue_prv_slot),
    .issue_cur_place (issue_cur_place),
    .issue_prv_place (issue_prv_place),
    .issue_pair      (issue_pair),
    .issue_row       (issue_row),
    .issue_col       (issue_col),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_job_first (issue_job_first),
    .issue_job_last  (issue_job_last)
  );

  // Decimator
  logic [5:0]       pool_request;
  logic [5:0][3:0]  pool_bank;
  logic [5:0][8:0]  pool_address;
  logic [3:0][31:0] pool_data;
  logic [5:0]       pool_grant;
  logic [1:0]       readback_valid;
  logic [1:0][31:0] readback_data;

  ofe_decimator u_decimator (
    .clk            (clk),
    .reset          (core_reset),
    .axil_reset     (axil_reset),
    .s_cur_tdata    (s_cur_tdata),
    .s_cur_tvalid   (s_cur_tvalid),
    .s_cur_tready   (s_cur_tready),
    .s_cur_tlast    (s_cur_tlast),
    .s_cur_tuser    (s_cur_tuser),
    .s_prv_tdata    (s_prv_tdata),
    .s_prv_tvalid   (s_prv_tvalid),
    .s_prv_tready   (s_prv_tready),
    .s_prv_tlast    (s_prv_tlast),
    .s_prv_tuser    (s_prv_tuser),
    .job_start      (job_start),
    .job_rows       (job_rows),
    .job_stripe_cols(job_stripe_cols),
    .job_stripes    (job_stripes),
    .error_info     (error_info),
    .framing_error  (framing_error),
    .first_beat     (first_beat),
    .fine_limit_cur (fine_limit_cur),
    .fine_limit_prv (fine_limit_prv),
    .coarse_limit   (coarse_limit),
    .fine_rows_cur  (fine_rows_cur),
    .fine_rows_prv  (fine_rows_prv),
    .coarse_rows_cur(coarse_rows_cur),
    .coarse_rows_prv(coarse_rows_prv),
    .pool_request   (pool_request),
    .pool_bank      (pool_bank),
    .pool_address   (pool_address),
    .pool_data      (pool_data),
    .pool_grant     (pool_grant),
    .readback_valid (readback_valid),
    .readback_data  (readback_data)
  );

  // Line-buffer pool
  logic [5:0]   flow_offset;
  logic         flow_read;
  logic         win_valid;
  logic         win_level;
  logic [9:0]   win_row;
  logic [8:0]   win_col;
  logic         win_first;
  logic         win_last;
  logic         win_job_first;
  logic         win_job_last;
  logic [5:0]   win_offset;
  logic [415:0] win_cur;
  logic [415:0] win_prv;

  ofe_linebuf u_linebuf (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .adv            (adv),
    .job_rows       (job_rows),
    .issue_read     (issue_read),
    .issue_phase    (issue_phase),
    .issue_level    (issue_level),
    .issue_word     (issue_word),
    .issue_cur_slot (issue_cur_slot),
    .issue_prv_slot (issue_prv_slot),
    .issue_cur_place(issue_cur_place),
    .issue_prv_place(issue_prv_place),
    .issue_pair     (issue_pair),
    .issue_row      (issue_row),
    .issue_col      (issue_col),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_job_first(issue_job_first),
    .issue_job_last (issue_job_last),
    .flow_offset    (flow_offset),
    .flow_read      (flow_read),
    .pool_request   (pool_request),
    .pool_bank      (pool_bank),
    .pool_address   (pool_address),
    .pool_data      (pool_data),
    .pool_grant     (pool_grant),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .win_valid      (win_valid),
    .win_level      (win_level),
    .win_row        (win_row),
    .win_col        (win_col),
    .win_first      (win_first),
    .win_last       (win_last),
    .win_job_first  (win_job_first),
    .win_job_last   (win_job_last),
    .win_offset     (win_offset),
    .win_cur        (win_cur),
    .win_prv        (win_prv)
  );

  // Gradient array
  logic         grad_valid;
  logic         grad_level;
  logic [9:0]   grad_row;
  logic [8:0]   grad_col;
  logic         grad_first;
  logic         grad_last;
  logic         grad_job_first;
  logic         grad_job_last;
  logic [5:0]   grad_offset;
  logic [395:0] grad_xx;
  logic [395:0] grad_yy;
  logic [417:0] grad_xy;
  logic [417:0] grad_xt;
  logic [417:0] grad_yt;

  ofe_gradient u_gradient (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .adv           (adv),
    .win_valid     (win_valid),
    .win_level     (win_level),
    .win_row       (win_row),
    .win_col       (win_col),
    .win_first     (win_first),
    .win_last      (win_last),
    .win_job_first (win_job_first),
    .win_job_last  (win_job_last),
    .win_offset    (win_offset),
    .win_cur       (win_cur),
    .win_prv       (win_prv),
    .grad_valid    (grad_valid),
    .grad_level    (grad_level),
    .grad_row      (grad_row),
    .grad_col      (grad_col),
    .grad_first    (grad_first),
    .grad_last     (grad_last),
    .grad_job_first(grad_job_first),
    .grad_job_last (grad_job_last),
    .grad_offset   (grad_offset),
    .grad_xx       (grad_xx),
    .grad_yy       (grad_yy),
    .grad_xy       (grad_xy),
    .grad_xt       (grad_xt),
    .grad_yt       (grad_yt)
  );

  // Accumulators
  logic        acc_valid;
  logic        acc_level;
  logic [9:0]  acc_row;
  logic [8:0]  acc_col;
  logic        acc_first;
  logic        acc_last;
  logic        acc_job_first;
  logic        acc_job_last;
  logic [5:0]  acc_offset [2];
  logic [29:0] acc_sxx [2];
  logic [29:0] acc_syy [2];
  logic [29:0] acc_sxy [2];
  logic [29:0] acc_sxt [2];
  logic [29:0] acc_syt [2];

  ofe_accum u_accum (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .adv           (adv),
    .grad_valid    (grad_valid),
    .grad_level    (grad_level),
    .grad_row      (grad_row),
    .grad_col      (grad_col),
    .grad_first    (grad_first),
    .grad_last     (grad_last),
    .grad_job_first(grad_job_first),
    .grad_job_last (grad_job_last),
    .grad_offset   (grad_offset),
    .grad_xx       (grad_xx),
    .grad_yy       (grad_yy),
    .grad_xy       (grad_xy),
    .grad_xt       (grad_xt),
    .grad_yt       (grad_yt),
    .acc_valid     (acc_valid),
    .acc_level     (acc_level),
    .acc_row       (acc_row),
    .acc_col       (acc_col),
    .acc_first     (acc_first),
    .acc_last      (acc_last),
    .acc_job_first (acc_job_first),
    .acc_job_last  (acc_job_last),
    .acc_offset_lo (acc_offset[0]),
    .acc_offset_hi (acc_offset[1]),
    .acc_sxx_lo    (acc_sxx[0]),
    .acc_syy_lo    (acc_syy[0]),
    .acc_sxy_lo    (acc_sxy[0]),
    .acc_sxt_lo    (acc_sxt[0]),
    .acc_syt_lo    (acc_syt[0]),
    .acc_sxx_hi    (acc_sxx[1]),
    .acc_syy_hi    (acc_syy[1]),
    .acc_sxy_hi    (acc_sxy[1]),
    .acc_sxt_hi    (acc_sxt[1]),
    .acc_syt_hi    (acc_syt[1])
  );

  // Solver lanes, lane 0 on the lower column of each pair
  logic        sol_valid [LANES];
  logic        sol_level [LANES];
  logic [9:0]  sol_row [LANES];
  logic [8:0]  sol_col [LANES];
  logic        sol_first [LANES];
  logic        sol_last [LANES];
  logic        sol_job_first [LANES];
  logic        sol_job_last [LANES];
  logic [31:0] sol_vector [LANES];
  logic [5:0]  sol_coarse [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ofe_solver #(
      .TAGS(lane == 0)
    ) u_solver (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .adv          (adv),
      .job_threshold(job_threshold),
      .acc_valid    (acc_valid),
      .acc_level    (acc_level),
      .acc_row      (acc_row),
      .acc_col      (acc_col),
      .acc_first    (acc_first),
      .acc_last     (acc_last),
      .acc_job_first(acc_job_first),
      .acc_job_last (acc_job_last),
      .acc_offset   (acc_offset[lane]),
      .acc_sxx      (acc_sxx[lane]),
      .acc_syy      (acc_syy[lane]),
      .acc_sxy      (acc_sxy[lane]),
      .acc_sxt      (acc_sxt[lane]),
      .acc_syt      (acc_syt[lane]),
      .sol_valid    (sol_valid[lane]),
      .sol_level    (sol_level[lane]),
      .sol_row      (sol_row[lane]),
      .sol_col      (sol_col[lane]),
      .sol_first    (sol_first[lane]),
      .sol_last     (sol_last[lane]),
      .sol_job_first(sol_job_first[lane]),
      .sol_job_last (sol_job_last[lane]),
      .sol_vector   (sol_vector[lane]),
      .sol_coarse   (sol_coarse[lane])
    );
  end

  // Coarse offsets
  ofe_flowbuf u_flowbuf (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .adv             (adv),
    .issue_pair      (issue_pair),
    .issue_level     (issue_level),
    .issue_row       (issue_row),
    .issue_col       (issue_col),
    .sol_valid       (sol_valid[0]),
    .sol_level       (sol_level[0]),
    .sol_row         (sol_row[0]),
    .sol_col         (sol_col[0]),
    .sol_coarse_lo   (sol_coarse[0]),
    .sol_coarse_hi   (sol_coarse[LANES-1]),
    .flow_offset     (flow_offset),
    .flow_read       (flow_read),
    .flow_row_started(flow_row_started)
  );

  // Output packer
  ofe_out u_out (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .job_stripe_cols(job_stripe_cols),
    .job_camera     (job_camera),
    .sol_valid      (sol_valid[0]),
    .sol_level      (sol_level[0]),
    .sol_col        (sol_col[0]),
    .sol_job_first  (sol_job_first[0]),
    .sol_job_last   (sol_job_last[0]),
    .sol_vector_lo  (sol_vector[0]),
    .sol_vector_hi  (sol_vector[LANES-1]),
    .m_flow_tdata   (m_flow_tdata),
    .m_flow_tvalid  (m_flow_tvalid),
    .m_flow_tlast   (m_flow_tlast),
    .m_flow_tuser   (m_flow_tuser),
    .m_flow_tready  (m_flow_tready),
    .adv            (adv),
    .job_end        (job_end)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
