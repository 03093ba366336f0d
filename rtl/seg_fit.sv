// Circle fit of one segment.
// We fit a circle through the beam line to each segment, bin its center for the map and form the
// nine weighted moment terms that the candidate tables sum. Tokens are at least two clocks apart,
// so each cosine table serves two lookups per token (position first, tangent second) and the
// ride-along fields are copied only every second stage.
module seg_fit
  import csl_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           token_valid,
  input  segment_token_t token,
  output logic           fit_valid,
  output fit_token_t     fit
);

  localparam int STAGES = 9;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [7:0]  window;
    token_kind_t kind;
    logic [3:0]  superlayer;
    logic [3:0]  weight;
    logic [8:0]  min_count;
    logic [15:0] det_min;
  } ride_t;

  typedef struct packed {
    logic [6:0] bin_x;
    logic       half_x;
    logic [5:0] bin_y;
    logic       half_y;
  } bins_t;

  // valid per stage, bit k is high in the clock after edge k + 1
  logic [STAGES-1:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], token_valid};
    end
  end

  // table indices
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] tangent_azimuth;
  logic [12:0] center_azimuth;
  logic [9:0]  abs_angle;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    tangent_azimuth = token.azimuth + {{1{token.angle[9]}}, token.angle, 2'b00};
    center_azimuth = token.azimuth + 13'd2048 - {{1{token.angle[9]}}, token.angle, 2'b00};
    if (token.angle[9]) begin
      center_azimuth = center_azimuth + 13'd4096;
      abs_angle = -token.angle;
    end else begin
      abs_angle = token.angle;
    end
  end

  // stage 1: token and table indices
  ride_t       s1;
  logic [11:0] s1_radius;
  logic [7:0]  s1_center_azimuth;
  logic        s1_angle_zero;
  logic [9:0]  s1_position_cos;
  logic [9:0]  s1_position_sin;
  logic [9:0]  s1_tangent_cos;
  logic [9:0]  s1_tangent_sin;
  logic [8:0]  s1_inv_index;

  logic s1_clk;

  clock_gate u_s1_gate (
    .clk(clk),
    .enable(token_valid),
    .test_enable(test_enable),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (token_valid) begin
      s1.first <= token.first;
      s1.last <= token.last;
      s1.window <= token.window;
      s1.kind <= token.kind;
      s1.superlayer <= token.superlayer;
      s1.weight <= token.weight;
      s1.min_count <= token.min_count;
      s1.det_min <= token.det_min;
      s1_radius <= token.radius;
      s1_center_azimuth <= center_azimuth[12:5];
      s1_angle_zero <= token.angle == 10'd0;
      s1_position_cos <= token.azimuth[12:3];
      s1_position_sin <= token.azimuth[12:3] - 10'd256;
      s1_tangent_cos <= tangent_azimuth[12:3];
      s1_tangent_sin <= tangent_azimuth[12:3] - 10'd256;
      s1_inv_index <= abs_angle[8:0];
    end
  end

`ifndef SYNTHESIS
  logic [115:0] s1_present;
  logic [115:0] s1_next;

  assign s1_present = {s1, s1_radius, s1_center_azimuth, s1_angle_zero, s1_position_cos, s1_position_sin,
                       s1_tangent_cos, s1_tangent_sin, s1_inv_index};
  assign s1_next = token_valid ? {token.first, token.last, token.window, token.kind, token.superlayer,
                                  token.weight, token.min_count, token.det_min, token.radius,
                                  center_azimuth[12:5], token.angle == 10'd0, token.azimuth[12:3],
                                  token.azimuth[12:3] - 10'd256, tangent_azimuth[12:3],
                                  tangent_azimuth[12:3] - 10'd256, abs_angle[8:0]}
                               : s1_present;

  s1_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !token_valid |-> s1_next === s1_present)
    else $error("seg_fit: stage 1 changes with its clock gate closed");
`endif

  // tables, position in the first clock of the slot and tangent in the second
  logic [9:0]         cos_addr;
  logic [9:0]         sin_addr;
  logic signed [14:0] cos_value;
  logic signed [14:0] sin_value;
  logic [15:0]        inv_sine;

  always_comb begin
    if (valid[0]) begin
      cos_addr = s1_position_cos;
      sin_addr = s1_position_sin;
    end else begin
      cos_addr = s1_tangent_cos;
      sin_addr = s1_tangent_sin;
    end
  end

  cos_rom u_cos_rom (
    .clk(clk),
    .addr(cos_addr),
    .data(cos_value)
  );

  cos_rom u_sin_rom (
    .clk(clk),
    .addr(sin_addr),
    .data(sin_value)
  );

  inv_sine_rom u_inv_sine_rom (
    .clk(clk),
    .addr(s1_inv_index),
    .data(inv_sine)
  );

  // stage 3: center radius and bins, position cosines held
  // low bits of the products below fall to the shifts
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] center_product;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    center_product = s1_radius * inv_sine;
  end

  ride_t              s3;
  bins_t              s3_bins;
  logic [11:0]        s3_radius;
  logic signed [14:0] s3_position_cos;
  logic signed [14:0] s3_position_sin;

  logic s3_clk;

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(valid[1]),
    .test_enable(test_enable),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (valid[1]) begin
      s3.first <= s1.first;
      s3.last <= s1.last;
      s3.window <= s1.window;
      if (s1.kind == KIND_NORMAL && (s1_angle_zero || center_product[27:22] != 6'd0)) begin
        s3.kind <= KIND_OUTSIDE;
      end else begin
        s3.kind <= s1.kind;
      end
      s3.superlayer <= s1.superlayer;
      s3.weight <= s1.weight;
      s3_bins.bin_x <= s1_center_azimuth[7:1];
      s3_bins.half_x <= s1_center_azimuth[0];
      s3_bins.bin_y <= center_product[21:16];
      s3_bins.half_y <= center_product[15];
      s3.min_count <= s1.min_count;
      s3.det_min <= s1.det_min;
      s3_radius <= s1_radius;
      s3_position_cos <= cos_value;
      s3_position_sin <= sin_value;
    end
  end

`ifndef SYNTHESIS
  logic [102:0] s3_present;
  logic [102:0] s3_next;
  token_kind_t  s3_kind;

  assign s3_kind = (s1.kind == KIND_NORMAL && (s1_angle_zero || center_product[27:22] != 6'd0)) ? KIND_OUTSIDE
                                                                                                 : s1.kind;
  assign s3_present = {s3, s3_bins, s3_radius, s3_position_cos, s3_position_sin};
  assign s3_next = valid[1] ? {s1.first, s1.last, s1.window, s3_kind, s1.superlayer, s1.weight, s1.min_count,
                               s1.det_min, s1_center_azimuth[7:1], s1_center_azimuth[0], center_product[21:16],
                               center_product[15], s1_radius, cos_value, sin_value}
                            : s3_present;

  s3_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !valid[1] |-> s3_next === s3_present)
    else $error("seg_fit: stage 3 changes with its clock gate closed");
`endif

  // stage 4: position and tangent
  logic signed [12:0] radius_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] px_product;
  logic signed [27:0] py_product;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    radius_signed = {1'b0, s3_radius};
    px_product = radius_signed * s3_position_cos;
    py_product = radius_signed * s3_position_sin;
  end

  logic signed [12:0] s4_px;
  logic signed [12:0] s4_py;
  logic signed [7:0]  s4_tx;
  logic signed [7:0]  s4_ty;

  logic s4_clk;

  clock_gate u_s4_gate (
    .clk(clk),
    .enable(valid[2]),
    .test_enable(test_enable),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    if (valid[2]) begin
      s4_px <= px_product[26:14];
      s4_py <= py_product[26:14];
      s4_tx <= cos_value[14:7];
      s4_ty <= sin_value[14:7];
    end
  end

`ifndef SYNTHESIS
  logic [41:0] s4_present;
  logic [41:0] s4_next;

  assign s4_present = {s4_px, s4_py, s4_tx, s4_ty};
  assign s4_next = valid[2] ? {px_product[26:14], py_product[26:14], cos_value[14:7], sin_value[14:7]}
                            : s4_present;

  s4_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !valid[2] |-> s4_next === s4_present)
    else $error("seg_fit: stage 4 changes with its clock gate closed");
`endif

  // stage 5: products
  logic signed [25:0] s5_pxx;
  logic signed [25:0] s5_pyy;
  logic signed [25:0] s5_pxy;
  logic signed [20:0] s5_txpx;
  logic signed [20:0] s5_typy;
  logic signed [15:0] s5_txx;
  logic signed [15:0] s5_txy;
  logic signed [15:0] s5_tyy;
  logic signed [12:0] s5_px;
  logic signed [12:0] s5_py;
  logic signed [7:0]  s5_tx;
  logic signed [7:0]  s5_ty;
  ride_t              s5;
  bins_t              s5_bins;

  logic s5_clk;

  clock_gate u_s5_gate (
    .clk(clk),
    .enable(valid[3]),
    .test_enable(test_enable),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    if (valid[3]) begin
      s5_pxx <= s4_px * s4_px;
      s5_pyy <= s4_py * s4_py;
      s5_pxy <= s4_px * s4_py;
      s5_txpx <= s4_tx * s4_px;
      s5_typy <= s4_ty * s4_py;
      s5_txx <= s4_tx * s4_tx;
      s5_txy <= s4_tx * s4_ty;
      s5_tyy <= s4_ty * s4_ty;
      s5_px <= s4_px;
      s5_py <= s4_py;
      s5_tx <= s4_tx;
      s5_ty <= s4_ty;
      s5 <= s3;
      s5_bins <= s3_bins;
    end
  end

`ifndef SYNTHESIS
  logic [270:0] s5_present;
  logic [270:0] s5_next;

  assign s5_present = {s5_pxx, s5_pyy, s5_pxy, s5_txpx, s5_typy, s5_txx, s5_txy, s5_tyy, s5_px, s5_py, s5_tx,
                       s5_ty, s5, s5_bins};
  assign s5_next = valid[3] ? {26'(s4_px) * 26'(s4_px), 26'(s4_py) * 26'(s4_py), 26'(s4_px) * 26'(s4_py),
                               21'(s4_tx) * 21'(s4_px), 21'(s4_ty) * 21'(s4_py), 16'(s4_tx) * 16'(s4_tx),
                               16'(s4_tx) * 16'(s4_ty), 16'(s4_ty) * 16'(s4_ty), s4_px, s4_py, s4_tx, s4_ty, s3,
                               s3_bins}
                            : s5_present;

  s5_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !valid[3] |-> s5_next === s5_present)
    else $error("seg_fit: stage 5 changes with its clock gate closed");
`endif

  // stage 6: squared length and tangent projection
  logic signed [25:0] s6_pp;
  logic signed [21:0] s6_tp;

  logic s6_clk;

  clock_gate u_s6_gate (
    .clk(clk),
    .enable(valid[4]),
    .test_enable(test_enable),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    if (valid[4]) begin
      s6_pp <= s5_pxx + s5_pyy;
      s6_tp <= 22'(s5_txpx) + 22'(s5_typy);
    end
  end

`ifndef SYNTHESIS
  logic [47:0] s6_present;
  logic [47:0] s6_next;

  assign s6_present = {s6_pp, s6_tp};
  assign s6_next = valid[4] ? {s5_pxx + s5_pyy, 22'(s5_txpx) + 22'(s5_typy)}
                            : s6_present;

  s6_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !valid[4] |-> s6_next === s6_present)
    else $error("seg_fit: stage 6 changes with its clock gate closed");
`endif

  // stage 7: cubic products and the six quadratic terms
  logic signed [4:0]  weight_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [30:0] w_pxx;
  logic signed [30:0] w_pxy;
  logic signed [30:0] w_pyy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] w_txx;
  logic signed [20:0] w_txy;
  logic signed [20:0] w_tyy;

  always_comb begin
    weight_signed = {1'b0, s5.weight};
    w_pxx = weight_signed * s5_pxx;
    w_pxy = weight_signed * s5_pxy;
    w_pyy = weight_signed * s5_pyy;
    w_txx = weight_signed * s5_txx;
    w_txy = weight_signed * s5_txy;
    w_tyy = weight_signed * s5_tyy;
  end

  logic signed [38:0]           s7_px_pp;
  logic signed [38:0]           s7_py_pp;
  logic signed [29:0]           s7_tx_tp;
  logic signed [29:0]           s7_ty_tp;
  logic signed [TERM_WIDTH-1:0] s7_term [1:6];
  ride_t                        s7;
  bins_t                        s7_bins;

  logic s7_clk;

  clock_gate u_s7_gate (
    .clk(clk),
    .enable(valid[5]),
    .test_enable(test_enable),
    .gated_clk(s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    if (valid[5]) begin
      s7_px_pp <= s5_px * s6_pp;
      s7_py_pp <= s5_py * s6_pp;
      s7_tx_tp <= s5_tx * s6_tp;
      s7_ty_tp <= s5_ty * s6_tp;
      s7_term[1] <= w_pxx[29:6];
      s7_term[2] <= w_pxy[29:6];
      s7_term[3] <= w_pyy[29:6];
      s7_term[4] <= {w_txx[20:0], 3'b000};
      s7_term[5] <= {w_txy[20:0], 3'b000};
      s7_term[6] <= {w_tyy[20:0], 3'b000};
      s7 <= s5;
      s7_bins <= s5_bins;
    end
  end

`ifndef SYNTHESIS
  logic [342:0] s7_present;
  logic [342:0] s7_next;

  assign s7_present = {s7_px_pp, s7_py_pp, s7_tx_tp, s7_ty_tp, s7_term[1], s7_term[2], s7_term[3], s7_term[4],
                       s7_term[5], s7_term[6], s7, s7_bins};
  assign s7_next = valid[5] ? {39'(s5_px) * 39'(s6_pp), 39'(s5_py) * 39'(s6_pp), 30'(s5_tx) * 30'(s6_tp),
                               30'(s5_ty) * 30'(s6_tp), w_pxx[29:6], w_pxy[29:6], w_pyy[29:6], w_txx[20:0],
                               3'b000, w_txy[20:0], 3'b000, w_tyy[20:0], 3'b000, s5, s5_bins}
                            : s7_present;

  s7_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !valid[5] |-> s7_next === s7_present)
    else $error("seg_fit: stage 7 changes with its clock gate closed");
`endif

  // stage 8: cubic sums
  logic signed [41:0] s8_sum_x;
  logic signed [41:0] s8_sum_y;

  logic s8_clk;

  clock_gate u_s8_gate (
    .clk(clk),
    .enable(valid[6]),
    .test_enable(test_enable),
    .gated_clk(s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    if (valid[6]) begin
      s8_sum_x <= (42'(s7_px_pp) <<< 1) + (42'(s7_tx_tp) <<< 11);
      s8_sum_y <= (42'(s7_py_pp) <<< 1) + (42'(s7_ty_tp) <<< 11);
    end
  end

`ifndef SYNTHESIS
  logic [83:0] s8_present;
  logic [83:0] s8_next;

  assign s8_present = {s8_sum_x, s8_sum_y};
  assign s8_next = valid[6] ? {(42'(s7_px_pp) <<< 1) + (42'(s7_tx_tp) <<< 11),
                               (42'(s7_py_pp) <<< 1) + (42'(s7_ty_tp) <<< 11)}
                            : s8_present;

  s8_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !valid[6] |-> s8_next === s8_present)
    else $error("seg_fit: stage 8 changes with its clock gate closed");
`endif

  // stage 9: weighted cubic terms and the output token
  logic signed [4:0]  weight_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [45:0] w_sum_x;
  logic signed [45:0] w_sum_y;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    weight_late = {1'b0, s7.weight};
    w_sum_x = weight_late * s8_sum_x;
    w_sum_y = weight_late * s8_sum_y;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(valid[7]),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (valid[7]) begin
      fit.first <= s7.first;
      fit.last <= s7.last;
      fit.window <= s7.window;
      fit.kind <= s7.kind;
      fit.superlayer <= s7.superlayer;
      fit.bin_x <= s7_bins.bin_x;
      fit.half_x <= s7_bins.half_x;
      fit.bin_y <= s7_bins.bin_y;
      fit.half_y <= s7_bins.half_y;
      fit.terms[0 +: TERM_WIDTH] <= {20'd0, s7.weight};
      for (int k = 1; k <= 6; k++) begin
        fit.terms[k*TERM_WIDTH +: TERM_WIDTH] <= s7_term[k];
      end
      fit.terms[7*TERM_WIDTH +: TERM_WIDTH] <= w_sum_x[43:20];
      fit.terms[8*TERM_WIDTH +: TERM_WIDTH] <= w_sum_y[43:20];
      fit.min_count <= s7.min_count;
      fit.det_min <= s7.det_min;
    end
  end

`ifndef SYNTHESIS
  logic [272:0] out_present;
  logic [272:0] out_next;

  assign out_present = fit;
  assign out_next = valid[7] ? {s7.first, s7.last, s7.window, s7.kind, s7.superlayer, s7_bins.bin_x,
                                s7_bins.half_x, s7_bins.bin_y, s7_bins.half_y, w_sum_y[43:20], w_sum_x[43:20],
                                s7_term[6], s7_term[5], s7_term[4], s7_term[3], s7_term[2], s7_term[1], 20'd0,
                                s7.weight, s7.min_count, s7.det_min}
                             : out_present;

  out_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !valid[7] |-> out_next === out_present)
    else $error("seg_fit: output token changes with its clock gate closed");
`endif

  assign fit_valid = valid[STAGES-1];

endmodule
