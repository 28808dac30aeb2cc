// Solver latency probe

module latency_probe (
  input logic       clk,
  input logic       armed,
  input logic [7:0] count,
  input logic       sent
);

  int worst = 0;
  int jobs = 0;

  always @(posedge clk) begin
    if (armed && sent) begin
      jobs++;
      if (count > worst) begin
        worst = count;
      end
    end
  end

  final $display("LATENCY jobs %0d worst %0d", jobs, worst);

endmodule

bind apec latency_probe u_latency_probe (
  .clk   (core_clk),
  .armed (deadline_armed),
  .count (deadline_count),
  .sent  (result_sent)
);
