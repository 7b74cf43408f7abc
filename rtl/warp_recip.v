// ---------------------------------------------------------------------------
// warp_recip.v  Lane reciprocal of W and aligned numerators
// ---------------------------------------------------------------------------

module warp_recip (
    input  wire               clk,
    input  wire               advance,
    input  wire        [39:0] acc_u,
    input  wire        [39:0] acc_v,
    input  wire        [39:0] acc_w,
    output reg  signed [32:0] aligned_u,
    output reg  signed [32:0] aligned_v,
    output reg         [22:0] recip,
    output reg                outside
);

    // ========================================================================
    // Cycle 0: leading one and normalization of the stepped values
    // ========================================================================

    // Bit i is set when W has a one at or above bit i
    wire [38:0] above;

    assign above[38] = acc_w[38];

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 38; bit_index = bit_index + 1) begin : u_above
            assign above[bit_index] = above[bit_index + 1] | acc_w[bit_index];
        end
    endgenerate

    wire w_positive = ~acc_w[39] & above[0];

    // Leading one position
    wire [38:0] leading;
    reg  [5:0]  lead;
    integer     position;

    assign leading = above & ~{1'b0, above[38:1]};

    always @* begin
        lead = 6'd0;
        for (position = 0; position < 39; position = position + 1) begin
            if (leading[position]) begin
                lead = lead | position[5:0];
            end
        end
    end

    // Us and Vs fit in 33 bits when U and V fit in lead + 14 bits
    wire [38:13] u_spread = acc_u[38:13] ^ {26{acc_u[39]}};
    wire [38:13] v_spread = acc_v[38:13] ^ {26{acc_v[39]}};
    wire [38:13] beyond   = ~above[26:1];
    wire         overflow = |(u_spread & beyond) | |(v_spread & beyond);

    // Operands padded by 19 zeros below, so that a selection at the leading
    // one position gives the normalized value in both directions. The top
    // padding covers every code of the position, so no read passes the end.
    wire [81:0] w_padded = {25'd0, acc_w[37:0], 19'd0};
    wire [95:0] u_padded = {{37{acc_u[39]}}, acc_u, 19'd0};
    wire [95:0] v_padded = {{37{acc_v[39]}}, acc_v, 19'd0};

    reg         [18:0] norm_m;
    reg  signed [32:0] norm_u;
    reg  signed [32:0] norm_v;
    reg                norm_outside;

    always @(posedge clk) begin
        if (advance) begin
            norm_m       <= w_padded[{1'b0, lead} +: 19];
            norm_u       <= u_padded[{1'b0, lead} +: 33];
            norm_v       <= v_padded[{1'b0, lead} +: 33];
            norm_outside <= ~w_positive | overflow;
        end
    end

    // ========================================================================
    // Cycle 1: seed from the table and linear correction
    // ========================================================================

    // Entry i holds floor(2^20 / (32 + i)) and its drop to the next entry
    wire [32*16-1:0] base_table;
    wire [32*10-1:0] slope_table;

    genvar entry;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : u_seed
            localparam [15:0] BASE  = (1 << 20) / (32 + entry);
            localparam [15:0] NEXT  = (1 << 20) / (33 + entry);
            localparam [15:0] SLOPE = BASE - NEXT;

            assign base_table[entry*16 +: 16]  = BASE;
            assign slope_table[entry*10 +: 10] = SLOPE[9:0];
        end
    endgenerate

    wire [4:0]  seed_index    = norm_m[18:14];
    wire [7:0]  seed_fraction = norm_m[13:6];
    wire [15:0] seed_base     = base_table[seed_index*16 +: 16];
    wire [9:0]  seed_slope    = slope_table[seed_index*10 +: 10];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] seed_drop     = seed_slope * seed_fraction;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] seed_value    = seed_base - {6'd0, seed_drop[17:8]};

    reg         [18:0] seed_m;
    reg         [15:0] seed_y0;
    reg  signed [32:0] seed_u;
    reg  signed [32:0] seed_v;
    reg                seed_outside;

    always @(posedge clk) begin
        if (advance) begin
            seed_m       <= norm_m;
            seed_y0      <= seed_value;
            seed_u       <= norm_u;
            seed_v       <= norm_v;
            seed_outside <= norm_outside;
        end
    end

    // ========================================================================
    // Cycle 2: Newton product and error
    // ========================================================================

    // M Y0 stays below 2^35, so the error is the product's two's complement
    // in 35 bits and only its bits above 12 are kept
    wire [34:0] newton_product = {1'b1, seed_m} * seed_y0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [34:0] newton_error   = 35'd0 - newton_product;
    /* verilator lint_on UNUSEDSIGNAL */

    reg         [22:0] newton_e;
    reg         [15:0] newton_y0;
    reg  signed [32:0] newton_u;
    reg  signed [32:0] newton_v;
    reg                newton_outside;

    always @(posedge clk) begin
        if (advance) begin
            newton_e       <= newton_error[34:12];
            newton_y0      <= seed_y0;
            newton_u       <= seed_u;
            newton_v       <= seed_v;
            newton_outside <= seed_outside;
        end
    end

    // ========================================================================
    // Cycle 3: reciprocal
    // ========================================================================

    // R stays at or below 2^22, so the product fits in 38 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [37:0] recip_product = newton_y0 * newton_e;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (advance) begin
            recip     <= recip_product[37:15];
            aligned_u <= newton_u;
            aligned_v <= newton_v;
            outside   <= newton_outside;
        end
    end

endmodule
