// Zeolite-DPD control outputs after reset

module dpd_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic dclk = 1'b0;
  logic drst_n = 1'b1;
  logic [127:0] wave_data = '0;
  logic wave_valid = 1'b0;
  logic wave_hold = 1'b0;
  logic [127:0] dac_data;
  logic dac_valid;
  logic oclk = 1'b0;
  logic orst_n = 1'b1;
  logic [55:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic sclk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int errors = 0;
  bit checking = 1'b0;

  dpd dut (
    .dclk(dclk),
    .drst_n(drst_n),
    .wave_data(wave_data),
    .wave_valid(wave_valid),
    .wave_hold(wave_hold),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .oclk(oclk),
    .orst_n(orst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .sclk(sclk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: dclk 676 ps, oclk 2.5 dclk periods, hclk 2.5 ns
  always #338ps dclk = ~dclk;
  always #845ps oclk = ~oclk;

  initial begin
    #1414ps;
    forever begin
      hclk = 1'b1;
      #1250ps;
      hclk = 1'b0;
      #1250ps;
    end
  end

  // Check every control output on each edge of its clock
  always @(negedge dclk) begin
    if (checking && $isunknown(dac_valid)) begin
      $error("dac_valid unknown at %0t", $time);
      errors++;
    end
  end

  always @(negedge hclk) begin
    if (checking && $isunknown({hreadyout, hresp})) begin
      $error("hreadyout or hresp unknown at %0t", $time);
      errors++;
    end
    if (checking && $isunknown(scan_out)) begin
      $error("scan_out unknown at %0t", $time);
      errors++;
    end
  end

  initial begin
    $display("xcheck: resets asserted");
    #100ps;
    drst_n = 1'b0;
    orst_n = 1'b0;
    hresetn = 1'b0;
    #100ns;
    drst_n = 1'b1;
    orst_n = 1'b1;
    hresetn = 1'b1;

    // Wait out the synchronizers, then check
    #20ns;
    checking = 1'b1;
    $display("xcheck: out of reset, checking control outputs");
    #200ns;

    // Pass a few valid words and read the ID register
    $display("xcheck: valid words and a register read");
    @(negedge dclk);
    wave_valid = 1'b1;
    repeat (20) @(negedge dclk);
    wave_valid = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    #200ns;

    if (errors == 0) $display("xcheck: no control output unknown after reset");
    else $display("xcheck: %0d unknown control outputs", errors);
    $finish;
  end
endmodule
