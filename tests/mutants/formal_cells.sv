// Kit cells and the SRAM macro as the proofs read them.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

module sky130_fd_sc_hd__mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

// The read data is left free. A harness that compares two copies of a unit ties the read data of
// the two macros together and checks that both macros see the same writes and reads.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  (* anyseq *) wire [31:0] read_value;
  (* anyseq *) wire [31:0] unused_value;

  assign dout1 = read_value;
  assign dout0 = unused_value;

endmodule
