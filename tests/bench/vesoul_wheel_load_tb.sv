`timescale 1ns/1ps

module vesoul_wheel_load_tb;

  localparam bit READY_HELD = 1'b0;
  localparam bit SAMPLE_EVENT = 1'b0;

  `include "vesoul_bench_common.svh"

  localparam int FINE_TICK = 16;
  localparam int L1_SLOTS = 255;
  localparam int LOADED_PORTS = 30;
  localparam int PROBE_PORT = 31;
  localparam int PROBE_LANE = 40;

  // From the arm to the port_status change: three cycles from the wheel
  // position to the status, 8 to decide the timeout, its issue slot, E0 to E6
  // and the status register, with some room.
  localparam int PIPELINE = 40;
  localparam int ISSUE_WAIT = 2400;

  // wheel under arms in every slot
  localparam int LATE_LIMIT = 13;
  localparam int DECIDE = 8;
  localparam int CHAIN_PORTS = 27;
  localparam int CHAIN_SLOTS = 200;
  localparam int REC_SLOTS = 220;
  localparam int STORM_PORTS = 31;
  localparam bit [4:0] REC_RCVRCFG = 5'd9;

  // A move that waits for an empty slot, which the shared slot puts off by one slot,
  // starts this many cycles later than on a quiet wheel.
  localparam int HELD_LATE = 10;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // watchdog
  initial begin
    #250000;
    fail("watchdog: the run did not finish within 250 us");
    $display("BENCH FAIL");
    $finish;
  end

  // aggregator: records from a queue, each after its gap, and transmit credits
  // kept below the 255 that may be outstanding
  bit [143:0] rx_queue[$];
  int         rx_gap[$];
  int         rx_held = 0;
  int         rx_idle = 0;
  longint     tx_given = 0;
  longint     commands = 0;
  int         pcs_cycles = 0;

  initial begin
    forever begin
      @(posedge clk_pcs);
      if (rst_pcs_n)
        pcs_cycles++;
      #0.1;
      rx_valid = 1'b0;
      rx_idle++;
      if (rst_pcs_n && rx_held > 0 && rx_queue.size() > 0 && rx_idle > rx_gap[0]) begin
        rx_data = rx_queue.pop_front();
        void'(rx_gap.pop_front());
        rx_valid = 1'b1;
        rx_held--;
        rx_idle = 0;
      end
      tx_credit = pcs_cycles >= 3 && tx_given - commands < 250;
      #0.4;
      if (rst_pcs_n && rx_credit)
        rx_held++;
      if (rst_pcs_n && tx_valid)
        commands++;
      if (tx_credit)
        tx_given++;
    end
  end

  function automatic bit [143:0] ts1_record(int lane, int link, int repeats, int content);
    bit [143:0] result;
    result = '0;
    result[143:138] = 6'(lane);
    result[137:136] = 2'd0;
    result[135:128] = 8'(repeats);
    result[7:0] = 8'h1E;
    result[15:8] = 8'(link);
    result[23:16] = 8'h00;
    result[39:32] = 8'h02;
    result[47:40] = 8'(content);
    for (int k = 10; k <= 13; k++)
      result[8*k +: 8] = 8'h4A;
    return result;
  endfunction

  function automatic void send(bit [143:0] data, int gap);
    rx_queue.push_back(data);
    rx_gap.push_back(gap);
  endfunction

  // port state changes, sampled 0.5 ns after each clk_core edge
  typedef struct {
    longint   cycle;
    int       port;
    bit [4:0] state;
    bit [4:0] previous;
  } status_event_t;

  longint          core_cycle = 0;
  bit [4:0]        probe_state;
  logic [255:0]    status_seen = '0;
  status_event_t   events[$];

  initial begin
    forever begin
      @(posedge clk_core);
      core_cycle++;
      #0.5;
      probe_state = port_status[8 * PROBE_PORT +: 5];
      for (int p = 0; p < 32; p++)
        if (port_status[8 * p +: 5] != status_seen[8 * p +: 5])
          events.push_back('{core_cycle, p, port_status[8 * p +: 5], status_seen[8 * p +: 5]});
      status_seen = port_status;
    end
  end

  `include "vesoul_bench_axi_polled.svh"

  task automatic wait_probe(input bit [4:0] state, input int limit);
    int waited;
    waited = 0;
    while (probe_state != state) begin
      @(posedge clk_core);
      #0.6;
      if (++waited > limit) begin
        fail($sformatf("port %0d in state %0d, expected %0d", PROBE_PORT, probe_state, state));
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.6;
  endtask

  // L1 entry with no EIDLE report, so T_L1 ends it in REC_RCVRLOCK
  task automatic l1_timer(output longint cycles);
    longint entered;
    axi_write(ADDR_PORT_WINDOW + 16'(32 * PROBE_PORT), 32'(L0));
    axi_write(ADDR_PORT_CTRL + 16'(4 * PROBE_PORT), 32'(CTRL_L1_ENTER));
    wait_probe(L1_ENTRY, 200);
    entered = core_cycle;
    wait_probe(REC_RCVRLOCK, L1_SLOTS * FINE_TICK + ISSUE_WAIT + 2000);
    cycles = core_cycle - entered;
    axi_write(ADDR_PORT_CTRL + 16'(4 * PROBE_PORT), 32'(CTRL_DISABLE));
    wait_probe(DISABLED, 200);
  endtask

  // Wheel schedule, from sparse arms on a quiet wheel. A candidate phase is a
  // cycle, modulo the tick, at which an arm first finds the next slot.
  int tick_cycles = FINE_TICK;
  int phase_candidates[$];
  int phase_slot[32];

  function automatic longint floor_div(longint a, longint b);
    return a >= 0 ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int nominal_slot(int phase, longint cycle);
    return (phase_slot[phase] + int'(floor_div(cycle - phase, tick_cycles))) & 255;
  endfunction

  // the cycle of the move onto slot, the first one after cycle
  function automatic longint move_cycle(int phase, longint cycle, int slot);
    longint moves;
    moves = floor_div(cycle - phase, tick_cycles) + ((slot - nominal_slot(phase, cycle)) & 255);
    return phase + tick_cycles * moves;
  endfunction

  // an arm finds the slot that the wheel reaches on time, or the one before while the move is at most LATE_LIMIT cycles late
  function automatic bit slot_allowed(longint cycle, int slot);
    foreach (phase_candidates[i]) begin
      int phase;
      int expected;
      phase = phase_candidates[i];
      expected = nominal_slot(phase, cycle);
      if (slot == expected)
        return 1'b1;
      if (slot == ((expected - 1) & 255) && (cycle - phase) % tick_cycles < LATE_LIMIT)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // chain ports: CFG_LINKWIDTH, then TS1 repeat 2 moves to CFG_LANENUM and repeat 8 to
  // CFG_COMPLETE, each arming T_CFG on the fine wheel
  // With two timers the odd ports start in L0 instead and go to REC_RCVRLOCK and
  // REC_RCVRCFG on T_REC, so arms of two fine slots alternate in every issue slot.
  int content = 0;
  bit two_timers = 1'b0;

  function automatic bit chain_arm(int port, bit [4:0] state);
    return port < CHAIN_PORTS && (state == CFG_LANENUM || state == CFG_COMPLETE
                                  || state == REC_RCVRLOCK || state == REC_RCVRCFG);
  endfunction

  function automatic int arm_slots(bit [4:0] state);
    return state == REC_RCVRLOCK || state == REC_RCVRCFG ? REC_SLOTS : CHAIN_SLOTS;
  endfunction

  task automatic chain_prepare();
    for (int p = 0; p < CHAIN_PORTS; p++)
      axi_write(ADDR_PORT_WINDOW + 16'(32 * p), 32'(CFG_LINKWIDTH), 4'b0011);
    content++;
    for (int p = 0; p < CHAIN_PORTS; p++)
      send(ts1_record(p, p, 1, content), 0);
    wait_cycles(120);
    if (two_timers)
      for (int p = 1; p < CHAIN_PORTS; p += 2)
        axi_write(ADDR_PORT_WINDOW + 16'(32 * p), 32'(L0), 4'b0011);
  endtask

  // arms of one pass: the cycle of the status change less three, which is when the arm
  // is evaluated, and the slot that it found
  longint arm_cycle[$];
  int     arm_port[$];
  int     arm_slot[$];
  int     arm_length[$];

  task automatic collect_arms(input longint from, input int expected);
    arm_cycle.delete();
    arm_port.delete();
    arm_slot.delete();
    arm_length.delete();
    foreach (events[i])
      if (events[i].cycle >= from && chain_arm(events[i].port, events[i].state)) begin
        arm_cycle.push_back(events[i].cycle - 3);
        arm_port.push_back(events[i].port);
        arm_slot.push_back(-1);
        arm_length.push_back(arm_slots(events[i].state));
      end
    if (arm_cycle.size() != expected)
      fail($sformatf("%0d chain transitions seen, expected %0d", arm_cycle.size(), expected));
  endtask

  task automatic calibrate();
    longint start;
    chain_prepare();
    start = core_cycle;
    for (int p = 0; p < CHAIN_PORTS; p++)
      send(ts1_record(p, p, 2, content), 6);
    wait_cycles(CHAIN_PORTS * 16 + 100);
    collect_arms(start, CHAIN_PORTS);
    foreach (arm_cycle[i]) begin
      bit [31:0] word;
      axi_read(ADDR_PORT_WINDOW + 16'(32 * arm_port[i]), word);
      arm_slot[i] = (int'(word[20:13]) - arm_length[i]) & 255;
    end

    phase_candidates.delete();
    for (int phase = 0; phase < tick_cycles; phase++) begin
      bit consistent;
      int base;
      consistent = 1'b1;
      foreach (arm_cycle[i]) begin
        int here;
        here = (arm_slot[i] - int'(floor_div(arm_cycle[i] - phase, tick_cycles))) & 255;
        if (i == 0)
          base = here;
        else if (here != base)
          consistent = 1'b0;
      end
      if (consistent) begin
        phase_candidates.push_back(phase);
        phase_slot[phase] = base;
      end
    end
    if (phase_candidates.size() == 0 || phase_candidates.size() > 2
        || phase_candidates[$] - phase_candidates[0] != phase_candidates.size() - 1)
      fail($sformatf("the quiet fine wheel at a tick of %0d fits %0d move phases, expected one or two adjacent ones",
                     tick_cycles, phase_candidates.size()));

    // An odd tick alternates the parity of the arms within the tick, so the phase is
    // fixed to one cycle there.
    if (tick_cycles % 2 != 0 && phase_candidates.size() != 1)
      fail($sformatf("the quiet fine wheel at a tick of %0d fits %0d move phases, expected exactly one",
                     tick_cycles, phase_candidates.size()));
    events.delete();
  endtask

  // The fine wheel window holds the slot of each arm, taken in order per port. Arms come
  // every two cycles, so with one phase a tick whose arms fall on even offsets has one at
  // LATE_LIMIT and shows a move one cycle past the limit. The other ticks place a move
  // only to two cycles.
  int arms_checked = 0;
  int late_seen = 0;
  int late_seen_on_limit = 0;
  int late_seen_off_limit = 0;
  int late_one_timer = 0;
  bit one_timer = 1'b1;

  task automatic check_arm_slots();
    bit [31:0] mask;
    int        first;
    int        last;
    int        found[$];
    int        found_port[$];
    int        port_length[CHAIN_PORTS];
    int        lengths[$];
    foreach (arm_cycle[i]) begin
      port_length[arm_port[i]] = arm_length[i];
      if (!(arm_length[i] inside {lengths}))
        lengths.push_back(arm_length[i]);
    end
    first = (nominal_slot(phase_candidates[0], arm_cycle[0]) - 1) & 255;
    last = (nominal_slot(phase_candidates[$], arm_cycle[$]) + 1) & 255;
    foreach (lengths[j])
      for (int slot = first; slot != ((last + 1) & 255); slot = (slot + 1) & 255) begin
        axi_read(ADDR_FINE_WINDOW + 16'(4 * ((slot + lengths[j]) & 255)), mask);
        for (int p = 0; p < CHAIN_PORTS; p++)
          if (mask[p] && port_length[p] == lengths[j]) begin
            found.push_back(slot);
            found_port.push_back(p);
          end
      end
    foreach (arm_cycle[i]) begin
      int index;
      index = -1;
      foreach (found[k])
        if (index < 0 && found_port[k] == arm_port[i])
          index = k;
      if (index < 0) begin
        fail($sformatf("arm of port %0d evaluated at cycle %0d is in no fine slot from %0d to %0d",
                       arm_port[i], arm_cycle[i], (first + arm_length[i]) & 255, (last + arm_length[i]) & 255));
        continue;
      end
      arm_slot[i] = found[index];
      found.delete(index);
      found_port.delete(index);
      arms_checked++;
      if (!slot_allowed(arm_cycle[i], arm_slot[i]))
        fail($sformatf("arm of port %0d evaluated at cycle %0d found the fine wheel at slot %0d against %0d on time, so a move came early or more than %0d cycles late",
                       arm_port[i], arm_cycle[i], arm_slot[i], nominal_slot(phase_candidates[0], arm_cycle[i]),
                       LATE_LIMIT));
      else if (arm_slot[i] != nominal_slot(phase_candidates[$], arm_cycle[i])) begin
        int offset;
        offset = int'((arm_cycle[i] - phase_candidates[$]) % tick_cycles);
        if (one_timer) begin
          if (offset >= late_one_timer)
            late_one_timer = offset + 1;
          continue;
        end
        if (offset >= late_seen)
          late_seen = offset + 1;
        if (phase_candidates.size() == 1 && offset % 2 == LATE_LIMIT % 2 && offset >= late_seen_on_limit)
          late_seen_on_limit = offset + 1;
        if (phase_candidates.size() == 1 && offset % 2 != LATE_LIMIT % 2 && offset >= late_seen_off_limit)
          late_seen_off_limit = offset + 1;
      end
    end
    foreach (found[k])
      fail($sformatf("fine slot %0d holds port %0d, which made no arm for it",
                     (found[k] + port_length[found_port[k]]) & 255, found_port[k]));
  endtask

  // Issue slots as port_status shows them. Every operation of these passes changes the
  // state of its port, so a slot without a change is empty or a further PORT_CTRL action.
  typedef enum {SLOT_RECORD, SLOT_TIMEOUT, SLOT_REQUEST, SLOT_FURTHER, SLOT_EMPTY} slot_kind_t;

  localparam bit [5:0] WRITE_START           = 6'h01;
  localparam bit [5:0] WRITE_START_FOUR_MORE = 6'h1F;
  localparam bit [5:0] WRITE_DISABLE_START   = 6'h25;

  // A looper arms two fine slots, so it fires at most two ticks and LATE_LIMIT
  // cycles after the evaluation and is decided 8 cycles later. A request is in
  // the issue stage a few cycles after its handshakes.
  localparam int REQUEST_READY = 16;
  localparam int ISSUE_TO_STATUS = 8;

  longint   write_accepted_at[$];
  bit [5:0] write_bits[$];
  int       looper_first = CHAIN_PORTS;
  int       looper_last = -1;
  int       deferred_after_timeout = 0;
  int       deferred_after_request = 0;
  int       deferred_after_further = 0;

  // An empty slot is issued while its move waits, so each one is counted against the
  // tick that starts two cycles before the quiet move.
  int fallback_empties = 0;
  int empty_offset_seen = 0;

  function automatic void check_empty_moves(string name, longint empty_at[$]);
    longint previous_move;
    previous_move = NEVER;
    foreach (empty_at[i]) begin
      longint issued;
      longint move;
      issued = empty_at[i] - ISSUE_TO_STATUS;
      move = floor_div(issued - phase_candidates[0] + 2, tick_cycles);
      if (move == previous_move)
        fail($sformatf("%s: a second empty slot at cycle %0d in one tick", name, empty_at[i]));
      if (issued - phase_candidates[0] - move * tick_cycles > empty_offset_seen)
        empty_offset_seen = int'(issued - phase_candidates[0] - move * tick_cycles);
      previous_move = move;
    end
    fallback_empties += empty_at.size();
  endfunction

  function automatic void analyze_slots(longint from, longint to, string name);
    int         at_cycle[longint];
    longint     first;
    longint     last;
    longint     looper_seen[32];
    bit         further_visible[$];
    int         looper_ready;
    int         waiting_run;
    int         empties;
    int         records;
    int         shared;
    int         moves;
    int         next_write;
    slot_kind_t before_empty;
    bit         behind_shared;
    longint     empty_at[$];

    first = -1;
    foreach (events[i])
      if (events[i].cycle >= from && events[i].cycle <= to) begin
        at_cycle[events[i].cycle] = i;
        if (chain_arm(events[i].port, events[i].state)) begin
          if (first < 0)
            first = events[i].cycle;
          last = events[i].cycle;
        end
      end
    if (first < 0) begin
      fail($sformatf("%s: no record seen", name));
      return;
    end
    for (int p = 0; p < 32; p++)
      looper_seen[p] = first - 1000;
    foreach (events[i])
      if (events[i].cycle < first)
        looper_seen[events[i].port] = events[i].cycle;
    looper_ready = 3 + 2 * tick_cycles + LATE_LIMIT + DECIDE + ISSUE_TO_STATUS;

    waiting_run = 0;
    empties = 0;
    records = 0;
    shared = 0;
    next_write = 0;
    behind_shared = 1'b0;
    before_empty = SLOT_RECORD;
    for (longint slot = first; slot <= last; slot += 2) begin
      slot_kind_t kind;
      bit         waiting;
      int         port;
      bit [4:0]   state;
      bit [4:0]   previous;
      port = -1;
      if (at_cycle.exists(slot)) begin
        port = events[at_cycle[slot]].port;
        state = events[at_cycle[slot]].state;
        previous = events[at_cycle[slot]].previous;
      end else
        foreach (events[i])
          if (events[i].cycle > slot - 2 && events[i].cycle < slot + 2 && events[i].cycle != slot)
            fail($sformatf("%s: state change at cycle %0d off the issue slots", name, events[i].cycle));

      // PORT_CTRL actions of the probe port, in the order written
      if (further_visible.size() > 0) begin
        bit visible;
        visible = further_visible.pop_front();
        kind = SLOT_FURTHER;
        if (visible && !(port == PROBE_PORT && state == DETECT))
          fail($sformatf("%s: START of a PORT_CTRL write not in the slot after its DISABLE (cycle %0d)",
                         name, slot));
        if (!visible && port >= 0)
          fail($sformatf("%s: port %0d changed state at cycle %0d, in the slot of a further PORT_CTRL action",
                         name, port, slot));
      end else if (port < 0)
        kind = SLOT_EMPTY;
      else if (port < CHAIN_PORTS)
        kind = SLOT_RECORD;
      else if (port == PROBE_PORT && next_write < write_bits.size()
               && write_accepted_at[next_write] < slot
               && (write_bits[next_write] == WRITE_DISABLE_START ? state == DISABLED
                   : state == DETECT && previous == DISABLED)) begin
        kind = SLOT_REQUEST;
        if (write_bits[next_write] == WRITE_START_FOUR_MORE)
          further_visible = '{1'b0, 1'b0, 1'b0, 1'b0};
        else if (write_bits[next_write] == WRITE_DISABLE_START)
          further_visible = '{1'b1, 1'b0};
        next_write++;
      end else
        kind = SLOT_TIMEOUT;

      // one slot in 16 for a waiting timeout or register request
      waiting = 1'b0;
      for (int p = looper_first; p <= looper_last; p++)
        if (slot - ISSUE_TO_STATUS >= looper_seen[p] + looper_ready)
          waiting = 1'b1;
      if (next_write < write_bits.size() && slot - ISSUE_TO_STATUS >= write_accepted_at[next_write] + REQUEST_READY)
        waiting = 1'b1;
      if (kind == SLOT_TIMEOUT || kind == SLOT_REQUEST)
        waiting_run = 0;
      else if (kind == SLOT_RECORD || kind == SLOT_EMPTY) begin
        waiting_run = waiting ? waiting_run + 1 : 0;
        if (waiting_run == 16)
          fail($sformatf("%s: 16 record or empty slots up to cycle %0d while a timeout or request waited",
                         name, slot));
      end
      if (kind == SLOT_TIMEOUT && port >= looper_first && port <= looper_last)
        looper_seen[port] = slot;

      // an empty slot right behind the shared slot, or behind the further actions of its write
      if (kind == SLOT_EMPTY && behind_shared) begin
        if (before_empty == SLOT_TIMEOUT)
          deferred_after_timeout++;
        else if (before_empty == SLOT_FURTHER)
          deferred_after_further++;
        else
          deferred_after_request++;
      end
      behind_shared = kind == SLOT_TIMEOUT || kind == SLOT_REQUEST || kind == SLOT_FURTHER && behind_shared;
      before_empty = kind;

      if (kind == SLOT_EMPTY)
        empty_at.push_back(slot);
      empties += kind == SLOT_EMPTY;
      records += kind == SLOT_RECORD;
      shared += kind == SLOT_TIMEOUT || kind == SLOT_REQUEST;
    end
    if (further_visible.size() > 0 || next_write < write_bits.size())
      fail($sformatf("%s: a PORT_CTRL write was not served within the records", name));

    moves = int'((last - first) / tick_cycles) + 2;
    if (one_timer && empties > 0)
      fail($sformatf("%s: %0d empty slots while arms of one timer reached the fine wheel in every slot", name, empties));
    else if (empties > moves)
      fail($sformatf("%s: %0d empty slots in %0d core cycles, more than one for each of %0d moves",
                     name, empties, last - first + 2, moves));
    if (!one_timer)
      check_empty_moves(name, empty_at);
    $display("%s: %0d records, %0d timeouts and requests, %0d empty slots in %0d core cycles (%0d records per 1,000)",
             name, records, shared, empties, last - first + 2, 1000 * records / (last - first + 2));
  endfunction

  // Records that arm in every slot, from offset cycles after a move of the wheel, with a
  // PORT_CTRL write to the probe port once lead more cycles have passed. The offset and
  // lead set where the write and the first waiting timeout fall in the tick.
  task automatic chain_pass(input string name, input int offset, input int lead, input bit [5:0] bits);
    longint start;
    chain_prepare();
    write_accepted_at.delete();
    write_bits.delete();
    while ((core_cycle - 3 - phase_candidates[0]) % tick_cycles != offset)
      wait_cycles(1);
    start = core_cycle;
    for (int p = 0; p < CHAIN_PORTS; p++)
      send(ts1_record(p, p, 2, content), 0);
    for (int p = 0; p < CHAIN_PORTS; p++)
      send(ts1_record(p, p, 8, content), 0);
    if (bits != 0) begin
      wait_cycles(lead);
      axi_write(ADDR_PORT_CTRL + 16'(4 * PROBE_PORT), 32'(bits));
      write_accepted_at.push_back(write_accepted);
      write_bits.push_back(bits);
    end
    wait_cycles(300);
    collect_arms(start, 2 * CHAIN_PORTS);
    analyze_slots(start, core_cycle, name);
    check_arm_slots();
    events.delete();
  endtask

  // Each second arm of a chain port fires when the wheel reaches its slot, and the
  // timeout takes the port to DETECT. Ports that fire in one slot are served in turn.
  task automatic check_fires(input string name);
    longint due[CHAIN_PORTS];
    int     slot_of[CHAIN_PORTS];
    longint latest;
    longint seen[CHAIN_PORTS];
    latest = 0;
    foreach (arm_cycle[i]) begin
      slot_of[arm_port[i]] = (arm_slot[i] + arm_length[i]) & 255;
      due[arm_port[i]] = move_cycle(phase_candidates[0], arm_cycle[i], slot_of[arm_port[i]]);
      if (due[arm_port[i]] > latest)
        latest = due[arm_port[i]];
    end
    for (int p = 0; p < CHAIN_PORTS; p++)
      seen[p] = -1;
    events.delete();
    while (core_cycle < latest + 3 + PIPELINE + 2 * CHAIN_PORTS)
      wait_cycles(100);
    foreach (events[i])
      if (events[i].port < CHAIN_PORTS && events[i].state == DETECT && seen[events[i].port] < 0)
        seen[events[i].port] = events[i].cycle - 3;
    latest = 0;
    for (int p = 0; p < CHAIN_PORTS; p++) begin
      int together;
      together = 0;
      for (int q = 0; q < CHAIN_PORTS; q++)
        together += slot_of[q] == slot_of[p];
      if (seen[p] < 0)
        fail($sformatf("port %0d: the timer armed for fine slot %0d never took it to DETECT", p, slot_of[p]));
      else if (seen[p] < due[p] || seen[p] > due[p] + 1 + PIPELINE + 2 * together)
        fail($sformatf("port %0d: the timer armed for fine slot %0d applied at cycle %0d, the wheel reaches the slot at %0d",
                       p, slot_of[p], seen[p], due[p]));
      else if (seen[p] - due[p] > latest)
        latest = seen[p] - due[p];
    end
    $display("%s: every timer armed last fired at its slot, applied at most %0d core cycles after the move", name, latest);
  endtask

  // Ports 0 to 30 alternate between DETECT and POLL_ACTIVE on timers of two fine
  // slots. No record is sent, so every slot takes a timeout whose arm shares its slot
  // with the other arms of that move, and no slot may be left empty.
  localparam int STORM_WINDOW = 3000;

  task automatic storm();
    longint    last_seen[STORM_PORTS];
    longint    previous_event;
    longint    first;
    int        slots;
    int        empties;
    int        gap_limit;
    bit [31:0] count;
    longint    cleared;
    longint    read_start;
    int        counted;
    axi_write(ADDR_T_DETECT, 32'd2);
    axi_write(ADDR_T_POLL, 32'd2);
    axi_write(ADDR_PORT_CTRL + 16'(4 * (STORM_PORTS - 1)), 32'(CTRL_START));
    wait_cycles(300);

    events.delete();
    axi_write(ADDR_TIMEOUT_COUNT, 32'd0);
    cleared = core_cycle;
    wait_cycles(STORM_WINDOW);
    read_start = core_cycle;
    axi_read(ADDR_TIMEOUT_COUNT, count);
    $display("storm: TIMEOUT_COUNT %0d over %0d core cycles (%0d per 1,000)", count, core_cycle - cleared,
             1000 * longint'(count) / (core_cycle - cleared));

    // slots between the first and last change of the window
    gap_limit = 3 + 2 * FINE_TICK + LATE_LIMIT + DECIDE + ISSUE_WAIT + ISSUE_TO_STATUS;
    for (int p = 0; p < STORM_PORTS; p++)
      last_seen[p] = cleared;
    first = -1;
    empties = 0;
    slots = 0;
    counted = 0;
    foreach (events[i]) begin
      if (events[i].port >= STORM_PORTS)
        continue;
      if (events[i].cycle > cleared && events[i].cycle <= read_start)
        counted++;
      if (first < 0)
        first = events[i].cycle;
      else begin
        if ((events[i].cycle - previous_event) % 2 != 0)
          fail($sformatf("storm: state change at cycle %0d off the issue slots", events[i].cycle));
        empties += int'((events[i].cycle - previous_event) / 2) - 1;
      end
      slots++;
      previous_event = events[i].cycle;
      if (events[i].cycle - last_seen[events[i].port] > gap_limit)
        fail($sformatf("storm: port %0d went %0d core cycles without a timeout", events[i].port,
                       events[i].cycle - last_seen[events[i].port]));
      last_seen[events[i].port] = events[i].cycle;
    end
    for (int p = 0; p < STORM_PORTS; p++)
      if (core_cycle - last_seen[p] > gap_limit)
        fail($sformatf("storm: port %0d has had no timeout for %0d core cycles", p, core_cycle - last_seen[p]));
    slots += empties;
    $display("storm: %0d timeouts and %0d empty slots in %0d core cycles (%0d timeouts per 1,000)",
             slots - empties, empties, previous_event - first + 2,
             1000 * longint'(slots - empties) / (previous_event - first + 2));
    if (empties > 0)
      fail($sformatf("storm: %0d empty slots while arms of one timer reached the fine wheel in every slot", empties));
    if (count < counted)
      fail($sformatf("storm: TIMEOUT_COUNT %0d, but %0d timeouts changed a port state between its clear and read",
                     count, counted));
    events.delete();
  endtask

  // Every port holds a fine timer for one slot, so all 32 timeouts become eligible
  // together. Records and PORT_CTRL writes of six actions keep 37 slots between two
  // timeouts, and the last port served waits for the 31 others. The records are EIEOS
  // of the probe lane, which make no transition in DETECT or POLL_ACTIVE, and the
  // aggregator takes every command, so no cycle lacks transmit room.
  localparam int WAIT_LEAD_SLOTS = 160;
  localparam int WAIT_RECORDS = 1500;
  localparam int WAIT_LOAD_MIN = 2200;
  localparam bit [31:0] CTRL_EVERY_ACTION = 32'h3F;

  task automatic timeout_wait();
    int        slot;
    longint    move;
    longint    fired_by;
    longint    issued[32];
    int        order[$];
    int        stream_port;
    bit        stream_done;
    longint    longest;
    int        longest_port;
    int        writes;

    axi_write(ADDR_T_DETECT, 32'h1FF);
    axi_write(ADDR_T_POLL, 32'h1FF);
    slot = (nominal_slot(phase_candidates[0], core_cycle) + WAIT_LEAD_SLOTS) & 255;
    for (int p = 0; p < 32; p++)
      axi_write(ADDR_PORT_WINDOW + 16'(32 * p), 32'(DETECT) | 32'h800 | 32'(slot) << 13, 4'b0111);
    axi_write(ADDR_FINE_WINDOW + 16'(4 * slot), 32'hFFFF_FFFF);
    move = move_cycle(phase_candidates[0], core_cycle, slot);
    if (move - core_cycle < 400)
      fail($sformatf("wait: the setup ended %0d core cycles before the move onto slot %0d", move - core_cycle, slot));
    while (core_cycle < move - 300)
      wait_cycles(1);
    for (int k = 0; k < WAIT_RECORDS; k++)
      send(make_eieos(PROBE_LANE, 8'(k % 255 + 1)), 0);
    events.delete();

    // the writes go to the first port served, whose timeout they can no longer drop
    for (int p = 0; p < 32; p++)
      issued[p] = -1;
    stream_port = -1;
    stream_done = 1'b0;
    writes = 0;
    fork
      while (!stream_done) begin
        wait_cycles(1);
        foreach (events[i])
          if (events[i].state == POLL_ACTIVE && events[i].previous == DETECT && issued[events[i].port] < 0) begin
            issued[events[i].port] = events[i].cycle - ISSUE_TO_STATUS;
            order.push_back(events[i].port);
          end
        events.delete();
        stream_done = order.size() == 32 || core_cycle > move + ISSUE_WAIT + 1000;
      end
      begin
        while (order.size() == 0 && !stream_done)
          wait_cycles(1);
        stream_port = order.size() > 0 ? order[0] : 0;
        while (!stream_done) begin
          axi_write(ADDR_PORT_CTRL + 16'(4 * stream_port), CTRL_EVERY_ACTION);
          writes++;
        end
      end
    join

    // issued at most ISSUE_TO_STATUS before the change, and decided at most DECIDE
    // after a fire no later than the first issue and LATE_LIMIT past the quiet move
    fired_by = move + LATE_LIMIT;
    foreach (order[k])
      if (issued[order[k]] < fired_by)
        fired_by = issued[order[k]];
    longest = 0;
    longest_port = -1;
    for (int p = 0; p < 32; p++) begin
      if (issued[p] < 0)
        fail($sformatf("wait: port %0d got no timeout from fine slot %0d within %0d core cycles of the move",
                       p, slot, ISSUE_WAIT + 1000));
      else if (issued[p] - fired_by - DECIDE > ISSUE_WAIT)
        fail($sformatf("wait: the timeout of port %0d was issued at least %0d core cycles after its decision, more than %0d",
                       p, issued[p] - fired_by - DECIDE, ISSUE_WAIT));
      if (issued[p] - fired_by - DECIDE > longest) begin
        longest = issued[p] - fired_by - DECIDE;
        longest_port = p;
      end
    end

    // round robin from the port after the last one served
    for (int k = 1; k < order.size(); k++)
      if (order[k] != (order[k - 1] + 1) % 32)
        fail($sformatf("wait: port %0d served after port %0d, not in round robin order", order[k], order[k - 1]));
    $display("wait: %0d timeouts, the last of port %0d issued at least %0d core cycles after its decision, %0d PORT_CTRL writes between",
             order.size(), longest_port, longest, writes);
    if (longest < WAIT_LOAD_MIN)
      fail($sformatf("wait: the longest timeout wait was %0d core cycles, below the %0d that the load should reach",
                     longest, WAIT_LOAD_MIN));
    while (rx_queue.size() > 0)
      wait_cycles(100);
    wait_cycles(200);
  endtask

  task automatic control_passes(input string prefix);
    for (int k = 0; k < 8; k++) begin
      axi_write(ADDR_PORT_WINDOW + 16'(32 * PROBE_PORT), 32'(DISABLED), 4'b0011);
      chain_pass($sformatf("%sSTART, lead %0d", prefix, 10 + 2 * k), 0, 10 + 2 * k, WRITE_START);
      axi_write(ADDR_PORT_WINDOW + 16'(32 * PROBE_PORT), 32'(DISABLED), 4'b0011);
      chain_pass($sformatf("%sSTART and four more, lead %0d", prefix, 10 + 2 * k), 0, 10 + 2 * k, WRITE_START_FOUR_MORE);
      axi_write(ADDR_PORT_WINDOW + 16'(32 * PROBE_PORT), 32'(L0), 4'b0011);
      chain_pass($sformatf("%sDISABLE, START and SPEED, lead %0d", prefix, 10 + 2 * k), 0, 10 + 2 * k, WRITE_DISABLE_START);
    end
    axi_write(ADDR_PORT_WINDOW + 16'(32 * PROBE_PORT), 32'(DISABLED), 4'b0011);
  endtask

  initial begin
    longint quiet;
    longint loaded;
    longint low;
    longint high;

    // power-on reset and the SRAM sweep
    release_resets();
    repeat (400) @(posedge clk_core);

    axi_write(ADDR_FINE_TICK, 32'(FINE_TICK));
    axi_write(ADDR_T_DETECT, 32'd3);
    axi_write(ADDR_T_POLL, 32'd2);
    axi_write(ADDR_T_L1, 32'(L1_SLOTS));
    axi_write(ADDR_T_REC, 32'h1FF);
    axi_write(ADDR_T_CFG, 32'(CHAIN_SLOTS));
    axi_write(ADDR_PORT_CFG + 16'(4 * PROBE_PORT), port_config(PROBE_LANE, 0, PROBE_PORT));
    for (int p = 0; p < STORM_PORTS; p++)
      axi_write(ADDR_PORT_CFG + 16'(4 * p), port_config(p, 0, p));

    // quiet wheel
    l1_timer(quiet);
    $display("T_L1 of %0d slots, quiet wheel: %0d core cycles", L1_SLOTS, quiet);
    low = L1_SLOTS * FINE_TICK - FINE_TICK;
    high = L1_SLOTS * FINE_TICK + PIPELINE;
    if (quiet < low || quiet > high)
      fail($sformatf("T_L1 took %0d core cycles with no other timer, expected %0d to %0d", quiet, low, high));
    calibrate();
    for (int p = 0; p < CHAIN_PORTS; p++)
      axi_write(ADDR_PORT_WINDOW + 16'(32 * p), 32'(DISABLED), 4'b0011);

    // Ports 0 to 29 alternate between DETECT and POLL_ACTIVE by timeout,
    // and each timeout arms the fine wheel again, on most issue slots.
    for (int p = 0; p < LOADED_PORTS; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), 32'(CTRL_START));
    repeat (400) @(posedge clk_core);

    l1_timer(loaded);
    $display("T_L1 of %0d slots, %0d ports re-arming: %0d core cycles", L1_SLOTS, LOADED_PORTS, loaded);
    high = L1_SLOTS * FINE_TICK + ISSUE_WAIT + PIPELINE;
    if (loaded > high)
      fail($sformatf("T_L1 took %0d core cycles beside %0d re-arming ports, expected at most %0d",
                     loaded, LOADED_PORTS, high));
    if (commands == 0)
      fail("no transmit command from the re-arming ports");

    // Arms in every slot. No record waits, so the probe's timeout waits behind at most
    // 31 others.
    storm();
    l1_timer(loaded);
    $display("T_L1 of %0d slots, %0d ports re-arming in every slot: %0d core cycles", L1_SLOTS, STORM_PORTS, loaded);
    high = L1_SLOTS * FINE_TICK + LATE_LIMIT + DECIDE + 2 * (32 + 6) + PIPELINE;
    if (loaded < low || loaded > high)
      fail($sformatf("T_L1 took %0d core cycles beside %0d ports re-arming in every slot, expected %0d to %0d",
                     loaded, STORM_PORTS, low, high));
    for (int p = 0; p < STORM_PORTS; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), 32'(CTRL_DISABLE));

    // Records that arm in every slot, alone and beside PORT_CTRL writes that reach the
    // shared slot at each point of a tick. DETECT arms the coarse wheel here, so no
    // port goes on by itself.
    axi_write(ADDR_T_DETECT, 32'h1FF);
    one_timer = 1'b1;
    chain_pass("records", 0, 0, 0);
    check_fires("records");
    control_passes("");

    // The same with T_REC arms of the odd ports between the T_CFG arms of the even ones.
    axi_write(ADDR_T_REC, 32'(REC_SLOTS));
    one_timer = 1'b0;
    two_timers = 1'b1;
    chain_pass("two timers", 0, 0, 0);
    check_fires("two timers");
    control_passes("two timers, ");
    two_timers = 1'b0;

    // Timeouts in the shared slot. A tick of 17 cycles moves the shared slot
    // through every point of the tick and puts the tick on both cycles of an issue slot.
    tick_cycles = 17;
    axi_write(ADDR_FINE_TICK, 32'(tick_cycles));
    calibrate();
    axi_write(ADDR_T_DETECT, 32'd2);
    looper_first = CHAIN_PORTS;
    looper_last = STORM_PORTS - 1;
    for (int p = looper_first; p <= looper_last; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), 32'(CTRL_START));
    for (int offset = 0; offset < tick_cycles; offset++)
      chain_pass($sformatf("timeouts, offset %0d", offset), offset, 0, 0);

    // the same with T_REC arms between the T_CFG arms
    two_timers = 1'b1;
    for (int offset = 0; offset < tick_cycles; offset++)
      chain_pass($sformatf("two timers and timeouts, offset %0d", offset), offset, 0, 0);
    two_timers = 1'b0;
    for (int p = looper_first; p <= looper_last; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), 32'(CTRL_DISABLE));
    timeout_wait();

    // coverage of the passes with arms of two slots
    $display("%0d arms checked, moves seen up to %0d cycles late with arms of one timer, %0d with arms of two slots",
             arms_checked, late_one_timer, late_seen);
    $display("arms of two slots: %0d empty slots, issued up to %0d cycles after the quiet move, behind a shared timeout %0d, request %0d, further actions %0d",
             fallback_empties, empty_offset_seen, deferred_after_timeout, deferred_after_request, deferred_after_further);
    if (fallback_empties == 0)
      fail("no slot was left empty for a move with arms of two slots");
    if (deferred_after_timeout == 0 || deferred_after_request == 0 || deferred_after_further == 0)
      fail("no empty slot was seen right behind a shared timeout, a lone request and further PORT_CTRL actions each");
    $display("at a tick of %0d, moves seen up to %0d cycles late in ticks with an arm at the limit, %0d in the others",
             tick_cycles, late_seen_on_limit, late_seen_off_limit);
    // a tick places a move to one cycle only where its arms share the parity of LATE_LIMIT
    if (LATE_LIMIT % 2 == HELD_LATE % 2 ? late_seen_on_limit < HELD_LATE - 1 || late_seen_off_limit < HELD_LATE
                                        : late_seen_on_limit < HELD_LATE || late_seen_off_limit < HELD_LATE - 1)
      fail("no move held for an empty slot behind a shared timeout was seen in both kinds of tick");

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
