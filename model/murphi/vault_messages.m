-- SIZES AND CASES

const
  CHANNELS : 2;
  WORDS : 2;
  BITS : 2;
  REGIONS : WORDS * BITS;           -- one group of CHANNELS pages each
  FILTER : 2;                       -- power_fail filter length in model steps
  QUEUE : 2;                        -- message queues and the walker FIFO
  RING_PAGES : 2;                   -- pages a framer ring holds
  WINDOW : 2;                       -- groups or manifest not yet fully sent
  SEQ_MOD : 16;                     -- sequence numbers wrap at this value
  SEQ_HALF : SEQ_MOD / 2;
  MAX_PAGES : REGIONS * CHANNELS + 1;
  LOG_LENGTH : 8;                   -- pages each channel can leave on the flash
  ENERGY_MAX : 10;
  RESERVE : 1;
  GROUP_COST : 2;
  PROGRAM_COST : 1;
  GLITCHES : 1;
  MARKS_AFTER_FAIL : 1;
  NAND_RESETS : 1;

  -- Case 0 is the protocol as specified. Cases 1 to 5 each swap one rule for a
  -- rejected alternative, to replay its counterexample.
  REJECTED_RULE : 0;

type
  Channel : 0..CHANNELS-1;
  Region : 0..REGIONS-1;
  WordIndex : 0..WORDS-1;
  BitIndex : 0..BITS-1;
  GroupCount : 0..REGIONS;
  PageSlot : 0..MAX_PAGES-1;        -- position in the vault, data pages first
  PageCount : 0..MAX_PAGES;
  Seq : 0..SEQ_MOD-1;
  Energy : 0..ENERGY_MAX;
  FilterCount : 0..FILTER;
  LogIndex : 0..LOG_LENGTH;
  QueueIndex : 0..QUEUE-1;
  QueueCount : 0..QUEUE;
  RingIndex : 0..RING_PAGES-1;
  RingCount : 0..RING_PAGES;
  WindowIndex : 0..WINDOW-1;
  WindowCount : 0..WINDOW;

  Phase : enum { IDLE, VAULT_WAIT, VAULTING, CLOSING, VAULT_DONE,
                 RESTORING, RESTORE_DONE, RESTORE_ERROR };
  TrackerState : enum { TRACKING, DRAINING, DRAINED_SENT };
  WalkerState : enum { WALKER_IDLE, READING, QUEUEING, WALKER_DONE };
  Cause : enum { NO_CAUSE, CAUSE_CRC, CAUSE_HEADER, CAUSE_SEQUENCE, CAUSE_MISSING };
  Fault : enum { NO_FAULT, PAGE_MISSING, CRC_BAD };
  Kind : enum { PF_FILTERED, DRAIN, DRAINED, WALK_START, WALK_STOP, REGION, WALK_DONE };

  Message : record
    kind : Kind;
    region : Region;
  end;

  MessageQueue : record
    count : QueueCount;
    item : array [QueueIndex] of Message;
  end;

  Mark : record
    region : Region;
    before_fail : boolean;
  end;

  MarkQueue : record
    count : QueueCount;
    item : array [QueueIndex] of Mark;
  end;

  Page : record
    slot : PageSlot;
    seq : Seq;
    manifest : boolean;
    region : Region;                -- data page
    part : Channel;                 -- data page: page in region
    count : PageCount;              -- manifest: data pages
    complete : boolean;             -- manifest
    crc_bad : boolean;
  end;

  Ring : record
    count : RingCount;
    item : array [RingIndex] of Page;
  end;

  Wire : record
    valid : boolean;
    page : Page;
  end;

  SentPipe : record
    count : 0..RING_PAGES+1;
    item : array [0..RING_PAGES] of PageSlot;
  end;

  FlashLog : record
    count : LogIndex;
    item : array [0..LOG_LENGTH-1] of Page;
  end;

  InFlight : record
    manifest : boolean;
    group : GroupCount;             -- data
    region : Region;                -- data
    issued : boolean;
    sent : array [Channel] of boolean;
  end;

  Window : record
    count : WindowCount;
    item : array [WindowIndex] of InFlight;
  end;

-- STATE

var
  seq_base : Seq;
  energy_left : Energy;

  -- power fail input and filter
  power_fail : boolean;
  filter_count : FilterCount;
  filter_fired : boolean;
  glitches_left : 0..GLITCHES;
  marks_left : 0..MARKS_AFTER_FAIL;

  -- tracker and directory
  tracker : TrackerState;
  tracker_marks : MarkQueue;
  directory : array [WordIndex] of array [BitIndex] of boolean;

  -- walker
  walker : WalkerState;
  walker_word : WordIndex;
  walker_bits : array [BitIndex] of boolean;

  -- message queues
  to_vault : MessageQueue;
  to_tracker : MessageQueue;
  to_walker : MessageQueue;
  region_fifo : MessageQueue;

  -- vault control and budget
  phase : Phase;
  groups_issued : GroupCount;
  window : Window;
  truncated : boolean;
  manifest_issued : boolean;
  rewinding : boolean;

  -- channels, resets and flash
  channel_reset : boolean;
  resets_left : 0..NAND_RESETS;
  ring : array [Channel] of Ring;
  wire : array [Channel] of Wire;
  sent_pipe : array [Channel] of SentPipe;
  flash : array [Channel] of FlashLog;
  epoch_start : array [Channel] of LogIndex;    -- flash position at the last reset

  -- restore
  restore_next : PageCount;
  restore_count : PageCount;
  restore_cause : Cause;
  held : array [Channel] of Wire;
  read_position : array [Channel] of LogIndex;
  faults_left : 0..1;
  fault_seen : Fault;                 -- fault that restore has met
  duplicate_seen : boolean;

  -- reference
  marked_before_fail : array [Region] of boolean;
  group_region : array [Region] of Region;

-- HELPERS

function word_of(r : Region) : WordIndex;
begin
  return r / BITS;
end;

function bit_of(r : Region) : BitIndex;
begin
  return r % BITS;
end;

function seq_of(slot : PageCount) : Seq;
begin
  return (seq_base + slot) % SEQ_MOD;
end;

function channel_of(s : Seq) : Channel;
begin
  return s % CHANNELS;
end;

-- sequence order modulo the wrap
function seq_before(a : Seq; b : Seq) : boolean;
begin
  if REJECTED_RULE = 3 then
    return a < b;
  endif;
  return (b + SEQ_MOD - a) % SEQ_MOD != 0 & (b + SEQ_MOD - a) % SEQ_MOD < SEQ_HALF;
end;

procedure send(var q : MessageQueue; kind : Kind; region : Region);
begin
  if q.count = QUEUE then
    error "message queue overflow";
  endif;
  q.item[q.count].kind := kind;
  if kind = REGION then
    q.item[q.count].region := region;
  endif;
  q.count := q.count + 1;
end;

procedure drop_head(var q : MessageQueue);
begin
  for i : QueueIndex do
    if i < q.count - 1 then
      q.item[i] := q.item[i + 1];
    endif;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure empty_queue(var q : MessageQueue);
begin
  undefine q;
  q.count := 0;
end;

procedure empty_ring(var r : Ring);
begin
  undefine r;
  r.count := 0;
end;

procedure empty_wire(var w : Wire);
begin
  undefine w;
  w.valid := false;
end;

procedure empty_pipe(var p : SentPipe);
begin
  undefine p;
  p.count := 0;
end;

function data_page(g : GroupCount; part : Channel; r : Region) : Page;
var
  p : Page;
begin
  undefine p;
  p.slot := g * CHANNELS + part;
  p.seq := seq_of(p.slot);
  p.manifest := false;
  p.region := r;
  p.part := part;
  p.crc_bad := false;
  return p;
end;

function manifest_page() : Page;
var
  p : Page;
begin
  undefine p;
  p.slot := groups_issued * CHANNELS;
  p.seq := seq_of(p.slot);
  p.manifest := true;
  p.count := groups_issued * CHANNELS;
  p.complete := !truncated;
  p.crc_bad := false;
  return p;
end;

procedure open_page(p : Page);
var
  c : Channel;
begin
  c := channel_of(p.seq);
  if ring[c].count = RING_PAGES then
    error "page opened in a framer whose ring is full";
  endif;
  ring[c].item[ring[c].count] := p;
  ring[c].count := ring[c].count + 1;
end;

function rings_have_room() : boolean;
begin
  return forall c : Channel do ring[c].count < RING_PAGES end;
end;

procedure issue(e : InFlight);
begin
  if e.manifest then
    open_page(manifest_page());
  else
    for k : Channel do
      open_page(data_page(e.group, k, e.region));
    end;
  endif;
end;

function first_unissued() : WindowCount;
var
  i : WindowCount;
begin
  i := 0;
  while i < window.count & window.item[i].issued do
    i := i + 1;
  end;
  return i;
end;

function group_fits() : boolean;
begin
  return energy_left >= RESERVE + GROUP_COST + PROGRAM_COST;
end;

procedure charge_group();
begin
  if energy_left < GROUP_COST then
    energy_left := 0;
  else
    energy_left := energy_left - GROUP_COST;
  endif;
  if energy_left < RESERVE + PROGRAM_COST then
    error "a group was charged without room left for the manifest above the reserve";
  endif;
end;

procedure close_vault();
begin
  phase := CLOSING;
  empty_queue(region_fifo);
  send(to_walker, WALK_STOP, 0);
end;

procedure retire_sent();
begin
  while window.count > 0
        & (forall k : Channel do
             window.item[0].sent[k] | (window.item[0].manifest & k != 0)
           end) do
    for i : WindowIndex do
      if i < window.count - 1 then
        window.item[i] := window.item[i + 1];
      endif;
    end;
    window.count := window.count - 1;
    undefine window.item[window.count];
  end;
end;

procedure reset_units(base : Seq; energy : Energy);
begin
  seq_base := base;
  energy_left := energy;
  power_fail := false;
  undefine filter_count;
  filter_fired := false;
  glitches_left := GLITCHES;
  marks_left := MARKS_AFTER_FAIL;
  tracker := TRACKING;
  undefine tracker_marks;
  tracker_marks.count := 0;
  for w : WordIndex do
    for b : BitIndex do
      directory[w][b] := false;
    end;
  end;
  walker := WALKER_IDLE;
  undefine walker_word;
  undefine walker_bits;
  empty_queue(to_vault);
  empty_queue(to_tracker);
  empty_queue(to_walker);
  empty_queue(region_fifo);
  phase := IDLE;
  groups_issued := 0;
  undefine window;
  window.count := 0;
  truncated := false;
  manifest_issued := false;
  rewinding := false;
  channel_reset := false;
  resets_left := NAND_RESETS;
  for c : Channel do
    empty_ring(ring[c]);
    empty_wire(wire[c]);
    empty_pipe(sent_pipe[c]);
    undefine flash[c];
    flash[c].count := 0;
    epoch_start[c] := 0;
    empty_wire(held[c]);
  end;
  undefine restore_next;
  undefine restore_count;
  restore_cause := NO_CAUSE;
  undefine read_position;
  undefine faults_left;
  undefine fault_seen;
  undefine duplicate_seen;
  for r : Region do
    marked_before_fail[r] := false;
  end;
  undefine group_region;
end;

-- START

-- sequence numbers from zero and from just below the wrap, energy for
-- no group, for some groups and for every region
ruleset high_base : boolean; energy_choice : 0..2 do
startstate "reset"
  reset_units(high_base ? SEQ_MOD - 1 : 0,
              energy_choice = 0 ? 3 : (energy_choice = 1 ? 6 : ENERGY_MAX));
end;
end;

-- POWER FAIL INPUT

rule "power_fail rises"
  phase = IDLE & !filter_fired & !power_fail
==>
begin
  power_fail := true;
  filter_count := 0;
end;

rule "power_fail falls before the filter length"
  phase = IDLE & !filter_fired & power_fail & glitches_left > 0
==>
begin
  power_fail := false;
  undefine filter_count;
  glitches_left := glitches_left - 1;
  cover "power_fail glitch" true;
end;

rule "filter counts"
  phase = IDLE & !filter_fired & power_fail
==>
begin
  filter_count := filter_count + 1;
  if filter_count = FILTER then
    filter_fired := true;
    undefine power_fail;
    undefine filter_count;
    undefine glitches_left;
    send(to_vault, PF_FILTERED, 0);
  endif;
end;

-- HOST MARKS AND TRACKER

ruleset r : Region do
rule "mark"
  tracker_marks.count < QUEUE
  & (phase = IDLE | phase = VAULT_WAIT | phase = VAULTING | phase = CLOSING)
  & (!filter_fired | marks_left > 0)
==>
begin
  tracker_marks.item[tracker_marks.count].region := r;
  tracker_marks.item[tracker_marks.count].before_fail := !filter_fired;
  tracker_marks.count := tracker_marks.count + 1;
  if filter_fired then
    marks_left := marks_left - 1;
  else
    marked_before_fail[r] := true;
  endif;
end;
end;

rule "mark lands in the directory"
  tracker_marks.count > 0
==>
var
  m : Mark;
begin
  m := tracker_marks.item[0];
  directory[word_of(m.region)][bit_of(m.region)] := true;
  for i : QueueIndex do
    if i < tracker_marks.count - 1 then
      tracker_marks.item[i] := tracker_marks.item[i + 1];
    endif;
  end;
  tracker_marks.count := tracker_marks.count - 1;
  undefine tracker_marks.item[tracker_marks.count];
end;

rule "tracker takes a message"
  to_tracker.count > 0
==>
begin
  switch to_tracker.item[0].kind
  case DRAIN:
    if tracker != TRACKING then
      error "tracker: DRAIN while draining";
    endif;
    tracker := DRAINING;
    if REJECTED_RULE = 4 then
      tracker := DRAINED_SENT;
      send(to_vault, DRAINED, 0);
    endif;
  else
    error "tracker: unexpected message";
  endswitch;
  drop_head(to_tracker);
end;

rule "tracker pipeline drained"
  tracker = DRAINING
  & forall i : QueueIndex do
      i >= tracker_marks.count | !tracker_marks.item[i].before_fail
    end
  & to_vault.count < QUEUE
==>
begin
  tracker := DRAINED_SENT;
  send(to_vault, DRAINED, 0);
end;

-- WALKER

rule "walker takes a message"
  to_walker.count > 0
==>
begin
  switch to_walker.item[0].kind
  case WALK_START:
    if walker != WALKER_IDLE then
      error "walker: WALK_START while busy";
    endif;
    walker := READING;
    walker_word := 0;
  case WALK_STOP:
    walker := WALKER_IDLE;
    undefine walker_word;
    undefine walker_bits;
  else
    error "walker: unexpected message";
  endswitch;
  drop_head(to_walker);
end;

rule "walker reads a word"
  walker = READING
==>
begin
  for b : BitIndex do
    walker_bits[b] := directory[walker_word][b];
  end;
  walker := QUEUEING;
end;

rule "walker queues a region"
  walker = QUEUEING
  & exists b : BitIndex do walker_bits[b] end
  & region_fifo.count < QUEUE
==>
var
  found : boolean;
begin
  found := false;
  for b : BitIndex do
    if !found & walker_bits[b] then
      found := true;
      walker_bits[b] := false;
      send(region_fifo, REGION, walker_word * BITS + b);
    endif;
  end;
end;

rule "walker moves to the next word"
  walker = QUEUEING
  & !(exists b : BitIndex do walker_bits[b] end)
  & (walker_word < WORDS - 1 | region_fifo.count < QUEUE)
==>
begin
  undefine walker_bits;
  if walker_word = WORDS - 1 then
    walker := WALKER_DONE;
    undefine walker_word;
    send(region_fifo, WALK_DONE, 0);
  else
    walker_word := walker_word + 1;
    walker := READING;
  endif;
end;

-- VAULT CONTROL

rule "vault control takes a message"
  to_vault.count > 0
  & (to_vault.item[0].kind != DRAINED | to_walker.count < QUEUE)
  & (to_vault.item[0].kind != PF_FILTERED | to_tracker.count < QUEUE)
==>
begin
  switch to_vault.item[0].kind
  case PF_FILTERED:
    if phase != IDLE then
      error "vault control: PF_FILTERED outside IDLE";
    endif;
    phase := VAULT_WAIT;
    send(to_tracker, DRAIN, 0);
  case DRAINED:
    if phase != VAULT_WAIT then
      error "vault control: DRAINED outside VAULT_WAIT";
    endif;
    phase := VAULTING;
    send(to_walker, WALK_START, 0);
  else
    error "vault control: unexpected message";
  endswitch;
  drop_head(to_vault);
end;

rule "vault control takes a message from the walker"
  region_fifo.count > 0
  & (region_fifo.item[0].kind = WALK_DONE | phase != VAULTING)
  & to_walker.count < QUEUE
==>
begin
  switch phase
  case VAULTING:
    close_vault();
  case CLOSING:
    if !truncated then
      error "vault control: walker message after a complete close";
    endif;
    drop_head(region_fifo);
  else
    error "vault control: walker message outside a vault";
  endswitch;
end;

rule "vault control issues a group"
  phase = VAULTING & !channel_reset
  & first_unissued() = window.count & window.count < WINDOW
  & region_fifo.count > 0 & region_fifo.item[0].kind = REGION
  & rings_have_room() & to_walker.count < QUEUE
==>
var
  e : InFlight;
begin
  if group_fits() then
    charge_group();
    undefine e;
    e.manifest := false;
    e.group := groups_issued;
    e.region := region_fifo.item[0].region;
    e.issued := true;
    for k : Channel do
      e.sent[k] := false;
    end;
    issue(e);
    group_region[groups_issued] := e.region;
    window.item[window.count] := e;
    window.count := window.count + 1;
    groups_issued := groups_issued + 1;
    drop_head(region_fifo);
  else
    cover "budget closes the vault" true;
    truncated := true;
    close_vault();
  endif;
end;

rule "vault control sends a rewound group again"
  (phase = VAULTING | phase = CLOSING) & !channel_reset
  & first_unissued() < window.count
  & rings_have_room() & to_walker.count < QUEUE
==>
var
  i : WindowIndex;
begin
  i := first_unissued();
  if window.item[i].manifest then
    if energy_left < PROGRAM_COST then
      energy_left := 0;
    else
      energy_left := energy_left - PROGRAM_COST;
    endif;
    window.item[i].issued := true;
    issue(window.item[i]);
  elsif REJECTED_RULE = 1 | group_fits() then
    charge_group();
    window.item[i].issued := true;
    issue(window.item[i]);
  else
    groups_issued := window.item[i].group;
    while window.count > i do
      window.count := window.count - 1;
      if window.item[window.count].manifest then
        manifest_issued := false;
      endif;
      undefine window.item[window.count];
    end;
    truncated := true;
    cover "budget closes the vault at a rewound group" true;
    if phase = VAULTING then
      close_vault();
    endif;
  endif;
end;

rule "vault control issues the manifest"
  phase = CLOSING & !channel_reset & !manifest_issued
  & window.count < WINDOW & first_unissued() = window.count
  & (window.count = 0 | REJECTED_RULE = 2)
  & rings_have_room()
==>
var
  e : InFlight;
begin
  if energy_left < RESERVE + PROGRAM_COST then
    error "manifest started below the reserve";
  endif;
  energy_left := energy_left - PROGRAM_COST;
  undefine e;
  e.manifest := true;
  e.issued := true;
  for k : Channel do
    e.sent[k] := false;
  end;
  issue(e);
  window.item[window.count] := e;
  window.count := window.count + 1;
  manifest_issued := true;
end;

ruleset c : Channel do
rule "vault control sees page_sent"
  sent_pipe[c].count > 0
==>
var
  slot : PageSlot;
  found : boolean;
begin
  if phase != VAULTING & phase != CLOSING then
    error "vault control: page_sent outside a vault";
  endif;
  slot := sent_pipe[c].item[0];
  found := false;
  for i : WindowIndex do
    if i < window.count & window.item[i].issued then
      if window.item[i].manifest then
        if slot = groups_issued * CHANNELS then
          if window.item[i].sent[0] then
            error "vault control: manifest sent twice";
          endif;
          window.item[i].sent[0] := true;
          found := true;
        endif;
      elsif slot / CHANNELS = window.item[i].group then
        if window.item[i].sent[slot % CHANNELS] then
          error "vault control: page_sent twice for one page";
        endif;
        window.item[i].sent[slot % CHANNELS] := true;
        found := true;
      endif;
    endif;
  end;
  if !found then
    error "vault control: page_sent for a page not in flight";
  endif;
  for i : 0..RING_PAGES-1 do
    if i < sent_pipe[c].count - 1 then
      sent_pipe[c].item[i] := sent_pipe[c].item[i + 1];
    endif;
  end;
  sent_pipe[c].count := sent_pipe[c].count - 1;
  undefine sent_pipe[c].item[sent_pipe[c].count];
  retire_sent();
end;
end;

rule "vault done"
  phase = CLOSING & !channel_reset & manifest_issued & window.count = 0
  & walker = WALKER_IDLE & to_walker.count = 0 & region_fifo.count = 0
==>
var
  pages : PageCount;
  on_flash : array [PageSlot] of boolean;
  manifest_found : boolean;
begin
  pages := groups_issued * CHANNELS;
  for s : PageSlot do
    on_flash[s] := false;
  end;
  manifest_found := false;

  -- manifest counts
  for c : Channel do
    for i : 0..LOG_LENGTH-1 do
      if i < flash[c].count then
        if flash[c].item[i].manifest then
          if flash[c].item[i].count != pages | flash[c].item[i].complete = truncated
             | flash[c].item[i].slot != pages then
            error "a manifest on the flash disagrees with the vault";
          endif;
          manifest_found := true;
        else
          on_flash[flash[c].item[i].slot] := true;
        endif;
      endif;
    end;
  end;
  if !manifest_found then
    error "no manifest on the flash";
  endif;
  for s : PageSlot do
    if s < pages & !on_flash[s] then
      error "a page counted by the manifest is not on the flash";
    endif;
  end;

  -- every region marked before the filtered power fail
  if !truncated then
    for r : Region do
      if marked_before_fail[r]
         & !(exists g : Region do g < groups_issued & group_region[g] = r end) then
        error "a region marked before the filtered power fail was not dumped";
      endif;
    end;
  endif;

  cover "vault writes a manifest with no data page" pages = 0;
  cover "vault completes with every region" pages = REGIONS * CHANNELS;
  phase := VAULT_DONE;
  walker := WALKER_IDLE;
  tracker := TRACKING;
  undefine tracker_marks;
  tracker_marks.count := 0;
  undefine directory;
  undefine filter_fired;
  undefine marks_left;
  undefine energy_left;
  undefine resets_left;
  undefine window;
  window.count := 0;
  undefine marked_before_fail;
  undefine epoch_start;
end;

-- CHANNELS

ruleset c : Channel do
rule "framer streams a page into the channel"
  ring[c].count > 0 & !wire[c].valid & !channel_reset
==>
begin
  wire[c].valid := true;
  wire[c].page := ring[c].item[0];
  for i : RingIndex do
    if i < ring[c].count - 1 then
      ring[c].item[i] := ring[c].item[i + 1];
    endif;
  end;
  ring[c].count := ring[c].count - 1;
  undefine ring[c].item[ring[c].count];
  if REJECTED_RULE = 5 then
    sent_pipe[c].item[sent_pipe[c].count] := wire[c].page.slot;
    sent_pipe[c].count := sent_pipe[c].count + 1;
  endif;
end;

rule "flash takes the last beat of a page"
  wire[c].valid & !channel_reset
==>
var
  last : Page;
begin
  if flash[c].count = LOG_LENGTH then
    error "flash log too short for this run";
  endif;
  if flash[c].count > epoch_start[c] then
    last := flash[c].item[flash[c].count - 1];
    if wire[c].page.slot <= last.slot then
      error "sequence numbers on a channel went back without a reset";
    endif;
  endif;
  if channel_of(wire[c].page.seq) != c then
    error "page on the wrong channel";
  endif;
  flash[c].item[flash[c].count] := wire[c].page;
  flash[c].count := flash[c].count + 1;
  if REJECTED_RULE != 5 then
    sent_pipe[c].item[sent_pipe[c].count] := wire[c].page.slot;
    sent_pipe[c].count := sent_pipe[c].count + 1;
  endif;
  empty_wire(wire[c]);
end;
end;

rule "clk_nand reset"
  (phase = VAULT_WAIT | phase = VAULTING | phase = CLOSING)
  & resets_left > 0 & !channel_reset
==>
begin
  channel_reset := true;
  resets_left := resets_left - 1;
  for c : Channel do
    empty_ring(ring[c]);
    empty_wire(wire[c]);
    empty_pipe(sent_pipe[c]);
    epoch_start[c] := flash[c].count;
  end;
end;

rule "vault control sees channel_reset"
  channel_reset & !rewinding
==>
begin
  rewinding := true;
  for i : WindowIndex do
    if i < window.count then
      window.item[i].issued := false;
      for k : Channel do
        window.item[i].sent[k] := false;
      end;
    endif;
  end;
end;

rule "clk_nand reset released"
  channel_reset & rewinding
==>
begin
  channel_reset := false;
  rewinding := false;
end;

-- RESTORE

rule "software starts restore"
  phase = VAULT_DONE
==>
begin
  phase := RESTORING;
  restore_next := 0;
  restore_count := groups_issued * CHANNELS;
  for c : Channel do
    read_position[c] := 0;
  end;
  faults_left := 1;
  fault_seen := NO_FAULT;
  duplicate_seen := false;
  if restore_count = 0 then
    phase := RESTORE_DONE;
  endif;
end;

ruleset c : Channel; fault : Fault do
rule "channel delivers a page"
  phase = RESTORING & !held[c].valid & read_position[c] < flash[c].count
  & (fault = NO_FAULT | faults_left > 0)
==>
begin
  switch fault
  case PAGE_MISSING:
    faults_left := 0;
    fault_seen := PAGE_MISSING;
  case CRC_BAD:
    faults_left := 0;
    held[c].valid := true;
    held[c].page := flash[c].item[read_position[c]];
    held[c].page.crc_bad := true;
  else
    held[c].valid := true;
    held[c].page := flash[c].item[read_position[c]];
  endswitch;
  read_position[c] := read_position[c] + 1;
end;
end;

rule "restore checks the expected page"
  phase = RESTORING & held[channel_of(seq_of(restore_next))].valid
==>
var
  c : Channel;
  s : Seq;
  p : Page;
begin
  s := seq_of(restore_next);
  c := channel_of(s);
  p := held[c].page;
  empty_wire(held[c]);
  if p.crc_bad then
    cover "restore stops on a CRC error" true;
    fault_seen := CRC_BAD;
    phase := RESTORE_ERROR;
    restore_cause := CAUSE_CRC;
  elsif p.manifest then
    phase := RESTORE_ERROR;
    restore_cause := CAUSE_HEADER;
  elsif seq_before(p.seq, s) then
    if p.slot >= restore_next & p.slot < restore_count then
      error "restore discarded a page it still needed";
    endif;
    cover "restore discards a repeated page" true;
    duplicate_seen := true;
  elsif p.seq != s then
    cover "restore stops on a sequence error" true;
    phase := RESTORE_ERROR;
    restore_cause := CAUSE_SEQUENCE;
  else
    if p.slot != restore_next | p.region != group_region[p.slot / CHANNELS]
       | p.part != p.slot % CHANNELS then
      error "restore wrote a page that the vault did not write at this sequence number";
    endif;
    cover "restore writes a page after the wrap" p.seq < seq_base;
    restore_next := restore_next + 1;
    if restore_next = restore_count then
      cover "restore completes past a repeated page" duplicate_seen;
      phase := RESTORE_DONE;
    endif;
  endif;
  if phase = RESTORE_ERROR then
    if fault_seen = NO_FAULT then
      error "restore stopped with an error on a clean flash";
    endif;
    if fault_seen = PAGE_MISSING & restore_cause = CAUSE_CRC then
      error "restore reported a CRC error for a missing page";
    endif;
  endif;
end;

rule "restore timeout"
  phase = RESTORING
  & !held[channel_of(seq_of(restore_next))].valid
  & read_position[channel_of(seq_of(restore_next))] = flash[channel_of(seq_of(restore_next))].count
==>
begin
  if fault_seen = NO_FAULT then
    error "restore timed out on a clean flash";
  endif;
  cover "restore stops on a missing page" true;
  phase := RESTORE_ERROR;
  restore_cause := CAUSE_MISSING;
end;

rule "restore finished"
  phase = RESTORE_DONE | phase = RESTORE_ERROR
==>
begin
end;

-- PROPERTIES

invariant "restore writes pages in sequence order"
  phase = RESTORING | phase = RESTORE_DONE | phase = RESTORE_ERROR
  -> (restore_next <= restore_count
      & (phase = RESTORE_DONE -> restore_next = restore_count));

liveness "vault and restore finish"
  phase = RESTORE_DONE | phase = RESTORE_ERROR;
