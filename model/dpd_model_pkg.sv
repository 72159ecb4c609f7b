// Zeolite-DPD reference model

package dpd_model_pkg;

  // Table and macro sizes
  localparam int ROWS = 16;
  localparam int COLUMNS = 32;
  localparam int BANK_WORDS = 256;
  localparam int CODE_MAX = 16383;
  localparam int MAX_LANES = 8;
  localparam int ACC_MACROS = 4;
  localparam int ACC_WORDS = 128;
  localparam int ERROR_BITS = 39;
  localparam int ENERGY_BITS = 25;
  localparam int CAP_OFFSET_MIN = 16;

  typedef shortint node_t;
  typedef bit [31:0] bank_word_t;
  typedef bank_word_t bank_image_t [2][BANK_WORDS];
  typedef node_t node_table_t [ROWS][COLUMNS];

  // Hold one table replica
  // Write the table only through set_word or the loaders, because set_word refreshes
  // nodes[r][c], the low half of word (r, c). The bank words are the state.
  class dpd_table;
    bank_word_t words [2][BANK_WORDS];
    node_t nodes [ROWS][COLUMNS];
  endclass

  // Place nodes in the banks
  function automatic int node_bank(int row);
    return row & 1;
  endfunction

  function automatic int node_address(int row, int column);
    return ((row >> 1) << 5) | (column & 31);
  endfunction

  function automatic int address_row(int bank, int address);
    return 2 * ((address >> 5) & 7) + (bank & 1);
  endfunction

  function automatic int address_column(int address);
    return address & 31;
  endfunction

  // Read and write bank words
  function automatic bank_word_t word(dpd_table tbl, int bank, int address);
    return tbl.words[bank & 1][address & 255];
  endfunction

  function automatic void set_word(dpd_table tbl, int bank, int address, bank_word_t data);
    tbl.words[bank & 1][address & 255] = data;
    tbl.nodes[address_row(bank, address)][address_column(address)] = node_t'(data[15:0]);
  endfunction

  function automatic node_t node(dpd_table tbl, int row, int column);
    bank_word_t data;
    data = word(tbl, node_bank(row), node_address(row, column));
    return node_t'(data[15:0]);
  endfunction

  // Load and unload whole tables
  function automatic dpd_table from_words(bank_image_t words);
    dpd_table tbl;
    tbl = new();
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < BANK_WORDS; address++) begin
        set_word(tbl, bank, address, words[bank][address]);
      end
    end
    return tbl;
  endfunction

  function automatic bank_image_t to_words(dpd_table tbl);
    return tbl.words;
  endfunction

  // Column 31 words take last_high in their upper half, because no node lies to their right.
  function automatic dpd_table from_nodes(node_table_t nodes, bit [15:0] last_high = 16'h0000);
    dpd_table tbl;
    bit [15:0] high;
    tbl = new();
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        high = (column < COLUMNS - 1) ? 16'(nodes[row][column + 1]) : last_high;
        set_word(tbl, node_bank(row), node_address(row, column), {high, nodes[row][column]});
      end
    end
    return tbl;
  endfunction

  function automatic dpd_table copy_table(dpd_table source);
    return from_words(source.words);
  endfunction

  // Index a code pair
  function automatic void index(input bit [13:0] prev, input bit [13:0] cur,
                                output int row, output int column,
                                output int row_fraction, output int column_fraction);
    bit [17:0] p;
    bit [18:0] q;
    p = 18'(prev) * 18'd15;
    q = 19'(cur) * 19'd31;
    row = int'(p[17:14]);
    row_fraction = int'(p[13:4]);
    column = int'(q[18:14]);
    column_fraction = int'(q[13:4]);
  endfunction

  // Interpolate at full precision
  // The four corners are taken from two bank words, exactly as a lane reads them. For
  // an odd row the upper row comes from the even bank at the next address.
  function automatic longint interpolation_sum(dpd_table tbl, bit [13:0] prev, bit [13:0] cur);
    int row;
    int column;
    int fr;
    int fc;
    bank_word_t lower;
    bank_word_t upper;
    longint n00;
    longint n01;
    longint n10;
    longint n11;

    index(prev, cur, row, column, fr, fc);
    lower = word(tbl, node_bank(row), node_address(row, column));
    upper = word(tbl, node_bank(row + 1), node_address(row + 1, column));
    n00 = longint'(node_t'(lower[15:0]));
    n01 = longint'(node_t'(lower[31:16]));
    n10 = longint'(node_t'(upper[15:0]));
    n11 = longint'(node_t'(upper[31:16]));

    return (n00 <<< 20) + ((longint'(fc) * (n01 - n00)) <<< 10)
           + longint'(fr) * (((n10 - n00) <<< 10) + longint'(fc) * (n11 - n10 - n01 + n00));
  endfunction

  function automatic bit [13:0] correct(dpd_table tbl, bit [13:0] prev, bit [13:0] cur);
    longint total;
    total = (longint'(cur) <<< 24) + interpolation_sum(tbl, prev, cur) + (longint'(1) <<< 23);
    total = total >>> 24;
    if (total < 0) return 14'd0;
    if (total > longint'(CODE_MAX)) return 14'(CODE_MAX);
    return 14'(total);
  endfunction

  // Correct a word of lanes
  function automatic bit [13:0] lane_code(bit [127:0] data, int lane);
    return data[16 * lane +: 14];
  endfunction

  function automatic bit [13:0] last_lane_code(bit [127:0] data, int lanes = MAX_LANES);
    return lane_code(data, lanes - 1);
  endfunction

  // Lane 0 takes last_code, which is lane LANES-1 of the last word with wave_valid set
  // (zero after a dclk reset). Bits above the lanes are zero.
  function automatic bit [127:0] correct_word(dpd_table tbl, bit [127:0] data,
                                              bit [13:0] last_code, int lanes = MAX_LANES);
    bit [127:0] result;
    bit [13:0] prev;
    result = '0;
    prev = last_code;
    for (int lane = 0; lane < lanes; lane++) begin
      result[16 * lane +: 16] = {data[16 * lane + 14 +: 2],
                                 correct(tbl, prev, lane_code(data, lane))};
      prev = lane_code(data, lane);
    end
    return result;
  endfunction

  // Form dac_data for one input word
  function automatic bit [127:0] dac_word(dpd_table tbl, bit [127:0] data, bit valid, bit hold,
                                          bit corr_en, bit [13:0] last_code,
                                          int lanes = MAX_LANES);
    bit [127:0] mask;
    mask = '0;
    for (int lane = 0; lane < lanes; lane++) mask[16 * lane +: 16] = 16'hFFFF;
    if (!valid) return '0;
    if (hold || !corr_en) return data & mask;
    return correct_word(tbl, data, last_code, lanes);
  endfunction

  // Hold the accumulator macros
  bit [63:0] accumulator [ACC_MACROS][ACC_WORDS];

  function automatic int node_macro(int row, int column);
    return 2 * (row & 1) + (column & 1);
  endfunction

  function automatic int macro_address(int row, int column);
    return ((row >> 1) << 4) | ((column >> 1) & 15);
  endfunction

  function automatic bit [63:0] acc_word(int row, int column);
    return accumulator[node_macro(row, column)][macro_address(row, column)];
  endfunction

  function automatic void set_acc_word(int row, int column, bit [63:0] data);
    accumulator[node_macro(row, column)][macro_address(row, column)] = data;
  endfunction

  function automatic longint acc_error(int row, int column);
    bit [63:0] data;
    data = acc_word(row, column);
    return longint'(signed'(data[38:0]));
  endfunction

  function automatic longint acc_energy(int row, int column);
    bit [63:0] data;
    data = acc_word(row, column);
    return longint'({1'b0, data[63:39]});
  endfunction

  function automatic void acc_clear();
    foreach (accumulator[macro, address]) accumulator[macro][address] = '0;
  endfunction

  // Weigh a corner in units of 2^-9
  function automatic int corner_weight(int fr, int fc, int corner);
    longint w11;
    longint full;
    w11 = longint'(fr) * fc;
    case (corner)
      0: full = (longint'(1) << 20) - longint'(fr) * 1024 - longint'(fc) * 1024 + w11;
      1: full = longint'(fc) * 1024 - w11;
      2: full = longint'(fr) * 1024 - w11;
      default: full = w11;
    endcase
    full = full >> 11;
    return (full > 511) ? 511 : int'(full);
  endfunction

  function automatic int pair_error(bit [13:0] adc, bit [13:0] cur);
    int difference;
    difference = int'(adc) - int'(cur);
    if (difference > 8191) return 8191;
    if (difference < -8191) return -8191;
    return difference;
  endfunction

  // Accumulate one used pair
  // Both fields wrap at their own widths, as the macro word does.
  function automatic void accumulate(bit [13:0] prev, bit [13:0] cur, bit [13:0] adc);
    int row;
    int column;
    int fr;
    int fc;
    int weight;
    int error;
    int node_row;
    int node_column;
    bit [38:0] error_sum;
    bit [24:0] energy_sum;
    bit [63:0] data;

    index(prev, cur, row, column, fr, fc);
    error = pair_error(adc, cur);
    for (int corner = 0; corner < 4; corner++) begin
      node_row = row + corner / 2;
      node_column = column + corner % 2;
      weight = corner_weight(fr, fc, corner);
      data = acc_word(node_row, node_column);
      error_sum = data[ERROR_BITS-1:0] + ERROR_BITS'(longint'(weight) * error);
      energy_sum = data[63:ERROR_BITS] + ENERGY_BITS'((weight * weight) >> 9);
      set_acc_word(node_row, node_column, {energy_sum, error_sum});
    end
  endfunction

  // Solve one node
  function automatic longint effective_step_max(int step_max);
    longint limit;
    limit = longint'(step_max) & 64'hFFFF;
    return (limit > 32767) ? 32767 : limit;
  endfunction

  function automatic node_t node_step(longint error_sum, longint energy_sum, int mu,
                                      longint energy_floor, int step_max);
    longint quotient;
    longint step;
    longint limit;
    if (energy_sum == 0 || energy_sum < energy_floor) return 0;
    quotient = (16 * error_sum) / energy_sum;
    step = (-quotient) >>> ((mu & 15) + 2);
    limit = effective_step_max(step_max);
    if (step > limit) step = limit;
    if (step < -limit) step = -limit;
    return node_t'(step);
  endfunction

  // Replace every accumulator word with its step
  function automatic node_table_t solve_steps(int mu, longint energy_floor, int step_max);
    node_table_t steps;
    longint floor_field;
    floor_field = energy_floor & ((longint'(1) << ENERGY_BITS) - 1);
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        steps[row][column] = node_step(acc_error(row, column), acc_energy(row, column),
                                       mu, floor_field, step_max);
      end
    end
    foreach (steps[row, column]) set_acc_word(row, column, 64'(longint'(steps[row][column])));
    return steps;
  endfunction

  function automatic node_t acc_step(int row, int column);
    bit [63:0] data;
    data = acc_word(row, column);
    return node_t'(data[15:0]);
  endfunction

  // Apply the steps to the bank words
  function automatic bit [15:0] saturate16(longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic bank_word_t apply_word(dpd_table tbl, int bank, int address);
    bank_word_t old;
    int row;
    int column;
    bit [15:0] low;
    bit [15:0] high;
    old = word(tbl, bank, address);
    row = address_row(bank, address);
    column = address_column(address);
    low = saturate16(longint'(node_t'(old[15:0])) + longint'(acc_step(row, column)));
    if (column < COLUMNS - 1) begin
      high = saturate16(longint'(node_t'(old[31:16])) + longint'(acc_step(row, column + 1)));
    end else begin
      high = old[31:16];
    end
    return {high, low};
  endfunction

  function automatic bank_image_t apply(dpd_table tbl);
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < BANK_WORDS; address++) begin
        set_word(tbl, bank, address, apply_word(tbl, bank, address));
      end
    end
    return tbl.words;
  endfunction

  // Count the pairs of a block
  function automatic int block_pairs(int block_log);
    int limited;
    limited = (block_log > 8) ? 8 : block_log;
    return 1 << (8 + limited);
  endfunction

  // Schedule capture reads and pair samples
  function automatic longint read_cycle(longint w_first_read, longint j);
    return w_first_read + (5 * j) / 2;
  endfunction

  function automatic int effective_cap_offset(int cap_offset);
    return (cap_offset < CAP_OFFSET_MIN) ? CAP_OFFSET_MIN : cap_offset;
  endfunction

  function automatic longint pair_index(longint j, longint w_first_read, int adc_pick,
                                        int cap_offset);
    int pick_offset;
    pick_offset = 5 * (adc_pick & 3) - effective_cap_offset(cap_offset & 511);
    return 8 * read_cycle(w_first_read, j) + 4 * (j % 2) + longint'(pick_offset);
  endfunction

  function automatic longint sample_word(longint sample);
    return sample >>> 3;
  endfunction

  function automatic int sample_lane(longint sample);
    return int'(sample & 7);
  endfunction

  function automatic bit [13:0] adc_sample(bit [55:0] adc_data, int pick);
    return adc_data[14 * (pick & 3) +: 14];
  endfunction

endpackage
