module scu_coalesce #(
  parameter int DEPTH = 16,
  localparam int INDEX_WIDTH = $clog2(DEPTH),
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [2:0]                 in_kind,
  input  logic [7:0]                 in_row,
  input  logic [5:0]                 in_tag,
  input  logic [31:0]                in_payload,
  output logic                       in_ready,
  input  logic                       hold,
  input  logic                       pick_valid,
  input  logic [DEPTH-1:0]           pick_onehot,
  input  logic [INDEX_WIDTH-1:0]     pick_index,
  output logic [DEPTH-1:0]           entry_valid,
  output logic [DEPTH-1:0]           entry_waiting,
  output logic [DEPTH-1:0]           entry_read,
  output logic [DEPTH-1:0][7:0]      entry_row,
  output logic                       allocate,
  output logic [DEPTH-1:0]           allocate_onehot,
  output logic [7:0]                 picked_row,
  output logic [2:0]                 picked_kind,
  output logic [23:0]                picked_packet,
  output logic [31:0]                picked_bytes,
  output logic                       merge_valid,
  output logic                       merge_clear,
  output logic                       empty
);

  localparam logic [2:0] KIND_UPDATE = 3'd0;
  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_READ_CLEAR = 3'd2;
  localparam logic [2:0] KIND_INJECT = 3'd5;
  localparam logic [2:0] KIND_CLEAR = 3'd6;

  logic                      take;
  logic [2:0]                merge_kind;
  logic [7:0]                merge_row;
  logic [5:0]                merge_tag;
  logic [31:0]               merge_payload;
  logic [DEPTH-1:0]          merge_hit;
  logic [DEPTH-1:0]          hit_next;
  logic [DEPTH-1:0]          compare;
  logic                      merge_update;
  logic [DEPTH-1:0]          merge_entry;
  logic                      merging;
  logic [DEPTH-1:0]          free_onehot;
  logic [DEPTH-1:0]          entry_tail;
  logic [DEPTH-1:0][2:0]     entry_kind;
  logic [DEPTH-1:0][23:0]    entry_packet;
  logic [DEPTH-1:0][31:0]    entry_bytes;
  logic [23:0]               selected_packet;
  logic [31:0]               selected_bytes;
  logic [23:0]               merged_packet;
  logic [31:0]               merged_bytes;
  logic [23:0]               new_packet;
  logic [31:0]               new_bytes;
  logic [23:0]               write_packet;
  logic [31:0]               write_bytes;
  logic                      new_waiting;
  logic [INDEX_WIDTH-1:0]    new_pred;
  logic [COUNT_WIDTH-1:0]    fill;
  logic [COUNT_WIDTH-1:0]    fill_next;
  logic [COUNT_WIDTH:0]      demand;
  logic                      ready_next;

  assign take = in_valid && in_ready;

  // merge stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= take;
    end
  end

  scu_subbank_register #(
    .WIDTH (3 + 8 + 6 + 32 + DEPTH)
  ) u_merge (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (take),
    .d       ({in_kind, in_row, in_tag, in_payload, hit_next}),
    .q       ({merge_kind, merge_row, merge_tag, merge_payload, merge_hit})
  );

  assign merge_clear = merge_valid && (merge_kind == KIND_CLEAR);

  // merge or allocate
  // merge_hit is one-hot, so every term below is local to its entry
  assign merge_update = merge_valid && (merge_kind == KIND_UPDATE);

  for (genvar i = 0; i < DEPTH; i++) begin : g_merge
    assign merge_entry[i] = merge_hit[i]
                         && merge_update
                         && (entry_kind[i] == KIND_UPDATE)
                         && !entry_packet[i][23]
                         && !entry_bytes[i][31]
                         && !pick_onehot[i];
  end

  assign merging = |merge_entry;
  assign allocate = merge_valid && (merge_kind <= KIND_INJECT) && !merging;

  always_comb begin
    free_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_onehot = '0;
        free_onehot[i] = 1'b1;
      end
    end
  end

  assign allocate_onehot = free_onehot & {DEPTH{allocate}};

  // merge adder
  always_comb begin
    selected_packet = '0;
    selected_bytes = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected_packet = selected_packet | (entry_packet[i] & {24{merge_hit[i]}});
      selected_bytes = selected_bytes | (entry_bytes[i] & {32{merge_hit[i]}});
    end
  end

  assign merged_packet = selected_packet + 24'd1;
  assign merged_bytes = selected_bytes + {16'd0, merge_payload[15:0]};

  // new entry
  // a read keeps its tag in the byte field, an inject its mask
  always_comb begin
    new_packet = merge_payload[23:0];
    new_bytes = merge_payload;
    if (merge_kind == KIND_UPDATE) begin
      new_packet = 24'd1;
      new_bytes = {16'd0, merge_payload[15:0]};
    end else if ((merge_kind == KIND_READ) || (merge_kind == KIND_READ_CLEAR)) begin
      new_bytes = {26'd0, merge_tag};
    end
  end

  // one entry is written per cycle, so the value bus is shared
  assign write_packet = allocate ? new_packet : merged_packet;
  assign write_bytes = allocate ? new_bytes : merged_bytes;

  assign new_waiting = |(merge_hit & ~pick_onehot);

  always_comb begin
    new_pred = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (merge_hit[i]) begin
        new_pred = new_pred | INDEX_WIDTH'(i);
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    scu_coalesce_entry #(
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_entry (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .allocate      (allocate_onehot[i]),
      .merge         (merge_entry[i]),
      .free          (pick_onehot[i]),
      .clear_tail    (allocate && merge_hit[i]),
      .new_row       (merge_row),
      .new_kind      (merge_kind),
      .new_waiting   (new_waiting),
      .new_pred      (new_pred),
      .write_packet  (write_packet),
      .write_bytes   (write_bytes),
      .pick_valid    (pick_valid),
      .pick_index    (pick_index),
      .valid         (entry_valid[i]),
      .tail          (entry_tail[i]),
      .waiting       (entry_waiting[i]),
      .row           (entry_row[i]),
      .kind          (entry_kind[i]),
      .packet        (entry_packet[i]),
      .bytes         (entry_bytes[i])
    );

    assign entry_read[i] = (entry_kind[i] == KIND_READ) || (entry_kind[i] == KIND_READ_CLEAR);
  end

  assign empty = !(|entry_valid);

  // early compare of the port head
  // the entry picked now is gone next cycle, and an entry allocated now for
  // the same row becomes its youngest
  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign compare[i] = entry_valid[i]
                     && entry_tail[i]
                     && !pick_onehot[i]
                     && (entry_row[i] == in_row);
  end

  assign hit_next = (allocate && (merge_row == in_row)) ? allocate_onehot : compare;

  // picked entry
  always_comb begin
    picked_row = '0;
    picked_kind = '0;
    picked_packet = '0;
    picked_bytes = '0;
    for (int i = 0; i < DEPTH; i++) begin
      picked_row = picked_row | (entry_row[i] & {8{pick_onehot[i]}});
      picked_kind = picked_kind | (entry_kind[i] & {3{pick_onehot[i]}});
      picked_packet = picked_packet | (entry_packet[i] & {24{pick_onehot[i]}});
      picked_bytes = picked_bytes | (entry_bytes[i] & {32{pick_onehot[i]}});
    end
  end

  // registered ready
  // room is counted for the operation in the merge stage next cycle and for
  // one more taken in that cycle, with no credit for a pick next cycle
  assign fill_next = fill + COUNT_WIDTH'(allocate) - COUNT_WIDTH'(pick_valid);
  assign demand = {1'b0, fill_next} + (COUNT_WIDTH + 1)'(take) + (COUNT_WIDTH + 1)'(1);
  assign ready_next = !hold
                   && !(take && (in_kind == KIND_CLEAR))
                   && (demand <= (COUNT_WIDTH + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

endmodule
