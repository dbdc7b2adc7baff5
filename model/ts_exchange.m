-- cut down to rates up to 8 GT/s, with no lane errors, EQ log or
-- attempt count, and with software writes beyond START only in L0 and L1. the repeat
-- milestones from 16 to 128 are any number of repeat-8 records. the partner hears every
-- lane at once.

const
  LANES: 2;
  DEPTH: 1;

  -- software writes beyond START
  WRITES: true;

  -- highest rate of either side, 2 for 8 GT/s with equalization
  MAX_RATE: 2;

  -- timers fire only once the exchange has settled, and a training timeout with the
  -- partner still present is an error. this finds handshakes that only a timeout ends.
  STRICT: false;

type
  side_t: 0..1;
  lane_t: 0..LANES-1;
  rate_t: 0..2;
  ec_t: 0..3;

  state_t: enum {
    DISABLED, DETECT, POLL_ACTIVE, POLL_CONFIG, CFG_LINKWIDTH, CFG_LANENUM, CFG_COMPLETE,
    L0, REC_RCVRLOCK, REC_RCVRCFG, REC_SPEED, REC_EQ1, REC_EQ2, REC_EQ3, L1_ENTRY, L1
  };

  kind_t: enum { TS1, TS2, EIEOS };
  repeat_t: enum { REPEAT_1, REPEAT_2, REPEAT_8, REPEAT_255 };
  number_t: enum { PAD_PAD, LINK_PAD, LINK_LANE };
  -- LAST is the legal attempt that ends the lane's equalization, at the figure-of-merit
  -- target or as the fourth attempt
  attempt_t: enum { MISS, LAST, ILLEGAL };
  ctrl_t: enum { START, RETRAIN, SPEED, L1_ENTER, L1_ACCEPT, L1_EXIT, DISABLE };
  event_t: enum { RECEIVED, TIMEOUT, WRITE, SENT16, EIDLE };
  progress_t: enum { NONE, SENT_EIEOS, SENT_1, SENT_2, SENT_8, SENT_255 };
  report_t: enum { NO_REQUEST, WAITING, ISSUED };

  row_t: enum {
    DISABLED_START, DETECT_EXIT, POLL_ACTIVE_DONE, POLL_CONFIG_DONE, CFG_LINKWIDTH_DONE,
    CFG_LANENUM_DONE, CFG_COMPLETE_DONE, L0_RECOVERY, L0_L1, L0_ACCEPTED, RCVRLOCK_DONE, RCVRCFG_SPEED,
    RCVRCFG_L0, TS2_REQUEST, SPEED_EQ, SPEED_RCVRLOCK, EQ1_DONE, EQ2_DONE, EQ2_ATTEMPT,
    EQ3_DONE, L1_ENTRY_IDLE, L1_ENTRY_BACK, L1_WAKE, TRAINING_TIMEOUT, DISABLE_ANY, NO_ROW
  };

  ts_t: record
    kind: kind_t;
    repeat: repeat_t;
    number: number_t;
    ec: ec_t;
    rates: rate_t;
    speed: boolean;
    attempt: attempt_t;
  end;

  lane_context_t: record
    summary: ts_t;
    done: boolean;
  end;

  transmit_t: record
    active: boolean;
    kind: kind_t;
    number: number_t;
    ec: ec_t;
    speed: boolean;
  end;

  port_t: record
    state: state_t;
    rate: rate_t;
    max_rate: rate_t;
    armed: boolean;
    pending: boolean;
    equalized: boolean;
    left_l1: boolean;
    requested: boolean;
    reported: boolean;
    agreed: boolean;
    speed_asked: boolean;
    accept: boolean;
    tx: transmit_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    entry: array[0..DEPTH-1] of ts_t;
  end;

var
  -- side 0 is the port of the block, side 1 its link partner
  port: array[side_t] of port_t;

  -- receive path of the block, per lane
  lane: array[lane_t] of lane_context_t;
  queue: array[lane_t] of queue_t;
  progress: array[lane_t] of progress_t;

  -- a queued record of the partner's previous run, which every lane's new run waits for
  old_run: array[lane_t] of boolean;

  -- how far the partner has counted the block's run, on every lane at once (STRICT only)
  counted: progress_t;

  -- entry flags of the block's lanes and of the partner
  fresh: array[lane_t] of boolean;
  heard_fresh: boolean;

  -- a record of the other side's run has arrived since the TS2 SENT request, on every
  -- lane for the partner's request
  since_request: array[side_t] of boolean;
  since_request_lane: array[lane_t] of boolean;

  -- reports on their way, ordered freely against the lane records. the EIDLE reports of
  -- the lanes are one report, since the lanes enter electrical idle together.
  report: array[side_t] of report_t;
  sent16_due: array[side_t] of boolean;
  eidle_due: array[side_t] of boolean;

  -- transmitter in electrical idle
  eidle: array[side_t] of boolean;

-- functions

function min_rate(a: rate_t; b: rate_t): rate_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function timed(st: state_t): boolean;
begin
  return !(st = DISABLED | st = L0 | st = L1);
end;

function training(st: state_t): boolean;
begin
  return st = POLL_ACTIVE | st = POLL_CONFIG | st = CFG_LINKWIDTH | st = CFG_LANENUM
       | st = CFG_COMPLETE | st = REC_RCVRLOCK | st = REC_RCVRCFG | st = REC_EQ1
       | st = REC_EQ2 | st = REC_EQ3;
end;

function numbering(st: state_t): number_t;
begin
  switch st
  case POLL_ACTIVE, POLL_CONFIG:
    return PAD_PAD;
  case CFG_LINKWIDTH:
    return LINK_PAD;
  else
    return LINK_LANE;
  end;
end;

function streaming(s: side_t): boolean;
begin
  return port[1 - s].tx.active & port[1 - s].rate = port[s].rate;
end;

-- consensus

function qualifies(st: state_t; x: ts_t; done: boolean): boolean;
var
  ts: boolean;
  run2: boolean;
  run8: boolean;
  match: boolean;
begin
  ts := x.kind != EIEOS;
  run2 := x.repeat != REPEAT_1;
  run8 := x.repeat = REPEAT_8 | x.repeat = REPEAT_255;
  match := ts & x.number = LINK_LANE;

  switch st
  case POLL_ACTIVE:
    return ts & run8;
  case POLL_CONFIG:
    return x.kind = TS2 & run8;
  case CFG_LINKWIDTH:
    return x.kind = TS1 & run2 & (x.number = LINK_PAD | x.number = LINK_LANE);
  case CFG_LANENUM:
    return ts & run2 & match;
  case CFG_COMPLETE:
    return x.kind = TS2 & run8 & match;
  case REC_RCVRLOCK:
    return run8 & match & (x.kind = TS2 | x.ec = 0);
  case REC_RCVRCFG:
    return x.kind = TS2 & run8 & match;
  case REC_EQ1:
    return x.kind = TS1 & run2 & (x.ec = 1 | x.ec = 2);
  case REC_EQ2:
    return done | (x.kind = TS1 & run2 & x.ec = 3);
  case REC_EQ3:
    return x.kind = TS1 & run2 & (x.ec = 3 | x.ec = 0);
  else
    return false;
  end;
end;

-- without STRICT the partner may act on what the block sends now at any moment, as if
-- it had counted a run of 8 on every lane
function heard(): ts_t;
var
  x: ts_t;
begin
  alias t: port[0].tx do
    x.kind := t.kind;
    switch counted
    case SENT_1:
      x.repeat := REPEAT_1;
    case SENT_2:
      x.repeat := REPEAT_2;
    case SENT_255:
      x.repeat := REPEAT_255;
    else
      x.repeat := REPEAT_8;
    end;
    x.number := t.number;
    x.ec := t.ec;
    x.rates := port[0].max_rate;
    x.speed := t.speed;
  end;
  return x;
end;

function consensus(s: side_t): boolean;
begin
  if s = 1 then
    return streaming(1) & (!STRICT | (heard_fresh & counted != NONE & counted != SENT_EIEOS))
         & qualifies(port[1].state, heard(), port[0].tx.kind = TS1 & port[0].tx.ec = 2);
  end;
  return forall l: lane_t do
           !isundefined(lane[l].summary.kind) & fresh[l]
           & qualifies(port[0].state, lane[l].summary, lane[l].done)
         end;
end;

function speed_rate(s: side_t): rate_t;
var
  r: rate_t;
begin
  if s = 1 then
    return min_rate(port[1].max_rate, port[0].max_rate);
  end;
  r := port[0].max_rate;
  for l: lane_t do
    r := min_rate(r, lane[l].summary.rates);
  end;
  return r;
end;

function speed_asked(s: side_t): boolean;
begin
  if s = 1 then
    return port[0].tx.kind = TS2 & port[0].tx.speed;
  end;
  return forall l: lane_t do lane[l].summary.kind = TS2 & lane[l].summary.speed end;
end;

-- the request is the one stored at the consensus, which the port keeps in the handshake
-- states
function speed_change(s: side_t; asked: boolean): boolean;
begin
  return port[s].pending & asked & speed_rate(s) > port[s].rate;
end;

-- transmit side

procedure restart_run(s: side_t);
begin
  if s = 1 then
    for l: lane_t do
      progress[l] := NONE;
      old_run[l] := STRICT & queue[l].count > 0;
    end;
  elsif STRICT then
    counted := NONE;
  end;
end;

procedure set_rate(s: side_t; r: rate_t);
begin
  if port[s].rate != r then
    port[s].rate := r;
    restart_run(0);
    restart_run(1);
  end;
end;

procedure send_ts(s: side_t; k: kind_t; ec: ec_t);
var
  t: transmit_t;
begin
  t.active := true;
  t.kind := k;
  t.number := numbering(port[s].state);
  t.ec := ec;
  t.speed := port[s].pending;
  eidle[s] := false;
  if !port[s].tx.active
   | port[s].tx.kind != t.kind | port[s].tx.number != t.number
   | port[s].tx.ec != t.ec | port[s].tx.speed != t.speed then
    port[s].tx := t;
    restart_run(s);
    if report[s] = WAITING then
      report[s] := NO_REQUEST;
    end;
  end;
end;

-- EIOS, IDLE and RATE all leave the lanes without ordered sets that make records. only
-- EIOS puts the transmitter into electrical idle, which the other side reports whatever
-- its rate.
procedure send_quiet(s: side_t; eios: boolean);
begin
  if port[s].tx.active then
    undefine port[s].tx;
    port[s].tx.active := false;
    restart_run(s);
  end;
  if report[s] = WAITING then
    report[s] := NO_REQUEST;
  end;
  if eios & !eidle[s] then
    eidle_due[1 - s] := true;
  end;
  eidle[s] := eios;
end;

-- the same TS2 again with the report bit, which leaves the run on the lanes going
procedure request_report(s: side_t);
begin
  port[s].requested := true;
  report[s] := WAITING;
  since_request[s] := false;
  for l: lane_t do
    since_request_lane[l] := false;
  end;
end;

-- transitions

procedure enter(s: side_t; next: state_t);
begin
  alias p: port[s] do
    if next = L0 then
      cover "L0 again after L1" s = 0 & p.left_l1;
      p.left_l1 := false;
    end;
    if next = DETECT | next = DISABLED then
      p.pending := false;
      p.equalized := false;
      p.left_l1 := false;
      set_rate(s, 0);
    end;
    if p.state != next then
      p.requested := false;
      p.reported := false;
      p.agreed := false;
      p.speed_asked := false;
      p.accept := false;
      if s = 0 then
        for l: lane_t do
          fresh[l] := false;
        end;
      else
        heard_fresh := false;
      end;
    end;
    p.state := next;
  end;
end;

procedure fire(s: side_t; row: row_t);
begin
  alias p: port[s] do
    switch row
    case DISABLED_START:
      cover "DISABLED START" s = 0;
      enter(s, DETECT);
      p.armed := true;

    case DETECT_EXIT:
      cover "DETECT record or timeout" s = 0;
      enter(s, POLL_ACTIVE);
      send_ts(s, TS1, 0);
      p.armed := true;

    case POLL_ACTIVE_DONE:
      cover "POLL_ACTIVE consensus" s = 0;
      enter(s, POLL_CONFIG);
      send_ts(s, TS2, 0);
      p.armed := true;

    case POLL_CONFIG_DONE:
      cover "POLL_CONFIG consensus" s = 0;
      enter(s, CFG_LINKWIDTH);
      send_ts(s, TS1, 0);
      p.armed := true;

    case CFG_LINKWIDTH_DONE:
      cover "CFG_LINKWIDTH consensus" s = 0;
      enter(s, CFG_LANENUM);
      send_ts(s, TS1, 0);
      p.armed := true;

    case CFG_LANENUM_DONE:
      cover "CFG_LANENUM consensus" s = 0;
      enter(s, CFG_COMPLETE);
      send_ts(s, TS2, 0);
      p.armed := true;

    case CFG_COMPLETE_DONE:
      cover "CFG_COMPLETE consensus" s = 0;
      enter(s, L0);
      send_quiet(s, false);
      p.armed := false;

    case L0_RECOVERY:
      cover "L0 TS1, EIDLE, RETRAIN or SPEED" s = 0;
      enter(s, REC_RCVRLOCK);
      send_ts(s, TS1, 0);
      p.armed := true;

    case L0_L1:
      cover "L0 L1_ENTER" s = 0;
      enter(s, L1_ENTRY);
      send_quiet(s, true);
      p.armed := true;

    case L0_ACCEPTED:
      cover "L0 EIDLE with L1 accept" s = 0;
      enter(s, L1);
      send_quiet(s, true);
      p.armed := false;

    case RCVRLOCK_DONE:
      cover "REC_RCVRLOCK consensus" s = 0;
      enter(s, REC_RCVRCFG);
      send_ts(s, TS2, 0);
      p.armed := true;

    case RCVRCFG_SPEED:
      cover "REC_RCVRCFG consensus with a speed change" s = 0;
      p.pending := false;
      enter(s, REC_SPEED);
      set_rate(s, speed_rate(s));
      send_quiet(s, false);
      p.armed := true;

    case RCVRCFG_L0:
      cover "REC_RCVRCFG consensus" s = 0;
      enter(s, L0);
      send_quiet(s, false);
      p.armed := false;

    case TS2_REQUEST:
      cover "TS2 SENT requested" s = 0;
      request_report(s);

    case SPEED_EQ:
      cover "REC_SPEED timeout into equalization" s = 0;
      enter(s, REC_EQ1);
      send_ts(s, TS1, 1);
      p.armed := true;

    case SPEED_RCVRLOCK:
      cover "REC_SPEED timeout" s = 0;
      enter(s, REC_RCVRLOCK);
      send_ts(s, TS1, 0);
      p.armed := true;

    case EQ1_DONE:
      cover "REC_EQ1 consensus" s = 0;
      enter(s, REC_EQ2);
      send_ts(s, TS1, 2);
      p.armed := true;

    case EQ2_DONE:
      cover "REC_EQ2 consensus" s = 0;
      enter(s, REC_EQ3);
      send_ts(s, TS1, 3);
      p.armed := true;

    -- COEFF changes the transmitter, not the ordered sets sent
    case EQ2_ATTEMPT:
      cover "REC_EQ2 legal attempt" s = 0;

    case EQ3_DONE:
      cover "REC_EQ3 consensus" s = 0;
      p.equalized := true;
      enter(s, REC_RCVRLOCK);
      send_ts(s, TS1, 0);
      p.armed := true;

    case L1_ENTRY_IDLE:
      cover "L1_ENTRY EIDLE" s = 0;
      enter(s, L1);
      p.armed := false;

    case L1_ENTRY_BACK:
      cover "L1_ENTRY TS1 or timeout" s = 0;
      enter(s, REC_RCVRLOCK);
      send_ts(s, TS1, 0);
      p.armed := true;

    case L1_WAKE:
      cover "L1 TS1, EIEOS or L1_EXIT" s = 0;
      enter(s, REC_RCVRLOCK);
      p.left_l1 := s = 0;
      send_ts(s, TS1, 0);
      p.armed := true;

    case TRAINING_TIMEOUT:
      cover "training timeout" s = 0;
      send_quiet(s, true);
      enter(s, DETECT);
      p.armed := true;

    case DISABLE_ANY:
      cover "DISABLE" s = 0;
      send_quiet(s, true);
      enter(s, DISABLED);
      p.armed := false;
    end;
  end;
end;

-- the table as written

function handshake(st: state_t): boolean;
begin
  return st = POLL_CONFIG | st = CFG_COMPLETE | st = REC_RCVRCFG;
end;

function takes(row: row_t; st: state_t; e: event_t; k: kind_t; c: ctrl_t;
               agreed: boolean; attempt: boolean; speed: boolean; eq_due: boolean;
               requested: boolean; reported: boolean; accept: boolean): boolean;
var
  received: boolean;
  timeout: boolean;
  done: boolean;
begin
  received := e = RECEIVED;
  timeout := e = TIMEOUT;
  done := (received | e = SENT16) & agreed & reported;

  switch row
  case DISABLED_START:
    return st = DISABLED & e = WRITE & c = START;
  case DETECT_EXIT:
    return st = DETECT & ((received & k != EIEOS) | timeout);
  case POLL_ACTIVE_DONE:
    return st = POLL_ACTIVE & received & agreed;
  case POLL_CONFIG_DONE:
    return st = POLL_CONFIG & done;
  case CFG_LINKWIDTH_DONE:
    return st = CFG_LINKWIDTH & received & agreed;
  case CFG_LANENUM_DONE:
    return st = CFG_LANENUM & received & agreed;
  case CFG_COMPLETE_DONE:
    return st = CFG_COMPLETE & done;
  case L0_RECOVERY:
    return st = L0 & ((received & k = TS1) | (e = EIDLE & !accept) | (e = WRITE & (c = RETRAIN | c = SPEED)));
  case L0_L1:
    return st = L0 & e = WRITE & c = L1_ENTER;
  case L0_ACCEPTED:
    return st = L0 & e = EIDLE & accept;
  case RCVRLOCK_DONE:
    return st = REC_RCVRLOCK & received & agreed;
  case RCVRCFG_SPEED:
    return st = REC_RCVRCFG & done & speed;
  case RCVRCFG_L0:
    return st = REC_RCVRCFG & done & !speed;
  case TS2_REQUEST:
    return handshake(st) & received & k = TS2 & !requested;
  case SPEED_EQ:
    return st = REC_SPEED & timeout & eq_due;
  case SPEED_RCVRLOCK:
    return st = REC_SPEED & timeout & !eq_due;
  case EQ1_DONE:
    return st = REC_EQ1 & received & agreed;
  case EQ2_DONE:
    return st = REC_EQ2 & received & agreed;
  case EQ2_ATTEMPT:
    return st = REC_EQ2 & received & attempt & !agreed;
  case EQ3_DONE:
    return st = REC_EQ3 & received & agreed;
  case L1_ENTRY_IDLE:
    return st = L1_ENTRY & e = EIDLE;
  case L1_ENTRY_BACK:
    return st = L1_ENTRY & ((received & k = TS1) | timeout);
  case L1_WAKE:
    return st = L1 & ((received & k != TS2) | (e = WRITE & c = L1_EXIT));
  case TRAINING_TIMEOUT:
    return training(st) & timeout;
  case DISABLE_ANY:
    return st != DISABLED & e = WRITE & c = DISABLE;
  else
    return false;
  end;
end;

-- the lookup as the evaluator makes it

function row_for(st: state_t; e: event_t; k: kind_t; c: ctrl_t;
                 agreed: boolean; attempt: boolean; speed: boolean; eq_due: boolean;
                 requested: boolean; reported: boolean; accept: boolean): row_t;
begin
  switch e
  case WRITE:
    if c = DISABLE & st != DISABLED then
      return DISABLE_ANY;
    end;
    switch st
    case DISABLED:
      if c = START then
        return DISABLED_START;
      end;
    case L0:
      if c = RETRAIN | c = SPEED then
        return L0_RECOVERY;
      end;
      if c = L1_ENTER then
        return L0_L1;
      end;
    case L1:
      if c = L1_EXIT then
        return L1_WAKE;
      end;
    end;

  case TIMEOUT:
    switch st
    case DETECT:
      return DETECT_EXIT;
    case REC_SPEED:
      if eq_due then
        return SPEED_EQ;
      end;
      return SPEED_RCVRLOCK;
    case L1_ENTRY:
      return L1_ENTRY_BACK;
    end;
    if training(st) then
      return TRAINING_TIMEOUT;
    end;

  case EIDLE:
    switch st
    case L0:
      if accept then
        return L0_ACCEPTED;
      end;
      return L0_RECOVERY;
    case L1_ENTRY:
      return L1_ENTRY_IDLE;
    end;

  case SENT16, RECEIVED:
    if handshake(st) then
      if e = RECEIVED & k = TS2 & !requested then
        return TS2_REQUEST;
      end;
      if agreed & reported then
        switch st
        case POLL_CONFIG:
          return POLL_CONFIG_DONE;
        case CFG_COMPLETE:
          return CFG_COMPLETE_DONE;
        else
          if speed then
            return RCVRCFG_SPEED;
          end;
          return RCVRCFG_L0;
        end;
      end;
      return NO_ROW;
    end;
    if e = SENT16 then
      return NO_ROW;
    end;
    switch st
    case DETECT:
      if k != EIEOS then
        return DETECT_EXIT;
      end;
    case L0:
      if k = TS1 then
        return L0_RECOVERY;
      end;
    case L1_ENTRY:
      if k = TS1 then
        return L1_ENTRY_BACK;
      end;
    case L1:
      if k != TS2 then
        return L1_WAKE;
      end;
    case REC_EQ2:
      if agreed then
        return EQ2_DONE;
      end;
      if attempt then
        return EQ2_ATTEMPT;
      end;
    end;
    if agreed then
      switch st
      case POLL_ACTIVE:
        return POLL_ACTIVE_DONE;
      case CFG_LINKWIDTH:
        return CFG_LINKWIDTH_DONE;
      case CFG_LANENUM:
        return CFG_LANENUM_DONE;
      case REC_RCVRLOCK:
        return RCVRLOCK_DONE;
      case REC_EQ1:
        return EQ1_DONE;
      case REC_EQ3:
        return EQ3_DONE;
      end;
    end;
  end;
  return NO_ROW;
end;

-- every state and event once: no two rows overlap, the lookup picks the row that the
-- table gives, and every timeout that can fire has a row. a report is received only
-- after it was requested.
procedure check_table();
var
  n: 0..2;
  found: row_t;
begin
  for st: state_t do
  for e: event_t do
  for k: kind_t do
  for c: ctrl_t do
  for agreed: boolean do
  for attempt: boolean do
  for speed: boolean do
  for eq_due: boolean do
  for requested: boolean do
  for reported: boolean do
  for accept: boolean do
    if requested | !reported then
      n := 0;
      found := NO_ROW;
      for row: row_t do
        if takes(row, st, e, k, c, agreed, attempt, speed, eq_due, requested, reported, accept) then
          assert "two rows take one event" n = 0;
          n := n + 1;
          found := row;
        end;
      end;
      assert "the lookup differs from the table"
        row_for(st, e, k, c, agreed, attempt, speed, eq_due, requested, reported, accept) = found;
      if e = TIMEOUT then
        assert "a timeout that no row takes" timed(st) = (n = 1);
      end;
    end;
  end; end; end; end; end; end; end; end; end; end; end;
end;

function found_now(s: side_t; e: event_t; k: kind_t): boolean;
begin
  return ((e = RECEIVED & (s = 0 | k != EIEOS)) | e = SENT16) & consensus(s);
end;

function lookup(s: side_t; e: event_t; k: kind_t; c: ctrl_t; attempt: boolean): row_t;
var
  agreed: boolean;
  asked: boolean;
  speed: boolean;
  reported: boolean;
begin
  agreed := found_now(s, e, k);
  asked := agreed & speed_asked(s);
  if handshake(port[s].state) & !agreed & port[s].agreed & (e = RECEIVED | e = SENT16) then
    agreed := true;
    asked := port[s].speed_asked;
  end;
  speed := agreed & port[s].state = REC_RCVRCFG & speed_change(s, asked);
  reported := port[s].reported | (e = SENT16 & port[s].requested & handshake(port[s].state));
  return row_for(port[s].state, e, k, c, agreed, attempt, speed,
                 port[s].rate >= 2 & !port[s].equalized, port[s].requested, reported, port[s].accept);
end;

-- an event that no row takes leaves the port context as it was, except that a TS2 SENT
-- report that was asked for in the state is kept
procedure apply(s: side_t; e: event_t; k: kind_t; c: ctrl_t; attempt: boolean);
var
  row: row_t;
begin
  row := lookup(s, e, k, c, attempt);
  if e = SENT16 & port[s].requested & handshake(port[s].state) then
    port[s].reported := true;
  end;
  if handshake(port[s].state) & found_now(s, e, k) then
    port[s].agreed := true;
    port[s].speed_asked := speed_asked(s);
  end;
  if row != NO_ROW then
    fire(s, row);
  end;
end;

procedure evaluate(l: lane_t);
var
  x: ts_t;
  attempt: boolean;
begin
  x := queue[l].entry[0];
  for i: 0..DEPTH-1 do
    if i < DEPTH - 1 then
      queue[l].entry[i] := queue[l].entry[i + 1];
    end;
  end;
  undefine queue[l].entry[DEPTH - 1];
  queue[l].count := queue[l].count - 1;
  old_run[l] := false;

  -- lane rules
  fresh[l] := true;
  alias c: lane[l] do
    if x.kind = EIEOS then
      c.summary.kind := EIEOS;
      c.summary.repeat := x.repeat;
    else
      c.summary := x;
      undefine c.summary.attempt;
    end;

    attempt := false;
    if port[0].state = REC_EQ1 & x.kind = TS1 & (x.ec = 1 | x.ec = 2) then
      c.done := false;
    end;
    if port[0].state = REC_EQ2 & x.kind = TS1 & x.ec = 2 & !c.done & x.attempt != ILLEGAL then
      attempt := true;
      c.done := x.attempt = LAST;
    end;
  end;

  -- port rules
  apply(0, RECEIVED, x.kind, START, attempt);
end;

-- receive side

function rank(x: progress_t): 0..5;
begin
  switch x
  case NONE:
    return 0;
  case SENT_EIEOS:
    return 1;
  case SENT_1:
    return 2;
  case SENT_2:
    return 3;
  case SENT_8:
    return 4;
  else
    return 5;
  end;
end;

-- 16 copies after the request have reached the other side, which then holds a record
-- of 8 or more made after the request. the other side that cannot hear the run at all
-- gets the report at any time.
function sixteen_sent(s: side_t): boolean;
begin
  if !streaming(1 - s) then
    return true;
  end;
  if s = 0 then
    return (since_request[0] & rank(counted) >= 4) | counted = SENT_255;
  end;
  return forall l: lane_t do
           (since_request_lane[l] & rank(progress[l]) >= 4) | progress[l] = SENT_255
         end;
end;

-- 16 copies take far less time than any later run needs to be counted, so an aggregator
-- that has sent them reports before either side hears more. a record that arrives
-- after a report is evaluated after it.
function urgent(): boolean;
begin
  return exists s: side_t do report[s] = WAITING & sixteen_sent(s) end;
end;

function hearing(s: side_t): boolean;
begin
  return !STRICT | (!urgent() & !sent16_due[s] & !eidle_due[s]);
end;

-- every record and report that arrived before a speed change is evaluated before the
-- REC_SPEED timer fires
function drained(s: side_t): boolean;
begin
  return (s = 1 | forall l: lane_t do queue[l].count = 0 end) & !sent16_due[s] & !eidle_due[s];
end;

-- no run reaches 255 copies, and no software write comes, while either aggregator still
-- counts its 16
function unhurried(): boolean;
begin
  return forall s: side_t do report[s] != WAITING & port[s].state != REC_SPEED end;
end;

-- lanes are deskewed, so with STRICT set neither lane gets a milestone ahead of the other
function can_send(l: lane_t): boolean;
begin
  return streaming(0) & queue[l].count < DEPTH & progress[l] != SENT_255 & hearing(0)
       & (forall m: lane_t do !old_run[m] end)
       & (!STRICT | forall m: lane_t do rank(progress[l]) <= rank(progress[m]) end);
end;

function partner_kind(k: kind_t): boolean;
begin
  if !streaming(1) then
    return false;
  end;
  if k = EIEOS then
    return port[1].rate >= 2;
  end;
  return port[0].tx.kind = k;
end;

function settled(): boolean;
begin
  return (forall l: lane_t do queue[l].count = 0 & !can_send(l) end)
       & (!streaming(1) | counted = SENT_255)
       & (forall s: side_t do !sent16_due[s] & !eidle_due[s] & report[s] != WAITING end);
end;



procedure push(l: lane_t; x: ts_t);
begin
  queue[l].entry[queue[l].count] := x;
  queue[l].count := queue[l].count + 1;
  if STRICT & report[1] = WAITING then
    since_request_lane[l] := true;
  end;
end;

-- start

ruleset partner_rate: 1..MAX_RATE do
  startstate "both ports disabled"
  begin
    for s: side_t do
      port[s].state := DISABLED;
      port[s].rate := 0;
      port[s].max_rate := MAX_RATE;
      port[s].armed := false;
      port[s].pending := false;
      port[s].equalized := false;
      port[s].left_l1 := false;
      port[s].requested := false;
      port[s].reported := false;
      port[s].agreed := false;
      port[s].speed_asked := false;
      port[s].accept := false;
      report[s] := NO_REQUEST;
      sent16_due[s] := false;
      eidle_due[s] := false;
      eidle[s] := true;
      since_request[s] := false;
      undefine port[s].tx;
      port[s].tx.active := false;
    end;
    port[1].max_rate := partner_rate;
    check_table();
    for l: lane_t do
      undefine lane[l].summary;
      lane[l].done := false;
      queue[l].count := 0;
      undefine queue[l].entry;
      progress[l] := NONE;
      old_run[l] := false;
      fresh[l] := false;
      since_request_lane[l] := false;
    end;
    counted := NONE;
    heard_fresh := false;
  end;
end;

-- aggregator and evaluator of the block

ruleset l: lane_t do
  rule "aggregator sends EIEOS"
    can_send(l) & port[0].rate >= 2 & progress[l] = NONE
  ==>
  var
    x: ts_t;
  begin
    undefine x;
    x.kind := EIEOS;
    x.repeat := REPEAT_1;
    push(l, x);
    progress[l] := SENT_EIEOS;
  end;

  ruleset a: attempt_t do
    rule "aggregator sends TS"
      can_send(l) & (a = MISS | (port[1].tx.kind = TS1 & port[1].tx.ec = 2))
    ==>
    var
      x: ts_t;
    begin
      alias t: port[1].tx do
        x.kind := t.kind;
        x.number := t.number;
        x.ec := t.ec;
        x.speed := t.speed;
        x.rates := port[1].max_rate;
        if t.kind = TS1 & t.ec = 2 then
          x.attempt := a;
        else
          undefine x.attempt;
        end;
      end;
      switch progress[l]
      case NONE, SENT_EIEOS:
        x.repeat := REPEAT_1;
        progress[l] := SENT_1;
      case SENT_1:
        x.repeat := REPEAT_2;
        progress[l] := SENT_2;
      case SENT_2, SENT_8:
        x.repeat := REPEAT_8;
        progress[l] := SENT_8;
      end;
      push(l, x);
    end;
  end;

  -- without STRICT a timeout can come at any time, so the end of a run adds nothing
  rule "aggregator reaches repeat 255"
    STRICT & streaming(0) & progress[l] = SENT_8 & hearing(0) & unhurried()
    & forall m: lane_t do queue[m].count = 0 end
    & forall m: lane_t do rank(progress[m]) >= 4 end
  ==>
  var
    x: ts_t;
  begin
    x := lane[l].summary;
    alias t: port[1].tx do
      x.kind := t.kind;
      x.number := t.number;
      x.ec := t.ec;
      x.speed := t.speed;
      x.rates := port[1].max_rate;
    end;
    x.repeat := REPEAT_255;
    if port[1].tx.kind = TS1 & port[1].tx.ec = 2 then
      x.attempt := MISS;
    else
      undefine x.attempt;
    end;
    push(l, x);
    progress[l] := SENT_255;
  end;

  rule "evaluate record"
    queue[l].count > 0
  ==>
  begin
    evaluate(l);
  end;
end;

-- partner

ruleset k: kind_t do
  rule "partner receives"
    !STRICT & partner_kind(k) & lookup(1, RECEIVED, k, START, false) != NO_ROW
  ==>
  begin
    apply(1, RECEIVED, k, START, false);
  end;
end;

-- reports

ruleset s: side_t do
  rule "aggregator reports 16 TS2 sent"
    report[s] = WAITING & (!STRICT | sixteen_sent(s))
  ==>
  begin
    report[s] := ISSUED;
    sent16_due[s] := true;
  end;

  rule "evaluate TS2 SENT"
    sent16_due[s]
  ==>
  begin
    sent16_due[s] := false;
    apply(s, SENT16, TS2, START, false);
  end;

  rule "evaluate EIDLE"
    eidle_due[s]
  ==>
  begin
    eidle_due[s] := false;
    apply(s, EIDLE, TS1, START, false);
  end;
end;

rule "partner counts"
  STRICT & streaming(1) & counted != SENT_255 & hearing(1)
==>
begin
  heard_fresh := true;
  if report[0] = WAITING then
    since_request[0] := true;
  end;
  switch counted
  case NONE:
    if port[1].rate >= 2 then
      counted := SENT_EIEOS;
    else
      counted := SENT_1;
    end;
  case SENT_EIEOS:
    counted := SENT_1;
  case SENT_1:
    counted := SENT_2;
  case SENT_2, SENT_8:
    counted := SENT_8;
  end;
  if counted = SENT_EIEOS then
    apply(1, RECEIVED, EIEOS, START, false);
  else
    apply(1, RECEIVED, port[0].tx.kind, START, false);
  end;
end;

rule "partner counts to 255"
  STRICT & streaming(1) & counted = SENT_8 & hearing(1) & unhurried()
==>
begin
  counted := SENT_255;
  heard_fresh := true;
  if report[0] = WAITING then
    since_request[0] := true;
  end;
  apply(1, RECEIVED, port[0].tx.kind, START, false);
end;

-- timers and software

-- software is slow against the receive path, so with STRICT it writes only when no
-- record or report waits. L1_ENTER may come with or without the partner's L1 accept bit,
-- so both a partner that follows and one that retrains are seen.
function may_write(s: side_t; c: ctrl_t): boolean;
var
  quiet: boolean;
begin
  quiet := (forall l: lane_t do queue[l].count = 0 end) & unhurried() & !urgent()
         & !sent16_due[0] & !sent16_due[1];
  if STRICT & !(quiet & !eidle_due[0] & !eidle_due[1]) then
    return false;
  end;
  if c = START then
    return port[s].state = DISABLED;
  end;
  if !WRITES then
    return false;
  end;
  switch c
  case RETRAIN, SPEED, L1_ENTER:
    return port[s].state = L0;
  case L1_ACCEPT:
    return port[s].state = L0 & port[1 - s].state = L0 & !port[s].accept & !port[1 - s].accept;
  case L1_EXIT:
    return port[s].state = L1;
  case DISABLE:
    return !STRICT & port[s].state = L0;
  else
    return false;
  end;
end;

ruleset s: side_t do
  -- REC_SPEED ends on its timer, which is far shorter than a training timer and than a
  -- run of 255
  rule "timeout"
    port[s].armed
    & (!STRICT | (port[s].state = REC_SPEED & drained(s))
       | (settled() & port[1 - s].state != REC_SPEED))
  ==>
  begin
    if STRICT & training(port[s].state) then
      -- at two different rates nothing passes between the sides, and the training
      -- timers are what brings them back together
      assert "training stalled with the partner present"
        port[1 - s].state = DISABLED | port[1 - s].state = DETECT
        | port[1 - s].rate != port[s].rate;
    end;
    port[s].armed := false;
    apply(s, TIMEOUT, TS1, START, false);
  end;

  ruleset c: ctrl_t do
    rule "PORT_CTRL write"
      may_write(s, c)
    ==>
    begin
      if c = SPEED then
        port[s].pending := true;
      end;
      if c = L1_ACCEPT then
        port[s].accept := true;
      else
        apply(s, WRITE, TS1, c, false);
      end;
    end;
  end;
end;

-- properties

invariant "rates agree in L0"
  port[0].state = L0 & port[1].state = L0 -> port[0].rate = port[1].rate;

invariant "a timer is armed exactly in the timed states"
  forall s: side_t do port[s].armed = timed(port[s].state) end;

cover "link up at 2.5 GT/s"
  port[0].state = L0 & port[1].state = L0 & port[0].rate = 0;

cover "link up at 5 GT/s"
  port[0].state = L0 & port[1].state = L0 & port[0].rate = 1;

cover "link up at 8 GT/s after equalization"
  port[0].state = L0 & port[1].state = L0 & port[0].rate = 2
  & port[0].equalized & port[1].equalized;

liveness "the port can reach L0 or DETECT"
  port[0].state = L0 | port[0].state = DETECT;
