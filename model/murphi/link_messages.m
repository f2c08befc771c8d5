-- ==============================================================
-- link_messages.m
-- Lockstep link message model, two SoCs
-- ==============================================================

-- --------------------------------------------------------------
-- Sizes and configuration
-- --------------------------------------------------------------

const
  HOLD        : 2;      -- hold buffer entries, also the credit window
  MASTERS     : 2;
  WRITES      : 3;      -- writes per master in one run
  LOG_SIZE    : 2;      -- log region per master, in records
  LINK_DEPTH  : 2;      -- pairs in flight in each direction
  DIFF_MIN    : 0;      -- cross-master order difference of the scripts
  DIFF_MAX    : 1;
  RESETS      : 0;      -- resets of a running side, per side
  FREEZES     : 0;      -- freezes by another fault, per side
  QUIET_TIME  : false;  -- receiver quiet time after reset
  LOW_FIRST   : false;  -- one pair with link up low before link up rises
  IDLE_PAIRS  : false;  -- idle pairs whenever the link is empty
  OPPOSITE    : false;  -- A writes master 0 then master 1, B the reverse

  TOTAL       : MASTERS * WRITES;

type
  Side      : 0..1;
  Master    : 0..MASTERS - 1;
  Tag       : 0..WRITES - 1;
  Count     : 0..WRITES;
  Credits   : 0..HOLD;
  Position  : 0..TOTAL;
  Step      : 0..TOTAL - 1;
  Depth     : 0..LINK_DEPTH;
  LinkSlot  : 0..LINK_DEPTH - 1;

  Pair : record
    up            : boolean;
    credit        : boolean;
    hasRecord     : boolean;
    recordMaster  : Master;
    recordTag     : Tag;
    hasConfirm    : boolean;
    confirmMaster : Master;
    confirmTag    : Tag;
    stale         : boolean;   -- sent before the sender saw the receiver's reset
    old           : boolean;   -- sent before the sender's own last reset
    lost          : boolean;   -- sender froze or was reset after sending it
  end;

  Link : record
    count : Depth;
    pair  : array [LinkSlot] of Pair;
  end;

  Soc : record
    up         : boolean;
    partnerUp  : boolean;
    frozen     : boolean;
    quiet      : boolean;
    sentAny    : boolean;
    lastUp     : boolean;
    credits    : Credits;
    grants     : Credits;
    holdCount  : array [Master] of Credits;
    rxTag      : array [Master] of Count;
    confirmOut : array [Master] of Count;
    captured   : array [Master] of Count;
    matched    : array [Master] of Count;
    confirmed  : array [Master] of Count;
    released   : array [Master] of Count;
    position   : Position;
    script     : array [Step] of Master;
    resetsLeft : 0..RESETS;
    freezesLeft: 0..FREEZES;
    staleTx    : boolean;      -- checker only
    peerLost   : boolean;      -- checker only
  end;

var
  soc        : array [Side] of Soc;
  link       : array [Side] of Link;   -- link[s] carries pairs from s to its partner
  difference : Position;
  studied    : boolean;

-- --------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------

function Partner(s : Side) : Side;
begin
  return 1 - s;
end;

function HoldTotal(s : Side) : 0..MASTERS * HOLD;
var total : 0..MASTERS * HOLD;
begin
  total := 0;
  for m : Master do
    total := total + soc[s].holdCount[m];
  end;
  return total;
end;

function CapturedAny(s : Side) : boolean;
begin
  return exists m : Master do soc[s].captured[m] > 0 end;
end;

function ConfirmWaiting(s : Side) : boolean;
begin
  return exists m : Master do soc[s].confirmOut[m] < soc[s].matched[m] end;
end;

function CreditWaiting(s : Side) : boolean;
begin
  return soc[s].partnerUp & !soc[s].frozen & soc[s].grants > 0;
end;

function LinkBit(s : Side) : boolean;
begin
  return soc[s].up & !soc[s].frozen & !soc[s].quiet;
end;

function RecordsInFlight(s : Side) : Depth;
var total : Depth;
begin
  total := 0;
  for i : LinkSlot do
    if i < link[s].count then
      if link[s].pair[i].hasRecord then total := total + 1; end;
    end;
  end;
  return total;
end;

function CreditsInFlight(s : Side) : Depth;
var total : Depth;
begin
  total := 0;
  for i : LinkSlot do
    if i < link[s].count then
      if link[s].pair[i].credit then total := total + 1; end;
    end;
  end;
  return total;
end;

function StaleInFlight(s : Side) : boolean;
begin
  return exists i : LinkSlot do i < link[s].count & link[s].pair[i].stale end;
end;

-- Position of the write with this master and tag in a script
function ScriptIndex(s : Side; m : Master; t : Tag) : Step;
var seen : Count;
var found : Step;
begin
  seen := 0;
  found := 0;
  for i : Step do
    if soc[s].script[i] = m then
      if seen = t then found := i; end;
      seen := seen + 1;
    end;
  end;
  return found;
end;

-- Largest number of writes that one SoC captures before a given write
-- and the other SoC captures after it
function OrderDifference() : Position;
var worst : Position;
var ahead : Position;
var other : Side;
var tagOf : array [Step] of Tag;
var seen  : array [Master] of Count;
begin
  worst := 0;
  for s : Side do
    other := Partner(s);
    for m : Master do seen[m] := 0; end;
    for i : Step do
      tagOf[i] := seen[soc[s].script[i]];
      seen[soc[s].script[i]] := seen[soc[s].script[i]] + 1;
    end;
    for i : Step do
      ahead := 0;
      for j : Step do
        if j < i then
          if ScriptIndex(other, soc[s].script[j], tagOf[j])
             > ScriptIndex(other, soc[s].script[i], tagOf[i]) then
            ahead := ahead + 1;
          end;
        end;
      end;
      if ahead > worst then worst := ahead; end;
    end;
  end;
  return worst;
end;

function ScriptValid(s : Side) : boolean;
var seen : array [Master] of Position;
begin
  for m : Master do seen[m] := 0; end;
  for i : Step do
    seen[soc[s].script[i]] := seen[soc[s].script[i]] + 1;
  end;
  return forall m : Master do seen[m] = WRITES end;
end;

function Done() : boolean;
begin
  return forall s : Side do
           !soc[s].frozen & soc[s].position = TOTAL & soc[s].credits = HOLD
           & forall m : Master do soc[s].released[m] = WRITES end
         end;
end;

-- --------------------------------------------------------------
-- State changes
-- --------------------------------------------------------------

procedure ClearLink(var l : Link);
begin
  l.count := 0;
  for i : LinkSlot do
    undefine l.pair[i];
  end;
end;

procedure ResetSoc(s : Side);
begin
  soc[s].up := false;
  soc[s].partnerUp := false;
  soc[s].frozen := false;
  soc[s].quiet := QUIET_TIME;
  soc[s].sentAny := false;
  soc[s].lastUp := false;
  soc[s].credits := 0;
  soc[s].grants := HOLD;
  for m : Master do
    soc[s].holdCount[m] := 0;
    soc[s].rxTag[m] := 0;
    soc[s].confirmOut[m] := 0;
    soc[s].captured[m] := 0;
    soc[s].matched[m] := 0;
    soc[s].confirmed[m] := 0;
    soc[s].released[m] := 0;
  end;
  soc[s].position := 0;
  soc[s].staleTx := false;
  soc[s].peerLost := false;
end;

-- A side that has captured nothing rejoins without a fault
procedure ReturnToLinkStart(s : Side);
begin
  soc[s].partnerUp := false;
  soc[s].credits := 0;
  soc[s].grants := HOLD;
  for m : Master do
    soc[s].holdCount[m] := 0;
    soc[s].rxTag[m] := 0;
    soc[s].confirmOut[m] := 0;
  end;
end;

procedure MarkLost(s : Side);
begin
  for i : LinkSlot do
    if i < link[s].count then link[s].pair[i].lost := true; end;
  end;
  soc[Partner(s)].peerLost := true;
end;

procedure Freeze(s : Side);
begin
  MarkLost(s);
  soc[s].frozen := true;
  soc[s].up := false;
  soc[s].partnerUp := false;
  soc[s].staleTx := false;
end;

procedure Transmit(s : Side; withRecord : boolean; m : Master; t : Tag);
var p : Pair;
begin
  undefine p;
  p.up := LinkBit(s);
  p.stale := soc[s].staleTx;
  p.old := false;
  p.lost := false;
  p.hasRecord := withRecord;
  if withRecord then
    p.recordMaster := m;
    p.recordTag := t;
  end;
  p.credit := false;
  if CreditWaiting(s) then
    p.credit := true;
    soc[s].grants := soc[s].grants - 1;
  end;
  p.hasConfirm := false;
  if !soc[s].frozen then
    for c : Master do
      if !p.hasConfirm & soc[s].confirmOut[c] < soc[s].matched[c] then
        p.hasConfirm := true;
        p.confirmMaster := c;
        p.confirmTag := soc[s].confirmOut[c];
        soc[s].confirmOut[c] := soc[s].confirmOut[c] + 1;
      end;
    end;
  end;
  link[s].pair[link[s].count] := p;
  link[s].count := link[s].count + 1;
  soc[s].sentAny := true;
  soc[s].lastUp := p.up;
end;

procedure TakeContent(s : Side; p : Pair);
var m : Master;
begin
  if p.credit then
    if soc[s].credits = HOLD then
      error "credit beyond the hold buffer size";
    end;
    soc[s].credits := soc[s].credits + 1;
  end;

  if p.hasRecord then
    m := p.recordMaster;
    if p.recordTag != soc[s].rxTag[m] then
      error "record tag out of sequence";
    end;
    if HoldTotal(s) = HOLD then
      error "record arrived at a full hold buffer";
    end;
    soc[s].holdCount[m] := soc[s].holdCount[m] + 1;
    soc[s].rxTag[m] := soc[s].rxTag[m] + 1;
  end;

  if p.hasConfirm then
    m := p.confirmMaster;
    if p.confirmTag != soc[s].confirmed[m] then
      error "confirmation out of sequence";
    end;
    if soc[s].confirmed[m] >= soc[s].captured[m] then
      error "confirmation of a record not captured";
    end;
    soc[s].confirmed[m] := soc[s].confirmed[m] + 1;
  end;
end;

-- --------------------------------------------------------------
-- Start
-- --------------------------------------------------------------

ruleset scriptA : 0..(1 << TOTAL) - 1; scriptB : 0..(1 << TOTAL) - 1 do
  startstate "reset"
    for s : Side do
      undefine soc[s];
      ResetSoc(s);
      soc[s].resetsLeft := RESETS;
      soc[s].freezesLeft := FREEZES;
      ClearLink(link[s]);
    end;
    for i : Step do
      soc[0].script[i] := (scriptA >> i) & 1;
      soc[1].script[i] := (scriptB >> i) & 1;
    end;
    difference := 0;
    studied := false;
    if ScriptValid(0) & ScriptValid(1) then
      difference := OrderDifference();
      studied := difference >= DIFF_MIN & difference <= DIFF_MAX;
    end;

    -- The sides are symmetric, so only one script of each swapped pair is explored
    if OPPOSITE then
      studied := studied & scriptA = ((1 << WRITES) - 1) << WRITES
                         & scriptB = (1 << WRITES) - 1;
    else
      studied := studied & scriptA <= scriptB;
    end;
  end;
end;

assume "scripts within the studied set"
  studied;

-- --------------------------------------------------------------
-- Rules
-- --------------------------------------------------------------

ruleset s : Side do

  rule "capture"
    !soc[s].frozen & !soc[s].quiet
    & soc[s].position < TOTAL
    & soc[s].credits > 0
    & link[s].count < LINK_DEPTH
    & soc[s].captured[soc[s].script[soc[s].position]]
      - soc[s].released[soc[s].script[soc[s].position]] < LOG_SIZE
  ==>
  var m : Master;
  begin
    m := soc[s].script[soc[s].position];
    soc[s].position := soc[s].position + 1;
    soc[s].credits := soc[s].credits - 1;
    Transmit(s, true, m, soc[s].captured[m]);
    soc[s].captured[m] := soc[s].captured[m] + 1;
  end;

  rule "send pair"
    link[s].count < LINK_DEPTH
    & ( CreditWaiting(s)
      | (!soc[s].frozen & ConfirmWaiting(s))
      | !soc[s].sentAny
      | soc[s].lastUp != LinkBit(s)
      | (IDLE_PAIRS & link[s].count = 0) )
  ==>
  begin
    Transmit(s, false, 0, 0);
  end;

  rule "receive pair"
    link[Partner(s)].count > 0
  ==>
  var p : Pair;
  begin
    p := link[Partner(s)].pair[0];
    for i : LinkSlot do
      if i + 1 < link[Partner(s)].count then
        link[Partner(s)].pair[i] := link[Partner(s)].pair[i + 1];
      end;
    end;
    undefine link[Partner(s)].pair[link[Partner(s)].count - 1];
    link[Partner(s)].count := link[Partner(s)].count - 1;

    if !p.old then
      soc[s].staleTx := false;
    end;

    if !p.up & (p.credit | p.hasRecord | p.hasConfirm) then
      error "content on a pair with link up low";
    end;

    if !soc[s].frozen & !soc[s].quiet & (soc[s].sentAny | !LOW_FIRST) then
      if !p.up then
        if soc[s].partnerUp then
          if CapturedAny(s) then
            if !soc[s].peerLost then
              error "link fault with no partner reset or freeze";
            end;
            Freeze(s);
          else
            ReturnToLinkStart(s);
          end;
        else
          soc[s].up := true;
        end;
      else
        soc[s].up := true;
        if !soc[s].partnerUp then
          soc[s].partnerUp := true;
          soc[s].peerLost := p.lost;
        end;
        TakeContent(s, p);
      end;
    end;
  end;

  ruleset m : Master do
    rule "compare"
      !soc[s].frozen
      & soc[s].holdCount[m] > 0
      & soc[s].captured[m] > soc[s].matched[m]
    ==>
    begin
      if soc[s].rxTag[m] - soc[s].holdCount[m] != soc[s].matched[m] then
        error "compare took a record of another tag";
      end;
      if soc[s].grants = HOLD then
        error "hold entry freed with every credit already owed";
      end;
      soc[s].holdCount[m] := soc[s].holdCount[m] - 1;
      soc[s].matched[m] := soc[s].matched[m] + 1;
      soc[s].grants := soc[s].grants + 1;
    end;

    rule "release"
      !soc[s].frozen
      & soc[s].released[m] < soc[s].matched[m]
      & soc[s].released[m] < soc[s].confirmed[m]
    ==>
    begin
      soc[s].released[m] := soc[s].released[m] + 1;
    end;
  end;

  -- The quiet time is a fixed count longer than the link round trip. It may
  -- end here once nothing sent before the partner saw this reset is in flight.
  rule "quiet time ends"
    soc[s].quiet
    & !soc[Partner(s)].staleTx
    & !StaleInFlight(Partner(s))
  ==>
  begin
    soc[s].quiet := false;
  end;

  rule "fault freezes a side"
    !soc[s].frozen & soc[s].freezesLeft > 0
  ==>
  begin
    soc[s].freezesLeft := soc[s].freezesLeft - 1;
    Freeze(s);
  end;

  -- A reset may also drop the pairs already in the receive FIFO
  ruleset flushed : Depth do
    rule "core reset"
      (soc[s].frozen | soc[s].resetsLeft > 0)
      & flushed <= link[Partner(s)].count
    ==>
    var p : Side;
    begin
      p := Partner(s);
      if !soc[s].frozen then
        soc[s].resetsLeft := soc[s].resetsLeft - 1;
      end;
      MarkLost(s);
      ResetSoc(s);

      for k : Depth do
        if k < flushed then
          for i : LinkSlot do
            if i + 1 < link[p].count then
              link[p].pair[i] := link[p].pair[i + 1];
            end;
          end;
          undefine link[p].pair[link[p].count - 1];
          link[p].count := link[p].count - 1;
        end;
      end;

      for i : LinkSlot do
        if i < link[p].count then link[p].pair[i].stale := true; end;
        if i < link[s].count then link[s].pair[i].old := true; end;
      end;
      soc[p].staleTx := !soc[p].frozen;
    end;
  end;

end;

rule "finished"
  Done()
==>
begin
end;

-- --------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------

invariant "counts in order"
  forall s : Side do forall m : Master do
    soc[s].released[m] <= soc[s].matched[m]
    & soc[s].released[m] <= soc[s].confirmed[m]
    & soc[s].matched[m] <= soc[s].captured[m]
    & soc[s].confirmed[m] <= soc[s].captured[m]
    & soc[s].captured[m] - soc[s].released[m] <= LOG_SIZE
  end end;

invariant "hold buffer within its size"
  forall s : Side do HoldTotal(s) <= HOLD end;

-- Every credit is either held, a record in flight, a hold entry, a credit
-- in flight or a grant still owed. Checked only without resets, because a
-- reset discards credits on purpose.
invariant "credits conserved"
  (RESETS > 0 | FREEZES > 0) |
  forall s : Side do
    soc[s].credits + RecordsInFlight(s) + HoldTotal(Partner(s))
    + CreditsInFlight(Partner(s)) + soc[Partner(s)].grants = HOLD
  end;

invariant "confirmed only what the partner matched"
  (RESETS > 0 | FREEZES > 0) |
  forall s : Side do forall m : Master do
    soc[s].confirmed[m] <= soc[Partner(s)].matched[m]
    & soc[s].matched[m] <= soc[Partner(s)].captured[m]
  end end;

cover "capture waits for a credit"
  exists s : Side do
    soc[s].partnerUp & soc[s].position < TOTAL & soc[s].credits = 0
  end;

cover "partner record waits for the local capture"
  exists s : Side do exists m : Master do
    soc[s].holdCount[m] > 0 & soc[s].captured[m] = soc[s].matched[m]
  end end;

cover "hold buffer full"
  exists s : Side do HoldTotal(s) = HOLD end;

cover "stale pairs in flight during the quiet time"
  RESETS = 0 | !QUIET_TIME
  | exists s : Side do soc[s].quiet & StaleInFlight(Partner(s)) end;

cover "record in flight from a side that was reset since"
  RESETS = 0
  | exists s : Side do exists i : LinkSlot do
      i < link[s].count & link[s].pair[i].hasRecord & link[s].pair[i].lost
    end end;

cover "one side frozen while the other runs with records captured"
  RESETS = 0
  | exists s : Side do
      soc[s].frozen & !soc[Partner(s)].frozen & CapturedAny(Partner(s))
    end;

-- Without idle pairs every rule but the last advances a count, so the state
-- graph has no cycle and the deadlock check alone proves that every run ends
-- in Done.
liveness "every write released with every credit home"
  !IDLE_PAIRS | Done();
