// Spine smoke test

`timescale 1ns/1ps

module spine_tb;
  import apec_pkg::*;

  localparam real CORE_PERIOD = 7.142;
  localparam int  STEADY_SAMPLES = 150;
  localparam int  FAST_SAMPLES = 14;
  localparam int  RESET_SAMPLES = 80;
  localparam int  STALL_PERIODS = 1100;
  localparam int  DRAIN_PERIODS = 1100;

  logic        core_clk;
  logic        core_rst_n;
  logic        adc_clk;
  logic        adc_rst_n;
  logic [35:0] tx_tdata;
  logic        tx_tuser;
  logic        tx_tlast;
  logic        tx_tvalid;
  logic        tx_tready;
  logic [47:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tready;
  logic [63:0] res_tdata;
  logic        res_tuser;
  logic        res_tvalid;
  logic        res_tready;
  logic        scan_en;
  logic        test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  apec dut (.*);

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    adc_clk = 1'b0;
    forever begin
      #14.285 adc_clk = 1'b1;
      #14.286 adc_clk = 1'b0;
    end
  end

  // bookkeeping
  longint      cycle;
  int          errors;
  int          samples;
  longint      accept_cycle [$];
  real         accept_time [$];
  logic [47:0] rx_value [$];
  real         rx_time [$];
  int          rx_index [$];
  int          rx_count;
  int          reset_mark;
  int          residuals;
  int          flagged;
  int          flagged_after_reset;
  int          unflagged_after_reset;
  int          latency_max;
  int          latency_min;
  int          pipeline_min;
  int          receive_min;
  int          receive_max;
  int          pipeline_max;
  int          interval_min;
  int          interval_max;
  longint      interval_sum;
  int          interval_count;
  int          fast_run;
  int          fast_run_best;
  int          fast_short;
  int          solver_cycles_max;
  int          solver_jobs;
  longint      job_cycle;
  longint      signature;
  bit          measure_steady;
  bit          measure_fast;
  bit          after_reset;
  int          rx_gap;
  bit          rx_run;
  int          rx_countdown;
  longint      ready_first;
  longint      release_cycle;
  longint      last_accept;
  logic [63:0] random_state;
  int          rx_lookup [logic [47:0]];
  bit          check_offset;
  bit          offset_known;
  int          pair_offset;
  int          restarts;
  int          offset_checked;

  // draw test data from a fixed sequence, independent of the simulator seed
  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [15:0] residual_of(input logic [11:0] d);
    return {d, 4'b0};
  endfunction

  // drive the transmit stream: a configuration packet, then samples
  logic [37:0] config_words [2];
  int          config_next;

  initial begin
    config_words[0] = {1'b1, 1'b0, 4'(CONFIG_STEP), 32'd8};
    config_words[1] = {1'b1, 1'b1, 4'(CONFIG_ENABLE), 32'd0};
  end

  task automatic load_tx_word();
    if (config_next < 2) begin
      tx_tuser = config_words[config_next][37];
      tx_tlast = config_words[config_next][36];
      tx_tdata = config_words[config_next][35:0];
    end else begin
      tx_tuser = 1'b0;
      tx_tlast = 1'b0;
      tx_tdata = next_random()[35:0];
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (tx_tvalid && tx_tready) begin
      if (tx_tuser) begin
        config_next++;
      end else begin
        if (measure_steady || measure_fast) begin
          int interval;
          interval = int'(cycle - last_accept);
          if (measure_steady) begin
            interval_sum += interval;
            interval_count++;
            if (interval < interval_min) interval_min = interval;
            if (interval > interval_max) interval_max = interval;
          end
          if (measure_fast) begin
            if (interval < PASS_SLOTS) fast_short++;
            fast_run = (interval == PASS_SLOTS) ? fast_run + 1 : 0;
            if (fast_run > fast_run_best) fast_run_best = fast_run;
          end
        end
        last_accept = cycle;
        accept_cycle.push_back(cycle);
        accept_time.push_back($realtime);
        samples++;
        if (dut.block_end) begin
          job_cycle = cycle;
        end
      end
      #0.5 load_tx_word();
    end
    if (core_rst_n && tx_tready && ready_first < 0) begin
      ready_first = cycle;
    end
  end

  // drive the receive stream, one beat every rx_gap adc cycles
  always @(posedge adc_clk) begin
    if (rx_tvalid && rx_tready) begin
      rx_value.push_back(rx_tdata);
      rx_time.push_back($realtime);
      rx_index.push_back(rx_count);
      rx_lookup[rx_tdata] = rx_count;
      rx_count++;
    end
    #0.5;
    if (rx_run && rx_countdown == 0) begin
      rx_tvalid = 1'b1;
      rx_tdata = next_random()[47:0];
      rx_countdown = rx_gap - 1;
    end else begin
      rx_tvalid = 1'b0;
      if (rx_countdown > 0) rx_countdown--;
    end
  end

  // check every residual against the paired receive sample
  always @(posedge core_clk) begin
    if (core_rst_n && res_tvalid && res_tready) begin
      longint tx_cycle;
      real    tx_at;
      tx_cycle = accept_cycle.pop_front();
      tx_at = accept_time.pop_front();
      residuals++;
      if (int'(cycle - tx_cycle) > pipeline_max) pipeline_max = int'(cycle - tx_cycle);
      if (int'(cycle - tx_cycle) < pipeline_min) pipeline_min = int'(cycle - tx_cycle);
      signature = signature * 31 + longint'(res_tdata) + longint'(res_tuser);
      if (check_offset) begin
        check_pairing_offset();
      end else if (res_tuser) begin
        flagged++;
        if (after_reset) flagged_after_reset++;
        if (res_tdata != '0) fail($sformatf("flagged residual %0d carries data %h", residuals, res_tdata));
      end else begin
        logic [63:0] expected;
        bit          matched;
        matched = 1'b0;
        if (after_reset) unflagged_after_reset++;
        while (!matched && rx_value.size() > 0) begin
          for (int k = 0; k < 4; k++) begin
            expected[16*k+:16] = residual_of(rx_value[0][12*k+:12]);
          end
          if (expected == res_tdata) begin
            int latency;
            real later;
            later = (rx_time[0] > tx_at) ? rx_time[0] : tx_at;
            latency = int'($ceil(($realtime - later) / CORE_PERIOD - 0.01));
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
            latency = int'($ceil(($realtime - rx_time[0]) / CORE_PERIOD - 0.01));
            if (latency > receive_max) receive_max = latency;
            if (latency < receive_min) receive_min = latency;
            void'(rx_value.pop_front());
            void'(rx_time.pop_front());
            void'(rx_index.pop_front());
            matched = 1'b1;
          end else if (rx_index[0] < reset_mark) begin
            void'(rx_value.pop_front());
            void'(rx_time.pop_front());
            void'(rx_index.pop_front());
          end else begin
            break;
          end
        end
        if (!matched) fail($sformatf("residual %0d = %h pairs with no receive sample", residuals, res_tdata));
      end
    end
  end

  // Hold the distance between a residual's transmit and receive sample numbers. A lost entry advances
  // both, so only a restart, which flags a residual that still carries its receive sample, may move it.
  task automatic check_pairing_offset();
    logic [47:0] receive;
    int          offset;
    if (res_tuser && res_tdata == '0) return;
    for (int k = 0; k < 4; k++) begin
      receive[12*k+:12] = res_tdata[16*k+4+:12];
    end
    if (!rx_lookup.exists(receive)) begin
      fail($sformatf("residual %0d = %h pairs with no receive sample", residuals, res_tdata));
      return;
    end
    offset = rx_lookup[receive] - residuals;
    if (res_tuser) begin
      restarts++;
      $display("spine smoke: restart at residual %0d with receive sample %0d", residuals, rx_lookup[receive]);
    end else if (offset_known && offset != pair_offset) begin
      fail($sformatf("residual %0d pairs with receive sample %0d, %0d places from its own", residuals,
                     rx_lookup[receive], offset - pair_offset));
    end else begin
      offset_checked++;
    end
    pair_offset = offset;
    offset_known = 1'b1;
  endtask

  // measure the solver result against x(n0)
  always @(posedge core_clk) begin
    if (dut.left_solver_valid && dut.left_solver_index == 4'(SOLVER_WORDS - 1) && job_cycle >= 0) begin
      int solver_cycles;
      solver_cycles = int'(cycle - job_cycle);
      if (solver_cycles > solver_cycles_max) solver_cycles_max = solver_cycles;
      solver_jobs++;
      job_cycle = -1;
    end
  end

  task automatic wait_samples(input int count);
    int target;
    target = samples + count;
    while (samples < target) @(posedge core_clk);
  endtask

  initial begin
    cycle = 0;
    last_accept = 0;
    random_state = 64'h9e37_79b9_7f4a_7c15;
    errors = 0;
    samples = 0;
    rx_count = 0;
    reset_mark = 0;
    residuals = 0;
    flagged = 0;
    flagged_after_reset = 0;
    unflagged_after_reset = 0;
    latency_max = 0;
    latency_min = 1000;
    pipeline_min = 1000;
    receive_min = 1000;
    receive_max = 0;
    pipeline_max = 0;
    interval_min = 1000;
    interval_max = 0;
    interval_sum = 0;
    interval_count = 0;
    fast_run = 0;
    fast_run_best = 0;
    fast_short = 0;
    solver_cycles_max = 0;
    solver_jobs = 0;
    job_cycle = -1;
    signature = 0;
    measure_steady = 1'b0;
    measure_fast = 1'b0;
    after_reset = 1'b0;
    rx_gap = 20;
    rx_run = 1'b0;
    rx_countdown = 0;
    check_offset = 1'b0;
    offset_known = 1'b0;
    pair_offset = 0;
    restarts = 0;
    offset_checked = 0;
    ready_first = -1;
    config_next = 0;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    tx_tvalid = 1'b0;
    tx_tdata = '0;
    tx_tuser = 1'b0;
    tx_tlast = 1'b0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    res_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // release both resets with transmit offered from the start
    $display("spine smoke: reset");
    #300;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    release_cycle = cycle;
    load_tx_word();
    tx_tvalid = 1'b1;
    #500;
    adc_rst_n = 1'b1;

    // start the receive stream late so that the first passes run without it
    repeat (600) @(posedge core_clk);
    if (ready_first - release_cycle < HISTORY_WORDS) fail("tx_tready rose before the history was zeroed");
    if (scan_out != '0) fail("scan_out not tied off");
    $display("spine smoke: tx_tready first high %0d cycles after the core reset release", ready_first - release_cycle);
    rx_run = 1'b1;

    // run with the receive side setting the pace
    $display("spine smoke: %0d samples at one receive beat per 20 adc cycles", STEADY_SAMPLES);
    wait_samples(40);
    measure_steady = 1'b1;
    wait_samples(STEADY_SAMPLES - 40);
    measure_steady = 1'b0;
    if (interval_min < 79 || interval_max > 81) fail($sformatf("sample interval %0d to %0d", interval_min, interval_max));
    if (interval_sum < 79.9 * interval_count || interval_sum > 80.1 * interval_count) fail("mean sample interval off 80");
    $display("spine smoke: sample interval %0d to %0d cycles, mean %0.3f", interval_min, interval_max,
             real'(interval_sum) / interval_count);

    // let the receive side run ahead so that the passes set the pace
    $display("spine smoke: %0d samples at one receive beat per 18 adc cycles", FAST_SAMPLES);
    rx_gap = 18;
    measure_fast = 1'b1;
    wait_samples(FAST_SAMPLES);
    measure_fast = 1'b0;
    rx_gap = 20;
    if (fast_short > 0) fail("a pass shorter than PASS_SLOTS");
    if (fast_run_best < 5) fail($sformatf("only %0d back-to-back passes of %0d cycles", fast_run_best, PASS_SLOTS));
    $display("spine smoke: %0d back-to-back passes of %0d cycles", fast_run_best, PASS_SLOTS);
    wait_samples(20);
    if (flagged == 0) fail("no flagged residual before the receive stream started");

    // reset the converter side alone in mid-traffic
    $display("spine smoke: adc reset for 8 adc cycles");
    @(posedge adc_clk);
    #3;
    adc_rst_n = 1'b0;
    reset_mark = rx_count + 1;
    after_reset = 1'b1;
    repeat (8) @(posedge adc_clk);
    #3;
    adc_rst_n = 1'b1;
    wait_samples(RESET_SAMPLES);
    rx_run = 1'b0;
    repeat (400) @(posedge core_clk);
    if (flagged_after_reset == 0) fail("no flagged residual after the adc reset");
    if (unflagged_after_reset < RESET_SAMPLES / 2) fail("pairing did not resume after the adc reset");
    $display("spine smoke: %0d flagged and %0d paired residuals after the adc reset",
             flagged_after_reset, unflagged_after_reset);

    // stall the residual stream past what the lost count can hold
    $display("spine smoke: res_tready low for %0d sample periods", STALL_PERIODS);
    rx_run = 1'b1;
    wait_samples(20);
    check_offset = 1'b1;
    wait_samples(4);
    res_tready = 1'b0;
    repeat (STALL_PERIODS * 20) @(posedge adc_clk);
    res_tready = 1'b1;
    rx_run = 1'b0;
    repeat (DRAIN_PERIODS * 80) @(posedge core_clk);
    rx_run = 1'b1;
    wait_samples(40);
    rx_run = 1'b0;
    repeat (400) @(posedge core_clk);
    check_offset = 1'b0;
    if (restarts != 1) fail($sformatf("%0d restarts after the stall, expected 1", restarts));
    if (offset_checked < 40) fail($sformatf("only %0d paired residuals checked around the stall", offset_checked));
    $display("spine smoke: %0d paired residuals kept their distance across the stall", offset_checked);

    // report
    if (solver_jobs == 0) fail("no solver result seen");
    if (residuals < samples - 2) fail($sformatf("%0d samples but %0d residuals", samples, residuals));
    $display("spine smoke: %0d samples, %0d residuals, %0d flagged", samples, residuals, flagged);
    $display("spine smoke: residual %0d to %0d cycles after the transmit handshake", pipeline_min, pipeline_max);
    $display("spine smoke: residual latency %0d to %0d cycles after the later sample", latency_min, latency_max);
    $display("spine smoke: residual %0d to %0d cycles after the receive handshake", receive_min, receive_max);
    $display("spine smoke: solver index 10 at the partition ports %0d cycles after x(n0), %0d jobs",
             solver_cycles_max, solver_jobs);
    $display("SIGNATURE %016h", signature);
    if (latency_max >= SAMPLE_CYCLES) fail("residual latency over one sample period");
    if (errors == 0) begin
      $display("SPINE PASS");
    end else begin
      $display("SPINE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2500us;
    $display("SPINE FAIL: watchdog");
    $finish;
  end

endmodule
