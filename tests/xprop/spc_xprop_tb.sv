// Four-state check that no control output of the SPC is unknown after reset.
`timescale 1ns/1ps
module spc_xprop_tb #(
  // The store buffer's size, which the RTL takes as its SHADOW_ENTRIES; the
  // make target passes the same figure to both.
  parameter int SHADOW_ENTRIES = 128
);

  localparam int W = SHADOW_ENTRIES > 48 ? SHADOW_ENTRIES : 48;   // widest checked output

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [SHADOW_ENTRIES-1:0] replay_mask;
  logic [15:0]  scan_out;
  logic         scan_ring_out;
  logic         result0_valid;
  logic         result1_valid;
  logic         result2_valid;
  logic [2:0]   result0_code;
  logic [2:0]   result1_code;
  logic [2:0]   result2_code;
  logic [6:0]   result0_sb_id;
  logic [6:0]   result1_sb_id;
  logic [6:0]   result2_sb_id;
  logic         replay_valid;
  logic         walker_req_ready;
  logic         walker_ack_valid;
  logic [5:0]   walker_ack_count;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;
  integer       errors = 0;
  integer       checks = 0;

  always #0.5555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // The data inputs are left unknown on purpose, with only the valids at 0.
  spc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'bx),
    .scan_out          (scan_out),
    .scan_ring_in      (1'bx),
    .scan_ring_out     (scan_ring_out),
    .lookup0_valid     (1'b0),
    .lookup1_valid     (1'b0),
    .lookup2_valid     (1'b0),
    .lookup0_slot      (12'bx),
    .lookup1_slot      (12'bx),
    .lookup2_slot      (12'bx),
    .lookup0_subpage   (5'bx),
    .lookup1_subpage   (5'bx),
    .lookup2_subpage   (5'bx),
    .lookup0_sb_id     (7'bx),
    .lookup1_sb_id     (7'bx),
    .lookup2_sb_id     (7'bx),
    .result0_valid     (result0_valid),
    .result1_valid     (result1_valid),
    .result2_valid     (result2_valid),
    .result0_code      (result0_code),
    .result1_code      (result1_code),
    .result2_code      (result2_code),
    .result0_sb_id     (result0_sb_id),
    .result1_sb_id     (result1_sb_id),
    .result2_sb_id     (result2_sb_id),
    .replay_valid      (replay_valid),
    .replay_mask       (replay_mask),
    .commit_valid      (3'b000),
    .commit_sb_id      (21'bx),
    .drain_valid       (1'b0),
    .drain_sb_id       (7'bx),
    .walker_req_valid  (1'b0),
    .walker_req_op     (1'bx),
    .walker_req_slot   (12'bx),
    .walker_req_vector (32'bx),
    .walker_req_ready  (walker_req_ready),
    .walker_ack_valid  (walker_ack_valid),
    .walker_ack_count  (walker_ack_count),
    .ring_in_valid     (1'b0),
    .ring_in_flit      (48'bx),
    .ring_out_valid    (ring_out_valid),
    .ring_out_flit     (ring_out_flit),
    .ring_node_id      (7'd5)
  );

  // Each output is checked at its full width, every bit.
  task automatic check_known(input string name, input logic [W-1:0] value, input integer width);
    checks = checks + 1;
    if ($isunknown(value)) begin
      $display("XPROP FAIL %0t %s (%0d bits) = %b", $time, name, width, value);
      errors = errors + 1;
    end
  endtask

  task automatic check_outputs;
    check_known("result0_valid", W'(result0_valid), $bits(result0_valid));
    check_known("result1_valid", W'(result1_valid), $bits(result1_valid));
    check_known("result2_valid", W'(result2_valid), $bits(result2_valid));
    check_known("result0_code", W'(result0_code), $bits(result0_code));
    check_known("result1_code", W'(result1_code), $bits(result1_code));
    check_known("result2_code", W'(result2_code), $bits(result2_code));
    check_known("replay_valid", W'(replay_valid), $bits(replay_valid));
    check_known("replay_mask", W'(replay_mask), $bits(replay_mask));
    check_known("walker_req_ready", W'(walker_req_ready), $bits(walker_req_ready));
    check_known("walker_ack_valid", W'(walker_ack_valid), $bits(walker_ack_valid));
    check_known("walker_ack_count", W'(walker_ack_count), $bits(walker_ack_count));
    check_known("ring_out_valid", W'(ring_out_valid), $bits(ring_out_valid));
  endtask

  // Hold both resets for their minimum, then release and keep checking through the clear.
  // +skip_reset leaves both resets high from the start, the bad input that the check must reject.
  // +x_replay_top makes one replay flag of the top shadow group unknown
  // 200 ns into the run, a bad input that the check must reject.
  initial begin
    if ($test$plusargs("x_replay_top")) begin
      #200;
      force dut.replay_mask[SHADOW_ENTRIES-8] = 1'bx;
    end
  end

  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    #60;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (300) begin
      @(negedge clk);
      check_outputs();
    end
    if (errors == 0 && checks > 0)
      $display("XPROP PASS %0d checks", checks);
    else
      $display("XPROP FAIL %0d of %0d checks unknown", errors, checks);
    $finish;
  end

endmodule
