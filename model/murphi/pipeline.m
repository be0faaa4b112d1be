-- Engine pipeline for lines 0 and 1 of one group, one rule firing per core cycle.
-- The scheduler picks per cycle whether it takes the presented request and which queued
-- request it serves. This model leaves out: read return and write-data latencies (a return
-- fills its slot in the cycle it is announced and write data is read from staging one
-- cycle after its request, one request in flight), the syndrome and correction latency
-- (one shared stage of PIPE_DEPTH lines), bank conflicts, narrow and WRAP bursts, the read
-- request queue of the request port, and resets. Line data is a version number as in
-- messages.m. An old line for a read-modify-write may stay in the shared stages for any
-- number of cycles.

const
  WRITES: 2;
  READS: 3;
  HOST_SLOTS: 3;
  HDESC_DEPTH: 1;                  -- host descriptor queue, lines not yet taken by the assembler
  QUEUE_DEPTH: 2;
  WRITE_TAGS: 2;
  PIPE_DEPTH: 1;                   -- lines in the shared stages
  R_LINES: 1;                      -- R buffer lines, one credit each

  -- master behaviour
  RREADY_AFTER_B: true;            -- RREADY stays low while a B response is outstanding

  -- adopted rules, set one false to get its counterexample
  R_CREDITS: true;                 -- host lines enter the assembler only with a credit
  READ_WINDOW: true;
  MERGE_AT_ACCEPT: true;           -- neighbour merge decided when the request is accepted
  MERGE_SKIPS_READ: true;          -- no merge of a neighbour whose read is sending requests
  FREE_AFTER_OLD_READ: true;       -- staging slot kept until its old-line read has returned
  RELEASE_ON_FREE: true;
  FULL_WITHOUT_OLD: true;
  PUSHABLE_BLOCKS: true;           -- a decision line waiting for a descriptor entry holds no write
  LOOKUP_BEFORE_PUSH: true;        -- and is pushed only after a lookup finds no staged line

type
  Line: 0..1;
  Half: 0..1;
  Burst: 0..2;
  WriteId: 1..WRITES;
  Version: 0..WRITES;
  WriteCount: 0..WRITES;
  ReadId: 0..READS - 1;
  ReadCount: 0..READS;
  HostSlot: 0..HOST_SLOTS - 1;
  WriteTag: 0..WRITE_TAGS - 1;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  Kind: enum {FULL, LOW, HIGH};

  Part: record
    version: Version;
    bad: boolean;
  end;
  BurstData: array [Line] of Part;

  WriteRecord: record
    line: Line;
    kind: Kind;
    state: enum {W_QUEUED, W_STAGED, W_OKAY, W_SLVERR, W_RESPONDED};
  end;
  ReadRecord: record
    line: Line;
    state: enum {R_LOOKUP, R_WAIT, R_DECIDE, R_ALLOCATED, R_ASSEMBLED, R_DONE};
    floor: Version;
    share: boolean;
    slot: array [Half] of HostSlot;
    requested: array [Half] of boolean;
    window: boolean;
    data: array [Half] of Part;
  end;

  StagingSlot: record
    state: enum {S_EMPTY, S_RAW, S_ENCODED};
    low, high: boolean;
    version: Version;
    issued: array [Half] of boolean;
    sent: array [Half] of boolean;
    old_read: enum {O_NONE, O_QUEUED, O_REQUESTED, O_DISCARD};
  end;
  ReorderSlot: record
    references: 0..3;
    pending: boolean;
    arrived: boolean;
    data: BurstData;
  end;
  WriteRequest: record
    valid: boolean;
    burst: Burst;
    carries: array [Line] of boolean;
  end;
  Request: record
    write: boolean;
    burst: Burst;
    host: boolean;
    tag: 0..HOST_SLOTS - 1;
    read: ReadId;                  -- host read that owns the request
    owner: Line;                   -- line whose write chose the burst
    carries: array [Line] of boolean; -- decided at presentation when MERGE_AT_ACCEPT is false
  end;
  PipeEntry: record
    rmw: boolean;
    read: ReadId;
    line: Line;
    data: array [Half] of Part;
  end;

var
  dram: array [Line] of array [Half] of Part;
  logical: array [Line] of Version;
  acknowledged: array [Line] of Version;

  writes: array [WriteId] of WriteRecord;
  write_count: WriteCount;
  next_response: WriteCount;
  reads: array [ReadId] of ReadRecord;
  read_count: ReadCount;
  next_assemble: ReadCount;
  next_return: ReadCount;

  -- staging and reorder tables
  staging: array [Line] of StagingSlot;
  merged: array [WriteId] of boolean;
  reorder: array [HostSlot] of ReorderSlot;
  candidate_valid: boolean;
  candidate_slot: HostSlot;
  candidate_burst: Burst;
  decision_hit: boolean;           -- last lookup of the decision line found a staged line

  -- read-modify-write order queue and reserved slots 126, 127
  rmw_queue: array [0..1] of Line;
  rmw_count: 0..2;
  rmw_requested: array [Half] of boolean;
  rmw_arrived: array [Half] of boolean;
  rmw_data: array [Half] of BurstData;

  -- request port, held while not ready
  presenting: boolean;
  port: Request;
  write_requests: array [WriteTag] of WriteRequest;

  -- scheduler
  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;
  wdata_valid: boolean;
  wdata_tag: WriteTag;

  -- shared stages and R buffer
  pipe: array [0..PIPE_DEPTH - 1] of PipeEntry;
  pipe_count: 0..PIPE_DEPTH;
  rbuf: array [0..R_LINES - 1] of ReadId;
  rbuf_count: 0..R_LINES;
  credits: 0..R_LINES;
  finished: boolean;

-- HELPERS

function uses(line: Line; burst: Burst): boolean;
begin
  return burst >= line & burst <= line + 1;
end;

function free_host_slots(): 0..HOST_SLOTS;
var count: 0..HOST_SLOTS;
begin
  count := 0;
  for s: HostSlot do
    if reorder[s].references = 0 then count := count + 1; end;
  end;
  return count;
end;

function free_host_slot(skip: 0..HOST_SLOTS): HostSlot;
begin
  for s: HostSlot do
    if reorder[s].references = 0 & s != skip then return s; end;
  end;
  error "no free host slot";
  return 0;
end;

function free_write_tag_exists(): boolean;
begin
  return exists t: WriteTag do !write_requests[t].valid end;
end;

function free_write_tag(): WriteTag;
begin
  for t: WriteTag do
    if !write_requests[t].valid then return t; end;
  end;
  error "no free write tag";
  return 0;
end;

function staged(line: Line): boolean;
begin
  return staging[line].state != S_EMPTY & !(staging[line].issued[0] & staging[line].issued[1]);
end;

function descriptor_room(): boolean;
var count: 0..READS;
begin
  count := 0;
  for r: ReadId do
    if r < read_count & reads[r].state = R_ALLOCATED then count := count + 1; end;
  end;
  return count < HDESC_DEPTH;
end;

-- The decision line cannot be pushed and takes the staging lookup instead.
function decision_waits(): boolean;
begin
  return PUSHABLE_BLOCKS & (!descriptor_room() | (LOOKUP_BEFORE_PUSH & decision_hit));
end;

function holds_writes(r: ReadId): boolean;
begin
  return r < read_count
         & (reads[r].window | (reads[r].state = R_DECIDE & !decision_waits()));
end;

function read_in_window(burst: Burst): boolean;
begin
  return exists r: ReadId do holds_writes(r) & uses(reads[r].line, burst) end;
end;

function write_wanted(burst: Burst): boolean;
begin
  return exists line: Line do uses(line, burst) & staging[line].state = S_ENCODED
           & !staging[line].issued[burst - line] end;
end;

function eligible(index: QueueIndex): boolean;
begin
  return index < queue_count
    & (forall older: QueueIndex do older < index -> queue[older].burst != queue[index].burst end)
    & !(queue[index].write & wdata_valid);
end;

function b_outstanding(): boolean;
begin
  return next_response < write_count;
end;

function idle(): boolean;
begin
  return write_count = WRITES & read_count = READS
         & next_response = WRITES & next_return = READS
         & queue_count = 0 & rmw_count = 0 & !presenting & !wdata_valid
         & forall line: Line do staging[line].state = S_EMPTY end;
end;

procedure drop_reference(s: HostSlot);
begin
  assert reorder[s].references > 0 "reference dropped twice";
  reorder[s].references := reorder[s].references - 1;
  if reorder[s].references = 0 then
    assert !reorder[s].pending "slot freed with a read in flight";
    undefine reorder[s];
    reorder[s].references := 0;
    reorder[s].pending := false;
    reorder[s].arrived := false;
  end;
end;

procedure drop_candidate();
begin
  if candidate_valid then
    drop_reference(candidate_slot);
    candidate_valid := false;
    undefine candidate_slot;
    undefine candidate_burst;
  end;
end;

procedure release_reads(line: Line);
begin
  for r: ReadId do
    if r < read_count & reads[r].state = R_WAIT & reads[r].line = line then
      reads[r].state := R_LOOKUP;
    end;
  end;
end;

procedure encode_slot(line: Line; version: Version);
begin
  staging[line].state := S_ENCODED;
  staging[line].version := version;
  undefine staging[line].low;
  undefine staging[line].high;
  logical[line] := version;
  for w: WriteId do
    if merged[w] & writes[w].line = line & writes[w].state = W_STAGED then
      writes[w].state := W_OKAY;
      merged[w] := false;
    end;
  end;
end;

procedure clear_slot(line: Line);
begin
  undefine staging[line];
  staging[line].state := S_EMPTY;
end;

procedure pop_rmw();
begin
  if rmw_count = 2 then rmw_queue[0] := rmw_queue[1]; else undefine rmw_queue[0]; end;
  undefine rmw_queue[1];
  rmw_count := rmw_count - 1;
  rmw_requested[0] := false;
  rmw_requested[1] := false;
  rmw_arrived[0] := false;
  rmw_arrived[1] := false;
  undefine rmw_data;
end;

-- Withdraws the old-line read of a slot whose strobes became full before its first
-- request was presented. A presented request cannot be taken back, so from then on the
-- read must return in full.
procedure withdraw_old_read(line: Line);
begin
  if rmw_count > 0 & rmw_queue[0] = line then
    pop_rmw();
  elsif rmw_count = 2 & rmw_queue[1] = line then
    undefine rmw_queue[1];
    rmw_count := 1;
  else
    error "old-line read to withdraw not queued";
  end;
end;

function line_in_window(line: Line): boolean;
begin
  return exists r: ReadId do holds_writes(r) & reads[r].line = line end;
end;

-- A request presented before a read's window opened can be accepted inside it. It must
-- then leave that read's line masked, or the read sees one new and one old burst.
procedure carry_parts(burst: Burst; owner: Line; var carries: array [Line] of boolean);
begin
  for line: Line do
    carries[line] := uses(line, burst) & staging[line].state = S_ENCODED
                     & !staging[line].issued[burst - line]
                     & !(MERGE_SKIPS_READ & line != owner & line_in_window(line));
  end;
end;

-- SCHEDULER EVENT

procedure serve(index: QueueIndex);
var request: Request; data: BurstData;
begin
  request := queue[index];
  for i: QueueIndex do
    if i >= index & i + 1 < queue_count then queue[i] := queue[i + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  if request.write then
    -- write-data request, the beats are read from staging in the next cycle
    wdata_valid := true;
    wdata_tag := request.tag;
  else
    for line: Line do
      if uses(line, request.burst) then data[line] := dram[line][request.burst - line]; end;
    end;
    if request.host then
      assert reorder[request.tag].pending & reorder[request.tag].references > 0 "read return to a slot that is not waiting";
      reorder[request.tag].pending := false;
      reorder[request.tag].arrived := true;
      reorder[request.tag].data := data;
    else
      assert rmw_count > 0 & rmw_requested[request.tag] & !rmw_arrived[request.tag] "return to a reserved slot that is not waiting";
      rmw_arrived[request.tag] := true;
      rmw_data[request.tag] := data;
    end;
  end;
end;

procedure drive_write_data();
var request: WriteRequest; half: Half;
begin
  request := write_requests[wdata_tag];
  assert request.valid "write data for a free tag";
  for line: Line do
    if request.carries[line] then
      half := request.burst - line;
      if staging[line].state = S_ENCODED then
        assert staging[line].issued[half] & !staging[line].sent[half] "write data from a slot that is not issued";
        staging[line].sent[half] := true;
        dram[line][half].version := staging[line].version;
        dram[line][half].bad := false;
      else
        error "write data from a freed staging slot";
      end;
    end;
  end;
  undefine write_requests[wdata_tag];
  write_requests[wdata_tag].valid := false;
  wdata_valid := false;
  undefine wdata_tag;
end;

-- REQUEST PORT

procedure accept_request();
var tag: WriteTag;
begin
  if port.write then
    tag := port.tag;
    write_requests[tag].valid := true;
    write_requests[tag].burst := port.burst;
    if MERGE_AT_ACCEPT then
      carry_parts(port.burst, port.owner, write_requests[tag].carries);
    else
      write_requests[tag].carries := port.carries;
    end;
    assert write_requests[tag].carries[0] | write_requests[tag].carries[1] "write request carries no line";
    for l: Line do
      if write_requests[tag].carries[l] then
        staging[l].issued[port.burst - l] := true;
        if staging[l].issued[0] & staging[l].issued[1] then release_reads(l); end;
      end;
    end;
    if candidate_valid & candidate_burst = port.burst then drop_candidate(); end;
  elsif port.host then
    reads[port.read].requested[port.burst - reads[port.read].line] := true;
    reorder[port.tag].pending := true;
    if reads[port.read].requested[0] & reads[port.read].requested[1] then
      reads[port.read].window := false;
    end;
  else
    assert rmw_count > 0 "reserved slot request without an old-line read";
    rmw_requested[port.tag] := true;
  end;
  assert queue_count < QUEUE_DEPTH "scheduler queue overflow";
  queue[queue_count] := port;
  undefine queue[queue_count].carries;
  undefine queue[queue_count].read;
  undefine queue[queue_count].owner;
  queue_count := queue_count + 1;
  undefine port;
  presenting := false;
end;

-- Read-modify-write reads first, then writes, then host reads.
procedure present_request();
var done: boolean;
begin
  done := false;
  if rmw_count > 0 & staging[rmw_queue[0]].old_read != O_NONE then
    for half: Half do
      if !done & !rmw_requested[half] then
        port.write := false; port.host := false;
        port.burst := rmw_queue[0] + half; port.tag := half;
        if staging[rmw_queue[0]].old_read = O_QUEUED then
          staging[rmw_queue[0]].old_read := O_REQUESTED;
        end;
        done := true;
      end;
    end;
  end;
  for burst: Burst do
    for line: Line do
      if !done & uses(line, burst) & staging[line].state = S_ENCODED
         & !staging[line].issued[burst - line] & free_write_tag_exists()
         & !(READ_WINDOW & read_in_window(burst)) then
        port.write := true; port.host := false;
        port.burst := burst; port.tag := free_write_tag();
        port.owner := line;
        carry_parts(burst, line, port.carries);
        done := true;
      end;
    end;
  end;
  for r: ReadId do
    if !done & r < read_count & reads[r].state = R_ALLOCATED then
      for half: Half do
        if !done & !reads[r].requested[half] then
          port.write := false; port.host := true;
          port.burst := reads[r].line + half; port.tag := reads[r].slot[half];
          port.read := r;
          done := true;
        end;
      end;
    end;
  end;
  presenting := done;
end;

-- ASSEMBLER, SHARED STAGES, OUTPUT

procedure assemble();
var r: ReadId; line: Line;
begin
  if pipe_count < PIPE_DEPTH then
    if rmw_count > 0 & rmw_arrived[0] & rmw_arrived[1] then
      line := rmw_queue[0];
      pipe[pipe_count].rmw := true;
      pipe[pipe_count].line := line;
      pipe[pipe_count].data[0] := rmw_data[0][line];
      pipe[pipe_count].data[1] := rmw_data[1][line];
      pipe_count := pipe_count + 1;
      pop_rmw();
    elsif next_assemble < read_count & reads[next_assemble].state = R_ALLOCATED
          & reorder[reads[next_assemble].slot[0]].arrived
          & reorder[reads[next_assemble].slot[1]].arrived
          & (credits > 0 | !R_CREDITS) then
      r := next_assemble;
      line := reads[r].line;
      pipe[pipe_count].rmw := false;
      pipe[pipe_count].read := r;
      pipe[pipe_count].line := line;
      pipe[pipe_count].data[0] := reorder[reads[r].slot[0]].data[line];
      pipe[pipe_count].data[1] := reorder[reads[r].slot[1]].data[line];
      pipe_count := pipe_count + 1;
      drop_reference(reads[r].slot[0]);
      drop_reference(reads[r].slot[1]);
      undefine reads[r].slot;
      reads[r].state := R_ASSEMBLED;
      if R_CREDITS then credits := credits - 1; end;
      next_assemble := next_assemble + 1;
    end;
  end;
end;

procedure old_line_complete(line: Line; old: array [Half] of Part);
begin
  if staging[line].state = S_EMPTY then
    error "old line returned for a freed staging slot";
  elsif staging[line].old_read = O_DISCARD then
    staging[line].old_read := O_NONE;
  elsif staging[line].state != S_RAW then
    error "old line returned for a slot that is not waiting";
  elsif old[0].bad | old[1].bad then
    assert !(staging[line].low & staging[line].high) "full line refused for an uncorrectable old line";
    for w: WriteId do
      if merged[w] & writes[w].line = line then
        writes[w].state := W_SLVERR;
        merged[w] := false;
      end;
    end;
    clear_slot(line);
    if RELEASE_ON_FREE then release_reads(line); end;
  else
    assert old[0].version = old[1].version "old line read is a mix";
    assert old[0].version = logical[line] "old line is stale";
    staging[line].old_read := O_NONE;
    encode_slot(line, staging[line].version);
  end;
end;

procedure leave_pipe(hold: boolean);
var entry: PipeEntry;
begin
  if pipe_count > 0 & !(hold & pipe[0].rmw) then
    entry := pipe[0];
    if entry.rmw | rbuf_count < R_LINES then
      for i: 0..PIPE_DEPTH - 1 do
        if i + 1 < pipe_count then pipe[i] := pipe[i + 1]; end;
      end;
      pipe_count := pipe_count - 1;
      undefine pipe[pipe_count];
      if entry.rmw then
        old_line_complete(entry.line, entry.data);
      else
        reads[entry.read].data := entry.data;
        rbuf[rbuf_count] := entry.read;
        rbuf_count := rbuf_count + 1;
      end;
    end;
  end;
end;

procedure r_response();
var r: ReadId; low, high: Part;
begin
  r := rbuf[0];
  assert r = next_return "R out of AR order";
  low := reads[r].data[0];
  high := reads[r].data[1];
  if !(low.bad | high.bad) then
    assert low.version = high.version "read returned a mix of two versions";
    assert low.version >= reads[r].floor "read returned data older than an acknowledged write";
  else
    assert reads[r].floor = 0 "acknowledged write read back uncorrectable";
  end;
  undefine reads[r].data;
  undefine reads[r].share;
  reads[r].state := R_DONE;
  next_return := next_return + 1;
  for i: 0..R_LINES - 1 do
    if i + 1 < rbuf_count then rbuf[i] := rbuf[i + 1]; end;
  end;
  rbuf_count := rbuf_count - 1;
  undefine rbuf[rbuf_count];
  if R_CREDITS then credits := credits + 1; end;
end;

-- STAGING

procedure free_staging();
begin
  for line: Line do
    if staging[line].state = S_ENCODED & staging[line].sent[0] & staging[line].sent[1]
       & (staging[line].old_read = O_NONE | !FREE_AFTER_OLD_READ) then
      if staging[line].old_read != O_NONE & rmw_count > 0 & rmw_queue[0] = line
         & !rmw_requested[0] & !rmw_requested[1] then
        withdraw_old_read(line);
      end;
      clear_slot(line);
      if RELEASE_ON_FREE then release_reads(line); end;
    end;
  end;
end;

-- Writes enter staging in AW order, one a cycle. A write to an issued slot waits until
-- the slot is freed.
procedure take_write();
var w: WriteId; line: Line;
begin
  for v: WriteId do
    if v <= write_count & writes[v].state = W_QUEUED & isundefined(w) then w := v; end;
  end;
  if !isundefined(w) then
    line := writes[w].line;
    if staging[line].state = S_EMPTY then
      if writes[w].kind = FULL | rmw_count < 2 then
        merged[w] := true;
        writes[w].state := W_STAGED;
        staging[line].issued[0] := false;
        staging[line].issued[1] := false;
        staging[line].sent[0] := false;
        staging[line].sent[1] := false;
        staging[line].old_read := O_NONE;
        if writes[w].kind = FULL then
          encode_slot(line, w);
        else
          staging[line].state := S_RAW;
          staging[line].low := writes[w].kind = LOW;
          staging[line].high := writes[w].kind = HIGH;
          staging[line].version := w;
          staging[line].old_read := O_QUEUED;
          rmw_queue[rmw_count] := line;
          if rmw_count = 0 then
            rmw_requested[0] := false; rmw_requested[1] := false;
            rmw_arrived[0] := false; rmw_arrived[1] := false;
          end;
          rmw_count := rmw_count + 1;
        end;
      end;
    elsif !(staging[line].issued[0] | staging[line].issued[1]) then
      merged[w] := true;
      writes[w].state := W_STAGED;
      if staging[line].state = S_ENCODED then
        encode_slot(line, w);
      else
        staging[line].low := staging[line].low | writes[w].kind != HIGH;
        staging[line].high := staging[line].high | writes[w].kind != LOW;
        staging[line].version := w;
        if FULL_WITHOUT_OLD & staging[line].low & staging[line].high then
          encode_slot(line, w);
          if staging[line].old_read = O_QUEUED then
            staging[line].old_read := O_NONE;
            withdraw_old_read(line);
          else
            staging[line].old_read := O_DISCARD;
          end;
        end;
      end;
    end;
  end;
end;

-- READ LOOKUP AND DECISION

-- A line that misses staging moves to the decision stage, which holds one line.
procedure look_up();
var r: ReadId;
begin
  for q: ReadId do
    if q < read_count & reads[q].state = R_LOOKUP & isundefined(r)
       & forall p: ReadId do p < q -> (reads[p].state != R_LOOKUP & reads[p].state != R_WAIT) end
       & forall p: ReadId do p < read_count -> reads[p].state != R_DECIDE end then
      r := q;
    end;
  end;
  if !isundefined(r) then
    if staged(reads[r].line) then
      reads[r].state := R_WAIT;
    else
      reads[r].state := R_DECIDE;
      decision_hit := false;
    end;
  end;
end;

-- A write can pass a decision line that waits for a descriptor entry, so the line looks up
-- staging again each cycle it waits and is pushed only after a miss.
procedure decide();
var r: ReadId; line: Line; share: boolean; first: HostSlot;
begin
  for q: ReadId do
    if q < read_count & reads[q].state = R_DECIDE then r := q; end;
  end;
  if !isundefined(r) then
    line := reads[r].line;
    if decision_waits() then
      if LOOKUP_BEFORE_PUSH then decision_hit := staged(line); end;
    elsif descriptor_room() then
      share := candidate_valid & candidate_burst = line;
      if (share & free_host_slots() >= 1) | free_host_slots() >= 2 then
        reads[r].share := share;
        if share then
          reads[r].slot[0] := candidate_slot;
          reads[r].requested[0] := true;
          reorder[candidate_slot].references := reorder[candidate_slot].references + 1;
          reads[r].slot[1] := free_host_slot(HOST_SLOTS);
        else
          first := free_host_slot(HOST_SLOTS);
          reads[r].slot[0] := first;
          reads[r].slot[1] := free_host_slot(first);
          reorder[first].references := 1;
        end;
        reorder[reads[r].slot[1]].references := 1;
        drop_candidate();
        candidate_valid := true;
        candidate_slot := reads[r].slot[1];
        candidate_burst := line + 1;
        reorder[candidate_slot].references := 2;
        reads[r].state := R_ALLOCATED;
        reads[r].window := true;
        decision_hit := false;
      end;
    end;
  end;
end;

-- AXI MASTER

ruleset line: Line; kind: Kind do
  rule "master sends a write"
    write_count < WRITES
  ==>
  begin
    write_count := write_count + 1;
    writes[write_count].line := line;
    writes[write_count].kind := kind;
    writes[write_count].state := W_QUEUED;
  end;
end;

ruleset line: Line do
  rule "master sends a read"
    read_count < READS
  ==>
  begin
    reads[read_count].line := line;
    reads[read_count].state := R_LOOKUP;
    reads[read_count].floor := acknowledged[line];
    reads[read_count].window := false;
    reads[read_count].requested[0] := false;
    reads[read_count].requested[1] := false;
    read_count := read_count + 1;
  end;
end;

-- CYCLE

-- ready: the scheduler takes the presented request. event: queued request served this
-- cycle, QUEUE_DEPTH for none. rready: the master takes an R beat. hold: an old line
-- stays in the correction stages for another cycle.
ruleset ready: boolean; event: 0..QUEUE_DEPTH; rready: boolean; hold: boolean do
  rule "cycle"
    !idle()
    & (pipe_count > 0 & pipe[0].rmw | !hold)
    & (presenting & queue_count < QUEUE_DEPTH | !ready)
    & (event = QUEUE_DEPTH | eligible(event))
    & (rbuf_count > 0 | !rready)
    & !(RREADY_AFTER_B & rready & b_outstanding())
  ==>
  var w: WriteId;
  begin
    -- write data and scheduler
    if wdata_valid then drive_write_data(); end;
    if event < QUEUE_DEPTH then serve(event); end;

    -- B response, in AW order
    if next_response < write_count then
      w := next_response + 1;
      if writes[w].state = W_OKAY | writes[w].state = W_SLVERR then
        if writes[w].state = W_OKAY & w > acknowledged[writes[w].line] then
          acknowledged[writes[w].line] := w;
        end;
        writes[w].state := W_RESPONDED;
        next_response := next_response + 1;
      end;
    end;

    -- R output, shared stages, assembler
    if rready then r_response(); end;
    leave_pipe(hold);
    assemble();

    -- request port
    if presenting & ready then accept_request(); end;
    if !presenting then present_request(); end;

    free_staging();
    take_write();
    decide();
    look_up();
  end;
end;

-- Alternates at the end so that a finished run is not taken for a deadlock.
rule "all traffic done"
  idle()
==>
begin
  finished := !finished;
end;

invariant "acknowledged write is in DRAM once drained"
  idle() -> forall line: Line do forall half: Half do
    dram[line][half].version = logical[line]
  end end;

invariant "reserved slots serve one line at a time"
  rmw_count = 0 -> (!rmw_requested[0] & !rmw_requested[1]);

invariant "credits count free R buffer lines"
  R_CREDITS -> credits + pipe_count + rbuf_count >= R_LINES;

startstate "clean DRAM"
begin
  undefine dram; undefine writes; undefine reads; undefine staging; undefine reorder;
  undefine write_requests; undefine queue; undefine candidate_slot; undefine candidate_burst;
  undefine rmw_queue; undefine rmw_data; undefine port; undefine wdata_tag;
  undefine pipe; undefine rbuf;
  for line: Line do
    for half: Half do
      dram[line][half].version := 0;
      dram[line][half].bad := false;
    end;
    logical[line] := 0;
    acknowledged[line] := 0;
    staging[line].state := S_EMPTY;
  end;
  for w: WriteId do merged[w] := false; end;
  for s: HostSlot do
    reorder[s].references := 0;
    reorder[s].pending := false;
    reorder[s].arrived := false;
  end;
  for t: WriteTag do write_requests[t].valid := false; end;
  rmw_count := 0;
  rmw_requested[0] := false; rmw_requested[1] := false;
  rmw_arrived[0] := false; rmw_arrived[1] := false;
  candidate_valid := false;
  decision_hit := false;
  presenting := false;
  wdata_valid := false;
  write_count := 0; next_response := 0;
  read_count := 0; next_assemble := 0; next_return := 0;
  queue_count := 0;
  pipe_count := 0; rbuf_count := 0; credits := R_LINES;
  finished := false;
end;

startstate "line 0 uncorrectable in DRAM"
begin
  undefine dram; undefine writes; undefine reads; undefine staging; undefine reorder;
  undefine write_requests; undefine queue; undefine candidate_slot; undefine candidate_burst;
  undefine rmw_queue; undefine rmw_data; undefine port; undefine wdata_tag;
  undefine pipe; undefine rbuf;
  for line: Line do
    for half: Half do
      dram[line][half].version := 0;
      dram[line][half].bad := false;
    end;
    logical[line] := 0;
    acknowledged[line] := 0;
    staging[line].state := S_EMPTY;
  end;
  dram[0][0].bad := true;
  for w: WriteId do merged[w] := false; end;
  for s: HostSlot do
    reorder[s].references := 0;
    reorder[s].pending := false;
    reorder[s].arrived := false;
  end;
  for t: WriteTag do write_requests[t].valid := false; end;
  rmw_count := 0;
  rmw_requested[0] := false; rmw_requested[1] := false;
  rmw_arrived[0] := false; rmw_arrived[1] := false;
  candidate_valid := false;
  decision_hit := false;
  presenting := false;
  wdata_valid := false;
  write_count := 0; next_response := 0;
  read_count := 0; next_assemble := 0; next_return := 0;
  queue_count := 0;
  pipe_count := 0; rbuf_count := 0; credits := R_LINES;
  finished := false;
end;
