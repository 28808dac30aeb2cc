// Transmit input and configuration decoder

module apec_stream_input
  import apec_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [SAMPLE_WIDTH*TX_PORTS-1:0] tx_tdata,
  input  logic                            tx_tuser,
  input  logic                            tx_tlast,
  input  logic                            tx_tvalid,
  input  logic                            tx_tready,

  output logic                            sample_accept,
  output logic [SAMPLE_WIDTH*TX_PORTS-1:0] sample,
  output logic [24*TX_PORTS-1:0]          sample_pair,

  output logic [MU_WIDTH-1:0]             step_code,
  output logic [DELTA_WIDTH-1:0]          delta,
  output logic                            adapt_enable,
  output logic                            clear_pending,
  input  logic                            clear_consume
);

  logic                              sample_load;
  logic                              config_load;
  logic                              sample_enable;
  logic                              config_enable;
  logic                              staging_enable;
  logic                              live_enable;
  logic                              sample_clk;
  logic                              config_clk;
  logic [SAMPLE_WIDTH*TX_PORTS-1:0]  previous_sample;

  logic                              config_valid;
  logic [3:0]                        config_address;
  logic [31:0]                       config_value;
  logic                              config_last;

  logic                              staging_clk;
  logic                              live_clk;
  logic                              commit;
  logic [MU_WIDTH-1:0]               staged_step;
  logic [DELTA_WIDTH-1:0]            staged_delta;
  logic                              staged_adapt;
  logic                              staged_clear;
  logic [MU_WIDTH-1:0]               next_step;
  logic [DELTA_WIDTH-1:0]            next_delta;
  logic                              next_adapt;
  logic                              next_clear;

  assign sample_load = tx_tvalid & tx_tready & ~tx_tuser;
  assign config_load = tx_tvalid & tx_tready & tx_tuser;

  // Keep every gate open during reset so that the reset value is also clocked in. A simulation that
  // starts with the reset already low has no reset edge, and would leave these flops at random values.
  assign sample_enable = sample_load | ~rst_n;
  assign config_enable = config_load | ~rst_n;
  assign staging_enable = config_valid | ~rst_n;
  assign live_enable = commit | ~rst_n;

  // hold the last two transmit samples
  apec_clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      previous_sample <= '0;
    end else begin
      sample <= tx_tdata;
      previous_sample <= sample;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_accept <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      sample_accept <= sample_load;
      config_valid <= config_load;
    end
  end

  // pair each port as {x(n-1), x(n)}
  for (genvar p = 0; p < TX_PORTS; p++) begin : g_pair
    assign sample_pair[24*p+:24] = {previous_sample[SAMPLE_WIDTH*p+:SAMPLE_WIDTH],
                                    sample[SAMPLE_WIDTH*p+:SAMPLE_WIDTH]};
  end

  // register the configuration word
  apec_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_address <= '0;
      config_value <= '0;
      config_last <= 1'b0;
    end else begin
      config_address <= tx_tdata[35:32];
      config_value <= tx_tdata[31:0];
      config_last <= tx_tlast;
    end
  end

  // decode the word into the staged values
  always_comb begin
    next_step = staged_step;
    next_delta = staged_delta;
    next_adapt = staged_adapt;
    next_clear = staged_clear;
    case (config_address)
      CONFIG_STEP: begin
        if (config_value[MU_WIDTH-1:0] > MU_WIDTH'(MU_MAX)) begin
          next_step = MU_WIDTH'(MU_MAX);
        end else begin
          next_step = config_value[MU_WIDTH-1:0];
        end
      end
      CONFIG_DELTA: begin
        if (config_value < DELTA_WIDTH'(DELTA_MIN)) begin
          next_delta = DELTA_WIDTH'(DELTA_MIN);
        end else begin
          next_delta = config_value;
        end
      end
      CONFIG_ENABLE: begin
        next_adapt = config_value[0];
      end
      CONFIG_CLEAR: begin
        next_clear = staged_clear | config_value[0];
      end
      default: begin
      end
    endcase
  end

  assign commit = config_valid & config_last;

  // stage every word and commit the packet on its last word
  apec_clock_gate u_staging_gate (
    .clk       (core_clk),
    .enable    (staging_enable),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_step <= STEP_RESET;
      staged_delta <= DELTA_RESET;
      staged_adapt <= 1'b1;
      staged_clear <= 1'b0;
    end else begin
      staged_step <= next_step;
      staged_delta <= next_delta;
      staged_adapt <= next_adapt;
      staged_clear <= next_clear & ~config_last;
    end
  end

  apec_clock_gate u_live_gate (
    .clk       (core_clk),
    .enable    (live_enable),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_code <= STEP_RESET;
      delta <= DELTA_RESET;
      adapt_enable <= 1'b1;
    end else begin
      step_code <= next_step;
      delta <= next_delta;
      adapt_enable <= next_adapt;
    end
  end

  // Let a new clear win over the consume of an older one, so a clear committed in that cycle is never lost.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (commit & next_clear) begin
      clear_pending <= 1'b1;
    end else if (clear_consume) begin
      clear_pending <= 1'b0;
    end
  end

endmodule
