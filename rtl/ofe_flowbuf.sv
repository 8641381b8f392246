// Coarse offset buffer
module ofe_flowbuf (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       adv,

  input  logic       issue_pair,
  input  logic       issue_level,
  input  logic [9:0] issue_row,
  input  logic [8:0] issue_col,

  input  logic       sol_valid,
  input  logic       sol_level,
  input  logic [9:0] sol_row,
  input  logic [8:0] sol_col,
  input  logic [5:0] sol_coarse_lo,
  input  logic [5:0] sol_coarse_hi,

  output logic [5:0] flow_offset,
  output logic       flow_read,
  output logic       flow_row_started
);

  logic gated_clk;

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (adv | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Stages 1 and 2: address of the coarse column x/2 of coarse row y/2
  logic       t1_read;
  logic [9:0] t1_row;
  logic [8:0] t1_col;
  logic       t2_read;
  logic [7:0] t2_address;
  logic       t2_half;
  logic       held_read;
  logic [7:0] held_address;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      t1_read   <= 1'b0;
      t2_read   <= 1'b0;
      held_read <= 1'b0;
    end else begin
      t1_read   <= issue_pair && !issue_level;
      t2_read   <= t1_read;
      held_read <= t2_read;
    end
    t1_row       <= issue_row;
    t1_col       <= issue_col;
    t2_address   <= {t1_row[1], t1_col[8:2]};
    t2_half      <= t1_col[1];
    held_address <= t2_address;
  end

  assign flow_read = t2_read;

  // Write each coarse pair at word col/2; the first pair of a row wraps below zero and is dropped
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] read_data;

  assign write_enable  = adv && sol_valid && sol_level && !sol_col[8];
  assign write_address = {sol_row[0], sol_col[7:1]};

  // Report the pair that holds coarse column 9, the first one that fine rows read
  assign flow_row_started = adv && sol_valid && sol_level && (sol_col == 9'd8);

  // A stalled read repeats the previous step's address, as in the line-buffer pool
  ofe_sram_256x32 u_flow_sram (
    .clk          (clk),
    .p0_enable    (write_enable),
    .p0_write     (1'b1),
    .p0_byte_mask (4'b0011),
    .p0_address   (write_address),
    .p0_write_data({20'h00000, sol_coarse_hi, sol_coarse_lo}),
    .p0_read_data (),
    .p1_enable    (adv ? t2_read : held_read),
    .p1_address   (adv ? t2_address : held_address),
    .p1_read_data (read_data)
  );

  // Stages 3 to 5: capture and pick the pair's half of the word
  logic        t3_read;
  logic        t3_half;
  logic        t4_read;
  logic        t4_half;
  logic [11:0] capture;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      t3_read     <= 1'b0;
      t4_read     <= 1'b0;
      flow_offset <= '0;
    end else begin
      t3_read     <= t2_read;
      t4_read     <= t3_read;
      flow_offset <= !t4_read ? 6'd0 : (t4_half ? capture[11:6] : capture[5:0]);
    end
    t3_half <= t2_half;
    t4_half <= t3_half;
    capture <= read_data[11:0];
  end

endmodule
