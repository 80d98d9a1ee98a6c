`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_CH_PERIOD = 12.5;
  localparam real PCLK_PERIOD = 25.0;
  localparam int OUTPUTS = 6;

  logic        clk_ch;
  logic        rst_ch_n;
  logic [7:0]  adc_sample0;
  logic [7:0]  adc_sample1;
  logic [1:0]  rec_bits;
  logic        rec_valid;
  logic        rec_sync;
  logic [31:0] rec_sector;
  wire         pause_req;
  wire  [31:0] pause_sector;
  logic        pclk;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [12:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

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

  // clocks, pclk offset so that the domains are not aligned
  initial begin
    clk_ch = 1'b0;
    forever #(CLK_CH_PERIOD / 2) clk_ch = ~clk_ch;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // unknown outputs, counted at every falling edge of either clock once checking starts
  logic   checking;
  integer samples;
  integer unknown [0:OUTPUTS-1];
  real    first_unknown [0:OUTPUTS-1];
  string  names [0:OUTPUTS-1];
  logic [OUTPUTS-1:0] flags;

  assign flags = {^scan_out === 1'bx, ^apb_prdata === 1'bx, apb_pslverr === 1'bx || apb_pslverr === 1'bz,
                  apb_pready === 1'bx || apb_pready === 1'bz, ^pause_sector === 1'bx,
                  pause_req === 1'bx || pause_req === 1'bz};

  task automatic sample;
    if (checking) begin
      samples = samples + 1;
      for (int k = 0; k < OUTPUTS; k++) begin
        if (flags[k]) begin
          if (unknown[k] == 0)
            first_unknown[k] = $realtime;
          unknown[k] = unknown[k] + 1;
        end
      end
    end
  endtask

  always @(negedge clk_ch)
    sample();

  always @(negedge pclk)
    sample();

  // ADC samples change every cycle once the channel reset is released
  always @(posedge clk_ch) begin
    if (rst_ch_n) begin
      adc_sample0 <= #1 $urandom;
      adc_sample1 <= #1 $urandom;
    end
  end

  task automatic apb_read(input logic [12:0] address);
    integer waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(posedge pclk);
      waited = waited + 1;
    end
    if (apb_pready !== 1'b1)
      $display("XCHECK apb read of 0x%03h has no apb_pready after %0d pclk cycles", address, waited);
    else
      $display("XCHECK apb read of 0x%03h: prdata %h, pslverr %b", address, apb_prdata, apb_pslverr);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    names[0] = "pause_req";
    names[1] = "pause_sector";
    names[2] = "apb_pready";
    names[3] = "apb_pslverr";
    names[4] = "apb_prdata";
    names[5] = "scan_out";
    checking = 1'b0;
    samples = 0;
    for (int k = 0; k < OUTPUTS; k++)
      unknown[k] = 0;

    // every input driven from the start, functional mode
    rst_ch_n = 1'b1;
    presetn = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    adc_sample0 = 8'h80;
    adc_sample1 = 8'h80;
    rec_bits = 2'b00;
    rec_valid = 1'b0;
    rec_sync = 1'b0;
    rec_sector = 32'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 13'h0;
    apb_pwdata = 32'h0;

    // both resets asserted, then released apart from each other and from the clock edges
    #2;
    rst_ch_n = 1'b0;
    presetn = 1'b0;
    #1;
    checking = 1'b1;
    #(10 * PCLK_PERIOD + 0.7);
    presetn = 1'b1;
    #(3 * CLK_CH_PERIOD + 2.3);
    rst_ch_n = 1'b1;

    // idle, then a register and a table read through the bridge
    #(40 * PCLK_PERIOD);
    apb_read(13'h000);
    apb_read(13'h1000);
    apb_read(13'h1800);
    #(20 * PCLK_PERIOD);

    $display("XCHECK samples %0d", samples);
    for (int k = 0; k < OUTPUTS; k++)
      $display("XCHECK output %s unknown %0d first %0.1f", names[k], unknown[k], unknown[k] ? first_unknown[k] : -1.0);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
