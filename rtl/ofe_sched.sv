// Row scheduler
module ofe_sched (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        adv,

  input  logic [10:0] cfg_rows,
  input  logic [6:0]  cfg_stripe_cols,
  input  logic [3:0]  cfg_stripes,
  input  logic [2:0]  cfg_camera,
  input  logic [15:0] cfg_threshold,
  input  logic        start_toggle,
  input  logic        axil_reset,
  output logic        busy,
  output logic        done_toggle,
  output logic        error_toggle,
  output logic        overrun_toggle,
  output logic [23:0] frame_cycles,
  input  logic        job_end,

  output logic        job_start,
  output logic [10:0] job_rows,
  output logic [6:0]  job_stripe_cols,
  output logic [3:0]  job_stripes,
  output logic [2:0]  job_camera,
  output logic [15:0] job_threshold,

  input  logic        first_beat,
  input  logic        framing_error,
  input  logic [12:0] fine_rows_cur,
  input  logic [12:0] fine_rows_prv,
  input  logic [11:0] coarse_rows_cur,
  input  logic [11:0] coarse_rows_prv,
  output logic [12:0] fine_limit_cur,
  output logic [12:0] fine_limit_prv,
  output logic [11:0] coarse_limit,
  input  logic        flow_row_started,

  output logic        issue_read,
  output logic        issue_phase,
  output logic        issue_level,
  output logic [6:0]  issue_word,
  output logic [4:0]  issue_cur_slot,
  output logic [4:0]  issue_prv_slot,
  output logic [2:0]  issue_cur_place,
  output logic [2:0]  issue_prv_place,
  output logic        issue_pair,
  output logic [9:0]  issue_row,
  output logic [8:0]  issue_col,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_job_first,
  output logic        issue_job_last
);

  logic gated_clk;

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (adv | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Receive the start toggle
  logic start_copy;
  logic reset_seen;
  logic start_command;

  always_ff @(posedge clk) begin
    start_copy <= start_toggle;
    reset_seen <= reset | axil_reset;
  end

  // A toggle seen during either reset, or in the cycle after it, is copied and not acted on
  assign start_command = (start_toggle != start_copy) && !reset && !axil_reset && !reset_seen;

  // Track the job
  logic        counting;
  logic [23:0] cycle_count;
  logic        error_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy            <= 1'b0;
      done_toggle     <= 1'b0;
      error_toggle    <= 1'b0;
      overrun_toggle  <= 1'b0;
      job_start       <= 1'b0;
      job_rows        <= '0;
      job_stripe_cols <= '0;
      job_stripes     <= '0;
      job_camera      <= '0;
      job_threshold   <= '0;
      counting        <= 1'b0;
      cycle_count     <= '0;
      error_sent      <= 1'b0;
    end else begin
      job_start <= 1'b0;

      if (start_command && busy) begin
        overrun_toggle <= !overrun_toggle;
      end

      if (start_command && !busy) begin
        busy            <= 1'b1;
        job_start       <= 1'b1;
        job_rows        <= cfg_rows;
        job_stripe_cols <= cfg_stripe_cols;
        job_stripes     <= cfg_stripes;
        job_camera      <= cfg_camera;
        job_threshold   <= cfg_threshold;
        counting        <= 1'b0;
        cycle_count     <= '0;
        error_sent      <= 1'b0;
      end

      if (busy && first_beat && !counting) begin
        counting    <= 1'b1;
        cycle_count <= 24'd1;
      end else if (counting && cycle_count != 24'hffffff) begin
        cycle_count <= cycle_count + 24'd1;
      end

      if (busy && framing_error && !error_sent) begin
        error_sent   <= 1'b1;
        error_toggle <= !error_toggle;
      end

      // Count the cycle of the last output beat too
      if (busy && job_end) begin
        busy         <= 1'b0;
        done_toggle  <= !done_toggle;
        counting     <= 1'b0;
      end
    end
  end

  // FRAME_CYCLES is a register field: both resets clear it
  always_ff @(posedge clk) begin
    if (reset || axil_reset) begin
      frame_cycles <= '0;
    end else if (busy && job_end) begin
      frame_cycles <= (cycle_count == 24'hffffff) ? cycle_count : cycle_count + 24'd1;
    end
  end

  // Geometry of the job
  logic [9:0] fine_rows;
  logic [8:0] coarse_rows;
  logic [6:0] fine_last_slot;
  logic [6:0] coarse_last_slot;
  logic [6:0] fine_last_pair;
  logic [6:0] coarse_last_pair;

  assign fine_rows        = job_rows[10:1];
  assign coarse_rows      = job_rows[10:2];
  assign fine_last_slot   = {1'b0, job_stripe_cols[6:1]} + 7'd5;
  assign coarse_last_slot = {2'b0, job_stripe_cols[6:2]} + 7'd5;
  assign fine_last_pair   = job_stripe_cols + 7'd5;
  assign coarse_last_pair = {1'b0, job_stripe_cols[6:1]} + 7'd8;

  // Row sequencer state
  logic        rows_left;
  logic        in_row;
  logic        phase;
  logic [6:0]  slot;
  logic [1:0]  sub;
  logic [8:0]  coarse_row;
  logic [3:0]  stripe;
  logic [11:0] coarse_index;
  logic [12:0] fine_index;
  logic [11:0] flow_rows;
  logic [4:0]  fine_cur_slot;
  logic [4:0]  fine_prv_slot;
  logic [2:0]  fine_place;
  logic [3:0]  coarse_cur_slot;
  logic [3:0]  coarse_prv_slot;
  logic [2:0]  coarse_place;

  // Describe the current row
  logic       level;
  logic [9:0] fine_row;
  logic [9:0] row;

  assign level    = (sub == 2'd0);
  assign fine_row = {coarse_row, sub == 2'd2};
  assign row      = level ? {1'b0, coarse_row} : fine_row;

  // Check that the rows the row reads are complete in the pool
  logic [9:0]  rows_below;
  logic [12:0] fine_need_cur;
  logic [12:0] fine_need_prv;
  logic [11:0] coarse_need;
  logic        row_ready;

  assign rows_below    = level ? ({1'b0, coarse_rows} - 10'd1 - row) : (fine_rows - 10'd1 - row);
  assign fine_need_cur = fine_index + ((rows_below > 10'd10) ? 13'd10 : {3'b0, rows_below});
  assign fine_need_prv = fine_index + ((rows_below > 10'd6) ? 13'd6 : {3'b0, rows_below});
  assign coarse_need   = coarse_index + ((rows_below > 10'd6) ? 12'd6 : {2'b0, rows_below});

  always_comb begin
    if (level) begin
      row_ready = (coarse_rows_cur > coarse_need) && (coarse_rows_prv > coarse_need);
    end else begin
      row_ready = (fine_rows_cur > fine_need_cur) && (fine_rows_prv > fine_need_prv);
      if (sub == 2'd1 && flow_rows <= coarse_index) begin
        row_ready = 1'b0;
      end
    end
  end

  // Select the slot and pair of this step
  logic       issue_now;
  logic [6:0] slot_now;
  logic       phase_now;
  logic [6:0] last_slot;
  logic [6:0] pair_index;
  logic       pair_now;
  logic [8:0] column;

  assign issue_now = busy && rows_left && (in_row || row_ready);
  assign slot_now  = in_row ? slot : 7'd0;
  assign phase_now = in_row && phase;
  assign last_slot = level ? coarse_last_slot : fine_last_slot;

  always_comb begin
    if (level) begin
      pair_index = {slot_now[5:0] - 6'd1, phase_now};
      pair_now   = (slot_now != 7'd0) && (pair_index <= coarse_last_pair);
      column     = {1'b0, pair_index, 1'b1} + 9'd2;
    end else begin
      pair_index = {slot_now[5:0] - 6'd3, phase_now};
      pair_now   = (slot_now >= 7'd3);
      column     = {1'b0, pair_index, 1'b0} + 9'd18;
    end
  end

  // Count coarse rows whose first offset is written
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      flow_rows <= '0;
    end else if (flow_row_started) begin
      flow_rows <= flow_rows + 12'd1;
    end
  end

  // Step through the rows
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_left       <= 1'b0;
      in_row          <= 1'b0;
      phase           <= 1'b0;
      slot            <= '0;
      sub             <= '0;
      coarse_row      <= '0;
      stripe          <= '0;
      coarse_index    <= '0;
      fine_index      <= '0;
      fine_cur_slot   <= '0;
      fine_prv_slot   <= '0;
      fine_place      <= '0;
      coarse_cur_slot <= '0;
      coarse_prv_slot <= '0;
      coarse_place    <= '0;
      fine_limit_cur  <= '0;
      fine_limit_prv  <= '0;
      coarse_limit    <= '0;
    end else if (job_start) begin
      // Rows are numbered from the window's top row, 10 above at the fine level for the current frame and 6 above
      // otherwise, so the slot and place counters start at minus 10 or minus 6
      rows_left       <= 1'b1;
      in_row          <= 1'b0;
      phase           <= 1'b0;
      slot            <= '0;
      sub             <= '0;
      coarse_row      <= '0;
      stripe          <= '0;
      coarse_index    <= '0;
      fine_index      <= '0;
      fine_cur_slot   <= 5'd16;
      fine_prv_slot   <= 5'd16;
      fine_place      <= 3'd2;
      coarse_cur_slot <= 4'd8;
      coarse_prv_slot <= 4'd8;
      coarse_place    <= 3'd0;
      fine_limit_cur  <= 13'd26;
      fine_limit_prv  <= 13'd22;
      coarse_limit    <= 12'd14;
    end else if (adv && issue_now) begin
      // Free the slots below the rows that this row reads, three slots in, once the previous row's last reads have left the banks
      if (in_row && slot == 7'd3 && !phase && level) begin
        coarse_limit <= coarse_index - ((coarse_row > 9'd6) ? 12'd6 : {3'b0, coarse_row}) + 12'd14;
      end
      if (in_row && slot == 7'd3 && !phase && !level) begin
        fine_limit_cur <= fine_index - ((fine_row > 10'd10) ? 13'd10 : {3'b0, fine_row}) + 13'd26;
        fine_limit_prv <= fine_index - ((fine_row > 10'd6) ? 13'd6 : {3'b0, fine_row}) + 13'd22;
      end

      in_row <= 1'b1;
      phase  <= !phase_now;
      slot   <= slot_now;

      if (phase_now) begin
        slot <= slot_now + 7'd1;
      end

      // Move to the next row
      if (phase_now && slot_now == last_slot) begin
        in_row <= 1'b0;
        slot   <= '0;

        if (level) begin
          sub             <= 2'd1;
          coarse_cur_slot <= (coarse_cur_slot == 4'd13) ? 4'd0 : coarse_cur_slot + 4'd1;
          coarse_prv_slot <= (coarse_prv_slot == 4'd13) ? 4'd0 : coarse_prv_slot + 4'd1;
          coarse_place    <= (coarse_place == 3'd5) ? 3'd0 : coarse_place + 3'd1;
        end else begin
          sub           <= (sub == 2'd1) ? 2'd2 : 2'd0;
          fine_index    <= fine_index + 13'd1;
          fine_cur_slot <= (fine_cur_slot == 5'd25) ? 5'd0 : fine_cur_slot + 5'd1;
          fine_prv_slot <= (fine_prv_slot == 5'd21) ? 5'd0 : fine_prv_slot + 5'd1;
          fine_place    <= (fine_place == 3'd5) ? 3'd0 : fine_place + 3'd1;
        end

        if (sub == 2'd2) begin
          coarse_index <= coarse_index + 12'd1;
          coarse_row   <= coarse_row + 9'd1;
          if (coarse_row == coarse_rows - 9'd1) begin
            coarse_row <= '0;
            stripe     <= stripe + 4'd1;
            if (stripe == job_stripes - 4'd1) begin
              rows_left <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Issue the slot and the pair
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_read      <= 1'b0;
      issue_phase     <= 1'b0;
      issue_level     <= 1'b0;
      issue_word      <= '0;
      issue_cur_slot  <= '0;
      issue_prv_slot  <= '0;
      issue_cur_place <= '0;
      issue_prv_place <= '0;
      issue_pair      <= 1'b0;
      issue_row       <= '0;
      issue_col       <= '0;
      issue_first     <= 1'b0;
      issue_last      <= 1'b0;
      issue_job_first <= 1'b0;
      issue_job_last  <= 1'b0;
    end else begin
      issue_read      <= issue_now;
      issue_phase     <= phase_now;
      issue_level     <= level;
      issue_word      <= level ? slot_now : slot_now + 7'd3;
      issue_cur_slot  <= level ? {1'b0, coarse_cur_slot} : fine_cur_slot;
      issue_prv_slot  <= level ? {1'b0, coarse_prv_slot} : fine_prv_slot;
      // The previous frame's fine window starts four rows below the current frame's
      issue_cur_place <= level ? coarse_place : fine_place;
      issue_prv_place <= level ? coarse_place : ((fine_place >= 3'd2) ? fine_place - 3'd2 : fine_place + 3'd4);
      issue_pair      <= issue_now && pair_now;
      issue_row       <= row;
      issue_col       <= column;
      issue_first     <= (pair_index == 7'd0);
      issue_last      <= (pair_index == (level ? coarse_last_pair : fine_last_pair));
      issue_job_first <= level && stripe == 4'd0 && coarse_row == 9'd0 && pair_index == 7'd0;
      issue_job_last  <= !level && stripe == job_stripes - 4'd1 && fine_row == fine_rows - 10'd1 && pair_index == fine_last_pair;
    end
  end

endmodule
