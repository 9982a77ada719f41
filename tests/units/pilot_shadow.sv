// -----------------------------------------------------------------------------
// pilot_shadow.sv    Release 1.6's pilot engine beside the top's, in its bench
// -----------------------------------------------------------------------------
// A second top-level module of the top's testbench run: release 1.6's pilot
// engine takes the inputs of the top's (u_pilot), the user table's read data
// included, and every output of the two must be equal at every edge of the
// datapath clock. Nothing here drives the design.

`timescale 1ns/1ps

module pilot_shadow;

  logic        pass_done;
  logic        engine_req;
  logic        engine_we;
  logic [5:0]  engine_addr;
  logic [63:0] engine_wdata;
  int          errors = 0;
  int          requests = 0;
  int          writes = 0;

  top_pilot_r16 u_old (
    .clk          (demod_top_tb.dut.u_pilot.clk),
    .rst_n        (demod_top_tb.dut.u_pilot.rst_n),
    .pass_start   (demod_top_tb.dut.u_pilot.pass_start),
    .loop_gain    (demod_top_tb.dut.u_pilot.loop_gain),
    .pass_done    (pass_done),
    .reserve      (demod_top_tb.dut.u_pilot.reserve),
    .tile_user    (demod_top_tb.dut.u_pilot.tile_user),
    .ret_valid    (demod_top_tb.dut.u_pilot.ret_valid),
    .ret_data     (demod_top_tb.dut.u_pilot.ret_data),
    .position     (demod_top_tb.dut.u_pilot.position),
    .engine_req   (engine_req),
    .engine_we    (engine_we),
    .engine_addr  (engine_addr),
    .engine_wdata (engine_wdata),
    .engine_done  (demod_top_tb.dut.u_pilot.engine_done),
    .rdata        (demod_top_tb.dut.u_pilot.rdata)
  );

  // Outputs are compared where they are taken: the request at every edge,
  // address and data with a request, write data with a write.
  always @(negedge demod_top_tb.dut.u_pilot.clk) begin
    if (pass_done !== demod_top_tb.dut.u_pilot.pass_done
        || engine_req !== demod_top_tb.dut.u_pilot.engine_req
        || (engine_req === 1'b1 && (engine_we !== demod_top_tb.dut.u_pilot.engine_we
                                    || engine_addr !== demod_top_tb.dut.u_pilot.engine_addr))
        || (engine_req === 1'b1 && engine_we === 1'b1 && engine_wdata !== demod_top_tb.dut.u_pilot.engine_wdata)) begin
      errors++;
      if (errors <= 5) begin
        $display("PILOT SHADOW MISMATCH at %0t: req %b/%b we %b/%b addr %0d/%0d wdata %h/%h", $time,
                 demod_top_tb.dut.u_pilot.engine_req, engine_req, demod_top_tb.dut.u_pilot.engine_we, engine_we,
                 demod_top_tb.dut.u_pilot.engine_addr, engine_addr, demod_top_tb.dut.u_pilot.engine_wdata, engine_wdata);
      end
    end
    if (engine_req === 1'b1) requests++;
    if (engine_req === 1'b1 && engine_we === 1'b1) writes++;
  end

  final begin
    $display("PILOT SHADOW %s: %0d requests, %0d writes, %0d mismatches", errors == 0 ? "PASS" : "FAIL", requests, writes, errors);
  end

endmodule
