// Center map and link decision.
// Each normal token reads the 2x2 quad of bins around its center from the four map banks, links
// to the live bin with the highest occupancy (ties to the lowest quad position) or opens a new
// candidate, and writes its own bin's word back a slot later. A bin is live only if its word's
// flag is set, so the flag array, cleared when a window's first token arrives, is what makes the
// map look empty at the start of every window.
module map_link
  import csl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        fit_valid,
  input  fit_token_t  fit,
  output logic        link_valid,
  output link_token_t link,
  output logic        count_table_full
);

  localparam int BANKS = 4;
  localparam int WORDS = 512;
  localparam int LANES = 4;
  localparam int QUAD = 4;

  typedef struct packed {
    logic [8:0] cand;
    logic [3:0] occupancy;
    logic [2:0] tag;
  } bin_t;

  typedef struct packed {
    logic                            first;
    logic                            last;
    logic [7:0]                      window;
    token_kind_t                     kind;
    logic [3:0]                      superlayer;
    logic [SUM_COUNT*TERM_WIDTH-1:0] terms;
    logic [8:0]                      min_count;
    logic [15:0]                     det_min;
  } ride_t;

  // quad addresses of the incoming token
  logic [6:0] near_x;
  logic [6:0] near_y;
  logic       near_y_valid;
  logic [1:0] own_bank_in;

  logic [8:0] quad_addr  [BANKS];
  logic [1:0] quad_lane  [BANKS];
  logic       quad_valid [BANKS];

  always_comb begin
    if (fit.half_x) begin
      near_x = fit.bin_x + 7'd1;
    end else begin
      near_x = fit.bin_x - 7'd1;
    end

    if (fit.half_y) begin
      near_y = {1'b0, fit.bin_y} + 7'd1;
    end else begin
      near_y = {1'b0, fit.bin_y} - 7'd1;
    end

    // 64 and -1 both have bit 6 set
    near_y_valid = ~near_y[6];
    own_bank_in = {fit.bin_y[0], fit.bin_x[0]};

    for (int b = 0; b < BANKS; b++) begin
      // bit 0 of x and y is the bank itself
      /* verilator lint_off UNUSEDSIGNAL */
      logic [6:0] x;
      logic [5:0] y;
      /* verilator lint_on UNUSEDSIGNAL */
      logic       y_valid;

      if (b[0] == fit.bin_x[0]) begin
        x = fit.bin_x;
      end else begin
        x = near_x;
      end

      if (b[1] == fit.bin_y[0]) begin
        y = fit.bin_y;
        y_valid = 1'b1;
      end else begin
        y = near_y[5:0];
        y_valid = near_y_valid;
      end

      quad_addr[b] = {x[6:3], y[5:1]};
      quad_lane[b] = x[2:1];
      quad_valid[b] = y_valid;
    end
  end

  // stage A: token registered, read addresses in the bank flops
  logic       a_valid;
  ride_t      a_token;
  logic [1:0] a_own_bank;
  logic [8:0] a_addr     [BANKS];
  logic [1:0] a_lane     [BANKS];
  logic       a_in_range [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= fit_valid;
    end
  end

  logic a_clk;

  clock_gate u_a_gate (
    .clk(clk),
    .enable(fit_valid),
    .test_enable(test_enable),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (fit_valid) begin
      a_token.first <= fit.first;
      a_token.last <= fit.last;
      a_token.window <= fit.window;
      a_token.kind <= fit.kind;
      a_token.superlayer <= fit.superlayer;
      a_token.terms <= fit.terms;
      a_token.min_count <= fit.min_count;
      a_token.det_min <= fit.det_min;
      a_own_bank <= own_bank_in;
      for (int b = 0; b < BANKS; b++) begin
        a_addr[b] <= quad_addr[b];
        a_lane[b] <= quad_lane[b];
        a_in_range[b] <= quad_valid[b];
      end
    end
  end

`ifndef SYNTHESIS
  logic [307:0] a_present;
  logic [307:0] a_next;

  assign a_present = {a_token, a_own_bank, a_addr[0], a_addr[1], a_addr[2], a_addr[3], a_lane[0], a_lane[1],
                      a_lane[2], a_lane[3], a_in_range[0], a_in_range[1], a_in_range[2], a_in_range[3]};
  assign a_next = fit_valid ? {fit.first, fit.last, fit.window, fit.kind, fit.superlayer, fit.terms,
                               fit.min_count, fit.det_min, own_bank_in, quad_addr[0], quad_addr[1],
                               quad_addr[2], quad_addr[3], quad_lane[0], quad_lane[1], quad_lane[2],
                               quad_lane[3], quad_valid[0], quad_valid[1], quad_valid[2], quad_valid[3]}
                            : a_present;

  a_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !fit_valid |-> a_next === a_present)
    else $error("map_link: stage A changes with its clock gate closed");
`endif

  // bank ports
  logic        bank_enable [BANKS];
  logic        bank_write  [BANKS];
  logic [8:0]  bank_addr   [BANKS];
  logic [63:0] bank_wdata  [BANKS];
  logic [63:0] bank_rdata  [BANKS];

  sram_512x64 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_512x64 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  sram_512x64 u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  sram_512x64 u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  // control state
  logic [WORDS-1:0] flags [BANKS];
  logic [7:0]       flag_window;
  logic [9:0]       next_cand;

  // last write of each bank, kept as the forward source
  logic       forward_valid  [BANKS];
  logic [8:0] forward_addr   [BANKS];
  logic [7:0] forward_window [BANKS];

  // stage B: bank read in flight, flags and forward match looked up
  logic b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // stage C: read data captured beside the banks
  logic       c_valid;
  ride_t      c_token;
  logic [1:0] c_own_bank;
  logic [8:0] c_addr     [BANKS];
  logic [1:0] c_lane     [BANKS];
  logic       c_in_range [BANKS];
  logic [63:0] c_word    [BANKS];
  logic       c_flag     [BANKS];
  logic       c_forward  [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  // Stage A holds for the whole slot because tokens are two clocks apart, so stage C copies it
  // here together with the read data instead of keeping a stage B copy.
  logic c_clk;

  clock_gate u_c_gate (
    .clk(clk),
    .enable(b_valid),
    .test_enable(test_enable),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    if (b_valid) begin
      c_token <= a_token;
      c_own_bank <= a_own_bank;
      for (int b = 0; b < BANKS; b++) begin
        c_addr[b] <= a_addr[b];
        c_lane[b] <= a_lane[b];
        c_in_range[b] <= a_in_range[b];
        c_flag[b] <= flags[b][a_addr[b]];
        c_forward[b] <= forward_valid[b] && forward_addr[b] == a_addr[b] && forward_window[b] == a_token.window;
      end
    end
  end

`ifndef SYNTHESIS
  logic [315:0] c_present;
  logic [315:0] c_next;
  logic [3:0]   c_forward_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      c_forward_next[b] = forward_valid[b] && forward_addr[b] == a_addr[b] && forward_window[b] == a_token.window;
    end
  end

  assign c_present = {c_token, c_own_bank, c_addr[0], c_addr[1], c_addr[2], c_addr[3], c_lane[0], c_lane[1],
                      c_lane[2], c_lane[3], c_in_range[0], c_in_range[1], c_in_range[2], c_in_range[3],
                      c_flag[0], c_flag[1], c_flag[2], c_flag[3], c_forward[0], c_forward[1], c_forward[2],
                      c_forward[3]};
  assign c_next = b_valid ? {a_token, a_own_bank, a_addr[0], a_addr[1], a_addr[2], a_addr[3], a_lane[0],
                             a_lane[1], a_lane[2], a_lane[3], a_in_range[0], a_in_range[1], a_in_range[2],
                             a_in_range[3], flags[0][a_addr[0]], flags[1][a_addr[1]], flags[2][a_addr[2]],
                             flags[3][a_addr[3]], c_forward_next[0], c_forward_next[1], c_forward_next[2],
                             c_forward_next[3]}
                          : c_present;

  c_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !b_valid |-> c_next === c_present)
    else $error("map_link: stage C changes with its clock gate closed");
`endif

  // The bank outputs hold between reads, so their capture flops load every clock with no enable
  // mux in front of them.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      c_word[b] <= bank_rdata[b];
    end
  end

  // decision
  logic       window_match;
  logic [9:0] cand_base;
  logic [63:0] word      [BANKS];
  bin_t       bank_bin   [BANKS];
  logic       word_flag  [BANKS];
  logic [3:0] bank_occupancy [BANKS];
  bin_t       position_bin       [QUAD];
  logic [3:0] position_occupancy [QUAD];
  logic [1:0] pair_low_pick;
  logic [1:0] pair_high_pick;
  logic [3:0] pair_low_occupancy;
  logic [3:0] pair_high_occupancy;
  logic [1:0] best_position;
  logic       found;
  logic       table_open;
  logic       is_normal;
  logic       is_outside;
  logic       takes_new;
  logic       goes_full;
  logic       writes_map;
  logic [8:0] cand;
  logic [3:0] own_occupancy;
  bin_t       own_bin;
  logic [9:0] cand_after;
  logic [63:0] write_word [BANKS];

  always_comb begin
    window_match = !c_token.first && flag_window == c_token.window;

    if (c_token.first) begin
      cand_base = 10'd0;
    end else begin
      cand_base = next_cand;
    end

    for (int b = 0; b < BANKS; b++) begin
      if (c_forward[b]) begin
        word[b] = bank_wdata[b];
      end else begin
        word[b] = c_word[b];
      end

      bank_bin[b] = word[b][16*c_lane[b] +: 16];
      word_flag[b] = c_flag[b] && window_match;

      // a dead bin counts as occupancy 0, since a live one is never below 1
      if (c_in_range[b] && word_flag[b] && bank_bin[b].tag == c_token.window[2:0]) begin
        bank_occupancy[b] = bank_bin[b].occupancy;
      end else begin
        bank_occupancy[b] = 4'd0;
      end
    end

    // quad position k sits in bank own ^ k
    for (int k = 0; k < QUAD; k++) begin
      position_bin[k] = bank_bin[c_own_bank ^ 2'(k)];
      position_occupancy[k] = bank_occupancy[c_own_bank ^ 2'(k)];
    end

    // highest occupancy, ties to the lower position
    if (position_occupancy[1] > position_occupancy[0]) begin
      pair_low_pick = 2'd1;
    end else begin
      pair_low_pick = 2'd0;
    end

    if (position_occupancy[3] > position_occupancy[2]) begin
      pair_high_pick = 2'd3;
    end else begin
      pair_high_pick = 2'd2;
    end

    pair_low_occupancy = position_occupancy[pair_low_pick];
    pair_high_occupancy = position_occupancy[pair_high_pick];

    if (pair_high_occupancy > pair_low_occupancy) begin
      best_position = pair_high_pick;
    end else begin
      best_position = pair_low_pick;
    end

    found = position_occupancy[best_position] != 4'd0;
    table_open = cand_base < 10'(CAND_LIMIT);
    is_normal = c_token.kind == KIND_NORMAL;
    is_outside = c_token.kind == KIND_OUTSIDE;

    takes_new = table_open && (is_outside || (is_normal && !found));
    goes_full = !table_open && (is_outside || (is_normal && !found));
    writes_map = is_normal && !goes_full;

    if (is_normal && found) begin
      cand = position_bin[best_position].cand;
    end else begin
      cand = cand_base[8:0];
    end

    if (takes_new) begin
      cand_after = cand_base + 10'd1;
    end else begin
      cand_after = cand_base;
    end

    if (position_occupancy[0] == 4'd0) begin
      own_occupancy = 4'd1;
    end else if (position_occupancy[0] == 4'd15) begin
      own_occupancy = 4'd15;
    end else begin
      own_occupancy = position_occupancy[0] + 4'd1;
    end

    own_bin.cand = cand;
    own_bin.occupancy = own_occupancy;
    own_bin.tag = c_token.window[2:0];

    // other lanes survive only if the word was already written in this window
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (c_lane[b] == 2'(lane)) begin
          write_word[b][16*lane +: 16] = own_bin;
        end else if (word_flag[b]) begin
          write_word[b][16*lane +: 16] = word[b][16*lane +: 16];
        end else begin
          write_word[b][16*lane +: 16] = 16'd0;
        end
      end
    end
  end

  // decision register and write-back
  logic        write_load [BANKS];
  logic        flag_set_allowed;

  always_comb begin
    flag_set_allowed = c_token.first || c_token.window == flag_window;
    for (int b = 0; b < BANKS; b++) begin
      write_load[b] = c_valid && writes_map && c_own_bank == 2'(b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        forward_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= write_load[b] || (fit_valid && fit.kind == KIND_NORMAL);
        bank_write[b] <= write_load[b];
        if (write_load[b]) begin
          forward_valid[b] <= 1'b1;
        end
      end
    end
  end

  // Read and write loads fall on opposite clocks of the slot, so the address flop never sees both.
  // The write decision comes late in the clock, so the gates open on the registered token alone.
  logic address_clk;
  logic address_enable;

  assign address_enable = fit_valid || c_valid;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(address_enable),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_load[b]) begin
        bank_addr[b] <= c_addr[b];
      end else if (fit_valid) begin
        bank_addr[b] <= quad_addr[b];
      end
    end
  end

`ifndef SYNTHESIS
  logic [9*BANKS-1:0] address_present;
  logic [9*BANKS-1:0] address_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      address_present[9*b +: 9] = bank_addr[b];
      if (write_load[b]) begin
        address_next[9*b +: 9] = c_addr[b];
      end else if (fit_valid) begin
        address_next[9*b +: 9] = quad_addr[b];
      end else begin
        address_next[9*b +: 9] = bank_addr[b];
      end
    end
  end

  address_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !address_enable |-> address_next === address_present)
    else $error("map_link: bank_addr changes with its clock gate closed");
`endif

  // write data and forward source, one gate per bank
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_write
    logic        write_clk;
    logic        write_enable;
    logic [63:0] wdata;
    logic [8:0]  last_addr;
    logic [7:0]  last_window;

    assign write_enable = c_valid && is_normal && c_own_bank == 2'(b);

    clock_gate u_write_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(test_enable),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (write_load[b]) begin
        wdata <= write_word[b];
        last_addr <= c_addr[b];
        last_window <= c_token.window;
      end
    end

    assign bank_wdata[b] = wdata;
    assign forward_addr[b] = last_addr;
    assign forward_window[b] = last_window;

`ifndef SYNTHESIS
    logic [80:0] write_present;
    logic [80:0] write_next;

    assign write_present = {wdata, last_addr, last_window};
    assign write_next = write_load[b] ? {write_word[b], c_addr[b], c_token.window} : write_present;

    write_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
        !write_enable |-> write_next === write_present)
      else $error("map_link: write data of bank %0d changes with its clock gate closed", b);
`endif
  end

  // Flags, gated in groups of 32 words of one bank
  // A group's clock runs for a window's first token, which clears every flag, and for a normal
  // token whose own word lies in the group. A token that the decision then drops for a full table
  // still opens its group, since the decision comes too late in the clock for the gate. Gates of
  // registers with a reset also open in reset: a simulator sees no edge of a reset that is low from
  // the start, and the reset then acts at the clock edges.
  localparam int GROUP_WORDS = 32;
  localparam int GROUPS = WORDS / GROUP_WORDS;

  for (genvar b = 0; b < BANKS; b++) begin : gen_flag_bank
    for (genvar group = 0; group < GROUPS; group++) begin : gen_flag_group
      logic                   group_clk;
      logic                   group_enable;
      logic [GROUP_WORDS-1:0] group_flags;

      assign group_enable = !rst_n
                            || (c_valid && (c_token.first || (is_normal && c_own_bank == 2'(b)
                                                              && c_addr[b][8:5] == 4'(group))));

      clock_gate u_group_gate (
        .clk(clk),
        .enable(group_enable),
        .test_enable(test_enable),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          group_flags <= '0;
        end else if (c_valid) begin
          for (int i = 0; i < GROUP_WORDS; i++) begin
            if (write_load[b] && flag_set_allowed && c_addr[b] == 9'(GROUP_WORDS*group + i)) begin
              group_flags[i] <= 1'b1;
            end else if (c_token.first) begin
              group_flags[i] <= 1'b0;
            end
          end
        end
      end

      assign flags[b][GROUP_WORDS*group +: GROUP_WORDS] = group_flags;

`ifndef SYNTHESIS
      logic [GROUP_WORDS-1:0] group_next;

      always_comb begin
        group_next = group_flags;
        if (c_valid) begin
          for (int i = 0; i < GROUP_WORDS; i++) begin
            if (write_load[b] && flag_set_allowed && c_addr[b] == 9'(GROUP_WORDS*group + i)) begin
              group_next[i] = 1'b1;
            end else if (c_token.first) begin
              group_next[i] = 1'b0;
            end
          end
        end
      end

      flag_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
          !group_enable |-> group_next === group_flags)
        else $error("map_link: flags of bank %0d, words %0d to %0d, change with their clock gate closed", b,
                    GROUP_WORDS*group, GROUP_WORDS*group + GROUP_WORDS - 1);
`endif
    end
  end

  logic link_clk;
  logic link_enable;

  assign link_enable = c_valid || !rst_n;

  clock_gate u_link_gate (
    .clk(clk),
    .enable(link_enable),
    .test_enable(test_enable),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_window <= 8'd0;
      next_cand <= 10'd0;
    end else if (c_valid) begin
      if (c_token.first) begin
        flag_window <= c_token.window;
      end
      next_cand <= cand_after;
    end
  end

  // link output
  logic         out_valid;
  token_kind_t  out_kind;
  logic [8:0]   out_cand;
  logic         out_new;
  logic [9:0]   out_cand_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      count_table_full <= 1'b0;
    end else begin
      out_valid <= c_valid;
      count_table_full <= c_valid && goes_full;
    end
  end

  always_ff @(posedge link_clk) begin
    if (c_valid) begin
      if (goes_full) begin
        out_kind <= KIND_FULL;
      end else begin
        out_kind <= c_token.kind;
      end
      out_cand <= cand;
      out_new <= takes_new;
      out_cand_count <= cand_after;
    end
  end

`ifndef SYNTHESIS
  logic [40:0] link_present;
  logic [40:0] link_next;

  assign link_present = {flag_window, next_cand, out_kind, out_cand, out_new, out_cand_count};
  assign link_next = c_valid ? {c_token.first ? c_token.window : flag_window, cand_after,
                                goes_full ? KIND_FULL : c_token.kind, cand, takes_new, cand_after}
                             : link_present;

  link_hold: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !link_enable |-> link_next === link_present)
    else $error("map_link: candidate count or link output changes with its clock gate closed");
`endif

  // Stage C is not reloaded before the next slot, so the ride-along fields are taken from it.
  always_comb begin
    link_valid = out_valid;
    link.first = c_token.first;
    link.last = c_token.last;
    link.window = c_token.window;
    link.kind = out_kind;
    link.superlayer = c_token.superlayer;
    link.cand = out_cand;
    link.open_new = out_new;
    link.cand_count = out_cand_count;
    link.terms = c_token.terms;
    link.min_count = c_token.min_count;
    link.det_min = c_token.det_min;
  end

endmodule
