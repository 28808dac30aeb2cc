// Partition reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_PERIOD_NS = 3.571;
  localparam real RESET_NS = 229.0;
  localparam int RUN_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

  logic        core_clk;
  logic        core_rst_n;
  logic [71:0] regressor_data;
  logic [5:0]  regressor_word;
  logic [2:0]  regressor_slot;
  logic [11:0] desired_sample;
  logic        desired_valid;
  logic [23:0] solver_data;
  logic [3:0]  solver_index;
  logic        solver_valid;
  logic [5:0]  config_step_size;
  logic        config_update;
  logic        config_clear;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  wire  [15:0] residual_sample;
  wire         residual_valid;
  wire  [3:0]  scan_out;

  logic        released = 1'b0;
  int          samples = 0;
  int          unknowns = 0;
  string       sdf_file;

  // Test with a reduction, because Icarus reads $isunknown of a concatenation of variables as 1.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  apec_channel dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .regressor_data   (regressor_data),
    .regressor_word   (regressor_word),
    .regressor_slot   (regressor_slot),
    .desired_sample   (desired_sample),
    .desired_valid    (desired_valid),
    .solver_data      (solver_data),
    .solver_index     (solver_index),
    .solver_valid     (solver_valid),
    .config_step_size (config_step_size),
    .config_update    (config_update),
    .config_clear     (config_clear),
    .residual_sample  (residual_sample),
    .residual_valid   (residual_valid),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Annotate the flop delays
  // Icarus lets a flop behind a longer clock path capture its neighbour's new value unless the
  // flop outputs have a delay.
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
  end

  // Start the clock from X
  initial begin
    #1 core_clk = 1'b0;
    forever #CORE_HALF_PERIOD_NS core_clk = ~core_clk;
  end

  // Reset with every other input unknown, then idle
  initial begin
    #5 core_rst_n = 1'b0;
    $display("reset_xcheck: core_rst_n asserted at %0.3f ns with every other input X", $realtime);
    #RESET_NS;
    core_rst_n = 1'b1;
    regressor_data = '0;
    regressor_word = '0;
    regressor_slot = '0;
    desired_sample = '0;
    desired_valid = 1'b0;
    solver_data = '0;
    solver_index = '0;
    solver_valid = 1'b0;
    config_step_size = '0;
    config_update = 1'b0;
    config_clear = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    released = 1'b1;
    $display("reset_xcheck: core_rst_n released at %0.3f ns, inputs idle", $realtime);

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle % 200 == 0)
        $display("reset_xcheck: %0d cycles after release, %0d unknown samples", cycle, unknowns);
    end
    $display("reset_xcheck: residual_valid %b, scan_out %b at the end", residual_valid, scan_out);
    if (unknowns == 0)
      $display("reset_xcheck: no control output unknown in %0d samples", samples);
    else
      $display("reset_xcheck: %0d of %0d samples had an unknown control output", unknowns, samples);
    $finish;
  end

  // Sample the control outputs
  // Leave scan_out unchecked, because it carries nothing outside shift mode and each chain ends on a
  // datapath flop without reset.
  always @(negedge core_clk) begin
    if (released) begin
      samples++;
      if (unknown(residual_valid) || (residual_valid === 1'b1 && unknown(residual_sample))) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT)
          $display("reset_xcheck: %0.3f ns: residual_valid %b, residual_sample %h, scan_out %b",
            $realtime, residual_valid, residual_sample, scan_out);
      end
    end
  end

endmodule
