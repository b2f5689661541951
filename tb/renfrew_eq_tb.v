`timescale 1ns / 1ps

module renfrew_eq_tb;

  localparam integer TAPS = 3;
  localparam integer MAX_SAMPLES = 196608;
  localparam integer MAX_BLOCKS = 21846;
  localparam integer MAX_MARKERS = 1024;
  localparam integer MAX_SYMBOLS = 100000;
  localparam integer MAX_OUTPUTS = 100000;
  localparam integer MAX_HIST = 4096;
  localparam integer SYMBOL_OFFSET = 16;
  localparam integer PULSE_SPAN = 8;
  localparam integer PULSE_STEPS = 256;
  localparam real    ROLL_OFF = 0.3;
  localparam integer SYNC_LENGTH = 24;
  localparam integer EPISODE_GAP = 200;
  localparam integer SETTLE_LIMIT = 512;

  // register map
  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CTRL = 12'h004;
  localparam [11:0] ADDR_NCO_STEP = 12'h008;
  localparam [11:0] ADDR_LOOP_GAIN = 12'h00C;
  localparam [11:0] ADDR_DM_R = 12'h010;
  localparam [11:0] ADDR_CMA = 12'h014;
  localparam [11:0] ADDR_HIST = 12'h018;
  localparam [11:0] ADDR_CENTROID = 12'h01C;
  localparam [11:0] ADDR_MARKER = 12'h020;
  localparam [11:0] ADDR_STATUS = 12'h040;
  localparam [11:0] ADDR_DROPS = 12'h044;
  localparam [11:0] ADDR_HIST_ERROR = 12'h048;
  localparam [11:0] ADDR_LANE_ERRORS = 12'h080;
  localparam [11:0] ADDR_LANE_STATUS = 12'h084;
  localparam [11:0] ADDR_TAP = 12'h100;

  // reset values and writable fields
  localparam [31:0] ID_VALUE = 32'h52455130;
  localparam [31:0] RESET_CTRL = 32'h00000003;
  localparam [31:0] RESET_NCO_STEP = 32'h00020000;
  localparam [31:0] RESET_LOOP_GAIN = 32'h09030D00;
  localparam [31:0] RESET_DM_R = 32'h00000400;
  localparam [31:0] RESET_CMA = 32'h00100800;
  localparam [31:0] RESET_HIST = 32'h2400070C;
  localparam [31:0] RESET_CENTROID = 32'h00000004;
  localparam [31:0] RESET_MARKER = 32'h00000100;
  // windows of 1,024 symbols with a threshold of 5,120 lock in two windows (2,208 cycles), also with
  // the frequency state of an earlier alignment, for runs that realign often
  localparam [31:0] QUICK_HIST = 32'h1400070A;

  localparam [31:0] MASK_CTRL = 32'h00000007;
  localparam [31:0] MASK_NCO_STEP = 32'h000FFFFF;
  localparam [31:0] MASK_LOOP_GAIN = 32'h1F1F1F1F;
  localparam [31:0] MASK_DM_R = 32'h00003FFF;
  localparam [31:0] MASK_CMA = 32'h001FFFFF;
  localparam [31:0] MASK_HIST = 32'hFFFF0F0F;
  localparam [31:0] MASK_CENTROID = 32'h000000FF;
  localparam [31:0] MASK_MARKER = 32'h0000FFFF;
  localparam [31:0] MASK_TAP = 32'h0000FFFF;

  // clocks, resets and ports
  reg         clk_core;
  reg         hclk;
  reg         core_rst_n;
  reg         hresetn;
  reg  [3:0]  rx_rst_n;
  wire        rx_clk0;
  wire        rx_clk1;
  wire        rx_clk2;
  wire        rx_clk3;
  wire [65:0] rx_data0;
  wire [65:0] rx_data1;
  wire [65:0] rx_data2;
  wire [65:0] rx_data3;
  wire        rx_valid0;
  wire        rx_valid1;
  wire        rx_valid2;
  wire        rx_valid3;
  wire [31:0] eq_data;
  wire        eq_valid;
  wire        hsel;
  wire [11:0] haddr;
  wire [1:0]  htrans;
  wire        hwrite;
  wire [2:0]  hsize;
  wire [31:0] hwdata;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  reg         scan_en;
  reg         test_mode;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  integer core_cycle = 0;
  real    period_ns;
  real    hclk_ns;

  renfrew_eq dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .rx_clk0    (rx_clk0),
    .rx_clk1    (rx_clk1),
    .rx_clk2    (rx_clk2),
    .rx_clk3    (rx_clk3),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data0   (rx_data0),
    .rx_data1   (rx_data1),
    .rx_data2   (rx_data2),
    .rx_data3   (rx_data3),
    .rx_valid0  (rx_valid0),
    .rx_valid1  (rx_valid1),
    .rx_valid2  (rx_valid2),
    .rx_valid3  (rx_valid3),
    .eq_data    (eq_data),
    .eq_valid   (eq_valid),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  renfrew_eq_model #(.TAPS(TAPS)) model ();

  renfrew_eq_tb_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  renfrew_eq_tb_lane #(.LANE(0), .MAX_SAMPLES(MAX_SAMPLES), .MAX_BLOCKS(MAX_BLOCKS), .MAX_MARKERS(MAX_MARKERS)) u_lane0 (
    .clk_core   (clk_core),
    .core_cycle (core_cycle),
    .rx_clk     (rx_clk0),
    .rx_data    (rx_data0),
    .rx_valid   (rx_valid0)
  );

  renfrew_eq_tb_lane #(.LANE(1), .MAX_SAMPLES(MAX_SAMPLES), .MAX_BLOCKS(MAX_BLOCKS), .MAX_MARKERS(MAX_MARKERS)) u_lane1 (
    .clk_core   (clk_core),
    .core_cycle (core_cycle),
    .rx_clk     (rx_clk1),
    .rx_data    (rx_data1),
    .rx_valid   (rx_valid1)
  );

  renfrew_eq_tb_lane #(.LANE(2), .MAX_SAMPLES(MAX_SAMPLES), .MAX_BLOCKS(MAX_BLOCKS), .MAX_MARKERS(MAX_MARKERS)) u_lane2 (
    .clk_core   (clk_core),
    .core_cycle (core_cycle),
    .rx_clk     (rx_clk2),
    .rx_data    (rx_data2),
    .rx_valid   (rx_valid2)
  );

  renfrew_eq_tb_lane #(.LANE(3), .MAX_SAMPLES(MAX_SAMPLES), .MAX_BLOCKS(MAX_BLOCKS), .MAX_MARKERS(MAX_MARKERS)) u_lane3 (
    .clk_core   (clk_core),
    .core_cycle (core_cycle),
    .rx_clk     (rx_clk3),
    .rx_data    (rx_data3),
    .rx_valid   (rx_valid3)
  );

  // run settings
  reg [8*32-1:0] test_name;
  integer seed;
  integer random_state;
  integer run_cycles;
  integer errors;
  real    baud_gbd;
  real    ppm;
  real    samples_per_symbol;
  real    timing_offset;
  real    phase_step;
  integer phase_step_sample;
  integer pattern;
  integer sample_count;
  integer symbol_count;
  integer preamble_blocks;
  integer stream_start;
  integer lock_timeout;
  integer track_cycles;
  integer release_marker;
  integer late_lane;
  integer sequence_fault_lane;

  reg [31:0] cfg_ctrl;
  reg [31:0] cfg_nco_step;
  reg [31:0] cfg_loop_gain;
  reg [31:0] cfg_dm_r;
  reg [31:0] cfg_cma;
  reg [31:0] cfg_hist;
  reg [31:0] cfg_centroid;
  reg [31:0] cfg_marker;

  // transmitted symbols, quadrant 0..3 counter-clockwise from (+,+)
  reg [1:0] tx_x [0:MAX_SYMBOLS-1];
  reg [1:0] tx_y [0:MAX_SYMBOLS-1];
  real      pulse [0:2*PULSE_SPAN*PULSE_STEPS];

  // model results
  integer    model_cycles;
  integer    model_count;
  reg [31:0] model_data [0:MAX_OUTPUTS-1];
  integer    model_cycle [0:MAX_OUTPUTS-1];
  integer    model_hist_count;
  reg [31:0] model_hist [0:MAX_HIST-1];
  integer    model_tracking_cycle;
  integer    model_drop_count;

  // outputs seen at eq_data
  integer    output_count;
  reg [31:0] output_data [0:MAX_OUTPUTS-1];
  integer    output_cycle [0:MAX_OUTPUTS-1];

  // comparison with the model
  integer compare_until;
  integer compared;
  integer compare_mismatches;
  integer release_offset;
  reg     release_known;

  // decision check
  reg        decisions_on;
  integer    decision_state;
  integer    episodes;
  integer    episode_first;
  integer    episode_length;
  integer    last_valid_cycle;
  integer    entry_cycle;
  integer    sync_fill;
  reg [31:0] sync_data [0:SYNC_LENGTH-1];
  integer    sync_cycle [0:SYNC_LENGTH-1];
  integer    x_source;
  integer    y_source;
  integer    x_start;
  integer    y_start;
  integer    x_rotation;
  integer    y_rotation;
  integer    decision_errors;
  integer    sync_failures;
  integer    settling;
  integer    settling_worst;
  integer    early_errors;
  integer    decided;

  // histogram error values read back
  integer    hist_seen_count;
  reg [31:0] hist_seen [0:MAX_HIST-1];

  // status expectations while polling
  reg     steady;
  integer loss_expected;
  integer tracking_expected;

  // shadow taps written before traffic, known to the model
  reg        preset_taps;
  reg [15:0] tap_written [0:4*TAPS-1];

  // scratch
  reg [31:0] value;
  integer    index;

  function [31:0] next_random;
    input [31:0] state;
    reg   [31:0] result;
    begin
      result = state;
      result = result ^ (result << 13);
      result = result ^ (result >> 17);
      result = result ^ (result << 5);
      next_random = result;
    end
  endfunction

  function integer random_below;
    input integer limit;
    begin
      random_state = next_random(random_state);
      random_below = (random_state & 32'h7FFFFFFF) % limit;
    end
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    if (!$value$plusargs("hclk_ns=%f", hclk_ns))
      hclk_ns = 2.5;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // declared with their values, so that no process can see them before they are set
  real hclk_phase_ns = -1.0;

  initial begin
    hclk = 1'b0;
    wait (hclk_phase_ns >= 0.0);
    #(hclk_phase_ns);
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // stream access by converter
  task put_stream;
    input integer converter;
    input integer sample;
    input integer number;
    begin
      case (converter)
        0: u_lane0.samples[sample] = number[6:0];
        1: u_lane1.samples[sample] = number[6:0];
        2: u_lane2.samples[sample] = number[6:0];
        default: u_lane3.samples[sample] = number[6:0];
      endcase
    end
  endtask

  function integer stream_value;
    input integer converter;
    input integer sample;
    reg [6:0] raw;
    begin
      case (converter)
        0: raw = u_lane0.samples[sample];
        1: raw = u_lane1.samples[sample];
        2: raw = u_lane2.samples[sample];
        default: raw = u_lane3.samples[sample];
      endcase
      stream_value = {{25{raw[6]}}, raw};
    end
  endfunction

  function integer data_blocks_sent;
    input integer which;
    begin
      case (which)
        0: data_blocks_sent = u_lane0.data_sent;
        1: data_blocks_sent = u_lane1.data_sent;
        2: data_blocks_sent = u_lane2.data_sent;
        default: data_blocks_sent = u_lane3.data_sent;
      endcase
    end
  endfunction

  // raised-cosine pulse, roll-off 0.3, tabled over +-PULSE_SPAN symbols
  task build_pulse;
    integer step;
    real    time_symbols;
    real    sinc;
    real    shape;
    real    denominator;
    begin
      for (step = 0; step <= 2 * PULSE_SPAN * PULSE_STEPS; step = step + 1) begin
        time_symbols = (step - PULSE_SPAN * PULSE_STEPS) * 1.0 / PULSE_STEPS;
        if (time_symbols == 0.0)
          sinc = 1.0;
        else
          sinc = $sin(3.14159265358979 * time_symbols) / (3.14159265358979 * time_symbols);
        denominator = 1.0 - (2.0 * ROLL_OFF * time_symbols) * (2.0 * ROLL_OFF * time_symbols);
        if (denominator > -1.0e-9 && denominator < 1.0e-9)
          shape = 3.14159265358979 / 4.0;
        else
          shape = $cos(3.14159265358979 * ROLL_OFF * time_symbols) / denominator;
        pulse[step] = sinc * shape;
      end
    end
  endtask

  function real pulse_at;
    input real time_symbols;
    real    position;
    integer below;
    real    fraction;
    begin
      position = (time_symbols + PULSE_SPAN) * PULSE_STEPS;
      if (position <= 0.0 || position >= 2.0 * PULSE_SPAN * PULSE_STEPS) begin
        pulse_at = 0.0;
      end else begin
        below = $rtoi(position);
        fraction = position - below;
        pulse_at = pulse[below] * (1.0 - fraction) + pulse[below + 1] * fraction;
      end
    end
  endfunction

  function integer quantize;
    input real level;
    integer rounded;
    begin
      if (level >= 0.0)
        rounded = $rtoi(level + 0.5);
      else
        rounded = -$rtoi(-level + 0.5);
      if (rounded > 63)
        rounded = 63;
      if (rounded < -64)
        rounded = -64;
      quantize = rounded;
    end
  endfunction

  function real quadrant_i;
    input [1:0] quadrant;
    begin
      quadrant_i = (quadrant == 2'd0 || quadrant == 2'd3) ? 1.0 : -1.0;
    end
  endfunction

  function real quadrant_q;
    input [1:0] quadrant;
    begin
      quadrant_q = (quadrant == 2'd0 || quadrant == 2'd1) ? 1.0 : -1.0;
    end
  endfunction

  // channel: T/2-spaced complex taps at offsets -1 to +2 for the four paths, then a rotation of the
  // polarizations and a carrier phase
  real channel_re [0:15];
  real channel_im [0:15];
  real rotation;
  real carrier;
  real noise_rms;
  reg  convergence_channel;

  task build_channel;
    integer tap;
    integer path;
    begin
      for (tap = 0; tap < 16; tap = tap + 1) begin
        channel_re[tap] = 0.0;
        channel_im[tap] = 0.0;
      end
      rotation = 0.0;
      carrier = 0.0;
      noise_rms = 0.0;
      if (convergence_channel) begin
        // xx and yy alike
        for (path = 0; path < 4; path = path + 3) begin
          channel_re[4 * path] = 0.10;
          channel_im[4 * path] = 0.08;
          channel_re[4 * path + 1] = 1.0;
          channel_re[4 * path + 2] = 0.22;
          channel_im[4 * path + 2] = -0.12;
          channel_re[4 * path + 3] = 0.05;
          channel_im[4 * path + 3] = 0.03;
        end
        rotation = 0.3;
        carrier = 0.4;
        noise_rms = 1.0;
      end else begin
        // xx
        channel_re[0] = 0.08;
        channel_im[0] = -0.05;
        channel_re[1] = 1.0;
        channel_re[2] = 0.12;
        channel_im[2] = 0.06;
        // xy and yx
        channel_re[5] = 0.10;
        channel_im[5] = 0.05;
        channel_re[9] = -0.08;
        channel_im[9] = 0.04;
        // yy
        channel_im[12] = -0.05;
        channel_re[13] = 1.0;
        channel_re[14] = 0.10;
        channel_im[14] = -0.08;
      end
    end
  endtask

  // converter noise, Gaussian by the Box-Muller method from a generator of its own
  reg [31:0] noise_state;

  task draw_noise;
    output real value;
    real first;
    real second;
    begin
      noise_state = next_random(noise_state);
      first = (noise_state + 1.0) / 4294967297.0;
      noise_state = next_random(noise_state);
      second = noise_state / 4294967296.0;
      value = $sqrt(-2.0 * $ln(first)) * $cos(6.28318530717959 * second);
    end
  endtask

  // low tone, whose prefiltered powers fall in the first histogram word
  function integer tone_value;
    input integer converter;
    input integer phase;
    begin
      tone_value = 0;
      if (converter == 0 || converter == 2) begin
        case (phase)
          0: tone_value = 4;
          1: tone_value = 8;
          2: tone_value = -4;
          default: tone_value = -8;
        endcase
      end else if (phase == 0) begin
        tone_value = (converter == 1) ? 1 : -1;
      end else if (phase == 2) begin
        tone_value = (converter == 1) ? -1 : 1;
      end
    end
  endfunction

  // samples at 2.25 GS/s of the filtered dual-polarization stream, from sample stream_origin on, whose noise
  // follows stream_seed
  integer stream_origin = 0;
  integer stream_seed;

  task generate_stream;
    integer sample;
    integer symbol;
    integer first;
    integer last;
    integer path;
    integer tap;
    integer source;
    real    position;
    real    offset;
    real    out_re [0:1];
    real    out_im [0:1];
    real    a_re;
    real    a_im;
    real    weight;
    real    amplitude;
    real    part [0:3];
    real    rotation_cos;
    real    rotation_sin;
    real    carrier_cos;
    real    carrier_sin;
    real    noise;
    integer component;
    integer peak;
    begin
      amplitude = 22.0;
      peak = 0;
      noise_state = 32'h2545F491 ^ (stream_seed * 32'h9E3779B9);
      symbol_count = $rtoi((sample_count - stream_origin) / samples_per_symbol) + 2 * SYMBOL_OFFSET;
      if (symbol_count > MAX_SYMBOLS)
        symbol_count = MAX_SYMBOLS;
      for (symbol = 0; symbol < symbol_count; symbol = symbol + 1) begin
        tx_x[symbol] = random_below(4);
        tx_y[symbol] = random_below(4);
      end
      build_pulse;
      build_channel;
      rotation_cos = $cos(rotation);
      rotation_sin = $sin(rotation);
      carrier_cos = $cos(carrier);
      carrier_sin = $sin(carrier);
      for (sample = stream_origin; sample < sample_count; sample = sample + 1) begin
        if (pattern == 1) begin
          // a tone at half the symbol rate, period four samples
          for (component = 0; component < 4; component = component + 1)
            put_stream(component, sample, tone_value(component, sample % 4));
        end else begin
          offset = timing_offset;
          if (phase_step_sample >= 0 && sample >= phase_step_sample)
            offset = offset + phase_step;
          position = (sample - stream_origin) / samples_per_symbol - offset + SYMBOL_OFFSET;
          first = $rtoi(position) - PULSE_SPAN - 1;
          last = $rtoi(position) + PULSE_SPAN + 2;
          if (first < 0)
            first = 0;
          if (last > symbol_count - 1)
            last = symbol_count - 1;
          out_re[0] = 0.0;
          out_im[0] = 0.0;
          out_re[1] = 0.0;
          out_im[1] = 0.0;
          for (symbol = first; symbol <= last; symbol = symbol + 1) begin
            for (path = 0; path < 4; path = path + 1) begin
              source = path % 2;
              if (source == 0) begin
                a_re = quadrant_i(tx_x[symbol]);
                a_im = quadrant_q(tx_x[symbol]);
              end else begin
                a_re = quadrant_i(tx_y[symbol]);
                a_im = quadrant_q(tx_y[symbol]);
              end
              for (tap = 0; tap < 4; tap = tap + 1) begin
                if (channel_re[4 * path + tap] != 0.0 || channel_im[4 * path + tap] != 0.0) begin
                  weight = pulse_at(position - symbol - 0.5 * (tap - 1));
                  out_re[path / 2] = out_re[path / 2] + weight *
                    (a_re * channel_re[4 * path + tap] - a_im * channel_im[4 * path + tap]);
                  out_im[path / 2] = out_im[path / 2] + weight *
                    (a_re * channel_im[4 * path + tap] + a_im * channel_re[4 * path + tap]);
                end
              end
            end
          end

          // polarization rotation, then the carrier phase on both polarizations
          part[0] = rotation_cos * out_re[0] + rotation_sin * out_re[1];
          part[1] = rotation_cos * out_im[0] + rotation_sin * out_im[1];
          part[2] = rotation_cos * out_re[1] - rotation_sin * out_re[0];
          part[3] = rotation_cos * out_im[1] - rotation_sin * out_im[0];
          for (component = 0; component < 4; component = component + 2) begin
            a_re = carrier_cos * part[component] - carrier_sin * part[component + 1];
            a_im = carrier_sin * part[component] + carrier_cos * part[component + 1];
            part[component] = a_re;
            part[component + 1] = a_im;
          end
          for (component = 0; component < 4; component = component + 1) begin
            noise = 0.0;
            if (noise_rms > 0.0)
              draw_noise(noise);
            put_stream(component, sample, quantize(amplitude * part[component] + noise_rms * noise));
          end
        end
        for (component = 0; component < 4; component = component + 1)
          if (stream_value(component, sample) > peak || -stream_value(component, sample) > peak)
            peak = (stream_value(component, sample) < 0) ? -stream_value(component, sample) : stream_value(component, sample);
      end
      $display("stimulus: %0d samples per converter, %0d symbols per polarization, peak %0d", sample_count, symbol_count, peak);
    end
  endtask

  // reference model, fed from the first data block after the release marker
  integer model_span;

  // configuration writes that the model applies within the stream, at stream cycles
  localparam integer MAX_WRITES = 4;

  integer    config_writes;
  integer    config_write_cycle [0:MAX_WRITES-1];
  reg [31:0] config_write_ctrl [0:MAX_WRITES-1];
  reg [31:0] config_write_cma [0:MAX_WRITES-1];
  reg [31:0] config_write_hist [0:MAX_WRITES-1];

  task run_model;
    integer converter;
    integer sample;
    integer available;
    integer item;
    begin
      available = sample_count - stream_start;
      if (preset_taps)
        for (item = 0; item < 4 * TAPS; item = item + 1)
          model.set_shadow_tap(item / TAPS, item % TAPS, tap_written[item]);
      model.set_config(cfg_ctrl, cfg_nco_step, cfg_loop_gain, cfg_dm_r, cfg_cma, cfg_hist, cfg_centroid);
      for (item = 0; item < config_writes; item = item + 1)
        model.schedule_config(config_write_cycle[item], config_write_ctrl[item], cfg_nco_step, cfg_loop_gain, cfg_dm_r,
                              config_write_cma[item], config_write_hist[item], cfg_centroid);
      for (converter = 0; converter < 4; converter = converter + 1)
        for (sample = 0; sample < available; sample = sample + 1)
          model.put_sample(converter, sample, stream_value(converter, stream_start + sample));
      model_cycles = available / 2 - 8;
      if (model_span > 0 && model_cycles > model_span)
        model_cycles = model_span;
      model.run(model_cycles);
      model_count = model.symbol_count();
      if (model_count > MAX_OUTPUTS)
        model_count = MAX_OUTPUTS;
      for (item = 0; item < model_count; item = item + 1) begin
        model_data[item] = model.symbol(item);
        model_cycle[item] = model.symbol_cycle(item);
      end
      model_hist_count = model.hist_error_count();
      if (model_hist_count > MAX_HIST)
        model_hist_count = MAX_HIST;
      for (item = 0; item < model_hist_count; item = item + 1)
        model_hist[item] = model.hist_error(item);
      model_tracking_cycle = model.tracking_cycle();
      model_drop_count = model.drop_count();
      $display("model: %0d stream cycles, %0d symbols, %0d histogram windows, tracking from stream cycle %0d, %0d drops",
               model_cycles, model_count, model_hist_count, model_tracking_cycle, model_drop_count);
    end
  endtask

  // output monitor, sampled in mid-cycle
  reg monitor_on;

  integer core_reset_cycle = 0;

  always @(negedge core_rst_n)
    core_reset_cycle = core_cycle;

  // outputs before the first core reset has acted are not judged
  integer core_reset_edges = 0;

  always @(posedge clk_core)
    if (core_rst_n === 1'b0 && core_reset_edges < 3)
      core_reset_edges <= core_reset_edges + 1;

  // eq_valid is low in a core reset once the reset has reached the output register
  always @(negedge clk_core) begin
    if (core_rst_n === 1'b0 && eq_valid !== 1'b0 && core_cycle > core_reset_cycle + 3) begin
      errors = errors + 1;
      $display("BENCH FAIL eq_valid high in the core reset at cycle %0d", core_cycle);
    end
    if (monitor_on && core_reset_edges == 3 && eq_valid === 1'b1) begin
      if (output_count == 0 || core_cycle - last_valid_cycle > EPISODE_GAP)
        entry_cycle = core_cycle;
      if (output_count < MAX_OUTPUTS) begin
        output_data[output_count] = eq_data;
        output_cycle[output_count] = core_cycle;
      end
      compare_with_model;
      check_decision;
      output_count = output_count + 1;
      last_valid_cycle = core_cycle;
    end
  end

  // eq_data holds in every cycle with eq_valid low, from the first symbol after the first core reset
  reg        eq_data_known = 1'b0;
  reg [31:0] eq_data_last;
  integer    eq_hold_faults = 0;

  always @(negedge clk_core) begin
    if (core_reset_edges == 3 && eq_valid === 1'b1) begin
      eq_data_known = 1'b1;
      eq_data_last = eq_data;
    end else if (eq_data_known && eq_data !== eq_data_last) begin
      errors = errors + 1;
      if (eq_hold_faults < 4)
        $display("BENCH FAIL eq_data changed from %h to %h with eq_valid low at cycle %0d (core_rst_n %b)",
                 eq_data_last, eq_data, core_cycle, core_rst_n);
      eq_hold_faults = eq_hold_faults + 1;
      eq_data_last = eq_data;
    end
  end

  // Bus outputs move only at rising hclk edges, or at once when hresetn asserts, from the first edge in
  // the bus reset on. A change caused by an edge or by hresetn comes in a later delta cycle of the same
  // time step, so this process sees the cause already changed, whatever the order of its wake-ups.
  realtime hclk_rise_time = -1.0;
  realtime hresetn_fall_time = -1.0;
  reg      hclk_seen = 1'b0;
  reg      hresetn_seen = 1'b0;
  reg      hreadyout_seen = 1'b1;
  reg      hresp_seen = 1'b0;
  reg [31:0] hrdata_seen = 32'd0;
  reg      bus_outputs_judged = 1'b0;
  integer  bus_output_faults = 0;

  initial begin
    forever begin
      @(hreadyout or hresp or hrdata or hresetn or hclk);
      if (hclk !== hclk_seen) begin
        if (hclk === 1'b1) begin
          hclk_rise_time = $realtime;
          if (hresetn === 1'b0)
            bus_outputs_judged = 1'b1;
        end
        hclk_seen = hclk;
      end
      if (hresetn !== hresetn_seen) begin
        if (hresetn === 1'b0)
          hresetn_fall_time = $realtime;
        hresetn_seen = hresetn;
      end
      if (hreadyout !== hreadyout_seen || hresp !== hresp_seen || hrdata !== hrdata_seen) begin
        if (bus_outputs_judged && $realtime != hclk_rise_time && $realtime != hresetn_fall_time) begin
          errors = errors + 1;
          if (bus_output_faults < 4)
            $display("BENCH FAIL hreadyout %b, hresp %b, hrdata %h changed %0.3f ns after a rising hclk edge, at %0.3f ns",
                     hreadyout, hresp, hrdata, $realtime - hclk_rise_time, $realtime);
          bus_output_faults = bus_output_faults + 1;
        end
        hreadyout_seen = hreadyout;
        hresp_seen = hresp;
        hrdata_seen = hrdata;
      end
    end
  end

  // an edge with hresetn low since the middle of the cycle before ends no wait state and no ERROR cycle
  reg     hresetn_mid = 1'b1;
  integer bus_reset_middles = 0;
  integer bus_reset_faults = 0;

  always @(negedge hclk) begin
    hresetn_mid = hresetn;
    if (hresetn === 1'b0 && bus_reset_middles < 2)
      bus_reset_middles = bus_reset_middles + 1;
  end

  always @(posedge hclk) begin
    if (bus_reset_middles == 2 && hresetn_mid === 1'b0 && hresetn === 1'b0 &&
        (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      errors = errors + 1;
      if (bus_reset_faults < 4)
        $display("BENCH FAIL hreadyout %b and hresp %b at an hclk edge in the bus reset, at %0.3f ns", hreadyout, hresp,
                 $realtime);
      bus_reset_faults = bus_reset_faults + 1;
    end
  end

  // a data phase open after an hclk edge, from the bus signals; hready is hreadyout
  reg bus_data_phase = 1'b0;

  always @(posedge hclk)
    if (hreadyout === 1'b1)
      bus_data_phase <= hsel && htrans[1];

  task compare_with_model;
    begin
      if (core_cycle < compare_until) begin
        if (compared >= model_count) begin
          if (compare_mismatches == 0)
            $display("BENCH FAIL model mismatch at symbol %0d, cycle %0d: eq_data %h beyond the model's %0d symbols",
                     compared, core_cycle, eq_data, model_count);
          compare_mismatches = compare_mismatches + 1;
        end else begin
          if (!release_known) begin
            release_offset = core_cycle - model_cycle[compared];
            release_known = 1'b1;
          end
          if (eq_data !== model_data[compared] || core_cycle - release_offset != model_cycle[compared]) begin
            if (compare_mismatches < 4)
              $display("BENCH FAIL model mismatch at symbol %0d, cycle %0d: eq_data %h at stream cycle %0d, model %h at stream cycle %0d",
                       compared, core_cycle, eq_data, core_cycle - release_offset, model_data[compared], model_cycle[compared]);
            compare_mismatches = compare_mismatches + 1;
          end
        end
        compared = compared + 1;
      end
    end
  endtask

  // close the comparison before a change the model cannot time
  task close_comparison;
    input [8*40-1:0] reason;
    begin
      if (compare_until > core_cycle) begin
        compare_until = core_cycle;
        $display("model comparison closed at cycle %0d (%0s) after %0d symbols", core_cycle, reason, compared);
      end
    end
  endtask

  // every model symbol due before the comparison closed was delivered
  task check_model_complete;
    integer limit;
    integer due;
    integer item;
    begin
      limit = (compare_until < core_cycle) ? compare_until : core_cycle;
      due = 0;
      if (release_known) begin
        for (item = 0; item < model_count; item = item + 1)
          if (model_cycle[item] + release_offset < limit - 1)
            due = due + 1;
        if (compared < due) begin
          errors = errors + 1;
          $display("BENCH FAIL model mismatch at symbol %0d: the design delivered %0d symbols before cycle %0d, the model %0d",
                   compared, compared, limit, due);
        end
      end else if (model_count > 0 && model_cycle[0] + lanes_start_cycle + 4000 < limit) begin
        errors = errors + 1;
        $display("BENCH FAIL model mismatch at symbol 0: no symbol delivered before cycle %0d, the model gives %0d",
                 limit, model_count);
      end
      if (compare_mismatches > 0)
        errors = errors + 1;
      $display("check: %0d symbols equal to the model (%0d mismatches)", compared, compare_mismatches);
    end
  endtask

  // decisions against the transmitted symbols
  function [1:0] decide;
    input [7:0] in_phase;
    input [7:0] quadrature;
    begin
      if (!in_phase[7] && !quadrature[7])
        decide = 2'd0;
      else if (in_phase[7] && !quadrature[7])
        decide = 2'd1;
      else if (in_phase[7] && quadrature[7])
        decide = 2'd2;
      else
        decide = 2'd3;
    end
  endfunction

  function [1:0] output_decision;
    input [31:0] word;
    input integer polarization;
    begin
      if (polarization == 0)
        output_decision = decide(word[31:24], word[23:16]);
      else
        output_decision = decide(word[15:8], word[7:0]);
    end
  endfunction

  function [1:0] sent_symbol;
    input integer source;
    input integer symbol;
    begin
      if (symbol < 0 || symbol >= symbol_count)
        sent_symbol = 2'd0;
      else if (source == 0)
        sent_symbol = tx_x[symbol];
      else
        sent_symbol = tx_y[symbol];
    end
  endfunction

  integer found_source;
  integer found_start;
  integer found_rotation;
  integer found_matches;

  task find_alignment;
    input integer polarization;
    integer source;
    integer start;
    integer lowest;
    integer highest;
    integer rotation;
    integer item;
    reg     good;
    begin
      found_matches = 0;
      found_source = -1;
      found_start = -1;
      found_rotation = 0;
      highest = $rtoi((9.0 * data_blocks_sent(0)) / samples_per_symbol - timing_offset) + SYMBOL_OFFSET + 4;
      lowest = highest - 3000;
      if (lowest < 0)
        lowest = 0;
      if (highest > symbol_count - SYNC_LENGTH - 1)
        highest = symbol_count - SYNC_LENGTH - 1;
      for (source = 0; source < 2; source = source + 1) begin
        for (start = lowest; start <= highest; start = start + 1) begin
          rotation = (output_decision(sync_data[0], polarization) - sent_symbol(source, start) + 4) % 4;
          good = 1'b1;
          for (item = 1; item < SYNC_LENGTH && good; item = item + 1)
            if (output_decision(sync_data[item], polarization) != (sent_symbol(source, start + item) + rotation) % 4)
              good = 1'b0;
          if (good) begin
            if (found_matches == 0) begin
              found_source = source;
              found_start = start;
              found_rotation = rotation;
            end
            found_matches = found_matches + 1;
          end
        end
      end
    end
  endtask

  task check_decision;
    integer item;
    reg [1:0] expect_x;
    reg [1:0] expect_y;
    begin
      if (decisions_on) begin
        if (core_cycle - last_valid_cycle > EPISODE_GAP) begin
          decision_state = 1;
          sync_fill = 0;
          settling = 0;
        end
        if (decision_state == 2) begin
          expect_x = (sent_symbol(x_source, x_start + episode_length) + x_rotation) % 4;
          expect_y = (sent_symbol(y_source, y_start + episode_length) + y_rotation) % 4;
          // while the phase settles after lock a wrong decision is counted apart; a slip persists beyond
          if ((output_decision(eq_data, 0) != expect_x || output_decision(eq_data, 1) != expect_y) &&
              episode_length + settling < SETTLE_LIMIT) begin
            early_errors = early_errors + 1;
          end else if (output_decision(eq_data, 0) != expect_x || output_decision(eq_data, 1) != expect_y) begin
            if (decision_errors < 4)
              $display("BENCH FAIL decision mismatch at symbol %0d of episode %0d, cycle %0d: eq_data %h, sent x%0d y%0d",
                       episode_length, episodes, core_cycle, eq_data, expect_x, expect_y);
            decision_errors = decision_errors + 1;
          end
          episode_length = episode_length + 1;
          decided = decided + 1;
        end else begin
          sync_data[sync_fill] = eq_data;
          sync_cycle[sync_fill] = core_cycle;
          sync_fill = sync_fill + 1;
          if (sync_fill == SYNC_LENGTH) begin
            find_alignment(0);
            x_source = found_source;
            x_start = found_start;
            x_rotation = found_rotation;
            find_alignment(1);
            y_source = found_source;
            y_start = found_start;
            y_rotation = found_rotation;
            if (x_source >= 0 && y_source >= 0 && x_source != y_source) begin
              if (settling > settling_worst)
                settling_worst = settling;
              decision_state = 2;
              episodes = episodes + 1;
              episode_first = sync_cycle[0];
              episode_length = SYNC_LENGTH;
              decided = decided + SYNC_LENGTH;
              $display("decisions: episode %0d from cycle %0d, x from %0s symbol %0d rotation %0d, y from %0s symbol %0d rotation %0d",
                       episodes, episode_first, x_source ? "y" : "x", x_start, x_rotation,
                       y_source ? "y" : "x", y_start, y_rotation);
            end else begin
              // the first symbols after lock may still be decided wrong while the phase settles
              settling = settling + 1;
              if (settling == SETTLE_LIMIT) begin
                sync_failures = sync_failures + 1;
                $display("BENCH FAIL decision mismatch: the %0d symbols from cycle %0d match no sent sequence",
                         SETTLE_LIMIT, sync_cycle[0]);
              end
              for (item = 1; item < SYNC_LENGTH; item = item + 1) begin
                sync_data[item - 1] = sync_data[item];
                sync_cycle[item - 1] = sync_cycle[item];
              end
              sync_fill = SYNC_LENGTH - 1;
            end
          end
        end
      end
    end
  endtask

  // register access helpers
  task ahb_transfer;
    input        write;
    input [11:0] address;
    input [31:0] data;
    input [2:0]  size;
    input        select;
    begin
      u_ahb.request_pair = 1'b0;
      u_ahb.request_check = 2'd0;
      u_ahb.request_write = write;
      u_ahb.request_address = address;
      u_ahb.request_data = data;
      u_ahb.request_size = size;
      u_ahb.request_select = select;
      u_ahb.request = 1'b1;
      wait (u_ahb.request === 1'b0);
    end
  endtask

  task ahb_idle_transfer;
    input [1:0]  trans;
    input [11:0] address;
    input [31:0] data;
    begin
      u_ahb.request_trans = trans;
      ahb_transfer(1'b1, address, data, 3'b010, 1'b1);
      u_ahb.request_trans = 2'b10;
      if (u_ahb.last_resp || u_ahb.last_waits != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL an IDLE or BUSY transfer got ERROR or wait states");
      end
    end
  endtask

  task ahb_pair;
    input        write1;
    input [11:0] address1;
    input [31:0] data1;
    input        write2;
    input [11:0] address2;
    input [31:0] data2;
    begin
      u_ahb.request_pair = 1'b1;
      u_ahb.request_write = write1;
      u_ahb.request_address = address1;
      u_ahb.request_data = data1;
      u_ahb.request_write2 = write2;
      u_ahb.request_address2 = address2;
      u_ahb.request_data2 = data2;
      u_ahb.request = 1'b1;
      wait (u_ahb.request === 1'b0);
    end
  endtask

  // word access expecting OKAY, and for expect_register the value under a mask
  task ahb_checked;
    input        write;
    input [11:0] address;
    input [31:0] data;
    input [1:0]  check;
    input [31:0] expected;
    input [31:0] mask;
    begin
      u_ahb.request_pair = 1'b0;
      u_ahb.request_check = check;
      u_ahb.request_expected = expected;
      u_ahb.request_mask = mask;
      u_ahb.request_write = write;
      u_ahb.request_address = address;
      u_ahb.request_data = data;
      u_ahb.request_size = 3'b010;
      u_ahb.request_select = 1'b1;
      u_ahb.request = 1'b1;
      wait (u_ahb.request === 1'b0);
    end
  endtask

  task read_register;
    input  [11:0] address;
    output [31:0] data;
    begin
      ahb_checked(1'b0, address, 32'd0, 2'd1, 32'd0, 32'd0);
      data = u_ahb.last_rdata;
    end
  endtask

  task write_register;
    input [11:0] address;
    input [31:0] data;
    begin
      ahb_checked(1'b1, address, data, 2'd1, 32'd0, 32'd0);
    end
  endtask

  task expect_register;
    input [11:0] address;
    input [31:0] expected;
    input [31:0] mask;
    begin
      ahb_checked(1'b0, address, 32'd0, 2'd2, expected, mask);
    end
  endtask

  function [11:0] tap_address;
    input integer filter;
    input integer tap;
    begin
      tap_address = ADDR_TAP + 4 * (filter * TAPS + tap);
    end
  endfunction

  function [15:0] identity_tap;
    input integer filter;
    input integer tap;
    begin
      identity_tap = ((filter == 0 || filter == 3) && tap == (TAPS - 1) / 2) ? 16'h0040 : 16'h0000;
    end
  endfunction

  task program_registers;
    begin
      write_register(ADDR_CTRL, cfg_ctrl);
      write_register(ADDR_NCO_STEP, cfg_nco_step);
      write_register(ADDR_LOOP_GAIN, cfg_loop_gain);
      write_register(ADDR_DM_R, cfg_dm_r);
      write_register(ADDR_CMA, cfg_cma);
      write_register(ADDR_HIST, cfg_hist);
      write_register(ADDR_CENTROID, cfg_centroid);
      write_register(ADDR_MARKER, cfg_marker);
      expect_register(ADDR_CTRL, cfg_ctrl, MASK_CTRL);
      expect_register(ADDR_NCO_STEP, cfg_nco_step, MASK_NCO_STEP);
      expect_register(ADDR_LOOP_GAIN, cfg_loop_gain, MASK_LOOP_GAIN);
      expect_register(ADDR_DM_R, cfg_dm_r, MASK_DM_R);
      expect_register(ADDR_CMA, cfg_cma, MASK_CMA);
      expect_register(ADDR_HIST, cfg_hist, MASK_HIST);
      expect_register(ADDR_CENTROID, cfg_centroid, MASK_CENTROID);
      expect_register(ADDR_MARKER, cfg_marker, MASK_MARKER);
    end
  endtask

  // status polling with the invariants of the current phase
  task check_status;
    input [31:0] status;
    begin
      if (steady) begin
        if (!status[0] || status[15:8] != loss_expected) begin
          errors = errors + 1;
          $display("BENCH FAIL alignment lost: STATUS %h at cycle %0d, %0d losses expected", status, core_cycle, loss_expected);
          steady = 1'b0;
        end
        if (tracking_expected >= 0 && status[1] != tracking_expected[0]) begin
          errors = errors + 1;
          $display("BENCH FAIL STATUS %h at cycle %0d, tracking %0d expected", status, core_cycle, tracking_expected);
          tracking_expected = -1;
        end
      end
    end
  endtask

  task record_hist_error;
    input [31:0] data;
    begin
      if (core_cycle < compare_until && data != hist_seen[hist_seen_count - 1] && hist_seen_count < MAX_HIST) begin
        hist_seen[hist_seen_count] = data;
        hist_seen_count = hist_seen_count + 1;
      end
    end
  endtask

  task poll;
    reg [31:0] data;
    begin
      read_register(ADDR_STATUS, data);
      check_status(data);
      read_register(ADDR_HIST_ERROR, data);
      record_hist_error(data);
    end
  endtask

  task poll_until_now;
    input integer target;
    begin
      while (core_cycle < target)
        poll;
    end
  endtask

  task wait_status_now;
    input integer bit_index;
    input integer level;
    input integer timeout;
    input [8*40-1:0] what;
    reg [31:0] data;
    integer limit;
    begin
      limit = core_cycle + timeout;
      data = 32'd0;
      read_register(ADDR_STATUS, data);
      while (data[bit_index] != level[0] && core_cycle < limit) begin
        check_status(data);
        read_register(ADDR_HIST_ERROR, value);
        record_hist_error(value);
        read_register(ADDR_STATUS, data);
      end
      if (data[bit_index] != level[0]) begin
        errors = errors + 1;
        $display("BENCH FAIL %0s: not seen within %0d cycles (STATUS %h at cycle %0d)", what, timeout, data, core_cycle);
      end else begin
        $display("status: %0s at cycle %0d (STATUS %h)", what, core_cycle, data);
      end
    end
  endtask

  // the histogram errors read back are the model's, in order
  task check_hist_errors_now;
    input integer minimum;
    integer item;
    integer length;
    reg [31:0] collapsed [0:MAX_HIST];
    reg good;
    begin
      length = 1;
      collapsed[0] = 32'd0;
      for (item = 0; item < model_hist_count; item = item + 1) begin
        if (model_hist[item] != collapsed[length - 1]) begin
          collapsed[length] = model_hist[item];
          length = length + 1;
        end
      end
      good = (hist_seen_count <= length);
      for (item = 0; item < hist_seen_count && good; item = item + 1) begin
        if (hist_seen[item] != collapsed[item]) begin
          good = 1'b0;
          errors = errors + 1;
          $display("BENCH FAIL HIST_ERROR value %0d reads %0d, the model gives %0d",
                   item, $signed(hist_seen[item]), $signed(collapsed[item]));
        end
      end
      if (hist_seen_count > length) begin
        errors = errors + 1;
        $display("BENCH FAIL HIST_ERROR took %0d values, the model gives %0d", hist_seen_count - 1, length - 1);
      end
      if (hist_seen_count - 1 < minimum) begin
        errors = errors + 1;
        $display("BENCH FAIL HIST_ERROR took %0d values before the comparison closed, at least %0d expected",
                 hist_seen_count - 1, minimum);
      end
      $display("check: %0d histogram errors read back equal to the model's (of %0d distinct)", hist_seen_count - 1, length - 1);
    end
  endtask

  // lanes
  integer lanes_start_cycle;
  integer skew_blocks [0:3];
  integer idle_after_marker;
  integer idle_burst_rate;

  task set_lane;
    input integer which;
    integer phase;
    integer delay;
    real    fine;
    integer lane_seed;
    integer blocks;
    begin
      phase = random_below(8);
      fine = random_below(400) / 1000.0;
      delay = (9 * skew_blocks[which] + 4) / 8;
      lane_seed = random_below(1000000) + 1;
      blocks = sample_count / 9;
      case (which)
        0: begin
          u_lane0.clock_phase = phase;
          u_lane0.clock_fine_ns = fine;
          u_lane0.start_delay = delay;
          u_lane0.marker_interval = cfg_marker[15:0];
          u_lane0.preamble_blocks = preamble_blocks;
          u_lane0.idle_after_marker = idle_after_marker;
          u_lane0.idle_burst_rate = idle_burst_rate;
          u_lane0.seed = lane_seed;
          u_lane0.block_limit = blocks;
        end
        1: begin
          u_lane1.clock_phase = phase;
          u_lane1.clock_fine_ns = fine;
          u_lane1.start_delay = delay;
          u_lane1.marker_interval = cfg_marker[15:0];
          u_lane1.preamble_blocks = preamble_blocks;
          u_lane1.idle_after_marker = idle_after_marker;
          u_lane1.idle_burst_rate = idle_burst_rate;
          u_lane1.seed = lane_seed;
          u_lane1.block_limit = blocks;
        end
        2: begin
          u_lane2.clock_phase = phase;
          u_lane2.clock_fine_ns = fine;
          u_lane2.start_delay = delay;
          u_lane2.marker_interval = cfg_marker[15:0];
          u_lane2.preamble_blocks = preamble_blocks;
          u_lane2.idle_after_marker = idle_after_marker;
          u_lane2.idle_burst_rate = idle_burst_rate;
          u_lane2.seed = lane_seed;
          u_lane2.block_limit = blocks;
        end
        default: begin
          u_lane3.clock_phase = phase;
          u_lane3.clock_fine_ns = fine;
          u_lane3.start_delay = delay;
          u_lane3.marker_interval = cfg_marker[15:0];
          u_lane3.preamble_blocks = preamble_blocks;
          u_lane3.idle_after_marker = idle_after_marker;
          u_lane3.idle_burst_rate = idle_burst_rate;
          u_lane3.seed = lane_seed;
          u_lane3.block_limit = blocks;
        end
      endcase
      $display("lane %0d: clock phase %0d half cycles + %0d ps, skew %0d blocks (%0d lane cycles)",
               which, phase, $rtoi(fine * 1000.0), skew_blocks[which], delay);
    end
  endtask

  // release a lane reset just before a slot that carries a data block
  task release_lane;
    input integer which;
    begin
      case (which)
        0: begin
          @(posedge rx_clk0);
          #0.5;
          while (u_lane0.go && !u_lane0.next_is_data) begin
            @(posedge rx_clk0);
            #0.5;
          end
        end
        1: begin
          @(posedge rx_clk1);
          #0.5;
          while (u_lane1.go && !u_lane1.next_is_data) begin
            @(posedge rx_clk1);
            #0.5;
          end
        end
        2: begin
          @(posedge rx_clk2);
          #0.5;
          while (u_lane2.go && !u_lane2.next_is_data) begin
            @(posedge rx_clk2);
            #0.5;
          end
        end
        default: begin
          @(posedge rx_clk3);
          #0.5;
          while (u_lane3.go && !u_lane3.next_is_data) begin
            @(posedge rx_clk3);
            #0.5;
          end
        end
      endcase
      rx_rst_n[which] = 1'b1;
    end
  endtask

  task assert_lane_reset;
    input integer which;
    begin
      case (which)
        0: @(posedge rx_clk0);
        1: @(posedge rx_clk1);
        2: @(posedge rx_clk2);
        default: @(posedge rx_clk3);
      endcase
      #1.1;
      rx_rst_n[which] = 1'b0;
    end
  endtask

  // lane registers
  task expect_lane_counters_now;
    input integer which;
    input integer header_errors;
    input integer marker_errors;
    reg [31:0] data;
    begin
      read_register(ADDR_LANE_ERRORS + 16 * which, data);
      if (data[15:0] != header_errors || data[31:16] != marker_errors) begin
        errors = errors + 1;
        $display("BENCH FAIL LANE_ERRORS of lane %0d reads %0d header and %0d marker errors, expected %0d and %0d",
                 which, data[15:0], data[31:16], header_errors, marker_errors);
      end else begin
        $display("check: lane %0d counts %0d header and %0d marker errors", which, header_errors, marker_errors);
      end
      read_register(ADDR_LANE_STATUS + 16 * which, data);
      if (data[7:0] != 8'd0 || data[8] != 1'b1) begin
        errors = errors + 1;
        $display("BENCH FAIL LANE_STATUS of lane %0d reads %h, block lock and no overflow expected", which, data);
      end
    end
  endtask

  // common start: stimulus, model, resets, configuration, then traffic
  task start_run_now;
    integer which;
    begin
      // every process has run its initial settings by now
      #1.0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = 16'd0;
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      rx_rst_n = 4'b0000;
      sample_count = 2 * run_cycles + 4000;
      if (sample_count > MAX_SAMPLES)
        sample_count = MAX_SAMPLES;
      stream_start = 9 * (preamble_blocks + release_marker * cfg_marker[15:0]);
      generate_stream;
      run_model;
      if (shape_tracking)
        shape_tracking_stimulus;
      for (which = 0; which < 4; which = which + 1)
        set_lane(which);
      #(20.0);
      @(posedge hclk);
      #0.3;
      hresetn = 1'b1;
      @(posedge clk_core);
      #0.1;
      core_rst_n = 1'b1;
      for (which = 0; which < 4; which = which + 1)
        if (which != late_lane)
          release_lane(which);
      u_ahb.idle(4);
    end
  endtask

  // a lane that leaves reset after its first marker has passed
  task release_late_lane;
    begin
      case (late_lane)
        0: wait (u_lane0.markers_sent >= 1);
        1: wait (u_lane1.markers_sent >= 1);
        2: wait (u_lane2.markers_sent >= 1);
        default: wait (u_lane3.markers_sent >= 1);
      endcase
      release_lane(late_lane);
      $display("lane %0d leaves reset at cycle %0d, after its first marker", late_lane, core_cycle);
    end
  endtask

  task start_traffic_now;
    integer item;
    begin
      program_registers;
      if (preset_taps)
        for (item = 0; item < 4 * TAPS; item = item + 1)
          write_register(tap_address(item / TAPS, item % TAPS), tap_written[item]);
      while (core_cycle < 400)
        @(posedge clk_core);
      lanes_start_cycle = core_cycle;
      u_lane0.go = 1'b1;
      u_lane1.go = 1'b1;
      u_lane2.go = 1'b1;
      u_lane3.go = 1'b1;
      $display("traffic starts at cycle %0d", core_cycle);
    end
  endtask

  task finish_run;
    integer total;
    begin
      check_model_complete;
      if (decisions_on) begin
        if (decision_errors > 0 || sync_failures > 0)
          errors = errors + 1;
        $display("check: %0d decisions in %0d episodes, %0d wrong, %0d wrong in the first %0d after lock, at most %0d symbols to synchronize, %0d failed synchronizations",
                 decided, episodes, decision_errors, early_errors, SETTLE_LIMIT, settling_worst, sync_failures);
      end
      $display("phy: worst shortfall in ninths of a block, lanes 0 to 3: %0d %0d %0d %0d (27 allowed)",
               u_lane0.shortfall_worst, u_lane1.shortfall_worst, u_lane2.shortfall_worst, u_lane3.shortfall_worst);
      $display("FIGURE cycles %0d", core_cycle);
      total = errors + u_ahb.errors + u_lane0.phy_errors + u_lane1.phy_errors +
              u_lane2.phy_errors + u_lane3.phy_errors;
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", total);
      $finish;
    end
  endtask

  task expect_episodes;
    input integer count;
    begin
      if (episodes != count) begin
        errors = errors + 1;
        $display("BENCH FAIL %0d tracking episodes seen, %0d expected", episodes, count);
      end
    end
  endtask

  // helper services, each a process of its own, so that the many call sites stay small
  localparam integer SERVICE_POLL_UNTIL = 1;
  localparam integer SERVICE_WAIT_STATUS = 2;
  localparam integer SERVICE_WAIT_LOSSES = 3;
  localparam integer SERVICE_RECOVER = 4;
  localparam integer SERVICE_BEGIN_TRACKING = 5;
  localparam integer SERVICE_LANE_COUNTERS = 6;
  localparam integer SERVICE_START_RUN = 7;
  localparam integer SERVICE_START_TRAFFIC = 8;
  localparam integer SERVICE_EXPECT_TAPS = 9;
  localparam integer SERVICE_HIST_ERRORS = 10;

  reg            service_busy = 1'b0;
  integer        service_op;
  integer        service_arg0;
  integer        service_arg1;
  integer        service_arg2;
  reg [8*40-1:0] service_text;

  task call_service;
    input integer        op;
    input integer        arg0;
    input integer        arg1;
    input integer        arg2;
    input [8*40-1:0]     text;
    begin
      service_op = op;
      service_arg0 = arg0;
      service_arg1 = arg1;
      service_arg2 = arg2;
      service_text = text;
      service_busy = 1'b1;
      wait (service_busy === 1'b0);
    end
  endtask

  initial begin
    forever begin
      wait (service_busy === 1'b1);
      case (service_op)
        SERVICE_POLL_UNTIL: poll_until_now(service_arg0);
        SERVICE_WAIT_STATUS: wait_status_now(service_arg0, service_arg1, service_arg2, service_text);
        SERVICE_WAIT_LOSSES: wait_losses_now(service_arg0, service_arg1);
        SERVICE_RECOVER: recover_now(service_arg0, service_arg1);
        SERVICE_BEGIN_TRACKING: begin_tracking_now(service_arg0);
        SERVICE_LANE_COUNTERS: expect_lane_counters_now(service_arg0, service_arg1, service_arg2);
        SERVICE_START_RUN: start_run_now;
        SERVICE_START_TRAFFIC: start_traffic_now;
        SERVICE_EXPECT_TAPS: expect_taps_now;
        default: check_hist_errors_now(service_arg0);
      endcase
      service_busy = 1'b0;
    end
  end

  task poll_until;
    input integer target;
    call_service(SERVICE_POLL_UNTIL, target, 0, 0, "");
  endtask

  task wait_status;
    input integer bit_index;
    input integer level;
    input integer timeout;
    input [8*40-1:0] what;
    call_service(SERVICE_WAIT_STATUS, bit_index, level, timeout, what);
  endtask

  task wait_losses;
    input integer count;
    input integer timeout;
    call_service(SERVICE_WAIT_LOSSES, count, timeout, 0, "");
  endtask

  task recover;
    input integer timeout;
    input integer settle;
    call_service(SERVICE_RECOVER, timeout, settle, 0, "");
  endtask

  task begin_tracking;
    input integer timeout;
    call_service(SERVICE_BEGIN_TRACKING, timeout, 0, 0, "");
  endtask

  task expect_lane_counters;
    input integer which;
    input integer header_errors;
    input integer marker_errors;
    call_service(SERVICE_LANE_COUNTERS, which, header_errors, marker_errors, "");
  endtask

  task start_run;
    call_service(SERVICE_START_RUN, 0, 0, 0, "");
  endtask

  task start_traffic;
    call_service(SERVICE_START_TRAFFIC, 0, 0, 0, "");
  endtask

  task expect_taps;
    call_service(SERVICE_EXPECT_TAPS, 0, 0, 0, "");
  endtask

  task check_hist_errors;
    input integer minimum;
    call_service(SERVICE_HIST_ERRORS, minimum, 0, 0, "");
  endtask

  // throughput over the tracking window, exact in integers
  task report_rate;
    input integer print_figure;
    reg [63:0] scaled;
    integer first;
    integer last;
    integer window;
    real    expected;
    begin
      if (output_count < 2) begin
        errors = errors + 1;
        $display("BENCH FAIL no tracking window: %0d symbols delivered", output_count);
      end else begin
        first = output_cycle[0];
        last = output_cycle[output_count - 1];
        window = last - first + 1;
        scaled = (64'd1125000 * output_count) / window;
        if (print_figure)
          $display("FIGURE symbol_rate_mbd %0d.%03d", scaled / 1000, scaled % 1000);
        expected = window * baud_gbd * (1.0 + ppm * 1.0e-6) / 1.125;
        $display("rate: %0d symbols in %0d cycles (%0d.%03d MBd), the input rate gives %0d",
                 output_count, window, scaled / 1000, scaled % 1000, $rtoi(expected + 0.5));
        if (output_count - expected > 2.0 || expected - output_count > 2.0) begin
          errors = errors + 1;
          $display("BENCH FAIL delivered rate differs from the input rate");
        end
      end
    end
  endtask

  // fill level of every elastic buffer from the blocks sent and the stream consumed
  task check_fill_level;
    integer which;
    integer item;
    integer arrival;
    integer needed;
    integer lead;
    integer fill;
    integer consumed;
    integer lowest_lead;
    integer highest_fill;
    integer count;
    begin
      if (!release_known) begin
        errors = errors + 1;
        $display("BENCH FAIL fill level unknown: no symbol compared with the model");
      end else begin
        for (which = 0; which < 4; which = which + 1) begin
          lowest_lead = 1000000;
          highest_fill = 0;
          count = 0;
          for (item = 0; stream_start / 9 + item < MAX_BLOCKS; item = item + 1) begin
            case (which)
              0: arrival = u_lane0.block_cycle[stream_start / 9 + item];
              1: arrival = u_lane1.block_cycle[stream_start / 9 + item];
              2: arrival = u_lane2.block_cycle[stream_start / 9 + item];
              default: arrival = u_lane3.block_cycle[stream_start / 9 + item];
            endcase
            needed = release_offset + (9 * item) / 2;
            if (arrival >= 0 && needed < core_cycle && needed < compare_until) begin
              lead = needed - arrival;
              if (lead < lowest_lead)
                lowest_lead = lead;
              consumed = 0;
              if (arrival >= release_offset)
                consumed = (2 * (arrival - release_offset)) / 9 + 1;
              fill = item + 1 - consumed;
              if (fill > highest_fill)
                highest_fill = fill;
              count = count + 1;
            end
          end
          $display("fill level: lane %0d, %0d blocks, lowest lead %0d cycles, highest fill %0d blocks",
                   which, count, lowest_lead, highest_fill);
          if (lowest_lead < 16 || highest_fill > 60) begin
            errors = errors + 1;
            $display("BENCH FAIL fill level of lane %0d out of bounds", which);
          end
        end
      end
    end
  endtask

  // settings per run
  task choose_settings;
    begin
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      stream_seed = seed;
      // clock phases and patterns differ from run to run
      random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
      for (index = 0; index < 8; index = index + 1)
        random_state = next_random(random_state ^ test_name[32 * index +: 32]);
      run_cycles = 20000;
      lock_timeout = 16000;
      track_cycles = 0;
      release_marker = 0;
      late_lane = -1;
      sequence_fault_lane = -1;
      baud_gbd = 1.125;
      ppm = 0.0;
      // an offset at which the reference model locks after two histogram windows
      timing_offset = 0.2;
      if ($value$plusargs("offset=%f", timing_offset))
        $display("timing offset set to %0.3f symbol", timing_offset);
      phase_step = 0.0;
      phase_step_sample = -1;
      pattern = 0;
      preamble_blocks = 24;
      idle_after_marker = 0;
      idle_burst_rate = 40;
      hclk_phase_ns = random_below(2500) / 1000.0;
      skew_blocks[0] = random_below(4);
      skew_blocks[1] = random_below(4);
      skew_blocks[2] = random_below(4);
      skew_blocks[3] = random_below(4);
      cfg_ctrl = RESET_CTRL;
      cfg_nco_step = RESET_NCO_STEP;
      cfg_loop_gain = RESET_LOOP_GAIN;
      cfg_dm_r = RESET_DM_R;
      cfg_cma = RESET_CMA;
      cfg_hist = RESET_HIST;
      cfg_centroid = RESET_CENTROID;
      cfg_marker = RESET_MARKER;
      decisions_on = 1'b1;
    end
  endtask

  task use_quick_lock;
    begin
      cfg_hist = QUICK_HIST;
    end
  endtask

  task use_ppm;
    input real offset;
    begin
      baud_gbd = 1.10;
      ppm = offset;
      cfg_nco_step = 32'h00020BA3;
    end
  endtask

  // runs
  task begin_tracking_now;
    input integer timeout;
    begin
      wait_status_now(0, 1, 6000, "aligned");
      steady = 1'b1;
      wait_status_now(1, 1, timeout, "tracking");
    end
  endtask

  task test_workload;
    integer which;
    reg [31:0] drops;
    begin
      start_run;
      start_traffic;
      loss_expected = 0;
      begin_tracking(lock_timeout);
      if (track_cycles > 0)
        poll_until(core_cycle + track_cycles);
      else
        poll_until(run_cycles);
      for (which = 0; which < 4; which = which + 1)
        expect_lane_counters(which, 0, 0);
      read_register(ADDR_DROPS, drops);
      $display("status: DROPS %0d", drops[15:0]);
      expect_register(ADDR_DROPS, 32'd0, 32'h0000FFFF);
      check_hist_errors(2);
      expect_episodes(1);
      report_rate(1);
      check_fill_level;
    end
  endtask

  localparam integer LATE_MARKERS = 12;

  integer sequence_faults [0:3];

  task sequence_fault;
    input integer which;
    input integer stall;
    begin
      sequence_faults[which] = sequence_faults[which] + 1;
      case (which)
        0: begin
          u_lane0.marker_fault[u_lane0.markers_sent + 1] = 2'd3;
          u_lane0.marker_stall[u_lane0.markers_sent + 1] = stall;
        end
        1: begin
          u_lane1.marker_fault[u_lane1.markers_sent + 1] = 2'd3;
          u_lane1.marker_stall[u_lane1.markers_sent + 1] = stall;
        end
        2: begin
          u_lane2.marker_fault[u_lane2.markers_sent + 1] = 2'd3;
          u_lane2.marker_stall[u_lane2.markers_sent + 1] = stall;
        end
        default: begin
          u_lane3.marker_fault[u_lane3.markers_sent + 1] = 2'd3;
          u_lane3.marker_stall[u_lane3.markers_sent + 1] = stall;
        end
      endcase
    end
  endtask

  task test_steady;
    integer which;
    integer attempt;
    integer stall;
    begin
      for (which = 0; which < 4; which = which + 1)
        sequence_faults[which] = 0;
      start_run;
      start_traffic;
      if (late_lane >= 0)
        release_late_lane;
      loss_expected = 0;
      begin_tracking(16000);
      if (sequence_fault_lane < 0) begin
        poll_until(run_cycles);
        report_rate(0);
      end else begin
        // a marker with the next sequence number on a lane that the others catch up with inside the hold
        // limit: they release against it one interval apart, and the next markers drop that alignment
        poll_until(core_cycle + 3000);
        report_rate(0);
        close_comparison("marker sequence");
        sequence_fault(sequence_fault_lane, 0);
        steady = 1'b0;
        wait_losses(1, 3000);
        wait_losses(2, 3000);
        recover(12000, 600);

        // the same fault on a marker that its phy holds back past the shortfall limit, so that it reaches
        // the heads after the block ahead of it was taken. It must still drop the alignment twice, since no
        // word is consumed in the first drop. The gap before the next block is needed is shorter than a
        // lane cycle, so stalls of 4 to 7 slots are tried on each of the late lanes 0, 3 and 1, each with
        // its own clock phase. With the lead of these lanes the shortest stalls bring the marker in before
        // the take, the longest after the next block is needed, and those between land in the gap.
        for (attempt = 0; attempt < LATE_MARKERS && errors == 0; attempt = attempt + 1) begin
          which = (attempt % 3 == 0) ? 0 : (attempt % 3 == 1) ? 3 : 1;
          stall = 4 + attempt / 3;
          sequence_fault(which, stall);
          steady = 1'b0;
          $display("lane %0d holds its next marker back by %0d slots", which, stall);
          wait_losses(3 + 2 * attempt, 3000);
          wait_losses(4 + 2 * attempt, 3000);
          wait_status(0, 1, 6000, "realigned");
        end
        poll_until(run_cycles);
      end
      for (which = 0; which < 4; which = which + 1)
        expect_lane_counters(which, 0, 2 * sequence_faults[which]);
      expect_register(ADDR_DROPS, 32'd0, 32'h0000FFFF);
      check_hist_errors(2);
      expect_episodes(sequence_fault_lane < 0 ? 1 : 2);
      check_fill_level;
    end
  endtask

  task wait_losses_now;
    input integer count;
    input integer timeout;
    reg [31:0] data;
    integer limit;
    begin
      limit = core_cycle + timeout;
      read_register(ADDR_STATUS, data);
      while (data[15:8] < count && core_cycle < limit)
        read_register(ADDR_STATUS, data);
      if (data[15:8] != count) begin
        errors = errors + 1;
        $display("BENCH FAIL alignment losses: STATUS %h at cycle %0d, %0d losses expected", data, core_cycle, count);
      end else begin
        $display("status: alignment loss %0d at cycle %0d", count, core_cycle);
      end
      loss_expected = count;
    end
  endtask

  // recover after an alignment drop: realign, acquire, track and decide
  task recover_now;
    input integer timeout;
    input integer settle;
    begin
      steady = 1'b0;
      wait_status_now(0, 1, 6000, "realigned");
      steady = 1'b1;
      wait_status_now(1, 1, timeout, "tracking again");
      poll_until_now(core_cycle + settle);
    end
  endtask

  function integer first_block_after_marker;
    input integer number;
    begin
      first_block_after_marker = preamble_blocks + number * cfg_marker[15:0];
    end
  endfunction

  localparam integer BURST_SPACING = 10;
  localparam integer BURST_COUNT = 260;

  task test_lane_errors;
    integer item;
    integer first;
    integer seen;
    integer injected;
    integer number;
    reg [31:0] data;
    reg     unlocked;
    begin
      first = preamble_blocks + 10;
      for (item = 0; item < BURST_COUNT; item = item + 1)
        u_lane1.header_override[first + BURST_SPACING * item] = 1 + item % 2;
      start_run;
      start_traffic;
      loss_expected = 0;
      wait_status(0, 1, 6000, "aligned");
      steady = 1'b1;

      // counter reads while header errors arrive, past the carry into bit 8
      seen = 0;
      while (u_lane1.data_sent < first + BURST_SPACING * BURST_COUNT + 8) begin
        read_register(ADDR_LANE_ERRORS + 16, data);
        injected = 0;
        for (item = 0; item < BURST_COUNT; item = item + 1)
          if (first + BURST_SPACING * item < u_lane1.data_sent)
            injected = injected + 1;
        if (data[15:0] < seen || data[15:0] > injected || data[31:16] != 16'd0) begin
          errors = errors + 1;
          $display("BENCH FAIL LANE_ERRORS of lane 1 reads %h at cycle %0d after %0d header errors and %0d read before",
                   data, core_cycle, injected, seen);
        end
        seen = data[15:0];
        read_register(ADDR_STATUS, data);
        check_status(data);
      end
      poll_until(core_cycle + 200);
      expect_lane_counters(1, BURST_COUNT, 0);
      tracking_expected = 1;
      poll;
      tracking_expected = -1;

      // a lost marker on lane 2
      number = u_lane2.markers_sent + 1;
      u_lane2.marker_fault[number] = 2'd1;
      close_comparison("lost marker");
      steady = 1'b0;
      wait_losses(1, 3000);
      recover(12000, 600);
      expect_lane_counters(2, 0, 2);

      // a corrupted marker on lane 0
      number = u_lane0.markers_sent + 1;
      u_lane0.marker_fault[number] = 2'd2;
      steady = 1'b0;
      wait_losses(2, 3000);
      recover(12000, 600);
      expect_lane_counters(0, 0, 3);

      // sixteen bad headers in a row unlock lane 3
      number = u_lane3.markers_sent + 1;
      for (item = 0; item < 16; item = item + 1)
        u_lane3.header_override[first_block_after_marker(number) + item] = 2'd1;
      steady = 1'b0;
      unlocked = 1'b0;
      while (u_lane3.data_sent < first_block_after_marker(number) + 40) begin
        read_register(ADDR_LANE_STATUS + 48, data);
        if (!data[8])
          unlocked = 1'b1;
      end
      if (!unlocked) begin
        errors = errors + 1;
        $display("BENCH FAIL lane 3 kept block lock through 16 bad headers");
      end
      wait_losses(3, 3000);
      recover(12000, 600);
      expect_lane_counters(3, 16, 0);

      // a marker on lane 1 with the next sequence number: the other lanes move on to their next markers,
      // and lane 1 gives up its marker at the hold limit before they arrive, since the interval is longer
      number = u_lane1.markers_sent + 1;
      u_lane1.marker_fault[number] = 2'd3;
      steady = 1'b0;
      wait_losses(4, 3000);
      recover(12000, 600);
      expect_lane_counters(1, BURST_COUNT, 2);
      expect_episodes(5);
    end
  endtask

  // release the core reset just before a lane slot with a data block
  task release_core;
    begin
      @(posedge rx_clk0);
      #0.5;
      while (!u_lane0.next_is_data) begin
        @(posedge rx_clk0);
        #0.5;
      end
      core_rst_n = 1'b1;
    end
  endtask

  task inject_header_errors;
    input integer which;
    input integer count;
    output integer last_block;
    integer item;
    integer base;
    begin
      base = data_blocks_sent(which) + 4;
      for (item = 0; item < count; item = item + 1) begin
        case (which)
          0: u_lane0.header_override[base + 12 * item] = 2'd2;
          1: u_lane1.header_override[base + 12 * item] = 2'd2;
          2: u_lane2.header_override[base + 12 * item] = 2'd2;
          default: u_lane3.header_override[base + 12 * item] = 2'd2;
        endcase
      end
      last_block = base + 12 * (count - 1);
    end
  endtask

  localparam [11:0] DM_R_AFTER_RESET = 12'h3F8;

  task test_resets;
    integer which;
    integer tap_expected;
    integer outputs_then;
    integer episodes_then;
    integer last_block;
    integer marker_count [0:3];
    reg [31:0] data;
    begin
      start_run;
      plan_bus_reset;
      start_traffic;
      loss_expected = 0;
      begin_tracking(16000);
      apply_bus_reset;

      // core reset alone, in forced acquisition and mid-window
      cfg_ctrl = 32'h00000001;
      cfg_cma = RESET_CMA;
      write_register(ADDR_CTRL, cfg_ctrl | 32'd4);
      close_comparison("force_acq");
      wait_status(1, 0, 3000, "acquisition forced");
      poll_until(core_cycle + 300);
      steady = 1'b0;
      @(posedge clk_core);
      #0.1;
      core_rst_n = 1'b0;
      $display("core reset from cycle %0d", core_cycle);
      u_ahb.idle(3);
      expect_register(ADDR_STATUS, 32'd0, 32'h0000FF03);
      expect_register(ADDR_DROPS, 32'd0, 32'h0000FFFF);
      expect_register(ADDR_HIST_ERROR, 32'd0, 32'hFFFFFFFF);
      expect_register(tap_address(0, (TAPS - 1) / 2), 32'd0, MASK_TAP);
      ahb_transfer(1'b1, tap_address(1, 0), 32'h00000005, 3'b010, 1'b1);
      if (!u_ahb.last_resp) begin
        errors = errors + 1;
        $display("BENCH FAIL TAP write during the core reset completed without ERROR");
      end
      for (which = 0; which < 4; which = which + 1) begin
        read_register(ADDR_LANE_STATUS + 16 * which, data);
        if (!data[8]) begin
          errors = errors + 1;
          $display("BENCH FAIL lane %0d lost block lock in the core reset", which);
        end
      end
      release_core;
      u_ahb.drive_now = 1'b1;
      ahb_transfer(1'b1, tap_address(1, 0), 32'h00000003, 3'b010, 1'b1);
      tap_expected = u_ahb.last_resp ? 0 : 3;
      $display("core reset ends at cycle %0d, TAP write in the first hclk cycle: %0s after %0d wait states",
               core_cycle, u_ahb.last_resp ? "ERROR" : "OKAY", u_ahb.last_waits);

      // configuration resent: realigned but held in acquisition
      loss_expected = 0;
      wait_status(0, 1, 6000, "aligned after the core reset");
      steady = 1'b1;
      tracking_expected = 0;
      outputs_then = output_count;
      poll_until(core_cycle + 2500);
      tracking_expected = -1;
      if (output_count != outputs_then) begin
        errors = errors + 1;
        $display("BENCH FAIL eq_valid high in forced acquisition after the core reset");
      end
      for (which = 0; which < 4; which = which + 1)
        expect_lane_counters(which, 0, 0);
      write_register(ADDR_CTRL, cfg_ctrl);
      wait_status(1, 1, 12000, "tracking after the core reset");
      poll_until(core_cycle + 600);
      expect_register(tap_address(1, 0), tap_expected, MASK_TAP);

      // each lane reset alone
      for (which = 0; which < 4; which = which + 1) begin
        inject_header_errors(which, 3, last_block);
        while (data_blocks_sent(which) <= last_block + 4)
          poll;
        poll_until(core_cycle + 40);
        read_register(ADDR_LANE_ERRORS + 16 * which, data);
        if (data[15:0] != 16'd3) begin
          errors = errors + 1;
          $display("BENCH FAIL LANE_ERRORS of lane %0d reads %h before its reset, 3 header errors sent", which, data);
        end
        steady = 1'b0;
        assert_lane_reset(which);
        $display("lane %0d reset from cycle %0d", which, core_cycle);
        u_ahb.idle(2);
        expect_register(ADDR_LANE_ERRORS + 16 * which, 32'd0, 32'hFFFFFFFF);
        expect_register(ADDR_LANE_STATUS + 16 * which, 32'd0, 32'hFFFFFFFF);
        expect_register(ADDR_STATUS, 32'd0, 32'h00000010 << which);
        write_register(ADDR_MARKER, cfg_marker);
        expect_register(ADDR_MARKER, cfg_marker, MASK_MARKER);
        poll_until(core_cycle + 48);
        release_lane(which);
        u_ahb.drive_now = 1'b1;
        read_register(ADDR_LANE_ERRORS + 16 * which, data);
        if (data != 32'd0) begin
          errors = errors + 1;
          $display("BENCH FAIL LANE_ERRORS of lane %0d reads %h in the first cycle after its reset", which, data);
        end
        wait_losses(loss_expected + 1, 3000);
        recover(12000, 600);
        expect_lane_counters(which, 0, 0);
      end

      // ahb reset alone, in tracking: the core and lanes run on
      outputs_then = output_count;
      episodes_then = episodes;
      steady = 1'b1;
      @(posedge hclk);
      #0.3;
      hresetn = 1'b0;
      $display("ahb reset from cycle %0d", core_cycle);
      u_ahb.idle(6);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        errors = errors + 1;
        $display("BENCH FAIL hreadyout %b and hresp %b in the ahb reset", hreadyout, hresp);
      end
      @(posedge hclk);
      #0.3;
      hresetn = 1'b1;
      u_ahb.drive_now = 1'b1;
      write_register(ADDR_DM_R, DM_R_AFTER_RESET);
      $display("ahb reset ends at cycle %0d, write in the first cycle after %0d wait states", core_cycle, u_ahb.last_waits);
      expect_register(ADDR_DM_R, DM_R_AFTER_RESET, MASK_DM_R);
      expect_register(ADDR_CTRL, RESET_CTRL, 32'hFFFFFFFF);
      expect_register(ADDR_NCO_STEP, RESET_NCO_STEP, 32'hFFFFFFFF);
      expect_register(ADDR_LOOP_GAIN, RESET_LOOP_GAIN, 32'hFFFFFFFF);
      expect_register(ADDR_CMA, RESET_CMA, 32'hFFFFFFFF);
      expect_register(ADDR_HIST, RESET_HIST, 32'hFFFFFFFF);
      expect_register(ADDR_CENTROID, RESET_CENTROID, 32'hFFFFFFFF);
      expect_register(ADDR_MARKER, RESET_MARKER, 32'hFFFFFFFF);
      tracking_expected = 1;
      poll_until(core_cycle + 600);
      tracking_expected = -1;
      if (output_count - outputs_then < 600 || episodes != episodes_then) begin
        errors = errors + 1;
        $display("BENCH FAIL output interrupted by the ahb reset: %0d symbols, %0d new episodes",
                 output_count - outputs_then, episodes - episodes_then);
      end

      // a read in the first cycle after an ahb reset waits for the first snapshot of its link
      read_register(ADDR_HIST_ERROR, data);
      for (which = 0; which < 6; which = which + 1) begin
        @(posedge hclk);
        #0.3;
        hresetn = 1'b0;
        u_ahb.idle(6);
        @(posedge hclk);
        #0.3;
        hresetn = 1'b1;
        u_ahb.drive_now = 1'b1;
        if (which < 4)
          expect_register(ADDR_LANE_STATUS + 16 * which, 32'h00000100, 32'hFFFFFFFF);
        else if (which == 4)
          expect_register(ADDR_STATUS, {16'd0, loss_expected[7:0], 8'hF3}, 32'hFFFFFFFF);
        else
          expect_register(ADDR_HIST_ERROR, data, 32'hFFFFFFFF);
        $display("check: read of %h in the first cycle after an ahb reset, %0d wait states",
                 u_ahb.request_address, u_ahb.last_waits);
      end

      // the lanes run on the reset marker interval, shorter than the source's
      poll_until(core_cycle + 6 * cfg_marker[15:0]);
      for (which = 0; which < 4; which = which + 1) begin
        read_register(ADDR_LANE_ERRORS + 16 * which, data);
        if (data[31:16] == 16'd0) begin
          errors = errors + 1;
          $display("BENCH FAIL lane %0d counted no lost marker with the reset interval", which);
        end
      end
      write_register(ADDR_MARKER, cfg_marker);
      poll_until(core_cycle + 5 * cfg_marker[15:0]);
      for (which = 0; which < 4; which = which + 1) begin
        read_register(ADDR_LANE_ERRORS + 16 * which, data);
        marker_count[which] = data[31:16];
      end
      poll_until(core_cycle + 6 * cfg_marker[15:0]);
      for (which = 0; which < 4; which = which + 1) begin
        read_register(ADDR_LANE_ERRORS + 16 * which, data);
        if (data[31:16] != marker_count[which]) begin
          errors = errors + 1;
          $display("BENCH FAIL lane %0d still counts marker errors after MARKER was written again", which);
        end
      end
      expect_episodes(6);
    end
  endtask

  task check_field;
    input [11:0] address;
    input [31:0] mask;
    begin
      write_register(address, 32'hFFFFFFFF);
      expect_register(address, mask, 32'hFFFFFFFF);
      write_register(address, 32'h5A5A5A5A);
      expect_register(address, 32'h5A5A5A5A & mask, 32'hFFFFFFFF);
      write_register(address, 32'h00000000);
      expect_register(address, 32'h00000000, 32'hFFFFFFFF);
    end
  endtask

  task check_read_only;
    input [11:0] address;
    reg   [31:0] previous;
    begin
      read_register(address, previous);
      write_register(address, 32'hFFFFFFFF);
      expect_register(address, previous, 32'hFFFFFFFF);
    end
  endtask

  task check_unmapped;
    input [11:0] address;
    begin
      write_register(address, 32'hFFFFFFFF);
      expect_register(address, 32'd0, 32'hFFFFFFFF);
    end
  endtask

  task expect_error_response;
    input        write;
    input [11:0] address;
    input [2:0]  size;
    begin
      ahb_transfer(write, address, 32'h00000000, size, 1'b1);
      if (!u_ahb.last_resp) begin
        errors = errors + 1;
        $display("BENCH FAIL %0s of size %0d at %h completed without ERROR", write ? "write" : "read", size, address);
      end
    end
  endtask

  // a write right after another one to the same link finds the link busy
  task expect_wait_states;
    input [11:0]     address;
    input [31:0]     first;
    input [31:0]     second;
    input [8*40-1:0] what;
    begin
      write_register(address, first);
      write_register(address, second);
      if (u_ahb.last_waits < 1) begin
        errors = errors + 1;
        $display("BENCH FAIL %0s: the second write had no wait state", what);
      end else begin
        $display("check: %0s, %0d wait states", what, u_ahb.last_waits);
      end
      expect_register(address, second, 32'hFFFFFFFF);
    end
  endtask

  task expect_taps_now;
    integer filter;
    integer tap;
    begin
      for (filter = 0; filter < 4; filter = filter + 1)
        for (tap = 0; tap < TAPS; tap = tap + 1)
          expect_register(tap_address(filter, tap), tap_written[filter * TAPS + tap], 32'hFFFFFFFF);
    end
  endtask

  task identity_taps;
    integer filter;
    integer tap;
    begin
      for (filter = 0; filter < 4; filter = filter + 1)
        for (tap = 0; tap < TAPS; tap = tap + 1)
          tap_written[filter * TAPS + tap] = identity_tap(filter, tap);
    end
  endtask

  task write_tap;
    input integer filter;
    input integer tap;
    input [15:0] data;
    begin
      write_register(tap_address(filter, tap), data);
      tap_written[filter * TAPS + tap] = data;
    end
  endtask

  // a write to an idle link completes without wait states
  task expect_no_wait_write;
    input [11:0]     address;
    input [31:0]     data;
    input [8*40-1:0] what;
    begin
      write_register(address, data);
      if (u_ahb.last_waits != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL %0s: write of %h to %h had %0d wait states with the link idle",
                 what, data, address, u_ahb.last_waits);
      end
    end
  endtask

  // wait states of a read, beyond the read's own one
  task expect_read_waits;
    input [11:0]     address;
    input [31:0]     expected;
    input integer    extra;
    input [8*40-1:0] what;
    begin
      expect_register(address, expected, 32'hFFFFFFFF);
      if (u_ahb.last_waits != plain_read_waits + extra) begin
        errors = errors + 1;
        $display("BENCH FAIL %0s: read of %h had %0d wait states, %0d expected", what, address,
                 u_ahb.last_waits, plain_read_waits + extra);
      end else begin
        $display("check: %0s, read of %h with %0d wait states", what, address, u_ahb.last_waits);
      end
    end
  endtask

  integer plain_read_waits;

  // CTRL.adapt set while an engine run is under way. That run counts as one with adapt clear, so the
  // shadow set keeps the taps written from the bus, and no new set can load until a run that starts
  // with adapt set has had its 270 cycles.
  localparam integer ENGINE_CYCLES = 270;
  localparam integer LOAD_TO_RUN = 260;
  localparam integer LOAD_PERIOD = ENGINE_CYCLES + 1;
  localparam integer JOIN_COUNT = LOAD_PERIOD / 2;

  task adapt_joins_run;
    integer run_start;
    integer start;
    integer last_read;
    integer item;
    integer reads;
    reg [31:0] data;
    reg        held;
    begin
      // Runs start 260 cycles after the entry load, five cycles ahead of the first output, and then
      // every 271 cycles. adapt reaches the core in the middle of one, long after its accumulators
      // took their start values. mu_shift 4 makes any tap set computed from them differ from the
      // written one.
      run_start = entry_cycle - 5 + LOAD_TO_RUN;
      while (run_start + JOIN_COUNT < core_cycle + 80)
        run_start = run_start + LOAD_PERIOD;
      while (core_cycle < run_start + JOIN_COUNT - 60)
        @(posedge clk_core);
      write_register(ADDR_CMA, {cfg_cma[31:21], 5'd4, cfg_cma[15:0]});
      write_register(ADDR_CTRL, cfg_ctrl | 32'd2);
      start = core_cycle;
      $display("adapt: set at cycle %0d, about %0d cycles into an engine run", core_cycle, core_cycle + 4 - run_start);

      // the first set computed with adapt loads after the next run, so every tap read that starts
      // before then returns the written set
      last_read = run_start + 2 * LOAD_PERIOD - 40;
      held = 1'b1;
      reads = 0;
      while (core_cycle < last_read && held) begin
        for (item = 0; item < 4 * TAPS && held && core_cycle < last_read; item = item + 1) begin
          read_register(tap_address(item / TAPS, item % TAPS), data);
          reads = reads + 1;
          if (data[15:0] != tap_written[item]) begin
            held = 1'b0;
            errors = errors + 1;
            $display("BENCH FAIL tap %0d of filter %0d reads %h at cycle %0d, %0d cycles after adapt was set in a run, %h written",
                     item % TAPS, item / TAPS, data[15:0], core_cycle, core_cycle - start, tap_written[item]);
          end
        end
      end
      if (held)
        $display("check: written taps held through %0d reads in the %0d cycles after adapt joined a run", reads, last_read - start);

      // the computed set is active once its load has reached the status snapshot. mu_shift 4 takes it
      // far from the channel, so decisions stop until the core reset that follows.
      decisions_on = 1'b0;
      while (core_cycle < run_start + 2 * LOAD_PERIOD + 60)
        @(posedge clk_core);
      held = 1'b1;
      for (item = 0; item < 4 * TAPS; item = item + 1) begin
        read_register(tap_address(item / TAPS, item % TAPS), data);
        if (data[15:0] != tap_written[item])
          held = 1'b0;
      end
      if (held) begin
        errors = errors + 1;
        $display("BENCH FAIL the taps still read as written at cycle %0d, after the load of the first run with adapt set",
                 core_cycle);
      end else begin
        $display("check: a computed tap set is active at cycle %0d", core_cycle);
      end
      write_register(ADDR_CTRL, cfg_ctrl);
      write_register(ADDR_CMA, cfg_cma);
    end
  endtask

  // a lane, core or bus reset dropped at a set point of the transfer in progress
  localparam integer DROP_IN_LAST_CYCLE = 1;
  localparam integer DROP_IN_WAIT = 2;
  localparam integer DROP_AFTER_EDGE = 3;
  localparam integer DROP_CORE = -1;
  localparam integer DROP_BUS = -2;

  integer drop_kind = 0;
  integer drop_target;
  integer drop_edge;
  integer drop_waits_seen;
  realtime drop_time;

  task start_reset_drop;
    input integer kind;
    input integer target;
    input integer edge_count;
    begin
      drop_target = target;
      drop_edge = edge_count;
      drop_waits_seen = 0;
      drop_kind = kind;
    end
  endtask

  task drop_reset;
    begin
      drop_time = $realtime;
      if (drop_target == DROP_BUS)
        hresetn = 1'b0;
      else if (drop_target == DROP_CORE)
        core_rst_n = 1'b0;
      else
        rx_rst_n[drop_target] = 1'b0;
    end
  endtask

  initial begin
    forever begin
      wait (drop_kind != 0);
      @(posedge hclk);
      if (drop_kind == DROP_IN_LAST_CYCLE) begin
        #0.05;
        while (!(bus_data_phase && hreadyout === 1'b1)) begin
          @(posedge hclk);
          #0.05;
        end
        #(hclk_ns / 2.0 - 0.05);
        drop_reset;
      end else if (drop_kind == DROP_IN_WAIT) begin
        #1.0;
        while (u_ahb.request === 1'b1 && drop_waits_seen < drop_edge) begin
          if (bus_data_phase && hreadyout === 1'b0)
            drop_waits_seen = drop_waits_seen + 1;
          if (drop_waits_seen == drop_edge) begin
            drop_reset;
          end else begin
            @(posedge hclk);
            #1.0;
          end
        end
      end else begin
        #(0.4 * hclk_ns);
        drop_reset;
      end
      drop_kind = 0;
    end
  end

  // transfers while hresetn is low complete at once with OKAY and no effect: one waiting for its link,
  // ones presented in the reset, and one taken at the first edge after hresetn rises and cut off by
  // hresetn falling again before the slave's release
  task transfers_in_bus_reset;
    integer errors_before;
    begin
      errors_before = errors;
      u_ahb.idle(40);
      expect_no_wait_write(ADDR_MARKER, 32'h00000120, "lane links idle before the bus reset");
      start_reset_drop(DROP_IN_WAIT, DROP_BUS, 1);
      write_register(ADDR_MARKER, 32'h00000130);
      wait (drop_kind == 0);
      if (drop_waits_seen != 1 || u_ahb.last_resp || u_ahb.last_waits != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL MARKER write waiting for its links, hresetn low from 1.0 ns after the edge that began the wait: %0s after %0d wait states",
                 u_ahb.last_resp ? "ERROR" : "OKAY", u_ahb.last_waits);
      end
      if (hresetn !== 1'b0) begin
        @(posedge hclk);
        #0.3;
        hresetn = 1'b0;
      end
      u_ahb.idle(8);
      ahb_transfer(1'b1, ADDR_CENTROID, 32'h0000005A, 3'b010, 1'b1);
      if (u_ahb.last_resp || u_ahb.last_waits != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL write presented in the bus reset: %0s after %0d wait states",
                 u_ahb.last_resp ? "ERROR" : "OKAY", u_ahb.last_waits);
      end
      ahb_transfer(1'b0, ADDR_ID, 32'd0, 3'b010, 1'b1);
      if (u_ahb.last_resp || u_ahb.last_waits != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL read presented in the bus reset: %0s after %0d wait states",
                 u_ahb.last_resp ? "ERROR" : "OKAY", u_ahb.last_waits);
      end

      u_ahb.idle(8);
      #0.1;
      hresetn = 1'b1;
      u_ahb.drive_now = 1'b1;
      start_reset_drop(DROP_AFTER_EDGE, DROP_BUS, 0);
      ahb_transfer(1'b1, ADDR_CENTROID, 32'h0000006B, 3'b010, 1'b1);
      wait (drop_kind == 0);
      if (u_ahb.last_resp || u_ahb.last_waits != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL write taken as hresetn rose, with hresetn low again before the next edge: %0s after %0d wait states",
                 u_ahb.last_resp ? "ERROR" : "OKAY", u_ahb.last_waits);
      end
      u_ahb.idle(8);
      @(posedge hclk);
      #0.3;
      hresetn = 1'b1;
      u_ahb.idle(2);
      expect_register(ADDR_CENTROID, RESET_CENTROID, 32'hFFFFFFFF);
      expect_register(ADDR_MARKER, RESET_MARKER, 32'hFFFFFFFF);
      if (errors == errors_before)
        $display("check: transfers in the bus reset and in a release cut short completed at once");
    end
  endtask

  // a link reset half an hclk cycle into the last data-phase cycle of a read behind that link; lane -1
  // is the core reset
  task link_reset_in_read;
    input [11:0]  address;
    input integer lane;
    reg   [31:0]  data;
    reg   [8*16-1:0] name;
    integer       faults;
    begin
      if (lane < 0)
        name = "core_rst_n";
      else
        $sformat(name, "rx_rst_n%0d", lane);
      u_ahb.idle(2);
      faults = bus_output_faults;
      start_reset_drop(DROP_IN_LAST_CYCLE, lane, 0);
      read_register(address, data);
      wait (drop_kind == 0);
      if (bus_output_faults != faults) begin
        errors = errors + 1;
        $display("BENCH FAIL %0s falling half an hclk cycle into the last cycle of a read of %h moved the bus outputs, at %0.3f ns",
                 name, address, drop_time);
      end else begin
        $display("check: %0s falling in the last cycle of a read of %h, %0d wait states", name, address,
                 u_ahb.last_waits);
      end
      u_ahb.idle(8);
      if (lane < 0) begin
        @(posedge clk_core);
        #0.1;
        core_rst_n = 1'b1;
      end else begin
        release_lane(lane);
      end
      u_ahb.idle(12);
    end
  endtask

  // two DM_R writes, the second waiting for the first one's transfer; the core reset falls 1.0 ns
  // after an edge of that wait
  task core_reset_in_write_wait;
    input integer    idle_cycles;
    input integer    wait_edge;
    input [31:0]     first;
    input [31:0]     second;
    integer          faults;
    begin
      u_ahb.idle(40);
      expect_no_wait_write(ADDR_DM_R, first, "core link idle before a core reset in a write's wait");
      u_ahb.idle(idle_cycles);
      faults = bus_output_faults;
      start_reset_drop(DROP_IN_WAIT, DROP_CORE, wait_edge);
      write_register(ADDR_DM_R, second);
      wait (drop_kind == 0);
      if (drop_waits_seen != wait_edge) begin
        errors = errors + 1;
        $display("BENCH FAIL DM_R write behind another waited %0d edges, the core reset was meant for wait edge %0d",
                 drop_waits_seen, wait_edge);
      end
      if (bus_output_faults != faults) begin
        errors = errors + 1;
        $display("BENCH FAIL core reset 1.0 ns after wait edge %0d of a DM_R write moved the bus outputs, at %0.3f ns",
                 wait_edge, drop_time);
      end else begin
        $display("check: core reset 1.0 ns after wait edge %0d of a DM_R write, %0d wait states", wait_edge,
                 u_ahb.last_waits);
      end
      u_ahb.idle(8);
      @(posedge clk_core);
      #0.1;
      core_rst_n = 1'b1;
      u_ahb.idle(16);
      expect_register(ADDR_DM_R, second, 32'hFFFFFFFF);
    end
  endtask

  // Configuration writes in successive address phases. The first finds its link idle. Each later one
  // waits for the transfer of the write ahead of it, whose acknowledge alone takes two hclk edges, and
  // for no other, so within the link's bound. The idle gaps put the lane clocks at other phases.
  localparam integer BEHIND_LEAST_WAITS = 2;
  localparam integer CORE_MOST_WAITS = 6;
  localparam integer LANE_MOST_WAITS = 10;

  task successive_config_writes;
    input [11:0]  address;
    input [31:0]  mask;
    input [31:0]  base;
    input integer most_waits;
    input integer bursts;
    integer burst;
    integer item;
    integer length;
    integer waits;
    integer worst;
    integer least;
    integer writes;
    integer idle_waited;
    integer too_short;
    integer too_long;
    integer refused;
    begin
      worst = 0;
      least = 1000;
      writes = 0;
      idle_waited = 0;
      too_short = 0;
      too_long = 0;
      refused = 0;
      for (burst = 0; burst < bursts; burst = burst + 1) begin
        u_ahb.idle(12 + random_below(40));
        length = 2 + random_below(4);
        for (item = 0; item < length; item = item + 1) begin
          u_ahb.burst_address[item] = address;
          u_ahb.burst_data[item] = (base + 8 * burst + item) & mask;
        end
        u_ahb.burst_length = length;
        u_ahb.burst_request = 1'b1;
        wait (u_ahb.burst_request === 1'b0);
        for (item = 0; item < length; item = item + 1) begin
          waits = u_ahb.burst_waits[item];
          writes = writes + 1;
          if (item > 0 && waits > worst)
            worst = waits;
          if (item > 0 && waits < least)
            least = waits;
          if (u_ahb.burst_resp[item]) begin
            if (refused == 0)
              $display("BENCH FAIL write %0d of %0d to %h in successive address phases got ERROR", item + 1, length, address);
            refused = refused + 1;
          end else if (item == 0 && waits != 0) begin
            if (idle_waited == 0)
              $display("BENCH FAIL write 1 of %0d to %h in successive address phases waited %0d wait states with its link idle",
                       length, address, waits);
            idle_waited = idle_waited + 1;
          end else if (item > 0 && waits < BEHIND_LEAST_WAITS) begin
            if (too_short == 0)
              $display("BENCH FAIL write %0d of %0d to %h in successive address phases completed after %0d wait states, before the transfer of the write ahead of it, in a burst ending at %0.3f ns",
                       item + 1, length, address, waits, $realtime);
            too_short = too_short + 1;
          end else if (item > 0 && waits > most_waits) begin
            if (too_long == 0)
              $display("BENCH FAIL write %0d of %0d to %h in successive address phases waited %0d wait states, beyond the link's %0d, in a burst ending at %0.3f ns",
                       item + 1, length, address, waits, most_waits, $realtime);
            too_long = too_long + 1;
          end
        end
        expect_register(address, u_ahb.burst_data[length - 1], 32'hFFFFFFFF);
      end
      if (refused + idle_waited + too_short + too_long > 0)
        errors = errors + 1;
      $display("check: %0d writes to %h in %0d bursts, those behind another waited %0d to %0d wait states; %0d too early, %0d too long, %0d waited on an idle link, %0d ERROR",
               writes, address, bursts, least, worst, too_short, too_long, idle_waited, refused);
    end
  endtask

  task link_checks;
    integer which;
    begin
      for (which = 0; which < 4; which = which + 1)
        link_reset_in_read(ADDR_LANE_STATUS + 16 * which, which);
      link_reset_in_read(ADDR_STATUS, random_below(4));
      link_reset_in_read(ADDR_DROPS, -1);
      link_reset_in_read(ADDR_HIST_ERROR, -1);
      link_reset_in_read(tap_address(random_below(4), random_below(TAPS)), -1);
      successive_config_writes(ADDR_MARKER, MASK_MARKER, 32'h00000101, LANE_MOST_WAITS, 12);
      successive_config_writes(ADDR_DM_R, MASK_DM_R, 32'h00000401, CORE_MOST_WAITS, 12);
      core_reset_in_write_wait(1, 1, 32'h00003BFF, 32'h00000555);
      core_reset_in_write_wait(0, 2, 32'h00002AAA, 32'h00001555);
    end
  endtask

  // a core reset at a point inside a clk_core cycle in tracking keeps the last symbol on eq_data
  task core_reset_in_tracking;
    real       offset;
    integer    item;
    reg [31:0] symbol;
    reg        valid;
    reg        held;
    begin
      offset = period_ns * (1 + random_below(7)) / 8.0;
      @(posedge clk_core);
      #(offset);
      valid = eq_valid;
      symbol = eq_data;
      steady = 1'b0;
      core_rst_n = 1'b0;
      held = 1'b1;
      for (item = 0; item < 40; item = item + 1) begin
        @(negedge clk_core);
        if (eq_data !== symbol)
          held = 1'b0;
      end
      release_core;
      for (item = 0; item < 60; item = item + 1) begin
        @(negedge clk_core);
        if (eq_data !== symbol || eq_valid !== 1'b0)
          held = 1'b0;
      end
      if (!valid || !held) begin
        errors = errors + 1;
        $display("BENCH FAIL core reset %0.3f ns into a cycle %0s: eq_data %h, last symbol %h", offset,
                 valid ? "in tracking" : "expected in tracking", eq_data, symbol);
      end else begin
        $display("check: core reset %0.3f ns into a cycle in tracking, eq_data held at %h", offset, symbol);
      end
    end
  endtask

  task test_registers;
    integer which;
    integer item;
    reg [31:0] data;
    begin
      start_run;

      // reset values
      expect_register(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
      expect_register(ADDR_CTRL, RESET_CTRL, 32'hFFFFFFFF);
      expect_register(ADDR_NCO_STEP, RESET_NCO_STEP, 32'hFFFFFFFF);
      expect_register(ADDR_LOOP_GAIN, RESET_LOOP_GAIN, 32'hFFFFFFFF);
      expect_register(ADDR_DM_R, RESET_DM_R, 32'hFFFFFFFF);
      expect_register(ADDR_CMA, RESET_CMA, 32'hFFFFFFFF);
      expect_register(ADDR_HIST, RESET_HIST, 32'hFFFFFFFF);
      expect_register(ADDR_CENTROID, RESET_CENTROID, 32'hFFFFFFFF);
      expect_register(ADDR_MARKER, RESET_MARKER, 32'hFFFFFFFF);
      expect_register(ADDR_STATUS, 32'd0, 32'hFFFFFFFF);
      expect_register(ADDR_DROPS, 32'd0, 32'hFFFFFFFF);
      expect_register(ADDR_HIST_ERROR, 32'd0, 32'hFFFFFFFF);
      for (which = 0; which < 4; which = which + 1) begin
        expect_register(ADDR_LANE_ERRORS + 16 * which, 32'd0, 32'hFFFFFFFF);
        expect_register(ADDR_LANE_STATUS + 16 * which, 32'd0, 32'hFFFFFFFF);
      end
      identity_taps;
      expect_taps;

      // writable fields
      check_field(ADDR_CTRL, MASK_CTRL);
      check_field(ADDR_NCO_STEP, MASK_NCO_STEP);
      check_field(ADDR_LOOP_GAIN, MASK_LOOP_GAIN);
      check_field(ADDR_DM_R, MASK_DM_R);
      check_field(ADDR_CMA, MASK_CMA);
      check_field(ADDR_HIST, MASK_HIST);
      check_field(ADDR_CENTROID, MASK_CENTROID);
      check_field(ADDR_MARKER, MASK_MARKER);

      // read-only and unmapped addresses
      check_read_only(ADDR_ID);
      check_read_only(ADDR_STATUS);
      check_read_only(ADDR_DROPS);
      check_read_only(ADDR_HIST_ERROR);
      for (which = 0; which < 4; which = which + 1) begin
        check_read_only(ADDR_LANE_ERRORS + 16 * which);
        check_read_only(ADDR_LANE_STATUS + 16 * which);
      end
      check_unmapped(12'h024);
      check_unmapped(12'h03C);
      check_unmapped(12'h04C);
      check_unmapped(12'h07C);
      check_unmapped(12'h088);
      check_unmapped(12'h0C0);
      check_unmapped(ADDR_TAP + 16 * TAPS);
      check_unmapped(12'h200);
      check_unmapped(12'hFFC);

      // transfers other than words, and a transfer for another slave
      write_register(ADDR_CTRL, RESET_CTRL);
      expect_error_response(1'b1, ADDR_CTRL, 3'b000);
      expect_error_response(1'b1, ADDR_CTRL, 3'b001);
      expect_error_response(1'b1, ADDR_CTRL, 3'b011);
      expect_error_response(1'b0, ADDR_ID, 3'b000);
      expect_register(ADDR_CTRL, RESET_CTRL, 32'hFFFFFFFF);
      ahb_transfer(1'b1, ADDR_CENTROID, 32'h00000077, 3'b010, 1'b0);
      if (u_ahb.last_resp || u_ahb.last_waits != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL an unselected transfer got ERROR or wait states");
      end
      expect_register(ADDR_CENTROID, 32'd0, 32'hFFFFFFFF);
      ahb_idle_transfer(2'b00, ADDR_CENTROID, 32'h00000078);
      ahb_idle_transfer(2'b01, ADDR_CENTROID, 32'h00000079);
      expect_register(ADDR_CENTROID, 32'd0, 32'hFFFFFFFF);
      expect_error_response(1'b1, ADDR_CENTROID + 12'd2, 3'b010);
      expect_error_response(1'b0, ADDR_ID + 12'd1, 3'b010);
      expect_register(ADDR_CENTROID, 32'd0, 32'hFFFFFFFF);

      // back-to-back transfers, and writes while a link is busy
      ahb_pair(1'b1, ADDR_CENTROID, 32'h00000011, 1'b1, ADDR_CENTROID, 32'h00000022);
      expect_register(ADDR_CENTROID, 32'h00000022, 32'hFFFFFFFF);
      ahb_pair(1'b1, ADDR_DM_R, 32'h00000801, 1'b0, ADDR_DM_R, 32'h00000000);
      if (u_ahb.second_rdata != 32'h00000801 || u_ahb.last_resp || u_ahb.second_resp) begin
        errors = errors + 1;
        $display("BENCH FAIL read after write returns %h", u_ahb.second_rdata);
      end
      expect_wait_states(ADDR_CENTROID, 32'h00000033, 32'h00000044, "core link busy");
      expect_wait_states(ADDR_MARKER, 32'h00000123, 32'h00000140, "lane links busy");

      // writes to idle links, at random distances from the last transfer of each link
      for (item = 0; item < 8; item = item + 1) begin
        u_ahb.idle(30 + random_below(30));
        expect_no_wait_write(ADDR_MARKER, 32'h00000100 + item, "lane links idle");
        u_ahb.idle(30 + random_below(30));
        expect_no_wait_write(ADDR_CENTROID, item, "core link idle");
      end
      expect_register(ADDR_MARKER, 32'h00000107, 32'hFFFFFFFF);
      read_register(ADDR_ID, data);
      plain_read_waits = u_ahb.last_waits;
      if (plain_read_waits != 1) begin
        errors = errors + 1;
        $display("BENCH FAIL a read with the links idle took %0d wait states, one expected", plain_read_waits);
      end

      // a core register write right after a MARKER write waits only for its own link, which is idle
      u_ahb.idle(40);
      write_register(ADDR_MARKER, 32'h00000107);
      expect_no_wait_write(ADDR_CENTROID, 32'h00000008, "core link idle after a MARKER write");

      // the bus reset, link resets against transfers, and writes in successive address phases
      transfers_in_bus_reset;
      link_checks;

      // traffic, then shadow tap writes against the loads
      program_registers;
      start_traffic;
      loss_expected = 0;
      begin_tracking(16000);
      poll_until(core_cycle + 1500);
      close_comparison("tap write");
      ahb_pair(1'b1, tap_address(1, 0), 32'h00000102, 1'b1, tap_address(2, TAPS - 1), 32'h000000FE);
      tap_written[1 * TAPS + 0] = 16'h0102;
      tap_written[2 * TAPS + TAPS - 1] = 16'h00FE;
      write_tap(2, 0, 16'h0001);
      write_tap(2, 0, 16'h00FF);
      if (u_ahb.last_waits < 1) begin
        errors = errors + 1;
        $display("BENCH FAIL tap link busy: the second write had no wait state");
      end
      write_tap(0, 0, 16'h0003);
      write_tap(3, TAPS - 1, 16'hFF00);
      for (item = 0; item < 48; item = item + 1) begin
        write_tap(1, TAPS - 1, item % 4);
        u_ahb.idle(random_below(12));
      end
      write_tap(1, TAPS - 1, 16'h0101);
      poll_until(core_cycle + 1500);
      expect_taps;
      tracking_expected = 1;
      poll;
      tracking_expected = -1;
      adapt_joins_run;

      // accesses while the core is in reset
      steady = 1'b0;
      @(posedge clk_core);
      #0.1;
      core_rst_n = 1'b0;
      u_ahb.idle(3);
      expect_error_response(1'b1, tap_address(0, 0), 3'b010);
      expect_register(tap_address(0, (TAPS - 1) / 2), 32'd0, 32'hFFFFFFFF);
      expect_register(ADDR_STATUS, 32'd0, 32'h0000FF03);
      expect_register(ADDR_DROPS, 32'd0, 32'hFFFFFFFF);
      expect_register(ADDR_HIST_ERROR, 32'd0, 32'hFFFFFFFF);

      // core status reads wait three cycles for the link in reset, other reads do not wait for it
      expect_read_waits(ADDR_DROPS, 32'd0, 3, "DROPS in the core reset");
      expect_read_waits(ADDR_HIST_ERROR, 32'd0, 3, "HIST_ERROR in the core reset");
      expect_read_waits(ADDR_ID, ID_VALUE, 0, "ID in the core reset");
      expect_read_waits(ADDR_CTRL, cfg_ctrl, 0, "CTRL in the core reset");
      expect_read_waits(ADDR_LANE_ERRORS, 32'd0, 0, "LANE_ERRORS in the core reset");
      write_register(ADDR_CENTROID, 32'h00000005);
      expect_register(ADDR_CENTROID, 32'h00000005, 32'hFFFFFFFF);
      u_ahb.idle(20);
      decisions_on = 1'b1;
      release_core;
      loss_expected = 0;
      recover(16000, 600);
      identity_taps;
      expect_taps;

      // accesses while a lane is in reset
      steady = 1'b0;
      assert_lane_reset(2);
      u_ahb.idle(2);
      expect_register(ADDR_LANE_ERRORS + 32, 32'd0, 32'hFFFFFFFF);
      expect_register(ADDR_LANE_STATUS + 32, 32'd0, 32'hFFFFFFFF);
      u_ahb.idle(20);
      release_lane(2);
      wait_losses(1, 3000);
      recover(16000, 600);
      expect_episodes(3);
      core_reset_in_tracking;
    end
  endtask

  // The histogram run replaces the tone from its lock on, which the model's first run places. The
  // other converters are held at 0 while the first two snapshots are captured, so that the gradient
  // takes the sign of samples that are exactly 0, and full-scale bursts after them saturate the
  // tracking kick both ways. XI is held at 2 for the first snapshot and at -2 for the second, whose
  // samples start 248 stream cycles after the lock. At mu_shift 10 every step of xx and xy is then
  // +32 or -32, below the clamp, and their imaginary parts take both signs.
  localparam integer FIRST_SNAPSHOT_END = 248;
  localparam integer STEADY_SYMBOLS = 560;
  localparam integer BURST_SYMBOL = 600;
  localparam integer BURST_SAMPLES = 24;
  localparam integer KICK_BURSTS = 7;
  localparam integer KICK_BURST_SPACING = 100;
  localparam integer NOISE_LEVEL = 20;

  reg shape_tracking;

  task shape_tracking_stimulus;
    integer first;
    integer sample;
    integer converter;
    integer level;
    integer tracking_then;
    integer cycle;
    integer kick_shift;
    integer error;
    integer high_kicks;
    integer low_kicks;
    begin
      tracking_then = model_tracking_cycle;
      if (tracking_then < 0) begin
        errors = errors + 1;
        $display("BENCH FAIL the model does not lock on the tone");
        tracking_then = sample_count;
      end
      first = stream_start + 2 * tracking_then - 40;
      for (sample = first; sample < sample_count; sample = sample + 1) begin
        for (converter = 0; converter < 4; converter = converter + 1) begin
          if (sample < stream_start + 2 * (tracking_then + FIRST_SNAPSHOT_END))
            level = (converter == 0) ? 2 : 0;
          else if (sample < stream_start + 2 * (tracking_then + STEADY_SYMBOLS))
            level = (converter == 0) ? -2 : 0;
          else if (sample >= stream_start + 2 * (tracking_then + BURST_SYMBOL) &&
                   sample < stream_start + 2 * (tracking_then + BURST_SYMBOL + KICK_BURSTS * KICK_BURST_SPACING) &&
                   (sample - stream_start - 2 * (tracking_then + BURST_SYMBOL)) % (2 * KICK_BURST_SPACING) < BURST_SAMPLES)
            level = (((sample - first) / 3) % 2 == 0) ? 63 : -63;
          else
            level = random_below(2 * NOISE_LEVEL + 1) - NOISE_LEVEL;
          put_stream(converter, sample, level);
        end
      end
      run_model;
      if (model_tracking_cycle != tracking_then) begin
        errors = errors + 1;
        $display("BENCH FAIL stimulus after the lock moved the model's lock from stream cycle %0d to %0d",
                 tracking_then, model_tracking_cycle);
      end

      // the kicks that the model saturates, with the centroid bias either way
      kick_shift = cfg_loop_gain[20:16];
      high_kicks = 0;
      low_kicks = 0;
      for (cycle = tracking_then; cycle < tracking_then + 2 * BURST_SYMBOL + KICK_BURSTS * KICK_BURST_SPACING && cycle < model_cycles; cycle = cycle + 1) begin
        if (model.error_valid[cycle]) begin
          error = model.error_value[cycle];
          if (((error - 256) >>> kick_shift) > 65535)
            high_kicks = high_kicks + 1;
          if (((error + 256) >>> kick_shift) < -65536)
            low_kicks = low_kicks + 1;
        end
      end
      $display("stimulus: steady XI from stream cycle %0d, bursts from %0d, kick saturated %0d times high and %0d low, %0d drops",
               tracking_then - 20, tracking_then + BURST_SYMBOL, high_kicks, low_kicks, model_drop_count);
      if (high_kicks == 0 || low_kicks == 0) begin
        errors = errors + 1;
        $display("BENCH FAIL the bursts do not saturate the tracking kick both ways");
      end
    end
  endtask

  localparam integer HIST_PHASE_CYCLES = 9000;

  task test_histogram;
    integer marker;
    reg     middle;
    begin
      start_run;
      start_traffic;
      loss_expected = 0;
      wait_status(0, 1, 6000, "aligned");
      steady = 1'b1;
      poll_until(HIST_PHASE_CYCLES);
      check_hist_errors(8);

      // windows above the clamp, after a core reset, compared with the model from the release marker on
      close_comparison("core reset");
      check_model_complete;
      steady = 1'b0;
      @(posedge clk_core);
      #0.1;
      core_rst_n = 1'b0;
      cfg_hist = {16'd64, 4'd0, 4'd8, 4'd0, 4'd15};
      write_register(ADDR_HIST, cfg_hist);
      u_ahb.idle(20);
      middle = 1'b0;
      while (!middle) begin
        @(posedge rx_clk0);
        middle = (u_lane0.blocks_since_marker >= 64 && u_lane1.blocks_since_marker >= 64 &&
                  u_lane2.blocks_since_marker >= 64 && u_lane3.blocks_since_marker >= 64 &&
                  u_lane0.blocks_since_marker <= 160 && u_lane1.blocks_since_marker <= 160 &&
                  u_lane2.blocks_since_marker <= 160 && u_lane3.blocks_since_marker <= 160);
      end
      marker = u_lane0.markers_sent;
      release_core;
      $display("core reset ends at cycle %0d, alignment expected on marker %0d", core_cycle, marker);
      stream_start = 9 * (preamble_blocks + marker * cfg_marker[15:0]);
      model_span = (1 << 14) + 3000;
      run_model;
      compare_until = 32'h7FFFFFFF;
      compared = 0;
      compare_mismatches = 0;
      release_known = 1'b0;
      hist_seen_count = 1;
      hist_seen[0] = 32'd0;
      wait_status(0, 1, 6000, "aligned after the core reset");
      steady = 1'b1;
      poll_until(core_cycle + (1 << 14) + 600);
      check_hist_errors(1);
    end
  endtask

  // random samples on every lane from the next block that no lane has sent, for at least the given
  // number of samples beyond it, from a generator of their own
  reg [31:0] stimulus_state;
  integer    stimulus_first;

  task random_stimulus;
    input integer samples;
    integer which;
    integer sample;
    begin
      stimulus_first = 0;
      for (which = 0; which < 4; which = which + 1)
        if (data_blocks_sent(which) > stimulus_first)
          stimulus_first = data_blocks_sent(which);
      stimulus_first = stimulus_first + 4;
      if (9 * stimulus_first + samples > sample_count)
        sample_count = 9 * stimulus_first + samples;
      if (sample_count > MAX_SAMPLES)
        sample_count = MAX_SAMPLES;
      for (sample = 9 * stimulus_first; sample < sample_count; sample = sample + 1)
        for (which = 0; which < 4; which = which + 1) begin
          stimulus_state = next_random(stimulus_state);
          put_stream(which, sample, stimulus_state[6:0]);
        end
      u_lane0.block_limit = sample_count / 9;
      u_lane1.block_limit = sample_count / 9;
      u_lane2.block_limit = sample_count / 9;
      u_lane3.block_limit = sample_count / 9;
    end
  endtask

  // release the core reset in the middle of a marker interval, so that the stream starts at lane 0's next
  // marker
  task release_between_markers;
    reg middle;
    begin
      middle = 1'b0;
      while (!middle) begin
        @(posedge rx_clk0);
        middle = (u_lane0.blocks_since_marker >= 64 && u_lane1.blocks_since_marker >= 64 &&
                  u_lane2.blocks_since_marker >= 64 && u_lane3.blocks_since_marker >= 64 &&
                  u_lane0.blocks_since_marker <= 160 && u_lane1.blocks_since_marker <= 160 &&
                  u_lane2.blocks_since_marker <= 160 && u_lane3.blocks_since_marker <= 160);
      end
      release_marker = u_lane0.markers_sent;
      release_core;
      stream_start = 9 * (preamble_blocks + release_marker * cfg_marker[15:0]);
      if (stream_start < 9 * stimulus_first) begin
        errors = errors + 1;
        $display("BENCH FAIL the release marker %0d comes before the new samples", release_marker);
      end
    end
  endtask

  // Random samples with the reset gains and windows of 256 symbols: the loop locks at once and then
  // skips often, so some snapshots outlast an engine run and find it idle, and a later load has to wait
  // for the slot after the snapshot that waits for the engine. The outputs are compared with the model
  // for SKIP_CYCLES stream cycles.
  localparam [31:0] SKIP_HIST = 32'h24000708;
  localparam integer SKIP_CYCLES = 12000;

  integer waiting_loads;
  integer waiting_load;

  // loads after the entry with two or more engine slots since the load before, each of which waited past
  // a slot for the one after its snapshot
  task find_waiting_loads;
    integer load;
    integer run;
    integer slot;
    integer slots;
    begin
      waiting_loads = 0;
      waiting_load = -1;
      for (load = 1; load < model.loads; load = load + 1) begin
        slots = 0;
        for (run = 0; model.engine_run_start(run) >= 0; run = run + 1) begin
          slot = model.engine_run_start(run) + ENGINE_CYCLES;
          if (slot > model.load_cycle(load - 1) && slot < model.load_cycle(load))
            slots = slots + 1;
        end
        if (slots >= 2) begin
          if (waiting_loads == 0)
            waiting_load = model.load_cycle(load);
          waiting_loads = waiting_loads + 1;
        end
      end
    end
  endtask

  task test_skipping_loads;
    begin
      close_comparison("random samples");
      check_model_complete;
      steady = 1'b0;
      @(posedge clk_core);
      #0.1;
      core_rst_n = 1'b0;
      cfg_loop_gain = RESET_LOOP_GAIN;
      cfg_cma = RESET_CMA;
      cfg_hist = SKIP_HIST;
      write_register(ADDR_LOOP_GAIN, cfg_loop_gain);
      write_register(ADDR_CMA, cfg_cma);
      write_register(ADDR_HIST, cfg_hist);
      stimulus_state = 32'h6A09E667 ^ (seed * 32'h01000193);
      random_stimulus(18 * cfg_marker[15:0] + 2 * SKIP_CYCLES + 4000);

      // released in the middle of an interval, as in the histogram phase
      u_ahb.idle(20);
      release_between_markers;
      model_span = SKIP_CYCLES;
      run_model;
      find_waiting_loads;
      $display("random samples from marker %0d, core reset ends at cycle %0d; the model skips %0d cycles and makes %0d engine runs and %0d loads, %0d of them after two slots or more, the first at stream cycle %0d",
               release_marker, core_cycle, model.skips, model.engine_starts, model.loads, waiting_loads, waiting_load);
      if (waiting_loads == 0) begin
        errors = errors + 1;
        $display("BENCH FAIL no load in the model waits for the slot after its snapshot");
      end

      compare_until = 32'h7FFFFFFF;
      compared = 0;
      compare_mismatches = 0;
      release_known = 1'b0;
      hist_seen_count = 1;
      hist_seen[0] = 32'd0;
      wait_status(0, 1, 6000, "aligned on random samples");
      steady = 1'b1;
      wait_status(1, 1, model_tracking_cycle + 1000, "tracking on random samples");
      poll_until(core_cycle + 20);
      if (!release_known) begin
        errors = errors + 1;
        $display("BENCH FAIL no symbol delivered by cycle %0d in tracking on random samples", core_cycle);
      end else begin
        poll_until(release_offset + SKIP_CYCLES - 20);
      end
      close_comparison("random samples compared");
      check_hist_errors(2);
    end
  endtask

  task test_modes;
    integer outputs_then;
    begin
      start_run;
      plan_cma_change;
      start_traffic;
      loss_expected = 0;
      begin_tracking(16000);
      apply_cma_change;
      poll_until(core_cycle + 5000);

      // tracking to acquisition and back
      write_register(ADDR_CTRL, cfg_ctrl | 32'd4);
      close_comparison("force_acq");
      wait_status(1, 0, 2000, "acquisition forced");
      poll_until(core_cycle + 100);
      outputs_then = output_count;
      tracking_expected = 0;
      poll_until(core_cycle + 2500);
      tracking_expected = -1;
      if (output_count != outputs_then) begin
        errors = errors + 1;
        $display("BENCH FAIL eq_valid high in forced acquisition");
      end
      write_register(ADDR_CTRL, cfg_ctrl);
      wait_status(1, 1, 12000, "tracking after force_acq");
      poll_until(core_cycle + 2000);
      expect_episodes(2);
      realign_past_hold_limit;
    end
  endtask

  // Lane 1 runs 24 blocks ahead of the others and the markers are 33 blocks apart. CTRL.enable is
  // cleared and set again so that the histogram clear after the drop still holds the release when
  // lane 1 reaches the hold limit on the next marker. Lane 1 then finds its following marker just
  // after the clear, while the other lanes hold the older one, and the lanes must realign on equal
  // sequences only, once. With an odd interval lane 1 reaches that marker with the word after it
  // already queued, so that it is ready for a release in the same cycle.
  localparam integer HOLD_WORDS = 48;
  localparam integer DROP_AHEAD_OF_HOLD = 112;

  task realign_past_hold_limit;
    integer markers;
    integer hold_cycle;
    integer losses;
    reg [31:0] data;
    begin
      read_register(ADDR_STATUS, data);
      losses = data[15:8];
      markers = u_lane1.markers_sent;
      wait (u_lane1.markers_sent != markers);

      // the data blocks behind the marker take 8 of every 9 lane slots, and their write pointer is
      // seen about five cycles after it moves
      hold_cycle = core_cycle + (HOLD_WORDS - 1) * 9 * 4 / 8 + 5;
      while (core_cycle < hold_cycle - DROP_AHEAD_OF_HOLD - 8)
        @(posedge clk_core);
      steady = 1'b0;
      write_register(ADDR_CTRL, cfg_ctrl & ~32'd1);
      $display("enable: cleared at cycle %0d, lane 1 at the hold limit near cycle %0d", core_cycle, hold_cycle);
      write_register(ADDR_CTRL, cfg_ctrl);
      wait_losses(losses + 1, 1000);
      wait_status(0, 1, 1000, "realigned after the enable drop");
      steady = 1'b1;
      poll_until(core_cycle + 3 * 9 * cfg_marker[15:0] / 2);
    end
  endtask

  // Deskew search after CTRL.enable has stayed clear while the lanes lock. Each case holds the four lanes
  // in reset, starts them again with the skews given in block slots and a new marker interval, sets
  // CTRL.enable 600 to 1,500 cycles after all four have locked, and expects the alignment within the
  // time that a buffer takes to fill to the hold limit (48 words at 8 blocks in 36 cycles) and four
  // marker periods (9 cycles for every 2 blocks of the interval) beyond.
  //
  // In the case with a late lane, that lane stays in reset until CTRL.enable is set, while the others
  // hold markers several intervals old with the data behind them. The late lane's first marker is then
  // ahead of theirs, and they catch up one marker per decision, each time with the release lead and the
  // word after the marker queued. A release on any of these rounds would leave the lanes a whole number
  // of intervals apart. The time allowed grows by the late lane's block lock (16 blocks).
  localparam integer HOLD_FILL = 216;
  localparam integer LATE_LOCK = 72;
  localparam integer SEARCH_PERIODS = 4;

  integer search_skew [0:3];
  integer lane_delay [0:3];
  reg     lane_delay_known = 1'b0;
  integer search_late_lane = -1;

  function integer lane_markers;
    input integer which;
    begin
      case (which)
        0: lane_markers = u_lane0.markers_sent;
        1: lane_markers = u_lane1.markers_sent;
        2: lane_markers = u_lane2.markers_sent;
        default: lane_markers = u_lane3.markers_sent;
      endcase
    end
  endfunction

  function integer lane_block_cycle;
    input integer which;
    input integer block;
    begin
      case (which)
        0: lane_block_cycle = u_lane0.block_cycle[block];
        1: lane_block_cycle = u_lane1.block_cycle[block];
        2: lane_block_cycle = u_lane2.block_cycle[block];
        default: lane_block_cycle = u_lane3.block_cycle[block];
      endcase
    end
  endfunction

  // intervals down to 8 leave no slot for the idles after each marker
  task restart_lane;
    input integer which;
    input integer marker;
    input integer slots;
    input integer interval;
    begin
      case (which)
        0: begin
          u_lane0.restart_marker = marker;
          u_lane0.restart_slots = slots;
          u_lane0.restart_interval = interval;
          u_lane0.idle_after_marker = 0;
        end
        1: begin
          u_lane1.restart_marker = marker;
          u_lane1.restart_slots = slots;
          u_lane1.restart_interval = interval;
          u_lane1.idle_after_marker = 0;
        end
        2: begin
          u_lane2.restart_marker = marker;
          u_lane2.restart_slots = slots;
          u_lane2.restart_interval = interval;
          u_lane2.idle_after_marker = 0;
        end
        default: begin
          u_lane3.restart_marker = marker;
          u_lane3.restart_slots = slots;
          u_lane3.restart_interval = interval;
          u_lane3.idle_after_marker = 0;
        end
      endcase
    end
  endtask

  task search_after_enable;
    input integer interval;
    integer which;
    integer marker;
    integer latest;
    integer started;
    integer locked;
    integer hold;
    integer block;
    integer earliest;
    integer limit;
    reg [3:0] late_mask;
    reg [31:0] data;
    begin
      if (!lane_delay_known) begin
        lane_delay[0] = u_lane0.start_delay;
        lane_delay[1] = u_lane1.start_delay;
        lane_delay[2] = u_lane2.start_delay;
        lane_delay[3] = u_lane3.start_delay;
        lane_delay_known = 1'b1;
      end
      steady = 1'b0;
      write_register(ADDR_CTRL, cfg_ctrl & ~32'd1);
      for (which = 0; which < 4; which = which + 1)
        assert_lane_reset(which);

      // every lane pauses before the same marker, which no lane has chosen yet
      marker = 0;
      latest = 0;
      for (which = 0; which < 4; which = which + 1) begin
        if (lane_markers(which) > marker)
          marker = lane_markers(which);
        if (lane_delay[which] > latest)
          latest = lane_delay[which];
      end
      marker = marker + 1;
      for (which = 0; which < 4; which = which + 1) begin
        restart_lane(which, marker, latest + search_skew[which] - lane_delay[which], interval);
        lane_delay[which] = latest + search_skew[which];
      end
      cfg_marker = interval;
      write_register(ADDR_MARKER, cfg_marker);
      while (lane_markers(0) <= marker || lane_markers(1) <= marker || lane_markers(2) <= marker ||
             lane_markers(3) <= marker)
        @(posedge clk_core);
      for (which = 0; which < 4; which = which + 1)
        if (which != search_late_lane)
          release_lane(which);

      started = core_cycle;
      late_mask = (search_late_lane >= 0) ? 4'b0001 << search_late_lane : 4'b0000;
      read_register(ADDR_STATUS, data);
      while ((data[7:4] | late_mask) != 4'hF && core_cycle < started + 1000)
        read_register(ADDR_STATUS, data);
      locked = core_cycle;
      if ((data[7:4] | late_mask) != 4'hF) begin
        errors = errors + 1;
        $display("BENCH FAIL block lock not seen on every lane within 1000 cycles (STATUS %h at cycle %0d)", data, core_cycle);
      end
      hold = 600 + random_below(901);
      poll_until(locked + hold);
      for (which = 0; which < 4; which = which + 1)
        if (which != search_late_lane)
          expect_lane_counters(which, 0, 0);

      // skew of one block as sent, with the phy's pattern in it
      block = data_blocks_sent(0);
      for (which = 1; which < 4; which = which + 1)
        if (data_blocks_sent(which) < block)
          block = data_blocks_sent(which);
      earliest = 1000000;
      for (which = 0; which < 4; which = which + 1)
        if (lane_block_cycle(which, block - 1) < earliest)
          earliest = lane_block_cycle(which, block - 1);
      $display("deskew search: interval %0d, skews %0d %0d %0d %0d slots, block %0d sent %0d %0d %0d %0d cycles after the earliest lane",
               interval, search_skew[0], search_skew[1], search_skew[2], search_skew[3], block - 1,
               lane_block_cycle(0, block - 1) - earliest, lane_block_cycle(1, block - 1) - earliest,
               lane_block_cycle(2, block - 1) - earliest, lane_block_cycle(3, block - 1) - earliest);

      write_register(ADDR_CTRL, cfg_ctrl);
      started = core_cycle;
      $display("deskew search: CTRL.enable set at cycle %0d, %0d cycles after all four lanes locked", started, started - locked);
      limit = HOLD_FILL + SEARCH_PERIODS * 9 * interval / 2;

      // late lane, whose first marker is several ahead of those held on the others
      if (search_late_lane >= 0) begin
        release_lane(search_late_lane);
        started = core_cycle;
        $display("deskew search: lane %0d leaves reset at cycle %0d", search_late_lane, started);
        limit = limit + LATE_LOCK;
      end
      wait_status(0, 1, limit, "aligned after the search");
      read_register(ADDR_STATUS, data);
      if (data[0]) begin
        $display("check: aligned %0d cycles after CTRL.enable was set", core_cycle - started);

        // the alignment then holds
        loss_expected = data[15:8];
        steady = 1'b1;
        poll_until(core_cycle + 9 * 4 * (interval + 1) / 2);
      end
      if (search_late_lane >= 0)
        expect_lane_counters(search_late_lane, 0, 0);
    end
  endtask

  task set_search_skews;
    input integer skew0;
    input integer skew1;
    input integer skew2;
    input integer skew3;
    begin
      search_skew[0] = skew0;
      search_skew[1] = skew1;
      search_skew[2] = skew2;
      search_skew[3] = skew3;
    end
  endtask

  // the skews of 24, 2, 6 and 0 slots in each rotation over the lanes at an interval of 16, then other
  // intervals and skews, and in deskew_ahead a late lane 1 at an odd interval; a case that fails ends
  // the run
  task test_deskew_search;
    integer rotation;
    begin
      close_comparison("deskew search");
      decisions_on = 1'b0;
      stimulus_state = 32'hBB67AE85 ^ (seed * 32'h01000193);
      random_stimulus(2 * 20000);
      for (rotation = 0; rotation < 4 && errors == 0; rotation = rotation + 1) begin
        search_skew[rotation] = 24;
        search_skew[(rotation + 1) % 4] = 2;
        search_skew[(rotation + 2) % 4] = 6;
        search_skew[(rotation + 3) % 4] = 0;
        search_after_enable(16);
      end
      if (test_name == "deskew_ahead") begin
        if (errors == 0) begin
          set_search_skews(13, 5, 5, 1);
          search_after_enable(12);
        end
        if (errors == 0) begin
          set_search_skews(0, 24, 9, 17);
          search_after_enable(8);
        end
        if (errors == 0) begin
          set_search_skews(2, 0, 5, 1);
          search_late_lane = 1;
          search_after_enable(15);
          search_late_lane = -1;
        end
      end else begin
        if (errors == 0) begin
          set_search_skews(24, 13, 0, 7);
          search_after_enable(12);
        end
        if (errors == 0) begin
          set_search_skews(24, 0, 11, 3);
          search_after_enable(32);
        end
      end
    end
  endtask

  // Lane 0 reset alone while the other lanes search, on markers 9 blocks apart with skews of 6, 0, 3
  // and 4 slots. Every lane restarts in the same phase of the phy's pattern of 8 blocks in 9 slots, with
  // no hold-back, so lane 1 reaches the hold limit once per marker period at a fixed phase to the markers
  // that lane 0 finds at its write pointer after its relock. With lane 0's clock one core cycle behind
  // lane 1's phase its marker reaches its head in the cycle of the hold-limit discard, which the probes
  // count. Each further reset moves lane 0's clock one more core cycle, so that the four cover a slot.
  localparam integer RESTART_INTERVAL = 9;
  localparam integer RESTART_STEPS = 4;
  localparam integer RESTART_HOLD = 1000;
  localparam integer RESTART_LEAD = 2;
  localparam integer RELOCK_LIMIT = 1000;
  localparam real    RESTART_PULSE_NS = 120.0;
  localparam real    RESTART_PULSE_STEP_NS = 80.0;

  // read by the probes
  reg restart_window = 1'b0;

  // a restarted lane's pattern from its pause on: no hold-back, no shortfall, and the restart marker
  // after the given number of further empty slots
  task restart_pattern;
    input integer which;
    input integer slots;
    begin
      case (which)
        0: begin
          u_lane0.idle_burst_rate = 0;
          u_lane0.burst_left = 0;
          u_lane0.forced_idles = 0;
          u_lane0.credit = 0;
          u_lane0.restart_slots = u_lane0.pause_slots + slots;
        end
        1: begin
          u_lane1.idle_burst_rate = 0;
          u_lane1.burst_left = 0;
          u_lane1.forced_idles = 0;
          u_lane1.credit = 0;
          u_lane1.restart_slots = u_lane1.pause_slots + slots;
        end
        2: begin
          u_lane2.idle_burst_rate = 0;
          u_lane2.burst_left = 0;
          u_lane2.forced_idles = 0;
          u_lane2.credit = 0;
          u_lane2.restart_slots = u_lane2.pause_slots + slots;
        end
        default: begin
          u_lane3.idle_burst_rate = 0;
          u_lane3.burst_left = 0;
          u_lane3.forced_idles = 0;
          u_lane3.credit = 0;
          u_lane3.restart_slots = u_lane3.pause_slots + slots;
        end
      endcase
    end
  endtask

  // a new phase for lane 0's clock, set just after its rising edge so that no half period is cut short
  task set_lane0_clock;
    input integer phase;
    input real    fine;
    begin
      @(posedge rx_clk0);
      #1.1;
      u_lane0.clock_phase = phase;
      u_lane0.clock_fine_ns = fine;
    end
  endtask

  task test_lane_restart;
    integer which;
    integer marker;
    integer block;
    integer step;
    integer started;
    integer losses;
    integer relocked;
    integer limit;
    integer bound;
    reg     unlocked;
    real    pulse_start;
    real    pulse_ns;
    reg [31:0] data;
    begin
      // all four lanes held in reset, and paused before the same marker until the last of them gets there
      steady = 1'b0;
      for (which = 0; which < 4; which = which + 1)
        assert_lane_reset(which);
      set_lane0_clock(u_lane1.clock_phase, u_lane1.clock_fine_ns);
      marker = 0;
      for (which = 0; which < 4; which = which + 1)
        if (lane_markers(which) > marker)
          marker = lane_markers(which);
      marker = marker + 1;
      set_search_skews(6, 0, 3, 4);
      for (which = 0; which < 4; which = which + 1)
        restart_lane(which, marker, RESTART_HOLD, RESTART_INTERVAL);
      cfg_marker = RESTART_INTERVAL;
      write_register(ADDR_MARKER, cfg_marker);
      // the ahb reset before has left HIST at its reset value, whose long windows would slow each relock
      write_register(ADDR_HIST, cfg_hist);
      wait_losses(loss_expected + 1, 3000);

      // the pauses end together, each lane its skew later
      wait (u_lane0.pause_slots > 0 && u_lane1.pause_slots > 0 && u_lane2.pause_slots > 0 && u_lane3.pause_slots > 0);
      @(posedge rx_clk1);
      #0.5;
      for (which = 0; which < 4; which = which + 1)
        restart_pattern(which, RESTART_LEAD + search_skew[which]);
      set_lane0_clock((u_lane0.clock_phase + 2) % 8, u_lane0.clock_fine_ns);
      while (lane_markers(0) <= marker || lane_markers(1) <= marker || lane_markers(2) <= marker ||
             lane_markers(3) <= marker)
        @(posedge clk_core);
      for (which = 0; which < 4; which = which + 1)
        release_lane(which);
      recover(12000, 600);

      // skew as sent
      block = data_blocks_sent(0);
      for (which = 1; which < 4; which = which + 1)
        if (data_blocks_sent(which) < block)
          block = data_blocks_sent(which);
      $display("lane restart: interval %0d, block %0d sent %0d %0d %0d %0d cycles after lane 1", RESTART_INTERVAL, block - 1,
               lane_block_cycle(0, block - 1) - lane_block_cycle(1, block - 1), 0,
               lane_block_cycle(2, block - 1) - lane_block_cycle(1, block - 1),
               lane_block_cycle(3, block - 1) - lane_block_cycle(1, block - 1));
      if (lane_block_cycle(0, block - 1) - lane_block_cycle(1, block - 1) != 4 * search_skew[0] + 1) begin
        errors = errors + 1;
        $display("BENCH FAIL lane 0 sends %0d cycles after lane 1, %0d slots and one cycle set",
                 lane_block_cycle(0, block - 1) - lane_block_cycle(1, block - 1), search_skew[0]);
      end

      bound = HOLD_FILL + SEARCH_PERIODS * 9 * RESTART_INTERVAL / 2;
      restart_window = 1'b1;
      for (step = 0; step < RESTART_STEPS && errors == 0; step = step + 1) begin
        if (step > 0)
          recover(12000, 600);

        // all four lanes locked without errors, aligned and tracking
        for (which = 0; which < 4; which = which + 1)
          expect_lane_counters(which, 0, 0);
        read_register(ADDR_STATUS, data);
        losses = data[15:8];
        if (data[7:0] != 8'hF3) begin
          errors = errors + 1;
          $display("BENCH FAIL STATUS %h at cycle %0d before the reset of lane 0, all lanes locked, aligned and tracking expected",
                   data, core_cycle);
        end

        // reset pulse, after which lane 0's clock is one core cycle later than before
        steady = 1'b0;
        assert_lane_reset(0);
        pulse_start = $realtime;
        started = core_cycle;
        if (step > 0)
          set_lane0_clock((u_lane0.clock_phase + 2) % 8, u_lane0.clock_fine_ns);
        $display("lane 0 reset from cycle %0d, its clock %0d core cycles behind lane 1's phase", started, step + 1);
        u_ahb.idle(2);
        expect_register(ADDR_STATUS, 32'd0, 32'h00000010);
        pulse_ns = RESTART_PULSE_NS + RESTART_PULSE_STEP_NS * step;
        if ($realtime - pulse_start < pulse_ns)
          #(pulse_ns - ($realtime - pulse_start));
        release_lane(0);
        pulse_ns = $realtime - pulse_start;
        $display("lane 0 reset ends at cycle %0d, after %0d ps", core_cycle, $rtoi(pulse_ns * 1000.0));
        if (pulse_ns < 15.0 || pulse_ns > 400.0) begin
          errors = errors + 1;
          $display("BENCH FAIL reset pulse of lane 0 outside 15 to 400 ns");
        end

        // relock, then the alignment within the bound, with lanes 1 to 3 locked at every read
        relocked = -1;
        unlocked = 1'b0;
        limit = core_cycle + RELOCK_LIMIT;
        read_register(ADDR_STATUS, data);
        while (!(relocked >= 0 && data[0]) && core_cycle < limit) begin
          if (data[7:5] != 3'b111)
            unlocked = 1'b1;
          if (relocked < 0 && data[4]) begin
            relocked = core_cycle;
            limit = relocked + bound;
            $display("status: lane 0 locked again at cycle %0d (STATUS %h)", core_cycle, data);
          end
          read_register(ADDR_STATUS, data);
        end
        if (unlocked || data[7:5] != 3'b111) begin
          errors = errors + 1;
          $display("BENCH FAIL lanes 1 to 3 lost block lock after the reset of lane 0");
        end
        if (relocked < 0) begin
          errors = errors + 1;
          $display("BENCH FAIL lane 0 not locked again within %0d cycles (STATUS %h at cycle %0d)", RELOCK_LIMIT, data, core_cycle);
        end else if (!data[0]) begin
          errors = errors + 1;
          $display("BENCH FAIL not aligned within %0d cycles of the relock of lane 0 (STATUS %h at cycle %0d)", bound, data, core_cycle);
        end else begin
          $display("check: aligned at cycle %0d, %0d cycles after lane 0 locked again (%0d allowed)",
                   core_cycle, core_cycle - relocked, bound);
        end
        if (data[15:8] != losses + 1) begin
          errors = errors + 1;
          $display("BENCH FAIL %0d alignment losses after the reset of lane 0, %0d expected", data[15:8], losses + 1);
        end
        loss_expected = losses + 1;
        for (which = 0; which < 4; which = which + 1)
          expect_lane_counters(which, 0, 0);
      end
      restart_window = 1'b0;
    end
  endtask

  // spread of the output magnitudes, which grows with the timing error
  function real output_spread;
    input integer first;
    input integer count;
    integer item;
    integer part;
    integer level;
    real    mean;
    real    total;
    begin
      mean = 0.0;
      for (item = first; item < first + count; item = item + 1)
        for (part = 0; part < 4; part = part + 1) begin
          level = $signed(output_data[item][8 * part +: 8]);
          mean = mean + (level < 0 ? -level : level);
        end
      mean = mean / (4.0 * count);
      total = 0.0;
      for (item = first; item < first + count; item = item + 1)
        for (part = 0; part < 4; part = part + 1) begin
          level = $signed(output_data[item][8 * part +: 8]);
          total = total + ((level < 0 ? -level : level) - mean) * ((level < 0 ? -level : level) - mean);
        end
      output_spread = total / (4.0 * count);
    end
  endfunction

  localparam integer RECOVERY_SYMBOLS = 512;
  localparam integer SPREAD_WINDOW = 1024;

  task test_phase_step;
    integer item;
    integer step_output;
    real    before_step;
    real    after_step;
    real    recovered;
    begin
      start_run;
      start_traffic;
      loss_expected = 0;
      begin_tracking(16000);
      poll_until(run_cycles);
      check_hist_errors(2);
      expect_episodes(1);
      step_output = -1;
      if (release_known)
        for (item = 0; item < output_count && step_output < 0; item = item + 1)
          if (2 * (output_cycle[item] - release_offset) >= phase_step_sample - stream_start)
            step_output = item;
      if (step_output < SPREAD_WINDOW || step_output + RECOVERY_SYMBOLS + SPREAD_WINDOW > output_count) begin
        errors = errors + 1;
        $display("BENCH FAIL phase step at output %0d of %0d: not inside the tracking window", step_output, output_count);
      end else begin
        before_step = output_spread(step_output - SPREAD_WINDOW, SPREAD_WINDOW);
        after_step = output_spread(step_output, 64);
        recovered = output_spread(step_output + RECOVERY_SYMBOLS, SPREAD_WINDOW);
        $display("phase step: output spread %0.2f before, %0.2f just after, %0.2f after %0d symbols",
                 before_step, after_step, recovered, RECOVERY_SYMBOLS);
        // the step must show, and three quarters of the spread it added must be gone
        if (after_step < 1.1 * before_step) begin
          errors = errors + 1;
          $display("BENCH FAIL phase step not seen in the output spread");
        end else if (recovered > before_step + 0.25 * (after_step - before_step)) begin
          errors = errors + 1;
          $display("BENCH FAIL no recovery from the phase step");
        end
      end
    end
  endtask

  // The convergence run's set-up at a timing position and draw at which the loop locks after four windows
  // near 4.2 samples, with the acquisition loop still moving, and the tracking loop then pulls the position
  // down by more than one sample. The case follows the phase step from a core reset, and its draw is its
  // own, so +seed does not move it.
  localparam integer EARLY_LOCK_SEED = 82;
  localparam integer EARLY_LOCK_POSITION = 72;
  localparam integer EARLY_LOCK_WINDOWS = 4;
  localparam integer EARLY_LOCK_CYCLES = 20000;
  localparam integer EARLY_LOCK_TRACKING = 3000;
  localparam integer ONE_SAMPLE = 65536;

  task test_early_lock;
    integer first_output;
    integer item;
    integer gaps;
    integer recentred;
    integer lowest;
    reg [31:0] drops;
    begin
      close_comparison("early lock");
      check_model_complete;
      steady = 1'b0;
      @(posedge clk_core);
      #0.1;
      core_rst_n = 1'b0;

      // convergence settings at the reset values, with the identity taps that the core reset restores
      cfg_ctrl = RESET_CTRL;
      cfg_nco_step = RESET_NCO_STEP;
      cfg_loop_gain = RESET_LOOP_GAIN;
      cfg_dm_r = RESET_DM_R;
      cfg_cma = RESET_CMA;
      cfg_hist = RESET_HIST;
      cfg_centroid = RESET_CENTROID;
      program_registers;
      identity_taps;
      convergence_channel = 1'b1;
      decisions_on = 1'b0;
      phase_step_sample = -1;
      timing_offset = EARLY_LOCK_POSITION / 128.0;
      stimulus_state = 32'h6A09E667 ^ (seed * 32'h01000193);
      random_stimulus(27 * cfg_marker[15:0]);

      u_ahb.idle(20);
      release_between_markers;
      stream_origin = stream_start;
      stream_seed = EARLY_LOCK_SEED;
      random_state = 32'h9E3779B9 ^ (EARLY_LOCK_SEED * 32'h01000193);
      sample_count = stream_start + 2 * EARLY_LOCK_CYCLES + 4000;
      generate_stream;
      u_lane0.block_limit = sample_count / 9;
      u_lane1.block_limit = sample_count / 9;
      u_lane2.block_limit = sample_count / 9;
      u_lane3.block_limit = sample_count / 9;
      run_model;

      // the case: a lock after four windows, re-centred at 4 samples or more, and a pull that would have
      // taken a position two samples lower below 1
      recentred = -1;
      lowest = 8 * ONE_SAMPLE;
      if (model.lock_cycle >= 0) begin
        recentred = model.position_trace[model.lock_cycle];
        for (item = model.lock_cycle; item < model_cycles; item = item + 1)
          if (model.position_trace[item] < lowest)
            lowest = model.position_trace[item];
      end
      $display("early lock: the model locks after %0d windows at stream cycle %0d, re-centred to %0.4f samples, lowest %0.4f after it",
               model.hist_error_count(), model.lock_cycle, recentred * 1.0 / ONE_SAMPLE, lowest * 1.0 / ONE_SAMPLE);
      if (model.hist_error_count() != EARLY_LOCK_WINDOWS || recentred < 4 * ONE_SAMPLE || lowest >= 3 * ONE_SAMPLE) begin
        errors = errors + 1;
        $display("BENCH FAIL early lock: the model's position does not fall more than %0.4f samples below its re-centred position after a lock after %0d windows",
                 (recentred - 3 * ONE_SAMPLE) * 1.0 / ONE_SAMPLE, EARLY_LOCK_WINDOWS);
      end

      compare_until = 32'h7FFFFFFF;
      compared = 0;
      compare_mismatches = 0;
      release_known = 1'b0;
      hist_seen_count = 1;
      hist_seen[0] = 32'd0;
      first_output = output_count;
      wait_status(0, 1, 6000, "aligned on the convergence channel");
      steady = 1'b1;
      wait_status(1, 1, model_tracking_cycle + 1000, "tracking after an early lock");
      poll_until(core_cycle + 20);
      if (!release_known) begin
        errors = errors + 1;
        $display("BENCH FAIL no symbol delivered by cycle %0d after an early lock", core_cycle);
      end else begin
        poll_until(release_offset + model.lock_cycle + EARLY_LOCK_TRACKING);
      end
      check_hist_errors(2);

      // every tracking cycle delivers a symbol, and none is dropped
      gaps = 0;
      for (item = first_output + 1; item < output_count && item < MAX_OUTPUTS; item = item + 1)
        if (output_cycle[item] != output_cycle[item - 1] + 1)
          gaps = gaps + 1;
      read_register(ADDR_DROPS, drops);
      $display("early lock: %0d outputs, %0d gaps in eq_valid, DROPS %0d", output_count - first_output, gaps, drops[15:0]);
      if (gaps != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL early lock: eq_valid low in %0d gaps of the tracking episode", gaps);
      end
      expect_register(ADDR_DROPS, 32'd0, 32'h0000FFFF);
    end
  endtask

  function integer tap_energy;
    input [15:0] tap;
    begin
      tap_energy = $signed(tap[7:0]) * $signed(tap[7:0]) + $signed(tap[15:8]) * $signed(tap[15:8]);
    end
  endfunction

  integer centroid_balance;

  // the model's run without the correction, on the same stimulus: its sampling position per stream cycle
  // and the late minus early tap energy of each set it loads
  localparam integer MAX_LOADS = 512;

  integer free_position [0:MAX_OUTPUTS-1];
  integer free_balance [0:MAX_LOADS-1];
  integer free_loads;
  integer free_positive_reads;
  integer centroid_reads;
  integer crossed_reads;

  task plan_centroid;
    integer item;
    integer step;
    begin
      step = cfg_centroid;
      cfg_centroid = 0;
      run_model;
      free_loads = model.load_count_at(model_cycles);
      for (item = 0; item < free_loads && item < MAX_LOADS; item = item + 1)
        free_balance[item] = model.load_balance(item);
      for (item = 0; item < model_cycles && item < MAX_OUTPUTS; item = item + 1)
        free_position[item] = model.position_trace[item];
      cfg_centroid = step;
      run_model;
      free_positive_reads = 0;
      centroid_reads = 0;
      crossed_reads = 0;
    end
  endtask

  // largest and mean distance between the sampling positions with and without the correction, in
  // 1/64 symbol, over the tracking outputs compared
  real phase_moved_largest;
  real phase_moved_mean;

  task measure_phase_moved;
    integer item;
    integer first;
    integer last;
    integer distance;
    integer count;
    real    total;
    begin
      phase_moved_largest = 0.0;
      total = 0.0;
      count = 0;
      first = model.tracking_cycle();
      last = (compare_until < core_cycle ? compare_until : core_cycle) - release_offset;
      for (item = first; item >= 0 && item < last && item < model_cycles && item < MAX_OUTPUTS; item = item + 1) begin
        // one symbol is 2 * 65536 position units, so a drop taken at another cycle moves it by one symbol
        distance = model.position_trace[item] - free_position[item];
        while (distance > 65536)
          distance = distance - 131072;
        while (distance < -65536)
          distance = distance + 131072;
        if (distance < 0)
          distance = -distance;
        if (distance / 2048.0 > phase_moved_largest)
          phase_moved_largest = distance / 2048.0;
        total = total + distance / 2048.0;
        count = count + 1;
      end
      if (count > 0)
        phase_moved_mean = total / count;
      else
        phase_moved_mean = 0.0;
    end
  endtask

  // cycles from the load of a set to the read of its taps, which is longer than a load takes to reach
  // the status snapshot and far shorter than the 271 cycles between loads
  localparam integer CENTROID_READ_LAG = 40;

  task measure_centroid;
    integer load;
    integer free;
    reg [31:0] early_x;
    reg [31:0] early_y;
    reg [31:0] late_x;
    reg [31:0] late_y;
    begin
      read_register(tap_address(0, 0), early_x);
      read_register(tap_address(3, 0), early_y);
      read_register(tap_address(0, TAPS - 1), late_x);
      read_register(tap_address(3, TAPS - 1), late_y);
      centroid_balance = tap_energy(late_x[15:0]) + tap_energy(late_y[15:0]) -
                         tap_energy(early_x[15:0]) - tap_energy(early_y[15:0]);
      // the set that the model without the correction loaded last before this read
      load = model.load_count_at(core_cycle - release_offset - CENTROID_READ_LAG) - 1;
      free = (load >= 0 && load < free_loads && load < MAX_LOADS) ? free_balance[load] : 0;
      centroid_reads = centroid_reads + 1;
      if (free > 0)
        free_positive_reads = free_positive_reads + 1;
      if (centroid_balance < 0)
        crossed_reads = crossed_reads + 1;
      $display("centroid: late minus early tap energy %0d at cycle %0d, %0d in the model without the correction",
               centroid_balance, core_cycle, free);
    end
  endtask

  task test_centroid;
    integer item;
    integer initial_balance;
    begin
      start_run;
      plan_centroid;
      start_traffic;
      loss_expected = 0;
      begin_tracking(16000);
      while (!release_known)
        poll;
      poll_until(core_cycle + 100);
      measure_centroid;
      initial_balance = centroid_balance;
      for (item = 0; item < 8; item = item + 1) begin
        poll_until(core_cycle + 2000);
        measure_centroid;
      end
      if (initial_balance <= 0 || 2 * centroid_balance > initial_balance || -2 * centroid_balance > initial_balance) begin
        errors = errors + 1;
        $display("BENCH FAIL tap centroid did not return towards the centre: %0d from %0d", centroid_balance, initial_balance);
      end

      // The sign engine's taps lean little beyond about 8/64 symbol, so the correction is shown at the small
      // offsets that the loop leaves: it moves the phase there, the taps follow it past the centre, and
      // without it they stay late at every read.
      measure_phase_moved;
      $display("centroid: the correction moves the sampling phase by %0.2f/64 symbol at most, %0.2f/64 on average",
               phase_moved_largest, phase_moved_mean);
      $display("check: late minus early energy below 0 at %0d of %0d reads, above 0 at %0d in the model without the correction",
               crossed_reads, centroid_reads, free_positive_reads);
      if (crossed_reads == 0 || free_positive_reads != centroid_reads || phase_moved_largest < 1.0) begin
        errors = errors + 1;
        $display("BENCH FAIL the tap-centroid correction does not act at the offsets that the loop leaves");
      end
      check_hist_errors(2);
      if (decisions_on)
        expect_episodes(1);
    end
  endtask

  // CMA changes in tracking. In modes, CTRL.adapt clears in the middle of engine run 1, CMA is written in
  // run 2 and adapt is set in run 3, so run 4 is the first to compute with the new values. CMA is then
  // written back in the middle of run 7, which computes, and run 8 is the first to use the value written.
  // In resets, hresetn pulses alone in the middle of a computing run, and CMA is back at its reset value
  // from the next run. Each event reaches the core about half a run from every first read and slot,
  // where its crossing latency cannot change the outcome.
  localparam integer CLEAR_RUN = 1;
  localparam integer LOADS_AFTER = 4;
  localparam integer SECOND_RUN = CLEAR_RUN + 2 + LOADS_AFTER;
  localparam integer BUS_RESET_RUN = 3;
  localparam integer WRITE_MARGIN = 100;
  localparam integer WRITE_ADVANCE = 8;
  localparam integer END_MARGIN = 300;
  // r2 of 3,072 moves the ring out to about +-39 per part, and mu_shift 17 halves the step. With this
  // ring a step of 15 or more lets the cross filters grow on the bench's channel until decisions fail.
  localparam [31:0] CHANGED_CMA = 32'h00110C00;
  // the lanes take the reset marker interval while hresetn is low, so the pulse is placed where every
  // lane is at most this many blocks past its last marker, well before the reset interval runs out
  localparam integer MARKER_REACH = 150;
  localparam integer BUS_RESET_CYCLES = 6;
  localparam integer RESTORE_DELAY = 60;

  // model outputs without some of the events, to show what each event changes
  localparam integer REFERENCES = 3;

  reg [31:0] reference_data [0:REFERENCES*MAX_OUTPUTS-1];
  integer    reference_count [0:REFERENCES-1];
  integer    engine_runs;

  task keep_reference;
    input integer slot;
    integer item;
    begin
      reference_count[slot] = model_count;
      for (item = 0; item < model_count; item = item + 1)
        reference_data[slot * MAX_OUTPUTS + item] = model_data[item];
    end
  endtask

  // model symbols delivered after stream cycle first and up to last
  integer window_symbols;
  integer window_differ;

  task compare_reference;
    input integer slot;
    input integer first;
    input integer last;
    integer item;
    begin
      window_symbols = 0;
      window_differ = 0;
      for (item = 0; item < model_count; item = item + 1) begin
        if (model_cycle[item] > first && model_cycle[item] <= last) begin
          window_symbols = window_symbols + 1;
          if (item >= reference_count[slot] || reference_data[slot * MAX_OUTPUTS + item] != model_data[item])
            window_differ = window_differ + 1;
        end
      end
    end
  endtask

  // distance from a stream cycle to the nearest first read or slot of the model's engine runs
  function integer engine_distance;
    input integer when;
    integer run;
    integer start;
    integer distance;
    begin
      engine_distance = 1000000;
      for (run = 0; run < engine_runs; run = run + 1) begin
        start = model.engine_run_start(run);
        distance = (when > start) ? when - start : start - when;
        if (distance < engine_distance)
          engine_distance = distance;
        distance = (when > start + ENGINE_CYCLES) ? when - start - ENGINE_CYCLES : start + ENGINE_CYCLES - when;
        if (distance < engine_distance)
          engine_distance = distance;
      end
    end
  endfunction

  task count_engine_runs;
    input integer needed;
    begin
      engine_runs = 0;
      while (model.engine_run_start(engine_runs) >= 0)
        engine_runs = engine_runs + 1;
      if (engine_runs < needed) begin
        errors = errors + 1;
        $display("BENCH FAIL the model makes %0d engine runs in the stream, %0d needed", engine_runs, needed);
      end
    end
  endtask

  task schedule_write;
    input integer when;
    input [31:0]  ctrl;
    input [31:0]  cma;
    input [31:0]  hist;
    begin
      config_write_cycle[config_writes] = when;
      config_write_ctrl[config_writes] = ctrl;
      config_write_cma[config_writes] = cma;
      config_write_hist[config_writes] = hist;
      config_writes = config_writes + 1;
    end
  endtask

  // the first and last stream cycle over which the outputs of each CMA value are compared
  integer cma_new_slot;
  integer cma_second_slot;
  integer cma_end_cycle;
  integer cma_loads_before;

  // after start_run, from the model's run without writes; the engine keeps its schedule with adapt
  // clear, so that run places the writes
  task plan_cma_change;
    integer item;
    integer before_differ;
    begin
      count_engine_runs(SECOND_RUN + LOADS_AFTER + 1);
      cma_new_slot = model.engine_run_start(CLEAR_RUN + 3) + ENGINE_CYCLES;
      cma_second_slot = model.engine_run_start(SECOND_RUN + 1) + ENGINE_CYCLES;
      cma_end_cycle = model.engine_run_start(SECOND_RUN + LOADS_AFTER) + ENGINE_CYCLES + END_MARGIN;
      keep_reference(0);

      // the adapt writes alone, then with the new CMA, then with CMA written back in a computing run
      config_writes = 0;
      for (item = 0; item < 3; item = item + 1)
        schedule_write(model.engine_run_start(CLEAR_RUN + item) + ENGINE_CYCLES / 2, (item == 2) ? cfg_ctrl : cfg_ctrl & ~32'd2,
                       cfg_cma, cfg_hist);
      run_model;
      keep_reference(1);
      config_write_cma[1] = CHANGED_CMA;
      config_write_cma[2] = CHANGED_CMA;
      run_model;
      keep_reference(2);
      schedule_write(model.engine_run_start(SECOND_RUN) + ENGINE_CYCLES / 2, cfg_ctrl, cfg_cma, cfg_hist);
      run_model;

      if (model.engine_run_computed(CLEAR_RUN + 2) || !model.engine_run_computed(CLEAR_RUN + 3) ||
          !model.engine_run_computed(SECOND_RUN)) begin
        errors = errors + 1;
        $display("BENCH FAIL engine runs %0d, %0d and %0d compute %0d, %0d and %0d in the model, 0, 1 and 1 expected",
                 CLEAR_RUN + 2, CLEAR_RUN + 3, SECOND_RUN, model.engine_run_computed(CLEAR_RUN + 2),
                 model.engine_run_computed(CLEAR_RUN + 3), model.engine_run_computed(SECOND_RUN));
      end

      compare_reference(0, cma_new_slot, cma_second_slot);
      $display("check: %0d of %0d symbols from the first set with the new CMA to the write back differ from the model without the writes",
               window_differ, window_symbols);
      if (window_differ == 0) begin
        errors = errors + 1;
        $display("BENCH FAIL the CMA change moves no symbol of the model");
      end
      compare_reference(1, cma_new_slot, cma_second_slot);
      $display("check: %0d of %0d differ from the model with CMA unchanged", window_differ, window_symbols);
      if (window_differ == 0) begin
        errors = errors + 1;
        $display("BENCH FAIL the CMA change moves no symbol of the model with the adapt writes");
      end

      // the write back reaches the core in a computing run, which keeps the values it started with
      compare_reference(2, config_write_cycle[3], cma_second_slot);
      before_differ = window_differ;
      $display("check: %0d of %0d symbols from the write back to the first set after its run differ from the model without it",
               window_differ, window_symbols);
      compare_reference(2, cma_second_slot, cma_end_cycle);
      $display("check: %0d of %0d symbols from that set on differ from the model without the write back",
               window_differ, window_symbols);
      if (before_differ != 0 || window_differ == 0) begin
        errors = errors + 1;
        $display("BENCH FAIL the write back in a computing run does not act from the next run in the model");
      end
      cma_loads_before = model.load_count_at(config_write_cycle[0]);
    end
  endtask

  // wait for a stream cycle of the model less a lead, polling the status until shortly before it
  task wait_stream_cycle;
    input integer when;
    input integer lead;
    integer target;
    begin
      target = when + release_offset - lead;
      poll_until(target - 60);
      while (core_cycle < target)
        @(posedge clk_core);
    end
  endtask

  task check_engine_distance;
    input integer arrival;
    input integer planned;
    input [8*32-1:0] what;
    integer nearest;
    begin
      nearest = engine_distance(arrival);
      $display("check: %0s at cycle %0d, stream cycle %0d against %0d in the model, %0d cycles from the nearest first read or slot",
               what, core_cycle, arrival, planned, nearest);
      if (nearest < WRITE_MARGIN) begin
        errors = errors + 1;
        $display("BENCH FAIL %0s within %0d cycles of an engine first read or slot", what, WRITE_MARGIN);
      end
    end
  endtask

  // the four writes on the bus, in tracking, and the stream compared through the loads after them
  task apply_cma_change;
    integer item;
    integer loads_first;
    integer loads_second;
    begin
      while (!release_known)
        @(posedge clk_core);

      for (item = 0; item < 4; item = item + 1) begin
        wait_stream_cycle(config_write_cycle[item], WRITE_ADVANCE);
        if (item == 1 || item == 3)
          write_register(ADDR_CMA, config_write_cma[item]);
        else
          write_register(ADDR_CTRL, config_write_ctrl[item]);
        check_engine_distance(core_cycle - release_offset, config_write_cycle[item],
                              (item == 0) ? "CTRL adapt clear completed" : (item == 1) ? "CMA write completed" :
                              (item == 2) ? "CTRL adapt set completed" : "CMA write back completed");
        if (item == 1)
          expect_register(ADDR_CMA, CHANGED_CMA, MASK_CMA);
      end

      poll_until(cma_end_cycle + release_offset);
      expect_register(ADDR_CMA, cfg_cma, MASK_CMA);
      loads_first = model.load_count_at(cma_second_slot) - model.load_count_at(cma_new_slot);
      loads_second = model.load_count_at(cma_end_cycle) - model.load_count_at(cma_second_slot);
      $display("check: %0d loads before adapt cleared, %0d with the new CMA, %0d after the write back to stream cycle %0d",
               cma_loads_before, loads_first, loads_second, cma_end_cycle);
      if (loads_first < LOADS_AFTER || loads_second < LOADS_AFTER) begin
        errors = errors + 1;
        $display("BENCH FAIL %0d and %0d loads compared after the CMA changes, %0d expected", loads_first, loads_second,
                 LOADS_AFTER);
      end
    end
  endtask

  integer bus_reset_cycle;

  // after start_run: hresetn in the middle of the first engine run from BUS_RESET_RUN on in which every
  // lane is well before its next marker, with MARKER and HIST written again at once; the other core
  // fields already hold their reset values
  task plan_bus_reset;
    integer run;
    integer middle;
    begin
      if (cfg_nco_step != RESET_NCO_STEP || cfg_loop_gain != RESET_LOOP_GAIN || cfg_dm_r != RESET_DM_R ||
          cfg_centroid != RESET_CENTROID || cfg_ctrl != RESET_CTRL || cfg_cma == RESET_CMA) begin
        errors = errors + 1;
        $display("BENCH FAIL the bus reset needs every core field but CMA and HIST at its reset value");
      end
      count_engine_runs(BUS_RESET_RUN + LOADS_AFTER + 8);
      bus_reset_cycle = -1;
      for (run = BUS_RESET_RUN; run < BUS_RESET_RUN + 8 && bus_reset_cycle < 0; run = run + 1) begin
        middle = model.engine_run_start(run) + ENGINE_CYCLES / 2;
        if (((2 * middle) / 9) % cfg_marker[15:0] <= MARKER_REACH) begin
          bus_reset_cycle = middle;
          cma_new_slot = model.engine_run_start(run + 1) + ENGINE_CYCLES;
          cma_end_cycle = model.engine_run_start(run + LOADS_AFTER) + ENGINE_CYCLES + END_MARGIN;
        end
      end
      if (bus_reset_cycle < 0) begin
        errors = errors + 1;
        $display("BENCH FAIL no engine run from %0d to %0d leaves the lanes clear of their markers", BUS_RESET_RUN,
                 BUS_RESET_RUN + 7);
        bus_reset_cycle = model.engine_run_start(BUS_RESET_RUN) + ENGINE_CYCLES / 2;
        cma_new_slot = model.engine_run_start(BUS_RESET_RUN + 1) + ENGINE_CYCLES;
        cma_end_cycle = model.engine_run_start(BUS_RESET_RUN + LOADS_AFTER) + ENGINE_CYCLES + END_MARGIN;
      end
      keep_reference(0);

      config_writes = 0;
      schedule_write(bus_reset_cycle, RESET_CTRL, RESET_CMA, RESET_HIST);
      schedule_write(bus_reset_cycle + RESTORE_DELAY, RESET_CTRL, RESET_CMA, cfg_hist);
      run_model;

      compare_reference(0, bus_reset_cycle, cma_new_slot);
      $display("check: %0d of %0d symbols from the bus reset to the first set after its run differ from the model without it",
               window_differ, window_symbols);
      if (window_differ != 0) begin
        errors = errors + 1;
        $display("BENCH FAIL the bus reset acts on the engine run in progress in the model");
      end
      compare_reference(0, cma_new_slot, cma_end_cycle);
      $display("check: %0d of %0d symbols from that set on differ from the model without the bus reset",
               window_differ, window_symbols);
      if (window_differ == 0) begin
        errors = errors + 1;
        $display("BENCH FAIL the bus reset moves no symbol of the model");
      end
    end
  endtask

  // hresetn alone in tracking, then MARKER and HIST written again; the core and lanes run on
  task apply_bus_reset;
    integer loads;
    integer released;
    begin
      while (!release_known)
        @(posedge clk_core);
      wait_stream_cycle(bus_reset_cycle, 1);
      @(posedge hclk);
      #0.3;
      hresetn = 1'b0;
      check_engine_distance(core_cycle + 1 - release_offset, bus_reset_cycle, "hresetn asserted");
      if (u_lane0.blocks_since_marker > MARKER_REACH + 50 || u_lane1.blocks_since_marker > MARKER_REACH + 50 ||
          u_lane2.blocks_since_marker > MARKER_REACH + 50 || u_lane3.blocks_since_marker > MARKER_REACH + 50) begin
        errors = errors + 1;
        $display("BENCH FAIL hresetn at %0d, %0d, %0d and %0d blocks after the lanes' markers", u_lane0.blocks_since_marker,
                 u_lane1.blocks_since_marker, u_lane2.blocks_since_marker, u_lane3.blocks_since_marker);
      end
      u_ahb.idle(BUS_RESET_CYCLES);
      @(posedge hclk);
      #0.3;
      hresetn = 1'b1;
      released = core_cycle;
      u_ahb.drive_now = 1'b1;
      write_register(ADDR_MARKER, cfg_marker);
      write_register(ADDR_HIST, cfg_hist);
      $display("check: hresetn released at cycle %0d, MARKER and HIST written again by cycle %0d", released, core_cycle);
      expect_register(ADDR_CTRL, RESET_CTRL, 32'hFFFFFFFF);
      expect_register(ADDR_CMA, RESET_CMA, 32'hFFFFFFFF);

      poll_until(cma_end_cycle + release_offset);
      loads = model.load_count_at(cma_end_cycle) - model.load_count_at(cma_new_slot);
      $display("check: %0d loads with CMA at its reset value to stream cycle %0d", loads, cma_end_cycle);
      if (loads < LOADS_AFTER) begin
        errors = errors + 1;
        $display("BENCH FAIL %0d loads compared after the bus reset, %0d expected", loads, LOADS_AFTER);
      end
    end
  endtask

  // error vector magnitude of the outputs after the fourth power has removed the phase of each
  // polarization, against the mean magnitude of its parts
  function real output_evm;
    input integer first;
    input integer count;
    integer item;
    integer polarization;
    real    re;
    real    im;
    real    square_re;
    real    square_im;
    real    sum_re;
    real    sum_im;
    real    angle;
    real    turned_re;
    real    turned_im;
    real    level;
    real    total;
    begin
      total = 0.0;
      for (polarization = 0; polarization < 2; polarization = polarization + 1) begin
        sum_re = 0.0;
        sum_im = 0.0;
        for (item = first; item < first + count; item = item + 1) begin
          re = $signed(output_data[item][31 - 16 * polarization -: 8]);
          im = $signed(output_data[item][23 - 16 * polarization -: 8]);
          square_re = re * re - im * im;
          square_im = 2.0 * re * im;
          sum_re = sum_re + square_re * square_re - square_im * square_im;
          sum_im = sum_im + 2.0 * square_re * square_im;
        end
        angle = ($atan2(sum_im, sum_re) - 3.14159265358979) / 4.0;
        level = 0.0;
        for (item = first; item < first + count; item = item + 1) begin
          re = $signed(output_data[item][31 - 16 * polarization -: 8]);
          im = $signed(output_data[item][23 - 16 * polarization -: 8]);
          turned_re = $cos(angle) * re + $sin(angle) * im;
          turned_im = $cos(angle) * im - $sin(angle) * re;
          level = level + (turned_re < 0.0 ? -turned_re : turned_re) + (turned_im < 0.0 ? -turned_im : turned_im);
        end
        level = level / (2.0 * count);
        for (item = first; item < first + count; item = item + 1) begin
          re = $signed(output_data[item][31 - 16 * polarization -: 8]);
          im = $signed(output_data[item][23 - 16 * polarization -: 8]);
          turned_re = $cos(angle) * re + $sin(angle) * im;
          turned_im = $cos(angle) * im - $sin(angle) * re;
          turned_re = turned_re - (turned_re < 0.0 ? -level : level);
          turned_im = turned_im - (turned_im < 0.0 ? -level : level);
          total = total + (turned_re * turned_re + turned_im * turned_im) / (2.0 * level * level);
        end
      end
      output_evm = $sqrt(total / (2.0 * count));
    end
  endfunction

  localparam integer CONVERGENCE_CYCLES = 90000;
  localparam integer EVM_FIRST = 256;
  localparam integer EVM_LAST = 8192;
  localparam real    EVM_LIMIT = 0.15;
  // One of the seven positions that lock latest (11 windows, cycle 45,206) in the reference model's sweep
  // of this channel over 128 timing positions at seed 1. Other draws lock later: over seeds 1 to 24 the
  // latest lock comes after 12 windows (cycle 49,302), at 78/128 and 79/128 symbol.
  localparam integer SLOWEST_POSITION = 76;

  task test_convergence;
    integer item;
    integer counted;
    real    first_evm;
    real    last_evm;
    begin
      start_run;
      start_traffic;
      loss_expected = 0;
      begin_tracking(lock_timeout);
      tracking_expected = 1;
      while (!release_known)
        poll;
      poll_until(release_offset + CONVERGENCE_CYCLES + 40);
      tracking_expected = -1;
      check_hist_errors(2);

      // outputs up to the stream cycle of the requirement, all in one tracking episode
      counted = 0;
      for (item = 0; item < output_count && item < MAX_OUTPUTS; item = item + 1)
        if (output_cycle[item] - release_offset < CONVERGENCE_CYCLES)
          counted = item + 1;
      if (counted < EVM_FIRST + EVM_LAST) begin
        errors = errors + 1;
        $display("BENCH FAIL convergence: %0d outputs before stream cycle %0d, %0d needed", counted,
                 CONVERGENCE_CYCLES, EVM_FIRST + EVM_LAST);
      end else begin
        first_evm = output_evm(0, EVM_FIRST);
        last_evm = output_evm(counted - EVM_LAST, EVM_LAST);
        $display("convergence: tracking from stream cycle %0d, %0d outputs and %0d tap loads before stream cycle %0d",
                 model_tracking_cycle, counted, model.load_count_at(CONVERGENCE_CYCLES - 1), CONVERGENCE_CYCLES);
        $display("FIGURE evm_first_256_percent %0.2f", 100.0 * first_evm);
        $display("FIGURE evm_last_8192_percent %0.2f", 100.0 * last_evm);
        if (last_evm >= EVM_LIMIT || last_evm > 0.5 * first_evm) begin
          errors = errors + 1;
          $display("BENCH FAIL convergence: EVM %0.2f%% over the last %0d outputs, %0.2f%% over the first %0d, below %0.0f%% and at most half expected",
                   100.0 * last_evm, EVM_LAST, 100.0 * first_evm, EVM_FIRST, 100.0 * EVM_LIMIT);
        end else begin
          $display("check: EVM %0.2f%% over the last %0d outputs, %0.2f%% over the first %0d", 100.0 * last_evm, EVM_LAST,
                   100.0 * first_evm, EVM_FIRST);
        end
      end
    end
  endtask

  // each run is a process of its own
  integer test_select = 0;
  reg     test_done = 1'b0;

  initial begin
    wait (test_select == 1);
    test_workload;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 2);
    test_lane_errors;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 3);
    test_resets;
    test_lane_restart;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 4);
    test_registers;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 5);
    test_histogram;
    test_skipping_loads;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 6);
    test_modes;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 7);
    test_phase_step;
    test_early_lock;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 8);
    test_centroid;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 9);
    test_steady;
    if (test_name == "deskew_ahead" || test_name == "deskew_behind")
      test_deskew_search;
    test_done = 1'b1;
  end

  initial begin
    wait (test_select == 10);
    test_convergence;
    test_done = 1'b1;
  end

  // watchdog
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at cycle %0d", core_cycle);
    $finish;
  end

  initial begin
    errors = 0;
    output_count = 0;
    compare_until = 32'h7FFFFFFF;
    compared = 0;
    compare_mismatches = 0;
    release_offset = 0;
    release_known = 1'b0;
    decision_state = 1;
    episodes = 0;
    episode_first = 0;
    episode_length = 0;
    last_valid_cycle = 0;
    entry_cycle = 0;
    sync_fill = 0;
    decision_errors = 0;
    sync_failures = 0;
    settling = 0;
    settling_worst = 0;
    early_errors = 0;
    decided = 0;
    hist_seen_count = 1;
    hist_seen[0] = 32'd0;
    steady = 1'b0;
    loss_expected = 0;
    tracking_expected = -1;
    lanes_start_cycle = 0;
    monitor_on = 1'b1;
    preset_taps = 1'b0;
    shape_tracking = 1'b0;
    convergence_channel = 1'b0;
    model_span = 0;
    config_writes = 0;
    identity_taps;

    choose_settings;
    if (test_name == "workload") begin
      run_cycles = 30000;
    end else if (test_name == "ppm_plus") begin
      use_ppm(200.0);
      run_cycles = 28000;
    end else if (test_name == "ppm_minus") begin
      use_ppm(-200.0);
      run_cycles = 28000;
    end else if (test_name == "deskew_ahead" || test_name == "deskew_behind") begin
      skew_blocks[0] = (test_name == "deskew_ahead") ? 0 : 24;
      skew_blocks[1] = (test_name == "deskew_ahead") ? 1 : 23;
      skew_blocks[2] = (test_name == "deskew_ahead") ? 24 : 0;
      skew_blocks[3] = (test_name == "deskew_ahead") ? 0 : 24;
      idle_after_marker = 1;
      cfg_marker = 32;
      use_quick_lock;
      run_cycles = 12000;
      // in deskew_ahead lane 1 leaves reset after the first marker, so the lanes release on the second;
      // in deskew_behind the latest lane sends a marker with a wrong sequence number
      if (test_name == "deskew_ahead") begin
        late_lane = 1;
        release_marker = 1;
      end else begin
        sequence_fault_lane = 0;
        run_cycles = 19000;
      end
    end else if (test_name == "lane_errors") begin
      cfg_marker = 64;
      use_quick_lock;
      run_cycles = 36000;
    end else if (test_name == "resets") begin
      cfg_marker = 264;
      // adapt stays set with CMA away from its reset value until the bus reset in the first tracking
      // episode, and clears with force_acq, so that taps written after the core reset stay as written
      cfg_cma = CHANGED_CMA;
      use_quick_lock;
      run_cycles = 50000;
    end else if (test_name == "registers") begin
      cfg_ctrl = 32'h00000001;
      use_quick_lock;
      run_cycles = 30000;
    end else if (test_name == "histogram") begin
      // log2_window 7 is clamped to windows of 256, mu_shift 10 lets the gradient of the steady
      // samples change the taps, and trk_kp 1 lets full-scale bursts saturate the kick
      pattern = 1;
      decisions_on = 1'b0;
      shape_tracking = 1'b1;
      model_span = HIST_PHASE_CYCLES;
      cfg_hist = {16'd64, 4'd0, 4'd8, 4'd0, 4'd7};
      cfg_cma = 32'h000A0800;
      cfg_loop_gain = 32'h09010D00;
      run_cycles = 34000;
    end else if (test_name == "modes") begin
      use_quick_lock;
      // an integral shift of 12, whose term comes from the last group of the shifter
      cfg_loop_gain = 32'h0C030D00;
      cfg_marker = 33;
      skew_blocks[0] = 24;
      skew_blocks[1] = 0;
      skew_blocks[2] = 24;
      skew_blocks[3] = 24;
      idle_burst_rate = 0;
      run_cycles = 31000;
    end else if (test_name == "phase_step") begin
      // with the taps held the equalizer cannot absorb the step, so the output shows the timing error
      cfg_ctrl = 32'h00000001;
      use_quick_lock;
      // outer taps of equal early and late energy keep the centroid bias at 0 however large its step:
      // 5 and 4 + 3j in hxx, -3j and 3 in hyy, whose negative part sets the high bits of its square
      cfg_centroid = 32'd255;
      preset_taps = 1'b1;
      tap_written[0] = 16'h0005;
      tap_written[TAPS - 1] = 16'h0304;
      tap_written[3 * TAPS] = 16'hFD00;
      tap_written[4 * TAPS - 1] = 16'h0003;
      phase_step = 0.125;
      phase_step_sample = 9 * preamble_blocks + 2 * 6500;
      run_cycles = 13500;
    end else if (test_name == "centroid") begin
      use_quick_lock;
      // symbols 1,000 ppm faster than the output's maximum rate, so that the position runs out at its
      // early end and drops a symbol about every 1,000; a drop shifts the sent sequence, so the outputs
      // are checked against the model alone
      ppm = 1000.0;
      decisions_on = 1'b0;
      cfg_centroid = 32'd32;
      preset_taps = 1'b1;
      tap_written[0] = 16'h0008;
      tap_written[TAPS - 1] = 16'h0018;
      tap_written[3 * TAPS] = 16'h0008;
      tap_written[4 * TAPS - 1] = 16'h0018;
      run_cycles = 22000;
    end else if (test_name == "convergence") begin
      // the specification's convergence channel at the reset values, with the outputs judged by their
      // EVM, since the carrier phase is left in them
      convergence_channel = 1'b1;
      decisions_on = 1'b0;
      if (!$value$plusargs("offset=%f", timing_offset))
        timing_offset = SLOWEST_POSITION / 128.0;
      if ($value$plusargs("ctrl=%h", cfg_ctrl))
        $display("CTRL set to %h", cfg_ctrl);
      run_cycles = CONVERGENCE_CYCLES;
      lock_timeout = 60000;
    end else begin
      $display("BENCH FAIL unknown test %0s", test_name);
      $finish;
    end
    // a longer workload for sweeps: stimulus for the given cycles, and a run that ends a set time after lock
    if ($value$plusargs("cycles=%d", run_cycles))
      $display("stimulus for %0d cycles", run_cycles);
    if ($value$plusargs("lock_cycles=%d", lock_timeout))
      $display("lock expected within %0d cycles of alignment", lock_timeout);
    if ($value$plusargs("track_cycles=%d", track_cycles))
      $display("run ends %0d cycles after lock", track_cycles);
    samples_per_symbol = 2.25 / (baud_gbd * (1.0 + ppm * 1.0e-6));
    $display("test %0s, seed %0d, %0.6f samples per symbol, timing offset %0.3f symbol, core period %0.6f ns",
             test_name, seed, samples_per_symbol, timing_offset, period_ns);
    watchdog_ns = (run_cycles + 20000) * period_ns;
    if (test_name == "phase_step")
      watchdog_ns = watchdog_ns + (EARLY_LOCK_CYCLES + 4000) * period_ns;

    if (test_name == "workload")
      test_select = 1;
    else if (test_name == "lane_errors")
      test_select = 2;
    else if (test_name == "resets")
      test_select = 3;
    else if (test_name == "registers")
      test_select = 4;
    else if (test_name == "histogram")
      test_select = 5;
    else if (test_name == "modes")
      test_select = 6;
    else if (test_name == "phase_step")
      test_select = 7;
    else if (test_name == "centroid")
      test_select = 8;
    else if (test_name == "convergence")
      test_select = 10;
    else
      test_select = 9;
    wait (test_done === 1'b1);
    finish_run;
  end

endmodule
