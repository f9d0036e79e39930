// ============================================================================
// fvt_faults_look.sv : sweep look faults forced by +fault=NAME
// ============================================================================

module fvt_faults_look;

  string fault;
  bit    enable_now;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    wait (fvt_tb.run_start);

    // The bank gate of one partition keeps the lanes' and the sweep's terms
    // but loses the write-back's. It is forced anew at each falling edge, as
    // in fvt_faults.sv, because simulators differ in when they follow a
    // forced expression.
    if (fault == "bank_gate_writeback") begin
      $display("fault: bank gate of u_part_sw without its write-back term");
      forever begin
        @(negedge fvt_tb.core_clk);
        enable_now = fvt_tb.dut.u_part_sw.desc_lane_enable_next | fvt_tb.dut.u_part_sw.upd_lane_enable_next
                   | fvt_tb.dut.u_part_sw.sweep_read_next | fvt_tb.dut.u_part_sw.full_wait_next;
        force fvt_tb.dut.u_part_sw.bank_enable_next = enable_now;
      end
    end
  end

endmodule

bind fvt_tb fvt_faults_look u_faults_look ();
