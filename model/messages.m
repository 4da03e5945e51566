-- ============================================================================
-- messages.m : matcher ordering protocol at operation level
-- ============================================================================

-- Sizes
const
  OP_COUNT        : 5;
  PIPE_DEPTH      : 3;
  BANK_ENTRIES    : 2;
  SHADOW_DEPTH    : 1;

-- The block counts taken returns modulo 2^16, clears the recent bits in
-- epochs of 4,096 and refuses any lag past 61,440. Here a disable, three
-- returns and an enable let three returns be taken between the enable's
-- count and its decision, which passes a limit of 2 while a modulus of 4
-- cannot wrap, and a cleared row is older than the limit as in the block.
  RETURNS_MODULUS : 4;
  EPOCH_SIZE      : 2;
  LAG_LIMIT       : 2;

-- Rule choices
-- Each flag below is true in the design. Setting one false gives back an
-- earlier or weaker form of its rule, for which the checker finds a
-- counterexample. CONFIG_WAITS_ALL, REFUSE_LAG and SURE_MATCH_PASSES pass both
-- ways, and EXCEPTION_AFTER_POST and PASSED_RESULT_FIRST fail only with six
-- operations.
  ORDER_WAIT_BY_COMM   : true;
  RESULT_AFTER_ARRIVAL : true;
  EXCEPTION_AFTER_POST : true;
  LATER_FREE_COUNTS    : true;
  CONFIG_WAITS_ALL     : true;

-- Enable refusal
-- RETURNS_TAKEN false compares the count of decided returns with firmware's,
-- and RETURNS_OWN false refuses on any return taken since firmware's count.
  RETURNS_CHECK        : true;
  RETURNS_TAKEN        : true;
  RETURNS_OWN          : true;
  REFUSE_HELD          : true;
  REFUSE_RECENT        : true;
  REFUSE_LAG           : true;

-- Sure match passing older post-pipe packets
  SURE_MATCH_PASSES    : true;
  PASSED_RESULT_FIRST  : true;

type
  op_index     : 0..OP_COUNT-1;
  op_number    : 0..OP_COUNT;
  comm_id      : 0..1;
  key_id       : 0..2;
  bucket_id    : 0..1;
  return_count : 0..RETURNS_MODULUS-1;

  op_kind      : enum { ARRIVAL, POST_EXACT, POST_WILD, SET_COMM, SET_COMM_OFF, REMOVE_ENTRY,
                        REMOVE_SHADOW };
  op_status    : enum { WAITING, IN_PRQ, IN_UMQ, IN_SHADOW, MATCHED, EXCEPTION, REMOVED, DONE, MISS };
  op_cause     : enum { NO_CAUSE, WILD_UNEXPECTED, SHADOW_FULL, BANK_FULL, COMM_DISABLED };
  fw_state     : enum { HARDWARE, DISABLING, FIRMWARE, ENABLING };

  operation    : record
    kind      : op_kind;
    key       : key_id;
    comm      : comm_id;
    status    : op_status;
    partner   : op_index;
    cause     : op_cause;
    delivered : boolean;
    target    : op_index;
    returns   : return_count;
    lag       : op_number;
    ahead     : op_index;
  end;

var
  ops        : array [op_index] of operation;
  issued     : op_number;
  enable     : array [comm_id] of boolean;
  pending    : array [comm_id] of boolean;
  unexpected : array [comm_id] of op_number;
  returned   : array [comm_id] of boolean;
  returns    : return_count;
  taken      : return_count;
  last_taken : array [comm_id] of return_count;
  recent     : array [comm_id] of boolean;

  firmware     : array [comm_id] of fw_state;
  fw_again     : array [comm_id] of boolean;
  fw_enable_op : array [comm_id] of op_index;
  fw_missed    : array [comm_id] of boolean;

-- ============================================================================
-- Keys
-- ============================================================================

-- Keys 0 and 1 belong to communicator 0 and lie in different buckets. Keys 1
-- and 2 share bucket 1 but not their communicator. A wildcard of a
-- communicator (any source, tag as keys) matches every key of it.
function key_comm(k : key_id) : comm_id;
begin
  if k = 2 then return 1; endif;
  return 0;
end;

function key_bucket(k : key_id) : bucket_id;
begin
  if k = 0 then return 0; endif;
  return 1;
end;

function has_key(i : op_index) : boolean;
begin
  return ops[i].kind = ARRIVAL | ops[i].kind = POST_EXACT;
end;

function in_arrival_pipe(i : op_index) : boolean;
begin
  return ops[i].kind = ARRIVAL;
end;

function is_config(i : op_index) : boolean;
begin
  return ops[i].kind = SET_COMM | ops[i].kind = SET_COMM_OFF
       | ops[i].kind = REMOVE_ENTRY | ops[i].kind = REMOVE_SHADOW;
end;

-- ============================================================================
-- Order rules
-- ============================================================================

function interacts(i : op_index; j : op_index) : boolean;
begin
  if CONFIG_WAITS_ALL & (is_config(i) | is_config(j)) then return true; endif;
  if has_key(i) & has_key(j) then
    if key_bucket(ops[i].key) = key_bucket(ops[j].key) then return true; endif;
  endif;
  if ops[i].comm != ops[j].comm then return false; endif;
  if ORDER_WAIT_BY_COMM then return true; endif;
  return (ops[i].kind = POST_WILD & ops[j].kind = ARRIVAL)
       | (ops[j].kind = POST_WILD & ops[i].kind = ARRIVAL);
end;

-- Oldest undecided post-pipe operation, the one at DECIDE
function deciding_post() : op_number;
begin
  for j : op_index do
    if j < issued & ops[j].status = WAITING & !in_arrival_pipe(j) then return j; endif;
  endfor;
  return OP_COUNT;
end;

-- A bank holds two entries, so every exact hit lies at the head or the
-- second entry of its bucket, where the arrival's match is sure.
function sure_match(i : op_index) : boolean;
var position : op_number;
begin
  if !enable[ops[i].comm] then return false; endif;
  position := 0;
  for j : op_index do
    if j < issued & ops[j].status = IN_PRQ & key_bucket(ops[j].key) = key_bucket(ops[i].key) then
      if ops[j].key = ops[i].key then return position < 2; endif;
      position := position + 1;
    endif;
  endfor;
  return false;
end;

-- Packets behind a walk that cannot change a sure match or see it
function passable(i : op_index; j : op_index) : boolean;
begin
  switch ops[j].kind
  case POST_EXACT:
    return key_bucket(ops[j].key) != key_bucket(ops[i].key);
  case SET_COMM, SET_COMM_OFF:
    return ops[j].comm != ops[i].comm;
  else
    return false;
  endswitch;
end;

-- The pass needs no walk, so a sure match passes every passable packet
-- ahead of it, wherever it stands in the post pipe.
function passes(i : op_index; j : op_index) : boolean;
begin
  if !SURE_MATCH_PASSES | !in_arrival_pipe(i) | in_arrival_pipe(j) then return false; endif;
  return sure_match(i) & passable(i, j);
end;

function may_decide(i : op_index) : boolean;
begin
  if ops[i].status != WAITING then return false; endif;
  for j : op_index do
    if j < i & ops[j].status = WAITING then
      if in_arrival_pipe(i) = in_arrival_pipe(j) then return false; endif;
      if interacts(i, j) & !passes(i, j) then return false; endif;

      -- drain barrier
      if ops[i].kind = POST_WILD & in_arrival_pipe(j) then return false; endif;
    endif;
  endfor;
  return true;
end;

function waiting_in_pipe(arrival : boolean) : op_number;
var n : op_number;
begin
  n := 0;
  for j : op_index do
    if j < issued & ops[j].status = WAITING & in_arrival_pipe(j) = arrival then n := n + 1; endif;
  endfor;
  return n;
end;

-- ============================================================================
-- Decision
-- ============================================================================

function count_status(s : op_status) : op_number;
var n : op_number;
begin
  n := 0;
  for j : op_index do
    if j < issued & ops[j].status = s then n := n + 1; endif;
  endfor;
  return n;
end;

function comm_count(c : comm_id; s : op_status) : op_number;
var n : op_number;
begin
  n := 0;
  for j : op_index do
    if j < issued & ops[j].status = s & ops[j].comm = c then n := n + 1; endif;
  endfor;
  return n;
end;

procedure end_exception(i : op_index; c : op_cause);
begin
  ops[i].status := EXCEPTION;
  ops[i].cause := c;
  if c != COMM_DISABLED then enable[ops[i].comm] := false; endif;
end;

procedure pair(i : op_index; j : op_index);
begin
  ops[i].status := MATCHED;
  ops[i].partner := j;
  ops[j].status := MATCHED;
  ops[j].partner := i;
end;

procedure refresh_pending(c : comm_id);
begin
  pending[c] := false;
  for j : op_index do
    if j < issued & ops[j].status = IN_SHADOW & ops[j].comm = c then pending[c] := true; endif;
  endfor;
end;

-- A removal names its entry by bank and index, which here is the operation
-- that appended it. REMOVE_SHADOW frees whatever its slot holds.
procedure remove(i : op_index);
var j : op_index; w : op_number;
begin
  if ops[i].kind = REMOVE_ENTRY then
    j := ops[i].target;
    if ops[j].status = IN_UMQ then
      ops[j].status := REMOVED;
      unexpected[ops[j].comm] := unexpected[ops[j].comm] - 1;
      ops[i].status := DONE;
    elsif ops[j].status = IN_PRQ then
      ops[j].status := REMOVED;
      ops[i].status := DONE;
    else
      ops[i].status := MISS;
    endif;
  else
    w := OP_COUNT;
    for k : op_index do
      if k < issued & ops[k].status = IN_SHADOW then w := k; endif;
    endfor;
    if w = OP_COUNT then
      ops[i].status := MISS;
    else
      ops[w].status := REMOVED;
      ops[i].partner := w;
      ops[i].status := DONE;
      refresh_pending(ops[w].comm);
    endif;
  endif;
end;

-- COMM_DISABLED result of a communicator decided and not yet taken
function return_held(c : comm_id) : boolean;
begin
  for j : op_index do
    if j < issued & ops[j].status = EXCEPTION & ops[j].cause = COMM_DISABLED
     & ops[j].comm = c & !ops[j].delivered then
      return true;
    endif;
  endfor;
  return false;
end;

-- Enable refusal against the returns taken since firmware's count
function enable_refused(i : op_index) : boolean;
var c : comm_id; lag : return_count; age : return_count;
begin
  c := ops[i].comm;
  if !RETURNS_CHECK | !returned[c] then return false; endif;
  if !RETURNS_TAKEN then return ops[i].returns != returns; endif;

  if REFUSE_HELD & return_held(c) then return true; endif;
  lag := (taken + RETURNS_MODULUS - ops[i].returns) % RETURNS_MODULUS;
  if !RETURNS_OWN & lag > 0 then return true; endif;
  if REFUSE_LAG & lag > LAG_LIMIT then return true; endif;
  if REFUSE_RECENT & recent[c] then
    age := (taken + RETURNS_MODULUS - last_taken[c]) % RETURNS_MODULUS;
    if lag > age then return true; endif;
  endif;
  return false;
end;

procedure decide(i : op_index);
var c : comm_id; best : op_number;
begin
  c := ops[i].comm;
  if ops[i].kind = REMOVE_ENTRY | ops[i].kind = REMOVE_SHADOW then
    remove(i);
    return;
  endif;
  if ops[i].kind = SET_COMM_OFF then
    enable[c] := false;
    ops[i].status := DONE;
    return;
  endif;
  if !enable[c] & ops[i].kind != SET_COMM then
    end_exception(i, COMM_DISABLED);
    returned[c] := true;
    returns := (returns + 1) % RETURNS_MODULUS;
    return;
  endif;

  switch ops[i].kind
  case ARRIVAL:
    -- packets passed, for the reference
    for j : op_index do
      if j < i & ops[j].status = WAITING & !in_arrival_pipe(j) then
        if interacts(i, j) then ops[i].ahead := deciding_post(); endif;
      endif;
    endfor;

    -- oldest eligible receive, exact or wildcard
    best := OP_COUNT;
    for j : op_index do
      if best = OP_COUNT & j < issued then
        if (ops[j].status = IN_PRQ & ops[j].key = ops[i].key)
         | (ops[j].status = IN_SHADOW & ops[j].comm = c & pending[c]) then
          best := j;
        endif;
      endif;
    endfor;
    if best != OP_COUNT then
      pair(i, best);
      refresh_pending(c);
    elsif count_status(IN_UMQ) = BANK_ENTRIES then
      end_exception(i, BANK_FULL);
    else
      ops[i].status := IN_UMQ;
      unexpected[c] := unexpected[c] + 1;
    endif;

  case POST_EXACT:
    best := OP_COUNT;
    for j : op_index do
      if best = OP_COUNT & j < issued then
        if ops[j].status = IN_UMQ & ops[j].key = ops[i].key then best := j; endif;
      endif;
    endfor;
    if best != OP_COUNT then
      pair(i, best);
      unexpected[c] := unexpected[c] - 1;
    elsif count_status(IN_PRQ) = BANK_ENTRIES then
      end_exception(i, BANK_FULL);
    else
      ops[i].status := IN_PRQ;
    endif;

  case POST_WILD:
    if unexpected[c] != 0 then
      end_exception(i, WILD_UNEXPECTED);
    elsif count_status(IN_SHADOW) = SHADOW_DEPTH then
      end_exception(i, SHADOW_FULL);
    else
      ops[i].status := IN_SHADOW;
      pending[c] := true;
    endif;

  case SET_COMM:
    if enable_refused(i) then
      ops[i].status := MISS;
    else
      enable[c] := true;
      returned[c] := false;
      ops[i].status := DONE;
    endif;
    undefine ops[i].returns;
  endswitch;
end;

-- ============================================================================
-- Result port
-- ============================================================================

-- Entering an epoch clears the recent bit of every other row whose count
-- lies in it, which is then older than the lag limit.
procedure take_result(i : op_index);
begin
  if ops[i].status = EXCEPTION & ops[i].cause = COMM_DISABLED then
    taken := (taken + 1) % RETURNS_MODULUS;
    if taken % EPOCH_SIZE = 0 then
      for c : comm_id do
        if recent[c] then
          if last_taken[c] / EPOCH_SIZE = taken / EPOCH_SIZE then recent[c] := false; endif;
        endif;
      endfor;
    endif;
    last_taken[ops[i].comm] := taken;
    recent[ops[i].comm] := true;
  endif;
end;

-- ============================================================================
-- Firmware
-- ============================================================================

-- Firmware's count is that of the COMM_DISABLED results it has taken.
function firmware_returns() : return_count;
var n : return_count;
begin
  n := 0;
  for j : op_index do
    if j < issued & ops[j].delivered & ops[j].status = EXCEPTION & ops[j].cause = COMM_DISABLED then
      n := (n + 1) % RETURNS_MODULUS;
    endif;
  endfor;
  return n;
end;

-- An enable is refused when an older operation of its communicator was
-- returned after the last enable that succeeded, and either a return of the
-- communicator had not reached firmware when the enable was sent, or more
-- returns than the lag limit were taken between that time and the decision.
-- Firmware has seen the former by the time the answer reaches it.
function refusal_due(s : op_index) : boolean;
var c : comm_id; flag : boolean;
begin
  if !RETURNS_CHECK then return false; endif;
  c := ops[s].comm;
  flag := false;
  for j : op_index do
    if j < s & ops[j].status = EXCEPTION & ops[j].cause = COMM_DISABLED & ops[j].comm = c then
      flag := true;
    endif;
    if j < s & ops[j].comm = c & ops[j].kind = SET_COMM & ops[j].status = DONE then
      flag := false;
    endif;
  endfor;
  return flag & (fw_missed[c] | ops[s].lag > LAG_LIMIT);
end;

-- Firmware owns a communicator from the first exception it receives for it,
-- or from the CFG_DONE of its disable, until the CFG_DONE of its enable, and
-- removes entries of it meanwhile. Results that its state does not expect
-- are errors.
procedure receive(i : op_index);
var c : comm_id;
begin
  c := ops[i].comm;
  ops[i].delivered := true;

  if ops[i].kind = REMOVE_ENTRY | ops[i].kind = REMOVE_SHADOW then
    if ops[i].status = MISS then error "removal of an entry that firmware holds found nothing"; endif;
    if ops[i].kind = REMOVE_SHADOW & ops[i].partner != ops[i].target then
      error "REMOVE_SHADOW freed another receive than the one firmware holds";
    endif;
    return;
  endif;

  if ops[i].kind = SET_COMM_OFF then
    if firmware[c] != DISABLING then error "disable answered while firmware did not disable"; endif;
    if ops[i].status != DONE then error "disable refused"; endif;
    firmware[c] := FIRMWARE;
    return;
  endif;

  if ops[i].kind = SET_COMM then
    if firmware[c] != ENABLING then error "SET_COMM answer while firmware did not enable"; endif;
    if ops[i].status = DONE & fw_missed[c] then
      error "enable taken while an older returned operation was unseen when it was sent";
    endif;
    if (ops[i].status = MISS) != refusal_due(i) then
      error "SET_COMM answer disagrees with the returns unseen when it was sent";
    endif;
    undefine ops[i].lag;
    if ops[i].status = MISS then
      firmware[c] := FIRMWARE;
    else
      if fw_again[c] then firmware[c] := FIRMWARE; else firmware[c] := HARDWARE; endif;
    endif;
    fw_again[c] := false;
    return;
  endif;

  if ops[i].status != EXCEPTION then return; endif;
  -- returns taken while an enable waits
  if ops[i].cause = COMM_DISABLED then
    for s : op_index do
      if s < issued & ops[s].kind = SET_COMM & ops[s].status = WAITING then
        ops[s].lag := ops[s].lag + 1;
      endif;
    endfor;
  endif;

  switch firmware[c]
  case HARDWARE:
    if !isundefined(fw_enable_op[c]) then
      if i < fw_enable_op[c] & ops[i].cause = COMM_DISABLED then
        error "COMM_DISABLED of an operation older than the enable, after CFG_DONE";
      endif;
    endif;
    firmware[c] := FIRMWARE;
  case ENABLING:
    if i > fw_enable_op[c] then fw_again[c] := true; endif;
    if i < fw_enable_op[c] & ops[i].cause = COMM_DISABLED then fw_missed[c] := true; endif;
  case DISABLING, FIRMWARE:
  endswitch;
end;

-- Firmware believes an entry of its own is still queued when it has seen
-- the append's result and no result that took the entry out.
function believed_queued(j : op_index) : boolean;
begin
  if j >= issued then return false; endif;
  if !ops[j].delivered then return false; endif;
  for k : op_index do
    if k < issued & (ops[k].kind = REMOVE_ENTRY | ops[k].kind = REMOVE_SHADOW) then
      if ops[k].target = j then return false; endif;
    endif;
  endfor;
  switch ops[j].status
  case IN_UMQ, IN_PRQ, IN_SHADOW:
    return true;
  case MATCHED:
    return ops[j].partner > j & !ops[ops[j].partner].delivered;
  else
    return false;
  endswitch;
end;

function shadow_entry(j : op_index) : boolean;
begin
  return ops[j].kind = POST_WILD;
end;

function may_deliver(i : op_index) : boolean;
begin
  if i >= issued then return false; endif;
  if ops[i].status = WAITING | ops[i].delivered then return false; endif;
  for j : op_index do
    if j < i & !ops[j].delivered then
      if in_arrival_pipe(i) = in_arrival_pipe(j) then return false; endif;
      if RESULT_AFTER_ARRIVAL & in_arrival_pipe(j) & (ops[j].comm = ops[i].comm | is_config(i)) then
        return false;
      endif;
      if EXCEPTION_AFTER_POST & in_arrival_pipe(i) & ops[i].status = EXCEPTION
       & ops[j].kind != REMOVE_SHADOW & ops[j].comm = ops[i].comm then
        return false;
      endif;
    endif;

    -- sure match ahead of the packets of its communicator that it passed
    if PASSED_RESULT_FIRST & j > i & j < issued & !in_arrival_pipe(i) & in_arrival_pipe(j) then
      if !ops[j].delivered & !isundefined(ops[j].ahead) & ops[j].comm = ops[i].comm then
        if ops[j].ahead <= i then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Acceptance order reference
-- ============================================================================

-- Place of an operation in the replay. An arrival that passed post-pipe
-- packets is replayed ahead of the oldest of them, and so is every earlier
-- arrival accepted after that packet.
function replay_slot(k : op_index) : op_index;
var slot : op_index;
begin
  slot := k;
  if !in_arrival_pipe(k) then return slot; endif;
  for a : op_index do
    if a >= k & a < issued & in_arrival_pipe(a) then
      if !isundefined(ops[a].ahead) then
        if ops[a].ahead < slot then slot := ops[a].ahead; endif;
      endif;
    endif;
  endfor;
  return slot;
end;

-- The replay takes an arrival ahead only of what the interface lets it
-- pass, and of packets that it does not wait for anyway.
function pass_allowed(a : op_index) : boolean;
var w : op_index;
begin
  w := ops[a].ahead;
  for j : op_index do
    if j >= w & j < a & !in_arrival_pipe(j) then
      if interacts(a, j) & !passable(a, j) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- Replays the accepted operations one at a time in acceptance order. An
-- append may end as full while an older removal is still in flight, so the
-- replay follows the block there. An append that the replay finds full may
-- not succeed, unless later removals are allowed to count. Whether an enable
-- is refused depends on when results are taken, so the replay follows the
-- block there too, and a refusal needs the returned flag.
function reference_agrees() : boolean;
var
  status  : array [op_index] of op_status;
  partner : array [op_index] of op_number;
  cause   : array [op_index] of op_cause;
  on      : array [comm_id] of boolean;
  flagged : array [comm_id] of boolean;
  count   : array [comm_id] of op_number;
  best    : op_number;
  used    : op_number;
  full    : boolean;
  c       : comm_id;
begin
  for j : op_index do
    status[j] := WAITING;
    partner[j] := OP_COUNT;
    cause[j] := NO_CAUSE;
  endfor;
  for k : comm_id do
    on[k] := true;
    flagged[k] := false;
    count[k] := 0;
  endfor;

  for a : op_index do
    if a < issued & in_arrival_pipe(a) then
      if !isundefined(ops[a].ahead) then
        if !pass_allowed(a) then return false; endif;
      endif;
    endif;
  endfor;

  for slot : op_index do
  for phase : 0..1 do
  for i : op_index do
    if i < issued & replay_slot(i) = slot & (phase = 0) = (i > slot) then
      c := ops[i].comm;
      full := ops[i].status = EXCEPTION & (ops[i].cause = BANK_FULL | ops[i].cause = SHADOW_FULL);
      if ops[i].kind = REMOVE_ENTRY then
        if status[ops[i].target] = IN_UMQ then
          status[ops[i].target] := REMOVED;
          count[ops[ops[i].target].comm] := count[ops[ops[i].target].comm] - 1;
          status[i] := DONE;
        elsif status[ops[i].target] = IN_PRQ then
          status[ops[i].target] := REMOVED;
          status[i] := DONE;
        else
          status[i] := MISS;
        endif;
      elsif ops[i].kind = REMOVE_SHADOW then
        best := OP_COUNT;
        for j : op_index do
          if status[j] = IN_SHADOW then best := j; endif;
        endfor;
        if best = OP_COUNT then
          status[i] := MISS;
        else
          status[best] := REMOVED;
          partner[i] := best;
          status[i] := DONE;
        endif;
      elsif ops[i].kind = SET_COMM_OFF then
        on[c] := false;
        status[i] := DONE;
      elsif !on[c] & ops[i].kind != SET_COMM then
        status[i] := EXCEPTION;
        cause[i] := COMM_DISABLED;
        flagged[c] := true;
      else
        switch ops[i].kind
        case ARRIVAL:
          best := OP_COUNT;
          for j : op_index do
            if best = OP_COUNT then
              if (status[j] = IN_PRQ & ops[j].key = ops[i].key)
               | (status[j] = IN_SHADOW & ops[j].comm = c) then
                best := j;
              endif;
            endif;
          endfor;
          used := 0;
          for j : op_index do
            if status[j] = IN_UMQ then used := used + 1; endif;
          endfor;
          if !full & used = BANK_ENTRIES & !LATER_FREE_COUNTS then return false; endif;
          if best != OP_COUNT then
            status[i] := MATCHED; partner[i] := best;
            status[best] := MATCHED; partner[best] := i;
          elsif full then
            status[i] := EXCEPTION; cause[i] := BANK_FULL; on[c] := false;
          else
            status[i] := IN_UMQ; count[c] := count[c] + 1;
          endif;

        case POST_EXACT:
          best := OP_COUNT;
          for j : op_index do
            if best = OP_COUNT then
              if status[j] = IN_UMQ & ops[j].key = ops[i].key then best := j; endif;
            endif;
          endfor;
          used := 0;
          for j : op_index do
            if status[j] = IN_PRQ then used := used + 1; endif;
          endfor;
          if !full & used = BANK_ENTRIES & !LATER_FREE_COUNTS then return false; endif;
          if best != OP_COUNT then
            status[i] := MATCHED; partner[i] := best;
            status[best] := MATCHED; partner[best] := i;
            count[c] := count[c] - 1;
          elsif full then
            status[i] := EXCEPTION; cause[i] := BANK_FULL; on[c] := false;
          else
            status[i] := IN_PRQ;
          endif;

        case POST_WILD:
          used := 0;
          for j : op_index do
            if status[j] = IN_SHADOW then used := used + 1; endif;
          endfor;
          if !full & used = SHADOW_DEPTH & !LATER_FREE_COUNTS then return false; endif;
          if count[c] != 0 then
            status[i] := EXCEPTION; cause[i] := WILD_UNEXPECTED; on[c] := false;
          elsif full then
            status[i] := EXCEPTION; cause[i] := SHADOW_FULL; on[c] := false;
          else
            status[i] := IN_SHADOW;
          endif;

        case SET_COMM:
          if ops[i].status = MISS then
            if !flagged[c] then return false; endif;
            status[i] := MISS;
          else
            on[c] := true;
            flagged[c] := false;
            status[i] := DONE;
          endif;
        endswitch;
      endif;
    endif;
  endfor;
  endfor;
  endfor;

  for i : op_index do
    if i < issued then
      if status[i] != ops[i].status then return false; endif;
      if status[i] = EXCEPTION & cause[i] != ops[i].cause then return false; endif;
      if status[i] = MATCHED & partner[i] != ops[i].partner then return false; endif;
      if ops[i].kind = REMOVE_SHADOW & status[i] = DONE & partner[i] != ops[i].partner then return false; endif;
    endif;
  endfor;
  return true;
end;

function quiescent() : boolean;
begin
  for j : op_index do
    if j < issued & ops[j].status = WAITING then return false; endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  undefine ops;
  issued := 0;
  for c : comm_id do
    enable[c] := true;
    pending[c] := false;
    unexpected[c] := 0;
    returned[c] := false;
    recent[c] := false;
    firmware[c] := HARDWARE;
    fw_again[c] := false;
    fw_missed[c] := false;
  endfor;
  returns := 0;
  taken := 0;
  undefine last_taken;
  undefine fw_enable_op;
end;

-- ============================================================================
-- Ports
-- ============================================================================

procedure accept(kind : op_kind; k : key_id; c : comm_id);
begin
  ops[issued].kind := kind;
  if kind = ARRIVAL | kind = POST_EXACT then ops[issued].key := k; endif;
  ops[issued].comm := c;
  ops[issued].status := WAITING;
  ops[issued].cause := NO_CAUSE;
  ops[issued].delivered := false;
  issued := issued + 1;
end;

ruleset k : key_id do
  rule "arrival accepted"
    issued < OP_COUNT & waiting_in_pipe(true) < PIPE_DEPTH
  ==>
    accept(ARRIVAL, k, key_comm(k));
  end;

  rule "exact post accepted"
    issued < OP_COUNT & waiting_in_pipe(false) < PIPE_DEPTH
  ==>
    accept(POST_EXACT, k, key_comm(k));
  end;
end;

ruleset c : comm_id do
  rule "wildcard post accepted"
    issued < OP_COUNT & waiting_in_pipe(false) < PIPE_DEPTH
  ==>
    accept(POST_WILD, 0, c);
  end;

  rule "firmware disables communicator"
    firmware[c] = HARDWARE & issued < OP_COUNT & waiting_in_pipe(false) < PIPE_DEPTH
  ==>
    firmware[c] := DISABLING;
    accept(SET_COMM_OFF, 0, c);
  end;

  rule "firmware enables communicator"
    firmware[c] = FIRMWARE & issued < OP_COUNT & waiting_in_pipe(false) < PIPE_DEPTH
  ==>
    fw_enable_op[c] := issued;
    fw_missed[c] := false;
    firmware[c] := ENABLING;
    accept(SET_COMM, 0, c);
    ops[issued - 1].returns := firmware_returns();
    ops[issued - 1].lag := 0;
  end;
end;

ruleset j : op_index do
  rule "firmware removes an entry it holds"
    issued < OP_COUNT & waiting_in_pipe(false) < PIPE_DEPTH & believed_queued(j)
    & firmware[ops[j].comm] = FIRMWARE
  ==>
    if shadow_entry(j) then
      accept(REMOVE_SHADOW, 0, ops[j].comm);
    else
      accept(REMOVE_ENTRY, 0, ops[j].comm);
    endif;
    ops[issued - 1].target := j;
  end;
end;

-- ============================================================================
-- Pipes and result stage
-- ============================================================================

ruleset i : op_index do
  rule "operation decides"
    i < issued & may_decide(i)
  ==>
    decide(i);
  end;

  rule "result delivered"
    may_deliver(i)
  ==>
    take_result(i);
    receive(i);
  end;
end;

rule "all operations retired"
  issued = OP_COUNT & quiescent() & !exists j : op_index do !ops[j].delivered endexists
==>
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "acceptance order outcome"
  quiescent() -> reference_agrees();

invariant "matched at most once"
  forall i : op_index do
    (i < issued & ops[i].status = MATCHED)
      -> (ops[ops[i].partner].status = MATCHED & ops[ops[i].partner].partner = i)
  endforall;

invariant "no match left in the queues"
  quiescent() ->
  forall i : op_index do forall j : op_index do
    (i < issued & j < issued & ops[i].status = IN_UMQ & enable[ops[i].comm])
      -> !((ops[j].status = IN_PRQ & ops[j].key = ops[i].key)
         | (ops[j].status = IN_SHADOW & ops[j].comm = ops[i].comm))
  endforall endforall;

invariant "communicator row agrees with queues"
  forall c : comm_id do
    unexpected[c] = comm_count(c, IN_UMQ) & pending[c] = (comm_count(c, IN_SHADOW) != 0)
  endforall;

invariant "enable sent only to a disabled communicator"
  forall c : comm_id do
    firmware[c] = FIRMWARE -> !enable[c]
  endforall;
