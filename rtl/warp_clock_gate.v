// ---------------------------------------------------------------------------
// warp_clock_gate.v  Latch-based clock gate with test enable
// ---------------------------------------------------------------------------

module warp_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
