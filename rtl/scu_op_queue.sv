module scu_op_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [49:0] in_op,
  output logic        head_valid,
  output logic [49:0] head_op,
  input  logic        pop,
  output logic        credit,
  output logic        empty
);

  localparam int DEPTH = 8;

  logic        arrival_valid;
  logic [49:0] arrival_op;
  logic [49:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        stored;
  logic        push;
  logic        pop_stored;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_op <= in_op;
  end

  // entries
  // the arrival is written at the write pointer whether or not it leaves at
  // once, so the gate enables do not wait for the sub-bank ready
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        write_enable;
    logic        entry_clk;
    logic [49:0] entry_op;

    assign write_enable = arrival_valid && (write_pointer == 3'(e));

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_op <= arrival_op;
    end

    assign entry[e] = entry_op;
  end

  // head, straight from the input register when nothing is stored
  assign stored = count != 4'd0;
  assign head_valid = stored || arrival_valid;
  assign head_op = stored ? entry[read_pointer] : arrival_op;

  // pointers
  assign push = arrival_valid && !(pop && !stored);
  assign pop_stored = pop && stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
    end else if (pop_stored) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (push && !pop_stored) begin
      count <= count + 4'd1;
    end else if (pop_stored && !push) begin
      count <= count - 4'd1;
    end
  end

  // credit pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  assign empty = !head_valid;

endmodule
