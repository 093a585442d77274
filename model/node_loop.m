-- ----------------------------------------------------------------
-- node_loop.m  One 2:1 merge node, cycle by cycle
-- ----------------------------------------------------------------

-- Keys are scaled as in the message model: 8 shots in a key, a window
-- of 4, stale beyond an age of 2. An input buffer stands for the two-entry
-- output buffer of the node or prefetch in front. A record that reaches
-- the window is flagged for discard, as the epoch tag does upstream.
-- With ROOT set, a second-level node compares the node's output with a
-- sibling input and releases the smaller record, as the top root does
-- with the two pair nodes.

const
  FAULT:      0;     -- 0 for the design, else a deliberately wrong rule (model.mk)
  RECORDS:    4;
  SHOT_LIMIT: 4;
  AGE_CAP:    8;
  SHOTS:      8;
  HALF:       4;
  STALE_AGE:  2;
  ROOT:       false; -- root node over the output and a sibling input
  SIBLING:    2;     -- input number of the root's sibling

type
  id_t:    0..RECORDS;
  age_t:   0..AGE_CAP;
  time_t:  0..1;
  side_t:  0..1;
  input_t: 0..2;     -- node inputs 0 and 1, the root's sibling input 2
  key_t:   0..15;
  kind_t:  enum { K_RECORD, K_BOUND, K_NONE };
  state_t: enum { S_UNUSED, S_LIVE, S_OUT, S_DROPPED };

  record_t: record
    status: state_t;
    age:    age_t;
    time:   time_t;
    disc:   boolean;
    stale:  boolean;   -- registered flag, one cycle behind the shot
  end;

  bound_t: record
    kind:  kind_t;
    age:   age_t;
    time:  time_t;
    stale: boolean;
  end;

  view_t: record
    kind:  kind_t;
    age:   age_t;
    time:  time_t;
    stale: boolean;
    disc:  boolean;
    id:    id_t;
  end;

var
  rec:      array [1..RECORDS] of record_t;
  injected: 0..RECORDS;
  shots:    0..SHOT_LIMIT;
  quiet:    boolean;

  in_buf:   array [input_t] of array [0..1] of id_t;
  in_n:     array [input_t] of 0..2;
  in_bound: array [input_t] of bound_t;
  last_t:   array [input_t] of 0..2;   -- time of the last push at this shot, 2 for none

  out_buf:  array [0..1] of id_t;
  out_n:    0..2;
  head_stale: boolean;   -- registered flag of out_buf[0]
  bound:    bound_t;

  prev:     bound_t;     -- last record out, K_NONE before the first
  bubble:   boolean;     -- popped and a record won, last cycle

------------------------------------------------------------------------
-- keys
------------------------------------------------------------------------

function key_of(age: age_t; time: time_t): key_t;
begin
  assert age < HALF "record or bound beyond the window at the node";
  return ((SHOTS - age) % SHOTS) * 2 + time;
end;

function stale_of(age: age_t): boolean;
begin
  return age > STALE_AGE & age < HALF;
end;

-- The scale puts the top's hold of 120 shots and the window edge of 127
-- at the same age, so a node bound one shot past it here is still inside
-- the window in hardware. It is shown at the edge.
function edge_age(age: age_t): age_t;
begin
  if age >= HALF then return HALF - 1; end;
  return age;
end;

-- flag of a key taken into the head or the bound register
function taken_stale(v: view_t): boolean;
begin
  if FAULT = 7 then
    -- copied from the input, two cycles behind the shot
    return v.stale;
  end;
  return stale_of(v.age);
end;

function less(a: view_t; b: view_t): boolean;
var d: 0..31;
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

function pick_a(a: view_t; b: view_t): boolean;
begin
  if b.kind = K_NONE then
    return true;
  elsif a.kind = K_NONE then
    return false;
  elsif same(a, b) then
    return a.kind = K_RECORD | b.kind != K_RECORD;
  end;
  return less(a, b);
end;

function not_after(a_age: age_t; a_time: time_t; b_age: age_t; b_time: time_t): boolean;
begin
  return a_age > b_age | (a_age = b_age & a_time <= b_time);
end;

function input_view(s: input_t): view_t;
var v: view_t;
begin
  v.id := 0; v.disc := false;
  if in_n[s] > 0 then
    v.id := in_buf[s][0];
    v.kind := K_RECORD; v.age := rec[v.id].age; v.time := rec[v.id].time;
    v.stale := rec[v.id].stale; v.disc := rec[v.id].disc;
  elsif in_bound[s].kind = K_BOUND then
    v.kind := K_BOUND; v.age := in_bound[s].age; v.time := in_bound[s].time;
    v.stale := in_bound[s].stale;
  else
    v.kind := K_NONE; v.age := 0; v.time := 0; v.stale := false;
  end;
  return v;
end;

function output_view(): view_t;
var v: view_t;
begin
  v.id := 0; v.disc := false;
  if out_n > 0 then
    v.id := out_buf[0];
    v.kind := K_RECORD; v.age := rec[v.id].age; v.time := rec[v.id].time;
    v.stale := head_stale; v.disc := rec[v.id].disc;
  elsif bound.kind = K_BOUND then
    v.kind := K_BOUND; v.age := edge_age(bound.age); v.stale := bound.stale;
    if bound.age < HALF then v.time := bound.time; else v.time := 0; end;
  else
    v.kind := K_NONE; v.age := 0; v.time := 0; v.stale := false;
  end;
  return v;
end;

------------------------------------------------------------------------
-- checks
------------------------------------------------------------------------

function places(i: id_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for s: input_t do
    for k := 0 to 1 do if in_buf[s][k] = i then n := n + 1; end; end;
  end;
  for k := 0 to 1 do if out_buf[k] = i then n := n + 1; end; end;
  return n;
end;

function live(): boolean;
begin
  for i := 1 to RECORDS do
    if rec[i].status = S_LIVE then return true; end;
  end;
  return false;
end;

-- a bound at the output is never above a record that can still come
function promise_kept(): boolean;
var i: id_t;
begin
  if out_n > 0 | bound.kind != K_BOUND then
    return true;
  end;
  for s: side_t do
    for k := 0 to 1 do
      i := in_buf[s][k];
      if i != 0 then
        if !rec[i].disc & !not_after(bound.age, bound.time, rec[i].age, rec[i].time) then
          return false;
        end;
      end;
    end;
    if in_n[s] = 0 & in_bound[s].kind = K_BOUND then
      if !not_after(bound.age, bound.time, in_bound[s].age, in_bound[s].time) then
        return false;
      end;
    end;
  end;
  return true;
end;

------------------------------------------------------------------------
-- start
------------------------------------------------------------------------

startstate
begin
  for i := 1 to RECORDS do
    rec[i].status := S_UNUSED;
    undefine rec[i].age; undefine rec[i].time; undefine rec[i].disc; undefine rec[i].stale;
  end;
  injected := 0;
  shots := 0;
  quiet := false;
  for s: input_t do
    for k := 0 to 1 do in_buf[s][k] := 0; end;
    in_n[s] := 0;
    in_bound[s].kind := K_BOUND; in_bound[s].age := 0; in_bound[s].time := 0;
    in_bound[s].stale := false;
    last_t[s] := 2;
  end;
  if !ROOT then
    in_bound[SIBLING].kind := K_NONE; undefine in_bound[SIBLING].age;
    undefine in_bound[SIBLING].time; undefine in_bound[SIBLING].stale;
  end;
  out_buf[0] := 0; out_buf[1] := 0; out_n := 0;
  undefine head_stale;
  bound.kind := K_NONE; undefine bound.age; undefine bound.time; undefine bound.stale;
  prev.kind := K_NONE; undefine prev.age; undefine prev.time; undefine prev.stale;
  bubble := false;
end;

------------------------------------------------------------------------
-- one cycle
------------------------------------------------------------------------

-- action: 0 none, 1..6 push (input, time) at the current shot, 7..9
-- raise an input's bound to the current shot, 10 shot, 11 stop the
-- inputs. Take pops the output, or with ROOT lets the root move a record.
function allowed(action: 0..11; take: boolean): boolean;
var s: input_t; t: time_t;
begin
  -- once the inputs stop, the output is taken whenever it holds a record
  if quiet then
    return action = 0 & take = (ROOT | out_n > 0);
  end;
  if take & out_n = 0 & !ROOT then
    return false;
  end;
  if action >= 1 & action <= 6 then
    s := (action - 1) / 2; t := (action - 1) % 2;
    if s = SIBLING & !ROOT then return false; end;
    if injected = RECORDS | in_n[s] = 2 then return false; end;
    if !not_after(in_bound[s].age, in_bound[s].time, 0, t) then return false; end;
    return last_t[s] = 2 | last_t[s] <= t;
  elsif action >= 7 & action <= 9 then
    s := action - 7;
    if s = SIBLING & !ROOT then return false; end;
    return in_bound[s].age > 0;
  elsif action = 10 then
    return shots < SHOT_LIMIT;
  end;
  return true;
end;

ruleset action: 0..11; take: boolean do
rule "cycle"
  allowed(action, take)
==>
var
  a, b, w:   view_t;
  n, c:      view_t;
  take_a:    boolean;
  winner:    boolean;
  room:      boolean;
  popped:    array [side_t] of boolean;
  moved:     id_t;
  moved_stale: boolean;
  out_pop:   boolean;
  sibling_pop: boolean;
  released:  id_t;
  s:         input_t;
  t:         time_t;
begin
  -- throughput: a pop while a record won never leaves the output empty
  if bubble then
    assert out_n > 0 "output buffer ran dry while a record was waiting";
  end;

  a := input_view(0);
  b := input_view(1);
  n := output_view();
  c := input_view(SIBLING);
  popped[0] := false; popped[1] := false;
  moved := 0;
  moved_stale := false;
  winner := false;
  room := out_n < 2;
  if FAULT = 2 then room := out_n <= 2; end;
  if FAULT = 3 then room := out_n = 0; end;

  -- compare, select and pop; a bound held over a drop keeps its key,
  -- and its flag is worked out again
  if a.kind = K_RECORD & a.disc then
    popped[0] := true;
    rec[a.id].status := S_DROPPED;
    if bound.kind = K_BOUND & FAULT != 7 then bound.stale := stale_of(edge_age(bound.age)); end;
  elsif b.kind = K_RECORD & b.disc then
    popped[1] := true;
    rec[b.id].status := S_DROPPED;
    if bound.kind = K_BOUND & FAULT != 7 then bound.stale := stale_of(edge_age(bound.age)); end;
  elsif !(a.kind = K_NONE & b.kind = K_NONE) then
    take_a := pick_a(a, b);
    if FAULT = 4 & (a.kind = K_NONE | b.kind = K_NONE) then
      take_a := !take_a;
    end;
    if take_a then w := a; else w := b; end;
    if FAULT = 1 & w.kind = K_BOUND & a.kind = K_RECORD then
      -- records taken past a smaller bound
      w := a; take_a := true;
    end;
    if FAULT = 4 & w.kind = K_NONE then
      bound.kind := K_NONE; undefine bound.age; undefine bound.time; undefine bound.stale;
    elsif w.kind = K_NONE then
      bound.kind := K_NONE; undefine bound.age; undefine bound.time; undefine bound.stale;
    else
      bound.kind := K_BOUND; bound.age := w.age; bound.time := w.time; bound.stale := taken_stale(w);
    end;
    if FAULT = 6 & a.kind != K_NONE & b.kind != K_NONE then
      -- bound taken from the larger input
      if take_a then w := b; else w := a; end;
      bound.age := w.age; bound.time := w.time; bound.stale := taken_stale(w);
      if take_a then w := a; else w := b; end;
    end;
    if w.kind = K_RECORD then
      winner := true;
      if room then
        moved := w.id;
        moved_stale := taken_stale(w);
        if take_a then popped[0] := true; else popped[1] := true; end;
      end;
    end;
  else
    bound.kind := K_NONE; undefine bound.age; undefine bound.time; undefine bound.stale;
  end;

  -- downstream pop, or the root's compare of the output and the sibling
  out_pop := false;
  sibling_pop := false;
  released := 0;
  if ROOT then
    if n.kind = K_RECORD & n.disc then
      out_pop := true;
      rec[n.id].status := S_DROPPED;
    elsif c.kind = K_RECORD & c.disc then
      sibling_pop := true;
      rec[c.id].status := S_DROPPED;
    elsif take & !(n.kind = K_NONE & c.kind = K_NONE) then
      if pick_a(n, c) then
        if n.kind = K_RECORD then out_pop := true; released := n.id; end;
      elsif c.kind = K_RECORD then
        sibling_pop := true; released := c.id;
      end;
    end;
  elsif take then
    out_pop := true;
    released := out_buf[0];
  end;

  bubble := out_pop & winner;
  if released != 0 then
    assert rec[released].status = S_LIVE "record released twice";
    if prev.kind = K_RECORD then
      assert not_after(prev.age, prev.time, rec[released].age, rec[released].time)
        "records leave out of key order";
    end;
    prev.kind := K_RECORD; prev.age := rec[released].age; prev.time := rec[released].time;
    prev.stale := false;
    rec[released].status := S_OUT;
  end;
  if out_pop then
    out_buf[0] := out_buf[1]; out_buf[1] := 0; out_n := out_n - 1;
  end;
  if sibling_pop then
    in_buf[SIBLING][0] := in_buf[SIBLING][1]; in_buf[SIBLING][1] := 0;
    in_n[SIBLING] := in_n[SIBLING] - 1;
  end;
  if moved != 0 then
    assert out_n < 2 "node buffer written while full";
    out_buf[out_n] := moved;
    out_n := out_n + 1;
  end;
  for x: side_t do
    if popped[x] & !(FAULT = 5 & moved != 0) then
      in_buf[x][0] := in_buf[x][1]; in_buf[x][1] := 0; in_n[x] := in_n[x] - 1;
    end;
  end;

  -- registered stale flags follow the shot one cycle late
  if out_n = 0 then
    undefine head_stale;
  elsif moved != 0 & out_buf[0] = moved then
    head_stale := moved_stale;
  else
    head_stale := stale_of(rec[out_buf[0]].age);
  end;
  for i := 1 to RECORDS do
    if rec[i].status = S_LIVE then
      rec[i].stale := stale_of(rec[i].age);
    else
      undefine rec[i].age; undefine rec[i].time; undefine rec[i].disc; undefine rec[i].stale;
    end;
  end;
  for x: input_t do
    if in_bound[x].kind = K_BOUND then in_bound[x].stale := stale_of(in_bound[x].age); end;
  end;

  -- environment
  if action >= 1 & action <= 6 then
    s := (action - 1) / 2; t := (action - 1) % 2;
    injected := injected + 1;
    rec[injected].status := S_LIVE; rec[injected].age := 0; rec[injected].time := t;
    rec[injected].disc := false; rec[injected].stale := false;
    in_buf[s][in_n[s]] := injected;
    in_n[s] := in_n[s] + 1;
    last_t[s] := t;
  elsif action >= 7 & action <= 9 then
    s := action - 7;
    in_bound[s].age := 0; in_bound[s].time := 0; in_bound[s].stale := false;
  elsif action = 10 then
    shots := shots + 1;
    for x: input_t do last_t[x] := 2; end;
    for i := 1 to RECORDS do
      if rec[i].status = S_LIVE then
        if rec[i].age < AGE_CAP then rec[i].age := rec[i].age + 1; end;
        if rec[i].age >= HALF then rec[i].disc := true; end;
      end;
    end;
    for x: input_t do
      if in_bound[x].kind = K_BOUND & in_bound[x].age < HALF - 1 then
        in_bound[x].age := in_bound[x].age + 1;
      end;
    end;
    if bound.kind = K_BOUND & bound.age < AGE_CAP then bound.age := bound.age + 1; end;
    if prev.kind = K_RECORD & prev.age < AGE_CAP then prev.age := prev.age + 1; end;
  elsif action = 11 then
    quiet := true;
    for x: input_t do
      in_bound[x].kind := K_NONE; undefine in_bound[x].age;
      undefine in_bound[x].time; undefine in_bound[x].stale;
    end;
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

invariant "the output bound is never above a record still to come"
  promise_kept();

liveness "records drain once the inputs stop"
  !quiet | !live();
