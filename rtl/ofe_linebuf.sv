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
                                             input logic [4:0] index, input logic [2:0] line);
    logic [5:0] slot;
    logic [5:0] slots;
    logic [8:0] base;
    slots = level ? 6'd14 : (previous ? 6'd22 : 6'd26);
    base  = level ? (previous ? 9'd330 : 9'd288) : (previous ? 9'd156 : 9'd0);
    slot  = {1'b0, first_slot} + {1'b0, index};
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

  // Stage 1: the slot's line in the banks and the bank of its first row port
  logic       t1_read;
  logic       t1_phase;
  logic       t1_level;
  logic [3:0] t1_first_bank;
  logic [4:0] t1_cur_slot;
  logic [4:0] t1_prv_slot;
  logic [2:0] t1_line;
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
    t1_level    <= issue_level;
    t1_cur_slot <= issue_cur_slot;
    t1_prv_slot <= issue_prv_slot;
    t1_line     <= word_line;
  end

  // Stage 2: the address of the row port that each bank serves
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
  logic [3:0] bank_place [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_place[bank] = (4'(bank) >= t1_first_bank) ? 4'(bank) - t1_first_bank : 4'(bank) + 4'd12 - t1_first_bank;
    end
  end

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
        t2_port0_read[bank] <= t1_read && t1_phase && (bank_place[bank] <= 4'd8 || bank_place[bank] == 4'd10);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] place;
      logic [4:0] port1_row;
      place = bank_place[bank];
      if (!t1_phase) begin
        port1_row = {1'b0, place};
      end else if (place == 4'd10) begin
        port1_row = 5'd12;
      end else begin
        port1_row = (place >= 4'd10) ? {1'b0, place} - 5'd10 : {1'b0, place} + 5'd2;
      end
      t2_address[bank] <= row_address(t1_level, t1_phase, t1_phase ? t1_prv_slot : t1_cur_slot, port1_row, t1_line);
      if (place == 4'd10) begin
        t2_port0_address[bank] <= row_address(t1_level, 1'b1, t1_prv_slot, 5'd0, t1_line);
      end else begin
        t2_port0_address[bank] <= row_address(t1_level, 1'b0, t1_cur_slot, {1'b0, place} + 5'd12, t1_line);
      end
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

  // Bank numbers stop at 11, so the upper four codes read zero
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      readback_valid[f] = readback_arrived[f];
      readback_data[f]  = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (readback_bank[f] == 4'(bank)) begin
          readback_data[f] = readback_capture[bank];
        end
      end
    end
  end

  // Stages 3 and 4: capture the read words
  logic        t3_read;
  logic        t3_phase;
  logic [3:0]  t3_first_bank;
  logic        t4_read;
  logic        t4_phase;
  logic [3:0]  t4_first_bank;
  logic [31:0] capture1 [BANKS];
  logic [31:0] capture0 [BANKS];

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
    end
  end

  // Rotate each capture set once, in four steps, so that word p belongs to the row port at place p
  logic [31:0] place1 [BANKS];
  logic [31:0] place0 [BANKS];

  always_comb begin
    logic [31:0] step1 [BANKS];
    logic [31:0] step0 [BANKS];
    for (int place = 0; place < BANKS; place++) begin
      place1[place] = capture1[place];
      place0[place] = capture0[place];
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int place = 0; place < BANKS; place++) begin
        step1[place] = place1[place];
        step0[place] = place0[place];
      end
      if (t4_first_bank[bit_index]) begin
        for (int place = 0; place < BANKS; place++) begin
          place1[place] = step1[(place + (1 << bit_index)) % BANKS];
          place0[place] = step0[(place + (1 << bit_index)) % BANKS];
        end
      end
    end
  end

  // Hold the phase-0 words of port 1 until the load in phase 1
  logic        hold_clk;
  logic [31:0] hold [BANKS];

  ofe_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     ((adv && t4_read && !t4_phase) || reset),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int place = 0; place < BANKS; place++) begin
      hold[place] <= place1[place];
    end
  end

  // Delay the pair tags to the select stages
  logic [5:0] tag_valid;
  logic       tag_level     [6];
  logic [9:0] tag_row       [6];
  logic [8:0] tag_col       [6];
  logic       tag_first     [6];
  logic       tag_last      [6];
  logic       tag_job_first [6];
  logic       tag_job_last  [6];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:0], issue_pair};
    end
    tag_level[0]     <= issue_level;
    tag_row[0]       <= issue_row;
    tag_col[0]       <= issue_col;
    tag_first[0]     <= issue_first;
    tag_last[0]      <= issue_last;
    tag_job_first[0] <= issue_job_first;
    tag_job_last[0]  <= issue_job_last;
    for (int stage = 1; stage < 6; stage++) begin
      tag_level[stage]     <= tag_level[stage - 1];
      tag_row[stage]       <= tag_row[stage - 1];
      tag_col[stage]       <= tag_col[stage - 1];
      tag_first[stage]     <= tag_first[stage - 1];
      tag_last[stage]      <= tag_last[stage - 1];
      tag_job_first[stage] <= tag_job_first[stage - 1];
      tag_job_last[stage]  <= tag_job_last[stage - 1];
    end
  end

  // Clamp the rows at the frame's top and bottom as the words enter the windows
  // Ports above the middle one can only lie above the frame and the others only below it, so each port has one clamp.
  logic [3:0] cur_low;
  logic [3:0] cur_high;
  logic [9:0] cur_above;
  logic [9:0] cur_below;
  logic [2:0] prv_low;
  logic [2:0] prv_high;
  logic [5:0] prv_above;
  logic [5:0] prv_below;

  always_ff @(posedge gated_clk) begin
    logic [9:0]  level_rows;
    logic [9:0]  row;
    logic [10:0] below;
    row        = tag_row[2];
    level_rows = tag_level[2] ? {1'b0, job_rows[10:2]} : job_rows[10:1];
    below      = {1'b0, level_rows} - 11'd1 - {1'b0, row};
    cur_low    <= (row < 10'd10) ? 4'd10 - 4'(row) : 4'd0;
    cur_high   <= (below < 11'd10) ? 4'(below) : 4'd10;
    prv_low    <= (row < 10'd6) ? 3'd6 - 3'(row) : 3'd0;
    prv_high   <= (below < 11'd6) ? 3'(below) : 3'd6;
    for (int port = 0; port < 10; port++) begin
      cur_above[port] <= (row < 10'(10 - port));
      cur_below[port] <= (below < 11'(port + 1));
    end
    for (int port = 0; port < 6; port++) begin
      prv_above[port] <= (row < 10'(6 - port));
      prv_below[port] <= (below < 11'(port + 1));
    end
  end

  logic [31:0] cur_word [CUR_ROWS];
  logic [31:0] prv_word [PRV_ROWS];

  always_comb begin
    logic [31:0] cur_raw [CUR_ROWS];
    logic [31:0] prv_raw [PRV_ROWS];
    logic [31:0] cur_top;
    logic [31:0] cur_bottom;
    logic [31:0] prv_top;
    logic [31:0] prv_bottom;
    for (int port = 0; port < 12; port++) begin
      cur_raw[port] = hold[port];
    end
    for (int port = 12; port < CUR_ROWS; port++) begin
      cur_raw[port] = place0[port - 12];
    end
    prv_raw[0] = place0[10];
    prv_raw[1] = place1[11];
    for (int port = 2; port < PRV_ROWS; port++) begin
      prv_raw[port] = place1[port - 2];
    end

    // Pick the first and last rows of the frame
    cur_top    = cur_raw[10];
    cur_bottom = cur_raw[10];
    for (int index = 1; index < 10; index++) begin
      if (cur_low == 4'(index)) begin
        cur_top = cur_raw[index];
      end
      if (cur_high == 4'(index)) begin
        cur_bottom = cur_raw[10 + index];
      end
    end
    prv_top    = prv_raw[6];
    prv_bottom = prv_raw[6];
    for (int index = 1; index < 6; index++) begin
      if (prv_low == 3'(index)) begin
        prv_top = prv_raw[index];
      end
      if (prv_high == 3'(index)) begin
        prv_bottom = prv_raw[6 + index];
      end
    end

    for (int port = 0; port < CUR_ROWS; port++) begin
      cur_word[port] = cur_raw[port];
    end
    for (int port = 0; port < 10; port++) begin
      if (cur_above[port]) begin
        cur_word[port] = cur_top;
      end
      if (cur_below[port]) begin
        cur_word[port + 11] = cur_bottom;
      end
    end
    for (int port = 0; port < PRV_ROWS; port++) begin
      prv_word[port] = prv_raw[port];
    end
    for (int port = 0; port < 6; port++) begin
      if (prv_above[port]) begin
        prv_word[port] = prv_top;
      end
      if (prv_below[port]) begin
        prv_word[port + 7] = prv_bottom;
      end
    end
  end

  // Shift the windows by two columns in each cycle of a slot, and load the slot's word with the second shift
  // Both pairs of a slot then find their columns at the same place, which halves the column selects.
  // Current windows keep bytes 1 to 15 of the four words and previous windows bytes 5 to 15, since no select reaches the others.
  logic         window_load;
  logic         window_loaded;
  logic         window_clk;
  logic [119:0] cur_window [CUR_ROWS];
  logic [87:0]  prv_window [PRV_ROWS];

  assign window_load = t4_read && t4_phase;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      window_loaded <= 1'b0;
    end else begin
      window_loaded <= window_load;
    end
  end

  ofe_clock_gate u_window_gate (
    .clk        (clk),
    .enable     ((adv && (window_load || window_loaded)) || reset),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int port = 0; port < CUR_ROWS; port++) begin
      cur_window[port] <= {cur_word[port][31:16], window_load ? cur_word[port][15:0] : cur_window[port][119:104],
                           cur_window[port][103:16]};
    end
    for (int port = 0; port < PRV_ROWS; port++) begin
      prv_window[port] <= {prv_word[port][31:16], window_load ? prv_word[port][15:0] : prv_window[port][87:72],
                           prv_window[port][71:16]};
    end
  end

  // Stage 5: column and row selects of the pair
  // Current column codes 0 to 4 start a fine pair at window byte 2c + 1, and code 5 starts a coarse pair at byte 10.
  logic [2:0] cur_column;
  logic       prv_column;
  logic [2:0] row_shift;
  logic [5:0] select_offset;

  always_ff @(posedge gated_clk) begin
    logic signed [3:0] dx;
    logic signed [3:0] dy;
    dx = {flow_offset[2], flow_offset[2:0]};
    dy = {flow_offset[5], flow_offset[5:3]};
    if (tag_level[4]) begin
      cur_column <= 3'd5;
      row_shift  <= 3'd2;
    end else begin
      cur_column <= 3'(4'sd2 + dx);
      row_shift  <= 3'(4'sd2 + dy);
    end
    prv_column    <= tag_level[4];
    select_offset <= tag_level[4] ? 6'd0 : flow_offset;
  end

  // Stage 6: column select in every row port, then the row shift of the warp
  logic [31:0] cur_columns [CUR_ROWS];
  logic [31:0] prv_columns [PRV_ROWS];

  always_comb begin
    for (int port = 0; port < CUR_ROWS; port++) begin
      case (cur_column)
        3'd0:    cur_columns[port] = cur_window[port][31:0];
        3'd1:    cur_columns[port] = cur_window[port][47:16];
        3'd2:    cur_columns[port] = cur_window[port][63:32];
        3'd3:    cur_columns[port] = cur_window[port][79:48];
        3'd4:    cur_columns[port] = cur_window[port][95:64];
        default: cur_columns[port] = cur_window[port][103:72];
      endcase
    end
    for (int port = 0; port < PRV_ROWS; port++) begin
      prv_columns[port] = prv_column ? prv_window[port][71:40] : prv_window[port][31:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= tag_valid[5];
    end
    win_level     <= tag_level[5];
    win_row       <= tag_row[5];
    win_col       <= tag_col[5];
    win_first     <= tag_first[5];
    win_last      <= tag_last[5];
    win_job_first <= tag_job_first[5];
    win_job_last  <= tag_job_last[5];
    win_offset    <= select_offset;
    for (int line = 0; line < WIN_ROWS; line++) begin
      case (row_shift)
        3'd0:    win_cur[32 * line +: 32] <= cur_columns[line];
        3'd1:    win_cur[32 * line +: 32] <= cur_columns[line + 2];
        3'd2:    win_cur[32 * line +: 32] <= cur_columns[line + 4];
        3'd3:    win_cur[32 * line +: 32] <= cur_columns[line + 6];
        default: win_cur[32 * line +: 32] <= cur_columns[line + 8];
      endcase
      win_prv[32 * line +: 32] <= prv_columns[line];
    end
  end

  // Check the warped-fetch latency: a pair read from the flow SRAM reaches the window bus five advancing cycles later
  property warp_latency;
    @(posedge gated_clk) disable iff (reset)
    $past(flow_read, 5) |-> (win_valid && (win_level == 1'b0));
  endproperty

  assert property (warp_latency);

endmodule
