// Line-buffer pool
module ofe_linebuf (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             adv,
  input  logic [10:0]      job_rows,

  input  logic             issue_read,
  input  logic             issue_phase,
  input  logic             issue_level,
  input  logic [6:0]       issue_word,
  input  logic [4:0]       issue_cur_slot,
  input  logic [4:0]       issue_prv_slot,
  input  logic [3:0]       issue_bank,
  input  logic             issue_pair,
  input  logic [9:0]       issue_row,
  input  logic [8:0]       issue_col,
  input  logic             issue_first,
  input  logic             issue_last,
  input  logic             issue_job_first,
  input  logic             issue_job_last,

  input  logic [5:0]       flow_offset,
  input  logic             flow_read,

  input  logic [5:0]       pool_request,
  input  logic [5:0][3:0]  pool_bank,
  input  logic [5:0][8:0]  pool_address,
  input  logic [3:0][31:0] pool_data,
  output logic [5:0]       pool_grant,
  output logic [1:0]       readback_valid,
  output logic [1:0][31:0] readback_data,

  output logic             win_valid,
  output logic             win_level,
  output logic [9:0]       win_row,
  output logic [8:0]       win_col,
  output logic             win_first,
  output logic             win_last,
  output logic             win_job_first,
  output logic             win_job_last,
  output logic [5:0]       win_offset,
  output logic [415:0]     win_cur,
  output logic [415:0]     win_prv
);

  localparam int BANKS     = 12;
  localparam int CUR_ROWS  = 21;
  localparam int PRV_ROWS  = 13;
  localparam int WIN_ROWS  = 13;

  logic gated_clk;

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (adv | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  function automatic logic [3:0] rotate(input int index, input logic [3:0] first);
    logic [4:0] sum;
    sum = 5'(index) + {1'b0, first};
    return (sum >= 5'd12) ? sum[3:0] - 4'd12 : sum[3:0];
  endfunction

  // Address of one row port: base + slot * words per bank + word / 12
  function automatic logic [8:0] row_address(input logic level, input logic previous, input logic [4:0] first_slot,
                                             input int index, input logic [2:0] line);
    logic [5:0] slot;
    logic [5:0] slots;
    logic [8:0] base;
    slots = level ? 6'd14 : (previous ? 6'd22 : 6'd26);
    base  = level ? (previous ? 9'd330 : 9'd288) : (previous ? 9'd156 : 9'd0);
    slot  = {1'b0, first_slot} + 6'(index);
    if (slot >= slots) begin
      slot = slot - slots;
    end
    if (slot >= slots) begin
      slot = slot - slots;
    end
    if (level) begin
      return base + {2'b0, slot, 1'b0} + {3'b0, slot} + {6'b0, line};
    end
    return base + {1'b0, slot, 2'b0} + {2'b0, slot, 1'b0} + {6'b0, line};
  endfunction

  // Stage 1: addresses of the 34 row ports for the slot's word
  logic       t1_read;
  logic       t1_phase;
  logic [3:0] t1_first_bank;
  logic [8:0] cur_address [CUR_ROWS];
  logic [8:0] prv_address [PRV_ROWS];
  logic [2:0] word_line;
  logic [3:0] word_bank;

  always_comb begin
    word_line = 3'd0;
    for (int line = 1; line < 6; line++) begin
      if (issue_word >= 7'(12 * line)) begin
        word_line = 3'(line);
      end
    end
    word_bank = 4'(issue_word - 7'(12 * word_line));
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      t1_read       <= 1'b0;
      t1_phase      <= 1'b0;
      t1_first_bank <= '0;
    end else begin
      t1_read       <= issue_read;
      t1_phase      <= issue_phase;
      t1_first_bank <= rotate(int'(word_bank), issue_bank);
    end
    for (int port = 0; port < CUR_ROWS; port++) begin
      cur_address[port] <= row_address(issue_level, 1'b0, issue_cur_slot, port, word_line);
    end
    for (int port = 0; port < PRV_ROWS; port++) begin
      prv_address[port] <= row_address(issue_level, 1'b1, issue_prv_slot, port, word_line);
    end
  end

  // Stage 2: rotate the ports onto the banks
  // Bank L places after the first bank reads current row L on port 1 in phase 0, previous row (L + 2) mod 12 (row 12 for L = 10) on port 1 in phase 1, and current row L + 12 (previous row 0 for L = 10) on port 0 in phase 1.
  logic       t2_read;
  logic       t2_phase;
  logic [3:0] t2_first_bank;
  logic [8:0] t2_address      [BANKS];
  logic [BANKS-1:0] t2_port0_read;
  logic [8:0] t2_port0_address [BANKS];
  logic       held_read;
  logic [8:0] held_address      [BANKS];
  logic [BANKS-1:0] held_port0_read;
  logic [8:0] held_port0_address [BANKS];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      t2_read         <= 1'b0;
      t2_phase        <= 1'b0;
      t2_first_bank   <= '0;
      t2_port0_read   <= '0;
      held_read       <= 1'b0;
      held_port0_read <= '0;
    end else begin
      t2_read         <= t1_read;
      t2_phase        <= t1_phase;
      t2_first_bank   <= t1_first_bank;
      held_read       <= t2_read;
      held_port0_read <= t2_port0_read;
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [3:0] place;
        place = (4'(bank) >= t1_first_bank) ? 4'(bank) - t1_first_bank : 4'(bank) + 4'd12 - t1_first_bank;
        t2_port0_read[bank] <= t1_read && t1_phase && (place <= 4'd8 || place == 4'd10);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] place;
      place = (4'(bank) >= t1_first_bank) ? 4'(bank) - t1_first_bank : 4'(bank) + 4'd12 - t1_first_bank;
      if (!t1_phase) begin
        t2_address[bank] <= cur_address[{1'b0, place}];
      end else if (place == 4'd10) begin
        t2_address[bank] <= prv_address[12];
      end else begin
        t2_address[bank] <= prv_address[(place >= 4'd10) ? place - 4'd10 : place + 4'd2];
      end
      t2_port0_address[bank] <= (place == 4'd10) ? prv_address[0] : cur_address[(place <= 4'd8) ? {1'b0, place} + 5'd12 : 5'd20];
      held_address[bank]       <= t2_address[bank];
      held_port0_address[bank] <= t2_port0_address[bank];
    end
  end

  // Banks
  // While adv is low the banks repeat the previous step's read, so that the capture registers load the right word when the pipeline moves on.
  logic [31:0] port1_data [BANKS];
  logic [31:0] port0_data [BANKS];
  logic [BANKS-1:0] port0_enable;
  logic [BANKS-1:0] port0_write;
  logic [8:0]  port0_address [BANKS];
  logic [31:0] port0_write_data [BANKS];
  logic [BANKS-1:0] read_need;

  always_comb begin
    pool_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic found;
      read_need[bank]        = adv ? t2_port0_read[bank] : held_port0_read[bank];
      port0_enable[bank]     = read_need[bank];
      port0_write[bank]      = 1'b0;
      port0_address[bank]    = adv ? t2_port0_address[bank] : held_port0_address[bank];
      port0_write_data[bank] = '0;
      found                  = read_need[bank];

      // Serve read-backs first, then fine and coarse writes
      for (int rank = 0; rank < 6; rank++) begin
        int channel;
        channel = (rank + 4) % 6;
        if (!found && pool_request[channel] && pool_bank[channel] == 4'(bank)) begin
          found                  = 1'b1;
          pool_grant[channel]    = 1'b1;
          port0_enable[bank]     = 1'b1;
          port0_write[bank]      = (channel < 4);
          port0_address[bank]    = pool_address[channel];
          port0_write_data[bank] = pool_data[channel % 4];
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ofe_sram_512x32 u_bank (
      .clk          (clk),
      .p0_enable    (port0_enable[bank]),
      .p0_write     (port0_write[bank]),
      .p0_byte_mask (4'hf),
      .p0_address   (port0_address[bank]),
      .p0_write_data(port0_write_data[bank]),
      .p0_read_data (port0_data[bank]),
      .p1_enable    (adv ? t2_read : held_read),
      .p1_address   (adv ? t2_address[bank] : held_address[bank]),
      .p1_read_data (port1_data[bank])
    );
  end

  // Return read-backs two cycles after the grant
  logic [31:0] readback_capture [BANKS];
  logic [1:0]  readback_sent;
  logic [1:0]  readback_arrived;
  logic [3:0]  readback_sent_bank [2];
  logic [3:0]  readback_bank [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      readback_capture[bank] <= port0_data[bank];
    end
    if (reset) begin
      readback_sent    <= '0;
      readback_arrived <= '0;
    end else begin
      readback_sent    <= pool_grant[5:4];
      readback_arrived <= readback_sent;
    end
    for (int f = 0; f < 2; f++) begin
      readback_sent_bank[f] <= pool_bank[4 + f];
      readback_bank[f]      <= readback_sent_bank[f];
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      readback_valid[f] = readback_arrived[f];
      readback_data[f]  = readback_capture[readback_bank[f]];
    end
  end

  // Stages 3 and 4: capture the read words
  logic       t3_read;
  logic       t3_phase;
  logic [3:0] t3_first_bank;
  logic       t4_read;
  logic       t4_phase;
  logic [3:0] t4_first_bank;
  logic [31:0] capture1 [BANKS];
  logic [31:0] capture0 [BANKS];
  logic [31:0] hold     [BANKS];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      t3_read  <= 1'b0;
      t3_phase <= 1'b0;
      t4_read  <= 1'b0;
      t4_phase <= 1'b0;
    end else begin
      t3_read  <= t2_read;
      t3_phase <= t2_phase;
      t4_read  <= t3_read;
      t4_phase <= t3_phase;
    end
    t3_first_bank <= t2_first_bank;
    t4_first_bank <= t3_first_bank;
    for (int bank = 0; bank < BANKS; bank++) begin
      capture1[bank] <= port1_data[bank];
      capture0[bank] <= port0_data[bank];
      if (t4_read && !t4_phase) begin
        hold[bank] <= capture1[bank];
      end
    end
  end

  // Shift each row port's window once per slot, oldest word in bits 31:0
  logic [127:0] cur_window [CUR_ROWS];
  logic [127:0] prv_window [PRV_ROWS];

  always_ff @(posedge gated_clk) begin
    if (t4_read && t4_phase) begin
      for (int port = 0; port < 12; port++) begin
        cur_window[port] <= {hold[rotate(port, t4_first_bank)], cur_window[port][127:32]};
      end
      for (int port = 12; port < CUR_ROWS; port++) begin
        cur_window[port] <= {capture0[rotate(port - 12, t4_first_bank)], cur_window[port][127:32]};
      end
      prv_window[0]  <= {capture0[rotate(10, t4_first_bank)], prv_window[0][127:32]};
      prv_window[1]  <= {capture1[rotate(11, t4_first_bank)], prv_window[1][127:32]};
      prv_window[12] <= {capture1[rotate(10, t4_first_bank)], prv_window[12][127:32]};
      for (int port = 2; port < 12; port++) begin
        prv_window[port] <= {capture1[rotate(port - 2, t4_first_bank)], prv_window[port][127:32]};
      end
    end
  end

  // Delay the pair tags to the select stages
  logic [6:0] tag_valid;
  logic       tag_level     [7];
  logic [9:0] tag_row       [7];
  logic [8:0] tag_col       [7];
  logic       tag_first     [7];
  logic       tag_last      [7];
  logic       tag_job_first [7];
  logic       tag_job_last  [7];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[5:0], issue_pair};
    end
    tag_level[0]     <= issue_level;
    tag_row[0]       <= issue_row;
    tag_col[0]       <= issue_col;
    tag_first[0]     <= issue_first;
    tag_last[0]      <= issue_last;
    tag_job_first[0] <= issue_job_first;
    tag_job_last[0]  <= issue_job_last;
    for (int stage = 1; stage < 7; stage++) begin
      tag_level[stage]     <= tag_level[stage - 1];
      tag_row[stage]       <= tag_row[stage - 1];
      tag_col[stage]       <= tag_col[stage - 1];
      tag_first[stage]     <= tag_first[stage - 1];
      tag_last[stage]      <= tag_last[stage - 1];
      tag_job_first[stage] <= tag_job_first[stage - 1];
      tag_job_last[stage]  <= tag_job_last[stage - 1];
    end
  end

  // Stage 5: warp offset, column and row selects with the clamp at the frame's top and bottom
  logic [3:0] column_select;
  logic [3:0] prv_column_select;
  logic [4:0] cur_select [WIN_ROWS];
  logic [3:0] prv_select [WIN_ROWS];
  logic [5:0] select_offset;

  always_ff @(posedge gated_clk) begin
    logic signed [3:0] dx;
    logic signed [5:0] dy;
    logic [9:0]  level_rows;
    logic [9:0]  row;
    logic [10:0] below;
    logic [4:0]  cur_low;
    logic [4:0]  cur_high;
    logic [3:0]  prv_low;
    logic [3:0]  prv_high;

    row        = tag_row[4];
    level_rows = tag_level[4] ? {1'b0, job_rows[10:2]} : job_rows[10:1];
    dx         = tag_level[4] ? 4'sd0 : {flow_offset[2], flow_offset[2:0]};
    dy         = tag_level[4] ? 6'sd0 : {{3{flow_offset[5]}}, flow_offset[5:3]};
    below      = {1'b0, level_rows} - 11'd1 - {1'b0, row};
    cur_low    = (row < 10'd10) ? 5'd10 - 5'(row) : 5'd0;
    cur_high   = (below < 11'd10) ? 5'd10 + 5'(below) : 5'd20;
    prv_low    = (row < 10'd6) ? 4'd6 - 4'(row) : 4'd0;
    prv_high   = (below < 11'd6) ? 4'd6 + 4'(below) : 4'd12;

    if (tag_level[4]) begin
      column_select     <= tag_col[4][1] ? 4'd10 : 4'd12;
      prv_column_select <= tag_col[4][1] ? 4'd10 : 4'd12;
    end else begin
      column_select     <= 4'((tag_col[4][1] ? 5 : 7) + 2 * dx);
      prv_column_select <= tag_col[4][1] ? 4'd5 : 4'd7;
    end
    select_offset <= tag_level[4] ? 6'd0 : flow_offset;

    for (int line = 0; line < WIN_ROWS; line++) begin
      logic signed [5:0] index;
      index = 6'(line + 4) + 2 * dy;
      if (index < $signed({1'b0, cur_low})) begin
        cur_select[line] <= cur_low;
      end else if (index > $signed({1'b0, cur_high})) begin
        cur_select[line] <= cur_high;
      end else begin
        cur_select[line] <= index[4:0];
      end
      if (4'(line) < prv_low) begin
        prv_select[line] <= prv_low;
      end else if (4'(line) > prv_high) begin
        prv_select[line] <= prv_high;
      end else begin
        prv_select[line] <= 4'(line);
      end
    end
  end

  // Stage 6: column select in every row port
  logic [31:0] cur_columns [CUR_ROWS];
  logic [31:0] prv_columns [PRV_ROWS];
  logic [4:0]  cur_rows [WIN_ROWS];
  logic [3:0]  prv_rows [WIN_ROWS];
  logic [5:0]  rows_offset;

  always_ff @(posedge gated_clk) begin
    for (int port = 0; port < CUR_ROWS; port++) begin
      cur_columns[port] <= cur_window[port][8 * column_select +: 32];
    end
    for (int port = 0; port < PRV_ROWS; port++) begin
      prv_columns[port] <= prv_window[port][8 * prv_column_select +: 32];
    end
    cur_rows    <= cur_select;
    prv_rows    <= prv_select;
    rows_offset <= select_offset;
  end

  // Stage 7: row select into the window bus
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= tag_valid[6];
    end
    win_level     <= tag_level[6];
    win_row       <= tag_row[6];
    win_col       <= tag_col[6];
    win_first     <= tag_first[6];
    win_last      <= tag_last[6];
    win_job_first <= tag_job_first[6];
    win_job_last  <= tag_job_last[6];
    win_offset    <= rows_offset;
    for (int line = 0; line < WIN_ROWS; line++) begin
      win_cur[32 * line +: 32] <= cur_columns[cur_rows[line]];
      win_prv[32 * line +: 32] <= prv_columns[prv_rows[line]];
    end
  end

  // Check the warped-fetch latency: a pair read from the flow SRAM reaches the window bus six advancing cycles later
  property warp_latency;
    @(posedge gated_clk) disable iff (reset)
    $past(flow_read, 6) |-> (win_valid && (win_level == 1'b0));
  endproperty

  assert property (warp_latency);

endmodule
