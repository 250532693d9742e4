-- ============================================================================
-- queue_ring.m : queue ring, admission and response posting protocol
-- ============================================================================

-- Sizes and switches
const
  QUEUES      : 2;
  IDS         : 2;      -- request IDs the host cycles on queue 0
  OTHER_IDS   : 1;      -- request IDs on the other queues
  IQ_SIZE     : 3;
  OQ_SIZE     : 3;
  CMD_ELEMS   : 2;      -- 64-byte command IU in 32-byte elements
  READ_ELEMS  : 2;      -- ceil(64 / E) elements per read
  RESP_ELEMS  : 1;      -- n, elements per response
  REVISION    : 1;      -- 1 = A, 2 = B
  STAGE_DEPTH : 2;      -- staged responses per OQ
  DOORBELLS   : 2;
  TMF_TABLE   : 2;
  JUNK_IUS    : 1;      -- unknown-type IUs the host may send
  HOST_STALL  : true;   -- host may stop consuming OQ 0 for good
  ADMISSION   : true;   -- owed(q) term in the admission check

type
  queue_t     : 0..QUEUES-1;
  id_t        : 0..IDS-1;
  iq_index_t  : 0..IQ_SIZE-1;
  oq_index_t  : 0..OQ_SIZE-1;
  iq_count_t  : 0..IQ_SIZE;
  oq_count_t  : 0..OQ_SIZE;
  owed_t      : 0..IQ_SIZE;
  kind_t      : enum { CMD, TMF, JUNK };

  iq_state_t  : enum { E_FREE, E_PUBLISHED };
  iq_element_t : record
    state : iq_state_t;
    kind  : kind_t;
    id    : id_t;
    part  : 0..1;
  end;

  oq_element_t : record
    full : boolean;
    kind : kind_t;
    id   : id_t;
  end;

  -- host view of one request ID
  host_t : enum { H_IDLE, H_CMD, H_TMF };

  -- engine view of one request ID
  task_t : enum { T_NONE, T_RUNNING, T_DROPPED, T_LINK, T_STAGED,
                  T_TMF_WAIT, T_TMF_ACTIVE, T_TMF_POST };

  doorbell_t : record
    outbound : boolean;
    queue    : queue_t;
    value    : 0..IQ_SIZE+OQ_SIZE;
  end;

  reference_t : record
    queue : queue_t;
    id    : id_t;
  end;

var
  -- host memory and host side
  iq_ring      : array [queue_t] of array [iq_index_t] of iq_element_t;
  oq_ring      : array [queue_t] of array [oq_index_t] of oq_element_t;
  host         : array [queue_t] of array [id_t] of host_t;
  host_pi      : array [queue_t] of iq_index_t;
  host_oq_ci   : array [queue_t] of oq_index_t;
  junk_left    : 0..JUNK_IUS;
  stalled      : boolean;

  -- doorbell FIFO
  doorbell       : array [0..DOORBELLS-1] of doorbell_t;
  doorbell_count : 0..DOORBELLS;

  -- fetch
  iq_pi_reg   : array [queue_t] of iq_index_t;
  iq_ci       : array [queue_t] of iq_index_t;
  hold        : array [queue_t] of boolean;

  -- tasks, TMF table and completion link
  task        : array [queue_t] of array [id_t] of task_t;
  tmf_table   : array [0..TMF_TABLE-1] of reference_t;
  tmf_count   : 0..TMF_TABLE;
  tmf_active  : boolean;
  tmf_current : reference_t;
  scan_ended  : boolean;
  abort_count : 0..QUEUES*IDS;
  link_valid  : boolean;
  link        : reference_t;
  link_marked : boolean;

  -- poster
  owed        : array [queue_t] of owed_t;
  oq_pi       : array [queue_t] of oq_index_t;
  oq_ci_reg   : array [queue_t] of oq_index_t;
  stage       : array [queue_t] of array [0..STAGE_DEPTH-1] of id_t;
  stage_count : array [queue_t] of 0..STAGE_DEPTH;

-- Ring arithmetic
function iq_used(pi : iq_index_t; ci : iq_index_t) : iq_count_t;
begin
  return (pi + IQ_SIZE - ci) % IQ_SIZE;
end;

function oq_free(q : queue_t) : oq_count_t;
begin
  return OQ_SIZE - 1 - ((oq_pi[q] + OQ_SIZE - oq_ci_reg[q]) % OQ_SIZE);
end;

function normal_threshold() : oq_count_t;
begin
  if REVISION = 1 then
    return RESP_ELEMS;
  else
    return RESP_ELEMS + 2;
  endif;
end;

function admitted(q : queue_t) : boolean;
begin
  if ADMISSION then
    return (owed[q] + 1) * RESP_ELEMS <= oq_free(q);
  else
    return RESP_ELEMS <= oq_free(q);
  endif;
end;

-- Host side
procedure host_write(q : queue_t; k : kind_t; i : id_t; p : 0..1);
begin
  assert iq_ring[q][host_pi[q]].state = E_FREE "host overwrote an IQ element the engine had not read";
  iq_ring[q][host_pi[q]].state := E_PUBLISHED;
  iq_ring[q][host_pi[q]].kind := k;
  iq_ring[q][host_pi[q]].id := i;
  iq_ring[q][host_pi[q]].part := p;
  host_pi[q] := (host_pi[q] + 1) % IQ_SIZE;
end;

procedure push_doorbell(o : boolean; q : queue_t; v : 0..IQ_SIZE+OQ_SIZE);
begin
  doorbell[doorbell_count].outbound := o;
  doorbell[doorbell_count].queue := q;
  doorbell[doorbell_count].value := v;
  doorbell_count := doorbell_count + 1;
end;

function id_used(q : queue_t; i : id_t) : boolean;
begin
  return q = 0 | i < OTHER_IDS;
end;

ruleset q : queue_t; i : id_t do
  rule "host submits command"
    id_used(q, i) & host[q][i] = H_IDLE &
    IQ_SIZE - 1 - iq_used(host_pi[q], iq_ci[q]) >= CMD_ELEMS &
    doorbell_count < DOORBELLS
  ==>
  begin
    host_write(q, CMD, i, 0);
    host_write(q, CMD, i, 1);
    host[q][i] := H_CMD;
    push_doorbell(false, q, host_pi[q]);
  end;

  rule "host submits TMF"
    id_used(q, i) & host[q][i] = H_IDLE &
    IQ_SIZE - 1 - iq_used(host_pi[q], iq_ci[q]) >= 1 &
    doorbell_count < DOORBELLS
  ==>
  begin
    host_write(q, TMF, i, 0);
    push_doorbell(false, q, host_pi[q]);
    host[q][i] := H_TMF;
  end;
endruleset;

ruleset q : queue_t do
  rule "host submits unknown IU"
    junk_left > 0 &
    IQ_SIZE - 1 - iq_used(host_pi[q], iq_ci[q]) >= 1 &
    doorbell_count < DOORBELLS
  ==>
  begin
    host_write(q, JUNK, 0, 0);
    push_doorbell(false, q, host_pi[q]);
    junk_left := junk_left - 1;
  end;

  rule "host consumes response"
    !(stalled & q = 0) &
    doorbell_count < DOORBELLS &
    (oq_pi[q] + OQ_SIZE - host_oq_ci[q]) % OQ_SIZE >= RESP_ELEMS
  ==>
  var e : oq_element_t;
  begin
    for r : 0..RESP_ELEMS-1 do
      assert oq_ring[q][(host_oq_ci[q] + r) % OQ_SIZE].full "host read an OQ element the engine had not written";
    endfor;
    e := oq_ring[q][host_oq_ci[q]];
    if e.kind = CMD then
      assert host[q][e.id] = H_CMD "response for a command that was not submitted";
    else
      assert host[q][e.id] = H_TMF "TMF response for a TMF that was not submitted";
    endif;
    host[q][e.id] := H_IDLE;
    for r : 0..RESP_ELEMS-1 do
      undefine oq_ring[q][(host_oq_ci[q] + r) % OQ_SIZE];
      oq_ring[q][(host_oq_ci[q] + r) % OQ_SIZE].full := false;
    endfor;
    host_oq_ci[q] := (host_oq_ci[q] + RESP_ELEMS) % OQ_SIZE;
    push_doorbell(true, q, host_oq_ci[q]);
  end;

endruleset;

rule "host stops consuming OQ 0"
  HOST_STALL & !stalled
==>
begin
  stalled := true;
end;

-- Doorbell path
rule "doorbell pops"
  doorbell_count > 0
==>
begin
  if doorbell[0].outbound then
    oq_ci_reg[doorbell[0].queue] := doorbell[0].value;
  else
    iq_pi_reg[doorbell[0].queue] := doorbell[0].value;
  endif;
  for k : 0..DOORBELLS-1 do
    if k + 1 < doorbell_count then
      doorbell[k] := doorbell[k+1];
    else
      undefine doorbell[k];
    endif;
  endfor;
  doorbell_count := doorbell_count - 1;
end;

-- Fetch, read and parse of one IU
function head_waits(q : queue_t) : boolean;
begin
  return iq_ring[q][iq_ci[q]].state = E_PUBLISHED &
         iq_ring[q][iq_ci[q]].kind = TMF &
         tmf_count = TMF_TABLE;
end;

ruleset q : queue_t do
  rule "fetch reads and parses IU"
    iq_pi_reg[q] != iq_ci[q] &
    !hold[q] &
    admitted(q) &
    !head_waits(q)
  ==>
  var avail : iq_count_t;
      count : iq_count_t;
      s : iq_index_t;
      e : iq_element_t;
      second : iq_element_t;
  begin
    avail := iq_used(iq_pi_reg[q], iq_ci[q]);
    if avail < READ_ELEMS then
      count := avail;
    else
      count := READ_ELEMS;
    endif;
    owed[q] := owed[q] + 1;
    s := iq_ci[q];
    for k : 0..READ_ELEMS-1 do
      if k < count then
        assert iq_ring[q][(s + k) % IQ_SIZE].state = E_PUBLISHED "engine read an IQ element the host had not published";
      endif;
    endfor;
    e := iq_ring[q][s];
    assert e.part = 0 "IU parse started inside an IU";

    switch e.kind
    case CMD:
      assert count >= CMD_ELEMS "command IU read short";
      second := iq_ring[q][(s + 1) % IQ_SIZE];
      assert second.kind = CMD & second.id = e.id & second.part = 1 "command IU elements mixed";
      assert task[q][e.id] = T_NONE "request ID in use";
      task[q][e.id] := T_RUNNING;
      undefine iq_ring[q][s];
      iq_ring[q][s].state := E_FREE;
      undefine iq_ring[q][(s + 1) % IQ_SIZE];
      iq_ring[q][(s + 1) % IQ_SIZE].state := E_FREE;
      iq_ci[q] := (s + CMD_ELEMS) % IQ_SIZE;
    case TMF:
      assert task[q][e.id] = T_NONE "request ID in use";
      task[q][e.id] := T_TMF_WAIT;
      tmf_table[tmf_count].queue := q;
      tmf_table[tmf_count].id := e.id;
      tmf_count := tmf_count + 1;
      hold[q] := true;
      undefine iq_ring[q][s];
      iq_ring[q][s].state := E_FREE;
      iq_ci[q] := (s + 1) % IQ_SIZE;
    case JUNK:
      owed[q] := owed[q] - 1;
      undefine iq_ring[q][s];
      iq_ring[q][s].state := E_FREE;
      iq_ci[q] := (s + 1) % IQ_SIZE;
    endswitch;
  end;
endruleset;

-- TMF engine: scan start marks every task the bank holds
rule "TMF scan starts"
  !tmf_active & tmf_count > 0
==>
begin
  tmf_current := tmf_table[0];
  for k : 0..TMF_TABLE-1 do
    if k + 1 < tmf_count then
      tmf_table[k] := tmf_table[k+1];
    else
      undefine tmf_table[k];
    endif;
  endfor;
  tmf_count := tmf_count - 1;
  tmf_active := true;
  scan_ended := false;
  abort_count := 0;
  task[tmf_current.queue][tmf_current.id] := T_TMF_ACTIVE;
  hold[tmf_current.queue] := false;

  for q : queue_t do
    for i : id_t do
      if task[q][i] = T_RUNNING then
        task[q][i] := T_DROPPED;
        abort_count := abort_count + 1;
      endif;
    endfor;
  endfor;
  if link_valid & !link_marked then
    link_marked := true;
    abort_count := abort_count + 1;
  endif;
end;

rule "TMF scan ends"
  tmf_active & !scan_ended
==>
begin
  scan_ended := true;
end;

rule "TMF response requested"
  tmf_active & scan_ended & abort_count = 0 &
  task[tmf_current.queue][tmf_current.id] = T_TMF_ACTIVE
==>
begin
  task[tmf_current.queue][tmf_current.id] := T_TMF_POST;
end;

-- FTL completions on the one completion link
ruleset q : queue_t; i : id_t do
  rule "FTL completes task"
    !link_valid &
    (task[q][i] = T_RUNNING | (task[q][i] = T_DROPPED & tmf_active & scan_ended))
  ==>
  begin
    link_marked := task[q][i] = T_DROPPED;
    link.queue := q;
    link.id := i;
    link_valid := true;
    task[q][i] := T_LINK;
  end;
endruleset;

rule "completion commits into staging"
  link_valid & stage_count[link.queue] < STAGE_DEPTH
==>
begin
  if link_marked then
    abort_count := abort_count - 1;
  endif;
  stage[link.queue][stage_count[link.queue]] := link.id;
  stage_count[link.queue] := stage_count[link.queue] + 1;
  task[link.queue][link.id] := T_STAGED;
  link_valid := false;
  undefine link;
  link_marked := false;
end;

-- Poster
procedure write_response(q : queue_t; k : kind_t; i : id_t);
begin
  assert owed[q] > 0 "response without an owed IU";
  for r : 0..RESP_ELEMS-1 do
    assert !oq_ring[q][(oq_pi[q] + r) % OQ_SIZE].full "engine overwrote an OQ element the host had not consumed";
  endfor;
  for r : 0..RESP_ELEMS-1 do
    oq_ring[q][(oq_pi[q] + r) % OQ_SIZE].full := true;
    oq_ring[q][(oq_pi[q] + r) % OQ_SIZE].kind := k;
    oq_ring[q][(oq_pi[q] + r) % OQ_SIZE].id := i;
  endfor;
  oq_pi[q] := (oq_pi[q] + RESP_ELEMS) % OQ_SIZE;
  owed[q] := owed[q] - 1;
end;

ruleset q : queue_t do
  rule "poster writes response"
    stage_count[q] > 0 & oq_free(q) >= normal_threshold()
  ==>
  var i : id_t;
  begin
    i := stage[q][0];
    write_response(q, CMD, i);
    task[q][i] := T_NONE;
    for k : 0..STAGE_DEPTH-1 do
      if k + 1 < stage_count[q] then
        stage[q][k] := stage[q][k+1];
      else
        undefine stage[q][k];
      endif;
    endfor;
    stage_count[q] := stage_count[q] - 1;
  end;

  rule "poster writes TMF response"
    tmf_active & tmf_current.queue = q &
    task[q][tmf_current.id] = T_TMF_POST &
    oq_free(q) >= RESP_ELEMS
  ==>
  begin
    write_response(q, TMF, tmf_current.id);
    task[q][tmf_current.id] := T_NONE;
    tmf_active := false;
    undefine tmf_current;
    scan_ended := false;
    abort_count := 0;
  end;

endruleset;

startstate
begin
  for q : queue_t do
    for e : iq_index_t do
      undefine iq_ring[q][e];
      iq_ring[q][e].state := E_FREE;
    endfor;
    for e : oq_index_t do
      undefine oq_ring[q][e];
      oq_ring[q][e].full := false;
    endfor;
    for i : id_t do
      host[q][i] := H_IDLE;
      task[q][i] := T_NONE;
    endfor;
    host_pi[q] := 0;
    host_oq_ci[q] := 0;
    iq_pi_reg[q] := 0;
    iq_ci[q] := 0;
    hold[q] := false;
    owed[q] := 0;
    oq_pi[q] := 0;
    oq_ci_reg[q] := 0;
    undefine stage[q];
    stage_count[q] := 0;
  endfor;
  junk_left := JUNK_IUS;
  stalled := false;
  undefine doorbell;
  doorbell_count := 0;
  undefine tmf_table;
  tmf_count := 0;
  tmf_active := false;
  undefine tmf_current;
  scan_ended := false;
  abort_count := 0;
  link_valid := false;
  undefine link;
  link_marked := false;
end;

-- Properties
invariant "admission keeps room for every owed response"
  forall q : queue_t do owed[q] * RESP_ELEMS <= oq_free(q) endforall;

invariant "one active TMF, table holds only waiting TMFs"
  forall q : queue_t do forall i : id_t do
    (task[q][i] = T_TMF_WAIT) -> !tmf_active | tmf_current.queue != q | tmf_current.id != i
  endforall endforall;

liveness "every response of a consuming host arrives"
  forall q : queue_t do
    (stalled & q = 0) | forall i : id_t do host[q][i] = H_IDLE endforall
  endforall;
