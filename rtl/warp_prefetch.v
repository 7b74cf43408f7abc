// ---------------------------------------------------------------------------
// warp_prefetch.v  Tile requests along future panel lines
// ---------------------------------------------------------------------------

module warp_prefetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_start,
    input  wire         frame_busy,
    input  wire [3:0]   lines_ahead,
    input  wire [10:0]  lane_line,
    input  wire [11:0]  src_width,
    input  wire [11:0]  src_height,
    input  wire [11:0]  panel_width,
    input  wire [11:0]  panel_height,
    input  wire [31:0]  coef_a,
    input  wire [31:0]  coef_b,
    input  wire [31:0]  coef_c,
    input  wire [31:0]  coef_d,
    input  wire [31:0]  coef_e,
    input  wire [31:0]  coef_f,
    input  wire [31:0]  coef_g,
    input  wire [31:0]  coef_h,
    input  wire [31:0]  coef_i,
    output reg          pf_valid,
    input  wire         pf_ready,
    output reg  [7:0]   pf_tx,
    output reg  [7:0]   pf_ty,
    output reg  [7:0]   pf_rows
);

    integer index;
    integer other;

    // ========================================================================
    // Helpers
    // ========================================================================

    // Column div 12 as (column div 4) times 171/512, exact below 2048
    function [7:0] tile_column;
        input [8:0]  quad;
        reg   [16:0] product;
        begin
            product     = {8'd0, quad} * 17'd171;
            tile_column = product[16:9];
        end
    endfunction

    function [7:0] row_span;
        input [2:0] first;
        input [2:0] last;
        begin
            row_span = (8'hff << first) & (8'hff >> (3'd7 - last));
        end
    endfunction

    // ========================================================================
    // Line engine
    // ========================================================================

    // The active set changes at the end of the frame-start cycle, so the
    // engine starts one cycle later
    reg frame_begin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_begin <= 1'b0;
        else
            frame_begin <= frame_start;
    end

    localparam [2:0] ENGINE_IDLE  = 3'd0;
    localparam [2:0] ENGINE_SCALE = 3'd1;
    localparam [2:0] ENGINE_LOAD  = 3'd2;
    localparam [2:0] ENGINE_CHECK = 3'd3;
    localparam [2:0] ENGINE_SHIFT = 3'd4;
    localparam [2:0] ENGINE_HAND  = 3'd5;
    localparam [2:0] ENGINE_STEP  = 3'd6;

    reg  [2:0]  engine_state;
    reg  [2:0]  engine_index;
    reg  [3:0]  engine_count;
    reg  [10:0] engine_line;
    reg  [1:0]  division;
    reg         line_skip;

    // U, V and W at x = 0, then at x = PW - 1. The ring turns through the
    // adder at its head, so scaling and stepping need no read select.
    reg  [39:0] ring [0:5];
    // Scaling takes the multiplicand and multiplier in the registers that
    // later hold a division's remainder and dividend bits
    reg  [39:0] remainder;
    reg  [11:0] dividend_low;
    reg  [10:0] quotient;

    reg         end_valid;
    reg  [12:0] end_point [0:3];
    reg  [10:0] end_line;
    reg         end_skip;

    wire [12:0] end_u0 = end_point[0];
    wire [12:0] end_v0 = end_point[1];
    wire [12:0] end_u1 = end_point[2];
    wire [12:0] end_v1 = end_point[3];

    wire        walk_take;
    wire        walk_ready;
    wire        end_late = (end_line < lane_line);

    wire [39:0] wide_a = {{8{coef_a[31]}}, coef_a};
    wire [39:0] wide_b = {{8{coef_b[31]}}, coef_b};
    wire [39:0] wide_d = {{8{coef_d[31]}}, coef_d};
    wire [39:0] wide_e = {{8{coef_e[31]}}, coef_e};
    wire [39:0] wide_g = {{8{coef_g[31]}}, coef_g};
    wire [39:0] wide_h = {{8{coef_h[31]}}, coef_h};

    wire [11:0] last_column = panel_width - 12'd1;
    wire [11:0] last_line   = panel_height - 12'd1;

    wire [39:0] numerator   = (division == 2'd0) ? ring[0] :
                              (division == 2'd1) ? ring[1] :
                              (division == 2'd2) ? ring[3] : ring[4];
    wire [39:0] denominator = division[1] ? ring[5] : ring[2];
    wire [39:0] step_term   = (engine_index == 3'd0 || engine_index == 3'd3) ? wide_b :
                              (engine_index == 3'd1 || engine_index == 3'd4) ? wide_e : wide_h;

    // Shared adder
    reg  [40:0] add_a;
    reg  [40:0] add_b;
    reg         add_subtract;

    wire [40:0] add_sum  = add_a + (add_b ^ {41{add_subtract}}) + {40'd0, add_subtract};
    wire        add_fits = ~add_sum[40];

    always @(*) begin
        add_a        = {1'b0, ring[0]};
        add_b        = {1'b0, step_term};
        add_subtract = 1'b0;
        case (engine_state)
            ENGINE_SCALE: begin
                add_b = {1'b0, remainder};
            end
            ENGINE_CHECK: begin
                add_a        = {1'b0, remainder};
                add_b        = {1'b0, denominator};
                add_subtract = 1'b1;
            end
            ENGINE_SHIFT: begin
                add_a        = {remainder, dividend_low[11]};
                add_b        = {1'b0, denominator};
                add_subtract = 1'b1;
            end
            default: begin
            end
        endcase
    end

    wire        last_division = (division == 2'd3);
    wire        scale_turn    = (engine_state == ENGINE_SCALE) & (engine_count == 4'd11);
    wire        step_turn     = (engine_state == ENGINE_STEP);
    wire [39:0] scaled_head   = dividend_low[0] ? add_sum[39:0] : ring[0];
    wire [11:0] quotient_bits = {quotient, add_fits};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state <= ENGINE_IDLE;
            engine_index <= 3'd0;
            engine_count <= 4'd0;
            engine_line  <= 11'd0;
            division     <= 2'd0;
            line_skip    <= 1'b0;
            end_valid    <= 1'b0;
        end else if (frame_begin) begin
            engine_state <= ENGINE_SCALE;
            engine_index <= 3'd0;
            engine_count <= 4'd0;
            engine_line  <= 11'd0;
            division     <= 2'd0;
            line_skip    <= 1'b0;
            end_valid    <= 1'b0;
        end else if (!frame_busy) begin
            engine_state <= ENGINE_IDLE;
            end_valid    <= 1'b0;
        end else begin
            if (walk_ready || (end_valid && (end_skip || end_late)))
                end_valid <= 1'b0;

            case (engine_state)
                ENGINE_SCALE: begin
                    engine_count <= engine_count + 4'd1;
                    if (engine_count == 4'd11) begin
                        engine_count <= 4'd0;
                        engine_index <= engine_index + 3'd1;
                        if (engine_index == 3'd2)
                            engine_state <= ENGINE_LOAD;
                    end
                end

                ENGINE_LOAD: begin
                    if (end_valid) begin
                        engine_state <= ENGINE_LOAD;
                    end else if (engine_line < lane_line || denominator[39] || denominator == 40'd0) begin
                        line_skip    <= 1'b1;
                        engine_state <= ENGINE_HAND;
                    end else if (numerator[39]) begin
                        division <= division + 2'd1;
                        if (last_division)
                            engine_state <= ENGINE_HAND;
                    end else begin
                        engine_state <= ENGINE_CHECK;
                    end
                end

                ENGINE_CHECK: begin
                    engine_count <= 4'd0;
                    if (add_fits) begin
                        division     <= division + 2'd1;
                        engine_state <= last_division ? ENGINE_HAND : ENGINE_LOAD;
                    end else begin
                        engine_state <= ENGINE_SHIFT;
                    end
                end

                ENGINE_SHIFT: begin
                    engine_count <= engine_count + 4'd1;
                    if (engine_count == 4'd11) begin
                        division     <= division + 2'd1;
                        engine_state <= last_division ? ENGINE_HAND : ENGINE_LOAD;
                    end
                end

                ENGINE_HAND: begin
                    if (!end_valid) begin
                        end_valid    <= 1'b1;
                        division     <= 2'd0;
                        line_skip    <= 1'b0;
                        engine_index <= 3'd0;
                        if ({1'b0, engine_line} == last_line)
                            engine_state <= ENGINE_IDLE;
                        else
                            engine_state <= ENGINE_STEP;
                    end
                end

                ENGINE_STEP: begin
                    engine_index <= engine_index + 3'd1;
                    if (engine_index == 3'd5) begin
                        engine_line  <= engine_line + 11'd1;
                        engine_state <= ENGINE_LOAD;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (frame_begin) begin
            ring[0]      <= {coef_c, 8'd0};
            ring[1]      <= {coef_f, 8'd0};
            ring[2]      <= {coef_i, 8'd0};
            ring[3]      <= {coef_c, 8'd0};
            ring[4]      <= {coef_f, 8'd0};
            ring[5]      <= {coef_i, 8'd0};
            remainder    <= wide_a;
            dividend_low <= last_column;
        end else if (scale_turn || step_turn) begin
            for (index = 0; index < 5; index = index + 1) begin
                ring[index] <= ring[index + 1];
            end
            ring[5] <= step_turn ? add_sum[39:0] : scaled_head;
        end else if (engine_state == ENGINE_SCALE) begin
            ring[0] <= scaled_head;
        end

        case (engine_state)
            ENGINE_SCALE: begin
                remainder    <= {remainder[38:0], 1'b0};
                dividend_low <= {1'b0, dividend_low[11:1]};
                if (engine_count == 4'd11) begin
                    remainder    <= (engine_index == 3'd0) ? wide_d : wide_g;
                    dividend_low <= last_column;
                end
            end

            ENGINE_LOAD: begin
                if (!end_valid) begin
                    remainder           <= {12'd0, numerator[39:12]};
                    dividend_low        <= numerator[11:0];
                    end_point[division] <= 13'h1fff;
                end
            end

            ENGINE_CHECK: begin
                end_point[division] <= 13'd2048;
            end

            ENGINE_SHIFT: begin
                remainder    <= add_fits ? add_sum[39:0] : add_a[39:0];
                dividend_low <= {dividend_low[10:0], 1'b0};
                quotient     <= quotient_bits[10:0];
                if (engine_count == 4'd11)
                    end_point[division] <= quotient_bits[11] ? 13'd2048 : {1'b0, quotient_bits};
            end

            ENGINE_HAND: begin
                if (!end_valid) begin
                    end_line <= engine_line;
                    end_skip <= line_skip;
                end
            end

            default: begin
            end
        endcase
    end

    // ========================================================================
    // Walk set-up
    // ========================================================================

    reg         walk_setup;
    reg         walk_active;
    reg  [3:0]  walk_shift;
    reg  [24:0] walk_x;
    reg  [24:0] walk_y;
    reg  [24:0] walk_step_x;
    reg  [24:0] walk_step_y;
    reg  [9:0]  walk_points;
    reg  [13:0] walk_prev_x;
    reg  [13:0] walk_prev_y;
    reg         walk_left;
    reg  [10:0] walk_line;

    wire [11:0] line_limit = {1'b0, lane_line} + {8'd0, lines_ahead};
    wire        line_open  = ({1'b0, end_line} <= line_limit);

    wire [13:0] delta_x = {end_u1[12], end_u1} - {end_u0[12], end_u0};
    wire [13:0] delta_y = {end_v1[12], end_v1} - {end_v0[12], end_v0};
    wire [13:0] size_x  = delta_x[13] ? -delta_x : delta_x;
    wire [13:0] size_y  = delta_y[13] ? -delta_y : delta_y;

    // Points a power of two apart, the fewest with steps of at most 11
    // columns and 7 rows, so that each step's window spans at most 2 x 2
    // tiles. Set-up halves the steps until they fit.
    wire [17:0] fit_x = 18'd11 << walk_shift;
    wire [17:0] fit_y = 18'd7 << walk_shift;

    assign walk_ready = walk_setup & ({4'd0, size_x} <= fit_x) & ({4'd0, size_y} <= fit_y);
    assign walk_take  = frame_busy & end_valid & ~end_skip & ~end_late & ~walk_setup & ~walk_active & line_open;

    // ========================================================================
    // Walk
    // ========================================================================

    reg         candidate_valid;
    reg  [3:0]  candidate_pending;
    reg  [7:0]  candidate_col_a;
    reg  [7:0]  candidate_col_b;
    reg  [7:0]  candidate_row_a;
    reg  [7:0]  candidate_row_b;
    reg  [7:0]  candidate_rows_a;
    reg  [7:0]  candidate_rows_b;

    wire        candidate_free;
    wire        walk_advance = walk_active & candidate_free;

    // A line that the lanes have left is dropped with its requests
    wire        walk_late    = (walk_setup | walk_active) & (walk_line < lane_line);
    wire        walk_stop    = frame_start | frame_begin | ~frame_busy | walk_late;

    wire [13:0] here_x = walk_x[23:10];
    wire [13:0] here_y = walk_y[23:10];

    wire        x_back = $signed(here_x) < $signed(walk_prev_x);
    wire        y_back = $signed(here_y) < $signed(walk_prev_y);
    wire [13:0] low_x  = x_back ? here_x : walk_prev_x;
    wire [13:0] high_x = (x_back ? walk_prev_x : here_x) + 14'd1;
    wire [13:0] low_y  = y_back ? here_y : walk_prev_y;
    wire [13:0] high_y = (y_back ? walk_prev_y : here_y) + 14'd1;

    wire [13:0] width  = {2'd0, src_width};
    wire [13:0] height = {2'd0, src_height};

    wire        outside = high_x[13] | ($signed(low_x) >= $signed(width)) |
                          high_y[13] | ($signed(low_y) >= $signed(height));

    wire [10:0] clip_low_x  = low_x[13] ? 11'd0 : low_x[10:0];
    wire [4:0]  last_x      = width[4:0] - 5'd1;
    wire [4:0]  clip_high_x = ($signed(high_x) >= $signed(width)) ? last_x : high_x[4:0];
    wire [10:0] clip_low_y  = low_y[13] ? 11'd0 : low_y[10:0];
    wire [10:0] clip_high_y = ($signed(high_y) >= $signed(height)) ? height[10:0] - 11'd1 : high_y[10:0];

    // A step spans at most 13 columns, so its high column lies in the low
    // column's tile or the next one
    wire [7:0]  col_low   = tile_column(clip_low_x[10:2]);
    wire [3:0]  col_base  = {col_low[0], 3'd0} + {col_low[1:0], 2'd0};
    wire [3:0]  col_rest  = clip_low_x[3:0] - col_base;
    wire [4:0]  col_span  = {1'b0, col_rest} + (clip_high_x - clip_low_x[4:0]);
    wire        two_cols  = (col_span >= 5'd12);
    wire [7:0]  col_high  = col_low + {7'd0, two_cols};
    wire [7:0]  row_low   = clip_low_y[10:3];
    wire [7:0]  row_high  = clip_high_y[10:3];
    wire        two_rows  = (row_low != row_high);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_setup  <= 1'b0;
            walk_active <= 1'b0;
        end else if (walk_stop) begin
            walk_setup  <= 1'b0;
            walk_active <= 1'b0;
        end else if (walk_take) begin
            walk_setup <= 1'b1;
        end else if (walk_ready) begin
            walk_setup  <= 1'b0;
            walk_active <= 1'b1;
        end else if (walk_advance && walk_points == 10'd1) begin
            walk_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (walk_take) begin
            walk_shift  <= 4'd0;
            walk_x      <= {{2{end_u0[12]}}, end_u0, 10'd0};
            walk_y      <= {{2{end_v0[12]}}, end_v0, 10'd0};
            walk_step_x <= {delta_x[13], delta_x, 10'd0};
            walk_step_y <= {delta_y[13], delta_y, 10'd0};
            walk_points <= 10'd2;
            walk_prev_x <= {end_u0[12], end_u0};
            walk_prev_y <= {end_v0[12], end_v0};
            walk_left   <= delta_x[13];
            walk_line   <= end_line;
        end else if (walk_setup && !walk_ready) begin
            walk_shift  <= walk_shift + 4'd1;
            walk_step_x <= {walk_step_x[24], walk_step_x[24:1]};
            walk_step_y <= {walk_step_y[24], walk_step_y[24:1]};
            walk_points <= {walk_points[8:0], 1'b0} - 10'd1;
        end else if (walk_advance) begin
            walk_x      <= walk_x + walk_step_x;
            walk_y      <= walk_y + walk_step_y;
            walk_points <= walk_points - 10'd1;
            walk_prev_x <= here_x;
            walk_prev_y <= here_y;
        end
    end

    // ========================================================================
    // Requests
    // ========================================================================

    reg  [1:0]  last_valid;
    reg  [15:0] last_tx;
    reg  [15:0] last_ty;
    reg  [15:0] last_rows;
    reg         spare_valid;
    reg  [7:0]  spare_tx;
    reg  [7:0]  spare_ty;
    reg  [7:0]  spare_rows;

    reg  [3:0]  same;
    reg  [3:0]  available;
    reg  [3:0]  pick;
    reg  [3:0]  skipped;
    reg         found;
    reg  [7:0]  next_tx;
    reg  [7:0]  next_ty;
    reg  [7:0]  next_rows;

    // Candidate k takes column b if k[1] and row b if k[0]. A step's first
    // column is often the column of the request before last, so a candidate
    // equal to either of the last two requests is skipped.
    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            same[index] = 1'b0;
            for (other = 0; other < 2; other = other + 1) begin
                same[index] = same[index] | (last_valid[other] &
                              (last_tx[other*8 +: 8] == (index[1] ? candidate_col_b : candidate_col_a)) &
                              (last_ty[other*8 +: 8] == (index[0] ? candidate_row_b : candidate_row_a)) &
                              (last_rows[other*8 +: 8] == (index[0] ? candidate_rows_b : candidate_rows_a)));
            end
        end
        available = candidate_pending & ~same;
        pick      = 4'd0;
        skipped   = 4'd0;
        found     = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            pick[index]    = available[index] & ~found;
            skipped[index] = candidate_pending[index] & ~found;
            found          = found | available[index];
        end
        next_tx   = pick[2] | pick[3] ? candidate_col_b : candidate_col_a;
        next_ty   = pick[1] | pick[3] ? candidate_row_b : candidate_row_a;
        next_rows = pick[1] | pick[3] ? candidate_rows_b : candidate_rows_a;
    end

    wire        push      = found & ~spare_valid;
    wire [3:0]  cleared   = found ? (push ? skipped : skipped & ~pick) : candidate_pending;
    wire [3:0]  remaining = candidate_pending & ~cleared;

    assign candidate_free = ~candidate_valid | (remaining == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid   <= 1'b0;
            candidate_pending <= 4'd0;
            last_valid        <= 2'b00;
        end else if (walk_stop) begin
            candidate_valid   <= 1'b0;
            candidate_pending <= 4'd0;
            last_valid        <= 2'b00;
        end else begin
            if (candidate_free) begin
                candidate_valid   <= walk_advance;
                candidate_pending <= (walk_advance & ~outside) ? {two_cols & two_rows, two_cols, two_rows, 1'b1} : 4'd0;
            end else begin
                candidate_pending <= remaining;
            end
            if (push)
                last_valid <= {last_valid[0], 1'b1};
        end
    end

    always @(posedge clk) begin
        if (walk_advance && candidate_free) begin
            candidate_col_a  <= walk_left ? col_high : col_low;
            candidate_col_b  <= walk_left ? col_low : col_high;
            candidate_row_a  <= row_low;
            candidate_row_b  <= row_high;
            candidate_rows_a <= row_span(clip_low_y[2:0], two_rows ? 3'd7 : clip_high_y[2:0]);
            candidate_rows_b <= row_span(3'd0, clip_high_y[2:0]);
        end
        if (push) begin
            last_tx   <= {last_tx[7:0], next_tx};
            last_ty   <= {last_ty[7:0], next_ty};
            last_rows <= {last_rows[7:0], next_rows};
        end
    end

    // ========================================================================
    // Request register and spare
    // ========================================================================

    // The spare keeps pf_ready off every path but the request register's own
    wire main_free = ~pf_valid | pf_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pf_valid    <= 1'b0;
            spare_valid <= 1'b0;
        end else if (walk_stop) begin
            pf_valid    <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (main_free)
                pf_valid <= spare_valid | push;
            spare_valid <= (spare_valid | push) & ~main_free;
        end
    end

    always @(posedge clk) begin
        if (main_free) begin
            pf_tx   <= spare_valid ? spare_tx : next_tx;
            pf_ty   <= spare_valid ? spare_ty : next_ty;
            pf_rows <= spare_valid ? spare_rows : next_rows;
        end
        if (push && !main_free) begin
            spare_tx   <= next_tx;
            spare_ty   <= next_ty;
            spare_rows <= next_rows;
        end
    end

endmodule
