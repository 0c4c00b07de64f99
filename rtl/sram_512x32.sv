// 512x32 two-port SRAM: port 0 writes, port 1 reads, read data valid after the falling edge.
module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_dout0;

  // CHIP SELECTS
  // Neither port is selected while scan_en is high, because the shifted enables would
  // otherwise write the RAM and corrupt what capture reads, and draw read power.
  logic write_select;
  logic read_select;

  assign write_select = write_enable && !scan_en;
  assign read_select = read_enable && !scan_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_select),
    .web0   (~write_enable),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~read_select),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
