// Active configuration

module cfg_active (
  input  logic        dclk,
  input  logic        fclk,
  input  logic        drst,
  input  logic        frst,
  input  logic        fclk_phase,
  input  logic        commit_req,
  output logic        commit_ack,
  input  logic        hold_corr_en,
  input  logic        hold_cap_en,
  input  logic        hold_fit_en,
  input  logic [3:0]  hold_block_log,
  input  logic [3:0]  hold_mu,
  input  logic [8:0]  hold_cap_offset,
  input  logic [1:0]  hold_adc_pick,
  input  logic [24:0] hold_energy_floor,
  input  logic [15:0] hold_step_max,
  input  logic        snap_req,
  output logic        snap_ack,
  output logic        snap_arm,
  output logic        corr_en,
  output logic        cap_en,
  output logic [8:0]  cap_offset,
  output logic [1:0]  adc_pick,
  output logic        commit,
  output logic        fit_en,
  output logic [3:0]  block_log,
  output logic [3:0]  mu,
  output logic [24:0] energy_floor,
  output logic [15:0] step_max
);

  // Commit request
  logic commit_seen;
  logic commit_fire;
  logic fclk_load;
  logic commit_done;

  sync_bit u_commit_sync (
    .clk (dclk),
    .rst (1'b0),
    .d   (commit_req),
    .q   (commit_seen)
  );

  // Wait for frst as well, because fclk runs again a few dclk cycles before its domain
  // leaves reset and the fclk registers would drop the load.
  assign commit_fire = commit_seen & ~commit_ack & ~fclk_load & ~drst & ~frst;

  // Load the dclk registers
  always_ff @(posedge dclk) begin
    if (drst) begin
      corr_en <= 1'b0;
      cap_en <= 1'b0;
      cap_offset <= 9'd16;
      adc_pick <= 2'd0;
    end else if (commit_fire) begin
      corr_en <= hold_corr_en;
      cap_en <= hold_cap_en;
      cap_offset <= hold_cap_offset;
      adc_pick <= hold_adc_pick;
    end
  end

  // Hand the load to fclk
  // fclk_load changes only on edges that are also fclk edges, so the fclk registers see it
  // high at exactly one fclk edge.
  always_ff @(posedge dclk) begin
    if (drst) begin
      commit <= 1'b0;
      fclk_load <= 1'b0;
    end else begin
      commit <= commit_fire;
      if (commit_fire) begin
        fclk_load <= 1'b1;
      end else if (fclk_phase) begin
        fclk_load <= 1'b0;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      fit_en <= 1'b0;
      block_log <= 4'd0;
      mu <= 4'd0;
      energy_floor <= 25'd0;
      step_max <= 16'd0;
    end else if (fclk_load) begin
      fit_en <= hold_fit_en;
      block_log <= hold_block_log;
      mu <= hold_mu;
      energy_floor <= hold_energy_floor;
      step_max <= hold_step_max;
    end
  end

  // Acknowledge after the fclk load
  // The acknowledge has no reset and falls with the request, so a reset of either side
  // leaves the handshake idle.
  assign commit_done = fclk_load & fclk_phase & ~drst;

  always_ff @(posedge dclk) begin
    commit_ack <= commit_seen & (commit_ack | commit_done);
  end

  // Snapshot arm
  // The acknowledge waits two cycles after the arm pulse, so that SNAP_VALID has fallen
  // before the AHB side can read SNAP again.
  logic snap_seen;
  logic snap_fire;
  logic snap_settle;

  sync_bit u_snap_sync (
    .clk (dclk),
    .rst (1'b0),
    .d   (snap_req),
    .q   (snap_seen)
  );

  assign snap_fire = snap_seen & ~snap_ack & ~snap_arm & ~snap_settle & ~drst;

  always_ff @(posedge dclk) begin
    if (drst) begin
      snap_arm <= 1'b0;
      snap_settle <= 1'b0;
    end else begin
      snap_arm <= snap_fire;
      snap_settle <= snap_arm;
    end
  end

  always_ff @(posedge dclk) begin
    snap_ack <= snap_seen & (snap_ack | (snap_settle & ~drst));
  end

endmodule
