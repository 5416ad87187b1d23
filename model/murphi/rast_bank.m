-- -----------------------------------------------------------------------------
-- rast_bank.m
-- Bank read-modify-write pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- One rule is one clock edge. An op is issued at edge n, read by the SRAM at
-- n + 1, registered at n + 2, merged into the write register at n + 3 and
-- written at n + 4. The merge forwards from the write register and the two
-- history registers, newest first.

const
  WORDS    : 2;
  MAXIMUM  : 3;
  PERSIST  : 2;
  FORWARDS : 3;
  QUIET    : 5;

type
  address_t   : 0 .. WORDS - 1;
  value_t     : 0 .. MAXIMUM;
  increment_t : 1 .. 2;
  kind_t      : enum { UPDATE, FRAME };
  input_t     : 0 .. 2 * WORDS;

  op_t : record
    valid     : boolean;
    kind      : kind_t;
    address   : address_t;
    increment : increment_t;
    write     : boolean;
    expected  : value_t;
    data      : value_t;
  end;

var
  -- SRAM and pipeline
  memory        : array [address_t] of value_t;
  issue_reg     : op_t;
  read_stage    : op_t;
  read_reg      : op_t;
  write_reg     : op_t;
  history1      : op_t;
  history2      : op_t;

  -- frame sequence of this bank
  frm_start_reg : boolean;
  frame_active  : boolean;
  frame_next    : address_t;
  decay_reg     : boolean;

  -- sequential reference, applied in issue order
  reference     : array [address_t] of value_t;

  -- edges without a request or a frame
  quiet         : 0 .. QUIET;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

procedure set_idle(var op : op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.address;
  undefine op.increment;
  undefine op.write;
  undefine op.expected;
  undefine op.data;
end;

function scale(v : value_t) : value_t;
begin
  return (v * (PERSIST + 1)) / (MAXIMUM + 1);
end;

function saturate(v : 0 .. 2 * MAXIMUM) : value_t;
begin
  if v > MAXIMUM then
    return MAXIMUM;
  end;
  return v;
end;

function writes(op : op_t; a : address_t) : boolean;
begin
  if op.valid then
    if op.write then
      return op.address = a;
    end;
  end;
  return false;
end;

function empty() : boolean;
begin
  return !issue_reg.valid & !read_stage.valid & !read_reg.valid & !write_reg.valid;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for a : address_t do
    memory[a] := 0;
    reference[a] := 0;
  end;
  set_idle(issue_reg);
  set_idle(read_stage);
  set_idle(read_reg);
  set_idle(write_reg);
  set_idle(history1);
  set_idle(history2);
  frm_start_reg := false;
  frame_active := false;
  undefine frame_next;
  decay_reg := false;
  quiet := 0;
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

-- request: 0 is none, 1 + 2a + (i - 1) is an update of address a by i
ruleset request : input_t; strobe : boolean; decay : boolean; wait : boolean do
rule "edge"
  (!strobe -> !decay) &
  (!strobe | (!frame_active & !frm_start_reg)) &
  (!wait | frame_active) &
  (request = 0 | (!frame_active & !frm_start_reg))
==>
var
  old       : value_t;
  result    : value_t;
  issued    : op_t;
  forwarded : boolean;
begin
  -- merge, newest forward first
  if read_reg.valid then
    forwarded := false;
    if writes(write_reg, read_reg.address) then
      old := write_reg.data;
      forwarded := true;
    elsif FORWARDS >= 2 & writes(history1, read_reg.address) then
      old := history1.data;
      forwarded := true;
    elsif FORWARDS >= 3 & writes(history2, read_reg.address) then
      old := history2.data;
      forwarded := true;
    else
      old := read_reg.data;
    end;
    assert old = read_reg.expected "merge reads a value the sequential order does not give";
    if read_reg.kind = UPDATE then
      result := saturate(old + read_reg.increment);
    elsif read_reg.write then
      result := scale(old);
    else
      result := old;
    end;
  end;

  -- SRAM edge: port A reads the issue register, port B writes the write register
  if issue_reg.valid then
    if writes(write_reg, issue_reg.address) then
      undefine issue_reg.data;
    else
      issue_reg.data := memory[issue_reg.address];
    end;
  end;
  if write_reg.valid then
    if write_reg.write then
      memory[write_reg.address] := write_reg.data;
    end;
  end;

  -- pipeline registers
  history2 := history1;
  history1 := write_reg;
  write_reg := read_reg;
  if read_reg.valid then
    write_reg.data := result;
  end;
  read_reg := read_stage;
  read_stage := issue_reg;

  -- issue: the first frame op one edge after frm_start, updates never during a frame
  set_idle(issued);
  if frm_start_reg | (frame_active & !wait) then
    issued.valid := true;
    issued.kind := FRAME;
    if frm_start_reg then
      issued.address := 0;
    else
      issued.address := frame_next;
    end;
    issued.write := decay_reg;
    issued.expected := reference[issued.address];
    if decay_reg then
      reference[issued.address] := scale(reference[issued.address]);
    end;
    if issued.address = WORDS - 1 then
      frame_active := false;
      undefine frame_next;
    else
      frame_active := true;
      frame_next := issued.address + 1;
    end;
  elsif request > 0 then
    issued.valid := true;
    issued.kind := UPDATE;
    issued.address := (request - 1) / 2;
    issued.increment := (request - 1) % 2 + 1;
    issued.write := true;
    issued.expected := reference[issued.address];
    reference[issued.address] := saturate(reference[issued.address] + issued.increment);
  end;
  issue_reg := issued;

  if request > 0 | strobe | frm_start_reg | frame_active then
    quiet := 0;
  elsif quiet < QUIET then
    quiet := quiet + 1;
  end;

  -- frame start and its persistence enable, taken on the same edge
  frm_start_reg := strobe;
  if strobe then
    decay_reg := decay;
  end;
end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "array equals the sequential reference once the pipeline is empty"
  empty() -> forall a : address_t do memory[a] = reference[a] end;

invariant "pipeline empties within QUIET edges"
  quiet = QUIET -> empty();

cover "update one edge ahead of the first frame op, same word"
  read_reg.valid & read_reg.kind = FRAME & read_reg.address = 0 &
  write_reg.valid & write_reg.kind = UPDATE & write_reg.address = 0;

cover "forward from the second history register"
  read_reg.valid & !writes(write_reg, read_reg.address) & !writes(history1, read_reg.address) &
  writes(history2, read_reg.address);

cover "update right after a scaling frame op, same word"
  read_reg.valid & read_reg.kind = UPDATE & write_reg.valid & write_reg.kind = FRAME &
  write_reg.write & write_reg.address = read_reg.address;

cover "saturated word scaled by a frame"
  read_reg.valid & read_reg.kind = FRAME & read_reg.write & read_reg.expected = MAXIMUM;
