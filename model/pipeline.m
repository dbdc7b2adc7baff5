-- cut down to one port of two lanes and one wheel of two slots. waiting timeouts and CSR
-- accesses get every second slot instead of one in 16, the transmit FIFO holds two
-- commands, lane window writes go to lane 0 only, and a wheel window write only clears the
-- port's bit in slot 0. window reads, other wheel window writes and the EQ log are left out.
-- a lane context is a record count, an attempt bit and the summary bit, and a port context
-- is a state and the armed timer. a port write leaves the timer.
--
-- at this size the calendar never holds an arm of another slot than the one the sweep
-- reads next. one port never arms in two consecutive slots, and every arm targets the slot
-- after the wheel's. arms therefore never merge or give way, no move waits behind an arm,
-- and no slot is left empty, so MERGE, GIVE_WAY, SWAP_ON_WAIT and EMPTY_SLOT are modelled
-- but not exercised. the rule that an arm repeating the slot of the arm before it takes the
-- buffer instead of giving way is left out, since it only applies where an arm would give
-- way, and remembering that slot would grow the state for no reachable case. an arm that
-- arrives with the sweep of its slot fires at once, so only window writes and the arms behind them use the buffer, and without ARM_BUFFER,
-- SWEEP_FIRST or WINDOW_FIRST the model still finds no error.

const
  LANES: 2;
  SLOTS: 2;
  SHARE: 2;
  TX_DEPTH: 2;

  -- forwarding and stalls, each of which can be taken out to show its counterexample
  LANE_FORWARD: true;
  E4_BYPASS: true;
  PORT_FORWARD: true;
  E6_BYPASS: true;
  E5_RECHECK: true;
  TX_ROOM_STALL: true;
  GENERATION: true;
  SETTLE: true;

  -- calendar arbiter, likewise
  ARM_BUFFER: true;
  MERGE: true;
  GIVE_WAY: true;
  SWEEP_FIRST: true;
  WINDOW_FIRST: true;
  ABSORB: true;
  SWAP_ON_WAIT: true;
  EMPTY_SLOT: true;

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  delay_t: 1..SLOTS-1;
  stage_t: 1..6;
  wait_t: 0..3;

  -- generations and reach counts share one two-valued scalarset. the rules only compare and
  -- flip them, so flipping every one at once gives an equivalent state, and the verifier keeps
  -- one of each pair.
  parity_t: scalarset(2);

  op_kind_t: enum { LANE_RECORD, TIMEOUT, PORT_CTRL, LANE_WRITE, PORT_WRITE, WHEEL_WRITE };
  request_kind_t: enum { ARM, WINDOW };
  port_state_t: enum { TRAIN, UP };

  lane_context_t: record
    count: 0..1;
    attempts: 0..1;
  end;

  port_context_t: record
    state: port_state_t;
    armed: boolean;
    slot: slot_t;
    generation: parity_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    lane: lane_t;
    qualifies: boolean;
    slot: slot_t;
    generation: parity_t;
    reach: parity_t;
    lane_context: lane_context_t;
    port_context: port_context_t;
    others: boolean;
    attempt: boolean;
    target: slot_t;
    target_generation: parity_t;
    target_reach: parity_t;
    applied: boolean;
    command: boolean;
    arm: boolean;
  end;

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    slot: slot_t;
    generation: parity_t;
    reach: parity_t;
  end;

  csr_t: record
    waiting: boolean;
    kind: op_kind_t;
    lane: lane_t;
  end;

var
  odd: boolean;
  stage: array[stage_t] of op_t;

  -- SRAMs and lane summary registers. the summary bit of the lane context is kept apart
  -- because no rule reads it back through the context.
  lane_ram: array[lane_t] of lane_context_t;
  qualified: array[lane_t] of boolean;
  port_ram: port_context_t;
  summary: array[lane_t] of boolean;

  -- issue
  share: 0..SHARE-1;
  csr: csr_t;
  timeout: request_t;
  timeout_wait: wait_t;
  tx_count: 0..TX_DEPTH;

  -- calendar
  wheel: array[slot_t] of boolean;
  current: slot_t;
  generation: parity_t;
  due: boolean;
  moved: boolean;
  hold_sent: boolean;
  empty_slot: boolean;

  -- how often each slot has been reached, counted apart from the generation. an arm
  -- expects the next reach of its slot and a timeout carries the reach that fired it.
  reaches: array[slot_t] of parity_t;
  armed_reach: parity_t;
  request: request_t;
  buffer: request_t;

  -- the wheel as issue order leaves it, each request applied on arrival and each sweep when it
  -- starts, and whether a later window write cleared the armed timer's bit
  order_wheel: array[slot_t] of boolean;
  disarmed: boolean;

-- functions

-- operations go by reference, because the verifier copies a value parameter bit by bit
function writes_lane(var x: op_t): boolean;
begin
  return x.valid & (x.kind = LANE_RECORD | x.kind = LANE_WRITE);
end;

function writes_port(var x: op_t): boolean;
begin
  return x.valid & (x.kind = LANE_RECORD | x.kind = TIMEOUT | x.kind = PORT_CTRL
                    | x.kind = PORT_WRITE);
end;

function may_command(var x: op_t): boolean;
begin
  return x.valid & (x.kind = LANE_RECORD | x.kind = TIMEOUT | x.kind = PORT_CTRL);
end;

-- the other parity value
function flip(v: parity_t): parity_t;
var
  w: parity_t;
begin
  for u: parity_t do
    if u != v then
      w := u;
    end;
  end;
  return w;
end;

function other(l: lane_t): lane_t;
begin
  return LANES - 1 - l;
end;

procedure empty(var x: op_t);
begin
  undefine x;
  x.valid := false;
end;

procedure empty_request(var x: request_t);
begin
  undefine x;
  x.valid := false;
end;

function same_port(a: port_context_t; b: port_context_t): boolean;
begin
  return a.state = b.state & a.armed = b.armed
       & (!a.armed | (a.slot = b.slot & a.generation = b.generation));
end;

function armed_as(p: port_context_t; slot: slot_t; g: parity_t): boolean;
begin
  return p.armed & p.slot = slot & (!GENERATION | p.generation = g);
end;

-- the generation in which the wheel next reaches a slot
function next_generation(slot: slot_t): parity_t;
begin
  if slot > current | (slot = current & due) then
    return generation;
  else
    return flip(generation);
  end;
end;

-- rules by stage

procedure lane_rules(var x: op_t; var l: lane_context_t);
begin
  if x.kind = LANE_RECORD then
    l.count := 1 - l.count;
  elsif x.kind = LANE_WRITE then
    l.attempts := 0;
  end;
end;

procedure lane_port_rules(var x: op_t; var l: lane_context_t; p: port_context_t);
begin
  if x.kind = LANE_RECORD then
    x.attempt := p.state = TRAIN & x.qualifies;
    if x.attempt then
      l.attempts := 1 - l.attempts;
    end;
  end;
end;

procedure port_rules(var x: op_t; var p: port_context_t; recheck: boolean);
begin
  x.command := false;
  x.arm := false;

  switch x.kind
  case LANE_RECORD:
    x.command := x.attempt;
    if p.state = TRAIN & x.qualifies & x.others then
      p.state := UP;
      p.armed := false;
      undefine p.slot;
      undefine p.generation;
      x.command := true;
    elsif p.state = UP & !x.qualifies then
      p.state := TRAIN;
      x.arm := true;
      x.command := true;
    end;

  case TIMEOUT:
    x.applied := !recheck | armed_as(p, x.slot, x.generation);
    if x.applied then
      p.state := TRAIN;
      x.arm := true;
      x.command := true;
    end;

  case PORT_CTRL:
    if p.state = UP then
      p.state := TRAIN;
      x.arm := true;
      x.command := true;
    end;

  case PORT_WRITE:
    p.state := TRAIN;
  end;

  if x.arm then
    p.armed := true;
    p.slot := x.target;
    p.generation := x.target_generation;
  end;
end;

-- retire

procedure retire(var x: op_t);
var
  y: op_t;
  l: lane_context_t;
  p: port_context_t;
begin
  -- operations carry no issue tag. the stages shift every cycle and never stall, so the
  -- retire order is the issue order by construction.

  -- the same operation applied to the SRAM contents left by every older one
  y := x;
  if isundefined(y.target) then
    y.target := 0;
    y.target_generation := generation;
  end;
  p := port_ram;
  if writes_lane(x) then
    l := lane_ram[x.lane];
    y.others := qualified[other(x.lane)];
    lane_rules(y, l);
    lane_port_rules(y, l, p);
  else
    undefine l;
  end;
  if writes_port(x) then
    port_rules(y, p, true);
  else
    y.command := false;
    y.arm := false;
  end;
  if x.kind = TIMEOUT then
    assert "timeout applied or dropped against the order" x.applied = y.applied;
    assert "timeout applied to an arm of another revolution" !x.applied | x.reach = armed_reach;
  end;
  assert "command differs from the order" x.command = y.command;
  assert "timer arm differs from the order" x.arm = y.arm;
  if writes_lane(x) then
    assert "lane context differs from the order" x.lane_context = l;
    lane_ram[x.lane] := x.lane_context;
  end;
  if x.kind = LANE_RECORD then
    qualified[x.lane] := x.qualifies;
  end;
  if writes_port(x) then
    assert "port context differs from the order" same_port(x.port_context, p);
    port_ram := x.port_context;
    if !port_ram.armed then
      undefine armed_reach;
      disarmed := false;
    end;
  end;

  -- the timeout is decided once the operations ahead of its fire have written back
  if timeout.valid & timeout_wait > 0 then
    timeout_wait := timeout_wait - 1;
  end;

  if x.command then
    assert "command lost to a full transmit FIFO" tx_count < TX_DEPTH;
    tx_count := tx_count + 1;
  end;
  if x.arm then
    request.valid := true;
    request.kind := ARM;
    request.slot := x.port_context.slot;
    request.generation := x.port_context.generation;
    request.reach := x.target_reach;
    armed_reach := x.target_reach;
    disarmed := false;
  elsif x.kind = WHEEL_WRITE then
    request.valid := true;
    request.kind := WINDOW;
    request.slot := x.slot;
  end;
end;

-- issue

procedure issue(var x: op_t; k: op_kind_t; l: lane_t);
begin
  undefine x;
  x.valid := true;
  x.kind := k;
  if k = LANE_RECORD | k = LANE_WRITE then
    x.lane := l;
  end;
end;

procedure arbitrate(var x: op_t; in_flight: 0..3; record_ready: boolean; l: lane_t;
                    q: boolean);
var
  waiting: boolean;
  turn: boolean;
  room: boolean;
  take_csr: boolean;
  take_timeout: boolean;
  take_record: boolean;
begin
  empty(x);

  -- stale timeouts go at E0 once decided and take no slot
  if timeout.valid & timeout_wait = 0 & !armed_as(port_ram, timeout.slot, timeout.generation) then
    cover "stale timeout dropped at E0" true;
    empty_request(timeout);
  end;

  waiting := csr.waiting | (timeout.valid & timeout_wait = 0);
  room := !TX_ROOM_STALL | tx_count + in_flight < TX_DEPTH;
  turn := share = SHARE - 1;
  take_record := record_ready & room;
  take_csr := csr.waiting & (csr.kind != PORT_CTRL | room) & (turn | !take_record);
  take_timeout := !take_csr & timeout.valid & timeout_wait = 0 & room & (turn | !take_record);
  cover "transmit FIFO holds back a record" record_ready & !room;

  -- a slot asked for by a waiting sweep takes the place of anything but the shared slot
  if empty_slot & !(turn & (take_csr | take_timeout)) then
    take_csr := false;
    take_timeout := false;
    take_record := false;
    empty_slot := false;
  end;

  if take_csr then
    if csr.kind = LANE_WRITE then
      issue(x, LANE_WRITE, csr.lane);
    else
      issue(x, csr.kind, 0);
    end;
    if csr.kind = WHEEL_WRITE then
      x.slot := 0;
    end;
    undefine csr;
    csr.waiting := false;
  elsif take_timeout then
    issue(x, TIMEOUT, 0);
    x.slot := timeout.slot;
    x.generation := timeout.generation;
    x.reach := timeout.reach;
    empty_request(timeout);
  elsif take_record then
    issue(x, LANE_RECORD, l);
    x.qualifies := q;
  end;

  if take_csr | take_timeout | !waiting then
    share := 0;
  elsif share < SHARE - 1 then
    share := share + 1;
  end;
end;

-- calendar, one access per slot

-- one timeout per port. a fire replaces the held timeout unless only the held one matches
-- the armed copy, and it is decided after the operations in flight have written back.
procedure fire(slot: slot_t; g: parity_t; id: parity_t; in_flight: wait_t);
var
  matches: boolean;
  held_matches: boolean;
begin
  matches := armed_as(port_ram, slot, g);
  held_matches := timeout.valid & armed_as(port_ram, timeout.slot, timeout.generation);
  if matches | !held_matches then
    cover "a fire replaces a held timeout" timeout.valid;
    cover "a fire that matches waits for operations in flight" matches & in_flight > 0;
    timeout.valid := true;
    timeout.slot := slot;
    timeout.generation := g;
    timeout.reach := id;
    if SETTLE then
      timeout_wait := in_flight;
    else
      timeout_wait := 0;
    end;
  end;
end;

procedure sweep(in_flight: wait_t; absorbed: boolean);
begin
  assert "a sweep fires other than in issue order" (wheel[current] | absorbed) = order_wheel[current];
  due := false;
  reaches[current] := flip(reaches[current]);
  if wheel[current] | absorbed then
    wheel[current] := false;
    fire(current, generation, reaches[current], in_flight);
  end;
  order_wheel[current] := false;
end;

procedure write_job(var r: request_t);
begin
  if r.kind = ARM then
    assert "an arm is written after the sweep read its slot" !(r.slot = current & !due);
    wheel[r.slot] := true;
  else
    wheel[r.slot] := false;
  end;
end;

-- an arm whose slot the wheel has already swept fires at once and sets no bit
procedure fire_arm(var r: request_t; in_flight: wait_t);
begin
  cover "an arm fires at once" true;
  assert "an arm fires in another generation" !GENERATION | r.generation = generation;
  fire(r.slot, r.generation, reaches[r.slot], in_flight);
end;

-- issue order, after the sweep of the same cycle
procedure order_arrival(var r: request_t);
begin
  if r.kind = WINDOW then
    cover "a window write clears the armed timer" port_ram.armed & port_ram.slot = r.slot;
    order_wheel[r.slot] := false;
    if port_ram.armed & port_ram.slot = r.slot then
      disarmed := true;
    end;
  elsif !(r.slot = current & !due) then
    order_wheel[r.slot] := true;
  end;
end;

procedure calendar(in_flight: wait_t);
var
  arm_arrival: boolean;
  buffer_arm: boolean;
  buffer_due: boolean;
  merge: boolean;
  placed: boolean;
  start_sweep: boolean;
  absorb: boolean;
  fire_at_once: boolean;
  write_buffer: boolean;
begin
  arm_arrival := request.valid & request.kind = ARM;
  buffer_arm := buffer.valid & buffer.kind = ARM;
  buffer_due := buffer_arm & due & buffer.slot = current;
  merge := MERGE & arm_arrival & buffer_arm & request.slot = buffer.slot;
  placed := !request.valid | merge | (arm_arrival & request.slot = current);

  -- arbitration
  if SWEEP_FIRST then
    start_sweep := due & (!buffer.valid | (ABSORB & buffer_due) | ((buffer_arm | !WINDOW_FIRST) & placed));
  else
    start_sweep := due & !buffer.valid;
  end;
  absorb := start_sweep & ABSORB & buffer_due;
  fire_at_once := arm_arrival & request.slot = current & (!due | start_sweep);
  write_buffer := !start_sweep & buffer.valid
                  & !(GIVE_WAY & buffer_arm & arm_arrival & !fire_at_once & !merge & !(SWAP_ON_WAIT & due));

  cover "a sweep waits behind a window write" due & !start_sweep & buffer.valid & !buffer_arm;

  -- empty issue slot, asked for once per move
  if due & !start_sweep & buffer_arm & !hold_sent then
    hold_sent := true;
    if EMPTY_SLOT then
      empty_slot := true;
    end;
  end;

  if start_sweep then
    cover "the sweep fires a buffered arm of its slot" absorb;
    sweep(in_flight, absorb);
    hold_sent := false;
    if absorb then
      empty_request(buffer);
    end;
  elsif write_buffer then
    write_job(buffer);
    empty_request(buffer);
  end;

  -- arrival, which waits in the buffer if the macro is taken, or is lost without the buffer
  if request.valid then
    order_arrival(request);
    if fire_at_once then
      fire_arm(request, in_flight);
    elsif merge then
      if !write_buffer then
        buffer := request;
      end;
    elsif !start_sweep & !write_buffer then
      write_job(request);
    elsif ARM_BUFFER then
      cover "an arm waits in the buffer" request.kind = ARM;
      assert "a request is lost to a full buffer" !buffer.valid;
      buffer := request;
    end;
    empty_request(request);
  end;
end;

-- one core cycle. E1, E3 and E5 work in even cycles, E0, E2, E4 and E6 in odd ones.

procedure even_cycle(delay: delay_t);
var
  l: lane_context_t;
  p: port_context_t;
  in_flight: wait_t;
begin
  -- E5 port rules and timer re-check
  if stage[5].valid then
    alias x: stage[5] do
      x.target := (current + delay) % SLOTS;
      x.target_generation := generation;
      if GENERATION & current + delay >= SLOTS then
        x.target_generation := flip(generation);
      end;
      x.target_reach := flip(reaches[x.target]);
      if writes_port(x) then
        p := x.port_context;
        port_rules(x, p, E5_RECHECK);
        x.port_context := p;
        if !x.arm then
          undefine x.target;
          undefine x.target_generation;
          undefine x.target_reach;
        end;
      else
        undefine x.target;
        undefine x.target_generation;
        undefine x.target_reach;
        x.command := false;
        x.arm := false;
      end;
      if x.kind = TIMEOUT then
        cover "stale timeout dropped at E5" !x.applied;
      end;

      -- retire works both out again from the SRAM contents, so they are dropped here
      undefine x.others;
      undefine x.attempt;
    end;
  end;

  -- E3 lane rules without port state, with the E4 changes of the operation ahead
  if stage[3].valid then
    alias x: stage[3] do
      if E4_BYPASS & writes_lane(stage[5]) & writes_lane(x) & stage[5].lane = x.lane then
        cover "E4 lane bypass" stage[5].lane_context.attempts != x.lane_context.attempts;
        x.lane_context.attempts := stage[5].lane_context.attempts;
      end;
      if writes_lane(x) then
        l := x.lane_context;
        lane_rules(x, l);
        x.lane_context := l;
      end;
      if x.kind = LANE_RECORD then
        summary[x.lane] := x.qualifies;
      end;
    end;
  end;

  -- E1 read
  if stage[1].valid then
    alias x: stage[1] do
      if writes_lane(x) then
        x.lane_context := lane_ram[x.lane];
      end;
      if writes_port(x) then
        x.port_context := port_ram;
      end;
    end;
  end;

  in_flight := 0;
  for s: stage_t do
    if stage[s].valid then
      in_flight := in_flight + 1;
    end;
  end;
  calendar(in_flight);

  stage[6] := stage[5];
  stage[4] := stage[3];
  stage[2] := stage[1];
  empty(stage[5]);
  empty(stage[3]);
  empty(stage[1]);
  odd := true;
end;

procedure odd_cycle(record_ready: boolean; lane: lane_t; q: boolean);
var
  l: lane_context_t;
  in_flight: 0..3;
begin
  -- E0, against the armed identifiers before this cycle's write
  in_flight := 0;
  for s: stage_t do
    if may_command(stage[s]) then
      in_flight := in_flight + 1;
    end;
  end;
  arbitrate(stage[1], in_flight, record_ready, lane, q);

  -- E2 read data, E3 register of the operation ahead, E6 register of the one before it
  if stage[2].valid then
    alias x: stage[2] do
      if E6_BYPASS & writes_port(stage[6]) & writes_port(x) then
        x.port_context := stage[6].port_context;
      end;
      if writes_lane(x) then
        if E6_BYPASS & writes_lane(stage[6]) & stage[6].lane = x.lane then
          cover "E6 lane bypass" !(LANE_FORWARD & writes_lane(stage[4]) & stage[4].lane = x.lane);
          x.lane_context := stage[6].lane_context;
        end;
        if LANE_FORWARD & writes_lane(stage[4]) & stage[4].lane = x.lane then
          x.lane_context := stage[4].lane_context;
        end;
      end;
    end;
  end;

  -- E4 port forwarding and lane rules with port state
  if stage[4].valid then
    alias x: stage[4] do
      if PORT_FORWARD & writes_port(stage[6]) & writes_port(x) then
        x.port_context := stage[6].port_context;
      end;
      if x.kind = LANE_RECORD then
        x.others := summary[other(x.lane)];
        l := x.lane_context;
        lane_port_rules(x, l, x.port_context);
        x.lane_context := l;
      end;
    end;
  end;

  -- E6 write
  if stage[6].valid then
    retire(stage[6]);
  end;

  stage[3] := stage[2];
  stage[5] := stage[4];
  empty(stage[2]);
  empty(stage[4]);
  empty(stage[6]);
  odd := false;
end;

-- the AXI slave takes one access at a time and answers it after the evaluator or the
-- calendar applies it
function csr_idle(): boolean;
begin
  return !csr.waiting
       & !(exists s: stage_t do
             stage[s].valid & stage[s].kind != LANE_RECORD & stage[s].kind != TIMEOUT
           end)
       & !(request.valid & request.kind = WINDOW)
       & !(buffer.valid & buffer.kind = WINDOW);
end;

-- a slot takes at least 16 core cycles, so the wheel moves at most once while a timeout
-- is undecided or in the pipeline. a decided timeout may wait any number of ticks.
function timeout_window(): boolean;
begin
  return (timeout.valid & timeout_wait > 0)
       | (exists s: stage_t do stage[s].valid & stage[s].kind = TIMEOUT end);
end;

function tick_allowed(): boolean;
begin
  return !due & !(moved & timeout_window());
end;

procedure end_cycle();
begin
  if !timeout_window() then
    moved := false;
  end;
end;

-- start

-- one start for each parity value, so the start is symmetric too
ruleset first: parity_t do
startstate "after the reset sweep"
begin
  odd := true;
  for s: stage_t do
    empty(stage[s]);
  end;
  for l: lane_t do
    lane_ram[l].count := 0;
    lane_ram[l].attempts := 0;
    qualified[l] := false;
    summary[l] := false;
  end;
  port_ram.state := UP;
  port_ram.armed := false;
  undefine port_ram.slot;
  undefine port_ram.generation;
  share := 0;
  undefine csr;
  csr.waiting := false;
  empty_request(timeout);
  timeout_wait := 0;
  tx_count := 0;
  for s: slot_t do
    wheel[s] := false;
  end;
  current := 0;
  generation := first;
  due := false;
  moved := false;
  hold_sent := false;
  empty_slot := false;
  for s: slot_t do
    reaches[s] := first;
  end;
  undefine armed_reach;
  empty_request(request);
  empty_request(buffer);
  for s: slot_t do
    order_wheel[s] := false;
  end;
  disarmed := false;
end;
end;

-- clock, with the inputs that arrive during the cycle

procedure clock(delay: delay_t; tick: boolean; credit: boolean);
begin
  if tick then
    if timeout_window() then
      moved := true;
    end;
    current := (current + 1) % SLOTS;
    if GENERATION & current = 0 then
      generation := flip(generation);
    end;
    due := true;
  end;
  if credit then
    tx_count := tx_count - 1;
  end;
  even_cycle(delay);
  end_cycle();
end;

ruleset delay: delay_t; arrival: 0..2; tick: boolean; credit: boolean do
  rule "even cycle"
    !odd
    & (arrival = 0 | csr_idle())
    & (!tick | tick_allowed())
    & (!credit | tx_count > 0)
  ==>
  begin
    if arrival != 0 then
      csr.waiting := true;
      csr.lane := 0;
      switch arrival
      case 1:
        csr.kind := LANE_WRITE;
      case 2:
        csr.kind := PORT_CTRL;
        undefine csr.lane;
      case 3:
        csr.kind := PORT_WRITE;
        undefine csr.lane;
      end;
    end;
    clock(delay, tick, credit);
  end;
end;

ruleset delay: delay_t; tick: boolean; credit: boolean do
  rule "even cycle, wheel window write"
    !odd
    & csr_idle()
    & (!tick | tick_allowed())
    & (!credit | tx_count > 0)
  ==>
  begin
    csr.waiting := true;
    csr.kind := WHEEL_WRITE;
    clock(delay, tick, credit);
  end;
end;

rule "odd cycle, receive FIFO empty"
  odd
==>
begin
  odd_cycle(false, 0, false);
  end_cycle();
end;

ruleset l: lane_t; q: boolean do
  rule "odd cycle, record"
    odd
  ==>
  begin
    odd_cycle(true, l, q);
    end_cycle();
  end;
end;

-- properties

-- the port's bit in a slot once the buffered job is written
function written(s: slot_t): boolean;
begin
  if buffer.valid & buffer.slot = s then
    return buffer.kind = ARM;
  else
    return wheel[s];
  end;
end;

invariant "an armed timer is in the wheel, the buffer or a timeout, or a window write cleared it"
  !port_ram.armed
  | (written(port_ram.slot) & (!GENERATION | next_generation(port_ram.slot) = port_ram.generation))
  | (request.valid & request.kind = ARM & request.slot = port_ram.slot
     & request.generation = port_ram.generation)
  | disarmed
  | (timeout.valid & timeout.slot = port_ram.slot & timeout.generation = port_ram.generation)
  | (exists s: stage_t do
       stage[s].valid & stage[s].kind = TIMEOUT & stage[s].slot = port_ram.slot
       & stage[s].generation = port_ram.generation
     end);

invariant "the wheel and the buffer hold the issue order"
  forall s: slot_t do
    order_wheel[s] = written(s)
  end;

liveness "waiting operations issue"
  !csr.waiting & !timeout.valid;

liveness "the calendar catches up"
  !due & !buffer.valid;
