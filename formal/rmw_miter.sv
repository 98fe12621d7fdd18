module rmw_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pick_valid,
  input  logic [7:0]  pick_row,
  input  logic [2:0]  pick_kind,
  input  logic [23:0] pick_packet,
  input  logic [31:0] pick_bytes,
  input  logic        zero_write,
  input  logic [7:0]  zero_row,
  input  logic [63:0] sram_read_data
);

  typedef struct packed {
    logic [5:1]      stage_valid;
    logic [4:1][7:0] stage_row;
    logic            stage_read;
    logic            write_valid;
    logic            record_push;
    logic [1:0]      record_kind;
    logic [7:0]      record_row;
    logic [5:0]      record_tag;
    logic            record_read_clear;
    logic [1:0]      record_status;
    logic            record_byte_wrap;
    logic            record_packet_wrap;
    logic [55:0]     reply_counts;
    logic            sram_chip_enable;
    logic            sram_write_enable;
    logic [7:0]      sram_address;
    logic [63:0]     sram_write_data;
  } view_t;

  view_t      gold_view;
  view_t      gate_view;
  logic [1:0] steps = 2'd0;

  gold u_gold (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .pick_valid (pick_valid), .pick_row (pick_row), .pick_kind (pick_kind),
    .pick_packet (pick_packet), .pick_bytes (pick_bytes),
    .zero_write (zero_write), .zero_row (zero_row), .sram_read_data (sram_read_data),
    .stage_valid (gold_view.stage_valid), .stage_row (gold_view.stage_row),
    .stage_read (gold_view.stage_read), .write_valid (gold_view.write_valid),
    .record_push (gold_view.record_push), .record_kind (gold_view.record_kind),
    .record_row (gold_view.record_row), .record_tag (gold_view.record_tag),
    .record_read_clear (gold_view.record_read_clear), .record_status (gold_view.record_status),
    .record_byte_wrap (gold_view.record_byte_wrap), .record_packet_wrap (gold_view.record_packet_wrap),
    .reply_counts (gold_view.reply_counts),
    .sram_chip_enable (gold_view.sram_chip_enable), .sram_write_enable (gold_view.sram_write_enable),
    .sram_address (gold_view.sram_address), .sram_write_data (gold_view.sram_write_data)
  );

  gate u_gate (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .pick_valid (pick_valid), .pick_row (pick_row), .pick_kind (pick_kind),
    .pick_packet (pick_packet), .pick_bytes (pick_bytes),
    .zero_write (zero_write), .zero_row (zero_row), .sram_read_data (sram_read_data),
    .stage_valid (gate_view.stage_valid), .stage_row (gate_view.stage_row),
    .stage_read (gate_view.stage_read), .write_valid (gate_view.write_valid),
    .record_push (gate_view.record_push), .record_kind (gate_view.record_kind),
    .record_row (gate_view.record_row), .record_tag (gate_view.record_tag),
    .record_read_clear (gate_view.record_read_clear), .record_status (gate_view.record_status),
    .record_byte_wrap (gate_view.record_byte_wrap), .record_packet_wrap (gate_view.record_packet_wrap),
    .reply_counts (gate_view.reply_counts),
    .sram_chip_enable (gate_view.sram_chip_enable), .sram_write_enable (gate_view.sram_write_enable),
    .sram_address (gate_view.sram_address), .sram_write_data (gate_view.sram_write_data)
  );

  always @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  always @* begin
    assume (!scan_en);
    if (steps < 2'd2) begin
      assume (!rst_n);
    end
  end

  // each output as the sub-bank reads it: stage rows by their valid bit, record fields on a
  // push, the counts on a reply push, the SRAM address with the chip enable and the SRAM
  // data with the write enable
  always @* begin
    if (steps >= 2'd2) begin
      assert (gold_view.stage_valid == gate_view.stage_valid);
      assert (gold_view.stage_read == gate_view.stage_read);
      assert (gold_view.write_valid == gate_view.write_valid);
      assert (gold_view.record_push == gate_view.record_push);
      assert (gold_view.sram_chip_enable == gate_view.sram_chip_enable);
      assert (gold_view.sram_write_enable == gate_view.sram_write_enable);
      for (int s = 1; s <= 4; s++) begin
        if (gold_view.stage_valid[s]) begin
          assert (gold_view.stage_row[s] == gate_view.stage_row[s]);
        end
      end
      if (gold_view.record_push) begin
        assert (gold_view.record_kind == gate_view.record_kind);
        assert (gold_view.record_row == gate_view.record_row);
        assert (gold_view.record_tag == gate_view.record_tag);
        assert (gold_view.record_read_clear == gate_view.record_read_clear);
        assert (gold_view.record_status == gate_view.record_status);
        assert (gold_view.record_byte_wrap == gate_view.record_byte_wrap);
        assert (gold_view.record_packet_wrap == gate_view.record_packet_wrap);
        if (gold_view.record_kind == 2'd0) begin
          assert (gold_view.reply_counts == gate_view.reply_counts);
        end
      end
      if (gold_view.sram_chip_enable) begin
        assert (gold_view.sram_address == gate_view.sram_address);
      end
      if (gold_view.sram_chip_enable && gold_view.sram_write_enable) begin
        assert (gold_view.sram_write_data == gate_view.sram_write_data);
      end
    end
  end

endmodule
