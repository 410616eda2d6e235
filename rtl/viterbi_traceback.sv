// Traceback through the survivor memory and output of the decoded bits.
// From a given state and word it reads 128 or 64 decision words backwards,
// one per granted cycle, and keeps the bits of the last 64 steps that it
// passes, which arrive newest first. It then sends those 64 bits oldest first.
module viterbi_traceback (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_rst,

    input  logic        start,
    input  logic [5:0]  start_state,
    input  logic [7:0]  start_address,
    input  logic        start_long,
    input  logic        start_first,
    input  logic        start_last,
    output logic        idle,

    output logic        read_request,
    output logic [7:0]  read_address,
    input  logic        read_grant,
    input  logic        read_return,
    input  logic [63:0] read_data,

    output logic        bit_valid,
    output logic        bit_value,
    output logic        bit_first,
    output logic        bit_last
);

  typedef enum logic [1:0] {
    IDLE,
    TRACE,
    OUTPUT
  } mode_t;

  mode_t       mode;
  logic [7:0]  reads_left;
  logic [7:0]  returns_left;
  logic [5:0]  trace_state;
  logic [63:0] decoded;
  logic [5:0]  output_count;
  logic        mark_first;
  logic        mark_last;
  logic        decision;

  assign read_request = (mode == TRACE) && (reads_left != 8'd0);
  assign decision     = read_data[trace_state];
  assign idle         = (mode == IDLE) && !bit_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= IDLE;
      reads_left   <= '0;
      returns_left <= '0;
      read_address <= '0;
      trace_state  <= '0;
      decoded      <= '0;
      output_count <= '0;
      mark_first   <= 1'b0;
      mark_last    <= 1'b0;
      bit_valid    <= 1'b0;
      bit_value    <= 1'b0;
      bit_first    <= 1'b0;
      bit_last     <= 1'b0;
    end else if (soft_rst) begin
      mode      <= IDLE;
      bit_valid <= 1'b0;
      bit_first <= 1'b0;
      bit_last  <= 1'b0;
    end else begin
      bit_valid <= 1'b0;
      bit_first <= 1'b0;
      bit_last  <= 1'b0;

      case (mode)
        IDLE: begin
          if (start) begin
            mode         <= TRACE;
            reads_left   <= start_long ? 8'd128 : 8'd64;
            returns_left <= start_long ? 8'd128 : 8'd64;
            read_address <= start_address;
            trace_state  <= start_state;
            mark_first   <= start_first;
            mark_last    <= start_last;
          end
        end

        TRACE: begin
          if (read_grant) begin
            reads_left   <= reads_left - 8'd1;
            read_address <= read_address - 8'd1;
          end

          // the bit of a step is the newest input bit of the state after it
          if (read_return) begin
            trace_state  <= {trace_state[4:0], decision};
            returns_left <= returns_left - 8'd1;
            if (returns_left <= 8'd64) begin
              decoded <= {decoded[62:0], trace_state[5]};
            end
            if (returns_left == 8'd1) begin
              mode         <= OUTPUT;
              output_count <= '0;
            end
          end
        end

        OUTPUT: begin
          bit_valid    <= 1'b1;
          bit_value    <= decoded[0];
          bit_first    <= mark_first && output_count == 6'd0;
          bit_last     <= mark_last && output_count == 6'd63;
          decoded      <= {1'b0, decoded[63:1]};
          output_count <= output_count + 6'd1;
          if (output_count == 6'd63) begin
            mode <= IDLE;
          end
        end

        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

endmodule
