const
  DEPTH: 3;
  ROWS: 2;
  PACKET_MOD: 4;
  BYTE_MOD: 4;
  RESERVE: 2;
  OPS: 4;
  WRITTEN: 3;

type
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  row_t: 0..ROWS-1;
  packet_t: 0..PACKET_MOD-1;
  bytes_t: 0..BYTE_MOD-1;
  status_t: 0..2;
  seq_t: 0..OPS;
  stage_t: 1..5;
  slot_t: 0..RESERVE-1;
  fill_t: 0..RESERVE;
  kind_t: enum {UPDATE, READ, READCLEAR, WRITEBYTE, INJECT};
  input_t: enum {IDLE, IN_UPDATE, IN_READ, IN_READCLEAR, IN_WRITEBYTE,
                 IN_INJECT1, IN_INJECT2, IN_CLEAR};

  word_t: record
    packet: packet_t;
    bytes: bytes_t;
    status: status_t;
  end;

  -- packet and bytes hold the deltas of an update, the value of a write
  -- byte and the mask weight of an inject
  entry_t: record
    valid: boolean;
    row: row_t;
    kind: kind_t;
    packet: packet_t;
    bytes: bytes_t;
    tail: boolean;
    waiting: boolean;
    pred: index_t;
    seq: seq_t;
    expect: word_t;
  end;

  stage_rec_t: record
    valid: boolean;
    row: row_t;
    kind: kind_t;
    packet: packet_t;
    bytes: bytes_t;
    seq: seq_t;
    expect: word_t;
    read: word_t;
  end;

  write_rec_t: record
    valid: boolean;
    row: row_t;
    word: word_t;
  end;

  port_t: record
    active: boolean;
    write: boolean;
    row: row_t;
    word: word_t;
  end;

var
  -- merge stage
  m_valid: boolean;
  m_input: input_t;
  m_row: row_t;
  m_hit_valid: boolean;
  m_hit: index_t;
  m_seq: seq_t;
  m_expect: word_t;

  -- coalescing buffer
  entry: array [index_t] of entry_t;
  older: array [index_t] of array [index_t] of boolean;

  -- read-modify-write pipeline
  pick_valid: boolean;
  pick: index_t;
  stage: array [stage_t] of stage_rec_t;
  stage6: write_rec_t;
  port: port_t;
  sram: array [row_t] of word_t;

  -- records
  queue_fill: fill_t;
  queue_reply: array [slot_t] of boolean;
  reply_valid: boolean;

  -- control
  in_ready: boolean;
  clear_pending: boolean;
  zeroing: boolean;
  zero_row: row_t;

  -- reference
  taken: seq_t;
  ref: array [row_t] of word_t;
  last_seq: array [row_t] of seq_t;
  outstanding: 0..OPS;

function is_read(kind: kind_t): boolean;
begin
  return kind = READ | kind = READCLEAR;
end;

function buffer_empty(): boolean;
begin
  return forall i: index_t do !entry[i].valid end;
end;

function pipeline_empty(): boolean;
begin
  return !pick_valid & !stage6.valid & !port.active &
         forall s: stage_t do !stage[s].valid end;
end;

function idle(): boolean;
begin
  return !m_valid & !clear_pending & !zeroing & buffer_empty() &
         pipeline_empty() & queue_fill = 0;
end;

-- stage 5 needs no compare, because its write-back slot blocks every pick
function held(row: row_t): boolean;
begin
  return exists s: stage_t do s <= 4 & stage[s].valid & stage[s].row = row end;
end;

procedure free_entry(i: index_t);
begin
  undefine entry[i];
  entry[i].valid := false;
  for j: index_t do
    older[i][j] := false;
    older[j][i] := false;
  end;
end;

procedure free_stage(s: stage_t);
begin
  undefine stage[s];
  stage[s].valid := false;
end;

-- apply an accepted operation to the reference and return what its
-- read-modify-write must see
procedure accept(input: input_t; row: row_t; var expect: word_t);
begin
  undefine expect;
  expect.status := ref[row].status;
  if ref[row].status = 2 then
    ref[row].packet := 0;
    ref[row].bytes := 0;
  end;
  ref[row].status := 0;

  switch input
  case IN_UPDATE:
    ref[row].packet := (ref[row].packet + 1) % PACKET_MOD;
    ref[row].bytes := (ref[row].bytes + 1) % BYTE_MOD;
  case IN_READ:
    expect.packet := ref[row].packet;
    expect.bytes := ref[row].bytes;
    outstanding := outstanding + 1;
  case IN_READCLEAR:
    expect.packet := ref[row].packet;
    expect.bytes := ref[row].bytes;
    outstanding := outstanding + 1;
    ref[row].packet := 0;
    ref[row].bytes := 0;
  case IN_WRITEBYTE:
    ref[row].bytes := WRITTEN;
  case IN_INJECT1:
    ref[row].status := 1;
  case IN_INJECT2:
    ref[row].status := 2;
  end;
end;

procedure cycle(input: input_t; in_row: row_t; rec_ready: boolean);
var
  take: boolean;
  merge: boolean;
  alloc: boolean;
  target: index_t;
  free_found: boolean;
  free_index: index_t;
  fill: count_t;
  reserve: 0..RESERVE + 6;
  reply_busy: boolean;
  eligible: array [index_t] of boolean;
  select_valid: boolean;
  select: index_t;
  push: boolean;
  push_reply: boolean;
  result: word_t;
  value: word_t;
  carry: boolean;
  hit_valid: boolean;
  hit: index_t;
  expect: word_t;
  next_port: port_t;
  start_zeroing: boolean;
  pop: boolean;
  k: kind_t;
  picked: boolean;
begin
  take := input != IDLE;
  picked := pick_valid;

  -- merge or allocate for the operation taken last cycle
  merge := false;
  alloc := false;
  free_found := false;
  undefine target;
  undefine free_index;
  if m_valid & m_input != IN_CLEAR then
    if m_hit_valid then
      target := m_hit;
      assert entry[target].valid & entry[target].tail &
             entry[target].row = m_row "merge target is not the youngest entry of its row";
      if m_input = IN_UPDATE & entry[target].kind = UPDATE &
         entry[target].packet < PACKET_MOD / 2 & entry[target].bytes < BYTE_MOD / 2 &
         !(pick_valid & pick = target) then
        merge := true;
      end;
    else
      for j: index_t do
        assert !(entry[j].valid & entry[j].row = m_row) "early compare missed an entry of the row";
      end;
    end;
    alloc := !merge;
    if alloc then
      for j: index_t do
        if !free_found & !entry[j].valid then
          free_found := true;
          free_index := j;
        end;
      end;
      assert free_found "coalescing buffer overflow";
    end;
  end;

  -- pick in progress
  if pick_valid then
    assert entry[pick].valid "picked entry is not valid";
    assert !entry[pick].waiting "picked entry has an older entry of its row";
    assert !exists s: stage_t do stage[s].valid & stage[s].row = entry[pick].row end
           "row picked again before its write-back";
    assert !stage6.valid "read collides with a write-back on the port";
  end;

  -- scheduler, one cycle ahead
  fill := 0;
  for j: index_t do
    if entry[j].valid then fill := fill + 1; end;
  end;
  reserve := queue_fill + (pick_valid ? 1 : 0);
  for s: stage_t do
    if stage[s].valid then reserve := reserve + 1; end;
  end;
  reply_busy := reply_valid | (pick_valid & is_read(entry[pick].kind)) |
                exists s: stage_t do stage[s].valid & is_read(stage[s].kind) end;
  for i: index_t do
    eligible[i] := entry[i].valid & !(pick_valid & pick = i) & !entry[i].waiting &
                   !held(entry[i].row) & (!is_read(entry[i].kind) | !reply_busy);
  end;
  select_valid := false;
  undefine select;
  if !stage[5].valid & reserve + 1 <= RESERVE & !zeroing then
    for i: index_t do
      if eligible[i] & forall j: index_t do !(eligible[j] & older[i][j]) end then
        assert !select_valid "age order is not total";
        select_valid := true;
        select := i;
      end;
    end;
  end;

  -- add stage, record and reply
  push := false;
  push_reply := false;
  undefine result;
  if stage[5].valid then
    value := stage[5].read;
    assert value.status = stage[5].expect.status "access saw the wrong ECC status";
    if value.status = 2 then
      value.packet := 0;
      value.bytes := 0;
    end;
    value.status := 0;
    result := value;
    k := stage[5].kind;
    switch k
    case UPDATE:
      carry := value.packet + stage[5].packet >= PACKET_MOD |
               value.bytes + stage[5].bytes >= BYTE_MOD;
      result.packet := (value.packet + stage[5].packet) % PACKET_MOD;
      result.bytes := (value.bytes + stage[5].bytes) % BYTE_MOD;
      push := carry | stage[5].read.status != 0;
    case READ, READCLEAR:
      assert value.packet = stage[5].expect.packet &
             value.bytes = stage[5].expect.bytes "read reply differs from the reference";
      push := true;
      push_reply := true;
      if k = READCLEAR then
        result.packet := 0;
        result.bytes := 0;
      end;
    case WRITEBYTE:
      result.bytes := stage[5].bytes;
      push := stage[5].read.status != 0;
    case INJECT:
      result.status := stage[5].bytes;
      push := stage[5].read.status != 0;
    end;
    if push then
      assert queue_fill < RESERVE "record queue overflow";
      assert stage[5].seq > last_seq[stage[5].row] "records of a row out of order";
      last_seq[stage[5].row] := stage[5].seq;
    end;
    if push_reply then
      assert !reply_valid "reply register overwritten";
    end;
  end;

  -- early compare of the operation at the port head
  hit_valid := false;
  undefine hit;
  if take & input != IN_CLEAR then
    for j: index_t do
      if entry[j].valid & entry[j].tail & entry[j].row = in_row &
         !(pick_valid & pick = j) then
        hit_valid := true;
        hit := j;
      end;
    end;
    if alloc & m_row = in_row then
      hit_valid := true;
      hit := free_index;
    end;
  end;

  -- SRAM port
  undefine next_port;
  next_port.active := false;
  if pick_valid then
    next_port.active := true;
    next_port.write := false;
    next_port.row := entry[pick].row;
  end;
  if stage6.valid then
    assert !next_port.active "write-back collides on the port";
    next_port.active := true;
    next_port.write := true;
    next_port.row := stage6.row;
    next_port.word := stage6.word;
  end;
  if zeroing then
    assert !next_port.active "zeroing collides on the port";
    next_port.active := true;
    next_port.write := true;
    next_port.row := zero_row;
    next_port.word.packet := 0;
    next_port.word.bytes := 0;
    next_port.word.status := 0;
  end;

  -- clock edge from here on

  -- SRAM access and pipeline advance
  stage6.valid := stage[5].valid;
  if stage[5].valid then
    stage6.row := stage[5].row;
    stage6.word := result;
  else
    undefine stage6;
    stage6.valid := false;
  end;
  for s := 5 to 3 by -1 do
    stage[s] := stage[s - 1];
  end;
  stage[2] := stage[1];
  if port.active & !port.write then
    assert stage[1].valid & stage[1].row = port.row "SRAM read out of step";
    stage[2].read := sram[port.row];
  end;
  if port.active & port.write then
    sram[port.row] := port.word;
  end;
  if pick_valid then
    stage[1].valid := true;
    stage[1].row := entry[pick].row;
    stage[1].kind := entry[pick].kind;
    undefine stage[1].packet;
    undefine stage[1].bytes;
    if entry[pick].kind = UPDATE then
      stage[1].packet := entry[pick].packet;
    end;
    if !is_read(entry[pick].kind) then
      stage[1].bytes := entry[pick].bytes;
    end;
    stage[1].seq := entry[pick].seq;
    stage[1].expect := entry[pick].expect;
    undefine stage[1].read;
  else
    free_stage(1);
  end;
  port := next_port;

  -- records
  pop := queue_fill > 0 & rec_ready;
  if pop then
    if queue_reply[0] then
      reply_valid := false;
      outstanding := outstanding - 1;
    end;
    for q: slot_t do
      if q + 1 < queue_fill then
        queue_reply[q] := queue_reply[q + 1];
      end;
    end;
    undefine queue_reply[queue_fill - 1];
    queue_fill := queue_fill - 1;
  end;
  if push then
    queue_reply[queue_fill] := push_reply;
    queue_fill := queue_fill + 1;
    if push_reply then
      reply_valid := true;
    end;
  end;

  -- buffer
  if merge then
    entry[target].packet := entry[target].packet + 1;
    entry[target].bytes := entry[target].bytes + 1;
  end;
  if pick_valid then
    for j: index_t do
      if entry[j].valid & entry[j].waiting & entry[j].pred = pick then
        entry[j].waiting := false;
        undefine entry[j].pred;
      end;
    end;
  end;
  if alloc then
    for j: index_t do
      older[free_index][j] := entry[j].valid & !(pick_valid & pick = j);
      older[j][free_index] := false;
    end;
    undefine entry[free_index];
    entry[free_index].valid := true;
    entry[free_index].row := m_row;
    entry[free_index].tail := true;
    entry[free_index].seq := m_seq;
    entry[free_index].expect := m_expect;
    entry[free_index].waiting := m_hit_valid & !(pick_valid & pick = m_hit);
    if entry[free_index].waiting then
      entry[free_index].pred := m_hit;
    end;
    if m_hit_valid then
      entry[m_hit].tail := false;
    end;
    switch m_input
    case IN_UPDATE:
      entry[free_index].kind := UPDATE;
      entry[free_index].packet := 1;
      entry[free_index].bytes := 1;
    case IN_READ:
      entry[free_index].kind := READ;
    case IN_READCLEAR:
      entry[free_index].kind := READCLEAR;
    case IN_WRITEBYTE:
      entry[free_index].kind := WRITEBYTE;
      entry[free_index].bytes := WRITTEN;
    case IN_INJECT1:
      entry[free_index].kind := INJECT;
      entry[free_index].bytes := 1;
    case IN_INJECT2:
      entry[free_index].kind := INJECT;
      entry[free_index].bytes := 2;
    end;
  end;
  if pick_valid then
    free_entry(pick);
  end;
  pick_valid := select_valid;
  if select_valid then
    pick := select;
  else
    undefine pick;
  end;

  -- clear and zeroing
  start_zeroing := clear_pending & !m_valid & buffer_empty() & pipeline_empty() &
                   queue_fill = 0;
  if m_valid & m_input = IN_CLEAR then
    clear_pending := true;
  end;
  if zeroing then
    if zero_row = ROWS - 1 then
      zeroing := false;
      undefine zero_row;
    else
      zero_row := zero_row + 1;
    end;
  end;
  if start_zeroing then
    clear_pending := false;
    zeroing := true;
    zero_row := 0;
  end;

  -- merge stage load
  m_valid := take;
  if take then
    taken := taken + 1;
    m_input := input;
    m_seq := taken;
    m_hit_valid := hit_valid;
    if hit_valid then
      m_hit := hit;
    else
      undefine m_hit;
    end;
    if input = IN_CLEAR then
      undefine m_row;
      undefine m_expect;
      for r: row_t do
        ref[r].packet := 0;
        ref[r].bytes := 0;
        ref[r].status := 0;
      end;
    else
      m_row := in_row;
      accept(input, in_row, expect);
      m_expect := expect;
    end;
  else
    undefine m_input;
    undefine m_row;
    undefine m_seq;
    undefine m_hit;
    undefine m_expect;
    m_hit_valid := false;
  end;

  -- registered ready
  fill := fill + (alloc ? 1 : 0) - (picked ? 1 : 0);
  in_ready := !zeroing & !clear_pending & !(take & input = IN_CLEAR) &
              fill + (take ? 1 : 0) + 1 <= DEPTH;
end;

startstate "reset"
begin
  undefine m_input;
  undefine m_row;
  undefine m_hit;
  undefine m_seq;
  undefine m_expect;
  m_valid := false;
  m_hit_valid := false;
  for i: index_t do
    free_entry(i);
  end;
  undefine pick;
  pick_valid := false;
  for s: stage_t do
    free_stage(s);
  end;
  undefine stage6;
  stage6.valid := false;
  undefine port;
  port.active := false;
  for r: row_t do
    sram[r].packet := 1;
    sram[r].bytes := 2;
    sram[r].status := 2;
    ref[r].packet := 0;
    ref[r].bytes := 0;
    ref[r].status := 0;
    last_seq[r] := 0;
  end;
  queue_fill := 0;
  undefine queue_reply;
  reply_valid := false;
  in_ready := false;
  clear_pending := false;
  zeroing := true;
  zero_row := 0;
  taken := 0;
  outstanding := 0;
end;

-- one firing is one clock cycle, with the port head and rec_ready chosen freely
ruleset input: input_t; row: row_t; rec_ready: boolean do
  rule "clock"
    (input = IDLE | (in_ready & taken < OPS)) &
    ((input = IDLE | input = IN_CLEAR) -> row = 0) &
    (queue_fill > 0 | rec_ready)
  ==>
  begin
    cycle(input, row, rec_ready);
  end;
end;

invariant "counters equal the reference when idle"
  idle() -> (outstanding = 0 & forall r: row_t do sram[r] = ref[r] end);

liveness "drains"
  idle() & in_ready;

cover "buffer full"
  forall i: index_t do entry[i].valid end;

cover "ready low with no clear"
  !in_ready & !zeroing & !clear_pending & !m_valid;

cover "two updates merged"
  exists i: index_t do entry[i].valid & entry[i].kind = UPDATE & entry[i].packet = 2 end;

cover "update behind a read of its row"
  exists i: index_t do entry[i].valid & entry[i].kind = UPDATE & entry[i].waiting &
    is_read(entry[entry[i].pred].kind) end;

cover "read behind an update of its row"
  exists i: index_t do entry[i].valid & is_read(entry[i].kind) & entry[i].waiting end;

cover "read entry held back by the reply register"
  reply_valid & exists i: index_t do entry[i].valid & is_read(entry[i].kind) &
    !entry[i].waiting & !held(entry[i].row) end;

cover "record queue full"
  queue_fill = RESERVE;

cover "wrap or error record waiting"
  queue_fill > 0 & !queue_reply[0];

cover "write-back slot blocks a ready entry"
  stage[5].valid & exists i: index_t do entry[i].valid & !entry[i].waiting &
    !held(entry[i].row) end;

cover "held entry"
  exists i: index_t do entry[i].valid & !entry[i].waiting & held(entry[i].row) end;

cover "clear waits for older operations"
  clear_pending & !buffer_empty();

cover "uncorrectable word read"
  exists s: stage_t do stage[s].valid & s >= 2 & stage[s].read.status = 2 end;

cover "two picks in flight"
  pick_valid & stage[1].valid;
