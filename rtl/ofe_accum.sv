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

  // Weight the rows by shifts and adds, in four groups of four terms
  localparam int GROUPS = 4;

  logic signed [22:0] weighted_next [0:KINDS-1][0:1][0:GROUPS-1];
  logic signed [22:0] term [0:ROWS-1];

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          term[r] = 23'(product[kind][c][r]);
        end
        weighted_next[kind][c][0] = (term[5] <<< 2) + (term[5] <<< 1) + (term[4] <<< 2) + term[4];
        weighted_next[kind][c][1] = (term[6] <<< 2) + term[6] + (term[3] <<< 2) + (term[7] <<< 2);
        weighted_next[kind][c][2] = (term[2] <<< 1) + term[2] + (term[8] <<< 1) + term[8];
        weighted_next[kind][c][3] = (term[1] <<< 1) + (term[9] <<< 1) + term[0] + term[10];
      end
    end
  end

  logic signed [22:0] weighted [0:KINDS-1][0:1][0:GROUPS-1];
  logic               weight_valid;
  logic [29:0]        weight_tags;

  always_ff @(posedge gated_clk) begin
    weighted <= weighted_next;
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
        column_sum[kind][c] <= 25'(weighted[kind][c][0]) + 25'(weighted[kind][c][1]) + 25'(weighted[kind][c][2]) + 25'(weighted[kind][c][3]);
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
  logic [2:0]         pairs_counted;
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
  assign pairs_counted = (pairs_before == 3'(DEPTH)) ? 3'(DEPTH) : pairs_before + 3'd1;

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
      pairs_seen <= pairs_counted;
    end
  end

  // Choose the history terms of the next pair a stage early
  // This keeps the wide fan-out of the choice off the increment adders. The count is the one that the history will hold when the pair reaches the column stage.
  logic [2:0] pairs_next;
  logic       near_enable;
  logic       far_enable;

  assign pairs_next = (reset | weight_tags[9]) ? 3'd0 : (column_valid ? pairs_counted : pairs_seen);

  always_ff @(posedge gated_clk) begin
    near_enable <= pairs_next >= 3'd3;
    far_enable <= pairs_next >= 3'd6;
  end

  // Form the increment of each column, with columns left of the row taken as zero
  logic signed [26:0] near_lo [0:KINDS-1];
  logic signed [26:0] near_hi [0:KINDS-1];
  logic signed [26:0] far_lo [0:KINDS-1];
  logic signed [26:0] far_hi [0:KINDS-1];
  logic signed [26:0] increment_lo_next [0:KINDS-1];
  logic signed [26:0] increment_hi_next [0:KINDS-1];

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      near_lo[kind] = near_enable ? 27'(history[3][kind][0]) : 27'sd0;
      near_hi[kind] = near_enable ? 27'(history[3][kind][1]) : 27'sd0;
      far_lo[kind] = far_enable ? 27'(history[6][kind][0]) : 27'sd0;
      far_hi[kind] = far_enable ? 27'(history[6][kind][1]) : 27'sd0;
      increment_lo_next[kind] = 27'(column_sum[kind][0]) - (near_lo[kind] <<< 1) + far_lo[kind];
      increment_hi_next[kind] = 27'(column_sum[kind][1]) - (near_hi[kind] <<< 1) + far_hi[kind];
    end
  end

  logic signed [26:0] increment_lo [0:KINDS-1];
  logic signed [26:0] increment_hi [0:KINDS-1];
  logic               increment_valid;
  logic [23:0]        increment_tags;
  logic [5:0]         increment_offset_lo;
  logic [5:0]         increment_offset_hi;

  always_ff @(posedge gated_clk) begin
    increment_lo <= increment_lo_next;
    increment_hi <= increment_hi_next;
    increment_tags <= column_tags[29:6];
    increment_offset_lo <= offset_history[3];
    increment_offset_hi <= offset_history[2];
    if (reset) begin
      increment_valid <= 1'b0;
    end else begin
      increment_valid <= column_valid;
    end
  end

  // Combine the two increments into the steps of the pair
  logic signed [26:0] step_one [0:KINDS-1];
  logic signed [27:0] step_both [0:KINDS-1];
  logic signed [28:0] step_sum [0:KINDS-1];
  logic               step_valid;
  logic [23:0]        step_tags;
  logic [5:0]         step_offset_lo;
  logic [5:0]         step_offset_hi;

  always_ff @(posedge gated_clk) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      step_one[kind] <= increment_lo[kind];
      step_both[kind] <= 28'(increment_lo[kind]) + 28'(increment_hi[kind]);
      step_sum[kind] <= (29'(increment_lo[kind]) <<< 1) + 29'(increment_hi[kind]);
    end
    step_tags <= increment_tags;
    step_offset_lo <= increment_offset_lo;
    step_offset_hi <= increment_offset_hi;
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= increment_valid;
    end
  end

  // Advance the difference by two columns, restarting at the first pair of a row
  logic signed [29:0] difference [0:KINDS-1];
  logic signed [29:0] difference_now [0:KINDS-1];
  logic               step_first;
  logic               difference_clk;

  assign step_first = step_tags[3];

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      difference_now[kind] = step_first ? 30'sd0 : difference[kind];
    end
  end

  // Clock the difference only for pairs that are present
  ofe_clock_gate u_difference_gate (
    .clk        (clk),
    .enable     ((adv & step_valid) | reset),
    .test_enable(scan_en),
    .gated_clk  (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      difference[kind] <= difference_now[kind] + 30'(step_both[kind]);
    end
  end

  // Form what the pair adds to the window sum, which leaves one adder in its loop
  logic signed [29:0] window_advance [0:KINDS-1];
  logic signed [29:0] lower_advance [0:KINDS-1];
  logic               advance_valid;
  logic [23:0]        advance_tags;
  logic [5:0]         advance_offset_lo;
  logic [5:0]         advance_offset_hi;

  always_ff @(posedge gated_clk) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      window_advance[kind] <= (difference_now[kind] <<< 1) + 30'(step_sum[kind]);
      lower_advance[kind] <= difference_now[kind] + 30'(step_one[kind]);
    end
    advance_tags <= step_tags;
    advance_offset_lo <= step_offset_lo;
    advance_offset_hi <= step_offset_hi;
    if (reset) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= step_valid;
    end
  end

  // Advance the window sum by two columns, restarting at the first pair of a row
  logic signed [29:0] window_sum [0:KINDS-1];
  logic signed [29:0] window_now [0:KINDS-1];
  logic               advance_first;
  logic               window_clk;

  assign advance_first = advance_tags[3];

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      window_now[kind] = advance_first ? 30'sd0 : window_sum[kind];
    end
  end

  // Clock the window sum only for pairs that are present
  ofe_clock_gate u_window_gate (
    .clk        (clk),
    .enable     ((adv & advance_valid) | reset),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      window_sum[kind] <= window_now[kind] + window_advance[kind];
    end
  end

  logic [23:0] output_tags;

  always_ff @(posedge gated_clk) begin
    acc_sxx_lo <= window_now[0] + lower_advance[0];
    acc_syy_lo <= window_now[1] + lower_advance[1];
    acc_sxy_lo <= window_now[2] + lower_advance[2];
    acc_sxt_lo <= window_now[3] + lower_advance[3];
    acc_syt_lo <= window_now[4] + lower_advance[4];
    acc_offset_lo <= advance_offset_lo;
    acc_offset_hi <= advance_offset_hi;
    output_tags <= advance_tags;
    if (reset) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= advance_valid;
    end
  end

  // The upper lane's sum is the window sum itself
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
