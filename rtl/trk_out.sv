// Track stream.
// Results are taken from the engines in the drain's rotation order, and each window's marker word
// is put in after the number of tracks that the drain counted for it. The pins are driven from
// flops, and a skid register behind them lets the upstream ready come from a flop, so trk_ready
// only steers the output and skid registers.
module trk_out
  import csl_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [ENGINES-1:0]    result_valid,
  input  logic [ENGINES*64-1:0] result_track,
  output logic [ENGINES-1:0]    result_ready,
  input  logic                  marker_valid,
  input  logic [7:0]            marker_window,
  input  logic [9:0]            marker_tracks,
  input  drop_reason_t          marker_drop,
  input  logic                  marker_full,
  output logic                  marker_ready,
  input  logic                  trk_ready,
  output logic                  trk_valid,
  output logic [63:0]           trk_data,
  output logic                  count_window,
  output logic                  count_track
);

  localparam int MARKER_DEPTH = 4;
  localparam int ROTATION_BITS = $clog2(ENGINES);
  localparam logic [ROTATION_BITS-1:0] ROTATION_END = ROTATION_BITS'(ENGINES - 1);

  typedef struct packed {
    logic [7:0]   window;
    logic [9:0]   tracks;
    drop_reason_t drop;
  } marker_t;

  // Marker queue
  marker_t                         markers [MARKER_DEPTH];
  logic [MARKER_DEPTH-1:0]         markers_full;
  logic [$clog2(MARKER_DEPTH):0]   marker_count;
  logic [$clog2(MARKER_DEPTH)-1:0] marker_head;
  logic [$clog2(MARKER_DEPTH)-1:0] marker_tail;
  logic                            marker_pending;
  logic                            marker_pops;

  assign marker_ready = marker_count != ($clog2(MARKER_DEPTH)+1)'(MARKER_DEPTH);
  assign marker_pending = marker_count != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_count <= '0;
      marker_head <= '0;
      marker_tail <= '0;
    end else begin
      if (marker_valid && marker_ready && !marker_pops) begin
        marker_count <= marker_count + 1'b1;
      end else if (marker_pops && !(marker_valid && marker_ready)) begin
        marker_count <= marker_count - 1'b1;
      end
      if (marker_valid && marker_ready) begin
        marker_tail <= marker_tail + 1'b1;
      end
      if (marker_pops) begin
        marker_head <= marker_head + 1'b1;
      end
    end
  end

  logic marker_clk;
  logic marker_pushes;

  assign marker_pushes = marker_valid && marker_ready;

  clock_gate u_marker_gate (
    .clk(clk),
    .enable(marker_pushes),
    .test_enable(test_enable),
    .gated_clk(marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    if (marker_valid && marker_ready) begin
      markers[marker_tail].window <= marker_window;
      markers[marker_tail].tracks <= marker_tracks;
      markers[marker_tail].drop <= marker_drop;
      markers_full[marker_tail] <= marker_full;
    end
  end

`ifndef SYNTHESIS
  localparam int MARKER_BITS = $bits(marker_t) + 1;

  logic [MARKER_DEPTH*MARKER_BITS-1:0] markers_present;
  logic [MARKER_DEPTH*MARKER_BITS-1:0] markers_next;

  always_comb begin
    for (int index = 0; index < MARKER_DEPTH; index++) begin
      markers_present[MARKER_BITS*index +: MARKER_BITS] = {markers[index], markers_full[index]};
      if (marker_valid && marker_ready && marker_tail == ($clog2(MARKER_DEPTH))'(index)) begin
        markers_next[MARKER_BITS*index +: MARKER_BITS] = {marker_window, marker_tracks, marker_drop, marker_full};
      end else begin
        markers_next[MARKER_BITS*index +: MARKER_BITS] = markers_present[MARKER_BITS*index +: MARKER_BITS];
      end
    end
  end

  marker_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !marker_pushes |-> markers_next === markers_present)
    else $error("trk_out: marker queue changes with its clock gate closed");
`endif

  // Next word
  // The drain hands over a window's record before it sends any entry of the next window, so a
  // track that arrives while no record waits still belongs to the oldest open window.
  logic [ROTATION_BITS-1:0]   rotation;
  logic [9:0]                 sent;
  logic                       marker_due;
  logic                       source_valid;
  logic [63:0]                source_data;
  logic                       pipe_ready;
  logic                       takes;
  logic                       takes_track;
  logic                       rotation_valid;
  logic [63:0]                rotation_track;
  marker_t                    head;

  assign head = markers[marker_head];
  assign marker_due = marker_pending && sent == head.tracks;

  always_comb begin
    rotation_valid = result_valid[0];
    rotation_track = result_track[63:0];
    for (int index = 1; index < ENGINES; index++) begin
      if (rotation == ROTATION_BITS'(index)) begin
        rotation_valid = result_valid[index];
        rotation_track = result_track[64*index +: 64];
      end
    end
  end

  assign source_valid = marker_due || rotation_valid;
  assign source_data = marker_due ? {head.window, head.tracks, head.drop, markers_full[marker_head], 43'd0} : rotation_track;
  assign takes = source_valid && pipe_ready;
  assign takes_track = takes && !marker_due;
  assign marker_pops = takes && marker_due;

  always_comb begin
    for (int index = 0; index < ENGINES; index++) begin
      result_ready[index] = pipe_ready && !marker_due && rotation == ROTATION_BITS'(index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      sent <= '0;
    end else begin
      if (takes_track) begin
        rotation <= (rotation == ROTATION_END) ? '0 : rotation + 1'b1;
        sent <= sent + 10'd1;
      end else if (marker_pops) begin
        sent <= '0;
      end
    end
  end

  // Output and skid registers
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        output_free;

  assign pipe_ready = !skid_valid;
  assign output_free = !trk_valid || trk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      trk_valid <= skid_valid || takes;
      skid_valid <= 1'b0;
    end else if (takes) begin
      skid_valid <= 1'b1;
    end
  end

  // Both registers hold unless a word waits in the skid or comes from the source.
  logic data_clk;
  logic data_enable;

  assign data_enable = skid_valid || source_valid;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (output_free) begin
      if (skid_valid) begin
        trk_data <= skid_data;
      end else if (takes) begin
        trk_data <= source_data;
      end
    end else if (takes) begin
      skid_data <= source_data;
    end
  end

`ifndef SYNTHESIS
  logic [127:0] data_present;
  logic [127:0] data_next;

  always_comb begin
    data_present = {trk_data, skid_data};
    data_next = data_present;
    if (output_free) begin
      if (skid_valid) begin
        data_next[127:64] = skid_data;
      end else if (takes) begin
        data_next[127:64] = source_data;
      end
    end else if (takes) begin
      data_next[63:0] = source_data;
    end
  end

  data_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !data_enable |-> data_next === data_present)
    else $error("trk_out: trk_data or skid_data changes with its clock gate closed");
`endif

  // Counter pulses
  // A track word never carries count 0, so the low nine bits tell a marker.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_window <= 1'b0;
      count_track <= 1'b0;
    end else begin
      count_window <= trk_valid && trk_ready && trk_data[8:0] == 9'd0;
      count_track <= trk_valid && trk_ready && trk_data[8:0] != 9'd0;
    end
  end

endmodule
