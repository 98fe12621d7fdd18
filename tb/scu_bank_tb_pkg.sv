package scu_bank_tb_pkg;

  typedef enum logic [2:0] {
    OP_UPDATE       = 3'd0,
    OP_READ         = 3'd1,
    OP_READ_CLEAR   = 3'd2,
    OP_WRITE_PACKET = 3'd3,
    OP_WRITE_BYTE   = 3'd4,
    OP_INJECT       = 3'd5,
    OP_CLEAR        = 3'd6
  } op_kind_t;

  localparam logic [2:0] REC_REPLY = 3'd0;
  localparam logic [2:0] REC_WRAP = 3'd1;
  localparam logic [2:0] REC_ERROR = 3'd2;
  localparam logic [2:0] REC_CLEAR_DONE = 3'd4;

  typedef struct {
    op_kind_t    kind;
    logic [1:0]  subbank;
    logic [7:0]  row;
    logic [5:0]  tag;
    logic [31:0] payload;
    int          gap;
    int          epoch;
    longint      sent;
  } op_t;

  function automatic logic [49:0] op_bits(op_t op);
    return {op.kind, op.subbank[0], op.row, op.tag, op.payload};
  endfunction

  function automatic string op_text(op_t op);
    string name;
    case (op.kind)
      OP_UPDATE:       name = $sformatf("update of %0d bytes", op.payload[15:0]);
      OP_READ:         name = $sformatf("read tag %0d", op.tag);
      OP_READ_CLEAR:   name = $sformatf("read-clear tag %0d", op.tag);
      OP_WRITE_PACKET: name = $sformatf("write packet 0x%06h", op.payload[23:0]);
      OP_WRITE_BYTE:   name = $sformatf("write byte 0x%08h", op.payload);
      OP_INJECT:       name = $sformatf("inject mask 0x%02h", op.payload[7:0]);
      default:         name = "clear";
    endcase
    return $sformatf("%s (sent at edge %0d)", name, op.sent);
  endfunction

  // Records of one row are matched in order against the operations of that row. An update
  // that gives no record is applied silently, because merged updates share one record.
  class scoreboard;
    logic [63:0] word [1024];
    op_t         pending [1024][$];
    logic [7:0]  column [56];
    int          clears_sent;
    int          clears_done;
    int          replies_due;
    int          errors;
    int          records [8];
    longint      now;

    function new();
      int count = 0;
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == 3) begin
          column[count] = 8'(value);
          count++;
        end
      end
      errors = 0;
      now = 0;
      for (int kind = 0; kind < 8; kind++)
        records[kind] = 0;
      clear_model();
    endfunction

    function void clear_model();
      for (int index = 0; index < 1024; index++) begin
        word[index] = '0;
        pending[index].delete();
      end
      clears_sent = 0;
      clears_done = 0;
      replies_due = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR edge %0d: %s", now, text);
    endfunction

    // hsiao (64,56)
    function logic [7:0] check_bits(logic [55:0] data);
      logic [7:0] check = '0;
      for (int i = 0; i < 56; i++)
        if (data[i])
          check ^= column[i];
      return check;
    endfunction

    function logic [63:0] encode(logic [55:0] data);
      return {data, check_bits(data)};
    endfunction

    function void decode(input logic [63:0] stored, output logic [55:0] data, output logic [1:0] status);
      logic [7:0] syndrome = stored[7:0] ^ check_bits(stored[63:8]);
      data = stored[63:8];
      status = 2'd0;
      if (syndrome == 8'h00)
        return;
      status = 2'd1;
      if ($countones(syndrome) == 1)
        return;
      for (int i = 0; i < 56; i++) begin
        if (column[i] == syndrome) begin
          data[i] = ~data[i];
          return;
        end
      end
      status = 2'd2;
      data = '0;
    endfunction

    // returns {byte wrapped, packet wrapped}
    function logic [1:0] add_update(inout logic [55:0] data, input logic [15:0] length);
      logic [24:0] packets = {1'b0, data[55:32]} + 25'd1;
      logic [32:0] bytes = {1'b0, data[31:0]} + {17'd0, length};
      data = {packets[23:0], bytes[31:0]};
      return {bytes[32], packets[24]};
    endfunction

    function void write_back(int index, op_t op, logic [55:0] data);
      case (op.kind)
        OP_WRITE_PACKET: data[55:32] = op.payload[23:0];
        OP_WRITE_BYTE:   data[31:0] = op.payload;
        default: ;
      endcase
      word[index] = encode(data);
      if (op.kind == OP_INJECT)
        word[index][7:0] ^= op.payload[7:0];
    endfunction

    function string place(int index);
      return $sformatf("sub-bank %0d row %0d", index / 256, index % 256);
    endfunction

    function void add(op_t op);
      int index = {op.subbank, op.row};
      op.epoch = clears_sent;
      pending[index].push_back(op);
      if (op.kind == OP_READ || op.kind == OP_READ_CLEAR)
        replies_due++;
    endfunction

    // Applies op when it gives no record, and says whether it did.
    function bit silent(int index, op_t op);
      logic [55:0] data;
      logic [1:0] status;
      decode(word[index], data, status);
      if (status != 2'd0)
        return 0;
      case (op.kind)
        OP_UPDATE: begin
          if (add_update(data, op.payload[15:0]) != 2'b00)
            return 0;
          word[index] = encode(data);
        end
        OP_READ, OP_READ_CLEAR:
          return 0;
        default:
          write_back(index, op, data);
      endcase
      return 1;
    endfunction

    function void take_record(logic [79:0] record);
      logic [2:0] kind = record[79:77];
      int index = {record[76:75], record[74:67]};
      logic [1:0] status = record[59:58];
      logic [1:0] wraps = record[57:56];
      logic [55:0] data;
      logic [1:0] expected;
      op_t op;
      records[kind]++;

      if (kind == REC_CLEAR_DONE) begin
        take_clear_done();
        return;
      end
      if (kind != REC_REPLY && kind != REC_WRAP && kind != REC_ERROR) begin
        fail($sformatf("record of kind %0d: 0x%020h", kind, record));
        return;
      end

      // operations before it that give no record
      forever begin
        if (pending[index].size() == 0) begin
          fail($sformatf("spurious record of kind %0d for %s: 0x%020h", kind, place(index), record));
          return;
        end
        op = pending[index][0];
        if (op.epoch > clears_done) begin
          fail($sformatf("%s: record of kind %0d before the clear-done record, with only %s from after the clear left",
                         place(index), kind, op_text(op)));
          return;
        end
        if (!silent(index, op))
          break;
        void'(pending[index].pop_front());
      end

      decode(word[index], data, expected);
      case (op.kind)
        OP_READ, OP_READ_CLEAR: begin
          if (kind != REC_REPLY) begin
            fail($sformatf("%s: record of kind %0d where the reply to %s was due", place(index), kind, op_text(op)));
            return;
          end
          if (record[66:61] != op.tag || record[60] != (op.kind == OP_READ_CLEAR) || status != expected
              || record[55:0] != data)
            fail($sformatf("%s: reply to %s is tag %0d clear %0d ecc %0d counts 0x%06h 0x%08h, expected tag %0d ecc %0d counts 0x%06h 0x%08h",
                           place(index), op_text(op), record[66:61], record[60], status, record[55:32], record[31:0],
                           op.tag, expected, data[55:32], data[31:0]));
          word[index] = encode(op.kind == OP_READ_CLEAR ? 56'd0 : data);
          void'(pending[index].pop_front());
          replies_due--;
        end
        OP_UPDATE: begin
          logic [1:0] seen = 2'b00;
          int taken = 0;
          if (kind == REC_REPLY) begin
            fail($sformatf("%s: read reply where a wrap or error record of %s was due", place(index), op_text(op)));
            return;
          end
          if (status != expected)
            fail($sformatf("%s: record of kind %0d with ecc %0d, expected %0d for %s", place(index), kind, status, expected,
                           op_text(op)));
          if (kind == REC_WRAP && wraps == 2'b00)
            fail($sformatf("%s: wrap record with no count wrapped", place(index)));
          foreach (pending[index][i]) begin
            logic [55:0] sum = data;
            logic [1:0] carry;
            if (pending[index][i].kind != OP_UPDATE || pending[index][i].epoch != op.epoch)
              break;
            carry = add_update(sum, pending[index][i].payload[15:0]);
            if ((carry & seen) != 2'b00)
              break;
            data = sum;
            seen |= carry;
            taken++;
            if (kind == REC_ERROR || seen == wraps || (seen & ~wraps) != 2'b00)
              break;
          end
          if (kind == REC_ERROR && seen != 2'b00)
            fail($sformatf("%s: error record where a wrap record (byte %0d packet %0d) of %s was due", place(index),
                           seen[1], seen[0], op_text(op)));
          if (kind == REC_WRAP && seen != wraps)
            fail($sformatf("%s: wrap record byte %0d packet %0d, but the updates from %s wrap byte %0d packet %0d",
                           place(index), wraps[1], wraps[0], op_text(op), seen[1], seen[0]));
          word[index] = encode(data);
          repeat (taken)
            void'(pending[index].pop_front());
        end
        default: begin
          if (kind != REC_ERROR || status != expected)
            fail($sformatf("%s: record of kind %0d ecc %0d for %s, expected an error record with ecc %0d", place(index),
                           kind, status, op_text(op), expected));
          write_back(index, op, data);
          void'(pending[index].pop_front());
        end
      endcase
    endfunction

    // every operation before the clear must be accounted for
    function void take_clear_done();
      if (clears_done >= clears_sent) begin
        fail("clear-done record with no clear outstanding");
        return;
      end
      for (int index = 0; index < 1024; index++) begin
        while (pending[index].size() > 0 && pending[index][0].epoch <= clears_done) begin
          if (!silent(index, pending[index][0])) begin
            fail($sformatf("%s: no record for %s before the clear-done record", place(index), op_text(pending[index][0])));
            if (pending[index][0].kind == OP_READ || pending[index][0].kind == OP_READ_CLEAR)
              replies_due--;
          end
          void'(pending[index].pop_front());
        end
        word[index] = '0;
      end
      clears_done++;
    endfunction

    function void final_check();
      for (int index = 0; index < 1024; index++) begin
        while (pending[index].size() > 0) begin
          if (!silent(index, pending[index][0]))
            fail($sformatf("%s: no record for %s", place(index), op_text(pending[index][0])));
          void'(pending[index].pop_front());
        end
      end
      if (clears_done != clears_sent)
        fail($sformatf("%0d clears sent, %0d clear-done records", clears_sent, clears_done));
    endfunction
  endclass

endpackage
