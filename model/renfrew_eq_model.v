module renfrew_eq_model #(
  parameter TAPS = 3,
  parameter MAX_CYCLES = 100000,
  // 272 gives the update rate of the engine before it was serialized by filter, 527 that of the engine
  // trials of release 1.1
  parameter ENGINE_SLOT = 270,
  // 7 takes the input sample itself; 3 keeps its top three bits and 1 its sign, scaled by 32
  parameter REGRESSOR_BITS = 1
) ();

  localparam MAX_SAMPLES = 2 * MAX_CYCLES + 64;
  localparam CYCLE_SLOTS = MAX_CYCLES + 64;
  localparam MAX_WINDOWS = 1024;
  localparam MAX_CONFIG_WRITES = 16;
  localparam MAX_RUNS = 1024;
  localparam CENTRE = (TAPS - 1) / 2;
  localparam ONE = 65536;
  localparam P_RESET = 3 * ONE;
  localparam P_MAX = 8 * ONE - 1;
  localparam HIST_EVAL_DELAY = 143;
  localparam INIT_KEY = 32'h5eed_0b1e;

  // register reset values
  localparam RESET_CTRL = 32'h0000_0003;
  localparam RESET_NCO_STEP = 32'h0002_0000;
  localparam RESET_LOOP_GAIN = 32'h0903_0d00;
  localparam RESET_DM_R = 32'd1024;
  localparam RESET_CMA = 32'h0010_0800;
  localparam RESET_HIST = 32'h2400_070c;
  localparam RESET_CENTROID = 32'h0000_0004;

  reg [31:0] init_key;

  // register fields
  reg        enable;
  reg        adapt;
  reg        force_acq;
  reg [19:0] nco_step;
  reg [4:0]  acq_kp;
  reg [4:0]  acq_ki;
  reg [4:0]  trk_kp;
  reg [4:0]  trk_ki;
  reg [13:0] dm_r;
  reg [15:0] cma_r2;
  reg [4:0]  mu_shift;
  reg [3:0]  log2_window;
  reg [3:0]  qshift;
  reg [15:0] lock_threshold;
  reg [7:0]  centroid_step;

  // configuration writes within a stream, seven words each in the order of set_config
  integer    config_write_total;
  integer    config_write_cycle [0:MAX_CONFIG_WRITES-1];
  reg [31:0] config_write_word [0:7*MAX_CONFIG_WRITES-1];

  // sample stream and coefficient table
  reg signed [7:0] sample_mem [0:4*MAX_SAMPLES-1];
  integer coef_table [0:255];

  // symbols, indexed by produced symbol number
  integer          ps_symbol [0:CYCLE_SLOTS-1];
  reg              symbol_tag [0:MAX_CYCLES-1];
  reg              symbol_first [0:MAX_CYCLES-1];
  reg signed [7:0] symbol_ontime [0:4*MAX_CYCLES-1];
  reg signed [7:0] symbol_mid [0:4*MAX_CYCLES-1];
  reg [31:0]       symbol_word [0:MAX_CYCLES-1];
  reg [9:0]        symbol_bin [0:MAX_CYCLES-1];
  integer          symbol_total;

  // detector_dm errors at the loop filter input, indexed by cycle
  reg              error_valid [0:CYCLE_SLOTS-1];
  integer          error_value [0:CYCLE_SLOTS-1];
  integer          previous_mid [0:3];

  // outputs
  reg [31:0] out_word [0:MAX_CYCLES-1];
  integer    out_cycle [0:MAX_CYCLES-1];
  integer    out_total;
  integer    first_tracking_cycle;

  // timing loop
  integer p;
  integer integ;
  integer kick;
  integer bias;
  reg     mode;
  reg     mode_previous;
  integer drops;
  integer skips;
  integer tracking_skips;
  integer lock_cycle;

  // histogram
  integer hist_bins [0:1023];
  integer hist_count;
  reg     hist_window_open;
  reg     hist_previous_ok;
  reg     hist_eval_pending;
  integer hist_eval_cycle;
  reg signed [63:0] hist_eval_value;
  integer hist_errors [0:MAX_WINDOWS-1];
  integer hist_error_total;
  integer window_length;

  // taps, index f*TAPS+k, f 0 xx, 1 xy, 2 yx, 3 yy
  integer active_re [0:4*TAPS-1];
  integer active_im [0:4*TAPS-1];
  integer shadow_re [0:4*TAPS-1];
  integer shadow_im [0:4*TAPS-1];
  integer preset_re [0:4*TAPS-1];
  integer preset_im [0:4*TAPS-1];
  reg     in_tracking_set;
  reg     shadow_written;
  integer shadow_write_cycle;
  integer loads;
  integer bias_previous;
  reg     bias_pending;
  integer bias_cycle;
  integer bias_next;

  // snapshots and engine
  reg [127:0] snapshot_mem [0:511];
  reg         capture_active;
  integer     capture_count;
  integer     capture_ram;
  reg         snapshot_done;
  integer     snapshot_done_cycle;
  integer     job_ram [0:1];
  integer     job_start [0:1];
  integer     job_count;
  reg signed [63:0] gradient_re [0:4*TAPS-1];
  reg signed [63:0] gradient_im [0:4*TAPS-1];
  integer     engine_jobs;
  reg         job_adapt;
  reg         adapt_previous;
  integer     engine_starts;
  integer     engine_start_trace [0:MAX_RUNS-1];
  reg         engine_computed_trace [0:MAX_RUNS-1];
  // CMA as the engine registered it in cycle r - 1 of the current run
  reg [15:0]  run_r2;
  reg [4:0]   run_mu_shift;
  integer     consistency_errors;

  // self-test hooks
  reg     open_loop;
  reg     open_loop_mode;
  integer open_loop_position;
  reg signed [63:0] dm_error_sum;
  reg signed [63:0] dm_error_power;
  integer dm_error_count;
  integer position_trace [0:CYCLE_SLOTS-1];
  integer integ_trace [0:CYCLE_SLOTS-1];
  integer load_trace [0:CYCLE_SLOTS-1];
  // per load: its cycle, late minus early tap energy of the loaded set, and the bias that it gives
  integer load_cycle_trace [0:MAX_RUNS-1];
  integer load_balance_trace [0:MAX_RUNS-1];
  integer load_bias_trace [0:MAX_RUNS-1];

  // scratch
  integer i;
  integer j;
  integer k;
  integer f;
  integer c;
  integer cycle;
  integer limit;

  // arithmetic
  function integer floor_div(input integer a, input integer b);
    integer q;
    begin
      q = a / b;
      if ((a % b != 0) && (a < 0))
        q = q - 1;
      floor_div = q;
    end
  endfunction

  function integer clamp(input integer a, input integer low, input integer high);
    begin
      if (a < low)
        clamp = low;
      else if (a > high)
        clamp = high;
      else
        clamp = a;
    end
  endfunction

  function integer rnd(input integer a, input integer s);
    begin
      if (s == 0)
        rnd = a;
      else
        rnd = (a + (1 << (s - 1))) >>> s;
    end
  endfunction

  function integer sign7(input integer value);
    integer low;
    begin
      low = value & 127;
      if (low >= 64)
        sign7 = low - 128;
      else
        sign7 = low;
    end
  endfunction

  function integer sign8(input integer value);
    integer low;
    begin
      low = value & 255;
      if (low >= 128)
        sign8 = low - 256;
      else
        sign8 = low;
    end
  endfunction

  function signed [63:0] sat64(input signed [63:0] a, input signed [63:0] low, input signed [63:0] high);
    begin
      if (a < low)
        sat64 = low;
      else if (a > high)
        sat64 = high;
      else
        sat64 = a;
    end
  endfunction

  // interpolator
  function integer coefficient(input integer tap, input integer m);
    begin
      case (tap)
        -1: coefficient = floor_div(-m * (m - 64) * (m - 128) + 12288, 24576);
        0: coefficient = floor_div((m + 64) * (m - 64) * (m - 128) + 4096, 8192);
        1: coefficient = floor_div(-(m + 64) * m * (m - 128) + 4096, 8192);
        default: coefficient = floor_div((m + 64) * m * (m - 64) + 12288, 24576);
      endcase
    end
  endfunction

  function integer sample_at(input integer converter, input integer index);
    begin
      if (index < 0 || index >= MAX_SAMPLES)
        sample_at = 0;
      else
        sample_at = sample_mem[converter * MAX_SAMPLES + index];
    end
  endfunction

  // value at position q (Q3.16) of the window of stream cycle t
  function integer interpolate(input integer converter, input integer t, input integer q);
    integer whole;
    integer m;
    integer tap;
    integer sum;
    begin
      whole = (q >>> 16) & 7;
      m = (q >>> 10) & 63;
      sum = 0;
      // a window index outside 1..5 takes four zero samples (only reachable with S < 0)
      if (whole >= 1 && whole <= 5)
        for (tap = -1; tap <= 2; tap = tap + 1)
          sum = sum + coef_table[m * 4 + tap + 1] * sample_at(converter, 2 * t - 6 + whole + tap);
      interpolate = clamp(rnd(sum, 6), -64, 63);
    end
  endfunction

  // detector_dm
  function integer dm_term_a(input integer on_i, input integer on_q);
    integer constant;
    begin
      constant = dm_r;
      dm_term_a = (on_i * on_i + on_q * on_q - constant) >>> 4;
    end
  endfunction

  function integer dm_term_b(input integer on_i, input integer on_q, input integer diff_i, input integer diff_q);
    begin
      dm_term_b = (on_i * diff_i + on_q * diff_q) >>> 4;
    end
  endfunction

  // butterfly input history: T/2 sample j of converter c, 2n on-time and 2n+1 mid of symbol n
  function integer half_sample(input integer converter, input integer index);
    begin
      if (index < 0)
        half_sample = 0;
      else if (index[0])
        half_sample = symbol_mid[converter * MAX_CYCLES + (index >>> 1)];
      else
        half_sample = symbol_ontime[converter * MAX_CYCLES + (index >>> 1)];
    end
  endfunction

  function integer reference_index(input integer number);
    begin
      if (CENTRE % 2 == 1)
        reference_index = 2 * number + 1;
      else
        reference_index = 2 * number;
    end
  endfunction

  function integer prefilter(input integer tap);
    begin
      if ((tap % 4) < 2)
        prefilter = 64;
      else
        prefilter = -64;
    end
  endfunction

  // configuration at the start of a stream, which also drops the writes scheduled for the last one
  task set_config(input [31:0] ctrl, input [31:0] nco, input [31:0] loop_gain, input [31:0] dm,
                  input [31:0] cma, input [31:0] hist, input [31:0] centroid);
    begin
      ensure_init;
      apply_config(ctrl, nco, loop_gain, dm, cma, hist, centroid);
      config_write_total = 0;
    end
  endtask

  // The whole configuration as one write reaches the core, from cycle when of the stream on. A write
  // that clears enable or changes the histogram window acts only from the next run, because the model
  // reads those fields when a run starts.
  task schedule_config(input integer when, input [31:0] ctrl, input [31:0] nco, input [31:0] loop_gain,
                       input [31:0] dm, input [31:0] cma, input [31:0] hist, input [31:0] centroid);
    begin
      ensure_init;
      if (config_write_total < MAX_CONFIG_WRITES) begin
        config_write_cycle[config_write_total] = when;
        config_write_word[7 * config_write_total] = ctrl;
        config_write_word[7 * config_write_total + 1] = nco;
        config_write_word[7 * config_write_total + 2] = loop_gain;
        config_write_word[7 * config_write_total + 3] = dm;
        config_write_word[7 * config_write_total + 4] = cma;
        config_write_word[7 * config_write_total + 5] = hist;
        config_write_word[7 * config_write_total + 6] = centroid;
        config_write_total = config_write_total + 1;
      end else begin
        $fatal(1, "model: more than %0d configuration writes in one stream", MAX_CONFIG_WRITES);
      end
    end
  endtask

  task apply_config_writes(input integer now);
    integer item;
    begin
      for (item = 0; item < config_write_total; item = item + 1)
        if (config_write_cycle[item] == now)
          apply_config(config_write_word[7 * item], config_write_word[7 * item + 1], config_write_word[7 * item + 2],
                       config_write_word[7 * item + 3], config_write_word[7 * item + 4], config_write_word[7 * item + 5],
                       config_write_word[7 * item + 6]);
    end
  endtask

  task apply_config(input [31:0] ctrl, input [31:0] nco, input [31:0] loop_gain, input [31:0] dm,
                    input [31:0] cma, input [31:0] hist, input [31:0] centroid);
    begin
      enable = ctrl[0];
      adapt = ctrl[1];
      force_acq = ctrl[2];
      nco_step = nco[19:0];
      acq_kp = loop_gain[4:0];
      acq_ki = loop_gain[12:8];
      trk_kp = loop_gain[20:16];
      trk_ki = loop_gain[28:24];
      dm_r = dm[13:0];
      cma_r2 = cma[15:0];
      mu_shift = cma[20:16];
      log2_window = hist[3:0];
      qshift = hist[11:8];
      lock_threshold = hist[31:16];
      centroid_step = centroid[7:0];
    end
  endtask

  // shadow tap write before a run, as an AHB write to TAP (f, k)
  task set_shadow_tap(input integer filter, input integer tap, input [15:0] value);
    begin
      ensure_init;
      preset_re[filter * TAPS + tap] = sign8(value[7:0]);
      preset_im[filter * TAPS + tap] = sign8(value[15:8]);
    end
  endtask

  task put_sample(input integer converter, input integer index, input integer value);
    begin
      ensure_init;
      if (converter >= 0 && converter < 4 && index >= 0 && index < MAX_SAMPLES)
        sample_mem[converter * MAX_SAMPLES + index] = sign7(value);
    end
  endtask

  task clear_samples;
    begin
      ensure_init;
      for (i = 0; i < 4 * MAX_SAMPLES; i = i + 1)
        sample_mem[i] = 0;
    end
  endtask

  task set_open_loop(input integer on, input integer position, input integer forced_mode);
    begin
      ensure_init;
      open_loop = on != 0;
      open_loop_position = position;
      open_loop_mode = forced_mode != 0;
    end
  endtask

  // core reset state
  task core_reset;
    begin
      integ = 0;
      drops = 0;
      for (i = 0; i < 4 * TAPS; i = i + 1) begin
        active_re[i] = preset_re[i];
        active_im[i] = preset_im[i];
        shadow_re[i] = preset_re[i];
        shadow_im[i] = preset_im[i];
      end
    end
  endtask

  // align_start state
  task align_restart;
    begin
      p = open_loop ? open_loop_position : P_RESET;
      kick = 0;
      bias = 0;
      bias_previous = 0;
      mode = open_loop ? open_loop_mode : 1'b0;
      mode_previous = mode;
      skips = 0;
      tracking_skips = 0;
      lock_cycle = -1;
      for (i = 0; i < 4; i = i + 1)
        previous_mid[i] = 0;
      for (i = 0; i < CYCLE_SLOTS; i = i + 1) begin
        ps_symbol[i] = -1;
        error_valid[i] = 1'b0;
        error_value[i] = 0;
      end
      symbol_total = 0;
      out_total = 0;
      first_tracking_cycle = -1;
      for (i = 0; i < 1024; i = i + 1)
        hist_bins[i] = 0;
      hist_count = 0;
      hist_window_open = 1'b0;
      hist_previous_ok = 1'b0;
      hist_eval_pending = 1'b0;
      hist_error_total = 0;
      window_length = 1 << clamp(log2_window, 8, 14);
      in_tracking_set = 1'b0;
      shadow_written = 1'b0;
      shadow_write_cycle = -1;
      loads = 0;
      bias_pending = 1'b0;
      capture_active = 1'b0;
      capture_count = 0;
      capture_ram = 1;
      snapshot_done = 1'b0;
      snapshot_done_cycle = -1;
      job_count = 0;
      engine_jobs = 0;
      job_adapt = 1'b0;
      run_r2 = cma_r2;
      run_mu_shift = mu_shift;
      engine_starts = 0;
      consistency_errors = 0;
      dm_error_sum = 0;
      dm_error_power = 0;
      dm_error_count = 0;
    end
  endtask

  // butterfly, from the delay-line stage (t+4) of symbol number in cycle now
  task butterfly_stage(input integer number, input integer now);
    integer tap;
    integer a;
    integer x_i;
    integer x_q;
    integer y_i;
    integer y_q;
    integer x_old_i;
    integer x_old_q;
    integer y_old_i;
    integer y_old_q;
    integer h_re;
    integer h_im;
    integer acc_re [0:3];
    integer acc_im [0:3];
    integer part [0:7];
    integer power_on;
    integer power_mid;
    integer energy_early;
    integer energy_late;
    integer energy;
    integer index;
    integer step;
    begin
      a = reference_index(number);
      for (f = 0; f < 4; f = f + 1) begin
        acc_re[f] = 0;
        acc_im[f] = 0;
      end
      symbol_first[number] = 1'b0;

      if (symbol_tag[number]) begin
        // tap load. Only a slot after the waiting snapshot counts, since the engine then reads that snapshot
        // and the capture that the load starts goes to the ram it has finished with.
        if (!in_tracking_set || (snapshot_done && shadow_written && shadow_write_cycle > snapshot_done_cycle &&
                                 shadow_write_cycle < now)) begin
          for (i = 0; i < 4 * TAPS; i = i + 1) begin
            active_re[i] = shadow_re[i];
            active_im[i] = shadow_im[i];
          end
          in_tracking_set = 1'b1;
          shadow_written = 1'b0;
          snapshot_done = 1'b0;
          symbol_first[number] = 1'b1;
          loads = loads + 1;

          // centroid bias
          energy_early = 0;
          energy_late = 0;
          for (tap = 0; tap < TAPS; tap = tap + 1) begin
            energy = 0;
            for (f = 0; f < 4; f = f + 3) begin
              index = f * TAPS + tap;
              energy = energy + active_re[index] * active_re[index] + active_im[index] * active_im[index];
            end
            if (tap < CENTRE)
              energy_early = energy_early + energy;
            if (tap > CENTRE)
              energy_late = energy_late + energy;
          end
          step = centroid_step;
          bias_next = bias;
          if (energy_late > energy_early)
            bias_next = bias + step;
          if (energy_late < energy_early)
            bias_next = bias - step;
          bias_next = clamp(bias_next, -step * 64, step * 64);
          bias_pending = 1'b1;
          bias_cycle = now + 4;
          if (loads <= MAX_RUNS) begin
            load_cycle_trace[loads - 1] = now;
            load_balance_trace[loads - 1] = energy_late - energy_early;
            load_bias_trace[loads - 1] = bias_next;
          end
        end

        for (tap = 0; tap < TAPS; tap = tap + 1) begin
          x_i = half_sample(0, a - tap);
          x_q = half_sample(1, a - tap);
          y_i = half_sample(2, a - tap);
          y_q = half_sample(3, a - tap);
          for (f = 0; f < 4; f = f + 1) begin
            h_re = active_re[f * TAPS + tap];
            h_im = active_im[f * TAPS + tap];
            if (f == 0 || f == 2) begin
              acc_re[f] = acc_re[f] + h_re * x_i - h_im * x_q;
              acc_im[f] = acc_im[f] + h_re * x_q + h_im * x_i;
            end else begin
              acc_re[f] = acc_re[f] + h_re * y_i - h_im * y_q;
              acc_im[f] = acc_im[f] + h_re * y_q + h_im * y_i;
            end
          end
        end
        part[0] = clamp(rnd(acc_re[0] + acc_re[1], 6), -128, 127);
        part[1] = clamp(rnd(acc_im[0] + acc_im[1], 6), -128, 127);
        part[2] = clamp(rnd(acc_re[2] + acc_re[3], 6), -128, 127);
        part[3] = clamp(rnd(acc_im[2] + acc_im[3], 6), -128, 127);
        symbol_word[number] = {part[0][7:0], part[1][7:0], part[2][7:0], part[3][7:0]};
        symbol_bin[number] = 10'd0;
      end else begin
        // acquisition prefilter, cross filters one T/2 sample older
        for (tap = 0; tap < TAPS; tap = tap + 1) begin
          h_re = prefilter(tap);
          x_i = half_sample(0, a - tap);
          x_q = half_sample(1, a - tap);
          y_i = half_sample(2, a - tap);
          y_q = half_sample(3, a - tap);
          x_old_i = half_sample(0, a - 1 - tap);
          x_old_q = half_sample(1, a - 1 - tap);
          y_old_i = half_sample(2, a - 1 - tap);
          y_old_q = half_sample(3, a - 1 - tap);
          acc_re[0] = acc_re[0] + h_re * x_i;
          acc_im[0] = acc_im[0] + h_re * x_q;
          acc_re[1] = acc_re[1] + h_re * x_old_i;
          acc_im[1] = acc_im[1] + h_re * x_old_q;
          acc_re[2] = acc_re[2] + h_re * y_old_i;
          acc_im[2] = acc_im[2] + h_re * y_old_q;
          acc_re[3] = acc_re[3] + h_re * y_i;
          acc_im[3] = acc_im[3] + h_re * y_q;
        end
        for (f = 0; f < 4; f = f + 1) begin
          part[2 * f] = clamp(rnd(acc_re[f], 6), -128, 127);
          part[2 * f + 1] = clamp(rnd(acc_im[f], 6), -128, 127);
        end
        power_on = part[0] * part[0] + part[1] * part[1] + part[6] * part[6] + part[7] * part[7];
        power_mid = part[2] * part[2] + part[3] * part[3] + part[4] * part[4] + part[5] * part[5];
        power_on = clamp(power_on >> qshift, 0, 31);
        power_mid = clamp(power_mid >> qshift, 0, 31);
        symbol_bin[number] = power_on * 32 + power_mid;
        symbol_word[number] = 32'd0;
      end
    end
  endtask

  // detector_hist, from the filter-sum register (t+7)
  task hist_stage(input integer number, input integer now);
    integer bin;
    integer q1;
    integer q2;
    reg signed [63:0] sum;
    begin
      if (symbol_tag[number]) begin
        hist_window_open = 1'b0;
      end else begin
        if (!hist_window_open) begin
          hist_window_open = 1'b1;
          hist_count = 0;
          for (bin = 0; bin < 1024; bin = bin + 1)
            hist_bins[bin] = 0;
        end
        bin = symbol_bin[number];
        if (hist_bins[bin] < 65535)
          hist_bins[bin] = hist_bins[bin] + 1;
        hist_count = hist_count + 1;
        if (hist_count == window_length) begin
          sum = 0;
          for (bin = 0; bin < 1024; bin = bin + 1) begin
            q1 = bin >> 5;
            q2 = bin & 31;
            sum = sat64(sum + hist_bins[bin] * (q1 - q2), -64'sd2147483648, 64'sd2147483647);
          end
          hist_window_open = 1'b0;
          if (hist_eval_pending)
            consistency_errors = consistency_errors + 1;
          hist_eval_pending = 1'b1;
          hist_eval_cycle = now + HIST_EVAL_DELAY;
          hist_eval_value = sum;
        end
      end
    end
  endtask

  // engine gradient over the 256 words of one snapshot
  task engine_gradient(input integer ram);
    reg [127:0] word;
    integer number;
    integer tap;
    integer polarization;
    integer source;
    integer a;
    integer index;
    integer out_i;
    integer out_q;
    integer eps;
    integer w_i;
    integer w_q;
    integer z_i;
    integer z_q;
    integer z [0:23];
    integer radius;
    begin
      radius = run_r2;
      for (i = 0; i < 4 * TAPS; i = i + 1) begin
        gradient_re[i] = 0;
        gradient_im[i] = 0;
      end
      for (number = 2; number < 256; number = number + 1) begin
        // z[2(number-2)] .. z[2 number + 1] of each converter
        for (j = 0; j < 3; j = j + 1) begin
          word = snapshot_mem[ram * 256 + number - 2 + j];
          for (c = 0; c < 4; c = c + 1) begin
            z[c * 6 + 2 * j] = sign7(word[7 * c +: 7]);
            z[c * 6 + 2 * j + 1] = sign7(word[28 + 7 * c +: 7]);
          end
        end
        word = snapshot_mem[ram * 256 + number];
        a = (CENTRE % 2 == 1) ? 5 : 4;
        for (polarization = 0; polarization < 2; polarization = polarization + 1) begin
          out_i = sign8(word[56 + 24 - 16 * polarization +: 8]);
          out_q = sign8(word[56 + 16 - 16 * polarization +: 8]);
          eps = (out_i * out_i + out_q * out_q - radius) >>> 4;
          w_i = (eps * out_i) >>> 6;
          w_q = (eps * out_q) >>> 6;
          for (source = 0; source < 2; source = source + 1) begin
            f = polarization * 2 + source;
            for (tap = 0; tap < TAPS; tap = tap + 1) begin
              z_i = z[(2 * source) * 6 + a - tap];
              z_q = z[(2 * source + 1) * 6 + a - tap];
              if (REGRESSOR_BITS == 1) begin
                z_i = (z_i < 0) ? -32 : 32;
                z_q = (z_q < 0) ? -32 : 32;
              end else if (REGRESSOR_BITS < 7) begin
                z_i = (z_i >>> (7 - REGRESSOR_BITS)) <<< (7 - REGRESSOR_BITS);
                z_q = (z_q >>> (7 - REGRESSOR_BITS)) <<< (7 - REGRESSOR_BITS);
              end
              index = f * TAPS + tap;
              gradient_re[index] = sat64(gradient_re[index] + w_i * z_i + w_q * z_q, -64'sd2147483648, 64'sd2147483647);
              gradient_im[index] = sat64(gradient_im[index] + w_q * z_i - w_i * z_q, -64'sd2147483648, 64'sd2147483647);
            end
          end
        end
      end
    end
  endtask

  task engine_write;
    reg signed [63:0] step;
    begin
      if (job_adapt) begin
        for (i = 0; i < 4 * TAPS; i = i + 1) begin
          if (run_mu_shift == 0)
            step = gradient_re[i];
          else
            step = (gradient_re[i] + (64'sd1 <<< (run_mu_shift - 1))) >>> run_mu_shift;
          shadow_re[i] = sat64(active_re[i] - step, -128, 127);
          if (run_mu_shift == 0)
            step = gradient_im[i];
          else
            step = (gradient_im[i] + (64'sd1 <<< (run_mu_shift - 1))) >>> run_mu_shift;
          shadow_im[i] = sat64(active_im[i] - step, -128, 127);
        end
      end
    end
  endtask

  // engine events in cycle now: first read, shadow write ENGINE_SLOT cycles later
  task engine_stage(input integer now);
    begin
      if (job_count > 0 && now == job_start[0]) begin
        job_adapt = adapt & adapt_previous;
        if (engine_starts < MAX_RUNS) begin
          engine_start_trace[engine_starts] = now;
          engine_computed_trace[engine_starts] = job_adapt;
        end
        engine_starts = engine_starts + 1;
        engine_gradient(job_ram[0]);
      end

      // a run computes only with adapt set from cycle r - 1 to w - 2
      if (job_count > 0 && now > job_start[0] && now <= job_start[0] + ENGINE_SLOT - 2 && !adapt)
        job_adapt = 1'b0;

      if (job_count > 0 && now == job_start[0] + ENGINE_SLOT) begin
        if (engine_starts <= MAX_RUNS)
          engine_computed_trace[engine_starts - 1] = job_adapt;
        engine_write;
        shadow_written = 1'b1;
        shadow_write_cycle = now;
        engine_jobs = engine_jobs + 1;
        job_ram[0] = job_ram[1];
        job_start[0] = now + 1;
        job_count = job_count - 1;
      end
    end
  endtask

  // output register (t+8): snapshot capture, eq_data one cycle later
  task output_stage(input integer number, input integer now);
    begin
      if (now + 1 < limit) begin
        out_word[out_total] = symbol_word[number];
        out_cycle[out_total] = now + 1;
        if (first_tracking_cycle < 0)
          first_tracking_cycle = now + 1;
        out_total = out_total + 1;
      end

      if (symbol_first[number]) begin
        capture_active = 1'b1;
        capture_count = 0;
        capture_ram = 1 - capture_ram;
      end
      if (capture_active) begin
        for (j = 0; j < job_count; j = j + 1)
          if (job_ram[j] == capture_ram && (job_start[j] < 0 || now <= job_start[j] + 255))
            consistency_errors = consistency_errors + 1;
        snapshot_mem[capture_ram * 256 + capture_count] = 128'd0;
        for (c = 0; c < 4; c = c + 1) begin
          snapshot_mem[capture_ram * 256 + capture_count][7 * c +: 7] = symbol_ontime[c * MAX_CYCLES + number][6:0];
          snapshot_mem[capture_ram * 256 + capture_count][28 + 7 * c +: 7] = symbol_mid[c * MAX_CYCLES + number][6:0];
        end
        snapshot_mem[capture_ram * 256 + capture_count][87:56] = symbol_word[number];
        capture_count = capture_count + 1;
        if (capture_count == 256) begin
          job_ram[job_count] = capture_ram;
          job_start[job_count] = (job_count == 0) ? now + 1 : -1;
          job_count = job_count + 1;
          if (job_count == 1) begin
            // engine idle: it reads this snapshot at once and the next one of this set follows in the other ram
            capture_count = 0;
            capture_ram = 1 - capture_ram;
          end else begin
            capture_active = 1'b0;
            snapshot_done = 1'b1;
            snapshot_done_cycle = now;
          end
        end
      end
    end
  endtask

  // nco decision from N(now) into PS(now+1), and the interpolator and detector_dm for that symbol
  task nco_stage(input integer now);
    integer step;
    integer half;
    integer next;
    integer q0;
    integer q1;
    integer number;
    integer ontime [0:3];
    integer mid [0:3];
    integer produce;
    integer error;
    reg signed [63:0] wide;
    begin
      if (open_loop)
        step = nco_step;
      else
        step = nco_step - integ;
      half = step >>> 1;
      produce = 0;
      q0 = p;
      if ((p >>> 16) < 1) begin
        // drop: the symbol at p is lost and the next one is produced in its place
        produce = 1;
        q0 = p + step;
        next = p + 2 * step - 2 * ONE - kick;
        if (drops < 65535)
          drops = drops + 1;
      end else if (((p + half) >>> 16) > 5) begin
        next = p - 2 * ONE - kick;
        skips = skips + 1;
        if (mode)
          tracking_skips = tracking_skips + 1;
      end else begin
        produce = 1;
        next = p + step - 2 * ONE - kick;
      end
      next = clamp(next, 0, P_MAX);

      if (produce && now + 1 < CYCLE_SLOTS && symbol_total < MAX_CYCLES) begin
        q1 = q0 + half;
        number = symbol_total;
        symbol_total = symbol_total + 1;
        ps_symbol[now + 1] = number;
        symbol_tag[number] = mode;
        for (c = 0; c < 4; c = c + 1) begin
          ontime[c] = interpolate(c, now + 1, q0);
          mid[c] = interpolate(c, now + 1, q1);
          symbol_ontime[c * MAX_CYCLES + number] = ontime[c];
          symbol_mid[c * MAX_CYCLES + number] = mid[c];
        end
        if (mode && now + 8 < CYCLE_SLOTS) begin
          error = dm_term_a(ontime[0], ontime[1]) *
                  dm_term_b(ontime[0], ontime[1], mid[0] - previous_mid[0], mid[1] - previous_mid[1]) +
                  dm_term_a(ontime[2], ontime[3]) *
                  dm_term_b(ontime[2], ontime[3], mid[2] - previous_mid[2], mid[3] - previous_mid[3]);
          error_valid[now + 8] = 1'b1;
          error_value[now + 8] = error;
          dm_error_sum = dm_error_sum + error;
          wide = error;
          dm_error_power = dm_error_power + wide * wide;
          dm_error_count = dm_error_count + 1;
        end
        for (c = 0; c < 4; c = c + 1)
          previous_mid[c] = mid[c];
      end
      p = next;
    end
  endtask

  // loop filter input in cycle now gives L(now+1), and the mode register M(now+1)
  task loop_filter_stage(input integer now);
    reg signed [63:0] error;
    reg               have;
    reg               lock;
    integer           kp;
    integer           ki;
    integer           threshold;
    reg               pass;
    begin
      if (mode)
        hist_previous_ok = 1'b0;
      have = 1'b0;
      lock = 1'b0;
      kp = 0;
      ki = 0;
      error = 0;
      if (hist_eval_pending && hist_eval_cycle == now) begin
        hist_eval_pending = 1'b0;
        if (hist_error_total < MAX_WINDOWS)
          hist_errors[hist_error_total] = hist_eval_value;
        hist_error_total = hist_error_total + 1;
        error = hist_eval_value;
        have = 1'b1;
        kp = acq_kp;
        ki = acq_ki;
        threshold = lock_threshold;
        pass = hist_eval_value <= threshold && hist_eval_value >= -threshold;
        lock = pass && hist_previous_ok && !mode;
        hist_previous_ok = pass && !mode;
      end else if (now >= 0 && error_valid[now]) begin
        error = error_value[now] + bias_previous;
        have = 1'b1;
        kp = trk_kp;
        ki = trk_ki;
      end

      mode_previous = mode;
      if (!open_loop) begin
        if (have) begin
          integ = sat64(integ + (error >>> ki), -32768, 32767);
          kick = sat64(error >>> kp, -65536, 65535);
        end else begin
          kick = 0;
        end
        if (force_acq)
          mode = 1'b0;
        else if (lock) begin
          mode = 1'b1;
          lock_cycle = now + 1;
        end
      end
    end
  endtask

  task simulate(input integer cycles);
    begin
      limit = cycles;
      if (limit > MAX_CYCLES)
        limit = MAX_CYCLES;
      if (!enable)
        limit = 0;
      // cycle -1 is the align_start cycle, in which PS(0) is decided from the restart state
      for (cycle = -1; cycle < limit; cycle = cycle + 1) begin
        adapt_previous = adapt;
        apply_config_writes(cycle);
        if (bias_pending && bias_cycle == cycle) begin
          bias = bias_next;
          bias_pending = 1'b0;
        end
        if (cycle >= 0) begin
          position_trace[cycle] = p;
          integ_trace[cycle] = integ;
          load_trace[cycle] = loads;
          engine_stage(cycle);
          if (cycle >= 4 && ps_symbol[cycle - 4] >= 0)
            butterfly_stage(ps_symbol[cycle - 4], cycle);
          if (cycle >= 7 && ps_symbol[cycle - 7] >= 0)
            hist_stage(ps_symbol[cycle - 7], cycle);
          if (cycle >= 8 && ps_symbol[cycle - 8] >= 0 && symbol_tag[ps_symbol[cycle - 8]])
            output_stage(ps_symbol[cycle - 8], cycle);

          // a run starting next cycle takes CMA as it stands after this cycle's writes, and keeps it
          // through its slot, so a later write or bus reset acts from the run after
          if (job_count > 0 && job_start[0] == cycle + 1) begin
            run_r2 = cma_r2;
            run_mu_shift = mu_shift;
          end
        end
        nco_stage(cycle);
        loop_filter_stage(cycle);
        // the update that switches to tracking moves N by whole symbols into [2.5, 4.5), so the first
        // tracking decision uses it
        if (mode && !mode_previous && !open_loop) begin
          if (p % (2 * ONE) >= ONE / 2)
            p = 2 * ONE + p % (2 * ONE);
          else
            p = 4 * ONE + p % (2 * ONE);
        end
        bias_previous = bias;
      end
    end
  endtask

  // every run starts from core reset and align_start
  task run(input integer cycles);
    begin
      ensure_init;
      core_reset;
      align_restart;
      simulate(cycles);
    end
  endtask

  // a further alignment after an alignment drop: integ, taps and drop count kept
  task run_again(input integer cycles);
    begin
      ensure_init;
      align_restart;
      simulate(cycles);
    end
  endtask

  // results
  function integer symbol_count();
    begin
      symbol_count = out_total;
    end
  endfunction

  function [31:0] symbol(input integer index);
    begin
      if (index >= 0 && index < out_total)
        symbol = out_word[index];
      else
        symbol = 32'd0;
    end
  endfunction

  function integer symbol_cycle(input integer index);
    begin
      if (index >= 0 && index < out_total)
        symbol_cycle = out_cycle[index];
      else
        symbol_cycle = -1;
    end
  endfunction

  function integer tracking_cycle();
    begin
      tracking_cycle = first_tracking_cycle;
    end
  endfunction

  function integer hist_error_count();
    begin
      hist_error_count = hist_error_total;
    end
  endfunction

  function integer hist_error(input integer index);
    begin
      if (index >= 0 && index < hist_error_total && index < MAX_WINDOWS)
        hist_error = hist_errors[index];
      else
        hist_error = 0;
    end
  endfunction

  // tap loads made before cycle when
  function integer load_count_at(input integer when);
    begin
      if (when >= 0 && when < limit)
        load_count_at = load_trace[when];
      else
        load_count_at = loads;
    end
  endfunction

  // first read of engine run index, counted from the first run of the stream, or -1
  function integer engine_run_start(input integer index);
    begin
      if (index >= 0 && index < engine_starts && index < MAX_RUNS)
        engine_run_start = engine_start_trace[index];
      else
        engine_run_start = -1;
    end
  endfunction

  // whether engine run index wrote a computed set at its slot
  function integer engine_run_computed(input integer index);
    begin
      if (index >= 0 && index < engine_starts && index < MAX_RUNS)
        engine_run_computed = engine_computed_trace[index];
      else
        engine_run_computed = 0;
    end
  endfunction

  // tap load index: its cycle, late minus early energy of the loaded set, and the bias after it
  function integer load_cycle(input integer index);
    begin
      if (index >= 0 && index < loads && index < MAX_RUNS)
        load_cycle = load_cycle_trace[index];
      else
        load_cycle = -1;
    end
  endfunction

  function integer load_balance(input integer index);
    begin
      if (index >= 0 && index < loads && index < MAX_RUNS)
        load_balance = load_balance_trace[index];
      else
        load_balance = 0;
    end
  endfunction

  function integer load_bias(input integer index);
    begin
      if (index >= 0 && index < loads && index < MAX_RUNS)
        load_bias = load_bias_trace[index];
      else
        load_bias = 0;
    end
  endfunction

  function integer drop_count();
    begin
      drop_count = drops;
    end
  endfunction

  // tap (f, k) of the active set as TAP reads it
  function [15:0] active_tap(input integer filter, input integer tap);
    begin
      active_tap = {active_im[filter * TAPS + tap][7:0], active_re[filter * TAPS + tap][7:0]};
    end
  endfunction

  // the key guards against a bench that calls in before this initial block, and against random fill;
  // it is compared with !== so that a four-state simulator's unknown start value also initializes
  task ensure_init;
    begin
      if (init_key !== INIT_KEY) begin
        apply_config(RESET_CTRL, RESET_NCO_STEP, RESET_LOOP_GAIN, RESET_DM_R, RESET_CMA, RESET_HIST, RESET_CENTROID);
        open_loop = 1'b0;
        open_loop_mode = 1'b0;
        open_loop_position = P_RESET;
        for (i = 0; i < 64; i = i + 1)
          for (k = -1; k <= 2; k = k + 1)
            coef_table[i * 4 + k + 1] = coefficient(k, i);
        for (i = 0; i < 4 * TAPS; i = i + 1) begin
          preset_re[i] = 0;
          preset_im[i] = 0;
        end
        preset_re[0 * TAPS + CENTRE] = 64;
        preset_re[3 * TAPS + CENTRE] = 64;
        for (i = 0; i < 4 * MAX_SAMPLES; i = i + 1)
          sample_mem[i] = 0;
        config_write_total = 0;
        init_key = INIT_KEY;
        core_reset;
        align_restart;
      end
    end
  endtask

  initial
    ensure_init;

endmodule
