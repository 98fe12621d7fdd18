module scu_merge_centre (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        west_valid,
  input  logic [82:0] west_data,
  output logic        west_take,
  input  logic        east_valid,
  input  logic [82:0] east_data,
  output logic        east_take,
  output logic        out_valid,
  output logic [82:0] out_data,
  input  logic        out_take
);

  logic load;
  logic prefer_east;
  logic out_clk;

  // fair 2:1 merge
  assign load = ~out_valid;
  assign west_take = load & west_valid & (~east_valid | ~prefer_east);
  assign east_take = load & east_valid & (~west_valid | prefer_east);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_east <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load & west_valid & east_valid) begin
        prefer_east <= ~prefer_east;
      end
      out_valid <= out_valid ? ~out_take : (west_take | east_take);
    end
  end

  scu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (west_take | east_take),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= east_take ? east_data : west_data;
  end

endmodule
