// Echo canceller partition

module apec_channel
  import apec_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic [TX_PORTS*2*SAMPLE_WIDTH-1:0]   regressor_data,
  input  logic [5:0]                           regressor_word,
  input  logic [2:0]                           regressor_slot,
  input  logic [SAMPLE_WIDTH-1:0]              desired_sample,
  input  logic                                 desired_valid,
  input  logic [SOLVER_WIDTH-1:0]              solver_data,
  input  logic [3:0]                           solver_index,
  input  logic                                 solver_valid,
  input  logic [MU_WIDTH-1:0]                  config_step_size,
  input  logic                                 config_update,
  input  logic                                 config_clear,
  output logic [RESIDUAL_WIDTH-1:0]            residual_sample,
  output logic                                 residual_valid,
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [CHANNEL_SCAN_CHAINS-1:0]       scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0]       scan_out
);

  localparam int PAIR_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int LANE_SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + $clog2(FILTER_SLOTS);

  // Check the pass geometry
  if (FILTER_SLOTS * FILTER_LANES != TAPS) begin : g_slot_check
    $error("FILTER_SLOTS * FILTER_LANES must equal TAPS");
  end

  if (FILTER_LANES != 1 && FILTER_LANES != 2) begin : g_lane_check
    $error("FILTER_LANES must be 1 or 2");
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Boundary registers
  logic [2:0]                       slot;
  logic [5:0]                       word;
  logic [TX_PORTS*PAIR_WIDTH-1:0]   data;
  logic [SAMPLE_WIDTH-1:0]          desired;
  logic                             desired_strobe;
  logic [SOLVER_WIDTH-1:0]          solver_word;
  logic [3:0]                       solver_address;
  logic                             solver_strobe;
  logic [MU_WIDTH-1:0]              step_size;
  logic                             update_mode;
  logic                             clear_mode;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot <= SLOT_IDLE;
      desired_strobe <= 1'b0;
      solver_strobe <= 1'b0;
    end else begin
      slot <= regressor_slot;
      desired_strobe <= desired_valid;
      solver_strobe <= solver_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    word <= regressor_word;
    data <= regressor_data;
    desired <= desired_sample;
    solver_word <= solver_data;
    solver_address <= solver_index;
    step_size <= config_step_size;
    update_mode <= config_update;
    clear_mode <= config_clear;
  end

  // Error history and step vector
  logic [3:0][Q_WIDTH-1:0]   step_vector;
  logic                      update_active;
  logic                      clear_active;
  logic [RESIDUAL_WIDTH-1:0] residual;
  logic                      residual_strobe;
  logic                      residual_end;

  apec_error_history u_error_history (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .residual_sample  (residual),
    .residual_valid   (residual_strobe),
    .residual_end     (residual_end),
    .solver_data      (solver_word),
    .solver_index     (solver_address),
    .solver_valid     (solver_strobe),
    .config_step_size (step_size),
    .config_update    (update_mode),
    .config_clear     (clear_mode),
    .swap             ((slot == SLOT_HEAD) && word[HEAD_SWAP_BIT]),
    .step_vector      (step_vector),
    .update_active    (update_active),
    .clear_active     (clear_active)
  );

  // Tap slices, one per transmit port
  logic [TX_PORTS-1:0][FILTER_LANES-1:0][LANE_SUM_WIDTH-1:0] lane_sum;

  for (genvar port = 0; port < TX_PORTS; port++) begin : g_slice
    apec_tap_slice u_slice (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .slot_in       (slot),
      .word_in       (word),
      .pair_in       (data[port*PAIR_WIDTH +: PAIR_WIDTH]),
      .step_vector   (step_vector),
      .update_active (update_active),
      .clear_active  (clear_active),
      .lane_sum      (lane_sum[port])
    );
  end

  // Combine into the residual
  apec_combine u_combine (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .lane_sum        (lane_sum),
    .desired_sample  (desired),
    .desired_valid   (desired_strobe),
    .block_end       (slot == SLOT_LAST_END),
    .residual_sample (residual),
    .residual_valid  (residual_strobe),
    .residual_end    (residual_end)
  );

  assign residual_sample = residual;
  assign residual_valid = residual_strobe;

endmodule
