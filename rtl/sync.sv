// Shared symbol synchronisation for all lanes, one service at a time. A lane in
// acquisition gets pairs of cyclic-prefix searches over 242 window starts, 135
// samples apart, and tracks from the better of a pair once that one stands out.
// A tracked lane is served once per symbol: a three-position search, the FFT
// reading the window through the host canceller, the equalizer, and then the
// carrier-loop and timing updates, which are written to the lane's state in one
// commit cycle. A tracked window that no longer holds the station sends the
// lane back to acquisition.
module sync #(
    parameter int NUM_LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    soft_rst,

    input  logic [NUM_LANES-1:0]    lane_enable,
    input  logic [NUM_LANES-1:0]    lane_restart,
    input  logic [16*NUM_LANES-1:0] sample_count,
    input  logic                    sample_valid,

    output logic [NUM_LANES-1:0]    ring_rd_en,
    output logic [9*NUM_LANES-1:0]  ring_rd_addr,
    input  logic [32*NUM_LANES-1:0] ring_rd_data,

    output logic                    fft_start,
    input  logic                    fft_done,
    input  logic                    src_rd_en,
    input  logic [7:0]              src_index,
    output logic [31:0]             src_data,

    output logic                    eq_start,
    output logic [2:0]              eq_station,
    output logic [1:0]              eq_prev_index,
    output logic                    eq_block_lock,
    output logic                    eq_replace,
    input  logic                    eq_done,
    input  logic                    eq_marker,
    output logic                    block_cancel,

    output logic [32*NUM_LANES-1:0] correction,
    output logic [32*NUM_LANES-1:0] correction_value,
    output logic [NUM_LANES-1:0]    lane_timing_locked,
    output logic [NUM_LANES-1:0]    lane_block_locked,

    input  logic                    symbol_cycles_clear,
    output logic [15:0]             symbol_cycles
);

    localparam int LANE_BITS = 3;

    localparam logic [1:0] MODE_IDLE   = 2'd0;
    localparam logic [1:0] MODE_FIRST  = 2'd1;
    localparam logic [1:0] MODE_SECOND = 2'd2;
    localparam logic [1:0] MODE_TRACK  = 2'd3;

    // Distances from next_start (or the acquisition base) to the lane's count
    localparam logic [15:0] TRACK_READY   = 16'd258;
    localparam logic [15:0] TRACK_LATE    = 16'd480;
    localparam logic [15:0] ACQUIRE_READY = 16'd511;
    localparam logic [15:0] ESTIMATE_READY = 16'd128;

    // A restarted lane's filters settle within 16 output samples, which the
    // lane's first search and estimate leave out
    localparam logic [15:0] START_SKIP = 16'd17;

    localparam logic [15:0] SYMBOL_LENGTH  = 16'd270;
    localparam logic [15:0] SEARCH_GAP     = 16'd135;
    localparam logic [8:0]  CARRIER_OFFSET = 9'd128;
    localparam logic [8:0]  ESTIMATE_SAMPLES = 9'd128;

    typedef enum logic [3:0] {
        S_IDLE,
        S_LOAD,
        S_CARRIER,
        S_BLOCK,
        S_BLOCK_SUM,
        S_ANGLE,
        S_SEARCH,
        S_DECIDE,
        S_PLACE,
        S_FFT,
        S_EQUALIZE,
        S_COMMIT
    } state_t;

    state_t state;

    logic                 busy;
    logic [LANE_BITS-1:0] lane;

    assign busy = (state != S_IDLE);

    // A lane starts its acquisition again when the loop loads its carrier
    // frequency estimate
    logic [NUM_LANES-1:0] lane_loaded;

    // Lane state
    logic [1:0]  lane_mode [NUM_LANES];
    logic [15:0] lane_next_start [NUM_LANES];
    logic [35:0] lane_carrier [NUM_LANES];
    logic [1:0]  lane_symbol_index [NUM_LANES];
    logic        lane_block_lock [NUM_LANES];
    logic        lane_slipped [NUM_LANES];
    logic        lane_stale [NUM_LANES];
    logic [4:0]  lane_reference [NUM_LANES];
    logic [2:0]  lane_stepped [NUM_LANES];
    logic        lane_doubt [NUM_LANES];
    logic        lane_estimate_due [NUM_LANES];

    logic [1:0]  current_mode;
    logic [15:0] current_next_start;
    logic [35:0] current_carrier;
    logic [1:0]  current_symbol_index;
    logic        current_block_lock;
    logic        current_slipped;
    logic        current_stale;
    logic [4:0]  current_reference;
    logic [2:0]  current_stepped;
    logic        current_doubt;
    logic        current_estimate_due;
    logic [15:0] current_count;
    logic        current_stop;

    always_comb begin
        current_mode         = lane_mode[0];
        current_next_start   = lane_next_start[0];
        current_carrier      = lane_carrier[0];
        current_symbol_index = lane_symbol_index[0];
        current_block_lock   = lane_block_lock[0];
        current_slipped      = lane_slipped[0];
        current_stale        = lane_stale[0];
        current_reference    = lane_reference[0];
        current_stepped      = lane_stepped[0];
        current_doubt        = lane_doubt[0];
        current_estimate_due = lane_estimate_due[0];
        current_count        = sample_count[15:0];
        current_stop         = lane_restart[0] || !lane_enable[0] || lane_loaded[0];
        for (int i = 1; i < NUM_LANES; i++) begin
            if (lane == LANE_BITS'(i)) begin
                current_mode         = lane_mode[i];
                current_next_start   = lane_next_start[i];
                current_carrier      = lane_carrier[i];
                current_symbol_index = lane_symbol_index[i];
                current_block_lock   = lane_block_lock[i];
                current_slipped      = lane_slipped[i];
                current_stale        = lane_stale[i];
                current_reference    = lane_reference[i];
                current_stepped      = lane_stepped[i];
                current_doubt        = lane_doubt[i];
                current_estimate_due = lane_estimate_due[i];
                current_count        = sample_count[16*i +: 16];
                current_stop         = lane_restart[i] || !lane_enable[i] || lane_loaded[i];
            end
        end
    end

    // Readiness, registered
    logic [15:0]          distance [NUM_LANES];
    logic [NUM_LANES-1:0] serving;
    logic [NUM_LANES-1:0] track_ready;
    logic [NUM_LANES-1:0] acquire_ready;
    logic [NUM_LANES-1:0] estimate_ready;
    logic [NUM_LANES-1:0] track_late;
    logic [NUM_LANES-1:0] ready;
    logic [NUM_LANES-1:0] late;
    logic [NUM_LANES-1:0] step_due;

    always_comb begin
        for (int i = 0; i < NUM_LANES; i++) begin
            distance[i]      = sample_count[16*i +: 16] - lane_next_start[i];
            serving[i]       = busy && lane == LANE_BITS'(i);
            track_ready[i]   = lane_mode[i] == MODE_TRACK && !distance[i][15]
                             && distance[i] >= TRACK_READY && distance[i] < TRACK_LATE;
            track_late[i]    = lane_mode[i] == MODE_TRACK && !distance[i][15]
                             && distance[i] >= TRACK_LATE;
            acquire_ready[i] = (lane_mode[i] == MODE_FIRST || lane_mode[i] == MODE_SECOND)
                             && !distance[i][15] && distance[i] >= ACQUIRE_READY;
            estimate_ready[i] = (lane_mode[i] == MODE_FIRST || lane_mode[i] == MODE_SECOND)
                              && lane_estimate_due[i] && !distance[i][15] && distance[i] >= ESTIMATE_READY;
            // the carrier loop's phase step of a first tracked service
            step_due[i]      = distance[i][8:0] == 9'd255;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= '0;
            late  <= '0;
        end else if (soft_rst) begin
            ready <= '0;
            late  <= '0;
        end else begin
            ready <= (track_ready | acquire_ready | estimate_ready) & ~serving & lane_enable & ~lane_restart
                   & ~lane_loaded;
            late  <= track_late & ~serving;
        end
    end

    logic                 grant_valid;
    logic [LANE_BITS-1:0] grant_lane;

    sync_arbiter #(
        .NUM_LANES (NUM_LANES),
        .LANE_BITS (LANE_BITS)
    ) u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .soft_rst    (soft_rst),
        .ready       (ready & ~lane_restart & lane_enable),
        .grant_valid (grant_valid),
        .grant_lane  (grant_lane)
    );

    // Service registers
    logic        service_acquire;
    logic        service_second;
    logic        service_estimate;
    logic [1:0]  estimate_block;
    logic        aborted;
    logic [15:0] window_start;
    logic        carrier_read;
    logic [8:0]  carrier_address;
    logic [7:0]  carrier_left;
    logic        search_start;
    logic [8:0]  search_base;
    logic [7:0]  search_steps;
    logic        second_better;
    logic        moved;
    logic        marker;
    logic        estimate_clear;
    logic        loop_compute;
    logic        loop_angle;
    logic        loop_angle_first;
    logic        loop_estimate_load;
    logic [15:0] service_cycles;

    logic [17:0] estimate_re;
    logic [17:0] estimate_im;
    logic [17:0] cancel_re;
    logic [17:0] cancel_im;

    logic        search_rd_en;
    logic [8:0]  search_rd_addr;
    logic        search_done;
    logic [7:0]  search_offset;
    logic [27:0] search_metric;
    logic [4:0]  search_exponent;
    logic [4:0]  search_top;
    logic        search_contrast;
    logic        acquired;
    logic        failing;
    logic        doubtful;
    logic        lost;
    logic        loop_busy;

    logic        stop;
    assign stop = aborted || current_stop;

    // a cancelled service queues no block
    assign block_cancel = aborted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= S_IDLE;
            lane            <= '0;
            service_acquire <= 1'b0;
            service_second  <= 1'b0;
            service_estimate <= 1'b0;
            estimate_block  <= '0;
            aborted         <= 1'b0;
            window_start    <= '0;
            carrier_read    <= 1'b0;
            carrier_address <= '0;
            carrier_left    <= '0;
            search_start    <= 1'b0;
            search_base     <= '0;
            search_steps    <= '0;
            second_better   <= 1'b0;
            moved           <= 1'b0;
            marker          <= 1'b0;
            estimate_clear  <= 1'b0;
            loop_compute    <= 1'b0;
            loop_angle      <= 1'b0;
            loop_angle_first <= 1'b0;
            loop_estimate_load <= 1'b0;
            fft_start       <= 1'b0;
            eq_start        <= 1'b0;
            eq_station      <= '0;
            eq_prev_index   <= '0;
            eq_block_lock   <= 1'b0;
            eq_replace      <= 1'b0;
            service_cycles  <= '0;
        end else if (soft_rst) begin
            state          <= S_IDLE;
            aborted        <= 1'b0;
            carrier_read   <= 1'b0;
            search_start   <= 1'b0;
            estimate_clear <= 1'b0;
            loop_compute   <= 1'b0;
            loop_angle     <= 1'b0;
            loop_estimate_load <= 1'b0;
            fft_start      <= 1'b0;
            eq_start       <= 1'b0;
        end else begin
            search_start   <= 1'b0;
            estimate_clear <= 1'b0;
            loop_compute   <= 1'b0;
            loop_angle     <= 1'b0;
            loop_estimate_load <= 1'b0;
            fft_start      <= 1'b0;
            eq_start       <= 1'b0;

            if (busy && current_stop) begin
                aborted <= 1'b1;
            end
            if (busy && service_cycles != 16'hffff) begin
                service_cycles <= service_cycles + 16'd1;
            end

            case (state)
                S_IDLE: begin
                    if (grant_valid) begin
                        lane           <= grant_lane;
                        aborted        <= 1'b0;
                        service_cycles <= 16'd2;
                        state          <= S_LOAD;
                    end
                end

                S_LOAD: begin
                    service_acquire  <= (current_mode != MODE_TRACK);
                    service_second   <= (current_mode == MODE_SECOND);
                    service_estimate <= (current_mode != MODE_TRACK) && current_estimate_due;
                    if (current_mode == MODE_IDLE || stop) begin
                        state <= S_IDLE;
                    end else if (current_mode != MODE_TRACK && current_estimate_due) begin
                        carrier_address <= current_count[8:0] - ESTIMATE_SAMPLES;
                        carrier_left    <= 8'd31;
                        carrier_read    <= 1'b1;
                        estimate_clear  <= 1'b1;
                        estimate_block  <= '0;
                        state           <= S_BLOCK;
                    end else if (current_mode == MODE_TRACK) begin
                        window_start <= current_next_start - 16'd1;
                        search_base  <= current_next_start[8:0] - 9'd15;
                        search_steps <= 8'd2;
                        search_start <= 1'b1;
                        state        <= S_SEARCH;
                    end else begin
                        window_start    <= current_count - ACQUIRE_READY;
                        carrier_address <= current_count[8:0] - ACQUIRE_READY[8:0] + CARRIER_OFFSET;
                        carrier_left    <= 8'd255;
                        carrier_read    <= 1'b1;
                        estimate_clear  <= 1'b1;
                        state           <= S_CARRIER;
                    end
                end

                // Acquisition estimate from the middle 256 of the 511 samples
                S_CARRIER: begin
                    carrier_address <= carrier_address + 9'd1;
                    carrier_left    <= carrier_left - 8'd1;
                    if (carrier_left == 8'd0) begin
                        carrier_read <= 1'b0;
                        search_base  <= window_start[8:0];
                        search_steps <= 8'd241;
                        search_start <= 1'b1;
                        state        <= S_SEARCH;
                    end
                end

                // Carrier frequency estimate: the latest 128 samples in four
                // blocks of 32. A block's sum is complete four cycles after
                // its last read, and the loop takes it in the fifth.
                S_BLOCK: begin
                    carrier_address <= carrier_address + 9'd1;
                    carrier_left    <= carrier_left - 8'd1;
                    if (carrier_left == 8'd0) begin
                        carrier_read <= 1'b0;
                        carrier_left <= 8'd3;
                        state        <= S_BLOCK_SUM;
                    end
                end

                S_BLOCK_SUM: begin
                    carrier_left <= carrier_left - 8'd1;
                    if (carrier_left == 8'd0) begin
                        loop_angle       <= 1'b1;
                        loop_angle_first <= (estimate_block == 2'd0);
                        state            <= S_ANGLE;
                    end
                end

                S_ANGLE: begin
                    if (stop) begin
                        state <= S_IDLE;
                    end else if (!loop_busy && !loop_angle && estimate_block == 2'd3) begin
                        loop_estimate_load <= 1'b1;
                        state              <= S_COMMIT;
                    end else if (!loop_busy && !loop_angle) begin
                        estimate_block <= estimate_block + 2'd1;
                        estimate_clear <= 1'b1;
                        carrier_left   <= 8'd31;
                        carrier_read   <= 1'b1;
                        state          <= S_BLOCK;
                    end
                end

                S_SEARCH: begin
                    // The third window's prefix holds the first service's
                    // phase step, and a doubtful window's metric is noise, so
                    // neither search is followed
                    if (search_done && !service_acquire && !current_stepped[1] && !doubtful) begin
                        window_start <= window_start + 16'(search_offset);
                        moved        <= (search_offset != 8'd1);
                    end else if (search_done && !service_acquire) begin
                        window_start <= window_start + 16'd1;
                        moved        <= 1'b0;
                    end
                    if (search_done) begin
                        if (stop) begin
                            state <= S_IDLE;
                        end else if (service_acquire) begin
                            state <= S_DECIDE;
                        end else begin
                            estimate_clear <= 1'b1;
                            fft_start      <= 1'b1;
                            state          <= S_FFT;
                        end
                    end
                end

                S_DECIDE: begin
                    second_better <= service_second && (search_metric < current_carrier[35:8]);
                    state         <= S_PLACE;
                end

                // Next search base, or the first tracked window start
                S_PLACE: begin
                    if (!service_second || !acquired) begin
                        window_start <= window_start + SEARCH_GAP;
                    end else if (second_better) begin
                        window_start <= window_start + 16'd284 + 16'(search_offset);
                    end else begin
                        window_start <= current_next_start + 16'd149 + 16'(current_carrier[7:0]);
                    end
                    state <= S_COMMIT;
                end

                S_FFT: begin
                    if (fft_done) begin
                        loop_compute  <= 1'b1;
                        eq_start      <= 1'b1;
                        eq_station    <= 3'(lane);
                        eq_prev_index <= current_symbol_index;
                        eq_block_lock <= current_block_lock && !stop;
                        eq_replace    <= current_stale || moved || stop;
                        state         <= S_EQUALIZE;
                    end
                end

                S_EQUALIZE: begin
                    if (eq_done) begin
                        marker <= eq_marker;
                        state  <= S_COMMIT;
                    end
                end

                S_COMMIT: begin
                    if ((!loop_busy && !loop_estimate_load) || stop) begin
                        state <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Lane state updates. A lane cleared in the commit cycle takes its clear,
    // which wins in every lane register, so the commit leaves out that
    // cycle's stop and its lane select.
    logic commit;
    assign commit = (state == S_COMMIT) && !aborted && !loop_busy && !loop_estimate_load;

    // Between the searches slipped holds the first search's contrast. The
    // acquisition tracks from the better search only if that one stood out,
    // and otherwise takes the second search as the first of the next pair.
    assign acquired = second_better ? search_contrast : current_slipped;

    // A tracked window holds the station while its metric's leading one
    // stays three places or more below that of the acquisition's largest
    // metric. The third and fourth services are not judged: the first one's
    // phase step falls inside the third window's prefix, and the third one's
    // proportional term, the first after the step, into the fourth's. A
    // window that fails is doubtful: a stop or move of adc_dclk of a few
    // dozen samples spoils the one window whose prefix and body it falls
    // between. A lane whose second window in a row fails goes back to the
    // first search at once, on the samples in its ring.
    assign failing  = {1'b0, search_exponent} + 6'd2 >= {1'b0, current_reference};
    assign doubtful = current_stepped[2:1] == 2'd0 && failing;
    assign lost     = doubtful && current_doubt;

    // The commit and the loop come at least a cycle after the search and the
    // placement, and their inputs stay still until then, so they take these
    // decisions registered, away from the lane select
    logic held_acquired;
    logic held_doubtful;
    logic held_lost;
    logic held_hold;
    logic held_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_acquired <= 1'b0;
            held_doubtful <= 1'b0;
            held_lost     <= 1'b0;
            held_hold     <= 1'b0;
            held_first    <= 1'b0;
        end else begin
            held_acquired <= acquired;
            held_doubtful <= doubtful;
            held_lost     <= lost;
            held_hold     <= failing || current_stepped[0];
            held_first    <= current_slipped;
        end
    end

    logic [15:0] window_next;

    // A lost lane searches the 511 samples up to the end of its window's
    // symbol as soon as they are written
    assign window_next = window_start + (held_lost ? SYMBOL_LENGTH - ACQUIRE_READY : SYMBOL_LENGTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < NUM_LANES; i++) begin
                lane_mode[i]         <= MODE_IDLE;
                lane_next_start[i]   <= '0;
                lane_carrier[i]      <= '0;
                lane_symbol_index[i] <= '0;
                lane_block_lock[i]   <= 1'b0;
                lane_slipped[i]      <= 1'b0;
                lane_stale[i]        <= 1'b0;
                lane_reference[i]    <= '0;
                lane_stepped[i]      <= '0;
                lane_doubt[i]        <= 1'b0;
                lane_estimate_due[i] <= 1'b1;
            end
        end else begin
            for (int i = 0; i < NUM_LANES; i++) begin
                if (soft_rst || lane_restart[i] || !lane_enable[i] || lane_loaded[i]) begin
                    lane_mode[i]         <= (!soft_rst && lane_enable[i]) ? MODE_FIRST : MODE_IDLE;
                    lane_next_start[i]   <= sample_count[16*i +: 16] + START_SKIP;
                    lane_carrier[i]      <= '0;
                    lane_symbol_index[i] <= '0;
                    lane_block_lock[i]   <= 1'b0;
                    lane_slipped[i]      <= 1'b0;
                    lane_stale[i]        <= 1'b0;
                    lane_stepped[i]      <= '0;
                    lane_doubt[i]        <= 1'b0;
                    lane_estimate_due[i] <= 1'b1;
                end else if (commit && lane == LANE_BITS'(i)) begin
                    if (service_estimate) begin
                        lane_estimate_due[i] <= 1'b0;
                    end else if (!service_acquire && held_lost) begin
                        lane_mode[i]         <= MODE_FIRST;
                        lane_next_start[i]   <= window_next;
                        lane_symbol_index[i] <= '0;
                        lane_block_lock[i]   <= 1'b0;
                        lane_slipped[i]      <= 1'b0;
                        lane_stale[i]        <= 1'b0;
                        lane_doubt[i]        <= 1'b0;
                    end else if (!service_acquire) begin
                        lane_next_start[i]   <= window_next;
                        lane_doubt[i]        <= held_doubtful;
                        if (!held_doubtful) begin
                            lane_carrier[i] <= {estimate_re, estimate_im};
                        end
                        lane_symbol_index[i] <= marker ? 2'd0 : lane_symbol_index[i] + 2'd1;
                        lane_block_lock[i]   <= lane_block_lock[i] || marker;
                        lane_slipped[i]      <= 1'b0;
                        lane_stepped[i]      <= {lane_stepped[i][1:0], lane_slipped[i]};
                        // Only a marker or block-locked pass writes estimates, so
                        // the memory stays stale across the passes before it. The
                        // first service's phase step falls in the window after
                        // next, so that pass replaces, and so does the pass
                        // after a doubtful window.
                        lane_stale[i]        <= ((lane_stale[i] || moved) && !(lane_block_lock[i] || marker))
                                             || lane_stepped[i][0] || held_doubtful;
                    end else if (!service_second || !held_acquired) begin
                        // The carrier slot keeps the first search's metric and offset until tracking
                        // starts. A pair that did not take the station is followed by a new estimate.
                        lane_mode[i]         <= MODE_SECOND;
                        lane_next_start[i]   <= window_start;
                        lane_carrier[i]      <= {search_metric, search_offset};
                        lane_slipped[i]      <= search_contrast;
                        lane_estimate_due[i] <= service_second;
                    end else begin
                        lane_mode[i]         <= MODE_TRACK;
                        lane_next_start[i]   <= window_start;
                        lane_carrier[i]      <= {estimate_re, estimate_im};
                        lane_symbol_index[i] <= '0;
                        lane_block_lock[i]   <= 1'b0;
                        lane_slipped[i]      <= 1'b1;
                        lane_stale[i]        <= 1'b1;
                        lane_stepped[i]      <= '0;
                        lane_doubt[i]        <= 1'b0;
                        lane_reference[i]    <= search_top;
                    end
                end else if (lane_mode[i] == MODE_IDLE || late[i]) begin
                    lane_mode[i]       <= MODE_FIRST;
                    lane_next_start[i] <= sample_count[16*i +: 16] + START_SKIP;
                    lane_block_lock[i] <= 1'b0;
                    lane_slipped[i]    <= 1'b0;
                    lane_stale[i]      <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < NUM_LANES; i++) begin
            lane_timing_locked[i] = (lane_mode[i] == MODE_TRACK);
            lane_block_locked[i]  = lane_block_lock[i];
        end
    end

    // Longest service that wrote soft values
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_cycles <= '0;
        end else if (state == S_EQUALIZE && eq_done && (eq_block_lock || eq_marker)
                     && (symbol_cycles_clear || service_cycles > symbol_cycles)) begin
            symbol_cycles <= service_cycles;
        end else if (symbol_cycles_clear) begin
            symbol_cycles <= '0;
        end
    end

    // Ring port B: the FFT's stage-1 reads, or the sync's own
    logic       fft_reading;
    logic       ring_read;
    logic [8:0] ring_address;

    assign fft_reading = (state == S_FFT);

    always_comb begin
        if (fft_reading) begin
            ring_read    = src_rd_en;
            ring_address = window_start[8:0] + {1'b0, src_index};
        end else if (carrier_read) begin
            ring_read    = 1'b1;
            ring_address = carrier_address;
        end else begin
            ring_read    = search_rd_en;
            ring_address = search_rd_addr;
        end
        for (int i = 0; i < NUM_LANES; i++) begin
            ring_rd_en[i]          = ring_read && !soft_rst && lane == LANE_BITS'(i);
            ring_rd_addr[9*i +: 9] = ring_address;
        end
    end

    // Canceller and estimate

    // Estimate used by the canceller: the lane's, held for the service, or the
    // acquisition's own, which stays still once its 256 reads are summed
    logic [17:0] held_re;
    logic [17:0] held_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_re <= '0;
            held_im <= '0;
        end else if (state == S_LOAD) begin
            held_re <= current_carrier[35:18];
            held_im <= current_carrier[17:0];
        end
    end

    assign cancel_re = service_acquire ? estimate_re : held_re;
    assign cancel_im = service_acquire ? estimate_im : held_im;

    sync_canceller #(
        .NUM_LANES (NUM_LANES),
        .LANE_BITS (LANE_BITS)
    ) u_canceller (
        .clk          (clk),
        .rst_n        (rst_n),
        .soft_rst     (soft_rst),
        .lane         (lane),
        .ring_rd_data (ring_rd_data),
        .sum_read     (carrier_read || (fft_reading && src_rd_en)),
        .sum_clear    (estimate_clear),
        .carrier_re   (cancel_re),
        .carrier_im   (cancel_im),
        .sample       (src_data),
        .estimate_re  (estimate_re),
        .estimate_im  (estimate_im)
    );

    sync_search u_search (
        .clk           (clk),
        .rst_n         (rst_n),
        .soft_rst      (soft_rst),
        .start         (search_start),
        .base          (search_base),
        .steps         (search_steps),
        .sample        (src_data),
        .rd_en         (search_rd_en),
        .rd_addr       (search_rd_addr),
        .done          (search_done),
        .best_offset   (search_offset),
        .best_metric   (search_metric),
        .best_exponent (search_exponent),
        .top_exponent  (search_top),
        .contrast      (search_contrast)
    );

    carrier_loop #(
        .NUM_LANES (NUM_LANES),
        .LANE_BITS (LANE_BITS)
    ) u_carrier_loop (
        .clk              (clk),
        .rst_n            (rst_n),
        .soft_rst         (soft_rst),
        .lane_enable      (lane_enable),
        .lane_restart     (lane_restart),
        .sample_valid     (sample_valid),
        .compute          (loop_compute),
        .commit           (commit && !service_acquire),
        .first            (held_first),
        .hold             (held_hold),
        .angle            (loop_angle),
        .angle_first      (loop_angle_first),
        .estimate_load    (loop_estimate_load),
        .step_due         (step_due),
        .lane             (lane),
        .carrier_re       (estimate_re),
        .carrier_im       (estimate_im),
        .busy             (loop_busy),
        .loaded           (lane_loaded),
        .correction       (correction),
        .correction_value (correction_value)
    );

endmodule
