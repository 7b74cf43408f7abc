// ---------------------------------------------------------------------------
// trace.sv  Workload run with a register-change trace
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module power_trace;

    tb_olearia_warp u_bench ();

    // ========================================================================
    // Trace file
    // ========================================================================

    string  path  = "trace.txt";
    int     file  = 0;
    longint cycle = 0;

    initial begin
        void'($value$plusargs("trace=%s", path));
        file = $fopen(path, "w");
        if (file == 0) begin
            $fatal(1, "cannot write %s", path);
        end
    end

    final begin
        $fclose(file);
    end

    // ========================================================================
    // Changes per core cycle
    // ========================================================================

    // Registers take their new values at the rising edge, so each falling
    // edge sees the cycle's outcome. A line holds the cycle, the frame state,
    // the bank selects and the issued group, then group:bits for every
    // register group that changed.
    `include "power_monitor.svh"

    always @(negedge u_bench.clk_core) begin
        $fwrite(file, "%0d %b %b %b %h %h %b %h %h %h %h %h %h :", cycle,
                u_bench.dut.cfg_enable, u_bench.dut.frame_busy, u_bench.dut.frame_pending,
                u_bench.dut.rd_csb_n, u_bench.dut.wr_csb_n,
                u_bench.dut.iss_valid, u_bench.dut.iss_lanes, u_bench.dut.iss_border,
                u_bench.dut.iss_bank_x0, u_bench.dut.iss_bank_x1,
                u_bench.dut.iss_parity, u_bench.dut.iss_yclamp);
        trace_changes(file);
        $fwrite(file, "\n");
        cycle = cycle + 1;
    end

endmodule
