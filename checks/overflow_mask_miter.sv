module overflow_mask_miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         align_valid,
    input  wire         align_start,
    input  wire [19:0]  nco_step,
    input  wire [4:0]   acq_kp,
    input  wire [4:0]   acq_ki,
    input  wire [4:0]   trk_kp,
    input  wire [4:0]   trk_ki,
    input  wire         force_acq,
    input  wire [15:0]  lock_threshold,
    input  wire [7:0]   centroid_step,
    input  wire         dm_error_valid,
    input  wire [23:0]  dm_error,
    input  wire         hist_error_valid,
    input  wire [31:0]  hist_error,
    input  wire         tap_load,
    input  wire [191:0] active_taps
);

    wire [52:0] gold;
    wire [52:0] mutant;

    timing_loop u_gold (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .nco_produce      (gold[0]),
        .nco_tag          (gold[1]),
        .nco_int0         (gold[4:2]),
        .nco_phase0       (gold[10:5]),
        .nco_int1         (gold[13:11]),
        .nco_phase1       (gold[19:14]),
        .tracking         (gold[20]),
        .drop_count       (gold[36:21]),
        .bias             (gold[52:37])
    );

    timing_loop_mutant u_mutant (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .nco_produce      (mutant[0]),
        .nco_tag          (mutant[1]),
        .nco_int0         (mutant[4:2]),
        .nco_phase0       (mutant[10:5]),
        .nco_int1         (mutant[13:11]),
        .nco_phase1       (mutant[19:14]),
        .tracking         (mutant[20]),
        .drop_count       (mutant[36:21]),
        .bias             (mutant[52:37])
    );

    // e_hist as detector_hist reports it: a 21-bit total, sign-extended, and a bank holds one
    // window of at most 16,384 counts, each weighted by |q1 - q2| <= 31
    always @* begin
        if (hist_error_valid) begin
            assume(hist_error[31:20] == {12{hist_error[20]}});
`ifndef PORT_RANGE_ONLY
            assume($signed(hist_error) >= -32'sd507904 && $signed(hist_error) <= 32'sd507904);
`endif
        end
    end

    // every output in every cycle
    always @* begin
        assert(gold == mutant);
    end

endmodule
