module scu_crossing_write (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        mgmt_reset_n,
  input  logic        in_valid,
  input  logic        in_two,
  output logic        in_take,
  output logic [15:0] entry_write,
  output logic        write_first,
  output logic [4:0]  write_gray,
  output logic        write_halt,
  input  logic [4:0]  read_gray,
  input  logic        read_clear,
  input  logic        read_request
);

  logic       core_seen_n;
  logic       mgmt_seen_n;
  logic       request_seen;
  logic       clear_seen;
  logic [4:0] read_gray_seen;
  logic [4:0] read_pointer_binary;
  logic [4:0] read_pointer_seen;
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] used;
  logic       write_cleared;
  logic       pending;
  logic       flush;
  logic       run;
  logic       room_one;
  logic       room_two;
  logic       start;
  logic       second;
  logic       write;

  // resets and management-side signals through synchronizers
  // The core reset is synchronized here as well, so that the pointer and the entry enables never see it
  // change close to an edge. Records wait in the formatter while this side is stopped.
  scu_sync u_core_sync (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (core_seen_n)
  );

  scu_sync u_mgmt_sync (
    .clk      (clk),
    .data_in  (mgmt_reset_n),
    .data_out (mgmt_seen_n)
  );

  scu_sync u_request_sync (
    .clk      (clk),
    .data_in  (read_request),
    .data_out (request_seen)
  );

  scu_sync u_clear_sync (
    .clk      (clk),
    .data_in  (read_clear),
    .data_out (clear_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_gray
    scu_sync u_sync (
      .clk      (clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_binary
    assign read_pointer_binary[i] = ^read_gray_seen[4:i];
  end

  // registered in binary, one cycle late, which only makes the room test more cautious
  always_ff @(posedge clk) begin
    read_pointer_seen <= read_pointer_binary;
  end

  // room for a whole record
  assign used = write_pointer - read_pointer_seen;
  assign room_one = ~used[4];
  assign room_two = ~used[4] & (used[3:0] != 4'hF);

  // write control
  // A reply goes in as two writes in adjacent cycles. A flush request abandons the second one and leaves the
  // record with the formatter, because the pointers are cleared before anything is read again.
  assign flush = ~core_seen_n | ~mgmt_seen_n | request_seen;
  assign run = ~write_halt & ~write_cleared & ~flush;
  assign start = run & ~pending & in_valid & (in_two ? room_two : room_one);
  assign second = run & pending;
  assign write = start | second;
  assign write_first = ~pending;
  assign in_take = (start & ~in_two) | second;

  for (genvar i = 0; i < 16; i++) begin : g_enable
    assign entry_write[i] = write & (write_pointer[3:0] == 4'(i));
  end

  assign write_pointer_next = (write_halt & clear_seen) ? 5'd0 : write_pointer + {4'd0, write};

  // flush handshake
  // These flops have no reset, because a reset must never move them directly. Every flush leaves them known.
  always_ff @(posedge clk) begin
    pending <= start & in_two;
    write_halt <= flush | (write_halt & ~write_cleared);
    write_cleared <= (write_halt & clear_seen) | (write_cleared & (write_halt | clear_seen));
    write_pointer <= write_pointer_next;
    write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
  end

endmodule
