module scu_merge_stage #(
  parameter logic [2:0] PARTITION = 3'd0,
  parameter logic [1:0] UPSTREAM = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [79:0] rec_data,
  output logic        rec_credit,
  input  logic        up_valid,
  input  logic [82:0] up_data,
  output logic        up_take,
  output logic        out_valid,
  output logic [82:0] out_data,
  input  logic        out_take
);

  logic [79:0] entry_data [4];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  held;
  logic        local_valid;
  logic        load;
  logic        grant_local;
  logic        grant_up;
  logic [1:0]  up_turns;
  logic        prefer_local;
  logic        out_clk;

  // record slots, one per partition credit
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [79:0] entry_record;

    scu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rec_valid & (write_ptr == 2'(i))),
      .test_enable (scan_en),
      .rst_n       (1'b1),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= rec_data;
    end

    assign entry_data[i] = entry_record;
  end

  assign local_valid = (held != 3'd0);

  // when both wait, the chain gets one turn for each partition upstream, then the local slots get one
  assign load = ~out_valid;
  assign prefer_local = (up_turns == UPSTREAM);
  assign grant_local = load & local_valid & (~up_valid | prefer_local);
  assign grant_up = load & up_valid & (~local_valid | ~prefer_local);
  assign up_take = grant_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      held <= 3'd0;
      up_turns <= 2'd0;
      rec_credit <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {1'b0, rec_valid};
      read_ptr <= read_ptr + {1'b0, grant_local};
      held <= held + {2'd0, rec_valid} - {2'd0, grant_local};
      if (load & local_valid & up_valid) begin
        up_turns <= grant_local ? 2'd0 : up_turns + 2'd1;
      end
      rec_credit <= grant_local;
      out_valid <= out_valid ? ~out_take : (grant_local | grant_up);
    end
  end

  // chain register
  scu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (grant_local | grant_up),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= grant_local ? {PARTITION, entry_data[read_ptr]} : up_data;
  end

endmodule
