// ---------------------------------------------------------------------
// pse_model.sv  Transaction-level reference model of pse
// ---------------------------------------------------------------------

package pse_model_pkg;

  // ===================================================================
  // Formats
  // ===================================================================

  localparam int ERR_KEEP   = 0;
  localparam int ERR_FIELD  = 1;
  localparam int ERR_TAG    = 2;
  localparam int ERR_PARENT = 3;
  localparam int ERR_POOL   = 4;
  localparam int ERR_FORCED = 5;

  localparam int PHASE_LOAD  = 0;
  localparam int PHASE_RUN   = 1;
  localparam int PHASE_STORE = 2;

  localparam longint unsigned COST_MAX     = 64'h0000_00FF_FFFF_FFFF;
  localparam longint unsigned DISTORT_MAX  = 64'h0000_0000_FFFF_FFFF;
  localparam longint unsigned RATE_MAX     = 64'h0000_0000_0FFF_FFFF;
  localparam int              UNDECIDED_MAX = 8;
  localparam int              POOL_BANKS    = 8;

  typedef bit [127:0] record_t;
  typedef bit [127:0] row_t;
  typedef bit [63:0]  decision_t;

  // Record fields
  typedef struct {
    bit [31:0] distortion;
    bit [23:0] coef_rate;
    bit [3:0]  symbol;
    bit [4:0]  nsymbols;
    bit [7:0]  row;
    bit [3:0]  tag;
    bit [2:0]  level;
    bit        last;
    bit        split;
    bit        decide;
    bit        sb_end;
    bit        store;
    bit [7:0]  block;
    bit [34:0] reserved;
  } fields_t;

  function automatic fields_t unpack_record(record_t record);
    fields_t f;
    f.distortion = record[31:0];
    f.coef_rate  = record[55:32];
    f.symbol     = record[59:56];
    f.nsymbols   = record[64:60];
    f.row        = record[72:65];
    f.tag        = record[76:73];
    f.level      = record[79:77];
    f.last       = record[80];
    f.split      = record[81];
    f.decide     = record[82];
    f.sb_end     = record[83];
    f.store      = record[84];
    f.block      = record[92:85];
    f.reserved   = record[127:93];
    return f;
  endfunction

  function automatic record_t pack_record(fields_t f);
    record_t record;
    record[31:0]    = f.distortion;
    record[55:32]   = f.coef_rate;
    record[59:56]   = f.symbol;
    record[64:60]   = f.nsymbols;
    record[72:65]   = f.row;
    record[76:73]   = f.tag;
    record[79:77]   = f.level;
    record[80]      = f.last;
    record[81]      = f.split;
    record[82]      = f.decide;
    record[83]      = f.sb_end;
    record[84]      = f.store;
    record[92:85]   = f.block;
    record[127:93]  = f.reserved;
    return record;
  endfunction

  function automatic decision_t pack_decision(longint unsigned cost, int tag, int block,
                                              int level, bit split, bit forced);
    decision_t d;
    d[39:0]  = cost[39:0];
    d[43:40] = tag[3:0];
    d[51:44] = block[7:0];
    d[54:52] = level[2:0];
    d[55]    = split;
    d[56]    = forced;
    d[63:57] = '0;
    return d;
  endfunction

  function automatic string decision_text(decision_t d);
    return $sformatf("cost %0d tag %0d block %0d level %0d split %0d forced %0d",
                     d[39:0], d[43:40], d[51:44], d[54:52], d[55], d[56]);
  endfunction

  function automatic string record_text(record_t record);
    fields_t f = unpack_record(record);
    return $sformatf("L%0d T%0d row %0d n %0d s %0d coef %0d dist %0d%s%s%s%s%s blk %0d",
                     f.level, f.tag, f.row, f.nsymbols, f.symbol, f.coef_rate, f.distortion,
                     f.last ? " end" : "", f.split ? " split" : "", f.decide ? " decide" : "",
                     f.sb_end ? " sb_end" : "", f.store ? " store" : "", f.block);
  endfunction

  // ===================================================================
  // Symbol rate and adaptation
  // ===================================================================

  class pse_cdf;

    static int rate_table[128];
    static bit table_ready;

    static function void build_table();
      real exact;
      if (table_ready)
        return;
      for (int i = 0; i < 128; i++) begin
        exact = 512.0 * $ln(1.0 + i / 128.0) / $ln(2.0);
        rate_table[i] = int'($floor(exact + 0.5));
      end
      table_ready = 1;
    endfunction

    // Entries -1 to N-1 of the inverse CDF, from one or two rows
    static function int entry(row_t first, row_t second, int index, int nsymbols);
      if (index < 0)
        return 32768;
      if (index >= nsymbols - 1)
        return 0;
      if (index < 8)
        return int'(first[15*index +: 15]);
      return int'(second[15*(index-8) +: 15]);
    endfunction

    static function int rate(row_t first, row_t second, int nsymbols, int symbol);
      int probability;
      int exponent;
      int fraction;
      build_table();
      probability = entry(first, second, symbol - 1, nsymbols) - entry(first, second, symbol, nsymbols);
      if (probability < 1)
        probability = 1;
      exponent = $clog2(probability + 1) - 1;
      fraction = ((probability << 7) >> exponent) & 127;
      return 512 * (15 - exponent) - rate_table[fraction];
    endfunction

    static function void adapt(ref row_t first, ref row_t second, input int nsymbols, input int symbol);
      int count;
      int shift;
      int value;
      count = int'(first[125:120]);
      shift = 3 + (count > 15) + (count > 31) + ((nsymbols >= 4) ? 2 : 1);
      for (int i = 0; i < nsymbols - 1; i++) begin
        value = entry(first, second, i, nsymbols);
        if (i < symbol)
          value = value + ((32768 - value) >> shift);
        else
          value = value - (value >> shift);
        if (i < 8)
          first[15*i +: 15] = value[14:0];
        else
          second[15*(i-8) +: 15] = value[14:0];
      end
      if (count < 32)
        first[125:120] = 6'(count + 1);
    endfunction

  endclass

  // ===================================================================
  // Branch
  // ===================================================================

  class pse_branch;
    int              level;
    int              tag;
    bit              ended;
    bit              split;
    int              opened;
    int              end_order;
    pse_branch       parent;
    row_t            rows[int];
    longint unsigned distortion;
    longint unsigned rate;
    longint unsigned children;

    function new(int level, int tag, pse_branch parent, int opened);
      this.level  = level;
      this.tag    = tag;
      this.parent = parent;
      this.opened = opened;
    endfunction

    function longint unsigned cost(int lambda);
      longint unsigned total;
      total = distortion + longint'(lambda) * rate + children;
      return (total > COST_MAX) ? COST_MAX : total;
    endfunction
  endclass

  // ===================================================================
  // Latency monitors
  // ===================================================================

  // Cycles of one lane, counted from the edge at which the candidate port
  // takes a one-record beat while the dispatch is otherwise idle
  localparam int READ_DELAY      = 3;
  localparam int READ_SPACING    = 2;
  localparam int COPY_START      = 6;
  localparam int WRITE_AFTER     = 3;
  localparam int LATENCY_BASE    = 5;
  localparam int LATENCY_CEILING = 15;

  function automatic int symbol_latency(int waited, bit write_held);
    int latency = LATENCY_BASE + waited + int'(write_held);
    return (latency > LATENCY_CEILING) ? LATENCY_CEILING : latency;
  endfunction

  // Single-row symbols of one branch in its lane, and a fold whose copy
  // writes the target bank one row per cycle. A read of the target during
  // the copy is served in the cycle after its last write.
  class pse_lane_timing;
    int     level;
    int     tag;
    longint copy_first;
    longint copy_last;
    longint request[$];
    longint grant[$];
    bit     hit[$];
    int     row[$];

    function new(int level, int tag);
      this.level      = level;
      this.tag        = tag;
      this.copy_first = -1;
      this.copy_last  = -2;
    endfunction

    function bit follows(int level, int tag);
      return level == this.level && tag == this.tag;
    endfunction

    function void fold(longint taken, int rows);
      copy_first = taken + COPY_START;
      copy_last  = copy_first + rows - 1;
    endfunction

    function void symbol(longint taken, bit hit, bit target, int row);
      longint read_at = taken + READ_DELAY;
      longint served;
      if (grant.size() > 0 && read_at < grant[$] + READ_SPACING)
        read_at = grant[$] + READ_SPACING;
      served = read_at;
      if (target && read_at >= copy_first && read_at <= copy_last)
        served = copy_last + 1;
      request.push_back(read_at);
      grant.push_back(served);
      this.hit.push_back(hit);
      this.row.push_back(row);
    endfunction

    // A write waits one cycle when the lane's next read of its own bank
    // comes in the write's cycle
    function int latency(int index);
      bit held = index + 1 < request.size() && hit[index + 1] &&
                 request[index + 1] == grant[index] + WRITE_AFTER;
      return symbol_latency(int'(grant[index] - request[index]), held);
    endfunction

    function int hit_max();
      int value = 0;
      foreach (request[i])
        if (hit[i] && latency(i) > value)
          value = latency(i);
      return value;
    endfunction

    function int miss_max();
      int value = 0;
      foreach (request[i])
        if (!hit[i] && latency(i) > value)
          value = latency(i);
      return value;
    endfunction

    // Lookups of one row in a row, one cycle ahead of their reads
    function longint gap_min();
      longint value = 64'hFFFF_FFFF;
      for (int i = 1; i < request.size(); i++)
        if (row[i] == row[i - 1] && request[i] - request[i - 1] < value)
          value = request[i] - request[i - 1];
      return value;
    endfunction
  endclass

  // ===================================================================
  // Engine
  // ===================================================================

  class pse_model;

    int              lanes;

    // Context and phase
    row_t            base[256];
    bit              base_known[256];
    int              phase;
    int              loads;

    // Registers
    bit [5:0]        errors;
    bit [31:0]       records;
    bit [31:0]       dropped;
    bit [31:0]       symbols;
    bit [31:0]       decisions;
    bit [15:0]       lambda_pending;
    bit [15:0]       lambda_active;
    bit              counters_known;

    // Beats whose keep was illegal
    int              keep_beats;
    int              keep_slots;

    // Superblock state for lambda
    bit              in_superblock;
    bit              superblock_costed;

    // Branches
    pse_branch       live[$];
    int              order;

    // Expected outputs
    decision_t       expect_decisions[$];
    row_t            expect_rows[$];

    // Bench faults found by the model (unpredictable cases)
    string           faults[$];

    // Monitor timing of one followed branch, and the last winner below
    // level 0 with its rows, whose fold the timing needs
    pse_lane_timing  timing;
    longint          now;
    pse_branch       folding;
    bit              folding_rows[int];
    bit              fold_started;

    // Statistics
    int              stat_records;
    int              stat_symbols;
    int              stat_decisions;
    int              stat_forced;

    function new(int lanes = 4);
      this.lanes = lanes;
      pse_cdf::build_table();
      foreach (base_known[i])
        base_known[i] = 0;
      reset();
    endfunction

    // ---------------------------------------------------------------
    // Resets and APB
    // ---------------------------------------------------------------

    function void reset(bit keep_base = 1);
      if (!keep_base)
        forget_base();
      phase             = PHASE_LOAD;
      loads             = 0;
      errors            = '0;
      records           = '0;
      dropped           = '0;
      symbols           = '0;
      decisions         = '0;
      keep_beats        = 0;
      keep_slots        = 0;
      counters_known    = 1;
      lambda_pending    = '0;
      lambda_active     = '0;
      in_superblock     = 0;
      superblock_costed = 0;
      live.delete();
      expect_decisions.delete();
      expect_rows.delete();
      folding = null;
      folding_rows.delete();
    endfunction

    // A reset outside LOAD can cut a background fold into B0 short, so
    // the base rows count as unknown until they are loaded again.
    function void forget_base();
      foreach (base_known[i])
        base_known[i] = 0;
    endfunction

    function void write_lambda(bit [15:0] value);
      if (in_superblock && !superblock_costed)
        faults.push_back("lambda written before the first cost of a superblock");
      lambda_pending = value;
      if (!in_superblock)
        lambda_active = value;
    endfunction

    function void clear_errors(bit [5:0] mask);
      errors &= ~mask;
    endfunction

    function void clear_counters();
      records        = '0;
      dropped        = '0;
      symbols        = '0;
      decisions      = '0;
      keep_beats     = 0;
      keep_slots     = 0;
      counters_known = 1;
    endfunction

    // ---------------------------------------------------------------
    // Context ports
    // ---------------------------------------------------------------

    function void load(bit [7:0] address, row_t data);
      if (phase != PHASE_LOAD)
        faults.push_back($sformatf("context row %0d loaded outside LOAD", address));
      base[address]       = data;
      base_known[address] = 1;
      loads++;
      if (loads == 256) begin
        phase = PHASE_RUN;
        loads = 0;
      end
    endfunction

    function void store_done();
      phase = PHASE_LOAD;
      loads = 0;
    endfunction

    // ---------------------------------------------------------------
    // Candidate stream
    // ---------------------------------------------------------------

    function void beat(bit [1:0] keep, bit [255:0] data);
      if (keep == 2'b01) begin
        record(data[127:0]);
      end else if (keep == 2'b11) begin
        if (data[84])
          faults.push_back("record after a store record in the same beat");
        record(data[127:0]);
        record(data[255:128]);
      end else begin
        errors[ERR_KEEP] = 1;
        keep_beats++;
        keep_slots += keep[0] + keep[1];
      end
    endfunction

    function bit field_error(fields_t f);
      if (f.level > 4)                                          return 1;
      if (f.nsymbols == 1 || f.nsymbols > 16)                   return 1;
      if (f.nsymbols > 0 && f.symbol >= f.nsymbols)             return 1;
      if (f.nsymbols > 9 && f.row == 255)                       return 1;
      if (f.reserved != 0)                                      return 1;
      if ((f.split || f.decide || f.sb_end || f.store) && !f.last) return 1;
      if (f.split && f.decide)                                  return 1;
      if (f.split && f.level == 4)                              return 1;
      if (f.sb_end && (!f.decide || f.level != 0))              return 1;
      if (f.store && !f.sb_end)                                 return 1;
      return 0;
    endfunction

    function pse_branch find(int level, int tag);
      foreach (live[i])
        if (live[i].level == level && live[i].tag == tag)
          return live[i];
      return null;
    endfunction

    function pse_branch parent_of(int level);
      pse_branch best;
      if (level == 0)
        return null;
      foreach (live[i])
        if (live[i].level == level - 1 && live[i].ended && live[i].split)
          if (best == null || live[i].end_order > best.end_order)
            best = live[i];
      return best;
    endfunction

    function int open_count();
      int count = 0;
      foreach (live[i])
        if (!live[i].ended)
          count++;
      return count;
    endfunction

    function void drop(int bit_index);
      errors[bit_index] = 1;
      if (dropped != '1)
        dropped++;
    endfunction

    // Row as seen by a branch: its own version, then its ancestors, then B0
    function row_t read_row(pse_branch branch, int row);
      pse_branch scan = branch;
      while (scan != null) begin
        if (scan.rows.exists(row))
          return scan.rows[row];
        scan = scan.parent;
      end
      if (!base_known[row])
        faults.push_back($sformatf("row %0d of B0 read while unknown", row));
      return base[row];
    endfunction

    function void record(record_t record);
      fields_t   f;
      pse_branch branch;
      pse_branch parent;
      row_t      first;
      row_t      second;
      int        rate;

      f = unpack_record(record);

      // Producer rules
      if (field_error(f)) begin
        drop(ERR_FIELD);
        return;
      end
      branch = find(f.level, f.tag);
      if (branch != null && branch.ended) begin
        drop(ERR_TAG);
        return;
      end
      if (branch == null) begin
        parent = parent_of(f.level);
        if (f.level > 0 && parent == null) begin
          drop(ERR_PARENT);
          return;
        end
        if (open_count() >= lanes || live.size() >= UNDECIDED_MAX) begin
          drop(ERR_POOL);
          return;
        end
        branch = new(f.level, f.tag, parent, order++);
        live.push_back(branch);
        fold_on_open();
      end

      if (!in_superblock) begin
        in_superblock     = 1;
        superblock_costed = 0;
      end
      if (records != '1)
        records++;
      stat_records++;

      // Symbol
      rate = 0;
      if (timing != null && timing.follows(f.level, f.tag)) begin
        if (f.nsymbols == 0 || f.nsymbols > 9)
          faults.push_back("the timed branch has a record without a single-row symbol");
        else
          time_symbol(branch, f.row);
      end
      if (f.nsymbols != 0) begin
        first  = read_row(branch, f.row);
        second = (f.nsymbols > 9) ? read_row(branch, f.row + 1) : '0;
        rate   = pse_cdf::rate(first, second, f.nsymbols, f.symbol);
        pse_cdf::adapt(first, second, f.nsymbols, f.symbol);
        branch.rows[f.row] = first;
        if (f.nsymbols > 9)
          branch.rows[f.row + 1] = second;
        if (symbols != '1)
          symbols++;
        stat_symbols++;
      end

      // Accumulation
      branch.distortion += f.distortion;
      if (branch.distortion > DISTORT_MAX)
        branch.distortion = DISTORT_MAX;
      branch.rate += f.coef_rate + rate;
      if (branch.rate > RATE_MAX)
        branch.rate = RATE_MAX;

      if (f.last) begin
        branch.ended     = 1;
        branch.split     = f.split;
        branch.end_order = order++;
      end
      if (f.decide)
        decide(f.level, f.block, f.sb_end, f.store);
    endfunction

    // ---------------------------------------------------------------
    // Monitor timing
    // ---------------------------------------------------------------

    // The pool holds 8 banks: one for every undecided branch and one for
    // the committed winner. An opening that leaves fewer than LANES free
    // starts the winner's fold, which copies every row of its bank.
    function void fold_on_open();
      if (timing == null || folding == null || fold_started)
        return;
      if (POOL_BANKS - live.size() - 1 < lanes) begin
        timing.fold(now, folding_rows.size());
        fold_started = 1;
      end
    endfunction

    // A miss reads the fold's target when the newest version of the row
    // is the parent's own write, and the folding winner's bank when the
    // row is the winner's. A lane read of the winner's bank stalls the
    // copy, which the timing does not follow.
    function void time_symbol(pse_branch branch, int row);
      bit hit = branch.rows.exists(row);
      bit target = 0;
      if (!hit && fold_started && branch.parent == folding.parent) begin
        if (folding_rows.exists(row))
          faults.push_back($sformatf("row %0d of a folding winner read during its copy", row));
        else if (branch.parent.rows.exists(row))
          target = 1;
      end
      timing.symbol(now, hit, target, row);
    endfunction

    // ---------------------------------------------------------------
    // Decide
    // ---------------------------------------------------------------

    function void decide(int level, int block, bit sb_end, bit store);
      pse_branch       candidates[$];
      pse_branch       kept[$];
      pse_branch       winner;
      longint unsigned best;
      longint unsigned cost;
      bit              forced;

      foreach (live[i]) begin
        if (live[i].level == level && live[i].ended)
          candidates.push_back(live[i]);
        else if (live[i].level >= level)
          forced = 1;
        else
          kept.push_back(live[i]);
      end

      foreach (candidates[i]) begin
        cost = candidates[i].cost(lambda_active);
        if (winner == null || cost < best || (cost == best && candidates[i].tag < winner.tag)) begin
          winner = candidates[i];
          best   = cost;
        end
      end

      // A winner below level 0 stays in its own bank until its fold
      folding = null;
      folding_rows.delete();
      fold_started = 0;
      if (winner.parent != null) begin
        folding = winner;
        foreach (winner.rows[row])
          folding_rows[row] = 1;
      end

      // Fold the winner into its parent, or into B0 at level 0
      if (winner.parent == null) begin
        foreach (winner.rows[row]) begin
          base[row]       = winner.rows[row];
          base_known[row] = base_known[row] | 1'b1;
        end
      end else begin
        foreach (winner.rows[row])
          winner.parent.rows[row] = winner.rows[row];
        winner.parent.children += best;
      end

      live = kept;
      if (forced) begin
        errors[ERR_FORCED] = 1;
        stat_forced++;
      end
      expect_decisions.push_back(pack_decision(best, winner.tag, block, level, winner.split, forced));
      if (decisions != '1)
        decisions++;
      stat_decisions++;
      superblock_costed = 1;

      if (sb_end) begin
        lambda_active = lambda_pending;
        in_superblock = 0;
      end
      if (store) begin
        for (int row = 0; row < 256; row++) begin
          if (!base_known[row])
            faults.push_back($sformatf("row %0d of B0 stored while unknown", row));
          expect_rows.push_back(base[row]);
        end
        phase = PHASE_STORE;
      end
    endfunction

  endclass

  // ===================================================================
  // Self-check on worked examples
  // ===================================================================

  function automatic row_t make_row(int entries[$], int count);
    row_t row = '0;
    foreach (entries[i])
      row[15*i +: 15] = entries[i][14:0];
    row[125:120] = count[5:0];
    return row;
  endfunction

  function automatic int check_symbol(string name, int entries[$], int count, int nsymbols, int symbol,
                                      int rate, int adapted[$], int adapted_count);
    row_t first;
    row_t second;
    int   errors = 0;
    int   low[$];
    int   high[$];
    foreach (entries[i])
      if (i < 8) low.push_back(entries[i]); else high.push_back(entries[i]);
    first  = make_row(low, count);
    second = make_row(high, 0);
    if (pse_cdf::rate(first, second, nsymbols, symbol) != rate) begin
      $display("MODEL CHECK %s: rate %0d, expected %0d", name,
               pse_cdf::rate(first, second, nsymbols, symbol), rate);
      errors++;
    end
    pse_cdf::adapt(first, second, nsymbols, symbol);
    foreach (adapted[i]) begin
      if (pse_cdf::entry(first, second, i, nsymbols) != adapted[i]) begin
        $display("MODEL CHECK %s: entry %0d is %0d, expected %0d", name, i,
                 pse_cdf::entry(first, second, i, nsymbols), adapted[i]);
        errors++;
      end
    end
    if (int'(first[125:120]) != adapted_count) begin
      $display("MODEL CHECK %s: counter %0d, expected %0d", name, first[125:120], adapted_count);
      errors++;
    end
    return errors;
  endfunction

  function automatic record_t make_record(int level, int tag, int row, int nsymbols, int symbol,
                                          int coef_rate, int distortion, bit last = 0, bit split = 0,
                                          bit decide = 0, bit sb_end = 0, bit store = 0, int block = 0);
    fields_t f;
    f.distortion = distortion;
    f.coef_rate  = coef_rate;
    f.symbol     = symbol;
    f.nsymbols   = nsymbols;
    f.row        = row;
    f.tag        = tag;
    f.level      = level;
    f.last       = last;
    f.split      = split;
    f.decide     = decide;
    f.sb_end     = sb_end;
    f.store      = store;
    f.block      = block;
    f.reserved   = '0;
    return pack_record(f);
  endfunction

  function automatic int model_self_check();
    int        errors = 0;
    pse_model  model;
    decision_t d;
    row_t      uniform;

    // Rate table end points
    pse_cdf::build_table();
    if (pse_cdf::rate_table[0] != 0 || pse_cdf::rate_table[1] != 6 || pse_cdf::rate_table[59] != 280 ||
        pse_cdf::rate_table[127] != 509) begin
      $display("MODEL CHECK rate table: %0d %0d %0d %0d", pse_cdf::rate_table[0], pse_cdf::rate_table[1],
               pse_cdf::rate_table[59], pse_cdf::rate_table[127]);
      errors++;
    end

    // Rates and adaptations worked by hand
    errors += check_symbol("uniform s0", '{24576, 16384, 8192}, 0, 4, 0, 1024, '{23808, 15872, 7936}, 1);
    errors += check_symbol("uniform s2", '{24576, 16384, 8192}, 0, 4, 2, 1024, '{24832, 16896, 7936}, 1);
    errors += check_symbol("uniform s3", '{24576, 16384, 8192}, 0, 4, 3, 1024, '{24832, 16896, 8960}, 1);
    errors += check_symbol("ternary c16", '{29768, 16384}, 16, 3, 0, 1768, '{28838, 15872}, 17);
    errors += check_symbol("below one", '{100, 200, 50}, 5, 4, 1, 7680, '{1120, 194, 49}, 6);
    errors += check_symbol("saturated count", '{29767, 29762, 100}, 32, 4, 1, 6491, '{29790, 29530, 100}, 32);
    errors += check_symbol("binary c31", '{16384}, 31, 2, 1, 512, '{16896}, 32);
    errors += check_symbol("two rows", '{30000, 28000, 26000, 24000, 22000, 20000, 18000, 16000,
                                         14000, 12000, 10000, 8000, 6000, 4000, 2000}, 20, 16, 9, 2066,
                           '{30043, 28074, 26105, 24137, 22168, 20199, 18230, 16262,
                             14293, 11813, 9844, 7875, 5907, 3938, 1969}, 21);

    // Two candidates on one uniform row, lambda 2. A: symbol 0 (1024) +
    // coef 100, D 5000, cost 7248. B: symbol 3 (1024), D 5000, cost 7048.
    uniform = make_row('{24576, 16384, 8192}, 0);
    model = new(4);
    for (int row = 0; row < 256; row++)
      model.load(row, uniform);
    model.write_lambda(2);
    model.record(make_record(0, 0, 7, 4, 0, 100, 5000, 1));
    model.record(make_record(0, 1, 7, 4, 3, 0, 5000, 1, 0, 1, 1, 0, 0));
    d = model.expect_decisions.pop_front();
    if (d != pack_decision(7048, 1, 0, 0, 0, 0)) begin
      $display("MODEL CHECK decide: %s", decision_text(d));
      errors++;
    end

    // The winner's row reaches B0, the loser's does not
    if (model.base[7][44:0] != {15'd8960, 15'd16896, 15'd24832}) begin
      $display("MODEL CHECK fold: row 7 %h", model.base[7]);
      errors++;
    end

    // A SPLIT parent with one child block: the child reads the parent's
    // row (23808 after symbol 0), the parent's cost adds the child's.
    model.record(make_record(0, 2, 9, 4, 0, 0, 10, 1, 1));
    model.record(make_record(1, 5, 9, 4, 0, 0, 20, 1, 0, 1, 0, 0, 64));
    d = model.expect_decisions.pop_front();
    // p = 32768 - 23808 = 8960, e 13, f 12, T[12] = 66, rate 958
    if (d != pack_decision(20 + 2 * 958, 5, 64, 1, 0, 0)) begin
      $display("MODEL CHECK child: %s", decision_text(d));
      errors++;
    end
    model.record(make_record(0, 3, 9, 0, 0, 0, 100000, 1, 0, 1, 1, 0, 0));
    d = model.expect_decisions.pop_front();
    if (d != pack_decision(10 + 2 * 1024 + 20 + 2 * 958, 2, 0, 0, 1, 0)) begin
      $display("MODEL CHECK split winner: %s", decision_text(d));
      errors++;
    end

    // A lost end is forced closed
    model.record(make_record(0, 0, 1, 0, 0, 0, 1));
    model.record(make_record(0, 1, 1, 0, 0, 0, 2, 1, 0, 1, 1, 0, 0));
    d = model.expect_decisions.pop_front();
    if (d != pack_decision(2, 1, 0, 0, 0, 1) || model.errors != 6'b100000) begin
      $display("MODEL CHECK forced: %s errors %b", decision_text(d), model.errors);
      errors++;
    end
    if (model.faults.size() != 0) begin
      $display("MODEL CHECK faults: %s", model.faults[0]);
      errors++;
    end
    return errors;
  endfunction

endpackage
