// Refit engine
//
// A candidate waits in the holding register for the next eight-clock beat and then passes
// through four stations of one beat each: solve (normalisation, det, nx and ny on one shared
// 16x16 multiplier), reciprocal (restoring division, three quotient bits a clock), scale (one
// shared 18x18 multiplier for the split products nx*q and ny*q and the two squares, then shift
// and clamp) and radius (integer square root, three root bits a clock). All stations advance
// together on the last clock of a beat, so results leave in arrival order, and the whole engine
// holds on that clock while the output register is full and not taken. Every station keeps its
// datapath behind its own clock gate, which opens only while it holds a candidate.
module refit_engine
  import csl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   in_valid,
  input  logic [ENTRY_WIDTH-1:0] in_entry,
  input  logic [15:0]            in_det_min,
  input  logic                   out_ready,
  output logic                   in_ready,
  output logic                   out_valid,
  output logic [63:0]            out_track,
  output logic                   count_singular
);

  localparam logic [2:0] LAST_PHASE = 3'd7;

  // Least s (0..18) for which value >>> s fits 16 bits signed, from the OR of the bits that differ
  // from each value's sign bit.
  function automatic logic [4:0] fit_shift(input logic [32:0] spread);
    logic [4:0] shift;
    shift = 5'd0;
    for (int bit_index = 15; bit_index <= 32; bit_index++) begin
      if (spread[bit_index]) begin
        shift = 5'(bit_index - 14);
      end
    end
    return shift;
  endfunction

  function automatic logic [4:0] leading_one(input logic [30:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int bit_index = 0; bit_index <= 30; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  // One restoring division step: {remainder, quotient bit}
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled < {1'b0, divisor}) begin
      return {doubled[15:0], 1'b0};
    end
    return {16'(doubled - {1'b0, divisor}), 1'b1};
  endfunction

  // One square-root step: {remainder, root} in and out
  function automatic logic [31:0] root_step(input logic [15:0] remainder, input logic [15:0] root,
                                            input logic [1:0] radicand_bits);
    logic [17:0] widened;
    logic [17:0] trial;
    widened = {remainder, radicand_bits};
    trial = {root, 2'b01};
    if (widened < trial) begin
      return {widened[15:0], root[14:0], 1'b0};
    end
    return {16'(widened - trial), root[14:0], 1'b1};
  endfunction

  // Exact p >>> shift (or p << -shift for negative shift), clamped to 16 bits signed
  function automatic logic signed [15:0] shift_clamp(input logic signed [49:0] product,
                                                     input logic signed [6:0] shift);
    logic signed [63:0] widened;
    logic signed [63:0] shifted;
    logic [6:0] amount;
    widened = {product, 14'd0};
    amount = 7'(shift + 7'sd14);
    shifted = widened >>> amount;
    if (!shifted[63] && (|shifted[62:15])) begin
      return 16'sh7fff;
    end
    if (shifted[63] && !(&shifted[62:15])) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  // Beat control
  logic [2:0] phase;
  logic hold_valid;
  logic solve_valid;
  logic recip_valid;
  logic scale_valid;
  logic radius_valid;
  logic run;
  logic advance;
  logic last_phase;

  assign last_phase = phase == LAST_PHASE;
  assign run = !(last_phase && radius_valid && out_valid && !out_ready);
  assign advance = run && last_phase;
  assign in_ready = !hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      hold_valid <= 1'b0;
      solve_valid <= 1'b0;
      recip_valid <= 1'b0;
      scale_valid <= 1'b0;
      radius_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (run) begin
        phase <= phase + 3'd1;
      end

      if (in_valid && in_ready) begin
        hold_valid <= 1'b1;
      end else if (advance) begin
        hold_valid <= 1'b0;
      end

      if (advance) begin
        solve_valid <= hold_valid;
        recip_valid <= solve_valid;
        scale_valid <= recip_valid;
        radius_valid <= scale_valid;
      end

      if (advance && radius_valid) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Clock gates
  logic hold_enable;
  logic solve_enable;
  logic recip_enable;
  logic scale_enable;
  logic radius_enable;
  logic out_enable;
  logic hold_clk;
  logic solve_clk;
  logic recip_clk;
  logic scale_clk;
  logic radius_clk;
  logic out_clk;

  assign hold_enable = in_valid && in_ready;
  assign solve_enable = run && (last_phase ? hold_valid : solve_valid);
  assign recip_enable = run && (last_phase ? solve_valid : recip_valid);
  assign scale_enable = run && (last_phase ? recip_valid : scale_valid);
  assign radius_enable = run && (last_phase ? scale_valid : radius_valid);
  assign out_enable = advance && radius_valid;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  clock_gate u_solve_gate (
    .clk(clk),
    .enable(solve_enable),
    .test_enable(test_enable),
    .gated_clk(solve_clk)
  );

  clock_gate u_recip_gate (
    .clk(clk),
    .enable(recip_enable),
    .test_enable(test_enable),
    .gated_clk(recip_clk)
  );

  clock_gate u_scale_gate (
    .clk(clk),
    .enable(scale_enable),
    .test_enable(test_enable),
    .gated_clk(scale_clk)
  );

  clock_gate u_radius_gate (
    .clk(clk),
    .enable(radius_enable),
    .test_enable(test_enable),
    .gated_clk(radius_clk)
  );

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  // Holding register
  logic signed [33:0] hold_m11;
  logic signed [33:0] hold_m12;
  logic signed [33:0] hold_m22;
  logic signed [32:0] hold_s7;
  logic signed [32:0] hold_s8;
  logic [15:0] hold_det_min;
  logic [8:0] hold_count;
  logic [8:0] hold_mask;
  logic signed [32:0] entry_sum [1:8];
  logic [9:0] entry_count;

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      entry_sum[k] = in_entry[33*k +: 33];
    end
  end

  assign entry_count = in_entry[306:297];

  // The moment sums are added ahead of the holding register to keep it at 34 bits a term.
  always_ff @(posedge hold_clk) begin
    hold_m11 <= 34'(entry_sum[1]) + 34'(entry_sum[4]);
    hold_m12 <= 34'(entry_sum[2]) + 34'(entry_sum[5]);
    hold_m22 <= 34'(entry_sum[3]) + 34'(entry_sum[6]);
    hold_s7 <= entry_sum[7];
    hold_s8 <= entry_sum[8];
    hold_det_min <= in_det_min;
    hold_count <= (entry_count > 10'd511) ? 9'd511 : entry_count[8:0];
    hold_mask <= in_entry[315:307];
  end

  // Normalisation into the solve station
  logic [32:0] moment_spread;
  logic [32:0] vector_spread;
  logic [4:0] moment_shift;
  logic [4:0] vector_shift;
  logic signed [15:0] m11_scaled;
  logic signed [15:0] m12_scaled;
  logic signed [15:0] m22_scaled;
  logic signed [15:0] s7_scaled;
  logic signed [15:0] s8_scaled;

  assign moment_spread = (hold_m11[32:0] ^ {33{hold_m11[33]}})
                       | (hold_m12[32:0] ^ {33{hold_m12[33]}})
                       | (hold_m22[32:0] ^ {33{hold_m22[33]}});
  assign vector_spread = {1'b0, (hold_s7[31:0] ^ {32{hold_s7[32]}}) | (hold_s8[31:0] ^ {32{hold_s8[32]}})};
  assign moment_shift = fit_shift(moment_spread);
  assign vector_shift = fit_shift(vector_spread);
  assign m11_scaled = 16'(hold_m11 >>> moment_shift);
  assign m12_scaled = 16'(hold_m12 >>> moment_shift);
  assign m22_scaled = 16'(hold_m22 >>> moment_shift);
  assign s7_scaled = 16'(hold_s7 >>> vector_shift);
  assign s8_scaled = 16'(hold_s8 >>> vector_shift);

  // Solve station
  logic signed [15:0] a11;
  logic signed [15:0] a12;
  logic signed [15:0] a22;
  logic signed [15:0] g1;
  logic signed [15:0] g2;
  logic signed [6:0] shift_base;
  logic [15:0] solve_det_min;
  logic [8:0] solve_count;
  logic [8:0] solve_mask;
  logic signed [31:0] solve_product;
  logic signed [31:0] solve_partial;
  logic signed [31:0] det;
  logic signed [32:0] solve_nx;
  logic signed [32:0] solve_ny;
  logic solve_singular;
  logic [15:0] solve_divisor;
  logic signed [6:0] solve_shift;
  logic signed [15:0] solve_left;
  logic signed [15:0] solve_right;
  logic [15:0] det_threshold;
  logic [4:0] det_lead;
  logic [15:0] det_divisor;

  always_comb begin
    case (phase)
      3'd0: begin
        solve_left = a11;
        solve_right = a22;
      end
      3'd1: begin
        solve_left = a12;
        solve_right = a12;
      end
      3'd2: begin
        solve_left = a22;
        solve_right = g1;
      end
      3'd3: begin
        solve_left = a12;
        solve_right = g2;
      end
      3'd4: begin
        solve_left = a11;
        solve_right = g2;
      end
      default: begin
        solve_left = a12;
        solve_right = g1;
      end
    endcase
  end

  assign det_threshold = (solve_det_min == 16'd0) ? 16'd1 : solve_det_min;
  assign det_lead = leading_one(det[30:0]);
  assign det_divisor = 16'((det[30:0] << (5'd30 - det_lead)) >> 15);

  always_ff @(posedge solve_clk) begin
    if (last_phase) begin
      a11 <= m11_scaled;
      a12 <= m12_scaled;
      a22 <= m22_scaled;
      g1 <= s7_scaled;
      g2 <= s8_scaled;
      shift_base <= 7'sd4 + signed'({2'b00, moment_shift}) - signed'({2'b00, vector_shift});
      solve_det_min <= hold_det_min;
      solve_count <= hold_count;
      solve_mask <= hold_mask;
    end else begin
      solve_product <= solve_left * solve_right;
      solve_partial <= solve_product;

      case (phase)
        3'd2: begin
          det <= solve_partial - solve_product;
        end
        3'd3: begin
          solve_singular <= det[31] || (det[30:0] < 31'(det_threshold));
          solve_divisor <= det_divisor;
          solve_shift <= shift_base + signed'({2'b00, det_lead});
        end
        3'd4: begin
          solve_nx <= 33'(solve_partial) - 33'(solve_product);
        end
        3'd6: begin
          solve_ny <= 33'(solve_partial) - 33'(solve_product);
        end
        default: begin
        end
      endcase
    end
  end

  // Reciprocal station: q = floor(2^31 / dn) in 18 steps from a remainder of 2^13
  logic signed [32:0] recip_nx;
  logic signed [32:0] recip_ny;
  logic [15:0] recip_divisor;
  logic signed [6:0] recip_shift;
  logic recip_singular;
  logic [8:0] recip_count;
  logic [8:0] recip_mask;
  logic [15:0] remainder;
  logic [16:0] quotient;
  logic [16:0] divide_first;
  logic [16:0] divide_second;
  logic [16:0] divide_third;

  assign divide_first = divide_step(remainder, recip_divisor);
  assign divide_second = divide_step(divide_first[16:1], recip_divisor);
  assign divide_third = divide_step(divide_second[16:1], recip_divisor);

  always_ff @(posedge recip_clk) begin
    if (last_phase) begin
      recip_nx <= solve_nx;
      recip_ny <= solve_ny;
      recip_divisor <= solve_divisor;
      recip_shift <= solve_shift;
      recip_singular <= solve_singular;
      recip_count <= solve_count;
      recip_mask <= solve_mask;
      remainder <= 16'h2000;
      quotient <= 17'd0;
    end else if (phase < 3'd6) begin
      remainder <= divide_third[16:1];
      quotient <= {quotient[13:0], divide_first[0], divide_second[0], divide_third[0]};
    end
  end

  // Scale station
  logic signed [32:0] scale_nx;
  logic signed [32:0] scale_ny;
  logic [16:0] scale_quotient;
  logic signed [6:0] scale_shift;
  logic scale_singular;
  logic [8:0] scale_count;
  logic [8:0] scale_mask;
  logic signed [35:0] scale_product;
  logic signed [49:0] scale_sum;
  logic signed [15:0] scale_cx;
  logic signed [15:0] scale_cy;
  logic signed [17:0] scale_left;
  logic signed [17:0] scale_right;
  logic signed [15:0] clamped;

  always_comb begin
    scale_right = signed'({1'b0, scale_quotient});
    case (phase)
      3'd0: begin
        scale_left = signed'({2'b00, scale_nx[15:0]});
      end
      3'd1: begin
        scale_left = 18'(signed'(scale_nx[32:16]));
      end
      3'd2: begin
        scale_left = signed'({2'b00, scale_ny[15:0]});
      end
      3'd3: begin
        scale_left = 18'(signed'(scale_ny[32:16]));
      end
      3'd4: begin
        scale_left = 18'(scale_cx);
        scale_right = 18'(scale_cx);
      end
      default: begin
        scale_left = 18'(scale_cy);
        scale_right = 18'(scale_cy);
      end
    endcase
  end

  assign clamped = scale_singular ? 16'sd0 : shift_clamp(scale_sum, scale_shift);

  always_ff @(posedge scale_clk) begin
    if (last_phase) begin
      scale_nx <= recip_nx;
      scale_ny <= recip_ny;
      scale_quotient <= quotient;
      scale_shift <= recip_shift;
      scale_singular <= recip_singular;
      scale_count <= recip_count;
      scale_mask <= recip_mask;
    end else begin
      scale_product <= scale_left * scale_right;

      case (phase)
        3'd1, 3'd3, 3'd5: begin
          scale_sum <= 50'(scale_product);
        end
        3'd2, 3'd4: begin
          scale_sum <= scale_sum + (50'(scale_product) <<< 16);
        end
        default: begin
        end
      endcase

      if (phase == 3'd3) begin
        scale_cx <= clamped;
      end

      if (phase == 3'd5) begin
        scale_cy <= clamped;
      end
    end
  end

  // Radius station
  logic [31:0] square_sum;
  logic [29:0] radicand;
  logic [15:0] root_remainder;
  logic [15:0] root;
  logic radius_saturated;
  logic signed [15:0] radius_cx;
  logic signed [15:0] radius_cy;
  logic [8:0] radius_count;
  logic [8:0] radius_mask;
  logic [31:0] root_first;
  logic [31:0] root_second;
  logic [31:0] root_third;

  assign square_sum = 32'(scale_sum) + 32'(scale_product);
  assign root_first = root_step(root_remainder, root, radicand[29:28]);
  assign root_second = root_step(root_first[31:16], root_first[15:0], radicand[27:26]);
  assign root_third = root_step(root_second[31:16], root_second[15:0], radicand[25:24]);

  always_ff @(posedge radius_clk) begin
    if (last_phase) begin
      radicand <= {2'b00, square_sum[27:0]};
      radius_saturated <= |square_sum[31:28];
      root_remainder <= 16'd0;
      root <= 16'd0;
      radius_cx <= scale_cx;
      radius_cy <= scale_cy;
      radius_count <= scale_count;
      radius_mask <= scale_mask;
    end else if (phase < 3'd5) begin
      radicand <= radicand << 6;
      root_remainder <= root_third[31:16];
      root <= root_third[15:0];
    end
  end

  // Output register
  always_ff @(posedge out_clk) begin
    out_track <= {radius_cx, radius_cy, radius_saturated ? 14'd16383 : root[13:0], radius_mask, radius_count};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_singular <= 1'b0;
    end else begin
      count_singular <= advance && solve_valid && solve_singular;
    end
  end

endmodule
