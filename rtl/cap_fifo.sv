// Capture FIFO

module cap_fifo (
  input  logic        wclk,
  input  logic        wrst,
  input  logic [55:0] wword,
  input  logic        wvalid,
  input  logic [1:0]  wpick,

  input  logic        rclk_free,
  input  logic        rclk,
  input  logic        rrst,
  input  logic        flush,
  input  logic        pop,
  output logic [3:0]  level,
  output logic        rd_valid,
  output logic [13:0] rd_sample
);

  logic [14:0] entry [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_bin_next;
  logic [3:0]  gray_seen;
  logic [3:0]  wr_seen;
  logic [3:0]  rd_ptr;

  // Write pointer, binary and Gray
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wclk) begin
    if (wrst) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Write the picked sample of every word
  // wpick is a dclk register taken without a synchronizer. It changes only at a
  // commit, and a change restarts the pair schedule, which uses no pair until
  // every word written before the change has been read.
  always_ff @(posedge wclk) begin
    if (!wrst)
      entry[wr_bin[2:0]] <= {wvalid, wword[14*wpick +: 14]};
  end

  // Synchronize the write pointer
  // The synchronizer and its decoded copy run on the free dclk branch, so the
  // pointer seen at the first read-side edge after capture is enabled is current.
  for (genvar b = 0; b < 4; b++) begin : g_sync
    sync_bit u_sync (
      .clk (rclk_free),
      .rst (rrst),
      .d   (wr_gray[b]),
      .q   (gray_seen[b])
    );
  end

  always_ff @(posedge rclk_free) begin
    wr_seen[3] <= gray_seen[3];
    wr_seen[2] <= ^gray_seen[3:2];
    wr_seen[1] <= ^gray_seen[3:1];
    wr_seen[0] <= ^gray_seen[3:0];
  end

  // Read pointer
  always_ff @(posedge rclk) begin
    if (flush)
      rd_ptr <= wr_seen;
    else if (pop)
      rd_ptr <= rd_ptr + 4'd1;
  end

  assign level = wr_seen - rd_ptr;

  // Read the oldest sample
  always_ff @(posedge rclk) begin
    if (pop)
      {rd_valid, rd_sample} <= entry[rd_ptr[2:0]];
  end

endmodule
