module scu_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        hold,
  input  logic [7:0]  src_need,
  input  logic [7:0]  dst_need,
  input  logic [49:0] src_op,
  input  logic [49:0] dst_op,
  input  logic [7:0]  src_credit,
  input  logic [7:0]  dst_credit,
  output logic        take,
  output logic [7:0]  out_src_valid,
  output logic [7:0]  out_dst_valid,
  output logic [49:0] out_src_op,
  output logic [49:0] out_dst_op
);

  logic [3:0] src_count [8];
  logic [3:0] dst_count [8];
  logic [7:0] src_has;
  logic [7:0] dst_has;
  logic       credits_ok;
  logic [7:0] src_spend;
  logic [7:0] dst_spend;
  logic       src_clk;
  logic       dst_clk;

  // acceptance
  for (genvar p = 0; p < 8; p++) begin : g_has
    assign src_has[p] = (src_count[p] != 4'd0);
    assign dst_has[p] = (dst_count[p] != 4'd0);
  end

  assign credits_ok = (&(src_has | ~src_need)) & (&(dst_has | ~dst_need));
  assign take = valid & ~hold & credits_ok;
  assign src_spend = take ? src_need : 8'h00;
  assign dst_spend = take ? dst_need : 8'h00;

  // credit counters
  for (genvar p = 0; p < 8; p++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        src_count[p] <= 4'd8;
        dst_count[p] <= 4'd8;
      end else begin
        src_count[p] <= src_count[p] - {3'd0, src_spend[p]} + {3'd0, src_credit[p]};
        dst_count[p] <= dst_count[p] - {3'd0, dst_spend[p]} + {3'd0, dst_credit[p]};
      end
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_src_valid <= 8'h00;
      out_dst_valid <= 8'h00;
    end else begin
      out_src_valid <= src_spend;
      out_dst_valid <= dst_spend;
    end
  end

  scu_clock_gate u_src_gate (
    .clk         (clk),
    .enable      (|src_spend),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (src_clk)
  );

  scu_clock_gate u_dst_gate (
    .clk         (clk),
    .enable      (|dst_spend),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (dst_clk)
  );

  always_ff @(posedge src_clk) begin
    out_src_op <= src_op;
  end

  always_ff @(posedge dst_clk) begin
    out_dst_op <= dst_op;
  end

endmodule
