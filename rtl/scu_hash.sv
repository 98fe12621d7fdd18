module scu_hash (
  input  logic [5:0] interface_id,
  input  logic [5:0] class_id,
  output logic [2:0] partition,
  output logic       select,
  output logic [7:0] row
);

  assign partition = interface_id[2:0] ^ class_id[2:0];
  assign select = interface_id[3] ^ class_id[3];
  assign row = {interface_id, class_id[5:4]};

endmodule
