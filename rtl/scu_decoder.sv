module scu_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] head_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        head_take,
  input  logic        take,
  output logic        valid,
  output logic [7:0]  src_need,
  output logic [7:0]  dst_need,
  output logic [49:0] src_op,
  output logic [49:0] dst_op,
  output logic        hold,
  output logic [2:0]  control,
  output logic [31:0] dropped,
  output logic        status_request,
  input  logic        status_taken,
  input  logic        clear_done
);

  logic [1:0]  kind;
  logic        is_lookup;
  logic        is_command;
  logic        is_config;
  logic [2:0]  opcode;
  logic        command_valid;
  logic [7:0]  register_number;
  logic        matrix;
  logic [5:0]  interface_id;
  logic [5:0]  src_class;
  logic [5:0]  dst_class;
  logic [2:0]  src_partition;
  logic [2:0]  dst_partition;
  logic        src_select;
  logic        dst_select;
  logic [7:0]  src_row;
  logic [7:0]  dst_row;
  logic [2:0]  op_kind;
  logic [5:0]  op_tag;
  logic [31:0] op_payload;
  logic        clear_start;
  logic [7:0]  src_place;
  logic [7:0]  dst_place;
  logic        load;
  logic        decode_clk;
  logic        clear_busy;

  logic        flit_lookup;
  logic        flit_clear;
  logic        flit_report;
  logic        flit_control;
  logic        flit_drop;
  logic [2:0]  flit_data;
  logic [7:0]  flit_src_place;
  logic [7:0]  flit_dst_place;

  // flit fields
  assign kind = head_data[63:62];
  assign is_lookup = (kind == 2'b00);
  assign is_command = (kind == 2'b01);
  assign is_config = (kind == 2'b10);
  assign opcode = head_data[61:59];
  assign command_valid = is_command & (opcode <= 3'd4);
  assign register_number = head_data[61:54];
  assign clear_start = is_config & (register_number == 8'h01) & head_data[0];

  // counter places
  assign matrix = head_data[52];
  assign interface_id = is_lookup ? head_data[61:56] : head_data[51:46];
  assign src_class = is_lookup ? head_data[55:50] : head_data[45:40];
  assign dst_class = is_lookup ? head_data[49:44] : head_data[45:40];

  scu_hash u_src_hash (
    .interface_id (interface_id),
    .class_id     (src_class),
    .partition    (src_partition),
    .select       (src_select),
    .row          (src_row)
  );

  scu_hash u_dst_hash (
    .interface_id (interface_id),
    .class_id     (dst_class),
    .partition    (dst_partition),
    .select       (dst_select),
    .row          (dst_row)
  );

  // ports that the flit needs, before counting enable
  always_comb begin
    src_place = 8'h00;
    dst_place = 8'h00;
    if (clear_start) begin
      src_place = 8'hFF;
      dst_place = 8'hFF;
    end else begin
      if (is_lookup | (command_valid & ~matrix)) begin
        src_place[src_partition] = 1'b1;
      end
      if (is_lookup | (command_valid & matrix)) begin
        dst_place[dst_partition] = 1'b1;
      end
    end
  end

  // operations
  assign op_kind = is_command ? opcode + 3'd1 : 3'd0;
  assign op_tag = is_command ? head_data[58:53] : 6'd0;
  assign op_payload = is_command ? head_data[31:0] : {16'h0000, head_data[15:0]};

  // decode register
  assign load = ~valid | take;
  assign head_take = load & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= head_valid;
    end
  end

  scu_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .rst_n       (1'b1),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    flit_lookup <= is_lookup;
    flit_clear <= clear_start;
    flit_report <= is_config & (register_number == 8'h02);
    flit_control <= is_config & (register_number == 8'h00);
    flit_drop <= (kind == 2'b11) | (is_command & ~command_valid) | (is_config & (register_number > 8'h02));
    flit_data <= head_data[2:0];
    flit_src_place <= src_place;
    flit_dst_place <= dst_place;
    if (clear_start) begin
      src_op <= {3'd6, 47'd0};
      dst_op <= {3'd6, 47'd0};
    end else begin
      src_op <= {op_kind, src_select, src_row, op_tag, op_payload};
      dst_op <= {op_kind, dst_select, dst_row, op_tag, op_payload};
    end
  end

  // counting enable applies to lookups taken after the write
  assign src_need = (flit_lookup & ~control[0]) ? 8'h00 : flit_src_place;
  assign dst_need = (flit_lookup & ~control[0]) ? 8'h00 : flit_dst_place;

  // every flit waits here while a clear is in progress, so that no partition
  // takes an access after the clear before every partition has finished it
  // and the clear-done record has been formed; a REPORT waits for the status
  // record of the one before
  assign hold = clear_busy | (flit_report & status_request);

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 3'b111;
      clear_busy <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (take & flit_control) begin
        control <= flit_data;
      end
      if (take & flit_clear) begin
        clear_busy <= 1'b1;
      end else if (clear_done) begin
        clear_busy <= 1'b0;
      end
      if (take & flit_report) begin
        status_request <= 1'b1;
      end else if (status_taken) begin
        status_request <= 1'b0;
      end
    end
  end

  // dropped-flit count, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 32'd0;
    end else if (take & flit_drop & ~&dropped) begin
      dropped <= dropped + 32'd1;
    end
  end

endmodule
