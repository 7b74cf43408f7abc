// ---------------------------------------------------------------------------
// warp_project.v  Lane projection, range test and window indices
// ---------------------------------------------------------------------------

module warp_project (
    input  wire               clk,
    input  wire               advance,
    input  wire signed [32:0] aligned_u,
    input  wire signed [32:0] aligned_v,
    input  wire        [22:0] recip,
    input  wire               outside,
    input  wire        [11:0] src_width,
    input  wire        [11:0] src_height,
    output reg                border,
    output reg         [10:0] x0,
    output reg         [10:0] y0,
    output reg         [10:0] x1,
    output reg         [10:0] y1,
    output reg         [5:0]  fx,
    output reg         [5:0]  fy,
    output reg         [7:0]  tx0,
    output reg         [3:0]  cx0,
    output reg         [7:0]  tx1,
    output reg         [3:0]  cx1
);

    // ========================================================================
    // Cycle 4: products with the rounding half
    // ========================================================================

    localparam signed [55:0] HALF = 56'sd17179869184;

    wire signed [23:0] recip_signed = {1'b0, recip};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [55:0] product_u    = aligned_u * recip_signed + HALF;
    wire signed [55:0] product_v    = aligned_v * recip_signed + HALF;
    /* verilator lint_on UNUSEDSIGNAL */

    // Only the bits above the rounding point are kept
    reg  signed [20:0] coord_u;
    reg  signed [20:0] coord_v;
    reg                coord_outside;

    always @(posedge clk) begin
        if (advance) begin
            coord_u       <= product_u[55:35];
            coord_v       <= product_v[55:35];
            coord_outside <= outside;
        end
    end

    // ========================================================================
    // Cycle 5: range test, clamping, tile and column indices
    // ========================================================================

    // Range test
    wire [13:0] column_whole = coord_u[19:6];
    wire [13:0] row_whole    = coord_v[19:6];
    wire        column_out   = coord_u[20] | (column_whole >= {2'd0, src_width});
    wire        row_out      = coord_v[20] | (row_whole >= {2'd0, src_height});

    // Clamping at the last column and row
    wire [10:0] column     = coord_u[16:6];
    wire [10:0] row        = coord_v[16:6];
    wire [11:0] column_inc = {1'b0, column} + 12'd1;
    wire [11:0] row_inc    = {1'b0, row} + 12'd1;
    wire        column_end = column_inc == src_width;
    wire        row_end    = row_inc == src_height;

    // Tile column by reciprocal multiply, exact for columns up to 2047
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] tile_product = column[10:2] * 10'd683;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  tile         = tile_product[18:11];
    wire [3:0]  tile_twelve  = {tile[1:0], 2'd0} + {tile[0], 3'd0};
    wire [3:0]  offset       = column[3:0] - tile_twelve;

    // The second column enters the next tile only from a tile's last column
    wire        offset_last  = offset == 4'd11;
    wire        tile_step    = ~column_end & offset_last;
    wire [3:0]  offset_next  = column_end ? offset : offset_last ? 4'd0 : offset + 4'd1;
    wire [7:0]  tile_next    = tile_step ? tile + 8'd1 : tile;

    always @(posedge clk) begin
        if (advance) begin
            border <= coord_outside | column_out | row_out;
            x0     <= column;
            y0     <= row;
            x1     <= column_end ? column : column_inc[10:0];
            y1     <= row_end ? row : row_inc[10:0];
            fx     <= coord_u[5:0];
            fy     <= coord_v[5:0];
            tx0    <= tile;
            cx0    <= offset;
            tx1    <= tile_next;
            cx1    <= offset_next;
        end
    end

endmodule
