// Eight-word asynchronous FIFO that carries ADC words from adc_dclk into
// core_clk. The pointers cross as Gray codes through sync_cell, and a full FIFO
// drops the word and counts it in a counter that also crosses as Gray. The read
// side hands out at most one word per 30 cycles and discards words during a soft
// reset and after a flush, without any handshake to the write side.
module adc_fifo (
    input  logic        adc_dclk,
    input  logic        adc_rst_n,
    input  logic        capture_valid,
    input  logic [13:0] capture_data,
    input  logic        capture_ovr,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst,
    input  logic        flush,
    output logic        sample_valid,
    output logic [13:0] sample_data,
    output logic        sample_ovr,
    output logic [15:0] samples_lost
);

    localparam logic [4:0] GAP = 5'd30;

    logic [14:0] entry [8];
    logic [3:0]  write_pointer;
    logic [3:0]  write_next;
    logic [3:0]  write_gray;
    logic [3:0]  read_gray_synced;
    logic        full;
    logic [15:0] lost_count;
    logic [15:0] lost_next;
    logic [15:0] lost_gray;

    logic [3:0]  write_gray_synced;
    logic [15:0] lost_gray_synced;
    logic [15:0] lost_binary;
    logic [3:0]  read_pointer;
    logic [3:0]  read_next;
    logic [3:0]  read_gray;
    logic [3:0]  flush_target;
    logic        flushing;
    logic [4:0]  gap_count;
    logic        empty;
    logic        deliver;
    logic        drop;

    // write side
    assign write_next = write_pointer + 4'd1;
    assign lost_next = lost_count + 16'd1;
    assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

    always_ff @(posedge adc_dclk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            for (int i = 0; i < 8; i++) begin
                entry[i] <= '0;
            end
            write_pointer <= '0;
            write_gray <= '0;
            lost_count <= '0;
            lost_gray <= '0;
        end else if (capture_valid) begin
            if (!full) begin
                entry[write_pointer[2:0]] <= {capture_ovr, capture_data};
                write_pointer <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end else begin
                lost_count <= lost_next;
                lost_gray <= lost_next ^ (lost_next >> 1);
            end
        end
    end

    // crossings
    sync_cell #(.WIDTH(4)) u_write_gray_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    sync_cell #(.WIDTH(4)) u_read_gray_sync (
        .clk(adc_dclk),
        .rst_n(adc_rst_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    sync_cell #(.WIDTH(16)) u_lost_gray_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(lost_gray),
        .q(lost_gray_synced)
    );

    // read side
    // A discard moves the read pointer one word per cycle, so its Gray code
    // changes one bit at a time on the way to the write side. Copying the write
    // pointer in one step could change several bits at once and show the write
    // side a false full.
    assign read_next = read_pointer + 4'd1;
    assign empty = read_gray == write_gray_synced;
    assign drop = !empty && (soft_rst || (flushing && read_gray != flush_target));
    assign deliver = !empty && !soft_rst && !flush && !flushing && gap_count == '0;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            lost_binary[i] = ^(lost_gray_synced >> i);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
            flush_target <= '0;
            flushing <= 1'b0;
            gap_count <= '0;
            sample_valid <= 1'b0;
            sample_data <= '0;
            sample_ovr <= 1'b0;
            samples_lost <= '0;
        end else begin
            if (deliver || drop) begin
                read_pointer <= read_next;
                read_gray <= read_next ^ (read_next >> 1);
            end

            if (flush) begin
                flushing <= 1'b1;
                flush_target <= write_gray_synced;
            end else if (read_gray == flush_target) begin
                flushing <= 1'b0;
            end

            if (soft_rst) begin
                gap_count <= '0;
            end else if (deliver) begin
                gap_count <= GAP - 5'd1;
            end else if (gap_count != '0) begin
                gap_count <= gap_count - 5'd1;
            end

            sample_valid <= deliver;
            if (deliver) begin
                sample_data <= entry[read_pointer[2:0]][13:0];
                sample_ovr <= entry[read_pointer[2:0]][14];
            end

            samples_lost <= lost_binary;
        end
    end

endmodule
