module scu_crossing_read (
  input  logic       mgmt_clk,
  input  logic       mgmt_reset_n,
  input  logic [4:0] write_gray,
  input  logic       write_halt,
  output logic [4:0] read_gray,
  output logic       read_clear,
  output logic       read_request,
  output logic [3:0] read_address,
  output logic       fifo_valid,
  input  logic       fifo_read,
  output logic       flush
);

  logic       reset_seen_n;
  logic       halt_seen;
  logic [4:0] write_gray_seen;
  logic [4:0] write_pointer_seen;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic       allowed;

  // reset and core-side signals through synchronizers
  scu_sync u_reset_sync (
    .clk      (mgmt_clk),
    .data_in  (mgmt_reset_n),
    .data_out (reset_seen_n)
  );

  scu_sync u_halt_sync (
    .clk      (mgmt_clk),
    .data_in  (write_halt),
    .data_out (halt_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_gray
    scu_sync u_sync (
      .clk      (mgmt_clk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_binary
    assign write_pointer_seen[i] = ^write_gray_seen[4:i];
  end

  // read control
  assign allowed = reset_seen_n & ~halt_seen & ~read_clear & ~read_request;
  assign fifo_valid = allowed & (write_pointer_seen != read_pointer);
  assign read_address = read_pointer[3:0];
  assign flush = halt_seen;

  assign read_pointer_next = halt_seen ? 5'd0 : read_pointer + {4'd0, fifo_read};

  // flush handshake
  // These flops have no reset, because a reset must never move them directly. Every flush leaves them known.
  // The request stays up after the management reset until a clear has been seen, so that a short reset
  // still ends in a flush before any further read.
  always_ff @(posedge mgmt_clk) begin
    read_request <= ~reset_seen_n | (read_request & ~read_clear);
    read_clear <= halt_seen;
    read_pointer <= read_pointer_next;
    read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
  end

endmodule
