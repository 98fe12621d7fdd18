module scu_subbank #(
  parameter int COALESCE_DEPTH = 16,
  parameter logic [1:0] SUBBANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  in_kind,
  input  logic [7:0]  in_row,
  input  logic [5:0]  in_tag,
  input  logic [31:0] in_payload,
  output logic        in_ready,
  output logic        rec_valid,
  output logic [79:0] rec_data,
  input  logic        rec_ready,
  output logic        idle
);

  localparam int INDEX_WIDTH = $clog2(COALESCE_DEPTH);
  localparam int RECORD_SLOTS = 4;

  logic                               allocate;
  logic [COALESCE_DEPTH-1:0]          allocate_onehot;
  logic [COALESCE_DEPTH-1:0]          entry_valid;
  logic [COALESCE_DEPTH-1:0]          entry_waiting;
  logic [COALESCE_DEPTH-1:0]          entry_read;
  logic [COALESCE_DEPTH-1:0][7:0]     entry_row;
  logic [7:0]                         picked_row;
  logic [2:0]                         picked_kind;
  logic [23:0]                        picked_packet;
  logic [31:0]                        picked_bytes;
  logic                               merge_valid;
  logic                               merge_clear;
  logic                               buffer_empty;
  logic                               pick_valid;
  logic [COALESCE_DEPTH-1:0]          pick_onehot;
  logic [INDEX_WIDTH-1:0]             pick_index;
  logic [5:1]                         stage_valid;
  logic [4:1][7:0]                    stage_row;
  logic                               stage_read;
  logic                               write_valid;
  logic                               record_push;
  logic [1:0]                         record_kind;
  logic [7:0]                         record_row;
  logic [5:0]                         record_tag;
  logic                               record_read_clear;
  logic [1:0]                         record_status;
  logic                               record_byte_wrap;
  logic                               record_packet_wrap;
  logic [55:0]                        reply_counts;
  logic [2:0]                         record_fill;
  logic                               reply_full;
  logic                               records_empty;
  logic                               pipeline_empty;
  logic                               clear_pending;
  logic                               clear_pending_next;
  logic                               start_zeroing;
  logic                               zeroing;
  logic                               zeroing_next;
  logic [7:0]                         zero_row;

  // coalescing buffer
  scu_coalesce #(
    .DEPTH (COALESCE_DEPTH)
  ) u_coalesce (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_kind         (in_kind),
    .in_row          (in_row),
    .in_tag          (in_tag),
    .in_payload      (in_payload),
    .in_ready        (in_ready),
    .hold            (clear_pending_next || zeroing_next),
    .pick_valid      (pick_valid),
    .pick_onehot     (pick_onehot),
    .pick_index      (pick_index),
    .entry_valid     (entry_valid),
    .entry_waiting   (entry_waiting),
    .entry_read      (entry_read),
    .entry_row       (entry_row),
    .allocate        (allocate),
    .allocate_onehot (allocate_onehot),
    .picked_row      (picked_row),
    .picked_kind     (picked_kind),
    .picked_packet   (picked_packet),
    .picked_bytes    (picked_bytes),
    .merge_valid     (merge_valid),
    .merge_clear     (merge_clear),
    .empty           (buffer_empty)
  );

  // scheduler
  scu_subbank_scheduler #(
    .DEPTH        (COALESCE_DEPTH),
    .RECORD_SLOTS (RECORD_SLOTS)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_waiting   (entry_waiting),
    .entry_read      (entry_read),
    .entry_row       (entry_row),
    .allocate        (allocate),
    .allocate_onehot (allocate_onehot),
    .stage_valid     (stage_valid),
    .stage_row       (stage_row),
    .stage_read      (stage_read),
    .reply_full      (reply_full),
    .record_fill     (record_fill),
    .stop            (zeroing),
    .pick_valid      (pick_valid),
    .pick_onehot     (pick_onehot),
    .pick_index      (pick_index)
  );

  // read-modify-write pipeline
  scu_rmw u_rmw (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pick_valid         (pick_valid),
    .pick_row           (picked_row),
    .pick_kind          (picked_kind),
    .pick_packet        (picked_packet),
    .pick_bytes         (picked_bytes),
    .zero_write         (zeroing),
    .zero_row           (zero_row),
    .stage_valid        (stage_valid),
    .stage_row          (stage_row),
    .stage_read         (stage_read),
    .write_valid        (write_valid),
    .record_push        (record_push),
    .record_kind        (record_kind),
    .record_row         (record_row),
    .record_tag         (record_tag),
    .record_read_clear  (record_read_clear),
    .record_status      (record_status),
    .record_byte_wrap   (record_byte_wrap),
    .record_packet_wrap (record_packet_wrap),
    .reply_counts       (reply_counts)
  );

  // records
  scu_subbank_records #(
    .SUBBANK (SUBBANK)
  ) u_records (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (record_push),
    .push_kind        (record_kind),
    .push_row         (record_row),
    .push_tag         (record_tag),
    .push_read_clear  (record_read_clear),
    .push_status      (record_status),
    .push_byte_wrap   (record_byte_wrap),
    .push_packet_wrap (record_packet_wrap),
    .push_counts      (reply_counts),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .fill             (record_fill),
    .reply_full       (reply_full)
  );

  assign records_empty = record_fill == 3'd0;

  // clear and zeroing
  // a clear is taken like any other operation and then holds the input
  // until every earlier operation has left and all rows are zero
  assign pipeline_empty = !pick_valid && (stage_valid == 5'd0) && !write_valid;
  assign start_zeroing = clear_pending && !merge_valid && buffer_empty && pipeline_empty && records_empty;
  assign clear_pending_next = (clear_pending || merge_clear) && !start_zeroing;
  assign zeroing_next = start_zeroing || (zeroing && (zero_row != 8'hFF));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeroing <= 1'b1;
    end else begin
      zeroing <= zeroing_next;
    end
  end

  // zero_row wraps back to 0 at the end of each pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_row <= 8'd0;
    end else if (zeroing) begin
      zero_row <= zero_row + 8'd1;
    end
  end

  // the last zero write is still in the SRAM input registers when idle rises
  assign idle = !merge_valid
             && !clear_pending
             && !zeroing
             && buffer_empty
             && pipeline_empty
             && records_empty;

endmodule
