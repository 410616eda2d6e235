// Core of the chip inside the pad ring. It holds the clock muxes for scan, the
// reset synchronisers, the clock gates of the idle units, every unit and the
// nine memory wrappers, and joins them by the specification's unit interfaces.
module eam_core #(
    parameter int NUM_LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        adc_dclk,
    input  logic [13:0] adc_data,
    input  logic        adc_ovr,
    output logic [3:0]  tuner_gain,
    output logic        standby,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_enable,

    output logic        irq,
    output logic [3:0]  alert,
    output logic        bist_done,
    output logic        bist_fail,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

  localparam int L              = NUM_LANES;
  localparam int MACROS         = L + 5;
  localparam int ESTIMATE_DEPTH = (L > 4) ? 1024 : (L > 2) ? 512 : 256;
  localparam int DEINT_DEPTH    = (L > 4) ? 1024 : 512;
  localparam int ESTIMATE_BITS  = (L > 4) ? 10 : (L > 2) ? 9 : 8;
  localparam int DEINT_BITS     = (L > 4) ? 10 : 9;

  // clocks, resets and test
  logic          adc_clk;
  logic          spi_clk;
  logic          core_rst_n;
  logic          adc_rst_n;
  logic          scan_shift;
  logic [L-1:0]  lane_clk;
  logic [L-1:0]  lane_clock_on;
  logic [L-1:0]  lane_busy;
  logic [L-1:0]  lane_was_active;
  logic          fft_clk;
  logic          viterbi_clk;
  logic          mbist_clk;

  // datapath hold
  logic          soft_rst;
  logic          fifo_flush;

  // adc
  logic          capture_valid;
  logic [13:0]   capture_data;
  logic          capture_ovr;
  logic          sample_valid;
  logic [13:0]   sample_data;
  logic          sample_ovr;
  logic [15:0]   samples_lost;
  logic          agc_manual;
  logic [3:0]    manual_gain;

  // lanes and rings
  logic [L-1:0]    lane_enable;
  logic [32*L-1:0] freq_word;
  logic [L-1:0]    lane_restart;
  logic [32*L-1:0] correction;
  logic [32*L-1:0] correction_value;
  logic [16*L-1:0] sample_count;
  logic [L-1:0]    ring_wr_en;
  logic [9*L-1:0]  ring_wr_addr;
  logic [32*L-1:0] ring_wr_data;
  logic [L-1:0]    ring_rd_en;
  logic [9*L-1:0]  ring_rd_addr;
  logic [32*L-1:0] ring_rd_data;
  logic [L-1:0]    lane_timing_locked;
  logic [L-1:0]    lane_block_locked;

  // sync and fft
  logic          fft_start;
  logic          fft_done;
  logic          fft_busy;
  logic          src_rd_en;
  logic [7:0]    src_index;
  logic [31:0]   src_data;
  logic [1:0]    bank_rd_en;
  logic [1:0]    bank_wr_en;
  logic [15:0]   bank_addr;
  logic [63:0]   bank_wr_data;
  logic [63:0]   bank_wr_mask;
  logic [63:0]   bank_rd_data;
  logic          symbol_cycles_clear;
  logic [15:0]   symbol_cycles;

  // equalizer and demapper
  logic                     eq_start;
  logic [2:0]               eq_station;
  logic [1:0]               eq_prev_index;
  logic                     eq_block_lock;
  logic                     eq_replace;
  logic                     eq_done;
  logic                     eq_marker;
  logic                     bin_rd_en;
  logic [7:0]               bin_rd_k;
  logic [31:0]              bin_rd_data;
  logic                     est_rd_en;
  logic                     est_wr_en;
  logic [ESTIMATE_BITS-1:0] est_addr;
  logic [31:0]              est_wr_data;
  logic [31:0]              est_wr_mask;
  logic [31:0]              est_rd_data;
  logic                     carrier_valid;
  logic [32:0]              carrier_re;
  logic [32:0]              carrier_im;
  logic [31:0]              carrier_power;
  logic [6:0]               carrier_index;
  logic                     carrier_last;
  logic [2:0]               carrier_station;
  logic [1:0]               carrier_symbol;
  logic                     demap_last;
  logic                     soft_valid;
  logic [2:0]               soft_station;
  logic [10:0]              soft_pos;
  logic [3:0]               soft_value;
  logic                     block_ready;
  logic                     block_cancel;
  logic [2:0]               block_station;

  // decoder
  logic                  deint_rd_en;
  logic                  deint_wr_en;
  logic [DEINT_BITS-1:0] deint_addr;
  logic [63:0]           deint_wr_data;
  logic [63:0]           deint_wr_mask;
  logic [63:0]           deint_rd_data;
  logic                  row_req;
  logic [2:0]            row_station;
  logic [6:0]            row_index;
  logic                  row_valid;
  logic [63:0]           row_data;
  logic                  bit_valid;
  logic                  bit_value;
  logic [2:0]            bit_station;
  logic                  bit_first;
  logic                  bit_last;
  logic                  bit_cancel;
  logic                  viterbi_busy;
  logic                  survivor_rd_en;
  logic                  survivor_wr_en;
  logic [7:0]            survivor_addr;
  logic [63:0]           survivor_wr_data;
  logic [63:0]           survivor_wr_mask;
  logic [63:0]           survivor_rd_data;
  logic                  frame_valid;
  logic [2:0]            frame_station;
  logic                  frame_good;
  logic [15:0]           frame_id;
  logic                  frame_alert;
  logic [6:0]            frame_category;

  // alerts
  logic [8:0]      irq_mask;
  logic [8:0]      irq_clear;
  logic [8:0]      irq_status;
  logic [L-1:0]    alert_flags;
  logic [L-1:0]    lane_good;
  logic [L-1:0]    lane_good_clear;
  logic [16*L-1:0] sis_id;
  logic [16*L-1:0] sis_info;

  // host bus
  logic          bus_req;
  logic          bus_write;
  logic [6:0]    bus_addr;
  logic [15:0]   bus_wdata;
  logic [15:0]   bus_rdata;

  // bist
  logic              bist_request;
  logic              bist_running;
  logic              bist_finished;
  logic [MACROS-1:0] bist_fail_map;
  logic [15:0]       bist_cycles;
  logic              bist_hold;
  logic              bist_enable;
  logic              bist_start;
  logic              bist_step;
  logic              bist_down;
  logic              bist_read;
  logic              bist_write;
  logic              bist_value;
  logic              bist_checker;
  logic              bist_port_b;
  logic [MACROS-1:0] collar_fail;

  // scan clocks
  assign scan_shift = scan_en & test_mode;

  clock_mux_cell u_adc_clock_mux (
      .clk_func (adc_dclk),
      .clk_test (clk),
      .select   (test_mode),
      .clk_out  (adc_clk)
  );

  clock_mux_cell u_spi_clock_mux (
      .clk_func (spi_sck),
      .clk_test (clk),
      .select   (test_mode),
      .clk_out  (spi_clk)
  );

  // reset synchronisers
  reset_sync u_core_reset (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .rst_sync_n (core_rst_n)
  );

  reset_sync u_adc_reset (
      .clk        (adc_clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .rst_sync_n (adc_rst_n)
  );

  // Clock gates of the idle units. A lane's clock runs one cycle past the last
  // cycle in which it was enabled or busy, so that a disabled lane finishes
  // every pass of its sequence and clears its ring write before the clock
  // stops. Every gated unit runs during the datapath hold so that soft_rst
  // clears it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_was_active <= '0;
    end else begin
      lane_was_active <= lane_enable | lane_busy;
    end
  end

  assign lane_clock_on = lane_enable | lane_was_active | {L{soft_rst}};

  clock_gate_cell u_lane_clock_gate [L-1:0] (
      .clk         (clk),
      .enable      (lane_clock_on),
      .test_enable (scan_shift),
      .gated_clk   (lane_clk)
  );

  clock_gate_cell u_fft_clock_gate (
      .clk         (clk),
      .enable      (fft_busy | fft_start | soft_rst),
      .test_enable (scan_shift),
      .gated_clk   (fft_clk)
  );

  clock_gate_cell u_viterbi_clock_gate (
      .clk         (clk),
      .enable      (viterbi_busy | soft_rst),
      .test_enable (scan_shift),
      .gated_clk   (viterbi_clk)
  );

  // The sequencer's clock runs one cycle past the end so that finished falls.
  clock_gate_cell u_mbist_clock_gate (
      .clk         (clk),
      .enable      (bist_request | bist_running | bist_finished),
      .test_enable (scan_shift),
      .gated_clk   (mbist_clk)
  );

  // adc input
  adc_capture u_adc_capture (
      .adc_dclk      (adc_clk),
      .adc_rst_n     (adc_rst_n),
      .adc_data      (adc_data),
      .adc_ovr       (adc_ovr),
      .capture_valid (capture_valid),
      .capture_data  (capture_data),
      .capture_ovr   (capture_ovr)
  );

  adc_fifo u_adc_fifo (
      .adc_dclk      (adc_clk),
      .adc_rst_n     (adc_rst_n),
      .capture_valid (capture_valid),
      .capture_data  (capture_data),
      .capture_ovr   (capture_ovr),
      .clk           (clk),
      .rst_n         (core_rst_n),
      .soft_rst      (soft_rst),
      .flush         (fifo_flush),
      .sample_valid  (sample_valid),
      .sample_data   (sample_data),
      .sample_ovr    (sample_ovr),
      .samples_lost  (samples_lost)
  );

  agc u_agc (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .sample_valid (sample_valid),
      .sample_ovr   (sample_ovr),
      .manual       (agc_manual),
      .manual_gain  (manual_gain),
      .tuner_gain   (tuner_gain)
  );

  // station lanes and their rings
  lane u_lane [L-1:0] (
      .clk          (lane_clk),
      .rst_n        (core_rst_n),
      .soft_rst     (soft_rst),
      .sample_valid (sample_valid),
      .sample_data  (sample_data),
      .enable       (lane_enable),
      .freq_word    (freq_word),
      .correction   (correction),
      .ring_wr_en   (ring_wr_en),
      .ring_wr_addr (ring_wr_addr),
      .ring_wr_data (ring_wr_data),
      .sample_count (sample_count),
      .busy         (lane_busy)
  );

  ram_ring u_ring [L-1:0] (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .wr_en        (ring_wr_en),
      .wr_addr      (ring_wr_addr),
      .wr_data      (ring_wr_data),
      .rd_en        (ring_rd_en),
      .rd_addr      (ring_rd_addr),
      .rd_data      (ring_rd_data),
      .bist_clk     (mbist_clk),
      .bist_hold    (bist_hold),
      .bist_enable  (bist_enable),
      .bist_start   (bist_start),
      .bist_step    (bist_step),
      .bist_down    (bist_down),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_port_b  (bist_port_b),
      .bist_fail    (collar_fail[L-1:0])
  );

  // synchronisation and demodulation
  sync #(
      .NUM_LANES (L)
  ) u_sync (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .soft_rst            (soft_rst),
      .lane_enable         (lane_enable),
      .lane_restart        (lane_restart),
      .sample_count        (sample_count),
      .sample_valid        (sample_valid),
      .ring_rd_en          (ring_rd_en),
      .ring_rd_addr        (ring_rd_addr),
      .ring_rd_data        (ring_rd_data),
      .fft_start           (fft_start),
      .fft_done            (fft_done),
      .src_rd_en           (src_rd_en),
      .src_index           (src_index),
      .src_data            (src_data),
      .eq_start            (eq_start),
      .eq_station          (eq_station),
      .eq_prev_index       (eq_prev_index),
      .eq_block_lock       (eq_block_lock),
      .eq_replace          (eq_replace),
      .eq_done             (eq_done),
      .eq_marker           (eq_marker),
      .block_cancel        (block_cancel),
      .correction          (correction),
      .correction_value    (correction_value),
      .lane_timing_locked  (lane_timing_locked),
      .lane_block_locked   (lane_block_locked),
      .symbol_cycles_clear (symbol_cycles_clear),
      .symbol_cycles       (symbol_cycles)
  );

  fft u_fft (
      .clk          (fft_clk),
      .rst_n        (core_rst_n),
      .soft_rst     (soft_rst),
      .fft_start    (fft_start),
      .fft_done     (fft_done),
      .fft_busy     (fft_busy),
      .src_rd_en    (src_rd_en),
      .src_index    (src_index),
      .src_data     (src_data),
      .bank_rd_en   (bank_rd_en),
      .bank_wr_en   (bank_wr_en),
      .bank_addr    (bank_addr),
      .bank_wr_data (bank_wr_data),
      .bank_wr_mask (bank_wr_mask),
      .bank_rd_data (bank_rd_data),
      .bin_rd_en    (bin_rd_en),
      .bin_rd_k     (bin_rd_k),
      .bin_rd_data  (bin_rd_data)
  );

  ram_sp #(
      .DEPTH (256),
      .WIDTH (32)
  ) u_fft_bank [1:0] (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .rd_en        (bank_rd_en),
      .wr_en        (bank_wr_en),
      .addr         (bank_addr),
      .wr_data      (bank_wr_data),
      .wr_mask      (bank_wr_mask),
      .rd_data      (bank_rd_data),
      .bist_clk     (mbist_clk),
      .bist_hold    (bist_hold),
      .bist_enable  (bist_enable),
      .bist_start   (bist_start),
      .bist_step    (bist_step),
      .bist_down    (bist_down),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_fail    (collar_fail[L+1:L])
  );

  equalizer #(
      .NUM_LANES (L)
  ) u_equalizer (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .soft_rst        (soft_rst),
      .eq_start        (eq_start),
      .eq_station      (eq_station),
      .eq_prev_index   (eq_prev_index),
      .eq_block_lock   (eq_block_lock),
      .eq_replace      (eq_replace),
      .eq_done         (eq_done),
      .eq_marker       (eq_marker),
      .bin_rd_en       (bin_rd_en),
      .bin_rd_k        (bin_rd_k),
      .bin_rd_data     (bin_rd_data),
      .est_rd_en       (est_rd_en),
      .est_wr_en       (est_wr_en),
      .est_addr        (est_addr),
      .est_wr_data     (est_wr_data),
      .est_wr_mask     (est_wr_mask),
      .est_rd_data     (est_rd_data),
      .carrier_valid   (carrier_valid),
      .carrier_re      (carrier_re),
      .carrier_im      (carrier_im),
      .carrier_power   (carrier_power),
      .carrier_index   (carrier_index),
      .carrier_last    (carrier_last),
      .carrier_station (carrier_station),
      .carrier_symbol  (carrier_symbol),
      .demap_last      (demap_last)
  );

  ram_sp #(
      .DEPTH (ESTIMATE_DEPTH),
      .WIDTH (32)
  ) u_estimates (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .rd_en        (est_rd_en),
      .wr_en        (est_wr_en),
      .addr         (est_addr),
      .wr_data      (est_wr_data),
      .wr_mask      (est_wr_mask),
      .rd_data      (est_rd_data),
      .bist_clk     (mbist_clk),
      .bist_hold    (bist_hold),
      .bist_enable  (bist_enable),
      .bist_start   (bist_start),
      .bist_step    (bist_step),
      .bist_down    (bist_down),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_fail    (collar_fail[L+2])
  );

  demapper u_demapper (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .soft_rst        (soft_rst),
      .carrier_valid   (carrier_valid),
      .carrier_re      (carrier_re),
      .carrier_im      (carrier_im),
      .carrier_power   (carrier_power),
      .carrier_index   (carrier_index),
      .carrier_last    (carrier_last),
      .carrier_station (carrier_station),
      .carrier_symbol  (carrier_symbol),
      .demap_last      (demap_last),
      .soft_valid      (soft_valid),
      .soft_station    (soft_station),
      .soft_pos        (soft_pos),
      .soft_value      (soft_value),
      .block_ready     (block_ready),
      .block_station   (block_station)
  );

  // decoder
  deinterleaver #(
      .NUM_LANES (L)
  ) u_deinterleaver (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .soft_rst     (soft_rst),
      .soft_valid   (soft_valid),
      .soft_station (soft_station),
      .soft_pos     (soft_pos),
      .soft_value   (soft_value),
      .row_req      (row_req),
      .row_station  (row_station),
      .row_index    (row_index),
      .row_valid    (row_valid),
      .row_data     (row_data),
      .ram_rd_en    (deint_rd_en),
      .ram_wr_en    (deint_wr_en),
      .ram_addr     (deint_addr),
      .ram_wr_data  (deint_wr_data),
      .ram_wr_mask  (deint_wr_mask),
      .ram_rd_data  (deint_rd_data)
  );

  ram_sp #(
      .DEPTH (DEINT_DEPTH),
      .WIDTH (64)
  ) u_deint (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .rd_en        (deint_rd_en),
      .wr_en        (deint_wr_en),
      .addr         (deint_addr),
      .wr_data      (deint_wr_data),
      .wr_mask      (deint_wr_mask),
      .rd_data      (deint_rd_data),
      .bist_clk     (mbist_clk),
      .bist_hold    (bist_hold),
      .bist_enable  (bist_enable),
      .bist_start   (bist_start),
      .bist_step    (bist_step),
      .bist_down    (bist_down),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_fail    (collar_fail[L+3])
  );

  viterbi #(
      .NUM_LANES (L)
  ) u_viterbi (
      .clk           (viterbi_clk),
      .rst_n         (core_rst_n),
      .soft_rst      (soft_rst),
      .lane_restart  (lane_restart),
      .block_ready   (block_ready),
      .block_cancel  (block_cancel),
      .block_station (block_station),
      .row_req       (row_req),
      .row_station   (row_station),
      .row_index     (row_index),
      .row_valid     (row_valid),
      .row_data      (row_data),
      .bit_valid     (bit_valid),
      .bit_value     (bit_value),
      .bit_station   (bit_station),
      .bit_first     (bit_first),
      .bit_last      (bit_last),
      .bit_cancel    (bit_cancel),
      .busy          (viterbi_busy),
      .ram_rd_en     (survivor_rd_en),
      .ram_wr_en     (survivor_wr_en),
      .ram_addr      (survivor_addr),
      .ram_wr_data   (survivor_wr_data),
      .ram_wr_mask   (survivor_wr_mask),
      .ram_rd_data   (survivor_rd_data)
  );

  ram_sp #(
      .DEPTH (256),
      .WIDTH (64)
  ) u_survivors (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .rd_en        (survivor_rd_en),
      .wr_en        (survivor_wr_en),
      .addr         (survivor_addr),
      .wr_data      (survivor_wr_data),
      .wr_mask      (survivor_wr_mask),
      .rd_data      (survivor_rd_data),
      .bist_clk     (mbist_clk),
      .bist_hold    (bist_hold),
      .bist_enable  (bist_enable),
      .bist_start   (bist_start),
      .bist_step    (bist_step),
      .bist_down    (bist_down),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_fail    (collar_fail[L+4])
  );

  sis_check u_sis_check (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .soft_rst       (soft_rst),
      .bit_valid      (bit_valid),
      .bit_value      (bit_value),
      .bit_station    (bit_station),
      .bit_first      (bit_first),
      .bit_last       (bit_last),
      .bit_cancel     (bit_cancel),
      .frame_valid    (frame_valid),
      .frame_station  (frame_station),
      .frame_good     (frame_good),
      .frame_id       (frame_id),
      .frame_alert    (frame_alert),
      .frame_category (frame_category)
  );

  alerts #(
      .NUM_LANES (L)
  ) u_alerts (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .frame_valid     (frame_valid),
      .frame_station   (frame_station),
      .frame_good      (frame_good),
      .frame_id        (frame_id),
      .frame_alert     (frame_alert),
      .frame_category  (frame_category),
      .bist_finished   (bist_finished),
      .irq_mask        (irq_mask),
      .irq_clear       (irq_clear),
      .lane_good_clear (lane_good_clear),
      .lane_restart    (lane_restart),
      .irq_status      (irq_status),
      .alert_flags     (alert_flags),
      .lane_good       (lane_good),
      .sis_id          (sis_id),
      .sis_info        (sis_info),
      .alert           (alert),
      .irq             (irq)
  );

  // host interface
  spi_target u_spi_target (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .spi_clk         (spi_clk),
      .spi_cs_n        (spi_cs_n),
      .spi_mosi        (spi_mosi),
      .spi_miso        (spi_miso),
      .spi_miso_enable (spi_miso_enable),
      .bus_req         (bus_req),
      .bus_write       (bus_write),
      .bus_addr        (bus_addr),
      .bus_wdata       (bus_wdata),
      .bus_rdata       (bus_rdata)
  );

  regs #(
      .NUM_LANES (L)
  ) u_regs (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .bus_req             (bus_req),
      .bus_write           (bus_write),
      .bus_addr            (bus_addr),
      .bus_wdata           (bus_wdata),
      .bus_rdata           (bus_rdata),
      .standby             (standby),
      .agc_manual          (agc_manual),
      .manual_gain         (manual_gain),
      .tuner_gain          (tuner_gain),
      .bist_hold           (bist_hold),
      .datapath_hold       (soft_rst),
      .fifo_flush          (fifo_flush),
      .samples_lost        (samples_lost),
      .bist_start          (bist_request),
      .bist_running        (bist_running),
      .bist_done           (bist_done),
      .bist_fail           (bist_fail),
      .bist_fail_map       (bist_fail_map),
      .bist_cycles         (bist_cycles),
      .irq_mask            (irq_mask),
      .irq_clear           (irq_clear),
      .irq_status          (irq_status),
      .alert_flags         (alert_flags),
      .lane_enable         (lane_enable),
      .freq_word           (freq_word),
      .lane_restart        (lane_restart),
      .lane_good_clear     (lane_good_clear),
      .correction          (correction_value),
      .lane_timing_locked  (lane_timing_locked),
      .lane_block_locked   (lane_block_locked),
      .lane_good           (lane_good),
      .sis_id              (sis_id),
      .sis_info            (sis_info),
      .symbol_cycles_clear (symbol_cycles_clear),
      .symbol_cycles       (symbol_cycles)
  );

  // memory BIST
  mbist #(
      .MACROS    (MACROS),
      .MAX_DEPTH (DEINT_DEPTH)
  ) u_mbist (
      .clk          (mbist_clk),
      .rst_n        (core_rst_n),
      .start        (bist_request),
      .running      (bist_running),
      .done         (bist_done),
      .fail         (bist_fail),
      .finished     (bist_finished),
      .fail_map     (bist_fail_map),
      .cycles       (bist_cycles),
      .bist_hold    (bist_hold),
      .bist_enable  (bist_enable),
      .bist_start   (bist_start),
      .bist_step    (bist_step),
      .bist_down    (bist_down),
      .bist_read    (bist_read),
      .bist_write   (bist_write),
      .bist_value   (bist_value),
      .bist_checker (bist_checker),
      .bist_port_b  (bist_port_b),
      .collar_fail  (collar_fail)
  );

  // Scan stitching connects each chain's last flop to chain_tail.
  scan_out_gate u_scan_out_gate [3:0] (
      .test_mode  (test_mode),
      .chain_tail (4'b0000),
      .scan_out   (scan_out)
  );

endmodule
