module scu_rmw (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            pick_valid,
  input  logic [7:0]      pick_row,
  input  logic [2:0]      pick_kind,
  input  logic [23:0]     pick_packet,
  input  logic [31:0]     pick_bytes,
  input  logic            zero_write,
  input  logic [7:0]      zero_row,
  output logic [5:1]      stage_valid,
  output logic [4:1][7:0] stage_row,
  output logic            stage_read,
  output logic            write_valid,
  output logic            record_push,
  output logic [1:0]      record_kind,
  output logic [7:0]      record_row,
  output logic [5:0]      record_tag,
  output logic            record_read_clear,
  output logic [1:0]      record_status,
  output logic            record_byte_wrap,
  output logic            record_packet_wrap,
  output logic [55:0]     reply_counts
);

  localparam logic [2:0] KIND_UPDATE = 3'd0;
  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_READ_CLEAR = 3'd2;
  localparam logic [2:0] KIND_WRITE_PACKET = 3'd3;
  localparam logic [2:0] KIND_WRITE_BYTE = 3'd4;
  localparam logic [2:0] KIND_INJECT = 3'd5;

  localparam logic [1:0] RECORD_REPLY = 2'd0;
  localparam logic [1:0] RECORD_WRAP = 2'd1;
  localparam logic [1:0] RECORD_ERROR = 2'd2;

  typedef struct packed {
    logic [7:0]  row;
    logic [2:0]  kind;
    logic [23:0] packet;
    logic [31:0] bytes;
  } control_t;

  function automatic logic is_read_kind(input logic [2:0] kind);
    return (kind == KIND_READ) || (kind == KIND_READ_CLEAR);
  endfunction

  control_t       picked;
  control_t       stage1;
  control_t       stage2;
  control_t       stage3;
  control_t       stage4;
  control_t       stage5;
  logic [5:1]     valid;
  logic           sram_chip_enable;
  logic           sram_write_enable;
  logic [7:0]     sram_address;
  logic [63:0]    sram_write_data;
  logic           chip_enable_next;
  logic           write_enable_next;
  logic [7:0]     address_next;
  logic [63:0]    write_data_next;
  logic [63:0]    sram_read_data;
  logic [63:0]    read_word;
  logic [7:0]     syndrome;
  logic [55:0]    checked_data;
  logic [7:0]     checked_syndrome;
  logic [55:0]    corrected_data;
  logic [1:0]     corrected_status;
  logic [55:0]    value;
  logic [1:0]     status;
  logic [23:0]    value_packet;
  logic [31:0]    value_bytes;
  logic [24:0]    packet_sum;
  logic [32:0]    byte_sum;
  logic           is_update;
  logic           is_read;
  logic           wrap;
  logic [55:0]    result;
  logic [7:0]     result_mask;
  logic [7:0]     write_row;
  logic [55:0]    write_value;
  logic [7:0]     write_mask;
  logic [7:0]     write_check;

  // control stages
  // stage s holds the RMW picked s cycles ago
  assign picked = {pick_row, pick_kind, pick_packet, pick_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 5'd0;
    end else begin
      valid <= {valid[4:1], pick_valid};
    end
  end

  scu_subbank_register #(
    .WIDTH ($bits(control_t))
  ) u_stage1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pick_valid),
    .d       (picked),
    .q       (stage1)
  );

  scu_subbank_register #(
    .WIDTH ($bits(control_t))
  ) u_stage2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (valid[1]),
    .d       (stage1),
    .q       (stage2)
  );

  scu_subbank_register #(
    .WIDTH ($bits(control_t))
  ) u_stage3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (valid[2]),
    .d       (stage2),
    .q       (stage3)
  );

  scu_subbank_register #(
    .WIDTH ($bits(control_t))
  ) u_stage4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (valid[3]),
    .d       (stage3),
    .q       (stage4)
  );

  scu_subbank_register #(
    .WIDTH ($bits(control_t))
  ) u_stage5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (valid[4]),
    .d       (stage4),
    .q       (stage5)
  );

  assign stage_valid = valid;
  assign stage_row = {stage4.row, stage3.row, stage2.row, stage1.row};

  assign stage_read = (valid[1] && is_read_kind(stage1.kind))
                   || (valid[2] && is_read_kind(stage2.kind))
                   || (valid[3] && is_read_kind(stage3.kind))
                   || (valid[4] && is_read_kind(stage4.kind))
                   || (valid[5] && is_read_kind(stage5.kind));

  // SRAM input registers
  // the scheduler keeps a pick off the cycle in which stage 6 loads its write
  assign chip_enable_next = pick_valid || write_valid || zero_write;
  assign write_enable_next = write_valid || zero_write;

  always_comb begin
    address_next = zero_row;
    if (write_valid) begin
      address_next = write_row;
    end else if (pick_valid) begin
      address_next = pick_row;
    end
  end

  assign write_data_next = zero_write ? 64'd0 : {write_value, write_check ^ write_mask};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_chip_enable <= 1'b0;
      sram_write_enable <= 1'b0;
    end else begin
      sram_chip_enable <= chip_enable_next;
      sram_write_enable <= write_enable_next;
    end
  end

  scu_subbank_register #(
    .WIDTH (8 + 64)
  ) u_sram_input (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (chip_enable_next),
    .d       ({address_next, write_data_next}),
    .q       ({sram_address, sram_write_data})
  );

  scu_sram u_sram (
    .clk          (clk),
    .chip_enable  (sram_chip_enable),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // read data register beside the SRAM
  scu_subbank_register #(
    .WIDTH (64)
  ) u_read_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (valid[2]),
    .d       (sram_read_data),
    .q       (read_word)
  );

  // syndrome
  scu_ecc_syndrome u_syndrome (
    .word     (read_word),
    .syndrome (syndrome)
  );

  scu_subbank_register #(
    .WIDTH (56 + 8)
  ) u_checked (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (valid[3]),
    .d       ({read_word[63:8], syndrome}),
    .q       ({checked_data, checked_syndrome})
  );

  // correction and double-error detect
  scu_ecc_correct u_correct (
    .raw_data (checked_data),
    .syndrome (checked_syndrome),
    .data     (corrected_data),
    .status   (corrected_status)
  );

  scu_subbank_register #(
    .WIDTH (56 + 2)
  ) u_corrected (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (valid[4]),
    .d       ({corrected_data, corrected_status}),
    .q       ({value, status})
  );

  // add
  assign value_packet = value[55:32];
  assign value_bytes = value[31:0];
  assign packet_sum = {1'b0, value_packet} + {1'b0, stage5.packet};
  assign byte_sum = {1'b0, value_bytes} + {1'b0, stage5.bytes};

  assign is_update = stage5.kind == KIND_UPDATE;
  assign is_read = is_read_kind(stage5.kind);
  assign wrap = is_update && (packet_sum[24] || byte_sum[32]);

  always_comb begin
    result = value;
    result_mask = 8'd0;
    case (stage5.kind)
      KIND_UPDATE: begin
        result = {packet_sum[23:0], byte_sum[31:0]};
      end
      KIND_READ_CLEAR: begin
        result = 56'd0;
      end
      KIND_WRITE_PACKET: begin
        result = {stage5.packet, value_bytes};
      end
      KIND_WRITE_BYTE: begin
        result = {value_packet, stage5.bytes};
      end
      KIND_INJECT: begin
        result_mask = stage5.bytes[7:0];
      end
      default: begin
      end
    endcase
  end

  // record, formed in the add cycle
  assign record_push = valid[5] && (is_read || wrap || (status != 2'd0));
  assign record_kind = is_read ? RECORD_REPLY : (wrap ? RECORD_WRAP : RECORD_ERROR);
  assign record_row = stage5.row;
  assign record_tag = is_read ? stage5.bytes[5:0] : 6'd0;
  assign record_read_clear = stage5.kind == KIND_READ_CLEAR;
  assign record_status = status;
  assign record_byte_wrap = is_update && byte_sum[32];
  assign record_packet_wrap = is_update && packet_sum[24];
  assign reply_counts = value;

  // write stage, encoded into the SRAM input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= valid[5];
    end
  end

  scu_subbank_register #(
    .WIDTH (8 + 56 + 8)
  ) u_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (valid[5]),
    .d       ({stage5.row, result, result_mask}),
    .q       ({write_row, write_value, write_mask})
  );

  scu_ecc_encode u_encode (
    .data  (write_value),
    .check (write_check)
  );

endmodule
