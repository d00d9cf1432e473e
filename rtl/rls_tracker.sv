// ============================================================================
// rls_tracker.sv  Per-carrier RLS channel tracker
// ============================================================================

module rls_tracker import trk_schedule_pkg::*; #(
  parameter  int MUL_COUNT = 6,
  localparam int SCHEDULE  = table_index(MUL_COUNT),
  localparam int INTERVAL  = interval(SCHEDULE),
  localparam int TAPS      = context_taps(SCHEDULE),
  localparam int CYCLES    = cycle_last_write(SCHEDULE) + 1,
  localparam int RN_TAPS   = rn_taps(SCHEDULE),
  localparam int INFLIGHT  = inflight(SCHEDULE) > 0 ? inflight(SCHEDULE) : 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_init,
  input  logic [7:0]  in_bin,
  input  logic [23:0] in_x1,
  input  logic [23:0] in_x2,
  input  logic [23:0] in_d,
  input  logic [2:0]  in_phase,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_bin,
  output logic [31:0] out_w1,
  output logic [31:0] out_w2,
  output logic [15:0] out_e,

  output logic        mon_valid,
  output logic [7:0]  mon_bin,
  output logic [15:0] mon_e,
  output logic [15:0] mon_r,
  output logic        mon_sat,

  input  logic [3:0]  cfg_m,
  input  logic [3:0]  cfg_s,
  input  logic [15:0] cfg_p0,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  // Chains are stitched by the flow, so the RTL only ties the outputs.
  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic                    start;
  logic                    start_data;
  logic                    hold_init;
  logic [7:0]              hold_bin;
  logic                    queue_room;
  logic [INTERVAL-1:0]     step;
  logic [TAPS-1:0]         context_valid;
  logic [TAPS-1:0]         context_init;
  logic [TAPS-1:0][7:0]    context_bin;
  logic [TAPS-1:0][3:0]    context_m;
  logic [TAPS-1:0][3:0]    context_s;
  logic [TAPS-1:0][15:0]   context_p0;
  logic [CYCLES-1:0]       live;
  logic [CYCLES-1:0]       live_data;
  logic                    busy;

  trk_sched #(.MUL_COUNT(MUL_COUNT)) u_sched (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .in_phase      (in_phase),
    .start         (start),
    .hold_init     (hold_init),
    .hold_bin      (hold_bin),
    .cfg_m         (cfg_m),
    .cfg_s         (cfg_s),
    .cfg_p0        (cfg_p0),
    .step          (step),
    .context_valid (context_valid),
    .context_init  (context_init),
    .context_bin   (context_bin),
    .context_m     (context_m),
    .context_s     (context_s),
    .context_p0    (context_p0),
    .live          (live),
    .live_data     (live_data),
    .busy          (busy)
  );

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic signed [11:0] x1r;
  logic signed [11:0] x1i;
  logic signed [11:0] x2r;
  logic signed [11:0] x2i;
  logic signed [11:0] dr;
  logic signed [11:0] di;
  logic signed [12:0] x1_diff;
  logic signed [12:0] x1_sum;
  logic signed [12:0] x2_diff;
  logic signed [12:0] x2_sum;
  logic signed [17:0] a1;
  logic signed [17:0] a2;
  logic signed [17:0] cr;
  logic signed [17:0] ci;
  logic [17:0]        rr;

  trk_input #(.MUL_COUNT(MUL_COUNT)) u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_init       (in_init),
    .in_bin        (in_bin),
    .in_x1         (in_x1),
    .in_x2         (in_x2),
    .in_d          (in_d),
    .start_slot    (step[0]),
    .context_valid (context_valid[INFLIGHT-1:0]),
    .context_bin   (context_bin[INFLIGHT-1:0]),
    .queue_room    (queue_room),
    .data_cycle1   (live_data[1]),
    .start         (start),
    .start_data    (start_data),
    .hold_init     (hold_init),
    .hold_bin      (hold_bin),
    .x1r           (x1r),
    .x1i           (x1i),
    .x2r           (x2r),
    .x2i           (x2i),
    .dr            (dr),
    .di            (di),
    .x1_diff       (x1_diff),
    .x1_sum        (x1_sum),
    .x2_diff       (x2_diff),
    .x2_sum        (x2_sum),
    .a1            (a1),
    .a2            (a2),
    .cr            (cr),
    .ci            (ci),
    .rr            (rr)
  );

  // --------------------------------------------------------------------------
  // State memories
  // --------------------------------------------------------------------------

  logic [31:0] pdiag_q;
  logic [31:0] poff_q;
  logic [31:0] wgt1_q;
  logic [31:0] wgt2_q;
  logic [31:0] psd_q;
  logic [31:0] pdiag_data;
  logic [31:0] poff_data;
  logic [31:0] wgt1_data;
  logic [31:0] wgt2_data;
  logic [31:0] psd_data;

  trk_state #(.MUL_COUNT(MUL_COUNT)) u_state (
    .clk         (core_clk),
    .test_enable (test_enable),
    .read        (start_data),
    .read_bin    (hold_bin),
    .data_cycle1 (live_data[1]),
    .live        (live),
    .context_bin (context_bin),
    .pdiag_data  (pdiag_data),
    .poff_data   (poff_data),
    .wgt1_data   (wgt1_data),
    .wgt2_data   (wgt2_data),
    .psd_data    (psd_data),
    .pdiag_q     (pdiag_q),
    .poff_q      (poff_q),
    .wgt1_q      (wgt1_q),
    .wgt2_q      (wgt2_q),
    .psd_q       (psd_q)
  );

  // --------------------------------------------------------------------------
  // Shared multiplier array
  // --------------------------------------------------------------------------

  logic [16:0]                   mantissa;
  logic [16:0]                   r0_square;
  logic [17:0]                   rn;
  logic [17:0]                   rn_held;
  logic [RN_TAPS-1:0][3:0]       exponent;
  logic [33:0]                   den;
  logic signed [16:0]            u1r;
  logic signed [16:0]            u1i;
  logic signed [16:0]            u2r;
  logic signed [16:0]            u2i;
  logic signed [13:0]            er;
  logic signed [13:0]            ei;
  logic signed [17:0]            t1r;
  logic signed [17:0]            t1i;
  logic signed [17:0]            t2r;
  logic signed [17:0]            t2i;
  logic signed [17:0]            s11;
  logic signed [17:0]            s22;
  logic signed [17:0]            s12r;
  logic signed [17:0]            s12i;
  logic                          s11_over;
  logic                          s22_over;
  logic [MUL_COUNT-1:0][17:0]    operand_a;
  logic [MUL_COUNT-1:0][17:0]    operand_b;
  logic [MUL_COUNT-1:0][35:0]    product;

  trk_operand_mux #(.MUL_COUNT(MUL_COUNT)) u_operand_mux (
    .clk         (core_clk),
    .test_enable (test_enable),
    .step        (step),
    .data_cycle2 (live_data[2]),
    .pdiag_q     (pdiag_q),
    .poff_q      (poff_q),
    .wgt1_q      (wgt1_q),
    .wgt2_q      (wgt2_q),
    .x1r         (x1r),
    .x1i         (x1i),
    .x2r         (x2r),
    .x2i         (x2i),
    .x1_diff     (x1_diff),
    .x1_sum      (x1_sum),
    .x2_diff     (x2_diff),
    .x2_sum      (x2_sum),
    .a1          (a1),
    .a2          (a2),
    .cr          (cr),
    .ci          (ci),
    .mantissa    (mantissa),
    .r0_square   (r0_square),
    .rn          (rn),
    .rn_held     (rn_held),
    .u1r         (u1r),
    .u1i         (u1i),
    .u2r         (u2r),
    .u2i         (u2i),
    .er          (er),
    .ei          (ei),
    .t1r         (t1r),
    .t1i         (t1i),
    .t2r         (t2r),
    .t2i         (t2i),
    .s11         (s11),
    .s22         (s22),
    .s12r        (s12r),
    .s12i        (s12i),
    .operand_a   (operand_a),
    .operand_b   (operand_b)
  );

  for (genvar m = 0; m < MUL_COUNT; m++) begin : g_mul
    mul18_pipe u_mul (
      .clk         (core_clk),
      .enable      (busy),
      .test_enable (test_enable),
      .a           (operand_a[m]),
      .b           (operand_b[m]),
      .product     (product[m])
    );
  end

  trk_accum #(.MUL_COUNT(MUL_COUNT)) u_accum (
    .clk         (core_clk),
    .test_enable (test_enable),
    .step        (step),
    .live_data   (live_data),
    .context_m   (context_m),
    .product     (product),
    .dr          (dr),
    .di          (di),
    .den         (den),
    .u1r         (u1r),
    .u1i         (u1i),
    .u2r         (u2r),
    .u2i         (u2i),
    .er          (er),
    .ei          (ei),
    .t1r         (t1r),
    .t1i         (t1i),
    .t2r         (t2r),
    .t2i         (t2i),
    .s11         (s11),
    .s22         (s22),
    .s12r        (s12r),
    .s12i        (s12i),
    .s11_over    (s11_over),
    .s22_over    (s22_over)
  );

  trk_recip #(.MUL_COUNT(MUL_COUNT)) u_recip (
    .clk         (core_clk),
    .test_enable (test_enable),
    .live_data   (live_data),
    .den         (den),
    .product     (product),
    .mantissa    (mantissa),
    .r0_square   (r0_square),
    .rn          (rn),
    .rn_held     (rn_held),
    .exponent    (exponent)
  );

  // --------------------------------------------------------------------------
  // State update and results
  // --------------------------------------------------------------------------

  logic        queue_push;
  logic [87:0] queue_data;

  trk_update #(.MUL_COUNT(MUL_COUNT)) u_update (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .step         (step),
    .live         (live),
    .live_data    (live_data),
    .context_init (context_init),
    .context_bin  (context_bin),
    .context_m    (context_m),
    .context_s    (context_s),
    .context_p0   (context_p0),
    .product      (product),
    .exponent     (exponent),
    .pdiag_q      (pdiag_q),
    .poff_q       (poff_q),
    .wgt1_q       (wgt1_q),
    .wgt2_q       (wgt2_q),
    .psd_q        (psd_q),
    .rr           (rr),
    .s11_over     (s11_over),
    .s22_over     (s22_over),
    .pdiag_data   (pdiag_data),
    .poff_data    (poff_data),
    .wgt1_data    (wgt1_data),
    .wgt2_data    (wgt2_data),
    .psd_data     (psd_data),
    .queue_push   (queue_push),
    .queue_data   (queue_data),
    .mon_valid    (mon_valid),
    .mon_bin      (mon_bin),
    .mon_e        (mon_e),
    .mon_r        (mon_r),
    .mon_sat      (mon_sat)
  );

  trk_output u_output (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .reserve     (start_data),
    .room        (queue_room),
    .push        (queue_push),
    .push_data   (queue_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_bin     (out_bin),
    .out_w1      (out_w1),
    .out_w2      (out_w2),
    .out_e       (out_e)
  );

endmodule
