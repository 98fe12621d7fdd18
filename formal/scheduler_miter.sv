module scheduler_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      entry_valid,
  input  logic [7:0]      entry_waiting,
  input  logic [7:0]      entry_read,
  input  logic [7:0][7:0] entry_row,
  input  logic            allocate,
  input  logic [7:0]      allocate_onehot,
  input  logic [5:1]      stage_valid,
  input  logic [4:1][7:0] stage_row,
  input  logic            stage_read,
  input  logic            reply_full,
  input  logic [2:0]      record_fill,
  input  logic            stop
);

  logic       gold_pick_valid;
  logic [7:0] gold_pick_onehot;
  logic [2:0] gold_pick_index;
  logic       gate_pick_valid;
  logic [7:0] gate_pick_onehot;
  logic [2:0] gate_pick_index;
  logic [1:0] steps = 2'd0;
  logic       after_reset = 1'b1;

  gold u_gold (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .entry_valid (entry_valid), .entry_waiting (entry_waiting), .entry_read (entry_read), .entry_row (entry_row),
    .allocate (allocate), .allocate_onehot (allocate_onehot), .stage_valid (stage_valid), .stage_row (stage_row),
    .stage_read (stage_read), .reply_full (reply_full), .record_fill (record_fill), .stop (stop),
    .pick_valid (gold_pick_valid), .pick_onehot (gold_pick_onehot), .pick_index (gold_pick_index)
  );

  gate u_gate (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .entry_valid (entry_valid), .entry_waiting (entry_waiting), .entry_read (entry_read), .entry_row (entry_row),
    .allocate (allocate), .allocate_onehot (allocate_onehot), .stage_valid (stage_valid), .stage_row (stage_row),
    .stage_read (stage_read), .reply_full (reply_full), .record_fill (record_fill), .stop (stop),
    .pick_valid (gate_pick_valid), .pick_onehot (gate_pick_onehot), .pick_index (gate_pick_index)
  );

  always @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
    after_reset <= !rst_n;
  end

  // the coalescing buffer holds no valid entry in the cycle after a reset edge
  always @* begin
    assume (!scan_en);
    if (steps < 2'd2) begin
      assume (!rst_n);
    end
    if (after_reset) begin
      assume (entry_valid == 8'd0);
    end
  end

  // the pick register may differ only in the cycle after a reset edge, which the coalescing
  // buffer miter covers
  always @* begin
    if (steps >= 2'd2) begin
      assert (gold_pick_valid == gate_pick_valid);
      if (gold_pick_valid) begin
        assert (gold_pick_index == gate_pick_index);
      end
      if (!after_reset) begin
        assert (gold_pick_onehot == gate_pick_onehot);
      end
    end
  end

endmodule
