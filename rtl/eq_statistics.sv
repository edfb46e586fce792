// ----------------------------------------------------------------------
// eq_statistics.sv
// Eight 48-bit event counters of one port
// ----------------------------------------------------------------------

module eq_statistics (
  input  logic        eq_clk,
  input  logic        top_rst_n,

  // events
  input  logic        event_open,
  input  logic        event_store,
  input  logic        stat_words,
  input  logic [4:0]  stat_pre_err,
  input  logic        stat_no_record,
  input  logic        stat_overflow,
  input  logic        stat_underflow,
  input  logic        stat_drop,

  // register access
  input  logic [2:0]  counter_select,
  input  logic        counter_clear,
  output logic [49:0] counter_value
);

  localparam int COUNTERS = 8;

  // ----------------------------------------------------------------------
  // Event register
  // ----------------------------------------------------------------------

  logic [4:0] increment      [COUNTERS];
  logic [4:0] increment_next [COUNTERS];

  assign increment_next[0] = {4'd0, event_open};
  assign increment_next[1] = {4'd0, event_store};
  assign increment_next[2] = {4'd0, stat_words};
  assign increment_next[3] = stat_pre_err;
  assign increment_next[4] = {4'd0, stat_no_record};
  assign increment_next[5] = {4'd0, stat_overflow};
  assign increment_next[6] = {4'd0, stat_underflow};
  assign increment_next[7] = {4'd0, stat_drop};

  always_ff @(posedge eq_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!top_rst_n) begin
        increment[index] <= '0;
      end else begin
        increment[index] <= increment_next[index];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  // Each counter is three 16-bit segments whose carries are registered, so
  // no carry runs further than 16 bits in a cycle. The value is
  // low + 2^16 * (middle + carry_low) + 2^32 * (high + carry_middle),
  // and a read returns the parts for the register block to add.
  logic [15:0] low          [COUNTERS];
  logic [15:0] middle       [COUNTERS];
  logic [15:0] high         [COUNTERS];
  logic        carry_low    [COUNTERS];
  logic        carry_middle [COUNTERS];

  always_ff @(posedge eq_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!top_rst_n || (counter_clear && counter_select == index[2:0])) begin
        low[index]          <= '0;
        middle[index]       <= '0;
        high[index]         <= '0;
        carry_low[index]    <= 1'b0;
        carry_middle[index] <= 1'b0;
      end else begin
        {carry_low[index], low[index]}       <= {1'b0, low[index]} + {12'd0, increment[index]};
        {carry_middle[index], middle[index]} <= {1'b0, middle[index]} + {16'd0, carry_low[index]};
        high[index]                          <= high[index] + {15'd0, carry_middle[index]};
      end
    end
  end

  // read register
  always_ff @(posedge eq_clk) begin
    counter_value <= {carry_middle[counter_select], carry_low[counter_select], high[counter_select], middle[counter_select], low[counter_select]};
  end

endmodule
