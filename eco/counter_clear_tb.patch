diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -70,8 +70,21 @@
        and unlisted addresses
      - each tone computed with the fields in force at its first sample (DR-08), p = 0 read back as 1, address bits 1 and 0
        ignored
+   * - ``+test=counter_clear``
+     - clears met by a stream of framing faults, stray samples and one-beat loads or by the last beat of a 129-beat load,
+       with no active set and with one, repeated until every port counter is covered (18 clears with seed 1), writes of
+       0x000C with bit 0 clear, ten back-to-back clears among 40 tones with outliers, loads and readouts, then 65,540
+       stray samples and one-beat loads
+     - a count of every port counter one edge before, on and one edge after a clear's edge, a two-tone drop on that edge,
+       the read in the access after a clear, bits 31 to 1 and address bits 1 and 0 ignored, CONFIG, STATUS, the medians
+       and the records unchanged, STRAY_SAMPLES, SLOT_ERRORS and WGT_SHORT cleared at 0xFFFF and counting again
+   * - ``+test=counter_clear_reset``
+     - 13 core resets of 100 cycles at points of a clear in flight, from the cycle the request rises to its acknowledge, 7
+       cfg resets of 6 cycles at points of a clear, a clear in the first access after each kind of reset
+     - every counter 0 after a core reset, port events taken from the first ready cycle after it kept, the counters all
+       cleared or all untouched after a cfg reset, no second clear, a write with bit 0 clear ignored after a cfg reset
 
-All ten runs take about 6 s together on the RTL. Fields that the block must ignore carry random values: the subband of
+All twelve runs take about 8 s together on the RTL. Fields that the block must ignore carry random values: the subband of
 every sample after a tone's first, the data of the three valid/ready ports while valid is low (in every run but the
 workload), and the write data of a read.
 
@@ -105,6 +118,10 @@
    * - registers
      - ID, CONFIG and unlisted addresses at any time; STATUS, the counters and the medians at quiet points, 1,000 cycles after
        the last transfer
+   * - counter clear
+     - a port counter's event counted at or before the clear's edge is lost and a later one kept, as read in the first
+       access that meets no count. OUTLIER_TONES and UPDATE_TONES may also hold any tone decided in the 1,000 cycles
+       before the last clear. Every port counter has met a clear one edge before, on and one edge after its count.
    * - throughput
      - ``FIGURE tone_cycles`` at most 128, and exactly 128 cycles a tone in the burst run, which has no readouts, across
        swaps too. The figure alone cannot show a swap's cost, because it allows 70 cycles for each readout.
@@ -125,12 +142,23 @@
   for an earlier acknowledge to complete.
 - An access in flight during a cfg reset is abandoned by the master, and it never changes a field.
 - A stray sample that carries ``smp_slot`` counts in both STRAY_SAMPLES and SLOT_ERRORS.
+- The bench takes the edge at which the core executes an access from the port, as the third core_clk edge after the
+  second cfg_clk edge with ``cfg_req`` high. A clear goes into the model ahead of the transfers of the cycle before that
+  edge, because the port counters count two edges after a transfer.
+- An access raised within five cfg_clk cycles of a cfg reset's release has no known edge. A clear then is applied at its
+  acknowledge and must meet no port transfer. A clear met by a core reset is covered by the reset.
+- OUTLIER_TONES and UPDATE_TONES count at an edge that the interface does not give, so a tone decided in the 1,000
+  cycles before a clear may fall on either side of it. The first read at a quiet point settles the number.
+- A clear met by a cfg reset before its edge is judged by the eight counters read next, which must all read as before or
+  all read 0.
 
 Not checked
 -----------
 
 Counters and medians read during traffic, the saturation of NOSET_TONES, WGT_LONG, OUTLIER_TONES and UPDATE_TONES, and the
-scan ports. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not read because it carries the chains in a
+scan ports. The edge at which a clear meets OUTLIER_TONES and UPDATE_TONES is not checked. On the RTL every clear met by a
+cfg reset has cleared the counters, because the bench raises no request while it holds ``cfg_rst_n`` low. The untouched
+outcome is accepted but has not been seen. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not read because it carries the chains in a
 netlist. Unknown values on the readies, ``rdo_valid`` and ``cfg_ack`` fail a run only under a four-state simulator.
 
 Running by hand
diff -ru a/tb/nie_model.sv b/tb/nie_model.sv
--- a/tb/nie_model.sv
+++ b/tb/nie_model.sv
@@ -12,6 +12,7 @@
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONFIG = 16'h0004;
   localparam logic [15:0] ADDR_STATUS = 16'h0008;
+  localparam logic [15:0] ADDR_COUNTER_CLEAR = 16'h000C;
   localparam logic [15:0] ADDR_NOSET_TONES = 16'h0010;
   localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0014;
   localparam logic [15:0] ADDR_STRAY_SAMPLES = 16'h0018;
@@ -119,6 +120,10 @@
           entry_q[m][n] = 0;
         end
       end
+      clear_counters();
+    endfunction
+
+    function void clear_counters();
       noset_tones = 0;
       frame_errors = 0;
       stray_samples = 0;
@@ -135,6 +140,7 @@
 
     // registers
     function void reg_write(logic [15:0] addr, logic [31:0] data);
+      if ({addr[15:2], 2'b00} == ADDR_COUNTER_CLEAR && data[0]) clear_counters();
       if ({addr[15:2], 2'b00} != ADDR_CONFIG) return;
       cfg_s = int'(data[3:0]);
       cfg_k = int'(data[6:4]) + 1;
@@ -160,6 +166,7 @@
         ADDR_ID: return ID_VALUE;
         ADDR_CONFIG: return config_value();
         ADDR_STATUS: return status_value();
+        ADDR_COUNTER_CLEAR: return 32'h0;
         ADDR_NOSET_TONES: return 32'(noset_tones);
         ADDR_FRAME_ERRORS: return 32'(frame_errors);
         ADDR_STRAY_SAMPLES: return 32'(stray_samples);
diff -ru a/tb/nie_tb.sv b/tb/nie_tb.sv
--- a/tb/nie_tb.sv
+++ b/tb/nie_tb.sv
@@ -276,6 +276,234 @@
   bit status_base_known = 1'b0;
   bit status_base = 1'b0;
 
+  // register access tracker
+  localparam int COUNT_DELAY = 2;
+  localparam int CATEGORIES = 7;
+  localparam int EVENT_NOSET = 0;
+  localparam int EVENT_FRAME = 1;
+  localparam int EVENT_FRAME_PAIR = 2;
+  localparam int EVENT_STRAY = 3;
+  localparam int EVENT_SLOT = 4;
+  localparam int EVENT_SHORT = 5;
+  localparam int EVENT_LONG = 6;
+
+  typedef struct {
+    int category;
+    longint at;
+  } count_item_t;
+
+  typedef struct {
+    longint cycle;
+    bit outlier;
+  } decided_item_t;
+
+  longint core_edge_ps = 0;
+  longint core_period_ps = 0;
+  longint cfg_edge_ps = 0;
+  longint cfg_period_ps = 0;
+  int cfg_high_edges = 0;
+  int accesses_raised = 0;
+  bit access_tracking = 1'b0;
+  bit access_write = 1'b0;
+  logic [15:0] access_addr = '0;
+  logic [31:0] access_wdata = '0;
+  int access_req_edges = 0;
+  longint access_second_edge_ps = NEVER;
+  int access_core_edges = 0;
+  longint access_predicted = NEVER;
+  longint access_edge = NEVER;
+  bit access_timed = 1'b0;
+  bit access_core_reset = 1'b0;
+  bit access_cfg_reset = 1'b0;
+  bit access_applied = 1'b0;
+  int access_transfers = 0;
+
+  bit clear_unresolved = 1'b0;
+  logic [15:0] unresolved_addr = '0;
+  logic [31:0] unresolved_wdata = '0;
+  int clears_applied = 0;
+  int maybe_outliers = 0;
+  int maybe_updates = 0;
+  decided_item_t decided_tones[$];
+  count_item_t recent_counts[$];
+  longint last_count_edge = NEVER;
+  int edge_hits[CATEGORIES][3] = '{default: '{default: 0}};
+  int port_counts[6];
+
+  function string category_name(int category);
+    case (category)
+      EVENT_NOSET: return "NOSET_TONES";
+      EVENT_FRAME: return "FRAME_ERRORS";
+      EVENT_FRAME_PAIR: return "FRAME_ERRORS pair";
+      EVENT_STRAY: return "STRAY_SAMPLES";
+      EVENT_SLOT: return "SLOT_ERRORS";
+      EVENT_SHORT: return "WGT_SHORT";
+      default: return "WGT_LONG";
+    endcase
+  endfunction
+
+  function longint now_ps();
+    real nanoseconds;
+    nanoseconds = $realtime;
+    return longint'($floor(nanoseconds * 1000.0 + 0.5));
+  endfunction
+
+  function bit is_clear_write(bit write, logic [15:0] addr);
+    return write && {addr[15:2], 2'b00} == ADDR_COUNTER_CLEAR;
+  endfunction
+
+  function void save_port_counts();
+    port_counts = '{model.noset_tones, model.frame_errors, model.stray_samples, model.slot_errors, model.wgt_short,
+                    model.wgt_long};
+  endfunction
+
+  function void add_count(int category);
+    count_item_t item;
+    item.category = category;
+    item.at = cycle + COUNT_DELAY;
+    recent_counts.push_back(item);
+    last_count_edge = item.at;
+  endfunction
+
+  function void note_count_edges();
+    if (model.noset_tones != port_counts[0]) add_count(EVENT_NOSET);
+    if (model.frame_errors == port_counts[1] + 1) add_count(EVENT_FRAME);
+    else if (model.frame_errors != port_counts[1]) add_count(EVENT_FRAME_PAIR);
+    if (model.stray_samples != port_counts[2]) add_count(EVENT_STRAY);
+    if (model.slot_errors != port_counts[3]) add_count(EVENT_SLOT);
+    if (model.wgt_short != port_counts[4]) add_count(EVENT_SHORT);
+    if (model.wgt_long != port_counts[5]) add_count(EVENT_LONG);
+    while (recent_counts.size() > 0 && recent_counts[0].at < cycle - 16) void'(recent_counts.pop_front());
+  endfunction
+
+  function void note_decided_tone();
+    decided_item_t item;
+    item.cycle = cycle;
+    item.outlier = model.last_outlier;
+    decided_tones.push_back(item);
+    while (decided_tones.size() > 0 && decided_tones[0].cycle < cycle - SETTLE_CYCLES) void'(decided_tones.pop_front());
+  endfunction
+
+  // a tone decided within SETTLE_CYCLES before a clear may be counted on either side of it
+  function void apply_clear(logic [15:0] addr, logic [31:0] wdata, longint clear_edge);
+    int outliers;
+    int updates;
+    if (!wdata[0]) return;
+    outliers = 0;
+    updates = 0;
+    foreach (decided_tones[n]) begin
+      if (decided_tones[n].cycle <= clear_edge - SETTLE_CYCLES) continue;
+      if (decided_tones[n].outlier) outliers++;
+      else updates++;
+    end
+    model.reg_write(addr, wdata);
+    maybe_outliers = outliers;
+    maybe_updates = updates;
+    clears_applied++;
+  endfunction
+
+  // a clear raised as the register port leaves its reset has no known edge and must meet no port transfer
+  function void clear_at_ack(logic [15:0] addr, logic [31:0] wdata);
+    if (access_applied || access_core_reset || access_cfg_reset || access_timed) return;
+    if (samples_taken + beats_taken != access_transfers)
+      fail("port transfers met a counter clear whose edge is not known");
+    apply_clear(addr, wdata, cycle);
+    access_applied = 1'b1;
+  endfunction
+
+  // a read at a quiet point settles the tones counted on either side of the last clear
+  function bit settle_median_count(logic [15:0] addr, logic [31:0] seen, logic [31:0] expected);
+    if ($isunknown(seen)) return 1'b0;
+    if (addr == ADDR_OUTLIER_TONES && maybe_outliers > 0 && seen >= expected && seen <= expected + maybe_outliers) begin
+      model.outlier_tones = int'(seen);
+      maybe_outliers = 0;
+      return 1'b1;
+    end
+    if (addr == ADDR_UPDATE_TONES && maybe_updates > 0 && seen >= expected && seen <= expected + maybe_updates) begin
+      model.update_tones = int'(seen);
+      maybe_updates = 0;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function void classify_clear(longint clear_edge);
+    foreach (recent_counts[n])
+      if (recent_counts[n].at >= clear_edge - 1 && recent_counts[n].at <= clear_edge + 1)
+        edge_hits[recent_counts[n].category][recent_counts[n].at - clear_edge + 1]++;
+  endfunction
+
+  // cfg_req here is still the level before the edge
+  function void track_access_cfg();
+    longint now;
+    longint second_edge;
+    now = now_ps();
+    if (cfg_edge_ps > 0) cfg_period_ps = now - cfg_edge_ps;
+    cfg_edge_ps = now;
+    if (access_tracking && (cfg_rst_n !== 1'b1 || cfg_rst_next !== 1'b1)) access_cfg_reset = 1'b1;
+    if (access_tracking && cfg_req === 1'b1 && access_req_edges < 2) begin
+      access_req_edges++;
+      if (access_req_edges == 2) access_second_edge_ps = now;
+    end
+    if (cfg_req !== 1'b1 && cfg_req_next === 1'b1) begin
+      accesses_raised++;
+      access_tracking = 1'b1;
+      access_write = cfg_write_next;
+      access_addr = cfg_addr_next;
+      access_wdata = cfg_wdata_next;
+      access_req_edges = 0;
+      access_second_edge_ps = NEVER;
+      access_core_edges = 0;
+      access_timed = cfg_high_edges >= 5 && cfg_rst_next === 1'b1 && core_rst_n === 1'b1 &&
+                     cycle > reset_rise_cycle + 3;
+      access_core_reset = 1'b0;
+      access_cfg_reset = 1'b0;
+      access_applied = 1'b0;
+      access_transfers = samples_taken + beats_taken;
+      second_edge = now + 2 * cfg_period_ps;
+      access_predicted = (core_period_ps > 0) ? cycle + (second_edge - core_edge_ps) / core_period_ps + 3 : NEVER;
+    end
+    cfg_high_edges = (cfg_rst_n === 1'b1) ? cfg_high_edges + 1 : 0;
+  endfunction
+
+  // a clear goes into the model one edge before the core executes it, ahead of that cycle's transfers, because the
+  // port counters count two edges after a transfer
+  function void track_access_core(bit reset_now);
+    longint now;
+    now = now_ps();
+    if (core_edge_ps > 0) core_period_ps = now - core_edge_ps;
+    core_edge_ps = now;
+    if (!reset_now) begin
+      maybe_outliers = 0;
+      maybe_updates = 0;
+      decided_tones.delete();
+      recent_counts.delete();
+    end
+    if (!access_tracking) return;
+    if (!reset_now || cycle <= reset_rise_cycle + 3) access_core_reset = 1'b1;
+    if (access_second_edge_ps == NEVER || now <= access_second_edge_ps) return;
+    access_core_edges++;
+    if (access_core_edges == 2 && is_clear_write(access_write, access_addr)) begin
+      if (access_cfg_reset) begin
+        clear_unresolved = 1'b1;
+        unresolved_addr = access_addr;
+        unresolved_wdata = access_wdata;
+      end else if (access_timed && !access_core_reset) begin
+        apply_clear(access_addr, access_wdata, cycle + 1);
+        access_applied = 1'b1;
+      end
+    end
+    if (access_core_edges == 3) begin
+      access_tracking = 1'b0;
+      access_edge = cycle;
+      if (is_clear_write(access_write, access_addr) && access_timed && !access_core_reset && !access_cfg_reset &&
+          access_predicted != cycle)
+        fail($sformatf("access to 0x%04h executed in cycle %0d by the port's timing, predicted %0d", access_addr, cycle,
+                       access_predicted));
+      if (access_applied && access_wdata[0]) classify_clear(cycle);
+    end
+  endfunction
+
   function automatic logic [31:0] config_word(int s, int k, int p, int t);
     return {16'h0, 4'(t), 4'(p), 1'b0, 3'(k - 1), 4'(s)};
   endfunction
@@ -417,6 +645,7 @@
       tone_starts.push_back(cycle);
     end
     if (smp_last && !model.last_outlier && model.last_tone_cycle[model.last_subband] == cycle) last_tone_end = cycle;
+    if (smp_last && model.last_tone_cycle[model.last_subband] == cycle) note_decided_tone();
     samples_taken++;
     last_sample_cycle = cycle;
   endfunction
@@ -572,6 +801,7 @@
       ports_open_cycle = NEVER;
     end
     core_rst_seen = reset_now;
+    track_access_core(reset_now);
 
     check_pass_through();
     if (cycle >= 5) begin
@@ -586,9 +816,11 @@
     if (reset_now) begin
       if ((smp_taken || wgt_taken || req_taken) && cycle <= ports_open_cycle + 4 && reset_rise_cycle > 1)
         first_cycle_transfers++;
+      save_port_counts();
       if (smp_taken) take_sample();
       if (wgt_taken) take_beat();
       if (req_taken) take_request();
+      note_count_edges();
     end
 
     drive_sources(smp_taken, wgt_taken, req_taken);
@@ -614,6 +846,7 @@
     bit reset_now;
     bit settled;
     cfg_cycle++;
+    track_access_cfg();
     reset_now = cfg_rst_n;
     if (!reset_now && cfg_rst_seen) cfg_reset_fall = cfg_cycle;
     if (reset_now && !cfg_rst_seen) cfg_reset_rise = cfg_cycle;
@@ -728,7 +961,12 @@
         end else if (cycle - request_cycle > longint'(ACCESS_CYCLES) * longint'(cfg_period / core_period + 1.0)) begin
           fail($sformatf("access to 0x%04h took %0d core cycles", addr, cycle - request_cycle));
         end
-        if (write && outcome != OUTCOME_BEFORE_RESET) model.reg_write(addr, wdata);
+        if (is_clear_write(write, addr)) clear_at_ack(addr, wdata);
+        else if (write && outcome != OUTCOME_BEFORE_RESET) model.reg_write(addr, wdata);
+      end else if (outcome == OUTCOME_ABORTED && is_clear_write(write, addr) && !access_applied) begin
+        clear_unresolved = 1'b1;
+        unresolved_addr = addr;
+        unresolved_wdata = wdata;
       end
       config_write_inflight = 1'b0;
       cfg_req_next = 1'b0;
@@ -786,11 +1024,11 @@
       expected = (outcome == OUTCOME_BEFORE_RESET) ? expect_req : expect_ack;
       if (addr == ADDR_STATUS) begin
         compare_status(rdata, expected, readout_active);
-      end else if (rdata !== expected) begin
-        fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", addr, rdata, expected));
-      end else begin
-        reads_compared++;
+        return;
       end
+      if (settle_median_count(addr, rdata, expected)) expected = rdata;
+      if (rdata !== expected) fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", addr, rdata, expected));
+      else reads_compared++;
     endtask
 
     task check_registers();
@@ -1651,6 +1889,387 @@
       finish_run(ENTRIES * 12, 30);
     endtask
 
+    // counter clear
+
+    function logic [31:0] clear_word();
+      return 32'(rand64()) | 32'h1;
+    endfunction
+
+    task wait_until(longint target);
+      while (cycle < target) @(core_tick);
+    endtask
+
+    // raise a write in the background and return the edge at which the core will execute it
+    task raise_write(logic [15:0] addr, logic [31:0] data, output longint execute_at);
+      int raised;
+      raised = accesses_raised;
+      fork cfg_write_reg(addr, data); join_none
+      while (accesses_raised == raised) @(cfg_tick);
+      execute_at = access_predicted;
+    endtask
+
+    task wait_access();
+      while (cfg_busy) @(cfg_tick);
+    endtask
+
+    task push_first_last();
+      push_sample(rand_int(-900, 900), rand_int(-900, 900), rand_int(0, 3), 1'b1, 1'b1, 1'b0);
+    endtask
+
+    task push_open();
+      push_sample(rand_int(-900, 900), rand_int(-900, 900), rand_int(0, 3), 1'b1, 1'b0, 1'b0);
+    endtask
+
+    task push_stray();
+      push_sample(rand_int(-900, 900), rand_int(-900, 900), rand_int(0, 3), 1'b0, 1'b0, 1'b1);
+    endtask
+
+    task push_port_events(int drops, int strays, int loads);
+      repeat (drops) push_first_last();
+      repeat (strays) push_stray();
+      repeat (loads) push_load(WEIGHTS_RANDOM, 1);
+      wait_samples();
+      wait_beats();
+    endtask
+
+    // bit n of counters selects the counter at 0x0010 + 4n
+    task read_counters(logic [15:0] first, logic [7:0] counters = 8'hFF);
+      logic [15:0] addr;
+      reg_check(first);
+      if (last_count_edge >= access_edge)
+        fail($sformatf("a count in cycle %0d met the read executed in cycle %0d", last_count_edge, access_edge));
+      for (int n = 0; n < 8; n++) begin
+        addr = ADDR_NOSET_TONES + 16'(4 * n);
+        if (counters[n] && addr != first) reg_check(addr);
+      end
+    endtask
+
+    function bit edges_covered(int category);
+      return edge_hits[category][0] > 0 && edge_hits[category][1] > 0 && edge_hits[category][2] > 0;
+    endfunction
+
+    function void report_edges(int category);
+      $display("clears against %s counts: one edge after %0d, on the edge %0d, one edge before %0d",
+               category_name(category), edge_hits[category][0], edge_hits[category][1], edge_hits[category][2]);
+      if (!edges_covered(category))
+        fail($sformatf("no clear met a %s count one edge before, on and one edge after it", category_name(category)));
+    endfunction
+
+    // with ready high in every other cycle, whether a transfer can be taken in cycle target
+    function bit ready_in(logic ready_now, longint target);
+      return ready_now ^ ((target - cycle) % 2 != 0);
+    endfunction
+
+    // sample kinds are 0 (opens a tone), 1 (first with last) and 2 (stray with slot)
+    task sweep_clear(int kinds[12], int categories[3], int indices[3], logic [15:0] first_read, logic [7:0] counters);
+      longint execute_at;
+      bit even;
+      int choice;
+      int offset;
+      raise_write(ADDR_COUNTER_CLEAR, clear_word(), execute_at);
+      @(core_tick);
+      even = ready_in(smp_ready_before, execute_at - COUNT_DELAY);
+      choice = rand_int(0, 2);
+      offset = even ? 0 : (chance(50) ? -1 : 1);
+      for (int k = 2; k >= 0; k--) begin
+        if (categories[k] < 0) continue;
+        if (even && edge_hits[categories[k]][1] == 0) begin
+          choice = k;
+          offset = 0;
+        end else if (!even && edge_hits[categories[k]][0] == 0) begin
+          choice = k;
+          offset = -1;
+        end else if (!even && edge_hits[categories[k]][2] == 0) begin
+          choice = k;
+          offset = 1;
+        end
+      end
+      if (categories[choice] < 0) choice = 0;
+      wait_until(execute_at - COUNT_DELAY + offset - 2 * indices[choice] - 2);
+      foreach (kinds[n])
+        case (kinds[n])
+          0: push_open();
+          1: push_first_last();
+          default: push_stray();
+        endcase
+      repeat (8) push_load(WEIGHTS_RANDOM, 1);
+      wait_access();
+      wait_samples();
+      wait_beats();
+      read_counters(first_read, counters);
+    endtask
+
+    // a load of 129 beats whose last beat is released so that its count lands near the clear's edge
+    task sweep_long_load();
+      longint execute_at;
+      int taken;
+      int offset;
+      taken = beats_taken;
+      push_load(WEIGHTS_RANDOM, BEATS + 1, 1'b1);
+      while (beats_taken < taken + BEATS) @(core_tick);
+      wait_cycles(4);
+      raise_write(ADDR_COUNTER_CLEAR, clear_word(), execute_at);
+      @(core_tick);
+      if (ready_in(wgt_ready_before, execute_at - COUNT_DELAY)) offset = 0;
+      else offset = edge_hits[EVENT_LONG][0] == 0 ? -1 : 1;
+      wait_until(execute_at - COUNT_DELAY + offset - 2);
+      beat_release = 1'b1;
+      wait_access();
+      wait_beats();
+      read_counters(ADDR_WGT_LONG, 8'h00);
+    endtask
+
+    task test_counter_clear();
+      int trial;
+      int first_seen;
+
+      watchdog_cycles = 240000;
+      bring_up();
+      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 1, 0));
+
+      note("clears against port counts with no active set");
+      push_port_events(2, 3, 2);
+      trial = 0;
+      while (trial < 16 && !(edges_covered(EVENT_NOSET) && edges_covered(EVENT_STRAY) && edges_covered(EVENT_SHORT))) begin
+        sweep_clear('{1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2}, '{EVENT_NOSET, EVENT_STRAY, -1}, '{4, 5, 0},
+                    trial % 2 == 0 ? ADDR_NOSET_TONES : ADDR_STRAY_SAMPLES, 8'b0001_1101);
+        trial++;
+      end
+      read_counters(ADDR_NOSET_TONES);
+
+      note("clears against long loads");
+      trial = 0;
+      while (trial < 10 && !edges_covered(EVENT_LONG)) begin
+        sweep_long_load();
+        trial++;
+      end
+
+      note("clears against port counts with an active set, two-tone drops included");
+      activate_set(WEIGHTS_RANDOM, 0, 400);
+      trial = 0;
+      while (trial < 20 && !(edges_covered(EVENT_FRAME) && edges_covered(EVENT_FRAME_PAIR) && edges_covered(EVENT_STRAY) &&
+                             edges_covered(EVENT_SHORT))) begin
+        sweep_clear('{0, 1, 2, 1, 0, 1, 2, 1, 0, 1, 2, 1}, '{EVENT_FRAME_PAIR, EVENT_STRAY, EVENT_FRAME}, '{5, 2, 3},
+                    ADDR_FRAME_ERRORS, 8'b0001_1110);
+        trial++;
+      end
+      read_counters(ADDR_NOSET_TONES);
+      for (int category = 0; category < CATEGORIES; category++) report_edges(category);
+
+      note("writes that must not clear, and clears at other byte addresses");
+      push_port_events(2, 2, 2);
+      cfg_write_reg(ADDR_COUNTER_CLEAR, 32'h0000_0000);
+      cfg_write_reg(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
+      cfg_write_reg(ADDR_COUNTER_CLEAR + 16'h2, 32'(rand64()) & ~32'h1);
+      read_counters(ADDR_FRAME_ERRORS);
+      reg_check(ADDR_COUNTER_CLEAR);
+      reg_check(ADDR_COUNTER_CLEAR + 16'h3);
+      cfg_write_reg(ADDR_COUNTER_CLEAR + 16'h1, 32'h0000_0001);
+      read_counters(ADDR_FRAME_ERRORS, 8'b0001_1110);
+      push_port_events(1, 1, 1);
+      cfg_write_reg(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFF);
+      read_counters(ADDR_FRAME_ERRORS, 8'b0001_1110);
+      reg_check(ADDR_CONFIG);
+      reg_check(ADDR_STATUS);
+      reg_check(ADDR_MEDIAN);
+
+      note("back-to-back clears in traffic");
+      first_seen = first_samples;
+      for (int n = 0; n < 40; n++) begin
+        fill_random(chance(30) ? rand_int(1000, 1800) : rand_int(50, 700));
+        push_tone(rand_int(0, 3), chance(15));
+        if (n % 5 == 2) begin
+          push_first_last();
+          push_stray();
+        end
+        if (n % 7 == 3) begin
+          push_open();
+          push_first_last();
+        end
+      end
+      for (int n = 0; n < 3; n++) push_load(WEIGHTS_RANDOM, BEATS, 1'b0, 10);
+      push_load(WEIGHTS_RANDOM, 7);
+      for (int n = 0; n < 12; n++) push_request(rand_int(0, 3), rand_int(100, 400));
+      while (first_samples < first_seen + 30) @(core_tick);
+      repeat (10) cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word());
+      $display("ten clears up to cycle %0d: %0d outliers and %0d updates decided within %0d cycles before the last",
+               cycle, maybe_outliers, maybe_updates, SETTLE_CYCLES);
+      wait_samples();
+      wait_readouts();
+      drain_loads();
+      wait_idle();
+      for (int m = 0; m < 4; m++) push_request(m);
+      wait_idle(100);
+      check_registers();
+
+      note("saturated counters cleared");
+      for (int n = 0; n < 65540; n++) push_stray();
+      for (int n = 0; n < 65540; n++) push_load(WEIGHTS_RANDOM, 1);
+      wait_samples();
+      wait_beats();
+      wait_cycles(20);
+      if (model.stray_samples != 'hFFFF || model.slot_errors != 'hFFFF || model.wgt_short != 'hFFFF)
+        fail("the counters did not reach 0xFFFF");
+      read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1100);
+      cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word());
+      read_counters(ADDR_STRAY_SAMPLES);
+      push_port_events(1, 3, 2);
+      read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1110);
+      $display("counter clears applied: %0d", clears_applied);
+      finish_run(ENTRIES * 10, 120);
+    endtask
+
+    // phases 0 to 4 count cfg_clk edges after the request, 5 to 11 core_clk edges around its execution
+    task core_reset_during_clear(int phase);
+      longint execute_at;
+      if (phase % 4 == 0) activate_set(WEIGHTS_RANDOM, 1, 300);
+      push_port_events(2, 3, 2);
+      raise_write(ADDR_COUNTER_CLEAR, clear_word(), execute_at);
+      if (phase < 5) repeat (phase) @(cfg_tick);
+      else if (phase < 12) wait_until(execute_at - 8 + phase);
+      else while (cfg_ack !== 1'b1) @(cfg_tick);
+      core_reset_begin();
+      wait_cycles(99);
+      if (phase % 2 == 1) begin
+        repeat (2) push_first_last();
+        repeat (3) push_stray();
+        repeat (2) push_load(WEIGHTS_RANDOM, 1);
+      end
+      @(core_tick);
+      core_reset_end();
+      wait_access();
+      if (phase % 2 == 0) begin
+        read_counters(ADDR_NOSET_TONES);
+        push_port_events(2, 3, 2);
+        read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1101);
+      end else begin
+        wait_samples();
+        wait_beats();
+        read_counters(ADDR_STRAY_SAMPLES);
+      end
+    endtask
+
+    task clear_after_core_reset(bit early_events);
+      push_port_events(1, 2, 1);
+      core_reset_begin();
+      wait_cycles(99);
+      if (early_events) begin
+        repeat (2) push_first_last();
+        repeat (3) push_stray();
+        repeat (2) push_load(WEIGHTS_RANDOM, 1);
+      end
+      @(core_tick);
+      core_reset_end();
+      cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word());
+      if (!early_events) begin
+        read_counters(ADDR_NOSET_TONES);
+        push_port_events(2, 3, 2);
+      end
+      wait_samples();
+      wait_beats();
+      read_counters(ADDR_STRAY_SAMPLES, early_events ? 8'hFF : 8'b0001_1101);
+    endtask
+
+    // all counters as before or all cleared
+    task resolve_clear(output bit cleared);
+      logic [31:0] rdata;
+      logic [31:0] expect_req;
+      logic [31:0] expect_ack;
+      int outcome;
+      int same;
+      int zero;
+      string values;
+      same = 0;
+      zero = 0;
+      values = "";
+      for (int n = 0; n < 8; n++) begin
+        cfg_access(1'b0, ADDR_NOSET_TONES + 16'(4 * n), '0, rdata, outcome, expect_req, expect_ack, n == 0);
+        if (outcome != OUTCOME_NORMAL) fail($sformatf("counter read %0d after a cfg reset did not complete", n));
+        if (rdata === expect_ack) same++;
+        if (rdata === 32'h0) zero++;
+        values = {values, $sformatf(" %0h/%0h", rdata, expect_ack)};
+      end
+      cleared = zero == 8;
+      if (clear_unresolved) begin
+        if (same != 8 && zero != 8)
+          fail($sformatf("after a cfg reset during a clear the counters read (seen/before)%s", values));
+        if (same != 8) apply_clear(unresolved_addr, unresolved_wdata, cycle);
+        clear_unresolved = 1'b0;
+      end else if (same != 8) begin
+        fail($sformatf("after a cfg reset that followed a clear's execution the counters read (seen/expected)%s", values));
+      end
+      reads_compared += 8;
+    endtask
+
+    // phase 0 lowers cfg_rst_n at the edge at which cfg_req rises
+    task cfg_reset_during_clear(int phase, inout int outcomes[2]);
+      bit cleared;
+      push_port_events(2, 3, 2);
+      fork cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word()); join_none
+      wait (cfg_req_next === 1'b1);
+      repeat (phase) @(cfg_tick);
+      cfg_rst_next = 1'b0;
+      repeat (6) @(cfg_tick);
+      wait_access();
+      cfg_rst_next = 1'b1;
+      resolve_clear(cleared);
+      outcomes[cleared]++;
+      push_port_events(1, 2, 1);
+      read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1110);
+    endtask
+
+    task write_after_cfg_reset(logic [31:0] data);
+      logic [31:0] rdata;
+      logic [31:0] expect_req;
+      logic [31:0] expect_ack;
+      int outcome;
+      push_port_events(2, 3, 2);
+      @(cfg_tick);
+      cfg_rst_next = 1'b0;
+      repeat (6) @(cfg_tick);
+      cfg_rst_next = 1'b1;
+      cfg_access(1'b1, ADDR_COUNTER_CLEAR, data, rdata, outcome, expect_req, expect_ack, 1'b1);
+      if (outcome != OUTCOME_NORMAL) fail("the write raised in the first cycle after a cfg reset did not complete");
+      read_counters(ADDR_FRAME_ERRORS);
+      push_port_events(1, 2, 1);
+      read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1110);
+    endtask
+
+    task test_counter_clear_reset();
+      int outcomes[2] = '{0, 0};
+      watchdog_cycles = 80000;
+      bring_up();
+      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 4, 4));
+
+      note("core reset while a clear is in flight");
+      for (int phase = 0; phase < 13; phase++) core_reset_during_clear(phase);
+
+      note("clear in the first access after a core reset");
+      clear_after_core_reset(1'b0);
+      clear_after_core_reset(1'b1);
+
+      note("cfg reset while a clear is in flight");
+      activate_set(WEIGHTS_RANDOM, 2, 300);
+      wait_cycles(SETTLE_CYCLES);
+      for (int phase = 0; phase < 7; phase++) cfg_reset_during_clear(phase, outcomes);
+      $display("clears met by a cfg reset: %0d left the counters untouched, %0d cleared them", outcomes[0], outcomes[1]);
+
+      note("clear in the first access after a cfg reset, then a write with bit 0 clear");
+      write_after_cfg_reset(clear_word());
+      write_after_cfg_reset(32'hFFFF_FFFE);
+
+      for (int n = 0; n < 6; n++) begin
+        fill_random(500);
+        push_tone(2 + n % 2, 1'b0);
+      end
+      wait_idle();
+      push_request(2);
+      push_request(3);
+      wait_idle(100);
+      check_registers();
+      finish_run(ENTRIES * 2, 150);
+    endtask
+
   endclass
 
   bench_runs runs;
@@ -1686,6 +2305,8 @@
       "core_reset": runs.test_core_reset();
       "cfg_reset": runs.test_cfg_reset();
       "config": runs.test_config();
+      "counter_clear": runs.test_counter_clear();
+      "counter_clear_reset": runs.test_counter_clear_reset();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
