-- SIZES
const
  QUEUES: 2;
  WALKERS: 2;
  TAGS: 3;
  SLOTS: 2;                -- cached list words per queue, and banks
  WORDS: 3;                -- list words of one queue live in DRAM at once
  EXT_READS: 1;            -- extension reads in flight
  EXT_WAIT: 1;             -- list reads that may pass a waiting extension read
  HANDOFF_SLOTS: 3;        -- tracker's handoff queue
  HANDOFF_AHEAD: 3;        -- pushes that can still come after the count an attempt sees

-- Removes the link rewrite, so that the self-test can show the check fail.
  BUG_STALE_LINK: false;

  SEQS: WORDS;             -- no lap number, which the message model keeps
  NO_LINK: WORDS;
  NONE_QUEUE: QUEUES;      -- input value for no command or no notice
  NONE_TAG: TAGS;          -- input value for no return

type
  queue_t: 0..QUEUES - 1;
  walker_t: 0..WALKERS - 1;
  tag_t: 0..TAGS - 1;
  slot_t: 0..SLOTS - 1;
  seq_t: 0..SEQS - 1;
  addr_t: 0..WORDS;
  fill_t: 0..SLOTS;
  count_t: 0..WORDS;
  kind_t: enum { LIST_READ, EXT_READ };
  ext_t: enum { EXT_NONE, EXT_PENDING, EXT_QUEUED, EXT_INFLIGHT, EXT_CACHED };
  phase_t: enum { WALK_IDLE, WALK_BINDING, WALK_BOUND };
  retire_t: enum { RETIRE_IDLE, RETIRE_HOLD, RETIRE_RETRY, RETIRE_READ, RETIRE_WRITE };
  passed_t: 0..EXT_WAIT;
  handoff_count_t: 0..HANDOFF_SLOTS;

  word_r: record
    seq: seq_t;
    link: addr_t;
  end;

  -- queue table, in flops
  queue_r: record
    fill: fill_t;
    head: slot_t;
    has_ext: array [slot_t] of boolean;
    ext: ext_t;
    reserved: boolean;                     -- old head slot held for the extension address
    dram: count_t;
    inflight: fill_t;
    stale: boolean;
    bound: boolean;
    walker: walker_t;
  end;

  walker_r: record
    phase: phase_t;
    queue: queue_t;
    fetch: addr_t;
    busy: boolean;
    tag: tag_t;
    order: array [0..SLOTS - 1] of tag_t;
    count: fill_t;
  end;

  tag_r: record
    used: boolean;
    kind: kind_t;
    queue: queue_t;
    addr: addr_t;
    walker: walker_t;
    last: boolean;
    at_memory: boolean;
    in_rob: boolean;
    word: word_r;
  end;

  stage_r: record
    valid: boolean;
    queue: queue_t;
    slot: slot_t;
    seq: seq_t;
    ext: boolean;
  end;

  ready_r: record
    valid: boolean;
    queue: queue_t;
    addr: addr_t;
  end;

  retire_r: record
    phase: retire_t;
    tag: tag_t;
    slot: slot_t;
  end;

  lost_r: record
    valid: boolean;
    tag: tag_t;
  end;

  commit_r: record
    valid: boolean;
    tag: tag_t;
    slot: slot_t;
  end;

  handoff_r: record
    queue: queue_t;
    addr: addr_t;
  end;

var
  q_state: array [queue_t] of queue_r;
  bank: array [queue_t] of array [slot_t] of word_r;  -- slot s of queue q lies in bank (s + q) mod SLOTS
  pointers: array [queue_t] of seq_t;                 -- pointer store
  queue_state: array [queue_t] of addr_t;             -- queue state SRAM
  w_state: array [walker_t] of walker_r;
  t_state: array [tag_t] of tag_r;
  d2: stage_r;                                        -- dequeue at the bank read
  ready: ready_r;                                     -- extension read waiting for a tag
  passed: passed_t;                                   -- list reads issued ahead of it
  retire: retire_r;
  lost: lost_r;                                       -- retry that lost its bank, buffered next cycle
  commit: commit_r;                                   -- word that won its bank, counted next cycle
  handoff_slot: array [0..HANDOFF_SLOTS - 1] of handoff_r;
  handoff_count: handoff_count_t;
  handoff_seen: handoff_count_t;                      -- count of the last cycle

  -- reference, not hardware
  ref_head: array [queue_t] of seq_t;
  ref_count: array [queue_t] of count_t;              -- words appended and not dequeued
  next_read: array [queue_t] of seq_t;

-- FUNCTIONS
function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

function address(s: seq_t): addr_t;
begin
  return s % WORDS;
end;

function has_extension(s: seq_t): boolean;
begin
  return s = 1 | s = 2 | s = SEQS - 1;
end;

function bank_of(q: queue_t; s: slot_t): slot_t;
begin
  return (s + q) % SLOTS;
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

function ready_to_hit(q: queue_t): boolean;
begin
  return q_state[q].fill >= 1 &
         (!q_state[q].has_ext[q_state[q].head] | q_state[q].ext = EXT_CACHED);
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

function dram_seq(q: queue_t; a: addr_t): seq_t;
var s: seq_t;
begin
  for i := 0 to WORDS - 1 do
    s := (ref_head[q] + i) % SEQS;
    if i < ref_count[q] & address(s) = a then
      return s;
    end;
  end;
  error "read of an address that holds no live list word";
  return 0;
end;

function rob_waiting(): boolean;
begin
  for w: walker_t do
    if w_state[w].count > 0 then
      if t_state[w_state[w].order[0]].in_rob then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_tag(t: tag_t);
begin
  undefine t_state[t];
  t_state[t].used := false;
  t_state[t].at_memory := false;
  t_state[t].in_rob := false;
end;

procedure pop_order(w: walker_t);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < w_state[w].count then
      w_state[w].order[i] := w_state[w].order[i + 1];
    else
      undefine w_state[w].order[i];
    end;
  end;
  undefine w_state[w].order[SLOTS - 1];
  w_state[w].count := w_state[w].count - 1;
end;

procedure release_walker(w: walker_t);
begin
  undefine w_state[w];
  w_state[w].phase := WALK_IDLE;
  w_state[w].busy := false;
  w_state[w].count := 0;
end;

-- START
startstate "reset"
begin
  for q: queue_t do
    undefine q_state[q];
    q_state[q].fill := 0;
    q_state[q].head := 0;
    q_state[q].ext := EXT_NONE;
    q_state[q].reserved := false;
    q_state[q].dram := 0;
    q_state[q].inflight := 0;
    q_state[q].stale := false;
    q_state[q].bound := false;
    ref_head[q] := 0;
    ref_count[q] := 0;
    next_read[q] := 0;
  end;
  undefine bank;
  undefine pointers;
  undefine queue_state;
  for w: walker_t do
    release_walker(w);
  end;
  for t: tag_t do
    free_tag(t);
  end;
  undefine d2;
  d2.valid := false;
  undefine ready;
  ready.valid := false;
  passed := 0;
  undefine retire;
  retire.phase := RETIRE_IDLE;
  undefine lost;
  lost.valid := false;
  undefine commit;
  commit.valid := false;
  undefine handoff_slot;
  handoff_count := 0;
  handoff_seen := 0;
end;

-- CYCLE
-- One rule is one core clock cycle. Its inputs are the dequeue command and the notice in the port
-- registers and the return taken on rt. Every decision reads the registers as the cycle found
-- them, and every update lands at the closing edge.
ruleset deq: 0..QUEUES; ntc: 0..QUEUES; ret: 0..TAGS do
  rule "cycle"
    -- a dequeue that does not hit changes nothing, and the accounting invariant checks its status
    (deq = NONE_QUEUE | ready_to_hit(deq)) &
    (ntc = NONE_QUEUE | ref_count[ntc] < WORDS) &
    (ret = NONE_TAG | t_state[ret].at_memory) &
    -- the pointer store has one port, so an extension return waits while a dequeue reads it
    (ret = NONE_TAG | t_state[ret].kind = LIST_READ | !(d2.valid & d2.ext)) &
    -- A list return waits in R1 during a retry and while the reorder buffer is read back,
    -- because the buffered word is older.
    (ret = NONE_TAG | t_state[ret].kind = EXT_READ |
     !(retire.phase = RETIRE_RETRY | (retire.phase = RETIRE_IDLE & rob_waiting())))
  ==>
  var
    bank_busy: array [slot_t] of boolean;
    word: word_r;

    hit: boolean;
    new_d2: stage_r;

    notice_forward: boolean;
    notice_bind: boolean;
    notice_write: boolean;
    queue_state_busy: boolean;
    bind_walker: walker_t;
    unbind: array [walker_t] of boolean;
    unbind_write: array [walker_t] of boolean;
    schedule: boolean;
    schedule_queue: queue_t;
    schedule_walker: walker_t;

    tag_found: boolean;
    free_tag_id: tag_t;
    ext_issue: boolean;
    list_issue: boolean;
    issue_walker: walker_t;
    issue_queue: queue_t;
    last: boolean;

    ret_list: boolean;
    ret_ext: boolean;
    ret_queue: queue_t;
    ret_walker: walker_t;
    ret_word: word_r;

    commit_queue: queue_t;
    commit_fill: 0..SLOTS;
    becomes_head: boolean;
    push: boolean;

    candidate: boolean;
    retrying: boolean;
    lose: boolean;
    from_rob: boolean;
    from_return: boolean;
    cand_tag: tag_t;
    cand_queue: queue_t;
    cand_walker: walker_t;
    cand_word: word_r;
    slot: slot_t;
    before: slot_t;
    fill_after: 0..SLOTS;
    need_rewrite: boolean;
    rewrite_write: boolean;
    space: boolean;
    win: boolean;
    next_phase: retire_t;
    ready_free: boolean;
    ret_to_rob: boolean;

    pop: boolean;
    link_read: boolean;
    link_queue: queue_t;
    reserved_slot: slot_t;
  begin
    -- D2 BANK READ AND CHECK
    for b: slot_t do
      bank_busy[b] := false;
    end;
    if d2.valid then
      bank_busy[bank_of(d2.queue, d2.slot)] := true;
      word := bank[d2.queue][d2.slot];
      assert word.seq = d2.seq "hit returns a word out of list order";
      assert word.link = NO_LINK | word.link = address(next(word.seq)) "hit returns a wrong link";
      if d2.ext then
        assert pointers[d2.queue] = d2.seq "hit returns the pointers of another word";
      end;
    end;

    -- D1 QUEUE TABLE READ
    hit := false;
    undefine new_d2;
    new_d2.valid := false;
    if deq != NONE_QUEUE then
      hit := true;
      new_d2.valid := true;
      new_d2.queue := deq;
      new_d2.slot := q_state[deq].head;
      new_d2.seq := ref_head[deq];
      new_d2.ext := q_state[deq].has_ext[q_state[deq].head];
    end;

    -- NOTICE INTAKE
    notice_forward := false;
    notice_bind := false;
    notice_write := false;
    undefine bind_walker;
    if ntc != NONE_QUEUE & q_state[ntc].dram = 0 then
      if q_state[ntc].bound then
        notice_forward := true;
      else
        for w: walker_t do
          if !notice_bind & w_state[w].phase = WALK_IDLE & room(ntc) >= 1 then
            notice_bind := true;
            bind_walker := w;
          end;
        end;
        notice_write := !notice_bind;
      end;
    end;
    queue_state_busy := notice_write;

    -- WALKER UNBIND
    -- A walker stays bound in a cycle that brings a notice for its queue, which may carry the
    -- address it would otherwise drop.
    for w: walker_t do
      unbind[w] := false;
      unbind_write[w] := false;
      if w_state[w].phase = WALK_BOUND & !w_state[w].busy & w_state[w].count = 0 & ntc != w_state[w].queue &
         (q_state[w_state[w].queue].dram = 0 | room(w_state[w].queue) = 0) then
        if q_state[w_state[w].queue].dram = 0 then
          unbind[w] := true;
        elsif !queue_state_busy then
          unbind[w] := true;
          unbind_write[w] := true;
          queue_state_busy := true;
        end;
      end;
    end;

    -- REFILL SCHEDULER
    schedule := false;
    undefine schedule_queue;
    undefine schedule_walker;
    if !queue_state_busy & !notice_bind then
      for q: queue_t do
        if !schedule & !q_state[q].bound & q_state[q].dram > 0 & room(q) >= 2 then
          for w: walker_t do
            if !schedule & w_state[w].phase = WALK_IDLE then
              schedule := true;
              schedule_queue := q;
              schedule_walker := w;
            end;
          end;
        end;
      end;
    end;

    -- READ ISSUE, FIND-FIRST TAG
    tag_found := false;
    undefine free_tag_id;
    for t: tag_t do
      if !tag_found & !t_state[t].used then
        tag_found := true;
        free_tag_id := t;
      end;
    end;
    -- List reads go first. An extension read that has let EXT_WAIT list reads pass goes next.
    ext_issue := ready.valid & tag_found & extension_reads() < EXT_READS & passed = EXT_WAIT;
    list_issue := false;
    undefine issue_walker;
    undefine issue_queue;
    last := false;
    -- A walker holds one word at a time and reads the next only once that word has counted.
    if tag_found & !ext_issue then
      for w: walker_t do
        if !list_issue & w_state[w].phase = WALK_BOUND & !w_state[w].busy & w_state[w].count = 0 &
           !isundefined(w_state[w].fetch) then
          if q_state[w_state[w].queue].dram > 0 & room(w_state[w].queue) >= 1 then
            list_issue := true;
            issue_walker := w;
            issue_queue := w_state[w].queue;
          end;
        end;
      end;
    end;
    if !list_issue then
      ext_issue := ready.valid & tag_found & extension_reads() < EXT_READS;
    end;
    -- A notice in the same cycle counts for the last flag. Its link was written before the notice,
    -- so the word's link can be followed, and the notice itself is not forwarded.
    if list_issue then
      last := q_state[issue_queue].dram = 1 & ntc != issue_queue;
    end;

    -- RETURN
    ret_list := false;
    ret_ext := false;
    undefine ret_queue;
    undefine ret_walker;
    undefine ret_word;
    if ret != NONE_TAG then
      ret_queue := t_state[ret].queue;
      ret_word.seq := dram_seq(ret_queue, t_state[ret].addr);
      if t_state[ret].kind = LIST_READ then
        ret_list := true;
        ret_walker := t_state[ret].walker;
        assert w_state[ret_walker].busy & w_state[ret_walker].tag = ret "return steered to a walker that is not waiting";
        -- A word read as the last noticed one may predate the next notice's link write.
        if t_state[ret].last then
          ret_word.link := NO_LINK;
        else
          ret_word.link := address(next(ret_word.seq));
        end;
      else
        ret_ext := true;
        assert q_state[ret_queue].ext = EXT_INFLIGHT "extension return that no queue waits for";
        undefine ret_word.link;
      end;
    end;

    -- COMMIT
    -- A word that won its bank in the last cycle counts now. Whether it becomes the head is
    -- decided in this cycle, with this cycle's dequeue.
    undefine commit_queue;
    becomes_head := false;
    push := false;
    if commit.valid then
      commit_queue := t_state[commit.tag].queue;
      commit_fill := q_state[commit_queue].fill;
      if hit & deq = commit_queue then
        commit_fill := commit_fill - 1;
      end;
      becomes_head := commit_fill = 0;
      push := becomes_head & has_extension(t_state[commit.tag].word.seq);
    end;

    -- RETIRE
    -- The model resolves a bank attempt in the cycle after it, when the refusal is known, so
    -- the handoff count that the attempt saw is the one of the last cycle.
    fill_after := 0;
    candidate := false;
    retrying := false;
    lose := false;
    from_rob := false;
    from_return := false;
    undefine cand_tag;
    undefine cand_queue;
    undefine cand_walker;
    undefine cand_word;
    undefine slot;
    undefine before;
    need_rewrite := false;
    rewrite_write := false;
    space := handoff_seen <= HANDOFF_SLOTS - HANDOFF_AHEAD;
    win := false;
    next_phase := retire.phase;
    ret_to_rob := ret_list;
    ready_free := !ready.valid | ext_issue;

    if retire.phase = RETIRE_RETRY then
      -- a word refused in the last cycle tries the same slot once more from its own registers
      candidate := true;
      retrying := true;
      cand_tag := retire.tag;
      cand_walker := t_state[cand_tag].walker;
      cand_word := t_state[cand_tag].word;
    elsif retire.phase = RETIRE_HOLD then
      candidate := true;
      cand_tag := retire.tag;
      cand_walker := t_state[cand_tag].walker;
      cand_word := t_state[cand_tag].word;
    elsif retire.phase = RETIRE_IDLE then
      -- the reorder buffer drains ahead of a new return
      for w: walker_t do
        if !candidate & w_state[w].count > 0 then
          if t_state[w_state[w].order[0]].in_rob then
            candidate := true;
            from_rob := true;
            cand_tag := w_state[w].order[0];
            cand_walker := w;
            cand_word := t_state[cand_tag].word;
          end;
        end;
      end;
      if !candidate & ret_list then
        if w_state[ret_walker].order[0] = ret then
          candidate := true;
          from_return := true;
          cand_tag := ret;
          cand_walker := ret_walker;
          cand_word := ret_word;
        end;
      end;
    end;
    if retire.phase = RETIRE_IDLE | retire.phase = RETIRE_HOLD | retire.phase = RETIRE_RETRY then
      if candidate then
        cand_queue := w_state[cand_walker].queue;
        if retrying then
          slot := retire.slot;
        else
          slot := (q_state[cand_queue].head + q_state[cand_queue].fill) % SLOTS;
        end;
        fill_after := q_state[cand_queue].fill;
        if hit & deq = cand_queue then
          fill_after := fill_after - 1;
        end;
        need_rewrite := q_state[cand_queue].stale & fill_after >= 1 & !BUG_STALE_LINK;
        if from_return then
          ret_to_rob := false;
        end;
        if !retrying & !need_rewrite & has_extension(cand_word.seq) & !space then
          -- Its push would come two cycles after the attempt, so the word stays in the retire
          -- stage until the handoff queue has room for every push that can be on its way.
          candidate := false;
          next_phase := RETIRE_HOLD;
        elsif bank_busy[bank_of(cand_queue, slot)] then
          -- The dequeue has the bank. The outcome is registered, so the word retries in the
          -- next cycle, and after a second loss it is marked in the reorder buffer a cycle later.
          candidate := false;
          if retrying then
            lose := true;
            next_phase := RETIRE_IDLE;
          else
            next_phase := RETIRE_RETRY;
          end;
        else
          bank_busy[bank_of(cand_queue, slot)] := true;
          if need_rewrite then
            before := (slot + SLOTS - 1) % SLOTS;
            if bank_busy[bank_of(cand_queue, before)] then
              next_phase := RETIRE_READ;
            else
              bank_busy[bank_of(cand_queue, before)] := true;
              next_phase := RETIRE_WRITE;
            end;
          else
            win := true;
          end;
        end;
      end;
    else
      cand_tag := retire.tag;
      cand_walker := t_state[cand_tag].walker;
      cand_word := t_state[cand_tag].word;
      cand_queue := t_state[cand_tag].queue;
      slot := retire.slot;
      before := (slot + SLOTS - 1) % SLOTS;
      if retire.phase = RETIRE_READ then
        if !bank_busy[bank_of(cand_queue, before)] then
          bank_busy[bank_of(cand_queue, before)] := true;
          next_phase := RETIRE_WRITE;
        end;
      else
        -- the rewrite's write is the last attempt before the commit, so it looks for space too
        if !bank_busy[bank_of(cand_queue, before)] & (!has_extension(cand_word.seq) | space) then
          bank_busy[bank_of(cand_queue, before)] := true;
          rewrite_write := true;
          win := true;
        end;
      end;
    end;
    if win then
      next_phase := RETIRE_IDLE;
    end;

    -- EXTENSION TRACKER
    -- The handoff queue goes ahead of the heads made by a dequeue.
    pop := handoff_count > 0 & ready_free;
    link_read := false;
    undefine link_queue;
    undefine reserved_slot;
    if ready_free & !pop then
      for q: queue_t do
        if !link_read & q_state[q].ext = EXT_PENDING then
          if !bank_busy[bank_of(q, (q_state[q].head + SLOTS - 1) % SLOTS)] then
            link_read := true;
            link_queue := q;
            reserved_slot := (q_state[q].head + SLOTS - 1) % SLOTS;
            bank_busy[bank_of(q, reserved_slot)] := true;
          end;
        end;
      end;
    end;

    -- UPDATE: dequeue
    -- The model forgets a slot's word once nothing reads it again, which keeps the state space small.
    if d2.valid then
      if !q_state[d2.queue].reserved then
        undefine bank[d2.queue][d2.slot];
      end;
      if d2.ext then
        undefine pointers[d2.queue];
      end;
    end;
    if hit then
      alias e: q_state[deq] do
        assert !e.reserved "dequeue while an old head is reserved";
        e.fill := e.fill - 1;
        undefine e.has_ext[e.head];
        e.head := (e.head + 1) % SLOTS;
        ref_head[deq] := next(ref_head[deq]);
        ref_count[deq] := ref_count[deq] - 1;
        e.ext := EXT_NONE;
        if e.fill >= 1 then
          if e.has_ext[e.head] then
            e.ext := EXT_PENDING;
            e.reserved := true;
          end;
        else
          e.stale := false;
        end;
      end;
    end;
    d2 := new_d2;

    -- UPDATE: extension tracker
    if ext_issue then
      passed := 0;
    elsif list_issue & ready.valid & extension_reads() < EXT_READS & passed < EXT_WAIT then
      passed := passed + 1;
    end;
    if ext_issue then
      alias e: q_state[ready.queue] do
        assert e.ext = EXT_QUEUED "extension read issued for a queue that waits for none";
        assert e.fill >= 1 "extension read without a cached head";
        assert ready.addr = address(ref_head[ready.queue]) "extension read for a word that is not the head";
        e.ext := EXT_INFLIGHT;
        e.reserved := false;
      end;
      t_state[free_tag_id].used := true;
      t_state[free_tag_id].kind := EXT_READ;
      t_state[free_tag_id].queue := ready.queue;
      t_state[free_tag_id].addr := ready.addr;
      t_state[free_tag_id].at_memory := true;
      undefine ready;
      ready.valid := false;
    end;
    handoff_seen := handoff_count;
    if pop then
      ready.valid := true;
      ready.queue := handoff_slot[0].queue;
      ready.addr := handoff_slot[0].addr;
      for i := 0 to HANDOFF_SLOTS - 2 do
        if i + 1 < handoff_count then
          handoff_slot[i] := handoff_slot[i + 1];
        else
          undefine handoff_slot[i];
        end;
      end;
      undefine handoff_slot[HANDOFF_SLOTS - 1];
      handoff_count := handoff_count - 1;
    end;
    if link_read then
      q_state[link_queue].ext := EXT_QUEUED;
      ready.valid := true;
      ready.queue := link_queue;
      ready.addr := bank[link_queue][reserved_slot].link;
      undefine bank[link_queue][reserved_slot];
    end;

    -- UPDATE: walker read
    if list_issue then
      alias e: q_state[issue_queue] do
        assert w_state[issue_walker].fetch = address(next_read[issue_queue]) "list read out of order";
        e.dram := e.dram - 1;
        e.inflight := e.inflight + 1;
      end;
      next_read[issue_queue] := next(next_read[issue_queue]);
      t_state[free_tag_id].used := true;
      t_state[free_tag_id].kind := LIST_READ;
      t_state[free_tag_id].queue := issue_queue;
      t_state[free_tag_id].addr := w_state[issue_walker].fetch;
      t_state[free_tag_id].walker := issue_walker;
      t_state[free_tag_id].last := last;
      t_state[free_tag_id].at_memory := true;
      t_state[free_tag_id].in_rob := false;
      w_state[issue_walker].busy := true;
      w_state[issue_walker].tag := free_tag_id;
      undefine w_state[issue_walker].fetch;
      w_state[issue_walker].order[w_state[issue_walker].count] := free_tag_id;
      w_state[issue_walker].count := w_state[issue_walker].count + 1;
    end;

    -- UPDATE: return
    if ret_list then
      t_state[ret].at_memory := false;
      t_state[ret].word := ret_word;
      w_state[ret_walker].busy := false;
      undefine w_state[ret_walker].tag;
      if !t_state[ret].last then
        assert isundefined(w_state[ret_walker].fetch) "walker has two fetch addresses";
        w_state[ret_walker].fetch := ret_word.link;
      end;
      if ret_to_rob then
        t_state[ret].in_rob := true;
      end;
    end;
    if ret_ext then
      assert ret_word.seq = ref_head[ret_queue] "extension of a word that is not the head";
      pointers[ret_queue] := ret_word.seq;
      q_state[ret_queue].ext := EXT_CACHED;
      free_tag(ret);
    end;

    -- UPDATE: reorder buffer mark of the retry lost in the last cycle
    if lost.valid then
      t_state[lost.tag].in_rob := true;
    end;
    if lose then
      lost.valid := true;
      lost.tag := cand_tag;
    else
      undefine lost;
      lost.valid := false;
    end;

    -- UPDATE: commit
    if commit.valid then
      alias e: q_state[commit_queue] do
        assert t_state[commit.tag].word.seq = (ref_head[commit_queue] + e.fill) % SEQS "retire out of list order";
        assert commit.slot = (e.head + e.fill) % SLOTS "retire into the wrong slot";
        e.fill := e.fill + 1;
        e.has_ext[commit.slot] := has_extension(t_state[commit.tag].word.seq);
        e.inflight := e.inflight - 1;
        e.stale := t_state[commit.tag].last;
        if push then
          assert e.ext = EXT_NONE "head extension state left over";
          assert handoff_count < HANDOFF_SLOTS "handoff queue overflows";
          e.ext := EXT_QUEUED;
          handoff_slot[handoff_count].queue := commit_queue;
          handoff_slot[handoff_count].addr := t_state[commit.tag].addr;
          handoff_count := handoff_count + 1;
        end;
      end;
      pop_order(t_state[commit.tag].walker);
      free_tag(commit.tag);
    end;

    -- UPDATE: retire
    if candidate & (retire.phase = RETIRE_IDLE | retire.phase = RETIRE_HOLD | retire.phase = RETIRE_RETRY) then
      alias e: q_state[cand_queue] do
        assert !(e.reserved & slot = (e.head + SLOTS - 1) % SLOTS) "retire over the reserved old head";
      end;
      bank[cand_queue][slot] := cand_word;
    end;
    if from_rob then
      t_state[cand_tag].in_rob := false;
    end;
    if rewrite_write & q_state[cand_queue].fill >= 1 then
      bank[cand_queue][before].link := t_state[cand_tag].addr;
    end;
    if win then
      commit.valid := true;
      commit.tag := cand_tag;
      commit.slot := slot;
    else
      undefine commit;
      commit.valid := false;
    end;
    if next_phase = RETIRE_IDLE then
      undefine retire;
      retire.phase := RETIRE_IDLE;
    else
      retire.phase := next_phase;
      retire.tag := cand_tag;
      retire.slot := slot;
    end;

    -- UPDATE: notice
    if ntc != NONE_QUEUE then
      q_state[ntc].dram := q_state[ntc].dram + 1;
      if notice_forward then
        assert isundefined(w_state[q_state[ntc].walker].fetch) "notice address forwarded to a walker that has one";
        w_state[q_state[ntc].walker].fetch := address((ref_head[ntc] + ref_count[ntc]) % SEQS);
      end;
      if notice_bind then
        w_state[bind_walker].phase := WALK_BOUND;
        w_state[bind_walker].queue := ntc;
        w_state[bind_walker].fetch := address((ref_head[ntc] + ref_count[ntc]) % SEQS);
        q_state[ntc].bound := true;
        q_state[ntc].walker := bind_walker;
      end;
      if notice_write then
        assert isundefined(queue_state[ntc]) "queue state overwritten while it holds an address";
        queue_state[ntc] := address((ref_head[ntc] + ref_count[ntc]) % SEQS);
      end;
      ref_count[ntc] := ref_count[ntc] + 1;
    end;

    -- UPDATE: binding
    for w: walker_t do
      if w_state[w].phase = WALK_BINDING then
        assert !isundefined(queue_state[w_state[w].queue]) "bind finds no fetch address in the queue state";
        w_state[w].fetch := queue_state[w_state[w].queue];
        undefine queue_state[w_state[w].queue];
        w_state[w].phase := WALK_BOUND;
      end;
    end;
    if schedule then
      w_state[schedule_walker].phase := WALK_BINDING;
      w_state[schedule_walker].queue := schedule_queue;
      q_state[schedule_queue].bound := true;
      q_state[schedule_queue].walker := schedule_walker;
    end;
    for w: walker_t do
      if unbind[w] then
        if unbind_write[w] then
          assert !isundefined(w_state[w].fetch) "walker unbinds without its fetch address";
          assert isundefined(queue_state[w_state[w].queue]) "queue state overwritten while it holds an address";
          queue_state[w_state[w].queue] := w_state[w].fetch;
        else
          assert isundefined(w_state[w].fetch) "walker drops a fetch address";
        end;
        q_state[w_state[w].queue].bound := false;
        undefine q_state[w_state[w].queue].walker;
        release_walker(w);
      end;
    end;
  end;
end;

-- OWNERSHIP
invariant "one walker per queue"
  forall q: queue_t do
    q_state[q].bound -> (w_state[q_state[q].walker].phase != WALK_IDLE & w_state[q_state[q].walker].queue = q)
  end
  &
  forall w: walker_t do
    w_state[w].phase != WALK_IDLE -> (q_state[w_state[w].queue].bound & q_state[w_state[w].queue].walker = w)
  end;

invariant "one holder per tag"
  forall t: tag_t do
    (t_state[t].used & t_state[t].kind = LIST_READ) ->
      (w_state[t_state[t].walker].phase = WALK_BOUND &
       w_state[t_state[t].walker].queue = t_state[t].queue &
       exists i: 0..SLOTS - 1 do
         i < w_state[t_state[t].walker].count & w_state[t_state[t].walker].order[i] = t
       end &
       (t_state[t].at_memory -> (w_state[t_state[t].walker].busy & w_state[t_state[t].walker].tag = t)))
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

-- DATA
invariant "words are counted once"
  forall q: queue_t do
    q_state[q].fill + q_state[q].inflight + q_state[q].dram = ref_count[q]
  end;

invariant "cache holds the list in order"
  forall q: queue_t do
    forall i: 0..SLOTS - 1 do
      i < q_state[q].fill ->
        (bank[q][(q_state[q].head + i) % SLOTS].seq = (ref_head[q] + i) % SEQS &
         q_state[q].has_ext[(q_state[q].head + i) % SLOTS] = has_extension((ref_head[q] + i) % SEQS))
    end
  end;

-- REACHED
-- Each situation below must occur, so that a model that never gets there fails.
cover "a buffered word goes ahead of a waiting return"
  retire.phase = RETIRE_IDLE & rob_waiting() & exists t: tag_t do t_state[t].at_memory end;

cover "link rewrite waits for its bank"
  retire.phase = RETIRE_READ;

cover "both queues wait for an extension"
  forall q: queue_t do q_state[q].ext = EXT_PENDING | q_state[q].ext = EXT_QUEUED end;

cover "every tag in use"
  forall t: tag_t do t_state[t].used end;

cover "walker binds from the queue state"
  exists w: walker_t do w_state[w].phase = WALK_BINDING end;

cover "stale tail cached behind the head"
  exists q: queue_t do q_state[q].fill = 2 & q_state[q].stale end;

cover "retire retries its bank"
  retire.phase = RETIRE_RETRY;

cover "retire waits for handoff space"
  retire.phase = RETIRE_HOLD;

cover "head waits in the handoff queue"
  handoff_count > 0 & ready.valid;

cover "extension read passed by list reads"
  ready.valid & passed = EXT_WAIT;

cover "extension read goes ahead of a ready walker"
  ready.valid & passed = EXT_WAIT & extension_reads() < EXT_READS &
  exists w: walker_t do
    w_state[w].phase = WALK_BOUND & !w_state[w].busy & w_state[w].count = 0 &
    !isundefined(w_state[w].fetch) & q_state[w_state[w].queue].dram > 0 & room(w_state[w].queue) >= 1
  end;

-- PROGRESS
liveness "every queue with words can hit"
  forall q: queue_t do
    ref_count[q] = 0 | ready_to_hit(q)
  end;
