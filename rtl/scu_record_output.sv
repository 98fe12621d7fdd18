module scu_record_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [79:0] head_data,
  output logic        pop,
  output logic        rec_valid,
  output logic [79:0] rec_data,
  input  logic        rec_credit
);

  localparam logic [2:0] RECORD_CREDITS = 3'd4;

  logic       credit_return;
  logic [2:0] credits;
  logic       send_clk;

  // returned credit, registered at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= rec_credit;
    end
  end

  assign pop = head_valid && (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= RECORD_CREDITS;
    end else if (pop && !credit_return) begin
      credits <= credits - 3'd1;
    end else if (credit_return && !pop) begin
      credits <= credits + 3'd1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= pop;
    end
  end

  scu_clock_gate u_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    rec_data <= head_data;
  end

endmodule
