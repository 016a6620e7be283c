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
  // zeros.
  logic [7:0] queued;
  logic       head_half;
  logic [1:0] live;
  logic [6:0] word_index;
  logic       head_live;
  logic       issue;
  logic       issue_read;
  logic       issue_zero;
  logic       issue_last;

  assign head_live = live[head_half] & (queued <= 8'd2);
  assign issue_last = issue & (word_index == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued     <= '0;
      head_half  <= 1'b0;
      word_index <= '0;
    end else begin
      case ({out_block_ready, issue_last})
        2'b10:   queued <= queued + 8'd1;
        2'b01:   queued <= queued - 8'd1;
        default: queued <= queued;
      endcase

      if (out_block_ready && queued == 8'd0) begin
        head_half <= out_block_half;
      end else if (issue_last) begin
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
  // the block order is kept.
  logic [3:0] fifo_count;
  logic [1:0] flight_valid;
  logic [1:0] in_flight;
  logic       room;

  assign in_flight  = {1'b0, flight_valid[0]} + {1'b0, flight_valid[1]};
  assign room       = ({1'b0, fifo_count} + {3'b0, in_flight}) < 5'd8;

  assign issue_read = (queued != 8'd0) & room & head_live & out_rd_grant;
  assign issue_zero = (queued != 8'd0) & room & ~head_live;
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
      out_overrun <= 1'b0;
    end else begin
      out_overrun <= issue_zero;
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
  logic        fifo_pop;
  logic        load_output;

  assign load_output = ~dm_valid | dm_ready;
  assign fifo_pop    = load_output & (fifo_count != 4'd0);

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
  // Stream register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      dm_data  <= '0;
      dm_last  <= 1'b0;
    end else if (load_output) begin
      dm_valid <= fifo_count != 4'd0;
      if (fifo_count != 4'd0) begin
        dm_data <= fifo_word[fifo_read][31:0];
        dm_last <= fifo_word[fifo_read][32];
      end
    end
  end

  assign out_busy = (queued != 8'd0) | (flight_valid != 2'b00) |
                    (fifo_count != 4'd0) | dm_valid;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      fifo_bound: assert (!(push && !fifo_pop && fifo_count == 4'd8));
      queue_bound: assert (!(out_block_ready && queued == 8'd255));
    end
  end

endmodule
