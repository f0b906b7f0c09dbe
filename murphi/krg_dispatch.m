-- Dispatch round trip of one slot, cycle by cycle as the RTL has it

const
  -- Issue to the slot's job_valid: the seed table's read register, its data
  -- register, the sequencer's decide and dispatch registers, the shared bus
  -- stage, the row stage beside the partition and the partition's input
  -- register
  DISPATCH_STAGES : 7;
  -- The slot's ready register to the sequencer's slot_ready: the partition's
  -- dispatch_ready register, the row ready register and slot_ready_q
  READY_STAGES : 3;
  -- krg_sequencer's BUSY_CYCLES
  BUSY_CYCLES : 11;

  -- Fault switch, false for the real check
  SEQUENCER_IGNORES_BUSY : false;

  -- Earliest cycle after an issue in which the slot's ready bit can show it
  -- free again: the job reaches the next-job register, the core takes it at
  -- once and the ready bit comes back
  ROUND_TRIP : DISPATCH_STAGES + READY_STAGES + 2;

  -- Cycles counted since the last issue, saturating
  GAP_MAX : ROUND_TRIP + 1;

type
  Busy : 0..BUSY_CYCLES-1;
  Gap : 0..GAP_MAX;

var
  -- krg_sequencer
  busy : Busy;
  slot_busy : boolean;
  since_issue : Gap;
  -- Issued jobs on their way, stage 1 first
  dispatch : array [1..DISPATCH_STAGES] of boolean;
  -- krg_slot
  next_valid : boolean;
  ready : boolean;
  -- Ready bits on their way back, stage 1 first
  returned : array [1..READY_STAGES] of boolean;

-- Reset: the slot's ready register resets high, every register behind it low

startstate "reset"
begin
  busy := 0;
  slot_busy := false;
  since_issue := GAP_MAX;
  for i : 1..DISPATCH_STAGES do
    dispatch[i] := false;
  end;
  next_valid := false;
  ready := true;
  for i : 1..READY_STAGES do
    returned[i] := false;
  end;
end;

-- One clock edge. The inputs of the cycle: whether the head job names this
-- slot and the seed table takes the read, and whether the core takes the job
-- in the next-job register (a good job starting or a bad one retiring).

ruleset want_issue : boolean; take : boolean do
  rule "clock edge"
    true
  ==>
  var free : boolean;
  var issue : boolean;
  var job_valid : boolean;
  var next_valid_d : boolean;
  begin
    free := (!slot_busy | SEQUENCER_IGNORES_BUSY) & returned[READY_STAGES];
    issue := want_issue & free;
    job_valid := dispatch[DISPATCH_STAGES];

    if job_valid & next_valid then
      error "job dispatched into a full next-job register";
    end;

    -- The busy window adds no wait to the round trip
    cover "slot issued again as soon as its ready bit allows"
      issue & since_issue = ROUND_TRIP;

    -- krg_slot: next-job register and its ready register
    next_valid_d := job_valid | (next_valid & !take);
    next_valid := next_valid_d;
    for i := READY_STAGES to 2 by -1 do
      returned[i] := returned[i - 1];
    end;
    returned[1] := ready;
    ready := !next_valid_d;

    -- Dispatch pipeline
    for i := DISPATCH_STAGES to 2 by -1 do
      dispatch[i] := dispatch[i - 1];
    end;
    dispatch[1] := issue;

    -- krg_sequencer: busy counter and the busy bit beside it
    if issue then
      slot_busy := true;
      busy := BUSY_CYCLES - 1;
    elsif busy != 0 then
      busy := busy - 1;
    else
      slot_busy := false;
    end;

    if issue then
      since_issue := 1;
    elsif since_issue < GAP_MAX then
      since_issue := since_issue + 1;
    end;
  end;
end;

-- The slot's ready register is the inverse of its next-job register

invariant "ready register mirrors the next-job register"
  ready = !next_valid;
