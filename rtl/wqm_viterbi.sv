module wqm_viterbi (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,
  input  logic       enable,
  input  logic [7:0] eq_sample,
  output logic [1:0] det_bits
);

  // sign of a - b + d - 1 modulo 1024, which is 1 when a + d <= b because
  // metrics that meet differ by less than 512
  function automatic logic not_worse(
    input logic [9:0] a,
    input logic [9:0] b,
    input logic [9:0] d
  );
    logic [9:0] sum_bits;
    logic [9:0] carry_bits;
    logic       carry;

    // 3:2 compressor of a, ~b and d
    sum_bits   = a ^ ~b ^ d;
    carry_bits = {(a[8:0] & ~b[8:0]) | (a[8:0] & d[8:0]) | (~b[8:0] & d[8:0]), 1'b0};

    // carry into the sign bit
    carry = 1'b0;
    for (int i = 0; i < 9; i++) begin
      carry = (sum_bits[i] & carry_bits[i]) | ((sum_bits[i] ^ carry_bits[i]) & carry);
    end

    return sum_bits[9] ^ carry_bits[9] ^ carry;
  endfunction

  logic gclk;
  logic acs_gclk;
  logic [3:0] fill_q;

  wqm_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // path metrics and survivors start with the first sample after reset,
  // which reaches the branch registers at the eighth enabled edge
  wqm_clock_gate u_acs_clock_gate (
    .clk     (clk),
    .enable  (enable & fill_q[3]),
    .test_en (test_en),
    .gclk    (acs_gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else if (!fill_q[3]) begin
      fill_q <= fill_q + 4'd1;
    end
  end

  // branch metrics of the seven levels 16 y - 48
  logic [5:0] branch [7];

  always_comb begin
    for (int y = 0; y < 7; y++) begin
      logic signed [9:0] error;
      logic [9:0]        magnitude;
      error     = 10'($signed(eq_sample)) - 10'(16 * y - 48);
      magnitude = error[9] ? -error : error;
      branch[y] = magnitude > 10'd63 ? 6'd63 : magnitude[5:0];
    end
  end

  // branch metric differences of the candidates that meet in one state
  logic [6:0] diff01;
  logic [6:0] diff12;
  logic [6:0] diff45;
  logic [6:0] diff56;

  assign diff01 = 7'(branch[0]) - 7'(branch[1]);
  assign diff12 = 7'(branch[1]) - 7'(branch[2]);
  assign diff45 = 7'(branch[4]) - 7'(branch[5]);
  assign diff56 = 7'(branch[5]) - 7'(branch[6]);

  logic [5:0] branch_q [7];
  logic [6:0] diff01_q;
  logic [6:0] diff12_q;
  logic [6:0] diff45_q;
  logic [6:0] diff56_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int y = 0; y < 7; y++) begin
        branch_q[y] <= '0;
      end
      diff01_q <= '0;
      diff12_q <= '0;
      diff45_q <= '0;
      diff56_q <= '0;
    end else begin
      for (int y = 0; y < 7; y++) begin
        branch_q[y] <= branch[y];
      end
      diff01_q <= diff01;
      diff12_q <= diff12;
      diff45_q <= diff45;
      diff56_q <= diff56;
    end
  end

  // path metrics of states 0, 1, 3, 4, 6 and 7
  logic [9:0] path0_q;
  logic [9:0] path1_q;
  logic [9:0] path3_q;
  logic [9:0] path4_q;
  logic [9:0] path6_q;
  logic [9:0] path7_q;

  // candidate sums, named by predecessor and new state
  logic [9:0] sum0to0;
  logic [9:0] sum1to0;
  logic [9:0] sum3to0;
  logic [9:0] sum6to1;
  logic [9:0] sum7to1;
  logic [9:0] sum4to3;
  logic [9:0] sum6to3;
  logic [9:0] sum7to3;
  logic [9:0] sum0to4;
  logic [9:0] sum1to4;
  logic [9:0] sum3to4;
  logic [9:0] sum0to6;
  logic [9:0] sum1to6;
  logic [9:0] sum4to7;
  logic [9:0] sum6to7;
  logic [9:0] sum7to7;

  assign sum0to0 = path0_q + 10'(branch_q[0]);
  assign sum1to0 = path1_q + 10'(branch_q[0]);
  assign sum3to0 = path3_q + 10'(branch_q[1]);
  assign sum6to1 = path6_q + 10'(branch_q[3]);
  assign sum7to1 = path7_q + 10'(branch_q[3]);
  assign sum4to3 = path4_q + 10'(branch_q[4]);
  assign sum6to3 = path6_q + 10'(branch_q[5]);
  assign sum7to3 = path7_q + 10'(branch_q[5]);
  assign sum0to4 = path0_q + 10'(branch_q[1]);
  assign sum1to4 = path1_q + 10'(branch_q[1]);
  assign sum3to4 = path3_q + 10'(branch_q[2]);
  assign sum0to6 = path0_q + 10'(branch_q[3]);
  assign sum1to6 = path1_q + 10'(branch_q[3]);
  assign sum4to7 = path4_q + 10'(branch_q[5]);
  assign sum6to7 = path6_q + 10'(branch_q[6]);
  assign sum7to7 = path7_q + 10'(branch_q[6]);

  // compares, 1 when the first candidate is not worse
  logic le01;
  logic le67;
  logic le03to0;
  logic le13to0;
  logic le03to4;
  logic le13to4;
  logic le46to3;
  logic le47to3;
  logic le46to7;
  logic le47to7;

  assign le01    = not_worse(path0_q, path1_q, 10'd0);
  assign le67    = not_worse(path6_q, path7_q, 10'd0);
  assign le03to0 = not_worse(path0_q, path3_q, 10'($signed(diff01_q)));
  assign le13to0 = not_worse(path1_q, path3_q, 10'($signed(diff01_q)));
  assign le03to4 = not_worse(path0_q, path3_q, 10'($signed(diff12_q)));
  assign le13to4 = not_worse(path1_q, path3_q, 10'($signed(diff12_q)));
  assign le46to3 = not_worse(path4_q, path6_q, 10'($signed(diff45_q)));
  assign le47to3 = not_worse(path4_q, path7_q, 10'($signed(diff45_q)));
  assign le46to7 = not_worse(path4_q, path6_q, 10'($signed(diff56_q)));
  assign le47to7 = not_worse(path4_q, path7_q, 10'($signed(diff56_q)));

  // one-hot selects, ties to the lower predecessor
  logic take0to0;
  logic take1to0;
  logic take3to0;
  logic take0to4;
  logic take1to4;
  logic take3to4;
  logic take4to3;
  logic take6to3;
  logic take7to3;
  logic take4to7;
  logic take6to7;
  logic take7to7;

  assign take0to0 = le01 & le03to0;
  assign take1to0 = ~le01 & le13to0;
  assign take3to0 = ~take0to0 & ~take1to0;
  assign take0to4 = le01 & le03to4;
  assign take1to4 = ~le01 & le13to4;
  assign take3to4 = ~take0to4 & ~take1to4;
  assign take4to3 = le46to3 & le47to3;
  assign take6to3 = ~le46to3 & le67;
  assign take7to3 = ~take4to3 & ~take6to3;
  assign take4to7 = le46to7 & le47to7;
  assign take6to7 = ~le46to7 & le67;
  assign take7to7 = ~take4to7 & ~take6to7;

  // new path metrics
  // the select is written as and-or so that synthesis does not share one adder
  // behind a mux, which would put an add after the compare
  logic [9:0] path0;
  logic [9:0] path1;
  logic [9:0] path3;
  logic [9:0] path4;
  logic [9:0] path6;
  logic [9:0] path7;

  assign path0 = ({10{take0to0}} & sum0to0) | ({10{take1to0}} & sum1to0) | ({10{take3to0}} & sum3to0);
  assign path1 = ({10{le67}} & sum6to1) | ({10{~le67}} & sum7to1);
  assign path3 = ({10{take4to3}} & sum4to3) | ({10{take6to3}} & sum6to3) | ({10{take7to3}} & sum7to3);
  assign path4 = ({10{take0to4}} & sum0to4) | ({10{take1to4}} & sum1to4) | ({10{take3to4}} & sum3to4);
  assign path6 = ({10{le01}} & sum0to6) | ({10{~le01}} & sum1to6);
  assign path7 = ({10{take4to7}} & sum4to7) | ({10{take6to7}} & sum6to7) | ({10{take7to7}} & sum7to7);

  // survivors, bit 1 of a pair is the earlier bit
  // only pairs that can still become state 0's oldest are kept: 15 in states
  // 0, 1 and 3, which lead to state 0 in one step, and 14 in states 4, 6 and
  // 7, which take two, with state 0's oldest pair in its own register
  logic [29:0] survivor0_q;
  logic [29:0] survivor1_q;
  logic [29:0] survivor3_q;
  logic [27:0] survivor4_q;
  logic [27:0] survivor6_q;
  logic [27:0] survivor7_q;
  logic [1:0]  oldest_q;

  logic [29:0] from0;
  logic [27:0] from1;
  logic [27:0] from3;
  logic [25:0] from4;
  logic [25:0] from6;
  logic [25:0] from7;

  assign from0 = take0to0 ? survivor0_q : take1to0 ? survivor1_q : survivor3_q;
  assign from1 = le67 ? survivor6_q : survivor7_q;
  assign from3 = take4to3 ? survivor4_q : take6to3 ? survivor6_q : survivor7_q;
  assign from4 = take0to4 ? survivor0_q[25:0] : take1to4 ? survivor1_q[25:0] : survivor3_q[25:0];
  assign from6 = le01 ? survivor0_q[25:0] : survivor1_q[25:0];
  assign from7 = take4to7 ? survivor4_q[25:0] : take6to7 ? survivor6_q[25:0] : survivor7_q[25:0];

  // add-compare-select registers, each state appending the pair that its
  // own number fixes
  always_ff @(posedge acs_gclk or negedge rst_n) begin
    if (!rst_n) begin
      path0_q     <= '0;
      path1_q     <= '0;
      path3_q     <= '0;
      path4_q     <= '0;
      path6_q     <= '0;
      path7_q     <= '0;
      survivor0_q <= '0;
      survivor1_q <= '0;
      survivor3_q <= '0;
      survivor4_q <= '0;
      survivor6_q <= '0;
      survivor7_q <= '0;
      oldest_q    <= '0;
    end else begin
      path0_q     <= path0;
      path1_q     <= path1;
      path3_q     <= path3;
      path4_q     <= path4;
      path6_q     <= path6;
      path7_q     <= path7;
      survivor0_q <= {from0[27:0], 2'b00};
      survivor1_q <= {from1, 2'b00};
      survivor3_q <= {from3, 2'b10};
      survivor4_q <= {from4, 2'b01};
      survivor6_q <= {from6, 2'b11};
      survivor7_q <= {from7, 2'b11};
      oldest_q    <= from0[29:28];
    end
  end

  // output register, which makes the latency 18 cycles
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_bits <= '0;
    end else begin
      det_bits <= oldest_q;
    end
  end

endmodule
