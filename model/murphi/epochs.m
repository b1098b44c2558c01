-- Carnallite-DMM epoch protocol, message level

-- Every request acts at the edge that ends its S2 (edge t+3 for a request presented
-- in cycle t), and time is counted in those edges. A drain pick of cycle p then acts
-- at its bank write edge p+2, masked by the reads that sample their banks at that
-- edge. The swap of a strobe presented in cycle s is at edge s+3, the old epoch still
-- gets the bank write of edge s+4 (its last pick, cycle s+2), edge s+5 has none and
-- the new epoch's bank writes start at edge s+6.

const
  ENTRIES : 2;
  BANKS   : 2;
  ADDRS   : 3;
  VALUES  : 2;

  -- Drain window, 256 in the engine. Bank writes at edges swap+3 to
  -- min(swap+WINDOW, next swap+1) count, so WINDOW 5 gives three.
  WINDOW  : 5;

  -- 0 none, 1 lowest-entry picker that waits for its bank, 2 window end not applied
  FAULT   : 0;

type
  entry_t : 0..ENTRIES-1;
  count_t : 0..ENTRIES;
  bank_t  : 0..BANKS-1;
  addr_t  : 0..ADDRS-1;
  value_t : 0..VALUES-1;
  epoch_t : 0..1;
  age_t   : 0..WINDOW+1;

  entry_state : enum { Free, Pending, Picked };

  entry_r : record
    state : entry_state;
    addr  : addr_t;
    data  : value_t;
  end;

  epoch_r : record
    entry : array [entry_t] of entry_r;
    count : count_t;
  end;

  log_r : record
    valid : boolean;
    addr  : addr_t;
    data  : value_t;
  end;

var
  -- engine
  epoch     : array [epoch_t] of epoch_r;
  filling   : epoch_t;
  bank      : array [addr_t] of value_t;
  drain_age : age_t;

  -- unpicked entries of the epoch that the last swap closed, for its final pick
  last_pick : array [entry_t] of log_r;

  -- emulated-cycle reference
  current   : array [entry_t] of log_r;
  previous  : array [entry_t] of log_r;
  committed : array [addr_t] of value_t;

  -- schedule rule monitor
  window_free  : array [bank_t] of count_t;
  window_rule  : boolean;
  last_deficit : array [bank_t] of count_t;
  last_allowed : boolean;
  last_counts  : boolean;

function bank_of(a : addr_t) : bank_t;
begin
  return a % BANKS;
end;

function draining() : epoch_t;
begin
  return 1 - filling;
end;

function unpicked() : count_t;
var n : count_t;
begin
  n := 0;
  for i : entry_t do
    if epoch[1 - filling].entry[i].state = Pending then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function holds(b : bank_t) : boolean;
begin
  for i : entry_t do
    if epoch[1 - filling].entry[i].state != Free then
      if bank_of(epoch[1 - filling].entry[i].addr) = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function deficit(b : bank_t) : count_t;
begin
  if holds(b) & window_free[b] < epoch[1 - filling].count then
    return epoch[1 - filling].count - window_free[b];
  endif;
  return 0;
end;

procedure clear_entry(var x : entry_r);
begin
  x.state := Free;
  undefine x.addr;
  undefine x.data;
end;

procedure clear_log(var x : log_r);
begin
  x.valid := false;
  undefine x.addr;
  undefine x.data;
end;

procedure clear_monitor();
begin
  for b : bank_t do
    window_free[b] := 0;
  endfor;
  window_rule := true;
end;

procedure clear_last();
begin
  for i : entry_t do
    clear_log(last_pick[i]);
  endfor;
  for b : bank_t do
    last_deficit[b] := 0;
  endfor;
  last_allowed := false;
  last_counts := false;
end;

-- bank write message, checked against the reads of the same edge
procedure bank_write(a : addr_t; v : value_t; busy : array [bank_t] of boolean);
begin
  if busy[bank_of(a)] then
    error "bank written and read at the same edge";
  endif;
  bank[a] := v;
  committed[a] := v;
end;

-- drain pick of the draining epoch
procedure pick(busy : array [bank_t] of boolean);
var found : boolean;
var choice : entry_t;
var d : epoch_t;
begin
  d := 1 - filling;
  found := false;
  if FAULT = 1 then
    for i : entry_t do
      if !found & epoch[d].entry[i].state = Pending then
        found := true;
        choice := i;
      endif;
    endfor;
    if found then
      if busy[bank_of(epoch[d].entry[choice].addr)] then
        found := false;
      endif;
    endif;
  else
    for b : bank_t do
      if !found & !busy[b] then
        for i : entry_t do
          if !found & epoch[d].entry[i].state = Pending then
            if bank_of(epoch[d].entry[i].addr) = b then
              found := true;
              choice := i;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  if found then
    if epoch[d].entry[choice].state != Pending then
      error "pick of an entry that is not pending";
    endif;
    epoch[d].entry[choice].state := Picked;
    bank_write(epoch[d].entry[choice].addr, epoch[d].entry[choice].data, busy);
  endif;
end;

-- last pick of a closed epoch, then the overrun decision
procedure final_pick(busy : array [bank_t] of boolean);
var found : boolean;
var lost : count_t;
var kept : boolean;
begin
  found := !last_allowed;
  for b : bank_t do
    if !found & !busy[b] then
      for i : entry_t do
        if !found & last_pick[i].valid then
          if bank_of(last_pick[i].addr) = b then
            found := true;
            bank_write(last_pick[i].addr, last_pick[i].data, busy);
            clear_log(last_pick[i]);
          endif;
        endif;
      endfor;
    endif;
  endfor;

  lost := 0;
  for i : entry_t do
    if last_pick[i].valid then
      lost := lost + 1;
    endif;
  endfor;

  -- stat_overrun is asserted exactly when lost is not zero
  kept := true;
  for b : bank_t do
    if last_deficit[b] > 1 | (last_deficit[b] = 1 & (!last_counts | busy[b])) then
      kept := false;
    endif;
  endfor;
  if kept & lost != 0 then
    error "drain did not finish under the schedule rule";
  endif;
  clear_last();
end;

-- read message at its S2 edge
procedure read(a : addr_t);
var d : epoch_t;
var hit : boolean;
var word : value_t;
var prior_hit : boolean;
var expected : value_t;
begin
  d := 1 - filling;
  hit := false;
  for i : entry_t do
    if epoch[d].entry[i].state != Free then
      if epoch[d].entry[i].addr = a then
        hit := true;
        word := epoch[d].entry[i].data;
      endif;
    endif;
  endfor;
  if !hit then
    word := bank[a];
  endif;

  prior_hit := false;
  for i : entry_t do
    if previous[i].valid then
      if previous[i].addr = a then
        prior_hit := true;
        expected := previous[i].data;
      endif;
    endif;
  endfor;
  if !prior_hit then
    expected := committed[a];
  endif;

  if hit != prior_hit then
    error "read hit does not match the previous emulated cycle's writes";
  endif;
  if word != expected then
    error "read does not return the last write of an earlier emulated cycle";
  endif;
end;

-- data write message into the filling epoch
procedure write(a : addr_t; v : value_t);
var f : epoch_t;
var found : boolean;
var n : count_t;
begin
  f := filling;
  found := false;
  for i : entry_t do
    if epoch[f].entry[i].state != Free then
      if epoch[f].entry[i].state != Pending then
        error "write into an entry that the drain holds";
      endif;
      if epoch[f].entry[i].addr = a then
        found := true;
        epoch[f].entry[i].data := v;
      endif;
    endif;
  endfor;
  if !found & epoch[f].count < ENTRIES then
    epoch[f].entry[epoch[f].count].state := Pending;
    epoch[f].entry[epoch[f].count].addr  := a;
    epoch[f].entry[epoch[f].count].data  := v;
    epoch[f].count := epoch[f].count + 1;
  endif;

  -- reference log: the later write wins, a new address beyond ENTRIES is dropped
  found := false;
  n := 0;
  for i : entry_t do
    if current[i].valid then
      n := n + 1;
      if current[i].addr = a then
        found := true;
        current[i].data := v;
      endif;
    endif;
  endfor;
  if !found & n < ENTRIES then
    current[n].valid := true;
    current[n].addr := a;
    current[n].data := v;
  endif;
end;

-- strobe message: swap at the end of its S2
procedure swap();
var d : epoch_t;
var remaining : 0..WINDOW;
begin
  d := 1 - filling;

  -- The closed epoch keeps one more pick, cycle s'+2, if that is one of its pick cycles.
  clear_last();
  for i : entry_t do
    if epoch[d].entry[i].state = Pending then
      last_pick[i].valid := true;
      last_pick[i].addr := epoch[d].entry[i].addr;
      last_pick[i].data := epoch[d].entry[i].data;
    endif;
  endfor;
  for b : bank_t do
    last_deficit[b] := deficit(b);
    if !window_rule & last_deficit[b] = 0 then
      last_deficit[b] := ENTRIES;
    endif;
  endfor;
  last_allowed := drain_age >= 2;
  last_counts := drain_age >= 2 & drain_age + 1 <= WINDOW;
  if FAULT = 2 & drain_age + 1 < WINDOW then
    remaining := WINDOW - drain_age - 1;
    if remaining > ENTRIES then
      remaining := ENTRIES;
    endif;
    for b : bank_t do
      if last_deficit[b] <= remaining then
        last_deficit[b] := 0;
      else
        last_deficit[b] := last_deficit[b] - remaining;
      endif;
    endfor;
  endif;

  for i : entry_t do
    clear_entry(epoch[d].entry[i]);
  endfor;
  epoch[d].count := 0;
  filling := d;
  drain_age := 0;
  clear_monitor();

  previous := current;
  for i : entry_t do
    clear_log(current[i]);
  endfor;
end;

-- one edge: reads sample, the drain writes, the write stages, the strobe swaps
ruleset a0 : 0..ADDRS; b1 : 0..BANKS; w : 0..ADDRS*VALUES; strobe : boolean do
rule "edge"
  true
==>
var busy : array [bank_t] of boolean;
begin
  if drain_age < WINDOW + 1 then
    drain_age := drain_age + 1;
  endif;

  for b : bank_t do
    busy[b] := false;
  endfor;
  if a0 < ADDRS then
    busy[bank_of(a0)] := true;
  endif;
  if b1 < BANKS then
    busy[b1] := true;
  endif;

  if a0 < ADDRS then
    read(a0);
  endif;

  if drain_age = 1 then
    final_pick(busy);
  elsif drain_age >= 3 then
    pick(busy);
    if drain_age <= WINDOW then
      for b : bank_t do
        if !busy[b] & window_free[b] < ENTRIES then
          window_free[b] := window_free[b] + 1;
        endif;
      endfor;
    endif;
    if drain_age = WINDOW then
      for b : bank_t do
        if deficit(b) != 0 then
          window_rule := false;
        endif;
      endfor;
      if window_rule & unpicked() != 0 then
        error "drain did not finish within the window";
      endif;
    endif;
  endif;

  if w < ADDRS*VALUES then
    write(w / VALUES, w % VALUES);
  endif;

  if strobe then
    swap();
  endif;
end;
endruleset;

-- internal reset: staged entries are lost, a drain write already picked may still land
ruleset landing : boolean do
rule "reset"
  true
==>
var found : boolean;
begin
  found := false;
  if landing then
    for i : entry_t do
      if !found & last_pick[i].valid then
        found := true;
        bank[last_pick[i].addr] := last_pick[i].data;
        committed[last_pick[i].addr] := last_pick[i].data;
      endif;
    endfor;
    for i : entry_t do
      if !found & epoch[1 - filling].entry[i].state = Pending & drain_age >= 3 then
        found := true;
        bank[epoch[1 - filling].entry[i].addr] := epoch[1 - filling].entry[i].data;
        committed[epoch[1 - filling].entry[i].addr] := epoch[1 - filling].entry[i].data;
      endif;
    endfor;
  endif;
  for e : epoch_t do
    for i : entry_t do
      clear_entry(epoch[e].entry[i]);
    endfor;
    epoch[e].count := 0;
  endfor;
  filling := 0;
  for i : entry_t do
    clear_log(current[i]);
    clear_log(previous[i]);
  endfor;
  clear_last();
  drain_age := WINDOW + 1;
  clear_monitor();
end;
endruleset;

startstate
begin
  for e : epoch_t do
    for i : entry_t do
      clear_entry(epoch[e].entry[i]);
    endfor;
    epoch[e].count := 0;
  endfor;
  filling := 0;
  for a : addr_t do
    bank[a] := 0;
    committed[a] := 0;
  endfor;
  for i : entry_t do
    clear_log(current[i]);
    clear_log(previous[i]);
  endfor;
  clear_last();
  drain_age := WINDOW + 1;
  clear_monitor();
end;

invariant "draining epoch matches the previous emulated cycle"
  forall i : entry_t do
    (epoch[1 - filling].entry[i].state = Free) = !previous[i].valid
  endforall;
