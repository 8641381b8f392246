// Gradient array
module ofe_gradient (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         adv,
  input  logic         win_valid,
  input  logic         win_level,
  input  logic [9:0]   win_row,
  input  logic [8:0]   win_col,
  input  logic         win_first,
  input  logic         win_last,
  input  logic         win_job_first,
  input  logic         win_job_last,
  input  logic [5:0]   win_offset,
  input  logic [415:0] win_cur,
  input  logic [415:0] win_prv,
  output logic         grad_valid,
  output logic         grad_level,
  output logic [9:0]   grad_row,
  output logic [8:0]   grad_col,
  output logic         grad_first,
  output logic         grad_last,
  output logic         grad_job_first,
  output logic         grad_job_last,
  output logic [5:0]   grad_offset,
  output logic [395:0] grad_xx,
  output logic [395:0] grad_yy,
  output logic [417:0] grad_xy,
  output logic [417:0] grad_xt,
  output logic [417:0] grad_yt
);

  // Products are packed by index 11 * c + r, for column x + c and row y - 5 + r
  localparam int ROWS = 11;
  localparam int POINTS = 2 * ROWS;

  logic gated_clk;

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (adv | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Sum both frames for the central differences
  logic [7:0] previous [0:3][0:12];
  logic [7:0] current [0:3][0:12];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 13; row++) begin
        previous[column][row] = win_prv[8 * (4 * row + column) +: 8];
        current[column][row] = win_cur[8 * (4 * row + column) +: 8];
      end
    end
  end

  // Register the frame sums and It
  // Only the inner columns keep their top and bottom rows, since Ix never reads those of the outer columns.
  logic [8:0]        frame_sum [0:3][0:12];
  logic signed [8:0] it_early [0:POINTS-1];
  logic              sum_valid;
  logic [29:0]       sum_tags;

  always_ff @(posedge gated_clk) begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 13; row++) begin
        if (column == 1 || column == 2 || (row > 0 && row < 12)) begin
          frame_sum[column][row] <= {1'b0, previous[column][row]} + {1'b0, current[column][row]};
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        it_early[ROWS * c + r] <= $signed({1'b0, current[c + 1][r + 1]}) - $signed({1'b0, previous[c + 1][r + 1]});
      end
    end
    sum_tags <= {win_level, win_row, win_col, win_first, win_last, win_job_first, win_job_last, win_offset};
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= win_valid;
    end
  end

  // Take the differences of the two entering columns
  logic signed [9:0] ix_next [0:POINTS-1];
  logic signed [9:0] iy_next [0:POINTS-1];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < ROWS; r++) begin
        ix_next[ROWS * c + r] = $signed({1'b0, frame_sum[c + 2][r + 1]}) - $signed({1'b0, frame_sum[c][r + 1]});
        iy_next[ROWS * c + r] = $signed({1'b0, frame_sum[c + 1][r + 2]}) - $signed({1'b0, frame_sum[c + 1][r]});
      end
    end
  end

  // Register the gradients
  logic signed [9:0] ix [0:POINTS-1];
  logic signed [9:0] iy [0:POINTS-1];
  logic signed [8:0] it [0:POINTS-1];
  logic              difference_valid;
  logic [29:0]       difference_tags;

  always_ff @(posedge gated_clk) begin
    ix <= ix_next;
    iy <= iy_next;
    it <= it_early;
    difference_tags <= sum_tags;
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= sum_valid;
    end
  end

  // Form the half products and hold Ix and Iy
  // Each cross product is split at bit 5 of Ix or Iy, so that a half multiplies by a 5-bit digit only, and the next stage joins the halves.
  logic signed [9:0]  ix_delayed [0:POINTS-1];
  logic signed [9:0]  iy_delayed [0:POINTS-1];
  logic signed [13:0] high_xy [0:POINTS-1];
  logic signed [14:0] low_xy [0:POINTS-1];
  logic signed [12:0] high_xt [0:POINTS-1];
  logic signed [13:0] low_xt [0:POINTS-1];
  logic signed [12:0] high_yt [0:POINTS-1];
  logic signed [13:0] low_yt [0:POINTS-1];
  logic               half_valid;
  logic [29:0]        half_tags;

  always_ff @(posedge gated_clk) begin
    for (int point = 0; point < POINTS; point++) begin
      ix_delayed[point] <= ix[point];
      iy_delayed[point] <= iy[point];
      high_xy[point] <= ix[point] * $signed(iy[point][9:5]);
      low_xy[point] <= ix[point] * $signed({1'b0, iy[point][4:0]});
      high_xt[point] <= it[point] * $signed(ix[point][9:5]);
      low_xt[point] <= it[point] * $signed({1'b0, ix[point][4:0]});
      high_yt[point] <= it[point] * $signed(iy[point][9:5]);
      low_yt[point] <= it[point] * $signed({1'b0, iy[point][4:0]});
    end
    half_tags <= difference_tags;
    if (reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= difference_valid;
    end
  end

  // Square Ix and Iy and join the halves
  // The products with It keep 18 bits, since |Ix It| stays below 2^17.
  logic signed [19:0] square_x [0:POINTS-1];
  logic signed [19:0] square_y [0:POINTS-1];
  logic signed [17:0] product_xt [0:POINTS-1];
  logic signed [17:0] product_yt [0:POINTS-1];
  logic [29:0]        product_tags;

  always_comb begin
    for (int point = 0; point < POINTS; point++) begin
      square_x[point] = ix_delayed[point] * ix_delayed[point];
      square_y[point] = iy_delayed[point] * iy_delayed[point];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int point = 0; point < POINTS; point++) begin
      grad_xx[18 * point +: 18] <= square_x[point][17:0];
      grad_yy[18 * point +: 18] <= square_y[point][17:0];
      grad_xy[19 * point +: 19] <= 19'((19'(high_xy[point]) <<< 5) + 19'(low_xy[point]));
      product_xt[point] <= 18'((18'(high_xt[point]) <<< 5) + 18'(low_xt[point]));
      product_yt[point] <= 18'((18'(high_yt[point]) <<< 5) + 18'(low_yt[point]));
    end
    product_tags <= half_tags;
    if (reset) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= half_valid;
    end
  end

  // Copy the sign of the products with It to the port
  always_comb begin
    for (int point = 0; point < POINTS; point++) begin
      grad_xt[19 * point +: 19] = 19'(product_xt[point]);
      grad_yt[19 * point +: 19] = 19'(product_yt[point]);
    end
  end

  assign {grad_level, grad_row, grad_col, grad_first, grad_last, grad_job_first, grad_job_last, grad_offset} = product_tags;

endmodule
