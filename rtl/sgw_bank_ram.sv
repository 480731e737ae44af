// One voxel bank, a 256x128 single-port SRAM.
module sgw_bank_ram
  import sgw_pkg::*;
(
  input  logic         clk,
  input  logic         read_en,
  input  logic         write_en,     // wins over read_en
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data     // valid the cycle after read_en, held until the next read
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read_en | write_en),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
