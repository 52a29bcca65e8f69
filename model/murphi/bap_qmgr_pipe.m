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
    give: boolean;
    ahead_of: desc_t;
  end;

var
  queues: array [queue_t] of queue_state;
  ram: array [desc_t] of entry_t;
  read_out: read_state;
  free: array [desc_t] of boolean;
  free_count: 0..NUM_DESC;
  in_flight: array [desc_t] of boolean;
  flight_queue: array [desc_t] of queue_t;
  flight_tag: array [desc_t] of tag_t;
  flight_last: array [desc_t] of boolean;
  dequeue_with_enqueue: boolean;
  bypass_after_dequeue: boolean;
  give_with_enqueue: boolean;
  give_over_refill: boolean;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % NUM_TAGS;
end;

function previous_tag(t: tag_t): tag_t;
begin
  return (t + NUM_TAGS - 1) % NUM_TAGS;
end;

-- dequeues of queue q after the one that took descriptor d
function behind(d: desc_t; q: queue_t): tag_t;
begin
  return (queues[q].dequeued + NUM_TAGS - 1 - flight_tag[d]) % NUM_TAGS;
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
    undefine flight_queue[d];
    undefine flight_tag[d];
    undefine flight_last[d];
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
  give_with_enqueue := false;
  give_over_refill := false;
end;

-- one call is one core cycle, with an admission to queue target that takes spare as the new tail,
-- the queues in leaving dequeued by their schedulers, a descriptor released by its egress, and
-- a descriptor given back by the scheduler of a failed link in place of a dequeue answer
procedure clock(admit: boolean; target: queue_t; spare: desc_t; leaving: queue_set_t; release: boolean; released: desc_t;
                give: boolean; given: desc_t);
var next: array [queue_t] of queue_state;
    refill: read_state;
    reads: 0..NUM_QUEUES + 1;
    q: queue_t;
    given_queue: queue_t;
    empty_for_enqueue: boolean;
begin
  next := queues;
  undefine refill;
  refill.valid := false;
  reads := 0;
  dequeue_with_enqueue := false;
  bypass_after_dequeue := false;
  give_with_enqueue := false;
  give_over_refill := false;

  -- A packet dequeued ahead of a released one is taken to have started, so it
  -- never goes back and its word is not read again. This leaves out a parked
  -- packet that goes back after a later one was dropped as aborted.
  if release then
    if flight_last[released] then
      q := flight_queue[released];
      for e: desc_t do
        if in_flight[e] & e != released then
          if flight_last[e] then
            if flight_queue[e] = q & behind(e, q) > behind(released, q) then
              flight_last[e] := false;
              undefine flight_queue[e];
              undefine flight_tag[e];
              undefine ram[e];
              ram[e].written := false;
            end;
          end;
        end;
      end;
    end;
  end;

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
    if read_out.give then
      next[q].head_next := read_out.ahead_of;
    else
      next[q].head_next := read_out.entry.next;
    end;
  end;

  -- dequeue, then read the next head
  for d: queue_t do
    if dequeued_now(d, leaving) then
      if queues[d].head_tag != queues[d].dequeued then
        error "packet leaves its queue out of order";
      end;
      in_flight[queues[d].head] := true;
      flight_queue[queues[d].head] := d;
      flight_tag[queues[d].head] := queues[d].dequeued;
      flight_last[queues[d].head] := true;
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
        refill.give := false;
      else
        next[d].head := queues[d].tail;
      end;
    end;
  end;

  -- give-back, read again from its descriptor and put in front of the head
  -- A head refill that lands in this cycle is overwritten, because the packet
  -- given back goes ahead of that head.
  if give then
    if !in_flight[given] then error "give-back of a descriptor that no egress holds"; end;
    given_queue := flight_queue[given];
    if flight_tag[given] != previous_tag(queues[given_queue].dequeued) then
      error "give-back of a packet that is not the last one dequeued";
    end;
    give_over_refill := read_out.valid & read_out.queue = given_queue;
    in_flight[given] := false;
    undefine flight_queue[given];
    undefine flight_tag[given];
    undefine flight_last[given];
    reads := reads + 1;
    refill.valid := true;
    refill.queue := given_queue;
    refill.address := given;
    refill.entry := ram[given];
    refill.give := true;
    refill.ahead_of := queues[given_queue].head;
    next[given_queue].head := given;
    next[given_queue].head_valid := false;
    undefine next[given_queue].head_tag;
    undefine next[given_queue].head_next;
    next[given_queue].count := queues[given_queue].count + 1;
    next[given_queue].dequeued := previous_tag(queues[given_queue].dequeued);
  end;
  if reads > 1 then
    error "two reads on the descriptor RAM read port in one cycle";
  end;

  -- admission and enqueue into the pre-allocated tail
  if admit then
    if !free[spare] then error "admission takes a descriptor that is not free"; end;
    free[spare] := false;
    free_count := free_count - 1;
    empty_for_enqueue := (queues[target].count = 0 | (queues[target].count = 1 & dequeued_now(target, leaving)))
      & !(give & given_queue = target);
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
    give_with_enqueue := give & given_queue = target;
  end;

  -- descriptor freed by its egress, whose word is not read again
  if release then
    in_flight[released] := false;
    undefine flight_queue[released];
    undefine flight_tag[released];
    undefine flight_last[released];
    undefine ram[released];
    ram[released].written := false;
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
    clock(false, 0, queues[0].tail, leaving, false, queues[0].tail, false, queues[0].tail);
  end;

  ruleset target: queue_t; spare: desc_t do
    rule "cycle with admission"
      dequeue_allowed(leaving) & free_count > 0 & free[spare]
    ==>
    begin
      clock(true, target, spare, leaving, false, queues[0].tail, false, queues[0].tail);
    end;
  end;

  ruleset released: desc_t do
    rule "cycle with release"
      dequeue_allowed(leaving) & in_flight[released]
    ==>
    begin
      clock(false, 0, queues[0].tail, leaving, true, released, false, queues[0].tail);
    end;
  end;

  ruleset target: queue_t; spare: desc_t; released: desc_t do
    rule "cycle with admission and release"
      dequeue_allowed(leaving) & free_count > 0 & free[spare] & in_flight[released]
    ==>
    begin
      clock(true, target, spare, leaving, true, released, false, queues[0].tail);
    end;
  end;
end;

-- a scheduler gives back the newest packet that it holds of a queue
function newest_taken(d: desc_t): boolean;
begin
  if !in_flight[d] then return false; end;
  return flight_last[d] & behind(d, flight_queue[d]) = 0;
end;

ruleset given: desc_t do
  rule "cycle with give-back"
    newest_taken(given)
  ==>
  begin
    clock(false, 0, queues[0].tail, 0, false, queues[0].tail, true, given);
  end;

  ruleset target: queue_t; spare: desc_t do
    rule "cycle with give-back and admission"
      newest_taken(given) & free_count > 0 & free[spare]
    ==>
    begin
      clock(true, target, spare, 0, false, queues[0].tail, true, given);
    end;
  end;

  ruleset released: desc_t do
    rule "cycle with give-back and release"
      newest_taken(given) & in_flight[released] & released != given
    ==>
    begin
      clock(false, 0, queues[0].tail, 0, true, released, true, given);
    end;
  end;

  ruleset target: queue_t; spare: desc_t; released: desc_t do
    rule "cycle with give-back, admission and release"
      newest_taken(given) & free_count > 0 & free[spare] & in_flight[released] & released != given
    ==>
    begin
      clock(true, target, spare, 0, true, released, true, given);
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
    elsif step = 1 & read_out.valid & read_out.queue = q & read_out.give then
      position := read_out.ahead_of;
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

invariant "a descriptor that can be given back keeps its word"
  forall d: desc_t do
    (in_flight[d] & flight_last[d]) -> (ram[d].written & ram[d].tag = flight_tag[d])
  end;

cover "every packet the descriptors allow is held"
  held() = PACKET_LIMIT;

cover "one queue enqueues and dequeues in one cycle"
  dequeue_with_enqueue & !bypass_after_dequeue;

cover "an enqueue refills a queue that its dequeue left empty"
  bypass_after_dequeue;

cover "a packet is given back while its queue refills its head"
  give_over_refill;

cover "a packet is given back to a queue that takes an enqueue"
  give_with_enqueue;

cover "a packet is given back to an empty queue"
  read_out.valid & read_out.give & queues[read_out.queue].count = 1;

function can_give_back(q: queue_t): boolean;
begin
  for d: desc_t do
    if newest_taken(d) then
      if flight_queue[d] = q then return true; end;
    end;
  end;
  return false;
end;

cover "a queue can take a second give-back while the first is read"
  exists q: queue_t do
    read_out.valid & read_out.give & read_out.queue = q & can_give_back(q)
  end;
