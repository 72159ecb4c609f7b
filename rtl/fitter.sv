// Block least-squares fitter

module fitter (
  input  logic        clk,
  input  logic        rst,
  input  logic        fit_en,
  input  logic [3:0]  block_log,
  input  logic [3:0]  mu,
  input  logic [24:0] energy_floor,
  input  logic [15:0] step_max,
  input  logic        hold,
  input  logic        pair_valid,
  input  logic [13:0] pair_prev,
  input  logic [13:0] pair_cur,
  input  logic [13:0] pair_adc,
  input  logic        pair_use,
  output logic        ap_req,
  output logic        ap_write,
  output logic        ap_bank,
  output logic [7:0]  ap_addr,
  output logic [31:0] ap_wdata,
  input  logic        ap_done,
  input  logic        ap_ok,
  input  logic [31:0] ap_rdata,
  output logic        busy,
  output logic        accum,
  output logic        mid_update,
  output logic        block_toggle,
  output logic [7:0]  block_gray
);

  // State bits drive the status outputs directly, because those pass to hclk through
  // synchronizers and must not glitch.
  localparam logic [3:0] Idle  = 4'b0000;
  localparam logic [3:0] Clear = 4'b0001;
  localparam logic [3:0] Accum = 4'b0011;
  localparam logic [3:0] Solve = 4'b0101;
  localparam logic [3:0] Apply = 4'b1001;

  localparam logic [1:0] SolveRead   = 2'd0;
  localparam logic [1:0] SolveLoad   = 2'd1;
  localparam logic [1:0] SolveDivide = 2'd2;

  localparam logic [1:0] ApplySteps = 2'd0;
  localparam logic [1:0] ApplyLoad  = 2'd1;
  localparam logic [1:0] ApplyRead  = 2'd2;
  localparam logic [1:0] ApplyWrite = 2'd3;

  logic [3:0]  state;
  logic [1:0]  phase;
  logic [15:0] count;

  logic        ram_ren [4];
  logic [6:0]  ram_raddr [4];
  logic [63:0] ram_rdata [4];
  logic        ram_wen [4];
  logic [6:0]  ram_waddr [4];
  logic [63:0] ram_wdata [4];

  assign busy = state[0];
  assign accum = state[1];
  assign mid_update = state[3];

  // Accumulate pipeline
  logic        take;
  logic        run;
  logic        drained;
  logic [17:0] prev_scaled;
  logic [18:0] cur_scaled;
  logic [14:0] error_raw;
  logic [13:0] error_clipped;

  logic        index_valid;
  logic [3:0]  index_row;
  logic [4:0]  index_column;
  logic [9:0]  index_fr;
  logic [9:0]  index_fc;
  logic [13:0] index_error;

  logic        weight_valid;
  logic [19:0] weight_product;
  logic [3:0]  weight_row;
  logic [4:0]  weight_column;
  logic [9:0]  weight_fr;
  logic [9:0]  weight_fc;
  logic [13:0] weight_error;
  logic [20:0] weight_full [4];
  logic [8:0]  weight_corner [4];

  logic        corner_valid;
  logic [8:0]  corner_weight [4];
  logic [6:0]  corner_address [4];
  logic [13:0] corner_error;

  logic [17:0] energy_product [4];

  logic        update_valid;
  logic [22:0] update_error [4];
  logic [8:0]  update_energy [4];
  logic [6:0]  update_address [4];
  logic        update_forward [4];
  logic [63:0] update_base [4];
  logic [63:0] update_sum [4];
  logic [63:0] last_sum [4];

  assign take = pair_valid & pair_use & fit_en & (state == Accum);
  assign run = fit_en & (state == Accum | state == Solve);
  assign drained = ~(index_valid | weight_valid | corner_valid | update_valid);

  // Index the pair as the lanes do
  assign prev_scaled = {pair_prev, 4'b0} - {4'b0, pair_prev};
  assign cur_scaled = {pair_cur, 5'b0} - {5'b0, pair_cur};
  assign error_raw = {1'b0, pair_adc} - {1'b0, pair_cur};

  // Clip the error to 8191
  always_comb begin
    if ($signed(error_raw) > 15'sd8191) begin
      error_clipped = 14'd8191;
    end else if ($signed(error_raw) < -15'sd8191) begin
      error_clipped = -14'sd8191;
    end else begin
      error_clipped = error_raw[13:0];
    end
  end

  always_ff @(posedge clk) begin
    index_row <= prev_scaled[17:14];
    index_fr <= prev_scaled[13:4];
    index_column <= cur_scaled[18:14];
    index_fc <= cur_scaled[13:4];
    index_error <= error_clipped;
  end

  // Multiply the fractions
  always_ff @(posedge clk) begin
    weight_product <= index_fr * index_fc;
    weight_row <= index_row;
    weight_column <= index_column;
    weight_fr <= index_fr;
    weight_fc <= index_fc;
    weight_error <= index_error;
  end

  // Form the corner weights, indexed by row offset and column offset
  assign weight_full[3] = {1'b0, weight_product};
  assign weight_full[2] = {1'b0, weight_fr, 10'b0} - {1'b0, weight_product};
  assign weight_full[1] = {1'b0, weight_fc, 10'b0} - {1'b0, weight_product};
  assign weight_full[0] = 21'h100000 - {1'b0, weight_fr, 10'b0} - {1'b0, weight_fc, 10'b0} + {1'b0, weight_product};

  always_comb begin
    for (int corner = 0; corner < 4; corner++) begin
      weight_corner[corner] = weight_full[corner][20] ? 9'd511 : weight_full[corner][19:11];
    end
  end

  // Route each corner to the macro of its parity
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      corner_weight[macro] <= weight_corner[2'(macro) ^ {weight_row[0], weight_column[0]}];
      corner_address[macro] <= {weight_row[3:1] + {2'd0, weight_row[0] & ~macro[1]},
                                weight_column[4:1] + {3'd0, weight_column[0] & ~macro[0]}};
    end
    corner_error <= weight_error;
  end

  // Weigh the error and the energy
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      energy_product[macro] = corner_weight[macro] * corner_weight[macro];
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      update_error[macro] <= $signed({14'd0, corner_weight[macro]}) * $signed({{9{corner_error[13]}}, corner_error});
      update_energy[macro] <= energy_product[macro][17:9];
      update_address[macro] <= corner_address[macro];
    end
  end

  // Add to the stored word, or to the sum written on the previous edge, which the
  // macro does not return to a read on that same edge
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      update_base[macro] = update_forward[macro] ? last_sum[macro] : ram_rdata[macro];
      update_sum[macro][38:0] = update_base[macro][38:0] + {{16{update_error[macro][22]}}, update_error[macro]};
      update_sum[macro][63:39] = update_base[macro][63:39] + 25'(update_energy[macro]);
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      last_sum[macro] <= update_sum[macro];
    end
  end

  // Advance the pipeline valids
  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
      weight_valid <= 1'b0;
      corner_valid <= 1'b0;
      update_valid <= 1'b0;
      for (int macro = 0; macro < 4; macro++) begin
        update_forward[macro] <= 1'b0;
      end
    end else begin
      index_valid <= take;
      weight_valid <= index_valid & run;
      corner_valid <= weight_valid & run;
      update_valid <= corner_valid & run;
      for (int macro = 0; macro < 4; macro++) begin
        update_forward[macro] <= corner_valid & update_valid & (corner_address[macro] == update_address[macro]);
      end
    end
  end

  // Block length
  logic [3:0]  block_limit;
  logic [15:0] block_mask;
  logic        block_last;

  assign block_limit = block_log[3] ? 4'd8 : block_log;

  always_comb begin
    block_mask[7:0] = 8'hFF;
    for (int bit_index = 8; bit_index < 16; bit_index++) begin
      block_mask[bit_index] = block_limit > 4'(bit_index - 8);
    end
  end

  assign block_last = &(count | ~block_mask);

  // Solve
  logic [63:0] solve_word;
  logic [38:0] solve_error;
  logic [24:0] solve_energy;
  logic        solve_skip;
  logic        solve_start;
  logic        solve_write;
  logic        negative_error;
  logic        divider_busy;
  logic [14:0] divider_quotient;
  logic        divider_overflow;
  logic        divider_inexact;
  logic [14:0] step_limit;
  logic [15:0] step_magnitude;
  logic [14:0] step_clamped;
  logic [15:0] step;
  logic [15:0] solve_value;

  assign solve_word = ram_rdata[count[8:7]];
  assign solve_error = solve_word[38:0];
  assign solve_energy = solve_word[63:39];
  assign solve_skip = solve_energy == 25'd0 || solve_energy < energy_floor;

  // Start the divider on every word read, because the skip decision would otherwise
  // sit in front of the load of every divider register
  assign solve_start = state == Solve && phase == SolveLoad;
  assign solve_write = state == Solve && (phase == SolveLoad && solve_skip || phase == SolveDivide && !divider_busy);

  always_ff @(posedge clk) begin
    if (solve_start) begin
      negative_error <= solve_error[38];
    end
  end

  step_divider u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (solve_start),
    .numerator   (solve_error[38] ? -solve_error : solve_error),
    .denominator (solve_energy),
    .shift       (5'(mu) + 5'd2),
    .busy        (divider_busy),
    .quotient    (divider_quotient),
    .overflow    (divider_overflow),
    .inexact     (divider_inexact)
  );

  // Round a decreasing step toward minus infinity, then clamp
  assign step_limit = step_max[15] ? 15'h7FFF : step_max[14:0];
  assign step_magnitude = {1'b0, divider_quotient} + {15'd0, ~negative_error & divider_inexact};

  always_comb begin
    if (divider_overflow || step_magnitude > {1'b0, step_limit}) begin
      step_clamped = step_limit;
    end else begin
      step_clamped = step_magnitude[14:0];
    end
  end

  assign step = negative_error ? {1'b0, step_clamped} : -{1'b0, step_clamped};
  assign solve_value = state == Solve && phase == SolveDivide ? step : 16'd0;

  // Apply
  logic [4:0]  apply_column;
  logic [15:0] step_low;
  logic [15:0] step_high;
  logic [16:0] word_low;
  logic [16:0] word_high;
  logic [31:0] word_new;

  assign apply_column = count[4:0];
  assign step_low = ram_rdata[{count[8], apply_column[0]}][15:0];
  assign step_high = apply_column == 5'd31 ? 16'd0 : ram_rdata[{count[8], ~apply_column[0]}][15:0];

  assign word_low = {ap_rdata[15], ap_rdata[15:0]} + {ap_wdata[15], ap_wdata[15:0]};
  assign word_high = {ap_rdata[31], ap_rdata[31:16]} + {ap_wdata[31], ap_wdata[31:16]};

  // Saturate each node to 16 bits
  always_comb begin
    if (word_low[16] != word_low[15]) begin
      word_new[15:0] = word_low[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      word_new[15:0] = word_low[15:0];
    end
    if (word_high[16] != word_high[15]) begin
      word_new[31:16] = word_high[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      word_new[31:16] = word_high[15:0];
    end
  end

  // Hold the steps, then the new word, for the table bus
  always_ff @(posedge clk) begin
    if (state == Apply && phase == ApplyLoad) begin
      ap_wdata <= {step_high, step_low};
    end else if (state == Apply && phase == ApplyRead && ap_done && ap_ok) begin
      ap_wdata <= word_new;
    end
  end

  assign ap_write = phase[0];
  assign ap_bank = count[8];
  assign ap_addr = count[7:0];

  // Request in the read and write phases, and drop the request for one cycle after every
  // answer
  // The request does not wait for hold, because the table bus decides each access by the
  // word in the input register, and hold seen on fclk misses holds between fclk edges.
  always_ff @(posedge clk) begin
    if (rst || ap_done) begin
      ap_req <= 1'b0;
    end else if (state == Apply && phase[1]) begin
      ap_req <= 1'b1;
    end
  end

  // Count applied blocks in Gray code
  logic [7:0] blocks_binary;
  logic [7:0] blocks_next;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      blocks_binary[bit_index] = ^(block_gray >> bit_index);
    end
  end

  assign blocks_next = blocks_binary + 8'd1;

  // Sequence the block
  logic apply_last;

  assign apply_last = state == Apply && phase == ApplyWrite && ap_done && ap_ok && count[8:0] == 9'h1FF;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_toggle <= 1'b0;
      block_gray <= 8'd0;
    end else if (apply_last) begin
      block_toggle <= ~block_toggle;
      block_gray <= blocks_next ^ (blocks_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
      phase <= 2'd0;
      count <= 16'd0;
    end else begin
      case (state)
        Idle: begin
          if (fit_en) begin
            state <= Clear;
            count <= 16'd0;
          end
        end

        Clear: begin
          if (!fit_en) begin
            state <= Idle;
          end else if (count[6:0] == 7'h7F) begin
            state <= Accum;
            count <= 16'd0;
          end else begin
            count <= count + 16'd1;
          end
        end

        Accum: begin
          if (!fit_en) begin
            state <= Idle;
          end else if (take && block_last) begin
            state <= Solve;
            phase <= SolveRead;
            count <= 16'd0;
          end else if (take) begin
            count <= count + 16'd1;
          end
        end

        Solve: begin
          if (!fit_en) begin
            state <= Idle;
          end else if (solve_write && count[8:0] == 9'h1FF) begin
            state <= Apply;
            phase <= ApplySteps;
            count <= 16'd0;
          end else if (solve_write) begin
            phase <= SolveRead;
            count <= count + 16'd1;
          end else if (phase == SolveRead && drained) begin
            phase <= SolveLoad;
          end else if (solve_start) begin
            phase <= SolveDivide;
          end
        end

        Apply: begin
          if (apply_last) begin
            state <= fit_en ? Clear : Idle;
            count <= 16'd0;
          end else if (phase == ApplyWrite && ap_done && ap_ok) begin
            phase <= ApplySteps;
            count <= count + 16'd1;
          end else if (phase == ApplyRead && ap_done && ap_ok) begin
            phase <= ApplyWrite;
          end else if (phase == ApplySteps || phase == ApplyLoad) begin
            phase <= phase + 2'd1;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Share the macro ports
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      ram_ren[macro] = corner_valid
                     || (state == Solve && phase == SolveRead && drained && count[8:7] == 2'(macro))
                     || (state == Apply && phase == ApplySteps && count[8] == macro[1]);
      ram_raddr[macro] = corner_valid ? corner_address[macro]
                       : state == Apply ? {count[7:5], count[4:1] + {3'd0, count[0] & ~macro[0]}}
                       : count[6:0];
      ram_wen[macro] = update_valid
                     || state == Clear
                     || (solve_write && count[8:7] == 2'(macro));
      ram_waddr[macro] = update_valid ? update_address[macro] : count[6:0];
      ram_wdata[macro] = update_valid ? update_sum[macro] : {{48{solve_value[15]}}, solve_value};
    end
  end

  acc_ram u_acc_0 (
    .clk   (clk),
    .ren   (ram_ren[0]),
    .raddr (ram_raddr[0]),
    .rdata (ram_rdata[0]),
    .wen   (ram_wen[0]),
    .waddr (ram_waddr[0]),
    .wdata (ram_wdata[0])
  );

  acc_ram u_acc_1 (
    .clk   (clk),
    .ren   (ram_ren[1]),
    .raddr (ram_raddr[1]),
    .rdata (ram_rdata[1]),
    .wen   (ram_wen[1]),
    .waddr (ram_waddr[1]),
    .wdata (ram_wdata[1])
  );

  acc_ram u_acc_2 (
    .clk   (clk),
    .ren   (ram_ren[2]),
    .raddr (ram_raddr[2]),
    .rdata (ram_rdata[2]),
    .wen   (ram_wen[2]),
    .waddr (ram_waddr[2]),
    .wdata (ram_wdata[2])
  );

  acc_ram u_acc_3 (
    .clk   (clk),
    .ren   (ram_ren[3]),
    .raddr (ram_raddr[3]),
    .rdata (ram_rdata[3]),
    .wen   (ram_wen[3]),
    .waddr (ram_waddr[3]),
    .wdata (ram_wdata[3])
  );

endmodule
