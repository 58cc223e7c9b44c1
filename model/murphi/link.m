-- ============================================================================
-- link.m
-- Credit links and wave scheduling of two neighbouring cores
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------

const
  -- Waves stream their input from the receive buffer, as before review R3.
  BUGGY       : false;
  -- Receivers grant credits before the sending partner leaves reset.
  BUGGY_RESET : false;

  DEPTH       : 2;
  VECTOR      : 2;
  QUEUE       : 2;
  SLOTS       : 2;
  BANKS       : 2;
  SAMPLES     : SLOTS;
  WEST_LIMIT  : SLOTS;

type
  Sample    : 0..SAMPLES-1;
  FlitIndex : 0..VECTOR-1;
  Count     : 0..VECTOR;
  SlotIndex : 0..SLOTS-1;
  BankIndex : 0..BANKS-1;
  Core      : 0..1;

  Direction : enum { FORWARD, BACKWARD };

  -- Links named by sender, west partner W and east partner E outside
  LinkName : enum { W_TO_A, A_TO_B, B_TO_E, E_TO_B, B_TO_A, A_TO_W };

  Flit : record
    sample : Sample;
    index  : FlitIndex;
  end;

  Link : record
    credits   : 0..DEPTH;
    wire      : array [0..DEPTH-1] of Flit;
    in_wire   : 0..DEPTH;
    buffer    : array [0..DEPTH-1] of Flit;
    stored    : 0..DEPTH;
    returning : 0..DEPTH;
    granting  : 0..DEPTH;
  end;

  Queue : record
    entry    : array [0..QUEUE-1] of Flit;
    count    : 0..QUEUE;
    reserved : 0..QUEUE;
  end;

  SlotState : enum { SLOT_FREE, SLOT_FILLING, SLOT_STORED, SLOT_FORWARDED,
                     SLOT_RETURNING };

  Slot : record
    state  : SlotState;
    sample : Sample;
    count  : Count;
  end;

  BankState : enum { BANK_FREE, BANK_FILLING, BANK_FULL, BANK_USED };

  Bank : record
    state  : BankState;
    sample : Sample;
    count  : Count;
  end;

  CoreState : record
    in_reset          : boolean;
    slot              : array [SlotIndex] of Slot;
    bank              : array [BankIndex] of Bank;
    filling_bank      : BankIndex;
    forward_in        : Sample;
    gradient_in       : Sample;
    forward_next      : Sample;
    backward_next     : Sample;
    wave_open         : boolean;
    wave_direction    : Direction;
    wave_sample       : Sample;
    collecting        : boolean;
    collect_direction : Direction;
    collect_sample    : Sample;
    queue             : array [Direction] of Queue;
  end;

  WestPartner : record
    in_reset      : boolean;
    send_sample   : Sample;
    send_index    : FlitIndex;
    outstanding   : 0..WEST_LIMIT;
    return_sample : Sample;
    return_index  : FlitIndex;
  end;

  EastPartner : record
    in_reset       : boolean;
    receive_sample : Sample;
    receive_index  : FlitIndex;
    owed           : 0..SLOTS;
    send_sample    : Sample;
    send_index     : FlitIndex;
  end;

var
  link        : array [LinkName] of Link;
  core        : array [Core] of CoreState;
  west        : WestPartner;
  east        : EastPartner;

-- ----------------------------------------------------------------------------
-- Topology
-- ----------------------------------------------------------------------------

function input_link (c : Core; d : Direction) : LinkName;
begin
  if d = FORWARD then
    if c = 0 then return W_TO_A; else return A_TO_B; endif;
  else
    if c = 0 then return B_TO_A; else return E_TO_B; endif;
  endif;
end;

function output_link (c : Core; d : Direction) : LinkName;
begin
  if d = FORWARD then
    if c = 0 then return A_TO_B; else return B_TO_E; endif;
  else
    if c = 0 then return A_TO_W; else return B_TO_A; endif;
  endif;
end;

-- Only the links between the two cores carry flits and credits in flight.
-- The outer partners send into the receive buffer and take flits at once.
function inner (l : LinkName) : boolean;
begin
  return l = A_TO_B | l = B_TO_A;
end;

function sender_in_reset (l : LinkName) : boolean;
begin
  switch l
    case W_TO_A:          return west.in_reset;
    case A_TO_B, A_TO_W:  return core[0].in_reset;
    case B_TO_E, B_TO_A:  return core[1].in_reset;
    case E_TO_B:          return east.in_reset;
  endswitch;
end;

function receiver_in_reset (l : LinkName) : boolean;
begin
  switch l
    case A_TO_W:          return west.in_reset;
    case W_TO_A, B_TO_A:  return core[0].in_reset;
    case A_TO_B, E_TO_B:  return core[1].in_reset;
    case B_TO_E:          return east.in_reset;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_sample (s : Sample) : Sample;
begin
  return (s + 1) % SAMPLES;
end;

function room (c : Core; d : Direction) : boolean;
begin
  return QUEUE - core[c].queue[d].count - core[c].queue[d].reserved >= VECTOR;
end;

function has_credit (c : Core; d : Direction) : boolean;
begin
  return link[output_link(c, d)].credits > 0;
end;

function expected_forward_index (c : Core) : Count;
var s : Sample;
begin
  s := core[c].forward_in;
  if core[c].slot[s % SLOTS].state = SLOT_FILLING
     & core[c].slot[s % SLOTS].sample = s then
    return core[c].slot[s % SLOTS].count;
  endif;
  return 0;
end;

function expected_gradient_index (c : Core) : Count;
begin
  if isundefined(core[c].filling_bank) then
    return 0;
  endif;
  return core[c].bank[core[c].filling_bank].count;
end;

function free_bank_exists (c : Core) : boolean;
begin
  return exists b : BankIndex do core[c].bank[b].state = BANK_FREE endexists;
end;

function bank_holds (c : Core; s : Sample; st : BankState) : boolean;
begin
  return exists b : BankIndex do
    core[c].bank[b].state = st & core[c].bank[b].sample = s endexists;
end;

function backward_ready (c : Core) : boolean;
begin
  if !room(c, BACKWARD) then
    return false;
  endif;
  if BUGGY then
    return link[input_link(c, BACKWARD)].stored > 0
         & core[c].backward_next = core[c].gradient_in
         & free_bank_exists(c)
         & isundefined(core[c].filling_bank);
  endif;
  return bank_holds(c, core[c].backward_next, BANK_FULL);
end;

function forward_ready (c : Core) : boolean;
var s : Sample;
begin
  s := core[c].forward_next;
  if !room(c, FORWARD) then
    return false;
  endif;
  if BUGGY then
    return link[input_link(c, FORWARD)].stored > 0
         & s = core[c].forward_in
         & core[c].slot[s % SLOTS].state = SLOT_FREE;
  endif;
  return core[c].slot[s % SLOTS].state = SLOT_STORED
       & core[c].slot[s % SLOTS].sample = s;
end;

function input_stored (c : Core) : boolean;
var s : Sample;
begin
  s := core[c].wave_sample;
  if core[c].wave_direction = FORWARD then
    return core[c].slot[s % SLOTS].state = SLOT_STORED
         & core[c].slot[s % SLOTS].sample = s;
  endif;
  return bank_holds(c, s, BANK_FULL);
end;

-- In the faulty variant a receive buffer drains only into the open wave.
function may_drain (c : Core; d : Direction; s : Sample) : boolean;
begin
  if !BUGGY then
    return true;
  endif;
  return core[c].wave_open & core[c].wave_direction = d & core[c].wave_sample = s;
end;

procedure pop_buffer (l : LinkName);
begin
  for i : 0..DEPTH-2 do
    link[l].buffer[i] := link[l].buffer[i+1];
  endfor;
  link[l].stored := link[l].stored - 1;
  undefine link[l].buffer[link[l].stored];
  if inner(l) then
    link[l].returning := link[l].returning + 1;
  else
    link[l].credits := link[l].credits + 1;
  endif;
end;

-- The outer partners take every flit at once and return its credit.
procedure west_takes (f : Flit);
begin
  if west.outstanding = 0 then
    error "gradient returned for no sample in flight";
  endif;
  if f.sample != west.return_sample | f.index != west.return_index then
    error "gradient out of forward order at the west partner";
  endif;
  if west.return_index = VECTOR - 1 then
    west.return_index := 0;
    west.return_sample := next_sample(west.return_sample);
    west.outstanding := west.outstanding - 1;
  else
    west.return_index := west.return_index + 1;
  endif;
end;

procedure east_takes (f : Flit);
begin
  if f.sample != east.receive_sample | f.index != east.receive_index then
    error "forward result out of order at the east partner";
  endif;
  if east.receive_index = VECTOR - 1 then
    east.receive_index := 0;
    east.receive_sample := next_sample(east.receive_sample);
    east.owed := east.owed + 1;
  else
    east.receive_index := east.receive_index + 1;
  endif;
end;

procedure put_wire (l : LinkName; s : Sample; i : FlitIndex);
var f : Flit;
begin
  f.sample := s;
  f.index := i;
  switch l
    case A_TO_B, B_TO_A:
      link[l].credits := link[l].credits - 1;
      link[l].wire[link[l].in_wire] := f;
      link[l].in_wire := link[l].in_wire + 1;
    case W_TO_A, E_TO_B:
      link[l].credits := link[l].credits - 1;
      link[l].buffer[link[l].stored] := f;
      link[l].stored := link[l].stored + 1;
    case A_TO_W:
      west_takes(f);
    case B_TO_E:
      east_takes(f);
  endswitch;
end;

procedure clear_link (l : LinkName);
begin
  undefine link[l];
  link[l].credits := 0;
  link[l].in_wire := 0;
  link[l].stored := 0;
  link[l].returning := 0;
  link[l].granting := DEPTH;
end;

procedure clear_core (c : Core);
begin
  undefine core[c];
  core[c].in_reset := true;
  for s : SlotIndex do
    core[c].slot[s].state := SLOT_FREE;
  endfor;
  for b : BankIndex do
    core[c].bank[b].state := BANK_FREE;
  endfor;
  core[c].forward_in := 0;
  core[c].gradient_in := 0;
  core[c].forward_next := 0;
  core[c].backward_next := 0;
  core[c].wave_open := false;
  core[c].collecting := false;
  for d : Direction do
    core[c].queue[d].count := 0;
    core[c].queue[d].reserved := 0;
  endfor;
end;

-- A region reset clears the two cores, their partners and every link.
procedure region_reset ();
begin
  for l : LinkName do
    clear_link(l);
  endfor;
  for c : Core do
    clear_core(c);
  endfor;
  undefine west;
  west.in_reset := true;
  west.send_sample := 0;
  west.send_index := 0;
  west.outstanding := 0;
  west.return_sample := 0;
  west.return_index := 0;
  undefine east;
  east.in_reset := true;
  east.receive_sample := 0;
  east.receive_index := 0;
  east.owed := 0;
  east.send_sample := 0;
  east.send_index := 0;
end;

startstate "region reset asserted"
begin
  region_reset();
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- Members release in any order, within the bounded skew.
rule "west partner leaves reset" west.in_reset ==>
begin
  west.in_reset := false;
end;

rule "east partner leaves reset" east.in_reset ==>
begin
  east.in_reset := false;
end;

ruleset c : Core do
  rule "core leaves reset" core[c].in_reset ==>
  begin
    core[c].in_reset := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Credit links
-- ----------------------------------------------------------------------------

ruleset l : LinkName do

  -- A receiver grants its depth only once its partner is out of reset, because
  -- the grant starts later after release than the largest release skew.
  rule "initial credit"
    link[l].granting > 0
    & !receiver_in_reset(l)
    & (BUGGY_RESET | !sender_in_reset(l))
  ==>
  begin
    link[l].granting := link[l].granting - 1;
    if inner(l) then
      link[l].returning := link[l].returning + 1;
    elsif !sender_in_reset(l) then
      link[l].credits := link[l].credits + 1;
    endif;
  end;

  rule "credit arrives" link[l].returning > 0 ==>
  begin
    link[l].returning := link[l].returning - 1;
    if !sender_in_reset(l) then
      if link[l].credits = DEPTH then
        error "sender credit count exceeds the receive buffer depth";
      endif;
      link[l].credits := link[l].credits + 1;
    endif;
  end;

  rule "flit arrives" link[l].in_wire > 0 ==>
  begin
    if receiver_in_reset(l) then
      error "flit sent into a receiver in reset";
    endif;
    if link[l].stored = DEPTH then
      error "receive buffer overrun";
    endif;
    link[l].buffer[link[l].stored] := link[l].wire[0];
    link[l].stored := link[l].stored + 1;
    for i : 0..DEPTH-2 do
      link[l].wire[i] := link[l].wire[i+1];
    endfor;
    link[l].in_wire := link[l].in_wire - 1;
    undefine link[l].wire[link[l].in_wire];
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- West partner
-- ----------------------------------------------------------------------------

rule "west sends activation"
  !west.in_reset
  & link[W_TO_A].credits > 0
  & (west.send_index > 0 | west.outstanding < WEST_LIMIT)
==>
begin
  put_wire(W_TO_A, west.send_sample, west.send_index);
  if west.send_index = 0 then
    west.outstanding := west.outstanding + 1;
  endif;
  if west.send_index = VECTOR - 1 then
    west.send_index := 0;
    west.send_sample := next_sample(west.send_sample);
  else
    west.send_index := west.send_index + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- East partner
-- ----------------------------------------------------------------------------

rule "east sends gradient"
  !east.in_reset
  & link[E_TO_B].credits > 0
  & (east.send_index > 0 | east.owed > 0)
==>
begin
  put_wire(E_TO_B, east.send_sample, east.send_index);
  if east.send_index = 0 then
    east.owed := east.owed - 1;
  endif;
  if east.send_index = VECTOR - 1 then
    east.send_index := 0;
    east.send_sample := next_sample(east.send_sample);
  else
    east.send_index := east.send_index + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Core receivers
-- ----------------------------------------------------------------------------

ruleset c : Core do

  -- Activations go into their stash slot at once, a vector being admitted
  -- with its first flit when its slot is free.
  rule "activation into stash"
    !core[c].in_reset
    & link[input_link(c, FORWARD)].stored > 0
    & (expected_forward_index(c) > 0
       | core[c].slot[core[c].forward_in % SLOTS].state = SLOT_FREE)
    & may_drain(c, FORWARD, core[c].forward_in)
  ==>
  var f : Flit;
      s : SlotIndex;
  begin
    f := link[input_link(c, FORWARD)].buffer[0];
    s := core[c].forward_in % SLOTS;
    if f.sample != core[c].forward_in | f.index != expected_forward_index(c) then
      error "activation tag out of order";
    endif;
    pop_buffer(input_link(c, FORWARD));
    if f.index = 0 then
      core[c].slot[s].state := SLOT_FILLING;
      core[c].slot[s].sample := f.sample;
      core[c].slot[s].count := 0;
    endif;
    core[c].slot[s].count := core[c].slot[s].count + 1;
    if core[c].slot[s].count = VECTOR then
      core[c].slot[s].state := SLOT_STORED;
      undefine core[c].slot[s].count;
      core[c].forward_in := next_sample(core[c].forward_in);
    endif;
  end;

  -- Gradients go into the lowest free bank at once.
  rule "gradient into bank"
    !core[c].in_reset
    & link[input_link(c, BACKWARD)].stored > 0
    & (!isundefined(core[c].filling_bank) | free_bank_exists(c))
    & may_drain(c, BACKWARD, core[c].gradient_in)
  ==>
  var f : Flit;
      b : BankIndex;
      s : Sample;
  begin
    f := link[input_link(c, BACKWARD)].buffer[0];
    s := core[c].gradient_in;
    if f.sample != s | f.index != expected_gradient_index(c) then
      error "gradient tag out of order";
    endif;
    if core[c].slot[s % SLOTS].state != SLOT_FORWARDED
       | core[c].slot[s % SLOTS].sample != s then
      error "gradient for a sample that has not gone forward";
    endif;
    pop_buffer(input_link(c, BACKWARD));
    if f.index = 0 then
      for i : BankIndex do
        if isundefined(core[c].filling_bank) & core[c].bank[i].state = BANK_FREE then
          core[c].filling_bank := i;
        endif;
      endfor;
      b := core[c].filling_bank;
      core[c].bank[b].state := BANK_FILLING;
      core[c].bank[b].sample := s;
      core[c].bank[b].count := 0;
    endif;
    b := core[c].filling_bank;
    core[c].bank[b].count := core[c].bank[b].count + 1;
    if core[c].bank[b].count = VECTOR then
      core[c].bank[b].state := BANK_FULL;
      undefine core[c].bank[b].count;
      undefine core[c].filling_bank;
      core[c].gradient_in := next_sample(s);
    endif;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Wave scheduling
-- ----------------------------------------------------------------------------

ruleset c : Core do

  rule "backward wave starts"
    !core[c].in_reset & !core[c].wave_open & backward_ready(c)
  ==>
  begin
    core[c].wave_open := true;
    core[c].wave_direction := BACKWARD;
    core[c].wave_sample := core[c].backward_next;
    core[c].queue[BACKWARD].reserved := core[c].queue[BACKWARD].reserved + VECTOR;
  end;

  rule "forward wave starts"
    !core[c].in_reset & !core[c].wave_open & forward_ready(c) & !backward_ready(c)
  ==>
  begin
    core[c].wave_open := true;
    core[c].wave_direction := FORWARD;
    core[c].wave_sample := core[c].forward_next;
    core[c].queue[FORWARD].reserved := core[c].queue[FORWARD].reserved + VECTOR;
  end;

  -- The credit hold keeps a wave from issuing while its output link has no
  -- credit. The collector is empty again before the next wave's results.
  rule "wave issues"
    !core[c].in_reset
    & core[c].wave_open
    & input_stored(c)
    & has_credit(c, core[c].wave_direction)
    & !core[c].collecting
  ==>
  var s : Sample;
  begin
    s := core[c].wave_sample;
    if core[c].wave_direction = FORWARD then
      core[c].slot[s % SLOTS].state := SLOT_FORWARDED;
      core[c].forward_next := next_sample(s);
    else
      for b : BankIndex do
        if core[c].bank[b].state = BANK_FULL & core[c].bank[b].sample = s then
          core[c].bank[b].state := BANK_USED;
        endif;
      endfor;
      core[c].slot[s % SLOTS].state := SLOT_RETURNING;
      core[c].backward_next := next_sample(s);
    endif;
    core[c].collecting := true;
    core[c].collect_direction := core[c].wave_direction;
    core[c].collect_sample := s;
    core[c].wave_open := false;
    undefine core[c].wave_direction;
    undefine core[c].wave_sample;
  end;

  -- The collector moves a wave's results into the room reserved for them.
  rule "collector pushes results"
    !core[c].in_reset & core[c].collecting
  ==>
  var d : Direction;
      q : 0..QUEUE;
      s : Sample;
  begin
    d := core[c].collect_direction;
    s := core[c].collect_sample;
    for i : FlitIndex do
      q := core[c].queue[d].count;
      if core[c].queue[d].reserved = 0 | q = QUEUE then
        error "result without reserved queue room";
      endif;
      core[c].queue[d].entry[q].sample := s;
      core[c].queue[d].entry[q].index := i;
      core[c].queue[d].count := q + 1;
      core[c].queue[d].reserved := core[c].queue[d].reserved - 1;
    endfor;
    if d = BACKWARD then
      for b : BankIndex do
        if core[c].bank[b].state = BANK_USED & core[c].bank[b].sample = s then
          undefine core[c].bank[b];
          core[c].bank[b].state := BANK_FREE;
        endif;
      endfor;
      undefine core[c].slot[s % SLOTS];
      core[c].slot[s % SLOTS].state := SLOT_FREE;
    endif;
    core[c].collecting := false;
    undefine core[c].collect_direction;
    undefine core[c].collect_sample;
  end;

  ruleset d : Direction do
    rule "queue sends flit"
      !core[c].in_reset
      & core[c].queue[d].count > 0
      & link[output_link(c, d)].credits > 0
    ==>
    var n : 0..QUEUE;
    begin
      put_wire(output_link(c, d), core[c].queue[d].entry[0].sample,
               core[c].queue[d].entry[0].index);
      for i : 0..QUEUE-2 do
        core[c].queue[d].entry[i] := core[c].queue[d].entry[i+1];
      endfor;
      n := core[c].queue[d].count - 1;
      core[c].queue[d].count := n;
      undefine core[c].queue[d].entry[n];
    end;
  endruleset;

endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved on every link"
  forall l : LinkName do
    link[l].credits + link[l].in_wire + link[l].stored
    + link[l].returning + link[l].granting = DEPTH
  endforall;

invariant "queue room reserved by exactly one wave"
  forall c : Core do forall d : Direction do
    core[c].queue[d].count + core[c].queue[d].reserved <= QUEUE
    & core[c].queue[d].reserved
      = (core[c].wave_open & core[c].wave_direction = d ? VECTOR : 0)
      + (core[c].collecting & core[c].collect_direction = d ? VECTOR : 0)
  endforall endforall;

invariant "a slot holds exactly its own sample"
  forall c : Core do forall s : SlotIndex do
    core[c].slot[s].state != SLOT_FREE -> core[c].slot[s].sample % SLOTS = s
  endforall endforall;

invariant "a bank has exactly one owner"
  forall c : Core do forall i : BankIndex do forall j : BankIndex do
    (i != j & core[c].bank[i].state != BANK_FREE & core[c].bank[j].state != BANK_FREE)
    -> core[c].bank[i].sample != core[c].bank[j].sample
  endforall endforall endforall;

invariant "a used bank belongs to the backward results in the collector"
  forall c : Core do forall b : BankIndex do
    core[c].bank[b].state = BANK_USED
    -> (core[c].collecting & core[c].collect_direction = BACKWARD
        & core[c].collect_sample = core[c].bank[b].sample)
  endforall endforall;

invariant "a bank holds the gradients of a sample still in its slot"
  forall c : Core do forall b : BankIndex do
    core[c].bank[b].state != BANK_FREE
    -> (core[c].slot[core[c].bank[b].sample % SLOTS].state != SLOT_FREE
        & core[c].slot[core[c].bank[b].sample % SLOTS].sample = core[c].bank[b].sample)
  endforall endforall;
