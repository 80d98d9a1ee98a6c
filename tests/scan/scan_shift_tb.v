`timescale 1ns/1ps

module scan_shift_tb;

  parameter integer CYCLES = 1;
  parameter real PERIOD = 50.0;

  reg         clk_ch;
  reg         rst_ch_n;
  reg  [7:0]  adc_sample0;
  reg  [7:0]  adc_sample1;
  reg  [1:0]  rec_bits;
  reg         rec_valid;
  reg         rec_sync;
  reg  [31:0] rec_sector;
  wire        pause_req;
  wire [31:0] pause_sector;
  reg         pclk;
  reg         presetn;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [12:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  reg         scan_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  reg  [7:0]  stimulus [0:CYCLES-1];
  reg  [7:0]  expected [0:CYCLES-1];
  reg  [7:0]  checked [0:CYCLES-1];
  reg  [1023:0] stimulus_file;
  reg  [1023:0] expected_file;
  reg  [1023:0] checked_file;

  integer cycle;
  integer chain;
  integer compared [0:7];
  integer wrong [0:7];
  integer first_wrong [0:7];

  wqm dut (
    .clk_ch       (clk_ch),
    .rst_ch_n     (rst_ch_n),
    .adc_sample0  (adc_sample0),
    .adc_sample1  (adc_sample1),
    .rec_bits     (rec_bits),
    .rec_valid    (rec_valid),
    .rec_sync     (rec_sync),
    .rec_sector   (rec_sector),
    .pause_req    (pause_req),
    .pause_sector (pause_sector),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("checked=%s", checked_file)) begin
      $display("SCAN ERROR missing +stimulus, +expected or +checked");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    $readmemh(checked_file, checked);
    for (chain = 0; chain < 8; chain = chain + 1) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // shift mode with both resets inactive and every functional input held
    clk_ch = 1'b0;
    pclk = 1'b0;
    rst_ch_n = 1'b1;
    presetn = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'h00;
    adc_sample0 = 8'h00;
    adc_sample1 = 8'h00;
    rec_bits = 2'b00;
    rec_valid = 1'b0;
    rec_sync = 1'b0;
    rec_sector = 32'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 13'h0;
    apb_pwdata = 32'h0;

    // scan_out is sampled and scan_in driven in the low phase, a quarter period before each edge
    #(PERIOD / 4);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (checked[cycle][chain]) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            wrong[chain] = wrong[chain] + 1;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
      end
      scan_in = stimulus[cycle];
      #(PERIOD / 4);
      clk_ch = 1'b1;
      #(PERIOD / 2);
      clk_ch = 1'b0;
      #(PERIOD / 4);
    end

    for (chain = 0; chain < 8; chain = chain + 1)
      $display("SCAN chain %0d compared %0d wrong %0d first %0d", chain, compared[chain], wrong[chain], first_wrong[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
