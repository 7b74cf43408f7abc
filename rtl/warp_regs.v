// ---------------------------------------------------------------------------
// warp_regs.v  Control, pending and active sets, counters
// ---------------------------------------------------------------------------

module warp_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [11:2] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,

    input  wire        frame_start,
    input  wire        frame_busy,
    input  wire        frame_pending,
    input  wire        ev_overrun,
    input  wire        ev_underflow,
    input  wire        ev_axi_error,
    input  wire        ev_miss,
    input  wire        ev_split,
    input  wire        ev_frame_left,
    input  wire        hitlat_valid,
    input  wire [7:0]  hitlat_cycles,

    output wire        cfg_enable,
    output wire [3:0]  cfg_prefetch_lines,
    output wire        cfg_commit,
    output wire [11:0] pend_panel_height,
    output reg  [31:4] act_src_base,
    output reg  [15:4] act_src_stride,
    output reg  [11:0] act_src_width,
    output reg  [11:0] act_src_height,
    output reg  [11:0] act_panel_width,
    output reg  [11:0] act_panel_height,
    output reg  [29:0] act_border,
    output reg  [31:0] act_coef_a,
    output reg  [31:0] act_coef_b,
    output reg  [31:0] act_coef_c,
    output reg  [31:0] act_coef_d,
    output reg  [31:0] act_coef_e,
    output reg  [31:0] act_coef_f,
    output reg  [31:0] act_coef_g,
    output reg  [31:0] act_coef_h,
    output reg  [31:0] act_coef_i
);

    // ========================================================================
    // Word addresses
    // ========================================================================

    localparam [11:2] ADDR_CTRL            = 10'h000;
    localparam [11:2] ADDR_STATUS          = 10'h001;
    localparam [11:2] ADDR_PREFETCH        = 10'h002;
    localparam [11:2] ADDR_SRC_BASE        = 10'h004;
    localparam [11:2] ADDR_SRC_STRIDE      = 10'h005;
    localparam [11:2] ADDR_SRC_SIZE        = 10'h006;
    localparam [11:2] ADDR_PANEL_SIZE      = 10'h007;
    localparam [11:2] ADDR_BORDER          = 10'h008;
    localparam [11:2] ADDR_COEF_A          = 10'h009;
    localparam [11:2] ADDR_COEF_B          = 10'h00A;
    localparam [11:2] ADDR_COEF_C          = 10'h00B;
    localparam [11:2] ADDR_COEF_D          = 10'h00C;
    localparam [11:2] ADDR_COEF_E          = 10'h00D;
    localparam [11:2] ADDR_COEF_F          = 10'h00E;
    localparam [11:2] ADDR_COEF_G          = 10'h00F;
    localparam [11:2] ADDR_COEF_H          = 10'h010;
    localparam [11:2] ADDR_COEF_I          = 10'h011;
    localparam [11:2] ADDR_ACTIVE          = 10'h040;
    localparam [11:2] ADDR_FRAME_COUNT     = 10'h080;
    localparam [11:2] ADDR_UNDERFLOW_COUNT = 10'h081;
    localparam [11:2] ADDR_MISS_COUNT      = 10'h082;
    localparam [11:2] ADDR_SPLIT_COUNT     = 10'h083;
    localparam [11:2] ADDR_HIT_LATENCY_MAX = 10'h084;
    localparam [11:2] ADDR_FRAME_CYCLES    = 10'h085;

    localparam        PENDING_WORDS        = 14;

    // ========================================================================
    // Write strobes
    // ========================================================================

    wire                     write_strobe;
    wire                     write_ctrl;
    wire                     write_status;
    wire                     write_prefetch;
    wire [PENDING_WORDS-1:0] pending_write;
    wire [PENDING_WORDS-1:0] pending_clock;
    wire                     write_pending_set;
    wire                     copy_active;
    wire                     active_clock;

    assign write_strobe      = reg_valid & reg_write;
    assign write_ctrl        = write_strobe & (reg_addr == ADDR_CTRL);
    assign write_status      = write_strobe & (reg_addr == ADDR_STATUS);
    assign write_prefetch    = write_strobe & (reg_addr == ADDR_PREFETCH);
    assign write_pending_set = |pending_write;

    // The gated clocks run during reset. A flop whose clock stands still
    // takes an asynchronous reset only on its edge in simulation, and from
    // a random start the reset may have no edge.
    wire in_reset = ~rst_n;

    // ========================================================================
    // Control
    // ========================================================================

    reg       enable;
    reg       commit;
    reg [3:0] prefetch_lines;

    // A frame start acts before a write of the same cycle, so a COMMIT
    // written then survives for the next frame.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            commit <= 1'b0;
        end else begin
            if (write_ctrl) begin
                enable <= reg_wdata[0];
            end
            if (write_ctrl & reg_wdata[1]) begin
                commit <= 1'b1;
            end else if (write_pending_set | frame_start) begin
                commit <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_lines <= 4'd8;
        end else if (write_prefetch) begin
            prefetch_lines <= reg_wdata[3:0];
        end
    end

    assign cfg_enable         = enable;
    assign cfg_prefetch_lines = prefetch_lines;
    assign cfg_commit         = commit;

    // ========================================================================
    // Status
    // ========================================================================

    reg axi_error;
    reg underflow;
    reg overrun;

    // An event in the cycle of its clearing write stays set.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_error <= 1'b0;
            underflow <= 1'b0;
            overrun   <= 1'b0;
        end else begin
            axi_error <= ev_axi_error | (axi_error & ~(write_status & reg_wdata[8]));
            underflow <= ev_underflow | (underflow & ~(write_status & reg_wdata[9]));
            overrun   <= ev_overrun | (overrun & ~(write_status & reg_wdata[10]));
        end
    end

    // ========================================================================
    // Pending set
    // ========================================================================

    reg [31:4] pending_src_base;
    reg [15:4] pending_src_stride;
    reg [11:0] pending_src_width;
    reg [11:0] pending_src_height;
    reg [11:0] pending_panel_width;
    reg [11:0] pending_panel_height;
    reg [29:0] pending_border;
    reg [31:0] pending_coef_a;
    reg [31:0] pending_coef_b;
    reg [31:0] pending_coef_c;
    reg [31:0] pending_coef_d;
    reg [31:0] pending_coef_e;
    reg [31:0] pending_coef_f;
    reg [31:0] pending_coef_g;
    reg [31:0] pending_coef_h;
    reg [31:0] pending_coef_i;

    assign pend_panel_height = pending_panel_height;

    // One clock gate a register
    genvar word;

    generate
        for (word = 0; word < PENDING_WORDS; word = word + 1) begin : u_pending
            localparam [11:2] ADDRESS = ADDR_SRC_BASE + word;

            assign pending_write[word] = write_strobe & (reg_addr == ADDRESS);

            warp_clock_gate u_gate (
                .clk     (clk),
                .enable  (pending_write[word] | in_reset),
                .scan_en (scan_en),
                .gclk    (pending_clock[word])
            );
        end
    endgenerate

    always @(posedge pending_clock[0] or negedge rst_n) begin
        if (!rst_n) begin
            pending_src_base <= 28'd0;
        end else begin
            pending_src_base <= reg_wdata[31:4];
        end
    end

    always @(posedge pending_clock[1] or negedge rst_n) begin
        if (!rst_n) begin
            pending_src_stride <= 12'd0;
        end else begin
            pending_src_stride <= reg_wdata[15:4];
        end
    end

    always @(posedge pending_clock[2] or negedge rst_n) begin
        if (!rst_n) begin
            pending_src_width  <= 12'd0;
            pending_src_height <= 12'd0;
        end else begin
            pending_src_width  <= reg_wdata[11:0];
            pending_src_height <= reg_wdata[27:16];
        end
    end

    always @(posedge pending_clock[3] or negedge rst_n) begin
        if (!rst_n) begin
            pending_panel_width  <= 12'd0;
            pending_panel_height <= 12'd0;
        end else begin
            pending_panel_width  <= reg_wdata[11:0];
            pending_panel_height <= reg_wdata[27:16];
        end
    end

    always @(posedge pending_clock[4] or negedge rst_n) begin
        if (!rst_n) begin
            pending_border <= 30'd0;
        end else begin
            pending_border <= reg_wdata[29:0];
        end
    end

    always @(posedge pending_clock[5] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_a <= 32'd0;
        end else begin
            pending_coef_a <= reg_wdata;
        end
    end

    always @(posedge pending_clock[6] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_b <= 32'd0;
        end else begin
            pending_coef_b <= reg_wdata;
        end
    end

    always @(posedge pending_clock[7] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_c <= 32'd0;
        end else begin
            pending_coef_c <= reg_wdata;
        end
    end

    always @(posedge pending_clock[8] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_d <= 32'd0;
        end else begin
            pending_coef_d <= reg_wdata;
        end
    end

    always @(posedge pending_clock[9] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_e <= 32'd0;
        end else begin
            pending_coef_e <= reg_wdata;
        end
    end

    always @(posedge pending_clock[10] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_f <= 32'd0;
        end else begin
            pending_coef_f <= reg_wdata;
        end
    end

    always @(posedge pending_clock[11] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_g <= 32'd0;
        end else begin
            pending_coef_g <= reg_wdata;
        end
    end

    always @(posedge pending_clock[12] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_h <= 32'd0;
        end else begin
            pending_coef_h <= reg_wdata;
        end
    end

    always @(posedge pending_clock[13] or negedge rst_n) begin
        if (!rst_n) begin
            pending_coef_i <= 32'd0;
        end else begin
            pending_coef_i <= reg_wdata;
        end
    end

    // ========================================================================
    // Active set
    // ========================================================================

    // The copy samples the pending set and COMMIT as they were before a
    // write of the same cycle.
    assign copy_active = frame_start & commit;

    warp_clock_gate u_active_gate (
        .clk     (clk),
        .enable  (copy_active | in_reset),
        .scan_en (scan_en),
        .gclk    (active_clock)
    );

    always @(posedge active_clock or negedge rst_n) begin
        if (!rst_n) begin
            act_src_base     <= 28'd0;
            act_src_stride   <= 12'd0;
            act_src_width    <= 12'd0;
            act_src_height   <= 12'd0;
            act_panel_width  <= 12'd0;
            act_panel_height <= 12'd0;
            act_border       <= 30'd0;
            act_coef_a       <= 32'd0;
            act_coef_b       <= 32'd0;
            act_coef_c       <= 32'd0;
            act_coef_d       <= 32'd0;
            act_coef_e       <= 32'd0;
            act_coef_f       <= 32'd0;
            act_coef_g       <= 32'd0;
            act_coef_h       <= 32'd0;
            act_coef_i       <= 32'd0;
        end else begin
            act_src_base     <= pending_src_base;
            act_src_stride   <= pending_src_stride;
            act_src_width    <= pending_src_width;
            act_src_height   <= pending_src_height;
            act_panel_width  <= pending_panel_width;
            act_panel_height <= pending_panel_height;
            act_border       <= pending_border;
            act_coef_a       <= pending_coef_a;
            act_coef_b       <= pending_coef_b;
            act_coef_c       <= pending_coef_c;
            act_coef_d       <= pending_coef_d;
            act_coef_e       <= pending_coef_e;
            act_coef_f       <= pending_coef_f;
            act_coef_g       <= pending_coef_g;
            act_coef_h       <= pending_coef_h;
            act_coef_i       <= pending_coef_i;
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    reg [31:0] frame_count;
    reg [31:0] underflow_count;
    reg [31:0] miss_count;
    reg [31:0] split_count;
    reg [7:0]  hit_latency_max;
    reg [31:0] frame_timer;
    reg [31:0] frame_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count     <= 32'd0;
            underflow_count <= 32'd0;
        end else begin
            if (ev_frame_left) begin
                frame_count <= frame_count + 32'd1;
            end
            if (ev_underflow) begin
                underflow_count <= underflow_count + 32'd1;
            end
        end
    end

    // Per-frame counters. An event in the start cycle counts into the new
    // frame.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            miss_count      <= 32'd0;
            split_count     <= 32'd0;
            hit_latency_max <= 8'd0;
        end else if (frame_start) begin
            miss_count      <= {31'd0, ev_miss};
            split_count     <= {31'd0, ev_split};
            hit_latency_max <= hitlat_valid ? hitlat_cycles : 8'd0;
        end else begin
            if (ev_miss) begin
                miss_count <= miss_count + 32'd1;
            end
            if (ev_split) begin
                split_count <= split_count + 32'd1;
            end
            if (hitlat_valid & (hitlat_cycles > hit_latency_max)) begin
                hit_latency_max <= hitlat_cycles;
            end
        end
    end

    // Frame length
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_timer  <= 32'd0;
            frame_cycles <= 32'd0;
        end else begin
            if (frame_start) begin
                frame_timer <= 32'd1;
            end else if (frame_busy) begin
                frame_timer <= frame_timer + 32'd1;
            end
            if (ev_frame_left) begin
                frame_cycles <= frame_timer;
            end
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    always @(*) begin
        case (reg_addr)
            ADDR_CTRL:            reg_rdata = {30'd0, commit, enable};
            ADDR_STATUS:          reg_rdata = {21'd0, overrun, underflow, axi_error, 6'd0, frame_pending, frame_busy};
            ADDR_PREFETCH:        reg_rdata = {28'd0, prefetch_lines};
            ADDR_SRC_BASE:        reg_rdata = {pending_src_base, 4'd0};
            ADDR_SRC_STRIDE:      reg_rdata = {16'd0, pending_src_stride, 4'd0};
            ADDR_SRC_SIZE:        reg_rdata = {4'd0, pending_src_height, 4'd0, pending_src_width};
            ADDR_PANEL_SIZE:      reg_rdata = {4'd0, pending_panel_height, 4'd0, pending_panel_width};
            ADDR_BORDER:          reg_rdata = {2'd0, pending_border};
            ADDR_COEF_A:          reg_rdata = pending_coef_a;
            ADDR_COEF_B:          reg_rdata = pending_coef_b;
            ADDR_COEF_C:          reg_rdata = pending_coef_c;
            ADDR_COEF_D:          reg_rdata = pending_coef_d;
            ADDR_COEF_E:          reg_rdata = pending_coef_e;
            ADDR_COEF_F:          reg_rdata = pending_coef_f;
            ADDR_COEF_G:          reg_rdata = pending_coef_g;
            ADDR_COEF_H:          reg_rdata = pending_coef_h;
            ADDR_COEF_I:          reg_rdata = pending_coef_i;
            ADDR_ACTIVE + 10'h04: reg_rdata = {act_src_base, 4'd0};
            ADDR_ACTIVE + 10'h05: reg_rdata = {16'd0, act_src_stride, 4'd0};
            ADDR_ACTIVE + 10'h06: reg_rdata = {4'd0, act_src_height, 4'd0, act_src_width};
            ADDR_ACTIVE + 10'h07: reg_rdata = {4'd0, act_panel_height, 4'd0, act_panel_width};
            ADDR_ACTIVE + 10'h08: reg_rdata = {2'd0, act_border};
            ADDR_ACTIVE + 10'h09: reg_rdata = act_coef_a;
            ADDR_ACTIVE + 10'h0A: reg_rdata = act_coef_b;
            ADDR_ACTIVE + 10'h0B: reg_rdata = act_coef_c;
            ADDR_ACTIVE + 10'h0C: reg_rdata = act_coef_d;
            ADDR_ACTIVE + 10'h0D: reg_rdata = act_coef_e;
            ADDR_ACTIVE + 10'h0E: reg_rdata = act_coef_f;
            ADDR_ACTIVE + 10'h0F: reg_rdata = act_coef_g;
            ADDR_ACTIVE + 10'h10: reg_rdata = act_coef_h;
            ADDR_ACTIVE + 10'h11: reg_rdata = act_coef_i;
            ADDR_FRAME_COUNT:     reg_rdata = frame_count;
            ADDR_UNDERFLOW_COUNT: reg_rdata = underflow_count;
            ADDR_MISS_COUNT:      reg_rdata = miss_count;
            ADDR_SPLIT_COUNT:     reg_rdata = split_count;
            ADDR_HIT_LATENCY_MAX: reg_rdata = {24'd0, hit_latency_max};
            ADDR_FRAME_CYCLES:    reg_rdata = frame_cycles;
            default:              reg_rdata = 32'd0;
        endcase
    end

endmodule
