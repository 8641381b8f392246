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
  input  logic [2:0]       issue_cur_place,
  input  logic [2:0]       issue_prv_place,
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
  localparam int PLACES    = 6;
  localparam int CUR_ROWS  = 21;
  localparam int PRV_ROWS  = 13;
  localparam int WIN_ROWS  = 13;

  // The previous frame's rows lie in banks 9, 10, 11, 0, 1 and 2 and the current frame's in banks 3 to 8, in ring order
  function automatic bit previous_half(input int bank);
    return bank >= 9 || bank <= 2;
  endfunction

  function automatic int ring_bank(input bit previous, input int position);
    return previous ? (position + 9) % BANKS : position + 3;
  endfunction

  logic gated_clk;

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (adv | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  function automatic logic [2:0] add_place(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // Address of one row port: base + slot * words per bank + word / 6
  function automatic logic [8:0] row_address(input logic level, input logic previous, input logic [4:0] first_slot,
                                             input logic [4:0] index, input logic [3:0] line);
    logic [5:0] slot;
    logic [5:0] slots;
    logic [8:0] base;
    slots = level ? 6'd14 : (previous ? 6'd22 : 6'd26);
    base  = level ? (previous ? 9'd264 : 9'd312) : 9'd0;
    slot  = {1'b0, first_slot} + {1'b0, index};
    if (slot >= slots) begin
      slot = slot - slots;
    end
    if (level) begin
      return base + {1'b0, slot, 2'b0} + {2'b0, slot, 1'b0} + {5'b0, line};
    end
    return {slot, 3'b0} + {1'b0, slot, 2'b0} + {5'b0, line};
  endfunction

  // Stage 1: the slot's line in the banks and the place of each frame's first row port
  logic       t1_read;
  logic       t1_phase;
  logic       t1_level;
  logic [2:0] t1_cur_first;
  logic [2:0] t1_prv_first;
  logic [4:0] t1_cur_slot;
  logic [4:0] t1_prv_slot;
  logic [3:0] t1_line;
  logic [3:0] word_line;
  logic [2:0] word_place;

  always_comb begin
    word_line = 4'd0;
    for (int line = 1; line < 12; line++) begin
      if (issue_word >= 7'(PLACES * line)) begin
        word_line = 4'(line);
      end
    end
    word_place = 3'(issue_word - 7'(PLACES * word_line));
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      t1_read      <= 1'b0;
      t1_phase     <= 1'b0;
      t1_cur_first <= '0;
      t1_prv_first <= '0;
    end else begin
      t1_read      <= issue_read;
      t1_phase     <= issue_phase;
      t1_cur_first <= add_place(word_place, issue_cur_place);
      t1_prv_first <= add_place(word_place, issue_prv_place);
    end
    t1_level    <= issue_level;
    t1_cur_slot <= issue_cur_slot;
    t1_prv_slot <= issue_prv_slot;
    t1_line     <= word_line;
  end

  // Stage 2: the address of the row port that each bank serves
  // A bank L places after its frame's first place reads row L of its frame's window on port 1 in the first cycle and row
  // L + 6 in the second. On port 0, a current-frame bank reads fine row L + 18 (L < 3) in the first cycle and fine row
  // L + 12 in the second; on coarse rows, and in the previous frame's banks, place 0 reads row 12 in the second cycle.
  logic       t2_read;
  logic       t2_phase;
  logic [2:0] t2_cur_first;
  logic [2:0] t2_prv_first;
  logic [8:0] t2_address      [BANKS];
  logic [BANKS-1:0] t2_port0_read;
  logic [8:0] t2_port0_address [BANKS];
  logic       held_read;
  logic [8:0] held_address      [BANKS];
  logic [BANKS-1:0] held_port0_read;
  logic [8:0] held_port0_address [BANKS];
  logic [2:0] bank_place [BANKS];
  logic [BANKS-1:0] bank_port0_read;
  logic [4:0] bank_port0_row [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] position;
      logic [2:0] first;
      position         = 3'(previous_half(bank) ? (bank + 3) % BANKS : bank - 3);
      first            = previous_half(bank) ? t1_prv_first : t1_cur_first;
      bank_place[bank] = (position >= first) ? position - first : position + 3'd6 - first;
      if (!previous_half(bank) && !t1_level) begin
        bank_port0_read[bank] = t1_phase || (bank_place[bank] < 3'd3);
        bank_port0_row[bank]  = {2'b0, bank_place[bank]} + (t1_phase ? 5'd12 : 5'd18);
      end else begin
        bank_port0_read[bank] = t1_phase && (bank_place[bank] == 3'd0);
        bank_port0_row[bank]  = 5'd12;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      t2_read         <= 1'b0;
      t2_phase        <= 1'b0;
      t2_cur_first    <= '0;
      t2_prv_first    <= '0;
      t2_port0_read   <= '0;
      held_read       <= 1'b0;
      held_port0_read <= '0;
    end else begin
      t2_read         <= t1_read;
      t2_phase        <= t1_phase;
      t2_cur_first    <= t1_cur_first;
      t2_prv_first    <= t1_prv_first;
      held_read       <= t2_read;
      held_port0_read <= t2_port0_read;
      t2_port0_read   <= {BANKS{t1_read}} & bank_port0_read;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      logic       previous;
      logic [4:0] slot;
      previous = previous_half(bank);
      slot     = previous ? t1_prv_slot : t1_cur_slot;
      t2_address[bank]         <= row_address(t1_level, previous, slot, {2'b0, bank_place[bank]} + (t1_phase ? 5'd6 : 5'd0),
                                              t1_line);
      t2_port0_address[bank]   <= row_address(t1_level, previous, slot, bank_port0_row[bank], t1_line);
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

      // Serve read-backs first, then fine and coarse writes, each from the frame whose half holds the bank
      for (int rank = 0; rank < 3; rank++) begin
        int channel;
        channel = 2 * ((rank + 2) % 3) + (previous_half(bank) ? 1 : 0);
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

  // Each frame's read-backs come from the six banks of its half; other bank codes read zero
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      readback_valid[f] = readback_arrived[f];
      readback_data[f]  = '0;
      for (int position = 0; position < PLACES; position++) begin
        if (readback_bank[f] == 4'(ring_bank(f == 1, position))) begin
          readback_data[f] = readback_capture[ring_bank(f == 1, position)];
        end
      end
    end
  end

  // Stages 3 and 4: capture the read words
  logic        t3_read;
  logic        t3_phase;
  logic [2:0]  t3_cur_first;
  logic [2:0]  t3_prv_first;
  logic        t4_read;
  logic        t4_phase;
  logic [2:0]  t4_cur_first;
  logic [2:0]  t4_prv_first;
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
    t3_cur_first <= t2_cur_first;
    t3_prv_first <= t2_prv_first;
    t4_cur_first <= t3_cur_first;
    t4_prv_first <= t3_prv_first;
    for (int bank = 0; bank < BANKS; bank++) begin
      capture1[bank] <= port1_data[bank];
      capture0[bank] <= port0_data[bank];
    end
  end

  // Rotate each half's capture sets in three steps, so that word L belongs to the row ports at place L of its frame
  logic [31:0] cur_place1 [PLACES];
  logic [31:0] cur_place0 [PLACES];
  logic [31:0] prv_place1 [PLACES];
  logic [31:0] prv_place0 [PLACES];

  always_comb begin
    logic [31:0] cur_step1 [PLACES];
    logic [31:0] cur_step0 [PLACES];
    logic [31:0] prv_step1 [PLACES];
    logic [31:0] prv_step0 [PLACES];
    for (int place = 0; place < PLACES; place++) begin
      cur_place1[place] = capture1[ring_bank(1'b0, place)];
      cur_place0[place] = capture0[ring_bank(1'b0, place)];
      prv_place1[place] = capture1[ring_bank(1'b1, place)];
      prv_place0[place] = capture0[ring_bank(1'b1, place)];
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      for (int place = 0; place < PLACES; place++) begin
        cur_step1[place] = cur_place1[place];
        cur_step0[place] = cur_place0[place];
        prv_step1[place] = prv_place1[place];
        prv_step0[place] = prv_place0[place];
      end
      for (int place = 0; place < PLACES; place++) begin
        if (t4_cur_first[bit_index]) begin
          cur_place1[place] = cur_step1[(place + (1 << bit_index)) % PLACES];
          cur_place0[place] = cur_step0[(place + (1 << bit_index)) % PLACES];
        end
        if (t4_prv_first[bit_index]) begin
          prv_place1[place] = prv_step1[(place + (1 << bit_index)) % PLACES];
          prv_place0[place] = prv_step0[(place + (1 << bit_index)) % PLACES];
        end
      end
    end
  end

  // Hold the first cycle's words until the load in the second: port 1 of both halves, and port 0 of the current
  // frame's first three places, which read fine rows 18 to 20
  logic        hold_clk;
  logic [31:0] cur_hold1 [PLACES];
  logic [31:0] prv_hold1 [PLACES];
  logic [31:0] cur_hold0 [3];

  ofe_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     ((adv && t4_read && !t4_phase) || reset),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int place = 0; place < PLACES; place++) begin
      cur_hold1[place] <= cur_place1[place];
      prv_hold1[place] <= prv_place1[place];
    end
    for (int place = 0; place < 3; place++) begin
      cur_hold0[place] <= cur_place0[place];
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
    // Window row i of each frame lies at place i mod 6. Fine rows take current rows 0 to 20 from the window's top
    // (y-10); coarse rows take current rows y-6 to y+6 into ports 4 to 16, whose other ports no select reaches.
    for (int place = 0; place < PLACES; place++) begin
      cur_raw[place]      = cur_hold1[place];
      cur_raw[6 + place]  = cur_place1[place];
      cur_raw[12 + place] = cur_place0[place];
      prv_raw[place]      = prv_hold1[place];
      prv_raw[6 + place]  = prv_place1[place];
    end
    for (int place = 0; place < 3; place++) begin
      cur_raw[18 + place] = cur_hold0[place];
    end
    prv_raw[12] = prv_place0[0];
    if (tag_level[3]) begin
      for (int place = 0; place < PLACES; place++) begin
        cur_raw[4 + place]  = cur_hold1[place];
        cur_raw[10 + place] = cur_place1[place];
      end
      cur_raw[16] = cur_place0[0];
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

  // Check the warped-fetch latency: a pair read from the flow SRAM reaches the window bus five advancing cycles later.
  // A read is judged only if reset stayed low over those five edges, since a reset clears the pipeline behind it.
  property warp_latency;
    @(posedge gated_clk) disable iff (reset !== 1'b0)
    $past(flow_read, 5) && $past(reset, 1) === 1'b0 && $past(reset, 2) === 1'b0 && $past(reset, 3) === 1'b0
      && $past(reset, 4) === 1'b0 && $past(reset, 5) === 1'b0
    |-> (win_valid && (win_level == 1'b0));
  endproperty

  assert property (warp_latency);

  // Check the port-0 order: a bank that reads on port 0 grants nothing, a fine write goes in only when no read-back of
  // its frame waits for the bank, and a coarse write only when neither does; every request names a bank of its
  // frame's half
  logic [BANKS-1:0] order_broken;
  logic [5:0]       half_broken;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      half_broken[c] = pool_request[c] && (pool_bank[c] > 4'd11 || previous_half(int'(pool_bank[c])) != (c % 2 == 1));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [5:0] waiting;
      logic [5:0] granted;
      for (int c = 0; c < 6; c++) begin
        waiting[c] = pool_request[c] && !pool_grant[c] && pool_bank[c] == 4'(bank);
        granted[c] = pool_grant[c] && pool_bank[c] == 4'(bank);
      end
      order_broken[bank] = (read_need[bank] && granted != '0)
                        || (granted[0] && waiting[4]) || (granted[1] && waiting[5])
                        || (granted[2] && (waiting[4] || waiting[0])) || (granted[3] && (waiting[5] || waiting[1]))
                        || ($countones(granted) > 1);
    end
  end

  // The requests are unknown until the first reset edge, so the check waits for reset to be known and low
  property port0_order;
    @(posedge clk) disable iff (reset !== 1'b0)
    order_broken == '0 && half_broken == '0;
  endproperty

  assert property (port0_order);

endmodule
