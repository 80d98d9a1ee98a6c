module wqm_margin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [59:0] bin_threshold,
  input  logic [7:0]  eq_sample,

  input  logic [1:0]  rec_bits,
  input  logic [1:0]  det_bits,
  input  logic [1:0]  in_session,
  input  logic        bnd_valid,
  input  logic        bnd_pos,
  input  logic        bnd_fall,
  input  logic        bnd_broken,
  input  logic [31:0] bnd_sector,
  input  logic        eval_ok,

  output logic        ev_valid,
  output logic        ev_edge,
  output logic        ev_table,
  output logic [5:0]  ev_class,
  output logic [2:0]  ev_bin,
  output logic        ev_tag,
  output logic        ev_last,
  output logic        ev_evaluated,
  output logic [31:0] ev_sector,

  output logic        run_error
);

  localparam int SAMPLE_DELAY = 21;

  typedef struct packed {
    logic       valid;
    logic       is_edge;
    logic       table_id;
    logic [5:0] class_code;
    logic [2:0] bin;
    logic       tag;
    logic       last;
    logic       evaluated;
  } event_t;

  // |x - t(y + s)| - |x - t(y)| for a level step s of 1 or 2 up or down, from u = x - t(y):
  // 16|s| - 2 clip(u, 0, 16|s|) for a step up and 16|s| + 2 clip(u, -16|s|, 0) for a step down
  function automatic logic signed [6:0] margin_term(
    input logic signed [8:0] distance,
    input logic              weight_two,
    input logic              level_up
  );
    logic signed [8:0] step;
    logic signed [8:0] clipped;
    logic signed [8:0] term;
    step = weight_two ? 9'sd32 : 9'sd16;
    if (level_up) begin
      clipped = (distance < 9'sd0) ? 9'sd0 : ((distance > step) ? step : distance);
      term    = step - (clipped <<< 1);
    end else begin
      clipped = (distance > 9'sd0) ? 9'sd0 : ((distance < -step) ? -step : distance);
      term    = step + (clipped <<< 1);
    end
    return term[6:0];
  endfunction

  function automatic logic [2:0] run_code(input logic [3:0] run);
    return (run <= 4'd2) ? 3'd0 : 3'(run - 4'd2);
  endfunction

  // x[2c+1] is on eq_sample in cycle c - 18 and is used in cycle c + 3, when the run filter
  // has the first bit of pair c + 1
  logic [7:0] sample_delay [SAMPLE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SAMPLE_DELAY; k++) begin
        sample_delay[k] <= '0;
      end
    end else begin
      sample_delay[0] <= eq_sample;
      for (int k = 1; k < SAMPLE_DELAY; k++) begin
        sample_delay[k] <= sample_delay[k - 1];
      end
    end
  end

  // sector numbers by tag, written when the sync arrives
  logic        input_tag;
  logic [1:0]  sector_load;
  wire [31:0]  sector_number [2];

  assign sector_load = (bnd_valid & ~bnd_fall) ? {~input_tag, input_tag} : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_tag <= 1'b1;
    end else if (bnd_valid & ~bnd_fall) begin
      input_tag <= ~input_tag;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_sector
    logic        sector_clk;
    logic [31:0] number_q;

    assign sector_number[t] = number_q;

    wqm_clock_gate u_gate (
      .clk     (clk),
      .enable  (sector_load[t]),
      .test_en (test_en),
      .gclk    (sector_clk)
    );

    always_ff @(posedge sector_clk or negedge rst_n) begin
      if (!rst_n) begin
        number_q <= '0;
      end else begin
        number_q <= bnd_sector;
      end
    end
  end

  // stage a holds pair c while the inputs carry pair c + 1
  logic [1:0] a_rec;
  logic [1:0] a_det;
  logic [1:0] a_session;
  logic       a_bnd_valid;
  logic       a_bnd_pos;
  logic       a_bnd_fall;
  logic       a_bnd_broken;
  logic       a_eval;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rec        <= '0;
      a_det        <= '0;
      a_session    <= '0;
      a_bnd_valid  <= 1'b0;
      a_bnd_pos    <= 1'b0;
      a_bnd_fall   <= 1'b0;
      a_bnd_broken <= 1'b0;
      a_eval       <= 1'b0;
    end else begin
      a_rec        <= rec_bits;
      a_det        <= det_bits;
      a_session    <= in_session;
      a_bnd_valid  <= bnd_valid;
      a_bnd_pos    <= bnd_pos;
      a_bnd_fall   <= bnd_fall;
      a_bnd_broken <= bnd_broken;
      a_eval       <= eval_ok;
    end
  end

  // run filter and edges of the pair in stage a
  logic [1:0] b_filtered;
  logic [1:0] b_session;
  logic       b_differ;
  logic       b_edge;
  logic       b_edge_early;
  logic       b_lead;

  logic [1:0] filtered;
  logic [1:0] replaced;
  logic [1:0] differ;
  logic       edge_early;
  logic       edge_late;
  logic       lead;
  logic       detect_error;

  always_comb begin
    filtered[1] = a_rec[1];
    if (b_session[0] & a_session[1] & a_session[0] & (a_rec[1] != b_filtered[0]) & (a_rec[0] != a_rec[1])) begin
      filtered[1] = b_filtered[0];
    end
    filtered[0] = a_rec[0];
    if (a_session[1] & a_session[0] & in_session[1] & (a_rec[0] != filtered[1]) & (rec_bits[1] != a_rec[0])) begin
      filtered[0] = filtered[1];
    end
  end

  assign replaced     = filtered ^ a_rec;
  assign differ       = filtered ^ a_det;
  assign edge_early   = b_session[0] & a_session[1] & (filtered[1] != b_filtered[0]);
  assign edge_late    = a_session[1] & a_session[0] & (filtered[0] != filtered[1]);
  assign lead         = edge_early ? filtered[1] : filtered[0];
  assign detect_error = edge_early ? (b_differ | differ[1]) : (differ[1] | differ[0]);

  // margin terms of sample x[2c+1] for the edge of pair c and for the edge of pair c-1;
  // the edge bit weighs 2 in y[e+1] and y[e+2] and 1 in y[e] and y[e+3]
  logic [7:0]        sample;
  logic [2:0]        level;
  logic signed [3:0] level_offset;
  logic signed [8:0] distance;
  logic signed [6:0] term_new;
  logic signed [6:0] term_old;

  assign sample       = sample_delay[SAMPLE_DELAY - 1];
  assign level        = {2'b00, filtered[0]} + {1'b0, filtered[1], 1'b0} + {1'b0, b_filtered[0], 1'b0} + {2'b00, b_filtered[1]};
  assign level_offset = 4'sd3 - $signed({1'b0, level});
  assign distance     = $signed({sample[7], sample}) + $signed({level_offset, 4'b0000});
  assign term_new     = margin_term(distance, edge_early, ~lead);
  assign term_old     = margin_term(distance, ~b_edge_early, ~b_lead);

  // stage b
  logic              b_bin0;
  logic [1:0]        b_replaced;
  logic signed [6:0] b_term_new;
  logic              b_bnd_valid;
  logic              b_bnd_pos;
  logic              b_bnd_fall;
  logic              b_bnd_broken;
  logic              b_eval;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_filtered   <= '0;
      b_session    <= '0;
      b_differ     <= 1'b0;
      b_edge       <= 1'b0;
      b_edge_early <= 1'b0;
      b_lead       <= 1'b0;
      b_bin0       <= 1'b0;
      b_replaced   <= '0;
      b_term_new   <= '0;
      b_bnd_valid  <= 1'b0;
      b_bnd_pos    <= 1'b0;
      b_bnd_fall   <= 1'b0;
      b_bnd_broken <= 1'b0;
      b_eval       <= 1'b0;
      run_error    <= 1'b0;
    end else begin
      b_filtered   <= filtered;
      b_session    <= a_session;
      b_differ     <= differ[0];
      b_edge       <= edge_early | edge_late;
      b_edge_early <= edge_early;
      b_lead       <= lead;
      b_bin0       <= detect_error;
      b_replaced   <= replaced;
      b_term_new   <= term_new;
      b_bnd_valid  <= a_bnd_valid;
      b_bnd_pos    <= a_bnd_pos;
      b_bnd_fall   <= a_bnd_fall;
      b_bnd_broken <= a_bnd_broken;
      b_eval       <= a_eval;
      run_error    <= |replaced;
    end
  end

  // stage c: thresholds less the first term, compared with the second term below
  logic signed [10:0] c_limit [6];
  logic signed [6:0]  c_term_old;
  logic [1:0]         c_session;
  logic               c_edge;
  logic               c_edge_early;
  logic               c_lead;
  logic               c_bin0;
  logic [1:0]         c_replaced;
  logic               c_bnd_valid;
  logic               c_bnd_pos;
  logic               c_bnd_fall;
  logic               c_bnd_broken;
  logic               c_eval;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        c_limit[k] <= '0;
      end
      c_term_old   <= '0;
      c_session    <= '0;
      c_edge       <= 1'b0;
      c_edge_early <= 1'b0;
      c_lead       <= 1'b0;
      c_bin0       <= 1'b0;
      c_replaced   <= '0;
      c_bnd_valid  <= 1'b0;
      c_bnd_pos    <= 1'b0;
      c_bnd_fall   <= 1'b0;
      c_bnd_broken <= 1'b0;
      c_eval       <= 1'b0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        c_limit[k] <= $signed({bin_threshold[10*k+9], bin_threshold[10*k +: 10]}) - 11'(b_term_new);
      end
      c_term_old   <= term_old;
      c_session    <= b_session;
      c_edge       <= b_edge;
      c_edge_early <= b_edge_early;
      c_lead       <= b_lead;
      c_bin0       <= b_bin0;
      c_replaced   <= b_replaced;
      c_bnd_valid  <= b_bnd_valid;
      c_bnd_pos    <= b_bnd_pos;
      c_bnd_fall   <= b_bnd_fall;
      c_bnd_broken <= b_bnd_broken;
      c_eval       <= b_eval;
    end
  end

  // bin of the edge in stage c
  logic [2:0] bin_new;

  always_comb begin
    bin_new = 3'd1;
    for (int k = 0; k < 6; k++) begin
      bin_new = bin_new + {2'b00, (11'(c_term_old) >= c_limit[k])};
    end
    if (c_bin0) begin
      bin_new = 3'd0;
    end
  end

  // release, bit by bit in stream order
  logic [3:0] run_q;
  logic       open_q;
  logic       tag_q;
  logic       eval_q;
  logic       has_edge_q;
  logic       held_valid_q;
  logic       held_lead_q;
  logic [2:0] held_pcode_q;
  logic [2:0] held_bin_q;
  logic       held_tag_q;
  logic       held_last_q;
  logic       held_eval_q;
  event_t     deferred_q;

  logic [3:0] run;
  logic       open;
  logic       tag;
  logic       evaluated;
  logic       has_edge;
  logic       held_valid;
  logic       held_lead;
  logic [2:0] held_pcode;
  logic [2:0] held_bin;
  logic       held_tag;
  logic       held_last;
  logic       held_eval;
  logic       sector_ok;
  logic       taken;
  event_t     released [2];

  function automatic event_t held_event(
    input logic       lead_edge,
    input logic [2:0] pcode,
    input logic [2:0] bin,
    input logic       edge_tag,
    input logic [3:0] following,
    input logic       last,
    input logic       sector_evaluated
  );
    event_t e;
    e.valid      = 1'b1;
    e.is_edge    = 1'b1;
    e.table_id   = ~lead_edge;
    e.class_code = lead_edge ? {run_code(following), pcode} : {pcode, run_code(following)};
    e.bin        = bin;
    e.tag        = edge_tag;
    e.last       = last;
    e.evaluated  = sector_evaluated;
    return e;
  endfunction

  function automatic event_t end_token(input logic sector_tag, input logic sector_evaluated);
    event_t e;
    e           = '0;
    e.valid     = 1'b1;
    e.tag       = sector_tag;
    e.last      = 1'b1;
    e.evaluated = sector_evaluated;
    return e;
  endfunction

  always_comb begin
    run        = run_q;
    open       = open_q;
    tag        = tag_q;
    evaluated  = eval_q & c_eval;
    has_edge   = has_edge_q;
    held_valid = held_valid_q;
    held_lead  = held_lead_q;
    held_pcode = held_pcode_q;
    held_bin   = held_bin_q;
    held_tag   = held_tag_q;
    held_last  = held_last_q;
    held_eval  = held_eval_q;
    sector_ok  = 1'b0;
    taken      = 1'b0;
    released[0] = '0;
    released[1] = '0;

    for (int b = 1; b >= 0; b--) begin
      // boundary before this bit
      if (c_bnd_valid & (c_bnd_pos == (b == 0))) begin
        if (open) begin
          sector_ok = evaluated & ~c_bnd_broken;
          if (held_valid & ~held_last) begin
            if (c_bnd_fall | (run == 4'd9)) begin
              released[taken] = held_event(held_lead, held_pcode, held_bin, held_tag, run, 1'b1, sector_ok);
              taken = 1'b1;
              held_valid = 1'b0;
            end else begin
              held_last = 1'b1;
              held_eval = sector_ok;
            end
          end else if (held_valid & c_bnd_fall) begin
            released[taken] = held_event(held_lead, held_pcode, held_bin, held_tag, run, 1'b1, held_eval);
            taken = 1'b1;
            held_valid = 1'b0;
          end
          if (!has_edge) begin
            released[taken] = end_token(tag, sector_ok);
            taken = 1'b1;
          end
        end
        if (c_bnd_fall) begin
          open = 1'b0;
        end else begin
          if (!open) begin
            run = 4'd0;
          end
          open      = 1'b1;
          tag       = ~tag;
          evaluated = c_eval;
          has_edge  = 1'b0;
        end
      end

      // edge at this bit, or the run grows
      if (c_edge & (c_edge_early == (b == 1))) begin
        if (held_valid) begin
          released[taken] = held_event(held_lead, held_pcode, held_bin, held_tag, run, held_last, held_eval);
          taken = 1'b1;
        end
        held_valid = 1'b1;
        held_lead  = c_lead;
        held_pcode = run_code(run);
        held_bin   = bin_new;
        held_tag   = tag;
        held_last  = 1'b0;
        has_edge   = 1'b1;
        run        = 4'd1;
      end else if (c_session[b]) begin
        if (run != 4'd9) begin
          run = run + 4'd1;
        end
        if (held_valid & held_last & (run == 4'd9)) begin
          released[taken] = held_event(held_lead, held_pcode, held_bin, held_tag, run, 1'b1, held_eval);
          taken = 1'b1;
          held_valid = 1'b0;
        end
      end

      if (c_replaced[b]) begin
        evaluated = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q        <= '0;
      open_q       <= 1'b0;
      tag_q        <= 1'b1;
      eval_q       <= 1'b0;
      has_edge_q   <= 1'b0;
      held_valid_q <= 1'b0;
      held_lead_q  <= 1'b0;
      held_pcode_q <= '0;
      held_bin_q   <= '0;
      held_tag_q   <= 1'b0;
      held_last_q  <= 1'b0;
      held_eval_q  <= 1'b0;
      deferred_q   <= '0;
    end else begin
      run_q        <= run;
      open_q       <= open;
      tag_q        <= tag;
      eval_q       <= evaluated;
      has_edge_q   <= has_edge;
      held_valid_q <= held_valid;
      held_lead_q  <= held_lead;
      held_pcode_q <= held_pcode;
      held_bin_q   <= held_bin;
      held_tag_q   <= held_tag;
      held_last_q  <= held_last;
      held_eval_q  <= held_eval;
      deferred_q   <= released[1];
    end
  end

  // event register; a second release in one pair leaves one cycle later
  event_t event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
    end else if (deferred_q.valid) begin
      event_q <= deferred_q;
    end else begin
      event_q <= released[0];
    end
  end

  assign ev_valid     = event_q.valid;
  assign ev_edge      = event_q.is_edge;
  assign ev_table     = event_q.table_id;
  assign ev_class     = event_q.class_code;
  assign ev_bin       = event_q.bin;
  assign ev_tag       = event_q.tag;
  assign ev_last      = event_q.last;
  assign ev_evaluated = event_q.evaluated;
  assign ev_sector    = sector_number[event_q.tag];

endmodule
