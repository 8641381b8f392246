// Flow output
module ofe_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [6:0]  job_stripe_cols,
  input  logic [2:0]  job_camera,
  input  logic        sol_valid,
  input  logic        sol_level,
  input  logic [8:0]  sol_col,
  input  logic        sol_job_first,
  input  logic        sol_job_last,
  input  logic [31:0] sol_vector_lo,
  input  logic [31:0] sol_vector_hi,
  output logic [63:0] m_flow_tdata,
  output logic        m_flow_tvalid,
  output logic        m_flow_tlast,
  output logic [4:0]  m_flow_tuser,
  input  logic        m_flow_tready,
  output logic        adv,
  output logic        job_end
);

  logic gated_clk;

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (adv | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Select output columns: coarse pairs (even, odd) from 12, fine pairs (odd, even) from 25
  logic [8:0]  coarse_last;
  logic [8:0]  fine_last;
  logic        in_range;
  logic        row_end;
  logic        beat_valid;
  logic [31:0] held_even;
  logic        first_pending;
  logic [63:0] beat_data;
  logic [4:0]  beat_user;
  logic        beat_job_last;

  assign coarse_last = {2'd0, job_stripe_cols} + 9'd10;
  assign fine_last = {1'b0, job_stripe_cols, 1'b0} + 9'd23;

  always_comb begin
    if (sol_level) begin
      in_range = (sol_col >= 9'd12) && (sol_col <= coarse_last);
      row_end = sol_col == coarse_last;
      beat_data = {sol_vector_hi, sol_vector_lo};
    end else begin
      in_range = (sol_col >= 9'd25) && (sol_col <= fine_last);
      row_end = sol_col == fine_last;
      beat_data = {sol_vector_lo, held_even};
    end
    beat_valid = sol_valid && in_range;
    beat_user = {job_camera, sol_level, first_pending | sol_job_first};
    beat_job_last = sol_job_last;
  end

  // Hold the even column of each fine pair for the next beat
  always_ff @(posedge gated_clk) begin
    if (sol_valid) begin
      held_even <= sol_vector_hi;
    end
    if (reset) begin
      first_pending <= 1'b0;
    end else if (sol_valid) begin
      first_pending <= (first_pending | sol_job_first) & !beat_valid;
    end
  end

  // Take a beat in every cycle that the pipeline advances
  logic push;
  logic pop;

  assign push = adv && beat_valid;
  assign pop = m_flow_tvalid && m_flow_tready;

  // Keep the beat at the port and one spare
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic [4:0]  spare_user;
  logic        spare_job_last;
  logic        head_job_last;
  logic        head_load;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign head_load = pop || !m_flow_tvalid;
  assign head_valid_next = head_load ? (spare_valid || push) : 1'b1;
  assign spare_valid_next = head_load ? (spare_valid && push) : (spare_valid || push);

  always_ff @(posedge clk) begin
    if (head_load && (spare_valid || push)) begin
      if (spare_valid) begin
        m_flow_tdata <= spare_data;
        m_flow_tlast <= spare_last;
        m_flow_tuser <= spare_user;
        head_job_last <= spare_job_last;
      end else begin
        m_flow_tdata <= beat_data;
        m_flow_tlast <= row_end;
        m_flow_tuser <= beat_user;
        head_job_last <= beat_job_last;
      end
    end
    if (push && !(head_load && !spare_valid)) begin
      spare_data <= beat_data;
      spare_last <= row_end;
      spare_user <= beat_user;
      spare_job_last <= beat_job_last;
    end
    if (reset) begin
      m_flow_tvalid <= 1'b0;
      m_flow_tlast <= 1'b0;
      m_flow_tuser <= 5'd0;
      spare_valid <= 1'b0;
      adv <= 1'b0;
    end else begin
      m_flow_tvalid <= head_valid_next;
      spare_valid <= spare_valid_next;
      adv <= !(head_valid_next && spare_valid_next);
    end
  end

  assign job_end = pop && head_job_last;

endmodule
