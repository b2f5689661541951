module ahb_regs #(
  parameter TAPS = 3
) (
  input  wire                   hclk,
  input  wire                   hrst_n,
  input  wire                   hresetn,
  input  wire                   hsel,
  input  wire [11:0]            haddr,
  input  wire [1:0]             htrans,
  input  wire                   hwrite,
  input  wire [2:0]             hsize,
  input  wire [31:0]            hwdata,
  input  wire                   hready,
  output wire [31:0]            hrdata,
  output wire                   hreadyout,
  output wire                   hresp,

  input  wire                   core_link_rst_n_h,
  input  wire                   clk_core,
  input  wire                   core_link_rst_n_c,
  input  wire [3:0]             lane_link_rst_n_h,
  input  wire [3:0]             rx_clk,
  input  wire [3:0]             lane_link_rst_n_l,

  output wire                   enable,
  output wire                   adapt,
  output wire                   force_acq,
  output wire [19:0]            nco_step,
  output wire [4:0]             acq_kp,
  output wire [4:0]             acq_ki,
  output wire [4:0]             trk_kp,
  output wire [4:0]             trk_ki,
  output wire [13:0]            dm_r,
  output wire [15:0]            cma_r2,
  output wire [4:0]             mu_shift,
  output wire [3:0]             log2_window,
  output wire [3:0]             qshift,
  output wire [15:0]            lock_threshold,
  output wire [7:0]             centroid_step,
  output wire                   tap_write,
  output wire [7:0]             tap_index,
  output wire [15:0]            tap_value,

  input  wire                   aligned,
  input  wire                   tracking,
  input  wire [7:0]             align_loss_count,
  input  wire [15:0]            drop_count,
  input  wire [31:0]            hist_last_error,
  input  wire [4*TAPS*16-1:0]   active_taps,

  output wire [63:0]            marker_interval,
  input  wire [3:0]             block_lock,
  input  wire [63:0]            header_errors,
  input  wire [63:0]            marker_errors,
  input  wire [31:0]            overflow_count
);

  localparam [1:0] NONSEQ = 2'b10;
  localparam [1:0] SEQ    = 2'b11;

  // word addresses
  localparam [9:0] ADDR_ID         = 10'h000;
  localparam [9:0] ADDR_CTRL       = 10'h001;
  localparam [9:0] ADDR_NCO_STEP   = 10'h002;
  localparam [9:0] ADDR_LOOP_GAIN  = 10'h003;
  localparam [9:0] ADDR_DM_R       = 10'h004;
  localparam [9:0] ADDR_CMA        = 10'h005;
  localparam [9:0] ADDR_HIST       = 10'h006;
  localparam [9:0] ADDR_CENTROID   = 10'h007;
  localparam [9:0] ADDR_MARKER     = 10'h008;
  localparam [9:0] ADDR_STATUS     = 10'h010;
  localparam [9:0] ADDR_DROPS      = 10'h011;
  localparam [9:0] ADDR_HIST_ERROR = 10'h012;

  localparam TAP_COUNT = 4 * TAPS;

  // reset values
  localparam [31:0] ID_VALUE              = 32'h52455130;
  localparam        ENABLE_RESET          = 1'b1;
  localparam        ADAPT_RESET           = 1'b1;
  localparam        FORCE_ACQ_RESET       = 1'b0;
  localparam [19:0] NCO_STEP_RESET        = 20'h20000;
  localparam [4:0]  ACQ_KP_RESET          = 5'd0;
  localparam [4:0]  ACQ_KI_RESET          = 5'd13;
  localparam [4:0]  TRK_KP_RESET          = 5'd3;
  localparam [4:0]  TRK_KI_RESET          = 5'd9;
  localparam [13:0] DM_R_RESET            = 14'd1024;
  localparam [15:0] CMA_R2_RESET          = 16'd2048;
  localparam [4:0]  MU_SHIFT_RESET        = 5'd16;
  localparam [3:0]  LOG2_WINDOW_RESET     = 4'd12;
  localparam [3:0]  QSHIFT_RESET          = 4'd7;
  localparam [15:0] LOCK_THRESHOLD_RESET  = 16'd9216;
  localparam [7:0]  CENTROID_STEP_RESET   = 8'd4;
  localparam [15:0] MARKER_INTERVAL_RESET = 16'd256;

  localparam CONFIG_WIDTH = 110;
  localparam [CONFIG_WIDTH-1:0] CONFIG_RESET = {
    CENTROID_STEP_RESET,
    LOCK_THRESHOLD_RESET,
    QSHIFT_RESET,
    LOG2_WINDOW_RESET,
    MU_SHIFT_RESET,
    CMA_R2_RESET,
    DM_R_RESET,
    TRK_KI_RESET,
    TRK_KP_RESET,
    ACQ_KI_RESET,
    ACQ_KP_RESET,
    NCO_STEP_RESET,
    FORCE_ACQ_RESET,
    ADAPT_RESET,
    ENABLE_RESET
  };

  localparam STATUS_WIDTH = 58 + TAP_COUNT * 16;
  localparam LANE_WIDTH   = 41;

  // register file
  reg        enable_q;
  reg        adapt_q;
  reg        force_acq_q;
  reg [19:0] nco_step_q;
  reg [4:0]  acq_kp_q;
  reg [4:0]  acq_ki_q;
  reg [4:0]  trk_kp_q;
  reg [4:0]  trk_ki_q;
  reg [13:0] dm_r_q;
  reg [15:0] cma_r2_q;
  reg [4:0]  mu_shift_q;
  reg [3:0]  log2_window_q;
  reg [3:0]  qshift_q;
  reg [15:0] lock_threshold_q;
  reg [7:0]  centroid_step_q;
  reg [15:0] marker_interval_q;

  // address phase
  reg        pending_q;
  reg        write_q;
  reg [9:0]  addr_q;
  reg        misaligned_q;

  // data phase
  reg        error_q;
  reg [2:0]  reset_wait_q;
  reg [31:0] read_word;

  // links
  reg        core_link_up_q;
  reg [3:0]  lane_link_up_q;
  reg        core_config_dirty_q;
  reg [3:0]  lane_config_dirty_q;
  reg        core_status_valid_q;
  reg [3:0]  lane_status_valid_q;

  wire                      core_config_ready;
  wire [CONFIG_WIDTH-1:0]   core_config;
  wire [CONFIG_WIDTH-1:0]   core_config_sync;
  wire                      core_config_update_unused;
  wire                      tap_ready;
  wire [23:0]               tap_sync;
  wire                      core_status_ready;
  wire [STATUS_WIDTH-1:0]   core_status;
  wire [STATUS_WIDTH-1:0]   core_status_sync;
  wire                      core_status_update;
  wire [3:0]                lane_config_ready;
  wire [63:0]               lane_config_sync;
  wire [3:0]                lane_config_update_unused;
  wire [3:0]                lane_status_ready;
  wire [4*LANE_WIDTH-1:0]   lane_status;
  wire [4*LANE_WIDTH-1:0]   lane_status_sync;
  wire [3:0]                lane_status_update;

  // address decode
  wire       address_valid = hsel && (htrans == NONSEQ || htrans == SEQ);
  wire       size_error    = hsize != 3'b010 || haddr[1:0] != 2'b00;

  // the address is decoded in the address phase, so that the ready and link logic of the data
  // phase starts from single flops and not from the address register's fan-out
  wire [9:0] word_address   = haddr[11:2];
  reg        is_core_config;
  reg        is_marker;
  reg        is_core_status;
  reg        is_status;
  reg        is_lane;
  reg        is_tap;

  always @(posedge hclk) begin
    if (hready) begin
      is_core_config <= word_address[9:3] == 7'd0 && word_address[2:0] != 3'd0;
      is_marker      <= word_address == ADDR_MARKER;
      is_core_status <= word_address == ADDR_STATUS || word_address == ADDR_DROPS || word_address == ADDR_HIST_ERROR;
      is_status      <= word_address == ADDR_STATUS;
      is_lane        <= word_address[9:4] == 6'h02 && !word_address[1];
      is_tap         <= word_address[9:6] == 4'h1 && word_address[5:0] < TAP_COUNT;
    end
  end

  wire [1:0] lane_select    = addr_q[3:2];
  wire [5:0] tap_select     = addr_q[5:0];

  wire       transfer    = pending_q && !error_q;
  wire       read_access = transfer && !write_q;
  wire       tap_access  = transfer && write_q && is_tap;

  // links behind the addressed register
  wire       need_core = read_access ? (is_core_status || is_tap) : tap_access;
  wire [3:0] lane_decode = 4'b0001 << lane_select;
  wire [3:0] need_lane = {4{read_access && is_status}} | ({4{read_access && is_lane}} & lane_decode);

  // A core or lane reset clears the link synchronizers between hclk edges, so the ready and enable
  // logic takes the link states from these flops and sees such a reset from the next edge on.
  always @(posedge hclk) begin
    core_link_up_q <= core_link_rst_n_h;
    lane_link_up_q <= lane_link_rst_n_h;
  end

  wire       link_in_reset = (need_core && !core_link_up_q) || |(need_lane & ~lane_link_up_q);
  wire       link_settling = read_access && ((need_core && core_link_up_q && !core_status_valid_q) ||
                                             |(need_lane & lane_link_up_q & ~lane_status_valid_q));

  // a set flag is a transfer already committed, so it counts as busy until its request toggles
  wire       core_config_busy = core_link_up_q && (core_config_dirty_q || !core_config_ready);
  wire       lane_config_busy = |(lane_link_up_q & (lane_config_dirty_q | ~lane_config_ready));
  wire       link_busy = write_q && ((is_core_config && core_config_busy) ||
                                     (is_marker && lane_config_busy) ||
                                     (is_tap && !tap_ready));

  // A transfer behind a link in reset waits until reset_wait_q fills, which covers the release
  // latency of a reset synchronizer, and then ends with ERROR (TAP write) or reads 0.
  wire       wait_over = reset_wait_q[2];

  // A transfer taken between hresetn rising and the slave's release waits for the release. The
  // raw reset clears the wait at once, so hreadyout is high throughout the bus reset.
  wire       own_stall   = hresetn && !hrst_n && pending_q && !wait_over;
  wire       error_start = hrst_n && transfer && (misaligned_q || (tap_access && link_in_reset && wait_over));
  wire       stall       = hrst_n && transfer && !misaligned_q &&
                           ((link_in_reset && !wait_over) || link_settling || (!link_in_reset && link_busy));
  wire       ready_now   = hrst_n && transfer && !misaligned_q && !error_start && !stall;

  // a read takes one wait state, so hrdata comes straight from a register to the port
  reg        read_hold_q;
  wire       read_first  = ready_now && !write_q && !read_hold_q;
  wire       complete    = ready_now && !read_first;

  wire       register_write = complete && write_q;
  wire       tap_send       = register_write && is_tap;

  assign hreadyout = !(own_stall || stall || error_start || read_first);
  assign hresp     = hrst_n && (error_start || error_q);

  // address phase capture, also while the slave is still in reset
  always @(posedge hclk) begin
    if (hready) begin
      pending_q    <= address_valid;
      write_q      <= hwrite;
      addr_q       <= haddr[11:2];
      misaligned_q <= size_error;
    end else if (!hrst_n && wait_over) begin
      pending_q    <= 1'b0;
    end
  end

  // reset_wait_q fills with ones while in reset, so it settles from any power-up state
  always @(posedge hclk) begin
    if (hready && address_valid) begin
      reset_wait_q <= 3'b000;
    end else if (!hrst_n || (transfer && link_in_reset)) begin
      reset_wait_q <= {reset_wait_q[1:0], 1'b1};
    end else begin
      reset_wait_q <= 3'b000;
    end
  end

  always @(posedge hclk) begin
    if (!hrst_n || hready) begin
      read_hold_q <= 1'b0;
    end else if (read_first) begin
      read_hold_q <= 1'b1;
    end
  end

  // two-cycle error response
  always @(posedge hclk) begin
    if (!hrst_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= error_start;
    end
  end

  // register writes
  always @(posedge hclk) begin
    if (!hrst_n) begin
      enable_q          <= ENABLE_RESET;
      adapt_q           <= ADAPT_RESET;
      force_acq_q       <= FORCE_ACQ_RESET;
      nco_step_q        <= NCO_STEP_RESET;
      acq_kp_q          <= ACQ_KP_RESET;
      acq_ki_q          <= ACQ_KI_RESET;
      trk_kp_q          <= TRK_KP_RESET;
      trk_ki_q          <= TRK_KI_RESET;
      dm_r_q            <= DM_R_RESET;
      cma_r2_q          <= CMA_R2_RESET;
      mu_shift_q        <= MU_SHIFT_RESET;
      log2_window_q     <= LOG2_WINDOW_RESET;
      qshift_q          <= QSHIFT_RESET;
      lock_threshold_q  <= LOCK_THRESHOLD_RESET;
      centroid_step_q   <= CENTROID_STEP_RESET;
      marker_interval_q <= MARKER_INTERVAL_RESET;
    end else if (register_write) begin
      case (addr_q)
        ADDR_CTRL: begin
          enable_q    <= hwdata[0];
          adapt_q     <= hwdata[1];
          force_acq_q <= hwdata[2];
        end
        ADDR_NCO_STEP: begin
          nco_step_q <= hwdata[19:0];
        end
        ADDR_LOOP_GAIN: begin
          acq_kp_q <= hwdata[4:0];
          acq_ki_q <= hwdata[12:8];
          trk_kp_q <= hwdata[20:16];
          trk_ki_q <= hwdata[28:24];
        end
        ADDR_DM_R: begin
          dm_r_q <= hwdata[13:0];
        end
        ADDR_CMA: begin
          cma_r2_q   <= hwdata[15:0];
          mu_shift_q <= hwdata[20:16];
        end
        ADDR_HIST: begin
          log2_window_q    <= hwdata[3:0];
          qshift_q         <= hwdata[11:8];
          lock_threshold_q <= hwdata[31:16];
        end
        ADDR_CENTROID: begin
          centroid_step_q <= hwdata[7:0];
        end
        ADDR_MARKER: begin
          marker_interval_q <= hwdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Resend flags, set while a link is in reset and after each write behind it. A link sends only
  // once its state flop is up, so a write taken in the cycle of its release goes with the first send.
  always @(posedge hclk) begin
    if (!core_link_up_q) begin
      core_config_dirty_q <= 1'b1;
    end else if (register_write && is_core_config) begin
      core_config_dirty_q <= 1'b1;
    end else if (core_config_ready) begin
      core_config_dirty_q <= 1'b0;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      always @(posedge hclk) begin
        if (!lane_link_up_q[lane]) begin
          lane_config_dirty_q[lane] <= 1'b1;
        end else if (register_write && is_marker) begin
          lane_config_dirty_q[lane] <= 1'b1;
        end else if (lane_config_ready[lane]) begin
          lane_config_dirty_q[lane] <= 1'b0;
        end
      end

      always @(posedge hclk) begin
        if (!lane_link_up_q[lane]) begin
          lane_status_valid_q[lane] <= 1'b0;
        end else if (lane_status_update[lane]) begin
          lane_status_valid_q[lane] <= 1'b1;
        end
      end
    end
  endgenerate

  always @(posedge hclk) begin
    if (!core_link_up_q) begin
      core_status_valid_q <= 1'b0;
    end else if (core_status_update) begin
      core_status_valid_q <= 1'b1;
    end
  end

  // core configuration
  assign core_config = {
    centroid_step_q,
    lock_threshold_q,
    qshift_q,
    log2_window_q,
    mu_shift_q,
    cma_r2_q,
    dm_r_q,
    trk_ki_q,
    trk_kp_q,
    acq_ki_q,
    acq_kp_q,
    nco_step_q,
    force_acq_q,
    adapt_q,
    enable_q
  };

  cdc_bus #(
    .WIDTH      (CONFIG_WIDTH),
    .RESET_VALUE(CONFIG_RESET)
  ) u_core_cfg_link (
    .src_clk   (hclk),
    .src_rst_n (core_link_rst_n_h),
    .src_send  (core_config_dirty_q && core_link_up_q),
    .src_data  (core_config),
    .src_ready (core_config_ready),
    .dst_clk   (clk_core),
    .dst_rst_n (core_link_rst_n_c),
    .dst_data  (core_config_sync),
    .dst_update(core_config_update_unused)
  );

  assign {
    centroid_step,
    lock_threshold,
    qshift,
    log2_window,
    mu_shift,
    cma_r2,
    dm_r,
    trk_ki,
    trk_kp,
    acq_ki,
    acq_kp,
    nco_step,
    force_acq,
    adapt,
    enable
  } = core_config_sync;

  // shadow tap writes
  cdc_bus #(
    .WIDTH(24)
  ) u_tap_link (
    .src_clk   (hclk),
    .src_rst_n (core_link_rst_n_h),
    .src_send  (tap_send),
    .src_data  ({2'b00, tap_select, hwdata[15:0]}),
    .src_ready (tap_ready),
    .dst_clk   (clk_core),
    .dst_rst_n (core_link_rst_n_c),
    .dst_data  (tap_sync),
    .dst_update(tap_write)
  );

  assign tap_index = tap_sync[23:16];
  assign tap_value = tap_sync[15:0];

  // core status and active taps
  assign core_status = {active_taps, hist_last_error, drop_count, align_loss_count, tracking, aligned};

  cdc_bus #(
    .WIDTH(STATUS_WIDTH)
  ) u_core_status_link (
    .src_clk   (clk_core),
    .src_rst_n (core_link_rst_n_c),
    .src_send  (core_status_ready),
    .src_data  (core_status),
    .src_ready (core_status_ready),
    .dst_clk   (hclk),
    .dst_rst_n (core_link_rst_n_h),
    .dst_data  (core_status_sync),
    .dst_update(core_status_update)
  );

  // lane configuration
  cdc_bus #(
    .WIDTH      (16),
    .RESET_VALUE(MARKER_INTERVAL_RESET)
  ) u_lane_cfg_link0 (
    .src_clk   (hclk),
    .src_rst_n (lane_link_rst_n_h[0]),
    .src_send  (lane_config_dirty_q[0] && lane_link_up_q[0]),
    .src_data  (marker_interval_q),
    .src_ready (lane_config_ready[0]),
    .dst_clk   (rx_clk[0]),
    .dst_rst_n (lane_link_rst_n_l[0]),
    .dst_data  (lane_config_sync[15:0]),
    .dst_update(lane_config_update_unused[0])
  );

  cdc_bus #(
    .WIDTH      (16),
    .RESET_VALUE(MARKER_INTERVAL_RESET)
  ) u_lane_cfg_link1 (
    .src_clk   (hclk),
    .src_rst_n (lane_link_rst_n_h[1]),
    .src_send  (lane_config_dirty_q[1] && lane_link_up_q[1]),
    .src_data  (marker_interval_q),
    .src_ready (lane_config_ready[1]),
    .dst_clk   (rx_clk[1]),
    .dst_rst_n (lane_link_rst_n_l[1]),
    .dst_data  (lane_config_sync[31:16]),
    .dst_update(lane_config_update_unused[1])
  );

  cdc_bus #(
    .WIDTH      (16),
    .RESET_VALUE(MARKER_INTERVAL_RESET)
  ) u_lane_cfg_link2 (
    .src_clk   (hclk),
    .src_rst_n (lane_link_rst_n_h[2]),
    .src_send  (lane_config_dirty_q[2] && lane_link_up_q[2]),
    .src_data  (marker_interval_q),
    .src_ready (lane_config_ready[2]),
    .dst_clk   (rx_clk[2]),
    .dst_rst_n (lane_link_rst_n_l[2]),
    .dst_data  (lane_config_sync[47:32]),
    .dst_update(lane_config_update_unused[2])
  );

  cdc_bus #(
    .WIDTH      (16),
    .RESET_VALUE(MARKER_INTERVAL_RESET)
  ) u_lane_cfg_link3 (
    .src_clk   (hclk),
    .src_rst_n (lane_link_rst_n_h[3]),
    .src_send  (lane_config_dirty_q[3] && lane_link_up_q[3]),
    .src_data  (marker_interval_q),
    .src_ready (lane_config_ready[3]),
    .dst_clk   (rx_clk[3]),
    .dst_rst_n (lane_link_rst_n_l[3]),
    .dst_data  (lane_config_sync[63:48]),
    .dst_update(lane_config_update_unused[3])
  );

  assign marker_interval = lane_config_sync;

  // lane status and counters
  assign lane_status[0*LANE_WIDTH +: LANE_WIDTH] = {overflow_count[7:0], marker_errors[15:0], header_errors[15:0], block_lock[0]};
  assign lane_status[1*LANE_WIDTH +: LANE_WIDTH] = {overflow_count[15:8], marker_errors[31:16], header_errors[31:16], block_lock[1]};
  assign lane_status[2*LANE_WIDTH +: LANE_WIDTH] = {overflow_count[23:16], marker_errors[47:32], header_errors[47:32], block_lock[2]};
  assign lane_status[3*LANE_WIDTH +: LANE_WIDTH] = {overflow_count[31:24], marker_errors[63:48], header_errors[63:48], block_lock[3]};

  cdc_bus #(
    .WIDTH(LANE_WIDTH)
  ) u_lane_status_link0 (
    .src_clk   (rx_clk[0]),
    .src_rst_n (lane_link_rst_n_l[0]),
    .src_send  (lane_status_ready[0]),
    .src_data  (lane_status[0*LANE_WIDTH +: LANE_WIDTH]),
    .src_ready (lane_status_ready[0]),
    .dst_clk   (hclk),
    .dst_rst_n (lane_link_rst_n_h[0]),
    .dst_data  (lane_status_sync[0*LANE_WIDTH +: LANE_WIDTH]),
    .dst_update(lane_status_update[0])
  );

  cdc_bus #(
    .WIDTH(LANE_WIDTH)
  ) u_lane_status_link1 (
    .src_clk   (rx_clk[1]),
    .src_rst_n (lane_link_rst_n_l[1]),
    .src_send  (lane_status_ready[1]),
    .src_data  (lane_status[1*LANE_WIDTH +: LANE_WIDTH]),
    .src_ready (lane_status_ready[1]),
    .dst_clk   (hclk),
    .dst_rst_n (lane_link_rst_n_h[1]),
    .dst_data  (lane_status_sync[1*LANE_WIDTH +: LANE_WIDTH]),
    .dst_update(lane_status_update[1])
  );

  cdc_bus #(
    .WIDTH(LANE_WIDTH)
  ) u_lane_status_link2 (
    .src_clk   (rx_clk[2]),
    .src_rst_n (lane_link_rst_n_l[2]),
    .src_send  (lane_status_ready[2]),
    .src_data  (lane_status[2*LANE_WIDTH +: LANE_WIDTH]),
    .src_ready (lane_status_ready[2]),
    .dst_clk   (hclk),
    .dst_rst_n (lane_link_rst_n_h[2]),
    .dst_data  (lane_status_sync[2*LANE_WIDTH +: LANE_WIDTH]),
    .dst_update(lane_status_update[2])
  );

  cdc_bus #(
    .WIDTH(LANE_WIDTH)
  ) u_lane_status_link3 (
    .src_clk   (rx_clk[3]),
    .src_rst_n (lane_link_rst_n_l[3]),
    .src_send  (lane_status_ready[3]),
    .src_data  (lane_status[3*LANE_WIDTH +: LANE_WIDTH]),
    .src_ready (lane_status_ready[3]),
    .dst_clk   (hclk),
    .dst_rst_n (lane_link_rst_n_h[3]),
    .dst_data  (lane_status_sync[3*LANE_WIDTH +: LANE_WIDTH]),
    .dst_update(lane_status_update[3])
  );

  // read data; the snapshots clear in a link reset, so a domain in reset reads 0
  wire                    aligned_h  = core_status_sync[0];
  wire                    tracking_h = core_status_sync[1];
  wire [7:0]              loss_h     = core_status_sync[9:2];
  wire [15:0]             drops_h    = core_status_sync[25:10];
  wire [31:0]             hist_h     = core_status_sync[57:26];
  reg  [15:0]             tap_h;

  wire [LANE_WIDTH-1:0]   lane_view  = lane_status_sync[LANE_WIDTH * lane_select +: LANE_WIDTH];
  wire [3:0]              lock_h     = {lane_status_sync[3*LANE_WIDTH], lane_status_sync[2*LANE_WIDTH],
                                        lane_status_sync[1*LANE_WIDTH], lane_status_sync[0]};

  integer tap;

  always @* begin
    tap_h = 16'd0;
    for (tap = 0; tap < TAP_COUNT; tap = tap + 1) begin
      if (tap_select == tap[5:0]) begin
        tap_h = core_status_sync[58 + 16 * tap +: 16];
      end
    end
  end

  always @* begin
    read_word = 32'd0;
    if (is_tap) begin
      read_word = {16'd0, tap_h};
    end else if (is_lane && !addr_q[0]) begin
      read_word = {lane_view[32:17], lane_view[16:1]};
    end else if (is_lane) begin
      read_word = {23'd0, lane_view[0], lane_view[40:33]};
    end else begin
      case (addr_q)
        ADDR_ID:         read_word = ID_VALUE;
        ADDR_CTRL:       read_word = {29'd0, force_acq_q, adapt_q, enable_q};
        ADDR_NCO_STEP:   read_word = {12'd0, nco_step_q};
        ADDR_LOOP_GAIN:  read_word = {3'd0, trk_ki_q, 3'd0, trk_kp_q, 3'd0, acq_ki_q, 3'd0, acq_kp_q};
        ADDR_DM_R:       read_word = {18'd0, dm_r_q};
        ADDR_CMA:        read_word = {11'd0, mu_shift_q, cma_r2_q};
        ADDR_HIST:       read_word = {lock_threshold_q, 4'd0, qshift_q, 4'd0, log2_window_q};
        ADDR_CENTROID:   read_word = {24'd0, centroid_step_q};
        ADDR_MARKER:     read_word = {16'd0, marker_interval_q};
        ADDR_STATUS:     read_word = {16'd0, loss_h, lock_h, 2'd0, tracking_h, aligned_h};
        ADDR_DROPS:      read_word = {16'd0, drops_h};
        ADDR_HIST_ERROR: read_word = hist_h;
        default:         read_word = 32'd0;
      endcase
    end
  end

  reg [31:0] hrdata_q;

  always @(posedge hclk) begin
    if (!hrst_n) begin
      hrdata_q <= 32'd0;
    end else if (read_first) begin
      hrdata_q <= read_word;
    end
  end

  assign hrdata = hrdata_q;

endmodule
