const
  NUM_CELLS: 4;
  NUM_DESC: 3;
  NUM_PACKETS: 4;
  MAX_CELLS: 3;
  RESERVE: 0;
  CREDIT_GRANT: 1;
  FAIL_LIMIT: 1;

  -- cell free and start acceptance
  -- FREE_AT_LAST_WORD frees a cell once its data is read, ahead of its link entry. START_RULE 0
  -- starts any packet, 1 has the egress check FREE_CELLS > R before it starts an unfinished
  -- packet, and 2 has the ingress accept or refuse the start against that test.
  FREE_AT_LAST_WORD: false;
  START_RULE: 2;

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
  flow_t: 0..2;
  scenario_t: 1..3;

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
  queue_phase: enum { UNQUEUED, QUEUED, STARTING, SENDING, DELIVERED, DISCARDED, DROPPED_AT_HEAD };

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
    started: boolean;

    stage: queue_phase;
    link: link_t;
    discard: boolean;
    start_pending: boolean;
    refused: boolean;
    address: cell_t;
    read: count_t;
    linked_read: count_t;
  end;

  queue_state: record
    fifo: array [slot_t] of packet_t;
    depth: depth_t;
    remapped: boolean;
    returning: boolean;
    mark: packet_t;
  end;

  ingress_state: record
    busy: boolean;
    packet: packet_t;
    spare_held: boolean;
    spare: cell_t;
  end;

  egress_state: record
    busy: boolean;
    packet: packet_t;
  end;

var
  scenario: scenario_t;
  cells: array [cell_t] of cell_state;
  desc_owner: array [desc_t] of owner_t;
  packets: array [packet_t] of packet_state;
  queues: array [link_t] of queue_state;
  ingress: array [link_t] of ingress_state;
  egress: array [link_t] of egress_state;
  link_up: array [link_t] of boolean;
  fails_left: array [link_t] of 0..FAIL_LIMIT;
  credit: array [child_t] of 0..CREDIT_GRANT;
  free_count: 0..NUM_CELLS;
  started_writing: 0..NUM_PACKETS;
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

function started_count(): 0..NUM_PACKETS;
var n: 0..NUM_PACKETS;
begin
  n := 0;
  for p: packet_t do
    if packets[p].present & packets[p].phase = WRITING & packets[p].started then n := n + 1; end;
  end;
  return n;
end;

function started_waiting(): boolean;
begin
  return exists p: packet_t do
    packets[p].present & packets[p].phase = WRITING & packets[p].started & packets[p].waiting
  end;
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

function holds_desc(p: packet_t): boolean;
begin
  return packets[p].present
    & (packets[p].stage = QUEUED | packets[p].stage = STARTING | packets[p].stage = SENDING);
end;

-- scheduling conditions

function head(q: link_t): packet_t;
begin
  return queues[q].fifo[0];
end;

function spare_for_start(p: packet_t): boolean;
begin
  return START_RULE != 1 | packets[p].phase != WRITING | free_count > started_writing;
end;

function credit_ok(e: link_t): boolean;
begin
  return e < 2 | credit[e] >= 1;
end;

function eligible(q: link_t; e: link_t): boolean;
var h: packet_t;
begin
  if queues[q].depth = 0 then return false; end;
  h := head(q);
  if !link_up[e] | !credit_ok(e) | !spare_for_start(h) then return false; end;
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

function in_flight(q: link_t): boolean;
begin
  return exists p: packet_t do
    packets[p].present & packets[p].queue = q
      & (packets[p].stage = STARTING | packets[p].stage = SENDING)
  end;
end;

function discardable(q: link_t): boolean;
begin
  return queues[q].remapped & queues[q].depth > 0 & !link_up[q]
    & alternate_down(head(q)) & spare_for_start(head(q));
end;

function flow_in_order(h: packet_t): boolean;
begin
  return forall o: packet_t do
    (packets[o].present & o < h & packets[o].flow = packets[h].flow) -> packets[o].stage != QUEUED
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
  if queues[q].returning & queues[q].mark = head(q) then
    queues[q].remapped := false;
    queues[q].returning := false;
    undefine queues[q].mark;
  end;
  for s := 0 to NUM_DESC - 2 do
    if s + 1 < queues[q].depth then
      queues[q].fifo[s] := queues[q].fifo[s + 1];
    end;
  end;
  queues[q].depth := queues[q].depth - 1;
  undefine queues[q].fifo[queues[q].depth];
end;

procedure link_down(l: link_t);
begin
  link_up[l] := false;
  fails_left[l] := fails_left[l] - 1;
  queues[l].remapped := true;
  queues[l].returning := false;
  undefine queues[l].mark;
end;

procedure link_recover(l: link_t);
begin
  link_up[l] := true;
  if queues[l].remapped then
    if queues[l].depth = 0 then
      queues[l].remapped := false;
    else
      queues[l].returning := true;
      queues[l].mark := queues[l].fifo[queues[l].depth - 1];
    end;
  end;
end;

-- egress side

procedure finish(p: packet_t; outcome: queue_phase);
var e: link_t;
begin
  e := packets[p].link;
  desc_owner[packets[p].desc] := 0;
  undefine packets[p].desc;
  undefine packets[p].address;
  undefine packets[p].link;
  undefine packets[p].discard;
  undefine packets[p].start_pending;
  undefine packets[p].refused;
  packets[p].stage := outcome;
  egress[e].busy := false;
  undefine egress[e].packet;
end;

procedure begin_start(h: packet_t; e: link_t; discard: boolean);
begin
  if !flow_in_order(h) then error "packet starts ahead of an older packet of its flow"; end;
  dequeue(packets[h].queue);
  packets[h].link := e;
  packets[h].discard := discard;
  packets[h].start_pending := packets[h].phase = WRITING;
  packets[h].refused := false;
  packets[h].address := packets[h].cells[0];
  packets[h].read := 0;
  packets[h].linked_read := 0;
  egress[e].busy := true;
  egress[e].packet := h;
  if packets[h].phase = WRITING then
    packets[h].stage := STARTING;
  elsif packets[h].phase = ABORTED then
    finish(h, DROPPED_AT_HEAD);
  else
    packets[h].stage := SENDING;
  end;
end;

-- the egress reads the aborted flag one cycle after the start pulse
procedure accept_start(p: packet_t);
begin
  if packets[p].phase = WRITING then
    if packets[p].started then error "start for a packet that is already started"; end;
    if START_RULE = 2 & free_count <= started_writing then
      packets[p].refused := true;
    else
      packets[p].started := true;
      started_writing := started_writing + 1;
      packets[p].stage := SENDING;
    end;
  elsif packets[p].phase = ABORTED then
    finish(p, DROPPED_AT_HEAD);
  else
    packets[p].stage := SENDING;
  end;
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
  if !FREE_AT_LAST_WORD then
    release_cell(c, p);
    packets[p].freed := packets[p].freed + 1;
  end;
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
      packets[p].allocated := 0;
      packets[p].filled := 0;
      packets[p].freed := 0;
      packets[p].waiting := false;
      packets[p].started := false;
    end;

    -- parents 0 and 1 are each other's alternate, fed from child 2
    if s = 1 then
      set_packet(1, 2, 0, 0, 2, 1, true);
      set_packet(2, 2, 0, 0, 1, 1, true);
      set_packet(3, 2, 1, 1, 1, 0, true);
      set_packet(4, 2, 1, 2, 1, 0, false);
    end;

    -- four large packets for two children that give no credit yet
    if s = 2 then
      set_packet(1, 0, 2, 0, 2, 0, false);
      set_packet(2, 0, 2, 0, 2, 0, false);
      set_packet(3, 1, 3, 1, 2, 0, false);
      set_packet(4, 1, 3, 1, 2, 0, false);
    end;

    -- child 2 sends up ahead of its own feedback while parent 0 fills the buffer for child 2
    if s = 3 then
      set_packet(1, 0, 2, 0, 2, 0, false);
      set_packet(2, 0, 2, 0, 2, 0, false);
      set_packet(3, 2, 0, 1, 3, 0, false);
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
      undefine egress[l];
      egress[l].busy := false;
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
    started_writing := 0;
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
      packets[p].phase := ENDED;
      if packets[p].started then started_writing := started_writing - 1; end;
      i := packets[p].ingress;
      ingress[i].busy := false;
      undefine ingress[i].packet;
    else
      packets[p].waiting := true;
    end;
  end;

  ruleset c: cell_t do
    rule "grant next cell"
      packets[p].present & packets[p].phase = WRITING & packets[p].waiting
      & cells[c].holder = CELL_FREE
      & (packets[p].started | (free_count > started_writing & !started_waiting()))
    ==>
    begin
      write_link(p, packets[p].filled - 1, false, c);
      take_cell(c, p, packets[p].allocated);
      free_count := free_count - 1;
      packets[p].allocated := packets[p].allocated + 1;
      packets[p].waiting := false;
    end;
  end;

  rule "abort"
    packets[p].present & packets[p].phase = WRITING & packets[p].waiting
    & !packets[p].started & free_count <= started_writing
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

  -- start pulse reaching the ingress; an abort before it wins
  rule "start arrives"
    packets[p].present & packets[p].stage = STARTING & packets[p].start_pending
  ==>
  begin
    packets[p].start_pending := false;
    accept_start(p);
  end;

  rule "start again"
    packets[p].present & packets[p].stage = STARTING & packets[p].refused
    & (packets[p].phase != WRITING | free_count > started_writing)
  ==>
  begin
    packets[p].refused := false;
    accept_start(p);
  end;

  rule "read cell"
    packets[p].present & packets[p].stage = SENDING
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
    if e >= 2 & !packets[p].discard & credit[e] > 0 then
      credit[e] := credit[e] - 1;
    end;
    packets[p].read := packets[p].read + 1;
    if FREE_AT_LAST_WORD then
      release_cell(c, p);
      packets[p].freed := packets[p].freed + 1;
    else
      read_link(p);
    end;
  end;

  rule "read link entry"
    FREE_AT_LAST_WORD & packets[p].present & packets[p].stage = SENDING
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
      & free_count > started_writing & !started_waiting()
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
    rule "start"
      !egress[e].busy & eligible(q, e) & (queues[q].remapped | !remapped_eligible(e))
    ==>
    begin
      begin_start(head(q), e, false);
    end;
  end;

  rule "discard head"
    !egress[e].busy & discardable(e)
  ==>
  begin
    begin_start(head(e), e, true);
  end;
end;

ruleset q: link_t do
  rule "return with alternate down"
    queues[q].remapped & queues[q].depth > 0 & alternate_down(head(q)) & link_up[q] & !in_flight(q)
  ==>
  begin
    queues[q].remapped := false;
    queues[q].returning := false;
    undefine queues[q].mark;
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

-- where a child link carries nothing but feedback, its feedback is offered only while a head
-- waits for it, because credit set earlier or spent to zero again changes no outcome
ruleset k: child_t do
  rule "feedback"
    scenario >= 2 & !ingress[k].busy & credit[k] != CREDIT_GRANT
    & (data_ingress[k] | (!egress[k].busy & queues[k].depth > 0))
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

invariant "free and started counts match the cells and packets"
  free_count = free_cells() & started_writing = started_count();

-- cases the scenarios must reach

cover "a packet is dropped at admission"
  exists p: packet_t do packets[p].present & packets[p].phase = DROPPED end;

cover "an unstarted packet is aborted"
  exists p: packet_t do packets[p].present & packets[p].phase = ABORTED end;

cover "an aborted packet is dropped at the head"
  exists p: packet_t do packets[p].present & packets[p].stage = DROPPED_AT_HEAD end;

cover "a start is refused"
  exists p: packet_t do packets[p].present & packets[p].stage = STARTING & packets[p].refused end;

cover "two started packets are written at once"
  started_writing = 2;

cover "a started packet waits with no free cell"
  free_count = 0 & started_waiting();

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
    queues[q].remapped & queues[q].depth > 0 & alternate_down(head(q)) & link_up[q] & !in_flight(q)
  end;

cover "a returning queue has its marked packet at the head"
  exists q: link_t do queues[q].returning & queues[q].depth > 0 & queues[q].mark = head(q) end;

cover "every descriptor is held"
  !free_desc_exists();
