// Zeolite-DPD top level

module dpd #(
  parameter int LANES = 8
) (
  input  logic [127:0] wave_data,
  input  logic         wave_valid,
  input  logic         wave_hold,
  output logic [127:0] dac_data,
  output logic         dac_valid,
  input  logic         dclk,
  input  logic         drst_n,
  input  logic [55:0]  adc_data,
  input  logic         adc_valid,
  input  logic         oclk,
  input  logic         orst_n,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         sclk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int Width = 16 * LANES;

  // Clocks and resets
  logic dclk_free;
  logic dclk_lane;
  logic dclk_cap;
  logic fclk_free;
  logic fclk_fit;
  logic oclk_free;
  logic oclk_fifo;
  logic hclk_free;
  logic hclk_regs;
  logic drst;
  logic frst;
  logic orst;
  logic hrst;
  logic fclk_phase;
  logic drst_hclk;
  logic orst_dclk;
  logic lane_clk_en;
  logic cap_clk_en;
  logic fit_clk_en;
  logic ocap_clk_en;
  logic hreg_clk_en;

  clock_reset u_clock_reset (
    .dclk        (dclk),
    .oclk        (oclk),
    .hclk        (hclk),
    .sclk        (sclk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .drst_n      (drst_n),
    .orst_n      (orst_n),
    .hresetn     (hresetn),
    .lane_clk_en (lane_clk_en),
    .cap_clk_en  (cap_clk_en),
    .fit_clk_en  (fit_clk_en),
    .ocap_clk_en (ocap_clk_en),
    .hreg_clk_en (hreg_clk_en),
    .dclk_free   (dclk_free),
    .dclk_lane   (dclk_lane),
    .dclk_cap    (dclk_cap),
    .fclk_free   (fclk_free),
    .fclk_fit    (fclk_fit),
    .oclk_free   (oclk_free),
    .oclk_fifo   (oclk_fifo),
    .hclk_free   (hclk_free),
    .hclk_regs   (hclk_regs),
    .drst        (drst),
    .frst        (frst),
    .orst        (orst),
    .hrst        (hrst),
    .fclk_phase  (fclk_phase),
    .drst_hclk   (drst_hclk),
    .orst_dclk   (orst_dclk)
  );

  // Input register
  logic [Width-1:0] s0_data;
  logic             s0_valid;
  logic             s0_hold;

  always_ff @(posedge dclk_free) begin
    s0_data <= wave_data[Width-1:0];
  end

  always_ff @(posedge dclk_free) begin
    if (drst) begin
      s0_valid <= 1'b0;
      s0_hold <= 1'b0;
    end else begin
      s0_valid <= wave_valid;
      s0_hold <= wave_hold;
    end
  end

  // Word flags
  logic corr_en;
  logic mid_update;
  logic s0_rd;
  logic s0_cor;

  assign s0_rd = s0_valid & ~s0_hold & corr_en;
  assign s0_cor = s0_rd & ~mid_update;

  // Split the word into lanes
  logic [13:0]         lane_in_code [LANES];
  logic [1:0]          lane_in_marker [LANES];
  logic [13:0]         lane_in_prev [LANES];
  logic [14*LANES-1:0] s0_code;
  logic [13:0]         last_code;
  logic                last_cor;

  for (genvar i = 0; i < LANES; i++) begin : g_split
    assign lane_in_code[i] = s0_data[16*i +: 14];
    assign lane_in_marker[i] = s0_data[16*i+14 +: 2];
    assign s0_code[14*i +: 14] = s0_data[16*i +: 14];
  end

  // Pair each code with the one before it
  assign lane_in_prev[0] = last_code;

  for (genvar i = 1; i < LANES; i++) begin : g_prev
    assign lane_in_prev[i] = lane_in_code[i-1];
  end

  // Keep the last valid code
  always_ff @(posedge dclk_free) begin
    if (drst) begin
      last_code <= 14'd0;
      last_cor <= 1'b0;
    end else if (s0_valid) begin
      last_code <= lane_in_code[LANES-1];
      last_cor <= s0_cor;
    end
  end

  // Track valid words for the lane gate
  logic [10:1] valid_pipe;
  logic        bus_busy;

  always_ff @(posedge dclk_free) begin
    if (drst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[9:1], s0_valid};
    end
  end

  assign lane_clk_en = s0_valid | (|valid_pipe) | bus_busy;

  // Configuration and AHB
  logic        commit_req;
  logic        commit_ack;
  logic        hold_corr_en;
  logic        hold_cap_en;
  logic        hold_fit_en;
  logic [3:0]  hold_block_log;
  logic [3:0]  hold_mu;
  logic [8:0]  hold_cap_offset;
  logic [1:0]  hold_adc_pick;
  logic [24:0] hold_energy_floor;
  logic [15:0] hold_step_max;
  logic        snap_req;
  logic        snap_ack;
  logic        snap_arm;
  logic        snap_valid;
  logic [13:0] snap_adc;
  logic [13:0] snap_cur;
  logic        table_req;
  logic        table_ack;
  logic        table_ok;
  logic [31:0] table_rdata;
  logic        table_write;
  logic        table_bank;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        cap_run;
  logic        cap_stale;
  logic        fit_busy;
  logic        fit_accum;
  logic        realign_toggle;
  logic        block_toggle;
  logic [7:0]  block_gray;

  ahb_regs #(
    .LANES (LANES)
  ) u_ahb (
    .hclk              (hclk_free),
    .hclk_regs         (hclk_regs),
    .hrst              (hrst),
    .hreg_clk_en       (hreg_clk_en),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .drst_hclk         (drst_hclk),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .hold_corr_en      (hold_corr_en),
    .hold_cap_en       (hold_cap_en),
    .hold_fit_en       (hold_fit_en),
    .hold_block_log    (hold_block_log),
    .hold_mu           (hold_mu),
    .hold_cap_offset   (hold_cap_offset),
    .hold_adc_pick     (hold_adc_pick),
    .hold_energy_floor (hold_energy_floor),
    .hold_step_max     (hold_step_max),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_valid        (snap_valid),
    .snap_adc          (snap_adc),
    .snap_cur          (snap_cur),
    .table_req         (table_req),
    .table_ack         (table_ack),
    .table_ok          (table_ok),
    .table_rdata       (table_rdata),
    .table_write       (table_write),
    .table_bank        (table_bank),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .orst              (orst),
    .cap_run           (cap_run),
    .cap_stale         (cap_stale),
    .mid_update        (mid_update),
    .fit_busy          (fit_busy),
    .fit_accum         (fit_accum),
    .realign_toggle    (realign_toggle),
    .block_toggle      (block_toggle),
    .block_gray        (block_gray)
  );

  logic        cap_en;
  logic [8:0]  cap_offset;
  logic [1:0]  adc_pick;
  logic        commit;
  logic        fit_en;
  logic [3:0]  block_log;
  logic [3:0]  mu;
  logic [24:0] energy_floor;
  logic [15:0] step_max;

  cfg_active u_cfg (
    .dclk              (dclk_free),
    .fclk              (fclk_free),
    .drst              (drst),
    .frst              (frst),
    .fclk_phase        (fclk_phase),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .hold_corr_en      (hold_corr_en),
    .hold_cap_en       (hold_cap_en),
    .hold_fit_en       (hold_fit_en),
    .hold_block_log    (hold_block_log),
    .hold_mu           (hold_mu),
    .hold_cap_offset   (hold_cap_offset),
    .hold_adc_pick     (hold_adc_pick),
    .hold_energy_floor (hold_energy_floor),
    .hold_step_max     (hold_step_max),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_arm          (snap_arm),
    .corr_en           (corr_en),
    .cap_en            (cap_en),
    .cap_offset        (cap_offset),
    .adc_pick          (adc_pick),
    .commit            (commit),
    .fit_en            (fit_en),
    .block_log         (block_log),
    .mu                (mu),
    .energy_floor      (energy_floor),
    .step_max          (step_max)
  );

  // Table bus
  logic        ap_req;
  logic        ap_write;
  logic        ap_bank;
  logic [7:0]  ap_addr;
  logic [31:0] ap_wdata;
  logic        ap_done;
  logic        ap_ok;
  logic [31:0] ap_rdata;
  logic        bus_valid;
  logic        bus_write;
  logic        bus_bank;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] rd_even [LANES];
  logic [31:0] rd_odd [LANES];

  commit_bus u_bus (
    .clk         (dclk_free),
    .rst         (drst),
    .frst        (frst),
    .fclk_phase  (fclk_phase),
    .mid_update  (mid_update),
    .s0_rd       (s0_rd),
    .table_req   (table_req),
    .table_ack   (table_ack),
    .table_ok    (table_ok),
    .table_rdata (table_rdata),
    .table_write (table_write),
    .table_bank  (table_bank),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .ap_req      (ap_req),
    .ap_write    (ap_write),
    .ap_bank     (ap_bank),
    .ap_addr     (ap_addr),
    .ap_wdata    (ap_wdata),
    .ap_done     (ap_done),
    .ap_ok       (ap_ok),
    .ap_rdata    (ap_rdata),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_bank    (bus_bank),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .rd_even     (rd_even[0]),
    .rd_odd      (rd_odd[0]),
    .bus_busy    (bus_busy)
  );

  // Lanes
  logic [13:0] lane_out_code [LANES];
  logic [1:0]  lane_out_marker [LANES];
  logic        lane_out_valid [LANES];

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    lane u_lane (
      .clk        (dclk_lane),
      .rst        (drst),
      .in_code    (lane_in_code[i]),
      .in_marker  (lane_in_marker[i]),
      .in_prev    (lane_in_prev[i]),
      .in_valid   (s0_valid),
      .in_rd      (s0_rd),
      .bus_valid  (bus_valid),
      .bus_write  (bus_write),
      .bus_bank   (bus_bank),
      .bus_addr   (bus_addr),
      .bus_wdata  (bus_wdata),
      .out_code   (lane_out_code[i]),
      .out_marker (lane_out_marker[i]),
      .out_valid  (lane_out_valid[i]),
      .rd_even    (rd_even[i]),
      .rd_odd     (rd_odd[i])
    );
  end

  // Output register
  logic [Width-1:0] dac_word;

  always_ff @(posedge dclk_lane) begin
    if (drst) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= lane_out_valid[0];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_dac
    always_ff @(posedge dclk_lane) begin
      if (drst || !lane_out_valid[i]) begin
        dac_word[16*i +: 16] <= 16'h0000;
      end else begin
        dac_word[16*i +: 16] <= {lane_out_marker[i], lane_out_code[i]};
      end
    end
  end

  assign dac_data = 128'(dac_word);

  // Fitter
  logic pair_valid;
  logic [13:0] pair_prev;
  logic [13:0] pair_cur;
  logic [13:0] pair_adc;
  logic pair_use;

  fitter u_fitter (
    .clk          (fclk_fit),
    .rst          (frst),
    .fit_en       (fit_en),
    .block_log    (block_log),
    .mu           (mu),
    .energy_floor (energy_floor),
    .step_max     (step_max),
    .hold         (s0_hold),
    .pair_valid   (pair_valid),
    .pair_prev    (pair_prev),
    .pair_cur     (pair_cur),
    .pair_adc     (pair_adc),
    .pair_use     (pair_use),
    .ap_req       (ap_req),
    .ap_write     (ap_write),
    .ap_bank      (ap_bank),
    .ap_addr      (ap_addr),
    .ap_wdata     (ap_wdata),
    .ap_done      (ap_done),
    .ap_ok        (ap_ok),
    .ap_rdata     (ap_rdata),
    .busy         (fit_busy),
    .accum        (fit_accum),
    .mid_update   (mid_update),
    .block_toggle (block_toggle),
    .block_gray   (block_gray)
  );

  assign fit_clk_en = fit_en | fit_busy;

  // Capture
  capture #(
    .LANES (LANES)
  ) u_capture (
    .oclk_free      (oclk_free),
    .oclk_fifo      (oclk_fifo),
    .dclk_cap       (dclk_cap),
    .dclk_free      (dclk_free),
    .fclk_free      (fclk_free),
    .orst           (orst),
    .drst           (drst),
    .frst           (frst),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .s0_code        (s0_code),
    .s0_cor         (s0_cor),
    .last_code      (last_code),
    .last_cor       (last_cor),
    .cap_en         (cap_en),
    .cap_offset     (cap_offset),
    .adc_pick       (adc_pick),
    .commit         (commit),
    .oclk_in_reset  (orst_dclk),
    .snap_arm       (snap_arm),
    .pair_valid     (pair_valid),
    .pair_prev      (pair_prev),
    .pair_cur       (pair_cur),
    .pair_adc       (pair_adc),
    .pair_use       (pair_use),
    .ocap_clk_en    (ocap_clk_en),
    .cap_run        (cap_run),
    .cap_stale      (cap_stale),
    .realign_toggle (realign_toggle),
    .snap_valid     (snap_valid),
    .snap_adc       (snap_adc),
    .snap_cur       (snap_cur)
  );

  assign cap_clk_en = cap_en;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 16'h0000;

endmodule
