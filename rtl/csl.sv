// Curler segment linker, top level
module csl
  import csl_pkg::*;
#(
  parameter int ENGINES = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        seg_valid,
  input  logic [39:0] seg_data,

  output logic        trk_valid,
  output logic [63:0] trk_data,
  input  logic        trk_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // Resets and test
  // fabric_rst_n is the bus reset, already released in step with fabric_clk by the bridge.
  logic core_reset_n;
  logic test_enable;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  assign test_enable = scan_en | test_mode;

  // The chains are stitched after placement.
  assign scan_out = 16'd0;

  // Configuration
  config_t shadow;
  logic    cfg_write;
  logic    cfg_busy;
  config_t cfg;
  logic    cfg_valid;

  // Counter pulses
  logic               count_segment;
  logic               count_bad;
  logic               count_discard;
  logic               count_table_full;
  logic               count_window_dropped;
  logic [ENGINES-1:0] count_singular;
  logic               count_window;
  logic               count_track;

  // Segment path
  logic           token_valid;
  segment_token_t token;
  logic           fit_valid;
  fit_token_t     fit;
  logic           link_valid;
  link_token_t    link;

  seg_in u_seg_in (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .cfg(cfg),
    .cfg_valid(cfg_valid),
    .token_valid(token_valid),
    .token(token),
    // verilator lint_off PINCONNECTEMPTY
    .slot(),
    // verilator lint_on PINCONNECTEMPTY
    .count_segment(count_segment),
    .count_bad(count_bad),
    .count_discard(count_discard)
  );

  seg_fit u_seg_fit (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .token_valid(token_valid),
    .token(token),
    .fit_valid(fit_valid),
    .fit(fit)
  );

  map_link u_map_link (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .fit_valid(fit_valid),
    .fit(fit),
    .link_valid(link_valid),
    .link(link),
    .count_table_full(count_table_full)
  );

  // Tables and drain
  logic                   drain_read_enable;
  logic                   drain_read_table;
  logic [8:0]             drain_read_addr;
  logic [1:0]             table_free;
  logic [ENTRY_WIDTH-1:0] drain_read_data;
  logic                   close_valid;
  window_close_t          close;

  cand_accum u_cand_accum (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .link_valid(link_valid),
    .link(link),
    .drain_read_enable(drain_read_enable),
    .drain_read_table(drain_read_table),
    .drain_read_addr(drain_read_addr),
    .table_free(table_free),
    .drain_read_data(drain_read_data),
    .close_valid(close_valid),
    .close(close),
    .count_window_dropped(count_window_dropped)
  );

  logic [ENGINES-1:0]     engine_ready;
  logic [ENGINES-1:0]     engine_valid;
  logic [ENTRY_WIDTH-1:0] engine_entry;
  logic [15:0]            engine_det_min;
  logic                   marker_valid;
  logic                   marker_ready;
  logic [7:0]             marker_window;
  logic [9:0]             marker_tracks;
  drop_reason_t           marker_drop;
  logic                   marker_full;

  refit_drain #(
    .ENGINES(ENGINES)
  ) u_refit_drain (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .close_valid(close_valid),
    .close(close),
    .drain_read_data(drain_read_data),
    .engine_ready(engine_ready),
    .marker_ready(marker_ready),
    .drain_read_enable(drain_read_enable),
    .drain_read_table(drain_read_table),
    .drain_read_addr(drain_read_addr),
    .table_free(table_free),
    .engine_valid(engine_valid),
    .engine_entry(engine_entry),
    .engine_det_min(engine_det_min),
    .marker_valid(marker_valid),
    .marker_window(marker_window),
    .marker_tracks(marker_tracks),
    .marker_drop(marker_drop),
    .marker_full(marker_full)
  );

  // Engines
  logic [ENGINES-1:0]    result_valid;
  logic [ENGINES-1:0]    result_ready;
  logic [ENGINES*64-1:0] result_track;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    refit_engine u_engine (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .test_enable(test_enable),
      .in_valid(engine_valid[engine]),
      .in_entry(engine_entry),
      .in_det_min(engine_det_min),
      .out_ready(result_ready[engine]),
      .in_ready(engine_ready[engine]),
      .out_valid(result_valid[engine]),
      .out_track(result_track[64*engine +: 64]),
      .count_singular(count_singular[engine])
    );
  end

  // Track stream
  trk_out #(
    .ENGINES(ENGINES)
  ) u_trk_out (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .result_valid(result_valid),
    .result_track(result_track),
    .result_ready(result_ready),
    .marker_valid(marker_valid),
    .marker_window(marker_window),
    .marker_tracks(marker_tracks),
    .marker_drop(marker_drop),
    .marker_full(marker_full),
    .marker_ready(marker_ready),
    .trk_ready(trk_ready),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .count_window(count_window),
    .count_track(count_track)
  );

  // Registers and crossings
  logic        core_in_reset;
  logic        stat_request;
  logic [2:0]  stat_select;
  logic        stat_done;
  logic        stat_error;
  logic [31:0] stat_data;

  ahb_regs u_ahb_regs (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .test_enable(test_enable),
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
    .cfg_busy(cfg_busy),
    .core_in_reset(core_in_reset),
    .shadow(shadow),
    .cfg_write(cfg_write),
    .stat_request(stat_request),
    .stat_select(stat_select),
    .stat_done(stat_done),
    .stat_error(stat_error),
    .stat_data(stat_data)
  );

  cdc_cfg u_cdc_cfg (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .test_enable(test_enable),
    .shadow(shadow),
    .cfg_write(cfg_write),
    .cfg_busy(cfg_busy),
    .cfg(cfg),
    .cfg_valid(cfg_valid)
  );

  cdc_stat #(
    .ENGINES(ENGINES)
  ) u_cdc_stat (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .test_enable(test_enable),
    .count_segment(count_segment),
    .count_bad(count_bad),
    .count_discard(count_discard),
    .count_table_full(count_table_full),
    .count_window(count_window),
    .count_window_dropped(count_window_dropped),
    .count_track(count_track),
    .count_singular(count_singular),
    .stat_request(stat_request),
    .stat_select(stat_select),
    .stat_done(stat_done),
    .stat_error(stat_error),
    .stat_data(stat_data),
    .core_in_reset(core_in_reset)
  );

endmodule
