module wqm_frontend #(
  parameter int EQ_TAPS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic [7:0]           adc_sample0,
  input  logic [7:0]           adc_sample1,
  input  logic                 enable,
  input  logic                 phase,
  input  logic [7:0]           adc_offset,
  input  logic [7:0]           gain,
  input  logic [EQ_TAPS*8-1:0] coef,
  output logic [7:0]           eq_sample
);

  localparam int SUM_WIDTH = 16 + $clog2(EQ_TAPS);

  logic gclk;

  wqm_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // port registers
  logic [7:0] sample0_q;
  logic [7:0] sample1_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample0_q <= '0;
      sample1_q <= '0;
    end else begin
      sample0_q <= adc_sample0;
      sample1_q <= adc_sample1;
    end
  end

  // phase select and offset
  logic [7:0]        selected;
  logic signed [8:0] centered;
  logic signed [8:0] centered_q;
  logic              primed_q;

  assign selected = phase ? sample1_q : sample0_q;
  assign centered = $signed({1'b0, selected}) - $signed({1'b0, adc_offset});

  // the port registers hold no sample at the first edge after reset, so that
  // stage passes zero to keep the history at zero before the first sample
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      primed_q   <= 1'b0;
      centered_q <= '0;
    end else begin
      primed_q   <= 1'b1;
      centered_q <= primed_q ? centered : '0;
    end
  end

  // gain with rounding
  logic signed [16:0] scaled;
  logic signed [10:0] scaled_q;

  assign scaled = centered_q * $signed({1'b0, gain}) + 17'sd32;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
    end else begin
      scaled_q <= 11'(scaled >>> 6);
    end
  end

  // gain saturation
  logic signed [7:0] gained;

  always_comb begin
    if (scaled_q[10:7] == {4{scaled_q[7]}}) begin
      gained = scaled_q[7:0];
    end else begin
      gained = {scaled_q[10], {7{~scaled_q[10]}}};
    end
  end

  // sample history
  logic signed [7:0] history_q [EQ_TAPS];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        history_q[i] <= '0;
      end
    end else begin
      history_q[0] <= gained;
      for (int i = 1; i < EQ_TAPS; i++) begin
        history_q[i] <= history_q[i-1];
      end
    end
  end

  // multiply-add tree
  // the rows of each tap follow Baugh-Wooley, with inverted sign terms and one
  // bias row that also adds the rounding constant, and rows of equal weight
  // are neighbours so that the first compressors see aligned bits
  localparam int ROWS = 8 * EQ_TAPS + 1;
  localparam logic [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'(EQ_TAPS * (256 - 32768) + 32);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // the tree is cut by a register three levels before its end, and its two
  // final rows are registered ahead of the carry-propagate add
  localparam int LEVELS = tree_levels();
  localparam int CUT = LEVELS - 3;
  localparam int CUT_ROWS = rows_after(CUT);

  logic [SUM_WIDTH-1:0] cut_q [CUT_ROWS];

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [SUM_WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_leaf
      for (genvar i = 0; i < EQ_TAPS; i++) begin : g_tap
        logic [7:0] weight;
        logic [7:0] sample;

        assign weight = coef[8*i +: 8];
        assign sample = history_q[i];

        for (genvar j = 0; j < 7; j++) begin : g_row
          assign row[EQ_TAPS*j+i] = SUM_WIDTH'({~(weight[7] & sample[j]), weight[6:0] & {7{sample[j]}}}) << j;
        end

        assign row[EQ_TAPS*7+i] = SUM_WIDTH'({weight[7] & sample[7], ~(weight[6:0] & {7{sample[7]}})}) << 7;
      end

      assign row[ROWS-1] = BIAS;
    end else begin : g_compress
      localparam int INPUTS = rows_after(l - 1);
      localparam int GROUPS = INPUTS / 3;

      logic [SUM_WIDTH-1:0] source [INPUTS];

      for (genvar k = 0; k < INPUTS; k++) begin : g_source
        if (l == CUT + 1) begin : g_registered
          assign source[k] = cut_q[k];
        end else begin : g_direct
          assign source[k] = g_level[l-1].row[k];
        end
      end

      for (genvar k = 0; k < GROUPS; k++) begin : g_group
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;

        assign a          = source[3*k];
        assign b          = source[3*k+1];
        assign c          = source[3*k+2];
        assign row[2*k]   = a ^ b ^ c;
        assign row[2*k+1] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), 1'b0};
      end

      for (genvar k = 3 * GROUPS; k < INPUTS; k++) begin : g_pass
        assign row[k-GROUPS] = source[k];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CUT_ROWS; k++) begin
        cut_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CUT_ROWS; k++) begin
        cut_q[k] <= g_level[CUT].row[k];
      end
    end
  end

  // the six bits below the output scale only pass their carry on
  logic [SUM_WIDTH-1:0] final_sum;
  logic [SUM_WIDTH-1:0] final_carry;
  logic [6:0]           low;

  assign final_sum   = g_level[LEVELS].row[0];
  assign final_carry = g_level[LEVELS].row[1];
  assign low         = 7'(final_sum[5:0]) + 7'(final_carry[5:0]);

  logic [SUM_WIDTH-1:6] partial_q;
  logic [SUM_WIDTH-1:6] carry_q;
  logic                 low_carry_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q   <= '0;
      carry_q     <= '0;
      low_carry_q <= 1'b0;
    end else begin
      partial_q   <= final_sum[SUM_WIDTH-1:6];
      carry_q     <= final_carry[SUM_WIDTH-1:6];
      low_carry_q <= low >= 7'd64;
    end
  end

  // final add and output saturation
  // the low carry enters through an extra bit below the rows, so that the add
  // stays one two-operand adder
  logic [SUM_WIDTH-1:6] total;

  assign total = (SUM_WIDTH-6)'(({partial_q, 1'b1} + {carry_q, low_carry_q}) >> 1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      eq_sample <= '0;
    end else if (total[SUM_WIDTH-1:13] == {(SUM_WIDTH-13){total[13]}}) begin
      eq_sample <= total[13:6];
    end else begin
      eq_sample <= {total[SUM_WIDTH-1], {7{~total[SUM_WIDTH-1]}}};
    end
  end

endmodule
