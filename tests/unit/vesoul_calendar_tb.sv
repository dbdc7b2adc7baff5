`timescale 1ns/1ps

module vesoul_calendar_tb;
  import vesoul_pkg::*;

  localparam int LATE_LIMIT = 14;
  localparam int RESPONSE_LIMIT = 16;
  localparam int WINDOW_GAP = 7;
  localparam int ERROR_PRINTS = 20;

  // one empty phase per move at a fine tick of 16, and one phase in 16 for a window access
  localparam int WINDOW_RECORDS_MIN = 437;
  localparam int SHARED_WINDOW_RECORDS_MIN = 405;

  localparam int MODE_QUIET = 0;
  localparam int MODE_MIXED = 1;
  localparam int MODE_DISTINCT = 2;
  localparam int MODE_ALTERNATE = 3;
  localparam int MODE_SAME = 4;
  localparam int MODE_NEAR = 5;
  localparam int MODES = 6;

  localparam int STAGE_TRAFFIC = 0;
  localparam int STAGE_DRAIN = 1;
  localparam int STAGE_READBACK = 2;
  localparam int STAGE_DONE = 3;

  localparam int PASS_ONE_TIMER = 0;
  localparam int PASS_LONE_ARM = 1;
  localparam int PASS_ADVERSARY = 2;
  localparam int PASS_PATTERN = 3;
  localparam int PASS_SHARED = 4;
  localparam int PASS_MIXED = 5;
  localparam longint SEGMENT_GAP = 64;

  int unsigned seed = 1;
  int          fine_tick_value = 16;
  longint      traffic_cycles = 150000;
  longint      reset_at = 0;
  string       directed = "";

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [15:0]           fine_tick;
  calendar_request_t     request;
  logic                  sweep_active;
  logic [7:0]            sweep_address;
  logic                  core_ready;
  logic [1:0][7:0]       current_slot;
  logic [1:0]            current_generation;
  logic [1:0]            fire_valid;
  logic [1:0][7:0]       fire_slot;
  logic [1:0]            fire_generation;
  logic [1:0][31:0]      fire_mask;
  logic                  sweep_hold;
  logic                  response_valid;
  logic [31:0]           response_data;
  logic [1:0]            ram_enable;
  logic [1:0]            ram_write;
  logic [1:0][7:0]       ram_address;
  logic [1:0][31:0]      ram_write_data;
  logic [1:0][31:0]      ram_read_data;

  always #5 clk = !clk;

  vesoul_sweep u_sweep (
    .clk        (clk),
    .rst_n      (rst_n),
    .active     (sweep_active),
    .address    (sweep_address),
    .core_ready (core_ready)
  );

  vesoul_calendar dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .core_ready         (core_ready),
    .fine_tick          (fine_tick),
    .request            (request),
    .current_slot       (current_slot),
    .current_generation (current_generation),
    .fire_valid         (fire_valid),
    .fire_slot          (fire_slot),
    .fire_generation    (fire_generation),
    .fire_mask          (fire_mask),
    .sweep_hold         (sweep_hold),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_write_data     (ram_write_data),
    .ram_read_data      (ram_read_data)
  );

  vesoul_ram_calendar u_ram_fine (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  vesoul_ram_calendar u_ram_coarse (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  // random numbers
  logic [63:0] random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  // ports seen in one cycle
  typedef struct {
    bit              reset;
    bit              ready;
    bit              phase;
    bit              arrival;
    bit              wheel;
    bit [7:0]        slot;
    bit [1:0]        kind;
    bit [4:0]        port;
    bit [31:0]       write_data;
    bit [3:0]        strobe;
    bit              arm_generation;
    bit [1:0][7:0]   position;
    bit [1:0]        generation;
    bit [1:0]        fire_valid;
    bit [1:0][7:0]   fire_slot;
    bit [1:0]        fire_generation;
    bit [1:0][31:0]  fire_mask;
    bit              sweep_hold;
    bit              response_valid;
    bit [31:0]       response_data;
  } sample_t;

  sample_t history [4];

  function automatic int ring(longint cycle);
    return int'(cycle & 64'd3);
  endfunction

  // ideal wheels
  logic [31:0] ideal_word [2][256];
  int          pending_count [2][256][32];
  bit          pending_generation [2][256][32];
  longint      pending_total [2];
  bit          expect_valid [2];
  bit [7:0]    expect_slot [2];
  bit          expect_generation [2];
  bit [31:0]   expect_mask [2];

  typedef struct {
    longint    arrival;
    bit        read;
    bit        wheel;
    bit [7:0]  slot;
    bit [31:0] data;
  } access_t;

  access_t accesses [$];

  // wheel timing
  longint ready_cycle;
  longint fine_moves;
  longint coarse_moves;
  longint coarse_tick;
  longint late_reported;
  int     holds_this_move [2];
  int     max_late [2];

  // stimulus state
  int     stage = STAGE_TRAFFIC;
  longint drain_end;
  int     readback_index;
  bit     phase;
  int     mode;
  longint mode_end;
  int     mode_distance [2];
  int     mode_port;
  int     mode_wheel;
  bit     coarse_storm;
  bit     storm_decided;
  bit     mode_toggle;
  bit [7:0] last_slot;
  bit     window_busy;
  longint window_free_at;
  longint empty_phases [$];
  bit     window_waiting;
  int     share_count;
  bit     deferred;

  // results
  int     errors;
  longint arms;
  longint arms_fired_reached;
  longint arms_fired_same_cycle;
  longint arms_swept;
  longint arms_removed;
  longint merged_slots;
  longint reads;
  longint writes;
  longint holds;
  longint holds_honoured;
  longint moves_with_hold [2];
  longint moves_with_late_hold [2];
  int     max_response;

  // directed streams on the fine wheel
  // a quiet gap follows each segment, so the buffered arm is written and the next segment starts with an empty buffer
  typedef struct {
    int     pass;
    int     timers;
    int     duration [3];
    int     every;
    int     offset;
    longint cycles;
    string  shape;
  } segment_t;

  segment_t segments [$];
  segment_t segment;
  int       segment_index = -1;
  bit       segment_running;
  bit       directed_done;
  longint   segment_start;
  longint   segment_end;
  longint   segment_moves_start;
  longint   segment_moves;
  longint   segment_arrivals;
  longint   segment_lone;
  longint   segment_windows;
  longint   segment_phases;
  longint   segment_records;
  longint   record_cycles [$];
  bit       window_due;
  longint   segment_holds;
  longint   segment_empty;
  longint   pattern_period;
  int       pattern_index;
  int       pattern [8] = '{0, 1, 0, 1, 0, 0, 0, 0};
  real      worst_empty;
  real      worst_per_move;
  real      worst_records;
  string    worst_stream;

  string wheel_name [2] = '{"fine", "coarse"};
  string fire_source [2] = '{" from an arm of a reached slot", " from the sweep"};

  function automatic void error(longint cycle, string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("error cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void reset_model();
    for (int wheel = 0; wheel < 2; wheel++) begin
      for (int slot = 0; slot < 256; slot++) begin
        ideal_word[wheel][slot] = 32'd0;
        for (int port = 0; port < 32; port++) begin
          pending_count[wheel][slot][port] = 0;
        end
      end
      pending_total[wheel] = 0;
      expect_valid[wheel] = 1'b0;
      holds_this_move[wheel] = 0;
    end
    accesses.delete();
    empty_phases.delete();
    ready_cycle = -1;
    fine_moves = 0;
    coarse_moves = 0;
    coarse_tick = -1;
    late_reported = -1;
    window_busy = 1'b0;
    window_free_at = 0;
    window_waiting = 1'b0;
    share_count = 0;
    deferred = 1'b0;
  endfunction

  function automatic longint fine_tick_at(longint move);
    return ready_cycle + move * longint'(fine_tick_value) - 1;
  endfunction

  // stimulus
  function automatic bit window_allowed(longint cycle);
    return !window_busy && cycle >= window_free_at;
  endfunction

  function automatic void drive_arm(longint cycle, int wheel, int distance, int port);
    sample_t evaluation;
    int      sum;
    evaluation = history[ring(cycle - 2)];
    sum = int'(evaluation.position[wheel]) + distance;
    request.valid = 1'b1;
    request.wheel = wheel[0];
    request.kind = CALENDAR_ARM;
    request.slot = sum[7:0];
    request.port = port[4:0];
    history[ring(cycle)].arm_generation = evaluation.generation[wheel] ^ (sum > 255);
    last_slot = sum[7:0];
  endfunction

  function automatic void drive_window(int wheel, int slot, bit write);
    request.valid = 1'b1;
    request.wheel = wheel[0];
    request.slot = slot[7:0];
    request.kind = write ? CALENDAR_WRITE : CALENDAR_READ;
    request.port = 5'(random_below(32));
    request.write_data = random_below(4) == 0 ? 32'hFFFF_FFFF : (random_below(2) == 0 ? random_below(32'hFFFF_FFFF) & random_below(32'hFFFF_FFFF) : 32'd0);
    request.strobe = 4'(random_below(16));
    window_busy = 1'b1;
  endfunction

  function automatic void random_window(longint cycle);
    sample_t evaluation;
    int      wheel;
    int      slot;
    evaluation = history[ring(cycle - 1)];
    wheel = chance(70) ? 0 : 1;
    slot = chance(60) ? int'(evaluation.position[wheel]) + random_range(0, 3) : random_range(0, 255);
    drive_window(wheel, slot % 256, chance(50));
  endfunction

  function automatic void choose_mode(longint cycle);
    mode = random_below(MODES);
    mode_end = cycle + random_range(40, 600);
    mode_distance[0] = chance(30) ? random_range(1, 3) : random_range(1, 255);
    mode_distance[1] = chance(30) ? random_range(1, 3) : random_range(1, 255);
    mode_port = random_below(32);
    mode_toggle = 1'b0;
    mode_wheel = chance(50) ? 0 : (chance(20) ? 1 : 2);
  endfunction

  // a coarse move meets a run of coarse arms in about half of the fine revolutions
  function automatic int pick_wheel(longint cycle);
    bit [7:0] fine_position;
    fine_position = history[ring(cycle - 2)].position[0];
    if (fine_position == 8'd250 && !storm_decided) begin
      storm_decided = 1'b1;
      coarse_storm = chance(50);
    end else if (fine_position == 8'd2) begin
      storm_decided = 1'b0;
    end
    if (coarse_storm && (fine_position >= 8'd250 || fine_position <= 8'd1)) begin
      return 1;
    end
    return mode_wheel < 2 ? mode_wheel : (chance(20) ? 1 : 0);
  endfunction

  function automatic int pick_port();
    return chance(50) ? mode_port : int'(random_below(32));
  endfunction

  // one arm of the current mode, or none for a phase without one
  function automatic bit plan_arm(longint cycle, output int wheel, output int distance);
    wheel = pick_wheel(cycle);
    distance = 0;
    case (mode)
      MODE_QUIET: begin
        return 1'b0;
      end
      MODE_MIXED: begin
        if (!chance(55)) begin
          return 1'b0;
        end
        distance = chance(35) ? random_range(1, 2) : random_range(1, 255);
      end
      MODE_DISTINCT: begin
        distance = random_range(2, 255);
        if (8'(int'(history[ring(cycle - 2)].position[wheel]) + distance) == last_slot) begin
          distance = distance == 255 ? 2 : distance + 1;
        end
        if (chance(10)) begin
          distance = 1;
        end
      end
      MODE_ALTERNATE: begin
        mode_toggle = !mode_toggle;
        distance = mode_distance[mode_toggle];
      end
      MODE_SAME: begin
        distance = mode_distance[0];
      end
      MODE_NEAR: begin
        distance = chance(60) ? 1 : 2;
      end
      default: begin
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  // a waiting window access takes a phase without an arm, else the shared phase, one in 16
  function automatic void traffic(longint cycle);
    int wheel;
    int distance;
    bit arm;
    if (!window_waiting && window_allowed(cycle) && chance(mode == MODE_MIXED ? 8 : 4)) begin
      window_waiting = 1'b1;
      share_count = 0;
    end
    arm = plan_arm(cycle, wheel, distance);
    if (window_waiting && (!arm || share_count == 15)) begin
      random_window(cycle);
      window_waiting = 1'b0;
      share_count = 0;
    end else if (arm) begin
      drive_arm(cycle, wheel, distance, pick_port());
      share_count++;
    end
  endfunction

  // directed streams
  function automatic void add_segment(int pass, int timers, int first, int second, int third, int every, int offset, longint cycles);
    segment_t planned;
    planned.pass = pass;
    planned.timers = timers;
    planned.duration[0] = first;
    planned.duration[1] = second;
    planned.duration[2] = third;
    planned.every = every;
    planned.offset = offset;
    planned.cycles = cycles;
    segments.push_back(planned);
  endfunction

  function automatic void plan_segments();
    int one_timer [8] = '{1, 2, 3, 4, 8, 17, 100, 255};
    int lone_pairs [4][2] = '{'{17, 5}, '{4, 40}, '{100, 2}, '{3, 255}};
    int lone_places [6][2] = '{'{3, 0}, '{5, 2}, '{8, 0}, '{8, 3}, '{8, 6}, '{13, 7}};
    int adversary_sets [6][3] = '{'{3, 7, 0}, '{5, 6, 0}, '{2, 200, 0}, '{4, 9, 0}, '{3, 7, 40}, '{2, 3, 4}};
    string mixed_shapes [3] = '{"aabab", "aabb", "ab"};
    int shared_pairs [6][2] = '{'{200, 2}, '{200, 3}, '{17, 3}, '{100, 40}, '{200, 0}, '{3, 0}};
    case (directed)
      "one_timer": begin
        foreach (one_timer[index]) begin
          add_segment(PASS_ONE_TIMER, 1, one_timer[index], 0, 0, 0, 0, 16000);
        end
      end
      "lone_arm": begin
        foreach (lone_pairs[pair]) begin
          foreach (lone_places[place]) begin
            add_segment(PASS_LONE_ARM, 2, lone_pairs[pair][0], lone_pairs[pair][1], 0, lone_places[place][0], lone_places[place][1], 8000);
          end
        end
      end
      "shared": begin
        foreach (shared_pairs[pair]) begin
          for (int place = 0; place < 16; place++) begin
            add_segment(PASS_SHARED, 2, shared_pairs[pair][0], shared_pairs[pair][1], 0, 16, place, 4000);
          end
        end
      end
      "adversary": begin
        foreach (adversary_sets[set]) begin
          add_segment(PASS_ADVERSARY, adversary_sets[set][2] == 0 ? 2 : 3, adversary_sets[set][0], adversary_sets[set][1], adversary_sets[set][2], 0, 0, 16000);
        end
        for (int place = 0; place < 16; place += 5) begin
          add_segment(PASS_ADVERSARY, 2, 3, 7, 0, 16, place, 16000);
        end
        for (int offset = 0; offset < 8; offset++) begin
          add_segment(PASS_PATTERN, 2, 4, 9, 0, 0, offset, 8000);
        end
        foreach (mixed_shapes[shape]) begin
          add_segment(PASS_MIXED, 2, 3, 9, 0, 0, 0, 16000);
          segments[$].shape = mixed_shapes[shape];
          for (int place = 0; place < 16; place += 5) begin
            add_segment(PASS_MIXED, 2, 3, 9, 0, 16, place, 16000);
            segments[$].shape = mixed_shapes[shape];
          end
        end
      end
      default: begin
        $fatal(1, "unknown directed pass %s", directed);
      end
    endcase
    traffic_cycles = 1000;
    foreach (segments[index]) begin
      traffic_cycles += segments[index].cycles + SEGMENT_GAP;
    end
  endfunction

  function automatic string timer_list(segment_t shown);
    string text;
    text = $sformatf("%0d", shown.duration[0]);
    for (int timer = 1; timer < shown.timers; timer++) begin
      text = {text, timer == shown.timers - 1 ? " and " : ", ", $sformatf("%0d", shown.duration[timer])};
    end
    return text;
  endfunction

  function automatic void report_segment();
    real    per_thousand;
    real    empty_rate;
    real    record_rate;
    real    per_move;
    string  stream;
    int     fewest;
    int     last;
    per_thousand = 1000.0 / real'(segment_end - segment_start);
    empty_rate = real'(segment_holds) * per_thousand;
    record_rate = real'(segment_arrivals - segment_windows) * per_thousand;
    per_move = segment_moves == 0 ? 0.0 : real'(segment_holds) / real'(segment_moves);

    // fewest records in a window of 1,000 cycles that starts at a record
    fewest = 1000;
    last = 0;
    foreach (record_cycles[first]) begin
      if (record_cycles[first] + 1000 > segment_end) begin
        break;
      end
      while (last < record_cycles.size() && record_cycles[last] < record_cycles[first] + 1000) begin
        last++;
      end
      if (last - first < fewest) begin
        fewest = last - first;
      end
    end
    case (segment.pass)
      PASS_ONE_TIMER: stream = $sformatf("one timer of %0d slots", segment.duration[0]);
      PASS_LONE_ARM: stream = $sformatf("timer of %0d slots, %0d lone arms of %0d slots at arrival %0d of every %0d", segment.duration[0],
        segment_lone, segment.duration[1], segment.offset, segment.every);
      PASS_ADVERSARY: stream = segment.every == 0 ? $sformatf("adversary over timers of %s slots", timer_list(segment)) :
        $sformatf("adversary over timers of %s slots, %0d window accesses at phase %0d of every %0d", timer_list(segment), segment_windows, segment.offset, segment.every);
      PASS_MIXED: stream = segment.every == 0 ? $sformatf("%s over timers of %s slots", segment.shape, timer_list(segment)) :
        $sformatf("%s over timers of %s slots, %0d window accesses at phase %0d of every %0d", segment.shape, timer_list(segment), segment_windows, segment.offset, segment.every);
      PASS_SHARED: stream = $sformatf("timer of %0d slots, %0d %s at arrival %0d of every %0d", segment.duration[0], segment_lone,
        segment.duration[1] == 0 ? "window accesses" : $sformatf("arms of %0d slots", segment.duration[1]), segment.offset, segment.every);
      default: stream = $sformatf("a b a b a a a over timers of %s slots, locked %0d phases after the tick", timer_list(segment), segment.offset);
    endcase
    $display("calendar: %s: %0d cycles, %0d fine moves, %0d records, %0d empty phases asked (%0d left), %0.1f records and %0.1f empty phases per 1,000 cycles, %0.3f per move, fewest records in 1,000 cycles %0d",
      stream, segment_end - segment_start, segment_moves, segment_arrivals - segment_windows, segment_holds, segment_empty, record_rate, empty_rate, per_move, fewest);

    // expectations
    case (segment.pass)
      PASS_ONE_TIMER: begin
        if (segment_holds != 0) begin
          error(segment_end, $sformatf("%s asked for %0d empty phases, expected none", stream, segment_holds));
        end
      end
      PASS_SHARED: begin
        if (segment_holds != 0) begin
          error(segment_end, $sformatf("%s asked for %0d empty phases, expected none", stream, segment_holds));
        end
      end
      PASS_LONE_ARM: begin
        if (segment_holds > segment_lone) begin
          error(segment_end, $sformatf("%s asked for %0d empty phases, more than one per lone arm", stream, segment_holds));
        end
      end
      default: begin
        if (segment.pass != PASS_PATTERN && fewest < (segment.every == 0 ? WINDOW_RECORDS_MIN : SHARED_WINDOW_RECORDS_MIN)) begin
          error(segment_end, $sformatf("%s left %0d records in a window of 1,000 cycles, below the stated worst", stream, fewest));
        end
        if (empty_rate > worst_empty) begin
          worst_empty = empty_rate;
          worst_per_move = per_move;
          worst_records = record_rate;
          worst_stream = stream;
        end
      end
    endcase
  endfunction

  // segments start and end on arrival phases
  function automatic void segment_step(longint cycle);
    if (directed_done) begin
      return;
    end
    if (segment_running && cycle >= segment_start + segment.cycles) begin
      segment_running = 1'b0;
      segment_end = cycle;
      segment_moves = fine_moves - segment_moves_start;
    end
    if (!segment_running && cycle >= segment_end + SEGMENT_GAP) begin
      if (segment_index >= 0) begin
        report_segment();
      end
      segment_index++;
      if (segment_index == segments.size()) begin
        directed_done = 1'b1;
        return;
      end
      segment = segments[segment_index];
      segment_running = 1'b1;
      segment_start = cycle;
      segment_moves_start = fine_moves;
      segment_arrivals = 0;
      segment_lone = 0;
      segment_windows = 0;
      segment_phases = 0;
      segment_records = 0;
      record_cycles.delete();
      window_due = 1'b0;
      segment_holds = 0;
      segment_empty = 0;
      pattern_period = -1;
    end
  endfunction

  // the adversary reads the arbiter state and arms a slot that neither merges with the buffered arm
  // nor lets a waiting sweep start, and where it can it keeps out of the buffer a slot that the next
  // move would absorb
  function automatic int adversary_choice(longint cycle);
    bit [7:0] position;
    bit [7:0] current;
    bit [7:0] slot;
    bit       holding;
    bit       waiting;
    int       best [3];
    int       good [3];
    int       best_count;
    int       good_count;
    position = history[ring(cycle - 2)].position[0];
    current = dut.current_slot[0];
    holding = dut.g_wheel[0].buffer_valid && dut.g_wheel[0].buffer_kind == CALENDAR_ARM;
    waiting = dut.sweep_request[0];
    best_count = 0;
    good_count = 0;
    for (int timer = 0; timer < segment.timers; timer++) begin
      slot = position + 8'(segment.duration[timer]);
      if (slot != current && !(waiting && slot == current + 8'd1) && !(holding && slot == dut.g_wheel[0].buffer_slot)) begin
        good[good_count] = timer;
        good_count++;
        if (!(waiting && slot == current + 8'd2)) begin
          best[best_count] = timer;
          best_count++;
        end
      end
    end
    if (best_count > 0) begin
      return best[int'(segment_arrivals % best_count)];
    end
    if (good_count > 0) begin
      return good[int'(segment_arrivals % good_count)];
    end
    return int'(segment_arrivals % segment.timers);
  endfunction

  // the adversary's window accesses take one phase in 16, empty phases counted, as the issue stage
  // counts an empty slot as a record for the share; one due on an empty phase goes on the next
  function automatic void share_phase();
    if ((segment.pass == PASS_ADVERSARY || segment.pass == PASS_MIXED) && segment.every != 0) begin
      if (segment_phases % segment.every == segment.offset) begin
        window_due = 1'b1;
      end
      segment_phases++;
    end
  endfunction

  function automatic void directed_arm(longint cycle);
    int     timer;
    longint period;
    timer = 0;
    case (segment.pass)
      PASS_LONE_ARM: begin
        if (segment_arrivals % segment.every == segment.offset) begin
          timer = 1;
          segment_lone++;
        end
      end
      PASS_ADVERSARY: begin
        share_phase();
        if (window_due) begin
          window_due = 1'b0;
          timer = -1;
        end else begin
          timer = adversary_choice(cycle);
        end
      end
      PASS_MIXED: begin
        share_phase();
        if (window_due) begin
          window_due = 1'b0;
          timer = -1;
        end else begin
          timer = segment.shape[int'(segment_records % segment.shape.len())] == "a" ? 0 : 1;
          segment_records++;
        end
      end
      PASS_SHARED: begin
        if (segment_arrivals % segment.every == segment.offset) begin
          timer = segment.duration[1] == 0 ? -1 : 1;
          segment_lone++;
        end
      end
      PASS_PATTERN: begin
        period = (cycle - ready_cycle + 1 + 2 * segment.offset) / fine_tick_value;
        if (period != pattern_period) begin
          pattern_period = period;
          pattern_index = 0;
        end
        timer = pattern[pattern_index];
        if (pattern_index < 7) begin
          pattern_index++;
        end
      end
      default: begin
      end
    endcase
    // a window access takes the shared phase when the pass has one and the previous access is done
    if (timer < 0) begin
      segment_windows++;
      if (window_allowed(cycle)) begin
        drive_window(0, int'(history[ring(cycle - 1)].position[0]) + int'(segment_windows % 4), segment_windows % 2 == 1);
      end else begin
        error(cycle, "the shared window access found the previous one unfinished");
      end
    end else begin
      drive_arm(cycle, 0, segment.duration[timer], int'(segment_arrivals % 32));
      record_cycles.push_back(cycle);
    end
    segment_arrivals++;
  endfunction

  function automatic void drive(longint cycle);
    sample_t previous;
    bit      empty;
    previous = history[ring(cycle - 1)];
    request = '0;
    history[ring(cycle)] = '{default: 0};
    rst_n = cycle >= 4 && !(reset_at != 0 && cycle >= reset_at && cycle < reset_at + 4);

    // arrival phase, as the issue stage keeps it
    if (!previous.reset && previous.ready) begin
      phase = !phase;
    end else begin
      phase = 1'b0;
    end
    if (!rst_n || !core_ready || !phase) begin
      return;
    end

    if (directed != "" && stage == STAGE_TRAFFIC) begin
      segment_step(cycle);
    end

    // slots left empty for a waiting sweep
    while (empty_phases.size() > 0 && empty_phases[0] < cycle) begin
      void'(empty_phases.pop_front());
    end
    empty = 1'b0;
    while (empty_phases.size() > 0 && empty_phases[0] == cycle) begin
      void'(empty_phases.pop_front());
      empty = 1'b1;
    end
    if (empty) begin
      if (segment_running) begin
        segment_empty++;
        share_phase();
      end

      // the shared phase, or a further PORT_CTRL action, goes ahead of the empty one
      if (stage == STAGE_TRAFFIC && window_waiting && share_count == 15) begin
        random_window(cycle);
        window_waiting = 1'b0;
        share_count = 0;
        empty_phases.push_front(cycle + 2);
        return;
      end
      if (stage == STAGE_TRAFFIC && directed == "" && !deferred && chance(10)) begin
        int wheel;
        int distance;
        if (plan_arm(cycle, wheel, distance)) begin
          drive_arm(cycle, wheel, distance, pick_port());
        end
        deferred = 1'b1;
        empty_phases.push_front(cycle + 2);
        return;
      end
      deferred = 1'b0;
      holds_honoured++;
      if (window_waiting) begin
        share_count++;
      end
      return;
    end

    case (stage)
      STAGE_TRAFFIC: begin
        if (directed != "") begin
          if (segment_running) begin
            directed_arm(cycle);
          end
        end else begin
          if (cycle >= mode_end) begin
            choose_mode(cycle);
          end
          traffic(cycle);
        end
      end
      STAGE_READBACK: begin
        if (readback_index < 512 && window_allowed(cycle)) begin
          drive_window(readback_index / 256, readback_index % 256, 1'b0);
          readback_index++;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void sample(longint cycle);
    history[ring(cycle)].reset = !rst_n;
    history[ring(cycle)].ready = core_ready;
    history[ring(cycle)].phase = phase;
    history[ring(cycle)].arrival = request.valid;
    history[ring(cycle)].wheel = request.wheel;
    history[ring(cycle)].slot = request.slot;
    history[ring(cycle)].kind = request.kind;
    history[ring(cycle)].port = request.port;
    history[ring(cycle)].write_data = request.write_data;
    history[ring(cycle)].strobe = request.strobe;
    history[ring(cycle)].position = current_slot;
    history[ring(cycle)].generation = current_generation;
    history[ring(cycle)].fire_valid = fire_valid;
    history[ring(cycle)].fire_slot = fire_slot;
    history[ring(cycle)].fire_generation = fire_generation;
    history[ring(cycle)].fire_mask = fire_mask;
    history[ring(cycle)].sweep_hold = sweep_hold;
    history[ring(cycle)].response_valid = response_valid;
    history[ring(cycle)].response_data = response_data;
  endfunction

  // reference model, one cycle behind so that a move in the cycle is known
  function automatic void check(longint cycle);
    sample_t now;
    sample_t next;
    bit      moved [2];
    bit      fire_expected [2];
    bit [7:0] fire_slot_expected [2];
    bit      fire_generation_expected [2];
    bit [31:0] fire_mask_expected [2];
    bit      sweep_fire [2];
    now = history[ring(cycle)];
    next = history[ring(cycle + 1)];

    for (int wheel = 0; wheel < 2; wheel++) begin
      sweep_fire[wheel] = expect_valid[wheel];
      fire_expected[wheel] = expect_valid[wheel];
      fire_slot_expected[wheel] = expect_slot[wheel];
      fire_generation_expected[wheel] = expect_generation[wheel];
      fire_mask_expected[wheel] = expect_mask[wheel];
      expect_valid[wheel] = 1'b0;
      moved[wheel] = 1'b0;
    end

    if (!now.ready && ready_cycle < 0 && next.ready) begin
      ready_cycle = cycle + 1;
    end

    // moves
    for (int wheel = 0; wheel < 2; wheel++) begin
      bit [7:0] reached;
      longint   tick;
      int       late;
      if (now.reset) begin
        continue;
      end
      if (!now.ready) begin
        if (next.position[wheel] != 8'd0 || next.generation[wheel] != 1'b0) begin
          error(cycle, $sformatf("wheel %0d at slot %0d generation %0d before core_ready", wheel, next.position[wheel], next.generation[wheel]));
        end
        continue;
      end
      if (next.position[wheel] == now.position[wheel] && next.generation[wheel] == now.generation[wheel]) begin
        continue;
      end
      moved[wheel] = 1'b1;
      reached = now.position[wheel] + 8'd1;
      if (next.position[wheel] != reached || next.generation[wheel] != (now.generation[wheel] ^ (now.position[wheel] == 8'd255))) begin
        error(cycle, $sformatf("wheel %0d moved from slot %0d generation %0d to slot %0d generation %0d", wheel,
          now.position[wheel], now.generation[wheel], next.position[wheel], next.generation[wheel]));
      end
      if (wheel == 0) begin
        fine_moves++;
        tick = fine_tick_at(fine_moves);
      end else begin
        coarse_moves++;
        tick = coarse_tick;
        if (coarse_tick < 0) begin
          error(cycle, "coarse wheel moved without a fine move from slot 255");
          tick = cycle - 1;
        end
        coarse_tick = -1;
      end
      late = int'(cycle - tick);
      if (late > max_late[wheel]) begin
        max_late[wheel] = late;
      end
      if (late < 1 || late > LATE_LIMIT) begin
        error(cycle, $sformatf("%s move %0d to slot %0d started %0d cycles after its tick (limit 1 to %0d, %0d empty phases asked)",
          wheel_name[wheel], wheel == 0 ? fine_moves : coarse_moves, next.position[wheel], late, LATE_LIMIT, holds_this_move[wheel]));
      end
      if (holds_this_move[wheel] > 1) begin
        error(cycle, $sformatf("wheel %0d asked for %0d empty phases for one move", wheel, holds_this_move[wheel]));
      end
      if (holds_this_move[wheel] > 0) begin
        moves_with_hold[wheel]++;
        if (late > 11) begin
          moves_with_late_hold[wheel]++;
        end
      end
      holds_this_move[wheel] = 0;

      // sweep first: the slot fires with every bit set so far
      expect_valid[wheel] = 1'b1;
      expect_slot[wheel] = next.position[wheel];
      expect_generation[wheel] = next.generation[wheel];
      expect_mask[wheel] = ideal_word[wheel][next.position[wheel]];
      ideal_word[wheel][next.position[wheel]] = 32'd0;
      for (int port = 0; port < 32; port++) begin
        if (pending_count[wheel][next.position[wheel]][port] > 0) begin
          if (pending_generation[wheel][next.position[wheel]][port] != next.generation[wheel]) begin
            error(cycle, $sformatf("wheel %0d slot %0d reached in generation %0d, but port %0d armed it for generation %0d", wheel,
              next.position[wheel], next.generation[wheel], port, pending_generation[wheel][next.position[wheel]][port]));
          end
          arms_swept += pending_count[wheel][next.position[wheel]][port];
          pending_total[wheel] -= pending_count[wheel][next.position[wheel]][port];
          pending_count[wheel][next.position[wheel]][port] = 0;
        end
      end
    end

    // tick schedule
    if (now.ready && !now.reset && ready_cycle >= 0) begin
      longint tick;
      tick = fine_tick_at(fine_moves + 1);
      if (cycle > tick + LATE_LIMIT && late_reported != tick) begin
        late_reported = tick;
        error(cycle, $sformatf("fine move %0d has not started %0d cycles after its tick", fine_moves + 1, cycle - tick));
      end
      if (coarse_tick >= 0 && cycle > coarse_tick + LATE_LIMIT && late_reported != -2 - coarse_tick) begin
        late_reported = -2 - coarse_tick;
        error(cycle, $sformatf("coarse move %0d has not started %0d cycles after its tick", coarse_moves + 1, cycle - coarse_tick));
      end
      if (moved[0] && now.position[0] == 8'd255) begin
        if (coarse_tick >= 0) begin
          error(cycle, "fine wheel moved from slot 255 again before the coarse wheel moved");
        end
        coarse_tick = cycle;
      end
    end

    // arrival, applied after a sweep of the same cycle
    if (now.arrival) begin
      int wheel;
      wheel = now.wheel;
      if (!now.phase || !now.ready) begin
        error(cycle, "bench drove a request off the arrival phase");
      end
      case (now.kind)
        CALENDAR_ARM: begin
          arms++;
          if (now.slot == next.position[wheel] && !now.reset) begin
            // a sweep fire of the same cycle can carry it only for the same slot and generation
            if (fire_expected[wheel] && (fire_slot_expected[wheel] != now.slot || fire_generation_expected[wheel] != now.arm_generation)) begin
              error(cycle, $sformatf("wheel %0d owes the fire of slot %0d and of an arm of slot %0d in one cycle", wheel, fire_slot_expected[wheel], now.slot));
            end
            fire_mask_expected[wheel] = (fire_expected[wheel] ? fire_mask_expected[wheel] : 32'd0) | (32'd1 << now.port);
            fire_expected[wheel] = 1'b1;
            fire_slot_expected[wheel] = now.slot;
            fire_generation_expected[wheel] = now.arm_generation;
            if (now.slot == now.position[wheel]) begin
              arms_fired_reached++;
            end else begin
              arms_fired_same_cycle++;
            end
          end else begin
            if (pending_count[wheel][now.slot][now.port] > 0 && pending_generation[wheel][now.slot][now.port] != now.arm_generation) begin
              error(cycle, $sformatf("bench armed port %0d of wheel %0d slot %0d for two generations", now.port, wheel, now.slot));
            end
            if (ideal_word[wheel][now.slot] != 32'd0) begin
              merged_slots++;
            end
            ideal_word[wheel][now.slot] |= 32'd1 << now.port;
            pending_count[wheel][now.slot][now.port]++;
            pending_generation[wheel][now.slot][now.port] = now.arm_generation;
            pending_total[wheel]++;
          end
        end
        CALENDAR_READ: begin
          reads++;
          accesses.push_back('{arrival: cycle, read: 1'b1, wheel: now.wheel, slot: now.slot, data: ideal_word[wheel][now.slot]});
        end
        CALENDAR_WRITE: begin
          logic [31:0] written;
          writes++;
          written = merge_word(ideal_word[wheel][now.slot], now.write_data, now.strobe);
          for (int port = 0; port < 32; port++) begin
            if (!written[port] && pending_count[wheel][now.slot][port] > 0) begin
              arms_removed += pending_count[wheel][now.slot][port];
              pending_total[wheel] -= pending_count[wheel][now.slot][port];
              pending_count[wheel][now.slot][port] = 0;
            end
          end
          ideal_word[wheel][now.slot] = written;
          accesses.push_back('{arrival: cycle, read: 1'b0, wheel: now.wheel, slot: now.slot, data: 32'd0});
        end
        default: begin
          error(cycle, "bench drove an unknown request kind");
        end
      endcase
    end

    // fires
    for (int wheel = 0; wheel < 2; wheel++) begin
      if (!fire_expected[wheel]) begin
        if (now.fire_valid[wheel]) begin
          error(cycle, $sformatf("wheel %0d fired slot %0d generation %0d mask %08h, none expected", wheel,
            now.fire_slot[wheel], now.fire_generation[wheel], now.fire_mask[wheel]));
        end
      end else if (!now.fire_valid[wheel] || now.fire_slot[wheel] != fire_slot_expected[wheel]
                   || now.fire_generation[wheel] != fire_generation_expected[wheel] || now.fire_mask[wheel] != fire_mask_expected[wheel]) begin
        error(cycle, $sformatf("wheel %0d fired valid %0d slot %0d generation %0d mask %08h, expected slot %0d generation %0d mask %08h%s", wheel,
          now.fire_valid[wheel], now.fire_slot[wheel], now.fire_generation[wheel], now.fire_mask[wheel],
          fire_slot_expected[wheel], fire_generation_expected[wheel], fire_mask_expected[wheel], fire_source[sweep_fire[wheel]]));
      end
    end

    // window responses
    if (now.response_valid) begin
      if (accesses.size() == 0) begin
        error(cycle, "window response with no access waiting");
      end else begin
        access_t access;
        access = accesses.pop_front();
        if (cycle - access.arrival > max_response) begin
          max_response = int'(cycle - access.arrival);
        end
        if (access.read && now.response_data != access.data) begin
          error(cycle, $sformatf("read of wheel %0d slot %0d returned %08h, expected %08h", access.wheel, access.slot, now.response_data, access.data));
        end
        window_busy = 1'b0;
        window_free_at = cycle + WINDOW_GAP;
      end
    end
    if (accesses.size() > 0 && cycle - accesses[0].arrival > RESPONSE_LIMIT) begin
      error(cycle, $sformatf("no response to the window access of cycle %0d", accesses[0].arrival));
      void'(accesses.pop_front());
      window_busy = 1'b0;
    end

    // empty phases asked for
    if (now.sweep_hold) begin
      int waiting;
      holds++;
      if (segment_index >= 0 && cycle >= segment_start && (segment_running || cycle < segment_end + 4)) begin
        segment_holds++;
      end
      waiting = 0;
      if (ready_cycle >= 0 && fine_tick_at(fine_moves + 1) <= cycle - 2) begin
        holds_this_move[0]++;
        waiting++;
      end
      if (coarse_tick >= 0 && coarse_tick <= cycle - 2) begin
        holds_this_move[1]++;
        waiting++;
      end
      if (waiting == 0) begin
        error(cycle, "sweep_hold while no move waits");
      end
      // the issue stage leaves its next issue slot empty, which reaches the calendar six cycles later
      empty_phases.push_back(now.phase ? cycle + 6 : cycle + 7);
    end

    if (now.reset) begin
      reset_model();
      for (int wheel = 0; wheel < 2; wheel++) begin
        expect_valid[wheel] = 1'b0;
      end
    end
  endfunction

  // main loop
  initial begin
    longint cycle;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fine_tick=%d", fine_tick_value));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("directed=%s", directed));
    if (directed != "") begin
      plan_segments();
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    fine_tick = 16'(fine_tick_value);
    request = '0;
    reset_model();
    mode_end = 0;
    for (int index = 0; index < 4; index++) begin
      history[index] = '{default: 0};
    end

    cycle = 0;
    while (stage != STAGE_DONE) begin
      @(posedge clk);
      #1;
      drive(cycle);
      #7;
      sample(cycle);
      if (cycle > 0) begin
        check(cycle - 1);
      end

      case (stage)
        STAGE_TRAFFIC: begin
          if (directed != "" ? directed_done : cycle >= traffic_cycles) begin
            stage = STAGE_DRAIN;
            drain_end = cycle + 256 * fine_tick_value + 64;
          end
        end
        STAGE_DRAIN: begin
          if (cycle >= drain_end) begin
            if (pending_total[0] != 0) begin
              error(cycle, $sformatf("%0d fine arms never fired within a revolution", pending_total[0]));
            end
            stage = STAGE_READBACK;
            readback_index = 0;
          end
        end
        STAGE_READBACK: begin
          if (readback_index == 512 && !window_busy && accesses.size() == 0) begin
            stage = STAGE_DONE;
          end
        end
        default: begin
        end
      endcase
      cycle++;
      if (cycle > traffic_cycles + 256 * fine_tick_value + 20000) begin
        error(cycle, "watchdog: the run did not finish");
        stage = STAGE_DONE;
      end
    end

    $display("calendar: seed %0d fine_tick %0d, %0d cycles, fine moves %0d, coarse moves %0d", seed, fine_tick_value, cycle, fine_moves, coarse_moves);
    $display("calendar: arms %0d (swept %0d, fired at once on a reached slot %0d, in the sweep's cycle %0d, removed by writes %0d, onto armed slots %0d, still armed on the coarse wheel %0d)",
      arms, arms_swept, arms_fired_reached, arms_fired_same_cycle, arms_removed, merged_slots, pending_total[1]);
    $display("calendar: window reads %0d, writes %0d, longest response %0d cycles", reads, writes, max_response);
    $display("calendar: sweep_hold %0d, empty phases left %0d, moves with a hold fine %0d coarse %0d (started over 11 cycles late %0d, %0d), latest move fine %0d coarse %0d cycles after the tick",
      holds, holds_honoured, moves_with_hold[0], moves_with_hold[1], moves_with_late_hold[0], moves_with_late_hold[1], max_late[0], max_late[1]);
    if (directed != "" && worst_stream != "") begin
      $display("calendar: worst stream %s: %0.1f empty phases per 1,000 cycles, %0.3f per move, %0.1f records per 1,000 cycles",
        worst_stream, worst_empty, worst_per_move, worst_records);
    end
    if (errors == 0) begin
      $display("PASS calendar seed %0d fine_tick %0d%s", seed, fine_tick_value, directed == "" ? "" : {" directed ", directed});
      $finish;
    end else begin
      $display("FAIL calendar seed %0d fine_tick %0d%s: %0d errors", seed, fine_tick_value, directed == "" ? "" : {" directed ", directed}, errors);
      $fatal(1, "calendar check failed");
    end
  end

endmodule
