// Zeolite-DPD top-level testbench

module dpd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dpd_model_pkg::*;

  dpd_tb_if bus();

  // The only slave on the bus
  assign bus.hready = bus.hreadyout;

  // Pass the driven inputs through nonblocking copies
  // In netlist simulation, logic that reads only inputs written through the virtual interface was
  // seen to keep its time-zero value (Verilator 5.046). A copy made by a process of this module is
  // followed correctly. Clocks stay direct, and the inputs change away from clock edges.
  logic drst_n_pin;
  logic [127:0] wave_data_pin;
  logic wave_valid_pin;
  logic wave_hold_pin;
  logic orst_n_pin;
  logic [55:0] adc_data_pin;
  logic adc_valid_pin;
  logic hresetn_pin;
  logic hsel_pin;
  logic [11:0] haddr_pin;
  logic [1:0] htrans_pin;
  logic hwrite_pin;
  logic [2:0] hsize_pin;
  logic [2:0] hburst_pin;
  logic [3:0] hprot_pin;
  logic [31:0] hwdata_pin;
  logic scan_mode_pin;
  logic scan_en_pin;
  logic [15:0] scan_in_pin;

  always begin
    drst_n_pin <= bus.drst_n;
    @(bus.drst_n);
  end

  always begin
    wave_data_pin <= bus.wave_data;
    @(bus.wave_data);
  end

  always begin
    wave_valid_pin <= bus.wave_valid;
    @(bus.wave_valid);
  end

  always begin
    wave_hold_pin <= bus.wave_hold;
    @(bus.wave_hold);
  end

  always begin
    orst_n_pin <= bus.orst_n;
    @(bus.orst_n);
  end

  always begin
    adc_data_pin <= bus.adc_data;
    @(bus.adc_data);
  end

  always begin
    adc_valid_pin <= bus.adc_valid;
    @(bus.adc_valid);
  end

  always begin
    hresetn_pin <= bus.hresetn;
    @(bus.hresetn);
  end

  always begin
    hsel_pin <= bus.hsel;
    @(bus.hsel);
  end

  always begin
    haddr_pin <= bus.haddr;
    @(bus.haddr);
  end

  always begin
    htrans_pin <= bus.htrans;
    @(bus.htrans);
  end

  always begin
    hwrite_pin <= bus.hwrite;
    @(bus.hwrite);
  end

  always begin
    hsize_pin <= bus.hsize;
    @(bus.hsize);
  end

  always begin
    hburst_pin <= bus.hburst;
    @(bus.hburst);
  end

  always begin
    hprot_pin <= bus.hprot;
    @(bus.hprot);
  end

  always begin
    hwdata_pin <= bus.hwdata;
    @(bus.hwdata);
  end

  always begin
    scan_mode_pin <= bus.scan_mode;
    @(bus.scan_mode);
  end

  always begin
    scan_en_pin <= bus.scan_en;
    @(bus.scan_en);
  end

  always begin
    scan_in_pin <= bus.scan_in;
    @(bus.scan_in);
  end

  dpd dut (
    .dclk(bus.dclk),
    .drst_n(drst_n_pin),
    .wave_data(wave_data_pin),
    .wave_valid(wave_valid_pin),
    .wave_hold(wave_hold_pin),
    .dac_data(bus.dac_data),
    .dac_valid(bus.dac_valid),
    .oclk(bus.oclk),
    .orst_n(orst_n_pin),
    .adc_data(adc_data_pin),
    .adc_valid(adc_valid_pin),
    .hclk(bus.hclk),
    .hresetn(hresetn_pin),
    .hsel(hsel_pin),
    .haddr(haddr_pin),
    .htrans(htrans_pin),
    .hwrite(hwrite_pin),
    .hsize(hsize_pin),
    .hburst(hburst_pin),
    .hprot(hprot_pin),
    .hwdata(hwdata_pin),
    .hready(bus.hready),
    .hrdata(bus.hrdata),
    .hreadyout(bus.hreadyout),
    .hresp(bus.hresp),
    .sclk(bus.sclk),
    .scan_mode(scan_mode_pin),
    .scan_en(scan_en_pin),
    .scan_in(scan_in_pin),
    .scan_out(bus.scan_out)
  );

  // Loops here use no break or continue, and no variable set in a branch is followed there by a
  // method call, because Verilator 5.046 drops such assignments when it optimizes class methods.
  class dpd_bench;
    virtual dpd_tb_if vif;

    function new(virtual dpd_tb_if vif);
      this.vif = vif;
    endfunction

    // Register map
    localparam bit [11:0] ID_ADDRESS = 12'h000;
    localparam bit [11:0] CTRL_ADDRESS = 12'h004;
    localparam bit [11:0] CAPCFG_ADDRESS = 12'h008;
    localparam bit [11:0] FLOOR_ADDRESS = 12'h00C;
    localparam bit [11:0] STEPMAX_ADDRESS = 12'h010;
    localparam bit [11:0] COMMIT_ADDRESS = 12'h014;
    localparam bit [11:0] STATUS_ADDRESS = 12'h018;
    localparam bit [11:0] EVENTS_ADDRESS = 12'h01C;
    localparam bit [11:0] BLOCKS_ADDRESS = 12'h020;
    localparam bit [11:0] SNAP_ADDRESS = 12'h024;
    localparam bit [11:0] TABLE_ADDRESS = 12'h800;

    localparam int CORR_EN = 0;
    localparam int CAP_EN = 1;
    localparam int FIT_EN = 2;

    localparam int DCLK_RESET = 0;
    localparam int OCLK_RESET = 1;
    localparam int CAP_RUN = 2;
    localparam int CAP_STALE = 3;
    localparam int TBL_MID_UPDATE = 4;
    localparam int FIT_BUSY = 5;
    localparam int FIT_ACCUM = 6;

    localparam int CAP_REALIGNED = 0;
    localparam int DRST_SEEN = 1;
    localparam int BLOCK_DONE = 2;

    // Timing of the bench
    localparam int LATENCY = 11;
    localparam int TRANSFER_LIMIT = 24;
    localparam int DRST_MIN_CYCLES = 64;
    localparam int ORST_MIN_CYCLES = 16;
    localparam int HRST_MIN_CYCLES = 16;
    localparam longint HCLK_HALF_PS = 1250;
    localparam longint HCLK_START_PS = 1414;
    localparam longint ADC_LAG = 64;
    // Keep more history than a block, its solve (up to 32 us) and its apply take together
    localparam int HISTORY = 1048576;
    localparam int SLOTS = 65536;

    // Run state
    string test_name = "workload";
    bit finished = 1'b0;
    int lanes = 8;
    longint samples_checked = 0;
    int latency_min = 1000;
    int latency_max = 0;

    function void note(string message);
      if (!finished) $display("[%0d ns] %s: %s", $time, test_name, message);
    endfunction

    function void fail(string message);
      if (finished) return;
      finished = 1'b1;
      $display("[%0d ns] %s: %s", $time, test_name, message);
      $display("BENCH FAIL %s: %s", test_name, message);
      $finish;
    endfunction

    function void pass();
      if (finished) return;
      if (samples_checked > 0) begin
        note($sformatf("%0d words checked, latency %0d to %0d cycles", samples_checked, latency_min,
                       latency_max));
        $display("FIGURE latency_cycles %0d", latency_max);
      end
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    endfunction

    // Random streams
    bit [63:0] random_state [4];

    function bit [31:0] random_word(int stream);
      bit [63:0] mixed;
      random_state[stream] = random_state[stream] + 64'h9E3779B97F4A7C15;
      mixed = random_state[stream];
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[31:0];
    endfunction

    function int random_range(int stream, int low, int high);
      return low + int'(random_word(stream) % (high - low + 1));
    endfunction

    function bit chance(int stream, int percent);
      return int'(random_word(stream) % 100) < percent;
    endfunction

    // Clocks
    longint dclk_half_ps = 338;
    longint oclk_high_ps = 845;
    longint oclk_low_ps = 845;
    longint oclk_start_ps = 250;
    longint oclk_shift_ps = 0;
    bit oclk_run = 1'b1;
    longint oclk_slot = 0;
    longint dcycle = 0;

    task run_dclk();
      forever begin
        #(dclk_half_ps * 1ps);
        vif.dclk = ~vif.dclk;
      end
    endtask

    task run_hclk();
      #(HCLK_START_PS * 1ps);
      forever begin
        vif.hclk = 1'b1;
        #(HCLK_HALF_PS * 1ps);
        vif.hclk = 1'b0;
        #(HCLK_HALF_PS * 1ps);
      end
    endtask

    // A stopped oclk keeps its slots, so the ADC sample grid stays fixed.
    task run_oclk();
      #(oclk_start_ps * 1ps);
      forever begin
        if (oclk_run) vif.oclk = 1'b1;
        #(oclk_high_ps * 1ps);
        vif.oclk = 1'b0;
        drive_adc();
        oclk_slot++;
        #((oclk_low_ps + oclk_shift_ps) * 1ps);
        oclk_shift_ps = 0;
      end
    endtask

    task wait_dclk(int cycles);
      repeat (cycles) @(posedge vif.dclk);
    endtask

    task wait_hclk(int cycles);
      repeat (cycles) @(posedge vif.hclk);
    endtask

    task wait_oclk_slots(int slots);
      longint target;
      target = oclk_slot + slots;
      while (oclk_slot < target) @(posedge vif.dclk);
    endtask

    // Reset tracking: a domain leaves reset on the second edge after its pin rises
    int drst_edges = 0;
    bit dclk_in_reset = 1'b1;
    longint release_cycle = 0;
    longint first_word_cycle = -1;
    bit first_word_out = 1'b0;
    int hrst_edges = 0;
    bit hclk_in_reset = 1'b1;
    int orst_edges = 0;
    bit oclk_in_reset = 1'b1;
    bit outputs_checked = 1'b0;

    // Waveform stimulus
    typedef enum int {
      WAVE_IDLE,
      WAVE_RANDOM,
      WAVE_IDENT,
      WAVE_CONSTANT,
      WAVE_REGION,
      WAVE_DIRECT
    } wave_mode_t;

    typedef struct {
      bit [127:0] data;
      bit valid;
      bit hold;
      bit checked;
      bit [127:0] expected;
    } direct_word_t;

    wave_mode_t wave_mode = WAVE_IDLE;
    int valid_percent = 100;
    int hold_toggle_percent = 0;
    bit hold_level = 1'b0;
    int hold_period = 0;
    int hold_cycles = 0;
    longint hold_origin = 0;
    bit quiet_idle = 1'b0;
    int region_min = 0;
    int region_max = 16383;
    bit [13:0] constant_code = '0;
    direct_word_t direct_words [$];
    direct_word_t direct_pending;
    direct_word_t idle_word = '{data: '0, valid: 1'b0, hold: 1'b1, checked: 1'b0, expected: '0};

    // Pseudo-random permutation of 14-bit codes, so that every code names its sample
    function bit [13:0] ident_code(longint sample);
      bit [13:0] x;
      x = 14'(sample);
      x = 14'(x * 14'd7919);
      x = x ^ (x >> 7);
      x = 14'(x * 14'd5237);
      x = x ^ (x >> 5);
      x = 14'(x * 14'd9001);
      x = x ^ (x >> 8);
      return x;
    endfunction

    function void drive_wave();
      bit [127:0] data;
      bit valid;
      bit [13:0] code;
      bit [1:0] markers;
      bit [31:0] filler;
      direct_word_t item;
      valid = chance(1, valid_percent);
      item.checked = 1'b0;
      case (wave_mode)
        WAVE_RANDOM, WAVE_IDENT, WAVE_REGION: begin
          for (int lane = 0; lane < 8; lane++) begin
            if (wave_mode == WAVE_IDENT) code = ident_code(8 * dcycle + lane);
            else if (wave_mode == WAVE_REGION) code = 14'(random_range(1, region_min, region_max));
            else code = 14'(random_word(1));
            markers = 2'(random_word(1));
            data[16 * lane +: 16] = {markers, code};
          end
        end
        WAVE_CONSTANT: begin
          data = {8{2'b00, constant_code}};
          valid = 1'b1;
        end
        WAVE_DIRECT: begin
          item = direct_words.size() > 0 ? direct_words.pop_front() : idle_word;
          data = item.data;
          valid = item.valid;
          hold_level = item.hold;
        end
        default: begin
          data = '0;
          valid = 1'b0;
        end
      endcase
      if (!valid && wave_mode != WAVE_DIRECT && !quiet_idle) begin
        for (int part = 0; part < 4; part++) begin
          filler = random_word(1);
          data[32 * part +: 32] = filler;
        end
      end
      if (!valid && quiet_idle) data = '0;
      if (hold_toggle_percent > 0 && chance(1, hold_toggle_percent)) hold_level = !hold_level;
      if (hold_period > 0 && dcycle >= hold_origin) hold_level = (dcycle - hold_origin) % hold_period < hold_cycles;
      vif.wave_data = data;
      vif.wave_valid = valid;
      vif.wave_hold = hold_level;
      direct_pending = item;
    endfunction

    // Expected words in flight
    typedef struct {
      longint cycle;
      bit [127:0] expected;
      bit [127:0] alternate;
      bit ambiguous;
      int window;
      bit reverse;
      bit direct;
      bit [127:0] direct_expected;
    } expectation_t;

    expectation_t in_flight [$];
    dpd_table table_model;
    bit [13:0] last_code = '0;

    // Configuration as the bench knows it
    bit [31:0] shadow_ctrl = '0;
    bit [31:0] shadow_capcfg = 32'd16;
    bit [31:0] shadow_floor = '0;
    bit [31:0] shadow_stepmax = '0;
    bit [31:0] active_ctrl = '0;
    bit [31:0] active_capcfg = 32'd16;
    bit [31:0] active_floor = '0;
    bit [31:0] active_stepmax = '0;
    bit active_corr = 1'b0;
    bit corr_window = 1'b0;
    bit corr_next = 1'b0;
    bit corr_reverse = 1'b0;
    int commit_windows = 0;
    int switched_window = -1;

    // Per-sample history: intended code, corrected flag (2 while unknown), emitted code
    bit [13:0] intended [HISTORY];
    bit [1:0] corrected [HISTORY];
    bit [13:0] emitted [HISTORY];
    longint emitted_high = -1;
    longint valid_words_out = 0;

    function int history_index(longint sample);
      return int'(sample & (HISTORY - 1));
    endfunction

    function void flush_pipeline();
      in_flight.delete();
      last_code = '0;
      active_corr = 1'b0;
      corr_window = 1'b0;
      active_ctrl = '0;
      active_capcfg = 32'd16;
      active_floor = '0;
      active_stepmax = '0;
    endfunction

    function void accept_word();
      expectation_t entry;
      bit [1:0] flag;
      longint sample;
      flag = (vif.wave_valid && !vif.wave_hold && active_corr) ? 2'd1 : 2'd0;
      if (vif.wave_valid && !vif.wave_hold && corr_window && corr_next != active_corr) flag = 2'd2;
      for (int lane = 0; lane < 8; lane++) begin
        sample = 8 * dcycle + lane;
        intended[history_index(sample)] = vif.wave_data[16 * lane +: 14];
        corrected[history_index(sample)] = (lane < lanes) ? flag : 2'd0;
      end
      if (!vif.wave_valid) return;
      entry.cycle = dcycle;
      entry.expected = dac_word(table_model, vif.wave_data, 1'b1, vif.wave_hold, active_corr, last_code, lanes);
      entry.ambiguous = 1'b0;
      entry.alternate = entry.expected;
      entry.window = commit_windows;
      entry.reverse = corr_reverse;
      if (corr_window && corr_next != active_corr) begin
        entry.alternate = dac_word(table_model, vif.wave_data, 1'b1, vif.wave_hold, corr_next, last_code, lanes);
        entry.ambiguous = entry.alternate != entry.expected;
      end
      entry.direct = direct_pending.checked;
      entry.direct_expected = direct_pending.expected;
      in_flight.push_back(entry);
      last_code = vif.wave_data[16 * (lanes - 1) +: 14];
    endfunction

    task dclk_rise_loop();
      forever begin
        @(posedge vif.dclk);
        if (!vif.drst_n) drst_edges = 0;
        else if (drst_edges < 1000) drst_edges++;
        dclk_in_reset = !vif.drst_n || drst_edges <= 2;

        // Note the release and the first word that the domain takes after it
        release_cycle = (drst_edges == 1) ? dcycle : release_cycle;
        first_word_cycle = (drst_edges == 3) ? (vif.wave_valid ? dcycle : -1) : first_word_cycle;
        first_word_out = (drst_edges == 3) ? 1'b0 : first_word_out;

        if (dclk_in_reset) begin
          flush_pipeline();
          for (int lane = 0; lane < 8; lane++) corrected[history_index(8 * dcycle + lane)] = 2'd0;
        end else begin
          accept_word();
        end
      end
    endtask

    function void observe_dac();
      bit [127:0] seen;
      expectation_t entry;
      longint base;
      int latency;
      bit match_expected;
      bit match_alternate;
      int other;
      seen = vif.dac_data;
      base = 8 * (dcycle - LATENCY);
      for (int lane = 0; lane < 8; lane++) begin
        emitted[history_index(base + lane)] = vif.dac_valid ? seen[16 * lane +: 14] : 14'd0;
      end
      emitted_high = base + 7;
      if (!outputs_checked) return;
      if (dclk_in_reset) begin
        if (vif.dac_valid !== 1'b0 || seen !== '0) fail("dac_valid or dac_data not low during dclk reset");
        return;
      end
      if (vif.dac_valid === 1'b1) begin
        if (in_flight.size() == 0) fail("dac_valid high with no valid word in flight");
        entry = in_flight.pop_front();
        latency = int'(dcycle - entry.cycle);
        if (latency != LATENCY) begin
          fail($sformatf("word sampled in cycle %0d left after %0d cycles", entry.cycle, latency));
        end
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        match_expected = seen === entry.expected;
        match_alternate = entry.ambiguous && seen === entry.alternate;
        if (!match_expected && !match_alternate) begin
          other = -1;
          foreach (in_flight[k]) begin
            if (other < 0 && (in_flight[k].expected === seen || in_flight[k].alternate === seen)) other = k;
          end
          if (other >= 0) begin
            fail($sformatf("dac_data holds the word sampled in cycle %0d after %0d cycles; the word of cycle %0d never left",
                           in_flight[other].cycle, dcycle - in_flight[other].cycle, entry.cycle));
          end
          fail($sformatf("dac_data of cycle %0d is %h, expected %h", entry.cycle, seen, entry.expected));
        end
        // Check that the words of one commit window change CORR_EN once
        // Words of the previous window can still be in the pipeline when the next commit opens its own.
        if (entry.ambiguous) begin
          if (match_alternate != entry.reverse) switched_window = entry.window;
          else if (switched_window == entry.window) fail("CORR_EN change went back after a word used it");
        end
        if (entry.direct && seen !== entry.direct_expected) begin
          fail($sformatf("directed word of cycle %0d is %h, expected %h", entry.cycle, seen,
                         entry.direct_expected));
        end
        samples_checked++;
        valid_words_out++;
        first_word_out = first_word_out || entry.cycle == first_word_cycle;
      end else begin
        if (vif.dac_valid !== 1'b0) fail("dac_valid unknown");
        if (in_flight.size() > 0 && in_flight[0].cycle + LATENCY <= dcycle) begin
          fail($sformatf("word sampled in cycle %0d did not leave after %0d cycles", in_flight[0].cycle,
                         LATENCY));
        end
        if (seen !== '0) fail("dac_data not zero while dac_valid is low");
      end
    endfunction

    task dclk_fall_loop();
      forever begin
        @(negedge vif.dclk);
        dcycle++;
        observe_dac();
        drive_wave();
      end
    endtask

    // ADC model
    typedef enum int {
      ADC_OFF,
      ADC_SETTLING,
      ADC_IDEAL,
      ADC_CONSTANT,
      ADC_NOISE
    } adc_mode_t;

    adc_mode_t adc_mode = ADC_OFF;
    int adc_valid_percent = 100;
    bit [13:0] adc_constant = '0;
    bit adc_rebase = 1'b1;
    longint adc_base = 0;
    bit [55:0] slot_data [SLOTS];
    bit slot_valid [SLOTS];
    longint slot_first [SLOTS];

    // Incomplete settling: the step from the previous code leaves 4.7 to 6% behind
    function bit [13:0] settled(bit [13:0] previous, bit [13:0] current);
      int error;
      int value;
      error = ((int'(previous) - int'(current)) * (24 + (int'(current) >> 11))) >>> 9;
      value = int'(current) + error;
      if (value < 0) value = 0;
      if (value > 16383) value = 16383;
      return 14'(value);
    endfunction

    function bit [13:0] adc_value(longint sample);
      bit [13:0] previous;
      bit [13:0] current;
      if (sample > emitted_high) fail("ADC model ran ahead of the DAC output");
      previous = emitted[history_index(sample - 1)];
      current = emitted[history_index(sample)];
      case (adc_mode)
        ADC_SETTLING: return settled(previous, current);
        ADC_IDEAL: return current;
        ADC_CONSTANT: return adc_constant;
        default: return 14'(random_word(2));
      endcase
    endfunction

    function void drive_adc();
      bit [55:0] data;
      bit [13:0] sample_code;
      bit valid;
      longint first;
      int slot;
      slot = int'(oclk_slot % SLOTS);
      if (adc_mode == ADC_OFF) begin
        data = '0;
        valid = 1'b0;
        first = -1;
      end else begin
        if (adc_rebase) begin
          adc_base = 8 * (dcycle - LATENCY) - ADC_LAG - 20 * oclk_slot;
          adc_rebase = 1'b0;
        end
        first = adc_base + 20 * oclk_slot;
        for (int k = 0; k < 4; k++) begin
          sample_code = adc_value(first + 5 * k);
          data[14 * k +: 14] = sample_code;
        end
        valid = chance(2, adc_valid_percent);
      end
      slot_first[slot] = first;
      slot_data[slot] = data;
      slot_valid[slot] = valid;
      vif.adc_data = data;
      vif.adc_valid = valid;
    endfunction

    // AHB-Lite master
    typedef enum int {
      AHB_OKAY,
      AHB_ERROR,
      AHB_ABORT
    } ahb_result_t;

    bit read_phase_open = 1'b0;
    int address_wait = 0;
    bit data_phase_started = 1'b0;
    longint transfers = 0;

    function string result_name(ahb_result_t result);
      case (result)
        AHB_OKAY: return "OKAY";
        AHB_ERROR: return "ERROR";
        default: return "aborted by hresetn";
      endcase
    endfunction

    task hclk_rise_loop();
      forever begin
        @(posedge vif.hclk);
        if (!vif.hresetn) hrst_edges = 0;
        else if (hrst_edges < 1000) hrst_edges++;
        hclk_in_reset = !vif.hresetn || hrst_edges <= 2;
      end
    endtask

    task oclk_rise_loop();
      forever begin
        @(posedge vif.oclk);
        if (!vif.orst_n) orst_edges = 0;
        else if (orst_edges < 1000) orst_edges++;
        oclk_in_reset = !vif.orst_n || orst_edges <= 2;
      end
    endtask

    // Check the slave outputs once a cycle, 100 ps before the edge that takes them
    task hclk_monitor_loop();
      forever begin
        @(negedge vif.hclk);
        #((HCLK_HALF_PS - 100) * 1ps);
        if (outputs_checked) begin
          if (hclk_in_reset) begin
            if (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0 || vif.hrdata !== '0) begin
              fail("AHB outputs not idle during hclk reset");
            end
          end else if (vif.hrdata !== '0 && !(read_phase_open && vif.hreadyout === 1'b1 && vif.hresp === 1'b0)) begin
            fail($sformatf("hrdata is %h outside the end of a read", vif.hrdata));
          end
          if (vif.hreadyout === 1'b0 && vif.hresp === 1'b0 && !data_phase_started) begin
            fail("hreadyout low with no transfer in its data phase");
          end
        end
      end
    endtask

    task bus_idle();
      vif.hsel = 1'b0;
      vif.htrans = 2'b00;
      vif.hwrite = 1'b0;
    endtask

    task ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                                input bit [31:0] write_data, output bit [31:0] read_data,
                                output ahb_result_t result, input bit [1:0] trans = 2'b10);
      int waited;
      bit taken;
      bit ended;
      bit ready;
      bit response;
      bit error_started;
      bit [31:0] data;
      read_data = '0;
      result = AHB_ABORT;
      transfers++;

      // Address phase
      @(negedge vif.hclk);
      vif.hsel = 1'b1;
      vif.haddr = address;
      vif.htrans = trans;
      vif.hwrite = write;
      vif.hsize = size;
      vif.hburst = (trans == 2'b11) ? 3'b001 : 3'b000;
      waited = 0;
      taken = 1'b0;
      while (!taken && vif.hresetn) begin
        #((HCLK_HALF_PS - 100) * 1ps);
        ready = vif.hreadyout;
        @(posedge vif.hclk);
        if (waited > TRANSFER_LIMIT) fail($sformatf("address phase to %h not taken", address));
        taken = vif.hresetn && ready === 1'b1;
        waited++;
      end
      address_wait = waited - 1;
      if (!taken) begin
        bus_idle();
        return;
      end

      // Data phase
      data_phase_started = 1'b1;
      read_phase_open = !write;
      @(negedge vif.hclk);
      bus_idle();
      vif.hwdata = write ? write_data : '0;
      waited = 0;
      error_started = 1'b0;
      ended = 1'b0;
      while (!ended) begin
        #((HCLK_HALF_PS - 100) * 1ps);
        ready = vif.hreadyout;
        response = vif.hresp;
        data = vif.hrdata;
        @(posedge vif.hclk);
        if (!vif.hresetn) begin
          ended = 1'b1;
        end else if (ready === 1'b1) begin
          if (response === 1'b1 && !error_started) fail($sformatf("ERROR to %h came in one cycle", address));
          ended = 1'b1;
          result = (response === 1'b1) ? AHB_ERROR : AHB_OKAY;
          read_data = data;
        end else begin
          if (error_started && response !== 1'b1) fail($sformatf("ERROR to %h withdrawn", address));
          if (waited + 1 >= TRANSFER_LIMIT) begin
            fail($sformatf("transfer to %h did not end within %0d hclk cycles", address, TRANSFER_LIMIT));
          end
          error_started = response === 1'b1;
          waited++;
        end
      end
      read_phase_open = 1'b0;
      data_phase_started = 1'b0;
    endtask

    task write_register(bit [11:0] address, bit [31:0] data);
      bit [31:0] ignored;
      ahb_result_t result;
      ahb_transfer(1'b1, address, 3'd2, data, ignored, result);
      if (result != AHB_OKAY) fail($sformatf("write to %h ended %s", address, result_name(result)));
    endtask

    task read_register(bit [11:0] address, output bit [31:0] data);
      ahb_result_t result;
      ahb_transfer(1'b0, address, 3'd2, '0, data, result);
      if (result != AHB_OKAY) fail($sformatf("read of %h ended %s", address, result_name(result)));
    endtask

    task expect_register(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string what);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (value & mask)) fail($sformatf("%s: read %h, expected %h", what, data & mask,
                                                           value & mask));
    endtask

    task expect_error(bit write, bit [11:0] address, bit [2:0] size, string what);
      bit [31:0] data;
      ahb_result_t result;
      ahb_transfer(write, address, size, 32'hA5A5_5A5A, data, result);
      if (result != AHB_ERROR) fail($sformatf("%s ended %s, not ERROR", what, result_name(result)));
    endtask

    task read_status(output bit [31:0] status);
      read_register(STATUS_ADDRESS, status);
    endtask

    // Poll a STATUS bit; the limit is in hclk cycles
    task wait_status(int bit_index, bit value, int limit, string what);
      bit [31:0] status;
      longint start;
      start = transfers;
      read_status(status);
      while (status[bit_index] != value) begin
        if (transfers - start > limit) fail($sformatf("timed out waiting for %s", what));
        wait_hclk(2);
        read_status(status);
      end
    endtask

    // Configuration

    function bit [31:0] control(bit corr, bit capture, bit fit, int block_log, int mu);
      return {20'd0, 4'(mu), 4'(block_log), 1'b0, fit, capture, corr};
    endfunction

    task set_shadow(bit [31:0] ctrl, bit [31:0] capcfg, bit [31:0] floor_value,
                              bit [31:0] stepmax);
      write_register(CTRL_ADDRESS, ctrl);
      write_register(CAPCFG_ADDRESS, capcfg);
      write_register(FLOOR_ADDRESS, floor_value);
      write_register(STEPMAX_ADDRESS, stepmax);
      shadow_ctrl = ctrl;
      shadow_capcfg = capcfg;
      shadow_floor = floor_value;
      shadow_stepmax = stepmax;
    endtask

    // A commit cut by hresetn may have taken effect or not, so its window stays open until the next
    // commit. If that commit restores the old CORR_EN, the cut value can only come first in its window.
    task commit_transfer(output ahb_result_t result);
      bit [31:0] ignored;
      bit corr_value;
      bit cut_pending;
      corr_value = shadow_ctrl[CORR_EN];
      cut_pending = corr_window && corr_next != active_corr;
      corr_reverse = cut_pending && corr_value == active_corr;
      if (!cut_pending) corr_next = corr_value;
      commit_windows++;
      corr_window = 1'b1;
      ahb_transfer(1'b1, COMMIT_ADDRESS, 3'd2, 32'h1, ignored, result);
      if (result == AHB_OKAY) begin
        active_ctrl = shadow_ctrl;
        active_capcfg = shadow_capcfg;
        active_floor = shadow_floor;
        active_stepmax = shadow_stepmax;
        active_corr = corr_value;
      end
      corr_window = result == AHB_ABORT;
      corr_reverse = corr_reverse && corr_window;
    endtask

    task commit();
      ahb_result_t result;
      commit_transfer(result);
      if (result != AHB_OKAY) fail($sformatf("COMMIT ended %s", result_name(result)));
    endtask

    task configure(bit [31:0] ctrl, bit [31:0] capcfg = 32'd16, bit [31:0] floor_value = '0,
                             bit [31:0] stepmax = 32'd32767);
      set_shadow(ctrl, capcfg, floor_value, stepmax);
      commit();
    endtask

    // Table window
    function bit [11:0] table_address(int bank, int address);
      return TABLE_ADDRESS | 12'((bank & 1) << 10) | 12'((address & 255) << 2);
    endfunction

    task table_write(int bank, int address, bit [31:0] data, output ahb_result_t result);
      bit [31:0] ignored;
      ahb_transfer(1'b1, table_address(bank, address), 3'd2, data, ignored, result);
      if (result == AHB_OKAY) set_word(table_model, bank, address, data);
    endtask

    task table_read(int bank, int address, output bit [31:0] data, output ahb_result_t result);
      ahb_transfer(1'b0, table_address(bank, address), 3'd2, '0, data, result);
    endtask

    task table_write_ok(int bank, int address, bit [31:0] data);
      ahb_result_t result;
      table_write(bank, address, data, result);
      if (result != AHB_OKAY) fail($sformatf("table write %0d/%0d ended %s", bank, address,
                                             result_name(result)));
    endtask

    task table_expect(int bank, int address, bit [31:0] value, string what);
      bit [31:0] data;
      ahb_result_t result;
      table_read(bank, address, data, result);
      if (result != AHB_OKAY) fail($sformatf("%s: table read %0d/%0d ended %s", what, bank, address,
                                             result_name(result)));
      if (data !== value) fail($sformatf("%s: table word %0d/%0d reads %h, expected %h", what, bank,
                                         address, data, value));
    endtask

    // Hold the sequencer output; table accesses are then always served
    task hold_on();
      @(posedge vif.dclk);
      hold_level = 1'b1;
      wait_dclk(4);
    endtask

    task hold_off();
      @(posedge vif.dclk);
      hold_level = 1'b0;
      wait_dclk(1);
    endtask

    function bit [31:0] random_node_word(int stream, int span);
      bit [15:0] low;
      bit [15:0] high;
      low = 16'(random_range(stream, -span, span));
      high = 16'(random_range(stream, -span, span));
      return {high, low};
    endfunction

    task load_table(int span);
      note($sformatf("loading both banks with nodes within +-%0d", span));
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = 0; address < BANK_WORDS; address++) begin
          table_write_ok(bank, address, random_node_word(0, span));
        end
      end
    endtask

    task load_zero_table();
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = 0; address < BANK_WORDS; address++) table_write_ok(bank, address, '0);
      end
    endtask

    task check_table(string what);
      note($sformatf("reading back both banks (%s)", what));
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = 0; address < BANK_WORDS; address++) begin
          table_expect(bank, address, word(table_model, bank, address), what);
        end
      end
    endtask

    // Resets
    task pulse_drst(int cycles);
      @(posedge vif.dclk);
      #((dclk_half_ps / 2) * 1ps);
      vif.drst_n = 1'b0;
      wait_dclk(cycles);
      #((dclk_half_ps / 2) * 1ps);
      vif.drst_n = 1'b1;
    endtask

    task pulse_orst(int cycles);
      longint period;
      period = oclk_high_ps + oclk_low_ps;
      @(posedge vif.oclk);
      #((period / 3) * 1ps);
      vif.orst_n = 1'b0;
      #((period * cycles) * 1ps);
      vif.orst_n = 1'b1;
    endtask

    task pulse_hrst(int cycles);
      @(posedge vif.hclk);
      #(700ps);
      vif.hresetn = 1'b0;
      wait_hclk(cycles);
      #(700ps);
      vif.hresetn = 1'b1;
    endtask

    task wait_out_of_reset();
      while (dclk_in_reset) @(posedge vif.dclk);
      while (hclk_in_reset) @(posedge vif.hclk);
      wait_dclk(4);
    endtask

    // Wait until DCLK_RESET and OCLK_RESET may be read as clear
    // Each bit can reach STATUS three hclk cycles after its domain leaves reset. DCLK_RESET also covers
    // the fclk domain, which leaves reset four dclk cycles after the dclk domain.
    task wait_status_out_of_reset();
      wait_out_of_reset();
      while (oclk_in_reset) @(posedge vif.oclk);
      wait_hclk(3);
    endtask

    // Power-up: every pin falls after time zero, so that each reset has an edge to act on
    task start_up();
      bit [31:0] id;
      bit [31:0] value;
      note("power-up reset");
      #(100ps);
      vif.drst_n = 1'b0;
      vif.orst_n = 1'b0;
      vif.hresetn = 1'b0;
      fork
        pulse_drst(DRST_MIN_CYCLES + random_range(0, 0, 30));
        pulse_orst(ORST_MIN_CYCLES + random_range(0, 0, 10));
        pulse_hrst(HRST_MIN_CYCLES + random_range(0, 0, 10));
        begin
          wait_dclk(8);
          outputs_checked = 1'b1;
        end
      join
      wait_out_of_reset();
      read_register(ID_ADDRESS, id);
      if (id[31:16] != 16'h5A44 || id[7:0] != 8'h01) fail($sformatf("ID reads %h", id));
      lanes = int'(id[15:8]);
      if (lanes < 4 || lanes > 8) fail($sformatf("ID gives %0d lanes", lanes));
      read_status(value);
      if (value[DCLK_RESET] || value[OCLK_RESET] || value[FIT_BUSY] || value[CAP_RUN]) begin
        fail($sformatf("STATUS after power-up reset is %h", value));
      end
      expect_register(EVENTS_ADDRESS, 32'h2, 32'h2, "DRST_SEEN after power-up");
      note($sformatf("out of reset, %0d lanes", lanes));
    endtask

    // Pair snapshot and calibration
    int adc_pick = 0;

    function int capture_offset(bit [31:0] capcfg);
      int offset;
      offset = int'(capcfg[8:0]);
      return (offset < 16) ? 16 : offset;
    endfunction

    function bit [31:0] capture_config(int offset, int pick);
      return {14'd0, 2'(pick), 7'd0, 9'(offset)};
    endfunction

    // Find the samples that a snapshot names: the ADC sample by its value, the paired code by
    // the identifying code sequence. Both must be unique in the recent history.
    task snapshot(output longint adc_sample_index, output longint code_sample_index,
                            output longint slot_found, output bit found);
      bit [31:0] value;
      bit [13:0] adc_code;
      bit [13:0] paired;
      int adc_matches;
      int code_matches;
      longint newest;
      int slot_index;
      adc_sample_index = 0;
      code_sample_index = 0;
      slot_found = 0;
      write_register(SNAP_ADDRESS, 32'h1);
      value = '0;
      for (int poll = 0; poll < 40 && !value[31]; poll++) read_register(SNAP_ADDRESS, value);
      if (!value[31]) fail("SNAP_VALID did not rise after arming");
      adc_code = value[13:0];
      paired = value[27:14];
      adc_matches = 0;
      for (longint slot = oclk_slot - 1; slot >= 0 && slot >= oclk_slot - 400; slot--) begin
        slot_index = int'(slot % SLOTS);
        if (slot_first[slot_index] >= 0 && adc_sample(slot_data[slot_index], adc_pick) == adc_code) begin
          adc_matches++;
          adc_sample_index = slot_first[slot_index] + 5 * adc_pick;
          slot_found = slot;
        end
      end
      code_matches = 0;
      newest = 8 * dcycle + 7;
      for (longint sample = newest; sample > newest - 8000; sample--) begin
        if (intended[history_index(sample)] == paired) begin
          code_matches++;
          code_sample_index = sample;
        end
      end
      found = adc_matches == 1 && code_matches == 1;
    endtask

    task measure_pairing(output longint delta, output bit both_parities);
      longint adc_sample_index;
      longint code_sample_index;
      longint slot;
      bit found;
      bit parity_seen [2];
      int taken;
      parity_seen[0] = 1'b0;
      parity_seen[1] = 1'b0;
      taken = 0;
      delta = 0;
      for (int attempt = 0; attempt < 24 && (taken < 6 || !(parity_seen[0] && parity_seen[1])); attempt++) begin
        snapshot(adc_sample_index, code_sample_index, slot, found);
        if (found && taken > 0 && code_sample_index - adc_sample_index != delta) begin
          fail($sformatf("pairing moved within one alignment: %0d then %0d samples", delta,
                         code_sample_index - adc_sample_index));
        end
        if (found) begin
          delta = code_sample_index - adc_sample_index;
          parity_seen[slot % 2] = 1'b1;
          taken++;
        end
      end
      if (taken < 3) fail("too few snapshots could be placed");
      both_parities = parity_seen[0] && parity_seen[1];
    endtask

    task calibrate();
      longint delta;
      bit both;
      int offset;
      measure_pairing(delta, both);
      offset = capture_offset(active_capcfg) + int'(delta);
      note($sformatf("pairing is %0d samples off, CAP_OFFSET %0d", delta, offset));
      if (offset < 16 || offset > 383) fail($sformatf("loop delay needs CAP_OFFSET %0d", offset));
      set_shadow(shadow_ctrl, capture_config(offset, adc_pick), shadow_floor, shadow_stepmax);
      commit();
      measure_pairing(delta, both);
      if (delta != 0) fail($sformatf("pairing %0d samples off after calibration", delta));
      if (!both) fail("snapshots did not cover both ADC word parities");
    endtask

    // Fitter blocks
    real block_error = 0.0;
    int light_single_nodes = 0;
    int clamped_nodes = 0;
    int free_steps = 0;

    // Feed the model the pairs that a block uses, in the order in which the ADC words came
    task model_block(longint first_slot, int pairs, int mu, bit [31:0] floor_value,
                               bit [31:0] stepmax);
      int count;
      longint slot;
      longint sample;
      int slot_index;
      bit [1:0] flag_previous;
      bit [1:0] flag_current;
      bit [13:0] adc_code;
      real total;
      int touches [ROWS][COLUMNS];
      int row;
      int column;
      int fraction_row;
      int fraction_column;
      node_t free_step;
      acc_clear();
      foreach (touches[r, c]) touches[r][c] = 0;
      count = 0;
      total = 0.0;
      slot = first_slot;
      if (oclk_slot - first_slot >= SLOTS ||
          emitted_high - slot_first[int'(first_slot % SLOTS)] >= HISTORY) begin
        fail("the bench's history no longer holds the block's first samples");
      end
      while (count < pairs) begin
        if (slot >= oclk_slot) fail($sformatf("block ended after %0d of %0d pairs seen by the bench", count,
                                              pairs));
        slot_index = int'(slot % SLOTS);
        if (slot_valid[slot_index] && slot_first[slot_index] >= 0) begin
          sample = slot_first[slot_index] + 5 * adc_pick;
          flag_previous = corrected[history_index(sample - 1)];
          flag_current = corrected[history_index(sample)];
          if (flag_previous == 2'd2 || flag_current == 2'd2) fail("a block pair falls in a commit window");
          if (flag_previous == 2'd1 && flag_current == 2'd1) begin
            adc_code = adc_sample(slot_data[slot_index], adc_pick);
            accumulate(intended[history_index(sample - 1)], intended[history_index(sample)], adc_code);
            index(intended[history_index(sample - 1)], intended[history_index(sample)], row, column,
                  fraction_row, fraction_column);
            for (int corner = 0; corner < 4; corner++) begin
              if (corner_weight(fraction_row, fraction_column, corner) > 0) touches[row + corner / 2][column + corner % 2]++;
            end
            total += (int'(adc_code) > int'(intended[history_index(sample)])) ?
                     real'(int'(adc_code) - int'(intended[history_index(sample)])) :
                     real'(int'(intended[history_index(sample)]) - int'(adc_code));
            count++;
          end
        end
        slot++;
      end
      block_error = total / pairs;

      // Count the nodes that the floor and the clamp act on
      light_single_nodes = 0;
      clamped_nodes = 0;
      free_steps = 0;
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (touches[r][c] == 1 && acc_energy(r, c) > 0 && acc_energy(r, c) < longint'(floor_value[24:0])) begin
            light_single_nodes++;
          end
          if (acc_energy(r, c) > 0 && acc_energy(r, c) >= longint'(floor_value[24:0])) begin
            free_step = node_step(acc_error(r, c), acc_energy(r, c), mu, longint'(floor_value[24:0]), 32767);
            if (free_step > effective_step_max(int'(stepmax)) || free_step < -effective_step_max(int'(stepmax))) begin
              clamped_nodes++;
            end else if (free_step != 0) begin
              free_steps++;
            end
          end
        end
      end
      void'(solve_steps(mu, longint'(floor_value), int'(stepmax)));
      void'(apply(table_model));
    endtask

    task wait_blocks(bit [31:0] count, int limit);
      bit [31:0] value;
      for (int poll = 0; poll < limit; poll++) begin
        read_register(BLOCKS_ADDRESS, value);
        if (value[7:0] == count[7:0]) return;
        wait_hclk(4);
      end
      fail($sformatf("BLOCKS did not reach %0d", count[7:0]));
    endtask

    // Table accesses during apply end with ERROR
    task refuse_during_apply(string when);
      ahb_result_t result;
      bit [31:0] data;
      table_write(1, 200, 32'h1234_5678, result);
      if (result != AHB_ERROR) fail($sformatf("table write %s ended %s", when, result_name(result)));
      table_read(0, 17, data, result);
      if (result != AHB_ERROR) fail($sformatf("table read %s ended %s", when, result_name(result)));
      note($sformatf("table accesses %s ended with ERROR", when));
    endtask

    // Keep hold low until apply starts, so that the engine waits with no access of its own on
    // the table bus. Accesses must be refused then as well, and again once hold lets apply run.
    task probe_apply();
      // Send no valid words, so that only apply can refuse
      wave_mode = WAVE_IDLE;

      // Solve takes up to 23,556 fclk cycles, about 12,800 hclk cycles
      wait_status(TBL_MID_UPDATE, 1'b1, 14000, "TBL_MID_UPDATE with hold low");
      refuse_during_apply("while apply waits for hold");
      expect_register(STATUS_ADDRESS, 32'h1 << TBL_MID_UPDATE, 32'h1 << TBL_MID_UPDATE,
                      "TBL_MID_UPDATE while hold is low");

      // Let apply run
      wave_mode = WAVE_IDENT;
      hold_on();
      refuse_during_apply("while apply runs");
    endtask

    // Run one block: the fitter is enabled and hold is on. Hold falls once the fitter
    // accumulates, and rises again when the block has all its pairs (with probe, once apply
    // has started).
    task fit_block(bit probe = 1'b0);
      bit [31:0] blocks_before;
      bit [31:0] value;
      longint first_slot;
      int pairs;
      int block_log;
      int mu;
      block_log = int'(active_ctrl[7:4]);
      mu = int'(active_ctrl[11:8]);
      pairs = block_pairs(block_log);
      read_register(BLOCKS_ADDRESS, blocks_before);
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM before a block");
      first_slot = oclk_slot;
      hold_off();
      wait_status(FIT_ACCUM, 1'b0, pairs + 400, "the block to fill");
      if (probe) begin
        probe_apply();
      end else begin
        hold_on();
      end
      // Solve and apply together take up to about 16,000 hclk cycles under hold
      wait_blocks(blocks_before + 1, 6000);
      read_status(value);
      if (value[TBL_MID_UPDATE]) fail("TBL_MID_UPDATE still set after the block was applied");
      expect_register(EVENTS_ADDRESS, 32'h4, 32'h4, "BLOCK_DONE");
      write_register(EVENTS_ADDRESS, 32'h4);
      model_block(first_slot, pairs, mu, active_floor, active_stepmax);
      note($sformatf("block of %0d pairs applied, mean error %0.1f LSB", pairs, block_error));
    endtask

    // Capture set-up shared by the fitter runs
    task start_capture(int span);
      wave_mode = WAVE_IDENT;
      valid_percent = 100;
      hold_on();
      load_table(span);
      adc_mode = ADC_SETTLING;
      adc_rebase = 1'b1;
      adc_pick = random_range(0, 0, 3);
      configure(control(1'b1, 1'b1, 1'b0, 0, 0), capture_config(16, adc_pick));
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
      expect_register(STATUS_ADDRESS, 32'h1 << CAP_STALE, 32'h1 << CAP_STALE, "CAP_STALE after alignment");
      calibrate();
      expect_register(STATUS_ADDRESS, 32'h1 << CAP_STALE, 32'h0, "CAP_STALE after commit");
    endtask

    // Hand-computed words for the rounding and odd-row cases
    function bit [127:0] alternate_word(bit [13:0] first, bit [13:0] second, bit [1:0] markers);
      bit [127:0] data;
      for (int lane = 0; lane < 8; lane++) begin
        data[16 * lane +: 16] = {markers ^ 2'(lane), (lane % 2 == 0) ? first : second};
      end
      return data;
    endfunction

    task directed_word(bit [13:0] first, bit [13:0] second, bit [13:0] second_out);
      direct_word_t item;
      bit [127:0] expected;
      item.data = alternate_word(first, second, 2'(random_word(0)));
      expected = item.data;
      for (int lane = 1; lane < lanes; lane += 2) expected[16 * lane +: 14] = second_out;
      for (int lane = lanes; lane < 8; lane++) expected[16 * lane +: 16] = '0;
      item.valid = 1'b1;
      item.hold = 1'b0;
      item.checked = 1'b1;
      item.expected = expected;
      direct_words.push_back(item);
    endtask

    task send_directed();
      direct_word_t item;
      item.data = '0;
      item.valid = 1'b0;
      item.hold = 1'b1;
      item.checked = 1'b0;
      item.expected = '0;
      direct_words.push_back(item);
      @(posedge vif.dclk);
      wave_mode = WAVE_DIRECT;
      while (direct_words.size() > 0) @(posedge vif.dclk);
      wave_mode = WAVE_IDLE;
      hold_level = 1'b1;
      wait_dclk(LATENCY + 4);
    endtask

    task directed_cases();
      note("directed rounding and odd-row cases");
      wave_mode = WAVE_IDLE;
      hold_on();
      load_zero_table();

      // Node (0,1) alone: 8/16 LSB rounds up, 7/16 down, -8/16 up to zero, -9/16 down
      table_write_ok(0, 1, 32'h0000_0008);
      directed_word(14'd0, 14'd529, 14'd530);
      send_directed();
      table_write_ok(0, 1, 32'h0000_0007);
      directed_word(14'd0, 14'd529, 14'd529);
      send_directed();
      table_write_ok(0, 1, 32'h0000_FFF8);
      directed_word(14'd0, 14'd529, 14'd529);
      send_directed();
      table_write_ok(0, 1, 32'h0000_FFF7);
      directed_word(14'd0, 14'd529, 14'd528);
      send_directed();

      // Nodes 7 and 8 at fc = 615/1024 give 7.6/16 LSB, which must not round up
      table_write_ok(0, 1, 32'h0008_0007);
      directed_word(14'd0, 14'd846, 14'd846);
      send_directed();

      // Nodes 0 and 16 at fc = 512/1024 give exactly half an LSB
      table_write_ok(0, 1, 32'h0010_0000);
      directed_word(14'd0, 14'd793, 14'd794);
      send_directed();
      table_write_ok(0, 1, 32'h000F_0000);
      directed_word(14'd0, 14'd793, 14'd793);
      send_directed();

      // Row 5 comes from the odd bank and row 6 from the even bank
      table_write_ok(0, 1, 32'h0000_0000);
      table_write_ok(1, 65, 32'h0000_0000);
      table_write_ok(0, 97, 32'h00A0_00A0);
      directed_word(14'd5470, 14'd529, 14'd529);
      directed_word(14'd6553, 14'd529, 14'd539);
      send_directed();
      table_write_ok(1, 65, 32'h00A0_00A0);
      table_write_ok(0, 97, 32'h0000_0000);
      directed_word(14'd5470, 14'd529, 14'd539);
      directed_word(14'd6553, 14'd529, 14'd529);
      send_directed();
    endtask

    // Run 1: sustained traffic at full load
    task run_workload();
      longint first_cycle;
      longint first_words;
      longint cycles;
      longint words;
      int window;
      window = 3000;
      start_up();
      wave_mode = WAVE_RANDOM;
      valid_percent = 100;
      hold_on();
      load_table(4000);
      adc_mode = ADC_SETTLING;
      adc_rebase = 1'b1;
      configure(control(1'b1, 1'b1, 1'b1, 8, 2), capture_config(200, 1));
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
      commit();
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM");
      hold_off();
      wait_dclk(2 * LATENCY);
      note($sformatf("measuring over %0d cycles", window));
      $display("FIGURE power_from_ns %0d", $time);
      first_cycle = dcycle;
      first_words = valid_words_out;
      wait_dclk(window);
      cycles = dcycle - first_cycle;
      words = valid_words_out - first_words;
      $display("FIGURE power_to_ns %0d", $time);
      if (words * lanes % cycles == 0) $display("FIGURE samples_per_cycle %0d", words * lanes / cycles);
      else $display("FIGURE samples_per_cycle %0.3f", real'(words * lanes) / real'(cycles));
      if (words != cycles) fail($sformatf("%0d words left in %0d cycles", words, cycles));
      expect_register(STATUS_ADDRESS, 32'h1 << FIT_ACCUM, 32'h1 << FIT_ACCUM, "FIT_ACCUM under load");
      pass();
    endtask

    // Run 2: armed, with no samples, for idle power
    task run_idle();
      bit [31:0] status;
      quiet_idle = 1'b1;
      start_up();
      wave_mode = WAVE_IDLE;
      adc_mode = ADC_OFF;
      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
      wait_dclk(200);
      note("idle window of 3000 cycles");
      $display("FIGURE power_from_ns %0d", $time);
      wait_dclk(3000);
      $display("FIGURE power_to_ns %0d", $time);
      read_status(status);
      if (status[FIT_BUSY] || status[CAP_RUN] || status[TBL_MID_UPDATE]) fail($sformatf("STATUS %h in idle",
                                                                                         status));
      pass();
    endtask

    // Run 3: bypass, hold edges, valid gaps and directed rounding cases
    task run_bypass();
      start_up();
      wave_mode = WAVE_RANDOM;
      hold_on();
      load_table(6000);
      hold_off();
      note("bypass with valid gaps and hold edges");
      valid_percent = 70;
      hold_toggle_percent = 10;
      wait_dclk(800);
      note("correction switched on in mid-traffic");
      set_shadow(control(1'b1, 1'b0, 1'b0, 0, 0), 32'd16, '0, '0);
      commit();
      wait_dclk(800);
      note("correction switched off and on again");
      set_shadow(control(1'b0, 1'b0, 1'b0, 0, 0), 32'd16, '0, '0);
      commit();
      wait_dclk(300);
      set_shadow(control(1'b1, 1'b0, 1'b0, 0, 0), 32'd16, '0, '0);
      commit();
      hold_toggle_percent = 0;
      hold_level = 1'b0;
      valid_percent = 100;
      wait_dclk(400);
      directed_cases();
      pass();
    endtask

    // Write a word outside the traffic's region while hold changes around the access
    task hold_edge_sweep();
      int outcomes [2][2];
      ahb_result_t result;
      ahb_result_t read_result;
      bit [31:0] old_word;
      bit [31:0] new_word;
      bit [31:0] data;
      int bank;
      int address;
      bit hold_before;
      outcomes = '{'{0, 0}, '{0, 0}};
      wave_mode = WAVE_REGION;
      region_max = 8000;
      valid_percent = 100;
      for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
        hold_before = (edge_kind == 0);
        note(hold_before ? "table writes around falling edges of wave_hold" : "table writes around rising edges of wave_hold");
        for (int offset = -4; offset <= 36; offset++) begin
          @(posedge vif.dclk);
          hold_level = hold_before;
          wait_dclk(LATENCY + 4);
          bank = random_range(0, 0, 1);
          address = (random_range(0, 5, 7) << 5) | random_range(0, 20, 30);
          old_word = word(table_model, bank, address);
          new_word = ~old_word;
          fork
            begin
              wait_dclk(4);
              table_write(bank, address, new_word, result);
            end
            begin
              wait_dclk(4 + offset);
              hold_level = !hold_before;
            end
          join
          wait_dclk(4);
          hold_level = 1'b1;
          wait_dclk(4);
          table_read(bank, address, data, read_result);
          if (read_result != AHB_OKAY) fail("read-back under hold refused");
          if (data !== word(table_model, bank, address)) begin
            fail($sformatf("write at offset %0d ended %s but the word reads %h", offset,
                           result_name(result), data));
          end
          outcomes[edge_kind][result == AHB_OKAY]++;
        end
        if (outcomes[edge_kind][0] == 0 || outcomes[edge_kind][1] == 0) begin
          fail($sformatf("sweep gave %0d refused and %0d served writes", outcomes[edge_kind][0],
                         outcomes[edge_kind][1]));
        end
        note($sformatf("%0d refused, %0d served, each as its response said", outcomes[edge_kind][0],
                       outcomes[edge_kind][1]));
      end
    endtask

    // Run 4: table window
    task run_table();
      ahb_result_t result;
      bit [31:0] data;
      int bank;
      int address;
      start_up();
      wave_mode = WAVE_RANDOM;
      valid_percent = 100;
      hold_on();
      load_table(32767);
      check_table("load");

      note("halfword, byte, misaligned and unmapped accesses");
      for (int trial = 0; trial < 6; trial++) begin
        bank = random_range(0, 0, 1);
        address = random_range(0, 0, 255);
        expect_error(1'b1, table_address(bank, address), 3'd1, "halfword table write");
        expect_error(1'b1, table_address(bank, address) | 12'h2, 3'd1, "upper halfword table write");
        expect_error(1'b1, table_address(bank, address) | 12'(trial % 4), 3'd0, "byte table write");
        expect_error(1'b0, table_address(bank, address), 3'd1, "halfword table read");
        expect_error(1'b1, table_address(bank, address) | 12'h2, 3'd2, "misaligned table write");
        expect_error(1'b1, table_address(bank, address), 3'd3, "doubleword table write");
        table_expect(bank, address, word(table_model, bank, address), "after refused writes");
      end
      for (int trial = 0; trial < 4; trial++) begin
        address = (trial == 0) ? 12'h028 : (trial == 1) ? 12'h0FC : (trial == 2) ? 12'h400 : 12'h7FC;
        expect_error(1'b1, 12'(address), 3'd2, "write outside the map");
        expect_error(1'b0, 12'(address), 3'd2, "read outside the map");
      end
      expect_register(CTRL_ADDRESS, 32'hFFFF_FFFF, '0, "CTRL after unmapped writes");
      expect_register(CAPCFG_ADDRESS, 32'hFFFF_FFFF, 32'd16, "CAPCFG after unmapped writes");

      note("accesses refused while words read the banks");
      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
      hold_off();
      wait_dclk(20);
      for (int trial = 0; trial < 4; trial++) begin
        bank = random_range(0, 0, 1);
        address = random_range(0, 0, 255);
        table_write(bank, address, 32'hDEAD_BEEF, result);
        if (result != AHB_ERROR) fail($sformatf("table write under traffic ended %s", result_name(result)));
        table_read(bank, address, data, result);
        if (result != AHB_ERROR) fail($sformatf("table read under traffic ended %s", result_name(result)));
        if (data !== '0) fail("refused table read returned data");
      end
      hold_on();
      check_table("after refused accesses");

      hold_edge_sweep();

      note("table accesses with drst_n asserted");
      hold_on();
      wave_mode = WAVE_RANDOM;
      for (int offset = 0; offset < 12; offset += 3) begin
        bank = random_range(0, 0, 1);
        address = random_range(0, 0, 255);
        fork
          table_write(bank, address, random_word(0), result);
          begin
            while (!data_phase_started) @(posedge vif.dclk);
            wait_dclk(offset);
            #((dclk_half_ps / 2) * 1ps);
            vif.drst_n = 1'b0;
            wait_dclk(DRST_MIN_CYCLES);
            #((dclk_half_ps / 2) * 1ps);
            vif.drst_n = 1'b1;
          end
        join
        wait_out_of_reset();
        note($sformatf("write with drst_n %0d cycles into its data phase ended %s", offset, result_name(result)));
        if (result == AHB_ABORT) fail("table write aborted");
        if (offset == 0 && result != AHB_ERROR) fail("table write cut by drst_n at once ended OKAY");
        table_expect(bank, address, word(table_model, bank, address), "after a cut write");
      end
      fork
        pulse_drst(DRST_MIN_CYCLES + 40);
        begin
          wait_status(DCLK_RESET, 1'b1, 40, "DCLK_RESET");
          table_write(0, 3, 32'h0BAD_0BAD, result);
          if (result != AHB_ERROR) fail($sformatf("table write in dclk reset ended %s", result_name(result)));
          table_read(0, 3, data, result);
          if (result != AHB_ERROR) fail($sformatf("table read in dclk reset ended %s", result_name(result)));
        end
      join
      wait_out_of_reset();
      check_table("after dclk resets");
      pass();
    endtask

    // Apply under periodic holds
    // A block's pairs carry codes up to PAIR_CODE_MAX, so that its steps fall on nodes of rows 0 to 2
    // and columns 0 to 3 and solve stays short. While apply runs, the words carry codes from
    // APPLY_CODE_MIN up, whose cells hold none of those nodes, so that a corrected word reads the same
    // values from the old and the new table.
    localparam int PAIR_CODE_MAX = 1500;
    localparam int APPLY_CODE_MIN = 8192;

    // A whole apply under constant hold takes about 28 dclk cycles a word. Under a pattern, each of
    // its two accesses a word waits less than one period for a held cycle and the fclk edge after it,
    // and the bench sees BLOCKS within a few hundred cycles.
    localparam int APPLY_WORD_CYCLES = 28;
    localparam int APPLY_POLL_CYCLES = 2048;

    // Count the words in which the model differs from an earlier copy
    function int changed_words(dpd_table old_table);
      int count;
      count = 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = 0; address < BANK_WORDS; address++) begin
          count += int'(word(table_model, bank, address) != word(old_table, bank, address));
        end
      end
      return count;
    endfunction

    // Read back those words
    // The count is taken apart from the reads, because Verilator 5.046 was seen to drop a count kept
    // in the loop that reads.
    task check_changed(dpd_table old_table, string what);
      if (changed_words(old_table) == 0) fail($sformatf("the block %s changed no word", what));
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = 0; address < BANK_WORDS; address++) begin
          if (word(table_model, bank, address) != word(old_table, bank, address)) begin
            table_expect(bank, address, word(table_model, bank, address), what);
          end
        end
      end
    endtask

    // Restart the fitter with new settings
    task restart_fitter(int block_log, int mu, bit [31:0] floor_value, bit [31:0] stepmax);
      set_shadow(control(1'b1, 1'b1, 1'b0, block_log, mu), active_capcfg, floor_value, stepmax);
      commit();
      wait_status(FIT_BUSY, 1'b0, 100, "the fitter to stop");
      set_shadow(control(1'b1, 1'b1, 1'b1, block_log, mu), active_capcfg, floor_value, stepmax);
      commit();
    endtask

    // Run one block whose apply meets a periodic hold
    // The pattern starts at an fclk edge in phase 0 and between two fclk edges in phase 1.
    task pattern_block(int held, int period, int phase);
      bit [31:0] blocks_before;
      bit [31:0] value;
      longint first_slot;
      longint start;
      longint bound;
      longint cycles;
      int pairs;
      dpd_table old_table;
      string pattern;
      pattern = $sformatf("with %0d of %0d cycles held, phase %0d", held, period, phase);
      pairs = block_pairs(int'(active_ctrl[7:4]));
      bound = 64'(2 * BANK_WORDS) * (APPLY_WORD_CYCLES + 2 * period) + APPLY_POLL_CYCLES;

      // Fill the block with hold low
      read_register(BLOCKS_ADDRESS, blocks_before);
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM before a block");
      first_slot = oclk_slot;
      hold_off();
      wait_status(FIT_ACCUM, 1'b0, pairs + 400, "the block to fill");
      region_min = APPLY_CODE_MIN;
      region_max = 16383;
      wait_status(TBL_MID_UPDATE, 1'b1, 14000, "TBL_MID_UPDATE with hold low");

      // Hold in a pattern until the block is counted
      // A word is sampled at an fclk edge when its cycle lies an odd count after release_cycle.
      @(posedge vif.dclk);
      start = dcycle + 1 + ((dcycle - release_cycle + phase) & 1);
      hold_origin = start;
      hold_cycles = held;
      hold_period = period;
      value = blocks_before;
      while (value[7:0] == blocks_before[7:0] && dcycle - start < bound) begin
        wait_hclk(4);
        read_register(BLOCKS_ADDRESS, value);
      end
      hold_period = 0;
      hold_level = 1'b1;
      cycles = dcycle - start;
      region_min = 0;
      region_max = PAIR_CODE_MAX;
      if (value[7:0] == blocks_before[7:0]) begin
        fail($sformatf("apply %s did not end within %0d cycles", pattern, bound));
      end
      if (value[7:0] != 8'(blocks_before + 1)) fail($sformatf("BLOCKS went from %0d to %0d", blocks_before[7:0],
                                                             value[7:0]));
      read_status(value);
      if (value[TBL_MID_UPDATE]) fail("TBL_MID_UPDATE still set after the block was applied");
      expect_register(EVENTS_ADDRESS, 32'h4, 32'h4, "BLOCK_DONE");
      write_register(EVENTS_ADDRESS, 32'h4);

      // Read back the words that the block changed
      old_table = copy_table(table_model);
      model_block(first_slot, pairs, int'(active_ctrl[11:8]), active_floor, active_stepmax);
      check_changed(old_table, pattern);
      note($sformatf("apply %s ended after %0d of at most %0d cycles, %0d words changed", pattern, cycles,
                     bound, changed_words(old_table)));
    endtask

    // Blocks of 256 pairs whose apply meets short periodic holds
    // The pattern of 10 held cycles in 12 runs in both phases. Every other pattern runs once, in a
    // phase in which an access repeated only every 12 dclk cycles meets an unheld word each time; an
    // odd period meets fclk in both phases by itself.
    task apply_under_holds();
      int held [10];
      int periods [10];
      int phases [10];
      held = '{1, 2, 3, 6, 9, 11, 1, 1, 2, 3};
      periods = '{2, 4, 6, 12, 12, 12, 4, 9, 7, 10};
      phases = '{0, 0, 0, 0, 1, 0, 0, 0, 0, 0};
      note("apply under short periodic holds of wave_hold");
      wave_mode = WAVE_REGION;
      region_min = 0;
      region_max = PAIR_CODE_MAX;
      valid_percent = 100;
      hold_on();
      restart_fitter(0, 0, '0, 32'd32767);
      pattern_block(10, 12, 0);
      pattern_block(10, 12, 1);
      foreach (held[index]) pattern_block(held[index], periods[index], phases[index]);
      region_max = 16383;
      wave_mode = WAVE_IDENT;
      check_table("after the blocks under periodic holds");
    endtask

    // Run 5: fitter blocks end to end
    task run_fitter();
      real errors [$];
      int block_log;
      start_up();
      start_capture(400);
      block_log = 1;
      note("first block, compared bit for bit");
      set_shadow(control(1'b1, 1'b1, 1'b1, block_log, 0), active_capcfg, '0, 32'hFFFF);
      commit();
      fit_block(1'b1);
      errors.push_back(block_error);
      check_table("after the first block");
      for (int block = 1; block < 5; block++) begin
        if (block == 3) begin
          note("MU 1 from the next block");
          set_shadow(control(1'b1, 1'b1, 1'b1, block_log, 1), active_capcfg, '0, 32'hFFFF);
          commit();
        end
        fit_block();
        errors.push_back(block_error);
        if (errors[block] > errors[block - 1] * 1.15 + 1.0) begin
          fail($sformatf("mean error grew from %0.1f to %0.1f LSB", errors[block - 1], errors[block]));
        end
      end
      if (errors[4] > errors[0] * 0.6) fail($sformatf("mean error fell only from %0.1f to %0.1f LSB",
                                                      errors[0], errors[4]));
      hold_off();
      wait_dclk(300);
      hold_on();
      check_table("after five blocks");
      apply_under_holds();
      pass();
    endtask

    // Run 6: capture alignment across oclk phases, a lost oclk and invalid ADC words
    task run_capture();
      longint delta;
      bit both;
      longint step_ps;
      start_up();
      wave_mode = WAVE_IDENT;
      hold_on();
      load_table(400);
      adc_mode = ADC_SETTLING;
      adc_pick = random_range(0, 0, 3);
      step_ps = (2 * dclk_half_ps) / 8;
      for (int phase = 0; phase < 8; phase++) begin
        configure(control(1'b1, 1'b0, 1'b0, 0, 0), capture_config(16, adc_pick));
        wait_dclk(20);
        oclk_shift_ps = step_ps;
        adc_rebase = 1'b1;
        wait_oclk_slots(4);
        configure(control(1'b1, 1'b1, 1'b0, 0, 0), capture_config(16, adc_pick));
        wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
        expect_register(STATUS_ADDRESS, 32'h1 << CAP_STALE, 32'h1 << CAP_STALE, "CAP_STALE after alignment");
        measure_pairing(delta, both);
        if (!both) fail("snapshots did not cover both ADC word parities");
        note($sformatf("oclk phase %0d/8 of a dclk cycle: pairing %0d samples off, the same for every word",
                       phase + 1, delta));
      end

      note("block with a quarter of the ADC words invalid");
      calibrate();
      adc_valid_percent = 75;
      set_shadow(control(1'b1, 1'b1, 1'b1, 0, 1), active_capcfg, '0, 32'hFFFF);
      commit();
      fit_block();
      adc_valid_percent = 100;

      note("oclk lost for eight cycles");
      write_register(EVENTS_ADDRESS, 32'h7);
      oclk_run = 1'b0;
      wait_oclk_slots(8);
      oclk_run = 1'b1;
      wait_oclk_slots(8);
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN after a lost oclk");
      expect_register(EVENTS_ADDRESS, 32'h1 << CAP_REALIGNED, 32'h1 << CAP_REALIGNED, "CAP_REALIGNED");
      expect_register(STATUS_ADDRESS, 32'h1 << CAP_STALE, 32'h1 << CAP_STALE, "CAP_STALE after realignment");
      write_register(EVENTS_ADDRESS, 32'h1 << CAP_REALIGNED);
      expect_register(EVENTS_ADDRESS, 32'h1 << CAP_REALIGNED, '0, "CAP_REALIGNED after clearing");
      calibrate();
      fit_block();
      check_table("after realignment");
      pass();
    endtask

    // Run 7: pairs that the fitter must not use, the energy floor and the step clamp
    task run_filter();
      bit [31:0] floor_value;
      bit [31:0] stepmax;
      start_up();
      start_capture(400);
      set_shadow(control(1'b1, 1'b1, 1'b1, 0, 1), active_capcfg, '0, 32'hFFFF);
      commit();
      fit_block();

      note("hold kept on after apply while the ADC reports full-scale errors");
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM under hold");
      adc_mode = ADC_CONSTANT;
      adc_constant = 14'd16383;
      wait_dclk(1000);
      note("wave_valid low with adc_valid high");
      wave_mode = WAVE_IDLE;
      hold_off();
      wait_dclk(800);
      note("correction disabled");
      hold_on();
      wave_mode = WAVE_IDENT;
      set_shadow(control(1'b0, 1'b1, 1'b1, 0, 1), active_capcfg, '0, 32'hFFFF);
      commit();
      hold_off();
      wait_dclk(800);
      hold_on();
      expect_register(STATUS_ADDRESS, 32'h1 << FIT_ACCUM, 32'h1 << FIT_ACCUM, "FIT_ACCUM after unused pairs");

      floor_value = 32'd100;
      stepmax = 32'd24;
      note($sformatf("block with ENERGY_FLOOR %0d and STEP_MAX %0d", floor_value, stepmax));
      adc_mode = ADC_SETTLING;
      set_shadow(control(1'b1, 1'b1, 1'b1, 0, 1), active_capcfg, floor_value, stepmax);
      commit();
      fit_block();
      note($sformatf("%0d nodes under the floor with one light pair, %0d steps clamped, %0d free",
                     light_single_nodes, clamped_nodes, free_steps));
      if (light_single_nodes == 0 || clamped_nodes == 0 || free_steps == 0) begin
        fail("the block did not reach the floor, the clamp and a free step");
      end
      check_table("after the filtered block");
      pass();
    endtask

    // Resets
    task drst_alone();
      ahb_result_t result;
      bit [31:0] data;
      note("drst_n alone in mid-traffic");
      @(posedge vif.dclk);
      #((dclk_half_ps / 3) * 1ps);
      vif.drst_n = 1'b0;
      fork
        wait_dclk(DRST_MIN_CYCLES);
        begin
          wait_status(DCLK_RESET, 1'b1, 40, "DCLK_RESET");
          commit_transfer(result);
          if (result != AHB_ERROR) fail($sformatf("COMMIT in dclk reset ended %s", result_name(result)));
          ahb_transfer(1'b1, SNAP_ADDRESS, 3'd2, 32'h1, data, result);
          if (result != AHB_ERROR) fail($sformatf("SNAP write in dclk reset ended %s", result_name(result)));
          table_write(0, 5, ~word(table_model, 0, 5), result);
          if (result != AHB_ERROR) fail($sformatf("table write in dclk reset ended %s", result_name(result)));
          write_register(FLOOR_ADDRESS, 32'd77);
          expect_register(FLOOR_ADDRESS, 32'hFFFF_FFFF, 32'd77, "FLOOR in dclk reset");
          shadow_floor = 32'd77;
        end
      join
      #((dclk_half_ps / 3) * 1ps);
      vif.drst_n = 1'b1;
      wait_out_of_reset();
      wait_hclk(4);
      read_register(STATUS_ADDRESS, data);
      if (data[DCLK_RESET] || data[FIT_BUSY] || data[CAP_RUN]) fail($sformatf("STATUS %h after dclk reset", data));
      expect_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN, 32'h1 << DRST_SEEN, "DRST_SEEN");
      write_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN);
      expect_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN, '0, "DRST_SEEN after clearing");
      expect_register(BLOCKS_ADDRESS, 32'hFF, '0, "BLOCKS after dclk reset");
    endtask

    task orst_alone();
      note("orst_n alone in mid-traffic");
      write_register(EVENTS_ADDRESS, 32'h7);
      fork
        pulse_orst(ORST_MIN_CYCLES + 4);
        wait_status(OCLK_RESET, 1'b1, 40, "OCLK_RESET");
      join
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN after oclk reset");
      expect_register(EVENTS_ADDRESS, 32'h1 << CAP_REALIGNED, 32'h1 << CAP_REALIGNED, "CAP_REALIGNED");
      expect_register(STATUS_ADDRESS, (32'h1 << CAP_STALE) | (32'h1 << FIT_BUSY) | (32'h1 << OCLK_RESET),
                      (32'h1 << CAP_STALE) | (32'h1 << FIT_BUSY), "STATUS after oclk reset");
      commit();
      expect_register(STATUS_ADDRESS, 32'h1 << CAP_STALE, '0, "CAP_STALE after commit");
    endtask

    task reset_shadow_mirror();
      shadow_ctrl = '0;
      shadow_capcfg = 32'd16;
      shadow_floor = '0;
      shadow_stepmax = '0;
    endtask

    // Release hresetn and start a transfer that is sampled on the third edge after
    task hrst_release_and_access(int cycles);
      bit [31:0] data;
      ahb_result_t result;
      @(posedge vif.hclk);
      #(700ps);
      vif.hresetn = 1'b0;
      wait_hclk(cycles);
      #(700ps);
      vif.hresetn = 1'b1;
      reset_shadow_mirror();
      wait_hclk(2);
      ahb_transfer(1'b0, ID_ADDRESS, 3'd2, '0, data, result);
      if (result != AHB_OKAY || data[31:16] != 16'h5A44) fail($sformatf("first access after hclk reset ended %s with %h",
                                                                       result_name(result), data));
      if (address_wait != 0) fail("first access after hclk reset was not taken on the third edge");
    endtask

    task hrst_alone();
      bit [31:0] data;
      note("hresetn alone in mid-traffic");
      hrst_release_and_access(HRST_MIN_CYCLES + 3);
      expect_register(CTRL_ADDRESS, 32'hFFFF_FFFF, '0, "CTRL after hclk reset");
      expect_register(CAPCFG_ADDRESS, 32'hFFFF_FFFF, 32'd16, "CAPCFG after hclk reset");
      expect_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN, 32'h1 << DRST_SEEN, "DRST_SEEN after hclk reset");
      read_register(STATUS_ADDRESS, data);
      if (!data[FIT_BUSY] || !data[CAP_RUN]) fail($sformatf("STATUS %h: hclk reset stopped the fitter", data));
    endtask

    // Every handshake answers after a reset
    task check_handshakes();
      bit [31:0] value;
      value = random_word(0);
      commit();
      table_write_ok(1, 255, value);
      table_expect(1, 255, value, "scratch word");
      write_register(SNAP_ADDRESS, 32'h1);
    endtask

    typedef enum int {
      CROSS_COMMIT,
      CROSS_TABLE,
      CROSS_SNAP
    } crossing_t;

    function string crossing_name(crossing_t kind);
      case (kind)
        CROSS_COMMIT: return "COMMIT";
        CROSS_TABLE: return "table write";
        default: return "SNAP write";
      endcase
    endfunction

    task crossing_transfer(crossing_t kind, int bank, int address, bit [31:0] value,
                                     output ahb_result_t result);
      bit [31:0] data;
      case (kind)
        CROSS_COMMIT: commit_transfer(result);
        CROSS_TABLE: table_write(bank, address, value, result);
        default: ahb_transfer(1'b1, SNAP_ADDRESS, 3'd2, 32'h1, data, result);
      endcase
    endtask

    task drst_crossings(crossing_t kind);
      ahb_result_t result;
      int bank;
      int address;
      bit [31:0] old_word;
      bit [31:0] value;
      int outcomes [2];
      int served_in_row;
      outcomes = '{0, 0};
      served_in_row = 0;
      note($sformatf("drst_n in each dclk cycle of a %s", crossing_name(kind)));
      for (int offset = 0; offset < 48 && served_in_row < 3; offset++) begin
        configure(control(1'b1, 1'b0, 1'b0, 0, 0));
        set_shadow(control(1'b1, 1'b0, 1'b1, 0, 0), 32'd16, '0, 32'd32767);
        bank = random_range(0, 0, 1);
        address = random_range(0, 0, 254);
        old_word = word(table_model, bank, address);
        value = ~old_word;
        fork
          crossing_transfer(kind, bank, address, value, result);
          begin
            while (!data_phase_started) @(posedge vif.dclk);
            wait_dclk(offset);
            #((dclk_half_ps / 2) * 1ps);
            vif.drst_n = 1'b0;
            wait_dclk(DRST_MIN_CYCLES);
            #((dclk_half_ps / 2) * 1ps);
            vif.drst_n = 1'b1;
          end
        join
        if (result == AHB_ABORT) fail("transfer aborted without an hclk reset");
        outcomes[result == AHB_OKAY]++;
        served_in_row = (result == AHB_OKAY) ? served_in_row + 1 : 0;
        wait_out_of_reset();
        if (kind == CROSS_TABLE) table_expect(bank, address, word(table_model, bank, address), "after a cut write");
        expect_register(STATUS_ADDRESS, 32'h1 << FIT_BUSY, '0, "FIT_BUSY after dclk reset");
        check_handshakes();
      end
      note($sformatf("%0d ended ERROR, %0d OKAY", outcomes[0], outcomes[1]));
      if (outcomes[0] == 0 || outcomes[1] == 0) fail("the sweep did not cover both outcomes");
    endtask

    task hrst_crossings(crossing_t kind);
      ahb_result_t result;
      int bank;
      int address;
      bit [31:0] old_word;
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] status;
      int taken;
      taken = 0;
      note($sformatf("hresetn in each hclk cycle of a %s", crossing_name(kind)));
      for (int offset = 0; offset < 12; offset++) begin
        configure(control(1'b0, 1'b0, 1'b0, 0, 0));
        wait_status(FIT_BUSY, 1'b0, 100, "the fitter to stop");
        set_shadow(control(1'b1, 1'b0, 1'b1, 0, 0), 32'd16, '0, 32'd32767);
        bank = random_range(0, 0, 1);
        address = random_range(0, 0, 254);
        old_word = word(table_model, bank, address);
        value = ~old_word;
        fork
          crossing_transfer(kind, bank, address, value, result);
          begin
            while (!data_phase_started) @(posedge vif.dclk);
            wait_hclk(offset);
            #(700ps);
            vif.hresetn = 1'b0;
          end
        join
        wait_hclk(HRST_MIN_CYCLES);
        #(700ps);
        vif.hresetn = 1'b1;
        reset_shadow_mirror();
        while (hclk_in_reset) @(posedge vif.hclk);
        if (kind == CROSS_TABLE) begin
          table_read(bank, address, data, result);
          if (result != AHB_OKAY) fail("read-back after hclk reset refused");
          if (data !== old_word && data !== value) fail($sformatf("word reads %h, neither %h nor %h", data,
                                                                    old_word, value));
          set_word(table_model, bank, address, data);
          taken += data == value;
        end
        if (kind == CROSS_COMMIT) begin
          wait_hclk(8);
          read_status(status);
          active_corr = status[FIT_BUSY];
          corr_window = 1'b0;
          hold_off();
          wait_dclk(40);
          hold_on();
          taken += status[FIT_BUSY];
        end
        check_handshakes();
      end
      note($sformatf("%0d of 12 cut transfers took effect, each whole", taken));
      configure(control(1'b0, 1'b0, 1'b0, 0, 0));
    endtask

    // Run 8: each reset alone, and in each cycle of a transfer between clocks
    task run_resets();
      start_up();
      wave_mode = WAVE_RANDOM;
      valid_percent = 90;
      hold_on();
      load_table(2000);
      adc_mode = ADC_SETTLING;
      configure(control(1'b1, 1'b1, 1'b1, 8, 0), capture_config(200, 0));
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
      commit();
      hold_off();
      wait_dclk(200);
      drst_alone();
      wait_dclk(100);

      note("the first word after a dclk reset has a previous code of zero");
      wave_mode = WAVE_IDLE;
      pulse_drst(DRST_MIN_CYCLES + 5);
      wait_out_of_reset();
      configure(control(1'b1, 1'b1, 1'b1, 8, 0), capture_config(200, 0));
      wave_mode = WAVE_RANDOM;
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
      commit();
      wait_dclk(100);
      orst_alone();
      wait_dclk(100);
      hrst_alone();
      wait_dclk(100);

      hold_on();
      adc_mode = ADC_NOISE;
      drst_crossings(CROSS_COMMIT);
      drst_crossings(CROSS_TABLE);
      drst_crossings(CROSS_SNAP);
      hrst_crossings(CROSS_COMMIT);
      hrst_crossings(CROSS_TABLE);
      hrst_crossings(CROSS_SNAP);
      pass();
    endtask

    // Random bus activity until a reset starts
    bit chaos_stop = 1'b0;
    bit chaos_unknown = 1'b0;
    int chaos_bank = 0;
    int chaos_address = 0;

    task chaos_bus();
      ahb_result_t result;
      bit [31:0] data;
      bit [31:0] value;
      int choice;
      while (!chaos_stop) begin
        while (hclk_in_reset) @(posedge vif.hclk);
        choice = random_range(3, 0, 5);
        case (choice)
          0: begin
            value = control(chance(3, 50), chance(3, 70), chance(3, 70), 8, random_range(3, 0, 3));
            ahb_transfer(1'b1, CTRL_ADDRESS, 3'd2, value, data, result);
            if (result == AHB_OKAY) shadow_ctrl = value;
            if (!chaos_stop && !hclk_in_reset) commit_transfer(result);
          end
          1: begin
            chaos_bank = random_range(3, 0, 1);
            chaos_address = (random_range(3, 5, 7) << 5) | random_range(3, 20, 30);
            chaos_unknown = 1'b1;
            table_write(chaos_bank, chaos_address, random_word(3), result);
            if (result != AHB_ABORT) chaos_unknown = 1'b0;
          end
          2: table_read(random_range(3, 0, 1), random_range(3, 0, 255), data, result);
          3: ahb_transfer(1'b1, SNAP_ADDRESS, 3'd2, 32'h1, data, result);
          default: ahb_transfer(1'b0, STATUS_ADDRESS, 3'd2, '0, data, result);
        endcase
      end
    endtask

    task reset_at_minimum(bit dclk_reset, bit oclk_reset, bit hclk_reset);
      fork
        if (dclk_reset) begin
          wait_dclk(random_range(0, 0, 20));
          @(posedge vif.dclk);
          #((random_range(0, 20, int'(2 * dclk_half_ps) - 20)) * 1ps);
          chaos_stop = 1'b1;
          vif.drst_n = 1'b0;
          #((DRST_MIN_CYCLES * 2 * dclk_half_ps) * 1ps);
          vif.drst_n = 1'b1;
        end
        if (oclk_reset) begin
          wait_dclk(random_range(0, 0, 20));
          @(posedge vif.oclk);
          #((random_range(0, 20, int'(oclk_high_ps + oclk_low_ps) - 20)) * 1ps);
          chaos_stop = 1'b1;
          vif.orst_n = 1'b0;
          #((ORST_MIN_CYCLES * (oclk_high_ps + oclk_low_ps)) * 1ps);
          vif.orst_n = 1'b1;
        end
        if (hclk_reset) begin
          wait_dclk(random_range(0, 0, 20));
          @(posedge vif.hclk);
          #((random_range(0, 20, int'(2 * HCLK_HALF_PS) - 20)) * 1ps);
          chaos_stop = 1'b1;
          vif.hresetn = 1'b0;
          reset_shadow_mirror();
          #((HRST_MIN_CYCLES * 2 * HCLK_HALF_PS) * 1ps);
          vif.hresetn = 1'b1;
        end
      join
    endtask

    // After a reset, every function works again
    task function_check(bit after_dclk_reset);
      bit [31:0] data;
      longint delta;
      bit both;
      wait_status_out_of_reset();
      hold_on();
      read_register(STATUS_ADDRESS, data);
      if (data[DCLK_RESET] || data[OCLK_RESET]) fail($sformatf("STATUS %h after the reset", data));
      if (after_dclk_reset) begin
        if (data[FIT_BUSY] || data[CAP_RUN]) fail($sformatf("STATUS %h after dclk reset", data));
        expect_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN, 32'h1 << DRST_SEEN, "DRST_SEEN");
      end
      if (chaos_unknown) begin
        table_write_ok(chaos_bank, chaos_address, random_word(0));
        chaos_unknown = 1'b0;
      end
      check_handshakes();
      adc_mode = ADC_SETTLING;
      configure(control(1'b1, 1'b1, 1'b1, 8, 0), capture_config(200, 0));
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
      commit();
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM");
      wave_mode = WAVE_RANDOM;
      valid_percent = 100;
      hold_off();
      wait_dclk(300);
      hold_on();
      write_register(SNAP_ADDRESS, 32'h1);
      wait_hclk(20);
      expect_register(SNAP_ADDRESS, 32'h8000_0000, 32'h8000_0000, "SNAP_VALID");
      write_register(EVENTS_ADDRESS, 32'h7);
    endtask

    // Reset entry at each phase of dclk
    // Each entry is timed from exit edge 1 of the last dclk reset. fclk rises on exit edges 4, 6 and
    // so on, so an odd count from exit edge 1 to entry edge 1 puts an fclk edge on entry edge 1, and
    // an even count does not. The hold is exactly the minimum length, so the release falls at the
    // same phase of dclk as the entry.
    localparam int ENTRY_CYCLES = 600;

    longint entry_anchor = 0;
    int entries = 0;

    task drst_at_phase(longint phase_ps, bit fclk_edge, bit quiet_release, crossing_t kind);
      ahb_result_t result;
      bit [31:0] status;
      bit [31:0] cleared;
      bit [31:0] value;
      int bank;
      int address;
      longint target;
      string position;
      string release_kind;
      string fclk_state;
      bank = random_range(0, 0, 1);
      address = random_range(0, 0, 255);
      value = ~word(table_model, bank, address);
      position = (phase_ps < dclk_half_ps) ? "high" : "low";
      release_kind = quiet_release ? "quiet" : "busy";
      fclk_state = fclk_edge ? "an fclk edge" : "no fclk edge";
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM before the reset");
      target = entry_anchor + ENTRY_CYCLES + (fclk_edge ? 0 : 1);
      if (dcycle >= target) fail($sformatf("the checks after the last reset ran past cycle %0d", target));

      // Pull drst_n low mid-traffic
      while (dcycle < target) @(posedge vif.dclk);
      #(phase_ps * 1ps);
      vif.drst_n = 1'b0;
      entries++;
      note($sformatf("drst_n falls %0d ps after a dclk rise (%s phase), %s on edge 1, %s release, %s refused",
                     phase_ps, position, fclk_state, release_kind, crossing_name(kind)));

      // Hold it for the minimum length while a transfer is refused
      fork
        begin
          #((DRST_MIN_CYCLES * 2 * dclk_half_ps) * 1ps);
          wave_mode = quiet_release ? WAVE_IDLE : WAVE_RANDOM;
          vif.drst_n = 1'b1;
        end
        begin
          crossing_transfer(kind, bank, address, value, result);
          if (result != AHB_ERROR) fail($sformatf("%s in dclk reset ended %s", crossing_name(kind),
                                                  result_name(result)));
          wait_status(DCLK_RESET, 1'b1, 12, "DCLK_RESET");
          if (vif.drst_n !== 1'b0) fail($sformatf("the refused %s ended after the release", crossing_name(kind)));
        end
      join

      // Check the cleared state
      // CAP_STALE is left out, because no value after a dclk reset is given for it.
      cleared = (32'h1 << DCLK_RESET) | (32'h1 << OCLK_RESET) | (32'h1 << CAP_RUN) | (32'h1 << TBL_MID_UPDATE) |
                (32'h1 << FIT_BUSY) | (32'h1 << FIT_ACCUM);
      wait_out_of_reset();
      wait_hclk(4);
      read_status(status);
      if ((status & cleared) !== '0) fail($sformatf("STATUS %h after the reset", status));
      expect_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN, 32'h1 << DRST_SEEN, "DRST_SEEN");
      write_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN);
      expect_register(BLOCKS_ADDRESS, 32'hFF, '0, "BLOCKS after the reset");
      table_expect(bank, address, word(table_model, bank, address), "after the reset");
      if (!quiet_release && first_word_cycle < 0) fail("no valid word on the third edge after the release");
      if (!quiet_release && !first_word_out) fail("the word taken on the third edge after the release did not leave");
      if (quiet_release && first_word_cycle >= 0) fail("a valid word followed a quiet release");

      // Restart correction, capture and the fitter
      // After a quiet release the first valid word arrives with correction on, so lane 0 shows the
      // cleared previous code.
      commit();
      wave_mode = WAVE_RANDOM;
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN after the reset");
      expect_register(STATUS_ADDRESS, 32'h1 << CAP_STALE, 32'h1 << CAP_STALE, "CAP_STALE after alignment");
      commit();
      entry_anchor = release_cycle;
    endtask

    // Sweep the entry over one dclk period, from just after a rising edge to just before the next
    task drst_phase_sweep();
      longint period;
      longint phases [12];
      crossing_t kinds [3];
      period = 2 * dclk_half_ps;
      phases = '{1, period / 16, period / 8, period / 4, 3 * period / 8, dclk_half_ps - 1, dclk_half_ps + 1,
                 5 * period / 8, 3 * period / 4, 7 * period / 8, period - period / 16, period - 1};
      kinds = '{CROSS_COMMIT, CROSS_TABLE, CROSS_SNAP};
      note($sformatf("drst_n entry at %0d phases of dclk in mid-traffic", $size(phases)));
      wave_mode = WAVE_RANDOM;
      valid_percent = 100;
      hold_toggle_percent = 0;
      adc_mode = ADC_SETTLING;
      hold_off();
      configure(control(1'b1, 1'b1, 1'b1, 8, 0), capture_config(200, 0));
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
      commit();
      entry_anchor = release_cycle + 2 * ((dcycle - release_cycle) / 2);
      foreach (phases[index]) begin
        drst_at_phase(phases[index], index % 2 == 0, 1'b0, kinds[(2 * index) % 3]);
        drst_at_phase(phases[index], index % 2 == 1, 1'b1, kinds[(2 * index + 1) % 3]);
      end
      note($sformatf("%0d resets entered and released at %0d phases", entries, $size(phases)));
    endtask

    // Run 9: every reset at its minimum length, alone and together, from a random state, then drst_n
    // entered at each phase of dclk
    task run_reset_lengths();
      string names [4];
      names = '{"drst_n", "orst_n", "hresetn", "all three resets"};
      start_up();
      hold_on();
      load_table(2000);
      for (int scenario = 0; scenario < 4; scenario++) begin
        note($sformatf("%s at minimum length from a random state", names[scenario]));
        wave_mode = WAVE_REGION;
        region_max = 8000;
        valid_percent = 80;
        hold_toggle_percent = 5;
        adc_mode = ADC_SETTLING;
        chaos_stop = 1'b0;
        fork
          chaos_bus();
          begin
            wait_dclk(random_range(0, 100, 400));
            reset_at_minimum(scenario == 0 || scenario == 3, scenario == 1 || scenario == 3,
                             scenario == 2 || scenario == 3);
          end
        join
        hold_toggle_percent = 0;
        function_check(scenario == 0 || scenario == 3);
      end
      drst_phase_sweep();
      pass();
    endtask

    // Run 10: commit from armed idle with the fitter off
    task run_commit_idle();
      quiet_idle = 1'b1;
      start_up();
      wave_mode = WAVE_IDLE;
      load_table(4000);
      adc_mode = ADC_NOISE;
      configure(control(1'b1, 1'b0, 1'b0, 0, 0));
      wait_dclk(300);
      expect_register(STATUS_ADDRESS, 32'h1 << FIT_BUSY, '0, "FIT_BUSY in idle");

      note("COMMIT of FIT_EN with correction off, from idle");
      configure(control(1'b0, 1'b1, 1'b1, 2, 3), capture_config(100, 2), 32'd50, 32'd1000);
      wait_status(FIT_ACCUM, 1'b1, 400, "the fitter to start from idle");
      wait_status(CAP_RUN, 1'b1, 200, "capture to start from idle");
      wave_mode = WAVE_RANDOM;
      wait_dclk(60);
      wave_mode = WAVE_IDLE;
      wait_dclk(300);

      note("COMMIT of correction on, from idle");
      configure(control(1'b1, 1'b1, 1'b1, 2, 3), capture_config(100, 2), 32'd50, 32'd1000);
      wave_mode = WAVE_RANDOM;
      wait_dclk(60);
      wave_mode = WAVE_IDLE;
      wait_dclk(300);

      note("COMMIT of correction and fitter off, from idle");
      configure(control(1'b0, 1'b0, 1'b0, 0, 0));
      wait_status(FIT_BUSY, 1'b0, 100, "the fitter to stop");
      wave_mode = WAVE_RANDOM;
      wait_dclk(60);
      pass();
    endtask

    // Read STATUS and BLOCKS in turn across a dclk reset
    // Once STATUS has shown DCLK_RESET, no block has been applied since the last dclk reset, so
    // every later read of BLOCKS must give 0 until the next block.
    task blocks_across_reset();
      bit [31:0] status;
      bit [31:0] count;
      longint start;
      int reads_in_reset;
      int reads_after;
      bit reset_seen;
      read_register(BLOCKS_ADDRESS, count);
      if (count[7:0] == 8'd0) fail("BLOCKS reads 0 before the dclk reset");
      note($sformatf("dclk reset with BLOCKS at %0d, STATUS and BLOCKS read in turn", count[7:0]));
      reset_seen = 1'b0;
      reads_in_reset = 0;
      reads_after = 0;
      start = transfers;
      fork
        pulse_drst(DRST_MIN_CYCLES + 20);
        while (reads_after < 16 && transfers - start < 200) begin
          read_status(status);
          read_register(BLOCKS_ADDRESS, count);
          reset_seen = reset_seen || status[DCLK_RESET];
          reads_in_reset += int'(status[DCLK_RESET]);
          reads_after += int'(reset_seen && !status[DCLK_RESET]);
          if (reset_seen && count[7:0] != 8'd0) begin
            fail($sformatf("BLOCKS reads %0d %s", count[7:0], status[DCLK_RESET] ? "while DCLK_RESET reads 1" :
                           "after the dclk reset"));
          end
        end
      join
      if (reads_in_reset == 0) fail("no read of STATUS showed DCLK_RESET");
      wait_out_of_reset();
      expect_register(BLOCKS_ADDRESS, 32'hFF, '0, "BLOCKS after the dclk reset");
      note($sformatf("BLOCKS read 0 in %0d reads with DCLK_RESET set and %0d after", reads_in_reset, reads_after));
    endtask

    // Run 11: a block of 2^16 pairs on one node at full weight and full-scale error, then a
    // block of heavy pairs on a node of another accumulator
    task run_energy();
      bit [31:0] blocks_before;
      int mu;
      int bank;
      int address;
      dpd_table old_table;
      start_up();
      wave_mode = WAVE_CONSTANT;
      constant_code = '0;
      hold_on();
      load_table(400);
      adc_mode = ADC_CONSTANT;
      adc_constant = 14'd16383;
      mu = 4;
      configure(control(1'b1, 1'b1, 1'b0, 8, mu), capture_config(200, 0), '0, 32'd32767);
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN");
      set_shadow(control(1'b1, 1'b1, 1'b1, 8, mu), capture_config(200, 0), '0, 32'd32767);
      commit();
      read_register(BLOCKS_ADDRESS, blocks_before);
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM");
      note("65536 pairs at prev = cur = 0 with the ADC at full scale");
      hold_off();
      wait_dclk(5 * 65536 / 2);
      wait_status(FIT_ACCUM, 1'b0, 4000, "the block to fill");
      hold_on();
      wait_blocks(blocks_before + 1, 4000);
      acc_clear();
      for (int pair = 0; pair < 65536; pair++) accumulate(14'd0, 14'd0, 14'd16383);
      note($sformatf("model sums at node (0,0): error %0d, energy %0d", acc_error(0, 0), acc_energy(0, 0)));
      void'(solve_steps(mu, 0, 32767));
      void'(apply(table_model));
      table_expect(0, 0, word(table_model, 0, 0), "node (0,0)");
      for (int trial = 0; trial < 16; trial++) begin
        bank = trial % 2;
        address = random_range(0, 1, 255);
        table_expect(bank, address, word(table_model, bank, address), "nodes without pairs");
      end

      // Code 15327 gives node (14,29) weight 495 of every pair. The node lies in accumulator 1,
      // so the energy field of that macro also carries a large sum (244,736).
      note("512 pairs at prev = cur = 15327 on node (14,29) of accumulator 1");
      configure(control(1'b1, 1'b1, 1'b0, 1, mu), capture_config(200, 0), '0, 32'd32767);
      wait_status(FIT_BUSY, 1'b0, 100, "the fitter to stop");
      constant_code = 14'd15327;
      set_shadow(control(1'b1, 1'b1, 1'b1, 1, mu), capture_config(200, 0), '0, 32'd32767);
      commit();
      read_register(BLOCKS_ADDRESS, blocks_before);
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM");
      hold_off();
      wait_status(FIT_ACCUM, 1'b0, 4000, "the block to fill");
      hold_on();
      wait_blocks(blocks_before + 1, 4000);
      acc_clear();
      for (int pair = 0; pair < 512; pair++) accumulate(14'd15327, 14'd15327, 14'd16383);
      note($sformatf("model sums at node (14,29): error %0d, energy %0d", acc_error(14, 29), acc_energy(14, 29)));
      void'(solve_steps(mu, 0, 32767));
      void'(apply(table_model));
      check_table("after the block on node (14,29)");

      // Count again from the dclk reset
      blocks_across_reset();
      note("the block on node (14,29) again, the first after the reset");
      write_register(EVENTS_ADDRESS, 32'h4);
      configure(control(1'b1, 1'b1, 1'b0, 1, mu), capture_config(200, 0), '0, 32'd32767);
      wait_status(CAP_RUN, 1'b1, 200, "CAP_RUN after the reset");
      set_shadow(control(1'b1, 1'b1, 1'b1, 1, mu), capture_config(200, 0), '0, 32'd32767);
      commit();
      wait_status(FIT_ACCUM, 1'b1, 400, "FIT_ACCUM");
      expect_register(BLOCKS_ADDRESS, 32'hFF, '0, "BLOCKS before the first block after the reset");
      hold_off();
      wait_status(FIT_ACCUM, 1'b0, 4000, "the block to fill");
      hold_on();
      expect_register(BLOCKS_ADDRESS, 32'hFF, '0, "BLOCKS while the first block after the reset is solved");
      wait_blocks(32'd1, 4000);
      expect_register(EVENTS_ADDRESS, 32'h4, 32'h4, "BLOCK_DONE after the reset");
      old_table = copy_table(table_model);
      acc_clear();
      for (int pair = 0; pair < 512; pair++) accumulate(14'd15327, 14'd15327, 14'd16383);
      void'(solve_steps(mu, 0, 32767));
      void'(apply(table_model));
      check_changed(old_table, "after the reset");
      note($sformatf("BLOCKS counts 1 and %0d words changed", changed_words(old_table)));
      pass();
    endtask

    // Run 12: register map
    task run_registers();
      bit [31:0] data;
      bit [31:0] pattern;
      ahb_result_t result;
      start_up();
      note("reset values");
      expect_register(ID_ADDRESS, 32'hFFFF_FFFF, {16'h5A44, 8'(lanes), 8'h01}, "ID");
      expect_register(CTRL_ADDRESS, 32'hFFFF_FFFF, '0, "CTRL");
      expect_register(CAPCFG_ADDRESS, 32'hFFFF_FFFF, 32'd16, "CAPCFG");
      expect_register(FLOOR_ADDRESS, 32'hFFFF_FFFF, '0, "FLOOR");
      expect_register(STEPMAX_ADDRESS, 32'hFFFF_FFFF, '0, "STEPMAX");
      expect_register(COMMIT_ADDRESS, 32'hFFFF_FFFF, '0, "COMMIT");
      expect_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, 32'h1 << DRST_SEEN, "EVENTS");
      expect_register(BLOCKS_ADDRESS, 32'hFFFF_FFFF, '0, "BLOCKS");
      expect_register(SNAP_ADDRESS, 32'h8000_0000, '0, "SNAP_VALID");
      expect_register(STATUS_ADDRESS, 32'hFFFF_FFFF, '0, "STATUS");

      note("shadow registers keep their own bits");
      for (int trial = 0; trial < 6; trial++) begin
        pattern = (trial == 0) ? 32'hFFFF_FFFF : (trial == 1) ? 32'h0 : random_word(0);
        write_register(CTRL_ADDRESS, pattern);
        write_register(CAPCFG_ADDRESS, ~pattern);
        write_register(FLOOR_ADDRESS, pattern);
        write_register(STEPMAX_ADDRESS, ~pattern);
        expect_register(CTRL_ADDRESS, 32'hFFFF_FFFF, pattern & 32'h0000_0FF7, "CTRL");
        expect_register(CAPCFG_ADDRESS, 32'hFFFF_FFFF, ~pattern & 32'h0003_01FF, "CAPCFG");
        expect_register(FLOOR_ADDRESS, 32'hFFFF_FFFF, pattern & 32'h01FF_FFFF, "FLOOR");
        expect_register(STEPMAX_ADDRESS, 32'hFFFF_FFFF, ~pattern & 32'h0000_FFFF, "STEPMAX");
      end

      note("read-only registers ignore writes");
      write_register(ID_ADDRESS, 32'h0);
      write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
      write_register(BLOCKS_ADDRESS, 32'hFF);
      expect_register(ID_ADDRESS, 32'hFFFF_FFFF, {16'h5A44, 8'(lanes), 8'h01}, "ID after a write");
      expect_register(STATUS_ADDRESS, 32'hFFFF_FFFF, '0, "STATUS after a write");
      expect_register(BLOCKS_ADDRESS, 32'hFFFF_FFFF, '0, "BLOCKS after a write");

      note("EVENTS clears on ones");
      write_register(EVENTS_ADDRESS, 32'hFFFF_FFF9);
      expect_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, 32'h1 << DRST_SEEN, "EVENTS after writing zero to DRST_SEEN");
      write_register(EVENTS_ADDRESS, 32'h1 << DRST_SEEN);
      expect_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, '0, "EVENTS after clearing");

      note("sizes, alignment and the map");
      write_register(CTRL_ADDRESS, 32'h0000_0123);
      expect_error(1'b1, CTRL_ADDRESS, 3'd1, "halfword register write");
      expect_error(1'b1, CTRL_ADDRESS, 3'd0, "byte register write");
      expect_error(1'b1, CTRL_ADDRESS | 12'h1, 3'd0, "byte register write at an odd address");
      expect_error(1'b0, CTRL_ADDRESS, 3'd0, "byte register read");
      expect_error(1'b1, CTRL_ADDRESS | 12'h2, 3'd2, "misaligned register write");
      expect_error(1'b1, COMMIT_ADDRESS, 3'd1, "halfword COMMIT");
      expect_error(1'b1, 12'h028, 3'd2, "write past the registers");
      expect_error(1'b0, 12'h3F0, 3'd2, "read past the registers");
      expect_register(CTRL_ADDRESS, 32'hFFFF_FFFF, 32'h0000_0123, "CTRL after refused writes");

      note("bursts are served as single transfers");
      ahb_transfer(1'b1, FLOOR_ADDRESS, 3'd2, 32'h0000_4321, data, result, 2'b11);
      if (result != AHB_OKAY) fail("SEQ write refused");
      ahb_transfer(1'b0, FLOOR_ADDRESS, 3'd2, '0, data, result, 2'b11);
      if (result != AHB_OKAY || data != 32'h0000_4321) fail($sformatf("SEQ read gave %h", data));
      vif.hprot = 4'b1110;
      expect_register(FLOOR_ADDRESS, 32'hFFFF_FFFF, 32'h0000_4321, "FLOOR with other HPROT");
      vif.hprot = 4'b0011;

      note("COMMIT reads zero and the active registers keep the old values");
      write_register(CTRL_ADDRESS, '0);
      write_register(COMMIT_ADDRESS, 32'hFFFF_FFFF);
      expect_register(COMMIT_ADDRESS, 32'hFFFF_FFFF, '0, "COMMIT after a write");
      pass();
    endtask

    // Watchdog in simulated time
    task watchdog(longint limit_us);
      #(limit_us * 1us);
      fail($sformatf("watchdog: no verdict after %0d us", limit_us));
    endtask

    task main();
      real period_ns;
      longint seed;
      longint limit_us;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6757;
      dclk_half_ps = longint'(period_ns * 500.0 + 0.5);
      oclk_high_ps = (5 * dclk_half_ps) / 2;
      oclk_low_ps = 5 * dclk_half_ps - oclk_high_ps;
      oclk_start_ps = (7 * dclk_half_ps) / 5;
      for (int stream = 0; stream < 4; stream++) begin
        random_state[stream] = 64'(seed) * 64'h2545F4914F6CDD1D + 64'(stream) * 64'h9E3779B97F4A7C15;
      end
      foreach (slot_first[i]) slot_first[i] = -1;
      foreach (slot_valid[i]) slot_valid[i] = 1'b0;
      foreach (intended[i]) intended[i] = '0;
      foreach (corrected[i]) corrected[i] = 2'd0;
      foreach (emitted[i]) emitted[i] = '0;
      table_model = new();
      note($sformatf("seed %0d, dclk %0d ps, oclk %0d ps, hclk %0d ps", seed, 2 * dclk_half_ps,
                     oclk_high_ps + oclk_low_ps, 2 * HCLK_HALF_PS));
      limit_us = 2000;
      fork
        run_dclk();
        run_hclk();
        run_oclk();
        dclk_rise_loop();
        dclk_fall_loop();
        hclk_rise_loop();
        oclk_rise_loop();
        hclk_monitor_loop();
        watchdog(limit_us);
      join_none
      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "bypass": run_bypass();
        "table": run_table();
        "fitter": run_fitter();
        "capture": run_capture();
        "filter": run_filter();
        "resets": run_resets();
        "reset_lengths": run_reset_lengths();
        "commit_idle": run_commit_idle();
        "energy": run_energy();
        "registers": run_registers();
        default: fail($sformatf("no run named %s", test_name));
      endcase
    endtask
  endclass

  dpd_bench bench;

  initial begin
    bench = new(bus);
    bench.main();
  end

endmodule
