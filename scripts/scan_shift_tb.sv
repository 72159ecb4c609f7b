// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam int EXTRA = 64;
  localparam realtime SCLK_HALF = 5ns;

  logic wave_valid = 1'b0;
  logic wave_hold = 1'b0;
  logic dac_valid;
  logic dclk = 1'b0;
  logic drst_n = 1'b1;
  logic [55:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic oclk = 1'b0;
  logic orst_n = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic sclk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Tie the sample ports by name, since their width follows LANES
  dpd dut (
    .wave_data ('0),
    .dac_data  (),
    .*
  );

  // Longest chain sets the run
  function automatic int longest();
    int length = 0;
    foreach (LENGTH[k]) length = (LENGTH[k] > length) ? LENGTH[k] : length;
    return length;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("scan_shift_tb: %0d chains, %0d sclk cycles, seed %0d", CHAINS, CYCLES, seed);
    foreach (compared[k]) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    // Shift a random pattern through every chain at once
    // Inputs change on the falling edge of sclk, and scan_out is read just before the next one, after the
    // rising edge that shifted it.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (sent[k]) begin
        sent[k][cycle] = 1'($urandom);
        scan_in[k] = sent[k][cycle];
      end
      #(SCLK_HALF);
      sclk = 1'b1;
      #(SCLK_HALF - 1ns);
      foreach (sent[k]) begin
        if (cycle + 1 >= LENGTH[k]) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][cycle + 1 - LENGTH[k]] ^ INVERTED[k])) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) first_mismatch[k] = cycle;
          end
        end
      end
      #(1ns);
      sclk = 1'b0;
      if (cycle % 100 == 0) $display("scan_shift_tb: cycle %0d of %0d", cycle, CYCLES);
    end

    // Report each chain
    foreach (sent[k]) begin
      if (first_mismatch[k] >= 0) begin
        $display("scan_shift_tb: chain %0d length %0d shifted %0d compared %0d mismatches %0d first at cycle %0d", k,
                 LENGTH[k], CYCLES, compared[k], mismatches[k], first_mismatch[k]);
      end else begin
        $display("scan_shift_tb: chain %0d length %0d shifted %0d compared %0d mismatches 0", k, LENGTH[k], CYCLES,
                 compared[k]);
      end
    end
    $display("scan_shift_tb: done");
    $finish;
  end
endmodule
