// ----------------------------------------------------------------------
// eq_ref_pkg.sv
// Reference model of the equalizer and record windows
// ----------------------------------------------------------------------

package eq_ref_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int SYMBOLS      = 22;
  localparam int HALF_SYMBOLS = 11;
  localparam int MAX_TAPS     = 6;
  localparam int MAIN_TAP     = 1;
  localparam int UNIT_TAP     = 64;
  localparam int LMS_CYCLES   = 10;
  localparam int WINDOWS      = 8;
  localparam int ONUS         = 256;
  localparam int STAGE_DEPTH  = 2;
  localparam int COUNTERS     = 8;
  localparam int FULL_RATE    = 0;
  localparam int HALF_RATE    = 1;

  // statistics counters
  localparam int CNT_OPEN      = 0;
  localparam int CNT_STORE     = 1;
  localparam int CNT_WORDS     = 2;
  localparam int CNT_PRE_ERR   = 3;
  localparam int CNT_NO_RECORD = 4;
  localparam int CNT_OVERFLOW  = 5;
  localparam int CNT_UNDERFLOW = 6;
  localparam int CNT_DROP      = 7;

  // control register after reset
  localparam int CTRL_MU_TRAIN = 3;
  localparam int CTRL_MU_TRACK = 7;
  localparam int CTRL_AMP      = 40;

  // FFE taps of the design, as its ID register reports them
  int design_taps = 5;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic int sgn(int value);
    return (value >= 0) ? 1 : -1;
  endfunction

  function automatic int sat16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int sample_at(logic [109:0] word, int index);
    logic [4:0] bits;
    bits = word[5*index +: 5];
    return int'($signed(bits));
  endfunction

  function automatic logic [63:0] make_record(int taps[MAX_TAPS], int b, int phase, bit valid);
    logic [63:0] record;
    record        = '0;
    record[63]    = valid;
    record[62:56] = 7'(phase);
    record[55:48] = 8'(b);
    for (int k = 0; k < MAX_TAPS; k++)
      record[8*k +: 8] = 8'(taps[k]);
    return record;
  endfunction

  function automatic int record_phase(logic [63:0] record);
    return int'(record[62:56]);
  endfunction

  // PRBS-7 pattern, +1 or -1 per burst symbol
  function automatic void prbs7(int count, ref int pattern[$]);
    logic [6:0] state;
    pattern.delete();
    state = 7'h7F;
    for (int s = 0; s < count; s++) begin
      pattern.push_back(state[6] ? 1 : -1);
      state = {state[5:0], state[6] ^ state[5]};
    end
  endfunction

  // ----------------------------------------------------------------------
  // Equalizer settings and result of one burst
  // ----------------------------------------------------------------------

  class EqSetup;
    int          rate       = FULL_RATE;
    int          pre        = 0;
    logic [63:0] record     = '0;
    int          mu_train   = CTRL_MU_TRAIN;
    int          mu_track   = CTRL_MU_TRACK;
    int          amp        = CTRL_AMP;
    int          lms_cycles = LMS_CYCLES;
    int          dfe_words  = 1;
    int          ffe_taps;

    function new();
      ffe_taps = design_taps;
    endfunction
  endclass

  class EqResult;
    logic [21:0] words[$];
    int          decided[$];
    int          taps[MAX_TAPS];
    int          b;
    int          pre_errors;
    int          clamps;

    function logic [63:0] snapshot(int phase);
      return make_record(taps, b, phase, 1'b1);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Equalizer
  // ----------------------------------------------------------------------

  // A class keeps the simulator from copying the model into every caller.
  class Equalizer;

    // Entries are read in cycles 0, 1, ... and the end entry in cycle
    // entries.size(). A word enters the equalizer in the cycle of the entry
    // that completes it. dfe_words above 1 models a slower DFE loop, in which
    // position 0 sees the last decision of an older word.
    static function EqResult run(EqSetup setup, logic [109:0] entries[$]);
      EqResult result;
      int      x[$];
      int      cycle[$];
      int      pattern[$];
      int      last_decision[$];
      int      acc[MAX_TAPS];
      int      acc_b;
      int      start_acc[MAX_TAPS];
      int      start_b;
      int      history_acc[$];
      int      history_b[$];
      int      taps[MAX_TAPS];
      int      b;
      int      length;
      int      tap_count;
      int      words;
      int      preamble;
      int      previous;
      int      applied;
      int      per_entry;
      logic [63:0] record;

      result    = new();
      tap_count = setup.ffe_taps;
      per_entry = (setup.rate == HALF_RATE) ? HALF_SYMBOLS : SYMBOLS;

      // burst symbols
      foreach (entries[i])
        for (int n = 0; n < per_entry; n++)
          x.push_back(sample_at(entries[i], n));
      length = x.size();
      words  = (length % SYMBOLS == 0) ? length / SYMBOLS + 1 : (length + SYMBOLS - 1) / SYMBOLS;

      // entry cycle of each equalizer word
      for (int j = 0; j < words; j++) begin
        if (setup.rate == HALF_RATE)
          cycle.push_back((2 * j + 1 < entries.size()) ? 2 * j + 1 : entries.size());
        else
          cycle.push_back(j);
      end

      preamble = SYMBOLS * setup.pre;
      prbs7((preamble < length) ? preamble : length, pattern);

      // starting taps, those at or above the tap count unused
      record = setup.record;
      for (int k = 0; k < MAX_TAPS; k++) begin
        taps[k] = record[63] ? int'($signed(record[8*k +: 8])) : ((k == MAIN_TAP) ? UNIT_TAP : 0);
        if (k >= tap_count)
          taps[k] = 0;
      end
      b = record[63] ? int'($signed(record[55:48])) : 0;
      for (int k = 0; k < MAX_TAPS; k++) begin
        acc[k]       = taps[k] * 256;
        start_acc[k] = acc[k];
      end
      acc_b   = b * 256;
      start_b = acc_b;

      previous = -1;
      applied  = -1;
      result.pre_errors = 0;
      result.clamps     = 0;

      for (int j = 0; j < words; j++) begin
        int sums[MAX_TAPS];
        int sum_b;
        int mu;
        int step;

        // taps from every word at least lms_cycles ahead
        while (applied + 1 < j && cycle[j] - cycle[applied + 1] >= setup.lms_cycles)
          applied++;
        for (int k = 0; k < MAX_TAPS; k++)
          taps[k] = ((applied < 0) ? start_acc[k] : history_acc[MAX_TAPS * applied + k]) >>> 8;
        b = ((applied < 0) ? start_b : history_b[applied]) >>> 8;

        foreach (sums[k])
          sums[k] = 0;
        sum_b = 0;

        for (int p = 0; p < SYMBOLS; p++) begin
          int s;
          int y;
          int z;
          int d;
          int feedback;

          s = SYMBOLS * j + p - 1;
          y = 0;
          for (int k = 0; k < tap_count; k++) begin
            int n;
            n = s + 1 - k;
            if (n >= 0 && n < length)
              y += taps[k] * x[n];
          end
          y = y >>> 4;

          feedback = previous;
          if (p == 0 && setup.dfe_words > 1)
            feedback = (j >= setup.dfe_words) ? last_decision[j - setup.dfe_words] : -1;
          z = y - b * feedback;
          d = sgn(z);

          // LMS over real symbols
          if (s >= 0 && s < length) begin
            int target;
            int error_sign;
            result.decided.push_back(d);
            target     = (s < preamble) ? pattern[s] : d;
            error_sign = sgn(z - setup.amp * target);
            for (int k = 0; k < tap_count; k++) begin
              int n;
              n = s + 1 - k;
              sums[k] += error_sign * sgn((n >= 0 && n < length) ? x[n] : 0);
            end
            sum_b += error_sign * feedback;
            if (s < preamble && d != pattern[s])
              result.pre_errors++;
          end
          previous = d;
        end
        last_decision.push_back(previous);

        // update of this word
        mu   = (j < setup.pre) ? setup.mu_train : setup.mu_track;
        step = 1 << (8 - mu);
        for (int k = 0; k < MAX_TAPS; k++) begin
          int raw;
          raw    = acc[k] - sums[k] * step;
          acc[k] = sat16(raw);
          if (acc[k] != raw)
            result.clamps++;
          history_acc.push_back(acc[k]);
        end
        begin
          int raw;
          raw   = acc_b + sum_b * step;
          acc_b = sat16(raw);
          if (acc_b != raw)
            result.clamps++;
        end
        history_b.push_back(acc_b);
      end

      // taps after the last update
      for (int k = 0; k < MAX_TAPS; k++)
        result.taps[k] = acc[k] >>> 8;
      result.b = acc_b >>> 8;

      // decision words realigned to input words
      for (int w = 0; w < (length + SYMBOLS - 1) / SYMBOLS; w++) begin
        logic [21:0] word;
        word = '0;
        for (int i = 0; i < SYMBOLS; i++)
          if (SYMBOLS * w + i < length)
            word[i] = (result.decided[SYMBOLS * w + i] > 0);
        result.words.push_back(word);
      end
      return result;
    endfunction

  endclass

  // ----------------------------------------------------------------------
  // Records and windows of one port
  // ----------------------------------------------------------------------

  class StageEntry;
    logic [63:0] record;
    int          onu;
    int          rate;
    int          pre;
    int          win;
  endclass

  class PortModel;
    logic [63:0] sram[ONUS];
    int          opens;
    int          open_onus[$];
    int          open_wins[$];
    StageEntry   stage[$];
    bit          snap_valid;
    bit          snap_stored;
    int          snap_onu;
    int          snap_win;
    logic [63:0] snap_record;
    bit          applied;
    bit          applied_closed;
    StageEntry   applied_entry;
    longint      counter[COUNTERS];
    string       last_event;

    function new();
      reset();
    endfunction

    // eq_clk reset, after the records are cleared
    function void reset();
      foreach (sram[o])
        sram[o] = '0;
      foreach (counter[i])
        counter[i] = 0;
      opens          = 0;
      open_onus.delete();
      open_wins.delete();
      snap_valid     = 0;
      snap_stored    = 0;
      applied        = 0;
      applied_closed = 0;
      stage.delete();
      last_event     = "reset";
    endfunction

    function void store();
      sram[snap_onu] = snap_record;
      snap_stored    = 1;
      counter[CNT_STORE]++;
      last_event = $sformatf("store onu %0d", snap_onu);
    endfunction

    function void open(int onu, int rate, int pre);
      StageEntry entry;
      int        win;
      win   = opens;
      opens = (opens + 1) % WINDOWS;
      counter[CNT_OPEN]++;
      // the dispatcher keeps the four newest open windows of the port
      if (open_onus.size() == 4) begin
        void'(open_onus.pop_front());
        void'(open_wins.pop_front());
      end
      open_onus.push_back(onu);
      open_wins.push_back(win);
      if (stage.size() == STAGE_DEPTH) begin
        counter[CNT_DROP]++;
        last_event = $sformatf("open onu %0d dropped, stage full", onu);
        return;
      end
      entry        = new();
      entry.onu    = onu;
      entry.rate   = rate;
      entry.pre    = pre;
      entry.win    = win;
      entry.record = sram[onu];
      if (snap_valid && snap_onu == onu &&
          (win == (snap_win + 1) % WINDOWS || win == (snap_win + 2) % WINDOWS))
        entry.record = snap_record;
      stage.push_back(entry);
      last_event = $sformatf("open onu %0d window %0d staged", onu, win);
    endfunction

    function void close(int onu);
      int win;
      // the oldest open window of this ONU, else a number no window holds
      win = opens;
      foreach (open_onus[i]) begin
        if (open_onus[i] == onu) begin
          win = open_wins[i];
          open_onus.delete(i);
          open_wins.delete(i);
          break;
        end
      end

      if (snap_valid && !snap_stored && snap_win == win && snap_onu == onu) begin
        store();
        return;
      end

      if (applied && applied_entry.win == win && applied_entry.onu == onu) begin
        applied_closed = 1;
        last_event = $sformatf("close onu %0d window %0d pending", onu, win);
        return;
      end

      foreach (stage[i]) begin
        if (stage[i].win == win && stage[i].onu == onu) begin
          stage.delete(i);
          counter[CNT_DROP]++;
          last_event = $sformatf("close onu %0d window %0d removed silent record", onu, win);
          return;
        end
      end

      counter[CNT_DROP]++;
      last_event = $sformatf("close onu %0d window %0d unmatched", onu, win);
    endfunction

    // A close that reaches the lane before its window's snapshot is taken,
    // when the model has already replaced that snapshot with the next one
    function void close_pending(int onu, logic [63:0] snapshot);
      foreach (open_onus[i]) begin
        if (open_onus[i] == onu) begin
          open_onus.delete(i);
          open_wins.delete(i);
          break;
        end
      end
      sram[onu] = snapshot;
      counter[CNT_STORE]++;
      last_event = $sformatf("store onu %0d at its own snapshot", onu);
    endfunction

    // Returns the applied entry, or null when no record is staged.
    function StageEntry first_word();
      StageEntry entry;
      if (stage.size() == 0) begin
        counter[CNT_NO_RECORD]++;
        return null;
      end
      entry          = stage.pop_front();
      applied        = 1;
      applied_closed = 0;
      applied_entry  = entry;
      return entry;
    endfunction

    function void burst_end(logic [63:0] snapshot);
      if (!applied)
        return;
      applied     = 0;
      snap_valid  = 1;
      snap_stored = 0;
      snap_onu    = applied_entry.onu;
      snap_win    = applied_entry.win;
      snap_record = snapshot;
      foreach (stage[i])
        if (stage[i].onu == snap_onu)
          stage[i].record = snapshot;
      if (applied_closed)
        store();
    endfunction
  endclass

endpackage
