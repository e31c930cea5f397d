// ============================================================================
// sue_ref_pkg.sv
// Reference model of the scatter-update engine
// ============================================================================

package sue_ref_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int ENTRIES      = 16384;
  localparam int BANK_COUNT   = 8;
  localparam int LANE_COUNT   = 8;
  localparam int MACRO_COUNT  = 4;
  localparam int BANK_ROWS    = 1024;
  localparam int DRAIN_BEATS  = 2048;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] ENGINE_ID = 32'h5355_4501;
  localparam logic [31:0] FP32_MAX  = 32'h7F7F_FFFF;
  localparam logic [31:0] FP32_INF  = 32'h7F80_0000;

  // ---------------------------------------------------------------- register map
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_COMMAND      = 8'h02;
  localparam logic [7:0] REG_STATUS       = 8'h03;
  localparam logic [7:0] REG_DROPPED      = 8'h04;
  localparam logic [7:0] REG_ACCEPTED     = 8'h05;
  localparam logic [7:0] REG_HITS         = 8'h06;
  localparam logic [7:0] REG_BIST_FAIL_LO = 8'h07;
  localparam logic [7:0] REG_BIST_FAIL_HI = 8'h08;

  localparam logic [31:0] CMD_NONE  = 32'd0;
  localparam logic [31:0] CMD_FLUSH = 32'd1;
  localparam logic [31:0] CMD_DRAIN = 32'd2;
  localparam logic [31:0] CMD_CLEAR = 32'd3;
  localparam logic [31:0] CMD_BIST  = 32'd4;
  localparam logic [31:0] CMD_TYPE  = 32'd5;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_REFUSED     = 1;
  localparam int STATUS_INGRESS     = 2;
  localparam int STATUS_BIST_DONE   = 3;
  localparam int STATUS_BIST_FAIL   = 4;

  // ---------------------------------------------------------------- index mapping
  function automatic logic [2:0] bank_of(input logic [13:0] index);
    return index[2:0] ^ index[5:3] ^ index[8:6] ^ index[11:9] ^ {1'b0, index[13:12]};
  endfunction

  function automatic logic half_of(input logic [13:0] index);
    return index[3];
  endfunction

  function automatic logic [1:0] macro_of(input logic [13:0] index);
    logic [10:0] local_index;
    local_index = index[13:3];
    return local_index[2:1] ^ local_index[4:3] ^ local_index[6:5];
  endfunction

  function automatic logic [7:0] row_of(input logic [13:0] index);
    return index[13:6];
  endfunction

  // bank row number in drain order: j = 4 * macro row + macro
  function automatic int drain_row_of(input logic [13:0] index);
    return 4 * int'(row_of(index)) + int'(macro_of(index));
  endfunction

  // Inverse of the mapping, filled by build_mapping.
  logic [13:0] index_at [BANK_COUNT][BANK_ROWS][2];
  logic [13:0] bank_indices [BANK_COUNT][2048];

  // Builds the inverse tables and returns the number of mapping faults found.
  function automatic int build_mapping();
    bit seen [BANK_COUNT][BANK_ROWS][2];
    int fill [BANK_COUNT];
    int faults;
    faults = 0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      fill[b] = 0;
      for (int j = 0; j < BANK_ROWS; j++) begin
        seen[b][j][0] = 1'b0;
        seen[b][j][1] = 1'b0;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      logic [13:0] index;
      int b;
      int j;
      int h;
      index = i[13:0];
      b = int'(bank_of(index));
      j = drain_row_of(index);
      h = int'(half_of(index));
      if (seen[b][j][h]) faults++;
      seen[b][j][h] = 1'b1;
      index_at[b][j][h] = index;
      if (fill[b] < 2048) bank_indices[b][fill[b]] = index;
      fill[b]++;
    end
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (fill[b] != 2048) faults++;
    end
    return faults;
  endfunction

  // drain beat b, slot k, half h
  function automatic logic [13:0] drain_index(input int beat, input int slot, input int half);
    int pass;
    int j;
    pass = beat / BANK_ROWS;
    j = beat % BANK_ROWS;
    return index_at[4 * pass + slot][j][half];
  endfunction

  // ---------------------------------------------------------------- accepted pairs
  typedef struct packed {
    longint      cycle;
    logic [13:0] index;
    logic [31:0] value;
    logic        fp32;
  } record_t;

  // Arithmetic and table state live in a class, so that each function is compiled once
  // instead of at every call.
  class sue_ref;

    // ---------------------------------------------------------------- INT32
    static function logic [31:0] int32_add(input logic [31:0] a, input logic [31:0] b);
      return a + b;
    endfunction

    // ---------------------------------------------------------------- FP32 fields
    static function bit fp32_is_nan(input logic [31:0] a);
      return a[30:23] == 8'hFF && a[22:0] != 23'd0;
    endfunction

    static function bit fp32_is_inf(input logic [31:0] a);
      return a[30:23] == 8'hFF && a[22:0] == 23'd0;
    endfunction

    // zero after subnormal inputs are flushed
    static function bit fp32_is_zero(input logic [31:0] a);
      return a[30:23] == 8'h00;
    endfunction

    static function int msb_of(input longint unsigned value);
      int position;
      position = -1;
      while (value != 0) begin
        value = value >> 1;
        position++;
      end
      return position;
    endfunction

    // Magnitude k * 2^(exponent - 150) with rounding to nearest even, flushing of results
    // below 2^-126 and overflow to infinity.
    static function logic [31:0] fp32_pack(input logic sign, input longint unsigned magnitude,
                                           input int exponent);
      int p;
      int shift;
      longint unsigned rounded;
      longint unsigned remainder;
      longint unsigned half;
      int biased;
      if (magnitude == 0) return 32'h0000_0000;
      p = msb_of(magnitude);
      if (p > 23) begin
        shift = p - 23;
        rounded = magnitude >> shift;
        remainder = magnitude & ((64'd1 << shift) - 64'd1);
        half = 64'd1 << (shift - 1);
        if (remainder > half || (remainder == half && rounded[0])) rounded = rounded + 64'd1;
        if (rounded == (64'd1 << 24)) begin
          rounded = rounded >> 1;
          shift = shift + 1;
        end
        biased = exponent + shift;
      end else begin
        rounded = magnitude << (23 - p);
        biased = exponent - (23 - p);
      end
      if (biased >= 255) return {sign, 8'hFF, 23'd0};
      if (biased <= 0) return {sign, 31'd0};
      return {sign, biased[7:0], rounded[22:0]};
    endfunction

    // ---------------------------------------------------------------- FP32 add
    static function logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
      logic [31:0] x;
      logic [31:0] y;
      int distance;
      longint unsigned greater;
      longint unsigned lesser;
      longint unsigned total;

      // special operands
      if (fp32_is_nan(a) || fp32_is_nan(b)) return QUIET_NAN;
      if (fp32_is_inf(a) && fp32_is_inf(b)) return (a[31] != b[31]) ? QUIET_NAN : a;
      if (fp32_is_inf(a)) return a;
      if (fp32_is_inf(b)) return b;

      // zeros, subnormal inputs taken as zeros of their sign
      if (fp32_is_zero(a) && fp32_is_zero(b)) return {a[31] & b[31], 31'd0};
      if (fp32_is_zero(a)) return b;
      if (fp32_is_zero(b)) return a;

      // x has the larger magnitude
      if (a[30:0] >= b[30:0]) begin
        x = a;
        y = b;
      end else begin
        x = b;
        y = a;
      end
      distance = int'(x[30:23]) - int'(y[30:23]);

      // A smaller operand more than 25 binades down stays below half an ulp of x.
      if (distance > 38) return x;

      // exact sum at the scale of y
      greater = {40'd0, 1'b1, x[22:0]} << distance;
      lesser = {40'd0, 1'b1, y[22:0]};
      if (x[31] == y[31]) total = greater + lesser;
      else total = greater - lesser;
      if (total == 0) return 32'h0000_0000;
      return fp32_pack(x[31], total, int'(y[30:23]));
    endfunction

    // ---------------------------------------------------------------- FP32 helpers
    // 2^exponent, built as a double so that it is exact
    static function real power_of_two(input int exponent);
      logic [10:0] field;
      field = 11'(exponent + 1023);
      return $bitstoreal({1'b0, field, 52'd0});
    endfunction

    static function real fp32_to_real(input logic [31:0] a);
      real magnitude;
      if (fp32_is_zero(a)) return 0.0;
      magnitude = $itor({9'd1, a[22:0]}) * power_of_two(int'(a[30:23]) - 150);
      return a[31] ? -magnitude : magnitude;
    endfunction

    // small integer as FP32, exact for magnitudes below 2^24
    static function logic [31:0] fp32_from_int(input int value);
      logic sign;
      longint unsigned magnitude;
      sign = value < 0;
      magnitude = sign ? longint'(-value) : longint'(value);
      if (magnitude == 0) return 32'h0000_0000;
      return fp32_pack(sign, magnitude, 150);
    endfunction

    // ---------------------------------------------------------------- set results
    // The additions into one entry may take place in any order, so a result is checked
    // against every order where that is practical and otherwise against exact sets and a bound.

    // Exact sum when every partial sum of every order is representable: all values are
    // multiples of 2^g with g >= -126, and their magnitudes sum below 2^(g+24) and 2^128.
    static function bit fp32_exact_sum(input logic [31:0] values [$], output logic [31:0] result);
      int grain;
      bit any_value;
      bit all_negative_zero;
      longint total;
      grain = 1000;
      any_value = 1'b0;
      all_negative_zero = 1'b1;
      foreach (values[i]) begin
        logic [31:0] v;
        v = values[i];
        if (fp32_is_nan(v) || fp32_is_inf(v)) return 1'b0;
        if (!(fp32_is_zero(v) && v[31])) all_negative_zero = 1'b0;
        if (!fp32_is_zero(v)) begin
          int trailing;
          logic [23:0] significand;
          significand = {1'b1, v[22:0]};
          trailing = 0;
          while (!significand[trailing]) trailing++;
          if (int'(v[30:23]) - 150 + trailing < grain) grain = int'(v[30:23]) - 150 + trailing;
          any_value = 1'b1;
        end
      end
      if (!any_value) begin
        result = all_negative_zero ? 32'h8000_0000 : 32'h0000_0000;
        return 1'b1;
      end
      if (grain < -126) return 1'b0;
      total = 0;
      begin
        longint magnitude_sum;
        magnitude_sum = 0;
        foreach (values[i]) begin
          logic [31:0] v;
          logic [23:0] significand;
          int trailing;
          int shift;
          longint term;
          v = values[i];
          if (!fp32_is_zero(v)) begin
            significand = {1'b1, v[22:0]};
            trailing = 0;
            while (!significand[trailing]) trailing++;
            shift = int'(v[30:23]) - 150 + trailing - grain;
            if (shift > 24) return 1'b0;
            term = longint'(significand >> trailing) << shift;
            magnitude_sum = magnitude_sum + term;
            if (magnitude_sum >= (64'sd1 << 24)) return 1'b0;
            if (msb_of(magnitude_sum) + grain > 127) return 1'b0;
            total = v[31] ? total - term : total + term;
          end
        end
      end
      if (total == 0) begin
        result = 32'h0000_0000;
        return 1'b1;
      end
      result = fp32_pack(total < 0, total < 0 ? longint'(-total) : total, grain + 150);
      return 1'b1;
    endfunction

    // Checks an observed entry against base plus values added in any order. Returns 1 when
    // the result is legal; single is set when only one result is legal.
    static function bit fp32_set_check(input logic [31:0] base, input logic [31:0] values [$],
                                       input logic [31:0] observed, output bit single,
                                       output logic [31:0] expected);
      logic [31:0] all_values [$];
      logic [31:0] candidate [3];
      bit has_nan;
      bit has_positive_inf;
      bit has_negative_inf;
      bit positive_overflow;
      bit negative_overflow;
      real positive_sum;
      real negative_sum;
      real exact;
      real error;
      real limit;
      real seen;
      real overflow_level;
      int additions;

      single = 1'b1;
      if (values.size() == 0) begin
        expected = base;
        return observed == base;
      end
      if (values.size() == 1) begin
        expected = fp32_add(base, values[0]);
        return observed == expected;
      end
      if (values.size() == 2) begin
        candidate[0] = fp32_add(fp32_add(base, values[0]), values[1]);
        candidate[1] = fp32_add(fp32_add(base, values[1]), values[0]);
        candidate[2] = fp32_add(base, fp32_add(values[0], values[1]));
        expected = candidate[0];
        single = candidate[0] == candidate[1] && candidate[0] == candidate[2];
        return observed == candidate[0] || observed == candidate[1] || observed == candidate[2];
      end

      all_values.push_back(base);
      foreach (values[i]) all_values.push_back(values[i]);
      if (fp32_exact_sum(all_values, expected)) return observed == expected;

      // specials and overflow
      has_nan = 1'b0;
      has_positive_inf = 1'b0;
      has_negative_inf = 1'b0;
      positive_sum = 0.0;
      negative_sum = 0.0;
      foreach (all_values[i]) begin
        if (fp32_is_nan(all_values[i])) has_nan = 1'b1;
        else if (fp32_is_inf(all_values[i])) begin
          if (all_values[i][31]) has_negative_inf = 1'b1;
          else has_positive_inf = 1'b1;
        end else if (all_values[i][31]) negative_sum = negative_sum - fp32_to_real(all_values[i]);
        else positive_sum = positive_sum + fp32_to_real(all_values[i]);
      end
      additions = values.size();
      overflow_level = power_of_two(128) - power_of_two(103);
      positive_overflow = positive_sum * (1.0 + additions * power_of_two(-23)) >= overflow_level;
      negative_overflow = negative_sum * (1.0 + additions * power_of_two(-23)) >= overflow_level;
      expected = QUIET_NAN;
      if (has_nan || (has_positive_inf && has_negative_inf)) return observed == QUIET_NAN;
      if (has_positive_inf) begin
        expected = FP32_INF;
        single = !negative_overflow;
        return observed == FP32_INF || (negative_overflow && observed == QUIET_NAN);
      end
      if (has_negative_inf) begin
        expected = {1'b1, FP32_INF[30:0]};
        single = !positive_overflow;
        return observed == {1'b1, FP32_INF[30:0]} || (positive_overflow && observed == QUIET_NAN);
      end

      // finite values: rounding of every addition plus a flushed partial sum at each step
      single = 1'b0;
      expected = 32'h0000_0000;
      if (observed == FP32_INF) return positive_overflow;
      if (observed == {1'b1, FP32_INF[30:0]}) return negative_overflow;
      if (observed == QUIET_NAN) return positive_overflow && negative_overflow;
      if (fp32_is_nan(observed)) return 1'b0;
      if (observed[30:23] == 8'h00 && observed[22:0] != 23'd0) return 1'b0;
      exact = positive_sum - negative_sum;
      seen = fp32_to_real(observed);
      error = seen - exact;
      if (error < 0.0) error = -error;
      limit = additions * ((positive_sum + negative_sum) * power_of_two(-24) * (1.0 + power_of_two(-20))
                           + power_of_two(-126));
      return error <= limit;
    endfunction

    // ---------------------------------------------------------------- table state
    // An entry holds a known base value, or is unknown. FP32 values added since the base was
    // known are kept in pending, because their order is free. Accepted pairs wait in the
    // record log until a command or drain shows that they have reached the table.


    static logic [31:0] base [ENTRIES];
    static bit          known [ENTRIES];
    static logic [31:0] pending [ENTRIES][$];
    static record_t     records [$];

    static int unknown_entries_seen;

    static function void table_forget_all();
      for (int i = 0; i < ENTRIES; i++) begin
        base[i] = 32'h0000_0000;
        known[i] = 1'b0;
        pending[i].delete();
      end
      records.delete();
      unknown_entries_seen = 0;
    endfunction

    // every row written with zero
    static function void table_zero();
      for (int i = 0; i < ENTRIES; i++) begin
        base[i] = 32'h0000_0000;
        known[i] = 1'b1;
        pending[i].delete();
      end
    endfunction

    static function void table_record(input longint cycle, input logic [13:0] index,
                                      input logic [31:0] value, input bit fp32);
      record_t entry;
      entry.cycle = cycle;
      entry.index = index;
      entry.value = value;
      entry.fp32 = fp32;
      records.push_back(entry);
    endfunction

    // Folds the pending FP32 values of an entry into its base where only one result is legal.
    static function void table_resolve(input int index);
      bit single;
      logic [31:0] expected;
      if (pending[index].size() == 0) return;
      void'(fp32_set_check(base[index], pending[index], 32'h0000_0000, single, expected));
      if (single) base[index] = expected;
      else known[index] = 1'b0;
      pending[index].delete();
    endfunction

    static function void table_apply(input record_t entry);
      int index;
      index = int'(entry.index);
      if (entry.fp32) pending[index].push_back(entry.value);
      else begin
        table_resolve(index);
        base[index] = int32_add(base[index], entry.value);
      end
    endfunction

    // records accepted at or before a cycle have reached the table
    static function void table_commit_through(input longint cycle);
      while (records.size() > 0 && records[0].cycle <= cycle) begin
        table_apply(records[0]);
        void'(records.pop_front());
      end
    endfunction

    static function void table_commit_all();
      table_commit_through(64'h7FFF_FFFF_FFFF_FFFF);
    endfunction

    // records accepted at or before a cycle were lost (BIST, CLEAR, reset)
    static function int table_erase_through(input longint cycle);
      int erased;
      erased = 0;
      while (records.size() > 0 && records[0].cycle <= cycle) begin
        void'(records.pop_front());
        erased++;
      end
      return erased;
    endfunction

    // Records whose fate is not known: their entries become unknown.
    static function void table_forget_records();
      foreach (records[i]) begin
        known[int'(records[i].index)] = 1'b0;
        pending[int'(records[i].index)].delete();
      end
      records.delete();
    endfunction

    // Checks one drained entry; the table then holds what was seen, or zero with clear on
    // drain. Returns 1 when the entry is legal.
    static function bit table_check(input logic [13:0] index, input logic [31:0] observed,
                                    input bit clear, input bit adopt_unknown,
                                    output logic [31:0] expected, output bit was_known);
      bit single;
      bit legal;
      int i;
      i = int'(index);
      was_known = known[i];
      expected = base[i];
      if (!known[i]) begin
        unknown_entries_seen++;
        legal = adopt_unknown;
      end else begin
        legal = fp32_set_check(base[i], pending[i], observed, single, expected);
      end
      base[i] = clear ? 32'h0000_0000 : observed;
      known[i] = 1'b1;
      pending[i].delete();
      return legal;
    endfunction

  endclass

endpackage
