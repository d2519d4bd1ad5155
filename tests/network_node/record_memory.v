// Record memory left out of the bank proof

module sram_2p_128x64 (
  input         clk,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask
);
endmodule
