module wqm_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        enable,
  input  logic [10:0] acq_threshold,
  input  logic        delay_wr,

  input  logic [1:0]  det_bits,
  input  logic [32:0] window,
  input  logic        bnd_valid,
  input  logic        bnd_pos,
  input  logic        bnd_fall,
  input  logic        bnd_broken,
  input  logic [31:0] bnd_sector,

  output logic [1:0]  out_rec_bits,
  output logic [1:0]  out_det_bits,
  output logic [1:0]  out_in_session,
  output logic        out_bnd_valid,
  output logic        out_bnd_pos,
  output logic        out_bnd_fall,
  output logic        out_bnd_broken,
  output logic [31:0] out_bnd_sector,
  output logic        out_eval_ok,

  output logic        locked,
  output logic        offset_valid,
  output logic [4:0]  offset,
  output logic [10:0] acq_min,
  output logic [31:0] mismatches
);

  localparam int OFFSETS = 32;

  typedef enum logic [1:0] {
    ACQ_IDLE,
    ACQ_COUNT,
    ACQ_SEARCH,
    ACQ_DECIDE
  } acq_state_t;

  // lock state
  logic       kept_valid;
  logic [4:0] kept_offset;
  logic       failed;
  logic       changed;
  logic       session;
  logic       flush;

  // offset-0 boundaries
  logic sync_in;
  logic fall_in;
  logic session_start;
  logic locked_now;
  logic eval_now;

  assign sync_in       = bnd_valid & ~bnd_fall;
  assign fall_in       = bnd_valid & bnd_fall & session;
  assign session_start = sync_in & ~session;
  // a failed acquisition holds until the next session starts, which is locked from its own pair
  assign locked_now    = kept_valid & ~(failed & ~session_start);
  assign eval_now      = enable & locked_now & ~changed;

  // aligned recorded pair
  logic [1:0] rec_pair;

  assign rec_pair = {window[{1'b0, kept_offset} + 6'd1], window[{1'b0, kept_offset}]};

  // acquisition control; acq_step counts pair cycles from the sync, whose bit position
  // acq_pos moves the window of the earlier bit of a pair by one step
  acq_state_t  acq_state;
  logic [9:0]  acq_step;
  logic        acq_pos;
  logic        acq_cancel;
  logic        count_early;
  logic        count_late;
  logic        search_last;

  assign acq_cancel  = fall_in | ~enable | delay_wr;
  assign count_late  = (acq_state == ACQ_COUNT) & (acq_step >= 10'd16) & (acq_step <= 10'd527);
  assign count_early = (acq_state == ACQ_COUNT) & (acq_step >= 10'd16 + {9'd0, acq_pos}) & (acq_step <= 10'd527 + {9'd0, acq_pos});
  assign search_last = (acq_step == 10'd533 + {9'd0, acq_pos});

  // mismatch counters
  logic [10:0] count [OFFSETS];
  logic        count_clk;
  logic        count_enable;
  logic        count_clear;
  logic        searching;

  assign count_clear  = session_start & enable & ~delay_wr;
  assign searching    = (acq_state == ACQ_SEARCH);
  assign count_enable = count_clear | (acq_state == ACQ_COUNT) | searching;

  wqm_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  for (genvar j = 0; j < OFFSETS; j++) begin : g_count
    logic [1:0] increment;

    assign increment = {1'b0, count_early & (det_bits[1] ^ window[j + 1])} + {1'b0, count_late & (det_bits[0] ^ window[j])};

    always_ff @(posedge count_clk) begin
      if (count_clear) begin
        count[j] <= '0;
      end else if (searching) begin
        count[j] <= {count[j][8:0], 2'b00};
      end else begin
        count[j] <= count[j] + {9'd0, increment};
      end
    end
  end

  // minimum search, two bits a step from the top; the counters shift left as they are read,
  // and the offsets left as candidates at the end all have the lowest count
  logic [OFFSETS-1:0] candidate;
  logic [OFFSETS-1:0] upper_bits;
  logic [OFFSETS-1:0] lower_bits;
  logic [OFFSETS-1:0] after_upper;
  logic [OFFSETS-1:0] after_lower;
  logic               upper_zero;
  logic               lower_zero;
  logic [10:0]        minimum;

  for (genvar j = 0; j < OFFSETS; j++) begin : g_bits
    assign upper_bits[j] = count[j][10];
    assign lower_bits[j] = count[j][9];
  end

  assign upper_zero  = |(candidate & ~upper_bits);
  assign after_upper = upper_zero ? (candidate & ~upper_bits) : candidate;
  assign lower_zero  = |(after_upper & ~lower_bits);
  assign after_lower = lower_zero ? (after_upper & ~lower_bits) : after_upper;

  // outcome
  logic [4:0] best_offset;
  logic       below;
  logic       confirm;
  logic       outcome;

  always_comb begin
    best_offset = '0;
    for (int j = OFFSETS - 1; j >= 0; j--) begin
      if (candidate[j]) begin
        best_offset = 5'(j);
      end
    end
  end

  assign below   = minimum < acq_threshold;
  assign confirm = kept_valid & candidate[kept_offset];
  assign outcome = (acq_state == ACQ_DECIDE) & ~acq_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_state <= ACQ_IDLE;
      acq_step  <= '0;
      acq_pos   <= 1'b0;
      candidate <= '0;
      minimum   <= '0;
    end else begin
      case (acq_state)
        ACQ_IDLE: begin
          if (count_clear) begin
            acq_state <= ACQ_COUNT;
            acq_step  <= 10'd1;
            acq_pos   <= bnd_pos;
            candidate <= '1;
          end
        end
        ACQ_COUNT: begin
          acq_step <= acq_step + 10'd1;
          if (acq_cancel) begin
            acq_state <= ACQ_IDLE;
          end else if (acq_step == 10'd527 + {9'd0, acq_pos}) begin
            acq_state <= ACQ_SEARCH;
          end
        end
        ACQ_SEARCH: begin
          acq_step  <= acq_step + 10'd1;
          candidate <= after_lower;
          if (search_last) begin
            minimum <= {minimum[9:0], ~upper_zero};
          end else begin
            minimum <= {minimum[8:0], ~upper_zero, ~lower_zero};
          end
          if (acq_cancel) begin
            acq_state <= ACQ_IDLE;
          end else if (search_last) begin
            acq_state <= ACQ_DECIDE;
          end
        end
        default: begin
          acq_state <= ACQ_IDLE;
        end
      endcase
    end
  end

  // kept offset and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid  <= 1'b0;
      kept_offset <= '0;
      failed      <= 1'b0;
      changed     <= 1'b0;
      session     <= 1'b0;
      flush       <= 1'b0;
      acq_min     <= 11'h7ff;
    end else begin
      flush   <= delay_wr;
      changed <= outcome & below & ~confirm;

      if (delay_wr) begin
        session <= 1'b0;
      end else if (sync_in) begin
        session <= 1'b1;
      end else if (fall_in) begin
        session <= 1'b0;
      end

      // the detector holds while disabled, so its stream no longer lines up with the delay line
      if (delay_wr || !enable) begin
        kept_valid  <= 1'b0;
        kept_offset <= '0;
        failed      <= 1'b0;
      end else if (outcome) begin
        if (!below) begin
          failed <= 1'b1;
        end else if (!confirm) begin
          kept_valid  <= 1'b1;
          kept_offset <= best_offset;
        end
      end else if (session_start) begin
        failed <= 1'b0;
      end

      if (outcome) begin
        acq_min <= minimum;
      end
    end
  end

  assign locked       = kept_valid & ~failed;
  assign offset_valid = kept_valid;
  assign offset       = kept_offset;

  // boundary moved to the aligned stream, at most one in flight
  logic       forward;
  logic [5:0] aligned_pos;
  logic       emit_now;
  logic       emit_held;
  logic       inject;
  logic       pending;
  logic [3:0] pending_wait;
  logic       pending_pos;
  logic       pending_fall;
  logic       pending_broken;
  logic       aligned_session;

  logic       edge_valid;
  logic       edge_pos;
  logic       edge_fall;
  logic       edge_broken;
  logic [1:0] in_session;

  assign forward     = sync_in | fall_in;
  assign aligned_pos = {5'd0, bnd_pos} + {1'b0, kept_offset};
  assign emit_now    = forward & (aligned_pos[5:1] == 5'd0) & ~flush;
  assign emit_held   = pending & (pending_wait == 4'd0) & ~flush;
  assign inject      = flush & aligned_session;

  always_comb begin
    edge_valid  = emit_now | emit_held | inject;
    edge_pos    = 1'b0;
    edge_fall   = 1'b1;
    edge_broken = 1'b1;
    if (emit_now) begin
      edge_pos    = aligned_pos[0];
      edge_fall   = bnd_fall;
      edge_broken = bnd_broken;
    end else if (emit_held) begin
      edge_pos    = pending_pos;
      edge_fall   = pending_fall;
      edge_broken = pending_broken;
    end
  end

  assign in_session[1] = (edge_valid & ~edge_pos) ? ~edge_fall : aligned_session;
  assign in_session[0] = edge_valid ? ~edge_fall : aligned_session;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= 1'b0;
      pending_wait    <= '0;
      pending_pos     <= 1'b0;
      pending_fall    <= 1'b0;
      pending_broken  <= 1'b0;
      aligned_session <= 1'b0;
    end else begin
      aligned_session <= in_session[0];
      if (flush | emit_held) begin
        pending <= 1'b0;
      end else if (forward & ~emit_now) begin
        pending        <= 1'b1;
        pending_wait   <= aligned_pos[4:1] - 4'd1;
        pending_pos    <= aligned_pos[0];
        pending_fall   <= bnd_fall;
        pending_broken <= bnd_broken;
      end else if (pending) begin
        pending_wait <= pending_wait - 4'd1;
      end
    end
  end

  // sector number held from the sync until it leaves
  logic sector_clk;

  wqm_clock_gate u_sector_gate (
    .clk     (clk),
    .enable  (sync_in),
    .test_en (test_en),
    .gclk    (sector_clk)
  );

  always_ff @(posedge sector_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bnd_sector <= '0;
    end else begin
      out_bnd_sector <= bnd_sector;
    end
  end

  // output pipeline
  logic [1:0] stage_rec;
  logic [1:0] stage_det;
  logic [1:0] stage_session;
  logic       stage_valid;
  logic       stage_pos;
  logic       stage_fall;
  logic       stage_broken;
  logic       stage_eval;
  logic       stage_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_rec      <= '0;
      stage_det      <= '0;
      stage_session  <= '0;
      stage_valid    <= 1'b0;
      stage_pos      <= 1'b0;
      stage_fall     <= 1'b0;
      stage_broken   <= 1'b0;
      stage_eval     <= 1'b0;
      stage_locked   <= 1'b0;
      out_rec_bits   <= '0;
      out_det_bits   <= '0;
      out_in_session <= '0;
      out_bnd_valid  <= 1'b0;
      out_bnd_pos    <= 1'b0;
      out_bnd_fall   <= 1'b0;
      out_bnd_broken <= 1'b0;
      out_eval_ok    <= 1'b0;
    end else begin
      stage_rec      <= rec_pair;
      stage_det      <= det_bits;
      stage_session  <= in_session;
      stage_valid    <= edge_valid;
      stage_pos      <= edge_pos;
      stage_fall     <= edge_fall;
      stage_broken   <= edge_broken;
      stage_eval     <= eval_now;
      stage_locked   <= locked_now;
      out_rec_bits   <= stage_rec;
      out_det_bits   <= stage_det;
      out_in_session <= stage_session;
      out_bnd_valid  <= stage_valid;
      out_bnd_pos    <= stage_pos;
      out_bnd_fall   <= stage_fall;
      out_bnd_broken <= stage_broken;
      out_eval_ok    <= stage_eval;
    end
  end

  // mismatches of the aligned stream while locked, added a cycle later
  logic [1:0]  differ;
  logic [1:0]  mismatch_step;
  logic [16:0] low_sum;
  logic [15:0] high_next;
  logic        saturate;

  assign differ    = (stage_rec ^ stage_det) & stage_session & {2{stage_locked}};
  assign low_sum   = {1'b0, mismatches[15:0]} + {15'd0, mismatch_step};
  assign high_next = mismatches[31:16] + 16'd1;
  assign saturate  = low_sum[16] & (&mismatches[31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_step <= '0;
      mismatches    <= '0;
    end else begin
      mismatch_step <= {1'b0, differ[1]} + {1'b0, differ[0]};
      if (session_start) begin
        mismatches <= '0;
      end else if (saturate) begin
        mismatches <= '1;
      end else if (low_sum[16]) begin
        mismatches <= {high_next, low_sum[15:0]};
      end else begin
        mismatches[15:0] <= low_sum[15:0];
      end
    end
  end

endmodule
