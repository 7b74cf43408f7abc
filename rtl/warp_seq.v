// ---------------------------------------------------------------------------
// warp_seq.v  Frame start, group stepping and sideband pipeline
// ---------------------------------------------------------------------------

module warp_seq #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_port_n,
    input  wire        rst_n,

    input  wire        sync_frame,
    input  wire        sync_line,
    input  wire        cfg_enable,
    input  wire [11:0] act_panel_width,
    input  wire [11:0] act_panel_height,
    input  wire        cfg_commit,
    input  wire [11:0] pend_panel_height,
    input  wire        fill_idle,
    input  wire        ev_frame_left,
    input  wire        ev_line_left,
    input  wire        advance,
    input  wire        stall_miss,

    output wire        frame_start,
    output reg         frame_busy,
    output wire        frame_pending,
    output wire        ev_overrun,
    output wire        ev_underflow,

    output wire        step,
    output wire        step_line_first,
    output wire        step_frame_first,

    output wire        s5_valid,
    output wire        s5_sof,
    output wire        s5_eol,
    output wire        s5_eof,
    output wire [7:0]  s5_stamp,
    output wire        s5_fresh,
    output wire        s5_aged,
    output wire [10:0] s5_line,
    output wire [7:0]  stamp_now,
    output wire [7:0]  stamp_ahead
);

    localparam STAGES = 6;

    // ========================================================================
    // Sync inputs
    // ========================================================================

    reg  frame_sync_seen;
    reg  line_sync_seen;
    reg  frame_request;
    reg  domain_ready;

    wire line_sync_new;
    wire frame_wanted;

    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            frame_sync_seen <= 1'b0;
            line_sync_seen  <= 1'b0;
        end else begin
            frame_sync_seen <= sync_frame;
            line_sync_seen  <= sync_line;
        end
    end

    // A sync_line in the cycle of a sync_frame belongs to the old frame.
    assign line_sync_new = line_sync_seen & ~frame_sync_seen;

    // ========================================================================
    // Frame start
    // ========================================================================

    // The sampled sync starts an idle block in the next cycle, so the
    // pending bit only holds a sync that has to wait. It takes a sync while
    // ENABLE is clear too, which keeps one that arrives just after a reset.
    assign frame_wanted  = frame_request | frame_sync_seen;
    assign frame_start   = frame_wanted & cfg_enable & ~frame_busy & fill_idle & domain_ready;
    assign ev_overrun    = frame_sync_seen & frame_request & cfg_enable;
    assign frame_pending = frame_request;

    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            frame_request <= 1'b0;
        end else begin
            frame_request <= frame_wanted & ~frame_start;
        end
    end

    // A sync kept pending through reset starts once the domain is out.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            domain_ready <= 1'b0;
        end else begin
            domain_ready <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy <= 1'b0;
        end else if (frame_start) begin
            frame_busy <= 1'b1;
        end else if (ev_frame_left) begin
            frame_busy <= 1'b0;
        end
    end

    // ========================================================================
    // Stepping
    // ========================================================================

    reg         launch;
    reg         stepping;
    reg         at_frame_start;
    reg         at_line_start;
    reg  [10:0] group;
    reg  [10:0] line;

    wire [10:0] group_next;
    wire [12:0] group_end;
    wire [11:0] line_next;
    wire        last_of_line;
    wire        last_of_frame;

    assign group_next    = group + 11'd1;
    assign group_end     = group_next * LANES;
    assign line_next     = {1'b0, line} + 12'd1;
    assign last_of_line  = (group_end == {1'b0, act_panel_width});
    assign last_of_frame = last_of_line & (line_next == act_panel_height);

    // The lanes select their next values by these levels alone, so that
    // the stall only enables the accumulators. Outside a frame the lanes
    // show the frame origin, which is never unknown after a reset.
    assign step             = stepping & advance;
    assign step_frame_first = at_frame_start | ~stepping;
    assign step_line_first  = at_line_start;

    // First group two cycles after the frame start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch   <= 1'b0;
            stepping <= 1'b0;
        end else begin
            launch <= frame_start;
            if (launch) begin
                stepping <= 1'b1;
            end else if (step & last_of_frame) begin
                stepping <= 1'b0;
            end
        end
    end

    // Group and line position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            at_frame_start <= 1'b0;
            at_line_start  <= 1'b0;
            group          <= 11'd0;
            line           <= 11'd0;
        end else if (frame_start) begin
            at_frame_start <= 1'b1;
            at_line_start  <= 1'b1;
            group          <= 11'd0;
            line           <= 11'd0;
        end else if (step) begin
            at_frame_start <= 1'b0;
            at_line_start  <= last_of_line;
            if (last_of_line) begin
                group <= 11'd0;
            end else begin
                group <= group_next;
            end
            if (last_of_line & ~last_of_frame) begin
                line <= line_next[10:0];
            end
        end
    end

    // ========================================================================
    // Sideband pipeline S0 to S5
    // ========================================================================

    reg [7:0]           stamp_counter;
    reg [STAGES-1:0]    stage_valid;
    reg [STAGES-1:0]    stage_sof;
    reg [STAGES-1:0]    stage_eol;
    reg [STAGES-1:0]    stage_eof;
    reg [STAGES-1:0]    stage_fresh;
    reg [STAGES-1:0]    stage_aged;
    reg [STAGES*8-1:0]  stage_stamp;
    reg [STAGES*11-1:0] stage_line;

    wire [STAGES-1:0]   fresh_loaded;
    wire [STAGES-1:0]   stage_expiring;
    wire [STAGES-1:0]   aged_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp_counter <= 8'd0;
        end else begin
            stamp_counter <= stamp_ahead;
        end
    end

    assign stamp_now   = stamp_counter;
    assign stamp_ahead = stamp_counter + 8'd1;

    // A group whose stamp equals the next count is 255 cycles old. It is
    // marked aged from then on, so that its latency reads 255 and does not
    // wrap, wherever it waits.
    genvar stage;

    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : u_expiry
            assign stage_expiring[stage] = (stage_stamp[stage*8 +: 8] == stamp_ahead);
        end
    endgenerate

    assign aged_now = stage_aged | stage_expiring;

    // A miss stall clears fresh in every stage, moving or not.
    assign fresh_loaded = advance ? {stage_fresh[STAGES-2:0], stepping} : stage_fresh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {STAGES{1'b0}};
            stage_sof   <= {STAGES{1'b0}};
            stage_eol   <= {STAGES{1'b0}};
            stage_eof   <= {STAGES{1'b0}};
            stage_fresh <= {STAGES{1'b0}};
            stage_aged  <= {STAGES{1'b0}};
            stage_stamp <= {STAGES*8{1'b0}};
            stage_line  <= {STAGES*11{1'b0}};
        end else begin
            if (advance) begin
                stage_valid <= {stage_valid[STAGES-2:0], stepping};
                stage_sof   <= {stage_sof[STAGES-2:0], stepping & at_frame_start};
                stage_eol   <= {stage_eol[STAGES-2:0], stepping & last_of_line};
                stage_eof   <= {stage_eof[STAGES-2:0], stepping & last_of_frame};
                stage_stamp <= {stage_stamp[(STAGES-1)*8-1:0], stamp_counter};
                stage_line  <= {stage_line[(STAGES-1)*11-1:0], line};
                stage_aged  <= {aged_now[STAGES-2:0], 1'b0};
            end else begin
                stage_aged  <= aged_now;
            end
            stage_fresh <= fresh_loaded & {STAGES{~stall_miss}};
        end
    end

    assign s5_valid = stage_valid[STAGES-1];
    assign s5_sof   = stage_sof[STAGES-1];
    assign s5_eol   = stage_eol[STAGES-1];
    assign s5_eof   = stage_eof[STAGES-1];
    assign s5_fresh = stage_fresh[STAGES-1];
    assign s5_aged  = stage_aged[STAGES-1];
    assign s5_stamp = stage_stamp[STAGES*8-1 -: 8];
    assign s5_line  = stage_line[STAGES*11-1 -: 11];

    // ========================================================================
    // Underflow
    // ========================================================================

    // Sync lines are counted from the frame's own sync_frame and lines from
    // its start, so a frame still waiting to start underflows at once.
    reg  [11:0] line_sync_count;
    reg  [11:0] lines_left;
    wire [11:0] frame_height;

    // A waiting frame with COMMIT set will start with the pending set.
    assign frame_height = (frame_request & cfg_commit) ? pend_panel_height : act_panel_height;

    // A sync_line in the cycle of a sync_frame is checked for the old frame.
    assign ev_underflow = line_sync_seen
                        & cfg_enable
                        & (line_sync_count < frame_height)
                        & (frame_request | (lines_left <= line_sync_count));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_sync_count <= 12'd0;
        end else if (frame_sync_seen) begin
            line_sync_count <= 12'd0;
        end else if (line_sync_new & ~&line_sync_count) begin
            line_sync_count <= line_sync_count + 12'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_left <= 12'd0;
        end else if (frame_start) begin
            lines_left <= 12'd0;
        end else if (ev_line_left & ~&lines_left) begin
            lines_left <= lines_left + 12'd1;
        end
    end

endmodule
