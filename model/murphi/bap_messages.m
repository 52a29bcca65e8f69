const
  NUM_CELLS: 4;
  NUM_DESC: 3;
  NUM_PACKETS: 4;
  MAX_CELLS: 3;
  RESERVE: 0;
  CREDIT_GRANT: 1;
  FAIL_LIMIT: 1;

  -- each scheduler holds the packet being read and one prepared, where the RTL prepares two,
  -- to keep the run within its time limit
  SLOTS: 2;

  -- FREE_AT_LAST_WORD frees a cell once its data is read, ahead of its link entry
  FREE_AT_LAST_WORD: false;

type
  link_t: 0..3;
  parent_t: 0..1;
  child_t: 2..3;
  packet_t: 1..NUM_PACKETS;
  owner_t: 0..NUM_PACKETS;
  cell_t: scalarset(NUM_CELLS);
  desc_t: scalarset(NUM_DESC);
  index_t: 0..MAX_CELLS - 1;
  count_t: 0..MAX_CELLS;
  size_t: 1..MAX_CELLS;
  slot_t: 0..NUM_DESC - 1;
  depth_t: 0..NUM_DESC;
  place_t: 0..SLOTS - 1;
  slot_count_t: 0..SLOTS;
  reserve_t: 0..NUM_PACKETS * 2;
  flow_t: 0..2;
  scenario_t: 1..4;

  holder_t: enum { CELL_FREE, CELL_SPARE, CELL_PACKET };

  cell_state: record
    holder: holder_t;
    ingress: link_t;
    packet: packet_t;
    index: index_t;
    full: boolean;
    linked: boolean;
    link_packet: packet_t;
    link_index: index_t;
    last: boolean;
    next: cell_t;
  end;

  ingress_phase: enum { NOT_ARRIVED, DROPPED, WRITING, ENDED, ABORTED };
  queue_phase: enum { UNQUEUED, QUEUED, TAKEN, COMMITTED, PARKED, SENDING, DELIVERED, DISCARDED, DROPPED_AT_HEAD };

  packet_state: record
    present: boolean;
    ingress: link_t;
    queue: link_t;
    flow: flow_t;
    size: size_t;
    alternate: link_t;
    alternate_valid: boolean;

    phase: ingress_phase;
    desc: desc_t;
    cells: array [index_t] of cell_t;
    allocated: count_t;
    filled: count_t;
    freed: count_t;
    waiting: boolean;
    claimed: boolean;
    start_cell: boolean;
    held: boolean;

    stage: queue_phase;
    presented: boolean;
    link: link_t;
    discard: boolean;
    cleared: boolean;
    address: cell_t;
    read: count_t;
    linked_read: count_t;
  end;

  queue_state: record
    fifo: array [slot_t] of packet_t;
    depth: depth_t;
    remapped: boolean;
    returning: boolean;
    return_left: depth_t;
  end;

  ingress_state: record
    busy: boolean;
    packet: packet_t;
    spare_held: boolean;
    spare: cell_t;
  end;

  scheduler_state: record
    slots: array [place_t] of packet_t;
    count: slot_count_t;
    giving: boolean;
    parked: boolean;
    park: packet_t;
  end;

var
  scenario: scenario_t;
  cells: array [cell_t] of cell_state;
  desc_owner: array [desc_t] of owner_t;
  packets: array [packet_t] of packet_state;
  queues: array [link_t] of queue_state;
  ingress: array [link_t] of ingress_state;
  schedulers: array [link_t] of scheduler_state;
  link_up: array [link_t] of boolean;
  fails_left: array [link_t] of 0..FAIL_LIMIT;
  credit: array [child_t] of 0..CREDIT_GRANT;
  free_count: 0..NUM_CELLS;
  reserve: reserve_t;
  data_ingress: array [link_t] of boolean;
  idle_phase: boolean;

-- counts

function free_cells(): 0..NUM_CELLS;
var n: 0..NUM_CELLS;
begin
  n := 0;
  for c: cell_t do
    if cells[c].holder = CELL_FREE then n := n + 1; end;
  end;
  return n;
end;

function claimed_writing(p: packet_t): boolean;
begin
  return packets[p].present & packets[p].phase = WRITING & packets[p].claimed;
end;

-- R of the cell allocation: claimed packets and cells held back for them
function reserve_count(): reserve_t;
var n: reserve_t;
begin
  n := 0;
  for p: packet_t do
    if claimed_writing(p) then
      n := n + 1;
      if packets[p].held then n := n + 1; end;
    end;
  end;
  return n;
end;

function reserved_cells(): reserve_t;
var n: reserve_t;
begin
  n := 0;
  for p: packet_t do
    if claimed_writing(p) then
      if packets[p].start_cell then n := n + 1; end;
      if packets[p].held then n := n + 1; end;
    end;
  end;
  return n;
end;

function claimed_waiting(): boolean;
begin
  return exists p: packet_t do claimed_writing(p) & packets[p].waiting end;
end;

function free_desc_exists(): boolean;
begin
  return exists d: desc_t do desc_owner[d] = 0 end;
end;

function carries_data(i: link_t): boolean;
begin
  return exists p: packet_t do packets[p].present & packets[p].ingress = i end;
end;

function next_on_ingress(p: packet_t): boolean;
begin
  return forall o: packet_t do
    (packets[o].present & o < p & packets[o].ingress = packets[p].ingress)
      -> packets[o].phase != NOT_ARRIVED
  end;
end;

function terminal(p: packet_t): boolean;
begin
  return !packets[p].present
    | packets[p].phase = DROPPED
    | packets[p].stage = DELIVERED
    | packets[p].stage = DISCARDED
    | packets[p].stage = DROPPED_AT_HEAD;
end;

function held_by_scheduler(p: packet_t): boolean;
begin
  return packets[p].present
    & (packets[p].stage = TAKEN | packets[p].stage = COMMITTED | packets[p].stage = PARKED
       | packets[p].stage = SENDING);
end;

function holds_desc(p: packet_t): boolean;
begin
  return held_by_scheduler(p) | (packets[p].present & packets[p].stage = QUEUED);
end;

-- a packet has left once its first beat is presented or it is discarded or dropped
function gone(p: packet_t): boolean;
begin
  return terminal(p) | packets[p].stage = SENDING;
end;

-- scheduling conditions

function head(q: link_t): packet_t;
begin
  return queues[q].fifo[0];
end;

function is_child(e: link_t): boolean;
begin
  return e >= 2;
end;

function credit_ok(e: link_t): boolean;
begin
  return !is_child(e) | credit[e] >= 1;
end;

function busy(q: link_t): boolean;
begin
  return exists p: packet_t do held_by_scheduler(p) & packets[p].queue = q end;
end;

-- a queue changes link only while no other scheduler holds a packet of it
function busy_elsewhere(q: link_t; e: link_t): boolean;
begin
  return exists p: packet_t do held_by_scheduler(p) & packets[p].queue = q & packets[p].link != e end;
end;

function return_due(q: link_t): boolean;
begin
  return queues[q].returning & queues[q].return_left = 0;
end;

function eligible(q: link_t; e: link_t): boolean;
var h: packet_t;
begin
  if queues[q].depth = 0 then return false; end;
  h := head(q);
  if !link_up[e] | !credit_ok(e) | busy_elsewhere(q, e) | return_due(q) then return false; end;
  if queues[q].remapped then
    return packets[h].alternate_valid & packets[h].alternate = e;
  else
    return q = e;
  end;
end;

function remapped_eligible(e: link_t): boolean;
begin
  return exists q: link_t do queues[q].remapped & eligible(q, e) end;
end;

function alternate_down(h: packet_t): boolean;
begin
  return !packets[h].alternate_valid | !link_up[packets[h].alternate];
end;

function discardable(q: link_t): boolean;
begin
  return queues[q].remapped & queues[q].depth > 0 & !link_up[q]
    & alternate_down(head(q)) & !busy_elsewhere(q, q);
end;

function holds_data(e: link_t): boolean;
begin
  return schedulers[e].parked
    | exists s: place_t do s < schedulers[e].count & !packets[schedulers[e].slots[s]].discard end;
end;

function flow_in_order(h: packet_t): boolean;
begin
  return forall o: packet_t do
    (packets[o].present & o < h & packets[o].flow = packets[h].flow) -> packets[o].stage != QUEUED
  end;
end;

-- packets of one queue from one ingress leave in the order in which they arrived
function queue_gone(h: packet_t): boolean;
begin
  return forall o: packet_t do
    (packets[o].present & o < h & packets[o].queue = packets[h].queue & packets[o].ingress = packets[h].ingress)
      -> gone(o)
  end;
end;

-- the oldest packet that its scheduler has not yet committed, an aborted one aside
function next_commit(p: packet_t): boolean;
var e: link_t;
begin
  if !held_by_scheduler(p) | packets[p].stage != TAKEN | packets[p].phase = ABORTED then return false; end;
  e := packets[p].link;
  for s: place_t do
    if s < schedulers[e].count then
      if schedulers[e].slots[s] = p then return true; end;
      if packets[schedulers[e].slots[s]].stage = TAKEN & packets[schedulers[e].slots[s]].phase != ABORTED then
        return false;
      end;
    end;
  end;
  return false;
end;

function at_front(p: packet_t): boolean;
begin
  return held_by_scheduler(p) & schedulers[packets[p].link].count > 0
    & schedulers[packets[p].link].slots[0] = p;
end;

-- an unstarted packet that a failed link's scheduler gives back
function returnable(p: packet_t): boolean;
begin
  return held_by_scheduler(p) & !packets[p].discard
    & (packets[p].stage = TAKEN | packets[p].stage = COMMITTED | packets[p].stage = PARKED);
end;

function has_returnable(e: link_t): boolean;
begin
  return schedulers[e].parked
    | exists s: place_t do s < schedulers[e].count & returnable(schedulers[e].slots[s]) end;
end;

function sends_data(e: link_t): boolean;
begin
  return exists s: place_t do
    s < schedulers[e].count
      & packets[schedulers[e].slots[s]].stage = SENDING & !packets[schedulers[e].slots[s]].discard
  end;
end;

-- cell and link entry handling

procedure take_cell(c: cell_t; p: packet_t; k: index_t);
begin
  cells[c].holder := CELL_PACKET;
  undefine cells[c].ingress;
  cells[c].packet := p;
  cells[c].index := k;
  cells[c].full := false;
  cells[c].linked := false;
  undefine cells[c].link_packet;
  undefine cells[c].link_index;
  undefine cells[c].last;
  undefine cells[c].next;
  packets[p].cells[k] := c;
end;

procedure release_cell(c: cell_t; p: packet_t);
begin
  if cells[c].holder != CELL_PACKET then error "cell freed that no packet holds"; end;
  if cells[c].packet != p then error "cell freed by a packet that does not hold it"; end;
  undefine cells[c];
  cells[c].holder := CELL_FREE;
  cells[c].full := false;
  cells[c].linked := false;
  free_count := free_count + 1;
end;

-- a cell that an egress frees is held back for the claimed packet at its front, which it reads
procedure egress_free(c: cell_t; p: packet_t; e: link_t);
var r: packet_t;
begin
  release_cell(c, p);
  packets[p].freed := packets[p].freed + 1;
  if schedulers[e].count > 0 then
    r := schedulers[e].slots[0];
    if claimed_writing(r) & !packets[r].held then
      packets[r].held := true;
      reserve := reserve + 1;
    end;
  end;
end;

-- the ingress writes entry k of its packet when it gets cell k + 1 or ends in cell k
procedure write_link(p: packet_t; k: index_t; last: boolean; next: cell_t);
var c: cell_t;
begin
  c := packets[p].cells[k];
  if cells[c].holder != CELL_PACKET | cells[c].packet != p then
    error "link entry written into a cell that the packet no longer holds";
  end;
  cells[c].linked := true;
  cells[c].link_packet := p;
  cells[c].link_index := k;
  cells[c].last := last;
  if !last then cells[c].next := next; end;
end;

-- the end of a claimed packet takes it and its held-back cell out of R
procedure unclaim(p: packet_t);
begin
  if packets[p].claimed then
    reserve := reserve - 1;
    if packets[p].held then reserve := reserve - 1; end;
  end;
  packets[p].claimed := false;
  packets[p].start_cell := false;
  packets[p].held := false;
end;

-- queues and links

procedure enqueue(p: packet_t);
var q: link_t;
begin
  q := packets[p].queue;
  if queues[q].depth = NUM_DESC then error "queue deeper than the descriptor pool"; end;
  queues[q].fifo[queues[q].depth] := p;
  queues[q].depth := queues[q].depth + 1;
  packets[p].stage := QUEUED;
end;

procedure dequeue(q: link_t);
begin
  if queues[q].returning & queues[q].return_left > 0 then
    queues[q].return_left := queues[q].return_left - 1;
  end;
  for s := 0 to NUM_DESC - 2 do
    if s + 1 < queues[q].depth then
      queues[q].fifo[s] := queues[q].fifo[s + 1];
    end;
  end;
  queues[q].depth := queues[q].depth - 1;
  undefine queues[q].fifo[queues[q].depth];
end;

-- a given-back packet goes in front of the head, and counts in the return mark
procedure push_front(p: packet_t);
var q: link_t;
begin
  q := packets[p].queue;
  if queues[q].depth = NUM_DESC then error "queue deeper than the descriptor pool"; end;
  for s: slot_t do
    if NUM_DESC - 1 - s >= 1 & NUM_DESC - 1 - s <= queues[q].depth then
      queues[q].fifo[NUM_DESC - 1 - s] := queues[q].fifo[NUM_DESC - 2 - s];
    end;
  end;
  queues[q].fifo[0] := p;
  queues[q].depth := queues[q].depth + 1;
  if queues[q].returning then
    queues[q].return_left := queues[q].return_left + 1;
  end;
  packets[p].stage := QUEUED;
end;

procedure link_down(l: link_t);
begin
  link_up[l] := false;
  fails_left[l] := fails_left[l] - 1;
  queues[l].remapped := true;
  queues[l].returning := false;
  queues[l].return_left := 0;
end;

procedure link_recover(l: link_t);
begin
  link_up[l] := true;
  if queues[l].remapped then
    queues[l].returning := true;
    queues[l].return_left := queues[l].depth;
  end;
end;

procedure end_return(q: link_t);
begin
  queues[q].remapped := false;
  queues[q].returning := false;
  queues[q].return_left := 0;
end;

-- schedulers

procedure forget_schedule(p: packet_t);
begin
  undefine packets[p].link;
  undefine packets[p].discard;
  undefine packets[p].cleared;
  undefine packets[p].address;
  undefine packets[p].read;
  undefine packets[p].linked_read;
end;

procedure remove_slot(e: link_t; place: place_t);
begin
  for s: place_t do
    if s >= place & s + 1 < schedulers[e].count then
      schedulers[e].slots[s] := schedulers[e].slots[s + 1];
    end;
  end;
  schedulers[e].count := schedulers[e].count - 1;
  undefine schedulers[e].slots[schedulers[e].count];
end;

procedure take(h: packet_t; e: link_t; discard: boolean);
begin
  if !flow_in_order(h) then error "packet leaves its queue ahead of an older packet of its flow"; end;
  dequeue(packets[h].queue);
  schedulers[e].slots[schedulers[e].count] := h;
  schedulers[e].count := schedulers[e].count + 1;
  packets[h].stage := TAKEN;
  packets[h].link := e;
  packets[h].discard := discard;
  packets[h].cleared := !is_child(e) | discard;
end;

procedure leave(p: packet_t);
begin
  if !queue_gone(p) then error "packet leaves ahead of an older packet of its queue"; end;
end;

procedure begin_reads(p: packet_t);
begin
  packets[p].stage := SENDING;
  packets[p].address := packets[p].cells[0];
  packets[p].read := 0;
  packets[p].linked_read := 0;
end;

procedure finish(p: packet_t; outcome: queue_phase);
var e: link_t;
begin
  e := packets[p].link;
  if !at_front(p) then error "packet finishes behind another one of its scheduler"; end;
  remove_slot(e, 0);
  desc_owner[packets[p].desc] := 0;
  undefine packets[p].desc;
  forget_schedule(p);
  packets[p].stage := outcome;
end;

procedure read_link(p: packet_t);
var c: cell_t;
    next: cell_t;
    last: boolean;
begin
  c := packets[p].address;
  if cells[c].link_packet != p | cells[c].link_index != packets[p].linked_read then
    error "egress read a link entry written for other data";
  end;
  last := cells[c].last;
  if last != (packets[p].read = packets[p].size) then
    error "last mark does not match the packet length";
  end;
  if !last then next := cells[c].next; end;
  if !FREE_AT_LAST_WORD then egress_free(c, p, packets[p].link); end;
  packets[p].linked_read := packets[p].linked_read + 1;
  if last then
    if packets[p].discard then
      finish(p, DISCARDED);
    else
      finish(p, DELIVERED);
    end;
  else
    packets[p].address := next;
  end;
end;

-- scenarios

procedure set_packet(p: packet_t; i: link_t; q: link_t; f: flow_t; s: size_t; a: link_t; v: boolean);
begin
  packets[p].present := true;
  packets[p].ingress := i;
  packets[p].queue := q;
  packets[p].flow := f;
  packets[p].size := s;
  packets[p].alternate := a;
  packets[p].alternate_valid := v;
end;

ruleset s: scenario_t do
  startstate "scenario"
  begin
    scenario := s;
    undefine packets;
    for p: packet_t do
      packets[p].present := false;
      packets[p].phase := NOT_ARRIVED;
      packets[p].stage := UNQUEUED;
      packets[p].presented := false;
      packets[p].allocated := 0;
      packets[p].filled := 0;
      packets[p].freed := 0;
      packets[p].waiting := false;
      packets[p].claimed := false;
      packets[p].start_cell := false;
      packets[p].held := false;
    end;

    -- parents 0 and 1 are each other's alternate, fed from child 2
    if s = 1 then
      set_packet(1, 2, 0, 0, 2, 1, true);
      set_packet(2, 2, 0, 0, 1, 1, true);
      set_packet(3, 2, 1, 1, 1, 0, true);
      set_packet(4, 2, 1, 2, 1, 0, false);
    end;

    -- packets for two children that give no credit yet, the last of one cell to bound the states
    if s = 2 then
      set_packet(1, 0, 2, 0, 2, 0, false);
      set_packet(2, 0, 2, 0, 2, 0, false);
      set_packet(3, 1, 3, 1, 2, 0, false);
      set_packet(4, 1, 3, 1, 1, 0, false);
    end;

    -- child 2 sends up ahead of its own feedback while parent 0 fills the buffer for child 2
    if s = 3 then
      set_packet(1, 0, 2, 0, 2, 0, false);
      set_packet(2, 0, 2, 0, 2, 0, false);
      set_packet(3, 2, 0, 1, 3, 0, false);
    end;

    -- two large packets from two children to parent 0, both claimed with the buffer near empty
    if s = 4 then
      set_packet(1, 2, 0, 0, 3, 0, false);
      set_packet(2, 3, 0, 1, 3, 0, false);
    end;

    for c: cell_t do
      undefine cells[c];
      cells[c].holder := CELL_FREE;
      cells[c].full := false;
      cells[c].linked := false;
    end;
    for d: desc_t do desc_owner[d] := 0; end;

    for l: link_t do
      undefine queues[l];
      queues[l].depth := 0;
      queues[l].remapped := false;
      queues[l].returning := false;
      queues[l].return_left := 0;
      undefine schedulers[l];
      schedulers[l].count := 0;
      schedulers[l].giving := false;
      schedulers[l].parked := false;
      link_up[l] := true;
      fails_left[l] := 0;
      if s = 1 & l < 2 then fails_left[l] := FAIL_LIMIT; end;
      undefine ingress[l];
      ingress[l].busy := false;
      ingress[l].spare_held := false;
    end;
    for k: child_t do credit[k] := 0; end;

    -- every ingress that carries data holds a first cell from reset
    free_count := NUM_CELLS;
    reserve := 0;
    for i: link_t do
      data_ingress[i] := carries_data(i);
      if data_ingress[i] then
        for c: cell_t do
          if !ingress[i].spare_held & cells[c].holder = CELL_FREE then
            cells[c].holder := CELL_SPARE;
            cells[c].ingress := i;
            ingress[i].spare_held := true;
            ingress[i].spare := c;
            free_count := free_count - 1;
          end;
        end;
      end;
    end;
    idle_phase := false;
  end;
end;

-- admission at the first beat

function admissible(p: packet_t): boolean;
begin
  return free_count > RESERVE & free_desc_exists() & ingress[packets[p].ingress].spare_held;
end;

ruleset p: packet_t do
  ruleset d: desc_t do
    rule "admit"
      packets[p].present & packets[p].phase = NOT_ARRIVED & next_on_ingress(p)
      & !ingress[packets[p].ingress].busy & admissible(p) & desc_owner[d] = 0
    ==>
    var i: link_t;
        c: cell_t;
    begin
      i := packets[p].ingress;
      c := ingress[i].spare;
      ingress[i].spare_held := false;
      undefine ingress[i].spare;
      ingress[i].busy := true;
      ingress[i].packet := p;
      desc_owner[d] := p;
      packets[p].desc := d;
      take_cell(c, p, 0);
      packets[p].allocated := 1;
      packets[p].phase := WRITING;
      enqueue(p);
    end;
  end;

  rule "drop at admission"
    packets[p].present & packets[p].phase = NOT_ARRIVED & next_on_ingress(p)
    & !ingress[packets[p].ingress].busy & !admissible(p)
  ==>
  begin
    packets[p].phase := DROPPED;
  end;

  -- ingress writes one whole cell, then asks for the next or ends the packet
  rule "write cell"
    packets[p].present & packets[p].phase = WRITING & !packets[p].waiting
    & packets[p].filled < packets[p].allocated
  ==>
  var c: cell_t;
      i: link_t;
  begin
    c := packets[p].cells[packets[p].filled];
    if cells[c].holder != CELL_PACKET | cells[c].packet != p then
      error "data written into a cell that the packet does not hold";
    end;
    cells[c].full := true;
    packets[p].filled := packets[p].filled + 1;
    if packets[p].filled = packets[p].size then
      write_link(p, packets[p].filled - 1, true, c);
      unclaim(p);
      packets[p].phase := ENDED;
      i := packets[p].ingress;
      ingress[i].busy := false;
      undefine ingress[i].packet;
    else
      packets[p].waiting := true;
    end;
  end;

  -- a claimed packet with its start cell or a held-back cell left needs only a free cell,
  -- any other request needs FREE_CELLS above R, and an unclaimed one also no claimed request
  ruleset c: cell_t do
    rule "grant next cell"
      packets[p].present & packets[p].phase = WRITING & packets[p].waiting
      & cells[c].holder = CELL_FREE
      & (packets[p].claimed
           ? (packets[p].start_cell | packets[p].held | free_count > reserve)
           : (free_count > reserve & !claimed_waiting()))
    ==>
    begin
      write_link(p, packets[p].filled - 1, false, c);
      take_cell(c, p, packets[p].allocated);
      free_count := free_count - 1;
      packets[p].allocated := packets[p].allocated + 1;
      packets[p].waiting := false;
      if packets[p].held then reserve := reserve - 1; end;
      packets[p].start_cell := false;
      packets[p].held := false;
    end;
  end;

  rule "abort"
    packets[p].present & packets[p].phase = WRITING & packets[p].waiting
    & !packets[p].claimed & free_count <= reserve
  ==>
  var i: link_t;
  begin
    for k: index_t do
      if k >= packets[p].freed & k < packets[p].allocated then
        release_cell(packets[p].cells[k], p);
      end;
    end;
    packets[p].freed := packets[p].allocated;
    packets[p].waiting := false;
    packets[p].phase := ABORTED;
    i := packets[p].ingress;
    ingress[i].busy := false;
    undefine ingress[i].packet;
  end;

  -- start request of a held packet still being written
  -- It is accepted only while FREE_CELLS is above R. A refused request is sent
  -- again, and an abort before the acceptance wins.
  rule "claim"
    held_by_scheduler(p) & packets[p].stage = TAKEN & packets[p].phase = WRITING
    & !packets[p].claimed & packets[p].cleared & !schedulers[packets[p].link].giving
    & free_count > reserve
  ==>
  begin
    packets[p].claimed := true;
    packets[p].start_cell := true;
    reserve := reserve + 1;
  end;

  -- credit check of the oldest uncommitted packet on a child link
  rule "clear"
    next_commit(p) & !packets[p].cleared & !schedulers[packets[p].link].giving
    & credit_ok(packets[p].link)
  ==>
  begin
    packets[p].cleared := true;
  end;

  -- announcement to the egress, which spends the first cell of credit
  rule "commit"
    next_commit(p) & !schedulers[packets[p].link].giving
    & ((packets[p].phase = WRITING & packets[p].claimed) | packets[p].phase = ENDED)
    & (packets[p].discard
       | (link_up[packets[p].link]
          & (!is_child(packets[p].link) | packets[p].cleared | credit[packets[p].link] >= 1)))
  ==>
  var e: link_t;
  begin
    e := packets[p].link;
    if packets[p].discard then
      leave(p);
      begin_reads(p);
    else
      packets[p].stage := COMMITTED;
      if is_child(e) & credit[e] > 0 then
        credit[e] := credit[e] - 1;
      end;
    end;
  end;

  rule "first beat"
    at_front(p) & packets[p].stage = COMMITTED & link_up[packets[p].link]
    & !schedulers[packets[p].link].giving & !schedulers[packets[p].link].parked
    & cells[packets[p].cells[0]].full
  ==>
  begin
    leave(p);
    packets[p].presented := true;
    begin_reads(p);
  end;

  rule "drop at head"
    at_front(p) & packets[p].stage = TAKEN & packets[p].phase = ABORTED
  ==>
  begin
    finish(p, DROPPED_AT_HEAD);
  end;

  -- a one-cell packet read in full before its first beat waits in the parking register
  rule "read into the parking register"
    at_front(p) & packets[p].stage = COMMITTED & !packets[p].discard & packets[p].size = 1
    & link_up[packets[p].link] & !schedulers[packets[p].link].giving & !schedulers[packets[p].link].parked
    & cells[packets[p].cells[0]].full & cells[packets[p].cells[0]].linked
  ==>
  var e: link_t;
      c: cell_t;
  begin
    e := packets[p].link;
    c := packets[p].cells[0];
    if cells[c].link_packet != p | cells[c].link_index != 0 | !cells[c].last then
      error "egress read a link entry written for other data";
    end;
    remove_slot(e, 0);
    schedulers[e].parked := true;
    schedulers[e].park := p;
    packets[p].stage := PARKED;
  end;

  -- its first beat frees its cell and descriptor
  rule "first beat of the parked packet"
    held_by_scheduler(p) & packets[p].stage = PARKED & link_up[packets[p].link]
    & !schedulers[packets[p].link].giving
  ==>
  var e: link_t;
  begin
    e := packets[p].link;
    leave(p);
    packets[p].presented := true;
    schedulers[e].parked := false;
    undefine schedulers[e].park;
    desc_owner[packets[p].desc] := 0;
    undefine packets[p].desc;
    packets[p].stage := DELIVERED;
    egress_free(packets[p].cells[0], p, e);
    forget_schedule(p);
  end;

  rule "read cell"
    at_front(p) & packets[p].stage = SENDING
    & packets[p].read < packets[p].size & packets[p].read = packets[p].linked_read
    & cells[packets[p].address].full
    & (FREE_AT_LAST_WORD | cells[packets[p].address].linked)
  ==>
  var c: cell_t;
      e: link_t;
  begin
    c := packets[p].address;
    if cells[c].holder != CELL_PACKET | cells[c].packet != p | cells[c].index != packets[p].read then
      error "egress read a cell that holds other data";
    end;
    e := packets[p].link;
    if is_child(e) & !packets[p].discard & packets[p].read > 0 & credit[e] > 0 then
      credit[e] := credit[e] - 1;
    end;
    packets[p].read := packets[p].read + 1;
    if FREE_AT_LAST_WORD then
      egress_free(c, p, e);
    else
      read_link(p);
    end;
  end;

  rule "read link entry"
    FREE_AT_LAST_WORD & at_front(p) & packets[p].stage = SENDING
    & packets[p].linked_read < packets[p].read & cells[packets[p].address].linked
  ==>
  begin
    read_link(p);
  end;
end;

ruleset i: link_t do
  ruleset c: cell_t do
    rule "replace first cell"
      data_ingress[i] & !ingress[i].spare_held & cells[c].holder = CELL_FREE
      & free_count > reserve & !claimed_waiting()
    ==>
    begin
      free_count := free_count - 1;
      cells[c].holder := CELL_SPARE;
      cells[c].ingress := i;
      ingress[i].spare_held := true;
      ingress[i].spare := c;
    end;
  end;
end;

-- schedulers, remapped queues first

ruleset e: link_t do
  ruleset q: link_t do
    rule "take"
      schedulers[e].count < SLOTS & !schedulers[e].giving
      & eligible(q, e) & (queues[q].remapped | !remapped_eligible(e))
    ==>
    begin
      take(head(q), e, false);
    end;
  end;

  rule "take discard"
    schedulers[e].count < SLOTS & !schedulers[e].giving & discardable(e) & !holds_data(e)
  ==>
  begin
    take(head(e), e, true);
  end;

  -- once nothing started is left on the failed link, every unstarted packet goes back, newest first
  rule "give back"
    has_returnable(e) & (schedulers[e].giving | (!link_up[e] & !sends_data(e)))
  ==>
  var p: packet_t;
      place: place_t;
      found: boolean;
  begin
    found := false;
    for s: place_t do
      if s < schedulers[e].count then
        if returnable(schedulers[e].slots[s]) then
          place := s;
          found := true;
        end;
      end;
    end;
    if found then
      p := schedulers[e].slots[place];
      remove_slot(e, place);
    else
      p := schedulers[e].park;
      schedulers[e].parked := false;
      undefine schedulers[e].park;
    end;
    -- a cell held back for the front packet lapses once it goes back
    if packets[p].held then
      reserve := reserve - 1;
      packets[p].held := false;
    end;
    forget_schedule(p);
    push_front(p);
    schedulers[e].giving := has_returnable(e);
  end;
end;

ruleset q: link_t do
  rule "return with alternate down"
    queues[q].remapped & queues[q].depth > 0 & alternate_down(head(q)) & link_up[q] & !busy(q)
  ==>
  begin
    end_return(q);
  end;

  rule "return after the marked packets"
    return_due(q) & !busy(q)
  ==>
  begin
    end_return(q);
  end;
end;

-- link state, from the register or from BH RLF PDUs between data PDUs

ruleset l: parent_t do
  rule "link down by register"
    link_up[l] & fails_left[l] > 0
  ==>
  begin
    link_down(l);
  end;

  rule "bh rlf indication"
    link_up[l] & fails_left[l] > 0 & !ingress[l].busy
  ==>
  begin
    link_down(l);
  end;

  rule "link up by register"
    !link_up[l]
  ==>
  begin
    link_recover(l);
  end;

  rule "bh rlf recovery"
    !link_up[l] & !ingress[l].busy
  ==>
  begin
    link_recover(l);
  end;
end;

-- where a child link carries nothing but feedback, its feedback is offered only while a packet
-- waits for it, because credit set earlier or spent to zero again changes no outcome
function credit_wanted(k: child_t): boolean;
begin
  return queues[k].depth > 0
    | exists s: place_t do
        s < schedulers[k].count & packets[schedulers[k].slots[s]].stage = TAKEN
      end;
end;

ruleset k: child_t do
  rule "feedback"
    (scenario = 2 | scenario = 3) & !ingress[k].busy & credit[k] != CREDIT_GRANT
    & (data_ingress[k] | credit_wanted(k))
  ==>
  begin
    credit[k] := CREDIT_GRANT;
  end;
end;

-- lets a finished run loop so that only unfinished states count as stuck
rule "all finished"
  (forall p: packet_t do terminal(p) end)
  & (forall i: link_t do data_ingress[i] -> ingress[i].spare_held end)
==>
begin
  idle_phase := !idle_phase;
end;

-- ownership

function cell_claims(c: cell_t): 0..NUM_PACKETS + 4;
var n: 0..NUM_PACKETS + 4;
begin
  n := 0;
  for i: link_t do
    if ingress[i].spare_held then
      if ingress[i].spare = c then n := n + 1; end;
    end;
  end;
  for p: packet_t do
    if packets[p].present then
      for k: index_t do
        if k >= packets[p].freed & k < packets[p].allocated then
          if packets[p].cells[k] = c then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function packet_places(p: packet_t): 0..NUM_DESC * 4 + 8;
var n: 0..NUM_DESC * 4 + 8;
begin
  n := 0;
  for q: link_t do
    for s: slot_t do
      if s < queues[q].depth then
        if queues[q].fifo[s] = p then n := n + 1; end;
      end;
    end;
  end;
  for e: link_t do
    for s: place_t do
      if s < schedulers[e].count then
        if schedulers[e].slots[s] = p then n := n + 1; end;
      end;
    end;
    if schedulers[e].parked then
      if schedulers[e].park = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_place(p: packet_t): boolean;
begin
  if packets[p].stage = QUEUED then
    return exists s: slot_t do s < queues[packets[p].queue].depth & queues[packets[p].queue].fifo[s] = p end;
  elsif packets[p].stage = PARKED then
    return schedulers[packets[p].link].parked & schedulers[packets[p].link].park = p;
  elsif held_by_scheduler(p) then
    return exists s: place_t do s < schedulers[packets[p].link].count & schedulers[packets[p].link].slots[s] = p end;
  else
    return true;
  end;
end;

invariant "every cell has one holder"
  forall c: cell_t do
    cell_claims(c) = (cells[c].holder = CELL_FREE ? 0 : 1)
  end;

invariant "every descriptor has one holder"
  (forall d: desc_t do
    desc_owner[d] = 0 | (holds_desc(desc_owner[d]) & packets[desc_owner[d]].desc = d)
  end)
  & (forall p: packet_t do holds_desc(p) -> desc_owner[packets[p].desc] = p end);

invariant "nothing held once finished"
  (forall p: packet_t do terminal(p) end)
  -> ((forall c: cell_t do cells[c].holder != CELL_PACKET end)
      & (forall d: desc_t do desc_owner[d] = 0 end));

invariant "a recovered link has its remapped queue returning"
  forall q: link_t do
    (queues[q].remapped & link_up[q]) -> queues[q].returning
  end;

invariant "free and reserve counts match the cells and packets"
  free_count = free_cells() & reserve = reserve_count();

invariant "every packet has one place"
  forall p: packet_t do
    packet_places(p) = (holds_desc(p) ? 1 : 0) & in_place(p)
  end;

invariant "the free pool holds every start cell and held-back cell"
  free_count >= reserved_cells();

invariant "a held-back cell belongs to a claimed packet that its egress reads"
  forall p: packet_t do
    (packets[p].present & packets[p].held)
      -> (claimed_writing(p) & at_front(p))
  end;

invariant "a packet whose first beat was presented is never given back"
  forall p: packet_t do
    packets[p].presented -> (packets[p].stage = SENDING | packets[p].stage = DELIVERED)
  end;

invariant "an unstarted packet has freed none of its cells"
  forall p: packet_t do
    (packets[p].present & packets[p].phase != ABORTED
     & (packets[p].stage = QUEUED | packets[p].stage = TAKEN | packets[p].stage = COMMITTED
        | packets[p].stage = PARKED))
      -> packets[p].freed = 0
  end;

invariant "a finished packet has freed each of its cells once"
  forall p: packet_t do
    (packets[p].present & terminal(p)) -> packets[p].freed = packets[p].allocated
  end;

-- cases the scenarios must reach

cover "a packet is dropped at admission"
  exists p: packet_t do packets[p].present & packets[p].phase = DROPPED end;

cover "an unclaimed packet is aborted"
  exists p: packet_t do packets[p].present & packets[p].phase = ABORTED end;

cover "an aborted packet is dropped at the head"
  exists p: packet_t do packets[p].present & packets[p].stage = DROPPED_AT_HEAD end;

cover "a start is refused"
  exists p: packet_t do
    held_by_scheduler(p) & packets[p].stage = TAKEN & packets[p].phase = WRITING & !packets[p].claimed
      & packets[p].cleared & free_count <= reserve
  end;

cover "two claimed packets are written at once"
  exists p: packet_t do exists o: packet_t do p < o & claimed_writing(p) & claimed_writing(o) end end;

cover "two claimed packets are written for one egress"
  exists p: packet_t do exists o: packet_t do
    p < o & claimed_writing(p) & claimed_writing(o) & packets[p].link = packets[o].link
  end end;

cover "a claimed packet waits with no free cell"
  free_count = 0 & claimed_waiting();

cover "a cell is held back for a packet that its egress reads"
  exists p: packet_t do packets[p].present & packets[p].held end;

cover "a remapped queue sends on the alternate"
  exists p: packet_t do
    packets[p].present & packets[p].stage = SENDING & !packets[p].discard & packets[p].link != packets[p].queue
  end;

cover "both parent links are down"
  !link_up[0] & !link_up[1];

cover "a head is discarded"
  exists p: packet_t do packets[p].present & packets[p].stage = DISCARDED end;

cover "a queue can return with its alternate down"
  exists q: link_t do
    queues[q].remapped & queues[q].depth > 0 & alternate_down(head(q)) & link_up[q] & !busy(q)
  end;

cover "a returning queue waits for its last marked packet"
  exists q: link_t do queues[q].returning & queues[q].return_left = 1 & queues[q].depth > 0 end;

cover "a claimed packet is back in its queue"
  exists p: packet_t do packets[p].present & packets[p].stage = QUEUED & packets[p].claimed end;

cover "a scheduler gives back a second packet"
  exists e: link_t do schedulers[e].giving end;

cover "a parked packet goes back after the packets behind it"
  exists e: link_t do schedulers[e].giving & schedulers[e].parked end;

cover "a parked packet waits while its link is down"
  exists e: link_t do schedulers[e].parked & !link_up[e] end;

cover "the cell of a parked packet is held back for the packet behind it"
  exists p: packet_t do packets[p].present & packets[p].held & packets[p].stage != SENDING end;

cover "every descriptor is held"
  !free_desc_exists();
