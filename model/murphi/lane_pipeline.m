-- Update lane pipeline

const
  CONTEXTS: 4;
  WORDS: CONTEXTS / 2;

  -- A stored value is kept as its lag behind the true state of its
  -- context: 0 is current, STALE is one or more updates behind, and WRONG is
  -- a value that was never a true state (a frozen bin's unstored update).
  CURRENT: 0;
  STALE: 1;
  WRONG: 2;

  -- Let the freeze register be written in any cycle, not only while the
  -- lane is empty.
  FREE_FREEZE: false;

  -- Set BROKEN to a nonzero value to run one of the deliberately wrong
  -- variants listed in the README. Every one of them must fail.
  BROKEN: 0;

type
  Context: 0..CONTEXTS - 1;
  Word: 0..WORDS - 1;
  Half: 0..1;
  Age: CURRENT..WRONG;
  Pair: array[Half] of Age;

  Stage: record
    valid: boolean;
    ctx: Context;
    frozen: boolean;
    value: Age;
  end;

  Combine: record
    valid: array[Half] of boolean;
    address: Word;
    data: Pair;
  end;

  ReadData: record
    address: Word;
    data: Pair;
  end;

var
  read_stage: Stage;
  data_stage: Stage;
  update_stage: Stage;
  write_stage: Stage;
  combine: Combine;
  flush: Combine;
  read_data: ReadData;
  regfile: array[Word] of Pair;
  freeze: array[Word] of boolean;

function WordOf(ctx: Context): Word;
begin
  return ctx / 2;
end;

function HalfOf(ctx: Context): Half;
begin
  return ctx % 2;
end;

function Holds(stage: Stage; ctx: Context): boolean;
begin
  return stage.valid & stage.ctx = ctx;
end;

function StoreEnable(): boolean;
begin
  return write_stage.valid & !write_stage.frozen;
end;

function CombineHolds(word: Combine; ctx: Context): boolean;
begin
  return word.valid[HalfOf(ctx)] & word.address = WordOf(ctx);
end;

function Empty(word: Combine): boolean;
begin
  return !word.valid[0] & !word.valid[1];
end;

function Quiet(): boolean;
begin
  return !read_stage.valid & !data_stage.valid & !update_stage.valid & !write_stage.valid;
end;

procedure Older(var value: Age);
begin
  if value = CURRENT then
    value := STALE;
  endif;
end;

-- Drop fields that nothing reads

procedure Clean(var stage: Stage);
begin
  if !stage.valid then
    undefine stage;
    stage.valid := false;
  endif;
end;

procedure CleanCombine(var word: Combine);
begin
  for h: Half do
    if !word.valid[h] then
      undefine word.data[h];
    endif;
  endfor;
  if Empty(word) then
    undefine word.address;
  endif;
end;

procedure Canonicalize();
begin
  Clean(read_stage);
  Clean(data_stage);
  Clean(update_stage);
  Clean(write_stage);
  CleanCombine(combine);
  CleanCombine(flush);
end;

-- Age every copy of a context once its true state moves on

procedure Advance(ctx: Context);
var h: Half;
var w: Word;
begin
  h := HalfOf(ctx);
  w := WordOf(ctx);
  if Holds(update_stage, ctx) then
    Older(update_stage.value);
  endif;
  if CombineHolds(combine, ctx) then
    Older(combine.data[h]);
  endif;
  if CombineHolds(flush, ctx) then
    Older(flush.data[h]);
  endif;
  if read_data.address = w then
    Older(read_data.data[h]);
  endif;
  Older(regfile[w][h]);
end;

startstate "after restore"
  undefine read_stage;
  read_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine update_stage;
  update_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  for h: Half do
    combine.valid[h] := false;
    flush.valid[h] := false;
  endfor;
  for w: Word do
    for h: Half do
      regfile[w][h] := CURRENT;
    endfor;
  endfor;
  read_data.address := 0;
  read_data.data := regfile[0];
  for w: Word do
    freeze[w] := false;
  endfor;
  Canonicalize();
endstartstate;

-- One clock cycle, with or without a bin accepted
-- Each word stands for one context group, so a bin's frozen flag is its
-- word's freeze bit when it is accepted.

ruleset offered: boolean; ctx: Context do
  rule "cycle"
    offered | ctx = 0
  ==>
  var read_enable: boolean;
  var selected: Age;
  var previous: Age;
  var update: Age;
  var next_read: Stage;
  var next_data: Stage;
  var next_update: Stage;
  var next_write: Stage;
  var next_combine: Combine;
  var next_flush: Combine;
  var next_read_data: ReadData;
  var next_regfile: array[Word] of Pair;
  var c: Context;
  begin
    next_combine := combine;
    next_read_data := read_data;
    next_regfile := regfile;
    for h: Half do
      next_flush.valid[h] := false;
    endfor;

    -- Skip the read when a bypass will supply the state
    if read_stage.valid then
      c := read_stage.ctx;
      read_enable := !(Holds(data_stage, c) | Holds(update_stage, c) | Holds(write_stage, c)
                       | CombineHolds(combine, c))
                     | (read_stage.frozen & BROKEN != 4);
      if read_enable then
        next_read_data.address := WordOf(c);
        next_read_data.data := regfile[WordOf(c)];
      endif;
    endif;

    -- Select the stage-2 state
    next_data := read_stage;
    next_update := data_stage;
    if data_stage.valid then
      c := data_stage.ctx;
      if Holds(update_stage, c) then
        selected := update_stage.value;
      elsif Holds(write_stage, c) & (StoreEnable() | BROKEN = 3) then
        selected := write_stage.value;
      elsif CombineHolds(combine, c) & BROKEN != 1 then
        selected := combine.data[HalfOf(c)];
      elsif CombineHolds(flush, c) & BROKEN != 2 then
        selected := flush.data[HalfOf(c)];
      elsif read_data.address = WordOf(c) then
        selected := read_data.data[HalfOf(c)];
      else
        selected := WRONG;
      endif;
      next_update.value := selected;
    endif;

    -- Update the stage-3 bin from the forward select
    next_write := update_stage;
    if update_stage.valid then
      c := update_stage.ctx;
      if Holds(write_stage, c) & (StoreEnable() | BROKEN = 3) then
        previous := write_stage.value;
      else
        previous := update_stage.value;
      endif;
      assert previous = CURRENT "bin updated from a state that is not the true one";
      update := update_stage.frozen ? WRONG : CURRENT;
      next_write.value := update;
    endif;

    -- Merge into the combining word or flush it
    if StoreEnable() & !Empty(combine) & combine.address = WordOf(write_stage.ctx) then
      next_combine.valid[HalfOf(write_stage.ctx)] := true;
      next_combine.data[HalfOf(write_stage.ctx)] := write_stage.value;
    else
      if !Empty(combine) then
        for h: Half do
          if combine.valid[h] then
            next_regfile[combine.address][h] := combine.data[h];
          endif;
        endfor;
        next_flush := combine;
      endif;
      for h: Half do
        next_combine.valid[h] := false;
      endfor;
      if StoreEnable() then
        next_combine.address := WordOf(write_stage.ctx);
        next_combine.valid[HalfOf(write_stage.ctx)] := true;
        next_combine.data[HalfOf(write_stage.ctx)] := write_stage.value;
      endif;
    endif;

    -- Accept the offered bin
    undefine next_read;
    next_read.valid := offered;
    if offered then
      next_read.ctx := ctx;
      next_read.frozen := freeze[WordOf(ctx)];
    endif;

    read_stage := next_read;
    data_stage := next_data;
    update_stage := next_update;
    write_stage := next_write;
    combine := next_combine;
    flush := next_flush;
    read_data := next_read_data;
    regfile := next_regfile;

    -- Move the true state of an updated context on
    if write_stage.valid & !write_stage.frozen then
      Advance(write_stage.ctx);
    endif;
    Canonicalize();
  endrule;
endruleset;

-- Write the freeze register
-- The write waits until no lane is streaming or draining, so the lane's
-- pipeline and combining word are empty.

ruleset w: Word; value: boolean do
  rule "freeze write"
    freeze[w] != value & (FREE_FREEZE | (Quiet() & Empty(combine)))
  ==>
    freeze[w] := value;
    Canonicalize();
  endrule;
endruleset;

-- Copy engine, on a held lane with an empty pipeline and combining word

ruleset w: Word do
  rule "copy read"
    Quiet() & Empty(combine)
  ==>
    for h: Half do
      assert regfile[w][h] = CURRENT "copy reads a word that is not current";
    endfor;
    read_data.address := w;
    read_data.data := regfile[w];
    for h: Half do
      flush.valid[h] := false;
    endfor;
    Canonicalize();
  endrule;

  rule "copy write"
    Quiet() & Empty(combine)
  ==>
    -- The restored word is the new true state, so every older copy of it
    -- becomes stale.
    for h: Half do
      regfile[w][h] := CURRENT;
      if read_data.address = w then
        read_data.data[h] := STALE;
      endif;
      flush.valid[h] := false;
    endfor;
    Canonicalize();
  endrule;
endruleset;

invariant "drained lane holds the true state"
  !Quiet()
  | forall c: Context do
      (CombineHolds(combine, c) & combine.data[HalfOf(c)] = CURRENT)
      | (!CombineHolds(combine, c) & regfile[WordOf(c)][HalfOf(c)] = CURRENT)
    endforall;
