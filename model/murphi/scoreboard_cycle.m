const
  CODEWORDS: 4;
  LANES: 2;
  WINDOW: 2 * LANES + 3;
  TRANSFER_WINDOW: 72;
  GENERATIONS: 2;
  RESET_CYCLES: 2;

  -- variants, set by run.sh
  SEEN_DELAY: 1;
  STALL_ISSUE: true;
  RESET_WINS: false;
  LONG_RESETS: true;
  REQUEST_POINTER: false;

type
  codeword_t: 0..CODEWORDS - 1;
  number_t: 0..CODEWORDS;
  lane_t: 0..LANES - 1;
  generation_t: 0..GENERATIONS - 1;
  reset_count_t: 0..RESET_CYCLES;

  codeword_state_t: enum { IDLE, REQUESTED, LOADING, DECODING, DECODED, FAILED };

  head_phase_t: enum { HEAD_EMPTY, HEAD_ARRIVED, HEAD_WAIT, HEAD_LOADING };
  reply_t: enum { REPLY_NONE, REPLY_ACCEPT, REPLY_HOLD, REPLY_DROP };
  lane_phase_t: enum { LANE_FREE, LANE_LOADING, LANE_DECODING };

  -- table writers, in the order of their ports
  writer_t: enum { NOBODY, ACCEPT, LOAD_DONE, LANE_DONE_0, LANE_DONE_1, CHAN_RESET, ISSUE };

  -- 0 none, 1 whole or decoded, 2 errored or failed
  load_end_t: 0..2;
  lane_done_t: 0..2;

  writers_t: array [codeword_t] of writer_t;
  states_t: array [codeword_t] of codeword_state_t;

  lane_rec_t: record
    phase: lane_phase_t;
    codeword: codeword_t;
  end;

var
  table: array [codeword_t] of codeword_state_t;
  generation: generation_t;
  oldest: number_t;
  next_request: number_t;

  request_valid: boolean;
  request_codeword: codeword_t;
  request_generation: generation_t;

  -- transfers in the read path, by tag generation
  in_flight: array [codeword_t] of array [generation_t] of boolean;

  head_phase: head_phase_t;
  head_codeword: codeword_t;
  head_generation: generation_t;
  reply: reply_t;
  lanes: array [lane_t] of lane_rec_t;
  drained: array [codeword_t] of boolean;

  ingress_reset: boolean;
  reset_cycles: reset_count_t;
  seen_delayed: boolean;
  seen_last: boolean;
  faults: boolean;

function lowest_free_lane(): lane_t;
var chosen: lane_t;
begin
  chosen := LANES - 1;
  for l := LANES - 1 to 0 by -1 do
    if lanes[l].phase = LANE_FREE then
      chosen := l;
    endif;
  endfor;
  return chosen;
end;

function any_lane_free(): boolean;
begin
  return exists l: lane_t do lanes[l].phase = LANE_FREE end;
end;

function lane_holding(k: codeword_t; phase: lane_phase_t): boolean;
begin
  return exists l: lane_t do lanes[l].phase = phase & lanes[l].codeword = k end;
end;

procedure write(var writer: writers_t; var next_state: states_t;
                k: codeword_t; who: writer_t; value: codeword_state_t);
begin
  if writer[k] = NOBODY | (RESET_WINS & who = CHAN_RESET) then
    writer[k] := who;
    next_state[k] := value;
  elsif !(RESET_WINS & writer[k] = CHAN_RESET) then
    error "two writers on one codeword in a cycle";
  endif;
end;

procedure initialize();
begin
  for k: codeword_t do
    table[k] := IDLE;
    drained[k] := false;
    for g: generation_t do
      in_flight[k][g] := false;
    endfor;
  endfor;
  generation := 0;
  oldest := 0;
  next_request := 0;
  request_valid := false;
  undefine request_codeword;
  undefine request_generation;
  head_phase := HEAD_EMPTY;
  undefine head_codeword;
  undefine head_generation;
  reply := REPLY_NONE;
  for l: lane_t do
    lanes[l].phase := LANE_FREE;
    undefine lanes[l].codeword;
  endfor;
  ingress_reset := false;
  reset_cycles := 0;
  seen_delayed := false;
  seen_last := false;
  faults := true;
end;

startstate
begin
  initialize();
end;

-- a return reaches the head of the read-return buffer between cycles

ruleset k: codeword_t; g: generation_t do
  rule "return"
    in_flight[k][g] & head_phase = HEAD_EMPTY & !ingress_reset
  ==>
  begin
    in_flight[k][g] := false;
    head_phase := HEAD_ARRIVED;
    head_codeword := k;
    head_generation := g;
  end;
end;

-- one core_clk cycle: every event below reads the table as it stands and
-- writes it at the closing edge; a reset is asserted only while the request
-- register holds a current tag, which is the 127-advance rule at one bit

ruleset load_end: load_end_t; done_0: lane_done_t; done_1: lane_done_t;
        streamed: boolean; request_ready: boolean; reset_toggle: boolean do
  rule "cycle"
    (load_end = 0 | head_phase = HEAD_LOADING)
    & (load_end != 2 | faults)
    & (done_0 = 0 | lanes[0].phase = LANE_DECODING)
    & (done_1 = 0 | lanes[1].phase = LANE_DECODING)
    & (!streamed | (oldest < CODEWORDS & drained[oldest]))
    & (!request_ready | request_valid)
    & (!reset_toggle
       | (!ingress_reset & faults & !(request_valid & request_generation != generation))
       | (ingress_reset & reset_cycles >= RESET_CYCLES - 1))
    & (reset_toggle | !ingress_reset | LONG_RESETS | reset_cycles < RESET_CYCLES - 1)
  ==>
  var seen: boolean;
  var query: boolean;
  var k: number_t;
  var writer: writers_t;
  var next_state: states_t;
  var next_reply: reply_t;
  var issue: boolean;
  var issue_codeword: codeword_t;
  var load_lane: lane_t;

  begin
    for j: codeword_t do
      writer[j] := NOBODY;
      next_state[j] := table[j];
    endfor;
    next_reply := REPLY_NONE;

    -- chan_reset_seen as the scoreboard sees it
    if SEEN_DELAY = 0 then
      seen := ingress_reset;
    else
      seen := seen_delayed;
    endif;

    -- query from the dispatcher, answered at the closing edge
    query := head_phase = HEAD_ARRIVED & any_lane_free();
    if query then
      if head_generation = generation & table[head_codeword] = REQUESTED then
        if head_codeword < oldest + WINDOW then
          write(writer, next_state, head_codeword, ACCEPT, LOADING);
          next_reply := REPLY_ACCEPT;
        else
          next_reply := REPLY_HOLD;
        endif;
      else
        next_reply := REPLY_DROP;
      endif;
    endif;

    -- load done or errored
    if load_end != 0 then
      if table[head_codeword] != LOADING then
        error "load done finds a codeword that is not loading";
      endif;
      if load_end = 1 then
        write(writer, next_state, head_codeword, LOAD_DONE, DECODING);
      else
        write(writer, next_state, head_codeword, LOAD_DONE, IDLE);
      endif;
    endif;

    -- lane done, both lanes in one cycle
    if done_0 != 0 then
      if table[lanes[0].codeword] != DECODING then
        error "lane done finds a codeword that is not decoding";
      endif;
      write(writer, next_state, lanes[0].codeword, LANE_DONE_0, done_0 = 1 ? DECODED : FAILED);
    endif;
    if done_1 != 0 then
      if table[lanes[1].codeword] != DECODING then
        error "lane done finds a codeword that is not decoding";
      endif;
      write(writer, next_state, lanes[1].codeword, LANE_DONE_1, done_1 = 1 ? DECODED : FAILED);
    endif;

    -- codeword e has left
    if streamed & table[oldest] != DECODED & table[oldest] != FAILED then
      error "streamed finds a codeword that is not decoded";
    endif;

    -- chan_clk reset: requested and loading codewords go idle
    if seen then
      for j: codeword_t do
        if table[j] = REQUESTED | table[j] = LOADING then
          write(writer, next_state, j, CHAN_RESET, IDLE);
        endif;
      endfor;
    endif;

    -- request issue into the request register, lowest idle codeword first
    issue := false;
    if (!request_valid | request_ready) & !(STALL_ISSUE & seen) then
      if REQUEST_POINTER then
        k := next_request;
      else
        k := oldest;
      endif;
      while k < CODEWORDS & k < oldest + TRANSFER_WINDOW & table[k] != IDLE do
        k := k + 1;
      endwhile;
      if k < CODEWORDS & k < oldest + TRANSFER_WINDOW then
        issue := true;
        issue_codeword := k;
        write(writer, next_state, k, ISSUE, REQUESTED);
        if REQUEST_POINTER then
          next_request := k + 1;
        endif;
      endif;
    endif;

    -- read path takes the request
    if request_ready then
      if in_flight[request_codeword][request_generation] then
        error "two transfers with one tag in the read path";
      endif;
      in_flight[request_codeword][request_generation] := true;
      request_valid := false;
      undefine request_codeword;
      undefine request_generation;
    endif;
    if issue then
      request_valid := true;
      request_codeword := issue_codeword;
      request_generation := generation;
    endif;

    -- dispatcher and lanes
    if done_0 != 0 then
      drained[lanes[0].codeword] := true;
      lanes[0].phase := LANE_FREE;
      undefine lanes[0].codeword;
    endif;
    if done_1 != 0 then
      drained[lanes[1].codeword] := true;
      lanes[1].phase := LANE_FREE;
      undefine lanes[1].codeword;
    endif;
    if load_end != 0 then
      for l: lane_t do
        if lanes[l].phase = LANE_LOADING then
          if load_end = 1 then
            lanes[l].phase := LANE_DECODING;
          else
            lanes[l].phase := LANE_FREE;
            undefine lanes[l].codeword;
          endif;
        endif;
      endfor;
      head_phase := HEAD_EMPTY;
      undefine head_codeword;
      undefine head_generation;
    elsif head_phase = HEAD_WAIT then
      switch reply
      case REPLY_ACCEPT:
        if !any_lane_free() then
          error "accept with no idle lane";
        endif;
        load_lane := lowest_free_lane();
        lanes[load_lane].phase := LANE_LOADING;
        lanes[load_lane].codeword := head_codeword;
        head_phase := HEAD_LOADING;
      case REPLY_HOLD:
        head_phase := HEAD_ARRIVED;
      case REPLY_DROP:
        head_phase := HEAD_EMPTY;
        undefine head_codeword;
        undefine head_generation;
      else
        error "no reply a cycle after the query";
      endswitch;
    elsif query then
      head_phase := HEAD_WAIT;
    endif;
    reply := next_reply;

    -- the dispatcher's registers clear at every edge in reset, and a partly
    -- loaded codeword is aborted
    if ingress_reset then
      head_phase := HEAD_EMPTY;
      undefine head_codeword;
      undefine head_generation;
      for l: lane_t do
        if lanes[l].phase = LANE_LOADING then
          lanes[l].phase := LANE_FREE;
          undefine lanes[l].codeword;
        endif;
      endfor;
    endif;

    -- generation advances once per reset; the read path has dropped what was
    -- requested two generations back
    if seen & !seen_last then
      generation := (generation + 1) % GENERATIONS;
      for j: codeword_t do
        in_flight[j][generation] := false;
      endfor;
    endif;
    seen_last := seen;

    -- chan_rst_n, held for at least RESET_CYCLES
    seen_delayed := ingress_reset;
    if ingress_reset then
      if reset_toggle then
        ingress_reset := false;
        reset_cycles := 0;
      elsif reset_cycles < RESET_CYCLES then
        reset_cycles := reset_cycles + 1;
      endif;
    elsif reset_toggle then
      ingress_reset := true;
      reset_cycles := 0;
    endif;

    -- egress
    if streamed then
      oldest := oldest + 1;
    endif;

    for j: codeword_t do
      table[j] := next_state[j];
    endfor;
  end;
end;

-- no more resets or errored returns from here on

rule "settle"
  faults
==>
begin
  faults := false;
end;

-- the next page starts once every codeword has left, so a state with no move
-- but an idle cycle is a deadlock

rule "next page"
  oldest = CODEWORDS & !faults
==>
begin
  initialize();
  faults := false;
end;

invariant "lanes agree with the table"
  forall l: lane_t do
    lanes[l].phase = LANE_FREE
    | (lanes[l].phase = LANE_LOADING & table[lanes[l].codeword] = LOADING)
    | (lanes[l].phase = LANE_DECODING & table[lanes[l].codeword] = DECODING)
  end;

invariant "one lane per codeword"
  forall l: lane_t do forall m: lane_t do
    l = m | lanes[l].phase = LANE_FREE | lanes[m].phase = LANE_FREE | lanes[l].codeword != lanes[m].codeword
  end end;

invariant "decoding codewords are in a lane"
  forall k: codeword_t do table[k] = DECODING -> lane_holding(k, LANE_DECODING) end;

