const
  CHANNELS: 2;
  ENTRIES: 2;
  TILES: 2;
  MAX_VERSION: 2;
  HOST_QUEUE: 2;
  WRITE_FIFO: 2;
  OUTSTANDING: 2;
  CORE_RESETS: 2;
  HOST_ACCESSES: 4;
  HOST_COMMANDS: 4;
  HOLDING_HOSTS: 0;

type
  channel_t: scalarset(CHANNELS);
  entry_t: 0..ENTRIES-1;
  tile_t: 0..TILES-1;
  version_t: 0..MAX_VERSION;

  -- bit t set when tile t is in the range
  range_t: 1..3;

  entry_state_t: enum { FREE, PENDING, DRAINING, CONVERTING, VERTICAL, RESTORING };
  op_t: enum { READ, WRITE, ENTER, FLUSH_DONE, EXIT };
  status_t: enum { OK, LOCKED, INVALID, OVERLAP, FULL };
  step_t: enum { TODO, READ_DONE, WRITE_SENT, WRITE_DONE };

  line_t: record
    version: version_t;
    vertical: boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    range: range_t;
  end;

  -- partition host queue: accepted host requests not yet served
  host_request_t: record
    write: boolean;
    tile: tile_t;
    version: version_t;
    drain: array [entry_t] of boolean;
  end;

  write_line_t: record
    walker: boolean;
    tile: tile_t;
    data: line_t;
  end;

  -- response order of one host channel, filled in request order
  response_t: record
    op: op_t;
    status: status_t;
    tile: tile_t;
    version: version_t;
    filled: boolean;
    data: line_t;
  end;

var
  table: array [entry_t] of entry_rec_t;
  dram: array [channel_t] of array [tile_t] of line_t;

  host_queue: array [channel_t] of array [0..HOST_QUEUE-1] of host_request_t;
  host_count: array [channel_t] of 0..HOST_QUEUE;
  write_fifo: array [channel_t] of array [0..WRITE_FIFO-1] of write_line_t;
  write_count: array [channel_t] of 0..WRITE_FIFO;
  responses: array [channel_t] of array [0..OUTSTANDING-1] of response_t;
  response_count: array [channel_t] of 0..OUTSTANDING;

  walker_queue: array [0..ENTRIES-1] of entry_t;
  walker_count: 0..ENTRIES;
  step: array [tile_t] of array [channel_t] of step_t;
  slot: array [tile_t] of array [channel_t] of line_t;

  -- the host has stopped taking responses for the rest of the run
  holding: array [channel_t] of boolean;

  -- last write answered OK to each line
  acked: array [channel_t] of array [tile_t] of version_t;
  resets_left: 0..CORE_RESETS;
  accesses_left: 0..HOST_ACCESSES;
  commands_left: 0..HOST_COMMANDS;

-- ranges

function covers(r: range_t; t: tile_t): boolean;
begin
  return (t = 0 & r != 2) | (t = 1 & r != 1);
end;

function overlaps(a: range_t; b: range_t): boolean;
begin
  return exists t: tile_t do covers(a, t) & covers(b, t) endexists;
end;

function locked(s: entry_state_t): boolean;
begin
  return s = DRAINING | s = CONVERTING | s = VERTICAL | s = RESTORING;
end;

function tile_locked(t: tile_t): boolean;
begin
  return exists e: entry_t do
    table[e].state != FREE & covers(table[e].range, t) & locked(table[e].state)
  endexists;
end;

function tile_state(t: tile_t): entry_state_t;
begin
  for e: entry_t do
    if table[e].state != FREE then
      if covers(table[e].range, t) then
        return table[e].state;
      end;
    end;
  end;
  return FREE;
end;

-- walker

function walker_busy(): boolean;
begin
  return walker_count > 0;
end;

function walker_range(): range_t;
begin
  return table[walker_queue[0]].range;
end;

function walker_entering(): boolean;
begin
  return table[walker_queue[0]].state = CONVERTING;
end;

function writing(s: step_t): boolean;
begin
  return s = WRITE_SENT | s = WRITE_DONE;
end;

function tile_read(t: tile_t): boolean;
begin
  return forall c: channel_t do step[t][c] = READ_DONE | writing(step[t][c]) endforall;
end;

function tile_written(t: tile_t): boolean;
begin
  return forall c: channel_t do step[t][c] = WRITE_DONE endforall;
end;

-- a tile's reads start once the tile before it in the range has been read
function may_read(t: tile_t): boolean;
begin
  if t = 1 & covers(walker_range(), 0) then
    return tile_read(0);
  end;
  return true;
end;

function walker_has_read(c: channel_t; t: tile_t): boolean;
begin
  if !walker_busy() then
    return false;
  end;
  if !covers(walker_range(), t) then
    return false;
  end;
  return step[t][c] != TODO;
end;

-- write fifo

function write_held(c: channel_t; t: tile_t): boolean;
begin
  return exists i: 0..WRITE_FIFO-1 do i < write_count[c] & write_fifo[c][i].tile = t endexists;
end;

function newest(c: channel_t; t: tile_t): version_t;
var v: version_t;
begin
  v := dram[c][t].version;
  for i: 0..WRITE_FIFO-1 do
    if i < write_count[c] then
      if !write_fifo[c][i].walker & write_fifo[c][i].tile = t & write_fifo[c][i].data.version > v then
        v := write_fifo[c][i].data.version;
      end;
    end;
  end;
  return v;
end;

-- last write to a line that passed its check
function issued(c: channel_t; t: tile_t): version_t;
var v: version_t;
begin
  v := newest(c, t);
  for i: 0..HOST_QUEUE-1 do
    if i < host_count[c] then
      if host_queue[c][i].write & host_queue[c][i].tile = t then
        v := host_queue[c][i].version;
      end;
    end;
  end;
  return v;
end;

procedure push_write(c: channel_t; walker: boolean; t: tile_t; data: line_t);
begin
  write_fifo[c][write_count[c]].walker := walker;
  write_fifo[c][write_count[c]].tile := t;
  write_fifo[c][write_count[c]].data := data;
  write_count[c] := write_count[c] + 1;
end;

procedure pop_write(c: channel_t);
begin
  for i: 0..WRITE_FIFO-2 do
    write_fifo[c][i] := write_fifo[c][i+1];
  end;
  undefine write_fifo[c][WRITE_FIFO-1];
  write_count[c] := write_count[c] - 1;
end;

-- host queue and responses

procedure pop_response(c: channel_t);
begin
  for i: 0..OUTSTANDING-2 do
    responses[c][i] := responses[c][i+1];
  end;
  undefine responses[c][OUTSTANDING-1];
  response_count[c] := response_count[c] - 1;
end;

-- a response leaves once it is at the head, unless its host holds its responses
procedure deliver(c: channel_t);
begin
  while !holding[c] & response_count[c] > 0 & responses[c][0].filled do
    alias r: responses[c][0] do
      if r.op = READ & r.status = OK then
        if r.data.vertical then
          error "host read answered OK with plane data";
        end;
        if r.data.version != r.version then
          error "host read misses the last write before it";
        end;
      end;
      if r.op = WRITE & r.status = OK then
        if r.version > acked[c][r.tile] then
          acked[c][r.tile] := r.version;
        end;
      end;
    end;
    pop_response(c);
  end;
end;

procedure push_response(c: channel_t; op: op_t; status: status_t; t: tile_t; v: version_t; filled: boolean);
var r: response_t;
begin
  undefine r;
  r.op := op;
  r.status := status;
  r.filled := filled;
  if op = READ | op = WRITE then
    r.tile := t;
    r.version := v;
  end;
  responses[c][response_count[c]] := r;
  response_count[c] := response_count[c] + 1;
  deliver(c);
end;

-- a partition answers in acceptance order, so its answer must fill the oldest open slot
procedure partition_answer(c: channel_t; write: boolean; t: tile_t; v: version_t; data: line_t);
var found: boolean;
begin
  found := false;
  for i: 0..OUTSTANDING-1 do
    if !found & i < response_count[c] then
      if (responses[c][i].op = READ | responses[c][i].op = WRITE) & responses[c][i].status = OK & !responses[c][i].filled then
        found := true;
        if (responses[c][i].op = WRITE) != write | responses[c][i].tile != t | responses[c][i].version != v then
          error "partition answer out of acceptance order";
        end;
        responses[c][i].filled := true;
        if !write then
          responses[c][i].data := data;
        end;
      end;
    end;
  end;
  if !found then
    error "partition answer with no request waiting";
  end;
  deliver(c);
end;

procedure pop_host(c: channel_t);
begin
  for i: 0..HOST_QUEUE-2 do
    host_queue[c][i] := host_queue[c][i+1];
  end;
  undefine host_queue[c][HOST_QUEUE-1];
  host_count[c] := host_count[c] - 1;
end;

-- dram

procedure dram_write(c: channel_t; line: write_line_t);
begin
  if line.data.version < dram[c][line.tile].version then
    error "older write overwrites a newer one";
  end;
  if !line.walker then
    if dram[c][line.tile].vertical then
      error "host write lands on a converted line";
    end;
    switch tile_state(line.tile)
    case VERTICAL, RESTORING:
      error "host write reaches dram of a locked range";
    case CONVERTING:
      if walker_has_read(c, line.tile) then
        error "host write reaches dram after the walker read the line";
      end;
    end;
  else
    if !walker_busy() then
      error "walker write with no range converting";
    elsif !covers(walker_range(), line.tile) then
      error "walker write outside its range";
    end;
  end;
  dram[c][line.tile] := line.data;
end;

procedure walker_done();
var e: entry_t;
begin
  e := walker_queue[0];
  if table[e].state = CONVERTING then
    for t: tile_t do
      if covers(table[e].range, t) then
        for c: channel_t do
          if !dram[c][t].vertical then
            error "converted line left in line layout";
          end;
          if dram[c][t].version < acked[c][t] then
            error "converted line misses an answered write";
          end;
        end;
      end;
    end;
    table[e].state := VERTICAL;
  else
    for t: tile_t do
      if covers(table[e].range, t) then
        for c: channel_t do
          if dram[c][t].vertical then
            error "restored line left in plane layout";
          end;
        end;
      end;
    end;
    table[e].state := FREE;
    undefine table[e].range;
  end;

  for i: 0..ENTRIES-2 do
    if i + 1 < walker_count then
      walker_queue[i] := walker_queue[i+1];
    else
      undefine walker_queue[i];
    end;
  end;
  undefine walker_queue[ENTRIES-1];
  walker_count := walker_count - 1;
  undefine step;
  undefine slot;
  if walker_count > 0 then
    for t: tile_t do
      if covers(walker_range(), t) then
        for c: channel_t do
          step[t][c] := TODO;
        end;
      end;
    end;
  end;
end;

procedure walker_enqueue(e: entry_t);
begin
  walker_queue[walker_count] := e;
  walker_count := walker_count + 1;
  if walker_count = 1 then
    for t: tile_t do
      if covers(table[e].range, t) then
        for c: channel_t do
          step[t][c] := TODO;
        end;
      end;
    end;
  end;
end;

startstate
begin
  undefine table;
  for e: entry_t do
    table[e].state := FREE;
  end;
  for c: channel_t do
    for t: tile_t do
      dram[c][t].version := 0;
      dram[c][t].vertical := false;
      acked[c][t] := 0;
    end;
    host_count[c] := 0;
    write_count[c] := 0;
    response_count[c] := 0;
    holding[c] := false;
  end;
  undefine host_queue;
  undefine write_fifo;
  undefine responses;
  undefine walker_queue;
  walker_count := 0;
  undefine step;
  undefine slot;
  resets_left := CORE_RESETS;
  accesses_left := HOST_ACCESSES;
  commands_left := HOST_COMMANDS;
end;

-- host requests, checked as they arrive

ruleset c: channel_t; t: tile_t; write: boolean do
  rule "host access"
    response_count[c] < OUTSTANDING & accesses_left > 0
    & (!write | issued(c, t) < MAX_VERSION)
    & (tile_locked(t) | host_count[c] < HOST_QUEUE)
  ==>
  var v: version_t;
  var op: op_t;
  begin
    accesses_left := accesses_left - 1;
    if write then
      op := WRITE;
    else
      op := READ;
    end;
    if tile_locked(t) then
      push_response(c, op, LOCKED, t, 0, true);
    else
      v := issued(c, t);
      if write then
        v := v + 1;
      end;
      host_queue[c][host_count[c]].write := write;
      host_queue[c][host_count[c]].tile := t;
      host_queue[c][host_count[c]].version := v;
      for e: entry_t do
        host_queue[c][host_count[c]].drain[e] := false;
      end;
      host_count[c] := host_count[c] + 1;
      push_response(c, op, OK, t, v, false);
    end;
  end;
end;

ruleset c: channel_t; r: range_t do
  rule "host enter"
    response_count[c] < OUTSTANDING & commands_left > 0
  ==>
  var free: boolean;
  begin
    commands_left := commands_left - 1;
    if exists e: entry_t do table[e].state != FREE & overlaps(table[e].range, r) endexists then
      push_response(c, ENTER, OVERLAP, 0, 0, true);
    elsif forall e: entry_t do table[e].state != FREE endforall then
      push_response(c, ENTER, FULL, 0, 0, true);
    else
      free := false;
      for e: entry_t do
        if !free & table[e].state = FREE then
          free := true;
          table[e].state := PENDING;
          table[e].range := r;
        end;
      end;
      push_response(c, ENTER, OK, 0, 0, true);
    end;
  end;
end;

ruleset c: channel_t; e: entry_t do
  rule "host flush done"
    response_count[c] < OUTSTANDING & commands_left > 0 & table[e].state != FREE
  ==>
  begin
    commands_left := commands_left - 1;
    if table[e].state = PENDING then
      table[e].state := DRAINING;
      for d: channel_t do
        for i: 0..HOST_QUEUE-1 do
          if i < host_count[d] then
            if covers(table[e].range, host_queue[d][i].tile) then
              host_queue[d][i].drain[e] := true;
            end;
          end;
        end;
      end;
      push_response(c, FLUSH_DONE, OK, 0, 0, true);
    else
      push_response(c, FLUSH_DONE, INVALID, 0, 0, true);
    end;
  end;

  rule "host exit"
    response_count[c] < OUTSTANDING & commands_left > 0 & table[e].state != FREE
  ==>
  begin
    commands_left := commands_left - 1;
    if table[e].state = VERTICAL then
      table[e].state := RESTORING;
      walker_enqueue(e);
      push_response(c, EXIT, OK, 0, 0, true);
    else
      push_response(c, EXIT, INVALID, 0, 0, true);
    end;
  end;
end;

-- table

ruleset e: entry_t do
  rule "drain ends"
    table[e].state = DRAINING
    & forall c: channel_t do
        forall i: 0..HOST_QUEUE-1 do i >= host_count[c] | !host_queue[c][i].drain[e] endforall
      endforall
  ==>
  begin
    table[e].state := CONVERTING;
    walker_enqueue(e);
  end;
end;

-- partition: host queue, walker port, write launch

ruleset c: channel_t do
  -- the read return buffer has no line left for a host that holds its responses
  rule "partition serves host read"
    host_count[c] > 0 & !host_queue[c][0].write & !write_held(c, host_queue[c][0].tile) & !holding[c]
  ==>
  var t: tile_t;
  begin
    t := host_queue[c][0].tile;
    if locked(tile_state(t)) & tile_state(t) != DRAINING then
      error "host read reaches dram of a locked range";
    end;
    partition_answer(c, false, t, host_queue[c][0].version, dram[c][t]);
    pop_host(c);
  end;

  rule "partition serves host write"
    host_count[c] > 0 & host_queue[c][0].write & write_count[c] < WRITE_FIFO
  ==>
  var data: line_t;
  var t: tile_t;
  begin
    t := host_queue[c][0].tile;
    data.version := host_queue[c][0].version;
    data.vertical := false;
    push_write(c, false, t, data);
    partition_answer(c, true, t, data.version, data);
    pop_host(c);
  end;

  rule "write launch"
    write_count[c] > 0
  ==>
  var line: write_line_t;
  begin
    line := write_fifo[c][0];
    dram_write(c, line);
    if line.walker then
      if step[line.tile][c] != WRITE_SENT then
        error "walker write issued that the walker did not expect";
      end;
      step[line.tile][c] := WRITE_DONE;
    end;
    pop_write(c);
  end;
end;

ruleset c: channel_t; t: tile_t do
  rule "partition issues walker read"
    walker_busy() & covers(walker_range(), t) & step[t][c] = TODO & may_read(t) & !write_held(c, t)
  ==>
  begin
    if walker_entering() = dram[c][t].vertical then
      error "walker reads a line in the wrong layout";
    end;
    if exists i: 0..HOST_QUEUE-1 do
         i < host_count[c] & host_queue[c][i].write & host_queue[c][i].tile = t
       endexists then
      error "walker reads a line with a host write still queued";
    end;
    slot[t][c] := dram[c][t];
    step[t][c] := READ_DONE;
  end;

  rule "partition takes walker write"
    walker_busy() & covers(walker_range(), t) & tile_read(t) & step[t][c] = READ_DONE & write_count[c] < WRITE_FIFO
  ==>
  var data: line_t;
  begin
    data.version := slot[t][c].version;
    data.vertical := !slot[t][c].vertical;
    push_write(c, true, t, data);
    step[t][c] := WRITE_SENT;
  end;
end;

rule "walker finishes range"
  walker_busy()
  & forall t: tile_t do !covers(walker_range(), t) | tile_written(t) endforall
==>
begin
  walker_done();
end;

-- one host stops taking responses, at any point
ruleset c: channel_t do
  rule "host holds its responses"
    HOLDING_HOSTS > 0 & forall d: channel_t do !holding[d] endforall
  ==>
  begin
    holding[c] := true;
  end;
end;

-- core reset, at any point

rule "core reset"
  resets_left > 0
==>
begin
  -- write launch empties the write fifo before the clear, since its host lines were answered already
  for c: channel_t do
    while write_count[c] > 0 do
      dram_write(c, write_fifo[c][0]);
      pop_write(c);
    end;
  end;

  undefine host_queue;
  undefine write_fifo;
  undefine responses;
  for c: channel_t do
    host_count[c] := 0;
    write_count[c] := 0;
    response_count[c] := 0;
  end;

  for e: entry_t do
    if table[e].state = DRAINING then
      table[e].state := PENDING;
    end;
  end;

  -- rewrite from its slot a tile whose write-back started, and read a partly read tile again
  if walker_busy() then
    for t: tile_t do
      if covers(walker_range(), t) & !tile_written(t) then
        if exists c: channel_t do writing(step[t][c]) endexists then
          for c: channel_t do
            step[t][c] := READ_DONE;
          end;
        elsif !tile_read(t) then
          for c: channel_t do
            step[t][c] := TODO;
            undefine slot[t][c];
          end;
        end;
      end;
    end;
  end;

  resets_left := resets_left - 1;
end;

-- a drain may wait for an access to its range that a holding host keeps queued. The range is
-- tested again here, so that a quiet state does not rest on the marks of FLUSH_DONE.
function held_drain(e: entry_t): boolean;
begin
  return exists c: channel_t do
    holding[c] & exists i: 0..HOST_QUEUE-1 do
      i < host_count[c] & host_queue[c][i].drain[e] & covers(table[e].range, host_queue[c][i].tile)
    endexists
  endexists;
end;

-- every run ends, because the host budgets and the reset count are finite, so deadlock
-- freedom is checked as stuck states: the only state allowed to end a run is a quiet one
function quiet(): boolean;
begin
  return walker_count = 0
    & (forall e: entry_t do
         !locked(table[e].state) | table[e].state = VERTICAL | (table[e].state = DRAINING & held_drain(e))
       endforall)
    & (forall c: channel_t do
         write_count[c] = 0 & (holding[c] | (response_count[c] = 0 & host_count[c] = 0))
       endforall);
end;

rule "quiet"
  resets_left = 0 & quiet()
==>
begin
end;

-- from here no reset comes, so every state is checked to finish without one
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

invariant "answered write kept"
  forall c: channel_t do
    forall t: tile_t do newest(c, t) >= acked[c][t] endforall
  endforall;

invariant "walker only on converting or restoring ranges"
  forall i: 0..ENTRIES-1 do
    i >= walker_count | table[walker_queue[i]].state = CONVERTING | table[walker_queue[i]].state = RESTORING
  endforall;

