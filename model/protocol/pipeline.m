const
  CHANNELS: 2;
  ENTRIES: 2;
  TILES: 2;
  HOST_QUEUE: 2;
  WRITE_FIFO: 1;
  HOST_ACCESSES: 2;
  HOST_COMMANDS: 3;

type
  channel_t: 0..CHANNELS-1;
  entry_t: 0..ENTRIES-1;
  tile_t: 0..TILES-1;
  range_t: 1..3;
  count_t: 0..HOST_QUEUE+1;

  entry_state_t: enum { FREE, PENDING, DRAINING, CONVERTING, VERTICAL, RESTORING };
  op_t: enum { NONE, READ, WRITE, ENTER, FLUSH_DONE, EXIT };
  step_t: enum { TODO, READ_DONE };

  -- host input of one channel in one cycle: 0 idle, 1-2 read, 3-4 write, 5-7 enter, 8-9 flush done
  input_t: 0..9;
  -- a partition either stalls or issues, the walker first

  request_t: record
    op: op_t;
    tile: tile_t;
    range: range_t;
    entry: entry_t;
  end;

  stage_t: record
    request: request_t;
    match: array [entry_t] of boolean;
    waited: boolean;
  end;

  host_line_t: record
    write: boolean;
    tile: tile_t;
    before: array [entry_t] of boolean;
  end;

  fifo_line_t: record
    tile: tile_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    range: range_t;
    drain: array [channel_t] of count_t;
  end;

var
  stage1: array [channel_t] of request_t;
  stage2: array [channel_t] of stage_t;
  table: array [entry_t] of entry_rec_t;
  served_pulse: array [channel_t] of boolean;

  host_queue: array [channel_t] of array [0..HOST_QUEUE-1] of host_line_t;
  host_count: array [channel_t] of 0..HOST_QUEUE;
  write_fifo: array [channel_t] of array [0..WRITE_FIFO-1] of fifo_line_t;
  write_count: array [channel_t] of 0..WRITE_FIFO;

  walker_queue: array [0..ENTRIES-1] of entry_t;
  walker_count: 0..ENTRIES;
  step: array [tile_t] of array [channel_t] of step_t;

  -- FLUSH_DONE taken in the previous cycle, so the drain counters are cut back in this one
  trim: array [entry_t] of boolean;

  -- reference: FLUSH_DONE of the entry was taken in an earlier cycle
  flushed: array [entry_t] of boolean;
  -- reference: the drain had no access of its range left to wait for in the previous cycle
  drain_idle: array [entry_t] of boolean;
  -- reference: both drains ended in one cycle and neither range has left the walker queue
  queued_together: boolean;
  accesses_left: 0..HOST_ACCESSES;
  commands_left: 0..HOST_COMMANDS;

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

function access(op: op_t): boolean;
begin
  return op = READ | op = WRITE;
end;

-- an access that passed by the FLUSH_DONE of entry e and that the walker would meet
function drained_by(e: entry_t; line: host_line_t): boolean;
begin
  return line.before[e] & covers(table[e].range, line.tile);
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

function decode(c: channel_t; i: input_t): request_t;
var r: request_t;
begin
  undefine r;
  if i = 0 then
    r.op := NONE;
  elsif i <= 2 then
    r.op := READ;
    r.tile := i - 1;
  elsif i <= 4 then
    r.op := WRITE;
    r.tile := i - 3;
  elsif i <= 7 then
    r.op := ENTER;
    r.range := i - 4;
  else
    r.op := FLUSH_DONE;
    r.entry := i - 8;
  end;
  return r;
end;

function accesses_in(i: input_t): 0..1;
begin
  if i >= 1 & i <= 4 then
    return 1;
  end;
  return 0;
end;

function commands_in(i: input_t): 0..1;
begin
  if i > 4 then
    return 1;
  end;
  return 0;
end;

-- walker

function walker_range(): range_t;
begin
  return table[walker_queue[0]].range;
end;

function in_walk(t: tile_t): boolean;
begin
  return walker_count > 0 & covers(walker_range(), t);
end;

function tile_read(t: tile_t): boolean;
begin
  return forall c: channel_t do step[t][c] != TODO endforall;
end;

function may_read(t: tile_t): boolean;
begin
  if t = 1 & covers(walker_range(), 0) then
    return tile_read(0);
  end;
  return true;
end;

function held(c: channel_t; t: tile_t): boolean;
begin
  return exists i: 0..WRITE_FIFO-1 do i < write_count[c] & write_fifo[c][i].tile = t endexists;
end;

function walker_has_read(c: channel_t; t: tile_t): boolean;
begin
  return in_walk(t) & step[t][c] != TODO;
end;

-- prune inputs and actions that change nothing, to save rule firings

function may_offer(c: channel_t): boolean;
begin
  if isundefined(stage1[c].op) | isundefined(stage2[c].request.op) then
    return true;
  end;
  return access(stage2[c].request.op) | c = 0 | !exists d: channel_t do
    d != c & !isundefined(stage2[d].request.op) & !access(stage2[d].request.op)
  endexists;
end;

function useful(c: channel_t; go: boolean; launch: boolean): boolean;
begin
  return (!go | host_count[c] > 0 | walker_count > 0) & (!launch | write_count[c] > 0);
end;

-- one core cycle: every register below takes its next value from the values at the start of the cycle

ruleset in0: input_t; in1: input_t; go0: boolean; go1: boolean; launch0: boolean; launch1: boolean do
  rule "cycle"
    accesses_in(in0) + accesses_in(in1) <= accesses_left
    & commands_in(in0) + commands_in(in1) <= commands_left
    & (in0 = 0 | may_offer(0)) & (in1 = 0 | may_offer(1))
    & useful(0, go0, launch0) & useful(1, go1, launch1)
  ==>
  var input: array [channel_t] of input_t;
  var go: array [channel_t] of boolean;
  var walker_issued: boolean;
  var launch: array [channel_t] of boolean;
  var passing: array [channel_t] of boolean;
  var leaves: array [channel_t] of boolean;
  var taker: 0..CHANNELS;
  var state: array [entry_t] of entry_state_t;
  var ready: array [entry_t] of boolean;
  var next_table: array [entry_t] of entry_rec_t;
  var next_stage2: array [channel_t] of stage_t;
  var next_host: array [channel_t] of array [0..HOST_QUEUE-1] of host_line_t;
  var next_host_count: array [channel_t] of 0..HOST_QUEUE;
  var pulse: array [channel_t] of boolean;
  var walker_finishes: boolean;
  var ends: array [entry_t] of boolean;
  var next_trim: array [entry_t] of boolean;
  var start_step: array [tile_t] of array [channel_t] of step_t;
  var line: host_line_t;
  var found: boolean;
  var waiting: boolean;
  var t: tile_t;
  var e: entry_t;
  begin
    input[0] := in0;
    input[1] := in1;
    go[0] := go0;
    go[1] := go1;
    launch[0] := launch0;
    launch[1] := launch1;
    for i: entry_t do
      state[i] := table[i].state;
    end;
    next_table := table;
    next_stage2 := stage2;
    next_host := host_queue;
    next_host_count := host_count;
    start_step := step;

    -- stage 2 of accesses: read the states of the matched entries, the check ends here
    for c: channel_t do
      passing[c] := false;
      leaves[c] := false;
      if !isundefined(stage2[c].request.op) then
        if access(stage2[c].request.op) then
          leaves[c] := true;
          if !exists i: entry_t do stage2[c].match[i] & locked(state[i]) endexists then
            passing[c] := true;
            t := stage2[c].request.tile;
            if exists i: entry_t do flushed[i] & state[i] != FREE & covers(table[i].range, t) endexists then
              error "access checked after FLUSH_DONE was allowed";
            end;
          end;
        end;
      end;
    end;

    -- command arbiter: one a cycle, a waiting command first, then channel order
    taker := CHANNELS;
    for c: channel_t do
      if !isundefined(stage2[c].request.op) then
        if !access(stage2[c].request.op) & stage2[c].waited & taker = CHANNELS then
          taker := c;
        end;
      end;
    end;
    for c: channel_t do
      if !isundefined(stage2[c].request.op) then
        if !access(stage2[c].request.op) & taker = CHANNELS then
          taker := c;
        end;
      end;
    end;

    for i: entry_t do
      ready[i] := false;
      next_trim[i] := false;
    end;

    if taker < CHANNELS then
      leaves[taker] := true;
      alias r: stage2[taker].request do
        switch r.op
        case ENTER:
          if !exists i: entry_t do state[i] != FREE & overlaps(table[i].range, r.range) endexists then
            found := false;
            for i: entry_t do
              if !found & state[i] = FREE then
                found := true;
                next_table[i].state := PENDING;
                next_table[i].range := r.range;
                for d: channel_t do
                  next_table[i].drain[d] := 0;
                end;
              end;
            end;
          end;
        case FLUSH_DONE:
          if state[r.entry] = PENDING then
            next_table[r.entry].state := DRAINING;
            next_trim[r.entry] := true;
            -- every access still unserved counts, and so does one ending its check in this cycle
            for d: channel_t do
              next_table[r.entry].drain[d] := host_count[d];
              if passing[d] then
                next_table[r.entry].drain[d] := next_table[r.entry].drain[d] + 1;
              end;
              for i: 0..HOST_QUEUE-1 do
                if i < host_count[d] then
                  next_host[d][i].before[r.entry] := true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- drains end on the served pulses of the partitions
    for i: entry_t do
      ends[i] := state[i] = DRAINING;
      if ends[i] then
        ends[i] := forall d: channel_t do table[i].drain[d] = 0 endforall;
      end;
    end;
    for i: entry_t do
      if state[i] = DRAINING then
        waiting := exists j: 0..HOST_QUEUE-1 do
          exists d: channel_t do j < host_count[d] & drained_by(i, host_queue[d][j]) endexists
        endexists;
        if ends[i] then
          if waiting then
            error "DRAINING ends before an access checked by FLUSH_DONE was served";
          end;
          next_table[i].state := CONVERTING;
          drain_idle[i] := false;
          ready[i] := true;
        else
          if !waiting & drain_idle[i] then
            error "DRAINING waits for an access outside its range";
          end;
          drain_idle[i] := !waiting;

          -- the access of a served pulse in flight is counted by the end of this cycle, so only the
          -- host queue is searched
          if trim[i] then
            for d: channel_t do
              next_table[i].drain[d] := 0;
              for j: 0..HOST_QUEUE-1 do
                if j < host_count[d] then
                  if covers(table[i].range, host_queue[d][j].tile) then
                    next_table[i].drain[d] := j + 1;
                  end;
                end;
              end;
            end;
          else
            for d: channel_t do
              if served_pulse[d] & table[i].drain[d] > 0 then
                next_table[i].drain[d] := table[i].drain[d] - 1;
              end;
            end;
          end;
        end;
      end;
    end;

    -- partitions: walker port first, then the host queue in order
    for c: channel_t do
      pulse[c] := false;
      walker_issued := false;
      if go[c] then
        found := false;
        for u: tile_t do
          if !found & in_walk(u) then
            if step[u][c] = TODO & may_read(u) then
              found := true;
              if !held(c, u) then
                if exists i: 0..HOST_QUEUE-1 do
                     i < host_count[c] & host_queue[c][i].write & host_queue[c][i].tile = u
                   endexists then
                  error "walker reads a line with a host write still queued";
                end;
                if !(state[walker_queue[0]] = CONVERTING | state[walker_queue[0]] = RESTORING) then
                  error "walker reads a range it does not own";
                end;
                step[u][c] := READ_DONE;
                walker_issued := true;
              end;
            end;
          end;
        end;
      end;

      if go[c] & !walker_issued & host_count[c] > 0 then
        line := host_queue[c][0];
        if !line.write & !held(c, line.tile) then
          if locked(tile_state(line.tile)) & tile_state(line.tile) != DRAINING then
            error "host read reaches dram of a locked range";
          end;
          pulse[c] := true;
        elsif line.write & write_count[c] < WRITE_FIFO then
          write_fifo[c][write_count[c]].tile := line.tile;
          pulse[c] := true;
        end;
        if pulse[c] then
          for i: 0..HOST_QUEUE-2 do
            next_host[c][i] := next_host[c][i+1];
          end;
          undefine next_host[c][HOST_QUEUE-1];
          next_host_count[c] := host_count[c] - 1;
        end;
      end;
    end;

    -- write launch sees the fifo as it was at the start of the cycle
    for c: channel_t do
      if launch[c] & write_count[c] > 0 then
        alias f: write_fifo[c][0] do
          switch tile_state(f.tile)
          case VERTICAL, RESTORING:
            error "host write reaches dram of a locked range";
          case CONVERTING:
            if walker_has_read(c, f.tile) then
              error "host write reaches dram after the walker read the line";
            end;
          end;
        end;
        for i: 0..WRITE_FIFO-1 do
          if i + 1 < WRITE_FIFO then
            write_fifo[c][i] := write_fifo[c][i+1];
          else
            undefine write_fifo[c][i];
          end;
        end;
      end;
    end;
    for c: channel_t do
      write_count[c] := 0;
      for i: 0..WRITE_FIFO-1 do
        if !isundefined(write_fifo[c][i].tile) then
          write_count[c] := i + 1;
        end;
      end;
    end;

    -- write-back is left to the message model: a range is finished one cycle after its last read
    walker_finishes := walker_count > 0;
    if walker_count > 0 then
      for u: tile_t do
        if covers(walker_range(), u) then
          for c: channel_t do
            if start_step[u][c] != READ_DONE then
              walker_finishes := false;
            end;
          end;
        end;
      end;
    end;
    if walker_finishes then
      e := walker_queue[0];
      if state[e] = CONVERTING then
        next_table[e].state := VERTICAL;
      else
        next_table[e].state := FREE;
        undefine next_table[e].range;
        undefine next_table[e].drain;
        flushed[e] := false;
      end;
      queued_together := false;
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
      if walker_count > 0 then
        for u: tile_t do
          if covers(walker_range(), u) then
            for c: channel_t do
              step[u][c] := TODO;
            end;
          end;
        end;
      end;
    end;

    -- ranges that become ready in one cycle queue in entry order
    if forall i: entry_t do ready[i] endforall then
      queued_together := true;
    end;
    for i: entry_t do
      if ready[i] then
        walker_queue[walker_count] := i;
        walker_count := walker_count + 1;
        if walker_count = 1 then
          for u: tile_t do
            if covers(next_table[i].range, u) then
              for c: channel_t do
                step[u][c] := TODO;
              end;
            end;
          end;
        end;
      end;
    end;

    -- checked accesses enter the host queue of their partition
    for c: channel_t do
      if passing[c] then
        line.write := stage2[c].request.op = WRITE;
        line.tile := stage2[c].request.tile;
        for i: entry_t do
          line.before[i] := false;
        end;
        if taker < CHANNELS then
          if stage2[taker].request.op = FLUSH_DONE & state[stage2[taker].request.entry] = PENDING then
            line.before[stage2[taker].request.entry] := true;
          end;
        end;
        next_host[c][next_host_count[c]] := line;
        next_host_count[c] := next_host_count[c] + 1;
      end;
    end;

    -- stage 1 matches against the entries valid in this cycle, and moves on when stage 2 frees
    for c: channel_t do
      if leaves[c] then
        undefine next_stage2[c];
      elsif !isundefined(stage2[c].request.op) then
        next_stage2[c].waited := true;
      end;
      if !isundefined(stage1[c].op) & isundefined(next_stage2[c].request.op) then
        if !access(stage1[c].op) | next_host_count[c] < HOST_QUEUE then
          next_stage2[c].request := stage1[c];
          next_stage2[c].waited := false;
          for i: entry_t do
            next_stage2[c].match[i] := false;
            if access(stage1[c].op) & state[i] != FREE then
              next_stage2[c].match[i] := covers(table[i].range, stage1[c].tile);
            end;
          end;
          undefine stage1[c];
        end;
      end;
    end;

    -- the host offers a new request when stage 1 is free
    for c: channel_t do
      if input[c] != 0 & isundefined(stage1[c].op) then
        stage1[c] := decode(c, input[c]);
        if input[c] <= 4 then
          accesses_left := accesses_left - 1;
        else
          commands_left := commands_left - 1;
        end;
      end;
    end;

    for i: entry_t do
      if taker < CHANNELS then
        if stage2[taker].request.op = FLUSH_DONE & stage2[taker].request.entry = i & state[i] = PENDING then
          flushed[i] := true;
        end;
      end;
    end;
    table := next_table;
    trim := next_trim;
    stage2 := next_stage2;
    host_queue := next_host;
    host_count := next_host_count;
    served_pulse := pulse;
  end;
end;

startstate
begin
  undefine stage1;
  undefine stage2;
  undefine table;
  for e: entry_t do
    table[e].state := FREE;
    trim[e] := false;
    flushed[e] := false;
    drain_idle[e] := false;
  end;
  queued_together := false;
  for c: channel_t do
    served_pulse[c] := false;
    host_count[c] := 0;
    write_count[c] := 0;
  end;
  undefine host_queue;
  undefine write_fifo;
  undefine walker_queue;
  walker_count := 0;
  undefine step;
  accesses_left := HOST_ACCESSES;
  commands_left := HOST_COMMANDS;
end;

invariant "drains that end in one cycle queue in entry order"
  !queued_together | (walker_count = ENTRIES & forall i: entry_t do walker_queue[i] = i endforall);

cover "range converts with an earlier access outside it still queued"
  exists e: entry_t do
    (table[e].state = CONVERTING | table[e].state = VERTICAL)
    & exists d: channel_t do
        exists j: 0..HOST_QUEUE-1 do
          j < host_count[d] & host_queue[d][j].before[e] & !covers(table[e].range, host_queue[d][j].tile)
        endexists
      endexists
  endexists;
