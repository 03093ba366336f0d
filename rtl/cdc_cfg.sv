// Configuration transfer from the fabric shadow into the core
//
// The fabric side copies the shadow into a data register and raises a request, and the core
// takes the data once the synchronized request is high and answers with an acknowledge. A
// transfer follows every configuration write (one more if a write lands during a transfer) and
// runs whenever the core reports that it has had no configuration since its reset. A new
// request is raised only after the previous acknowledge has fallen, so the data register never
// changes while the core may still sample it.
module cdc_cfg
  import csl_pkg::*;
(
  input  logic    fabric_clk,
  // fabric_rst_n also crosses to the core as a status bit
  /* verilator lint_off SYNCASYNCNET */
  input  logic    fabric_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  logic    test_enable,
  input  config_t shadow,
  input  logic    cfg_write,
  output logic    cfg_busy,
  output config_t cfg,
  output logic    cfg_valid
);

  // Fabric side
  logic request;
  logic pending;
  logic acknowledge;
  logic acknowledge_fabric;
  logic cfg_needed;
  logic cfg_needed_fabric;
  logic start;
  logic data_clk;
  config_t transfer_data;

  sync_2ff #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(acknowledge),
    .q(acknowledge_fabric)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_needed_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(cfg_needed),
    .q(cfg_needed_fabric)
  );

  assign start = !request && !acknowledge_fabric && (pending || cfg_needed_fabric);
  assign cfg_busy = pending || request || acknowledge_fabric;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (cfg_write) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end

      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_fabric) begin
        request <= 1'b0;
      end
    end
  end

  clock_gate u_data_gate (
    .clk(fabric_clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    transfer_data <= shadow;
  end

  // Core side
  logic request_core;
  logic fabric_running;
  logic take;
  logic config_clk;

  sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_core)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_fabric_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(fabric_rst_n),
    .q(fabric_running)
  );

  assign take = request_core && !acknowledge && fabric_running;
  assign cfg_valid = !cfg_needed;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      cfg_needed <= 1'b1;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
        cfg_needed <= 1'b0;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_config_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg <= transfer_data;
  end

endmodule
