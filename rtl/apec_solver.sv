// Projection solver

module apec_solver
  import apec_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  input  logic [3:0][LAG_WIDTH-1:0]     lag0,
  input  logic [2:0][LAG_WIDTH-1:0]     lag1,
  input  logic [1:0][LAG_WIDTH-1:0]     lag2,
  input  logic [LAG_WIDTH-1:0]          lag3,
  input  logic [DELTA_WIDTH-1:0]        delta,
  output logic                          busy,
  output logic [SOLVER_WIDTH-1:0]       solver_data,
  output logic [3:0]                    solver_index,
  output logic                          solver_valid
);

  localparam int ENTRIES = 10;
  localparam int REGISTERS = 16;
  localparam int WIDE = LAG_WIDTH + 1;
  localparam int PRODUCT_WIDTH = 2 * SOLVER_WIDTH;
  localparam int MUL_WIDTH = PRODUCT_WIDTH - SOLVER_FRAC;
  localparam int SUM_WIDTH = MUL_WIDTH + 2;
  localparam int THIRD = SOLVER_WIDTH / 3;
  localparam int EXPONENT_OFFSET = 16;
  localparam int LEFT_SHIFT_MAX = 11;
  localparam int NORM_LAST = 14;
  localparam logic [SOLVER_WIDTH-1:0] WORD_MAX = {1'b0, {(SOLVER_WIDTH - 1){1'b1}}};
  localparam logic [SOLVER_WIDTH-1:0] WORD_MIN = {1'b1, {(SOLVER_WIDTH - 1){1'b0}}};

  // register allocation
  localparam logic [3:0] A00 = 4'd0;
  localparam logic [3:0] A10 = 4'd1;
  localparam logic [3:0] A20 = 4'd2;
  localparam logic [3:0] A30 = 4'd3;
  localparam logic [3:0] A11 = 4'd4;
  localparam logic [3:0] A21 = 4'd5;
  localparam logic [3:0] A31 = 4'd6;
  localparam logic [3:0] A22 = 4'd7;
  localparam logic [3:0] A32 = 4'd8;
  localparam logic [3:0] A33 = 4'd9;
  localparam logic [3:0] L10 = 4'd0;
  localparam logic [3:0] L20 = 4'd10;
  localparam logic [3:0] L30 = 4'd11;
  localparam logic [3:0] D1 = 4'd4;
  localparam logic [3:0] E21 = 4'd5;
  localparam logic [3:0] E31 = 4'd4;
  localparam logic [3:0] T22 = 4'd1;
  localparam logic [3:0] T32 = 4'd6;
  localparam logic [3:0] T33 = 4'd9;
  localparam logic [3:0] M10 = 4'd2;
  localparam logic [3:0] L21 = 4'd3;
  localparam logic [3:0] L31 = 4'd7;
  localparam logic [3:0] D2 = 4'd1;
  localparam logic [3:0] E32 = 4'd6;
  localparam logic [3:0] M21 = 4'd8;
  localparam logic [3:0] M20 = 4'd1;
  localparam logic [3:0] F10 = 4'd5;
  localparam logic [3:0] T30 = 4'd4;
  localparam logic [3:0] T00 = 4'd10;
  localparam logic [3:0] L32 = 4'd3;
  localparam logic [3:0] D3 = 4'd11;
  localparam logic [3:0] M32 = 4'd2;
  localparam logic [3:0] M31 = 4'd9;
  localparam logic [3:0] M30 = 4'd6;
  localparam logic [3:0] F20 = 4'd11;
  localparam logic [3:0] F21 = 4'd7;
  localparam logic [3:0] T11 = 4'd4;
  localparam logic [3:0] T01 = 4'd3;
  localparam logic [3:0] F30 = 4'd8;
  localparam logic [3:0] F31 = 4'd5;
  localparam logic [3:0] F32 = 4'd1;
  localparam logic [3:0] P02 = 4'd0;
  localparam logic [3:0] P01 = 4'd3;
  localparam logic [3:0] P00 = 4'd10;
  localparam logic [3:0] P12 = 4'd7;
  localparam logic [3:0] P11 = 4'd4;
  localparam logic [3:0] P22 = 4'd2;
  localparam logic [3:0] R0 = 4'd12;
  localparam logic [3:0] R1 = 4'd13;
  localparam logic [3:0] R2 = 4'd14;
  localparam logic [3:0] R3 = 4'd15;

  typedef enum logic [1:0] {
    KIND_MAC = 2'd0,
    KIND_RCP = 2'd1,
    KIND_END = 2'd2
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [3:0] dest;
    logic [3:0] a;
    logic [3:0] b;
    logic [3:0] c;
    logic       use_c;
    logic       negate_c;
    logic       subtract;
    logic       use_mul;
  } step_t;

  typedef enum logic [1:0] {
    STATE_IDLE = 2'd0,
    STATE_RUN = 2'd1,
    STATE_BROADCAST = 2'd2
  } state_t;

  function automatic step_t step_mac(input logic [3:0] dest, input logic [3:0] c, input logic [3:0] a,
                                     input logic [3:0] b, input logic use_c, input logic negate_c,
                                     input logic subtract, input logic use_mul);
    step_t step;
    step.kind = KIND_MAC;
    step.dest = dest;
    step.a = a;
    step.b = b;
    step.c = c;
    step.use_c = use_c;
    step.negate_c = negate_c;
    step.subtract = subtract;
    step.use_mul = use_mul;
    return step;
  endfunction

  function automatic step_t step_mul(input logic [3:0] dest, input logic [3:0] a, input logic [3:0] b);
    return step_mac(dest, a, a, b, 1'b0, 1'b0, 1'b0, 1'b1);
  endfunction

  function automatic step_t step_add(input logic [3:0] dest, input logic [3:0] c, input logic [3:0] a,
                                     input logic [3:0] b);
    return step_mac(dest, c, a, b, 1'b1, 1'b0, 1'b0, 1'b1);
  endfunction

  function automatic step_t step_sub(input logic [3:0] dest, input logic [3:0] c, input logic [3:0] a,
                                     input logic [3:0] b);
    return step_mac(dest, c, a, b, 1'b1, 1'b0, 1'b1, 1'b1);
  endfunction

  function automatic step_t step_negated_sub(input logic [3:0] dest, input logic [3:0] c,
                                             input logic [3:0] a, input logic [3:0] b);
    return step_mac(dest, c, a, b, 1'b1, 1'b1, 1'b1, 1'b1);
  endfunction

  function automatic step_t step_neg(input logic [3:0] dest, input logic [3:0] c);
    return step_mac(dest, c, c, c, 1'b1, 1'b1, 1'b0, 1'b0);
  endfunction

  function automatic step_t step_rcp(input logic [3:0] dest, input logic [3:0] a);
    step_t step;
    step = step_mac(dest, a, a, a, 1'b0, 1'b0, 1'b0, 1'b0);
    step.kind = KIND_RCP;
    return step;
  endfunction

  // Instructions issue in order. A scoreboard holds each one until its
  // operands are written, so the list carries no timing.
  function automatic step_t program_step(input logic [5:0] pc);
    step_t step;
    step = step_mac(4'd0, 4'd0, 4'd0, 4'd0, 1'b0, 1'b0, 1'b0, 1'b0);
    step.kind = KIND_END;
    case (pc)
      // first column
      6'd0: step = step_rcp(R0, A00);
      6'd1: step = step_mul(L10, A10, R0);
      6'd2: step = step_mul(L20, A20, R0);
      6'd3: step = step_mul(L30, A30, R0);
      6'd4: step = step_sub(D1, A11, L10, A10);
      6'd5: step = step_rcp(R1, D1);
      6'd6: step = step_sub(E21, A21, L20, A10);
      6'd7: step = step_sub(E31, A31, L30, A10);
      6'd8: step = step_sub(T22, A22, L20, A20);
      6'd9: step = step_sub(T32, A32, L30, A20);
      6'd10: step = step_sub(T33, A33, L30, A30);
      6'd11: step = step_neg(M10, L10);
      // second column
      6'd12: step = step_mul(L21, E21, R1);
      6'd13: step = step_mul(L31, E31, R1);
      6'd14: step = step_sub(D2, T22, L21, E21);
      6'd15: step = step_rcp(R2, D2);
      6'd16: step = step_sub(E32, T32, L31, E21);
      6'd17: step = step_sub(T33, T33, L31, E31);
      6'd18: step = step_neg(M21, L21);
      6'd19: step = step_negated_sub(M20, L20, L21, M10);
      6'd20: step = step_mul(F10, R1, M10);
      6'd21: step = step_negated_sub(T30, L30, L31, M10);
      6'd22: step = step_add(T00, R0, F10, M10);
      // third column
      6'd23: step = step_mul(L32, E32, R2);
      6'd24: step = step_sub(D3, T33, L32, E32);
      6'd25: step = step_rcp(R3, D3);
      6'd26: step = step_neg(M32, L32);
      6'd27: step = step_negated_sub(M31, L31, L32, M21);
      6'd28: step = step_sub(M30, T30, L32, M20);
      6'd29: step = step_mul(F20, R2, M20);
      6'd30: step = step_mul(F21, R2, M21);
      6'd31: step = step_add(T11, R1, F21, M21);
      6'd32: step = step_add(T01, F10, F20, M21);
      6'd33: step = step_add(T00, T00, F20, M20);
      // last column and inverse
      6'd34: step = step_mul(F30, R3, M30);
      6'd35: step = step_mul(F31, R3, M31);
      6'd36: step = step_mul(F32, R3, M32);
      6'd37: step = step_add(P02, F20, F30, M32);
      6'd38: step = step_add(P01, T01, F30, M31);
      6'd39: step = step_add(P00, T00, F30, M30);
      6'd40: step = step_add(P12, F21, F31, M32);
      6'd41: step = step_add(P11, T11, F31, M31);
      6'd42: step = step_add(P22, R2, F32, M32);
      default: ;
    endcase
    return step;
  endfunction

  function automatic logic [3:0] result_register(input logic [3:0] index);
    case (index)
      4'd0: return P00;
      4'd1: return P01;
      4'd2: return P02;
      4'd3: return F30;
      4'd4: return P11;
      4'd5: return P12;
      4'd6: return F31;
      4'd7: return P22;
      4'd8: return F32;
      default: return R3;
    endcase
  endfunction

  function automatic logic [SOLVER_WIDTH-1:0] negate(input logic [SOLVER_WIDTH-1:0] value);
    return value == WORD_MIN ? WORD_MAX : -value;
  endfunction

  state_t state;
  logic [5:0] pc;
  logic [3:0] broadcast_index;
  logic [REGISTERS-1:0] pending;

  // copy of the job inputs
  logic copy_clk;
  logic [ENTRIES-1:0][LAG_WIDTH-1:0] entry_copy;
  logic [DELTA_WIDTH-1:0] delta_copy;

  // Open the gate in reset, so that the reset flops behind it see a clock edge in a simulation that starts in reset.
  apec_clock_gate u_copy_gate (
    .clk       (core_clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_copy <= '0;
      delta_copy <= '0;
    end else begin
      entry_copy <= {lag0[3], lag1[2], lag0[2], lag2[1], lag1[1], lag0[1], lag3, lag2[0], lag1[0], lag0[0]};
      delta_copy <= delta;
    end
  end

  // normalisation
  logic [3:0] norm_count;
  logic signed [WIDE-1:0] diagonal_peak;
  logic signed [WIDE-1:0] delta_eff;
  logic signed [WIDE-1:0] peak;
  logic signed [EXPONENT_WIDTH-1:0] exponent;
  logic signed [WIDE-1:0] norm_sum;
  logic [3:0] norm_index;
  logic norm_write;

  logic signed [WIDE-1:0] diagonal [4];
  logic signed [WIDE-1:0] diagonal_upper;
  logic signed [WIDE-1:0] diagonal_lower;
  logic signed [WIDE-1:0] diagonal_upper_peak;
  logic signed [WIDE-1:0] diagonal_lower_peak;
  logic signed [WIDE-1:0] delta_floor;
  logic signed [WIDE-1:0] delta_wide;
  logic [5:0] peak_length;
  logic [3:0] sum_index;
  logic sum_diagonal;
  logic signed [WIDE-1:0] sum_source;
  logic signed [WIDE-1:0] select_source;
  logic select_diagonal;
  logic [3:0] select_index;
  logic select_valid;
  logic signed [WIDE+LEFT_SHIFT_MAX-1:0] shift_source;
  logic signed [WIDE+LEFT_SHIFT_MAX-1:0] shift_result;
  logic [EXPONENT_WIDTH-1:0] shift_amount;
  logic [SOLVER_WIDTH-1:0] norm_value;

  assign diagonal[0] = WIDE'($signed(entry_copy[0]));
  assign diagonal[1] = WIDE'($signed(entry_copy[4]));
  assign diagonal[2] = WIDE'($signed(entry_copy[7]));
  assign diagonal[3] = WIDE'($signed(entry_copy[9]));
  assign diagonal_upper = diagonal[0] > diagonal[1] ? diagonal[0] : diagonal[1];
  assign diagonal_lower = diagonal[2] > diagonal[3] ? diagonal[2] : diagonal[3];
  assign delta_floor = diagonal_peak >>> DELTA_FLOOR_SHIFT;
  assign delta_wide = $signed({{(WIDE - DELTA_WIDTH){1'b0}}, delta_copy});

  always_comb begin
    peak_length = '0;
    for (int i = 0; i < WIDE; i++) begin
      if (peak[i]) begin
        peak_length = 6'(i + 1);
      end
    end
  end

  assign sum_index = norm_count - 4'd4;
  assign sum_diagonal = sum_index == A00 || sum_index == A11 || sum_index == A22 || sum_index == A33;
  assign sum_source = WIDE'($signed(entry_copy[sum_index]));

  // Negative exponents shift left, so the value is widened before one right shift.
  assign shift_source = {norm_sum, {LEFT_SHIFT_MAX{1'b0}}};
  assign shift_amount = exponent + EXPONENT_WIDTH'(LEFT_SHIFT_MAX);
  assign shift_result = shift_source >>> shift_amount;
  assign norm_value = shift_result[SOLVER_WIDTH-1:0];

  // The sequence is pipelined so that each step has one compare or one add. The first entry is
  // written in step 6, and the exponent is ready from then on.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_count <= '0;
      diagonal_upper_peak <= '0;
      diagonal_lower_peak <= '0;
      diagonal_peak <= '0;
      delta_eff <= '0;
      peak <= '0;
      exponent <= '0;
      select_source <= '0;
      select_diagonal <= 1'b0;
      select_index <= '0;
      select_valid <= 1'b0;
      norm_sum <= '0;
      norm_index <= '0;
      norm_write <= 1'b0;
    end else begin
      // step through the sequence
      if (start) begin
        norm_count <= 4'd1;
      end else if (norm_count == 4'(NORM_LAST)) begin
        norm_count <= '0;
      end else if (norm_count != '0) begin
        norm_count <= norm_count + 4'd1;
      end

      // find the regularisation and exponent
      if (norm_count == 4'd1) begin
        diagonal_upper_peak <= diagonal_upper;
        diagonal_lower_peak <= diagonal_lower;
      end
      if (norm_count == 4'd2) begin
        diagonal_peak <= diagonal_upper_peak > diagonal_lower_peak ? diagonal_upper_peak
                                                                   : diagonal_lower_peak;
      end
      if (norm_count == 4'd3) begin
        delta_eff <= delta_wide > delta_floor ? delta_wide : delta_floor;
      end
      if (norm_count == 4'd4) begin
        peak <= diagonal_peak + delta_eff;
      end
      if (norm_count == 4'd5) begin
        exponent <= EXPONENT_WIDTH'(peak_length) - EXPONENT_WIDTH'(EXPONENT_OFFSET);
      end

      // select one entry per cycle
      select_valid <= 1'b0;
      if (norm_count >= 4'd4 && norm_count < 4'd4 + 4'(ENTRIES) && !start) begin
        select_source <= sum_source;
        select_diagonal <= sum_diagonal;
        select_index <= sum_index;
        select_valid <= 1'b1;
      end

      // regularise it
      norm_write <= select_valid && !start;
      if (select_valid) begin
        norm_sum <= select_source + (select_diagonal ? delta_eff : '0);
        norm_index <= select_index;
      end
    end
  end

  // register file
  logic [REGISTERS-1:0][SOLVER_WIDTH-1:0] value;
  logic [REGISTERS-1:0] value_load;
  logic [SOLVER_WIDTH-1:0] write_data;
  logic [3:0] write_index;
  logic write_enable;

  logic pipe_write;
  logic [3:0] pipe_dest;
  logic [SOLVER_WIDTH-1:0] pipe_result;
  logic [3:0] reciprocal_dest;
  logic reciprocal_done;
  logic [SOLVER_WIDTH-1:0] reciprocal_result;

  assign write_enable = norm_write | pipe_write;
  assign write_index = norm_write ? norm_index : pipe_dest;
  assign write_data = norm_write ? norm_value : pipe_result;

  for (genvar i = 0; i < REGISTERS; i++) begin : g_register
    logic register_clk;
    logic [SOLVER_WIDTH-1:0] register_value;

    if (i < 12) begin : g_general
      assign value_load[i] = write_enable && write_index == 4'(i);
    end else begin : g_reciprocal
      assign value_load[i] = reciprocal_done && reciprocal_dest == 4'(i);
    end

    apec_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (value_load[i] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        register_value <= '0;
      end else begin
        register_value <= i < 12 ? write_data : reciprocal_result;
      end
    end

    assign value[i] = register_value;
  end

  // issue
  step_t step;
  logic [3:0] read_index_a;
  logic [SOLVER_WIDTH-1:0] read_a;
  logic [SOLVER_WIDTH-1:0] read_b;
  logic [SOLVER_WIDTH-1:0] read_c;
  logic operands_waiting;
  logic reciprocal_busy;
  logic issue_mac;
  logic issue_rcp;
  logic program_done;

  assign read_index_a = state == STATE_BROADCAST ? result_register(broadcast_index) : step.a;
  assign read_a = value[read_index_a];
  assign read_b = value[step.b];
  assign read_c = value[step.c];

  assign operands_waiting = pending[step.a]
                         || (step.use_mul && pending[step.b])
                         || (step.use_c && pending[step.c])
                         || pending[step.dest];
  assign issue_mac = state == STATE_RUN && !start && step.kind == KIND_MAC && !operands_waiting;
  assign issue_rcp = state == STATE_RUN && !start && step.kind == KIND_RCP && !operands_waiting
                  && !reciprocal_busy;
  assign program_done = state == STATE_RUN && step.kind == KIND_END && pending == '0;

  // multiplier pipeline
  logic                            issue_valid;
  logic [3:0]                      issue_dest;
  logic                            issue_subtract;
  logic                            issue_use_mul;
  logic signed [SOLVER_WIDTH-1:0]  issue_a;
  logic signed [SOLVER_WIDTH-1:0]  issue_b;
  logic signed [SOLVER_WIDTH-1:0]  issue_c;

  logic                            part_valid;
  logic [3:0]                      part_dest;
  logic                            part_subtract;
  logic                            part_use_mul;
  logic signed [SOLVER_WIDTH-1:0]  part_c;
  logic signed [SOLVER_WIDTH+THIRD:0] part_low;
  logic signed [SOLVER_WIDTH+THIRD:0] part_middle;
  logic signed [SOLVER_WIDTH+THIRD-1:0] part_high;

  logic                            mul_valid;
  logic [3:0]                      mul_dest;
  logic                            mul_subtract;
  logic signed [SOLVER_WIDTH-1:0]  mul_c;
  logic signed [MUL_WIDTH-1:0]     mul_value;

  logic                            sum_valid;
  logic [3:0]                      sum_dest;
  logic signed [SUM_WIDTH-1:0]     sum_value;

  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [SUM_WIDTH-1:0]     sum;

  assign product = (PRODUCT_WIDTH'(part_high) <<< (2 * THIRD)) + (PRODUCT_WIDTH'(part_middle) <<< THIRD)
                 + PRODUCT_WIDTH'(part_low);

  assign sum = mul_subtract ? SUM_WIDTH'(mul_c) - SUM_WIDTH'(mul_value)
                            : SUM_WIDTH'(mul_c) + SUM_WIDTH'(mul_value);

  always_comb begin
    if (sum_value > SUM_WIDTH'($signed(WORD_MAX))) begin
      pipe_result = WORD_MAX;
    end else if (sum_value < SUM_WIDTH'($signed(WORD_MIN))) begin
      pipe_result = WORD_MIN;
    end else begin
      pipe_result = sum_value[SOLVER_WIDTH-1:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_dest <= '0;
      issue_subtract <= 1'b0;
      issue_use_mul <= 1'b0;
      issue_a <= '0;
      issue_b <= '0;
      issue_c <= '0;
      part_valid <= 1'b0;
      part_dest <= '0;
      part_subtract <= 1'b0;
      part_use_mul <= 1'b0;
      part_c <= '0;
      part_low <= '0;
      part_middle <= '0;
      part_high <= '0;
      mul_valid <= 1'b0;
      mul_dest <= '0;
      mul_subtract <= 1'b0;
      mul_c <= '0;
      mul_value <= '0;
      sum_valid <= 1'b0;
      sum_dest <= '0;
      sum_value <= '0;
    end else begin
      // read operands
      issue_valid <= issue_mac;
      if (issue_mac) begin
        issue_dest <= step.dest;
        issue_subtract <= step.subtract;
        issue_use_mul <= step.use_mul;
        issue_a <= read_a;
        issue_b <= read_b;
        issue_c <= !step.use_c ? '0 : step.negate_c ? negate(read_c) : read_c;
      end

      // multiply the three bytes of b
      part_valid <= issue_valid && !start;
      part_dest <= issue_dest;
      part_subtract <= issue_subtract;
      part_use_mul <= issue_use_mul;
      part_c <= issue_c;
      part_low <= issue_a * $signed({1'b0, issue_b[THIRD-1:0]});
      part_middle <= issue_a * $signed({1'b0, issue_b[2*THIRD-1:THIRD]});
      part_high <= issue_a * $signed(issue_b[SOLVER_WIDTH-1:2*THIRD]);

      // join the halves and drop the fraction
      mul_valid <= part_valid && !start;
      mul_dest <= part_dest;
      mul_subtract <= part_subtract;
      mul_c <= part_c;
      mul_value <= part_use_mul ? product[PRODUCT_WIDTH-1:SOLVER_FRAC] : '0;

      // add c ahead of saturation and the register write
      sum_valid <= mul_valid && !start;
      sum_dest <= mul_dest;
      sum_value <= sum;
    end
  end

  assign pipe_write = sum_valid && !start;
  assign pipe_dest = sum_dest;

  // reciprocal unit
  apec_reciprocal u_reciprocal (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .start    (issue_rcp),
    .cancel   (start),
    .divisor  (read_a),
    .busy     (reciprocal_busy),
    .done     (reciprocal_done),
    .result   (reciprocal_result)
  );

  // sequence and scoreboard
  // The step is decoded a cycle ahead from the next program counter, so that the operand muxes
  // and the scoreboard see register outputs.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pc <= '0;
      step <= program_step(6'd0);
      broadcast_index <= '0;
      pending <= '0;
      reciprocal_dest <= '0;
    end else if (start) begin
      state <= STATE_RUN;
      pc <= '0;
      step <= program_step(6'd0);
      broadcast_index <= '0;
      pending <= REGISTERS'((1 << ENTRIES) - 1);
    end else begin
      if (issue_mac || issue_rcp) begin
        pc <= pc + 6'd1;
        step <= program_step(pc + 6'd1);
      end
      if (issue_rcp) begin
        reciprocal_dest <= step.dest;
      end

      for (int i = 0; i < REGISTERS; i++) begin
        if ((issue_mac || issue_rcp) && step.dest == 4'(i)) begin
          pending[i] <= 1'b1;
        end else if (value_load[i]) begin
          pending[i] <= 1'b0;
        end
      end

      if (program_done) begin
        state <= STATE_BROADCAST;
      end
      if (state == STATE_BROADCAST) begin
        broadcast_index <= broadcast_index + 4'd1;
        if (broadcast_index == 4'(SOLVER_WORDS - 1)) begin
          state <= STATE_IDLE;
        end
      end
    end
  end

  assign busy = state != STATE_IDLE;

  // broadcast
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_data <= '0;
      solver_index <= '0;
      solver_valid <= 1'b0;
    end else begin
      solver_valid <= state == STATE_BROADCAST && !start;
      if (state == STATE_BROADCAST) begin
        solver_index <= broadcast_index;
        if (broadcast_index == 4'(SOLVER_WORDS - 1)) begin
          solver_data <= {{(SOLVER_WIDTH - EXPONENT_WIDTH){exponent[EXPONENT_WIDTH-1]}}, exponent};
        end else begin
          solver_data <= read_a;
        end
      end
    end
  end

endmodule
