// Register file in core_clk, accessed one register at a time through the bus
// from spi_target. A read registers the addressed value in the cycle of
// bus_req and holds it on bus_rdata until the next read. The datapath is held
// during a soft reset, standby and BIST, and the FIFO is flushed in the first
// cycle after the hold. Restarts asked for by station writes during the hold
// go out after it, when the sync runs again.
module regs #(
    parameter  int NUM_LANES = 4,
    localparam int FAIL_BITS = NUM_LANES + 5
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    bus_req,
    input  logic                    bus_write,
    input  logic [6:0]              bus_addr,
    input  logic [15:0]             bus_wdata,
    output logic [15:0]             bus_rdata,

    output logic                    standby,
    output logic                    agc_manual,
    output logic [3:0]              manual_gain,
    input  logic [3:0]              tuner_gain,
    input  logic                    bist_hold,
    output logic                    datapath_hold,
    output logic                    fifo_flush,
    input  logic [15:0]             samples_lost,

    output logic                    bist_start,
    input  logic                    bist_running,
    input  logic                    bist_done,
    input  logic                    bist_fail,
    input  logic [FAIL_BITS-1:0]    bist_fail_map,
    input  logic [15:0]             bist_cycles,

    output logic [8:0]              irq_mask,
    output logic [8:0]              irq_clear,
    input  logic [8:0]              irq_status,
    input  logic [NUM_LANES-1:0]    alert_flags,

    output logic [NUM_LANES-1:0]    lane_enable,
    output logic [32*NUM_LANES-1:0] freq_word,
    output logic [NUM_LANES-1:0]    lane_restart,
    output logic [NUM_LANES-1:0]    lane_good_clear,
    input  logic [32*NUM_LANES-1:0] correction,
    input  logic [NUM_LANES-1:0]    lane_timing_locked,
    input  logic [NUM_LANES-1:0]    lane_block_locked,
    input  logic [NUM_LANES-1:0]    lane_good,
    input  logic [16*NUM_LANES-1:0] sis_id,
    input  logic [16*NUM_LANES-1:0] sis_info,

    output logic                    symbol_cycles_clear,
    input  logic [15:0]             symbol_cycles
);

  localparam logic [15:0] CHIP_ID       = 16'hEA01;
  localparam logic [8:0]  IRQ_BITS      = 9'h13F;
  localparam int          SOFT_CYCLES   = 16;

  localparam logic [6:0]  ADDR_CHIP_ID       = 7'h00;
  localparam logic [6:0]  ADDR_CONTROL       = 7'h01;
  localparam logic [6:0]  ADDR_CHIP_INFO     = 7'h02;
  localparam logic [6:0]  ADDR_STATUS        = 7'h03;
  localparam logic [6:0]  ADDR_IRQ_STATUS    = 7'h04;
  localparam logic [6:0]  ADDR_IRQ_MASK      = 7'h05;
  localparam logic [6:0]  ADDR_ALERT         = 7'h06;
  localparam logic [6:0]  ADDR_SAMPLES_LOST  = 7'h07;
  localparam logic [6:0]  ADDR_SYMBOL_CYCLES = 7'h08;
  localparam logic [6:0]  ADDR_BIST_FAIL_MAP = 7'h09;
  localparam logic [6:0]  ADDR_BIST_CYCLES   = 7'h0A;
  localparam logic [6:0]  ADDR_AGC_STATUS    = 7'h0B;

  localparam logic [2:0]  OFFSET_FREQ_HI     = 3'd0;
  localparam logic [2:0]  OFFSET_FREQ_LO     = 3'd1;
  localparam logic [2:0]  OFFSET_LANE_CTRL   = 3'd2;
  localparam logic [2:0]  OFFSET_LANE_STATUS = 3'd3;
  localparam logic [2:0]  OFFSET_CORR_HI     = 3'd4;
  localparam logic [2:0]  OFFSET_CORR_LO     = 3'd5;
  localparam logic [2:0]  OFFSET_SIS_ID      = 3'd6;
  localparam logic [2:0]  OFFSET_SIS_INFO    = 3'd7;

  logic                    write;
  logic                    read;
  logic [3:0]              station_field;
  logic [2:0]              offset;
  logic [NUM_LANES-1:0]    station_hit;
  logic [4:0]              soft_count;
  logic                    soft_reset;
  logic                    hold_request;
  logic [15:0]             freq_staged [NUM_LANES];
  logic [NUM_LANES-1:0]    restart_write;
  logic [NUM_LANES-1:0]    restart_pending;
  logic [15:0]             read_value;
  logic [15:0]             station_value [8];

  assign write = bus_req & bus_write;
  assign read  = bus_req & ~bus_write;

  // station decode: station i sits at 0x10 + 8i
  assign station_field = bus_addr[6:3];
  assign offset        = bus_addr[2:0];

  always_comb begin
    for (int station = 0; station < NUM_LANES; station++) begin
      station_hit[station] = station_field == 4'(station + 2);
    end
  end

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_count          <= '0;
      standby             <= 1'b0;
      agc_manual          <= 1'b0;
      manual_gain         <= '0;
      bist_start          <= 1'b0;
      irq_mask            <= '0;
      irq_clear           <= '0;
      symbol_cycles_clear <= 1'b0;
    end else begin
      bist_start          <= 1'b0;
      irq_clear           <= '0;
      symbol_cycles_clear <= 1'b0;

      if (write && bus_addr == ADDR_CONTROL && bus_wdata[0]) begin
        soft_count <= 5'(SOFT_CYCLES);
      end else if (soft_count != '0) begin
        soft_count <= soft_count - 5'd1;
      end

      if (write && bus_addr == ADDR_CONTROL) begin
        standby     <= bus_wdata[1];
        agc_manual  <= bus_wdata[2];
        bist_start  <= bus_wdata[3];
        manual_gain <= bus_wdata[7:4];
      end

      if (write && bus_addr == ADDR_IRQ_STATUS) begin
        irq_clear <= bus_wdata[8:0] & IRQ_BITS;
      end

      if (write && bus_addr == ADDR_IRQ_MASK) begin
        irq_mask <= bus_wdata[8:0] & IRQ_BITS;
      end

      if (write && bus_addr == ADDR_SYMBOL_CYCLES) begin
        symbol_cycles_clear <= 1'b1;
      end
    end
  end

  assign soft_reset = soft_count != '0;

  // datapath hold and the flush that ends it
  assign hold_request = soft_reset | standby | bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_hold <= 1'b0;
      fifo_flush    <= 1'b0;
    end else begin
      datapath_hold <= hold_request;
      fifo_flush    <= datapath_hold & ~hold_request;
    end
  end

  // station registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable     <= '0;
      freq_word       <= '0;
      lane_good_clear <= '0;
      for (int station = 0; station < NUM_LANES; station++) begin
        freq_staged[station] <= '0;
      end
    end else begin
      lane_good_clear <= '0;

      for (int station = 0; station < NUM_LANES; station++) begin
        if (write && station_hit[station]) begin
          case (offset)
            OFFSET_FREQ_HI: begin
              freq_staged[station] <= bus_wdata;
            end
            OFFSET_FREQ_LO: begin
              freq_word[32*station +: 32] <= {freq_staged[station], bus_wdata};
            end
            OFFSET_LANE_CTRL: begin
              lane_enable[station]     <= bus_wdata[0];
              lane_good_clear[station] <= 1'b1;
            end
            default: ;
          endcase
        end
      end
    end
  end

  // lane restarts
  always_comb begin
    for (int station = 0; station < NUM_LANES; station++) begin
      restart_write[station] = write && station_hit[station]
                               && (offset == OFFSET_FREQ_LO || offset == OFFSET_LANE_CTRL);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_restart    <= '0;
      restart_pending <= '0;
    end else begin
      lane_restart    <= (restart_write | restart_pending) & {NUM_LANES{~hold_request}};
      restart_pending <= (restart_write | restart_pending) & {NUM_LANES{hold_request}};
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (bus_addr)
      ADDR_CHIP_ID:       read_value = CHIP_ID;
      ADDR_CONTROL:       read_value = {8'd0, manual_gain, 1'b0, agc_manual, standby, soft_reset};
      ADDR_CHIP_INFO:     read_value = 16'(NUM_LANES);
      ADDR_STATUS:        read_value = {11'd0, datapath_hold, soft_reset, bist_running, bist_fail, bist_done};
      ADDR_IRQ_STATUS:    read_value = {7'd0, irq_status & IRQ_BITS};
      ADDR_IRQ_MASK:      read_value = {7'd0, irq_mask};
      ADDR_ALERT:         read_value = 16'(alert_flags);
      ADDR_SAMPLES_LOST:  read_value = samples_lost;
      ADDR_SYMBOL_CYCLES: read_value = symbol_cycles;
      ADDR_BIST_FAIL_MAP: read_value = 16'(bist_fail_map);
      ADDR_BIST_CYCLES:   read_value = bist_cycles;
      ADDR_AGC_STATUS:    read_value = {12'd0, tuner_gain};
      default:            read_value = '0;
    endcase

    if (station_hit != '0) begin
      read_value = station_value[offset];
    end
  end

  // station fields, gathered before the offset select
  always_comb begin
    for (int field = 0; field < 8; field++) begin
      station_value[field] = '0;
    end
    for (int station = 0; station < NUM_LANES; station++) begin
      if (station_hit[station]) begin
        station_value[OFFSET_FREQ_HI]     = freq_staged[station];
        station_value[OFFSET_FREQ_LO]     = freq_word[32*station +: 16];
        station_value[OFFSET_LANE_CTRL]   = {15'd0, lane_enable[station]};
        station_value[OFFSET_LANE_STATUS] = {13'd0, lane_good[station], lane_block_locked[station], lane_timing_locked[station]};
        station_value[OFFSET_CORR_HI]     = correction[32*station + 16 +: 16];
        station_value[OFFSET_CORR_LO]     = correction[32*station +: 16];
        station_value[OFFSET_SIS_ID]      = sis_id[16*station +: 16];
        station_value[OFFSET_SIS_INFO]    = sis_info[16*station +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (read) begin
      bus_rdata <= read_value;
    end
  end

endmodule
