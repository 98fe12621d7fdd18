module scu_format (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [82:0] in_data,
  output logic        in_take,
  input  logic [2:0]  control,
  input  logic [31:0] dropped,
  input  logic        status_request,
  output logic        status_taken,
  output logic        clear_done,
  output logic        out_valid,
  output logic [63:0] out_flit0,
  output logic [63:0] out_flit1,
  input  logic        out_take
);

  localparam logic [2:0] REC_REPLY = 3'd0;
  localparam logic [2:0] REC_WRAP = 3'd1;
  localparam logic [2:0] REC_ERROR = 3'd2;
  localparam logic [2:0] REC_CLEAR = 3'd4;

  localparam logic [2:0] EX_REPLY = 3'd0;
  localparam logic [2:0] EX_WRAP = 3'd1;
  localparam logic [2:0] EX_ERROR = 3'd2;
  localparam logic [2:0] EX_STATUS = 3'd3;
  localparam logic [2:0] EX_CLEAR = 3'd4;

  logic [2:0]  partition;
  logic [2:0]  kind;
  logic [1:0]  sub_bank;
  logic [7:0]  row;
  logic [5:0]  tag;
  logic        read_clear;
  logic [1:0]  ecc;
  logic        byte_wrap;
  logic        packet_wrap;
  logic [23:0] packet_count;
  logic [31:0] byte_count;
  logic [12:0] index;
  logic        load;
  logic        take_status;
  logic        merge_turn;
  logic        ecc_report;
  logic        is_reply;
  logic        is_wrap;
  logic        is_error;
  logic        is_clear;
  logic        last_clear;
  logic        emit;
  logic [2:0]  clear_seen;
  logic [63:0] flit0;
  logic        out_clk;

  // internal record fields
  assign partition = in_data[82:80];
  assign kind = in_data[79:77];
  assign sub_bank = in_data[76:75];
  assign row = in_data[74:67];
  assign tag = in_data[66:61];
  assign read_clear = in_data[60];
  assign ecc = in_data[59:58];
  assign byte_wrap = in_data[57];
  assign packet_wrap = in_data[56];
  assign packet_count = in_data[55:32];
  assign byte_count = in_data[31:0];

  scu_hash_inverse u_hash_inverse (
    .partition (partition),
    .sub_bank  (sub_bank),
    .row       (row),
    .index     (index)
  );

  // one record or status request per free output register; after a status
  // record the merge has the next turn if it has a record waiting, so that
  // a run of REPORTs holds no record back for more than one status record
  assign load = ~out_valid;
  assign take_status = load & status_request & ~(merge_turn & in_valid);
  assign in_take = load & in_valid & (~status_request | merge_turn);
  assign status_taken = take_status;

  // record filter
  assign ecc_report = (ecc == 2'd2) | ((ecc == 2'd1) & control[2]);
  assign is_reply = (kind == REC_REPLY);
  assign is_wrap = (kind == REC_WRAP) & control[1];
  assign is_error = ((kind == REC_WRAP) | (kind == REC_ERROR)) & ~is_wrap & ecc_report;
  assign is_clear = (kind == REC_CLEAR);
  assign last_clear = is_clear & (clear_seen == 3'd7);
  assign emit = take_status | (in_take & (is_reply | is_wrap | is_error | last_clear));
  assign clear_done = in_take & last_clear;

  always_comb begin
    flit0 = 64'd0;
    if (take_status) begin
      flit0[63:61] = EX_STATUS;
      flit0[42:40] = control;
      flit0[31:0] = dropped;
    end else if (is_reply) begin
      flit0[63:61] = EX_REPLY;
      flit0[60] = read_clear;
      flit0[59:54] = tag;
      flit0[52:40] = index;
      flit0[39:38] = ecc;
    end else if (is_wrap) begin
      flit0[63:61] = EX_WRAP;
      flit0[52:40] = index;
      flit0[39:38] = ecc;
      flit0[37] = byte_wrap;
      flit0[36] = packet_wrap;
    end else if (is_error) begin
      flit0[63:61] = EX_ERROR;
      flit0[52:40] = index;
      flit0[39:38] = ecc;
    end else begin
      flit0[63:61] = EX_CLEAR;
    end
  end

  // clear-done count, merge turn and output valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 3'd0;
      merge_turn <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_take & is_clear) begin
        clear_seen <= clear_seen + 3'd1;
      end
      if (take_status) begin
        merge_turn <= 1'b1;
      end else if (in_take) begin
        merge_turn <= 1'b0;
      end
      out_valid <= out_valid ? ~out_take : emit;
    end
  end

  // export register
  scu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit0 <= flit0;
    out_flit1 <= {8'h00, packet_count, byte_count};
  end

endmodule
