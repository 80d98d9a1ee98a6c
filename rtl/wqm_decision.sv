module wqm_decision (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  logic          policy,
  input  logic [7:0]    mask,
  input  logic [31:0]   threshold,
  input  logic [1023:0] weight,
  input  logic          ev_valid,
  input  logic          ev_edge,
  input  logic          ev_table,
  input  logic [5:0]    ev_class,
  input  logic [2:0]    ev_bin,
  input  logic          ev_tag,
  input  logic          ev_last,
  input  logic          ev_evaluated,
  input  logic [31:0]   ev_sector,
  output logic          pause_req,
  output logic [31:0]   pause_sector,
  output logic [31:0]   unevaluated
);

  // event register
  logic       edge1_q;
  logic [6:0] index1_q;
  logic [2:0] bin1_q;
  logic       tag1_q;
  logic       end1_q;
  logic       evaluated1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge1_q      <= 1'b0;
      index1_q     <= '0;
      bin1_q       <= '0;
      tag1_q       <= 1'b0;
      end1_q       <= 1'b0;
      evaluated1_q <= 1'b0;
    end else begin
      edge1_q      <= ev_valid & ev_edge;
      index1_q     <= {ev_table, ev_class};
      bin1_q       <= ev_bin;
      tag1_q       <= ev_tag;
      end1_q       <= ev_valid & ev_last;
      evaluated1_q <= ev_evaluated;
    end
  end

  // sector number per tag
  logic [31:0] sector [2];

  for (genvar e = 0; e < 2; e++) begin : g_sector
    logic        sector_enable;
    logic        sector_clock;
    logic [31:0] sector_q;

    assign sector_enable = ev_valid & ev_last & (ev_tag == e);

    wqm_clock_gate u_sector_gate (
      .clk     (clk),
      .enable  (sector_enable),
      .test_en (test_en),
      .gclk    (sector_clock)
    );

    always_ff @(posedge sector_clock or negedge rst_n) begin
      if (!rst_n) begin
        sector_q <= '0;
      end else begin
        sector_q <= ev_sector;
      end
    end

    assign sector[e] = sector_q;
  end

  // stage 1: weight select
  logic       add2_q;
  logic [7:0] weight2_q;
  logic       tag2_q;
  logic       end2_q;
  logic       evaluated2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add2_q       <= 1'b0;
      weight2_q    <= '0;
      tag2_q       <= 1'b0;
      end2_q       <= 1'b0;
      evaluated2_q <= 1'b0;
    end else begin
      add2_q       <= edge1_q & mask[bin1_q];
      weight2_q    <= weight[8*index1_q +: 8];
      tag2_q       <= tag1_q;
      end2_q       <= end1_q;
      evaluated2_q <= evaluated1_q;
    end
  end

  // stage 2: score update
  logic [31:0] score [2];
  logic [31:0] current;
  logic [8:0]  low_sum;
  logic [23:0] high;
  logic [23:0] high_ones;
  logic [23:0] high_sum;
  logic        overflow;
  logic [31:0] total;
  logic        tag3_q;
  logic        end3_q;
  logic        evaluated3_q;

  assign current = score[tag2_q];
  assign low_sum = {1'b0, current[7:0]} + {1'b0, weight2_q};
  assign high    = current[31:8];

  // the carry of the low byte increments the high bits through a parallel
  // prefix of their ones, because a 32-bit adder with its carry-out on the
  // saturation select maps to a ripple chain longer than the cycle
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      high_ones[i] = &(high | ~((24'd1 << i) - 24'd1));
    end
  end

  assign high_sum = high ^ (high_ones & {24{low_sum[8]}});
  assign overflow = low_sum[8] & (&high);
  assign total    = overflow ? 32'hffff_ffff : {high_sum, low_sum[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag3_q       <= 1'b0;
      end3_q       <= 1'b0;
      evaluated3_q <= 1'b0;
    end else begin
      tag3_q       <= tag2_q;
      end3_q       <= end2_q;
      evaluated3_q <= evaluated2_q;
    end
  end

  // the verdict clears its entry, which wins over an add in the same cycle
  for (genvar e = 0; e < 2; e++) begin : g_score
    logic        score_clear;
    logic        score_enable;
    logic        score_clock;
    logic [31:0] score_q;

    assign score_clear  = end3_q & (tag3_q == e);
    assign score_enable = score_clear | (add2_q & (tag2_q == e));

    wqm_clock_gate u_score_gate (
      .clk     (clk),
      .enable  (score_enable),
      .test_en (test_en),
      .gclk    (score_clock)
    );

    always_ff @(posedge score_clock or negedge rst_n) begin
      if (!rst_n) begin
        score_q <= '0;
      end else begin
        score_q <= score_clear ? 32'd0 : total;
      end
    end

    assign score[e] = score_q;
  end

  // stage 3: verdict
  logic verdict;
  logic pause;

  assign verdict = evaluated3_q ? (score[tag3_q] > threshold) : policy;
  assign pause   = end3_q & verdict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_req <= 1'b0;
    end else begin
      pause_req <= pause;
    end
  end

  // pause sector
  logic pause_clock;

  wqm_clock_gate u_pause_gate (
    .clk     (clk),
    .enable  (pause),
    .test_en (test_en),
    .gclk    (pause_clock)
  );

  always_ff @(posedge pause_clock or negedge rst_n) begin
    if (!rst_n) begin
      pause_sector <= '0;
    end else begin
      pause_sector <= sector[tag3_q];
    end
  end

  // unevaluated sectors
  logic unevaluated_enable;
  logic unevaluated_clock;

  assign unevaluated_enable = end3_q & ~evaluated3_q;

  wqm_clock_gate u_unevaluated_gate (
    .clk     (clk),
    .enable  (unevaluated_enable),
    .test_en (test_en),
    .gclk    (unevaluated_clock)
  );

  always_ff @(posedge unevaluated_clock or negedge rst_n) begin
    if (!rst_n) begin
      unevaluated <= '0;
    end else begin
      unevaluated <= unevaluated + {31'd0, ~&unevaluated};
    end
  end

endmodule
