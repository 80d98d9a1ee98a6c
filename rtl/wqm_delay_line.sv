module wqm_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [1:0]  rec_bits,
  input  logic        rec_valid,
  input  logic        rec_sync,
  input  logic [31:0] rec_sector,

  input  logic [13:0] delay,
  input  logic        delay_wr,

  output logic [32:0] window,
  output logic        bnd_valid,
  output logic        bnd_pos,
  output logic        bnd_fall,
  output logic        bnd_broken,
  output logic [31:0] bnd_sector,

  output logic        rule_error,
  output logic        flush_error
);

  localparam int DEPTH = 8;

  // port registers; rec_valid resets high so that a reset in mid sector reports no rise
  logic [1:0]  bits_q;
  logic        valid_q;
  logic        sync_q;
  logic [31:0] sector_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_q   <= '0;
      valid_q  <= 1'b1;
      sync_q   <= 1'b0;
      sector_q <= '0;
    end else begin
      bits_q   <= rec_bits;
      valid_q  <= rec_valid;
      sync_q   <= rec_sync;
      sector_q <= rec_sector;
    end
  end

  logic [1:0] pair;

  assign pair = valid_q ? bits_q : 2'b00;

  // line position, one pair a cycle
  logic [13:0] pair_count;
  logic        wrapped;
  logic [2:0]  phase;
  logic [9:0]  word_addr;

  assign phase     = pair_count[2:0];
  assign word_addr = pair_count[12:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
      wrapped    <= 1'b0;
    end else begin
      pair_count <= pair_count + 14'd1;
      if (pair_count[12:0] == 13'h1fff) begin
        wrapped <= 1'b1;
      end
    end
  end

  // word assembly and write
  logic [13:0] assembly;
  logic [15:0] write_word;
  logic        write_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else begin
      assembly <= {assembly[11:0], pair};
    end
  end

  assign write_word = {assembly, pair};
  assign write_en   = (phase == 3'd7);

  // read of word W + 1 - D/16 in phase 4 of word W, captured at the end of phase 5
  logic [9:0]  word_delay;
  logic [3:0]  bit_delay;
  logic [9:0]  read_addr;
  logic        read_en;
  logic        read_filled;
  logic [15:0] read_word;

  assign word_delay = delay[13:4];
  assign bit_delay  = delay[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr   <= '0;
      read_en     <= 1'b0;
      read_filled <= 1'b0;
    end else begin
      read_en <= (phase == 3'd3);
      if (phase == 3'd3) begin
        read_addr   <= word_addr + 10'd1 - word_delay;
        read_filled <= wrapped | ({1'b0, word_addr} + 11'd1 >= {1'b0, word_delay});
      end
    end
  end

  wqm_sram_1024x8 u_ram_lo (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (word_addr),
    .write_data (write_word[7:0]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_word[7:0])
  );

  wqm_sram_1024x8 u_ram_hi (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (word_addr),
    .write_data (write_word[15:8]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_word[15:8])
  );

  // word unloading and bit history
  logic [15:0] unload;
  logic [45:0] history;
  logic [47:0] recent;
  logic [32:0] shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload  <= '0;
      history <= '0;
      window  <= '0;
    end else begin
      if (phase == 3'd5) begin
        unload <= read_filled ? read_word : 16'h0000;
      end else begin
        unload <= {unload[13:0], 2'b00};
      end
      history <= {history[43:0], unload[15:14]};
      window  <= shifted;
    end
  end

  assign recent  = {history, unload[15:14]};
  assign shifted = 33'(recent >> bit_delay);

  // boundary events at the ports, at most one accepted in 2,048 cycles
  logic        valid_prev;
  logic [11:0] since_event;
  logic        port_session;
  logic        broken_mark;
  logic        fall_pending;

  logic        allowed;
  logic        rise;
  logic        fall;
  logic        sync_event;
  logic        fall_event;
  logic        accept_sync;
  logic        accept_fall;
  logic        accept;
  logic        drop_sync;
  logic        drop_fall;

  assign allowed     = since_event[11];
  assign rise        = valid_q & ~valid_prev;
  assign fall        = ~valid_q & valid_prev;
  assign sync_event  = sync_q & valid_q;
  assign fall_event  = ~valid_q & port_session & (fall | fall_pending);
  assign accept_sync = sync_event & allowed;
  assign accept_fall = fall_event & allowed;
  assign accept      = accept_sync | accept_fall;
  assign drop_sync   = sync_event & ~allowed;
  assign drop_fall   = fall & port_session & ~allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_prev   <= 1'b1;
      since_event  <= 12'd2048;
      port_session <= 1'b0;
      broken_mark  <= 1'b0;
      fall_pending <= 1'b0;
      rule_error   <= 1'b0;
    end else begin
      valid_prev <= valid_q;
      rule_error <= drop_sync | drop_fall | (rise & ~sync_q);

      if (accept) begin
        since_event <= 12'd1;
      end else if (!allowed) begin
        since_event <= since_event + 12'd1;
      end

      if (accept_sync) begin
        port_session <= 1'b1;
      end else if (accept_fall) begin
        port_session <= 1'b0;
      end

      if (accept) begin
        broken_mark <= 1'b0;
      end else if ((drop_sync & port_session) | drop_fall) begin
        broken_mark <= 1'b1;
      end

      if (valid_q | accept_fall) begin
        fall_pending <= 1'b0;
      end else if (drop_fall) begin
        fall_pending <= 1'b1;
      end
    end
  end

  // boundary fifo
  wire [13:0] entry_pos    [DEPTH];
  wire [31:0] entry_sector [DEPTH];
  wire        entry_fall   [DEPTH];
  wire        entry_broken [DEPTH];

  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       fill;
  logic             push;
  logic             pop;
  logic [DEPTH-1:0] entry_load;
  logic [13:0]      leave_pos;

  assign push       = accept & ~delay_wr;
  assign pop        = (fill != 4'd0) & (entry_pos[read_ptr] == leave_pos);
  assign entry_load = push ? (DEPTH'(1) << write_ptr) : '0;

  // the position is stored as a pair count, since a boundary lies at an even bit
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [13:0] stored_pos;
    logic [31:0] stored_sector;
    logic        stored_fall;
    logic        stored_broken;

    assign entry_pos[k]    = stored_pos;
    assign entry_sector[k] = stored_sector;
    assign entry_fall[k]   = stored_fall;
    assign entry_broken[k] = stored_broken;

    wqm_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load[k]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_pos    <= pair_count;
      stored_sector <= sector_q;
      stored_fall   <= accept_fall;
      stored_broken <= broken_mark;
    end
  end

  // an entry at pair p leaves in the cycle after pair_count reaches p - 2 + D/2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      leave_pos <= '0;
    end else begin
      leave_pos <= pair_count + 14'd3 - {1'b0, delay[13:1]};
      if (delay_wr) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        fill      <= '0;
      end else begin
        if (push) begin
          write_ptr <= write_ptr + 3'd1;
        end
        if (pop) begin
          read_ptr <= read_ptr + 3'd1;
        end
        fill <= fill + {3'd0, push} - {3'd0, pop};
      end
    end
  end

  // boundary output and flush; the parity that places the boundary in its pair is the one
  // under which the entry left the FIFO, so a DELAY write in the same cycle does not move it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bnd_valid   <= 1'b0;
      bnd_pos     <= 1'b0;
      bnd_fall    <= 1'b0;
      bnd_broken  <= 1'b0;
      bnd_sector  <= '0;
      flush_error <= 1'b0;
    end else begin
      bnd_valid   <= pop & ~delay_wr;
      bnd_pos     <= delay[0];
      bnd_fall    <= entry_fall[read_ptr];
      bnd_broken  <= entry_broken[read_ptr];
      bnd_sector  <= entry_sector[read_ptr];
      flush_error <= delay_wr & ((fill != 4'd0) | accept | port_session);
    end
  end

endmodule
