module scu_bank #(
  parameter int COALESCE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        src_valid,
  input  logic [49:0] src_op,
  input  logic        dst_valid,
  input  logic [49:0] dst_op,
  output logic        src_credit,
  output logic        dst_credit,
  output logic        rec_valid,
  output logic [79:0] rec_data,
  input  logic        rec_credit,
  output logic        idle,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  localparam logic [2:0] KIND_CLEAR = 3'd6;

  logic             bank_rst_n;
  logic [1:0]       port_valid;
  logic [1:0][49:0] port_op;
  logic [1:0]       head_valid;
  logic [1:0][49:0] head_op;
  logic [1:0]       head_clear;
  logic [1:0]       port_blocked;
  logic [1:0]       clear_complete;
  logic [1:0]       pop;
  logic [1:0]       credit;
  logic [1:0]       queue_empty;
  logic [3:0]       offer;
  logic [3:0]       take;
  logic [3:0]       in_ready;
  logic [3:0]       subbank_idle;
  logic [3:0]       clear_taken;
  logic             all_taken;
  logic             clear_done_valid;
  logic             clear_done_ready;
  logic [3:0]       record_valid;
  logic [3:0][79:0] record_data;
  logic [3:0]       record_ready;
  logic             push_valid;
  logic [79:0]      push_data;
  logic             push_ready;
  logic             record_head_valid;
  logic [79:0]      record_head_data;
  logic             record_pop;

  // local reset stage
  // the partition enters and leaves reset one cycle after rst_n, so that its
  // reset tree has a whole cycle
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  assign scan_out = 2'b00;

  // port queues, 0 source and 1 destination
  assign port_valid = {dst_valid, src_valid};
  assign port_op = {dst_op, src_op};

  for (genvar p = 0; p < 2; p++) begin : g_port
    scu_op_queue u_queue (
      .clk        (clk),
      .rst_n      (bank_rst_n),
      .scan_en    (scan_en),
      .in_valid   (port_valid[p]),
      .in_op      (port_op[p]),
      .head_valid (head_valid[p]),
      .head_op    (head_op[p]),
      .pop        (pop[p]),
      .credit     (credit[p]),
      .empty      (queue_empty[p])
    );

    // steering
    // a clear is offered to both sub-banks of the port, and each takes it once
    // drained, after which the port holds until the clear-done record is queued
    assign head_clear[p] = head_valid[p] && (head_op[p][49:47] == KIND_CLEAR);
    assign port_blocked[p] = &clear_taken[2 * p +: 2];
    assign clear_complete[p] = &(clear_taken[2 * p +: 2] | take[2 * p +: 2]);

    for (genvar s = 0; s < 2; s++) begin : g_offer
      assign offer[2 * p + s] = !port_blocked[p]
                             && (head_clear[p] ? !clear_taken[2 * p + s]
                                               : (head_valid[p] && (head_op[p][46] == 1'(s))));
    end

    assign pop[p] = head_clear[p] ? (!port_blocked[p] && clear_complete[p]) : |take[2 * p +: 2];
  end

  assign src_credit = credit[0];
  assign dst_credit = credit[1];

  // sub-banks
  assign take = offer & in_ready;

  for (genvar s = 0; s < 4; s++) begin : g_subbank
    localparam int PORT = s / 2;

    scu_subbank #(
      .COALESCE_DEPTH (COALESCE_DEPTH),
      .SUBBANK        (2'(s))
    ) u_subbank (
      .clk        (clk),
      .rst_n      (bank_rst_n),
      .scan_en    (scan_en),
      .in_valid   (offer[s]),
      .in_kind    (head_op[PORT][49:47]),
      .in_row     (head_op[PORT][45:38]),
      .in_tag     (head_op[PORT][37:32]),
      .in_payload (head_op[PORT][31:0]),
      .in_ready   (in_ready[s]),
      .rec_valid  (record_valid[s]),
      .rec_data   (record_data[s]),
      .rec_ready  (record_ready[s]),
      .idle       (subbank_idle[s])
    );
  end

  // clear sequencing
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      clear_taken <= 4'b0000;
    end else if (clear_done_valid && clear_done_ready) begin
      clear_taken <= 4'b0000;
    end else begin
      clear_taken <= clear_taken | (take & {{2{head_clear[1]}}, {2{head_clear[0]}}});
    end
  end

  // all_taken trails clear_taken by a cycle so that a sub-bank idle flag that
  // is one cycle late after taking the clear is not mistaken for zeroing done
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      all_taken <= 1'b0;
    end else begin
      all_taken <= clear_taken == 4'b1111;
    end
  end

  assign clear_done_valid = all_taken && (clear_taken == 4'b1111) && (subbank_idle == 4'b1111);

  // record path
  scu_record_merge u_record_merge (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_ready     (record_ready),
    .clear_done_valid (clear_done_valid),
    .clear_done_ready (clear_done_ready),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_ready       (push_ready)
  );

  scu_record_queue u_record_queue (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_ready (push_ready),
    .head_valid (record_head_valid),
    .head_data  (record_head_data),
    .pop        (record_pop)
  );

  scu_record_output u_record_output (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .head_valid (record_head_valid),
    .head_data  (record_head_data),
    .pop        (record_pop),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit)
  );

  // idle
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (queue_empty == 2'b11)
           && (subbank_idle == 4'b1111)
           && (clear_taken == 4'b0000)
           && !record_head_valid;
    end
  end

endmodule
