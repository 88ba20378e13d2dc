-- SIZES
const
  LAG_TOP: 3;                 -- reset events a side may trail by
  ROUND_TOP: 14;              -- rounds after the last release, an edge of each clock in each

type
  Side: 0..1;
  Lag: 0..LAG_TOP;
  Round: 0..ROUND_TOP;

  Gate: record
    rst_n: boolean;           -- own reset input
    rs1: boolean;             -- reset synchronizer
    rs2: boolean;
    held: boolean;            -- far reset latch and synchronizer
    xs1: boolean;
    xs2: boolean;
    req: boolean;             -- request toggle
    rq1: boolean;             -- far request synchronizer
    rq2: boolean;
    ans: boolean;             -- answer, the far request taken outside a clear
    an1: boolean;             -- far answer synchronizer
    an2: boolean;
    owed: boolean;            -- a toggle is owed after the last clear
    open: boolean;
    lag: Lag;                 -- reset events not yet covered by a clear
    ticked: boolean;          -- an edge in this round
  end;

var
  g: array [Side] of Gate;
  quiet: boolean;             -- no reset from here on
  round: Round;
  started: boolean;           -- both sides open once after start-up
  early: boolean;             -- a side opened before the far side cleared

function clearing(s: Side): boolean;
begin
  return !g[s].rs2 | g[s].xs2;
end;

-- CLOCK EDGE
ruleset s: Side do
  rule "edge"
    true
  ==>
  var
    o: Side;
    clr: boolean;
    toggle: boolean;
    done: boolean;
    was_open: boolean;
    taken: boolean;
  begin
    o := 1 - s;
    clr := clearing(s);
    toggle := !clr & g[s].owed & (g[s].an2 = g[s].req);
    done := !clr & !g[s].owed & (g[s].an2 = g[s].req);
    was_open := g[s].open;
    taken := g[s].rq2;

    g[s].rs2 := g[s].rst_n & g[s].rs1;
    g[s].rs1 := g[s].rst_n;
    g[s].xs2 := g[s].xs1;
    g[s].xs1 := g[s].held;
    g[s].held := !g[o].rst_n;
    g[s].rq2 := g[s].rq1;
    g[s].rq1 := g[o].req;
    if !clr then g[s].ans := taken; endif;
    g[s].an2 := g[s].an1;
    g[s].an1 := g[o].ans;
    g[s].owed := clr | (g[s].owed & !toggle);
    if toggle then g[s].req := !g[s].req; endif;
    g[s].open := done;
    if clr then g[s].lag := 0; endif;

    -- Opening order, as the pair check has it
    if started & !was_open & g[s].open then
      if g[o].lag > g[s].lag | (clearing(o) & g[s].lag = 0) then
        early := true;
      endif;
    endif;
    if !started & g[0].open & g[1].open then
      started := true;
    endif;

    -- Rounds after the last reset
    if quiet then
      g[s].ticked := true;
      if g[0].ticked & g[1].ticked then
        g[0].ticked := false;
        g[1].ticked := false;
        if round < ROUND_TOP then round := round + 1; endif;
      endif;
    endif;
  end;
end;

-- RESETS
ruleset s: Side do
  rule "assert reset"
    !quiet & g[s].rst_n & g[0].lag < LAG_TOP & g[1].lag < LAG_TOP
  ==>
  begin
    g[s].rst_n := false;
    g[s].rs1 := false;
    g[s].rs2 := false;
    g[1 - s].held := true;
    g[0].lag := g[0].lag + 1;
    g[1].lag := g[1].lag + 1;
  end;

  rule "release reset"
    !g[s].rst_n
  ==>
  begin
    g[s].rst_n := true;
  end;
end;

rule "quiet from here"
  !quiet & g[0].rst_n & g[1].rst_n
==>
begin
  quiet := true;
  round := 0;
  g[0].ticked := false;
  g[1].ticked := false;
end;

-- START-UP
-- Both resets asserted, every gate flop at either value
ruleset r0: boolean; r1: boolean; a0: boolean; a1: boolean; n0: boolean; n1: boolean do
startstate "start-up"
begin
  for s: Side do
    g[s].rst_n := false;
    g[s].rs1 := false;
    g[s].rs2 := false;
    g[s].held := true;
    g[s].xs1 := false;
    g[s].xs2 := false;
    g[s].rq1 := false;
    g[s].rq2 := false;
    g[s].an1 := false;
    g[s].an2 := false;
    g[s].open := false;
    g[s].lag := 1;
    g[s].ticked := false;
  endfor;
  g[0].req := r0;
  g[1].req := r1;
  g[0].ans := a0;
  g[1].ans := a1;
  g[0].owed := n0;
  g[1].owed := n1;
  quiet := false;
  round := 0;
  started := false;
  early := false;
end;
end;

-- PROPERTIES
invariant "no side opens before the far side has cleared"
  !early;

invariant "both sides open within the rounds after the last reset"
  !(quiet & round >= ROUND_TOP) | (g[0].open & g[1].open);
