// =============================================================================
// lovosice.sv   Four-carrier RLS channel tracker, top level
// =============================================================================

module lovosice (
  // core clock domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [81:0] rx_data,
  output logic        wt_valid,
  input  logic        wt_ready,
  output logic [89:0] wt_data,

  // AHB-Lite fabric
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ===========================================================================
  // Signals
  // ===========================================================================

  logic             test_enable;
  logic             core_reset_n;
  logic             core_up;
  logic             fabric_released;
  logic             fabric_up;

  // register file
  logic [3:0]       enable;
  logic [3:0]       auto_reinit;
  logic [3:0][3:0]  m;
  logic [3:0][3:0]  s;
  logic [3:0][3:0]  k;
  logic [3:0][7:0]  holdoff;
  logic [3:0][15:0] p0;
  logic [3:0][8:0]  limit;
  logic             config_write;
  logic [3:0]       init_request;
  logic             transfer_busy;
  logic [3:0]       status_initialized;
  logic [3:0]       status_initializing;
  logic             status_config_loaded;
  logic [3:0]       diverged_set;
  logic [3:0][15:0] status_dropped;
  logic [3:0][8:0]  status_block;

  // core configuration
  logic [3:0]       core_enable;
  logic [3:0]       core_auto_reinit;
  logic [3:0][3:0]  core_m;
  logic [3:0][3:0]  core_s;
  logic [3:0][3:0]  core_k;
  logic [3:0][7:0]  core_holdoff;
  logic [3:0][15:0] core_p0;
  logic [3:0][8:0]  core_limit;
  logic             config_loaded;
  logic [3:0]       init_command;

  // carriers
  logic [3:0]       accept;
  logic [3:0]       bin_valid;
  logic [3:0]       bin_ready;
  logic [3:0][79:0] bin_data;
  logic [3:0]       bin_idle;
  logic [3:0][15:0] dropped;
  logic [3:0]       initializing;
  logic [3:0]       initialized;
  logic [3:0]       divergence;
  logic [3:0][8:0]  block_count;

  // tracker ports
  logic [3:0]       in_valid;
  logic [3:0]       in_ready;
  logic [3:0]       in_init;
  logic [3:0][7:0]  in_bin;
  logic [3:0]       out_valid;
  logic [3:0]       out_ready;
  logic [3:0][7:0]  out_bin;
  logic [3:0][31:0] out_w1;
  logic [3:0][31:0] out_w2;
  logic [3:0][15:0] out_e;
  logic [3:0]       mon_valid;
  logic [3:0][7:0]  mon_bin;
  logic [3:0][15:0] mon_e;
  logic [3:0][15:0] mon_r;
  logic [3:0]       mon_sat;
  logic [7:0]       scan_link0;
  logic [7:0]       scan_link1;
  logic [7:0]       scan_link2;

  // weights path
  logic             merged_valid;
  logic             merged_ready;
  logic [89:0]      merged_data;

  // ===========================================================================
  // Resets and test
  // ===========================================================================

  assign test_enable = scan_en | test_mode;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  // Each domain sees the other's reset only through a synchronizer and uses
  // it as a synchronous clear of its own handshake ends.
  sync_2ff u_core_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_n),
    .q     (core_up)
  );

  // The core domain sees the fabric reset from an hclk register, so that
  // hresetn keeps the whole AHB-Lite input budget. Its release reaches the
  // core one hclk cycle later, while the hclk logic leaves reset at once.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_released <= 1'b0;
    end else begin
      fabric_released <= 1'b1;
    end
  end

  sync_2ff u_fabric_up_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (fabric_released),
    .q     (fabric_up)
  );

  // ===========================================================================
  // Register file and crossings
  // ===========================================================================

  ahb_regfile u_regfile (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .irq                  (irq),
    .enable               (enable),
    .auto_reinit          (auto_reinit),
    .m                    (m),
    .s                    (s),
    .k                    (k),
    .holdoff              (holdoff),
    .p0                   (p0),
    .limit                (limit),
    .config_write         (config_write),
    .init_request         (init_request),
    .transfer_busy        (transfer_busy),
    .core_up              (core_up),
    .status_initialized   (status_initialized),
    .status_initializing  (status_initializing),
    .status_config_loaded (status_config_loaded),
    .diverged_set         (diverged_set),
    .status_dropped       (status_dropped),
    .status_block         (status_block)
  );

  cfg_cdc u_cfg_cdc (
    .test_enable      (test_enable),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .core_up          (core_up),
    .enable           (enable),
    .auto_reinit      (auto_reinit),
    .m                (m),
    .s                (s),
    .k                (k),
    .holdoff          (holdoff),
    .p0               (p0),
    .limit            (limit),
    .config_write     (config_write),
    .init_request     (init_request),
    .transfer_busy    (transfer_busy),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .fabric_up        (fabric_up),
    .core_enable      (core_enable),
    .core_auto_reinit (core_auto_reinit),
    .core_m           (core_m),
    .core_s           (core_s),
    .core_k           (core_k),
    .core_holdoff     (core_holdoff),
    .core_p0          (core_p0),
    .core_limit       (core_limit),
    .config_loaded    (config_loaded),
    .init_command     (init_command)
  );

  status_sync u_status_sync (
    .test_enable          (test_enable),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .fabric_up            (fabric_up),
    .initialized          (initialized),
    .initializing         (initializing),
    .config_loaded        (config_loaded),
    .divergence           (divergence),
    .dropped              (dropped),
    .block_count          (block_count),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .core_up              (core_up),
    .status_initialized   (status_initialized),
    .status_initializing  (status_initializing),
    .status_config_loaded (status_config_loaded),
    .diverged_set         (diverged_set),
    .status_dropped       (status_dropped),
    .status_block         (status_block)
  );

  // ===========================================================================
  // Reference stream
  // ===========================================================================

  assign accept = core_enable & initialized;

  carrier_demux u_demux (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .accept      (accept),
    .bin_valid   (bin_valid),
    .bin_ready   (bin_ready),
    .bin_data    (bin_data),
    .bin_idle    (bin_idle),
    .dropped     (dropped)
  );

  // ===========================================================================
  // Per-carrier control
  // ===========================================================================

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    init_sequencer u_init (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .config_loaded (config_loaded),
      .enable        (core_enable[c]),
      .auto_reinit   (core_auto_reinit[c]),
      .init_command  (init_command[c]),
      .divergence    (divergence[c]),
      .data_valid    (bin_valid[c]),
      .data_ready    (bin_ready[c]),
      .data_bin      (bin_data[c][79:72]),
      .data_idle     (bin_idle[c]),
      .trk_valid     (in_valid[c]),
      .trk_ready     (in_ready[c]),
      .trk_init      (in_init[c]),
      .trk_bin       (in_bin[c]),
      .initializing  (initializing[c]),
      .initialized   (initialized[c])
    );

    divergence_monitor u_monitor (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .test_enable  (test_enable),
      .mon_valid    (mon_valid[c]),
      .mon_bin      (mon_bin[c]),
      .mon_e        (mon_e[c]),
      .mon_r        (mon_r[c]),
      .mon_sat      (mon_sat[c]),
      .k            (core_k[c]),
      .s            (core_s[c]),
      .holdoff      (core_holdoff[c]),
      .limit        (core_limit[c]),
      .initializing (initializing[c]),
      .divergence   (divergence[c]),
      .block_count  (block_count[c])
    );
  end

  // ===========================================================================
  // Trackers
  // ===========================================================================

  rls_tracker u_trk0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .in_valid   (in_valid[0]),
    .in_ready   (in_ready[0]),
    .in_init    (in_init[0]),
    .in_bin     (in_bin[0]),
    .in_x1      (bin_data[0][71:48]),
    .in_x2      (bin_data[0][47:24]),
    .in_d       (bin_data[0][23:0]),
    .in_phase   (3'd0),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_bin    (out_bin[0]),
    .out_w1     (out_w1[0]),
    .out_w2     (out_w2[0]),
    .out_e      (out_e[0]),
    .mon_valid  (mon_valid[0]),
    .mon_bin    (mon_bin[0]),
    .mon_e      (mon_e[0]),
    .mon_r      (mon_r[0]),
    .mon_sat    (mon_sat[0]),
    .cfg_m      (core_m[0]),
    .cfg_s      (core_s[0]),
    .cfg_p0     (core_p0[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_link0)
  );

  rls_tracker u_trk1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .in_valid   (in_valid[1]),
    .in_ready   (in_ready[1]),
    .in_init    (in_init[1]),
    .in_bin     (in_bin[1]),
    .in_x1      (bin_data[1][71:48]),
    .in_x2      (bin_data[1][47:24]),
    .in_d       (bin_data[1][23:0]),
    .in_phase   (3'd2),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_bin    (out_bin[1]),
    .out_w1     (out_w1[1]),
    .out_w2     (out_w2[1]),
    .out_e      (out_e[1]),
    .mon_valid  (mon_valid[1]),
    .mon_bin    (mon_bin[1]),
    .mon_e      (mon_e[1]),
    .mon_r      (mon_r[1]),
    .mon_sat    (mon_sat[1]),
    .cfg_m      (core_m[1]),
    .cfg_s      (core_s[1]),
    .cfg_p0     (core_p0[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link0),
    .scan_out   (scan_link1)
  );

  rls_tracker u_trk2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .in_valid   (in_valid[2]),
    .in_ready   (in_ready[2]),
    .in_init    (in_init[2]),
    .in_bin     (in_bin[2]),
    .in_x1      (bin_data[2][71:48]),
    .in_x2      (bin_data[2][47:24]),
    .in_d       (bin_data[2][23:0]),
    .in_phase   (3'd4),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_bin    (out_bin[2]),
    .out_w1     (out_w1[2]),
    .out_w2     (out_w2[2]),
    .out_e      (out_e[2]),
    .mon_valid  (mon_valid[2]),
    .mon_bin    (mon_bin[2]),
    .mon_e      (mon_e[2]),
    .mon_r      (mon_r[2]),
    .mon_sat    (mon_sat[2]),
    .cfg_m      (core_m[2]),
    .cfg_s      (core_s[2]),
    .cfg_p0     (core_p0[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link1),
    .scan_out   (scan_link2)
  );

  rls_tracker u_trk3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .in_valid   (in_valid[3]),
    .in_ready   (in_ready[3]),
    .in_init    (in_init[3]),
    .in_bin     (in_bin[3]),
    .in_x1      (bin_data[3][71:48]),
    .in_x2      (bin_data[3][47:24]),
    .in_d       (bin_data[3][23:0]),
    .in_phase   (3'd6),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_bin    (out_bin[3]),
    .out_w1     (out_w1[3]),
    .out_w2     (out_w2[3]),
    .out_e      (out_e[3]),
    .mon_valid  (mon_valid[3]),
    .mon_bin    (mon_bin[3]),
    .mon_e      (mon_e[3]),
    .mon_r      (mon_r[3]),
    .mon_sat    (mon_sat[3]),
    .cfg_m      (core_m[3]),
    .cfg_s      (core_s[3]),
    .cfg_p0     (core_p0[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link2),
    .scan_out   (scan_out[7:0])
  );

  // The fabric chain is stitched by the scan flow.
  assign scan_out[8] = 1'b0;

  // ===========================================================================
  // Weights stream
  // ===========================================================================

  weight_mux u_weight_mux (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .trk_valid   (out_valid),
    .trk_ready   (out_ready),
    .trk_bin     (out_bin),
    .trk_w1      (out_w1),
    .trk_w2      (out_w2),
    .trk_e       (out_e),
    .out_valid   (merged_valid),
    .out_ready   (merged_ready),
    .out_data    (merged_data)
  );

  skid_buffer #(
    .WIDTH (90)
  ) u_wt_skid (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .in_valid    (merged_valid),
    .in_ready    (merged_ready),
    .in_data     (merged_data),
    .out_valid   (wt_valid),
    .out_ready   (wt_ready),
    .out_data    (wt_data)
  );

endmodule
