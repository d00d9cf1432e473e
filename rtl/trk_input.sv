// ============================================================================
// trk_input.sv  Tracker input register, admission and input products
// ============================================================================

module trk_input import trk_schedule_pkg::*; #(
  parameter  int MUL_COUNT     = 6,
  localparam int SCHEDULE      = table_index(MUL_COUNT),
  localparam int INFLIGHT      = inflight(SCHEDULE),
  localparam int INFLIGHT_TAPS = INFLIGHT > 0 ? INFLIGHT : 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  logic                      in_init,
  input  logic [7:0]                in_bin,
  input  logic [23:0]               in_x1,
  input  logic [23:0]               in_x2,
  input  logic [23:0]               in_d,

  input  logic                      start_slot,
  input  logic [INFLIGHT_TAPS-1:0]  context_valid,
  input  logic [INFLIGHT_TAPS-1:0][7:0] context_bin,
  input  logic                      queue_room,
  input  logic                      data_cycle1,

  output logic                      start,
  output logic                      start_data,
  output logic                      hold_init,
  output logic [7:0]                hold_bin,

  output logic signed [11:0]        x1r,
  output logic signed [11:0]        x1i,
  output logic signed [11:0]        x2r,
  output logic signed [11:0]        x2i,
  output logic signed [11:0]        dr,
  output logic signed [11:0]        di,
  output logic signed [12:0]        x1_diff,
  output logic signed [12:0]        x1_sum,
  output logic signed [12:0]        x2_diff,
  output logic signed [12:0]        x2_sum,

  output logic signed [17:0]        a1,
  output logic signed [17:0]        a2,
  output logic signed [17:0]        cr,
  output logic signed [17:0]        ci,
  output logic [17:0]               rr
);

  localparam int WIDTH   = 26;
  localparam int DIGITS  = 6;
  localparam int ROWS    = 2 * DIGITS + 3;
  localparam int TARGETS = 4;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic       hold_valid;
  logic       hold_load;
  logic       hold_clk;
  logic [23:0] hold_x1;
  logic [23:0] hold_x2;
  logic [23:0] hold_d;

  assign hold_load = in_valid & in_ready;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_init <= in_init;
    hold_bin  <= in_bin;
    hold_x1   <= in_x1;
    hold_x2   <= in_x2;
    hold_d    <= in_d;
  end

  // in_ready comes from a flop, so it is low in reset and drives the port
  // without logic behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      hold_valid <= hold_load | (hold_valid & ~start);
      in_ready   <= ~(hold_load | (hold_valid & ~start));
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  logic conflict;

  always_comb begin
    conflict = 1'b0;
    for (int k = 0; k < INFLIGHT; k++)
      if (context_valid[k] && context_bin[k] == hold_bin)
        conflict = 1'b1;
  end

  assign start      = hold_valid & start_slot & ~conflict & (hold_init | queue_room);
  assign start_data = start & ~hold_init;

  // --------------------------------------------------------------------------
  // Bin samples and pre-adds
  // --------------------------------------------------------------------------

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (start_data),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    x1r     <= hold_x1[23:12];
    x1i     <= hold_x1[11:0];
    x2r     <= hold_x2[23:12];
    x2i     <= hold_x2[11:0];
    dr      <= hold_d[23:12];
    di      <= hold_d[11:0];
    x1_diff <= 13'(signed'(hold_x1[11:0])) - 13'(signed'(hold_x1[23:12]));
    x1_sum  <= 13'(signed'(hold_x1[23:12])) + 13'(signed'(hold_x1[11:0]));
    x2_diff <= 13'(signed'(hold_x2[11:0])) - 13'(signed'(hold_x2[23:12]));
    x2_sum  <= 13'(signed'(hold_x2[23:12])) + 13'(signed'(hold_x2[11:0]));
  end

  // --------------------------------------------------------------------------
  // Input products in carry-save form
  // --------------------------------------------------------------------------

  // a1 = x1r^2 + x1i^2, a2 = x2r^2 + x2i^2, cr = x1r x2r + x1i x2i and
  // ci = x1r x2i - x1i x2r, each as two Booth products in one tree. The
  // subtracted product flips the sign of every Booth digit instead of
  // negating x2r, which would need a 13-bit operand and an adder.
  function automatic int rows_after(input int rows);
    return rows / 3 * 2 + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++)
      rows = rows_after(rows);
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // sign extension of both products, and half an LSB of the 2^-7 scaling
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] sum;
    sum = WIDTH'(64);
    for (int i = 0; i < DIGITS; i++)
      sum = sum - (WIDTH'(2) << (2 * i + 12));   // two products per tree
    return sum;
  endfunction

  // the +1 of every negated row, two columns apart
  function automatic logic [WIDTH-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int i = 0; i < DIGITS; i++)
      row[2*i] = bits[i];
    return row;
  endfunction

  logic signed [11:0] factor_a [TARGETS][2];
  logic signed [11:0] factor_b [TARGETS][2];

  assign factor_a[0][0] = signed'(hold_x1[23:12]);
  assign factor_b[0][0] = signed'(hold_x1[23:12]);
  assign factor_a[0][1] = signed'(hold_x1[11:0]);
  assign factor_b[0][1] = signed'(hold_x1[11:0]);
  assign factor_a[1][0] = signed'(hold_x2[23:12]);
  assign factor_b[1][0] = signed'(hold_x2[23:12]);
  assign factor_a[1][1] = signed'(hold_x2[11:0]);
  assign factor_b[1][1] = signed'(hold_x2[11:0]);
  assign factor_a[2][0] = signed'(hold_x1[23:12]);
  assign factor_b[2][0] = signed'(hold_x2[23:12]);
  assign factor_a[2][1] = signed'(hold_x1[11:0]);
  assign factor_b[2][1] = signed'(hold_x2[11:0]);
  assign factor_a[3][0] = signed'(hold_x1[23:12]);
  assign factor_b[3][0] = signed'(hold_x2[11:0]);
  assign factor_a[3][1] = signed'(hold_x1[11:0]);
  assign factor_b[3][1] = signed'(hold_x2[23:12]);

  logic [TARGETS-1:0][WIDTH-1:0] partial_sum;
  logic [TARGETS-1:0][WIDTH-1:0] partial_carry;

  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

    // partial product rows of both products
    for (genvar p = 0; p < 2; p++) begin : g_product
      localparam bit SUBTRACT = (t == 3) && (p == 1);

      logic [11:0]       b;
      logic [DIGITS-1:0] negate;

      assign b = factor_b[t][p];

      for (genvar i = 0; i < DIGITS; i++) begin : g_digit
        logic low;
        logic one;
        logic two;
        logic [12:0] magnitude;
        logic [12:0] row;

        assign low       = (i == 0) ? 1'b0 : b[2*i-1];
        assign negate[i] = b[2*i+1] ^ SUBTRACT;
        assign one       = b[2*i] ^ low;
        assign two       = (b[2*i+1] & ~b[2*i] & ~low) | (~b[2*i+1] & b[2*i] & low);
        assign magnitude = one ? 13'(factor_a[t][p]) : (two ? {factor_a[t][p], 1'b0} : 13'd0);
        assign row       = magnitude ^ {13{negate[i]}};

        assign tree[0][p*DIGITS+i] = WIDTH'({~row[12], row[11:0]}) << (2 * i);
      end

      assign tree[0][2*DIGITS+p] = spread(negate);
    end

    assign tree[0][2*DIGITS+2] = sign_constant();

    // carry-save reduction
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN_ROWS = rows_at(level);
      localparam int GROUPS  = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = tree[level][3*g];
        assign y = tree[level][3*g+1];
        assign z = tree[level][3*g+2];
        assign tree[level+1][2*g]   = x ^ y ^ z;
        assign tree[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar k = 0; k < ROWS; k++) begin : g_pass
        if (k >= 2 * GROUPS && k < 2 * GROUPS + IN_ROWS % 3) begin : g_keep
          assign tree[level+1][k] = tree[level][3*GROUPS + k - 2*GROUPS];
        end else if (k >= 2 * GROUPS) begin : g_empty
          assign tree[level+1][k] = '0;
        end
      end
    end

    assign partial_sum[t]   = tree[LEVELS][0];
    assign partial_carry[t] = tree[LEVELS][1];
  end

  logic [TARGETS-1:0][WIDTH-1:0] sum_q;
  logic [TARGETS-1:0][WIDTH-1:0] carry_q;

  always_ff @(posedge sample_clk) begin
    sum_q   <= partial_sum;
    carry_q <= partial_carry;
  end

  // --------------------------------------------------------------------------
  // Final adds, rounded to 2^-7
  // --------------------------------------------------------------------------

  logic [TARGETS-1:0][WIDTH-1:0] total;
  logic [WIDTH-1:0]              power;
  logic                          product_clk;

  for (genvar t = 0; t < TARGETS; t++) begin : g_total
    assign total[t] = sum_q[t] + carry_q[t];
  end

  // a1 and a2 each carry the rounding half, so one is taken off
  assign power = sum_q[0] + carry_q[0] + sum_q[1] + carry_q[1] - WIDTH'(64);

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (data_cycle1),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    a1 <= signed'(total[0][24:7]);
    a2 <= signed'(total[1][24:7]);
    cr <= signed'(total[2][24:7]);
    ci <= signed'(total[3][24:7]);
    rr <= power[24:7];
  end

endmodule
