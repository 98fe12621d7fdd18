module scu_crossing (
  input  logic        clk,
  input  logic        mgmt_clk,
  input  logic        core_reset_n,
  input  logic        mgmt_reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_flit0,
  input  logic [63:0] in_flit1,
  output logic        in_take,
  output logic        out_valid,
  output logic [64:0] out_data,
  input  logic        out_read,
  output logic        flush
);

  logic [15:0] entry_write;
  logic [64:0] entry_data [16];
  logic [64:0] write_data;
  logic        write_first;
  logic [4:0]  write_gray;
  logic        write_halt;
  logic [4:0]  read_gray;
  logic        read_clear;
  logic        read_request;
  logic [3:0]  read_address;
  logic        in_two;

  assign in_two = (in_flit0[63:61] == 3'd0);

  scu_crossing_write u_write (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .mgmt_reset_n (mgmt_reset_n),
    .in_valid     (in_valid),
    .in_two       (in_two),
    .in_take      (in_take),
    .entry_write  (entry_write),
    .write_first  (write_first),
    .write_gray   (write_gray),
    .write_halt   (write_halt),
    .read_gray    (read_gray),
    .read_clear   (read_clear),
    .read_request (read_request)
  );

  scu_crossing_read u_read (
    .mgmt_clk     (mgmt_clk),
    .mgmt_reset_n (mgmt_reset_n),
    .write_gray   (write_gray),
    .write_halt   (write_halt),
    .read_gray    (read_gray),
    .read_clear   (read_clear),
    .read_request (read_request),
    .read_address (read_address),
    .fifo_valid   (out_valid),
    .fifo_read    (out_read),
    .flush        (flush)
  );

  // entries, flit and first-flit mark
  assign write_data = write_first ? {1'b1, in_flit0} : {1'b0, in_flit1};

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_flit;

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .rst_n       (1'b1),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flit <= write_data;
    end

    assign entry_data[i] = entry_flit;
  end

  assign out_data = entry_data[read_address];

endmodule
