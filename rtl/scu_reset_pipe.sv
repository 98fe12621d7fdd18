module scu_reset_pipe (
  input  logic       clk,
  input  logic       reset_in_n,
  output logic       centre_rst_n,
  output logic [2:0] spine_rst_n,
  output logic [7:0] bank_rst_n
);

  always_ff @(posedge clk) begin
    centre_rst_n <= reset_in_n;
  end

  // west, middle and east spine stages
  always_ff @(posedge clk) begin
    spine_rst_n <= {3{centre_rst_n}};
  end

  always_ff @(posedge clk) begin
    bank_rst_n <= {{3{spine_rst_n[2]}}, {2{spine_rst_n[1]}}, {3{spine_rst_n[0]}}};
  end

endmodule
