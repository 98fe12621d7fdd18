module coalesce_miter #(
  parameter bit STRAY_PICK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  in_kind,
  input  logic [7:0]  in_row,
  input  logic [5:0]  in_tag,
  input  logic [31:0] in_payload,
  input  logic        hold,
  input  logic        pick_valid,
  input  logic [7:0]  pick_onehot,
  input  logic [2:0]  pick_index,
  input  logic [7:0]  stray_onehot
);

  typedef struct packed {
    logic            in_ready;
    logic [7:0]      entry_valid;
    logic [7:0]      entry_waiting;
    logic [7:0]      entry_read;
    logic [7:0][7:0] entry_row;
    logic            allocate;
    logic [7:0]      allocate_onehot;
    logic [7:0]      picked_row;
    logic [2:0]      picked_kind;
    logic [23:0]     picked_packet;
    logic [31:0]     picked_bytes;
    logic            merge_valid;
    logic            merge_clear;
    logic            empty;
  } view_t;

  view_t      gold_view;
  view_t      gate_view;
  logic [1:0] steps = 2'd0;
  logic       after_reset = 1'b1;
  logic [7:0] gate_onehot;

  // With STRAY_PICK the second copy sees any pick register in the cycle after a reset edge,
  // as a wrong reset value of the scheduler's pick register would show it.
  assign gate_onehot = (STRAY_PICK && after_reset) ? stray_onehot : pick_onehot;

  gold u_gold (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_valid (in_valid), .in_kind (in_kind), .in_row (in_row), .in_tag (in_tag), .in_payload (in_payload),
    .hold (hold), .pick_valid (pick_valid), .pick_onehot (pick_onehot), .pick_index (pick_index),
    .in_ready (gold_view.in_ready), .entry_valid (gold_view.entry_valid), .entry_waiting (gold_view.entry_waiting),
    .entry_read (gold_view.entry_read), .entry_row (gold_view.entry_row), .allocate (gold_view.allocate),
    .allocate_onehot (gold_view.allocate_onehot), .picked_row (gold_view.picked_row),
    .picked_kind (gold_view.picked_kind), .picked_packet (gold_view.picked_packet),
    .picked_bytes (gold_view.picked_bytes), .merge_valid (gold_view.merge_valid),
    .merge_clear (gold_view.merge_clear), .empty (gold_view.empty)
  );

  gate u_gate (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_valid (in_valid), .in_kind (in_kind), .in_row (in_row), .in_tag (in_tag), .in_payload (in_payload),
    .hold (hold), .pick_valid (pick_valid), .pick_onehot (gate_onehot), .pick_index (pick_index),
    .in_ready (gate_view.in_ready), .entry_valid (gate_view.entry_valid), .entry_waiting (gate_view.entry_waiting),
    .entry_read (gate_view.entry_read), .entry_row (gate_view.entry_row), .allocate (gate_view.allocate),
    .allocate_onehot (gate_view.allocate_onehot), .picked_row (gate_view.picked_row),
    .picked_kind (gate_view.picked_kind), .picked_packet (gate_view.picked_packet),
    .picked_bytes (gate_view.picked_bytes), .merge_valid (gate_view.merge_valid),
    .merge_clear (gate_view.merge_clear), .empty (gate_view.empty)
  );

  always @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  // The pick inputs follow the scheduler's pick register: at most one valid entry, with its
  // index, and nothing in the cycle after a reset edge.
  always @(posedge clk) begin
    after_reset <= !rst_n;
  end

  always @* begin
    assume (!scan_en);
    if (steps < 2'd2) begin
      assume (!rst_n);
    end
    assume ($onehot0(pick_onehot));
    assume (pick_valid == (pick_onehot != 8'd0));
    assume ((pick_onehot & ~gold_view.entry_valid) == 8'd0);
    assume (!pick_valid || (pick_onehot == (8'd1 << pick_index)));
    if (after_reset) begin
      assume (!pick_valid);
    end
  end

  // each output as the scheduler and the pipeline read it: entry fields of valid entries, the
  // allocated entry on an allocation and the picked fields on a pick
  always @* begin
    if (steps >= 2'd2) begin
      assert (gold_view.in_ready == gate_view.in_ready);
      assert (gold_view.entry_valid == gate_view.entry_valid);
      assert (gold_view.allocate == gate_view.allocate);
      assert (gold_view.merge_valid == gate_view.merge_valid);
      assert (gold_view.merge_clear == gate_view.merge_clear);
      assert (gold_view.empty == gate_view.empty);
      for (int i = 0; i < 8; i++) begin
        if (gold_view.entry_valid[i]) begin
          assert (gold_view.entry_waiting[i] == gate_view.entry_waiting[i]);
          assert (gold_view.entry_read[i] == gate_view.entry_read[i]);
          assert (gold_view.entry_row[i] == gate_view.entry_row[i]);
        end
      end
      if (gold_view.allocate) begin
        assert (gold_view.allocate_onehot == gate_view.allocate_onehot);
      end
      if (pick_valid) begin
        assert (gold_view.picked_row == gate_view.picked_row);
        assert (gold_view.picked_kind == gate_view.picked_kind);
        assert (gold_view.picked_packet == gate_view.picked_packet);
        assert (gold_view.picked_bytes == gate_view.picked_bytes);
      end
    end
  end

endmodule
