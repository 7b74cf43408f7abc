// ---------------------------------------------------------------------------
// warp_step.v  Lane accumulators of U, V and W
// ---------------------------------------------------------------------------

module warp_step #(
    parameter LANE  = 0,
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        advance,
    input  wire        step,
    input  wire        line_first,
    input  wire        frame_first,
    input  wire [31:0] coef_a,
    input  wire [31:0] coef_b,
    input  wire [31:0] coef_c,
    input  wire [31:0] coef_d,
    input  wire [31:0] coef_e,
    input  wire [31:0] coef_f,
    input  wire [31:0] coef_g,
    input  wire [31:0] coef_h,
    input  wire [31:0] coef_i,
    output wire [39:0] acc_u,
    output wire [39:0] acc_v,
    output wire [39:0] acc_w
);

    wire load = advance & step;

    // Axes in the order U, V, W
    wire [95:0]  steps_x = {coef_g, coef_d, coef_a};
    wire [95:0]  steps_y = {coef_h, coef_e, coef_b};
    wire [95:0]  origins = {coef_i, coef_f, coef_c};
    wire [119:0] value;

    assign acc_u = value[39:0];
    assign acc_v = value[79:40];
    assign acc_w = value[119:80];

    genvar axis;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : u_axis
            wire [31:0] coef_x      = steps_x[axis*32 +: 32];
            wire [31:0] coef_y      = steps_y[axis*32 +: 32];
            wire [31:0] coef_origin = origins[axis*32 +: 32];

            // Q8.24 steps sign-extended, Q16.16 origin moved to Q16.24
            wire [39:0] delta_x = {{8{coef_x[31]}}, coef_x};
            wire [39:0] delta_y = {{8{coef_y[31]}}, coef_y};
            wire [39:0] start   = {coef_origin, 8'd0};

            // The lane offset is taken as A and 2A (lanes 0 to 3) so that no
            // carry chain waits on another
            wire [39:0] offset_one = (LANE % 2 == 1) ? delta_x : 40'd0;
            wire [39:0] offset_two = (LANE >= 2) ? {delta_x[38:0], 1'b0} : 40'd0;
            wire [39:0] group      = delta_x * LANES;

            reg  [39:0] frame_acc;
            reg  [39:0] line_acc;
            reg  [39:0] pixel_acc;

            // Stepping only selects a register, so that the normalization
            // fits in the same cycle. The selects do not wait on the stall.
            wire [39:0] here = frame_first ? frame_acc : line_first ? line_acc : pixel_acc;

            // The active coefficients change only at a frame start, two
            // cycles before the first step, so the origin needs no enable
            always @(posedge clk) begin
                frame_acc <= start + offset_one + offset_two;
            end

            // Start of the next line
            always @(posedge clk) begin
                if (load & (frame_first | line_first)) begin
                    line_acc <= here + delta_y;
                end
            end

            // Next group of the line
            always @(posedge clk) begin
                if (load) begin
                    pixel_acc <= here + group;
                end
            end

            assign value[axis*40 +: 40] = here;
        end
    endgenerate

endmodule
