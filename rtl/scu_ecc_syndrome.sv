module scu_ecc_syndrome (
  input  logic [63:0] word,
  output logic [7:0]  syndrome
);

  logic [7:0] check;

  scu_ecc_encode u_encode (
    .data  (word[63:8]),
    .check (check)
  );

  assign syndrome = word[7:0] ^ check;

endmodule
