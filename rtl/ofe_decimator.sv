// Input decimator
module ofe_decimator (
  input  logic             clk,
  input  logic             reset,
  input  logic             axil_reset,

  input  logic [63:0]      s_cur_tdata,
  input  logic             s_cur_tvalid,
  output logic             s_cur_tready,
  input  logic             s_cur_tlast,
  input  logic             s_cur_tuser,
  input  logic [63:0]      s_prv_tdata,
  input  logic             s_prv_tvalid,
  output logic             s_prv_tready,
  input  logic             s_prv_tlast,
  input  logic             s_prv_tuser,

  input  logic             job_start,
  input  logic [10:0]      job_rows,
  input  logic [6:0]       job_stripe_cols,
  input  logic [3:0]       job_stripes,
  output logic [3:0]       error_info,
  output logic             framing_error,
  output logic             first_beat,

  input  logic [12:0]      fine_limit_cur,
  input  logic [12:0]      fine_limit_prv,
  input  logic [11:0]      coarse_limit,
  output logic [12:0]      fine_rows_cur,
  output logic [12:0]      fine_rows_prv,
  output logic [11:0]      coarse_rows_cur,
  output logic [11:0]      coarse_rows_prv,

  output logic [5:0]       pool_request,
  output logic [5:0][3:0]  pool_bank,
  output logic [5:0][8:0]  pool_address,
  output logic [3:0][31:0] pool_data,
  input  logic [5:0]       pool_grant,
  input  logic [1:0]       readback_valid,
  input  logic [1:0][31:0] readback_data
);

  // Channels: 0 and 1 fine rows, 2 and 3 coarse rows, 4 and 5 read-backs, even for the current frame
  localparam int FINE     = 0;
  localparam int COARSE   = 2;
  localparam int READBACK = 4;

  // Geometry of the job
  logic [7:0] last_beat;
  logic [9:0] last_pair;
  logic [3:0] last_stripe;
  logic [6:0] fine_words;

  assign last_beat   = {1'b0, job_stripe_cols} + 8'd23;
  assign last_pair   = job_rows[10:1] - 10'd1;
  assign last_stripe = job_stripes - 4'd1;
  assign fine_words  = {1'b0, job_stripe_cols[6:1]} + 7'd12;

  // Gather the two streams
  logic [63:0] stream_data [2];
  logic [1:0]  stream_valid;
  logic [1:0]  stream_last;
  logic [1:0]  stream_user;
  logic [1:0]  ready;
  logic [1:0]  take;

  assign stream_data[0] = s_cur_tdata;
  assign stream_data[1] = s_prv_tdata;
  assign stream_valid   = {s_prv_tvalid, s_cur_tvalid};
  assign stream_last    = {s_prv_tlast, s_cur_tlast};
  assign stream_user    = {s_prv_tuser, s_cur_tuser};
  assign s_cur_tready   = ready[0] && !reset;
  assign s_prv_tready   = ready[1] && !reset;
  assign take           = stream_valid & ready & {2{!reset}};

  logic [12:0] fine_limit [2];

  assign fine_limit[0] = fine_limit_cur;
  assign fine_limit[1] = fine_limit_prv;

  // Input side: framing, room in the pool, two-entry buffer
  logic [7:0]  in_beat   [2];
  logic [9:0]  in_pair   [2];
  logic [3:0]  in_stripe [2];
  logic [12:0] in_row    [2];
  logic [1:0]  in_active;
  logic [63:0] buffer      [2][2];
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [1:0]  buffer_count [2];
  logic        first_pending;
  logic [1:0]  pop;
  logic [3:0]  framing_fault;

  // Frame markers against the beat count: bit 2f for tlast, bit 2f + 1 for tuser
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      framing_fault[2 * f]     = take[f] && (stream_last[f] != (in_beat[f] == last_beat));
      framing_fault[2 * f + 1] = take[f] && (stream_user[f] != (in_beat[f] == 8'd0 && in_pair[f] == 10'd0));
    end
  end

  // ERROR_INFO is a register field: the register reset clears it and a core reset keeps it; a job clears it at its
  // start
  always_ff @(posedge clk) begin
    if (axil_reset || job_start) begin
      error_info <= '0;
    end else begin
      error_info <= error_info | framing_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready         <= '0;
      in_active     <= '0;
      framing_error <= 1'b0;
      first_beat    <= 1'b0;
      first_pending <= 1'b0;
      buffer_write  <= '0;
      buffer_read   <= '0;
      for (int f = 0; f < 2; f++) begin
        in_beat[f]      <= '0;
        in_pair[f]      <= '0;
        in_stripe[f]    <= '0;
        in_row[f]       <= '0;
        buffer_count[f] <= '0;
      end
    end else if (job_start) begin
      ready         <= '0;
      in_active     <= 2'b11;
      framing_error <= 1'b0;
      first_beat    <= 1'b0;
      first_pending <= 1'b1;
      buffer_write  <= '0;
      buffer_read   <= '0;
      for (int f = 0; f < 2; f++) begin
        in_beat[f]      <= '0;
        in_pair[f]      <= '0;
        in_stripe[f]    <= '0;
        in_row[f]       <= '0;
        buffer_count[f] <= '0;
      end
    end else begin
      framing_error <= 1'b0;
      first_beat    <= 1'b0;

      if (first_pending && take != 2'b00) begin
        first_pending <= 1'b0;
        first_beat    <= 1'b1;
      end

      for (int f = 0; f < 2; f++) begin
        logic [7:0]  beat_next;
        logic [9:0]  pair_next;
        logic [3:0]  stripe_next;
        logic [12:0] row_next;
        logic        active_next;
        logic [1:0]  count_next;
        logic        room_next;

        beat_next   = in_beat[f];
        pair_next   = in_pair[f];
        stripe_next = in_stripe[f];
        row_next    = in_row[f];
        active_next = in_active[f];

        if (take[f]) begin
          // Check the frame markers against the beat count
          if (framing_fault[2 * f +: 2] != 2'b00) begin
            framing_error <= 1'b1;
          end

          buffer[f][buffer_write[f]] <= stream_data[f];
          buffer_write[f]            <= !buffer_write[f];

          beat_next = in_beat[f] + 8'd1;
          if (in_beat[f] == last_beat) begin
            beat_next = '0;
            pair_next = in_pair[f] + 10'd1;
            row_next  = in_row[f] + 13'd1;
            if (in_pair[f] == last_pair) begin
              pair_next   = '0;
              stripe_next = in_stripe[f] + 4'd1;
              if (in_stripe[f] == last_stripe) begin
                active_next = 1'b0;
              end
            end
          end
        end

        if (pop[f]) begin
          buffer_read[f] <= !buffer_read[f];
        end

        count_next = buffer_count[f] + {1'b0, take[f]} - {1'b0, pop[f]};
        room_next  = (row_next < fine_limit[f]) && (!row_next[0] || row_next[12:1] < coarse_limit);

        in_beat[f]      <= beat_next;
        in_pair[f]      <= pair_next;
        in_stripe[f]    <= stripe_next;
        in_row[f]       <= row_next;
        in_active[f]    <= active_next;
        buffer_count[f] <= count_next;
        ready[f]        <= active_next && room_next && (count_next < 2'd2);
      end
    end
  end

  // Processing side: position of the beat at the head of the buffer
  logic [7:0]  beat       [2];
  logic [12:0] row_number [2];
  logic [4:0]  row_slot   [2];
  logic [2:0]  row_place  [2];
  logic [3:0]  coarse_slot [2];
  logic [2:0]  coarse_place [2];
  logic [2:0]  word_place [2];
  logic [3:0]  word_line  [2];
  logic [2:0]  coarse_word_place [2];
  logic [2:0]  coarse_word_line [2];
  logic [15:0] fine_half  [2];
  logic [15:0] coarse_half [2];

  // Request queues, four entries per channel, so that a word can wait for its bank to leave the read side's busy places
  logic [3:0]  queue_bank    [6][4];
  logic [8:0]  queue_address [6][4];
  logic [31:0] queue_data    [4][4];
  logic        queue_last    [4][4];
  logic [1:0]  queue_write [6];
  logic [1:0]  queue_read  [6];
  logic [2:0]  queue_count [6];
  logic [5:0]  push;
  logic [3:0]  push_bank    [6];
  logic [8:0]  push_address [6];
  logic [31:0] push_data    [4];
  logic        push_last    [4];

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      pool_request[c] = (queue_count[c] != 3'd0);
      pool_bank[c]    = queue_bank[c][queue_read[c]];
      pool_address[c] = queue_address[c][queue_read[c]];
    end
    for (int c = 0; c < 4; c++) begin
      pool_data[c] = queue_data[c][queue_read[c]];
    end
  end

  // Read-back buffers, four words per frame
  logic [31:0] readback_buffer [2][4];
  logic [1:0]  readback_write [2];
  logic [1:0]  readback_read  [2];
  logic [2:0]  readback_count [2];
  logic [2:0]  readback_credit [2];
  logic [6:0]  readback_words [2];
  logic [2:0]  readback_word_place [2];
  logic [3:0]  readback_word_line [2];
  logic [1:0]  consume;

  // Each frame's rows lie in its half of the bank ring: the current frame's places 0 to 5 are banks 3 to 8, the
  // previous frame's are banks 9, 10, 11, 0, 1 and 2
  function automatic logic [3:0] place_bank(input int f, input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    logic [3:0] bank;
    sum  = {1'b0, a} + {1'b0, b};
    sum  = (sum >= 4'd6) ? sum - 4'd6 : sum;
    bank = (f == 0) ? sum + 4'd3 : sum + 4'd9;
    return (bank >= 4'd12) ? bank - 4'd12 : bank;
  endfunction

  function automatic logic [7:0] average(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c, input logic [7:0] d);
    logic [9:0] sum;
    sum = {2'b0, a} + {2'b0, b} + {2'b0, c} + {2'b0, d} + 10'd2;
    return sum[9:2];
  endfunction

  // Form pixels and requests for the head beat
  logic [63:0] head        [2];
  logic [31:0] fine_word   [2];
  logic [15:0] coarse_pair [2];
  logic [1:0]  coarse_push;
  logic [1:0]  row_end;
  logic [1:0]  readback_issue;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic odd_beat;
      logic odd_row;
      logic need_readback;
      logic [31:0] upper;
      logic [7:0] pixel_low;
      logic [7:0] pixel_high;
      logic [4:0] rb_slot;
      logic [2:0] rb_place;
      logic [8:0] coarse_base;
      logic [8:0] rb_base;

      head[f]       = buffer[f][buffer_read[f]];
      pixel_low     = average(head[f][7:0], head[f][15:8], head[f][39:32], head[f][47:40]);
      pixel_high    = average(head[f][23:16], head[f][31:24], head[f][55:48], head[f][63:56]);
      fine_word[f]  = {pixel_high, pixel_low, fine_half[f]};
      upper         = readback_buffer[f][readback_read[f]];
      coarse_pair[f] = {average(upper[23:16], upper[31:24], fine_word[f][23:16], fine_word[f][31:24]),
                        average(upper[7:0], upper[15:8], fine_word[f][7:0], fine_word[f][15:8])};

      odd_beat       = beat[f][0];
      odd_row        = row_number[f][0];
      need_readback  = odd_beat && odd_row;
      row_end[f]     = (beat[f] == last_beat);
      coarse_push[f] = need_readback && (beat[f][1] || row_end[f]);
      pop[f]         = (buffer_count[f] != 2'd0)
                     && (!odd_beat || queue_count[FINE + f] != 3'd4)
                     && (!need_readback || readback_count[f] != 3'd0)
                     && (!coarse_push[f] || queue_count[COARSE + f] != 3'd4);
      consume[f]     = pop[f] && need_readback;

      // Pool addresses: base + slot * words per bank + word / 6, fine rows from address 0 in both halves
      coarse_base = (f == 0) ? 9'd312 : 9'd264;
      rb_slot     = (row_slot[f] == 5'd0) ? ((f == 0) ? 5'd25 : 5'd21) : row_slot[f] - 5'd1;
      rb_place    = (row_place[f] == 3'd0) ? 3'd5 : row_place[f] - 3'd1;
      rb_base     = {1'b0, rb_slot, 3'b0} + {2'b0, rb_slot, 2'b0};

      push[FINE + f]         = pop[f] && odd_beat;
      push_bank[FINE + f]    = place_bank(f, row_place[f], word_place[f]);
      push_address[FINE + f] = {1'b0, row_slot[f], 3'b0} + {2'b0, row_slot[f], 2'b0} + {5'b0, word_line[f]};
      push_data[FINE + f]    = fine_word[f];
      push_last[FINE + f]    = row_end[f];

      push[COARSE + f]         = pop[f] && coarse_push[f];
      push_bank[COARSE + f]    = place_bank(f, coarse_place[f], coarse_word_place[f]);
      push_address[COARSE + f] = coarse_base + {3'b0, coarse_slot[f], 2'b0} + {4'b0, coarse_slot[f], 1'b0} + {6'b0, coarse_word_line[f]};
      push_data[COARSE + f]    = beat[f][1] ? {coarse_pair[f], coarse_half[f]} : {16'h0000, coarse_pair[f]};
      push_last[COARSE + f]    = row_end[f];

      // Read back the even row ahead of the odd row's beats
      readback_issue[f]          = odd_row && (readback_words[f] != fine_words)
                                 && (readback_credit[f] != 3'd4) && (queue_count[READBACK + f] != 3'd4);
      push[READBACK + f]         = readback_issue[f];
      push_bank[READBACK + f]    = place_bank(f, rb_place, readback_word_place[f]);
      push_address[READBACK + f] = rb_base + {5'b0, readback_word_line[f]};
    end
  end

  // Advance the processing side
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      for (int f = 0; f < 2; f++) begin
        beat[f]             <= '0;
        row_number[f]       <= '0;
        row_slot[f]         <= '0;
        row_place[f]        <= '0;
        coarse_slot[f]      <= '0;
        coarse_place[f]     <= '0;
        word_place[f]       <= '0;
        word_line[f]        <= '0;
        coarse_word_place[f] <= '0;
        coarse_word_line[f] <= '0;
        fine_half[f]        <= '0;
        coarse_half[f]      <= '0;
        readback_write[f]   <= '0;
        readback_read[f]    <= '0;
        readback_count[f]   <= '0;
        readback_credit[f]  <= '0;
        readback_words[f]   <= '0;
        readback_word_place[f] <= '0;
        readback_word_line[f] <= '0;
      end
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (pop[f]) begin
          beat[f] <= beat[f] + 8'd1;
          if (!beat[f][0]) begin
            fine_half[f] <= fine_word[f][31:16];
          end else begin
            word_place[f] <= (word_place[f] == 3'd5) ? 3'd0 : word_place[f] + 3'd1;
            if (word_place[f] == 3'd5) begin
              word_line[f] <= word_line[f] + 4'd1;
            end
          end
          if (beat[f][0] && row_number[f][0] && !beat[f][1]) begin
            coarse_half[f] <= coarse_pair[f];
          end
          if (coarse_push[f] && beat[f][1]) begin
            coarse_word_place[f] <= (coarse_word_place[f] == 3'd5) ? 3'd0 : coarse_word_place[f] + 3'd1;
            if (coarse_word_place[f] == 3'd5) begin
              coarse_word_line[f] <= coarse_word_line[f] + 3'd1;
            end
          end

          // Start the next row pair
          if (row_end[f]) begin
            beat[f]             <= '0;
            row_number[f]       <= row_number[f] + 13'd1;
            row_slot[f]         <= (row_slot[f] == ((f == 0) ? 5'd25 : 5'd21)) ? 5'd0 : row_slot[f] + 5'd1;
            row_place[f]        <= (row_place[f] == 3'd5) ? 3'd0 : row_place[f] + 3'd1;
            word_place[f]       <= '0;
            word_line[f]        <= '0;
            coarse_word_place[f] <= '0;
            coarse_word_line[f] <= '0;
            if (row_number[f][0]) begin
              coarse_slot[f]  <= (coarse_slot[f] == 4'd13) ? 4'd0 : coarse_slot[f] + 4'd1;
              coarse_place[f] <= (coarse_place[f] == 3'd5) ? 3'd0 : coarse_place[f] + 3'd1;
            end
          end
        end

        // Track read-backs
        if (readback_valid[f]) begin
          readback_buffer[f][readback_write[f]] <= readback_data[f];
          readback_write[f] <= readback_write[f] + 2'd1;
        end
        if (consume[f]) begin
          readback_read[f] <= readback_read[f] + 2'd1;
        end
        readback_count[f]  <= readback_count[f] + {2'b0, readback_valid[f]} - {2'b0, consume[f]};
        readback_credit[f] <= readback_credit[f] + {2'b0, readback_issue[f]} - {2'b0, consume[f]};

        if (readback_issue[f]) begin
          readback_words[f]     <= readback_words[f] + 7'd1;
          readback_word_place[f] <= (readback_word_place[f] == 3'd5) ? 3'd0 : readback_word_place[f] + 3'd1;
          if (readback_word_place[f] == 3'd5) begin
            readback_word_line[f] <= readback_word_line[f] + 4'd1;
          end
        end
        if (pop[f] && row_end[f]) begin
          readback_words[f]     <= '0;
          readback_word_place[f] <= '0;
          readback_word_line[f] <= '0;
        end
      end
    end
  end

  // Queue the pool requests and count complete rows
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      fine_rows_cur   <= '0;
      fine_rows_prv   <= '0;
      coarse_rows_cur <= '0;
      coarse_rows_prv <= '0;
      for (int c = 0; c < 6; c++) begin
        queue_write[c] <= '0;
        queue_read[c]  <= '0;
        queue_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (push[c]) begin
          queue_bank[c][queue_write[c]]    <= push_bank[c];
          queue_address[c][queue_write[c]] <= push_address[c];
          queue_write[c]                   <= queue_write[c] + 2'd1;
        end
        if (pool_grant[c]) begin
          queue_read[c] <= queue_read[c] + 2'd1;
        end
        queue_count[c] <= queue_count[c] + {2'b0, push[c]} - {2'b0, pool_grant[c]};
      end
      for (int c = 0; c < 4; c++) begin
        if (push[c]) begin
          queue_data[c][queue_write[c]] <= push_data[c];
          queue_last[c][queue_write[c]] <= push_last[c];
        end
      end

      // A row is complete once its last word is written
      if (pool_grant[FINE] && queue_last[FINE][queue_read[FINE]]) begin
        fine_rows_cur <= fine_rows_cur + 13'd1;
      end
      if (pool_grant[FINE + 1] && queue_last[FINE + 1][queue_read[FINE + 1]]) begin
        fine_rows_prv <= fine_rows_prv + 13'd1;
      end
      if (pool_grant[COARSE] && queue_last[COARSE][queue_read[COARSE]]) begin
        coarse_rows_cur <= coarse_rows_cur + 12'd1;
      end
      if (pool_grant[COARSE + 1] && queue_last[COARSE + 1][queue_read[COARSE + 1]]) begin
        coarse_rows_prv <= coarse_rows_prv + 12'd1;
      end
    end
  end

endmodule
