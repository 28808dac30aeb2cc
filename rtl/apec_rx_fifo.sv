// Receive FIFO

module apec_rx_fifo
  import apec_pkg::*;
(
  input  logic                                adc_clk,
  input  logic                                write_rst_n,
  input  logic                                write_rst_async_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [SAMPLE_WIDTH*RX_PORTS-1:0]    rx_tdata,
  input  logic                                rx_tvalid,
  output logic                                rx_tready,

  input  logic                                core_clk,
  input  logic                                read_rst_n,
  input  logic                                adc_rst_n,
  input  logic                                pop,
  output logic [SAMPLE_WIDTH*RX_PORTS:0]      read_entry,
  output logic                                not_empty,
  output logic                                full,
  output logic                                read_hold,
  output logic                                overrun_seen
);

  localparam int ENTRY_WIDTH = SAMPLE_WIDTH * RX_PORTS + 1;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH) + 1;
  localparam int INDEX_WIDTH = POINTER_WIDTH - 1;

  logic                               write_halted;
  logic                               write_clear_request_n;
  logic                               write_clear_n;
  logic                               overrun;
  logic                               overrun_done_seen;
  logic                               write_stop;
  logic                               input_valid;
  logic [SAMPLE_WIDTH*RX_PORTS-1:0]   input_data;

  logic [POINTER_WIDTH-1:0]           write_pointer;
  logic [POINTER_WIDTH-1:0]           write_gray;
  logic [POINTER_WIDTH-1:0]           write_pointer_next;
  logic [POINTER_WIDTH-1:0]           read_gray_sync;
  logic                               write_full;
  logic                               write_empty;
  logic                               write_sample;
  logic                               write_marker;
  logic                               write_entry;
  logic                               sample_discarded;
  logic                               overflow;
  logic [ENTRY_WIDTH-1:0]             write_value;
  logic [LOST_WIDTH-1:0]              lost_count;
  logic [ENTRY_WIDTH-1:0]             storage [FIFO_DEPTH];

  logic                               read_running;
  logic                               overrun_done;
  logic [POINTER_WIDTH-1:0]           read_pointer;
  logic [POINTER_WIDTH-1:0]           read_gray;
  logic [POINTER_WIDTH-1:0]           read_pointer_next;
  logic [POINTER_WIDTH-1:0]           write_gray_sync;

  // accept every beat while out of reset
  assign rx_tready = write_rst_n;

  // The write reset asserts asynchronously. Sample it and the handshake before they act, so that the
  // pointer and the entries only ever see registers that have a whole adc_clk period to settle, or
  // the write side's clear.
  always_ff @(posedge adc_clk) begin
    write_halted <= ~write_rst_n;
    input_valid <= rx_tvalid & rx_tready;
    if (rx_tvalid) begin
      input_data <= rx_tdata;
    end
  end

  // Clear the write side while both the write side is in reset and the read side is held
  // The request is low only while read_running is low, that is once the core has stopped reading.
  // It rises with the write reset's input, so the clear ends at the same adc_clk edge as the write
  // reset (or one edge apart where the release meets a synchronizer's capture window), before the
  // first sample can be written. It asserts through the flip-flops' reset pins, so it waits for no
  // clock edge and does not depend on scan_en.
  assign write_clear_request_n = write_rst_async_n | read_running;

  apec_reset_sync u_write_clear_sync (
    .clk         (adc_clk),
    .async_rst_n (write_clear_request_n),
    .test_mode   (test_mode),
    .rst_n       (write_clear_n)
  );

  // decide between sample, lost marker and discard
  apec_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk      (adc_clk),
    .rst_n    (1'b1),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign write_full = (write_gray == {~read_gray_sync[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                      read_gray_sync[POINTER_WIDTH-3:0]});
  assign write_empty = (write_gray == read_gray_sync);
  assign write_stop = write_halted | overrun | overrun_done_seen;
  assign write_sample = input_valid & ~write_stop & (lost_count == '0) & ~write_full;
  assign write_marker = ~write_sample & ~write_stop & (lost_count != '0) & ~write_full;
  assign write_entry = write_sample | write_marker;
  assign sample_discarded = input_valid & ~write_stop & ~write_sample & ~write_marker;
  assign overflow = sample_discarded & (lost_count == '1);
  assign write_value = write_marker ? {1'b1, {(ENTRY_WIDTH-1){1'b0}}} : {1'b0, input_data};
  assign write_pointer_next = write_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge adc_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_entry) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // count discarded samples
  always_ff @(posedge adc_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      lost_count <= '0;
    end else if (overflow) begin
      lost_count <= '0;
    end else if (sample_discarded) begin
      lost_count <= lost_count + LOST_WIDTH'(1);
    end else if (~input_valid & write_marker) begin
      lost_count <= lost_count - LOST_WIDTH'(1);
    end
  end

  // Enter overrun when a sample is lost beyond the count. Writes stay stopped until the core has
  // emptied the FIFO and has seen the overrun end, so that its discard never takes a new sample.
  apec_sync u_overrun_done_sync (
    .clk      (adc_clk),
    .rst_n    (1'b1),
    .async_in (overrun_done),
    .sync_out (overrun_done_seen)
  );

  always_ff @(posedge adc_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      overrun <= 1'b0;
    end else if (overflow) begin
      overrun <= 1'b1;
    end else if (overrun_done_seen & write_empty) begin
      overrun <= 1'b0;
    end
  end

  // write one gated entry per cycle
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    apec_clock_gate u_entry_gate (
      .clk       (adc_clk),
      .enable    (write_entry & (write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge entry_clk or negedge write_clear_n) begin
      if (!write_clear_n) begin
        entry <= '0;
      end else begin
        entry <= write_value;
      end
    end

    assign storage[i] = entry;
  end

  // take the adc reset on core_clk
  apec_sync u_adc_reset_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (adc_rst_n),
    .sync_out (read_running)
  );

  assign read_hold = ~read_running;

  // compare the pointers on core_clk
  apec_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign not_empty = read_running & (read_gray != write_gray_sync);
  assign full = read_running & (read_gray == {~write_gray_sync[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                              write_gray_sync[POINTER_WIDTH-3:0]});
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_hold) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop & not_empty) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // report an empty FIFO in overrun
  apec_sync u_overrun_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (overrun),
    .sync_out (overrun_seen)
  );

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overrun_done <= 1'b0;
    end else begin
      overrun_done <= overrun_seen & ~not_empty & read_running;
    end
  end

  // The entry crosses without a synchronizer. It was written at least two read-side cycles before
  // its write pointer shows here, so it is stable whenever it is read.
  assign read_entry = storage[read_pointer[INDEX_WIDTH-1:0]];

endmodule
