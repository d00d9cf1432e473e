// ============================================================================
// trk_update.sv  Weight, inverse correlation and power update
// ============================================================================

module trk_update import trk_schedule_pkg::*; #(
  parameter  int MUL_COUNT = 6,
  localparam int SCHEDULE  = table_index(MUL_COUNT),
  localparam int INTERVAL  = interval(SCHEDULE),
  localparam int TAPS      = context_taps(SCHEDULE),
  localparam int CYCLES    = cycle_last_write(SCHEDULE) + 1,
  localparam int RN_TAPS   = rn_taps(SCHEDULE)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic [INTERVAL-1:0]           step,
  input  logic [CYCLES-1:0]             live,
  input  logic [CYCLES-1:0]             live_data,
  input  logic [TAPS-1:0]               context_init,
  input  logic [TAPS-1:0][7:0]          context_bin,
  input  logic [TAPS-1:0][3:0]          context_m,
  input  logic [TAPS-1:0][3:0]          context_s,
  input  logic [TAPS-1:0][15:0]         context_p0,
  input  logic [MUL_COUNT-1:0][35:0]    product,
  input  logic [RN_TAPS-1:0][3:0]       exponent,

  input  logic [31:0]                   pdiag_q,
  input  logic [31:0]                   poff_q,
  input  logic [31:0]                   wgt1_q,
  input  logic [31:0]                   wgt2_q,
  input  logic [31:0]                   psd_q,
  input  logic [17:0]                   rr,
  input  logic                          s11_over,
  input  logic                          s22_over,

  output logic [31:0]                   pdiag_data,
  output logic [31:0]                   poff_data,
  output logic [31:0]                   wgt1_data,
  output logic [31:0]                   wgt2_data,
  output logic [31:0]                   psd_data,

  output logic                          queue_push,
  output logic [87:0]                   queue_data,

  output logic                          mon_valid,
  output logic [7:0]                    mon_bin,
  output logic [15:0]                   mon_e,
  output logic [15:0]                   mon_r,
  output logic                          mon_sat
);

  localparam int READ_READY = 2;
  localparam int OUT        = cycle_out(SCHEDULE);
  localparam int P_SELECT   = cycle_p_select(SCHEDULE);
  localparam int RN_READY   = product_cycle(SCHEDULE, OP_RECIP) + 1;
  localparam int E_RE_CYCLE = product_cycle(SCHEDULE, OP_E_RE);
  localparam int E_IM_CYCLE = product_cycle(SCHEDULE, OP_E_IM);
  localparam int E_FIRST    = E_RE_CYCLE < E_IM_CYCLE ? E_RE_CYCLE : E_IM_CYCLE;
  localparam int E_LAST     = E_RE_CYCLE > E_IM_CYCLE ? E_RE_CYCLE : E_IM_CYCLE;

  function automatic int p_op(input int element);
    case (element)
      0:       return OP_P11;
      1:       return OP_P22;
      2:       return OP_P12R;
      default: return OP_P12I;
    endcase
  endfunction

  function automatic int w_op(input int element);
    case (element)
      0:       return OP_W1R;
      1:       return OP_W1I;
      2:       return OP_W2R;
      default: return OP_W2I;
    endcase
  endfunction

  function automatic int last_p_product();
    int cycle;
    cycle = 0;
    for (int k = 0; k < 4; k++)
      if (product_cycle(SCHEDULE, p_op(k)) > cycle)
        cycle = product_cycle(SCHEDULE, p_op(k));
    return cycle;
  endfunction

  function automatic int read_tap(input int cycle);
    return (cycle - READ_READY) / INTERVAL;
  endfunction

  function automatic int context_tap(input int cycle);
    return (cycle - 1) / INTERVAL;
  endfunction

  function automatic int exponent_tap(input int cycle);
    return (cycle - RN_READY) / INTERVAL;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767)
      return 16'h7fff;
    if (value < -25'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // 31 steps of x^31 + x^28 + 1, so that every update draws fresh bits
  function automatic logic [30:0] dither_next(input logic [30:0] state);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < 31; i++)
      next = {next[29:0], next[30] ^ next[27]};
    return next;
  endfunction

  function automatic logic [14:0] dither_mask(input logic [3:0] s);
    return 15'((16'd1 << s) - 16'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Read state held for the late stages
  // --------------------------------------------------------------------------

  // Copies of the read registers, one per interval, so the update of a bin
  // sees its own old state while the next bins are read.
  localparam int P_TAPS   = read_tap(last_p_product()) + 1;
  localparam int W_TAPS   = read_tap(OUT) + 1;
  localparam int PSD_TAPS = read_tap(OUT) + 1;

  logic [P_TAPS-1:0][63:0]   p_chain;
  logic [W_TAPS-1:0][63:0]   w_chain;
  logic [PSD_TAPS-1:0][31:0] psd_chain;
  logic [PSD_TAPS-1:0][17:0] rr_chain;

  assign p_chain[0]   = {poff_q, pdiag_q};
  assign w_chain[0]   = {wgt2_q, wgt1_q};
  assign psd_chain[0] = psd_q;
  assign rr_chain[0]  = rr;

  localparam int COPY_TAPS = P_TAPS > W_TAPS ? (P_TAPS > PSD_TAPS ? P_TAPS : PSD_TAPS)
                                               : (W_TAPS > PSD_TAPS ? W_TAPS : PSD_TAPS);

  for (genvar k = 1; k < COPY_TAPS; k++) begin : g_copy
    logic copy_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (live_data[READ_READY - 1 + k * INTERVAL]),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );

    if (k < P_TAPS) begin : g_p
      logic [63:0] copy;

      always_ff @(posedge copy_clk) copy <= p_chain[k-1];

      assign p_chain[k] = copy;
    end

    if (k < W_TAPS) begin : g_w
      logic [63:0] copy;

      always_ff @(posedge copy_clk) copy <= w_chain[k-1];

      assign w_chain[k] = copy;
    end

    if (k < PSD_TAPS) begin : g_psd
      logic [31:0] psd_copy;
      logic [17:0] rr_copy;

      always_ff @(posedge copy_clk) begin
        psd_copy <= psd_chain[k-1];
        rr_copy  <= rr_chain[k-1];
      end

      assign psd_chain[k] = psd_copy;
      assign rr_chain[k]  = rr_copy;
    end
  end

  // --------------------------------------------------------------------------
  // Dither for the power smoothing
  // --------------------------------------------------------------------------

  // One draw for each update, taken from E_FIRST to E_LAST and advanced at
  // E_LAST. Bins pass E_LAST in start order, so the draws follow the bins.
  // The update of P takes no draw (specification section 2.8).
  // The register runs on the free clock, since a gated clock gives no edge
  // while the core reset is held and the seed would then never load.
  logic [30:0] dither;

  // An init bin restarts the draws, so that they are known again after an
  // init sequence that data bins may have raced
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dither <= 31'h2f5a_c3e1;
    else if (live[E_LAST] & context_init[context_tap(E_LAST)])
      dither <= 31'h2f5a_c3e1;
    else if (live_data[E_LAST])
      dither <= dither_next(dither);
  end

  // --------------------------------------------------------------------------
  // Error power: dE = e'r^2 + e'i^2 + 64 + ((dither - E) << 7)
  // --------------------------------------------------------------------------

  logic signed [29:0] e_base;
  logic signed [29:0] e_sum;
  logic signed [29:0] e_initial;
  logic signed [29:0] e_re_term;
  logic signed [29:0] e_im_term;
  logic signed [29:0] e_delta;
  logic               e_delta_clk;
  logic [14:0]        e_dither;

  assign e_dither  = dither[14:0] & dither_mask(context_s[context_tap(E_FIRST)]);
  assign e_initial = ((30'(e_dither) - 30'(psd_chain[read_tap(E_FIRST)][15:0])) <<< 7) + 30'sd64;

  if (E_FIRST == E_LAST) begin : g_e_single
    assign e_re_term = 30'(product[op_mul(SCHEDULE, OP_E_RE)]);
    assign e_im_term = 30'(product[op_mul(SCHEDULE, OP_E_IM)]);
    assign e_base    = e_initial;
  end else begin : g_e_partial
    logic               partial_clk;
    logic signed [29:0] partial;
    logic               partial_load;

    assign e_re_term = 30'(product[op_mul(SCHEDULE, OP_E_RE)]) & {30{step[E_RE_CYCLE % INTERVAL]}};
    assign e_im_term = 30'(product[op_mul(SCHEDULE, OP_E_IM)]) & {30{step[E_IM_CYCLE % INTERVAL]}};

    always_comb begin
      partial_load = 1'b0;
      for (int c = E_FIRST; c < E_LAST; c++)
        partial_load = partial_load | live_data[c];
    end

    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (partial_load),
      .test_enable (test_enable),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) partial <= e_sum;

    assign e_base = step[E_FIRST % INTERVAL] ? e_initial : partial;
  end

  assign e_sum = e_base + e_re_term + e_im_term;

  clock_gate u_e_delta_gate (
    .clk         (clk),
    .enable      (live_data[E_LAST]),
    .test_enable (test_enable),
    .gated_clk   (e_delta_clk)
  );

  always_ff @(posedge e_delta_clk) e_delta <= e_sum;

  // --------------------------------------------------------------------------
  // Received power difference, with the same draw as E
  // --------------------------------------------------------------------------

  logic [17:0]        r_received;
  logic [15:0]        r_previous;
  logic [14:0]        r_dither;
  logic signed [18:0] r_delta;

  assign r_received = rr_chain[read_tap(E_LAST)];
  assign r_previous = psd_chain[read_tap(E_LAST)][31:16];
  assign r_dither   = dither[29:15] & dither_mask(context_s[context_tap(E_LAST)]);

  always_ff @(posedge e_delta_clk)
    r_delta <= signed'({1'b0, r_received}) - signed'({3'd0, r_previous}) + signed'({4'd0, r_dither});

  // --------------------------------------------------------------------------
  // Output stage: weights, E and R
  // --------------------------------------------------------------------------

  logic [3:0]                out_exponent;
  logic [3:0]                out_s;
  logic                      out_init;
  logic [63:0]               w_old;
  logic [3:0][15:0]          w_new;
  logic [3:0]                w_over;
  logic [15:0]               e_old;
  logic [15:0]               r_old;
  logic signed [21:0]        e_wide;
  logic signed [19:0]        r_wide;
  logic [15:0]               e_new;
  logic [15:0]               r_new;

  assign out_exponent = exponent[exponent_tap(OUT)];
  assign out_s        = context_s[context_tap(OUT)];
  assign out_init     = context_init[context_tap(OUT)];
  assign w_old        = w_chain[read_tap(OUT)];
  assign e_old        = psd_chain[read_tap(OUT)][15:0];
  assign r_old        = psd_chain[read_tap(OUT)][31:16];

  // w1r w1i w2r w2i, real part in the low half of each SRAM word. The
  // product is shifted one bit short, and that bit rounds as a carry in.
  for (genvar k = 0; k < 4; k++) begin : g_weight
    logic signed [35:0] full;
    logic signed [23:0] scaled;
    logic signed [24:0] sum;
    logic signed [15:0] old;

    assign old       = signed'(w_old[k * 16 +: 16]);
    assign full      = signed'(product[op_mul(SCHEDULE, w_op(k))]);
    assign scaled    = 24'((full >>> 12) >>> out_exponent);
    assign sum       = 25'(old) + 25'(scaled >>> 1) + 25'(scaled[0]);
    assign w_new[k]  = saturate16(sum);
    assign w_over[k] = (sum > 25'sd32767) | (sum < -25'sd32768);
  end

  assign e_wide = signed'({6'd0, e_old}) + 22'(e_delta >>> (5'd7 + 5'(out_s)));
  assign r_wide = signed'({4'd0, r_old}) + 20'(r_delta >>> out_s);
  assign e_new  = (e_wide > 22'sd65535) ? 16'hffff : e_wide[15:0];
  assign r_new  = (r_wide > 20'sd65535) ? 16'hffff : r_wide[15:0];

  assign queue_push = live_data[OUT];
  assign queue_data = {context_bin[context_tap(OUT)], w_new[0], w_new[1], w_new[2], w_new[3], e_new};

  logic out_clk;
  logic w_saturated;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (live[OUT]),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  // init bins write zero weights and powers
  always_ff @(posedge out_clk) begin
    wgt1_data   <= out_init ? 32'd0 : {w_new[1], w_new[0]};
    wgt2_data   <= out_init ? 32'd0 : {w_new[3], w_new[2]};
    psd_data    <= out_init ? 32'd0 : {r_new, e_new};
    w_saturated <= |w_over;
  end

  // --------------------------------------------------------------------------
  // Inverse correlation: A = P - rn S' >> (16 + exponent), B = A / lambda
  // --------------------------------------------------------------------------

  logic [3:0][19:0] a_value;
  logic [3:0][20:0] b_value;
  logic [3:0][15:0] kept_value;
  logic [1:0]       gain_over;

  // P11 P22 P12r P12i. Every rounding of the update leaves a diagonal
  // element 3/4 to 7/4 of an LSB above its exact value and an off-diagonal
  // part within 1/2 of it, so no rounding lowers an eigenvalue of P
  // (specification section 2.8). The division by lambda adds 7/4 of an LSB
  // to a diagonal element and 1/2 to an off-diagonal part before its shift.
  function automatic logic [10:0] round_bias(input logic diagonal, input logic [1:0] m_code);
    case (m_code)
      2'd0:    return diagonal ? 11'd28   : 11'd8;
      2'd1:    return diagonal ? 11'd112  : 11'd32;
      2'd2:    return diagonal ? 11'd448  : 11'd128;
      default: return diagonal ? 11'd1792 : 11'd512;
    endcase
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_element
    localparam int CYCLE = product_cycle(SCHEDULE, p_op(k));
    localparam int ISSUE = CYCLE - 3;
    localparam logic DIAGONAL = (k < 2);

    logic signed [35:0] full;
    logic signed [19:0] old;
    logic signed [21:0] scaled;
    logic               a_clk;
    logic               b_clk;

    assign full   = signed'(product[op_mul(SCHEDULE, p_op(k))]);
    assign old    = 20'(signed'(p_chain[read_tap(CYCLE)][k * 16 +: 16]));
    assign scaled = 22'((full >>> 14) >>> exponent[exponent_tap(CYCLE)]);

    clock_gate u_a_gate (
      .clk         (clk),
      .enable      (live_data[CYCLE]),
      .test_enable (test_enable),
      .gated_clk   (a_clk)
    );

    clock_gate u_b_gate (
      .clk         (clk),
      .enable      (live_data[CYCLE + 1]),
      .test_enable (test_enable),
      .gated_clk   (b_clk)
    );

    logic signed [19:0] a;
    logic signed [20:0] b;
    logic signed [15:0] kept;
    logic [1:0]         m_code;
    logic [10:0]        bias;
    logic signed [25:0] scaled_sum;
    logic signed [20:0] increment;

    // The product is shifted two bits short. Those bits round the diagonal
    // term rn S' down by 3/4 to 7/4 of an LSB, so that A rounds up, and an
    // off-diagonal term to nearest. m_eff - 2 is held beside A, so that the
    // shared context register does not drive every bit of the four dividers.
    always_ff @(posedge a_clk) begin
      if (DIAGONAL)
        a    <= old - 20'(scaled >>> 2) + 20'(!(scaled[1] & scaled[0]));
      else
        a    <= old - 20'(scaled >>> 2) - 20'(scaled[1]);
      kept   <= old[15:0];
      m_code <= 2'(context_m[context_tap(CYCLE)] - 4'd2);
    end

    // B = A + (A (2^m + 1) + bias) >> 2m
    assign bias = round_bias(DIAGONAL, m_code);

    always_comb begin
      case (m_code)
        2'd0: begin
          scaled_sum = (26'(a) <<< 2) + 26'(a) + 26'(bias);
          increment  = 21'(scaled_sum >>> 4);
        end
        2'd1: begin
          scaled_sum = (26'(a) <<< 3) + 26'(a) + 26'(bias);
          increment  = 21'(scaled_sum >>> 6);
        end
        2'd2: begin
          scaled_sum = (26'(a) <<< 4) + 26'(a) + 26'(bias);
          increment  = 21'(scaled_sum >>> 8);
        end
        default: begin
          scaled_sum = (26'(a) <<< 5) + 26'(a) + 26'(bias);
          increment  = 21'(scaled_sum >>> 10);
        end
      endcase
    end

    always_ff @(posedge b_clk) b <= 21'(a) + increment;

    assign a_value[k]    = a;
    assign b_value[k]    = b;
    assign kept_value[k] = kept;

    // S11 and S22 too large for their 18 bits: the update is dropped and P
    // is divided by 4, so that a P grown during a fade comes back in range.
    if (k < 2) begin : g_over
      logic issue_clk;
      logic issue_over;
      logic over;

      clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (live_data[ISSUE]),
        .test_enable (test_enable),
        .gated_clk   (issue_clk)
      );

      always_ff @(posedge issue_clk) issue_over <= (k == 0) ? s11_over : s22_over;
      always_ff @(posedge a_clk) over <= issue_over;

      assign gain_over[k] = over;
    end
  end

  // --------------------------------------------------------------------------
  // P selection, write data and monitor
  // --------------------------------------------------------------------------

  // If any B leaves the 16-bit range, all four take A pulled a quarter of
  // the way towards half its trace times the identity. That keeps P
  // positive definite and lets its small eigenvalue grow during a fade.
  logic [3:0]         b_fits;
  logic               divide;
  logic               shrink;
  logic [3:0][15:0]   p_new;
  logic signed [21:0] trace_sum;
  logic signed [21:0] trace_part;
  logic               select_init;
  logic [15:0]        select_p0;
  logic [3:0]         select_m;
  logic signed [16:0] p0_scaled;
  logic               select_clk;

  assign trace_sum  = 22'(signed'(a_value[0])) + 22'(signed'(a_value[1])) + 22'sd4;
  assign trace_part = trace_sum >>> 3;

  for (genvar k = 0; k < 4; k++) begin : g_select
    logic signed [21:0] mixed;
    logic signed [16:0] quarter;

    assign b_fits[k] = (signed'(b_value[k]) <= 21'sd32767) & (signed'(b_value[k]) >= -21'sd32768);
    assign mixed     = 22'(signed'(a_value[k])) - ((22'(signed'(a_value[k])) + 22'sd2) >>> 2)
                     + ((k < 2) ? trace_part : 22'sd0);
    assign quarter   = (17'(signed'(kept_value[k])) + ((k < 2) ? 17'sd7 : 17'sd2)) >>> 2;
    assign p_new[k]  = shrink ? quarter[15:0]
                     : divide ? b_value[k][15:0]
                     : saturate16(25'(mixed));
  end

  assign divide      = &b_fits;
  assign shrink      = |gain_over;
  assign select_init = context_init[context_tap(P_SELECT)];
  assign select_p0   = context_p0[context_tap(P_SELECT)];
  assign select_m    = context_m[context_tap(P_SELECT)];

  // p0 is given with 9 fraction bits, P holds 5, 6, 8 or 9 for m = 2 to 5
  always_comb begin
    case (select_m)
      4'd2:    p0_scaled = (17'(signed'(select_p0)) + 17'sd8) >>> 4;
      4'd3:    p0_scaled = (17'(signed'(select_p0)) + 17'sd4) >>> 3;
      4'd4:    p0_scaled = (17'(signed'(select_p0)) + 17'sd1) >>> 1;
      default: p0_scaled = 17'(signed'(select_p0));
    endcase
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (live[P_SELECT]),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    pdiag_data <= select_init ? {p0_scaled[15:0], p0_scaled[15:0]} : {p_new[1], p_new[0]};
    poff_data  <= select_init ? 32'd0 : {p_new[3], p_new[2]};
  end

  logic monitor_clk;

  clock_gate u_monitor_gate (
    .clk         (clk),
    .enable      (live_data[P_SELECT]),
    .test_enable (test_enable),
    .gated_clk   (monitor_clk)
  );

  always_ff @(posedge monitor_clk) begin
    mon_bin <= context_bin[context_tap(P_SELECT)];
    mon_e   <= psd_data[15:0];
    mon_r   <= psd_data[31:16];
    mon_sat <= w_saturated | ~divide | shrink;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mon_valid <= 1'b0;
    else
      mon_valid <= live_data[P_SELECT];
  end

endmodule
