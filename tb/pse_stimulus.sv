// ---------------------------------------------------------------------
// pse_stimulus.sv  Record streams and context rows for the testbench
// ---------------------------------------------------------------------

package pse_stimulus_pkg;

  import pse_model_pkg::*;

  typedef struct {
    bit [1:0]   keep;
    bit [255:0] data;
    int         gap;
  } beat_t;

  // ===================================================================
  // Random numbers
  // ===================================================================

  // Own generator, so both simulators draw the same stream for a seed
  class pse_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ===================================================================
  // Context rows
  // ===================================================================

  function automatic row_t random_row(pse_random random, bit ordered = 1);
    row_t row;
    int   value = 32768;
    for (int i = 0; i < 8; i++) begin
      if (ordered) begin
        value = value - random.range(16, 3600);
        if (value < 1)
          value = 1;
      end else begin
        value = random.range(0, 32767);
      end
      row[15*i +: 15] = value[14:0];
    end
    row[125:120] = 6'(random.range(0, 34));
    row[127:126] = 2'(random.range(0, 3));
    return row;
  endfunction

  // ===================================================================
  // Records and beats
  // ===================================================================

  function automatic record_t symbol_record(pse_random random, int level, int tag, int row,
                                            int nsymbols, int coef_max = 3000, int distortion_max = 60000);
    int symbol = (nsymbols > 0) ? random.range(0, nsymbols - 1) : 0;
    record_t record = make_record(level, tag, row, nsymbols, symbol, random.range(0, coef_max),
                                  random.range(0, distortion_max));
    // The block field only counts on a decide
    record[92:85] = 8'(random.range(0, 255));
    return record;
  endfunction

  function automatic record_t finish(record_t record, bit split, bit decide, bit sb_end,
                                     bit store, int block);
    record[80] = 1;
    record[81] = split;
    record[82] = decide;
    record[83] = sb_end;
    record[84] = store;
    if (decide)
      record[92:85] = block[7:0];
    return record;
  endfunction

  // Two records a beat unless a gap or a single slot is asked for. A
  // store record always closes its beat.
  function automatic void pack_beats(ref beat_t beats[$], input record_t records[$], pse_random random,
                                     int single_percent = 0, int gap_percent = 0, int gap_max = 3);
    beat_t beat;
    int    index = 0;
    while (index < records.size()) begin
      beat.gap  = (gap_percent > 0 && random.chance(gap_percent)) ? random.range(1, gap_max) : 0;
      beat.data = '0;
      beat.data[127:0] = records[index];
      beat.keep = 2'b01;
      if (index + 1 < records.size() && !records[index][84] && !random.chance(single_percent)) begin
        beat.data[255:128] = records[index + 1];
        beat.keep = 2'b11;
        index += 2;
      end else begin
        beat.data[255:128] = {random.next(), random.next(), random.next(), random.next()};
        index += 1;
      end
      beats.push_back(beat);
    end
  endfunction

  function automatic beat_t single_beat(record_t record, int gap = 0);
    beat_t beat;
    beat.keep = 2'b01;
    beat.data = {128'h0, record};
    beat.gap  = gap;
    return beat;
  endfunction

  function automatic beat_t double_beat(record_t first, record_t second, int gap = 0);
    beat_t beat;
    beat.keep = 2'b11;
    beat.data = {second, first};
    beat.gap  = gap;
    return beat;
  endfunction

  // ===================================================================
  // Depth-first partition search
  // ===================================================================

  class pse_search;

    pse_random random;
    record_t   records[$];
    int        symbols;
    int        blocks;

    // Shape
    int        split_percent[5] = '{100, 60, 50, 70, 0};
    int        candidates_max   = 3;
    int        leaf_candidates  = 4;
    int        records_min      = 2;
    int        records_max      = 7;
    int        split_win_percent = 50;
    int        edge_percent     = 0;
    bit        tail_decide      = 0;

    // Symbols
    int        row_low          = 0;
    int        row_high         = 255;
    int        row_span         = 24;
    int        two_row_percent  = 10;
    int        zero_percent     = 8;
    int        distinct_rows    = 0;

    int        row_window;

    function new(pse_random random);
      this.random = random;
    endfunction

    function int pick_row(int nsymbols, ref int next_distinct);
      int row;
      if (distinct_rows > 0) begin
        row = row_window + (next_distinct % distinct_rows);
        next_distinct++;
      end else begin
        row = row_window + random.range(0, row_span - 1);
      end
      if (row > row_high)
        row = row_high;
      if (nsymbols > 9 && row >= 255)
        row = 254;
      return row;
    endfunction

    function int pick_nsymbols();
      if (random.chance(zero_percent))
        return 0;
      if (random.chance(two_row_percent))
        return random.range(10, 16);
      return random.range(2, 9);
    endfunction

    // One candidate's records, the last one left open for its flags
    function void candidate(ref record_t list[$], input int level, int tag, int count, int coef_max);
      int nsymbols;
      int next_distinct = random.range(0, 7);
      for (int i = 0; i < count; i++) begin
        nsymbols = pick_nsymbols();
        list.push_back(symbol_record(random, level, tag, pick_row(nsymbols, next_distinct), nsymbols,
                                     coef_max));
        if (nsymbols != 0)
          symbols++;
      end
    endfunction

    function void superblock(bit store);
      row_window = random.range(row_low, (row_high - row_span + 1 > row_low) ? row_high - row_span + 1 : row_low);
      block(0, 0, 1, store);
    endfunction

    function void block(int level, int index, bit sb_end, bit store);
      bit        has_split;
      int        others;
      int        tags[$];
      int        counts[$];
      int        coef_max;
      int        size;
      int        tag;
      record_t   lists[$][$];
      record_t   list[$];
      int        position[$];
      int        busy;

      blocks++;
      has_split = (level < 4) && random.chance(split_percent[level]);
      if (level == 4)
        others = leaf_candidates;
      else if (tail_decide && has_split)
        others = 1;
      else
        others = random.range(has_split ? 1 : 2, candidates_max);
      coef_max = (has_split && random.chance(split_win_percent)) ? 40000 : 3000;

      // Distinct tags for the block
      while (tags.size() < others + has_split) begin
        tag = random.range(0, 15);
        if (!(tag inside {tags}))
          tags.push_back(tag);
      end

      // SPLIT candidate and its child blocks
      if (has_split) begin
        list.delete();
        candidate(list, level, tags[0], random.range(1, records_max - 1), 1500);
        list[$] = finish(list[$], 1, 0, 0, 0, 0);
        foreach (list[i])
          records.push_back(list[i]);
        size = 256 >> (2 * (level + 1));
        for (int child = 0; child < 4; child++) begin
          // A picture's right edge keeps the left column only
          if (random.chance(edge_percent) && (child == 1 || child == 3))
            continue;
          block(level + 1, index + child * size, 0, 0);
        end
      end

      // Other candidates, shortest last
      for (int i = 0; i < others; i++)
        counts.push_back((tail_decide && has_split) ? 1 : random.range(records_min, records_max));
      counts.rsort();
      for (int i = 0; i < others; i++) begin
        list.delete();
        candidate(list, level, tags[has_split + i], counts[i], coef_max);
        list[$] = finish(list[$], 0, i == others - 1, (i == others - 1) && sb_end,
                         (i == others - 1) && store, index);
        lists.push_back(list);
      end

      // Interleave all but the last candidate, then the last one alone
      for (int i = 0; i < others - 1; i++)
        position.push_back(0);
      busy = others - 1;
      while (busy > 0) begin
        busy = 0;
        for (int i = 0; i < others - 1; i++) begin
          if (position[i] < lists[i].size()) begin
            records.push_back(lists[i][position[i]]);
            position[i]++;
            busy++;
          end
        end
      end
      foreach (lists[others - 1][i])
        records.push_back(lists[others - 1][i]);
    endfunction

  endclass

endpackage
