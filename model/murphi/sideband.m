-- Sideband message protocol between the sparing sequencer and the far die, two modules

const
  MODULES: 2;
  MAPS: 2;
  CAPACITY: 4;      -- messages in flight each way
  DELAY: 1;         -- flits from entering a transmit slot to being processed
  LOAD: 1;          -- flits from the sequencer to the partition's pending register
  DEADLINE: 2;      -- D = DELAY + LOAD
  LEAD: 2;          -- flits from a request to its proposed flit number; a request that waited a flit is refused
  GIVE_UP: 2;       -- failed alignments in a row that give up (four in the design)

type
  module_t: scalarset(MODULES);
  map_t: scalarset(MAPS);
  flit_t: -1..LEAD;     -- flits until a proposed flit N, -1 once N has passed
  age_t: 0..DELAY;
  opcode_t: enum { TRAIN_REQ, TRAIN_ACK, REPAIR_REQ, START_REQ, ACK, REFUSE };

  message_t: record
    op: opcode_t;
    module: module_t;
    map: map_t;
    flit: flit_t;
    age: age_t;
    stale: boolean;   -- answer to a request that a core reset has forgotten
  end;

  channel_t: record
    count: 0..CAPACITY;
    slot: array [0..CAPACITY-1] of message_t;
  end;

  slot_state_t: enum { IDLE, QUEUED, OUTSTANDING };

  -- one own request per module and die
  request_t: record
    state: slot_state_t;
    op: opcode_t;
    map: map_t;
    flit: flit_t;
    age: age_t;
  end;

  -- one owed answer per module and die
  answer_t: record
    valid: boolean;
    op: opcode_t;
    map: map_t;
    flit: flit_t;
    age: age_t;
    stale: boolean;
  end;

  sequencer_state_t: enum { DOWN, GIVEN_UP, TRAIN, ALIGN, ALIGNED, STARTING, RUNNING };
  partition_state_t: enum { PART_DOWN, PART_ALIGNED, PART_RUNNING };

  near_t: record
    state: sequencer_state_t;
    fails: 0..GIVE_UP-1;
    agreed: map_t;
    partition: partition_state_t;
    map: map_t;
    load: boolean;
    load_map: map_t;
    load_flit: flit_t;
    load_age: 0..LOAD;
    pending: boolean;
    pending_map: map_t;
    pending_flit: flit_t;
    request: request_t;
    answer: answer_t;
  end;

  far_state_t: enum { FAR_DATA, FAR_TRAINING };

  far_t: record
    state: far_state_t;
    map: map_t;
    shift: boolean;
    shift_map: map_t;
    shift_flit: flit_t;
    request: request_t;
    answer: answer_t;
  end;

var
  near: array [module_t] of near_t;
  far: array [module_t] of far_t;
  to_far: channel_t;
  to_near: channel_t;
  quiet: boolean;   -- after a core reset, until every answer owed before it has arrived

-- helpers

function later(flit: flit_t): flit_t;
begin
  if flit > -1 then
    return flit - 1;
  end;
  return -1;
end;

procedure clear_request(var request: request_t);
begin
  request.state := IDLE;
  undefine request.op;
  undefine request.map;
  undefine request.flit;
  undefine request.age;
end;

procedure queue_request(var request: request_t; op: opcode_t; map: map_t; flit: flit_t);
begin
  request.state := QUEUED;
  request.op := op;
  request.map := map;
  request.flit := flit;
  request.age := 0;
end;

procedure queue_training(var request: request_t);
begin
  request.state := QUEUED;
  request.op := TRAIN_REQ;
  undefine request.map;
  undefine request.flit;
  request.age := 0;
end;

procedure clear_answer(var answer: answer_t);
begin
  answer.valid := false;
  undefine answer.op;
  undefine answer.map;
  undefine answer.flit;
  undefine answer.age;
  undefine answer.stale;
end;

procedure queue_answer(var answer: answer_t; op: opcode_t; message: message_t);
begin
  assert !answer.valid "answer slot busy";
  answer.valid := true;
  answer.op := op;
  answer.age := 0;
  answer.stale := message.stale;
  if op = TRAIN_ACK then
    undefine answer.map;
    undefine answer.flit;
  else
    answer.map := message.map;
    answer.flit := message.flit;
  end;
end;

procedure push(var channel: channel_t; op: opcode_t; module: module_t; map: map_t; flit: flit_t; age: age_t; stale: boolean);
begin
  assert channel.count < CAPACITY "channel overflow";
  channel.slot[channel.count].op := op;
  channel.slot[channel.count].module := module;
  if op = TRAIN_REQ | op = TRAIN_ACK then
    undefine channel.slot[channel.count].map;
    undefine channel.slot[channel.count].flit;
  else
    channel.slot[channel.count].map := map;
    channel.slot[channel.count].flit := flit;
  end;
  channel.slot[channel.count].age := age;
  channel.slot[channel.count].stale := stale;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..CAPACITY-2 do
    if i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  undefine channel.slot[channel.count - 1];
  channel.count := channel.count - 1;
end;

procedure align_start(m: module_t);
begin
  near[m].partition := PART_DOWN;
  undefine near[m].map;
  near[m].load := false;
  undefine near[m].load_map;
  undefine near[m].load_flit;
  undefine near[m].load_age;
  near[m].pending := false;
  undefine near[m].pending_map;
  undefine near[m].pending_flit;
end;

-- LINK_STATUS starting (start exchange or waiting for flit N) or running
function up(m: module_t): boolean;
begin
  return near[m].state = ALIGNED | near[m].state = STARTING | near[m].state = RUNNING;
end;

function another_up(m: module_t): boolean;
begin
  return exists other: module_t do other != m & up(other) endexists;
end;

procedure alignment_failed(m: module_t);
begin
  if near[m].fails = GIVE_UP - 1 & another_up(m) then
    near[m].state := GIVEN_UP;
    near[m].fails := 0;
  else
    if near[m].fails < GIVE_UP - 1 then
      near[m].fails := near[m].fails + 1;
    end;
    near[m].state := TRAIN;
  end;
end;

function near_answer_waiting(): boolean;
begin
  return exists m: module_t do near[m].answer.valid endexists;
end;

function far_answer_waiting(): boolean;
begin
  return exists m: module_t do far[m].answer.valid endexists;
end;

-- our TRAIN_ACK for module m still on its way to the far die
function train_ack_in_flight(m: module_t): boolean;
begin
  if near[m].answer.valid then
    return true;
  end;
  for i: 0..CAPACITY-1 do
    if i < to_far.count then
      if to_far.slot[i].module = m & to_far.slot[i].op = TRAIN_ACK then
        return true;
      end;
    end;
  end;
  return false;
end;

function far_train_request_in_flight(m: module_t): boolean;
begin
  for i: 0..CAPACITY-1 do
    if i < to_near.count then
      if to_near.slot[i].module = m & to_near.slot[i].op = TRAIN_REQ then
        return true;
      end;
    end;
  end;
  return false;
end;

function stale_in_flight(): boolean;
begin
  for i: 0..CAPACITY-1 do
    if i < to_near.count then
      if to_near.slot[i].stale then
        return true;
      end;
    end;
    if i < to_far.count then
      if to_far.slot[i].stale then
        return true;
      end;
    end;
  end;
  return exists m: module_t do far[m].answer.valid & far[m].answer.stale endexists;
end;

procedure near_reset();
begin
  quiet := true;
  for m: module_t do
    near[m].state := DOWN;
    near[m].fails := 0;
    undefine near[m].agreed;
    align_start(m);
    clear_request(near[m].request);
    clear_answer(near[m].answer);
    if far[m].answer.valid then
      far[m].answer.stale := true;
    end;
  end;
  for i: 0..CAPACITY-1 do
    if i < to_near.count then
      if to_near.slot[i].op != TRAIN_REQ then
        to_near.slot[i].stale := true;
      end;
    end;
    if i < to_far.count then
      if to_far.slot[i].op != TRAIN_ACK then
        to_far.slot[i].stale := true;
      end;
    end;
  end;
end;

-- start state: the far die runs on any map or trains, we are down

ruleset far_state: far_state_t; far_map: map_t do
startstate "power on"
  for m: module_t do
    near[m].state := DOWN;
    near[m].fails := 0;
    undefine near[m].agreed;
    align_start(m);
    clear_request(near[m].request);
    clear_answer(near[m].answer);
    far[m].state := far_state;
    if far_state = FAR_DATA then
      far[m].map := far_map;
    else
      undefine far[m].map;
    end;
    far[m].shift := false;
    undefine far[m].shift_map;
    undefine far[m].shift_flit;
    clear_request(far[m].request);
    clear_answer(far[m].answer);
  end;
  to_far.count := 0;
  undefine to_far.slot;
  to_near.count := 0;
  undefine to_near.slot;
  quiet := false;
endstartstate;
endruleset;

-- our sequencer

ruleset m: module_t do

  rule "link enable"
    near[m].state = DOWN & !quiet
  ==>
    align_start(m);
    near[m].state := TRAIN;
  endrule;

  rule "lane lock lost"
    near[m].partition != PART_DOWN
  ==>
    align_start(m);
    near[m].state := TRAIN;
  endrule;

  rule "retrain command"
    near[m].state = GIVEN_UP
  ==>
    align_start(m);
    near[m].state := TRAIN;
    near[m].fails := 0;
  endrule;

  rule "request training"
    near[m].state = TRAIN & near[m].request.state = IDLE
  ==>
    queue_training(near[m].request);
  endrule;

  -- align after our TRAIN_ACK has reached the far die, clean or with lanes to spare
  rule "align"
    near[m].state = ALIGN & !train_ack_in_flight(m) & far[m].state = FAR_TRAINING
  ==>
    near[m].partition := PART_ALIGNED;
    near[m].state := ALIGNED;
    near[m].fails := 0;
  endrule;

  rule "alignment fails"
    near[m].state = ALIGN & !train_ack_in_flight(m)
  ==>
    alignment_failed(m);
  endrule;

  rule "give-up ends"
    near[m].state = GIVEN_UP & !exists other: module_t do up(other) endexists
  ==>
    near[m].state := TRAIN;
  endrule;

  -- the map of a start is the agreed one or one that spares failed lanes
  ruleset start_map: map_t do
    rule "request start"
      near[m].state = ALIGNED & near[m].request.state = IDLE
    ==>
      queue_request(near[m].request, START_REQ, start_map, LEAD);
    endrule;
  endruleset;

  -- a register repair, or an automatic one, which never asks for the agreed map
  ruleset repair_map: map_t do
    rule "request repair"
      near[m].state = RUNNING & near[m].request.state = IDLE & !near[m].load & !near[m].pending
      & repair_map != near[m].agreed
    ==>
      queue_request(near[m].request, REPAIR_REQ, repair_map, LEAD);
    endrule;
  endruleset;

  rule "send our answer"
    near[m].answer.valid & to_far.count < CAPACITY
  ==>
    push(to_far, near[m].answer.op, m, near[m].answer.map, near[m].answer.flit, near[m].answer.age, near[m].answer.stale);
    clear_answer(near[m].answer);
  endrule;

  rule "send our request"
    near[m].request.state = QUEUED & !near_answer_waiting() & to_far.count < CAPACITY
  ==>
    push(to_far, near[m].request.op, m, near[m].request.map, near[m].request.flit, near[m].request.age, false);
    near[m].request.state := OUTSTANDING;
    undefine near[m].request.age;
  endrule;

endruleset;

rule "receive at our die"
  to_near.count > 0
==>
  var message: message_t;
  var m: module_t;
begin
  message := to_near.slot[0];
  m := message.module;
  pop(to_near);
  alias request: near[m].request do

  switch message.op
  case TRAIN_REQ:
    if near[m].state != GIVEN_UP then
      align_start(m);
    end;
    if request.state = QUEUED then
      clear_request(request);
    end;
    queue_answer(near[m].answer, TRAIN_ACK, message);
    if near[m].state != DOWN & near[m].state != GIVEN_UP then
      if request.state = OUTSTANDING & request.op = TRAIN_REQ then
        near[m].state := TRAIN;
      else
        near[m].state := ALIGN;
      end;
    end;

  case TRAIN_ACK:
    if request.state = OUTSTANDING & request.op = TRAIN_REQ then
      clear_request(request);
      if near[m].state = TRAIN then
        near[m].state := ALIGN;
      end;
    else
      assert message.stale "unexpected TRAIN_ACK";
    end;

  case ACK:
    if request.state = OUTSTANDING & (request.op = REPAIR_REQ | request.op = START_REQ)
       & !message.stale & request.map = message.map & request.flit = message.flit then
      assert message.flit >= LOAD "late acknowledgement";
      near[m].agreed := message.map;
      if request.op = REPAIR_REQ then
        if near[m].state = RUNNING then
          near[m].load := true;
          near[m].load_map := message.map;
          near[m].load_flit := message.flit;
          near[m].load_age := 0;
        end;
      else
        assert near[m].state = ALIGNED | near[m].state = TRAIN "start acknowledged after a far retrain";
        if near[m].state = ALIGNED then
          near[m].load := true;
          near[m].load_map := message.map;
          near[m].load_flit := message.flit;
          near[m].load_age := 0;
          near[m].state := STARTING;
        end;
      end;
      clear_request(request);
    else
      assert message.stale "unexpected ACK";
    end;

  case REFUSE:
    if request.state = OUTSTANDING & (request.op = REPAIR_REQ | request.op = START_REQ)
       & !message.stale & request.map = message.map & request.flit = message.flit then
      clear_request(request);
    else
      assert message.stale "unexpected REFUSE";
    end;

  else
    error "far die sent a request it never sends";
  end;

  endalias;
endrule;

-- far die

ruleset m: module_t do

  rule "far requests training"
    far[m].request.state = IDLE
  ==>
    queue_training(far[m].request);
  endrule;

  rule "far answer"
    far[m].answer.valid & to_near.count < CAPACITY
  ==>
    push(to_near, far[m].answer.op, m, far[m].answer.map, far[m].answer.flit, far[m].answer.age, far[m].answer.stale);
    clear_answer(far[m].answer);
  endrule;

  rule "far request"
    far[m].request.state = QUEUED & !far_answer_waiting() & to_near.count < CAPACITY
  ==>
    push(to_near, TRAIN_REQ, m, far[m].request.map, far[m].request.flit, far[m].request.age, false);
    far[m].request.state := OUTSTANDING;
    undefine far[m].request.age;
  endrule;

  -- a core reset on our side lost the request or our answer
  rule "far request timeout"
    far[m].request.state = OUTSTANDING & !train_ack_in_flight(m) & !far_train_request_in_flight(m)
  ==>
    clear_request(far[m].request);
  endrule;

endruleset;

rule "receive at far die"
  to_far.count > 0
==>
  var message: message_t;
  var m: module_t;
begin
  message := to_far.slot[0];
  m := message.module;
  pop(to_far);

  switch message.op
  case TRAIN_REQ:
    queue_answer(far[m].answer, TRAIN_ACK, message);
    far[m].state := FAR_TRAINING;
    undefine far[m].map;
    far[m].shift := false;
    undefine far[m].shift_map;
    undefine far[m].shift_flit;

  case TRAIN_ACK:
    assert far[m].request.state = OUTSTANDING "unexpected TRAIN_ACK at the far die";
    clear_request(far[m].request);
    far[m].state := FAR_TRAINING;
    undefine far[m].map;
    far[m].shift := false;
    undefine far[m].shift_map;
    undefine far[m].shift_flit;

  case REPAIR_REQ:
    if far[m].request.state != IDLE | message.flit < DEADLINE then
      queue_answer(far[m].answer, REFUSE, message);
    else
      assert far[m].state = FAR_DATA & !far[m].shift "repair request while not running";
      queue_answer(far[m].answer, ACK, message);
      far[m].shift := true;
      far[m].shift_map := message.map;
      far[m].shift_flit := message.flit;
    end;

  case START_REQ:
    if far[m].request.state != IDLE | message.flit < DEADLINE then
      queue_answer(far[m].answer, REFUSE, message);
    else
      assert far[m].state = FAR_TRAINING & !far[m].shift "start request while not training";
      queue_answer(far[m].answer, ACK, message);
      far[m].shift := true;
      far[m].shift_map := message.map;
      far[m].shift_flit := message.flit;
    end;

  else
    error "our die sent a message it never sends";
  end;
endrule;

rule "core reset at our die"
  true
==>
  near_reset();
endrule;

-- the quiet time outlasts the worst answer delay
rule "quiet time ends"
  quiet & !stale_in_flight()
==>
  quiet := false;
endrule;

-- one flit passes: every message waits at most DELAY flits

rule "next flit"
  (forall m: module_t do
     (near[m].request.state != QUEUED | near[m].request.age < DELAY)
   & (!near[m].answer.valid | near[m].answer.age < DELAY)
   & (far[m].request.state != QUEUED | far[m].request.age < DELAY)
   & (!far[m].answer.valid | far[m].answer.age < DELAY)
   endforall)
  & (forall i: 0..CAPACITY-1 do
       (i >= to_far.count | to_far.slot[i].age < DELAY)
     & (i >= to_near.count | to_near.slot[i].age < DELAY)
     endforall)
==>
  for i: 0..CAPACITY-1 do
    if i < to_far.count then
      to_far.slot[i].age := to_far.slot[i].age + 1;
      if !isundefined(to_far.slot[i].flit) then
        to_far.slot[i].flit := later(to_far.slot[i].flit);
      end;
    end;
    if i < to_near.count then
      to_near.slot[i].age := to_near.slot[i].age + 1;
      if !isundefined(to_near.slot[i].flit) then
        to_near.slot[i].flit := later(to_near.slot[i].flit);
      end;
    end;
  end;

  for m: module_t do
    if near[m].request.state != IDLE & !isundefined(near[m].request.flit) then
      near[m].request.flit := later(near[m].request.flit);
    end;
    if near[m].request.state = QUEUED then
      near[m].request.age := near[m].request.age + 1;
    end;
    if near[m].answer.valid then
      near[m].answer.age := near[m].answer.age + 1;
      if !isundefined(near[m].answer.flit) then
        near[m].answer.flit := later(near[m].answer.flit);
      end;
    end;
    if far[m].request.state = QUEUED then
      far[m].request.age := far[m].request.age + 1;
    end;
    if far[m].answer.valid then
      far[m].answer.age := far[m].answer.age + 1;
      if !isundefined(far[m].answer.flit) then
        far[m].answer.flit := later(far[m].answer.flit);
      end;
    end;

    -- map reaches the partition
    if near[m].load then
      near[m].load_flit := later(near[m].load_flit);
      near[m].load_age := near[m].load_age + 1;
      if near[m].load_age = LOAD then
        near[m].pending := true;
        near[m].pending_map := near[m].load_map;
        near[m].pending_flit := near[m].load_flit;
        near[m].load := false;
        undefine near[m].load_map;
        undefine near[m].load_flit;
        undefine near[m].load_age;
      end;
    elsif near[m].pending then
      near[m].pending_flit := later(near[m].pending_flit);
    end;

    -- flit N on both dies
    if far[m].shift then
      far[m].shift_flit := later(far[m].shift_flit);
      if far[m].shift_flit = 0 then
        far[m].state := FAR_DATA;
        far[m].map := far[m].shift_map;
        far[m].shift := false;
        undefine far[m].shift_map;
        undefine far[m].shift_flit;
      end;
    end;
    if near[m].pending then
      assert near[m].pending_flit >= 0 "pending map missed its flit";
      if near[m].pending_flit = 0 then
        near[m].partition := PART_RUNNING;
        near[m].map := near[m].pending_map;
        near[m].pending := false;
        undefine near[m].pending_map;
        undefine near[m].pending_flit;
        if near[m].state = STARTING then
          near[m].state := RUNNING;
        end;
      end;
    end;
  end;
endrule;

-- properties

invariant "both dies use the same map on every delivered flit"
  forall m: module_t do
    near[m].partition = PART_RUNNING -> (far[m].state = FAR_DATA & far[m].map = near[m].map)
  endforall;

invariant "the sequencer and its partition agree"
  forall m: module_t do
    (near[m].state = RUNNING -> near[m].partition = PART_RUNNING)
  & (near[m].partition = PART_RUNNING -> near[m].state = RUNNING)
  endforall;

invariant "a running module with no map on its way uses the agreed map"
  forall m: module_t do
    (near[m].state = RUNNING & !near[m].load & !near[m].pending) -> near[m].map = near[m].agreed
  endforall;

liveness "every module can reach running, one that gave up too"
  forall m: module_t do near[m].state = RUNNING endforall;

cover "a module gives up"
  exists m: module_t do near[m].state = GIVEN_UP endexists;
