// DRM background scanner

module drm_scanner (
  input  logic        core_clk,
  // The core reset is also sampled as data, by the synchronizers that carry its state to the other domains
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] s_axis_sample_tdata,
  input  logic        s_axis_sample_tvalid,
  output logic        s_axis_sample_tready,
  input  logic        s_axis_sample_tlast,
  input  logic [3:0]  s_axis_sample_tuser,

  output logic        fe_valid,
  output logic [3:0]  fe_tag,
  output logic [1:0]  fe_mode,
  output logic [10:0] fe_timing,
  output logic [23:0] fe_mixer_freq,
  output logic [15:0] fe_rate,

  output logic [31:0] m_axis_event_tdata,
  output logic        m_axis_event_tvalid,
  output logic        m_axis_event_tlast,
  input  logic        m_axis_event_tready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_sync_n;
  logic sample_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_sample_reset_sync (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Unit clock gates
  logic acquisition_enable;
  logic fft_enable;
  logic pilot_search_enable;
  logic equalizer_enable;
  logic demapper_enable;
  logic viterbi_enable;

  logic acquisition_clk;
  logic fft_clk;
  logic pilot_search_clk;
  logic equalizer_clk;
  logic demapper_clk;
  logic viterbi_clk;

  clock_gate u_cg_acquisition (
    .clk       (core_clk),
    .enable    (acquisition_enable),
    .scan_en   (scan_en),
    .gated_clk (acquisition_clk)
  );

  clock_gate u_cg_fft (
    .clk       (core_clk),
    .enable    (fft_enable),
    .scan_en   (scan_en),
    .gated_clk (fft_clk)
  );

  clock_gate u_cg_pilot_search (
    .clk       (core_clk),
    .enable    (pilot_search_enable),
    .scan_en   (scan_en),
    .gated_clk (pilot_search_clk)
  );

  clock_gate u_cg_equalizer (
    .clk       (core_clk),
    .enable    (equalizer_enable),
    .scan_en   (scan_en),
    .gated_clk (equalizer_clk)
  );

  clock_gate u_cg_demapper (
    .clk       (core_clk),
    .enable    (demapper_enable),
    .scan_en   (scan_en),
    .gated_clk (demapper_clk)
  );

  clock_gate u_cg_viterbi (
    .clk       (core_clk),
    .enable    (viterbi_enable),
    .scan_en   (scan_en),
    .gated_clk (viterbi_clk)
  );

  // Capture and ring buffer
  logic        capture_start;
  logic [1:0]  capture_mode;
  logic [3:0]  capture_tag;
  logic        raw_valid;
  logic [11:0] raw_count;
  logic [31:0] raw_sample;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        raw_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        acq_rd_en;
  logic [10:0] acq_rd_addr;
  logic [31:0] acq_rd_data;
  logic [1:0]  slot_full;
  logic [1:0]  slot_release;
  logic        ring_rd_en;
  logic        ring_rd_slot;
  logic [9:0]  ring_rd_addr;
  logic [31:0] ring_rd_data;

  capture u_capture (
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_sync_n),
    .core_rst_n_port (core_rst_n),
    .s_axis_tdata    (s_axis_sample_tdata),
    .s_axis_tvalid   (s_axis_sample_tvalid),
    .s_axis_tready   (s_axis_sample_tready),
    .s_axis_tlast    (s_axis_sample_tlast),
    .s_axis_tuser    (s_axis_sample_tuser),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .start           (capture_start),
    .capture_mode    (capture_mode),
    .symbol_tag      (capture_tag),
    .raw_valid       (raw_valid),
    .raw_count       (raw_count),
    .raw_sample      (raw_sample),
    .raw_done        (raw_done),
    .acq_rd_en       (acq_rd_en),
    .acq_rd_addr     (acq_rd_addr),
    .acq_rd_data     (acq_rd_data),
    .slot_full       (slot_full),
    .slot_release    (slot_release),
    .fft_rd_en       (ring_rd_en),
    .fft_rd_slot     (ring_rd_slot),
    .fft_rd_addr     (ring_rd_addr),
    .fft_rd_data     (ring_rd_data)
  );

  // Acquisition
  logic        acquisition_start;
  logic        acquisition_done;
  logic        acquisition_found;
  logic [1:0]  acquisition_mode;
  logic [10:0] acquisition_timing;
  logic [15:0] acquisition_frac_angle;

  acquisition u_acquisition (
    .clk         (acquisition_clk),
    .rst_n       (core_rst_sync_n),
    .start       (acquisition_start),
    .raw_valid   (raw_valid),
    .raw_count   (raw_count),
    .raw_sample  (raw_sample),
    .acq_rd_en   (acq_rd_en),
    .acq_rd_addr (acq_rd_addr),
    .acq_rd_data (acq_rd_data),
    .done        (acquisition_done),
    .found       (acquisition_found),
    .mode        (acquisition_mode),
    .timing      (acquisition_timing),
    .frac_angle  (acquisition_frac_angle)
  );

  // Corrections to the front end
  logic        corrections_start;
  logic [3:0]  corrections_tag;
  logic [9:0]  corrections_int_offset;
  logic        corrections_done;

  corrections u_corrections (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .start         (corrections_start),
    .tag           (corrections_tag),
    .mode          (acquisition_mode),
    .timing        (acquisition_timing),
    .frac_angle    (acquisition_frac_angle),
    .int_offset    (corrections_int_offset),
    .done          (corrections_done),
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_sync_n),
    .fe_valid      (fe_valid),
    .fe_tag        (fe_tag),
    .fe_mode       (fe_mode),
    .fe_timing     (fe_timing),
    .fe_mixer_freq (fe_mixer_freq),
    .fe_rate       (fe_rate)
  );

  // FFT
  logic        fft_start;
  logic        fft_slot;
  logic        fft_done;
  logic        ps_rd_en;
  logic [9:0]  ps_rd_addr;
  logic        eq_rd_en;
  logic [9:0]  eq_rd_addr;
  logic [31:0] bin_rd_data;

  fft u_fft (
    .clk          (fft_clk),
    .rst_n        (core_rst_sync_n),
    .start        (fft_start),
    .slot         (fft_slot),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_slot (ring_rd_slot),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data),
    .slot_release (slot_release),
    .done         (fft_done),
    .ps_rd_en     (ps_rd_en),
    .ps_rd_addr   (ps_rd_addr),
    .eq_rd_en     (eq_rd_en),
    .eq_rd_addr   (eq_rd_addr),
    .bin_rd_data  (bin_rd_data)
  );

  // Pilot search
  logic        pilot_search_start;
  logic        pilot_search_done;
  logic        pilot_search_found;
  logic [9:0]  pilot_search_int_offset;
  logic [2:0]  pilot_search_occupancy;

  pilot_search u_pilot_search (
    .clk         (pilot_search_clk),
    .rst_n       (core_rst_sync_n),
    .start       (pilot_search_start),
    .mode        (acquisition_mode),
    .bin_rd_en   (ps_rd_en),
    .bin_rd_addr (ps_rd_addr),
    .bin_rd_data (bin_rd_data),
    .done        (pilot_search_done),
    .found       (pilot_search_found),
    .int_offset  (pilot_search_int_offset),
    .occupancy   (pilot_search_occupancy)
  );

  // Equalizer
  logic        equalizer_start_scan;
  logic        equalizer_start_symbol;
  logic        equalizer_symbol_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  equalizer_position;
  logic        equalizer_table_complete;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        block_open;
  logic        cell_valid;
  logic [15:0] cell_re;
  logic [15:0] cell_im;
  logic [15:0] cell_scale;
  logic        cell_ready;
  logic [31:0] signal_sum;
  logic [31:0] error_sum;

  equalizer u_equalizer (
    .clk            (equalizer_clk),
    .rst_n          (core_rst_sync_n),
    .start_scan     (equalizer_start_scan),
    .mode           (acquisition_mode),
    .occupancy      (pilot_search_occupancy),
    .start_symbol   (equalizer_start_symbol),
    .block_open     (block_open),
    .symbol_done    (equalizer_symbol_done),
    .position       (equalizer_position),
    .table_complete (equalizer_table_complete),
    .bin_rd_en      (eq_rd_en),
    .bin_rd_addr    (eq_rd_addr),
    .bin_rd_data    (bin_rd_data),
    .cell_valid     (cell_valid),
    .cell_re        (cell_re),
    .cell_im        (cell_im),
    .cell_scale     (cell_scale),
    .cell_ready     (cell_ready),
    .signal_sum     (signal_sum),
    .error_sum      (error_sum)
  );

  // Demapper and deinterleaver
  logic        demapper_start;
  logic        fac_ready;
  logic        sdc_ready;
  logic        dec_rd_en;
  logic [9:0]  dec_rd_addr;
  logic [15:0] dec_rd_data;

  demapper u_demapper (
    .clk         (demapper_clk),
    .rst_n       (core_rst_sync_n),
    .start       (demapper_start),
    .block_open  (block_open),
    .cell_valid  (cell_valid),
    .cell_re     (cell_re),
    .cell_im     (cell_im),
    .cell_scale  (cell_scale),
    .cell_ready  (cell_ready),
    .fac_ready   (fac_ready),
    .sdc_ready   (sdc_ready),
    .dec_rd_en   (dec_rd_en),
    .dec_rd_addr (dec_rd_addr),
    .dec_rd_data (dec_rd_data)
  );

  // Viterbi decoder
  logic        viterbi_start;
  logic        viterbi_block;
  logic        viterbi_done;
  logic        viterbi_crc_ok;
  logic [63:0] viterbi_data_bits;
  logic [15:0] viterbi_steps;
  logic [15:0] viterbi_cycles;

  viterbi u_viterbi (
    .clk         (viterbi_clk),
    .rst_n       (core_rst_sync_n),
    .start       (viterbi_start),
    .block       (viterbi_block),
    .dec_rd_en   (dec_rd_en),
    .dec_rd_addr (dec_rd_addr),
    .dec_rd_data (dec_rd_data),
    .done        (viterbi_done),
    .crc_ok      (viterbi_crc_ok),
    .data_bits   (viterbi_data_bits),
    .steps       (viterbi_steps),
    .cycles      (viterbi_cycles)
  );

  // Scorer and service table
  logic        table_ready;
  logic        update_start;
  logic        update_fac_ok;
  logic        update_sdc_ok;
  logic [23:0] update_service_id;
  logic [7:0]  scan_channel;
  logic        update_done;
  logic [4:0]  snr_db;
  logic        table_updated;
  logic [7:0]  entry_index;
  logic        latch_req;
  logic [7:0]  latch_index;
  logic        latch_done;
  logic [40:0] latch_data;
  logic        latch_single;
  logic        latch_double;
  logic [17:0] ecc_inject;
  logic        inject_clear;
  logic        ecc_valid;
  logic [7:0]  ecc_index;
  logic        ecc_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ecc_single;
  logic        ecc_double;
  /* verilator lint_on UNUSEDSIGNAL */

  scorer u_scorer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .table_ready   (table_ready),
    .update_start  (update_start),
    .fac_ok        (update_fac_ok),
    .sdc_ok        (update_sdc_ok),
    .service_id    (update_service_id),
    .channel       (scan_channel),
    .mode          (acquisition_mode),
    .signal_sum    (signal_sum),
    .error_sum     (error_sum),
    .update_done   (update_done),
    .snr_db        (snr_db),
    .table_updated (table_updated),
    .entry_index   (entry_index),
    .latch_req     (latch_req),
    .latch_index   (latch_index),
    .latch_done    (latch_done),
    .latch_data    (latch_data),
    .latch_single  (latch_single),
    .latch_double  (latch_double),
    .ecc_inject    (ecc_inject),
    .inject_clear  (inject_clear),
    .ecc_valid     (ecc_valid),
    .ecc_index     (ecc_index),
    .ecc_ready     (ecc_ready),
    .ecc_single    (ecc_single),
    .ecc_double    (ecc_double)
  );

  // Register ring node
  logic        scan_start;
  logic        scan_abort;
  logic [7:0]  control_channel;
  logic        busy;
  logic [3:0]  state;
  logic        scan_found;
  logic        scan_fac_ok;
  logic        scan_sdc_ok;
  logic [23:0] service_id;

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .core_rst_n_port (core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_start      (scan_start),
    .scan_abort      (scan_abort),
    .channel         (control_channel),
    .latch_req       (latch_req),
    .latch_index     (latch_index),
    .latch_done      (latch_done),
    .latch_data      (latch_data),
    .latch_single    (latch_single),
    .latch_double    (latch_double),
    .ecc_inject      (ecc_inject),
    .inject_clear    (inject_clear),
    .busy            (busy),
    .table_ready     (table_ready),
    .state           (state),
    .found           (scan_found),
    .fac_ok          (scan_fac_ok),
    .sdc_ok          (scan_sdc_ok),
    .mode            (acquisition_mode),
    .occupancy       (pilot_search_occupancy),
    .snr_db          (snr_db),
    .int_offset      (pilot_search_int_offset),
    .timing          (acquisition_timing),
    .frac_angle      (acquisition_frac_angle),
    .service_id      (service_id),
    .dec_steps       (viterbi_steps),
    .dec_cycles      (viterbi_cycles)
  );

  // Event stream
  logic        block_valid;
  logic        block_sdc;
  logic        block_crc_ok;
  logic        block_ready;
  logic        scan_valid;
  logic        scan_updated;
  logic [7:0]  scan_entry;
  logic [1:0]  scan_mode;
  logic [2:0]  scan_occupancy;
  logic [23:0] scan_service_id;
  logic [4:0]  scan_snr_db;
  logic        scan_ready;

  event_out u_event_out (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .channel         (scan_channel),
    .block_valid     (block_valid),
    .block_sdc       (block_sdc),
    .block_crc_ok    (block_crc_ok),
    .block_steps     (viterbi_steps),
    .block_cycles    (viterbi_cycles),
    .block_ready     (block_ready),
    .scan_valid      (scan_valid),
    .scan_found      (scan_found),
    .scan_fac_ok     (scan_fac_ok),
    .scan_sdc_ok     (scan_sdc_ok),
    .scan_updated    (scan_updated),
    .scan_entry      (scan_entry),
    .scan_mode       (scan_mode),
    .scan_occupancy  (scan_occupancy),
    .scan_service_id (scan_service_id),
    .scan_snr_db     (scan_snr_db),
    .scan_ready      (scan_ready),
    .ecc_valid       (ecc_valid),
    .ecc_index       (ecc_index),
    .ecc_ready       (ecc_ready),
    .m_axis_tdata    (m_axis_event_tdata),
    .m_axis_tvalid   (m_axis_event_tvalid),
    .m_axis_tlast    (m_axis_event_tlast),
    .m_axis_tready   (m_axis_event_tready)
  );

  // Scan sequencer
  sequencer u_sequencer (
    .clk                      (core_clk),
    .rst_n                    (core_rst_sync_n),
    .scan_start               (scan_start),
    .scan_abort               (scan_abort),
    .control_channel          (control_channel),
    .busy                     (busy),
    .state                    (state),
    .scan_channel             (scan_channel),
    .acquisition_enable       (acquisition_enable),
    .fft_enable               (fft_enable),
    .pilot_search_enable      (pilot_search_enable),
    .equalizer_enable         (equalizer_enable),
    .demapper_enable          (demapper_enable),
    .viterbi_enable           (viterbi_enable),
    .capture_start            (capture_start),
    .capture_mode             (capture_mode),
    .capture_tag              (capture_tag),
    .slot_full                (slot_full),
    .acquisition_start        (acquisition_start),
    .acquisition_done         (acquisition_done),
    .acquisition_found        (acquisition_found),
    .acquisition_mode         (acquisition_mode),
    .corrections_start        (corrections_start),
    .corrections_tag          (corrections_tag),
    .corrections_int_offset   (corrections_int_offset),
    .corrections_done         (corrections_done),
    .fft_start                (fft_start),
    .fft_slot                 (fft_slot),
    .fft_done                 (fft_done),
    .pilot_search_start       (pilot_search_start),
    .pilot_search_done        (pilot_search_done),
    .pilot_search_found       (pilot_search_found),
    .pilot_search_int_offset  (pilot_search_int_offset),
    .pilot_search_occupancy   (pilot_search_occupancy),
    .equalizer_start_scan     (equalizer_start_scan),
    .equalizer_start_symbol   (equalizer_start_symbol),
    .equalizer_symbol_done    (equalizer_symbol_done),
    .demapper_start           (demapper_start),
    .block_open               (block_open),
    .fac_ready                (fac_ready),
    .sdc_ready                (sdc_ready),
    .viterbi_start            (viterbi_start),
    .viterbi_block            (viterbi_block),
    .viterbi_done             (viterbi_done),
    .viterbi_crc_ok           (viterbi_crc_ok),
    .viterbi_data_bits        (viterbi_data_bits),
    .table_ready              (table_ready),
    .update_start             (update_start),
    .update_fac_ok            (update_fac_ok),
    .update_sdc_ok            (update_sdc_ok),
    .update_service_id        (update_service_id),
    .update_done              (update_done),
    .update_snr_db            (snr_db),
    .update_table_updated     (table_updated),
    .update_entry_index       (entry_index),
    .service_id               (service_id),
    .block_valid              (block_valid),
    .block_sdc                (block_sdc),
    .block_crc_ok             (block_crc_ok),
    .block_ready              (block_ready),
    .scan_valid               (scan_valid),
    .scan_found               (scan_found),
    .scan_fac_ok              (scan_fac_ok),
    .scan_sdc_ok              (scan_sdc_ok),
    .scan_updated             (scan_updated),
    .scan_entry               (scan_entry),
    .scan_mode                (scan_mode),
    .scan_occupancy           (scan_occupancy),
    .scan_service_id          (scan_service_id),
    .scan_snr_db              (scan_snr_db),
    .scan_ready               (scan_ready)
  );

endmodule
