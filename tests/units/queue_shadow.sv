// -----------------------------------------------------------------------------
// queue_shadow.sv    Release 1.6's output queue beside the top's, in its bench
// -----------------------------------------------------------------------------
// A second top-level module of the top's testbench run: release 1.6's queue
// takes the inputs of the top's queue (u_out_queue) and every output of the
// two must be equal at every edge of the free clock. Nothing here drives the
// design.

`timescale 1ns/1ps

module queue_shadow;

  logic         credit_ok;
  logic         busy;
  logic         tile_valid;
  logic [127:0] tile_data;
  logic [15:0]  tile_tag;
  logic         tile_stall;
  int           errors = 0;
  int           words = 0;

  top_out_queue_r16 u_old (
    .clk          (demod_top_tb.dut.u_out_queue.clk),
    .datapath_clk (demod_top_tb.dut.u_out_queue.datapath_clk),
    .rst_n        (demod_top_tb.dut.u_out_queue.rst_n),
    .scan_en      (demod_top_tb.dut.u_out_queue.scan_en),
    .write_valid  (demod_top_tb.dut.u_out_queue.write_valid),
    .write_entry  (demod_top_tb.dut.u_out_queue.write_entry),
    .reserve      (demod_top_tb.dut.u_out_queue.reserve),
    .credit_ok    (credit_ok),
    .busy         (busy),
    .tile_valid   (tile_valid),
    .tile_data    (tile_data),
    .tile_tag     (tile_tag),
    .tile_ready   (demod_top_tb.dut.u_out_queue.tile_ready),
    .tile_stall   (tile_stall)
  );

  always @(negedge demod_top_tb.dut.u_out_queue.clk) begin
    if (credit_ok !== demod_top_tb.dut.u_out_queue.credit_ok
        || busy !== demod_top_tb.dut.u_out_queue.busy
        || tile_valid !== demod_top_tb.dut.u_out_queue.tile_valid
        || tile_data !== demod_top_tb.dut.u_out_queue.tile_data
        || tile_tag !== demod_top_tb.dut.u_out_queue.tile_tag
        || tile_stall !== demod_top_tb.dut.u_out_queue.tile_stall) begin
      errors++;
      if (errors <= 5) begin
        $display("SHADOW MISMATCH at %0t: tag %h/%h valid %b/%b", $time,
                 demod_top_tb.dut.u_out_queue.tile_tag, tile_tag, demod_top_tb.dut.u_out_queue.tile_valid, tile_valid);
      end
    end
    if (tile_valid === 1'b1 && demod_top_tb.dut.u_out_queue.tile_ready === 1'b1) begin
      words++;
    end
  end

  final begin
    $display("SHADOW %s: %0d words, %0d mismatches", errors == 0 ? "PASS" : "FAIL", words, errors);
  end

endmodule
