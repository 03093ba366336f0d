// Candidate accumulation.
// Each linked token reads its candidate's 320-bit entry from the table bound to its window, adds
// its nine moment terms, count and superlayer bit in one clock and writes the entry back a slot
// later. Tokens come every two clocks, so the next token's read lands before that write and takes
// the sum from the forward register when candidate and window match. Windows alternate between
// tables A and B, and the drain reads the table that is not bound while the other accumulates.
module cand_accum
  import csl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   link_valid,
  input  link_token_t            link,
  input  logic                   drain_read_enable,
  input  logic                   drain_read_table,
  input  logic [8:0]             drain_read_addr,
  input  logic [1:0]             table_free,
  output logic [ENTRY_WIDTH-1:0] drain_read_data,
  output logic                   close_valid,
  output window_close_t          close,
  output logic                   count_window_dropped
);

  localparam int SLICES = 5;
  localparam int COUNT_LSB = SUM_COUNT * SUM_WIDTH;
  localparam int MASK_LSB = COUNT_LSB + 10;

  typedef struct packed {
    logic                            update;
    logic                            table_sel;
    logic                            last;
    logic [7:0]                      window;
    logic [3:0]                      superlayer;
    logic [8:0]                      cand;
    logic                            open_new;
    logic [9:0]                      cand_count;
    drop_reason_t                    drop;
    logic [SUM_COUNT*TERM_WIDTH-1:0] terms;
    logic [8:0]                      min_count;
    logic [15:0]                     det_min;
  } read_stage_t;

  typedef struct packed {
    logic                            update;
    logic                            table_sel;
    logic [7:0]                      window;
    logic [3:0]                      superlayer;
    logic [8:0]                      cand;
    logic                            open_new;
    logic [SUM_COUNT*TERM_WIDTH-1:0] terms;
  } add_stage_t;

  // Window binding
  logic [1:0]   busy;
  logic         last_table;
  logic         window_bound;
  logic         window_table;
  drop_reason_t window_drop;
  logic         bind_table;
  logic         token_bound;
  logic         token_table;
  drop_reason_t token_drop;
  logic         token_update;
  logic         binds;
  logic         drops;

  assign bind_table = !last_table;

  always_comb begin
    token_bound = window_bound;
    token_table = window_table;
    token_drop = window_drop;
    if (link.first) begin
      token_table = bind_table;
      if (link.kind == KIND_DISCARD) begin
        token_bound = 1'b0;
        token_drop = DROP_RESYNC;
      end else if (busy[bind_table]) begin
        token_bound = 1'b0;
        token_drop = DROP_BUSY;
      end else begin
        token_bound = 1'b1;
        token_drop = DROP_NONE;
      end
    end
  end

  assign token_update = token_bound && (link.kind == KIND_NORMAL || link.kind == KIND_OUTSIDE);
  assign binds = link_valid && link.first && token_bound;
  assign drops = link_valid && link.first && !token_bound;

  // The first bound window after reset takes table A. A token that reaches us before any first
  // token closes as a resync drop, so it can never free or read a table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 2'b00;
      last_table <= 1'b1;
      window_bound <= 1'b0;
      window_table <= 1'b0;
      window_drop <= DROP_RESYNC;
      count_window_dropped <= 1'b0;
    end else begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        if (binds && bind_table == table_index[0]) begin
          busy[table_index] <= 1'b1;
        end else if (table_free[table_index]) begin
          busy[table_index] <= 1'b0;
        end
      end

      if (binds) begin
        last_table <= bind_table;
      end

      if (link_valid && link.first) begin
        window_bound <= token_bound;
        window_table <= token_table;
        window_drop <= token_drop;
      end

      count_window_dropped <= drops;
    end
  end

  // Token stages
  logic   read_stage_valid;
  logic   add_stage_pending;
  logic   add_stage_valid;
  read_stage_t read_stage;
  add_stage_t  add_stage;
  logic   forward_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      add_stage_pending <= 1'b0;
      add_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= link_valid;
      add_stage_pending <= read_stage_valid;
      add_stage_valid <= add_stage_pending;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(link_valid),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (link_valid) begin
      read_stage.update <= token_update;
      read_stage.table_sel <= token_table;
      read_stage.last <= link.last;
      read_stage.window <= link.window;
      read_stage.superlayer <= link.superlayer;
      read_stage.cand <= link.cand;
      read_stage.open_new <= link.open_new;
      read_stage.cand_count <= link.cand_count;
      read_stage.drop <= token_drop;
      read_stage.terms <= link.terms;
      read_stage.min_count <= link.min_count;
      read_stage.det_min <= link.det_min;
    end
  end

`ifndef SYNTHESIS
  read_stage_t read_next;

  assign read_next = link_valid ? {token_update, token_table, link.last, link.window, link.superlayer,
                                   link.cand, link.open_new, link.cand_count, token_drop, link.terms,
                                   link.min_count, link.det_min}
                                : read_stage;

  read_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !link_valid |-> read_next === read_stage)
    else $error("cand_accum: read_stage changes with its clock gate closed");
`endif

  // Forward register tag
  logic       forward_valid;
  logic [7:0] forward_window;
  logic [8:0] forward_cand;
  logic       sum_load;
  logic       forward_clk;
  logic       forward_enable;

  assign sum_load = add_stage_valid && add_stage.update;

  // Open in reset as well: a reset that is low from the start has no edge in simulation, and
  // forward_valid then takes its reset at the clock edges.
  assign forward_enable = sum_load || !rst_n;

  clock_gate u_forward_gate (
    .clk(clk),
    .enable(forward_enable),
    .test_enable(test_enable),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (sum_load) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge forward_clk) begin
    if (sum_load) begin
      forward_window <= add_stage.window;
      forward_cand <= add_stage.cand;
    end
  end

`ifndef SYNTHESIS
  logic [17:0] forward_present;
  logic [17:0] forward_next;

  assign forward_present = {forward_valid, forward_window, forward_cand};
  assign forward_next = sum_load ? {1'b1, add_stage.window, add_stage.cand} : forward_present;

  forward_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !forward_enable |-> forward_next === forward_present)
    else $error("cand_accum: forward tag changes with its clock gate closed");
`endif

  // The read stage stays loaded until the next token, two clocks at the least, so the add stage
  // takes it at the capture edge and the forward compare sees the previous update's tag.
  logic add_clk;

  clock_gate u_add_gate (
    .clk(clk),
    .enable(add_stage_pending),
    .test_enable(test_enable),
    .gated_clk(add_clk)
  );

  always_ff @(posedge add_clk) begin
    if (add_stage_pending) begin
      add_stage.update <= read_stage.update;
      add_stage.table_sel <= read_stage.table_sel;
      add_stage.window <= read_stage.window;
      add_stage.superlayer <= read_stage.superlayer;
      add_stage.cand <= read_stage.cand;
      add_stage.open_new <= read_stage.open_new;
      add_stage.terms <= read_stage.terms;
      forward_hit <= forward_valid && forward_window == read_stage.window && forward_cand == read_stage.cand;
    end
  end

`ifndef SYNTHESIS
  logic [240:0] add_present;
  logic [240:0] add_next;
  logic         hit_next;

  assign add_present = {add_stage, forward_hit};
  assign hit_next = forward_valid && forward_window == read_stage.window && forward_cand == read_stage.cand;
  assign add_next = add_stage_pending ? {read_stage.update, read_stage.table_sel, read_stage.window,
                                         read_stage.superlayer, read_stage.cand, read_stage.open_new,
                                         read_stage.terms, hit_next}
                                      : add_present;

  add_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !add_stage_pending |-> add_next === add_present)
    else $error("cand_accum: add_stage changes with its clock gate closed");
`endif

  // SRAM control flops, one set beside each macro
  // Tokens keep to the two-clock slot, so a read and a write of one table never fall on the same
  // edge, and the drain only reads a table that no window is bound to.
  logic       access_a;
  logic       access_b;
  logic       write_a;
  logic       write_b;
  logic [8:0] address_a;
  logic [8:0] address_b;

  always_comb begin
    access_a = 1'b1;
    write_a = 1'b0;
    address_a = drain_read_addr;
    if (link_valid && token_update && !token_table) begin
      address_a = link.cand;
    end else if (sum_load && !add_stage.table_sel) begin
      write_a = 1'b1;
      address_a = add_stage.cand;
    end else if (!(drain_read_enable && !drain_read_table)) begin
      access_a = 1'b0;
    end
  end

  always_comb begin
    access_b = 1'b1;
    write_b = 1'b0;
    address_b = drain_read_addr;
    if (link_valid && token_update && token_table) begin
      address_b = link.cand;
    end else if (sum_load && add_stage.table_sel) begin
      write_b = 1'b1;
      address_b = add_stage.cand;
    end else if (!(drain_read_enable && drain_read_table)) begin
      access_b = 1'b0;
    end
  end

  // One strobe bit per slice, packed so that bit i is slice i under every tool's naming
  logic [SLICES-1:0] enable_a_q;
  logic [SLICES-1:0] enable_b_q;
  logic [SLICES-1:0] write_a_q;
  logic [SLICES-1:0] write_b_q;
  logic [8:0] address_a_q [SLICES];
  logic [8:0] address_b_q [SLICES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        enable_a_q[slice] <= 1'b0;
        enable_b_q[slice] <= 1'b0;
        write_a_q[slice] <= 1'b0;
        write_b_q[slice] <= 1'b0;
      end
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        enable_a_q[slice] <= access_a;
        enable_b_q[slice] <= access_b;
        write_a_q[slice] <= write_a;
        write_b_q[slice] <= write_b;
      end
    end
  end

  logic address_clk;
  logic address_enable;

  assign address_enable = access_a || access_b;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(address_enable),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (access_a) begin
        address_a_q[slice] <= address_a;
      end
      if (access_b) begin
        address_b_q[slice] <= address_b;
      end
    end
  end

`ifndef SYNTHESIS
  logic [18*SLICES-1:0] address_present;
  logic [18*SLICES-1:0] address_next;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      address_present[18*slice +: 18] = {address_a_q[slice], address_b_q[slice]};
      address_next[18*slice +: 18] = {access_a ? address_a : address_a_q[slice],
                                      access_b ? address_b : address_b_q[slice]};
    end
  end

  address_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !address_enable |-> address_next === address_present)
    else $error("cand_accum: table address flops change with their clock gate closed");
`endif

  // Capture enables, one clock after each read edge
  logic captures_a;
  logic captures_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captures_a <= 1'b0;
      captures_b <= 1'b0;
    end else begin
      captures_a <= enable_a_q[0] && !write_a_q[0];
      captures_b <= enable_b_q[0] && !write_b_q[0];
    end
  end

  // Tables
  logic [63:0]            read_data_a [SLICES];
  logic [63:0]            read_data_b [SLICES];
  logic [ENTRY_WIDTH-1:0] capture_a;
  logic [ENTRY_WIDTH-1:0] capture_b;
  logic [ENTRY_WIDTH-1:0] sum;

  sram_512x64 u_table_a0 (
    .clk(clk),
    .enable(enable_a_q[0]),
    .write(write_a_q[0]),
    .addr(address_a_q[0]),
    .wdata(sum[63:0]),
    .rdata(read_data_a[0])
  );

  sram_512x64 u_table_a1 (
    .clk(clk),
    .enable(enable_a_q[1]),
    .write(write_a_q[1]),
    .addr(address_a_q[1]),
    .wdata(sum[127:64]),
    .rdata(read_data_a[1])
  );

  sram_512x64 u_table_a2 (
    .clk(clk),
    .enable(enable_a_q[2]),
    .write(write_a_q[2]),
    .addr(address_a_q[2]),
    .wdata(sum[191:128]),
    .rdata(read_data_a[2])
  );

  sram_512x64 u_table_a3 (
    .clk(clk),
    .enable(enable_a_q[3]),
    .write(write_a_q[3]),
    .addr(address_a_q[3]),
    .wdata(sum[255:192]),
    .rdata(read_data_a[3])
  );

  sram_512x64 u_table_a4 (
    .clk(clk),
    .enable(enable_a_q[4]),
    .write(write_a_q[4]),
    .addr(address_a_q[4]),
    .wdata(sum[319:256]),
    .rdata(read_data_a[4])
  );

  sram_512x64 u_table_b0 (
    .clk(clk),
    .enable(enable_b_q[0]),
    .write(write_b_q[0]),
    .addr(address_b_q[0]),
    .wdata(sum[63:0]),
    .rdata(read_data_b[0])
  );

  sram_512x64 u_table_b1 (
    .clk(clk),
    .enable(enable_b_q[1]),
    .write(write_b_q[1]),
    .addr(address_b_q[1]),
    .wdata(sum[127:64]),
    .rdata(read_data_b[1])
  );

  sram_512x64 u_table_b2 (
    .clk(clk),
    .enable(enable_b_q[2]),
    .write(write_b_q[2]),
    .addr(address_b_q[2]),
    .wdata(sum[191:128]),
    .rdata(read_data_b[2])
  );

  sram_512x64 u_table_b3 (
    .clk(clk),
    .enable(enable_b_q[3]),
    .write(write_b_q[3]),
    .addr(address_b_q[3]),
    .wdata(sum[255:192]),
    .rdata(read_data_b[3])
  );

  sram_512x64 u_table_b4 (
    .clk(clk),
    .enable(enable_b_q[4]),
    .write(write_b_q[4]),
    .addr(address_b_q[4]),
    .wdata(sum[319:256]),
    .rdata(read_data_b[4])
  );

  // Capture and sum registers, gated per slice
  logic [ENTRY_WIDTH-1:0] next_sum;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic        capture_a_clk;
    logic        capture_b_clk;
    logic        sum_clk;
    logic [63:0] capture_a_slice;
    logic [63:0] capture_b_slice;
    logic [63:0] sum_slice;

    clock_gate u_capture_a_gate (
      .clk(clk),
      .enable(captures_a),
      .test_enable(test_enable),
      .gated_clk(capture_a_clk)
    );

    clock_gate u_capture_b_gate (
      .clk(clk),
      .enable(captures_b),
      .test_enable(test_enable),
      .gated_clk(capture_b_clk)
    );

    clock_gate u_sum_gate (
      .clk(clk),
      .enable(sum_load),
      .test_enable(test_enable),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge capture_a_clk) begin
      capture_a_slice <= read_data_a[slice];
    end

    always_ff @(posedge capture_b_clk) begin
      capture_b_slice <= read_data_b[slice];
    end

    always_ff @(posedge sum_clk) begin
      sum_slice <= next_sum[64*slice +: 64];
    end

    assign capture_a[64*slice +: 64] = capture_a_slice;
    assign capture_b[64*slice +: 64] = capture_b_slice;
    assign sum[64*slice +: 64] = sum_slice;
  end

  // Add
  // Each 33-bit sum is added whole in this clock, including S3 and S7, whose carries run from
  // one slice's capture flops into the next slice's sum flops.
  logic [ENTRY_WIDTH-1:0] base;
  logic [9:0]             base_count;
  logic [8:0]             base_mask;
  logic [8:0]             superlayer_bit;

  always_comb begin
    if (add_stage.open_new) begin
      base = '0;
    end else if (forward_hit) begin
      base = sum;
    end else if (add_stage.table_sel) begin
      base = capture_b;
    end else begin
      base = capture_a;
    end
  end

  assign base_count = base[COUNT_LSB +: 10];
  assign base_mask = base[MASK_LSB +: 9];
  assign superlayer_bit = 9'd1 << add_stage.superlayer;

  always_comb begin
    next_sum = '0;
    for (int k = 0; k < SUM_COUNT; k++) begin
      next_sum[SUM_WIDTH*k +: SUM_WIDTH] = base[SUM_WIDTH*k +: SUM_WIDTH]
          + SUM_WIDTH'($signed(add_stage.terms[TERM_WIDTH*k +: TERM_WIDTH]));
    end
    if (add_stage.open_new) begin
      next_sum[COUNT_LSB +: 10] = 10'd1;
    end else if (base_count == 10'd1023) begin
      next_sum[COUNT_LSB +: 10] = 10'd1023;
    end else begin
      next_sum[COUNT_LSB +: 10] = base_count + 10'd1;
    end
    next_sum[MASK_LSB +: 9] = base_mask | superlayer_bit;
  end

  // Drain read port
  // A read requested in cycle c is on drain_read_data in cycle c + 3: address flop, SRAM read
  // edge, capture flop. The table of each read rides along to pick the capture register.
  logic drain_table_address;
  logic drain_table_read;
  logic drain_table_data;

  always_ff @(posedge clk) begin
    drain_table_address <= drain_read_table;
    drain_table_read <= drain_table_address;
    drain_table_data <= drain_table_read;
  end

  assign drain_read_data = drain_table_data ? capture_b : capture_a;

  // Window close
  // The record leaves as the last token reaches the capture edge, two clocks ahead of its write.
  // The drain needs one clock to queue it and one to load its first address, so its first read
  // edge is the one right after the last write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= add_stage_pending && read_stage.last;
    end
  end

  logic close_clk;
  logic close_enable;

  assign close_enable = add_stage_pending && read_stage.last;

  clock_gate u_close_gate (
    .clk(clk),
    .enable(close_enable),
    .test_enable(test_enable),
    .gated_clk(close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (add_stage_pending && read_stage.last) begin
      close.window <= read_stage.window;
      close.table_sel <= read_stage.table_sel;
      close.drop <= read_stage.drop;
      close.min_count <= read_stage.min_count;
      close.det_min <= read_stage.det_min;
      if (read_stage.drop == DROP_NONE) begin
        close.cand_count <= read_stage.cand_count;
      end else begin
        close.cand_count <= 10'd0;
      end
    end
  end

`ifndef SYNTHESIS
  window_close_t close_next;

  assign close_next = close_enable ? {read_stage.window, read_stage.table_sel,
                                      read_stage.drop == DROP_NONE ? read_stage.cand_count : 10'd0,
                                      read_stage.drop, read_stage.min_count, read_stage.det_min}
                                   : close;

  close_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !close_enable |-> close_next === close)
    else $error("cand_accum: close record changes with its clock gate closed");
`endif

endmodule
