// Clock gate cell model

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
