`timescale 1ns/1ps
// Four-state check that no control output of bicske_sync is unknown once reset has acted.
module xcheck_tb;

  localparam real CLK_PERIOD  = 8.447;
  localparam real RING_PERIOD = 50.0;
  localparam logic [7:0] BLOCK_ID = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'hB5C0_0100;

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic [23:0] w_smp_tdata = 24'h000000;
  logic        w_smp_tvalid = 1'b0;
  logic [23:0] w_rate_word;
  logic        w_rate_valid;
  logic [31:0] e_out_tdata;
  logic [3:0]  e_out_tuser;
  logic        e_out_tvalid;
  logic        n_ring_din = 1'b0;
  logic        n_ring_frame_in = 1'b0;
  logic        n_ring_dout;
  logic        n_ring_frame_out;
  logic        n_bist_en = 1'b0;
  logic [3:0]  n_bist_sel = 4'd0;
  logic        n_bist_men = 1'b0;
  logic        n_bist_wen = 1'b0;
  logic        n_bist_ren = 1'b0;
  logic [8:0]  n_bist_addr = 9'd0;
  logic [31:0] n_bist_din = 32'd0;
  logic [31:0] n_bist_bm = 32'd0;
  logic [31:0] n_bist_dout;
  logic        slot_active = 1'b0;

  bicske_sync dut (.*);

  // CLOCKS
  // The ring clock starts late so that its edges walk across the core clock.
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #17.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // CHECKS
  int core_checked = 0;
  int ring_checked = 0;
  int unknown_count = 0;
  int east_count = 0;
  int rate_count = 0;
  int ring_answers = 0;
  int bist_reads = 0;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("%0t: %s is unknown (%b)", $time, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_checked++;
      if ($isunknown(e_out_tvalid)) report_unknown("e_out_tvalid", 32'(e_out_tvalid));
      if ($isunknown(e_out_tuser)) report_unknown("e_out_tuser", 32'(e_out_tuser));
      if ($isunknown(w_rate_valid)) report_unknown("w_rate_valid", 32'(w_rate_valid));
      if ($isunknown(scan_out)) report_unknown("scan_out", 32'(scan_out));
      if ($isunknown(n_bist_dout)) report_unknown("n_bist_dout", 32'(n_bist_dout));
      if (e_out_tvalid === 1'b1 && $isunknown(e_out_tdata)) report_unknown("e_out_tdata with valid", 32'(e_out_tdata));
      if (w_rate_valid === 1'b1 && $isunknown(w_rate_word)) report_unknown("w_rate_word with valid", 32'(w_rate_word));
      east_count += int'(e_out_tvalid === 1'b1);
      rate_count += int'(w_rate_valid === 1'b1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checked++;
      if ($isunknown(n_ring_frame_out)) report_unknown("n_ring_frame_out", 32'(n_ring_frame_out));
      if ($isunknown(n_ring_dout)) report_unknown("n_ring_dout", 32'(n_ring_dout));
    end
  end

  // RING FRAMES
  // A frame is 58 bits, MSB first: id, write, address, turnaround, data, status.
  logic [57:0] answer;
  int          answer_bits = 0;

  always @(posedge ring_clk) begin
    if (n_ring_frame_out === 1'b1) begin
      answer = {answer[56:0], n_ring_dout};
      answer_bits++;
    end else if (answer_bits != 0) begin
      if (answer_bits == 58 && answer[57:50] == BLOCK_ID && answer[1:0] == 2'b01) begin
        ring_answers++;
        if (answer[49] == 1'b0 && answer[48:42] == 7'h00 && answer[33:2] != ID_VALUE) begin
          $error("ID read returned %h", answer[33:2]);
        end
      end
      answer_bits = 0;
    end
  end

  task automatic ring_frame(input logic write, input logic [6:0] address, input logic [31:0] data);
    logic [57:0] frame;
    frame = {BLOCK_ID, write, address, 8'h00, data, 2'b00};
    for (int bit_index = 57; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      n_ring_frame_in = 1'b1;
      n_ring_din = frame[bit_index];
    end
    @(negedge ring_clk);
    n_ring_frame_in = 1'b0;
    n_ring_din = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  // SAMPLES
  task automatic samples(input int count, input bit slot);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      w_smp_tvalid = 1'b1;
      w_smp_tdata = 24'($urandom);
      slot_active = slot;
      @(negedge clk);
      w_smp_tvalid = 1'b0;
      repeat (3 + (index % 2)) @(negedge clk);
    end
  endtask

  // BIST
  task automatic bist_write_read(input logic [3:0] select, input logic [8:0] address, input logic [31:0] data);
    @(negedge clk);
    n_bist_sel = select;
    n_bist_addr = address;
    n_bist_din = data;
    n_bist_bm = 32'hFFFF_FFFF;
    n_bist_men = 1'b1;
    n_bist_wen = 1'b1;
    @(negedge clk);
    n_bist_men = 1'b0;
    n_bist_wen = 1'b0;
    repeat (3) @(negedge clk);
    n_bist_men = 1'b1;
    n_bist_ren = 1'b1;
    @(negedge clk);
    n_bist_men = 1'b0;
    n_bist_ren = 1'b0;
    repeat (6) @(negedge clk);
    if (n_bist_dout !== data) begin
      $error("BIST read of macro %0d returned %h, written %h", select, n_bist_dout, data);
    end else begin
      bist_reads++;
    end
  endtask

  // SEQUENCE
  initial begin
    // Outputs are left unchecked until each reset has been low for a few cycles
    repeat (3) @(negedge clk);
    core_armed = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_armed = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    // Traffic on the west port and the ring together
    fork
      begin
        samples(60, 1'b1);
        samples(20, 1'b0);
        samples(40, 1'b1);
      end
      begin
        ring_frame(1'b1, 7'h01, 32'd1);
        ring_frame(1'b0, 7'h00, 32'd0);
      end
    join

    // Core reset alone in mid-traffic
    fork
      samples(30, 1'b1);
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // Ring reset alone in the middle of a frame
    fork
      ring_frame(1'b0, 7'h00, 32'd0);
      begin
        repeat (20) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (6) @(negedge ring_clk);
    ring_frame(1'b0, 7'h00, 32'd0);

    // BIST on a capture macro and on the profile macro
    @(negedge clk);
    n_bist_en = 1'b1;
    repeat (4) @(negedge clk);
    bist_write_read(4'd0, 9'd3, 32'hA5C3_0F1E);
    bist_write_read(4'd8, 9'd7, 32'h1234_5678);
    @(negedge clk);
    n_bist_en = 1'b0;
    samples(20, 1'b1);
    repeat (20) @(negedge clk);

    // VERDICT
    // The run must have moved data through every port, or the absence of unknowns proves nothing.
    $display("checked %0d core cycles and %0d ring cycles: %0d east transfers, %0d rate pulses, %0d ring answers, %0d BIST reads",
             core_checked, ring_checked, east_count, rate_count, ring_answers, bist_reads);
    if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d unknown output values after reset", unknown_count);
      $fatal(1);
    end
    if (east_count < 100 || rate_count < 2 || ring_answers < 3 || bist_reads != 2) begin
      $display("XCHECK FAIL: too little traffic to judge");
      $fatal(1);
    end
    $display("XCHECK PASS: no control output unknown after reset in %0d core cycles", core_checked);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
