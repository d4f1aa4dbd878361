-- Ordering messages of rls_initiator

const
  BREAK: 0;
  IDS: 2;
  SLOTS: 2;
  RD_TAGS: 2;
  WR_TAGS: 2;
  DESTS: 2;
  CREDIT_INIT: 1;
  WINDOW: 2;
  BEATS: 2;
  MAX_PACKETS: 1;
  AR_DEPTH: 2;
  AW_DEPTH: 2;
  MAX_BURSTS: 2;
  TOTAL_BURSTS: 2;
  RESETS: 1;
  ERRORS: true;
  GENS: 2;
  MAX_PASSED: 2;

type
  id_t: scalarset(IDS);
  slot_t: 0..SLOTS-1;
  rtag_t: 0..RD_TAGS-1;
  wtag_t: 0..WR_TAGS-1;
  dest_t: 0..DESTS-1;
  beat_t: 0..BEATS-1;
  gen_t: 0..GENS-1;
  group_t: 0..1;
  seq_t: 0..MAX_BURSTS-1;
  packet_t: 0..MAX_PACKETS-1;
  npackets_t: 1..MAX_PACKETS;
  nbeats_t: 0..MAX_PACKETS*BEATS-1;
  epoch_t: 0..1;
  kind_t: enum { READ, WRITE };
  count_t: 0..MAX_BURSTS;
  busy_t: 0..2*MAX_BURSTS;
  credit_t: 0..2*CREDIT_INIT;

  -- the request a response belongs to; responses carry it as their data
  owner_t: record
    epoch: epoch_t;
    id: id_t;
    seq: seq_t;
    packet: packet_t;
  end;

  data_t: record
    owner: owner_t;
    beat: beat_t;
  end;

  burst_t: record
    valid: boolean;
    id: id_t;
    kind: kind_t;
    fence: boolean;
    err: boolean;
    packets: npackets_t;
    dest: dest_t;
    seq: seq_t;
    slot: slot_t;
    group: group_t;
    next: packet_t;
    fence_wait: count_t;
  end;

  read_expect_t: record
    seq: seq_t;
    packets: npackets_t;
    err: boolean;
    next: nbeats_t;
  end;

  write_expect_t: record
    seq: seq_t;
    err: boolean;
  end;

  slot_rec: record
    valid: boolean;
    id: id_t;
    busy: busy_t;
    group: group_t;
    writes: array [group_t] of count_t;
    hold: array [group_t] of boolean;
  end;

  rtag_rec: record
    busy: boolean;
    gen: gen_t;
    slot: slot_t;
    id: id_t;
    last: boolean;
    err: boolean;
    beats: nbeats_t;
    arrived: array [beat_t] of boolean;
    owner: owner_t;
  end;

  wtag_rec: record
    busy: boolean;
    gen: gen_t;
    slot: slot_t;
    id: id_t;
    last: boolean;
    err: boolean;
    acked: boolean;
    group: group_t;
    owner: owner_t;
  end;

  request_msg: record
    valid: boolean;
    gen: gen_t;
    dest: dest_t;
    owner: owner_t;
  end;

  beat_msg: record
    valid: boolean;
    gen: gen_t;
    data: data_t;
  end;

  ack_msg: record
    valid: boolean;
    gen: gen_t;
    owner: owner_t;
  end;

  network_t: record
    rreq: array [rtag_t] of request_msg;
    rbeat: array [rtag_t] of array [beat_t] of beat_msg;
    wreq: array [wtag_t] of request_msg;
    ack: array [wtag_t] of ack_msg;
  end;

var
  -- AXI side
  ar_head: burst_t;
  aw_head: burst_t;
  read_expect: array [id_t] of record n: count_t; q: array [seq_t] of read_expect_t; end;
  write_expect: array [id_t] of record n: count_t; q: array [seq_t] of write_expect_t; end;
  fence_pending: array [id_t] of count_t;
  passed: 0..MAX_PASSED+1;
  epoch: epoch_t;

  -- block
  draining: boolean;
  slots: array [slot_t] of slot_rec;
  ar_queue: record n: 0..AR_DEPTH; q: array [0..AR_DEPTH-1] of burst_t; end;
  aw_queue: record n: 0..AW_DEPTH; q: array [0..AW_DEPTH-1] of burst_t; end;
  read_split: burst_t;
  rtags: array [rtag_t] of rtag_rec;
  wtags: array [wtag_t] of wtag_rec;
  read_order: array [slot_t] of record n: 0..WINDOW; q: array [0..WINDOW-1] of rtag_t; next: nbeats_t; end;
  write_order: array [slot_t] of record n: 0..WR_TAGS; q: array [0..WR_TAGS-1] of wtag_t; end;
  pool: array [dest_t] of credit_t;

  -- fabric: messages of this epoch, and those left over from before the reset
  current: network_t;
  stale: network_t;

-- common procedures

procedure clear_burst(var b: burst_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_network(var net: network_t);
begin
  for t: rtag_t do
    undefine net.rreq[t];
    net.rreq[t].valid := false;
    for b: beat_t do
      undefine net.rbeat[t][b];
      net.rbeat[t][b].valid := false;
    endfor;
  endfor;
  for t: wtag_t do
    undefine net.wreq[t];
    net.wreq[t].valid := false;
    undefine net.ack[t];
    net.ack[t].valid := false;
  endfor;
end;

function network_empty(net: network_t): boolean;
begin
  for t: rtag_t do
    if net.rreq[t].valid then return false; endif;
    for b: beat_t do
      if net.rbeat[t][b].valid then return false; endif;
    endfor;
  endfor;
  for t: wtag_t do
    if net.wreq[t].valid | net.ack[t].valid then return false; endif;
  endfor;
  return true;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s].id;
  slots[s].valid := false;
  slots[s].busy := 0;
  slots[s].group := 0;
  for g: group_t do
    slots[s].writes[g] := 0;
    slots[s].hold[g] := false;
  endfor;
end;

-- A free tag that no message in flight names keeps its generation only as
-- an equivalent state, so it is set to zero to keep the state count down.
procedure clear_rtag(t: rtag_t);
var gen: gen_t;
begin
  gen := rtags[t].gen;
  undefine rtags[t];
  rtags[t].busy := false;
  rtags[t].gen := gen;
  if !stale.rreq[t].valid & !exists b: beat_t do stale.rbeat[t][b].valid endexists then
    rtags[t].gen := 0;
  endif;
end;

procedure clear_wtag(t: wtag_t);
var gen: gen_t;
begin
  gen := wtags[t].gen;
  undefine wtags[t];
  wtags[t].busy := false;
  wtags[t].gen := gen;
  if !stale.wreq[t].valid & !stale.ack[t].valid then
    wtags[t].gen := 0;
  endif;
end;

procedure reset_block();
begin
  draining := true;
  for s: slot_t do
    clear_slot(s);
    undefine read_order[s];
    read_order[s].n := 0;
    read_order[s].next := 0;
    undefine write_order[s];
    write_order[s].n := 0;
  endfor;
  undefine ar_queue;
  ar_queue.n := 0;
  for i: 0..AR_DEPTH-1 do ar_queue.q[i].valid := false; endfor;
  undefine aw_queue;
  aw_queue.n := 0;
  for i: 0..AW_DEPTH-1 do aw_queue.q[i].valid := false; endfor;
  clear_burst(read_split);
  for t: rtag_t do
    rtags[t].gen := 0;
    clear_rtag(t);
  endfor;
  for t: wtag_t do
    wtags[t].gen := 0;
    clear_wtag(t);
  endfor;
  for d: dest_t do
    pool[d] := 0;
  endfor;
end;

procedure reset_axi();
begin
  clear_burst(ar_head);
  clear_burst(aw_head);
  for i: id_t do
    undefine read_expect[i];
    read_expect[i].n := 0;
    undefine write_expect[i];
    write_expect[i].n := 0;
    fence_pending[i] := 0;
  endfor;
  passed := 0;
end;

function slot_of(i: id_t): 0..SLOTS;
begin
  for s: slot_t do
    if slots[s].valid & slots[s].id = i then return s; endif;
  endfor;
  return SLOTS;
end;

function free_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if !slots[s].valid then return s; endif;
  endfor;
  return SLOTS;
end;

function new_id_waits(): boolean;
begin
  return free_slot() = SLOTS &
         ((ar_head.valid & slot_of(ar_head.id) = SLOTS) | (aw_head.valid & slot_of(aw_head.id) = SLOTS));
end;

function slot_held(s: slot_t): boolean;
begin
  return slots[s].hold[0] | slots[s].hold[1];
end;

function outstanding(i: id_t): 0..2*MAX_BURSTS+2;
var n: 0..2*MAX_BURSTS+2;
begin
  n := read_expect[i].n + write_expect[i].n;
  if ar_head.valid & ar_head.id = i then n := n + 1; endif;
  if aw_head.valid & aw_head.id = i then n := n + 1; endif;
  return n;
end;

function total_outstanding(): 0..IDS*(2*MAX_BURSTS+2);
var n: 0..IDS*(2*MAX_BURSTS+2);
begin
  n := 0;
  for i: id_t do n := n + outstanding(i); endfor;
  return n;
end;

function seq_used(i: id_t; k: kind_t; q: seq_t): boolean;
begin
  if k = READ then
    for j: seq_t do
      if j < read_expect[i].n & read_expect[i].q[j].seq = q then return true; endif;
    endfor;
    return ar_head.valid & ar_head.id = i & ar_head.seq = q;
  else
    for j: seq_t do
      if j < write_expect[i].n & write_expect[i].q[j].seq = q then return true; endif;
    endfor;
    return aw_head.valid & aw_head.id = i & aw_head.seq = q;
  endif;
end;

function packet_dest(b: burst_t; p: packet_t): dest_t;
begin
  return (b.dest + p) % DESTS;
end;

-- a fence hold ends once the other group has no write outstanding
procedure update_holds(s: slot_t);
begin
  for g: group_t do
    if slots[s].hold[g] & slots[s].writes[1 - g] = 0 then
      slots[s].hold[g] := false;
    endif;
  endfor;
end;

procedure release_slots();
begin
  for s: slot_t do
    if slots[s].valid & slots[s].busy = 0 & !slot_held(s) then
      clear_slot(s);
    endif;
  endfor;
end;

-- stream lookup at acceptance
procedure lookup(var b: burst_t);
var s: 0..SLOTS;
var g: group_t;
begin
  s := slot_of(b.id);
  if s = SLOTS then
    s := free_slot();
    assert s != SLOTS "a burst was accepted with no stream slot";
    slots[s].valid := true;
    slots[s].id := b.id;
  endif;
  g := slots[s].group;
  if b.fence then
    g := 1 - g;
    slots[s].hold[g] := slots[s].writes[1 - g] != 0;
  endif;
  slots[s].group := g;
  slots[s].busy := slots[s].busy + 1;
  if b.kind = WRITE then
    slots[s].writes[g] := slots[s].writes[g] + 1;
  endif;
  b.slot := s;
  b.group := g;
  b.next := 0;

  -- every write of this ID accepted before a fence must have its B first
  if b.fence then
    fence_pending[b.id] := write_expect[b.id].n;
  endif;
  b.fence_wait := fence_pending[b.id];
end;

procedure count_pass(b: burst_t);
begin
  if new_id_waits() & slot_of(b.id) != SLOTS then
    passed := passed + 1;
    assert passed <= MAX_PASSED "a new ID waits for a stream slot while other requests pass it";
  endif;
  if slot_of(b.id) = SLOTS then
    passed := 0;
  endif;
end;

procedure expect_burst(b: burst_t);
begin
  if b.kind = READ then
    alias e: read_expect[b.id] do
      e.q[e.n].seq := b.seq;
      e.q[e.n].packets := b.packets;
      e.q[e.n].err := b.err;
      e.q[e.n].next := 0;
      e.n := e.n + 1;
    endalias;
  else
    alias e: write_expect[b.id] do
      e.q[e.n].seq := b.seq;
      e.q[e.n].err := b.err;
      e.n := e.n + 1;
    endalias;
  endif;
end;

-- AXI checks
procedure check_r(i: id_t; is_error: boolean; data: data_t; last: boolean);
var final: boolean;
var packet: packet_t;
var beat: beat_t;
begin
  assert read_expect[i].n > 0 "R beat of an ID with no read outstanding";
  alias e: read_expect[i].q[0] do
    assert is_error = e.err "R beat with the wrong response";
    if !e.err then
      packet := e.next / BEATS;
      beat := e.next % BEATS;
      assert data.owner.epoch = epoch & data.owner.id = i & data.owner.seq = e.seq &
             data.owner.packet = packet & data.beat = beat "R beat carries data of another request or beat";
    endif;
    final := e.next = e.packets * BEATS - 1;
    assert last = final "RLAST on the wrong beat";
    if final then
      for j: 0..MAX_BURSTS-2 do
        if j + 1 < read_expect[i].n then
          read_expect[i].q[j] := read_expect[i].q[j + 1];
        endif;
      endfor;
      undefine read_expect[i].q[read_expect[i].n - 1];
      read_expect[i].n := read_expect[i].n - 1;
    else
      e.next := e.next + 1;
    endif;
  endalias;
end;

procedure check_b(i: id_t; is_error: boolean);
begin
  assert write_expect[i].n > 0 "B of an ID with no write outstanding";
  assert write_expect[i].q[0].err = is_error "B with the wrong response";
  for j: 0..MAX_BURSTS-2 do
    if j + 1 < write_expect[i].n then
      write_expect[i].q[j] := write_expect[i].q[j + 1];
    endif;
  endfor;
  undefine write_expect[i].q[write_expect[i].n - 1];
  write_expect[i].n := write_expect[i].n - 1;

  -- one fewer B owed by every fenced burst of this ID
  if fence_pending[i] > 0 then fence_pending[i] := fence_pending[i] - 1; endif;
  for j: 0..AR_DEPTH-1 do
    if j < ar_queue.n & ar_queue.q[j].id = i & ar_queue.q[j].fence_wait > 0 then
      ar_queue.q[j].fence_wait := ar_queue.q[j].fence_wait - 1;
    endif;
  endfor;
  for j: 0..AW_DEPTH-1 do
    if j < aw_queue.n & aw_queue.q[j].id = i & aw_queue.q[j].fence_wait > 0 then
      aw_queue.q[j].fence_wait := aw_queue.q[j].fence_wait - 1;
    endif;
  endfor;
  if read_split.valid & read_split.id = i & read_split.fence_wait > 0 then
    read_split.fence_wait := read_split.fence_wait - 1;
  endif;
end;

-- RX side
procedure receive_beat(var net: network_t; t: rtag_t; b: beat_t);
begin
  alias m: net.rbeat[t][b] do
    if !draining then
      assert rtags[t].busy & rtags[t].gen = m.gen "read beat dropped outside the drain";
      assert !rtags[t].err "read beat for an error burst";
      assert m.data.owner = rtags[t].owner & m.data.beat = b "read beat accepted by a tag that does not own it";
      assert !rtags[t].arrived[b] "read beat arrived twice";
      rtags[t].arrived[b] := true;
    endif;
    undefine m;
    m.valid := false;
  endalias;
end;

procedure receive_ack(var net: network_t; t: wtag_t);
begin
  alias m: net.ack[t] do
    if !draining then
      assert wtags[t].busy & wtags[t].gen = m.gen "write acknowledge dropped outside the drain";
      assert m.owner = wtags[t].owner "write acknowledge accepted by a tag that does not own it";
      assert !wtags[t].acked "write acknowledged twice";
      wtags[t].acked := true;
    endif;
    undefine m;
    m.valid := false;
  endalias;
end;

-- the credit is taken back as the remote buffer frees, ahead of the response
procedure return_credit(d: dest_t);
begin
  if !draining then
    assert pool[d] < CREDIT_INIT "destination credit returned beyond its pool";
    pool[d] := pool[d] + 1;
  endif;
end;

-- fabric serves a request
procedure serve_read(var net: network_t; t: rtag_t);
begin
  alias m: net.rreq[t] do
    for b: beat_t do
      assert !net.rbeat[t][b].valid "second response for one tag in flight";
      net.rbeat[t][b].valid := true;
      net.rbeat[t][b].gen := m.gen;
      net.rbeat[t][b].data.owner := m.owner;
      net.rbeat[t][b].data.beat := b;
    endfor;
    return_credit(m.dest);
    undefine m;
    m.valid := false;
  endalias;
end;

procedure serve_write(var net: network_t; t: wtag_t);
begin
  alias m: net.wreq[t] do
    assert !net.ack[t].valid "second acknowledge for one tag in flight";
    net.ack[t].valid := true;
    net.ack[t].gen := m.gen;
    net.ack[t].owner := m.owner;
    return_credit(m.dest);
    undefine m;
    m.valid := false;
  endalias;
end;

function free_rtag(): 0..RD_TAGS;
begin
  for t: rtag_t do
    if !rtags[t].busy then return t; endif;
  endfor;
  return RD_TAGS;
end;

function free_wtag(): 0..WR_TAGS;
begin
  for t: wtag_t do
    if !wtags[t].busy then return t; endif;
  endfor;
  return WR_TAGS;
end;

-- the oldest AR queue entry whose stream can proceed
function read_choice(): 0..AR_DEPTH;
begin
  for j: 0..AR_DEPTH-1 do
    if j < ar_queue.n then
      alias b: ar_queue.q[j] do
        if read_order[b.slot].n < WINDOW & !slots[b.slot].hold[b.group] then
          return j;
        endif;
      endalias;
    endif;
  endfor;
  return AR_DEPTH;
end;

function quiet(): boolean;
begin
  if ar_head.valid | aw_head.valid then return false; endif;
  for i: id_t do
    if read_expect[i].n != 0 | write_expect[i].n != 0 then return false; endif;
  endfor;
  return true;
end;

-- AXI masters present a burst

ruleset i: id_t; k: kind_t; fence: boolean; bad: boolean; n: npackets_t; d: dest_t do
  rule "present burst"
    outstanding(i) < MAX_BURSTS & total_outstanding() < TOTAL_BURSTS &
    (k = READ -> !ar_head.valid) & (k = WRITE -> !aw_head.valid) &
    (bad -> ERRORS & n = 1 & d = 0) & (n = 2 -> d = 0)
  ==>
  var b: burst_t;
  var q: seq_t;
  begin
    q := 0;
    while seq_used(i, k, q) do q := q + 1; endwhile;
    clear_burst(b);
    b.valid := true;
    b.id := i;
    b.kind := k;
    b.fence := fence;
    b.err := bad;
    b.packets := n;
    b.dest := d;
    b.seq := q;
    if k = READ then ar_head := b; else aw_head := b; endif;
  endrule;
endruleset;

-- acceptance and stream lookup

rule "accept AR"
  ar_head.valid & ar_queue.n < AR_DEPTH &
  (BREAK = 2 | !new_id_waits()) &
  (slot_of(ar_head.id) != SLOTS | free_slot() != SLOTS) &
  !(ar_head.fence & slot_of(ar_head.id) != SLOTS & slot_held(slot_of(ar_head.id)))
==>
begin
  count_pass(ar_head);
  lookup(ar_head);
  expect_burst(ar_head);
  ar_queue.q[ar_queue.n] := ar_head;
  ar_queue.n := ar_queue.n + 1;
  clear_burst(ar_head);
endrule;

rule "accept AW"
  aw_head.valid & aw_queue.n < AW_DEPTH &
  (BREAK = 2 | !new_id_waits()) &
  (slot_of(aw_head.id) != SLOTS | free_slot() != SLOTS) &
  !(aw_head.fence & slot_of(aw_head.id) != SLOTS & slot_held(slot_of(aw_head.id)))
==>
begin
  count_pass(aw_head);
  lookup(aw_head);
  expect_burst(aw_head);
  aw_queue.q[aw_queue.n] := aw_head;
  aw_queue.n := aw_queue.n + 1;
  clear_burst(aw_head);
endrule;

-- read splitter takes a burst

rule "take read burst"
  !draining & !read_split.valid & read_choice() != AR_DEPTH
==>
var j: 0..AR_DEPTH;
begin
  j := read_choice();
  for k: 0..AR_DEPTH-1 do
    if k < j then
      assert ar_queue.q[k].id != ar_queue.q[j].id "a read passed an older read of its ID";
    endif;
  endfor;
  read_split := ar_queue.q[j];
  for k: 0..AR_DEPTH-2 do
    if k >= j & k + 1 < ar_queue.n then
      ar_queue.q[k] := ar_queue.q[k + 1];
    endif;
  endfor;
  clear_burst(ar_queue.q[ar_queue.n - 1]);
  ar_queue.n := ar_queue.n - 1;
endrule;

-- issue

rule "issue read packet"
  !draining & read_split.valid &
  read_order[read_split.slot].n < WINDOW &
  !slots[read_split.slot].hold[read_split.group] &
  free_rtag() != RD_TAGS &
  (read_split.err | pool[packet_dest(read_split, read_split.next)] > 0)
==>
var t: rtag_t;
var d: dest_t;
begin
  assert read_split.fence_wait = 0 "a read issued before the writes ahead of its fence were acknowledged";
  t := free_rtag();
  d := packet_dest(read_split, read_split.next);
  alias r: rtags[t] do
    r.busy := true;
    r.gen := (r.gen + 1) % GENS;
    r.slot := read_split.slot;
    r.id := read_split.id;
    r.err := read_split.err;
    r.last := read_split.next = read_split.packets - 1 | read_split.err;
    r.owner.epoch := epoch;
    r.owner.id := read_split.id;
    r.owner.seq := read_split.seq;
    r.owner.packet := read_split.next;
    if read_split.err then
      r.beats := read_split.packets * BEATS - 1;
    else
      r.beats := BEATS - 1;
      for b: beat_t do r.arrived[b] := false; endfor;
      pool[d] := pool[d] - 1;
      assert !current.rreq[t].valid "read tag reused while its request is in flight";
      current.rreq[t].valid := true;
      current.rreq[t].gen := r.gen;
      current.rreq[t].dest := d;
      current.rreq[t].owner := r.owner;
    endif;
  endalias;
  alias o: read_order[read_split.slot] do
    o.q[o.n] := t;
    o.n := o.n + 1;
  endalias;
  if rtags[t].last then
    clear_burst(read_split);
  else
    read_split.next := read_split.next + 1;
  endif;
endrule;

rule "issue write packet"
  !draining & aw_queue.n > 0 &
  !slots[aw_queue.q[0].slot].hold[aw_queue.q[0].group] &
  free_wtag() != WR_TAGS &
  (aw_queue.q[0].err | pool[packet_dest(aw_queue.q[0], aw_queue.q[0].next)] > 0)
==>
var t: wtag_t;
var d: dest_t;
begin
  alias b: aw_queue.q[0] do
    assert b.fence_wait = 0 "a write issued before the writes ahead of its fence were acknowledged";
    t := free_wtag();
    d := packet_dest(b, b.next);
    alias w: wtags[t] do
      w.busy := true;
      w.gen := (w.gen + 1) % GENS;
      w.slot := b.slot;
      w.id := b.id;
      w.err := b.err;
      w.group := b.group;
      w.last := b.next = b.packets - 1 | b.err;
      w.owner.epoch := epoch;
      w.owner.id := b.id;
      w.owner.seq := b.seq;
      w.owner.packet := b.next;
      w.acked := b.err;
      if !b.err then
        pool[d] := pool[d] - 1;
        assert !current.wreq[t].valid "write tag reused while its request is in flight";
        current.wreq[t].valid := true;
        current.wreq[t].gen := w.gen;
        current.wreq[t].dest := d;
        current.wreq[t].owner := w.owner;
      endif;
    endalias;
    alias o: write_order[b.slot] do
      o.q[o.n] := t;
      o.n := o.n + 1;
    endalias;
  endalias;
  if wtags[t].last then
    for k: 0..AW_DEPTH-2 do
      if k + 1 < aw_queue.n then aw_queue.q[k] := aw_queue.q[k + 1]; endif;
    endfor;
    clear_burst(aw_queue.q[aw_queue.n - 1]);
    aw_queue.n := aw_queue.n - 1;
  else
    aw_queue.q[0].next := aw_queue.q[0].next + 1;
  endif;
endrule;

-- fabric

ruleset t: rtag_t do
  rule "fabric serves read" current.rreq[t].valid ==> begin serve_read(current, t); endrule;
  rule "fabric serves old read" stale.rreq[t].valid ==> begin serve_read(stale, t); endrule;
endruleset;

ruleset t: wtag_t do
  rule "fabric serves write" current.wreq[t].valid ==> begin serve_write(current, t); endrule;
  rule "fabric serves old write" stale.wreq[t].valid ==> begin serve_write(stale, t); endrule;
  rule "acknowledge arrives" current.ack[t].valid ==> begin receive_ack(current, t); endrule;
  rule "old acknowledge arrives" stale.ack[t].valid ==> begin receive_ack(stale, t); endrule;
endruleset;

ruleset t: rtag_t; b: beat_t do
  rule "read beat arrives" current.rbeat[t][b].valid ==> begin receive_beat(current, t, b); endrule;
  rule "old read beat arrives" stale.rbeat[t][b].valid ==> begin receive_beat(stale, t, b); endrule;
endruleset;

-- release in per-stream order

ruleset s: slot_t do
  rule "release R beat"
    read_order[s].n > 0 &
    (rtags[read_order[s].q[0]].err | rtags[read_order[s].q[0]].arrived[read_order[s].next % BEATS])
  ==>
  var t: rtag_t;
  var last: boolean;
  var done: boolean;
  var data: data_t;
  begin
    -- the arrival check tied each beat to its owner, so the owner stands for its data
    t := read_order[s].q[0];
    done := read_order[s].next = rtags[t].beats;
    last := done & rtags[t].last;
    if rtags[t].err then
      undefine data;
      check_r(rtags[t].id, true, data, last);
    else
      data.owner := rtags[t].owner;
      data.beat := read_order[s].next;
      check_r(rtags[t].id, false, data, last);
    endif;
    if done then
      clear_rtag(t);
      if read_order[s].n > 1 then read_order[s].q[0] := read_order[s].q[1]; endif;
      undefine read_order[s].q[read_order[s].n - 1];
      read_order[s].n := read_order[s].n - 1;
      read_order[s].next := 0;
      if last then
        slots[s].busy := slots[s].busy - 1;
        release_slots();
      endif;
    else
      read_order[s].next := read_order[s].next + 1;
    endif;
  endrule;

  rule "retire write"
    write_order[s].n > 0 & wtags[write_order[s].q[0]].acked
  ==>
  var t: wtag_t;
  var g: group_t;
  begin
    t := write_order[s].q[0];
    g := wtags[t].group;
    if wtags[t].last then
      check_b(wtags[t].id, wtags[t].err);
      slots[s].busy := slots[s].busy - 1;
      slots[s].writes[g] := slots[s].writes[g] - 1;
      update_holds(s);
    endif;
    clear_wtag(t);
    for k: 0..WR_TAGS-2 do
      if k + 1 < write_order[s].n then write_order[s].q[k] := write_order[s].q[k + 1]; endif;
    endfor;
    undefine write_order[s].q[write_order[s].n - 1];
    write_order[s].n := write_order[s].n - 1;
    release_slots();
  endrule;
endruleset;

-- core reset and drain

rule "core reset"
  epoch < RESETS
==>
begin
  stale := current;
  clear_network(current);
  reset_block();
  reset_axi();
  epoch := 1;
endrule;

rule "drain ends"
  draining & (BREAK = 1 | network_empty(stale))
==>
begin
  draining := false;
  for d: dest_t do pool[d] := CREDIT_INIT; endfor;
endrule;

startstate
begin
  epoch := 0;
  clear_network(current);
  clear_network(stale);
  reset_block();
  reset_axi();
  draining := false;
  for d: dest_t do pool[d] := CREDIT_INIT; endfor;
endstartstate;

-- properties

function credits_held(d: dest_t): 0..4*CREDIT_INIT+RD_TAGS+WR_TAGS;
var n: 0..4*CREDIT_INIT+RD_TAGS+WR_TAGS;
begin
  n := pool[d];
  for t: rtag_t do
    if current.rreq[t].valid & current.rreq[t].dest = d then n := n + 1; endif;
  endfor;
  for t: wtag_t do
    if current.wreq[t].valid & current.wreq[t].dest = d then n := n + 1; endif;
  endfor;
  return n;
end;

function rtag_places(t: rtag_t): 0..SLOTS*WINDOW;
var n: 0..SLOTS*WINDOW;
begin
  n := 0;
  for s: slot_t do
    for j: 0..WINDOW-1 do
      if j < read_order[s].n & read_order[s].q[j] = t then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function wtag_places(t: wtag_t): 0..SLOTS*WR_TAGS;
var n: 0..SLOTS*WR_TAGS;
begin
  n := 0;
  for s: slot_t do
    for j: 0..WR_TAGS-1 do
      if j < write_order[s].n & write_order[s].q[j] = t then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

invariant "destination credits are conserved"
  draining | forall d: dest_t do credits_held(d) = CREDIT_INIT endforall;

invariant "each busy read tag is in exactly one stream order"
  forall t: rtag_t do rtag_places(t) = (rtags[t].busy ? 1 : 0) endforall;

invariant "each busy write tag is in exactly one stream order"
  forall t: wtag_t do wtag_places(t) = (wtags[t].busy ? 1 : 0) endforall;

invariant "one stream slot per ID"
  forall s: slot_t do forall r: slot_t do
    (s != r & slots[s].valid & slots[r].valid) -> slots[s].id != slots[r].id
  endforall endforall;

liveness "every accepted burst completes"
  quiet();
