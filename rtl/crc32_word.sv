// CRC-32 (IEEE 802.3, reflected) update by one 32-bit word taken least significant byte first.
module crc32_word (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next_crc
);

  // UPDATE MATRIX
  // Row i selects the bits of (crc ^ data) that feed bit i after 32 shifts of the reflected
  // polynomial 0xEDB88320. Rows carry at most 17 terms, so the tree is six xor2 levels deep.
  localparam logic [31:0][31:0] UPDATE_ROW = {
    32'h8268_80ef,
    32'hc35c_c098,
    32'he3c6_e0a3,
    32'h71e3_7051,
    32'hba99_38c7,
    32'hdf24_1c8c,
    32'h6f92_0e46,
    32'hb5a1_87cc,
    32'hd8b8_4309,
    32'h6c5c_2184,
    32'hb446_902d,
    32'hd84b_c8f9,
    32'hee4d_6493,
    32'h7726_b249,
    32'h3b93_5924,
    32'h1dc9_ac92,
    32'h8c8c_56a6,
    32'h4646_2b53,
    32'h2323_15a9,
    32'h1191_8ad4,
    32'h08c8_c56a,
    32'h0464_62b5,
    32'h805a_b1b5,
    32'hc245_d835,
    32'h6122_ec1a,
    32'h3091_760d,
    32'h9a20_3be9,
    32'h4d10_1df4,
    32'h2688_0efa,
    32'h1344_077d,
    32'h09a2_03be,
    32'h04d1_01df
  };

  logic [31:0] mixed;

  assign mixed = crc ^ data;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      next_crc[i] = ^(mixed & UPDATE_ROW[i]);
    end
  end

endmodule
