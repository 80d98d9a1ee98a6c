`timescale 1ns/1ps

module wqm_histogram_tb;

  real period_ns = 12.5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hold = 1'b0;
  logic        lead_valid = 1'b0;
  logic [8:0]  lead_addr = '0;
  logic        trail_valid = 1'b0;
  logic [8:0]  trail_addr = '0;
  logic        end_valid = 1'b0;
  logic        end_evaluated = 1'b0;
  logic [31:0] end_sector = '0;
  logic        rd_req = 1'b0;
  logic        rd_table = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic [31:0] completed_sector;
  logic [31:0] completions;
  logic [31:0] dropped;
  logic        completed_valid;

  wqm_histogram dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (1'b0),
    .hold             (hold),
    .lead_valid       (lead_valid),
    .lead_addr        (lead_addr),
    .trail_valid      (trail_valid),
    .trail_addr       (trail_addr),
    .end_valid        (end_valid),
    .end_evaluated    (end_evaluated),
    .end_sector       (end_sector),
    .rd_req           (rd_req),
    .rd_table         (rd_table),
    .rd_addr          (rd_addr),
    .rd_ack           (rd_ack),
    .rd_data          (rd_data),
    .completed_sector (completed_sector),
    .completions      (completions),
    .dropped          (dropped),
    .completed_valid  (completed_valid)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reference state
  // Saturation at all ones is not exercised, since it takes 2^32 events.
  int unsigned count [2][2][512];
  int unsigned retired [2][512];
  int          active;
  longint      cycle = 0;
  longint      swap_cycle = -100;
  bit          completion_due = 1'b0;
  int unsigned due_sector;
  int unsigned expected_completions = 0;
  int unsigned expected_dropped = 0;
  int unsigned expected_completed_sector = 0;
  int unsigned seen_dropped = 0;
  longint      drop_cycle = -100;
  int          drops_due = 0;

  bit          read_outstanding = 1'b0;
  longint      read_cycle;
  bit          read_table;
  logic [8:0]  read_addr;

  int errors = 0;
  int reads_checked = 0;
  int reads_raced = 0;
  int reads_waited = 0;
  int longest_read = 0;
  int updates = 0;
  int hits_one_back = 0;
  int hits_two_back = 0;
  int completion_offset = -1;
  int total_swaps = 0;
  int total_drops = 0;
  logic [8:0] lead_history [2];
  logic [8:0] trail_history [2];
  logic [1:0] lead_seen;
  logic [1:0] trail_seen;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void clear_reference();
    for (int t = 0; t < 2; t++) begin
      for (int b = 0; b < 2; b++) begin
        for (int a = 0; a < 512; a++) begin
          count[t][b][a] = 0;
        end
      end
      for (int a = 0; a < 512; a++) begin
        retired[t][a] = 0;
      end
    end
    active = 0;
    swap_cycle = -100;
    completion_due = 1'b0;
    expected_completions = 0;
    expected_dropped = 0;
    expected_completed_sector = 0;
    seen_dropped = 0;
    drops_due = 0;
    read_outstanding = 1'b0;
    lead_seen = 2'b00;
    trail_seen = 2'b00;
  endfunction

  function automatic void add_event(input int table_index, input logic [8:0] addr);
    if (count[table_index][active][addr] != 32'hffff_ffff) begin
      count[table_index][active][addr]++;
    end
    updates++;
  endfunction

  function automatic void note_hits(input logic [8:0] addr, input logic [8:0] history [2], input logic [1:0] seen);
    if (seen[0] && history[0] == addr) begin
      hits_one_back++;
    end
    if (seen[1] && history[1] == addr) begin
      hits_two_back++;
    end
  endfunction

  // A read that is requested no later than the end event of a swap may
  // return either buffer. One requested after it waits for the completion
  // in cycle 5 and returns the finished count.
  function automatic void check_read();
    int unsigned now_value;
    int latency;
    now_value = count[read_table][1 - active][read_addr];
    latency = int'(cycle - read_cycle);
    if (latency > longest_read) begin
      longest_read = latency;
    end
    if (swap_cycle >= read_cycle) begin
      reads_raced++;
      if (rd_data !== now_value && rd_data !== retired[read_table][read_addr]) begin
        fail($sformatf("raced read table %0d addr %0d got %0d, expected %0d or %0d", read_table, read_addr,
                       rd_data, now_value, retired[read_table][read_addr]));
      end
    end else begin
      if (read_cycle < swap_cycle + 5) begin
        reads_waited++;
        if (cycle < swap_cycle + 5) begin
          fail($sformatf("read of table %0d addr %0d answered in cycle %0d after the swap, before the completion",
                         read_table, read_addr, cycle - swap_cycle));
        end
      end
      if (rd_data !== now_value) begin
        fail($sformatf("read table %0d addr %0d got %0d, expected %0d", read_table, read_addr, rd_data, now_value));
      end
    end
    reads_checked++;
  endfunction

  // monitor and reference, sampling each cycle at its closing edge
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_reference();
    end else begin
      cycle++;

      // read answers
      if (rd_ack === 1'b1) begin
        if (!read_outstanding) begin
          fail("rd_ack without a request");
        end else begin
          check_read();
        end
        read_outstanding = 1'b0;
      end
      if (read_outstanding && cycle - read_cycle > 100) begin
        fail("read not answered within 100 cycles");
        read_outstanding = 1'b0;
      end

      // completion status
      if (completions !== expected_completions) begin
        if (completion_due && completions === expected_completions + 1) begin
          if (cycle < swap_cycle + 5) begin
            fail($sformatf("completion in cycle %0d, before the last write", cycle - swap_cycle));
          end
          completion_offset = int'(cycle - swap_cycle);
          expected_completions++;
          expected_completed_sector = due_sector;
          completion_due = 1'b0;
        end else begin
          fail($sformatf("completions %0d, expected %0d", completions, expected_completions));
        end
      end
      if (completion_due && cycle > swap_cycle + 6) begin
        fail("completion not made by cycle 6");
        completion_due = 1'b0;
      end
      if (completed_sector !== expected_completed_sector) begin
        fail($sformatf("completed_sector %0h, expected %0h", completed_sector, expected_completed_sector));
      end
      if (completed_valid !== (expected_completions != 0)) begin
        fail("completed_valid");
      end

      // dropped count
      if (dropped !== seen_dropped) begin
        if (drops_due > 0 && dropped === seen_dropped + 1) begin
          seen_dropped++;
          drops_due--;
        end else begin
          fail($sformatf("dropped %0d, expected %0d", dropped, seen_dropped));
        end
      end
      if (drops_due > 0 && cycle > drop_cycle + 8) begin
        fail("dropped not counted within 8 cycles");
        drops_due = 0;
        seen_dropped = expected_dropped;
      end

      // requests of this cycle
      if (rd_req === 1'b1) begin
        if (read_outstanding) begin
          fail("bench issued overlapping reads");
        end
        read_outstanding = 1'b1;
        read_cycle = cycle;
        read_table = rd_table;
        read_addr = rd_addr;
      end

      if (lead_valid) begin
        note_hits(lead_addr, lead_history, lead_seen);
        add_event(0, lead_addr);
      end
      if (trail_valid) begin
        note_hits(trail_addr, trail_history, trail_seen);
        add_event(1, trail_addr);
      end
      lead_history[1] = lead_history[0];
      lead_history[0] = lead_addr;
      lead_seen = {lead_seen[0], lead_valid};
      trail_history[1] = trail_history[0];
      trail_history[0] = trail_addr;
      trail_seen = {trail_seen[0], trail_valid};

      if (end_valid) begin
        if (end_evaluated && !hold) begin
          for (int t = 0; t < 2; t++) begin
            for (int a = 0; a < 512; a++) begin
              retired[t][a] = count[t][1 - active][a];
              count[t][1 - active][a] = 0;
            end
          end
          active = 1 - active;
          swap_cycle = cycle;
          completion_due = 1'b1;
          due_sector = end_sector;
          total_swaps++;
        end else begin
          for (int t = 0; t < 2; t++) begin
            for (int a = 0; a < 512; a++) begin
              count[t][active][a] = 0;
            end
          end
          if (end_evaluated) begin
            expected_dropped++;
            drops_due++;
            total_drops++;
            drop_cycle = cycle;
          end
        end
      end
    end
  end

  // stimulus
  logic [8:0] hot;
  logic [8:0] other;
  int unsigned sector_number = 32'h0000_1000;
  bit reader_busy = 1'b0;
  bit abort_reads = 1'b0;

  task automatic quiet_events();
    lead_valid = 1'b0;
    trail_valid = 1'b0;
    end_valid = 1'b0;
    end_evaluated = 1'b0;
  endtask

  function automatic logic [8:0] hot_pick();
    case ($urandom % 5)
      0: return hot;
      1: return hot ^ 9'h001;
      2: return hot ^ 9'h100;
      3: return other;
      default: return 9'($urandom);
    endcase
  endfunction

  // one cycle of edge traffic in the given style
  task automatic traffic(input int style, input int step);
    case (style)
      0: begin
        lead_valid = ($urandom % 3) == 0;
        lead_addr = 9'($urandom);
        trail_valid = ($urandom % 3) == 0;
        trail_addr = 9'($urandom);
      end
      1: begin
        lead_valid = 1'b1;
        lead_addr = hot;
        trail_valid = 1'b1;
        trail_addr = hot;
      end
      2: begin
        lead_valid = 1'b1;
        lead_addr = step[0] ? other : hot;
        trail_valid = 1'b1;
        trail_addr = step[0] ? hot : other;
      end
      3: begin
        lead_valid = 1'b1;
        lead_addr = step[0] ? hot ^ 9'h100 : hot;
        trail_valid = 1'b1;
        trail_addr = (step % 3 == 0) ? hot : hot ^ 9'h001;
      end
      default: begin
        lead_valid = ($urandom % 4) != 0;
        lead_addr = hot_pick();
        trail_valid = ($urandom % 4) != 0;
        trail_addr = hot_pick();
      end
    endcase
  endtask

  task automatic issue_read(input bit table_index, input logic [8:0] addr);
    rd_req = 1'b1;
    rd_table = table_index;
    rd_addr = addr;
    @(negedge clk);
    rd_req = 1'b0;
    while (read_outstanding && rst_n) begin
      @(negedge clk);
    end
  endtask

  // reads of the completed buffer, every counter or a sample
  task automatic readout(input bit full, input int samples);
    reader_busy = 1'b1;
    if (full) begin
      for (int t = 0; t < 2; t++) begin
        for (int a = 0; a < 512 && !abort_reads; a++) begin
          @(negedge clk);
          issue_read(t[0], 9'(a));
          repeat ($urandom % 3) @(negedge clk);
        end
      end
    end else begin
      for (int n = 0; n < samples && !abort_reads; n++) begin
        @(negedge clk);
        issue_read(n[0], n < 4 ? hot ^ 9'(n & 2) : 9'($urandom));
      end
    end
    reader_busy = 1'b0;
  endtask

  // A sector of traffic, then its end with the hot counter in the three
  // cycles up to the end and the two after it. With wait_reader set, the
  // sector lasts until the reader is idle, and a race read of the hot counter
  // is placed at race_offset cycles from the end (none if out of range).
  task automatic run_sector(input int length, input bit evaluated, input int end_edges, input int race_offset,
                            input bit wait_reader = 1'b1);
    int step;
    step = 0;
    while (step < length || (wait_reader && reader_busy)) begin
      @(negedge clk);
      case ((step / 48) % 6)
        0: traffic(1, step);
        1: traffic(0, step);
        2: traffic(2, step);
        3: traffic(4, step);
        4: traffic(3, step);
        default: traffic(0, step);
      endcase
      step++;
    end
    while (wait_reader && read_outstanding) begin
      @(negedge clk);
      quiet_events();
    end
    for (int i = -4; i <= 8; i++) begin
      @(negedge clk);
      quiet_events();
      if (i >= -2 && i <= 2) begin
        lead_valid = 1'b1;
        lead_addr = hot;
        trail_valid = 1'b1;
        trail_addr = hot;
      end
      if (i == 0) begin
        lead_valid = end_edges[0];
        trail_valid = end_edges[1];
        end_valid = 1'b1;
        end_evaluated = evaluated;
        end_sector = sector_number;
      end
      if (wait_reader) begin
        rd_req = (i == race_offset);
      end
      if (wait_reader && i == race_offset) begin
        rd_table = race_offset[0];
        rd_addr = hot;
      end
    end
    @(negedge clk);
    quiet_events();
    if (wait_reader) begin
      rd_req = 1'b0;
      while (read_outstanding) begin
        @(negedge clk);
      end
    end
    sector_number++;
  endtask

  // End of a sector with an edge on the hot counter, then an empty sector
  // (end token only) in the next cycle, then the hot counter again in the
  // same buffer. The count must restart from zero.
  task automatic empty_sector_case(input bit evaluated);
    for (int i = -2; i <= 3; i++) begin
      @(negedge clk);
      quiet_events();
      if (i <= 0 || i >= 2) begin
        lead_valid = 1'b1;
        lead_addr = hot;
        trail_valid = 1'b1;
        trail_addr = hot;
      end
      if (i == 0 || i == 1) begin
        end_valid = 1'b1;
        end_evaluated = evaluated;
        end_sector = sector_number;
        sector_number++;
      end
    end
    @(negedge clk);
    quiet_events();
  endtask

  task automatic new_hot();
    hot = 9'($urandom);
    other = hot ^ 9'(1 + ($urandom % 511));
  endtask

  initial begin : scenario
    void'($urandom(7));
    new_hot();
    #(period_ns * 2.5);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // completed buffer after reset reads zero, first read in the first cycle
    issue_read(1'b0, hot);
    readout(1'b0, 24);

    // swaps with the race read at offsets -3 to 6, full readouts on the first four
    for (int s = 0; s < 10; s++) begin
      new_hot();
      fork
        begin
          if (s >= 1 && s <= 4) begin
            readout(1'b1, 0);
          end else if (s > 0) begin
            readout(1'b0, 64);
          end
        end
      join_none
      #1;
      run_sector(2100 + ($urandom % 300), 1'b1, 1 + (s % 3), s - 3);
    end

    // A sector that is not evaluated leaves the completed buffer alone. Its
    // counts are discarded with events still in flight, and the next sector
    // counts from zero in the same buffer.
    fork
      readout(1'b0, 64);
    join_none
    #1;
    run_sector(2100, 1'b0, 3, 99);
    run_sector(2100, 1'b1, 1, 3);
    fork
      readout(1'b1, 0);
    join_none
    #1;
    run_sector(2100, 1'b1, 2, 99);

    // empty sector between two uses of one counter in the same buffer
    empty_sector_case(1'b0);
    run_sector(2100, 1'b1, 1, 99);
    fork
      readout(1'b1, 0);
    join_none
    #1;
    run_sector(2100, 1'b1, 3, 99);

    // hold keeps the completed buffer through several evaluated sectors
    @(negedge clk);
    hold = 1'b1;
    fork
      readout(1'b1, 0);
    join_none
    #1;
    for (int s = 0; s < 3; s++) begin
      new_hot();
      run_sector(2100, 1'b1, 1 + s, 99, 1'b0);
    end
    wait (!reader_busy);
    @(negedge clk);
    hold = 1'b0;
    run_sector(2100, 1'b1, 3, 1);
    fork
      readout(1'b1, 0);
    join_none
    #1;
    run_sector(2100, 1'b1, 1, 99);

    // empty sector under hold
    @(negedge clk);
    hold = 1'b1;
    empty_sector_case(1'b1);
    @(negedge clk);
    hold = 1'b0;
    run_sector(2100, 1'b1, 3, 4);
    fork
      readout(1'b1, 0);
    join_none
    #1;
    run_sector(2100, 1'b1, 2, 99);

    // reset in mid traffic with a read outstanding
    fork
      readout(1'b0, 200);
    join_none
    repeat (300) begin
      @(negedge clk);
      traffic(4, 0);
    end
    abort_reads = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    quiet_events();
    wait (!reader_busy);
    abort_reads = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    issue_read(1'b1, hot);
    readout(1'b0, 16);
    run_sector(2100, 1'b1, 3, 2);
    readout(1'b1, 0);

    repeat (10) @(negedge clk);
    if (dropped !== expected_dropped) begin
      fail($sformatf("dropped %0d at the end, expected %0d", dropped, expected_dropped));
    end
    if (reads_raced == 0 || reads_waited == 0) begin
      fail("no read raced a swap or waited for a completion");
    end
    $display("updates %0d, one-back hits %0d, two-back hits %0d", updates, hits_one_back, hits_two_back);
    $display("reads %0d (%0d raced a swap, %0d waited for the completion), longest %0d cycles",
             reads_checked, reads_raced, reads_waited, longest_read);
    $display("%0d swaps, %0d sectors dropped under hold, completion seen in cycle %0d after the end event",
             total_swaps, total_drops, completion_offset);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #(period_ns * 400000.0);
    $display("watchdog expired in cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
