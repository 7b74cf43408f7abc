// ---------------------------------------------------------------------------
// warp_bank.v  One tile-cache bank, write and read ports
// ---------------------------------------------------------------------------

module warp_bank (
    input  wire        clk,
    input  wire        csb0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output wire [31:0] dout1
);

    // Port 0 only writes, whole words
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
