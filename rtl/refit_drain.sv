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

  // Only the head window frees its table, so at most three entries wait: the head and the windows
  // bound to the two tables behind it, or a leading run of resync drops and two bound windows.
  localparam int QUEUE_DEPTH = 3;
  // A run of dropped windows at one every two clocks takes about 2^65 clocks to wrap this count.
  localparam int RUN_WIDTH = 64;
  // Reads in flight before their data arrives
  localparam int READ_LATENCY = 3;
  // With fewer engines than that the buffer still takes one read a clock while entries are skipped.
  localparam int BUFFER_DEPTH = (ENGINES > READ_LATENCY) ? ENGINES : READ_LATENCY + 1;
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
    window_close_t         record;
    logic [RUN_WIDTH-1:0]  windows;
  } queue_entry_t;

  typedef struct packed {
    logic [15:0]           det_min;
    logic [KEPT_WIDTH-1:0] entry;
  } buffer_entry_t;

  // Close queue
  // An entry holds one window's close record and the run of dropped windows that closes after it
  // with one reason, counted in windows. The windows of a bound entry's run were dropped busy.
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
  logic                       tail_used;
  drop_reason_t               last_run_drop;
  drop_reason_t               head_run_drop;
  logic [RUN_WIDTH-1:0]       repeat_index;
  logic                       head_dropped;
  drop_reason_t               head_drop;

  assign queue_last = (queue_tail == '0) ? QUEUE_END : queue_tail - 1'b1;

  // Selected by compare, since the pointers never reach the unused codes
  always_comb begin
    head = queue[0];
    head_used = queue_used[0];
    last_entry = queue[0];
    last_used = queue_used[0];
    tail_used = queue_used[0];
    for (int index = 1; index < QUEUE_DEPTH; index++) begin
      if (queue_head == QUEUE_BITS'(index)) begin
        head = queue[index];
        head_used = queue_used[index];
      end
      if (queue_last == QUEUE_BITS'(index)) begin
        last_entry = queue[index];
        last_used = queue_used[index];
      end
      if (queue_tail == QUEUE_BITS'(index)) begin
        tail_used = queue_used[index];
      end
    end
  end

  assign last_run_drop = (last_entry.record.drop == DROP_NONE) ? DROP_BUSY : last_entry.record.drop;
  assign head_run_drop = (head.record.drop == DROP_NONE) ? DROP_BUSY : head.record.drop;

  assign queue_empty = !head_used;
  assign merges = close_valid && close.drop != DROP_NONE && last_used && last_run_drop == close.drop;
  assign pushes = close_valid && !merges;

  // The head entry's window under the marker: its first, then each of its run
  assign head_dropped = head.record.drop != DROP_NONE || repeat_index != '0;
  assign head_drop = (repeat_index == '0) ? head.record.drop : head_run_drop;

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
        queue[index].windows <= RUN_WIDTH'(1);
      end else if (merges && queue_last == QUEUE_BITS'(index)) begin
        queue[index].windows <= last_entry.windows + 1'b1;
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
        queue_next[QUEUE_ENTRY_BITS*index +: QUEUE_ENTRY_BITS] = {close, RUN_WIDTH'(1)};
      end else if (merges && queue_last == QUEUE_BITS'(index)) begin
        queue_next[QUEUE_ENTRY_BITS*index +: QUEUE_ENTRY_BITS] = {queue[index].record, last_entry.windows + 1'b1};
      end else begin
        queue_next[QUEUE_ENTRY_BITS*index +: QUEUE_ENTRY_BITS] = queue[index];
      end
    end
  end

  queue_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !close_valid |-> queue_next === queue_present)
    else $error("refit_drain: close queue changes with its clock gate closed");

  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
      pushes && tail_used |-> pops && queue_head == queue_tail)
    else $error("refit_drain: close record pushed into a full queue");
`endif

  // Reads of the head window
  localparam int RESERVED_BITS = BUFFER_BITS + 2;

  logic [9:0]               read_index;
  logic                     reads_left;
  logic                     freed;
  logic                     issues;
  logic                     frees;
  logic [READ_LATENCY-1:0]  read_flight;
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
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[READ_LATENCY-2:0], issues};
    end
  end

  // Entries under the minimum count are dropped on arrival.
  logic arrives;
  logic accepted;

  assign arrives = read_flight[READ_LATENCY-1];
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
  // is counted before the next window's first read is issued. The windows of the head entry's run
  // follow it one a clock.
  logic [9:0]  tracks;
  logic        marker_taken;

  assign marker_valid = !queue_empty && (head_dropped || (!reads_left && freed && read_flight == '0));
  assign marker_window = head.record.window + repeat_index[7:0];
  assign marker_tracks = head_dropped ? 10'd0 : tracks;
  assign marker_drop = head_drop;
  // A table holds at most 512 candidates, and a dropped window's count is 0, so bit 9 alone
  // tells a bound window whose table filled.
  assign marker_full = head.record.cand_count[9] && repeat_index == '0;
  assign marker_taken = marker_valid && marker_ready;
  assign pops = marker_taken && repeat_index + 1'b1 == head.windows && !(merges && queue_last == queue_head);

  // The gate also opens in reset: a reset that is low from the start has no edge in simulation,
  // and these registers then take their reset at the clock edges.
  logic count_clk;
  logic count_enable;

  assign count_enable = !rst_n || marker_taken || issues || frees || accepted;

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
      if (marker_taken) begin
        repeat_index <= repeat_index + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  localparam int COUNT_BITS = 10 + 1 + 10 + RUN_WIDTH;

  logic [COUNT_BITS-1:0] count_present;
  logic [COUNT_BITS-1:0] count_next;

  always_comb begin
    count_present = {read_index, freed, tracks, repeat_index};
    count_next = count_present;
    if (pops) begin
      count_next = '0;
    end else begin
      if (issues) begin
        count_next[COUNT_BITS-1 -: 10] = read_index + 10'd1;
      end
      if (frees) begin
        count_next[RUN_WIDTH+10] = 1'b1;
      end
      if (accepted) begin
        count_next[RUN_WIDTH +: 10] = tracks + 10'd1;
      end
      if (marker_taken) begin
        count_next[RUN_WIDTH-1:0] = repeat_index + 1'b1;
      end
    end
  end

  count_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !count_enable |-> count_next === count_present)
    else $error("refit_drain: read, track and repeat counters change with their clock gate closed");
`endif

endmodule
