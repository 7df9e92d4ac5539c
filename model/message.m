-- foix-hce coherence protocol at message level, one line

const
  AGENT_COUNT: 2;
  VERSION_COUNT: 4;

type
  Agent: scalarset(AGENT_COUNT);
  Version: 0..VERSION_COUNT-1;
  State: enum { Invalid, Shared, Exclusive, Modified };

  AgentOp: enum { AgentRead, AgentOwn, AgentEvict };
  DeviceOp: enum { RdCurr, RdOwn, RdShared, RdAny, RdOwnNoData,
                   CleanEvict, DirtyEvict, CleanEvictNoData };
  SnoopOp: enum { SnpData, SnpInv };
  DeviceRsp: enum { RspIHitI, RspIHitSE, RspSHitSE, RspSFwdM, RspIFwdM };
  HostRsp: enum { GoI, GoS, GoE, GoWritePull, GoWritePullDrop };
  BackOp: enum { BISnpCur, BISnpData, BISnpInv };
  BackRsp: enum { BIRspI, BIRspS, BIRspE };
  EntryKind: enum { AgentSnoop, VictimSnoop, WritePull };

  -- directory way of the line
  Line: record
    valid: boolean;
    agent: array [Agent] of State;
    device: State;
    version: Version;
    busy: boolean;
  end;

  -- pending-line entry
  Entry: record
    valid: boolean;
    kind: EntryKind;
    snoop: SnoopOp;
    device_was: State;
    requester: Agent;
    expected: Version;
    bogus: boolean;
    has_rsp: boolean;
    rsp: DeviceRsp;
    has_data: boolean;
  end;

  AgentRequest: record
    full: boolean;
    op: AgentOp;
  end;

  -- device cache and its outstanding exchanges
  Device: record
    state: State;
    version: Version;
    busy: boolean;
    op: DeviceOp;
    wait_go: boolean;
    wait_data: boolean;
    back_snoop: boolean;
  end;

  -- channels, one slot each
  D2HReq: record full: boolean; op: DeviceOp; end;
  D2HRsp: record full: boolean; op: DeviceRsp; end;
  D2HData: record full: boolean; bogus: boolean; version: Version; end;
  H2DReq: record full: boolean; op: SnoopOp; behind_go: boolean; end;
  H2DRsp: record full: boolean; op: HostRsp; version: Version; end;
  H2DData: record full: boolean; version: Version; current: boolean; end;
  BISnp: record full: boolean; op: BackOp; end;
  BIRsp: record full: boolean; op: BackRsp; end;

var
  line: Line;
  entry: Entry;
  request: array [Agent] of AgentRequest;
  device: Device;
  d2h_req: D2HReq;
  d2h_rsp: D2HRsp;
  d2h_data: D2HData;
  h2d_req: H2DReq;
  h2d_rsp: H2DRsp;
  h2d_data: H2DData;
  bisnp: BISnp;
  birsp: BIRsp;

  -- version of the newest value of the line, wherever it is
  latest: Version;

-- functions

function Next(v: Version): Version;
begin
  return (v + 1) % VERSION_COUNT;
end;

function AgentState(a: Agent): State;
begin
  if line.valid then
    return line.agent[a];
  endif;
  return Invalid;
end;

function IsEvict(op: DeviceOp): boolean;
begin
  return op = CleanEvict | op = DirtyEvict | op = CleanEvictNoData;
end;

function Forwards(rsp: DeviceRsp): boolean;
begin
  return rsp = RspSFwdM | rsp = RspIFwdM;
end;

-- a device with an eviction outstanding may no longer use the line
function DeviceHolds(): boolean;
begin
  return device.state != Invalid & !(device.busy & IsEvict(device.op));
end;

function AnyAgentHolds(): boolean;
begin
  return exists b: Agent do AgentState(b) != Invalid endexists;
end;

function OthersHold(a: Agent): boolean;
begin
  return line.device != Invalid
       | exists b: Agent do b != a & line.agent[b] != Invalid endexists;
end;

function EntryDone(): boolean;
begin
  if entry.kind = WritePull then
    return entry.has_data;
  endif;
  return entry.has_rsp & (entry.has_data | !Forwards(entry.rsp));
end;

function VictimPending(): boolean;
begin
  return entry.valid & entry.kind = VictimSnoop & !entry.has_rsp;
end;

-- egress

procedure SendGo(op: HostRsp);
begin
  assert !h2d_rsp.full "H2D response slot taken";
  h2d_rsp.full := true;
  h2d_rsp.op := op;
  if op = GoE then
    h2d_rsp.version := line.version;
  endif;
end;

procedure SendData(v: Version);
begin
  assert !h2d_data.full "H2D data slot taken";
  h2d_data.full := true;
  h2d_data.version := v;
  h2d_data.current := v = latest;
end;

procedure SendSnoop(op: SnoopOp);
begin
  assert !h2d_req.full "H2D request slot taken";
  h2d_req.full := true;
  h2d_req.op := op;
  h2d_req.behind_go := h2d_rsp.full;
end;

-- directory updates

procedure Allocate();
begin
  line.valid := true;
  for b: Agent do
    line.agent[b] := Invalid;
  endfor;
  line.device := Invalid;
  line.version := 0;
  line.busy := false;
  latest := 0;
end;

procedure DemoteAgents();
begin
  for b: Agent do
    if line.agent[b] = Exclusive | line.agent[b] = Modified then
      line.agent[b] := Shared;
    endif;
  endfor;
end;

procedure InvalidateAgents();
begin
  for b: Agent do
    line.agent[b] := Invalid;
  endfor;
end;

procedure GrantRead(a: Agent);
begin
  assert line.version = latest "agent reads a stale version";
  if line.agent[a] = Invalid then
    for b: Agent do
      if b != a & (line.agent[b] = Exclusive | line.agent[b] = Modified) then
        line.agent[b] := Shared;
      endif;
    endfor;
    if OthersHold(a) then
      line.agent[a] := Shared;
    else
      line.agent[a] := Exclusive;
    endif;
  endif;
end;

procedure GrantOwn(a: Agent);
begin
  assert line.version = latest "agent writes over a stale version";
  assert line.device = Invalid "ownership granted while the device holds the line";
  for b: Agent do
    if b != a then
      line.agent[b] := Invalid;
    endif;
  endfor;
  line.agent[a] := Modified;
  line.version := Next(line.version);
  latest := line.version;
end;

procedure OpenEntry(kind: EntryKind);
begin
  assert !entry.valid "second entry for the line";
  entry.valid := true;
  entry.kind := kind;
  entry.has_rsp := false;
  entry.has_data := false;
end;

procedure FreeEntry();
begin
  if entry.kind = VictimSnoop then
    latest := 0;
  endif;
  undefine entry;
  entry.valid := false;
end;

procedure ClearAgent(a: Agent);
begin
  undefine request[a];
  request[a].full := false;
end;

-- device bookkeeping

procedure DeviceComplete();
begin
  if !device.wait_go & !device.wait_data then
    device.busy := false;
    undefine device.op;
    undefine device.wait_go;
    undefine device.wait_data;
  endif;
end;

procedure DeviceInvalid();
begin
  device.state := Invalid;
  undefine device.version;
end;

function CanIssue(op: DeviceOp): boolean;
begin
  switch device.state
  case Invalid:
    return op = RdCurr | op = RdShared | op = RdAny | op = RdOwn | op = RdOwnNoData;
  case Shared:
    return op = RdOwn | op = RdOwnNoData | op = CleanEvict | op = CleanEvictNoData;
  case Exclusive:
    return op = CleanEvict | op = CleanEvictNoData;
  case Modified:
    return op = DirtyEvict;
  endswitch;
  return false;
end;

function Answers(op: SnoopOp; rsp: DeviceRsp): boolean;
begin
  switch device.state
  case Invalid:
    return rsp = RspIHitI;
  case Shared, Exclusive:
    return rsp = RspIHitSE | (op = SnpData & rsp = RspSHitSE);
  case Modified:
    return rsp = RspIFwdM | (op = SnpData & rsp = RspSFwdM);
  endswitch;
  return false;
end;

function Accepted(rsp: DeviceRsp): boolean;
begin
  if rsp = RspIHitI | rsp = RspIHitSE then
    return true;
  endif;
  if entry.snoop = SnpInv then
    return rsp = RspIFwdM & entry.device_was = Exclusive;
  endif;
  return rsp = RspSHitSE
       | (Forwards(rsp) & entry.device_was = Exclusive);
end;

-- reset state

startstate
begin
  undefine line;
  line.valid := false;
  line.busy := false;
  undefine entry;
  entry.valid := false;
  for a: Agent do
    undefine request[a];
    request[a].full := false;
  endfor;
  undefine device;
  device.state := Invalid;
  device.busy := false;
  device.back_snoop := false;
  undefine d2h_req;
  d2h_req.full := false;
  undefine d2h_rsp;
  d2h_rsp.full := false;
  undefine d2h_data;
  d2h_data.full := false;
  undefine h2d_req;
  h2d_req.full := false;
  undefine h2d_rsp;
  h2d_rsp.full := false;
  undefine h2d_data;
  h2d_data.full := false;
  undefine bisnp;
  bisnp.full := false;
  undefine birsp;
  birsp.full := false;
  latest := 0;
end;

-- agents

ruleset a: Agent; op: AgentOp do
  rule "agent request"
    !request[a].full
  ==>
  begin
    request[a].full := true;
    request[a].op := op;
  end;
endruleset;

-- agent request at S4

ruleset a: Agent do
  rule "host agent request"
    request[a].full & !entry.valid
  ==>
  begin
    switch request[a].op
    case AgentRead:
      if !line.valid then
        Allocate();
      endif;
      if line.agent[a] = Invalid & line.device = Exclusive then
        OpenEntry(AgentSnoop);
        entry.snoop := SnpData;
        entry.requester := a;
        entry.device_was := line.device;
        entry.expected := Next(line.version);
        line.busy := true;
        SendSnoop(SnpData);
      else
        GrantRead(a);
        ClearAgent(a);
      endif;

    case AgentOwn:
      if !line.valid then
        Allocate();
      endif;
      if line.device != Invalid then
        OpenEntry(AgentSnoop);
        entry.snoop := SnpInv;
        entry.requester := a;
        entry.device_was := line.device;
        entry.expected := Next(line.version);
        line.busy := true;
        SendSnoop(SnpInv);
      else
        GrantOwn(a);
        ClearAgent(a);
      endif;

    case AgentEvict:
      if line.valid then
        line.agent[a] := Invalid;
      endif;
      ClearAgent(a);
    endswitch;
  end;
endruleset;

-- device request at S4

rule "host device request"
  d2h_req.full & !entry.valid
==>
begin
  if !line.valid & (d2h_req.op = RdShared | d2h_req.op = RdAny
                    | d2h_req.op = RdOwn | d2h_req.op = RdOwnNoData) then
    Allocate();
  endif;

  switch d2h_req.op
  case RdShared:
    DemoteAgents();
    line.device := Shared;
    SendGo(GoS);
    SendData(line.version);

  case RdAny:
    DemoteAgents();
    if AnyAgentHolds() then
      line.device := Shared;
      SendGo(GoS);
    else
      line.device := Exclusive;
      SendGo(GoE);
    endif;
    SendData(line.version);

  case RdOwn:
    InvalidateAgents();
    line.device := Exclusive;
    SendGo(GoE);
    SendData(line.version);

  case RdOwnNoData:
    InvalidateAgents();
    line.device := Exclusive;
    SendGo(GoE);

  case RdCurr:
    if line.valid then
      SendData(line.version);
    else
      SendData(0);
    endif;

  case CleanEvict, CleanEvictNoData:
    if line.valid then
      line.device := Invalid;
    endif;
    if d2h_req.op = CleanEvict then
      SendGo(GoWritePullDrop);
    else
      SendGo(GoI);
    endif;

  case DirtyEvict:
    OpenEntry(WritePull);
    if line.valid & line.device = Exclusive then
      entry.bogus := false;
      entry.expected := Next(line.version);
      line.busy := true;
    else
      -- A pull that expects bogus data gets no retirement pass and sets no busy,
      -- so its state is written now.
      entry.bogus := true;
      if line.valid then
        if line.device = Shared then
          cover "DirtyEvict finds the device at S" true;
        else
          cover "DirtyEvict finds the device at I" true;
        endif;
        line.device := Invalid;
      else
        cover "DirtyEvict misses" true;
      endif;
    endif;
    SendGo(GoWritePull);
  endswitch;

  undefine d2h_req;
  d2h_req.full := false;
end;

-- BISnp at S4

rule "host back-invalidate snoop"
  bisnp.full & !entry.valid
==>
begin
  assert !birsp.full "BIRsp slot taken";
  birsp.full := true;
  birsp.op := BIRspI;
  if line.valid then
    switch bisnp.op
    case BISnpInv:
      if exists b: Agent do line.agent[b] = Modified endexists then
        cover "BISnpInv takes a line from an agent in M" true;
      endif;
      InvalidateAgents();

    case BISnpData:
      DemoteAgents();
      if AnyAgentHolds() then
        birsp.op := BIRspS;
      endif;

    case BISnpCur:
      if exists b: Agent do line.agent[b] = Exclusive | line.agent[b] = Modified endexists then
        birsp.op := BIRspE;
      elsif AnyAgentHolds() then
        birsp.op := BIRspS;
      endif;
    endswitch;
  endif;
  undefine bisnp;
  bisnp.full := false;
end;

-- A miss to another line of the set may take this way whenever it is not busy.

rule "host victim"
  line.valid & !line.busy
==>
begin
  if line.device != Invalid then
    OpenEntry(VictimSnoop);
    entry.snoop := SnpInv;
    entry.device_was := line.device;
    entry.expected := Next(line.version);
    SendSnoop(SnpInv);
  else
    latest := 0;
  endif;
  undefine line;
  line.valid := false;
  line.busy := false;
end;

-- snoop response at the host

rule "host device response"
  d2h_rsp.full
==>
begin
  assert entry.valid "response without an entry";
  assert entry.kind != WritePull & !entry.has_rsp "response the entry does not expect";
  assert Accepted(d2h_rsp.op) "response not accepted for this snoop";
  assert !entry.has_data | Forwards(d2h_rsp.op) "data before a response that carries none";
  entry.has_rsp := true;
  entry.rsp := d2h_rsp.op;
  undefine d2h_rsp;
  d2h_rsp.full := false;
  if entry.kind = VictimSnoop & EntryDone() then
    FreeEntry();
  endif;
end;

-- device data and payload check

rule "host device data"
  d2h_data.full
==>
begin
  assert entry.valid "data without an entry";
  assert !entry.has_data "second data for an entry";
  if entry.kind = WritePull then
    assert d2h_data.bogus = entry.bogus "bogus flag not as expected";
  else
    assert !entry.has_rsp | Forwards(entry.rsp) "data after a response that carries none";
    assert !d2h_data.bogus "bogus data on a snoop";
  endif;
  if !d2h_data.bogus then
    assert d2h_data.version = entry.expected "payload version mismatch";
  endif;
  entry.has_data := true;
  undefine d2h_data;
  d2h_data.full := false;
  if entry.kind = WritePull & entry.bogus then
    FreeEntry();
  elsif entry.kind = VictimSnoop & EntryDone() then
    FreeEntry();
  endif;
end;

-- retirement pass

rule "host retirement pass"
  entry.valid & entry.kind != VictimSnoop & !(entry.kind = WritePull & entry.bogus) & EntryDone()
==>
begin
  assert line.valid & line.busy "retirement of a line that left the directory";
  if entry.kind = WritePull then
    line.version := entry.expected;
    line.device := Invalid;
  else
    switch entry.rsp
    case RspIHitI, RspIHitSE:
      line.device := Invalid;
    case RspSHitSE:
      line.device := Shared;
    case RspSFwdM:
      line.device := Shared;
      line.version := entry.expected;
    case RspIFwdM:
      line.device := Invalid;
      line.version := entry.expected;
    endswitch;
    if request[entry.requester].op = AgentRead then
      GrantRead(entry.requester);
    else
      GrantOwn(entry.requester);
    endif;
    ClearAgent(entry.requester);
  endif;
  line.busy := false;
  FreeEntry();
end;

-- device requests, silent drop and writes

ruleset op: DeviceOp do
  rule "device request"
    !device.busy & CanIssue(op)
  ==>
  begin
    assert !d2h_req.full "D2H request slot taken";
    d2h_req.full := true;
    d2h_req.op := op;
    device.busy := true;
    device.op := op;
    device.wait_go := op != RdCurr;
    device.wait_data := op = RdCurr | op = RdShared | op = RdAny | op = RdOwn;
  end;
endruleset;

rule "device drops a clean line"
  !device.busy & (device.state = Shared | device.state = Exclusive)
==>
begin
  DeviceInvalid();
end;

rule "device writes"
  !device.busy & device.state = Exclusive
==>
begin
  assert device.version = latest "device writes over a stale version";
  device.state := Modified;
  device.version := Next(device.version);
  latest := device.version;
end;

-- The device answers a snoop from its current state whatever it has outstanding,
-- and the snoop waits only for an earlier GO.

ruleset rsp: DeviceRsp do
  rule "device answers a snoop"
    h2d_req.full & !(h2d_req.behind_go & h2d_rsp.full) & Answers(h2d_req.op, rsp)
  ==>
  begin
    assert !d2h_rsp.full "D2H response slot taken";
    d2h_rsp.full := true;
    d2h_rsp.op := rsp;
    if Forwards(rsp) then
      assert !d2h_data.full "D2H data slot taken";
      d2h_data.full := true;
      d2h_data.bogus := false;
      d2h_data.version := device.version;
    endif;
    if device.busy & device.op = DirtyEvict & rsp = RspSFwdM then
      cover "DirtyEvict crosses SnpData, RspSFwdM" true;
    endif;
    if device.busy & device.op = CleanEvict then
      cover "CleanEvict crosses a snoop" true;
    endif;
    if rsp = RspSHitSE | rsp = RspSFwdM then
      device.state := Shared;
    else
      DeviceInvalid();
    endif;
    undefine h2d_req;
    h2d_req.full := false;
  end;
endruleset;

-- GO at the device

rule "device receives a host response"
  h2d_rsp.full
==>
begin
  assert device.busy & device.wait_go "host response without a request";
  switch device.op
  case RdShared:
    assert h2d_rsp.op = GoS "RdShared needs GO-S";
    device.state := Shared;
  case RdAny:
    assert h2d_rsp.op = GoS | h2d_rsp.op = GoE "RdAny needs GO-S or GO-E";
    if h2d_rsp.op = GoS then
      device.state := Shared;
    else
      device.state := Exclusive;
    endif;
  case RdOwn:
    assert h2d_rsp.op = GoE "RdOwn needs GO-E";
    device.state := Exclusive;
  case RdOwnNoData:
    -- the device will write the whole line, so it takes the version from the grant
    assert h2d_rsp.op = GoE "RdOwnNoData needs GO-E";
    device.state := Exclusive;
    device.version := h2d_rsp.version;
  case CleanEvict:
    assert h2d_rsp.op = GoWritePullDrop "CleanEvict needs GO_WritePull_Drop";
    DeviceInvalid();
  case CleanEvictNoData:
    assert h2d_rsp.op = GoI "CleanEvictNoData needs GO-I";
    DeviceInvalid();
  case DirtyEvict:
    assert h2d_rsp.op = GoWritePull "DirtyEvict needs GO_WritePull";
    assert !d2h_data.full "D2H data slot taken";
    d2h_data.full := true;
    d2h_data.bogus := device.state != Modified;
    if device.state = Modified then
      d2h_data.version := device.version;
    else
      cover "DirtyEvict data is bogus" true;
    endif;
    DeviceInvalid();
  endswitch;
  undefine h2d_rsp;
  h2d_rsp.full := false;
  device.wait_go := false;
  DeviceComplete();
end;

-- H2D data at the device

rule "device receives data"
  h2d_data.full
==>
begin
  assert device.busy & device.wait_data "data without a read";
  if device.op = RdCurr then
    assert h2d_data.current "RdCurr returns a stale version";
  elsif device.wait_go | device.state != Invalid then
    assert h2d_data.version = latest "device reads a stale version";
    device.version := h2d_data.version;
  endif;
  undefine h2d_data;
  h2d_data.full := false;
  device.wait_data := false;
  DeviceComplete();
end;

-- back-invalidate snoops

ruleset op: BackOp do
  rule "device back-invalidate snoop"
    !device.back_snoop
  ==>
  begin
    assert !bisnp.full "BISnp slot taken";
    bisnp.full := true;
    bisnp.op := op;
    device.back_snoop := true;
  end;
endruleset;

rule "device receives BIRsp"
  birsp.full
==>
begin
  assert device.back_snoop "BIRsp without a BISnp";
  undefine birsp;
  birsp.full := false;
  device.back_snoop := false;
end;

-- properties

invariant "single writer"
  (exists b: Agent do AgentState(b) = Exclusive | AgentState(b) = Modified endexists
   | (DeviceHolds() & (device.state = Exclusive | device.state = Modified)))
  ->
  ((DeviceHolds() & !AnyAgentHolds())
   | (!DeviceHolds()
      & exists b: Agent do
          AgentState(b) != Invalid
          & forall c: Agent do c = b | AgentState(c) = Invalid endforall
        endexists));

invariant "directory covers the device"
  DeviceHolds()
  ->
  (VictimPending()
   | (line.valid
      & (line.device = Exclusive
         | (line.device = Shared & device.state = Shared))));

invariant "busy only with an entry"
  line.busy -> entry.valid;

invariant "directory version is current"
  (line.valid & !entry.valid)
  ->
  ((device.state = Modified & latest = Next(line.version))
   | (device.state != Modified & latest = line.version));

liveness "every request completes"
  !entry.valid & !device.busy & !device.back_snoop
  & forall a: Agent do !request[a].full endforall;

cover "snoop waits behind a GO" h2d_req.full & h2d_req.behind_go & h2d_rsp.full;

cover "data ahead of its response" entry.valid & entry.has_data & !entry.has_rsp;

cover "RdOwn snoops a device in E, RspIFwdM"
  entry.valid & entry.kind = AgentSnoop & entry.snoop = SnpInv
  & entry.device_was = Exclusive & entry.has_rsp & entry.rsp = RspIFwdM;
