-- Saar-PBM matcher and fan-out pipeline
--
-- One rule is one mclk cycle. Two ports, two addresses (descriptor regions of one burst),
-- two return slots (slot s in return-buffer bank s), a window of two entries and a cap of one
-- pending slot per port (64 of 512 scaled down). Registered paths: head register (two entries),
-- push, alloc and read registers out of the matcher, the controller's response register, and the
-- take register from the fan-out back to the matcher.
-- Inputs chosen freely every cycle: a new head per port, each port's egress credit, which
-- outstanding read responds (any order, at most one a cycle), which ready slot the fan-out reads,
-- and which waiting head is picked (no pick stands for a busy bank or a full command register).
-- Left out: the scheduler's command register and bank rule (a picked read is accepted in the
-- next cycle), the real read latency (one cycle here, so every shorter ordering is covered), the
-- descriptor manager and queue side (an address is rewritten with a new generation whenever no
-- port still requests it and no take is pending, which stands for release, free, reallocation
-- and the new write), and the beat timing of delivery. A reset is one step that clears every
-- table and drops every outstanding read and response.

const
  PORTS: 2;
  SLOTS: 2;
  WINDOW: 2;
  ADDRS: 2;
  HEADS: 2;
  OUTSTANDING: 2;
  CAP: 1;

type
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  Way: 0..WINDOW-1;
  Addr: 0..ADDRS-1;
  Gen: 0..1;
  Choice: 0..ADDRS;
  SlotChoice: 0..SLOTS;
  PortChoice: 0..PORTS;
  Credits: 0..3;

  Want: record
    a: Addr;
    gen: Gen;
  end;

  HeadReg: record
    n: 0..HEADS;
    e: array [0..HEADS-1] of Addr;
  end;

  Requests: record
    n: 0..OUTSTANDING;
    e: array [0..OUTSTANDING-1] of Want;
  end;

  SlotList: record
    n: 0..CAP;
    e: array [0..CAP-1] of Slot;
  end;

  WindowEntry: record
    valid: boolean;
    a: Addr;
    slot: Slot;
  end;

  SlotReg: record
    valid: boolean;
    slot: Slot;
  end;

  ReadReg: record
    valid: boolean;
    a: Addr;
    slot: Slot;
  end;

  Outstanding: record
    valid: boolean;
    a: Addr;
    gen: Gen;
  end;

  RspReg: record
    valid: boolean;
    tag: Slot;
    a: Addr;
    gen: Gen;
  end;

  TakeReg: record
    valid: boolean;
    slot: Slot;
    ports: array [Port] of boolean;
  end;

var
  mem: array [Addr] of Gen;
  requests: array [Port] of Requests;
  heads: array [Port] of HeadReg;
  window: array [Way] of WindowEntry;
  wptr: Way;
  count: array [Slot] of 0..PORTS;
  free: array [Slot] of boolean;
  owner: array [Slot] of Addr;
  pending: array [Port] of 0..CAP;
  push: array [Port] of SlotReg;
  alloc: SlotReg;
  rd: ReadReg;
  ctl: array [Slot] of Outstanding;
  rsp: RspReg;
  ready: array [Slot] of boolean;
  dataa: array [Slot] of Addr;
  datag: array [Slot] of Gen;
  lists: array [Port] of SlotList;
  take: TakeReg;
  joined_at_last_take: boolean;

-- clear every table, as mrst_n does

procedure reset_all();
begin
  for p: Port do
    requests[p].n := 0;
    undefine requests[p].e;
    heads[p].n := 0;
    undefine heads[p].e;
    pending[p] := 0;
    push[p].valid := false;
    undefine push[p].slot;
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
    undefine count[s];
    free[s] := true;
    undefine owner[s];
    ctl[s].valid := false;
    undefine ctl[s].a;
    undefine ctl[s].gen;
    ready[s] := false;
    undefine dataa[s];
    undefine datag[s];
  endfor;
  alloc.valid := false;
  undefine alloc.slot;
  rd.valid := false;
  undefine rd.a;
  undefine rd.slot;
  rsp.valid := false;
  undefine rsp.tag;
  undefine rsp.a;
  undefine rsp.gen;
  take.valid := false;
  undefine take.slot;
  undefine take.ports;
  joined_at_last_take := false;
end;

function window_hit(a: Addr): boolean;
begin
  return exists w: Way do window[w].valid & window[w].a = a endexists;
end;

function window_slot(a: Addr): Slot;
begin
  for w: Way do
    if window[w].valid & window[w].a = a then return window[w].slot; endif;
  endfor;
  error "window lookup without a hit";
end;

function credit(c: Credits; p: Port): boolean;
begin
  return (p = 0 & (c = 1 | c = 3)) | (p = 1 & (c = 2 | c = 3));
end;

-- fan-out candidate: front slot with data, a credit, and not in the bank being written

function candidate(c: Credits; s: Slot): boolean;
begin
  return ready[s] & !(rsp.valid & rsp.tag = s)
    & exists p: Port do lists[p].n > 0 & lists[p].e[0] = s & credit(c, p) endexists;
end;

-- matcher: head that would join this cycle

function joins(p: Port): boolean;
begin
  return heads[p].n > 0 & pending[p] < CAP & window_hit(heads[p].e[0]);
end;

function pickable(p: Port): boolean;
begin
  return heads[p].n > 0 & pending[p] < CAP & !window_hit(heads[p].e[0])
    & exists s: Slot do free[s] endexists;
end;

function slot_referenced(s: Slot): boolean;
begin
  return (exists w: Way do window[w].valid & window[w].slot = s endexists)
    | (exists p: Port do (lists[p].n > 0 & lists[p].e[0] = s) | (push[p].valid & push[p].slot = s) endexists)
    | ctl[s].valid | (rsp.valid & rsp.tag = s) | (rd.valid & rd.slot = s) | (take.valid & take.slot = s);
end;

function addr_referenced(a: Addr): boolean;
begin
  return (exists w: Way do window[w].valid & window[w].a = a endexists)
    | (exists s: Slot do (!free[s] & owner[s] = a) | (ctl[s].valid & ctl[s].a = a) endexists)
    | (rd.valid & rd.a = a) | (rsp.valid & rsp.a = a);
end;

startstate
begin
  for a: Addr do
    mem[a] := 0;
  endfor;
  reset_all();
end;

-- one mclk cycle

ruleset e0: Choice; e1: Choice; c: Credits; r: SlotChoice; f: Slot; k: PortChoice do
  rule "cycle"
    (r = SLOTS | ctl[r].valid)
    & (candidate(c, f) | (f = 0 & !candidate(c, 0) & !candidate(c, 1)))
    & (k = PORTS | pickable(k))
    & (e0 = ADDRS | (heads[0].n < HEADS & requests[0].n < OUTSTANDING))
    & (e1 = ADDRS | (heads[1].n < HEADS & requests[1].n < OUTSTANDING))
  ==>
  var taken: array [Port] of boolean;
      any_take: boolean;
      join_slot: array [Port] of SlotChoice;
      new_slot: SlotChoice;
      delta: array [Slot] of 0..PORTS;
      takes: array [Slot] of 0..PORTS;
      next_push: array [Port] of SlotReg;
      next_alloc: SlotReg;
      next_rd: ReadReg;
      next_rsp: RspReg;
      next_take: TakeReg;
      choice: Choice;
  begin
    joined_at_last_take := false;

    -- fan-out reads slot f and delivers it to every port whose oldest slot it is
    any_take := false;
    for p: Port do
      taken[p] := candidate(c, f) & lists[p].n > 0 & lists[p].e[0] = f & credit(c, p);
      if taken[p] then
        any_take := true;
        assert requests[p].n > 0 "delivery without a request";
        assert dataa[f] = requests[p].e[0].a "burst delivered out of order";
        assert datag[f] = requests[p].e[0].gen "stale data delivered";
        for j: 0..OUTSTANDING-2 do
          if j + 1 < requests[p].n then requests[p].e[j] := requests[p].e[j + 1]; endif;
        endfor;
        requests[p].n := requests[p].n - 1;
        undefine requests[p].e[requests[p].n];
        lists[p].n := lists[p].n - 1;
        undefine lists[p].e[lists[p].n];
      endif;
    endfor;
    if any_take then
      next_take.valid := true;
      next_take.slot := f;
      for p: Port do
        next_take.ports[p] := taken[p];
      endfor;
    else
      next_take.valid := false;
      undefine next_take.slot;
      undefine next_take.ports;
    endif;

    -- return buffer write, alloc clears the data-ready bit
    if alloc.valid then
      assert !(rsp.valid & rsp.tag = alloc.slot) "response before alloc";
      ready[alloc.slot] := false;
      undefine dataa[alloc.slot];
      undefine datag[alloc.slot];
    endif;
    if rsp.valid then
      assert !free[rsp.tag] & !ready[rsp.tag] "response for a slot without an outstanding read";
      ready[rsp.tag] := true;
      dataa[rsp.tag] := rsp.a;
      datag[rsp.tag] := rsp.gen;
    endif;

    -- controller: respond with tag r, accept the picked read
    if r = SLOTS then
      next_rsp.valid := false;
      undefine next_rsp.tag;
      undefine next_rsp.a;
      undefine next_rsp.gen;
    else
      next_rsp.valid := true;
      next_rsp.tag := r;
      next_rsp.a := ctl[r].a;
      next_rsp.gen := ctl[r].gen;
      ctl[r].valid := false;
      undefine ctl[r].a;
      undefine ctl[r].gen;
    endif;
    if rd.valid then
      assert !ctl[rd.slot].valid "tag reissued while outstanding";
      ctl[rd.slot].valid := true;
      ctl[rd.slot].a := rd.a;
      ctl[rd.slot].gen := mem[rd.a];
    endif;

    -- matcher: joins of every front head
    for s: Slot do
      delta[s] := 0;
      takes[s] := 0;
    endfor;
    for p: Port do
      if joins(p) then
        join_slot[p] := window_slot(heads[p].e[0]);
        delta[join_slot[p]] := delta[join_slot[p]] + 1;
      else
        join_slot[p] := SLOTS;
      endif;
    endfor;

    -- matcher: one pick into the lowest free slot and the window
    new_slot := SLOTS;
    if k != PORTS then
      for s: Slot do
        if new_slot = SLOTS & free[s] then new_slot := s; endif;
      endfor;
    endif;

    -- matcher: count + joins - takes, free at zero
    if take.valid then
      for p: Port do
        if take.ports[p] then
          takes[take.slot] := takes[take.slot] + 1;
          pending[p] := pending[p] - 1;
        endif;
      endfor;
    endif;
    for s: Slot do
      if delta[s] > 0 | takes[s] > 0 then
        assert !free[s] "join or take of a free slot";
        if takes[s] > 0 & count[s] = takes[s] & delta[s] > 0 then
          joined_at_last_take := true;
        endif;
        count[s] := count[s] + delta[s] - takes[s];
        if count[s] = 0 then
          free[s] := true;
          undefine count[s];
          undefine owner[s];
          for w: Way do
            if window[w].valid & window[w].slot = s then
              window[w].valid := false;
              undefine window[w].a;
              undefine window[w].slot;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- matcher outputs: push, alloc, read
    for p: Port do
      if join_slot[p] != SLOTS then
        next_push[p].valid := true;
        next_push[p].slot := join_slot[p];
      elsif k = p then
        next_push[p].valid := true;
        next_push[p].slot := new_slot;
      else
        next_push[p].valid := false;
        undefine next_push[p].slot;
      endif;
    endfor;
    if k != PORTS then
      assert !slot_referenced(new_slot) "slot reused while referenced";
      free[new_slot] := false;
      count[new_slot] := 1;
      owner[new_slot] := heads[k].e[0];
      window[wptr].valid := true;
      window[wptr].a := heads[k].e[0];
      window[wptr].slot := new_slot;
      wptr := (wptr + 1) % WINDOW;
      next_alloc.valid := true;
      next_alloc.slot := new_slot;
      next_rd.valid := true;
      next_rd.a := heads[k].e[0];
      next_rd.slot := new_slot;
    else
      next_alloc.valid := false;
      undefine next_alloc.slot;
      next_rd.valid := false;
      undefine next_rd.a;
      undefine next_rd.slot;
    endif;

    -- head registers: the joined or picked head leaves
    for p: Port do
      if join_slot[p] != SLOTS | k = p then
        pending[p] := pending[p] + 1;
        for j: 0..HEADS-2 do
          if j + 1 < heads[p].n then heads[p].e[j] := heads[p].e[j + 1]; endif;
        endfor;
        heads[p].n := heads[p].n - 1;
        undefine heads[p].e[heads[p].n];
      endif;
    endfor;

    -- fan-out lists take last cycle's pushes
    for p: Port do
      if push[p].valid then
        assert lists[p].n < CAP "slot list overflow";
        lists[p].e[lists[p].n] := push[p].slot;
        lists[p].n := lists[p].n + 1;
      endif;
    endfor;

    -- ports present new heads
    for p: Port do
      choice := (p = 0 ? e0 : e1);
      if choice != ADDRS then
        heads[p].e[heads[p].n] := choice;
        heads[p].n := heads[p].n + 1;
        requests[p].e[requests[p].n].a := choice;
        requests[p].e[requests[p].n].gen := mem[choice];
        requests[p].n := requests[p].n + 1;
      endif;
    endfor;

    -- registers
    push := next_push;
    alloc := next_alloc;
    rd := next_rd;
    rsp := next_rsp;
    take := next_take;
  end;
endruleset;

-- descriptor reused: new generation once no port requests the address

ruleset a: Addr do
  rule "address rewritten"
    !(exists p: Port do exists j: 0..OUTSTANDING-1 do j < requests[p].n & requests[p].e[j].a = a endexists endexists)
    & !take.valid
  ==>
  begin
    assert !addr_referenced(a) "address reused while referenced";
    mem[a] := 1 - mem[a];
  end;
endruleset;

rule "mrst_n"
  true
==>
begin
  reset_all();
end;

invariant "free slot has no references"
  forall s: Slot do free[s] -> !(
      (exists w: Way do window[w].valid & window[w].slot = s endexists)
    | (exists p: Port do (lists[p].n > 0 & lists[p].e[0] = s) | (push[p].valid & push[p].slot = s) endexists)
    | ctl[s].valid | (rsp.valid & rsp.tag = s) | (rd.valid & rd.slot = s))
  endforall;

invariant "slot count matches its subscribers"
  forall s: Slot do !free[s] ->
    count[s] = (((lists[0].n > 0 & lists[0].e[0] = s) | (push[0].valid & push[0].slot = s)
                 | (take.valid & take.slot = s & take.ports[0])) ? 1 : 0)
             + (((lists[1].n > 0 & lists[1].e[0] = s) | (push[1].valid & push[1].slot = s)
                 | (take.valid & take.slot = s & take.ports[1])) ? 1 : 0)
  endforall;

invariant "window entries are unique"
  window[0].valid & window[1].valid -> window[0].a != window[1].a;

cover "join in the cycle of the last take"
  joined_at_last_take;

liveness "pipeline drains"
  forall p: Port do requests[p].n = 0 endforall
  & forall s: Slot do free[s] endforall;
