-- SIZES
const
  QUEUES: 2;
  WALKERS: 2;
  TAGS: 4;
  SLOTS: 2;                -- cached list words per queue
  WORDS: 3;                -- list words of one queue live in DRAM at once
  EXT_READS: 1;            -- extension reads in flight

-- Each switch removes one rule of the design, so that the self-test can show the check fail.
  BUG_REPLAY_ALL: false;   -- replay ignores the returned bit
  BUG_NO_DROP: false;      -- no drop count after a core reset
  BUG_STALE_LINK: false;   -- no link rewrite behind a word read as the tail

  SEQS: 2 * WORDS;
  NO_LINK: WORDS;          -- link read from a tail word

type
  queue_t: scalarset(QUEUES);
  walker_t: scalarset(WALKERS);
  tag_t: scalarset(TAGS);
  seq_t: 0..SEQS - 1;      -- list position modulo SEQS, so a word from the last lap differs
  addr_t: 0..WORDS;        -- word address within the queue's ring, or NO_LINK
  fill_t: 0..SLOTS;
  count_t: 0..WORDS;
  kind_t: enum { LIST_READ, EXT_READ };
  ext_t: enum { EXT_NONE, EXT_PENDING, EXT_INFLIGHT, EXT_CACHED };

  word_r: record
    seq: seq_t;
    link: addr_t;
  end;

  queue_r: record
    fill: fill_t;
    word: array [0..SLOTS - 1] of word_r;  -- word[0] is the head
    ext: ext_t;                            -- extension of the head
    ext_addr: addr_t;                      -- address whose extension is pending
    reserved: boolean;                     -- old head slot kept until the extension read issues
    pointers: seq_t;                       -- pointer store: whose extension it holds
    dram: count_t;                         -- words noticed and not yet read
    inflight: fill_t;                      -- list reads issued and not yet retired
    stale: boolean;                        -- last cached word was read as the tail
    bound: boolean;
    walker: walker_t;
    fetch: addr_t;                         -- queue state SRAM

    -- reference, not hardware
    head: seq_t;                           -- oldest word not dequeued
    accepted: seq_t;                       -- next word whose notice the block takes
    appended: seq_t;                       -- next word the enqueue side writes
    next_read: seq_t;                      -- next word a list read must ask for
  end;

  walker_r: record
    bound: boolean;
    queue: queue_t;
    fetch: addr_t;
    busy: boolean;                         -- list read in flight
    tag: tag_t;
    order: array [0..SLOTS - 1] of tag_t;  -- words not yet retired, in issue order
    count: fill_t;
  end;

  tag_r: record
    used: boolean;
    kind: kind_t;
    queue: queue_t;
    addr: addr_t;
    walker: walker_t;
    last: boolean;                         -- read took the last noticed word
    returned: boolean;
    word: word_r;                          -- held in the reorder buffer
  end;

  notice_r: record
    queue: queue_t;
    addr: addr_t;
  end;

var
  q_state: array [queue_t] of queue_r;
  w_state: array [walker_t] of walker_r;
  t_state: array [tag_t] of tag_r;

  -- ntc, one notice in flight
  notice: notice_r;
  notice_valid: boolean;

  -- read crossing, controller and return crossing
  read_fifo: array [tag_t] of boolean;
  controller: array [tag_t] of boolean;
  controller_stale: array [tag_t] of boolean;  -- sent before the last core reset
  return_fifo: array [tag_t] of boolean;
  return_stale: array [tag_t] of boolean;
  return_word: array [tag_t] of word_r;
  drop: 0..TAGS;                               -- returns the memory side still drops
  mem_reset: boolean;

-- FUNCTIONS
function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

function distance(first: seq_t; second: seq_t): 0..SEQS - 1;
begin
  return (second + SEQS - first) % SEQS;
end;

function address(s: seq_t): addr_t;
begin
  return s % WORDS;
end;

-- Cell counts of three to seven give a word an extension. The pattern over one lap has every
-- pair of neighbours (without, with), (with, with), (with, without) and (without, without).
function has_extension(s: seq_t): boolean;
begin
  return s = 1 | s = 2 | s = SEQS - 1;
end;

function room(q: queue_t): 0..SLOTS;
var used: 0..SLOTS + SLOTS + 1;
begin
  used := q_state[q].fill + q_state[q].inflight;
  if q_state[q].reserved then
    used := used + 1;
  end;
  if used >= SLOTS then
    return 0;
  end;
  return SLOTS - used;
end;

function ready(q: queue_t): boolean;
begin
  return q_state[q].fill >= 1 & (!has_extension(q_state[q].word[0].seq) | q_state[q].ext = EXT_CACHED);
end;

function extension_reads(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if t_state[t].used & t_state[t].kind = EXT_READ then
      n := n + 1;
    end;
  end;
  return n;
end;

function stale_reads(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if controller_stale[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_walker(): boolean;
begin
  return exists w: walker_t do !w_state[w].bound end;
end;

-- DRAM as the enqueue side wrote it: the tail's link is undefined until the next append.
function dram_word(q: queue_t; a: addr_t): word_r;
var s: seq_t; found: boolean; result: word_r;
begin
  found := false;
  for i: 0..WORDS - 1 do
    s := (q_state[q].head + i) % SEQS;
    if !found & distance(q_state[q].head, s) < distance(q_state[q].head, q_state[q].appended) & address(s) = a then
      found := true;
      result.seq := s;
      if next(s) = q_state[q].appended then
        result.link := NO_LINK;
      else
        result.link := address(next(s));
      end;
    end;
  end;
  if !found then
    error "read of an address that holds no live list word";
  end;
  return result;
end;

-- A read waits in the read crossing only while the memory side holds mrd_valid low after a core
-- reset. Any other read goes straight to the controller, since a read that a reset clears from
-- the crossing leaves the same state as one taken from the controller and dropped.
procedure send_read(t: tag_t);
begin
  if drop = 0 & !mem_reset then
    controller[t] := true;
  else
    read_fifo[t] := true;
  end;
end;

procedure free_tag(t: tag_t);
begin
  undefine t_state[t];
  t_state[t].used := false;
end;

procedure reset_core();
begin
  for q: queue_t do
    q_state[q].fill := 0;
    undefine q_state[q].word;
    q_state[q].ext := EXT_NONE;
    undefine q_state[q].ext_addr;
    q_state[q].reserved := false;
    undefine q_state[q].pointers;
    q_state[q].dram := 0;
    q_state[q].inflight := 0;
    q_state[q].stale := false;
    q_state[q].bound := false;
    undefine q_state[q].walker;
    undefine q_state[q].fetch;
    q_state[q].head := q_state[q].appended;
    q_state[q].accepted := q_state[q].appended;
    q_state[q].next_read := q_state[q].appended;
  end;
  for w: walker_t do
    undefine w_state[w];
    w_state[w].bound := false;
    w_state[w].busy := false;
    w_state[w].count := 0;
  end;
  for t: tag_t do
    free_tag(t);
    read_fifo[t] := false;
    return_fifo[t] := false;
    return_stale[t] := false;
    undefine return_word[t];
  end;
  undefine notice;
  notice_valid := false;
end;

-- START
startstate "reset"
begin
  for q: queue_t do
    q_state[q].appended := 0;
  end;
  reset_core();
  for t: tag_t do
    controller[t] := false;
    controller_stale[t] := false;
  end;
  drop := 0;
  mem_reset := false;
end;

-- ENQUEUE SIDE
ruleset q: queue_t do
  rule "append"
    distance(q_state[q].head, q_state[q].appended) < WORDS & !notice_valid
  ==>
  begin
    notice.queue := q;
    notice.addr := address(q_state[q].appended);
    notice_valid := true;
    q_state[q].appended := next(q_state[q].appended);
  end;
end;

-- NOTICE INTAKE
procedure pop_notice();
begin
  undefine notice;
  notice_valid := false;
end;

function walker_can_take(q: queue_t): boolean;
begin
  return q_state[q].dram = 0 & !q_state[q].bound & free_walker() & room(q) >= 1;
end;

ruleset w: walker_t do
  rule "notice binds a free walker"
    notice_valid & walker_can_take(notice.queue) & !w_state[w].bound
  ==>
  var q: queue_t;
  begin
    q := notice.queue;
    assert notice.addr = address(q_state[q].accepted) "notice out of list order";
    w_state[w].bound := true;
    w_state[w].queue := q;
    w_state[w].fetch := notice.addr;
    q_state[q].bound := true;
    q_state[q].walker := w;
    q_state[q].dram := 1;
    q_state[q].accepted := next(q_state[q].accepted);
    pop_notice();
  end;
end;

rule "notice"
  notice_valid & !walker_can_take(notice.queue)
==>
var q: queue_t; w: walker_t;
begin
  q := notice.queue;
  assert notice.addr = address(q_state[q].accepted) "notice out of list order";
  if q_state[q].dram = 0 then
    if q_state[q].bound then
      -- forward to the owning walker, which must be waiting for an address
      w := q_state[q].walker;
      assert isundefined(w_state[w].fetch) "notice address forwarded to a walker that has one";
      w_state[w].fetch := notice.addr;
    else
      assert isundefined(q_state[q].fetch) "queue state overwritten while it holds an address";
      q_state[q].fetch := notice.addr;
    end;
  end;
  q_state[q].dram := q_state[q].dram + 1;
  q_state[q].accepted := next(q_state[q].accepted);
  pop_notice();
end;

-- REFILL SCHEDULER
ruleset q: queue_t; w: walker_t do
  rule "bind"
    !q_state[q].bound & q_state[q].dram > 0 & room(q) >= 2 & !w_state[w].bound
  ==>
  begin
    assert !isundefined(q_state[q].fetch) "bind finds no fetch address in the queue state";
    w_state[w].bound := true;
    w_state[w].queue := q;
    w_state[w].fetch := q_state[q].fetch;
    undefine q_state[q].fetch;
    q_state[q].bound := true;
    q_state[q].walker := w;
  end;
end;

-- WALKERS
ruleset w: walker_t; t: tag_t do
  rule "list read"
    w_state[w].bound & !w_state[w].busy & !isundefined(w_state[w].fetch) &
    q_state[w_state[w].queue].dram > 0 & room(w_state[w].queue) >= 1 &
    !t_state[t].used & !mem_reset
  ==>
  var q: queue_t;
  begin
    q := w_state[w].queue;
    assert w_state[w].fetch = address(q_state[q].next_read) "list read out of order";
    t_state[t].used := true;
    t_state[t].kind := LIST_READ;
    t_state[t].queue := q;
    t_state[t].addr := w_state[w].fetch;
    t_state[t].walker := w;
    t_state[t].last := q_state[q].dram = 1;
    t_state[t].returned := false;
    send_read(t);
    q_state[q].dram := q_state[q].dram - 1;
    q_state[q].inflight := q_state[q].inflight + 1;
    q_state[q].next_read := next(q_state[q].next_read);
    w_state[w].busy := true;
    w_state[w].tag := t;
    undefine w_state[w].fetch;
    w_state[w].order[w_state[w].count] := t;
    w_state[w].count := w_state[w].count + 1;
  end;
end;

ruleset w: walker_t do
  rule "unbind"
    w_state[w].bound & !w_state[w].busy & w_state[w].count = 0 &
    (q_state[w_state[w].queue].dram = 0 | room(w_state[w].queue) = 0)
  ==>
  var q: queue_t;
  begin
    q := w_state[w].queue;
    if q_state[q].dram > 0 then
      assert !isundefined(w_state[w].fetch) "walker unbinds without its fetch address";
      assert isundefined(q_state[q].fetch) "queue state overwritten while it holds an address";
      q_state[q].fetch := w_state[w].fetch;
    else
      assert isundefined(w_state[w].fetch) "walker holds an address for a queue with no words";
    end;
    q_state[q].bound := false;
    undefine q_state[q].walker;
    undefine w_state[w];
    w_state[w].bound := false;
    w_state[w].busy := false;
    w_state[w].count := 0;
  end;
end;

-- EXTENSION TRACKER
ruleset q: queue_t; t: tag_t do
  rule "extension read"
    q_state[q].ext = EXT_PENDING & extension_reads() < EXT_READS &
    !t_state[t].used & !mem_reset
  ==>
  begin
    assert q_state[q].fill >= 1 "extension pending without a cached head";
    assert q_state[q].ext_addr = address(q_state[q].head) "extension read for a word that is not the head";
    t_state[t].used := true;
    t_state[t].kind := EXT_READ;
    t_state[t].queue := q;
    t_state[t].addr := q_state[q].ext_addr;
    t_state[t].returned := false;
    send_read(t);
    q_state[q].ext := EXT_INFLIGHT;
    undefine q_state[q].ext_addr;
    q_state[q].reserved := false;
  end;
end;

-- MEMORY SIDE
ruleset t: tag_t do
  rule "send on mrd"
    read_fifo[t] & !mem_reset & drop = 0
  ==>
  begin
    read_fifo[t] := false;
    controller[t] := true;
  end;

  rule "controller returns"
    controller[t]
  ==>
  begin
    controller[t] := false;
    return_fifo[t] := true;
    return_word[t] := dram_word(t_state[t].queue, t_state[t].addr);
  end;

  rule "controller returns a read sent before the core reset"
    controller_stale[t]
  ==>
  begin
    controller_stale[t] := false;
    if drop > 0 then
      drop := drop - 1;
    else
      return_stale[t] := true;
    end;
  end;
end;

-- RETURNS
ruleset t: tag_t do
  rule "take stale return"
    return_stale[t]
  ==>
  begin
    error "core took the return of a read sent before its reset";
  end;

  rule "take return"
    return_fifo[t]
  ==>
  var w: walker_t; q: queue_t;
  begin
    if !t_state[t].used then
      error "return for a free tag";
    end;
    if t_state[t].returned then
      error "second return for one tag";
    end;
    return_fifo[t] := false;
    t_state[t].returned := true;
    q := t_state[t].queue;
    if t_state[t].kind = LIST_READ then
      w := t_state[t].walker;
      assert w_state[w].busy & w_state[w].tag = t "return steered to a walker that is not waiting";
      w_state[w].busy := false;
      undefine w_state[w].tag;
      t_state[t].word := return_word[t];

      -- The link of the last noticed word may predate the next notice, so it is not followed.
      if !t_state[t].last then
        assert return_word[t].link != NO_LINK "walker follows an undefined link";
        assert isundefined(w_state[w].fetch) "walker has two fetch addresses";
        w_state[w].fetch := return_word[t].link;
      end;
    else
      assert q_state[q].ext = EXT_INFLIGHT "extension return that no queue waits for";
      assert return_word[t].seq = q_state[q].head "extension of a word that is not the head";
      q_state[q].pointers := return_word[t].seq;
      q_state[q].ext := EXT_CACHED;
      free_tag(t);
    end;
    undefine return_word[t];
  end;
end;

-- RETIRE
ruleset w: walker_t do
  rule "retire"
    w_state[w].count > 0 & t_state[w_state[w].order[0]].returned
  ==>
  var q: queue_t; t: tag_t; f: fill_t;
  begin
    t := w_state[w].order[0];
    q := w_state[w].queue;
    f := q_state[q].fill;
    assert f < SLOTS "retire into a full cache";
    assert t_state[t].word.seq = (q_state[q].head + f) % SEQS "retire out of list order";

    -- The word before it was read as the tail, so its cached link is rewritten first.
    if q_state[q].stale & f >= 1 & !BUG_STALE_LINK then
      q_state[q].word[f - 1].link := t_state[t].addr;
    end;

    q_state[q].word[f] := t_state[t].word;
    q_state[q].fill := f + 1;
    q_state[q].inflight := q_state[q].inflight - 1;
    q_state[q].stale := t_state[t].last;
    if f = 0 then
      assert q_state[q].ext = EXT_NONE "head extension state left over";
      if has_extension(t_state[t].word.seq) then
        q_state[q].ext := EXT_PENDING;
        q_state[q].ext_addr := t_state[t].addr;
      end;
    end;

    for i := 0 to SLOTS - 2 do
      if i + 1 < w_state[w].count then
        w_state[w].order[i] := w_state[w].order[i + 1];
      else
        undefine w_state[w].order[i];
      end;
    end;
    undefine w_state[w].order[SLOTS - 1];
    w_state[w].count := w_state[w].count - 1;
    free_tag(t);
  end;
end;

-- DEQUEUE
ruleset q: queue_t do
  rule "dequeue hit"
    ready(q)
  ==>
  var s: seq_t; old_link: addr_t;
  begin
    s := q_state[q].word[0].seq;
    assert s = q_state[q].head "hit returns a word out of list order";
    assert q_state[q].word[0].link = NO_LINK | q_state[q].word[0].link = address(next(s)) "hit returns a wrong link";
    if has_extension(s) then
      assert q_state[q].pointers = s "hit returns the pointers of another word";
    end;

    old_link := q_state[q].word[0].link;
    for i := 0 to SLOTS - 2 do
      if i + 1 < q_state[q].fill then
        q_state[q].word[i] := q_state[q].word[i + 1];
      else
        undefine q_state[q].word[i];
      end;
    end;
    undefine q_state[q].word[SLOTS - 1];
    q_state[q].fill := q_state[q].fill - 1;
    q_state[q].head := next(s);
    undefine q_state[q].pointers;

    -- The old head stays reserved so that its link gives the new head's extension address.
    q_state[q].ext := EXT_NONE;
    if q_state[q].fill >= 1 then
      if has_extension(q_state[q].word[0].seq) then
        q_state[q].ext := EXT_PENDING;
        q_state[q].ext_addr := old_link;
        q_state[q].reserved := true;
      end;
    else
      q_state[q].stale := false;
    end;
  end;
end;

-- RESETS
rule "core reset"
begin
  reset_core();
  drop := 0;
  for t: tag_t do
    if controller[t] then
      controller[t] := false;
      controller_stale[t] := true;
    end;
    if controller_stale[t] & !BUG_NO_DROP then
      drop := drop + 1;
    end;
  end;
end;

rule "memory reset"
  !mem_reset
==>
begin
  mem_reset := true;
  for t: tag_t do
    read_fifo[t] := false;
    controller[t] := false;
    controller_stale[t] := false;
    return_fifo[t] := false;
    return_stale[t] := false;
    undefine return_word[t];
  end;
  drop := 0;
end;

-- Replay goes ahead of new reads and the controller answers in any order, so every replayed
-- read is sent at once.
rule "memory reset ends"
  mem_reset
==>
begin
  mem_reset := false;
  for t: tag_t do
    if t_state[t].used & (!t_state[t].returned | BUG_REPLAY_ALL) then
      send_read(t);
    end;
  end;
end;

-- OWNERSHIP
invariant "one walker per queue"
  forall q: queue_t do
    q_state[q].bound -> (w_state[q_state[q].walker].bound & w_state[q_state[q].walker].queue = q)
  end
  &
  forall w: walker_t do
    w_state[w].bound -> (q_state[w_state[w].queue].bound & q_state[w_state[w].queue].walker = w)
  end;

invariant "one holder per tag"
  forall t: tag_t do
    (t_state[t].used & t_state[t].kind = LIST_READ) ->
      (w_state[t_state[t].walker].bound &
       w_state[t_state[t].walker].queue = t_state[t].queue &
       exists i: 0..SLOTS - 1 do
         i < w_state[t_state[t].walker].count & w_state[t_state[t].walker].order[i] = t
       end)
  end
  &
  forall w: walker_t do
    forall i: 0..SLOTS - 1 do
      i < w_state[w].count ->
        (t_state[w_state[w].order[i]].used & t_state[w_state[w].order[i]].walker = w &
         forall j: 0..SLOTS - 1 do (j < w_state[w].count & j != i) -> w_state[w].order[j] != w_state[w].order[i] end)
    end
  end
  &
  forall q: queue_t do
    (q_state[q].ext = EXT_INFLIGHT) =
      exists t: tag_t do t_state[t].used & t_state[t].kind = EXT_READ & t_state[t].queue = q end
  end;

-- One read in flight for every tag whose return the core has not taken, and none otherwise.
invariant "reads in flight match the returned bits"
  forall t: tag_t do
    (read_fifo[t] | controller[t] | return_fifo[t]) = (t_state[t].used & !t_state[t].returned & !mem_reset) &
    !(read_fifo[t] & controller[t]) & !(read_fifo[t] & return_fifo[t]) & !(controller[t] & return_fifo[t])
  end;

invariant "drop count covers the reads sent before the core reset"
  BUG_NO_DROP |
  (drop = stale_reads() &
   (drop > 0 -> forall t: tag_t do !controller[t] end));

-- DATA
invariant "words are counted once"
  forall q: queue_t do
    q_state[q].fill + q_state[q].inflight + q_state[q].dram = distance(q_state[q].head, q_state[q].accepted)
  end;

invariant "cache holds the list in order"
  forall q: queue_t do
    forall i: 0..SLOTS - 1 do
      i < q_state[q].fill -> q_state[q].word[i].seq = (q_state[q].head + i) % SEQS
    end
  end;

-- REACHED
-- Each situation below must occur, so that a model that never gets there fails.
cover "memory reset while a taken return waits to retire"
  mem_reset & exists t: tag_t do t_state[t].used & t_state[t].returned end;

cover "read sent before a core reset still at the controller while a new read waits"
  exists t: tag_t do controller_stale[t] end & exists t: tag_t do read_fifo[t] end;

cover "every tag in use"
  forall t: tag_t do t_state[t].used end;

cover "queue state holds a fetch address"
  exists q: queue_t do !isundefined(q_state[q].fetch) end;

cover "tail word returned with its undefined link"
  exists t: tag_t do return_fifo[t] & return_word[t].link = NO_LINK end;

cover "both queues wait for an extension"
  forall q: queue_t do q_state[q].ext = EXT_PENDING | q_state[q].ext = EXT_INFLIGHT end;

-- PROGRESS
liveness "every queue with words can hit"
  forall q: queue_t do
    q_state[q].head = q_state[q].appended | ready(q)
  end;
