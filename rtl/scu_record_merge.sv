module scu_record_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       record_valid,
  input  logic [3:0][79:0] record_data,
  output logic [3:0]       record_ready,
  input  logic             clear_done_valid,
  output logic             clear_done_ready,
  output logic             push_valid,
  output logic [79:0]      push_data,
  input  logic             push_ready
);

  localparam logic [79:0] CLEAR_DONE_RECORD = {3'd4, 77'd0};

  logic [1:0]  first;
  logic [1:0]  index;
  logic [1:0]  granted;
  logic [3:0]  grant;
  logic [79:0] selected;
  logic        accept;

  // round robin from first
  always_comb begin
    grant = 4'b0000;
    granted = 2'd0;
    for (int offset = 0; offset < 4; offset++) begin
      index = first + 2'(offset);
      if (record_valid[index] && (grant == 4'b0000)) begin
        grant[index] = 1'b1;
        granted = index;
      end
    end
  end

  always_comb begin
    selected = 80'd0;
    for (int i = 0; i < 4; i++) begin
      selected = selected | (record_data[i] & {80{grant[i]}});
    end
  end

  // the clear-done record goes first, although every sub-bank is idle by then
  assign clear_done_ready = push_ready;
  assign record_ready = grant & {4{push_ready && !clear_done_valid}};
  assign accept = |(record_valid & record_ready);

  assign push_valid = clear_done_valid || (record_valid != 4'b0000);
  assign push_data = clear_done_valid ? CLEAR_DONE_RECORD : selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 2'd0;
    end else if (accept) begin
      first <= granted + 2'd1;
    end
  end

endmodule
