// Table bus

module commit_bus (
  input  logic        clk,
  input  logic        rst,
  input  logic        frst,
  input  logic        fclk_phase,
  input  logic        mid_update,
  input  logic        s0_rd,
  input  logic        table_req,
  output logic        table_ack,
  output logic        table_ok,
  output logic [31:0] table_rdata,
  input  logic        table_write,
  input  logic        table_bank,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  input  logic        ap_req,
  input  logic        ap_write,
  input  logic        ap_bank,
  input  logic [7:0]  ap_addr,
  input  logic [31:0] ap_wdata,
  output logic        ap_done,
  output logic        ap_ok,
  output logic [31:0] ap_rdata,
  output logic        bus_valid,
  output logic        bus_write,
  output logic        bus_bank,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] rd_even,
  input  logic [31:0] rd_odd,
  output logic        bus_busy
);

  localparam logic [1:0] Idle   = 2'd0;
  localparam logic [1:0] Flight = 2'd1;
  localparam logic [1:0] Settle = 2'd2;
  localparam logic [1:0] Reply  = 2'd3;

  logic [1:0]  state;
  logic [2:0]  age;
  logic        from_apply;
  logic        op_ok;
  logic [31:0] op_word;

  // Requests
  // The apply engine is ignored until frst is released, because the fitter keeps its old
  // outputs until the restarted fclk resets it. It also waits while an AHB answer is up,
  // because the answer shares the read data register.
  logic table_seen;
  logic table_pending;
  logic table_busy;
  logic apply_go;
  logic table_go;
  logic table_refuse;
  logic issue;

  sync_bit u_table_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (table_req),
    .q   (table_seen)
  );

  assign table_pending = table_seen & ~table_ack;
  assign table_busy = (state != Idle) & ~from_apply;
  assign apply_go = ap_req & ~frst & ~table_ack;
  assign table_go = table_pending & ~mid_update & ~apply_go;
  assign table_refuse = table_pending & mid_update & ~table_busy;
  assign issue = (state == Idle) & (apply_go | table_go);

  // Launch a refused apply access again
  // An apply access that the word in S0 refuses is launched again in the next cycle, so that
  // it takes the first word that reads no bank, whatever the pattern of holds.
  logic relaunch;

  assign relaunch = (state == Flight) & from_apply & (age == 3'd0) & s0_rd & ~frst;

  // Launch one operation
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= issue | relaunch;
    end
  end

  // The fields hold until the next launch, so they also describe the operation in flight.
  always_ff @(posedge clk) begin
    if (issue) begin
      bus_write <= apply_go ? ap_write : table_write;
      bus_bank <= apply_go ? ap_bank : table_bank;
      bus_addr <= apply_go ? ap_addr : table_addr;
      bus_wdata <= apply_go ? ap_wdata : table_wdata;
    end
  end

  // Follow the operation through the lanes
  // The word that enters S0 with the launch decides whether the lanes take the operation.
  // Lane 0's banks return a read five cycles after launch. An apply answer is raised and
  // dropped on fclk edges only, so the fitter sees it at exactly one edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
      age <= 3'd0;
      from_apply <= 1'b0;
      ap_done <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (issue) begin
            state <= Flight;
            age <= 3'd0;
            from_apply <= apply_go;
          end
        end
        Flight: begin
          if (!relaunch) begin
            age <= age + 3'd1;
          end
          if (age == 3'd4) begin
            state <= from_apply ? Settle : Idle;
          end
        end
        Settle: begin
          if (fclk_phase) begin
            state <= Reply;
            ap_done <= 1'b1;
          end
        end
        default: begin
          if (fclk_phase) begin
            state <= Idle;
            ap_done <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == Flight) && (age == 3'd0)) begin
      op_ok <= ~s0_rd;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == Flight) && (age == 3'd4)) begin
      op_word <= bus_bank ? rd_odd : rd_even;
    end
  end

  assign ap_ok = op_ok;
  assign ap_rdata = op_word;
  assign table_rdata = op_word;
  assign bus_busy = (state == Flight);

  // Answer the AHB side
  // A write is answered in the cycle after its decision and a good read with its data. The
  // answer has no reset, because a write that has reached the lanes is carried out even if
  // drst follows, and its OKAY must still arrive.
  logic table_early;
  logic table_late;
  logic table_answer;

  assign table_early = (state == Flight) & ~from_apply & (age == 3'd0) & (bus_write | s0_rd);
  assign table_late = (state == Flight) & ~from_apply & (age == 3'd4) & ~bus_write & op_ok;
  assign table_answer = table_early | table_late | table_refuse;

  always_ff @(posedge clk) begin
    if (table_answer) begin
      table_ok <= table_late | (table_early & ~s0_rd);
    end
  end

  always_ff @(posedge clk) begin
    table_ack <= table_seen & (table_ack | table_answer);
  end

endmodule
