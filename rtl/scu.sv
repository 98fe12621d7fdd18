module scu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        lk_valid,
  input  logic [63:0] lk_data,
  output logic        lk_ready,
  output logic        ex_valid,
  output logic [63:0] ex_data,
  input  logic        ex_ready,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0] scan_out,
  input  logic        test_mode
);

  logic        core_reset_n;
  logic        mgmt_reset_n;
  logic        core_gate_n;
  logic        mgmt_gate_n;
  logic        centre_rst_n;
  logic [2:0]  spine_rst_n;
  logic [7:0]  bank_rst_n;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_take;
  logic        decoded_valid;
  logic        take;
  logic [7:0]  src_need;
  logic [7:0]  dst_need;
  logic [49:0] src_op;
  logic [49:0] dst_op;
  logic        hold;
  logic [2:0]  control;
  logic [31:0] dropped;
  logic        status_request;
  logic        status_taken;
  logic        clear_done;
  logic [7:0]  dispatch_src_valid;
  logic [7:0]  dispatch_dst_valid;
  logic [49:0] dispatch_src_op;
  logic [49:0] dispatch_dst_op;
  logic [7:0]  spine_src_credit;
  logic [7:0]  spine_dst_credit;
  logic [7:0]  spine_idle;
  logic [7:0]  bank_src_valid;
  logic [7:0]  bank_dst_valid;
  logic [49:0] west_src_op;
  logic [49:0] west_dst_op;
  logic [49:0] middle_src_op;
  logic [49:0] middle_dst_op;
  logic [49:0] east_src_op;
  logic [49:0] east_dst_op;
  logic [7:0]  bank_src_credit;
  logic [7:0]  bank_dst_credit;
  logic [7:0]  bank_idle;
  logic [7:0]  rec_valid;
  logic [79:0] rec_data [8];
  logic [7:0]  rec_credit;
  logic [7:0]  chain_valid;
  logic [82:0] chain_data [8];
  logic [7:0]  chain_take;
  logic [7:0]  up_valid;
  logic [82:0] up_data [8];
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  up_take;
  // verilator lint_on UNUSEDSIGNAL
  logic        centre_valid;
  logic [82:0] centre_data;
  logic        centre_take;
  logic        format_valid;
  logic [63:0] format_flit0;
  logic [63:0] format_flit1;
  logic        format_take;
  logic        fifo_valid;
  logic [64:0] fifo_data;
  logic        fifo_read;
  logic        fifo_flush;

  // resets
  scu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n),
    .gate_out_n  (core_gate_n)
  );

  scu_reset_sync u_mgmt_reset_sync (
    .clk         (mgmt_clk),
    .reset_in_n  (mgmt_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (mgmt_reset_n),
    .gate_out_n  (mgmt_gate_n)
  );

  scu_reset_pipe u_reset_pipe (
    .clk          (clk),
    .reset_in_n   (core_reset_n),
    .centre_rst_n (centre_rst_n),
    .spine_rst_n  (spine_rst_n),
    .bank_rst_n   (bank_rst_n)
  );

  // intake, decode and dispatch
  scu_intake u_intake (
    .clk        (clk),
    .rst_n      (centre_rst_n),
    .port_rst_n (core_gate_n),
    .scan_en    (scan_en),
    .lk_valid   (lk_valid),
    .lk_data    (lk_data),
    .lk_ready   (lk_ready),
    .banks_idle (&spine_idle),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  scu_decoder u_decoder (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .take           (take),
    .valid          (decoded_valid),
    .src_need       (src_need),
    .dst_need       (dst_need),
    .src_op         (src_op),
    .dst_op         (dst_op),
    .hold           (hold),
    .control        (control),
    .dropped        (dropped),
    .status_request (status_request),
    .status_taken   (status_taken),
    .clear_done     (clear_done)
  );

  scu_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (centre_rst_n),
    .scan_en       (scan_en),
    .valid         (decoded_valid),
    .hold          (hold),
    .src_need      (src_need),
    .dst_need      (dst_need),
    .src_op        (src_op),
    .dst_op        (dst_op),
    .src_credit    (spine_src_credit),
    .dst_credit    (spine_dst_credit),
    .take          (take),
    .out_src_valid (dispatch_src_valid),
    .out_dst_valid (dispatch_dst_valid),
    .out_src_op    (dispatch_src_op),
    .out_dst_op    (dispatch_dst_op)
  );

  // spine, one stage each way for every partition
  scu_spine #(
    .PARTITIONS (3)
  ) u_spine_west (
    .clk            (clk),
    .rst_n          (spine_rst_n[0]),
    .scan_en        (scan_en),
    .src_valid_in   (dispatch_src_valid[2:0]),
    .dst_valid_in   (dispatch_dst_valid[2:0]),
    .src_op_in      (dispatch_src_op),
    .dst_op_in      (dispatch_dst_op),
    .src_valid_out  (bank_src_valid[2:0]),
    .dst_valid_out  (bank_dst_valid[2:0]),
    .src_op_out     (west_src_op),
    .dst_op_out     (west_dst_op),
    .src_credit_in  (bank_src_credit[2:0]),
    .dst_credit_in  (bank_dst_credit[2:0]),
    .idle_in        (bank_idle[2:0]),
    .src_credit_out (spine_src_credit[2:0]),
    .dst_credit_out (spine_dst_credit[2:0]),
    .idle_out       (spine_idle[2:0])
  );

  scu_spine #(
    .PARTITIONS (2)
  ) u_spine_middle (
    .clk            (clk),
    .rst_n          (spine_rst_n[1]),
    .scan_en        (scan_en),
    .src_valid_in   (dispatch_src_valid[4:3]),
    .dst_valid_in   (dispatch_dst_valid[4:3]),
    .src_op_in      (dispatch_src_op),
    .dst_op_in      (dispatch_dst_op),
    .src_valid_out  (bank_src_valid[4:3]),
    .dst_valid_out  (bank_dst_valid[4:3]),
    .src_op_out     (middle_src_op),
    .dst_op_out     (middle_dst_op),
    .src_credit_in  (bank_src_credit[4:3]),
    .dst_credit_in  (bank_dst_credit[4:3]),
    .idle_in        (bank_idle[4:3]),
    .src_credit_out (spine_src_credit[4:3]),
    .dst_credit_out (spine_dst_credit[4:3]),
    .idle_out       (spine_idle[4:3])
  );

  scu_spine #(
    .PARTITIONS (3)
  ) u_spine_east (
    .clk            (clk),
    .rst_n          (spine_rst_n[2]),
    .scan_en        (scan_en),
    .src_valid_in   (dispatch_src_valid[7:5]),
    .dst_valid_in   (dispatch_dst_valid[7:5]),
    .src_op_in      (dispatch_src_op),
    .dst_op_in      (dispatch_dst_op),
    .src_valid_out  (bank_src_valid[7:5]),
    .dst_valid_out  (bank_dst_valid[7:5]),
    .src_op_out     (east_src_op),
    .dst_op_out     (east_dst_op),
    .src_credit_in  (bank_src_credit[7:5]),
    .dst_credit_in  (bank_dst_credit[7:5]),
    .idle_in        (bank_idle[7:5]),
    .src_credit_out (spine_src_credit[7:5]),
    .dst_credit_out (spine_dst_credit[7:5]),
    .idle_out       (spine_idle[7:5])
  );

  // bank partitions
  scu_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .src_valid  (bank_src_valid[0]),
    .src_op     (west_src_op),
    .dst_valid  (bank_dst_valid[0]),
    .dst_op     (west_dst_op),
    .src_credit (bank_src_credit[0]),
    .dst_credit (bank_dst_credit[0]),
    .rec_valid  (rec_valid[0]),
    .rec_data   (rec_data[0]),
    .rec_credit (rec_credit[0]),
    .idle       (bank_idle[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );
  scu_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .src_valid  (bank_src_valid[1]),
    .src_op     (west_src_op),
    .dst_valid  (bank_dst_valid[1]),
    .dst_op     (west_dst_op),
    .src_credit (bank_src_credit[1]),
    .dst_credit (bank_dst_credit[1]),
    .rec_valid  (rec_valid[1]),
    .rec_data   (rec_data[1]),
    .rec_credit (rec_credit[1]),
    .idle       (bank_idle[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );
  scu_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .src_valid  (bank_src_valid[2]),
    .src_op     (west_src_op),
    .dst_valid  (bank_dst_valid[2]),
    .dst_op     (west_dst_op),
    .src_credit (bank_src_credit[2]),
    .dst_credit (bank_dst_credit[2]),
    .rec_valid  (rec_valid[2]),
    .rec_data   (rec_data[2]),
    .rec_credit (rec_credit[2]),
    .idle       (bank_idle[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );
  scu_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .src_valid  (bank_src_valid[3]),
    .src_op     (middle_src_op),
    .dst_valid  (bank_dst_valid[3]),
    .dst_op     (middle_dst_op),
    .src_credit (bank_src_credit[3]),
    .dst_credit (bank_dst_credit[3]),
    .rec_valid  (rec_valid[3]),
    .rec_data   (rec_data[3]),
    .rec_credit (rec_credit[3]),
    .idle       (bank_idle[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );
  scu_bank u_bank4 (
    .clk        (clk),
    .rst_n      (bank_rst_n[4]),
    .src_valid  (bank_src_valid[4]),
    .src_op     (middle_src_op),
    .dst_valid  (bank_dst_valid[4]),
    .dst_op     (middle_dst_op),
    .src_credit (bank_src_credit[4]),
    .dst_credit (bank_dst_credit[4]),
    .rec_valid  (rec_valid[4]),
    .rec_data   (rec_data[4]),
    .rec_credit (rec_credit[4]),
    .idle       (bank_idle[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );
  scu_bank u_bank5 (
    .clk        (clk),
    .rst_n      (bank_rst_n[5]),
    .src_valid  (bank_src_valid[5]),
    .src_op     (east_src_op),
    .dst_valid  (bank_dst_valid[5]),
    .dst_op     (east_dst_op),
    .src_credit (bank_src_credit[5]),
    .dst_credit (bank_dst_credit[5]),
    .rec_valid  (rec_valid[5]),
    .rec_data   (rec_data[5]),
    .rec_credit (rec_credit[5]),
    .idle       (bank_idle[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );
  scu_bank u_bank6 (
    .clk        (clk),
    .rst_n      (bank_rst_n[6]),
    .src_valid  (bank_src_valid[6]),
    .src_op     (east_src_op),
    .dst_valid  (bank_dst_valid[6]),
    .dst_op     (east_dst_op),
    .src_credit (bank_src_credit[6]),
    .dst_credit (bank_dst_credit[6]),
    .rec_valid  (rec_valid[6]),
    .rec_data   (rec_data[6]),
    .rec_credit (rec_credit[6]),
    .idle       (bank_idle[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );
  scu_bank u_bank7 (
    .clk        (clk),
    .rst_n      (bank_rst_n[7]),
    .src_valid  (bank_src_valid[7]),
    .src_op     (east_src_op),
    .dst_valid  (bank_dst_valid[7]),
    .dst_op     (east_dst_op),
    .src_credit (bank_src_credit[7]),
    .dst_credit (bank_dst_credit[7]),
    .rec_valid  (rec_valid[7]),
    .rec_data   (rec_data[7]),
    .rec_credit (rec_credit[7]),
    .idle       (bank_idle[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );
  // top chains are stitched in the flow
  assign scan_out[17:16] = 2'b00;

  // merge chains toward the centre, partitions 0 to 3 and 7 to 4
  assign up_valid[0] = 1'b0;
  assign up_data[0] = '0;
  assign up_valid[7] = 1'b0;
  assign up_data[7] = '0;

  for (genvar p = 1; p < 4; p++) begin : g_west_link
    assign up_valid[p] = chain_valid[p - 1];
    assign up_data[p] = chain_data[p - 1];
    assign chain_take[p - 1] = up_take[p];
  end

  for (genvar p = 4; p < 7; p++) begin : g_east_link
    assign up_valid[p] = chain_valid[p + 1];
    assign up_data[p] = chain_data[p + 1];
    assign chain_take[p + 1] = up_take[p];
  end

  for (genvar p = 0; p < 8; p++) begin : g_merge
    scu_merge_stage #(
      .PARTITION (3'(p)),
      .UPSTREAM  ((p < 4) ? 2'(p) : 2'(7 - p))
    ) u_stage (
      .clk        (clk),
      .rst_n      (bank_rst_n[p]),
      .scan_en    (scan_en),
      .rec_valid  (rec_valid[p]),
      .rec_data   (rec_data[p]),
      .rec_credit (rec_credit[p]),
      .up_valid   (up_valid[p]),
      .up_data    (up_data[p]),
      .up_take    (up_take[p]),
      .out_valid  (chain_valid[p]),
      .out_data   (chain_data[p]),
      .out_take   (chain_take[p])
    );
  end

  scu_merge_centre u_merge_centre (
    .clk        (clk),
    .rst_n      (centre_rst_n),
    .scan_en    (scan_en),
    .west_valid (chain_valid[3]),
    .west_data  (chain_data[3]),
    .west_take  (chain_take[3]),
    .east_valid (chain_valid[4]),
    .east_data  (chain_data[4]),
    .east_take  (chain_take[4]),
    .out_valid  (centre_valid),
    .out_data   (centre_data),
    .out_take   (centre_take)
  );

  // record formatting
  scu_format u_format (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .scan_en        (scan_en),
    .in_valid       (centre_valid),
    .in_data        (centre_data),
    .in_take        (centre_take),
    .control        (control),
    .dropped        (dropped),
    .status_request (status_request),
    .status_taken   (status_taken),
    .clear_done     (clear_done),
    .out_valid      (format_valid),
    .out_flit0      (format_flit0),
    .out_flit1      (format_flit1),
    .out_take       (format_take)
  );

  // crossing to the management clock
  scu_crossing u_crossing (
    .clk          (clk),
    .mgmt_clk     (mgmt_clk),
    .core_reset_n (core_reset_n),
    .mgmt_reset_n (mgmt_reset_n),
    .scan_en      (scan_en),
    .in_valid     (format_valid),
    .in_flit0     (format_flit0),
    .in_flit1     (format_flit1),
    .in_take      (format_take),
    .out_valid    (fifo_valid),
    .out_data     (fifo_data),
    .out_read     (fifo_read),
    .flush        (fifo_flush)
  );

  scu_export u_export (
    .mgmt_clk   (mgmt_clk),
    .rst_n      (mgmt_reset_n),
    .port_rst_n (mgmt_gate_n),
    .scan_en    (scan_en),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_read  (fifo_read),
    .flush      (fifo_flush),
    .ex_valid   (ex_valid),
    .ex_data    (ex_data),
    .ex_ready   (ex_ready)
  );

endmodule
