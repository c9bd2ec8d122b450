const
  ENGINE_COUNT: 2;
  QUEUE_SIZE: 4;          -- one entry per scratchpad half of the cluster
  SEQUENCE_COUNT: 8;      -- twice the halves, as 32 is for the full cluster

type
  Engine: scalarset(ENGINE_COUNT);
  Half: 0..1;
  Sequence: 0..SEQUENCE_COUNT - 1;
  QueueIndex: 0..QUEUE_SIZE - 1;
  QueueCount: 0..QUEUE_SIZE;
  HalfPhase: enum { EMPTY, LOADING, LOADED, WORK, UNLOADING };

  HalfState: record
    phase: HalfPhase;
    sequence: Sequence;
  end;

  EngineState: record
    half: array [Half] of HalfState;
    next_half: Half;
    enabled: boolean;         -- engine_enable
    credit_out: boolean;      -- load credit sent and not yet used
    grant: boolean;           -- unload grant held
  end;

  Transfer: record
    valid: boolean;
    sequence: Sequence;
  end;

  UnloadTransfer: record
    valid: boolean;
    engine: Engine;
    sequence: Sequence;
  end;

var
  engine: array [Engine] of EngineState;
  load_credit: array [Engine] of boolean;   -- held by the distributor
  load: array [Engine] of Transfer;         -- packet on the load port
  next_sequence: Sequence;
  queue: array [QueueIndex] of Engine;      -- order queue, head at 0
  queue_count: QueueCount;
  grant_out: boolean;
  unload: UnloadTransfer;                   -- packet on an unload port
  expected_sequence: Sequence;              -- completion unit's sequence check
  output: Transfer;                         -- header_out buffer
  departed: Sequence;                       -- next sequence to leave on header_out

-- HELPERS

function Following(sequence: Sequence): Sequence;
begin
  return (sequence + 1) % SEQUENCE_COUNT;
end;

function Other(half: Half): Half;
begin
  return 1 - half;
end;

function HasWork(e: Engine): boolean;
begin
  return exists h: Half do engine[e].half[h].phase = WORK endexists;
end;

-- When both halves wait to unload, the older packet is in the next half, because the
-- pointer passes a half only when the engine switches into it.
function UnloadHalf(e: Engine): Half;
begin
  if engine[e].half[engine[e].next_half].phase = UNLOADING then
    return engine[e].next_half;
  else
    return Other(engine[e].next_half);
  endif;
end;

function InFlight(): 0..SEQUENCE_COUNT - 1;
begin
  return (next_sequence + SEQUENCE_COUNT - departed) % SEQUENCE_COUNT;
end;

procedure ClearHalf(var half: HalfState);
begin
  half.phase := EMPTY;
  undefine half.sequence;
end;

procedure ClearTransfer(var transfer: Transfer);
begin
  transfer.valid := false;
  undefine transfer.sequence;
end;

procedure ClearUnload();
begin
  unload.valid := false;
  undefine unload.engine;
  undefine unload.sequence;
end;

-- DISTRIBUTOR

ruleset e: Engine do
  rule "distributor sends a header to the engine"
    load_credit[e] & queue_count < QUEUE_SIZE
  ==>
  begin
    cover "a header is sent to a disabled engine on an earlier credit" !engine[e].enabled;
    assert !load[e].valid "load port busy";
    load[e].valid := true;
    load[e].sequence := next_sequence;
    next_sequence := Following(next_sequence);
    load_credit[e] := false;
    queue[queue_count] := e;
    queue_count := queue_count + 1;
  end;
endruleset;

-- ENGINE

ruleset e: Engine do

  rule "engine offers a load credit"
    engine[e].enabled & !engine[e].credit_out &
    engine[e].half[engine[e].next_half].phase = EMPTY
  ==>
  begin
    assert !load_credit[e] "load credit while the distributor holds one";
    engine[e].credit_out := true;
    load_credit[e] := true;
  end;

  rule "engine takes the first load word"
    load[e].valid
  ==>
  var
    target: Half;
  begin
    target := engine[e].next_half;
    assert engine[e].credit_out "load without a credit";
    assert engine[e].half[target].phase = EMPTY "load into a half that is not empty";
    engine[e].half[target].phase := LOADING;
    engine[e].half[target].sequence := load[e].sequence;
    engine[e].credit_out := false;
    ClearTransfer(load[e]);
  end;

  rule "engine switches to the loaded half"
    !HasWork(e) & engine[e].half[engine[e].next_half].phase = LOADED
  ==>
  begin
    engine[e].half[engine[e].next_half].phase := WORK;
    engine[e].next_half := Other(engine[e].next_half);
  end;

  rule "engine_enable changes"
    true
  ==>
  begin
    engine[e].enabled := !engine[e].enabled;
  end;

  rule "engine sends the unloading half"
    engine[e].grant &
    exists h: Half do engine[e].half[h].phase = UNLOADING endexists
  ==>
  var
    source: Half;
  begin
    cover "both halves wait to unload"
      engine[e].half[0].phase = UNLOADING & engine[e].half[1].phase = UNLOADING;
    source := UnloadHalf(e);
    assert !unload.valid "unload port busy";
    unload.valid := true;
    unload.engine := e;
    unload.sequence := engine[e].half[source].sequence;
    ClearHalf(engine[e].half[source]);
    engine[e].grant := false;
  end;

endruleset;

ruleset e: Engine; h: Half do

  rule "engine writes the last load word"
    engine[e].half[h].phase = LOADING
  ==>
  begin
    engine[e].half[h].phase := LOADED;
  end;

  rule "program stores to done"
    engine[e].half[h].phase = WORK
  ==>
  begin
    engine[e].half[h].phase := UNLOADING;
  end;

  rule "watchdog hands the work packet back"
    engine[e].half[h].phase = WORK
  ==>
  begin
    engine[e].half[h].phase := UNLOADING;
  end;

endruleset;

-- COMPLETION UNIT

rule "completion grants the head engine"
  !grant_out & queue_count > 0 & !output.valid
==>
begin
  assert !engine[queue[0]].grant "second unload grant";
  cover "a grant reaches an engine before its packet is done"
    !(exists h: Half do engine[queue[0]].half[h].phase = UNLOADING endexists);
  engine[queue[0]].grant := true;
  grant_out := true;
end;

rule "completion takes an unloaded packet"
  unload.valid
==>
begin
  assert queue_count > 0 & unload.engine = queue[0] "unload from an engine not at the head";
  assert unload.sequence = expected_sequence "sequence check failed";
  assert !output.valid "output buffer full";
  cover "a load credit waits on a full order queue"
    queue_count = QUEUE_SIZE & (exists e: Engine do load_credit[e] endexists);
  output.valid := true;
  output.sequence := unload.sequence;
  expected_sequence := Following(expected_sequence);
  for i: QueueIndex do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  grant_out := false;
  ClearUnload();
end;

rule "header leaves"
  output.valid
==>
begin
  assert output.sequence = departed "header left out of order";
  departed := Following(departed);
  ClearTransfer(output);
end;

-- START

startstate "idle after reset"
begin
  for e: Engine do
    for h: Half do
      ClearHalf(engine[e].half[h]);
    endfor;
    engine[e].next_half := 0;
    engine[e].enabled := true;
    engine[e].credit_out := false;
    engine[e].grant := false;
    load_credit[e] := false;
    ClearTransfer(load[e]);
  endfor;
  for i: QueueIndex do
    undefine queue[i];
  endfor;
  queue_count := 0;
  next_sequence := 0;
  grant_out := false;
  ClearUnload();
  expected_sequence := 0;
  ClearTransfer(output);
  departed := 0;
end;

-- PACKETS

function Copies(sequence: Sequence): 0..ENGINE_COUNT * 3 + 2;
var
  count: 0..ENGINE_COUNT * 3 + 2;
begin
  count := 0;
  for e: Engine do
    if load[e].valid & load[e].sequence = sequence then
      count := count + 1;
    endif;
    for h: Half do
      if engine[e].half[h].phase != EMPTY & engine[e].half[h].sequence = sequence then
        count := count + 1;
      endif;
    endfor;
  endfor;
  if unload.valid & unload.sequence = sequence then
    count := count + 1;
  endif;
  if output.valid & output.sequence = sequence then
    count := count + 1;
  endif;
  return count;
end;

function Holder(sequence: Sequence; e: Engine): boolean;
begin
  return
    (load[e].valid & load[e].sequence = sequence) |
    (exists h: Half do
       engine[e].half[h].phase != EMPTY & engine[e].half[h].sequence = sequence
     endexists) |
    (unload.valid & unload.engine = e & unload.sequence = sequence);
end;

invariant "every packet in flight is held exactly once"
  forall q: Sequence do
    Copies(q) = (((q + SEQUENCE_COUNT - departed) % SEQUENCE_COUNT < InFlight()) ? 1 : 0)
  endforall;

invariant "sequence numbers in flight never wrap"
  InFlight() <= QUEUE_SIZE + 1;

-- ORDER

invariant "the order queue lists the holders in arrival order"
  forall i: QueueIndex do
    i < queue_count -> Holder((expected_sequence + i) % SEQUENCE_COUNT, queue[i])
  endforall;

invariant "the queue holds every packet not yet unloaded"
  queue_count = (next_sequence + SEQUENCE_COUNT - expected_sequence) % SEQUENCE_COUNT;

-- HALVES

invariant "an engine works on at most one half"
  forall e: Engine do
    !(engine[e].half[0].phase = WORK & engine[e].half[1].phase = WORK)
  endforall;

invariant "a load credit is for an empty next half"
  forall e: Engine do
    engine[e].credit_out -> engine[e].half[engine[e].next_half].phase = EMPTY
  endforall;

-- DEADLOCK

liveness "every header that arrived can leave"
  queue_count = 0 & !output.valid;
