-- Version commands of the version manager

const
  -- Keep one level and one word to finish within five minutes. Every rule
  -- treats each word on its own, so one word shows every data fault.
  LANES: 2;
  LEVELS: 1;
  WORDS: 1;
  OBJECTS: LANES + 2 * LEVELS;
  PLACES: 3 * OBJECTS;

  -- Set BROKEN to a nonzero value to run one of the deliberately wrong
  -- variants listed in the README. Every one of them must fail.
  BROKEN: 0;

type
  Lane: 0..LANES - 1;
  Level: 0..LEVELS - 1;
  Word: 0..WORDS - 1;
  Object: 0..OBJECTS - 1;
  Value: 0..PLACES;
  RetryCount: 0..LANES;
  Mask: 1..(1 << LANES) - 1;

  LaneState: enum {IDLE, BOUND, STREAMING, DRAINING, DONE};
  Phase: enum {VM_IDLE, VM_WAIT, VM_HELD};
  Opcode: enum {RESTORE_ENTRY, RESTORE_BEST, COMMIT, SAVE_ENTRY};

  Contents: array[Word] of Value;
  DirtyBits: array[Word] of boolean;

  Tag: record
    valid: boolean;
    root: Object;
  end;

  LaneControl: record
    state: LaneState;
    hold: boolean;
    edge_since_hold: boolean;
  end;

  Command: record
    opcode: Opcode;
    level: Level;
    named: array[Lane] of boolean;
    retries: RetryCount;
  end;

  Copy: record
    source: Object;
    target: array[Object] of boolean;
    full: boolean;
    move: DirtyBits;
  end;

  Relabel: array[Value] of record
    seen: boolean;
    number: Value;
  end;

var
  contents: array[Object] of Contents;
  ghost: array[Object] of Contents;
  snapshot: array[Object] of Contents;
  tag: array[Object] of Tag;
  dirty: array[Object] of DirtyBits;
  lane: array[Lane] of LaneControl;
  phase: Phase;
  command: Command;

-- Object numbering

function Entry(level: Level): Object;
begin
  return LANES + level;
end;

function Best(level: Level): Object;
begin
  return LANES + LEVELS + level;
end;

function Busy(l: Lane): boolean;
begin
  return lane[l].state = STREAMING | lane[l].state = DRAINING;
end;

-- Model bin_ready as a register that sees the hold one edge late, which
-- leaves room for exactly one bin after the hold is raised.
function Ready(l: Lane): boolean;
begin
  return (lane[l].state = BOUND | lane[l].state = STREAMING)
         & !(lane[l].hold & lane[l].edge_since_hold);
end;

-- Value bookkeeping

procedure Rename(var value: Value; var map: Relabel; var count: Value);
begin
  if !map[value].seen then
    map[value].seen := true;
    map[value].number := count;
    count := count + 1;
  endif;
  value := map[value].number;
end;

function Fresh(w: Word): Value;
var used: array[Value] of boolean;
begin
  for v: Value do
    used[v] := false;
  endfor;
  for o: Object do
    used[contents[o][w]] := true;
    used[ghost[o][w]] := true;
    if !isundefined(snapshot[o][w]) then
      used[snapshot[o][w]] := true;
    endif;
  endfor;
  for v: Value do
    if !used[v] then
      return v;
    endif;
  endfor;
  error "no free value";
  return 0;
end;

function Named(root: Object): boolean;
begin
  return exists o: Object do tag[o].valid & tag[o].root = root endexists;
end;

-- Drop fields that nothing reads and number the values of each word in
-- order of appearance, so that equal histories give equal states.
procedure Canonicalize();
var map: Relabel;
var count: Value;
begin
  for o: Object do
    if !tag[o].valid then
      undefine tag[o].root;
      for w: Word do
        dirty[o][w] := false;
      endfor;
    endif;
  endfor;
  for r: Object do
    if !Named(r) then
      undefine snapshot[r];
    endif;
  endfor;

  for w: Word do
    for v: Value do
      map[v].seen := false;
    endfor;
    count := 0;
    for o: Object do
      Rename(contents[o][w], map, count);
    endfor;
    for o: Object do
      Rename(ghost[o][w], map, count);
    endfor;
    for r: Object do
      if !isundefined(snapshot[r][w]) then
        Rename(snapshot[r][w], map, count);
      endif;
    endfor;
  endfor;
end;

-- Core reset

procedure CoreReset();
begin
  for o: Object do
    tag[o].valid := false;
    ghost[o] := contents[o];
  endfor;
  for l: Lane do
    lane[l].state := IDLE;
    lane[l].hold := false;
    lane[l].edge_since_hold := false;
  endfor;
  phase := VM_IDLE;
  undefine command;
  Canonicalize();
end;

startstate "power up"
  for o: Object do
    for w: Word do
      contents[o][w] := 0;
    endfor;
  endfor;
  undefine snapshot;
  CoreReset();
endstartstate;

-- Reset only while no command is taken. A reset in any other phase ends in
-- the same states, and this way the liveness check cannot pass by reset.
rule "core reset"
  phase = VM_IDLE
==>
  CoreReset();
endrule;

-- Lanes

ruleset l: Lane do

  rule "lane sees hold"
    lane[l].hold & !lane[l].edge_since_hold
  ==>
    lane[l].edge_since_hold := true;
  endrule;

  -- Store each update as the bin is accepted. The update really lands up to
  -- six cycles later, which the ownership checks on draining lanes cover.
  ruleset w: Word; last: boolean do
    rule "accept bin"
      Ready(l)
    ==>
    var value: Value;
    begin
      assert lane[l].state = BOUND | lane[l].state = STREAMING
        "bin accepted outside bound or streaming";
      assert !(lane[l].hold & lane[l].edge_since_hold)
        "bin accepted while held";

      value := Fresh(w);
      contents[l][w] := value;
      ghost[l][w] := value;
      dirty[l][w] := true;
      lane[l].state := last ? DRAINING : STREAMING;
      if lane[l].hold then
        lane[l].edge_since_hold := true;
      endif;
      Canonicalize();
    endrule;
  endruleset;

  rule "drain"
    lane[l].state = DRAINING
  ==>
    lane[l].state := DONE;
  endrule;

endruleset;

-- Init writes

ruleset w: Word do
  rule "init write"
    phase = VM_IDLE
  ==>
  var value: Value;
  begin
    value := Fresh(w);
    contents[Entry(0)][w] := value;
    ghost[Entry(0)][w] := value;
    if BROKEN != 5 then
      tag[Entry(0)].valid := false;
    endif;
    Canonicalize();
  endrule;
endruleset;

-- Command port

ruleset level: Level; mask: Mask do
  rule "accept restore entry"
    phase = VM_IDLE
  ==>
    command.opcode := RESTORE_ENTRY;
    command.level := level;
    for l: Lane do
      command.named[l] := (mask / (1 << l)) % 2 = 1;
    endfor;
    command.retries := 0;
    phase := VM_WAIT;
  endrule;

  rule "accept restore best"
    phase = VM_IDLE
  ==>
    command.opcode := RESTORE_BEST;
    command.level := level;
    for l: Lane do
      command.named[l] := (mask / (1 << l)) % 2 = 1;
    endfor;
    command.retries := 0;
    phase := VM_WAIT;
  endrule;
endruleset;

ruleset level: Level; source: Lane; opcode: Opcode do
  rule "accept commit or save"
    phase = VM_IDLE & (opcode = COMMIT | opcode = SAVE_ENTRY)
  ==>
    -- Drop a command that names an idle lane
    if lane[source].state != IDLE then
      command.opcode := opcode;
      command.level := level;
      for l: Lane do
        command.named[l] := l = source;
      endfor;
      command.retries := 0;
      phase := VM_WAIT;
    endif;
  endrule;
endruleset;

-- Version manager

rule "raise hold"
  phase = VM_WAIT
  & forall l: Lane do
      !(command.named[l] & (Busy(l) | (BROKEN = 6 & lane[l].state = DONE)))
    endforall
==>
  for l: Lane do
    if command.named[l] then
      lane[l].hold := true;
      lane[l].edge_since_hold := false;
    endif;
  endfor;
  phase := VM_HELD;
endrule;

-- Run the copy in one step. Its lanes are held and init writes wait for
-- it, so nothing else can touch its objects while it runs.
procedure RunCopy();
var copy: Copy;
begin
  -- Name the source and the destinations
  for o: Object do
    copy.target[o] := false;
  endfor;
  switch command.opcode
    case RESTORE_ENTRY:
      copy.source := Entry(command.level);
      for l: Lane do
        copy.target[l] := command.named[l];
      endfor;
    case RESTORE_BEST:
      copy.source := Best(command.level);
      for l: Lane do
        copy.target[l] := command.named[l];
      endfor;
    case COMMIT:
      for l: Lane do
        if command.named[l] then
          copy.source := l;
        endif;
      endfor;
      copy.target[Best(command.level)] := true;
    case SAVE_ENTRY:
      for l: Lane do
        if command.named[l] then
          copy.source := l;
        endif;
      endfor;
      copy.target[Entry(command.level)] := true;
  endswitch;

  -- Check that the lanes are quiet
  for l: Lane do
    if command.named[l] then
      assert !Busy(l) "copy on a streaming or draining lane";
      assert lane[l].hold "copy on a lane that is not held";
    endif;
  endfor;

  -- Choose a full or a dirty copy
  copy.full := !tag[copy.source].valid
               | exists o: Object do
                   copy.target[o]
                   & (!tag[o].valid | tag[o].root != tag[copy.source].root)
                 endexists;

  -- Move the selected words
  for w: Word do
    if copy.full then
      copy.move[w] := true;
    elsif BROKEN = 1 then
      copy.move[w] := dirty[copy.source][w];
    else
      copy.move[w] := dirty[copy.source][w]
                      | exists o: Object do copy.target[o] & dirty[o][w] endexists;
    endif;
    for o: Object do
      if copy.target[o] & copy.move[w] then
        contents[o][w] := contents[copy.source][w];
      endif;
    endfor;
  endfor;

  -- Check every destination against the source
  for o: Object do
    if copy.target[o] then
      for w: Word do
        assert contents[o][w] = contents[copy.source][w] "destination differs from source after copy";
        assert contents[o][w] = ghost[copy.source][w] "destination differs from true source contents";
      endfor;
      ghost[o] := ghost[copy.source];
    endif;
  endfor;

  -- Update base tags and dirty bits
  if !tag[copy.source].valid then
    for o: Object do
      if BROKEN != 2 & !copy.target[o] & o != copy.source
         & tag[o].valid & tag[o].root = copy.source then
        tag[o].valid := false;
      endif;
    endfor;
    snapshot[copy.source] := ghost[copy.source];
    for o: Object do
      if copy.target[o] | o = copy.source then
        tag[o].valid := true;
        tag[o].root := copy.source;
        for w: Word do
          dirty[o][w] := false;
        endfor;
      endif;
    endfor;
  elsif BROKEN != 4 then
    for o: Object do
      if copy.target[o] then
        tag[o] := tag[copy.source];
        dirty[o] := dirty[copy.source];
      endif;
    endfor;
  endif;

  -- Bind the restored lanes
  for l: Lane do
    if copy.target[l] then
      lane[l].state := BOUND;
    endif;
  endfor;
end;

rule "check held lanes"
  phase = VM_HELD
  & forall l: Lane do !command.named[l] | lane[l].edge_since_hold endforall
==>
var lost: boolean;
begin
  -- A one-bin candidate goes from bound to draining at a single edge, so
  -- the check must catch draining as well as streaming.
  lost := exists l: Lane do
            command.named[l]
            & (lane[l].state = STREAMING | (BROKEN != 3 & lane[l].state = DRAINING))
          endexists;

  if lost then
    assert command.retries < LANES "command retried more often than it has lanes";
    command.retries := command.retries + 1;
    phase := VM_WAIT;
  else
    RunCopy();
    phase := VM_IDLE;
    undefine command;
  endif;

  -- Release every hold
  for l: Lane do
    lane[l].hold := false;
    lane[l].edge_since_hold := false;
  endfor;
  Canonicalize();
endrule;

-- Every object as intended

invariant "contents match the true contents"
  forall o: Object do
    forall w: Word do contents[o][w] = ghost[o][w] endforall
  endforall;

invariant "valid tags hold outside dirty words"
  forall o: Object do
    !tag[o].valid
    | forall w: Word do
        dirty[o][w] | contents[o][w] = snapshot[tag[o].root][w]
      endforall
  endforall;

liveness "version manager returns to idle"
  phase = VM_IDLE;
