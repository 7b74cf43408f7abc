// ---------------------------------------------------------------------------
// warp_interp.v  Bilinear interpolation of one lane
// ---------------------------------------------------------------------------

module warp_interp (
    input  wire         clk,
    input  wire [119:0] window,
    input  wire [5:0]   fx,
    input  wire [5:0]   fy,
    input  wire         border,
    input  wire [29:0]  border_rgb,
    output wire [29:0]  pixel
);

    // ========================================================================
    // Cycle 10: horizontal step
    // ========================================================================

    wire [6:0] weight_left  = 7'd64 - {1'b0, fx};
    wire [6:0] weight_right = {1'b0, fx};

    wire [95:0] horizontal;

    genvar colour;

    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : u_horizontal
            wire [9:0]  p00    = window[colour*10 +: 10];
            wire [9:0]  p10    = window[30 + colour*10 +: 10];
            wire [9:0]  p01    = window[60 + colour*10 +: 10];
            wire [9:0]  p11    = window[90 + colour*10 +: 10];
            wire [15:0] top    = p00 * weight_left + p10 * weight_right;
            wire [15:0] bottom = p01 * weight_left + p11 * weight_right;

            assign horizontal[colour*32 +: 32] = {bottom, top};
        end
    endgenerate

    reg [95:0] sums;
    reg [5:0]  weight_y;
    reg        use_border;

    always @(posedge clk) begin
        sums       <= horizontal;
        weight_y   <= fy;
        use_border <= border;
    end

    // ========================================================================
    // Cycle 11: vertical step and rounding
    // ========================================================================

    wire [6:0] weight_up   = 7'd64 - {1'b0, weight_y};
    wire [6:0] weight_down = {1'b0, weight_y};

    wire [29:0] blend;

    generate
        for (colour = 0; colour < 3; colour = colour + 1) begin : u_vertical
            wire [15:0] top    = sums[colour*32 +: 16];
            wire [15:0] bottom = sums[colour*32 + 16 +: 16];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [21:0] total  = top * weight_up + bottom * weight_down + 22'd2048;
            /* verilator lint_on UNUSEDSIGNAL */

            assign blend[colour*10 +: 10] = total[21:12];
        end
    endgenerate

    assign pixel = use_border ? border_rgb : blend;

endmodule
