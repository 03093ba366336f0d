// Table drain.
// Closed windows wait in a short queue and are drained strictly in order. For a bound window we
// read entries 0 to ncand-1 of its table, one a clock, into a read-ahead buffer, drop those under
// the window's minimum count and hand the rest to the engines in fixed rotation. The table is freed
// as its last read is issued. Every window, dropped ones included, leaves a marker record for the
// track stream once the number of its tracks is known.
module refit_drain
  import csl_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   close_valid,
  input  window_close_t          close,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENTRY_WIDTH-1:0] drain_read_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ENGINES-1:0]     engine_ready,
  input  logic                   marker_ready,
  output logic                   drain_read_enable,
  output logic                   drain_read_table,
  output logic [8:0]             drain_read_addr,
  output logic [1:0]             table_free,
  output logic [ENGINES-1:0]     engine_valid,
  output logic [ENTRY_WIDTH-1:0] engine_entry,
  output logic [15:0]            engine_det_min,
  output logic                   marker_valid,
  output logic [7:0]             marker_window,
  output logic [9:0]             marker_tracks,
  output drop_reason_t           marker_drop,
  output logic                   marker_full
);

  // A bound window and at most one run of dropped windows around each of the two tables
  localparam int QUEUE_DEPTH = 5;
  localparam int BUFFER_DEPTH = ENGINES;
  localparam int ENTRY_LSB = SUM_WIDTH;
  localparam int ENTRY_MSB = SUM_COUNT * SUM_WIDTH + 10 + 9 - 1;
  localparam int KEPT_WIDTH = ENTRY_MSB - ENTRY_LSB + 1;
  localparam int COUNT_LSB = SUM_COUNT * SUM_WIDTH;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH);
  localparam int ROTATION_BITS = $clog2(ENGINES);
  localparam logic [QUEUE_BITS-1:0] QUEUE_END = QUEUE_BITS'(QUEUE_DEPTH - 1);
  localparam logic [BUFFER_BITS-1:0] BUFFER_END = BUFFER_BITS'(BUFFER_DEPTH - 1);
  localparam logic [ROTATION_BITS-1:0] ROTATION_END = ROTATION_BITS'(ENGINES - 1);

  typedef struct packed {
    window_close_t record;
    logic [15:0]   repeats;
  } queue_entry_t;

  typedef struct packed {
    logic [15:0]           det_min;
    logic [KEPT_WIDTH-1:0] entry;
  } buffer_entry_t;

  // Close queue
  // Consecutive dropped windows of one reason share an entry with a repeat count, so back-pressure
  // on the track stream cannot overflow the queue.
  queue_entry_t               queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]     queue_used;
  logic [QUEUE_BITS-1:0]      queue_head;
  logic [QUEUE_BITS-1:0]      queue_tail;
  logic [QUEUE_BITS-1:0]      queue_last;
  logic                       queue_empty;
  logic                       merges;
  logic                       pushes;
  logic                       pops;
  queue_entry_t               head;
  logic                       head_used;
  queue_entry_t               last_entry;
  logic                       last_used;
  logic                       head_dropped;

  assign queue_last = (queue_tail == '0) ? QUEUE_END : queue_tail - 1'b1;

  // Selected by compare, since the pointers never reach the unused codes
  always_comb begin
    head = queue[0];
    head_used = queue_used[0];
    last_entry = queue[0];
    last_used = queue_used[0];
    for (int index = 1; index < QUEUE_DEPTH; index++) begin
      if (queue_head == QUEUE_BITS'(index)) begin
        head = queue[index];
        head_used = queue_used[index];
      end
      if (queue_last == QUEUE_BITS'(index)) begin
        last_entry = queue[index];
        last_used = queue_used[index];
      end
    end
  end

  assign queue_empty = !head_used;
  assign merges = close_valid && close.drop != DROP_NONE && last_used
                  && last_entry.record.drop == close.drop && last_entry.repeats != '1;
  assign pushes = close_valid && !merges;
  assign head_dropped = head.record.drop != DROP_NONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_used <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (pushes && queue_tail == QUEUE_BITS'(index)) begin
          queue_used[index] <= 1'b1;
        end else if (pops && queue_head == QUEUE_BITS'(index)) begin
          queue_used[index] <= 1'b0;
        end
      end
      if (pushes) begin
        queue_tail <= (queue_tail == QUEUE_END) ? '0 : queue_tail + 1'b1;
      end
      if (pops) begin
        queue_head <= (queue_head == QUEUE_END) ? '0 : queue_head + 1'b1;
      end
    end
  end

  // Pushes and merges both come with a close record, so its valid opens the whole queue.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(close_valid),
    .test_enable(test_enable),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (pushes && queue_tail == QUEUE_BITS'(index)) begin
        queue[index].record <= close;
        queue[index].repeats <= 16'd1;
      end else if (merges && queue_last == QUEUE_BITS'(index)) begin
        queue[index].repeats <= last_entry.repeats + 16'd1;
      end
    end
  end

`ifndef SYNTHESIS
  localparam int QUEUE_ENTRY_BITS = $bits(queue_entry_t);

  logic [QUEUE_DEPTH*QUEUE_ENTRY_BITS-1:0] queue_present;
  logic [QUEUE_DEPTH*QUEUE_ENTRY_BITS-1:0] queue_next;

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue_present[QUEUE_ENTRY_BITS*index +: QUEUE_ENTRY_BITS] = queue[index];
      if (pushes && queue_tail == QUEUE_BITS'(index)) begin
        queue_next[QUEUE_ENTRY_BITS*index +: QUEUE_ENTRY_BITS] = {close, 16'd1};
      end else if (merges && queue_last == QUEUE_BITS'(index)) begin
        queue_next[QUEUE_ENTRY_BITS*index +: QUEUE_ENTRY_BITS] = {queue[index].record, last_entry.repeats + 16'd1};
      end else begin
        queue_next[QUEUE_ENTRY_BITS*index +: QUEUE_ENTRY_BITS] = queue[index];
      end
    end
  end

  queue_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !close_valid |-> queue_next === queue_present)
    else $error("refit_drain: close queue changes with its clock gate closed");
`endif

  // Reads of the head window
  localparam int RESERVED_BITS = BUFFER_BITS + 2;

  logic [9:0]               read_index;
  logic                     reads_left;
  logic                     freed;
  logic                     issues;
  logic                     frees;
  logic [2:0]               read_flight;
  logic [BUFFER_BITS:0]     buffer_count;
  logic [RESERVED_BITS-1:0] reserved;

  assign reads_left = read_index != head.record.cand_count;
  assign reserved = RESERVED_BITS'(buffer_count) + RESERVED_BITS'(read_flight[0]) + RESERVED_BITS'(read_flight[1])
                    + RESERVED_BITS'(read_flight[2]);
  assign issues = !queue_empty && !head_dropped && reads_left && reserved < RESERVED_BITS'(BUFFER_DEPTH);
  assign frees = !queue_empty && !head_dropped && !freed
                 && (head.record.cand_count == 10'd0 || (issues && read_index + 10'd1 == head.record.cand_count));

  assign drain_read_enable = issues;
  assign drain_read_table = head.record.table_sel;
  assign drain_read_addr = read_index[8:0];

  always_comb begin
    table_free = 2'b00;
    table_free[head.record.table_sel] = frees;
  end

  // Data for a read issued in cycle c arrives in cycle c + 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight <= 3'b000;
    end else begin
      read_flight <= {read_flight[1:0], issues};
    end
  end

  // Entries under the minimum count are dropped on arrival.
  logic arrives;
  logic accepted;

  assign arrives = read_flight[2];
  assign accepted = arrives && drain_read_data[COUNT_LSB +: 10] >= {1'b0, head.record.min_count};

  // Read-ahead buffer
  // The engines take their holding registers together on one beat in eight, so up to a beat of
  // entries must wait here for the last read of a full window to come early enough to free the
  // table before the window after next binds.
  buffer_entry_t                      buffer [BUFFER_DEPTH];
  logic [BUFFER_BITS-1:0]             buffer_write;
  logic [BUFFER_BITS-1:0]             buffer_read;
  logic [ROTATION_BITS-1:0]           rotation;
  logic                               rotation_ready;
  buffer_entry_t                      buffer_head;
  logic                               dispatches;

  always_comb begin
    rotation_ready = engine_ready[0];
    buffer_head = buffer[0];
    for (int index = 1; index < ENGINES; index++) begin
      if (rotation == ROTATION_BITS'(index)) begin
        rotation_ready = engine_ready[index];
      end
    end
    for (int index = 1; index < BUFFER_DEPTH; index++) begin
      if (buffer_read == BUFFER_BITS'(index)) begin
        buffer_head = buffer[index];
      end
    end
  end

  assign dispatches = buffer_count != 0 && rotation_ready;

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : gen_buffer
    logic          slot_clk;
    logic          slot_load;
    buffer_entry_t slot_entry;

    assign slot_load = accepted && buffer_write == slot;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry.det_min <= head.record.det_min;
      slot_entry.entry <= drain_read_data[ENTRY_MSB:ENTRY_LSB];
    end

    assign buffer[slot] = slot_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      rotation <= '0;
    end else begin
      if (accepted && !dispatches) begin
        buffer_count <= buffer_count + 1'b1;
      end else if (dispatches && !accepted) begin
        buffer_count <= buffer_count - 1'b1;
      end

      if (accepted) begin
        buffer_write <= (buffer_write == BUFFER_END) ? '0 : buffer_write + 1'b1;
      end

      if (dispatches) begin
        buffer_read <= (buffer_read == BUFFER_END) ? '0 : buffer_read + 1'b1;
        rotation <= (rotation == ROTATION_END) ? '0 : rotation + 1'b1;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < ENGINES; index++) begin
      engine_valid[index] = dispatches && rotation == ROTATION_BITS'(index);
    end
  end

  // Only sums 1 to 8, count and mask reach the engines.
  assign engine_entry = {{(ENTRY_WIDTH - ENTRY_MSB - 1){1'b0}}, buffer_head.entry, {ENTRY_LSB{1'b0}}};
  assign engine_det_min = buffer_head.det_min;

  // Marker record
  // A bound window's record goes once its last read has come back, so every entry of the window
  // is counted before the next window's first read is issued.
  logic [9:0]  tracks;
  logic [15:0] repeat_index;

  assign marker_valid = !queue_empty && (head_dropped || (!reads_left && freed && read_flight == 3'b000));
  assign marker_window = head.record.window + repeat_index[7:0];
  assign marker_tracks = head_dropped ? 10'd0 : tracks;
  assign marker_drop = head.record.drop;
  // A table holds at most 512 candidates, and a dropped window's count is 0, so bit 9 alone
  // tells a bound window whose table filled.
  assign marker_full = head.record.cand_count[9];
  assign pops = marker_valid && marker_ready && !(head_dropped && repeat_index + 16'd1 != head.repeats)
                && !(merges && queue_last == queue_head);

  // The gate also opens in reset: a reset that is low from the start has no edge in simulation,
  // and these registers then take their reset at the clock edges.
  logic count_clk;
  logic count_enable;

  assign count_enable = !rst_n || pops || issues || frees || accepted
                        || (marker_valid && marker_ready && head_dropped);

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      freed <= 1'b0;
      tracks <= '0;
      repeat_index <= '0;
    end else if (pops) begin
      read_index <= '0;
      freed <= 1'b0;
      tracks <= '0;
      repeat_index <= '0;
    end else begin
      if (issues) begin
        read_index <= read_index + 10'd1;
      end
      if (frees) begin
        freed <= 1'b1;
      end
      if (accepted) begin
        tracks <= tracks + 10'd1;
      end
      if (marker_valid && marker_ready && head_dropped) begin
        repeat_index <= repeat_index + 16'd1;
      end
    end
  end

`ifndef SYNTHESIS
  logic [36:0] count_present;
  logic [36:0] count_next;

  always_comb begin
    count_present = {read_index, freed, tracks, repeat_index};
    count_next = count_present;
    if (pops) begin
      count_next = '0;
    end else begin
      if (issues) begin
        count_next[36:27] = read_index + 10'd1;
      end
      if (frees) begin
        count_next[26] = 1'b1;
      end
      if (accepted) begin
        count_next[25:16] = tracks + 10'd1;
      end
      if (marker_valid && marker_ready && head_dropped) begin
        count_next[15:0] = repeat_index + 16'd1;
      end
    end
  end

  count_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !count_enable |-> count_next === count_present)
    else $error("refit_drain: read, track and repeat counters change with their clock gate closed");
`endif

endmodule
