// Event counters and their snapshot crossing to the fabric
//
// The eight counters run in the core domain on one-clock pulses from the units. A counter read
// on the fabric side raises a request; the core copies all counters into the snapshot registers
// and acknowledges, and the fabric returns the selected snapshot word. A read that finds the core
// in reset, or sees it enter reset before the acknowledge, ends with an error instead.
module cdc_stat #(
  parameter int ENGINES = 4
) (
  input  logic               core_clk,
  // core_rst_n also crosses to the fabric as a status bit
  /* verilator lint_off SYNCASYNCNET */
  input  logic               core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic               fabric_clk,
  input  logic               fabric_rst_n,
  input  logic               test_enable,

  input  logic               count_segment,
  input  logic               count_bad,
  input  logic               count_discard,
  input  logic               count_table_full,
  input  logic               count_window,
  input  logic               count_window_dropped,
  input  logic               count_track,
  input  logic [ENGINES-1:0] count_singular,

  input  logic               stat_request,
  input  logic [2:0]         stat_select,
  output logic               stat_done,
  output logic               stat_error,
  output logic [31:0]        stat_data,
  output logic               core_in_reset
);

  localparam int COUNTERS = 8;

  // Counters, in register map order
  logic [COUNTERS-1:0] events;
  logic [31:0] increments [COUNTERS];
  logic [31:0] counters [COUNTERS];

  assign events = {|count_singular, count_track, count_window_dropped, count_window,
                   count_table_full, count_discard, count_bad, count_segment};

  always_comb begin
    for (int index = 0; index < COUNTERS - 1; index++) begin
      increments[index] = 32'd1;
    end
    increments[COUNTERS-1] = 32'($countones(count_singular));
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk(core_clk),
      .enable(events[index]),
      .test_enable(test_enable),
      .gated_clk(counter_clk)
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + increments[index];
      end
    end

    assign counters[index] = count;
  end

  // Core side of the handshake
  logic request;
  logic request_core;
  logic acknowledge;
  logic take;
  logic snapshot_clk;
  logic [31:0] snapshot [COUNTERS];

  sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_core)
  );

  assign take = request_core && !acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_snapshot_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

  // Fabric side
  typedef enum logic [1:0] {
    FABRIC_IDLE = 2'd0,
    FABRIC_WAIT_LOW = 2'd1,
    FABRIC_WAIT_ACK = 2'd2
  } fabric_state_t;

  fabric_state_t state;
  logic acknowledge_fabric;
  logic core_running;
  logic [2:0] select;

  sync_2ff #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(acknowledge),
    .q(acknowledge_fabric)
  );

  // Reset value 1 so that a read in the first cycle after a fabric reset is not refused.
  sync_2ff #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(core_rst_n),
    .q(core_running)
  );

  assign core_in_reset = !core_running;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      state <= FABRIC_IDLE;
      request <= 1'b0;
      select <= 3'd0;
      stat_done <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      stat_done <= 1'b0;

      case (state)
        FABRIC_IDLE: begin
          if (stat_request) begin
            select <= stat_select;
            if (!core_running) begin
              stat_done <= 1'b1;
              stat_error <= 1'b1;
            end else if (acknowledge_fabric) begin
              state <= FABRIC_WAIT_LOW;
            end else begin
              request <= 1'b1;
              state <= FABRIC_WAIT_ACK;
            end
          end
        end

        FABRIC_WAIT_LOW: begin
          if (!core_running) begin
            stat_done <= 1'b1;
            stat_error <= 1'b1;
            state <= FABRIC_IDLE;
          end else if (!acknowledge_fabric) begin
            request <= 1'b1;
            state <= FABRIC_WAIT_ACK;
          end
        end

        default: begin
          if (acknowledge_fabric) begin
            request <= 1'b0;
            stat_done <= 1'b1;
            stat_error <= 1'b0;
            state <= FABRIC_IDLE;
          end else if (!core_running) begin
            request <= 1'b0;
            stat_done <= 1'b1;
            stat_error <= 1'b1;
            state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // The snapshot is stable while the acknowledge is high, so it is sampled straight across.
  always_ff @(posedge fabric_clk) begin
    if (state == FABRIC_WAIT_ACK && acknowledge_fabric) begin
      stat_data <= snapshot[select];
    end
  end

endmodule
