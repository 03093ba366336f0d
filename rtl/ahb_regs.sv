// AHB-Lite register slave on the fabric clock
//
// Configuration registers and STATUS answer with zero wait states. A counter read asks the
// snapshot crossing for the value and holds ahb_hreadyout low until it returns. Errors use the
// two-cycle AHB-Lite response. fabric_rst_n is the bus reset and is already released in step
// with fabric_clk by the bridge, so it is used directly.
module ahb_regs
  import csl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        cfg_busy,
  input  logic        core_in_reset,
  output config_t     shadow,
  output logic        cfg_write,

  output logic        stat_request,
  output logic [2:0]  stat_select,
  input  logic        stat_done,
  input  logic        stat_error,
  input  logic [31:0] stat_data
);

  localparam logic [31:0] ID_VALUE = 32'h4353_4C32;
  localparam logic [35:0] WEIGHTS_RESET = 36'h1_1111_1111;
  localparam logic [8:0] MIN_COUNT_RESET = 9'd2;
  localparam logic [15:0] DET_MIN_RESET = 16'h0010;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_WEIGHT_LO = 10'h001;
  localparam logic [9:0] WORD_WEIGHT_HI = 10'h002;
  localparam logic [9:0] WORD_MIN_COUNT = 10'h003;
  localparam logic [9:0] WORD_DET_MIN = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;

  typedef enum logic [2:0] {
    DATA_NONE = 3'd0,
    DATA_READ = 3'd1,
    DATA_WRITE = 3'd2,
    DATA_COUNTER_WAIT = 3'd3,
    DATA_COUNTER_DONE = 3'd4,
    DATA_ERROR_FIRST = 3'd5,
    DATA_ERROR_SECOND = 3'd6
  } data_state_t;

  // Address phase decode
  logic [9:0] word;
  logic address_phase;
  logic is_config;
  logic is_counter;
  logic is_readable;
  logic address_error;

  assign word = ahb_haddr[11:2];
  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign is_config = word >= WORD_WEIGHT_LO && word <= WORD_DET_MIN;
  assign is_counter = word[9:3] == 7'd1;
  assign is_readable = word <= WORD_STATUS || is_counter;
  assign address_error = ahb_hsize != 3'b010
                      || ahb_haddr[1:0] != 2'b00
                      || !is_readable
                      || (ahb_hwrite && !is_config);

  // Data phase
  data_state_t state;
  logic [9:0] data_word;
  logic [31:0] counter_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DATA_NONE;
      data_word <= 10'd0;
      stat_request <= 1'b0;
    end else begin
      stat_request <= 1'b0;

      case (state)
        DATA_COUNTER_WAIT: begin
          if (stat_done) begin
            state <= stat_error ? DATA_ERROR_FIRST : DATA_COUNTER_DONE;
          end
        end

        DATA_ERROR_FIRST: begin
          state <= DATA_ERROR_SECOND;
        end

        default: begin
          if (ahb_hready) begin
            if (!address_phase) begin
              state <= DATA_NONE;
            end else if (address_error) begin
              state <= DATA_ERROR_FIRST;
            end else if (is_counter) begin
              state <= DATA_COUNTER_WAIT;
              stat_request <= 1'b1;
            end else if (ahb_hwrite) begin
              state <= DATA_WRITE;
            end else begin
              state <= DATA_READ;
            end
            data_word <= word;
          end
        end
      endcase
    end
  end

  assign stat_select = data_word[2:0];

  always_ff @(posedge clk) begin
    if (state == DATA_COUNTER_WAIT && stat_done) begin
      counter_value <= stat_data;
    end
  end

  // Shadow configuration
  logic shadow_enable;
  logic shadow_clk;

  assign shadow_enable = state == DATA_WRITE;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_enable),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow.weights <= WEIGHTS_RESET;
      shadow.min_count <= MIN_COUNT_RESET;
      shadow.det_min <= DET_MIN_RESET;
    end else begin
      case (data_word)
        WORD_WEIGHT_LO: begin
          shadow.weights[31:0] <= ahb_hwdata;
        end
        WORD_WEIGHT_HI: begin
          shadow.weights[35:32] <= ahb_hwdata[3:0];
        end
        WORD_MIN_COUNT: begin
          shadow.min_count <= ahb_hwdata[8:0];
        end
        default: begin
          shadow.det_min <= ahb_hwdata[15:0];
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= shadow_enable;
    end
  end

  // Read data and response
  always_comb begin
    ahb_hrdata = 32'd0;
    if (state == DATA_COUNTER_DONE) begin
      ahb_hrdata = counter_value;
    end else if (state == DATA_READ) begin
      case (data_word)
        WORD_ID: ahb_hrdata = ID_VALUE;
        WORD_WEIGHT_LO: ahb_hrdata = shadow.weights[31:0];
        WORD_WEIGHT_HI: ahb_hrdata = {28'd0, shadow.weights[35:32]};
        WORD_MIN_COUNT: ahb_hrdata = {23'd0, shadow.min_count};
        WORD_DET_MIN: ahb_hrdata = {16'd0, shadow.det_min};
        // A write in the previous beat has not reached the crossing yet.
        default: ahb_hrdata = {30'd0, core_in_reset, cfg_busy || cfg_write};
      endcase
    end
  end

  assign ahb_hreadyout = state != DATA_COUNTER_WAIT && state != DATA_ERROR_FIRST;
  assign ahb_hresp = state == DATA_ERROR_FIRST || state == DATA_ERROR_SECOND;

endmodule
