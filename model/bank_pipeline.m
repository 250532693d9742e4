-- ============================================================================
-- bank_pipeline.m : context bank, scan and TMF fence, cycle by cycle
-- ============================================================================

-- Sizes and switches
const
  BANKS           : 2;
  SLOTS           : 2;
  SCAN_DELAY      : 3;      -- cycles from key read to mark
  KEY_QUEUE_DEPTH : 2;
  TMF_TABLE       : 2;
  QUEUES          : 2;
  ALLOC_SKIP      : true;   -- allocator skips a bank whose key queue is full
  HOLD            : true;   -- IQ held from TMF parse to its scan start
  FENCE_DRAIN     : true;   -- fence waits for the allocation stage
  COUNT_IN_SCAN   : true;   -- commits during the scan decrement the count
  FTL_RULE        : true;   -- dropped tasks complete after abort-end only
  CHECK_LIVE      : false;  -- slow at full size, run on a smaller bank

type
  bank_t   : 0..BANKS-1;
  slot_t   : 0..SLOTS-1;
  queue_t  : 0..QUEUES-1;
  item_t   : enum { NONE, CMD, TMF };
  ftl_t    : enum { F_NONE, F_QUEUED, F_HELD, F_DROPPED, F_RELEASED };

  key_entry_t : record
    slot  : slot_t;
    queue : queue_t;
  end;

  scan_stage_t : record
    valid : boolean;
    slot  : slot_t;
    match : boolean;
  end;

  tmf_t : record
    queue   : queue_t;     -- IQ it came from, also the task set it aborts
    all     : boolean;     -- LUN reset: every task matches
  end;

  command_t : record
    queue  : queue_t;
    behind : boolean;      -- parsed behind an unstarted TMF of its own IQ
    before : boolean;      -- parsed before the last scan start
  end;

var
  -- slot flops and key SRAM
  busy          : array [bank_t] of array [slot_t] of boolean;
  abort_pending : array [bank_t] of array [slot_t] of boolean;
  scan_eligible : array [bank_t] of array [slot_t] of boolean;
  key           : array [bank_t] of array [slot_t] of queue_t;
  key_queue     : array [bank_t] of array [0..KEY_QUEUE_DEPTH-1] of key_entry_t;
  key_count     : array [bank_t] of 0..KEY_QUEUE_DEPTH;

  -- allocation stage
  alloc_valid   : boolean;
  alloc_command : command_t;

  -- TMF table, fence and scan
  tmf_table     : array [0..TMF_TABLE-1] of tmf_t;
  tmf_count     : 0..TMF_TABLE;
  hold          : array [queue_t] of boolean;
  fence         : boolean;
  active        : boolean;
  current       : tmf_t;
  scan_pointer  : 0..SLOTS;
  scan_pipe     : array [bank_t] of array [1..SCAN_DELAY] of scan_stage_t;
  scan_ended    : boolean;
  abort_count   : 0..BANKS*SLOTS;

  -- FTL and checker state of each slot
  ftl           : array [bank_t] of array [slot_t] of ftl_t;
  start_pending : boolean;    -- abort-start on the descriptor link
  end_pending   : boolean;    -- abort-end on the descriptor link
  link_criteria : tmf_t;
  key_current   : array [bank_t] of array [slot_t] of boolean;
  before        : array [bank_t] of array [slot_t] of boolean;
  behind        : array [bank_t] of array [slot_t] of boolean;
  owner         : array [bank_t] of array [slot_t] of queue_t;

-- Helpers
function matches(b : bank_t; s : slot_t; t : tmf_t) : boolean;
begin
  return t.all | key[b][s] = t.queue;
end;

function owner_matches(b : bank_t; s : slot_t; t : tmf_t) : boolean;
begin
  return t.all | owner[b][s] = t.queue;
end;

function free_slot(b : bank_t) : 0..SLOTS;
begin
  for s : slot_t do
    if !busy[b][s] then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function bank_open(b : bank_t) : boolean;
begin
  return free_slot(b) < SLOTS & (!ALLOC_SKIP | key_count[b] < KEY_QUEUE_DEPTH);
end;

function any_bank_open() : boolean;
begin
  return exists b : bank_t do bank_open(b) endexists;
end;

function pending_ap() : 0..BANKS*SLOTS;
var n : 0..BANKS*SLOTS;
begin
  n := 0;
  for b : bank_t do
    for s : slot_t do
      if abort_pending[b][s] then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function scan_draining() : boolean;
begin
  return exists b : bank_t do exists d : 1..SCAN_DELAY do scan_pipe[b][d].valid endexists endexists;
end;

function queues_empty() : boolean;
begin
  return forall b : bank_t do key_count[b] = 0 endforall;
end;

function own_tmf_waiting(q : queue_t) : boolean;
begin
  return exists k : 0..TMF_TABLE-1 do k < tmf_count & tmf_table[k].queue = q endexists;
end;

-- One clock cycle
--   item, item_queue, item_all : parser hand-over
--   cpl_bank, cpl_slot         : completion arriving this cycle (cpl_bank = BANKS for none)
--   alloc_bank                 : allocator's bank choice
ruleset item : item_t; item_queue : queue_t; item_all : boolean;
        cpl_bank : 0..BANKS; cpl_slot : slot_t; alloc_bank : bank_t;
        deliver : boolean do
rule "cycle"
  -- inputs that are possible now, each distinct choice once
  (item != NONE | (item_queue = 0 & !item_all)) &
  (item = TMF | !item_all) &
  (cpl_bank < BANKS | cpl_slot = 0) &
  (cpl_bank = BANKS |
     ftl[cpl_bank][cpl_slot] = F_HELD |
     ftl[cpl_bank][cpl_slot] = F_RELEASED |
     (ftl[cpl_bank][cpl_slot] = F_DROPPED & !FTL_RULE)) &
  (deliver -> (start_pending | end_pending)) &
  (item = NONE | !fence) &
  (item != CMD | !alloc_valid | any_bank_open()) &
  (item = NONE | !HOLD | !hold[item_queue]) &
  (item != TMF | tmf_count < TMF_TABLE) &
  (!alloc_valid | !any_bank_open() | bank_open(alloc_bank)) &
  ((alloc_valid & any_bank_open()) | alloc_bank = 0)
==>
var commit : boolean;
    allocate : boolean;
    port_free : array [bank_t] of boolean;
    start : boolean;
    s : 0..SLOTS;
    kq : 0..KEY_QUEUE_DEPTH;
begin
  commit := cpl_bank < BANKS;
  allocate := alloc_valid & any_bank_open();

  -- completion commit
  if commit then
    assert busy[cpl_bank][cpl_slot] "completion for a slot that is not busy";
    assert (ftl[cpl_bank][cpl_slot] != F_DROPPED & ftl[cpl_bank][cpl_slot] != F_RELEASED) |
           abort_pending[cpl_bank][cpl_slot]
      "task dropped by the FTL committed without abort_pending";
    if abort_pending[cpl_bank][cpl_slot] & (COUNT_IN_SCAN | scan_ended) then
      abort_count := abort_count - 1;
    endif;
  endif;

  -- scan mark, SCAN_DELAY cycles after the key read
  if active then
    for b : bank_t do
      if scan_pipe[b][SCAN_DELAY].valid then
        s := scan_pipe[b][SCAN_DELAY].slot;
        if scan_pipe[b][SCAN_DELAY].match & busy[b][s] & scan_eligible[b][s] &
           !(commit & cpl_bank = b & cpl_slot = s) then
          assert before[b][s] "scan marked a task that arrived after the TMF";
          assert !behind[b][s] "scan marked a command queued behind the TMF on its own IQ";
          abort_pending[b][s] := true;
          abort_count := abort_count + 1;
        endif;
      endif;
      for d : 1..SCAN_DELAY do
        if d = SCAN_DELAY then
          undefine scan_pipe[b][1];
          scan_pipe[b][1].valid := false;
        else
          scan_pipe[b][SCAN_DELAY - d + 1] := scan_pipe[b][SCAN_DELAY - d];
        endif;
      endfor;
    endfor;
  endif;

  -- scan read of one slot per bank; an ineligible slot leaves the key port free
  for b : bank_t do
    port_free[b] := true;
  endfor;
  if active & scan_pointer < SLOTS then
    for b : bank_t do
      if scan_eligible[b][scan_pointer] then
        assert key_current[b][scan_pointer] "eligible slot scanned before its key write";
        port_free[b] := false;
        scan_pipe[b][1].valid := true;
        scan_pipe[b][1].slot := scan_pointer;
        scan_pipe[b][1].match := matches(b, scan_pointer, current);
      endif;
    endfor;
    scan_pointer := scan_pointer + 1;
  endif;

  -- commit clears the slot after the mark has sampled it
  if commit then
    busy[cpl_bank][cpl_slot] := false;
    abort_pending[cpl_bank][cpl_slot] := false;
    scan_eligible[cpl_bank][cpl_slot] := false;
    ftl[cpl_bank][cpl_slot] := F_NONE;
    before[cpl_bank][cpl_slot] := false;
    behind[cpl_bank][cpl_slot] := false;
    undefine owner[cpl_bank][cpl_slot];
  endif;

  -- key writes
  for b : bank_t do
    if key_count[b] > 0 & port_free[b] then
      key[b][key_queue[b][0].slot] := key_queue[b][0].queue;
      key_current[b][key_queue[b][0].slot] := true;
      for k : 0..KEY_QUEUE_DEPTH-1 do
        if k + 1 < key_count[b] then
          key_queue[b][k] := key_queue[b][k+1];
        else
          undefine key_queue[b][k];
        endif;
      endfor;
      key_count[b] := key_count[b] - 1;
    endif;
  endfor;

  -- allocation
  if allocate then
    s := free_slot(alloc_bank);
    assert key_count[alloc_bank] < KEY_QUEUE_DEPTH "key write queue overflow";
    busy[alloc_bank][s] := true;
    abort_pending[alloc_bank][s] := false;
    scan_eligible[alloc_bank][s] := false;
    key_current[alloc_bank][s] := false;
    undefine key[alloc_bank][s];
    kq := key_count[alloc_bank];
    key_queue[alloc_bank][kq].slot := s;
    key_queue[alloc_bank][kq].queue := alloc_command.queue;
    key_count[alloc_bank] := kq + 1;
    if start_pending then
      ftl[alloc_bank][s] := F_QUEUED;
    else
      ftl[alloc_bank][s] := F_HELD;
    endif;
    before[alloc_bank][s] := alloc_command.before;
    behind[alloc_bank][s] := alloc_command.behind;
    owner[alloc_bank][s] := alloc_command.queue;
    alloc_valid := false;
    undefine alloc_command;
  endif;

  -- scan start: fence complete
  start := fence & !active & queues_empty() & (!FENCE_DRAIN | !alloc_valid) &
           !start_pending & !end_pending;
  if start then
    current := tmf_table[0];
    for k : 0..TMF_TABLE-1 do
      if k + 1 < tmf_count then
        tmf_table[k] := tmf_table[k+1];
      else
        undefine tmf_table[k];
      endif;
    endfor;
    tmf_count := tmf_count - 1;
    active := true;
    scan_pointer := 0;
    scan_ended := false;
    abort_count := 0;
    for b : bank_t do
      for t : slot_t do
        scan_eligible[b][t] := busy[b][t];
        before[b][t] := busy[b][t];
      endfor;
    endfor;
    start_pending := true;
    link_criteria := current;
    if alloc_valid then
      alloc_command.before := true;
    endif;
    fence := false;
    hold[current.queue] := false;
  endif;

  -- parser hand-over
  if item = CMD then
    alloc_valid := true;
    alloc_command.queue := item_queue;
    alloc_command.behind := own_tmf_waiting(item_queue);
    alloc_command.before := false;
  elsif item = TMF then
    tmf_table[tmf_count].queue := item_queue;
    tmf_table[tmf_count].all := item_all;
    tmf_count := tmf_count + 1;
    hold[item_queue] := true;
  endif;

  -- fence rises when a TMF is next and none is active
  if !active & !start & tmf_count > 0 then
    fence := true;
  endif;

  -- descriptor link delivers one abort notice, in order
  if deliver & !start then
    if start_pending then
      for b : bank_t do
        for t : slot_t do
          assert !before[b][t] | !busy[b][t] | ftl[b][t] != F_QUEUED
            "command descriptor of an earlier task behind the abort-start";
          assert before[b][t] | !busy[b][t] | ftl[b][t] = F_QUEUED | ftl[b][t] = F_NONE
            "command descriptor of a later task ahead of the abort-start";
          if ftl[b][t] = F_HELD & owner_matches(b, t, link_criteria) then
            ftl[b][t] := F_DROPPED;
          elsif ftl[b][t] = F_QUEUED then
            ftl[b][t] := F_HELD;
          endif;
        endfor;
      endfor;
      start_pending := false;
      undefine link_criteria;
    elsif end_pending then
      for b : bank_t do
        for t : slot_t do
          if ftl[b][t] = F_DROPPED then
            ftl[b][t] := F_RELEASED;
          endif;
        endfor;
      endfor;
      end_pending := false;
    endif;
  endif;

  -- scan end: abort-end descriptor valid
  if active & !start & !scan_ended & scan_pointer = SLOTS & !scan_draining() then
    for b : bank_t do
      for t : slot_t do
        assert !(before[b][t] & busy[b][t] & owner_matches(b, t, current)) | abort_pending[b][t]
          "eligible matching task left unmarked at scan end";
      endfor;
    endfor;
    scan_ended := true;
    end_pending := true;
  endif;

  -- TMF response
  if active & scan_ended & abort_count = 0 & !start then
    assert pending_ap() = 0 "TMF response before every aborted task committed";
    active := false;
    undefine current;
    scan_ended := false;
    scan_pointer := SLOTS;
  endif;
end;
endruleset;

startstate
begin
  for b : bank_t do
    for s : slot_t do
      busy[b][s] := false;
      abort_pending[b][s] := false;
      scan_eligible[b][s] := false;
      undefine key[b][s];
      ftl[b][s] := F_NONE;
      key_current[b][s] := false;
      before[b][s] := false;
      behind[b][s] := false;
      undefine owner[b][s];
    endfor;
    undefine key_queue[b];
    key_count[b] := 0;
    for d : 1..SCAN_DELAY do
      undefine scan_pipe[b][d];
      scan_pipe[b][d].valid := false;
    endfor;
  endfor;
  alloc_valid := false;
  undefine alloc_command;
  undefine tmf_table;
  tmf_count := 0;
  for q : queue_t do
    hold[q] := false;
  endfor;
  fence := false;
  active := false;
  undefine current;
  scan_pointer := SLOTS;
  scan_ended := false;
  abort_count := 0;
  start_pending := false;
  end_pending := false;
  undefine link_criteria;
end;

-- Properties
invariant "count equals abort_pending slots of the active TMF"
  !active | abort_count = pending_ap();

invariant "abort_pending only on busy slots"
  forall b : bank_t do forall s : slot_t do
    abort_pending[b][s] -> busy[b][s]
  endforall endforall;

invariant "no scan pipeline work outside a scan"
  active | !scan_draining();

liveness "every TMF gets its response"
  !CHECK_LIVE | (tmf_count = 0 & !active);
