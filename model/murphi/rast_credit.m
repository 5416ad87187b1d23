-- -----------------------------------------------------------------------------
-- rast_credit.m
-- Update, credit and frame-start messages of one partition
-- -----------------------------------------------------------------------------

-- One rule is one clock edge. The environment picks, at every edge, which
-- sources get a new update and for which bank, whether a strobe is sent, whether
-- the clear or a frame ends, and who wins each arbitration.

const
  SOURCES : 2;
  PORTS   : 2;
  BANKS   : 2;
  DEPTH   : 2;
  CREDITS : DEPTH;
  LIMIT   : 8;
  QUIET   : 13;

type
  source_t : 0 .. SOURCES - 1;
  port_t   : 0 .. PORTS - 1;
  bank_t   : 0 .. BANKS - 1;
  count_t  : 0 .. DEPTH;
  credit_t : 0 .. CREDITS;
  choice_t : 0 .. BANKS;

  update_t : record
    valid  : boolean;
    source : source_t;
    bank   : bank_t;
  end;

  queue_t : record
    entry : array [0 .. DEPTH - 1] of update_t;
    count : count_t;
  end;

var
  -- lane slots
  slot          : array [source_t] of update_t;
  pending       : array [source_t] of 0 .. LIMIT;

  -- crossbar and spine
  credit        : array [port_t] of credit_t;
  xbar_reg      : array [port_t] of update_t;
  spine_reg     : array [port_t] of update_t;
  credit_spine  : array [port_t] of boolean;
  credit_xbar   : array [port_t] of boolean;

  -- partition ports and queues
  input_reg     : array [port_t] of update_t;
  queue         : array [port_t] of queue_t;
  credit_out    : array [port_t] of boolean;

  -- clear and frame
  clearing      : boolean;
  clear_done    : boolean;
  core_ready    : boolean;
  top_frame     : boolean;
  frame_spine   : boolean;
  frm_start_reg : boolean;
  part_frame    : boolean;

  -- edges since the last new update, strobe or frame
  quiet         : 0 .. QUIET;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

procedure set_idle(var u : update_t);
begin
  u.valid := false;
  undefine u.source;
  undefine u.bank;
end;

function holds(u : update_t; s : source_t) : 0 .. 1;
begin
  if u.valid then
    if u.source = s then
      return 1;
    end;
  end;
  return 0;
end;

-- updates of a source anywhere between its slot and the bank
function copies(s : source_t) : 0 .. 16;
var
  total : 0 .. 16;
begin
  total := holds(slot[s], s);
  for q : port_t do
    total := total + holds(xbar_reg[q], s) + holds(spine_reg[q], s) + holds(input_reg[q], s);
    for i : 0 .. DEPTH - 1 do
      total := total + holds(queue[q].entry[i], s);
    end;
  end;
  return total;
end;

function outstanding(q : port_t) : 0 .. 16;
var
  total : 0 .. 16;
begin
  total := credit[q] + queue[q].count;
  if xbar_reg[q].valid then total := total + 1; end;
  if spine_reg[q].valid then total := total + 1; end;
  if input_reg[q].valid then total := total + 1; end;
  if credit_out[q] then total := total + 1; end;
  if credit_spine[q] then total := total + 1; end;
  if credit_xbar[q] then total := total + 1; end;
  return total;
end;

function drained() : boolean;
begin
  for s : source_t do
    if slot[s].valid then return false; end;
  end;
  for q : port_t do
    if xbar_reg[q].valid | spine_reg[q].valid | input_reg[q].valid | queue[q].count > 0 then
      return false;
    end;
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for s : source_t do
    set_idle(slot[s]);
    pending[s] := 0;
  end;
  for q : port_t do
    credit[q] := CREDITS;
    set_idle(xbar_reg[q]);
    set_idle(spine_reg[q]);
    set_idle(input_reg[q]);
    for i : 0 .. DEPTH - 1 do
      set_idle(queue[q].entry[i]);
    end;
    queue[q].count := 0;
    credit_out[q] := false;
    credit_spine[q] := false;
    credit_xbar[q] := false;
  end;
  clearing := true;
  clear_done := false;
  core_ready := false;
  top_frame := false;
  frame_spine := false;
  frm_start_reg := false;
  part_frame := false;
  quiet := 0;
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

ruleset new0 : choice_t; new1 : choice_t;
        strobe : boolean; finish : boolean; sort_pick : port_t do
rule "edge"
  -- a choice that cannot matter in this state is fixed, so rules stay distinct
  (new0 = BANKS | core_ready) &
  (new1 = BANKS | core_ready) &
  (sort_pick = 0 | (queue[0].count > 0 & queue[1].count > 0)) &
  (!finish | clearing | part_frame | top_frame) &
  (!strobe | (core_ready & !top_frame))
==>
var
  fresh       : array [source_t] of choice_t;
  granted     : array [port_t] of boolean;
  requesting  : array [port_t] of boolean;
  sent_now    : array [port_t] of update_t;
  transferred : array [source_t] of boolean;
  last_frame  : boolean;
  active      : boolean;
begin
  fresh[0] := new0;
  fresh[1] := new1;

  -- sort grants from queue heads, none from the edge after frm_start
  for q : port_t do
    granted[q] := false;
  end;
  if !clearing & !part_frame & !frm_start_reg then
    for b : bank_t do
      for q : port_t do
        requesting[q] := queue[q].count > 0 & queue[q].entry[0].bank = b;
      end;
      if requesting[0] & requesting[1] then
        granted[sort_pick] := true;
      else
        for q : port_t do
          if requesting[q] then granted[q] := true; end;
        end;
      end;
    end;
  end;

  -- bank applies the granted head
  for q : port_t do
    if granted[q] then
      assert pending[queue[q].entry[0].source] > 0 "update applied twice";
      pending[queue[q].entry[0].source] := pending[queue[q].entry[0].source] - 1;
      for i : 0 .. DEPTH - 2 do
        queue[q].entry[i] := queue[q].entry[i + 1];
      end;
      set_idle(queue[q].entry[DEPTH - 1]);
      queue[q].count := queue[q].count - 1;
    end;
  end;

  -- input flop into the queue
  for q : port_t do
    if input_reg[q].valid then
      assert !clearing "update during the clear";
      assert queue[q].count < DEPTH "queue overflow";
      queue[q].entry[queue[q].count] := input_reg[q];
      queue[q].count := queue[q].count + 1;
    end;
    input_reg[q] := spine_reg[q];
  end;

  -- credit return path
  for q : port_t do
    if credit_xbar[q] then
      assert credit[q] < CREDITS "credit returned to a full counter";
    end;
  end;

  -- crossbar grant under credit, one per destination port
  for s : source_t do
    transferred[s] := false;
  end;
  for q : port_t do
    set_idle(sent_now[q]);
    if credit[q] > 0 then
      for s : source_t do
        if slot[s].valid & s % PORTS = q then
          transferred[s] := true;
          sent_now[q] := slot[s];
        end;
      end;
    end;
  end;

  -- counters and register stages
  for q : port_t do
    if sent_now[q].valid then
      credit[q] := credit[q] - 1;
    end;
    if credit_xbar[q] then
      credit[q] := credit[q] + 1;
    end;
    credit_xbar[q] := credit_spine[q];
    credit_spine[q] := credit_out[q];
    credit_out[q] := granted[q];
    spine_reg[q] := xbar_reg[q];
    xbar_reg[q] := sent_now[q];
  end;

  -- lanes refill a slot on its transfer edge
  active := strobe | clearing | frame_spine | frm_start_reg | part_frame;
  for s : source_t do
    if transferred[s] then
      set_idle(slot[s]);
    end;
    if fresh[s] < BANKS & !slot[s].valid & core_ready then
      slot[s].valid := true;
      slot[s].source := s;
      slot[s].bank := fresh[s];
      pending[s] := pending[s] + 1;
      active := true;
    end;
  end;

  -- frame start through the spine into the partition input flop
  last_frame := finish & !clearing & part_frame;
  if frame_spine then
    assert !clearing "frame start during the clear";
    assert !part_frame & !frm_start_reg "frame start during a frame";
  end;
  if frm_start_reg then
    part_frame := true;
  elsif last_frame then
    part_frame := false;
  end;
  frm_start_reg := frame_spine;
  frame_spine := strobe;

  -- top frame ends only after the partition has issued its last frame op
  if strobe then
    top_frame := true;
  elsif finish & top_frame & !part_frame & !frm_start_reg & !frame_spine & !last_frame then
    top_frame := false;
  end;

  if active then
    quiet := 0;
  elsif quiet < QUIET then
    quiet := quiet + 1;
  end;

  -- clear, then part_clear_done and the top's ready flag
  core_ready := clear_done;
  if clearing & finish then
    clearing := false;
    clear_done := true;
  end;
end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits, in-flight updates and queue entries add up to the depth"
  forall q : port_t do outstanding(q) = CREDITS end;

invariant "every update made is in exactly one place until the bank applies it"
  forall s : source_t do copies(s) = pending[s] end;

invariant "full credit counters and empty slots mean nothing is in flight"
  ((forall q : port_t do credit[q] = CREDITS end) & (forall s : source_t do !slot[s].valid end))
    -> drained();

invariant "updates drain within QUIET edges of the last new update or frame"
  quiet = QUIET -> (drained() & forall s : source_t do pending[s] = 0 end);

cover "both ports collide on one bank"
  queue[0].count > 0 & queue[1].count > 0 & queue[0].entry[0].bank = queue[1].entry[0].bank;

cover "queue full while a frame runs"
  part_frame & queue[0].count = DEPTH;

cover "update waits for a credit that arrives on this edge"
  slot[0].valid & credit[0] = 0 & credit_xbar[0];

cover "frame start in the partition with a full queue"
  frm_start_reg & queue[0].count = DEPTH;
