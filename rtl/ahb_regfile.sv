// =============================================================================
// ahb_regfile.sv   AHB-Lite register file of the block
// =============================================================================

module ahb_regfile (
  input  logic             hclk,
  input  logic             hresetn,

  // AHB-Lite slave
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             irq,

  // configuration
  output logic [3:0]       enable,
  output logic [3:0]       auto_reinit,
  output logic [3:0][3:0]  m,
  output logic [3:0][3:0]  s,
  output logic [3:0][3:0]  k,
  output logic [3:0][7:0]  holdoff,
  output logic [3:0][15:0] p0,
  output logic [3:0][8:0]  limit,
  output logic             config_write,
  output logic [3:0]       init_request,

  // status from the core domain
  input  logic             transfer_busy,
  input  logic             core_up,
  input  logic [3:0]       status_initialized,
  input  logic [3:0]       status_initializing,
  input  logic             status_config_loaded,
  input  logic [3:0]       diverged_set,
  input  logic [3:0][15:0] status_dropped,
  input  logic [3:0][8:0]  status_block
);

  localparam logic [31:0] ID_VALUE = 32'h4C4F_0100;

  logic        take;
  logic [3:0]  lanes;
  logic        write_phase;
  logic [9:0]  word;
  logic [3:0]  write_lanes;
  logic [31:0] wdata;
  logic        write_control;
  logic        write_command;
  logic        write_diverged;
  logic [3:0]  write_config;
  logic [3:0]  write_init;
  logic [3:0]  irq_enable;
  logic [3:0]  diverged;
  logic        carrier_word;
  logic [1:0]  carrier;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ===========================================================================
  // Address phase
  // ===========================================================================

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    if (ahb_hsize >= 3'd2) begin
      lanes = 4'b1111;
    end else if (ahb_hsize[0]) begin
      lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
    end else begin
      lanes = 4'b0001 << ahb_haddr[1:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      word        <= 10'd0;
      write_lanes <= 4'd0;
    end else begin
      write_phase <= take & ahb_hwrite;
      if (take) begin
        word        <= ahb_haddr[11:2];
        write_lanes <= lanes;
      end
    end
  end

  // ===========================================================================
  // Data phase writes
  // ===========================================================================

  assign wdata        = ahb_hwdata;
  assign carrier_word = (word[9:4] == 6'd1);
  assign carrier      = word[3:2];

  assign write_control  = write_phase & (word == 10'd1);
  assign write_command  = write_phase & (word == 10'd2) & write_lanes[0];
  assign write_diverged = write_phase & (word == 10'd4) & write_lanes[0];

  for (genvar c = 0; c < 4; c++) begin : g_select
    assign write_config[c] = write_phase & carrier_word & (carrier == c) & (word[1:0] == 2'd0);
    assign write_init[c]   = write_phase & carrier_word & (carrier == c) & (word[1:0] == 2'd1);
  end

  assign init_request = {4{write_command}} & wdata[3:0];
  assign config_write = write_control | write_command | (|write_config) | (|write_init);

  // CONTROL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable      <= 4'd0;
      auto_reinit <= 4'd0;
      irq_enable  <= 4'd0;
    end else begin
      if (write_control && write_lanes[0]) begin
        enable      <= wdata[3:0];
        auto_reinit <= wdata[7:4];
      end
      if (write_control && write_lanes[1]) begin
        irq_enable <= wdata[11:8];
      end
    end
  end

  // CARRIER_CONFIG and CARRIER_INIT
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        m[c]       <= 4'd4;
        s[c]       <= 4'd4;
        k[c]       <= 4'd2;
        holdoff[c] <= 8'd0;
        p0[c]      <= 16'h0200;
        limit[c]   <= 9'd64;
      end else begin
        if (write_config[c] && write_lanes[0]) begin
          m[c] <= (wdata[3:0] > 4'd5) ? 4'd5 : wdata[3:0];
          s[c] <= wdata[7:4];
        end
        if (write_config[c] && write_lanes[1]) begin
          k[c] <= wdata[11:8];
        end
        if (write_config[c] && write_lanes[2]) begin
          holdoff[c] <= wdata[23:16];
        end
        if (write_init[c] && write_lanes[0]) begin
          p0[c][7:0] <= wdata[7:0];
        end
        if (write_init[c] && write_lanes[1]) begin
          p0[c][15:8] <= wdata[15:8];
        end
        if (write_init[c] && write_lanes[2]) begin
          limit[c][7:0] <= wdata[23:16];
        end
        if (write_init[c] && write_lanes[3]) begin
          limit[c][8] <= wdata[24];
        end
      end
    end
  end

  // DIVERGED, set wins over clear
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      diverged <= 4'd0;
    end else begin
      diverged <= diverged_set | (diverged & ~({4{write_diverged}} & wdata[3:0]));
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(diverged & irq_enable);
    end
  end

  // ===========================================================================
  // Data phase reads
  // ===========================================================================

  always_comb begin
    ahb_hrdata = 32'd0;
    if (carrier_word) begin
      case (word[1:0])
        2'd0: ahb_hrdata = {8'd0, holdoff[carrier], 4'd0, k[carrier], s[carrier], m[carrier]};
        2'd1: ahb_hrdata = {7'd0, limit[carrier], p0[carrier]};
        2'd2: ahb_hrdata = {16'd0, status_dropped[carrier]};
        2'd3: ahb_hrdata = {23'd0, status_block[carrier]};
      endcase
    end else begin
      case (word)
        10'd0: ahb_hrdata = ID_VALUE;
        10'd1: ahb_hrdata = {20'd0, irq_enable, auto_reinit, enable};
        10'd3: ahb_hrdata = {21'd0, core_up, transfer_busy, status_config_loaded, status_initializing, status_initialized};
        10'd4: ahb_hrdata = {28'd0, diverged};
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
