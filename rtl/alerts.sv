// Per-station alert flags, SIS fields, interrupt status and the irq pin.
// A good frame sets its station's flag, identifier, category and frame count,
// and a flag that rises sets the station's sticky status bit, as does the
// first good frame after a restart of the lane when it carries an alert.
// Status bit 8 is set by the end of a BIST run. irq is high while any
// unmasked status bit is set. In a cycle where the host clears a status bit
// that is also being set, the bit stays set. A frame that ends in the cycle of
// its station's restart was decoded from samples taken before the host's
// write, so it is dropped.
module alerts #(
    parameter int NUM_LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   frame_valid,
    input  logic [2:0]             frame_station,
    input  logic                   frame_good,
    input  logic [15:0]            frame_id,
    input  logic                   frame_alert,
    input  logic [6:0]             frame_category,

    input  logic                   bist_finished,
    input  logic [8:0]             irq_mask,
    input  logic [8:0]             irq_clear,
    input  logic [NUM_LANES-1:0]   lane_good_clear,
    input  logic [NUM_LANES-1:0]   lane_restart,

    output logic [8:0]             irq_status,
    output logic [NUM_LANES-1:0]   alert_flags,
    output logic [NUM_LANES-1:0]   lane_good,
    output logic [16*NUM_LANES-1:0] sis_id,
    output logic [16*NUM_LANES-1:0] sis_info,
    output logic [3:0]             alert,
    output logic                   irq
);

  logic [NUM_LANES-1:0] update;
  logic [NUM_LANES-1:0] restarted;
  logic [8:0]           status_set;
  logic [8:0]           status_next;

  // good frames taken, and status bits set in this cycle
  always_comb begin
    status_set    = '0;
    status_set[8] = bist_finished;
    for (int station = 0; station < NUM_LANES; station++) begin
      update[station] = frame_valid && frame_good && frame_station == 3'(station) && !lane_restart[station];
      if (update[station] && frame_alert && (!alert_flags[station] || restarted[station])) begin
        status_set[station] = 1'b1;
      end
    end
  end

  assign status_next = (irq_status & ~irq_clear) | status_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq        <= (irq_status & irq_mask) != '0;
    end
  end

  // station records
  for (genvar station = 0; station < NUM_LANES; station++) begin : g_station
    logic        flag;
    logic        good;
    logic        fresh;
    logic [7:0]  good_frames;
    logic [15:0] identifier;
    logic [6:0]  category;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flag        <= 1'b0;
        good        <= 1'b0;
        fresh       <= 1'b0;
        good_frames <= '0;
        identifier  <= '0;
        category    <= '0;
      end else begin
        if (update[station]) begin
          flag        <= frame_alert;
          good_frames <= good_frames + 8'd1;
          identifier  <= frame_id;
          category    <= frame_category;
        end

        // a frame that ends in the cycle of the clear came before it
        if (lane_good_clear[station]) begin
          good <= 1'b0;
        end else if (update[station]) begin
          good <= 1'b1;
        end

        // The flag keeps the old station's value across a restart, so the
        // new station's first good frame counts as a rise.
        if (lane_restart[station]) begin
          fresh <= 1'b1;
        end else if (update[station]) begin
          fresh <= 1'b0;
        end
      end
    end

    assign alert_flags[station]       = flag;
    assign lane_good[station]         = good;
    assign restarted[station]         = fresh;
    assign sis_id[16*station +: 16]   = identifier;
    assign sis_info[16*station +: 16] = {good_frames, category, flag};
  end

  // pins of stations 0 to 3
  for (genvar pin = 0; pin < 4; pin++) begin : g_pin
    if (pin < NUM_LANES) begin : g_used
      assign alert[pin] = alert_flags[pin];
    end else begin : g_unused
      assign alert[pin] = 1'b0;
    end
  end

endmodule
