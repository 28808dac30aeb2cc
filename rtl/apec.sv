// Echo canceller top level

module apec
  import apec_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                adc_clk,
  input  logic                                adc_rst_n,

  input  logic [SAMPLE_WIDTH*TX_PORTS-1:0]    tx_tdata,
  input  logic                                tx_tuser,
  input  logic                                tx_tlast,
  input  logic                                tx_tvalid,
  output logic                                tx_tready,

  input  logic [SAMPLE_WIDTH*RX_PORTS-1:0]    rx_tdata,
  input  logic                                rx_tvalid,
  output logic                                rx_tready,

  output logic [RESIDUAL_WIDTH*RX_PORTS-1:0]  res_tdata,
  output logic                                res_tuser,
  output logic                                res_tvalid,
  input  logic                                res_tready,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  localparam int PAIR_WIDTH = 24 * TX_PORTS;
  localparam int SPINE_SCAN_FIRST = RX_PORTS * CHANNEL_SCAN_CHAINS;

  logic                                 core_rst_sync_n;
  logic                                 fifo_write_rst_n;
  logic                                 fifo_rst_n;

  logic                                 sample_accept;
  logic [SAMPLE_WIDTH*TX_PORTS-1:0]     sample;
  logic [PAIR_WIDTH-1:0]                sample_pair;
  logic [MU_WIDTH-1:0]                  step_code;
  logic [DELTA_WIDTH-1:0]               delta;
  logic                                 adapt_enable;
  logic                                 clear_pending;
  logic                                 clear_consume;

  logic                                 fifo_pop;
  logic [SAMPLE_WIDTH*RX_PORTS:0]       fifo_entry;
  logic                                 fifo_not_empty;
  logic                                 fifo_full;
  logic                                 fifo_hold;
  logic                                 fifo_overrun;

  logic                                 access_read;
  logic                                 access_write;
  logic [7:0]                           access_address;
  logic [PAIR_WIDTH-1:0]                read_pair;
  logic                                 zeroing;
  logic [7:0]                           zero_address;

  logic                                 out_free;
  logic                                 flag_valid;
  logic                                 flag;
  logic                                 reach_valid;
  logic [1:0]                           reach_index;
  logic [PAIR_WIDTH-1:0]                reach_data;
  logic                                 block_end;

  logic [3:0][LAG_WIDTH-1:0]            lag0;
  logic [2:0][LAG_WIDTH-1:0]            lag1;
  logic [1:0][LAG_WIDTH-1:0]            lag2;
  logic [LAG_WIDTH-1:0]                 lag3;
  logic                                 lags_ready;
  logic                                 solver_start;
  logic [DELTA_WIDTH-1:0]               job_delta;
  logic                                 solver_busy;
  logic [SOLVER_WIDTH-1:0]              solver_data;
  logic [3:0]                           solver_index;
  logic                                 solver_valid;

  logic [MU_WIDTH-1:0]                  config_step_size;
  logic                                 config_update;
  logic                                 config_clear;

  logic [2:0]                           launch_slot;
  logic [5:0]                           launch_word;
  logic [PAIR_WIDTH-1:0]                launch_data;
  logic                                 launch_desired_valid;
  logic [SAMPLE_WIDTH*RX_PORTS-1:0]     desired;

  logic [2:0]                           left_regressor_slot;
  logic [5:0]                           left_regressor_word;
  logic [PAIR_WIDTH-1:0]                left_regressor_data;
  logic                                 left_desired_valid;
  logic [2:0]                           right_regressor_slot;
  logic [5:0]                           right_regressor_word;
  logic [PAIR_WIDTH-1:0]                right_regressor_data;
  logic                                 right_desired_valid;
  logic [SAMPLE_WIDTH-1:0]              desired_sample [RX_PORTS];

  logic [SOLVER_WIDTH-1:0]              left_solver_data;
  logic [3:0]                           left_solver_index;
  logic                                 left_solver_valid;
  logic [SOLVER_WIDTH-1:0]              right_solver_data;
  logic [3:0]                           right_solver_index;
  logic                                 right_solver_valid;

  logic [RESIDUAL_WIDTH-1:0]            residual_sample [RX_PORTS];
  logic [RX_PORTS-1:0]                  residual_valid;
  logic [RESIDUAL_WIDTH*RX_PORTS-1:0]   residual;

  // synchronize the resets
  assign fifo_rst_n = core_rst_n & adc_rst_n;

  apec_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  apec_reset_sync u_fifo_write_reset_sync (
    .clk         (adc_clk),
    .async_rst_n (fifo_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fifo_write_rst_n)
  );

  // take the transmit and receive streams
  apec_stream_input u_stream_input (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .tx_tdata      (tx_tdata),
    .tx_tuser      (tx_tuser),
    .tx_tlast      (tx_tlast),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (tx_tready),
    .sample_accept (sample_accept),
    .sample        (sample),
    .sample_pair   (sample_pair),
    .step_code     (step_code),
    .delta         (delta),
    .adapt_enable  (adapt_enable),
    .clear_pending (clear_pending),
    .clear_consume (clear_consume)
  );

  apec_rx_fifo u_rx_fifo (
    .adc_clk           (adc_clk),
    .write_rst_n       (fifo_write_rst_n),
    .write_rst_async_n (fifo_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .rx_tdata          (rx_tdata),
    .rx_tvalid         (rx_tvalid),
    .rx_tready         (rx_tready),
    .core_clk          (core_clk),
    .read_rst_n        (core_rst_sync_n),
    .adc_rst_n         (adc_rst_n),
    .pop               (fifo_pop),
    .read_entry        (fifo_entry),
    .not_empty         (fifo_not_empty),
    .full              (fifo_full),
    .read_hold         (fifo_hold),
    .overrun_seen      (fifo_overrun)
  );

  // read the history in pass order
  apec_history u_history (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .access_read    (access_read),
    .access_write   (access_write),
    .access_address (access_address),
    .write_pair     (sample_pair),
    .read_pair      (read_pair),
    .zeroing        (zeroing),
    .zero_address   (zero_address)
  );

  apec_sequencer u_sequencer (
    .core_clk             (core_clk),
    .rst_n                (core_rst_sync_n),
    .tx_tvalid            (tx_tvalid),
    .tx_tuser             (tx_tuser),
    .tx_tready            (tx_tready),
    .sample_accept        (sample_accept),
    .sample_pair          (sample_pair),
    .zeroing              (zeroing),
    .zero_address         (zero_address),
    .access_read          (access_read),
    .access_write         (access_write),
    .access_address       (access_address),
    .read_pair            (read_pair),
    .fifo_not_empty       (fifo_not_empty),
    .fifo_full            (fifo_full),
    .fifo_entry           (fifo_entry),
    .fifo_hold            (fifo_hold),
    .fifo_overrun         (fifo_overrun),
    .fifo_pop             (fifo_pop),
    .step_code            (step_code),
    .delta                (delta),
    .adapt_enable         (adapt_enable),
    .clear_pending        (clear_pending),
    .clear_consume        (clear_consume),
    .out_free             (out_free),
    .flag_valid           (flag_valid),
    .flag                 (flag),
    .reach_valid          (reach_valid),
    .reach_index          (reach_index),
    .reach_data           (reach_data),
    .lags_ready           (lags_ready),
    .solver_start         (solver_start),
    .job_delta            (job_delta),
    .config_step_size     (config_step_size),
    .config_update        (config_update),
    .config_clear         (config_clear),
    .block_end            (block_end),
    .launch_slot          (launch_slot),
    .launch_word          (launch_word),
    .launch_data          (launch_data),
    .launch_desired_valid (launch_desired_valid),
    .desired              (desired)
  );

  // solve the projection once per block
  apec_gram u_gram (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .reach_valid  (reach_valid),
    .reach_index  (reach_index),
    .reach_data   (reach_data),
    .sample_valid (sample_accept),
    .sample_data  (sample),
    .lag0         (lag0),
    .lag1         (lag1),
    .lag2         (lag2),
    .lag3         (lag3),
    .lags_ready   (lags_ready)
  );

  apec_solver u_solver (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (solver_start),
    .lag0         (lag0),
    .lag1         (lag1),
    .lag2         (lag2),
    .lag3         (lag3),
    .delta        (job_delta),
    .busy         (solver_busy),
    .solver_data  (solver_data),
    .solver_index (solver_index),
    .solver_valid (solver_valid)
  );

  // Launch the partition buses from one register set per side. The two sets are identical, so
  // the top's synthesis set-up marks them keep, since opt_merge would otherwise merge them.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      left_regressor_slot <= SLOT_IDLE;
      left_regressor_word <= '0;
      left_regressor_data <= '0;
      left_desired_valid <= 1'b0;
      right_regressor_slot <= SLOT_IDLE;
      right_regressor_word <= '0;
      right_regressor_data <= '0;
      right_desired_valid <= 1'b0;
      left_solver_data <= '0;
      left_solver_index <= '0;
      left_solver_valid <= 1'b0;
      right_solver_data <= '0;
      right_solver_index <= '0;
      right_solver_valid <= 1'b0;
    end else begin
      left_regressor_slot <= launch_slot;
      left_regressor_word <= launch_word;
      left_regressor_data <= launch_data;
      left_desired_valid <= launch_desired_valid;
      right_regressor_slot <= launch_slot;
      right_regressor_word <= launch_word;
      right_regressor_data <= launch_data;
      right_desired_valid <= launch_desired_valid;
      left_solver_data <= solver_data;
      left_solver_index <= solver_index;
      left_solver_valid <= solver_valid;
      right_solver_data <= solver_data;
      right_solver_index <= solver_index;
      right_solver_valid <= solver_valid;
    end
  end

  // load each desired sample with its LAST slot
  for (genvar k = 0; k < RX_PORTS; k++) begin : g_desired
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        desired_sample[k] <= '0;
      end else if (launch_desired_valid) begin
        desired_sample[k] <= desired[SAMPLE_WIDTH*k+:SAMPLE_WIDTH];
      end
    end
  end

  // connect the partitions, left pair then right pair
  apec_channel u_channel0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .regressor_data   (left_regressor_data),
    .regressor_word   (left_regressor_word),
    .regressor_slot   (left_regressor_slot),
    .desired_sample   (desired_sample[0]),
    .desired_valid    (left_desired_valid),
    .solver_data      (left_solver_data),
    .solver_index     (left_solver_index),
    .solver_valid     (left_solver_valid),
    .config_step_size (config_step_size),
    .config_update    (config_update),
    .config_clear     (config_clear),
    .residual_sample  (residual_sample[0]),
    .residual_valid   (residual_valid[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  apec_channel u_channel1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .regressor_data   (left_regressor_data),
    .regressor_word   (left_regressor_word),
    .regressor_slot   (left_regressor_slot),
    .desired_sample   (desired_sample[1]),
    .desired_valid    (left_desired_valid),
    .solver_data      (left_solver_data),
    .solver_index     (left_solver_index),
    .solver_valid     (left_solver_valid),
    .config_step_size (config_step_size),
    .config_update    (config_update),
    .config_clear     (config_clear),
    .residual_sample  (residual_sample[1]),
    .residual_valid   (residual_valid[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  apec_channel u_channel2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .regressor_data   (right_regressor_data),
    .regressor_word   (right_regressor_word),
    .regressor_slot   (right_regressor_slot),
    .desired_sample   (desired_sample[2]),
    .desired_valid    (right_desired_valid),
    .solver_data      (right_solver_data),
    .solver_index     (right_solver_index),
    .solver_valid     (right_solver_valid),
    .config_step_size (config_step_size),
    .config_update    (config_update),
    .config_clear     (config_clear),
    .residual_sample  (residual_sample[2]),
    .residual_valid   (residual_valid[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  apec_channel u_channel3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .regressor_data   (right_regressor_data),
    .regressor_word   (right_regressor_word),
    .regressor_slot   (right_regressor_slot),
    .desired_sample   (desired_sample[3]),
    .desired_valid    (right_desired_valid),
    .solver_data      (right_solver_data),
    .solver_index     (right_solver_index),
    .solver_valid     (right_solver_valid),
    .config_step_size (config_step_size),
    .config_update    (config_update),
    .config_clear     (config_clear),
    .residual_sample  (residual_sample[3]),
    .residual_valid   (residual_valid[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Tie the spine chains off until scan insertion replaces them.
  assign scan_out[SCAN_CHAINS-1:SPINE_SCAN_FIRST] = '0;

  // collect the residuals
  for (genvar k = 0; k < RX_PORTS; k++) begin : g_residual
    assign residual[RESIDUAL_WIDTH*k+:RESIDUAL_WIDTH] = residual_sample[k];
  end

  apec_residual_output u_residual_output (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .flag_valid     (flag_valid),
    .flag           (flag),
    .out_free       (out_free),
    .residual       (residual),
    .residual_valid (residual_valid[0]),
    .res_tdata      (res_tdata),
    .res_tuser      (res_tuser),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready)
  );

  // check the solver deadline at the partition ports
  // The assertions also watch the raw reset, because flops that start at random values can look
  // like a failure before the synchronised reset has acted.
  logic       deadline_armed;
  logic [7:0] deadline_count;
  logic       job_accept;
  logic       result_sent;

  assign job_accept = tx_tvalid & tx_tready & ~tx_tuser & block_end;
  assign result_sent = left_solver_valid & (left_solver_index == 4'(SOLVER_WORDS - 1));

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      deadline_armed <= 1'b0;
      deadline_count <= '0;
    end else if (job_accept) begin
      deadline_armed <= 1'b1;
      deadline_count <= 8'd1;
    end else if (result_sent) begin
      deadline_armed <= 1'b0;
    end else if (deadline_armed && deadline_count != '1) begin
      deadline_count <= deadline_count + 8'd1;
    end
  end

  solver_deadline: assert property (@(posedge core_clk) disable iff (!(core_rst_n && core_rst_sync_n))
    !(deadline_armed && deadline_count >= 8'(SOLVER_DEADLINE - 1)))
    else $error("solver index %0d not driven within %0d cycles of x(n0)", SOLVER_WORDS - 1, SOLVER_DEADLINE - 1);

  residual_lockstep: assert property (@(posedge core_clk) disable iff (!(core_rst_n && core_rst_sync_n))
    residual_valid == '0 || residual_valid == '1)
    else $error("partition residuals out of step");

  solver_idle_at_start: assert property (@(posedge core_clk) disable iff (!(core_rst_n && core_rst_sync_n))
    !(solver_start && solver_busy))
    else $error("solver job started while the solver is busy");

endmodule
