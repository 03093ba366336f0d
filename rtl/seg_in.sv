// Segment input, slot alignment and window bookkeeping.
// We register the segment at the pins and hand it on as a token in the second clock of a two-clock
// slot, holding it for one clock in a skid register when it arrives in the other one. Each window
// is numbered, marked first and last, and takes the configuration in force at its first segment.
// After a core reset the first window is discarded, and only its last segment goes on (as a
// discard token) so that the window is still closed downstream.
module seg_in
  import csl_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           seg_valid,
  input  logic [39:0]    seg_data,
  input  config_t        cfg,
  input  logic           cfg_valid,
  output logic           token_valid,
  output segment_token_t token,
  output logic           slot,
  output logic           count_segment,
  output logic           count_bad,
  output logic           count_discard
);

  typedef struct packed {
    logic        last;
    logic [3:0]  superlayer;
    logic [12:0] azimuth;
    logic [9:0]  angle;
    logic [11:0] radius;
  } segment_t;

  // input register at the pins
  logic     in_valid;
  segment_t in_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_segment <= seg_data;
  end

  assign count_segment = in_valid;

  // slot phase and skid
  logic     skid_valid;
  segment_t skid_segment;
  logic     take;
  segment_t segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  always_comb begin
    take = !slot && (skid_valid || in_valid);
    if (skid_valid) begin
      segment = skid_segment;
    end else begin
      segment = in_segment;
    end
  end

  // Arrivals closer than two clocks break the input rule. The skid then holds the newest segment
  // and the output keeps its slot phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (slot) begin
      skid_valid <= skid_valid || in_valid;
    end else begin
      skid_valid <= skid_valid && in_valid;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (in_valid) begin
      skid_segment <= in_segment;
    end
  end

`ifndef SYNTHESIS
  skid_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !in_valid |-> (in_valid ? in_segment : skid_segment) === skid_segment)
    else $error("seg_in: skid_segment changes with its clock gate closed");
`endif

  // window state
  logic       take_clk;
  logic       take_enable;
  logic       first_clk;
  logic       first_enable;
  logic       at_first;
  logic       synced;
  logic       window_discard;
  logic [7:0] window;
  config_t    window_cfg;

  logic       discard;
  config_t    use_cfg;
  logic       emit;
  logic       bad;
  logic [3:0] weight;

  always_comb begin
    if (at_first) begin
      discard = !synced || !cfg_valid;
      use_cfg = cfg;
    end else begin
      discard = window_discard;
      use_cfg = window_cfg;
    end

    emit = !discard || segment.last;
    bad = segment.superlayer > 4'd8;

    if (bad) begin
      weight = 4'd0;
    end else begin
      weight = use_cfg.weights[4*segment.superlayer +: 4];
    end
  end

  // Window state and token load together on take. The gate also opens in reset: a simulator sees
  // no edge of a reset that is low from the start, and the window state then takes its reset at
  // the clock edges.
  assign take_enable = take || !rst_n;
  assign first_enable = take && at_first;

  clock_gate u_take_gate (
    .clk(clk),
    .enable(take_enable),
    .test_enable(test_enable),
    .gated_clk(take_clk)
  );

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_enable),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      at_first <= 1'b1;
      synced <= 1'b0;
      window_discard <= 1'b0;
      window <= 8'd0;
    end else if (take) begin
      at_first <= segment.last;
      if (at_first) begin
        window_discard <= discard;
      end
      if (segment.last) begin
        synced <= 1'b1;
        window <= window + 8'd1;
      end
    end
  end

  always_ff @(posedge first_clk) begin
    if (take && at_first) begin
      window_cfg <= cfg;
    end
  end

`ifndef SYNTHESIS
  logic [10:0] window_present;
  logic [10:0] window_next;

  assign window_present = {at_first, synced, window_discard, window};
  assign window_next = take ? {segment.last, segment.last || synced, at_first ? discard : window_discard,
                               segment.last ? window + 8'd1 : window}
                            : window_present;

  window_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !take_enable |-> window_next === window_present)
    else $error("seg_in: window state changes with its clock gate closed");

  window_cfg_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !first_enable |-> ((take && at_first) ? cfg : window_cfg) === window_cfg)
    else $error("seg_in: window_cfg changes with its clock gate closed");
`endif

  // token register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      count_bad <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      token_valid <= take && emit;
      count_bad <= take && !discard && bad;
      count_discard <= take && discard;
    end
  end

  always_ff @(posedge take_clk) begin
    if (take) begin
      // a discard token is the only token of its window
      token.first <= at_first || discard;
      token.last <= segment.last;
      token.window <= window;
      if (discard) begin
        token.kind <= KIND_DISCARD;
      end else if (bad) begin
        token.kind <= KIND_BAD;
      end else begin
        token.kind <= KIND_NORMAL;
      end
      token.superlayer <= segment.superlayer;
      token.azimuth <= segment.azimuth;
      token.angle <= segment.angle;
      token.radius <= segment.radius;
      token.weight <= weight;
      token.min_count <= use_cfg.min_count;
      token.det_min <= use_cfg.det_min;
    end
  end

`ifndef SYNTHESIS
  token_kind_t    token_kind;
  segment_token_t token_next;

  always_comb begin
    if (discard) begin
      token_kind = KIND_DISCARD;
    end else if (bad) begin
      token_kind = KIND_BAD;
    end else begin
      token_kind = KIND_NORMAL;
    end
  end

  assign token_next = take ? {at_first || discard, segment.last, window, token_kind, segment.superlayer,
                              segment.azimuth, segment.angle, segment.radius, weight, use_cfg.min_count,
                              use_cfg.det_min}
                           : token;

  token_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !take_enable |-> token_next === token)
    else $error("seg_in: token changes with its clock gate closed");
`endif

endmodule
