-- Carnallite-DMM S0 to S4 pipeline, cycle by cycle

-- One rule is one clock. Its parameters are the contents of the S0 registers, so the
-- S1 logic of the clock works on a request presented one cycle earlier. The S4
-- registers only delay the response, so a response is checked where S3 ends. Write
-- data is only used in S2, so it is chosen there rather than carried from S0. Every
-- write stores 1 and the banks reset to 0, so an early, stale or lost word is seen,
-- but two writes to one address are not told apart here (the message model does that).

const
  ENTRIES : 2;
  BANKS   : 2;
  ADDRS   : 3;
  VALUES  : 2;

  -- Drain window, 256 in the engine: cycles s+3 to min(s+WINDOW, s'+1)
  WINDOW  : 5;

  -- 0 none, 1 candidates kept at a swap, 2 refill does not exclude the previous
  -- pick, 3 S3 applies the live epoch select, 4 pending clear not held to its epoch,
  -- 5 refill excludes the previous pick's entry number in the other epoch too
  FAULT   : 0;

type
  entry_t : 0..ENTRIES-1;
  count_t : 0..ENTRIES;
  bank_t  : 0..BANKS-1;
  addr_t  : 0..ADDRS-1;
  value_t : 0..VALUES-1;
  epoch_t : 0..1;
  age_t   : 0..WINDOW-1;

  tag_r : record
    valid   : boolean;
    pending : boolean;
    addr    : addr_t;
  end;

  read_r : record
    valid : boolean;
    addr  : addr_t;
  end;

  blocker_r : record
    valid : boolean;
    bank  : bank_t;
  end;

  write_r : record
    valid : boolean;
    addr  : addr_t;
  end;

  step_r : record
    read0  : read_r;
    read1  : blocker_r;
    write  : write_r;
    strobe : boolean;
  end;

  array_r : record
    valid    : boolean;
    word     : array [epoch_t] of value_t;
    select   : epoch_t;
    expected : value_t;
  end;

  candidate_r : record
    valid : boolean;
    entry : entry_t;
  end;

  pick_r : record
    valid : boolean;
    entry : entry_t;
    epoch : epoch_t;
    addr  : addr_t;
    data  : value_t;
  end;

  log_r : record
    valid : boolean;
    addr  : addr_t;
    data  : value_t;
  end;

  drain_r : record
    valid  : boolean;
    addr   : addr_t;
    data   : value_t;
    picked : boolean;
  end;

var
  -- pipeline registers
  s2        : step_r;
  s3        : array_r;

  -- write staging
  tag       : array [epoch_t] of array [entry_t] of tag_r;
  buffer    : array [epoch_t] of array [entry_t] of value_t;
  count     : array [epoch_t] of count_t;
  filling   : epoch_t;

  -- commit sequencer
  candidate : array [bank_t] of candidate_r;
  pick_reg  : pick_r;

  -- banks
  bank      : array [addr_t] of value_t;

  -- emulated-cycle reference and the interface's pick order
  current   : array [entry_t] of log_r;
  committed : array [addr_t] of value_t;
  closed    : array [entry_t] of drain_r;
  drain_age : age_t;

  -- schedule rule monitor
  window_free : array [bank_t] of count_t;
  window_rule : boolean;

function bank_of(a : addr_t) : bank_t;
begin
  return a % BANKS;
end;

function unpicked() : count_t;
var n : count_t;
begin
  n := 0;
  for i : entry_t do
    if closed[i].valid & !closed[i].picked then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function closed_count() : count_t;
var n : count_t;
begin
  n := 0;
  for i : entry_t do
    if closed[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function rule_kept() : boolean;
var e : count_t;
begin
  e := closed_count();
  for b : bank_t do
    for i : entry_t do
      if closed[i].valid then
        if bank_of(closed[i].addr) = b & window_free[b] < e then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure clear_tag(var x : tag_r);
begin
  x.valid := false;
  x.pending := false;
  undefine x.addr;
end;

procedure clear_step(var x : step_r);
begin
  x.read0.valid := false;
  undefine x.read0.addr;
  x.read1.valid := false;
  undefine x.read1.bank;
  x.write.valid := false;
  undefine x.write.addr;
  x.strobe := false;
end;

procedure clear_array(var x : array_r);
begin
  x.valid := false;
  undefine x.word;
  undefine x.select;
  undefine x.expected;
end;

procedure clear_candidate(var x : candidate_r);
begin
  x.valid := false;
  undefine x.entry;
end;

procedure clear_pick(var x : pick_r);
begin
  x.valid := false;
  undefine x.entry;
  undefine x.epoch;
  undefine x.addr;
  undefine x.data;
end;

procedure clear_log(var x : log_r);
begin
  x.valid := false;
  undefine x.addr;
  undefine x.data;
end;

procedure clear_drain(var x : drain_r);
begin
  x.valid := false;
  undefine x.addr;
  undefine x.data;
  undefine x.picked;
end;

procedure clear_monitor();
begin
  for b : bank_t do
    window_free[b] := 0;
  endfor;
  window_rule := true;
end;

-- Read port 1 only occupies a bank. The compiler keeps the two reads of a clock in
-- different banks, so with two banks it can only take the bank that port 0 leaves.
ruleset a0 : 0..ADDRS; both : boolean; w : 0..ADDRS; data : value_t; strobe : boolean do
rule "clock"
  (a0 < ADDRS | !both) & data = VALUES - 1
==>
var s1 : step_r;
var busy : array [bank_t] of boolean;
var draining : epoch_t;
var model_found : boolean;
var model_entry : entry_t;
var found : boolean;
var picked_bank : bank_t;
var picked_entry : entry_t;
var refill : array [bank_t] of candidate_r;
var next_pick : pick_r;
var next_s3 : array_r;
var hit : boolean;
var prior_hit : boolean;
var word : value_t;
var slot : entry_t;
var lost : count_t;
var overrun : boolean;
var kept : boolean;
var n : count_t;
begin
  draining := 1 - filling;

  -- S1 request from the S0 registers
  clear_step(s1);
  if a0 < ADDRS then
    s1.read0.valid := true;
    s1.read0.addr := a0;
  endif;
  if both then
    s1.read1.valid := true;
    s1.read1.bank := 1 - bank_of(a0);
  endif;
  if w < ADDRS then
    s1.write.valid := true;
    s1.write.addr := w;
  endif;
  s1.strobe := strobe;

  -- S1 read banks to the picker, valid reads only
  for b : bank_t do
    busy[b] := false;
  endfor;
  if s1.read0.valid then
    busy[bank_of(s1.read0.addr)] := true;
  endif;
  if s1.read1.valid then
    busy[s1.read1.bank] := true;
  endif;

  -- pick order of the interface
  model_found := false;
  if drain_age >= 1 then
    for b : bank_t do
      if !model_found & !busy[b] then
        for i : entry_t do
          if !model_found & closed[i].valid then
            if !closed[i].picked & bank_of(closed[i].addr) = b then
              model_found := true;
              model_entry := i;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- pick: mask the registered candidates, lowest free bank wins
  found := false;
  for b : bank_t do
    if !found & candidate[b].valid & !busy[b] then
      found := true;
      picked_bank := b;
      picked_entry := candidate[b].entry;
    endif;
  endfor;

  if found != model_found then
    error "pick differs from the interface's pick order";
  endif;
  clear_pick(next_pick);
  if found then
    if picked_entry != model_entry then
      error "pick differs from the interface's pick order";
    endif;
    if closed[picked_entry].picked then
      error "entry picked twice";
    endif;
    if !tag[draining][picked_entry].valid | !tag[draining][picked_entry].pending then
      error "pick of an entry that is not pending";
    endif;
    if bank_of(tag[draining][picked_entry].addr) != picked_bank then
      error "candidate in the wrong bank";
    endif;
    closed[picked_entry].picked := true;
    committed[closed[picked_entry].addr] := closed[picked_entry].data;
    next_pick.valid := true;
    next_pick.entry := picked_entry;
    next_pick.epoch := draining;
    next_pick.addr := tag[draining][picked_entry].addr;
    next_pick.data := buffer[draining][picked_entry];
  endif;

  -- candidate refill: lowest pending entry other than the candidate and the previous pick
  for b : bank_t do
    clear_candidate(refill[b]);
    for i : entry_t do
      if !refill[b].valid & tag[draining][i].valid & tag[draining][i].pending then
        if bank_of(tag[draining][i].addr) = b then
          if !(candidate[b].valid & candidate[b].entry = i) then
            if FAULT = 2 | !(pick_reg.valid & (pick_reg.epoch = draining | FAULT = 5) & pick_reg.entry = i) then
              refill[b].valid := true;
              refill[b].entry := i;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- S2 read: both epochs compare, the macros sample at the edge
  clear_array(next_s3);
  if s2.read0.valid then
    next_s3.valid := true;
    next_s3.select := draining;
    for e : epoch_t do
      hit := false;
      for i : entry_t do
        if tag[e][i].valid then
          if tag[e][i].addr = s2.read0.addr then
            hit := true;
            slot := i;
          endif;
        endif;
      endfor;
      if hit then
        next_s3.word[e] := buffer[e][slot];
      else
        next_s3.word[e] := bank[s2.read0.addr];
      endif;
    endfor;
    if FAULT != 3 then
      undefine next_s3.word[1 - draining];
    endif;

    -- until the swap at this edge the closed list is the previous emulated cycle of the read
    prior_hit := false;
    for i : entry_t do
      if closed[i].valid then
        if closed[i].addr = s2.read0.addr then
          prior_hit := true;
          next_s3.expected := closed[i].data;
        endif;
      endif;
    endfor;
    if !prior_hit then
      next_s3.expected := committed[s2.read0.addr];
    endif;
  endif;

  -- S4 select and response check
  if s3.valid then
    if FAULT = 3 then
      word := s3.word[draining];
    else
      word := s3.word[s3.select];
    endif;
    if word != s3.expected then
      error "read does not return the last write of an earlier emulated cycle";
    endif;
  endif;

  -- bank write of the pick of the previous clock
  if pick_reg.valid then
    if s2.read0.valid then
      if bank_of(s2.read0.addr) = bank_of(pick_reg.addr) then
        error "bank written and read at the same edge";
      endif;
    endif;
    if s2.read1.valid then
      if s2.read1.bank = bank_of(pick_reg.addr) then
        error "bank written and read at the same edge";
      endif;
    endif;
    if pick_reg.data != committed[pick_reg.addr] then
      error "bank write carries the wrong data";
    endif;
    bank[pick_reg.addr] := pick_reg.data;
  endif;

  -- pending clear one clock after the pick, only while its epoch still drains
  if pick_reg.valid then
    if pick_reg.epoch = draining then
      tag[pick_reg.epoch][pick_reg.entry].pending := false;
    elsif FAULT = 4 then
      tag[pick_reg.epoch][pick_reg.entry].pending := false;
    endif;
  endif;

  -- S2 write: coalesce or allocate in the filling epoch
  if s2.write.valid then
    hit := false;
    for i : entry_t do
      if tag[filling][i].valid then
        if tag[filling][i].addr = s2.write.addr then
          hit := true;
          slot := i;
        endif;
      endif;
    endfor;
    if !hit & count[filling] < ENTRIES then
      hit := true;
      slot := count[filling];
      count[filling] := count[filling] + 1;
    endif;
    if hit then
      tag[filling][slot].valid := true;
      if !(FAULT = 4 & pick_reg.valid & pick_reg.epoch = filling & pick_reg.entry = slot) then
        tag[filling][slot].pending := true;
      endif;
      tag[filling][slot].addr := s2.write.addr;
      buffer[filling][slot] := data;
    endif;
  endif;

  -- reference log of the emulated cycle: the later write wins, a new address beyond ENTRIES is dropped
  if s2.write.valid then
    hit := false;
    n := 0;
    for i : entry_t do
      if current[i].valid then
        n := n + 1;
        if current[i].addr = s2.write.addr then
          hit := true;
          current[i].data := data;
        endif;
      endif;
    endfor;
    if !hit & n < ENTRIES then
      current[n].valid := true;
      current[n].addr := s2.write.addr;
      current[n].data := data;
    endif;
  endif;

  -- counters
  if found then
    count[draining] := count[draining] - 1;
  endif;

  -- schedule rule monitor, pick cycles s+4 to s+WINDOW+1
  if drain_age >= 1 & drain_age <= WINDOW - 2 then
    for b : bank_t do
      if !busy[b] & window_free[b] < ENTRIES then
        window_free[b] := window_free[b] + 1;
      endif;
    endfor;
  endif;
  if drain_age = WINDOW - 2 then
    window_rule := rule_kept();
    if window_rule & unpicked() != 0 then
      error "drain did not finish within the window";
    endif;
  endif;

  -- swap at the end of the strobe's S2
  if s2.strobe then
    overrun := count[draining] != 0;
    lost := unpicked();
    if overrun != (lost != 0) then
      error "stat_overrun differs from the lost entries";
    endif;
    for i : entry_t do
      if tag[draining][i].valid & tag[draining][i].pending then
        if !(closed[i].valid & (!closed[i].picked | (found & picked_entry = i) | (pick_reg.valid & pick_reg.epoch = draining & pick_reg.entry = i))) then
          error "pending bit without an unpicked entry";
        endif;
      elsif closed[i].valid then
        if !closed[i].picked then
          error "unpicked entry without its pending bit";
        endif;
      endif;
    endfor;

    kept := window_rule;
    if drain_age <= WINDOW - 2 then
      kept := rule_kept();
    endif;
    if kept & lost != 0 then
      error "drain did not finish under the schedule rule";
    endif;

    count[draining] := count[filling];
    for i : entry_t do
      clear_tag(tag[draining][i]);
      undefine buffer[draining][i];
    endfor;
    filling := draining;
    count[filling] := 0;

    for i : entry_t do
      if current[i].valid then
        closed[i].valid := true;
        closed[i].addr := current[i].addr;
        closed[i].data := current[i].data;
        closed[i].picked := false;
      else
        clear_drain(closed[i]);
      endif;
      clear_log(current[i]);
    endfor;
    drain_age := 0;
    clear_monitor();
  elsif drain_age < WINDOW - 1 then
    drain_age := drain_age + 1;
  endif;

  -- candidate registers load when their bank was picked or they are empty
  if s2.strobe & FAULT != 1 then
    for b : bank_t do
      clear_candidate(candidate[b]);
    endfor;
  else
    for b : bank_t do
      if !candidate[b].valid | (found & picked_bank = b) then
        candidate[b] := refill[b];
      endif;
    endfor;
  endif;

  pick_reg := next_pick;

  -- Without the live-select fault S3 is a pure delay, so the read is checked here.
  if FAULT = 3 then
    s3 := next_s3;
  elsif next_s3.valid then
    if next_s3.word[next_s3.select] != next_s3.expected then
      error "read does not return the last write of an earlier emulated cycle";
    endif;
  endif;

  -- stat_drain_busy from the next draining count and this clock's pick
  if count[1 - filling] != unpicked() then
    error "draining counter differs from the unpicked entries";
  endif;

  s2 := s1;
end;
endruleset;

startstate
begin
  clear_step(s2);
  clear_array(s3);
  for e : epoch_t do
    for i : entry_t do
      clear_tag(tag[e][i]);
      undefine buffer[e][i];
    endfor;
    count[e] := 0;
  endfor;
  filling := 0;
  for b : bank_t do
    clear_candidate(candidate[b]);
  endfor;
  clear_pick(pick_reg);
  for a : addr_t do
    bank[a] := 0;
    committed[a] := 0;
  endfor;
  for i : entry_t do
    clear_log(current[i]);
    clear_drain(closed[i]);
  endfor;
  drain_age := WINDOW - 1;
  clear_monitor();
end;
