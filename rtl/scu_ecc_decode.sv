module scu_ecc_decode (
  input  logic [63:0] word,
  output logic [55:0] data,
  output logic [1:0]  status
);

  logic [7:0] syndrome;

  scu_ecc_syndrome u_syndrome (
    .word     (word),
    .syndrome (syndrome)
  );

  scu_ecc_correct u_correct (
    .raw_data (word[63:8]),
    .syndrome (syndrome),
    .data     (data),
    .status   (status)
  );

endmodule
