module scu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic gate_out_n
);

  logic capture;
  logic settled;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      capture <= 1'b0;
      settled <= 1'b0;
    end else begin
      capture <= 1'b1;
      settled <= capture;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : settled;

  // The port gates take the synchronizer in test mode too, so that no reset
  // pin reaches an output port through gates alone.
  assign gate_out_n = settled;

endmodule
