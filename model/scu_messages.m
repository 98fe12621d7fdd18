const
  PORTS: 2;
  QUEUE: 2;
  BUFFER: 2;
  SUB_RECORDS: 2;
  PART_RECORDS: 2;
  CREDITS: 2;
  EXPORT: 2;
  FLITS: 3;

type
  port_t: 0..PORTS-1;
  seq_t: 0..FLITS;
  op_kind_t: enum {UPDATE, READ, CLEAR_ALL};
  rec_kind_t: enum {REPLY, WRAP, CLEARDONE};
  flit_kind_t: enum {LOOKUP, READ0, READ1, CLEARALL};

  op_t: record
    kind: op_kind_t;
    seq: seq_t;
  end;

  rec_t: record
    kind: rec_kind_t;
    counter: port_t;
    seq: seq_t;
  end;

  export_t: record
    rec: rec_t;
    second: boolean;
  end;

  op_fifo_t: record
    count: 0..QUEUE;
    op: array [0..QUEUE-1] of op_t;
  end;

  buffer_t: record
    count: 0..BUFFER;
    op: array [0..BUFFER-1] of op_t;
  end;

  sub_records_t: record
    count: 0..SUB_RECORDS;
    rec: array [0..SUB_RECORDS-1] of rec_t;
  end;

  part_records_t: record
    count: 0..PART_RECORDS;
    rec: array [0..PART_RECORDS-1] of rec_t;
  end;

  link_t: record
    count: 0..CREDITS;
    rec: array [0..CREDITS-1] of rec_t;
  end;

  export_fifo_t: record
    count: 0..EXPORT;
    flit: array [0..EXPORT-1] of export_t;
  end;


var
  -- top: dispatch, record slots, export
  taken: seq_t;
  credit: array [port_t] of 0..QUEUE;
  clear_held: boolean;
  spine: array [port_t] of op_fifo_t;
  credit_return: array [port_t] of 0..QUEUE;
  link: link_t;
  slots: link_t;
  record_credit_return: 0..CREDITS;
  export: export_fifo_t;

  -- partition
  port_queue: array [port_t] of op_fifo_t;
  buffer: array [port_t] of buffer_t;
  running: array [port_t] of 0..SUB_RECORDS;
  running_op: array [port_t] of array [0..SUB_RECORDS-1] of op_t;
  sub_records: array [port_t] of sub_records_t;
  clearing: array [port_t] of boolean;
  cleared: array [port_t] of boolean;
  clear_seq: array [port_t] of seq_t;
  part_records: part_records_t;
  record_credit: 0..CREDITS;

  -- reference
  read_pending: array [seq_t] of boolean;
  last_seq: array [port_t] of seq_t;
  second_due: boolean;

function quiet(): boolean;
begin
  return taken = FLITS & !clear_held & link.count = 0 & slots.count = 0 &
         record_credit_return = 0 & export.count = 0 & part_records.count = 0 &
         forall p: port_t do
           spine[p].count = 0 & credit_return[p] = 0 & port_queue[p].count = 0 &
           buffer[p].count = 0 & running[p] = 0 & sub_records[p].count = 0 &
           !clearing[p] & !cleared[p]
         end;
end;

procedure send(p: port_t; kind: op_kind_t; seq: seq_t);
begin
  assert credit[p] > 0 "operation sent without a credit";
  credit[p] := credit[p] - 1;
  spine[p].op[spine[p].count].kind := kind;
  spine[p].op[spine[p].count].seq := seq;
  spine[p].count := spine[p].count + 1;
end;

procedure pop_spine(p: port_t);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < spine[p].count then
      spine[p].op[i] := spine[p].op[i + 1];
    end;
  end;
  spine[p].count := spine[p].count - 1;
  undefine spine[p].op[spine[p].count];
end;

procedure pop_port(p: port_t);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < port_queue[p].count then
      port_queue[p].op[i] := port_queue[p].op[i + 1];
    end;
  end;
  port_queue[p].count := port_queue[p].count - 1;
  undefine port_queue[p].op[port_queue[p].count];
end;

procedure pop_buffer(p: port_t);
begin
  for i: 0..BUFFER-2 do
    if i + 1 < buffer[p].count then
      buffer[p].op[i] := buffer[p].op[i + 1];
    end;
  end;
  buffer[p].count := buffer[p].count - 1;
  undefine buffer[p].op[buffer[p].count];
end;

procedure push_sub_record(p: port_t; rec: rec_t);
begin
  assert sub_records[p].count < SUB_RECORDS "sub-bank record queue overflow";
  sub_records[p].rec[sub_records[p].count] := rec;
  sub_records[p].count := sub_records[p].count + 1;
end;

procedure push_part_record(rec: rec_t);
begin
  assert part_records.count < PART_RECORDS "partition record queue overflow";
  part_records.rec[part_records.count] := rec;
  part_records.count := part_records.count + 1;
end;

procedure push_export(rec: rec_t; second: boolean);
begin
  assert export.count < EXPORT "export buffer overflow";
  export.flit[export.count].rec := rec;
  export.flit[export.count].second := second;
  export.count := export.count + 1;
end;

-- lookup stream and dispatch
ruleset kind: flit_kind_t do
  rule "dispatch"
    taken < FLITS &
    (kind = LOOKUP -> credit[0] > 0 & credit[1] > 0) &
    (kind = READ0 -> credit[0] > 0) &
    (kind = READ1 -> credit[1] > 0) &
    (kind = CLEARALL -> credit[0] > 0 & credit[1] > 0 & !clear_held)
  ==>
  begin
    taken := taken + 1;
    switch kind
    case LOOKUP:
      send(0, UPDATE, taken);
      send(1, UPDATE, taken);
    case READ0:
      send(0, READ, taken);
      read_pending[taken] := true;
    case READ1:
      send(1, READ, taken);
      read_pending[taken] := true;
    case CLEARALL:
      send(0, CLEAR_ALL, taken);
      send(1, CLEAR_ALL, taken);
      clear_held := true;
    end;
  end;
end;

ruleset p: port_t do
  rule "spine delivers an operation"
    spine[p].count > 0
  ==>
  begin
    assert port_queue[p].count < QUEUE "port queue overflow";
    port_queue[p].op[port_queue[p].count] := spine[p].op[0];
    port_queue[p].count := port_queue[p].count + 1;
    pop_spine(p);
  end;

  rule "credit returns"
    credit_return[p] > 0
  ==>
  begin
    assert credit[p] < QUEUE "credit returned to a full counter";
    credit[p] := credit[p] + 1;
    credit_return[p] := credit_return[p] - 1;
  end;

  -- the sub-bank takes an operation from the port queue head
  rule "sub-bank takes an operation"
    port_queue[p].count > 0 & !clearing[p] & buffer[p].count < BUFFER
  ==>
  begin
    if port_queue[p].op[0].kind = CLEAR_ALL then
      clearing[p] := true;
      assert !cleared[p] "second clear before clear-done";
      clear_seq[p] := port_queue[p].op[0].seq;
    else
      buffer[p].op[buffer[p].count] := port_queue[p].op[0];
      buffer[p].count := buffer[p].count + 1;
    end;
    pop_port(p);
    credit_return[p] := credit_return[p] + 1;
  end;

  -- an RMW starts only with room in the record reservation
  rule "sub-bank starts an RMW"
    buffer[p].count > 0 & running[p] + sub_records[p].count < SUB_RECORDS
  ==>
  begin
    running_op[p][running[p]] := buffer[p].op[0];
    running[p] := running[p] + 1;
    pop_buffer(p);
  end;

  ruleset makes_record: boolean do
    rule "sub-bank finishes an RMW"
      running[p] > 0 & (running_op[p][0].kind = READ -> makes_record)
    ==>
    var
      rec: rec_t;
    begin
      if makes_record then
        rec.counter := p;
        rec.seq := running_op[p][0].seq;
        rec.kind := (running_op[p][0].kind = READ ? REPLY : WRAP);
        push_sub_record(p, rec);
      end;
      if running[p] > 1 then
        running_op[p][0] := running_op[p][1];
      end;
      running[p] := running[p] - 1;
      undefine running_op[p][running[p]];
    end;
  end;

  rule "sub-bank passes a record to the partition"
    sub_records[p].count > 0 & part_records.count < PART_RECORDS
  ==>
  begin
    push_part_record(sub_records[p].rec[0]);
    if sub_records[p].count > 1 then
      sub_records[p].rec[0] := sub_records[p].rec[1];
    end;
    sub_records[p].count := sub_records[p].count - 1;
    undefine sub_records[p].rec[sub_records[p].count];
  end;

  -- zeroing starts once every earlier operation and its record is out
  rule "sub-bank zeroes its rows"
    clearing[p] & buffer[p].count = 0 & running[p] = 0 & sub_records[p].count = 0
  ==>
  begin
    clearing[p] := false;
    cleared[p] := true;
  end;
end;

rule "partition sends clear-done"
  forall p: port_t do cleared[p] end & part_records.count < PART_RECORDS
==>
var
  rec: rec_t;
begin
  assert clear_seq[0] = clear_seq[1] "ports cleared by different clears";
  rec.kind := CLEARDONE;
  rec.counter := 0;
  rec.seq := clear_seq[0];
  push_part_record(rec);
  for p: port_t do
    cleared[p] := false;
    undefine clear_seq[p];
  end;
end;

rule "partition sends a record"
  part_records.count > 0 & record_credit > 0
==>
begin
  assert link.count < CREDITS "record link overflow";
  link.rec[link.count] := part_records.rec[0];
  link.count := link.count + 1;
  record_credit := record_credit - 1;
  if part_records.count > 1 then
    part_records.rec[0] := part_records.rec[1];
  end;
  part_records.count := part_records.count - 1;
  undefine part_records.rec[part_records.count];
end;

rule "top receives a record"
  link.count > 0
==>
begin
  assert slots.count < CREDITS "record arrives with no free slot";
  slots.rec[slots.count] := link.rec[0];
  slots.count := slots.count + 1;
  if link.count > 1 then
    link.rec[0] := link.rec[1];
  end;
  link.count := link.count - 1;
  undefine link.rec[link.count];
end;

-- a reply is written only when both of its flits fit
rule "top formats a record"
  slots.count > 0 &
  export.count + (slots.rec[0].kind = REPLY ? 2 : 1) <= EXPORT
==>
begin
  push_export(slots.rec[0], false);
  if slots.rec[0].kind = REPLY then
    push_export(slots.rec[0], true);
  end;
  if slots.rec[0].kind = CLEARDONE then
    assert clear_held "clear-done with no clear outstanding";
    clear_held := false;
  end;
  if slots.count > 1 then
    slots.rec[0] := slots.rec[1];
  end;
  slots.count := slots.count - 1;
  undefine slots.rec[slots.count];
  assert record_credit_return < CREDITS "record credit counter overflow";
  record_credit_return := record_credit_return + 1;
end;

rule "record credit returns"
  record_credit_return > 0
==>
begin
  assert record_credit < CREDITS "record credit returned to a full counter";
  record_credit := record_credit + 1;
  record_credit_return := record_credit_return - 1;
end;

-- the export stream may stall for any time, so this rule is never forced
rule "export takes a flit"
  export.count > 0
==>
var
  flit: export_t;
begin
  flit := export.flit[0];
  assert flit.second = second_due "reply flits split";
  if flit.second then
    second_due := false;
  else
    switch flit.rec.kind
    case REPLY:
      assert read_pending[flit.rec.seq] "reply for no pending read";
      read_pending[flit.rec.seq] := false;
      second_due := true;
    case WRAP:
    case CLEARDONE:
      assert forall s: seq_t do s < flit.rec.seq -> !read_pending[s] end
        "clear-done overtakes an earlier reply";
    end;
    if flit.rec.kind != CLEARDONE then
      assert flit.rec.seq > last_seq[flit.rec.counter] "records of a counter out of order";
      last_seq[flit.rec.counter] := flit.rec.seq;
    end;
  end;
  if export.count > 1 then
    export.flit[0] := export.flit[1];
  end;
  export.count := export.count - 1;
  undefine export.flit[export.count];
end;

startstate "reset"
begin
  taken := 0;
  clear_held := false;
  for p: port_t do
    credit[p] := QUEUE;
    undefine spine[p];
    spine[p].count := 0;
    credit_return[p] := 0;
    undefine port_queue[p];
    port_queue[p].count := 0;
    undefine buffer[p];
    buffer[p].count := 0;
    running[p] := 0;
    undefine running_op[p];
    undefine sub_records[p];
    sub_records[p].count := 0;
    clearing[p] := false;
    cleared[p] := false;
    undefine clear_seq[p];
    last_seq[p] := 0;
  end;
  undefine link;
  link.count := 0;
  undefine slots;
  slots.count := 0;
  record_credit_return := 0;
  undefine export;
  export.count := 0;
  undefine part_records;
  part_records.count := 0;
  record_credit := CREDITS;
  for s: seq_t do
    read_pending[s] := false;
  end;
  second_due := false;
end;

invariant "no reply lost"
  quiet() -> forall s: seq_t do !read_pending[s] end;

liveness "drains"
  quiet();

cover "port queue full"
  exists p: port_t do port_queue[p].count = QUEUE end;

cover "all record credits in use"
  record_credit = 0 & link.count + slots.count < CREDITS;

cover "clear waits behind a stalled reply"
  exists p: port_t do clearing[p] & sub_records[p].count > 0 end;

cover "second clear held"
  clear_held & taken < FLITS & credit[0] > 0 & credit[1] > 0;

cover "later operation done before clear-done"
  exists p: port_t do cleared[p] & running[p] > 0 end;
