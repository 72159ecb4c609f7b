// AHB-Lite register slave

module ahb_regs #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hclk_regs,
  input  logic        hrst,
  output logic        hreg_clk_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        drst_hclk,
  output logic        commit_req,
  input  logic        commit_ack,
  output logic        hold_corr_en,
  output logic        hold_cap_en,
  output logic        hold_fit_en,
  output logic [3:0]  hold_block_log,
  output logic [3:0]  hold_mu,
  output logic [8:0]  hold_cap_offset,
  output logic [1:0]  hold_adc_pick,
  output logic [24:0] hold_energy_floor,
  output logic [15:0] hold_step_max,
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic        snap_valid,
  input  logic [13:0] snap_adc,
  input  logic [13:0] snap_cur,
  output logic        table_req,
  input  logic        table_ack,
  input  logic        table_ok,
  input  logic [31:0] table_rdata,
  output logic        table_write,
  output logic        table_bank,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        orst,
  input  logic        cap_run,
  input  logic        cap_stale,
  input  logic        mid_update,
  input  logic        fit_busy,
  input  logic        fit_accum,
  input  logic        realign_toggle,
  input  logic        block_toggle,
  input  logic [7:0]  block_gray
);

  localparam logic [3:0] RegId      = 4'd0;
  localparam logic [3:0] RegCtrl    = 4'd1;
  localparam logic [3:0] RegCapcfg  = 4'd2;
  localparam logic [3:0] RegFloor   = 4'd3;
  localparam logic [3:0] RegStepmax = 4'd4;
  localparam logic [3:0] RegCommit  = 4'd5;
  localparam logic [3:0] RegStatus  = 4'd6;
  localparam logic [3:0] RegEvents  = 4'd7;
  localparam logic [3:0] RegBlocks  = 4'd8;
  localparam logic [3:0] RegSnap    = 4'd9;

  localparam logic [1:0] Idle    = 2'd0;
  localparam logic [1:0] Error   = 2'd1;
  localparam logic [1:0] Start   = 2'd2;
  localparam logic [1:0] Request = 2'd3;

  localparam logic [1:0] OpCommit = 2'd0;
  localparam logic [1:0] OpSnap   = 2'd1;
  localparam logic [1:0] OpTable  = 2'd2;

  // Synchronize status
  // None of these synchronizers is reset by hrst, so that the first transfer after an hclk
  // reset already sees the true state of the other domains.
  logic drst_seen;
  logic orst_seen;
  logic cap_run_seen;
  logic cap_stale_seen;
  logic mid_update_seen;
  logic fit_busy_seen;
  logic fit_accum_seen;
  logic snap_valid_seen;
  logic commit_ack_seen;
  logic snap_ack_seen;
  logic table_ack_seen;
  logic realign_seen;
  logic block_seen;
  logic [7:0] gray_seen;

  assign drst_seen = drst_hclk;

  sync_bit u_orst_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (orst),
    .q   (orst_seen)
  );

  sync_bit u_cap_run_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (cap_run),
    .q   (cap_run_seen)
  );

  sync_bit u_cap_stale_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (cap_stale),
    .q   (cap_stale_seen)
  );

  sync_bit u_mid_update_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (mid_update),
    .q   (mid_update_seen)
  );

  sync_bit u_fit_busy_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (fit_busy),
    .q   (fit_busy_seen)
  );

  sync_bit u_fit_accum_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (fit_accum),
    .q   (fit_accum_seen)
  );

  sync_bit u_snap_valid_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (snap_valid),
    .q   (snap_valid_seen)
  );

  sync_bit u_commit_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (commit_ack),
    .q   (commit_ack_seen)
  );

  sync_bit u_snap_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  sync_bit u_table_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (table_ack),
    .q   (table_ack_seen)
  );

  sync_bit u_realign_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (realign_toggle),
    .q   (realign_seen)
  );

  sync_bit u_block_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (block_toggle),
    .q   (block_seen)
  );

  for (genvar k = 0; k < 8; k++) begin : g_gray
    sync_bit u_gray_sync (
      .clk (hclk),
      .rst (1'b0),
      .d   (block_gray[k]),
      .q   (gray_seen[k])
    );
  end

  // Trail the dclk reset
  // Aborts use the reset one cycle late, so that an acknowledge raised before drst always
  // arrives first. The fitter's events and status stay masked for three more cycles, because
  // the fitter resets its toggle and its state only when fclk restarts after drst.
  logic [2:0] drst_trail;
  logic       drst_late;
  logic       drst_mask;

  always_ff @(posedge hclk) begin
    drst_trail <= {drst_trail[1:0], drst_seen};
  end

  assign drst_late = drst_trail[0];
  assign drst_mask = drst_seen | (|drst_trail);

  // Detect toggles
  // Each toggle is compared one cycle behind its synchronizer, so that a toggle flipped by
  // drst never shows before the reset itself.
  logic [1:0] realign_trail;
  logic [1:0] block_trail;
  logic       realign_event;
  logic       block_event;

  always_ff @(posedge hclk) begin
    realign_trail <= {realign_trail[0], realign_seen};
    block_trail <= {block_trail[0], block_seen};
  end

  assign realign_event = (realign_trail[0] ^ realign_trail[1]) & ~drst_mask;
  assign block_event = (block_trail[0] ^ block_trail[1]) & ~drst_mask;

  // Decode the address phase
  logic       take;
  logic [3:0] index;
  logic       reg_hit;
  logic       legal;
  logic       waited;
  logic [1:0] state;

  assign take = (state == Idle) & hsel & hready & htrans[1] & ~hrst;
  assign index = haddr[5:2];
  assign reg_hit = ~haddr[11] & (haddr[10:6] == 5'd0) & (index <= RegSnap);
  assign legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (haddr[11] | reg_hit);
  assign waited = haddr[11] | (hwrite & ((index == RegCommit) | (index == RegSnap)));

  // Capture the address phase
  logic [3:0] data_index;
  logic [1:0] op;
  logic       op_write;
  logic       op_bank;
  logic [7:0] op_addr;

  always_ff @(posedge hclk) begin
    if (take) begin
      data_index <= index;
      op_write <= hwrite;
      op_bank <= haddr[10];
      op_addr <= haddr[9:2];
      if (haddr[11]) begin
        op <= OpTable;
      end else if (index == RegSnap) begin
        op <= OpSnap;
      end else begin
        op <= OpCommit;
      end
    end
  end

  // Select the waited operation
  logic op_idle;
  logic op_ack;
  logic op_good;

  always_comb begin
    case (op)
      OpCommit: begin
        op_idle = ~commit_req & ~commit_ack_seen;
        op_ack = commit_ack_seen;
        op_good = 1'b1;
      end
      OpSnap: begin
        op_idle = ~snap_req & ~snap_ack_seen;
        op_ack = snap_ack_seen;
        op_good = 1'b1;
      end
      default: begin
        op_idle = ~table_req & ~table_ack_seen;
        op_ack = table_ack_seen;
        op_good = table_ok;
      end
    endcase
  end

  // Run the data phase
  logic        data_write;
  logic        launch;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic [31:0] read_word;
  logic [1:0]  reset_wait;

  assign launch = (state == Start) & ~drst_late & op_idle;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= Idle;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= 32'd0;
      data_write <= 1'b0;
      commit_req <= 1'b0;
      snap_req <= 1'b0;
      table_req <= 1'b0;
    end else begin
      rdata_q <= 32'd0;
      data_write <= 1'b0;
      case (state)
        Idle: begin
          ready_q <= 1'b1;
          resp_q <= 1'b0;
          if (take) begin
            if (!legal) begin
              state <= Error;
              ready_q <= 1'b0;
              resp_q <= 1'b1;
            end else if (waited) begin
              state <= Start;
              ready_q <= 1'b0;
              reset_wait <= 2'd0;
            end else if (hwrite) begin
              data_write <= 1'b1;
            end else begin
              rdata_q <= read_word;
            end
          end
        end
        // Wait out the synchronizer before refusing for a dclk reset, because drst_late
        // still shows a reset that ended up to three cycles ago. After three more cycles it
        // shows drst as it was one cycle into the data phase.
        Start: begin
          if (drst_late && reset_wait == 2'd3) begin
            state <= Error;
            resp_q <= 1'b1;
          end else if (drst_late) begin
            reset_wait <= reset_wait + 2'd1;
          end else if (op_idle) begin
            state <= Request;
            commit_req <= (op == OpCommit);
            snap_req <= (op == OpSnap);
            table_req <= (op == OpTable);
          end
        end
        Request: begin
          if (op_ack) begin
            commit_req <= 1'b0;
            snap_req <= 1'b0;
            table_req <= 1'b0;
            if (op_good) begin
              state <= Idle;
              ready_q <= 1'b1;
              rdata_q <= op_write ? 32'd0 : table_rdata;
            end else begin
              state <= Error;
              resp_q <= 1'b1;
            end
          end else if (drst_late) begin
            commit_req <= 1'b0;
            snap_req <= 1'b0;
            table_req <= 1'b0;
            state <= Error;
            resp_q <= 1'b1;
          end
        end
        default: begin
          state <= Idle;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  // Load the holding registers
  // They have no reset and load only when a request rises, so an hclk reset never changes
  // what the dclk side is taking.
  logic sh_corr_en;
  logic sh_cap_en;
  logic sh_fit_en;
  logic [3:0] sh_block_log;
  logic [3:0] sh_mu;
  logic [8:0] sh_cap_offset;
  logic [1:0] sh_adc_pick;
  logic [24:0] sh_energy_floor;
  logic [15:0] sh_step_max;

  always_ff @(posedge hclk) begin
    if (launch && (op == OpCommit)) begin
      hold_corr_en <= sh_corr_en;
      hold_cap_en <= sh_cap_en;
      hold_fit_en <= sh_fit_en;
      hold_block_log <= sh_block_log;
      hold_mu <= sh_mu;
      hold_cap_offset <= sh_cap_offset;
      hold_adc_pick <= sh_adc_pick;
      hold_energy_floor <= sh_energy_floor;
      hold_step_max <= sh_step_max;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch && (op == OpTable)) begin
      table_write <= op_write;
      table_bank <= op_bank;
      table_addr <= op_addr;
      table_wdata <= hwdata;
    end
  end

  // Write the shadow registers
  // The bank decodes the write itself, because its gate stays open for one edge after hrst is
  // released and would otherwise load hwdata there.
  logic shadow_write;

  assign shadow_write = data_write & (data_index >= RegCtrl) & (data_index <= RegStepmax);
  assign hreg_clk_en = shadow_write;

  always_ff @(posedge hclk_regs) begin
    if (hrst) begin
      sh_corr_en <= 1'b0;
      sh_cap_en <= 1'b0;
      sh_fit_en <= 1'b0;
      sh_block_log <= 4'd0;
      sh_mu <= 4'd0;
      sh_cap_offset <= 9'd16;
      sh_adc_pick <= 2'd0;
      sh_energy_floor <= 25'd0;
      sh_step_max <= 16'd0;
    end else if (shadow_write) begin
      case (data_index)
        RegCtrl: begin
          sh_corr_en <= hwdata[0];
          sh_cap_en <= hwdata[1];
          sh_fit_en <= hwdata[2];
          sh_block_log <= hwdata[7:4];
          sh_mu <= hwdata[11:8];
        end
        RegCapcfg: begin
          sh_cap_offset <= hwdata[8:0];
          sh_adc_pick <= hwdata[17:16];
        end
        RegFloor: begin
          sh_energy_floor <= hwdata[24:0];
        end
        default: begin
          sh_step_max <= hwdata[15:0];
        end
      endcase
    end
  end

  // Update the events
  logic [2:0] events;
  logic [2:0] events_clear;
  logic [2:0] events_set;
  logic [2:0] events_next;

  assign events_clear = (data_write && (data_index == RegEvents)) ? hwdata[2:0] : 3'd0;
  assign events_set = {block_event, drst_seen, realign_event};

  assign events_next = (events & ~events_clear) | events_set;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      events <= 3'b010;
    end else begin
      events <= events_next;
    end
  end

  // Decode the block count
  logic [7:0] blocks;

  for (genvar k = 0; k < 8; k++) begin : g_blocks
    assign blocks[k] = ^gray_seen[7:k];
  end

  // Select the read data
  // The fitter's status and block count are masked during a dclk reset and just after it,
  // because fclk stands still then and the fitter keeps its old state until fclk restarts.
  // The count's reset also changes several Gray bits at once.
  logic [6:0]  status;
  logic [31:0] stored_word;
  logic [31:0] written_word;
  logic        forward;

  assign status[0] = drst_seen;
  assign status[1] = orst_seen;
  assign status[2] = cap_run_seen;
  assign status[3] = cap_stale_seen;
  assign status[4] = mid_update_seen & ~drst_mask;
  assign status[5] = fit_busy_seen & ~drst_mask;
  assign status[6] = fit_accum_seen & ~drst_mask;

  always_comb begin
    case (index)
      RegId: stored_word = {8'h5A, 8'h44, 8'(LANES), 8'h01};
      RegCtrl: stored_word = {20'd0, sh_mu, sh_block_log, 1'b0, sh_fit_en, sh_cap_en, sh_corr_en};
      RegCapcfg: stored_word = {14'd0, sh_adc_pick, 7'd0, sh_cap_offset};
      RegFloor: stored_word = {7'd0, sh_energy_floor};
      RegStepmax: stored_word = {16'd0, sh_step_max};
      RegStatus: stored_word = {25'd0, status};
      RegEvents: stored_word = {29'd0, events_next};
      RegBlocks: stored_word = {24'd0, blocks & {8{~drst_mask}}};
      RegSnap: stored_word = snap_valid_seen ? {1'b1, 3'd0, snap_cur, snap_adc} : 32'd0;
      default: stored_word = 32'd0;
    endcase
  end

  // Forward a shadow write that ends in this cycle
  // A read whose address phase meets the data phase of a write to the same shadow register
  // returns the written value, because the register only loads at the end of the cycle.
  always_comb begin
    case (index)
      RegCtrl: written_word = hwdata & 32'h0000_0FF7;
      RegCapcfg: written_word = hwdata & 32'h0003_01FF;
      RegFloor: written_word = hwdata & 32'h01FF_FFFF;
      default: written_word = hwdata & 32'h0000_FFFF;
    endcase
  end

  assign forward = shadow_write & (data_index == index);
  assign read_word = forward ? written_word : stored_word;

  assign hreadyout = ready_q;
  assign hresp = resp_q;
  assign hrdata = rdata_q;

endmodule
