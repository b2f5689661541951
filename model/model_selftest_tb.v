`timescale 1ns/1ps
module model_selftest_tb #(
  parameter TAPS = 3,
  parameter MAX_CYCLES = 100000,
  parameter ENGINE_SLOT = 270,
  parameter REGRESSOR_BITS = 1
) ();

  localparam PULSE_SPAN = 10;
  localparam PULSE_STEPS = 256;
  localparam PULSE_POINTS = 2 * PULSE_SPAN * PULSE_STEPS + 1;
  localparam MAX_SYMBOLS = MAX_CYCLES + 100;
  localparam TWO_PI = 6.283185307179586;

  // a position of the latest timing lock of the sweep at seed 1, in 1/128 symbol
  localparam CMA_SLOWEST_POSITION = 76;

  renfrew_eq_model #(.TAPS(TAPS), .MAX_CYCLES(MAX_CYCLES), .ENGINE_SLOT(ENGINE_SLOT), .REGRESSOR_BITS(REGRESSOR_BITS))
    u_model ();

  // configuration words
  reg [31:0] cfg_ctrl;
  reg [31:0] cfg_nco;
  reg [31:0] cfg_gain;
  reg [31:0] cfg_dm_r;
  reg [31:0] cfg_cma;
  reg [31:0] cfg_hist;
  reg [31:0] cfg_centroid;

  // signal
  real    pulse [0:PULSE_POINTS-1];
  real    rolloff;
  real    amplitude;
  real    noise_rms;
  real    channel_re [0:3];
  real    channel_im [0:3];
  real    rotation;
  real    carrier;
  real    tx_re [0:2*MAX_SYMBOLS-1];
  real    tx_im [0:2*MAX_SYMBOLS-1];
  reg [31:0] rng;
  integer stream_length;
  integer channel;

  // results
  integer failures;
  integer checks;
  reg     bad;
  integer seed;
  integer i;
  integer j;
  integer k;
  reg [8*32-1:0] test_name;

  // xorshift generator, so the bench does not depend on a simulator's $random
  task next_random;
    begin
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
    end
  endtask

  task gaussian(output real value);
    real u1;
    real u2;
    begin
      next_random;
      u1 = (rng + 1.0) / 4294967297.0;
      next_random;
      u2 = rng / 4294967296.0;
      value = $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
    end
  endtask

  // raised-cosine pulse, time in symbols
  task make_pulse(input real beta);
    real t;
    real s;
    real x;
    begin
      for (i = 0; i < PULSE_POINTS; i = i + 1) begin
        t = (i - PULSE_SPAN * PULSE_STEPS) * 1.0 / PULSE_STEPS;
        if (t == 0.0)
          s = 1.0;
        else
          s = $sin(3.141592653589793 * t) / (3.141592653589793 * t);
        x = 2.0 * beta * t;
        if (beta > 0.0 && (x * x > 0.99999 && x * x < 1.00001))
          pulse[i] = 3.141592653589793 / 4.0 * s;
        else
          pulse[i] = s * $cos(3.141592653589793 * beta * t) / (1.0 - x * x);
      end
    end
  endtask

  function real pulse_at(input real t);
    real position;
    integer index;
    real fraction;
    begin
      position = (t + PULSE_SPAN) * PULSE_STEPS;
      if (position < 0.0 || position >= PULSE_POINTS - 1)
        pulse_at = 0.0;
      else begin
        index = $rtoi(position);
        fraction = position - index;
        pulse_at = pulse[index] * (1.0 - fraction) + pulse[index + 1] * fraction;
      end
    end
  endfunction

  // channel taps at T/2 spacing, index 0 is half a symbol early
  task set_channel(input integer kind);
    begin
      for (i = 0; i < 4; i = i + 1) begin
        channel_re[i] = 0.0;
        channel_im[i] = 0.0;
      end
      channel_re[1] = 1.0;
      rotation = 0.0;
      carrier = 0.0;
      if (kind == 1) begin
        channel_re[0] = 0.10;
        channel_im[0] = 0.08;
        channel_re[2] = 0.22;
        channel_im[2] = -0.12;
        channel_re[3] = 0.05;
        channel_im[3] = 0.03;
        rotation = 0.30;
        carrier = 0.40;
      end
      if (kind == 2) begin
        channel_re[2] = 0.55;
        channel_im[2] = 0.10;
        channel_re[3] = 0.25;
        rotation = 0.20;
        carrier = 0.40;
      end
    end
  endtask

  // samples of the four converters at 2.25 GS/s, samples_per_symbol being 2.25 GS/s over the symbol rate
  integer peak_sample;

  task make_stream(input real samples_per_symbol, input real offset, input integer cycles);
    integer n;
    integer first;
    integer last;
    integer tap;
    integer converter;
    real t;
    real g;
    real sx_re;
    real sx_im;
    real sy_re;
    real sy_im;
    real r [0:3];
    real rotated_re;
    real rotated_im;
    real noise;
    integer value;
    integer symbols;
    begin
      stream_length = 2 * cycles + 16;
      symbols = $rtoi(stream_length / samples_per_symbol) + 2 * PULSE_SPAN + 4;
      for (n = 0; n < symbols; n = n + 1) begin
        next_random;
        tx_re[2 * n] = rng[0] ? amplitude : -amplitude;
        tx_im[2 * n] = rng[1] ? amplitude : -amplitude;
        tx_re[2 * n + 1] = rng[2] ? amplitude : -amplitude;
        tx_im[2 * n + 1] = rng[3] ? amplitude : -amplitude;
      end
      u_model.clear_samples;
      peak_sample = 0;
      for (k = 0; k < stream_length; k = k + 1) begin
        sx_re = 0.0;
        sx_im = 0.0;
        sy_re = 0.0;
        sy_im = 0.0;
        // symbol n sits at time n + offset, in symbols
        for (tap = 0; tap < 4; tap = tap + 1) begin
          if (channel_re[tap] != 0.0 || channel_im[tap] != 0.0) begin
            t = k / samples_per_symbol - offset - (tap - 1) * 0.5 + PULSE_SPAN;
            first = $rtoi(t) - PULSE_SPAN;
            last = $rtoi(t) + PULSE_SPAN + 1;
            if (first < 0)
              first = 0;
            for (n = first; n <= last; n = n + 1) begin
              g = pulse_at(t - n);
              sx_re = sx_re + g * (channel_re[tap] * tx_re[2 * n] - channel_im[tap] * tx_im[2 * n]);
              sx_im = sx_im + g * (channel_re[tap] * tx_im[2 * n] + channel_im[tap] * tx_re[2 * n]);
              sy_re = sy_re + g * (channel_re[tap] * tx_re[2 * n + 1] - channel_im[tap] * tx_im[2 * n + 1]);
              sy_im = sy_im + g * (channel_re[tap] * tx_im[2 * n + 1] + channel_im[tap] * tx_re[2 * n + 1]);
            end
          end
        end
        r[0] = $cos(rotation) * sx_re + $sin(rotation) * sy_re;
        r[1] = $cos(rotation) * sx_im + $sin(rotation) * sy_im;
        r[2] = -$sin(rotation) * sx_re + $cos(rotation) * sy_re;
        r[3] = -$sin(rotation) * sx_im + $cos(rotation) * sy_im;
        rotated_re = $cos(carrier) * r[0] - $sin(carrier) * r[1];
        rotated_im = $sin(carrier) * r[0] + $cos(carrier) * r[1];
        r[0] = rotated_re;
        r[1] = rotated_im;
        rotated_re = $cos(carrier) * r[2] - $sin(carrier) * r[3];
        rotated_im = $sin(carrier) * r[2] + $cos(carrier) * r[3];
        r[2] = rotated_re;
        r[3] = rotated_im;
        for (converter = 0; converter < 4; converter = converter + 1) begin
          gaussian(noise);
          value = $rtoi(r[converter] + noise * noise_rms + 64.5) - 64;
          if (value > 63)
            value = 63;
          if (value < -64)
            value = -64;
          if (value > peak_sample)
            peak_sample = value;
          if (-value > peak_sample)
            peak_sample = -value;
          u_model.put_sample(converter, k, value);
        end
      end
    end
  endtask

  task check(input reg condition, input [8*96-1:0] what);
    begin
      checks = checks + 1;
      if (condition)
        $display("check pass: %0s", what);
      else begin
        $display("check FAIL: %0s", what);
        failures = failures + 1;
      end
    end
  endtask

  task apply_config;
    begin
      u_model.set_config(cfg_ctrl, cfg_nco, cfg_gain, cfg_dm_r, cfg_cma, cfg_hist, cfg_centroid);
    end
  endtask

  task default_config;
    begin
      cfg_ctrl = u_model.RESET_CTRL;
      cfg_nco = u_model.RESET_NCO_STEP;
      cfg_gain = u_model.RESET_LOOP_GAIN;
      cfg_dm_r = u_model.RESET_DM_R;
      cfg_cma = u_model.RESET_CMA;
      cfg_hist = u_model.RESET_HIST;
      cfg_centroid = u_model.RESET_CENTROID;
      if ($value$plusargs("gain=%h", cfg_gain)) ;
      if ($value$plusargs("dmr=%d", cfg_dm_r)) ;
      if ($value$plusargs("cma=%h", cfg_cma)) ;
      if ($value$plusargs("hist=%h", cfg_hist)) ;
      if ($value$plusargs("centroid=%h", cfg_centroid)) ;
    end
  endtask

  task default_signal;
    begin
      rolloff = 0.3;
      amplitude = 22.0;
      noise_rms = 1.0;
      if ($value$plusargs("rolloff=%f", rolloff)) ;
      if ($value$plusargs("amplitude=%f", amplitude)) ;
      if ($value$plusargs("noise=%f", noise_rms)) ;
      make_pulse(rolloff);
      rng = 32'h1234_5678 ^ seed;
      channel = 0;
      if ($value$plusargs("channel=%d", channel)) ;
      set_channel(channel);
    end
  endtask

  // detector curves over 64 phases of one symbol, open loop
  real dm_curve [0:63];
  real hist_curve [0:63];
  real curve [0:63];
  real dm_noise;

  task scan_curves(input integer cycles, input integer do_dm, input integer do_hist);
    integer phase;
    integer windows;
    real sum;
    real power;
    begin
      power = 0.0;
      for (phase = 0; phase < 64; phase = phase + 1) begin
        if (do_dm) begin
          u_model.set_open_loop(1, 2 * 65536 + phase * 2048, 1);
          u_model.run(cycles);
          dm_curve[phase] = u_model.dm_error_sum * 1.0 / u_model.dm_error_count;
          power = power + u_model.dm_error_power * 1.0 / u_model.dm_error_count - dm_curve[phase] * dm_curve[phase];
        end
        if (do_hist) begin
          u_model.set_open_loop(1, 2 * 65536 + phase * 2048, 0);
          u_model.run(cycles);
          windows = u_model.hist_error_count();
          sum = 0.0;
          for (j = 0; j < windows; j = j + 1)
            sum = sum + u_model.hist_error(j);
          hist_curve[phase] = sum / windows;
        end
      end
      dm_noise = $sqrt(power / 64.0);
      u_model.set_open_loop(0, 0, 0);
    end
  endtask

  // restoring crossings go from negative to positive as the position grows, since e > 0 moves it down
  integer restoring;
  real zero;
  real slope;
  real peak;

  task analyze_curve;
    integer phase;
    real a;
    real b;
    begin
      restoring = 0;
      zero = -1.0;
      slope = 0.0;
      peak = 0.0;
      for (phase = 0; phase < 64; phase = phase + 1) begin
        a = curve[phase];
        b = curve[(phase + 1) % 64];
        if (a < 0.0 && b >= 0.0) begin
          restoring = restoring + 1;
          zero = phase + a / (a - b);
          slope = b - a;
        end
        if (a > peak)
          peak = a;
        if (-a > peak)
          peak = -a;
      end
    end
  endtask

  function real phase_distance(input real a, input real b);
    real d;
    begin
      d = a - b;
      while (d >= 32.0)
        d = d - 64.0;
      while (d < -32.0)
        d = d + 64.0;
      phase_distance = d;
    end
  endfunction

  // interpolator: table properties, exactness against cubic Lagrange, a band-limited signal
  task test_interpolation;
    integer m;
    integer sum;
    integer table_ok;
    integer t;
    integer q;
    integer value;
    integer whole;
    real tone [0:2];
    real mu;
    real lagrange;
    real exact;
    real error;
    real power;
    real worst;
    real power_lagrange;
    real worst_lagrange;
    integer count;
    integer table_copy [0:255];
    begin
      $display("-- interpolation");
      // the bad input is a table with one coefficient off by one
      for (k = 0; k < 256; k = k + 1)
        table_copy[k] = u_model.coef_table[k];
      if (bad)
        table_copy[4 * 20 + 1] = table_copy[4 * 20 + 1] + 1;
      table_ok = table_copy[1] == 64 && table_copy[0] == 0 && table_copy[2] == 0 && table_copy[3] == 0;
      for (m = 1; m < 64; m = m + 1) begin
        sum = 0;
        for (k = 0; k < 4; k = k + 1) begin
          sum = sum + table_copy[m * 4 + k];
          if (table_copy[m * 4 + k] != table_copy[(64 - m) * 4 + 3 - k])
            table_ok = 0;
        end
        if (sum < 62 || sum > 66)
          table_ok = 0;
      end
      $display("coefficients at m = 32: %0d %0d %0d %0d", u_model.coef_table[128], u_model.coef_table[129],
               u_model.coef_table[130], u_model.coef_table[131]);
      check(table_ok, "coefficient table: identity at m = 0, mirror-symmetric, sum 64 +- 2");

      // three tones up to 0.2 cycles per sample (the bad input has one near the sample Nyquist frequency)
      tone[0] = 0.05;
      tone[1] = 0.12;
      tone[2] = bad ? 0.45 : 0.20;
      u_model.clear_samples;
      for (k = 0; k < 400; k = k + 1) begin
        exact = 0.0;
        for (m = 0; m < 3; m = m + 1)
          exact = exact + 13.0 * $sin(TWO_PI * tone[m] * k + m);
        u_model.put_sample(0, k, $rtoi(exact + 64.5) - 64);
      end
      power = 0.0;
      worst = 0.0;
      power_lagrange = 0.0;
      worst_lagrange = 0.0;
      count = 0;
      for (t = 10; t < 190; t = t + 1)
        for (q = 65536; q < 6 * 65536; q = q + 1024) begin
          value = u_model.interpolate(0, t, q);
          exact = 0.0;
          for (m = 0; m < 3; m = m + 1)
            exact = exact + 13.0 * $sin(TWO_PI * tone[m] * (2 * t - 6 + q / 65536.0) + m);
          error = value - exact;
          power = power + error * error;
          if (error > worst)
            worst = error;
          if (-error > worst)
            worst = -error;
          whole = 2 * t - 6 + q / 65536;
          // the bad input reads the reference four phases late
          mu = (q % 65536 + (bad ? 4096 : 0)) / 65536.0;
          lagrange = -mu * (mu - 1.0) * (mu - 2.0) / 6.0 * u_model.sample_at(0, whole - 1) +
                     (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0 * u_model.sample_at(0, whole) -
                     (mu + 1.0) * mu * (mu - 2.0) / 2.0 * u_model.sample_at(0, whole + 1) +
                     (mu + 1.0) * mu * (mu - 1.0) / 6.0 * u_model.sample_at(0, whole + 2);
          error = value - lagrange;
          power_lagrange = power_lagrange + error * error;
          if (error > worst_lagrange)
            worst_lagrange = error;
          if (-error > worst_lagrange)
            worst_lagrange = -error;
          count = count + 1;
        end
      $display("FIGURE interpolation_vs_lagrange_rms_lsb %f max %f", $sqrt(power_lagrange / count), worst_lagrange);
      $display("FIGURE interpolation_vs_signal_rms_lsb %f max %f", $sqrt(power / count), worst);
      check(worst_lagrange <= 1.5 && $sqrt(power_lagrange / count) < 0.4,
            "within 0.4 LSB rms, 1.5 LSB max of real cubic Lagrange on the same samples");
      check($sqrt(power / count) < 1.0 && worst < 3.0, "band-limited signal within 1 LSB rms, 3 LSB max");
    end
  endtask

  // detector S-curves, back-to-back and dispersive
  real dm_zero;
  real hist_zero;

  task test_curves(input integer kind);
    real ideal;
    begin
      $display("-- detector curves, channel %0d", kind);
      default_config;
      default_signal;
      set_channel(kind);
      if (bad) begin
        amplitude = 0.0;
        noise_rms = 12.0;
      end
      apply_config;
      make_stream(2.0, 0.5, 20000);
      scan_curves(20000, 1, 1);
      ideal = 32.0;
      for (k = 0; k < 64; k = k + 1) begin
        curve[k] = dm_curve[k];
        $display("phase %0d dm %0d hist %0d", k, $rtoi(dm_curve[k]), $rtoi(hist_curve[k]));
      end
      analyze_curve;
      dm_zero = zero;
      $display("FIGURE dm_zero_phase %f (ideal %0d, slope %f per phase, peak %f, per-symbol rms %f)", zero,
               $rtoi(ideal), slope, peak, dm_noise);
      check(restoring == 1 && peak > 500.0, "dm curve has exactly one restoring zero and a peak above 500");
      if (kind == 0)
        check(zero >= 0.0 && phase_distance(zero, ideal) < 1.0 && phase_distance(zero, ideal) > -1.0,
              "dm zero within 1/64 symbol of the ideal");
      for (k = 0; k < 64; k = k + 1)
        curve[k] = hist_curve[k];
      analyze_curve;
      hist_zero = zero;
      $display("FIGURE hist_zero_phase %f (slope %f per phase, peak %f)", zero, slope, peak);
      check(restoring == 1 && peak > 4000.0, "histogram curve has exactly one restoring zero and a peak above 4000");
      $display("FIGURE hist_to_dm_phases %f", phase_distance(hist_zero, dm_zero));
      check(restoring == 1 && dm_zero >= 0.0 && phase_distance(hist_zero, dm_zero) < 28.0 &&
            phase_distance(hist_zero, dm_zero) > -28.0,
            "histogram lock point at least 4/64 symbol inside the dm capture range");
    end
  endtask

  // closed loop from align_start
  integer lock_windows;
  integer first_output;
  integer outputs_after;
  integer gaps;
  integer position_low;
  integer position_high;
  real    position_mean;
  real    position_rms;
  real cost_start;
  real cost_end;
  real evm_start;
  real evm_end;

  task measure_outputs(input integer from_cycle);
    integer index;
    integer previous;
    begin
      gaps = 0;
      outputs_after = 0;
      previous = -1;
      for (index = 0; index < u_model.symbol_count(); index = index + 1)
        if (u_model.symbol_cycle(index) >= from_cycle) begin
          if (previous >= 0 && u_model.symbol_cycle(index) != previous + 1)
            gaps = gaps + 1;
          previous = u_model.symbol_cycle(index);
          outputs_after = outputs_after + 1;
        end
      position_low = 8 * 65536;
      position_high = -1;
      position_mean = 0.0;
      position_rms = 0.0;
      for (index = stream_length / 2 - 8 - 8192; index < stream_length / 2 - 8; index = index + 1)
        position_mean = position_mean + u_model.position_trace[index] / 8192.0;
      for (index = stream_length / 2 - 8 - 8192; index < stream_length / 2 - 8; index = index + 1)
        position_rms = position_rms + (u_model.position_trace[index] - position_mean) ** 2 / 8192.0;
      position_rms = $sqrt(position_rms) / 2048.0;
      for (index = from_cycle; index < stream_length / 2 - 8; index = index + 1) begin
        if (u_model.position_trace[index] < position_low)
          position_low = u_model.position_trace[index];
        if (u_model.position_trace[index] > position_high)
          position_high = u_model.position_trace[index];
      end
    end
  endtask

  // normalized constant-modulus cost and error vector magnitude after fourth-power derotation
  task measure_quality(input integer first, input integer count, output real cost, output real evm);
    integer index;
    integer polarization;
    reg [31:0] word;
    real re;
    real im;
    real radius;
    real acc_re;
    real acc_im;
    real angle;
    real rotated_re;
    real rotated_im;
    real level;
    real error;
    real z2_re;
    real z2_im;
    begin
      radius = cfg_cma[15:0];
      cost = 0.0;
      evm = 0.0;
      for (polarization = 0; polarization < 2; polarization = polarization + 1) begin
        acc_re = 0.0;
        acc_im = 0.0;
        for (index = first; index < first + count; index = index + 1) begin
          word = u_model.symbol(index);
          re = $signed(word[31 - 16 * polarization -: 8]);
          im = $signed(word[23 - 16 * polarization -: 8]);
          cost = cost + (re * re + im * im - radius) * (re * re + im * im - radius) / (radius * radius);
          z2_re = re * re - im * im;
          z2_im = 2.0 * re * im;
          acc_re = acc_re + z2_re * z2_re - z2_im * z2_im;
          acc_im = acc_im + 2.0 * z2_re * z2_im;
        end
        angle = ($atan2(acc_im, acc_re) - 3.141592653589793) / 4.0;
        level = 0.0;
        for (index = first; index < first + count; index = index + 1) begin
          word = u_model.symbol(index);
          re = $signed(word[31 - 16 * polarization -: 8]);
          im = $signed(word[23 - 16 * polarization -: 8]);
          rotated_re = $cos(angle) * re + $sin(angle) * im;
          rotated_im = -$sin(angle) * re + $cos(angle) * im;
          level = level + (rotated_re < 0.0 ? -rotated_re : rotated_re) + (rotated_im < 0.0 ? -rotated_im : rotated_im);
        end
        level = level / (2.0 * count);
        for (index = first; index < first + count; index = index + 1) begin
          word = u_model.symbol(index);
          re = $signed(word[31 - 16 * polarization -: 8]);
          im = $signed(word[23 - 16 * polarization -: 8]);
          rotated_re = $cos(angle) * re + $sin(angle) * im;
          rotated_im = -$sin(angle) * re + $cos(angle) * im;
          error = (rotated_re - (rotated_re < 0.0 ? -level : level)) ** 2 + (rotated_im - (rotated_im < 0.0 ? -level : level)) ** 2;
          evm = evm + error / (2.0 * level * level);
        end
      end
      cost = cost / (2.0 * count);
      evm = $sqrt(evm / (2.0 * count));
    end
  endtask

  task closed_loop(input real samples_per_symbol, input real offset, input integer cycles);
    begin
      apply_config;
      make_stream(samples_per_symbol, offset, cycles);
      u_model.run(cycles);
      lock_windows = u_model.hist_error_count();
      first_output = u_model.tracking_cycle();
      if ($test$plusargs("trace")) begin
        for (k = 0; k < lock_windows; k = k + 1)
          $display("window %0d e_hist %0d", k, u_model.hist_error(k));
        for (k = 0; k < cycles; k = k + 500)
          $display("cycle %0d position %f integ %0d", k, u_model.position_trace[k] / 65536.0, u_model.integ_trace[k]);
      end
    end
  endtask

  // acquisition at 1.125 GBd over eight timing offsets
  task test_lock_full_rate;
    integer cycles;
    integer step;
    integer steps;
    integer worst_windows;
    integer all_locked;
    integer clean;
    real offset;
    real ideal;
    real settled;
    real lock_phase;
    real worst_lock_phase;
    begin
      $display("-- acquisition and tracking at 1.125 GBd");
      worst_lock_phase = 0.0;
      worst_windows = 0;
      all_locked = 1;
      clean = 1;
      steps = 16;
      cycles = 60000;
      if ($value$plusargs("offsets=%d", steps)) ;
      if ($value$plusargs("cycles=%d", cycles)) ;
      for (step = 0; step < steps; step = step + 1) begin
        default_config;
        default_signal;
        rng = rng ^ (step * 32'h9e37_79b9);
        if (bad)
          cfg_gain = 32'h1f1f_1f1f;
        offset = 0.1 + step * 1.0 / steps;
        closed_loop(2.0, offset, cycles);
        if (first_output < 0) begin
          all_locked = 0;
          $display("offset %f: no lock in %0d windows", offset, lock_windows);
        end else begin
          measure_outputs(first_output + 3000);
          ideal = 2.0 * offset * 32.0;
          settled = position_mean / 2048.0;
          lock_phase = phase_distance(u_model.position_trace[u_model.lock_cycle - 1] / 2048.0, ideal);
          $display("offset %f: lock after %0d windows at phase %f/64 symbol, first output at cycle %0d, drops %0d, gaps %0d, position %f..%f samples, final phase error %f/64 symbol, jitter %f/64 rms, peak sample %0d",
                   offset, lock_windows, lock_phase, first_output, u_model.drop_count(), gaps, position_low / 65536.0,
                   position_high / 65536.0, phase_distance(settled, ideal), position_rms, peak_sample);
          if (lock_phase > worst_lock_phase)
            worst_lock_phase = lock_phase;
          if (-lock_phase > worst_lock_phase)
            worst_lock_phase = -lock_phase;
          if (lock_windows > worst_windows)
            worst_windows = lock_windows;
          if (gaps != 0 || position_low < 65536 || position_high >= 5 * 65536 - 32768)
            clean = 0;
        end
      end
      $display("FIGURE lock_windows_worst %0d", worst_windows);
      $display("FIGURE lock_phase_worst %f", worst_lock_phase);
      check(all_locked, "locks at every offset");
      check(all_locked && worst_windows <= 10, "locks within 10 windows");
      check(all_locked && worst_lock_phase < 28.0, "lock point at least 4/64 symbol inside the dm capture range");
      check(all_locked && clean, "one symbol every cycle from 3000 cycles after lock, position inside the window");
    end
  endtask

  // 1.10 GBd with 200 ppm each way: delivered rate equals the input rate
  task test_rate(input real ppm, input real offset);
    real samples_per_symbol;
    real expected;
    integer from_cycle;
    integer to_cycle;
    begin
      $display("-- 1.10 GBd %0d ppm, offset %f", $rtoi(ppm), offset);
      default_config;
      default_signal;
      rng = rng ^ $rtoi(offset * 1000.0);
      cfg_nco = $rtoi(2.25 / 1.10 * 65536.0 + 0.5);
      if (bad)
        cfg_nco = 32'h2_0000;
      if (bad)
        cfg_gain = 32'h1f1f_1f1f;
      samples_per_symbol = 2.25 / (1.10 * (1.0 + ppm * 1.0e-6));
      closed_loop(samples_per_symbol, offset, 40000);
      from_cycle = first_output + 5000;
      to_cycle = 39990;
      outputs_after = 0;
      if (first_output >= 0) begin
        for (k = 0; k < u_model.symbol_count(); k = k + 1)
          if (u_model.symbol_cycle(k) >= from_cycle && u_model.symbol_cycle(k) < to_cycle)
            outputs_after = outputs_after + 1;
      end
      expected = (to_cycle - from_cycle) * 2.0 / samples_per_symbol;
      $display("lock after %0d windows, first output at %0d, drops %0d, skips %0d, integ %0d",
               lock_windows, first_output, u_model.drop_count(), u_model.skips, u_model.integ);
      $display("FIGURE delivered_symbols %0d expected %f", outputs_after, expected);
      check(first_output >= 0 && outputs_after - expected < 1.5 && expected - outputs_after < 1.5,
            "delivered symbols equal input symbols within one");
    end
  endtask

  // constant-modulus convergence on a mildly dispersive channel
  integer cma_cycles;

  task cma_run(input real offset);
    integer count;
    begin
      default_config;
      default_signal;
      set_channel(1);
      if (bad)
        cfg_ctrl = 32'h1;
      cma_cycles = 90000;
      if ($value$plusargs("cma_cycles=%d", cma_cycles)) ;
      closed_loop(2.0, offset, cma_cycles);
      count = u_model.symbol_count();
      if (first_output >= 0 && count > 9000) begin
        measure_quality(count - 8192, 8192, cost_end, evm_end);
        // the same figure as the check's, over the 8,192 outputs up to each cycle
        if ($test$plusargs("trace"))
          for (k = 8192; k <= count; k = k + 2048) begin
            measure_quality(k - 8192, 8192, cost_start, evm_start);
            $display("cycle %0d, outputs %0d, loads %0d: cost %f evm %f", u_model.symbol_cycle(k - 1), k,
                     u_model.load_count_at(u_model.symbol_cycle(k - 1)), cost_start, evm_start);
          end
        measure_quality(0, 256, cost_start, evm_start);
      end else begin
        cost_start = 0.0;
        cost_end = 1.0;
        evm_start = 0.0;
        evm_end = 1.0;
      end
    end
  endtask

  // position range over the tracking episode, for the re-centre's margins
  task report_tracking_range;
    integer cycle;
    integer lowest;
    integer highest;
    begin
      lowest = 8 * 65536;
      highest = -1;
      if (u_model.lock_cycle >= 0)
        for (cycle = u_model.lock_cycle; cycle < cma_cycles; cycle = cycle + 1) begin
          if (u_model.position_trace[cycle] < lowest)
            lowest = u_model.position_trace[cycle];
          if (u_model.position_trace[cycle] > highest)
            highest = u_model.position_trace[cycle];
        end
      $display("tracking: entry %f, position %f to %f samples, drops %0d, tracking skips %0d",
               u_model.lock_cycle >= 0 ? u_model.position_trace[u_model.lock_cycle] / 65536.0 : -1.0,
               lowest / 65536.0, highest / 65536.0, u_model.drop_count(), u_model.tracking_skips);
    end
  endtask

  task test_cma(input real offset);
    begin
      $display("-- cma on a dispersive channel, timing offset %f", offset);
      cma_run(offset);
      $display("lock after %0d windows at cycle %0d, loads %0d, engine runs %0d, snapshot errors %0d", lock_windows,
               u_model.lock_cycle, u_model.loads, u_model.engine_jobs, u_model.consistency_errors);
      report_tracking_range;
      for (k = 0; k < 4 * TAPS; k = k + 1)
        $display("tap %0d %0d: %0d %0d", k / TAPS, k % TAPS, u_model.active_re[k], u_model.active_im[k]);
      $display("FIGURE cma_cost_first_256 %f", cost_start);
      $display("FIGURE cma_cost_last_8192 %f", cost_end);
      $display("FIGURE evm_first_256 %f", evm_start);
      $display("FIGURE evm_last_8192 %f", evm_end);
      check(cost_end < 0.5 * cost_start, "cma cost halves");
      check(evm_end < 0.5 * evm_start && evm_end < 0.15, "evm halves and falls below 15 percent");
      $display("FIGURE snapshot_overwrites %0d", u_model.consistency_errors);
    end
  endtask

  // Locks after four windows while the acquisition loop still moves, near 4.2 samples, after which the
  // tracking loop pulls the position down by about 1.2 samples. Each row is a seed and a range of timing
  // positions in 1/128 symbol. The draw depends on the stream's length, so every run takes the full
  // 90,000 cycles of the cma set-up.
  localparam integer EARLY_LOCK_ROWS = 5;
  localparam integer EARLY_LOCK_WINDOWS = 4;

  function [47:0] early_lock_row(input integer row);
    begin
      case (row)
        0: early_lock_row = {16'd48, 16'd72, 16'd72};
        1: early_lock_row = {16'd108, 16'd71, 16'd72};
        2: early_lock_row = {16'd161, 16'd70, 16'd72};
        3: early_lock_row = {16'd205, 16'd73, 16'd73};
        default: early_lock_row = {16'd304, 16'd70, 16'd73};
      endcase
    end
  endfunction

  task test_early_lock;
    integer row;
    integer position;
    integer run_seed;
    integer runs;
    integer early;
    integer faults;
    integer index;
    integer recentred;
    integer lowest;
    integer lowest_all;
    begin
      $display("-- early lock on a dispersive channel");
      run_seed = seed;
      runs = 0;
      early = 0;
      faults = 0;
      lowest_all = 8 * 65536;
      for (row = 0; row < EARLY_LOCK_ROWS; row = row + 1)
        for (position = (early_lock_row(row) >> 16) & 16'hffff; position <= (early_lock_row(row) & 16'hffff);
             position = position + 1) begin
          seed = early_lock_row(row) >> 32;
          default_config;
          default_signal;
          set_channel(1);
          // the bad input runs each case 8/128 symbol later, where none locks after four windows
          closed_loop(2.0, (position + (bad ? 8 : 0)) / 128.0, 90000);
          runs = runs + 1;
          recentred = -1;
          lowest = 8 * 65536;
          if (u_model.lock_cycle >= 0) begin
            recentred = u_model.position_trace[u_model.lock_cycle];
            for (index = u_model.lock_cycle; index < 90000; index = index + 1)
              if (u_model.position_trace[index] < lowest)
                lowest = u_model.position_trace[index];
          end
          if (lock_windows == EARLY_LOCK_WINDOWS && u_model.lock_cycle >= 0)
            early = early + 1;
          if (u_model.drop_count() != 0 || u_model.tracking_skips != 0)
            faults = faults + 1;
          if (lowest < lowest_all)
            lowest_all = lowest;
          $display("seed %0d, position %0d: lock after %0d windows at cycle %0d, re-centred to %f, lowest %f samples, drops %0d, tracking skips %0d",
                   seed, position, lock_windows, u_model.lock_cycle, recentred / 65536.0, lowest / 65536.0,
                   u_model.drop_count(), u_model.tracking_skips);
        end
      seed = run_seed;
      $display("FIGURE early_lock_runs %0d after %0d windows %0d with a drop or skip %0d", runs, EARLY_LOCK_WINDOWS, early,
               faults);
      $display("FIGURE early_lock_lowest_position %f", lowest_all / 65536.0);
      check(early == runs && faults == 0, "locks after four windows at every early-lock case, then neither drops nor skips");
    end
  endtask

  // every timing position of the sweep, k/128 symbol
  task test_cma_sweep;
    integer position;
    integer misses;
    integer latest_windows;
    integer latest_cycle;
    real worst_evm;
    real worst_ratio;
    real ratio;
    begin
      $display("-- cma on a dispersive channel at 128 timing offsets");
      misses = 0;
      latest_windows = 0;
      latest_cycle = 0;
      worst_evm = 0.0;
      worst_ratio = 0.0;
      for (position = 0; position < 128; position = position + 1) begin
        cma_run(position / 128.0);
        $display("position %0d: lock after %0d windows at cycle %0d, loads %0d, evm first 256 %f, last 8192 %f",
                 position, lock_windows, u_model.lock_cycle, u_model.loads, evm_start, evm_end);
        if (!(evm_end < 0.5 * evm_start && evm_end < 0.15))
          misses = misses + 1;
        if (evm_end > worst_evm)
          worst_evm = evm_end;
        ratio = (evm_start > 0.0) ? evm_end / evm_start : 1.0;
        if (ratio > worst_ratio)
          worst_ratio = ratio;
        if (u_model.lock_cycle > latest_cycle) begin
          latest_cycle = u_model.lock_cycle;
          latest_windows = lock_windows;
        end
      end
      $display("FIGURE cma_sweep_evm_worst %f", worst_evm);
      $display("FIGURE cma_sweep_evm_ratio_worst %f", worst_ratio);
      $display("FIGURE cma_sweep_lock_latest %0d windows at cycle %0d", latest_windows, latest_cycle);
      $display("FIGURE cma_sweep_misses %0d", misses);
      check(misses == 0, "evm halves and falls below 15 percent at all 128 offsets");
    end
  endtask

  // centroid bias on a channel with a strong post-cursor
  real asymmetry_free;
  real asymmetry_biased;

  function real tap_asymmetry();
    real early;
    real late;
    real total;
    integer filter;
    integer index;
    begin
      early = 0.0;
      late = 0.0;
      total = 0.0;
      for (filter = 0; filter < 4; filter = filter + 3)
        for (k = 0; k < TAPS; k = k + 1) begin
          index = filter * TAPS + k;
          total = total + u_model.active_re[index] * u_model.active_re[index] + u_model.active_im[index] * u_model.active_im[index];
          if (k < (TAPS - 1) / 2)
            early = early + u_model.active_re[index] * u_model.active_re[index] + u_model.active_im[index] * u_model.active_im[index];
          if (k > (TAPS - 1) / 2)
            late = late + u_model.active_re[index] * u_model.active_re[index] + u_model.active_im[index] * u_model.active_im[index];
        end
      tap_asymmetry = (late - early) / total;
    end
  endfunction

  // centroid bias: a tracking loop with a coarse integral path settles late, which leaves energy in the late taps
  task test_centroid;
    real late_free;
    real late_biased;
    begin
      $display("-- centroid bias");
      default_config;
      default_signal;
      // the bad input keeps the fine integral path, so no offset builds up
      cfg_gain[28:24] = bad ? 5'd9 : 5'd12;
      cfg_centroid = 0;
      closed_loop(2.0, 0.3, 60000);
      asymmetry_free = tap_asymmetry();
      late_free = phase_distance(u_model.position_trace[59990] / 2048.0, 2.0 * 0.3 * 32.0);
      $display("without bias: asymmetry %f, bias %0d, phase %f/64 symbol", asymmetry_free, u_model.bias, late_free);
      default_config;
      default_signal;
      cfg_gain[28:24] = 5'd12;
      cfg_centroid = bad ? 0 : 32;
      closed_loop(2.0, 0.3, 60000);
      asymmetry_biased = tap_asymmetry();
      late_biased = phase_distance(u_model.position_trace[59990] / 2048.0, 2.0 * 0.3 * 32.0);
      $display("with bias step %0d: asymmetry %f, bias %0d, phase %f/64 symbol", cfg_centroid, asymmetry_biased,
               u_model.bias, late_biased);
      $display("FIGURE centroid_asymmetry %f %f", asymmetry_free, asymmetry_biased);
      check(asymmetry_free > 0.02, "late loop offset leaves an off-centre tap set");
      check((asymmetry_biased < 0.0 ? -asymmetry_biased : asymmetry_biased) < 0.5 * asymmetry_free,
            "centroid bias halves the tap asymmetry");
    end
  endtask

  // tap energy against a fixed timing offset, open loop: late sampling must leave energy in the late taps
  task test_centroid_sign;
    integer phase;
    real early;
    real late;
    begin
      $display("-- tap energy against timing offset");
      default_config;
      default_signal;
      // the bad input is the channel with a strong post-cursor, whose taps lean late at every offset
      if (bad)
        set_channel(2);
      apply_config;
      make_stream(2.0, 0.5, 30000);
      early = 0.0;
      late = 0.0;
      for (phase = -16; phase <= 16; phase = phase + 8) begin
        u_model.set_open_loop(1, 3 * 65536 + phase * 2048, 1);
        u_model.run(30000);
        $display("phase %0d/64 symbol: asymmetry %f, taps xx %0d %0d %0d", phase, tap_asymmetry(),
                 u_model.active_re[0], u_model.active_re[1], u_model.active_re[2]);
        if (phase == -8)
          early = tap_asymmetry();
        if (phase == 8)
          late = tap_asymmetry();
      end
      u_model.set_open_loop(0, 0, 0);
      $display("FIGURE tap_asymmetry_early_late %f %f", early, late);
      check(early < -0.02 && late > 0.02, "sampling early leaves early-tap energy and late leaves late-tap energy");
    end
  endtask

  // repeated runs start from core reset (the bad input starts the second one as a further alignment)
  task test_repeat;
    integer count;
    integer same;
    reg [31:0] words [0:31];
    begin
      $display("-- repeated run");
      default_config;
      default_signal;
      apply_config;
      make_stream(2.0, 0.2, 30000);
      u_model.run(30000);
      count = u_model.symbol_count();
      for (k = 0; k < 32; k = k + 1)
        words[k] = u_model.symbol(k);
      if (bad)
        u_model.run_again(30000);
      else
        u_model.run(30000);
      same = count == u_model.symbol_count() && count > 32;
      for (k = 0; k < 32; k = k + 1)
        if (words[k] != u_model.symbol(k))
          same = 0;
      $display("FIGURE repeat_symbols %0d %0d", count, u_model.symbol_count());
      check(same, "a second run gives the same symbols");
    end
  endtask

  // tap loads in open loop, tracking from align_start, at three symbol rates set by the step: one symbol
  // per cycle, snapshots 2.5 cycles shorter than an engine run, where a slot before the waiting snapshot
  // would let loads run ahead of the engine, and snapshots as long as a run and its slot, the shortest
  // that all find the engine idle
  integer late_loads;

  // loads after the entry that are not made by the first symbol after an engine slot; a symbol is in the
  // delay-line stage five cycles before it leaves on eq_data
  task count_late_loads;
    integer load;
    integer run;
    integer slot;
    integer latest;
    integer index;
    integer first;
    begin
      late_loads = 0;
      for (load = 1; load < u_model.loads; load = load + 1) begin
        latest = -1;
        for (run = 0; u_model.engine_run_start(run) >= 0; run = run + 1) begin
          slot = u_model.engine_run_start(run) + ENGINE_SLOT;
          if (slot < u_model.load_cycle(load))
            latest = slot;
        end
        first = -1;
        for (index = 0; index < u_model.symbol_count() && first < 0; index = index + 1)
          if (u_model.symbol_cycle(index) - 5 > latest)
            first = u_model.symbol_cycle(index) - 5;
        if (latest < 0 || u_model.load_cycle(load) != first)
          late_loads = late_loads + 1;
      end
    end
  endtask

  task test_load_rule;
    integer cycles;
    integer item;
    integer cadence;
    integer overwrites;
    integer middle_loads;
    integer slow_loads;
    integer slow_runs;
    integer off_slot;
    begin
      $display("-- tap loads against the engine");
      default_config;
      default_signal;
      cycles = 6000;
      apply_config;
      make_stream(2.0, 0.3, cycles);

      u_model.set_open_loop(1, 3 * 65536, 1);
      u_model.run(cycles);
      cadence = u_model.loads >= 3 && u_model.load_cycle(1) - u_model.load_cycle(0) == ENGINE_SLOT + 261;
      for (item = 2; item < u_model.loads; item = item + 1)
        if (u_model.load_cycle(item) - u_model.load_cycle(item - 1) != ENGINE_SLOT + 1)
          cadence = 0;
      count_late_loads;
      off_slot = late_loads;
      overwrites = u_model.consistency_errors;
      $display("one symbol per cycle: %0d loads, entry at cycle %0d, then at %0d and %0d", u_model.loads,
               u_model.load_cycle(0), u_model.load_cycle(1), u_model.load_cycle(2));

      cfg_nco = (2 * ENGINE_SLOT - 5) * 256;
      apply_config;
      u_model.run(cycles);
      middle_loads = u_model.loads;
      count_late_loads;
      off_slot = off_slot + late_loads;
      overwrites = overwrites + u_model.consistency_errors;
      $display("snapshots of %0d.5 cycles: %0d loads, %0d engine runs, %0d loads not just after a slot, %0d captures into the ram under read",
               ENGINE_SLOT - 3, middle_loads, u_model.engine_jobs, late_loads, u_model.consistency_errors);

      cfg_nco = (ENGINE_SLOT + 1) * 512;
      apply_config;
      u_model.run(cycles);
      slow_loads = u_model.loads;
      slow_runs = u_model.engine_jobs;
      overwrites = overwrites + u_model.consistency_errors;
      $display("snapshots of %0d cycles: %0d loads, %0d engine runs", ENGINE_SLOT + 1, slow_loads, slow_runs);
      u_model.set_open_loop(0, 0, 0);

      $display("FIGURE load_rule_loads %0d %0d", middle_loads, slow_loads);
      check(cadence && middle_loads >= 3 && off_slot == 0 && slow_loads == 1 && slow_runs >= 3 && overwrites == 0,
            "loads just after a slot, one per run at full rate, none when snapshots outlast the engine");
    end
  endtask

  task run_tests;
    integer step;
    integer steps;
    real offset;
    begin
      if (test_name == "all" || test_name == "repeat")
        test_repeat;
      if (test_name == "all" || test_name == "interpolation")
        test_interpolation;
      if (test_name == "all" || test_name == "curves")
        test_curves(0);
      if (test_name == "all" || test_name == "curves_dispersive")
        test_curves(1);
      if (test_name == "all" || test_name == "lock")
        test_lock_full_rate;
      if (test_name == "all" || test_name == "rate") begin
        steps = 2;
        if ($value$plusargs("rate_offsets=%d", steps)) ;
        for (step = 0; step < steps; step = step + 1) begin
          test_rate(200.0, 0.3 + step * 1.0 / steps);
          test_rate(-200.0, 0.55 + step * 1.0 / steps);
        end
      end
      if (test_name == "all" || test_name == "cma") begin
        offset = 0.3;
        if ($value$plusargs("offset=%f", offset)) ;
        test_cma(offset);
      end
      if (test_name == "all" || test_name == "cma_slowest")
        test_cma(CMA_SLOWEST_POSITION / 128.0);
      if (test_name == "all" || test_name == "early_lock")
        test_early_lock;
      if (test_name == "all" || test_name == "cma_sweep")
        test_cma_sweep;
      if (test_name == "all" || test_name == "centroid_sign")
        test_centroid_sign;
      if (test_name == "all" || test_name == "centroid")
        test_centroid;
      if (test_name == "all" || test_name == "load_rule")
        test_load_rule;
    end
  endtask
  initial begin
    failures = 0;
    checks = 0;
    seed = 1;
    bad = $test$plusargs("bad");
    if ($value$plusargs("seed=%d", seed)) ;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    #1;
    run_tests;
    if (failures == 0 && checks > 0)
      $display("SELFTEST PASS (%0d checks)", checks);
    else
      $display("SELFTEST FAIL (%0d of %0d checks failed)", failures, checks);
    $finish;
  end

endmodule
