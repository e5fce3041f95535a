-- one set of two ways, way w in bank w, and three flows so that a full set
-- must evict
const
  WAYS: 2;
  FLOWS: 3;
  PENDING_DEPTH: 2;
  FORWARD_SPACING: 4;
  REVERSE_SPACING: 2;
  REVERSE_SLOTS: 2;
  REVERSE_LATENCY_MIN: 4;
  REVERSE_LATENCY_MAX: 8;

type
  Way: 0..WAYS - 1;
  Flow: 0..FLOWS - 1;
  -- 0 is an invalid entry, f + 1 holds flow f
  Entry: 0..FLOWS;
  PendingCount: 0..PENDING_DEPTH;
  PendingSlot: 0..PENDING_DEPTH - 1;
  EntrySet: array [Entry] of boolean;

  Pending: record
    way: Way;
    entry: Entry;
  end;

  Capture: record
    valid: boolean;
    entry: Entry;
  end;

  ReverseStage: enum { REVERSE_SLICE, REVERSE_DATA, REVERSE_SPINE };
  ReverseSlot: 0..REVERSE_SLOTS - 1;

  Reverse: record
    stage: ReverseStage;
    index: Way;
    capture: Capture;
    data: Entry;
    age: 0..REVERSE_LATENCY_MAX;
    expect: Entry;
  end;
  TableStage: enum { TABLE_IDLE, TABLE_SLICE, TABLE_DATA };

var
  bank: array [Way] of Entry;
  victim: Way;

  -- forward lookup: slice register, then compare
  forward_gap: 0..FORWARD_SPACING - 1;
  forward_slice_valid: boolean;
  forward_slice_flow: Flow;
  forward_compare_valid: boolean;
  forward_compare_flow: Flow;
  forward_data: array [Way] of Entry;

  -- pending inserts, oldest first
  pending: array [PendingSlot] of Pending;
  pending_count: PendingCount;
  head_sent: boolean;
  insert_slot_valid: boolean;
  insert_slot: Pending;
  insert_done: boolean;

  -- reverse lookups in request order, rev_ready low in the cycle after one
  -- is taken
  reverse_gap: 0..REVERSE_SPACING - 1;
  reverse: array [ReverseSlot] of Reverse;
  reverse_count: 0..REVERSE_SLOTS;

  -- table read
  table_stage: TableStage;
  table_index: Way;
  table_capture: Capture;
  table_data: Entry;
  table_seen: EntrySet;

  -- reference table, updated when a miss is registered
  reference: array [Way] of Entry;
  reference_victim: Way;

function newest_pending(way: Way): Capture;
var
  result: Capture;
begin
  result.valid := false;
  result.entry := 0;
  for i: PendingSlot do
    if i < pending_count & pending[i].way = way then
      result.valid := true;
      result.entry := pending[i].entry;
    endif;
  endfor;
  return result;
end;

function overlay(way: Way; data: Entry): Entry;
var
  capture: Capture;
begin
  capture := newest_pending(way);
  if capture.valid then
    return capture.entry;
  endif;
  return data;
end;

procedure clear_table_read();
begin
  table_stage := TABLE_IDLE;
  undefine table_index;
  undefine table_capture;
  undefine table_data;
  undefine table_seen;
end;


startstate
begin
  for w: Way do
    bank[w] := 0;
    reference[w] := 0;
    undefine forward_data[w];
  endfor;
  victim := 0;
  reference_victim := 0;

  forward_gap := 0;
  forward_slice_valid := false;
  undefine forward_slice_flow;
  forward_compare_valid := false;
  undefine forward_compare_flow;

  for i: PendingSlot do
    undefine pending[i];
  endfor;
  pending_count := 0;
  head_sent := false;
  insert_slot_valid := false;
  undefine insert_slot;
  insert_done := false;

  reverse_gap := 0;
  undefine reverse;
  reverse_count := 0;
  clear_table_read();
end;

-- one core cycle; new_forward, new_reverse and new_table are 0 for no
-- request, otherwise flow or index plus one, and fragment_busy holds the
-- table read's port for fragment traffic
ruleset new_forward: 0..FLOWS; new_reverse: 0..WAYS; new_table: 0..WAYS;
        fragment_busy: boolean do
rule "cycle"
  (new_forward = 0 | forward_gap = 0) &
  (new_reverse = 0 | reverse_gap = 0) &
  (new_table = 0 | table_stage = TABLE_IDLE) &
  (!fragment_busy | table_stage = TABLE_SLICE)
==>
var
  forward_read: boolean;
  reverse_read: boolean;
  reverse_bank: Way;
  reader: ReverseSlot;
  reader_found: boolean;
  retire: boolean;
  insert_write: boolean;
  table_served: boolean;
  view: array [Way] of Entry;
  hit: boolean;
  hit_way: Way;
  insert_way: Way;
  found_invalid: boolean;
  reference_hit: boolean;
  reference_way: Way;
  push: boolean;
  pushed: Pending;
  result: Entry;
  reference_start: array [Way] of Entry;
begin
  reference_start := reference;

  -- port arbitration
  forward_read := forward_slice_valid;
  reader_found := false;
  for i: ReverseSlot do
    if !reader_found & i < reverse_count then
      if reverse[i].stage = REVERSE_SLICE then
        reader_found := true;
        reader := i;
        reverse_bank := reverse[i].index;
      endif;
    endif;
  endfor;
  reverse_read := reader_found & !forward_read;
  insert_write := insert_slot_valid & !forward_read &
                  !(reverse_read & reverse_bank = insert_slot.way);
  table_served := table_stage = TABLE_SLICE & !forward_read & !fragment_busy &
                  !(reverse_read & reverse_bank = table_index) &
                  !(insert_write & insert_slot.way = table_index);

  -- forward compare with pending entries in place of bank words
  push := false;
  if forward_compare_valid then
    hit := false;
    found_invalid := false;
    for w: Way do
      view[w] := overlay(w, forward_data[w]);
      if view[w] = forward_compare_flow + 1 then
        hit := true;
        hit_way := w;
      endif;
    endfor;
    if !hit then
      for w: Way do
        if !found_invalid & view[w] = 0 then
          found_invalid := true;
          insert_way := w;
        endif;
      endfor;
      if !found_invalid then
        insert_way := victim;
        victim := (victim + 1) % WAYS;
      endif;
      push := true;
      pushed.way := insert_way;
      pushed.entry := forward_compare_flow + 1;
    endif;

    reference_hit := false;
    for w: Way do
      if reference[w] = forward_compare_flow + 1 then
        reference_hit := true;
        reference_way := w;
      endif;
    endfor;
    assert hit = reference_hit "forward hit differs from the table";
    if hit then
      assert hit_way = reference_way "forward hit in the wrong way";
    else
      found_invalid := false;
      for w: Way do
        if !found_invalid & reference[w] = 0 then
          found_invalid := true;
          reference_way := w;
        endif;
      endfor;
      if !found_invalid then
        reference_way := reference_victim;
        reference_victim := (reference_victim + 1) % WAYS;
      endif;
      assert insert_way = reference_way "insert in the wrong way";
      reference[reference_way] := forward_compare_flow + 1;
    endif;
  endif;

  -- forward pipeline
  forward_compare_valid := forward_slice_valid;
  if forward_slice_valid then
    forward_compare_flow := forward_slice_flow;
    for w: Way do
      forward_data[w] := bank[w];
    endfor;
  else
    undefine forward_compare_flow;
    for w: Way do
      undefine forward_data[w];
    endfor;
  endif;
  forward_slice_valid := new_forward != 0;
  if new_forward != 0 then
    forward_slice_flow := new_forward - 1;
    forward_gap := FORWARD_SPACING - 1;
  else
    undefine forward_slice_flow;
    if forward_gap > 0 then
      forward_gap := forward_gap - 1;
    endif;
  endif;

  -- reverse lookups, read in request order
  retire := reverse_count > 0 & reverse[0].stage = REVERSE_SPINE;
  for i: ReverseSlot do
    if i < reverse_count then
      switch reverse[i].stage
      case REVERSE_DATA:
        reverse[i].stage := REVERSE_SPINE;
      case REVERSE_SLICE:
        if reverse_read & i = reader then
          reverse[i].data := bank[reverse[i].index];
          reverse[i].stage := REVERSE_DATA;
        endif;
      endswitch;
      assert reverse[i].age < REVERSE_LATENCY_MAX "reverse lookup waits too long";
      reverse[i].age := reverse[i].age + 1;
    endif;
  endfor;
  if retire then
    if reverse[0].capture.valid then
      result := reverse[0].capture.entry;
    else
      result := reverse[0].data;
    endif;
    assert result = reverse[0].expect "reverse lookup differs from the table at its request";
    assert reverse[0].age >= REVERSE_LATENCY_MIN &
           reverse[0].age <= REVERSE_LATENCY_MAX "reverse latency out of range";
  endif;
  for i: ReverseSlot do
    if i > 0 & i < reverse_count then
      assert reverse[i].stage != REVERSE_SPINE | reverse[0].stage = REVERSE_SPINE
             "reverse results out of request order";
    endif;
  endfor;
  if retire then
    for i: ReverseSlot do
      if i + 1 < reverse_count then
        reverse[i] := reverse[i + 1];
      endif;
    endfor;
    undefine reverse[reverse_count - 1];
    reverse_count := reverse_count - 1;
  endif;
  if new_reverse != 0 then
    assert reverse_count < REVERSE_SLOTS "reverse lookup queue overflow";
    reverse[reverse_count].stage := REVERSE_SLICE;
    reverse[reverse_count].index := new_reverse - 1;
    reverse[reverse_count].capture := newest_pending(new_reverse - 1);
    reverse[reverse_count].expect := reference_start[new_reverse - 1];
    reverse[reverse_count].age := 1;
    undefine reverse[reverse_count].data;
    reverse_count := reverse_count + 1;
    reverse_gap := REVERSE_SPACING - 1;
  elsif reverse_gap > 0 then
    reverse_gap := reverse_gap - 1;
  endif;

  -- table read
  switch table_stage
  case TABLE_DATA:
    if table_capture.valid then
      result := table_capture.entry;
    else
      result := table_data;
    endif;
    assert table_seen[result] "table read returns an entry the table never held";
    clear_table_read();
  case TABLE_SLICE:
    if table_served then
      table_data := bank[table_index];
      table_stage := TABLE_DATA;
    endif;
  endswitch;

  -- insert write and head retirement
  if insert_write then
    bank[insert_slot.way] := insert_slot.entry;
    insert_slot_valid := false;
    undefine insert_slot;
  endif;
  if insert_done then
    for i: PendingSlot do
      if i + 1 < pending_count then
        pending[i] := pending[i + 1];
      endif;
    endfor;
    undefine pending[pending_count - 1];
    pending_count := pending_count - 1;
    head_sent := false;
  endif;
  insert_done := insert_write;

  -- a new miss is sent to its slice at the earliest in the next cycle
  if !head_sent & pending_count > 0 then
    insert_slot_valid := true;
    insert_slot := pending[0];
    head_sent := true;
  endif;

  if push then
    assert pending_count < PENDING_DEPTH "pending insert queue overflow";
    pending[pending_count] := pushed;
    pending_count := pending_count + 1;
  endif;

  if new_table != 0 then
    table_stage := TABLE_SLICE;
    table_index := new_table - 1;
    table_capture := newest_pending(new_table - 1);
    undefine table_data;
    for e: Entry do
      table_seen[e] := false;
    endfor;
  endif;
  if table_stage != TABLE_IDLE then
    table_seen[reference_start[table_index]] := true;
  endif;
end;
endruleset;

invariant "bank with pending entries equals the table"
  forall w: Way do
    overlay(w, bank[w]) = reference[w]
  endforall;

-- entries are invalidated only by the clear, so two misses in a row never
-- choose the same way
invariant "pending inserts name different ways"
  pending_count = 2 -> pending[0].way != pending[1].way;

invariant "victim pointer follows the table"
  victim = reference_victim;

liveness "pending inserts drain"
  pending_count = 0;

liveness "reverse lookups complete"
  reverse_count = 0;

liveness "table read completes"
  table_stage = TABLE_IDLE;

cover "two inserts pending"
  pending_count = 2;

cover "insert replaces a valid entry"
  pending_count > 0 & bank[pending[0].way] != 0 &
  bank[pending[0].way] != pending[0].entry;

cover "reverse result taken from a pending entry"
  reverse_count > 0 & reverse[0].stage = REVERSE_SPINE &
  reverse[0].capture.valid & reverse[0].data != reverse[0].capture.entry;

cover "two reverse lookups outstanding"
  reverse_count = REVERSE_SLOTS;

cover "table read waits for its port"
  table_stage = TABLE_SLICE & (forward_slice_valid | reverse_count > 0);
