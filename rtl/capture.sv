// Loopback capture

module capture #(
  parameter int LANES = 8
) (
  input  logic                oclk_free,
  input  logic                oclk_fifo,
  input  logic                dclk_cap,
  input  logic                dclk_free,
  input  logic                fclk_free,
  input  logic                orst,
  input  logic                drst,
  input  logic                frst,

  input  logic [55:0]         adc_data,
  input  logic                adc_valid,

  input  logic [14*LANES-1:0] s0_code,
  input  logic                s0_cor,
  input  logic [13:0]         last_code,
  input  logic                last_cor,

  input  logic                cap_en,
  input  logic [8:0]          cap_offset,
  input  logic [1:0]          adc_pick,
  input  logic                commit,
  input  logic                oclk_in_reset,
  input  logic                snap_arm,

  output logic                pair_valid,
  output logic [13:0]         pair_prev,
  output logic [13:0]         pair_cur,
  output logic [13:0]         pair_adc,
  output logic                pair_use,

  output logic                ocap_clk_en,
  output logic                cap_run,
  output logic                cap_stale,
  output logic                realign_toggle,
  output logic                snap_valid,
  output logic [13:0]         snap_adc,
  output logic [13:0]         snap_cur
);

  logic [55:0] adc_word;
  logic        adc_word_valid;
  logic        cap_en_oclk;

  logic        waiting;
  logic        flush;
  logic [3:0]  level;
  logic        level_bad;
  logic        scheduled;
  logic        fault;
  logic        align;
  logic        pop;
  logic [1:0]  pop_delay;
  logic [2:0]  phase;
  logic [3:0]  frame;

  logic [8:0]  offset_clamped;
  logic [8:0]  span;
  logic [5:0]  span_words;
  logic [5:0]  span_odd;
  logic [16:0] schedule_next;
  logic [16:0] schedule;
  logic [2:0]  lane_even;
  logic [3:0]  frames_even;
  logic [2:0]  phase_even;
  logic [3:0]  frames_odd;
  logic [2:0]  phase_odd;
  logic        schedule_change;

  logic        take_even;
  logic        take_odd;
  logic        take;
  logic [4:0]  frame_sum;
  logic [3:0]  take_frame;

  logic        adc_valid_read;
  logic [13:0] adc_read;
  logic [13:0] delayed_prev;
  logic [13:0] delayed_cur;
  logic        delayed_both;
  logic [3:0]  refill;
  logic        settled;
  logic        pair_fire;
  logic        use_pair;
  logic        snap_armed;

  // ADC input register
  always_ff @(posedge oclk_free) begin
    adc_word <= adc_data;
  end

  always_ff @(posedge oclk_free) begin
    if (orst)
      adc_word_valid <= 1'b0;
    else
      adc_word_valid <= adc_valid;
  end

  // FIFO write-side clock enable
  sync_bit u_sync_cap_en (
    .clk (oclk_free),
    .rst (orst),
    .d   (cap_en),
    .q   (cap_en_oclk)
  );

  assign ocap_clk_en = cap_en_oclk;

  // Asynchronous FIFO
  cap_fifo u_fifo (
    .wclk      (oclk_fifo),
    .wrst      (orst),
    .wword     (adc_word),
    .wvalid    (adc_word_valid),
    .wpick     (adc_pick),
    .rclk_free (dclk_free),
    .rclk      (dclk_cap),
    .rrst      (drst),
    .flush     (flush),
    .pop       (pop),
    .level     (level),
    .rd_valid  (adc_valid_read),
    .rd_sample (adc_read)
  );

  // Alignment and read schedule
  assign flush = ~cap_run & ~waiting;
  assign level_bad = level < 4'd2 || level > 4'd6;
  assign scheduled = cap_run && (phase == 3'd0 || phase == 3'd2);
  assign fault = cap_run & (oclk_in_reset | scheduled & level_bad);
  assign align = cap_en & waiting & ~oclk_in_reset & (level == 4'd4);
  assign pop = align | scheduled & ~fault;

  // The state bits sit on the free branch, so they see cap_en fall and start
  // from a flush when capture is enabled again.
  always_ff @(posedge dclk_free) begin
    if (drst || !cap_en) begin
      cap_run <= 1'b0;
      waiting <= 1'b0;
    end else if (flush) begin
      waiting <= ~oclk_in_reset;
    end else if (waiting) begin
      waiting <= ~align & ~oclk_in_reset;
      cap_run <= align;
    end else begin
      cap_run <= ~fault;
    end
  end

  // Flag realignment and staleness
  always_ff @(posedge dclk_free) begin
    if (drst)
      realign_toggle <= 1'b0;
    else if (cap_en & fault)
      realign_toggle <= ~realign_toggle;
  end

  always_ff @(posedge dclk_free) begin
    if (drst)
      cap_stale <= 1'b0;
    else if (align)
      cap_stale <= 1'b1;
    else if (commit)
      cap_stale <= 1'b0;
  end

  // Count phase and frame from the first read
  always_ff @(posedge dclk_cap) begin
    if (!cap_run) begin
      phase <= {2'b00, align};
      frame <= 4'd0;
    end else if (phase == 3'd4) begin
      phase <= 3'd0;
      frame <= (frame == 4'd9) ? 4'd0 : frame + 4'd1;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Derive the pairing schedule from the offset
  // Offsets above 383 act as 383, so that no read is more than 48 cycles behind
  // its sample and the 20 delay slots never wrap onto a pending read.
  always_comb begin
    if (cap_offset < 9'd16)
      offset_clamped = 9'd16;
    else if (cap_offset > 9'd383)
      offset_clamped = 9'd383;
    else
      offset_clamped = cap_offset;
  end

  // A read of parity p in cycle w pairs with sample 8w + 4p - (span + 1). The even
  // sample is taken from lane ~span[2:0] at phase_even, frames_even frames before
  // the frame of its read, and the odd one from the lane 4 apart at phase_odd.
  always_ff @(posedge dclk_cap) begin
    span <= offset_clamped - {5'd0, adc_pick, 2'b00} - {7'd0, adc_pick} - 9'd1;
  end

  assign span_words = span[8:3];
  assign span_odd = span_words + {5'd0, span[2]};

  assign schedule_next[16:14] = ~span[2:0];
  assign schedule_next[13:10] = 4'(span_words / 6'd5 + 6'd1);
  assign schedule_next[9:7] = 3'(6'd4 - span_words % 6'd5);
  assign schedule_next[6:3] = 4'((span_odd + 6'd2) / 6'd5);
  assign schedule_next[2:0] = 3'(6'd4 - (span_odd + 6'd2) % 6'd5);

  always_ff @(posedge dclk_cap) begin
    schedule <= schedule_next;
  end

  assign {lane_even, frames_even, phase_even, frames_odd, phase_odd} = schedule;
  assign schedule_change = schedule_next != schedule;

  // Pick the sample that a later read pairs with
  assign take_even = phase == phase_even;
  assign take_odd = phase == phase_odd;
  assign take = (cap_run | align) & (take_even | take_odd);
  assign frame_sum = {1'b0, frame} + {1'b0, take_odd ? frames_odd : frames_even};
  assign take_frame = (frame_sum >= 5'd10) ? 4'(frame_sum - 5'd10) : frame_sum[3:0];

  cap_delay #(
    .LANES (LANES)
  ) u_delay (
    .clk       (dclk_cap),
    .s0_code   (s0_code),
    .s0_cor    (s0_cor),
    .last_code (last_code),
    .last_cor  (last_cor),
    .take      (take),
    .take_lane ({lane_even[2] ^ take_odd, lane_even[1:0]}),
    .take_slot ({take_frame, take_odd}),
    .rd_slot   ({frame, phase[2]}),
    .rd_prev   (delayed_prev),
    .rd_cur    (delayed_cur),
    .rd_both   (delayed_both)
  );

  // Count frames since the delay line was last invalidated
  // Eleven frame ends (at least 51 cycles) cover the longest delay of 48 cycles
  // and the pair pipeline, so every slot read after that was written under the
  // current alignment and schedule.
  always_ff @(posedge dclk_cap) begin
    if (align || schedule_change)
      refill <= 4'd0;
    else if (cap_run && phase == 3'd4 && refill != 4'd11)
      refill <= refill + 4'd1;
  end

  // The new offset reaches the schedule two cycles after the commit that clears
  // CAP_STALE, so pairs also wait while the schedule changes.
  assign settled = refill == 4'd11 && !schedule_change;

  // Form the pair two cycles after its read
  always_ff @(posedge dclk_cap) begin
    pop_delay <= {pop_delay[0], pop};
  end

  assign pair_fire = pop_delay[1] & cap_run & cap_en;
  assign use_pair = adc_valid_read & delayed_both & settled & ~cap_stale;

  pair_buffer #(
    .WIDTH (43)
  ) u_pairs (
    .wclk   (dclk_cap),
    .wrst   (drst),
    .write  (pair_fire),
    .wdata  ({use_pair, adc_read, delayed_cur, delayed_prev}),
    .rclk   (fclk_free),
    .rrst   (frst),
    .rvalid (pair_valid),
    .rdata  ({pair_use, pair_adc, pair_cur, pair_prev})
  );

  // Pair snapshot
  always_ff @(posedge dclk_free) begin
    if (drst) begin
      snap_armed <= 1'b0;
      snap_valid <= 1'b0;
    end else if (snap_arm) begin
      snap_armed <= 1'b1;
      snap_valid <= 1'b0;
    end else if (snap_armed & pair_fire & settled) begin
      snap_armed <= 1'b0;
      snap_valid <= 1'b1;
    end
  end

  always_ff @(posedge dclk_free) begin
    if (!snap_arm && snap_armed && pair_fire && settled) begin
      snap_adc <= adc_read;
      snap_cur <= delayed_cur;
    end
  end

endmodule
