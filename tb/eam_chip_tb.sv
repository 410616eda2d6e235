// Self-checking top-level testbench of eam_chip
`timescale 1ns/1ps

module eam_chip_tb;

  // Global registers
  localparam logic [6:0] CHIP_ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] CHIP_INFO = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] IRQ_STATUS = 7'h04;
  localparam logic [6:0] IRQ_MASK = 7'h05;
  localparam logic [6:0] ALERT = 7'h06;
  localparam logic [6:0] SAMPLES_LOST = 7'h07;
  localparam logic [6:0] SYMBOL_CYCLES = 7'h08;
  localparam logic [6:0] BIST_FAIL_MAP = 7'h09;
  localparam logic [6:0] BIST_CYCLES = 7'h0A;
  localparam logic [6:0] AGC_STATUS = 7'h0B;

  // Station register offsets
  localparam int FREQ_HI = 0;
  localparam int FREQ_LO = 1;
  localparam int LANE_CTRL = 2;
  localparam int LANE_STATUS = 3;
  localparam int CORR_HI = 4;
  localparam int CORR_LO = 5;
  localparam int SIS_ID = 6;
  localparam int SIS_INFO = 7;

  // Board and frame figures
  localparam real SPI_HALF_NS = 50.0;
  localparam real MOSI_DELAY_NS = 5.0;
  localparam real CS_GAP_NS = 400.0;
  localparam real MISO_RELEASE_NS = 25.0;
  localparam real RESET_NS = 1000.0;
  localparam real ADC_DRIVE_NS = 50.0;
  localparam int SYMBOL_SAMPLES = 21600;
  localparam int RETUNE_SAMPLES = 10 * SYMBOL_SAMPLES;
  localparam int POLL_SAMPLES = 1024;
  localparam int AGC_SAMPLES = 4096 + 104;
  localparam int BIST_LIMIT = 12000;
  localparam int MAX_SAMPLES = 1 << 20;
  localparam int SYMBOL_CYCLES_CORE = 32 * SYMBOL_SAMPLES;
  localparam int OUTPUT_CYCLES = 32 * 80;
  localparam int DECODE_CYCLES = 8530;
  localparam int READ_GAP_CYCLES = 30;
  localparam int FIFO_WORDS = 8;

  // A LANE_CTRL write whose 24th edge comes this many cycles after lane 2's
  // 80th ADC edge disables it in the cycle of its first ring write
  localparam int GATED_WRITE_OFFSET = 925;

  // A tracked loop stays within 0.05 rad a symbol after 12 symbols. That is
  // 1,582 counts of frequency error and at most 1,638 counts of proportional
  // term (0.05 x 2^15), so CORR stays within 3,220 counts of the offset.
  localparam real CORRECTION_HZ = 3720937.5 / 4294967296.0;
  localparam int LOOP_SETTLE_SAMPLES = 12 * SYMBOL_SAMPLES;
  localparam int LOOP_TOLERANCE = 3220;

  // Lane start: sample_valid to ring write, then the search service. A lane
  // disabled HELD_OFFSET cycles after its 80th sample has taken 19 more.
  localparam int SEARCH_CYCLES = 1264;
  localparam int SERVICE_CYCLES = 2698;
  localparam int LOCK_SAMPLE_CYCLES = 2 + 920 + SEARCH_CYCLES;
  localparam int LOCK_SLACK_CYCLES = 2000;
  localparam int WRITE_SPREAD_CYCLES = 30;

  // A restart leaves the 16 output samples in which the filters settle
  // unread, so a lane on frequency locks 663 pairs after it. A station 7.6 Hz
  // or more off in its lane is loaded by the carrier estimate after 145 pairs
  // and starts its acquisition again from there.
  localparam int LOCK_PAIRS = 16 + 647;
  localparam int ESTIMATE_PAIRS = 145;
  localparam real ESTIMATE_MIN_HZ = 7.6;

  // A tracked lane that the sync never serves drops its lock at most 494
  // output samples after the lock
  localparam int LOCK_KEEP_SAMPLES = 80 * 500;
  localparam int HELD_OFFSET = GATED_WRITE_OFFSET - 300;
  localparam int HELD_SAMPLES = 80 + (HELD_OFFSET - 4) / 32;

  // Retune cancel run. From sample 59,000 the alert station's fourth symbol
  // lies in the first search, so tracking starts with the next block's marker.
  localparam int CANCEL_START = 59000;
  localparam int CANCEL_SYMBOLS = 4;
  localparam int COMMIT_SLACK_CYCLES = 5 * OUTPUT_CYCLES;
  localparam int CANCEL_QUIET_CYCLES = 5 * DECODE_CYCLES;
  localparam logic [31:0] EMPTY_CHANNEL_WORDS = 32'd57713510;  // 50 kHz
  localparam int MARKER_COMMITS_CYCLES = 4 * SERVICE_CYCLES + 1000;

  // The RTL decodes the block with up to 850 counts rms of added noise and
  // loses it at 925, so this level leaves 3 dB of decoding margin
  localparam real CANCEL_NOISE_RMS = 600.0;

  // Lane 3's service starts when lane 2 commits and equalizes from about
  // cycle 2,170 to 2,690. The commit is seen 190 to 570 cycles late.
  localparam int EQUALIZE_BIST_CYCLES = 2010;

  // Workload: lane 3's marker symbol of station 3's block from stream sample
  // 348,700 is granted about 12 cycles after the ADC edge of stream sample
  // 370,987, and its FFT reads the window from cycle 50 of the service. The
  // restart lands in those reads, about 210 cycles into the service. These
  // figures hold at the nominal ADC rate.
  localparam int MARKER_GRANT_SAMPLE = 370987;
  localparam int MARKER_RESTART_CYCLES = 220;
  localparam int MARKER_LEAD_SAMPLES = 600;

  // Recovery run. A frame decoded from samples before a disturbance is
  // reported within about four decodes (1,100 samples), so frame counts are
  // taken 2,000 samples after it. The restarted lane must find its station
  // within the cold start figure of the station being back.
  localparam int COLD_START_SAMPLES = 10 * SYMBOL_SAMPLES;
  localparam int OLD_FRAME_SAMPLES = 2000;
  localparam int SMALL_STOP_SAMPLES = 48;
  localparam int BLOCK_SAMPLES = 4 * SYMBOL_SAMPLES;
  localparam int FOLLOW_SLACK_SAMPLES = 4000;
  localparam real CLOCK_STOP_NS = 1.2e6;
  localparam int COLD_WRITE_LEAD = 59188;
  localparam int COLD_WRITE_AFTER = 20000;
  localparam int WRITE_LEAD = 45000;
  localparam int SEQUENCE_CYCLES = 43;
  localparam int ENABLE_PHASES = 32;
  localparam int LEAD_PERIODS = 12;
  localparam int GAP_PERIODS = 12;
  localparam int LONG_GAP_PERIODS = 120;

  // Lane start run. A block that starts about 44,000 samples after the lane's
  // restart is the first that the lane can decode, and the next one ends
  // past the cold start figure. Lanes started together by a hold take
  // stations whose blocks start 70,000 to 122,900 samples after it.
  localparam int START_STATION = 2;
  localparam int WRITE_BLOCK_LEAD = 44273;
  localparam int SOFT_BLOCK_LEAD = 44919;
  localparam int STANDBY_BLOCK_LEAD = 43348;
  localparam int BIST_BLOCK_LEAD = 43546;
  localparam int STANDBY_SAMPLES = 500;
  localparam int JUMP_LEAD_SAMPLES = 40;
  localparam int TOGETHER_BLOCK_LEAD = 88058;
  localparam int ESTIMATE_CHECK_SAMPLES = 40000;

  // A first tracked service leaves at most 22.5 degrees after its phase
  // step, so the third service's error is at most 2^15 tan(22.5 degrees) and
  // CORR of a lane on frequency at most 17/16 of that. Later services pull
  // the phase in and correct less.
  localparam int STEP_CORRECTION_LIMIT = 14421;

  // Parts of the lane start run, selected by +parts
  localparam int PART_WRITE = 1;
  localparam int PART_SOFT_RESET = 2;
  localparam int PART_STANDBY = 4;
  localparam int PART_BIST = 8;
  localparam int PART_TOGETHER_SOFT = 16;
  localparam int PART_TOGETHER_BIST = 32;
  localparam int PART_STEPS = 64;

  // Parts of the recovery run, selected by +parts
  localparam int PART_RESTART = 1;
  localparam int PART_ON_AIR = 2;
  localparam int PART_CLOCK_STOP = 4;
  localparam int PART_ALERT_RETUNE = 8;
  localparam int PART_REENABLE = 16;
  localparam int PART_FIRST_CORRECTION = 32;

  // Pins
  logic clk;
  logic adc_dclk;
  logic [13:0] adc_data;
  logic adc_ovr;
  logic rst_n;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] tuner_gain;
  wire standby;
  wire spi_miso;
  wire irq;
  wire [3:0] alert;
  wire bist_done;
  wire bist_fail;
  wire [3:0] scan_out;

  // Test pins are set by a process of their own, so the chip logic that
  // reads them runs when they change and not after every delay in the bench
  logic test_mode_level;
  logic scan_en_level;
  logic [3:0] scan_in_level;
  event test_pins_set;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
  end

  always @(test_pins_set) begin
    test_mode = test_mode_level;
    scan_en = scan_en_level;
    scan_in = scan_in_level;
  end

  eam_chip dut (
    .adc_data(adc_data),
    .adc_dclk(adc_dclk),
    .adc_ovr(adc_ovr),
    .tuner_gain(tuner_gain),
    .standby(standby),
    .rst_n(rst_n),
    .clk(clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .alert(alert),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A second SPI target on the same SCK, MOSI and MISO, with its own chip
  // select. It shifts out a status byte during the command and then its
  // 16-bit value, each bit from a falling edge, and drives MISO only while
  // selected.
  logic other_cs_n;
  logic [23:0] other_word;
  logic other_drive;
  logic other_bit;
  int other_edges;

  assign spi_miso = other_drive ? other_bit : 1'bz;

  // Board resistor on MISO, a weak driver that every pad overrides. It pulls
  // up with the shared bus and down otherwise. Verilator has two states and
  // resolves two strong drivers as the OR of their values, so an undriven
  // line shows only as the pull's level, and a fight not at all.
  logic miso_pull;

  assign (weak0, weak1) spi_miso = miso_pull;

  always @(negedge other_cs_n) begin
    other_edges = 0;
    other_bit = other_word[23];
    other_drive = 1'b1;
  end

  always @(posedge other_cs_n)
    other_drive = 1'b0;

  always @(negedge spi_sck)
    if (!other_cs_n) begin
      other_edges = other_edges + 1;
      other_bit = (other_edges < 24) ? other_word[23 - other_edges] : 1'b0;
    end

  // Run settings
  string test_name;
  bit shared_bus;
  int parts;
  int bist_cut;
  int seed;
  int adc_ppm;
  int clk_ppm;
  int power_ms;
  real nominal_ns;
  real period_ns;
  real adc_period_ns;
  bit failed;
  int lanes;

  // Stimulus and expectations
  logic [15:0] adc_samples [0:MAX_SAMPLES-1];
  logic [31:0] expected [0:63];
  int sample_count;
  int stations;

  // ADC clock and data
  bit adc_run;
  real adc_half_ns;
  real adc_drive_ns;
  real adc_rise_ns;
  int adc_edges;
  bit stream_on;
  bit stream_loop;
  bit stream_ended;
  int stream_index;
  int ovr_mode;

  // SPI
  real spi_cs_rise_ns;
  real spi_t24_ns;
  bit spi_jitter;
  event spi_edge;
  int spi_edge_number;

  // Register shadow for the RW fields
  logic [15:0] shadow [0:127];

  function automatic string pull_name();
    return miso_pull ? "up" : "down";
  endfunction

  // The line is undriven when it follows the pull both ways. The probe takes
  // 1 ns and leaves the pull as it was.
  task automatic miso_probe(output bit driven, output logic low, output logic high);
    logic pull;
    pull = miso_pull;
    miso_pull = 1'b0;
    #(0.25);
    low = spi_miso;
    miso_pull = 1'b1;
    #(0.25);
    high = spi_miso;
    miso_pull = pull;
    #(0.5);
    driven = (low === high);
  endtask

  // Pass and fail
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    end
    $finish;
  endtask

  // The simulator checks every event or level that a process can wait on at
  // each of its steps, waited on or not, so the bench waits on few of them.
  // The watchdog looks at the time every 0.1 ms instead.
  localparam real WATCHDOG_STEP_NS = 1.0e5;
  real watchdog_ns;
  real watchdog_end_ns;
  bit watchdog_armed;

  task automatic start_watchdog(input real limit_ns);
    watchdog_ns = limit_ns;
    watchdog_end_ns = $realtime + limit_ns;
    watchdog_armed = 1;
  endtask

  initial begin : watchdog
    forever begin
      #(WATCHDOG_STEP_NS);
      if (watchdog_armed && $realtime >= watchdog_end_ns)
        fail($sformatf("watchdog: test %s still running after %0.3f ms", test_name, watchdog_ns / 1.0e6));
    end
  end

  // Pin events timed by the checks
  real standby_rise_ns;
  real bist_done_rise_ns;
  int bist_done_index;

  always @(posedge standby)
    standby_rise_ns = $realtime;

  always @(posedge bist_done) begin
    bist_done_rise_ns = $realtime;
    bist_done_index = stream_index;
  end

  // Core clock, rising at odd multiples of its half period from time 0, so
  // rising edges can be counted from the time alone. At the nominal period
  // the half period is rounded to the time precision. Off nominal it is
  // kept exact and each edge is rounded to the precision, since a rounded
  // half period would move the clock by up to 120 ppm.
  real clk_half_ns;

  initial begin : core_clock
    longint halves;
    wait (clk_half_ns > 0.0);
    halves = 0;
    forever begin
      halves++;
      #(halves * clk_half_ns - $realtime);
      clk = ~clk;
    end
  end

  task automatic cycles(input int count);
    real period;
    real next_rise;
    if (count > 0) begin
      period = 2.0 * clk_half_ns;
      next_rise = clk_half_ns + period * ($floor(($realtime - clk_half_ns + 0.0005) / period) + 1.0);
      #(next_rise + (count - 1) * period - $realtime);
    end
  endtask

  // ADC clock, stopped and started by adc_run between whole periods. The
  // data change after each rising edge, as the board drives them.
  event adc_edge;

  initial begin : adc_clock
    real half;
    real drive;
    adc_dclk = 1'b0;
    forever begin
      wait (adc_run);
      #(adc_half_ns);
      if (adc_run) begin
        half = adc_half_ns;
        drive = adc_drive_ns;
        adc_dclk = 1'b1;
        adc_edges = adc_edges + 1;
        adc_rise_ns = $realtime;
        -> adc_edge;
        #(drive);
        drive_sample();
        #(half - drive);
        adc_dclk = 1'b0;
      end
    end
  end

  // Channel noise on the case's samples, from a generator of its own so that
  // the other random choices do not move. Four uniform terms give nearly
  // Gaussian noise with an rms of 2,364.8 before scaling.
  real noise_rms;
  logic [31:0] noise_state;

  function automatic int noise_sample();
    int sum;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      noise_state = noise_state ^ (noise_state << 13);
      noise_state = noise_state ^ (noise_state >> 17);
      noise_state = noise_state ^ (noise_state << 5);
      sum = sum + int'(noise_state[11:0]);
    end
    return $rtoi((sum - 8190) * noise_rms / 2364.8);
  endfunction

  // Two carriers without symbols, in place of a case. Carrier k runs at
  // tone_turns[k] turns a sample and has amplitude tone_low[k] until sample
  // tone_change of the tone's own count, tone_high[k] from there.
  bit tone_on;
  int tone_index;
  int tone_change;
  real tone_turns [0:1];
  real tone_low [0:1];
  real tone_high [0:1];

  function automatic int tone_sample();
    real sum;
    real turns;
    sum = 0.0;
    for (int k = 0; k < 2; k++) begin
      turns = tone_turns[k] * tone_index;
      turns = turns - $floor(turns);
      sum = sum + ((tone_index < tone_change) ? tone_low[k] : tone_high[k]) * $cos(2.0 * 3.14159265358979 * turns);
    end
    tone_index = tone_index + 1;
    return $rtoi($floor(sum + 0.5));
  endfunction

  function automatic void drive_sample();
    logic [15:0] word;
    int value;
    word = {2'b00, 14'($urandom)};
    if (tone_on)
      word = {2'b00, 14'(tone_sample() + ((noise_rms > 0.0) ? noise_sample() : 0))};
    if (stream_on) begin
      if (stream_index >= sample_count && stream_loop)
        stream_index = 0;
      if (stream_index < sample_count)
        word = adc_samples[stream_index];
      else
        stream_ended = 1;
      stream_index = stream_index + 1;
      if (noise_rms > 0.0) begin
        value = int'($signed(word[13:0])) + noise_sample();
        if (value > 8191 || value < -8192) begin
          word[14] = 1'b1;
          value = (value > 8191) ? 8191 : -8192;
        end
        word[13:0] = 14'(value);
      end
    end
    adc_data = word[13:0];
    case (ovr_mode)
      0: adc_ovr = word[14];
      1: adc_ovr = 1'b0;
      default: adc_ovr = 1'b1;
    endcase
  endfunction

  task automatic adc_set_period(input real period);
    adc_half_ns = period / 2.0;
    adc_drive_ns = (ADC_DRIVE_NS < period * 0.4) ? ADC_DRIVE_NS : period * 0.4;
  endtask

  task automatic adc_stop();
    adc_run = 0;
    #(2.0 * adc_half_ns + 1.0);
  endtask

  // Exactly count rising edges, then the clock stays low
  task automatic adc_pulses(input int count);
    int target;
    target = adc_edges + count;
    adc_run = 1;
    while (adc_edges < target)
      @(adc_edge);
    adc_run = 0;
    #(2.0 * adc_half_ns + 1.0);
  endtask

  task automatic adc_wait_samples(input int count);
    int target;
    target = adc_edges + count;
    while (adc_edges < target)
      @(adc_edge);
  endtask

  // A transfer that test mode interrupts has scan data and clk on its MISO flop
  bit test_mode_in_transfer;

  task automatic set_test_pins(input logic mode, input logic enable, input logic [3:0] data);
    test_mode_level = mode;
    scan_en_level = enable;
    scan_in_level = data;
    if (mode)
      test_mode_in_transfer = 1;
    -> test_pins_set;
  endtask

  // SPI mode 0 transfer of up to 24 clocks; fewer cuts it short
  task automatic spi_xfer(input bit write, input logic [6:0] addr, input logic [15:0] wdata,
                          input int edges, output logic [15:0] rdata);
    logic [23:0] frame;
    real gap;
    bit driven;
    logic low;
    logic high;
    string kind;
    kind = write ? "write" : "read";
    frame = {write, addr, wdata};
    rdata = 16'h0000;
    gap = CS_GAP_NS - ($realtime - spi_cs_rise_ns);
    if (gap > 0.0)
      #(gap);
    if (spi_jitter)
      #($urandom_range(0, 999) * period_ns / 1000.0);
    if (spi_miso !== miso_pull)
      fail($sformatf("spi_miso reads %b with spi_cs_n high and the board pulling it %s",
                     spi_miso, pull_name()));
    spi_mosi = frame[23];
    spi_cs_n = 1'b0;
    test_mode_in_transfer = (test_mode !== 1'b0);
    reset_in_transfer = (rst_n !== 1'b1);
    for (int k = 1; k <= edges; k++) begin
      #(((k == 1) ? SPI_HALF_NS : SPI_HALF_NS - MOSI_DELAY_NS) - 1.0);
      miso_probe(driven, low, high);
      if (other_drive)
        fail($sformatf("the other SPI target drives MISO at rising edge %0d of a transfer with the chip", k));
      if (!test_mode_in_transfer && !reset_in_transfer && !driven)
        fail($sformatf("spi_miso is undriven at rising edge %0d of a %s of 0x%02h with spi_cs_n low (%b pulled down, %b pulled up)",
                       k, kind, addr, low, high));
      if (!write && k >= 9)
        rdata = {rdata[14:0], spi_miso === 1'b1};
      else if (!test_mode_in_transfer && !reset_in_transfer && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b at rising edge %0d of a %s of 0x%02h, where no read value is shifted",
                       spi_miso, k, kind, addr));
      spi_sck = 1'b1;
      if (k == 24)
        spi_t24_ns = $realtime;
      if (k == 8 || k == 24) begin
        spi_edge_number = k;
        -> spi_edge;
      end
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
      #(MOSI_DELAY_NS);
      if (k < 24)
        spi_mosi = frame[23 - k];
    end
    #(SPI_HALF_NS - MOSI_DELAY_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_ns = $realtime;
  endtask

  // While rst_n is low the chip leaves MISO undriven, in a transfer too
  bit reset_in_transfer;

  always @(negedge rst_n)
    reset_in_transfer = 1;

  // Host transfer with the other target while the chip's spi_cs_n stays high.
  // MOSI carries a write of standby, which the chip must ignore.
  task automatic other_xfer(input logic [23:0] word, input string when);
    logic [23:0] frame;
    logic [23:0] rdata;
    real gap;
    frame = {1'b1, CONTROL, 16'h0002};
    other_word = word;
    rdata = 24'h000000;
    gap = CS_GAP_NS - ($realtime - spi_cs_rise_ns);
    if (gap > 0.0)
      #(gap);
    spi_mosi = frame[23];
    other_cs_n = 1'b0;
    for (int k = 1; k <= 24; k++) begin
      #((k == 1) ? SPI_HALF_NS : SPI_HALF_NS - MOSI_DELAY_NS);
      if (spi_miso !== other_bit)
        fail($sformatf("%s: MISO reads %b at rising edge %0d of a read of the other SPI target, which sends %b (spi_cs_n %b, rst_n %b)",
                       when, spi_miso, k, other_bit, spi_cs_n, rst_n));
      rdata = {rdata[22:0], spi_miso};
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
      #(MOSI_DELAY_NS);
      if (k < 24)
        spi_mosi = frame[23 - k];
    end
    #(SPI_HALF_NS - MOSI_DELAY_NS);
    other_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_ns = $realtime;
    if (rdata !== word)
      fail($sformatf("%s: the other SPI target read as 0x%06h, it sent 0x%06h", when, rdata, word));
  endtask

  // The pad lets go of MISO within MISO_RELEASE_NS of spi_cs_n rising
  task automatic expect_miso_released(input string when);
    bit driven;
    logic low;
    logic high;
    if ($realtime < spi_cs_rise_ns + MISO_RELEASE_NS)
      #(spi_cs_rise_ns + MISO_RELEASE_NS - $realtime);
    if (spi_miso !== miso_pull)
      fail($sformatf("%s: MISO reads %b with spi_cs_n %b, rst_n %b and the board pulling it %s, so the chip drives it",
                     when, spi_miso, spi_cs_n, rst_n, pull_name()));
    miso_probe(driven, low, high);
    if (driven)
      fail($sformatf("%s: MISO reads %b pulled down and %b pulled up with spi_cs_n %b and rst_n %b, so the chip drives it",
                     when, low, high, spi_cs_n, rst_n));
  endtask

  // Rising edge 8 or 24 of the next transfer
  task automatic spi_edge_wait(input int number);
    do
      @(spi_edge);
    while (spi_edge_number != number);
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [15:0] value);
    logic [15:0] unused;
    spi_xfer(1'b1, addr, value, 24, unused);
    if (addr == CONTROL)
      hold_control(value);
  endtask

  // Block lock is a marker seen since the acquisition, so no LANE_STATUS
  // read may show it without the timing lock
  task automatic reg_read(input logic [6:0] addr, output logic [15:0] value);
    spi_xfer(1'b0, addr, 16'h0000, 24, value);
    if (addr >= 7'h10 && addr[2:0] == 3'(LANE_STATUS) && value[1:0] == 2'b10)
      fail($sformatf("LANE_STATUS at 0x%02h reads 0x%04h, block locked without timing lock", addr, value));
  endtask

  task automatic expect_reg(input logic [6:0] addr, input logic [15:0] want, input string what);
    logic [15:0] value;
    reg_read(addr, value);
    if (value !== want)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, addr, value, want));
  endtask

  // The write's 24th rising edge lands at the given time
  task automatic reg_write_at(input real t24, input logic [6:0] addr, input logic [15:0] value);
    real start;
    bit jitter;
    start = t24 - SPI_HALF_NS - 46.0 * SPI_HALF_NS;
    if (start < $realtime || start - spi_cs_rise_ns < CS_GAP_NS)
      fail("bench: a timed SPI write was scheduled too late");
    #(start - $realtime);
    jitter = spi_jitter;
    spi_jitter = 0;
    reg_write(addr, value);
    spi_jitter = jitter;
  endtask

  function automatic logic [6:0] station_reg(input int station, input int offset);
    return 7'(8'h10 + 8 * station + offset);
  endfunction

  // Register map
  function automatic bit mapped(input int addr);
    return addr <= 'h0B || (addr >= 'h10 && addr < 'h10 + 8 * lanes);
  endfunction

  function automatic logic [15:0] reset_value(input int addr);
    case (addr)
      'h00: return 16'hEA01;
      'h02: return 16'(lanes);
      'h0B: return 16'h0008;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit is_rw(input int addr);
    return addr == CONTROL || addr == IRQ_MASK
      || (addr >= 'h10 && addr < 'h10 + 8 * lanes && (addr - 'h10) % 8 <= LANE_CTRL);
  endfunction

  function automatic logic [15:0] rw_mask(input int addr);
    if (addr == CONTROL)
      return 16'h00F6;
    if (addr == IRQ_MASK)
      return 16'h013F;
    if ((addr - 'h10) % 8 == LANE_CTRL)
      return 16'h0001;
    return 16'hFFFF;
  endfunction

  task automatic shadow_write(input logic [6:0] addr, input logic [15:0] value);
    reg_write(addr, value);
    shadow[addr] = value & rw_mask(addr);
  endtask

  // IRQ_MASK bits of absent stations may be kept or dropped
  function automatic bit rw_matches(input int addr, input logic [15:0] value, input logic [15:0] want);
    logic [15:0] absent;
    if (addr != IRQ_MASK)
      return value === want;
    absent = 16'h003F & ~16'((1 << lanes) - 1);
    return (value & ~absent) === (want & ~absent) && ((value & absent) === 16'h0000 || (value & absent) === (want & absent));
  endfunction

  task automatic check_registers(input bit with_unmapped, input bit rw_from_shadow, input string when);
    logic [15:0] value;
    logic [15:0] want;
    for (int addr = 0; addr < 128; addr++) begin
      if (!with_unmapped && !mapped(addr))
        continue;
      want = (rw_from_shadow && is_rw(addr)) ? shadow[addr] : reset_value(addr);
      if (addr == AGC_STATUS)
        want = {12'h000, tuner_gain};
      reg_read(7'(addr), value);
      if (!rw_matches(addr, value, want))
        fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", when, addr, value, want));
    end
  endtask

  task automatic check_rw_registers(input string when);
    logic [15:0] value;
    for (int addr = 0; addr < 128; addr++) begin
      if (!is_rw(addr))
        continue;
      reg_read(7'(addr), value);
      if (!rw_matches(addr, value, shadow[addr]))
        fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", when, addr, value, shadow[addr]));
    end
  endtask

  task automatic clear_shadow();
    for (int addr = 0; addr < 128; addr++)
      shadow[addr] = 16'h0000;
  endtask

  // Output pins
  task automatic check_outputs_low(input string when);
    if (tuner_gain !== 4'd8 || {standby, irq, alert, bist_done, bist_fail, scan_out} !== 12'd0)
      fail($sformatf("outputs not at their reset levels %s: tuner_gain %b standby %b irq %b alert %b bist_done %b bist_fail %b scan_out %b",
                     when, tuner_gain, standby, irq, alert, bist_done, bist_fail, scan_out));
    if (spi_miso !== miso_pull)
      fail($sformatf("%s: MISO reads %b with spi_cs_n %b, rst_n %b and the board pulling it %s, so the chip drives it",
                     when, spi_miso, spi_cs_n, rst_n, pull_name()));
  endtask

  task automatic check_outputs_idle(input string when);
    if (tuner_gain !== 4'd8 || {standby, irq, alert, bist_done, bist_fail, scan_out} !== 12'd0)
      fail($sformatf("outputs not at their reset levels %s: tuner_gain %b standby %b irq %b alert %b bist_done %b bist_fail %b scan_out %b",
                     when, tuner_gain, standby, irq, alert, bist_done, bist_fail, scan_out));
    if (spi_miso !== miso_pull)
      fail($sformatf("%s: MISO reads %b with spi_cs_n %b, rst_n %b and the board pulling it %s, so the chip drives it",
                     when, spi_miso, spi_cs_n, rst_n, pull_name()));
  endtask

  // rst_n low for the given time; outputs are low throughout
  task automatic apply_reset(input real low_ns);
    rst_n = 1'b0;
    #(20.0);
    check_outputs_low("20 ns after rst_n fell");
    #(low_ns - 21.0);
    check_outputs_low("at the end of rst_n");
    #(1.0);
    rst_n = 1'b1;
    clear_shadow();
  endtask

  // Register access in the first cycle after rst_n rises
  task automatic first_access(input string when);
    logic [15:0] value;
    bit jitter;
    jitter = spi_jitter;
    spi_jitter = 0;
    reg_read(CHIP_ID, value);
    spi_jitter = jitter;
    if (value !== 16'hEA01)
      fail($sformatf("%s: CHIP_ID read at once after the reset gives 0x%04h", when, value));
    reg_write(IRQ_MASK, 16'h0101);
    expect_reg(IRQ_MASK, 16'h0101, when);
    reg_write(IRQ_MASK, 16'h0000);
  endtask

  task automatic power_on_reset();
    logic [15:0] info;
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    #(RESET_NS);
    check_outputs_low("at the end of the power-on reset");
    rst_n = 1'b1;
    clear_shadow();
    cycles(4);
    check_outputs_idle("after the power-on reset");
    expect_reg(CHIP_ID, 16'hEA01, "chip identifier");
    reg_read(CHIP_INFO, info);
    lanes = info;
    if (lanes < 2 || lanes > 6)
      fail($sformatf("CHIP_INFO gives %0d lanes", lanes));
  endtask

  // Test inputs
  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expected);
    stations = expected[0];
    sample_count = expected[1];
    if (stations < 1 || stations > 6)
      fail($sformatf("tests/cases/%s.expect.hex gives %0d stations", name, stations));
    if (sample_count < 1 || sample_count > MAX_SAMPLES)
      fail($sformatf("tests/cases/%s.expect.hex gives %0d samples", name, sample_count));
    for (int i = 0; i < sample_count; i++)
      adc_samples[i] = 16'hFFFF;
    $readmemh({"tests/cases/", name, ".adc.hex"}, adc_samples, 0, sample_count - 1);
    for (int i = 0; i < sample_count; i++)
      if (adc_samples[i][15] !== 1'b0)
        fail($sformatf("tests/cases/%s.adc.hex has no good sample %0d of %0d", name, i, sample_count));
  endtask

  function automatic logic [31:0] station_word(input int station, input int index);
    return expected[8 + 8 * station + index];
  endfunction

  real lane_enable_ns [0:5];

  task automatic configure_stations(input int first);
    for (int n = 0; n < stations; n++) begin
      int i;
      i = (first + n) % stations;
      shadow_write(station_reg(i, FREQ_HI), station_word(i, 0) >> 16);
      shadow_write(station_reg(i, FREQ_LO), station_word(i, 0) & 32'hFFFF);
      shadow_write(station_reg(i, LANE_CTRL), 16'h0001);
      lane_enable_ns[i] = spi_t24_ns;
    end
    check_rw_registers("station set-up");
  endtask

  // Lanes set up from the short case, its samples streamed in a loop
  bit short_loaded;

  task automatic traffic_start();
    if (!short_loaded)
      load_case("short");
    short_loaded = 1;
    if (stations > lanes)
      fail("the short case has more stations than the chip has lanes");
    configure_stations(0);
    ovr_mode = 1;
    stream_loop = 1;
    stream_index = 0;
    stream_on = 1;
    adc_run = 1;
  endtask

  // Drops counted while adc_dclk outruns the read side (one word per 30 cycles or a little more)
  task automatic fifo_burst_check(input int edges, input int fast_cycles, input string when);
    logic [15:0] lost_start;
    logic [15:0] lost_end;
    int drops;
    int span;
    int low;
    int high;
    adc_stop();
    #(40.0 * 30.0 * period_ns);
    reg_read(SAMPLES_LOST, lost_start);
    adc_set_period(fast_cycles * period_ns);
    adc_pulses(edges);
    adc_set_period(adc_period_ns);
    #(40.0 * 30.0 * period_ns);
    reg_read(SAMPLES_LOST, lost_end);
    adc_run = 1;
    drops = 16'(lost_end - lost_start);
    span = (edges - 1) * fast_cycles;
    low = edges - (span / 30 + 1) - 8 - 1;
    high = edges - (span / 34) - 6 + 1;
    $display("%s: %0d fast ADC words, %0d dropped (%0d to %0d expected)", when, edges, drops, low, high);
    if (drops < low || drops > high)
      fail($sformatf("%s: %0d of %0d ADC words at one per %0d cycles were dropped, expected %0d to %0d",
                     when, drops, edges, fast_cycles, low, high));
  endtask

  // AGC windows show which over-range samples reached the core
  task automatic agc_expect_steady(input int samples, input string when);
    logic [3:0] start;
    int target;
    start = tuner_gain;
    target = adc_edges + samples;
    while (adc_edges < target && tuner_gain === start)
      @(adc_edge);
    if (tuner_gain !== start)
      fail($sformatf("%s: tuner_gain moved from %0d to %0d, so over-range samples reached the AGC", when, start, tuner_gain));
  endtask

  task automatic agc_expect_step_down(input int samples, input string when);
    logic [3:0] start;
    int target;
    start = tuner_gain;
    target = adc_edges + samples;
    while (adc_edges < target && tuner_gain === start)
      @(adc_edge);
    if (tuner_gain !== start - 4'd1)
      fail($sformatf("%s: tuner_gain is %0d after %0d over-range samples, expected a step down from %0d",
                     when, tuner_gain, samples, start));
    expect_reg(AGC_STATUS, 16'(tuner_gain), when);
  endtask

  // Random start state: register contents, ADC rate and over-range, a BIST in progress if asked
  task automatic random_state(input bit allow_bist);
    logic [15:0] value;
    int ppm;
    for (int i = 0; i < lanes; i++) begin
      shadow_write(station_reg(i, FREQ_HI), 16'($urandom));
      shadow_write(station_reg(i, FREQ_LO), 16'($urandom));
      shadow_write(station_reg(i, LANE_CTRL), 16'($urandom_range(0, 1)));
    end
    shadow_write(IRQ_MASK, 16'($urandom) & 16'h013F);
    value = 16'($urandom) & 16'h00F6;
    shadow_write(CONTROL, value);
    ovr_mode = $urandom_range(0, 2);
    ppm = $urandom_range(0, 600);
    adc_set_period(adc_period_ns * (1.0 + (ppm - 300) * 1.0e-6));
    adc_wait_samples($urandom_range(1, 64));
    if (allow_bist && $urandom_range(0, 2) == 0) begin
      reg_write(CONTROL, value | 16'h0008);
      cycles($urandom_range(1, 9000));
    end
  endtask

  // Station checks after its first good frame
  task automatic check_irq_pin(input logic [15:0] status, input logic [15:0] mask, input string when);
    if (irq !== |(status & mask & 16'h013F))
      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%04h and IRQ_MASK 0x%04h", when, irq, status, mask));
  endtask

  task automatic check_irq_bit(input int station, input bit rose, input bit may_rise, input logic [15:0] mask, input string when);
    logic [15:0] status;
    logic [15:0] cleared;
    reg_read(IRQ_STATUS, status);
    if (!may_rise && status[station] !== rose)
      fail($sformatf("%s: IRQ_STATUS 0x%04h, bit %0d should be %b", when, status, station, rose));
    check_irq_pin(status, mask, when);
    if (status[station]) begin
      reg_write(IRQ_MASK, mask & ~(16'h0001 << station));
      check_irq_pin(status, mask & ~(16'h0001 << station), {when, " with the station masked"});
      reg_write(IRQ_MASK, mask);
      check_irq_pin(status, mask, {when, " unmasked again"});
      reg_write(IRQ_STATUS, 16'h0001 << station);
      reg_read(IRQ_STATUS, cleared);
      if (cleared[station] !== 1'b0 || (cleared & status & ~(16'h0001 << station)) !== (status & ~(16'h0001 << station)))
        fail($sformatf("%s: IRQ_STATUS 0x%04h after clearing bit %0d of 0x%04h", when, cleared, station, status));
      check_irq_pin(cleared, mask, {when, " after the clear"});
    end
  endtask

  task automatic check_alert(input int station, input bit flag, input string when);
    logic [15:0] value;
    reg_read(ALERT, value);
    if (value[station] !== flag)
      fail($sformatf("%s: ALERT 0x%04h, bit %0d should be %b", when, value, station, flag));
    if (station < 4 && alert[station] !== flag)
      fail($sformatf("%s: alert[%0d] pin is %b, expected %b", when, station, alert[station], flag));
  endtask

  task automatic check_frame(input int lane, input logic [15:0] id, input bit flag, input logic [6:0] category,
                             input logic [15:0] info, input string when);
    logic [15:0] value;
    reg_read(station_reg(lane, SIS_ID), value);
    if (value !== id)
      fail($sformatf("%s: SIS_ID 0x%04h, expected 0x%04h", when, value, id));
    if (info[0] !== flag || info[7:1] !== category || info[15:8] == 8'd0)
      fail($sformatf("%s: SIS_INFO 0x%04h, expected alert %b and category %0d", when, info, flag, category));
  endtask

  task automatic check_freq(input int lane, input logic [31:0] word, input string when);
    logic [15:0] high;
    logic [15:0] low;
    reg_read(station_reg(lane, FREQ_HI), high);
    reg_read(station_reg(lane, FREQ_LO), low);
    if ({high, low} !== word)
      fail($sformatf("%s: FREQ reads 0x%04h%04h, the host wrote 0x%08h", when, high, low, word));
  endtask

  task automatic read_correction(input int lane, output logic [31:0] correction);
    logic [15:0] high;
    logic [15:0] low;
    reg_read(station_reg(lane, CORR_HI), high);
    reg_read(station_reg(lane, CORR_LO), low);
    correction = {high, low};
  endtask

  task automatic check_station(input int i, input logic [15:0] info, input logic [15:0] mask);
    string when;
    logic [15:0] value;
    logic [31:0] correction;
    bit flag;
    int offset;
    when = $sformatf("station %0d", i);
    flag = 1'((info[15:8] == 8'd1) ? station_word(i, 5) : station_word(i, 2));
    check_frame(i, 16'(station_word(i, 1)), flag, 7'(station_word(i, 3)), info, when);
    reg_read(station_reg(i, LANE_STATUS), value);
    if (value[2:0] !== 3'b111)
      fail($sformatf("%s: LANE_STATUS 0x%04h after a good frame", when, value));
    check_alert(i, flag, when);
    check_irq_bit(i, flag, 1'b0, mask, when);
    check_alert(i, flag, {when, " after the interrupt clear"});
    offset = station_word(i, 6);
    if (offset != 0) begin
      read_correction(i, correction);
      $display("%s: carrier offset %0d Hz, loop correction %0d", when, offset, $signed(correction));
      if (correction == 0 || correction[31] != (offset < 0))
        fail($sformatf("%s: carrier offset %0d Hz but CORR reads 0x%08h", when, offset, correction));
      check_freq(i, station_word(i, 0), {when, " with a loop correction"});
    end
  endtask

  task automatic bist_wait(input string when);
    real start;
    start = $realtime;
    while (bist_done_rise_ns <= start && $realtime < start + BIST_LIMIT * period_ns)
      cycles(1);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("%s: bist_done %b bist_fail %b after BIST", when, bist_done, bist_fail));
  endtask

  task automatic bist_run(input string when);
    reg_write(CONTROL, 16'h0008);
    bist_wait(when);
    reg_write(IRQ_STATUS, 16'h0100);
  endtask

  // Lane 2 disabled at points spread over an output period and in each cycle
  // around its first ring write after a soft reset, then a soft reset and
  // sometimes BIST while its clock is gated off
  task automatic gated_lane_resets(input logic [31:0] word, input int spread, input int window, input int final_offset, input bit with_bist);
    int first;
    int offset;
    bit last;
    logic [15:0] value;
    logic [31:0] correction;
    string when;

    reg_write(station_reg(2, FREQ_HI), word[31:16]);
    reg_write(station_reg(2, FREQ_LO), word[15:0]);
    reg_write(station_reg(2, LANE_CTRL), 16'h0001);
    for (int n = 0; n <= spread + window; n++) begin
      last = (n == spread + window);
      if (n < spread)
        offset = OUTPUT_CYCLES * n / spread + 400;
      else if (!last)
        offset = GATED_WRITE_OFFSET + 6 - window + (n - spread);
      else
        offset = final_offset;
      when = $sformatf("lane 2 disabled %0d cycles after its 80th sample", offset);

      // The soft reset with adc_dclk stopped leaves the FIFO empty, so the
      // lane counts its samples from the next edge
      adc_stop();
      reg_write(CONTROL, 16'h0001);
      first = adc_edges;
      adc_run = 1;
      while (adc_edges < first + 80)
        @(adc_edge);
      reg_write_at(adc_rise_ns + offset * period_ns, station_reg(2, LANE_CTRL), 16'h0000);

      adc_wait_samples(4);
      reg_write(CONTROL, 16'h0001);
      if (with_bist && (last || (offset >= GATED_WRITE_OFFSET - 3 && offset <= GATED_WRITE_OFFSET + 3)))
        bist_run(when);
      if (last)
        break;
      reg_write(station_reg(2, LANE_CTRL), 16'h0001);
      reg_read(station_reg(2, LANE_STATUS), value);
      read_correction(2, correction);
      if (value !== 16'h0000 || correction !== 32'd0)
        fail($sformatf("%s: LANE_STATUS 0x%04h and CORR 0x%08h after the soft reset", when, value, correction));
    end
    expect_reg(IRQ_STATUS, 16'h0000, "after the gated lane resets");
  endtask

  // Lane 3 disabled while its first sample pair is computed holds the pair
  // and the samples that followed, and writes the pair when enabled again
  task automatic held_lane_disable(input logic [31:0] word);
    int first;
    reg_write(station_reg(3, FREQ_HI), word[31:16]);
    reg_write(station_reg(3, FREQ_LO), word[15:0]);
    reg_write(station_reg(3, LANE_CTRL), 16'h0001);
    adc_stop();
    reg_write(CONTROL, 16'h0001);
    first = adc_edges;
    adc_run = 1;
    while (adc_edges < first + 80)
      @(adc_edge);
    reg_write_at(adc_rise_ns + HELD_OFFSET * period_ns, station_reg(3, LANE_CTRL), 16'h0000);
  endtask

  // Stream index at a time, while adc_dclk runs
  function automatic int index_at(input real time_ns);
    return stream_index + $rtoi($ceil((time_ns - adc_rise_ns) / adc_period_ns));
  endfunction

  // Holds of the datapath. A lane restarts at its FREQ_LO or LANE_CTRL write
  // and at the end of every hold (rst_n, a soft reset 18 cycles after its
  // write, standby, BIST), and its samples then start again with the FIFO's
  // first word, from one sample before the end to four after it.
  localparam int SOFT_RESET_CYCLES = 18;
  localparam int HOLD_EARLY_SAMPLES = 1;
  localparam int HOLD_LATE_SAMPLES = 4;
  localparam int RESTART_CYCLES = 100;

  real hold_end_ns;
  bit hold_standby;
  bit hold_bist;

  always @(posedge rst_n) begin
    hold_standby = 0;
    hold_bist = 0;
    hold_end_ns = $realtime;
  end

  always @(posedge bist_done)
    if (hold_bist) begin
      hold_bist = 0;
      if (!hold_standby)
        hold_end_ns = $realtime;
    end

  task automatic hold_control(input logic [15:0] value);
    if (!value[1] && !hold_bist && !value[3]) begin
      if (value[0])
        hold_end_ns = spi_t24_ns + SOFT_RESET_CYCLES * period_ns;
      else if (hold_standby)
        hold_end_ns = spi_t24_ns;
    end
    hold_standby = value[1];
    if (value[3])
      hold_bist = 1;
  endtask

  function automatic bit restarted_by_hold(input int lane);
    return hold_end_ns > lane_enable_ns[lane];
  endfunction

  function automatic real restart_ns(input int lane);
    return restarted_by_hold(lane) ? hold_end_ns : lane_enable_ns[lane];
  endfunction

  // Index of the lane's start, at the latest
  function automatic int start_index(input int lane);
    return index_at(restart_ns(lane) + (restarted_by_hold(lane) ? HOLD_LATE_SAMPLES * adc_period_ns : 0.0) + RESTART_CYCLES * period_ns);
  endfunction

  // An enabled lane's samples are counted from its enable or from the end of
  // a hold. Pair m is written from 80m + 79 - held samples after it plus 916
  // cycles, and the search after the lock's pair takes 1,264 more. The lock
  // comes LOCK_PAIRS pairs after the start, plus ESTIMATE_PAIRS where the
  // carrier estimate is loaded. A stale sample brings the lock one output
  // period early, and a lost one brings it one period late.
  function automatic real restart_lock_ns(input int lane, input int held, input int pairs, input bit late);
    real base;
    base = restart_ns(lane);
    if (restarted_by_hold(lane))
      base = base + (late ? HOLD_LATE_SAMPLES : -HOLD_EARLY_SAMPLES) * adc_period_ns;
    if (!late)
      base = base - WRITE_SPREAD_CYCLES * period_ns;
    return base + (LOCK_SAMPLE_CYCLES - 6) * period_ns + (80 * (pairs + LOCK_PAIRS) - 1 - held) * adc_period_ns;
  endfunction

  // A station's carrier in its lane: its offset less f x e for an ADC clock
  // e fast
  function automatic real lane_offset_hz(input int station);
    return $signed(station_word(station, 6)) - adc_ppm * 1.0e-6 * station_word(station, 0) * 3720937.5 / 4294967296.0;
  endfunction

  function automatic int estimate_pairs(input int station);
    real offset;
    offset = lane_offset_hz(station);
    return (offset >= ESTIMATE_MIN_HZ || offset <= -ESTIMATE_MIN_HZ) ? ESTIMATE_PAIRS : 0;
  endfunction

  // CORR at the lock holds the carrier estimate alone, since a lane's first
  // tracked service steps its phase and changes no correction. A station on
  // frequency is never loaded. An estimate that leaves 7.6 Hz or more is
  // loaded again by the next one, which is accurate at so small an offset.
  task automatic check_estimate(input int lane, input string when);
    logic [31:0] correction;
    real error_hz;
    read_correction(lane, correction);
    error_hz = $signed(correction) * CORRECTION_HZ - lane_offset_hz(lane);
    $display("%s: lane %0d CORR %0d (%0.2f Hz) at its lock, the carrier is %0.2f Hz off in the lane",
             when, lane, $signed(correction), $signed(correction) * CORRECTION_HZ, lane_offset_hz(lane));
    if (estimate_pairs(lane) == 0 ? correction !== 32'd0 : (error_hz >= ESTIMATE_MIN_HZ || error_hz <= -ESTIMATE_MIN_HZ))
      fail($sformatf("%s: lane %0d reads CORR 0x%08h (%0.2f Hz) at its lock, with its carrier %0.2f Hz off in the lane",
                     when, lane, correction, $signed(correction) * CORRECTION_HZ, lane_offset_hz(lane)));
  endtask

  task automatic check_restart_lock(input int lane, input int held, input int pairs, input int slack, input string when);
    logic [15:0] value;
    real earliest;
    real latest;
    earliest = restart_lock_ns(lane, held, pairs, 0);
    latest = restart_lock_ns(lane, held, pairs, 1);
    reg_read(station_reg(lane, LANE_STATUS), value);
    while (value[0] !== 1'b1) begin
      if ($realtime > latest + slack * period_ns)
        fail($sformatf("%s: lane %0d has no timing lock %0d cycles after its latest time, %0d samples after its restart",
                       when, lane, slack, int'(($realtime - restart_ns(lane)) / adc_period_ns)));
      reg_read(station_reg(lane, LANE_STATUS), value);
    end
    $display("%s: lane %0d timing locked %0d samples after its restart, by %0d cycles after its earliest time",
             when, lane, int'(($realtime - restart_ns(lane)) / adc_period_ns), int'(($realtime - earliest) / period_ns));
    if ($realtime < earliest)
      fail($sformatf("%s: lane %0d timing locked %0d cycles before its earliest time, so it used samples from before its restart",
                     when, lane, int'((earliest - $realtime) / period_ns)));
  endtask

  // Loop correction of a lane tracked for 12 symbols against its carrier offset
  int loop_checks;
  int loop_worst;
  int tracked_from [0:5];

  task automatic check_loop(input int lane, input int offset_hz);
    logic [15:0] status;
    logic [31:0] correction;
    int error;
    reg_read(station_reg(lane, LANE_STATUS), status);
    if (status[0] !== 1'b1)
      tracked_from[lane] = -1;
    else if (tracked_from[lane] < 0)
      tracked_from[lane] = stream_index;
    if (tracked_from[lane] >= 0 && stream_index >= tracked_from[lane] + LOOP_SETTLE_SAMPLES) begin
      read_correction(lane, correction);
      error = $signed(correction) - $rtoi(offset_hz / CORRECTION_HZ);
      loop_checks++;
      if (error > loop_worst || -error > loop_worst)
        loop_worst = (error < 0) ? -error : error;
      if (error > LOOP_TOLERANCE || error < -LOOP_TOLERANCE)
        fail($sformatf("lane %0d: CORR 0x%08h at sample %0d, %0d counts from its carrier offset of %0d Hz after %0d symbols of tracking (%0d allowed)",
                       lane, correction, stream_index, error, offset_hz, (stream_index - tracked_from[lane]) / SYMBOL_SAMPLES, LOOP_TOLERANCE));
    end
  endtask

  // A restart in the FFT of a marker symbol still lets the pass write its
  // soft values, so SYMBOL_CYCLES takes that service's length
  task automatic marker_restart(input int lane, input string when);
    logic [15:0] status;
    logic [15:0] value;
    logic [31:0] correction;
    real restart_ns;
    reg_read(station_reg(lane, LANE_STATUS), status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("%s: LANE_STATUS of lane %0d reads 0x%04h before the restart", when, lane, status));
    reg_read(SYMBOL_CYCLES, value);
    if (value != SERVICE_CYCLES)
      fail($sformatf("%s: SYMBOL_CYCLES reads %0d before the restart, expected %0d", when, value, SERVICE_CYCLES));
    reg_write(SYMBOL_CYCLES, 16'h0000);
    while (stream_index < MARKER_GRANT_SAMPLE - 16)
      @(adc_edge);
    restart_ns = adc_rise_ns + 16.0 * adc_period_ns + MARKER_RESTART_CYCLES * period_ns;
    reg_write_at(restart_ns, station_reg(lane, LANE_CTRL), shadow[station_reg(lane, LANE_CTRL)]);
    #((SERVICE_CYCLES + 300) * period_ns);
    reg_read(SYMBOL_CYCLES, value);
    if (value != SERVICE_CYCLES)
      fail($sformatf("%s: SYMBOL_CYCLES reads %0d, expected %0d from the restarted pass that wrote its soft values",
                     when, value, SERVICE_CYCLES));
    read_correction(lane, correction);
    reg_read(station_reg(lane, LANE_STATUS), status);
    if (correction !== 32'd0 || status[2:0] !== 3'b000)
      fail($sformatf("%s: CORR 0x%08h and LANE_STATUS 0x%04h of lane %0d after the write", when, correction, status, lane));
  endtask

  // Workload: four stations from a cold start, then a retune of lane 0
  task automatic run_workload();
    int predicted;
    int retune_at;
    int retune_index;
    int deadline;
    int next;
    int poll_at;
    int offsets;
    int start_at [0:5];
    bit seen [0:5];
    bit retuned;
    bit fifth_seen;
    bit old_flag;
    bit lock_checked;
    int lock_check_index;
    bit marker_restarted;
    int window_index;
    string skipped;
    logic [15:0] info [0:5];
    logic [15:0] mask;
    logic [15:0] value;
    logic [15:0] status;
    logic [31:0] correction;

    load_case("workload");
    predicted = expected[2];
    retune_at = expected[3];
    start_watchdog(sample_count * adc_period_ns + 20.0e6);
    power_on_reset();
    if (stations > lanes)
      fail($sformatf("the workload has %0d stations for %0d lanes", stations, lanes));
    offsets = 0;
    loop_checks = 0;
    loop_worst = 0;
    for (int i = 0; i < stations; i++) begin
      seen[i] = 0;
      tracked_from[i] = -1;
      if (station_word(i, 6) != 0)
        offsets++;
    end
    if (offsets == 0)
      fail("the workload has no station with a carrier offset");
    if (retune_at + RETUNE_SAMPLES > sample_count)
      $display("note: the workload ends %0d samples after the retune", sample_count - retune_at);

    lock_checked = !(lanes > 3 && stations > 3);
    if (!lock_checked)
      gated_lane_resets(station_word(2, 0), 0, 8, HELD_OFFSET, 0);

    // BIST as at power-up, so every memory starts from the March pattern
    reg_write(CONTROL, 16'h0008);
    bist_wait("BIST before the stream");
    expect_reg(BIST_FAIL_MAP, 16'h0000, "BIST before the stream");
    reg_read(BIST_CYCLES, value);
    $display("FIGURE bist_cycles %0d", value);
    if (value == 0 || value >= BIST_LIMIT)
      fail($sformatf("BIST before the stream: BIST_CYCLES is %0d", value));
    reg_write(IRQ_STATUS, 16'h0100);

    if (!lock_checked) begin
      held_lane_disable(station_word(3, 0));
      configure_stations(2);
    end else begin
      configure_stations(0);
    end
    mask = 16'((1 << stations) - 1);
    reg_write(IRQ_MASK, mask);
    ovr_mode = 0;
    stream_loop = 0;
    stream_index = 0;
    stream_on = 1;
    lock_check_index = int'((restart_lock_ns(3, HELD_SAMPLES, estimate_pairs(3), 0) - $realtime) / adc_period_ns) - 3 * 80;

    // Deadlines count from sample 0 or from a later start
    for (int i = 0; i < stations; i++) begin
      start_at[i] = start_index(i);
      if (start_at[i] < 0)
        start_at[i] = 0;
      $display("station %0d: lane started by sample %0d", i, start_at[i]);
    end
    window_index = (power_ms > 0) ? int'(power_ms * 1.0e6 / adc_period_ns) : sample_count + 1;

    retuned = 0;
    marker_restarted = !(lanes > 3 && stations > 3 && adc_ppm == 0 && clk_ppm == 0);
    fifth_seen = 0;
    retune_index = 0;
    poll_at = POLL_SAMPLES;
    forever begin
      next = poll_at;
      for (int i = 0; i < stations; i++)
        if (!seen[i] && start_at[i] + station_word(i, 4) < next)
          next = start_at[i] + station_word(i, 4);
      if (!retuned && retune_at < next)
        next = retune_at;
      if (retuned && retune_index + RETUNE_SAMPLES < next)
        next = retune_index + RETUNE_SAMPLES;
      if (!lock_checked && lock_check_index < next)
        next = lock_check_index;
      if (!marker_restarted && MARKER_GRANT_SAMPLE - MARKER_LEAD_SAMPLES < next)
        next = MARKER_GRANT_SAMPLE - MARKER_LEAD_SAMPLES;
      if (window_index < next)
        next = window_index;
      while (stream_index < next && !stream_ended)
        @(adc_edge);
      if (stream_ended)
        fail($sformatf("the workload's %0d samples ran out", sample_count));
      if (stream_index >= poll_at)
        poll_at = stream_index + POLL_SAMPLES;

      // Lane 3 restarted in the FFT of its last marker symbol
      if (!marker_restarted && stream_index >= MARKER_GRANT_SAMPLE - MARKER_LEAD_SAMPLES) begin
        if (!seen[3])
          fail("bench: station 3 has no good frame before its marker restart");
        marker_restart(3, "LANE_CTRL write to lane 3 in the FFT of a marker symbol");
        tracked_from[3] = -1;
        marker_restarted = 1;
      end

      // Lane 2 starts clean after the gated resets, lane 3 with its held samples
      if (!lock_checked && stream_index >= lock_check_index) begin
        check_restart_lock(3, HELD_SAMPLES, estimate_pairs(3), LOCK_SLACK_CYCLES, "workload, lane 3 enabled with held samples");
        check_restart_lock(2, 0, estimate_pairs(2), LOCK_SLACK_CYCLES, "workload, lane 2 after its gated resets");
        check_restart_lock(0, 0, estimate_pairs(0), LOCK_SLACK_CYCLES, "workload, lane 0 on a station 12 Hz off");
        check_estimate(0, "workload");
        lock_checked = 1;
      end

      // Retune lane 0 to the fifth station
      if (!retuned && stream_index >= retune_at) begin
        if (!seen[0])
          fail("station 0 has no good frame before the retune");
        reg_read(ALERT, value);
        old_flag = value[0];
        reg_read(IRQ_STATUS, value);
        if (value[0])
          reg_write(IRQ_STATUS, 16'h0001);
        reg_write(station_reg(0, FREQ_HI), expected[4] >> 16);
        reg_write(station_reg(0, FREQ_LO), expected[4] & 32'hFFFF);
        retune_index = stream_index;
        retuned = 1;
        tracked_from[0] = -1;
        check_freq(0, expected[4], "retune");
        read_correction(0, correction);
        if (correction !== 32'd0)
          fail($sformatf("retune: CORR of lane 0 reads 0x%08h after the host's write", correction));
        $display("lane 0 retuned to station id 0x%04h at sample %0d", expected[5] & 16'hFFFF, retune_index);
      end

      // Lane 0's new station has no offset in the case
      for (int i = 0; i < stations; i++)
        if (i > 0 || !retuned)
          check_loop(i, $signed(station_word(i, 6)));

      // Poll for first good frames
      for (int i = 0; i < stations; i++) begin
        if (seen[i])
          continue;
        deadline = start_at[i] + station_word(i, 4);
        reg_read(station_reg(i, SIS_INFO), value);
        if (value[15:8] != 8'd0) begin
          $display("station %0d: id 0x%04h first good frame by sample %0d, %0d after its start (deadline %0d)",
                   i, station_word(i, 1) & 16'hFFFF, stream_index, stream_index - start_at[i], deadline);
          check_station(i, value, mask);
          seen[i] = 1;
          if (i == 1)
            restart_lane(1, "LANE_CTRL write to lane 1 after its first frame");
        end else if (stream_index >= deadline) begin
          reg_read(station_reg(i, LANE_STATUS), value);
          read_correction(i, correction);
          fail($sformatf("station %0d: no good frame by sample %0d (LANE_STATUS 0x%04h, CORR 0x%08h)",
                         i, deadline, value, correction));
        end
      end

      if (retuned && !fifth_seen) begin
        reg_read(station_reg(0, SIS_ID), value);
        if (value === expected[5][15:0]) begin
          $display("lane 0: station id 0x%04h first good frame by sample %0d, %0d after the retune",
                   value, stream_index, stream_index - retune_index);
          reg_read(station_reg(0, SIS_INFO), value);
          check_frame(0, expected[5][15:0], expected[6][0], expected[7][6:0], value, "retuned lane 0");
          check_alert(0, expected[6][0], "retuned lane 0");
          check_irq_bit(0, expected[6][0] && !old_flag, expected[6][0] && old_flag, mask, "retuned lane 0");
          check_freq(0, expected[4], "retuned lane 0");
          fifth_seen = 1;
        end else if (stream_index >= retune_index + RETUNE_SAMPLES) begin
          fail($sformatf("lane 0: no good frame of the new station within %0d samples of the retune", RETUNE_SAMPLES));
        end
      end

      if (fifth_seen || stream_index >= window_index)
        break;
    end

    // Power window: the run ends here, with the checks due so far made
    if (!fifth_seen) begin
      skipped = "";
      for (int i = 0; i < stations; i++)
        if (!seen[i])
          skipped = {skipped, (skipped == "") ? "first frames of stations " : ", ", $sformatf("%0d", i)};
      if (skipped != "")
        skipped = {skipped, ", "};
      if (!lock_checked)
        skipped = {skipped, "lock times of lanes 2 and 3, "};
      if (!retuned)
        skipped = {skipped, "retune of lane 0, "};
      if (!marker_restarted)
        skipped = {skipped, "restart of lane 3 in a marker symbol, "};
      skipped = {skipped, "first frame of the fifth station, loop corrections after 12 symbols of tracking, soft reset at the end, end flags, SYMBOL_CYCLES, SAMPLES_LOST"};
      $display("power window: the stream stopped %0d ms after its start, at sample %0d. Not checked: %s",
               power_ms, stream_index, skipped);
      stream_on = 0;
      return;
    end

    $display("loop corrections: %0d reads after 12 symbols of tracking, at most %0d counts from the offset (%0d allowed)",
             loop_checks, loop_worst, LOOP_TOLERANCE);
    if (loop_checks == 0)
      fail("bench: no lane tracked for 12 symbols, so no loop correction was checked");

    // The last soft values were the fifth station's block, and a soft reset
    // now reports no frame and keeps the results
    for (int i = 0; i < stations; i++)
      reg_read(station_reg(i, SIS_INFO), info[i]);
    reg_read(ALERT, value);
    reg_read(IRQ_STATUS, status);
    reg_write(CONTROL, 16'h0001);
    #(3 * DECODE_CYCLES * period_ns);
    for (int i = 0; i < stations; i++)
      expect_reg(station_reg(i, SIS_INFO), info[i], $sformatf("station %0d after a soft reset at the end", i));
    expect_reg(ALERT, value, "after a soft reset at the end");
    expect_reg(IRQ_STATUS, status, "after a soft reset at the end");

    // Flags that rose after the first frames
    reg_read(ALERT, value);
    reg_read(IRQ_STATUS, status);
    for (int i = 0; i < stations; i++) begin
      if (i < 4 && alert[i] !== value[i])
        fail($sformatf("end of workload: alert[%0d] pin %b, ALERT 0x%04h", i, alert[i], value));
      if (i > 0 && value[i] && !station_word(i, 5) && !status[i])
        fail($sformatf("end of workload: station %0d alert rose, IRQ_STATUS 0x%04h", i, status));
    end
    check_irq_pin(status, mask, "end of workload");

    // Throughput figures
    stream_on = 0;
    reg_read(SYMBOL_CYCLES, value);
    $display("FIGURE symbol_cycles %0d", value);
    if (value != predicted)
      fail($sformatf("SYMBOL_CYCLES is %0d, the model predicts %0d", value, predicted));
    reg_read(SAMPLES_LOST, value);
    $display("FIGURE samples_lost %0d", value);
    if (value != 0)
      fail($sformatf("%0d ADC samples were lost in the workload", value));
  endtask

  // Retune cancel: lanes 0 to 3 take an alert station, and lanes 0 and 1 are
  // retuned between the commit of a block's last symbol and its decoded frame.
  // Lanes 2 and 3 keep the station and show that the block decodes.
  bit cancel_watch;
  bit cancel_retuned;
  real cancel_retune_ns;

  always @(posedge alert[0] or posedge alert[1] or posedge irq)
    if (cancel_watch) begin
      if (cancel_retuned)
        fail($sformatf("retune cancel: alert %b irq %b rose %0d cycles after lanes 0 and 1 were retuned, from a block of samples taken before the retune",
                       alert[1:0], irq, int'(($realtime - cancel_retune_ns) / period_ns)));
      else
        fail($sformatf("bench: alert %b irq %b rose before the retune, so the retune came after the decoded frame", alert[1:0], irq));
    end

  task automatic run_retune_cancel();
    int alert_station;
    int quiet_station;
    int started_at;
    int kept;
    logic [31:0] alert_word;
    logic [31:0] quiet_word;
    logic [31:0] empty_word;
    logic [31:0] distance;
    logic [31:0] correction;
    logic [15:0] value;
    logic [15:0] kept_alerts;
    logic [15:0] base [0:1];
    bit committed [0:1];
    real commit_ns [0:1];
    real block_lock_ns;
    int timing_locked_at;
    real first_ns;
    real last_ns;

    load_case("workload");
    start_watchdog((CANCEL_SYMBOLS + 6) * SYMBOL_SAMPLES * adc_period_ns);
    power_on_reset();
    kept = (lanes < 4) ? lanes : 4;

    // rst_n in mid-BIST hands every memory back to the datapath, which the
    // decoded block below shows
    reg_write(CONTROL, 16'h0008);
    cycles((bist_cut > 0) ? bist_cut : 6000);
    apply_reset(RESET_NS);
    cycles(4);
    check_outputs_idle("after rst_n in mid-BIST");
    expect_reg(STATUS, 16'h0000, "status after rst_n in mid-BIST");
    kept_alerts = 16'((1 << kept) - 4);

    // An alert station from its first frame, a quiet one, and an empty channel
    alert_station = -1;
    quiet_station = -1;
    for (int i = 0; i < stations; i++) begin
      if (station_word(i, 6) != 0)
        continue;
      if (alert_station < 0 && station_word(i, 5) == 1)
        alert_station = i;
      if (quiet_station < 0 && station_word(i, 5) == 0 && station_word(i, 2) == 0)
        quiet_station = i;
    end
    if (alert_station < 0 || quiet_station < 0)
      fail("bench: the workload lacks an alert station or a quiet station without carrier offset");
    alert_word = station_word(alert_station, 0);
    quiet_word = station_word(quiet_station, 0);
    empty_word = station_word(0, 0) / 2 + station_word(1, 0) / 2;
    for (int i = 0; i <= stations; i++) begin
      distance = (i < stations) ? station_word(i, 0) : expected[4];
      distance = (distance > empty_word) ? distance - empty_word : empty_word - distance;
      if (distance < EMPTY_CHANNEL_WORDS)
        fail($sformatf("bench: channel word 0x%08h lies within 50 kHz of a station", empty_word));
    end

    // The lanes leave the standby hold together on the alert station, 16
    // output samples before sample CANCEL_START, so their first search reads
    // from there
    reg_write(IRQ_MASK, 16'h0003);
    for (int lane = 0; lane < kept; lane++) begin
      reg_write(station_reg(lane, FREQ_HI), alert_word[31:16]);
      reg_write(station_reg(lane, FREQ_LO), alert_word[15:0]);
    end
    ovr_mode = 0;
    stream_loop = 0;
    reg_write(CONTROL, 16'h0002);
    for (int lane = 0; lane < kept; lane++)
      reg_write(station_reg(lane, LANE_CTRL), 16'h0001);
    stream_index = CANCEL_START - (LOCK_PAIRS - 647) * 80 - JUMP_LEAD_SAMPLES;
    stream_on = 1;
    write_at_index(CANCEL_START - (LOCK_PAIRS - 647) * 80, CONTROL, 16'h0000);
    for (int lane = 0; lane < kept; lane++)
      lane_enable_ns[lane] = spi_t24_ns;
    started_at = start_index(0);
    cancel_watch = 1;

    // Noise from the same sample and generator state as with the lanes
    // started at CANCEL_START
    while (stream_index < CANCEL_START)
      @(adc_edge);
    noise_rms = CANCEL_NOISE_RMS;

    // Block lock marks the commit of a block's first symbol
    value = 16'h0000;
    timing_locked_at = -1;
    while (value[1] !== 1'b1) begin
      if (stream_index > started_at + CANCEL_SYMBOLS * SYMBOL_SAMPLES)
        fail($sformatf("retune cancel: lane 0 has no block lock %0d symbols after its start at sample %0d (LANE_STATUS 0x%04h, timing lock at sample %0d)",
                       CANCEL_SYMBOLS, started_at, value, timing_locked_at));
      reg_read(station_reg(0, LANE_STATUS), value);
      if (value[0] && timing_locked_at < 0)
        timing_locked_at = stream_index;
    end
    block_lock_ns = $realtime;
    $display("retune cancel: lane 0 on station id 0x%04h timing locked by sample %0d and block locked at sample %0d, started by %0d",
             station_word(alert_station, 1) & 16'hFFFF, timing_locked_at, stream_index, started_at);
    value = 16'h0000;
    while (value[1] !== 1'b1) begin
      if ($realtime > block_lock_ns + COMMIT_SLACK_CYCLES * period_ns)
        fail($sformatf("retune cancel: lane 1 has no block lock with lane 0 (LANE_STATUS 0x%04h)", value));
      reg_read(station_reg(1, LANE_STATUS), value);
    end

    // Lanes with the same samples from the same cycle commit the same loop
    // correction for their first tracked symbol, the marker. Later ones
    // differ, because each lane's NCO takes its new correction at its own
    // commit.
    #(MARKER_COMMITS_CYCLES * period_ns);
    compare_corrections(0, kept, "after the marker symbol");

    // The retune words wait in FREQ_HI until the FREQ_LO writes
    reg_write(station_reg(0, FREQ_HI), empty_word[31:16]);
    reg_write(station_reg(1, FREQ_HI), quiet_word[31:16]);

    // The commit of the block's last symbol changes the loop correction
    first_ns = block_lock_ns + (3 * SYMBOL_CYCLES_CORE - COMMIT_SLACK_CYCLES) * period_ns;
    last_ns = block_lock_ns + (3 * SYMBOL_CYCLES_CORE + COMMIT_SLACK_CYCLES) * period_ns;
    #(first_ns - $realtime);
    for (int lane = 0; lane < 2; lane++) begin
      reg_read(station_reg(lane, CORR_LO), base[lane]);
      committed[lane] = 0;
    end
    while (!committed[0] || !committed[1]) begin
      if ($realtime > last_ns)
        fail("bench: no commit of the block's last symbol seen on lanes 0 and 1");
      for (int lane = 0; lane < 2; lane++) begin
        if (committed[lane])
          continue;
        reg_read(station_reg(lane, CORR_LO), value);
        if (value !== base[lane]) begin
          committed[lane] = 1;
          commit_ns[lane] = $realtime;
        end
      end
    end

    // Retune while one block is decoded and the other waits
    reg_write(station_reg(0, FREQ_LO), empty_word[15:0]);
    cancel_retune_ns = spi_t24_ns;
    cancel_retuned = 1;
    reg_write(station_reg(1, FREQ_LO), quiet_word[15:0]);
    reg_write(IRQ_STATUS, 16'h0003);
    $display("retune cancel: last symbol committed at sample %0d, lane 0 retuned %0d cycles and lane 1 %0d cycles after its commit was seen",
             stream_index, int'((cancel_retune_ns - commit_ns[0]) / period_ns), int'((spi_t24_ns - commit_ns[1]) / period_ns));

    // Nothing of the old station reaches lanes 0 and 1, while lanes 2 and 3 decode it
    #(CANCEL_QUIET_CYCLES * period_ns);
    expect_reg(ALERT, kept_alerts, "retune cancel");
    expect_reg(IRQ_STATUS, kept_alerts, "retune cancel");
    for (int lane = 0; lane < kept; lane++) begin
      string when;
      when = $sformatf("retune cancel, lane %0d", lane);
      reg_read(station_reg(lane, LANE_STATUS), value);
      if (lane < 2) begin
        if (value[2] !== 1'b0)
          fail($sformatf("%s: LANE_STATUS 0x%04h shows a good frame", when, value));
        expect_reg(station_reg(lane, SIS_ID), 16'h0000, when);
        expect_reg(station_reg(lane, SIS_INFO), 16'h0000, when);
        read_correction(lane, correction);
        if (correction !== 32'd0)
          fail($sformatf("%s: CORR reads 0x%08h after the retune", when, correction));
      end else begin
        if (value[2:0] !== 3'b111)
          fail($sformatf("%s: LANE_STATUS 0x%04h, so the block was not decoded where the station was kept", when, value));
        reg_read(station_reg(lane, SIS_INFO), value);
        if (value[15:8] !== 8'd1)
          fail($sformatf("%s: SIS_INFO 0x%04h, expected one good frame", when, value));
        check_frame(lane, 16'(station_word(alert_station, 1)), 1'b1, 7'(station_word(alert_station, 3)), value, when);
      end
    end
    check_freq(0, empty_word, "retune cancel, lane 0");
    check_freq(1, quiet_word, "retune cancel, lane 1");
    if (irq !== 1'b0 || alert !== kept_alerts[3:0])
      fail($sformatf("retune cancel: irq %b alert %b at the end", irq, alert));
    cancel_watch = 0;
    if (kept < 4)
      return;

    // BIST starts while lane 3's next symbol is equalized, so the estimates
    // memory is in use until bist_hold rises
    first_ns = commit_ns[0] + (SYMBOL_CYCLES_CORE - COMMIT_SLACK_CYCLES) * period_ns;
    last_ns = commit_ns[0] + (SYMBOL_CYCLES_CORE + COMMIT_SLACK_CYCLES) * period_ns;
    #(first_ns - $realtime);
    reg_read(station_reg(2, CORR_LO), base[0]);
    value = base[0];
    while (value === base[0]) begin
      if ($realtime > last_ns)
        fail("bench: no commit of lane 2's next symbol seen");
      reg_read(station_reg(2, CORR_LO), value);
    end
    reg_write_at($realtime + EQUALIZE_BIST_CYCLES * period_ns, CONTROL, 16'h0008);
    bist_wait("retune cancel, BIST during an equalizer pass");
    expect_reg(IRQ_STATUS, kept_alerts | 16'h0100, "retune cancel, after BIST");
    expect_reg(ALERT, kept_alerts, "retune cancel, after BIST");
  endtask

  task automatic compare_corrections(input int first, input int last, input string when);
    logic [31:0] reference;
    logic [31:0] correction;
    read_correction(first, reference);
    for (int lane = first + 1; lane < last; lane++) begin
      read_correction(lane, correction);
      if (correction !== reference)
        fail($sformatf("retune cancel, %s: CORR of lane %0d reads 0x%08h and of lane %0d 0x%08h, with the same samples",
                       when, lane, correction, first, reference));
    end
  endtask

  // BIST: one run with adc_dclk stopped at its end, one with it running
  task automatic bist_once(input bit stop_adc, input int known_cycles, input string when, output int reg_cycles);
    real start;
    real done_at;
    int measured;
    logic [15:0] value;
    logic [15:0] freq_high;
    logic [15:0] freq_low;

    reg_write(CONTROL, 16'h0008);
    start = spi_t24_ns;
    ovr_mode = 2;
    reg_read(STATUS, value);
    if (value[2] !== 1'b1 || value[4] !== 1'b1 || value[1] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%04h while BIST runs", when, value));
    expect_reg(CONTROL, 16'h0000, {when, ": bist_start reads 0"});
    reg_write(CONTROL, 16'h0008);
    freq_high = 16'($urandom);
    freq_low = 16'($urandom);
    shadow_write(station_reg(1, FREQ_HI), freq_high);
    shadow_write(station_reg(1, FREQ_LO), freq_low);

    // Over-range samples wait in the FIFO for the flush
    if (stop_adc) begin
      adc_wait_samples(16);
      ovr_mode = 1;
      adc_wait_samples(3);
      adc_stop();
    end else begin
      if (start + (known_cycles - 200) * period_ns < $realtime)
        fail("bench: BIST ended before its over-range samples were switched off");
      #(start + (known_cycles - 200) * period_ns - $realtime);
      ovr_mode = 1;
    end

    while (irq !== 1'b1 && $realtime < start + (BIST_LIMIT + 100) * period_ns)
      cycles(1);
    if (irq !== 1'b1)
      fail($sformatf("%s: no end of BIST within %0d cycles", when, BIST_LIMIT + 100));
    done_at = (bist_done_rise_ns > start) ? bist_done_rise_ns : $realtime;
    measured = int'((done_at - start) / period_ns);
    ovr_mode = 1;
    adc_run = 1;

    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("%s: bist_done %b bist_fail %b at the end of BIST", when, bist_done, bist_fail));
    expect_reg(STATUS, 16'h0001, when);
    expect_reg(BIST_FAIL_MAP, 16'h0000, when);
    reg_read(BIST_CYCLES, value);
    reg_cycles = value;
    $display("%s: BIST_CYCLES %0d, %0d cycles from the 24th SPI edge to the end", when, reg_cycles, measured);
    if (reg_cycles >= BIST_LIMIT || reg_cycles == 0)
      fail($sformatf("%s: BIST_CYCLES is %0d", when, reg_cycles));
    if (measured < reg_cycles - 2 || measured > reg_cycles + 10)
      fail($sformatf("%s: BIST_CYCLES %0d against %0d measured at the pins", when, reg_cycles, measured));
    expect_reg(IRQ_STATUS, 16'h0100, when);
    reg_write(IRQ_STATUS, 16'h0100);
    expect_reg(IRQ_STATUS, 16'h0000, {when, ": BIST finished bit cleared"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq stays high after IRQ_STATUS was cleared", when));
    check_freq(1, {freq_high, freq_low}, {when, ": station register written during BIST"});
    expect_reg(CONTROL, 16'h0000, when);
  endtask

  task automatic run_bist();
    int first;
    int second;
    start_watchdog(20.0e6);
    power_on_reset();
    traffic_start();
    reg_write(IRQ_MASK, 16'h0100);
    expect_reg(STATUS, 16'h0000, "before BIST");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail high before BIST");

    bist_once(1, 0, "BIST with adc_dclk stopped", first);
    $display("FIGURE bist_cycles %0d", first);

    bist_once(0, first, "BIST with adc_dclk running", second);
    if (second != first)
      fail($sformatf("BIST_CYCLES %0d in the second run, %0d in the first", second, first));

    // FIFO flushed, traffic reaches the core again
    agc_expect_steady(AGC_SAMPLES, "after BIST");
    ovr_mode = 2;
    agc_expect_step_down(AGC_SAMPLES, "over-range after BIST");
    ovr_mode = 1;
    fifo_burst_check(96, 16, "after BIST");

    // Lane 2 gated off across its ring write, then soft reset and BIST
    gated_lane_resets(station_word(2, 0), 4, 36, GATED_WRITE_OFFSET, 1);
    fifo_burst_check(96, 16, "after the gated lane resets");
  endtask

  // A second target on the bus: read while the chip is deselected and while
  // rst_n is low, with chip transfers between them at the shortest gap
  task automatic shared_bus_check();
    logic [15:0] value;
    expect_miso_released("shared bus, after the power-on reset");
    for (int n = 0; n < 8; n++) begin
      other_xfer(24'($urandom), $sformatf("shared bus, read %0d", n));
      expect_miso_released($sformatf("shared bus, after read %0d of the other target", n));
      if (n % 2 == 1) begin
        expect_reg(CHIP_ID, 16'hEA01, "shared bus, chip read between reads of the other target");
        expect_miso_released("shared bus, after a chip read");
      end
    end
    other_xfer(24'hFFFFFF, "shared bus, all ones");
    other_xfer(24'h000000, "shared bus, all zeros");
    if (standby !== 1'b0)
      fail("shared bus: standby rose, so the chip took a write meant for the other target");
    expect_reg(CONTROL, 16'h0000, "shared bus, after the other target's transfers");

    // rst_n low: reads of the other target stay exact
    rst_n = 1'b0;
    #(20.0);
    expect_miso_released("shared bus, 20 ns after rst_n fell");
    other_xfer(24'($urandom), "shared bus, read with rst_n low");
    other_xfer(24'h5A5A5A, "shared bus, second read with rst_n low");
    expect_miso_released("shared bus, at the end of rst_n");
    rst_n = 1'b1;
    clear_shadow();
    first_access("shared bus, first access after rst_n");
    other_xfer(24'($urandom), "shared bus, read after rst_n");
    reg_read(CHIP_INFO, value);
    if (value != 16'(lanes))
      fail($sformatf("shared bus: CHIP_INFO reads 0x%04h after the other target's reads", value));
    expect_miso_released("shared bus, at the end");
    $display("shared bus: 14 reads of the other target exact, the chip's MISO undriven while deselected and in reset");
  endtask

  // SPI and register map
  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] unused;
    real rise;
    start_watchdog(20.0e6);
    power_on_reset();
    ovr_mode = 1;
    if (shared_bus)
      shared_bus_check();
    check_registers(1, 0, "reset value");

    // adc_dclk stops, so standby below drops no samples
    adc_stop();

    // RW fields, each station's own values
    for (int i = 0; i < lanes; i++) begin
      shadow_write(station_reg(i, FREQ_HI), 16'hA500 + 16'(i));
      shadow_write(station_reg(i, FREQ_LO), 16'h5A10 + 16'(i));
      shadow_write(station_reg(i, LANE_CTRL), 16'hFFFF);
    end
    shadow_write(IRQ_MASK, 16'hFFFF);
    check_registers(1, 1, "written value");
    for (int i = 0; i < lanes; i++) begin
      shadow_write(station_reg(i, FREQ_HI), ~(16'hA500 + 16'(i)));
      shadow_write(station_reg(i, FREQ_LO), ~(16'h5A10 + 16'(i)));
      shadow_write(station_reg(i, LANE_CTRL), 16'h0000);
    end
    shadow_write(IRQ_MASK, 16'h0000);
    check_rw_registers("written value");

    // CONTROL: standby pin within six cycles of the 24th edge
    shadow_write(CONTROL, 16'hFF02);
    rise = standby_rise_ns;
    if (standby !== 1'b1 || rise < spi_t24_ns || rise > spi_t24_ns + 6.0 * period_ns + 0.5)
      fail($sformatf("standby rose %0.1f ns after the write's 24th edge", rise - spi_t24_ns));
    expect_reg(CONTROL, 16'h0002, "CONTROL with standby");
    expect_reg(STATUS, 16'h0010, "STATUS with standby");
    shadow_write(CONTROL, 16'h00A4);
    if (standby !== 1'b0 || tuner_gain !== 4'hA)
      fail($sformatf("standby %b tuner_gain %0d after CONTROL 0x00A4", standby, tuner_gain));
    expect_reg(CONTROL, 16'h00A4, "CONTROL with manual gain");
    expect_reg(AGC_STATUS, 16'h000A, "AGC_STATUS with manual gain");
    shadow_write(CONTROL, 16'h0050);
    expect_reg(CONTROL, 16'h0050, "CONTROL back to automatic gain");
    reg_read(AGC_STATUS, value);
    if (value !== {12'h000, tuner_gain})
      fail($sformatf("AGC_STATUS 0x%04h while tuner_gain is %0d", value, tuner_gain));
    shadow_write(CONTROL, 16'h0000);

    // RO and unmapped addresses ignore writes, W1C bits stay clear
    for (int addr = 0; addr < 128; addr++)
      if (!is_rw(addr) && addr != CONTROL)
        reg_write(7'(addr), 16'hFFFF);
    check_registers(1, 1, "after writes to read-only and unmapped addresses");

    // Transfers cut short have no effect
    for (int n = 0; n < 6; n++) begin
      int edges;
      edges = (n == 0) ? 1 : (n == 1) ? 7 : (n == 2) ? 8 : (n == 3) ? 9 : (n == 4) ? 16 : 23;
      spi_xfer(1'b1, IRQ_MASK, 16'h0103, edges, unused);
      spi_xfer(1'b1, CONTROL, 16'h0002, edges, unused);
      if (standby !== 1'b0)
        fail($sformatf("a CONTROL write cut after %0d edges set standby", edges));
      expect_reg(IRQ_MASK, 16'h0000, $sformatf("IRQ_MASK write cut after %0d edges", edges));
      spi_xfer(1'b0, CHIP_ID, 16'h0000, edges + 4 > 23 ? 23 : edges + 4, unused);
      expect_reg(CHIP_ID, 16'hEA01, $sformatf("read after a transfer cut at %0d edges", edges));
    end
    expect_reg(CONTROL, 16'h0000, "CONTROL after cut writes");

    // Back to back at 10 MHz with the shortest gap
    spi_jitter = 0;
    for (int n = 0; n < 8; n++) begin
      value = 16'($urandom);
      reg_write(station_reg(n % lanes, FREQ_HI), value);
      expect_reg(station_reg(n % lanes, FREQ_HI), value, "read straight after a write");
      reg_write(IRQ_MASK, value & (16'h0100 | 16'((1 << lanes) - 1)));
      expect_reg(IRQ_MASK, value & (16'h0100 | 16'((1 << lanes) - 1)), "read straight after a write");
      expect_reg(CHIP_ID, 16'hEA01, "back-to-back read");
    end
    reg_write(IRQ_MASK, 16'h0000);
    spi_jitter = 1;
    expect_reg(SAMPLES_LOST, 16'h0000, "after the register tests");
  endtask

  // Resets alone and together, in mid-traffic
  task automatic rst_n_mid_transfer(input string when);
    logic [15:0] unused;
    fork
      spi_xfer(1'b1, IRQ_MASK, 16'h0105, 24, unused);
      begin
        spi_edge_wait(8);
        #($urandom_range(1200, 1600) * 1.0);
        apply_reset(RESET_NS);
      end
    join
    first_access(when);
    check_outputs_idle(when);
  endtask

  task automatic soft_reset(input string when);
    logic [15:0] value;
    logic [15:0] control;
    control = shadow[CONTROL];
    reg_write(CONTROL, control | 16'h0001);
    reg_read(CONTROL, value);
    if (value !== control)
      fail($sformatf("%s: CONTROL reads 0x%04h after the soft reset, expected 0x%04h", when, value, control));
    reg_read(STATUS, value);
    if (value[3] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%04h, soft reset still active", when, value));
  endtask

  task automatic cut_transfer(input string when);
    logic [15:0] unused;
    int edges;
    bit jitter;
    edges = $urandom_range(1, 23);
    spi_xfer(1'b1, IRQ_MASK, ~shadow[IRQ_MASK] & 16'h010F, edges, unused);
    jitter = spi_jitter;
    spi_jitter = 0;
    reg_read(IRQ_MASK, unused);
    spi_jitter = jitter;
    if (!rw_matches(IRQ_MASK, unused, shadow[IRQ_MASK]))
      fail($sformatf("%s: a write cut after %0d edges changed IRQ_MASK to 0x%04h", when, edges, unused));
  endtask

  task automatic standby_cycle(input string when);
    logic [15:0] control;
    control = shadow[CONTROL];
    shadow_write(CONTROL, control | 16'h0002);
    if (standby !== 1'b1)
      fail($sformatf("%s: standby pin low after CONTROL standby", when));
    expect_reg(STATUS, 16'h0010, when);
    adc_wait_samples($urandom_range(4, 40));
    shadow_write(CONTROL, control & ~16'h0002);
    expect_reg(STATUS, 16'h0000, {when, ": first access after standby"});
    if (standby !== 1'b0)
      fail($sformatf("%s: standby pin %b after leaving standby", when, standby));
  endtask

  // A LANE_CTRL write to a locked lane restarts it
  task automatic restart_lane(input int lane, input string when);
    logic [15:0] status;
    logic [31:0] correction;
    reg_read(station_reg(lane, LANE_STATUS), status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: LANE_STATUS of lane %0d reads 0x%04h before the restart", when, lane, status));
    reg_write(station_reg(lane, LANE_CTRL), shadow[station_reg(lane, LANE_CTRL)]);
    read_correction(lane, correction);
    if (correction !== 32'd0)
      fail($sformatf("%s: CORR of lane %0d reads 0x%08h after the write", when, lane, correction));
    reg_read(station_reg(lane, LANE_STATUS), status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("%s: LANE_STATUS of lane %0d reads 0x%04h after the write", when, lane, status));
  endtask

  // rst_n takes the outputs to their reset levels before the next core clock edge
  task automatic rst_n_at_once(input string when);
    shadow_write(CONTROL, 16'h0002);
    if (standby !== 1'b1)
      fail($sformatf("%s: standby pin low after CONTROL standby", when));
    cycles(1);
    #(1.0);
    rst_n = 1'b0;
    #(2.0);
    check_outputs_low({when, ", 2 ns after rst_n fell"});
    #(RESET_NS - 3.0);
    rst_n = 1'b1;
    clear_shadow();
    first_access(when);
    check_registers(0, 0, when);
  endtask

  task automatic run_resets();
    logic [15:0] unused;
    start_watchdog(40.0e6);
    power_on_reset();
    traffic_start();

    // rst_n between core clock edges
    rst_n_at_once("rst_n in mid-traffic");
    traffic_start();

    // Each reset alone in mid-traffic
    shadow_write(IRQ_MASK, 16'h0103);
    rst_n_mid_transfer("rst_n during a write");
    check_registers(0, 0, "after rst_n in mid-traffic");
    fifo_burst_check(96, 16, "after rst_n in mid-traffic");
    traffic_start();
    shadow_write(IRQ_MASK, 16'h0102);
    cut_transfer("spi_cs_n high in mid-transfer");
    soft_reset("soft reset in mid-traffic");
    check_rw_registers("after the soft reset");
    fifo_burst_check(96, 16, "after the soft reset");
    standby_cycle("standby in mid-traffic");
    check_rw_registers("after standby");
    fifo_burst_check(96, 16, "after standby");

    // Minimum lengths from random start states
    for (int n = 0; n < 4; n++) begin
      string when;
      when = $sformatf("random start %0d", n);
      random_state(n == 3);
      case (n)
        0: begin
          cut_transfer({when, ", spi_cs_n high 400 ns"});
          check_rw_registers(when);
        end
        1: begin
          soft_reset({when, ", soft reset"});
          check_rw_registers(when);
        end
        2: begin
          standby_cycle({when, ", standby"});
          check_rw_registers(when);
        end
        default: begin
          cycles($urandom_range(0, 40));
          apply_reset(RESET_NS);
          first_access({when, ", rst_n 1 us"});
          check_outputs_idle(when);
          check_registers(0, 0, when);
        end
      endcase
      adc_set_period(adc_period_ns);
      ovr_mode = 1;
      shadow_write(CONTROL, 16'h0000);
      fifo_burst_check(96, 16, when);
    end

    // All together: soft reset running, a transfer cut, rst_n at its minimum
    random_state(1);
    fork
      begin
        reg_write(CONTROL, shadow[CONTROL] | 16'h0001);
        spi_xfer(1'b1, IRQ_MASK, 16'h0107, 1, unused);
      end
      begin
        spi_edge_wait(24);
        cycles($urandom_range(1, 12));
        apply_reset(RESET_NS);
      end
    join
    first_access("resets together");
    check_outputs_idle("resets together");
    check_registers(1, 0, "resets together");
    adc_set_period(adc_period_ns);
    ovr_mode = 1;
    fifo_burst_check(96, 16, "resets together");
  endtask

  // rst_n at each phase of a transfer between clocks
  task automatic run_phases();
    logic [15:0] value;
    start_watchdog(40.0e6);
    power_on_reset();
    traffic_start();

    // adc_dclk against clk: every core cycle after a rising edge, then across the period
    for (int n = 0; n < 14; n++) begin
      int offset;
      string when;
      offset = (n < 8) ? n : 8 + 4 * (n - 8);
      when = $sformatf("rst_n %0d cycles after adc_dclk rose", offset);
      @(adc_edge);
      #((offset + $urandom_range(0, 99) / 100.0) * period_ns);
      apply_reset(RESET_NS);
      first_access(when);
      check_outputs_idle(when);
      expect_reg(SAMPLES_LOST, 16'd0, when);
      if (n % 2 == 0)
        fifo_burst_check(64, 16, when);
    end

    // spi_sck against clk: a write crossing after its 24th edge
    for (int offset = 0; offset < 8; offset++) begin
      string when;
      logic [15:0] unused;
      when = $sformatf("rst_n %0d cycles after a write's 24th edge", offset);
      fork
        spi_xfer(1'b1, CONTROL, 16'h0002, 24, unused);
        begin
          spi_edge_wait(24);
          #((offset + $urandom_range(0, 99) / 100.0) * period_ns);
          apply_reset(RESET_NS);
        end
      join
      first_access(when);
      check_outputs_idle(when);
      expect_reg(CONTROL, 16'h0000, when);
    end

    // A read crossing after its 8th edge; MISO stays low under reset
    for (int offset = 0; offset < 6; offset++) begin
      string when;
      when = $sformatf("rst_n %0d cycles after a read's 8th edge", offset);
      reg_write(IRQ_MASK, 16'h0103);
      fork
        spi_xfer(1'b0, IRQ_MASK, 16'h0000, 24, value);
        begin
          spi_edge_wait(8);
          #((offset + $urandom_range(0, 99) / 100.0) * period_ns);
          apply_reset(2.2 * RESET_NS);
        end
      join
      if (value !== 16'h0000)
        fail($sformatf("%s: the read shifted out 0x%04h under reset", when, value));
      first_access(when);
      check_outputs_idle(when);
    end
    check_registers(1, 0, "after the phase resets");
    fifo_burst_check(96, 16, "after the phase resets");
  endtask

  // FIFO overrun and flush
  int hold_drops;

  task automatic standby_stopped(input int edges);
    logic [15:0] lost_start;
    logic [15:0] lost_end;
    int drops;
    string when;
    when = $sformatf("standby with %0d ADC edges", edges);
    adc_stop();
    #(40.0 * 30.0 * period_ns);
    reg_read(SAMPLES_LOST, lost_start);
    reg_write(CONTROL, 16'h0002);
    ovr_mode = 2;
    adc_pulses(edges - 3);
    ovr_mode = 1;
    adc_pulses(3);
    reg_read(SAMPLES_LOST, lost_end);
    drops = 16'(lost_end - lost_start);
    if (hold_drops < 0)
      hold_drops = (drops == 0) ? 0 : 1;
    if (drops != hold_drops * (edges - 8))
      fail($sformatf("%s: %0d words dropped, expected %0d", when, drops, hold_drops ? edges - 8 : 0));
    reg_write(CONTROL, 16'h0000);
    if (standby !== 1'b0)
      fail($sformatf("%s: standby pin high after CONTROL cleared", when));
    adc_run = 1;
    adc_wait_samples(8);
  endtask

  task automatic standby_running(input int phase, input logic [15:0] lost_before);
    logic [15:0] lost_start;
    logic [15:0] lost_end;
    int edges;
    int drops;
    real target;
    string when;
    when = $sformatf("flush at %0d/16 of adc_dclk", phase);
    reg_read(SAMPLES_LOST, lost_start);
    if (lost_start !== lost_before)
      fail($sformatf("%s: SAMPLES_LOST moved from %0d to %0d in plain traffic", when, lost_before, lost_start));
    reg_write(CONTROL, 16'h0002);
    edges = adc_edges;
    ovr_mode = 2;
    adc_wait_samples(24 + phase);
    target = adc_rise_ns + 12.0 * adc_period_ns + phase * adc_period_ns / 16.0 + $urandom_range(0, 99) / 100.0 * period_ns;
    fork
      reg_write_at(target, CONTROL, 16'h0000);
      begin
        #(target - 5.0 * adc_period_ns - $realtime);
        ovr_mode = 1;
      end
    join
    edges = adc_edges - edges;
    adc_wait_samples(4);
    reg_read(SAMPLES_LOST, lost_end);
    drops = 16'(lost_end - lost_start);
    if (hold_drops == 0 ? drops != 0 : (drops < edges - 10 || drops > edges - 3))
      fail($sformatf("%s: %0d words dropped in a standby of %0d ADC edges", when, drops, edges));
  endtask

  task automatic run_fifo();
    logic [15:0] lost;
    int first;
    start_watchdog(40.0e6);
    power_on_reset();
    traffic_start();
    hold_drops = -1;

    // Drops counted when adc_dclk outruns the read side
    fifo_burst_check(96, 16, "fast adc_dclk");
    fifo_burst_check(200, 20, "fast adc_dclk, longer");

    // Overrun in standby with adc_dclk stopped, write pointer at every position
    for (int n = 0; n < 16; n++)
      standby_stopped(20 + n);
    if (hold_drops)
      $display("standby with adc_dclk stopped: the FIFO holds 8 words and drops the rest");
    else
      $display("standby with adc_dclk stopped: the read side discards the words");

    // Flush at many phases of adc_dclk against clk
    reg_read(SAMPLES_LOST, lost);
    for (int phase = 0; phase < 16; phase++) begin
      standby_running(phase, lost);
      reg_read(SAMPLES_LOST, lost);
    end

    // Flush after soft resets and after BIST at two phases
    for (int n = 0; n < 8; n++) begin
      @(adc_edge);
      #((4 * n + $urandom_range(0, 99) / 100.0) * period_ns);
      soft_reset($sformatf("soft reset %0d", n));
    end
    reg_write(IRQ_MASK, 16'h0100);
    bist_once(1, 0, "BIST flush, adc_dclk stopped", first);
    bist_once(0, first, "BIST flush, first phase", first);
    @(adc_edge);
    #(adc_period_ns / 2.0 + $urandom_range(0, 99) / 100.0 * period_ns);
    bist_once(0, first, "BIST flush, second phase", first);
    reg_write(IRQ_MASK, 16'h0000);

    // No stale word reached the core, traffic resumes
    agc_expect_steady(AGC_SAMPLES, "after the flushes");
    ovr_mode = 2;
    agc_expect_step_down(AGC_SAMPLES, "over-range after the flushes");
    ovr_mode = 1;
    fifo_burst_check(96, 16, "after the flushes");
    expect_reg(STATUS, 16'h0001, "after the flushes");
  endtask

  // test_mode toggled in mid-traffic, then rst_n
  task automatic run_test_mode();
    logic [15:0] unused;
    start_watchdog(20.0e6);
    power_on_reset();
    traffic_start();
    reg_write(IRQ_MASK, 16'h0103);
    for (int n = 0; n < 2; n++) begin
      string when;
      when = n ? "test_mode and scan_en toggled" : "test_mode toggled";
      fork
        spi_xfer(1'b1, CONTROL, 16'h0002, 24, unused);
        begin
          #(700.0);
          @(adc_edge);
          #(n * adc_half_ns + 20.0);
          set_test_pins(1'b1, 1'(n), 4'h0);
          repeat (300) begin
            cycles(1);
            #(clk_half_ns);
            set_test_pins(1'b1, 1'(n), 4'($urandom));
          end
          @(adc_edge);
          #(n * adc_half_ns + 20.0);
          set_test_pins(1'b0, 1'b0, 4'h0);
        end
      join
      cycles(20);
      apply_reset(RESET_NS);
      first_access(when);
      check_outputs_idle(when);
      check_registers(0, 0, when);
      fifo_burst_check(96, 16, when);
      traffic_start();
    end
    ovr_mode = 2;
    agc_expect_step_down(AGC_SAMPLES, "over-range after test_mode");
    ovr_mode = 1;
  endtask

  // First good frame of a station, read at a poll: identifier, alert and
  // category as the case gives them, LANE_STATUS, ALERT and its pin, and the
  // station's IRQ_STATUS bit with irq
  task automatic check_first_frame(input int i, input logic [15:0] info, input logic [15:0] mask, input string when);
    logic [15:0] value;
    bit flag;
    flag = station_word(i, 5);
    check_frame(i, 16'(station_word(i, 1)), flag, 7'(station_word(i, 3)), info, when);
    reg_read(station_reg(i, LANE_STATUS), value);
    if (value[2:0] !== 3'b111)
      fail($sformatf("%s: LANE_STATUS 0x%04h after a good frame", when, value));
    check_alert(i, flag, when);
    check_irq_bit(i, flag, 1'b0, mask, when);
  endtask

  // ADC clock off nominal, as from a board's crystal: the case holds the
  // stations sampled at f_adc (1 + e), and adc_dclk runs e fast against
  // clk / 32. The read side takes a word every 30 cycles at most, so the FIFO
  // drops words only when adc_dclk outruns that. With the error on clk
  // instead, adc_dclk is exact and the case holds the same stations sampled
  // at f_adc.
  task automatic run_drift();
    int first_edge;
    int edges;
    int found;
    int deadline;
    int poll_at;
    int enable_index [0:5];
    int start_at [0:5];
    int locked_from [0:5];
    bit seen [0:5];
    real start_ns;
    real cycles_run;
    real excess;
    int low;
    int high;
    logic [15:0] lost_start;
    logic [15:0] lost_end;
    logic [15:0] value;
    logic [15:0] mask;
    logic [31:0] correction;
    string what;

    load_case((adc_ppm > 0) ? "drift_fast" : (adc_ppm < 0) ? "drift_slow" : "drift_nominal");
    if ($signed(expected[4]) != adc_ppm)
      fail($sformatf("bench: the drift case is for %0d ppm, the run for %0d ppm", $signed(expected[4]), adc_ppm));
    what = (clk_ppm != 0) ? $sformatf("drift, clk %0d ppm", clk_ppm) : $sformatf("drift %0d ppm", adc_ppm);
    start_watchdog(sample_count * adc_period_ns + 8.0e6);
    power_on_reset();
    if (bist_cut > 0) begin
      reg_write(CONTROL, 16'h0008);
      cycles(bist_cut);
      apply_reset(RESET_NS);
      cycles(4);
      check_outputs_idle("after rst_n in mid-BIST");
      expect_reg(STATUS, 16'h0000, "status after rst_n in mid-BIST");
    end
    if (stations > lanes)
      fail($sformatf("the drift case has %0d stations for %0d lanes", stations, lanes));
    reg_read(SAMPLES_LOST, lost_start);
    first_edge = adc_edges;
    start_ns = $realtime;
    mask = 16'((1 << stations) - 1);
    shadow_write(IRQ_MASK, mask);

    // The stream runs from sample 0, and each lane's deadline counts from its
    // LANE_CTRL write
    ovr_mode = 0;
    stream_loop = 0;
    stream_index = 0;
    stream_on = 1;
    for (int i = 0; i < stations; i++) begin
      shadow_write(station_reg(i, FREQ_HI), station_word(i, 0) >> 16);
      shadow_write(station_reg(i, FREQ_LO), station_word(i, 0) & 32'hFFFF);
      shadow_write(station_reg(i, LANE_CTRL), 16'h0001);
      lane_enable_ns[i] = spi_t24_ns;
      enable_index[i] = stream_index;
      start_at[i] = start_index(i);
      seen[i] = 0;
      locked_from[i] = -1;
    end
    check_rw_registers("station set-up");

    // Lock from the start, or from the carrier estimate's load for a station
    // 7.6 Hz or more off in its lane, at the drifted ADC rate. A lane may wait
    // behind a search and a tracked service of every lane enabled before it.
    #(restart_lock_ns(0, 0, estimate_pairs(0), 0) - OUTPUT_CYCLES * period_ns - $realtime);
    for (int i = 0; i < stations; i++) begin
      check_restart_lock(i, 0, estimate_pairs(i), LOCK_SLACK_CYCLES + i * (SEARCH_CYCLES + SERVICE_CYCLES), what);
      locked_from[i] = stream_index;
      check_estimate(i, what);
    end

    // Every station's first good frame within the cold start figure, and
    // every lane keeps its timing lock meanwhile
    found = 0;
    poll_at = stream_index;
    while (found < stations) begin
      while (stream_index < poll_at && !stream_ended)
        @(adc_edge);
      if (stream_ended)
        fail($sformatf("the drift case's %0d samples ran out", sample_count));
      poll_at = stream_index + POLL_SAMPLES;
      for (int i = 0; i < stations; i++) begin
        reg_read(station_reg(i, LANE_STATUS), value);
        if (value[0] !== 1'b1)
          fail($sformatf("%s: lane %0d lost timing lock at sample %0d, %0d after its enable (LANE_STATUS 0x%04h)",
                         what, i, stream_index, stream_index - enable_index[i], value));
        if (seen[i])
          continue;
        deadline = start_at[i] + station_word(i, 4);
        reg_read(station_reg(i, SIS_INFO), value);
        if (value[15:8] != 8'd0) begin
          $display("%s: station %0d (%0d kHz) id 0x%04h first good frame %0d samples after its start at sample %0d (%0d allowed)",
                   what, i, int'(station_word(i, 0) * 3720.9375 / 4294967296.0 + 0.5), station_word(i, 1) & 16'hFFFF,
                   stream_index - start_at[i], start_at[i], station_word(i, 4));
          check_first_frame(i, value, mask, $sformatf("%s, station %0d", what, i));
          seen[i] = 1;
          found++;
        end else if (stream_index >= deadline) begin
          reg_read(station_reg(i, LANE_STATUS), value);
          read_correction(i, correction);
          fail($sformatf("%s: station %0d (%0d kHz) has no good frame %0d samples after its start (LANE_STATUS 0x%04h, CORR 0x%08h, %0d Hz)",
                         what, i, int'(station_word(i, 0) * 3720.9375 / 4294967296.0 + 0.5), stream_index - start_at[i],
                         value, correction, $rtoi($signed(correction) * CORRECTION_HZ)));
        end
      end
    end

    // Lost words against the clock ratio
    reg_read(SAMPLES_LOST, lost_end);
    edges = adc_edges - first_edge;
    cycles_run = ($realtime - start_ns) / period_ns;
    excess = edges - cycles_run / READ_GAP_CYCLES;
    low = (excess > FIFO_WORDS + 1) ? int'($floor(excess)) - FIFO_WORDS - 1 : 0;
    high = (excess > -(FIFO_WORDS + 1)) ? int'($ceil(excess)) + FIFO_WORDS + 1 : 0;
    $display("%s: %0d ADC words in %0d core cycles (%0.3f cycles a word), %0d lost, %0d to %0d expected",
             what, edges, int'(cycles_run), cycles_run / edges, 16'(lost_end - lost_start), low, high);
    if (16'(lost_end - lost_start) < low || 16'(lost_end - lost_start) > high)
      fail($sformatf("%s: SAMPLES_LOST rose by %0d, expected %0d to %0d",
                     what, 16'(lost_end - lost_start), low, high));
    stream_on = 0;
  endtask

  // Lane starts: one station, whose block starts about 44,000 samples after
  // the lane's restart, taken after a LANE_CTRL write at power-up, a soft
  // reset, standby and BIST. Then two stations whose symbols are 8 output
  // samples apart, so the second lane's first commit comes before the first
  // lane's step and the first lane's second service before the second
  // lane's step. Last, four stations whose lanes start together at the end
  // of a soft reset, or of standby and BIST together, so their first
  // tracked services fall in one another's wait for the phase step.
  task automatic write_at_index(input int index, input logic [6:0] addr, input logic [15:0] value);
    while (stream_index < index - 20)
      @(adc_edge);
    reg_write_at(adc_rise_ns + (index - stream_index - 1) * adc_period_ns + 10.0 * period_ns, addr, value);
  endtask

  function automatic int next_block(input int station, input int index);
    int at;
    at = station_word(station, 7);
    while (at < index)
      at = at + BLOCK_SAMPLES;
    return at;
  endfunction

  // Lanes cleared by their restart, then each lane's lock and first good frame
  task automatic starts_expect(input int first, input int last, input int start_at, input int limit, input bit lock_checked,
                               input bit step_checked, input string when);
    logic [15:0] status;
    logic [15:0] info;
    logic [15:0] mask;
    logic [31:0] correction;
    int count [0:5];
    int largest [0:5];
    bit seen [0:5];
    int found;
    int deadline;
    int next;
    for (int lane = first; lane <= last; lane++) begin
      reg_read(station_reg(lane, LANE_STATUS), status);
      read_correction(lane, correction);
      if (status[1:0] !== 2'b00 || (status[2] && !restarted_by_hold(lane)) || correction !== 32'd0)
        fail($sformatf("%s: LANE_STATUS 0x%04h and CORR 0x%08h of lane %0d after its restart", when, status, correction, lane));
      reg_read(station_reg(lane, SIS_INFO), info);
      count[lane] = info[15:8];
      largest[lane] = 0;
      seen[lane] = 0;
    end
    reg_read(IRQ_MASK, mask);

    // A station on frequency gives no carrier estimate, so CORR stays 0 until
    // the first tracked service
    if (lock_checked) begin
      while (stream_index < start_at + ESTIMATE_CHECK_SAMPLES)
        @(adc_edge);
      for (int lane = first; lane <= last; lane++) begin
        read_correction(lane, correction);
        if (correction !== 32'd0)
          fail($sformatf("%s: CORR of lane %0d reads 0x%08h %0d samples after its restart, on a station on frequency",
                         when, lane, correction, stream_index - start_at));
      end
      for (int lane = first; lane <= last; lane++)
        check_restart_lock(lane, 0, 0, LOCK_SLACK_CYCLES + (lane - first) * (SEARCH_CYCLES + SERVICE_CYCLES), when);
    end else begin
      status = 16'h0000;
      while (status[0] !== 1'b1 && stream_index < start_at + COLD_START_SAMPLES)
        reg_read(station_reg(first, LANE_STATUS), status);
      $display("%s: lane %0d timing locked by sample %0d, %0d after its restart", when, first, stream_index, stream_index - start_at);
    end

    found = 0;
    deadline = start_at + limit;
    while (found <= last - first) begin
      for (int lane = first; lane <= last; lane++) begin
        if (seen[lane])
          continue;
        if (step_checked) begin
          read_correction(lane, correction);
          if ($signed(correction) > largest[lane] || -$signed(correction) > largest[lane])
            largest[lane] = ($signed(correction) < 0) ? -$signed(correction) : $signed(correction);
          if (largest[lane] > STEP_CORRECTION_LIMIT)
            fail($sformatf("%s: lane %0d reads CORR 0x%08h (%0.2f Hz) %0d samples after its restart, on a station on frequency (%0d counts allowed)",
                           when, lane, correction, $signed(correction) * CORRECTION_HZ, stream_index - start_at, STEP_CORRECTION_LIMIT));
        end
        reg_read(station_reg(lane, SIS_INFO), info);
        if (info[15:8] != 8'(count[lane])) begin
          $display("%s: lane %0d (station id 0x%04h) first good frame by sample %0d, from the block %0d samples after its restart, %0d after its restart at sample %0d (%0d allowed)",
                   when, lane, station_word(lane, 1) & 16'hFFFF, stream_index,
                   next_block(lane, stream_index - BLOCK_SAMPLES + 1) - BLOCK_SAMPLES - start_at,
                   stream_index - start_at, start_at, limit);
          if (step_checked)
            $display("%s: lane %0d CORR at most %0d counts (%0.2f Hz) before its first good frame", when, lane, largest[lane],
                     largest[lane] * CORRECTION_HZ);
          check_first_frame(lane, info, mask, $sformatf("%s, lane %0d", when, lane));
          seen[lane] = 1;
          found++;
        end else if (stream_index >= deadline) begin
          reg_read(station_reg(lane, LANE_STATUS), status);
          read_correction(lane, correction);
          fail($sformatf("%s: lane %0d has no good frame %0d samples after its restart at sample %0d, its block started %0d samples after it (LANE_STATUS 0x%04h, CORR 0x%08h)",
                         when, lane, stream_index - start_at, start_at, next_block(lane, start_at) - start_at, status, correction));
        end
      end
      next = (stream_index + POLL_SAMPLES < deadline) ? stream_index + POLL_SAMPLES : deadline;
      while (found <= last - first && stream_index < next && !stream_ended)
        @(adc_edge);
      if (stream_ended)
        fail($sformatf("%s: the case's %0d samples ran out", when, sample_count));
    end
  endtask

  // Lanes started together by a soft reset, or by standby and a BIST run
  // during which standby ends, with the stream at the block's lead when the
  // hold ends. The steps case gives the hold's end itself.
  task automatic starts_together(input string name, input int lead, input bit with_bist, input int bist_cycles, input string when);
    int target;
    real bist_end_ns;
    logic [31:0] word;
    load_case(name);
    target = (lead > 0) ? next_block(0, lead) - lead : expected[3];
    reg_write(IRQ_MASK, 16'((1 << stations) - 1));
    for (int lane = 0; lane < stations; lane++) begin
      word = station_word(lane, 0);
      reg_write(station_reg(lane, FREQ_HI), word[31:16]);
      reg_write(station_reg(lane, FREQ_LO), word[15:0]);
      reg_write(station_reg(lane, LANE_CTRL), 16'h0001);
      lane_enable_ns[lane] = spi_t24_ns;
    end
    for (int lane = stations; lane < lanes; lane++)
      reg_write(station_reg(lane, LANE_CTRL), 16'h0000);
    stream_on = 1;
    if (!with_bist) begin
      stream_index = target - JUMP_LEAD_SAMPLES;
      stream_ended = 0;
      write_at_index(target, CONTROL, 16'h0001);
      target = index_at(hold_end_ns);
    end else begin
      reg_write(CONTROL, 16'h0002);
      reg_write(CONTROL, 16'h000A);
      bist_end_ns = spi_t24_ns + bist_cycles * period_ns;
      stream_index = target - $rtoi((bist_end_ns - $realtime) / adc_period_ns);
      stream_ended = 0;
      reg_write(CONTROL, 16'h0000);
      bist_wait(when);
      reg_write(IRQ_STATUS, 16'h0100);
      target = bist_done_index;
    end
    starts_expect(0, stations - 1, target, COLD_START_SAMPLES, 0, 1, when);
  endtask

  // One station, restarted by a LANE_CTRL write right after the power-on
  // reset, then by a soft reset, standby and BIST, each ending at its lead
  // to the same block. The stream jumps back to that lead just before each
  // hold.
  task automatic starts_one_station(input int bist_cycles);
    int target;
    int block;
    real bist_end_ns;
    logic [31:0] word;
    load_case("drift_nominal");
    word = station_word(START_STATION, 0);
    reg_write(station_reg(START_STATION, FREQ_HI), word[31:16]);
    reg_write(station_reg(START_STATION, FREQ_LO), word[15:0]);
    reg_write(IRQ_MASK, 16'h0001 << START_STATION);
    block = next_block(START_STATION, WRITE_BLOCK_LEAD);
    target = block - WRITE_BLOCK_LEAD;
    stream_index = target - JUMP_LEAD_SAMPLES;
    stream_on = 1;
    write_at_index(target, station_reg(START_STATION, LANE_CTRL), 16'h0001);
    lane_enable_ns[START_STATION] = spi_t24_ns;
    if (parts & PART_WRITE)
      starts_expect(START_STATION, START_STATION, target, COLD_START_SAMPLES, 1, 0, "lane starts, LANE_CTRL write after the power-on reset");
    else
      starts_expect(START_STATION, START_STATION, target, COLD_START_SAMPLES + BLOCK_SAMPLES, 0, 0, "lane starts, station decoded first");

    if (parts & PART_SOFT_RESET) begin
      target = block - SOFT_BLOCK_LEAD;
      stream_index = target - JUMP_LEAD_SAMPLES;
      write_at_index(target, CONTROL, 16'h0001);
      starts_expect(START_STATION, START_STATION, index_at(hold_end_ns), COLD_START_SAMPLES, 1, 0, "lane starts, soft reset");
    end

    // adc_dclk runs through standby
    if (parts & PART_STANDBY) begin
      target = block - STANDBY_BLOCK_LEAD;
      reg_write(CONTROL, 16'h0002);
      stream_index = target - STANDBY_SAMPLES;
      write_at_index(target, CONTROL, 16'h0000);
      $display("lane starts: standby for %0d cycles", int'((hold_end_ns - standby_rise_ns) / period_ns));
      starts_expect(START_STATION, START_STATION, target, COLD_START_SAMPLES, 1, 0, "lane starts, standby");
    end

    if (parts & PART_BIST) begin
      target = block - BIST_BLOCK_LEAD;
      reg_write(CONTROL, 16'h0008);
      bist_end_ns = spi_t24_ns + bist_cycles * period_ns;
      stream_index = target - $rtoi((bist_end_ns - $realtime) / adc_period_ns);
      bist_wait("lane starts, BIST");
      reg_write(IRQ_STATUS, 16'h0100);
      starts_expect(START_STATION, START_STATION, bist_done_index, COLD_START_SAMPLES, 1, 0, "lane starts, BIST");
    end
  endtask

  task automatic run_starts();
    int bist_cycles;
    real start;
    start_watchdog(($countones(parts) * (COLD_START_SAMPLES + JUMP_LEAD_SAMPLES) + BLOCK_SAMPLES) * adc_period_ns);
    power_on_reset();
    if (lanes < 4) begin
      $display("note: the lane start run needs four lanes, the chip has %0d", lanes);
      return;
    end
    $display("lane starts: parts 0x%02h", parts);

    // BIST as at power-up, which times the BIST holds below
    reg_write(CONTROL, 16'h0008);
    start = spi_t24_ns;
    bist_wait("lane starts, BIST at power-up");
    bist_cycles = int'((bist_done_rise_ns - start) / period_ns);
    reg_write(IRQ_STATUS, 16'h0100);
    ovr_mode = 0;
    stream_loop = 0;

    if (parts & (PART_WRITE | PART_SOFT_RESET | PART_STANDBY | PART_BIST))
      starts_one_station(bist_cycles);
    if (parts & PART_STEPS)
      starts_together("steps", 0, 1, bist_cycles, "lanes whose first commits meet, started by standby and BIST");
    if (parts & PART_TOGETHER_SOFT)
      starts_together("together", TOGETHER_BLOCK_LEAD, 0, bist_cycles, "lanes started together by a soft reset");
    if (parts & PART_TOGETHER_BIST)
      starts_together("together", TOGETHER_BLOCK_LEAD, 1, bist_cycles, "lanes started together by standby and BIST");
    stream_on = 0;
  endtask

  // Recovery: lanes that lose their station find it again without the host.
  // Lane 0's transmitter restarts, lane 1 is enabled on noise before its
  // station comes on the air, lane 2 starts after a large first loop
  // correction and is then disabled and enabled at every phase of its sample
  // sequence, lane 3 is retuned from one alert station to another, and at the
  // end adc_dclk stops while the stations go on sending.
  int recovery_id [0:3];
  int recovery_back [0:3];
  int recovery_limit [0:3];
  int recovery_count [0:3];
  bit recovery_counted [0:3];
  bit recovery_found [0:3];
  bit recovery_lanes [0:3];
  string recovery_what [0:3];

  function automatic int recovery_deadline(input int lane);
    return recovery_back[lane] + recovery_limit[lane];
  endfunction

  // The station is back from sample index on; frames are counted from
  // OLD_FRAME_SAMPLES later, unless a host write restarted the lane
  task automatic recovery_expect(input int lane, input int station_id, input int index, input bit restarted, input string what);
    recovery_id[lane] = station_id;
    recovery_back[lane] = index;
    recovery_limit[lane] = COLD_START_SAMPLES;
    recovery_found[lane] = 0;
    recovery_counted[lane] = restarted;
    recovery_count[lane] = 0;
    recovery_what[lane] = what;
    recovery_lanes[lane] = 1;
    if (restarted) begin
      logic [15:0] info;
      reg_read(station_reg(lane, SIS_INFO), info);
      recovery_count[lane] = info[15:8];
    end
  endtask

  // One poll of a lane: a new good frame of the awaited station, or a miss
  // of its deadline
  task automatic recovery_poll(input int lane);
    logic [15:0] info;
    logic [15:0] id;
    logic [15:0] status;
    logic [31:0] correction;
    if (!recovery_lanes[lane] || recovery_found[lane])
      return;
    if (!recovery_counted[lane]) begin
      if (stream_index < recovery_back[lane] + OLD_FRAME_SAMPLES)
        return;
      reg_read(station_reg(lane, SIS_INFO), info);
      recovery_count[lane] = info[15:8];
      recovery_counted[lane] = 1;
      return;
    end
    reg_read(station_reg(lane, SIS_INFO), info);
    if (info[15:8] != 8'(recovery_count[lane])) begin
      reg_read(station_reg(lane, SIS_ID), id);
      if (id == 16'(recovery_id[lane])) begin
        $display("recovery, lane %0d: %s, good frame of id 0x%04h %0d samples after the station was back at sample %0d",
                 lane, recovery_what[lane], id, stream_index - recovery_back[lane], recovery_back[lane]);
        recovery_found[lane] = 1;
        return;
      end
      recovery_count[lane] = info[15:8];
    end
    if (stream_index >= recovery_deadline(lane)) begin
      reg_read(station_reg(lane, LANE_STATUS), status);
      read_correction(lane, correction);
      fail($sformatf("recovery, lane %0d: %s, no good frame of id 0x%04h within %0d samples of sample %0d (LANE_STATUS 0x%04h, CORR 0x%08h, SIS_INFO 0x%04h)",
                     lane, recovery_what[lane], recovery_id[lane], recovery_limit[lane], recovery_back[lane], status, correction, info));
    end
  endtask

  // Wait for the stream to reach index, polling every lane on the way
  task automatic recovery_run_to(input int index);
    int next;
    while (stream_index < index) begin
      next = stream_index + POLL_SAMPLES;
      if (next > index)
        next = index;
      while (stream_index < next && !stream_ended)
        @(adc_edge);
      if (stream_ended)
        fail($sformatf("the recovery case's %0d samples ran out", sample_count));
      for (int lane = 0; lane < 4; lane++)
        recovery_poll(lane);
    end
  endtask

  // First stream index from index on that lies lead samples before a block
  // start of the given phase
  function automatic int block_lead_index(input int index, input int phase, input int lead);
    int at;
    at = phase - lead;
    while (at < index)
      at = at + BLOCK_SAMPLES;
    return at;
  endfunction

  task automatic recovery_wait_found(input int lane);
    while (!recovery_found[lane])
      recovery_run_to(stream_index + POLL_SAMPLES);
  endtask

  // Lane disabled at each cycle of a sample's sequence and enabled at each
  // phase of the next sample, 345 to 708 cycles later and once per disable
  // offset about 3,840 cycles later. Each write's 24th edge is placed against
  // an ADC edge.
  task automatic reenable_sweep(input int lane);
    int gap;
    real base;
    for (int k = 0; k < SEQUENCE_CYCLES; k++)
      for (int j = 0; j < ENABLE_PHASES; j++) begin
        gap = (j == 0) ? LONG_GAP_PERIODS : GAP_PERIODS + (k * 7 + j) % 10;
        @(adc_edge);
        base = adc_rise_ns;
        reg_write_at(base + LEAD_PERIODS * adc_period_ns + k * period_ns, station_reg(lane, LANE_CTRL), 16'h0000);
        reg_write_at(base + (LEAD_PERIODS + gap) * adc_period_ns + j * period_ns, station_reg(lane, LANE_CTRL), 16'h0001);
      end
  endtask

  task automatic run_recovery();
    int write_index [0:3];
    int start_at [0:3];
    int restart_index;
    int on_air_index;
    int cold_write_index;
    int stop_samples;
    int follow_index;
    bit restart_done;
    bit on_air_done;
    bit follow_done;
    bit retuned;
    bit retune_done;
    bit sweep_done;
    bit first_correction;
    bit cold_written;
    int retune_at;
    int enable_at;
    int resume_at;
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] info;
    logic [31:0] correction;
    logic [31:0] word;
    string when;

    load_case("recovery");
    start_watchdog(sample_count * adc_period_ns + 10.0e6);
    power_on_reset();
    if (lanes < 4 || stations != 4) begin
      $display("note: the recovery run needs four lanes, the chip has %0d", lanes);
      return;
    end
    restart_index = station_word(0, 7);
    on_air_index = station_word(1, 7);
    $display("recovery: parts 0x%02h", parts);
    for (int lane = 0; lane < 4; lane++)
      recovery_lanes[lane] = 0;

    // Lanes enabled, then tuned, so the FREQ_LO write is each lane's restart.
    // Lane 2 is written later, while the others acquire. Lane 3's alert
    // station raises irq through its mask.
    reg_write(IRQ_MASK, 16'h0008);
    ovr_mode = 0;
    stream_loop = 0;
    stream_index = 0;
    stream_on = 1;
    cold_write_index = block_lead_index(COLD_WRITE_AFTER, station_word(2, 7), COLD_WRITE_LEAD);
    for (int lane = 0; lane < 4; lane++) begin
      word = station_word(lane, 0);
      reg_write(station_reg(lane, LANE_CTRL), 16'h0001);
      reg_write(station_reg(lane, FREQ_HI), word[31:16]);
      if (lane == 2)
        continue;
      reg_write(station_reg(lane, FREQ_LO), word[15:0]);
      lane_enable_ns[lane] = spi_t24_ns;
      write_index[lane] = stream_index;
      start_at[lane] = start_index(lane);
    end
    $display("recovery: lanes 0, 1 and 3 written at samples %0d, %0d and %0d and started by %0d, %0d and %0d",
             write_index[0], write_index[1], write_index[3], start_at[0], start_at[1], start_at[3]);
    recovery_expect(0, station_word(0, 1), start_at[0], 1, "cold start");
    if (parts & PART_ON_AIR)
      recovery_expect(1, station_word(1, 1), (on_air_index > start_at[1]) ? on_air_index : start_at[1], 0, "station on the air after noise");
    recovery_expect(3, station_word(3, 1), start_at[3], 1, "cold start on an alert station");
    cold_written = 0;

    restart_done = !(parts & PART_RESTART);
    on_air_done = !(parts & PART_ON_AIR);
    follow_done = !(parts & PART_ON_AIR);
    retuned = !(parts & PART_ALERT_RETUNE);
    retune_done = retuned;
    sweep_done = !(parts & PART_REENABLE);
    first_correction = 0;
    follow_index = 0;
    retune_at = -1;
    enable_at = -1;
    while (!(restart_done && on_air_done && follow_done && retune_done && sweep_done
             && recovery_found[0] && recovery_found[2] && recovery_found[3])) begin
      recovery_run_to(stream_index + POLL_SAMPLES);

      // Lane 2 tuned at a fixed lead to a block of its station
      if (!cold_written && stream_index >= cold_write_index - 2 * POLL_SAMPLES) begin
        recovery_run_to(cold_write_index - 400);
        while (stream_index < cold_write_index - 20)
          @(adc_edge);
        word = station_word(2, 0);
        reg_write_at(adc_rise_ns + (cold_write_index - stream_index - 1) * adc_period_ns + 10.0 * period_ns,
                     station_reg(2, FREQ_LO), word[15:0]);
        lane_enable_ns[2] = spi_t24_ns;
        write_index[2] = stream_index;
        start_at[2] = start_index(2);
        $display("recovery: lane 2 written at sample %0d and started by %0d, %0d samples before a block of its station",
                 write_index[2], start_at[2], cold_write_index + COLD_WRITE_LEAD - write_index[2]);
        recovery_expect(2, station_word(2, 1), start_at[2], 1, "cold start 59,188 samples before a block");
        if (!(parts & PART_FIRST_CORRECTION))
          recovery_limit[2] = COLD_START_SAMPLES + BLOCK_SAMPLES;
        cold_written = 1;
      end

      // Lane 2's first loop correction, as read after the first commit
      if (cold_written && !first_correction) begin
        read_correction(2, correction);
        if (correction != 0) begin
          $display("recovery, lane 2: first loop correction %0d counts (%0.2f Hz) at sample %0d, %0d samples after its write",
                   $signed(correction), $signed(correction) * CORRECTION_HZ, stream_index, stream_index - write_index[2]);
          first_correction = 1;
        end
      end

      // Lane 1 on noise claims no timing or block lock
      if ((parts & PART_ON_AIR) && stream_index < on_air_index) begin
        reg_read(station_reg(1, LANE_STATUS), status);
        if (status[1:0] !== 2'b00)
          fail($sformatf("recovery, lane 1: LANE_STATUS 0x%04h at sample %0d, %0d samples after its enable, with only noise on its channel (the station comes on the air at sample %0d)",
                         status, stream_index, stream_index - write_index[1], on_air_index));
      end

      // Lane 0's transmitter restarts at a sample of the case
      if (!restart_done && stream_index >= restart_index - POLL_SAMPLES) begin
        if (!recovery_found[0])
          fail($sformatf("bench: lane 0 has no good frame before its transmitter restarts at sample %0d", restart_index));
        recovery_run_to(restart_index);
        recovery_expect(0, station_word(0, 1), restart_index, 0,
                        "transmitter restarted with its symbols 9,000 samples later and a new carrier phase");
        restart_done = 1;
      end

      // Lane 1 follows a stop of 48 samples after its first frame
      if (!on_air_done && recovery_found[1]) begin
        on_air_done = 1;
        adc_stop();
        #((SMALL_STOP_SAMPLES - 1) * adc_period_ns);
        stream_index = stream_index + SMALL_STOP_SAMPLES;
        adc_run = 1;
        follow_index = stream_index;
        recovery_expect(1, station_word(1, 1), follow_index, 0, "adc_dclk stopped for 48 samples");
        recovery_limit[1] = BLOCK_SAMPLES + FOLLOW_SLACK_SAMPLES;

        // The stop is a disturbance for every lane still waiting for a
        // frame, whose deadline then counts from the stop's end
        for (int lane = 0; lane < 4; lane++) begin
          if (lane != 1 && recovery_lanes[lane] && !recovery_found[lane]) begin
            $display("recovery, lane %0d: %s, the 48-sample stop ends at sample %0d, %0d samples after the station was back",
                     lane, recovery_what[lane], follow_index, follow_index - recovery_back[lane]);
            recovery_back[lane] = follow_index;
          end
        end
      end
      if (!follow_done && on_air_done) begin
        reg_read(station_reg(1, LANE_STATUS), status);
        if (status[2:0] !== 3'b111)
          fail($sformatf("recovery, lane 1: LANE_STATUS 0x%04h %0d samples after a stop of 48 samples, which must be followed",
                         status, stream_index - follow_index));
        follow_done = recovery_found[1];
      end

      // Lane 3 retuned from one alert station to another, 45,000 samples
      // before a block of the new station starts
      if (!retuned && recovery_found[3] && retune_at < 0)
        retune_at = block_lead_index(stream_index + POLL_SAMPLES, station_word(3, 7), WRITE_LEAD);
      if (!retuned && retune_at >= 0 && stream_index >= retune_at - POLL_SAMPLES) begin
        recovery_run_to(retune_at);
        when = "recovery, lane 3 retuned between alert stations";
        check_alert(3, 1'b1, {when, ", before the retune"});
        reg_read(IRQ_STATUS, value);
        if (value[3] !== 1'b1 || irq !== 1'b1)
          fail($sformatf("%s: IRQ_STATUS 0x%04h and irq %b before the retune", when, value, irq));
        reg_write(station_reg(3, FREQ_HI), expected[4] >> 16);
        reg_write(station_reg(3, FREQ_LO), expected[4] & 32'hFFFF);
        reg_write(IRQ_STATUS, 16'h0008);
        if (irq !== 1'b0)
          fail($sformatf("%s: irq %b after IRQ_STATUS was cleared", when, irq));
        recovery_expect(3, expected[5], stream_index, 1, "retuned from an alert station to another");
        retuned = 1;
      end
      if (retuned && !retune_done) begin
        when = "recovery, lane 3 retuned between alert stations";
        reg_read(IRQ_STATUS, value);
        reg_read(station_reg(3, SIS_ID), info);
        if (info !== expected[5][15:0]) begin
          if (value[3] !== 1'b0 || irq !== 1'b0)
            fail($sformatf("%s: IRQ_STATUS 0x%04h and irq %b before the new station's first frame", when, value, irq));
          check_alert(3, 1'b1, {when, ", until the new station's first frame"});
        end else begin
          reg_read(station_reg(3, SIS_INFO), info);
          check_frame(3, expected[5][15:0], expected[6][0], expected[7][6:0], info, when);
          check_alert(3, 1'b1, {when, ", with the new station's first frame"});
          reg_read(IRQ_STATUS, value);
          if (value[3] !== 1'b1 || irq !== 1'b1)
            fail($sformatf("%s: IRQ_STATUS 0x%04h and irq %b with the new station's first frame, which carries alert 1", when, value, irq));
          $display("%s: IRQ_STATUS 0x%04h and irq %b with the new station's first frame", when, value, irq);
          recovery_found[3] = 1;
          retune_done = 1;
        end
      end

      // Lane 2 disabled and enabled at every phase after its first frame,
      // then restarted 45,000 samples before one of its blocks starts
      if (!sweep_done && recovery_found[2] && enable_at < 0) begin
        reenable_sweep(2);
        enable_at = block_lead_index(stream_index + POLL_SAMPLES, station_word(2, 7), WRITE_LEAD);
      end
      if (!sweep_done && enable_at >= 0 && stream_index >= enable_at - POLL_SAMPLES) begin
        recovery_run_to(enable_at);
        reg_write(station_reg(2, LANE_CTRL), 16'h0001);
        recovery_expect(2, station_word(2, 1), stream_index, 1, "disabled and enabled at every phase of its sample sequence");
        reg_read(station_reg(2, LANE_STATUS), status);
        if (status[2] !== 1'b0)
          fail($sformatf("recovery, lane 2: LANE_STATUS 0x%04h after the last LANE_CTRL write", status));
        sweep_done = 1;
      end
    end

    // adc_dclk stops for 1.2 ms while the stations go on sending. The
    // stream resumes 9,000 and 22,188 samples before blocks of lanes 0 and 2.
    if (parts & PART_CLOCK_STOP) begin
      stop_samples = $rtoi(CLOCK_STOP_NS / adc_period_ns);
      resume_at = block_lead_index(stream_index + stop_samples + POLL_SAMPLES, expected[3], 0);
      recovery_run_to(resume_at - stop_samples);
      for (int lane = 0; lane < 3; lane += 2) begin
        reg_read(station_reg(lane, LANE_STATUS), status);
        if (status[2:0] !== 3'b111)
          fail($sformatf("bench: lane %0d reads LANE_STATUS 0x%04h before the clock stop", lane, status));
      end
      reg_read(SAMPLES_LOST, value);
      adc_stop();
      #(CLOCK_STOP_NS - 2.0 * adc_period_ns);
      stream_index = stream_index + stop_samples;
      adc_run = 1;
      $display("recovery: adc_dclk stopped for %0.1f us, the stream resumes %0d samples on at sample %0d",
               CLOCK_STOP_NS / 1.0e3, stop_samples, stream_index);
      recovery_lanes[1] = 0;
      recovery_lanes[3] = 0;
      for (int lane = 0; lane < 3; lane += 2)
        recovery_expect(lane, station_word(lane, 1), stream_index, 0, "adc_dclk stopped for 1.2 ms");
      recovery_wait_found(0);
      recovery_wait_found(2);
      expect_reg(SAMPLES_LOST, value, "recovery, after the clock stop");
    end
    stream_on = 0;
  endtask

  // Carrier estimate level: two lanes on carriers 300 Hz above their words.
  // Lane 0's carrier stays below the level until the last of the four blocks
  // of its first estimate, so it is not loaded, while lane 1's reaches it in
  // every block and is.
  localparam real TONE_OFFSET_HZ = 300.0;
  localparam real TONE_LOW = 40.0;
  localparam real TONE_HIGH = 1000.0;
  localparam int TONE_RISE_PAIRS = 115;
  localparam int TONE_READ_PAIRS = 170;

  task automatic run_estimate_level();
    longint word [0:1];
    logic [31:0] correction [0:1];
    logic [15:0] status;
    real error_hz;
    start_watchdog(20.0e6);
    power_on_reset();
    word[0] = longint'(880.0e3 / 3720937.5 * 4294967296.0 + 0.5);
    word[1] = longint'(1420.0e3 / 3720937.5 * 4294967296.0 + 0.5);
    for (int lane = 0; lane < 2; lane++) begin
      reg_write(station_reg(lane, FREQ_HI), 16'(word[lane] >> 16));
      reg_write(station_reg(lane, FREQ_LO), 16'(word[lane]));
      tone_turns[lane] = word[lane] / 4294967296.0 + TONE_OFFSET_HZ / 3720937.5;
      tone_high[lane] = TONE_HIGH;
    end
    tone_low[0] = TONE_LOW;
    tone_low[1] = TONE_HIGH;
    tone_change = MAX_SAMPLES;
    noise_rms = 3.0;
    tone_on = 1;

    // The lanes start at their LANE_CTRL writes
    reg_write(station_reg(0, LANE_CTRL), 16'h0001);
    tone_change = tone_index + 80 * TONE_RISE_PAIRS;
    reg_write(station_reg(1, LANE_CTRL), 16'h0001);
    while (tone_index < tone_change + 80 * (TONE_READ_PAIRS - TONE_RISE_PAIRS))
      @(adc_edge);

    for (int lane = 0; lane < 2; lane++)
      read_correction(lane, correction[lane]);
    reg_read(station_reg(0, LANE_STATUS), status);
    $display("estimate level: CORR %0d on lane 0, whose carrier rose in its last estimate block, and %0d (%0.2f Hz) on lane 1",
             $signed(correction[0]), $signed(correction[1]), $signed(correction[1]) * CORRECTION_HZ);
    if (correction[0] !== 32'd0 || status !== 16'h0000)
      fail($sformatf("estimate level: lane 0 reads CORR 0x%08h and LANE_STATUS 0x%04h, but its carrier reached the level only in the last estimate block",
                     correction[0], status));
    error_hz = $signed(correction[1]) * CORRECTION_HZ - TONE_OFFSET_HZ;
    if (error_hz >= ESTIMATE_MIN_HZ || error_hz <= -ESTIMATE_MIN_HZ)
      fail($sformatf("estimate level: lane 1 reads CORR 0x%08h (%0.2f Hz), its carrier is %0.2f Hz off in the lane",
                     correction[1], $signed(correction[1]) * CORRECTION_HZ, TONE_OFFSET_HZ));
    tone_on = 0;
  endtask

  // Every lane on one station, started together at the end of a standby
  // hold, so that they take the same samples from the same cycle
  task automatic lanes_on_station(input int station, input int start);
    logic [31:0] word;
    word = station_word(station, 0);
    reg_write(CONTROL, 16'h0002);
    for (int lane = 0; lane < lanes; lane++) begin
      shadow_write(station_reg(lane, FREQ_HI), word[31:16]);
      shadow_write(station_reg(lane, FREQ_LO), word[15:0]);
      shadow_write(station_reg(lane, LANE_CTRL), 16'h0001);
    end
    ovr_mode = 0;
    stream_loop = 0;
    stream_index = start - JUMP_LEAD_SAMPLES;
    stream_on = 1;
    write_at_index(start, CONTROL, 16'h0000);
    for (int lane = 0; lane < lanes; lane++)
      lane_enable_ns[lane] = spi_t24_ns;
  endtask

  // Lane match run, on station 0 of drift_fast (530 kHz, sampled with the
  // ADC clock 300 ppm fast, so 159 Hz off in its lane). Its symbol s has its
  // prefix of 1,120 samples at case sample (7,300 + 21,600 s)(1 + e). The
  // lanes start MATCH_START samples into the case, so the estimate loads
  // 145 pairs later and the lane's two searches after the load hold symbol
  // 2 alone. The lane then locks 808 pairs after its start and tracks from
  // symbol 3.
  localparam int MATCH_START = 23000;
  localparam int MATCH_STATION = 0;
  localparam int MATCH_SYMBOL_OFFSET = 7300;
  localparam int MATCH_FIRST_SYMBOL = 3;
  localparam int MATCH_LOCK_PAIRS = ESTIMATE_PAIRS + LOCK_PAIRS;
  localparam int PREFIX_SAMPLES = 1120;
  localparam int MATCH_SPAN_SAMPLES = 125000;

  // An ADC sample left out turns the 530 kHz carrier by 0.1424 of a turn in
  // its lane. Two turn it by 102.5 degrees at the third window, whose error
  // then saturates at 32,767, and the integrator adds its sixteenth.
  localparam int MATCH_SKIP = 2;
  localparam int SKIP_LEAD_SAMPLES = 580;
  localparam int SATURATED_STEP = 32767 + 2047;

  function automatic int match_symbol(input int symbol, input int offset);
    return $rtoi((MATCH_SYMBOL_OFFSET + SYMBOL_SAMPLES * symbol + offset) * (1.0 + $signed(expected[4]) * 1.0e-6));
  endfunction

  task automatic run_lane_match();
    logic [31:0] word;
    logic [31:0] reference;
    logic [31:0] correction;
    logic [31:0] at_lock;
    logic [15:0] status;
    logic [15:0] low;
    real offset_hz;
    real error_hz;
    int deadline;
    int skip_at;

    load_case("drift_fast");
    word = station_word(MATCH_STATION, 0);
    offset_hz = -$signed(expected[4]) * 1.0e-6 * word * CORRECTION_HZ;
    start_watchdog((MATCH_SPAN_SAMPLES + 2 * JUMP_LEAD_SAMPLES) * adc_period_ns + 2.0e6);
    power_on_reset();
    lanes_on_station(MATCH_STATION, MATCH_START);

    // Carrier estimate, the same in every lane. The four estimate services
    // follow each other within a pair period, so they read the same samples.
    low = 16'h0000;
    while (low === 16'h0000) begin
      if (stream_index > MATCH_START + 80 * (ESTIMATE_PAIRS + 10))
        fail($sformatf("lane match: lane 0 has no carrier estimate by sample %0d, with its carrier %0.2f Hz off",
                       stream_index, offset_hz));
      reg_read(station_reg(0, CORR_LO), low);
    end
    cycles(4 * 290);
    read_correction(0, reference);
    error_hz = $signed(reference) * CORRECTION_HZ - offset_hz;
    $display("lane match: lane 0 CORR %0d (%0.2f Hz) by sample %0d, the carrier is %0.2f Hz off in the lane",
             $signed(reference), $signed(reference) * CORRECTION_HZ, stream_index, offset_hz);
    if (error_hz >= ESTIMATE_MIN_HZ || error_hz <= -ESTIMATE_MIN_HZ)
      fail($sformatf("lane match: lane 0 reads CORR 0x%08h (%0.2f Hz) after its carrier estimate, with its carrier %0.2f Hz off",
                     reference, $signed(reference) * CORRECTION_HZ, offset_hz));
    for (int lane = 1; lane < lanes; lane++) begin
      read_correction(lane, correction);
      if (correction !== reference)
        fail($sformatf("lane match: CORR of lane %0d reads 0x%08h and of lane 0 0x%08h after the carrier estimate, with the same samples",
                       lane, correction, reference));
    end

    // Lane 0 alone from here
    for (int lane = 1; lane < lanes; lane++)
      shadow_write(station_reg(lane, LANE_CTRL), 16'h0000);
    status = 16'h0000;
    deadline = MATCH_START + 80 * (MATCH_LOCK_PAIRS + 4);
    while (status[0] !== 1'b1) begin
      if (stream_index > deadline)
        fail($sformatf("lane match: lane 0 has no timing lock by sample %0d", stream_index));
      reg_read(station_reg(0, LANE_STATUS), status);
    end
    read_correction(0, at_lock);
    $display("lane match: lane 0 timing locked by sample %0d with CORR %0d", stream_index, $signed(at_lock));
    if (stream_index < MATCH_START + 80 * (MATCH_LOCK_PAIRS - 4))
      fail($sformatf("bench: lane 0 locked by sample %0d, before its %0dth pair", stream_index, MATCH_LOCK_PAIRS));

    // The first two tracked services leave CORR alone. Samples left out
    // near the end of the second window's body turn the carrier of the
    // whole third window, prefix included. The filters spread a sample over
    // 591 samples either way, so the skip comes 580 samples before the
    // third window's prefix, and only the second window, whose error is
    // dropped anyway, sees it.
    skip_at = match_symbol(MATCH_FIRST_SYMBOL + 2, -SKIP_LEAD_SAMPLES);
    while (stream_index < skip_at)
      @(adc_edge);
    stream_index = stream_index + MATCH_SKIP;
    read_correction(0, correction);
    if (correction !== at_lock)
      fail($sformatf("lane match: lane 0 reads CORR 0x%08h before its third window, 0x%08h at its lock",
                     correction, at_lock));

    // The third service saturates its error
    deadline = match_symbol(MATCH_FIRST_SYMBOL + 3, PREFIX_SAMPLES) + 80 * 40;
    low = at_lock[15:0];
    while (low === at_lock[15:0]) begin
      if (stream_index > deadline)
        fail($sformatf("lane match: lane 0's CORR reads 0x%08h at sample %0d, unchanged since its lock", at_lock, stream_index));
      reg_read(station_reg(0, CORR_LO), low);
    end
    read_correction(0, correction);
    $display("lane match: lane 0 CORR %0d after its third service, by sample %0d (%0d samples left out at %0d), %0d from its lock",
             $signed(correction), stream_index, MATCH_SKIP, skip_at, $signed(correction) - $signed(at_lock));
    if ($signed(correction) - $signed(at_lock) != SATURATED_STEP)
      fail($sformatf("lane match: lane 0's CORR moves from 0x%08h to 0x%08h in its third service, expected a step of %0d for a saturated error",
                     at_lock, correction, SATURATED_STEP));
    stream_on = 0;
  endtask

  // Decoding margin run. Lane 1 starts on the alert station as in the
  // retune cancel run and decodes the block that ends at sample 175,900
  // (station 3's blocks start at 3,100 + 86,400 b). With the added noise
  // changed in a copy of the testbench, the lane decoded it at 800 to 900
  // counts rms and lost it at 950 and 1,000.
  localparam int MARGIN_LANE = 1;
  localparam real MARGIN_NOISE_RMS = 800.0;
  localparam int MARGIN_BLOCK_END = 175900;

  task automatic run_decode_margin();
    logic [31:0] word;
    logic [15:0] info;
    logic [15:0] status;
    int station;
    int start;

    load_case("workload");
    start_watchdog((MARGIN_BLOCK_END + FOLLOW_SLACK_SAMPLES - CANCEL_START + 2 * 80 * 16) * adc_period_ns + 2.0e6);
    power_on_reset();
    station = 3;
    word = station_word(station, 0);
    reg_write(CONTROL, 16'h0002);
    shadow_write(station_reg(MARGIN_LANE, FREQ_HI), word[31:16]);
    shadow_write(station_reg(MARGIN_LANE, FREQ_LO), word[15:0]);
    shadow_write(station_reg(MARGIN_LANE, LANE_CTRL), 16'h0001);
    ovr_mode = 0;
    stream_loop = 0;
    start = CANCEL_START - (LOCK_PAIRS - 647) * 80;
    stream_index = start - JUMP_LEAD_SAMPLES;
    stream_on = 1;
    write_at_index(start, CONTROL, 16'h0000);
    while (stream_index < CANCEL_START)
      @(adc_edge);
    noise_rms = MARGIN_NOISE_RMS;

    info = 16'h0000;
    while (info[15:8] == 8'd0) begin
      if (stream_index > MARGIN_BLOCK_END + FOLLOW_SLACK_SAMPLES) begin
        reg_read(station_reg(MARGIN_LANE, LANE_STATUS), status);
        fail($sformatf("decoding margin: lane %0d has no good frame by sample %0d with %0.0f counts rms of noise (LANE_STATUS 0x%04h)",
                       MARGIN_LANE, stream_index, MARGIN_NOISE_RMS, status));
      end
      repeat (POLL_SAMPLES) @(adc_edge);
      reg_read(station_reg(MARGIN_LANE, SIS_INFO), info);
    end
    $display("decoding margin: lane %0d good frame by sample %0d with %0.0f counts rms of noise",
             MARGIN_LANE, stream_index, MARGIN_NOISE_RMS);
    check_frame(MARGIN_LANE, 16'(station_word(station, 1)), 1'b1, 7'(station_word(station, 3)), info, "decoding margin");
    stream_on = 0;
  endtask

  // Bench state at the start of each test of a run
  task automatic bench_defaults();
    adc_data = 14'd0;
    adc_ovr = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    stations = 0;
    sample_count = 0;
    stream_on = 0;
    stream_loop = 0;
    stream_ended = 0;
    stream_index = 0;
    ovr_mode = 1;
    spi_cs_rise_ns = -1.0e6;
    spi_t24_ns = 0.0;
    spi_jitter = 1;
    noise_rms = 0.0;
    noise_state = 32'h2545F491;
    tone_on = 0;
    tone_index = 0;
    tone_change = 0;
    hold_drops = -1;
    short_loaded = 0;
    watchdog_armed = 0;
    watchdog_ns = 0.0;
    standby_rise_ns = 0.0;
    bist_done_rise_ns = 0.0;
    cancel_watch = 0;
    cancel_retuned = 0;
    cancel_retune_ns = 0.0;
    test_mode_in_transfer = 0;
    reset_in_transfer = 0;
    other_cs_n = 1'b1;
    other_drive = 1'b0;
    other_bit = 1'b0;
    other_word = 24'h000000;
    other_edges = 0;
    miso_pull = shared_bus;
    clear_shadow();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "retune_cancel": run_retune_cancel();
      "bist": run_bist();
      "spi": run_spi();
      "resets": run_resets();
      "phases": run_phases();
      "fifo": run_fifo();
      "test_mode": run_test_mode();
      "drift": run_drift();
      "recovery": run_recovery();
      "starts": run_starts();
      "estimate_level": run_estimate_level();
      "lane_match": run_lane_match();
      "decode_margin": run_decode_margin();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main. +test may name several tests, separated by commas, which run one
  // after another from their own power-on reset with seeds counting up
  // from +seed.
  initial begin
    string names [$];
    int first;
    clk = 1'b0;
    rst_n = 1'b1;
    failed = 0;
    lanes = 4;
    adc_run = 0;
    adc_edges = 0;
    adc_rise_ns = 0.0;
    test_name = "workload";
    seed = 1;
    adc_ppm = 0;
    clk_ppm = 0;
    power_ms = 0;
    nominal_ns = 8.398;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("adc_ppm=%d", adc_ppm));
    void'($value$plusargs("clk_ppm=%d", clk_ppm));
    void'($value$plusargs("power_ms=%d", power_ms));
    void'($value$plusargs("period_ns=%f", nominal_ns));
    shared_bus = $test$plusargs("shared_bus");
    bench_defaults();
    parts = (test_name == "starts") ? PART_WRITE | PART_SOFT_RESET | PART_STANDBY | PART_BIST | PART_TOGETHER_SOFT | PART_TOGETHER_BIST | PART_STEPS
          : PART_RESTART | PART_ON_AIR | PART_CLOCK_STOP | PART_ALERT_RETUNE | PART_REENABLE | PART_FIRST_CORRECTION;
    void'($value$plusargs("parts=%d", parts));
    bist_cut = 0;
    void'($value$plusargs("bist_cut=%d", bist_cut));

    // The cases are sampled at the nominal clk / 32. +clk_ppm moves the core
    // clock alone and +adc_ppm adc_dclk alone.
    period_ns = nominal_ns / (1.0 + clk_ppm * 1.0e-6);
    adc_period_ns = 32.0 * nominal_ns / (1.0 + adc_ppm * 1.0e-6);
    adc_set_period(adc_period_ns);
    clk_half_ns = (clk_ppm == 0) ? $rtoi(period_ns * 500.0 + 0.5) / 1000.0 : period_ns / 2.0;
    adc_run = 1;

    first = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    foreach (names[n]) begin
      if (n > 0) begin
        bench_defaults();
        adc_set_period(adc_period_ns);
        set_test_pins(1'b0, 1'b0, 4'h0);
      end
      void'($urandom(seed + n));
      $display("test %s, seed %0d, core clock %0.5f ns, adc_dclk %0.4f ns", names[n], seed + n, period_ns, adc_period_ns);
      run_test(names[n]);
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
