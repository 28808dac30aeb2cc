// Transmit history

module apec_history
  import apec_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  input  logic                      access_read,
  input  logic                      access_write,
  input  logic [7:0]                access_address,
  input  logic [24*TX_PORTS-1:0]    write_pair,

  output logic [24*TX_PORTS-1:0]    read_pair,
  output logic                      zeroing,
  output logic [7:0]                zero_address
);

  logic                   ram_enable;
  logic                   ram_write;
  logic                   ram_read;
  logic [7:0]             ram_address;
  logic [24*TX_PORTS-1:0] ram_data;

  // zero every word after reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      zeroing <= 1'b1;
      zero_address <= '0;
    end else if (zeroing) begin
      zero_address <= zero_address + 8'd1;
      if (zero_address == 8'(HISTORY_WORDS - 1)) begin
        zeroing <= 1'b0;
      end
    end
  end

  // register the access in front of the macros
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_read <= 1'b0;
      ram_address <= '0;
      ram_data <= '0;
    end else if (zeroing) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_read <= 1'b0;
      ram_address <= zero_address;
      ram_data <= '0;
    end else begin
      ram_enable <= access_read | access_write;
      ram_write <= access_write;
      ram_read <= access_read;
      ram_address <= access_address;
      if (access_write) begin
        ram_data <= write_pair;
      end
    end
  end

  // build one macro per transmit port
  for (genvar p = 0; p < TX_PORTS; p++) begin : g_port
    logic [31:0] ram_out;

    apec_sram_256x32 u_sram (
      .clk          (core_clk),
      .enable       (ram_enable),
      .write_enable (ram_write),
      .read_enable  (ram_read),
      .address      (ram_address),
      .write_data   ({8'd0, ram_data[24*p+:24]}),
      .read_data    (ram_out)
    );

    // Capture the macro output with no logic in front, because its clock-to-output leaves under 1 ns.
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pair[24*p+:24] <= '0;
      end else begin
        read_pair[24*p+:24] <= ram_out[23:0];
      end
    end
  end

endmodule
