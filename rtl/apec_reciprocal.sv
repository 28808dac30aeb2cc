// Solver reciprocal

module apec_reciprocal
  import apec_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    cancel,
  input  logic [SOLVER_WIDTH-1:0] divisor,
  output logic                    busy,
  output logic                    done,
  output logic [SOLVER_WIDTH-1:0] result
);

  localparam int DIGITS = SOLVER_WIDTH / 2;
  localparam int REMAINDER_WIDTH = SOLVER_WIDTH + 2;
  localparam int DIVIDEND_SHIFT = 2 * SOLVER_FRAC;
  localparam int SATURATION_LIMIT = 1 << (DIVIDEND_SHIFT - SOLVER_WIDTH + 1);
  localparam int FIRST_REMAINDER = 1 << (DIVIDEND_SHIFT - 2 * DIGITS);
  localparam logic [SOLVER_WIDTH-1:0] WORD_MAX = {1'b0, {(SOLVER_WIDTH - 1){1'b1}}};

  logic [REMAINDER_WIDTH-1:0] divisor_single;
  logic [REMAINDER_WIDTH-1:0] divisor_double;
  logic [REMAINDER_WIDTH-1:0] divisor_triple;
  logic [SOLVER_WIDTH-1:0]    remainder;
  logic [SOLVER_WIDTH-2:0]    quotient;
  logic [3:0]                 count;
  logic                       saturate;
  logic                       preparing;

  logic [REMAINDER_WIDTH-1:0] shifted;
  logic [REMAINDER_WIDTH:0]   minus_single;
  logic [REMAINDER_WIDTH:0]   minus_double;
  logic [REMAINDER_WIDTH:0]   minus_triple;
  logic [1:0]                 digit;
  logic [SOLVER_WIDTH-1:0]    next_remainder;
  logic [REMAINDER_WIDTH-1:0] divisor_wide;

  assign divisor_wide = {{(REMAINDER_WIDTH - SOLVER_WIDTH){divisor[SOLVER_WIDTH-1]}}, divisor};
  assign divisor_double = {divisor_single[REMAINDER_WIDTH-2:0], 1'b0};

  // select one radix-4 digit
  assign shifted = {remainder, 2'b00};
  assign minus_single = {1'b0, shifted} - {1'b0, divisor_single};
  assign minus_double = {1'b0, shifted} - {1'b0, divisor_double};
  assign minus_triple = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!minus_triple[REMAINDER_WIDTH]) begin
      digit = 2'd3;
      next_remainder = minus_triple[SOLVER_WIDTH-1:0];
    end else if (!minus_double[REMAINDER_WIDTH]) begin
      digit = 2'd2;
      next_remainder = minus_double[SOLVER_WIDTH-1:0];
    end else if (!minus_single[REMAINDER_WIDTH]) begin
      digit = 2'd1;
      next_remainder = minus_single[SOLVER_WIDTH-1:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[SOLVER_WIDTH-1:0];
    end
  end

  // iterate over the quotient digits
  // The divisor is only captured in the start cycle, because it comes through the register file
  // read mux. Its multiple and the saturation test take the next cycle, before the first digit.
  // The top quotient bit is shifted out. It can only be set when the result saturates.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_single <= '0;
      divisor_triple <= '0;
      remainder <= '0;
      quotient <= '0;
      count <= '0;
      saturate <= 1'b0;
      preparing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (cancel) begin
        count <= '0;
        preparing <= 1'b0;
      end else if (start) begin
        divisor_single <= divisor_wide;
        remainder <= SOLVER_WIDTH'(FIRST_REMAINDER);
        quotient <= '0;
        count <= 4'(DIGITS);
        preparing <= 1'b1;
      end else if (preparing) begin
        divisor_triple <= divisor_single + divisor_double;
        saturate <= $signed(divisor_single) <= $signed(REMAINDER_WIDTH'(SATURATION_LIMIT));
        preparing <= 1'b0;
      end else if (busy) begin
        remainder <= next_remainder;
        quotient <= {quotient[SOLVER_WIDTH-4:0], digit};
        count <= count - 4'd1;
        done <= count == 4'd1;
      end
    end
  end

  assign busy = count != '0;

  // Divisors up to the limit, zero and negative ones give the largest word.
  assign result = saturate ? WORD_MAX : {1'b0, quotient};

endmodule
