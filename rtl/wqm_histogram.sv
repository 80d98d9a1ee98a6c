module wqm_histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        hold,
  input  logic        lead_valid,
  input  logic [8:0]  lead_addr,
  input  logic        trail_valid,
  input  logic [8:0]  trail_addr,
  input  logic        end_valid,
  input  logic        end_evaluated,
  input  logic [31:0] end_sector,
  input  logic        rd_req,
  input  logic        rd_table,
  input  logic [8:0]  rd_addr,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  output logic [31:0] completed_sector,
  output logic [31:0] completions,
  output logic [31:0] dropped,
  output logic        completed_valid
);

  // a bit toggles when all bits below it are ones, unless all are; written
  // as a parallel prefix because an adder maps to a ripple chain, which
  // leaves too little of cycle 3 for the wires to and from the macros
  function automatic logic [31:0] saturating_increment(logic [31:0] value);
    logic [31:0] low_ones;
    for (int i = 0; i < 32; i++) begin
      low_ones[i] = &(value | ~((32'd1 << i) - 32'd1));
    end
    return value ^ (low_ones & {32{~&value}});
  endfunction

  // sector end
  logic       swap;
  logic       drop;
  logic       next_active;
  logic       active_q;
  logic [1:0] clear_q;
  logic [3:0] completion_q;
  logic       completion_pending;

  assign swap               = end_valid & end_evaluated & ~hold;
  assign drop               = end_valid & end_evaluated & hold;
  assign next_active        = active_q ^ swap;
  assign completion_pending = |completion_q;

  // the buffer that is active after a sector end has its valid bits cleared
  // one cycle later, before the next sector's first event looks them up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      clear_q      <= 2'b00;
      completion_q <= 4'b0000;
    end else begin
      active_q     <= next_active;
      clear_q[0]   <= end_valid & ~next_active;
      clear_q[1]   <= end_valid & next_active;
      completion_q <= {completion_q[2:0], swap};
    end
  end

  // sector of the pending completion
  logic        sector_clock;
  logic [31:0] pending_sector_q;

  wqm_clock_gate u_sector_gate (
    .clk     (clk),
    .enable  (swap),
    .test_en (test_en),
    .gclk    (sector_clock)
  );

  always_ff @(posedge sector_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_sector_q <= '0;
    end else begin
      pending_sector_q <= end_sector;
    end
  end

  // completion status
  logic completion_clock;

  wqm_clock_gate u_completion_gate (
    .clk     (clk),
    .enable  (completion_q[3]),
    .test_en (test_en),
    .gclk    (completion_clock)
  );

  always_ff @(posedge completion_clock or negedge rst_n) begin
    if (!rst_n) begin
      completed_sector <= '0;
      completions      <= '0;
      completed_valid  <= 1'b0;
    end else begin
      completed_sector <= pending_sector_q;
      completions      <= saturating_increment(completions);
      completed_valid  <= 1'b1;
    end
  end

  // dropped sectors
  logic drop_clock;

  wqm_clock_gate u_drop_gate (
    .clk     (clk),
    .enable  (drop),
    .test_en (test_en),
    .gclk    (drop_clock)
  );

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= saturating_increment(dropped);
    end
  end

  // buffer of the events in stages 1 to 3
  logic buffer1_q;
  logic buffer2_q;
  logic buffer3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer1_q <= 1'b0;
      buffer2_q <= 1'b0;
      buffer3_q <= 1'b0;
    end else begin
      buffer1_q <= active_q;
      buffer2_q <= buffer1_q;
      buffer3_q <= buffer2_q;
    end
  end

  // signals shared by the tables, macros and table reads
  logic        event_valid [2];
  logic [8:0]  event_addr [2];
  logic        stage1_valid_q [2];
  logic [8:0]  stage1_addr_q [2];
  logic [3:0]  stage3_write_q [2];
  logic [7:0]  write_addr [2];
  logic [31:0] write_data [2];
  logic [1:0]  valid_lookup [2];
  logic [7:0]  ram_write_en;
  logic [7:0]  ram_read_en;
  logic [7:0]  ram_read_en_q;
  logic [7:0]  ram_read_addr [8];
  logic [31:0] ram_read_data [8];
  logic [31:0] capture [8];
  logic        read_go;

  assign event_valid[0] = lead_valid;
  assign event_valid[1] = trail_valid;
  assign event_addr[0]  = lead_addr;
  assign event_addr[1]  = trail_addr;

  // read-modify-write pipeline of each table
  for (genvar t = 0; t < 2; t++) begin : g_table
    logic        match1;
    logic        match2;
    logic [3:0]  select1;
    logic        stage2_live_q;
    logic [8:0]  stage2_addr_q;
    logic [3:0]  stage2_select_q;
    logic        stage2_match1_q;
    logic        stage2_match2_q;
    logic        stage2_valid_bit_q;
    logic        forward1;
    logic        forward2;
    logic [3:0]  capture_select;
    logic [8:0]  stage3_addr_q;
    logic        stage3_forward1_q;
    logic        stage3_forward2_q;
    logic [3:0]  stage3_capture_q;
    logic [31:0] base;
    logic [31:0] count;
    logic        forward1_live_q;
    logic [31:0] forward1_count_q;
    logic [31:0] forward2_count_q;
    logic [31:0] set_bits;

    // stage 1: macro read, valid bit and forwarding compares
    assign match1  = (stage1_addr_q[t] == stage2_addr_q) && (buffer1_q == buffer2_q);
    assign match2  = (stage1_addr_q[t] == stage3_addr_q) && (buffer1_q == buffer3_q);
    assign select1 = 4'b0001 << {buffer1_q, stage1_addr_q[t][8]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_valid_q[t] <= 1'b0;
        stage1_addr_q[t]  <= '0;
      end else begin
        stage1_valid_q[t] <= event_valid[t];
        stage1_addr_q[t]  <= event_addr[t];
      end
    end

    // stage 2: macro read after the falling edge, forwarding selects
    assign forward1       = stage2_match1_q & (|stage3_write_q[t]);
    assign forward2       = stage2_match2_q & forward1_live_q & ~forward1;
    assign capture_select = stage2_select_q & {4{stage2_valid_bit_q & ~forward1 & ~forward2}};

    // an event whose buffer clears while it is in flight belongs to a
    // discarded sector, so it is dropped and sets no valid bit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2_live_q      <= 1'b0;
        stage2_addr_q      <= '0;
        stage2_select_q    <= '0;
        stage2_match1_q    <= 1'b0;
        stage2_match2_q    <= 1'b0;
        stage2_valid_bit_q <= 1'b0;
      end else begin
        stage2_live_q      <= stage1_valid_q[t] & ~clear_q[buffer1_q];
        stage2_addr_q      <= stage1_addr_q[t];
        stage2_select_q    <= select1;
        stage2_match1_q    <= match1;
        stage2_match2_q    <= match2;
        stage2_valid_bit_q <= valid_lookup[t][buffer1_q];
      end
    end

    // stage 3: select, mask or forward, increment and write
    always_comb begin
      base = (forward1_count_q & {32{stage3_forward1_q}}) | (forward2_count_q & {32{stage3_forward2_q}});
      for (int i = 0; i < 4; i++) begin
        base = base | (capture[4*t+i] & {32{stage3_capture_q[i]}});
      end
    end

    assign count         = saturating_increment(base);
    assign write_addr[t] = stage3_addr_q[7:0];
    assign write_data[t] = count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3_write_q[t] <= '0;
        stage3_addr_q     <= '0;
        stage3_forward1_q <= 1'b0;
        stage3_forward2_q <= 1'b0;
        stage3_capture_q  <= '0;
      end else begin
        stage3_write_q[t] <= stage2_select_q & {4{stage2_live_q & ~clear_q[buffer2_q]}};
        stage3_addr_q     <= stage2_addr_q;
        stage3_forward1_q <= forward1;
        stage3_forward2_q <= forward2;
        stage3_capture_q  <= capture_select;
      end
    end

    // counts written one and two cycles earlier
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward1_live_q  <= 1'b0;
        forward1_count_q <= '0;
        forward2_count_q <= '0;
      end else begin
        forward1_live_q  <= |stage3_write_q[t];
        forward1_count_q <= count;
        forward2_count_q <= forward1_count_q;
      end
    end

    // valid bits in gated groups of 32
    assign set_bits = 32'd1 << stage3_addr_q[4:0];

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic [511:0] bits;
      logic [8:0]   lookup_addr;
      logic         set;

      assign lookup_addr        = (buffer1_q == b) ? stage1_addr_q[t] : rd_addr;
      assign valid_lookup[t][b] = bits[lookup_addr];
      assign set                = stage3_write_q[t][2*b] | stage3_write_q[t][2*b+1];

      for (genvar g = 0; g < 16; g++) begin : g_group
        logic        group_enable;
        logic        group_clock;
        logic [31:0] group_q;

        assign group_enable      = clear_q[b] | (set & (stage3_addr_q[8:5] == g));
        assign bits[32*g +: 32]  = group_q;

        wqm_clock_gate u_group_gate (
          .clk     (clk),
          .enable  (group_enable),
          .test_en (test_en),
          .gclk    (group_clock)
        );

        // the group clocks only for its own set or a clear, so the shared
        // one-hot of the low address bits can set the bit directly
        always_ff @(posedge group_clock or negedge rst_n) begin
          if (!rst_n) begin
            group_q <= '0;
          end else begin
            group_q <= clear_q[b] ? 32'd0 : group_q | set_bits;
          end
        end
      end
    end

    // each count reaches its macro 4.5 cycles after the event, within the
    // bound of five, unless a valid-bit clear discarded it on the way
    write_bound : assert property (@(posedge clk) disable iff (!rst_n)
      !($past(event_valid[t] && rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1))
      || ((stage3_write_q[t] == (4'b0001 << $past({active_q, event_addr[t][8]}, 3))) && (write_addr[t] == $past(event_addr[t][7:0], 3)))
      || ((($past(clear_q, 1) | $past(clear_q, 2)) & (2'b01 << $past(active_q, 3))) != 2'b00));

    write_origin : assert property (@(posedge clk) disable iff (!rst_n)
      (stage3_write_q[t] == 4'b0000) || $past(event_valid[t], 3));
  end

  // macro ports and read capture, m = 4 table + 2 buffer + bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_en_q <= '0;
    end else begin
      ram_read_en_q <= ram_read_en;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam int T = m / 4;
    localparam bit B = 1'((m / 2) % 2);
    localparam bit K = 1'(m % 2);

    logic        event_read;
    logic        table_read;
    logic        capture_clock;
    logic [31:0] capture_q;

    assign event_read       = stage1_valid_q[T] & (buffer1_q == B) & (stage1_addr_q[T][8] == K);
    assign table_read       = read_go & (rd_table == 1'(T)) & (active_q != B) & (rd_addr[8] == K);
    assign ram_read_en[m]   = event_read | table_read;
    assign ram_read_addr[m] = (buffer1_q == B) ? stage1_addr_q[T][7:0] : rd_addr[7:0];
    assign ram_write_en[m]  = stage3_write_q[T][2*B+K];

    wqm_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (ram_read_en_q[m]),
      .test_en (test_en),
      .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        capture_q <= '0;
      end else begin
        capture_q <= ram_read_data[m];
      end
    end

    assign capture[m] = capture_q;
  end

  // leading-edge table
  wqm_sram_256x32 u_ram_lead_b0_k0 (
    .clk        (clk),
    .write_en   (ram_write_en[0]),
    .write_addr (write_addr[0]),
    .write_data (write_data[0]),
    .read_en    (ram_read_en[0]),
    .read_addr  (ram_read_addr[0]),
    .read_data  (ram_read_data[0])
  );

  wqm_sram_256x32 u_ram_lead_b0_k1 (
    .clk        (clk),
    .write_en   (ram_write_en[1]),
    .write_addr (write_addr[0]),
    .write_data (write_data[0]),
    .read_en    (ram_read_en[1]),
    .read_addr  (ram_read_addr[1]),
    .read_data  (ram_read_data[1])
  );

  wqm_sram_256x32 u_ram_lead_b1_k0 (
    .clk        (clk),
    .write_en   (ram_write_en[2]),
    .write_addr (write_addr[0]),
    .write_data (write_data[0]),
    .read_en    (ram_read_en[2]),
    .read_addr  (ram_read_addr[2]),
    .read_data  (ram_read_data[2])
  );

  wqm_sram_256x32 u_ram_lead_b1_k1 (
    .clk        (clk),
    .write_en   (ram_write_en[3]),
    .write_addr (write_addr[0]),
    .write_data (write_data[0]),
    .read_en    (ram_read_en[3]),
    .read_addr  (ram_read_addr[3]),
    .read_data  (ram_read_data[3])
  );

  // trailing-edge table
  wqm_sram_256x32 u_ram_trail_b0_k0 (
    .clk        (clk),
    .write_en   (ram_write_en[4]),
    .write_addr (write_addr[1]),
    .write_data (write_data[1]),
    .read_en    (ram_read_en[4]),
    .read_addr  (ram_read_addr[4]),
    .read_data  (ram_read_data[4])
  );

  wqm_sram_256x32 u_ram_trail_b0_k1 (
    .clk        (clk),
    .write_en   (ram_write_en[5]),
    .write_addr (write_addr[1]),
    .write_data (write_data[1]),
    .read_en    (ram_read_en[5]),
    .read_addr  (ram_read_addr[5]),
    .read_data  (ram_read_data[5])
  );

  wqm_sram_256x32 u_ram_trail_b1_k0 (
    .clk        (clk),
    .write_en   (ram_write_en[6]),
    .write_addr (write_addr[1]),
    .write_data (write_data[1]),
    .read_en    (ram_read_en[6]),
    .read_addr  (ram_read_addr[6]),
    .read_data  (ram_read_data[6])
  );

  wqm_sram_256x32 u_ram_trail_b1_k1 (
    .clk        (clk),
    .write_en   (ram_write_en[7]),
    .write_addr (write_addr[1]),
    .write_data (write_data[1]),
    .read_en    (ram_read_en[7]),
    .read_addr  (ram_read_addr[7]),
    .read_data  (ram_read_data[7])
  );

  // table reads use the completed buffer, which event traffic leaves alone
  // outside a pending completion
  logic       read_wait_q;
  logic       read1_go_q;
  logic       read1_valid_q;
  logic [2:0] read1_macro_q;
  logic       read2_go_q;
  logic       read2_valid_q;
  logic [2:0] read2_macro_q;

  assign read_go = (rd_req | read_wait_q) & ~completion_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_q   <= 1'b0;
      read1_go_q    <= 1'b0;
      read1_valid_q <= 1'b0;
      read1_macro_q <= '0;
      read2_go_q    <= 1'b0;
      read2_valid_q <= 1'b0;
      read2_macro_q <= '0;
      rd_ack        <= 1'b0;
    end else begin
      read_wait_q   <= (rd_req | read_wait_q) & completion_pending;
      read1_go_q    <= read_go;
      read1_valid_q <= valid_lookup[rd_table][~active_q];
      read1_macro_q <= {rd_table, ~active_q, rd_addr[8]};
      read2_go_q    <= read1_go_q;
      read2_valid_q <= read1_valid_q;
      read2_macro_q <= read1_macro_q;
      rd_ack        <= read2_go_q;
    end
  end

  // read data
  logic read_clock;

  wqm_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read2_go_q),
    .test_en (test_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= read2_valid_q ? capture[read2_macro_q] : 32'd0;
    end
  end

endmodule
