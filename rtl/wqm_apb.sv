module wqm_apb #(
  parameter int EQ_TAPS = 9
) (
  input  logic                 pclk,
  input  logic                 prst_n,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [12:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  output logic                 cfg_enable,
  output logic                 cfg_phase,
  output logic                 cfg_policy,
  output logic                 cfg_hold,
  output logic [13:0]          cfg_delay,
  output logic                 cfg_delay_wr,
  output logic [10:0]          cfg_acq_threshold,
  output logic [7:0]           cfg_adc_offset,
  output logic [7:0]           cfg_gain,
  output logic [EQ_TAPS*8-1:0] cfg_coef,
  output logic [6*10-1:0]      cfg_bin_threshold,
  output logic [7:0]           cfg_mask,
  output logic [31:0]          cfg_threshold,
  output logic [128*8-1:0]     cfg_weight,

  input  logic                 st_locked,
  input  logic                 st_offset_valid,
  input  logic [4:0]           st_offset,
  input  logic [10:0]          st_acq_min,
  input  logic [31:0]          st_mismatches,
  input  logic                 ev_rule_error,
  input  logic                 ev_run_error,
  input  logic                 ev_flush_error,
  input  logic [31:0]          st_completed_sector,
  input  logic [31:0]          st_completions,
  input  logic [31:0]          st_dropped,
  input  logic                 st_completed_valid,
  input  logic [31:0]          st_unevaluated,

  output logic                 tbl_req,
  output logic                 tbl_table,
  output logic [8:0]           tbl_addr,
  input  logic                 tbl_ack,
  input  logic [31:0]          tbl_data
);

  // register words (byte offset / 4)
  localparam logic [9:0] WordId              = 10'd0;
  localparam logic [9:0] WordCtrl            = 10'd1;
  localparam logic [9:0] WordStatus          = 10'd2;
  localparam logic [9:0] WordError           = 10'd3;
  localparam logic [9:0] WordDelay           = 10'd4;
  localparam logic [9:0] WordAcqThreshold    = 10'd5;
  localparam logic [9:0] WordAcqMin          = 10'd6;
  localparam logic [9:0] WordMismatches      = 10'd7;
  localparam logic [9:0] WordAdcOffset       = 10'd8;
  localparam logic [9:0] WordGain            = 10'd9;
  localparam logic [9:0] WordMask            = 10'd10;
  localparam logic [9:0] WordThreshold       = 10'd11;
  localparam logic [9:0] WordCompletedSector = 10'd12;
  localparam logic [9:0] WordCompletions     = 10'd13;
  localparam logic [9:0] WordDropped         = 10'd14;
  localparam logic [9:0] WordUnevaluated     = 10'd15;
  localparam logic [9:0] WordBinThBase       = 10'd16;
  localparam logic [9:0] WordCoefBase        = 10'd32;
  localparam logic [9:0] WordWeightBase      = 10'd64;
  localparam logic [9:0] WordBinThEnd        = 10'd22;
  localparam logic [9:0] WordCoefEnd         = 10'(32 + EQ_TAPS);
  localparam logic [9:0] WordWeightEnd       = 10'd96;

  localparam logic [31:0] BlockId = 32'h5751_4d01;
  localparam logic [13:0] DelayMin = 14'd64;
  localparam logic [13:0] DelayMax = 14'd16256;

  // pclk half

  logic        ready;
  logic        ack;
  logic [31:0] answer_data;
  logic        answer_error;

  logic        ready_seen;
  logic        ack_seen;
  logic        ack_clear;
  logic        busy;
  logic        req;
  logic        hold_write;
  logic [12:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_clk;

  logic        take;
  logic        active;
  logic        refuse;
  logic        abort;
  logic        answer;
  logic        raise;
  logic        finish;

  wqm_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ready),
    .q     (ready_seen)
  );

  // The acknowledge synchronizer resets high, so that after presetn a request
  // waits for an acknowledge really seen low.
  wqm_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // transfer control
  assign take   = apb_psel & ~busy & ~apb_pready;
  assign active = take | busy;
  assign refuse = active & ~req & ~ready_seen;
  assign abort  = req & ~ack_seen & ~ready_seen;
  assign answer = req & ack_seen;
  assign raise  = active & ~req & ready_seen & ~ack_seen & ack_clear;
  assign finish = refuse | abort | answer;

  // The acknowledge must be seen low for two cycles before a request rises.
  // After a clk_ch reset the ready and acknowledge synchronizers can resolve
  // one cycle apart, and this keeps a request from meeting a reset clk_ch half.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      ack_clear   <= 1'b0;
      busy        <= 1'b0;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      ack_clear   <= ~ack_seen;
      busy        <= active & ~finish;
      req         <= (req & ~finish) | raise;
      apb_pready  <= finish;
      apb_pslverr <= refuse | abort | (answer & answer_error);
      apb_prdata  <= answer ? answer_data : '0;
    end
  end

  // transfer hold
  // The reset term keeps the holding registers still while the clk_ch half
  // may still perform an abandoned transfer after presetn asserts.
  wqm_clock_gate u_hold_gate (
    .clk     (pclk),
    .enable  (take & prst_n),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= apb_pwrite;
    hold_addr  <= apb_paddr[12:2];
    hold_wdata <= apb_pwdata;
  end

  // clk_ch half

  logic       req_seen;
  logic       prst_seen;
  logic       perform;
  logic       tbl_busy;
  logic       tbl_answer;
  logic       tbl_done;
  logic       answer_clk;

  logic [9:0] word;
  logic       table_space;
  logic       mapped;
  logic       writable;
  logic       delay_legal;
  logic       access_error;
  logic       reg_write;
  logic       table_read;
  logic [31:0] read_value;

  logic [3:0]  ctrl;
  logic [2:0]  error_flags;
  logic [2:0]  error_clear;
  logic [31:0] weight_word [32];
  logic [7:0]  coef_word [EQ_TAPS];
  logic [9:0]  bin_th_word [6];

  // The request synchronizer resets high, so that a request still held from
  // before a clk_ch reset is never taken as new.
  wqm_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  wqm_sync u_prst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (prst_n),
    .q     (prst_seen)
  );

  // handshake
  assign perform  = ready & prst_seen & req_seen & ~ack & ~tbl_busy;
  assign tbl_done = tbl_ack & tbl_answer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!prst_seen) begin
      ready <= 1'b0;
    end else if (!req_seen) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!prst_seen || !req_seen) begin
      ack <= 1'b0;
    end else if ((perform && !table_read) || tbl_done) begin
      ack <= 1'b1;
    end
  end

  // A table read outstanding at the histogram is always waited for, so that
  // its acknowledge is never taken for a later read. Its answer is dropped
  // when presetn clears the bridge or the request falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req    <= 1'b0;
      tbl_busy   <= 1'b0;
      tbl_answer <= 1'b0;
    end else begin
      tbl_req    <= perform & table_read;
      tbl_busy   <= (tbl_busy & ~tbl_ack) | (perform & table_read);
      tbl_answer <= ((tbl_answer & ~tbl_ack) | (perform & table_read)) & prst_seen & req_seen;
    end
  end

  // decode
  assign word         = hold_addr[11:2];
  assign table_space  = hold_addr[12];
  assign delay_legal  = (hold_wdata[13:0] >= DelayMin) && (hold_wdata[13:0] <= DelayMax);
  assign access_error = ~table_space & (~mapped | (hold_write & ~writable) | (hold_write & (word == WordDelay) & ~delay_legal));
  assign reg_write    = perform & hold_write & ~table_space & ~access_error;
  assign table_read   = table_space & ~hold_write;

  always_comb begin
    mapped   = 1'b0;
    writable = 1'b0;
    if (word < WordBinThBase) begin
      mapped   = 1'b1;
      writable = (word == WordCtrl) || (word == WordError) || (word == WordDelay) || (word == WordAcqThreshold)
              || (word == WordAdcOffset) || (word == WordGain) || (word == WordMask) || (word == WordThreshold);
    end else if ((word >= WordBinThBase) && (word < WordBinThEnd)) begin
      mapped   = 1'b1;
      writable = 1'b1;
    end else if ((word >= WordCoefBase) && (word < WordCoefEnd)) begin
      mapped   = 1'b1;
      writable = 1'b1;
    end else if ((word >= WordWeightBase) && (word < WordWeightEnd)) begin
      mapped   = 1'b1;
      writable = 1'b1;
    end
  end

  // register read
  always_comb begin
    read_value = '0;
    case (word)
      WordId:              read_value = BlockId;
      WordCtrl:            read_value[3:0] = ctrl;
      WordStatus:          read_value[8:0] = {st_completed_valid, 1'b0, st_offset, st_offset_valid, st_locked};
      WordError:           read_value[2:0] = error_flags;
      WordDelay:           read_value[13:0] = cfg_delay;
      WordAcqThreshold:    read_value[10:0] = cfg_acq_threshold;
      WordAcqMin:          read_value[10:0] = st_acq_min;
      WordMismatches:      read_value = st_mismatches;
      WordAdcOffset:       read_value[7:0] = cfg_adc_offset;
      WordGain:            read_value[7:0] = cfg_gain;
      WordMask:            read_value[7:0] = cfg_mask;
      WordThreshold:       read_value = cfg_threshold;
      WordCompletedSector: read_value = st_completed_sector;
      WordCompletions:     read_value = st_completions;
      WordDropped:         read_value = st_dropped;
      WordUnevaluated:     read_value = st_unevaluated;
      default: begin
        if ((word >= WordBinThBase) && (word < WordBinThEnd)) begin
          read_value[9:0] = bin_th_word[word[2:0]];
        end else if ((word >= WordCoefBase) && (word < WordCoefEnd)) begin
          read_value[7:0] = coef_word[word[3:0]];
        end else if ((word >= WordWeightBase) && (word < WordWeightEnd)) begin
          read_value = weight_word[word[4:0]];
        end
      end
    endcase
  end

  // answer to the pclk half
  // Data and error have no reset, so a clk_ch reset never changes them while
  // the pclk half samples them.
  wqm_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (perform | tbl_done),
    .test_en (test_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (tbl_done) begin
      answer_data  <= tbl_data;
      answer_error <= 1'b0;
    end else begin
      answer_data  <= (hold_write || table_space || access_error) ? '0 : read_value;
      answer_error <= access_error | (table_space & hold_write);
    end
  end

  always_ff @(posedge answer_clk) begin
    tbl_table <= hold_addr[11];
    tbl_addr  <= hold_addr[10:2];
  end

  // error flags, a set wins over a clear
  assign error_clear = (reg_write && (word == WordError)) ? hold_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= 3'b000;
    end else begin
      error_flags <= {ev_flush_error, ev_run_error, ev_rule_error} | (error_flags & ~error_clear);
    end
  end

  // configuration registers, one clock gate each
  logic ctrl_clk;
  logic delay_clk;
  logic acq_threshold_clk;
  logic adc_offset_clk;
  logic gain_clk;
  logic mask_clk;
  logic threshold_clk;

  wqm_clock_gate u_ctrl_gate (
    .clk     (clk),
    .enable  (reg_write && (word == WordCtrl)),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  wqm_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (reg_write && (word == WordDelay)),
    .test_en (test_en),
    .gclk    (delay_clk)
  );

  wqm_clock_gate u_acq_threshold_gate (
    .clk     (clk),
    .enable  (reg_write && (word == WordAcqThreshold)),
    .test_en (test_en),
    .gclk    (acq_threshold_clk)
  );

  wqm_clock_gate u_adc_offset_gate (
    .clk     (clk),
    .enable  (reg_write && (word == WordAdcOffset)),
    .test_en (test_en),
    .gclk    (adc_offset_clk)
  );

  wqm_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (reg_write && (word == WordGain)),
    .test_en (test_en),
    .gclk    (gain_clk)
  );

  wqm_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (reg_write && (word == WordMask)),
    .test_en (test_en),
    .gclk    (mask_clk)
  );

  wqm_clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (reg_write && (word == WordThreshold)),
    .test_en (test_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 4'h4;
    end else begin
      ctrl <= hold_wdata[3:0];
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_delay <= 14'd64;
    end else begin
      cfg_delay <= hold_wdata[13:0];
    end
  end

  always_ff @(posedge acq_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_acq_threshold <= 11'd64;
    end else begin
      cfg_acq_threshold <= hold_wdata[10:0];
    end
  end

  always_ff @(posedge adc_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_adc_offset <= 8'd128;
    end else begin
      cfg_adc_offset <= hold_wdata[7:0];
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gain <= 8'd64;
    end else begin
      cfg_gain <= hold_wdata[7:0];
    end
  end

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mask <= 8'h03;
    end else begin
      cfg_mask <= hold_wdata[7:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 32'hffff_ffff;
    end else begin
      cfg_threshold <= hold_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_delay_wr <= 1'b0;
    end else begin
      cfg_delay_wr <= reg_write && (word == WordDelay);
    end
  end

  assign cfg_enable = ctrl[0];
  assign cfg_phase  = ctrl[1];
  assign cfg_policy = ctrl[2];
  assign cfg_hold   = ctrl[3];

  // bin thresholds
  for (genvar k = 0; k < 6; k++) begin : g_bin_th
    logic bin_th_clk;

    wqm_clock_gate u_gate (
      .clk     (clk),
      .enable  (reg_write && (word == WordBinThBase + 10'(k))),
      .test_en (test_en),
      .gclk    (bin_th_clk)
    );

    logic [9:0] value;

    always_ff @(posedge bin_th_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 10'(8 * (k + 1));
      end else begin
        value <= hold_wdata[9:0];
      end
    end

    assign bin_th_word[k] = value;

    assign cfg_bin_threshold[10*k +: 10] = bin_th_word[k];
  end

  // equalizer taps
  for (genvar i = 0; i < EQ_TAPS; i++) begin : g_coef
    logic coef_clk;

    wqm_clock_gate u_gate (
      .clk     (clk),
      .enable  (reg_write && (word == WordCoefBase + 10'(i))),
      .test_en (test_en),
      .gclk    (coef_clk)
    );

    logic [7:0] value;

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= (i == EQ_TAPS / 2) ? 8'd64 : 8'd0;
      end else begin
        value <= hold_wdata[7:0];
      end
    end

    assign coef_word[i] = value;

    assign cfg_coef[8*i +: 8] = coef_word[i];
  end

  // weights, four per word
  for (genvar w = 0; w < 32; w++) begin : g_weight
    logic weight_clk;

    wqm_clock_gate u_gate (
      .clk     (clk),
      .enable  (reg_write && (word == WordWeightBase + 10'(w))),
      .test_en (test_en),
      .gclk    (weight_clk)
    );

    logic [31:0] value;

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= hold_wdata;
      end
    end

    assign weight_word[w] = value;

    assign cfg_weight[32*w +: 32] = weight_word[w];
  end

endmodule
