// March C- sequencer for every macro at once. It holds the functional enables
// low, raises BIST_EN with idle cycles on each side, and runs the six elements
// twice: on port A of the rings with a solid background, then on port B with a
// checkerboard, while the single-port macros take both passes. Each command is
// broadcast to the collars, which count their own addresses and return one
// sticky fail bit each.
module mbist #(
    parameter  int MACROS     = 9,
    parameter  int MAX_DEPTH  = 512,
    localparam int COUNT_BITS = (MAX_DEPTH > 512) ? 10 : (MAX_DEPTH > 256) ? 9 : 8
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    output logic              running,
    output logic              done,
    output logic              fail,
    output logic              finished,
    output logic [MACROS-1:0] fail_map,
    output logic [15:0]       cycles,

    output logic              bist_hold,
    output logic              bist_enable,
    output logic              bist_start,
    output logic              bist_step,
    output logic              bist_down,
    output logic              bist_read,
    output logic              bist_write,
    output logic              bist_value,
    output logic              bist_checker,
    output logic              bist_port_b,
    input  logic [MACROS-1:0] collar_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    START,
    RUN,
    DRAIN,
    LEAVE
  } phase_t;

  phase_t                phase;
  logic [1:0]            wait_count;
  logic [2:0]            element;
  logic [COUNT_BITS-1:0] address;
  logic                  second;
  logic                  pass;
  logic                  two_operations;
  logic                  last_operation;
  logic                  last_address;

  // elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign last_operation = !two_operations || second;
  assign last_address   = address == COUNT_BITS'(MAX_DEPTH - 1);

  // Outputs are registered, and the collars register them once more at the
  // macro pins. A read is compared three cycles after its command, so the
  // next pass and the end of the run wait for it in DRAIN. The waits in ENTER,
  // DRAIN and LEAVE give two cycles with MEN and BIST_MEN low at the pins on
  // each side of every BIST_EN edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      wait_count   <= '0;
      element      <= '0;
      address      <= '0;
      second       <= 1'b0;
      pass         <= 1'b0;
      running      <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
      finished     <= 1'b0;
      fail_map     <= '0;
      cycles       <= '0;
      bist_hold    <= 1'b0;
      bist_enable  <= 1'b0;
      bist_start   <= 1'b0;
      bist_step    <= 1'b0;
      bist_down    <= 1'b0;
      bist_read    <= 1'b0;
      bist_write   <= 1'b0;
      bist_value   <= 1'b0;
      bist_checker <= 1'b0;
      bist_port_b  <= 1'b0;
    end else begin
      finished   <= 1'b0;
      bist_start <= 1'b0;
      bist_step  <= 1'b0;
      bist_read  <= 1'b0;
      bist_write <= 1'b0;

      if (running) begin
        cycles   <= cycles + 16'd1;
        fail_map <= fail_map | collar_fail;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= ENTER;
            wait_count <= 2'd1;
            running    <= 1'b1;
            done       <= 1'b0;
            fail       <= 1'b0;
            fail_map   <= '0;
            cycles     <= 16'd1;
            pass       <= 1'b0;
            bist_hold  <= 1'b1;
          end
        end

        // functional enables low before BIST_EN rises
        ENTER: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            bist_enable <= 1'b1;
            element     <= '0;
            phase       <= START;
          end
        end

        // collars load their first address
        START: begin
          bist_start   <= 1'b1;
          bist_down    <= element == 3'd3 || element == 3'd4;
          bist_checker <= pass;
          bist_port_b  <= pass;
          address      <= '0;
          second       <= 1'b0;
          phase        <= RUN;
        end

        // one command per cycle
        RUN: begin
          bist_read  <= element != 3'd0 && !second;
          bist_write <= element == 3'd0 || second;
          bist_value <= second ? (element == 3'd1 || element == 3'd3)
                               : (element == 3'd2 || element == 3'd4);
          bist_step  <= last_operation;

          if (!last_operation) begin
            second <= 1'b1;
          end else begin
            second  <= 1'b0;
            address <= address + 1'b1;
            if (last_address) begin
              if (element == 3'd5) begin
                wait_count <= 2'd2;
                phase      <= DRAIN;
              end else begin
                element <= element + 3'd1;
                phase   <= START;
              end
            end
          end
        end

        // last compares of the pass
        DRAIN: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 2'd1;
          end else if (!pass) begin
            pass    <= 1'b1;
            element <= '0;
            phase   <= START;
          end else begin
            bist_enable <= 1'b0;
            wait_count  <= 2'd2;
            phase       <= LEAVE;
          end
        end

        // functional enables stay low after BIST_EN falls
        LEAVE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 2'd1;
          end else begin
            bist_hold    <= 1'b0;
            bist_down    <= 1'b0;
            bist_value   <= 1'b0;
            bist_checker <= 1'b0;
            bist_port_b  <= 1'b0;
            running      <= 1'b0;
            done         <= 1'b1;
            fail         <= (fail_map | collar_fail) != '0;
            finished     <= 1'b1;
            phase        <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
