-- ============================================================================
-- pipeline.m : both matcher pipes cycle by cycle, one bucket
-- ============================================================================

-- Sizes
const
  OP_COUNT      : 5;
  BANK_ENTRIES  : 3;
  RESULT_QUEUE  : 2;

-- Rule choices
-- Each flag below is true in the design. Setting one false gives back the
-- earlier version of its rule, for which the checker finds a counterexample.
  SNOOP_UNTIL_DECIDE   : true;
  FREE_SKIPS_TAKEN     : true;
  ONE_DECISION_A_CYCLE : true;
  COMMIT_IN_ORDER      : true;
  REMOVAL_ORDER_WAIT   : true;

type
  op_index  : 0..OP_COUNT-1;
  op_number : 0..OP_COUNT;
  key_id    : 0..1;
  entry_id  : 0..BANK_ENTRIES-1;
  entry_ref : 0..BANK_ENTRIES;
  queue_id  : 0..1;
  age       : 0..15;

  op_kind   : enum { ARRIVAL, POST_EXACT, POST_WILD, REMOVE_ENTRY };
  op_stage  : enum { IN, HASH, BUCKET, HEAD, SECOND, DECIDE, COMMIT, RESULT,
                     QUEUED, OUT, GONE };
  op_status : enum { WAITING, IN_PRQ, IN_UMQ, IN_SHADOW, MATCHED, EXCEPTION, REMOVED, DONE, MISS };
  op_cause  : enum { NO_CAUSE, WILD_UNEXPECTED, SHADOW_FULL, BANK_FULL, COMM_DISABLED };

  operation : record
    kind      : op_kind;
    key       : key_id;
    stage     : op_stage;
    status    : op_status;
    decision  : op_status;
    partner   : op_index;
    cause     : op_cause;
    entry     : entry_id;
    queue     : queue_id;
    walked    : boolean;
    written   : boolean;
    stale     : boolean;
    first     : entry_ref;
    first_eq  : boolean;
    second    : entry_ref;
    second_eq : boolean;
    asked     : boolean;
  end;

var
  ops        : array [op_index] of operation;
  issued     : op_number;
  ready      : array [boolean] of boolean;
  accepted   : array [boolean] of boolean;

  -- committed tables
  owner      : array [queue_id] of array [entry_id] of op_number;
  next_free  : array [queue_id] of entry_ref;
  shadow     : op_number;
  enable     : boolean;
  pending    : boolean;
  unexpected : op_number;

  -- releases of the current cycle, cleared at its end
  released   : array [queue_id] of boolean;
  freed      : array [queue_id] of entry_ref;
  freed_by   : array [queue_id] of boolean;

-- PRQ is queue 0 and UMQ queue 1. Both keys hash to the same bucket index,
-- and there is one communicator, so every pair of operations interacts.
-- A REMOVE_ENTRY names a PRQ entry index (fields queue and entry), as
-- firmware learned it from an append result.

-- Entry reads of a search: first and second hold the indices read at the
-- head and behind it (BANK_ENTRIES for none), with the key compare of the
-- word read. Asked marks a second read that the queue controller granted
-- and whose word the pipe's flops do not show yet.

-- ============================================================================
-- Helpers
-- ============================================================================

function arrival_pipe(i : op_index) : boolean;
begin
  return ops[i].kind = ARRIVAL;
end;

function search_queue(i : op_index) : queue_id;
begin
  if ops[i].kind = ARRIVAL then return 0; endif;
  if ops[i].kind = REMOVE_ENTRY then return ops[i].queue; endif;
  return 1;
end;

function live(i : op_index) : boolean;
begin
  return i < issued;
end;

function at(arrival : boolean; s : op_stage) : op_number;
begin
  for j : op_index do
    if live(j) then
      if arrival_pipe(j) = arrival & ops[j].stage = s then return j; endif;
    endif;
  endfor;
  return OP_COUNT;
end;

function stage_free(arrival : boolean; s : op_stage) : boolean;
begin
  return at(arrival, s) = OP_COUNT;
end;

function queued_results() : op_number;
var n : op_number;
begin
  n := 0;
  for j : op_index do
    if live(j) then
      if ops[j].stage = QUEUED then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function view_count(s : op_status) : op_number;
var n : op_number;
begin
  n := 0;
  for j : op_index do
    if live(j) then
      if ops[j].status = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Position in the chain, counted from the head, of the oldest entry with
-- the operation's key in its search queue, as older operations leave it.
function chain_hit(i : op_index) : op_number;
var position : op_number; want : op_status;
begin
  if ops[i].kind = ARRIVAL then want := IN_PRQ; else want := IN_UMQ; endif;
  position := 0;
  for j : op_index do
    if live(j) then
      if ops[j].status = want then
        if ops[j].key = ops[i].key then return position; endif;
        position := position + 1;
      endif;
    endif;
  endfor;
  return OP_COUNT;
end;

function chain_length(i : op_index) : op_number;
begin
  if ops[i].kind = ARRIVAL then return view_count(IN_PRQ); endif;
  return view_count(IN_UMQ);
end;

function searching(i : op_index) : boolean;
begin
  return ops[i].kind = ARRIVAL | ops[i].kind = POST_EXACT;
end;

-- Entry index at a position of the written chain, oldest owner first, as
-- the bucket word and the links show it
function chain_entry(q : queue_id; position : op_number) : entry_ref;
var n : op_number;
begin
  n := 0;
  for j : op_index do
    for e : entry_id do
      if owner[q][e] = j then
        if n = position then return e; endif;
        n := n + 1;
      endif;
    endfor;
  endfor;
  return BANK_ENTRIES;
end;

function chain_count(q : queue_id) : op_number;
var n : op_number;
begin
  n := 0;
  for e : entry_id do
    if owner[q][e] != OP_COUNT then n := n + 1; endif;
  endfor;
  return n;
end;

-- Next pointer of a written entry
function chain_after(q : queue_id; e : entry_ref) : entry_ref;
var found : boolean;
begin
  if e = BANK_ENTRIES then return BANK_ENTRIES; endif;
  if owner[q][e] = OP_COUNT then return BANK_ENTRIES; endif;
  found := false;
  for j : op_index do
    for f : entry_id do
      if owner[q][f] = j then
        if found then return f; endif;
        if f = e then found := true; endif;
      endif;
    endfor;
  endfor;
  return BANK_ENTRIES;
end;

-- Key compare of an entry read for a search
function read_equal(i : op_index; q : queue_id; e : entry_ref) : boolean;
begin
  if e = BANK_ENTRIES then return false; endif;
  if owner[q][e] = OP_COUNT then return false; endif;
  return ops[owner[q][e]].key = ops[i].key;
end;

function lowest_free(q : queue_id) : entry_ref;
var taken : boolean;
begin
  for e : entry_id do
    taken := owner[q][e] != OP_COUNT;
    if FREE_SKIPS_TAKEN then
      for j : op_index do
        if live(j) then
          if ops[j].stage = COMMIT & !ops[j].written
           & ((q = 0 & ops[j].status = IN_PRQ) | (q = 1 & ops[j].status = IN_UMQ)) then
            if ops[j].entry = e then taken := true; endif;
          endif;
        endif;
      endfor;
    endif;
    if !taken then return e; endif;
  endfor;
  return BANK_ENTRIES;
end;

-- ============================================================================
-- Decision at DECIDE
-- ============================================================================

procedure pair(i : op_index; j : op_index);
begin
  ops[i].status := MATCHED;
  ops[i].partner := j;
  ops[j].status := MATCHED;
  ops[j].partner := i;
end;

-- An entry that the other pipe releases in this cycle counts already.
procedure append(i : op_index; q : queue_id; s : op_status);
begin
  if next_free[q] != BANK_ENTRIES then
    ops[i].status := s;
    ops[i].entry := next_free[q];
  elsif freed[q] != BANK_ENTRIES & freed_by[q] != arrival_pipe(i) then
    ops[i].status := s;
    ops[i].entry := freed[q];
  else
    ops[i].status := EXCEPTION;
    ops[i].cause := BANK_FULL;
  endif;
end;

-- The removal takes the entry of its index as older operations leave the
-- queue, decided or not yet written.
procedure remove(i : op_index);
var q : queue_id; holder : op_number;
begin
  q := ops[i].queue;
  holder := OP_COUNT;
  for j : op_index do
    if live(j) then
      if (q = 0 & ops[j].status = IN_PRQ) | (q = 1 & ops[j].status = IN_UMQ) then
        if ops[j].entry = ops[i].entry then holder := j; endif;
      endif;
    endif;
  endfor;
  if holder = OP_COUNT then
    ops[i].status := MISS;
  else
    ops[holder].status := REMOVED;
    ops[holder].partner := i;
    ops[i].partner := holder;
    ops[i].status := DONE;
  endif;
end;

procedure decide(i : op_index);
var best : op_number;
begin
  if ops[i].kind = REMOVE_ENTRY then
    remove(i);
    unexpected := view_count(IN_UMQ);
    return;
  endif;
  if !enable then
    ops[i].status := EXCEPTION;
    ops[i].cause := COMM_DISABLED;
    return;
  endif;

  switch ops[i].kind
  case ARRIVAL:
    best := OP_COUNT;
    for j : op_index do
      if best = OP_COUNT & live(j) then
        if (ops[j].status = IN_PRQ & ops[j].key = ops[i].key)
         | (ops[j].status = IN_SHADOW & pending) then
          best := j;
        endif;
      endif;
    endfor;
    if best != OP_COUNT then
      pair(i, best);
    else
      append(i, 1, IN_UMQ);
    endif;

  case POST_EXACT:
    best := OP_COUNT;
    for j : op_index do
      if best = OP_COUNT & live(j) then
        if ops[j].status = IN_UMQ & ops[j].key = ops[i].key then best := j; endif;
      endif;
    endfor;
    if best != OP_COUNT then
      pair(i, best);
    else
      append(i, 0, IN_PRQ);
    endif;

  case POST_WILD:
    if view_count(IN_UMQ) != 0 then
      ops[i].status := EXCEPTION;
      ops[i].cause := WILD_UNEXPECTED;
    elsif view_count(IN_SHADOW) != 0 then
      ops[i].status := EXCEPTION;
      ops[i].cause := SHADOW_FULL;
    else
      ops[i].status := IN_SHADOW;
    endif;
  endswitch;

  -- state forwarding
  if ops[i].status = EXCEPTION & ops[i].cause != COMM_DISABLED then enable := false; endif;
  pending := view_count(IN_SHADOW) != 0;
  unexpected := view_count(IN_UMQ);
end;

-- An operation decides when no older operation of either pipe is undecided,
-- a wildcard also waits for every older arrival, and a search with no hit in
-- the first two entries walks one more entry a cycle first.
function blocker(i : op_index) : op_number;
begin
  for j : op_index do
    if j < i & ops[j].status = WAITING then
      if REMOVAL_ORDER_WAIT | arrival_pipe(i) = arrival_pipe(j)
       | (ops[i].kind != REMOVE_ENTRY & ops[j].kind != REMOVE_ENTRY) then
        return j;
      endif;
    endif;
  endfor;
  return OP_COUNT;
end;

function prq_hit(i : op_index) : boolean;
begin
  return chain_hit(i) != OP_COUNT;
end;

procedure try_decide(i : op_index);
var j : op_number; hit : op_number; q : queue_id; count : op_number;
    first_ok : boolean; second_ok : boolean; settled : boolean; found : op_number;
begin
  j := blocker(i);
  if j != OP_COUNT then
    if ops[i].kind = ARRIVAL & ops[j].kind = POST_WILD & ops[j].stage = DECIDE & prq_hit(i) then
      error "wildcard at DECIDE holds an arrival with a PRQ hit";
    endif;
    return;
  endif;
  if !stage_free(arrival_pipe(i), COMMIT) then return; endif;

  -- A removal walks its bucket from the head.
  if ops[i].kind = REMOVE_ENTRY & !ops[i].walked then
    ops[i].walked := true;
    return;
  endif;
  if (ops[i].kind = ARRIVAL | ops[i].kind = POST_EXACT) & enable then
    hit := chain_hit(i);
    if (hit = OP_COUNT | hit >= 2) & chain_length(i) > 2 & !ops[i].walked then
      ops[i].walked := true;
      return;
    endif;
  endif;

  -- Entries read ahead stand while they are still the head and its
  -- successor, and whatever they settle must be what the queue holds.
  if searching(i) then
    q := search_queue(i);
    count := chain_count(q);
    first_ok := ops[i].first != BANK_ENTRIES & ops[i].first = chain_entry(q, 0);
    second_ok := first_ok & ops[i].second != BANK_ENTRIES & ops[i].second = chain_entry(q, 1);
    settled := true;
    found := OP_COUNT;
    if first_ok & ops[i].first_eq then
      found := 0;
    elsif second_ok & ops[i].second_eq then
      found := 1;
    elsif !(count = 0 | (first_ok & count = 1) | (second_ok & count = 2)) then
      settled := false;
    endif;
    if settled & chain_hit(i) != found then error "decision on entries that the queue no longer holds"; endif;
  endif;

  if ops[i].stale then error "decision on a stale read"; endif;
  ops[i].first := BANK_ENTRIES;
  ops[i].first_eq := false;
  ops[i].second := BANK_ENTRIES;
  ops[i].second_eq := false;
  if ops[i].asked then error "decision with a second word in flight"; endif;
  decide(i);
  ops[i].decision := ops[i].status;
  ops[i].stage := COMMIT;
end;

-- ============================================================================
-- Commit into the tables
-- ============================================================================

-- Every younger operation that has read a table which this commit changes
-- takes the change by snooping. Without it, the change is lost. The row is
-- read at HASH and the search bucket at BUCKET.
procedure mark_readers(i : op_index; prq : boolean; umq : boolean; row : boolean);
begin
  if SNOOP_UNTIL_DECIDE then return; endif;
  for j : op_index do
    if live(j) & j > i then
      if ops[j].status = WAITING & ops[j].stage != IN then
        if row & ops[j].kind != REMOVE_ENTRY then ops[j].stale := true; endif;
        if ops[j].kind != POST_WILD & ops[j].stage != HASH
         & ((prq & search_queue(j) = 0) | (umq & search_queue(j) = 1)) then
          ops[j].stale := true;
        endif;
      endif;
    endif;
  endfor;
end;

-- A new entry cancels every read of its index by an undecided search.
procedure take_entry(i : op_index; q : queue_id);
var e : entry_id;
begin
  e := ops[i].entry;
  if owner[q][e] != OP_COUNT then error "entry allocated twice"; endif;
  owner[q][e] := i;
  mark_readers(i, q = 0, q = 1, q = 1);
  for j : op_index do
    if live(j) then
      if searching(j) & search_queue(j) = q & ops[j].status = WAITING then
        if ops[j].first = e then
          ops[j].first := BANK_ENTRIES;
          ops[j].first_eq := false;
        endif;
        if ops[j].second = e then
          ops[j].second := BANK_ENTRIES;
          ops[j].second_eq := false;
        endif;
      endif;
    endif;
  endfor;
end;

-- The free bitmap takes one release a cycle.
procedure free_entry(i : op_index; q : queue_id; by_arrival : boolean);
var e : entry_id;
begin
  e := ops[i].entry;
  if owner[q][e] != i then error "removal of an entry it does not own"; endif;
  if released[q] then error "two releases of one queue in one cycle"; endif;
  released[q] := true;
  freed[q] := e;
  freed_by[q] := by_arrival;
  owner[q][e] := OP_COUNT;
  mark_readers(i, q = 0, q = 1, q = 1);
end;

procedure commit(i : op_index);
var j : op_index;
begin
  ops[i].written := true;
  switch ops[i].decision
  case IN_PRQ:    take_entry(i, 0);
  case IN_UMQ:    take_entry(i, 1);
  case IN_SHADOW:
    if shadow != OP_COUNT then error "shadow slot taken twice"; endif;
    shadow := i;
    mark_readers(i, false, false, true);
  case MATCHED:
    j := ops[i].partner;
    if ops[j].kind = POST_WILD then
      if shadow != j then error "shadow slot freed by a non-owner"; endif;
      shadow := OP_COUNT;
      mark_readers(i, false, false, true);
    elsif ops[j].kind = POST_EXACT then
      free_entry(j, 0, arrival_pipe(i));
    else
      free_entry(j, 1, arrival_pipe(i));
    endif;
  case DONE:
    free_entry(ops[i].partner, ops[i].queue, false);
  case EXCEPTION:
    if ops[i].cause != COMM_DISABLED then mark_readers(i, false, false, true); endif;
  endswitch;
end;

-- ============================================================================
-- Acceptance order reference
-- ============================================================================

function reference_agrees() : boolean;
var
  status  : array [op_index] of op_status;
  partner : array [op_index] of op_number;
  cause   : array [op_index] of op_cause;
  on      : boolean;
  best    : op_number;
  used    : op_number;
  full    : boolean;
begin
  for j : op_index do
    status[j] := WAITING;
    partner[j] := OP_COUNT;
    cause[j] := NO_CAUSE;
  endfor;
  on := true;

  for i : op_index do
    if live(i) then
      full := ops[i].status = EXCEPTION & ops[i].cause = BANK_FULL;
      if ops[i].kind = REMOVE_ENTRY then
        best := OP_COUNT;
        for j : op_index do
          if j < i & ((ops[i].queue = 0 & status[j] = IN_PRQ) | (ops[i].queue = 1 & status[j] = IN_UMQ)) then
            if ops[j].entry = ops[i].entry then best := j; endif;
          endif;
        endfor;
        if best = OP_COUNT then
          status[i] := MISS;
        else
          status[best] := REMOVED;
          partner[i] := best;
          status[i] := DONE;
        endif;
      elsif !on then
        status[i] := EXCEPTION; cause[i] := COMM_DISABLED;
      elsif ops[i].kind = POST_WILD then
        used := 0;
        best := 0;
        for j : op_index do
          if j < i & status[j] = IN_UMQ then used := used + 1; endif;
          if j < i & status[j] = IN_SHADOW then best := best + 1; endif;
        endfor;
        if used != 0 then
          status[i] := EXCEPTION; cause[i] := WILD_UNEXPECTED; on := false;
        elsif best != 0 then
          status[i] := EXCEPTION; cause[i] := SHADOW_FULL; on := false;
        else
          status[i] := IN_SHADOW;
        endif;
      else
        best := OP_COUNT;
        used := 0;
        for j : op_index do
          if j < i then
            if ops[i].kind = ARRIVAL then
              if best = OP_COUNT & ((status[j] = IN_PRQ & ops[j].key = ops[i].key) | status[j] = IN_SHADOW) then
                best := j;
              endif;
              if status[j] = IN_UMQ then used := used + 1; endif;
            else
              if best = OP_COUNT & status[j] = IN_UMQ & ops[j].key = ops[i].key then best := j; endif;
              if status[j] = IN_PRQ then used := used + 1; endif;
            endif;
          endif;
        endfor;
        if best != OP_COUNT then
          status[i] := MATCHED; partner[i] := best;
          status[best] := MATCHED; partner[best] := i;
        elsif full then
          status[i] := EXCEPTION; cause[i] := BANK_FULL; on := false;
        elsif used = BANK_ENTRIES then
          return false;
        elsif ops[i].kind = ARRIVAL then
          status[i] := IN_UMQ;
        else
          status[i] := IN_PRQ;
        endif;
      endif;
    endif;
  endfor;

  for i : op_index do
    if live(i) then
      if status[i] != ops[i].status then return false; endif;
      if status[i] = EXCEPTION & cause[i] != ops[i].cause then return false; endif;
      if (status[i] = MATCHED | status[i] = DONE) & partner[i] != ops[i].partner then return false; endif;
    endif;
  endfor;
  return true;
end;

function quiescent() : boolean;
begin
  for j : op_index do
    if live(j) then
      if ops[j].stage != GONE then return false; endif;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  undefine ops;
  issued := 0;
  for p : boolean do
    ready[p] := true;
    accepted[p] := false;
  endfor;
  for q : queue_id do
    for e : entry_id do owner[q][e] := OP_COUNT; endfor;
    next_free[q] := 0;
  endfor;
  shadow := OP_COUNT;
  enable := true;
  pending := false;
  unexpected := 0;
  for q : queue_id do
    released[q] := false;
    freed[q] := BANK_ENTRIES;
    freed_by[q] := false;
  endfor;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Entry reads of one pipe's search queue. The port goes to the head read
-- when BUCKET holds an operation. The pipe arms the second read from its
-- flops, and the queue controller adds the head compare and its own
-- registered grant, which keeps an operation held in HEAD from reading its
-- second entry again while the word is on its way.
procedure reads(arrival : boolean);
var b : op_number; h : op_number; q : queue_id; granted : boolean; shown : boolean;
begin
  granted := false;
  shown := true;
  for j : op_index do
    if live(j) then
      if arrival_pipe(j) = arrival & ops[j].asked then
        granted := true;
        if ops[j].stage != HEAD & ops[j].stage != SECOND then error "second word taken by no operation"; endif;
        if at(arrival, HEAD) = j then shown := false; endif;
        ops[j].asked := false;
      endif;
    endif;
  endfor;

  b := at(arrival, BUCKET);
  h := at(arrival, HEAD);
  if b != OP_COUNT then
    if searching(b) & ops[b].first = BANK_ENTRIES then
      q := search_queue(b);
      ops[b].first := chain_entry(q, 0);
      ops[b].first_eq := read_equal(b, q, ops[b].first);
    endif;
  elsif h != OP_COUNT then
    q := search_queue(h);
    if searching(h) & ops[h].first != BANK_ENTRIES & !ops[h].first_eq
     & (ops[h].second = BANK_ENTRIES | !shown) & chain_count(q) >= 2
     & chain_after(q, ops[h].first) != BANK_ENTRIES then
      if !granted then
        if ops[h].second != BANK_ENTRIES then error "second entry read twice"; endif;
        ops[h].second := chain_after(q, ops[h].first);
        ops[h].second_eq := read_equal(h, q, ops[h].second);
        ops[h].asked := true;
      endif;
    endif;
  endif;
end;

procedure advance(arrival : boolean; source : op_stage; target : op_stage);
var j : op_number;
begin
  j := at(arrival, source);
  if j != OP_COUNT & stage_free(arrival, target) then ops[j].stage := target; endif;
end;

procedure accept(arrival : boolean; kind : op_kind; k : key_id);
begin
  ops[issued].kind := kind;
  if kind = ARRIVAL | kind = POST_EXACT then ops[issued].key := k; endif;
  ops[issued].stage := IN;
  ops[issued].status := WAITING;
  ops[issued].cause := NO_CAUSE;
  ops[issued].walked := false;
  ops[issued].written := false;
  ops[issued].stale := false;
  ops[issued].first := BANK_ENTRIES;
  ops[issued].first_eq := false;
  ops[issued].second := BANK_ENTRIES;
  ops[issued].second_eq := false;
  ops[issued].asked := false;
  issued := issued + 1;
  accepted[arrival] := true;
end;

procedure clock(arrival_in : 0..2; post_in : 0..6; res_ready : boolean);
var j : op_number; first : op_number; second : op_number;
begin
  -- output register
  j := OP_COUNT;
  for k : op_index do
    if live(k) then
      if ops[k].stage = OUT then j := k; endif;
    endif;
  endfor;
  if j != OP_COUNT & res_ready then
    for k : op_index do
      if k < j & arrival_pipe(k) = arrival_pipe(j) & ops[k].stage != GONE then
        error "results of one pipe out of order";
      endif;
    endfor;
    ops[j].stage := GONE;
    j := OP_COUNT;
  endif;

  -- arrival results first, then the post result queue
  if j = OP_COUNT then
    j := at(true, RESULT);
    if j != OP_COUNT then
      ops[j].stage := OUT;
    else
      for k : op_index do
        if j = OP_COUNT & live(k) then
          if ops[k].stage = QUEUED then j := k; endif;
        endif;
      endfor;
      if j != OP_COUNT then ops[j].stage := OUT; endif;
    endif;
  endif;
  j := at(false, RESULT);
  if j != OP_COUNT & queued_results() < RESULT_QUEUE then ops[j].stage := QUEUED; endif;

  -- commit, oldest first
  -- An entry that the arrival appends and a post removes in one cycle ends
  -- free, so the older write must be applied first.
  for k : op_index do
    if live(k) then
      if ops[k].stage = COMMIT & !ops[k].written & (COMMIT_IN_ORDER | !arrival_pipe(k)) then commit(k); endif;
    endif;
  endfor;
  for k : op_index do
    if live(k) then
      if ops[k].stage = COMMIT & !ops[k].written then commit(k); endif;
    endif;
  endfor;
  for p : boolean do
    j := at(p, COMMIT);
    if j != OP_COUNT then
      if stage_free(p, RESULT) then ops[j].stage := RESULT; endif;
    endif;
  endfor;

  -- decide, oldest first
  first := at(true, DECIDE);
  second := at(false, DECIDE);
  if first != OP_COUNT & second != OP_COUNT & second < first then
    j := first; first := second; second := j;
  endif;
  if first = OP_COUNT then first := second; second := OP_COUNT; endif;
  if first != OP_COUNT then
    try_decide(first);
    if second != OP_COUNT then
      if !ONE_DECISION_A_CYCLE | ops[first].stage = DECIDE then
        try_decide(second);
      elsif ops[first].kind = POST_WILD & ops[second].kind = ARRIVAL & prq_hit(second) then
        error "wildcard at DECIDE holds an arrival with a PRQ hit";
      endif;
    endif;
  endif;

  -- entry reads, then front stages
  for p : boolean do
    reads(p);
  endfor;
  for p : boolean do
    advance(p, SECOND, DECIDE);
    advance(p, HEAD, SECOND);
    advance(p, BUCKET, HEAD);
    advance(p, HASH, BUCKET);
    advance(p, IN, HASH);
  endfor;

  -- ports, arrival first on the same edge
  for p : boolean do accepted[p] := false; endfor;
  if arrival_in != 0 & ready[true] then accept(true, ARRIVAL, arrival_in - 1); endif;
  if post_in >= 4 & ready[false] then
    accept(false, REMOVE_ENTRY, 0);
    ops[issued - 1].queue := (post_in - 4) / BANK_ENTRIES;
    ops[issued - 1].entry := (post_in - 4) % BANK_ENTRIES;
  elsif post_in = 3 & ready[false] then
    accept(false, POST_WILD, 0);
  elsif post_in != 0 & ready[false] then
    accept(false, POST_EXACT, post_in - 1);
  endif;

  -- ready flops and free entry registers
  for p : boolean do
    ready[p] := !accepted[p] & stage_free(p, IN);
  endfor;
  for q : queue_id do
    next_free[q] := lowest_free(q);
    released[q] := false;
    freed[q] := BANK_ENTRIES;
    freed_by[q] := false;
  endfor;
end;

-- A removal names an entry that the PRQ holds, as firmware would, and a run
-- has one removal at most.
ruleset arrival_in : 0..2 do
ruleset post_in : 0..6 do
ruleset res_ready : boolean do
  rule "clock"
    issued + (arrival_in != 0 ? 1 : 0) + (post_in != 0 ? 1 : 0) <= OP_COUNT
    & !(issued = OP_COUNT & quiescent())
    & (post_in < 4 | (owner[(post_in - 4) / BANK_ENTRIES][(post_in - 4) % BANK_ENTRIES] != OP_COUNT
                      & !exists j : op_index do live(j) & ops[j].kind = REMOVE_ENTRY endexists))
  ==>
    clock(arrival_in, post_in, res_ready);
  end;
end;
end;
end;

rule "all operations retired"
  issued = OP_COUNT & quiescent()
==>
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "acceptance order outcome"
  quiescent() -> reference_agrees();

invariant "matched at most once"
  forall i : op_index do
    (live(i) & ops[i].status = MATCHED)
      -> (ops[ops[i].partner].status = MATCHED & ops[ops[i].partner].partner = i)
  endforall;

invariant "no match left in the queues"
  quiescent() & enable ->
  forall i : op_index do forall j : op_index do
    (live(i) & live(j) & ops[i].status = IN_UMQ)
      -> !((ops[j].status = IN_PRQ & ops[j].key = ops[i].key) | ops[j].status = IN_SHADOW)
  endforall endforall;

invariant "tables agree with decisions"
  forall q : queue_id do forall e : entry_id do
    owner[q][e] != OP_COUNT ->
      (ops[owner[q][e]].entry = e & ops[owner[q][e]].written
       & ((q = 0 & ops[owner[q][e]].status = IN_PRQ) | (q = 1 & ops[owner[q][e]].status = IN_UMQ)
          | ((ops[owner[q][e]].status = MATCHED | ops[owner[q][e]].status = REMOVED)
             & !ops[ops[owner[q][e]].partner].written)))
  endforall endforall
  & (quiescent() -> ((shadow = OP_COUNT) = (view_count(IN_SHADOW) = 0)));
