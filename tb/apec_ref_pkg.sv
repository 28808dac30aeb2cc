// Echo canceller reference

package apec_ref_pkg;

  import apec_pkg::*;

  typedef enum int {
    MODE_NONE,
    MODE_UPDATE,
    MODE_CLEAR
  } mode_t;

  localparam longint SOLVER_MAX = (64'sd1 <<< (SOLVER_WIDTH - 1)) - 1;
  localparam longint SOLVER_MIN = -(64'sd1 <<< (SOLVER_WIDTH - 1));

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int width);
    longint mask;
    mask = (64'sd1 <<< width) - 1;
    value = value & mask;
    if (value >= (64'sd1 <<< (width - 1))) value = value - (64'sd1 <<< width);
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >>> 1;
    end
    return length;
  endfunction

  function automatic longint shift(longint value, int amount);
    if (amount >= 0) return value >>> amount;
    return value <<< (-amount);
  endfunction

  // solver operations
  function automatic longint mul(longint a, longint b);
    return saturate((a * b) >>> SOLVER_FRAC, SOLVER_WIDTH);
  endfunction

  function automatic longint mac_add(longint c, longint a, longint b);
    return saturate(c + mul(a, b), SOLVER_WIDTH);
  endfunction

  function automatic longint mac_sub(longint c, longint a, longint b);
    return saturate(c - mul(a, b), SOLVER_WIDTH);
  endfunction

  function automatic longint negate(longint a);
    return saturate(-a, SOLVER_WIDTH);
  endfunction

  function automatic longint reciprocal(longint d);
    longint quotient;
    if (d <= 0) return SOLVER_MAX;
    quotient = (64'sd1 <<< 30) / d;
    return quotient > SOLVER_MAX ? SOLVER_MAX : quotient;
  endfunction

  class apec_reference;

    int history[TX_PORTS][HISTORY_WORDS];
    longint count;
    int taps[RX_PORTS][TX_PORTS][TAPS];

    // settings
    int step_staged;
    longint delta_staged;
    bit enable_staged;
    bit clear_staged;
    int step_live;
    longint delta_live;
    bit enable_live;
    bit clear_pending;
    bit skip_next;
    bit block_flagged;

    // residual history, index 0 is the latest
    longint recent[RX_PORTS][4];

    // update sets
    bit pending_valid;
    longint pending_start;
    mode_t pending_mode;
    longint pending_q[RX_PORTS][4];
    bit active_valid;
    longint active_start;
    mode_t active_mode;
    longint active_q[RX_PORTS][4];

    // last job, for reports
    int jobs;
    mode_t last_mode;
    int last_exponent;
    longint last_solution[10];
    longint smallest_pivot;
    int solver_saturations;

    // filter result of the sample in progress
    longint filter_sum[RX_PORTS];

    function new();
      reset();
    endfunction

    function void reset();
      count = 0;
      foreach (history[p, a]) history[p][a] = 0;
      foreach (taps[k, p, t]) taps[k][p][t] = 0;
      step_staged = STEP_RESET;
      delta_staged = DELTA_RESET;
      enable_staged = 1'b1;
      clear_staged = 1'b0;
      step_live = STEP_RESET;
      delta_live = DELTA_RESET;
      enable_live = 1'b1;
      clear_pending = 1'b0;
      skip_next = 1'b0;
      block_flagged = 1'b0;
      foreach (recent[k, i]) recent[k][i] = 0;
      pending_valid = 1'b0;
      active_valid = 1'b0;
      pending_start = 0;
      active_start = 0;
      pending_mode = MODE_NONE;
      active_mode = MODE_NONE;
      jobs = 0;
      last_mode = MODE_NONE;
      last_exponent = 0;
      smallest_pivot = SOLVER_MAX;
      solver_saturations = 0;
    endfunction

    function longint sample_at(int port, longint time_index);
      if (time_index < 0) return 0;
      return history[port][time_index % HISTORY_WORDS];
    endfunction

    function void configure(bit [3:0] address, bit [31:0] value, bit last);
      case (address)
        CONFIG_STEP: step_staged = (value[5:0] > MU_MAX) ? MU_MAX : int'(value[5:0]);
        CONFIG_DELTA: delta_staged = (value < DELTA_MIN) ? DELTA_MIN : longint'(value);
        CONFIG_ENABLE: enable_staged = value[0];
        CONFIG_CLEAR: if (value[0]) clear_staged = 1'b1;
        default: ;
      endcase
      if (last) begin
        step_live = step_staged;
        delta_live = delta_staged;
        enable_live = enable_staged;
        if (clear_staged) clear_pending = 1'b1;
        clear_staged = 1'b0;
      end
    endfunction

    // Store x(n) and form the filter sums of pass n. The residual is left
    // to finish(), because the pairing decides which d the pass uses.
    function void start(bit [35:0] word);
      longint index;
      index = count % HISTORY_WORDS;
      for (int p = 0; p < TX_PORTS; p++) begin
        history[p][index] = int'(sign_extend(longint'(word[12*p +: 12]), SAMPLE_WIDTH));
      end
      for (int k = 0; k < RX_PORTS; k++) begin
        longint sum;
        sum = 0;
        for (int p = 0; p < TX_PORTS; p++) begin
          for (int t = 0; t < TAPS; t++) begin
            sum += sample_at(p, count - t) * longint'(taps[k][p][t] >>> (TAP_WIDTH - COEF_WIDTH));
          end
        end
        filter_sum[k] = sum;
      end
    endfunction

    function bit [63:0] residual(bit [47:0] receive, bit use_receive);
      bit [63:0] word;
      for (int k = 0; k < RX_PORTS; k++) begin
        longint desired;
        longint value;
        desired = use_receive ? sign_extend(longint'(receive[12*k +: 12]), SAMPLE_WIDTH) : 0;
        value = saturate(16 * desired - (filter_sum[k] >>> RESIDUAL_SHIFT), RESIDUAL_WIDTH);
        word[16*k +: 16] = value[15:0];
      end
      return word;
    endfunction

    // Finish pass n with its residual word and flag.
    function void finish(bit [63:0] word, bit flagged);
      for (int k = 0; k < RX_PORTS; k++) begin
        for (int i = 3; i > 0; i--) recent[k][i] = recent[k][i-1];
        recent[k][0] = sign_extend(longint'(word[16*k +: 16]), RESIDUAL_WIDTH);
      end
      if (flagged) block_flagged = 1'b1;

      if (pending_valid && count == pending_start + 4) begin
        active_valid = 1'b1;
        active_start = pending_start;
        active_mode = pending_mode;
        active_q = pending_q;
        pending_valid = 1'b0;
      end
      if (active_valid && count >= active_start + 4 && count <= active_start + 11) begin
        write_window(int'(count - active_start - 4));
      end

      if (count % BLOCK_SAMPLES == BLOCK_SAMPLES - 1) begin
        start_job();
      end
      count++;
    endfunction

    function void write_window(int window);
      if (active_mode == MODE_NONE) return;
      for (int i = 0; i < 8; i++) begin
        int word;
        word = (7 - window) + 8 * i;
        for (int lane = 0; lane < 2; lane++) begin
          int t;
          t = 2 * word + lane;
          for (int k = 0; k < RX_PORTS; k++) begin
            for (int p = 0; p < TX_PORTS; p++) begin
              if (active_mode == MODE_CLEAR) begin
                taps[k][p][t] = 0;
              end else begin
                longint sum;
                sum = 0;
                for (int j = 0; j < 4; j++) begin
                  sum += sample_at(p, active_start - t - j) * active_q[k][j];
                end
                taps[k][p][t] = int'(saturate(longint'(taps[k][p][t]) + (sum >>> UPDATE_SHIFT), TAP_WIDTH));
              end
            end
          end
        end
      end
    endfunction

    // Sliding-window lag l at time index, over every transmit port.
    function longint lag(int l, longint time_index);
      longint sum;
      sum = 0;
      for (int p = 0; p < TX_PORTS; p++) begin
        for (longint u = time_index - TAPS + 1; u <= time_index; u++) begin
          sum += sample_at(p, u) * sample_at(p, u - l);
        end
      end
      return sum;
    endfunction

    function void start_job();
      mode_t mode;
      longint gram[4][4];
      longint solution[4][4];
      int exponent;

      if (clear_pending) begin
        mode = MODE_CLEAR;
        clear_pending = 1'b0;
        skip_next = 1'b1;
      end else if (skip_next || block_flagged || !enable_live) begin
        mode = MODE_NONE;
        skip_next = 1'b0;
      end else begin
        mode = MODE_UPDATE;
        skip_next = 1'b0;
      end
      block_flagged = 1'b0;

      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          int low;
          int distance;
          low = (i < j) ? i : j;
          distance = (i > j) ? i - j : j - i;
          gram[i][j] = lag(distance, count - low);
        end
      end
      invert(gram, delta_live, solution, exponent);

      // One shift serves all four words, so q keeps the direction of P e.
      for (int k = 0; k < RX_PORTS; k++) begin
        longint scaled[4];
        longint largest;
        int amount;
        largest = 0;
        for (int j = 0; j < 4; j++) begin
          longint sum;
          sum = 0;
          for (int i = 0; i < 4; i++) sum += solution[j][i] * recent[k][i];
          scaled[j] = sum * step_live;
          if (scaled[j] > largest) largest = scaled[j];
          if (-scaled[j] > largest) largest = -scaled[j];
        end
        amount = exponent - 4;
        if (bit_length(largest) - (Q_WIDTH - 1) > amount) amount = bit_length(largest) - (Q_WIDTH - 1);
        for (int j = 0; j < 4; j++) pending_q[k][j] = shift(scaled[j], amount);
      end
      pending_valid = 1'b1;
      pending_start = count;
      pending_mode = mode;
      jobs++;
      last_mode = mode;
      last_exponent = exponent;
    endfunction

    function void invert(input longint gram[4][4], input longint delta, output longint p[4][4],
                        output int exponent);
      longint largest;
      longint delta_eff;
      longint a[4][4];
      longint d0, d1, d2, d3, r0, r1, r2, r3;
      longint l10, l20, l30, l21, l31, l32, e21, e31, e32, t;
      longint m10, m20, m30, m21, m31, m32;
      longint f10, f20, f21, f30, f31, f32;

      // regularise and normalise
      largest = 0;
      for (int i = 0; i < 4; i++) if (gram[i][i] > largest) largest = gram[i][i];
      delta_eff = delta;
      if ((largest >>> DELTA_FLOOR_SHIFT) > delta_eff) delta_eff = largest >>> DELTA_FLOOR_SHIFT;
      largest = 0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) a[i][j] = gram[i][j] + ((i == j) ? delta_eff : 0);
        if (a[i][i] > largest) largest = a[i][i];
      end
      exponent = bit_length(largest) - 16;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) a[i][j] = shift(a[i][j], exponent);
      end

      // factor
      d0 = a[0][0];
      r0 = reciprocal(d0);
      l10 = mul(a[1][0], r0);
      l20 = mul(a[2][0], r0);
      l30 = mul(a[3][0], r0);
      d1 = mac_sub(a[1][1], l10, a[1][0]);
      r1 = reciprocal(d1);
      e21 = mac_sub(a[2][1], l20, a[1][0]);
      e31 = mac_sub(a[3][1], l30, a[1][0]);
      l21 = mul(e21, r1);
      l31 = mul(e31, r1);
      t = mac_sub(a[2][2], l20, a[2][0]);
      d2 = mac_sub(t, l21, e21);
      r2 = reciprocal(d2);
      t = mac_sub(a[3][2], l30, a[2][0]);
      e32 = mac_sub(t, l31, e21);
      l32 = mul(e32, r2);
      t = mac_sub(a[3][3], l30, a[3][0]);
      t = mac_sub(t, l31, e31);
      d3 = mac_sub(t, l32, e32);
      r3 = reciprocal(d3);

      // invert the unit triangle
      m10 = negate(l10);
      m21 = negate(l21);
      m32 = negate(l32);
      m20 = mac_sub(negate(l20), l21, m10);
      m31 = mac_sub(negate(l31), l32, m21);
      t = mac_sub(negate(l30), l31, m10);
      m30 = mac_sub(t, l32, m20);

      // scale by the pivots
      f10 = mul(r1, m10);
      f20 = mul(r2, m20);
      f21 = mul(r2, m21);
      f30 = mul(r3, m30);
      f31 = mul(r3, m31);
      f32 = mul(r3, m32);

      // form the inverse
      p[3][3] = r3;
      p[2][3] = f32;
      p[1][3] = f31;
      p[0][3] = f30;
      p[2][2] = mac_add(r2, f32, m32);
      p[1][2] = mac_add(f21, f31, m32);
      p[0][2] = mac_add(f20, f30, m32);
      t = mac_add(r1, f21, m21);
      p[1][1] = mac_add(t, f31, m31);
      t = mac_add(f10, f20, m21);
      p[0][1] = mac_add(t, f30, m31);
      t = mac_add(r0, f10, m10);
      t = mac_add(t, f20, m20);
      p[0][0] = mac_add(t, f30, m30);
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < i; j++) p[i][j] = p[j][i];
      end

      last_solution = '{p[0][0], p[0][1], p[0][2], p[0][3], p[1][1], p[1][2], p[1][3], p[2][2], p[2][3], p[3][3]};
      foreach (last_solution[i]) begin
        if (last_solution[i] == SOLVER_MAX || last_solution[i] == SOLVER_MIN) solver_saturations++;
      end
      if (d1 < smallest_pivot) smallest_pivot = d1;
      if (d2 < smallest_pivot) smallest_pivot = d2;
      if (d3 < smallest_pivot) smallest_pivot = d3;
    endfunction

  endclass

endpackage
