// SEC-DED (72,64) correction of one data word from its syndrome.
module secded_correct (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // COLUMN CODES
  // Code of data bit d, packed from bit 63 down to bit 0 (weight-3 codes in increasing order,
  // then the first eight weight-5 codes).
  localparam logic [63:0][7:0] COLUMN_CODE = {
    64'h574f_3e3d_3b37_2f1f,
    64'he0d0_c8c4_c2c1_b0a8,
    64'ha4a2_a198_9492_918c,
    64'h8a89_8685_8370_6864,
    64'h6261_5854_5251_4c4a,
    64'h4946_4543_3834_3231,
    64'h2c2a_2926_2523_1c1a,
    64'h1916_1513_0e0d_0b07
  };

  logic [63:0] flip;
  logic [7:0]  check_flip;
  logic        syndrome_zero;

  // DATA BIT MATCH
  always_comb begin
    for (int d = 0; d < 64; d++) begin
      flip[d] = syndrome == COLUMN_CODE[d];
    end
  end

  // CHECK BIT MATCH
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      check_flip[c] = syndrome == (8'd1 << c);
    end
  end

  // CLASSIFICATION
  assign syndrome_zero = syndrome == 8'd0;
  assign corrected = |flip | |check_flip;
  assign uncorrectable = !syndrome_zero && !corrected;
  assign corrected_data = data ^ flip;

endmodule
