// Scan shift through every chain of a placed or routed netlist
`timescale 1ns/1ps
module scan_shift_tb;

  // Shift mode runs both clocks at 25 MHz.
  localparam realtime SHIFT_PERIOD = 40ns;
  localparam int REPORT_LIMIT = 20;

  `include "scan_chains.svh"

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic trk_valid;
  logic [63:0] trk_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  csl dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .seg_valid(1'b0),
    .seg_data(40'd0),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .trk_ready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern bit that enters a chain in a given shift cycle. The source is a maximal-length
  // sequence of degree 11, in which every run of 11 bits within 2,047 cycles is unique, so
  // checking the flops after 11 successive shifts tells any two places in a chain apart.
  localparam int SEQUENCE_DEGREE = 11;
  localparam int SEQUENCE_PERIOD = 2047;
  bit sequence_bits [SEQUENCE_PERIOD];

  function automatic bit pattern(int chain, int cycle);
    return sequence_bits[(cycle + 131 * chain) % SEQUENCE_PERIOD];
  endfunction

  task automatic fill_sequence();
    logic [SEQUENCE_DEGREE-1:0] state;
    state = 1;
    for (int index = 0; index < SEQUENCE_PERIOD; index++) begin
      sequence_bits[index] = state[0];
      state = {state[2] ^ state[0], state[SEQUENCE_DEGREE-1:1]};
    end
  endtask

  int errors = 0;
  int flops_checked = 0;

  // After a number of shifts, position i of a chain holds the bit that went in i + 1 cycles ago.
  task automatic check_flop(int chain, int position, int shifts, logic value);
    logic expected;
    expected = pattern(chain, shifts - 1 - position);
    flops_checked++;
    if (value !== expected) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $error("chain %0d position %0d holds %b, expected %b", chain, position, value, expected);
      end
    end
  endtask

  int longest;
  int cycles;
  int compared;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      if (CHAIN_LENGTH[chain] < 1) $fatal(1, "chain %0d is empty", chain);
    end
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $fatal(1, "order file has %0d chains, the netlist %0d", CHAIN_COUNT, $bits(scan_in));
    end

    fill_sequence();
    if (2 * longest + SEQUENCE_DEGREE >= SEQUENCE_PERIOD) begin
      $fatal(1, "chains of %0d flops are too long for the pattern", longest);
    end

    // Each cycle: drive scan_in and compare scan_out on the low phase, then shift on the rising edge.
    cycles = 2 * longest + 1;
    compared = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared++;
          if (scan_out[chain] !== pattern(chain, cycle - CHAIN_LENGTH[chain])) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $error("cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, scan_out[chain],
                     pattern(chain, cycle - CHAIN_LENGTH[chain]));
            end
          end
        end
      end
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      fabric_clk = 1'b0;

      // Every flop, after each of the first shifts that fill all chains
      if (cycle >= longest - 1 && cycle < longest - 1 + SEQUENCE_DEGREE) begin
        check_flops(cycle + 1);
      end
    end

    if (errors == 0 && flops_checked > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops in order (%0d checks), %0d scan_out bits over %0d cycles",
               CHAIN_COUNT, flops_checked / SEQUENCE_DEGREE, flops_checked, compared, cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
