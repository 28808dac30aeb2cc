// Solver and Gram unit testbench

`timescale 1ns / 1ps

module solver_tb;
  import apec_pkg::*;

  localparam int VECTOR_WORDS = 32768;
  localparam int HISTORY_DEPTH = 4096;
  localparam int GRAM_LIMIT = 20;
  localparam int SOLVER_LIMIT = 140;
  localparam int REACH_DELAY = 9;
  localparam int MISMATCH_PRINTS = 20;
  localparam int WATCHDOG_CYCLES = 2000000;

  localparam logic [3:0] TAG_RESET = 4'h1;
  localparam logic [3:0] TAG_SAMPLE = 4'h2;
  localparam logic [3:0] TAG_CHECK = 4'h3;
  localparam logic [3:0] TAG_LAG = 4'h4;
  localparam logic [3:0] TAG_RESULT = 4'h5;
  localparam logic [3:0] TAG_END = 4'hF;

  localparam int WORD = TX_PORTS * SAMPLE_WIDTH;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // devices under test
  logic reach_valid = 1'b0;
  logic [1:0] reach_index = '0;
  logic [2*WORD-1:0] reach_data = '0;
  logic sample_valid = 1'b0;
  logic [WORD-1:0] sample_data = '0;
  logic [3:0][LAG_WIDTH-1:0] gram_lag0;
  logic [2:0][LAG_WIDTH-1:0] gram_lag1;
  logic [1:0][LAG_WIDTH-1:0] gram_lag2;
  logic [LAG_WIDTH-1:0] gram_lag3;
  logic lags_ready;

  logic start = 1'b0;
  logic direct = 1'b0;
  logic [DELTA_WIDTH-1:0] delta = '0;
  logic [9:0][LAG_WIDTH-1:0] direct_lag = '0;
  logic [3:0][LAG_WIDTH-1:0] lag0;
  logic [2:0][LAG_WIDTH-1:0] lag1;
  logic [1:0][LAG_WIDTH-1:0] lag2;
  logic [LAG_WIDTH-1:0] lag3;
  logic busy;
  logic [SOLVER_WIDTH-1:0] solver_data;
  logic [3:0] solver_index;
  logic solver_valid;

  apec_gram u_gram (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .reach_valid  (reach_valid),
    .reach_index  (reach_index),
    .reach_data   (reach_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .lag0         (gram_lag0),
    .lag1         (gram_lag1),
    .lag2         (gram_lag2),
    .lag3         (gram_lag3),
    .lags_ready   (lags_ready)
  );

  assign lag0 = direct ? direct_lag[3:0] : gram_lag0;
  assign lag1 = direct ? direct_lag[6:4] : gram_lag1;
  assign lag2 = direct ? direct_lag[8:7] : gram_lag2;
  assign lag3 = direct ? direct_lag[9] : gram_lag3;

  apec_solver u_solver (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .lag0         (lag0),
    .lag1         (lag1),
    .lag2         (lag2),
    .lag3         (lag3),
    .delta        (delta),
    .busy         (busy),
    .solver_data  (solver_data),
    .solver_index (solver_index),
    .solver_valid (solver_valid)
  );

  // shared state of the checks
  logic [63:0] vectors [VECTOR_WORDS];
  logic [WORD-1:0] history [HISTORY_DEPTH];
  int samples = 0;
  int lag_updates = 0;
  int errors = 0;
  int jobs_started = 0;
  int jobs_checked = 0;
  int gram_checks = 0;
  longint accept_cycle = 0;
  longint start_cycle = 0;
  int gram_worst = 0;
  int solver_worst = 0;
  logic job_active = 1'b0;
  logic [3:0] expected_index = '0;
  logic [SOLVER_WIDTH-1:0] expected [SOLVER_WORDS];

  function automatic void report_error(input string message);
    errors++;
    if (errors <= MISMATCH_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // watch the Gram latency
  always @(posedge core_clk) begin
    if (!rst_n) begin
      lag_updates <= 0;
    end else if (lags_ready) begin
      lag_updates <= lag_updates + 1;
      if (int'(cycle - accept_cycle) > gram_worst) begin
        gram_worst <= int'(cycle - accept_cycle);
      end
      if (cycle - accept_cycle >= GRAM_LIMIT) begin
        report_error($sformatf("lags ready %0d cycles after the accept", cycle - accept_cycle));
      end
    end
  end

  // compare the broadcast words
  always @(posedge core_clk) begin
    if (rst_n && solver_valid) begin
      if (!job_active) begin
        report_error("solver word without a job");
      end else begin
        if (solver_index != expected_index) begin
          report_error($sformatf("job %0d: index %0d, expected %0d", jobs_started, solver_index,
                                 expected_index));
        end else if (solver_data != expected[solver_index]) begin
          report_error($sformatf("job %0d word %0d: got %06h, expected %06h", jobs_started,
                                 solver_index, solver_data, expected[solver_index]));
        end
        expected_index <= expected_index + 4'd1;
        if (solver_index == 4'(SOLVER_WORDS - 1)) begin
          job_active <= 1'b0;
          jobs_checked <= jobs_checked + 1;
          if (int'(cycle - start_cycle) > solver_worst) begin
            solver_worst <= int'(cycle - start_cycle);
          end
        end
      end
    end
  end

  // stop a hung run
  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "watchdog expired after %0d cycles", cycle);
    end
  end

  function automatic logic [WORD-1:0] sample_at(input int time_index);
    return time_index < 0 ? '0 : history[time_index];
  endfunction

  function automatic logic [2*WORD-1:0] reach_pair(input int n, input int pair_index);
    logic [WORD-1:0] younger;
    logic [WORD-1:0] older;
    logic [2*WORD-1:0] pair;
    younger = sample_at(n - TAPS - 2 * pair_index);
    older = sample_at(n - TAPS - 2 * pair_index - 1);
    for (int p = 0; p < TX_PORTS; p++) begin
      pair[2*SAMPLE_WIDTH*p +: SAMPLE_WIDTH] = younger[SAMPLE_WIDTH*p +: SAMPLE_WIDTH];
      pair[2*SAMPLE_WIDTH*p+SAMPLE_WIDTH +: SAMPLE_WIDTH] = older[SAMPLE_WIDTH*p +: SAMPLE_WIDTH];
    end
    return pair;
  endfunction

  // Change stimulus 1 ns after the rising edge. Gated clocks in the design rise in a
  // later scheduling pass of the same time step, so inputs changed at the edge would race them.
  task automatic next_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_job_done();
    while (job_active) begin
      next_cycle();
    end
  endtask

  // present the four reach slots, then the sample
  task automatic feed_sample(input logic [WORD-1:0] value);
    for (int slot = 0; slot < REACH_SLOTS; slot++) begin
      next_cycle();
      reach_valid <= 1'b1;
      reach_index <= 2'(slot);
      reach_data <= slot < 2 ? reach_pair(samples, slot) : (2*WORD)'({$urandom, $urandom, $urandom});
    end
    next_cycle();
    reach_valid <= 1'b0;
    reach_data <= '0;
    wait_cycles(20 + $urandom_range(0, 20));
    sample_valid <= 1'b1;
    sample_data <= value;
    next_cycle();
    sample_valid <= 1'b0;
    accept_cycle = cycle - 1;
    history[samples] = value;
    samples++;
    wait_cycles(REACH_DELAY - REACH_SLOTS);
  endtask

  task automatic run_check(inout int pointer);
    logic [63:0] header;
    logic [9:0][LAG_WIDTH-1:0] lags;
    logic [9:0][LAG_WIDTH-1:0] observed;
    header = vectors[pointer];
    pointer++;
    for (int i = 0; i < 10; i++) begin
      if (vectors[pointer][63:60] != TAG_LAG) begin
        $fatal(1, "vector word %0d is not a lag", pointer);
      end
      lags[i] = vectors[pointer][LAG_WIDTH-1:0];
      pointer++;
    end

    wait_job_done();

    // check the Gram lags of this sample
    if (!header[32]) begin
      while (lag_updates < samples) begin
        next_cycle();
      end
      observed = {gram_lag3, gram_lag2, gram_lag1, gram_lag0};
      gram_checks++;
      for (int i = 0; i < 10; i++) begin
        if (observed[i] != lags[i]) begin
          report_error($sformatf("sample %0d lag word %0d: got %09h, expected %09h", samples - 1, i,
                                 observed[i], lags[i]));
        end
      end
    end

    // start the job
    for (int i = 0; i < SOLVER_WORDS; i++) begin
      if (vectors[pointer][63:60] != TAG_RESULT) begin
        $fatal(1, "vector word %0d is not a result", pointer);
      end
      expected[i] = vectors[pointer][SOLVER_WIDTH-1:0];
      pointer++;
    end
    next_cycle();
    direct <= header[32];
    direct_lag <= lags;
    delta <= header[DELTA_WIDTH-1:0];
    start <= 1'b1;
    expected_index <= '0;
    job_active <= 1'b1;
    jobs_started++;
    next_cycle();
    start <= 1'b0;
    start_cycle = cycle - 1;

    // Scramble the job inputs so that a solver reading them after the start fails.
    for (int i = 0; i < 10; i++) begin
      direct_lag[i] <= LAG_WIDTH'({$urandom, $urandom});
    end
    delta <= $urandom;
  endtask

  initial begin
    string path;
    int pointer;
    int streams;
    logic [63:0] entry;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/solver_vectors.hex";
    end
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    $display("loaded vectors from %s", path);

    pointer = 0;
    streams = 0;
    forever begin
      entry = vectors[pointer];
      case (entry[63:60])
        TAG_RESET: begin
          wait_job_done();
          next_cycle();
          rst_n <= 1'b0;
          direct <= 1'b0;
          wait_cycles(3);
          rst_n <= 1'b1;
          wait_cycles(2);
          samples = 0;
          streams++;
          $display("stream %0d at vector word %0d, %0d jobs checked so far", streams, pointer,
                   jobs_checked);
          pointer++;
        end
        TAG_SAMPLE: begin
          feed_sample(entry[WORD-1:0]);
          pointer++;
        end
        TAG_CHECK: begin
          run_check(pointer);
        end
        TAG_END: begin
          break;
        end
        default: begin
          $fatal(1, "unknown vector word %016h at %0d", entry, pointer);
        end
      endcase
    end

    wait_job_done();
    wait_cycles(4);
    $display("gram checks %0d, jobs %0d of %0d, errors %0d", gram_checks, jobs_checked, jobs_started,
             errors);
    $display("worst gram update %0d cycles, worst solver job %0d cycles (start to last word)",
             gram_worst, solver_worst);
    if (errors != 0 || jobs_checked != jobs_started || jobs_started == 0) begin
      $fatal(1, "FAIL");
    end
    if (solver_worst >= SOLVER_LIMIT) begin
      $fatal(1, "FAIL: solver job takes %0d cycles", solver_worst);
    end
    $display("PASS");
    $finish;
  end

endmodule
