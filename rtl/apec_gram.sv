// Gram recursion

module apec_gram
  import apec_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  reach_valid,
  input  logic [1:0]                            reach_index,
  input  logic [2*TX_PORTS*SAMPLE_WIDTH-1:0]    reach_data,
  input  logic                                  sample_valid,
  input  logic [TX_PORTS*SAMPLE_WIDTH-1:0]      sample_data,
  output logic [3:0][LAG_WIDTH-1:0]             lag0,
  output logic [2:0][LAG_WIDTH-1:0]             lag1,
  output logic [1:0][LAG_WIDTH-1:0]             lag2,
  output logic [LAG_WIDTH-1:0]                  lag3,
  output logic                                  lags_ready
);

  localparam int WORD = TX_PORTS * SAMPLE_WIDTH;
  localparam int PAIR = 2 * WORD;
  localparam int PRODUCT_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int CHANGE_WIDTH = PRODUCT_WIDTH + 4;
  localparam int LAGS = 4;

  typedef enum logic [2:0] {
    STATE_IDLE = 3'd0,
    STATE_OLD = 3'd1,
    STATE_HOLD = 3'd2,
    STATE_NEW = 3'd3,
    STATE_FINISH = 3'd4
  } state_t;

  // reach pairs of the pass
  logic [1:0] pair_clk;
  logic [1:0][PAIR-1:0] pair;

  for (genvar i = 0; i < 2; i++) begin : g_pair
    apec_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (reach_valid && reach_index == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (pair_clk[i])
    );

    logic [PAIR-1:0] pair_value;

    always_ff @(posedge pair_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        pair_value <= '0;
      end else begin
        pair_value <= reach_data;
      end
    end

    assign pair[i] = pair_value;
  end

  // accepted sample
  logic sample_clk;
  logic [WORD-1:0] sample_new;

  // Open the gate in reset, so that the reset flops behind it see a clock edge in a simulation that starts in reset.
  apec_clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (sample_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_new <= '0;
    end else begin
      sample_new <= sample_data;
    end
  end

  // sort the reach pairs by age
  logic [LAGS-1:0][WORD-1:0] old_age;
  logic [LAGS-1:0][WORD-1:0] new_age;
  logic [2:0][WORD-1:0] sample_history;

  for (genvar p = 0; p < TX_PORTS; p++) begin : g_port
    for (genvar i = 0; i < 2; i++) begin : g_half
      assign old_age[2*i][SAMPLE_WIDTH*p +: SAMPLE_WIDTH] = pair[i][2*SAMPLE_WIDTH*p +: SAMPLE_WIDTH];
      assign old_age[2*i+1][SAMPLE_WIDTH*p +: SAMPLE_WIDTH] =
          pair[i][2*SAMPLE_WIDTH*p+SAMPLE_WIDTH +: SAMPLE_WIDTH];
    end
  end

  assign new_age = {sample_history, sample_new};

  // sequence the products
  state_t state;
  logic [1:0] term_lag;
  logic [1:0] term_port;
  logic old_pending;
  logic sample_pending;
  logic last_term;
  logic issue;
  logic commit;

  logic issue_valid;
  logic issue_subtract;
  logic [1:0] issue_lag;
  logic signed [SAMPLE_WIDTH-1:0] factor_a;
  logic signed [SAMPLE_WIDTH-1:0] factor_b;

  logic product_valid;
  logic product_subtract;
  logic [1:0] product_lag;
  logic signed [PRODUCT_WIDTH-1:0] product;

  assign last_term = term_lag == 2'd3 && term_port == 2'(TX_PORTS - 1);
  assign issue = state == STATE_OLD || state == STATE_NEW;
  assign commit = state == STATE_FINISH && !issue_valid && !product_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      term_lag <= '0;
      term_port <= '0;
      old_pending <= 1'b0;
      sample_pending <= 1'b0;
    end else begin
      // note the arrival of pair 1 and of the sample
      if (reach_valid && reach_index == 2'd1) begin
        old_pending <= 1'b1;
      end else if (state == STATE_IDLE) begin
        old_pending <= 1'b0;
      end
      if (state == STATE_HOLD) begin
        sample_pending <= 1'b0;
      end else if (sample_valid) begin
        sample_pending <= 1'b1;
      end

      // step through lags and ports
      if (issue) begin
        if (term_port == 2'(TX_PORTS - 1)) begin
          term_port <= '0;
          term_lag <= term_lag + 2'd1;
        end else begin
          term_port <= term_port + 2'd1;
        end
      end

      case (state)
        STATE_IDLE: begin
          if (old_pending) begin
            state <= STATE_OLD;
          end
        end
        STATE_OLD: begin
          if (last_term) begin
            state <= STATE_HOLD;
          end
        end
        STATE_HOLD: begin
          if (sample_pending || sample_valid) begin
            state <= STATE_NEW;
          end
        end
        STATE_NEW: begin
          if (last_term) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          if (commit) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // multiply and accumulate
  logic [LAGS-1:0][CHANGE_WIDTH-1:0] change;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_subtract <= 1'b0;
      issue_lag <= '0;
      factor_a <= '0;
      factor_b <= '0;
      product_valid <= 1'b0;
      product_subtract <= 1'b0;
      product_lag <= '0;
      product <= '0;
      change <= '0;
    end else begin
      issue_valid <= issue;
      issue_subtract <= state == STATE_OLD;
      issue_lag <= term_lag;
      if (state == STATE_OLD) begin
        factor_a <= old_age[0][SAMPLE_WIDTH*term_port +: SAMPLE_WIDTH];
        factor_b <= old_age[term_lag][SAMPLE_WIDTH*term_port +: SAMPLE_WIDTH];
      end else begin
        factor_a <= new_age[0][SAMPLE_WIDTH*term_port +: SAMPLE_WIDTH];
        factor_b <= new_age[term_lag][SAMPLE_WIDTH*term_port +: SAMPLE_WIDTH];
      end

      product_valid <= issue_valid;
      product_subtract <= issue_subtract;
      product_lag <= issue_lag;
      product <= factor_a * factor_b;

      if (commit) begin
        change <= '0;
      end else if (product_valid) begin
        if (product_subtract) begin
          change[product_lag] <= change[product_lag] - CHANGE_WIDTH'(product);
        end else begin
          change[product_lag] <= change[product_lag] + CHANGE_WIDTH'(product);
        end
      end
    end
  end

  // commit the lags and shift the histories
  logic lag_clk;

  apec_clock_gate u_lag_gate (
    .clk       (core_clk),
    .enable    (commit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag0 <= '0;
      lag1 <= '0;
      lag2 <= '0;
      lag3 <= '0;
      sample_history <= '0;
    end else begin
      lag0 <= {lag0[2:0], lag0[0] + LAG_WIDTH'($signed(change[0]))};
      lag1 <= {lag1[1:0], lag1[0] + LAG_WIDTH'($signed(change[1]))};
      lag2 <= {lag2[0], lag2[0] + LAG_WIDTH'($signed(change[2]))};
      lag3 <= lag3 + LAG_WIDTH'($signed(change[3]));
      sample_history <= {sample_history[1:0], sample_new};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lags_ready <= 1'b0;
    end else begin
      lags_ready <= commit;
    end
  end

endmodule
