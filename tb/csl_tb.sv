// Self-checking top-level testbench of the curler segment linker
`timescale 1ns/1ps

module csl_tb;
  import csl_model_pkg::*;

  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 81.0;
  localparam realtime NEVER = 1.0e15;

  // Inputs change this long after a clock edge. Verilator lets the flops see a change made
  // with <= right after the edge at that same edge, so the bench never drives on the edge.
  localparam realtime DRIVE_DELAY = 1.0;

  // A configuration write is taken as applied this long after its data phase. The handshake
  // needs a few hundred nanoseconds even when a second transfer is queued behind the first.
  localparam realtime CONFIG_SETTLE = 1500.0;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WEIGHT_LO = 12'h004;
  localparam logic [11:0] ADDR_WEIGHT_HI = 12'h008;
  localparam logic [11:0] ADDR_MIN_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_DET_MIN = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4353_4C32;

  localparam int CNT_SEGMENTS = 0;
  localparam int CNT_BAD = 1;
  localparam int CNT_DISCARDED = 2;
  localparam int CNT_TABLE_FULL = 3;
  localparam int CNT_WINDOWS = 4;
  localparam int CNT_DROPPED = 5;
  localparam int CNT_TRACKS = 6;
  localparam int CNT_SINGULAR = 7;

  // Superlayer radii in r units
  localparam int SL_RADIUS[9] = '{180, 292, 404, 516, 628, 740, 852, 964, 1076};

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b1;
  logic seg_valid = 1'b0;
  logic [39:0] seg_data = '0;
  logic trk_valid;
  logic [63:0] trk_data;
  logic trk_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Another slave's data phase on the bus
  logic foreign_phase = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = foreign_phase ? other_ready : ahb_hreadyout;

  csl dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_ready(trk_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real core_period = 7.861;
  realtime core_high;
  realtime core_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.861;
    core_high = core_period / 2.0;
    core_low = core_period - core_high;
    #2.0;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin
    #5.3;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Checking and reporting
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("[%0t] CHECK FAILED: %s", $realtime, message);
  endfunction

  // Stimulus random numbers, the same in every simulator
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int draw(ref longint unsigned state, input int n);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    if (n <= 1) return 0;
    return int'((state >> 11) % longint'(n));
  endfunction

  function automatic int rnd(int n);
    return draw(rng_state, n);
  endfunction

  // Separate streams for trk_ready and the bus, which draw in parallel with the segment stimulus
  longint unsigned ready_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned bus_state = 64'hD1B5_4A32_D192_ED03;

  function automatic int ready_rnd(int n);
    return draw(ready_state, n);
  endfunction

  function automatic int bus_rnd(int n);
    return draw(bus_state, n);
  endfunction

  // Window records
  class tb_window;
    int index;
    int wn;
    logic [39:0] segments[$];
    int certain;
    int uncertain;
    int bad;
    bit discard;
    bit maybe_resync;
    bit counted;
    bit ready_low;
    model_config_t configs[$];
    longint first_cycle;
    longint last_cycle;
    realtime first_time;
    int ncand;
    longint drained_by;
    int expect_reason;
    int expect_full;
  endclass

  tb_window sent[$];
  tb_window pending[$];
  tb_window bound[$];
  tb_window open_window;
  int bench_wn = 0;
  bit synced = 0;
  longint core_release_cycle = 0;
  bit workload_counting = 0;
  longint model_tracks_total = 0;
  longint delivered_tracks_total = 0;
  int busy_drops = 0;
  int resync_windows = 0;
  int checked_windows = 0;
  int alt_config_windows = 0;
  int full_windows = 0;
  int directed_expected = 0;
  int directed_checked = 0;

  // Counter expectations since the last core reset
  longint expect_min[8];
  longint expect_max[8];
  longint seen_tracks = 0;

  function automatic void clear_expectations();
    for (int k = 0; k < 8; k++) begin
      expect_min[k] = 0;
      expect_max[k] = 0;
    end
    seen_tracks = 0;
  endfunction

  function automatic void expect_add(int k, longint low, longint high);
    expect_min[k] += low;
    expect_max[k] += high;
  endfunction

  // Configuration history, as the core can see it
  typedef struct {
    realtime time_set;
    realtime certain_at;
    model_config_t cfg;
  } config_entry_t;

  config_entry_t config_history[$];
  logic [31:0] shadow[4];
  realtime resync_until = NEVER;
  realtime fabric_release_time = 0.0;

  function automatic void shadow_reset();
    shadow[0] = 32'h1111_1111;
    shadow[1] = 32'h0000_0001;
    shadow[2] = 32'h0000_0002;
    shadow[3] = 32'h0000_0010;
  endfunction

  function automatic model_config_t shadow_config();
    return make_config(shadow[0], shadow[1], shadow[2], shadow[3]);
  endfunction

  function automatic void push_config(realtime when);
    config_entry_t entry;
    entry.time_set = when;
    entry.certain_at = when + CONFIG_SETTLE;
    entry.cfg = shadow_config();
    config_history.push_back(entry);
  endfunction

  function automatic void config_candidates(input realtime when, output model_config_t list[$]);
    int high;
    int low;
    list.delete();
    high = -1;
    foreach (config_history[i]) if (config_history[i].time_set <= when) high = i;
    if (high < 0) return;
    low = high;
    while (low > 0 && config_history[low].certain_at > when) low--;
    for (int i = low; i <= high; i++) list.push_back(config_history[i].cfg);
  endfunction

  // Reset bookkeeping
  function automatic void core_reset_asserted();
    pending.delete();
    sent.delete();
    bound.delete();
    open_window = null;
    synced = 0;
    bench_wn = 0;
    window_words.delete();
    clear_expectations();
    resync_until = NEVER;
  endfunction

  function automatic void fabric_reset_asserted(realtime when);
    foreach (config_history[i]) if (config_history[i].certain_at > when) config_history[i].certain_at = NEVER;
    shadow_reset();
  endfunction

  function automatic void config_reloaded(realtime when);
    push_config(when);
    resync_until = when + CONFIG_SETTLE;
  endfunction

  // Segment bookkeeping, called at the edge that drives the segment
  function automatic void note_segment(logic [39:0] seg);
    longint accept_cycle;
    bit uncertain;
    tb_window w;
    if (core_rst_n !== 1'b1) return;
    accept_cycle = core_cycle + 1;
    uncertain = (accept_cycle - core_release_cycle) <= 6;

    if (open_window == null) begin
      w = new();
      w.index = sent.size();
      w.wn = bench_wn;
      w.discard = !synced;
      w.first_time = $realtime + core_period;
      w.maybe_resync = (w.first_time < resync_until);
      w.first_cycle = accept_cycle;
      w.counted = workload_counting && synced;
      w.ready_low = 0;
      w.certain = 0;
      w.uncertain = 0;
      w.bad = 0;
      w.ncand = 0;
      w.drained_by = 0;
      w.expect_reason = -1;
      w.expect_full = -1;
      config_candidates(w.first_time, w.configs);
      if (w.configs.size() == 0) w.maybe_resync = 1;
      sent.push_back(w);
      pending.push_back(w);
      open_window = w;
    end
    w = open_window;
    w.segments.push_back(seg);
    w.last_cycle = accept_cycle;
    if (seg_sl(seg) > 8) w.bad++;
    if (uncertain) begin
      w.uncertain++;
      expect_add(CNT_SEGMENTS, 0, 1);
    end else begin
      w.certain++;
      expect_add(CNT_SEGMENTS, 1, 1);
    end
    if (seg[39]) begin
      open_window = null;
      bench_wn = (bench_wn + 1) % 256;
      synced = 1;
    end
  endfunction

  // Busy drops: only after back-pressure or when the draining table had too little time
  function automatic bit drop_allowed(tb_window w);
    tb_window previous;
    int start;
    if (bound.size() < 2) return 0;
    previous = bound[bound.size() - 2];
    start = (bound.size() >= 3) ? bound[bound.size() - 3].index : previous.index;
    if (start > 0) start--;
    for (int j = start; j <= w.index; j++) if (sent[j].ready_low) return 1;
    if (w.first_cycle > previous.drained_by) return 0;
    for (int j = previous.index; j < w.index; j++)
      if (sent[j + 1].first_cycle - sent[j].first_cycle < 1024) return 1;
    return 0;
  endfunction

  function automatic string describe(logic [63:0] word);
    if (word[8:0] == 0)
      return $sformatf("marker wn=%0d tracks=%0d reason=%0d full=%0b", word[63:56], word[55:46], word[45:44], word[43]);
    return $sformatf("track cx=%0d cy=%0d radius=%0d mask=%03h count=%0d", $signed(word[63:48]),
                     $signed(word[47:32]), word[31:18], word[17:9], word[8:0]);
  endfunction

  // Scoreboard
  logic [63:0] window_words[$];

  function automatic void check_window(logic [63:0] marker);
    tb_window w;
    tb_window last_bound;
    int reason;
    int matched;
    int table_full;
    int singular;
    int bad;
    int model_tracks;
    logic [63:0] expected[$];
    logic [63:0] first_expected[$];
    int first_table_full;
    int first_bad;
    window_model model;

    reason = int'(marker[45:44]);
    if (pending.size() == 0) begin
      fail($sformatf("%s with no window outstanding", describe(marker)));
      return;
    end
    w = pending.pop_front();
    checked_windows++;
    expect_add(CNT_WINDOWS, 1, 1);
    if (marker[42:9] != 0) fail($sformatf("marker %h has nonzero reserved bits", marker));
    if (marker[43] === 1'b1) full_windows++;

    // Outcome stated by a directed case
    if (w.expect_reason >= 0) begin
      directed_checked++;
      if (reason != w.expect_reason)
        fail($sformatf("window %0d: %s, expected reason %0d", w.wn, describe(marker), w.expect_reason));
      if (marker[43] !== 1'(w.expect_full))
        fail($sformatf("window %0d: %s, expected table-full flag %0d", w.wn, describe(marker), w.expect_full));
    end
    if (int'(marker[63:56]) != (w.wn & 255))
      fail($sformatf("%s, expected window %0d", describe(marker), w.wn));
    if (int'(marker[55:46]) != window_words.size())
      fail($sformatf("%s after %0d tracks", describe(marker), window_words.size()));

    // Resync drops
    if (w.discard || reason == REASON_RESYNC) begin
      resync_windows++;
      if (reason != REASON_RESYNC) fail($sformatf("window %0d after core reset: %s, expected resync", w.wn, describe(marker)));
      else if (!w.discard && !w.maybe_resync) fail($sformatf("window %0d unexpectedly dropped for resync", w.wn));
      if (window_words.size() != 0) fail($sformatf("resync window %0d sent tracks", w.wn));
      if (marker[43] !== 1'b0) fail($sformatf("resync window %0d has the table-full flag set", w.wn));
      expect_add(CNT_DISCARDED, (w.certain > 0) ? w.certain - 1 : 0, w.certain + w.uncertain);
      expect_add(CNT_BAD, 0, w.bad);
      expect_add(CNT_DROPPED, 0, 1);
      return;
    end

    if (w.configs.size() == 0) begin
      fail($sformatf("window %0d: %s before any configuration was loaded", w.wn, describe(marker)));
      return;
    end

    // Model of the window with the first candidate configuration
    model = new();
    foreach (w.segments[i]) model.add_segment(w.segments[i], w.configs[0]);
    model.expected_words(w.configs[0], w.wn & 255, first_expected);
    first_table_full = model.table_full;
    first_bad = model.bad;
    w.ncand = model.next_cand;
    model_tracks = model.tracks;

    if (reason == REASON_BUSY) begin
      busy_drops++;
      $display("[%0t] window %0d dropped busy (%0d segments)", $realtime, w.wn, w.segments.size());
      if (window_words.size() != 0) fail($sformatf("busy-dropped window %0d sent tracks", w.wn));
      if (marker[43] !== 1'b0) fail($sformatf("busy-dropped window %0d has the table-full flag set", w.wn));
      if (!drop_allowed(w))
        fail($sformatf("window %0d dropped busy with trk_ready high and time enough to drain", w.wn));
      expect_add(CNT_DROPPED, 1, 1);
      expect_add(CNT_TABLE_FULL, first_table_full, first_table_full);
      expect_add(CNT_BAD, first_bad, first_bad);
      if (w.counted) model_tracks_total += model_tracks;
      return;
    end
    if (reason != REASON_NONE) begin
      fail($sformatf("window %0d: %s", w.wn, describe(marker)));
      return;
    end

    // The candidate count does not depend on the configuration, so the first model gives the flag.
    if (marker[43] !== (w.ncand >= TABLE_SIZE))
      fail($sformatf("window %0d with %0d candidates: %s", w.wn, w.ncand, describe(marker)));

    // Bound window: tracks must equal one configuration exactly
    matched = -1;
    foreach (w.configs[k]) begin
      predict_window(w.segments, w.configs[k], w.wn & 255, REASON_NONE, expected, table_full, singular, bad);
      if (expected.size() == window_words.size() + 1) begin
        matched = k;
        foreach (window_words[i]) if (window_words[i] !== expected[i]) matched = -1;
        if (expected[expected.size() - 1] !== marker) matched = -1;
      end
      if (matched >= 0) break;
    end
    if (matched < 0) begin
      fail($sformatf("window %0d (%0d segments, %0d configurations) differs from the model", w.wn,
                     w.segments.size(), w.configs.size()));
      for (int i = 0; i < first_expected.size() || i < window_words.size() + 1; i++) begin
        logic [63:0] got;
        got = (i < window_words.size()) ? window_words[i] : (i == window_words.size() ? marker : 64'hx);
        if (i >= first_expected.size() || got !== first_expected[i]) begin
          $display("    word %0d: got %s", i, (i <= window_words.size()) ? describe(got) : "nothing");
          $display("    word %0d: exp %s", i, (i < first_expected.size()) ? describe(first_expected[i]) : "nothing");
          break;
        end
      end
      singular = 0;
      table_full = first_table_full;
      bad = first_bad;
    end
    if (matched > 0) alt_config_windows++;
    expect_add(CNT_TABLE_FULL, table_full, table_full);
    expect_add(CNT_BAD, bad, bad);
    expect_add(CNT_SINGULAR, singular, singular);
    if (w.counted) begin
      model_tracks_total += model_tracks;
      delivered_tracks_total += window_words.size();
    end

    // Latest time at which its table can still be draining, at two engines and above
    last_bound = (bound.size() > 0) ? bound[bound.size() - 1] : null;
    w.drained_by = w.last_cycle + 4 * w.ncand + 150;
    if (last_bound != null && last_bound.drained_by + 4 * w.ncand + 150 > w.drained_by)
      w.drained_by = last_bound.drained_by + 4 * w.ncand + 150;
    bound.push_back(w);
  endfunction

  function automatic void take_word(logic [63:0] word);
    if (^word === 1'bx) fail($sformatf("trk_data unknown: %h", word));
    if (word[8:0] != 0) begin
      window_words.push_back(word);
      seen_tracks++;
      expect_add(CNT_TRACKS, 1, 1);
    end else begin
      check_window(word);
      window_words.delete();
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && trk_valid === 1'b1 && trk_ready === 1'b1) take_word(trk_data);
    if (core_rst_n === 1'b1 && trk_ready === 1'b0 && sent.size() > 0) sent[sent.size() - 1].ready_low = 1;
  end

  // Output stream control
  int ready_percent = 100;
  int ready_burst = 1;
  int ready_hold = 0;
  bit ready_force_low = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (ready_force_low) begin
        trk_ready = 1'b0;
      end else if (ready_percent >= 100) begin
        trk_ready = 1'b1;
      end else if (ready_hold > 0) begin
        ready_hold--;
      end else begin
        trk_ready = (ready_rnd(100) < ready_percent);
        ready_hold = ready_rnd(ready_burst);
      end
    end
  end

  // Port assertions
  bit reset_acted = 0;

  property stable_while_stalled;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      (trk_valid && !trk_ready) |=> (trk_valid && $stable(trk_data));
  endproperty
  assert property (stable_while_stalled) else fail("trk_data or trk_valid changed while stalled");

  property ready_high_in_bus_reset;
    @(posedge fabric_clk) (fabric_rst_n === 1'b0) |-> (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0);
  endproperty
  assert property (ready_high_in_bus_reset) else fail("ahb_hreadyout low or ahb_hresp high in fabric reset");

  property no_tracks_in_core_reset;
    @(posedge core_clk) (core_rst_n === 1'b0 && reset_acted) |-> (trk_valid === 1'b0);
  endproperty
  assert property (no_tracks_in_core_reset) else fail("trk_valid high in core reset");

  always @(posedge core_clk) begin
    if (reset_acted && core_rst_n === 1'b1 && $isunknown({trk_valid, scan_out}))
      fail("unknown value on trk_valid or scan_out");
  end
  always @(posedge fabric_clk) begin
    if (reset_acted && $isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown value on ahb_hreadyout or ahb_hresp");
  end

  // AHB-Lite master
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic fabric_edge();
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input bit at_edge, output logic [31:0] rdata,
                            output bit error, output bit aborted, output int waits);
    bit error_first;
    rdata = '0;
    error = 0;
    aborted = 0;
    waits = 0;
    error_first = 0;
    if (!at_edge) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'(bus_rnd(8));
    ahb_hprot = 4'(bus_rnd(16));

    // Address phase
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        aborted = 1;
        ahb_idle();
        return;
      end
      if (ahb_hready === 1'b1) break;
    end
    #(DRIVE_DELAY);
    ahb_idle();
    ahb_haddr = 12'(bus_rnd(4096));
    ahb_hwdata = write ? wdata : 32'(bus_rnd(1 << 30));

    // Data phase
    forever begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        aborted = 1;
        return;
      end
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hresp === 1'b1) error_first = 1;
      else if (error_first) fail("ahb_hresp fell inside an ERROR response");
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %03h never completed", addr));
        aborted = 1;
        return;
      end
    end
    rdata = ahb_hrdata;
    error = (ahb_hresp === 1'b1);
    if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp unknown on access to %03h", addr));
    if (error && !error_first) fail($sformatf("single-cycle ERROR on access to %03h", addr));
    if (!error && error_first) fail($sformatf("ERROR first cycle then OKAY on access to %03h", addr));
    if (!error && !write && $isunknown(rdata)) fail($sformatf("read of %03h returned unknown bits", addr));
  endtask

  function automatic int config_slot(logic [11:0] addr);
    case (addr)
      ADDR_WEIGHT_LO: return 0;
      ADDR_WEIGHT_HI: return 1;
      ADDR_MIN_COUNT: return 2;
      ADDR_DET_MIN: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(int slot);
    case (slot)
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_000F;
      2: return 32'h0000_01FF;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0, bit at_edge = 0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    int slot;
    ahb_access(1, addr, data, 3'b010, at_edge, rdata, error, aborted, waits);
    if (aborted) return;
    if (error != expect_error)
      fail($sformatf("write of %08h to %03h: %s, expected %s", data, addr, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    slot = config_slot(addr);
    if (!error && slot >= 0) begin
      if (waits != 0) fail($sformatf("write to %03h took %0d wait states", addr, waits));
      shadow[slot] = data & config_mask(slot);
      push_config($realtime);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output bit error,
                          input bit at_edge = 0);
    bit aborted;
    int waits;
    ahb_access(0, addr, 32'h0, 3'b010, at_edge, data, error, aborted, waits);
    if (aborted) error = 1;
    if (!error && config_slot(addr) >= 0 && waits != 0) fail($sformatf("read of %03h took %0d wait states", addr, waits));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    bit error;
    reg_read(addr, data, error);
    if (error || data !== value)
      fail($sformatf("read of %03h: %s %08h, expected OKAY %08h", addr, error ? "ERROR" : "OKAY", data, value));
  endtask

  task automatic write_config(logic [31:0] weight_lo, logic [31:0] weight_hi, logic [31:0] min_count,
                              logic [31:0] det_min);
    reg_write(ADDR_WEIGHT_LO, weight_lo);
    reg_write(ADDR_WEIGHT_HI, weight_hi);
    reg_write(ADDR_MIN_COUNT, min_count);
    reg_write(ADDR_DET_MIN, det_min);
  endtask

  task automatic settle_config();
    #(CONFIG_SETTLE + 50.0);
  endtask

  // Counters
  task automatic check_counters(string when);
    logic [31:0] value;
    bit error;
    string names[8];
    names = '{"SEGMENTS", "BAD_SUPERLAYER", "DISCARDED", "TABLE_FULL", "WINDOWS", "WINDOWS_DROPPED", "TRACKS", "SINGULAR"};
    for (int k = 0; k < 8; k++) begin
      reg_read(ADDR_COUNTERS + 12'(4 * k), value, error);
      if (error) fail($sformatf("%s: counter %s read ERROR", when, names[k]));
      else if (longint'(value) < expect_min[k] || longint'(value) > expect_max[k])
        fail($sformatf("%s: counter %s = %0d, expected %0d..%0d", when, names[k], value, expect_min[k], expect_max[k]));
    end
  endtask

  // Counter reads back to back, each address phase in the data phase of the one before. A new
  // request then reaches the snapshot handshake while the acknowledge of the last one is still high.
  task automatic counter_burst(string when);
    int issued;
    int completed;
    int waits;
    int in_data;
    in_data = -1;
    waits = 0;
    completed = 0;
    fabric_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = ADDR_COUNTERS;
    issued = 1;
    while (completed < 8) begin
      @(posedge fabric_clk);
      if (ahb_hready !== 1'b1) begin
        waits++;
        if (waits > 400) begin
          fail($sformatf("%s: counter burst stalled after %0d of 8 reads", when, completed));
          ahb_idle();
          return;
        end
        continue;
      end
      if (in_data >= 0) begin
        if (ahb_hresp !== 1'b0)
          fail($sformatf("%s: counter read %0d of a burst gave ERROR", when, in_data));
        else if (longint'(ahb_hrdata) < expect_min[in_data] || longint'(ahb_hrdata) > expect_max[in_data])
          fail($sformatf("%s: counter %0d = %0d in a burst, expected %0d..%0d", when, in_data, ahb_hrdata,
                         expect_min[in_data], expect_max[in_data]));
        completed++;
        waits = 0;
      end
      in_data = (ahb_htrans == 2'b10) ? int'(ahb_haddr[4:2]) : -1;
      #(DRIVE_DELAY);
      if (issued < 8) begin
        ahb_haddr = ADDR_COUNTERS + 12'(4 * issued);
        issued++;
      end else begin
        ahb_idle();
      end
    end
  endtask

  // Segment stream
  task automatic wait_last_allowed();
    while (core_rst_n !== 1'b1 || (core_cycle - core_release_cycle) < 10) @(posedge core_clk);
  endtask

  task automatic send(logic [39:0] seg, int spacing = 2);
    if (seg[39]) wait_last_allowed();
    core_edge();
    seg_valid = 1'b1;
    seg_data = seg;
    note_segment(seg);
    core_edge();
    seg_valid = 1'b0;
    seg_data[39:32] = 8'(rnd(256));
    seg_data[31:0] = 32'(rnd(1 << 30));
    repeat (spacing - 2) @(posedge core_clk);
  endtask

  task automatic send_window(ref logic [39:0] segments[$], input int spacing = 2, input int gap = 0,
                             input bit random_spacing = 0);
    for (int i = 0; i < segments.size(); i++) begin
      logic [39:0] seg;
      seg = segments[i];
      seg[39] = (i == segments.size() - 1);
      send(seg, random_spacing ? 2 + rnd(3) : spacing);
    end
    repeat (gap) @(posedge core_clk);
  endtask

  task automatic idle_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained(int limit_cycles = 200000);
    longint start;
    start = core_cycle;
    while ((pending.size() != 0 || open_window != null) && core_cycle - start < limit_cycles) @(posedge core_clk);
    if (pending.size() != 0) fail($sformatf("%0d windows never closed on the track stream", pending.size()));
    idle_core(20);
  endtask

  // Geometry helpers
  function automatic logic [39:0] seg_for_bin(int bx, int by, int qx, int qy, int sl, int salt);
    logic [39:0] seg;
    fit_t fit;
    int low;
    int inv;
    int a;
    int r;
    int phi_c;
    int phi;
    low = by * 16 + qy * 8;
    for (int attempt = 0; attempt < 200; attempt++) begin
      a = 24 + ((salt * 131 + attempt * 71) % 488);
      if (((salt + attempt) & 1) == 1) a = -a;
      inv = inv2s_at((a < 0) ? -a : a);
      r = (low * 4096 + inv - 1) / inv + (attempt % 3);
      if (r > 4095) continue;
      phi_c = bx * 64 + qx * 32 + ((salt * 7 + attempt * 3) % 32);
      phi = phi_c - 2048 + 4 * a - ((a < 0) ? 4096 : 0);
      seg = make_segment(0, sl, phi & 8191, a, r);
      fit = fit_segment(seg, reset_config());
      if (fit.kind == KIND_NORMAL && fit.bx == bx && fit.by == by && fit.qx == qx && fit.qy == qy) return seg;
    end
    $display("BENCH FAIL: no segment found for bin (%0d, %0d) quad (%0d, %0d)", bx, by, qx, qy);
    $finish;
    return '0;
  endfunction

  // Draws are taken one per statement, so every simulator builds the same stimulus
  function automatic logic [39:0] random_bin_segment(int x_low, int x_span, int y_low, int y_span);
    int bx;
    int by;
    int qx;
    int qy;
    int sl;
    int salt;
    bx = x_low + rnd(x_span);
    by = y_low + rnd(y_span);
    qx = rnd(2);
    qy = rnd(2);
    sl = rnd(9);
    salt = rnd(1000);
    return seg_for_bin(bx & 127, by, qx, qy, sl, salt);
  endfunction

  function automatic logic [39:0] random_raw_segment(int sl_low, int sl_span, int a_low, int a_span, int r_low,
                                                     int r_span);
    int sl;
    int phi;
    int a;
    int r;
    sl = sl_low + rnd(sl_span);
    phi = rnd(8192);
    a = a_low + rnd(a_span);
    r = r_low + rnd(r_span);
    return make_segment(0, sl, phi, a, r);
  endfunction

  // Segments of a track curling around a center, turn after turn, in time order
  function automatic void add_curler(int phi_center, int radius, int turns, int max_sl, ref logic [39:0] track[$]);
    int rc;
    int a;
    int r;
    int reach;
    real pi;
    pi = 3.14159265358979323846;
    for (int turn = 0; turn < turns; turn++) begin
      rc = radius - 3 * turn;
      reach = -1;
      for (int sl = 0; sl <= max_sl; sl++) if (SL_RADIUS[sl] < 2 * rc) reach = sl;
      for (int sl = 0; sl <= reach; sl++) begin
        r = SL_RADIUS[sl] + rnd(5) - 2;
        a = int'($asin(real'(r) / (2.0 * rc)) * 1024.0 / pi) + rnd(3) - 1;
        if (a < 1) a = 1;
        if (a > 511) a = 511;
        track.push_back(make_segment(0, sl, (phi_center - 2048 + 4 * a + rnd(5) - 2) & 8191, a, r));
      end
      for (int sl = reach; sl >= 0; sl--) begin
        r = SL_RADIUS[sl] + rnd(5) - 2;
        a = int'($asin(real'(r) / (2.0 * rc)) * 1024.0 / pi) + rnd(3) - 1;
        if (a < 1) a = 1;
        if (a > 511) a = 511;
        track.push_back(make_segment(0, sl, (phi_center + 2048 - 4 * a + rnd(5) - 2) & 8191, -a, r));
      end
    end
  endfunction

  // Realistic window: curling tracks with their segments interleaved in time
  function automatic void build_curler_window(ref logic [39:0] segments[$], input int target);
    logic [39:0] pool[$];
    logic [39:0] track[$];
    int next[24];
    int stop[24];
    int count;
    int pick;
    int live;
    int phi_center;
    int radius;
    int turns;
    segments.delete();
    pool.delete();
    count = 0;

    // Tracks lie end to end in one queue, since Verilator mishandles arrays of queues
    while (pool.size() < target && count < 24) begin
      phi_center = rnd(8192);
      radius = 120 + rnd(880);
      turns = 1 + rnd(4);
      track.delete();
      add_curler(phi_center, radius, turns, 8, track);
      next[count] = pool.size();
      foreach (track[i]) pool.push_back(track[i]);
      stop[count] = pool.size();
      count++;
    end

    forever begin
      live = 0;
      for (int t = 0; t < count; t++) if (next[t] < stop[t]) live++;
      if (live == 0 || segments.size() >= target) break;
      pick = rnd(live);
      for (int t = 0; t < count; t++) begin
        if (next[t] >= stop[t]) continue;
        if (pick == 0) begin
          segments.push_back(pool[next[t]]);
          next[t]++;
          break;
        end
        pick--;
      end
    end
    while (segments.size() < target) segments.push_back(random_bin_segment(0, 128, 0, 64));
  endfunction

  // Every segment opens its own candidate: bins on a grid of three, quads toward +x and +y
  function automatic void build_singleton_window(ref logic [39:0] segments[$], input int target);
    int cells[$];
    int pick;
    int grid_index;
    int sl;
    segments.delete();
    for (int i = 0; i < 42 * 21; i++) cells.push_back(i);
    for (int i = 0; i < target; i++) begin
      if (cells.size() == 0) break;
      pick = rnd(cells.size());
      grid_index = cells[pick];
      cells.delete(pick);
      sl = rnd(9);
      segments.push_back(seg_for_bin(3 * (grid_index % 42), 3 * (grid_index / 42), 1, 1, sl, rnd(100000)));
    end
  endfunction

  // Resets
  task automatic apply_reset(bit core, bit fabric, realtime length = RESET_LENGTH);
    @(negedge core_clk);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_asserted();
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
      fabric_reset_asserted($realtime);
      ahb_idle();
    end
    #(length);
    if (fabric) begin
      fabric_edge();
      fabric_rst_n = 1'b1;
      fabric_release_time = $realtime;
    end
    if (core) begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_release_cycle = core_cycle;
      config_reloaded(($realtime > fabric_release_time) ? $realtime : fabric_release_time);
    end
  endtask

  // Both resets at the start of every run
  task automatic start_up(logic [31:0] min_count = 32'd1);
    logic [39:0] segments[$];
    shadow_reset();
    clear_expectations();
    #1.0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_reset_asserted();
    #200.0;
    reset_acted = 1;
    fabric_edge();
    fabric_rst_n = 1'b1;
    fabric_release_time = $realtime;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    config_reloaded($realtime);
    idle_core(12);

    // First window after reset is dropped for resync
    segments.delete();
    segments.push_back(make_segment(0, 0, 100, 100, 500));
    segments.push_back(make_segment(0, 1, 200, 120, 600));
    send_window(segments);
    if (min_count != 32'd2) reg_write(ADDR_MIN_COUNT, min_count);
    settle_config();
  endtask

  // Runs
  task automatic run_workload();
    logic [39:0] segments[$];
    string kinds;
    int p10;
    start_up(1);
    workload_counting = 1;
    kinds = "CCSSSCC";
    for (int i = 0; i < kinds.len(); i++) begin
      if (kinds[i] == "S") build_singleton_window(segments, 512);
      else build_curler_window(segments, 512);
      send_window(segments);
    end
    workload_counting = 0;
    wait_drained();
    check_counters("workload");
    if (model_tracks_total == 0) begin
      fail("workload produced no tracks");
      p10 = 0;
    end else begin
      p10 = int'((delivered_tracks_total * 1000) / model_tracks_total);
    end
    $display("workload: %0d of %0d tracks delivered over %0d windows", delivered_tracks_total, model_tracks_total,
             kinds.len());
    if (p10 % 10 == 0) $display("FIGURE throughput_pct %0d", p10 / 10);
    else $display("FIGURE throughput_pct %0d.%0d", p10 / 10, p10 % 10);
    if (p10 < 1000) fail("throughput below 100 percent");
  endtask

  task automatic run_hazards();
    logic [39:0] segments[$];
    start_up(1);

    // Same bin at the full rate, then the next window in the same bin right behind it
    segments.delete();
    for (int i = 0; i < 24; i++) segments.push_back(seg_for_bin(40, 20, 1, 0, i % 9, i));
    send_window(segments);
    segments.delete();
    for (int i = 0; i < 6; i++) segments.push_back(seg_for_bin(40, 20, 1, 0, 8 - i, 50 + i));
    send_window(segments, 2, 300);

    // Four lanes of one word back to back, then each lane again
    segments.delete();
    for (int lane = 0; lane < 4; lane++) segments.push_back(seg_for_bin(24 + 2 * lane, 30, 1, 1, lane, lane));
    for (int lane = 0; lane < 4; lane++) segments.push_back(seg_for_bin(24 + 2 * lane, 30, 1, 1, lane + 4, 10 + lane));
    segments.push_back(seg_for_bin(25, 30, 0, 0, 8, 20));
    segments.push_back(seg_for_bin(27, 31, 0, 0, 7, 21));
    for (int lane = 0; lane < 4; lane++) segments.push_back(seg_for_bin(24 + 2 * lane, 30, 0, 1, lane, 30 + lane));
    send_window(segments, 2, 300);

    // One candidate through changing bins, so the table entry is forwarded each time
    segments.delete();
    for (int i = 0; i < 12; i++) begin
      segments.push_back(seg_for_bin(70 + (i % 2), 40, 1 - (i % 2), 0, i % 9, 100 + i));
      segments.push_back(seg_for_bin(70 + (i % 2), 39, 1 - (i % 2), 1, (i + 3) % 9, 200 + i));
    end
    send_window(segments, 2, 0);

    // Candidate 0 in both windows across the boundary
    segments.delete();
    segments.push_back(seg_for_bin(70, 40, 1, 0, 2, 300));
    segments.push_back(seg_for_bin(71, 40, 0, 0, 3, 301));
    send_window(segments, 2, 300);

    // Off-phase arrivals through the skid register
    segments.delete();
    for (int i = 0; i < 30; i++) segments.push_back(seg_for_bin(90 + (i % 3), 10 + (i % 2), i % 2, 1, i % 9, 400 + i));
    send_window(segments, 3, 0);
    segments.delete();
    for (int i = 0; i < 30; i++) segments.push_back(seg_for_bin(90 + (i % 3), 10 + (i % 2), 1, i % 2, i % 9, 500 + i));
    send_window(segments, 2, 0, 1);
    segments.delete();
    build_curler_window(segments, 120);
    send_window(segments, 2, 300);

    // Back-to-back curler windows at the full rate
    for (int i = 0; i < 3; i++) begin
      build_curler_window(segments, 150);
      send_window(segments);
    end
    wait_drained();
    check_counters("hazards");
  endtask

  task automatic run_candidates();
    logic [39:0] segments[$];
    logic [39:0] track[$];
    start_up(1);

    // One- and two-segment candidates
    segments.delete();
    for (int i = 0; i < 10; i++) segments.push_back(seg_for_bin(6 * i, 5 + 5 * i, i % 2, (i / 2) % 2, i % 9, i));
    for (int i = 0; i < 10; i++) begin
      segments.push_back(seg_for_bin(6 * i + 60, 8 + 5 * i, 0, 0, 0, 20 + i));
      segments.push_back(seg_for_bin(6 * i + 60, 8 + 5 * i, 1, 1, 5, 40 + i));
    end
    send_window(segments, 2, 300);

    // A curler that only reaches the innermost superlayer, for several turns
    segments.delete();
    track.delete();
    add_curler(3000, 95, 6, 0, track);
    add_curler(7000, 100, 4, 0, track);
    foreach (track[i]) segments.push_back(track[i]);
    send_window(segments, 2, 300);

    // Radial segments and centers outside the map
    segments.delete();
    for (int i = 0; i < 12; i++) segments.push_back(random_raw_segment(0, 9, 0, 1, 0, 4096));
    segments.push_back(make_segment(0, 2, 1234, 0, 0));
    for (int i = 0; i < 12; i++) segments.push_back(random_raw_segment(0, 9, 1, 40, 2100, 1995));
    for (int i = 0; i < 6; i++) segments.push_back(random_raw_segment(0, 9, -40, 40, 2100, 1995));
    segments.push_back(make_segment(0, 4, 500, 300, 0));
    segments.push_back(make_segment(0, 4, 4000, -512, 2046));
    segments.push_back(make_segment(0, 4, 4000, -512, 2047));
    send_window(segments, 2, 300);

    // Quads at the edges of the map
    segments.delete();
    for (int i = 0; i < 4; i++) begin
      segments.push_back(seg_for_bin(10 + 4 * i, 0, i % 2, 0, i, 600 + i));
      segments.push_back(seg_for_bin(10 + 4 * i, 63, i % 2, 1, i + 1, 610 + i));
    end
    segments.push_back(seg_for_bin(11, 0, 0, 0, 6, 620));
    segments.push_back(seg_for_bin(17, 63, 1, 1, 7, 621));
    segments.push_back(seg_for_bin(127, 30, 1, 0, 0, 630));
    segments.push_back(seg_for_bin(0, 30, 0, 0, 1, 631));
    segments.push_back(seg_for_bin(0, 31, 0, 0, 2, 632));
    segments.push_back(seg_for_bin(127, 31, 1, 1, 3, 633));
    segments.push_back(seg_for_bin(0, 50, 0, 1, 4, 634));
    segments.push_back(seg_for_bin(127, 51, 1, 0, 5, 635));
    segments.push_back(seg_for_bin(127, 0, 1, 0, 6, 636));
    segments.push_back(seg_for_bin(0, 63, 0, 1, 7, 637));
    segments.push_back(seg_for_bin(127, 63, 1, 1, 8, 638));
    segments.push_back(seg_for_bin(0, 0, 0, 0, 0, 639));
    send_window(segments, 2, 300);

    // Heavy weights and the default minimum count
    write_config(32'hFEDC_BA98, 32'h0000_000F, 32'd2, 32'd100);
    settle_config();
    build_curler_window(segments, 200);
    send_window(segments, 2, 0, 1);
    build_curler_window(segments, 100);
    send_window(segments, 2, 900);
    wait_drained();
    check_counters("candidates");
  endtask

  task automatic run_tag0();
    logic [39:0] segments[$];
    start_up(1);

    // Pad to a window whose tag is 0
    while (bench_wn % 8 != 0) begin
      segments.delete();
      segments.push_back(random_bin_segment(0, 128, 0, 64));
      send_window(segments, 2, 100);
    end

    // Zeroed lanes in the quads of later segments
    segments.delete();
    segments.push_back(seg_for_bin(8, 10, 1, 1, 0, 1));
    segments.push_back(seg_for_bin(11, 10, 0, 1, 1, 2));
    segments.push_back(seg_for_bin(13, 11, 0, 0, 2, 3));
    segments.push_back(seg_for_bin(9, 10, 0, 0, 3, 4));
    segments.push_back(seg_for_bin(33, 20, 1, 1, 4, 5));
    segments.push_back(seg_for_bin(35, 21, 0, 0, 5, 6));
    segments.push_back(seg_for_bin(36, 20, 1, 1, 6, 7));
    segments.push_back(seg_for_bin(39, 21, 0, 0, 7, 8));
    send_window(segments, 2, 300);

    // Eight windows in a row, each ending in the word that the next one starts in
    for (int k = 0; k < 8; k++) begin
      segments.delete();
      segments.push_back(seg_for_bin(18, 20, 1, 0, 0, 10 * k));
      segments.push_back(seg_for_bin(17, 20, 0, 0, 1, 10 * k + 1));
      segments.push_back(seg_for_bin(17, 21, 1, 0, 2, 10 * k + 2));
      for (int i = 0; i < 40; i++) segments.push_back(seg_for_bin(50, 40, 0, 0, i % 9, 10 * k + 3 + i));
      segments.push_back(seg_for_bin(16, 20, 1, 0, 3, 10 * k + 5));
      send_window(segments, 2 + (k % 2), 0);
    end
    segments.delete();
    segments.push_back(seg_for_bin(17, 20, 0, 0, 4, 99));
    send_window(segments, 2, 300);
    wait_drained();
    check_counters("tag0");

    // First write of a window to each word of each bank, read back by a second segment in the same bin
    for (int k = 0; k < 512; k++) begin
      int x[4];
      int y[4];
      int word;
      int lane;
      segments.delete();
      lane = (k / 3) % 4;
      for (int bank = 0; bank < 4; bank++) begin
        word = (k + 128 * bank) % 512;
        x[bank] = 8 * (word >> 5) + 2 * lane + (bank & 1);
        y[bank] = 2 * (word & 31) + (bank >> 1);
        segments.push_back(seg_for_bin(x[bank], y[bank], k % 2, (k / 2) % 2, bank, k));
      end
      for (int bank = 0; bank < 4; bank++)
        segments.push_back(seg_for_bin(x[bank], y[bank], 1 - (k % 2), (k / 2) % 2, bank + 4, k + 1000));
      send_window(segments, 2, 8);
    end
    wait_drained();
    check_counters("first write of each word");

    same_tag_eight_windows_later();
    wait_drained();
    check_counters("same tag eight windows later");
    if (directed_checked != directed_expected)
      fail($sformatf("%0d of %0d directed windows reached the track stream", directed_checked, directed_expected));
  endtask

  // A bin written in one window holds that window's tag again eight windows later, and only the
  // flag clear at the later window's first token keeps it dead. Every word of every bank gets one
  // such bin, read back behind a bad-superlayer first segment so that no checked token is a first.
  // Window n writes words 1 to 511 of bank n and window n + 4 word 0, so that a read window stays
  // within 512 segments.
  task automatic same_tag_eight_windows_later();
    logic [39:0] segments[$];
    int x;
    int y;
    int lane;

    for (int pass = 0; pass < 2; pass++) begin
      for (int part = 0; part < 2; part++) begin
        for (int bank = 0; bank < 4; bank++) begin
          segments.delete();
          if (pass == 1) segments.push_back(make_segment(0, 9, 0, 0, 0));
          for (int word = 0; word < 512; word++) begin
            if ((part == 0) == (word == 0)) continue;
            lane = (word + (word >> 5)) % 4;
            x = 8 * (word >> 5) + 2 * lane + (bank & 1);
            y = 2 * (word & 31) + (bank >> 1);
            segments.push_back(seg_for_bin(x, y, word % 2, (word >> 1) % 2, (word + bank) % 9, 3000 + 512 * bank + word));
          end
          send_window(segments);
          expect_marker(REASON_NONE, 0);
          if (part == 0) wait_drained();
          else idle_core(50);
        end
      end
    end
  endtask

  // Outside segments open a candidate each, so a segment sent five times in a row gives five
  // equal candidates and one of them reaches every engine, for any engine count up to five.
  localparam int ENGINE_SPAN = 5;

  // Candidates exactly at DET_MIN and one below it. The determinants are picked from a pool of
  // outside segments so that every bit of DET_MIN is 0 in some threshold and 1 in another.
  task automatic determinant_threshold();
    logic [39:0] pool[$];
    longint dets[$];
    logic [39:0] chosen[$];
    longint thresholds[$];
    logic [39:0] segments[$];
    model_config_t cfg;
    fit_t fit;
    entry_t entry;
    longint det;
    int zero_needed;
    int one_needed;
    int best;
    int best_gain;
    int gain;
    cfg = shadow_config();

    // Pool
    for (int a = -16; a <= 16; a++) begin
      for (int r = 200; r < 4096; r += 97) begin
        logic [39:0] seg;
        seg = make_segment(0, 4, (a * 397 + r * 5) & 8191, a, r);
        fit = fit_segment(seg, cfg);
        if (fit.kind != KIND_OUTSIDE) continue;
        for (int k = 0; k < 9; k++) entry.sums[k] = fit.terms[k];
        entry.count = 1;
        entry.mask = 1 << 4;
        det = candidate_det(entry);
        if (det < 2 || det > 65534) continue;
        pool.push_back(seg);
        dets.push_back(det);
      end
    end

    // Greedy cover of the threshold bits
    zero_needed = 32'hFFFF;
    one_needed = 32'hFFFF;
    while ((zero_needed | one_needed) != 0) begin
      best = -1;
      best_gain = 0;
      foreach (dets[i]) begin
        gain = $countones(zero_needed & ~int'(dets[i])) + $countones(one_needed & int'(dets[i] + 1));
        if (gain > best_gain) begin
          best = i;
          best_gain = gain;
        end
      end
      if (best < 0) break;
      zero_needed &= int'(dets[best]);
      one_needed &= ~int'(dets[best] + 1);
      chosen.push_back(pool[best]);
      thresholds.push_back(dets[best]);
    end
    if ((zero_needed | one_needed) != 0) fail("no outside segments cover every DET_MIN bit");

    segments.delete();
    foreach (chosen[i]) repeat (ENGINE_SPAN) segments.push_back(chosen[i]);
    foreach (thresholds[i]) begin
      for (int above = 0; above < 2; above++) begin
        $display("DET_MIN %0d, candidate determinants %0d", thresholds[i] + above, thresholds[i]);
        reg_write(ADDR_DET_MIN, 32'(thresholds[i] + above));
        settle_config();
        send_window(segments, 2, 300);
      end
    end
    wait_drained();
  endtask

  task automatic run_limits();
    logic [39:0] segments[$];
    start_up(1);

    // Table full, more than 512 segments, last segment dropped for a full table
    build_singleton_window(segments, 530);
    for (int i = 0; i < 10; i++) segments.push_back(segments[i]);
    segments.push_back(seg_for_bin(127, 63, 1, 1, 0, 7));
    send_window(segments, 2, 2500);

    // 520 segments on one candidate across all superlayers, then 1030 to saturate the entry count
    segments.delete();
    for (int i = 0; i < 520; i++) segments.push_back(seg_for_bin(64, 32, i % 2, (i / 2) % 2, i % 9, i));
    send_window(segments, 2, 300);
    segments.delete();
    for (int i = 0; i < 1030; i++) segments.push_back(seg_for_bin(20, 50, i % 2, (i / 2) % 2, (i / 3) % 9, i));
    segments.push_back(seg_for_bin(90, 8, 0, 0, 0, 1));
    send_window(segments, 2, 300);

    // Last segment on a bad superlayer, and a window of one bad segment
    segments.delete();
    for (int i = 0; i < 8; i++) segments.push_back(seg_for_bin(100, 12 + i, 0, 1, i, i));
    segments.push_back(make_segment(0, 12, 100, 100, 500));
    segments.push_back(make_segment(0, 9, 100, 100, 500));
    segments.push_back(make_segment(1, 15, 200, 100, 500));
    send_window(segments, 2, 100);
    segments.delete();
    segments.push_back(make_segment(1, 10, 300, 50, 300));
    send_window(segments, 2, 100);

    // No track above the minimum count
    reg_write(ADDR_MIN_COUNT, 32'd5);
    settle_config();
    build_singleton_window(segments, 30);
    send_window(segments, 2, 300);

    // Only candidate 0 passes
    build_singleton_window(segments, 30);
    for (int i = 0; i < 5; i++) segments.insert(1, segments[0]);
    send_window(segments, 2, 300);
    reg_write(ADDR_MIN_COUNT, 32'd0);
    settle_config();
    build_curler_window(segments, 60);
    send_window(segments, 2, 300);
    reg_write(ADDR_MIN_COUNT, 32'd1);
    settle_config();

    // Short windows back to back
    for (int i = 0; i < 12; i++) begin
      build_curler_window(segments, 1 + rnd(12));
      send_window(segments);
    end
    idle_core(400);
    wait_drained();
    check_counters("limits");

    determinant_threshold();
    check_counters("determinant threshold");
  endtask

  task automatic run_backpressure();
    logic [39:0] segments[$];
    int drops_before;
    start_up(1);

    // Random stalls in long bursts
    ready_percent = 40;
    ready_burst = 60;
    for (int i = 0; i < 6; i++) begin
      build_curler_window(segments, 40 + rnd(80));
      send_window(segments, 2, rnd(60));
    end

    // Stream stopped: whole windows dropped, and a window closes while it is stopped
    ready_force_low = 1;
    drops_before = busy_drops;
    for (int i = 0; i < 6; i++) begin
      build_singleton_window(segments, 40);
      send_window(segments, 2, 20);
    end
    idle_core(1500);
    ready_force_low = 0;
    ready_percent = 100;
    idle_core(600);

    // Free-running again
    for (int i = 0; i < 3; i++) begin
      build_curler_window(segments, 100);
      send_window(segments, 2, 500);
    end
    wait_drained();
    if (busy_drops == drops_before) fail("no window was dropped while the track stream was stopped");
    check_counters("backpressure");
  endtask

  task automatic run_config();
    logic [39:0] first[$];
    logic [39:0] second[$];
    logic [31:0] values[3][2];
    logic [11:0] addrs[3];
    int which;
    start_up(1);
    addrs = '{ADDR_WEIGHT_LO, ADDR_MIN_COUNT, ADDR_DET_MIN};
    values[0] = '{32'h1111_1111, 32'h8F3C_5A71};
    values[1] = '{32'd1, 32'd2};
    values[2] = '{32'd16, 32'd3000};
    reg_write(ADDR_WEIGHT_HI, 32'h0000_0006);
    settle_config();

    // Write landing from eight fabric cycles before to eight after the boundary
    for (int offset = -8; offset <= 8; offset++) begin
      which = (offset + 8) % 3;
      build_curler_window(first, 24);
      build_curler_window(second, 24);
      for (int i = 0; i < 4; i++) second.push_back(seg_for_bin(3 * i, 3 * i + 40, 1, 1, i, i));
      fork
        begin
          idle_core(20);
          send_window(first);
          send_window(second, 2, 280);
        end
        begin
          @(posedge fabric_clk);
          repeat (24 + offset) @(posedge fabric_clk);
          reg_write(addrs[which], values[which][(offset + 8) / 3 % 2 == 0 ? 1 : 0], 0, 1);
        end
      join
    end
    wait_drained();
    check_counters("config");
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    logic [39:0] segments[$];
    logic [11:0] unmapped[6];
    longint low;
    start_up(2);

    // Identity and reset values
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_WEIGHT_LO, 32'h1111_1111);
    reg_expect(ADDR_WEIGHT_HI, 32'h0000_0001);
    reg_expect(ADDR_MIN_COUNT, 32'h0000_0002);
    reg_expect(ADDR_DET_MIN, 32'h0000_0010);
    reg_expect(ADDR_STATUS, 32'h0000_0000);

    // Unused bits read zero
    reg_write(ADDR_WEIGHT_HI, 32'hFFFF_FFFF);
    reg_read(ADDR_STATUS, data, error, 1);
    if (error || data[0] !== 1'b1) fail($sformatf("STATUS %08h right after a write, expected a pending transfer", data));
    reg_write(ADDR_MIN_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_DET_MIN, 32'hFFFF_FFFF);
    reg_write(ADDR_WEIGHT_LO, 32'hFFFF_FFFF);
    reg_expect(ADDR_WEIGHT_HI, 32'h0000_000F);
    reg_expect(ADDR_MIN_COUNT, 32'h0000_01FF);
    reg_expect(ADDR_DET_MIN, 32'h0000_FFFF);
    reg_expect(ADDR_WEIGHT_LO, 32'hFFFF_FFFF);
    settle_config();
    reg_expect(ADDR_STATUS, 32'h0000_0000);
    write_config(32'h2468_1357, 32'h0000_0003, 32'd1, 32'd50);

    // Writes to read-only registers
    reg_write(ADDR_ID, 32'h0, 1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    for (int k = 0; k < 8; k++) reg_write(ADDR_COUNTERS + 12'(4 * k), 32'h1234_5678, 1);
    reg_expect(ADDR_ID, ID_VALUE);

    // Unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, error);
      if (!error) fail($sformatf("read of unmapped %03h gave OKAY", unmapped[i]));
      reg_write(unmapped[i], 32'h5555_5555, 1);
    end

    // Sizes other than word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1, ADDR_MIN_COUNT, 32'h0000_0007, 3'(size), 0, rdata, error, aborted, waits);
      if (!error) fail($sformatf("write of size %0d gave OKAY", size));
      ahb_access(0, ADDR_MIN_COUNT, 32'h0, 3'(size), 0, rdata, error, aborted, waits);
      if (!error) fail($sformatf("read of size %0d gave OKAY", size));
      ahb_access(0, ADDR_COUNTERS, 32'h0, 3'(size), 0, rdata, error, aborted, waits);
      if (!error) fail($sformatf("counter read of size %0d gave OKAY", size));
    end
    reg_expect(ADDR_MIN_COUNT, 32'd1);

    // IDLE and BUSY transfers
    for (int kind = 0; kind < 2; kind++) begin
      fabric_edge();
      ahb_hsel = 1'b1;
      ahb_haddr = ADDR_COUNTERS;
      ahb_htrans = 2'(kind);
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b000;
      fabric_edge();
      ahb_idle();
      for (int i = 0; i < 3; i++) begin
        @(posedge fabric_clk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("htrans %0d did not get a zero-wait OKAY", kind));
      end
    end

    // Wait states from another slave: the address phase is held until HREADY
    for (int stall = 1; stall <= 4; stall++) begin
      fabric_edge();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b10;
      ahb_haddr = 12'h200;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'b010;
      fabric_edge();
      foreign_phase = 1'b1;
      other_ready = 1'b0;
      ahb_hsel = 1'b1;
      ahb_haddr = (stall % 2) ? ADDR_COUNTERS : ADDR_MIN_COUNT;
      ahb_hwrite = 1'b0;
      ahb_hwdata = 32'hDEAD_BEEF;
      repeat (stall) begin
        @(posedge fabric_clk);
        if (ahb_hreadyout !== 1'b1) fail("slave answered an address phase that HREADY held");
      end
      #(DRIVE_DELAY);
      other_ready = 1'b1;
      fabric_edge();
      foreign_phase = 1'b0;
      ahb_idle();
      waits = 0;
      do begin
        @(posedge fabric_clk);
        waits++;
      end while (ahb_hreadyout !== 1'b1 && waits < 400);
      if (ahb_hresp !== 1'b0) fail("access after another slave's wait states gave ERROR");
      if ((stall % 2) == 0 && ahb_hrdata !== 32'd1) fail($sformatf("MIN_COUNT read %08h after wait states", ahb_hrdata));
    end

    // Counter reads while counting
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          build_curler_window(segments, 150);
          send_window(segments, 2, 0);
        end
      end
      begin
        idle_core(40);
        for (int i = 0; i < 12; i++) begin
          low = expect_min[CNT_SEGMENTS];
          ahb_access(0, ADDR_COUNTERS, 32'h0, 3'b010, 0, rdata, error, aborted, waits);
          if (error) fail("SEGMENTS read while counting gave ERROR");
          if (longint'(rdata) + 4 < low || longint'(rdata) > expect_max[CNT_SEGMENTS])
            fail($sformatf("SEGMENTS %0d while counting, outside %0d..%0d", rdata, low, expect_max[CNT_SEGMENTS]));
          if (waits < 1 || waits > 60) fail($sformatf("counter read took %0d wait states", waits));
          low = seen_tracks;
          ahb_access(0, ADDR_COUNTERS + 12'h018, 32'h0, 3'b010, 0, rdata, error, aborted, waits);
          if (longint'(rdata) + 2 < low || longint'(rdata) > seen_tracks + 2)
            fail($sformatf("TRACKS %0d while counting, outside %0d..%0d", rdata, low, seen_tracks));
          idle_core(60 + rnd(100));
        end
      end
    join
    wait_drained();
    check_counters("ahb");
    reg_read(ADDR_COUNTERS, count_before, error);
    reg_read(ADDR_COUNTERS, count_after, error);
    if (count_before !== count_after) fail("counters moved with no traffic");
    counter_burst("ahb");
    counter_burst("ahb, second burst");

    // Counter read and status during a core reset
    fork
      apply_reset(1, 0, 2000.0);
      begin
        #(400.0);
        reg_read(ADDR_COUNTERS + 12'h010, data, error);
        if (!error) fail("counter read during core reset gave OKAY");
        reg_read(ADDR_STATUS, data, error);
        if (error || data[1] !== 1'b1) fail($sformatf("STATUS %08h during core reset", data));
        reg_expect(ADDR_MIN_COUNT, 32'd1);
        reg_write(ADDR_MIN_COUNT, 32'd2);
      end
    join
    idle_core(20);
    segments.delete();
    segments.push_back(seg_for_bin(5, 5, 0, 0, 0, 1));
    send_window(segments, 2, 0);
    settle_config();
    reg_expect(ADDR_STATUS, 32'h0000_0000);
    build_curler_window(segments, 80);
    send_window(segments, 2, 300);
    wait_drained();
    check_counters("ahb after core reset");
  endtask

  // Background traffic for the reset runs
  bit traffic_on = 0;

  task automatic traffic();
    logic [39:0] segments[$];
    while (traffic_on) begin
      build_curler_window(segments, 10 + rnd(40));
      send_window(segments, 2, 0, 1);
      idle_core(rnd(120));
    end
  endtask

  task automatic first_access_after_fabric_reset();
    logic [31:0] data;
    bit error;
    reg_read(ADDR_MIN_COUNT, data, error, 1);
    if (error || data !== 32'd2) fail($sformatf("first read after fabric reset: %s %08h", error ? "ERROR" : "OKAY", data));
  endtask

  task automatic first_segment_after_core_reset();
    seg_valid = 1'b1;
    seg_data = seg_for_bin(20, 20, 0, 0, 0, 0);
    note_segment(seg_data);
    core_edge();
    seg_valid = 1'b0;
  endtask

  task automatic reset_case(int kind, realtime length);
    bit core;
    bit fabric;
    core = (kind != 1);
    fabric = (kind != 0);
    apply_reset(core, fabric, length);
    if (fabric) first_access_after_fabric_reset();
    else if (core && !traffic_on) first_segment_after_core_reset();
  endtask

  task automatic restore_config(logic [31:0] min_count);
    write_config(32'h3A5C_7E91, 32'h0000_0004, min_count, 32'd40);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    logic [39:0] segments[$];
    start_up(1);
    restore_config(1);
    settle_config();

    // Each reset alone and both together in mid-traffic
    for (int kind = 0; kind < 3; kind++) begin
      traffic_on = 1;
      fork
        traffic();
        begin
          idle_core(300 + bus_rnd(200));
          if (kind == 1) begin
            fork
              reset_case(kind, 3000.0);
              begin
                #(600.0);
                ahb_hsel = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr = ADDR_MIN_COUNT;
                ahb_hwrite = 1'b1;
                ahb_hwdata = 32'd9;
                #(400.0);
                ahb_idle();
              end
            join
          end else begin
            reset_case(kind, RESET_LENGTH);
          end
          idle_core(400);
          if (fabric_rst_n === 1'b1 && kind != 0) reg_expect(ADDR_MIN_COUNT, 32'd2);
          #(CONFIG_SETTLE);
          idle_core(600);
          traffic_on = 0;
        end
      join
      idle_core(300);
      if (kind != 0) restore_config(1);
      settle_config();
      wait_drained();
      check_counters($sformatf("after reset kind %0d", kind));
    end

    // Resets in each cycle of a configuration transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle < 10; cycle++) begin
        fork
          reg_write(ADDR_MIN_COUNT, (cycle % 2) ? 32'd1 : 32'd2);
          begin
            @(posedge fabric_clk);
            repeat (2 + cycle) @(posedge fabric_clk);
            #(3.0);
            reset_case(kind, RESET_LENGTH);
          end
        join
        idle_core(20);
        segments.delete();
        for (int i = 0; i < 6; i++) segments.push_back(seg_for_bin(30 + i, 30, 0, 0, i, i));
        send_window(segments, 2, 0);
        #(CONFIG_SETTLE);
        build_curler_window(segments, 20);
        send_window(segments, 2, 200);
        wait_drained();
        if (kind != 0) begin
          restore_config(1);
          settle_config();
        end
      end
      check_counters($sformatf("config transfer resets kind %0d", kind));
    end

    // Resets in each cycle of a counter snapshot
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle < 8; cycle++) begin
        fork
          begin
            ahb_access(0, ADDR_COUNTERS, 32'h0, 3'b010, 0, rdata, error, aborted, waits);
            if (!aborted && !error && longint'(rdata) > expect_max[CNT_SEGMENTS] + 1000)
              fail($sformatf("counter read cut by reset returned %0d", rdata));
          end
          begin
            @(posedge fabric_clk);
            repeat (1 + cycle) @(posedge fabric_clk);
            #(2.0);
            reset_case(kind, RESET_LENGTH);
          end
        join
        idle_core(40);
        segments.delete();
        for (int i = 0; i < 3; i++) segments.push_back(seg_for_bin(50 + i, 30, 0, 0, i, i));
        send_window(segments, 2, 0);
        #(CONFIG_SETTLE);
        build_curler_window(segments, 20);
        send_window(segments, 2, 200);
        wait_drained();
        if (kind != 0) begin
          restore_config(1);
          settle_config();
        end
      end
      check_counters($sformatf("snapshot resets kind %0d", kind));
    end

    // Fabric in reset for a long time: the core runs on its last configuration
    reg_write(ADDR_MIN_COUNT, 32'd2);
    settle_config();
    fork
      apply_reset(0, 1, 12000.0);
      begin
        idle_core(30);
        for (int i = 0; i < 3; i++) begin
          build_curler_window(segments, 60);
          send_window(segments, 2, 100);
        end
      end
    join
    first_access_after_fabric_reset();
    wait_drained();
    check_counters("long fabric reset");

    // Core reset with the synchronizer bypassed, then back to functional mode
    test_mode = 1'b1;
    apply_reset(1, 0, RESET_LENGTH);
    idle_core(40);
    if (trk_valid !== 1'b0) fail("trk_valid high after a test-mode reset");
    test_mode = 1'b0;
    apply_reset(1, 0, RESET_LENGTH);
    idle_core(20);
    segments.delete();
    segments.push_back(seg_for_bin(9, 9, 0, 0, 0, 1));
    send_window(segments, 2, 0);
    #(CONFIG_SETTLE);
    build_curler_window(segments, 40);
    send_window(segments, 2, 200);
    wait_drained();
    check_counters("after test-mode reset");
  endtask

  // Outcome of the window just sent, checked when its marker arrives
  function automatic void expect_marker(int reason, bit table_full);
    tb_window w;
    w = sent[sent.size() - 1];
    w.expect_reason = reason;
    w.expect_full = table_full;
    directed_expected++;
  endfunction

  task automatic read_counter(input int k, output longint value);
    logic [31:0] data;
    bit error;
    reg_read(ADDR_COUNTERS + 12'(4 * k), data, error);
    if (error) fail($sformatf("counter %0d read ERROR", k));
    value = longint'(data);
  endtask

  task automatic run_table_full();
    logic [39:0] segments[$];
    longint full_before;
    longint full_after;
    int alternating[5];
    int queued[8];
    tb_window waiting;
    start_up(1);
    reg_expect(ADDR_ID, ID_VALUE);

    // Table fills, then drops the segments that need a new candidate
    read_counter(CNT_TABLE_FULL, full_before);
    build_singleton_window(segments, 530);
    for (int i = 0; i < 6; i++) segments.push_back(segments[i]);
    send_window(segments);
    expect_marker(REASON_NONE, 1);
    idle_core(1500);
    read_counter(CNT_TABLE_FULL, full_after);
    if (full_after - full_before != 18)
      fail($sformatf("filled window dropped %0d segments, expected 18", full_after - full_before));

    // Exactly 512 candidates, then segments that join them
    read_counter(CNT_TABLE_FULL, full_before);
    build_singleton_window(segments, 512);
    for (int i = 0; i < 8; i++) segments.push_back(segments[3 * i]);
    send_window(segments);
    expect_marker(REASON_NONE, 1);
    idle_core(1500);
    read_counter(CNT_TABLE_FULL, full_after);
    if (full_after != full_before)
      fail($sformatf("window of exactly 512 candidates dropped %0d segments", full_after - full_before));

    // Same table as the first window, one candidate short
    build_singleton_window(segments, 511);
    for (int i = 0; i < 4; i++) segments.push_back(segments[i]);
    send_window(segments);
    expect_marker(REASON_NONE, 0);
    idle_core(1500);

    // The last segment opens candidate 511 from outside the map
    build_singleton_window(segments, 500);
    for (int i = 0; i < 12; i++) segments.push_back(make_segment(0, i % 9, 700 * i, 0, 300 + 50 * i));
    send_window(segments);
    expect_marker(REASON_NONE, 1);
    idle_core(1500);

    // Back-to-back windows on alternating tables
    alternating = '{520, 511, 511, 512, 8};
    foreach (alternating[i]) begin
      build_singleton_window(segments, alternating[i]);
      send_window(segments);
      expect_marker(REASON_NONE, alternating[i] >= 512);
    end
    wait_drained();

    // Two full windows held in the drain by a stopped stream, then busy drops
    ready_force_low = 1;
    build_singleton_window(segments, 530);
    send_window(segments);
    expect_marker(REASON_NONE, 1);
    build_singleton_window(segments, 512);
    send_window(segments);
    expect_marker(REASON_NONE, 1);
    build_singleton_window(segments, 530);
    send_window(segments);
    expect_marker(REASON_BUSY, 0);
    build_singleton_window(segments, 20);
    send_window(segments);
    expect_marker(REASON_BUSY, 0);
    idle_core(300);
    if (trk_valid !== 1'b1) fail("no word waits on the track stream while trk_ready is low");
    ready_force_low = 0;
    wait_drained();

    // Markers queued in the track stream. With a minimum count of 2 these windows send no tracks, so
    // each marker leaves the drain as soon as its table has been read.
    reg_write(ADDR_MIN_COUNT, 32'd2);
    settle_config();
    ready_force_low = 1;
    queued = '{6, 6, 530, 512, 6, 6, 6, 520};
    foreach (queued[i]) begin
      build_singleton_window(segments, queued[i]);
      send_window(segments);
      expect_marker(REASON_NONE, queued[i] >= 512);
      if (i == 0) waiting = sent[sent.size() - 1];
      idle_core(600);
    end
    if (trk_valid !== 1'b1 || trk_data[8:0] != 0 || trk_data[43] !== 1'b0 || int'(trk_data[63:56]) != waiting.wn)
      fail($sformatf("%s waits on the track stream, expected the marker of window %0d", describe(trk_data), waiting.wn));
    ready_force_low = 0;
    wait_drained();

    // Core reset while a full window's marker waits at the pins
    ready_force_low = 1;
    build_singleton_window(segments, 530);
    send_window(segments);
    waiting = sent[sent.size() - 1];
    idle_core(800);
    if (trk_valid !== 1'b1 || trk_data[8:0] != 0 || trk_data[43] !== 1'b1 || int'(trk_data[63:56]) != waiting.wn)
      fail($sformatf("%s waits on the track stream, expected window %0d with the table-full flag", describe(trk_data),
                     waiting.wn));
    apply_reset(1, 0, RESET_LENGTH);
    ready_force_low = 0;
    idle_core(20);

    // Resync window that would fill its table, then a clean window and a full one
    build_singleton_window(segments, 530);
    send_window(segments);
    expect_marker(REASON_RESYNC, 0);
    #(CONFIG_SETTLE);
    build_singleton_window(segments, 40);
    send_window(segments);
    expect_marker(REASON_NONE, 0);
    idle_core(300);
    build_singleton_window(segments, 512);
    send_window(segments);
    expect_marker(REASON_NONE, 1);
    wait_drained();
    check_counters("table full");
    if (directed_checked != directed_expected)
      fail($sformatf("%0d of %0d directed windows reached the track stream", directed_checked, directed_expected));
  endtask

  task automatic run_random();
    logic [39:0] segments[$];
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    int seed;
    int choice;
    int gap;
    bit jitter;
    logic [31:0] random_weights;
    bit done;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    bus_state = bus_state ^ (longint'(seed) << 20);
    ready_state = ready_state ^ (longint'(seed) << 7);
    void'(rnd(2));
    start_up(1 + rnd(2));
    done = 0;
    fork
      begin
        for (int w = 0; w < 30; w++) begin
          choice = rnd(10);
          if (choice < 4) build_curler_window(segments, 5 + rnd(250));
          else if (choice < 6) build_singleton_window(segments, 1 + rnd(120));
          else if (choice < 7) begin
            segments.delete();
            for (int i = 0; i < 20 + rnd(60); i++)
              segments.push_back(random_bin_segment(127, 3, 62, 2));
          end else if (choice < 8) begin
            segments.delete();
            for (int i = 0; i < 5 + rnd(40); i++)
              segments.push_back(random_raw_segment(0, 16, -512, 1024, 0, 4096));
          end else begin
            build_curler_window(segments, 30 + rnd(100));
            for (int i = 0; i < 8; i++) begin
              logic [39:0] bad_segment;
              bad_segment = random_raw_segment(9, 7, 0, 600, 0, 3000);
              segments.insert(rnd(segments.size()), bad_segment);
            end
          end
          if (rnd(4) == 0) begin
            ready_percent = 30 + rnd(70);
            ready_burst = 1 + rnd(40);
          end else begin
            ready_percent = 100;
          end
          gap = (rnd(3) == 0) ? rnd(600) : 0;
          jitter = rnd(2);
          send_window(segments, 2, gap, jitter);
        end
        ready_percent = 100;
        done = 1;
      end
      begin
        while (!done) begin
          idle_core(50 + bus_rnd(400));
          choice = bus_rnd(6);
          if (choice == 0) begin
            random_weights = 32'(bus_rnd(1 << 30));
            random_weights[31:30] = 2'(bus_rnd(4));
            reg_write(ADDR_WEIGHT_LO, random_weights);
          end
          else if (choice == 1) reg_write(ADDR_WEIGHT_HI, 32'(bus_rnd(16)));
          else if (choice == 2) reg_write(ADDR_MIN_COUNT, 32'(bus_rnd(4)));
          else if (choice == 3) reg_write(ADDR_DET_MIN, 32'(bus_rnd(65536)));
          else begin
            ahb_access(0, ADDR_COUNTERS + 12'(4 * bus_rnd(8)), 32'h0, 3'b010, 0, rdata, error, aborted, waits);
            if (error) fail("counter read gave ERROR");
          end
        end
      end
    join
    wait_drained();
    check_counters("random");
  endtask

  // Watchdog
  realtime watchdog_ns = 3.0e6;

  // A long case moves the deadline on
  initial begin
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    $display("[%0t] watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Marker order in the directed cases of short windows. Every window sent while the watch is on
  // must get exactly one marker, in window order, and the stream must go quiet behind the last one.
  bit watch_on = 0;
  string watch_case = "";
  int watch_numbers[$];
  longint watch_last_cycles[$];
  int watch_previous = 0;
  int watch_sent = 0;
  int watch_markers = 0;
  int watch_disorder = 0;
  int watch_stray = 0;
  int watch_late = 0;
  longint watch_latency_limit = 0;
  longint watch_latency_worst = 0;

  // Printed also past the first 25 failures
  function automatic void fail_summary(string message);
    error_count++;
    $display("[%0t] CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void watch_marker(int wn);
    int expected;
    longint last_cycle;
    longint latency;
    watch_markers++;
    if (wn != ((watch_previous + 1) & 255)) begin
      watch_disorder++;
      fail($sformatf("%s: marker of window %0d follows the marker of window %0d", watch_case, wn, watch_previous));
    end
    watch_previous = wn;
    if (watch_numbers.size() == 0) begin
      watch_stray++;
      fail($sformatf("%s: marker of window %0d after every window had its marker", watch_case, wn));
      return;
    end
    expected = watch_numbers.pop_front();
    last_cycle = watch_last_cycles.pop_front();
    if (wn != expected) return;
    latency = core_cycle - last_cycle;
    if (latency > watch_latency_worst) watch_latency_worst = latency;
    if (watch_latency_limit > 0 && latency > watch_latency_limit) begin
      watch_late++;
      fail($sformatf("%s: marker of window %0d %0d clocks after its last segment, limit %0d", watch_case, wn,
                     latency, watch_latency_limit));
    end
  endfunction

  always @(posedge core_clk) begin
    if (watch_on && core_rst_n === 1'b1 && trk_valid === 1'b1 && trk_ready === 1'b1 && trk_data[8:0] == 0)
      watch_marker(int'(trk_data[63:56]));
  end

  task automatic watch_start(string name, longint latency_limit = 0);
    watch_case = name;
    watch_numbers.delete();
    watch_last_cycles.delete();
    watch_previous = (bench_wn + 255) & 255;
    watch_sent = 0;
    watch_markers = 0;
    watch_disorder = 0;
    watch_stray = 0;
    watch_late = 0;
    watch_latency_limit = latency_limit;
    watch_latency_worst = 0;
    watch_on = 1;
  endtask

  task automatic watch_window();
    tb_window w;
    w = sent[sent.size() - 1];
    watch_numbers.push_back(w.wn & 255);
    watch_last_cycles.push_back(w.last_cycle);
    watch_sent++;
  endtask

  // Waits for every marker, then the stream must stay idle
  task automatic watch_finish(int limit_cycles, int idle_cycles = 500);
    longint start;
    int busy_cycles;
    start = core_cycle;
    while (watch_markers < watch_sent && core_cycle - start < limit_cycles) @(posedge core_clk);
    busy_cycles = 0;
    repeat (idle_cycles) begin
      @(posedge core_clk);
      if (trk_valid !== 1'b0) busy_cycles++;
    end
    watch_on = 0;
    $display("[%0t] %s: %0d windows, %0d markers, %0d out of order, %0d extra, latest marker %0d clocks after its window's last segment",
             $realtime, watch_case, watch_sent, watch_markers, watch_disorder, watch_stray, watch_latency_worst);
    if (watch_markers != watch_sent)
      fail_summary($sformatf("%s: %0d markers for %0d windows", watch_case, watch_markers, watch_sent));
    if (watch_disorder != 0)
      fail_summary($sformatf("%s: %0d markers out of window order", watch_case, watch_disorder));
    if (watch_late != 0)
      fail_summary($sformatf("%s: %0d markers later than %0d clocks after their window's last segment (worst %0d)",
                             watch_case, watch_late, watch_latency_limit, watch_latency_worst));
    if (busy_cycles != 0)
      fail_summary($sformatf("%s: trk_valid high in %0d of %0d clocks after the last window was answered", watch_case,
                             busy_cycles, idle_cycles));
  endtask

  // First window after a core reset, discarded for resync
  task automatic discarded_window();
    logic [39:0] segments[$];
    segments.push_back(make_segment(0, 0, 100, 100, 500));
    segments.push_back(make_segment(0, 1, 200, 120, 600));
    send_window(segments);
    expect_marker(REASON_RESYNC, 0);
  endtask

  // Fifteen one-segment windows four clocks apart while the stream is stopped. Once the drain
  // holds what the stopped stream cannot take, later windows are dropped busy.
  task automatic short_windows_stopped();
    logic [39:0] segments[$];
    wait_drained();
    apply_reset(1, 0, RESET_LENGTH);
    idle_core(12);
    discarded_window();
    reg_write(ADDR_MIN_COUNT, 32'd1);
    reg_write(ADDR_DET_MIN, 32'd0);
    settle_config();
    wait_drained();
    watch_start("fifteen short windows, stream stopped");
    ready_force_low = 1;
    for (int i = 0; i < 15; i++) begin
      segments.delete();
      segments.push_back(seg_for_bin(40, 40, i % 2, (i / 2) % 2, i % 9, 700 + i));
      send_window(segments, 4);
      watch_window();
    end
    idle_core(300);
    ready_force_low = 0;
    watch_finish(5000);
    wait_drained(5000);
    check_counters("fifteen short windows, stream stopped");
  endtask

  // The stream stays stopped over 140,000 one-segment windows, so the run of busy drops passes 65,536 twice
  task automatic long_run_of_dropped_windows();
    logic [39:0] segments[$];
    wait_drained();
    watchdog_ns = $realtime + 8.0e6;
    watch_start("140,000 short windows, stream stopped");
    ready_force_low = 1;
    idle_core(2);
    segments.push_back(seg_for_bin(40, 40, 0, 0, 0, 800));
    for (int i = 0; i < 140000; i++) begin
      send_window(segments);
      watch_window();
    end
    ready_force_low = 0;
    watch_finish(400000);
    wait_drained(5000);
    check_counters("140,000 short windows, stream stopped");
  endtask

  // Forty one-segment windows two or three clocks apart, right after a core reset
  task automatic short_windows_after_reset();
    logic [39:0] segments[$];
    wait_drained();
    reg_write(ADDR_MIN_COUNT, 32'd1);
    reg_write(ADDR_DET_MIN, 32'd0);
    settle_config();
    apply_reset(1, 0, RESET_LENGTH);
    idle_core(12);
    watch_start("forty short windows after a core reset");
    discarded_window();
    watch_window();
    settle_config();
    for (int i = 0; i < 40; i++) begin
      segments.delete();
      segments.push_back(random_bin_segment(0, 128, 0, 64));
      send_window(segments, 2 + rnd(2));
      watch_window();
    end
    watch_finish(5000);
    wait_drained(5000);
    check_counters("forty short windows after a core reset");
  endtask

  // Bursts of thirty one-segment windows two to five clocks apart, trk_ready high
  task automatic short_window_bursts();
    logic [39:0] segments[$];
    wait_drained();
    reg_write(ADDR_MIN_COUNT, 32'd1);
    reg_write(ADDR_DET_MIN, 32'd0);
    settle_config();
    for (int burst = 0; burst < 8; burst++) begin
      watch_start($sformatf("burst %0d of thirty short windows", burst));
      for (int i = 0; i < 30; i++) begin
        segments.delete();
        segments.push_back(random_bin_segment(0, 128, 0, 64));
        send_window(segments, 2 + rnd(4));
        watch_window();
      end
      watch_finish(5000, 300);
    end
    wait_drained(5000);
    check_counters("bursts of short windows");
  endtask

  // Back-to-back windows of 512 radial segments. Each segment opens a candidate of count 1, below
  // the reset minimum count of 2, so the drain skips every entry at one read a clock, with any
  // engine count. The marker then follows the window's last segment by the 512 reads and the
  // pipeline's latency, 536 clocks. At the engines' pace it would take about twice as long.
  localparam int SKIPPED_TABLE_LATENCY = 560;

  task automatic run_two_engines();
    logic [39:0] segments[$];
    start_up(2);
    wait_drained();
    watch_start("windows of 512 skipped candidates", SKIPPED_TABLE_LATENCY);
    for (int w = 0; w < 8; w++) begin
      segments.delete();
      for (int i = 0; i < 512; i++) segments.push_back(make_segment(0, i % 9, (w * 997 + i * 16) & 8191, 0, 200 + 7 * i));
      send_window(segments);
      expect_marker(REASON_NONE, 1);
      watch_window();
    end
    watch_finish(3000);
    wait_drained();
    check_counters("two engines");
    if (directed_checked != directed_expected)
      fail($sformatf("%0d of %0d directed windows reached the track stream", directed_checked, directed_expected));
  endtask

  // A configuration write, then a STATUS read whose address phase lies in the write's data phase
  task automatic write_then_status(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] status,
                                   output bit error);
    int waits;
    int slot;
    fabric_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = addr;
    ahb_hsize = 3'b010;

    // Write address phase
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < 400);
    #(DRIVE_DELAY);
    ahb_hwdata = data;
    ahb_haddr = ADDR_STATUS;
    ahb_hwrite = 1'b0;

    // Write data phase and read address phase
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < 400);
    if (ahb_hresp !== 1'b0 || waits != 1)
      fail($sformatf("write of %08h to %03h: hresp %b after %0d wait states", data, addr, ahb_hresp, waits - 1));
    slot = config_slot(addr);
    shadow[slot] = data & config_mask(slot);
    push_config($realtime);
    #(DRIVE_DELAY);
    ahb_idle();

    // Read data phase
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < 400);
    status = ahb_hrdata;
    error = (ahb_hresp !== 1'b0);
  endtask

  task automatic status_behind_write();
    logic [11:0] addrs[4];
    logic [31:0] values[4];
    logic [31:0] status;
    bit error;
    addrs = '{ADDR_WEIGHT_LO, ADDR_WEIGHT_HI, ADDR_MIN_COUNT, ADDR_DET_MIN};
    values = '{32'h2468_1357, 32'h0000_0003, 32'd1, 32'd50};
    foreach (addrs[i]) begin
      settle_config();
      reg_expect(ADDR_STATUS, 32'h0000_0000);
      write_then_status(addrs[i], values[i], status, error);
      if (error || status[0] !== 1'b1)
        fail_summary($sformatf("STATUS %s %08h in the beat behind a write to %03h, expected a pending transfer",
                               error ? "ERROR" : "OKAY", status, addrs[i]));
      reg_expect(addrs[i], values[i]);
    end
    settle_config();
    reg_expect(ADDR_STATUS, 32'h0000_0000);
  endtask

  // WINDOWS_DROPPED counts windows discarded for resync: the first window after a core reset, and
  // windows that arrive before the core has a configuration
  task automatic dropped_window_count();
    logic [39:0] segments[$];
    longint windows;
    longint dropped;
    wait_drained();
    apply_reset(1, 0, RESET_LENGTH);
    idle_core(12);
    discarded_window();
    wait_drained();
    read_counter(CNT_WINDOWS, windows);
    read_counter(CNT_DROPPED, dropped);
    if (windows != 1 || dropped != 1)
      fail_summary($sformatf("WINDOWS %0d and WINDOWS_DROPPED %0d after the discarded window, expected 1 and 1",
                             windows, dropped));

    // Core reset inside a fabric reset, so no configuration can reach the core until the fabric
    // leaves reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_asserted();
    fabric_rst_n = 1'b0;
    fabric_reset_asserted($realtime);
    ahb_idle();
    #(RESET_LENGTH);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    idle_core(12);
    for (int i = 0; i < 6; i++) begin
      build_curler_window(segments, 1 + i);
      send_window(segments);
      expect_marker(REASON_RESYNC, 0);
      idle_core(100);
    end
    wait_drained();
    fabric_edge();
    fabric_rst_n = 1'b1;
    fabric_release_time = $realtime;
    config_reloaded($realtime);
    settle_config();
    read_counter(CNT_WINDOWS, windows);
    read_counter(CNT_DROPPED, dropped);
    if (windows != 6 || dropped != 6)
      fail_summary($sformatf("WINDOWS %0d and WINDOWS_DROPPED %0d after six windows with no configuration, expected 6 and 6",
                             windows, dropped));

    // The reloaded configuration binds the next window
    build_curler_window(segments, 40);
    send_window(segments);
    expect_marker(REASON_NONE, 0);
    wait_drained();
    check_counters("windows dropped for resync");
    if (directed_checked != directed_expected)
      fail($sformatf("%0d of %0d directed windows reached the track stream", directed_checked, directed_expected));
  endtask

  initial begin
    int model_errors;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    model_errors = self_check();
    if (model_errors != 0) fail("reference model failed its own checks");
    case (test_name)
      "workload": run_workload();
      "hazards": run_hazards();
      "candidates": run_candidates();
      "tag0": run_tag0();
      "limits": begin
        run_limits();
        short_window_bursts();
        short_windows_after_reset();
      end
      "backpressure": begin
        run_backpressure();
        long_run_of_dropped_windows();
        short_windows_stopped();
      end
      "config": run_config();
      "ahb": begin
        run_ahb();
        status_behind_write();
        dropped_window_count();
      end
      "resets": run_resets();
      "table_full": run_table_full();
      "random": run_random();
      "two_engines": run_two_engines();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d windows checked, %0d resync, %0d busy drops, %0d with a full table, %0d on the newer configuration, %0d cycles",
             test_name, checked_windows, resync_windows, busy_drops, full_windows, alt_config_windows, core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
