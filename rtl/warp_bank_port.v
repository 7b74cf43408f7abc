// ---------------------------------------------------------------------------
// warp_bank_port.v  Read-capture register beside a bank macro
// ---------------------------------------------------------------------------

module warp_bank_port (
    input  wire        clk,
    input  wire        csb1,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] dout1,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [29:0] pixel
);

    // dout1 carries a word only in the cycle after a selected edge (the kit
    // model drives it unknown otherwise), so the capture waits for that cycle
    reg selected;

    always @(posedge clk) begin
        selected <= ~csb1;
    end

    always @(posedge clk) begin
        if (selected) begin
            pixel <= dout1[29:0];
        end
    end

endmodule
