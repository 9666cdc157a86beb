-- Block ownership in the decoder pool at the level of messages between units

-- Sizes
const
  LANES: 2;
  CONTEXTS: 2;
  COLUMNS: 2;
  QUEUE_DEPTH: 2;
  GRANT_DEPTH: 3;
  MAX_SYMBOLS: 7;
  MAX_BLOCKS: 3;
  TRAFFIC: 1;
  CHECK_LIVENESS: false;
  WITH_RESET: false;

type
  Lane: 0..LANES-1;
  Context: 0..CONTEXTS-1;
  Half: 0..1;
  Column: 0..COLUMNS-1;
  SymbolIndex: 0..MAX_SYMBOLS;
  Symbol: 0..MAX_SYMBOLS-1;
  BlockIndex: 0..MAX_BLOCKS;
  Block: 0..MAX_BLOCKS-1;
  QueueCount: 0..QUEUE_DEPTH;
  GrantCount: 0..GRANT_DEPTH;

  StationPhase: enum { STATION_IDLE, STATION_WAIT, STATION_HELD };
  LanePhase: enum { LANE_IDLE, LANE_FETCH, LANE_FETCHED, LANE_DECODED };
  DoneKind: enum { DONE_FETCH, DONE_BLOCK };

  Grant: record
    context: Context;
    symbol: Symbol;
    half: Half;
    column: Column;
    discard: boolean;
    last: boolean;
  end;

  Station: record
    phase: StationPhase;
    context: Context;
    symbol: Symbol;
  end;

  Reservation: record
    valid: boolean;
    context: Context;
    symbol: Symbol;
    header: boolean;
  end;

  GrantMessage: record
    valid: boolean;
    grant: Grant;
  end;

  Word: record
    valid: boolean;
    context: Context;
    symbol: Symbol;
  end;

  WriteRequest: record
    valid: boolean;
    context: Context;
    symbol: Symbol;
    half: Half;
    column: Column;
    last: boolean;
  end;

  WriteDone: record
    valid: boolean;
    context: Context;
    half: Half;
    last: boolean;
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
    phase: LanePhase;
    context: Context;
    half: Half;
    block: Block;
    state: BlockIndex;
    next_column: 0..COLUMNS;
    data: array [Column] of Symbol;
    fetch_reported: boolean;
    block_reported: boolean;
    end_sent: boolean;
  end;

  DoneBeat: record
    valid: boolean;
    kind: DoneKind;
    context: Context;
    half: Half;
    state: BlockIndex;
  end;

  PacketBeat: record
    valid: boolean;
    context: Context;
    block: Block;
    data: array [Column] of Symbol;
  end;

  OutBeat: record
    valid: boolean;
    lane: Lane;
    context: Context;
    block: Block;
    data: array [Column] of Symbol;
  end;

var
  -- Sources
  next_symbol: array [Context] of SymbolIndex;
  symbol_open: array [Context] of boolean;

  -- Stations and ingress
  station: array [Lane] of Station;
  reservation: array [Lane] of Reservation;
  grant_message: array [Lane] of GrantMessage;
  grant_queue: array [Lane] of array [0..GRANT_DEPTH-1] of Grant;
  grant_count: array [Lane] of GrantCount;
  demapped: array [Lane] of Word;
  write_request: array [Lane] of WriteRequest;
  write_done: array [Lane] of WriteDone;
  bank: array [Context] of array [Half] of array [Column] of Symbol;

  -- Context engine and queue
  engine: array [Context] of ContextState;
  queue: array [0..QUEUE_DEPTH-1] of QueueEntry;
  queue_count: QueueCount;
  queue_reserved: QueueCount;
  table: array [Context] of BlockIndex;

  -- Lanes and output
  slot: array [Lane] of Slot;
  done_beat: array [Lane] of DoneBeat;
  packet_beat: array [Lane] of PacketBeat;
  merge_owner: Lane;
  merge_busy: boolean;
  merge_next: Lane;
  out_beat: OutBeat;

  -- Observers
  pushed: array [Context] of BlockIndex;
  dispatched: array [Context] of BlockIndex;
  written_blocks: array [Context] of BlockIndex;
  output: array [Context] of BlockIndex;
  unfetched: array [Context] of array [Half] of boolean;
  reset_done: boolean;

-- Traffic
-- Context 0 sends a header block and two payload blocks, so that its third
-- block waits for a free half. Context 1 cuts a header block with a payload
-- symbol and then a payload block with a header symbol. The short traffic
-- (0) leaves out the second cut, so that the liveness proof and the reset fit
-- in the time limit.
function symbol_count(c: Context): SymbolIndex;
begin
  if c = 0 then
    return 6;
  elsif TRAFFIC = 0 then
    return 4;
  else
    return 7;
  endif;
end;

function symbol_header(c: Context; s: Symbol): boolean;
begin
  if c = 0 then
    return s < 2;
  elsif TRAFFIC = 0 then
    return s != 1;
  else
    return s != 1 & s != 4;
  endif;
end;

function block_count(c: Context): BlockIndex;
begin
  if c = 0 then
    return 3;
  elsif TRAFFIC = 0 then
    return 1;
  else
    return 2;
  endif;
end;

function expected_symbol(c: Context; b: Block; k: Column): Symbol;
begin
  if c = 0 then
    return 2 * b + k;
  elsif TRAFFIC = 0 | b = 0 then
    return 2 + k;
  else
    return 5 + k;
  endif;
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

-- Idle slots
procedure clear_station(l: Lane);
begin
  station[l].phase := STATION_IDLE;
  undefine station[l].context;
  undefine station[l].symbol;
end;

procedure clear_lane_messages(l: Lane);
begin
  undefine reservation[l];
  reservation[l].valid := false;
  undefine grant_message[l];
  grant_message[l].valid := false;
  undefine demapped[l];
  demapped[l].valid := false;
  undefine write_request[l];
  write_request[l].valid := false;
  undefine write_done[l];
  write_done[l].valid := false;
  undefine done_beat[l];
  done_beat[l].valid := false;
  undefine packet_beat[l];
  packet_beat[l].valid := false;
end;

procedure clear_slot(l: Lane);
begin
  undefine slot[l];
  slot[l].phase := LANE_IDLE;
end;

procedure clear_grant_queue(l: Lane);
begin
  undefine grant_queue[l];
  grant_count[l] := 0;
end;

procedure reset_pool();
begin
  for l: Lane do
    clear_station(l);
    clear_lane_messages(l);
    clear_slot(l);
    clear_grant_queue(l);
  endfor;
  for c: Context do
    engine[c].fill_half := 0;
    engine[c].fill_column := 0;
    engine[c].fill_header := false;
    engine[c].awaiting_header := true;
    engine[c].write_pending := false;
    engine[c].half_busy[0] := false;
    engine[c].half_busy[1] := false;
    engine[c].in_flight := false;
    engine[c].state_written := false;
    engine[c].end_left := false;
    table[c] := 0;
    symbol_open[c] := false;
    for h: Half do
      unfetched[c][h] := false;
    endfor;
  endfor;
  undefine bank;
  undefine queue;
  queue_count := 0;
  queue_reserved := 0;
  merge_busy := false;
  undefine merge_owner;
  merge_next := 0;
  undefine out_beat;
  out_beat.valid := false;
end;

procedure restart_traffic();
begin
  for c: Context do
    next_symbol[c] := 0;
    pushed[c] := 0;
    dispatched[c] := 0;
    written_blocks[c] := 0;
    output[c] := 0;
  endfor;
end;

startstate "reset"
begin
  reset_pool();
  restart_traffic();
  reset_done := false;
end;

-- One reset in mid-traffic. The sources start their packets again after it,
-- so symbols cut by the reset are not modelled.
rule "reset"
  WITH_RESET & !reset_done & !all_done()
==>
begin
  reset_pool();
  restart_traffic();
  reset_done := true;
end;

-- Bin stations
-- A context's next symbol starts only after its previous last beat has been
-- accepted on whatever lane carried it.
ruleset l: Lane; c: Context do
  rule "first beat"
    station[l].phase = STATION_IDLE & !reservation[l].valid &
    !symbol_open[c] & next_symbol[c] < symbol_count(c)
  ==>
  begin
    station[l].phase := STATION_WAIT;
    station[l].context := c;
    station[l].symbol := next_symbol[c];
    reservation[l].valid := true;
    reservation[l].context := c;
    reservation[l].symbol := next_symbol[c];
    reservation[l].header := symbol_header(c, next_symbol[c]);
    symbol_open[c] := true;
    next_symbol[c] := next_symbol[c] + 1;
  end;
endruleset;

ruleset l: Lane do
  rule "grant into queue"
    grant_message[l].valid
  ==>
  begin
    if station[l].phase != STATION_WAIT then
      error "grant while the station holds no reservation";
    endif;
    if grant_message[l].grant.context != station[l].context |
       grant_message[l].grant.symbol != station[l].symbol then
      error "grant for another symbol";
    endif;
    if grant_count[l] = GRANT_DEPTH then
      error "grant queue overflow";
    endif;
    grant_queue[l][grant_count[l]] := grant_message[l].grant;
    grant_count[l] := grant_count[l] + 1;
    undefine grant_message[l];
    grant_message[l].valid := false;
    station[l].phase := STATION_HELD;
  end;

  -- The demapper's second register set takes the symbol at its last beat.
  rule "last beat"
    station[l].phase = STATION_HELD & !demapped[l].valid
  ==>
  begin
    demapped[l].valid := true;
    demapped[l].context := station[l].context;
    demapped[l].symbol := station[l].symbol;
    symbol_open[station[l].context] := false;
    clear_station(l);
  end;

  -- Crossbar ingress
  rule "word meets grant"
    demapped[l].valid & !write_request[l].valid
  ==>
  var g: Grant;
  begin
    if grant_count[l] = 0 then
      error "word without a grant";
    endif;
    g := grant_queue[l][0];
    if g.context != demapped[l].context | g.symbol != demapped[l].symbol then
      error "word consumed another symbol's grant";
    endif;
    for i: 0..GRANT_DEPTH-2 do
      grant_queue[l][i] := grant_queue[l][i+1];
    endfor;
    undefine grant_queue[l][GRANT_DEPTH-1];
    grant_count[l] := grant_count[l] - 1;
    if !g.discard then
      write_request[l].valid := true;
      write_request[l].context := g.context;
      write_request[l].symbol := g.symbol;
      write_request[l].half := g.half;
      write_request[l].column := g.column;
      write_request[l].last := g.last;
    endif;
    undefine demapped[l];
    demapped[l].valid := false;
  end;

  rule "bank write"
    write_request[l].valid & !write_done[l].valid
  ==>
  var c: Context; h: Half;
  begin
    c := write_request[l].context;
    h := write_request[l].half;
    if unfetched[c][h] then
      error "write into a half that holds an unfetched block";
    endif;
    bank[c][h][write_request[l].column] := write_request[l].symbol;
    write_done[l].valid := true;
    write_done[l].context := c;
    write_done[l].half := h;
    write_done[l].last := write_request[l].last;
    undefine write_request[l];
    write_request[l].valid := false;
  end;
endruleset;

-- Context engine
function takes_column(e: ContextState; header: boolean): boolean;
begin
  return !(e.awaiting_header & !header) &
         !(header & (!e.fill_header | e.fill_column = 0)) &
         !(!header & e.fill_header & e.fill_column != 0);
end;

function grantable(c: Context; header: boolean): boolean;
var e: ContextState;
begin
  e := engine[c];
  return !e.write_pending &
         (e.fill_column != 0 | !e.half_busy[e.fill_half]) &
         !(takes_column(e, header) & e.fill_column = COLUMNS-1 &
           queue_count + queue_reserved = QUEUE_DEPTH);
end;

ruleset l: Lane do
  rule "reservation"
    reservation[l].valid & !grant_message[l].valid &
    grantable(reservation[l].context, reservation[l].header)
  ==>
  var c: Context; e: ContextState; header: boolean; g: Grant;
  begin
    c := reservation[l].context;
    e := engine[c];
    header := reservation[l].header;
    g.context := c;
    g.symbol := reservation[l].symbol;
    g.half := e.fill_half;
    g.discard := false;
    g.last := false;

    -- Grant rules in order
    if e.awaiting_header & !header then
      g.discard := true;
      g.column := 0;
    elsif header & (!e.fill_header | e.fill_column = 0) then
      e.awaiting_header := false;
      e.fill_header := true;
      e.half_busy[e.fill_half] := true;
      g.column := 0;
      e.fill_column := 1;
      e.write_pending := true;
    elsif !header & e.fill_header & e.fill_column != 0 then
      g.discard := true;
      g.column := 0;
      e.fill_column := 0;
      e.half_busy[e.fill_half] := false;
      e.awaiting_header := true;
    else
      g.column := e.fill_column;
      if e.fill_column = 0 then
        e.half_busy[e.fill_half] := true;
        e.fill_header := header;
      endif;
      e.write_pending := true;
      if e.fill_column = COLUMNS-1 then
        g.last := true;
        queue_reserved := queue_reserved + 1;
        e.fill_half := 1 - e.fill_half;
        e.fill_column := 0;
      else
        e.fill_column := e.fill_column + 1;
      endif;
    endif;

    engine[c] := e;
    grant_message[l].valid := true;
    grant_message[l].grant := g;
    undefine reservation[l];
    reservation[l].valid := false;
  end;

  rule "write completion"
    write_done[l].valid
  ==>
  var c: Context;
  begin
    c := write_done[l].context;
    if !engine[c].write_pending then
      error "write completion without a pending write";
    endif;
    engine[c].write_pending := false;
    if write_done[l].last then
      if queue_count = QUEUE_DEPTH | queue_reserved = 0 then
        error "completing write finds no reserved queue entry";
      endif;
      if !engine[c].half_busy[write_done[l].half] then
        error "block pushed from a free half";
      endif;
      for k: Column do
        if isundefined(bank[c][write_done[l].half][k]) |
           bank[c][write_done[l].half][k] != expected_symbol(c, pushed[c], k) then
          error "pushed block holds the wrong symbols";
        endif;
      endfor;
      queue[queue_count].context := c;
      queue[queue_count].half := write_done[l].half;
      queue[queue_count].block := pushed[c];
      queue_count := queue_count + 1;
      queue_reserved := queue_reserved - 1;
      unfetched[c][write_done[l].half] := true;
      pushed[c] := pushed[c] + 1;
    endif;
    undefine write_done[l];
    write_done[l].valid := false;
  end;
endruleset;

-- Dispatch
function dispatch_pick(): 0..QUEUE_DEPTH;
var older: boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      older := false;
      for j: 0..QUEUE_DEPTH-1 do
        if j < i & queue[j].context = queue[i].context then
          older := true;
        endif;
      endfor;
      if !engine[queue[i].context].in_flight & !older then
        return i;
      endif;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

ruleset l: Lane do
  rule "dispatch"
    slot[l].phase = LANE_IDLE & dispatch_pick() != QUEUE_DEPTH
  ==>
  var pick: 0..QUEUE_DEPTH-1; c: Context;
  begin
    pick := dispatch_pick();
    c := queue[pick].context;
    if queue[pick].block != dispatched[c] then
      error "block dispatched out of order";
    endif;
    if table[c] != written_blocks[c] then
      error "dispatch read a stale decoder state";
    endif;
    slot[l].phase := LANE_FETCH;
    slot[l].context := c;
    slot[l].half := queue[pick].half;
    slot[l].block := queue[pick].block;
    slot[l].state := table[c];
    slot[l].next_column := 0;
    slot[l].fetch_reported := false;
    slot[l].block_reported := false;
    slot[l].end_sent := false;
    engine[c].in_flight := true;
    engine[c].state_written := false;
    engine[c].end_left := false;
    dispatched[c] := dispatched[c] + 1;
    for i: 0..QUEUE_DEPTH-2 do
      if i >= pick then
        queue[i] := queue[i+1];
      endif;
    endfor;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  end;
endruleset;

-- Lanes
function lane_finished(l: Lane): boolean;
begin
  return slot[l].phase = LANE_DECODED & slot[l].block_reported & slot[l].end_sent &
         !done_beat[l].valid & !packet_beat[l].valid;
end;

ruleset l: Lane do
  rule "fetch column"
    slot[l].phase = LANE_FETCH
  ==>
  var c: Context; h: Half; k: Column;
  begin
    c := slot[l].context;
    h := slot[l].half;
    k := slot[l].next_column;
    if !unfetched[c][h] then
      error "block fetched from a half that holds no pushed block";
    endif;
    if isundefined(bank[c][h][k]) | bank[c][h][k] != expected_symbol(c, slot[l].block, k) then
      error "fetched column holds the wrong symbol";
    endif;
    slot[l].data[k] := bank[c][h][k];
    if k = COLUMNS-1 then
      slot[l].phase := LANE_FETCHED;
      undefine slot[l].next_column;
    else
      slot[l].next_column := k + 1;
    endif;
  end;

  rule "report fetch done"
    slot[l].phase = LANE_FETCHED & !slot[l].fetch_reported & !done_beat[l].valid
  ==>
  begin
    done_beat[l].valid := true;
    done_beat[l].kind := DONE_FETCH;
    done_beat[l].context := slot[l].context;
    done_beat[l].half := slot[l].half;
    undefine done_beat[l].state;
    slot[l].fetch_reported := true;
  end;

  rule "decode"
    slot[l].phase = LANE_FETCHED & slot[l].fetch_reported
  ==>
  begin
    slot[l].phase := LANE_DECODED;
  end;

  rule "report block done"
    slot[l].phase = LANE_DECODED & !slot[l].block_reported & !done_beat[l].valid
  ==>
  begin
    done_beat[l].valid := true;
    done_beat[l].kind := DONE_BLOCK;
    done_beat[l].context := slot[l].context;
    done_beat[l].half := slot[l].half;
    done_beat[l].state := slot[l].state + 1;
    slot[l].block_reported := true;
  end;

  rule "send block end"
    slot[l].phase = LANE_DECODED & !slot[l].end_sent & !packet_beat[l].valid
  ==>
  begin
    packet_beat[l].valid := true;
    packet_beat[l].context := slot[l].context;
    packet_beat[l].block := slot[l].block;
    packet_beat[l].data := slot[l].data;
    slot[l].end_sent := true;
  end;

  -- The lane takes a new descriptor once both beats have left it.
  rule "lane free"
    lane_finished(l)
  ==>
  begin
    clear_slot(l);
  end;
endruleset;

-- Done port at the top
ruleset l: Lane do
  rule "done beat"
    done_beat[l].valid
  ==>
  var c: Context; h: Half;
  begin
    c := done_beat[l].context;
    h := done_beat[l].half;
    if !engine[c].in_flight then
      error "done beat for a context not in flight";
    endif;
    if done_beat[l].kind = DONE_FETCH then
      if !engine[c].half_busy[h] | !unfetched[c][h] then
        error "fetch done for a half that holds no block";
      endif;
      engine[c].half_busy[h] := false;
      unfetched[c][h] := false;
    else
      if engine[c].state_written then
        error "second block done for one dispatch";
      endif;
      table[c] := done_beat[l].state;
      written_blocks[c] := written_blocks[c] + 1;
      engine[c].state_written := true;
      if engine[c].end_left then
        engine[c].in_flight := false;
      endif;
    endif;
    undefine done_beat[l];
    done_beat[l].valid := false;
  end;
endruleset;

-- Output merge
ruleset l: Lane do
  rule "merge grant"
    !merge_busy & packet_beat[l].valid &
    (l = merge_next | !packet_beat[merge_next].valid)
  ==>
  begin
    merge_busy := true;
    merge_owner := l;
    merge_next := (l + 1) % LANES;
  end;
endruleset;

rule "merge forward"
  merge_busy & !out_beat.valid & packet_beat[merge_owner].valid
==>
begin
  out_beat.valid := true;
  out_beat.lane := merge_owner;
  out_beat.context := packet_beat[merge_owner].context;
  out_beat.block := packet_beat[merge_owner].block;
  out_beat.data := packet_beat[merge_owner].data;
  undefine packet_beat[merge_owner];
  packet_beat[merge_owner].valid := false;
  merge_busy := false;
  undefine merge_owner;
end;

-- The sink takes a beat whenever it likes, which covers back-pressure.
rule "output accepted"
  out_beat.valid
==>
var c: Context;
begin
  c := out_beat.context;
  if out_beat.block != output[c] then
    error "blocks of one context left out of order";
  endif;
  for k: Column do
    if out_beat.data[k] != expected_symbol(c, out_beat.block, k) then
      error "output block carries the wrong symbols";
    endif;
  endfor;
  if !engine[c].in_flight | engine[c].end_left then
    error "block end for a context not in flight";
  endif;
  output[c] := output[c] + 1;
  engine[c].end_left := true;
  if engine[c].state_written then
    engine[c].in_flight := false;
  endif;
  undefine out_beat;
  out_beat.valid := false;
end;

rule "traffic complete"
  all_done()
==>
begin
end;

-- Properties
invariant "one block of a context in the lanes"
  forall a: Lane do forall b: Lane do
    (a != b & slot[a].phase != LANE_IDLE & slot[b].phase != LANE_IDLE &
     !lane_finished(a) & !lane_finished(b)) ->
      slot[a].context != slot[b].context
  end end;

invariant "queue and reservations within depth"
  queue_count + queue_reserved <= QUEUE_DEPTH;

invariant "context table holds the last state written"
  forall c: Context do table[c] = written_blocks[c] end;

liveness "every packet completes"
  !CHECK_LIVENESS | all_done();

-- Cases that must be reached
cover "next symbol waits with both halves busy"
  exists l: Lane do
    reservation[l].valid &
    engine[reservation[l].context].half_busy[0] &
    engine[reservation[l].context].half_busy[1] &
    engine[reservation[l].context].fill_column = 0
  end;

cover "queue full while a completing write waits"
  queue_count + queue_reserved = QUEUE_DEPTH &
  exists a: Lane do exists b: Lane do
    write_request[a].valid & write_request[a].last &
    reservation[b].valid &
    engine[reservation[b].context].fill_column = COLUMNS-1
  end end;

cover "blocks of one context complete on two lanes"
  exists a: Lane do exists b: Lane do
    a != b & write_request[a].valid & write_request[a].last &
    reservation[b].valid & reservation[b].context = write_request[a].context
  end end;

cover "both lanes write a last column"
  forall l: Lane do write_request[l].valid & write_request[l].last end;

cover "payload symbol cuts a header block"
  exists l: Lane do
    grant_message[l].valid & grant_message[l].grant.discard &
    engine[grant_message[l].grant.context].awaiting_header &
    next_symbol[grant_message[l].grant.context] > 1
  end;

-- The short traffic has no such symbol, so this holds trivially there.
cover "header symbol restarts a payload block"
  TRAFFIC = 0 | exists l: Lane do
    reservation[l].valid & reservation[l].header &
    !engine[reservation[l].context].fill_header &
    engine[reservation[l].context].fill_column != 0
  end;

cover "queue and output stalled together"
  queue_count = QUEUE_DEPTH & out_beat.valid;
