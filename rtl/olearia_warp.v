// ---------------------------------------------------------------------------
// olearia_warp.v  Perspective-warp engine, top level
// ---------------------------------------------------------------------------

module olearia_warp #(
    parameter LANES = 4
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_fabric,
    input  wire         rst_fabric_n,

    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [31:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    output wire         pix_valid,
    input  wire         pix_ready,
    output wire [119:0] pix_data,
    output wire         pix_sof,
    output wire         pix_eol,

    input  wire         sync_frame,
    input  wire         sync_line,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam BANKS = 12;

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_rst_n;
    wire fabric_rst_n;

    warp_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    warp_reset_sync u_fabric_reset (
        .clk       (clk_fabric),
        .rst_in_n  (rst_fabric_n),
        .scan_mode (scan_mode),
        .rst_out_n (fabric_rst_n)
    );

    // Chains are stitched in the layout
    assign scan_out = 8'd0;

    // ========================================================================
    // Register access, fabric side and crossing
    // ========================================================================

    wire        acc_start;
    wire        acc_write;
    wire [11:2] acc_addr;
    wire [31:0] acc_wdata;
    wire        acc_done;
    wire        acc_error;
    wire [31:0] acc_rdata;

    wire        reg_valid;
    wire        reg_write;
    wire [11:2] reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;

    warp_ahb u_ahb (
        .clk           (clk_fabric),
        .rst_port_n    (rst_fabric_n),
        .rst_n         (fabric_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .acc_start     (acc_start),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .acc_done      (acc_done),
        .acc_error     (acc_error),
        .acc_rdata     (acc_rdata)
    );

    warp_cdc u_cdc (
        .clk_fabric   (clk_fabric),
        .fabric_rst_n (fabric_rst_n),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .acc_start    (acc_start),
        .acc_write    (acc_write),
        .acc_addr     (acc_addr),
        .acc_wdata    (acc_wdata),
        .acc_done     (acc_done),
        .acc_error    (acc_error),
        .acc_rdata    (acc_rdata),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    wire        cfg_enable;
    wire [3:0]  cfg_prefetch_lines;
    wire [31:4] act_src_base;
    wire [15:4] act_src_stride;
    wire [11:0] act_src_width;
    wire [11:0] act_src_height;
    wire [11:0] act_panel_width;
    wire [11:0] act_panel_height;
    wire        cfg_commit;
    wire [11:0] pend_panel_height;
    wire [29:0] act_border;
    wire [31:0] act_coef_a;
    wire [31:0] act_coef_b;
    wire [31:0] act_coef_c;
    wire [31:0] act_coef_d;
    wire [31:0] act_coef_e;
    wire [31:0] act_coef_f;
    wire [31:0] act_coef_g;
    wire [31:0] act_coef_h;
    wire [31:0] act_coef_i;

    wire        frame_start;
    wire        frame_busy;
    wire        frame_pending;
    wire        ev_overrun;
    wire        ev_underflow;
    wire        ev_axi_error;
    wire        ev_miss;
    wire        ev_split;
    wire        ev_frame_left;
    wire        ev_line_left;
    wire        hitlat_valid;
    wire [7:0]  hitlat_cycles;

    warp_regs u_regs (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .reg_valid          (reg_valid),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .frame_start        (frame_start),
        .frame_busy         (frame_busy),
        .frame_pending      (frame_pending),
        .ev_overrun         (ev_overrun),
        .ev_underflow       (ev_underflow),
        .ev_axi_error       (ev_axi_error),
        .ev_miss            (ev_miss),
        .ev_split           (ev_split),
        .ev_frame_left      (ev_frame_left),
        .hitlat_valid       (hitlat_valid),
        .hitlat_cycles      (hitlat_cycles),
        .cfg_enable         (cfg_enable),
        .cfg_prefetch_lines (cfg_prefetch_lines),
        .act_src_base       (act_src_base),
        .act_src_stride     (act_src_stride),
        .act_src_width      (act_src_width),
        .act_src_height     (act_src_height),
        .act_panel_width    (act_panel_width),
        .act_panel_height   (act_panel_height),
        .cfg_commit         (cfg_commit),
        .pend_panel_height  (pend_panel_height),
        .act_border         (act_border),
        .act_coef_a         (act_coef_a),
        .act_coef_b         (act_coef_b),
        .act_coef_c         (act_coef_c),
        .act_coef_d         (act_coef_d),
        .act_coef_e         (act_coef_e),
        .act_coef_f         (act_coef_f),
        .act_coef_g         (act_coef_g),
        .act_coef_h         (act_coef_h),
        .act_coef_i         (act_coef_i)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    wire        fill_idle;
    wire        stall;
    wire        stall_miss;
    wire        advance;
    wire        step;
    wire        step_line_first;
    wire        step_frame_first;
    wire        s5_valid;
    wire        s5_sof;
    wire        s5_eol;
    wire        s5_eof;
    wire [7:0]  s5_stamp;
    wire        s5_fresh;
    wire        s5_aged;
    wire [10:0] s5_line;
    wire [7:0]  stamp_now;
    wire [7:0]  stamp_ahead;

    assign advance = ~stall;

    warp_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk               (clk_core),
        .rst_port_n        (rst_core_n),
        .rst_n             (core_rst_n),
        .sync_frame        (sync_frame),
        .sync_line         (sync_line),
        .cfg_enable        (cfg_enable),
        .act_panel_width   (act_panel_width),
        .act_panel_height  (act_panel_height),
        .cfg_commit        (cfg_commit),
        .pend_panel_height (pend_panel_height),
        .fill_idle         (fill_idle),
        .ev_frame_left     (ev_frame_left),
        .ev_line_left      (ev_line_left),
        .advance           (advance),
        .stall_miss        (stall_miss),
        .frame_start       (frame_start),
        .frame_busy        (frame_busy),
        .frame_pending     (frame_pending),
        .ev_overrun        (ev_overrun),
        .ev_underflow      (ev_underflow),
        .step              (step),
        .step_line_first   (step_line_first),
        .step_frame_first  (step_frame_first),
        .s5_valid          (s5_valid),
        .s5_sof            (s5_sof),
        .s5_eol            (s5_eol),
        .s5_eof            (s5_eof),
        .s5_stamp          (s5_stamp),
        .s5_fresh          (s5_fresh),
        .s5_aged           (s5_aged),
        .s5_line           (s5_line),
        .stamp_now         (stamp_now),
        .stamp_ahead       (stamp_ahead)
    );

    // ========================================================================
    // Lanes: stepping, reciprocal, projection
    // ========================================================================

    wire [LANES-1:0]    lane_border;
    wire [LANES*11-1:0] lane_x0;
    wire [LANES*11-1:0] lane_y0;
    wire [LANES*11-1:0] lane_x1;
    wire [LANES*11-1:0] lane_y1;
    wire [LANES*6-1:0]  lane_fx;
    wire [LANES*6-1:0]  lane_fy;
    wire [LANES*8-1:0]  lane_tx0;
    wire [LANES*4-1:0]  lane_cx0;
    wire [LANES*8-1:0]  lane_tx1;
    wire [LANES*4-1:0]  lane_cx1;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
            wire [39:0] acc_u;
            wire [39:0] acc_v;
            wire [39:0] acc_w;
            wire [32:0] aligned_u;
            wire [32:0] aligned_v;
            wire [22:0] recip;
            wire        outside;

            warp_step #(
                .LANE  (lane),
                .LANES (LANES)
            ) u_step (
                .clk         (clk_core),
                .advance     (advance),
                .step        (step),
                .line_first  (step_line_first),
                .frame_first (step_frame_first),
                .coef_a      (act_coef_a),
                .coef_b      (act_coef_b),
                .coef_c      (act_coef_c),
                .coef_d      (act_coef_d),
                .coef_e      (act_coef_e),
                .coef_f      (act_coef_f),
                .coef_g      (act_coef_g),
                .coef_h      (act_coef_h),
                .coef_i      (act_coef_i),
                .acc_u       (acc_u),
                .acc_v       (acc_v),
                .acc_w       (acc_w)
            );

            warp_recip u_recip (
                .clk       (clk_core),
                .advance   (advance),
                .acc_u     (acc_u),
                .acc_v     (acc_v),
                .acc_w     (acc_w),
                .aligned_u (aligned_u),
                .aligned_v (aligned_v),
                .recip     (recip),
                .outside   (outside)
            );

            warp_project u_project (
                .clk        (clk_core),
                .advance    (advance),
                .aligned_u  (aligned_u),
                .aligned_v  (aligned_v),
                .recip      (recip),
                .outside    (outside),
                .src_width  (act_src_width),
                .src_height (act_src_height),
                .border     (lane_border[lane]),
                .x0         (lane_x0[lane*11 +: 11]),
                .y0         (lane_y0[lane*11 +: 11]),
                .x1         (lane_x1[lane*11 +: 11]),
                .y1         (lane_y1[lane*11 +: 11]),
                .fx         (lane_fx[lane*6 +: 6]),
                .fy         (lane_fy[lane*6 +: 6]),
                .tx0        (lane_tx0[lane*8 +: 8]),
                .cx0        (lane_cx0[lane*4 +: 4]),
                .tx1        (lane_tx1[lane*8 +: 8]),
                .cx1        (lane_cx1[lane*4 +: 4])
            );
        end
    endgenerate

    // ========================================================================
    // Tags, fill and prefetch
    // ========================================================================

    wire [BANKS-1:0]    rd_csb_n;
    wire [BANKS*9-1:0]  rd_addr;

    wire                iss_valid;
    wire                iss_last;
    wire [LANES-1:0]    iss_lanes;
    wire [LANES-1:0]    iss_border;
    wire [LANES*3-1:0]  iss_bank_x0;
    wire [LANES*3-1:0]  iss_bank_x1;
    wire [LANES-1:0]    iss_parity;
    wire [LANES-1:0]    iss_yclamp;
    wire [LANES*6-1:0]  iss_fx;
    wire [LANES*6-1:0]  iss_fy;
    wire                iss_sof;
    wire                iss_eol;
    wire                iss_eof;
    wire [7:0]          iss_stamp;
    wire                iss_fresh;
    wire                iss_aged;
    wire                out_pop;

    wire                fill_req_valid;
    wire                fill_req_ready;
    wire [5:0]          fill_req_slot;
    wire [7:0]          fill_req_tx;
    wire [7:0]          fill_req_ty;
    wire [7:0]          fill_req_rows;
    wire                fill_done_valid;
    wire [5:0]          fill_done_slot;
    wire [7:0]          fill_done_tx;
    wire [7:0]          fill_done_ty;
    wire [2:0]          fill_done_row;

    wire                pf_valid;
    wire                pf_ready;
    wire [7:0]          pf_tx;
    wire [7:0]          pf_ty;
    wire [7:0]          pf_rows;

    wire [BANKS-1:0]    wr_csb_n;
    wire [BANKS*9-1:0]  wr_addr;
    wire [BANKS*32-1:0] wr_data;

    warp_tags #(
        .LANES (LANES)
    ) u_tags (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .frame_start     (frame_start),
        .s5_valid        (s5_valid),
        .s5_sof          (s5_sof),
        .s5_eol          (s5_eol),
        .s5_eof          (s5_eof),
        .s5_stamp        (s5_stamp),
        .s5_fresh        (s5_fresh),
        .s5_aged         (s5_aged),
        .stamp_ahead     (stamp_ahead),
        .s5_line         (s5_line),
        .lane_border     (lane_border),
        .lane_x0         (lane_x0),
        .lane_y0         (lane_y0),
        .lane_x1         (lane_x1),
        .lane_y1         (lane_y1),
        .lane_fx         (lane_fx),
        .lane_fy         (lane_fy),
        .lane_tx0        (lane_tx0),
        .lane_cx0        (lane_cx0),
        .lane_tx1        (lane_tx1),
        .lane_cx1        (lane_cx1),
        .stall           (stall),
        .stall_miss      (stall_miss),
        .rd_csb_n        (rd_csb_n),
        .rd_addr         (rd_addr),
        .iss_valid       (iss_valid),
        .iss_last        (iss_last),
        .iss_lanes       (iss_lanes),
        .iss_border      (iss_border),
        .iss_bank_x0     (iss_bank_x0),
        .iss_bank_x1     (iss_bank_x1),
        .iss_parity      (iss_parity),
        .iss_yclamp      (iss_yclamp),
        .iss_fx          (iss_fx),
        .iss_fy          (iss_fy),
        .iss_sof         (iss_sof),
        .iss_eol         (iss_eol),
        .iss_eof         (iss_eof),
        .iss_stamp       (iss_stamp),
        .iss_fresh       (iss_fresh),
        .iss_aged        (iss_aged),
        .out_pop         (out_pop),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_slot   (fill_req_slot),
        .fill_req_tx     (fill_req_tx),
        .fill_req_ty     (fill_req_ty),
        .fill_req_rows   (fill_req_rows),
        .fill_done_valid (fill_done_valid),
        .fill_done_slot  (fill_done_slot),
        .fill_done_tx    (fill_done_tx),
        .fill_done_ty    (fill_done_ty),
        .fill_done_row   (fill_done_row),
        .pf_valid        (pf_valid),
        .pf_ready        (pf_ready),
        .pf_tx           (pf_tx),
        .pf_ty           (pf_ty),
        .pf_rows         (pf_rows),
        .ev_miss         (ev_miss),
        .ev_split        (ev_split)
    );

    warp_fill u_fill (
        .clk             (clk_core),
        .rst_port_n      (rst_core_n),
        .rst_n           (core_rst_n),
        .src_base        (act_src_base),
        .src_stride      (act_src_stride),
        .src_width       (act_src_width),
        .src_height      (act_src_height),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_slot   (fill_req_slot),
        .fill_req_tx     (fill_req_tx),
        .fill_req_ty     (fill_req_ty),
        .fill_req_rows   (fill_req_rows),
        .fill_done_valid (fill_done_valid),
        .fill_done_slot  (fill_done_slot),
        .fill_done_tx    (fill_done_tx),
        .fill_done_ty    (fill_done_ty),
        .fill_done_row   (fill_done_row),
        .fill_idle       (fill_idle),
        .ev_axi_error    (ev_axi_error),
        .wr_csb_n        (wr_csb_n),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_arsize      (axi_arsize),
        .axi_arburst     (axi_arburst),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rlast       (axi_rlast)
    );

    warp_prefetch u_prefetch (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .frame_start      (frame_start),
        .frame_busy       (frame_busy),
        .lines_ahead      (cfg_prefetch_lines),
        .lane_line        (s5_line),
        .src_width        (act_src_width),
        .src_height       (act_src_height),
        .panel_width      (act_panel_width),
        .panel_height     (act_panel_height),
        .coef_a           (act_coef_a),
        .coef_b           (act_coef_b),
        .coef_c           (act_coef_c),
        .coef_d           (act_coef_d),
        .coef_e           (act_coef_e),
        .coef_f           (act_coef_f),
        .coef_g           (act_coef_g),
        .coef_h           (act_coef_h),
        .coef_i           (act_coef_i),
        .pf_valid         (pf_valid),
        .pf_ready         (pf_ready),
        .pf_tx            (pf_tx),
        .pf_ty            (pf_ty),
        .pf_rows          (pf_rows)
    );

    // ========================================================================
    // Banks and read capture
    // ========================================================================

    wire [BANKS*30-1:0] bank_data;

    genvar bank;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : u_bank
            wire [31:0] dout;

            warp_bank u_sram (
                .clk   (clk_core),
                .csb0  (wr_csb_n[bank]),
                .addr0 (wr_addr[bank*9 +: 9]),
                .din0  (wr_data[bank*32 +: 32]),
                .csb1  (rd_csb_n[bank]),
                .addr1 (rd_addr[bank*9 +: 9]),
                .dout1 (dout)
            );

            warp_bank_port u_port (
                .clk    (clk_core),
                .csb1   (rd_csb_n[bank]),
                .dout1  (dout),
                .pixel  (bank_data[bank*30 +: 30])
            );
        end
    endgenerate

    // ========================================================================
    // Crossbar, interpolation, output
    // ========================================================================

    wire [LANES*120-1:0] xb_window;
    wire [LANES*6-1:0]   xb_fx;
    wire [LANES*6-1:0]   xb_fy;
    wire [LANES-1:0]     xb_border;
    wire [LANES*30-1:0]  lane_pixel;

    warp_xbar #(
        .LANES (LANES)
    ) u_xbar (
        .clk         (clk_core),
        .bank_data   (bank_data),
        .iss_bank_x0 (iss_bank_x0),
        .iss_bank_x1 (iss_bank_x1),
        .iss_parity  (iss_parity),
        .iss_yclamp  (iss_yclamp),
        .iss_fx      (iss_fx),
        .iss_fy      (iss_fy),
        .iss_border  (iss_border),
        .xb_window   (xb_window),
        .xb_fx       (xb_fx),
        .xb_fy       (xb_fy),
        .xb_border   (xb_border)
    );

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_blend
            warp_interp u_interp (
                .clk        (clk_core),
                .window     (xb_window[lane*120 +: 120]),
                .fx         (xb_fx[lane*6 +: 6]),
                .fy         (xb_fy[lane*6 +: 6]),
                .border     (xb_border[lane]),
                .border_rgb (act_border),
                .pixel      (lane_pixel[lane*30 +: 30])
            );
        end
    endgenerate

    wire [LANES*30-1:0] out_data;

    warp_out #(
        .LANES (LANES)
    ) u_out (
        .clk           (clk_core),
        .rst_port_n    (rst_core_n),
        .rst_n         (core_rst_n),
        .frame_start   (frame_start),
        .iss_valid     (iss_valid),
        .iss_last      (iss_last),
        .iss_lanes     (iss_lanes),
        .iss_sof       (iss_sof),
        .iss_eol       (iss_eol),
        .iss_eof       (iss_eof),
        .iss_stamp     (iss_stamp),
        .iss_fresh     (iss_fresh),
        .iss_aged      (iss_aged),
        .stamp_now     (stamp_now),
        .stamp_ahead   (stamp_ahead),
        .lane_pixel    (lane_pixel),
        .out_pop       (out_pop),
        .ev_line_left  (ev_line_left),
        .ev_frame_left (ev_frame_left),
        .hitlat_valid  (hitlat_valid),
        .hitlat_cycles (hitlat_cycles),
        .pix_valid     (pix_valid),
        .pix_ready     (pix_ready),
        .pix_data      (out_data),
        .pix_sof       (pix_sof),
        .pix_eol       (pix_eol)
    );

    // Unused lanes read zero
    generate
        if (LANES < 4) begin : u_pix_unused
            assign pix_data = {{(120 - LANES*30){1'b0}}, out_data};
        end else begin : u_pix_all
            assign pix_data = out_data;
        end
    endgenerate

endmodule
