module scu_hash_inverse (
  input  logic [2:0]  partition,
  input  logic [1:0]  sub_bank,
  input  logic [7:0]  row,
  output logic [12:0] index
);

  logic [5:0] interface_id;
  logic [5:0] class_id;

  assign interface_id = row[7:2];
  assign class_id = {row[1:0], sub_bank[0] ^ interface_id[3], partition ^ interface_id[2:0]};
  assign index = {sub_bank[1], interface_id, class_id};

endmodule
