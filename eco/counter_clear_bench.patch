diff --git a/design.json b/design.json
index 8c7f316..29e4b1e 100644
--- a/design.json
+++ b/design.json
@@ -92,7 +92,7 @@
    "+test=collisions",
    "+test=storm",
    "+test=backpressure",
-   "+test=registers",
+   "+test=registers +then=counters",
    "+test=random",
    "+test=timers",
    "+test=handshake"
diff --git a/tb/vesoul_ltssm_tb.sv b/tb/vesoul_ltssm_tb.sv
index b30a3e3..53b7305 100644
--- a/tb/vesoul_ltssm_tb.sv
+++ b/tb/vesoul_ltssm_tb.sv
@@ -128,6 +128,7 @@ module vesoul_ltssm_tb;
   vesoul_ref_model alternative;
 
   string  test_name;
+  string  then_name;
   real    core_period = 1.111;
   longint core_cycle = 0;
   longint pcs_cycle = 0;
@@ -243,6 +244,11 @@ module vesoul_ltssm_tb;
   bit            log_status = 1'b0;
   status_event_t status_log[$];
 
+  // model events of the four counters over the last core cycles, to bound a clear
+  localparam int CLEAR_WINDOW = 64;
+  longint event_history[4][$];
+  int     clear_generation[4];
+
   // pin timing of the latency run
   longint last_rx_sent_ps = 0;
   longint last_tx_seen_ps = 0;
@@ -727,6 +733,11 @@ module vesoul_ltssm_tb;
         end
       end
       match_outputs();
+      for (int c = 0; c < 4; c++) begin
+        event_history[c].push_back(model.events_of(c));
+        if (event_history[c].size() > CLEAR_WINDOW)
+          void'(event_history[c].pop_front());
+      end
       for (int p = 0; p < PORTS; p++)
         while (model.statuses[p].size() > 0 && model.status_optional[p][0]
                && core_cycle - model.status_time[p][0] > 300)
@@ -884,8 +895,11 @@ module vesoul_ltssm_tb;
         match_port((address - ADDR_PORT_CTRL) / 4, 1'b1);
       if (address >= ADDR_PORT_WINDOW && address < ADDR_PORT_WINDOW + 16'h400)
         match_port((address - ADDR_PORT_WINDOW) / 32, 1'b1);
-      if (!refused)
+      if (!refused) begin
         mapped = model.write(address, data, strobe, core_cycle, tag, any_resp);
+        if (model.counter_index(address) >= 0)
+          open_clear_window(model.counter_index(address));
+      end
 
       ready_delay = $urandom_range(0, 2);
       m_axi_bready = ready_delay == 0;
@@ -930,6 +944,28 @@ module vesoul_ltssm_tb;
       axi_busy = 1'b0;
     endtask
 
+    // Events that the model took in the window before a clear may still be counted after it,
+    // and those taken in the window after it may already have been counted before it.
+    task automatic open_clear_window(input int c);
+      int generation;
+      int resets;
+      longint oldest;
+      oldest = event_history[c].size() > 0 ? event_history[c][0] : 0;
+      model.count_late[c] = model.events_of(c) > oldest ? model.events_of(c) - oldest : 0;
+      model.count_settling[c] = 1'b1;
+      generation = ++clear_generation[c];
+      resets = core_reset_count;
+      fork
+        begin
+          wait_core(CLEAR_WINDOW);
+          if (clear_generation[c] == generation && core_reset_count == resets) begin
+            model.count_early[c] = model.count_of(c);
+            model.count_settling[c] = 1'b0;
+          end
+        end
+      join_none
+    endtask
+
     task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
       bit [1:0] resp;
       bit aborted;
@@ -1624,10 +1660,10 @@ module vesoul_ltssm_tb;
         end
       axi_write(ADDR_FINE_TICK, 32'd64);
 
-      // read-only registers ignore writes
+      // ID and DROP_COUNT ignore writes, and a write clears a counter
       addresses = '{ADDR_ID, ADDR_REC_COUNT, ADDR_MALFORMED, ADDR_UNOWNED, ADDR_DROP_COUNT, ADDR_TIMEOUTS};
       foreach (addresses[i]) begin
-        axi_write(addresses[i], $urandom);
+        axi_write(addresses[i], $urandom, 4'($urandom));
         check_read(addresses[i]);
       end
       axi_write(ADDR_LATENCY_MAX, 32'hFFFF_FFFF);
@@ -2110,6 +2146,457 @@ module vesoul_ltssm_tb;
         check_port_context(p);
     endtask
 
+    // counter clears
+    bit [15:0] counter_address[4] = '{ADDR_REC_COUNT, ADDR_MALFORMED, ADDR_UNOWNED, ADDR_TIMEOUTS};
+    int        timeout_ports[$] = '{8, 9, 10, 11};
+    bit        counter_traffic_on = 1'b0;
+    bit        timeouts_on = 1'b0;
+    int        counter_lane = 0;
+    longint    counter_record_count = 0;
+    bit [31:0] last_clear_read;
+
+    // owned lanes 0 to 31 count in REC_COUNT, lanes 32 to 47 in UNOWNED_COUNT, a zero repeat in MALFORMED_COUNT
+    function automatic bit [143:0] counter_record(int kind, int lane);
+      bit [143:0] data;
+      case (kind)
+        COUNT_RECORDS:   return lane_only_record(lane % 32);
+        COUNT_UNOWNED:   return make_eieos(32 + lane % 16, 8'(1 + $urandom % 200));
+        default: begin
+          data = make_ts(lane % 48, KIND_TS1, 8'd1, PAD, PAD);
+          data[135:128] = 8'd0;
+          return data;
+        end
+      endcase
+    endfunction
+
+    task automatic counter_traffic();
+      while (counter_traffic_on) begin
+        while (rx_pending.size() < 64) begin
+          int kind;
+          counter_record_count++;
+          kind = counter_record_count % 5 == 0 ? COUNT_MALFORMED : counter_record_count % 3 == 0 ? COUNT_UNOWNED : COUNT_RECORDS;
+          send(counter_record(kind, counter_lane++));
+        end
+        @(posedge clk_pcs);
+      end
+    endtask
+
+    // one timeout per restart, because T_POLL is too long to fire
+    int restart_changes[PORTS];
+
+    task automatic restart_timeout(input int p);
+      restart_changes[p] = status_changes[p];
+      port_control(p, 6'b100001);
+    endtask
+
+    // restarted from POLL_ACTIVE, the port shows DETECT and then POLL_ACTIVE again
+    task automatic wait_timeout(input int p);
+      int waited;
+      waited = 0;
+      while (status_changes[p] < restart_changes[p] + 2 || status_seen[p][4:0] != POLL_ACTIVE) begin
+        @(posedge clk_core);
+        if (++waited > 2000) begin
+          fail($sformatf("port %0d restarted in DETECT shows no timeout", p));
+          return;
+        end
+      end
+    endtask
+
+    task automatic timeout_traffic();
+      while (timeouts_on) begin
+        foreach (timeout_ports[i])
+          restart_timeout(timeout_ports[i]);
+        foreach (timeout_ports[i])
+          wait_timeout(timeout_ports[i]);
+      end
+    endtask
+
+    task automatic counter_setup();
+      axi_write(ADDR_FINE_TICK, 32'd16);
+      axi_write(ADDR_NFTS, 32'h0000_00A7);
+      axi_write(ADDR_EQ_FS_LF, 32'h0000_1525);
+      axi_write(ADDR_FOM_TARGET, 32'h0000_00C8);
+      set_all_timers(255, 1'b1);
+      set_timer(T_DETECT, 2, 1'b0);
+      for (int p = 0; p < 4; p++)
+        configure_port(p, 8 * p, 3, 8'h20 + 8'(p), 2);
+      foreach (timeout_ports[i])
+        configure_port(timeout_ports[i], 48 + 4 * i, 2, 8'h30 + 8'(i), 2);
+    endtask
+
+    // some events of every counter, then quiet
+    task automatic counter_events();
+      for (int n = 0; n < 9; n++)
+        send(counter_record(n % 3, $urandom_range(0, 47)));
+      restart_timeout(timeout_ports[0]);
+      wait_timeout(timeout_ports[0]);
+      drain();
+    endtask
+
+    // A clear, and a read presented in the first cycle after its write response. The read is
+    // judged against the model with allowance more events, for a read taken under traffic.
+    task automatic clear_then_read(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
+                                   input bit [15:0] read_address, input longint allowance);
+      bit aw_fire;
+      bit w_fire;
+      bit b_fire;
+      bit ar_fire;
+      bit r_fire;
+      bit any_resp;
+      bit [1:0] bresp;
+      bit [1:0] rresp;
+      bit [31:0] value;
+      int cycles;
+      read_expectation expectation;
+
+      axi_lock();
+      @(posedge clk_cfg);
+      #0.1;
+      m_axi_awaddr = address;
+      m_axi_awvalid = 1'b1;
+      m_axi_wdata = data;
+      m_axi_wstrb = strobe;
+      m_axi_wvalid = 1'b1;
+      cycles = 0;
+      while (m_axi_awvalid || m_axi_wvalid) begin
+        #0.4;
+        aw_fire = m_axi_awvalid && s_axi_awready;
+        w_fire = m_axi_wvalid && s_axi_wready;
+        @(posedge clk_cfg);
+        #0.1;
+        if (aw_fire)
+          m_axi_awvalid = 1'b0;
+        if (w_fire)
+          m_axi_wvalid = 1'b0;
+        if (++cycles > 4000) begin
+          fail($sformatf("clear of %04h not accepted", address));
+          m_axi_awvalid = 1'b0;
+          m_axi_wvalid = 1'b0;
+          axi_busy = 1'b0;
+          return;
+        end
+      end
+      axi_writes_open++;
+      void'(model.write(address, data, strobe, core_cycle, axi_tag--, any_resp));
+      if (model.counter_index(address) >= 0)
+        open_clear_window(model.counter_index(address));
+
+      // response
+      m_axi_bready = 1'b1;
+      cycles = 0;
+      do begin
+        #0.4;
+        b_fire = s_axi_bvalid;
+        bresp = s_axi_bresp;
+        @(posedge clk_cfg);
+        #0.1;
+        if (++cycles > 8000) begin
+          fail($sformatf("clear of %04h got no response", address));
+          axi_busy = 1'b0;
+          return;
+        end
+      end while (!b_fire);
+      m_axi_bready = 1'b0;
+      axi_writes_open--;
+      axi_completed++;
+      if (bresp != RESP_OKAY)
+        fail($sformatf("clear of %04h answered %0d", address, bresp));
+
+      // read in the next cycle
+      m_axi_araddr = read_address;
+      m_axi_arvalid = 1'b1;
+      cycles = 0;
+      do begin
+        #0.4;
+        ar_fire = s_axi_arready;
+        @(posedge clk_cfg);
+        #0.1;
+        if (++cycles > 4000) begin
+          fail($sformatf("read of %04h after a clear not accepted", read_address));
+          m_axi_arvalid = 1'b0;
+          axi_busy = 1'b0;
+          return;
+        end
+      end while (!ar_fire);
+      m_axi_arvalid = 1'b0;
+      axi_reads_open++;
+      m_axi_rready = 1'b1;
+      cycles = 0;
+      do begin
+        #0.4;
+        r_fire = s_axi_rvalid;
+        value = s_axi_rdata;
+        rresp = s_axi_rresp;
+        @(posedge clk_cfg);
+        #0.1;
+        if (++cycles > 8000) begin
+          fail($sformatf("read of %04h after a clear got no data", read_address));
+          axi_busy = 1'b0;
+          return;
+        end
+      end while (!r_fire);
+      m_axi_rready = 1'b0;
+      axi_reads_open--;
+      axi_completed++;
+      axi_busy = 1'b0;
+
+      expectation = model.read(read_address);
+      if (allowance > 0) begin
+        expectation.low = expectation.ranged ? expectation.low : longint'(expectation.data);
+        expectation.high = (expectation.ranged ? expectation.high : longint'(expectation.data)) + allowance;
+        expectation.ranged = 1'b1;
+      end
+      if (rresp != RESP_OKAY)
+        fail($sformatf("read of %04h after a clear answered %0d", read_address, rresp));
+      else if (expectation.ranged && (longint'(value) < expectation.low || longint'(value) > expectation.high))
+        fail($sformatf("read of %04h in the first cycle after a clear of %04h returned %0d, expected %0d to %0d",
+                       read_address, address, value, expectation.low, expectation.high));
+      else if (!expectation.ranged && value != expectation.data)
+        fail($sformatf("read of %04h in the first cycle after a clear of %04h returned %0d, expected %0d",
+                       read_address, address, value, expectation.data));
+      last_clear_read = value;
+    endtask
+
+    function automatic bit [3:0] any_strobe(int n);
+      return n % 4 == 0 ? 4'h0 : 4'($urandom);
+    endfunction
+
+    task automatic check_all_counters();
+      foreach (counter_address[c])
+        check_read(counter_address[c]);
+      check_read(ADDR_DROP_COUNT);
+    endtask
+
+    // One event placed at stepped distances from a clear, several times over, so that some trial
+    // lands in its core cycle. A timeout falls on a slot boundary, so the fine tick is made odd to
+    // move the boundaries across both phases of clk_cfg.
+    task automatic clear_meets_event(input int c);
+      int seen[2];
+      int outcome[$];
+      int trials;
+      bit [31:0] value;
+      seen = '{0, 0};
+      trials = c == COUNT_TIMEOUTS ? 40 : 32;
+      if (c == COUNT_TIMEOUTS)
+        axi_write(ADDR_FINE_TICK, 32'd17);
+      for (int trial = 0; trial < trials; trial++) begin
+        int shift;
+        shift = trial % 16 - 4;
+        if (c == COUNT_TIMEOUTS) begin
+          restart_timeout(timeout_ports[1]);
+          wait_core(14 + trial % 20);
+          clear_then_read(counter_address[c], $urandom, any_strobe(trial), counter_address[c], 0);
+          wait_timeout(timeout_ports[1]);
+        end else if (shift < 0) begin
+          fork
+            clear_then_read(counter_address[c], $urandom, any_strobe(trial), counter_address[c], 0);
+          join_none
+          wait_core(-shift);
+          send(counter_record(c, $urandom_range(0, 47)));
+        end else begin
+          send(counter_record(c, $urandom_range(0, 47)));
+          while (rx_pending.size() > 0)
+            @(posedge clk_core);
+          wait_core(shift);
+          clear_then_read(counter_address[c], $urandom, any_strobe(trial), counter_address[c], 0);
+        end
+        while (axi_busy)
+          @(posedge clk_cfg);
+        wait_core(60);
+        axi_read(counter_address[c], value);
+        if (value > 1)
+          fail($sformatf("a clear meeting one event of %04h left %0d", counter_address[c], value));
+        else
+          seen[value]++;
+        outcome.push_back(int'(value));
+      end
+      if (c == COUNT_TIMEOUTS)
+        axi_write(ADDR_FINE_TICK, 32'd16);
+      note($sformatf("counts of %04h after a clear and one event, by trial: %p", counter_address[c], outcome));
+      if (seen[0] == 0 || seen[1] == 0)
+        fail($sformatf("the clears of %04h did not straddle the event", counter_address[c]));
+    endtask
+
+    task automatic run_test(input string name);
+      case (name)
+        "workload":     test_workload();
+        "latency":      test_latency();
+        "training":     test_training();
+        "malformed":    test_malformed();
+        "resets":       test_resets();
+        "collisions":   test_collisions();
+        "storm":        test_storm();
+        "backpressure": test_backpressure();
+        "registers":    test_registers();
+        "random":       test_random();
+        "timers":       test_timers();
+        "handshake":    test_handshake();
+        "counters":     test_counters();
+        default:        fail($sformatf("unknown test %s", name));
+      endcase
+    endtask
+
+    task automatic test_counters();
+      bit [1:0] resp;
+      bit aborted;
+      bit [31:0] value;
+
+      // the run may follow another test, so it starts from a core reset
+      tx_mode = TX_FREE;
+      core_reset_assert();
+      wait_core(20);
+      core_reset_release();
+      wait_rx_idle(4000);
+      counter_setup();
+
+      // each counter cleared in mid-traffic, several times, and read at once
+      counter_traffic_on = 1'b1;
+      timeouts_on = 1'b1;
+      fork
+        counter_traffic();
+        timeout_traffic();
+      join_none
+      wait_core(1500);
+      for (int round = 0; round < 3; round++)
+        foreach (counter_address[c]) begin
+          wait_core($urandom_range(100, 400));
+          clear_then_read(counter_address[c], $urandom, any_strobe(round + c), counter_address[c],
+                          c == COUNT_TIMEOUTS ? timeout_ports.size() : 24);
+        end
+      wait_core(600);
+      counter_traffic_on = 1'b0;
+      timeouts_on = 1'b0;
+      while (axi_busy)
+        @(posedge clk_cfg);
+      drain();
+      check_all_counters();
+
+      // quiet clears with no strobe or any strobe, each leaving the other counters alone
+      for (int n = 0; n < 8; n++) begin
+        counter_events();
+        clear_then_read(counter_address[n % 4], $urandom, any_strobe(n), counter_address[n % 4], 0);
+        check_all_counters();
+      end
+
+      // a write to DROP_COUNT changes nothing
+      counter_events();
+      axi_write(ADDR_DROP_COUNT, $urandom, 4'($urandom));
+      check_all_counters();
+
+      // A clear and an event in one core cycle. The evaluator issues on alternate core cycles
+      // from the end of the sweep, so the sweeps run after a core reset released on each phase.
+      for (int phase = 0; phase < 2; phase++) begin
+        drain();
+        core_reset_assert();
+        wait_core(20);
+        while ((core_cycle + 1) % 2 != phase)
+          @(posedge clk_core);
+        core_reset_release();
+        wait_rx_idle(4000);
+        counter_setup();
+        for (int c = 0; c < 4; c++)
+          clear_meets_event(c);
+      end
+
+      // The block cannot be driven to FFFFFFFFh in a simulation, and the bench does not reach
+      // inside it, so a clear from saturation is not exercised.
+      note("a clear of a saturated counter is not exercised");
+
+      // a clear cut off by rst_cfg_n is applied whole or not at all
+      for (int delay = 0; delay < 4; delay++) begin
+        int c;
+        longint kept;
+        longint cleared;
+        c = delay;
+        counter_events();
+        axi_read(counter_address[c], value);
+        kept = value;
+        cleared = model.events_of(c) - kept;
+        fork
+          axi_write_full(counter_address[c], $urandom, 4'($urandom), 0, resp, aborted);
+        join_none
+        wait (axi_writes_open == 1);
+        repeat (delay)
+          @(posedge clk_cfg);
+        cfg_reset_assert();
+        repeat (3)
+          @(posedge clk_cfg);
+        cfg_reset_release();
+        while (axi_busy)
+          @(posedge clk_cfg);
+        axi_read_full(counter_address[c], value, resp, aborted, 1'b0);
+        if (value == kept) begin
+          clear_generation[c]++;
+          model.set_count(c, kept);
+          model.cleared[c] = cleared;
+          model.count_late[c] = 0;
+          model.count_early[c] = 0;
+          model.count_settling[c] = 1'b0;
+        end else if (value != 0)
+          fail($sformatf("clear of %04h cut off by rst_cfg_n left %0d, neither %0d nor 0", counter_address[c], value, kept));
+        check_all_counters();
+      end
+
+      // a clear in the first cycle after rst_cfg_n ends
+      foreach (counter_address[c]) begin
+        counter_events();
+        cfg_reset_assert();
+        repeat (4)
+          @(posedge clk_cfg);
+        cfg_reset_release();
+        clear_then_read(counter_address[c], $urandom, any_strobe(c), counter_address[c], 0);
+        check_all_counters();
+      end
+
+      // a clear in the first cycle after rst_pcs_n ends
+      foreach (counter_address[c]) begin
+        counter_events();
+        pcs_reset_assert();
+        repeat (8)
+          @(posedge clk_pcs);
+        pcs_reset_release();
+        repeat (2)
+          @(posedge clk_pcs);
+        clear_then_read(counter_address[c], $urandom, any_strobe(c + 1), counter_address[c], 0);
+        check_all_counters();
+        counter_events();
+        check_all_counters();
+      end
+      check_register_file();
+
+      // a clear in the first cycle after the sweep that follows rst_core_n, with records dropped
+      foreach (counter_address[c]) begin
+        counter_events();
+        core_reset_assert();
+        wait_core(12);
+        for (int n = 0; n < 6; n++)
+          send(make_eieos(40 + n, 8'd1));
+        fork
+          clear_then_read(counter_address[c], $urandom, any_strobe(c + 2), counter_address[c], 0);
+        join_none
+        wait_core(30);
+        core_reset_release();
+        while (axi_busy)
+          @(posedge clk_cfg);
+        wait_rx_idle(4000);
+        check_all_counters();
+        axi_write(ADDR_DROP_COUNT, $urandom);
+        check_read(ADDR_DROP_COUNT);
+        counter_setup();
+        counter_events();
+        check_all_counters();
+      end
+
+      // other registers after the clears
+      foreach (counter_address[c])
+        clear_then_read(counter_address[c], $urandom, any_strobe(c), ADDR_DROP_COUNT, 0);
+      check_register_file();
+      for (int p = 0; p < 12; p++)
+        check_read(ADDR_PORT_CFG + 16'(4 * p));
+      foreach (timeout_ports[i])
+        check_port_context(timeout_ports[i]);
+    endtask
+
     task automatic wait_status_value(input int p, input bit [7:0] value, input int limit = 30000);
       int waited;
       waited = 0;
@@ -5096,21 +5583,13 @@ module vesoul_ltssm_tb;
       default:                                        tx_mode = TX_FREE;
     endcase
     sequences.power_on();
-    case (test_name)
-      "workload":     sequences.test_workload();
-      "latency":      sequences.test_latency();
-      "training":     sequences.test_training();
-      "malformed":    sequences.test_malformed();
-      "resets":       sequences.test_resets();
-      "collisions":   sequences.test_collisions();
-      "storm":        sequences.test_storm();
-      "backpressure": sequences.test_backpressure();
-      "registers":    sequences.test_registers();
-      "random":       sequences.test_random();
-      "timers":       sequences.test_timers();
-      "handshake":    sequences.test_handshake();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    sequences.run_test(test_name);
+    // a second test in the same run keeps the bench within its number of runs
+    if ($value$plusargs("then=%s", then_name)) begin
+      sequences.drain();
+      note($sformatf("test %s", then_name));
+      sequences.run_test(then_name);
+    end
     sequences.drain();
     if (error_count == 0)
       $display("BENCH PASS");
diff --git a/tb/vesoul_ref_model.sv b/tb/vesoul_ref_model.sv
index 5949b7d..44f6d84 100644
--- a/tb/vesoul_ref_model.sv
+++ b/tb/vesoul_ref_model.sv
@@ -92,6 +92,12 @@ package vesoul_ref_pkg;
   localparam bit [15:0] ADDR_EQ_LOG      = 16'h9800;
   localparam bit [31:0] ID_VALUE         = 32'h56534C31;
 
+  // the four counters that a write clears
+  localparam int COUNT_RECORDS   = 0;
+  localparam int COUNT_MALFORMED = 1;
+  localparam int COUNT_UNOWNED   = 2;
+  localparam int COUNT_TIMEOUTS  = 3;
+
   localparam bit [1:0] RESP_OKAY   = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
@@ -183,6 +189,10 @@ package vesoul_ref_pkg;
     longint    malformed_count;
     longint    unowned_count;
     longint    timeout_count;
+    longint    cleared[4];
+    longint    count_early[4];
+    longint    count_late[4];
+    bit        count_settling[4];
     longint    drop_low;
     longint    drop_high;
     bit        latency_zero;
@@ -243,6 +253,10 @@ package vesoul_ref_pkg;
       other.malformed_count = malformed_count;
       other.unowned_count = unowned_count;
       other.timeout_count = timeout_count;
+      other.cleared = cleared;
+      other.count_early = count_early;
+      other.count_late = count_late;
+      other.count_settling = count_settling;
       other.drop_low = drop_low;
       other.drop_high = drop_high;
       other.latency_zero = latency_zero;
@@ -282,6 +296,12 @@ package vesoul_ref_pkg;
       malformed_count = 0;
       unowned_count = 0;
       timeout_count = 0;
+      foreach (cleared[c]) begin
+        cleared[c] = 0;
+        count_early[c] = 0;
+        count_late[c] = 0;
+        count_settling[c] = 1'b0;
+      end
       latency_zero = 1'b1;
       for (int l = 0; l < LANES; l++) begin
         lane_ctx[l] = '0;
@@ -940,6 +960,78 @@ package vesoul_ref_pkg;
       end_steps(p, steps);
     endfunction
 
+    // counter access by index
+    function int counter_index(bit [15:0] address);
+      case (address)
+        ADDR_REC_COUNT: return COUNT_RECORDS;
+        ADDR_MALFORMED: return COUNT_MALFORMED;
+        ADDR_UNOWNED:   return COUNT_UNOWNED;
+        ADDR_TIMEOUTS:  return COUNT_TIMEOUTS;
+        default:        return -1;
+      endcase
+    endfunction
+
+    function longint count_of(int c);
+      case (c)
+        COUNT_RECORDS:   return rec_count;
+        COUNT_MALFORMED: return malformed_count;
+        COUNT_UNOWNED:   return unowned_count;
+        default:         return timeout_count;
+      endcase
+    endfunction
+
+    function void set_count(int c, longint value);
+      case (c)
+        COUNT_RECORDS:   rec_count = value;
+        COUNT_MALFORMED: malformed_count = value;
+        COUNT_UNOWNED:   unowned_count = value;
+        default:         timeout_count = value;
+      endcase
+    endfunction
+
+    // events since the last core reset, clears or not
+    function longint events_of(int c);
+      return cleared[c] + count_of(c);
+    endfunction
+
+    // The model takes an event a few cycles away from the block, so the bench widens the
+    // reading around a clear: count_late holds events taken just before it, and while
+    // count_settling is set every event taken since may still precede it in the block.
+    function void clear_counter(int c);
+      cleared[c] += count_of(c);
+      set_count(c, 0);
+      if (c == COUNT_RECORDS)
+        rec_count_slack = 0;
+      count_early[c] = 0;
+      count_late[c] = 0;
+      count_settling[c] = 1'b0;
+    endfunction
+
+    function read_expectation counter_read(int c);
+      read_expectation expectation;
+      longint low;
+      longint high;
+      expectation = new();
+      expectation.care = '1;
+      expectation.resp = RESP_OKAY;
+      expectation.any_resp = 1'b0;
+      high = count_of(c) + count_late[c];
+      low = count_settling[c] ? 0 : count_of(c) - count_early[c];
+      if (c == COUNT_RECORDS)
+        low -= rec_count_slack;
+      if (low < 0)
+        low = 0;
+      if (high > 64'hFFFF_FFFF)
+        high = 64'hFFFF_FFFF;
+      if (low > 64'hFFFF_FFFF)
+        low = 64'hFFFF_FFFF;
+      expectation.data = 32'(high);
+      expectation.ranged = low != high;
+      expectation.low = low;
+      expectation.high = high;
+      return expectation;
+    endfunction
+
     // register writes, true when the address is mapped
     function bit write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, longint now, longint tag,
                        output bit any_response);
@@ -948,10 +1040,16 @@ package vesoul_ref_pkg;
       any_response = 1'b0;
       if (address[1:0] != 2'b00)
         return 1'b0;
-      if (address == ADDR_ID || (address >= ADDR_REC_COUNT && address <= ADDR_TIMEOUTS && address != ADDR_LATENCY_MAX)) begin
+      if (address == ADDR_ID) begin
         any_response = 1'b1;
         return 1'b1;
       end
+      if (address == ADDR_DROP_COUNT)
+        return 1'b1;
+      if (counter_index(address) >= 0) begin
+        clear_counter(counter_index(address));
+        return 1'b1;
+      end
       case (address)
         ADDR_FINE_TICK: begin
           fine_tick = merge_bytes({16'd0, fine_tick}, data, strobe) & 32'hFFFF;
@@ -1060,14 +1158,8 @@ package vesoul_ref_pkg;
         ADDR_NFTS:        begin expectation.data = nfts; return expectation; end
         ADDR_EQ_FS_LF:    begin expectation.data = eq_fs_lf; return expectation; end
         ADDR_FOM_TARGET:  begin expectation.data = fom_target; return expectation; end
-        ADDR_REC_COUNT: begin
-          expectation.ranged = 1'b1;
-          expectation.low = rec_count - rec_count_slack;
-          expectation.high = rec_count;
-          return expectation;
-        end
-        ADDR_MALFORMED:   begin expectation.data = 32'(malformed_count); return expectation; end
-        ADDR_UNOWNED:     begin expectation.data = 32'(unowned_count); return expectation; end
+        ADDR_REC_COUNT, ADDR_MALFORMED, ADDR_UNOWNED, ADDR_TIMEOUTS:
+          return counter_read(counter_index(address));
         ADDR_DROP_COUNT: begin
           expectation.ranged = 1'b1;
           expectation.low = drop_low > 65535 ? 65535 : drop_low;
@@ -1079,7 +1171,6 @@ package vesoul_ref_pkg;
           expectation.care = latency_zero ? 32'hFFFF_FFFF : 32'hFFFF_FF00;
           return expectation;
         end
-        ADDR_TIMEOUTS:    begin expectation.data = 32'(timeout_count); return expectation; end
         default: ;
       endcase
       if (address >= ADDR_T_DETECT && address <= ADDR_T_DETECT + 16'h18) begin
