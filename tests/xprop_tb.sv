// Four-state check of the control outputs after the resets
`timescale 1ns/1ps
module xprop_tb;

  localparam realtime CORE_PERIOD = 7.861ns;
  localparam realtime FABRIC_PERIOD = 20ns;
  localparam realtime RESET_LENGTH = 80ns;
  localparam logic [31:0] ID_VALUE = 32'h43534C32;
  localparam logic [31:0] WEIGHT_LO_RESET = 32'h11111111;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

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
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs, every edge once both resets have been applied
  bit resets_done = 0;
  int unknown_count = 0;

  always @(posedge core_clk) begin
    if (resets_done && $isunknown({trk_valid, scan_out})) begin
      unknown_count++;
      $error("%t: trk_valid %b scan_out %h", $realtime, trk_valid, scan_out);
    end
    if (resets_done && trk_valid === 1'b1 && $isunknown(trk_data)) begin
      unknown_count++;
      $error("%t: trk_data %h while trk_valid is high", $realtime, trk_data);
    end
  end

  always @(posedge fabric_clk) begin
    if (resets_done && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown_count++;
      $error("%t: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
    end
  end

  // Markers seen on the track stream
  int words = 0;
  always @(posedge core_clk) begin
    if (trk_valid === 1'b1 && trk_ready) begin
      words++;
    end
  end

  // One read; the data is checked where the data phase ends
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic response);
    int waits;
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 100);
    data = ahb_hrdata;
    response = ahb_hresp;
    if ($isunknown({data, response})) begin
      unknown_count++;
      $error("%t: read of %03h ended with hrdata %h hresp %b", $realtime, address, data, response);
    end
  endtask

  logic [31:0] data;
  logic response;

  initial begin
    #100us;
    $fatal(1, "XPROP FAIL: watchdog");
  end

  initial begin
    // Both resets at their minimum length, released together
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    resets_done = 1;
    if ($isunknown({trk_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
      unknown_count++;
      $error("%t: unknown control output as the resets end", $realtime);
    end

    // Access in the first fabric cycle after reset
    ahb_read(12'h000, data, response);
    if (data !== ID_VALUE || response !== 1'b0) begin
      $error("ID read gave %h, hresp %b", data, response);
    end
    ahb_read(12'h004, data, response);
    if (data !== WEIGHT_LO_RESET || response !== 1'b0) begin
      $error("WEIGHT_LO read gave %h, hresp %b", data, response);
    end

    // The first window after a core reset is discarded, so one last segment gives a marker.
    repeat (8) @(posedge core_clk);
    seg_valid <= 1'b1;
    seg_data <= {1'b1, 4'd1, 13'd100, 10'd200, 12'd1000};
    @(posedge core_clk);
    seg_valid <= 1'b0;
    seg_data <= '0;
    fork
      wait (words > 0);
      begin
        repeat (2000) @(posedge core_clk);
        $error("no word on the track stream after 2000 clocks");
      end
    join_any
    disable fork;

    // Counter read once the core is running
    ahb_read(12'h020, data, response);
    repeat (20) @(posedge fabric_clk);

    if (unknown_count == 0 && words > 0) begin
      $display("XPROP PASS: %0d track words, no unknown control output", words);
    end else begin
      $error("XPROP FAIL: %0d unknown values, %0d track words", unknown_count, words);
    end
    $finish;
  end

endmodule
