const
  LINES: 4;
  NUMBERS: 5;
  WINDOW: 2;
  SLOTS: 2;
  RESERVE: 1;

type
  line_t: scalarset(LINES);
  number_t: 0..NUMBERS-1;
  expected_t: 0..NUMBERS;
  offset_t: 1..WINDOW;
  slot_t: scalarset(SLOTS);
  position_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  answer_t: enum { FIRST, LATE, DROP };
  phase_t: enum { IDLE, WAITING };
  slot_state_t: enum { FREE, OPEN, FILLED };

  request_t: record
    valid: boolean;
    number: number_t;
  end;

  answer_msg_t: record
    valid: boolean;
    kind: answer_t;
    slot: slot_t;
  end;

  line_state_t: record
    next: expected_t;
    phase: phase_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    held: boolean;
    number: number_t;
    first_line: line_t;
    data: line_t;
  end;

var
  line: array [line_t] of line_state_t;
  request: array [line_t] of request_t;
  answer: array [line_t] of answer_msg_t;

  adopted: boolean;
  expected: expected_t;
  held: array [offset_t] of boolean;
  timer_running: boolean;
  beyond: boolean;

  store: array [slot_t] of slot_entry_t;
  release_list: array [position_t] of slot_t;
  release_count: count_t;

  last_passed: expected_t;
  anything_passed: boolean;
  last_sent: expected_t;
  anything_sent: boolean;

-- store bookkeeping

function free_slots(): count_t;
var count: count_t;
begin
  count := 0;
  for s: slot_t do
    if store[s].state = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if store[s].state = FREE then
      return s;
    endif;
  endfor;
  error "no free slot";
end;

function held_slot(n: number_t): slot_t;
begin
  for s: slot_t do
    if store[s].state != FREE & store[s].held & store[s].number = n then
      return s;
    endif;
  endfor;
  error "held bit without a held slot";
end;

procedure allocate(s: slot_t; n: number_t; is_held: boolean; l: line_t);
begin
  store[s].state := OPEN;
  store[s].held := is_held;
  store[s].number := n;
  store[s].first_line := l;
  undefine store[s].data;
end;

procedure write_body(s: slot_t; l: line_t);
begin
  if store[s].state != OPEN then
    error "body for a slot that is not open";
  endif;
  store[s].state := FILLED;
  store[s].data := l;
end;

-- every number is passed once, by release or by loss, in increasing order
procedure pass_number(n: expected_t);
begin
  if anything_passed & n <= last_passed then
    error "number released or lost twice, or out of order";
  endif;
  anything_passed := true;
  last_passed := n;
end;

procedure release(s: slot_t);
begin
  assert release_count < SLOTS "release list overflow";
  pass_number(store[s].number);
  store[s].held := false;
  release_list[release_count] := s;
  release_count := release_count + 1;
end;

-- held bitmap

function held_count(): count_t;
var count: count_t;
begin
  count := 0;
  for s: slot_t do
    if store[s].state != FREE & store[s].held then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function any_held(): boolean;
begin
  return exists i: offset_t do held[i] endexists;
end;

-- move expected up by one and tell whether the new expected number is held
function step(): boolean;
var was_held: boolean;
begin
  was_held := held[1];
  for i: offset_t do
    if i < WINDOW then
      held[i] := held[i + 1];
    else
      held[i] := false;
    endif;
  endfor;
  expected := expected + 1;
  return was_held;
end;

-- the expected number has just been taken: pass it and the held run behind it
procedure pass_run();
var is_held: boolean;
begin
  is_held := step();
  while is_held do
    release(held_slot(expected));
    is_held := step();
  endwhile;
  timer_running := any_held();
  if !timer_running then
    beyond := false;
  endif;
end;

-- engine decision for one request

procedure decide(l: line_t; n: number_t);
var s: slot_t;
begin
  answer[l].valid := true;
  undefine answer[l].slot;

  -- an expiry clears adopted but keeps expected, so that a lagging line cannot bring back a number already passed
  if n = expected | (!adopted & n > expected) then
    if free_slots() >= 1 then
      s := free_slot();
      allocate(s, n, false, l);
      release(s);
      answer[l].kind := FIRST;
      answer[l].slot := s;
      adopted := true;
      expected := n;
      pass_run();
    else
      -- the store can only be full of packets that are released or still being written
      assert held_count() < SLOTS "in-order number refused behind held packets";
      answer[l].kind := DROP;
    endif;

  elsif n < expected then
    answer[l].kind := LATE;

  elsif n <= expected + WINDOW then
    if held[n - expected] then
      answer[l].kind := LATE;
    elsif free_slots() >= 1 + RESERVE then
      s := free_slot();
      allocate(s, n, true, l);
      held[n - expected] := true;
      answer[l].kind := FIRST;
      answer[l].slot := s;
    else
      answer[l].kind := DROP;
    endif;
    timer_running := true;

  else
    answer[l].kind := DROP;
    beyond := true;
    timer_running := true;
  endif;
end;

startstate
begin
  for l: line_t do
    line[l].next := 0;
    line[l].phase := IDLE;
    request[l].valid := false;
    undefine request[l].number;
    answer[l].valid := false;
    undefine answer[l].kind;
    undefine answer[l].slot;
  endfor;

  adopted := false;
  expected := 0;
  for i: offset_t do
    held[i] := false;
  endfor;
  timer_running := false;
  beyond := false;

  for s: slot_t do
    store[s].state := FREE;
    store[s].held := false;
    undefine store[s].number;
    undefine store[s].first_line;
    undefine store[s].data;
  endfor;
  for i: position_t do
    undefine release_list[i];
  endfor;
  release_count := 0;

  last_passed := 0;
  anything_passed := false;
  last_sent := 0;
  anything_sent := false;
end;

-- lines

ruleset l: line_t do
  rule "line delivers a copy"
    line[l].phase = IDLE & line[l].next < NUMBERS
  ==>
  begin
    request[l].valid := true;
    request[l].number := line[l].next;
    line[l].phase := WAITING;
    line[l].next := line[l].next + 1;
  end;
end;

ruleset l: line_t do
  rule "line loses a packet"
    line[l].phase = IDLE & line[l].next < NUMBERS
  ==>
  begin
    line[l].next := line[l].next + 1;
  end;

  rule "line takes the answer"
    answer[l].valid
  ==>
  begin
    if line[l].phase != WAITING then
      error "answer to a line that has no request";
    endif;
    if answer[l].kind = FIRST then
      write_body(answer[l].slot, l);
    endif;
    line[l].phase := IDLE;
    answer[l].valid := false;
    undefine answer[l].kind;
    undefine answer[l].slot;
  end;
end;

-- engine

ruleset l: line_t do
  rule "engine answers a request"
    request[l].valid & !answer[l].valid
  ==>
  begin
    if line[l].phase != WAITING then
      error "request from a line that waits for nothing";
    endif;
    decide(l, request[l].number);
    request[l].valid := false;
    undefine request[l].number;
  end;
end;

rule "gap timer expires"
  timer_running
==>
var
  is_held: boolean;
begin
  if any_held() then
    is_held := false;
    while !is_held do
      if exists s: slot_t do store[s].state != FREE & store[s].number = expected endexists then
        error "a number in the store declared lost";
      endif;
      pass_number(expected);
      is_held := step();
    endwhile;
    while is_held do
      release(held_slot(expected));
      is_held := step();
    endwhile;
    timer_running := any_held();
    if !timer_running then
      beyond := false;
    endif;
  else
    adopted := false;
    beyond := false;
    timer_running := false;
  endif;
end;

-- body buffer

rule "egress sends the oldest release"
  release_count > 0 & store[release_list[0]].state = FILLED
==>
var
  s: slot_t;
begin
  s := release_list[0];
  if anything_sent & store[s].number <= last_sent then
    error "release out of order";
  endif;
  if store[s].data != store[s].first_line then
    error "release does not carry the first copy's data";
  endif;
  anything_sent := true;
  last_sent := store[s].number;

  store[s].state := FREE;
  store[s].held := false;
  undefine store[s].number;
  undefine store[s].first_line;
  undefine store[s].data;
  for i: position_t do
    if i + 1 < release_count then
      release_list[i] := release_list[i + 1];
    endif;
  endfor;
  release_count := release_count - 1;
  undefine release_list[release_count];
end;

rule "all lines finished"
  forall l: line_t do
    line[l].next = NUMBERS & line[l].phase = IDLE & !request[l].valid & !answer[l].valid
  endforall
  & release_count = 0 & !timer_running
==>
begin
end;

-- properties

invariant "reserve kept for the in-order number"
  held_count() <= SLOTS - RESERVE;

invariant "held bits match held slots"
  forall i: offset_t do
    held[i] -> exists s: slot_t do
                 store[s].state != FREE & store[s].held & store[s].number = expected + i
               endexists
  endforall;

invariant "no held packet without a running timer"
  (any_held() -> timer_running);

invariant "every first copy sent once the lines finish"
  (forall l: line_t do line[l].next = NUMBERS & line[l].phase = IDLE endforall
   & !timer_running)
  -> forall s: slot_t do store[s].state = FREE | !store[s].held endforall;

liveness "the arbiter can always drain"
  forall l: line_t do line[l].next = NUMBERS & line[l].phase = IDLE endforall
  & release_count = 0 & !timer_running;
