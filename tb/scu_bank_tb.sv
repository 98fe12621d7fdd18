module scu_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scu_bank_tb_pkg::*;

  localparam int PORT_CREDITS = 8;
  localparam int RECORD_CREDITS = 4;
  localparam int RECORD_QUEUE = 4;
  localparam int COALESCE_DEPTH = 8;
  localparam int RESET_CYCLES = 32;
  localparam int ZEROING_LIMIT = 400;
  localparam int CREDIT_RETURN = 4;
  localparam int IDLE_RISE_LIMIT = 200;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int ERROR_LIMIT = 10;

  // in_ready leaves room for the operation in the merge stage and one more, so a sub-bank
  // takes one operation per cycle only while at most this many entries are valid.
  localparam int FULL_RATE_ENTRIES = COALESCE_DEPTH - 2;

  // Outputs are ignored on the first three edges of a reset. The partition registers rst_n
  // once and its clock gates need an edge to open, so a record or credit formed before the
  // reset may still reach the pins then.
  localparam int RESET_LAG = 3;

  // A credit seen at the pins at edge C is usable by an operation that reaches the pins at
  // C+5, after the two return stages, the counter and the two spine stages of the top. With
  // 8 credits a port at one operation per cycle then runs dry only when an operation's credit
  // comes more than 3 cycles after the operation.
  localparam int CREDIT_LATENCY_LIMIT = 3;

  // An operation sent at edge S must see idle low at edges S+4 to S+8, since it cannot
  // leave the queue, the buffer and the eight pipeline stages sooner.
  localparam int IDLE_FALL = 4;
  localparam int IDLE_BUSY = 8;

  logic        clk;
  logic        rst_n;
  logic        src_valid;
  logic [49:0] src_op;
  logic        dst_valid;
  logic [49:0] dst_op;
  logic        src_credit;
  logic        dst_credit;
  logic        rec_valid;
  logic [79:0] rec_data;
  logic        rec_credit;
  logic        idle;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  scu_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_valid  (src_valid),
    .src_op     (src_op),
    .dst_valid  (dst_valid),
    .dst_op     (dst_op),
    .src_credit (src_credit),
    .dst_credit (dst_credit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit),
    .idle       (idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string           test;
  int              seed;
  real             period_ns;
  longint          edge_limit;
  longint unsigned rng;

  // operation ports, index 0 is src and 1 is dst
  scoreboard sb;
  op_t       to_send [2][$];
  int        credits [2];
  longint    returning [2][$];
  longint    sent_at [2][$];
  int        ops_sent [2];
  int        dry [2];
  longint    port_sent [2];
  int        next_gap;
  int        latency_max;
  bit        latency_strict;
  logic [15:0] sent_history;

  // record path
  bit        hold_records;
  int        record_delay;
  int        records_taken;
  int        records_returned;
  longint    return_at [$];
  int        let_through;
  int        byte_wraps [4];
  int        packet_wraps [4];
  bit        watch_order;
  int        record_order [$];

  // reset, zeroing and idle
  int        reset_left;
  int        reset_edges;
  int        resets_done;
  int        first_cycle_sends;
  bit        zeroing;
  longint    released_at;
  int        zeroing_max;
  int        zeroing_last;
  bit        quiet;
  longint    last_progress;

  longint    edge_count;
  event      cycle_done;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[43:12];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_length();
    case (below(16))
      0:       return 0;
      1:       return 65535;
      2, 3:    return 64 + below(64);
      default: return below(1519);
    endcase
  endfunction

  function automatic logic [7:0] random_mask(int weight);
    logic [7:0] mask = '0;
    while ($countones(mask) < weight)
      mask[below(8)] = 1'b1;
    return mask;
  endfunction

  // operations

  function automatic op_t make(op_kind_t kind, int subbank, int row, logic [5:0] tag, logic [31:0] payload);
    op_t op;
    op.kind = kind;
    op.subbank = 2'(subbank);
    op.row = 8'(row);
    op.tag = tag;
    op.payload = payload;
    op.gap = next_gap;
    op.epoch = 0;
    op.sent = 0;
    return op;
  endfunction

  function automatic void push(op_t op);
    to_send[op.subbank[1]].push_back(op);
    next_gap = 0;
  endfunction

  // the next operation leaves at least this many cycles after the previous one of its port
  function automatic void gap(int cycles);
    next_gap = cycles;
  endfunction

  function automatic void update(int subbank, int row, int length);
    push(make(OP_UPDATE, subbank, row, 6'd0, {16'd0, 16'(length)}));
  endfunction

  function automatic void read(int subbank, int row);
    push(make(OP_READ, subbank, row, 6'(random32()), random32()));
  endfunction

  function automatic void read_clear(int subbank, int row);
    push(make(OP_READ_CLEAR, subbank, row, 6'(random32()), random32()));
  endfunction

  function automatic void write_packet(int subbank, int row, logic [23:0] value);
    push(make(OP_WRITE_PACKET, subbank, row, 6'(random32()), {8'(random32()), value}));
  endfunction

  function automatic void write_byte(int subbank, int row, logic [31:0] value);
    push(make(OP_WRITE_BYTE, subbank, row, 6'(random32()), value));
  endfunction

  function automatic void inject(int subbank, int row, logic [7:0] mask);
    push(make(OP_INJECT, subbank, row, 6'(random32()), {24'(random32()), mask}));
  endfunction

  function automatic void clear_all();
    to_send[0].push_back(make(OP_CLEAR, 0, 0, 6'd0, 32'd0));
    to_send[1].push_back(make(OP_CLEAR, 2, 0, 6'd0, 32'd0));
    next_gap = 0;
  endfunction

  function automatic void random_op(int subbank, int row);
    case (below(20))
      0, 1:    read(subbank, row);
      2:       read_clear(subbank, row);
      3:       write_packet(subbank, row, 24'hFFFFFF - 24'(below(4)));
      4:       write_byte(subbank, row, 32'hFFFFFFFF - 32'(below(8192)));
      5:       inject(subbank, row, random_mask(1 + below(3)));
      default: update(subbank, row, random_length());
    endcase
  endfunction

  // cycle engine

  function automatic void finish_run(bit drained);
    if (drained)
      sb.final_check();
    $display("edges %0d, operations %0d + %0d, records: %0d replies, %0d wrap, %0d error, %0d clear-done",
             edge_count, ops_sent[0], ops_sent[1], sb.records[REC_REPLY], sb.records[REC_WRAP], sb.records[REC_ERROR],
             sb.records[REC_CLEAR_DONE]);
    $display("credit latency at most %0d cycles, zeroing %0d cycles after %0d resets", latency_max, zeroing_max,
             resets_done);
    $display("FIGURE cycles %0d", edge_count);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", sb.errors, test);
    $finish;
  endfunction

  function automatic void reset_model();
    sb.clear_model();
    for (int port = 0; port < 2; port++) begin
      to_send[port].delete();
      sent_at[port].delete();
      returning[port].delete();
      credits[port] = PORT_CREDITS;
    end
    records_taken = 0;
    records_returned = 0;
    return_at.delete();
    quiet = 0;
    sent_history = '0;
  endfunction

  function automatic void drive_reset();
    src_valid = random32() % 4 != 0;
    src_op = {18'(random32()), random32()};
    dst_valid = random32() % 4 != 0;
    dst_op = {18'(random32()), random32()};
    rec_credit = random32() % 2 != 0;
  endfunction

  function automatic bit work_outstanding();
    return sent_at[0].size() != 0 || sent_at[1].size() != 0 || sb.replies_due != 0 || sb.clears_done != sb.clears_sent;
  endfunction

  function automatic void take_outputs();
    bit pulse [2];
    pulse[0] = src_credit;
    pulse[1] = dst_credit;

    if (rec_valid) begin
      if (quiet)
        sb.fail("record after idle rose with nothing sent");
      if (records_taken - records_returned >= RECORD_CREDITS)
        sb.fail($sformatf("record sent without a record credit (%0d taken, %0d credits returned)", records_taken,
                          records_returned));
      records_taken++;
      last_progress = edge_count;
      if (rec_data[79:77] == REC_WRAP && rec_data[57])
        byte_wraps[rec_data[76:75]]++;
      if (rec_data[79:77] == REC_WRAP && rec_data[56])
        packet_wraps[rec_data[76:75]]++;
      if (watch_order)
        record_order.push_back(int'(rec_data[76:75]));
      sb.take_record(rec_data);
      return_at.push_back(edge_count + 1 + below(record_delay));
    end

    for (int port = 0; port < 2; port++) begin
      if (!pulse[port])
        continue;
      last_progress = edge_count;
      if (quiet)
        sb.fail($sformatf("credit on port %0d after idle rose with nothing sent", port));
      if (sent_at[port].size() == 0) begin
        sb.fail($sformatf("credit on port %0d with no operation outstanding", port));
        continue;
      end
      begin
        int latency = int'(edge_count - sent_at[port].pop_front());
        if (latency > latency_max)
          latency_max = latency;
        if (latency_strict && latency > CREDIT_LATENCY_LIMIT)
          sb.fail($sformatf("credit on port %0d came %0d cycles after its operation", port, latency));
      end
      returning[port].push_back(edge_count + 1 + CREDIT_RETURN);
    end

    if (idle && sent_history[IDLE_BUSY:IDLE_FALL] != '0)
      sb.fail($sformatf("idle high although operations were sent %0d to %0d cycles ago (history %b)", IDLE_FALL, IDLE_BUSY,
                        sent_history));
    if (idle && sent_history[IDLE_FALL-1:0] == '0) begin
      if (work_outstanding())
        sb.fail($sformatf("idle high with work outstanding: %0d and %0d operations uncredited, %0d replies due, clears %0d done %0d",
                          sent_at[0].size(), sent_at[1].size(), sb.replies_due, sb.clears_sent, sb.clears_done));
      quiet = 1;
    end
  endfunction

  function automatic void send_ops();
    bit go [2];
    bit ready [2];
    bit clear_head [2];
    for (int port = 0; port < 2; port++) begin
      go[port] = 0;
      ready[port] = to_send[port].size() > 0 && credits[port] > 0
                    && edge_count - port_sent[port] >= longint'(to_send[port][0].gap);
      clear_head[port] = to_send[port].size() > 0 && to_send[port][0].kind == OP_CLEAR;
    end

    // a clear leaves on both ports in one cycle, and never while another is in progress
    if (clear_head[0] && clear_head[1]) begin
      if (ready[0] && ready[1] && sb.clears_done == sb.clears_sent) begin
        go[0] = 1;
        go[1] = 1;
      end
    end else begin
      for (int port = 0; port < 2; port++)
        go[port] = !clear_head[port] && ready[port];
    end

    for (int port = 0; port < 2; port++) begin
      logic [49:0] bits = {18'(random32()), random32()};
      if (to_send[port].size() > 0 && credits[port] == 0)
        dry[port]++;
      if (go[port]) begin
        op_t op = to_send[port].pop_front();
        op.sent = edge_count;
        bits = op_bits(op);
        credits[port]--;
        port_sent[port] = edge_count;
        sent_at[port].push_back(edge_count);
        ops_sent[port]++;
        if (op.kind != OP_CLEAR)
          sb.add(op);
      end
      if (port == 0) begin
        src_valid = go[port];
        src_op = bits;
      end else begin
        dst_valid = go[port];
        dst_op = bits;
      end
    end

    if (clear_head[0] && go[0])
      sb.clears_sent++;
    if (go[0] || go[1]) begin
      sent_history[0] = 1'b1;
      quiet = 0;
    end
  endfunction

  function automatic void step();
    edge_count++;
    sb.now = edge_count;
    sent_history = sent_history << 1;
    if (edge_count > edge_limit) begin
      sb.fail($sformatf("watchdog: test %s still running after %0d edges", test, edge_limit));
      finish_run(0);
    end

    // reset edge
    if (reset_left > 0) begin
      if (reset_edges == 0)
        reset_model();
      if (reset_edges >= RESET_LAG && (rec_valid || src_credit || dst_credit || idle))
        sb.fail($sformatf("in reset: rec_valid %b src_credit %b dst_credit %b idle %b", rec_valid, src_credit, dst_credit,
                          idle));
      reset_left--;
      reset_edges++;
      rst_n = 1'b0;
      drive_reset();
      return;
    end

    rst_n = 1'b1;
    if (reset_edges > 0) begin
      reset_edges = 0;
      zeroing = 1;
      released_at = edge_count;
    end

    // credits back through the top's return stages
    for (int port = 0; port < 2; port++) begin
      while (returning[port].size() > 0 && returning[port][0] <= edge_count) begin
        void'(returning[port].pop_front());
        credits[port]++;
      end
    end

    if (zeroing) begin
      if (rec_valid || src_credit || dst_credit)
        sb.fail($sformatf("record or credit while zeroing: rec_valid %b src_credit %b dst_credit %b", rec_valid, src_credit,
                          dst_credit));
      if (idle) begin
        zeroing = 0;
        resets_done++;
        last_progress = edge_count;
        zeroing_last = int'(edge_count - released_at);
        if (zeroing_last > zeroing_max)
          zeroing_max = zeroing_last;
      end else if (edge_count - released_at > ZEROING_LIMIT) begin
        sb.fail($sformatf("idle still low %0d cycles after reset", ZEROING_LIMIT));
        finish_run(0);
      end
    end else begin
      take_outputs();
    end

    // sends start in the cycle in which idle is first seen after a reset
    if (zeroing) begin
      src_valid = 1'b0;
      dst_valid = 1'b0;
      src_op = {18'(random32()), random32()};
      dst_op = {18'(random32()), random32()};
    end else begin
      send_ops();
      if (edge_count == released_at + zeroing_last && sent_history[0])
        first_cycle_sends++;
    end

    // record credits
    rec_credit = 1'b0;
    if ((!hold_records || let_through > 0) && return_at.size() > 0 && return_at[0] <= edge_count) begin
      void'(return_at.pop_front());
      rec_credit = 1'b1;
      records_returned++;
      if (hold_records)
        let_through--;
    end

    if (!zeroing && !hold_records && edge_count - last_progress > PROGRESS_LIMIT && work_outstanding()) begin
      sb.fail($sformatf("no record or credit for %0d cycles with work outstanding", PROGRESS_LIMIT));
      finish_run(0);
    end
    if (sb.errors >= ERROR_LIMIT)
      finish_run(0);
  endfunction

  // scenario helpers

  task automatic cycles(int count);
    repeat (count)
      @(cycle_done);
  endtask

  task automatic wait_sent();
    while (to_send[0].size() + to_send[1].size() > 0)
      @(cycle_done);
  endtask

  task automatic reset_partition(int length);
    reset_left = length;
    while (reset_edges == 0)
      @(cycle_done);
  endtask

  // Waits until every operation is answered and idle has risen.
  task automatic drain();
    longint start;
    hold_records = 0;
    while (to_send[0].size() + to_send[1].size() > 0 || work_outstanding() || reset_left > 0 || reset_edges > 0
           || zeroing)
      @(cycle_done);
    start = edge_count;
    while (!quiet) begin
      @(cycle_done);
      if (edge_count - start > IDLE_RISE_LIMIT) begin
        sb.fail($sformatf("idle did not rise within %0d cycles after the last credit and reply", IDLE_RISE_LIMIT));
        finish_run(0);
      end
    end
    cycles(16);
  endtask

  task automatic read_back_all();
    for (int row = 0; row < 256; row++)
      for (int subbank = 0; subbank < 4; subbank++)
        read(subbank, row);
    drain();
  endtask

  // Toggles the record credits off and on while operations are still to be sent.
  task automatic stall_records_while_sending(int run, int pause);
    while (to_send[0].size() + to_send[1].size() > 0) begin
      cycles(1 + below(run));
      hold_records = 1;
      cycles(1 + below(pause));
      hold_records = 0;
    end
  endtask

  // Holds the record credits, spends those left and fills the record queue with replies, so
  // that the next records of every sub-bank stay in its own record buffer.
  task automatic fill_record_path(int row);
    hold_records = 1;
    for (int i = records_taken - records_returned; i < RECORD_CREDITS + RECORD_QUEUE; i++)
      read(i % 4, row);
    while (records_taken - records_returned < RECORD_CREDITS)
      @(cycle_done);
    cycles(40);
  endtask

  // Returns record credits while the record path is held.
  task automatic let_records_through(int count);
    let_through = count;
    while (let_through > 0)
      @(cycle_done);
    cycles(30);
  endtask

  // Stops every pick of all four sub-banks and places the first update of one row in entry
  // index of each coalescing buffer, with entries valid in all. Four error records fill each
  // record buffer, and writes of rows with an injected error fill the entries below and
  // above it, lowest free entry first. Rows row+1 to row+12 are used.
  // Surplus fillers below are freed four records at a time. Each sub-bank lets one record
  // go, picks its oldest filler and is closed again by that filler's record, so the row's
  // entry stays behind the fillers left.
  task automatic stall_at_entry(int row, int index, int length, int entries);
    int fillers_below = index;
    int fillers_above = entries > index + 1 ? entries - index - 1 : 0;
    int surplus = index + 1 > entries ? index + 1 - entries : 0;
    for (int subbank = 0; subbank < 4; subbank++)
      for (int i = 1; i <= 4 + fillers_below + fillers_above; i++)
        inject(subbank, row + i, random_mask(1));
    drain();

    fill_record_path(row + 12);
    for (int i = 1; i <= 4; i++)
      for (int subbank = 0; subbank < 4; subbank++)
        write_packet(subbank, row + i, 24'(random32()));
    wait_sent();
    cycles(30);
    for (int i = 5; i < 5 + fillers_below; i++)
      for (int subbank = 0; subbank < 4; subbank++)
        write_packet(subbank, row + i, 24'(random32()));
    wait_sent();
    cycles(10);
    for (int subbank = 0; subbank < 4; subbank++)
      update(subbank, row, length);
    for (int i = 5 + fillers_below; i < 5 + fillers_below + fillers_above; i++)
      for (int subbank = 0; subbank < 4; subbank++)
        write_packet(subbank, row + i, 24'(random32()));
    wait_sent();
    cycles(10);

    repeat (surplus)
      let_records_through(RECORD_CREDITS);
    for (int wait_cycles = 0; sent_at[0].size() + sent_at[1].size() > 0 && wait_cycles < 100; wait_cycles++)
      @(cycle_done);
  endtask

  // tests

  task automatic test_uniform();
    longint start;
    int sent;
    record_delay = 3;
    for (int i = 0; i < 2500; i++) begin
      update(below(2), below(256), random_length());
      update(2 + below(2), below(256), random_length());
    end
    start = edge_count;
    sent = ops_sent[0] + ops_sent[1];
    wait_sent();
    $display("uniform updates: %0d operations in %0d cycles", ops_sent[0] + ops_sent[1] - sent, edge_count - start);
    drain();
    read_back_all();
  endtask

  // One update per cycle to one row of each port. The row is held for seven cycles after
  // each pick, so the port keeps its rate only while the updates merge. A sub-bank that
  // stops merging fills its buffer within a few cycles and its credits come late.
  task automatic one_row_per_port(int source, int destination);
    int source_row = below(256);
    int destination_row = below(256);
    write_packet(source, source_row, 24'hFFFF00);
    write_byte(source, source_row, 32'hFFF00000);
    write_packet(destination, destination_row, 24'hFFFE80);
    write_byte(destination, destination_row, 32'hFFFF0000);
    drain();

    latency_strict = 1;
    latency_max = 0;
    dry[0] = 0;
    dry[1] = 0;
    for (int i = 0; i < 2000; i++) begin
      if (i % 700 == 350) begin
        write_byte(source, source_row, 32'hFFFFF000);
        write_byte(destination, destination_row, 32'hFFFFFFFF);
      end
      update(source, source_row, random_length());
      update(destination, destination_row, random_length());
    end
    wait_sent();
    $display("sub-banks %0d and %0d, one row each: credit latency at most %0d cycles, sender out of credits %0d and %0d cycles",
             source, destination, latency_max, dry[0], dry[1]);
    if (dry[0] != 0 || dry[1] != 0)
      sb.fail($sformatf("one row in sub-banks %0d and %0d at one update per cycle: the sender ran out of credits", source,
                        destination));
    latency_strict = 0;
    drain();

    read(source, source_row);
    read(destination, destination_row);
    drain();
  endtask

  // With every pick stopped and FULL_RATE_ENTRIES entries valid, one row of a sub-bank on
  // each port gets one update per cycle, its entry at each index in turn. An entry that does
  // not merge costs one more entry, and the port falls to half rate.
  task automatic merge_in_entry(int index);
    int row = below(256 - 13);
    stall_at_entry(row, index, random_length(), FULL_RATE_ENTRIES);
    latency_strict = 1;
    for (int select = 0; select < 2; select++) begin
      dry[0] = 0;
      dry[1] = 0;
      for (int i = 0; i < 100; i++) begin
        update(select, row, random_length());
        update(2 + select, row, random_length());
      end
      wait_sent();
      cycles(10);
      if (dry[0] != 0 || dry[1] != 0)
        sb.fail($sformatf("sub-banks %0d and %0d, entry %0d, every pick stopped: the sender ran out of credits", select,
                          2 + select, index));
    end
    latency_strict = 0;
    drain();
    for (int subbank = 0; subbank < 4; subbank++)
      read(subbank, row);
    drain();
  endtask

  task automatic test_coalesce();
    record_delay = 2;
    for (int select = 0; select < 2; select++)
      one_row_per_port(select, 2 + select);
    for (int index = 0; index < COALESCE_DEPTH; index++)
      merge_in_entry(index);
    for (int i = 0; i < 64; i++)
      read(below(4), below(256));
    drain();
  endtask

  task automatic test_readmix();
    int subbank [2];
    int row [2];
    record_delay = 2;
    for (int round = 0; round < 2; round++) begin
      subbank[0] = below(2);
      subbank[1] = 2 + below(2);
      row[0] = below(256);
      row[1] = below(256);
      for (int i = 0; i < 1000; i++) begin
        for (int port = 0; port < 2; port++) begin
          int choice = below(100);
          if (choice < 78)
            update(subbank[port], row[port], random_length());
          else if (choice < 88)
            read(subbank[port], row[port]);
          else if (choice < 95)
            read_clear(subbank[port], row[port]);
          else if (choice < 97)
            write_byte(subbank[port], row[port], 32'hFFFFFFFF - 32'(below(20000)));
          else
            update(2 * port + below(2), below(256), random_length());
        end
      end
      stall_records_while_sending(60, 40);
      drain();
      read(subbank[0], row[0]);
      read(subbank[1], row[1]);
      drain();
    end
  endtask

  task automatic test_wrap();
    record_delay = 2;
    for (int round = 0; round < 8; round++) begin
      for (int port = 0; port < 2; port++) begin
        int subbank = 2 * port + below(2);
        int row = below(256);

        // packet count alone
        write_packet(subbank, row, 24'hFFFFFF);
        update(subbank, row, 100);

        // byte count alone, to exactly zero
        write_byte(subbank, row, 32'hFFFFFF80);
        update(subbank, row, 128);

        // byte count at its maximum, no bytes added
        write_byte(subbank, row, 32'hFFFFFFFF);
        update(subbank, row, 0);

        // both counts in one update
        write_packet(subbank, row, 24'hFFFFFF);
        write_byte(subbank, row, 32'hFFFF0001);
        update(subbank, row, 65535);

        // both counts in one run of updates, at different updates
        write_packet(subbank, row, 24'hFFFFF0);
        write_byte(subbank, row, 32'hFFFFFF00);
        repeat (40)
          update(subbank, row, 64);

        // a wrap after every write
        repeat (6) begin
          write_byte(subbank, row, 32'hFFFFFFF0);
          update(subbank, row, 16 + below(100));
          update(subbank, row, below(100));
        end
        read(subbank, row);
      end
      if (round % 2 == 1)
        drain();
      else
        cycles(below(30));
    end
    drain();
    read_back_all();
  endtask

  task automatic test_ecc();
    op_kind_t access [6] = '{OP_READ, OP_READ_CLEAR, OP_UPDATE, OP_WRITE_PACKET, OP_WRITE_BYTE, OP_INJECT};
    logic [7:0] masks [$];
    int subbank;
    int row;
    record_delay = 2;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      masks.push_back(8'(1 << bit_index));
    repeat (4)
      masks.push_back(random_mask(2));
    repeat (3)
      masks.push_back(random_mask(3));
    masks.push_back(random_mask(4));
    masks.push_back(8'hFF);
    masks.push_back(8'h00);

    // every access after every mask
    foreach (masks[m]) begin
      for (int a = 0; a < 6; a++) begin
        subbank = below(4);
        row = below(256);
        write_packet(subbank, row, 24'(random32()));
        write_byte(subbank, row, random32());
        inject(subbank, row, masks[m]);
        case (access[a])
          OP_READ:         read(subbank, row);
          OP_READ_CLEAR:   read_clear(subbank, row);
          OP_UPDATE:       update(subbank, row, random_length());
          OP_WRITE_PACKET: write_packet(subbank, row, 24'(random32()));
          OP_WRITE_BYTE:   write_byte(subbank, row, random32());
          default:         inject(subbank, row, random_mask(1));
        endcase
        read(subbank, row);
      end
      if (m % 4 == 3)
        drain();
    end
    drain();

    // one check bit and a byte wrap in the same update give one wrap record with ecc 1
    for (int i = 0; i < 8; i++) begin
      subbank = below(4);
      row = below(256);
      write_byte(subbank, row, 32'hFFFFFF00);
      inject(subbank, row, 8'(1 << i));
      update(subbank, row, 256);
      read(subbank, row);
    end
    drain();

    // the same with a double error, which adds to zero
    subbank = below(4);
    row = below(256);
    write_byte(subbank, row, 32'hFFFFFF00);
    inject(subbank, row, random_mask(2));
    update(subbank, row, 256);
    read(subbank, row);
    drain();

    // injects inside a run of updates to one row
    for (int port = 0; port < 2; port++) begin
      subbank = 2 * port + below(2);
      row = below(256);
      for (int i = 0; i < 300; i++) begin
        if (i == 60)
          inject(subbank, row, random_mask(1));
        if (i == 140)
          inject(subbank, row, random_mask(2));
        if (i == 200) begin
          inject(subbank, row, random_mask(1));
          inject(subbank, row, random_mask(1));
        end
        update(subbank, row, random_length());
      end
      read(subbank, row);
    end
    stall_records_while_sending(40, 20);
    drain();
    read_back_all();
  endtask

  task automatic test_clear();
    int subbank [2];
    int row [2];
    int spare_subbank;
    int spare_row;
    record_delay = 3;
    for (int round = 0; round < 2; round++) begin
      subbank[0] = below(2);
      subbank[1] = 2 + below(2);
      row[0] = below(256);
      row[1] = below(256);
      spare_subbank = below(4);
      spare_row = below(256);

      for (int i = 0; i < 300; i++) begin
        update(below(2), below(256), random_length());
        update(2 + below(2), below(256), random_length());
      end
      inject(spare_subbank, spare_row, random_mask(1 + below(2)));
      write_packet(subbank[0], row[0], 24'hFFFFF0);
      write_byte(subbank[1], row[1], 32'hFFFFC000);
      for (int i = 0; i < 60; i++) begin
        if (i == 40) begin
          read(subbank[0], row[0]);
          read_clear(subbank[1], row[1]);
        end
        update(subbank[0], row[0], random_length());
        update(subbank[1], row[1], random_length());
      end
      clear_all();
      for (int i = 0; i < 40; i++) begin
        update(subbank[0], row[0], random_length());
        update(subbank[1], row[1], random_length());
      end
      read(subbank[0], row[0]);
      read(subbank[1], row[1]);
      read(spare_subbank, spare_row);

      // the second clear waits for the first one's clear-done
      if (round == 1) begin
        clear_all();
        update(subbank[0], row[0], 1);
        update(subbank[1], row[1], 2);
        clear_all();
        read(subbank[0], row[0]);
        read(subbank[1], row[1]);
      end

      cycles(280 + below(40));
      hold_records = 1;
      cycles(40);
      hold_records = 0;
      drain();
    end

    // a clear with the record path stalled
    for (int i = 0; i < 100; i++)
      random_op(below(4), below(256));
    clear_all();
    for (int i = 0; i < 20; i++)
      random_op(below(4), below(256));
    cycles(20);
    hold_records = 1;
    cycles(300);
    drain();
    read_back_all();
  endtask

  task automatic test_reset();
    int subbank;
    int row;
    record_delay = 3;
    for (int round = 0; round < 4; round++) begin
      subbank = below(4);
      row = below(256);
      write_byte(subbank, row, 32'hFFFC0000);
      for (int i = 0; i < 600; i++) begin
        random_op(below(4), below(256));
        if (i % 5 == 0)
          update(subbank, row, random_length());
      end
      if (round == 1)
        hold_records = 1;
      if (round == 2)
        clear_all();
      cycles(100 + below(300));
      reset_partition(RESET_CYCLES);
      hold_records = 0;

      // these leave in the first cycle in which idle is high
      read(subbank, row);
      update(subbank ^ 2, row, random_length());
      drain();
    end

    // reset straight after a reset
    reset_partition(RESET_CYCLES);
    update(below(2), below(256), 1);
    update(2 + below(2), below(256), 1);
    drain();
    if (first_cycle_sends != 5)
      sb.fail($sformatf("an operation left in the first idle cycle after %0d of 5 resets", first_cycle_sends));
    read_back_all();
  endtask

  task automatic test_stall();
    record_delay = 2;
    hold_records = 1;
    for (int i = 0; i < 16; i++) begin
      int subbank = below(4);
      int row = below(256);
      write_byte(subbank, row, 32'hFFFFFFF0);
      update(subbank, row, 100);
    end
    for (int i = 0; i < 300; i++) begin
      read(below(2), below(256));
      read(2 + below(2), below(256));
      if (i % 3 == 0) begin
        update(below(2), below(256), random_length());
        update(2 + below(2), below(256), random_length());
      end
    end
    cycles(2000);
    if (records_taken > RECORD_CREDITS)
      sb.fail($sformatf("%0d records taken with the record credits held", records_taken));
    if (sent_at[0].size() != PORT_CREDITS || sent_at[1].size() != PORT_CREDITS)
      sb.fail($sformatf("record path stalled for 2000 cycles, yet only %0d and %0d operations wait in the ports",
                        sent_at[0].size(), sent_at[1].size()));
    drain();
    records_in_turn();
    read_back_all();
  endtask

  // Error records of all four sub-banks back up behind the stalled record path and are then
  // let out slowly, so that every sub-bank keeps a record waiting. The arbiter serves the
  // sub-banks in turn, so any four records in a row come from four different sub-banks. The
  // first records were sent or queued before the release and are not judged, nor is the
  // tail, where sub-banks run out.
  task automatic records_in_turn();
    localparam int ROWS = 16;
    localparam int SKIPPED = RECORD_CREDITS + RECORD_QUEUE;
    int row = below(256 - ROWS);
    int left [4];
    int last [4];
    int judged = 0;
    for (int subbank = 0; subbank < 4; subbank++)
      for (int i = 0; i < ROWS; i++)
        inject(subbank, row + i, random_mask(1));
    drain();

    hold_records = 1;
    record_order.delete();
    watch_order = 1;
    for (int i = 0; i < ROWS; i++)
      for (int subbank = 0; subbank < 4; subbank++)
        update(subbank, row + i, random_length());
    cycles(200);
    record_delay = 40;
    hold_records = 0;
    for (int wait_cycles = 0; record_order.size() < 4 * ROWS && wait_cycles < 2000; wait_cycles++)
      @(cycle_done);
    drain();
    watch_order = 0;
    record_delay = 2;

    for (int subbank = 0; subbank < 4; subbank++) begin
      left[subbank] = 0;
      last[subbank] = SKIPPED - 1;
    end
    foreach (record_order[i])
      left[record_order[i]]++;
    if (record_order.size() != 4 * ROWS)
      sb.fail($sformatf("%0d records from %0d updates of rows with an injected error", record_order.size(), 4 * ROWS));
    foreach (record_order[i]) begin
      int subbank = record_order[i];
      left[subbank]--;
      if (i < SKIPPED)
        continue;
      if (left[0] == 0 || left[1] == 0 || left[2] == 0 || left[3] == 0)
        break;
      judged++;
      last[subbank] = i;
      for (int other = 0; other < 4; other++)
        if (i - last[other] >= 4)
          sb.fail($sformatf("backed-up record %0d is from sub-bank %0d, and sub-bank %0d has had none of the last four",
                            i, subbank, other));
    end
    $display("records in turn: %0d of %0d backed-up records judged", judged, record_order.size());
  endtask

  task automatic test_mixed();
    int hot_subbank [16];
    int hot_row [16];
    record_delay = 4;
    for (int i = 0; i < 16; i++) begin
      hot_subbank[i] = i % 4;
      hot_row[i] = below(256);
    end
    for (int phase = 0; phase < 3; phase++) begin
      for (int i = 0; i < 1200; i++) begin
        int pick = below(16);
        if (below(2) == 0)
          random_op(hot_subbank[pick], hot_row[pick]);
        else
          random_op(below(4), below(256));
        if (below(400) == 0)
          clear_all();
      end
      if (phase == 1) begin
        cycles(300 + below(300));
        reset_partition(RESET_CYCLES);
      end
      stall_records_while_sending(100, 50);
      drain();
    end
    read_back_all();
  endtask

  // Holds the record credits until the partition has none left, with replies from the
  // sub-banks of the other port, so that its own records back up from the next one on.
  task automatic use_record_credits(int subbank);
    int other = subbank[1] ? 0 : 2;
    hold_records = 1;
    for (int i = records_taken - records_returned; i < RECORD_CREDITS; i++)
      read(other + i % 2, below(256));
    while (records_taken - records_returned < RECORD_CREDITS)
      @(cycle_done);
  endtask

  task automatic findings_case(int shape, int offset, bit stalled);
    int subbank = below(4);
    int row_a = below(256);
    int row_b = (row_a + 1 + below(255)) % 256;
    if (stalled)
      use_record_credits(subbank);
    case (shape)
      0: begin
        update(subbank, row_a, random_length());
        gap(offset);
        update(subbank, row_a, random_length());
      end
      1: begin
        update(subbank, row_a, random_length());
        gap(offset);
        update(subbank, row_b, random_length());
      end
      2: begin
        update(subbank, row_a, random_length());
        gap(offset);
        read(subbank, row_a);
      end
      3: begin
        read(subbank, row_a);
        gap(offset);
        read(subbank, row_b);
        gap(1);
        update(subbank, row_b, random_length());
      end
      4: begin
        read(subbank, row_a);
        gap(offset);
        read_clear(subbank, row_b);
      end
      default: begin
        update(subbank, row_a, random_length());
        gap(offset);
        clear_all();
        read(subbank, row_a);
      end
    endcase
    if (stalled) begin
      cycles(1 + below(24));
      hold_records = 0;
    end
    drain();
    read(subbank, row_a);
    read(subbank, row_b);
    drain();
  endtask

  task automatic test_findings();
    int subbank;
    int row;
    int rows [5];
    record_delay = 2;

    // two operations on one sub-bank at every offset, record path free and stalled
    for (int shape = 0; shape < 6; shape++)
      for (int offset = 1; offset <= 13; offset++)
        for (int stalled = 0; stalled < 2; stalled++)
          findings_case(shape, offset, stalled[0]);

    // single-bit errors in five rows, then an update of each on consecutive edges, record path stalled
    subbank = below(4);
    row = below(252);
    for (int i = 0; i < 5; i++) begin
      rows[i] = row + i;
      inject(subbank, rows[i], random_mask(1));
    end
    drain();
    use_record_credits(subbank);
    for (int i = 0; i < 5; i++)
      update(subbank, rows[i], random_length());
    cycles(40);
    drain();

    // a read, then a clear, with the record path stalled
    subbank = below(4);
    row = below(256);
    update(subbank, row, random_length());
    drain();
    use_record_credits(subbank);
    read(subbank, row);
    clear_all();
    cycles(30);
    drain();
    read(subbank, row);
    drain();

    // a wrap, an error and a reply of one counter back to back, record path stalled
    subbank = below(4);
    row = below(256);
    use_record_credits(subbank);
    write_byte(subbank, row, 32'hFFFFFF00);
    update(subbank, row, 256);
    inject(subbank, row, random_mask(1));
    update(subbank, row, random_length());
    read(subbank, row);
    cycles(40);
    drain();

    // two clears on consecutive operations
    clear_all();
    clear_all();
    drain();

    // reads of one sub-bank behind a stalled reply fill its buffer and then its port
    subbank = below(4);
    use_record_credits(subbank);
    for (int i = 0; i < 40; i++)
      read(subbank, below(256));
    for (int i = 0; i < 10; i++)
      update(subbank, below(256), random_length());
    cycles(200);
    if (sent_at[subbank / 2].size() != PORT_CREDITS)
      sb.fail($sformatf("port %0d holds %0d operations with its sub-bank stalled", subbank / 2,
                        sent_at[subbank / 2].size()));
    drain();
    read_back_all();
  endtask

  // The row's first entry at each index of every sub-bank in turn, with every pick stopped
  // and each port alternating between its two sub-banks. The bytes pass 2^32 at the last
  // update, so an entry that merged past bit 31 would carry out of its byte delta and lose
  // a wrap. A correct buffer opens a second entry for the row.
  // The packet delta reaches bit 23 only after 2^23 merged updates, which test_saturate_packets
  // drives outside the signed-off runs.
  task automatic saturate_in_entry(int index);
    localparam int UPDATES = 65538;
    longint total = 64'hF0000000 + 64'(UPDATES) * 64'd65535;
    int row = below(256 - 13);
    for (int subbank = 0; subbank < 4; subbank++)
      write_byte(subbank, row, 32'hF0000000);
    stall_at_entry(row, index, 65535, FULL_RATE_ENTRIES - 1);
    for (int subbank = 0; subbank < 4; subbank++)
      byte_wraps[subbank] = 0;
    for (int i = 1; i < UPDATES; i++)
      for (int subbank = 0; subbank < 4; subbank++)
        update(subbank, row, 65535);
    wait_sent();
    cycles(50);
    drain();

    for (int subbank = 0; subbank < 4; subbank++)
      read(subbank, row);
    drain();
    for (int subbank = 0; subbank < 4; subbank++)
      if (byte_wraps[subbank] != int'(total >> 32))
        sb.fail($sformatf("sub-bank %0d, entry %0d: %0d byte wraps from %0d updates of 65535 bytes on 0xF0000000, expected %0d",
                          subbank, index, byte_wraps[subbank], UPDATES, total >> 32));
  endtask

  task automatic test_saturate();
    record_delay = 2;
    for (int index = 0; index < COALESCE_DEPTH; index++)
      saturate_in_entry(index);
  endtask

  // Kept out of the signed-off runs, since it takes 2^24 cycles. One row of sub-banks 1 and 3
  // gets 2^24 + 4096 updates of 0 bytes with every pick stopped. The first entry stops merging
  // when its packet delta reaches 2^23, a second takes the next 2^23 and a third the rest. From
  // 0xFFF000 the count wraps in the first and the last addition and ends at zero. A delta that
  // merged past bit 23 would carry out at 2^24 and lose a wrap.
  task automatic test_saturate_packets();
    localparam int UPDATES = (1 << 24) + 4096;
    localparam logic [23:0] START = 24'hFFF000;
    localparam int EXPECTED_WRAPS = 2;
    int row = below(256 - 13);
    int sent = 1;
    record_delay = 2;
    for (int subbank = 0; subbank < 4; subbank++)
      write_packet(subbank, row, START);
    stall_at_entry(row, 0, 0, FULL_RATE_ENTRIES - 1);
    for (int subbank = 0; subbank < 4; subbank++)
      packet_wraps[subbank] = 0;

    while (sent < UPDATES) begin
      while (to_send[0].size() < 64 && sent < UPDATES) begin
        update(1, row, 0);
        update(3, row, 0);
        sent++;
        if (sent % (1 << 22) == 0)
          $display("%0d updates sent to each sub-bank at edge %0d", sent, edge_count);
      end
      @(cycle_done);
    end
    wait_sent();
    cycles(50);
    drain();

    for (int subbank = 0; subbank < 4; subbank++)
      read(subbank, row);
    drain();
    for (int subbank = 1; subbank < 4; subbank += 2) begin
      $display("sub-bank %0d: %0d packet wraps from %0d updates on 0x%06h", subbank, packet_wraps[subbank], UPDATES, START);
      if (packet_wraps[subbank] != EXPECTED_WRAPS)
        sb.fail($sformatf("sub-bank %0d: %0d packet wraps from %0d updates on 0x%06h, expected %0d", subbank,
                          packet_wraps[subbank], UPDATES, START, EXPECTED_WRAPS));
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    src_valid = 1'b0;
    src_op = '0;
    dst_valid = 1'b0;
    dst_op = '0;
    rec_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    test = "uniform";
    seed = 1;
    period_ns = 0.909;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 16) ^ 64'(seed);
    repeat (8)
      void'(random32());

    sb = new();
    edge_count = 0;
    edge_limit = test == "saturate" ? 1200000 : test == "saturate_packets" ? 40000000 : 60000;
    for (int port = 0; port < 2; port++) begin
      credits[port] = PORT_CREDITS;
      ops_sent[port] = 0;
      dry[port] = 0;
      port_sent[port] = 0;
    end
    next_gap = 0;
    latency_max = 0;
    latency_strict = 0;
    sent_history = '0;
    hold_records = 0;
    record_delay = 2;
    records_taken = 0;
    records_returned = 0;
    let_through = 0;
    watch_order = 0;
    for (int subbank = 0; subbank < 4; subbank++) begin
      byte_wraps[subbank] = 0;
      packet_wraps[subbank] = 0;
    end
    reset_left = RESET_CYCLES;
    reset_edges = 0;
    resets_done = 0;
    zeroing = 0;
    released_at = 0;
    zeroing_max = 0;
    zeroing_last = 0;
    first_cycle_sends = 0;
    quiet = 0;
    last_progress = 0;
    $display("test %s seed %0d clock %0.3f ns", test, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever begin
        @(negedge clk);
        step();
        ->cycle_done;
      end
    join_none

    drain();
    case (test)
      "uniform":  test_uniform();
      "coalesce": test_coalesce();
      "readmix":  test_readmix();
      "wrap":     test_wrap();
      "ecc":      test_ecc();
      "clear":    test_clear();
      "reset":    test_reset();
      "stall":    test_stall();
      "mixed":    test_mixed();
      "findings": test_findings();
      "saturate": test_saturate();
      "saturate_packets": test_saturate_packets();
      default:    sb.fail($sformatf("unknown test %s", test));
    endcase
    drain();
    finish_run(1);
  end

endmodule
