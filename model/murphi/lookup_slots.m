const
  ENGINE_COUNT: 2;
  SLOT_COUNT: 2;
  CONTEXT_COUNT: 2;
  LATENCY: 5;         -- cycles the memory may take over a request cut off by a reset
  DROP_WINDOW: 5;     -- cycles after reset release
  STALE: 2;           -- data of a lookup launched before the last reset

type
  Engine: scalarset(ENGINE_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Context: 0..CONTEXT_COUNT - 1;
  Data: 0..STALE;
  Age: 0..LATENCY - 1;
  WindowCount: 0..DROP_WINDOW;
  Operation: enum { LAUNCH, LOAD };

  Instruction: record
    valid: boolean;
    operation: Operation;
    slot: Slot;
  end;

  SlotWord: record
    valid: boolean;
    slot: Slot;
    data: Data;
  end;

  EngineState: record
    mem: Instruction;                  -- instruction in the MEM stage
    pending: array [Slot] of boolean;
    result: array [Slot] of Data;      -- slot registers, not reset
    latest: array [Slot] of Data;      -- version of the last launch in program order
    credit: boolean;
    request: SlotWord;                 -- lookup_req output register, data is the key
    credit_return: boolean;            -- lookup_req_ready input register
    response: SlotWord;                -- lookup_rsp input register
  end;

  Phase: enum { FREE, ASSIGNED, ISSUED, ANSWERED };

  ContextState: record
    phase: Phase;
    engine: Engine;
    slot: Slot;
    data: Data;                        -- key while waiting, result once answered
  end;

  MemoryEntry: record
    owed: boolean;
    data: Data;
    stale: boolean;                    -- cut off by a reset, so it must be answered by LATENCY
    age: Age;
  end;

  MemoryResponse: record
    valid: boolean;
    tag: Context;
    data: Data;
  end;

var
  engine: array [Engine] of EngineState;
  buffer: array [Engine] of SlotWord;       -- one-entry request buffer at the top
  context: array [Context] of ContextState;
  memory_response: MemoryResponse;          -- cluster input register
  memory: array [Context] of MemoryEntry;   -- outside the cluster, runs through reset
  in_reset: boolean;
  window: WindowCount;
  draining: boolean;                        -- no new instructions, the memory answers every cycle

-- CLEARING

procedure ClearInstruction(var instruction: Instruction);
begin
  instruction.valid := false;
  undefine instruction.operation;
  undefine instruction.slot;
end;

procedure ClearWord(var word: SlotWord);
begin
  word.valid := false;
  undefine word.slot;
  undefine word.data;
end;

procedure ClearContext(var entry: ContextState);
begin
  entry.phase := FREE;
  undefine entry.engine;
  undefine entry.slot;
  undefine entry.data;
end;

procedure ClearMemoryEntry(var entry: MemoryEntry);
begin
  entry.owed := false;
  undefine entry.data;
  entry.stale := false;
  undefine entry.age;
end;

procedure ClearMemoryResponse(var response: MemoryResponse);
begin
  response.valid := false;
  undefine response.tag;
  undefine response.data;
end;

procedure ResetCluster();
begin
  for e: Engine do
    ClearInstruction(engine[e].mem);
    for s: Slot do
      engine[e].pending[s] := false;
      undefine engine[e].result[s];
      undefine engine[e].latest[s];
    endfor;
    engine[e].credit := true;
    ClearWord(engine[e].request);
    engine[e].credit_return := false;
    ClearWord(engine[e].response);
    ClearWord(buffer[e]);
  endfor;
  for c: Context do
    ClearContext(context[c]);
  endfor;
  ClearMemoryResponse(memory_response);
end;

-- QUERIES

function FirstInPhase(phase: Phase): 0..CONTEXT_COUNT;
begin
  for c: Context do
    if context[c].phase = phase then
      return c;
    endif;
  endfor;
  return CONTEXT_COUNT;
end;

function Quiescent(): boolean;
begin
  return
    window = 0 & !memory_response.valid &
    (forall c: Context do context[c].phase = FREE & !memory[c].owed endforall) &
    (forall e: Engine do
       !engine[e].mem.valid & engine[e].credit & !engine[e].request.valid &
       !engine[e].credit_return & !engine[e].response.valid & !buffer[e].valid &
       (forall s: Slot do !engine[e].pending[s] endforall)
     endforall);
end;

-- A stale request must be answered by age LATENCY - 1. While draining the memory answers
-- something every cycle, otherwise it may hold any request that is not stale.
function MemoryMustAnswer(): boolean;
begin
  return exists t: Context do
    memory[t].owed & (draining | (memory[t].stale & memory[t].age = LATENCY - 1))
  endexists;
end;

function MemoryChoiceValid(respond: boolean; tag: Context): boolean;
begin
  if !respond then
    return !MemoryMustAnswer();
  elsif !memory[tag].owed then
    return false;
  elsif memory[tag].stale & memory[tag].age = LATENCY - 1 then
    return true;
  else
    return !(exists t: Context do
               memory[t].owed & memory[t].stale & memory[t].age = LATENCY - 1
             endexists);
  endif;
end;

-- PROGRAM

ruleset e: Engine; s: Slot do

  rule "program launches a slot"
    !in_reset & !draining & !engine[e].mem.valid
  ==>
  begin
    engine[e].mem.valid := true;
    engine[e].mem.operation := LAUNCH;
    engine[e].mem.slot := s;
  end;

  -- The program loads only a slot launched since reset, because slot registers are not reset.
  rule "program loads a slot"
    !in_reset & !draining & !engine[e].mem.valid & !isundefined(engine[e].latest[s])
  ==>
  begin
    engine[e].mem.valid := true;
    engine[e].mem.operation := LOAD;
    engine[e].mem.slot := s;
  end;

endruleset;

-- RESET

-- The two requests left in the memory were issued in different cycles, so the younger one
-- gets the full LATENCY and the older one a cycle less.
ruleset younger: Context do
  rule "core reset asserted"
    !in_reset & !draining
  ==>
  var
    fresh: 0..CONTEXT_COUNT;
  begin
    fresh := 0;
    for t: Context do
      if memory[t].owed & !memory[t].stale then
        fresh := fresh + 1;
      endif;
    endfor;
    for t: Context do
      if memory[t].owed & !memory[t].stale then
        memory[t].stale := true;
        memory[t].data := STALE;
        if fresh > 1 & t != younger then
          memory[t].age := 1;
        else
          memory[t].age := 0;
        endif;
      endif;
    endfor;
    cover "a reset cuts off two lookups in the memory" fresh = 2;
    ResetCluster();
    in_reset := true;
    window := 0;
  end;
endruleset;

-- DRAIN

rule "stop the programs and drain"
  !in_reset & !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & Quiescent()
==>
begin
  draining := false;
end;

-- CLOCK

-- The arbiter serves the engines in any order.
ruleset grant_engine: Engine; respond: boolean; tag: Context do

  rule "clock"
    MemoryChoiceValid(respond, tag) &
    !(draining & Quiescent()) &
    (in_reset | buffer[grant_engine].valid | !(exists e: Engine do buffer[e].valid endexists))
  ==>
  var
    next_engine: array [Engine] of EngineState;
    next_buffer: array [Engine] of SlotWord;
    next_context: array [Context] of ContextState;
    next_memory: array [Context] of MemoryEntry;
    next_response: MemoryResponse;
    slot: Slot;
    hit: boolean;
    stall: boolean;
    value: Data;
    version: Data;
    chosen: 0..CONTEXT_COUNT;
  begin
    next_engine := engine;
    next_buffer := buffer;
    next_context := context;
    next_memory := memory;
    ClearMemoryResponse(next_response);

    -- MEMORY
    for t: Context do
      if memory[t].owed then
        if respond & t = tag then
          if !in_reset then
            next_response.valid := true;
            next_response.tag := t;
            next_response.data := memory[t].data;
          endif;
          ClearMemoryEntry(next_memory[t]);
        elsif memory[t].stale then
          next_memory[t].age := memory[t].age + 1;
        endif;
      endif;
    endfor;

    if in_reset then

      -- RESET CYCLE
      in_reset := false;
      window := DROP_WINDOW;

    else

      -- ENGINE RETURN PORT AND MEM STAGE
      for e: Engine do
        ClearWord(next_engine[e].request);
        ClearWord(next_engine[e].response);
        next_engine[e].credit_return := false;

        if engine[e].response.valid then
          cover "a return passes a load held on another slot"
            engine[e].mem.valid & engine[e].mem.operation = LOAD &
            engine[e].mem.slot != engine[e].response.slot & engine[e].pending[engine[e].mem.slot];
          assert engine[e].pending[engine[e].response.slot] "return for a slot that is not pending";
          next_engine[e].result[engine[e].response.slot] := engine[e].response.data;
          next_engine[e].pending[engine[e].response.slot] := false;
        endif;

        if engine[e].credit_return then
          assert !engine[e].credit "credit returned while the engine holds one";
          next_engine[e].credit := true;
        endif;

        if engine[e].mem.valid then
          slot := engine[e].mem.slot;
          hit := engine[e].response.valid & engine[e].response.slot = slot;
          stall := engine[e].pending[slot] & !hit;
          if engine[e].mem.operation = LAUNCH then
            stall := stall | !engine[e].credit;
          endif;

          if !stall then
            if engine[e].mem.operation = LOAD then
              -- the returned word is bypassed into the load on a slot match
              if hit then
                cover "a return releases a held load through the bypass" engine[e].pending[slot];
                value := engine[e].response.data;
              else
                value := engine[e].result[slot];
              endif;
              assert value = engine[e].latest[slot] "load read a stale result";
            else
              if isundefined(engine[e].latest[slot]) then
                version := 0;
              else
                version := 1 - engine[e].latest[slot];
              endif;
              next_engine[e].latest[slot] := version;
              -- set wins over the clear above when a return meets the launch
              cover "a launch meets a return on its slot" hit;
              next_engine[e].pending[slot] := true;
              next_engine[e].credit := false;
              next_engine[e].request.valid := true;
              next_engine[e].request.slot := slot;
              next_engine[e].request.data := version;
            endif;
            ClearInstruction(next_engine[e].mem);
          endif;
        endif;
      endfor;

      -- REQUEST BUFFERS
      for e: Engine do
        if engine[e].request.valid then
          assert !buffer[e].valid "request while the buffer is full";
          next_buffer[e] := engine[e].request;
        endif;
      endfor;

      -- ARBITER
      chosen := FirstInPhase(FREE);
      if buffer[grant_engine].valid & chosen < CONTEXT_COUNT then
        next_context[chosen].phase := ASSIGNED;
        next_context[chosen].engine := grant_engine;
        next_context[chosen].slot := buffer[grant_engine].slot;
        next_context[chosen].data := buffer[grant_engine].data;
        ClearWord(next_buffer[grant_engine]);
        next_engine[grant_engine].credit_return := true;
      endif;

      -- MEMORY REQUEST
      chosen := FirstInPhase(ASSIGNED);
      if window = 0 & chosen < CONTEXT_COUNT then
        assert !memory[chosen].owed "tag reused while the memory still owes its response";
        next_memory[chosen].owed := true;
        next_memory[chosen].data := context[chosen].data;
        next_memory[chosen].stale := false;
        next_context[chosen].phase := ISSUED;
      endif;

      -- MEMORY RESPONSE
      cover "a stale response is dropped in the window"
        memory_response.valid & window > 0 & memory_response.data = STALE;
      cover "a stale response is dropped in the last cycle of the window"
        memory_response.valid & window = 1 & memory_response.data = STALE;
      if memory_response.valid & window = 0 then
        assert context[memory_response.tag].phase = ISSUED "response for a tag with nothing in flight";
        next_context[memory_response.tag].phase := ANSWERED;
        next_context[memory_response.tag].data := memory_response.data;
      endif;

      -- RETURN BUS
      chosen := FirstInPhase(ANSWERED);
      if chosen < CONTEXT_COUNT then
        next_engine[context[chosen].engine].response.valid := true;
        next_engine[context[chosen].engine].response.slot := context[chosen].slot;
        next_engine[context[chosen].engine].response.data := context[chosen].data;
        ClearContext(next_context[chosen]);
      endif;

      if window > 0 then
        window := window - 1;
      endif;

      engine := next_engine;
      buffer := next_buffer;
      context := next_context;
    endif;

    memory := next_memory;
    memory_response := next_response;
  end;

endruleset;

-- START

startstate "idle after reset"
begin
  ResetCluster();
  for t: Context do
    ClearMemoryEntry(memory[t]);
  endfor;
  in_reset := false;
  window := 0;
  draining := false;
end;

-- OWNERSHIP

function Holders(e: Engine; s: Slot): 0..CONTEXT_COUNT + 3;
var
  count: 0..CONTEXT_COUNT + 3;
begin
  count := 0;
  if engine[e].request.valid & engine[e].request.slot = s then
    count := count + 1;
  endif;
  if buffer[e].valid & buffer[e].slot = s then
    count := count + 1;
  endif;
  for c: Context do
    if context[c].phase != FREE & context[c].engine = e & context[c].slot = s then
      count := count + 1;
    endif;
  endfor;
  if engine[e].response.valid & engine[e].response.slot = s then
    count := count + 1;
  endif;
  return count;
end;

invariant "a slot is pending exactly while one lookup is in flight for it"
  forall e: Engine do forall s: Slot do
    (engine[e].pending[s] -> Holders(e, s) = 1) &
    (!engine[e].pending[s] -> Holders(e, s) = 0)
  endforall endforall;

invariant "an issued context is owed exactly one response"
  forall c: Context do
    context[c].phase = ISSUED ->
      ((memory[c].owed & !memory[c].stale) != (memory_response.valid & memory_response.tag = c))
  endforall;

invariant "only an issued context is owed a fresh response"
  forall c: Context do
    (memory[c].owed & !memory[c].stale) -> context[c].phase = ISSUED
  endforall;

invariant "nothing stale is left once the window ends"
  (!in_reset & window = 0) ->
    (!(exists c: Context do memory[c].stale endexists) &
     (memory_response.valid -> memory_response.data != STALE));

-- DATA

invariant "a slot that is not pending holds its latest result"
  forall e: Engine do forall s: Slot do
    (!engine[e].pending[s] & !isundefined(engine[e].latest[s])) ->
      engine[e].result[s] = engine[e].latest[s]
  endforall endforall;

invariant "a lookup in flight carries the latest launch of its slot"
  forall e: Engine do forall s: Slot do
    ((engine[e].request.valid & engine[e].request.slot = s) ->
       engine[e].request.data = engine[e].latest[s]) &
    ((buffer[e].valid & buffer[e].slot = s) ->
       buffer[e].data = engine[e].latest[s]) &
    ((engine[e].response.valid & engine[e].response.slot = s) ->
       engine[e].response.data = engine[e].latest[s]) &
    (forall c: Context do
       (context[c].phase != FREE & context[c].engine = e & context[c].slot = s) ->
         context[c].data = engine[e].latest[s]
     endforall)
  endforall endforall;
