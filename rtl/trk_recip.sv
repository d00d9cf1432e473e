// ============================================================================
// trk_recip.sv  Seeded Newton reciprocal of the denominator
// ============================================================================

module trk_recip import trk_schedule_pkg::*; #(
  parameter  int MUL_COUNT = 6,
  localparam int SCHEDULE  = table_index(MUL_COUNT),
  localparam int INTERVAL  = interval(SCHEDULE),
  localparam int CYCLES    = cycle_last_write(SCHEDULE) + 1,
  localparam int RN_TAPS   = rn_taps(SCHEDULE)
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic [CYCLES-1:0]             live_data,
  input  logic [33:0]                   den,
  input  logic [MUL_COUNT-1:0][35:0]    product,

  output logic [16:0]                   mantissa,
  output logic [16:0]                   r0_square,
  output logic [17:0]                   rn,
  output logic [17:0]                   rn_held,
  output logic [RN_TAPS-1:0][3:0]       exponent
);

  localparam int DEN_READY     = product_cycle(SCHEDULE, OP_Q_11) + 1;
  localparam int NEWTON_CYCLE  = product_cycle(SCHEDULE, OP_RECIP);
  localparam int NEWTON_MUL    = op_mul(SCHEDULE, OP_RECIP);

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  function automatic logic [16:0] seed(input int index);
    return 17'(((1 << 25) / (129 + 2 * index) + 1) / 2);
  endfunction

  function automatic logic [16:0] square(input int index);
    longint value;
    value = longint'(seed(index));
    return 17'((value * value + (longint'(1) << 16)) >> 17);
  endfunction

  logic [63:0][16:0] seed_table;
  logic [63:0][16:0] square_table;

  for (genvar i = 0; i < 64; i++) begin : g_table
    assign seed_table[i]   = seed(i);
    assign square_table[i] = square(i);
  end

  // --------------------------------------------------------------------------
  // Normalize and look up the seed
  // --------------------------------------------------------------------------

  // den is below 2^34 and at least 3 * 2^18, so its leading one is at bit 19
  // to 33. exponent holds L - 19, so the weight and P shifts are 13 + exponent
  // and 16 + exponent.
  logic [3:0]  lead;
  logic [16:0] normalized;
  logic        seed_clk;
  logic [16:0] r0;

  always_comb begin
    lead = 4'd0;
    for (int l = 1; l <= 14; l++)
      if (den[19 + l])
        lead = 4'(l);
  end

  assign normalized = 17'(den >> (5'd3 + 5'(lead)));

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (live_data[DEN_READY]),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  logic [3:0] seed_exponent;

  always_ff @(posedge seed_clk) begin
    mantissa      <= normalized;
    r0            <= seed_table[normalized[15:10]];
    r0_square     <= square_table[normalized[15:10]];
    seed_exponent <= lead;
  end

  // --------------------------------------------------------------------------
  // Newton step: rn = 2 r0 - (M r0^2 >> 16)
  // --------------------------------------------------------------------------

  logic [17:0] correction;
  logic        rn_clk;
  logic [3:0]  rn_exponent;

  assign correction = product[NEWTON_MUL][33:16];

  clock_gate u_rn_gate (
    .clk         (clk),
    .enable      (live_data[NEWTON_CYCLE]),
    .test_enable (test_enable),
    .gated_clk   (rn_clk)
  );

  always_ff @(posedge rn_clk) begin
    rn          <= {r0, 1'b0} - correction;
    rn_exponent <= seed_exponent;
  end

  assign exponent[0] = rn_exponent;

  // --------------------------------------------------------------------------
  // Second copy for late weight and P products
  // --------------------------------------------------------------------------

  if (RN_TAPS > 1) begin : g_held
    logic       held_clk;
    logic [3:0] held_exponent;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (live_data[NEWTON_CYCLE + INTERVAL]),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      rn_held       <= rn;
      held_exponent <= rn_exponent;
    end

    assign exponent[1] = held_exponent;
  end else begin : g_single
    assign rn_held = rn;
  end

endmodule
