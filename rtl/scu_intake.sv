module scu_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        lk_valid,
  input  logic [63:0] lk_data,
  output logic        lk_ready,
  input  logic        banks_idle,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_take
);

  logic        ready_q;
  logic        open_q;
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_clk;
  logic [63:0] skid_data [3];
  logic [1:0]  skid_count;
  logic [1:0]  skid_write_ptr;
  logic [1:0]  skid_read_ptr;
  logic        skid_empty;
  logic        skid_push;
  logic        skid_pop;
  logic [2:0]  held;
  logic        ready_next;

  // port register, ready gated by the reset as it asserts
  assign lk_ready = ready_q & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= lk_valid & ready_q;
    end
  end

  scu_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= lk_data;
  end

  // skid buffer
  assign skid_empty = (skid_count == 2'd0);
  assign skid_pop = head_take & ~skid_empty;
  assign skid_push = pin_valid & ~(head_take & skid_empty);

  for (genvar i = 0; i < 3; i++) begin : g_skid
    logic        entry_clk;
    logic [63:0] entry_flit;

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_ptr == 2'(i))),
      .test_enable (scan_en),
      .rst_n       (1'b1),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flit <= pin_data;
    end

    assign skid_data[i] = entry_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_ptr <= 2'd0;
      skid_read_ptr <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_write_ptr <= (skid_write_ptr == 2'd2) ? 2'd0 : skid_write_ptr + 2'd1;
      end
      if (skid_pop) begin
        skid_read_ptr <= (skid_read_ptr == 2'd2) ? 2'd0 : skid_read_ptr + 2'd1;
      end
    end
  end

  assign head_valid = ~skid_empty | pin_valid;
  assign head_data = skid_empty ? pin_data : skid_data[skid_read_ptr];

  // ready for the next cycle
  // The rule ignores head_take, to keep the dispatch decision out of this path. A flit in the pin register
  // always moves on at the next edge, so with no pops the skid must take every flit counted here plus the one
  // that the registered ready still admits, three in all.
  assign held = {1'b0, skid_count} + {2'b00, pin_valid};
  assign ready_next = open_q & (held + {2'b00, ready_q} <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      open_q <= open_q | banks_idle;
      ready_q <= ready_next;
    end
  end

endmodule
