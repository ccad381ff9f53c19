-- Repair-map pipeline cycle by cycle: sequencer, stations, partition pending register and mux, flit counter

const
  NUMBERS: 16;          -- flit numbers are compared modulo this (2^16 in the design)
  STATIONS: 1;          -- equal station registers on flit_sync and on the repair control
  MARGIN: 2;            -- an answer is applied if N is at least this far ahead of the next flit
  LEAD: 4;              -- largest distance of N from the next flit in an arriving answer
  CLEAR_ON_START: false; -- the interface leaves a pending map in place at align_start

type
  number_t: 0..NUMBERS-1;
  distance_t: -NUMBERS..NUMBERS;
  map_t: 0..1;
  offset_t: -1..LEAD;
  kind_t: enum { REPAIR, START };

  control_t: record     -- repair control on its way to the partition
    load: boolean;
    map: map_t;
    flit: number_t;
    align_start: boolean;
  end;

  sync_t: record
    valid: boolean;
    flit: number_t;
  end;

  sequencer_state_t: enum { TRAINING, ALIGNED, STARTING, RUNNING };
  partition_state_t: enum { PART_DOWN, PART_ALIGNED, PART_RUNNING };

var
  -- flit counter: phase 0 generates the sync of flit number
  phase: 0..1;
  number: number_t;
  sync: array [0..STATIONS+1] of sync_t;   -- output register, stations, partition input register

  -- answer arriving from the sideband port
  arrival: boolean;
  arrival_kind: kind_t;
  arrival_map: map_t;
  arrival_flit: number_t;

  -- sequencer: decode stage, then the action stage writes the output register
  decode_valid: boolean;
  decode_kind: kind_t;
  decode_map: map_t;
  decode_flit: number_t;
  decode_timely: boolean;
  state: sequencer_state_t;
  busy: boolean;               -- a loaded map's flit N has not passed the partition yet
  busy_flit: number_t;
  retrain: boolean;            -- far request or lane loss, taken by the action stage
  control: array [0..STATIONS] of control_t;   -- sequencer output register, stations

  -- partition
  load_input: array [0..1] of control_t;        -- two registers before the pending register
  pending: boolean;
  pending_map: map_t;
  pending_flit: number_t;
  partition: partition_state_t;
  map: map_t;
  readout_flit: number_t;
  readout_beat: 0..2;          -- 0 none, 1 beat 0, 2 beat 1

  -- far die as seen on the flits read out
  far_data: boolean;
  far_map: map_t;
  shift: boolean;
  shift_map: map_t;
  shift_flit: number_t;
  expect_start: boolean;
  late: boolean;

function distance(ahead: number_t; behind: number_t): distance_t;
var d: distance_t;
begin
  d := (ahead - behind + NUMBERS) % NUMBERS;
  if d >= NUMBERS / 2 then
    d := d - NUMBERS;
  end;
  return d;
end;

function next_flit(): number_t;
begin
  if phase = 0 then
    return number;
  end;
  return (number + 1) % NUMBERS;
end;

procedure clear_control(var c: control_t);
begin
  c.load := false;
  undefine c.map;
  undefine c.flit;
  c.align_start := false;
end;

startstate "running on map 0"
  phase := 0;
  number := 0;
  for i: 0..STATIONS+1 do
    sync[i].valid := false;
    undefine sync[i].flit;
  end;
  arrival := false;
  undefine arrival_kind;
  undefine arrival_map;
  undefine arrival_flit;
  decode_valid := false;
  undefine decode_kind;
  undefine decode_map;
  undefine decode_flit;
  undefine decode_timely;
  state := RUNNING;
  busy := false;
  undefine busy_flit;
  retrain := false;
  for i: 0..STATIONS do
    clear_control(control[i]);
  end;
  for i: 0..1 do
    clear_control(load_input[i]);
  end;
  pending := false;
  undefine pending_map;
  undefine pending_flit;
  partition := PART_RUNNING;
  map := 0;
  undefine readout_flit;
  readout_beat := 0;
  far_data := true;
  far_map := 0;
  shift := false;
  undefine shift_map;
  undefine shift_flit;
  expect_start := false;
  late := false;
endstartstate;

-- answers from the far die at any cycle, in time or late

ruleset offset: offset_t; new_map: map_t do
  rule "repair acknowledged"
    !arrival & !decode_valid & !retrain & state = RUNNING & !busy & !shift & new_map != map
  ==>
    arrival := true;
    arrival_kind := REPAIR;
    arrival_map := new_map;
    arrival_flit := (next_flit() + offset + NUMBERS) % NUMBERS;
    shift := true;
    shift_map := new_map;
    shift_flit := arrival_flit;
  endrule;

  rule "start acknowledged"
    !arrival & !decode_valid & !retrain & state = ALIGNED & !busy & !shift & !far_data
  ==>
    arrival := true;
    arrival_kind := START;
    arrival_map := new_map;
    arrival_flit := (next_flit() + offset + NUMBERS) % NUMBERS;
    shift := true;
    shift_map := new_map;
    shift_flit := arrival_flit;
  endrule;
endruleset;

-- a retrain (far request, lane loss or a late answer) sends align_start

rule "retrain"
  !arrival & !decode_valid & !retrain & state != TRAINING
==>
  retrain := true;
endrule;

-- the far die sends training flits once our align_start has reached the partition
rule "far die trains"
  far_data & state = TRAINING & partition = PART_DOWN
  & (forall i: 0..STATIONS do !control[i].align_start endforall)
  & !load_input[0].align_start & !load_input[1].align_start
==>
  far_data := false;
  undefine far_map;
  shift := false;
  undefine shift_map;
  undefine shift_flit;
  late := false;
endrule;

-- no alignment while a loaded map may still take effect
rule "aligned"
  state = TRAINING & !far_data & partition = PART_DOWN & !busy
  & (forall i: 0..STATIONS do !control[i].align_start endforall)
  & !load_input[0].align_start & !load_input[1].align_start
==>
  state := ALIGNED;
  partition := PART_ALIGNED;
endrule;

-- one core cycle

rule "cycle"
  true
==>
  var compare: sync_t;
  var out: control_t;
  var into_pending: control_t;
  var fire: boolean;
begin
  -- read-out of the flit named two cycles earlier at the pins
  compare := sync[STATIONS+1];
  into_pending := load_input[1];
  out := control[STATIONS];

  if readout_beat = 1 then
    readout_beat := 2;
  else
    readout_beat := 0;
    undefine readout_flit;
  end;

  -- partition: compare with the pending register, then load the pending register
  fire := false;
  if compare.valid & pending then
    assert late | distance(pending_flit, compare.flit) >= 0 "pending map missed its flit";
    if pending_flit = compare.flit then
      fire := true;
    end;
  end;
  if fire then
    map := pending_map;
    if partition = PART_ALIGNED then
      partition := PART_RUNNING;
    end;
    pending := false;
    undefine pending_map;
    undefine pending_flit;
  end;
  if compare.valid then
    readout_beat := 1;
    readout_flit := compare.flit;
  end;
  if into_pending.align_start then
    partition := PART_DOWN;
    undefine map;
    if CLEAR_ON_START then
      pending := false;
      undefine pending_map;
      undefine pending_flit;
    end;
  end;
  if into_pending.load then
    pending := true;
    pending_map := into_pending.map;
    pending_flit := into_pending.flit;
  end;
  load_input[1] := load_input[0];
  load_input[0] := out;

  -- stations
  for i := STATIONS to 1 by -1 do
    control[i] := control[i - 1];
  end;
  clear_control(control[0]);

  -- sequencer action stage
  if retrain then
    state := TRAINING;
    expect_start := false;
    control[0].align_start := true;
    retrain := false;
  end;
  if decode_valid then
    if decode_timely then
      control[0].load := true;
      control[0].map := decode_map;
      control[0].flit := decode_flit;
      busy := true;
      busy_flit := decode_flit;
      if decode_kind = START then
        state := STARTING;
        expect_start := true;
      end;
    else
      late := true;
      expect_start := false;
      state := TRAINING;
      busy := false;
      undefine busy_flit;
      control[0].align_start := true;
    end;
    decode_valid := false;
    undefine decode_kind;
    undefine decode_map;
    undefine decode_flit;
    undefine decode_timely;
  end;

  -- sequencer decode stage
  if arrival then
    decode_valid := true;
    decode_kind := arrival_kind;
    decode_map := arrival_map;
    decode_flit := arrival_flit;
    decode_timely := distance(arrival_flit, next_flit()) >= MARGIN;
    arrival := false;
    undefine arrival_kind;
    undefine arrival_map;
    undefine arrival_flit;
  end;

  -- N has passed the partition too
  if busy then
    if distance(next_flit(), busy_flit) > STATIONS + 1 then
      busy := false;
      undefine busy_flit;
      if state = STARTING then
        state := RUNNING;
      end;
    end;
  end;

  -- flit_sync pipeline and flit counter
  for i := STATIONS+1 to 1 by -1 do
    sync[i] := sync[i - 1];
  end;
  if phase = 0 then
    sync[0].valid := true;
    sync[0].flit := number;
    phase := 1;
  else
    sync[0].valid := false;
    undefine sync[0].flit;
    phase := 0;
    number := (number + 1) % NUMBERS;
  end;

  -- far die: flit N is the first with the new map
  if readout_beat = 1 & shift then
    if shift_flit = readout_flit then
      far_data := true;
      far_map := shift_map;
      shift := false;
      undefine shift_map;
      undefine shift_flit;
      if expect_start & !late then
        assert partition = PART_RUNNING "start missed flit N";
      end;
      expect_start := false;
    end;
  end;
endrule;

-- properties, checked on every beat that is read out

invariant "every delivered beat uses the far die's map"
  (readout_beat != 0 & partition = PART_RUNNING & !late)
  -> (far_data & far_map = map);
