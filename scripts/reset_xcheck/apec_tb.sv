// Top-level reset check

`timescale 1ns/1ps

module reset_xcheck_tb;
  import apec_pkg::*;

  localparam real CORE_HALF_PERIOD_NS = 3.571;
  localparam real ADC_HALF_PERIOD_NS = 14.2855;
  localparam real RESET_NS = 229.0;
  localparam int RUN_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

  logic                               core_clk;
  logic                               core_rst_n;
  logic                               adc_clk;
  logic                               adc_rst_n;
  logic [SAMPLE_WIDTH*TX_PORTS-1:0]   tx_tdata;
  logic                               tx_tuser;
  logic                               tx_tlast;
  logic                               tx_tvalid;
  wire                                tx_tready;
  logic [SAMPLE_WIDTH*RX_PORTS-1:0]   rx_tdata;
  logic                               rx_tvalid;
  wire                                rx_tready;
  wire  [RESIDUAL_WIDTH*RX_PORTS-1:0] res_tdata;
  wire                                res_tuser;
  wire                                res_tvalid;
  logic                               res_tready;
  logic                               scan_en;
  logic                               test_mode;
  logic [SCAN_CHAINS-1:0]             scan_in;
  wire  [SCAN_CHAINS-1:0]             scan_out;

  logic released = 1'b0;
  logic ready_seen = 1'b0;
  int   samples = 0;
  int   unknowns = 0;
  string sdf_file;

  // Test with a reduction, because Icarus reads $isunknown of a concatenation of variables as 1.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  apec dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .tx_tdata   (tx_tdata),
    .tx_tuser   (tx_tuser),
    .tx_tlast   (tx_tlast),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (tx_tready),
    .rx_tdata   (rx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .res_tdata  (res_tdata),
    .res_tuser  (res_tuser),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Annotate the flop delays
  // Icarus lets a flop behind a longer clock path capture its neighbour's new value unless the
  // flop outputs have a delay.
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
  end

  // Start both clocks from X
  initial begin
    #1 core_clk = 1'b0;
    forever #CORE_HALF_PERIOD_NS core_clk = ~core_clk;
  end

  initial begin
    #2 adc_clk = 1'b0;
    forever #ADC_HALF_PERIOD_NS adc_clk = ~adc_clk;
  end

  // Reset with every other input unknown, then idle
  initial begin
    #5;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    $display("reset_xcheck: core_rst_n and adc_rst_n asserted at %0.3f ns with every other input X", $realtime);
    #RESET_NS;
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    tx_tdata = '0;
    tx_tuser = 1'b0;
    tx_tlast = 1'b0;
    tx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tvalid = 1'b0;
    res_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    released = 1'b1;
    $display("reset_xcheck: resets released at %0.3f ns, inputs idle", $realtime);

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (tx_tready === 1'b1 && !ready_seen) begin
        ready_seen = 1'b1;
        $display("reset_xcheck: tx_tready rose %0d core cycles after release", cycle);
      end
      if (cycle % 200 == 0)
        $display("reset_xcheck: %0d core cycles after release, %0d unknown samples", cycle, unknowns);
    end
    $display("reset_xcheck: tx_tready %b, rx_tready %b, res_tvalid %b, res_tuser %b at the end",
      tx_tready, rx_tready, res_tvalid, res_tuser);
    if (unknowns == 0)
      $display("reset_xcheck: no control output unknown in %0d samples", samples);
    else
      $display("reset_xcheck: %0d of %0d samples had an unknown control output", unknowns, samples);
    $finish;
  end

  // Sample the control outputs on both clocks
  always @(negedge core_clk or negedge adc_clk) begin
    if (released) begin
      samples++;
      if (unknown({tx_tready, rx_tready, res_tvalid, res_tuser}) ||
          (res_tvalid === 1'b1 && unknown(res_tdata))) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT)
          $display("reset_xcheck: %0.3f ns: tx_tready %b, rx_tready %b, res_tvalid %b, res_tuser %b, res_tdata %h",
            $realtime, tx_tready, rx_tready, res_tvalid, res_tuser, res_tdata);
      end
    end
  end

endmodule
