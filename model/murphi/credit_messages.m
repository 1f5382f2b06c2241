-- SIZES
const
  SKID_DEPTH : 1;
  CREDIT_INIT_0 : 1;                 -- control class
  CREDIT_INIT_1 : 1;                 -- data class
  CREDIT_MAX : 2;
  ROUTE_DEPTH : 6;
  FLIT_DEPTH : 3;
  DR1_BOUND : 1;                     -- core cycles a credited class may wait beside a parked one

type
  Input : 0..1;
  Class : 0..1;
  Seq : 0..CREDIT_MAX;
  Count : -1..CREDIT_MAX;
  SkidIndex : 0..SKID_DEPTH-1;
  Occupancy : 0..SKID_DEPTH;
  RouteIndex : 0..ROUTE_DEPTH-1;
  RouteCount : 0..ROUTE_DEPTH;
  GrantIndex : 0..1;
  GrantCount : 0..2;
  FlitIndex : 0..FLIT_DEPTH-1;
  FlitCount : 0..FLIT_DEPTH;
  Credits : 0..CREDIT_MAX+1;
  Wait : 0..DR1_BOUND+1;

  HeadState : enum { IDLE, REQUESTING };

  Flit : record
    input : Input;
    cls : Class;
    seq : Seq;                       -- match order within the class
  end;

  Route : record
    flit : Flit;
    credited : boolean;
  end;

  SkidEntry : record
    occupied : boolean;
    credited : boolean;
    age : SkidIndex;                 -- 0 is the oldest
    flit : Flit;
  end;

  Match : record
    valid : boolean;
    input : Input;
    cls : Class;
    seq : Seq;
  end;

var
  -- INPUT PORTS
  head : array [Input] of array [Class] of HeadState;
  gntQueue : array [Input] of array [GrantIndex] of Class;
  gntCount : array [Input] of GrantCount;
  flitQueue : array [Input] of array [FlitIndex] of Flit;
  flitCount : array [Input] of FlitCount;

  -- REQUEST TRACKER AND ALLOCATOR
  reqBit : array [Input] of array [Class] of boolean;
  rrPtr : array [Class] of Input;
  lastMatch : Match;
  matchSeq : array [Class] of Seq;

  -- CREDIT COUNTERS
  count : array [Class] of Count;
  stop : array [Class] of boolean;
  low : array [Class] of boolean;
  creditPulse : array [Class] of boolean;
  waiting : Occupancy;

  -- FLIT CONTROL AND SKID
  routeQueue : array [RouteIndex] of Route;
  routeCount : RouteCount;
  skid : array [SkidIndex] of SkidEntry;

  -- FAR END
  buffered : array [Class] of Credits;
  creditMessage : array [Class] of Credits;
  expectSeq : array [Class] of Seq;

  -- CHECKERS
  dr1Wait : array [Class] of Wait;

function creditInit(c : Class) : Count;
begin
  if c = 0 then return CREDIT_INIT_0; else return CREDIT_INIT_1; endif;
end;

function otherClass(c : Class) : Class;
begin
  if c = 0 then return 1; else return 0; endif;
end;

-- SKID AND ROUTE QUEUE
function skidOccupied() : Occupancy;
var n : Occupancy;
begin
  n := 0;
  for e : SkidIndex do
    if skid[e].occupied then n := n + 1; endif;
  endfor;
  return n;
end;

function anyCredited() : boolean;
begin
  return exists e : SkidIndex do skid[e].occupied & skid[e].credited endexists;
end;

function oldestCredited() : SkidIndex;
var best : SkidIndex;
var found : boolean;
begin
  found := false;
  best := 0;
  for e : SkidIndex do
    if skid[e].occupied & skid[e].credited then
      if !found | skid[e].age < skid[best].age then
        best := e;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

procedure freeEntry(e : SkidIndex);
begin
  for k : SkidIndex do
    if skid[k].occupied & skid[k].age > skid[e].age then
      skid[k].age := skid[k].age - 1;
    endif;
  endfor;
  skid[e].occupied := false;
  undefine skid[e].credited;
  undefine skid[e].age;
  undefine skid[e].flit;
end;

procedure loadEntry(e : SkidIndex; f : Flit; credited : boolean);
begin
  skid[e].age := skidOccupied();
  skid[e].occupied := true;
  skid[e].credited := credited;
  skid[e].flit := f;
end;

function parkedWithoutCredit(c : Class) : 0..ROUTE_DEPTH+SKID_DEPTH;
var n : 0..ROUTE_DEPTH+SKID_DEPTH;
begin
  n := 0;
  for k : RouteIndex do
    if k < routeCount then
      if routeQueue[k].flit.cls = c & !routeQueue[k].credited then n := n + 1; endif;
    endif;
  endfor;
  for e : SkidIndex do
    if skid[e].occupied then
      if skid[e].flit.cls = c & !skid[e].credited then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Every classified match not yet delivered holds a route or a skid entry.
function inFlight(c : Class) : 0..ROUTE_DEPTH+SKID_DEPTH;
var n : 0..ROUTE_DEPTH+SKID_DEPTH;
begin
  n := 0;
  for k : RouteIndex do
    if k < routeCount then
      if routeQueue[k].flit.cls = c then n := n + 1; endif;
    endif;
  endfor;
  for e : SkidIndex do
    if skid[e].occupied then
      if skid[e].flit.cls = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- FAR END RECEIVE
procedure deliver(f : Flit);
begin
  if buffered[f.cls] >= creditInit(f.cls) then
    error "flit reached the output buffer without a credit";
  endif;
  if f.seq != expectSeq[f.cls] then
    error "flits of one class left out of match order";
  endif;
  buffered[f.cls] := buffered[f.cls] + 1;
  expectSeq[f.cls] := (expectSeq[f.cls] + 1) % (CREDIT_MAX + 1);
end;

-- CREDIT FOR A WAITING FLIT
procedure creditWaiting(c : Class);
var found : boolean;
begin
  found := false;
  for e : SkidIndex do
    if !found & skid[e].occupied then
      if !skid[e].credited & skid[e].flit.cls = c then
        skid[e].credited := true;
        found := true;
      endif;
    endif;
  endfor;
  for k : RouteIndex do
    if !found & k < routeCount then
      if !routeQueue[k].credited & routeQueue[k].flit.cls = c then
        routeQueue[k].credited := true;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    error "credit counted at -1 with no flit waiting";
  endif;
end;

-- TILE OUTPUT CYCLE
procedure tileCycle();
var route : Route;
var f : Flit;
var e : SkidIndex;
var placed : boolean;
begin
  if routeCount > 0 & flitCount[routeQueue[0].flit.input] > 0 then
    route := routeQueue[0];
    for k : RouteIndex do
      if k + 1 < routeCount then routeQueue[k] := routeQueue[k + 1]; endif;
    endfor;
    routeCount := routeCount - 1;
    undefine routeQueue[routeCount];

    f := flitQueue[route.flit.input][0];
    for k : FlitIndex do
      if k + 1 < flitCount[route.flit.input] then
        flitQueue[route.flit.input][k] := flitQueue[route.flit.input][k + 1];
      endif;
    endfor;
    flitCount[route.flit.input] := flitCount[route.flit.input] - 1;
    undefine flitQueue[route.flit.input][flitCount[route.flit.input]];
    if f.cls != route.flit.cls then
      error "flit does not belong to the grant it is routed by";
    endif;
    f.seq := route.flit.seq;

    if anyCredited() then
      e := oldestCredited();
      deliver(skid[e].flit);
      freeEntry(e);
      loadEntry(e, f, route.credited);
    elsif route.credited then
      deliver(f);
    else
      placed := false;
      for k : SkidIndex do
        if !placed & !skid[k].occupied then
          loadEntry(k, f, false);
          placed := true;
        endif;
      endfor;
      if !placed then
        error "skid overflow";
      endif;
    endif;
  elsif anyCredited() then
    e := oldestCredited();
    deliver(skid[e].flit);
    freeEntry(e);
  endif;
end;

-- ALLOCATOR RULES
function allowed(c : Class) : boolean;
begin
  return !stop[c]
         & (waiting < SKID_DEPTH
            | !low[c]
            | !(lastMatch.valid & lastMatch.cls = c));
end;

function eligible(i : Input; c : Class) : boolean;
begin
  return reqBit[i][c]
         & !(lastMatch.valid & lastMatch.input = i & lastMatch.cls = c)
         & allowed(c);
end;

function classEligible(c : Class) : boolean;
begin
  return exists i : Input do eligible(i, c) endexists;
end;

function grantPending(i : Input; c : Class) : boolean;
begin
  return exists k : GrantIndex do k < gntCount[i] & gntQueue[i][k] = c endexists;
end;

-- INPUT PORT RULES
ruleset i : Input; c : Class do
  rule "input shows a new head"
    head[i][c] = IDLE & !grantPending(i, c)
  ==>
  begin
    if reqBit[i][c] then
      error "request for a head that is already registered";
    endif;
    head[i][c] := REQUESTING;
    reqBit[i][c] := true;
  end;
endruleset;

ruleset i : Input do
  rule "input takes a grant and sends its flit"
    gntCount[i] > 0
  ==>
  var f : Flit;
  var c : Class;
  begin
    c := gntQueue[i][0];
    if gntCount[i] > 1 then
      gntQueue[i][0] := gntQueue[i][1];
    endif;
    gntCount[i] := gntCount[i] - 1;
    undefine gntQueue[i][gntCount[i]];
    if head[i][c] != REQUESTING then
      error "grant for a VC that shows no head";
    endif;
    if flitCount[i] >= FLIT_DEPTH then
      error "flit queue too small for the model";
    endif;
    f.input := i;
    f.cls := c;
    undefine f.seq;
    flitQueue[i][flitCount[i]] := f;
    flitCount[i] := flitCount[i] + 1;
    head[i][c] := IDLE;
  end;
endruleset;

-- CORE CYCLE
rule "core cycle"
  true
==>
var m : Match;
var pick : Class;
var credited : boolean;
var hasCredit : boolean;
var route : Route;
begin
  -- match from registered state
  m.valid := false;
  undefine m.input;
  undefine m.cls;
  undefine m.seq;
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
    hasCredit := count[c] - (lastMatch.valid & lastMatch.cls = c ? 1 : 0) >= 1;
    if count[otherClass(c)] = -1 & hasCredit
       & (exists i : Input do reqBit[i][c] endexists)
       & !(m.valid & m.cls = c) then
      dr1Wait[c] := dr1Wait[c] + 1;
      if dr1Wait[c] > DR1_BOUND then
        error "class with credit not granted while another class waits";
      endif;
    else
      dr1Wait[c] := 0;
    endif;
  endfor;

  -- tile output from the state left by the previous cycle
  tileCycle();

  -- credits counting at -1 serve the waiting flit
  for c : Class do
    if creditPulse[c] & count[c] = -1 then
      creditWaiting(c);
      waiting := waiting - 1;
    endif;
  endfor;

  -- classify the previous match
  if lastMatch.valid then
    credited := count[lastMatch.cls] + (creditPulse[lastMatch.cls] ? 1 : 0) >= 1;
    if !credited then
      if waiting >= SKID_DEPTH then
        error "more flits without credit than skid entries";
      endif;
      waiting := waiting + 1;
    endif;
    if routeCount >= ROUTE_DEPTH then
      error "route queue too small for the model";
    endif;
    route.flit.input := lastMatch.input;
    route.flit.cls := lastMatch.cls;
    route.flit.seq := lastMatch.seq;
    route.credited := credited;
    routeQueue[routeCount] := route;
    routeCount := routeCount + 1;
  endif;

  -- count update and registered compare
  for c : Class do
    if count[c] + (creditPulse[c] ? 1 : 0) > creditInit(c) then
      error "credit return with no flit outstanding";
    endif;
    count[c] := count[c] + (creditPulse[c] ? 1 : 0)
                - (lastMatch.valid & lastMatch.cls = c ? 1 : 0);
    stop[c] := count[c] <= 0;
    low[c] := count[c] <= 1;
  endfor;

  -- credit pulses registered at the boundary
  for c : Class do
    creditPulse[c] := creditMessage[c] > 0;
    if creditMessage[c] > 0 then
      creditMessage[c] := creditMessage[c] - 1;
    endif;
  endfor;

  -- grant
  if m.valid then
    reqBit[m.input][m.cls] := false;
    rrPtr[m.cls] := (m.input + 1) % 2;
    matchSeq[m.cls] := (matchSeq[m.cls] + 1) % (CREDIT_MAX + 1);
    if grantPending(m.input, m.cls) then
      error "second grant message on one VC";
    endif;
    gntQueue[m.input][gntCount[m.input]] := m.cls;
    gntCount[m.input] := gntCount[m.input] + 1;
  endif;
  lastMatch := m;
end;

-- FAR END RULES
ruleset c : Class do
  rule "output buffer frees a place"
    buffered[c] > 0
  ==>
  begin
    buffered[c] := buffered[c] - 1;
    creditMessage[c] := creditMessage[c] + 1;
  end;
endruleset;

startstate
begin
  for i : Input do
    for c : Class do
      head[i][c] := IDLE;
      reqBit[i][c] := false;
    endfor;
    gntCount[i] := 0;
    undefine gntQueue[i];
    flitCount[i] := 0;
    undefine flitQueue[i];
  endfor;
  for c : Class do
    rrPtr[c] := 0;
    matchSeq[c] := 0;
    count[c] := creditInit(c);
    stop[c] := count[c] <= 0;
    low[c] := count[c] <= 1;
    creditPulse[c] := false;
    buffered[c] := 0;
    creditMessage[c] := 0;
    expectSeq[c] := 0;
    dr1Wait[c] := 0;
  endfor;
  lastMatch.valid := false;
  undefine lastMatch.input;
  undefine lastMatch.cls;
  undefine lastMatch.seq;
  waiting := 0;
  routeCount := 0;
  undefine routeQueue;
  for e : SkidIndex do
    skid[e].occupied := false;
    undefine skid[e].credited;
    undefine skid[e].age;
    undefine skid[e].flit;
  endfor;
end;

-- PROPERTIES
invariant "skid occupancy within SKID_DEPTH"
  skidOccupied() <= SKID_DEPTH;

invariant "at most one flit without credit per class"
  forall c : Class do
    parkedWithoutCredit(c) = (count[c] = -1 ? 1 : 0)
  endforall;

invariant "waiting count equals flits without credit"
  waiting = parkedWithoutCredit(0) + parkedWithoutCredit(1);

invariant "credits conserved"
  forall c : Class do
    count[c] + (creditPulse[c] ? 1 : 0) + creditMessage[c] + buffered[c]
    + inFlight(c) = creditInit(c)
  endforall;

liveness "everything drains"
  routeCount = 0 & !lastMatch.valid & skidOccupied() = 0
  & forall i : Input do
      gntCount[i] = 0 & flitCount[i] = 0
    endforall
  & forall c : Class do
      buffered[c] = 0 & creditMessage[c] = 0 & !creditPulse[c]
      & count[c] = creditInit(c)
      & forall i : Input do
          head[i][c] = IDLE & !reqBit[i][c]
        endforall
    endforall;
