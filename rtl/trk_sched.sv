// ============================================================================
// trk_sched.sv  Tracker slot counter and bin context
// ============================================================================

module trk_sched import trk_schedule_pkg::*; #(
  parameter  int MUL_COUNT = 6,
  localparam int SCHEDULE  = table_index(MUL_COUNT),
  localparam int INTERVAL  = interval(SCHEDULE),
  localparam int TAPS      = context_taps(SCHEDULE),
  localparam int CYCLES    = cycle_last_write(SCHEDULE) + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic [2:0]               in_phase,

  input  logic                     start,
  input  logic                     hold_init,
  input  logic [7:0]               hold_bin,
  input  logic [3:0]               cfg_m,
  input  logic [3:0]               cfg_s,
  input  logic [15:0]              cfg_p0,

  output logic [INTERVAL-1:0]      step,
  output logic [TAPS-1:0]          context_valid,
  output logic [TAPS-1:0]          context_init,
  output logic [TAPS-1:0][7:0]     context_bin,
  output logic [TAPS-1:0][3:0]     context_m,
  output logic [TAPS-1:0][3:0]     context_s,
  output logic [TAPS-1:0][15:0]    context_p0,
  output logic [CYCLES-1:0]        live,
  output logic [CYCLES-1:0]        live_data,
  output logic                     busy
);

  localparam int SLOT_BITS = 4;

  // --------------------------------------------------------------------------
  // Slot counter and one-hot step
  // --------------------------------------------------------------------------

  // The slot counts from reset. step is one-hot in the cycle of each bin that
  // shares its residue, so step[0] marks the start slot of this tracker.
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] slot_next;
  logic [SLOT_BITS:0]   step_next;

  assign slot_next = (slot == SLOT_BITS'(INTERVAL - 1)) ? '0 : slot + 1'b1;
  assign step_next = ({1'b0, slot_next} >= (SLOT_BITS+1)'(in_phase))
                   ? (SLOT_BITS+1)'({1'b0, slot_next} - (SLOT_BITS+1)'(in_phase))
                   : (SLOT_BITS+1)'({1'b0, slot_next} + (SLOT_BITS+1)'(INTERVAL) - (SLOT_BITS+1)'(in_phase));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      step <= '0;
    end else begin
      slot <= slot_next;
      for (int r = 0; r < INTERVAL; r++)
        step[r] <= (step_next == (SLOT_BITS+1)'(r));
    end
  end

  // --------------------------------------------------------------------------
  // Bin context, one tap per interval
  // --------------------------------------------------------------------------

  // Shifts at the end of every start slot, with a bubble when no bin starts.
  logic [TAPS-1:0] context_clk;
  logic [3:0]      start_m;

  assign start_m = (cfg_m < 4'd2) ? 4'd2 : (cfg_m > 4'd5) ? 4'd5 : cfg_m;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (step[0]) begin
      context_valid[0] <= start;
      for (int k = 1; k < TAPS; k++)
        context_valid[k] <= context_valid[k-1];
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic load;

    if (k == 0) begin : g_first
      assign load = start;
    end else begin : g_next
      assign load = step[0] & context_valid[k-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (context_clk[k])
    );

    logic [32:0] source;
    logic [32:0] entry;

    if (k == 0) begin : g_first_data
      assign source = {hold_init, hold_bin, start_m, cfg_s, cfg_p0};
    end else begin : g_next_data
      assign source = {context_init[k-1], context_bin[k-1], context_m[k-1], context_s[k-1], context_p0[k-1]};
    end

    always_ff @(posedge context_clk[k]) entry <= source;

    assign {context_init[k], context_bin[k], context_m[k], context_s[k], context_p0[k]} = entry;
  end

  // --------------------------------------------------------------------------
  // Bin present in each cycle of its schedule
  // --------------------------------------------------------------------------

  assign live[0]      = start;
  assign live_data[0] = start & ~hold_init;

  for (genvar c = 1; c < CYCLES; c++) begin : g_live
    assign live[c]      = step[c % INTERVAL] & context_valid[(c - 1) / INTERVAL];
    assign live_data[c] = live[c] & ~context_init[(c - 1) / INTERVAL];
  end

  // The shared array runs while any data bin is in flight.
  assign busy = live_data[0] | |(context_valid & ~context_init);

endmodule
