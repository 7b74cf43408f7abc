// ---------------------------------------------------------------------------
// gate_trace.sv  Workload run of the netlist with one dumped span
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module power_gate_trace;

    tb_olearia_warp u_bench ();

    // ========================================================================
    // Span
    // ========================================================================

    // Cycles count falling edges of clk_core, as in the register trace. The
    // dump starts at the span's first cycle, so that the file covers the
    // span alone, and the run ends after its last.
    string  path  = "span.vcd";
    longint first = 0;
    longint last  = 0;
    longint cycle = 0;

    initial begin
        void'($value$plusargs("vcd=%s", path));
        void'($value$plusargs("first=%d", first));
        void'($value$plusargs("last=%d", last));
        $dumpfile(path);
    end

    always @(negedge u_bench.clk_core) begin
        if (cycle == first) begin
            $dumpvars(0, u_bench.dut);
        end
        if (cycle == last + 1) begin
            $dumpflush;
            $display("SPAN DUMPED cycles %0d to %0d", first, last);
            $finish;
        end
        cycle = cycle + 1;
    end

endmodule
