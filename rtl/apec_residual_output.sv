// Residual output buffer

module apec_residual_output
  import apec_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,

  input  logic                                flag_valid,
  input  logic                                flag,
  output logic                                out_free,

  input  logic [RESIDUAL_WIDTH*RX_PORTS-1:0]  residual,
  input  logic                                residual_valid,

  output logic [RESIDUAL_WIDTH*RX_PORTS-1:0]  res_tdata,
  output logic                                res_tuser,
  output logic                                res_tvalid,
  input  logic                                res_tready
);

  localparam int ENTRY_WIDTH = RESIDUAL_WIDTH * RX_PORTS + 1;

  logic                   pending;
  logic                   pending_flag;
  logic                   tail_valid;
  logic [ENTRY_WIDTH-1:0] tail;
  logic [ENTRY_WIDTH-1:0] incoming;
  logic                   push;
  logic                   pop;

  // Count the residual in flight as taken, so a pass never starts without a free entry for it.
  assign out_free = ~(res_tvalid & (tail_valid | pending));

  assign incoming = {pending_flag, residual};
  assign push = residual_valid;
  assign pop = res_tvalid & res_tready;

  // hold the flag until its residual arrives
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_flag <= 1'b0;
    end else begin
      if (flag_valid) begin
        pending <= 1'b1;
        pending_flag <= flag;
      end else if (push) begin
        pending <= 1'b0;
      end
    end
  end

  // keep the head entry on the stream ports
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tdata <= '0;
      res_tuser <= 1'b0;
      tail_valid <= 1'b0;
      tail <= '0;
    end else begin
      if (!res_tvalid || pop) begin
        if (tail_valid) begin
          res_tvalid <= 1'b1;
          {res_tuser, res_tdata} <= tail;
          tail_valid <= push;
          if (push) begin
            tail <= incoming;
          end
        end else begin
          res_tvalid <= push;
          if (push) begin
            {res_tuser, res_tdata} <= incoming;
          end
        end
      end else if (push) begin
        tail_valid <= 1'b1;
        tail <= incoming;
      end
    end
  end

endmodule
