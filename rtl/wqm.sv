module wqm #(
  parameter int EQ_TAPS = 9
) (
  input  logic        clk_ch,
  input  logic        rst_ch_n,

  input  logic [7:0]  adc_sample0,
  input  logic [7:0]  adc_sample1,

  input  logic [1:0]  rec_bits,
  input  logic        rec_valid,
  input  logic        rec_sync,
  input  logic [31:0] rec_sector,

  output logic        pause_req,
  output logic [31:0] pause_sector,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic pclk_int;
  logic rst_n;
  logic prst_n;

  wqm_clock_mux u_pclk_mux (
    .clk_func (pclk),
    .clk_test (clk_ch),
    .test_sel (scan_mode),
    .clk_out  (pclk_int)
  );

  wqm_reset_sync u_rst_ch_sync (
    .clk       (clk_ch),
    .rst_in_n  (rst_ch_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  wqm_reset_sync u_prst_sync (
    .clk       (pclk_int),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (prst_n)
  );

  // configuration from the register block
  logic                   cfg_enable;
  logic                   cfg_phase;
  logic                   cfg_policy;
  logic                   cfg_hold;
  logic [13:0]            cfg_delay;
  logic                   cfg_delay_wr;
  logic [10:0]            cfg_acq_threshold;
  logic [7:0]             cfg_adc_offset;
  logic [7:0]             cfg_gain;
  logic [EQ_TAPS*8-1:0]   cfg_coef;
  logic [6*10-1:0]        cfg_bin_threshold;
  logic [7:0]             cfg_mask;
  logic [31:0]            cfg_threshold;
  logic [128*8-1:0]       cfg_weight;

  // status to the register block
  logic        st_locked;
  logic        st_offset_valid;
  logic [4:0]  st_offset;
  logic [10:0] st_acq_min;
  logic [31:0] st_mismatches;
  logic        ev_rule_error;
  logic        ev_run_error;
  logic        ev_flush_error;
  logic [31:0] st_completed_sector;
  logic [31:0] st_completions;
  logic [31:0] st_dropped;
  logic        st_completed_valid;
  logic [31:0] st_unevaluated;

  // table read port
  logic        tbl_req;
  logic        tbl_table;
  logic [8:0]  tbl_addr;
  logic        tbl_ack;
  logic [31:0] tbl_data;

  // datapath
  logic [7:0]  eq_sample;
  logic [1:0]  det_bits;

  logic [32:0] dl_window;
  logic        dl_bnd_valid;
  logic        dl_bnd_pos;
  logic        dl_bnd_fall;
  logic        dl_bnd_broken;
  logic [31:0] dl_bnd_sector;

  logic [1:0]  al_rec_bits;
  logic [1:0]  al_det_bits;
  logic [1:0]  al_in_session;
  logic        al_bnd_valid;
  logic        al_bnd_pos;
  logic        al_bnd_fall;
  logic        al_bnd_broken;
  logic [31:0] al_bnd_sector;
  logic        al_eval_ok;

  logic        ev_valid;
  logic        ev_edge;
  logic        ev_table;
  logic [5:0]  ev_class;
  logic [2:0]  ev_bin;
  logic        ev_tag;
  logic        ev_last;
  logic        ev_evaluated;
  logic [31:0] ev_sector;

  wqm_frontend #(.EQ_TAPS(EQ_TAPS)) u_frontend (
    .clk         (clk_ch),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .adc_sample0 (adc_sample0),
    .adc_sample1 (adc_sample1),
    .enable      (cfg_enable),
    .phase       (cfg_phase),
    .adc_offset  (cfg_adc_offset),
    .gain        (cfg_gain),
    .coef        (cfg_coef),
    .eq_sample   (eq_sample)
  );

  wqm_viterbi u_viterbi (
    .clk       (clk_ch),
    .rst_n     (rst_n),
    .test_en   (scan_en),
    .enable    (cfg_enable),
    .eq_sample (eq_sample),
    .det_bits  (det_bits)
  );

  wqm_delay_line u_delay_line (
    .clk          (clk_ch),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .rec_bits     (rec_bits),
    .rec_valid    (rec_valid),
    .rec_sync     (rec_sync),
    .rec_sector   (rec_sector),
    .delay        (cfg_delay),
    .delay_wr     (cfg_delay_wr),
    .window       (dl_window),
    .bnd_valid    (dl_bnd_valid),
    .bnd_pos      (dl_bnd_pos),
    .bnd_fall     (dl_bnd_fall),
    .bnd_broken   (dl_bnd_broken),
    .bnd_sector   (dl_bnd_sector),
    .rule_error   (ev_rule_error),
    .flush_error  (ev_flush_error)
  );

  wqm_align u_align (
    .clk            (clk_ch),
    .rst_n          (rst_n),
    .test_en        (scan_en),
    .enable         (cfg_enable),
    .acq_threshold  (cfg_acq_threshold),
    .delay_wr       (cfg_delay_wr),
    .det_bits       (det_bits),
    .window         (dl_window),
    .bnd_valid      (dl_bnd_valid),
    .bnd_pos        (dl_bnd_pos),
    .bnd_fall       (dl_bnd_fall),
    .bnd_broken     (dl_bnd_broken),
    .bnd_sector     (dl_bnd_sector),
    .out_rec_bits   (al_rec_bits),
    .out_det_bits   (al_det_bits),
    .out_in_session (al_in_session),
    .out_bnd_valid  (al_bnd_valid),
    .out_bnd_pos    (al_bnd_pos),
    .out_bnd_fall   (al_bnd_fall),
    .out_bnd_broken (al_bnd_broken),
    .out_bnd_sector (al_bnd_sector),
    .out_eval_ok    (al_eval_ok),
    .locked         (st_locked),
    .offset_valid   (st_offset_valid),
    .offset         (st_offset),
    .acq_min        (st_acq_min),
    .mismatches     (st_mismatches)
  );

  wqm_margin u_margin (
    .clk           (clk_ch),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .bin_threshold (cfg_bin_threshold),
    .eq_sample     (eq_sample),
    .rec_bits      (al_rec_bits),
    .det_bits      (al_det_bits),
    .in_session    (al_in_session),
    .bnd_valid     (al_bnd_valid),
    .bnd_pos       (al_bnd_pos),
    .bnd_fall      (al_bnd_fall),
    .bnd_broken    (al_bnd_broken),
    .bnd_sector    (al_bnd_sector),
    .eval_ok       (al_eval_ok),
    .ev_valid      (ev_valid),
    .ev_edge       (ev_edge),
    .ev_table      (ev_table),
    .ev_class      (ev_class),
    .ev_bin        (ev_bin),
    .ev_tag        (ev_tag),
    .ev_last       (ev_last),
    .ev_evaluated  (ev_evaluated),
    .ev_sector     (ev_sector),
    .run_error     (ev_run_error)
  );

  wqm_histogram u_histogram (
    .clk              (clk_ch),
    .rst_n            (rst_n),
    .test_en          (scan_en),
    .hold             (cfg_hold),
    .lead_valid       (ev_valid & ev_edge & ~ev_table),
    .lead_addr        ({ev_class, ev_bin}),
    .trail_valid      (ev_valid & ev_edge & ev_table),
    .trail_addr       ({ev_class, ev_bin}),
    .end_valid        (ev_valid & ev_last),
    .end_evaluated    (ev_evaluated),
    .end_sector       (ev_sector),
    .rd_req           (tbl_req),
    .rd_table         (tbl_table),
    .rd_addr          (tbl_addr),
    .rd_ack           (tbl_ack),
    .rd_data          (tbl_data),
    .completed_sector (st_completed_sector),
    .completions      (st_completions),
    .dropped          (st_dropped),
    .completed_valid  (st_completed_valid)
  );

  wqm_decision u_decision (
    .clk          (clk_ch),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .policy       (cfg_policy),
    .mask         (cfg_mask),
    .threshold    (cfg_threshold),
    .weight       (cfg_weight),
    .ev_valid     (ev_valid),
    .ev_edge      (ev_edge),
    .ev_table     (ev_table),
    .ev_class     (ev_class),
    .ev_bin       (ev_bin),
    .ev_tag       (ev_tag),
    .ev_last      (ev_last),
    .ev_evaluated (ev_evaluated),
    .ev_sector    (ev_sector),
    .pause_req    (pause_req),
    .pause_sector (pause_sector),
    .unevaluated  (st_unevaluated)
  );

  wqm_apb #(.EQ_TAPS(EQ_TAPS)) u_apb (
    .pclk                (pclk_int),
    .prst_n              (prst_n),
    .clk                 (clk_ch),
    .rst_n               (rst_n),
    .test_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .cfg_enable          (cfg_enable),
    .cfg_phase           (cfg_phase),
    .cfg_policy          (cfg_policy),
    .cfg_hold            (cfg_hold),
    .cfg_delay           (cfg_delay),
    .cfg_delay_wr        (cfg_delay_wr),
    .cfg_acq_threshold   (cfg_acq_threshold),
    .cfg_adc_offset      (cfg_adc_offset),
    .cfg_gain            (cfg_gain),
    .cfg_coef            (cfg_coef),
    .cfg_bin_threshold   (cfg_bin_threshold),
    .cfg_mask            (cfg_mask),
    .cfg_threshold       (cfg_threshold),
    .cfg_weight          (cfg_weight),
    .st_locked           (st_locked),
    .st_offset_valid     (st_offset_valid),
    .st_offset           (st_offset),
    .st_acq_min          (st_acq_min),
    .st_mismatches       (st_mismatches),
    .ev_rule_error       (ev_rule_error),
    .ev_run_error        (ev_run_error),
    .ev_flush_error      (ev_flush_error),
    .st_completed_sector (st_completed_sector),
    .st_completions      (st_completions),
    .st_dropped          (st_dropped),
    .st_completed_valid  (st_completed_valid),
    .st_unevaluated      (st_unevaluated),
    .tbl_req             (tbl_req),
    .tbl_table           (tbl_table),
    .tbl_addr            (tbl_addr),
    .tbl_ack             (tbl_ack),
    .tbl_data            (tbl_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
