-- two banks, a pool of two blocks of two words with word k in bank k, and two
-- reassembly contexts of one block each
const
  BANKS: 2;
  BLOCKS: 2;
  CONTEXTS: 2;
  WORDS: 2;
  QUEUE_DEPTH: 2;
  ORDER_DEPTH: 4;
  FORWARD_SPACING: 4;

type
  Bank: 0..BANKS - 1;
  Block: 0..BLOCKS - 1;
  Context: 0..CONTEXTS - 1;
  Word: 0..WORDS - 1;
  WordCount: 0..WORDS;
  QueueSlot: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  OrderSlot: 0..ORDER_DEPTH - 1;
  OrderCount: 0..ORDER_DEPTH;
  -- a datagram is known by its context, and 0 stands for no owner
  Tag: 0..CONTEXTS - 1;
  Stored: 0..CONTEXTS;

  -- stale marks a write whose block was freed and taken again after it was
  -- requested
  Request: record
    block: Block;
    tag: Tag;
    stale: boolean;
  end;

  Outstanding: record
    bank: Bank;
    block: Block;
    tag: Tag;
  end;

  Slice: record
    write_request_valid: boolean;
    write_request: Request;
    write_queue: array [QueueSlot] of Request;
    write_count: QueueCount;
    write_ready: boolean;
    read_request_valid: boolean;
    read_request: Request;
    read_queue: array [QueueSlot] of Request;
    read_count: QueueCount;
    read_ready: boolean;
    read_register_valid: boolean;
    read_register: Request;
    reverse_valid: boolean;
    insert_valid: boolean;
    table_valid: boolean;
  end;

  ContextState: enum { FREE, RECEIVING, COMPLETE, READING, DRAINING };

  Reassembly: record
    state: ContextState;
    block: Block;
    written: array [Word] of boolean;
    next_read: WordCount;
    outstanding: WordCount;
  end;

var
  slice: array [Bank] of Slice;
  forward_gap: 0..FORWARD_SPACING - 1;
  forward_slice: boolean;
  reverse_busy: boolean;
  insert_busy: boolean;
  table_busy: boolean;

  -- return order of fragment reads, kept at the spine
  order: array [OrderSlot] of Outstanding;
  order_count: OrderCount;

  context: array [Context] of Reassembly;
  block_free: array [Block] of boolean;
  reading: boolean;

  -- owner of each block, 0 when free, and whether that owner has written
  -- the word in each bank. A read that follows its owner's write, with no
  -- stale write landing after it, returns the datagram's own data.
  owner: array [Block] of Stored;
  owner_written: array [Block] of array [Bank] of boolean;

function tag_of(c: Context): Tag;
begin
  return c;
end;

procedure free_context(c: Context);
begin
  block_free[context[c].block] := true;
  owner[context[c].block] := 0;
  for b: Bank do
    owner_written[context[c].block][b] := false;
  endfor;
  context[c].state := FREE;
  undefine context[c].block;
  undefine context[c].written;
  undefine context[c].next_read;
  undefine context[c].outstanding;
end;

procedure mark_stale(k: Block);
begin
  for b: Bank do
    if slice[b].write_request_valid & slice[b].write_request.block = k then
      slice[b].write_request.stale := true;
    endif;
    if slice[b].read_request_valid & slice[b].read_request.block = k then
      slice[b].read_request.stale := true;
    endif;
    for j: QueueSlot do
      if j < slice[b].write_count & slice[b].write_queue[j].block = k then
        slice[b].write_queue[j].stale := true;
      endif;
      if j < slice[b].read_count & slice[b].read_queue[j].block = k then
        slice[b].read_queue[j].stale := true;
      endif;
    endfor;
  endfor;
end;

-- kind 0 and 1 write that word, 2 reads the next word, 3 takes a block and
-- 4 discards or drops the datagram
function event_allowed(c: Context; kind: 0..WORDS + 2): boolean;
begin
  switch kind
  case 0, 1:
    return context[c].state = RECEIVING & !context[c].written[kind] &
           slice[kind].write_ready;
  case 2:
    return context[c].state = READING & slice[context[c].next_read].read_ready;
  case 3:
    return context[c].state = FREE &
           exists k: Block do block_free[k] endexists;
  else
    return context[c].state = RECEIVING | context[c].state = READING;
  endswitch;
end;

startstate
begin
  for b: Bank do
    slice[b].write_request_valid := false;
    undefine slice[b].write_request;
    undefine slice[b].write_queue;
    slice[b].write_count := 0;
    slice[b].write_ready := true;
    slice[b].read_request_valid := false;
    undefine slice[b].read_request;
    undefine slice[b].read_queue;
    slice[b].read_count := 0;
    slice[b].read_ready := true;
    slice[b].read_register_valid := false;
    undefine slice[b].read_register;
    slice[b].reverse_valid := false;
    slice[b].insert_valid := false;
    slice[b].table_valid := false;
  endfor;
  forward_gap := 0;
  forward_slice := false;
  reverse_busy := false;
  insert_busy := false;
  table_busy := false;
  undefine order;
  order_count := 0;
  for c: Context do
    context[c].state := FREE;
    undefine context[c].block;
    undefine context[c].written;
    undefine context[c].next_read;
    undefine context[c].outstanding;
  endfor;
  for k: Block do
    block_free[k] := true;
    owner[k] := 0;
    for b: Bank do
      owner_written[k][b] := false;
    endfor;
  endfor;
  reading := false;
end;

-- one core cycle with at most one new lookup message (forward to all
-- banks, or reverse, insert or table read to bank 0) and one reassembly
-- event (a word write, the next read-out word, taking a block, or a discard
-- or drop)
ruleset lookup: 0..4; event: 0..CONTEXTS * (WORDS + 3) do
rule "cycle"
  (lookup != 1 | forward_gap = 0) &
  (lookup != 2 | !reverse_busy) &
  (lookup != 3 | !insert_busy) &
  (lookup != 4 | !table_busy) &
  (event = 0 | event_allowed((event - 1) / (WORDS + 3),
                             (event - 1) % (WORDS + 3)))
==>
var
  forward_read: boolean;
  reverse_read: array [Bank] of boolean;
  insert_write: array [Bank] of boolean;
  write_served: array [Bank] of boolean;
  read_served: array [Bank] of boolean;
  table_served: array [Bank] of boolean;
  taken: boolean;
  taken_bank: Bank;
  head: Outstanding;
  request: Request;
  c: Context;
  event_context: Context;
  k: Word;
  all_written: boolean;
  new_forward: boolean;
  new_reverse: 0..BANKS;
  new_insert: 0..BANKS;
  new_table: 0..BANKS;
  new_write: 0..WORDS;
  new_read: boolean;
  new_action: 0..2;
begin
  new_forward := lookup = 1;
  new_reverse := 0;
  new_insert := 0;
  new_table := 0;
  if lookup = 2 then
    new_reverse := 1;
  elsif lookup = 3 then
    new_insert := 1;
  elsif lookup = 4 then
    new_table := 1;
  endif;
  new_write := 0;
  new_read := false;
  new_action := 0;
  c := 0;
  if event != 0 then
    c := (event - 1) / (WORDS + 3);
    switch (event - 1) % (WORDS + 3)
    case 0, 1:
      new_write := (event - 1) % (WORDS + 3) + 1;
    case 2:
      new_read := true;
    case 3:
      new_action := 1;
    case 4:
      new_action := 2;
    endswitch;
  endif;
  event_context := c;

  -- spine takes read data in request order
  taken := false;
  if order_count > 0 then
    head := order[0];
    if slice[head.bank].read_register_valid then
      taken := true;
      taken_bank := head.bank;
      assert slice[head.bank].read_register.block = head.block &
             slice[head.bank].read_register.tag = head.tag
             "fragment read data out of request order";
      for i: OrderSlot do
        if i + 1 < order_count then
          order[i] := order[i + 1];
        endif;
      endfor;
      undefine order[order_count - 1];
      order_count := order_count - 1;
      c := head.tag;
      assert context[c].state = READING | context[c].state = DRAINING
             "read data for a context that is not reading";
      context[c].outstanding := context[c].outstanding - 1;
      if context[c].outstanding = 0 & context[c].state = DRAINING then
        free_context(c);
      endif;
    endif;
  endif;

  -- port arbitration in each bank
  forward_read := forward_slice;
  for i: Bank do
    reverse_read[i] := slice[i].reverse_valid & !forward_read;
    insert_write[i] := slice[i].insert_valid & !forward_read & !reverse_read[i];
    write_served[i] := slice[i].write_count > 0 & !forward_read &
                       !reverse_read[i] & !insert_write[i];
    read_served[i] := slice[i].read_count > 0 & slice[i].write_count = 0 &
                      !forward_read & !reverse_read[i] & !insert_write[i] &
                      (!slice[i].read_register_valid |
                       (taken & taken_bank = i));
    table_served[i] := slice[i].table_valid & !forward_read &
                       !reverse_read[i] & !insert_write[i] &
                       !write_served[i] & !read_served[i];
  endfor;

  -- bank accesses
  for i: Bank do
    if taken & taken_bank = i then
      slice[i].read_register_valid := false;
      undefine slice[i].read_register;
    endif;
    if reverse_read[i] then
      slice[i].reverse_valid := false;
      reverse_busy := false;
    endif;
    if insert_write[i] then
      slice[i].insert_valid := false;
      insert_busy := false;
    endif;
    if table_served[i] then
      slice[i].table_valid := false;
      table_busy := false;
    endif;

    if write_served[i] then
      request := slice[i].write_queue[0];
      if request.stale | owner[request.block] != request.tag + 1 then
        assert !owner_written[request.block][i]
               "write of a freed block lands after its next owner's write";
      else
        owner_written[request.block][i] := true;
      endif;
      for j: QueueSlot do
        if j + 1 < slice[i].write_count then
          slice[i].write_queue[j] := slice[i].write_queue[j + 1];
        endif;
      endfor;
      undefine slice[i].write_queue[slice[i].write_count - 1];
      slice[i].write_count := slice[i].write_count - 1;
    endif;

    if read_served[i] then
      request := slice[i].read_queue[0];
      assert owner[request.block] = request.tag + 1 & !request.stale
             "fragment read of a block that another datagram owns";
      assert owner_written[request.block][i]
             "fragment read before its datagram's write of the word";
      assert !slice[i].read_register_valid "read data overwrites unread data";
      slice[i].read_register_valid := true;
      slice[i].read_register := request;
      for j: QueueSlot do
        if j + 1 < slice[i].read_count then
          slice[i].read_queue[j] := slice[i].read_queue[j + 1];
        endif;
      endfor;
      undefine slice[i].read_queue[slice[i].read_count - 1];
      slice[i].read_count := slice[i].read_count - 1;
    endif;
  endfor;

  -- request registers into the queues
  for i: Bank do
    if slice[i].write_request_valid then
      assert slice[i].write_count < QUEUE_DEPTH "fragment write queue overflow";
      slice[i].write_queue[slice[i].write_count] := slice[i].write_request;
      slice[i].write_count := slice[i].write_count + 1;
      slice[i].write_request_valid := false;
      undefine slice[i].write_request;
    endif;
    if slice[i].read_request_valid then
      assert slice[i].read_count < QUEUE_DEPTH "fragment read queue overflow";
      slice[i].read_queue[slice[i].read_count] := slice[i].read_request;
      slice[i].read_count := slice[i].read_count + 1;
      slice[i].read_request_valid := false;
      undefine slice[i].read_request;
    endif;
  endfor;

  -- lookup messages
  forward_slice := new_forward;
  if new_forward then
    forward_gap := FORWARD_SPACING - 1;
  elsif forward_gap > 0 then
    forward_gap := forward_gap - 1;
  endif;
  if new_reverse != 0 then
    assert !slice[new_reverse - 1].reverse_valid "reverse lookup into a busy slice";
    slice[new_reverse - 1].reverse_valid := true;
    reverse_busy := true;
  endif;
  if new_insert != 0 then
    assert !slice[new_insert - 1].insert_valid "insert into a busy slice";
    slice[new_insert - 1].insert_valid := true;
    insert_busy := true;
  endif;
  if new_table != 0 then
    assert !slice[new_table - 1].table_valid "table read into a busy slice";
    slice[new_table - 1].table_valid := true;
    table_busy := true;
  endif;

  -- fragment word write
  c := event_context;
  if new_write != 0 then
    k := new_write - 1;
    assert !slice[k].write_request_valid "fragment write into a busy register";
    slice[k].write_request_valid := true;
    slice[k].write_request.block := context[c].block;
    slice[k].write_request.tag := tag_of(c);
    slice[k].write_request.stale := false;
    context[c].written[k] := true;
    all_written := true;
    for j: Word do
      if !context[c].written[j] then
        all_written := false;
      endif;
    endfor;
    if all_written then
      context[c].state := COMPLETE;
    endif;
  endif;

  -- fragment word read, in word order
  if new_read then
    k := context[c].next_read;
    assert !slice[k].read_request_valid "fragment read into a busy register";
    assert order_count < ORDER_DEPTH "read order queue overflow";
    slice[k].read_request_valid := true;
    slice[k].read_request.block := context[c].block;
    slice[k].read_request.tag := tag_of(c);
    slice[k].read_request.stale := false;
    order[order_count].bank := k;
    order[order_count].block := context[c].block;
    order[order_count].tag := tag_of(c);
    order_count := order_count + 1;
    context[c].outstanding := context[c].outstanding + 1;
    if k = WORDS - 1 then
      context[c].state := DRAINING;
      undefine context[c].next_read;
      reading := false;
    else
      context[c].next_read := k + 1;
    endif;
  endif;

  -- context actions
  if new_action = 1 then
    context[c].state := RECEIVING;
    context[c].next_read := 0;
    context[c].outstanding := 0;
    for j: Word do
      context[c].written[j] := false;
    endfor;
    undefine context[c].block;
    for i: Block do
      if block_free[i] & isundefined(context[c].block) then
        context[c].block := i;
        block_free[i] := false;
        owner[i] := tag_of(c) + 1;
        mark_stale(i);
      endif;
    endfor;
  elsif new_action = 2 then
    if context[c].state = RECEIVING then
      free_context(c);
    elsif context[c].state = READING then
      context[c].state := DRAINING;
      undefine context[c].next_read;
      reading := false;
      if context[c].outstanding = 0 then
        free_context(c);
      endif;
    endif;
  endif;

  -- the next complete datagram starts its read-out once the previous one
  -- has requested all its words
  if !reading then
    for i: Context do
      if !reading & context[i].state = COMPLETE then
        context[i].state := READING;
        reading := true;
      endif;
    endfor;
  endif;

  -- registered ready bits count the word in the request register
  for i: Bank do
    slice[i].write_ready := slice[i].write_count +
      (slice[i].write_request_valid ? 1 : 0) < QUEUE_DEPTH;
    slice[i].read_ready := slice[i].read_count +
      (slice[i].read_request_valid ? 1 : 0) < QUEUE_DEPTH;
  endfor;
end;
endruleset;

invariant "a block has one owner"
  forall k: Block do
    (block_free[k] -> owner[k] = 0) &
    (!block_free[k] -> owner[k] != 0)
  endforall;

liveness "fragment writes drain"
  forall i: Bank do slice[i].write_count = 0 endforall;

liveness "fragment reads return"
  order_count = 0;

liveness "every context is freed"
  forall c: Context do context[c].state = FREE endforall;

liveness "lookup messages are served"
  !reverse_busy & !insert_busy & !table_busy;

cover "write queue full"
  exists i: Bank do slice[i].write_count = QUEUE_DEPTH endexists;

cover "read waits behind a write"
  exists i: Bank do slice[i].read_count > 0 & slice[i].write_count > 0 endexists;

cover "read data held out of order"
  order_count > 0 & slice[1 - order[0].bank].read_register_valid &
  !slice[order[0].bank].read_register_valid;

cover "stale write queued for a reused block"
  exists i: Bank do
    slice[i].write_count > 0 &
    owner[slice[i].write_queue[0].block] != slice[i].write_queue[0].tag + 1
  endexists;

cover "read queue full"
  exists i: Bank do slice[i].read_count = QUEUE_DEPTH endexists;
