// ===========================================================================
// fdc_output.sv : output bank reads, FIFO and demodulator stream
// ===========================================================================

module fdc_output (
  input  logic         clk,
  input  logic         rst_n,

  // Schedule
  input  logic         out_block_ready,
  input  logic         out_block_half,
  input  logic         load_start,
  input  logic         load_bank_half,
  output logic         out_busy,
  output logic         out_overrun,

  // Bank reads
  output logic [3:0]   out_rd_en,
  output logic [35:0]  out_rd_addr,
  input  logic         out_rd_grant,
  input  logic [127:0] bank_rd_data,

  // Demodulator stream
  output logic         dm_valid,
  input  logic         dm_ready,
  output logic [31:0]  dm_data,
  output logic         dm_last
);

  // -------------------------------------------------------------------------
  // Block queue
  // -------------------------------------------------------------------------

  // Finished blocks alternate between the two halves. A half is live from
  // its block's ready pulse until the next load into it starts. Only the
  // two newest queued blocks can be live, so any older block is sent as
  // zeros. The two tests of the count that the read request needs are
  // kept in registers, so that the request reaches the banks early.
  //
  // The count stops at 255. A block that finishes while 255 wait takes
  // the place of one zero-filled block, which is never sent: the count
  // holds and the head's half flips, so that the halves of the two
  // newest entries stay right.
  logic [7:0] queued;
  logic       queue_occupied;
  logic       queue_short;
  logic       queue_full;
  logic       queue_limit;
  logic       head_half;
  logic [1:0] live;
  logic [6:0] word_index;
  logic       head_live;
  logic       issue;
  logic       issue_read;
  logic       issue_zero;
  logic       issue_last;

  assign head_live   = live[head_half] & queue_short;
  assign issue_last  = issue & (word_index == 7'd127);
  assign queue_limit = out_block_ready & ~issue_last & queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued         <= '0;
      queue_occupied <= 1'b0;
      queue_short    <= 1'b1;
      queue_full     <= 1'b0;
      head_half      <= 1'b0;
      word_index     <= '0;
    end else begin
      case ({out_block_ready & ~queue_limit, issue_last})
        2'b10: begin
          queued         <= queued + 8'd1;
          queue_occupied <= 1'b1;
          queue_short    <= queued <= 8'd1;
          queue_full     <= queued == 8'd254;
        end
        2'b01: begin
          queued         <= queued - 8'd1;
          queue_occupied <= queued != 8'd1;
          queue_short    <= queued <= 8'd3;
          queue_full     <= 1'b0;
        end
        default: begin
          queued         <= queued;
          queue_occupied <= queue_occupied;
          queue_short    <= queue_short;
          queue_full     <= queue_full;
        end
      endcase

      if (out_block_ready && !queue_occupied) begin
        head_half <= out_block_half;
      end else if (issue_last || queue_limit) begin
        head_half <= ~head_half;
      end

      if (issue) begin
        word_index <= word_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (out_block_ready && out_block_half == 1'(h)) begin
          live[h] <= 1'b1;
        end else if (load_start && load_bank_half == 1'(h)) begin
          live[h] <= 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  // A word is issued only when the FIFO has room for it and for every word
  // still in flight. Zero words take the same two-cycle path as reads, so
  // the block order is kept. The words in flight and in the FIFO are
  // counted in one register, so that the room test is a single bit.
  logic [3:0] fifo_count;
  logic [1:0] flight_valid;
  logic [3:0] reserved;
  logic       room;
  logic       fifo_pop;

  assign room = ~reserved[3];

  assign issue_read = queue_occupied & room & head_live & out_rd_grant;
  assign issue_zero = queue_occupied & room & ~head_live;
  assign issue      = issue_read | issue_zero;

  // Element 128 + k of branch 0 sits in bank f(n), word {half, 0, n[7:2]}
  logic [7:0] element;
  logic [1:0] bank;
  logic [8:0] address;

  assign element = {1'b1, word_index};
  assign bank    = {element[0], ^element};
  assign address = {head_half, 2'b00, element[7:2]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      out_rd_en[b] = issue_read & (bank == 2'(b));
    end
  end

  assign out_rd_addr = {4{address}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      case ({issue, fifo_pop})
        2'b10:   reserved <= reserved + 4'd1;
        2'b01:   reserved <= reserved - 4'd1;
        default: reserved <= reserved;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_overrun <= 1'b0;
    end else begin
      out_overrun <= issue_zero | queue_limit;
    end
  end

  // -------------------------------------------------------------------------
  // Read pipeline
  // -------------------------------------------------------------------------

  logic [1:0] flight_zero;
  logic [1:0] flight_last;
  logic [1:0] flight_bank [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_zero[0] <= issue_zero;
    flight_zero[1] <= flight_zero[0];
    flight_last[0] <= issue_last;
    flight_last[1] <= flight_last[0];
    flight_bank[0] <= bank;
    flight_bank[1] <= flight_bank[0];
  end

  logic [31:0] push_data;
  logic        push;

  assign push      = flight_valid[1];
  assign push_data = flight_zero[1] ? 32'd0 : bank_rd_data[32*flight_bank[1] +: 32];

  // -------------------------------------------------------------------------
  // Word FIFO
  // -------------------------------------------------------------------------

  logic [32:0] fifo_word [8];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic        skid_valid;

  // The FIFO is popped from registers only, so dm_ready never reaches it
  assign fifo_pop = ~skid_valid & (fifo_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      case ({push, fifo_pop})
        2'b10:   fifo_count <= fifo_count + 4'd1;
        2'b01:   fifo_count <= fifo_count - 4'd1;
        default: fifo_count <= fifo_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[fifo_write] <= {flight_last[1], push_data};
    end
  end

  // -------------------------------------------------------------------------
  // Stream register and skid buffer
  // -------------------------------------------------------------------------

  // A word popped while the stream register is stalled waits in the skid
  // register, which also keeps a copy of every popped word. When no word
  // is popped the stream register reloads that copy, which equals its own
  // value, so its load condition is dm_ready or an empty stream register,
  // one gate from the port.
  logic [32:0] head_word;
  logic [32:0] skid_word;
  logic        next_valid;
  logic        load_output;

  assign head_word   = fifo_word[fifo_read];
  assign next_valid  = skid_valid | fifo_pop;
  assign load_output = dm_ready | ~dm_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      dm_valid   <= ~load_output | next_valid;
      skid_valid <= ~dm_ready & dm_valid & next_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word <= '0;
    end else if (fifo_pop) begin
      skid_word <= head_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_data <= '0;
      dm_last <= 1'b0;
    end else if (load_output) begin
      {dm_last, dm_data} <= fifo_pop ? head_word : skid_word;
    end
  end

  assign out_busy = queue_occupied | (flight_valid != 2'b00) |
                    (fifo_count != 4'd0) | dm_valid;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      fifo_bound: assert (!(push && !fifo_pop && fifo_count == 4'd8));
      skid_copy: assert (skid_valid || skid_word == {dm_last, dm_data});
      queue_flags: assert (queue_occupied == (queued != 8'd0) && queue_short == (queued <= 8'd2) &&
                           queue_full == (queued == 8'd255));
      reserved_count: assert (reserved == fifo_count + 4'(flight_valid[0]) + 4'(flight_valid[1]));
      queue_bound: assert (!(out_block_ready && !queue_limit && !issue_last && queued == 8'd255));
    end
  end

endmodule
