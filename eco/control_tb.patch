--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,6 +83,20 @@
        cfg resets of 6 cycles at points of a clear, a clear in the first access after each kind of reset
      - every counter 0 after a core reset, port events taken from the first ready cycle after it kept, the counters all
        cleared or all untouched after a cfg reset, no second clear, a write with bit 0 clear ignored after a cfg reset
+   * - ``+test=config +control``
+     - after the config run's own cases, in the same run (release 2.2 only; a configuration names at most 12 runs):
+       identity weights with s = 0 and medians brought near 2^16, tones above M x 2^t by a quarter with CONTROL.bypass
+       set and clear, a CONTROL write after a tone's first sample with the next tone right behind it, 13 writes whose
+       execution falls 24 cycles before to 24 cycles after a first sample, readouts around and during bypassed tones,
+       a counter clear, a cfg reset and two core resets. Then 17 core resets meet CONTROL writes of 1 made with bypass
+       clear, whose execution falls 32 cycles before to 4 cycles after the reset's assertion or 8 cycles before to 4
+       cycles after its release, each followed by an outlier tone.
+     - CONTROL reset value, read-back, bits 31 to 1 and address bits 1 and 0 ignored, writes to CONFIG, COUNTER_CLEAR,
+       0x0030 and 0x0038 leaving it, bypassed outliers in the record and in UPDATE_TONES with the median stepping,
+       dropped and stray samples unchanged, the open tone keeping its value, both values taken by tones in flight,
+       bypass kept by a counter clear and a cfg reset, and cleared by a core reset even right after a CONTROL write.
+       A write acknowledged during the reset must be lost and one acknowledged after it kept, with the outlier in
+       UPDATE_TONES, and the run fails unless both outcomes are seen.
 
 All twelve runs take about 8 s together on the RTL. Fields that the block must ignore carry random values: the subband of
 every sample after a tone's first, the data of the three valid/ready ports while valid is low (in every run but the
@@ -136,6 +150,10 @@
 - A CONFIG write is applied to the model when ``cfg_ack`` rises. The bench raises each write just after a tone's first
   sample, and a first sample taken while a CONFIG write that changes the fields is in flight fails the run, because that
   tone's fields would be unknown.
+- A CONTROL write is also applied to the model when ``cfg_ack`` rises. A tone whose first sample is taken while a write
+  of the other value is in flight may take either value. The model holds both records of such a tone, and the next read
+  of OUTLIER_TONES or UPDATE_TONES at a quiet point keeps the one that the block took. The run reads them before any
+  readout of that subband or any further tone of it.
 - An access that meets one of the 100-cycle core resets is judged by the cycle of its acknowledge. Acknowledged while
   ``core_rst_n`` is low, it was executed before the reset: a read returns the value before the reset and a write is lost.
   Acknowledged later, it was executed after the reset. An access that meets one of the short core resets is judged by the
--- a/tb/nie_model.sv
+++ b/tb/nie_model.sv
@@ -21,6 +21,7 @@
   localparam logic [15:0] ADDR_WGT_LONG = 16'h0024;
   localparam logic [15:0] ADDR_OUTLIER_TONES = 16'h0028;
   localparam logic [15:0] ADDR_UPDATE_TONES = 16'h002C;
+  localparam logic [15:0] ADDR_CONTROL = 16'h0034;
   localparam logic [15:0] ADDR_MEDIAN = 16'h0040;
 
   localparam logic [31:0] ID_VALUE = {16'h4E49, 8'(BEAMS), 8'h01};
@@ -45,6 +46,11 @@
     int cfg_k;
     int cfg_p;
     int cfg_t;
+    bit cfg_bypass;
+
+    // CONTROL write raised and not yet applied
+    bit bypass_pending;
+    bit bypass_next;
 
     // weight sets
     logic [127:0] weights[2][BEATS];
@@ -65,6 +71,8 @@
     int tone_k;
     int tone_p;
     int tone_t;
+    bit tone_bypass;
+    bit tone_either;
     int tone_i[ANTENNAS];
     int tone_q[ANTENNAS];
 
@@ -73,6 +81,13 @@
     int entry_i[SUBBANDS][ENTRIES];
     int entry_q[SUBBANDS][ENTRIES];
 
+    // a decided tone that may have taken either bypass value, with the record of the outcome not chosen
+    bit either_open;
+    bit either_outlier;
+    int either_subband;
+    int either_i[ENTRIES];
+    int either_q[ENTRIES];
+
     // counters
     int noset_tones;
     int frame_errors;
@@ -103,6 +118,8 @@
       cfg_k = 4;
       cfg_p = 4;
       cfg_t = 4;
+      cfg_bypass = 0;
+      either_open = 0;
       set_active = 0;
       active_set = 1;
       idle_set = 0;
@@ -141,6 +158,7 @@
     // registers
     function void reg_write(logic [15:0] addr, logic [31:0] data);
       if ({addr[15:2], 2'b00} == ADDR_COUNTER_CLEAR && data[0]) clear_counters();
+      if ({addr[15:2], 2'b00} == ADDR_CONTROL) cfg_bypass = data[0];
       if ({addr[15:2], 2'b00} != ADDR_CONFIG) return;
       cfg_s = int'(data[3:0]);
       cfg_k = int'(data[6:4]) + 1;
@@ -175,6 +193,7 @@
         ADDR_WGT_LONG: return 32'(wgt_long);
         ADDR_OUTLIER_TONES: return 32'(outlier_tones);
         ADDR_UPDATE_TONES: return 32'(update_tones);
+        ADDR_CONTROL: return {31'h0, cfg_bypass};
         default: return 32'h0;
       endcase
     endfunction
@@ -227,6 +246,8 @@
       tone_k = cfg_k;
       tone_p = cfg_p;
       tone_t = cfg_t;
+      tone_bypass = cfg_bypass;
+      tone_either = bypass_pending && bypass_next != cfg_bypass;
       tone_noset = !set_active;
       if (tone_noset) noset_tones = count_up(noset_tones);
     endfunction
@@ -290,13 +311,14 @@
       last_energy = energy;
       last_median = m;
       last_subband = tone_subband;
-      last_outlier = energy > (m << tone_t);
+      last_outlier = energy > (m << tone_t) && !tone_bypass;
       last_tone_cycle[tone_subband] = cycle;
       step = m >> tone_p;
       if (step < 1) step = 1;
       if (energy > m) median[tone_subband] = (m + step > MEDIAN_MAX) ? MEDIAN_MAX : m + step;
       else if (energy < m) median[tone_subband] = (m - step < 0) ? 0 : m - step;
 
+      if (tone_either && energy > (m << tone_t)) hold_either(tone_subband, tone_k);
       if (last_outlier) begin
         outlier_tones = count_up(outlier_tones);
         return;
@@ -323,6 +345,45 @@
       end
     endfunction
 
+    // either holds the record before the tone, or after it when the tone is an outlier
+    function void hold_either(int subband, int k);
+      either_open = 1;
+      either_outlier = last_outlier;
+      either_subband = subband;
+      for (int n = 0; n < ENTRIES; n++) begin
+        either_i[n] = entry_i[subband][n];
+        either_q[n] = entry_q[subband][n];
+      end
+      if (!last_outlier) return;
+      update_record(subband, k);
+      swap_either();
+    endfunction
+
+    function void swap_either();
+      int held;
+      for (int n = 0; n < ENTRIES; n++) begin
+        held = entry_i[either_subband][n];
+        entry_i[either_subband][n] = either_i[n];
+        either_i[n] = held;
+        held = entry_q[either_subband][n];
+        entry_q[either_subband][n] = either_q[n];
+        either_q[n] = held;
+      end
+    endfunction
+
+    // the block took the other bypass value
+    function void take_either();
+      swap_either();
+      if (either_outlier) begin
+        outlier_tones--;
+        update_tones = count_up(update_tones);
+      end else begin
+        update_tones--;
+        outlier_tones = count_up(outlier_tones);
+      end
+      either_open = 0;
+    endfunction
+
     // readout snapshot of subband m as {q, i} words, entry n at index n
     function void snapshot(int subband, ref logic [47:0] record[ENTRIES]);
       for (int n = 0; n < ENTRIES; n++)
--- a/tb/nie_tb.sv
+++ b/tb/nie_tb.sv
@@ -411,6 +411,30 @@
     access_applied = 1'b1;
   endfunction
 
+  // tones whose first sample met a CONTROL write, by the value they took (before the write, written)
+  int either_taken[2] = '{0, 0};
+  int either_last = -1;
+
+  // a read of OUTLIER_TONES or UPDATE_TONES at a quiet point settles such a tone's bypass
+  function bit settle_bypass(logic [15:0] addr, logic [31:0] seen, logic [31:0] expected);
+    logic [31:0] other;
+    if (!model.either_open || $isunknown(seen)) return 1'b0;
+    if (addr == ADDR_OUTLIER_TONES) other = model.either_outlier ? expected - 1 : expected + 1;
+    else if (addr == ADDR_UPDATE_TONES) other = model.either_outlier ? expected + 1 : expected - 1;
+    else return 1'b0;
+    if (seen == expected) begin
+      model.either_open = 1'b0;
+      either_taken[0]++;
+      either_last = 0;
+      return 1'b0;
+    end
+    if (seen != other) return 1'b0;
+    model.take_either();
+    either_taken[1]++;
+    either_last = 1;
+    return 1'b1;
+  endfunction
+
   // a read at a quiet point settles the tones counted on either side of the last clear
   function bit settle_median_count(logic [15:0] addr, logic [31:0] seen, logic [31:0] expected);
     if ($isunknown(seen)) return 1'b0;
@@ -927,6 +951,10 @@
         config_write_inflight = 1'b1;
         config_write_value = wdata;
       end
+      if (write && word == ADDR_CONTROL) begin
+        model.bypass_pending = 1'b1;
+        model.bypass_next = wdata[0];
+      end
 
       outcome = OUTCOME_NORMAL;
       waited = 0;
@@ -969,6 +997,7 @@
         unresolved_wdata = wdata;
       end
       config_write_inflight = 1'b0;
+      model.bypass_pending = 1'b0;
       cfg_req_next = 1'b0;
 
       if (outcome == OUTCOME_NORMAL || outcome == OUTCOME_BEFORE_RESET || outcome == OUTCOME_AFTER_RESET) begin
@@ -1027,6 +1056,7 @@
         return;
       end
       if (settle_median_count(addr, rdata, expected)) expected = rdata;
+      else if (settle_bypass(addr, rdata, expected)) expected = rdata;
       if (rdata !== expected) fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", addr, rdata, expected));
       else reads_compared++;
     endtask
@@ -1240,6 +1270,9 @@
       reg_check(ADDR_STATUS);
     endtask
 
+    // +control runs the CONTROL cases after the run's own, so that they count among the level's runs
+    bit control_chained;
+
     task finish_run(int min_entries, int min_reads);
       wait_cycles(10);
       $display("test %s seed %0d: %0d cycles, %0d samples, %0d beats, %0d readouts, %0d entries and %0d registers compared",
@@ -1250,6 +1283,10 @@
         fail($sformatf("only %0d entries compared, at least %0d needed", entries_compared, min_entries));
       if (reads_compared < min_reads)
         fail($sformatf("only %0d register reads compared, at least %0d needed", reads_compared, min_reads));
+      if ($test$plusargs("control") && !control_chained) begin
+        control_chained = 1;
+        test_control();
+      end
       if (errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL");
       $finish;
@@ -2270,6 +2307,308 @@
       finish_run(ENTRIES * 2, 150);
     endtask
 
+    // CONTROL.bypass
+
+    // a tone above M x 2^t by a quarter, so it stays above the limit for a few queued tones of the subband at p = 8
+    task push_outlier(int subband, longint not_before = 0);
+      longint limit;
+      limit = model.median[subband] << model.cfg_t;
+      fill_energy(limit + limit / 4 + rand_int(1, 1000));
+      push_tone(subband, 1'b0, 0, 0, not_before);
+    endtask
+
+    task check_tone_counts(int outliers, int updates, string what);
+      if (model.outlier_tones != outliers || model.update_tones != updates)
+        fail($sformatf("%s: the model holds %0d outliers and %0d updates, expected %0d and %0d", what,
+                       model.outlier_tones, model.update_tones, outliers, updates));
+      reg_check(ADDR_OUTLIER_TONES);
+      reg_check(ADDR_UPDATE_TONES);
+    endtask
+
+    // identity set with s = 0 and the medians of subbands 0 to 3 brought near 2^16
+    task control_setup();
+      activate_set(WEIGHTS_IDENTITY, 15);
+      cfg_write_reg(ADDR_CONFIG, config_word(0, 4, 1, 2));
+      fill_zero();
+      for (int m = 0; m < 4; m++) repeat (12) push_tone(m, 1'b0);
+      wait_samples();
+      cfg_write_reg(ADDR_CONFIG, config_word(0, 3, 8, 2));
+    endtask
+
+    // tone a opens, CONTROL is written, tone b follows a back to back and opens in a's tail
+    task control_during_tone(bit value);
+      int outliers;
+      int updates;
+      int seen;
+      longint second;
+      outliers = model.outlier_tones;
+      updates = model.update_tones;
+      seen = first_samples;
+      push_outlier(1);
+      push_outlier(1);
+      while (first_samples == seen) @(core_tick);
+      cfg_write_reg(ADDR_CONTROL, {31'(rand64()), value});
+      while (first_samples < seen + 2) @(core_tick);
+      second = tone_starts[tone_starts.size() - 1];
+      if (last_ack_cycle >= second)
+        fail($sformatf("the CONTROL write acknowledged in cycle %0d met the first sample of the second tone in cycle %0d",
+                       last_ack_cycle, second));
+      wait_idle(300);
+      if (value) check_tone_counts(outliers + 1, updates + 1, "bypass set during a tone");
+      else check_tone_counts(outliers + 1, updates + 1, "bypass cleared during a tone");
+      push_request(1);
+      wait_readouts();
+    endtask
+
+    // a CONTROL write raised so that a tone's first sample is offered offset cycles from its execution
+    task control_in_flight(int offset);
+      longint execute_at;
+      longint first;
+      int outliers;
+      int updates;
+      bit value;
+      string outcome;
+      wait_idle(300);
+      value = !model.cfg_bypass;
+      outliers = model.outlier_tones;
+      updates = model.update_tones;
+      raise_write(ADDR_CONTROL, {31'(rand64()), value}, execute_at);
+      push_outlier(2, execute_at + offset);
+      wait_samples();
+      first = tone_starts[tone_starts.size() - 1];
+      wait_access();
+      wait_idle(300);
+      either_last = -1;
+      reg_check(ADDR_OUTLIER_TONES);
+      reg_check(ADDR_UPDATE_TONES);
+      if (model.either_open) fail("the tone that met a CONTROL write took neither outcome");
+      if (model.outlier_tones + model.update_tones != outliers + updates + 1)
+        fail("the tone that met a CONTROL write was not counted once");
+      outcome = "outside the write";
+      if (either_last == 0) outcome = "kept the value before";
+      if (either_last == 1) outcome = "took the written value";
+      $display("CONTROL write of %0d executed in cycle %0d, first sample in cycle %0d: %s", value, execute_at, first,
+               outcome);
+      push_request(2);
+      wait_readouts();
+    endtask
+
+    // a CONTROL write of 1 placed so that the port's timing puts its execution offset cycles after the cycle in which
+    // core_rst_n is seen low, or seen high again when at_release is set
+    task control_write_reset(int offset, bit at_release, inout int outcomes[3]);
+      longint execute_at;
+      longint acknowledged;
+      longint placed;
+      int outliers;
+      int updates;
+      int kind;
+      string outcome;
+      cfg_write_reg(ADDR_CONTROL, {31'(rand64()), 1'b0});
+      if (at_release) begin
+        core_reset_begin();
+        wait_cycles(100);
+        raise_write(ADDR_CONTROL, {31'(rand64()), 1'b1}, execute_at);
+        wait_until(execute_at - offset - 2);
+        core_reset_end();
+      end else begin
+        raise_write(ADDR_CONTROL, {31'(rand64()), 1'b1}, execute_at);
+        wait_until(execute_at - offset - 2);
+        core_reset_pulse(100);
+      end
+      wait_access();
+      acknowledged = last_ack_cycle;
+      placed = execute_at - (at_release ? reset_rise_cycle : reset_fall_cycle);
+      if (placed != offset)
+        fail($sformatf("CONTROL write placed %0d cycles from the reset's edge, wanted %0d", placed, offset));
+      wait_cycles(CLEAR_CYCLES + 20);
+      reg_check(ADDR_CONTROL);
+
+      kind = model.cfg_bypass ? 2 : (acknowledged >= reset_fall_cycle ? 1 : 0);
+      outcomes[kind]++;
+      outcome = "acknowledged before the reset";
+      if (kind == 1) outcome = "lost";
+      if (kind == 2) outcome = "kept";
+      $display("CONTROL write of 1 due %0d cycles from the reset's %s in cycle %0d, core_rst_n low in cycles %0d to %0d, acknowledged in cycle %0d: %s",
+               offset, at_release ? "release" : "assertion", execute_at, reset_fall_cycle, reset_rise_cycle - 1,
+               acknowledged, outcome);
+
+      control_setup();
+      outliers = model.outlier_tones;
+      updates = model.update_tones;
+      push_outlier(0);
+      wait_idle(300);
+      if (kind == 2) check_tone_counts(outliers, updates + 1, "outlier after a kept CONTROL write");
+      else check_tone_counts(outliers + 1, updates, "outlier after a CONTROL write cleared by a core reset");
+      push_request(0);
+      wait_readouts();
+    endtask
+
+    task test_control();
+      int offsets[] = '{-24, -14, -8, -4, -2, -1, 0, 1, 2, 4, 8, 14, 24};
+      int assertion_offsets[] = '{-32, -20, -12, -6, -4, -2, -1, 0, 1, 2, 4};
+      int release_offsets[] = '{-8, -1, 0, 1, 2, 4};
+      int reset_writes[3] = '{0, 0, 0};
+      int outliers;
+      int updates;
+      int trial;
+      watchdog_cycles = 300000;
+      bring_up();
+
+      note("CONTROL reset value, read-back and unused bits");
+      reg_check(ADDR_CONTROL);
+      cfg_write_reg(ADDR_CONTROL, 32'h0000_0001);
+      reg_check(ADDR_CONTROL);
+      reg_check(ADDR_CONFIG);
+      reg_check(16'h0030);
+      reg_check(16'h0038);
+      cfg_write_reg(ADDR_CONTROL, 32'hFFFF_FFFF);
+      reg_check(ADDR_CONTROL);
+      cfg_write_reg(ADDR_CONTROL, 32'hFFFF_FFFE);
+      reg_check(ADDR_CONTROL);
+      cfg_write_reg(ADDR_CONTROL + 16'h3, 32'h0000_0001);
+      reg_check(ADDR_CONTROL + 16'h2);
+      note("writes elsewhere leave CONTROL, and a CONTROL write leaves CONFIG");
+      cfg_write_reg(ADDR_CONFIG, config_word(0, 1, 1, 1));
+      cfg_write_reg(16'h0030, 32'h0000_0000);
+      cfg_write_reg(16'h0038, 32'hFFFF_FFFE);
+      cfg_write_reg(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
+      reg_check(ADDR_CONTROL);
+      cfg_write_reg(ADDR_CONTROL, 32'h0000_0000);
+      cfg_write_reg(ADDR_CONFIG, config_word(1, 4, 4, 4));
+      cfg_write_reg(16'h0030, 32'hFFFF_FFFF);
+      cfg_write_reg(16'h0038, 32'h0000_0001);
+      cfg_write_reg(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFF);
+      reg_check(ADDR_CONTROL);
+      reg_check(ADDR_CONFIG);
+      reg_check(16'h0030);
+      reg_check(16'h0038);
+
+      control_setup();
+
+      note("outliers with bypass set update the record and count in UPDATE_TONES");
+      cfg_write_reg(ADDR_CONTROL, 32'h0000_0001);
+      outliers = model.outlier_tones;
+      updates = model.update_tones;
+      repeat (3) push_outlier(0);
+      fill_random(30);
+      push_tone(0, 1'b0);
+      note("a dropped tone and stray samples with bypass set");
+      push_outlier(0);
+      for (int n = 0; n < 30; n++) void'(sample_queue.pop_back());
+      push_sample(1, -1, 0, 1'b0, 1'b1, 1'b0);
+      for (int n = 0; n < 3; n++) push_sample(n, n, 0, 1'b0, 1'b0, 1'b0);
+      wait_idle(300);
+      check_tone_counts(outliers, updates + 4, "bypass set");
+      reg_check(ADDR_FRAME_ERRORS);
+      reg_check(ADDR_STRAY_SAMPLES);
+      reg_check(ADDR_MEDIAN);
+      push_request(0);
+      wait_readouts();
+
+      note("bypass cleared: the same tones are outliers again");
+      cfg_write_reg(ADDR_CONTROL, 32'h0000_0000);
+      repeat (2) push_outlier(0);
+      wait_idle(300);
+      check_tone_counts(outliers + 2, updates + 4, "bypass cleared");
+      reg_check(ADDR_MEDIAN);
+      push_request(0);
+      wait_readouts();
+
+      note("CONTROL written during a tone");
+      for (int n = 0; n < 4; n++) control_during_tone(n % 2 == 0);
+
+      note("CONTROL writes in flight at a tone's first sample");
+      foreach (offsets[n]) control_in_flight(offsets[n]);
+      $display("tones that met a CONTROL write: %0d kept the value before it, %0d took the written value",
+               either_taken[0], either_taken[1]);
+      if (either_taken[0] == 0 || either_taken[1] == 0)
+        fail("the in-flight writes did not give both outcomes");
+
+      note("readouts of a subband while its bypassed outliers arrive");
+      cfg_write_reg(ADDR_CONTROL, 32'h0000_0001);
+      wait_idle(300);
+      request_bins = '{default: 0};
+      trial = 0;
+      while ((request_bins[0] == 0 || request_bins[1] == 0 || request_bins[2] == 0) && trial < 24) begin
+        push_outlier(3);
+        while (sample_queue.size() > trial % 3) @(core_tick);
+        wait_cycles((trial / 3) % 2);
+        push_request(3);
+        wait_readouts();
+        request_bins[readout_h < last_tone_end ? 0 : (readout_h == last_tone_end ? 1 : 2)]++;
+        wait_cycles(rand_int(0, 200));
+        trial++;
+      end
+      $display("requests before, at and after a bypassed tone's last sample: %p", request_bins);
+      if (request_bins[0] == 0 || request_bins[1] == 0 || request_bins[2] == 0)
+        fail("readout requests did not meet a bypassed tone's last sample before, at and after it");
+      note("bypassed outliers fed in every cycle while the subband is read back to back");
+      for (int n = 0; n < 6; n++) begin
+        push_outlier(3);
+        push_request(3);
+      end
+      wait_idle(300);
+      reg_check(ADDR_OUTLIER_TONES);
+      reg_check(ADDR_UPDATE_TONES);
+
+      note("a counter clear and a cfg reset keep bypass");
+      wait_idle();
+      cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word());
+      reg_check(ADDR_CONTROL);
+      outliers = model.outlier_tones;
+      updates = model.update_tones;
+      push_outlier(0);
+      wait_idle(300);
+      check_tone_counts(outliers, updates + 1, "bypass after a counter clear");
+      @(cfg_tick);
+      cfg_rst_next = 1'b0;
+      repeat (6) @(cfg_tick);
+      cfg_rst_next = 1'b1;
+      repeat (8) @(cfg_tick);
+      reg_check(ADDR_CONTROL);
+      push_outlier(0);
+      wait_idle(300);
+      check_tone_counts(outliers, updates + 2, "bypass after a cfg reset");
+      push_request(0);
+      wait_readouts();
+
+      note("a core reset clears bypass");
+      core_reset_pulse(100);
+      wait_cycles(CLEAR_CYCLES + 20);
+      reg_check(ADDR_CONTROL);
+      reg_check(ADDR_CONFIG);
+      cfg_write_reg(ADDR_CONTROL, 32'h0000_0001);
+      fill_random(300);
+      push_tone(0, 1'b0);
+      wait_idle(300);
+      reg_check(ADDR_NOSET_TONES);
+      check_tone_counts(0, 0, "bypass with no active set");
+      note("a core reset after a CONTROL write, with no access between them");
+      cfg_write_reg(ADDR_CONTROL, 32'h0000_0001);
+      core_reset_pulse(100);
+      wait_cycles(CLEAR_CYCLES + 20);
+      reg_check(ADDR_CONTROL);
+      control_setup();
+      outliers = model.outlier_tones;
+      updates = model.update_tones;
+      push_outlier(0);
+      wait_idle(300);
+      check_tone_counts(outliers + 1, updates, "outlier after a core reset");
+      for (int m = 0; m < 4; m++) push_request(m);
+      wait_idle(100);
+      check_registers();
+      reg_check(ADDR_CONTROL);
+
+      note("CONTROL writes met by a core reset's assertion and release");
+      foreach (assertion_offsets[n]) control_write_reset(assertion_offsets[n], 1'b0, reset_writes);
+      foreach (release_offsets[n]) control_write_reset(release_offsets[n], 1'b1, reset_writes);
+      $display("CONTROL writes met by a core reset: %0d acknowledged before it, %0d lost, %0d kept", reset_writes[0],
+               reset_writes[1], reset_writes[2]);
+      if (reset_writes[1] == 0 || reset_writes[2] == 0)
+        fail("the CONTROL writes met by a core reset were not both lost and kept");
+      finish_run(ENTRIES * 30, 80);
+    endtask
+
   endclass
 
   bench_runs runs;
@@ -2307,6 +2646,7 @@
       "config": runs.test_config();
       "counter_clear": runs.test_counter_clear();
       "counter_clear_reset": runs.test_counter_clear_reset();
+      "control": runs.test_control();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
