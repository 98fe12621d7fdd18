module scu_coalesce_entry #(
  parameter int INDEX_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   allocate,
  input  logic                   merge,
  input  logic                   free,
  input  logic                   clear_tail,
  input  logic [7:0]             new_row,
  input  logic [2:0]             new_kind,
  input  logic                   new_waiting,
  input  logic [INDEX_WIDTH-1:0] new_pred,
  input  logic [23:0]            write_packet,
  input  logic [31:0]            write_bytes,
  input  logic                   pick_valid,
  input  logic [INDEX_WIDTH-1:0] pick_index,
  output logic                   valid,
  output logic                   tail,
  output logic                   waiting,
  output logic [7:0]             row,
  output logic [2:0]             kind,
  output logic [23:0]            packet,
  output logic [31:0]            bytes
);

  logic [INDEX_WIDTH-1:0] pred;
  logic                   pred_picked;

  // flags
  assign pred_picked = pick_valid && (pred == pick_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
    end else if (free) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
    end else if (allocate) begin
      tail <= 1'b1;
    end else if (clear_tail) begin
      tail <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (allocate) begin
      waiting <= new_waiting;
    end else if (pred_picked) begin
      waiting <= 1'b0;
    end
  end

  // fixed at allocation
  // pred must survive merges, so it sits behind the allocation gate only
  scu_subbank_register #(
    .WIDTH (8 + 3 + INDEX_WIDTH)
  ) u_fixed (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (allocate),
    .d       ({new_row, new_kind, new_pred}),
    .q       ({row, kind, pred})
  );

  // deltas
  scu_subbank_register #(
    .WIDTH (24 + 32)
  ) u_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (allocate || merge),
    .d       ({write_packet, write_bytes}),
    .q       ({packet, bytes})
  );

endmodule
