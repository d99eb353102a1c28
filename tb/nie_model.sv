package nie_model_pkg;

  localparam int ANTENNAS = 64;
  localparam int BEAMS = 16;
  localparam int ENTRIES = 136;
  localparam int SUBBANDS = 16;
  localparam int BEATS = 128;
  localparam int SWAP_GAP = 8;
  localparam longint MEDIAN_MAX = (longint'(1) << 28) - 1;
  localparam longint NEVER = -(longint'(1) << 40);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_COUNTER_CLEAR = 16'h000C;
  localparam logic [15:0] ADDR_NOSET_TONES = 16'h0010;
  localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0014;
  localparam logic [15:0] ADDR_STRAY_SAMPLES = 16'h0018;
  localparam logic [15:0] ADDR_SLOT_ERRORS = 16'h001C;
  localparam logic [15:0] ADDR_WGT_SHORT = 16'h0020;
  localparam logic [15:0] ADDR_WGT_LONG = 16'h0024;
  localparam logic [15:0] ADDR_OUTLIER_TONES = 16'h0028;
  localparam logic [15:0] ADDR_UPDATE_TONES = 16'h002C;
  localparam logic [15:0] ADDR_MEDIAN = 16'h0040;

  localparam logic [31:0] ID_VALUE = {16'h4E49, 8'(BEAMS), 8'h01};
  localparam logic [31:0] CONFIG_RESET = 32'h0000_4438;

  function automatic int entry_number(int i, int j);
    return 16 * i - (i * (i - 1)) / 2 + (j - i);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  class nie_model;

    // configuration
    int cfg_s;
    int cfg_k;
    int cfg_p;
    int cfg_t;

    // weight sets
    logic [127:0] weights[2][BEATS];
    bit set_active;
    int active_set;
    int idle_set;
    bit set_waiting;
    longint loaded_cycle;
    int beat_count;
    int swaps;

    // open tone
    bit tone_open;
    bit tone_noset;
    int antenna;
    int tone_subband;
    int tone_s;
    int tone_k;
    int tone_p;
    int tone_t;
    int tone_i[ANTENNAS];
    int tone_q[ANTENNAS];

    // estimate
    longint median[SUBBANDS];
    int entry_i[SUBBANDS][ENTRIES];
    int entry_q[SUBBANDS][ENTRIES];

    // counters
    int noset_tones;
    int frame_errors;
    int stray_samples;
    int slot_errors;
    int wgt_short;
    int wgt_long;
    int outlier_tones;
    int update_tones;

    // last decided tone, for the bench's log and cases
    int last_z_i[BEAMS];
    int last_z_q[BEAMS];
    longint last_energy;
    longint last_median;
    bit last_outlier;
    int last_subband;
    longint last_tone_cycle[SUBBANDS];
    int violations;

    function new();
      core_reset();
      violations = 0;
    endfunction

    function void core_reset();
      cfg_s = 8;
      cfg_k = 4;
      cfg_p = 4;
      cfg_t = 4;
      set_active = 0;
      active_set = 1;
      idle_set = 0;
      set_waiting = 0;
      loaded_cycle = NEVER;
      beat_count = 0;
      swaps = 0;
      tone_open = 0;
      antenna = 0;
      for (int m = 0; m < SUBBANDS; m++) begin
        median[m] = MEDIAN_MAX;
        last_tone_cycle[m] = NEVER;
        for (int n = 0; n < ENTRIES; n++) begin
          entry_i[m][n] = 0;
          entry_q[m][n] = 0;
        end
      end
      clear_counters();
    endfunction

    function void clear_counters();
      noset_tones = 0;
      frame_errors = 0;
      stray_samples = 0;
      slot_errors = 0;
      wgt_short = 0;
      wgt_long = 0;
      outlier_tones = 0;
      update_tones = 0;
    endfunction

    static function int count_up(int value);
      return (value < 'hFFFF) ? value + 1 : value;
    endfunction

    // registers
    function void reg_write(logic [15:0] addr, logic [31:0] data);
      if ({addr[15:2], 2'b00} == ADDR_COUNTER_CLEAR && data[0]) clear_counters();
      if ({addr[15:2], 2'b00} != ADDR_CONFIG) return;
      cfg_s = int'(data[3:0]);
      cfg_k = int'(data[6:4]) + 1;
      cfg_p = (data[11:8] == 4'd0) ? 1 : int'(data[11:8]);
      cfg_t = int'(data[15:12]);
    endfunction

    function logic [31:0] config_value();
      return {16'h0, 4'(cfg_t), 4'(cfg_p), 1'b0, 3'(cfg_k - 1), 4'(cfg_s)};
    endfunction

    // status bits 0 and 4 are the bench's to judge, bit 2 follows the model's own choice of set
    function logic [31:0] status_value();
      return {27'h0, 1'b0, set_waiting, 1'(set_active ? active_set : 0), set_active, 1'b1};
    endfunction

    function logic [31:0] reg_read(logic [15:0] addr);
      logic [15:0] word;
      word = {addr[15:2], 2'b00};
      if (word >= ADDR_MEDIAN && word < ADDR_MEDIAN + 16'(4 * SUBBANDS))
        return 32'(median[(word - ADDR_MEDIAN) >> 2]);
      case (word)
        ADDR_ID: return ID_VALUE;
        ADDR_CONFIG: return config_value();
        ADDR_STATUS: return status_value();
        ADDR_COUNTER_CLEAR: return 32'h0;
        ADDR_NOSET_TONES: return 32'(noset_tones);
        ADDR_FRAME_ERRORS: return 32'(frame_errors);
        ADDR_STRAY_SAMPLES: return 32'(stray_samples);
        ADDR_SLOT_ERRORS: return 32'(slot_errors);
        ADDR_WGT_SHORT: return 32'(wgt_short);
        ADDR_WGT_LONG: return 32'(wgt_long);
        ADDR_OUTLIER_TONES: return 32'(outlier_tones);
        ADDR_UPDATE_TONES: return 32'(update_tones);
        default: return 32'h0;
      endcase
    endfunction

    // weight port
    function void weight_beat(logic [127:0] data, bit last, longint cycle);
      if (set_waiting) begin
        violations++;
        return;
      end
      if (beat_count < BEATS) weights[idle_set][beat_count] = data;
      if (beat_count <= BEATS) beat_count++;
      if (!last) return;
      if (beat_count == BEATS) begin
        set_waiting = 1;
        loaded_cycle = cycle;
      end else if (beat_count < BEATS) begin
        wgt_short = count_up(wgt_short);
      end else begin
        wgt_long = count_up(wgt_long);
      end
      beat_count = 0;
    endfunction

    function void weight_of(int a, int b, output int wi, output int wq);
      logic [15:0] word;
      word = weights[active_set][2 * a + b / 8][16 * (b % 8) +: 16];
      wi = int'($signed(word[7:0]));
      wq = int'($signed(word[15:8]));
    endfunction

    // sample port
    function void drop_tone();
      if (!tone_noset) frame_errors = count_up(frame_errors);
      tone_open = 0;
    endfunction

    function void open_tone(int subband, bit slot, longint cycle);
      if (slot && set_waiting && cycle >= loaded_cycle + SWAP_GAP) begin
        set_waiting = 0;
        set_active = 1;
        active_set = idle_set;
        idle_set = 1 - idle_set;
        swaps++;
      end
      tone_open = 1;
      antenna = 0;
      tone_subband = subband;
      tone_s = cfg_s;
      tone_k = cfg_k;
      tone_p = cfg_p;
      tone_t = cfg_t;
      tone_noset = !set_active;
      if (tone_noset) noset_tones = count_up(noset_tones);
    endfunction

    function void sample(logic [11:0] i, logic [11:0] q, logic [3:0] subband, bit first, bit last, bit slot,
                         longint cycle);
      if (slot && !first) slot_errors = count_up(slot_errors);
      if (first) begin
        if (tone_open) drop_tone();
        open_tone(int'(subband), slot, cycle);
      end else if (!tone_open) begin
        stray_samples = count_up(stray_samples);
        return;
      end
      tone_i[antenna] = int'($signed(i));
      tone_q[antenna] = int'($signed(q));
      if (last && antenna == ANTENNAS - 1) begin
        tone_open = 0;
        if (!tone_noset) decide_tone(cycle);
      end else if (last || antenna == ANTENNAS - 1) begin
        drop_tone();
      end else begin
        antenna++;
      end
    endfunction

    // arithmetic
    static function int scale(longint acc, int s);
      longint shifted;
      shifted = (s == 0) ? acc : (acc + (longint'(1) << (s - 1))) >>> s;
      return int'(saturate(shifted, 12));
    endfunction

    function void decide_tone(longint cycle);
      longint acc_i;
      longint acc_q;
      longint energy;
      longint m;
      longint step;
      int wi;
      int wq;

      for (int b = 0; b < BEAMS; b++) begin
        acc_i = 0;
        acc_q = 0;
        for (int a = 0; a < ANTENNAS; a++) begin
          weight_of(a, b, wi, wq);
          acc_i += longint'(tone_i[a] * wi - tone_q[a] * wq);
          acc_q += longint'(tone_i[a] * wq + tone_q[a] * wi);
        end
        last_z_i[b] = scale(acc_i, tone_s);
        last_z_q[b] = scale(acc_q, tone_s);
      end

      energy = 0;
      for (int b = 0; b < BEAMS; b++)
        energy += longint'(last_z_i[b] * last_z_i[b]) + longint'(last_z_q[b] * last_z_q[b]);

      // both decisions use the median from before the tone
      m = median[tone_subband];
      last_energy = energy;
      last_median = m;
      last_subband = tone_subband;
      last_outlier = energy > (m << tone_t);
      last_tone_cycle[tone_subband] = cycle;
      step = m >> tone_p;
      if (step < 1) step = 1;
      if (energy > m) median[tone_subband] = (m + step > MEDIAN_MAX) ? MEDIAN_MAX : m + step;
      else if (energy < m) median[tone_subband] = (m - step < 0) ? 0 : m - step;

      if (last_outlier) begin
        outlier_tones = count_up(outlier_tones);
        return;
      end
      update_tones = count_up(update_tones);
      update_record(tone_subband, tone_k);
    endfunction

    function void update_record(int subband, int k);
      longint p_i;
      longint p_q;
      longint r;
      int n;
      for (int i = 0; i < BEAMS; i++) begin
        for (int j = i; j < BEAMS; j++) begin
          n = entry_number(i, j);
          p_i = longint'(last_z_i[i] * last_z_i[j]) + longint'(last_z_q[i] * last_z_q[j]);
          p_q = longint'(last_z_q[i] * last_z_i[j]) - longint'(last_z_i[i] * last_z_q[j]);
          r = entry_i[subband][n];
          entry_i[subband][n] = int'(saturate(r + ((p_i - r) >>> k), 24));
          r = entry_q[subband][n];
          entry_q[subband][n] = int'(saturate(r + ((p_q - r) >>> k), 24));
        end
      end
    endfunction

    // readout snapshot of subband m as {q, i} words, entry n at index n
    function void snapshot(int subband, ref logic [47:0] record[ENTRIES]);
      for (int n = 0; n < ENTRIES; n++)
        record[n] = {24'(entry_q[subband][n]), 24'(entry_i[subband][n])};
    endfunction

  endclass

endpackage
