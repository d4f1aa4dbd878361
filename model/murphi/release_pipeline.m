-- Read release pipeline of rls_initiator, cycle by cycle

const
  BREAK: 0;
  IDS: 2;
  SLOTS: 2;
  TAGS: 2;
  WINDOW: 2;
  BEATS: 2;
  MAX_PACKETS: 1;
  AR_DEPTH: 2;
  R_DEPTH: 2;
  WRITE_QUEUE: 2;

type
  id_t: 0..IDS-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  beat_t: 0..BEATS-1;
  npackets_t: 1..MAX_PACKETS;
  packet_t: 0..MAX_PACKETS-1;
  busy_t: 0..AR_DEPTH+4;

  ar_entry: record
    id: id_t;
    slot: slot_t;
    packets: npackets_t;
    next: packet_t;
  end;

  tag_rec: record
    busy: boolean;
    slot: slot_t;
    last: boolean;
    outstanding: array [beat_t] of boolean;
    written: array [beat_t] of boolean;
    released: array [beat_t] of boolean;
    has_link: boolean;
    link: tag_t;
  end;

  stream_rec: record
    valid: boolean;
    id: id_t;
    busy: busy_t;
    writes: 0..1;
    count: 0..WINDOW;
    has_head: boolean;
    head: tag_t;
    beat: beat_t;
    tail: tag_t;
    ready: boolean;
    masked: boolean;
  end;

  beat_ref: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
    beat: beat_t;
  end;

var
  ar_head: record valid: boolean; id: id_t; packets: npackets_t; end;
  ar_queue: record n: 0..AR_DEPTH; q: array [0..AR_DEPTH-1] of ar_entry; end;
  streams: array [slot_t] of stream_rec;
  tags: array [tag_t] of tag_rec;
  write_queue: array [beat_t] of record n: 0..WRITE_QUEUE; q: array [0..WRITE_QUEUE-1] of tag_t; end;
  rx_stage: beat_ref;
  run: record valid: boolean; slot: slot_t; end;
  read_stage: beat_ref;
  data_stage: beat_ref;
  expected: array [slot_t] of record n: 0..TAGS+R_DEPTH; q: array [0..TAGS+R_DEPTH-1] of tag_t; beat: beat_t; end;
  r_queue: record n: 0..R_DEPTH; q: array [0..R_DEPTH-1] of beat_ref; end;
  credits: 0..R_DEPTH;
  pointer: slot_t;

procedure clear_ref(var r: beat_ref);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tags[t];
  tags[t].busy := false;
end;

procedure clear_stream(s: slot_t);
begin
  undefine streams[s];
  streams[s].valid := false;
  streams[s].busy := 0;
  streams[s].writes := 0;
  streams[s].count := 0;
  streams[s].has_head := false;
  streams[s].ready := false;
  streams[s].masked := false;
end;

function slot_of(i: id_t): 0..SLOTS;
begin
  for s: slot_t do
    if streams[s].valid & streams[s].id = i then return s; endif;
  endfor;
  return SLOTS;
end;

function free_slot(): 0..SLOTS;
begin
  for s: slot_t do
    if !streams[s].valid then return s; endif;
  endfor;
  return SLOTS;
end;

function free_tag(): 0..TAGS;
begin
  for t: tag_t do
    if !tags[t].busy then return t; endif;
  endfor;
  return TAGS;
end;

function beat_written(s: slot_t): boolean;
begin
  return streams[s].has_head & tags[streams[s].head].written[streams[s].beat];
end;

-- oldest AR queue entry whose stream has window space
function read_choice(): 0..AR_DEPTH;
begin
  for j: 0..AR_DEPTH-1 do
    if j < ar_queue.n & streams[ar_queue.q[j].slot].count < WINDOW then
      return j;
    endif;
  endfor;
  return AR_DEPTH;
end;

-- one core_clk cycle; the parameters are the inputs of the cycle
ruleset ar_id: id_t; ar_packets: npackets_t; present: boolean; write: 0..IDS+SLOTS;
        rx: 0..TAGS; rx_beat: beat_t; rready: boolean do
rule "clock"
  (present -> !ar_head.valid) &
  (write < IDS -> (slot_of(write) = SLOTS -> free_slot() != SLOTS) & (slot_of(write) != SLOTS -> streams[slot_of(write)].writes = 0)) &
  (write >= IDS & write < IDS + SLOTS -> streams[write - IDS].writes = 1) &
  (rx < TAGS -> tags[rx].busy & tags[rx].outstanding[rx_beat]) &
  (rx = TAGS -> rx_beat = 0) &
  (!present -> ar_id = 0 & ar_packets = 1)
==>
var old: array [slot_t] of stream_rec;
var t: 0..TAGS;
var j: 0..AR_DEPTH;
var s: 0..SLOTS;
var g: 0..SLOTS;
var grant: 0..SLOTS;
var b: beat_t;
var new_slot: 0..SLOTS;
var aw_new: 0..IDS;
var next_ready: array [slot_t] of boolean;
var aw_done: 0..SLOTS;
var read_bank: 0..BEATS;
begin
  -- per-stream ready, registered from the arrival bits and heads at the start of the cycle
  for k: slot_t do
    next_ready[k] := beat_written(k) & !(run.valid & run.slot = k);
  endfor;
  old := streams;
  aw_new := IDS;
  aw_done := SLOTS;
  if write < IDS then aw_new := write; endif;
  if write >= IDS & write < IDS + SLOTS then aw_done := write - IDS; endif;

  -- R queue drains on RREADY and returns a credit
  if rready & r_queue.n > 0 then
    alias o: r_queue.q[0] do
      alias x: expected[o.slot] do
        assert x.n > 0 & x.q[0] = o.tag & x.beat = o.beat "R beat out of stream order";
        if o.beat = BEATS - 1 then
          for k: 0..TAGS+R_DEPTH-2 do
            if k + 1 < x.n then x.q[k] := x.q[k + 1]; endif;
          endfor;
          undefine x.q[x.n - 1];
          x.n := x.n - 1;
          x.beat := 0;
        else
          x.beat := x.beat + 1;
        endif;
      endalias;
    endalias;
    for k: 0..R_DEPTH-2 do
      if k + 1 < r_queue.n then r_queue.q[k] := r_queue.q[k + 1]; endif;
    endfor;
    clear_ref(r_queue.q[r_queue.n - 1]);
    r_queue.n := r_queue.n - 1;
    credits := credits + 1;
  endif;

  -- read data enters the R queue
  if data_stage.valid then
    assert r_queue.n < R_DEPTH "R queue overflow";
    r_queue.q[r_queue.n] := data_stage;
    r_queue.n := r_queue.n + 1;
  endif;
  clear_ref(data_stage);

  -- SRAM read of the granted beat; the tag frees once its last beat is read out
  read_bank := BEATS;
  if read_stage.valid then
    alias o: read_stage do
      assert tags[o.tag].busy & tags[o.tag].written[o.beat] "beat read before it was written";
      read_bank := o.beat;
      data_stage := o;
      if o.beat = BEATS - 1 then
        if tags[o.tag].last then
          streams[o.slot].busy := streams[o.slot].busy - 1;
        endif;
        clear_tag(o.tag);
      endif;
    endalias;
  endif;
  clear_ref(read_stage);

  -- write queue into the SRAM; a read of the same bank group wins
  for bank: beat_t do
    if write_queue[bank].n > 0 & read_bank != bank then
      t := write_queue[bank].q[0];
      tags[t].written[bank] := true;
      for k: 0..WRITE_QUEUE-2 do
        if k + 1 < write_queue[bank].n then write_queue[bank].q[k] := write_queue[bank].q[k + 1]; endif;
      endfor;
      undefine write_queue[bank].q[write_queue[bank].n - 1];
      write_queue[bank].n := write_queue[bank].n - 1;
    endif;
  endfor;

  -- parsed RX beat joins its bank group's write queue
  if rx_stage.valid then
    alias q: write_queue[rx_stage.beat] do
      assert q.n < WRITE_QUEUE "write queue overflow";
      q.q[q.n] := rx_stage.tag;
      q.n := q.n + 1;
    endalias;
  endif;
  clear_ref(rx_stage);
  if rx < TAGS then
    tags[rx].outstanding[rx_beat] := false;
    rx_stage.valid := true;
    rx_stage.tag := rx;
    rx_stage.beat := rx_beat;
  endif;

  -- grant: continue a run within its packet, else round robin over ready and unmasked streams
  grant := SLOTS;
  if credits > 0 then
    if run.valid & beat_written(run.slot) then
      grant := run.slot;
    else
      undefine run;
      run.valid := false;
      for k: 0..SLOTS-1 do
        g := (pointer + k) % SLOTS;
        if grant = SLOTS & old[g].ready & (BREAK = 1 | !old[g].masked) then
          grant := g;
        endif;
      endfor;
    endif;
  else
    undefine run;
    run.valid := false;
  endif;
  for k: slot_t do streams[k].masked := false; endfor;
  if grant < SLOTS then
    alias st: streams[grant] do
      assert st.has_head "grant of a stream with no head";
      t := st.head;
      b := st.beat;
      assert !tags[t].released[b] "beat released twice";
      tags[t].released[b] := true;
      credits := credits - 1;
      read_stage.valid := true;
      read_stage.slot := grant;
      read_stage.tag := t;
      read_stage.beat := b;
      st.masked := true;
      if b = BEATS - 1 then
        -- follow the link, forwarded from this cycle's write
        st.count := st.count - 1;
        if tags[t].has_link then
          st.head := tags[t].link;
        else
          st.has_head := false;
          undefine st.head;
          undefine st.tail;
        endif;
        st.beat := 0;
        undefine run;
        run.valid := false;
      else
        st.beat := b + 1;
        run.valid := true;
        run.slot := grant;
      endif;
      pointer := (grant + 1) % SLOTS;
    endalias;
  endif;


  -- issue one read packet from the oldest burst that can proceed
  j := read_choice();
  t := free_tag();
  if j < AR_DEPTH & t < TAGS then
    alias e: ar_queue.q[j] do
      s := e.slot;
      for k: 0..AR_DEPTH-1 do
        if k < j then assert ar_queue.q[k].slot != s "a read passed an older read of its stream"; endif;
      endfor;
      tags[t].busy := true;
      tags[t].slot := s;
      tags[t].last := e.next = e.packets - 1;
      tags[t].has_link := false;
      for k: beat_t do
        tags[t].outstanding[k] := true;
        tags[t].written[k] := false;
        tags[t].released[k] := false;
      endfor;
      alias st: streams[s] do
        if st.has_head then
          tags[st.tail].has_link := true;
          tags[st.tail].link := t;
        else
          st.has_head := true;
          st.head := t;
          st.beat := 0;
        endif;
        st.tail := t;
        st.count := st.count + 1;
      endalias;
      expected[s].q[expected[s].n] := t;
      expected[s].n := expected[s].n + 1;
      if tags[t].last then
        for k: 0..AR_DEPTH-2 do
          if k >= j & k + 1 < ar_queue.n then ar_queue.q[k] := ar_queue.q[k + 1]; endif;
        endfor;
        undefine ar_queue.q[ar_queue.n - 1];
        ar_queue.n := ar_queue.n - 1;
      else
        e.next := e.next + 1;
      endif;
    endalias;
  endif;

  -- write side: a burst completes, or a new one is looked up
  if aw_done < SLOTS then
    streams[aw_done].writes := 0;
    streams[aw_done].busy := streams[aw_done].busy - 1;
  endif;
  new_slot := SLOTS;
  if aw_new < IDS then
    s := slot_of(aw_new);
    if s = SLOTS then
      s := free_slot();
      clear_stream(s);
      streams[s].valid := true;
      streams[s].id := aw_new;
      new_slot := s;
    endif;
    streams[s].writes := 1;
    streams[s].busy := streams[s].busy + 1;
  endif;

  -- AR lookup; two new IDs in one cycle leave the read for the next
  if ar_head.valid & ar_queue.n < AR_DEPTH then
    s := slot_of(ar_head.id);
    if s = SLOTS & !(aw_new < IDS & new_slot < SLOTS) & free_slot() != SLOTS then
      s := free_slot();
      clear_stream(s);
      streams[s].valid := true;
      streams[s].id := ar_head.id;
    endif;
    if s < SLOTS then
      streams[s].busy := streams[s].busy + 1;
      ar_queue.q[ar_queue.n].id := ar_head.id;
      ar_queue.q[ar_queue.n].slot := s;
      ar_queue.q[ar_queue.n].packets := ar_head.packets;
      ar_queue.q[ar_queue.n].next := 0;
      ar_queue.n := ar_queue.n + 1;
      undefine ar_head;
      ar_head.valid := false;
    endif;
  endif;
  if present then
    ar_head.valid := true;
    ar_head.id := ar_id;
    ar_head.packets := ar_packets;
  endif;

  for k: slot_t do
    if streams[k].valid then streams[k].ready := next_ready[k]; endif;
  endfor;

  -- a slot frees with nothing queued or outstanding
  for k: slot_t do
    if streams[k].valid & streams[k].busy = 0 & streams[k].count = 0 then
      clear_stream(k);
    endif;
  endfor;
endrule;
endruleset;

startstate
begin
  undefine ar_head;
  ar_head.valid := false;
  undefine ar_queue;
  ar_queue.n := 0;
  for s: slot_t do
    clear_stream(s);
    undefine expected[s];
    expected[s].n := 0;
    expected[s].beat := 0;
  endfor;
  for t: tag_t do clear_tag(t); endfor;
  for b: beat_t do
    undefine write_queue[b];
    write_queue[b].n := 0;
  endfor;
  clear_ref(rx_stage);
  undefine run;
  run.valid := false;
  clear_ref(read_stage);
  clear_ref(data_stage);
  undefine r_queue;
  r_queue.n := 0;
  for k: 0..R_DEPTH-1 do r_queue.q[k].valid := false; endfor;
  credits := R_DEPTH;
  pointer := 0;
endstartstate;

invariant "R credits cover the beats in flight"
  credits + r_queue.n + (read_stage.valid ? 1 : 0) + (data_stage.valid ? 1 : 0) = R_DEPTH;

invariant "one stream slot per ID"
  forall s: slot_t do forall r: slot_t do
    (s != r & streams[s].valid & streams[r].valid) -> streams[s].id != streams[r].id
  endforall endforall;
