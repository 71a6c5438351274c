const
  LANES: 2;
  LANE_SLOTS: 2;
  REORDER_SLOTS: 4;
  WINDOW: 2 * LANES + 3;
  TRANSFER_WINDOW: 72;
  CODEWORDS: 8;
  UNIT_BEATS: 2;
  CREDIT_POOL: 1;

  -- variants, set by run.sh
  LOAD_SLACK: 0;
  RETURN_SLACK: 0;
  ERRORED_RETURNS: true;
  ERRORED_COUNTS: false;
  CHAN_RESETS: true;
  EAGER_REQUESTS: true;
  CHECK_LANE_SHARE: true;

type
  lane_t: 0..LANES - 1;
  lane_slot_t: 0..LANE_SLOTS - 1;
  reorder_slot_t: 0..REORDER_SLOTS - 1;
  codeword_t: 0..CODEWORDS - 1;
  number_t: 0..CODEWORDS;
  beat_t: 0..UNIT_BEATS - 1;
  credit_t: 0..CREDIT_POOL;
  holder_count_t: 0..LANES * LANE_SLOTS + REORDER_SLOTS;

  codeword_state_t: enum { IDLE, REQUESTED, LOADING, DECODING, DECODED, STREAMED };

  -- the read path's view of one transfer
  transfer_t: enum { QUIET, PENDING, OWED };

  head_phase_t: enum { HEAD_EMPTY, HEAD_ARRIVED, HEAD_LOADING };
  head_t: record
    phase: head_phase_t;
    codeword: codeword_t;
    lane: lane_t;
    slot: lane_slot_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_LOADING, SLOT_DECODING, SLOT_DECODED };
  lane_slot_rec_t: record
    state: slot_state_t;
    codeword: codeword_t;
  end;

  reorder_rec_t: record
    full: boolean;
    codeword: codeword_t;
  end;

var
  scoreboard: array [codeword_t] of codeword_state_t;
  read_path: array [codeword_t] of transfer_t;
  head: head_t;
  lanes: array [lane_t] of array [lane_slot_t] of lane_slot_rec_t;
  reorder: array [reorder_slot_t] of reorder_rec_t;
  oldest: number_t;
  beat: beat_t;
  credits: credit_t;
  beats_held: credit_t;
  faults: boolean;

-- lane status

function lane_decoding(l: lane_t): boolean;
begin
  return exists s: lane_slot_t do lanes[l][s].state = SLOT_DECODING end;
end;

function lane_idle(l: lane_t): boolean;
begin
  return forall s: lane_slot_t do
      lanes[l][s].state != SLOT_LOADING & lanes[l][s].state != SLOT_DECODING
    end
    & exists s: lane_slot_t do lanes[l][s].state = SLOT_FREE end;
end;

function lane_empty(l: lane_t): boolean;
begin
  return forall s: lane_slot_t do lanes[l][s].state = SLOT_FREE end;
end;

function any_lane_idle(): boolean;
begin
  return exists l: lane_t do lane_idle(l) end;
end;

function occupied_places(): holder_count_t;
var count: holder_count_t;
begin
  count := 0;
  for l: lane_t do
    for s: lane_slot_t do
      if lanes[l][s].state != SLOT_FREE then
        count := count + 1;
      endif;
    endfor;
  endfor;
  for r: reorder_slot_t do
    if reorder[r].full then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function accepted_codewords(): number_t;
var count: number_t;
begin
  count := 0;
  for k: codeword_t do
    if scoreboard[k] = LOADING | scoreboard[k] = DECODING | scoreboard[k] = DECODED then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function waiting_in_lanes(): holder_count_t;
var count: holder_count_t;
begin
  count := 0;
  for l: lane_t do
    for s: lane_slot_t do
      if lanes[l][s].state != SLOT_FREE & lanes[l][s].codeword >= oldest + REORDER_SLOTS then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function held_at_query(k: codeword_t): boolean;
begin
  return scoreboard[k] = REQUESTED & k >= oldest + WINDOW + LOAD_SLACK;
end;

function request_due(): boolean;
begin
  return exists k: codeword_t do scoreboard[k] = IDLE & k < oldest + TRANSFER_WINDOW end;
end;

function lowest_idle(): codeword_t;
var k: number_t;
begin
  k := oldest;
  while scoreboard[k] != IDLE do
    k := k + 1;
  endwhile;
  return k;
end;

-- requests go first because the read path treats owed and pending transfers
-- alike; a re-request after an errored return keeps its race with the read path
-- where the errored return counts as returned
function others_wait(): boolean;
begin
  return EAGER_REQUESTS & request_due() & !(ERRORED_COUNTS & read_path[lowest_idle()] = OWED);
end;

function returned(k: codeword_t): boolean;
begin
  return read_path[k] = QUIET | (ERRORED_COUNTS & read_path[k] = OWED);
end;

procedure free_lane_slot(l: lane_t; s: lane_slot_t);
begin
  lanes[l][s].state := SLOT_FREE;
  undefine lanes[l][s].codeword;
end;

procedure clear_head();
begin
  head.phase := HEAD_EMPTY;
  undefine head.codeword;
  undefine head.lane;
  undefine head.slot;
end;

startstate
begin
  for k: codeword_t do
    scoreboard[k] := IDLE;
    read_path[k] := QUIET;
  endfor;
  clear_head();
  for l: lane_t do
    for s: lane_slot_t do
      free_lane_slot(l, s);
    endfor;
  endfor;
  for r: reorder_slot_t do
    reorder[r].full := false;
    undefine reorder[r].codeword;
  endfor;
  oldest := 0;
  beat := 0;
  credits := CREDIT_POOL;
  beats_held := 0;
  faults := true;
end;

-- transfer requests, lowest idle codeword first

rule "request"
  request_due()
==>
var k: codeword_t;
begin
  k := lowest_idle();
  if read_path[k] = PENDING then
    error "request for a transfer already pending";
  endif;
  scoreboard[k] := REQUESTED;
  read_path[k] := PENDING;
end;

-- read path, bound by the return-order rule

ruleset k: codeword_t do
  rule "return"
    read_path[k] = PENDING
    & head.phase = HEAD_EMPTY
    & (k < WINDOW + RETURN_SLACK | forall j := 0 to k - WINDOW - RETURN_SLACK do returned(j) end)
    & !others_wait()
  ==>
  begin
    read_path[k] := QUIET;
    head.phase := HEAD_ARRIVED;
    head.codeword := k;
  end;
end;

-- query and accept into the lowest idle lane whose slots are all free, or else
-- the lowest idle lane; a held return waits at the head

rule "dispatch"
  head.phase = HEAD_ARRIVED & any_lane_idle() & !held_at_query(head.codeword) & !others_wait()
==>
var k: codeword_t;
var found: boolean;
var target: lane_t;
var chosen: boolean;
begin
  k := head.codeword;
  if scoreboard[k] != REQUESTED then
    -- every return in this model is current
    error "return of a codeword that is not requested";
  endif;
  scoreboard[k] := LOADING;

  -- lane
  found := false;
  for l: lane_t do
    if !found & lane_idle(l) & lane_empty(l) then
      target := l;
      found := true;
    endif;
  endfor;
  for l: lane_t do
    if !found & lane_idle(l) then
      target := l;
      found := true;
    endif;
  endfor;

  -- slot
  chosen := false;
  for s: lane_slot_t do
    if !chosen & lanes[target][s].state = SLOT_FREE then
      lanes[target][s].state := SLOT_LOADING;
      lanes[target][s].codeword := k;
      head.phase := HEAD_LOADING;
      head.lane := target;
      head.slot := s;
      chosen := true;
    endif;
  endfor;
end;

-- end of a load, whole or errored

ruleset errored: boolean do
  rule "load end"
    head.phase = HEAD_LOADING & (!errored | (ERRORED_RETURNS & faults)) & !others_wait()
  ==>
  var k: codeword_t;
  begin
    k := head.codeword;
    if lanes[head.lane][head.slot].state != SLOT_LOADING | lanes[head.lane][head.slot].codeword != k then
      error "load end in a lane slot that is not loading it";
    endif;
    if scoreboard[k] != LOADING then
      error "load done for a codeword that is not loading";
    endif;
    if errored then
      free_lane_slot(head.lane, head.slot);
      scoreboard[k] := IDLE;
      read_path[k] := OWED;
    else
      -- the lane was idle at dispatch, so decode starts at once
      if lane_decoding(head.lane) then
        error "load end in a lane that is decoding";
      endif;
      lanes[head.lane][head.slot].state := SLOT_DECODING;
      scoreboard[k] := DECODING;
    endif;
    clear_head();
  end;
end;

-- decode and drain

ruleset l: lane_t; s: lane_slot_t do
  rule "decode end"
    lanes[l][s].state = SLOT_DECODING & !others_wait()
  ==>
  begin
    if scoreboard[lanes[l][s].codeword] != DECODING then
      error "decode done for a codeword that is not decoding";
    endif;
    scoreboard[lanes[l][s].codeword] := DECODED;
    lanes[l][s].state := SLOT_DECODED;
  end;

  -- grant and drain in one step; a drain waits while its lane decodes
  rule "drain"
    lanes[l][s].state = SLOT_DECODED
    & !lane_decoding(l)
    & lanes[l][s].codeword < oldest + REORDER_SLOTS
    & !reorder[lanes[l][s].codeword % REORDER_SLOTS].full
    & !others_wait()
  ==>
  var r: reorder_slot_t;
  begin
    r := lanes[l][s].codeword % REORDER_SLOTS;
    reorder[r].full := true;
    reorder[r].codeword := lanes[l][s].codeword;
    free_lane_slot(l, s);
  end;
end;

-- egress and east credits

rule "stream beat"
  oldest < CODEWORDS
  & reorder[oldest % REORDER_SLOTS].full
  & credits > 0
  & !others_wait()
==>
var r: reorder_slot_t;
begin
  r := oldest % REORDER_SLOTS;
  if reorder[r].codeword != oldest then
    error "head slot holds a codeword out of order";
  endif;
  credits := credits - 1;
  beats_held := beats_held + 1;
  if beat = UNIT_BEATS - 1 then
    if scoreboard[oldest] != DECODED then
      error "streamed codeword is not decoded";
    endif;
    scoreboard[oldest] := STREAMED;
    reorder[r].full := false;
    undefine reorder[r].codeword;
    oldest := oldest + 1;
    beat := 0;
  else
    beat := beat + 1;
  endif;
end;

rule "credit return"
  beats_held > 0 & !others_wait()
==>
begin
  beats_held := beats_held - 1;
  credits := credits + 1;
end;

-- chan_clk reset: requested and partly loaded codewords go idle

rule "chan reset"
  CHAN_RESETS & faults & !others_wait()
==>
begin
  for k: codeword_t do
    if scoreboard[k] = REQUESTED | scoreboard[k] = LOADING then
      scoreboard[k] := IDLE;
    endif;
    read_path[k] := QUIET;
  endfor;
  if head.phase = HEAD_LOADING then
    free_lane_slot(head.lane, head.slot);
  endif;
  clear_head();
end;

-- no more resets or errors; a stuck state after this is a deadlock

rule "settle"
  faults & !others_wait()
==>
begin
  faults := false;
end;

rule "all left"
  oldest = CODEWORDS
==>
begin
end;

-- ownership

invariant "one holder per codeword"
  forall l: lane_t do forall s: lane_slot_t do
    lanes[l][s].state = SLOT_FREE
    | ((forall m: lane_t do forall t: lane_slot_t do
          (m = l & t = s) | lanes[m][t].state = SLOT_FREE | lanes[m][t].codeword != lanes[l][s].codeword
        end end)
       & !(reorder[lanes[l][s].codeword % REORDER_SLOTS].full
           & reorder[lanes[l][s].codeword % REORDER_SLOTS].codeword = lanes[l][s].codeword))
  end end;

invariant "lane slots agree with the scoreboard"
  forall l: lane_t do forall s: lane_slot_t do
    lanes[l][s].state = SLOT_FREE
    | (lanes[l][s].state = SLOT_LOADING & scoreboard[lanes[l][s].codeword] = LOADING)
    | (lanes[l][s].state = SLOT_DECODING & scoreboard[lanes[l][s].codeword] = DECODING)
    | (lanes[l][s].state = SLOT_DECODED & scoreboard[lanes[l][s].codeword] = DECODED)
  end end;

invariant "one decode per lane"
  forall l: lane_t do
    forall s: lane_slot_t do forall t: lane_slot_t do
      (s != t & lanes[l][s].state = SLOT_DECODING) -> lanes[l][t].state != SLOT_DECODING
    end end
  end;

invariant "reorder slots hold k mod 4 inside the window"
  forall r: reorder_slot_t do
    !reorder[r].full
    | (reorder[r].codeword % REORDER_SLOTS = r
       & reorder[r].codeword >= oldest
       & reorder[r].codeword < oldest + REORDER_SLOTS
       & scoreboard[reorder[r].codeword] = DECODED)
  end;

invariant "every accepted codeword has one holder"
  accepted_codewords() = occupied_places();

-- data and order

invariant "streamed exactly below the oldest"
  forall k: codeword_t do (scoreboard[k] = STREAMED) = (k < oldest) end;

invariant "credits conserved"
  credits + beats_held = CREDIT_POOL;

invariant "lane share"
  !CHECK_LANE_SHARE | waiting_in_lanes() <= 2 * LANES - 1;
