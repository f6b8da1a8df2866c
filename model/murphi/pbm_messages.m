-- Saar-PBM unit messages
--
-- Two egress ports with one queue each, one ingress port owning two descriptors of two bursts,
-- two return slots and a window of two entries. Unordered channels: write commands, write
-- acceptances, read commands (tag = slot), read responses, releases. Ordered channels: enqueue
-- (queue entries), head requests (two-entry head register) and each port's slot list.
-- Left out: the four-command bank rule and all timing, the 64-slot cap, resets, queue service
-- over several queues, the reference-count cache (a release updates the count at once) and
-- the return-buffer bank conflict. The fan-out's take updates the matcher's count in the step
-- that delivers the burst, because take_valid is a one-cycle registered path while the release
-- that could free the descriptor follows the delivery by several cycles.

const
  PORTS: 2;
  DESCS: 2;
  BURSTS: 2;
  SLOTS: 2;
  WINDOW: 2;
  QDEPTH: 2;
  HEADS: 2;
  WRITES: 4;
  RELEASES: 4;

type
  Port: 0..PORTS-1;
  Desc: 0..DESCS-1;
  Burst: 0..BURSTS-1;
  Slot: 0..SLOTS-1;
  Way: 0..WINDOW-1;
  Mask: 0..3;
  Gen: 0..1;

  Addr: record
    d: Desc;
    b: Burst;
  end;

  Data: record
    d: Desc;
    b: Burst;
    gen: Gen;
  end;

  DescState: enum { FREE, WRITING, COMMITTED };

  Descriptor: record
    state: DescState;
    gen: Gen;
    mask: Mask;
    writes: 0..BURSTS;
    count: 0..PORTS;
  end;

  Entry: record
    d: Desc;
    gen: Gen;
  end;

  Queue: record
    n: 0..QDEPTH;
    e: array [0..QDEPTH-1] of Entry;
  end;

  Serve: record
    valid: boolean;
    d: Desc;
    gen: Gen;
    b: Burst;
  end;

  Expect: record
    n: 0..HEADS;
    e: array [0..HEADS-1] of Data;
  end;

  Heads: record
    n: 0..HEADS;
    e: array [0..HEADS-1] of Addr;
  end;

  SlotList: record
    n: 0..SLOTS;
    e: array [0..SLOTS-1] of Slot;
  end;

  WriteMsg: record
    d: Desc;
    b: Burst;
    data: Data;
  end;

  WriteChan: record
    n: 0..WRITES;
    e: array [0..WRITES-1] of WriteMsg;
  end;

  DoneChan: record
    n: 0..WRITES;
    e: array [0..WRITES-1] of Desc;
  end;

  ReadMsg: record
    a: Addr;
    tag: Slot;
  end;

  ReadChan: record
    n: 0..SLOTS;
    e: array [0..SLOTS-1] of ReadMsg;
  end;

  RspMsg: record
    tag: Slot;
    data: Data;
  end;

  RspChan: record
    n: 0..SLOTS;
    e: array [0..SLOTS-1] of RspMsg;
  end;

  RelMsg: record
    d: Desc;
    p: Port;
  end;

  RelChan: record
    n: 0..RELEASES;
    e: array [0..RELEASES-1] of RelMsg;
  end;

  WindowEntry: record
    valid: boolean;
    a: Addr;
    slot: Slot;
  end;

  SlotState: record
    busy: boolean;
    count: 0..PORTS;
    a: Addr;
    ready: boolean;
    data: Data;
  end;

var
  desc: array [Desc] of Descriptor;
  credits: array [Port] of 0..QDEPTH;
  mem: array [Desc] of array [Burst] of Data;
  wchan: WriteChan;
  dchan: DoneChan;
  queue: array [Port] of Queue;
  serve: array [Port] of Serve;
  expect: array [Port] of Expect;
  heads: array [Port] of Heads;
  window: array [Way] of WindowEntry;
  wptr: Way;
  slot: array [Slot] of SlotState;
  rchan: ReadChan;
  pchan: RspChan;
  lists: array [Port] of SlotList;
  relchan: RelChan;

-- mask helpers

function subscribed(m: Mask; p: Port): boolean;
begin
  return (p = 0 & (m = 1 | m = 3)) | (p = 1 & (m = 2 | m = 3));
end;

function popcount(m: Mask): 0..PORTS;
begin
  if m = 3 then return 2; elsif m = 0 then return 0; else return 1; endif;
end;

function same(x: Addr; y: Addr): boolean;
begin
  return x.d = y.d & x.b = y.b;
end;

-- window lookup

function in_window(a: Addr): boolean;
begin
  return exists w: Way do window[w].valid & same(window[w].a, a) endexists;
end;

function window_slot(a: Addr): Slot;
begin
  for w: Way do
    if window[w].valid & same(window[w].a, a) then return window[w].slot; endif;
  endfor;
  error "window lookup without a hit";
end;

-- references to a descriptor

function desc_referenced(d: Desc): boolean;
begin
  return (exists w: Way do window[w].valid & window[w].a.d = d endexists)
    | (exists s: Slot do slot[s].busy & slot[s].a.d = d endexists)
    | (exists p: Port do
         (exists k: 0..QDEPTH-1 do k < queue[p].n & queue[p].e[k].d = d endexists)
         | (serve[p].valid & serve[p].d = d)
         | (exists k: 0..HEADS-1 do k < expect[p].n & expect[p].e[k].d = d endexists)
         | (exists k: 0..HEADS-1 do k < heads[p].n & heads[p].e[k].d = d endexists)
       endexists)
    | (exists k: 0..SLOTS-1 do k < rchan.n & rchan.e[k].a.d = d endexists)
    | (exists k: 0..RELEASES-1 do k < relchan.n & relchan.e[k].d = d endexists);
end;

-- references to a slot

function slot_referenced(s: Slot): boolean;
begin
  return (exists w: Way do window[w].valid & window[w].slot = s endexists)
    | (exists p: Port do exists k: 0..SLOTS-1 do k < lists[p].n & lists[p].e[k] = s endexists endexists)
    | (exists k: 0..SLOTS-1 do k < rchan.n & rchan.e[k].tag = s endexists)
    | (exists k: 0..SLOTS-1 do k < pchan.n & pchan.e[k].tag = s endexists);
end;

-- free a slot at count zero

procedure free_slot(s: Slot);
begin
  for w: Way do
    if window[w].valid & window[w].slot = s then
      window[w].valid := false;
      undefine window[w].a;
      undefine window[w].slot;
    endif;
  endfor;
  slot[s].busy := false;
  slot[s].ready := false;
  undefine slot[s].a;
  undefine slot[s].data;
end;

-- commit or drop a bundle after its last write

procedure commit(d: Desc);
begin
  if desc[d].mask = 0 then
    desc[d].state := FREE;
    undefine desc[d].mask;
    undefine desc[d].writes;
    undefine desc[d].count;
  else
    desc[d].state := COMMITTED;
    desc[d].count := popcount(desc[d].mask);
    for p: Port do
      if subscribed(desc[d].mask, p) then
        assert queue[p].n < QDEPTH "enqueue without a reserved entry";
        queue[p].e[queue[p].n].d := d;
        queue[p].e[queue[p].n].gen := desc[d].gen;
        queue[p].n := queue[p].n + 1;
      endif;
    endfor;
  endif;
end;

startstate
begin
  for d: Desc do
    desc[d].state := FREE;
    desc[d].gen := 0;
    undefine desc[d].mask;
    undefine desc[d].writes;
    undefine desc[d].count;
    for b: Burst do
      undefine mem[d][b];
    endfor;
  endfor;
  for p: Port do
    credits[p] := QDEPTH;
    queue[p].n := 0;
    undefine queue[p].e;
    serve[p].valid := false;
    undefine serve[p].d;
    undefine serve[p].gen;
    undefine serve[p].b;
    expect[p].n := 0;
    undefine expect[p].e;
    heads[p].n := 0;
    undefine heads[p].e;
    lists[p].n := 0;
    undefine lists[p].e;
  endfor;
  for w: Way do
    window[w].valid := false;
    undefine window[w].a;
    undefine window[w].slot;
  endfor;
  wptr := 0;
  for s: Slot do
    slot[s].busy := false;
    slot[s].ready := false;
    undefine slot[s].count;
    undefine slot[s].a;
    undefine slot[s].data;
  endfor;
  wchan.n := 0;
  undefine wchan.e;
  dchan.n := 0;
  undefine dchan.e;
  rchan.n := 0;
  undefine rchan.e;
  pchan.n := 0;
  undefine pchan.e;
  relchan.n := 0;
  undefine relchan.e;
end;

-- descriptor manager: allocate, reserve entries, send the write bursts

ruleset d: Desc; m: Mask do
  rule "allocate and write"
    desc[d].state = FREE
    & (!subscribed(m, 0) | credits[0] > 0)
    & (!subscribed(m, 1) | credits[1] > 0)
    & wchan.n <= WRITES - BURSTS
  ==>
  begin
    assert !desc_referenced(d) "descriptor reused while referenced";
    desc[d].state := WRITING;
    desc[d].gen := 1 - desc[d].gen;
    desc[d].mask := m;
    desc[d].writes := 0;
    undefine desc[d].count;
    for p: Port do
      if subscribed(m, p) then credits[p] := credits[p] - 1; endif;
    endfor;
    for b: Burst do
      wchan.e[wchan.n].d := d;
      wchan.e[wchan.n].b := b;
      wchan.e[wchan.n].data.d := d;
      wchan.e[wchan.n].data.b := b;
      wchan.e[wchan.n].data.gen := desc[d].gen;
      wchan.n := wchan.n + 1;
    endfor;
  end;
endruleset;

-- controller: accept a write

ruleset k: 0..WRITES-1 do
  rule "controller accepts write"
    k < wchan.n & dchan.n < WRITES
  ==>
  var msg: WriteMsg;
  begin
    msg := wchan.e[k];
    if desc[msg.d].state != WRITING then error "write for a descriptor that is not being written"; endif;
    mem[msg.d][msg.b] := msg.data;
    for j: 0..WRITES-2 do
      if j >= k & j + 1 < wchan.n then wchan.e[j] := wchan.e[j + 1]; endif;
    endfor;
    wchan.n := wchan.n - 1;
    undefine wchan.e[wchan.n];
    dchan.e[dchan.n] := msg.d;
    dchan.n := dchan.n + 1;
  end;
endruleset;

-- descriptor manager: write accepted, commit after the last one

ruleset k: 0..WRITES-1 do
  rule "write done"
    k < dchan.n
  ==>
  var d: Desc;
  begin
    d := dchan.e[k];
    for j: 0..WRITES-2 do
      if j >= k & j + 1 < dchan.n then dchan.e[j] := dchan.e[j + 1]; endif;
    endfor;
    dchan.n := dchan.n - 1;
    undefine dchan.e[dchan.n];
    if desc[d].state != WRITING then error "write done for a descriptor that is not being written"; endif;
    desc[d].writes := desc[d].writes + 1;
    if desc[d].writes = BURSTS then commit(d); endif;
  end;
endruleset;

-- queue manager: start the next bundle

ruleset p: Port do
  rule "queue starts bundle"
    !serve[p].valid & queue[p].n > 0
  ==>
  begin
    serve[p].valid := true;
    serve[p].d := queue[p].e[0].d;
    serve[p].gen := queue[p].e[0].gen;
    serve[p].b := 0;
    for j: 0..QDEPTH-2 do
      if j + 1 < queue[p].n then queue[p].e[j] := queue[p].e[j + 1]; endif;
    endfor;
    queue[p].n := queue[p].n - 1;
    undefine queue[p].e[queue[p].n];
  end;
endruleset;

-- queue manager: request the next burst on head_

ruleset p: Port do
  rule "queue sends head"
    serve[p].valid & heads[p].n < HEADS & expect[p].n < HEADS
  ==>
  begin
    heads[p].e[heads[p].n].d := serve[p].d;
    heads[p].e[heads[p].n].b := serve[p].b;
    heads[p].n := heads[p].n + 1;
    expect[p].e[expect[p].n].d := serve[p].d;
    expect[p].e[expect[p].n].b := serve[p].b;
    expect[p].e[expect[p].n].gen := serve[p].gen;
    expect[p].n := expect[p].n + 1;
    if serve[p].b = BURSTS - 1 then
      serve[p].valid := false;
      undefine serve[p].d;
      undefine serve[p].gen;
      undefine serve[p].b;
    else
      serve[p].b := serve[p].b + 1;
    endif;
  end;
endruleset;

-- matcher: join the front head to a window entry

ruleset p: Port do
  rule "matcher joins head"
    heads[p].n > 0 & in_window(heads[p].e[0]) & lists[p].n < SLOTS
  ==>
  var s: Slot;
  begin
    if desc[heads[p].e[0].d].state != COMMITTED then error "head for a descriptor that is not committed"; endif;
    s := window_slot(heads[p].e[0]);
    if !slot[s].busy then error "window entry points to a free slot"; endif;
    slot[s].count := slot[s].count + 1;
    lists[p].e[lists[p].n] := s;
    lists[p].n := lists[p].n + 1;
    for j: 0..HEADS-2 do
      if j + 1 < heads[p].n then heads[p].e[j] := heads[p].e[j + 1]; endif;
    endfor;
    heads[p].n := heads[p].n - 1;
    undefine heads[p].e[heads[p].n];
  end;
endruleset;

-- matcher: pick a new read, allocate its slot and window entry

ruleset p: Port; s: Slot do
  rule "matcher picks read"
    heads[p].n > 0 & !in_window(heads[p].e[0]) & !slot[s].busy & lists[p].n < SLOTS & rchan.n < SLOTS
  ==>
  begin
    if desc[heads[p].e[0].d].state != COMMITTED then error "head for a descriptor that is not committed"; endif;
    assert !slot_referenced(s) "slot reused while referenced";
    slot[s].busy := true;
    slot[s].count := 1;
    slot[s].a := heads[p].e[0];
    slot[s].ready := false;
    undefine slot[s].data;
    window[wptr].valid := true;
    window[wptr].a := heads[p].e[0];
    window[wptr].slot := s;
    wptr := (wptr + 1) % WINDOW;
    rchan.e[rchan.n].a := heads[p].e[0];
    rchan.e[rchan.n].tag := s;
    rchan.n := rchan.n + 1;
    lists[p].e[lists[p].n] := s;
    lists[p].n := lists[p].n + 1;
    for j: 0..HEADS-2 do
      if j + 1 < heads[p].n then heads[p].e[j] := heads[p].e[j + 1]; endif;
    endfor;
    heads[p].n := heads[p].n - 1;
    undefine heads[p].e[heads[p].n];
  end;
endruleset;

-- controller: accept a read, respond later with the tag

ruleset k: 0..SLOTS-1 do
  rule "controller accepts read"
    k < rchan.n & pchan.n < SLOTS
  ==>
  var msg: ReadMsg;
  begin
    msg := rchan.e[k];
    if desc[msg.a.d].state != COMMITTED then error "read of a descriptor that is not committed"; endif;
    assert mem[msg.a.d][msg.a.b].gen = desc[msg.a.d].gen "read misses the owner's write";
    for j: 0..SLOTS-2 do
      if j >= k & j + 1 < rchan.n then rchan.e[j] := rchan.e[j + 1]; endif;
    endfor;
    rchan.n := rchan.n - 1;
    undefine rchan.e[rchan.n];
    pchan.e[pchan.n].tag := msg.tag;
    pchan.e[pchan.n].data := mem[msg.a.d][msg.a.b];
    pchan.n := pchan.n + 1;
  end;
endruleset;

-- return buffer: write the response into its slot

ruleset k: 0..SLOTS-1 do
  rule "return buffer takes response"
    k < pchan.n
  ==>
  var msg: RspMsg;
  begin
    msg := pchan.e[k];
    if !slot[msg.tag].busy | slot[msg.tag].ready then error "response for a slot without an outstanding read"; endif;
    slot[msg.tag].ready := true;
    slot[msg.tag].data := msg.data;
    for j: 0..SLOTS-2 do
      if j >= k & j + 1 < pchan.n then pchan.e[j] := pchan.e[j + 1]; endif;
    endfor;
    pchan.n := pchan.n - 1;
    undefine pchan.e[pchan.n];
  end;
endruleset;

-- fan-out: deliver the oldest slot of a port, take it, release at the last burst

ruleset p: Port do
  rule "fanout delivers"
    lists[p].n > 0 & slot[lists[p].e[0]].ready & relchan.n < RELEASES
  ==>
  var s: Slot;
      got: Data;
      want: Data;
  begin
    s := lists[p].e[0];
    got := slot[s].data;
    if expect[p].n = 0 then error "delivery without an outstanding request"; endif;
    want := expect[p].e[0];
    assert got.d = want.d & got.b = want.b "burst delivered out of order";
    assert got.gen = want.gen "stale data delivered";
    for j: 0..SLOTS-2 do
      if j + 1 < lists[p].n then lists[p].e[j] := lists[p].e[j + 1]; endif;
    endfor;
    lists[p].n := lists[p].n - 1;
    undefine lists[p].e[lists[p].n];
    for j: 0..HEADS-2 do
      if j + 1 < expect[p].n then expect[p].e[j] := expect[p].e[j + 1]; endif;
    endfor;
    expect[p].n := expect[p].n - 1;
    undefine expect[p].e[expect[p].n];

    -- take: count + joins - takes, free at zero
    slot[s].count := slot[s].count - 1;
    if slot[s].count = 0 then free_slot(s); endif;

    if want.b = BURSTS - 1 then
      relchan.e[relchan.n].d := want.d;
      relchan.e[relchan.n].p := p;
      relchan.n := relchan.n + 1;
    endif;
  end;
endruleset;

-- descriptor manager: release, free at zero

ruleset k: 0..RELEASES-1 do
  rule "release"
    k < relchan.n
  ==>
  var d: Desc;
      p: Port;
  begin
    d := relchan.e[k].d;
    p := relchan.e[k].p;
    for j: 0..RELEASES-2 do
      if j >= k & j + 1 < relchan.n then relchan.e[j] := relchan.e[j + 1]; endif;
    endfor;
    relchan.n := relchan.n - 1;
    undefine relchan.e[relchan.n];
    if desc[d].state != COMMITTED | !subscribed(desc[d].mask, p) then error "release of a descriptor without subscribers"; endif;
    desc[d].mask := desc[d].mask - (p = 0 ? 1 : 2);
    desc[d].count := desc[d].count - 1;
    credits[p] := credits[p] + 1;
    if desc[d].count = 0 then
      desc[d].state := FREE;
      undefine desc[d].mask;
      undefine desc[d].writes;
      undefine desc[d].count;
    endif;
  end;
endruleset;

invariant "entry credits balance"
  forall p: Port do
    credits[p] + (desc[0].state != FREE & subscribed(desc[0].mask, p) ? 1 : 0)
               + (desc[1].state != FREE & subscribed(desc[1].mask, p) ? 1 : 0) = QDEPTH
  endforall;

invariant "free descriptor has no references"
  forall d: Desc do desc[d].state = FREE -> !desc_referenced(d) endforall;

invariant "free slot has no references"
  forall s: Slot do !slot[s].busy -> !slot_referenced(s) endforall;

invariant "slot count matches its subscribers"
  forall s: Slot do slot[s].busy ->
    slot[s].count = (exists k: 0..SLOTS-1 do k < lists[0].n & lists[0].e[k] = s endexists ? 1 : 0)
                  + (exists k: 0..SLOTS-1 do k < lists[1].n & lists[1].e[k] = s endexists ? 1 : 0)
  endforall;

liveness "every descriptor returns"
  forall d: Desc do desc[d].state = FREE endforall;
