// Reference model of the fail records that a test leaves in the capture banks
package mbist_ref_pkg;

  localparam int TILES = 4;
  localparam int BANKS = 4;
  localparam int CAPTURE_BANKS = 4;
  localparam int MERGE_AGE = 64;

  // Spread of the arrival time of one record against its stamp, from link
  // arbitration and crossbar waits. A merge decision closer than this to
  // the age limit is reported as ambiguous rather than guessed. A test
  // whose failing reads never meet in a link or a capture bank sets it
  // to zero.
  localparam int ARRIVAL_SPREAD = 12;

  localparam logic [63:0] PATTERN_55 = 64'h5555_5555_5555_5555;
  localparam logic [63:0] PATTERN_AA = 64'hAAAA_AAAA_AAAA_AAAA;

  typedef enum logic [1:0] {
    READ_0  = 2'd0,
    READ_1  = 2'd1,
    WRITE_0 = 2'd2,
    WRITE_1 = 2'd3
  } operation_t;

  typedef struct {
    bit         down;
    int         count;
    operation_t operation[8];
  } element_t;

  typedef struct {
    logic [63:0] mask;
    logic [63:0] value;
  } stuck_t;

  // Record fields
  function automatic logic [127:0] make_record(int tile, int bank, int address, int algorithm, int element,
                                               int operation, int background, int merge_count,
                                               longint unsigned stamp, logic [63:0] vector);
    logic [127:0] record;
    record[127:126] = 2'(tile);
    record[125:124] = 2'(bank);
    record[123:116] = 8'(address);
    record[115:112] = 4'(algorithm);
    record[111:108] = 4'(element);
    record[107:105] = 3'(operation);
    record[104:102] = 3'(background);
    record[101:96]  = 6'(merge_count);
    record[95:64]   = 32'(stamp);
    record[63:0]    = vector;
    return record;
  endfunction

  function automatic int record_tile(logic [127:0] record);
    return int'(record[127:126]);
  endfunction

  function automatic int record_bank(logic [127:0] record);
    return int'(record[125:124]);
  endfunction

  function automatic int record_address(logic [127:0] record);
    return int'(record[123:116]);
  endfunction

  function automatic int record_element(logic [127:0] record);
    return int'(record[111:108]);
  endfunction

  function automatic int record_merge_count(logic [127:0] record);
    return int'(record[101:96]);
  endfunction

  function automatic int unsigned record_stamp(logic [127:0] record);
    return record[95:64];
  endfunction

  // Tile, bank and stamp name one failing read
  function automatic logic [35:0] record_identity(logic [127:0] record);
    return {record[127:124], record[95:64]};
  endfunction

  function automatic int record_key(logic [127:0] record);
    return int'(record[127:116]);
  endfunction

  function automatic string record_text(logic [127:0] record);
    return $sformatf("tile %0d bank %0d address %0d algorithm %0d element %0d operation %0d background %0d merges %0d stamp %0d vector %016h",
                     record[127:126], record[125:124], record[123:116], record[115:112], record[111:108],
                     record[107:105], record[104:102], record[101:96], record[95:64], record[63:0]);
  endfunction

  // Capture bank of a key
  function automatic int capture_bank(int tile, int bank, int address);
    logic [1:0] hash;
    hash = 2'(bank) ^ 2'(address >> 6) ^ 2'(address >> 4) ^ 2'(address >> 2) ^ 2'(address);
    return int'(2'(tile) ^ hash);
  endfunction

  function automatic int bank_words(int bank);
    return (bank == 2) ? 128 : 256;
  endfunction

  function automatic int bank_width(int bank);
    return (bank == 3) ? 32 : 64;
  endfunction

  function automatic logic [63:0] width_mask(int bank);
    return (bank == 3) ? 64'h0000_0000_FFFF_FFFF : '1;
  endfunction

  // Background k sets bit i to bit k-1 of i
  function automatic logic [63:0] background_word(int background, int bank);
    logic [63:0] word;
    word = '0;
    if (background > 0) begin
      for (int i = 0; i < 64; i++) begin
        word[i] = i[background-1];
      end
    end
    return word & width_mask(bank);
  endfunction

  function automatic element_t element_of(bit down, string operations);
    element_t element;
    element.down = down;
    element.count = 0;
    for (int i = 0; i + 1 < operations.len(); i += 3) begin
      case (operations.substr(i, i + 1))
        "r0": element.operation[element.count] = READ_0;
        "r1": element.operation[element.count] = READ_1;
        "w0": element.operation[element.count] = WRITE_0;
        default: element.operation[element.count] = WRITE_1;
      endcase
      element.count++;
    end
    return element;
  endfunction

  // Programmable list element, as written into PROGRAM_ELEMENT
  function automatic logic [31:0] element_word(bit down, string operations);
    element_t element;
    logic [31:0] word;
    element = element_of(down, operations);
    word = '0;
    word[0] = down;
    word[3:1] = 3'(element.count - 1);
    for (int i = 0; i < element.count; i++) begin
      word[4+2*i +: 2] = element.operation[i];
    end
    return word;
  endfunction

  function automatic element_t decode_element(logic [31:0] word);
    element_t element;
    element.down = word[0];
    element.count = int'(word[3:1]) + 1;
    for (int i = 0; i < 8; i++) begin
      element.operation[i] = operation_t'(word[4+2*i +: 2]);
    end
    return element;
  endfunction


  // Stored March set, where elements of either order run upward
  function automatic void stored_algorithm(int number, ref element_t elements[$]);
    elements.delete();
    case (number)
      0: begin
        elements.push_back(element_of(0, "w0"));
        elements.push_back(element_of(0, "r0,w1"));
        elements.push_back(element_of(0, "r1"));
      end
      1: begin
        elements.push_back(element_of(0, "w0"));
        elements.push_back(element_of(0, "r0,w1"));
        elements.push_back(element_of(1, "r1,w0"));
      end
      2: begin
        elements.push_back(element_of(0, "w0"));
        elements.push_back(element_of(0, "r0,w1"));
        elements.push_back(element_of(1, "r1,w0,r0"));
      end
      3: begin
        elements.push_back(element_of(0, "w0"));
        elements.push_back(element_of(0, "r0,w1"));
        elements.push_back(element_of(1, "r1,w0"));
        elements.push_back(element_of(0, "r0"));
      end
      4: begin
        elements.push_back(element_of(0, "w0"));
        elements.push_back(element_of(0, "r0,w1,r1"));
        elements.push_back(element_of(1, "r1,w0,r0"));
        elements.push_back(element_of(0, "r0"));
      end
      5: begin
        elements.push_back(element_of(0, "w0"));
        elements.push_back(element_of(0, "r0,w1"));
        elements.push_back(element_of(0, "r1,w0"));
        elements.push_back(element_of(1, "r0,w1"));
        elements.push_back(element_of(1, "r1,w0"));
        elements.push_back(element_of(0, "r0"));
      end
      6: begin
        elements.push_back(element_of(0, "w0"));
        elements.push_back(element_of(0, "r0,w1,w0,w1"));
        elements.push_back(element_of(0, "r1,w0,w1"));
        elements.push_back(element_of(1, "r1,w0,w1,w0"));
        elements.push_back(element_of(1, "r0,w1,w0"));
      end
      7: begin
        elements.push_back(element_of(0, "w0"));
        elements.push_back(element_of(0, "r0,w1,r1,w0,r0,w1"));
        elements.push_back(element_of(0, "r1,w0,w1"));
        elements.push_back(element_of(1, "r1,w0,w1,w0"));
        elements.push_back(element_of(1, "r0,w1,w0"));
      end
      default: ;
    endcase
  endfunction

  // Configuration registers of one tile
  class tile_setting;
    int unsigned algorithm;
    int unsigned backgrounds;
    int unsigned bank_enable;
    int unsigned mode;
    int unsigned window_address;
    int unsigned window_element;
    int unsigned program_length;
    logic [31:0] program_element[8];

    function new();
      algorithm = 0;
      backgrounds = 32'h01;
      bank_enable = 32'hF;
      mode = 0;
      window_address = 32'hFF00;
      window_element = 32'hF0;
      program_length = 0;
      foreach (program_element[e]) program_element[e] = '0;
    endfunction

    function void copy_from(tile_setting other);
      algorithm = other.algorithm;
      backgrounds = other.backgrounds;
      bank_enable = other.bank_enable;
      mode = other.mode;
      window_address = other.window_address;
      window_element = other.window_element;
      program_length = other.program_length;
      program_element = other.program_element;
    endfunction

    function void elements(ref element_t list[$]);
      list.delete();
      if (algorithm == 8) begin
        for (int e = 0; e < ((program_length > 8) ? 8 : program_length); e++) begin
          list.push_back(decode_element(program_element[e]));
        end
      end else begin
        stored_algorithm(int'(algorithm), list);
      end
    endfunction

    function bit in_window(int address, int element);
      return address >= int'(window_address[7:0]) && address <= int'(window_address[15:8]) &&
             element >= int'(window_element[3:0]) && element <= int'(window_element[7:4]);
    endfunction
  endclass

  // Model of all four tiles and the capture banks behind them
  class mbist_model;
    tile_setting setting[TILES];
    stuck_t stuck[TILES][BANKS][int];

    // Every failing read inside the window, per tile and bank in stamp order
    logic [127:0] raw[TILES][BANKS][$];
    longint unsigned operations[TILES][BANKS];
    longint unsigned forced_reads[TILES][BANKS];

    // Records expected in each capture bank, order free
    logic [127:0] expected[CAPTURE_BANKS][$];
    int unsigned merge_hits;
    int arrival_spread = ARRIVAL_SPREAD;
    int unsigned ambiguous;
    string notes[$];

    function new();
      foreach (setting[t]) setting[t] = new();
    endfunction

    function void plant(int tile, int bank, int address, int bit_index, bit value);
      stuck_t entry;
      if (stuck[tile][bank].exists(address)) begin
        entry = stuck[tile][bank][address];
      end else begin
        entry.mask = '0;
        entry.value = '0;
      end
      entry.mask[bit_index] = 1'b1;
      entry.value[bit_index] = value;
      stuck[tile][bank][address] = entry;
    endfunction

    function void clear_faults();
      foreach (stuck[t, b]) stuck[t][b].delete();
    endfunction

    function void note(string text);
      ambiguous++;
      if (notes.size() < 8) notes.push_back(text);
    endfunction

    // Runs every enabled bank. In loop mode, or to model a stop, a bank
    // ends after operation_limit operations (negative means no limit).
    function void run(longint operation_limit = -1);
      ambiguous = 0;
      notes.delete();
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < BANKS; b++) begin
          run_bank(t, b, operation_limit);
        end
      end
    endfunction

    function void run_bank(int tile, int bank, longint operation_limit);
      tile_setting s;
      element_t elements[$];
      int background_list[$];
      logic [63:0] memory[256];
      bit written[256];
      logic [63:0] pattern;
      logic [63:0] mask;
      longint unsigned count;
      int words;
      bit loop;
      bit done;

      s = setting[tile];
      raw[tile][bank].delete();
      operations[tile][bank] = 0;
      forced_reads[tile][bank] = 0;
      if (!s.bank_enable[bank]) return;
      s.elements(elements);
      for (int k = 0; k < 7; k++) begin
        if (s.backgrounds[k] && !(bank == 3 && k == 6)) background_list.push_back(k);
      end
      if (elements.size() == 0 || background_list.size() == 0 || operation_limit == 0) return;

      words = bank_words(bank);
      mask = width_mask(bank);
      pattern = (bank % 2 == 0) ? PATTERN_55 : PATTERN_AA;
      loop = s.mode[2];
      if (loop && operation_limit < 0) begin
        note($sformatf("tile %0d bank %0d loops with no operation limit", tile, bank));
        return;
      end
      foreach (written[a]) written[a] = 1'b0;
      foreach (memory[a]) memory[a] = '0;
      count = 0;
      done = 1'b0;

      while (!done) begin
        foreach (background_list[k]) begin
          logic [63:0] background;
          background = background_word(background_list[k], bank);
          foreach (elements[e]) begin
            for (int i = 0; i < words; i++) begin
              int address;
              address = elements[e].down ? words - 1 - i : i;
              for (int o = 0; o < elements[e].count; o++) begin
                if (operation_limit >= 0 && longint'(count) >= operation_limit) begin
                  operations[tile][bank] = count;
                  return;
                end
                case (elements[e].operation[o])
                  WRITE_0: begin
                    memory[address] = background;
                    written[address] = 1'b1;
                  end
                  WRITE_1: begin
                    memory[address] = ~background & mask;
                    written[address] = 1'b1;
                  end
                  default: begin
                    logic [63:0] data;
                    logic [63:0] expect_word;
                    logic [63:0] vector;
                    if (!written[address]) begin
                      note($sformatf("tile %0d bank %0d reads address %0d before writing it", tile, bank, address));
                    end
                    data = memory[address];
                    if (stuck[tile][bank].exists(address)) begin
                      data = (data & ~stuck[tile][bank][address].mask) |
                             (stuck[tile][bank][address].value & stuck[tile][bank][address].mask);
                    end
                    expect_word = (elements[e].operation[o] == READ_0) ? background : ~background & mask;
                    if (s.mode[0] && (!s.mode[1] || address % 2 == 0)) begin
                      expect_word = expect_word ^ (pattern & mask);
                      pattern = ~pattern;
                      forced_reads[tile][bank]++;
                    end
                    vector = (data ^ expect_word) & mask;
                    if (vector != 0 && s.in_window(address, e)) begin
                      raw[tile][bank].push_back(make_record(tile, bank, address, int'(s.algorithm), e, o,
                                                            background_list[k], 0, count, vector));
                    end
                  end
                endcase
                count++;
              end
            end
          end
        end
        done = !loop;
      end
      operations[tile][bank] = count;
    endfunction

    function int unsigned raw_count(int tile = -1);
      int unsigned total;
      total = 0;
      for (int t = 0; t < TILES; t++) begin
        if (tile < 0 || tile == t) begin
          for (int b = 0; b < BANKS; b++) total += raw[t][b].size();
        end
      end
      return total;
    endfunction

    // Raw records by tile, bank and stamp
    function void raw_identities(ref logic [127:0] table_out[logic [35:0]]);
      table_out.delete();
      foreach (raw[t, b]) begin
        foreach (raw[t][b][i]) table_out[record_identity(raw[t][b][i])] = raw[t][b][i];
      end
    endfunction

    // Groups repeats of one key into the records that the merge buffers
    // write. Without hold a bank's stamp counts cycles since the start
    // pulse, so stamps stand for arrival times. A repeat may also be
    // pushed out of a full buffer by four new entries of other keys at its
    // capture bank, which is flagged as well. Only the first record of a
    // group takes an entry, because a hit takes none. As long as nothing
    // is flagged no entry has been pushed out, so these first records are
    // all the entries taken.
    function void build_expected();
      logic [127:0] by_key[int][$];
      int entries[CAPTURE_BANKS][longint];

      merge_hits = 0;
      foreach (expected[c]) expected[c].delete();
      foreach (raw[t, b]) begin
        foreach (raw[t][b][i]) by_key[record_key(raw[t][b][i])].push_back(raw[t][b][i]);
      end

      // New entries by capture bank and arrival
      foreach (by_key[key]) begin
        longint first;
        int c;
        c = capture_bank(record_tile(by_key[key][0]), record_bank(by_key[key][0]), record_address(by_key[key][0]));
        first = -(MERGE_AGE + arrival_spread + 1);
        foreach (by_key[key][i]) begin
          longint stamp;
          stamp = longint'(record_stamp(by_key[key][i]));
          if (stamp - first > MERGE_AGE + arrival_spread) begin
            first = stamp;
            if (entries[c].exists(stamp)) entries[c][stamp]++;
            else entries[c][stamp] = 1;
          end
        end
      end

      foreach (by_key[key]) begin
        logic [127:0] repeats[$];
        logic [127:0] group;
        longint first;
        int c;
        repeats = by_key[key];
        group = repeats[0];
        first = longint'(record_stamp(group));
        c = capture_bank(record_tile(group), record_bank(group), record_address(group));
        for (int i = 1; i < repeats.size(); i++) begin
          logic [127:0] record;
          longint stamp;
          record = repeats[i];
          stamp = longint'(record_stamp(record));
          if (stamp - first > MERGE_AGE + arrival_spread) begin
            expected[c].push_back(group);
            group = record;
            first = stamp;
          end else begin
            int others;
            others = -1;
            for (longint s = first - arrival_spread; s <= stamp + arrival_spread; s++) begin
              if (entries[c].exists(s)) others += entries[c][s];
            end
            if (stamp - first > MERGE_AGE - arrival_spread || others > 3) begin
              note($sformatf("merge of %s into stamp %0d is timing dependent", record_text(record), first));
            end
            group[63:0] = group[63:0] | record[63:0];
            if (group[101:96] != 6'd63) group[101:96] = group[101:96] + 6'd1;
            merge_hits++;
          end
        end
        expected[c].push_back(group);
      end
    endfunction

    function int unsigned expected_total();
      int unsigned total;
      total = 0;
      foreach (expected[c]) total += expected[c].size();
      return total;
    endfunction

    // TOP_STATUS once capture has ended, with [2] and [3] from the capture
    // banks that the run filled. Every key takes at least one entry of its
    // bank, so 256 keys fill the bank, and fewer than 256 failing reads
    // can't. Between the two the merges decide, and such a bank is
    // returned as undecided unless another bank has filled.
    function logic [31:0] top_status_after(bit wrap, output logic [CAPTURE_BANKS-1:0] undecided);
      bit          keys[CAPTURE_BANKS][int];
      int unsigned reads[CAPTURE_BANKS];
      bit          filled;
      foreach (reads[c]) reads[c] = 0;
      foreach (raw[t, b]) begin
        foreach (raw[t][b][i]) begin
          int c;
          c = capture_bank(t, b, record_address(raw[t][b][i]));
          keys[c][record_key(raw[t][b][i])] = 1'b1;
          reads[c]++;
        end
      end
      filled = 1'b0;
      undecided = '0;
      for (int c = 0; c < CAPTURE_BANKS; c++) begin
        if (keys[c].size() >= 256) filled = 1'b1;
        else if (reads[c] >= 256) undecided[c] = 1'b1;
      end
      if (filled) undecided = '0;
      return {28'd0, filled && wrap, filled && !wrap, 2'b00};
    endfunction

    // TOP_STATUS [8] once capture has ended. A bank in stop mode drops
    // what comes after its 256th entry. Repeats of a key further apart
    // than the merge age and the spread each take an entry, as in
    // build_expected, so more than 256 such entries make a drop, and 256
    // failing reads or fewer can't. Between the two the merges decide, and
    // such a bank is returned as undecided unless another bank has dropped.
    function bit drop_seen_after(bit wrap, output logic [CAPTURE_BANKS-1:0] undecided);
      longint      first[int];
      int unsigned entries[CAPTURE_BANKS];
      int unsigned reads[CAPTURE_BANKS];
      bit          dropped;
      foreach (reads[c]) begin
        entries[c] = 0;
        reads[c] = 0;
      end
      foreach (raw[t, b]) begin
        foreach (raw[t][b][i]) begin
          int     c;
          int     key;
          longint stamp;
          c = capture_bank(t, b, record_address(raw[t][b][i]));
          key = record_key(raw[t][b][i]);
          stamp = longint'(record_stamp(raw[t][b][i]));
          if (!first.exists(key) || stamp - first[key] > MERGE_AGE + arrival_spread) begin
            first[key] = stamp;
            entries[c]++;
          end
          reads[c]++;
        end
      end
      dropped = 1'b0;
      undecided = '0;
      if (wrap) return 1'b0;
      for (int c = 0; c < CAPTURE_BANKS; c++) begin
        if (entries[c] > 256) dropped = 1'b1;
        else if (reads[c] > 256) undecided[c] = 1'b1;
      end
      if (dropped) undecided = '0;
      return dropped;
    endfunction
  endclass

endpackage
