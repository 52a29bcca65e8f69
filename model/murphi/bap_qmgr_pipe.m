const
  NUM_QUEUES: 3;
  NUM_DESC: 7;
  PACKET_LIMIT: NUM_DESC - NUM_QUEUES;
  NUM_TAGS: PACKET_LIMIT + 1;

  -- false lets every scheduler dequeue in the same cycle
  ONE_DEQUEUE_A_CYCLE: true;

type
  queue_t: 0..NUM_QUEUES - 1;
  desc_t: scalarset(NUM_DESC);
  held_t: 0..PACKET_LIMIT;
  tag_t: 0..NUM_TAGS - 1;
  queue_set_t: 0..(1 << NUM_QUEUES) - 1;

  entry_t: record
    written: boolean;
    tag: tag_t;
    next: desc_t;
  end;

  queue_state: record
    head: desc_t;
    tail: desc_t;
    count: held_t;
    head_valid: boolean;
    head_tag: tag_t;
    head_next: desc_t;
    enqueued: tag_t;
    dequeued: tag_t;
  end;

  read_state: record
    valid: boolean;
    queue: queue_t;
    address: desc_t;
    entry: entry_t;
  end;

var
  queues: array [queue_t] of queue_state;
  ram: array [desc_t] of entry_t;
  read_out: read_state;
  free: array [desc_t] of boolean;
  free_count: 0..NUM_DESC;
  in_flight: array [desc_t] of boolean;
  dequeue_with_enqueue: boolean;
  bypass_after_dequeue: boolean;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % NUM_TAGS;
end;

function dequeued_now(q: queue_t; leaving: queue_set_t): boolean;
begin
  return (leaving >> q) % 2 = 1;
end;

startstate
var taken: 0..NUM_QUEUES;
begin
  for d: desc_t do
    undefine ram[d];
    ram[d].written := false;
    free[d] := true;
    in_flight[d] := false;
  end;
  taken := 0;
  for d: desc_t do
    if taken < NUM_QUEUES then
      undefine queues[taken];
      queues[taken].head := d;
      queues[taken].tail := d;
      queues[taken].count := 0;
      queues[taken].head_valid := false;
      queues[taken].enqueued := 0;
      queues[taken].dequeued := 0;
      free[d] := false;
      taken := taken + 1;
    end;
  end;
  free_count := NUM_DESC - NUM_QUEUES;
  undefine read_out;
  read_out.valid := false;
  dequeue_with_enqueue := false;
  bypass_after_dequeue := false;
end;

-- one call is one core cycle, with an admission to queue target that takes spare as the new tail,
-- the queues in leaving dequeued by their schedulers, and a descriptor released by its egress
procedure clock(admit: boolean; target: queue_t; spare: desc_t; leaving: queue_set_t; release: boolean; released: desc_t);
var next: array [queue_t] of queue_state;
    refill: read_state;
    reads: 0..NUM_QUEUES;
    q: queue_t;
    empty_for_enqueue: boolean;
begin
  next := queues;
  undefine refill;
  refill.valid := false;
  reads := 0;
  dequeue_with_enqueue := false;
  bypass_after_dequeue := false;

  -- head refill from the read issued last cycle
  if read_out.valid then
    q := read_out.queue;
    if read_out.address != queues[q].head then
      error "refill data arrives for a descriptor that is not the head";
    end;
    if !read_out.entry.written then
      error "head refilled from a descriptor that was not written";
    end;
    next[q].head_valid := true;
    next[q].head_tag := read_out.entry.tag;
    next[q].head_next := read_out.entry.next;
  end;

  -- dequeue, then read the next head
  for d: queue_t do
    if dequeued_now(d, leaving) then
      if queues[d].head_tag != queues[d].dequeued then
        error "packet leaves its queue out of order";
      end;
      in_flight[queues[d].head] := true;
      next[d].count := queues[d].count - 1;
      next[d].dequeued := next_tag(queues[d].dequeued);
      next[d].head_valid := false;
      undefine next[d].head_tag;
      undefine next[d].head_next;
      if queues[d].count > 1 then
        next[d].head := queues[d].head_next;
        reads := reads + 1;
        refill.valid := true;
        refill.queue := d;
        refill.address := queues[d].head_next;
        refill.entry := ram[queues[d].head_next];
      else
        next[d].head := queues[d].tail;
      end;
    end;
  end;
  if reads > 1 then
    error "two head refills on the descriptor RAM read port in one cycle";
  end;

  -- the egress now holds the dequeued descriptors, so nothing may read their words again
  for d: queue_t do
    if dequeued_now(d, leaving) then
      undefine ram[queues[d].head];
      ram[queues[d].head].written := false;
    end;
  end;

  -- admission and enqueue into the pre-allocated tail
  if admit then
    if !free[spare] then error "admission takes a descriptor that is not free"; end;
    free[spare] := false;
    free_count := free_count - 1;
    empty_for_enqueue := queues[target].count = 0 | (queues[target].count = 1 & dequeued_now(target, leaving));
    ram[queues[target].tail].written := true;
    ram[queues[target].tail].tag := queues[target].enqueued;
    ram[queues[target].tail].next := spare;
    next[target].tail := spare;
    next[target].count := next[target].count + 1;
    next[target].enqueued := next_tag(queues[target].enqueued);
    if empty_for_enqueue then
      next[target].head := queues[target].tail;
      next[target].head_valid := true;
      next[target].head_tag := queues[target].enqueued;
      next[target].head_next := spare;
    end;
    dequeue_with_enqueue := dequeued_now(target, leaving);
    bypass_after_dequeue := dequeued_now(target, leaving) & queues[target].count = 1;
  end;

  -- descriptor freed by its egress
  if release then
    in_flight[released] := false;
    free[released] := true;
    free_count := free_count + 1;
  end;

  queues := next;
  read_out := refill;
end;

function dequeue_allowed(leaving: queue_set_t): boolean;
begin
  return (!ONE_DEQUEUE_A_CYCLE | (exists q: queue_t do leaving = 1 << q end) | leaving = 0)
    & (forall q: queue_t do dequeued_now(q, leaving) -> queues[q].head_valid end);
end;

-- the descriptor arguments that a firing does not use are given the tail of queue 0
ruleset leaving: queue_set_t do
  rule "cycle"
    dequeue_allowed(leaving)
  ==>
  begin
    clock(false, 0, queues[0].tail, leaving, false, queues[0].tail);
  end;

  ruleset target: queue_t; spare: desc_t do
    rule "cycle with admission"
      dequeue_allowed(leaving) & free_count > 0 & free[spare]
    ==>
    begin
      clock(true, target, spare, leaving, false, queues[0].tail);
    end;
  end;

  ruleset released: desc_t do
    rule "cycle with release"
      dequeue_allowed(leaving) & in_flight[released]
    ==>
    begin
      clock(false, 0, queues[0].tail, leaving, true, released);
    end;
  end;

  ruleset target: queue_t; spare: desc_t; released: desc_t do
    rule "cycle with admission and release"
      dequeue_allowed(leaving) & free_count > 0 & free[spare] & in_flight[released]
    ==>
    begin
      clock(true, target, spare, leaving, true, released);
    end;
  end;
end;

-- ownership

function in_queue(q: queue_t; d: desc_t): boolean;
var position: desc_t;
begin
  if queues[q].count = 0 then return false; end;
  position := queues[q].head;
  for step: 1..PACKET_LIMIT do
    if position = d then return true; end;
    if step = queues[q].count then return false; end;
    if step = 1 & queues[q].head_valid then
      position := queues[q].head_next;
    else
      if !ram[position].written then return false; end;
      position := ram[position].next;
    end;
  end;
  return false;
end;

function places(d: desc_t): 0..NUM_QUEUES * 2 + 2;
var n: 0..NUM_QUEUES * 2 + 2;
begin
  n := 0;
  if free[d] then n := n + 1; end;
  if in_flight[d] then n := n + 1; end;
  for q: queue_t do
    if queues[q].tail = d then n := n + 1; end;
    if in_queue(q, d) then n := n + 1; end;
  end;
  return n;
end;

function held(): 0..NUM_DESC;
var n: 0..NUM_DESC;
begin
  n := 0;
  for q: queue_t do n := n + queues[q].count; end;
  for d: desc_t do
    if in_flight[d] then n := n + 1; end;
  end;
  return n;
end;

invariant "every descriptor has exactly one place"
  forall d: desc_t do places(d) = 1 end;

invariant "queue chain ends at the pre-allocated tail"
  forall q: queue_t do
    queues[q].count = 0 | !in_queue(q, queues[q].tail)
  end;

function free_listed(): 0..NUM_DESC;
var n: 0..NUM_DESC;
begin
  n := 0;
  for d: desc_t do
    if free[d] then n := n + 1; end;
  end;
  return n;
end;

invariant "free count matches the free list"
  free_count = free_listed();

invariant "packets held stay within the descriptors less one a queue"
  held() + free_count = PACKET_LIMIT;

invariant "a valid head cache matches the descriptor RAM"
  forall q: queue_t do
    queues[q].head_valid ->
      (ram[queues[q].head].written
        & ram[queues[q].head].tag = queues[q].head_tag
        & ram[queues[q].head].next = queues[q].head_next
        & queues[q].head_tag = queues[q].dequeued)
  end;

invariant "a queue with packets has its head cached or on its way"
  forall q: queue_t do
    queues[q].count > 0 -> (queues[q].head_valid | (read_out.valid & read_out.queue = q))
  end;

cover "every packet the descriptors allow is held"
  held() = PACKET_LIMIT;

cover "one queue enqueues and dequeues in one cycle"
  dequeue_with_enqueue & !bypass_after_dequeue;

cover "an enqueue refills a queue that its dequeue left empty"
  bypass_after_dequeue;
