const
  HANDLES : 2;
  MAX_COPIES : 2;
  MAX_COUNT : 2 * MAX_COPIES;   -- two slices
  NONE : HANDLES;
  COUNT_BOUND : 10;             -- descriptor at the pins to count updated
  RETURN_BOUND : 6;             -- last release leaving a slice to free_valid

type
  handle_t : 0..HANDLES - 1;
  choice_t : 0..HANDLES;        -- a handle or NONE
  copies_t : 0..MAX_COPIES;
  sum_t : 0..MAX_COUNT;
  count_t : -MAX_COUNT..MAX_COUNT;
  stage_t : 1..7;
  age_t : 0..15;

  input_t : record
    valid : boolean;
    handle : handle_t;
    erroneous : boolean;        -- ghost, ingress had not got the handle back
  end;

  stage_entry_t : record
    valid : boolean;
    handle : handle_t;          -- top's own copy, the slices return counts only
    sum : sum_t;                -- slice counts from T4 on, summed
    age : age_t;                -- ghost, cycles since the descriptor was at the pins
  end;

  handle_state_t : record
    busy : boolean;
    counted : boolean;
    pending : boolean;
    count : count_t;
    return_age : age_t;         -- ghost, cycles since the release that made it pending
  end;

var
  -- ingress
  owned : array [handle_t] of boolean;

  -- count path
  desc_input : input_t;                             -- T0
  stage : array [stage_t] of stage_entry_t;         -- T1 .. T7, T7 carries the sum

  -- slices
  copies : array [0..1] of array [handle_t] of copies_t;

  -- release path
  release : array [0..2] of array [0..1] of choice_t;   -- R0, R1, R2 per slice

  -- reference counts and return
  handle : array [handle_t] of handle_state_t;
  free_out : choice_t;            -- free_* output register
  free_delayed : choice_t;        -- clears busy one cycle after free_valid
  last_returned : handle_t;

-- HELPERS

procedure clear_stage(var e : stage_entry_t);
begin
  e.valid := false;
  undefine e.handle;
  undefine e.sum;
  undefine e.age;
end;

function handle_in_flight(h : handle_t) : boolean;
begin
  for s : 0..1 do
    if copies[s][h] != 0 then
      return true;
    end;
    for r : 0..2 do
      if release[r][s] = h then
        return true;
      end;
    end;
  end;
  for k : stage_t do
    if stage[k].valid then
      if stage[k].handle = h then
        return true;
      end;
    end;
  end;
  return false;
end;

-- CLOCK EDGE

-- The parameters are what the environment drives in this cycle: a descriptor
-- at the pins, the copy count each slice reads at T3, and the handle each
-- slice loads into its release register.
ruleset desc : choice_t; release_0 : choice_t; release_1 : choice_t;
        count_0 : copies_t; count_1 : copies_t do
rule "core_clk edge"
  (stage[3].valid | (count_0 = 0 & count_1 = 0)) &
  (release_0 = NONE | copies[0][release_0 % HANDLES] > 0) &
  (release_1 = NONE | copies[1][release_1 % HANDLES] > 0)
==>
var
  now_owned : array [handle_t] of boolean;
  now_handle : array [handle_t] of handle_state_t;
  now_stage : array [stage_t] of stage_entry_t;
  now_release : array [0..2] of array [0..1] of choice_t;
  now_input : input_t;
  now_free : choice_t;
  now_free_delayed : choice_t;
  busy_clear : choice_t;
  adds : boolean;
  subtract : 0..2;
  next_count : count_t;
  pick : choice_t;
  candidate : handle_t;
  h : handle_t;
  slice_release : array [0..1] of choice_t;
  slice_count : array [0..1] of copies_t;
begin
  now_owned := owned;
  now_handle := handle;
  now_stage := stage;
  now_release := release;
  now_input := desc_input;
  now_free := free_out;
  now_free_delayed := free_delayed;
  slice_release[0] := release_0;
  slice_release[1] := release_1;
  slice_count[0] := count_0;
  slice_count[1] := count_1;

  -- ingress drives the descriptor, then samples free_valid
  if desc = NONE then
    desc_input.valid := false;
    undefine desc_input.handle;
    undefine desc_input.erroneous;
  else
    desc_input.valid := true;
    desc_input.handle := desc;
    desc_input.erroneous := now_owned[desc];
    owned[desc] := true;
  end;
  if now_free != NONE then
    assert now_owned[now_free] "double free";
    owned[now_free] := false;
  end;

  -- Busy clears one cycle after free_valid.  A descriptor driven in the
  -- free_valid cycle was sent before ingress saw the handle come back, and
  -- reaches the check at T0 one cycle later.
  busy_clear := now_free_delayed;
  if busy_clear != NONE then
    handle[busy_clear].busy := false;
  end;
  free_delayed := now_free;

  -- T0 handle check
  clear_stage(stage[1]);
  if now_input.valid then
    h := now_input.handle;
    if now_handle[h].busy then
      assert now_input.erroneous "legal descriptor dropped";
    else
      assert !now_input.erroneous "descriptor for a busy handle accepted";
      assert !now_handle[h].counted & !now_handle[h].pending & now_handle[h].count = 0
        "stale count on a new descriptor";
      handle[h].busy := true;
      stage[1].valid := true;
      stage[1].handle := h;
      stage[1].age := 2;
    end;
  end;

  -- T1 .. T7
  for k : 2..7 do
    if now_stage[k - 1].valid then
      stage[k] := now_stage[k - 1];
      stage[k].age := now_stage[k - 1].age + 1;
    else
      clear_stage(stage[k]);
    end;
  end;
  if now_stage[3].valid then
    stage[4].sum := count_0 + count_1;
  end;

  -- slices: group read at T3 pushes the copies, a release leaves at R0
  for s : 0..1 do
    if now_stage[3].valid then
      h := now_stage[3].handle;
      assert copies[s][h] = 0 "broadcast for a handle the slice still holds";
      copies[s][h] := slice_count[s];
    end;
    if slice_release[s] != NONE then
      h := slice_release[s];
      assert now_owned[h] & now_handle[h].busy "packet read after its handle was returned";
      copies[s][h] := copies[s][h] - 1;
    end;
    release[0][s] := slice_release[s];
    release[1][s] := now_release[0][s];
    release[2][s] := now_release[1][s];
  end;

  -- T8 and R3: count update, zero found, free-pending bit set
  for g : handle_t do
    adds := now_stage[7].valid & now_stage[7].handle = g;
    subtract := 0;
    for s : 0..1 do
      if now_release[2][s] = g then
        subtract := subtract + 1;
      end;
    end;

    if adds then
      assert now_stage[7].age + 1 <= COUNT_BOUND "count later than its bound";
      assert now_handle[g].busy "count for a handle that is not busy";
      assert !now_handle[g].counted "second count for one descriptor";
    end;
    if subtract > 0 then
      assert now_handle[g].busy "release for a handle that is not busy";
      assert !now_handle[g].pending "release after the count reached zero";
    end;

    if adds | subtract > 0 then
      next_count := now_handle[g].count - subtract;
      if adds then
        next_count := next_count + now_stage[7].sum;
      end;
      handle[g].count := next_count;
      handle[g].counted := now_handle[g].counted | adds;
      if handle[g].counted then
        assert next_count >= 0 "more releases than copies";
        if next_count = 0 then
          handle[g].pending := true;
          if subtract > 0 then
            handle[g].return_age := 3;
          end;
        end;
      end;
    end;
  end;

  -- R4: round-robin encoder from the handle after the last one returned
  pick := NONE;
  for i : 1..HANDLES do
    candidate := (last_returned + i) % HANDLES;
    if pick = NONE & now_handle[candidate].pending then
      pick := candidate;
    end;
  end;
  free_out := pick;
  if pick != NONE then
    h := pick;
    assert now_handle[h].busy & now_handle[h].counted & now_handle[h].count = 0
      "free of a handle not at zero";
    assert !handle_in_flight(h) "free while copies are outstanding";
    if !isundefined(now_handle[h].return_age) then
      assert now_handle[h].return_age + 1 <= RETURN_BOUND "handle returned later than its bound";
    end;
    last_returned := h;
    handle[h].pending := false;
    handle[h].counted := false;
    undefine handle[h].return_age;
  end;
  for g : handle_t do
    if handle[g].pending & now_handle[g].pending & !isundefined(handle[g].return_age) then
      handle[g].return_age := handle[g].return_age + 1;
    end;
  end;
end;
end;

startstate
begin
  for h : handle_t do
    owned[h] := false;
    handle[h].busy := false;
    handle[h].counted := false;
    handle[h].pending := false;
    handle[h].count := 0;
    undefine handle[h].return_age;
  end;
  desc_input.valid := false;
  undefine desc_input.handle;
  undefine desc_input.erroneous;
  for k : stage_t do
    clear_stage(stage[k]);
  end;
  for s : 0..1 do
    for h : handle_t do
      copies[s][h] := 0;
    end;
    for r : 0..2 do
      release[r][s] := NONE;
    end;
  end;
  free_out := NONE;
  free_delayed := NONE;
  last_returned := HANDLES - 1;
end;

-- PROPERTIES

invariant "handle held by the block is busy"
  forall h : handle_t do
    (owned[h] & !(desc_input.valid & desc_input.handle = h & !desc_input.erroneous))
      -> handle[h].busy
  end;

invariant "busy handle is held by the block"
  forall h : handle_t do
    handle[h].busy -> (owned[h] | free_delayed = h)
  end;

invariant "settled handle is pending at zero"
  forall h : handle_t do
    (handle[h].busy & handle[h].counted & !handle_in_flight(h))
      -> (handle[h].count = 0 & handle[h].pending)
  end;

invariant "idle handle holds no state"
  forall h : handle_t do
    !handle[h].busy -> (!handle[h].counted & !handle[h].pending & handle[h].count = 0 & !handle_in_flight(h))
  end;

invariant "pending only at zero"
  forall h : handle_t do
    handle[h].pending -> (handle[h].counted & handle[h].count = 0)
  end;

invariant "count never negative"
  forall h : handle_t do handle[h].count >= 0 end;

ruleset h : handle_t do
  liveness "every handle comes back to ingress"
    !owned[h];
end;

cover "busy-handle descriptor at T0"
  desc_input.valid & desc_input.erroneous;

cover "zero count in every slice reaches T7"
  stage[7].valid & stage[7].sum = 0;

cover "count and both releases on one handle in one cycle"
  stage[7].valid & release[2][0] = stage[7].handle & release[2][1] = stage[7].handle;

cover "reuse 1 cycle after the descriptor"
  desc_input.valid & stage[1].valid & desc_input.handle = stage[1].handle;

cover "reuse 3 cycles after the descriptor"
  desc_input.valid & stage[3].valid & desc_input.handle = stage[3].handle;

cover "reuse 7 cycles after the descriptor"
  desc_input.valid & stage[7].valid & desc_input.handle = stage[7].handle;

cover "reuse while waiting in the free-pending vector"
  desc_input.valid & handle[desc_input.handle].pending;

cover "reuse sent in the cycle of free_valid"
  desc_input.valid & free_delayed = desc_input.handle;

cover "reuse sent in the cycle before free_valid"
  desc_input.valid & free_out = desc_input.handle;

cover "both handles pending"
  handle[0].pending & handle[1].pending;

cover "return delayed by the other handle"
  exists h : handle_t do handle[h].pending & !isundefined(handle[h].return_age) & handle[h].return_age = 4 end;
