-- ============================================================================
-- pipeline.m
-- Issue, credit hold and lane drain, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switch
-- ----------------------------------------------------------------------------

-- FAULT selects one known error for the failing runs:
--   0  none
--   1  the re-read before release takes the issue register's address
--   2  the ring and its drain advance only with a valid product
--   3  valid flops are clock-gated by their incoming valid
const
  FAULT : 0;

  OPS   : 8;
  GAP   : 8;
  DRAIN : 12;

type
  Op     : 0..OPS-1;
  WaveId : 0..1;
  Step   : 0..DRAIN;

  Tag : record
    wave : WaveId;
    op   : Op;
  end;

  Mask : array [Op] of boolean;

  Sum : record
    valid : boolean;
    wave  : WaveId;
    mask  : Mask;
  end;

  -- Stages 0 to 5: issue, macro address, spine, tile input, multiply twice
  Stage : record
    valid          : boolean;
    first          : boolean;
    last           : boolean;
    operand        : Tag;
    weight         : Tag;
    weight_defined : boolean;
  end;

var
  -- credit hold path
  credit_zero   : boolean;
  credit_empty  : boolean;
  hold          : boolean;
  zero_history  : array [1..3] of boolean;

  -- sequencer
  issuing       : boolean;
  wave_id       : WaveId;
  next_op       : Op;
  gap           : 0..GAP;

  -- weight macro
  macro_valid   : boolean;
  macro_address : Tag;

  pipe          : array [0..5] of Stage;

  -- lane ring, stages 6 to 9
  ring          : array [0..3] of Sum;
  zero_left     : 0..3;
  draining      : boolean;
  drain         : Step;
  drain_wave    : WaveId;
  age           : 0..DRAIN+1;
  hold_a        : Sum;
  hold_b        : Sum;

  -- products that have entered the ring, per wave
  entered       : array [WaveId] of Mask;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_sum (var s : Sum);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_stage (var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

function residue_is (s : Sum; r : 0..3) : boolean;
begin
  return forall n : Op do s.mask[n] -> n % 4 = r endforall;
end;

function complete (s : Sum) : boolean;
begin
  return forall n : Op do s.mask[n] endforall;
end;

-- Both operands of an addition belong to the same wave and share no product.
function add (a : Sum; b : Sum) : Sum;
var r : Sum;
begin
  if !a.valid | !b.valid then
    error "adder operand missing";
  endif;
  if a.wave != b.wave then
    error "partial sums of two waves added";
  endif;
  r.valid := true;
  r.wave := a.wave;
  for n : Op do
    if a.mask[n] & b.mask[n] then
      error "product counted twice in a sum";
    endif;
    r.mask[n] := a.mask[n] | b.mask[n];
  endfor;
  return r;
end;

function single (t : Tag) : Sum;
var r : Sum;
begin
  r.valid := true;
  r.wave := t.wave;
  for n : Op do
    r.mask[n] := (n = t.op);
  endfor;
  return r;
end;

startstate
begin
  credit_zero := false;
  credit_empty := false;
  hold := false;
  for k : 1..3 do
    zero_history[k] := false;
  endfor;
  issuing := false;
  wave_id := 0;
  undefine next_op;
  gap := GAP;
  macro_valid := false;
  undefine macro_address;
  for k : 0..5 do
    clear_stage(pipe[k]);
  endfor;
  for k : 0..3 do
    clear_sum(ring[k]);
  endfor;
  zero_left := 0;
  draining := false;
  undefine drain;
  undefine drain_wave;
  undefine age;
  clear_sum(hold_a);
  clear_sum(hold_b);
  for w : WaveId do
    for n : Op do
      entered[w][n] := false;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Lane ring and drain
-- ----------------------------------------------------------------------------

procedure ring_step ();
var out     : Sum;
    used    : boolean;
    product : Stage;
    w       : WaveId;
begin
  out := ring[3];
  used := false;
  product := pipe[5];
  for k := 3 to 1 by -1 do
    ring[k] := ring[k-1];
  endfor;
  clear_sum(ring[0]);

  -- reduction ((s0+s1)+(s2+s3)) on its own enable
  if draining then
    drain := drain + 1;
    switch drain
      case 1:
        if !residue_is(out, 0) then error "reduction takes s0 out of order"; endif;
        hold_a := out;
        used := true;
      case 2:
        if !residue_is(out, 1) then error "reduction takes s1 out of order"; endif;
        ring[0] := add(hold_a, out);
        clear_sum(hold_a);
        used := true;
      case 3:
        if !residue_is(out, 2) then error "reduction takes s2 out of order"; endif;
        hold_b := out;
        used := true;
      case 4:
        if !residue_is(out, 3) then error "reduction takes s3 out of order"; endif;
        ring[0] := add(hold_b, out);
        clear_sum(hold_b);
        used := true;
      case 6:
        hold_a := out;
        used := true;
      case 8:
        ring[0] := add(hold_a, out);
        clear_sum(hold_a);
        used := true;
      case DRAIN:
        if !out.valid | out.wave != drain_wave | !complete(out) then
          error "wave result misses a product";
        endif;
        used := true;
        for n : Op do
          entered[drain_wave][n] := false;
        endfor;
        draining := false;
        undefine drain;
        undefine drain_wave;
        undefine age;
    endswitch;
  endif;

  -- product entry with zero injection for the first four
  if product.valid then
    w := product.operand.wave;
    if ring[0].valid then
      error "product and reduction enter the adder together";
    endif;
    if entered[w][product.operand.op] then
      error "product enters the ring twice";
    endif;
    entered[w][product.operand.op] := true;
    if product.first | zero_left > 0 then
      ring[0] := single(product.operand);
      if product.first then
        zero_left := 3;
      else
        zero_left := zero_left - 1;
      endif;
    else
      if used then
        error "feedback taken by the reduction";
      endif;
      ring[0] := add(out, single(product.operand));
      used := true;
    endif;
    if !residue_is(ring[0], product.operand.op % 4) then
      error "product in the wrong partial sum";
    endif;
    if product.last then
      if draining then
        error "wave ends during the previous drain";
      endif;
      draining := true;
      drain := 0;
      drain_wave := w;
      age := 0;
    endif;
  endif;

  if out.valid & !used then
    error "partial sum dropped at the ring output";
  endif;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure edge (zero : boolean; start : boolean);
var held   : boolean;
    reread : boolean;
    ring_on : boolean;
begin
  held := hold;
  reread := hold & !credit_empty;

  -- credit hold path: count at c, link register c+1, spine register c+2
  hold := credit_empty;
  credit_empty := credit_zero;
  credit_zero := zero;

  if zero_history[3] & !held then
    error "tiles load three cycles after the credit ran out";
  endif;
  zero_history[3] := zero_history[2];
  zero_history[2] := zero_history[1];
  zero_history[1] := zero;

  if held then
    -- The macro output is undefined after a cycle with its enable low, so the
    -- held address is read again on the last held edge.
    if reread & FAULT = 1 & pipe[0].valid then
      macro_valid := true;
      macro_address := pipe[0].operand;
    elsif reread & pipe[1].valid then
      macro_valid := true;
      macro_address := pipe[1].operand;
    else
      macro_valid := false;
      undefine macro_address;
    endif;

  else
    -- lane ring and drain
    if draining then
      age := age + 1;
    endif;
    ring_on := FAULT != 2 | pipe[5].valid;
    if ring_on then
      ring_step();
    endif;
    if draining & age > DRAIN then
      error "started reduction does not complete";
    endif;

    -- multiply stages and tile input registers
    for k := 5 to 3 by -1 do
      if FAULT = 3 & !pipe[k-1].valid then
      elsif pipe[k-1].valid then
        pipe[k] := pipe[k-1];
      else
        clear_stage(pipe[k]);
      endif;
    endfor;
    if pipe[4].valid & pipe[3].valid then
      if !pipe[4].weight_defined | pipe[4].weight.wave != pipe[4].operand.wave
         | pipe[4].weight.op != pipe[4].operand.op then
        error "weight paired with the wrong operand";
      endif;
    endif;

    -- spine register takes the macro output
    if FAULT = 3 & !pipe[1].valid then
    elsif pipe[1].valid then
      pipe[2] := pipe[1];
      pipe[2].weight_defined := macro_valid;
      if macro_valid then
        pipe[2].weight := macro_address;
      else
        undefine pipe[2].weight;
      endif;
    else
      clear_stage(pipe[2]);
    endif;

    -- macro address capture
    if pipe[0].valid then
      macro_valid := true;
      macro_address := pipe[0].operand;
    else
      macro_valid := false;
      undefine macro_address;
    endif;
    if FAULT = 3 & !pipe[0].valid then
    elsif pipe[0].valid then
      pipe[1] := pipe[0];
    else
      clear_stage(pipe[1]);
    endif;

    -- issue register
    if start then
      wave_id := (wave_id + 1) % 2;
      for n : Op do
        if entered[wave_id][n] then
          error "wave starts before the last wave of its number completed";
        endif;
      endfor;
      issuing := true;
      next_op := 0;
    endif;
    if issuing then
      pipe[0].valid := true;
      pipe[0].first := (next_op = 0);
      pipe[0].last := (next_op = OPS - 1);
      pipe[0].operand.wave := wave_id;
      pipe[0].operand.op := next_op;
      undefine pipe[0].weight;
      undefine pipe[0].weight_defined;
      if next_op = OPS - 1 then
        issuing := false;
        undefine next_op;
        gap := 0;
      else
        next_op := next_op + 1;
      endif;
    else
      clear_stage(pipe[0]);
      if gap < GAP then
        gap := gap + 1;
      endif;
    endif;
  endif;
end;

ruleset zero : boolean do

  rule "edge" true
  ==>
  begin
    edge(zero, false);
  end;

  -- A wave is ready once its input is stored and its room reserved, which the
  -- link model covers. Here it may start at any allowed edge.
  rule "edge, wave starts"
    !hold & !issuing & gap = GAP
  ==>
  begin
    edge(zero, true);
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "an operation occupies one stage at a time"
  forall i : 0..5 do forall j : 0..5 do
    (i < j & pipe[i].valid & pipe[j].valid)
    -> !(pipe[i].operand.wave = pipe[j].operand.wave & pipe[i].operand.op = pipe[j].operand.op)
  endforall endforall;

invariant "every issued operation is paired with its own weight at the tiles"
  pipe[3].valid -> (pipe[3].weight_defined
                    & pipe[3].weight.wave = pipe[3].operand.wave
                    & pipe[3].weight.op = pipe[3].operand.op);

invariant "a drain runs for exactly its twelve cycles"
  draining -> drain = age;
