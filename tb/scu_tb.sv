`timescale 1ns/1ps

module scu_tb;

  localparam int COUNTERS = 8192;
  localparam real MGMT_PERIOD = 2.0;
  localparam real MGMT_PHASE = 0.313;
  localparam int CORE_RESET_CLOCKS = 32;
  localparam int MGMT_RESET_CLOCKS = 8;
  localparam int ZEROING_CYCLES = 256;
  localparam int READY_TIMEOUT = 3000;
  localparam int DRAIN_TIMEOUT = 6000;
  localparam int SETTLE_CYCLES = 100;
  localparam int EXPORT_FLITS = 18;
  localparam int INTAKE_FLITS = 3;
  localparam int MAX_ERRORS = 12;
  localparam real WATCHDOG_NS = 400000.0;
  localparam logic [63:0] CASE_MAGIC = 64'h5343_555F_4341_5345;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_READ_CLEAR = 3'd1;
  localparam logic [2:0] OP_WRITE_PACKETS = 3'd2;
  localparam logic [2:0] OP_WRITE_BYTES = 3'd3;
  localparam logic [2:0] OP_INJECT = 3'd4;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_CLEAR = 8'h01;
  localparam logic [7:0] REG_REPORT = 8'h02;

  localparam logic [2:0] RECORD_REPLY = 3'd0;
  localparam logic [2:0] RECORD_WRAP = 3'd1;
  localparam logic [2:0] RECORD_ERROR = 3'd2;
  localparam logic [2:0] RECORD_STATUS = 3'd3;
  localparam logic [2:0] RECORD_CLEAR_DONE = 3'd4;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_LOOKUPS = 1;
  localparam int TRAFFIC_PAIR = 2;
  localparam int TRAFFIC_MIXED = 3;
  localparam int TRAFFIC_ALL = 4;

  localparam int EXPORT_ON = 0;
  localparam int EXPORT_OFF = 1;
  localparam int EXPORT_RANDOM = 2;
  localparam int EXPORT_BURSTS = 3;

  localparam int MATCH_DONE = 0;
  localparam int MATCH_SKIP = 1;
  localparam int MATCH_FAIL = 2;

  typedef enum logic [1:0] {
    ITEM_READ,
    ITEM_ERROR,
    ITEM_SEGMENT
  } item_kind_t;

  // expected record of one counter, or a run of updates between two other accesses
  typedef struct packed {
    item_kind_t  kind;
    logic [31:0] flit;
    logic [7:0]  core_loss;
    logic [7:0]  mgmt_loss;
    logic        read_clear;
    logic [5:0]  tag;
    logic [1:0]  status;
    logic [23:0] packets;
    logic [31:0] bytes;
    logic        corr_may_off;
    logic        corr_may_on;
    logic        first_wraps;
    logic [15:0] segment;
  } item_t;

  // one update of a segment that wraps a count
  typedef struct packed {
    logic [15:0] segment;
    logic        packet;
    logic        bytes;
    logic        wrap_may_off;
    logic        wrap_may_on;
  } token_t;

  typedef struct packed {
    logic [31:0] flit;
    logic [7:0]  core_loss;
    logic [7:0]  mgmt_loss;
    logic [2:0]  control;
    logic [31:0] dropped;
  } global_t;

  // dut
  logic        clk;
  logic        rst_n;
  logic        mgmt_clk;
  logic        mgmt_rst_n;
  logic        lk_valid;
  logic [63:0] lk_data;
  logic        lk_ready;
  logic        ex_valid;
  logic [63:0] ex_data;
  logic        ex_ready;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic        test_mode;

  scu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .lk_valid   (lk_valid),
    .lk_data    (lk_data),
    .lk_ready   (lk_ready),
    .ex_valid   (ex_valid),
    .ex_data    (ex_data),
    .ex_ready   (ex_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (test_mode)
  );

  string test_name;
  real   clk_period;
  real   clk_high;
  int    errors;
  bit    armed;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.909;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    mgmt_clk = 1'b0;
    #(MGMT_PHASE);
    forever begin
      #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_bench();
  end

  // random numbers, own generator so that a run repeats whatever $urandom does
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int below(int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % limit);
  endfunction

  // reporting
  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns run %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void finish_bench();
    $display("records %0d, replies %0d, wraps %0d, errors %0d, status %0d, clear-done %0d, lost %0d, flits taken %0d",
             records_seen, replies_seen, wraps_seen, errors_seen, status_seen, clears_seen, lost_flits, flits_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (errors >= MAX_ERRORS)
      finish_bench();
  end

  // input flits
  function automatic logic [63:0] lookup_flit(int interface_number, int source_class, int destination_class, int length);
    logic [63:0] flit;
    flit = {random32(), random32()};
    flit[63:62] = 2'b00;
    flit[61:56] = interface_number[5:0];
    flit[55:50] = source_class[5:0];
    flit[49:44] = destination_class[5:0];
    flit[15:0] = length[15:0];
    return flit;
  endfunction

  function automatic logic [63:0] command_flit(logic [2:0] opcode, int tag, int index, logic [31:0] payload);
    logic [63:0] flit;
    flit = {random32(), random32()};
    flit[63:62] = 2'b01;
    flit[61:59] = opcode;
    flit[58:53] = tag[5:0];
    flit[52:40] = index[12:0];
    flit[31:0] = payload;
    return flit;
  endfunction

  function automatic logic [63:0] config_flit(logic [7:0] register, logic [31:0] data);
    logic [63:0] flit;
    flit = {random32(), random32()};
    flit[63:62] = 2'b10;
    flit[61:54] = register;
    flit[31:0] = data;
    return flit;
  endfunction

  function automatic logic [63:0] reserved_flit();
    logic [63:0] flit;
    flit = {random32(), random32()};
    flit[63:62] = 2'b11;
    return flit;
  endfunction

  function automatic int counter_index(int matrix, int interface_number, int class_number);
    return (matrix << 12) | ((interface_number & 63) << 6) | (class_number & 63);
  endfunction

  // reference model, as of the flits taken so far
  logic [23:0] model_packets [COUNTERS];
  logic [31:0] model_bytes [COUNTERS];
  logic [7:0]  model_mask [COUNTERS];
  logic        segment_open [COUNTERS];
  logic [15:0] segment_number [COUNTERS];
  logic        touched [COUNTERS];
  logic [2:0]  control;
  logic [31:0] dropped;
  int          flits_taken;
  realtime     last_clear_time;
  int          clears_taken;
  realtime     held_clear_end;
  int          held_clear_flits;

  item_t       expected [COUNTERS][$];
  token_t      tokens [COUNTERS][$];
  global_t     status_expected [$];
  global_t     clear_expected [$];

  // reset events
  int          core_resets;
  int          mgmt_resets;
  realtime     core_fall [256];
  int          core_late [256];
  int          mgmt_lost [256];
  int          lost_flits;

  function automatic int column_bit(logic [7:0] mask);
    int position;
    position = 0;
    for (int value = 0; value < 256; value++) begin
      if (value == int'(mask))
        return position;
      if ($countones(value[7:0]) == 3)
        position = position + 1;
    end
    return 0;
  endfunction

  // ecc outcome of the next access of a counter, per its injected mask
  function automatic logic [1:0] access_counter(int index);
    logic [7:0]  mask;
    logic [55:0] data;
    int          flipped;
    mask = model_mask[index];
    model_mask[index] = 8'h00;
    touched[index] = 1'b1;
    if (mask == 8'h00)
      return 2'd0;
    if ($countones(mask) == 1)
      return 2'd1;
    if ($countones(mask) == 3) begin
      flipped = column_bit(mask);
      data = {model_packets[index], model_bytes[index]};
      data[flipped] = ~data[flipped];
      model_packets[index] = data[55:32];
      model_bytes[index] = data[31:0];
      return 2'd1;
    end
    model_packets[index] = 24'd0;
    model_bytes[index] = 32'd0;
    return 2'd2;
  endfunction

  function automatic item_t new_item(item_kind_t kind);
    item_t item;
    item = '0;
    item.kind = kind;
    item.flit = flits_taken;
    item.corr_may_off = ~control[2];
    item.corr_may_on = control[2];
    return item;
  endfunction

  function automatic void model_update(int index, int length);
    logic [1:0]  status;
    logic [24:0] packets;
    logic [32:0] bytes;
    logic        wrapped;
    item_t       item;
    token_t      token;
    bit          extend;

    status = access_counter(index);
    packets = {1'b0, model_packets[index]} + 25'd1;
    bytes = {1'b0, model_bytes[index]} + 33'(length);
    wrapped = packets[24] | bytes[32];
    model_packets[index] = packets[23:0];
    model_bytes[index] = bytes[31:0];

    extend = segment_open[index] && expected[index].size() > 0
             && expected[index][$].kind == ITEM_SEGMENT
             && expected[index][$].segment == segment_number[index];
    if (status != 2'd0 || (wrapped && !extend)) begin
      segment_number[index] = segment_number[index] + 16'd1;
      item = new_item(ITEM_SEGMENT);
      item.status = status;
      item.first_wraps = wrapped;
      item.segment = segment_number[index];
      expected[index].push_back(item);
      segment_open[index] = 1'b1;
    end

    if (wrapped) begin
      token.segment = segment_number[index];
      token.packet = packets[24];
      token.bytes = bytes[32];
      token.wrap_may_off = ~control[1];
      token.wrap_may_on = control[1];
      tokens[index].push_back(token);
    end
  endfunction

  function automatic void model_command(logic [63:0] flit);
    logic [2:0]  opcode;
    int          index;
    logic [1:0]  status;
    item_t       item;

    opcode = flit[61:59];
    index = int'(flit[52:40]);
    if (opcode > OP_INJECT) begin
      if (dropped != 32'hFFFF_FFFF)
        dropped = dropped + 1;
      return;
    end
    status = access_counter(index);
    segment_open[index] = 1'b0;

    if (opcode == OP_READ || opcode == OP_READ_CLEAR) begin
      item = new_item(ITEM_READ);
      item.read_clear = opcode == OP_READ_CLEAR;
      item.tag = flit[58:53];
      item.status = status;
      item.packets = model_packets[index];
      item.bytes = model_bytes[index];
      expected[index].push_back(item);
      if (opcode == OP_READ_CLEAR) begin
        model_packets[index] = 24'd0;
        model_bytes[index] = 32'd0;
      end
      return;
    end

    if (opcode == OP_WRITE_PACKETS)
      model_packets[index] = flit[23:0];
    else if (opcode == OP_WRITE_BYTES)
      model_bytes[index] = flit[31:0];
    else
      model_mask[index] = flit[7:0];
    if (status != 2'd0) begin
      item = new_item(ITEM_ERROR);
      item.status = status;
      expected[index].push_back(item);
    end
  endfunction

  // a CONTROL change may or may not reach records of operations still in progress
  function automatic void control_in_flight(logic [2:0] value);
    item_t  item;
    token_t token;
    for (int index = 0; index < COUNTERS; index++) begin
      for (int i = 0; i < expected[index].size(); i++) begin
        item = expected[index][i];
        if (value[2])
          item.corr_may_on = 1'b1;
        else
          item.corr_may_off = 1'b1;
        expected[index][i] = item;
      end
      for (int i = 0; i < tokens[index].size(); i++) begin
        token = tokens[index][i];
        if (value[1])
          token.wrap_may_on = 1'b1;
        else
          token.wrap_may_off = 1'b1;
        tokens[index][i] = token;
      end
    end
  endfunction

  function automatic void model_config(logic [63:0] flit);
    logic [7:0] register;
    global_t    entry;

    register = flit[61:54];
    entry = '0;
    entry.flit = flits_taken;
    if (register == REG_CONTROL) begin
      if (flit[2:1] != control[2:1])
        control_in_flight(flit[2:0]);
      control = flit[2:0];
    end else if (register == REG_CLEAR) begin
      if (flit[0]) begin
        if (clears_taken > 0 && $realtime - last_clear_time < ZEROING_CYCLES * clk_period) begin
          held_clear_end = last_clear_time + ZEROING_CYCLES * clk_period;
          held_clear_flits = 0;
        end
        last_clear_time = $realtime;
        clears_taken = clears_taken + 1;
        for (int index = 0; index < COUNTERS; index++) begin
          model_packets[index] = 24'd0;
          model_bytes[index] = 32'd0;
          model_mask[index] = 8'h00;
          segment_open[index] = 1'b0;
        end
        clear_expected.push_back(entry);
      end
    end else if (register == REG_REPORT) begin
      entry.control = control;
      entry.dropped = dropped;
      status_expected.push_back(entry);
    end else if (dropped != 32'hFFFF_FFFF) begin
      dropped = dropped + 1;
    end
  endfunction

  // a second CLEAR waits at the decoder, so only the intake's pin register and skid buffer fill behind it
  function automatic void take_flit(logic [63:0] flit);
    flits_taken = flits_taken + 1;
    if ($realtime < held_clear_end) begin
      held_clear_flits = held_clear_flits + 1;
      if (held_clear_flits == INTAKE_FLITS + 1)
        fail($sformatf("%0d flits taken behind a second CLEAR while the first was in progress", held_clear_flits));
    end
    case (flit[63:62])
      2'b00: begin
        if (control[0]) begin
          model_update(counter_index(0, int'(flit[61:56]), int'(flit[55:50])), int'(flit[15:0]));
          model_update(counter_index(1, int'(flit[61:56]), int'(flit[49:44])), int'(flit[15:0]));
        end
      end
      2'b01: model_command(flit);
      2'b10: model_config(flit);
      default: begin
        if (dropped != 32'hFFFF_FFFF)
          dropped = dropped + 1;
      end
    endcase
  endfunction

  function automatic void model_reset();
    for (int index = 0; index < COUNTERS; index++) begin
      model_packets[index] = 24'd0;
      model_bytes[index] = 32'd0;
      model_mask[index] = 8'h00;
      segment_open[index] = 1'b0;
      touched[index] = 1'b0;
    end
    control = 3'b111;
    dropped = 32'd0;
  endfunction

  // records that a reset may lose
  function automatic void mark_losses(int core_event, int mgmt_event);
    item_t   item;
    global_t entry;
    for (int index = 0; index < COUNTERS; index++) begin
      for (int i = 0; i < expected[index].size(); i++) begin
        item = expected[index][i];
        if (core_event != 0)
          item.core_loss = core_event[7:0];
        if (mgmt_event != 0 && item.mgmt_loss == 8'd0)
          item.mgmt_loss = mgmt_event[7:0];
        expected[index][i] = item;
      end
    end
    for (int i = 0; i < status_expected.size(); i++) begin
      entry = status_expected[i];
      if (core_event != 0)
        entry.core_loss = core_event[7:0];
      if (mgmt_event != 0 && entry.mgmt_loss == 8'd0)
        entry.mgmt_loss = mgmt_event[7:0];
      status_expected[i] = entry;
    end
    for (int i = 0; i < clear_expected.size(); i++) begin
      entry = clear_expected[i];
      if (core_event != 0)
        entry.core_loss = core_event[7:0];
      if (mgmt_event != 0 && entry.mgmt_loss == 8'd0)
        entry.mgmt_loss = mgmt_event[7:0];
      clear_expected[i] = entry;
    end
  endfunction

  always @(negedge rst_n) begin
    core_resets = core_resets % 255 + 1;
    core_fall[core_resets] = $realtime;
    core_late[core_resets] = 0;
    mark_losses(core_resets, 0);
    model_reset();
    held_clear_end = 0.0;
    #0.001;
    if (armed && !rst_n && lk_ready)
      fail("lk_ready high after rst_n fell");
  end

  always @(negedge mgmt_rst_n) begin
    mgmt_resets = mgmt_resets % 255 + 1;
    mgmt_lost[mgmt_resets] = 0;
    mark_losses(0, mgmt_resets);
    header_held = 1'b0;
    counts_due = 1'b0;
    hold_due = 1'b0;
    #0.001;
    if (armed && !mgmt_rst_n && ex_valid)
      fail("ex_valid high after mgmt_rst_n fell");
  end

  // scoreboard
  int records_seen;
  int replies_seen;
  int wraps_seen;
  int errors_seen;
  int status_seen;
  int clears_seen;
  int early_records;

  function automatic bit lossable(item_t item);
    return item.core_loss != 8'd0 || item.mgmt_loss != 8'd0;
  endfunction

  function automatic int first_token(int index, logic [15:0] segment);
    if (tokens[index].size() > 0 && tokens[index][0].segment == segment)
      return 0;
    return -1;
  endfunction

  // the first group of a segment read a bad word, and its record may be absent
  function automatic bit silent_allowed(int index, item_t item);
    bit may_skip_wrap;
    may_skip_wrap = !item.first_wraps || (first_token(index, item.segment) == 0 && tokens[index][0].wrap_may_off);
    return item.status == 2'd1 && item.corr_may_off && may_skip_wrap;
  endfunction

  function automatic bit error_allowed(int index, item_t item);
    bit may_skip_wrap;
    may_skip_wrap = !item.first_wraps || (first_token(index, item.segment) == 0 && tokens[index][0].wrap_may_off);
    return (item.status == 2'd2 || item.corr_may_on) && may_skip_wrap;
  endfunction

  // flits that an item still owes, zero when it may end without a record
  function automatic int owed_flits(int index, item_t item);
    int owed;
    owed = 0;
    case (item.kind)
      ITEM_READ: owed = 2;
      ITEM_ERROR: owed = (item.status == 2'd2 || !item.corr_may_off) ? 1 : 0;
      default: begin
        for (int i = 0; i < tokens[index].size() && tokens[index][i].segment == item.segment; i++)
          if (!tokens[index][i].wrap_may_off)
            owed = owed + 1;
        // a first group that wraps reports its status in the wrap record
        if (item.status != 2'd0 && !silent_allowed(index, item)
            && !(item.first_wraps && first_token(index, item.segment) == 0 && !tokens[index][0].wrap_may_off))
          owed = owed + 1;
      end
    endcase
    return owed;
  endfunction

  function automatic string item_text(int index, item_t item);
    case (item.kind)
      ITEM_READ:
        return $sformatf("reply counter %0d rc=%0d tag=%0d status=%0d packets=0x%06h bytes=0x%08h (flit %0d)",
                         index, item.read_clear, item.tag, item.status, item.packets, item.bytes, item.flit);
      ITEM_ERROR:
        return $sformatf("error record counter %0d status=%0d (flit %0d)", index, item.status, item.flit);
      default: begin
        string text;
        text = $sformatf("updates of counter %0d from flit %0d, first status %0d, wraps:", index, item.flit, item.status);
        for (int i = 0; i < tokens[index].size() && tokens[index][i].segment == item.segment; i++)
          text = {text, tokens[index][i].packet ? " P" : " ", tokens[index][i].bytes ? "B" : "",
                  tokens[index][i].wrap_may_off ? "?" : ""};
        return text;
      end
    endcase
  endfunction

  function automatic string record_text(logic [63:0] first, logic [63:0] second);
    case (first[63:61])
      RECORD_REPLY:
        return $sformatf("reply counter %0d rc=%0d tag=%0d status=%0d packets=0x%06h bytes=0x%08h",
                         first[52:40], first[60], first[59:54], first[39:38], second[55:32], second[31:0]);
      RECORD_WRAP:
        return $sformatf("wrap record counter %0d status=%0d bytes=%0d packets=%0d",
                         first[52:40], first[39:38], first[37], first[36]);
      RECORD_ERROR:
        return $sformatf("error record counter %0d status=%0d", first[52:40], first[39:38]);
      RECORD_STATUS:
        return $sformatf("status record control=%0d dropped=%0d", first[42:40], first[31:0]);
      RECORD_CLEAR_DONE:
        return "clear-done record";
      default:
        return $sformatf("record of kind %0d (%016h)", first[63:61], first);
    endcase
  endfunction

  function automatic void drop_tokens(int index, logic [15:0] segment);
    while (tokens[index].size() > 0 && tokens[index][0].segment == segment)
      void'(tokens[index].pop_front());
  endfunction

  // an item that will give no record: a loss when it owed one
  function automatic void drop_item(int index, string why);
    item_t item;
    int    owed;
    item = expected[index][0];
    owed = owed_flits(index, item);
    if (owed > 0) begin
      if (!lossable(item))
        fail($sformatf("%s: missing %s", why, item_text(index, item)));
      else begin
        lost_flits = lost_flits + owed;
        if (item.mgmt_loss != 8'd0 && item.core_loss == 8'd0)
          mgmt_lost[item.mgmt_loss] = mgmt_lost[item.mgmt_loss] + owed;
      end
    end
    if (item.kind == ITEM_SEGMENT)
      drop_tokens(index, item.segment);
    void'(expected[index].pop_front());
  endfunction

  function automatic void arrived_item(item_t item, int flits);
    if (item.core_loss != 8'd0 && $realtime > core_fall[item.core_loss] + MGMT_RESET_CLOCKS * MGMT_PERIOD) begin
      core_late[item.core_loss] = core_late[item.core_loss] + flits;
      if (core_late[item.core_loss] > 2)
        fail($sformatf("%0d flits from before the core reset at %0.3f ns left after the crossing should have stopped",
                       core_late[item.core_loss], core_fall[item.core_loss]));
    end
  endfunction

  // a record of an access taken after a clear leaves after its clear-done record; a clear-done
  // record that a reset may have lost orders nothing
  function automatic void after_clear(item_t item, logic [63:0] first, logic [63:0] second);
    foreach (clear_expected[i])
      if (clear_expected[i].core_loss == 8'd0 && clear_expected[i].mgmt_loss == 8'd0
          && clear_expected[i].flit < item.flit) begin
        early_records = early_records + 1;
        fail($sformatf("%s of flit %0d ahead of the clear-done record of the CLEAR at flit %0d",
                       record_text(first, second), item.flit, clear_expected[i].flit));
        return;
      end
  endfunction

  // a wrap record against the head segment of its counter
  function automatic int match_wraps(int index, logic packet, logic bytes, int count);
    token_t token;
    token_t next;
    bit     loose;
    loose = lossable(expected[index][0]);
    for (int i = 0; i < count; i++) begin
      token = tokens[index][i];
      if (token.wrap_may_on || loose) begin
        if (token.packet == packet && token.bytes == bytes) begin
          repeat (i + 1) void'(tokens[index].pop_front());
          return MATCH_DONE;
        end
        if (packet && bytes && token.packet != token.bytes && i + 1 < count) begin
          next = tokens[index][i + 1];
          if ((next.wrap_may_on || loose) && next.packet != next.bytes && next.packet != token.packet) begin
            repeat (i + 2) void'(tokens[index].pop_front());
            return MATCH_DONE;
          end
        end
      end
      if (!token.wrap_may_off && !loose)
        return MATCH_FAIL;
    end
    return MATCH_SKIP;
  endfunction

  function automatic int match_segment(int index, logic [2:0] kind, logic [1:0] status, logic packet, logic bytes);
    item_t item;
    int    count;
    int    result;
    bit    closable;
    item = expected[index][0];
    count = 0;
    while (count < tokens[index].size() && tokens[index][count].segment == item.segment)
      count = count + 1;
    closable = owed_flits(index, item) == 0 || lossable(item);

    if (item.status != 2'd0) begin
      if (kind == RECORD_ERROR && status == item.status && (error_allowed(index, item) || lossable(item))) begin
        item.status = 2'd0;
        expected[index][0] = item;
        return MATCH_DONE;
      end
      if (kind == RECORD_WRAP && (status == item.status || (status == 2'd0 && silent_allowed(index, item)))) begin
        result = match_wraps(index, packet, bytes, count);
        if (result == MATCH_DONE) begin
          item.status = 2'd0;
          expected[index][0] = item;
          return MATCH_DONE;
        end
      end
      return closable ? MATCH_SKIP : MATCH_FAIL;
    end

    if (kind == RECORD_WRAP && status == 2'd0) begin
      result = match_wraps(index, packet, bytes, count);
      if (result == MATCH_DONE)
        return MATCH_DONE;
    end
    return closable ? MATCH_SKIP : MATCH_FAIL;
  endfunction

  function automatic void match_counter(logic [63:0] first, logic [63:0] second);
    int         index;
    logic [2:0] kind;
    item_t      item;
    int         result;
    bit         same;

    kind = first[63:61];
    index = int'(first[52:40]);
    forever begin
      if (expected[index].size() == 0) begin
        fail($sformatf("unexpected %s", record_text(first, second)));
        return;
      end
      item = expected[index][0];
      case (item.kind)
        ITEM_READ: begin
          same = kind == RECORD_REPLY && first[60] == item.read_clear && first[59:54] == item.tag
                 && first[39:38] == item.status && second[55:32] == item.packets && second[31:0] == item.bytes;
          result = same ? MATCH_DONE : (lossable(item) ? MATCH_SKIP : MATCH_FAIL);
          if (same) begin
            arrived_item(item, 2);
            void'(expected[index].pop_front());
          end
        end
        ITEM_ERROR: begin
          same = kind == RECORD_ERROR && first[39:38] == item.status && (item.status == 2'd2 || item.corr_may_on);
          result = same ? MATCH_DONE : ((lossable(item) || owed_flits(index, item) == 0) ? MATCH_SKIP : MATCH_FAIL);
          if (same) begin
            arrived_item(item, 1);
            void'(expected[index].pop_front());
          end
        end
        default: begin
          result = match_segment(index, kind, first[39:38], first[36], first[37]);
          if (result == MATCH_DONE)
            arrived_item(item, 1);
        end
      endcase

      if (result == MATCH_DONE) begin
        after_clear(item, first, second);
        return;
      end
      if (result == MATCH_FAIL) begin
        fail($sformatf("counter %0d: expected %s, seen %s", index, item_text(index, item), record_text(first, second)));
        return;
      end
      drop_item(index, "skipped");
    end
  endfunction

  function automatic void match_global(logic [63:0] first);
    global_t entry;
    if (first[63:61] == RECORD_STATUS) begin
      while (status_expected.size() > 0) begin
        entry = status_expected[0];
        void'(status_expected.pop_front());
        if (first[42:40] == entry.control && first[31:0] == entry.dropped)
          return;
        if (entry.core_loss == 8'd0 && entry.mgmt_loss == 8'd0) begin
          fail($sformatf("status record: expected control=%0d dropped=%0d, seen %s",
                         entry.control, entry.dropped, record_text(first, 64'd0)));
          return;
        end
        lost_flits = lost_flits + 1;
        if (entry.mgmt_loss != 8'd0 && entry.core_loss == 8'd0)
          mgmt_lost[entry.mgmt_loss] = mgmt_lost[entry.mgmt_loss] + 1;
      end
      fail($sformatf("unexpected %s", record_text(first, 64'd0)));
      return;
    end

    if (clear_expected.size() == 0) begin
      fail("unexpected clear-done record");
      return;
    end
    entry = clear_expected[0];
    void'(clear_expected.pop_front());
    // every access taken before the clear has given its record
    for (int index = 0; index < COUNTERS; index++) begin
      while (expected[index].size() > 0 && expected[index][0].flit < entry.flit) begin
        if (expected[index][0].kind == ITEM_SEGMENT && expected[index][0].status == 2'd0
            && owed_flits(index, expected[index][0]) == 0)
          drop_item(index, "clear");
        else if (owed_flits(index, expected[index][0]) == 0 || lossable(expected[index][0]))
          drop_item(index, "clear");
        else begin
          fail($sformatf("clear-done record ahead of %s", item_text(index, expected[index][0])));
          drop_item(index, "clear");
        end
      end
    end
  endfunction

  bit          order_on;
  logic [63:0] order_first [$];

  function automatic void record_arrived(logic [63:0] first, logic [63:0] second);
    records_seen = records_seen + 1;
    if (order_on)
      order_first.push_back(first);
    if (capture_case)
      case_received.push_back({first, second});
    case (first[63:61])
      RECORD_REPLY: begin
        replies_seen = replies_seen + 1;
        if (first[53] != 1'b0 || first[37:0] != 38'd0 || second[63:56] != 8'd0)
          fail($sformatf("reply with nonzero unused bits: %016h %016h", first, second));
        match_counter(first, second);
      end
      RECORD_WRAP: begin
        wraps_seen = wraps_seen + 1;
        if (first[60:53] != 8'd0 || first[35:0] != 36'd0 || first[37:36] == 2'b00 || first[39:38] == 2'd3)
          fail($sformatf("malformed wrap record %016h", first));
        match_counter(first, second);
      end
      RECORD_ERROR: begin
        errors_seen = errors_seen + 1;
        if (first[60:53] != 8'd0 || first[37:0] != 38'd0 || first[39:38] == 2'd0 || first[39:38] == 2'd3)
          fail($sformatf("malformed error record %016h", first));
        match_counter(first, second);
      end
      RECORD_STATUS: begin
        status_seen = status_seen + 1;
        if (first[60:43] != 18'd0 || first[39:32] != 8'd0)
          fail($sformatf("malformed status record %016h", first));
        match_global(first);
      end
      RECORD_CLEAR_DONE: begin
        clears_seen = clears_seen + 1;
        if (first[60:0] != 61'd0)
          fail($sformatf("malformed clear-done record %016h", first));
        match_global(first);
      end
      default: fail($sformatf("record of unknown kind: %016h", first));
    endcase
  endfunction

  // mandatory records not yet seen
  function automatic int outstanding(bit report);
    int count;
    int shown;
    count = 0;
    shown = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      for (int i = 0; i < expected[index].size(); i++) begin
        if (!lossable(expected[index][i]) && owed_flits(index, expected[index][i]) > 0) begin
          count = count + 1;
          if (report && shown < 8) begin
            fail($sformatf("never seen: %s", item_text(index, expected[index][i])));
            shown = shown + 1;
          end
          break;
        end
      end
    end
    foreach (status_expected[i])
      if (status_expected[i].core_loss == 8'd0 && status_expected[i].mgmt_loss == 8'd0) begin
        count = count + 1;
        if (report)
          fail($sformatf("never seen: status record control=%0d dropped=%0d",
                         status_expected[i].control, status_expected[i].dropped));
      end
    foreach (clear_expected[i])
      if (clear_expected[i].core_loss == 8'd0 && clear_expected[i].mgmt_loss == 8'd0) begin
        count = count + 1;
        if (report)
          fail("never seen: clear-done record");
      end
    return count;
  endfunction

  // once the block is idle, records that did not come will never come
  function automatic void prune();
    for (int index = 0; index < COUNTERS; index++) begin
      while (expected[index].size() > 0) begin
        if (lossable(expected[index][0]) || owed_flits(index, expected[index][0]) == 0)
          drop_item(index, "idle");
        else begin
          if (expected[index][0].kind == ITEM_SEGMENT)
            drop_tokens(index, expected[index][0].segment);
          void'(expected[index].pop_front());
        end
      end
      segment_open[index] = 1'b0;
    end
  endfunction

  function automatic void final_check();
    global_t entry;
    void'(outstanding(1'b1));
    prune();
    while (status_expected.size() > 0) begin
      entry = status_expected.pop_front();
      if (entry.mgmt_loss != 8'd0 && entry.core_loss == 8'd0)
        mgmt_lost[entry.mgmt_loss] = mgmt_lost[entry.mgmt_loss] + 1;
    end
    while (clear_expected.size() > 0) begin
      entry = clear_expected.pop_front();
      if (entry.mgmt_loss != 8'd0 && entry.core_loss == 8'd0)
        mgmt_lost[entry.mgmt_loss] = mgmt_lost[entry.mgmt_loss] + 1;
    end
    for (int event_number = 1; event_number <= mgmt_resets && event_number < 256; event_number++)
      if (mgmt_lost[event_number] > EXPORT_FLITS)
        fail($sformatf("management reset %0d lost %0d flits, more than the crossing buffer and output stage hold",
                       event_number, mgmt_lost[event_number]));
  endfunction

  // lookup stream driver
  logic [64:0] send_queue [$];
  logic [64:0] send_entry;
  int          queued;
  int          queued_taken;
  bit          holding_queued;
  int          traffic;
  int          gap_percent;
  int          read_percent;
  int          interface_base;
  int          interface_mask;
  int          class_base;
  int          class_mask;
  int          pair_interface;
  int          pair_source;
  int          pair_destination;
  int          tag_counter;
  bit          window_on;
  int          window_cycles;
  int          window_offered;
  int          window_taken;
  int          ready_low_cycles;
  int          reset_cycles;
  realtime     last_taken_time;
  realtime     read_taken [64];

  function automatic int region_interface();
    return interface_base | (below(64) & interface_mask);
  endfunction

  function automatic int region_class();
    return class_base | (below(64) & class_mask);
  endfunction

  function automatic int region_counter();
    return counter_index(below(2), region_interface(), region_class());
  endfunction

  function automatic int next_tag();
    tag_counter = (tag_counter + 1) % 64;
    return tag_counter;
  endfunction

  function automatic logic [63:0] traffic_flit();
    int choice;
    case (traffic)
      TRAFFIC_PAIR:
        return lookup_flit(pair_interface, pair_source, pair_destination, below(65536));
      TRAFFIC_MIXED: begin
        if (below(100) < read_percent)
          return command_flit(below(4) == 0 ? OP_READ_CLEAR : OP_READ, next_tag(), region_counter(), random32());
        return lookup_flit(region_interface(), region_class(), region_class(), below(65536));
      end
      TRAFFIC_ALL: begin
        choice = below(100);
        if (choice < 8)
          return command_flit(below(4) == 0 ? OP_READ_CLEAR : OP_READ, next_tag(), region_counter(), random32());
        if (choice < 10)
          return command_flit(OP_WRITE_PACKETS, next_tag(), region_counter(), random32());
        if (choice < 12)
          return command_flit(OP_WRITE_BYTES, next_tag(), region_counter(), random32());
        if (choice < 14)
          return command_flit(OP_INJECT, next_tag(), region_counter(), 32'(1 << below(8)) | 32'(below(3) == 0 ? 1 << below(8) : 0));
        if (choice < 16)
          return command_flit(3'(5 + below(3)), next_tag(), region_counter(), random32());
        if (choice < 17)
          return reserved_flit();
        if (choice < 18)
          return config_flit(8'(3 + below(253)), random32());
        if (choice < 19)
          return config_flit(REG_REPORT, random32());
        return lookup_flit(region_interface(), region_class(), region_class(), below(65536));
      end
      default:
        return lookup_flit(region_interface(), region_class(), region_class(), below(65536));
    endcase
  endfunction

  always @(posedge clk) begin
    if (window_on) begin
      window_cycles = window_cycles + 1;
      if (lk_valid)
        window_offered = window_offered + 1;
      if (lk_valid && lk_ready)
        window_taken = window_taken + 1;
    end
    if (!lk_ready)
      ready_low_cycles = ready_low_cycles + 1;
    if (!rst_n)
      reset_cycles = 0;
    else
      reset_cycles = reset_cycles + 1;
    if (armed && !rst_n && lk_ready)
      fail("lk_ready high while rst_n is low");
    if (armed && rst_n && lk_ready && reset_cycles < ZEROING_CYCLES)
      fail($sformatf("lk_ready high %0d cycles after rst_n rose, before the counters could be zeroed", reset_cycles));

    if (lk_valid && lk_ready) begin
      if (!rst_n)
        fail("flit taken on lk_ while rst_n is low");
      take_flit(lk_data);
      last_taken_time = $realtime;
      if (lk_data[63:62] == 2'b01 && lk_data[61:59] <= OP_READ_CLEAR)
        read_taken[lk_data[58:53]] = $realtime;
      if (holding_queued)
        queued_taken = queued_taken + 1;
    end

    if (!lk_valid || lk_ready) begin
      holding_queued <= 1'b0;
      if (send_queue.size() > 0) begin
        send_entry = send_queue.pop_front();
        lk_valid <= !send_entry[64];
        lk_data <= send_entry[64] ? {random32(), random32()} : send_entry[63:0];
        holding_queued <= !send_entry[64];
      end else if (traffic != TRAFFIC_OFF && below(100) >= gap_percent) begin
        lk_valid <= 1'b1;
        lk_data <= traffic_flit();
      end else begin
        lk_valid <= 1'b0;
        lk_data <= {random32(), random32()};
      end
    end
  end

  // export stream receiver
  int          export_mode;
  int          export_percent;
  int          burst_left;
  bit          header_held;
  logic [63:0] header_flit;
  bit          counts_due;
  bit          hold_due;
  logic [63:0] hold_data;
  bit          mgmt_reset_seen;
  int          export_flits;
  bit          capture_case;
  logic [127:0] case_received [$];
  bit          watch_on;
  logic [63:0] watch_flit;
  bit          watch_seen;
  realtime     probe_intake;
  realtime     probe_arrival;
  int          probe_tag;
  realtime     reply_left [64];

  always @(negedge mgmt_rst_n) begin
    mgmt_reset_seen = 1'b1;
  end

  always @(posedge mgmt_clk) begin
    if (armed && !mgmt_rst_n && ex_valid)
      fail("ex_valid high while mgmt_rst_n is low");
    if (hold_due && mgmt_rst_n && !mgmt_reset_seen && (!ex_valid || ex_data != hold_data))
      fail($sformatf("ex_valid or ex_data changed before the transfer: held %016h, now valid=%0d %016h",
                     hold_data, ex_valid, ex_data));
    if (counts_due && mgmt_rst_n && !mgmt_reset_seen && !ex_valid)
      fail("reply header left without its counts flit in the output stage");
    counts_due = 1'b0;
    hold_due = ex_valid && !ex_ready && mgmt_rst_n;
    hold_data = ex_data;
    mgmt_reset_seen = !mgmt_rst_n;

    if (ex_valid && ex_ready) begin
      export_flits = export_flits + 1;
      if (!mgmt_rst_n)
        fail("flit sent on ex_ while mgmt_rst_n is low");
      if (watch_on && ex_data == watch_flit)
        watch_seen = 1'b1;
      if (header_held) begin
        header_held = 1'b0;
        record_arrived(header_flit, ex_data);
      end else if (ex_data[63:61] == RECORD_REPLY) begin
        header_held = 1'b1;
        header_flit = ex_data;
        counts_due = 1'b1;
        if (int'(ex_data[59:54]) == probe_tag && probe_arrival == 0.0)
          probe_arrival = $realtime;
        reply_left[ex_data[59:54]] = $realtime;
      end else begin
        record_arrived(ex_data, 64'd0);
      end
    end

    case (export_mode)
      EXPORT_OFF: ex_ready <= 1'b0;
      EXPORT_RANDOM: ex_ready <= below(100) < export_percent;
      EXPORT_BURSTS: begin
        if (burst_left > 0) begin
          burst_left = burst_left - 1;
          ex_ready <= 1'b0;
        end else begin
          if (below(100) < 3)
            burst_left = 5 + below(40);
          ex_ready <= 1'b1;
        end
      end
      default: ex_ready <= 1'b1;
    endcase
  end

  // sequencing
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_mgmt(int cycles);
    repeat (cycles) @(posedge mgmt_clk);
  endtask

  task automatic send(logic [63:0] flit);
    send_queue.push_back({1'b0, flit});
    queued = queued + 1;
  endtask

  task automatic send_idle(int cycles);
    repeat (cycles) send_queue.push_back({1'b1, 64'd0});
  endtask

  task automatic read_counter(int index, bit clear);
    send(command_flit(clear ? OP_READ_CLEAR : OP_READ, next_tag(), index, random32()));
  endtask

  task automatic write_counter(int index, logic [23:0] packets, logic [31:0] bytes);
    send(command_flit(OP_WRITE_PACKETS, next_tag(), index, {random32()} & 32'hFF00_0000 | 32'(packets)));
    send(command_flit(OP_WRITE_BYTES, next_tag(), index, bytes));
  endtask

  task automatic set_control(logic [2:0] value);
    send(config_flit(REG_CONTROL, {random32()} & 32'hFFFF_FFF8 | 32'(value)));
  endtask

  task automatic flush_sends();
    int cycles;
    cycles = 0;
    while ((queued_taken != queued || send_queue.size() > 0) && cycles < DRAIN_TIMEOUT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (queued_taken != queued)
      fail($sformatf("%0d queued flits not taken after %0d cycles", queued - queued_taken, cycles));
  endtask

  // the block may lower lk_ready while the export stream is stalled, so wait without a verdict
  task automatic settle_sends(int limit);
    int cycles;
    cycles = 0;
    while ((queued_taken != queued || send_queue.size() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
  endtask

  task automatic drain();
    int cycles;
    traffic = TRAFFIC_OFF;
    flush_sends();
    cycles = 0;
    while (cycles < DRAIN_TIMEOUT && (outstanding(1'b0) > 0 || header_held)) begin
      wait_clk(32);
      cycles = cycles + 32;
    end
    if (cycles >= DRAIN_TIMEOUT) begin
      fail($sformatf("records missing %0d cycles after the last flit", cycles));
      void'(outstanding(1'b1));
    end
    while ($realtime - last_taken_time < SETTLE_CYCLES * clk_period)
      @(posedge clk);
    prune();
  endtask

  task automatic wait_quiet();
    int cycles;
    flush_sends();
    cycles = 0;
    while (cycles < DRAIN_TIMEOUT && (outstanding(1'b0) > 0 || header_held)) begin
      wait_clk(16);
      cycles = cycles + 16;
    end
    if (cycles >= DRAIN_TIMEOUT)
      fail($sformatf("records missing %0d cycles after the last flit", cycles));
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (!lk_ready && cycles < READY_TIMEOUT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (!lk_ready)
      fail($sformatf("lk_ready still low %0d cycles after the reset", cycles));
  endtask

  task automatic core_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic mgmt_reset(real length);
    mgmt_rst_n = 1'b0;
    #(length);
    mgmt_rst_n = 1'b1;
  endtask

  function automatic real minimum_reset();
    real core_length;
    real mgmt_length;
    core_length = CORE_RESET_CLOCKS * clk_period;
    mgmt_length = MGMT_RESET_CLOCKS * MGMT_PERIOD;
    return (core_length > mgmt_length ? core_length : mgmt_length) + 0.011;
  endfunction

  task automatic start_up();
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    wait_clk(4);
    armed = 1'b1;
    wait_clk(36);
    #0.137;
    mgmt_rst_n = 1'b1;
    #0.251;
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic set_region(int interfaces, int interface_mask_value, int classes, int class_mask_value);
    interface_base = interfaces;
    interface_mask = interface_mask_value;
    class_base = classes;
    class_mask = class_mask_value;
  endtask

  // reads of touched counters and a few others
  task automatic read_back(int limit);
    int list [$];
    int extra;
    for (int index = 0; index < COUNTERS; index++)
      if (touched[index])
        list.push_back(index);
    while (list.size() > limit)
      list.delete(below(list.size()));
    for (extra = 0; extra < 8; extra++)
      list.push_back(below(COUNTERS));
    foreach (list[i])
      read_counter(list[i], 1'b0);
    drain();
  endtask

  task automatic finish_run(int limit);
    traffic = TRAFFIC_OFF;
    export_mode = EXPORT_ON;
    drain();
    read_back(limit);
    wait_mgmt(100);
    final_check();
    finish_bench();
  endtask

  // latency from a read taken to its reply header, in clk cycles
  task automatic measure_latency(int index, output int cycles);
    int waited;
    drain();
    probe_tag = next_tag();
    probe_arrival = 0.0;
    send(command_flit(OP_READ, probe_tag, index, 32'd0));
    flush_sends();
    probe_intake = last_taken_time;
    waited = 0;
    while (probe_arrival == 0.0 && waited < 1000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    cycles = int'((probe_arrival - probe_intake) / clk_period);
    $display("read latency %0d clk cycles", cycles);
    probe_tag = 64;
    drain();
  endtask

  // throughput over a window of offered cycles
  task automatic measure_throughput(int cycles, string figure);
    real percent;
    count_taken(cycles);
    percent = window_offered == 0 ? 0.0 : 100.0 * window_taken / window_offered;
    $display("FIGURE %s %0.2f", figure, percent);
    $display("taken %0d of %0d offered cycles", window_taken, window_offered);
  endtask

  task automatic count_taken(int cycles);
    window_cycles = 0;
    window_offered = 0;
    window_taken = 0;
    window_on = 1'b1;
    wait_clk(cycles);
    window_on = 1'b0;
    if (window_taken != window_offered)
      fail($sformatf("lk_ready fell under full-rate lookups: %0d of %0d flits taken", window_taken, window_offered));
  endtask

  // directed cases from the reference model
  logic [63:0]  case_words [0:8191];
  logic [127:0] case_wanted [$];

  // records of one counter keep their order, others may pass them
  function automatic bit same_key(logic [127:0] one, logic [127:0] other);
    bit one_counter;
    bit other_counter;
    one_counter = one[127:125] <= RECORD_ERROR;
    other_counter = other[127:125] <= RECORD_ERROR;
    if (one_counter != other_counter)
      return 1'b0;
    if (one_counter)
      return one[116:104] == other[116:104];
    return one[127:125] == other[127:125];
  endfunction

  function automatic void compare_cases();
    bit used [$];
    bit found;
    foreach (case_received[i])
      used.push_back(1'b0);
    foreach (case_wanted[w]) begin
      found = 1'b0;
      foreach (case_received[r]) begin
        if (!used[r] && same_key(case_wanted[w], case_received[r])) begin
          used[r] = 1'b1;
          found = 1'b1;
          if (case_received[r] != case_wanted[w])
            fail($sformatf("case file: expected %s, seen %s",
                           record_text(case_wanted[w][127:64], case_wanted[w][63:0]),
                           record_text(case_received[r][127:64], case_received[r][63:0])));
          break;
        end
      end
      if (!found)
        fail($sformatf("case file: missing %s", record_text(case_wanted[w][127:64], case_wanted[w][63:0])));
    end
    foreach (case_received[r])
      if (!used[r])
        fail($sformatf("case file: unexpected %s", record_text(case_received[r][127:64], case_received[r][63:0])));
    case_received.delete();
    case_wanted.delete();
  endfunction

  task automatic play_cases(string path);
    int          position;
    int          sent;
    logic [63:0] action;
    logic [63:0] data;
    logic [63:0] pending_header;
    bit          header_waiting;

    foreach (case_words[i])
      case_words[i] = 64'd0;
    $readmemh(path, case_words);
    if (case_words[0] != CASE_MAGIC) begin
      fail($sformatf("case file %s not read", path));
      return;
    end
    capture_case = 1'b1;
    header_waiting = 1'b0;
    sent = 0;
    position = 1;
    while (position < 8190) begin
      action = case_words[position];
      data = case_words[position + 1];
      position = position + 2;
      if (action == 64'd1) begin
        send(data);
        sent = sent + 1;
      end else if (action == 64'd2) begin
        if (header_waiting) begin
          case_wanted.push_back({pending_header, data});
          header_waiting = 1'b0;
        end else if (data[63:61] == RECORD_REPLY) begin
          pending_header = data;
          header_waiting = 1'b1;
        end else begin
          case_wanted.push_back({data, 64'd0});
        end
      end else if (action == 64'd3) begin
        drain();
        wait_mgmt(20);
        compare_cases();
      end else if (action == 64'd4) begin
        break;
      end else begin
        fail($sformatf("case file %s: bad action %0h at word %0d", path, action, position - 2));
        break;
      end
    end
    capture_case = 1'b0;
    $display("case file %s: %0d flits sent", path, sent);
  endtask

  function automatic logic [7:0] check_column(int bit_number);
    int position;
    position = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value[7:0]) == 3) begin
        if (position == bit_number)
          return value[7:0];
        position = position + 1;
      end
    return 8'h00;
  endfunction

  // rows of one sub-bank: partition 3, sub-bank 0
  function automatic int subbank_row(int number);
    return counter_index(0, number, number ^ 3);
  endfunction

  task automatic update_row(int number);
    send(lookup_flit(number, number ^ 3, 60, below(65536)));
  endtask

  // error records fill the sub-bank's record reservation while the export stream is stalled,
  // so the sub-bank picks nothing until the stream moves again
  task automatic stall_subbank();
    export_mode = EXPORT_OFF;
    for (int read = 0; read < 16; read++)
      read_counter(counter_index(1, 32 + read, 9), 1'b0);
    for (int number = 16; number < 30; number++)
      send(command_flit(OP_INJECT, next_tag(), subbank_row(number), 32'(1 << (number % 8))));
    for (int number = 16; number < 30; number++)
      update_row(number);
    settle_sends(300);
    wait_clk(40);
  endtask

  task automatic subbank_case(int which, int offset);
    case (which)
      0: begin
        update_row(1);
        send_idle(offset);
        update_row(1);
      end
      1: begin
        update_row(1);
        send_idle(offset);
        read_counter(subbank_row(1), 1'b0);
      end
      2: begin
        update_row(1);
        send_idle(offset);
        update_row(2);
      end
      3: begin
        read_counter(subbank_row(1), 1'b0);
        send_idle(offset);
        read_counter(subbank_row(2), 1'b0);
        update_row(2);
      end
      default: begin
        read_counter(subbank_row(1), 1'b0);
        send_idle(offset);
        read_counter(subbank_row(2), 1'b1);
      end
    endcase
    send_idle(16);
    settle_sends(300);
  endtask

  // runs
  task automatic run_workload();
    realtime start;
    start_up();
    set_region(0, 63, 0, 63);
    traffic = TRAFFIC_LOOKUPS;
    gap_percent = 0;
    start = $realtime;
    wait_clk(100);
    measure_throughput(3000, "throughput_pct");
    $display("FIGURE traffic_start_ns %0.1f", start);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    finish_run(160);
  endtask

  task automatic run_single_pair();
    int source;
    int destination;
    start_up();
    pair_interface = 37;
    pair_source = 21;
    pair_destination = 58;
    source = counter_index(0, pair_interface, pair_source);
    destination = counter_index(1, pair_interface, pair_destination);

    // both counts of the pair wrap while it runs at full rate
    write_counter(source, 24'h00_0010, 32'hFFF0_0000);
    write_counter(destination, 24'hFF_FE00, 32'h0000_0100);
    drain();
    traffic = TRAFFIC_PAIR;
    gap_percent = 0;
    wait_clk(20);
    measure_throughput(1500, "throughput_pct");

    // one pair in each sub-bank in turn
    for (int pair = 0; pair < 16; pair++) begin
      traffic = TRAFFIC_OFF;
      wait_clk(4);
      pair_interface = pair;
      pair_source = 16 * ((pair + 1) % 4);
      pair_destination = 16 * (pair % 4);
      traffic = TRAFFIC_PAIR;
      wait_clk(4);
      count_taken(120);
    end

    // long merge into one entry of a sub-bank that picks nothing; the byte delta reaches bit 27,
    // short of the bit 31 limit, which needs 32,769 updates and is left to the partition testbench
    traffic = TRAFFIC_OFF;
    write_counter(subbank_row(5), 24'd3, 32'hF000_0000);
    stall_subbank();
    for (int update = 0; update < 2500; update++)
      send(lookup_flit(5, 5 ^ 3, 60, 65535));
    settle_sends(3000);
    export_mode = EXPORT_ON;
    wait_quiet();
    read_counter(subbank_row(5), 1'b0);
    finish_run(48);
  endtask

  task automatic run_same_counter();
    int source;
    int destination;
    int action;
    start_up();
    pair_interface = 12;
    pair_source = 44;
    pair_destination = 3;
    source = counter_index(0, pair_interface, pair_source);
    destination = counter_index(1, pair_interface, pair_destination);
    export_mode = EXPORT_BURSTS;

    // reads among one update per cycle to the same counters
    traffic = TRAFFIC_PAIR;
    gap_percent = 0;
    for (int step = 0; step < 64; step++) begin
      wait_clk(1 + below(12));
      action = below(8);
      case (action)
        0: read_counter(source, 1'b0);
        1: read_counter(source, 1'b1);
        2: read_counter(destination, 1'b0);
        3: read_counter(destination, 1'b1);
        4: begin
          read_counter(source, 1'b1);
          read_counter(source, 1'b0);
        end
        5: begin
          read_counter(destination, 1'b0);
          read_counter(destination, 1'b1);
          read_counter(destination, 1'b0);
        end
        6: send(command_flit(OP_WRITE_PACKETS, next_tag(), source, random32()));
        default: send(command_flit(OP_WRITE_BYTES, next_tag(), destination, random32()));
      endcase
      if (step % 8 == 7) begin
        export_mode = EXPORT_OFF;
        wait_mgmt(20 + below(40));
        export_mode = EXPORT_BURSTS;
      end
    end

    // reads and read-clears over a small region
    set_region(8, 7, 16, 7);
    traffic = TRAFFIC_MIXED;
    read_percent = 12;
    export_mode = EXPORT_RANDOM;
    export_percent = 60;
    wait_clk(600);
    drain();

    // two rows of one sub-bank at every spacing, with its record path free and stalled
    export_mode = EXPORT_ON;
    for (int which = 0; which < 5; which++)
      for (int offset = 0; offset <= 12; offset++)
        subbank_case(which, offset);
    for (int which = 0; which < 5; which++)
      for (int offset = 0; offset <= 12; offset += 6) begin
        stall_subbank();
        subbank_case(which, offset);
        if (offset < 12)
          subbank_case(which, offset + 3);
        wait_clk(which * 3);
        export_mode = EXPORT_ON;
        wait_quiet();
      end
    finish_run(64);
  endtask

  task automatic preset_region(logic [23:0] packet_room, logic [31:0] byte_room);
    for (int interface_number = 40; interface_number < 44; interface_number++)
      for (int class_number = 0; class_number < 4; class_number++) begin
        write_counter(counter_index(0, interface_number, 8 + class_number),
                      24'hFF_FFFF - 24'(below(int'(packet_room))), 32'hFFFF_FFFF - 32'(below(int'(byte_room))));
        write_counter(counter_index(1, interface_number, 50 + class_number),
                      24'hFF_FFFF - 24'(below(int'(packet_room))), 32'hFFFF_FFFF - 32'(below(int'(byte_room))));
      end
  endtask

  task automatic wrap_burst(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      send(lookup_flit(40 + below(4), 8 + below(4), 50 + below(4), below(65536)));
      if (cycle % 16 == 15) begin
        read_counter(counter_index(below(2), 40 + below(4), below(2) == 0 ? 8 + below(4) : 50 + below(4)), 1'b0);
        wait_clk(16);
      end
    end
    flush_sends();
  endtask

  task automatic run_wraps();
    start_up();
    play_cases("tests/cases/wrap_cases.hex");

    export_mode = EXPORT_RANDOM;
    export_percent = 50;

    // combined updates that wrap, with WRAP_EN on, off and changed in flight.
    // it only goes from on to off in flight, because after a change from off to on
    // an early record of a counter looks the same as a later one
    preset_region(24'd60, 32'd1500000);
    wrap_burst(600);
    drain();
    set_control(3'b101);
    preset_region(24'd60, 32'd1500000);
    wrap_burst(400);
    drain();
    set_control(3'b111);
    preset_region(24'd60, 32'd1500000);
    drain();
    fork
      wrap_burst(500);
      begin
        wait_clk(150);
        set_control(3'b101);
      end
    join
    drain();
    set_control(3'b111);
    finish_run(64);
  endtask

  task automatic inject_burst(int steps);
    int index;
    logic [7:0] mask;
    for (int step = 0; step < steps; step++) begin
      index = counter_index(below(2), 20 + below(4), 30 + below(4));
      mask = 8'(1 << below(8));
      if (below(3) == 0)
        mask = mask | 8'(1 << below(8));
      if (below(5) == 0)
        mask = 8'h07 << below(6);
      send(command_flit(OP_INJECT, next_tag(), index, {24'd0, mask}));
      if (below(4) == 0)
        read_counter(index, below(2) == 1);
      for (int lookup = below(6); lookup > 0; lookup--)
        send(lookup_flit(20 + below(4), 30 + below(4), 30 + below(4), below(65536)));
      if (below(10) == 0)
        write_counter(index, 24'hFF_FFFF - 24'(below(3)), 32'hFFFF_FFFF - 32'(below(100000)));
    end
    flush_sends();
  endtask

  task automatic run_ecc();
    start_up();
    play_cases("tests/cases/ecc_cases.hex");

    // one counter gives a wrap, an error record and a reply back to back with the export stalled
    export_mode = EXPORT_OFF;
    write_counter(subbank_row(7), 24'd5, 32'hFFFF_FF00);
    send(lookup_flit(7, 7 ^ 3, 61, 256));
    send(command_flit(OP_INJECT, next_tag(), subbank_row(7), 32'h0000_0020));
    send(lookup_flit(7, 7 ^ 3, 61, 1));
    read_counter(subbank_row(7), 1'b0);
    settle_sends(300);
    wait_clk(100);
    export_mode = EXPORT_ON;

    // every data and check bit corrected once in each sub-bank, each inject reading the one before
    drain();
    set_control(3'b011);
    for (int step = 0; step <= 64; step++)
      for (int subbank = 0; subbank < 32; subbank++)
        send(command_flit(OP_INJECT, next_tag(), counter_index(subbank / 16, subbank % 16, 48),
                          step < 56 ? 32'(check_column(step)) : step < 64 ? 32'(1 << (step - 56)) : 32'd0));
    for (int subbank = 0; subbank < 32; subbank++)
      read_counter(counter_index(subbank / 16, subbank % 16, 48), 1'b0);
    drain();
    set_control(3'b111);

    // error records of five rows with the record path stalled
    stall_subbank();
    export_mode = EXPORT_ON;
    drain();

    // injections among updates, with CORR_EN on, off and changed in flight
    inject_burst(80);
    drain();
    set_control(3'b011);
    inject_burst(50);
    drain();
    set_control(3'b111);
    drain();
    fork
      inject_burst(80);
      begin
        wait_clk(150);
        set_control(3'b001);
      end
    join
    drain();
    set_control(3'b111);
    finish_run(64);
  endtask

  // counter of sub-bank 0 to 31 (matrix, then sub-bank bit, then partition) on a given interface
  function automatic int subbank_counter(int subbank, int interface_number);
    return counter_index(subbank / 16, interface_number, interface_number ^ (subbank % 16));
  endfunction

  task automatic run_export_stall();
    int low_before;
    int low_cycles;
    int flits_before;
    start_up();

    // reads wait in every coalescing buffer, one more at each level, and an update of one row
    // of each sub-bank at each level takes the next entry, so every entry carries a delta once
    export_mode = EXPORT_OFF;
    wait_mgmt(2);
    flits_before = export_flits;
    for (int level = 0; level < 26; level++) begin
      for (int subbank = 0; subbank < 32; subbank++)
        read_counter(subbank_counter(subbank, level), 1'b0);
      for (int subbank = 0; subbank < 16; subbank++)
        send(lookup_flit(40, 40 ^ subbank, 40 ^ subbank, below(65536)));
    end
    set_region(0, 15, 0, 7);
    traffic = TRAFFIC_MIXED;
    read_percent = 100;
    low_cycles = 0;
    for (int cycle = 0; cycle < 4000 && low_cycles < 100; cycle++) begin
      @(posedge clk);
      low_cycles = lk_ready ? 0 : low_cycles + 1;
    end
    if (low_cycles < 100)
      fail("lk_ready never stayed low with the export stream stalled and reads offered in every cycle");
    if (export_flits != flits_before)
      fail("flits left while ex_ready was low");
    export_mode = EXPORT_ON;
    drain();
    for (int subbank = 0; subbank < 32; subbank++)
      read_counter(subbank_counter(subbank, 40), 1'b0);
    traffic = TRAFFIC_MIXED;
    read_percent = 40;
    export_mode = EXPORT_ON;
    wait_clk(200);
    export_mode = EXPORT_RANDOM;
    export_percent = 30;
    wait_clk(600);
    drain();

    // lookups of other rows of a sub-bank that picks nothing, then a read
    stall_subbank();
    low_before = ready_low_cycles;
    for (int number = 32; number < 64; number++)
      update_row(number);
    read_counter(subbank_row(33), 1'b0);
    wait_clk(200);
    if (ready_low_cycles == low_before)
      fail("lk_ready stayed high while one sub-bank took nothing");
    export_mode = EXPORT_ON;

    merge_turns();
    finish_run(128);
  endtask

  task automatic run_clear();
    int index;
    start_up();
    send(reserved_flit());
    send(config_flit(8'h40, random32()));
    set_region(0, 7, 0, 7);
    traffic = TRAFFIC_MIXED;
    read_percent = 6;
    export_mode = EXPORT_RANDOM;
    export_percent = 70;
    wait_clk(300);

    // updates of one counter right up to the clear, and a second CLEAR behind it
    pair_interface = 5;
    pair_source = 6;
    pair_destination = 7;
    index = counter_index(0, 5, 6);
    traffic = TRAFFIC_PAIR;
    wait_clk(40);
    send(config_flit(REG_CLEAR, random32() | 32'd1));
    read_counter(index, 1'b0);
    send(lookup_flit(5, 6, 7, 100));
    read_counter(index, 1'b0);
    read_counter(counter_index(1, 5, 7), 1'b1);
    send(config_flit(REG_CLEAR, random32() | 32'd1));
    read_counter(index, 1'b0);
    send(config_flit(REG_CLEAR, random32() & 32'hFFFF_FFFE));
    flush_sends();
    traffic = TRAFFIC_MIXED;
    wait_clk(300);

    // clears on consecutive flits
    send(config_flit(REG_CLEAR, 32'd1));
    send(config_flit(REG_CLEAR, 32'd1));
    read_counter(index, 1'b0);
    flush_sends();

    // every port queue filled while the sub-banks zero their rows
    send(config_flit(REG_CLEAR, 32'd1));
    for (int round = 0; round < 9; round++)
      for (int partition = 0; partition < 8; partition++)
        send(lookup_flit(partition, 0, 8, round));
    flush_sends();

    // an update of a row just before the clear, at every few cycles
    traffic = TRAFFIC_OFF;
    for (int offset = 0; offset <= 12; offset += 3) begin
      update_row(1);
      send_idle(offset);
      send(config_flit(REG_CLEAR, 32'd1));
      read_counter(subbank_row(1), 1'b0);
      flush_sends();
    end

    // a reply and the clear behind it wait for the export stream
    export_mode = EXPORT_OFF;
    read_counter(index, 1'b0);
    send(config_flit(REG_CLEAR, 32'd1));
    settle_sends(300);
    wait_clk(100);
    export_mode = EXPORT_RANDOM;
    traffic = TRAFFIC_MIXED;
    wait_clk(200);

    // clear while the export stream is stalled
    export_mode = EXPORT_OFF;
    wait_clk(100);
    send(config_flit(REG_CLEAR, 32'd1));
    wait_clk(400);
    export_mode = EXPORT_ON;
    wait_clk(300);

    intake_skid();
    send(config_flit(REG_REPORT, 32'd0));
    finish_run(128);
  endtask

  task automatic reset_sample(output int list [$]);
    list.delete();
    for (int index = 0; index < COUNTERS && list.size() < 6; index++)
      if (touched[index])
        list.push_back(index);
  endtask

  task automatic run_core_reset();
    int latency;
    int list [$];
    real offset;
    start_up();
    set_region(8, 7, 40, 7);
    set_control(3'b001);
    send(reserved_flit());
    measure_latency(counter_index(0, 9, 41), latency);

    // in each cycle of a reply on its way to the export stream
    for (int step = 0; step < 12; step++) begin
      traffic = TRAFFIC_MIXED;
      read_percent = 25;
      export_mode = step % 4 == 3 ? EXPORT_BURSTS : EXPORT_ON;
      wait_clk(120 + below(40));
      reset_sample(list);
      send(command_flit(OP_READ, next_tag(), counter_index(1, 10, 42), 32'd0));
      flush_sends();
      wait_clk(latency > 11 ? latency - 11 + step : step);
      offset = 0.171 * step + 0.013;
      #(offset);
      if (step % 2 == 0)
        traffic = TRAFFIC_OFF;
      fork
        core_reset(step == 5 ? 200 * clk_period : minimum_reset());
        begin
          wait_clk(8);
          foreach (list[i])
            read_counter(list[i], 1'b0);
        end
      join
      wait_ready();
      if (step == 0)
        send(config_flit(REG_REPORT, 32'd0));
      traffic = TRAFFIC_OFF;
      drain();
    end

    // a whole reply held in the output stage outlives the core reset
    for (int step = 0; step < 2; step++) begin
      export_mode = EXPORT_OFF;
      for (int read = 0; read < 6; read++)
        read_counter(counter_index(read & 1, 8 + read, 40 + step), 1'b0);
      settle_sends(300);
      wait_clk(200);
      if (!ex_valid || ex_data[63:61] != RECORD_REPLY)
        fail("no reply header waiting in the output stage with the export stream stalled");
      watch_flit = ex_data;
      watch_seen = 1'b0;
      watch_on = 1'b1;
      #(0.05 + 0.3 * step);
      core_reset(minimum_reset());
      wait_clk(60);
      if (!ex_valid || ex_data != watch_flit)
        fail("reply header in the output stage lost by a core reset");
      export_mode = EXPORT_ON;
      wait_ready();
      read_counter(counter_index(0, 8, 40), 1'b0);
      drain();
      if (!watch_seen)
        fail("reply held in the output stage never left after a core reset");
      watch_on = 1'b0;
    end
    finish_run(64);
  endtask

  task automatic run_mgmt_reset();
    int latency;
    start_up();
    set_region(16, 7, 8, 7);
    send(reserved_flit());
    set_control(3'b101);
    measure_latency(counter_index(0, 17, 9), latency);

    // in each cycle of a reply on its way to the export stream
    for (int step = 0; step < 12; step++) begin
      traffic = TRAFFIC_MIXED;
      read_percent = 25;
      export_mode = step % 3 == 2 ? EXPORT_BURSTS : EXPORT_ON;
      wait_clk(80 + below(40));
      send(command_flit(OP_READ, next_tag(), counter_index(1, 18, 10), 32'd0));
      flush_sends();
      wait_clk(latency > 11 ? latency - 11 + step : step);
      #(0.171 * step + 0.013);
      export_mode = EXPORT_ON;
      mgmt_reset(minimum_reset());
      wait_clk(60);
      drain();
    end

    // a reply header held in the output stage, and a long reset with counting going on
    export_mode = EXPORT_OFF;
    for (int read = 0; read < 4; read++)
      read_counter(counter_index(0, 16 + read, 8), 1'b0);
    wait_clk(200);
    if (!ex_valid)
      fail("no record waiting in the output stage with the export stream stalled");
    mgmt_reset(minimum_reset());
    export_mode = EXPORT_ON;
    wait_clk(100);
    traffic = TRAFFIC_MIXED;
    read_percent = 10;
    mgmt_reset(600 * clk_period);
    wait_clk(300);
    send(config_flit(REG_REPORT, 32'd0));
    finish_run(128);
  endtask

  task automatic run_both_resets();
    start_up();
    set_region(24, 7, 24, 7);
    for (int step = 0; step < 6; step++) begin
      traffic = TRAFFIC_MIXED;
      read_percent = 20;
      export_mode = step == 5 ? EXPORT_OFF : EXPORT_ON;
      wait_clk(150 + below(60));
      #(0.093 * step + 0.013);
      case (step)
        0, 5: fork
          core_reset(minimum_reset());
          mgmt_reset(minimum_reset());
        join
        1: fork
          core_reset(minimum_reset());
          begin
            #(10.0);
            mgmt_reset(minimum_reset());
          end
        join
        2: fork
          mgmt_reset(minimum_reset());
          begin
            #(7.3);
            core_reset(minimum_reset());
          end
        join
        3: fork
          core_reset(minimum_reset() + 20.0);
          begin
            #(5.1);
            mgmt_reset(minimum_reset());
          end
        join
        default: fork
          mgmt_reset(minimum_reset() + 40.0);
          begin
            #(3.3);
            core_reset(minimum_reset());
          end
        join
      endcase
      export_mode = EXPORT_ON;
      read_counter(counter_index(0, 25, 26), 1'b0);
      wait_ready();
      drain();
    end

    // scan capture conditions, entered under both resets: test_mode high, scan_en low and
    // the resets straight from the pins
    #0.131;
    fork
      core_reset(minimum_reset());
      mgmt_reset(minimum_reset());
      begin
        wait_clk(4);
        test_mode = 1'b1;
      end
    join
    wait_ready();
    traffic = TRAFFIC_MIXED;
    wait_clk(300);
    traffic = TRAFFIC_OFF;
    drain();
    #0.217;
    core_reset(minimum_reset());
    wait_ready();
    traffic = TRAFFIC_MIXED;
    wait_clk(200);
    finish_run(128);
  endtask

  task automatic run_config();
    int index;
    start_up();

    // dropped flits and status records
    send(config_flit(REG_REPORT, random32()));
    send(reserved_flit());
    send(reserved_flit());
    send(command_flit(3'd5, next_tag(), below(COUNTERS), random32()));
    send(command_flit(3'd6, next_tag(), below(COUNTERS), random32()));
    send(command_flit(3'd7, next_tag(), below(COUNTERS), random32()));
    send(config_flit(8'h03, random32()));
    send(config_flit(8'h80, random32()));
    send(config_flit(8'hFF, random32()));
    send(config_flit(REG_CLEAR, random32() & 32'hFFFF_FFFE));
    send(reserved_flit());
    send(config_flit(REG_REPORT, random32()));
    drain();

    // counting disabled, then enabled by the flit just before the lookups
    index = counter_index(0, 33, 34);
    set_control(3'b110);
    send(config_flit(REG_REPORT, 32'd0));
    for (int lookup = 0; lookup < 10; lookup++)
      send(lookup_flit(33, 34, 35, 1000 + lookup));
    read_counter(index, 1'b0);
    set_control(3'b111);
    for (int lookup = 0; lookup < 10; lookup++)
      send(lookup_flit(33, 34, 35, 2000 + lookup));
    read_counter(index, 1'b0);
    set_control(3'b000);
    send(lookup_flit(33, 34, 35, 7));
    send(config_flit(REG_REPORT, 32'd0));
    set_control(3'b111);
    drain();

    // every tag, read and read-clear
    for (int tag = 0; tag < 64; tag++)
      send(command_flit(tag % 3 == 0 ? OP_READ_CLEAR : OP_READ, tag, counter_index(tag & 1, 33, 34 + (tag & 1)), random32()));
    drain();

    // every kind of flit at random
    set_region(0, 7, 56, 7);
    traffic = TRAFFIC_ALL;
    gap_percent = 10;
    export_mode = EXPORT_RANDOM;
    export_percent = 80;
    wait_clk(1500);
    send(config_flit(REG_REPORT, 32'd0));
    finish_run(160);
  endtask

  // counters of one partition, over its four sub-banks
  function automatic int partition_counter(int partition, int number);
    return counter_index(number & 1, partition, 8 * ((number >> 1) & 7));
  endfunction

  function automatic int record_partition(logic [63:0] first);
    return int'(first[48:46] ^ first[42:40]);
  endfunction

  // Every partition backs up with error records behind a stalled export stream, which is then
  // released. The order is free at the interface, but each merge node gives the chain one turn
  // per partition upstream and then its own slots one, so a partition with records waiting
  // sees only a few records of the rest of its half between two of its own.
  task automatic merge_turns();
    localparam int ROUNDS = 4;
    localparam int NUMBERS = 8;
    localparam int GAP_LIMIT = 8;
    int left [8];
    int since [8];
    int worst [8];
    int partition;
    int judged;
    traffic = TRAFFIC_OFF;
    export_mode = EXPORT_ON;
    drain();

    // a double-bit error armed in each counter, so that every later inject reads one
    for (int partition_number = 0; partition_number < 8; partition_number++)
      for (int number = 0; number < NUMBERS; number++)
        send(command_flit(OP_INJECT, next_tag(), partition_counter(partition_number, number), 32'h0000_0003));
    drain();

    export_mode = EXPORT_OFF;
    for (int round = 0; round < ROUNDS; round++)
      for (int number = 0; number < NUMBERS; number++)
        for (int partition_number = 0; partition_number < 8; partition_number++)
          send(command_flit(OP_INJECT, next_tag(), partition_counter(partition_number, number), 32'h0000_0003));
    settle_sends(1500);
    wait_clk(200);
    order_first.delete();
    order_on = 1'b1;
    export_mode = EXPORT_ON;
    drain();
    order_on = 1'b0;

    // gaps between records of one partition, counted in records of its own half
    for (int partition_number = 0; partition_number < 8; partition_number++) begin
      left[partition_number] = 0;
      since[partition_number] = 0;
      worst[partition_number] = 0;
    end
    foreach (order_first[i])
      if (order_first[i][63:61] == RECORD_ERROR)
        left[record_partition(order_first[i])]++;
    judged = 0;
    foreach (order_first[i]) begin
      if (order_first[i][63:61] != RECORD_ERROR)
        continue;
      partition = record_partition(order_first[i]);
      left[partition]--;
      since[partition] = 0;
      judged++;
      for (int other = 0; other < 8; other++)
        if (other / 4 == partition / 4 && other != partition && left[other] > 0) begin
          since[other]++;
          if (since[other] > worst[other])
            worst[other] = since[other];
        end
    end
    $display("merge turns: %0d error records after the release, longest gaps %p", judged, worst);
    if (judged < 8 * NUMBERS)
      fail($sformatf("only %0d error records left after the export stream was released", judged));
    for (int partition_number = 0; partition_number < 8; partition_number++)
      if (worst[partition_number] > GAP_LIMIT)
        fail($sformatf("partition %0d waited through %0d records of its half with records of its own waiting",
                       partition_number, worst[partition_number]));
  endtask

  // A second CLEAR waits at the decoder for the whole zeroing of the first, so nothing leaves
  // the intake. Two flits, a pause and a third are offered. The pin register and the skid
  // buffer hold three flits, and lk_ready rises again while they hold two, so the third flit
  // is taken within a few cycles. take_flit fails a fourth behind the held CLEAR.
  task automatic intake_skid();
    localparam int PAUSE = 4;
    localparam int TAKE_LIMIT = 8;
    int taken_before;
    int cycles;
    traffic = TRAFFIC_OFF;
    export_mode = EXPORT_ON;
    drain();
    send(config_flit(REG_CLEAR, 32'd1));
    send(config_flit(REG_CLEAR, 32'd1));
    flush_sends();
    wait_clk(30);

    for (int step = 0; step < 2; step++) begin
      taken_before = flits_taken;
      send(lookup_flit(9, 10 + step, 11, 1));
      send(lookup_flit(9, 10 + step, 11, 2));
      send_idle(PAUSE + step);
      send(lookup_flit(9, 10 + step, 11, 3));
      send(lookup_flit(9, 10 + step, 11, 4));
      cycles = 0;
      while (flits_taken < taken_before + 2 && cycles < 100) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      cycles = 0;
      while (flits_taken < taken_before + 3 && cycles < 100) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      $display("intake: third flit behind a held CLEAR taken %0d cycles after the second", cycles);
      if (cycles > PAUSE + step + TAKE_LIMIT)
        fail($sformatf("third flit behind a held CLEAR taken only %0d cycles after the second", cycles));
      flush_sends();
      wait_quiet();
      wait_clk(20);
      if (step == 0) begin
        send(config_flit(REG_CLEAR, 32'd1));
        send(config_flit(REG_CLEAR, 32'd1));
        flush_sends();
        wait_clk(30);
      end
    end
  endtask

  // replies and status records may interleave, but a REPORT is taken as soon as the status
  // record of the one before has been formed, so the formatter sees a status request in almost
  // every cycle of the run; each reply must still leave within a bound that does not grow with
  // the length of the run
  task automatic report_run();
    localparam int READS = 40;
    localparam int REPORTS = 600;
    // 40 replies with a status record after each are 120 flits, about 265 clk cycles; the rest covers the read latency
    localparam int WAIT_LIMIT = 400;
    int replies_before;
    int status_before;
    int cycles;
    int worst;
    int late;
    int missing;
    traffic = TRAFFIC_OFF;
    export_mode = EXPORT_ON;
    drain();
    replies_before = replies_seen;
    status_before = status_seen;
    for (int tag = 0; tag < READS; tag++) begin
      reply_left[tag] = 0.0;
      send(command_flit(OP_READ, tag, below(COUNTERS), random32()));
    end
    for (int report = 0; report < REPORTS; report++)
      send(config_flit(REG_REPORT, random32()));
    drain();

    worst = 0;
    late = 0;
    missing = 0;
    for (int tag = 0; tag < READS; tag++) begin
      if (reply_left[tag] == 0.0) begin
        missing = missing + 1;
        continue;
      end
      cycles = int'((reply_left[tag] - read_taken[tag]) / clk_period);
      if (cycles > worst)
        worst = cycles;
      if (cycles > WAIT_LIMIT)
        late = late + 1;
    end
    $display("report run: %0d replies and %0d status records for %0d reads and %0d REPORTs, worst reply wait %0d clk cycles, %0d replies over %0d",
             replies_seen - replies_before, status_seen - status_before, READS, REPORTS, worst, late, WAIT_LIMIT);
    if (missing > 0 || replies_seen - replies_before != READS || status_seen - status_before != REPORTS)
      fail($sformatf("report run: %0d replies and %0d status records seen, %0d and %0d expected",
                     replies_seen - replies_before, status_seen - status_before, READS, REPORTS));
    if (late > 0)
      fail($sformatf("report run: %0d replies waited more than %0d clk cycles, the worst %0d",
                     late, WAIT_LIMIT, worst));
  endtask

  // partition 0 keeps replies in its sub-banks behind a stalled export stream while partition 1
  // zeroes its rows for a CLEAR and could go on with the accesses behind it; the clear-done
  // record is written only on the eighth partition's, so every record of those accesses must
  // wait for the replies of partition 0
  task automatic clear_order();
    localparam int READS = 32;
    localparam int STALL_CYCLES = 1000;
    int byte_counter;
    int packet_counter;
    int error_counter;
    int index;
    int clear_position;
    int wrap_position;
    int after_clear;
    int ahead;
    byte_counter = counter_index(0, 1, 0);
    packet_counter = counter_index(1, 1, 0);
    error_counter = counter_index(0, 1, 8);
    traffic = TRAFFIC_OFF;
    export_mode = EXPORT_ON;
    drain();
    set_control(3'b111);
    flush_sends();
    export_mode = EXPORT_OFF;
    wait_mgmt(2);
    order_first.delete();
    order_on = 1'b1;

    // replies of partition 0 fill the export path
    for (int read = 0; read < READS; read++)
      read_counter(partition_counter(0, read), 1'b0);
    settle_sends(300);
    wait_clk(200);

    // accesses of partition 1 behind the clear: two wraps, an error record and two replies
    send(config_flit(REG_CLEAR, 32'd1));
    write_counter(byte_counter, 24'd5, 32'hFFFF_FF00);
    write_counter(packet_counter, 24'hFF_FFFE, 32'd40);
    send(command_flit(OP_INJECT, next_tag(), error_counter, 32'h0000_0003));
    for (int lookup = 0; lookup < 4; lookup++)
      send(lookup_flit(1, 0, 0, 300));
    send(command_flit(OP_INJECT, next_tag(), error_counter, 32'h0000_0000));
    read_counter(byte_counter, 1'b0);
    read_counter(packet_counter, 1'b1);
    wait_clk(STALL_CYCLES);
    export_mode = EXPORT_ON;
    drain();
    order_on = 1'b0;

    // positions in the order records left, counted from 1
    clear_position = 0;
    wrap_position = 0;
    after_clear = 0;
    ahead = 0;
    foreach (order_first[i]) begin
      index = int'(order_first[i][52:40]);
      if (order_first[i][63:61] == RECORD_CLEAR_DONE && clear_position == 0)
        clear_position = i + 1;
      if (order_first[i][63:61] > RECORD_ERROR)
        continue;
      if (index != byte_counter && index != packet_counter && index != error_counter)
        continue;
      after_clear = after_clear + 1;
      if (clear_position == 0)
        ahead = ahead + 1;
      if (index == byte_counter && order_first[i][63:61] == RECORD_WRAP && wrap_position == 0)
        wrap_position = i + 1;
    end
    $display("clear order: clear-done record %0d of %0d, byte wrap of counter 0x%04h %0d, %0d of %0d records of accesses after the CLEAR ahead of it",
             clear_position, order_first.size(), byte_counter, wrap_position, ahead, after_clear);
    if (clear_position == 0 || after_clear != 5)
      fail($sformatf("clear order: clear-done record at %0d and %0d records of accesses after the CLEAR, 5 expected",
                     clear_position, after_clear));
    if (ahead > 0)
      fail($sformatf("clear order: %0d records of accesses taken after the CLEAR left ahead of its clear-done record",
                     ahead));
  endtask

  task automatic run_record_order();
    start_up();
    report_run();
    clear_order();
    $display("records of accesses after a CLEAR ahead of its clear-done record: %0d", early_records);
    finish_run(64);
  endtask

  initial begin
    logic [63:0] seed;
    errors = 0;
    armed = 1'b0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    lk_valid = 1'b0;
    lk_data = 64'd0;
    ex_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 18'd0;
    test_mode = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);

    records_seen = 0;
    replies_seen = 0;
    wraps_seen = 0;
    errors_seen = 0;
    status_seen = 0;
    clears_seen = 0;
    lost_flits = 0;
    flits_taken = 0;
    core_resets = 0;
    mgmt_resets = 0;
    clears_taken = 0;
    last_clear_time = 0.0;
    held_clear_end = 0.0;
    held_clear_flits = 0;
    queued = 0;
    queued_taken = 0;
    holding_queued = 1'b0;
    send_entry = 65'd0;
    traffic = TRAFFIC_OFF;
    gap_percent = 0;
    read_percent = 0;
    tag_counter = 0;
    window_on = 1'b0;
    window_cycles = 0;
    window_offered = 0;
    window_taken = 0;
    ready_low_cycles = 0;
    reset_cycles = 0;
    last_taken_time = 0.0;
    export_mode = EXPORT_ON;
    export_percent = 100;
    burst_left = 0;
    header_held = 1'b0;
    header_flit = 64'd0;
    counts_due = 1'b0;
    hold_due = 1'b0;
    hold_data = 64'd0;
    mgmt_reset_seen = 1'b0;
    export_flits = 0;
    capture_case = 1'b0;
    watch_on = 1'b0;
    watch_flit = 64'd0;
    watch_seen = 1'b0;
    order_on = 1'b0;
    probe_intake = 0.0;
    probe_arrival = 0.0;
    probe_tag = 64;
    early_records = 0;
    for (int tag = 0; tag < 64; tag++) begin
      read_taken[tag] = 0.0;
      reply_left[tag] = 0.0;
    end
    pair_interface = 0;
    pair_source = 0;
    pair_destination = 0;
    set_region(0, 63, 0, 63);
    for (int index = 0; index < COUNTERS; index++)
      segment_number[index] = 16'd0;
    for (int event_number = 0; event_number < 256; event_number++) begin
      core_fall[event_number] = 0.0;
      core_late[event_number] = 0;
      mgmt_lost[event_number] = 0;
    end
    model_reset();

    case (test_name)
      "workload": run_workload();
      "single_pair": run_single_pair();
      "same_counter": run_same_counter();
      "wraps": run_wraps();
      "ecc": run_ecc();
      "export_stall": run_export_stall();
      "clear": run_clear();
      "core_reset": run_core_reset();
      "mgmt_reset": run_mgmt_reset();
      "both_resets": run_both_resets();
      "config": run_config();
      "record_order": run_record_order();
      default: begin
        fail($sformatf("no run named %s", test_name));
        finish_bench();
      end
    endcase
  end

endmodule
