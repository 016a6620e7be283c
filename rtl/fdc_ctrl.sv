// ===========================================================================
// fdc_ctrl.sv : block schedule, status flags, clock-gate enables
// ===========================================================================

module fdc_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // Completed blocks
  input  logic       blk_done,
  input  logic       blk_in_half,
  input  logic       blk_prev_valid,
  input  logic       blk_pilot,

  // Block start
  output logic       cfg_apply,
  output logic       blk_start,
  output logic       blk_drop,
  output logic       active_half,
  output logic       active_pilot,

  // Load
  output logic       load_start,
  output logic       load_prev_valid,
  output logic       load_in_half,
  output logic       load_bank_half,
  input  logic       load_done,

  // Transforms
  output logic       fft_start,
  output logic       fft_inverse,
  output logic [1:0] fft_branch,
  input  logic       fft_done,

  // Track, weigh and combine
  output logic       comb_start,
  input  logic       comb_done,

  // Output
  output logic       out_block_ready,
  output logic       out_block_half,
  input  logic       out_busy,

  // Clock-gate enables
  output logic       cg_en_bfly,
  output logic       cg_en_track,
  output logic       cg_en_comb,
  output logic       cg_en_load,
  output logic       cg_en_out,

  // Status events and flags
  input  logic       cfg_error,
  input  logic       out_overrun,
  input  logic       fifo_overflow,
  output logic       st_cfg_error,
  output logic       st_overrun,
  output logic       st_fifo_overflow,
  output logic       st_block_drop
);

  // Each phase has a setup state, in which its clock gate opens, and a run
  // state that waits for its done pulse. The load has no setup state: it
  // starts in the cycle after the block's last sample write, with its gate
  // enable registered at the same edge, so that the loader stays ahead of
  // the writer of the next block.
  typedef enum logic [3:0] {
    Idle         = 4'd0,
    LoadRun      = 4'd1,
    ForwardSetup = 4'd2,
    ForwardRun   = 4'd3,
    CombineSetup = 4'd4,
    CombineRun   = 4'd5,
    InverseSetup = 4'd6,
    InverseRun   = 4'd7,
    OutputSetup  = 4'd8
  } state_t;

  state_t state;
  logic   block_parity;

  // -------------------------------------------------------------------------
  // Block schedule
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= Idle;
      block_parity    <= 1'b0;
      cfg_apply       <= 1'b0;
      blk_start       <= 1'b0;
      blk_drop        <= 1'b0;
      active_half     <= 1'b0;
      active_pilot    <= 1'b0;
      load_start      <= 1'b0;
      load_prev_valid <= 1'b0;
      load_in_half    <= 1'b0;
      load_bank_half  <= 1'b0;
      fft_start       <= 1'b0;
      fft_inverse     <= 1'b0;
      fft_branch      <= '0;
      comb_start      <= 1'b0;
      out_block_ready <= 1'b0;
      out_block_half  <= 1'b0;
      // Gated clocks run during reset, so that every gated register sees
      // edges while its asynchronous reset is asserted, whatever its start
      cg_en_bfly      <= 1'b1;
      cg_en_track     <= 1'b1;
      cg_en_comb      <= 1'b1;
      cg_en_load      <= 1'b1;
      cg_en_out       <= 1'b1;
    end else begin
      cfg_apply       <= 1'b0;
      blk_start       <= 1'b0;
      blk_drop        <= blk_done & (state != Idle);
      load_start      <= 1'b0;
      fft_start       <= 1'b0;
      comb_start      <= 1'b0;
      out_block_ready <= 1'b0;
      cg_en_out       <= out_busy | out_block_ready |
                         (state == InverseRun) | (state == OutputSetup);

      case (state)
        Idle: begin
          // The block's settings follow their sources through the idle
          // state and hold from the start edge on, so that only the
          // schedule registers wait for blk_done. No unit reads them before
          // its start pulse.
          active_half     <= block_parity;
          active_pilot    <= blk_pilot;
          load_prev_valid <= blk_prev_valid;
          load_in_half    <= blk_in_half;
          load_bank_half  <= block_parity;
          if (blk_done) begin
            state           <= LoadRun;
            load_start      <= 1'b1;
            cfg_apply       <= 1'b1;
            blk_start       <= 1'b1;
            block_parity    <= ~block_parity;
            cg_en_load      <= 1'b1;
          end else begin
            cg_en_bfly      <= 1'b0;
            cg_en_track     <= 1'b0;
            cg_en_comb      <= 1'b0;
            cg_en_load      <= 1'b0;
          end
        end

        LoadRun: begin
          if (load_done) begin
            state      <= ForwardSetup;
            cg_en_load <= 1'b0;
            cg_en_bfly <= 1'b1;
            fft_branch <= 2'd0;
          end
        end

        ForwardSetup: begin
          state       <= ForwardRun;
          fft_start   <= 1'b1;
          fft_inverse <= 1'b0;
        end

        ForwardRun: begin
          if (fft_done) begin
            if (fft_branch == 2'd3) begin
              state       <= CombineSetup;
              cg_en_bfly  <= 1'b0;
              cg_en_track <= 1'b1;
              cg_en_comb  <= 1'b1;
            end else begin
              state      <= ForwardSetup;
              fft_branch <= fft_branch + 2'd1;
            end
          end
        end

        CombineSetup: begin
          state      <= CombineRun;
          comb_start <= 1'b1;
        end

        CombineRun: begin
          if (comb_done) begin
            state       <= InverseSetup;
            cg_en_track <= 1'b0;
            cg_en_comb  <= 1'b0;
            cg_en_bfly  <= 1'b1;
            fft_branch  <= 2'd0;
          end
        end

        InverseSetup: begin
          state       <= InverseRun;
          fft_start   <= 1'b1;
          fft_inverse <= 1'b1;
        end

        InverseRun: begin
          if (fft_done) begin
            state      <= OutputSetup;
            cg_en_bfly <= 1'b0;
          end
        end

        OutputSetup: begin
          state           <= Idle;
          out_block_ready <= 1'b1;
          out_block_half  <= active_half;
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Status flags
  // -------------------------------------------------------------------------

  // The overflow flag is already sticky in the front-end clock and arrives
  // through a synchronizer, so it is passed on without another register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_cfg_error  <= 1'b0;
      st_overrun    <= 1'b0;
      st_block_drop <= 1'b0;
    end else begin
      if (cfg_error) begin
        st_cfg_error <= 1'b1;
      end
      if (out_overrun) begin
        st_overrun <= 1'b1;
      end
      if (blk_done && state != Idle) begin
        st_block_drop <= 1'b1;
      end
    end
  end

  assign st_fifo_overflow = fifo_overflow;

endmodule
