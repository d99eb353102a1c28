`timescale 1ns/1ps

module nie_tb;

  import nie_model_pkg::*;

  localparam int SETTLE_CYCLES = 1000;
  localparam int READOUT_WAIT_LIMIT = 4000;
  localparam int ACCESS_CYCLES = 12;
  localparam int ACCESS_LIMIT = 60;
  localparam int CLEAR_CYCLES = 128;
  localparam int MAX_ERRORS = 20;

  localparam int WEIGHTS_RANDOM = 0;
  localparam int WEIGHTS_IDENTITY = 1;
  localparam int WEIGHTS_EXTREME = 2;

  localparam int OUTCOME_NORMAL = 0;
  localparam int OUTCOME_BEFORE_RESET = 1;
  localparam int OUTCOME_AFTER_RESET = 2;
  localparam int OUTCOME_ABORTED = 3;
  localparam int OUTCOME_TIMEOUT = 4;

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.678;
  real cfg_period = 5.0;
  real cfg_phase = 1.113;
  longint watchdog_cycles = 200000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // sample port
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic [3:0] smp_subband = '0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  logic smp_slot = 1'b0;

  // weight port
  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [127:0] wgt_data = '0;
  logic wgt_last = 1'b0;

  // readout ports
  logic rdo_req_valid = 1'b0;
  logic rdo_req_ready;
  logic [3:0] rdo_req_subband = '0;
  logic rdo_valid;
  logic rdo_last;
  logic [7:0] rdo_index;
  logic [23:0] rdo_i;
  logic [23:0] rdo_q;

  // register port
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // pass-through and scan
  logic pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [511:0] pt_out_data;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  nie_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_subband(smp_subband),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_slot(smp_slot),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_last(wgt_last),
    .rdo_req_valid(rdo_req_valid),
    .rdo_req_ready(rdo_req_ready),
    .rdo_req_subband(rdo_req_subband),
    .rdo_valid(rdo_valid),
    .rdo_last(rdo_last),
    .rdo_index(rdo_index),
    .rdo_i(rdo_i),
    .rdo_q(rdo_q),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  nie_model model;

  // results
  longint cycle = 0;
  longint cfg_cycle = 0;
  event core_tick;
  event cfg_tick;
  int errors = 0;
  int entries_compared = 0;
  int readouts_done = 0;
  int reads_compared = 0;
  int samples_taken = 0;
  int beats_taken = 0;
  int requests_taken = 0;
  int first_samples = 0;
  longint last_first_cycle = NEVER;
  longint last_beat_cycle = NEVER;
  longint last_sample_cycle = NEVER;
  longint last_tone_end = NEVER;
  longint tone_starts[$];
  longint readout_ends[$];
  longint swap_cycles[$];
  int kept_gaps[$];
  int swap_gaps[$];
  int exact_starts = 0;
  int offset_bins[6] = '{default: 0};
  int request_bins[3] = '{default: 0};
  int first_cycle_accesses = 0;
  int stall_cycles = 0;
  int first_cycle_transfers = 0;
  int reset_outcomes[3] = '{default: 0};
  longint last_request_cycle = NEVER;
  longint last_ack_cycle = NEVER;

  function void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // random numbers
  typedef longint unsigned word64_t;
  word64_t rng = 64'h2545_F491_4F6C_DD1D;

  function word64_t rand64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function int rand_int(int low, int high);
    return low + int'(rand64() % word64_t'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return rand_int(0, 99) < percent;
  endfunction

  // sources
  typedef struct {
    logic [11:0] i;
    logic [11:0] q;
    logic [3:0] subband;
    bit first;
    bit last;
    bit slot;
    int gap;
    longint not_before;
  } sample_item_t;

  typedef struct {
    logic [127:0] data;
    bit last;
    int gap;
    bit hold;
  } beat_item_t;

  typedef struct {
    logic [3:0] subband;
    int gap;
  } request_item_t;

  sample_item_t sample_queue[$];
  beat_item_t beat_queue[$];
  request_item_t request_queue[$];
  bit sample_offering = 1'b0;
  bit beat_offering = 1'b0;
  bit request_offering = 1'b0;
  bit sample_head_seen = 1'b0;
  bit beat_head_seen = 1'b0;
  bit request_head_seen = 1'b0;
  int sample_gap_left = 0;
  int beat_gap_left = 0;
  int request_gap_left = 0;
  bit beat_release = 1'b0;
  bit flush_on_reset = 1'b1;
  bit idle_junk = 1'b1;
  int pt_valid_percent = 90;

  // core reset tracking, in the cycles that first sample a new level
  longint reset_fall_cycle = 1;
  longint reset_rise_cycle = NEVER;
  longint ports_open_cycle = NEVER;
  bit core_rst_seen = 1'b0;
  int core_resets = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0;
  logic [31:0] config_before_reset = CONFIG_RESET;

  // protocol history
  logic [512:0] pt_history[2] = '{default: '0};
  logic smp_ready_before = 1'b0;
  logic wgt_ready_before = 1'b0;
  logic rdo_req_ready_before = 1'b0;
  bit smp_held = 1'b0;
  bit wgt_held = 1'b0;
  bit req_held = 1'b0;
  logic [30:0] smp_held_data = '0;
  logic [128:0] wgt_held_data = '0;
  logic [3:0] req_held_data = '0;
  bit sources_flushed = 1'b0;

  // readout tracker
  bit readout_pending = 1'b0;
  bit readout_streaming = 1'b0;
  bit readout_exact = 1'b0;
  int readout_subband = 0;
  int readout_next = 0;
  longint readout_h = NEVER;
  longint readout_end = NEVER;
  longint request_raise = NEVER;
  logic [47:0] readout_expect[ENTRIES];

  // Levels that the run tasks set and the clocked blocks drive. The tasks run from an initial block, where the simulator
  // would turn a non-blocking assignment into a blocking one and race the DUT.
  logic core_rst_next = 1'b0;
  logic cfg_rst_next = 1'b0;
  logic cfg_req_next = 1'b0;
  logic cfg_write_next = 1'b0;
  logic [15:0] cfg_addr_next = '0;
  logic [31:0] cfg_wdata_next = '0;

  // register port state
  bit cfg_busy = 1'b0;
  bit config_write_inflight = 1'b0;
  logic [31:0] config_write_value = '0;
  bit status_base_known = 1'b0;
  bit status_base = 1'b0;

  // register access tracker
  localparam int COUNT_DELAY = 2;
  localparam int CATEGORIES = 7;
  localparam int EVENT_NOSET = 0;
  localparam int EVENT_FRAME = 1;
  localparam int EVENT_FRAME_PAIR = 2;
  localparam int EVENT_STRAY = 3;
  localparam int EVENT_SLOT = 4;
  localparam int EVENT_SHORT = 5;
  localparam int EVENT_LONG = 6;

  typedef struct {
    int category;
    longint at;
  } count_item_t;

  typedef struct {
    longint cycle;
    bit outlier;
  } decided_item_t;

  longint core_edge_ps = 0;
  longint core_period_ps = 0;
  longint cfg_edge_ps = 0;
  longint cfg_period_ps = 0;
  int cfg_high_edges = 0;
  int accesses_raised = 0;
  bit access_tracking = 1'b0;
  bit access_write = 1'b0;
  logic [15:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  int access_req_edges = 0;
  longint access_second_edge_ps = NEVER;
  int access_core_edges = 0;
  longint access_predicted = NEVER;
  longint access_edge = NEVER;
  bit access_timed = 1'b0;
  bit access_core_reset = 1'b0;
  bit access_cfg_reset = 1'b0;
  bit access_applied = 1'b0;
  int access_transfers = 0;

  bit clear_unresolved = 1'b0;
  logic [15:0] unresolved_addr = '0;
  logic [31:0] unresolved_wdata = '0;
  int clears_applied = 0;
  int maybe_outliers = 0;
  int maybe_updates = 0;
  decided_item_t decided_tones[$];
  count_item_t recent_counts[$];
  longint last_count_edge = NEVER;
  int edge_hits[CATEGORIES][3] = '{default: '{default: 0}};
  int port_counts[6];

  function string category_name(int category);
    case (category)
      EVENT_NOSET: return "NOSET_TONES";
      EVENT_FRAME: return "FRAME_ERRORS";
      EVENT_FRAME_PAIR: return "FRAME_ERRORS pair";
      EVENT_STRAY: return "STRAY_SAMPLES";
      EVENT_SLOT: return "SLOT_ERRORS";
      EVENT_SHORT: return "WGT_SHORT";
      default: return "WGT_LONG";
    endcase
  endfunction

  function longint now_ps();
    real nanoseconds;
    nanoseconds = $realtime;
    return longint'($floor(nanoseconds * 1000.0 + 0.5));
  endfunction

  function bit is_clear_write(bit write, logic [15:0] addr);
    return write && {addr[15:2], 2'b00} == ADDR_COUNTER_CLEAR;
  endfunction

  function void save_port_counts();
    port_counts = '{model.noset_tones, model.frame_errors, model.stray_samples, model.slot_errors, model.wgt_short,
                    model.wgt_long};
  endfunction

  function void add_count(int category);
    count_item_t item;
    item.category = category;
    item.at = cycle + COUNT_DELAY;
    recent_counts.push_back(item);
    last_count_edge = item.at;
  endfunction

  function void note_count_edges();
    if (model.noset_tones != port_counts[0]) add_count(EVENT_NOSET);
    if (model.frame_errors == port_counts[1] + 1) add_count(EVENT_FRAME);
    else if (model.frame_errors != port_counts[1]) add_count(EVENT_FRAME_PAIR);
    if (model.stray_samples != port_counts[2]) add_count(EVENT_STRAY);
    if (model.slot_errors != port_counts[3]) add_count(EVENT_SLOT);
    if (model.wgt_short != port_counts[4]) add_count(EVENT_SHORT);
    if (model.wgt_long != port_counts[5]) add_count(EVENT_LONG);
    while (recent_counts.size() > 0 && recent_counts[0].at < cycle - 16) void'(recent_counts.pop_front());
  endfunction

  function void note_decided_tone();
    decided_item_t item;
    item.cycle = cycle;
    item.outlier = model.last_outlier;
    decided_tones.push_back(item);
    while (decided_tones.size() > 0 && decided_tones[0].cycle < cycle - SETTLE_CYCLES) void'(decided_tones.pop_front());
  endfunction

  // a tone decided within SETTLE_CYCLES before a clear may be counted on either side of it
  function void apply_clear(logic [15:0] addr, logic [31:0] wdata, longint clear_edge);
    int outliers;
    int updates;
    if (!wdata[0]) return;
    outliers = 0;
    updates = 0;
    foreach (decided_tones[n]) begin
      if (decided_tones[n].cycle <= clear_edge - SETTLE_CYCLES) continue;
      if (decided_tones[n].outlier) outliers++;
      else updates++;
    end
    model.reg_write(addr, wdata);
    maybe_outliers = outliers;
    maybe_updates = updates;
    clears_applied++;
  endfunction

  // a clear raised as the register port leaves its reset has no known edge and must meet no port transfer
  function void clear_at_ack(logic [15:0] addr, logic [31:0] wdata);
    if (access_applied || access_core_reset || access_cfg_reset || access_timed) return;
    if (samples_taken + beats_taken != access_transfers)
      fail("port transfers met a counter clear whose edge is not known");
    apply_clear(addr, wdata, cycle);
    access_applied = 1'b1;
  endfunction

  // a read at a quiet point settles the tones counted on either side of the last clear
  function bit settle_median_count(logic [15:0] addr, logic [31:0] seen, logic [31:0] expected);
    if ($isunknown(seen)) return 1'b0;
    if (addr == ADDR_OUTLIER_TONES && maybe_outliers > 0 && seen >= expected && seen <= expected + maybe_outliers) begin
      model.outlier_tones = int'(seen);
      maybe_outliers = 0;
      return 1'b1;
    end
    if (addr == ADDR_UPDATE_TONES && maybe_updates > 0 && seen >= expected && seen <= expected + maybe_updates) begin
      model.update_tones = int'(seen);
      maybe_updates = 0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function void classify_clear(longint clear_edge);
    foreach (recent_counts[n])
      if (recent_counts[n].at >= clear_edge - 1 && recent_counts[n].at <= clear_edge + 1)
        edge_hits[recent_counts[n].category][recent_counts[n].at - clear_edge + 1]++;
  endfunction

  // cfg_req here is still the level before the edge
  function void track_access_cfg();
    longint now;
    longint second_edge;
    now = now_ps();
    if (cfg_edge_ps > 0) cfg_period_ps = now - cfg_edge_ps;
    cfg_edge_ps = now;
    if (access_tracking && (cfg_rst_n !== 1'b1 || cfg_rst_next !== 1'b1)) access_cfg_reset = 1'b1;
    if (access_tracking && cfg_req === 1'b1 && access_req_edges < 2) begin
      access_req_edges++;
      if (access_req_edges == 2) access_second_edge_ps = now;
    end
    if (cfg_req !== 1'b1 && cfg_req_next === 1'b1) begin
      accesses_raised++;
      access_tracking = 1'b1;
      access_write = cfg_write_next;
      access_addr = cfg_addr_next;
      access_wdata = cfg_wdata_next;
      access_req_edges = 0;
      access_second_edge_ps = NEVER;
      access_core_edges = 0;
      access_timed = cfg_high_edges >= 5 && cfg_rst_next === 1'b1 && core_rst_n === 1'b1 &&
                     cycle > reset_rise_cycle + 3;
      access_core_reset = 1'b0;
      access_cfg_reset = 1'b0;
      access_applied = 1'b0;
      access_transfers = samples_taken + beats_taken;
      second_edge = now + 2 * cfg_period_ps;
      access_predicted = (core_period_ps > 0) ? cycle + (second_edge - core_edge_ps) / core_period_ps + 3 : NEVER;
    end
    cfg_high_edges = (cfg_rst_n === 1'b1) ? cfg_high_edges + 1 : 0;
  endfunction

  // a clear goes into the model one edge before the core executes it, ahead of that cycle's transfers, because the
  // port counters count two edges after a transfer
  function void track_access_core(bit reset_now);
    longint now;
    now = now_ps();
    if (core_edge_ps > 0) core_period_ps = now - core_edge_ps;
    core_edge_ps = now;
    if (!reset_now) begin
      maybe_outliers = 0;
      maybe_updates = 0;
      decided_tones.delete();
      recent_counts.delete();
    end
    if (!access_tracking) return;
    if (!reset_now || cycle <= reset_rise_cycle + 3) access_core_reset = 1'b1;
    if (access_second_edge_ps == NEVER || now <= access_second_edge_ps) return;
    access_core_edges++;
    if (access_core_edges == 2 && is_clear_write(access_write, access_addr)) begin
      if (access_cfg_reset) begin
        clear_unresolved = 1'b1;
        unresolved_addr = access_addr;
        unresolved_wdata = access_wdata;
      end else if (access_timed && !access_core_reset) begin
        apply_clear(access_addr, access_wdata, cycle + 1);
        access_applied = 1'b1;
      end
    end
    if (access_core_edges == 3) begin
      access_tracking = 1'b0;
      access_edge = cycle;
      if (is_clear_write(access_write, access_addr) && access_timed && !access_core_reset && !access_cfg_reset &&
          access_predicted != cycle)
        fail($sformatf("access to 0x%04h executed in cycle %0d by the port's timing, predicted %0d", access_addr, cycle,
                       access_predicted));
      if (access_applied && access_wdata[0]) classify_clear(cycle);
    end
  endfunction

  function automatic logic [31:0] config_word(int s, int k, int p, int t);
    return {16'h0, 4'(t), 4'(p), 1'b0, 3'(k - 1), 4'(s)};
  endfunction

  function automatic logic [31:0] normal_config(logic [31:0] value);
    return {16'h0, value[15:12], (value[11:8] == 4'd0) ? 4'd1 : value[11:8], 1'b0, value[6:0]};
  endfunction

  // pass-through
  function void check_pass_through();
    logic [512:0] seen;
    seen = {pt_out_valid, pt_out_data};
    if (cycle >= 3 && seen !== pt_history[1])
      fail($sformatf("pt_out differs from pt_in two cycles earlier (valid %b, expected %b)", pt_out_valid,
                     pt_history[1][512]));
    pt_history[1] = pt_history[0];
    pt_history[0] = {pt_in_valid, pt_in_data};
  endfunction

  // readies
  function void check_readies(bit reset_now);
    bit blocked;
    blocked = (!reset_now && cycle >= reset_fall_cycle + 4) ||
              (reset_now && reset_rise_cycle != NEVER && cycle <= reset_rise_cycle + CLEAR_CYCLES + 1);
    if ($isunknown({smp_ready, wgt_ready, rdo_req_ready, rdo_valid}))
      fail($sformatf("unknown control output: smp_ready %b wgt_ready %b rdo_req_ready %b rdo_valid %b", smp_ready,
                     wgt_ready, rdo_req_ready, rdo_valid));
    if (smp_ready_before === 1'b1 && smp_ready === 1'b1) fail("smp_ready high in two cycles in a row");
    if (wgt_ready_before === 1'b1 && wgt_ready === 1'b1) fail("wgt_ready high in two cycles in a row");
    if (rdo_req_ready_before === 1'b1 && rdo_req_ready === 1'b1) fail("rdo_req_ready high in two cycles in a row");
    if (blocked && (smp_ready === 1'b1 || wgt_ready === 1'b1 || rdo_req_ready === 1'b1))
      fail($sformatf("ready high during core reset or clearing (reset rise in cycle %0d)", reset_rise_cycle));
    if (reset_now && wgt_ready === 1'b1 && model.set_waiting)
      fail($sformatf("wgt_ready high while a loaded set waits (loaded in cycle %0d)", model.loaded_cycle));
    if (rdo_req_ready === 1'b1 && (readout_pending || readout_streaming))
      fail($sformatf("rdo_req_ready high while the readout taken in cycle %0d is active", readout_h));
    if (reset_now && ports_open_cycle == NEVER && (smp_ready === 1'b1 || wgt_ready === 1'b1 || rdo_req_ready === 1'b1))
      ports_open_cycle = cycle;
    if (reset_now && smp_valid && smp_ready !== 1'b1 && smp_ready_before !== 1'b1) stall_cycles++;
    smp_ready_before = smp_ready;
    wgt_ready_before = wgt_ready;
    rdo_req_ready_before = rdo_req_ready;
  endfunction

  // own sources hold valid and data until the transfer
  function void check_sources(bit smp_taken, bit wgt_taken, bit req_taken);
    if (!sources_flushed) begin
      if (smp_held && (smp_valid !== 1'b1 || {smp_i, smp_q, smp_subband, smp_first, smp_last, smp_slot} !== smp_held_data))
        fail("sample source changed an offered sample before its transfer");
      if (wgt_held && (wgt_valid !== 1'b1 || {wgt_data, wgt_last} !== wgt_held_data))
        fail("weight source changed an offered beat before its transfer");
      if (req_held && (rdo_req_valid !== 1'b1 || rdo_req_subband !== req_held_data))
        fail("readout source changed an offered request before its transfer");
    end
    smp_held = smp_valid && !smp_taken && !sources_flushed;
    wgt_held = wgt_valid && !wgt_taken && !sources_flushed;
    req_held = rdo_req_valid && !req_taken && !sources_flushed;
    sources_flushed = 1'b0;
    smp_held_data = {smp_i, smp_q, smp_subband, smp_first, smp_last, smp_slot};
    wgt_held_data = {wgt_data, wgt_last};
    req_held_data = rdo_req_subband;
  endfunction

  // readout outputs
  function void check_readout(bit reset_now);
    bit reset_acted;
    reset_acted = !reset_now && cycle >= reset_fall_cycle + 4;
    if (rdo_valid === 1'b1) begin
      if (reset_acted) begin
        fail("rdo_valid high during core reset");
      end else if (!readout_pending && !readout_streaming) begin
        fail($sformatf("entry %0d without a readout request", rdo_index));
      end else begin
        if (readout_pending) begin
          if (readout_exact && cycle != readout_h + 5)
            fail($sformatf("readout of subband %0d taken in cycle %0d: entry 0 in cycle h + %0d, expected h + 5",
                           readout_subband, readout_h, cycle - readout_h));
          else if (cycle < readout_h + 5)
            fail($sformatf("readout taken in cycle %0d started early, in cycle h + %0d", readout_h, cycle - readout_h));
          if (readout_exact) exact_starts++;
          readout_pending = 1'b0;
          readout_streaming = 1'b1;
          readout_next = 0;
        end
        if (rdo_index !== 8'(readout_next))
          fail($sformatf("rdo_index %0d, expected %0d", rdo_index, readout_next));
        if (rdo_last !== (readout_next == ENTRIES - 1))
          fail($sformatf("rdo_last %b on entry %0d", rdo_last, readout_next));
        if ({rdo_q, rdo_i} !== readout_expect[readout_next])
          fail($sformatf("subband %0d entry %0d (request in cycle %0d): expected i %0d q %0d, seen i %0d q %0d",
                         readout_subband, readout_next, readout_h,
                         $signed(readout_expect[readout_next][23:0]), $signed(readout_expect[readout_next][47:24]),
                         $signed(rdo_i), $signed(rdo_q)));
        else
          entries_compared++;
        readout_next++;
        if (readout_next == ENTRIES) begin
          readout_streaming = 1'b0;
          readout_end = cycle;
          readouts_done++;
          readout_ends.push_back(cycle);
        end
      end
    end else if (readout_streaming) begin
      readout_streaming = 1'b0;
      if (reset_now) fail($sformatf("readout stopped after %0d entries", readout_next));
    end
    if (reset_acted) begin
      readout_pending = 1'b0;
      readout_streaming = 1'b0;
    end
    if (readout_pending && cycle > readout_h + READOUT_WAIT_LIMIT) begin
      fail($sformatf("readout of subband %0d taken in cycle %0d never started", readout_subband, readout_h));
      readout_pending = 1'b0;
    end
  endfunction

  // transfers into the model
  function void take_sample();
    int swaps_before;
    logic [31:0] current;
    if (smp_first && config_write_inflight) begin
      current = model.config_value();
      if (normal_config(config_write_value) != current)
        fail($sformatf("first sample taken while a CONFIG write of 0x%04h was in flight, so the tone's fields are not known",
                       config_write_value[15:0]));
    end
    swaps_before = model.swaps;
    if (smp_first && smp_slot && model.set_waiting && cycle < model.loaded_cycle + SWAP_GAP)
      kept_gaps.push_back(int'(cycle - model.loaded_cycle));
    model.sample(smp_i, smp_q, smp_subband, smp_first, smp_last, smp_slot, cycle);
    if (model.swaps != swaps_before) begin
      swap_cycles.push_back(cycle);
      swap_gaps.push_back(int'(cycle - model.loaded_cycle));
    end
    if (smp_first) begin
      first_samples++;
      last_first_cycle = cycle;
      tone_starts.push_back(cycle);
    end
    if (smp_last && !model.last_outlier && model.last_tone_cycle[model.last_subband] == cycle) last_tone_end = cycle;
    if (smp_last && model.last_tone_cycle[model.last_subband] == cycle) note_decided_tone();
    samples_taken++;
    last_sample_cycle = cycle;
  endfunction

  function void take_beat();
    int violations_before;
    violations_before = model.violations;
    model.weight_beat(wgt_data, wgt_last, cycle);
    if (model.violations != violations_before) fail("weight beat taken while a loaded set waits");
    beats_taken++;
    if (wgt_last) last_beat_cycle = cycle;
  endfunction

  function void take_request();
    int m;
    longint offset;
    m = int'(rdo_req_subband);
    if (readout_pending || readout_streaming) fail("readout request taken while a readout is active");
    model.snapshot(m, readout_expect);
    readout_subband = m;
    readout_h = cycle;
    readout_pending = 1'b1;
    readout_exact = cycle - model.last_tone_cycle[m] > SETTLE_CYCLES;
    if (ports_open_cycle != NEVER && request_raise > ports_open_cycle && request_raise >= readout_end + 2 &&
        cycle > request_raise + 1)
      fail($sformatf("idle readout request raised in cycle %0d was taken %0d cycles later", request_raise,
                     cycle - request_raise));
    offset = cycle - last_tone_end;
    if (offset >= 0 && offset < 192) offset_bins[offset / 32]++;
    requests_taken++;
  endfunction

  // sources, driven for the next cycle
  function void drive_sources(bit smp_taken, bit wgt_taken, bit req_taken);
    sample_item_t sample;
    beat_item_t beat;
    request_item_t request;

    if (smp_taken && sample_offering) begin
      void'(sample_queue.pop_front());
      sample_offering = 1'b0;
      sample_head_seen = 1'b0;
    end
    if (!sample_offering && sample_queue.size() > 0) begin
      if (!sample_head_seen) begin
        sample_gap_left = sample_queue[0].gap;
        sample_head_seen = 1'b1;
      end
      if (sample_gap_left > 0) sample_gap_left--;
      else if (cycle + 1 >= sample_queue[0].not_before) sample_offering = 1'b1;
    end
    smp_valid <= sample_offering;
    if (sample_offering) begin
      sample = sample_queue[0];
      smp_i <= sample.i;
      smp_q <= sample.q;
      smp_subband <= sample.subband;
      smp_first <= sample.first;
      smp_last <= sample.last;
      smp_slot <= sample.slot;
    end else if (idle_junk) begin
      {smp_i, smp_q, smp_subband, smp_first, smp_last, smp_slot} <= 31'(rand64());
    end

    if (wgt_taken && beat_offering) begin
      void'(beat_queue.pop_front());
      beat_offering = 1'b0;
      beat_head_seen = 1'b0;
    end
    if (!beat_offering && beat_queue.size() > 0) begin
      if (!beat_head_seen) begin
        beat_gap_left = beat_queue[0].gap;
        beat_head_seen = 1'b1;
      end
      if (beat_gap_left > 0) beat_gap_left--;
      else if (!beat_queue[0].hold || beat_release) begin
        beat_offering = 1'b1;
        beat_release = 1'b0;
      end
    end
    wgt_valid <= beat_offering;
    if (beat_offering) begin
      beat = beat_queue[0];
      wgt_data <= beat.data;
      wgt_last <= beat.last;
    end else if (idle_junk) begin
      wgt_data <= {rand64(), rand64()};
      wgt_last <= 1'(rand64());
    end

    if (req_taken && request_offering) begin
      void'(request_queue.pop_front());
      request_offering = 1'b0;
      request_head_seen = 1'b0;
    end
    if (!request_offering && request_queue.size() > 0) begin
      if (!request_head_seen) begin
        request_gap_left = request_queue[0].gap;
        request_head_seen = 1'b1;
      end
      if (request_gap_left > 0) request_gap_left--;
      else request_offering = 1'b1;
    end
    if (request_offering && !(rdo_req_valid && !req_taken)) request_raise = cycle + 1;
    rdo_req_valid <= request_offering;
    if (request_offering) begin
      request = request_queue[0];
      rdo_req_subband <= request.subband;
    end else if (idle_junk) begin
      rdo_req_subband <= 4'(rand64());
    end

    pt_in_valid <= rand_int(0, 99) < pt_valid_percent;
    pt_in_data <= {rand64(), rand64(), rand64(), rand64(), rand64(), rand64(), rand64(), rand64()};
  endfunction

  function void cancel_requests();
    while (request_queue.size() > (request_offering ? 1 : 0)) void'(request_queue.pop_back());
  endfunction

  function void flush_sources();
    sample_queue.delete();
    beat_queue.delete();
    request_queue.delete();
    sample_offering = 1'b0;
    beat_offering = 1'b0;
    request_offering = 1'b0;
    sample_head_seen = 1'b0;
    beat_head_seen = 1'b0;
    request_head_seen = 1'b0;
    beat_release = 1'b0;
    sources_flushed = 1'b1;
  endfunction

  // core side monitor and drivers
  always @(posedge core_clk) begin
    bit reset_now;
    bit smp_taken;
    bit wgt_taken;
    bit req_taken;

    cycle++;
    reset_now = core_rst_n;
    if (!reset_now && core_rst_seen) begin
      reset_fall_cycle = cycle;
      config_before_reset = model.config_value();
      model.core_reset();
      status_base_known = 1'b0;
      if (flush_on_reset) flush_sources();
    end
    if (reset_now && !core_rst_seen) begin
      reset_rise_cycle = cycle;
      ports_open_cycle = NEVER;
    end
    core_rst_seen = reset_now;
    track_access_core(reset_now);

    check_pass_through();
    if (cycle >= 5) begin
      check_readies(reset_now);
      check_readout(reset_now);
    end

    smp_taken = smp_valid && smp_ready === 1'b1;
    wgt_taken = wgt_valid && wgt_ready === 1'b1;
    req_taken = rdo_req_valid && rdo_req_ready === 1'b1;
    check_sources(smp_taken, wgt_taken, req_taken);
    if (reset_now) begin
      if ((smp_taken || wgt_taken || req_taken) && cycle <= ports_open_cycle + 4 && reset_rise_cycle > 1)
        first_cycle_transfers++;
      save_port_counts();
      if (smp_taken) take_sample();
      if (wgt_taken) take_beat();
      if (req_taken) take_request();
      note_count_edges();
    end

    drive_sources(smp_taken, wgt_taken, req_taken);
    core_rst_n <= core_rst_next;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    -> core_tick;
  end

  // register port monitor
  bit cfg_rst_seen = 1'b0;
  longint cfg_reset_fall = 1;
  longint cfg_reset_rise = NEVER;
  logic cfg_ack_before = 1'b0;
  logic cfg_req_before = 1'b0;
  logic cfg_write_before = 1'b0;
  logic [31:0] cfg_rdata_before = '0;

  always @(posedge cfg_clk) begin
    bit reset_now;
    bit settled;
    cfg_cycle++;
    track_access_cfg();
    reset_now = cfg_rst_n;
    if (!reset_now && cfg_rst_seen) cfg_reset_fall = cfg_cycle;
    if (reset_now && !cfg_rst_seen) cfg_reset_rise = cfg_cycle;
    cfg_rst_seen = reset_now;
    settled = reset_now && cfg_reset_rise != NEVER && cfg_cycle >= cfg_reset_rise + 3;
    if (cfg_cycle >= 5) begin
      if (!reset_now && cfg_cycle >= cfg_reset_fall + 4 && cfg_ack !== 1'b0)
        fail("cfg_ack not low during cfg reset");
      if (settled) begin
        if ($isunknown(cfg_ack)) fail("cfg_ack unknown");
        if (cfg_ack === 1'b1 && cfg_ack_before !== 1'b1 && cfg_req_before !== 1'b1)
          fail("cfg_ack rose without a request");
        if (cfg_ack_before === 1'b1 && cfg_ack === 1'b0 && cfg_req_before === 1'b1)
          fail("cfg_ack fell while cfg_req was high");
        if (cfg_ack_before === 1'b1 && cfg_ack === 1'b1 && !cfg_write_before && cfg_rdata !== cfg_rdata_before)
          fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    cfg_ack_before = cfg_ack;
    cfg_req_before = cfg_req;
    cfg_write_before = cfg_write;
    cfg_rdata_before = cfg_rdata;
    cfg_rst_n <= cfg_rst_next;
    cfg_req <= cfg_req_next;
    cfg_write <= cfg_write_next;
    cfg_addr <= cfg_addr_next;
    cfg_wdata <= cfg_wdata_next;
    -> cfg_tick;
  end

  // stimulus scratch and background traffic switch
  int tone_i[ANTENNAS];
  int tone_q[ANTENNAS];
  bit traffic_on = 1'b0;

  // run sequences, kept in a class so that the simulator builds each task once
  class bench_runs;

    // register access as the master, raised at the current cfg_clk edge when immediate is set
    task cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                    output int outcome, output logic [31:0] expect_req, output logic [31:0] expect_ack,
                    input bit immediate = 1'b0);
      int waited;
      int resets_at_request;
      bit issued_in_reset;
      longint request_cycle;
      logic [15:0] word;

      word = {addr[15:2], 2'b00};
      rdata = '0;
      while (cfg_busy) @(cfg_tick);
      cfg_busy = 1'b1;
      if (!immediate) begin
        waited = 0;
        do begin
          @(cfg_tick);
          waited++;
          if (!cfg_rst_next) begin
            outcome = OUTCOME_ABORTED;
            expect_req = '0;
            expect_ack = '0;
            cfg_busy = 1'b0;
            return;
          end
          if (waited > ACCESS_LIMIT) fail("cfg_ack did not fall before a new access");
        end while (cfg_ack !== 1'b0 && waited <= ACCESS_LIMIT);
      end

      cfg_req_next = 1'b1;
      cfg_write_next = write;
      cfg_addr_next = addr;
      cfg_wdata_next = write ? wdata : 32'(rand64());
      request_cycle = cycle;
      resets_at_request = core_resets;
      issued_in_reset = !core_rst_n;
      expect_req = model.reg_read(addr);
      if (write && word == ADDR_CONFIG) begin
        config_write_inflight = 1'b1;
        config_write_value = wdata;
      end

      outcome = OUTCOME_NORMAL;
      waited = 0;
      forever begin
        @(cfg_tick);
        if (!cfg_rst_next) begin
          outcome = OUTCOME_ABORTED;
          break;
        end
        if (cfg_ack === 1'b1) break;
        if (!core_rst_n || core_rise_time >= 0.0 && $realtime - core_rise_time < 100.0) waited = 0;
        else waited++;
        if (waited > ACCESS_LIMIT) begin
          fail($sformatf("no cfg_ack for the access to 0x%04h raised in cycle %0d", addr, request_cycle));
          outcome = OUTCOME_TIMEOUT;
          break;
        end
      end

      expect_ack = model.reg_read(addr);
      if (outcome == OUTCOME_NORMAL) begin
        rdata = cfg_rdata;
        last_request_cycle = request_cycle;
        last_ack_cycle = cycle;
        if (core_resets != resets_at_request || issued_in_reset) begin
          if (!core_rst_n) begin
            outcome = OUTCOME_BEFORE_RESET;
            if (issued_in_reset) fail("an access raised during a core reset was acknowledged during it");
          end else begin
            outcome = OUTCOME_AFTER_RESET;
          end
        end else if (cycle - request_cycle > longint'(ACCESS_CYCLES) * longint'(cfg_period / core_period + 1.0)) begin
          fail($sformatf("access to 0x%04h took %0d core cycles", addr, cycle - request_cycle));
        end
        if (is_clear_write(write, addr)) clear_at_ack(addr, wdata);
        else if (write && outcome != OUTCOME_BEFORE_RESET) model.reg_write(addr, wdata);
      end else if (outcome == OUTCOME_ABORTED && is_clear_write(write, addr) && !access_applied) begin
        clear_unresolved = 1'b1;
        unresolved_addr = addr;
        unresolved_wdata = wdata;
      end
      config_write_inflight = 1'b0;
      cfg_req_next = 1'b0;

      if (outcome == OUTCOME_NORMAL || outcome == OUTCOME_BEFORE_RESET || outcome == OUTCOME_AFTER_RESET) begin
        waited = 0;
        forever begin
          @(cfg_tick);
          if (!cfg_rst_next || cfg_ack === 1'b0) break;
          if (!core_rst_n) waited = 0;
          else waited++;
          if (waited > ACCESS_LIMIT) begin
            fail($sformatf("cfg_ack stayed high after the access to 0x%04h", addr));
            break;
          end
        end
      end
      cfg_busy = 1'b0;
    endtask

    task cfg_write_reg(logic [15:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      logic [31:0] expect_req;
      logic [31:0] expect_ack;
      int outcome;
      cfg_access(1'b1, addr, data, rdata, outcome, expect_req, expect_ack);
    endtask

    function void compare_status(logic [31:0] seen, logic [31:0] expected, bit readout_active);
      if (seen[0] !== 1'b1) fail("STATUS.ready low at a quiet point");
      if (seen[1] !== expected[1]) fail($sformatf("STATUS set active %b, expected %b", seen[1], expected[1]));
      if (seen[3] !== expected[3]) fail($sformatf("STATUS set waiting %b, expected %b", seen[3], expected[3]));
      if (seen[4] !== readout_active) fail($sformatf("STATUS readout active %b, expected %b", seen[4], readout_active));
      if (seen[31:5] !== '0) fail($sformatf("STATUS unlisted bits set: 0x%08h", seen));
      if (expected[1]) begin
        if (!status_base_known) begin
          status_base = seen[2] ^ expected[2];
          status_base_known = 1'b1;
        end else if (seen[2] !== (expected[2] ^ status_base)) begin
          fail($sformatf("STATUS active set %b did not follow the swaps", seen[2]));
        end
      end
      reads_compared++;
    endfunction

    // read one register whose value the model knows and compare it
    task reg_check(logic [15:0] addr, bit readout_active = 1'b0);
      logic [31:0] rdata;
      logic [31:0] expect_req;
      logic [31:0] expect_ack;
      logic [31:0] expected;
      int outcome;
      cfg_access(1'b0, addr, '0, rdata, outcome, expect_req, expect_ack);
      if (outcome == OUTCOME_ABORTED || outcome == OUTCOME_TIMEOUT) return;
      expected = (outcome == OUTCOME_BEFORE_RESET) ? expect_req : expect_ack;
      if (addr == ADDR_STATUS) begin
        compare_status(rdata, expected, readout_active);
        return;
      end
      if (settle_median_count(addr, rdata, expected)) expected = rdata;
      if (rdata !== expected) fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", addr, rdata, expected));
      else reads_compared++;
    endtask

    task check_registers();
      reg_check(ADDR_ID);
      reg_check(ADDR_CONFIG);
      reg_check(ADDR_STATUS);
      for (logic [15:0] addr = ADDR_NOSET_TONES; addr <= ADDR_UPDATE_TONES; addr += 4) reg_check(addr);
      for (int m = 0; m < SUBBANDS; m++) reg_check(ADDR_MEDIAN + 16'(4 * m));
      reg_check(16'h000C);
      reg_check(16'h0030);
      reg_check(16'h0082);
    endtask

    // waiting
    task wait_cycles(int n);
      repeat (n) @(core_tick);
    endtask

    task wait_samples();
      while (sample_queue.size() > 0) @(core_tick);
    endtask

    task wait_beats();
      while (beat_queue.size() > 0) @(core_tick);
    endtask

    task wait_readouts();
      while (request_queue.size() > 0 || request_offering || readout_pending || readout_streaming) @(core_tick);
    endtask

    task wait_idle(int extra = SETTLE_CYCLES);
      wait_samples();
      wait_readouts();
      wait_cycles(extra);
    endtask

    task wait_first_sample();
      int seen;
      seen = first_samples;
      while (first_samples == seen) @(core_tick);
    endtask

      function void fill_zero();
      for (int a = 0; a < ANTENNAS; a++) begin
        tone_i[a] = 0;
        tone_q[a] = 0;
      end
    endfunction

    function void fill_random(int amplitude);
      for (int a = 0; a < ANTENNAS; a++) begin
        tone_i[a] = rand_int(-amplitude, amplitude);
        tone_q[a] = rand_int(-amplitude, amplitude);
      end
    endfunction

    function void fill_extreme();
      for (int a = 0; a < ANTENNAS; a++) begin
        tone_i[a] = chance(50) ? 2047 : -2048;
        tone_q[a] = chance(50) ? 2047 : -2048;
      end
    endfunction

    // with the identity set and s = 0 the energy is the sum of squares of antennas 0 to 15
    function void fill_energy(longint energy);
      longint left;
      longint root;
      fill_random(2047);
      left = energy;
      for (int n = 0; n < 2 * BEAMS; n++) begin
        root = 0;
        while ((root + 1) * (root + 1) <= left && root < 2047) root++;
        left -= root * root;
        if (n % 2 == 0) tone_i[n / 2] = chance(50) ? int'(root) : -int'(root);
        else tone_q[n / 2] = chance(50) ? int'(root) : -int'(root);
      end
      if (left != 0) fail($sformatf("energy %0d cannot be built from 32 squares", energy));
    endfunction

    task push_sample(int i, int q, int subband, bit first, bit last, bit slot, int gap = 0, longint not_before = 0);
      sample_item_t item;
      item.i = 12'(i);
      item.q = 12'(q);
      item.subband = 4'(subband);
      item.first = first;
      item.last = last;
      item.slot = slot;
      item.gap = gap;
      item.not_before = not_before;
      sample_queue.push_back(item);
    endtask

    // a whole tone from tone_i and tone_q, with a gap before sample_gaps percent of its samples
    task push_tone(int subband, bit slot, int first_gap = 0, int sample_gaps = 0, longint not_before = 0);
      for (int a = 0; a < ANTENNAS; a++)
        push_sample(tone_i[a], tone_q[a], (a == 0) ? subband : rand_int(0, SUBBANDS - 1), a == 0, a == ANTENNAS - 1,
                    slot && a == 0, (a == 0) ? first_gap : (chance(sample_gaps) ? rand_int(1, 6) : 0),
                    (a == 0) ? not_before : 0);
    endtask

    function logic [127:0] make_beat(int kind, int beat);
      logic [127:0] data;
      int antenna;
      data = '0;
      antenna = beat / 2;
      case (kind)
        WEIGHTS_IDENTITY:
          if (antenna < BEAMS && antenna / 8 == beat % 2) data[16 * (antenna % 8) +: 8] = 8'd1;
        WEIGHTS_EXTREME:
          for (int b = 0; b < 8; b++) begin
            data[16 * b +: 8] = chance(50) ? 8'h7F : 8'h80;
            data[16 * b + 8 +: 8] = chance(50) ? 8'h7F : 8'h80;
          end
        default:
          data = {rand64(), rand64()};
      endcase
      return data;
    endfunction

    task push_load(int kind, int beats = BEATS, bit hold_last = 1'b0, int beat_gaps = 0);
      beat_item_t item;
      for (int n = 0; n < beats; n++) begin
        item.data = make_beat(kind, n % BEATS);
        item.last = n == beats - 1;
        item.gap = chance(beat_gaps) ? rand_int(1, 4) : 0;
        item.hold = hold_last && n == beats - 1;
        beat_queue.push_back(item);
      end
    endtask

    task push_request(int subband, int gap = 0);
      request_item_t item;
      item.subband = 4'(subband);
      item.gap = gap;
      request_queue.push_back(item);
    endtask

    // finish the queued loads, giving each loaded set a slot tone
    task drain_loads();
      longint start;
      start = cycle;
      while ((beat_queue.size() > 0 || model.set_waiting) && cycle < start + 20000) begin
        if (model.set_waiting && sample_queue.size() == 0 && cycle >= model.loaded_cycle + SWAP_GAP) begin
          fill_random(400);
          push_tone(0, 1'b1);
        end
        @(core_tick);
      end
      if (beat_queue.size() > 0) fail("queued weight loads did not drain");
    endtask

    // load a set and take it with a slot tone
    task activate_set(int kind, int subband, int amplitude = 0);
      int swaps_before;
      longint start;
      swaps_before = model.swaps;
      push_load(kind);
      wait_beats();
      wait_cycles(SWAP_GAP + 2);
      if (amplitude > 0) fill_random(amplitude);
      else fill_zero();
      push_tone(subband, 1'b1);
      start = cycle;
      while (model.swaps == swaps_before && cycle < start + 20000) @(core_tick);
      if (model.swaps == swaps_before) fail("the slot tone did not take the loaded set");
    endtask

    task core_reset_begin();
      core_rst_next = 1'b0;
      core_resets++;
      core_fall_time = $realtime;
    endtask

    task core_reset_end();
      core_rst_next = 1'b1;
      core_rise_time = $realtime;
    endtask

    task core_reset_pulse(int low_cycles);
      core_reset_begin();
      wait_cycles(low_cycles);
      core_reset_end();
    endtask

    task bring_up();
      logic [31:0] rdata;
      logic [31:0] expect_req;
      logic [31:0] expect_ack;
      int outcome;
      int polls;
      longint request_cycle;
      wait_cycles(40);
      @(cfg_tick);
      cfg_rst_next = 1'b1;
      @(core_tick);
      core_rst_next = 1'b1;
      core_rise_time = $realtime;
      polls = 0;
      do begin
        request_cycle = cycle;
        cfg_access(1'b0, ADDR_STATUS, '0, rdata, outcome, expect_req, expect_ack);
        polls++;
        if (rdata[0] !== 1'b1 && ports_open_cycle != NEVER && ports_open_cycle + 2 < request_cycle)
          fail($sformatf("STATUS.ready low in an access raised in cycle %0d, after a port was ready in cycle %0d",
                         request_cycle, ports_open_cycle));
      end while (rdata[0] !== 1'b1 && polls < 40);
      if (rdata[0] !== 1'b1) fail("STATUS.ready never rose");
      reg_check(ADDR_ID);
      reg_check(ADDR_STATUS);
    endtask

    task finish_run(int min_entries, int min_reads);
      wait_cycles(10);
      $display("test %s seed %0d: %0d cycles, %0d samples, %0d beats, %0d readouts, %0d entries and %0d registers compared",
               test_name, seed, cycle, samples_taken, beats_taken, readouts_done, entries_compared, reads_compared);
      $display("sample stall cycles %0d, readouts started at h + 5 %0d, swaps %0d, tones kept on the old set %0d",
               stall_cycles, exact_starts, swap_cycles.size(), kept_gaps.size());
      if (entries_compared < min_entries)
        fail($sformatf("only %0d entries compared, at least %0d needed", entries_compared, min_entries));
      if (reads_compared < min_reads)
        fail($sformatf("only %0d register reads compared, at least %0d needed", reads_compared, min_reads));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    // background traffic for the reset runs

    task run_traffic();
      while (traffic_on) begin
        if (core_rst_n && cycle > reset_rise_cycle + CLEAR_CYCLES) begin
          if (sample_queue.size() < ANTENNAS) begin
            fill_random(rand_int(100, 900));
            push_tone(rand_int(0, 3), chance(30), chance(20) ? rand_int(1, 200) : 0, 10);
          end
          if (beat_queue.size() == 0) push_load(WEIGHTS_RANDOM, BEATS, 1'b0, 10);
          if (request_queue.size() == 0 && !request_offering) push_request(rand_int(0, 3), rand_int(0, 400));
        end
        @(core_tick);
      end
    endtask

    // runs

    task test_workload();
      int tones;
      int window;
      longint window_start;
      longint window_stop;
      int readouts_in_window;
      int swaps_in_window;
      real figure;

      tones = 264;
      window = 256;
      watchdog_cycles = 60000;
      idle_junk = 1'b0;
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 4, 1, 3));
      push_load(WEIGHTS_RANDOM);
      wait_beats();
      wait_cycles(SWAP_GAP + 2);
      tone_starts.delete();
      for (int n = 0; n < tones; n++) begin
        fill_random(n % 37 == 29 ? 2047 : 600);
        push_tone(rand_int(0, SUBBANDS - 1), n % 32 == 0);
      end
      for (int n = 0; n < tones / 32; n++) push_load(WEIGHTS_RANDOM);
      for (int n = 0; n < tones / 3; n++) push_request(rand_int(0, SUBBANDS - 1), rand_int(200, 320));
      wait_samples();
      cancel_requests();
      wait_idle();

      window_start = tone_starts[1];
      window_stop = tone_starts[1 + window];
      readouts_in_window = 0;
      foreach (readout_ends[n])
        if (readout_ends[n] >= window_start && readout_ends[n] < window_stop) readouts_in_window++;
      swaps_in_window = 0;
      foreach (swap_cycles[n])
        if (swap_cycles[n] > window_start && swap_cycles[n] < window_stop) swaps_in_window++;
      figure = real'(window_stop - window_start - 70 * readouts_in_window) / real'(window);
      $display("window of %0d tones: %0d cycles, %0d readouts, %0d swaps, %0d outliers", window,
               window_stop - window_start, readouts_in_window, swaps_in_window, model.outlier_tones);
      $display("FIGURE tone_cycles %0.2f", figure);
      if (swaps_in_window < 4) fail($sformatf("only %0d weight swaps in the window", swaps_in_window));
      if (readouts_in_window < 40) fail($sformatf("only %0d readouts in the window", readouts_in_window));
      if (figure > 128.0) fail($sformatf("throughput %0.2f cycles a tone, limit 128", figure));
      check_registers();
      finish_run(ENTRIES * 40, 20);
    endtask

    task test_random();
      int pool[4];
      int tones;
      watchdog_cycles = 90000;
      tones = 110;
      foreach (pool[n]) pool[n] = rand_int(0, SUBBANDS - 1);
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, rand_int(1, 8), rand_int(1, 6), rand_int(2, 5)));
      activate_set(WEIGHTS_RANDOM, pool[0], 300);
      for (int n = 0; n < tones; n++) begin
        fill_random(rand_int(20, 1500));
        push_tone(chance(80) ? pool[rand_int(0, 3)] : rand_int(0, SUBBANDS - 1), chance(20),
                  chance(50) ? 0 : rand_int(0, 300), chance(50) ? 25 : 0);
      end
      for (int n = 0; n < 6; n++) push_load(WEIGHTS_RANDOM, BEATS, 1'b0, 20);
      for (int n = 0; n < 70; n++) push_request(chance(70) ? pool[rand_int(0, 3)] : rand_int(0, SUBBANDS - 1),
                                                chance(35) ? 0 : rand_int(0, 300));
      wait_samples();
      wait_readouts();

      note("one subband fed in every cycle while it is read back to back");
      for (int n = 0; n < 12; n++) begin
        fill_random(rand_int(200, 1500));
        push_tone(pool[1], chance(10));
        push_request(pool[1]);
      end
      wait_samples();
      wait_readouts();
      wait_cycles(SETTLE_CYCLES);
      for (int m = 0; m < SUBBANDS; m++) push_request(m, rand_int(0, 7));
      wait_idle(100);
      check_registers();
      for (int bin = 0; bin < 5; bin++)
        if (offset_bins[bin] == 0)
          fail($sformatf("no readout requested %0d to %0d cycles after a tone's last sample", 32 * bin, 32 * bin + 31));
      $display("readout offsets after a tone's end, by 32 cycles: %p; exact starts %0d", offset_bins, exact_starts);
      finish_run(ENTRIES * 40, 20);
    endtask

    task test_arith();
      longint energy;
      int outliers;
      watchdog_cycles = 90000;
      bring_up();
      activate_set(WEIGHTS_IDENTITY, 15);

      note("median of subband 0 down to zero, then E = M = 0");
      cfg_write_reg(ADDR_CONFIG, config_word(0, 4, 1, 4));
      fill_zero();
      repeat (31) push_tone(0, 1'b0);
      wait_samples();
      if (model.median[0] != 0) fail($sformatf("median of subband 0 is %0d, not 0", model.median[0]));
      reg_check(ADDR_MEDIAN);

      note("below 2^p the median moves by one");
      cfg_write_reg(ADDR_CONFIG, config_word(0, 4, 4, 4));
      for (int n = 0; n < 5; n++) begin
        fill_energy(3 + 2 * n);
        push_tone(0, 1'b0);
      end
      wait_samples();
      fill_energy(model.median[0]);
      push_tone(0, 1'b0);
      wait_samples();
      reg_check(ADDR_MEDIAN);
      push_request(0);
      wait_readouts();

      note("outlier, then a readout at once");
      outliers = model.outlier_tones;
      energy = (model.median[0] << 4) + 1;
      fill_energy(energy);
      push_tone(0, 1'b0);
      while (sample_queue.size() > 1) @(core_tick);
      push_request(0);
      wait_readouts();
      if (model.outlier_tones != outliers + 1) fail("the outlier tone was not decided as one");

      note("dropped tone, then a readout at once");
      fill_energy(5);
      for (int a = 0; a <= 20; a++) push_sample(tone_i[a], tone_q[a], 0, a == 0, a == 20, 1'b0);
      while (sample_queue.size() > 1) @(core_tick);
      push_request(0);
      wait_readouts();

      note("E = M at a large median");
      cfg_write_reg(ADDR_CONFIG, config_word(0, 4, 1, 4));
      fill_zero();
      repeat (3) push_tone(1, 1'b0);
      wait_samples();
      fill_energy(model.median[1]);
      push_tone(1, 1'b0);
      wait_samples();
      fill_energy(model.median[1] - 1);
      push_tone(1, 1'b0);
      wait_samples();

      note("entries at P = 2^23 with k = 1");
      cfg_write_reg(ADDR_CONFIG, config_word(0, 1, 4, 15));
      for (int a = 0; a < ANTENNAS; a++) begin
        tone_i[a] = -2048;
        tone_q[a] = -2048;
      end
      repeat (26) push_tone(7, 1'b0);
      wait_samples();

      note("saturation of z: extreme weights and samples, small s");
      activate_set(WEIGHTS_EXTREME, 15);
      for (int s = 0; s < 3; s++) begin
        cfg_write_reg(ADDR_CONFIG, config_word(s, 4, 4, 4));
        repeat (2) begin
          fill_extreme();
          push_tone(2 + s, 1'b0);
        end
        wait_samples();
      end
      cfg_write_reg(ADDR_CONFIG, config_word(15, 4, 4, 4));
      repeat (3) begin
        fill_extreme();
        push_tone(5, 1'b0);
      end
      wait_samples();

      note("k = 1 and k = 8");
      activate_set(WEIGHTS_RANDOM, 15);
      cfg_write_reg(ADDR_CONFIG, config_word(9, 1, 4, 4));
      repeat (4) begin
        fill_random(1200);
        push_tone(6, 1'b0);
      end
      wait_samples();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 8, 4, 4));
      repeat (4) begin
        fill_random(1200);
        push_tone(8, 1'b0);
      end
      wait_samples();

      wait_idle();
      for (int m = 0; m < 9; m++) push_request(m, 3);
      wait_idle(100);
      check_registers();
      finish_run(ENTRIES * 12, 30);
    endtask

    task test_burst();
      longint offset;
      longint span;
      int requests;
      int first;
      int swaps;
      int trial;
      watchdog_cycles = 80000;
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 4, 4));
      activate_set(WEIGHTS_RANDOM, 0, 500);

      note("burst, long gap, readout of the last tone's subband");
      first = tone_starts.size();
      for (int n = 0; n < 23; n++) begin
        fill_random(700);
        push_tone(rand_int(0, 8), 1'b0);
      end
      fill_random(700);
      push_tone(9, 1'b0);
      fill_random(700);
      push_tone(9, 1'b0, 0, 0, 0);
      wait_samples();
      if (tone_starts[first + 24] - tone_starts[first] != 24 * 128)
        fail($sformatf("24 tones offered in every cycle without readouts took %0d cycles, not %0d",
                       tone_starts[first + 24] - tone_starts[first], 24 * 128));
      wait_cycles(3000);
      push_request(9);
      while (!readout_pending) @(core_tick);
      reg_check(ADDR_STATUS, 1'b1);
      wait_readouts();
      if (exact_starts < 1) fail("the readout after the burst was not judged against h + 5");

      note("swaps at two slot boundaries cost no cycle");
      push_load(WEIGHTS_RANDOM);
      push_load(WEIGHTS_RANDOM);
      wait_cycles(20);
      first = tone_starts.size();
      swaps = swap_cycles.size();
      for (int n = 0; n < 13; n++) begin
        fill_random(700);
        push_tone(rand_int(0, 15), n == 4 || n == 8);
      end
      wait_samples();
      if (swap_cycles.size() != swaps + 2) fail($sformatf("%0d swaps in the slot tones, not 2", swap_cycles.size() - swaps));
      if (tone_starts[first + 12] - tone_starts[first] != 12 * 128)
        fail($sformatf("12 tones with two swaps took %0d cycles, not %0d", tone_starts[first + 12] - tone_starts[first],
                       12 * 128));
      wait_cycles(SETTLE_CYCLES);

      note("readout requested around the end of a tone of its subband");
      trial = 0;
      while ((request_bins[0] == 0 || request_bins[1] == 0 || request_bins[2] == 0) && trial < 24) begin
        fill_random(700);
        push_tone(10 + trial % 4, 1'b0);
        while (sample_queue.size() > trial % 3) @(core_tick);
        wait_cycles((trial / 3) % 2);
        push_request(10 + trial % 4);
        wait_readouts();
        offset = readout_h - last_tone_end;
        request_bins[offset < 0 ? 0 : (offset == 0 ? 1 : 2)]++;
        wait_cycles(rand_int(0, 300));
        trial++;
      end
      $display("requests before, at and after the tone's last sample: %p", request_bins);
      if (request_bins[0] == 0 || request_bins[1] == 0 || request_bins[2] == 0)
        fail("readout requests did not meet a tone's last sample before, at and after it");

      note("readouts of the subband that the tones update, each requested once the one before has ended");
      wait_cycles(SETTLE_CYCLES);
      first = tone_starts.size();
      requests = 0;
      for (int n = 0; n < 40; n++) begin
        fill_random(700);
        push_tone(14, 1'b0);
      end
      while (sample_queue.size() > 0) begin
        if (request_queue.size() == 0 && !request_offering && !readout_pending && !readout_streaming) begin
          push_request(14);
          requests++;
        end
        @(core_tick);
      end
      span = last_sample_cycle - tone_starts[first] + 2;
      $display("40 tones of one subband with %0d readouts of it: %0d cycles", requests, span);
      if (span > 40 * 128 + 70 * requests)
        fail($sformatf("40 tones of subband 14 with %0d readouts of it took %0d cycles, more than 128 a tone and 70 a readout",
                       requests, span));
      wait_readouts();

      note("idle requests from any cycle");
      wait_cycles(SETTLE_CYCLES);
      for (int n = 0; n < 8; n++) begin
        push_request(rand_int(10, 13), rand_int(1, 9));
        wait_readouts();
      end
      wait_idle(100);
      check_registers();
      finish_run(ENTRIES * 10, 20);
    endtask

    // a load whose final beat waits, then a slot tone offered from offset cycles after that beat
    task timed_swap(int offset, int delay, int subband, output int gap);
      int taken;
      int first_seen;
      longint loaded;
      taken = beats_taken;
      push_load(WEIGHTS_RANDOM, BEATS, 1'b1);
      while (beats_taken < taken + BEATS - 1) @(core_tick);
      wait_cycles(4 + delay);
      beat_release = 1'b1;
      while (beats_taken < taken + BEATS) @(core_tick);
      loaded = last_beat_cycle;
      first_seen = first_samples;
      fill_random(600);
      push_tone(subband, 1'b1, 0, 0, loaded + offset);
      while (first_samples == first_seen) @(core_tick);
      gap = int'(last_first_cycle - loaded);
      wait_samples();
    endtask

    task test_weights();
      int gap;
      int attempt;
      int swaps_before;
      watchdog_cycles = 90000;
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 4, 4));

      note("slot tone with no loaded set");
      fill_random(500);
      push_tone(1, 1'b1);
      wait_samples();

      note("exactly 8 cycles: the new set, tried first from the ready phases that a reset leaves");
      attempt = 0;
      gap = 0;
      while (gap != SWAP_GAP && attempt < 4) begin
        if (attempt == 2) begin
          core_reset_pulse(20);
          wait_cycles(CLEAR_CYCLES + 20);
        end
        timed_swap(SWAP_GAP, attempt % 2, 2 + attempt, gap);
        attempt++;
      end
      if (gap != SWAP_GAP) fail("no slot tone met a load exactly 8 cycles after its final beat");
      wait_cycles(20);
      reg_check(ADDR_STATUS);

      note("final beat fewer than 8 cycles before the slot: the old set stays");
      swaps_before = model.swaps;
      timed_swap(3, 0, 3, gap);
      if (gap >= SWAP_GAP || model.swaps != swaps_before) fail($sformatf("slot tone %0d cycles after the load", gap));
      wait_cycles(20);
      reg_check(ADDR_STATUS);

      note("back-to-back load offered while the set waits, then the slot");
      push_load(WEIGHTS_RANDOM);
      wait_cycles(300);
      fill_random(500);
      push_tone(4, 1'b1);
      wait_samples();
      reg_check(ADDR_STATUS);
      wait_beats();
      wait_cycles(SWAP_GAP + 2);
      fill_random(500);
      push_tone(5, 1'b1);
      wait_samples();
      reg_check(ADDR_STATUS);
      $display("slot gaps: kept %p, swapped %p", kept_gaps, swap_gaps);
      wait_idle(100);
      for (int m = 0; m < 7; m++) push_request(m, 2);
      wait_idle(100);
      check_registers();

      note("short and long loads, then a good one");
      push_load(WEIGHTS_RANDOM, 60);
      push_load(WEIGHTS_RANDOM, 140);
      push_load(WEIGHTS_RANDOM, 1);
      wait_beats();
      activate_set(WEIGHTS_RANDOM, 7, 500);
      wait_idle(100);
      push_request(7);
      wait_idle(100);
      reg_check(ADDR_WGT_SHORT);
      reg_check(ADDR_WGT_LONG);

      note("core reset in mid-load, the source restarting afresh");
      push_load(WEIGHTS_RANDOM);
      while (beat_queue.size() > 68) @(core_tick);
      core_reset_pulse(20);
      wait_cycles(CLEAR_CYCLES + 20);
      activate_set(WEIGHTS_RANDOM, 8, 500);
      wait_idle(100);
      push_request(8);
      wait_idle(100);
      reg_check(ADDR_WGT_SHORT);
      reg_check(ADDR_WGT_LONG);

      note("core reset in mid-load, the source carrying on with the rest");
      flush_on_reset = 1'b0;
      push_load(WEIGHTS_RANDOM);
      while (beat_queue.size() > 40) @(core_tick);
      core_reset_pulse(20);
      wait_beats();
      flush_on_reset = 1'b1;
      activate_set(WEIGHTS_RANDOM, 9, 500);
      wait_idle(100);
      push_request(9);
      push_request(8);
      wait_idle(100);
      check_registers();
      finish_run(ENTRIES * 10, 30);
    endtask

    task test_framing();
      watchdog_cycles = 400000;
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 4, 4));

      note("no active set: a good tone, a short one and a slot tone");
      fill_random(400);
      push_tone(1, 1'b0);
      for (int a = 0; a <= 40; a++) push_sample(tone_i[a], tone_q[a], 1, a == 0, a == 40, 1'b0);
      push_tone(1, 1'b1);
      wait_idle(200);
      check_registers();

      activate_set(WEIGHTS_RANDOM, 2, 400);
      fill_random(400);
      push_tone(2, 1'b0);

      note("last off antenna 63");
      fill_random(400);
      for (int a = 0; a <= 10; a++) push_sample(tone_i[a], tone_q[a], 2, a == 0, a == 10, 1'b0);
      note("first with last");
      push_sample(100, -100, 2, 1'b1, 1'b1, 1'b0);
      note("antenna 63 without last, then stray samples");
      fill_random(400);
      for (int a = 0; a < ANTENNAS; a++) push_sample(tone_i[a], tone_q[a], 2, a == 0, 1'b0, 1'b0);
      for (int n = 0; n < 3; n++) push_sample(n, -n, 2, 1'b0, n == 2, 1'b0);
      note("first inside a tone, the new tone complete");
      fill_random(400);
      for (int a = 0; a < 30; a++) push_sample(tone_i[a], tone_q[a], 2, a == 0, 1'b0, 1'b0);
      fill_random(400);
      push_tone(3, 1'b0);
      note("stray samples alone, one with slot");
      for (int n = 0; n < 5; n++) push_sample(7 * n, 3 - n, 3, 1'b0, 1'b0, n == 4, 9);
      note("slot without first inside a good tone");
      fill_random(400);
      for (int a = 0; a < ANTENNAS; a++)
        push_sample(tone_i[a], tone_q[a], 3, a == 0, a == ANTENNAS - 1, a == 17);
      note("drops on antenna 61, followed by stray samples and by a tone with last on antenna 1");
      fill_random(400);
      for (int a = 0; a < 62; a++) push_sample(tone_i[a], tone_q[a], 2, a == 0, a == 61, 1'b0);
      push_sample(5, -5, 2, 1'b0, 1'b0, 1'b0);
      push_sample(6, -6, 2, 1'b0, 1'b1, 1'b0);
      for (int a = 0; a < 62; a++) push_sample(tone_i[a], tone_q[a], 3, a == 0, a == 61, 1'b0);
      push_sample(7, -7, 3, 1'b1, 1'b0, 1'b0);
      push_sample(8, -8, 3, 1'b0, 1'b1, 1'b0);

      note("readout of subband 2 right after a dropped tone of it");
      fill_random(400);
      for (int a = 0; a < 50; a++) push_sample(tone_i[a], tone_q[a], 2, a == 0, a == 49, 1'b0);
      while (sample_queue.size() > 1) @(core_tick);
      push_request(2);
      wait_idle(200);
      push_request(3);
      push_request(1);
      wait_idle(100);
      check_registers();

      note("counters saturate");
      for (int n = 0; n < 32770; n++) begin
        push_sample(n, -n, n % 16, 1'b1, 1'b1, 1'b0);
        push_sample(n, n, n % 16, 1'b0, 1'b0, 1'b1);
      end
      for (int n = 0; n < 65540; n++) push_load(WEIGHTS_RANDOM, 1);
      wait_samples();
      for (int n = 0; n < 32770; n++) push_sample(-n, n, 0, 1'b0, n % 2 == 0, 1'b0);
      wait_samples();
      wait_beats();
      wait_cycles(100);
      check_registers();
      finish_run(ENTRIES * 3, 30);
    endtask

    // reset the core at a chosen point of a register access
    task reset_during_access(int phase);
      logic [31:0] rdata;
      logic [31:0] expect_req;
      logic [31:0] expect_ack;
      logic [31:0] value;
      int outcome;
      bit write;
      bit done;
      write = phase < 8 && phase % 2 == 0;
      value = config_word(rand_int(0, 15), rand_int(1, 8), rand_int(1, 15), rand_int(0, 15));
      done = 1'b0;
      wait_first_sample();
      fork
        begin
          cfg_access(write, ADDR_CONFIG, value, rdata, outcome, expect_req, expect_ack);
          done = 1'b1;
        end
      join_none
      @(cfg_tick);
      if (phase < 6) begin
        repeat (phase) @(cfg_tick);
      end else if (phase < 8) begin
        while (cfg_ack !== 1'b1) @(cfg_tick);
        if (phase == 7) repeat (2) @(cfg_tick);
      end else begin
        repeat (3) @(cfg_tick);
        repeat (phase - 8) @(core_tick);
      end
      @(core_tick);
      core_reset_begin();
      wait_cycles(99);

      note("offered from the first cycle after the reset");
      fill_random(500);
      push_tone(0, 1'b1);
      push_load(WEIGHTS_RANDOM);
      push_request(rand_int(0, 3));
      @(core_tick);
      core_reset_end();
      if (!cfg_busy) begin
        fork reg_check(ADDR_ID); join_none
        first_cycle_accesses++;
      end
      while (!done) @(cfg_tick);
      $display("reset in phase %0d of a %s: outcome %0d", phase, write ? "write" : "read", outcome);
      if (outcome <= OUTCOME_AFTER_RESET) reset_outcomes[outcome]++;
      if (!write) begin
        if (outcome == OUTCOME_BEFORE_RESET && rdata !== expect_req)
          fail($sformatf("read raised in cycle %0d, core reset from cycle %0d, acknowledged during it in cycle %0d: 0x%08h, expected the value before the reset 0x%08h",
                         last_request_cycle, reset_fall_cycle, last_ack_cycle, rdata, expect_req));
        if (outcome == OUTCOME_AFTER_RESET && rdata !== CONFIG_RESET)
          fail($sformatf("read executed after the reset returned 0x%08h, expected 0x%08h", rdata, CONFIG_RESET));
        if (outcome == OUTCOME_NORMAL && rdata !== expect_req)
          fail($sformatf("read before the reset returned 0x%08h, expected 0x%08h", rdata, expect_req));
      end
      while (cfg_busy) @(cfg_tick);
      reg_check(ADDR_CONFIG);
      wait_cycles(1500);
    endtask

    // a core reset that starts delay cycles after the core executed a CONFIG access and is held for low_cycles: the
    // read returns the value before the reset, and the write is cleared by the reset
    task reset_after_execution(bit write, int delay, int low_cycles);
      logic [31:0] old_value;
      logic [31:0] value;
      logic [31:0] rdata;
      logic [31:0] expect_req;
      logic [31:0] expect_ack;
      int outcome;
      int raised;
      longint execute_at;
      bit done;
      do old_value = config_word(rand_int(0, 15), rand_int(1, 8), rand_int(1, 15), rand_int(0, 15));
      while (normal_config(old_value) == CONFIG_RESET);
      cfg_write_reg(ADDR_CONFIG, old_value);
      do value = config_word(rand_int(0, 15), rand_int(1, 8), rand_int(1, 15), rand_int(0, 15));
      while (normal_config(value) == CONFIG_RESET || normal_config(value) == normal_config(old_value));
      wait_cycles(rand_int(0, 7));
      done = 1'b0;
      raised = accesses_raised;
      fork
        begin
          cfg_access(write, ADDR_CONFIG, value, rdata, outcome, expect_req, expect_ack);
          done = 1'b1;
        end
      join_none
      while (accesses_raised == raised) @(cfg_tick);
      execute_at = access_predicted;
      wait_until(execute_at + delay);
      core_reset_begin();
      wait_cycles(low_cycles);
      core_reset_end();
      while (!done) @(cfg_tick);
      wait_cycles(CLEAR_CYCLES + 20);
      if (!write) begin
        if (rdata !== normal_config(old_value))
          fail($sformatf("read executed in cycle %0d, core reset from cycle %0d for %0d cycles: 0x%08h, expected the value before the reset 0x%08h",
                         execute_at, reset_fall_cycle, low_cycles, rdata, normal_config(old_value)));
        else reads_compared++;
      end else begin
        cfg_access(1'b0, ADDR_CONFIG, '0, rdata, outcome, expect_req, expect_ack);
        if (rdata !== CONFIG_RESET)
          fail($sformatf("write of 0x%08h executed in cycle %0d, core reset from cycle %0d for %0d cycles: CONFIG reads 0x%08h after it, expected 0x%08h",
                         normal_config(value), execute_at, reset_fall_cycle, low_cycles, rdata, CONFIG_RESET));
        else reads_compared++;
      end
    endtask

    task test_core_reset();
      int lengths[4] = '{4, 6, 9, 13};
      watchdog_cycles = 180000;
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 4, 4));
      activate_set(WEIGHTS_RANDOM, 0, 400);
      traffic_on = 1'b1;
      fork run_traffic(); join_none
      wait_cycles(1500);
      for (int phase = 0; phase < 23; phase++) reset_during_access(phase);
      $display("access outcomes across a core reset (normal, before, after): %p", reset_outcomes);
      if (reset_outcomes[OUTCOME_NORMAL] == 0 || reset_outcomes[OUTCOME_AFTER_RESET] == 0)
        fail("the core resets did not meet accesses both before and after their execution");
      traffic_on = 1'b0;
      drain_loads();
      wait_idle();

      note("short core resets 0 to 20 cycles after the core executed an access");
      for (int write = 0; write < 2; write++)
        foreach (lengths[n])
          for (int delay = 0; delay <= 20; delay++) reset_after_execution(write, delay, lengths[n]);
      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 4, 4));
      for (int m = 0; m < 4; m++) push_request(m);
      wait_idle(100);
      check_registers();
      if (first_cycle_accesses < 2) fail("too few accesses in the first cycle after a core reset");
      if (first_cycle_transfers < 3) fail("too few transfers right after a core reset");
      finish_run(ENTRIES * 12, 30);
    endtask

    task test_cfg_reset();
      logic [31:0] rdata;
      logic [31:0] expect_req;
      logic [31:0] expect_ack;
      logic [31:0] current;
      int outcome;
      bit write;
      watchdog_cycles = 80000;
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 4, 4));
      activate_set(WEIGHTS_RANDOM, 0, 400);
      traffic_on = 1'b1;
      fork run_traffic(); join_none
      wait_cycles(1500);
      for (int phase = 0; phase < 4; phase++) begin
        write = phase % 2 == 1;
        current = model.config_value();
        wait_first_sample();
        fork cfg_access(write, ADDR_CONFIG, current, rdata, outcome, expect_req, expect_ack); join_none
        @(cfg_tick);
        repeat (phase) @(cfg_tick);
        cfg_rst_next = 1'b0;
        repeat (6) @(cfg_tick);
        while (cfg_busy) @(cfg_tick);

        note("the first cycle after the reset");
        cfg_rst_next = 1'b1;
        cfg_access(1'b0, ADDR_CONFIG, '0, rdata, outcome, expect_req, expect_ack, 1'b1);
        if (outcome != OUTCOME_NORMAL || rdata !== expect_ack)
          fail($sformatf("CONFIG read in the first cycle after a cfg reset: 0x%08h, expected 0x%08h", rdata, expect_ack));
        else reads_compared++;
        reg_check(ADDR_ID);
        wait_cycles(2000);
      end
      traffic_on = 1'b0;
      drain_loads();
      wait_idle();
      for (int m = 0; m < 4; m++) push_request(m);
      wait_idle(100);
      check_registers();
      finish_run(ENTRIES * 12, 30);
    endtask

    task test_config();
      logic [31:0] value;
      watchdog_cycles = 60000;
      bring_up();
      activate_set(WEIGHTS_RANDOM, 0, 400);
      for (int n = 0; n < 100; n++) begin
        fill_random(rand_int(100, 1500));
        push_tone(rand_int(0, 3), 1'b0, chance(20) ? rand_int(1, 100) : 0);
      end
      for (int n = 0; n < 30; n++) push_request(rand_int(0, 3), rand_int(100, 500));
      for (int n = 0; n < 30; n++) begin
        value = config_word(rand_int(6, 11), rand_int(1, 8), rand_int(0, 15), rand_int(0, 15));
        wait_first_sample();
        wait_cycles(rand_int(0, 20));
        cfg_write_reg(ADDR_CONFIG, value);
        if (n % 5 == 0) reg_check(ADDR_CONFIG);
      end
      wait_first_sample();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 5, 0, 3));
      reg_check(ADDR_CONFIG);
      cfg_write_reg(ADDR_ID, 32'hFFFF_FFFF);
      cfg_write_reg(ADDR_UPDATE_TONES, 32'h0000_1234);
      cfg_write_reg(16'h0030, 32'h5555_5555);
      reg_check(16'h0007);
      wait_samples();
      cancel_requests();
      wait_idle();
      for (int m = 0; m < 4; m++) push_request(m);
      wait_idle(100);
      check_registers();
      finish_run(ENTRIES * 12, 30);
    endtask

    // counter clear

    function logic [31:0] clear_word();
      return 32'(rand64()) | 32'h1;
    endfunction

    task wait_until(longint target);
      while (cycle < target) @(core_tick);
    endtask

    // raise a write in the background and return the edge at which the core will execute it
    task raise_write(logic [15:0] addr, logic [31:0] data, output longint execute_at);
      int raised;
      raised = accesses_raised;
      fork cfg_write_reg(addr, data); join_none
      while (accesses_raised == raised) @(cfg_tick);
      execute_at = access_predicted;
    endtask

    task wait_access();
      while (cfg_busy) @(cfg_tick);
    endtask

    task push_first_last();
      push_sample(rand_int(-900, 900), rand_int(-900, 900), rand_int(0, 3), 1'b1, 1'b1, 1'b0);
    endtask

    task push_open();
      push_sample(rand_int(-900, 900), rand_int(-900, 900), rand_int(0, 3), 1'b1, 1'b0, 1'b0);
    endtask

    task push_stray();
      push_sample(rand_int(-900, 900), rand_int(-900, 900), rand_int(0, 3), 1'b0, 1'b0, 1'b1);
    endtask

    task push_port_events(int drops, int strays, int loads);
      repeat (drops) push_first_last();
      repeat (strays) push_stray();
      repeat (loads) push_load(WEIGHTS_RANDOM, 1);
      wait_samples();
      wait_beats();
    endtask

    // bit n of counters selects the counter at 0x0010 + 4n
    task read_counters(logic [15:0] first, logic [7:0] counters = 8'hFF);
      logic [15:0] addr;
      reg_check(first);
      if (last_count_edge >= access_edge)
        fail($sformatf("a count in cycle %0d met the read executed in cycle %0d", last_count_edge, access_edge));
      for (int n = 0; n < 8; n++) begin
        addr = ADDR_NOSET_TONES + 16'(4 * n);
        if (counters[n] && addr != first) reg_check(addr);
      end
    endtask

    function bit edges_covered(int category);
      return edge_hits[category][0] > 0 && edge_hits[category][1] > 0 && edge_hits[category][2] > 0;
    endfunction

    function void report_edges(int category);
      $display("clears against %s counts: one edge after %0d, on the edge %0d, one edge before %0d",
               category_name(category), edge_hits[category][0], edge_hits[category][1], edge_hits[category][2]);
      if (!edges_covered(category))
        fail($sformatf("no clear met a %s count one edge before, on and one edge after it", category_name(category)));
    endfunction

    // with ready high in every other cycle, whether a transfer can be taken in cycle target
    function bit ready_in(logic ready_now, longint target);
      return ready_now ^ ((target - cycle) % 2 != 0);
    endfunction

    // sample kinds are 0 (opens a tone), 1 (first with last) and 2 (stray with slot)
    task sweep_clear(int kinds[12], int categories[3], int indices[3], logic [15:0] first_read, logic [7:0] counters);
      longint execute_at;
      bit even;
      int choice;
      int offset;
      raise_write(ADDR_COUNTER_CLEAR, clear_word(), execute_at);
      @(core_tick);
      even = ready_in(smp_ready_before, execute_at - COUNT_DELAY);
      choice = rand_int(0, 2);
      offset = even ? 0 : (chance(50) ? -1 : 1);
      for (int k = 2; k >= 0; k--) begin
        if (categories[k] < 0) continue;
        if (even && edge_hits[categories[k]][1] == 0) begin
          choice = k;
          offset = 0;
        end else if (!even && edge_hits[categories[k]][0] == 0) begin
          choice = k;
          offset = -1;
        end else if (!even && edge_hits[categories[k]][2] == 0) begin
          choice = k;
          offset = 1;
        end
      end
      if (categories[choice] < 0) choice = 0;
      wait_until(execute_at - COUNT_DELAY + offset - 2 * indices[choice] - 2);
      foreach (kinds[n])
        case (kinds[n])
          0: push_open();
          1: push_first_last();
          default: push_stray();
        endcase
      repeat (8) push_load(WEIGHTS_RANDOM, 1);
      wait_access();
      wait_samples();
      wait_beats();
      read_counters(first_read, counters);
    endtask

    // a load of 129 beats whose last beat is released so that its count lands near the clear's edge
    task sweep_long_load();
      longint execute_at;
      int taken;
      int offset;
      taken = beats_taken;
      push_load(WEIGHTS_RANDOM, BEATS + 1, 1'b1);
      while (beats_taken < taken + BEATS) @(core_tick);
      wait_cycles(4);
      raise_write(ADDR_COUNTER_CLEAR, clear_word(), execute_at);
      @(core_tick);
      if (ready_in(wgt_ready_before, execute_at - COUNT_DELAY)) offset = 0;
      else offset = edge_hits[EVENT_LONG][0] == 0 ? -1 : 1;
      wait_until(execute_at - COUNT_DELAY + offset - 2);
      beat_release = 1'b1;
      wait_access();
      wait_beats();
      read_counters(ADDR_WGT_LONG, 8'h00);
    endtask

    task test_counter_clear();
      int trial;
      int first_seen;

      watchdog_cycles = 240000;
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 1, 0));

      note("clears against port counts with no active set");
      push_port_events(2, 3, 2);
      trial = 0;
      while (trial < 16 && !(edges_covered(EVENT_NOSET) && edges_covered(EVENT_STRAY) && edges_covered(EVENT_SHORT))) begin
        sweep_clear('{1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2}, '{EVENT_NOSET, EVENT_STRAY, -1}, '{4, 5, 0},
                    trial % 2 == 0 ? ADDR_NOSET_TONES : ADDR_STRAY_SAMPLES, 8'b0001_1101);
        trial++;
      end
      read_counters(ADDR_NOSET_TONES);

      note("clears against long loads");
      trial = 0;
      while (trial < 10 && !edges_covered(EVENT_LONG)) begin
        sweep_long_load();
        trial++;
      end

      note("clears against port counts with an active set, two-tone drops included");
      activate_set(WEIGHTS_RANDOM, 0, 400);
      trial = 0;
      while (trial < 20 && !(edges_covered(EVENT_FRAME) && edges_covered(EVENT_FRAME_PAIR) && edges_covered(EVENT_STRAY) &&
                             edges_covered(EVENT_SHORT))) begin
        sweep_clear('{0, 1, 2, 1, 0, 1, 2, 1, 0, 1, 2, 1}, '{EVENT_FRAME_PAIR, EVENT_STRAY, EVENT_FRAME}, '{5, 2, 3},
                    ADDR_FRAME_ERRORS, 8'b0001_1110);
        trial++;
      end
      read_counters(ADDR_NOSET_TONES);
      for (int category = 0; category < CATEGORIES; category++) report_edges(category);

      note("writes that must not clear, and clears at other byte addresses");
      push_port_events(2, 2, 2);
      cfg_write_reg(ADDR_COUNTER_CLEAR, 32'h0000_0000);
      cfg_write_reg(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
      cfg_write_reg(ADDR_COUNTER_CLEAR + 16'h2, 32'(rand64()) & ~32'h1);
      read_counters(ADDR_FRAME_ERRORS);
      reg_check(ADDR_COUNTER_CLEAR);
      reg_check(ADDR_COUNTER_CLEAR + 16'h3);
      cfg_write_reg(ADDR_COUNTER_CLEAR + 16'h1, 32'h0000_0001);
      read_counters(ADDR_FRAME_ERRORS, 8'b0001_1110);
      push_port_events(1, 1, 1);
      cfg_write_reg(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFF);
      read_counters(ADDR_FRAME_ERRORS, 8'b0001_1110);
      reg_check(ADDR_CONFIG);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_MEDIAN);

      note("back-to-back clears in traffic");
      first_seen = first_samples;
      for (int n = 0; n < 40; n++) begin
        fill_random(chance(30) ? rand_int(1000, 1800) : rand_int(50, 700));
        push_tone(rand_int(0, 3), chance(15));
        if (n % 5 == 2) begin
          push_first_last();
          push_stray();
        end
        if (n % 7 == 3) begin
          push_open();
          push_first_last();
        end
      end
      for (int n = 0; n < 3; n++) push_load(WEIGHTS_RANDOM, BEATS, 1'b0, 10);
      push_load(WEIGHTS_RANDOM, 7);
      for (int n = 0; n < 12; n++) push_request(rand_int(0, 3), rand_int(100, 400));
      while (first_samples < first_seen + 30) @(core_tick);
      repeat (10) cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word());
      $display("ten clears up to cycle %0d: %0d outliers and %0d updates decided within %0d cycles before the last",
               cycle, maybe_outliers, maybe_updates, SETTLE_CYCLES);
      wait_samples();
      wait_readouts();
      drain_loads();
      wait_idle();
      for (int m = 0; m < 4; m++) push_request(m);
      wait_idle(100);
      check_registers();

      note("saturated counters cleared");
      for (int n = 0; n < 65540; n++) push_stray();
      for (int n = 0; n < 65540; n++) push_load(WEIGHTS_RANDOM, 1);
      wait_samples();
      wait_beats();
      wait_cycles(20);
      if (model.stray_samples != 'hFFFF || model.slot_errors != 'hFFFF || model.wgt_short != 'hFFFF)
        fail("the counters did not reach 0xFFFF");
      read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1100);
      cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word());
      read_counters(ADDR_STRAY_SAMPLES);
      push_port_events(1, 3, 2);
      read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1110);
      $display("counter clears applied: %0d", clears_applied);
      finish_run(ENTRIES * 10, 120);
    endtask

    // phases 0 to 4 count cfg_clk edges after the request, 5 to 11 core_clk edges around its execution
    task core_reset_during_clear(int phase);
      longint execute_at;
      if (phase % 4 == 0) activate_set(WEIGHTS_RANDOM, 1, 300);
      push_port_events(2, 3, 2);
      raise_write(ADDR_COUNTER_CLEAR, clear_word(), execute_at);
      if (phase < 5) repeat (phase) @(cfg_tick);
      else if (phase < 12) wait_until(execute_at - 8 + phase);
      else while (cfg_ack !== 1'b1) @(cfg_tick);
      core_reset_begin();
      wait_cycles(99);
      if (phase % 2 == 1) begin
        repeat (2) push_first_last();
        repeat (3) push_stray();
        repeat (2) push_load(WEIGHTS_RANDOM, 1);
      end
      @(core_tick);
      core_reset_end();
      wait_access();
      if (phase % 2 == 0) begin
        read_counters(ADDR_NOSET_TONES);
        push_port_events(2, 3, 2);
        read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1101);
      end else begin
        wait_samples();
        wait_beats();
        read_counters(ADDR_STRAY_SAMPLES);
      end
    endtask

    task clear_after_core_reset(bit early_events);
      push_port_events(1, 2, 1);
      core_reset_begin();
      wait_cycles(99);
      if (early_events) begin
        repeat (2) push_first_last();
        repeat (3) push_stray();
        repeat (2) push_load(WEIGHTS_RANDOM, 1);
      end
      @(core_tick);
      core_reset_end();
      cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word());
      if (!early_events) begin
        read_counters(ADDR_NOSET_TONES);
        push_port_events(2, 3, 2);
      end
      wait_samples();
      wait_beats();
      read_counters(ADDR_STRAY_SAMPLES, early_events ? 8'hFF : 8'b0001_1101);
    endtask

    // all counters as before or all cleared
    task resolve_clear(output bit cleared);
      logic [31:0] rdata;
      logic [31:0] expect_req;
      logic [31:0] expect_ack;
      int outcome;
      int same;
      int zero;
      string values;
      same = 0;
      zero = 0;
      values = "";
      for (int n = 0; n < 8; n++) begin
        cfg_access(1'b0, ADDR_NOSET_TONES + 16'(4 * n), '0, rdata, outcome, expect_req, expect_ack, n == 0);
        if (outcome != OUTCOME_NORMAL) fail($sformatf("counter read %0d after a cfg reset did not complete", n));
        if (rdata === expect_ack) same++;
        if (rdata === 32'h0) zero++;
        values = {values, $sformatf(" %0h/%0h", rdata, expect_ack)};
      end
      cleared = zero == 8;
      if (clear_unresolved) begin
        if (same != 8 && zero != 8)
          fail($sformatf("after a cfg reset during a clear the counters read (seen/before)%s", values));
        if (same != 8) apply_clear(unresolved_addr, unresolved_wdata, cycle);
        clear_unresolved = 1'b0;
      end else if (same != 8) begin
        fail($sformatf("after a cfg reset that followed a clear's execution the counters read (seen/expected)%s", values));
      end
      reads_compared += 8;
    endtask

    // phase 0 lowers cfg_rst_n at the edge at which cfg_req rises
    task cfg_reset_during_clear(int phase, inout int outcomes[2]);
      bit cleared;
      push_port_events(2, 3, 2);
      fork cfg_write_reg(ADDR_COUNTER_CLEAR, clear_word()); join_none
      wait (cfg_req_next === 1'b1);
      repeat (phase) @(cfg_tick);
      cfg_rst_next = 1'b0;
      repeat (6) @(cfg_tick);
      wait_access();
      cfg_rst_next = 1'b1;
      resolve_clear(cleared);
      outcomes[cleared]++;
      push_port_events(1, 2, 1);
      read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1110);
    endtask

    task write_after_cfg_reset(logic [31:0] data);
      logic [31:0] rdata;
      logic [31:0] expect_req;
      logic [31:0] expect_ack;
      int outcome;
      push_port_events(2, 3, 2);
      @(cfg_tick);
      cfg_rst_next = 1'b0;
      repeat (6) @(cfg_tick);
      cfg_rst_next = 1'b1;
      cfg_access(1'b1, ADDR_COUNTER_CLEAR, data, rdata, outcome, expect_req, expect_ack, 1'b1);
      if (outcome != OUTCOME_NORMAL) fail("the write raised in the first cycle after a cfg reset did not complete");
      read_counters(ADDR_FRAME_ERRORS);
      push_port_events(1, 2, 1);
      read_counters(ADDR_STRAY_SAMPLES, 8'b0001_1110);
    endtask

    task test_counter_clear_reset();
      int outcomes[2] = '{0, 0};
      watchdog_cycles = 80000;
      bring_up();
      cfg_write_reg(ADDR_CONFIG, config_word(9, 3, 4, 4));

      note("core reset while a clear is in flight");
      for (int phase = 0; phase < 13; phase++) core_reset_during_clear(phase);

      note("clear in the first access after a core reset");
      clear_after_core_reset(1'b0);
      clear_after_core_reset(1'b1);

      note("cfg reset while a clear is in flight");
      activate_set(WEIGHTS_RANDOM, 2, 300);
      wait_cycles(SETTLE_CYCLES);
      for (int phase = 0; phase < 7; phase++) cfg_reset_during_clear(phase, outcomes);
      $display("clears met by a cfg reset: %0d left the counters untouched, %0d cleared them", outcomes[0], outcomes[1]);

      note("clear in the first access after a cfg reset, then a write with bit 0 clear");
      write_after_cfg_reset(clear_word());
      write_after_cfg_reset(32'hFFFF_FFFE);

      for (int n = 0; n < 6; n++) begin
        fill_random(500);
        push_tone(2 + n % 2, 1'b0);
      end
      wait_idle();
      push_request(2);
      push_request(3);
      wait_idle(100);
      check_registers();
      finish_run(ENTRIES * 2, 150);
    endtask

  endclass

  bench_runs runs;

  // clocks, options and the run
  initial begin
    real ratio;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rng = rng ^ (word64_t'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (rng == 0) rng = 1;
    ratio = cfg_period / core_period;
    // keep the two clocks from lining up when the core period divides 5 ns
    if (ratio - $floor(ratio) < 0.05 || ratio - $floor(ratio) > 0.95) cfg_period = cfg_period * 1.007;
    model = new();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
    $display("test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, core_period, cfg_period);
    runs = new();
    case (test_name)
      "workload": runs.test_workload();
      "random": runs.test_random();
      "arith": runs.test_arith();
      "burst": runs.test_burst();
      "weights": runs.test_weights();
      "framing": runs.test_framing();
      "core_reset": runs.test_core_reset();
      "cfg_reset": runs.test_cfg_reset();
      "config": runs.test_config();
      "counter_clear": runs.test_counter_clear();
      "counter_clear_reset": runs.test_counter_clear_reset();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
