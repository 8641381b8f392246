// Window accumulators
module ofe_accum (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         adv,
  input  logic         grad_valid,
  input  logic         grad_level,
  input  logic [9:0]   grad_row,
  input  logic [8:0]   grad_col,
  input  logic         grad_first,
  input  logic         grad_last,
  input  logic         grad_job_first,
  input  logic         grad_job_last,
  input  logic [5:0]   grad_offset,
  input  logic [395:0] grad_xx,
  input  logic [395:0] grad_yy,
  input  logic [417:0] grad_xy,
  input  logic [417:0] grad_xt,
  input  logic [417:0] grad_yt,
  output logic         acc_valid,
  output logic         acc_level,
  output logic [9:0]   acc_row,
  output logic [8:0]   acc_col,
  output logic         acc_first,
  output logic         acc_last,
  output logic         acc_job_first,
  output logic         acc_job_last,
  output logic [5:0]   acc_offset_lo,
  output logic [5:0]   acc_offset_hi,
  output logic [29:0]  acc_sxx_lo,
  output logic [29:0]  acc_syy_lo,
  output logic [29:0]  acc_sxy_lo,
  output logic [29:0]  acc_sxt_lo,
  output logic [29:0]  acc_syt_lo,
  output logic [29:0]  acc_sxx_hi,
  output logic [29:0]  acc_syy_hi,
  output logic [29:0]  acc_sxy_hi,
  output logic [29:0]  acc_sxt_hi,
  output logic [29:0]  acc_syt_hi
);

  localparam int ROWS = 11;
  localparam int KINDS = 5;
  localparam int DEPTH = 6;

  logic gated_clk;

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (adv | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Unpack the products as signed words, in the order xx, yy, xy, xt, yt
  logic signed [18:0] product [0:KINDS-1][0:1][0:ROWS-1];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        product[0][c][r] = $signed({1'b0, grad_xx[18 * (ROWS * c + r) +: 18]});
        product[1][c][r] = $signed({1'b0, grad_yy[18 * (ROWS * c + r) +: 18]});
        product[2][c][r] = $signed(grad_xy[19 * (ROWS * c + r) +: 19]);
        product[3][c][r] = $signed(grad_xt[19 * (ROWS * c + r) +: 19]);
        product[4][c][r] = $signed(grad_yt[19 * (ROWS * c + r) +: 19]);
      end
    end
  end

  // Weight the inner rows (6, 5, 4) and the outer rows (3, 2, 1) by shifts and adds
  logic signed [24:0] inner_next [0:KINDS-1][0:1];
  logic signed [24:0] outer_next [0:KINDS-1][0:1];
  logic signed [24:0] term [0:ROWS-1];

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          term[r] = 25'(product[kind][c][r]);
        end
        inner_next[kind][c] = (term[5] <<< 2) + (term[5] <<< 1) + (term[4] <<< 2) + term[4] + (term[6] <<< 2) + term[6] + (term[3] <<< 2) + (term[7] <<< 2);
        outer_next[kind][c] = (term[2] <<< 1) + term[2] + (term[8] <<< 1) + term[8] + (term[1] <<< 1) + (term[9] <<< 1) + term[0] + term[10];
      end
    end
  end

  logic signed [24:0] inner [0:KINDS-1][0:1];
  logic signed [24:0] outer [0:KINDS-1][0:1];
  logic               weight_valid;
  logic [29:0]        weight_tags;

  always_ff @(posedge gated_clk) begin
    inner <= inner_next;
    outer <= outer_next;
    weight_tags <= {grad_level, grad_row, grad_col, grad_first, grad_last, grad_job_first, grad_job_last, grad_offset};
    if (reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= grad_valid;
    end
  end

  // Finish the column sums
  logic signed [24:0] column_sum [0:KINDS-1][0:1];
  logic               column_valid;
  logic [29:0]        column_tags;

  always_ff @(posedge gated_clk) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int c = 0; c < 2; c++) begin
        column_sum[kind][c] <= inner[kind][c] + outer[kind][c];
      end
    end
    column_tags <= weight_tags;
    if (reset) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= weight_valid;
    end
  end

  // Keep the column sums and offsets of the last six pairs of the row
  logic               history_clk;
  logic signed [24:0] history [1:DEPTH][0:KINDS-1][0:1];
  logic [5:0]         offset_history [1:3];
  logic [2:0]         pairs_seen;
  logic [2:0]         pairs_before;
  logic               column_first;

  // Clock the history only for pairs that are present, so that bubbles never shift it
  ofe_clock_gate u_history_gate (
    .clk        (clk),
    .enable     ((adv & column_valid) | reset),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  assign column_first = column_tags[9];
  assign pairs_before = column_first ? 3'd0 : pairs_seen;

  always_ff @(posedge history_clk) begin
    history[1] <= column_sum;
    for (int depth = 2; depth <= DEPTH; depth++) begin
      history[depth] <= history[depth - 1];
    end
    offset_history[1] <= column_tags[5:0];
    offset_history[2] <= offset_history[1];
    offset_history[3] <= offset_history[2];
    if (reset) begin
      pairs_seen <= 3'd0;
    end else begin
      pairs_seen <= (pairs_before == 3'(DEPTH)) ? 3'(DEPTH) : pairs_before + 3'd1;
    end
  end

  // Form the recurrence increments, with columns left of the row taken as zero
  logic signed [29:0] near_lo [0:KINDS-1];
  logic signed [29:0] near_hi [0:KINDS-1];
  logic signed [29:0] far_lo [0:KINDS-1];
  logic signed [29:0] far_hi [0:KINDS-1];
  logic signed [29:0] entering_lo [0:KINDS-1];
  logic signed [29:0] entering_hi [0:KINDS-1];
  logic signed [29:0] step_one_next [0:KINDS-1];
  logic signed [29:0] step_both_next [0:KINDS-1];
  logic signed [29:0] step_sum_next [0:KINDS-1];

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      entering_lo[kind] = 30'(column_sum[kind][0]);
      entering_hi[kind] = 30'(column_sum[kind][1]);
      near_lo[kind] = (pairs_before >= 3'd3) ? 30'(history[3][kind][0]) : 30'sd0;
      near_hi[kind] = (pairs_before >= 3'd3) ? 30'(history[3][kind][1]) : 30'sd0;
      far_lo[kind] = (pairs_before >= 3'd6) ? 30'(history[6][kind][0]) : 30'sd0;
      far_hi[kind] = (pairs_before >= 3'd6) ? 30'(history[6][kind][1]) : 30'sd0;
      step_one_next[kind] = entering_lo[kind] - (near_lo[kind] <<< 1) + far_lo[kind];
      step_both_next[kind] = entering_lo[kind] - (near_lo[kind] <<< 1) + far_lo[kind] + entering_hi[kind] - (near_hi[kind] <<< 1) + far_hi[kind];
      step_sum_next[kind] = (entering_lo[kind] <<< 1) - (near_lo[kind] <<< 2) + (far_lo[kind] <<< 1) + entering_hi[kind] - (near_hi[kind] <<< 1) + far_hi[kind];
    end
  end

  logic signed [29:0] step_one [0:KINDS-1];
  logic signed [29:0] step_both [0:KINDS-1];
  logic signed [29:0] step_sum [0:KINDS-1];
  logic               step_valid;
  logic [23:0]        step_tags;
  logic [5:0]         step_offset_lo;
  logic [5:0]         step_offset_hi;

  always_ff @(posedge gated_clk) begin
    step_one <= step_one_next;
    step_both <= step_both_next;
    step_sum <= step_sum_next;
    step_tags <= column_tags[29:6];
    step_offset_lo <= offset_history[3];
    step_offset_hi <= offset_history[2];
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= column_valid;
    end
  end

  // Advance the window sums by two columns, restarting at the first pair of a row
  logic signed [29:0] window_sum [0:KINDS-1];
  logic signed [29:0] difference [0:KINDS-1];
  logic signed [29:0] window_now [0:KINDS-1];
  logic signed [29:0] difference_now [0:KINDS-1];
  logic signed [29:0] window_lo [0:KINDS-1];
  logic               step_first;

  assign step_first = step_tags[3];

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      window_now[kind] = step_first ? 30'sd0 : window_sum[kind];
      difference_now[kind] = step_first ? 30'sd0 : difference[kind];
      window_lo[kind] = window_now[kind] + difference_now[kind] + step_one[kind];
    end
  end

  // Clock the recurrence state only for pairs that are present
  logic recurrence_clk;

  ofe_clock_gate u_recurrence_gate (
    .clk        (clk),
    .enable     ((adv & step_valid) | reset),
    .test_enable(scan_en),
    .gated_clk  (recurrence_clk)
  );

  always_ff @(posedge recurrence_clk) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      window_sum[kind] <= window_now[kind] + (difference_now[kind] <<< 1) + step_sum[kind];
      difference[kind] <= difference_now[kind] + step_both[kind];
    end
  end

  logic [23:0] output_tags;

  always_ff @(posedge gated_clk) begin
    acc_sxx_lo <= window_lo[0];
    acc_syy_lo <= window_lo[1];
    acc_sxy_lo <= window_lo[2];
    acc_sxt_lo <= window_lo[3];
    acc_syt_lo <= window_lo[4];
    acc_offset_lo <= step_offset_lo;
    acc_offset_hi <= step_offset_hi;
    output_tags <= step_tags;
    if (reset) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= step_valid;
    end
  end

  // The upper lane's sum is the recurrence state itself
  assign acc_sxx_hi = window_sum[0];
  assign acc_syy_hi = window_sum[1];
  assign acc_sxy_hi = window_sum[2];
  assign acc_sxt_hi = window_sum[3];
  assign acc_syt_hi = window_sum[4];

  // Report the column of the lower lane's window, five left of the entering pair
  assign acc_level = output_tags[23];
  assign acc_row = output_tags[22:13];
  assign acc_col = output_tags[12:4] - 9'd5;
  assign acc_first = output_tags[3];
  assign acc_last = output_tags[2];
  assign acc_job_first = output_tags[1];
  assign acc_job_last = output_tags[0];

endmodule
