module vesoul_calendar
  import vesoul_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sweep_active,
  input  logic [7:0]            sweep_address,
  input  logic                  core_ready,
  input  logic [15:0]           fine_tick,
  input  calendar_request_t     request,
  output logic [1:0][7:0]       current_slot,
  output logic [1:0]            current_generation,
  output logic [1:0]            fire_valid,
  output logic [1:0][7:0]       fire_slot,
  output logic [1:0]            fire_generation,
  output logic [1:0][31:0]      fire_mask,
  output logic                  sweep_hold,
  output logic                  response_valid,
  output logic [31:0]           response_data,
  output logic [1:0]            ram_enable,
  output logic [1:0]            ram_write,
  output logic [1:0][7:0]       ram_address,
  output logic [1:0][31:0]      ram_write_data,
  input  logic [1:0][31:0]      ram_read_data
);

  localparam logic [1:0] JOB_SWEEP = 2'd3;

  logic [15:0] tick_count;
  logic [15:0] tick_limit;
  logic [1:0]  tick;
  logic [1:0]  sweep_start;
  logic [1:0]  sweep_blocked;
  logic [1:0]  hold_sent;
  logic [1:0]  response_by_wheel;
  logic [1:0][31:0] response_data_by_wheel;

  // fine wheel tick
  always_ff @(posedge clk) begin
    tick_limit <= (fine_tick < FINE_TICK_MIN ? FINE_TICK_MIN : fine_tick) - 16'd1;
  end

  // a tick is held back while the previous sweep still waits, to skip no slot
  logic [1:0] sweep_request;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      tick_count <= 16'd0;
    end else if (tick[0]) begin
      tick_count <= 16'd0;
    end else if (tick_count < tick_limit) begin
      tick_count <= tick_count + 16'd1;
    end
  end

  assign tick[0] = core_ready && !sweep_request[0] && tick_count >= tick_limit;
  assign tick[1] = sweep_start[0] && current_slot[0] == 8'd255;

  // operations reach the calendar from E5 six cycles after their issue slot, so arrivals come on this phase only
  // every job starts on it, which leaves the macro free for each arrival
  logic slot_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      slot_cycle <= 1'b0;
    end else begin
      slot_cycle <= !slot_cycle;
    end
  end

  for (genvar wheel = 0; wheel < 2; wheel++) begin : g_wheel
    logic        arrival;
    logic        arm_arrival;
    logic        fire_now;
    logic        busy;
    logic        job_fired;
    logic [1:0]  job;
    logic [7:0]  job_slot;
    logic        job_generation;
    logic        next_generation;
    logic [7:0]  due_slot;
    logic [31:0] job_data;
    logic [3:0]  job_strobe;
    logic        buffer_valid;
    logic [7:0]  buffer_slot;
    logic [1:0]  buffer_kind;
    logic [31:0] buffer_data;
    logic [3:0]  buffer_strobe;
    logic        buffer_arm;
    logic        buffer_due;
    logic        merge_arrival;
    logic        arrival_placed;
    logic        start_buffer;
    logic        start_arrival;
    logic        hold_arrival;
    logic        absorb;
    logic        previous_arm;
    logic [7:0]  previous_slot;
    logic        repeat_arrival;
    logic [31:0] read_word;
    logic [31:0] port_bit;

    assign arrival = request.valid && request.wheel == wheel[0];
    assign arm_arrival = arrival && request.kind == CALENDAR_ARM;
    assign next_generation = current_generation[wheel] ^ (current_slot[wheel] == 8'd255);
    assign due_slot = current_slot[wheel] + 8'd1;
    assign read_word = ram_read_data[wheel];
    assign port_bit = 32'd1 << request.port;

    // the buffer holds a window access, or arms of one slot merged into one mask
    assign buffer_arm = buffer_valid && buffer_kind == CALENDAR_ARM;
    assign buffer_due = buffer_arm && buffer_slot == due_slot;
    assign merge_arrival = arm_arrival && buffer_arm && request.slot == buffer_slot;
    assign repeat_arrival = arm_arrival && previous_arm && request.slot == previous_slot;

    // an arm whose slot the wheel has already reached fires at once instead of a full turn later
    assign fire_now = arm_arrival && (request.slot == current_slot[wheel] || (sweep_start[wheel] && request.slot == due_slot));

    // arbitration
    // the sweep goes first unless a window access waits; it fires buffered arms of its own slot with the slot
    // a buffered arm of a later slot stays, so the sweep then waits only for an arrival that would need the buffer
    assign arrival_placed = !arrival || merge_arrival || (arm_arrival && (request.slot == current_slot[wheel] || request.slot == due_slot));
    assign sweep_start[wheel] = slot_cycle && core_ready && !busy && sweep_request[wheel] && (!buffer_valid || buffer_due || (buffer_arm && arrival_placed));
    assign absorb = sweep_start[wheel] && buffer_due;

    // a buffered arm gives way to an arm of another slot, to wait for arms of its own slot
    // it is written instead, and the arrival takes its place, while a sweep waits or when the arrival repeats the slot of the arm before it
    // the run that an arm of another timer interrupts then merges in the buffer and empties it before the next move
    assign start_buffer = slot_cycle && !busy && !sweep_start[wheel] && buffer_valid && !(buffer_arm && arm_arrival && !fire_now && !merge_arrival && !repeat_arrival && !sweep_request[wheel]);
    assign start_arrival = slot_cycle && !busy && !sweep_start[wheel] && !start_buffer && arrival;
    assign hold_arrival = arrival && !fire_now && !start_arrival && !merge_arrival;

    // arms in every slot with no two alike keep the buffer full, so a sweep that waits asks the issue stage for one empty slot
    assign sweep_blocked[wheel] = slot_cycle && core_ready && !busy && sweep_request[wheel] && buffer_arm && !sweep_start[wheel] && !hold_sent[wheel];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sweep_request[wheel] <= 1'b0;
        current_slot[wheel] <= 8'd0;
        current_generation[wheel] <= 1'b0;
        busy <= 1'b0;
        buffer_valid <= 1'b0;
        hold_sent[wheel] <= 1'b0;
        previous_arm <= 1'b0;
      end else begin
        if (tick[wheel]) begin
          sweep_request[wheel] <= 1'b1;
        end else if (sweep_start[wheel]) begin
          sweep_request[wheel] <= 1'b0;
        end
        if (sweep_start[wheel]) begin
          current_slot[wheel] <= due_slot;
          current_generation[wheel] <= next_generation;
        end
        busy <= sweep_start[wheel] || start_buffer || start_arrival;
        if (hold_arrival) begin
          buffer_valid <= 1'b1;
        end else if (start_buffer || absorb) begin
          buffer_valid <= 1'b0;
        end
        if (arrival) begin
          previous_arm <= arm_arrival;
        end
        if (sweep_start[wheel]) begin
          hold_sent[wheel] <= 1'b0;
        end else if (sweep_blocked[wheel]) begin
          hold_sent[wheel] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      job_fired <= start_arrival && fire_now;
      if (arm_arrival) begin
        previous_slot <= request.slot;
      end
      if (sweep_start[wheel]) begin
        job <= JOB_SWEEP;
        job_slot <= due_slot;
        job_generation <= next_generation;
        job_data <= absorb ? buffer_data : 32'd0;
      end else if (start_buffer) begin
        job <= buffer_kind;
        job_slot <= buffer_slot;
        job_data <= merge_arrival ? buffer_data | port_bit : buffer_data;
        job_strobe <= buffer_strobe;
      end else if (start_arrival) begin
        job <= request.kind;
        job_slot <= request.slot;
        job_data <= request.kind == CALENDAR_ARM ? port_bit : request.write_data;
        job_strobe <= request.strobe;
      end
      if (hold_arrival) begin
        buffer_kind <= request.kind;
        buffer_slot <= request.slot;
        buffer_data <= request.kind == CALENDAR_ARM ? port_bit : request.write_data;
        buffer_strobe <= request.strobe;
      end else if (merge_arrival && !start_buffer && !fire_now) begin
        buffer_data <= buffer_data | port_bit;
      end
    end

    // read, then write back
    // an arm that fired at once still reads its slot, to keep the compare off the macro inputs, but writes nothing back
    always_comb begin
      ram_enable[wheel] = 1'b0;
      ram_write[wheel] = 1'b0;
      ram_address[wheel] = job_slot;
      ram_write_data[wheel] = 32'd0;
      if (sweep_active) begin
        ram_enable[wheel] = 1'b1;
        ram_write[wheel] = 1'b1;
        ram_address[wheel] = sweep_address;
      end else if (sweep_start[wheel]) begin
        ram_enable[wheel] = 1'b1;
        ram_address[wheel] = current_slot[wheel] + 8'd1;
      end else if (start_buffer) begin
        ram_enable[wheel] = 1'b1;
        ram_address[wheel] = buffer_slot;
      end else if (start_arrival) begin
        ram_enable[wheel] = 1'b1;
        ram_address[wheel] = request.slot;
      end else if (busy) begin
        ram_enable[wheel] = job != CALENDAR_READ && !job_fired;
        ram_write[wheel] = 1'b1;
        case (job)
          CALENDAR_ARM: ram_write_data[wheel] = read_word | job_data;
          CALENDAR_WRITE: ram_write_data[wheel] = merge_word(read_word, job_data, job_strobe);
          default: ram_write_data[wheel] = 32'd0;
        endcase
      end
    end

    // fired ports
    assign fire_valid[wheel] = (busy && job == JOB_SWEEP) || fire_now;
    assign fire_slot[wheel] = busy && job == JOB_SWEEP ? job_slot : request.slot;

    // an arm that fires at once carries the generation of the slot it found, the next one only when the sweep starts on that slot in this cycle
    always_comb begin
      if (busy && job == JOB_SWEEP) begin
        fire_generation[wheel] = job_generation;
      end else if (request.slot == current_slot[wheel]) begin
        fire_generation[wheel] = current_generation[wheel];
      end else begin
        fire_generation[wheel] = next_generation;
      end
    end
    assign fire_mask[wheel] = (busy && job == JOB_SWEEP ? read_word | job_data : 32'd0) | (fire_now ? port_bit : 32'd0);

    assign response_by_wheel[wheel] = busy && (job == CALENDAR_READ || job == CALENDAR_WRITE);
    assign response_data_by_wheel[wheel] = busy && job == CALENDAR_READ ? read_word : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_hold <= 1'b0;
    end else begin
      sweep_hold <= |sweep_blocked;
    end
  end

  assign response_valid = |response_by_wheel;
  assign response_data = response_data_by_wheel[0] | response_data_by_wheel[1];

endmodule
