// Zeolite-DPD testbench signals

interface dpd_tb_if;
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
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic sclk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
endinterface
