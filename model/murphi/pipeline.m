const
  LINES: 4;
  SESSIONS: 2;
  NUMBERS: 3;
  OTHER_NUMBERS: 1;
  WINDOW: 2;
  AGE_LIMIT: 6;
  INORDER_WAIT: 2;

type
  line_t: 0..LINES-1;
  session_t: 0..SESSIONS-1;
  number_t: 0..NUMBERS-1;
  expected_t: 0..NUMBERS;
  offset_t: 1..WINDOW;
  age_t: 0..AGE_LIMIT;
  choice_t: 0..SESSIONS;
  answer_t: enum { FIRST, LATE, DROP };

  request_t: record
    valid: boolean;
    session: session_t;
    number: number_t;
    age: age_t;
  end;

  answer_reg_t: record
    valid: boolean;
    kind: answer_t;
  end;

  select_reg_t: record
    valid: boolean;
    session: session_t;
    number: number_t;
    lines: array [line_t] of boolean;
  end;

var
  next: array [line_t] of array [session_t] of expected_t;
  request: array [line_t] of request_t;
  answer: array [line_t] of answer_reg_t;

  expected: array [session_t] of expected_t;
  expected_copy: array [session_t] of expected_t;
  held: array [session_t] of array [offset_t] of boolean;
  selected: select_reg_t;
  updated_valid: boolean;
  updated_session: session_t;

  first_given: array [session_t] of array [number_t] of boolean;
  released: array [session_t] of expected_t;

-- session 1 only competes for the loop, so it carries fewer numbers
function limit(s: session_t): expected_t;
begin
  if s = 0 then
    return NUMBERS;
  endif;
  return OTHER_NUMBERS;
end;

-- ingress compare against its registered copy

function is_late(l: line_t): boolean;
begin
  return request[l].valid & request[l].number < expected_copy[request[l].session];
end;

-- the copy of the session updated in the last cycle is still old, so its in-order flags get no priority
function is_inorder(l: line_t): boolean;
begin
  return request[l].valid & request[l].number = expected_copy[request[l].session]
         & !(updated_valid & updated_session = request[l].session);
end;

function is_candidate(l: line_t): boolean;
begin
  return request[l].valid & !answer[l].valid & !selected.lines[l] & !is_late(l);
end;

-- release checks

procedure release(s: session_t; n: number_t);
begin
  if n != released[s] then
    error "release out of order";
  endif;
  released[s] := n + 1;
end;

procedure give_first(s: session_t; n: number_t);
begin
  if first_given[s][n] then
    error "second FIRST for one number";
  endif;
  first_given[s][n] := true;
end;

startstate
begin
  for l: line_t do
    for s: session_t do
      next[l][s] := 0;
    endfor;
    request[l].valid := false;
    undefine request[l].session;
    undefine request[l].number;
    undefine request[l].age;
    answer[l].valid := false;
    undefine answer[l].kind;
  endfor;

  for s: session_t do
    expected[s] := 0;
    expected_copy[s] := 0;
    for i: offset_t do
      held[s][i] := false;
    endfor;
    for n: number_t do
      first_given[s][n] := false;
    endfor;
    released[s] := 0;
  endfor;

  updated_valid := false;
  undefine updated_session;
  selected.valid := false;
  undefine selected.session;
  undefine selected.number;
  for l: line_t do
    selected.lines[l] := false;
  endfor;
end;

-- choice 0 leaves a line idle, choice s+1 presents the line's next packet of session s
ruleset c0: choice_t; c1: choice_t; c2: choice_t; c3: choice_t do
  rule "clock"
    (c0 = 0 | (!request[0].valid & next[0][c0 - 1] < limit(c0 - 1))) &
    (c1 = 0 | (!request[1].valid & next[1][c1 - 1] < limit(c1 - 1))) &
    (c2 = 0 | (!request[2].valid & next[2][c2 - 1] < limit(c2 - 1))) &
    (c3 = 0 | (!request[3].valid & next[3][c3 - 1] < limit(c3 - 1)))
  ==>
  var
    choice: array [line_t] of choice_t;
    new_answer: array [line_t] of answer_reg_t;
    new_selected: select_reg_t;
    new_expected: array [session_t] of expected_t;
    winner: line_t;
    found: boolean;
    first_line: line_t;
    s: session_t;
    n: number_t;
    offset: 0..NUMBERS;
    is_held: boolean;
  begin
    choice[0] := c0;
    choice[1] := c1;
    choice[2] := c2;
    choice[3] := c3;
    for l: line_t do
      new_answer[l].valid := false;
      undefine new_answer[l].kind;
    endfor;
    new_selected.valid := false;
    undefine new_selected.session;
    undefine new_selected.number;
    for l: line_t do
      new_selected.lines[l] := false;
    endfor;
    for t: session_t do
      new_expected[t] := expected[t];
    endfor;

    -- stale copy may only turn a late copy into a candidate
    for l: line_t do
      if is_late(l) & !(request[l].number < expected[request[l].session]) then
        error "registered copy made a candidate look late";
      endif;
    endfor;

    -- late path answers in the next cycle
    for l: line_t do
      if is_late(l) & !answer[l].valid & !selected.lines[l] then
        new_answer[l].valid := true;
        new_answer[l].kind := LATE;
      endif;
    endfor;

    -- compare and update, second cycle of the loop
    if selected.valid then
      s := selected.session;
      n := selected.number;
      found := false;
      for l: line_t do
        if selected.lines[l] & !found then
          first_line := l;
          found := true;
        endif;
      endfor;
      assert found "empty selection";
      for l: line_t do
        if selected.lines[l] then
          new_answer[l].valid := true;
          new_answer[l].kind := LATE;
        endif;
      endfor;

      if n = expected[s] then
        new_answer[first_line].kind := FIRST;
        give_first(s, n);
        release(s, n);
        is_held := true;
        while is_held do
          is_held := held[s][1];
          for i: offset_t do
            if i < WINDOW then
              held[s][i] := held[s][i + 1];
            else
              held[s][i] := false;
            endif;
          endfor;
          new_expected[s] := new_expected[s] + 1;
          if is_held then
            release(s, new_expected[s]);
          endif;
        endwhile;
      elsif n > expected[s] + WINDOW then
        for l: line_t do
          if selected.lines[l] then
            new_answer[l].kind := DROP;
          endif;
        endfor;
      elsif n > expected[s] then
        offset := n - expected[s];
        if !held[s][offset] then
          new_answer[first_line].kind := FIRST;
          give_first(s, n);
          held[s][offset] := true;
        endif;
      endif;
    endif;

    -- arbitration, first cycle of the loop: in-order before above, then oldest, then lowest line
    if !selected.valid then
      found := false;
      for l: line_t do
        if is_candidate(l) then
          if !found then
            winner := l;
            found := true;
          elsif is_inorder(l) & !is_inorder(winner) then
            winner := l;
          elsif is_inorder(l) = is_inorder(winner) & request[l].age > request[winner].age then
            winner := l;
          endif;
        endif;
      endfor;
      if found then
        if request[winner].number = expected[request[winner].session]
           & request[winner].age > INORDER_WAIT then
          error "in-order request waited too long for the engine";
        endif;
        new_selected.valid := true;
        new_selected.session := request[winner].session;
        new_selected.number := request[winner].number;
        for l: line_t do
          if is_candidate(l) & request[l].session = request[winner].session
             & request[l].number = request[winner].number then
            new_selected.lines[l] := true;
          endif;
        endfor;
      endif;
    endif;

    -- ingress: drop an answered request, present a new one, age the waiting ones
    for l: line_t do
      if answer[l].valid then
        request[l].valid := false;
        undefine request[l].session;
        undefine request[l].number;
        undefine request[l].age;
      elsif request[l].valid then
        if request[l].age = AGE_LIMIT then
          error "request never answered";
        endif;
        request[l].age := request[l].age + 1;
      elsif choice[l] != 0 then
        s := choice[l] - 1;
        request[l].valid := true;
        request[l].session := s;
        request[l].number := next[l][s];
        request[l].age := 0;
        next[l][s] := next[l][s] + 1;
      endif;
    endfor;

    -- register the outputs
    for t: session_t do
      expected_copy[t] := expected[t];
      expected[t] := new_expected[t];
    endfor;
    answer := new_answer;
    updated_valid := selected.valid;
    if selected.valid then
      updated_session := selected.session;
    else
      undefine updated_session;
    endif;
    selected := new_selected;
  end;
end;

invariant "every number released once all lines have delivered it"
  (forall l: line_t do !request[l].valid & !answer[l].valid &
     forall s: session_t do next[l][s] = limit(s) endforall endforall
   & !selected.valid)
  -> forall s: session_t do expected[s] = limit(s) & released[s] = limit(s) endforall;

invariant "held bits only above expected"
  forall s: session_t do
    forall i: offset_t do
      held[s][i] -> expected[s] + i < NUMBERS
    endforall
  endforall;
