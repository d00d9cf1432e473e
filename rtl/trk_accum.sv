// ============================================================================
// trk_accum.sv  Sum network for q, u, e, t and S
// ============================================================================

module trk_accum import trk_schedule_pkg::*; #(
  parameter  int MUL_COUNT = 6,
  localparam int SCHEDULE  = table_index(MUL_COUNT),
  localparam int INTERVAL  = interval(SCHEDULE),
  localparam int TAPS      = context_taps(SCHEDULE),
  localparam int CYCLES    = cycle_last_write(SCHEDULE) + 1
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic [INTERVAL-1:0]           step,
  input  logic [CYCLES-1:0]             live_data,
  input  logic [TAPS-1:0][3:0]          context_m,
  input  logic [MUL_COUNT-1:0][35:0]    product,
  input  logic signed [11:0]            dr,
  input  logic signed [11:0]            di,

  output logic [33:0]                   den,
  output logic signed [16:0]            u1r,
  output logic signed [16:0]            u1i,
  output logic signed [16:0]            u2r,
  output logic signed [16:0]            u2i,
  output logic signed [13:0]            er,
  output logic signed [13:0]            ei,
  output logic signed [17:0]            t1r,
  output logic signed [17:0]            t1i,
  output logic signed [17:0]            t2r,
  output logic signed [17:0]            t2i,
  output logic signed [17:0]            s11,
  output logic signed [17:0]            s22,
  output logic signed [17:0]            s12r,
  output logic signed [17:0]            s12i,
  output logic                          s11_over,
  output logic                          s22_over
);

  // --------------------------------------------------------------------------
  // Targets: terms, scaling and saturation
  // --------------------------------------------------------------------------

  localparam int TARGETS = 14;
  localparam int TERMS   = 4;
  localparam int NO_TERM = -1;

  // u1r u1i u2r u2i, er ei, t1r t1i t2r t2i, s11 s22 s12r s12i
  function automatic int term_op(input int target, input int term);
    case (target)
      0:  return term == 0 ? OP_U1R_A : term == 1 ? OP_U1_K1 : term == 2 ? OP_U1_K3 : NO_TERM;
      1:  return term == 0 ? OP_U1I_A : term == 1 ? OP_U1_K1 : term == 2 ? OP_U1_K2 : NO_TERM;
      2:  return term == 0 ? OP_U2R_A : term == 1 ? OP_U2_K1 : term == 2 ? OP_U2_K3 : NO_TERM;
      3:  return term == 0 ? OP_U2I_A : term == 1 ? OP_U2_K1 : term == 2 ? OP_U2_K2 : NO_TERM;
      4:  return term == 0 ? OP_Y1_K1 : term == 1 ? OP_Y1_K3 : term == 2 ? OP_Y2_K1 : OP_Y2_K3;
      5:  return term == 0 ? OP_Y1_K1 : term == 1 ? OP_Y1_K2 : term == 2 ? OP_Y2_K1 : OP_Y2_K2;
      6:  return term == 0 ? OP_T1R_A : term == 1 ? OP_T1R_B : NO_TERM;
      7:  return term == 0 ? OP_T1I_A : term == 1 ? OP_T1I_B : NO_TERM;
      8:  return term == 0 ? OP_T2R_A : term == 1 ? OP_T2R_B : NO_TERM;
      9:  return term == 0 ? OP_T2I_A : term == 1 ? OP_T2I_B : NO_TERM;
      10: return term == 0 ? OP_S11_A : term == 1 ? OP_S11_B : NO_TERM;
      11: return term == 0 ? OP_S22_A : term == 1 ? OP_S22_B : NO_TERM;
      12: return term == 0 ? OP_S12R_A : term == 1 ? OP_S12R_B : NO_TERM;
      default: return term == 0 ? OP_S12I_A : term == 1 ? OP_S12I_B : NO_TERM;
    endcase
  endfunction

  // subtracted: k3 of u1r, every y term, the second term of t1i, t2i, S12i
  function automatic bit term_minus(input int target, input int term);
    case (target)
      0:       return term == 2;
      4, 5:    return 1'b1;
      7, 9:    return term == 1;
      13:      return term == 1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int sum_width(input int target);
    return target < 6 ? 31 : target < 10 ? 32 : 35;
  endfunction

  function automatic int shift_of(input int target);
    return target < 4 ? 7 : target < 6 ? 13 : target < 10 ? 10 : 13;
  endfunction

  function automatic int saturation_bits(input int target);
    return target < 4 ? 17 : target < 6 ? 14 : 18;
  endfunction

  function automatic int term_count(input int target);
    return target < 4 ? 3 : target < 6 ? 4 : 2;
  endfunction

  function automatic int first_product(input int target);
    int cycle;
    cycle = product_cycle(SCHEDULE, term_op(target, 0));
    for (int k = 1; k < term_count(target); k++)
      if (product_cycle(SCHEDULE, term_op(target, k)) < cycle)
        cycle = product_cycle(SCHEDULE, term_op(target, k));
    return cycle;
  endfunction

  function automatic int last_product(input int target);
    int cycle;
    cycle = product_cycle(SCHEDULE, term_op(target, 0));
    for (int k = 1; k < term_count(target); k++)
      if (product_cycle(SCHEDULE, term_op(target, k)) > cycle)
        cycle = product_cycle(SCHEDULE, term_op(target, k));
    return cycle;
  endfunction

  function automatic logic [17:0] saturate(input logic signed [35:0] value, input int bits);
    logic signed [35:0] high;
    logic signed [35:0] low;
    high = (36'sd1 <<< (bits - 1)) - 36'sd1;
    low  = -(36'sd1 <<< (bits - 1));
    if (value > high)
      return 18'(high);
    if (value < low)
      return 18'(low);
    return 18'(value);
  endfunction

  // --------------------------------------------------------------------------
  // Reference d, held to the first error product
  // --------------------------------------------------------------------------

  localparam int E_FIRST = first_product(4) < first_product(5) ? first_product(4) : first_product(5);
  localparam int D_TAPS  = (E_FIRST - 1) / INTERVAL + 1;

  logic [D_TAPS-1:0][23:0] reference;

  assign reference[0] = {dr, di};

  for (genvar k = 1; k < D_TAPS; k++) begin : g_reference
    logic reference_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (live_data[k * INTERVAL]),
      .test_enable (test_enable),
      .gated_clk   (reference_clk)
    );

    logic [23:0] copy;

    always_ff @(posedge reference_clk) copy <= reference[k-1];

    assign reference[k] = copy;
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic [TARGETS-1:0][17:0] result;
  logic [1:0]               over_flag;

  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    localparam int WIDTH = sum_width(t);
    localparam int FIRST = first_product(t);
    localparam int LAST  = last_product(t);
    localparam int COUNT = term_count(t);

    logic signed [WIDTH-1:0]           initial_value;
    logic signed [WIDTH-1:0]           base;
    logic signed [WIDTH-1:0]           sum;
    logic [TERMS-1:0][WIDTH-1:0]       term;
    logic                              result_clk;

    // e starts from d << 13, every other target from zero. Each starts from
    // half an LSB of its result, so that the shift rounds to nearest, but
    // S11 and S22 start from -3/4 of an LSB, so that they are rounded down
    // by 3/4 to 7/4 of an LSB (specification section 2.6)
    localparam logic signed [WIDTH-1:0] HALF = (t == 10 || t == 11)
                                             ? -(WIDTH'(3) <<< (shift_of(t) - 2))
                                             : WIDTH'(1) <<< (shift_of(t) - 1);

    if (t == 4) begin : g_init_re
      assign initial_value = (WIDTH'(signed'(reference[D_TAPS-1][23:12])) <<< 13) + HALF;
    end else if (t == 5) begin : g_init_im
      assign initial_value = (WIDTH'(signed'(reference[D_TAPS-1][11:0])) <<< 13) + HALF;
    end else begin : g_init_half
      assign initial_value = HALF;
    end

    for (genvar k = 0; k < TERMS; k++) begin : g_term
      if (k < COUNT) begin : g_used
        localparam int OP      = term_op(t, k);
        localparam int MUL     = op_mul(SCHEDULE, OP);
        localparam int RESIDUE = product_residue(SCHEDULE, OP);

        if (FIRST == LAST) begin : g_direct
          assign term[k] = WIDTH'(product[MUL]);
        end else begin : g_gated
          assign term[k] = WIDTH'(product[MUL]) & {WIDTH{step[RESIDUE]}};
        end
      end else begin : g_unused
        assign term[k] = '0;
      end
    end

    // partial sum between the first and last product
    if (FIRST == LAST) begin : g_single
      assign base = initial_value;
    end else begin : g_partial
      logic                    partial_clk;
      logic signed [WIDTH-1:0] partial;
      logic                    partial_load;

      always_comb begin
        partial_load = 1'b0;
        for (int c = FIRST; c < LAST; c++)
          partial_load = partial_load | live_data[c];
      end

      clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (partial_load),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
      );

      always_ff @(posedge partial_clk) partial <= sum;

      assign base = step[FIRST % INTERVAL] ? initial_value : partial;
    end

    always_comb begin
      sum = base;
      for (int k = 0; k < COUNT; k++)
        if (term_minus(t, k))
          sum = sum - signed'(term[k]);
        else
          sum = sum + signed'(term[k]);
    end

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (live_data[LAST]),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    logic [17:0] value;

    always_ff @(posedge result_clk)
      value <= saturate(36'(sum >>> shift_of(t)), saturation_bits(t));

    assign result[t] = value;

    // S11 and S22 are never below -1, so only their upper bound can be hit
    if (t == 10 || t == 11) begin : g_over
      logic over;

      always_ff @(posedge result_clk)
        over <= (sum >>> shift_of(t)) > signed'(WIDTH'(131071));

      assign over_flag[t - 10] = over;
    end
  end

  assign s11_over = over_flag[0];
  assign s22_over = over_flag[1];

  assign u1r  = result[0][16:0];
  assign u1i  = result[1][16:0];
  assign u2r  = result[2][16:0];
  assign u2i  = result[3][16:0];
  assign er   = result[4][13:0];
  assign ei   = result[5][13:0];
  assign t1r  = result[6];
  assign t1i  = result[7];
  assign t2r  = result[8];
  assign t2i  = result[9];
  assign s11  = result[10];
  assign s22  = result[11];
  assign s12r = result[12];
  assign s12i = result[13];

  // --------------------------------------------------------------------------
  // Quadratic form and denominator
  // --------------------------------------------------------------------------

  // All four q products arrive together. den = 2^F - 2^(F - m) + max(q, 0)
  // with F = 20, 21, 23 or 24 for m = 2 to 5 takes two adders side by side,
  // so the clamp does not follow a carry chain.
  localparam int Q_CYCLE = product_cycle(SCHEDULE, OP_Q_11);

  logic signed [35:0] p11_term;
  logic signed [35:0] p22_term;
  logic signed [35:0] p12r_term;
  logic signed [35:0] p12i_term;
  logic [35:0]        offset;
  logic signed [35:0] q;
  logic [35:0]        den_sum;
  logic               den_clk;

  assign p11_term  = signed'(product[op_mul(SCHEDULE, OP_Q_11)]);
  assign p22_term  = signed'(product[op_mul(SCHEDULE, OP_Q_22)]);
  assign p12r_term = signed'(product[op_mul(SCHEDULE, OP_Q_12R)]);
  assign p12i_term = signed'(product[op_mul(SCHEDULE, OP_Q_12I)]);
  always_comb begin
    case (context_m[(Q_CYCLE - 1) / INTERVAL])
      4'd2:    offset = (36'd1 << 20) - (36'd1 << 18);
      4'd3:    offset = (36'd1 << 21) - (36'd1 << 18);
      4'd4:    offset = (36'd1 << 23) - (36'd1 << 19);
      default: offset = (36'd1 << 24) - (36'd1 << 19);
    endcase
  end

  assign q       = p11_term + p22_term + (p12r_term <<< 1) - (p12i_term <<< 1);
  assign den_sum = p11_term + p22_term + (p12r_term <<< 1) - (p12i_term <<< 1) + offset;

  clock_gate u_den_gate (
    .clk         (clk),
    .enable      (live_data[Q_CYCLE]),
    .test_enable (test_enable),
    .gated_clk   (den_clk)
  );

  always_ff @(posedge den_clk) den <= q[35] ? offset[33:0] : den_sum[33:0];

endmodule
