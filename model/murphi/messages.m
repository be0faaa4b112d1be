-- Messages between the AXI master, the engine, the scheduler and DRAM for lines 0 and 1
-- of one group (bursts 0, 1, 2, burst 1 shared). Every engine step is atomic here, the
-- cycle timing of the same tables is in pipeline.m. R credits and RREADY are left out.
--
-- Line data is abstracted to a version: the id of the last write whose bytes the line
-- holds (0 = initial contents, BAD = bytes of a raw slot). Each part of a burst carries the
-- version of the line that owns it, so a line read from two bursts is a mix when its
-- parts differ.

const
  WRITES: 2;                       -- AXI writes in one run
  READS: 2;                        -- AXI reads in one run
  HOST_SLOTS: 3;                   -- reorder slots for host reads
  QUEUE_DEPTH: 2;                  -- scheduler queue
  WRITE_TAGS: 3;

  -- adopted rules, set one false to get its counterexample
  READ_WINDOW: true;               -- writes to a read line's bursts wait while its requests go out
  STAGED_READ_WAIT: true;          -- a read of a staged line waits until its bursts are accepted
  RELEASE_ON_FREE: true;           -- a waiting read is released when the slot is freed
  FULL_WITHOUT_OLD: true;          -- all strobes set: encode without the old line
  ENCODED_MERGE_ONLY: true;        -- only an encoded neighbour is merged into a shared burst
  CLEAR_CANDIDATE: true;           -- a write request to a burst clears it as sharing candidate

type
  Line: 0..1;
  Half: 0..1;                      -- part of a line in its first (0) or second (1) burst
  Burst: 0..2;
  WriteId: 1..WRITES;
  Version: 0..WRITES + 1;          -- WRITES + 1 is BAD
  WriteCount: 0..WRITES;
  ReadId: 0..READS - 1;
  ReadCount: 0..READS;
  HostSlot: 0..HOST_SLOTS - 1;
  RmwSlot: 0..1;
  WriteTag: 0..WRITE_TAGS - 1;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  Kind: enum {FULL, LOW, HIGH};

  -- DRAM and burst contents
  Part: record
    version: Version;
    bad: boolean;                  -- uncorrectable bytes
  end;
  BurstData: array [Line] of Part; -- only lines with a part in the burst are defined

  -- AXI master
  WriteRecord: record
    line: Line;
    kind: Kind;
    state: enum {W_QUEUED, W_STAGED, W_OKAY, W_SLVERR, W_RESPONDED};
  end;
  ReadRecord: record
    line: Line;
    state: enum {R_LOOKUP, R_WAIT, R_ALLOCATED, R_DONE};
    floor: Version;                -- newest version acknowledged before AR
    share: boolean;
    slot: array [Half] of HostSlot;
    requested: array [Half] of boolean;
    window: boolean;
  end;

  -- engine tables
  StagingSlot: record
    state: enum {S_EMPTY, S_RAW, S_ENCODED};
    low, high: boolean;            -- strobes of a raw slot
    version: Version;
    issued: array [Half] of boolean;
    sent: array [Half] of boolean;
    old_read: enum {O_NONE, O_QUEUED, O_REQUESTED, O_DISCARD};
  end;
  ReorderSlot: record
    references: 0..3;
    pending: boolean;              -- read request accepted, data not returned
    arrived: boolean;
    data: BurstData;
  end;
  RmwRead: record
    active: boolean;
    line: Line;
    requested: array [Half] of boolean;
    arrived: array [Half] of boolean;
    data: array [Half] of BurstData;
  end;
  WriteRequest: record
    valid: boolean;
    burst: Burst;
    carries: array [Line] of boolean;
  end;

  -- scheduler
  Request: record
    write: boolean;
    burst: Burst;
    host: boolean;                 -- read for a host slot, else for a reserved slot
    tag: 0..HOST_SLOTS - 1;
  end;

var
  dram: array [Line] of array [Half] of Part;
  logical: array [Line] of Version;  -- version the line must hold once every write drains
  acknowledged: array [Line] of Version;

  writes: array [WriteId] of WriteRecord;
  write_count: WriteCount;
  next_response: WriteCount;
  reads: array [ReadId] of ReadRecord;
  read_count: ReadCount;
  next_return: ReadCount;

  staging: array [Line] of StagingSlot;
  merged: array [WriteId] of boolean;  -- write held in a staging slot
  reorder: array [HostSlot] of ReorderSlot;
  candidate_valid: boolean;
  candidate_slot: HostSlot;
  candidate_burst: Burst;
  rmw: RmwRead;
  write_requests: array [WriteTag] of WriteRequest;

  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;
  finished: boolean;

-- HELPERS

function burst_of(line: Line; half: Half): Burst;
begin
  return line + half;
end;

function uses(line: Line; burst: Burst): boolean;
begin
  return burst >= line & burst <= line + 1;
end;

function bad_version(): Version;
begin
  return WRITES + 1;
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

function read_in_window(burst: Burst): boolean;
begin
  return exists r: ReadId do
    r < read_count & reads[r].window & uses(reads[r].line, burst)
  end;
end;

procedure push_request(write: boolean; burst: Burst; host: boolean; tag: 0..HOST_SLOTS - 1);
begin
  assert queue_count < QUEUE_DEPTH "scheduler queue overflow";
  queue[queue_count].write := write;
  queue[queue_count].burst := burst;
  queue[queue_count].host := host;
  queue[queue_count].tag := tag;
  queue_count := queue_count + 1;
end;

procedure pop_request(index: QueueIndex);
begin
  for i: QueueIndex do
    if i >= index & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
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

rule "B response"
  next_response < write_count
  & (writes[next_response + 1].state = W_OKAY | writes[next_response + 1].state = W_SLVERR)
==>
var w: WriteId;
begin
  w := next_response + 1;
  if writes[w].state = W_OKAY & w > acknowledged[writes[w].line] then
    acknowledged[writes[w].line] := w;
  end;
  writes[w].state := W_RESPONDED;
  next_response := next_response + 1;
end;

-- ENGINE WRITE SIDE

-- Writes enter staging in AW order. A write to an issued slot waits until the slot is freed.
rule "engine takes the oldest write"
  exists w: WriteId do w <= write_count & writes[w].state = W_QUEUED
    & forall v: WriteId do v < w -> writes[v].state != W_QUEUED end end
==>
var w: WriteId; line: Line; slot_busy: boolean;
begin
  for v: WriteId do
    if v <= write_count & writes[v].state = W_QUEUED & isundefined(w) then w := v; end;
  end;
  line := writes[w].line;
  slot_busy := staging[line].state != S_EMPTY
               & (staging[line].issued[0] | staging[line].issued[1]);
  if !slot_busy & !(staging[line].state = S_EMPTY & writes[w].kind != FULL & rmw.active) then
    merged[w] := true;
    writes[w].state := W_STAGED;
    if staging[line].state = S_EMPTY then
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
        rmw.active := true;
        rmw.line := line;
        rmw.requested[0] := false;
        rmw.requested[1] := false;
        rmw.arrived[0] := false;
        rmw.arrived[1] := false;
      end;
    elsif staging[line].state = S_ENCODED then
      encode_slot(line, w);
    else
      staging[line].low := staging[line].low | writes[w].kind != HIGH;
      staging[line].high := staging[line].high | writes[w].kind != LOW;
      staging[line].version := w;
      if FULL_WITHOUT_OLD & staging[line].low & staging[line].high then
        encode_slot(line, w);
        if staging[line].old_read = O_QUEUED then
          staging[line].old_read := O_NONE;
          undefine rmw;
          rmw.active := false;
        else
          staging[line].old_read := O_DISCARD;
        end;
      end;
    end;
  end;
end;

-- One write request per burst. Its parts are decided here, on acceptance: every encoded
-- line with an unissued part in the burst is carried and counts as issued.
ruleset burst: Burst do
  rule "engine requests a burst write"
    queue_count < QUEUE_DEPTH & free_write_tag_exists()
    & (exists line: Line do uses(line, burst) & staging[line].state = S_ENCODED
         & !staging[line].issued[burst - line] end)
    & !(READ_WINDOW & read_in_window(burst))
  ==>
  var tag: WriteTag;
  begin
    tag := free_write_tag();
    write_requests[tag].valid := true;
    write_requests[tag].burst := burst;
    for line: Line do
      write_requests[tag].carries[line] := false;
      if uses(line, burst) then
        if staging[line].state = S_ENCODED & !staging[line].issued[burst - line] then
          write_requests[tag].carries[line] := true;
          staging[line].issued[burst - line] := true;
          if staging[line].issued[0] & staging[line].issued[1] then
            release_reads(line);
          end;
        elsif !ENCODED_MERGE_ONLY & staging[line].state = S_RAW then
          write_requests[tag].carries[line] := true;
        end;
      end;
    end;
    push_request(true, burst, false, tag);
    if CLEAR_CANDIDATE & candidate_valid & candidate_burst = burst then
      drop_candidate();
    end;
  end;
end;

ruleset line: Line do
  rule "staging slot freed"
    staging[line].state = S_ENCODED
    & staging[line].sent[0] & staging[line].sent[1]
    & (staging[line].old_read = O_NONE)
  ==>
  begin
    clear_slot(line);
    if RELEASE_ON_FREE then release_reads(line); end;
  end;
end;

-- READ-MODIFY-WRITE READ

ruleset half: Half do
  rule "engine requests an old-line burst"
    rmw.active & !rmw.requested[half] & queue_count < QUEUE_DEPTH
    & staging[rmw.line].old_read != O_NONE
  ==>
  begin
    rmw.requested[half] := true;
    if staging[rmw.line].old_read = O_QUEUED then
      staging[rmw.line].old_read := O_REQUESTED;
    end;
    push_request(false, burst_of(rmw.line, half), false, half);
  end;
end;

rule "old line complete"
  rmw.active & rmw.arrived[0] & rmw.arrived[1]
==>
var line: Line; old: Part;
begin
  line := rmw.line;
  old := rmw.data[0][line];
  if staging[line].old_read = O_DISCARD then
    staging[line].old_read := O_NONE;
  elsif old.bad | rmw.data[1][line].bad then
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
    assert old.version = rmw.data[1][line].version "old line read is a mix";
    assert old.version = logical[line] "old line is stale";
    staging[line].old_read := O_NONE;
    encode_slot(line, staging[line].version);
  end;
  undefine rmw;
  rmw.active := false;
end;

-- ENGINE READ SIDE

-- Lookup and slot reservation in AR order. The read takes every slot it needs at once.
rule "engine looks up the oldest read"
  exists r: ReadId do r < read_count & reads[r].state = R_LOOKUP
    & forall q: ReadId do q < r -> (reads[q].state = R_ALLOCATED | reads[q].state = R_DONE) end end
==>
var r: ReadId; line: Line; share: boolean; first: HostSlot;
begin
  for q: ReadId do
    if q < read_count & reads[q].state = R_LOOKUP & isundefined(r) then r := q; end;
  end;
  line := reads[r].line;
  if STAGED_READ_WAIT & staging[line].state != S_EMPTY
     & !(staging[line].issued[0] & staging[line].issued[1]) then
    reads[r].state := R_WAIT;
  else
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
    end;
  end;
end;

ruleset r: ReadId; half: Half do
  rule "engine requests a read burst"
    r < read_count & reads[r].state = R_ALLOCATED & !reads[r].requested[half]
    & queue_count < QUEUE_DEPTH
  ==>
  begin
    reads[r].requested[half] := true;
    reorder[reads[r].slot[half]].pending := true;
    push_request(false, burst_of(reads[r].line, half), true, reads[r].slot[half]);
    if reads[r].requested[0] & reads[r].requested[1] then
      reads[r].window := false;
    end;
  end;
end;

-- R data leaves in AR order.
rule "R response"
  next_return < read_count & reads[next_return].state = R_ALLOCATED
  & reorder[reads[next_return].slot[0]].arrived & reorder[reads[next_return].slot[1]].arrived
==>
var r: ReadId; line: Line; low, high: Part;
begin
  r := next_return;
  line := reads[r].line;
  low := reorder[reads[r].slot[0]].data[line];
  high := reorder[reads[r].slot[1]].data[line];
  if !(low.bad | high.bad) then
    assert low.version = high.version "read returned a mix of two versions";
    assert low.version != bad_version() "read returned raw bytes";
    assert low.version >= reads[r].floor "read returned data older than an acknowledged write";
  else
    assert reads[r].floor = 0 "acknowledged write read back uncorrectable";
  end;
  drop_reference(reads[r].slot[0]);
  drop_reference(reads[r].slot[1]);
  undefine reads[r].slot;
  undefine reads[r].share;
  reads[r].state := R_DONE;
  next_return := next_return + 1;
end;

-- SCHEDULER AND DRAM

-- Any queued request may go next unless an older one is for the same burst.
ruleset index: QueueIndex do
  rule "scheduler executes a request"
    index < queue_count
    & forall older: QueueIndex do older < index -> queue[older].burst != queue[index].burst end
  ==>
  var request: Request; data: BurstData; tag: WriteTag;
  begin
    request := queue[index];
    pop_request(index);
    if request.write then
      -- write-data request: the engine drives the carried parts from staging
      tag := request.tag;
      assert write_requests[tag].valid & write_requests[tag].burst = request.burst "write-data request for an unknown tag";
      for line: Line do
        if write_requests[tag].carries[line] then
          if staging[line].state = S_ENCODED then
            assert staging[line].issued[request.burst - line] & !staging[line].sent[request.burst - line] "write data from a slot that is not issued";
            staging[line].sent[request.burst - line] := true;
            dram[line][request.burst - line].version := staging[line].version;
          elsif staging[line].state = S_RAW then
            dram[line][request.burst - line].version := bad_version();
          else
            error "write data from a freed staging slot";
          end;
          dram[line][request.burst - line].bad := false;
        end;
      end;
      undefine write_requests[tag];
      write_requests[tag].valid := false;
    else
      for line: Line do
        if uses(line, request.burst) then
          data[line] := dram[line][request.burst - line];
        end;
      end;
      if request.host then
        assert reorder[request.tag].pending & reorder[request.tag].references > 0 "read return to a slot that is not waiting";
        reorder[request.tag].pending := false;
        reorder[request.tag].arrived := true;
        reorder[request.tag].data := data;
      else
        assert rmw.active & rmw.requested[request.tag] & !rmw.arrived[request.tag] "read return to a reserved slot that is not waiting";
        rmw.arrived[request.tag] := true;
        rmw.data[request.tag] := data;
      end;
    end;
  end;
end;

-- QUIESCENCE

function idle(): boolean;
begin
  return write_count = WRITES & read_count = READS
         & next_response = WRITES & next_return = READS
         & queue_count = 0 & !rmw.active
         & forall line: Line do staging[line].state = S_EMPTY end;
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

invariant "write tag never reused while queued"
  forall i: QueueIndex do
    (i < queue_count & queue[i].write) -> write_requests[queue[i].tag].valid
  end;

invariant "candidate holds a reference"
  candidate_valid -> reorder[candidate_slot].references >= 1;

startstate "clean DRAM"
begin
  undefine dram; undefine writes; undefine reads; undefine staging; undefine reorder;
  undefine rmw; undefine write_requests; undefine queue; undefine candidate_slot; undefine candidate_burst;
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
  rmw.active := false;
  candidate_valid := false;
  write_count := 0; next_response := 0;
  read_count := 0; next_return := 0;
  queue_count := 0;
  finished := false;
end;

startstate "line 0 uncorrectable in DRAM"
begin
  undefine dram; undefine writes; undefine reads; undefine staging; undefine reorder;
  undefine rmw; undefine write_requests; undefine queue; undefine candidate_slot; undefine candidate_burst;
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
  rmw.active := false;
  candidate_valid := false;
  write_count := 0; next_response := 0;
  read_count := 0; next_return := 0;
  queue_count := 0;
  finished := false;
end;
