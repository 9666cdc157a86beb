-- Context engine, ready-block queue and context table, one rule firing per clock

-- Sizes
const
  LANES: 2;
  CONTEXTS: 2;
  COLUMNS: 2;
  QUEUE_DEPTH: 2;
  GRANT_DEPTH: 3;
  LANE_WORDS: 2;
  WORDS: 4;
  MAX_SYMBOLS: 6;
  MAX_BLOCKS: 3;
  CHECK_LIVENESS: false;
  WITH_RESET: true;

  -- Readings of the specification where it leaves the pipeline open. Each
  -- one set to false gives the specification as written.
  COUNT_SAME_CYCLE_GRANTS: true;
  ONE_DISPATCH_READ: true;
  REGISTER_READ_YIELDS: true;

type
  Lane: 0..LANES-1;
  Context: 0..CONTEXTS-1;
  Half: 0..1;
  Column: 0..COLUMNS-1;
  Address: 0..WORDS-1;
  SymbolIndex: 0..MAX_SYMBOLS;
  Symbol: 0..MAX_SYMBOLS-1;
  BlockIndex: 0..MAX_BLOCKS;
  Block: 0..MAX_BLOCKS-1;
  QueueCount: 0..QUEUE_DEPTH;
  GrantCount: 0..GRANT_DEPTH;

  StationPhase: enum { STATION_IDLE, STATION_RESERVE, STATION_HELD };
  SlotPhase: enum { SLOT_IDLE, SLOT_READ1, SLOT_FETCH, SLOT_FETCH_DONE, SLOT_DECODE, SLOT_FINISH };
  Event: enum { EVENT_NONE, EVENT_START0, EVENT_START1, EVENT_WRITE, EVENT_STEP };

  Grant: record
    context: Context;
    symbol: Symbol;
    half: Half;
    column: Column;
    discard: boolean;
    last: boolean;
    word_ready: boolean;
  end;

  Station: record
    phase: StationPhase;
    context: Context;
    symbol: Symbol;
    header: boolean;
  end;

  ContextState: record
    fill_half: Half;
    fill_column: Column;
    fill_header: boolean;
    awaiting_header: boolean;
    write_pending: boolean;
    half_busy: array [Half] of boolean;
    in_flight: boolean;
    state_written: boolean;
    end_left: boolean;
  end;

  QueueEntry: record
    context: Context;
    half: Half;
    block: Block;
  end;

  Slot: record
    phase: SlotPhase;
    context: Context;
    half: Half;
    block: Block;
    state: BlockIndex;
    done_sent: boolean;
    end_sent: boolean;
  end;

  Hardware: record
    station: array [Lane] of Station;
    grant_queue: array [Lane] of array [0..GRANT_DEPTH-1] of Grant;
    grant_count: array [Lane] of GrantCount;
    bank: array [Context] of array [Half] of array [Column] of Symbol;
    engine: array [Context] of ContextState;
    queue: array [0..QUEUE_DEPTH-1] of QueueEntry;
    queue_count: QueueCount;
    queue_reserved: QueueCount;
    table: array [Address] of BlockIndex;
    slot: array [Lane] of Slot;
    port_b_busy: boolean;
    port_b_context: Context;
    port_b_state: BlockIndex;
    sweep: boolean;
    sweep_address: Address;
    register_pending: boolean;
    register_address: Address;
    register_delayed: boolean;
  end;

var
  hw: Hardware;

  -- Sources
  next_symbol: array [Context] of SymbolIndex;
  symbol_open: array [Context] of boolean;

  -- Observers
  pushed: array [Context] of BlockIndex;
  dispatched: array [Context] of BlockIndex;
  written_blocks: array [Context] of BlockIndex;
  output: array [Context] of BlockIndex;
  unfetched: array [Context] of array [Half] of boolean;
  register_expected: BlockIndex;
  register_used: boolean;
  pushes_in_cycle: 0..LANES;
  last_grants_in_cycle: 0..LANES;
  reset_done: boolean;
  finished: boolean;

-- Traffic
-- Context 0 sends a header block and two payload blocks, so that its third
-- block waits for a free half. Context 1 cuts its first header block with a
-- payload symbol.
function symbol_count(c: Context): SymbolIndex;
begin
  if c = 0 then return 6; else return 4; endif;
end;

function symbol_header(c: Context; s: Symbol): boolean;
begin
  if c = 0 then return s < 2; else return s != 1; endif;
end;

function block_count(c: Context): BlockIndex;
begin
  if c = 0 then return 3; else return 1; endif;
end;

function expected_symbol(c: Context; b: Block; k: Column): Symbol;
begin
  if c = 0 then return 2 * b + k; else return 2 + k; endif;
end;

function all_done(): boolean;
begin
  for c: Context do
    if next_symbol[c] != symbol_count(c) | symbol_open[c] | output[c] != block_count(c) then
      return false;
    endif;
  endfor;
  return true;
end;

function state_address(c: Context; w: 0..1): Address;
begin
  return 2 * c + w;
end;

-- Grant decision
function takes_column(e: ContextState; header: boolean): boolean;
begin
  return !(e.awaiting_header & !header) &
         !(header & (!e.fill_header | e.fill_column = 0)) &
         !(!header & e.fill_header & e.fill_column != 0);
end;

-- Reset
procedure reset_hardware();
begin
  for l: Lane do
    undefine hw.station[l];
    hw.station[l].phase := STATION_IDLE;
    undefine hw.grant_queue[l];
    hw.grant_count[l] := 0;
    undefine hw.slot[l];
    hw.slot[l].phase := SLOT_IDLE;
  endfor;
  for c: Context do
    hw.engine[c].fill_half := 0;
    hw.engine[c].fill_column := 0;
    hw.engine[c].fill_header := false;
    hw.engine[c].awaiting_header := true;
    hw.engine[c].write_pending := false;
    hw.engine[c].half_busy[0] := false;
    hw.engine[c].half_busy[1] := false;
    hw.engine[c].in_flight := false;
    hw.engine[c].state_written := false;
    hw.engine[c].end_left := false;
    symbol_open[c] := false;
    next_symbol[c] := 0;
    pushed[c] := 0;
    dispatched[c] := 0;
    written_blocks[c] := 0;
    output[c] := 0;
    for h: Half do
      unfetched[c][h] := false;
    endfor;
  endfor;
  undefine hw.bank;
  undefine hw.queue;
  hw.queue_count := 0;
  hw.queue_reserved := 0;
  hw.port_b_busy := false;
  undefine hw.port_b_context;
  undefine hw.port_b_state;
  hw.sweep := true;
  hw.sweep_address := 0;
  hw.register_delayed := false;
end;

startstate "power up"
begin
  -- The table holds old contents until the sweep has cleared it.
  for a: Address do
    hw.table[a] := 1;
  endfor;
  hw.register_pending := false;
  undefine hw.register_address;
  undefine register_expected;
  reset_hardware();
  reset_done := false;
  finished := false;
  register_used := false;
  pushes_in_cycle := 0;
  last_grants_in_cycle := 0;
end;

-- One reset in mid-traffic. The sources start their packets again after it,
-- and a register read already waiting stays waiting until the sweep ends.
rule "reset"
  WITH_RESET & !reset_done & !all_done()
==>
begin
  reset_hardware();
  hw.register_delayed := false;
  reset_done := true;
end;

-- A finished run toggles a flag, so that only a real deadlock stutters.
rule "traffic complete"
  all_done()
==>
begin
  finished := !finished;
end;

-- A register request reaches the clock domain through its synchronizer at
-- any cycle. One request per run is enough to meet every state write, and
-- keeps a deadlock from hiding behind endless reads.
ruleset word: 0..1 do
  rule "register request"
    !register_used & !hw.register_pending & !all_done()
  ==>
  begin
    hw.register_pending := true;
    hw.register_address := state_address(0, word);
    register_used := true;
  end;
endruleset;

ruleset event0: Event; event1: Event do
rule "clock"
  !all_done()
==>
var
  now: Hardware;
  nxt: Hardware;
  event: array [Lane] of Event;
  c: Context;
  g: Grant;
  e: ContextState;
  take: boolean;
  granted_last: QueueCount;
  push: array [Lane] of QueueEntry;
  pushes: 0..LANES;
  popped: array [0..QUEUE_DEPTH-1] of boolean;
  pops: 0..LANES;
  older: boolean;
  pick: 0..QUEUE_DEPTH;
  count: 0..QUEUE_DEPTH+LANES;
  dispatch_reads: 0..LANES;
  dispatch_address: Address;
  port_b_write: boolean;
  port_b_address: Address;
  port_b_value: BlockIndex;
  set_pending: array [Context] of boolean;
  clear_pending: array [Context] of boolean;
  set_busy: array [Context] of array [Half] of boolean;
  clear_busy: array [Context] of array [Half] of boolean;
  set_flight: array [Context] of boolean;
  clear_flight: array [Context] of boolean;
  state_done: array [Context] of boolean;
  end_done: array [Context] of boolean;
  merge_taken: boolean;
begin
  now := hw;
  nxt := hw;
  event[0] := event0;
  event[1] := event1;
  granted_last := 0;
  pushes := 0;
  pops := 0;
  dispatch_reads := 0;
  port_b_write := false;
  merge_taken := false;
  for q: 0..QUEUE_DEPTH-1 do
    popped[q] := false;
  endfor;
  for x: Context do
    set_pending[x] := false;
    clear_pending[x] := false;
    set_flight[x] := false;
    clear_flight[x] := false;
    state_done[x] := false;
    end_done[x] := false;
    for y: Half do
      set_busy[x][y] := false;
      clear_busy[x][y] := false;
    endfor;
  endfor;

  -- Table sweep
  if now.sweep then
    port_b_write := true;
    port_b_address := now.sweep_address;
    port_b_value := 0;
    if now.sweep_address = WORDS-1 then
      nxt.sweep := false;
      undefine nxt.sweep_address;
    else
      nxt.sweep_address := now.sweep_address + 1;
    endif;
  endif;

  -- Stations
  -- Bin ready is low during the sweep, so no symbol starts.
  for l: Lane do
    if now.station[l].phase = STATION_IDLE & !now.sweep &
       (event[l] = EVENT_START0 | event[l] = EVENT_START1) then
      if event[l] = EVENT_START0 then c := 0; else c := 1; endif;
      if !symbol_open[c] & next_symbol[c] < symbol_count(c) then
        nxt.station[l].phase := STATION_RESERVE;
        nxt.station[l].context := c;
        nxt.station[l].symbol := next_symbol[c];
        nxt.station[l].header := symbol_header(c, next_symbol[c]);
        symbol_open[c] := true;
        next_symbol[c] := next_symbol[c] + 1;
      endif;
    elsif now.station[l].phase = STATION_HELD &
          now.grant_count[l] <= LANE_WORDS then
      -- The lane takes the held last beat once its word registers have room.
      symbol_open[now.station[l].context] := false;
      nxt.grant_queue[l][now.grant_count[l] - 1].word_ready := true;
      undefine nxt.station[l];
      nxt.station[l].phase := STATION_IDLE;
    endif;
  endfor;

  -- Grant decision
  -- Every station is decided in the same cycle from the registered state.
  for l: Lane do
    if now.station[l].phase = STATION_RESERVE then
      c := now.station[l].context;
      e := now.engine[c];
      take := takes_column(e, now.station[l].header);
      if !e.write_pending &
         (e.fill_column != 0 | !e.half_busy[e.fill_half]) &
         !(take & e.fill_column = COLUMNS-1 &
           now.queue_count + now.queue_reserved +
           (COUNT_SAME_CYCLE_GRANTS ? granted_last : 0) >= QUEUE_DEPTH) then

        g.context := c;
        g.symbol := now.station[l].symbol;
        g.half := e.fill_half;
        g.discard := false;
        g.last := false;
        g.word_ready := false;

        -- Grant rules in order
        if e.awaiting_header & !now.station[l].header then
          g.discard := true;
          g.column := 0;
        elsif now.station[l].header & (!e.fill_header | e.fill_column = 0) then
          e.awaiting_header := false;
          e.fill_header := true;
          set_busy[c][e.fill_half] := true;
          g.column := 0;
          e.fill_column := 1;
          set_pending[c] := true;
        elsif !now.station[l].header & e.fill_header & e.fill_column != 0 then
          g.discard := true;
          g.column := 0;
          e.fill_column := 0;
          clear_busy[c][e.fill_half] := true;
          e.awaiting_header := true;
        else
          g.column := e.fill_column;
          if e.fill_column = 0 then
            set_busy[c][e.fill_half] := true;
            e.fill_header := now.station[l].header;
          endif;
          set_pending[c] := true;
          if e.fill_column = COLUMNS-1 then
            g.last := true;
            granted_last := granted_last + 1;
            e.fill_half := 1 - e.fill_half;
            e.fill_column := 0;
          else
            e.fill_column := e.fill_column + 1;
          endif;
        endif;

        nxt.engine[c].fill_half := e.fill_half;
        nxt.engine[c].fill_column := e.fill_column;
        nxt.engine[c].fill_header := e.fill_header;
        nxt.engine[c].awaiting_header := e.awaiting_header;
        if now.grant_count[l] = GRANT_DEPTH then
          error "grant queue overflow";
        endif;
        nxt.grant_queue[l][now.grant_count[l]] := g;
        nxt.grant_count[l] := now.grant_count[l] + 1;
        nxt.station[l].phase := STATION_HELD;
      endif;
    endif;
  endfor;

  -- Ingress and bank writes
  -- A write completes at the edge that writes the bank. Discarded words are
  -- dropped as soon as they reach the ingress.
  for l: Lane do
    if now.grant_count[l] > 0 & now.grant_queue[l][0].word_ready &
       (now.grant_queue[l][0].discard | event[l] = EVENT_WRITE) then
      g := now.grant_queue[l][0];
      if !g.discard then
        c := g.context;
        if unfetched[c][g.half] then
          error "write into a half that holds an unfetched block";
        endif;
        if !now.engine[c].write_pending then
          error "write completion without a pending write";
        endif;
        nxt.bank[c][g.half][g.column] := g.symbol;
        clear_pending[c] := true;
        if g.last then
          for k: Column do
            if isundefined(nxt.bank[c][g.half][k]) |
               nxt.bank[c][g.half][k] != expected_symbol(c, pushed[c], k) then
              error "pushed block holds the wrong symbols";
            endif;
          endfor;
          push[pushes].context := c;
          push[pushes].half := g.half;
          push[pushes].block := pushed[c];
          pushes := pushes + 1;
          unfetched[c][g.half] := true;
          pushed[c] := pushed[c] + 1;
        endif;
      endif;
      for i: 0..GRANT_DEPTH-2 do
        nxt.grant_queue[l][i] := nxt.grant_queue[l][i+1];
      endfor;
      undefine nxt.grant_queue[l][nxt.grant_count[l] - 1];
      nxt.grant_count[l] := nxt.grant_count[l] - 1;
    endif;
  endfor;

  -- Dispatch pops
  -- The popped entry addresses port A in its own cycle for state word 0, and
  -- the slot reads word 1 in the next cycle.
  for l: Lane do
    if now.slot[l].phase = SLOT_READ1 then
      dispatch_reads := dispatch_reads + 1;
      dispatch_address := state_address(now.slot[l].context, 1);
    endif;
  endfor;
  for l: Lane do
    if now.slot[l].phase = SLOT_IDLE &
       !(ONE_DISPATCH_READ & dispatch_reads > 0) then
      pick := QUEUE_DEPTH;
      for i: 0..QUEUE_DEPTH-1 do
        if pick = QUEUE_DEPTH & i < now.queue_count & !popped[i] then
          older := false;
          for j: 0..QUEUE_DEPTH-1 do
            if j < i & now.queue[j].context = now.queue[i].context then
              older := true;
            endif;
          endfor;
          if !now.engine[now.queue[i].context].in_flight & !older then
            pick := i;
          endif;
        endif;
      endfor;
      if pick != QUEUE_DEPTH then
        popped[pick] := true;
        pops := pops + 1;
        c := now.queue[pick].context;
        if now.queue[pick].block != dispatched[c] then
          error "block dispatched out of order";
        endif;
        if set_flight[c] then
          error "two slots pop one context in one cycle";
        endif;
        set_flight[c] := true;
        dispatched[c] := dispatched[c] + 1;
        dispatch_reads := dispatch_reads + 1;
        dispatch_address := state_address(c, 0);
        nxt.slot[l].phase := SLOT_READ1;
        nxt.slot[l].context := c;
        nxt.slot[l].half := now.queue[pick].half;
        nxt.slot[l].block := now.queue[pick].block;
        nxt.slot[l].state := now.table[state_address(c, 0)];
        nxt.slot[l].done_sent := false;
        nxt.slot[l].end_sent := false;
      endif;
    endif;
  endfor;
  if dispatch_reads > 1 then
    error "port A has two dispatch reads in one cycle";
  endif;

  -- Lanes and done port
  for l: Lane do
    if now.slot[l].phase != SLOT_IDLE then
      c := now.slot[l].context;
    endif;
    switch now.slot[l].phase
    case SLOT_READ1:
      if now.slot[l].state != written_blocks[c] |
         now.table[state_address(c, 1)] != written_blocks[c] then
        error "dispatch read a stale decoder state";
      endif;
      nxt.slot[l].phase := SLOT_FETCH;
    case SLOT_FETCH:
      if event[l] = EVENT_STEP then
        for k: Column do
          if isundefined(now.bank[c][now.slot[l].half][k]) |
             now.bank[c][now.slot[l].half][k] != expected_symbol(c, now.slot[l].block, k) then
            error "fetched column holds the wrong symbol";
          endif;
        endfor;
        nxt.slot[l].phase := SLOT_FETCH_DONE;
      endif;
    case SLOT_FETCH_DONE:
      if !now.engine[c].half_busy[now.slot[l].half] | !unfetched[c][now.slot[l].half] then
        error "fetch done for a half that holds no block";
      endif;
      clear_busy[c][now.slot[l].half] := true;
      unfetched[c][now.slot[l].half] := false;
      nxt.slot[l].phase := SLOT_DECODE;
    case SLOT_DECODE:
      if event[l] = EVENT_STEP then
        nxt.slot[l].phase := SLOT_FINISH;
      endif;
    case SLOT_FINISH:
      -- Block done takes port B for two cycles, lane 0 first.
      if !now.slot[l].done_sent & !now.port_b_busy & !port_b_write then
        port_b_write := true;
        port_b_address := state_address(c, 0);
        port_b_value := now.slot[l].state + 1;
        nxt.port_b_busy := true;
        nxt.port_b_context := c;
        nxt.port_b_state := now.slot[l].state + 1;
        nxt.slot[l].done_sent := true;
      endif;
      if !now.slot[l].end_sent & event[l] = EVENT_STEP & !merge_taken then
        merge_taken := true;
        if now.slot[l].block != output[c] then
          error "blocks of one context left out of order";
        endif;
        output[c] := output[c] + 1;
        end_done[c] := true;
        nxt.slot[l].end_sent := true;
      endif;
      if nxt.slot[l].done_sent & nxt.slot[l].end_sent then
        undefine nxt.slot[l];
        nxt.slot[l].phase := SLOT_IDLE;
      endif;
    else
    endswitch;
  endfor;

  -- Second state word
  if now.port_b_busy then
    if port_b_write then
      error "port B has two writes in one cycle";
    endif;
    port_b_write := true;
    port_b_address := state_address(now.port_b_context, 1);
    port_b_value := now.port_b_state;
    state_done[now.port_b_context] := true;
    written_blocks[now.port_b_context] := written_blocks[now.port_b_context] + 1;
    nxt.port_b_busy := false;
    undefine nxt.port_b_context;
    undefine nxt.port_b_state;
  endif;

  -- Port A against port B
  if dispatch_reads > 0 & port_b_write & dispatch_address = port_b_address then
    error "dispatch read meets a state write at one address";
  endif;

  -- Register reads on port A
  -- Requests wait during the sweep, and the read itself yields to dispatch.
  if now.register_pending & !now.sweep then
    if dispatch_reads > 0 then
      if !REGISTER_READ_YIELDS then
        error "port A has a register read and a dispatch read in one cycle";
      endif;
    elsif port_b_write & port_b_address = now.register_address then
      if now.register_delayed then
        error "register read delayed twice";
      endif;
      nxt.register_delayed := true;
      register_expected := port_b_value;
    else
      if now.register_delayed & now.table[now.register_address] != register_expected then
        error "delayed register read missed the new value";
      endif;
      nxt.register_pending := false;
      nxt.register_delayed := false;
      undefine nxt.register_address;
      undefine register_expected;
    endif;
  endif;
  if port_b_write then
    nxt.table[port_b_address] := port_b_value;
  endif;

  -- In-flight clearing
  for x: Context do
    if now.engine[x].in_flight then
      if (now.engine[x].state_written | state_done[x]) &
         (now.engine[x].end_left | end_done[x]) then
        clear_flight[x] := true;
        nxt.engine[x].state_written := false;
        nxt.engine[x].end_left := false;
      else
        nxt.engine[x].state_written := now.engine[x].state_written | state_done[x];
        nxt.engine[x].end_left := now.engine[x].end_left | end_done[x];
      endif;
    elsif state_done[x] | end_done[x] then
      error "block finished for a context not in flight";
    endif;
  endfor;

  -- Context flags
  for x: Context do
    if set_pending[x] & clear_pending[x] | set_flight[x] & clear_flight[x] then
      error "one flag set and cleared in one cycle";
    endif;
    if set_pending[x] then nxt.engine[x].write_pending := true; endif;
    if clear_pending[x] then nxt.engine[x].write_pending := false; endif;
    if set_flight[x] then nxt.engine[x].in_flight := true; endif;
    if clear_flight[x] then nxt.engine[x].in_flight := false; endif;
    for y: Half do
      if set_busy[x][y] & clear_busy[x][y] then
        error "one half set busy and freed in one cycle";
      endif;
      if set_busy[x][y] then nxt.engine[x].half_busy[y] := true; endif;
      if clear_busy[x][y] then nxt.engine[x].half_busy[y] := false; endif;
    endfor;
  endfor;

  -- Ready-block queue
  count := 0;
  undefine nxt.queue;
  for i: 0..QUEUE_DEPTH-1 do
    if i < now.queue_count & !popped[i] then
      nxt.queue[count] := now.queue[i];
      count := count + 1;
    endif;
  endfor;
  for p: Lane do
    if p < pushes then
      if count = QUEUE_DEPTH then
        error "completing write finds the queue full";
      endif;
      nxt.queue[count] := push[p];
      count := count + 1;
    endif;
  endfor;
  nxt.queue_count := count;
  if now.queue_reserved + granted_last < pushes then
    error "block pushed without a reserved entry";
  endif;
  nxt.queue_reserved := now.queue_reserved + granted_last - pushes;
  pushes_in_cycle := pushes;
  last_grants_in_cycle := granted_last;
  if nxt.queue_reserved + count > QUEUE_DEPTH then
    error "more queue entries reserved than free";
  endif;

  hw := nxt;
end;
endruleset;

-- Properties
invariant "one block of a context in the lanes"
  forall a: Lane do forall b: Lane do
    (a != b & hw.slot[a].phase != SLOT_IDLE & hw.slot[b].phase != SLOT_IDLE) ->
      hw.slot[a].context != hw.slot[b].context
  end end;

invariant "context table holds the last state written"
  !hw.sweep & !hw.port_b_busy ->
    forall c: Context do
      hw.table[state_address(c, 0)] = written_blocks[c] &
      hw.table[state_address(c, 1)] = written_blocks[c]
    end;

liveness "every packet completes"
  !CHECK_LIVENESS | all_done();

-- Cases that must be reached
cover "next symbol waits with both halves busy"
  exists l: Lane do
    hw.station[l].phase = STATION_RESERVE &
    hw.engine[hw.station[l].context].half_busy[0] &
    hw.engine[hw.station[l].context].half_busy[1] &
    hw.engine[hw.station[l].context].fill_column = 0
  end;

cover "last column held while the queue is full"
  hw.queue_count + hw.queue_reserved = QUEUE_DEPTH &
  exists l: Lane do
    hw.station[l].phase = STATION_RESERVE &
    hw.engine[hw.station[l].context].fill_column = COLUMNS-1
  end;

cover "payload symbol cuts a header block"
  hw.engine[1].awaiting_header & next_symbol[1] = 2;

cover "register read delayed by a state write"
  hw.register_delayed & !hw.sweep;

cover "two pushes in one cycle"
  pushes_in_cycle = 2;

cover "two last-column grants in one cycle"
  last_grants_in_cycle = 2;
