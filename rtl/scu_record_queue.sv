module scu_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [79:0] push_data,
  output logic        push_ready,
  output logic        head_valid,
  output logic [79:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 4;

  logic [79:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        push;

  assign push_ready = count != 3'(DEPTH);
  assign push = push_valid && push_ready;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        write_enable;
    logic        entry_clk;
    logic [79:0] entry_data;

    assign write_enable = push && (write_pointer == 2'(e));

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[e] = entry_data;
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[read_pointer];

  // pointers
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
      count <= 3'd0;
    end else if (push && !pop) begin
      count <= count + 3'd1;
    end else if (pop && !push) begin
      count <= count - 3'd1;
    end
  end

endmodule
