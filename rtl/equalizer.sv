// Channel estimation and correction for one station symbol.
// A pass first reads the block markers and the innermost references and
// decides whether the symbol starts a block. If the symbol is to be written,
// the 128 data subcarriers follow four cycles apart, each with an estimate
// interpolated between its two references and averaged into the station's
// stored estimate, and the demapper receives Z = Y conj(H) and P = abs(H)^2.
module equalizer #(
  parameter int NUM_LANES = 4,
  parameter int ESTIMATE_ADDR_BITS = $clog2(NUM_LANES) + 7
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          soft_rst,

  input  logic                          eq_start,
  input  logic [2:0]                    eq_station,
  input  logic [1:0]                    eq_prev_index,
  input  logic                          eq_block_lock,
  input  logic                          eq_replace,
  output logic                          eq_done,
  output logic                          eq_marker,

  output logic                          bin_rd_en,
  output logic [7:0]                    bin_rd_k,
  input  logic [31:0]                   bin_rd_data,

  output logic                          est_rd_en,
  output logic                          est_wr_en,
  output logic [ESTIMATE_ADDR_BITS-1:0] est_addr,
  output logic [31:0]                   est_wr_data,
  output logic [31:0]                   est_wr_mask,
  input  logic [31:0]                   est_rd_data,

  output logic                          carrier_valid,
  output logic [32:0]                   carrier_re,
  output logic [32:0]                   carrier_im,
  output logic [31:0]                   carrier_power,
  output logic [6:0]                    carrier_index,
  output logic                          carrier_last,
  output logic [2:0]                    carrier_station,
  output logic [1:0]                    carrier_symbol,
  input  logic                          demap_last
);

  localparam logic [3:0] DECIDE_CYCLE = 4'd10;

  // pass state
  logic       busy;
  logic [3:0] prologue_count;
  logic [1:0] phase;
  logic [6:0] slot;
  logic [2:0] window;
  logic [2:0] station_q;
  logic [1:0] prev_index_q;
  logic       block_lock_q;
  logic       replace_q;
  logic       marker_q;
  logic [1:0] symbol_q;
  logic       done_q;
  logic       accept;
  logic       decide;
  logic       marker_now;
  logic       write_symbol;

  // current slot
  logic       side;
  logic [3:0] group;
  logic [1:0] offset;
  logic [6:0] data_magnitude;
  logic [7:0] data_k;
  logic [6:0] data_index;
  logic       ref_wanted;
  logic       ref_side;
  logic [4:0] ref_number;
  logic [7:0] ref_k;
  logic       ref_negate;
  logic       ref_to_second;

  // bin and estimate ports
  logic                          bin_rd_en_q;
  logic [7:0]                    bin_rd_k_q;
  logic                          ref_issue;
  logic                          ref_issue_second;
  logic                          ref_issue_negate;
  logic                          ref_delay;
  logic                          ref_delay_second;
  logic                          ref_delay_negate;
  logic                          ref_arrive;
  logic                          ref_arrive_second;
  logic                          ref_arrive_negate;
  logic [31:0]                   ref_value;
  logic                          est_rd_en_q;
  logic                          est_wr_en_q;
  logic [ESTIMATE_ADDR_BITS-1:0] est_addr_q;

  // references
  logic [31:0] reference_low;
  logic [31:0] reference_high;
  logic [31:0] reference_next0;
  logic [31:0] reference_next1;

  // interpolation
  logic signed [16:0] interp_diff;
  logic               interp_double;
  logic               interp_negate;
  logic [17:0]        interp_scaled;
  logic [17:0]        interp_term;
  logic [25:0]        interp_row [6];
  logic signed [25:0] interp_product;
  logic signed [17:0] interp_step;
  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic signed [15:0] high_re;
  logic signed [15:0] high_im;
  logic signed [15:0] estimate_re_now;
  logic signed [15:0] estimate_im_now;
  logic signed [15:0] estimate_re;
  logic signed [15:0] estimate_im;

  // estimate update
  logic signed [15:0] stored_re;
  logic signed [15:0] stored_im;
  logic signed [15:0] average_re;
  logic signed [15:0] average_im;
  logic signed [15:0] used_re;
  logic signed [15:0] used_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  // products
  logic signed [15:0] mult0_a;
  logic signed [15:0] mult0_b;
  logic signed [15:0] mult1_a;
  logic signed [15:0] mult1_b;
  logic signed [23:0] product0_high;
  logic signed [24:0] product0_low;
  logic signed [23:0] product1_high;
  logic signed [24:0] product1_low;
  logic signed [32:0] product_sum;
  logic signed [32:0] product_diff;
  logic signed [32:0] z_re;
  logic signed [32:0] z_im;
  logic [31:0]        z_power;
  logic               margin_subtract;
  logic [34:0]        margin_operand;
  logic signed [34:0] marker_margin;
  logic [6:0]         index_window1;
  logic [6:0]         index_window2;
  logic               carrier_valid_q;
  logic [6:0]         carrier_index_q;

  // the reference sign is c(m), negated on the negative side
  function automatic logic reference_flipped(input logic [4:0] number);
    case (number)
      5'd2, 5'd3, 5'd5, 5'd8, 5'd11, 5'd13: reference_flipped = 1'b1;
      default: reference_flipped = 1'b0;
    endcase
  endfunction

  function automatic logic [15:0] negate_saturated(input logic [15:0] value);
    if (value == 16'h8000) begin
      negate_saturated = 16'h7fff;
    end else begin
      negate_saturated = 16'd0 - value;
    end
  endfunction

  // pass control
  assign accept = eq_start && !busy;
  assign decide = (prologue_count == DECIDE_CYCLE);
  assign marker_now = !marker_margin[34];
  assign write_symbol = block_lock_q || marker_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      prologue_count <= 4'd0;
      phase <= 2'd0;
      slot <= 7'd0;
      window <= 3'b000;
      station_q <= 3'd0;
      prev_index_q <= 2'd0;
      block_lock_q <= 1'b0;
      replace_q <= 1'b0;
      marker_q <= 1'b0;
      symbol_q <= 2'd0;
      done_q <= 1'b0;
    end else if (soft_rst) begin
      busy <= 1'b0;
      prologue_count <= 4'd0;
      phase <= 2'd0;
      slot <= 7'd0;
      window <= 3'b000;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;

      if (accept) begin
        busy <= 1'b1;
        prologue_count <= 4'd1;
        station_q <= eq_station;
        prev_index_q <= eq_prev_index;
        block_lock_q <= eq_block_lock;
        replace_q <= eq_replace;
      end else if (decide) begin
        prologue_count <= 4'd0;
        marker_q <= marker_now;
        symbol_q <= marker_now ? 2'd0 : prev_index_q + 2'd1;
        if (write_symbol) begin
          window[0] <= 1'b1;
          slot <= 7'd0;
          phase <= 2'd0;
        end else begin
          busy <= 1'b0;
          done_q <= 1'b1;
        end
      end else if (prologue_count != 4'd0) begin
        prologue_count <= prologue_count + 4'd1;
      end

      // slots, four cycles each, three in flight
      if (window != 3'b000) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          window[2] <= window[1];
          window[1] <= window[0];
          if (slot == 7'd127) begin
            window[0] <= 1'b0;
          end else begin
            slot <= slot + 7'd1;
          end
        end
      end

      if (busy && demap_last) begin
        busy <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // slot decode
  // Both sides run outward from the reference at 20, while data subcarrier
  // d counts up the negative side from k = -99 and then up the positive side.
  assign side = slot[6];
  assign group = slot[5:2];
  assign offset = slot[1:0];
  assign data_magnitude = 7'd21 + {1'b0, group, 2'b00} + {3'd0, group} + {5'd0, offset};
  assign data_k = side ? {1'b0, data_magnitude} : 8'd0 - {1'b0, data_magnitude};
  assign data_index = side ? {1'b1, slot[5:0]} : {1'b0, ~slot[5:0]};

  // The first slot of a group reads the reference that the next group needs.
  // The last group of the negative side also reads the first two references
  // of the positive side.
  always_comb begin
    ref_wanted = 1'b0;
    ref_side = side;
    ref_number = {1'b0, group} + 5'd2;
    ref_to_second = 1'b0;
    if (offset == 2'd0) begin
      ref_wanted = (group != 4'd15) || !side;
      if (group == 4'd15) begin
        ref_side = 1'b1;
        ref_number = 5'd0;
      end
    end else if (offset == 2'd1) begin
      ref_wanted = (group == 4'd15) && !side;
      ref_side = 1'b1;
      ref_number = 5'd1;
      ref_to_second = 1'b1;
    end
  end

  assign ref_k = ref_side ? 8'd20 + 8'({ref_number, 2'b00} + {2'b00, ref_number}) : 8'd236 - 8'({ref_number, 2'b00} + {2'b00, ref_number});
  assign ref_negate = ref_side ? reference_flipped(ref_number) : !reference_flipped(ref_number);

  // bin reads
  // Prologue reads in cycles 1 to 5 after eq_start: markers at +103 and
  // -103, the references at +20 and -20 for the marker rule, and -20 and -25
  // again as the first two references of the negative side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_rd_en_q <= 1'b0;
      bin_rd_k_q <= 8'd0;
      ref_issue <= 1'b0;
      ref_issue_second <= 1'b0;
      ref_issue_negate <= 1'b0;
      ref_delay <= 1'b0;
      ref_delay_second <= 1'b0;
      ref_delay_negate <= 1'b0;
      ref_arrive <= 1'b0;
      ref_arrive_second <= 1'b0;
      ref_arrive_negate <= 1'b0;
    end else if (soft_rst) begin
      bin_rd_en_q <= 1'b0;
      ref_issue <= 1'b0;
      ref_delay <= 1'b0;
      ref_arrive <= 1'b0;
    end else begin
      bin_rd_en_q <= 1'b0;
      ref_issue <= 1'b0;
      ref_issue_second <= 1'b0;
      ref_issue_negate <= 1'b0;
      if (accept) begin
        bin_rd_en_q <= 1'b1;
        bin_rd_k_q <= 8'd103;
      end else if (prologue_count == 4'd1) begin
        bin_rd_en_q <= 1'b1;
        bin_rd_k_q <= 8'd153;
      end else if (prologue_count == 4'd2) begin
        bin_rd_en_q <= 1'b1;
        bin_rd_k_q <= 8'd20;
      end else if (prologue_count == 4'd3) begin
        bin_rd_en_q <= 1'b1;
        bin_rd_k_q <= 8'd236;
        ref_issue <= 1'b1;
        ref_issue_negate <= 1'b1;
      end else if (prologue_count == 4'd4) begin
        bin_rd_en_q <= 1'b1;
        bin_rd_k_q <= 8'd231;
        ref_issue <= 1'b1;
        ref_issue_second <= 1'b1;
        ref_issue_negate <= 1'b1;
      end else if (window[0] && phase == 2'd0) begin
        bin_rd_en_q <= 1'b1;
        bin_rd_k_q <= data_k;
      end else if (window[0] && phase == 2'd2 && ref_wanted) begin
        bin_rd_en_q <= 1'b1;
        bin_rd_k_q <= ref_k;
        ref_issue <= 1'b1;
        ref_issue_second <= ref_to_second;
        ref_issue_negate <= ref_negate;
      end
      ref_delay <= ref_issue;
      ref_delay_second <= ref_issue_second;
      ref_delay_negate <= ref_issue_negate;
      ref_arrive <= ref_delay;
      ref_arrive_second <= ref_delay_second;
      ref_arrive_negate <= ref_delay_negate;
    end
  end

  // references
  assign ref_value = ref_arrive_negate ? {negate_saturated(bin_rd_data[31:16]), negate_saturated(bin_rd_data[15:0])} : bin_rd_data;

  always_ff @(posedge clk) begin
    if (ref_arrive && !ref_arrive_second) begin
      reference_next0 <= ref_value;
    end
    if (ref_arrive && ref_arrive_second) begin
      reference_next1 <= ref_value;
    end
  end

  always_ff @(posedge clk) begin
    if (decide || (window[0] && phase == 2'd3 && offset == 2'd3 && slot[5:0] == 6'd63)) begin
      reference_low <= reference_next0;
      reference_high <= reference_next1;
    end else if (window[0] && phase == 2'd3 && offset == 2'd3) begin
      reference_low <= reference_high;
      reference_high <= reference_next0;
    end
  end

  // interpolation between the group's references
  assign low_re = reference_low[31:16];
  assign low_im = reference_low[15:0];
  assign high_re = reference_high[31:16];
  assign high_im = reference_high[15:0];

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      interp_diff <= high_re - low_re;
      interp_double <= offset[0] ^ offset[1];
      interp_negate <= offset[1];
    end else if (phase == 2'd1) begin
      interp_diff <= high_im - low_im;
    end
  end

  // The weights j/5 in 1/256 steps are 51, 102, 154 and 205, where 154 is
  // 256 - 102 and 205 is 256 - 51. The product is therefore the difference
  // times 51 (1 + 2 + 16 + 32) or 102, as four shifted copies, which for
  // j = 3 and 4 are complemented and joined by 256 times the difference and
  // the four ones that complete the negations.
  assign interp_scaled = interp_double ? {interp_diff, 1'b0} : {interp_diff[16], interp_diff};
  assign interp_term = interp_scaled ^ {18{interp_negate}};

  always_comb begin
    interp_row[0] = 26'($signed(interp_term));
    interp_row[1] = (26'($signed(interp_term)) << 1) | 26'(interp_negate);
    interp_row[2] = (26'($signed(interp_term)) << 4) | 26'({4{interp_negate}});
    interp_row[3] = (26'($signed(interp_term)) << 5) | 26'({5{interp_negate}});
    interp_row[4] = interp_negate ? 26'(interp_diff) << 8 : 26'd0;
    interp_row[5] = interp_negate ? 26'd4 : 26'd0;
  end

  always_ff @(posedge clk) begin
    interp_product <= interp_row[0] + interp_row[1] + interp_row[2] + interp_row[3] + interp_row[4] + interp_row[5];
  end

  assign interp_step = 18'((interp_product + 26'sd128) >>> 8);
  assign estimate_re_now = 16'(18'(low_re) + interp_step);
  assign estimate_im_now = 16'(18'(low_im) + interp_step);

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      estimate_re <= estimate_re_now;
    end
    if (phase == 2'd3) begin
      estimate_im <= estimate_im_now;
    end
  end

  // estimate update and subcarrier value
  assign stored_re = est_rd_data[31:16];
  assign stored_im = est_rd_data[15:0];
  assign average_re = 16'((17'(stored_re) + 17'(estimate_re) + 17'sd1) >>> 1);
  assign average_im = 16'((17'(stored_im) + 17'(estimate_im) + 17'sd1) >>> 1);

  always_ff @(posedge clk) begin
    if (window[1] && phase == 2'd0) begin
      used_re <= replace_q ? estimate_re : average_re;
      used_im <= replace_q ? estimate_im : average_im;
    end
    if (window[0] && phase == 2'd3) begin
      y_re <= bin_rd_data[31:16];
      y_im <= bin_rd_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rd_en_q <= 1'b0;
      est_wr_en_q <= 1'b0;
      est_addr_q <= '0;
    end else if (soft_rst) begin
      est_rd_en_q <= 1'b0;
      est_wr_en_q <= 1'b0;
    end else begin
      est_rd_en_q <= window[0] && (phase == 2'd1);
      est_wr_en_q <= window[1] && (phase == 2'd0);
      if (window[0] && phase == 2'd1) begin
        est_addr_q <= ESTIMATE_ADDR_BITS'({station_q, data_index});
      end
    end
  end

  // shared multipliers
  // Prologue cycles 3 to 6 square the four bins read for the marker rule.
  // Each slot then forms Re(Z), Im(Z) and P in its second window.
  always_ff @(posedge clk) begin
    if (prologue_count >= 4'd3 && prologue_count <= 4'd6) begin
      mult0_a <= bin_rd_data[31:16];
      mult0_b <= bin_rd_data[31:16];
      mult1_a <= bin_rd_data[15:0];
      mult1_b <= bin_rd_data[15:0];
    end else if (phase == 2'd1) begin
      mult0_a <= y_re;
      mult0_b <= used_re;
      mult1_a <= y_im;
      mult1_b <= used_im;
    end else if (phase == 2'd2) begin
      mult0_a <= y_im;
      mult0_b <= used_re;
      mult1_a <= y_re;
      mult1_b <= used_im;
    end else if (phase == 2'd3) begin
      mult0_a <= used_re;
      mult0_b <= used_re;
      mult1_a <= used_im;
      mult1_b <= used_im;
    end
  end

  // Each product is registered as two halves, against the second operand's
  // signed high byte and unsigned low byte, so that no full 16 x 16 multiply
  // sits in one cycle. The halves are added with the sum of the products.
  always_ff @(posedge clk) begin
    product0_high <= mult0_a * $signed(mult0_b[15:8]);
    product0_low <= mult0_a * $signed({1'b0, mult0_b[7:0]});
    product1_high <= mult1_a * $signed(mult1_b[15:8]);
    product1_low <= mult1_a * $signed({1'b0, mult1_b[7:0]});
  end

  assign product_sum = (33'(product0_high) <<< 8) + 33'(product0_low) + (33'(product1_high) <<< 8) + 33'(product1_low);
  assign product_diff = (33'(product0_high) <<< 8) + 33'(product0_low) - (33'(product1_high) <<< 8) - 33'(product1_low);

  always_ff @(posedge clk) begin
    if (window[1] && phase == 2'd3) begin
      z_re <= product_sum;
    end
    if (window[2] && phase == 2'd0) begin
      z_im <= product_diff;
    end
    if ((prologue_count >= 4'd5 && prologue_count <= 4'd8) || (window[2] && phase == 2'd1)) begin
      z_power <= product_sum[31:0];
    end
  end

  // marker rule
  // One accumulator takes twice the two marker powers and then the two
  // reference powers as complements, the last with a carry in. It ends at
  // 2 (P1 + P2) - (P3 + P4) - 1, whose sign bit alone decides the rule.
  assign margin_subtract = (prologue_count == 4'd8) || (prologue_count == 4'd9);
  assign margin_operand = margin_subtract ? {3'b111, ~z_power} : {2'b00, z_power, 1'b0};

  always_ff @(posedge clk) begin
    if (prologue_count == 4'd6) begin
      marker_margin <= {2'b00, z_power, 1'b0};
    end
    if (prologue_count >= 4'd7 && prologue_count <= 4'd9) begin
      marker_margin <= marker_margin + margin_operand + 35'(prologue_count == 4'd9);
    end
  end

  // hand-over to the demapper
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      index_window1 <= data_index;
      index_window2 <= index_window1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_valid_q <= 1'b0;
      carrier_index_q <= 7'd0;
    end else if (soft_rst) begin
      carrier_valid_q <= 1'b0;
    end else begin
      carrier_valid_q <= window[2] && (phase == 2'd1);
      if (window[2] && phase == 2'd1) begin
        carrier_index_q <= index_window2;
      end
    end
  end

  // outputs
  assign eq_done = done_q;
  assign eq_marker = marker_q;
  assign bin_rd_en = bin_rd_en_q;
  assign bin_rd_k = bin_rd_k_q;
  assign est_rd_en = est_rd_en_q;
  assign est_wr_en = est_wr_en_q;
  assign est_addr = est_addr_q;
  assign est_wr_data = {used_re, used_im};
  assign est_wr_mask = {32{1'b1}};
  assign carrier_valid = carrier_valid_q;
  assign carrier_re = z_re;
  assign carrier_im = z_im;
  assign carrier_power = z_power;
  assign carrier_index = carrier_index_q;
  assign carrier_last = (carrier_index_q == 7'd127);
  assign carrier_station = station_q;
  assign carrier_symbol = symbol_q;

  // protocol check
  always_ff @(posedge clk) begin
    assert (!(eq_start && busy));
  end

endmodule
