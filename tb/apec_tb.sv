// Echo canceller testbench

`timescale 1ns / 1ps

module apec_tb;

  import apec_pkg::*;
  import apec_ref_pkg::*;

  localparam real ADC_HIGH_NS = 14.286;
  localparam real ADC_LOW_NS = 14.285;
  localparam longint ADC_PERIOD_PS = 28571;
  // The converter gives one sample per sample period, and adc_clk's frequency is a quarter of core_clk's.
  localparam int RX_INTERVAL = SAMPLE_CYCLES / 4;
  localparam int RESET_ADC_PERIODS = 8;
  localparam int READY_EDGES = 3;
  localparam int ADC_HOLD_EDGES = 3;
  localparam int LATENCY_LIMIT = SAMPLE_CYCLES;
  localparam int SETTLE_CYCLES = 16;
  localparam int VECTOR_DEPTH = 4096;
  localparam int STEADY_SKIP = 100;
  localparam int STALL_LIMIT = 3000;
  localparam int BURST_PERIOD = 160;
  localparam int FLOOR_PIVOT = 504;
  localparam int TAG_MODULUS = 2047;
  localparam int TONES_SAMPLES = 6500;
  localparam int TONES_WINDOW = 500;
  localparam real TONES_LIMIT = 4.0;
  localparam int STALL_START = 50;
  localparam int STALL_PERIODS = 1095;
  localparam int STALL_AFTER = 120;
  localparam int STALL_TAIL = 40;
  localparam int TAG_PORT_OFFSET = 512;
  localparam int LOST_MAX = (1 << LOST_WIDTH) - 1;

  typedef enum int {
    SIGNAL_RANDOM,
    SIGNAL_QUIET,
    SIGNAL_BAND,
    SIGNAL_TONE,
    SIGNAL_CONSTANT,
    SIGNAL_ALTERNATING,
    SIGNAL_BURST,
    SIGNAL_SILENT,
    SIGNAL_TONES
  } signal_t;

  typedef enum int {
    RECEIVE_ECHO,
    RECEIVE_RANDOM,
    RECEIVE_QUIET,
    RECEIVE_TAG
  } receive_t;

  typedef enum int {
    READY_ALWAYS,
    READY_LOW,
    READY_RANDOM
  } ready_t;

  typedef struct {
    bit is_config;
    logic [37:0] word;
    longint index;
    longint number;
    longint at;
    int epoch;
    int flushed;
    bit restart;
  } transmit_t;

  // ports
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic adc_rst_n = 1'b1;
  logic [35:0] tx_tdata = '0;
  logic tx_tuser = 1'b0;
  logic tx_tlast = 1'b0;
  logic tx_tvalid = 1'b0;
  logic tx_tready;
  logic [47:0] rx_tdata = '0;
  logic rx_tvalid = 1'b0;
  logic rx_tready;
  logic [63:0] res_tdata;
  logic res_tuser;
  logic res_tvalid;
  logic res_tready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  apec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .tx_tdata(tx_tdata),
    .tx_tuser(tx_tuser),
    .tx_tlast(tx_tlast),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string test_list[$];
  int seed = 1;
  real core_period = 7.142;
  longint core_period_ps = 7142;
  longint adc_phase_ps = 0;
  longint cycle_limit = 400000;
  int error_limit = 30;

  // counters and results
  longint core_cycle = 0;
  int errors = 0;
  int residuals = 0;
  int flagged_absent = 0;
  int flagged_lost = 0;
  int flagged_restart = 0;
  int vector_checked = 0;
  int max_latency = 0;
  int first_cycle_receives = 0;
  int ready_core_resets = 0;
  int hold_edge_accepts[1:ADC_HOLD_EDGES];
  longint last_core_edge_ps = 0;
  longint last_adc_edge_ps = 0;

  apec_reference model = new();

  // pseudo-random numbers

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random_bits();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random_bits() % span);
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_gauss();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++) sum += real'(random_bits() % 64'd1000000) / 1000000.0;
    return sum - 6.0;
  endfunction

  // Copy $realtime to a real first, because Verilator rounds it to the time
  // unit when it appears straight in an expression.
  function automatic longint time_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("[%0.3f us] ERROR %s", real'(time_ps()) / 1.0e6, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f us] %s: %s", real'(time_ps()) / 1.0e6, test_name, message);
  endfunction

  // vectors

  logic [37:0] vector_tx[VECTOR_DEPTH];
  logic [47:0] vector_rx[VECTOR_DEPTH];
  logic [64:0] vector_res[VECTOR_DEPTH];
  logic [31:0] vector_len[3];
  int vector_words = 0;
  int vector_samples = 0;
  int vector_residuals = 0;
  int vector_next = 0;
  int vector_sample_index[VECTOR_DEPTH];

  function automatic bit vector_file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors(string name);
    string prefix;
    prefix = {"tests/cases/", name};
    foreach (vector_len[i]) vector_len[i] = '0;
    if (!vector_file_present({prefix, "_len.hex"}) || !vector_file_present({prefix, "_tx.hex"}) ||
        !vector_file_present({prefix, "_rx.hex"}) || !vector_file_present({prefix, "_res.hex"})) begin
      fail($sformatf("vector case %s is missing from tests/cases", name));
      return;
    end
    $readmemh({prefix, "_len.hex"}, vector_len);
    $readmemh({prefix, "_tx.hex"}, vector_tx);
    $readmemh({prefix, "_rx.hex"}, vector_rx);
    $readmemh({prefix, "_res.hex"}, vector_res);
    vector_words = int'(vector_len[0]);
    vector_samples = int'(vector_len[1]);
    vector_residuals = int'(vector_len[2]);
    if (vector_words == 0 || vector_words > VECTOR_DEPTH || vector_samples > VECTOR_DEPTH ||
        vector_residuals > vector_samples) begin
      fail($sformatf("vector case %s has unusable counts %0d %0d %0d", name, vector_words, vector_samples,
                     vector_residuals));
      vector_words = 0;
      vector_samples = 0;
      vector_residuals = 0;
      return;
    end
    note($sformatf("vector case %s: %0d tx words, %0d rx samples, %0d residuals", name, vector_words,
                   vector_samples, vector_residuals));
  endtask

  // stimulus signals

  signal_t tx_signal = SIGNAL_RANDOM;
  receive_t rx_signal = RECEIVE_RANDOM;
  real echo_path[RX_PORTS][TX_PORTS][TAPS];
  real echo_noise = 1.0;
  real tone_frequency = 0.071;
  real band_state[TX_PORTS][2];
  logic [35:0] sample_cache[$];

  function automatic int clip12(real value);
    longint rounded;
    rounded = longint'(value);
    if (rounded > 2047) return 2047;
    if (rounded < -2048) return -2048;
    return int'(rounded);
  endfunction

  function automatic void new_echo_path(real gain, int length = TAPS, real decay = 24.0);
    real norm;
    norm = 0.0;
    for (int t = 0; t < length; t++) norm += $exp(-2.0 * t / decay);
    foreach (echo_path[k, p, t]) begin
      echo_path[k][p][t] = (t < length) ? random_gauss() * $exp(-t / decay) * gain / $sqrt(norm) : 0.0;
    end
  endfunction

  function automatic int make_value(int port, longint index);
    real value;
    case (tx_signal)
      SIGNAL_RANDOM: return random_range(-2048, 2047);
      SIGNAL_QUIET: return random_range(-24, 24);
      SIGNAL_BAND: begin
        value = 1.52 * band_state[port][0] - 0.81 * band_state[port][1] + 95.0 * random_gauss();
        band_state[port][1] = band_state[port][0];
        band_state[port][0] = value;
        return clip12(value);
      end
      SIGNAL_TONE: return clip12(1200.0 * $cos(2.0 * 3.14159265358979 * (tone_frequency * index - port / 3.0)));
      SIGNAL_TONES: return clip12(1000.0 * $sin(0.8 * (port + 1) * (index - sample_base) + 0.7 * port));
      SIGNAL_CONSTANT: return (port == 0) ? 1500 : (port == 1) ? -700 : 300;
      SIGNAL_ALTERNATING: begin
        value = (port == 0) ? -1800.0 : (port == 1) ? 1200.0 : 2047.0;
        return (index % 2 == 0) ? int'(value) : -int'(value);
      end
      SIGNAL_BURST: begin
        case ((index - sample_base) % BURST_PERIOD)
          BURST_PERIOD - 1: return (port == 0) ? 2032 : (port == 1) ? 27 : 4;
          BURST_PERIOD - 2, BURST_PERIOD - 3: return (port == 0) ? 2 : 0;
          default: return 0;
        endcase
      end
      default: return 0;
    endcase
  endfunction

  // Vector samples come first, then the chosen signal. The cache lets the
  // echo of receive sample i use transmit samples that are not sent yet.
  function automatic logic [35:0] sample_value(longint index);
    while (longint'(sample_cache.size()) <= index) begin
      logic [35:0] word;
      longint next;
      next = sample_cache.size();
      if (next < vector_samples) begin
        word = vector_sample_word(int'(next));
      end else begin
        for (int p = 0; p < TX_PORTS; p++) word[12*p +: 12] = 12'(make_value(p, next));
      end
      sample_cache.push_back(word);
    end
    return sample_cache[index];
  endfunction

  function automatic logic [35:0] vector_sample_word(int index);
    return vector_tx[vector_sample_index[index]][35:0];
  endfunction

  function automatic void index_vector_samples();
    int count;
    count = 0;
    for (int i = 0; i < vector_words; i++) begin
      if (!vector_tx[i][37]) begin
        vector_sample_index[count] = i;
        count++;
      end
    end
    if (count != vector_samples) begin
      fail($sformatf("vector tx holds %0d samples, rx holds %0d", count, vector_samples));
      vector_samples = (count < vector_samples) ? count : vector_samples;
    end
  endfunction

  function automatic logic [47:0] receive_value(longint index);
    logic [47:0] word;
    if (index < vector_samples) return vector_rx[index];
    for (int k = 0; k < RX_PORTS; k++) begin
      real sum;
      case (rx_signal)
        RECEIVE_ECHO: begin
          sum = echo_noise * random_gauss();
          for (int p = 0; p < TX_PORTS; p++) begin
            for (int t = 0; t < TAPS; t++) begin
              if (index - t >= 0) begin
                logic [35:0] past;
                past = sample_value(index - t);
                sum += echo_path[k][p][t] * real'($signed(past[12*p +: 12]));
              end
            end
          end
          word[12*k +: 12] = 12'(clip12(sum));
        end
        RECEIVE_QUIET: word[12*k +: 12] = 12'(random_range(-30, 30));
        RECEIVE_TAG: word[12*k +: 12] = 12'((index + TAG_PORT_OFFSET * k) % TAG_MODULUS + 1);
        default: word[12*k +: 12] = 12'(random_range(-2048, 2047));
      endcase
    end
    return word;
  endfunction

  // transmit source

  bit tx_source_on = 1'b0;
  bit tx_pause = 1'b0;
  bit draining = 1'b0;
  int tx_pause_after = 0;
  bit vector_mode = 1'b0;
  int tx_last_percent = 0;
  int tx_gap_percent = 0;
  logic [37:0] tx_script[$];
  logic [37:0] tx_inserts[longint][$];
  longint tx_generated = 0;
  longint sample_base = 0;
  bit tx_presenting = 1'b0;
  logic [37:0] tx_current = '0;
  longint tx_current_index = -1;

  function automatic logic [37:0] config_word(int address, logic [31:0] value, bit last);
    return {1'b1, last, 4'(address), value};
  endfunction

  // Take the next word: an inserted packet, a scripted word, a vector word
  // or a new sample.
  function automatic bit next_tx_word(output logic [37:0] word, output longint index);
    index = -1;
    if (tx_pause) return 1'b0;
    if (tx_inserts.exists(tx_generated) && tx_inserts[tx_generated].size() > 0) begin
      word = tx_inserts[tx_generated].pop_front();
      return 1'b1;
    end
    if (tx_script.size() > 0) begin
      word = tx_script.pop_front();
      return 1'b1;
    end
    if (vector_mode && vector_next < vector_words) begin
      word = vector_tx[vector_next];
      vector_next++;
      if (!word[37]) begin
        index = tx_generated;
        tx_generated++;
      end
      return 1'b1;
    end
    if (!tx_source_on) return 1'b0;
    if (tx_gap_percent > 0 && count_backlog() < 4 && random_chance(tx_gap_percent)) return 1'b0;
    word = {1'b0, random_chance(tx_last_percent), sample_value(tx_generated)};
    index = tx_generated;
    tx_generated++;
    return 1'b1;
  endfunction

  // Queue words to go just before sample number n since the core reset.
  function automatic void insert_before(longint number, logic [37:0] words[$]);
    longint key;
    key = number + sample_base;
    if (key < tx_generated) begin
      fail($sformatf("bench: sample %0d is already on its way", number));
      return;
    end
    foreach (words[i]) tx_inserts[key].push_back(words[i]);
  endfunction

  // receive converter

  bit rx_on = 1'b0;
  int rx_skip_percent = 0;
  bit rx_keep_full = 1'b0;
  int rx_countdown = 1;
  bit rx_presenting = 1'b0;
  logic [47:0] rx_current = '0;
  longint rx_generated = 0;
  int adc_edges_since_release = 0;
  bit reset_acted = 1'b0;
  int first_reset_core_edges = 0;
  int first_reset_adc_edges = 0;

  // receive log, one flat list with a start index per epoch
  logic [47:0] rx_log_value[$];
  longint rx_log_at[$];
  longint rx_log_left[$];
  bit rx_log_lost[$];
  bit rx_log_real[$];
  int epoch_base[$];
  int epoch = 0;
  longint last_reset_ps = 0;
  int adc_hold_edges = 0;
  int adc_hold_edge = 0;

  function automatic int epoch_size(int which);
    int stop;
    stop = (which + 1 < epoch_base.size()) ? epoch_base[which + 1] : rx_log_value.size();
    return stop - epoch_base[which];
  endfunction

  // scoreboard state

  transmit_t tx_events[$];
  int samples_in_flight = 0;
  longint samples_since_reset = 0;
  longint last_accept_cycle = 0;
  longint last_accept_ps = 0;
  int ready_low_cycles = 0;
  longint last_res_handshake_ps = 0;
  int pair_epoch = -1;
  bit pair_active = 1'b0;
  int pair_next = 0;
  int flush_pending = 0;
  bit restart_pending = 1'b0;
  int flushes = 0;
  bit core_in_reset = 1'b1;
  bit initialising = 1'b1;
  longint core_release_cycle = 0;
  int ready_high_cycles = 0;
  bit res_ready_now = 1'b1;
  ready_t res_ready_mode = READY_ALWAYS;
  int res_ready_percent = 100;
  bit res_seen = 1'b0;
  logic [64:0] res_hold;
  longint res_seen_ps = 0;
  longint last_progress_cycle = 0;
  bit check_clear_pass = 1'b0;
  longint residual_cycles[$];
  longint block_end_cycles[$];
  bit measure = 1'b0;
  real energy_desired = 0.0;
  real energy_residual = 0.0;
  int energy_count = 0;
  real port_desired[RX_PORTS];
  real port_residual[RX_PORTS];
  bit pairing_by_tag = 1'b0;
  int tag_epoch = -1;
  bit tag_active = 1'b0;
  int tag_last = -1;
  int tag_zeros = 0;

  // clocks

  task automatic run_core_clock();
    real half;
    half = core_period / 2.0;
    forever begin
      #(half);
      core_clk = 1'b1;
      last_core_edge_ps = time_ps();
      #(half);
      core_clk = 1'b0;
      last_core_edge_ps = time_ps();
    end
  endtask

  task automatic run_adc_clock();
    #(real'(adc_phase_ps) / 1000.0);
    forever begin
      adc_clk = 1'b1;
      last_adc_edge_ps = time_ps();
      #(ADC_HIGH_NS);
      adc_clk = 1'b0;
      last_adc_edge_ps = time_ps();
      #(ADC_LOW_NS);
    end
  endtask

  // Move off any clock edge by at least 400 ps, so a reset edge never
  // races a clock edge in the bench's own bookkeeping.
  task automatic leave_edges();
    for (int i = 0; i < 8; i++) begin
      longint now;
      longint core_next;
      longint adc_next;
      now = time_ps();
      core_next = last_core_edge_ps + core_period_ps / 2 - now;
      adc_next = last_adc_edge_ps + ADC_PERIOD_PS / 2 - now;
      if (now - last_core_edge_ps >= 400 && core_next >= 400 && now - last_adc_edge_ps >= 400 && adc_next >= 400) break;
      #0.9;
    end
  endtask

  // resets

  // Start a receive epoch: entries from here on pair from the first one, and
  // a flush or restart still waiting for its sample is dropped.
  function automatic void start_epoch();
    epoch++;
    epoch_base.push_back(rx_log_value.size());
    flush_pending = 0;
    restart_pending = 1'b0;
  endfunction

  // A core reset holds the read side at once. An adc reset alone reaches it
  // through the core's two-flop synchroniser, at the third core edge after
  // adc_rst_n falls, and samples accepted before that edge keep their entries.
  task automatic assert_resets(bit core, bit adc);
    leave_edges();
    last_reset_ps = time_ps();
    if (core && tx_tready) ready_core_resets++;
    if (core) core_rst_n = 1'b0;
    if (adc) adc_rst_n = 1'b0;
    if (core) begin
      start_epoch();
      adc_hold_edges = 0;
      core_in_reset = 1'b1;
      initialising = 1'b1;
      tx_events.delete();
      samples_in_flight = 0;
      samples_since_reset = 0;
      model.reset();
      res_seen = 1'b0;
      sample_base = (tx_presenting && !tx_current[37]) ? tx_current_index : tx_generated;
    end else if (adc) begin
      adc_hold_edges = ADC_HOLD_EDGES;
    end
  endtask

  task automatic release_resets(bit core, bit adc);
    leave_edges();
    if (core) begin
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_cycle = core_cycle;
    end
    if (adc) adc_rst_n = 1'b1;
  endtask

  task automatic reset_pulse(bit core, bit adc, real length_ns);
    assert_resets(core, adc);
    #(length_ns);
    release_resets(core, adc);
  endtask

  function automatic real reset_minimum_ns();
    return RESET_ADC_PERIODS * real'(ADC_PERIOD_PS) / 1000.0 + 0.5;
  endfunction

  // core domain: ports, monitors and drivers

  always @(posedge core_clk) core_step();

  task automatic core_step();
    longint now;
    bit valid;
    core_cycle++;
    now = time_ps();

    // hold the read side for a pending adc reset
    adc_hold_edge = 0;
    if (adc_hold_edges > 0) begin
      adc_hold_edges--;
      adc_hold_edge = ADC_HOLD_EDGES - adc_hold_edges;
      if (adc_hold_edges == 0) start_epoch();
    end

    // Judge the ports only once the first reset has passed both reset synchronisers, since a
    // netlist that starts from random flops holds random outputs until then.
    if (!reset_acted && !core_rst_n) begin
      first_reset_core_edges++;
      reset_acted = first_reset_core_edges >= 3 && first_reset_adc_edges >= 3;
    end

    // no transfer while the core is in reset or initialising
    if (reset_acted) begin
      if (!core_rst_n && tx_tready) fail("tx_tready high at a core_clk edge with core_rst_n asserted");
      if (initialising && res_tvalid) fail("res_tvalid high during core reset or initialisation");
      if (initialising && !core_in_reset && tx_tready) begin
        longint length;
        length = core_cycle - core_release_cycle;
        if (length < HISTORY_WORDS) fail($sformatf("tx_tready rose %0d cycles after the core reset, before initialisation", length));
        note($sformatf("tx_tready high %0d cycles after the core reset release", length));
        initialising = 1'b0;
      end
    end

    // transmit handshake
    valid = tx_presenting;
    if (tx_presenting && tx_tready && !initialising) begin
      accept_transmit(now);
      tx_presenting = 1'b0;
      last_progress_cycle = core_cycle;
    end

    monitor_residual(now);
    predict_flush(now, valid);

    // stall watchdog
    if (core_in_reset || (samples_in_flight == 0 && !tx_presenting) || !res_ready_now) last_progress_cycle = core_cycle;
    if (core_cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d samples in flight", STALL_LIMIT, samples_in_flight));
      finish_run();
    end
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end

    // drive the transmit stream
    if (!tx_presenting) begin
      logic [37:0] word;
      longint index;
      if (next_tx_word(word, index)) begin
        tx_current = word;
        tx_current_index = index;
        tx_presenting = 1'b1;
      end
    end
    tx_tvalid <= tx_presenting;
    if (tx_presenting) begin
      {tx_tuser, tx_tlast, tx_tdata} <= tx_current;
    end else begin
      {tx_tuser, tx_tlast, tx_tdata} <= 38'(random_bits());
    end

    // drive the residual ready
    case (res_ready_mode)
      READY_LOW: res_ready_now = 1'b0;
      READY_RANDOM: res_ready_now = random_chance(res_ready_percent);
      default: res_ready_now = 1'b1;
    endcase
    ready_high_cycles = res_ready_now ? ready_high_cycles + 1 : 0;
    ready_low_cycles = res_ready_now ? 0 : ready_low_cycles + 1;
    res_tready <= res_ready_now;
  endtask

  task automatic accept_transmit(longint now);
    transmit_t event_entry;
    bit risky;
    risky = !tx_current[37] && !pairing_by_tag && flush_clear(now) && count_unread(now, 0) >= FIFO_DEPTH;
    event_entry.is_config = tx_current[37];
    event_entry.word = tx_current;
    event_entry.index = tx_current_index;
    event_entry.number = samples_since_reset;
    event_entry.at = now;
    event_entry.epoch = epoch;
    event_entry.flushed = 0;
    event_entry.restart = 1'b0;
    if (!event_entry.is_config) begin
      event_entry.flushed = flush_pending;
      event_entry.restart = restart_pending;
      flush_pending = 0;
      restart_pending = 1'b0;
      samples_in_flight++;
      samples_since_reset++;
      if (adc_hold_edge > 0) hold_edge_accepts[adc_hold_edge]++;
      if (tx_pause_after > 0) begin
        tx_pause_after--;
        if (tx_pause_after == 0) tx_pause = 1'b1;
      end
      last_accept_cycle = core_cycle;
      last_accept_ps = now;
      if (risky) fail("bench: transmit resumed while a receive flush may be starting");
    end
    tx_events.push_back(event_entry);
  endtask

  // receive flush prediction

  // Entries of the current epoch the core has not taken, counting only
  // handshakes at least margin cycles old.
  function automatic int count_unread(longint now, int margin);
    int base;
    int size;
    int seen;
    int taken;
    base = epoch_base[epoch];
    size = epoch_size(epoch);
    seen = 0;
    for (int i = size - 1; i >= 0; i--) begin
      if (rx_log_at[base + i] <= now - margin * core_period_ps) begin
        seen = i + 1;
        break;
      end
    end
    taken = (pair_epoch == epoch) ? pair_next : 0;
    return seen - taken - flush_pending;
  endfunction

  // True when the count above is exact and the core sits in its wait state
  // with a free output entry.
  function automatic bit flush_clear(longint now);
    return samples_in_flight == 0 && core_cycle - last_accept_cycle > SAMPLE_CYCLES + 20 &&
           ready_high_cycles > 10 && !initialising;
  endfunction

  task automatic predict_flush(longint now, bit valid);
    if (core_in_reset || initialising || valid || draining || pairing_by_tag) return;
    if (count_unread(now, 0) < FIFO_DEPTH) return;
    if (flush_clear(now)) begin
      if (count_unread(now, SETTLE_CYCLES) >= FIFO_DEPTH) begin
        int base;
        base = epoch_base[epoch] + ((pair_epoch == epoch) ? pair_next : 0) + flush_pending;
        for (int i = 0; i < FIFO_DEPTH; i++) rx_log_left[base + i] = now;
        flush_pending += FIFO_DEPTH;
        restart_pending = 1'b1;
        flushes++;
        note($sformatf("receive FIFO full with no transmit, %0d entries flushed", FIFO_DEPTH));
      end
    end else if (!(samples_in_flight >= 2 && ready_low_cycles > 30)) begin
      fail($sformatf("bench: receive flush condition reached with the core state unknown (%0d in flight, %0d cycles since a transmit accept, ready low for %0d cycles)",
                     samples_in_flight, core_cycle - last_accept_cycle, ready_low_cycles));
    end
  endtask

  // residual monitor and checks

  task automatic monitor_residual(longint now);
    if (!reset_acted) return;
    if (res_tvalid) begin
      if (!res_seen) begin
        res_seen = 1'b1;
        res_seen_ps = now;
        res_hold = {res_tuser, res_tdata};
      end else if ({res_tuser, res_tdata} !== res_hold) begin
        fail("res_tdata or res_tuser changed while res_tvalid waited");
        res_hold = {res_tuser, res_tdata};
      end
      if (res_tready) begin
        check_residual(res_hold, now);
        res_seen = 1'b0;
        last_res_handshake_ps = now;
        last_progress_cycle = core_cycle;
      end
    end else if (res_seen) begin
      fail("res_tvalid fell before its handshake");
      res_seen = 1'b0;
    end
  endtask

  function automatic string residual_text(logic [64:0] word);
    string text;
    text = $sformatf("%0d %0d %0d %0d", $signed(word[15:0]), $signed(word[31:16]), $signed(word[47:32]),
                     $signed(word[63:48]));
    if (word[64]) text = {text, " flagged"};
    return text;
  endfunction

  // Entries still unread at a time, counted over indices below an entry.
  function automatic int unread_before(int flat, longint at, bit only_real);
    int base;
    int count;
    base = epoch_base[pair_epoch];
    count = 0;
    for (int i = base; i < flat; i++) begin
      if (rx_log_left[i] > at && (!only_real || rx_log_real[i])) count++;
    end
    return count;
  endfunction

  // A sample can be lost only if the write side may have seen a full FIFO,
  // or if the sample before it was lost too.
  function automatic bit could_be_lost(int flat);
    if (unread_before(flat, rx_log_at[flat] - 4 * ADC_PERIOD_PS, 1'b0) >= FIFO_DEPTH) return 1'b1;
    return flat > epoch_base[pair_epoch] && rx_log_lost[flat - 1];
  endfunction

  // Find the receive entry whose tags the residual carries. Every tag is
  // nonzero, so a zero residual used no receive sample.
  task automatic pair_by_tag(transmit_t sample, logic [64:0] observed, output logic [47:0] receive,
                             output bit use_receive, output int flat);
    bit flag;
    bit whole;
    int base;
    int found;
    int expected;

    flag = observed[64];
    receive = '0;
    use_receive = 1'b0;
    flat = -1;
    if (sample.epoch != tag_epoch) begin
      tag_epoch = sample.epoch;
      tag_active = 1'b0;
      tag_last = -1;
      tag_zeros = 0;
    end
    base = epoch_base[tag_epoch];

    // residual without receive sample
    if (observed[63:0] == '0) begin
      if (!flag) fail($sformatf("sample %0d: unflagged residual without a receive sample", sample.number));
      if (tag_active) begin
        tag_zeros++;
        flagged_lost++;
      end else begin
        flagged_absent++;
      end
      return;
    end

    // recover d, which is the residual over 16 while the taps are clear
    whole = 1'b1;
    for (int k = 0; k < RX_PORTS; k++) begin
      int value;
      value = int'($signed(observed[16*k +: 16]));
      if (value % 16 != 0) whole = 1'b0;
      receive[12*k +: 12] = 12'(value / 16);
    end
    found = -1;
    if (whole) begin
      for (int i = 0; i < epoch_size(tag_epoch); i++) begin
        if (rx_log_value[base + i] == receive) begin
          found = i;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("sample %0d: residual %s carries the tags of no receive sample since the reset", sample.number,
                     residual_text(observed)));
      return;
    end
    flat = base + found;
    use_receive = 1'b1;
    if (rx_log_at[flat] >= sample.at) begin
      fail($sformatf("sample %0d used receive entry %0d, which arrived after it", sample.number, found));
    end

    // check the order: a restart may skip ahead, nothing else may
    if (flag) begin
      flagged_restart++;
      note($sformatf("sample %0d: pairing restarts at receive entry %0d after entry %0d and %0d residuals without one",
                     sample.number, found, tag_last, tag_zeros));
      if (found <= tag_last) begin
        fail($sformatf("sample %0d: restart at receive entry %0d, not after entry %0d", sample.number, found, tag_last));
      end
    end else begin
      expected = tag_active ? tag_last + tag_zeros + 1 : 0;
      if (found != expected) begin
        fail($sformatf("sample %0d: unflagged residual uses receive entry %0d where its order gives entry %0d (%0d after entry %0d and %0d lost entries)",
                       sample.number, found, expected, found - expected, tag_last, tag_zeros));
      end
    end
    tag_active = 1'b1;
    tag_last = found;
    tag_zeros = 0;
  endtask

  task automatic check_residual(logic [64:0] observed, longint now);
    transmit_t sample;
    bit flag;
    bit use_receive;
    bit either;
    int flat;
    logic [47:0] receive;
    logic [63:0] expected;
    logic [63:0] other;
    longint start;
    int latency;

    residuals++;
    flag = observed[64];

    // apply the configuration words ahead of the sample
    while (tx_events.size() > 0 && tx_events[0].is_config) begin
      transmit_t word;
      word = tx_events.pop_front();
      model.configure(word.word[35:32], word.word[31:0], word.word[36]);
    end
    if (tx_events.size() == 0) begin
      fail($sformatf("residual %0d with no transmit sample accepted for it", residuals));
      return;
    end
    sample = tx_events.pop_front();
    samples_in_flight--;

    use_receive = 1'b0;
    either = 1'b0;
    receive = '0;
    flat = -1;
    start = sample.at;

    // The tags of a long stall run name the receive sample that each residual
    // used, so the order check there replaces the pairing model below, whose
    // lost-entry accounting ends where the lost count saturates.
    if (pairing_by_tag) begin
      pair_by_tag(sample, observed, receive, use_receive, flat);
      if (use_receive && rx_log_at[flat] > start) start = rx_log_at[flat];
    end else begin
      // pair by order within the epoch of the transmit handshake
      if (sample.epoch != pair_epoch) begin
        pair_epoch = sample.epoch;
        pair_active = 1'b0;
        pair_next = 0;
      end
      pair_next += sample.flushed;

      if (!flag && sample.restart) fail($sformatf("sample %0d: first residual after a receive flush is not flagged", sample.number));
      if (!flag || pair_active || sample.restart) begin
        pair_active = 1'b1;
        if (pair_next >= epoch_size(pair_epoch)) begin
          fail($sformatf("sample %0d paired with receive entry %0d, which was never sent", sample.number, pair_next));
        end else begin
          flat = epoch_base[pair_epoch] + pair_next;
          receive = rx_log_value[flat];
          if (rx_log_at[flat] >= sample.at) begin
            fail($sformatf("sample %0d paired with receive entry %0d, which arrived after it", sample.number, pair_next));
          end
          rx_log_left[flat] = sample.at;
          if (!flag) begin
            use_receive = 1'b1;
            rx_log_real[flat] = 1'b1;
            if (unread_before(flat, rx_log_at[flat], 1'b1) >= FIFO_DEPTH) begin
              fail($sformatf("sample %0d: receive entry %0d arrived at a full FIFO but was not marked lost", sample.number, pair_next));
            end
            if (rx_log_at[flat] > start) start = rx_log_at[flat];
          end else if (sample.restart) begin
            // The first residual after a flush keeps its receive sample unless
            // that entry may have been lost.
            flagged_restart++;
            if (could_be_lost(flat)) begin
              either = 1'b1;
            end else begin
              use_receive = 1'b1;
              rx_log_real[flat] = 1'b1;
            end
            if (rx_log_at[flat] > start) start = rx_log_at[flat];
          end else begin
            flagged_lost++;
            rx_log_lost[flat] = 1'b1;
            if (!could_be_lost(flat)) begin
              fail($sformatf("sample %0d: receive entry %0d flagged lost without a FIFO overflow (accepted %0.3f ns after the last reset was asserted)",
                             sample.number, pair_next, real'(sample.at - last_reset_ps) / 1000.0));
            end
          end
        end
        pair_next++;
      end else begin
        flagged_absent++;
        if (pair_next < epoch_size(pair_epoch)) begin
          flat = epoch_base[pair_epoch] + pair_next;
          if (rx_log_at[flat] < sample.at - LATENCY_LIMIT * core_period_ps) begin
            fail($sformatf("sample %0d flagged with no receive sample, but entry %0d had waited %0d cycles", sample.number,
                           pair_next, (sample.at - rx_log_at[flat]) / core_period_ps));
          end
        end
      end
    end

    // compare with the reference
    model.start(sample.word[35:0]);
    expected = model.residual(receive, use_receive);
    if (either) begin
      other = model.residual(receive, 1'b1);
      expected = model.residual(receive, 1'b0);
      if (observed[63:0] === other) begin
        expected = other;
        rx_log_real[flat] = 1'b1;
      end else begin
        rx_log_lost[flat] = 1'b1;
      end
    end
    if (observed[63:0] !== expected) begin
      fail($sformatf("sample %0d residual %s, expected %s", sample.number, residual_text(observed),
                     residual_text({flag, expected})));
    end

    // compare with the vector case
    if (vector_mode && sample.index >= 0 && sample.index < vector_residuals) begin
      vector_checked++;
      if (observed !== vector_res[sample.index]) begin
        fail($sformatf("vector residual %0d is %s, the case gives %s", sample.index, residual_text(observed),
                       residual_text(vector_res[sample.index])));
      end
      if ({flag, expected} !== vector_res[sample.index]) begin
        fail($sformatf("vector residual %0d: the reference gives %s, the case %s", sample.index,
                       residual_text({flag, expected}), residual_text(vector_res[sample.index])));
      end
    end

    // residual equals 16 d once the taps are clear and adaptation is off
    if (check_clear_pass && use_receive) begin
      for (int k = 0; k < RX_PORTS; k++) begin
        if ($signed(observed[16*k +: 16]) != 16 * $signed(receive[12*k +: 12])) begin
          fail($sformatf("sample %0d port %0d: residual %0d is not 16 d = %0d with clear taps", sample.number, k,
                         $signed(observed[16*k +: 16]), 16 * $signed(receive[12*k +: 12])));
        end
      end
    end

    model.finish(expected, flag);

    // latency from the later handshake, or from the previous residual
    if (last_res_handshake_ps > start) start = last_res_handshake_ps;
    latency = int'((res_seen_ps - start + core_period_ps - 1) / core_period_ps);
    if (latency > max_latency) max_latency = latency;
    if (latency >= LATENCY_LIMIT) begin
      fail($sformatf("sample %0d: residual %0d cycles after its later handshake", sample.number, latency));
    end

    if (measure) begin
      residual_cycles.push_back(core_cycle);
      if (sample.number % BLOCK_SAMPLES == BLOCK_SAMPLES - 1) block_end_cycles.push_back(core_cycle);
    end
    if (use_receive) begin
      for (int k = 0; k < RX_PORTS; k++) begin
        real value;
        value = real'($signed(receive[12*k +: 12]));
        energy_desired += value * value;
        port_desired[k] += value * value;
        value = real'($signed(observed[16*k +: 16])) / 16.0;
        energy_residual += value * value;
        port_residual[k] += value * value;
      end
      energy_count++;
    end
    if (residuals % 200 == 0) begin
      note($sformatf("%0d residuals, %0d flagged, %0d errors", residuals,
                     flagged_absent + flagged_lost + flagged_restart, errors));
    end
  endtask

  // adc domain: converter and receive monitor

  always @(posedge adc_clk) adc_step();

  task automatic adc_step();
    longint now;
    bit expect_ready;
    bit just_ready;
    now = time_ps();

    if (!reset_acted && !adc_rst_n && !core_rst_n) begin
      first_reset_adc_edges++;
    end

    // ready two edges after the later release, low in either reset
    just_ready = 1'b0;
    if (!adc_rst_n || !core_rst_n) begin
      adc_edges_since_release = 0;
    end else if (adc_edges_since_release < READY_EDGES) begin
      adc_edges_since_release++;
      just_ready = adc_edges_since_release == READY_EDGES;
    end
    expect_ready = adc_edges_since_release >= READY_EDGES;
    if (reset_acted && rx_tready !== expect_ready) begin
      fail($sformatf("rx_tready is %b, expected %b (%0d adc edges after the reset release)", rx_tready, expect_ready,
                     adc_edges_since_release));
    end

    // receive handshake
    if (rx_presenting && rx_tready) begin
      if (just_ready) begin
        rx_countdown = RX_INTERVAL;
        first_cycle_receives++;
      end
      rx_log_value.push_back(rx_current);
      rx_log_at.push_back(now);
      rx_log_left.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      rx_log_lost.push_back(1'b0);
      rx_log_real.push_back(1'b0);
      rx_presenting = 1'b0;
    end

    // The converter never waits, but it keeps a sample on offer through a
    // reset so that one is taken in the first ready cycle, and its cadence
    // restarts from there.
    if (rx_on && !rx_presenting && adc_edges_since_release < READY_EDGES) begin
      rx_current = receive_value(rx_generated);
      rx_generated++;
      rx_presenting = 1'b1;
    end
    rx_countdown--;
    if (rx_countdown <= 0) begin
      rx_countdown = RX_INTERVAL;
      if (rx_keep_full) rx_countdown = (count_backlog() < 3) ? RX_INTERVAL - 2 : RX_INTERVAL + 2;
      if (rx_on && !random_chance(rx_skip_percent)) begin
        rx_current = receive_value(rx_generated);
        rx_generated++;
        rx_presenting = 1'b1;
      end
    end
    rx_tvalid <= rx_presenting;
    rx_tdata <= rx_presenting ? rx_current : 48'(random_bits());
  endtask

  function automatic int count_backlog();
    return epoch_size(epoch) - ((pair_epoch == epoch) ? pair_next : 0) - samples_in_flight;
  endfunction

  // sequencing helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.5;
  endtask

  task automatic wait_residuals(int count);
    int target;
    target = residuals + count;
    while (residuals < target) cycles(1);
  endtask

  task automatic wait_sample_number(longint number);
    while (samples_since_reset < number) cycles(1);
  endtask

  task automatic wait_ready();
    while (initialising) cycles(1);
  endtask

  task automatic wait_receive_handshake();
    int size;
    size = rx_log_value.size();
    while (rx_log_value.size() == size) #1;
  endtask

  task automatic drain();
    draining = 1'b1;
    tx_source_on = 1'b0;
    while (tx_presenting || samples_in_flight > 0) cycles(1);
    cycles(20);
  endtask

  task automatic send(logic [37:0] words[$]);
    foreach (words[i]) tx_script.push_back(words[i]);
  endtask

  task automatic power_up(bit random_start);
    real core_length;
    real adc_length;
    #2;
    assert_resets(1'b1, 1'b1);
    core_length = reset_minimum_ns() + (random_start ? random_range(0, 400) : 20);
    adc_length = random_start ? reset_minimum_ns() + random_range(0, 400) : core_length;
    note($sformatf("power-up reset %0.1f ns on the core, %0.1f ns on the converter side", core_length, adc_length));
    if (core_length <= adc_length) begin
      #(core_length);
      release_resets(1'b1, 1'b0);
      #(adc_length - core_length);
      release_resets(1'b0, 1'b1);
    end else begin
      #(adc_length);
      release_resets(1'b0, 1'b1);
      #(core_length - adc_length);
      release_resets(1'b1, 1'b0);
    end
  endtask

  task automatic start_measure();
    measure = 1'b1;
    residual_cycles.delete();
    block_end_cycles.delete();
  endtask

  task automatic reset_energy();
    energy_desired = 0.0;
    energy_residual = 0.0;
    energy_count = 0;
    foreach (port_desired[k]) port_desired[k] = 0.0;
    foreach (port_residual[k]) port_residual[k] = 0.0;
  endtask

  function automatic real energy_ratio_db();
    if (energy_count == 0 || energy_residual <= 0.0) return 99.0;
    return 10.0 * $log10(energy_desired / energy_residual);
  endfunction

  // tests

  // Workload: vectors, then sustained band-limited echo, receive saturated.
  task automatic test_workload();
    real mean_sample;
    real mean_block;
    load_vectors("workload");
    index_vector_samples();
    vector_mode = 1'b1;
    tx_signal = SIGNAL_BAND;
    rx_signal = RECEIVE_ECHO;
    new_echo_path(0.3);
    power_up(1'b0);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    note($sformatf("vector traffic, tx always valid, converter every %0d adc cycles", RX_INTERVAL));
    wait_residuals(STEADY_SKIP);
    start_measure();
    wait_residuals(vector_samples + 500 - STEADY_SKIP);
    drain();
    measure = 1'b0;
    if (flagged_absent + flagged_lost + flagged_restart != 0) fail("workload residuals were flagged");
    if (vector_checked != vector_residuals) fail($sformatf("%0d of %0d vector residuals checked", vector_checked, vector_residuals));
    mean_sample = real'(residual_cycles[$] - residual_cycles[0]) / real'(residual_cycles.size() - 1);
    mean_block = real'(block_end_cycles[$] - block_end_cycles[0]) / real'(block_end_cycles.size() - 1);
    note($sformatf("steady state over %0d residuals: %0.3f cycles per sample, %0.3f per block",
                   residual_cycles.size(), mean_sample, mean_block));
    $display("FIGURE sample_cycles %0d", int'(mean_sample));
    $display("FIGURE update_cycles %0d", int'(mean_block));
    $display("FIGURE residual_latency_cycles %0d", max_latency);
  endtask

  // Saturated: tx always valid, late converter with gaps, then back-to-back passes.
  task automatic test_saturated();
    real mean_pass;
    int flagged_before;
    tx_signal = SIGNAL_RANDOM;
    rx_signal = RECEIVE_RANDOM;
    #2;
    assert_resets(1'b1, 1'b1);
    #(reset_minimum_ns());
    release_resets(1'b1, 1'b0);
    tx_source_on = 1'b1;
    rx_on = 1'b1;
    note("converter held in reset 1000 cycles after the core");
    cycles(1000);
    release_resets(1'b0, 1'b1);
    rx_skip_percent = 30;
    note("converter running with random gaps");
    wait_residuals(160);
    if (flagged_absent == 0) fail("no pass ran ahead of the late converter");

    note("converter ahead of the passes, passes back to back");
    rx_skip_percent = 0;
    rx_keep_full = 1'b1;
    send('{config_word(CONFIG_STEP, MU_MAX, 1'b0), config_word(CONFIG_DELTA, 16, 1'b1)});
    wait_residuals(24);
    start_measure();
    flagged_before = flagged_lost + flagged_absent + flagged_restart;
    wait_residuals(360);
    drain();
    measure = 1'b0;
    mean_pass = real'(residual_cycles[$] - residual_cycles[0]) / real'(residual_cycles.size() - 1);
    note($sformatf("back-to-back pass period %0.3f cycles", mean_pass));
    if (mean_pass > SAMPLE_CYCLES) fail($sformatf("pass period %0.3f cycles is over %0d", mean_pass, SAMPLE_CYCLES));
    if (flagged_lost + flagged_absent + flagged_restart != flagged_before) fail("residuals flagged while the converter kept ahead");
  endtask

  // Resets: each alone and together in mid-traffic, with a clear pending or running.
  task automatic test_resets();
    int ready_before;
    tx_signal = SIGNAL_RANDOM;
    rx_signal = RECEIVE_RANDOM;
    power_up(1'b1);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    note("full-scale traffic");
    wait_residuals(300);

    note("core reset alone after full-scale traffic, then 20 blocks of quiet traffic");
    reset_pulse(1'b1, 1'b0, reset_minimum_ns());
    tx_signal = SIGNAL_QUIET;
    rx_signal = RECEIVE_QUIET;
    wait_ready();
    wait_residuals(20 * BLOCK_SAMPLES);

    note("adc reset alone with a tap clear pending");
    tx_signal = SIGNAL_RANDOM;
    rx_signal = RECEIVE_RANDOM;
    wait_residuals(40);
    send('{config_word(CONFIG_CLEAR, 1, 1'b1)});
    wait_residuals(1);
    reset_pulse(1'b0, 1'b1, reset_minimum_ns());
    wait_residuals(40);

    note("adc reset alone while a tap clear is written");
    wait_sample_number((samples_since_reset / 8 + 2) * 8 + 2);
    insert_before(samples_since_reset + 1, '{config_word(CONFIG_CLEAR, 1, 1'b1)});
    wait_sample_number((samples_since_reset / 8 + 1) * 8 + 5);
    reset_pulse(1'b0, 1'b1, reset_minimum_ns() + 300.0);
    wait_residuals(40);

    note("both resets together");
    reset_pulse(1'b1, 1'b1, reset_minimum_ns());
    wait_ready();
    wait_residuals(40);

    note("adc reset overlapping a core reset");
    assert_resets(1'b0, 1'b1);
    #(100.0);
    assert_resets(1'b1, 1'b0);
    #(reset_minimum_ns());
    release_resets(1'b0, 1'b1);
    #(150.0);
    release_resets(1'b1, 1'b0);
    wait_ready();
    wait_residuals(30);

    note("adc reset during the core initialisation");
    reset_pulse(1'b1, 1'b0, reset_minimum_ns());
    cycles(100);
    reset_pulse(1'b0, 1'b1, reset_minimum_ns());
    wait_ready();
    wait_residuals(40);

    note("core reset while the converter is held in reset");
    assert_resets(1'b0, 1'b1);
    cycles(200);
    reset_pulse(1'b1, 1'b0, reset_minimum_ns());
    wait_ready();
    wait_residuals(10);
    release_resets(1'b0, 1'b1);
    wait_residuals(40);

    // Stop the transmit stream, so the next pass waits with tx_tready high.
    note("core reset while a pass waits for tx_tvalid");
    ready_before = ready_core_resets;
    tx_pause = 1'b1;
    while (!tx_tready || tx_tvalid) cycles(1);
    reset_pulse(1'b1, 1'b0, reset_minimum_ns());
    tx_pause = 1'b0;
    if (ready_core_resets == ready_before) fail("bench: core reset not asserted with tx_tready high");
    wait_ready();
    wait_residuals(40);
    drain();
  endtask

  function automatic bit hold_edges_reached(int baseline[1:ADC_HOLD_EDGES]);
    for (int k = 1; k <= ADC_HOLD_EDGES; k++) begin
      if (hold_edge_accepts[k] == baseline[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Reset sweep: each reset at its minimum length across a sample period.
  task automatic test_reset_sweep();
    int accepts_before[1:ADC_HOLD_EDGES];
    tx_signal = SIGNAL_RANDOM;
    rx_signal = RECEIVE_RANDOM;
    power_up(1'b1);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    wait_residuals(40);

    note("adc reset alone in each adc cycle of a sample period");
    for (int step = 0; step < RX_INTERVAL; step++) begin
      wait_receive_handshake();
      #(step * real'(ADC_PERIOD_PS) / 1000.0 + random_range(0, 28000) / 1000.0);
      reset_pulse(1'b0, 1'b1, reset_minimum_ns());
      wait_residuals(12);
    end

    note("adc reset alone in the core cycles around a FIFO read");
    accepts_before = hold_edge_accepts;
    for (int step = -6; step < 8; step++) begin
      longint target;
      longint arrival;
      real offset;
      target = samples_since_reset + 1;
      wait_receive_handshake();
      arrival = rx_log_at[$];
      while (samples_since_reset < target) #0.3;
      offset = real'(last_accept_ps - arrival) / 1000.0 + step * core_period + 1.0;
      if (offset < 0.0) offset = 0.0;
      wait_receive_handshake();
      #(offset);
      reset_pulse(1'b0, 1'b1, reset_minimum_ns());
      wait_residuals(12);
    end
    // With one lane the passes keep their phase through an adc reset while the
    // converter's cadence restarts from it, so the offsets above all land in the
    // same core cycles. A hold edge that no transmit accept has reached then gets
    // a second sweep, timed from the passes alone: each reset falls a step of core
    // cycles from the accept that the last two accepts predict.
    if (!hold_edges_reached(accepts_before)) begin
      note("adc reset alone in the core cycles around a predicted transmit accept");
      for (int step = -6; step < 8; step++) begin
        longint target;
        longint previous;
        real delay;
        target = samples_since_reset + 1;
        while (samples_since_reset < target) #0.3;
        previous = last_accept_ps;
        while (samples_since_reset < target + 1) #0.3;
        delay = real'(2 * last_accept_ps - previous - time_ps()) / 1000.0 + step * core_period + 1.0;
        if (delay > 0.0) #(delay);
        reset_pulse(1'b0, 1'b1, reset_minimum_ns());
        wait_residuals(12);
      end
    end
    for (int k = 1; k <= ADC_HOLD_EDGES; k++) begin
      if (hold_edge_accepts[k] == accepts_before[k]) begin
        fail($sformatf("bench: no transmit sample accepted at core edge %0d of an adc reset around a FIFO read", k));
      end
    end

    note("core reset alone across a sample period");
    for (int step = 0; step < 8; step++) begin
      wait_receive_handshake();
      #(step * (real'(RX_INTERVAL) / 8.0) * real'(ADC_PERIOD_PS) / 1000.0 + random_range(0, 28000) / 1000.0);
      reset_pulse(1'b1, 1'b0, reset_minimum_ns());
      wait_ready();
      wait_residuals(12);
    end

    note("both resets together across a sample period");
    for (int step = 0; step < 6; step++) begin
      wait_receive_handshake();
      #(step * (0.165 * real'(RX_INTERVAL)) * real'(ADC_PERIOD_PS) / 1000.0 + random_range(0, 28000) / 1000.0);
      reset_pulse(1'b1, 1'b1, reset_minimum_ns());
      wait_ready();
      wait_residuals(12);
    end
    drain();
  endtask

  // Backpressure: res_tready held low with a converter that never waits.
  task automatic test_backpressure();
    int lost_before;
    tx_signal = SIGNAL_BAND;
    rx_signal = RECEIVE_ECHO;
    new_echo_path(0.3);
    power_up(1'b0);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    wait_residuals(120);

    for (int round = 0; round < 3; round++) begin
      int length;
      length = (round == 2) ? 1500 : 900;
      if (round == 1) send('{config_word(CONFIG_CLEAR, 1, 1'b1)});
      lost_before = flagged_lost;
      note($sformatf("res_tready low for %0d cycles", length));
      res_ready_mode = READY_LOW;
      cycles(length + round * 17);
      res_ready_mode = READY_ALWAYS;
      wait_residuals(60);
      note($sformatf("%0d receive samples lost", flagged_lost - lost_before));
    end
    if (flagged_lost == 0) fail("no receive sample was lost behind the held residual stream");

    note("res_tready toggling at random");
    res_ready_mode = READY_RANDOM;
    res_ready_percent = 60;
    wait_residuals(150);
    res_ready_mode = READY_ALWAYS;
    wait_residuals(40);
    drain();
  endtask

  // Transmit gaps: receive keeps arriving, the core flushes the full FIFO.
  task automatic tx_gap(int periods);
    longint start;
    tx_pause = 1'b1;
    start = core_cycle;
    while (core_cycle - start < periods * SAMPLE_CYCLES) cycles(1);
    // end the gap well clear of a receive handshake
    while (rx_log_at[$] > time_ps() - 20 * core_period_ps || time_ps() - rx_log_at[$] > 50 * core_period_ps) cycles(1);
    tx_pause = 1'b0;
  endtask

  task automatic test_tx_gap();
    int flushes_before;
    int gaps[5] = '{12, 6, 9, 20, 12};
    tx_signal = SIGNAL_BAND;
    rx_signal = RECEIVE_ECHO;
    new_echo_path(0.3);
    power_up(1'b0);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    wait_residuals(100);

    foreach (gaps[i]) begin
      int periods;
      periods = gaps[i];
      flushes_before = flushes;
      note($sformatf("tx_tvalid gap of %0d sample periods", periods));
      if (i == 4) send('{config_word(CONFIG_CLEAR, 1, 1'b1)});
      tx_gap(periods);
      wait_residuals(40);
      if (periods >= 12 && flushes == flushes_before) fail("no flush predicted for a long transmit gap");
    end

    // Hold the residual stream until the output buffer is full, then stop
    // transmit, so the FIFO overflows with no free output entry.
    note("tx_tvalid gap behind a held residual stream, no flush");
    res_ready_mode = READY_LOW;
    tx_pause_after = 2;
    cycles(12 * SAMPLE_CYCLES);
    if (samples_in_flight < 2) fail("bench: output buffer not full behind the held residual stream");
    tx_pause = 1'b0;
    cycles(3);
    res_ready_mode = READY_ALWAYS;
    wait_residuals(60);
    drain();
  endtask

  // Configuration positions: step word and clear at each block position.
  task automatic test_config_positions();
    longint block;
    load_vectors("config_positions");
    index_vector_samples();
    vector_mode = 1'b1;
    tx_signal = SIGNAL_BAND;
    rx_signal = RECEIVE_ECHO;
    new_echo_path(0.3);
    power_up(1'b0);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    note("vector case");
    wait_residuals(vector_samples);

    note("step word at each block position, split packets and ignored words");
    tx_last_percent = 10;
    block = samples_since_reset / 8 + 2;
    for (int position = 0; position < BLOCK_SAMPLES; position++) begin
      longint number;
      number = (block + 3 * position) * 8 + position;
      insert_before(number - 3, '{config_word(CONFIG_STEP, 32'hFFFF_FFC0 | random_range(0, 63), 1'b0)});
      insert_before(number, '{config_word(4 + position, random_bits(), 1'b1)});
    end
    wait_sample_number((block + 24) * 8);
    wait_residuals(8);

    note("tap clear at each block position");
    block = samples_since_reset / 8 + 2;
    for (int position = 0; position < BLOCK_SAMPLES; position++) begin
      longint number;
      number = (block + 3 * position) * 8 + position;
      insert_before(number, '{config_word(CONFIG_CLEAR, 1, 1'b0), config_word(CONFIG_CLEAR, 0, 1'b0),
                              config_word(CONFIG_STEP, 8 + 4 * position, 1'b1)});
    end
    wait_sample_number((block + 24) * 8);
    wait_residuals(8);

    note("tap clear with adaptation off");
    send('{config_word(CONFIG_ENABLE, 32'hFFFF_FFFE, 1'b0), config_word(CONFIG_CLEAR, 1, 1'b1)});
    wait_residuals(3 * BLOCK_SAMPLES);
    check_clear_pass = 1'b1;
    wait_residuals(5 * BLOCK_SAMPLES);
    check_clear_pass = 1'b0;

    note("adaptation back on");
    send('{config_word(CONFIG_ENABLE, 1, 1'b1)});
    wait_residuals(6 * BLOCK_SAMPLES);
    drain();
  endtask

  // Delta zero: silent, constant, alternating and burst transmit at small delta.
  task automatic test_delta_zero();
    int deltas[4] = '{0, 1, 15, 17};
    load_vectors("delta_zero");
    index_vector_samples();
    vector_mode = 1'b1;
    rx_signal = RECEIVE_ECHO;
    new_echo_path(0.3);
    power_up(1'b0);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    tx_signal = SIGNAL_SILENT;
    wait_ready();
    note("vector case");
    wait_residuals(vector_samples);

    foreach (deltas[i]) begin
      int delta;
      delta = deltas[i];
      note($sformatf("delta %0d: silent, constant and alternating transmit at MU_MAX", delta));
      send('{config_word(CONFIG_DELTA, delta, 1'b0), config_word(CONFIG_STEP, MU_MAX, 1'b1)});
      tx_signal = SIGNAL_SILENT;
      wait_residuals(32);
      tx_signal = SIGNAL_CONSTANT;
      wait_residuals(48);
      tx_signal = SIGNAL_ALTERNATING;
      wait_residuals(48);
    end

    // Three samples after 157 silent ones leave the last row of the Gram
    // matrix empty, so the last pivot is the floor delta alone. Their squares
    // add to 64/65 of 2^22, which puts that pivot at 2^15/65 (504), the
    // smallest the floor allows. No input can bring a pivot near the
    // reciprocal's saturation limit of 128.
    note("three-sample bursts after silence, delta floor at its smallest pivot");
    send('{config_word(CONFIG_DELTA, 0, 1'b1)});
    tx_signal = SIGNAL_BURST;
    // skip the period that may still hold cached samples of the last signal
    wait_sample_number((samples_since_reset / BURST_PERIOD + 2) * BURST_PERIOD);
    wait_residuals(4);
    note($sformatf("smallest pivot %0d after the bursts", model.smallest_pivot));
    if (model.smallest_pivot > FLOOR_PIVOT) fail($sformatf("bench: the bursts left the smallest pivot at %0d", model.smallest_pivot));

    note("largest delta with full-scale transmit");
    send('{config_word(CONFIG_DELTA, 32'hFFFF_FFFF, 1'b1)});
    tx_signal = SIGNAL_RANDOM;
    wait_residuals(48);
    drain();
    note($sformatf("smallest pivot %0d, %0d saturated solver results", model.smallest_pivot, model.solver_saturations));
  endtask

  // Convergence at MU_MAX: tone vectors, then a new tone and echo path.
  task automatic test_converge();
    real gain;
    load_vectors("converge");
    index_vector_samples();
    vector_mode = 1'b1;
    tx_signal = SIGNAL_TONE;
    tone_frequency = 0.113;
    rx_signal = RECEIVE_ECHO;
    echo_noise = 0.5;
    new_echo_path(0.3);
    power_up(1'b0);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    note("tone vectors at MU_MAX");
    wait_residuals(vector_samples - 80);
    reset_energy();
    wait_residuals(80);
    gain = energy_ratio_db();
    note($sformatf("echo return loss enhancement %0.1f dB over the last 80 vector samples", gain));
    if (gain < 20.0) fail($sformatf("tone echo cancelled by only %0.1f dB at MU_MAX", gain));

    note("new tone and echo path, step code 63 stored as MU_MAX");
    send('{config_word(CONFIG_STEP, 63, 1'b1)});
    reset_energy();
    wait_residuals(80);
    note($sformatf("echo return loss enhancement %0.1f dB over the first 80 samples", energy_ratio_db()));
    wait_residuals(240);
    reset_energy();
    wait_residuals(80);
    gain = energy_ratio_db();
    note($sformatf("echo return loss enhancement %0.1f dB after 400 samples", gain));
    if (gain < 20.0) fail($sformatf("new tone echo cancelled by only %0.1f dB at MU_MAX", gain));
    drain();
  endtask

  // Three tones: tones of different frequencies on the three ports at MU_MAX.
  task automatic test_three_tones();
    tx_signal = SIGNAL_TONES;
    rx_signal = RECEIVE_ECHO;
    echo_noise = 1.0;
    new_echo_path(0.3, 64, 10.0);
    cycle_limit = longint'(TONES_SAMPLES + 200) * SAMPLE_CYCLES;
    power_up(1'b0);
    note("step code 63 stored as MU_MAX, tones at 0.8, 1.6 and 2.4 rad/sample");
    send('{config_word(CONFIG_STEP, 63, 1'b1)});
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    for (int part = 0; part < TONES_SAMPLES / TONES_WINDOW; part++) begin
      reset_energy();
      wait_residuals(TONES_WINDOW);
      note($sformatf("residuals %0d to %0d: %s", part * TONES_WINDOW, (part + 1) * TONES_WINDOW - 1, port_rms_text()));
    end
    for (int k = 0; k < RX_PORTS; k++) begin
      real rms;
      rms = $sqrt(port_residual[k] / energy_count);
      if (rms > TONES_LIMIT) begin
        fail($sformatf("receive port %0d: residual %0.1f LSB rms over the last %0d samples, limit %0.1f (echo %0.1f LSB rms)",
                       k, rms, TONES_WINDOW, TONES_LIMIT, $sqrt(port_desired[k] / energy_count)));
      end
    end
    if (flagged_absent + flagged_lost + flagged_restart != 0) fail("residuals were flagged");
    drain();
  endtask

  function automatic string port_rms_text();
    string text;
    text = "residual";
    for (int k = 0; k < RX_PORTS; k++) text = {text, $sformatf(" %0.1f", $sqrt(port_residual[k] / energy_count))};
    text = {text, " against echo"};
    for (int k = 0; k < RX_PORTS; k++) text = {text, $sformatf(" %0.1f", $sqrt(port_desired[k] / energy_count))};
    return {text, " LSB rms"};
  endfunction

  // Long stall: res_tready low for longer than the lost count can hold.
  task automatic test_long_stall();
    int restarts_before;
    int flagged_before;
    int resumed_at;
    int backlog_limit;
    longint stall_end;
    tx_signal = SIGNAL_RANDOM;
    rx_signal = RECEIVE_TAG;
    pairing_by_tag = 1'b1;
    power_up(1'b0);
    note("adaptation off, so every residual is 16 d and names its receive sample");
    send('{config_word(CONFIG_ENABLE, 0, 1'b1)});
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    wait_ready();
    wait_residuals(STALL_START);

    note($sformatf("res_tready low for %0d sample periods", STALL_PERIODS));
    res_ready_mode = READY_LOW;
    cycles(STALL_PERIODS * SAMPLE_CYCLES);
    restarts_before = flagged_restart;

    // Pause the converter until the backlog is consumed: either the core
    // waits for a receive sample, or more residuals have left than the FIFO,
    // the lost count and the output buffer can hold (with a margin of 16).
    note("res_tready high, converter paused until the backlog is consumed");
    rx_on = 1'b0;
    res_ready_mode = READY_ALWAYS;
    backlog_limit = FIFO_DEPTH + LOST_MAX + 16;
    resumed_at = residuals + backlog_limit;
    stall_end = core_cycle;
    while (residuals < resumed_at && (last_accept_cycle <= stall_end || core_cycle - last_accept_cycle < 2 * SAMPLE_CYCLES)) begin
      cycles(1);
    end
    note($sformatf("converter resumes after %0d residuals", residuals - resumed_at + backlog_limit));
    rx_on = 1'b1;
    wait_residuals(STALL_AFTER - STALL_TAIL);
    flagged_before = flagged_absent + flagged_lost + flagged_restart;
    wait_residuals(STALL_TAIL);
    if (flagged_restart == restarts_before) fail("no restart flagged after a stall that the lost count cannot hold");
    if (flagged_absent + flagged_lost + flagged_restart != flagged_before) begin
      fail($sformatf("residuals still flagged %0d samples after the converter resumed", STALL_AFTER - STALL_TAIL));
    end
    drain();
  endtask

  // Mixed: random packets, gaps, back-pressure and resets.
  task automatic test_mixed();
    tx_signal = SIGNAL_BAND;
    rx_signal = RECEIVE_ECHO;
    new_echo_path(0.3);
    power_up(1'b1);
    rx_on = 1'b1;
    tx_source_on = 1'b1;
    tx_last_percent = 20;
    wait_ready();
    for (int round = 0; round < 24; round++) begin
      int choice;
      choice = random_range(0, 9);
      case (choice)
        0: send('{config_word(CONFIG_STEP, random_bits(), random_chance(70))});
        1: send('{config_word(CONFIG_DELTA, random_chance(50) ? random_range(0, 40) : random_bits(), 1'b1)});
        2: send('{config_word(CONFIG_ENABLE, random_chance(80), 1'b1)});
        3: send('{config_word(CONFIG_CLEAR, 1, random_chance(50))});
        4: send('{config_word(random_range(4, 15), random_bits(), 1'b1)});
        5: begin
          res_ready_mode = READY_RANDOM;
          res_ready_percent = random_range(40, 95);
        end
        6: begin
          res_ready_mode = READY_ALWAYS;
          tx_gap_percent = random_range(0, 2);
        end
        7: rx_skip_percent = random_range(0, 30);
        8: if (random_chance(50)) begin
          reset_pulse(1'b0, 1'b1, reset_minimum_ns() + random_range(0, 200));
        end else begin
          reset_pulse(1'b1, random_chance(30), reset_minimum_ns() + random_range(0, 200));
          wait_ready();
        end
        default: begin
          res_ready_mode = READY_ALWAYS;
          tx_gap_percent = 0;
          rx_skip_percent = 0;
        end
      endcase
      wait_residuals(random_range(20, 60));
    end
    res_ready_mode = READY_ALWAYS;
    tx_gap_percent = 0;
    rx_skip_percent = 0;
    wait_residuals(40);
    drain();
  endtask

  // run

  task automatic finish_run();
    note($sformatf("%0d residuals (%0d without receive sample, %0d lost, %0d after a flush), %0d vector residuals, max latency %0d cycles",
                   residuals, flagged_absent, flagged_lost, flagged_restart, vector_checked, max_latency));
    note($sformatf("receive samples taken in the first ready cycle after a reset: %0d", first_cycle_receives));
    note($sformatf("transmit samples accepted at the first, second and third core edge of an adc reset: %0d, %0d, %0d",
                   hold_edge_accepts[1], hold_edge_accepts[2], hold_edge_accepts[3]));
    note($sformatf("core resets asserted with tx_tready high: %0d", ready_core_resets));
    if (residuals == 0) fail("no residual was checked");
    if (errors > error_limit) $display("%0d further errors not shown", errors - error_limit);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string purpose(string name);
    case (name)
      "workload": return "sustained vector and echo traffic with the receive side saturated";
      "saturated": return $sformatf("tx always valid, a late converter with gaps, then %0d-cycle passes", PASS_SLOTS);
      "resets": return "each reset alone and both together in mid-traffic, with tap clears";
      "reset_sweep": return "minimum-length resets across a sample period and around a FIFO read";
      "backpressure": return "res_tready held low with a converter that never waits";
      "tx_gap": return "transmit gaps that fill the receive FIFO";
      "config_positions": return "step words and tap clears at each block position";
      "delta_zero": return "smallest delta with silent, constant, alternating and burst transmit";
      "converge": return "convergence at MU_MAX on two tones";
      "mixed": return "random packets, gaps, back-pressure and resets";
      "three_tones": return "tones of different frequencies on the three ports at MU_MAX";
      "long_stall": return "a res_tready stall longer than the lost count can hold";
      default: return "";
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "saturated": test_saturated();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "backpressure": test_backpressure();
      "tx_gap": test_tx_gap();
      "config_positions": test_config_positions();
      "delta_zero": test_delta_zero();
      "converge": test_converge();
      "mixed": test_mixed();
      "three_tones": test_three_tones();
      "long_stall": test_long_stall();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Return the stimulus to its state at time zero between tests of one run.
  task automatic clear_stimulus();
    tx_source_on = 1'b0;
    rx_on = 1'b0;
    draining = 1'b0;
    tx_pause = 1'b0;
    tx_pause_after = 0;
    vector_mode = 1'b0;
    tx_last_percent = 0;
    tx_gap_percent = 0;
    rx_skip_percent = 0;
    rx_keep_full = 1'b0;
    res_ready_mode = READY_ALWAYS;
    res_ready_percent = 100;
    check_clear_pass = 1'b0;
    measure = 1'b0;
    pairing_by_tag = 1'b0;
    echo_noise = 1.0;
    tx_script.delete();
    tx_inserts.delete();
  endtask

  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_tests(test_name);
    test_name = test_list[0];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("show_errors=%d", error_limit)) error_limit = 30;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.142;
    core_period_ps = longint'(core_period * 1000.0 + 0.5);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(random_bits());
    adc_phase_ps = 150 + longint'(random_bits() % 64'd28000);
    epoch_base.push_back(0);
    note(purpose(test_name));
    note($sformatf("seed %0d, core_clk %0.3f ns, adc_clk 28.571 ns at phase %0d ps", seed, core_period, adc_phase_ps));
    fork
      run_core_clock();
      run_adc_clock();
    join_none
    // A run may hold several tests, each from its own power-up reset.
    foreach (test_list[i]) begin
      if (i > 0) clear_stimulus();
      test_name = test_list[i];
      if (i > 0) note(purpose(test_name));
      run_test(test_name);
    end
    finish_run();
  end

endmodule
