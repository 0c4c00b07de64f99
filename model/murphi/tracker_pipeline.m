-- SIZES AND CASES

const
  WORDS : 2;              -- one directory RAM, two words
  BITS : 2;
  WALK_WAIT : 2;          -- VAULT_WAIT edges after the filter edge
  START_BOUND : 4;        -- edges from the filter edge to VAULTING

  -- Case 0 is the pipeline as specified. Cases 1 to 6 each swap one rule for a
  -- rejected alternative, to replay its counterexample.
  REJECTED_RULE : 0;

type
  WordIndex : 0..WORDS-1;
  BitIndex : 0..BITS-1;
  SweepIndex : 0..WORDS;
  MarkInput : 0..WORDS*BITS;        -- 0 is no mark
  WaitCount : 0..START_BOUND;
  Bits : array [BitIndex] of boolean;
  Directory : array [WordIndex] of Bits;
  Phase : enum { IDLE, CLEARING, VAULT_WAIT, VAULTING, VAULT_DONE };

  Mark : record
    valid : boolean;
    word : WordIndex;
    bit : BitIndex;
    owed : boolean;                 -- registered no later than the filter edge
    protect : boolean;              -- registered at or after the clear command
  end;

  Merge : record
    valid : boolean;
    word : WordIndex;
    bit : BitIndex;
    owed : boolean;
    protect : boolean;
    data : Bits;                    -- undefined after a read that met a write
  end;

  Write : record
    valid : boolean;
    sweep : boolean;
    word : WordIndex;
    data : Bits;
    bit : BitIndex;
    owed : boolean;
    protect : boolean;
  end;

  WalkerRead : record
    valid : boolean;
    word : WordIndex;
  end;

-- STATE

var
  phase : Phase;
  mark_reg : Mark;                  -- edge 1
  read_stage : Mark;                -- edge 2, port-1 address
  merge_stage : Merge;              -- edge 3, read data
  write_now : Write;                -- edge 4, port 0 writes this cycle
  write_last : Write;               -- port-0 write of the cycle before
  ram : Directory;
  port1_out : Bits;                 -- port-1 data of this cycle

  sweep_next : SweepIndex;
  clear_aborted : boolean;
  wait_count : WaitCount;
  walker_next : SweepIndex;
  walker_read : WalkerRead;

  -- reference directory and obligations
  expected : Directory;
  kept_by_clear : Directory;
  must_dump : Directory;
  dumped : Directory;

-- HELPERS

procedure clear_mark(var m : Mark);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_merge(var m : Merge);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_write(var w : Write);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_walker_read(var r : WalkerRead);
begin
  undefine r;
  r.valid := false;
end;

procedure zero(var d : Directory);
begin
  for w : WordIndex do
    for b : BitIndex do
      d[w][b] := false;
    end;
  end;
end;

function defined(d : Bits) : boolean;
begin
  return forall b : BitIndex do !isundefined(d[b]) end;
end;

function in_vault(p : Phase) : boolean;
begin
  return p = VAULT_WAIT | p = VAULTING;
end;

-- a bypass register matches a merge on the same word
function bypasses(w : Write; word : WordIndex) : boolean;
begin
  if !w.valid | w.word != word then
    return false;
  endif;
  if REJECTED_RULE = 2 & w.sweep then
    return false;
  endif;
  return true;
end;

function pipeline_empty() : boolean;
begin
  return !mark_reg.valid & !read_stage.valid & !merge_stage.valid
         & !(write_now.valid & !write_now.sweep);
end;

-- RESET

startstate "reset"
begin
  phase := IDLE;
  clear_mark(mark_reg);
  clear_mark(read_stage);
  clear_merge(merge_stage);
  clear_write(write_now);
  clear_write(write_last);
  zero(ram);
  undefine port1_out;
  undefine sweep_next;
  clear_aborted := false;
  undefine wait_count;
  undefine walker_next;
  clear_walker_read(walker_read);
  zero(expected);
  undefine kept_by_clear;
  undefine must_dump;
  undefine dumped;
end;

-- ONE CLK_CORE EDGE

ruleset input : MarkInput; filter_edge : boolean; clear_command : boolean do
rule "edge"
  (!filter_edge | phase = IDLE | phase = CLEARING)
  & (!clear_command | phase = IDLE | phase = VAULT_DONE)
  & !(filter_edge & clear_command)
==>
var
  merged : Bits;
  new_write : Write;
  new_merge : Merge;
  new_mark : Mark;
  abort : boolean;
  walker_issue : boolean;
  read_word : WordIndex;
  reading : boolean;
begin
  -- merge with bypass
  clear_write(new_write);
  if merge_stage.valid then
    if bypasses(write_now, merge_stage.word) then
      cover "merge bypasses the write of this cycle" true;
      merged := write_now.data;
    elsif REJECTED_RULE != 5 & bypasses(write_last, merge_stage.word) then
      cover "merge bypasses the write of the cycle before" true;
      cover "merge bypasses a sweep write" write_last.sweep;
      merged := write_last.data;
    else
      if !defined(merge_stage.data) then
        error "merge used read data from a cycle in which port 0 wrote the same word";
      endif;
      merged := merge_stage.data;
    endif;
    merged[merge_stage.bit] := true;
    new_write.valid := true;
    new_write.sweep := false;
    new_write.word := merge_stage.word;
    new_write.data := merged;
    new_write.bit := merge_stage.bit;
    new_write.owed := merge_stage.owed;
    new_write.protect := merge_stage.protect;
  endif;

  -- clear sweep, stopped by a mark on a word not yet cleared
  abort := false;
  if phase = CLEARING & REJECTED_RULE != 4 then
    abort := write_now.valid & !write_now.sweep & write_now.word >= sweep_next;
  endif;
  if abort then
    cover "mark aborts the clear" true;
    phase := IDLE;
    clear_aborted := true;
    undefine sweep_next;
  elsif phase = CLEARING & sweep_next = WORDS then
    cover "clear completes with a mark kept" exists w : WordIndex do
      exists b : BitIndex do kept_by_clear[w][b] end end;
    phase := IDLE;
    clear_aborted := false;
    undefine sweep_next;
  elsif phase = CLEARING & !merge_stage.valid then
    new_write.valid := true;
    new_write.sweep := true;
    new_write.word := sweep_next;
    for b : BitIndex do
      new_write.data[b] := false;
    end;
    sweep_next := sweep_next + 1;
  endif;

  -- walker data from the cycle before
  if walker_read.valid then
    if !defined(port1_out) then
      error "walker read a word in the cycle that port 0 wrote it";
    endif;
    dumped[walker_read.word] := port1_out;
  endif;

  -- pipeline registers
  if read_stage.valid then
    new_merge.valid := true;
    new_merge.word := read_stage.word;
    new_merge.bit := read_stage.bit;
    new_merge.owed := read_stage.owed;
    new_merge.protect := read_stage.protect;
    new_merge.data := port1_out;
  else
    clear_merge(new_merge);
  endif;
  merge_stage := new_merge;
  read_stage := mark_reg;
  if input = 0 then
    clear_mark(new_mark);
  else
    new_mark.valid := true;
    new_mark.word := (input - 1) / BITS;
    new_mark.bit := (input - 1) % BITS;
    new_mark.owed := !in_vault(phase) | filter_edge;
    new_mark.protect := phase = CLEARING | clear_command;
  endif;
  mark_reg := new_mark;

  -- port 1: tracker first, walker waits
  walker_issue := false;
  if phase = VAULTING & walker_next < WORDS then
    cover "walker waits for the tracker on port 1" read_stage.valid;
    walker_issue := !read_stage.valid;
    if REJECTED_RULE != 3 & new_write.valid & new_write.word = walker_next then
      cover "walker waits for a write to its word" walker_issue;
      walker_issue := false;
    endif;
  endif;
  if walker_issue then
    walker_read.valid := true;
    walker_read.word := walker_next;
    walker_next := walker_next + 1;
  else
    clear_walker_read(walker_read);
  endif;

  -- vault sequence
  if phase = VAULTING & walker_next = WORDS & !walker_issue then
    for w : WordIndex do
      for b : BitIndex do
        if must_dump[w][b] & !dumped[w][b] then
          error "a region marked before the filtered power fail was not dumped";
        endif;
      end;
    end;
    phase := VAULT_DONE;
    undefine walker_next;
    undefine must_dump;
    undefine dumped;
  elsif phase = VAULT_WAIT then
    if REJECTED_RULE = 1 then
      if pipeline_empty() then
        phase := VAULTING;
      endif;
    elsif REJECTED_RULE = 6 then
      if wait_count = WALK_WAIT - 2 then
        phase := VAULTING;
      endif;
    else
      if wait_count = WALK_WAIT then
        phase := VAULTING;
      endif;
    endif;
    if phase = VAULTING then
      undefine wait_count;
      walker_next := 0;
      zero(dumped);
    else
      if wait_count = START_BOUND then
        error "walker not started within the bound after the filtered power fail";
      endif;
      wait_count := wait_count + 1;
    endif;
  endif;

  if filter_edge then
    if phase = CLEARING then
      cover "power fail aborts the clear" true;
      clear_aborted := true;
      undefine sweep_next;
    endif;
    phase := VAULT_WAIT;
    wait_count := 0;
    must_dump := expected;
    if read_stage.valid then
      read_stage.owed := true;
    endif;
    if merge_stage.valid then
      merge_stage.owed := true;
    endif;
    if new_write.valid & !new_write.sweep then
      new_write.owed := true;
    endif;
  endif;

  if clear_command then
    phase := CLEARING;
    sweep_next := 0;
    zero(kept_by_clear);
    if read_stage.valid then
      read_stage.protect := false;
    endif;
    if merge_stage.valid then
      merge_stage.protect := false;
    endif;
    if new_write.valid then
      new_write.protect := false;
    endif;
  endif;

  -- SRAM cycle: port-1 read, then the port-0 write at the falling edge
  reading := true;
  if read_stage.valid then
    read_word := read_stage.word;
  elsif walker_issue then
    read_word := walker_read.word;
  else
    reading := false;
  endif;
  undefine port1_out;
  if reading then
    if !(new_write.valid & new_write.word = read_word) then
      port1_out := ram[read_word];
    endif;
  endif;

  if new_write.valid then
    if new_write.sweep then
      for b : BitIndex do
        if kept_by_clear[new_write.word][b] then
          error "clear sweep erased a mark registered after the clear command";
        endif;
        expected[new_write.word][b] := false;
        if in_vault(phase) then
          must_dump[new_write.word][b] := false;
        endif;
      end;
    else
      expected[new_write.word][new_write.bit] := true;
      if phase = CLEARING & new_write.protect then
        kept_by_clear[new_write.word][new_write.bit] := true;
      endif;
      if new_write.owed & in_vault(phase) then
        must_dump[new_write.word][new_write.bit] := true;
      endif;
      cover "mark lands on a word the walker has read"
        phase = VAULTING & new_write.word < walker_next;
    endif;
    ram[new_write.word] := new_write.data;
  endif;

  if phase != CLEARING then
    undefine kept_by_clear;
  endif;

  -- bypass registers
  write_last := write_now;
  if write_last.valid then
    undefine write_last.bit;
    undefine write_last.owed;
    undefine write_last.protect;
  endif;
  write_now := new_write;
end;
end;

-- PROPERTIES

invariant "directory holds every landed mark and nothing else"
  forall w : WordIndex do
    forall b : BitIndex do
      ram[w][b] = expected[w][b]
    end
  end;

invariant "port 1 has one reader"
  !(read_stage.valid & walker_read.valid);

liveness "every vault finishes"
  !in_vault(phase);
