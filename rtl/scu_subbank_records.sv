module scu_subbank_records #(
  parameter logic [1:0] SUBBANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_kind,
  input  logic [7:0]  push_row,
  input  logic [5:0]  push_tag,
  input  logic        push_read_clear,
  input  logic [1:0]  push_status,
  input  logic        push_byte_wrap,
  input  logic        push_packet_wrap,
  input  logic [55:0] push_counts,
  output logic        rec_valid,
  output logic [79:0] rec_data,
  input  logic        rec_ready,
  output logic [2:0]  fill,
  output logic        reply_full
);

  localparam int SLOTS = 4;
  localparam logic [1:0] RECORD_REPLY = 2'd0;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] row;
    logic [5:0] tag;
    logic       read_clear;
    logic [1:0] status;
    logic       byte_wrap;
    logic       packet_wrap;
  } record_t;

  record_t              incoming;
  record_t [SLOTS-1:0]  slot;
  record_t              head;
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic                 pop;
  logic                 push_reply;
  logic                 pop_reply;
  logic [55:0]          reply;

  assign incoming = {push_kind, push_row, push_tag, push_read_clear, push_status, push_byte_wrap, push_packet_wrap};

  // slots, written in pipeline order
  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    scu_subbank_register #(
      .WIDTH ($bits(record_t))
    ) u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (push && (write_pointer == 2'(e))),
      .d       (incoming),
      .q       (slot[e])
    );
  end

  assign head = slot[read_pointer];
  assign rec_valid = fill != 3'd0;
  assign pop = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
    end else begin
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  // reply register, one reply at a time
  assign push_reply = push && (push_kind == RECORD_REPLY);
  assign pop_reply = pop && (head.kind == RECORD_REPLY);

  scu_subbank_register #(
    .WIDTH (56)
  ) u_reply (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (push_reply),
    .d       (push_counts),
    .q       (reply)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_full <= 1'b0;
    end else if (push_reply) begin
      reply_full <= 1'b1;
    end else if (pop_reply) begin
      reply_full <= 1'b0;
    end
  end

  // output
  assign rec_data = {
    1'b0,
    head.kind,
    SUBBANK,
    head.row,
    head.tag,
    head.read_clear,
    head.status,
    head.byte_wrap,
    head.packet_wrap,
    (head.kind == RECORD_REPLY) ? reply : 56'd0
  };

endmodule
