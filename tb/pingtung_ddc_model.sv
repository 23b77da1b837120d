// Pingtung-DDC reference model

package pingtung_ddc_model_pkg;

  import ddc_halfband_pkg::*;

  localparam int RECORD_ENTRIES = 512;
  localparam int COEF_WORDS = 256;
  localparam int TAP_BITS = 20;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATE = 12'h008;
  localparam logic [11:0] ADDR_FTW = 12'h010;
  localparam logic [11:0] ADDR_PHASE_OFFSET = 12'h014;
  localparam logic [11:0] ADDR_DECIM = 12'h018;
  localparam logic [11:0] ADDR_ZOOM_SHIFT = 12'h01C;
  localparam logic [11:0] ADDR_SMOOTH_K = 12'h020;
  localparam logic [11:0] ADDR_ARM_LEVEL = 12'h024;
  localparam logic [11:0] ADDR_REARM_LEVEL = 12'h028;
  localparam logic [11:0] ADDR_MIN_DURATION = 12'h02C;
  localparam logic [11:0] ADDR_POST_COUNT = 12'h030;
  localparam logic [11:0] ADDR_COEF_INDEX = 12'h040;
  localparam logic [11:0] ADDR_COEF_WRITE = 12'h044;
  localparam logic [11:0] ADDR_COEF_READ = 12'h048;
  localparam logic [11:0] ADDR_COEF_TAP = 12'h050;
  localparam logic [11:0] ADDR_RECORD_INDEX = 12'h080;
  localparam logic [11:0] ADDR_RECORD_IQ = 12'h084;
  localparam logic [11:0] ADDR_RECORD_P = 12'h088;
  localparam logic [11:0] ADDR_STATUS = 12'h0C0;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h0C4;
  localparam logic [11:0] ADDR_TRIG_INDEX = 12'h0C8;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h0CC;

  localparam logic [23:0] ID_MARK = 24'h505444;

  typedef struct {
    logic signed [15:0] i;
    logic signed [15:0] q;
  } sample_t;

  typedef struct {
    bit produced;
    sample_t sample;
    logic [31:0] power;
    logic [31:0] smoothed;
    bit fire;
  } word_result_t;

  typedef struct {
    logic [31:0] ftw;
    logic [31:0] phase_offset;
    int decim;
    int zoom_shift;
    int smooth_k;
    logic [31:0] arm_level;
    logic [31:0] rearm_level;
    int min_duration;
    int post_count;
  } config_t;

  // Small deterministic generator, so that every simulator sees the same stimulus
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 64'd1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // Uniform in low to high inclusive
    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[62:32] % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Round half up and saturate
  function automatic longint round_shift(longint value, int shift);
    longint half;
    if (shift <= 0) return value;
    half = 64'sd1 <<< (shift - 1);
    return (value + half) >>> shift;
  endfunction

  function automatic logic signed [15:0] saturate16(longint value);
    if (value > 32767) return 16'sh7FFF;
    if (value < -32768) return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic int sine_table(int address);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(address) + 0.5) / 1024.0;
    return int'($floor(2047.0 * $sin(angle) + 0.5));
  endfunction

  function automatic logic [31:0] record_iq_word(sample_t sample);
    return {sample.i, sample.q};
  endfunction

  // Data path, envelope, trigger and record
  class ddc_model;
    int macs;
    config_t cfg;

    logic [127:0] coef_memory[COEF_WORDS];
    bit coef_known[COEF_WORDS];
    int table_value[256];

    logic [31:0] phase_acc;
    longint words;
    longint mixer_i[16];
    longint mixer_q[16];
    longint half_i[32];
    longint half_q[32];
    longint zoom_i[];
    longint zoom_q[];
    longint zoom_count;
    longint output_count;

    longint unsigned smoother;
    bit armed;
    int run_count;
    bit triggered;

    sample_t record_sample[RECORD_ENTRIES];
    logic [31:0] record_power[RECORD_ENTRIES];
    bit record_known[RECORD_ENTRIES];
    int record_position;
    int record_count;
    bit frozen;
    int post_left;
    int trig_index;

    // Saturation seen per stage (0 mixer, 1 halfband 1, 2 halfband 2, 3 zoom), per sign
    int saturations[4][2];
    int mixer_extremes;

    // Halfband 1 sums less than 8 above a rounding half, per rail and output of the word
    int rounding_edges[2][2];

    function new(int macs_per_rail);
      macs = macs_per_rail;
      for (int address = 0; address < 256; address++) table_value[address] = sine_table(address);
      for (int word = 0; word < COEF_WORDS; word++) begin
        coef_memory[word] = 'x;
        coef_known[word] = 0;
      end
      for (int entry = 0; entry < RECORD_ENTRIES; entry++) record_known[entry] = 0;
      cfg.ftw = 0;
      cfg.phase_offset = 0;
      cfg.decim = 2;
      cfg.zoom_shift = 0;
      cfg.smooth_k = 0;
      cfg.arm_level = 0;
      cfg.rearm_level = 0;
      cfg.min_duration = 1;
      cfg.post_count = 0;
      foreach (saturations[stage, sign]) saturations[stage][sign] = 0;
      foreach (rounding_edges[rail, output_index]) rounding_edges[rail][output_index] = 0;
      mixer_extremes = 0;
      start();
    endfunction

    function void write_coef_word(int word, logic [127:0] value);
      logic [127:0] masked;
      masked = '0;
      for (int age = 0; age < macs; age++) masked[age*TAP_BITS +: TAP_BITS] = value[age*TAP_BITS +: TAP_BITS];
      coef_memory[word] = masked;
      coef_known[word] = 1;
    endfunction

    function longint tap(int age, int phase);
      logic [TAP_BITS-1:0] bits;
      bits = coef_memory[phase][age*TAP_BITS +: TAP_BITS];
      return longint'($signed(bits));
    endfunction

    // Clear all history, as an enable or a core reset does
    function void start();
      phase_acc = 0;
      words = 0;
      foreach (mixer_i[index]) begin
        mixer_i[index] = 0;
        mixer_q[index] = 0;
      end
      foreach (half_i[index]) begin
        half_i[index] = 0;
        half_q[index] = 0;
      end
      zoom_i = new[macs * cfg.decim];
      zoom_q = new[macs * cfg.decim];
      foreach (zoom_i[index]) begin
        zoom_i[index] = 0;
        zoom_q[index] = 0;
      end
      zoom_count = 0;
      output_count = 0;
      smoother = 0;
      armed = 1;
      run_count = 0;
      triggered = 0;
      record_position = 0;
      record_count = 0;
      frozen = 0;
      post_left = 0;
      trig_index = 0;
    endfunction

    function void count_saturation(int stage, longint value);
      if (value > 32767) saturations[stage][0]++;
      if (value < -32768) saturations[stage][1]++;
    endfunction

    // Lane phase, table lookup and mixer
    function void mix_lane(logic signed [11:0] sample, logic [31:0] phase, output longint mixed_i, output longint mixed_q);
      logic [9:0] index;
      int address;
      int sine;
      int cosine;
      longint product_i;
      longint product_q;
      index = phase[31:22];
      address = int'(index[7:0]);
      case (index[9:8])
        2'd0: begin
          sine = table_value[address];
          cosine = table_value[255 - address];
        end
        2'd1: begin
          sine = table_value[255 - address];
          cosine = -table_value[address];
        end
        2'd2: begin
          sine = -table_value[address];
          cosine = -table_value[255 - address];
        end
        default: begin
          sine = -table_value[255 - address];
          cosine = table_value[address];
        end
      endcase
      product_i = round_shift(longint'(sample) * cosine, 7);
      product_q = round_shift(-longint'(sample) * sine, 7);
      count_saturation(0, product_i);
      count_saturation(0, product_q);
      if (product_i == 32752 || product_i == -32752 || product_q == 32752 || product_q == -32752) mixer_extremes++;
      mixed_i = saturate16(product_i);
      mixed_q = saturate16(product_q);
    endfunction

    function longint halfband1(longint history[16], int newest, int rail);
      longint sum;
      sum = 0;
      for (int j = 0; j < H1_TAPS; j++) sum += longint'($signed(H1[j])) * history[newest + j];
      if (((sum + (64'sd1 <<< 16)) & ((64'sd1 <<< 17) - 1)) < 8) rounding_edges[rail][newest == 0]++;
      return round_shift(sum, 17);
    endfunction

    function longint halfband2(longint history[32]);
      longint sum;
      sum = 0;
      for (int j = 0; j < H2_TAPS; j++) sum += longint'($signed(H2[j])) * history[j];
      return round_shift(sum, 17);
    endfunction

    // Take one ADC word; return the zoom output if a block ends
    function word_result_t push_word(logic [47:0] data);
      longint new_i[4];
      longint new_q[4];
      longint sum;
      longint zoom_in_i;
      longint zoom_in_q;

      // Mix the four lanes
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] lane_phase;
        lane_phase = phase_acc + cfg.ftw * lane + cfg.phase_offset;
        mix_lane(data[12*lane +: 12], lane_phase, new_i[lane], new_q[lane]);
      end
      phase_acc = phase_acc + 4 * cfg.ftw;
      words++;

      // Shift the mixer history, newest first
      for (int index = 15; index >= 4; index--) begin
        mixer_i[index] = mixer_i[index - 4];
        mixer_q[index] = mixer_q[index - 4];
      end
      for (int lane = 0; lane < 4; lane++) begin
        mixer_i[3 - lane] = new_i[lane];
        mixer_q[3 - lane] = new_q[lane];
      end

      // Halfband 1 gives y[2t] from u[4t+1] down and y[2t+1] from u[4t+3] down
      for (int index = 31; index >= 2; index--) begin
        half_i[index] = half_i[index - 2];
        half_q[index] = half_q[index - 2];
      end
      sum = halfband1(mixer_i, 2, 0);
      count_saturation(1, sum);
      half_i[1] = saturate16(sum);
      sum = halfband1(mixer_q, 2, 1);
      count_saturation(1, sum);
      half_q[1] = saturate16(sum);
      sum = halfband1(mixer_i, 0, 0);
      count_saturation(1, sum);
      half_i[0] = saturate16(sum);
      sum = halfband1(mixer_q, 0, 1);
      count_saturation(1, sum);
      half_q[0] = saturate16(sum);

      // Halfband 2 gives z[t]
      sum = halfband2(half_i);
      count_saturation(2, sum);
      zoom_in_i = saturate16(sum);
      sum = halfband2(half_q);
      count_saturation(2, sum);
      zoom_in_q = saturate16(sum);
      return push_zoom(zoom_in_i, zoom_in_q);
    endfunction

    // Take one zoom input sample; return the output if its block ends
    function word_result_t push_zoom(longint zoom_in_i, longint zoom_in_q);
      word_result_t result;
      longint block_i;
      longint block_q;
      longint block_start;
      int span;
      int slot;
      int phase;

      result.produced = 0;
      result.fire = 0;
      result.power = 0;
      result.smoothed = 0;
      result.sample.i = 0;
      result.sample.q = 0;

      span = macs * cfg.decim;
      slot = int'(zoom_count % span);
      zoom_i[slot] = zoom_in_i;
      zoom_q[slot] = zoom_in_q;
      phase = int'(zoom_count % cfg.decim);
      zoom_count++;
      if (phase != cfg.decim - 1) return result;

      // Sum the block over every age
      block_i = 0;
      block_q = 0;
      block_start = zoom_count - cfg.decim;
      for (int age = 0; age < macs; age++) begin
        for (int p = 0; p < cfg.decim; p++) begin
          longint position;
          longint coefficient;
          position = block_start - longint'(age) * cfg.decim + p;
          if (position < 0) continue;
          slot = int'(position % span);
          coefficient = tap(age, p);
          block_i += coefficient * zoom_i[slot];
          block_q += coefficient * zoom_q[slot];
        end
      end
      block_i = round_shift(block_i, cfg.zoom_shift);
      block_q = round_shift(block_q, cfg.zoom_shift);
      count_saturation(3, block_i);
      count_saturation(3, block_q);
      result.produced = 1;
      result.sample.i = saturate16(block_i);
      result.sample.q = saturate16(block_q);
      output_count++;
      envelope(result);
      return result;
    endfunction

    // Power, smoother, trigger and record for one zoom output
    function void envelope(ref word_result_t result);
      longint signed_i;
      longint signed_q;
      longint unsigned power;
      longint unsigned smoothed;
      int needed;

      signed_i = result.sample.i;
      signed_q = result.sample.q;
      power = longint'(signed_i * signed_i + signed_q * signed_q);
      smoother = smoother + power - (smoother >> cfg.smooth_k);
      smoother = smoother & ((64'd1 << 47) - 1);
      smoothed = smoother >> cfg.smooth_k;
      result.power = power[31:0];
      result.smoothed = smoothed[31:0];

      // Qualify the run
      needed = (cfg.min_duration == 0) ? 1 : cfg.min_duration;
      if (armed) begin
        if (result.smoothed > cfg.arm_level) begin
          if (run_count < 65535) run_count++;
        end else begin
          run_count = 0;
        end
        if (run_count >= needed) begin
          result.fire = 1;
          armed = 0;
          run_count = 0;
        end
      end else if (result.smoothed < cfg.rearm_level) begin
        armed = 1;
      end

      // Write the record ring
      if (!frozen) begin
        record_sample[record_position] = result.sample;
        record_power[record_position] = result.power;
        record_known[record_position] = 1;
        if (record_count < RECORD_ENTRIES) record_count++;
        if (triggered) begin
          post_left--;
        end else if (result.fire) begin
          trig_index = record_position;
          post_left = cfg.post_count;
        end
        record_position = (record_position + 1) % RECORD_ENTRIES;
        if ((triggered || result.fire) && post_left == 0) frozen = 1;
      end
      if (result.fire) triggered = 1;
    endfunction

    function logic [31:0] status_word(bit stall);
      return {28'd0, armed, stall, frozen, triggered};
    endfunction
  endclass

  // Two-entry stream after the zoom output register. Only rst_n empties it. A disable or an
  // enable leaves held samples on the port until they are taken.
  class stream_model;
    sample_t held[$];
    int overflow;
    bit stall;
    int dropped;
    bit halted;
    bit status_hold;

    function new();
      halted = 0;
      status_hold = 0;
      clear_status();
      discard();
    endfunction

    function stream_model copy();
      stream_model twin;
      twin = new();
      twin.held = held;
      twin.overflow = overflow;
      twin.stall = stall;
      twin.dropped = dropped;
      twin.halted = halted;
      twin.status_hold = status_hold;
      return twin;
    endfunction

    function bit same_samples(stream_model other);
      if (other.held.size() != held.size()) return 0;
      foreach (held[index]) begin
        if (held[index].i !== other.held[index].i || held[index].q !== other.held[index].q) return 0;
      end
      return 1;
    endfunction

    function void discard();
      held.delete();
    endfunction

    function void clear_status();
      overflow = 0;
      stall = 0;
      dropped = 0;
      status_hold = 0;
    endfunction

    function bit valid();
      return held.size() > 0;
    endfunction

    function sample_t head();
      return held[0];
    endfunction

    // One clk edge; ready as sampled at it and a sample arriving in the cycle earlier it
    function bit clock(bit ready, bit arriving, sample_t sample);
      bit taken;
      int earlier;
      bit accepted;
      earlier = held.size();
      taken = (earlier > 0) && ready;
      if (earlier > 0 && !ready && !status_hold) stall = 1;
      accepted = 0;
      if (arriving && !halted) begin
        if (earlier < 2 || taken) begin
          accepted = 1;
        end else begin
          dropped++;
          if (overflow < 65535) overflow++;
          stall = 1;
        end
      end
      if (taken) void'(held.pop_front());
      if (accepted) held.push_back(sample);
      return taken;
    endfunction
  endclass

  // APB register file as seen at the port
  class register_model;
    int macs;
    logic [31:0] ctrl;
    config_t cfg;
    logic [7:0] coef_index;
    logic [19:0] coef_tap[8];
    bit coef_tap_known[8];
    logic [8:0] record_index;
    logic [31:0] record_p;
    bit record_p_known;

    function new(int macs_per_rail);
      macs = macs_per_rail;
      foreach (coef_tap_known[age]) coef_tap_known[age] = 0;
      record_p_known = 0;
      reset();
    endfunction

    // Reset values; COEF_TAP and RECORD_P have none
    function void reset();
      ctrl = 0;
      cfg.ftw = 0;
      cfg.phase_offset = 0;
      cfg.decim = 2;
      cfg.zoom_shift = 0;
      cfg.smooth_k = 0;
      cfg.arm_level = 0;
      cfg.rearm_level = 0;
      cfg.min_duration = 1;
      cfg.post_count = 0;
      coef_index = 0;
      record_index = 0;
    endfunction

    function bit is_tap(logic [11:0] address, output int age);
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      age = (int'(word_address) - int'(ADDR_COEF_TAP)) / 4;
      return word_address >= ADDR_COEF_TAP && age < macs;
    endfunction

    function bit is_config(logic [11:0] address);
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      return word_address >= ADDR_FTW && word_address <= ADDR_POST_COUNT;
    endfunction

    // Registers on the pclk side: read value, or mapped = 0
    function bit read_local(logic [11:0] address, output logic [31:0] value, output bit known);
      int age;
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      known = 1;
      value = 0;
      case (word_address)
        ADDR_ID: value = {ID_MARK, 8'(macs)};
        ADDR_CTRL: value = ctrl;
        ADDR_FTW: value = cfg.ftw;
        ADDR_PHASE_OFFSET: value = cfg.phase_offset;
        ADDR_DECIM: value = 32'(cfg.decim);
        ADDR_ZOOM_SHIFT: value = 32'(cfg.zoom_shift);
        ADDR_SMOOTH_K: value = 32'(cfg.smooth_k);
        ADDR_ARM_LEVEL: value = cfg.arm_level;
        ADDR_REARM_LEVEL: value = cfg.rearm_level;
        ADDR_MIN_DURATION: value = 32'(cfg.min_duration);
        ADDR_POST_COUNT: value = 32'(cfg.post_count);
        ADDR_COEF_INDEX: value = 32'(coef_index);
        ADDR_COEF_WRITE: value = 0;
        ADDR_COEF_READ: value = 0;
        ADDR_RECORD_INDEX: value = 32'(record_index);
        ADDR_RECORD_P: begin
          value = record_p;
          known = record_p_known;
        end
        default: begin
          if (is_tap(address, age)) begin
            value = {12'd0, coef_tap[age]};
            known = coef_tap_known[age];
          end else begin
            return 0;
          end
        end
      endcase
      return 1;
    endfunction

    // Writes that stay on the pclk side: returns the expected pslverr
    function bit write_local(logic [11:0] address, logic [31:0] data);
      int age;
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      if (word_address == ADDR_CTRL) begin
        ctrl = {31'd0, data[0]};
        return 0;
      end
      if (is_config(address)) begin
        if (ctrl[0]) return 1;
        case (word_address)
          ADDR_FTW: cfg.ftw = data;
          ADDR_PHASE_OFFSET: cfg.phase_offset = data;
          ADDR_DECIM: begin
            if (data < 2 || data > 256) return 1;
            cfg.decim = int'(data[8:0]);
          end
          ADDR_ZOOM_SHIFT: cfg.zoom_shift = int'(data[5:0]);
          ADDR_SMOOTH_K: cfg.smooth_k = int'(data[3:0]);
          ADDR_ARM_LEVEL: cfg.arm_level = data;
          ADDR_REARM_LEVEL: cfg.rearm_level = data;
          ADDR_MIN_DURATION: cfg.min_duration = int'(data[15:0]);
          default: cfg.post_count = int'(data[8:0]);
        endcase
        return 0;
      end
      case (word_address)
        ADDR_COEF_INDEX: coef_index = data[7:0];
        ADDR_RECORD_INDEX: record_index = data[8:0];
        default: begin
          if (is_tap(address, age)) begin
            coef_tap[age] = data[19:0];
            coef_tap_known[age] = 1;
          end else begin
            return 1;
          end
        end
      endcase
      return 0;
    endfunction

    function register_model copy();
      register_model twin;
      twin = new(macs);
      twin.ctrl = ctrl;
      twin.cfg = cfg;
      twin.coef_index = coef_index;
      twin.coef_tap = coef_tap;
      twin.coef_tap_known = coef_tap_known;
      twin.record_index = record_index;
      twin.record_p = record_p;
      twin.record_p_known = record_p_known;
      return twin;
    endfunction

    function logic [127:0] staged_word();
      logic [127:0] word;
      word = '0;
      for (int age = 0; age < macs; age++) word[age*TAP_BITS +: TAP_BITS] = coef_tap[age];
      return word;
    endfunction

    function void load_staged(logic [127:0] word);
      for (int age = 0; age < macs; age++) begin
        coef_tap[age] = word[age*TAP_BITS +: TAP_BITS];
        coef_tap_known[age] = 1;
      end
    endfunction
  endclass

endpackage
