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

  // recorded bits in runs of 2 to 8, two bits a cycle while a session is driven
  logic        session;
  logic        level;
  integer      left;
  logic [63:0] written;

  function automatic logic next_bit();
    if (left == 0) begin
      level = ~level;
      left = 2 + $urandom % 7;
    end
    left = left - 1;
    return level;
  endfunction

  // The read-back: the recorded bits 20 bit times later through the (1, 2, 2, 1) target at the
  // detector's levels 16 y - 48, which the reset configuration (ADC offset 128, gain 64, centre
  // tap 64) passes unchanged, with up to 4 of noise. Sample 1 is unused at phase 0 and random.
  function automatic logic [7:0] read_back(input logic [63:0] bits);
    integer y;
    y = bits[20] + 2 * bits[21] + 2 * bits[22] + bits[23];
    return 8'(80 + 16 * y + $urandom % 9 - 4);
  endfunction

  // ADC samples change every cycle once the channel reset is released
  always @(posedge clk_ch) begin
    if (rst_ch_n) begin
      logic first;
      logic second;
      first = session ? next_bit() : 1'b0;
      second = session ? next_bit() : 1'b0;
      written = {written[61:0], first, second};
      if (session)
        rec_bits <= #1 {first, second};
      adc_sample0 <= #1 read_back(written);
      adc_sample1 <= #1 $urandom;
    end
  end

  task automatic apb_write(input logic [12:0] address, input logic [31:0] value);
    integer waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(posedge pclk);
      waited = waited + 1;
    end
    if (apb_pready !== 1'b1)
      $display("XCHECK apb write of 0x%03h has no apb_pready after %0d pclk cycles", address, waited);
    else
      $display("XCHECK apb write of 0x%03h: pslverr %b", address, apb_pslverr);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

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
    session = 1'b0;
    level = 1'b0;
    left = 0;
    written = '0;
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

    // idle, then the block enabled in its reset configuration (DELAY 64) and one session of two
    // sectors of 2,100 cycles: the acquisition window of 1,024 bits starts 48 cycles after the
    // first sync, the first sector is left unevaluated as the first of its session, and the
    // second is evaluated and completed, so that the front end, detector, aligner, margin unit,
    // histogram tables and decision unit all run
    #(40 * PCLK_PERIOD);
    apb_write(13'h004, 32'h5);
    #(20 * PCLK_PERIOD);
    @(posedge clk_ch);
    #1;
    rec_valid = 1'b1;
    rec_sync = 1'b1;
    rec_sector = 32'h0000_1234;
    session = 1'b1;
    @(posedge clk_ch);
    #1;
    rec_sync = 1'b0;
    repeat (2099) @(posedge clk_ch);
    #1;
    rec_sync = 1'b1;
    rec_sector = 32'h0000_1235;
    @(posedge clk_ch);
    #1;
    rec_sync = 1'b0;
    repeat (2100) @(posedge clk_ch);
    #1;
    session = 1'b0;
    rec_valid = 1'b0;
    rec_bits = 2'b00;
    repeat (400) @(posedge clk_ch);

    // the registers that the session set, ID, the first word of each table and a counter of each
    // table that the second sector's edges count in this run (0x1038 and 0x1818 read 8 and 3)
    apb_read(13'h008);
    apb_read(13'h00c);
    apb_read(13'h018);
    apb_read(13'h01c);
    apb_read(13'h030);
    apb_read(13'h034);
    apb_read(13'h03c);
    apb_read(13'h000);
    apb_read(13'h1000);
    apb_read(13'h1038);
    apb_read(13'h1800);
    apb_read(13'h1818);
    #(20 * PCLK_PERIOD);

    $display("XCHECK samples %0d", samples);
    for (int k = 0; k < OUTPUTS; k++)
      $display("XCHECK output %s unknown %0d first %0.1f", names[k], unknown[k], unknown[k] ? first_unknown[k] : -1.0);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
