const
  SLICES : 2;
  HANDLES : 2;
  MAX_COPIES : 2;
  MAX_COUNT : SLICES * MAX_COPIES;

type
  slice_t : scalarset(SLICES);
  handle_t : scalarset(HANDLES);
  copies_t : 0..MAX_COPIES;
  count_t : -MAX_COUNT..MAX_COUNT;
  generation_t : 0..1;
  depth_t : 0..HANDLES;
  position_t : 0..HANDLES - 1;

  broadcast_t : record
    handle : handle_t;
    generation : generation_t;
  end;

  count_message_t : record
    handle : handle_t;
    copies : copies_t;
  end;

  top_handle_t : record
    busy : boolean;
    counted : boolean;
    pending : boolean;
    count : count_t;
  end;

  slice_handle_t : record
    copies : copies_t;           -- waiting for launch
    reading : copies_t;          -- launched, last beat not yet landed
    generation : generation_t;   -- undefined while no copy is held
    released : copies_t;         -- releases in flight to the top
  end;

  slice_state_t : record
    broadcast : array [position_t] of broadcast_t;
    broadcast_depth : depth_t;
    counts : array [position_t] of count_message_t;
    counts_depth : depth_t;
    handle : array [handle_t] of slice_handle_t;
  end;

  ingress_handle_t : record
    owned : boolean;             -- handed to the block and not yet returned
    generation : generation_t;   -- packet now in the buffer
  end;

var
  ingress : array [handle_t] of ingress_handle_t;
  top : array [handle_t] of top_handle_t;
  slice : array [slice_t] of slice_state_t;
  handle_error : boolean;        -- sticky status bit for a busy-handle descriptor
  any_release : array [handle_t] of boolean;   -- ghost, for the cover of a zero-count free

-- QUEUE HELPERS

procedure push_broadcast(var s : slice_state_t; h : handle_t; g : generation_t);
begin
  assert s.broadcast_depth < HANDLES "broadcast queue overflow";
  s.broadcast[s.broadcast_depth].handle := h;
  s.broadcast[s.broadcast_depth].generation := g;
  s.broadcast_depth := s.broadcast_depth + 1;
end;

procedure pop_broadcast(var s : slice_state_t);
begin
  for i : position_t do
    if i + 1 < s.broadcast_depth then
      s.broadcast[i] := s.broadcast[i + 1];
    end;
  end;
  s.broadcast_depth := s.broadcast_depth - 1;
  undefine s.broadcast[s.broadcast_depth];
end;

procedure push_count(var s : slice_state_t; h : handle_t; n : copies_t);
begin
  assert s.counts_depth < HANDLES "count queue overflow";
  s.counts[s.counts_depth].handle := h;
  s.counts[s.counts_depth].copies := n;
  s.counts_depth := s.counts_depth + 1;
end;

procedure pop_count(var s : slice_state_t);
begin
  for i : position_t do
    if i + 1 < s.counts_depth then
      s.counts[i] := s.counts[i + 1];
    end;
  end;
  s.counts_depth := s.counts_depth - 1;
  undefine s.counts[s.counts_depth];
end;

function handle_in_flight(h : handle_t) : boolean;
begin
  for s : slice_t do
    if slice[s].handle[h].copies != 0 | slice[s].handle[h].reading != 0
       | slice[s].handle[h].released != 0 then
      return true;
    end;
    for i : position_t do
      if i < slice[s].broadcast_depth then
        if slice[s].broadcast[i].handle = h then
          return true;
        end;
      end;
      if i < slice[s].counts_depth then
        if slice[s].counts[i].handle = h then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure note_zero(h : handle_t);
begin
  if top[h].counted & top[h].count = 0 then
    top[h].pending := true;
  end;
end;

-- INGRESS AND DESCRIPTOR CHECK

-- The top takes the descriptor in the cycle ingress sends it, so the send and
-- the busy check are one step.
ruleset h : handle_t do
  rule "ingress sends a descriptor for a free handle"
    !ingress[h].owned
  ==>
  begin
    ingress[h].owned := true;
    ingress[h].generation := 1 - ingress[h].generation;

    assert !top[h].busy "legal descriptor found its handle busy";
    top[h].busy := true;
    assert !top[h].counted & !top[h].pending & top[h].count = 0 "stale count on a new descriptor";
    for s : slice_t do
      push_broadcast(slice[s], h, ingress[h].generation);
    end;
  end;

  rule "ingress sends a descriptor for a handle it has not got back"
    ingress[h].owned
  ==>
  begin
    assert top[h].busy "erroneous descriptor would be accepted";
    handle_error := true;
  end;
end;

-- SLICES

ruleset s : slice_t; n : copies_t do
  rule "slice reads the group entry"
    slice[s].broadcast_depth > 0
  ==>
  var
    h : handle_t;
  begin
    h := slice[s].broadcast[0].handle;
    assert slice[s].handle[h].copies = 0 & slice[s].handle[h].reading = 0
      "broadcast for a handle the slice still holds";
    if n > 0 then
      slice[s].handle[h].copies := n;
      slice[s].handle[h].generation := slice[s].broadcast[0].generation;
    end;
    push_count(slice[s], h, n);
    pop_broadcast(slice[s]);
  end;
end;

procedure retire_copy(var c : slice_handle_t);
begin
  if c.copies = 0 & c.reading = 0 then
    undefine c.generation;
  end;
end;

ruleset s : slice_t; h : handle_t do
  rule "slice launches a copy"
    slice[s].handle[h].copies > 0
  ==>
  begin
    slice[s].handle[h].copies := slice[s].handle[h].copies - 1;
    slice[s].handle[h].reading := slice[s].handle[h].reading + 1;
  end;

  rule "last beat of a copy lands"
    slice[s].handle[h].reading > 0
  ==>
  begin
    assert ingress[h].owned "packet read after its handle was returned";
    assert ingress[h].generation = slice[s].handle[h].generation "packet read from a reused handle";
    slice[s].handle[h].reading := slice[s].handle[h].reading - 1;
    slice[s].handle[h].released := slice[s].handle[h].released + 1;
    retire_copy(slice[s].handle[h]);
  end;

  rule "slice drops a copy"
    slice[s].handle[h].copies > 0
  ==>
  begin
    slice[s].handle[h].copies := slice[s].handle[h].copies - 1;
    slice[s].handle[h].released := slice[s].handle[h].released + 1;
    retire_copy(slice[s].handle[h]);
  end;
end;

-- TOP

-- The slices work in lock step, so the top adds one count from every slice
-- at once.  Waiting for all heads stands for that alignment.
rule "top adds the slices' counts"
  forall s : slice_t do slice[s].counts_depth > 0 end
==>
var
  h : handle_t;
  total : 0..MAX_COUNT;
begin
  total := 0;
  for s : slice_t do
    h := slice[s].counts[0].handle;
  end;
  for s : slice_t do
    assert slice[s].counts[0].handle = h "slices out of step";
    total := total + slice[s].counts[0].copies;
    pop_count(slice[s]);
  end;

  assert top[h].busy "count for a handle that is not busy";
  assert !top[h].counted "second count for one descriptor";
  top[h].count := top[h].count + total;
  top[h].counted := true;
  assert top[h].count >= 0 "more releases than copies";
  note_zero(h);
end;

ruleset s : slice_t; h : handle_t do
  rule "top takes a release"
    slice[s].handle[h].released > 0
  ==>
  begin
    slice[s].handle[h].released := slice[s].handle[h].released - 1;
    any_release[h] := true;

    assert top[h].busy "release for a handle that is not busy";
    assert !top[h].pending "release after the count reached zero";
    assert top[h].count > -MAX_COUNT "count underflow";
    top[h].count := top[h].count - 1;
    if top[h].counted then
      assert top[h].count >= 0 "more releases than copies";
    end;
    note_zero(h);
  end;
end;

-- Any pending handle may be returned next, which covers every order of the
-- round-robin encoder.
ruleset h : handle_t do
  rule "top returns a free handle"
    top[h].pending
  ==>
  begin
    assert top[h].busy & top[h].counted & top[h].count = 0 "free of a handle not at zero";
    assert !handle_in_flight(h) "free while copies are outstanding";
    assert ingress[h].owned "double free";
    top[h].busy := false;
    top[h].counted := false;
    top[h].pending := false;
    ingress[h].owned := false;
    any_release[h] := false;
  end;
end;

startstate
begin
  for h : handle_t do
    ingress[h].owned := false;
    ingress[h].generation := 0;
    top[h].busy := false;
    top[h].counted := false;
    top[h].pending := false;
    top[h].count := 0;
    any_release[h] := false;
  end;
  for s : slice_t do
    undefine slice[s].broadcast;
    slice[s].broadcast_depth := 0;
    undefine slice[s].counts;
    slice[s].counts_depth := 0;
    for h : handle_t do
      slice[s].handle[h].copies := 0;
      slice[s].handle[h].reading := 0;
      undefine slice[s].handle[h].generation;
      slice[s].handle[h].released := 0;
    end;
  end;
  handle_error := false;
end;

-- PROPERTIES

invariant "busy exactly while ingress has not got the handle back"
  forall h : handle_t do top[h].busy = ingress[h].owned end;

invariant "idle handle holds no state"
  forall h : handle_t do
    !top[h].busy -> (!top[h].counted & !top[h].pending & top[h].count = 0 & !handle_in_flight(h))
  end;

invariant "pending only at zero"
  forall h : handle_t do
    top[h].pending -> (top[h].counted & top[h].count = 0)
  end;

invariant "settled handle is pending at zero"
  forall h : handle_t do
    (top[h].busy & top[h].counted & !handle_in_flight(h)) -> (top[h].count = 0 & top[h].pending)
  end;

invariant "counted handle never negative"
  forall h : handle_t do
    top[h].counted -> top[h].count >= 0
  end;

ruleset h : handle_t do
  liveness "every handle comes back to ingress"
    !ingress[h].owned;
end;

cover "busy-handle descriptor dropped"
  handle_error;

cover "all releases before the count"
  exists h : handle_t do top[h].busy & !top[h].counted & top[h].count = -MAX_COUNT end;

cover "zero count in every slice frees with no release"
  exists h : handle_t do top[h].pending & !any_release[h] end;

cover "both handles pending"
  forall h : handle_t do top[h].pending end;

cover "handle reused"
  exists h : handle_t do ingress[h].owned & ingress[h].generation = 0 end;
