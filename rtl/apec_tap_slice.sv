// Tap slice

module apec_tap_slice
  import apec_pkg::*;
#(
  localparam int PAIR_WIDTH = 2 * SAMPLE_WIDTH,
  localparam int LANE_SUM_WIDTH = SAMPLE_WIDTH + COEF_WIDTH + $clog2(FILTER_SLOTS)
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic [2:0]                                  slot_in,
  input  logic [5:0]                                  word_in,
  input  logic [PAIR_WIDTH-1:0]                       pair_in,
  input  logic [3:0][Q_WIDTH-1:0]                     step_vector,
  input  logic                                        update_active,
  input  logic                                        clear_active,
  output logic [FILTER_LANES-1:0][LANE_SUM_WIDTH-1:0] lane_sum
);

  localparam int WORD_WIDTH = 2 * TAP_WIDTH;
  localparam int FILTER_X_WIDTH = FILTER_LANES * SAMPLE_WIDTH;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int UPDATE_PRODUCT_WIDTH = SAMPLE_WIDTH + Q_WIDTH;
  localparam int UPDATE_SUM_WIDTH = UPDATE_PRODUCT_WIDTH + 2;
  localparam int INCREMENT_WIDTH = UPDATE_SUM_WIDTH - UPDATE_SHIFT;
  localparam int WINDOW_SAMPLES = 5;
  localparam int SAMPLE_HALF = SAMPLE_WIDTH / 2;

  // Slice input register, slot decoded
  logic [5:0]            word;
  logic [PAIR_WIDTH-1:0] pair;
  logic                  is_head;
  logic                  is_filter;
  logic                  is_write;
  logic                  is_zero;
  logic                  is_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_head <= 1'b0;
      is_filter <= 1'b0;
      is_write <= 1'b0;
      is_zero <= 1'b0;
      is_read <= 1'b0;
    end else begin
      is_head <= slot_in == SLOT_HEAD;
      is_filter <= slot_in == SLOT_FILTER;
      is_write <= slot_in == SLOT_WRITE;
      is_zero <= slot_in == SLOT_ZERO;
      is_read <= (slot_in == SLOT_FILTER) || (slot_in == SLOT_LAST) || (slot_in == SLOT_LAST_END);
    end
  end

  always_ff @(posedge clk) begin
    word <= word_in;
    pair <= pair_in;
  end

  // Odd tap of a word, now and in the next slot
  logic odd_now;
  logic odd_next;

  if (FILTER_LANES == 1) begin : g_parity
    // With one lane every word is sent twice, odd tap first.
    logic tap_odd;
    logic tap_odd_next;

    always_comb begin
      if (is_head) begin
        tap_odd_next = 1'b1;
      end else if (is_filter) begin
        tap_odd_next = !tap_odd;
      end else begin
        tap_odd_next = tap_odd;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_odd <= 1'b1;
      end else begin
        tap_odd <= tap_odd_next;
      end
    end

    assign odd_now = is_filter && tap_odd;
    assign odd_next = (slot_in == SLOT_FILTER) && tap_odd_next;
  end else begin : g_no_parity
    assign odd_now = 1'b0;
    assign odd_next = 1'b0;
  end

  // Window ages
  // A window that lies in the reach slots completes with its oldest sample,
  // because the reach slots arrive in ascending age. Any other window
  // completes with its youngest sample.
  function automatic logic [7:0] window_base_of(input logic [2:0] index, input logic [2:0] k);
    return {1'b0, index, 4'b0000} + 8'd18 - {5'b00000, k};
  endfunction

  function automatic logic [7:0] window_end_of(input logic [7:0] base);
    if (base[7]) begin
      return (base + 8'd4) & 8'hfe;
    end else if (FILTER_LANES == 1) begin
      return base;
    end else begin
      return base & 8'hfe;
    end
  endfunction

  // Pass state from the HEAD word
  // The base and end ages of the current and the next window are kept in registers. Their next
  // values are also formed apart, because the window compare for the next slot needs them.
  logic       pass_active;
  logic [2:0] pass_k;
  logic [2:0] window_index;
  logic [7:0] pass_base;
  logic [7:0] pass_end;
  logic [7:0] next_base;
  logic [7:0] head_base;
  logic       end_hit;
  logic       window_done;
  logic       pass_active_next;
  logic [2:0] pass_k_next;
  logic [2:0] window_index_next;
  logic [7:0] pass_base_next;
  logic [7:0] pass_end_next;
  logic [7:0] next_base_next;

  assign head_base = window_base_of(3'd7, word[2:0]);

  always_comb begin
    pass_active_next = pass_active;
    pass_k_next = pass_k;
    window_index_next = window_index;
    pass_base_next = pass_base;
    pass_end_next = pass_end;
    next_base_next = next_base;
    if (is_head) begin
      pass_active_next = word[HEAD_ACTIVE_BIT];
      pass_k_next = word[2:0];
      window_index_next = 3'd7;
      pass_base_next = head_base;
      pass_end_next = window_end_of(head_base);
      next_base_next = window_base_of(3'd6, word[2:0]);
    end else if (end_hit) begin
      window_index_next = window_index - 3'd1;
      pass_base_next = next_base;
      pass_end_next = window_end_of(next_base);
      next_base_next = window_base_of(window_index - 3'd2, pass_k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_k <= '0;
      window_index <= '0;
      pass_base <= window_base_of(3'd0, 3'd0);
      pass_end <= window_end_of(window_base_of(3'd0, 3'd0));
      next_base <= window_base_of(3'd7, 3'd0);
    end else begin
      pass_active <= pass_active_next;
      pass_k <= pass_k_next;
      window_index <= window_index_next;
      pass_base <= pass_base_next;
      pass_end <= pass_end_next;
      next_base <= next_base_next;
    end
  end

  // Compare the next pair with the window
  // The compare runs one slot ahead on the slice's inputs and the next pass state, so the window
  // mux and the MAC's clock gate start from flops. update_active is applied after the register,
  // because the swap at a HEAD slot changes it in the same cycle as is_head rises. It changes only
  // there, so the pass state can follow end_hit alone.
  logic                    head_next;
  logic                    reach_next;
  logic                    read_next;
  logic                    pair_next;
  logic                    position_next;
  logic [7:0]              read_age_next;
  logic [7:0]              reach_age_next;
  logic [7:0]              pair_age_next;
  logic [7:0]              offset_next;
  logic [WINDOW_SAMPLES:0] offset_hit;

  assign head_next = slot_in == SLOT_HEAD;
  assign reach_next = slot_in == SLOT_REACH;
  assign read_next = (slot_in == SLOT_FILTER) || (slot_in == SLOT_LAST) || (slot_in == SLOT_LAST_END);
  assign pair_next = read_next || head_next || reach_next;
  assign position_next = pair_next && (head_next ? word_in[HEAD_ACTIVE_BIT] : pass_active_next);
  assign read_age_next = {1'b0, word_in, odd_next};
  assign reach_age_next = {5'b10000, word_in[1:0], 1'b0};
  assign pair_age_next = read_next ? read_age_next : reach_age_next;

  // Offset of the next pair in the window
  // Both ages are subtracted before the slot decode picks one, to keep the decode off the
  // subtractors. The HEAD pair has age 128 against a window base of 130 - k, so its offset is
  // k - 2 and no window ends on it.
  logic [7:0] read_offset;
  logic [7:0] reach_offset;

  assign read_offset = read_age_next - pass_base_next;
  assign reach_offset = reach_age_next - pass_base_next;

  always_comb begin
    if (head_next) begin
      offset_next = 8'(word_in[2:0]) - 8'd2;
    end else if (read_next) begin
      offset_next = read_offset;
    end else begin
      offset_next = reach_offset;
    end
  end

  // Register the matches, entry o takes the younger sample on hit o and the older on hit o-1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_hit <= '0;
      end_hit <= 1'b0;
    end else begin
      for (int o = 0; o <= WINDOW_SAMPLES; o++) begin
        offset_hit[o] <= position_next && (offset_next == 8'(o - 1));
      end
      end_hit <= position_next && !head_next && (pair_age_next == pass_end_next);
    end
  end

  assign window_done = end_hit && update_active;

  // Collect the update window
  logic [SAMPLE_WIDTH-1:0] younger;
  logic [SAMPLE_WIDTH-1:0] older;
  logic [SAMPLE_WIDTH-1:0] window [WINDOW_SAMPLES];
  logic [SAMPLE_WIDTH-1:0] window_next [WINDOW_SAMPLES];

  assign younger = pair[SAMPLE_WIDTH-1:0];
  assign older = pair[PAIR_WIDTH-1:SAMPLE_WIDTH];

  always_comb begin
    for (int o = 0; o < WINDOW_SAMPLES; o++) begin
      if (update_active && offset_hit[o+1]) begin
        window_next[o] = younger;
      end else if (update_active && offset_hit[o]) begin
        window_next[o] = older;
      end else begin
        window_next[o] = window[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // Hand the window to the update MAC
  logic       mac_busy;
  logic [2:0] mac_step;
  logic       mac_request;
  logic       mac_free;
  logic       mac_load;

  assign mac_free = !mac_busy || (mac_step == 3'd7);
  assign mac_load = (window_done || mac_request) && mac_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_request <= 1'b0;
      mac_busy <= 1'b0;
      mac_step <= '0;
    end else begin
      mac_request <= (window_done || mac_request) && !mac_free;
      if (mac_load) begin
        mac_busy <= 1'b1;
        mac_step <= '0;
      end else if (mac_busy) begin
        mac_busy <= mac_step != 3'd7;
        mac_step <= mac_step + 3'd1;
      end
    end
  end

  // The next window starts arriving six slots after this one completes, and
  // a queued load waits at most one cycle, so window_next still holds it.
  logic                    mac_window_clk;
  logic [SAMPLE_WIDTH-1:0] mac_window [WINDOW_SAMPLES];

  apec_clock_gate u_mac_window_gate (
    .clk       (clk),
    .enable    (mac_load),
    .scan_en   (scan_en),
    .gated_clk (mac_window_clk)
  );

  always_ff @(posedge mac_window_clk) begin
    mac_window <= window_next;
  end

  // Select the MAC operands
  logic                           operand_valid;
  logic [2:0]                     operand_step;
  logic signed [SAMPLE_WIDTH-1:0] operand_x;
  logic signed [Q_WIDTH-1:0]      operand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_step <= '0;
    end else begin
      operand_valid <= mac_busy;
      operand_step <= mac_step;
    end
  end

  always_ff @(posedge clk) begin
    operand_x <= mac_window[3'(mac_step[1:0]) + 3'(mac_step[2])];
    operand_q <= step_vector[mac_step[1:0]];
  end

  // Multiply by the two halves of x
  logic                                   update_product_valid;
  logic [2:0]                             update_product_step;
  logic signed [Q_WIDTH+SAMPLE_HALF:0]    update_product_low;
  logic signed [Q_WIDTH+SAMPLE_HALF-1:0]  update_product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_product_valid <= 1'b0;
      update_product_step <= '0;
    end else begin
      update_product_valid <= operand_valid;
      update_product_step <= operand_step;
    end
  end

  always_ff @(posedge clk) begin
    update_product_low <= operand_q * $signed({1'b0, operand_x[SAMPLE_HALF-1:0]});
    update_product_high <= operand_q * $signed(operand_x[SAMPLE_WIDTH-1:SAMPLE_HALF]);
  end

  // Accumulate four products per tap
  logic signed [UPDATE_SUM_WIDTH-1:0] update_sum;
  logic signed [UPDATE_SUM_WIDTH-1:0] update_sum_next;
  logic signed [INCREMENT_WIDTH-1:0]  increment [2];
  logic                               tap_done;

  assign update_sum_next = (update_product_step[1:0] == 2'd0 ? UPDATE_SUM_WIDTH'(0) : update_sum)
                           + (UPDATE_SUM_WIDTH'(update_product_high) <<< SAMPLE_HALF)
                           + UPDATE_SUM_WIDTH'(update_product_low);
  assign tap_done = update_product_valid && (update_product_step[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (update_product_valid) begin
      update_sum <= update_sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_done) begin
      increment[update_product_step[2]] <= update_sum_next[UPDATE_SUM_WIDTH-1:UPDATE_SHIFT];
    end
  end

  // Join the increments with the old word
  logic                  increment_ready;
  logic                  hold_full;
  logic                  hold_load;
  logic                  finalize;
  logic                  hold_clk;
  logic [WORD_WIDTH-1:0] hold_word;
  logic [WORD_WIDTH-1:0] read_data;
  logic [2:0]            finish_index;

  assign finalize = increment_ready && hold_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_ready <= 1'b0;
      hold_full <= 1'b0;
      finish_index <= '0;
    end else begin
      if (tap_done && update_product_step[2]) begin
        increment_ready <= 1'b1;
      end else if (finalize) begin
        increment_ready <= 1'b0;
      end

      if (hold_load) begin
        hold_full <= 1'b1;
      end else if (finalize) begin
        hold_full <= 1'b0;
      end

      if (is_head) begin
        finish_index <= 3'd7;
      end else if (finalize) begin
        finish_index <= finish_index - 3'd1;
      end
    end
  end

  apec_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= read_data;
  end

  // Saturate the updated taps
  logic [WORD_WIDTH-1:0] updated_word;

  for (genvar tap = 0; tap < 2; tap++) begin : g_saturate
    logic signed [TAP_WIDTH:0] tap_sum;

    assign tap_sum = (TAP_WIDTH + 1)'($signed(hold_word[tap*TAP_WIDTH +: TAP_WIDTH]))
                     + (TAP_WIDTH + 1)'(increment[tap]);

    always_comb begin
      if (tap_sum[TAP_WIDTH] != tap_sum[TAP_WIDTH-1]) begin
        updated_word[tap*TAP_WIDTH +: TAP_WIDTH] = {tap_sum[TAP_WIDTH], {(TAP_WIDTH - 1){!tap_sum[TAP_WIDTH]}}};
      end else begin
        updated_word[tap*TAP_WIDTH +: TAP_WIDTH] = tap_sum[TAP_WIDTH-1:0];
      end
    end
  end

  // Write-back buffer, one gated entry per updated word
  logic [WORD_WIDTH-1:0] buffer [WRITE_SLOTS];

  for (genvar entry = 0; entry < WRITE_SLOTS; entry++) begin : g_buffer
    logic entry_clk;

    apec_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (finalize && (finish_index == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WORD_WIDTH-1:0] entry_word;

    always_ff @(posedge entry_clk) begin
      entry_word <= updated_word;
    end

    assign buffer[entry] = entry_word;
  end

  // Form the SRAM command
  logic                  write_now;
  logic                  update_read;
  logic [5:0]            address_now;
  logic [WORD_WIDTH-1:0] write_data_now;

  assign write_now = is_zero || (is_write && pass_active && (update_active || clear_active));
  assign update_read = is_read && pass_active && update_active && (word[2:0] == ~pass_k) && !odd_now;
  assign address_now = is_write ? {~word[2:0], ~pass_k} : word;
  assign write_data_now = (is_zero || clear_active) ? '0 : buffer[~word[2:0]];

  logic                  sram_read;
  logic                  sram_write;
  logic [5:0]            sram_address;
  logic [WORD_WIDTH-1:0] sram_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_read <= is_read;
      sram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= address_now;
    sram_write_data <= write_data_now;
  end

  // Tap SRAM
  apec_sram_64x64 u_sram (
    .clk        (clk),
    .read       (sram_read),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // Follow the read through the SRAM
  logic                      read_stage [3];
  logic                      first_stage [3];
  logic                      odd_stage [3];
  logic                      update_stage [3];
  logic [FILTER_X_WIDTH-1:0] x_stage [3];
  logic                      first_now;

  assign first_now = is_filter && (word == 6'(TAP_WORDS - 1)) && (FILTER_LANES == 2 || odd_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '{default: 1'b0};
      update_stage <= '{default: 1'b0};
    end else begin
      read_stage[0] <= is_read;
      update_stage[0] <= update_read;
      for (int s = 1; s < 3; s++) begin
        read_stage[s] <= read_stage[s-1];
        update_stage[s] <= update_stage[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_stage[0] <= first_now;
    odd_stage[0] <= odd_now;
    x_stage[0] <= pair[FILTER_X_WIDTH-1:0];
    for (int s = 1; s < 3; s++) begin
      first_stage[s] <= first_stage[s-1];
      odd_stage[s] <= odd_stage[s-1];
      x_stage[s] <= x_stage[s-1];
    end
  end

  assign hold_load = update_stage[2];

  // Register the coefficients
  // The read register sits along the SRAM's pin edge, about 1 ns of wire from the multipliers, so
  // the coefficient and its x take one more register before the product.
  logic coefficient_valid;
  logic coefficient_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= read_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    coefficient_first <= first_stage[2];
  end

  // Filter MACs
  logic filter_product_valid;
  logic filter_product_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_product_valid <= 1'b0;
    end else begin
      filter_product_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_product_first <= coefficient_first;
  end

  for (genvar lane = 0; lane < FILTER_LANES; lane++) begin : g_filter
    logic signed [COEF_WIDTH-1:0]     read_coefficient;
    logic signed [SAMPLE_WIDTH-1:0]   x;
    logic signed [COEF_WIDTH-1:0]     coefficient;
    logic signed [COEF_WIDTH+6:0]     product_low;
    logic signed [PRODUCT_WIDTH-7:0]  product_high;

    if (FILTER_LANES == 1) begin : g_pick
      assign read_coefficient = odd_stage[2] ? read_data[2*TAP_WIDTH-1 -: COEF_WIDTH] : read_data[TAP_WIDTH-1 -: COEF_WIDTH];
    end else begin : g_fixed
      assign read_coefficient = read_data[(lane+1)*TAP_WIDTH-1 -: COEF_WIDTH];
    end

    always_ff @(posedge clk) begin
      x <= x_stage[2][lane*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      coefficient <= read_coefficient;
    end

    // Multiply by the two halves of x
    // A full 12x18 product did not fit one cycle at the slow corner, so the halves are joined in
    // the accumulating add.
    always_ff @(posedge clk) begin
      product_low <= $signed({1'b0, x[5:0]}) * coefficient;
      product_high <= $signed(x[SAMPLE_WIDTH-1:6]) * coefficient;
    end

    always_ff @(posedge clk) begin
      if (filter_product_valid) begin
        lane_sum[lane] <= (filter_product_first ? LANE_SUM_WIDTH'(0) : lane_sum[lane])
          + (LANE_SUM_WIDTH'(product_high) <<< 6) + LANE_SUM_WIDTH'(product_low);
      end
    end
  end

endmodule
