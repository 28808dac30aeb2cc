// Pass sequencer

module apec_sequencer
  import apec_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  input  logic                              tx_tvalid,
  input  logic                              tx_tuser,
  output logic                              tx_tready,
  input  logic                              sample_accept,
  input  logic [24*TX_PORTS-1:0]            sample_pair,

  input  logic                              zeroing,
  input  logic [7:0]                        zero_address,
  output logic                              access_read,
  output logic                              access_write,
  output logic [7:0]                        access_address,
  input  logic [24*TX_PORTS-1:0]            read_pair,

  input  logic                              fifo_not_empty,
  input  logic                              fifo_full,
  input  logic [SAMPLE_WIDTH*RX_PORTS:0]    fifo_entry,
  input  logic                              fifo_hold,
  input  logic                              fifo_overrun,
  output logic                              fifo_pop,

  input  logic [MU_WIDTH-1:0]               step_code,
  input  logic [DELTA_WIDTH-1:0]            delta,
  input  logic                              adapt_enable,
  input  logic                              clear_pending,
  output logic                              clear_consume,

  input  logic                              out_free,
  output logic                              flag_valid,
  output logic                              flag,

  output logic                              reach_valid,
  output logic [1:0]                        reach_index,
  output logic [24*TX_PORTS-1:0]            reach_data,
  input  logic                              lags_ready,
  output logic                              solver_start,
  output logic [DELTA_WIDTH-1:0]            job_delta,
  output logic [MU_WIDTH-1:0]               config_step_size,
  output logic                              config_update,
  output logic                              config_clear,
  output logic                              block_end,

  output logic [2:0]                        launch_slot,
  output logic [5:0]                        launch_word,
  output logic [24*TX_PORTS-1:0]            launch_data,
  output logic                              launch_desired_valid,
  output logic [SAMPLE_WIDTH*RX_PORTS-1:0]  desired
);

  localparam int LAST_POSITION = REACH_SLOTS + FILTER_SLOTS - 1;
  localparam int FIRST_WRITE = LAST_POSITION + 1;
  localparam int POSITION_WIDTH = $clog2(PASS_SLOTS);
  localparam int STAGES = 3;

  logic [POSITION_WIDTH-1:0]  position;
  logic [7:0]                 sample_index;
  logic [7:0]                 tap_index;
  logic                       advance;
  logic [2:0]                 issue_slot;
  logic [5:0]                 issue_word;
  logic [2:0]                 window_index;
  logic                       head_active;
  logic                       window_running;
  logic                       job_seen;

  logic [2:0]                 stage_slot [STAGES];
  logic [5:0]                 stage_word [STAGES];

  logic                       sample_handshake;
  logic                       ready_window;
  logic                       rx_active;
  logic                       rx_pairing;
  logic                       sample_pop;
  logic                       flush_start;
  logic [$clog2(FIFO_DEPTH):0] flush_remaining;
  logic                       flushing;
  logic                       restart;

  logic                       flag_block_end;
  logic                       block_flagged;
  logic                       job_decide;
  logic                       skip_next;
  logic                       solver_wait;

  initial begin
    assert (FILTER_SLOTS * FILTER_LANES == TAPS)
      else $error("the pass needs %0d filter slots", TAPS / FILTER_LANES);
  end

  assign block_end = (sample_index[2:0] == 3'(BLOCK_SAMPLES - 1));
  assign tap_index = 8'(FILTER_LANES) * (8'(LAST_POSITION) - 8'(position));

  // open the update window at the fourth pass after the first job
  assign window_index = sample_index[2:0] - 3'd3;
  assign head_active = job_seen & (window_running | (window_index == 3'd0));

  // choose the slot for this cycle
  always_comb begin
    issue_slot = SLOT_IDLE;
    issue_word = '0;
    access_read = 1'b0;
    access_write = 1'b0;
    access_address = sample_index;
    advance = 1'b0;
    if (zeroing) begin
      if (zero_address < 8'(TAP_WORDS)) begin
        issue_slot = SLOT_ZERO;
        issue_word = zero_address[5:0];
      end
    end else if (position == '0) begin
      issue_slot = SLOT_HEAD;
      if (head_active) begin
        issue_word[HEAD_SWAP_BIT] = (window_index == 3'd0);
        issue_word[HEAD_ACTIVE_BIT] = 1'b1;
        issue_word[2:0] = window_index;
      end
      access_read = 1'b1;
      access_address = sample_index - 8'd128;
      advance = 1'b1;
    end else if (position < POSITION_WIDTH'(REACH_SLOTS)) begin
      issue_slot = SLOT_REACH;
      issue_word = 6'(position);
      access_read = 1'b1;
      access_address = sample_index - 8'd128 - {position[6:0], 1'b0};
      advance = 1'b1;
    end else if (position < POSITION_WIDTH'(LAST_POSITION)) begin
      issue_slot = SLOT_FILTER;
      issue_word = tap_index[6:1];
      access_read = 1'b1;
      access_address = sample_index - tap_index;
      advance = 1'b1;
    end else if (position == POSITION_WIDTH'(LAST_POSITION)) begin
      if (sample_accept) begin
        issue_slot = block_end ? SLOT_LAST_END : SLOT_LAST;
        advance = 1'b1;
      end
    end else begin
      issue_slot = SLOT_WRITE;
      issue_word = 6'(position - POSITION_WIDTH'(FIRST_WRITE));
      access_write = (position == POSITION_WIDTH'(FIRST_WRITE));
      advance = 1'b1;
    end
  end

  // step through the pass and count samples
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      sample_index <= '0;
      window_running <= 1'b0;
    end else if (advance) begin
      if (position == POSITION_WIDTH'(PASS_SLOTS - 1)) begin
        position <= '0;
        sample_index <= sample_index + 8'd1;
      end else begin
        position <= position + POSITION_WIDTH'(1);
      end
      if (position == '0) begin
        window_running <= head_active;
      end
    end
  end

  // delay the slot to meet the history read data
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_slot[s] <= SLOT_IDLE;
        stage_word[s] <= '0;
      end
    end else begin
      stage_slot[0] <= issue_slot;
      stage_word[0] <= issue_word;
      for (int s = 1; s < STAGES; s++) begin
        stage_slot[s] <= stage_slot[s-1];
        stage_word[s] <= stage_word[s-1];
      end
    end
  end

  // select the bus data for the launch registers
  assign launch_slot = stage_slot[STAGES-1];
  assign launch_word = stage_word[STAGES-1];
  assign launch_desired_valid = (launch_slot == SLOT_LAST) | (launch_slot == SLOT_LAST_END);

  always_comb begin
    case (launch_slot)
      SLOT_HEAD, SLOT_REACH, SLOT_FILTER: launch_data = read_pair;
      SLOT_LAST, SLOT_LAST_END: launch_data = sample_pair;
      default: launch_data = '0;
    endcase
  end

  // feed the reach pairs to the Gram recursion
  assign reach_valid = (launch_slot == SLOT_HEAD) | (launch_slot == SLOT_REACH);
  assign reach_index = (launch_slot == SLOT_HEAD) ? 2'd0 : launch_word[1:0];
  assign reach_data = read_pair;

  // Raise tx_tready one cycle ahead of the wait position, because the sequencer acts on the
  // registered accept. A pass then takes exactly PASS_SLOTS cycles when both streams keep up.
  assign sample_handshake = tx_tvalid & tx_tready & ~tx_tuser;
  assign ready_window = (position == POSITION_WIDTH'(LAST_POSITION - 2))
                      | ((position == POSITION_WIDTH'(LAST_POSITION - 1)) & ~sample_handshake)
                      | ((position == POSITION_WIDTH'(LAST_POSITION)) & ~sample_accept & ~sample_handshake);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_tready <= 1'b0;
    end else begin
      tx_tready <= ready_window & (~rx_pairing | fifo_not_empty) & out_free
                 & ~flush_start & ~flushing & ~zeroing;
    end
  end

  // track the receive stream
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
    end else begin
      rx_active <= ~fifo_hold & ~fifo_overrun & (rx_active | fifo_not_empty);
    end
  end

  // pair with the FIFO only while it is neither held nor in overrun
  assign rx_pairing = rx_active & ~fifo_hold & ~fifo_overrun;
  assign sample_pop = sample_handshake & rx_pairing;
  assign fifo_pop = sample_pop | flushing | fifo_overrun;

  // flush a full FIFO while no transmit sample is offered
  assign flush_start = tx_tready & ~tx_tvalid & rx_pairing & fifo_full & ~flushing;
  assign flushing = (flush_remaining != '0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_remaining <= '0;
      restart <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_remaining <= ($clog2(FIFO_DEPTH) + 1)'(FIFO_DEPTH);
      end else if (flushing) begin
        flush_remaining <= flush_remaining - 1'b1;
      end
      if (fifo_hold) begin
        restart <= 1'b0;
      end else if (flush_start | fifo_overrun) begin
        restart <= 1'b1;
      end else if (sample_pop) begin
        restart <= 1'b0;
      end
    end
  end

  // take the paired receive sample and its flag
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      desired <= '0;
      flag <= 1'b0;
      flag_valid <= 1'b0;
      flag_block_end <= 1'b0;
    end else begin
      flag_valid <= sample_handshake;
      if (sample_handshake) begin
        desired <= sample_pop ? fifo_entry[SAMPLE_WIDTH*RX_PORTS-1:0] : '0;
        flag <= ~sample_pop | fifo_entry[SAMPLE_WIDTH*RX_PORTS] | restart;
        flag_block_end <= block_end;
      end
    end
  end

  // decide the job mode at the end of each block
  assign job_decide = flag_valid & flag_block_end;
  assign clear_consume = job_decide & clear_pending;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_flagged <= 1'b0;
      skip_next <= 1'b0;
      job_seen <= 1'b0;
      job_delta <= DELTA_RESET;
      config_step_size <= STEP_RESET;
      config_update <= 1'b0;
      config_clear <= 1'b0;
    end else if (job_decide) begin
      block_flagged <= 1'b0;
      job_seen <= 1'b1;
      job_delta <= delta;
      config_step_size <= step_code;
      if (clear_pending) begin
        config_update <= 1'b0;
        config_clear <= 1'b1;
        skip_next <= 1'b1;
      end else begin
        config_update <= ~skip_next & ~block_flagged & ~flag & adapt_enable;
        config_clear <= 1'b0;
        skip_next <= 1'b0;
      end
    end else if (flag_valid) begin
      block_flagged <= block_flagged | flag;
    end
  end

  // start the solver once the lags of the last sample of the block are final
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_wait <= 1'b0;
      solver_start <= 1'b0;
    end else begin
      solver_start <= solver_wait & lags_ready;
      if (job_decide) begin
        solver_wait <= 1'b1;
      end else if (lags_ready) begin
        solver_wait <= 1'b0;
      end
    end
  end

endmodule
