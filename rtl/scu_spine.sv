module scu_spine #(
  parameter int PARTITIONS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [PARTITIONS-1:0] src_valid_in,
  input  logic [PARTITIONS-1:0] dst_valid_in,
  input  logic [49:0]           src_op_in,
  input  logic [49:0]           dst_op_in,
  output logic [PARTITIONS-1:0] src_valid_out,
  output logic [PARTITIONS-1:0] dst_valid_out,
  output logic [49:0]           src_op_out,
  output logic [49:0]           dst_op_out,
  input  logic [PARTITIONS-1:0] src_credit_in,
  input  logic [PARTITIONS-1:0] dst_credit_in,
  input  logic [PARTITIONS-1:0] idle_in,
  output logic [PARTITIONS-1:0] src_credit_out,
  output logic [PARTITIONS-1:0] dst_credit_out,
  output logic [PARTITIONS-1:0] idle_out
);

  logic src_clk;
  logic dst_clk;

  // operations out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid_out <= '0;
      dst_valid_out <= '0;
    end else begin
      src_valid_out <= src_valid_in;
      dst_valid_out <= dst_valid_in;
    end
  end

  scu_clock_gate u_src_gate (
    .clk         (clk),
    .enable      (|src_valid_in),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (src_clk)
  );

  scu_clock_gate u_dst_gate (
    .clk         (clk),
    .enable      (|dst_valid_in),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (dst_clk)
  );

  always_ff @(posedge src_clk) begin
    src_op_out <= src_op_in;
  end

  always_ff @(posedge dst_clk) begin
    dst_op_out <= dst_op_in;
  end

  // credits and idle back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_credit_out <= '0;
      dst_credit_out <= '0;
      idle_out <= '0;
    end else begin
      src_credit_out <= src_credit_in;
      dst_credit_out <= dst_credit_in;
      idle_out <= idle_in;
    end
  end

endmodule
