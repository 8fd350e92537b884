const
  CLUSTERS: 2;
  LINES: 2;
  ENTRIES: 6;
  CREDITS: 2;
  LAST_VERSION: 1;
  READS: 2;

type
  cluster_t: scalarset(CLUSTERS);
  line_t: scalarset(LINES);
  entry_t: scalarset(ENTRIES);
  version_t: 0 .. LAST_VERSION;
  credit_t: 0 .. CREDITS;
  slot_t: 0 .. 2;

  state_t: enum { I, SC, UC, UD, I_PD, SC_PD, UD_PD };
  opcode_t: enum { None, ReadShared, ReadUnique, WriteBackFull };
  kind_t: enum { Request, FilterEviction, SlcVictim, Spare };
  phase_t: enum { Waiting, Replay, Pipe, Work };
  home_opcode_t: enum { NoMessage, CompData, CompDBIDResp };
  snoop_opcode_t: enum { NoSnoop, SnpShared, SnpUnique, SnpCleanInvalid };
  flit_opcode_t: enum { SnpResp, SnpRespData, CompAck, CopyBackWrData };

  cluster_line_t: record
    state: state_t;
    data: version_t;
    pending: opcode_t;
  end;

  response_t: record
    opcode: home_opcode_t;
    resp: state_t;
    data: version_t;
    source: entry_t;
  end;

  snoop_t: record
    opcode: snoop_opcode_t;
    source: entry_t;
  end;

  flit_t: record
    opcode: flit_opcode_t;
    resp: state_t;
    data: version_t;
    source: entry_t;
  end;

  link_t: record
    valid: boolean;
    cluster: cluster_t;
    line: line_t;
    flit: flit_t;
  end;

  queue_t: record
    valid: boolean;
    requester: cluster_t;
    line: line_t;
    opcode: opcode_t;
  end;

  tag_row_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
  end;

  filter_row_t: record
    line: line_t;
    presence: array [cluster_t] of boolean;
    unique: boolean;
  end;

  stage_t: record
    valid: boolean;
    live: boolean;
    promise: boolean;
    entry: entry_t;
    locked: boolean;
    filter_spare: boolean;
    filter_spare_entry: entry_t;
    slc_spare: boolean;
    slc_spare_entry: entry_t;
    tag: tag_row_t;
    filter: filter_row_t;
    filter_victim: boolean;
    filter_victim_line: line_t;
    filter_victim_targets: array [cluster_t] of boolean;
    slc_victim: boolean;
    slc_victim_line: line_t;
  end;

  entry_record_t: record
    valid: boolean;
    kind: kind_t;
    phase: phase_t;
    line: line_t;
    opcode: opcode_t;
    requester: cluster_t;
    waiting: boolean;
    waits_on: array [entry_t] of boolean;
    targets: array [cluster_t] of boolean;
    snooped: boolean;
    grant: state_t;
    hit_path: boolean;
    claimed: boolean;
    readout: boolean;
    wants_fill: boolean;
    wants_writeback: boolean;
    lock: boolean;
    fill: boolean;
    has_data: boolean;
    data: version_t;
    dirty: boolean;
    read: boolean;
    to_memory: boolean;
    b_pending: boolean;
    sent: boolean;
    done: boolean;
    discard: boolean;
  end;

  beat_t: record
    valid: boolean;
    entry: entry_t;
    last: boolean;
  end;

var
  cluster: array [cluster_t] of array [line_t] of cluster_line_t;
  response: array [cluster_t] of array [line_t] of response_t;
  snoop: array [cluster_t] of array [line_t] of snoop_t;
  rxrsp: link_t;
  rxdat: link_t;
  queue: queue_t;

  issued: array [1 .. 3] of boolean;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;

  entry: array [entry_t] of entry_record_t;
  tag: tag_row_t;
  filter: filter_row_t;
  bank: version_t;
  bank_half1: boolean;

  fill_busy: boolean;
  fill_owner: entry_t;
  pool_held: boolean;
  reads: array [0 .. READS - 1] of entry_t;
  read_count: 0 .. READS;
  writeback_busy: boolean;
  writeback_owner: entry_t;
  writeback_full: boolean;
  writeback_data: version_t;

  credits: credit_t;
  promised: credit_t;
  tx: array [slot_t] of beat_t;


  memory: array [line_t] of version_t;
  latest: array [line_t] of version_t;

-- helpers

function IsDirty(resp: state_t): boolean;
begin
  return resp = I_PD | resp = SC_PD | resp = UD_PD;
end;

function ClusterIdle(c: cluster_t): boolean;
begin
  return forall y: line_t do cluster[c][y].pending = None end;
end;

function FilterValid(row: filter_row_t): boolean;
begin
  return exists d: cluster_t do row.presence[d] end;
end;

function FreeEntries(): 0 .. ENTRIES;
var
  count: 0 .. ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if !entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function InReadOrder(e: entry_t): boolean;
begin
  return exists k: 0 .. READS - 1 do k < read_count & reads[k] = e end;
end;

function Pending(e: entry_t): boolean;
begin
  return exists d: cluster_t do entry[e].targets[d] end;
end;

-- link registers
procedure Deliver(c: cluster_t; x: line_t; flit: flit_t);
begin
  if flit.opcode = SnpRespData | flit.opcode = CopyBackWrData then
    assert !rxdat.valid "rxdat register busy";
    rxdat.valid := true;
    rxdat.cluster := c;
    rxdat.line := x;
    rxdat.flit := flit;
  else
    assert !rxrsp.valid "rxrsp register busy";
    rxrsp.valid := true;
    rxrsp.cluster := c;
    rxrsp.line := x;
    rxrsp.flit := flit;
  end;
end;

procedure ClearStage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure FreeEntry(e: entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure OpenEntry(e: entry_t; kind: kind_t);
begin
  assert !entry[e].valid "allocation of a busy entry";
  undefine entry[e];
  entry[e].valid := true;
  entry[e].kind := kind;
  entry[e].waiting := false;
  for d: cluster_t do
    entry[e].targets[d] := false;
  end;
  entry[e].snooped := false;
  entry[e].hit_path := false;
  entry[e].claimed := false;
  entry[e].readout := false;
  entry[e].wants_fill := false;
  entry[e].wants_writeback := false;
  entry[e].lock := false;
  entry[e].fill := false;
  entry[e].has_data := false;
  entry[e].dirty := false;
  entry[e].read := false;
  entry[e].to_memory := false;
  entry[e].b_pending := false;
  entry[e].sent := false;
  entry[e].done := false;
  entry[e].discard := false;
end;

-- wait vectors
procedure AddWait(f: entry_t; e: entry_t);
begin
  if !entry[f].waiting then
    for g: entry_t do
      entry[f].waits_on[g] := false;
    end;
  end;
  entry[f].waits_on[e] := true;
  entry[f].waiting := true;
  if entry[f].kind = Request then
    entry[f].phase := Waiting;
  end;
end;

procedure Retire(e: entry_t);
begin
  FreeEntry(e);
  for f: entry_t do
    if entry[f].valid & entry[f].waiting then
      entry[f].waits_on[e] := false;
      if !exists g: entry_t do entry[f].waits_on[g] end then
        entry[f].waiting := false;
        undefine entry[f].waits_on;
        if entry[f].kind = Request then
          entry[f].phase := Replay;
        end;
      end;
    end;
  end;
end;

function PassableReadShared(f: entry_t): boolean;
begin
  return entry[f].kind = Request & entry[f].opcode = ReadShared & entry[f].phase = Work
    & entry[f].grant = SC & entry[f].sent & !entry[f].fill & !entry[f].to_memory
    & !entry[f].b_pending & !entry[f].has_data;
end;

function LockHeld(): boolean;
begin
  return exists f: entry_t do entry[f].valid & entry[f].lock end;
end;

function HitBank(s: stage_t): boolean;
begin
  return s.valid & s.live & entry[s.entry].hit_path;
end;

startstate
begin
  for c: cluster_t do
    for x: line_t do
      undefine cluster[c][x];
      cluster[c][x].state := I;
      cluster[c][x].pending := None;
      undefine response[c][x];
      response[c][x].opcode := NoMessage;
      undefine snoop[c][x];
      snoop[c][x].opcode := NoSnoop;
    end;
  end;
  undefine rxrsp;
  rxrsp.valid := false;
  undefine rxdat;
  rxdat.valid := false;
  undefine queue;
  queue.valid := false;
  for i: 1 .. 3 do
    issued[i] := false;
  end;
  ClearStage(s2);
  ClearStage(s3);
  ClearStage(s4);
  for e: entry_t do
    FreeEntry(e);
  end;
  undefine tag;
  tag.valid := false;
  undefine filter;
  for d: cluster_t do
    filter.presence[d] := false;
  end;
  filter.unique := false;
  undefine bank;
  bank_half1 := false;
  fill_busy := false;
  undefine fill_owner;
  pool_held := false;
  undefine reads;
  read_count := 0;
  writeback_busy := false;
  writeback_full := false;
  undefine writeback_owner;
  undefine writeback_data;
  credits := CREDITS;
  promised := 0;
  for k: slot_t do
    undefine tx[k];
    tx[k].valid := false;
  end;
  for x: line_t do
    memory[x] := 0;
    latest[x] := 0;
  end;
end;

-- clusters

ruleset c: cluster_t; x: line_t do

  -- partition masks are left out, because the lock of the other line's fill already leaves no free way
  rule "cluster sends ReadShared"
    cluster[c][x].state = I & ClusterIdle(c) & !queue.valid
  ==>
  begin
    cluster[c][x].pending := ReadShared;
    queue.valid := true;
    queue.requester := c;
    queue.line := x;
    queue.opcode := ReadShared;
  end;

  rule "cluster sends WriteBackFull"
    cluster[c][x].state = UD & ClusterIdle(c) & !queue.valid
  ==>
  begin
    cluster[c][x].pending := WriteBackFull;
    queue.valid := true;
    queue.requester := c;
    queue.line := x;
    queue.opcode := WriteBackFull;
  end;

  rule "cluster sends ReadUnique"
    cluster[c][x].state = I & ClusterIdle(c) & !queue.valid
  ==>
  begin
    cluster[c][x].pending := ReadUnique;
    queue.valid := true;
    queue.requester := c;
    queue.line := x;
    queue.opcode := ReadUnique;
  end;

  rule "cluster stores"
    (cluster[c][x].state = UC | cluster[c][x].state = UD) & cluster[c][x].pending = None
    & latest[x] < LAST_VERSION
  ==>
  begin
    latest[x] := latest[x] + 1;
    cluster[c][x].state := UD;
    cluster[c][x].data := latest[x];
  end;

  rule "cluster takes response"
    (response[c][x].opcode = CompData & !rxrsp.valid)
    | (response[c][x].opcode = CompDBIDResp & !rxdat.valid)
  ==>
  var
    message: response_t;
    flit: flit_t;
  begin
    message := response[c][x];
    undefine response[c][x];
    response[c][x].opcode := NoMessage;
    undefine flit;
    alias line: cluster[c][x] do
      if message.opcode = CompData then
        if line.state != I | (line.pending != ReadShared & line.pending != ReadUnique) then
          error "CompData that the cluster does not expect";
        end;
        assert message.data = latest[x] "read returns stale data";
        line.data := message.data;
        switch message.resp
        case SC: line.state := SC;
        case UC: line.state := UC;
        case UD_PD: line.state := UD;
        else error "CompData with a state the cluster does not expect";
        end;
        flit.opcode := CompAck;
      else
        if line.pending != WriteBackFull then
          error "CompDBIDResp that the cluster does not expect";
        end;
        flit.opcode := CopyBackWrData;
        switch line.state
        case UD:
          flit.resp := UD_PD;
          flit.data := line.data;
        case SC:
          flit.resp := SC;
          flit.data := line.data;
        else
          flit.resp := I;
        end;
        line.state := I;
        undefine line.data;
      end;
      flit.source := message.source;
      line.pending := None;
    end;
    Deliver(c, x, flit);
  end;

  rule "cluster answers snoop"
    snoop[c][x].opcode != NoSnoop
    & ((cluster[c][x].state = UD & !rxdat.valid) | (cluster[c][x].state != UD & !rxrsp.valid))
  ==>
  var
    message: snoop_t;
    flit: flit_t;
  begin
    message := snoop[c][x];
    undefine snoop[c][x];
    snoop[c][x].opcode := NoSnoop;
    if response[c][x].opcode = CompData then
      error "snoop overtakes CompData";
    end;
    undefine flit;
    flit.source := message.source;
    alias line: cluster[c][x] do
      if line.state = UD then
        flit.opcode := SnpRespData;
        flit.data := line.data;
        if message.opcode = SnpShared then
          flit.resp := SC_PD;
          line.state := SC;
        else
          flit.resp := I_PD;
          line.state := I;
          undefine line.data;
        end;
      else
        flit.opcode := SnpResp;
        if message.opcode = SnpShared & line.state != I then
          flit.resp := SC;
          line.state := SC;
        else
          flit.resp := I;
          line.state := I;
          undefine line.data;
        end;
      end;
    end;
    Deliver(c, x, flit);
  end;

end;

-- memory and crosspoint

-- one ARID, so bursts return in AR order, and the first beat takes the buffer held for it
rule "fill buffer held for read data"
  read_count > 0 & !fill_busy & !pool_held
==>
begin
  pool_held := true;
end;

rule "memory returns read data"
  read_count > 0 & pool_held
==>
var
  e: entry_t;
begin
  e := reads[0];
  cover "read burst returns behind an older one" read_count = READS;
  for k: 0 .. READS - 2 do
    if k + 1 < read_count then
      reads[k] := reads[k + 1];
    else
      undefine reads[k];
    end;
  end;
  undefine reads[READS - 1];
  read_count := read_count - 1;
  pool_held := false;
  fill_busy := true;
  fill_owner := e;
  entry[e].read := false;
  entry[e].has_data := true;
  entry[e].data := memory[entry[e].line];
end;

ruleset e: entry_t do
  rule "memory returns write response"
    entry[e].valid & entry[e].b_pending
  ==>
  begin
    entry[e].b_pending := false;
    entry[e].to_memory := false;
  end;
end;

rule "memory accepts write data"
  writeback_busy & writeback_full
==>
begin
  memory[entry[writeback_owner].line] := writeback_data;
  entry[writeback_owner].b_pending := true;
  writeback_busy := false;
  writeback_full := false;
  undefine writeback_owner;
  undefine writeback_data;
end;

rule "crosspoint returns TXDAT credit"
  credits < CREDITS
==>
begin
  credits := credits + 1;
end;

-- home: address match and issue

function SameLine(f: entry_t; x: line_t): boolean;
begin
  return entry[f].valid & entry[f].kind != Spare & entry[f].line = x;
end;

-- victims of the request in cycle 3, already entries when cycle 1 runs
function VictimOf(s: stage_t; x: line_t; f: entry_t): boolean;
begin
  return s.valid & s.live
    & ((s.filter_spare & s.filter_spare_entry = f) | (s.slc_spare & s.slc_spare_entry = f))
    & entry[f].line = x;
end;

-- a filter eviction waits for the entries of its line that have been issued and are not waiting
function InFlight(f: entry_t; x: line_t; self: entry_t): boolean;
begin
  return SameLine(f, x) & f != self & (entry[f].phase = Pipe | entry[f].phase = Work);
end;

-- tracker and credit checks are made before the match result is known, so they hold for waiting requests too
function CanIssue(opcode: opcode_t; is_replay: boolean): boolean;
begin
  if issued[1] | issued[3] then
    return false;
  end;
  if is_replay & FreeEntries() < 2 then
    return false;
  end;
  if !is_replay & FreeEntries() < 3 then
    return false;
  end;
  if opcode != WriteBackFull & credits < promised + 2 then
    return false;
  end;
  return true;
end;

function HeadEligible(): boolean;
begin
  return queue.valid & CanIssue(queue.opcode, false);
end;

function ReplayEligible(r: entry_t): boolean;
begin
  return entry[r].valid & entry[r].kind = Request & entry[r].phase = Replay
    & CanIssue(entry[r].opcode, true);
end;

-- free entries are alike, so taking the first one loses no behaviour
function FirstFree(): entry_t;
begin
  for f: entry_t do
    if !entry[f].valid then
      return f;
    end;
  end;
  error "no free entry although the issue check passed";
end;

procedure TakeSpare(var spare: entry_t);
begin
  spare := FirstFree();
  OpenEntry(spare, Spare);
  entry[spare].phase := Pipe;
end;

-- cycle 1, issue
procedure Issue(r: entry_t; is_replay: boolean; var next: stage_t);
var
  x: line_t;
  opcode: opcode_t;
  matches: 0 .. ENTRIES;
  passed: boolean;
begin
  if is_replay then
    x := entry[r].line;
    opcode := entry[r].opcode;
  else
    x := queue.line;
    opcode := queue.opcode;
    OpenEntry(r, Request);
    entry[r].line := x;
    entry[r].opcode := opcode;
    entry[r].requester := queue.requester;
    undefine queue;
    queue.valid := false;
  end;

  -- wait vector
  matches := 0;
  passed := false;
  for f: entry_t do
    entry[r].waits_on[f] := false;
    if f != r then
      if is_replay then
        if VictimOf(s3, x, f) then
          entry[r].waits_on[f] := true;
          matches := matches + 1;
        end;
      elsif SameLine(f, x) then
        if opcode = ReadShared & PassableReadShared(f) then
          passed := true;
        else
          entry[r].waits_on[f] := true;
          matches := matches + 1;
        end;
      end;
    end;
  end;
  entry[r].waiting := matches > 0;

  next.valid := true;
  next.entry := r;
  next.live := matches = 0;
  next.promise := opcode != WriteBackFull;
  next.filter_victim := false;
  next.slc_victim := false;
  if matches > 0 then
    cover "request waits for two entries" matches >= 2;
    cover "request waits for a victim of the request two cycles ahead"
      exists f: entry_t do VictimOf(s3, x, f) end;
    cover "replay waits again for a victim" is_replay;
    entry[r].phase := Waiting;
  else
    cover "ReadShared passes an entry awaiting CompAck" passed;
    undefine entry[r].waits_on;
    entry[r].phase := Pipe;
    next.locked := LockHeld();
  end;

  -- a waiting request reserves and promises like any other, and gives both back in cycle 3
  TakeSpare(next.filter_spare_entry);
  TakeSpare(next.slc_spare_entry);
  next.filter_spare := true;
  next.slc_spare := true;
  if next.promise then
    promised := promised + 2;
  end;
end;

-- cycle 2, rows read with bypass
procedure Lookup(var s: stage_t);
var
  row_tag: tag_row_t;
  row_filter: filter_row_t;
  x: line_t;
  c: cluster_t;
  tracked: boolean;
  others: boolean;
  hit: boolean;
  way_free: boolean;
  present: boolean;
  claim: boolean;
begin
  assert !(s3.valid & s3.live) "rows read beside an unwritten rewrite";
  if s4.valid & s4.live then
    cover "rows bypassed from the request in cycle 4" true;
    row_tag := s4.tag;
    row_filter := s4.filter;
  else
    row_tag := tag;
    row_filter := filter;
  end;

  alias e: entry[s.entry] do
    x := e.line;
    c := e.requester;
    tracked := FilterValid(row_filter) & row_filter.line = x;
    others := tracked & exists d: cluster_t do d != c & row_filter.presence[d] end;
    hit := row_tag.valid & row_tag.line = x;
    way_free := !s.locked;
    claim := false;
    s.tag := row_tag;
    s.filter := row_filter;
    s.filter_victim := false;
    s.slc_victim := false;

    switch e.opcode
    case ReadShared:
      if others & row_filter.unique then
        for d: cluster_t do
          e.targets[d] := d != c & row_filter.presence[d];
        end;
        e.wants_fill := true;
        e.grant := SC;
        if way_free then
          claim := true;
          e.fill := true;
          s.tag.dirty := true;
        else
          e.wants_writeback := true;
        end;
      elsif hit then
        e.hit_path := true;
        e.grant := SC;
      else
        e.read := true;
        if way_free then
          claim := true;
          e.fill := true;
          s.tag.dirty := false;
          e.grant := SC;
        elsif others then
          e.grant := SC;
        else
          cover "ReadShared miss answered UC without a fill" true;
          e.grant := UC;
        end;
      end;
      if !tracked then
        if FilterValid(row_filter) then
          s.filter_victim := true;
          s.filter_victim_line := row_filter.line;
          for d: cluster_t do
            s.filter_victim_targets[d] := row_filter.presence[d];
          end;
        end;
        s.filter.line := x;
        for d: cluster_t do
          s.filter.presence[d] := false;
        end;
      end;
      s.filter.presence[c] := true;
      s.filter.unique := e.grant = UC;

    case ReadUnique:
      for d: cluster_t do
        e.targets[d] := others & d != c & row_filter.presence[d];
      end;
      if hit then
        e.dirty := row_tag.dirty;
        if others then
          e.readout := true;
          e.lock := true;
          e.wants_fill := true;
        else
          e.hit_path := true;
          if row_tag.dirty then
            e.grant := UD_PD;
          else
            e.grant := UC;
          end;
        end;
        s.tag.valid := false;
        undefine s.tag.line;
        undefine s.tag.dirty;
      else
        e.wants_fill := others;
        e.read := !others;
      end;
      if !tracked & FilterValid(row_filter) then
        s.filter_victim := true;
        s.filter_victim_line := row_filter.line;
        for d: cluster_t do
          s.filter_victim_targets[d] := row_filter.presence[d];
        end;
      end;
      s.filter.line := x;
      for d: cluster_t do
        s.filter.presence[d] := d = c;
      end;
      s.filter.unique := true;

    case WriteBackFull:
      present := tracked & row_filter.presence[c];
      if tracked then
        s.filter.presence[c] := false;
        if !FilterValid(s.filter) then
          s.filter.unique := false;
          undefine s.filter.line;
        end;
      end;
      e.discard := !present;
      if present & hit then
        assert !LockHeld() "hit on a locked way";
        e.lock := true;
        e.fill := true;
        e.wants_fill := true;
        s.tag.dirty := true;
      elsif present & way_free then
        claim := true;
        e.fill := true;
        e.wants_fill := true;
        s.tag.dirty := true;
      elsif present then
        e.wants_writeback := true;
      end;

    else
      error "unknown request";
    end;

    if claim then
      assert !LockHeld() "claim of a locked way";
      if row_tag.valid & row_tag.dirty then
        s.slc_victim := true;
        s.slc_victim_line := row_tag.line;
      end;
      e.lock := true;
      s.tag.valid := true;
      s.tag.line := x;
    end;
  end;
end;

-- cycle 3, victim entries
procedure AllocateVictims(var s: stage_t);
begin
  if s.live & s.filter_victim then
    alias v: entry[s.filter_spare_entry] do
      v.kind := FilterEviction;
      v.line := s.filter_victim_line;
      for d: cluster_t do
        v.targets[d] := s.filter_victim_targets[d];
      end;
    end;
  else
    FreeEntry(s.filter_spare_entry);
    s.filter_spare := false;
    undefine s.filter_spare_entry;
  end;
  if s.live & s.slc_victim then
    alias v: entry[s.slc_spare_entry] do
      v.kind := SlcVictim;
      v.line := s.slc_victim_line;
      v.readout := true;
      v.phase := Work;
    end;
  else
    FreeEntry(s.slc_spare_entry);
    s.slc_spare := false;
    undefine s.slc_spare_entry;
  end;
  if s.promise & !(s.live & entry[s.entry].hit_path) then
    promised := promised - 2;
  end;
end;

-- an eviction made while an entry of its line waits, or is ready to replay, joins its vector
procedure AddToWaiting(v: entry_t);
begin
  for f: entry_t do
    if f != v & SameLine(f, entry[v].line) & (entry[f].waiting | entry[f].phase = Replay) then
      cover "eviction joins a request that still waits for another entry"
        entry[f].kind = Request & entry[f].waiting & exists g: entry_t do g != v & entry[f].waits_on[g] end;
      cover "eviction joins a request ready to replay" entry[f].phase = Replay;
      cover "dirty slc victim joins a waiting filter eviction" entry[f].kind = FilterEviction;
      assert !(entry[f].kind = FilterEviction & entry[v].kind = FilterEviction) "two filter evictions of one line";
      AddWait(f, v);
    end;
  end;
end;

-- cycle 4, rows written and evictions matched
procedure WriteRows(var s: stage_t);
begin
  if !s.live then
    return;
  end;
  tag := s.tag;
  filter := s.filter;
  entry[s.entry].phase := Work;
  if entry[s.entry].hit_path then
    entry[s.entry].has_data := true;
    entry[s.entry].data := bank;
  end;
  if s.slc_spare then
    AddToWaiting(s.slc_spare_entry);
  end;
  if s.filter_spare then
    alias v: entry[s.filter_spare_entry] do
      for f: entry_t do
        v.waits_on[f] := InFlight(f, v.line, s.filter_spare_entry);
      end;
      v.waiting := exists f: entry_t do v.waits_on[f] end;
      if !v.waiting then
        undefine v.waits_on;
      end;
      cover "filter eviction waits for an entry of its line" v.waiting;
      cover "filter eviction waits for two entries"
        v.waiting & exists f: entry_t do exists g: entry_t do f != g & v.waits_on[f] & v.waits_on[g] end end;
      v.phase := Work;
    end;
    AddToWaiting(s.filter_spare_entry);
  end;
end;

procedure SendCompData(e: entry_t);
begin
  alias line: response[entry[e].requester][entry[e].line] do
    assert line.opcode = NoMessage "second response for one request";
    line.opcode := CompData;
    line.resp := entry[e].grant;
    line.data := entry[e].data;
    line.source := e;
  end;
  entry[e].sent := true;
  if entry[e].hit_path then
    entry[e].has_data := false;
    undefine entry[e].data;
  end;

  -- history that nothing reads any more is cleared, so that it does not split states
  entry[e].hit_path := false;
  entry[e].snooped := false;
  if entry[e].opcode = ReadUnique then
    entry[e].grant := UC;
    entry[e].dirty := false;
  end;
end;

-- inbound flits
procedure TakeInbound();
begin
  if rxrsp.valid then
    alias e: entry[rxrsp.flit.source] do
      if rxrsp.flit.opcode = CompAck then
        if !e.valid | e.kind != Request | !e.sent | e.done | e.opcode = WriteBackFull then
          error "CompAck that no entry expects";
        end;
        e.done := true;
      else
        if !e.valid | !e.snooped | !e.targets[rxrsp.cluster] then
          error "snoop answer that no entry expects";
        end;
        e.targets[rxrsp.cluster] := false;
        if e.kind = Request & !e.has_data & !e.readout & !Pending(rxrsp.flit.source) then
          e.read := true;
        end;
      end;
    end;
    undefine rxrsp;
    rxrsp.valid := false;
  end;

  if rxdat.valid then
    alias e: entry[rxdat.flit.source] do
      if rxdat.flit.opcode = SnpRespData then
        if !e.valid | !e.snooped | !e.targets[rxdat.cluster] then
          error "snoop data that no entry expects";
        end;
        e.targets[rxdat.cluster] := false;
        if e.kind = FilterEviction then
          assert writeback_busy & writeback_owner = rxdat.flit.source "eviction data without a buffer";
          writeback_full := true;
          writeback_data := rxdat.flit.data;
          e.to_memory := true;
        else
          assert fill_busy & fill_owner = rxdat.flit.source "snoop data without a fill buffer";
          e.has_data := true;
          e.data := rxdat.flit.data;
          e.dirty := e.dirty | IsDirty(rxdat.flit.resp);
          if e.opcode = ReadShared & !e.fill & IsDirty(rxdat.flit.resp) then
            cover "snooped dirty data with no free way goes to memory" true;
            assert writeback_busy & writeback_owner = rxdat.flit.source "snoop data without a writeback buffer";
            writeback_full := true;
            writeback_data := rxdat.flit.data;
            e.to_memory := true;
          end;
        end;
      else
        if !e.valid | e.kind != Request | e.opcode != WriteBackFull | !e.sent | e.done then
          error "write data that no entry expects";
        end;
        e.done := true;
        if e.discard | rxdat.flit.resp = I then
          cover "write data discarded" true;
          if e.fill then
            error "discarded write data leaves a claimed way";
          end;
        elsif e.fill then
          assert fill_busy & fill_owner = rxdat.flit.source "write data without a fill buffer";
          e.has_data := true;
          e.data := rxdat.flit.data;
        elsif IsDirty(rxdat.flit.resp) then
          cover "dirty write data with no free way goes to memory" true;
          assert writeback_busy & writeback_owner = rxdat.flit.source "write data without a writeback buffer";
          writeback_full := true;
          writeback_data := rxdat.flit.data;
          e.to_memory := true;
        end;
      end;
    end;
    undefine rxdat;
    rxdat.valid := false;
  end;

end;

-- free bank cycle
procedure BankCycle();
var
  count: 0 .. ENTRIES;
begin
  count := 0;
  for f: entry_t do
    alias e: entry[f] do
      if e.valid & e.kind = SlcVictim & e.readout & writeback_busy & writeback_owner = f then
        count := count + 1;
        writeback_data := bank;
        writeback_full := true;
        e.readout := false;
        e.to_memory := true;
      end;
    end;
  end;
  for f: entry_t do
    alias e: entry[f] do
      if e.valid & e.kind = Request & e.readout & fill_busy & fill_owner = f then
        count := count + 1;
        e.has_data := true;
        e.data := bank;
        e.readout := false;
        e.lock := false;
      end;
    end;
  end;
  for f: entry_t do
    alias e: entry[f] do
      if e.valid & e.kind = Request & e.fill & e.has_data & !Pending(f)
         & !exists v: entry_t do entry[v].valid & entry[v].kind = SlcVictim & entry[v].readout end
         & count = 0 then
        count := count + 1;
        bank := e.data;
        e.fill := false;
        e.lock := false;
        e.dirty := false;
        if e.opcode = WriteBackFull then
          e.has_data := false;
          undefine e.data;
        end;
      end;
    end;
  end;
  assert count <= 1 "two bank operations in one cycle";
end;

-- txdat beats
procedure TxdatCycle(hit: boolean; hit_entry: entry_t);
begin
  if tx[0].valid then
    assert credits > 0 "TXDAT beat without a credit";
    credits := credits - 1;
    promised := promised - 1;
    if tx[0].last then
      SendCompData(tx[0].entry);
    end;
  end;
  tx[0] := tx[1];
  tx[1] := tx[2];
  undefine tx[2];
  tx[2].valid := false;

  if hit then
    assert !tx[1].valid "hit beat slot taken";
    tx[1].valid := true;
    tx[1].entry := hit_entry;
    tx[1].last := false;
    tx[2].valid := true;
    tx[2].entry := hit_entry;
    tx[2].last := true;
  end;

  if fill_busy then
    alias e: entry[fill_owner] do
      if e.kind = Request & e.opcode != WriteBackFull & e.has_data & !e.claimed & !Pending(fill_owner)
         & !tx[0].valid & !tx[1].valid & credits >= promised + 2 then
        e.claimed := true;
        if e.opcode = ReadUnique then
          if e.dirty then
            e.grant := UD_PD;
          else
            e.grant := UC;
          end;
        end;
        promised := promised + 2;
        tx[0].valid := true;
        tx[0].entry := fill_owner;
        tx[0].last := false;
        tx[1].valid := true;
        tx[1].entry := fill_owner;
        tx[1].last := true;
      end;
    end;
  end;
end;

procedure Clock(issue: boolean; r: entry_t; is_replay: boolean);
var
  next: stage_t;
  hit: boolean;
  hit_entry: entry_t;
  bank_free: boolean;
begin
  ClearStage(next);
  bank_free := !HitBank(s4) & !bank_half1;
  hit := HitBank(s4);
  if hit then
    hit_entry := s4.entry;
  end;

  if s2.valid & s2.live then
    Lookup(s2);
  end;
  if s4.valid then
    WriteRows(s4);
  end;
  if s3.valid then
    AllocateVictims(s3);
  end;
  if issue then
    Issue(r, is_replay, next);
  end;
  if bank_free then
    BankCycle();
  end;
  TxdatCycle(hit, hit_entry);
  TakeInbound();

  bank_half1 := hit;
  s4 := s3;
  s3 := s2;
  s2 := next;
  issued[3] := issued[2];
  issued[2] := issued[1];
  issued[1] := issue;

  -- data of an invalid way that nothing will read is dropped, so that it does not split states
  if !tag.valid & !(s2.valid & s2.live) & !(s3.valid & s3.live) & !(s4.valid & s4.live)
     & !exists f: entry_t do entry[f].valid & (entry[f].readout | entry[f].fill) end then
    undefine bank;
  end;
end;

rule "clock, queue head issues"
  HeadEligible()
==>
begin
  Clock(true, FirstFree(), false);
end;

ruleset r: entry_t do
  rule "clock, replay issues"
    ReplayEligible(r)
  ==>
  begin
    Clock(true, r, true);
  end;
end;

rule "clock, nothing issues"
  !HeadEligible() & !exists r: entry_t do ReplayEligible(r) end
==>
var
  r: entry_t;
begin
  undefine r;
  Clock(false, r, false);
end;

-- home: entry actions between clock edges

ruleset f: entry_t do

  -- read data has first claim on a free fill buffer, and an entry that needs both kinds takes both at once
  rule "entry takes fill buffer"
    entry[f].valid & entry[f].phase = Work & entry[f].wants_fill & !fill_busy & !pool_held
    & read_count = 0 & !(entry[f].wants_writeback & writeback_busy)
  ==>
  begin
    fill_busy := true;
    fill_owner := f;
    entry[f].wants_fill := false;
    if entry[f].wants_writeback then
      cover "fill and writeback buffers taken together" true;
      writeback_busy := true;
      writeback_owner := f;
      writeback_full := false;
      entry[f].wants_writeback := false;
    end;
  end;

  -- a buffer taken for a snoop that brought no data goes back before the AR
  rule "entry gives up fill buffer before its read"
    fill_busy & fill_owner = f & entry[f].read & !entry[f].has_data
  ==>
  begin
    cover "fill buffer given up before the read" true;
    fill_busy := false;
    undefine fill_owner;
  end;

  rule "entry sends AR"
    entry[f].valid & entry[f].phase = Work & entry[f].read & !InReadOrder(f)
    & !(fill_busy & fill_owner = f)
  ==>
  begin
    assert read_count < READS "more reads in flight than the model holds";
    reads[read_count] := f;
    read_count := read_count + 1;
  end;

  rule "entry takes writeback buffer"
    entry[f].valid & entry[f].phase = Work & !writeback_busy
    & ((entry[f].wants_writeback & !entry[f].wants_fill)
       | (entry[f].kind = SlcVictim & entry[f].readout)
       | (entry[f].kind = FilterEviction & !entry[f].waiting & !entry[f].snooped))
  ==>
  begin
    writeback_busy := true;
    writeback_owner := f;
    writeback_full := false;
    entry[f].wants_writeback := false;
  end;

  rule "entry sends snoops"
    entry[f].valid & entry[f].phase = Work & Pending(f) & !entry[f].snooped & !entry[f].waiting
    & !entry[f].wants_fill & !entry[f].wants_writeback
    & (entry[f].kind = FilterEviction -> (writeback_busy & writeback_owner = f))
  ==>
  begin
    entry[f].snooped := true;
    for d: cluster_t do
      if entry[f].targets[d] then
        assert snoop[d][entry[f].line].opcode = NoSnoop "two snoops for one line at one cluster";
        snoop[d][entry[f].line].source := f;
        if entry[f].kind = FilterEviction then
          snoop[d][entry[f].line].opcode := SnpCleanInvalid;
        elsif entry[f].opcode = ReadShared then
          snoop[d][entry[f].line].opcode := SnpShared;
        else
          snoop[d][entry[f].line].opcode := SnpUnique;
        end;
      end;
    end;
  end;

  rule "entry sends CompDBIDResp"
    entry[f].valid & entry[f].phase = Work & entry[f].kind = Request
    & entry[f].opcode = WriteBackFull & !entry[f].sent
    & !entry[f].wants_fill & !entry[f].wants_writeback
  ==>
  begin
    alias line: response[entry[f].requester][entry[f].line] do
      assert line.opcode = NoMessage "second response for one request";
      line.opcode := CompDBIDResp;
      line.resp := I;
      line.source := f;
    end;
    entry[f].sent := true;
  end;

  rule "entry releases fill buffer"
    fill_busy & fill_owner = f & entry[f].done & !entry[f].fill
  ==>
  begin
    fill_busy := false;
    undefine fill_owner;
    entry[f].has_data := false;
    entry[f].claimed := false;
    undefine entry[f].data;
  end;

  rule "entry releases unused writeback buffer"
    writeback_busy & writeback_owner = f & !writeback_full
    & ((entry[f].kind = Request & (entry[f].done | (entry[f].snooped & !Pending(f))))
       | (entry[f].kind = FilterEviction & entry[f].snooped & !Pending(f)))
  ==>
  begin
    writeback_busy := false;
    undefine writeback_owner;
  end;

  rule "entry retires"
    entry[f].valid & entry[f].phase = Work & entry[f].kind != Spare
    & !Pending(f) & !entry[f].read & !entry[f].fill & !entry[f].readout & !entry[f].to_memory
    & !entry[f].b_pending & !entry[f].wants_fill & !entry[f].wants_writeback & !entry[f].waiting
    & !(fill_busy & fill_owner = f) & !(writeback_busy & writeback_owner = f)
    & (entry[f].kind != Request | entry[f].done)
    & (entry[f].kind != FilterEviction | entry[f].snooped | !exists d: cluster_t do entry[f].targets[d] end)
  ==>
  begin
    Retire(f);
  end;

end;

-- properties

function UniqueInFlight(x: line_t): boolean;
begin
  return exists c: cluster_t do
    cluster[c][x].state = UC | cluster[c][x].state = UD
    | (response[c][x].opcode = CompData & response[c][x].resp != SC)
  end;
end;

function WayHoldsData(): boolean;
begin
  return tag.valid & !LockHeld();
end;

function DirtyHeld(x: line_t): boolean;
begin
  if !isundefined(bank) & bank = latest[x]
     & ((tag.valid & tag.line = x & tag.dirty)
        | (s3.valid & s3.slc_victim & s3.slc_victim_line = x)
        | (s4.valid & s4.slc_victim & s4.slc_victim_line = x)) then
    return true;
  end;
  if writeback_busy & writeback_full & entry[writeback_owner].line = x & writeback_data = latest[x] then
    return true;
  end;
  for f: entry_t do
    if entry[f].valid & entry[f].kind != Spare & entry[f].line = x then
      if entry[f].has_data & (entry[f].dirty | entry[f].fill) & entry[f].data = latest[x] then
        return true;
      end;
      if entry[f].readout & !isundefined(bank) & bank = latest[x] then
        return true;
      end;
    end;
  end;
  for c: cluster_t do
    if cluster[c][x].state = UD then
      return true;
    end;
    if response[c][x].opcode = CompData & response[c][x].resp = UD_PD & response[c][x].data = latest[x] then
      return true;
    end;
  end;
  if rxdat.valid & rxdat.line = x & IsDirty(rxdat.flit.resp) & rxdat.flit.data = latest[x] then
    return true;
  end;
  return false;
end;

invariant "single writer"
  forall x: line_t do forall c: cluster_t do
    (cluster[c][x].state = UC | cluster[c][x].state = UD)
    -> forall d: cluster_t do d = c | cluster[d][x].state = I end
  end end;

invariant "slc holds no line a cluster may hold unique"
  WayHoldsData() -> !UniqueInFlight(tag.line);

invariant "cluster copies are current"
  forall x: line_t do forall c: cluster_t do
    cluster[c][x].state != I -> cluster[c][x].data = latest[x]
  end end;

invariant "slc copy is current"
  WayHoldsData() -> bank = latest[tag.line];

invariant "no dirty data lost"
  forall x: line_t do
    memory[x] = latest[x] | DirtyHeld(x)
  end;
