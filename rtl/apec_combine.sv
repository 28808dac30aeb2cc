// Residual combine

module apec_combine
  import apec_pkg::*;
#(
  localparam int LANE_SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + $clog2(FILTER_SLOTS)
) (
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic [TX_PORTS-1:0][FILTER_LANES-1:0][LANE_SUM_WIDTH-1:0] lane_sum,
  input  logic [SAMPLE_WIDTH-1:0]                                   desired_sample,
  input  logic                                                      desired_valid,
  input  logic                                                      block_end,
  output logic [RESIDUAL_WIDTH-1:0]                                 residual_sample,
  output logic                                                      residual_valid,
  output logic                                                      residual_end
);

  localparam int SLICE_SUM_WIDTH = LANE_SUM_WIDTH + $clog2(FILTER_LANES);
  localparam int SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + $clog2(TAPS * TX_PORTS);
  localparam int ESTIMATE_WIDTH = SUM_WIDTH - RESIDUAL_SHIFT;
  localparam int DIFFERENCE_WIDTH = ESTIMATE_WIDTH + 1;

  // The lane sums are complete seven cycles after the final slot reaches the
  // boundary register: slice register, SRAM command, SRAM output, read
  // capture, coefficient, product and accumulate.
  localparam int SUM_DELAY = 7;

  // Hold the desired sample of the pass
  logic signed [SAMPLE_WIDTH-1:0] desired;

  always_ff @(posedge clk) begin
    if (desired_valid) begin
      desired <= desired_sample;
    end
  end

  // Track the final slot down the pipeline
  logic [SUM_DELAY-1:0] done_delay;
  logic [SUM_DELAY-1:0] end_delay;
  logic                 slice_valid;
  logic                 slice_end;
  logic                 total_valid;
  logic                 total_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
      slice_valid <= 1'b0;
      total_valid <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      done_delay <= {done_delay[SUM_DELAY-2:0], desired_valid};
      slice_valid <= done_delay[SUM_DELAY-1];
      total_valid <= slice_valid;
      residual_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    end_delay <= {end_delay[SUM_DELAY-2:0], block_end};
    slice_end <= end_delay[SUM_DELAY-1];
    total_end <= slice_end;
    residual_end <= total_end;
  end

  // Add the lanes of each slice
  logic signed [SLICE_SUM_WIDTH-1:0] slice_sum [TX_PORTS];

  for (genvar port = 0; port < TX_PORTS; port++) begin : g_slice
    logic signed [SLICE_SUM_WIDTH-1:0] sum;

    always_comb begin
      sum = '0;
      for (int lane = 0; lane < FILTER_LANES; lane++) begin
        sum = sum + SLICE_SUM_WIDTH'($signed(lane_sum[port][lane]));
      end
    end

    always_ff @(posedge clk) begin
      if (done_delay[SUM_DELAY-1]) begin
        slice_sum[port] <= sum;
      end
    end
  end

  // Add the slices and drop the fraction
  logic signed [SUM_WIDTH-1:0]      total;
  logic signed [ESTIMATE_WIDTH-1:0] estimate;

  always_comb begin
    total = '0;
    for (int port = 0; port < TX_PORTS; port++) begin
      total = total + SUM_WIDTH'(slice_sum[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      estimate <= total[SUM_WIDTH-1:RESIDUAL_SHIFT];
    end
  end

  // Subtract the estimate and saturate
  logic signed [DIFFERENCE_WIDTH-1:0] difference;

  assign difference = (DIFFERENCE_WIDTH'(desired) <<< 4) - DIFFERENCE_WIDTH'(estimate);

  logic [DIFFERENCE_WIDTH-RESIDUAL_WIDTH:0] upper;

  assign upper = difference[DIFFERENCE_WIDTH-1:RESIDUAL_WIDTH-1];

  always_ff @(posedge clk) begin
    if (total_valid) begin
      if ((&upper) || !(|upper)) begin
        residual_sample <= difference[RESIDUAL_WIDTH-1:0];
      end else begin
        residual_sample <= {upper[DIFFERENCE_WIDTH-RESIDUAL_WIDTH], {(RESIDUAL_WIDTH - 1){!upper[DIFFERENCE_WIDTH-RESIDUAL_WIDTH]}}};
      end
    end
  end

endmodule
