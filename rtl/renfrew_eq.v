module renfrew_eq #(
    parameter TAPS = 3
) (
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        rx_clk0,
    input  wire        rx_rst_n0,
    input  wire [65:0] rx_data0,
    input  wire        rx_valid0,
    input  wire        rx_clk1,
    input  wire        rx_rst_n1,
    input  wire [65:0] rx_data1,
    input  wire        rx_valid1,
    input  wire        rx_clk2,
    input  wire        rx_rst_n2,
    input  wire [65:0] rx_data2,
    input  wire        rx_valid2,
    input  wire        rx_clk3,
    input  wire        rx_rst_n3,
    input  wire [65:0] rx_data3,
    input  wire        rx_valid3,
    output wire [31:0] eq_data,
    output wire        eq_valid,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam TAP_BITS = 4 * TAPS * 16;

    // scan ports are stitched on the placed database
    assign scan_out = 16'd0;

    wire unused_scan = |scan_in;

    // core resets
    wire core_rst_n_sync;
    wire core_link_rst_n_c;

    reset_sync u_reset_sync_core (
        .clk       (clk_core),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync)
    );

    reset_sync u_reset_sync_core_link_c (
        .clk       (clk_core),
        .rst_n_in  (core_rst_n & hresetn),
        .test_mode (test_mode),
        .rst_n_out (core_link_rst_n_c)
    );

    // ahb resets
    wire hrst_n_sync;
    wire core_link_rst_n_h;

    reset_sync u_reset_sync_ahb (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst_n_out (hrst_n_sync)
    );

    reset_sync u_reset_sync_core_link_h (
        .clk       (hclk),
        .rst_n_in  (hresetn & core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_link_rst_n_h)
    );

    // lane resets
    wire [3:0] rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    wire [3:0] rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
    wire [3:0] lane_rst_n_sync;
    wire [3:0] buffer_wr_rst_n;
    wire [3:0] buffer_rd_rst_n;
    wire [3:0] lane_link_rst_n_h;
    wire [3:0] lane_link_rst_n_l;

    reset_sync u_reset_sync_lane0 (
        .clk       (rx_clk0),
        .rst_n_in  (rx_rst_n0),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n_sync[0])
    );

    reset_sync u_reset_sync_bufwr0 (
        .clk       (rx_clk0),
        .rst_n_in  (rx_rst_n0 & core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (buffer_wr_rst_n[0])
    );

    reset_sync u_reset_sync_bufrd0 (
        .clk       (clk_core),
        .rst_n_in  (core_rst_n & rx_rst_n0),
        .test_mode (test_mode),
        .rst_n_out (buffer_rd_rst_n[0])
    );

    reset_sync u_reset_sync_lane_link_h0 (
        .clk       (hclk),
        .rst_n_in  (hresetn & rx_rst_n0),
        .test_mode (test_mode),
        .rst_n_out (lane_link_rst_n_h[0])
    );

    reset_sync u_reset_sync_lane_link_l0 (
        .clk       (rx_clk0),
        .rst_n_in  (rx_rst_n0 & hresetn),
        .test_mode (test_mode),
        .rst_n_out (lane_link_rst_n_l[0])
    );

    reset_sync u_reset_sync_lane1 (
        .clk       (rx_clk1),
        .rst_n_in  (rx_rst_n1),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n_sync[1])
    );

    reset_sync u_reset_sync_bufwr1 (
        .clk       (rx_clk1),
        .rst_n_in  (rx_rst_n1 & core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (buffer_wr_rst_n[1])
    );

    reset_sync u_reset_sync_bufrd1 (
        .clk       (clk_core),
        .rst_n_in  (core_rst_n & rx_rst_n1),
        .test_mode (test_mode),
        .rst_n_out (buffer_rd_rst_n[1])
    );

    reset_sync u_reset_sync_lane_link_h1 (
        .clk       (hclk),
        .rst_n_in  (hresetn & rx_rst_n1),
        .test_mode (test_mode),
        .rst_n_out (lane_link_rst_n_h[1])
    );

    reset_sync u_reset_sync_lane_link_l1 (
        .clk       (rx_clk1),
        .rst_n_in  (rx_rst_n1 & hresetn),
        .test_mode (test_mode),
        .rst_n_out (lane_link_rst_n_l[1])
    );

    reset_sync u_reset_sync_lane2 (
        .clk       (rx_clk2),
        .rst_n_in  (rx_rst_n2),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n_sync[2])
    );

    reset_sync u_reset_sync_bufwr2 (
        .clk       (rx_clk2),
        .rst_n_in  (rx_rst_n2 & core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (buffer_wr_rst_n[2])
    );

    reset_sync u_reset_sync_bufrd2 (
        .clk       (clk_core),
        .rst_n_in  (core_rst_n & rx_rst_n2),
        .test_mode (test_mode),
        .rst_n_out (buffer_rd_rst_n[2])
    );

    reset_sync u_reset_sync_lane_link_h2 (
        .clk       (hclk),
        .rst_n_in  (hresetn & rx_rst_n2),
        .test_mode (test_mode),
        .rst_n_out (lane_link_rst_n_h[2])
    );

    reset_sync u_reset_sync_lane_link_l2 (
        .clk       (rx_clk2),
        .rst_n_in  (rx_rst_n2 & hresetn),
        .test_mode (test_mode),
        .rst_n_out (lane_link_rst_n_l[2])
    );

    reset_sync u_reset_sync_lane3 (
        .clk       (rx_clk3),
        .rst_n_in  (rx_rst_n3),
        .test_mode (test_mode),
        .rst_n_out (lane_rst_n_sync[3])
    );

    reset_sync u_reset_sync_bufwr3 (
        .clk       (rx_clk3),
        .rst_n_in  (rx_rst_n3 & core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (buffer_wr_rst_n[3])
    );

    reset_sync u_reset_sync_bufrd3 (
        .clk       (clk_core),
        .rst_n_in  (core_rst_n & rx_rst_n3),
        .test_mode (test_mode),
        .rst_n_out (buffer_rd_rst_n[3])
    );

    reset_sync u_reset_sync_lane_link_h3 (
        .clk       (hclk),
        .rst_n_in  (hresetn & rx_rst_n3),
        .test_mode (test_mode),
        .rst_n_out (lane_link_rst_n_h[3])
    );

    reset_sync u_reset_sync_lane_link_l3 (
        .clk       (rx_clk3),
        .rst_n_in  (rx_rst_n3 & hresetn),
        .test_mode (test_mode),
        .rst_n_out (lane_link_rst_n_l[3])
    );

    // configuration and status
    wire                enable;
    wire                adapt;
    wire                force_acq;
    wire [19:0]         nco_step;
    wire [4:0]          acq_kp;
    wire [4:0]          acq_ki;
    wire [4:0]          trk_kp;
    wire [4:0]          trk_ki;
    wire [13:0]         dm_r;
    wire [15:0]         cma_r2;
    wire [4:0]          mu_shift;
    wire [3:0]          log2_window;
    wire [3:0]          qshift;
    wire [15:0]         lock_threshold;
    wire [7:0]          centroid_step;
    wire                tap_write;
    wire [7:0]          tap_index;
    wire [15:0]         tap_value;
    wire                aligned;
    wire                tracking;
    wire [7:0]          align_loss_count;
    wire [15:0]         drop_count;
    wire [31:0]         hist_last_error;
    wire [TAP_BITS-1:0] active_taps;
    wire [63:0]         marker_interval;
    wire [3:0]          block_lock;
    wire [63:0]         header_errors;
    wire [63:0]         marker_errors;
    wire [31:0]         overflow_count;

    // lanes and elastic buffers
    wire [6:0]  wr_gray [0:3];
    wire [6:0]  rd_gray [0:3];
    wire [3:0]  ram_wen;
    wire [5:0]  ram_waddr [0:3];
    wire [63:0] ram_wdata [0:3];
    wire [3:0]  ram_ren;
    wire [5:0]  ram_raddr [0:3];
    wire [63:0] ram_rdata [0:3];

    lane_rx #(
        .LANE (0)
    ) u_lane_rx0 (
        .clk             (rx_clk0),
        .rst_n           (lane_rst_n_sync[0]),
        .buffer_rst_n    (buffer_wr_rst_n[0]),
        .rx_data         (rx_data0),
        .rx_valid        (rx_valid0),
        .marker_interval (marker_interval[15:0]),
        .rd_gray         (rd_gray[0]),
        .ram_wen         (ram_wen[0]),
        .ram_waddr       (ram_waddr[0]),
        .ram_wdata       (ram_wdata[0]),
        .wr_gray         (wr_gray[0]),
        .block_lock      (block_lock[0]),
        .header_errors   (header_errors[15:0]),
        .marker_errors   (marker_errors[15:0]),
        .overflow_count  (overflow_count[7:0])
    );

    elastic_ram u_elastic_ram0 (
        .wclk  (rx_clk0),
        .wen   (ram_wen[0]),
        .waddr (ram_waddr[0]),
        .wdata (ram_wdata[0]),
        .rclk  (clk_core),
        .ren   (ram_ren[0]),
        .raddr (ram_raddr[0]),
        .rdata (ram_rdata[0])
    );

    lane_rx #(
        .LANE (1)
    ) u_lane_rx1 (
        .clk             (rx_clk1),
        .rst_n           (lane_rst_n_sync[1]),
        .buffer_rst_n    (buffer_wr_rst_n[1]),
        .rx_data         (rx_data1),
        .rx_valid        (rx_valid1),
        .marker_interval (marker_interval[31:16]),
        .rd_gray         (rd_gray[1]),
        .ram_wen         (ram_wen[1]),
        .ram_waddr       (ram_waddr[1]),
        .ram_wdata       (ram_wdata[1]),
        .wr_gray         (wr_gray[1]),
        .block_lock      (block_lock[1]),
        .header_errors   (header_errors[31:16]),
        .marker_errors   (marker_errors[31:16]),
        .overflow_count  (overflow_count[15:8])
    );

    elastic_ram u_elastic_ram1 (
        .wclk  (rx_clk1),
        .wen   (ram_wen[1]),
        .waddr (ram_waddr[1]),
        .wdata (ram_wdata[1]),
        .rclk  (clk_core),
        .ren   (ram_ren[1]),
        .raddr (ram_raddr[1]),
        .rdata (ram_rdata[1])
    );

    lane_rx #(
        .LANE (2)
    ) u_lane_rx2 (
        .clk             (rx_clk2),
        .rst_n           (lane_rst_n_sync[2]),
        .buffer_rst_n    (buffer_wr_rst_n[2]),
        .rx_data         (rx_data2),
        .rx_valid        (rx_valid2),
        .marker_interval (marker_interval[47:32]),
        .rd_gray         (rd_gray[2]),
        .ram_wen         (ram_wen[2]),
        .ram_waddr       (ram_waddr[2]),
        .ram_wdata       (ram_wdata[2]),
        .wr_gray         (wr_gray[2]),
        .block_lock      (block_lock[2]),
        .header_errors   (header_errors[47:32]),
        .marker_errors   (marker_errors[47:32]),
        .overflow_count  (overflow_count[23:16])
    );

    elastic_ram u_elastic_ram2 (
        .wclk  (rx_clk2),
        .wen   (ram_wen[2]),
        .waddr (ram_waddr[2]),
        .wdata (ram_wdata[2]),
        .rclk  (clk_core),
        .ren   (ram_ren[2]),
        .raddr (ram_raddr[2]),
        .rdata (ram_rdata[2])
    );

    lane_rx #(
        .LANE (3)
    ) u_lane_rx3 (
        .clk             (rx_clk3),
        .rst_n           (lane_rst_n_sync[3]),
        .buffer_rst_n    (buffer_wr_rst_n[3]),
        .rx_data         (rx_data3),
        .rx_valid        (rx_valid3),
        .marker_interval (marker_interval[63:48]),
        .rd_gray         (rd_gray[3]),
        .ram_wen         (ram_wen[3]),
        .ram_waddr       (ram_waddr[3]),
        .ram_wdata       (ram_wdata[3]),
        .wr_gray         (wr_gray[3]),
        .block_lock      (block_lock[3]),
        .header_errors   (header_errors[63:48]),
        .marker_errors   (marker_errors[63:48]),
        .overflow_count  (overflow_count[31:24])
    );

    elastic_ram u_elastic_ram3 (
        .wclk  (rx_clk3),
        .wen   (ram_wen[3]),
        .waddr (ram_waddr[3]),
        .wdata (ram_wdata[3]),
        .rclk  (clk_core),
        .ren   (ram_ren[3]),
        .raddr (ram_raddr[3]),
        .rdata (ram_rdata[3])
    );

    // deskew and gearbox
    wire        align_valid;
    wire        hist_ready;

    // align_start comes from its own flop in each unit, and in the interpolator in each converter:
    // bits 3:0 the interpolator's converters, 4 detector_dm, 5 butterfly, 6 detector_hist, 7 tap_update
    wire [7:0]  align_starts;
    wire        align_start = align_starts[0];
    wire [55:0] align_samples;

    lane_align u_lane_align (
        .clk              (clk_core),
        .rst_n            (core_rst_n_sync),
        .buffer_rst_n     (buffer_rd_rst_n),
        .enable           (enable),
        .hist_ready       (hist_ready),
        .wr_gray0         (wr_gray[0]),
        .wr_gray1         (wr_gray[1]),
        .wr_gray2         (wr_gray[2]),
        .wr_gray3         (wr_gray[3]),
        .ram_ren          (ram_ren),
        .ram_raddr0       (ram_raddr[0]),
        .ram_raddr1       (ram_raddr[1]),
        .ram_raddr2       (ram_raddr[2]),
        .ram_raddr3       (ram_raddr[3]),
        .ram_rdata0       (ram_rdata[0]),
        .ram_rdata1       (ram_rdata[1]),
        .ram_rdata2       (ram_rdata[2]),
        .ram_rdata3       (ram_rdata[3]),
        .rd_gray0         (rd_gray[0]),
        .rd_gray1         (rd_gray[1]),
        .rd_gray2         (rd_gray[2]),
        .rd_gray3         (rd_gray[3]),
        .align_valid      (align_valid),
        .align_start      (align_starts),
        .align_samples    (align_samples),
        .aligned          (aligned),
        .align_loss_count (align_loss_count)
    );

    // timing loop
    wire        nco_produce;
    wire        nco_tag;
    wire [2:0]  nco_int0;
    wire [5:0]  nco_phase0;
    wire [2:0]  nco_int1;
    wire [5:0]  nco_phase1;
    wire        interp_valid;
    wire        interp_tag;
    wire [27:0] interp_ontime;
    wire [27:0] interp_mid;
    wire        dm_error_valid;
    wire [23:0] dm_error;
    wire [15:0] bias;
    wire        hist_error_valid;
    wire [31:0] hist_error;
    wire        tap_load;

    interpolator u_interpolator (
        .clk         (clk_core),
        .rst_n       (core_rst_n_sync),
        .in_valid    (align_valid),
        .in_start    (align_starts[3:0]),
        .in_samples  (align_samples),
        .nco_produce (nco_produce),
        .nco_tag     (nco_tag),
        .nco_int0    (nco_int0),
        .nco_phase0  (nco_phase0),
        .nco_int1    (nco_int1),
        .nco_phase1  (nco_phase1),
        .out_valid   (interp_valid),
        .out_tag     (interp_tag),
        .out_ontime  (interp_ontime),
        .out_mid     (interp_mid)
    );

    detector_dm u_detector_dm (
        .clk         (clk_core),
        .rst_n       (core_rst_n_sync),
        .in_start    (align_starts[4]),
        .in_valid    (interp_valid),
        .in_tag      (interp_tag),
        .in_ontime   (interp_ontime),
        .in_mid      (interp_mid),
        .dm_r        (dm_r),
        .bias        (bias),
        .error_valid (dm_error_valid),
        .error       (dm_error)
    );

    timing_loop #(
        .TAPS (TAPS)
    ) u_timing_loop (
        .clk              (clk_core),
        .rst_n            (core_rst_n_sync),
        .align_valid      (align_valid),
        .align_start      (align_start),
        .nco_step         (nco_step),
        .acq_kp           (acq_kp),
        .acq_ki           (acq_ki),
        .trk_kp           (trk_kp),
        .trk_ki           (trk_ki),
        .force_acq        (force_acq),
        .lock_threshold   (lock_threshold),
        .centroid_step    (centroid_step),
        .dm_error_valid   (dm_error_valid),
        .dm_error         (dm_error),
        .hist_error_valid (hist_error_valid),
        .hist_error       (hist_error),
        .tap_load         (tap_load),
        .active_taps      (active_taps),
        .nco_produce      (nco_produce),
        .nco_tag          (nco_tag),
        .nco_int0         (nco_int0),
        .nco_phase0       (nco_phase0),
        .nco_int1         (nco_int1),
        .nco_phase1       (nco_phase1),
        .tracking         (tracking),
        .drop_count       (drop_count),
        .bias             (bias)
    );

    // equalizer
    wire                sums_valid;
    wire                sums_tag;
    wire [63:0]         sums;
    wire                y_valid;
    wire                y_first;
    wire [31:0]         y_data;
    wire [7:0]          y_signs;
    wire                engine_write;
    wire [TAP_BITS-1:0] engine_taps;
    wire                load_request;

    butterfly #(
        .TAPS (TAPS)
    ) u_butterfly (
        .clk           (clk_core),
        .rst_n         (core_rst_n_sync),
        .test_enable   (scan_en),
        .in_start      (align_starts[5]),
        .in_valid      (interp_valid),
        .in_tag        (interp_tag),
        .in_ontime     (interp_ontime),
        .in_mid        (interp_mid),
        .engine_write  (engine_write),
        .engine_taps   (engine_taps),
        .ahb_tap_write (tap_write),
        .ahb_tap_index (tap_index),
        .ahb_tap_value (tap_value),
        .load_request  (load_request),
        .sums_valid    (sums_valid),
        .sums_tag      (sums_tag),
        .sums          (sums),
        .y_valid       (y_valid),
        .y_first       (y_first),
        .y_data        (y_data),
        .y_signs       (y_signs),
        .tap_load      (tap_load),
        .active_taps   (active_taps)
    );

    detector_hist u_detector_hist (
        .clk              (clk_core),
        .rst_n            (core_rst_n_sync),
        .test_enable      (scan_en),
        .align_valid      (align_valid),
        .in_start         (align_starts[6]),
        .sums_valid       (sums_valid),
        .sums_tag         (sums_tag),
        .sums             (sums),
        .log2_window      (log2_window),
        .qshift           (qshift),
        .hist_error_valid (hist_error_valid),
        .hist_error       (hist_error),
        .last_error       (hist_last_error),
        .hist_ready       (hist_ready)
    );

    tap_update #(
        .TAPS (TAPS)
    ) u_tap_update (
        .clk          (clk_core),
        .rst_n        (core_rst_n_sync),
        .test_enable  (scan_en),
        .in_start     (align_starts[7]),
        .adapt        (adapt),
        .cma_r2       (cma_r2),
        .mu_shift     (mu_shift),
        .y_valid      (y_valid),
        .y_first      (y_first),
        .y_data       (y_data),
        .y_signs      (y_signs),
        .tap_load     (tap_load),
        .active_taps  (active_taps),
        .engine_write (engine_write),
        .engine_taps  (engine_taps),
        .load_request (load_request)
    );

    output_stage u_output_stage (
        .clk      (clk_core),
        .rst_n    (core_rst_n_sync),
        .in_valid (y_valid),
        .in_data  (y_data),
        .eq_valid (eq_valid),
        .eq_data  (eq_data)
    );

    // registers
    ahb_regs #(
        .TAPS (TAPS)
    ) u_ahb_regs (
        .hclk              (hclk),
        .hrst_n            (hrst_n_sync),
        .hresetn           (hresetn),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hready),
        .hrdata            (hrdata),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .core_link_rst_n_h (core_link_rst_n_h),
        .clk_core          (clk_core),
        .core_link_rst_n_c (core_link_rst_n_c),
        .lane_link_rst_n_h (lane_link_rst_n_h),
        .rx_clk            (rx_clk),
        .lane_link_rst_n_l (lane_link_rst_n_l),
        .enable            (enable),
        .adapt             (adapt),
        .force_acq         (force_acq),
        .nco_step          (nco_step),
        .acq_kp            (acq_kp),
        .acq_ki            (acq_ki),
        .trk_kp            (trk_kp),
        .trk_ki            (trk_ki),
        .dm_r              (dm_r),
        .cma_r2            (cma_r2),
        .mu_shift          (mu_shift),
        .log2_window       (log2_window),
        .qshift            (qshift),
        .lock_threshold    (lock_threshold),
        .centroid_step     (centroid_step),
        .tap_write         (tap_write),
        .tap_index         (tap_index),
        .tap_value         (tap_value),
        .aligned           (aligned),
        .tracking          (tracking),
        .align_loss_count  (align_loss_count),
        .drop_count        (drop_count),
        .hist_last_error   (hist_last_error),
        .active_taps       (active_taps),
        .marker_interval   (marker_interval),
        .block_lock        (block_lock),
        .header_errors     (header_errors),
        .marker_errors     (marker_errors),
        .overflow_count    (overflow_count)
    );

endmodule
