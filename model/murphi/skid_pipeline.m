-- SIZES
const
  SKID_DEPTH : 1;
  CREDIT_INIT_0 : 1;                 -- control class
  CREDIT_INIT_1 : 1;                 -- data class
  CREDIT_MAX : 2;
  RELEASE_CYCLES : 5;                -- credit pulse in t, flit on out_flit in t+5
  DR1_BOUND : 0;                     -- cycles a credited class may wait beside a parked one

type
  Input : 0..1;
  Class : 0..1;
  Seq : 0..CREDIT_MAX;
  Count : -1..CREDIT_MAX;
  SkidIndex : 0..SKID_DEPTH-1;
  Occupancy : 0..SKID_DEPTH;
  Mask : 0..2;
  Held : 0..CREDIT_MAX;
  Remain : 0..RELEASE_CYCLES;
  Wait : 0..DR1_BOUND+1;
  Inside : 0..2*CREDIT_MAX+2;

  Source : enum { NONE, FROM_SKID, FROM_XBAR };

  Flit : record
    cls : Class;
    seq : Seq;                       -- match order within the class
    parked : boolean;                -- has been through a skid entry
  end;

  Stage : record
    valid : boolean;
    input : Input;
    cls : Class;
    seq : Seq;
    credited : boolean;
  end;

  PortFlit : record
    valid : boolean;
    flit : Flit;
  end;

  Command : record
    out : Source;
    outEntry : SkidIndex;
    outClass : Class;
    xbarInput : Input;
    load : boolean;
    loadEntry : SkidIndex;
  end;

  FlitCtlEntry : record
    occupied : boolean;
    cls : Class;
    credited : boolean;
    age : SkidIndex;                 -- 0 is the oldest
  end;

  Release : record
    active : boolean;
    seq : Seq;
    remain : Remain;
  end;

var
  -- REQUEST TRACKER
  headValid : array [Input] of array [Class] of boolean;
  headMask : array [Input] of array [Class] of Mask;

  -- ALLOCATOR
  rrPtr : array [Class] of Input;
  match1 : Stage;                    -- match of the previous cycle, gnt_* on the pins

  -- CREDIT COUNTERS
  count : array [Class] of Count;
  stop : array [Class] of boolean;
  low : array [Class] of boolean;
  creditPulse : array [Class] of boolean;

  -- FLIT CONTROL
  waiting : Occupancy;
  match2 : Stage;                    -- classified match, decided this cycle
  flitCtl : array [SkidIndex] of FlitCtlEntry;
  command1 : Command;                -- top command register
  command2 : Command;                -- tile command register

  -- INPUT PORTS
  portGrant : array [Input] of PortFlit;   -- A+2
  inFlit : array [Input] of PortFlit;      -- A+3
  tileIn : array [Input] of PortFlit;      -- A+4, tile input register

  -- TILE OUTPUT
  tileSkid : array [SkidIndex] of PortFlit;
  outValid : boolean;
  outClass : Class;
  outFlit : Flit;

  -- FAR END
  buffered : array [Class] of Held;

  -- CHECKERS
  matchSeq : array [Class] of Seq;
  expectSeq : array [Class] of Seq;
  waitingFlit : array [Class] of boolean;
  waitingSeq : array [Class] of Seq;
  release : array [Class] of Release;
  dr1Wait : array [Class] of Wait;

function creditInit(c : Class) : Count;
begin
  if c = 0 then return CREDIT_INIT_0; else return CREDIT_INIT_1; endif;
end;

function otherClass(c : Class) : Class;
begin
  if c = 0 then return 1; else return 0; endif;
end;

function bit(value : 0..15; position : 0..3) : boolean;
begin
  switch position
    case 0: return value % 2 = 1;
    case 1: return (value / 2) % 2 = 1;
    case 2: return (value / 4) % 2 = 1;
  else
    return (value / 8) % 2 = 1;
  endswitch;
end;

-- Flits of a class between grant and out_flit, with match1 left out because its
-- decrement has not reached the count yet.
function inside(c : Class) : Inside;
var n : Inside;
begin
  n := 0;
  for i : Input do
    if portGrant[i].valid then if portGrant[i].flit.cls = c then n := n + 1; endif; endif;
    if inFlit[i].valid then if inFlit[i].flit.cls = c then n := n + 1; endif; endif;
    if tileIn[i].valid then if tileIn[i].flit.cls = c then n := n + 1; endif; endif;
  endfor;
  for e : SkidIndex do
    if tileSkid[e].valid then if tileSkid[e].flit.cls = c then n := n + 1; endif; endif;
  endfor;
  if outValid then if outClass = c then n := n + 1; endif; endif;
  return n;
end;

-- ALLOCATOR RULES
function live(i : Input; c : Class) : boolean;
begin
  return headValid[i][c] & headMask[i][c] = 0;
end;

function allowed(c : Class) : boolean;
begin
  return !stop[c]
         & (waiting < SKID_DEPTH
            | !low[c]
            | !(match1.valid & match1.cls = c));
end;

function eligible(i : Input; c : Class) : boolean;
begin
  return live(i, c)
         & !(match1.valid & match1.input = i & match1.cls = c)
         & allowed(c);
end;

function classEligible(c : Class) : boolean;
begin
  return exists i : Input do eligible(i, c) endexists;
end;

-- FLIT CONTROL TABLE
function flitCtlOccupied() : Occupancy;
var n : Occupancy;
begin
  n := 0;
  for e : SkidIndex do
    if flitCtl[e].occupied then n := n + 1; endif;
  endfor;
  return n;
end;

function tileOccupied() : Occupancy;
var n : Occupancy;
begin
  n := 0;
  for e : SkidIndex do
    if tileSkid[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clearFlitCtl(e : SkidIndex);
begin
  flitCtl[e].occupied := false;
  undefine flitCtl[e].cls;
  undefine flitCtl[e].credited;
  undefine flitCtl[e].age;
end;

procedure clearTileSkid(e : SkidIndex);
begin
  tileSkid[e].valid := false;
  undefine tileSkid[e].flit;
end;

procedure clearPort(var p : PortFlit);
begin
  p.valid := false;
  undefine p.flit;
end;

procedure clearStage(var s : Stage);
begin
  s.valid := false;
  undefine s.input;
  undefine s.cls;
  undefine s.seq;
  undefine s.credited;
end;

procedure clearCommand(var k : Command);
begin
  k.out := NONE;
  undefine k.outEntry;
  undefine k.outClass;
  undefine k.xbarInput;
  k.load := false;
  undefine k.loadEntry;
end;

-- CLOCK
ruleset heads : 0..15; pulses : 0..3 do
rule "clock"
  -- a new head only on an empty VC or in cycle A+2 of its grant
  (forall i : Input do forall c : Class do
     bit(heads, 2 * i + c)
     -> (headMask[i][c] = 1 | (headMask[i][c] = 0 & !headValid[i][c]))
   endforall endforall)
  -- a credit only for a place that the output buffer holds
  & (forall c : Class do bit(pulses, c) -> buffered[c] > 0 endforall)
==>
var m : Stage;
var pick : Class;
var hasCredit : boolean;
var credited : boolean;
var decision : Command;
var best : SkidIndex;
var found : boolean;
var released : array [Class] of boolean;
var nextCount : array [Class] of Count;
var nextWaiting : 0..SKID_DEPTH+2;
var nextTileIn : array [Input] of PortFlit;
var arrived : boolean;
var leaving : Flit;
begin
  -- FAR END AND CHECKS ON out_flit
  if outValid then
    if outFlit.cls != outClass then
      error "out_class does not match the flit";
    endif;
    if buffered[outClass] >= creditInit(outClass) then
      error "flit left the output without a credit";
    endif;
    if outFlit.seq != expectSeq[outClass] then
      error "flits of one class left out of match order";
    endif;
    expectSeq[outClass] := (expectSeq[outClass] + 1) % (CREDIT_MAX + 1);
  endif;
  for c : Class do
    buffered[c] := buffered[c]
                   + (outValid & outClass = c ? 1 : 0)
                   - (bit(pulses, c) ? 1 : 0);
  endfor;

  -- release bound, one cycle more for each older skid entry leaving first
  for c : Class do
    if release[c].active then
      if outValid & outFlit.cls = c & outFlit.seq = release[c].seq then
        if release[c].remain != 0 then
          error "parked flit left before its release cycle";
        endif;
        release[c].active := false;
        undefine release[c].seq;
        undefine release[c].remain;
      elsif release[c].remain = 0 then
        if !(outValid & outFlit.parked) then
          error "parked flit missed its release cycle";
        endif;
      else
        release[c].remain := release[c].remain - 1;
      endif;
    endif;
  endfor;

  -- ALLOCATOR, CYCLE A
  clearStage(m);
  if classEligible(0) then
    pick := 0;
    m.valid := true;
  elsif classEligible(1) then
    pick := 1;
    m.valid := true;
  endif;
  if m.valid then
    m.cls := pick;
    if eligible(rrPtr[pick], pick) then
      m.input := rrPtr[pick];
    else
      m.input := (rrPtr[pick] + 1) % 2;
    endif;
    m.seq := matchSeq[pick];
  endif;

  -- credited class held back while another class waits
  for c : Class do
    hasCredit := count[c] - (match1.valid & match1.cls = c ? 1 : 0) >= 1;
    if waitingFlit[otherClass(c)] & hasCredit
       & (exists i : Input do live(i, c) endexists)
       & !(m.valid & m.cls = c) then
      dr1Wait[c] := dr1Wait[c] + 1;
      if dr1Wait[c] > DR1_BOUND then
        error "class with credit not granted while another class waits";
      endif;
    else
      dr1Wait[c] := 0;
    endif;
  endfor;

  -- CREDIT COUNTERS, CYCLE A+1 OF match1
  for c : Class do
    released[c] := creditPulse[c] & count[c] = -1;
    nextCount[c] := count[c] + (creditPulse[c] ? 1 : 0)
                    - (match1.valid & match1.cls = c ? 1 : 0);
    if count[c] + (creditPulse[c] ? 1 : 0) > creditInit(c) then
      error "credit return with no flit outstanding";
    endif;
  endfor;
  nextWaiting := waiting;
  for c : Class do
    if released[c] then
      if !waitingFlit[c] then
        error "credit counted at -1 with no flit waiting";
      endif;
      nextWaiting := nextWaiting - 1;
      release[c].active := true;
      release[c].seq := waitingSeq[c];
      -- pulse in t, counting now in t+1, so out_flit is due three cycles on
      release[c].remain := RELEASE_CYCLES - 2;
      waitingFlit[c] := false;
      undefine waitingSeq[c];
    endif;
  endfor;
  if match1.valid then
    credited := count[match1.cls] + (creditPulse[match1.cls] ? 1 : 0) >= 1;
    if !credited then
      if waitingFlit[match1.cls] then
        error "second flit without credit in one class";
      endif;
      waitingFlit[match1.cls] := true;
      waitingSeq[match1.cls] := match1.seq;
      nextWaiting := nextWaiting + 1;
      if nextWaiting > SKID_DEPTH then
        error "more flits without credit than skid entries";
      endif;
    endif;
  endif;

  -- FLIT CONTROL, CYCLE A+2 OF match2, DECIDES THE TILE'S A+4
  clearCommand(decision);
  found := false;
  best := 0;
  for e : SkidIndex do
    if flitCtl[e].occupied & flitCtl[e].credited then
      if !found | flitCtl[e].age < flitCtl[best].age then
        best := e;
        found := true;
      endif;
    endif;
  endfor;
  if found then
    decision.out := FROM_SKID;
    decision.outEntry := best;
    decision.outClass := flitCtl[best].cls;
    for e : SkidIndex do
      if flitCtl[e].occupied & flitCtl[e].age > flitCtl[best].age then
        flitCtl[e].age := flitCtl[e].age - 1;
      endif;
    endfor;
    clearFlitCtl(best);
    if match2.valid then
      decision.xbarInput := match2.input;
      decision.load := true;
      decision.loadEntry := best;
      flitCtl[best].age := flitCtlOccupied();
      flitCtl[best].occupied := true;
      flitCtl[best].cls := match2.cls;
      flitCtl[best].credited := match2.credited;
    endif;
  elsif match2.valid & match2.credited then
    decision.out := FROM_XBAR;
    decision.outClass := match2.cls;
    decision.xbarInput := match2.input;
  elsif match2.valid then
    for e : SkidIndex do
      if !found & !flitCtl[e].occupied then
        best := e;
        found := true;
      endif;
    endfor;
    if !found then
      error "skid overflow";
    endif;
    decision.xbarInput := match2.input;
    decision.load := true;
    decision.loadEntry := best;
    flitCtl[best].age := flitCtlOccupied();
    flitCtl[best].occupied := true;
    flitCtl[best].cls := match2.cls;
    flitCtl[best].credited := false;
  endif;

  -- credits counted this cycle reach the table for the next decision
  for c : Class do
    if released[c] then
      found := false;
      for e : SkidIndex do
        if !found & flitCtl[e].occupied then
          if flitCtl[e].cls = c & !flitCtl[e].credited then
            flitCtl[e].credited := true;
            found := true;
          endif;
        endif;
      endfor;
      if !found then
        error "credit counted but the flit control holds no flit of that class";
      endif;
    endif;
  endfor;

  -- TILE, EXECUTES command2
  for i : Input do
    nextTileIn[i] := inFlit[i];
  endfor;
  arrived := false;
  leaving.cls := 0;
  if command2.out = FROM_SKID then
    if !tileSkid[command2.outEntry].valid then
      error "output register loaded from an empty skid entry";
    endif;
    leaving := tileSkid[command2.outEntry].flit;
    clearTileSkid(command2.outEntry);
  elsif command2.out = FROM_XBAR then
    if !tileIn[command2.xbarInput].valid then
      error "crossbar selected an input with no flit";
    endif;
    leaving := tileIn[command2.xbarInput].flit;
    arrived := true;
  endif;
  if command2.load then
    if !tileIn[command2.xbarInput].valid then
      error "crossbar selected an input with no flit";
    endif;
    if tileSkid[command2.loadEntry].valid then
      error "skid entry overwritten";
    endif;
    tileSkid[command2.loadEntry].valid := true;
    tileSkid[command2.loadEntry].flit := tileIn[command2.xbarInput].flit;
    tileSkid[command2.loadEntry].flit.parked := true;
    arrived := true;
  endif;
  if (exists i : Input do tileIn[i].valid endexists) & !arrived then
    error "crossbar flit dropped";
  endif;
  if command2.out != NONE then
    outValid := true;
    outClass := command2.outClass;
    outFlit := leaving;
  else
    outValid := false;
    undefine outClass;
    undefine outFlit;
  endif;

  -- PIPELINE REGISTERS
  command2 := command1;
  command1 := decision;
  for i : Input do
    tileIn[i] := nextTileIn[i];
    inFlit[i] := portGrant[i];
    clearPort(portGrant[i]);
    if match1.valid & match1.input = i then
      portGrant[i].valid := true;
      portGrant[i].flit.cls := match1.cls;
      portGrant[i].flit.seq := match1.seq;
      portGrant[i].flit.parked := false;
    endif;
  endfor;
  if match1.valid then
    match2 := match1;
    match2.credited := credited;
  else
    clearStage(match2);
  endif;
  match1 := m;

  -- counts, stop and low from the next value
  for c : Class do
    count[c] := nextCount[c];
    stop[c] := nextCount[c] <= 0;
    low[c] := nextCount[c] <= 1;
    creditPulse[c] := bit(pulses, c);
  endfor;
  waiting := nextWaiting;

  -- tracker registers the heads, masks a granted VC for two cycles
  for i : Input do
    for c : Class do
      if m.valid & m.input = i & m.cls = c then
        headMask[i][c] := 2;
      elsif headMask[i][c] = 2 then
        headMask[i][c] := 1;
      elsif headMask[i][c] = 1 then
        headMask[i][c] := 0;
        headValid[i][c] := bit(heads, 2 * i + c);
      elsif !headValid[i][c] then
        headValid[i][c] := bit(heads, 2 * i + c);
      endif;
    endfor;
  endfor;

  -- allocator pointers
  if m.valid then
    rrPtr[m.cls] := (m.input + 1) % 2;
    matchSeq[m.cls] := (matchSeq[m.cls] + 1) % (CREDIT_MAX + 1);
  endif;
end;
endruleset;

startstate
begin
  for i : Input do
    for c : Class do
      headValid[i][c] := false;
      headMask[i][c] := 0;
    endfor;
    clearPort(portGrant[i]);
    clearPort(inFlit[i]);
    clearPort(tileIn[i]);
  endfor;
  for c : Class do
    rrPtr[c] := 0;
    count[c] := creditInit(c);
    stop[c] := count[c] <= 0;
    low[c] := count[c] <= 1;
    creditPulse[c] := false;
    buffered[c] := 0;
    matchSeq[c] := 0;
    expectSeq[c] := 0;
    waitingFlit[c] := false;
    undefine waitingSeq[c];
    release[c].active := false;
    undefine release[c].seq;
    undefine release[c].remain;
    dr1Wait[c] := 0;
  endfor;
  clearStage(match1);
  clearStage(match2);
  waiting := 0;
  for e : SkidIndex do
    clearFlitCtl(e);
    clearTileSkid(e);
  endfor;
  clearCommand(command1);
  clearCommand(command2);
  outValid := false;
  undefine outClass;
  undefine outFlit;
end;

-- PROPERTIES
invariant "skid occupancy within SKID_DEPTH"
  tileOccupied() <= SKID_DEPTH & flitCtlOccupied() <= SKID_DEPTH;

invariant "credit count never below -1"
  forall c : Class do count[c] >= -1 endforall;

invariant "one waiting flit per class, at count -1"
  forall c : Class do waitingFlit[c] = (count[c] = -1) endforall;

invariant "waiting count equals flits without credit"
  waiting = (waitingFlit[0] ? 1 : 0) + (waitingFlit[1] ? 1 : 0);

invariant "stop and low follow the count"
  forall c : Class do
    stop[c] = (count[c] <= 0) & low[c] = (count[c] <= 1)
  endforall;

invariant "credits conserved"
  forall c : Class do
    count[c] + (creditPulse[c] ? 1 : 0) + buffered[c] + inside(c) = creditInit(c)
  endforall;

-- Each scheduled departure reaches out_flit by a fixed path, so this rules out a
-- credited flit that never leaves.
invariant "a credited flit inside has a departure scheduled"
  (exists c : Class do
     inside(c) + (match1.valid & match1.cls = c ? 1 : 0)
     > (waitingFlit[c] ? 1 : 0)
   endexists)
  -> (outValid | command1.out != NONE | command2.out != NONE
      | (exists e : SkidIndex do flitCtl[e].occupied & flitCtl[e].credited endexists)
      | (match2.valid & match2.credited)
      | (match1.valid
         & count[match1.cls] + (creditPulse[match1.cls] ? 1 : 0) >= 1));
