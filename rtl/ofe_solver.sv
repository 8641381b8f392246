// Solver lane
module ofe_solver #(
  parameter bit TAGS = 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        adv,
  input  logic [15:0] job_threshold,
  input  logic        acc_valid,
  input  logic        acc_level,
  input  logic [9:0]  acc_row,
  input  logic [8:0]  acc_col,
  input  logic        acc_first,
  input  logic        acc_last,
  input  logic        acc_job_first,
  input  logic        acc_job_last,
  input  logic [5:0]  acc_offset,
  input  logic [29:0] acc_sxx,
  input  logic [29:0] acc_syy,
  input  logic [29:0] acc_sxy,
  input  logic [29:0] acc_sxt,
  input  logic [29:0] acc_syt,
  output logic        sol_valid,
  output logic        sol_level,
  output logic [9:0]  sol_row,
  output logic [8:0]  sol_col,
  output logic        sol_first,
  output logic        sol_last,
  output logic        sol_job_first,
  output logic        sol_job_last,
  output logic [31:0] sol_vector,
  output logic [5:0]  sol_coarse
);

  // Input capture, three multiply stages, the determinant check, the dividend, 15 quotient bits and the output
  localparam int STAGES = 22;
  localparam int QUOTIENT_BITS = 15;
  localparam int DIVIDE_FIRST = 6;

  logic gated_clk;

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (adv | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Carry the pixel offset down every stage
  logic [5:0] offset_stage [1:STAGES-1];

  always_ff @(posedge gated_clk) begin
    offset_stage[1] <= acc_offset;
    for (int stage = 2; stage < STAGES; stage++) begin
      offset_stage[stage] <= offset_stage[stage - 1];
    end
  end

  // Carry the tags only where the lane reports them
  if (TAGS) begin : g_tags
    logic [23:0] tags [1:STAGES];
    logic        valid [1:STAGES];

    always_ff @(posedge gated_clk) begin
      tags[1] <= {acc_level, acc_row, acc_col, acc_first, acc_last, acc_job_first, acc_job_last};
      for (int stage = 2; stage <= STAGES; stage++) begin
        tags[stage] <= tags[stage - 1];
      end
      for (int stage = 1; stage <= STAGES; stage++) begin
        if (reset) begin
          valid[stage] <= 1'b0;
        end else if (stage == 1) begin
          valid[stage] <= acc_valid;
        end else begin
          valid[stage] <= valid[stage - 1];
        end
      end
    end

    assign sol_valid = valid[STAGES];
    assign {sol_level, sol_row, sol_col, sol_first, sol_last, sol_job_first, sol_job_last} = tags[STAGES];
  end else begin : g_no_tags
    assign sol_valid = 1'b0;
    assign {sol_level, sol_row, sol_col, sol_first, sol_last, sol_job_first, sol_job_last} = '0;
  end

  // Capture the sums scaled down by 256, so that the wires from the accumulators get a cycle of their own
  logic signed [21:0] axx;
  logic signed [21:0] ayy;
  logic signed [21:0] axy;
  logic signed [21:0] bx;
  logic signed [21:0] by;

  always_ff @(posedge gated_clk) begin
    axx <= 22'($signed(acc_sxx) >>> 8);
    ayy <= 22'($signed(acc_syy) >>> 8);
    axy <= 22'($signed(acc_sxy) >>> 8);
    bx <= 22'($signed(acc_sxt) >>> 8);
    by <= 22'($signed(acc_syt) >>> 8);
  end

  // Pair the factors of det, nx and ny
  logic signed [21:0] left [0:5];
  logic signed [21:0] right [0:5];

  assign left[0] = axx;
  assign right[0] = ayy;
  assign left[1] = axy;
  assign right[1] = axy;
  assign left[2] = axy;
  assign right[2] = by;
  assign left[3] = ayy;
  assign right[3] = bx;
  assign left[4] = axy;
  assign right[4] = bx;
  assign left[5] = axx;
  assign right[5] = by;

  // Pick one radix-4 Booth row, from the factor and three bits of the multiplier
  // A negative row is left in ones' complement, and its missing 1 is added by the caller at the row's lowest bit.
  function automatic logic signed [22:0] booth_row(input logic signed [21:0] factor, input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: return 23'(factor);
      3'b011:         return 23'(factor) <<< 1;
      3'b100:         return ~(23'(factor) <<< 1);
      3'b101, 3'b110: return ~23'(factor);
      default:        return 23'sd0;
    endcase
  endfunction

  // Recode the right factors into eleven Booth digits
  logic signed [22:0] row [0:5][0:10];
  logic [10:0]        negative_row [0:5];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      for (int digit = 0; digit < 11; digit++) begin
        if (digit == 0) begin
          row[index][digit] = booth_row(left[index], {right[index][1:0], 1'b0});
          negative_row[index][digit] = right[index][1];
        end else begin
          row[index][digit] = booth_row(left[index], right[index][2 * digit + 1 -: 3]);
          negative_row[index][digit] = right[index][2 * digit + 1] & ~(right[index][2 * digit] & right[index][2 * digit - 1]);
        end
      end
    end
  end

  // Sum the rows of digits 0-3, 4-7 and 8-10 into three parts
  // The missing 1 of a negative row sits in a free low bit of the next row, so a part adds at most four operands.
  // That of the last row in each part waits in partial_carry and is added with the parts.
  logic signed [29:0] partial_low [0:5];
  logic signed [29:0] partial_middle [0:5];
  logic signed [27:0] partial_high [0:5];
  logic [2:0]         partial_carry [0:5];

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 6; index++) begin
      partial_low[index] <= 30'(row[index][0])
        + 30'($signed({row[index][1], 1'b0, negative_row[index][0]}))
        + 30'($signed({row[index][2], 1'b0, negative_row[index][1], 2'b00}))
        + 30'($signed({row[index][3], 1'b0, negative_row[index][2], 4'b0000}));
      partial_middle[index] <= 30'(row[index][4])
        + 30'($signed({row[index][5], 1'b0, negative_row[index][4]}))
        + 30'($signed({row[index][6], 1'b0, negative_row[index][5], 2'b00}))
        + 30'($signed({row[index][7], 1'b0, negative_row[index][6], 4'b0000}));
      partial_high[index] <= 28'(row[index][8])
        + 28'($signed({row[index][9], 1'b0, negative_row[index][8]}))
        + 28'($signed({row[index][10], 1'b0, negative_row[index][9], 2'b00}));
      partial_carry[index] <= {negative_row[index][10], negative_row[index][7], negative_row[index][3]};
    end
  end

  // Join the parts into the six products
  logic signed [43:0] product [0:5];

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 6; index++) begin
      product[index] <= 44'(partial_low[index])
        + (44'(partial_middle[index]) <<< 8)
        + (44'(partial_high[index]) <<< 16)
        + 44'({partial_carry[index][2], 5'd0, partial_carry[index][1], 7'd0, partial_carry[index][0], 6'd0});
    end
  end

  // Take the differences into det, nx and ny
  logic signed [43:0] det;
  logic signed [43:0] nx;
  logic signed [43:0] ny;

  always_ff @(posedge gated_clk) begin
    det <= product[0] - product[1];
    nx <= product[2] - product[3];
    ny <= product[4] - product[5];
  end

  // Check the determinant and take magnitudes
  logic        solvable;
  logic [41:0] divisor;
  logic [41:0] magnitude [0:1];
  logic [1:0]  negative;

  always_ff @(posedge gated_clk) begin
    solvable <= (det > 44'sd0) && (det >= $signed({12'd0, job_threshold, 16'd0}));
    divisor <= det[41:0];
    magnitude[0] <= nx[43] ? 42'(-nx) : nx[41:0];
    magnitude[1] <= ny[43] ? 42'(-ny) : ny[41:0];
    negative <= {ny[43], nx[43]};
  end

  // Form the rounded dividend
  logic [52:0] dividend [0:1];
  logic [1:0]  saturated [DIVIDE_FIRST+1:STAGES-1];
  logic        usable [DIVIDE_FIRST:STAGES-1];
  logic [1:0]  sign [DIVIDE_FIRST:STAGES-1];
  logic [41:0] divisor_stage [DIVIDE_FIRST:STAGES-2];

  always_ff @(posedge gated_clk) begin
    for (int component = 0; component < 2; component++) begin
      dividend[component] <= {1'b0, magnitude[component], 10'd0} + 53'(divisor[41:1]);
    end
    usable[DIVIDE_FIRST] <= solvable;
    sign[DIVIDE_FIRST] <= negative;
    divisor_stage[DIVIDE_FIRST] <= divisor;
    for (int stage = DIVIDE_FIRST + 1; stage < STAGES; stage++) begin
      usable[stage] <= usable[stage - 1];
      sign[stage] <= sign[stage - 1];
    end
    for (int stage = DIVIDE_FIRST + 1; stage < STAGES - 1; stage++) begin
      divisor_stage[stage] <= divisor_stage[stage - 1];
    end
  end

  // Find the quotients of 32768 and more beside the first quotient bit
  always_ff @(posedge gated_clk) begin
    for (int component = 0; component < 2; component++) begin
      saturated[DIVIDE_FIRST + 1][component] <= {4'd0, dividend[component][52:15]} >= divisor_stage[DIVIDE_FIRST];
    end
    for (int stage = DIVIDE_FIRST + 2; stage < STAGES; stage++) begin
      saturated[stage] <= saturated[stage - 1];
    end
  end

  // Divide by restoring subtraction, one quotient bit a stage
  for (genvar step = 0; step < QUOTIENT_BITS; step++) begin : g_divide
    localparam int BIT = QUOTIENT_BITS - 1 - step;
    localparam int WIDTH_IN = (43 + BIT < 53) ? 43 + BIT : 53;
    localparam int WIDTH_OUT = (42 + BIT < 53) ? 42 + BIT : 53;
    localparam int TRIAL_WIDTH = (WIDTH_IN - BIT > 42) ? WIDTH_IN - BIT + 1 : 43;

    logic [WIDTH_IN-1:0] remainder_in [0:1];
    logic [step:0]       quotient [0:1];

    for (genvar component = 0; component < 2; component++) begin : g_component
      logic [TRIAL_WIDTH-1:0] trial;
      logic [WIDTH_IN-1:0]    reduced;
      logic                   fits;

      if (step == 0) begin : g_first
        assign remainder_in[component] = dividend[component];
      end else begin : g_next
        assign remainder_in[component] = g_divide[step - 1].g_component[component].g_keep.remainder;
      end

      assign trial = TRIAL_WIDTH'(remainder_in[component][WIDTH_IN-1:BIT]) - TRIAL_WIDTH'(divisor_stage[DIVIDE_FIRST + step]);
      assign fits = !trial[TRIAL_WIDTH-1];

      if (BIT > 0) begin : g_low
        assign reduced = {trial[WIDTH_IN-BIT-1:0], remainder_in[component][BIT-1:0]};
      end else begin : g_last
        assign reduced = trial[WIDTH_IN-1:0];
      end

      // Drop the remainder after the last bit, which nothing reads
      if (BIT > 0) begin : g_keep
        logic [WIDTH_OUT-1:0] remainder;

        always_ff @(posedge gated_clk) begin
          remainder <= fits ? reduced[WIDTH_OUT-1:0] : remainder_in[component][WIDTH_OUT-1:0];
        end
      end

      if (step == 0) begin : g_top_bit
        always_ff @(posedge gated_clk) begin
          quotient[component] <= fits;
        end
      end else begin : g_more_bits
        always_ff @(posedge gated_clk) begin
          quotient[component] <= {g_divide[step - 1].quotient[component], fits};
        end
      end
    end
  end

  // Apply sign, saturation, invalid code and the coarse offset
  logic [14:0]        result [0:1];
  logic signed [15:0] residual [0:1];
  logic signed [2:0]  offset [0:1];
  logic signed [16:0] combined [0:1];
  logic signed [15:0] final_value [0:1];
  logic signed [16:0] rounded_offset [0:1];
  logic signed [2:0]  coarse [0:1];

  assign offset[0] = $signed(offset_stage[STAGES - 1][2:0]);
  assign offset[1] = $signed(offset_stage[STAGES - 1][5:3]);

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      result[component] = saturated[STAGES - 1][component] ? 15'h7fff : g_divide[QUOTIENT_BITS - 1].quotient[component];
      residual[component] = sign[STAGES - 1][component] ? -$signed({1'b0, result[component]}) : $signed({1'b0, result[component]});
      combined[component] = 17'(residual[component]) + (17'(offset[component]) <<< 9);
      if (combined[component] > 17'sd32767) begin
        final_value[component] = 16'sd32767;
      end else if (combined[component] < -17'sd32767) begin
        final_value[component] = -16'sd32767;
      end else begin
        final_value[component] = combined[component][15:0];
      end
      rounded_offset[component] = (17'(residual[component]) + 17'sd128) >>> 8;
      if (rounded_offset[component] > 17'sd2) begin
        coarse[component] = 3'sd2;
      end else if (rounded_offset[component] < -17'sd2) begin
        coarse[component] = -3'sd2;
      end else begin
        coarse[component] = rounded_offset[component][2:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (usable[STAGES - 1]) begin
      sol_vector <= {final_value[1], final_value[0]};
      sol_coarse <= {coarse[1], coarse[0]};
    end else begin
      sol_vector <= 32'h8000_8000;
      sol_coarse <= 6'd0;
    end
  end

endmodule
