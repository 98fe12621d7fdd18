module scu_export (
  input  logic        mgmt_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [64:0] fifo_data,
  output logic        fifo_read,
  input  logic        flush,
  output logic        ex_valid,
  output logic [63:0] ex_data,
  input  logic        ex_ready
);

  logic        offer;
  logic        head_valid;
  logic [64:0] head_data;
  logic        tail_valid;
  logic [64:0] tail_data;
  logic        leave;
  logic        shift;
  logic        head_left;
  logic        tail_left;
  logic        head_load;
  logic        tail_load;
  logic [64:0] head_next;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        head_clk;
  logic        tail_clk;
  logic        head_header;
  logic        tail_header;
  logic        left_header;
  logic        next_header;

  function automatic logic is_header(input logic [64:61] flit_top);
    return flit_top[64] & (flit_top[63:61] == 3'd0);
  endfunction

  // port register, valid gated by the reset as it asserts
  assign ex_valid = offer & port_rst_n;
  assign ex_data = head_data[63:0];

  // two-flit stage
  assign leave = offer & ex_ready;
  assign shift = leave & tail_valid;
  assign head_left = leave ? tail_valid : head_valid;
  assign tail_left = tail_valid & ~leave;
  assign fifo_read = fifo_valid & ~(head_left & tail_left);
  assign head_load = shift | (fifo_read & ~head_left);
  assign tail_load = fifo_read & head_left;
  assign head_next = shift ? tail_data : fifo_data;

  assign head_header = is_header(head_data[64:61]);
  assign tail_header = is_header(tail_data[64:61]);
  assign left_header = shift ? tail_header : head_header;
  assign next_header = head_load ? is_header(head_next[64:61]) : head_header;

  // A flush drops a header whose counts flit has not arrived. Such a header has never been offered.
  always_comb begin
    head_valid_next = head_left | fifo_read;
    tail_valid_next = tail_left | tail_load;
    if (flush) begin
      if (tail_left) begin
        tail_valid_next = ~tail_header;
      end else if (head_left) begin
        head_valid_next = ~left_header;
      end
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      offer <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      offer <= head_valid_next & (~next_header | tail_valid_next);
    end
  end

  scu_clock_gate u_head_gate (
    .clk         (mgmt_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (head_clk)
  );

  scu_clock_gate u_tail_gate (
    .clk         (mgmt_clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= fifo_data;
  end

endmodule
