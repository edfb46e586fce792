// ----------------------------------------------------------------------
// eq_stim_pkg.sv
// Bursts, channel and port state of the testbench
// ----------------------------------------------------------------------

package eq_stim_pkg;

  import eq_ref_pkg::*;

  // ----------------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------------

  // A private xorshift generator keeps the stimulus identical on RTL and
  // netlists, whatever seed the simulator gives $urandom.
  class RandomSource;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h2545_F491 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function int bit_value();
      return int'(next() >> 31);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // Irwin-Hall sum of twelve, close enough to a unit Gaussian here
    function real gauss();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 12; i++)
        sum += uniform();
      return sum - 6.0;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Channel
  // ----------------------------------------------------------------------

  class Channel;
    real response[$];
    int  cursor;
    real gain;
    real sigma;

    function new(real gain_value, real sigma_value);
      gain   = gain_value;
      sigma  = sigma_value;
      cursor = 0;
      response.push_back(1.0);
    endfunction

    function void set_response(real precursor, real postcursor1, real postcursor2);
      response.delete();
      response.push_back(precursor);
      response.push_back(1.0);
      response.push_back(postcursor1);
      response.push_back(postcursor2);
      cursor = 1;
    endfunction

    // The line is dark outside the burst. Samples are rounded and clamped to
    // five bits.
    function void transmit(int bits[$], RandomSource source, ref int samples[$]);
      samples.delete();
      foreach (bits[n]) begin
        real value;
        int  level;
        value = 0.0;
        foreach (response[m]) begin
          int index;
          index = n + cursor - m;
          if (index >= 0 && index < bits.size())
            value += response[m] * ((bits[index] != 0) ? 1.0 : -1.0);
        end
        value = gain * value;
        if (sigma > 0.0)
          value += sigma * source.gauss();
        level = $rtoi($floor(value + 0.5));
        if (level > 15)
          level = 15;
        if (level < -16)
          level = -16;
        samples.push_back(level);
      end
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Burst at the sample pins
  // ----------------------------------------------------------------------

  // reset pin that the port driver releases just before the first word
  localparam int RELEASE_NONE = 0;
  localparam int RELEASE_ADC  = 1;
  localparam int RELEASE_EQ   = 2;

  class Burst;
    string        name;
    int           rate;
    logic [109:0] entries[$];
    logic [6:0]   phases[$];
    int           bits[$];
    int           check_from     = -1;
    bit           check_phase    = 1;
    bit           expect_nothing = 0;
    int           gap            = 4;
    int           release_pin    = RELEASE_NONE;

    // set by the port driver and the scoreboard
    bit           started     = 0;
    bit           done        = 0;
    bit           aborted     = 0;
    bit           interrupted = 0;
    bit           discarded   = 0;
    int           driven      = 0;
    real          sampled[$];
    EqResult      result;
    StageEntry    applied;
    logic [21:0]  received[$];
    int           mismatches  = 0;

    function int per_entry();
      return (rate == HALF_RATE) ? HALF_SYMBOLS : SYMBOLS;
    endfunction

    // transmitted bits of decision word index
    function logic [21:0] sent_word(int index);
      logic [21:0] word;
      word = '0;
      for (int i = 0; i < SYMBOLS; i++)
        if (SYMBOLS * index + i < bits.size())
          word[i] = (bits[SYMBOLS * index + i] != 0);
      return word;
    endfunction

    // Preamble bits for the first pre words, then random data. With runs set,
    // every data bit is sent three times.
    static function Burst make(string label, RandomSource source, Channel channel, int symbol_rate,
                               int pre, int entry_count, int phase_base, bit runs = 0);
      Burst burst;
      int   pattern[$];
      int   samples[$];
      int   entry_symbols;
      int   count;
      int   run_bit;

      burst         = new();
      burst.name    = label;
      burst.rate    = symbol_rate;
      entry_symbols = (symbol_rate == HALF_RATE) ? HALF_SYMBOLS : SYMBOLS;
      count         = entry_symbols * entry_count;

      prbs7((SYMBOLS * pre < count) ? SYMBOLS * pre : count, pattern);
      run_bit = 0;
      for (int s = 0; s < count; s++) begin
        if (s < pattern.size())
          burst.bits.push_back(pattern[s] > 0);
        else if (runs) begin
          if ((s - pattern.size()) % 3 == 0)
            run_bit = source.bit_value();
          burst.bits.push_back(run_bit);
        end else
          burst.bits.push_back(source.bit_value());
      end

      channel.transmit(burst.bits, source, samples);

      // half-rate entries carry noise in samples 11 to 21, which must be ignored
      for (int i = 0; i < entry_count; i++) begin
        logic [109:0] word;
        for (int n = 0; n < SYMBOLS; n++) begin
          int value;
          value = (n < entry_symbols) ? samples[entry_symbols * i + n] : source.range(-16, 15);
          word[5*n +: 5] = 5'(value);
        end
        burst.entries.push_back(word);
        burst.phases.push_back(7'((phase_base + i / 8) % 128));
      end
      return burst;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Expected decisions of one burst
  // ----------------------------------------------------------------------

  typedef enum int {
    EXPECT_EXACT,
    EXPECT_PREFIX,
    EXPECT_CUT
  } expect_mode_t;

  class Expected;
    expect_mode_t mode;
    logic [21:0]  words[$];
    logic [21:0]  received[$];
    Burst         burst;
    EqSetup       setup;
  endclass

  // ----------------------------------------------------------------------
  // State of one port
  // ----------------------------------------------------------------------

  class PortState;
    PortModel    model;
    Burst        pending[$];
    Burst        active;
    Expected     expected[$];

    // control register as last written
    bit          enable   = 1;
    int          mu_train = CTRL_MU_TRAIN;
    int          mu_track = CTRL_MU_TRACK;
    int          amp      = CTRL_AMP;

    // phase output
    int          strobes         = 0;
    logic [6:0]  strobe_phase    = '0;
    longint      strobe_cycle    = 0;
    real         strobe_rise[$];
    logic [6:0]  strobe_phases[$];
    bit          burst_core      = 0;
    logic [6:0]  core_phase      = '0;

    // decisions out
    longint      words_out       = 0;

    function new();
      model = new();
    endfunction

    function void set_ctrl(logic [31:0] value);
      enable   = value[0];
      mu_train = (value[7:4] > 8) ? 8 : int'(value[7:4]);
      mu_track = (value[11:8] > 8) ? 8 : int'(value[11:8]);
      amp      = int'(value[23:16]);
    endfunction

    function logic [31:0] ctrl_value();
      return {8'd0, 8'(amp), 4'd0, 4'(mu_track), 4'(mu_train), 3'd0, enable};
    endfunction

    function void reset_ctrl();
      enable   = 1;
      mu_train = CTRL_MU_TRAIN;
      mu_track = CTRL_MU_TRACK;
      amp      = CTRL_AMP;
    endfunction
  endclass

endpackage
