// SEC-DED (72,64) check bits of one data word.
module secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // CHECK BIT MASKS
  // Row c selects the data bits whose column code has bit c set. Data bits 0 to 55 take the
  // weight-3 codes in increasing order and bits 56 to 63 the first eight weight-5 codes.
  localparam logic [7:0][63:0] CHECK_MASK = {
    64'h00ff_fff8_0000_0000,
    64'hc0fc_0007_fff0_0000,
    64'h3e83_e007_c00f_fc00,
    64'hbd42_1e04_3c0f_03f0,
    64'h7b21_11c2_2388_e38e,
    64'hf710_8931_1264_9a6d,
    64'hef08_44a8_8952_555b,
    64'hdf04_2258_44b1_2cb7
  };

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      check[c] = ^(data & CHECK_MASK[c]);
    end
  end

endmodule
