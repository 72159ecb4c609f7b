// Clocks and resets

module clock_reset (
  input  logic dclk,
  input  logic oclk,
  input  logic hclk,
  input  logic sclk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic drst_n,
  input  logic orst_n,
  input  logic hresetn,
  input  logic lane_clk_en,
  input  logic cap_clk_en,
  input  logic fit_clk_en,
  input  logic ocap_clk_en,
  input  logic hreg_clk_en,
  output logic dclk_free,
  output logic dclk_lane,
  output logic dclk_cap,
  output logic fclk_free,
  output logic fclk_fit,
  output logic oclk_free,
  output logic oclk_fifo,
  output logic hclk_free,
  output logic hclk_regs,
  output logic drst,
  output logic frst,
  output logic orst,
  output logic hrst,
  output logic fclk_phase,
  output logic drst_hclk,
  output logic orst_dclk
);

  // Root muxes
  clk_mux u_dclk_mux (
    .clk_a (dclk),
    .clk_b (sclk),
    .sel   (scan_mode),
    .clk   (dclk_free)
  );

  clk_mux u_oclk_mux (
    .clk_a (oclk),
    .clk_b (sclk),
    .sel   (scan_mode),
    .clk   (oclk_free)
  );

  clk_mux u_hclk_mux (
    .clk_a (hclk),
    .clk_b (sclk),
    .sel   (scan_mode),
    .clk   (hclk_free)
  );

  // Reset synchronizers
  rst_sync u_drst_sync (
    .clk       (dclk_free),
    .rst_n     (drst_n),
    .scan_mode (scan_mode),
    .rst       (drst)
  );

  // fclk stands still while drst is asserted, so frst is asserted by the pin and released
  // only after two edges of the restarted fclk.
  rst_sync u_frst_sync (
    .clk       (fclk_free),
    .rst_n     (drst_n),
    .scan_mode (scan_mode),
    .rst       (frst)
  );

  rst_sync u_orst_sync (
    .clk       (oclk_free),
    .rst_n     (orst_n),
    .scan_mode (scan_mode),
    .rst       (orst)
  );

  rst_sync u_hrst_sync (
    .clk       (hclk_free),
    .rst_n     (hresetn),
    .scan_mode (scan_mode),
    .rst       (hrst)
  );

  // Copy each reset for the gate enables
  // A synchronizer output rises as soon as its pin falls, at any point of the clock cycle, and an
  // enable that changes while a gate's latch closes can send a runt pulse down the branch. Each gate
  // enable therefore takes its reset from a flop on the free clock, so that it changes only just
  // after a clock edge. One flop is enough: only the assertion can catch it mid-change, it then has
  // the whole clock-gating path slack to settle, and either value it settles to is a clean level at
  // the latch. A second stage would only delay the gates and the restart of fclk by one more edge.
  logic drst_gate;
  logic frst_gate;
  logic orst_gate;
  logic hrst_gate;

  always_ff @(posedge dclk_free) begin
    drst_gate <= drst;
  end

  // Copy frst on dclk rather than fclk
  // fclk stands still while drst is asserted, so a copy on fclk would see frst only after the restart
  // and the fitter would keep its old state one fclk edge longer than the status mask on hclk allows.
  // Every fclk edge is a dclk edge, so this copy still changes only just after an fclk edge or while
  // fclk is low.
  always_ff @(posedge dclk_free) begin
    frst_gate <= frst;
  end

  always_ff @(posedge oclk_free) begin
    orst_gate <= orst;
  end

  always_ff @(posedge hclk_free) begin
    hrst_gate <= hrst;
  end

  // Divide dclk by two
  // A clock gate passes every other dclk pulse, so that each fclk edge is a dclk edge in the netlist
  // as in the RTL. A divider flop put its own update between the two, and zero-delay netlist
  // simulation then gave fclk registers the new values of dclk registers. The phase flop and the
  // gate enable take the registered copy of drst, so the gate shuts from the second dclk edge after
  // drst_n falls and opens for the first dclk edge after the copy falls.
  logic fclk_open;
  logic fclk_pulse;

  always_ff @(posedge dclk_free) begin
    if (drst_gate) begin
      fclk_phase <= 1'b1;
    end else begin
      fclk_phase <= ~fclk_phase;
    end
  end

  assign fclk_open = fclk_phase & ~drst_gate;

  clk_gate u_fclk_gate (
    .clk     (dclk_free),
    .en      (fclk_open),
    .test_en (1'b0),
    .gclk    (fclk_pulse)
  );

  clk_mux u_fclk_mux (
    .clk_a (fclk_pulse),
    .clk_b (sclk),
    .sel   (scan_mode),
    .clk   (fclk_free)
  );

  // Carry reset levels across
  // These synchronizers have no reset of their own, so that each keeps showing the other
  // domain's state while its own domain is in reset.
  sync_bit u_drst_to_hclk (
    .clk (hclk_free),
    .rst (1'b0),
    .d   (drst),
    .q   (drst_hclk)
  );

  sync_bit u_orst_to_dclk (
    .clk (dclk_free),
    .rst (1'b0),
    .d   (orst),
    .q   (orst_dclk)
  );

  // Force the gates open in reset
  // Each gate stays open while its reset copy is high, so that the synchronous resets behind it take
  // effect. The copy holds the gate open for one edge after the domain leaves reset.
  logic lane_open;
  logic cap_open;
  logic fit_open;
  logic ocap_open;
  logic hreg_open;

  assign lane_open = lane_clk_en | drst_gate;
  assign cap_open = cap_clk_en | drst_gate;
  assign fit_open = fit_clk_en | frst_gate;
  assign ocap_open = ocap_clk_en | orst_gate;
  assign hreg_open = hreg_clk_en | hrst_gate;

  // Root clock gates
  clk_gate u_lane_gate (
    .clk     (dclk_free),
    .en      (lane_open),
    .test_en (scan_en),
    .gclk    (dclk_lane)
  );

  clk_gate u_cap_gate (
    .clk     (dclk_free),
    .en      (cap_open),
    .test_en (scan_en),
    .gclk    (dclk_cap)
  );

  clk_gate u_fit_gate (
    .clk     (fclk_free),
    .en      (fit_open),
    .test_en (scan_en),
    .gclk    (fclk_fit)
  );

  clk_gate u_ocap_gate (
    .clk     (oclk_free),
    .en      (ocap_open),
    .test_en (scan_en),
    .gclk    (oclk_fifo)
  );

  clk_gate u_hreg_gate (
    .clk     (hclk_free),
    .en      (hreg_open),
    .test_en (scan_en),
    .gclk    (hclk_regs)
  );

endmodule
