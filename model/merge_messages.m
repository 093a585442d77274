-- ----------------------------------------------------------------
-- merge_messages.m  Merge protocol between nodes, beams and top
-- ----------------------------------------------------------------

-- Shot numbers are scaled from 8 key bits to 3 (8 shots), so the
-- window of 128 becomes 4, the stale age 64 becomes 2, the epoch of 64
-- shots becomes 2, and the top's 120 becomes 3. A record keeps its true
-- age, from which the key that the hardware sees is derived.

const
  FAULT:       0;    -- 0 for the design, else a deliberately wrong rule (model.mk)
  RECORDS:     3;    -- records injected over a run
  FIFO_DEPTH:  2;
  AGE_CAP:     8;    -- 8 stands for 8 or more
  SHOTS:       8;    -- shot numbers seen in a key
  HALF:        4;
  STALE_AGE:   2;
  EPOCH:       2;
  TOP_LIMIT:   3;
  BEAM_HOLD:   2;
  STREAK:      5;
  SHOT_LIMIT:  0;    -- shot ticks over a run
  MASKING:     true;
  BEAM1_RECORDS: true;
  LINE:        false;  -- records on channel 0 only

type
  id_t:    0..RECORDS;
  age_t:   0..AGE_CAP;
  time_t:  0..1;
  tag_t:   0..2;
  beam_t:  0..1;
  chan_t:  0..1;
  key_t:   0..15;
  kind_t:  enum { K_RECORD, K_BOUND, K_NONE };
  state_t: enum { S_UNUSED, S_LIVE, S_OUT, S_DROPPED };
  act_t:   enum { A_NONE, A_DISC_A, A_DISC_B, A_MOVE_A, A_MOVE_B };

  record_t: record
    status: state_t;
    age:    age_t;
    time:   time_t;
    tag:    tag_t;
    beam:   beam_t;
  end;

  bound_t: record
    kind: kind_t;
    age:  age_t;
    time: time_t;
  end;

  view_t: record
    kind:  kind_t;
    age:   age_t;
    time:  time_t;
    stale: boolean;
    disc:  boolean;
    id:    id_t;
  end;

  decision_t: record
    act:   act_t;
    bound: bound_t;
    hold:  boolean;
  end;

  node_t: record
    buf:   array [0..1] of id_t;
    count: 0..2;
    bound: bound_t;
  end;

  released_t: record
    valid: boolean;
    age:   age_t;
    time:  time_t;
    tag:   tag_t;
  end;

  prev_t: record
    valid: boolean;
    age:   age_t;
    time:  time_t;
  end;

var
  rec:       array [1..RECORDS] of record_t;
  injected:  0..RECORDS;
  phase:     0..EPOCH-1;
  shots:     0..SHOT_LIMIT;

  -- environment of each beam
  env_bound: array [beam_t] of bound_t;
  env_tag:   array [beam_t] of tag_t;
  flush:     array [beam_t] of boolean;
  mask:      array [beam_t] of boolean;
  last_in:   array [beam_t] of prev_t;

  -- channel FIFO, reads in flight, prefetch
  fifo:      array [beam_t] of array [chan_t] of array [0..FIFO_DEPTH-1] of id_t;
  fifo_n:    array [beam_t] of array [chan_t] of 0..FIFO_DEPTH;
  fifo_new:  array [beam_t] of array [chan_t] of boolean;
  read1:     array [beam_t] of array [chan_t] of id_t;
  read2:     array [beam_t] of array [chan_t] of id_t;
  pf:        array [beam_t] of array [chan_t] of array [0..2] of id_t;
  pf_n:      array [beam_t] of array [chan_t] of 0..3;
  last_rel:  array [beam_t] of array [chan_t] of released_t;

  -- beam nodes and port
  leaf:      array [beam_t] of node_t;
  root:      array [beam_t] of node_t;
  ready_q:   array [beam_t] of boolean;
  port_v:    array [beam_t] of boolean;
  port_id:   array [beam_t] of id_t;
  port_b:    array [beam_t] of bound_t;

  -- top input register, port buffer, credits and node
  credit:    array [beam_t] of array [0..2] of boolean;
  in_reg:    array [beam_t] of id_t;
  in_b:      array [beam_t] of bound_t;
  slot:      array [beam_t] of array [0..3] of id_t;
  slot_n:    array [beam_t] of 0..4;
  top_b:     array [beam_t] of bound_t;
  top:       node_t;

  -- checks
  prev_all:  prev_t;
  streak:    array [beam_t] of 0..STREAK;

------------------------------------------------------------------------
-- keys and compare
------------------------------------------------------------------------

function key_of(age: age_t; time: time_t): key_t;
begin
  assert age < SHOTS "key of an ambiguous age";
  return ((SHOTS - age) % SHOTS) * 2 + time;
end;

function beam_stale(age: age_t): boolean;
begin
  return age > STALE_AGE & age < HALF;
end;

function top_stale(age: age_t): boolean;
begin
  return age > STALE_AGE;
end;

-- a smaller than b under the stale rule and the signed difference
function less(a: view_t; b: view_t): boolean;
var d: 0..63;
begin
  if a.stale != b.stale then
    return a.stale;
  end;
  d := (key_of(a.age, a.time) + 16 - key_of(b.age, b.time)) % 16;
  return d >= 8;
end;

function same(a: view_t; b: view_t): boolean;
begin
  return a.stale = b.stale & key_of(a.age, a.time) = key_of(b.age, b.time);
end;

-- true order on ages, for the checks only
function not_after(a_age: age_t; a_time: time_t; b_age: age_t; b_time: time_t): boolean;
begin
  return a_age > b_age | (a_age = b_age & a_time <= b_time);
end;

------------------------------------------------------------------------
-- views
------------------------------------------------------------------------

function none_view(): view_t;
var v: view_t;
begin
  v.kind := K_NONE; v.age := 0; v.time := 0;
  v.stale := false; v.disc := false; v.id := 0;
  return v;
end;

function bound_view(b: bound_t; top_level: boolean): view_t;
var v: view_t;
begin
  if b.kind = K_NONE then
    return none_view();
  end;
  v.kind := K_BOUND; v.age := b.age; v.time := b.time; v.id := 0; v.disc := false;
  if top_level then
    v.stale := top_stale(b.age);
  else
    v.stale := beam_stale(b.age);
  end;
  return v;
end;

function record_view(i: id_t; top_level: boolean): view_t;
var v: view_t;
begin
  v.kind := K_RECORD; v.age := rec[i].age; v.time := rec[i].time; v.id := i;
  if top_level then
    v.stale := top_stale(rec[i].age);
    v.disc := rec[i].age >= TOP_LIMIT;
  else
    v.stale := beam_stale(rec[i].age);
    v.disc := rec[i].tag = 2;
  end;
  return v;
end;

function node_view(n: node_t; top_level: boolean): view_t;
begin
  if n.count > 0 then
    return record_view(n.buf[0], top_level);
  end;
  return bound_view(n.bound, top_level);
end;

function env_view(b: beam_t): view_t;
var v: bound_t;
begin
  v := env_bound[b];
  if flush[b] then
    if FAULT = 4 then
      -- flush presented as the largest key instead of the flag
      v.kind := K_BOUND; v.age := 1; v.time := 1;
      return bound_view(v, false);
    end;
    return none_view();
  end;
  return bound_view(v, false);
end;

function pending(b: beam_t; c: chan_t): boolean;
begin
  return read1[b][c] != 0 | read2[b][c] != 0 | fifo_n[b][c] > (fifo_new[b][c] ? 1 : 0);
end;

function channel_view(b: beam_t; c: chan_t): view_t;
var v: bound_t;
begin
  if pf_n[b][c] > 0 then
    return record_view(pf[b][c][0], false);
  end;
  if pending(b, c) & FAULT != 1 then
    v.kind := K_BOUND;
    if last_rel[b][c].valid & last_rel[b][c].tag < 2 then
      v.age := last_rel[b][c].age; v.time := last_rel[b][c].time;
    else
      v.age := HALF - 1; v.time := 0;
    end;
    return bound_view(v, false);
  end;
  return env_view(b);
end;

function top_view(b: beam_t): view_t;
var v: bound_t;
begin
  if slot_n[b] > 0 then
    return record_view(slot[b][0], true);
  end;
  if mask[b] then
    return none_view();
  end;
  v := top_b[b];
  if v.kind = K_BOUND & v.age >= TOP_LIMIT then
    v.age := TOP_LIMIT; v.time := 0;
  end;
  return bound_view(v, true);
end;

------------------------------------------------------------------------
-- one 2:1 node
------------------------------------------------------------------------

function decide(a: view_t; b: view_t; room: boolean): decision_t;
var d: decision_t; w: view_t; take_a: boolean;
begin
  d.act := A_NONE; d.hold := false;
  d.bound.kind := K_NONE; d.bound.age := 0; d.bound.time := 0;
  if a.kind = K_RECORD & a.disc then
    d.act := A_DISC_A; d.hold := true;
    return d;
  end;
  if b.kind = K_RECORD & b.disc then
    d.act := A_DISC_B; d.hold := true;
    return d;
  end;
  if a.kind = K_NONE & b.kind = K_NONE then
    return d;
  end;
  if b.kind = K_NONE then
    take_a := true;
  elsif a.kind = K_NONE then
    take_a := false;
  elsif same(a, b) then
    take_a := a.kind = K_RECORD | b.kind != K_RECORD;
  else
    take_a := less(a, b);
  end;
  if take_a then w := a; else w := b; end;
  d.bound.kind := K_BOUND; d.bound.age := w.age; d.bound.time := w.time;
  if w.kind = K_RECORD & room then
    if take_a then d.act := A_MOVE_A; else d.act := A_MOVE_B; end;
  end;
  return d;
end;

procedure push(var n: node_t; i: id_t);
begin
  assert n.count < 2 "node buffer written while full";
  n.buf[n.count] := i;
  n.count := n.count + 1;
end;

procedure pop(var n: node_t);
begin
  assert n.count > 0 "node buffer popped while empty";
  n.buf[0] := n.buf[1];
  n.buf[1] := 0;
  n.count := n.count - 1;
end;

procedure settle(var n: node_t; d: decision_t);
begin
  if !d.hold then
    n.bound := d.bound;
    if n.bound.kind = K_NONE then
      undefine n.bound.age; undefine n.bound.time;
    end;
  end;
end;

procedure drop(i: id_t);
begin
  assert rec[i].status = S_LIVE "record dropped twice";
  rec[i].status := S_DROPPED;
  undefine rec[i].age; undefine rec[i].time; undefine rec[i].tag; undefine rec[i].beam;
end;

------------------------------------------------------------------------
-- checks
------------------------------------------------------------------------

procedure check_order(var p: prev_t; i: id_t);
begin
  if p.valid & p.age < AGE_CAP & rec[i].age < AGE_CAP then
    assert not_after(p.age, p.time, rec[i].age, rec[i].time) "records leave out of key order";
  end;
  p.valid := true; p.age := rec[i].age; p.time := rec[i].time;
end;

procedure release(i: id_t);
var b: beam_t;
begin
  assert rec[i].status = S_LIVE "record released twice";
  b := rec[i].beam;
  if !mask[b] then
    check_order(prev_all, i);
  end;
  rec[i].status := S_OUT;
  undefine rec[i].age; undefine rec[i].time; undefine rec[i].tag; undefine rec[i].beam;
end;

function places(i: id_t): 0..64;
var n: 0..64;
begin
  n := 0;
  for b: beam_t do
    for c: chan_t do
      for k := 0 to FIFO_DEPTH-1 do if fifo[b][c][k] = i then n := n + 1; end; end;
      if read1[b][c] = i then n := n + 1; end;
      if read2[b][c] = i then n := n + 1; end;
      for k := 0 to 2 do if pf[b][c][k] = i then n := n + 1; end; end;
    end;
    for k := 0 to 1 do
      if leaf[b].buf[k] = i then n := n + 1; end;
      if root[b].buf[k] = i then n := n + 1; end;
    end;
    if port_v[b] & port_id[b] = i then n := n + 1; end;
    if in_reg[b] = i then n := n + 1; end;
    for k := 0 to 3 do if slot[b][k] = i then n := n + 1; end; end;
  end;
  for k := 0 to 1 do if top.buf[k] = i then n := n + 1; end; end;
  return n;
end;

function live(): boolean;
begin
  for i := 1 to RECORDS do
    if rec[i].status = S_LIVE then return true; end;
  end;
  return false;
end;

------------------------------------------------------------------------
-- shot and epoch
------------------------------------------------------------------------

procedure age_bound(var b: bound_t);
begin
  if b.kind != K_NONE & b.age < AGE_CAP then b.age := b.age + 1; end;
end;

procedure age_prev(var p: prev_t);
begin
  if p.valid & p.age < AGE_CAP then p.age := p.age + 1; end;
end;

procedure shot_tick();
var epoch: boolean;
begin
  phase := (phase + 1) % EPOCH;
  shots := shots + 1;
  epoch := phase = 0;
  for i := 1 to RECORDS do
    if rec[i].status = S_LIVE then
      if rec[i].age < AGE_CAP then rec[i].age := rec[i].age + 1; end;
      if epoch & rec[i].tag < 2 then rec[i].tag := rec[i].tag + 1; end;
    end;
  end;
  for b: beam_t do
    age_bound(env_bound[b]);
    if epoch & env_tag[b] < 2 then env_tag[b] := env_tag[b] + 1; end;
    if env_tag[b] = 2 & env_bound[b].kind = K_BOUND then
      env_bound[b].age := BEAM_HOLD; env_bound[b].time := 0;
    end;
    for c: chan_t do
      if last_rel[b][c].valid then
        if last_rel[b][c].age < AGE_CAP then last_rel[b][c].age := last_rel[b][c].age + 1; end;
        if epoch & last_rel[b][c].tag < 2 then last_rel[b][c].tag := last_rel[b][c].tag + 1; end;
      end;
    end;
    age_bound(leaf[b].bound);
    age_bound(root[b].bound);
    age_bound(port_b[b]);
    age_bound(in_b[b]);
    age_bound(top_b[b]);
    -- only a word of the current shot limits the next one
    last_in[b].valid := false; undefine last_in[b].age; undefine last_in[b].time;
  end;
  age_bound(top.bound);
  age_prev(prev_all);
end;

------------------------------------------------------------------------
-- start
------------------------------------------------------------------------

procedure clear_node(var n: node_t);
begin
  n.buf[0] := 0; n.buf[1] := 0; n.count := 0;
  n.bound.kind := K_NONE; undefine n.bound.age; undefine n.bound.time;
end;

startstate
begin
  for i := 1 to RECORDS do
    rec[i].status := S_UNUSED;
    undefine rec[i].age; undefine rec[i].time; undefine rec[i].tag; undefine rec[i].beam;
  end;
  injected := 0;
  phase := 0;
  shots := 0;
  for b: beam_t do
    env_bound[b].kind := K_BOUND; env_bound[b].age := 0; env_bound[b].time := 0;
    env_tag[b] := 0;
    flush[b] := false;
    mask[b] := false;
    for c: chan_t do
      for k := 0 to FIFO_DEPTH-1 do fifo[b][c][k] := 0; end;
      fifo_n[b][c] := 0;
      fifo_new[b][c] := false;
      read1[b][c] := 0;
      read2[b][c] := 0;
      for k := 0 to 2 do pf[b][c][k] := 0; end;
      pf_n[b][c] := 0;
      last_rel[b][c].valid := false;
      undefine last_rel[b][c].age; undefine last_rel[b][c].time; undefine last_rel[b][c].tag;
    end;
    clear_node(leaf[b]);
    clear_node(root[b]);
    ready_q[b] := false;
    port_v[b] := false;
    port_id[b] := 0;
    port_b[b].kind := K_NONE; undefine port_b[b].age; undefine port_b[b].time;
    for k := 0 to 2 do credit[b][k] := false; end;
    for k := 0 to 3 do slot[b][k] := 0; end;
    slot_n[b] := 0;
    in_reg[b] := 0;
    in_b[b].kind := K_NONE; undefine in_b[b].age; undefine in_b[b].time;
    top_b[b].kind := K_NONE; undefine top_b[b].age; undefine top_b[b].time;
    last_in[b].valid := false; undefine last_in[b].age; undefine last_in[b].time;
    streak[b] := 0;
  end;
  clear_node(top);
  prev_all.valid := false; undefine prev_all.age; undefine prev_all.time;
end;

------------------------------------------------------------------------
-- one clock cycle, with the environment's choice for it
------------------------------------------------------------------------

-- Words on one link are written in time order, and the bound never
-- passes a word that the read side cannot see yet.
function allowed(action: 0..14; full: boolean): boolean;
var b: beam_t; c: chan_t; t: time_t; ok: boolean;
begin
  -- once both beams are flushed the recorder takes every record and the
  -- shot stops, so the drain is deterministic
  if flush[0] & flush[1] then
    return action = 0 & !full;
  end;
  if full & top.count = 0 then
    return false;
  end;
  if action >= 1 & action <= 8 then
    b := (action - 1) / 4; c := ((action - 1) / 2) % 2; t := (action - 1) % 2;
    ok := injected < RECORDS & !flush[b] & fifo_n[b][c] < FIFO_DEPTH & !(b = 1 & (c = 1 | !BEAM1_RECORDS)) & !(LINE & c = 1);
    if ok & last_in[b].valid then
      ok := not_after(last_in[b].age, last_in[b].time, 0, t);
    end;
    if ok & env_bound[b].kind = K_BOUND then
      ok := not_after(env_bound[b].age, env_bound[b].time, 0, t);
    end;
    return ok;
  elsif action = 9 | action = 10 then
    b := action - 9;
    if flush[b] | env_bound[b].age = 0 | shots > 0 & !BEAM1_RECORDS then
      return false;
    end;
    for y: chan_t do
      if fifo_new[b][y] then
        if !not_after(0, 0, rec[fifo[b][y][fifo_n[b][y]-1]].age, rec[fifo[b][y][fifo_n[b][y]-1]].time) then
          return false;
        end;
      end;
    end;
    return true;
  elsif action = 11 then
    return shots < SHOT_LIMIT;
  elsif action = 12 | action = 13 then
    return !flush[action - 12] & !(LINE & injected < RECORDS);
  elsif action = 14 then
    return MASKING & !mask[1];
  end;
  return true;
end;

-- action: 0 none, 1..8 write (beam, channel, time), 9..10 raise the
-- bound of a beam to the current shot, 11 shot, 12..13 flush a beam,
-- 14 mask beam 1
ruleset action: 0..14; full: boolean do
rule "cycle"
  allowed(action, full)
==>
var
  cv:       array [beam_t] of array [chan_t] of view_t;
  lv, rv, tv: array [beam_t] of view_t;
  ld, rd:   array [beam_t] of decision_t;
  td:       decision_t;
  ch_pop:   array [beam_t] of array [chan_t] of boolean;
  leaf_pop, root_pop, top_pop: array [beam_t] of boolean;
  send:     array [beam_t] of boolean;
  next_ready: array [beam_t] of boolean;
  credits:  0..3;
  pop_n:    0..1;
  arrive:   id_t;
  dropped:  boolean;
  eb:       beam_t;
  ec:       chan_t;
  t:        time_t;
begin
  -- throughput at the port: while a beam's root holds records and the
  -- top takes every record of that beam that it finds, the port buffer
  -- never runs dry
  for x: beam_t do
    if streak[x] = STREAK & root[x].count > 0 then
      assert slot_n[x] > 0 "port buffer ran dry while its beam held records";
    end;
  end;

  -- what every node input presents
  for x: beam_t do
    for y: chan_t do
      cv[x][y] := channel_view(x, y);
      ch_pop[x][y] := false;
    end;
    lv[x] := node_view(leaf[x], false);
    rv[x] := node_view(root[x], false);
    tv[x] := top_view(x);
  end;

  -- top node and output FIFO
  td := decide(tv[0], tv[1], top.count < 2);
  if top.count > 0 & !full then
    release(top.buf[0]);
    pop(top);
  end;
  for x: beam_t do top_pop[x] := false; end;
  switch td.act
    case A_MOVE_A: push(top, slot[0][0]); top_pop[0] := true;
    case A_MOVE_B: push(top, slot[1][0]); top_pop[1] := true;
    case A_DISC_A: drop(slot[0][0]); top_pop[0] := true;
    case A_DISC_B: drop(slot[1][0]); top_pop[1] := true;
  else
  end;
  settle(top, td);

  for x: beam_t do
    -- streak of cycles in which the top took this beam's record
    if root[x].count > 0 & (slot_n[x] = 0 | td.act = (x = 0 ? A_MOVE_A : A_MOVE_B)) then
      if streak[x] < STREAK then streak[x] := streak[x] + 1; end;
    else
      streak[x] := 0;
    end;

    -- credit for the next cycle, from entries, the input register, pops
    -- and credits out; the input register counts as a fifth slot
    credits := (credit[x][0] ? 1 : 0) + (credit[x][1] ? 1 : 0) + (credit[x][2] ? 1 : 0);
    pop_n := top_pop[x] ? 1 : 0;
    if FAULT = 5 then pop_n := 0; end;
    if FAULT = 2 then
      -- input register left out of the count
      next_ready[x] := slot_n[x] + credits <= 4 + pop_n;
    elsif FAULT = 8 then
      -- input register counted, but not as a slot of its own
      next_ready[x] := slot_n[x] + (in_reg[x] != 0 ? 1 : 0) + credits <= 3 + pop_n;
    else
      next_ready[x] := slot_n[x] + (in_reg[x] != 0 ? 1 : 0) + credits <= 4 + pop_n;
    end;

    if top_pop[x] then
      for k := 0 to 2 do slot[x][k] := slot[x][k+1]; end;
      slot[x][3] := 0;
      slot_n[x] := slot_n[x] - 1;
    end;

    -- the bound waiting in the input register reaches the top node
    if in_reg[x] = 0 then
      top_b[x] := in_b[x];
    end;

    -- input register into the entries, where there is room
    if in_reg[x] != 0 & slot_n[x] < 4 then
      slot[x][slot_n[x]] := in_reg[x];
      slot_n[x] := slot_n[x] + 1;
      in_reg[x] := 0;
    end;

    -- partition port into the input register
    if port_v[x] then
      assert in_reg[x] = 0 "record arrived at a full port buffer";
      in_reg[x] := port_id[x];
    elsif in_reg[x] = 0 then
      in_b[x] := port_b[x];
    end;
  end;

  -- beam root, port register and leaf
  for x: beam_t do
    rd[x] := decide(lv[x], env_view(x), root[x].count < 2);
    send[x] := false;
    if ready_q[x] & root[x].count > 0 then
      if rec[root[x].buf[0]].tag = 2 then
        drop(root[x].buf[0]);
      else
        assert rec[root[x].buf[0]].age < SHOTS "shot rebuilt from an ambiguous key";
        send[x] := true;
        port_id[x] := root[x].buf[0];
      end;
      pop(root[x]);
    end;
    port_v[x] := send[x];
    if !send[x] then
      port_id[x] := 0;
      if rv[x].kind = K_NONE then
        port_b[x].kind := K_NONE; undefine port_b[x].age; undefine port_b[x].time;
      else
        port_b[x].kind := K_BOUND; port_b[x].age := rv[x].age; port_b[x].time := rv[x].time;
      end;
    end;
    leaf_pop[x] := false;
    switch rd[x].act
      case A_MOVE_A: push(root[x], leaf[x].buf[0]); leaf_pop[x] := true;
      case A_DISC_A: drop(leaf[x].buf[0]); leaf_pop[x] := true;
    else
    end;
    settle(root[x], rd[x]);

    ld[x] := decide(cv[x][0], cv[x][1], leaf[x].count < 2);
    if leaf_pop[x] then pop(leaf[x]); end;
    switch ld[x].act
      case A_MOVE_A: push(leaf[x], pf[x][0][0]); ch_pop[x][0] := true;
      case A_MOVE_B: push(leaf[x], pf[x][1][0]); ch_pop[x][1] := true;
      case A_DISC_A: drop(pf[x][0][0]); ch_pop[x][0] := true;
      case A_DISC_B: drop(pf[x][1][0]); ch_pop[x][1] := true;
    else
    end;
    settle(leaf[x], ld[x]);
    ready_q[x] := credit[x][0];
  end;

  -- prefetch buffers and channel FIFO reads
  for x: beam_t do
    for y: chan_t do
      if ch_pop[x][y] then
        if (ld[x].act = A_MOVE_A | ld[x].act = A_MOVE_B) then
          last_rel[x][y].valid := true;
          last_rel[x][y].age := rec[pf[x][y][0]].age;
          last_rel[x][y].time := rec[pf[x][y][0]].time;
          last_rel[x][y].tag := rec[pf[x][y][0]].tag;
        end;
        if FAULT = 3 & (ld[x].act = A_MOVE_A | ld[x].act = A_MOVE_B) then
          -- entry copied but left in the prefetch buffer
        else
          pf[x][y][0] := pf[x][y][1]; pf[x][y][1] := pf[x][y][2]; pf[x][y][2] := 0;
          pf_n[x][y] := pf_n[x][y] - 1;
        end;
      end;

      arrive := read2[x][y];
      read2[x][y] := read1[x][y];
      read1[x][y] := 0;
      dropped := false;
      if arrive != 0 then
        if rec[arrive].tag = 2 then
          dropped := true;
          if FAULT != 6 then
            drop(arrive);
          end;
        else
          assert pf_n[x][y] < 3 "read data arrived at a full prefetch buffer";
          pf[x][y][pf_n[x][y]] := arrive;
          pf_n[x][y] := pf_n[x][y] + 1;
        end;
      end;

      -- issue a read while entries, reads in flight and this pop leave room
      if fifo_n[x][y] > (fifo_new[x][y] ? 1 : 0)
         & pf_n[x][y] + (read2[x][y] != 0 ? 1 : 0) + (dropped ? 1 : 0) < 3 then
        read1[x][y] := fifo[x][y][0];
        for k := 0 to FIFO_DEPTH-2 do fifo[x][y][k] := fifo[x][y][k+1]; end;
        fifo[x][y][FIFO_DEPTH-1] := 0;
        fifo_n[x][y] := fifo_n[x][y] - 1;
      end;
      fifo_new[x][y] := false;
    end;
  end;

  -- top credits
  for x: beam_t do
    credit[x][2] := credit[x][1];
    credit[x][1] := credit[x][0];
    credit[x][0] := next_ready[x];
  end;

  -- environment
  if action >= 1 & action <= 8 then
    eb := (action - 1) / 4; ec := ((action - 1) / 2) % 2; t := (action - 1) % 2;
    injected := injected + 1;
    rec[injected].status := S_LIVE;
    rec[injected].age := 0; rec[injected].time := t;
    rec[injected].tag := 0; rec[injected].beam := eb;
    fifo[eb][ec][fifo_n[eb][ec]] := injected;
    fifo_n[eb][ec] := fifo_n[eb][ec] + 1;
    fifo_new[eb][ec] := true;
    last_in[eb].valid := true; last_in[eb].age := 0; last_in[eb].time := t;
  elsif action = 9 | action = 10 then
    eb := action - 9;
    env_bound[eb].age := 0; env_bound[eb].time := 0; env_tag[eb] := 0;
  elsif action = 11 then
    shot_tick();
  elsif action = 12 | action = 13 then
    eb := action - 12;
    flush[eb] := true;
    env_bound[eb].kind := K_NONE; undefine env_bound[eb].age; undefine env_bound[eb].time;
  elsif action = 14 then
    mask[1] := true;
  end;

end;
end;

------------------------------------------------------------------------
-- invariants
------------------------------------------------------------------------

invariant "every live record is held in exactly one place"
  forall i: 1..RECORDS do
    (rec[i].status = S_LIVE -> places(i) = 1) &
    (rec[i].status != S_LIVE -> places(i) = 0)
  end;

liveness "records drain once both beams are flushed"
  !(flush[0] & flush[1]) | !live();
