// ---------------------------------------------------------------------------
// warp_tags.v  Tile tags, lookup and bank-conflict check
// ---------------------------------------------------------------------------

module warp_tags #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 frame_start,

    input  wire                 s5_valid,
    input  wire                 s5_sof,
    input  wire                 s5_eol,
    input  wire                 s5_eof,
    input  wire [7:0]           s5_stamp,
    input  wire                 s5_fresh,
    input  wire                 s5_aged,
    input  wire [7:0]           stamp_ahead,
    input  wire [10:0]          s5_line,
    input  wire [LANES-1:0]     lane_border,
    input  wire [LANES*11-1:0]  lane_x0,
    input  wire [LANES*11-1:0]  lane_y0,
    input  wire [LANES*11-1:0]  lane_x1,
    input  wire [LANES*11-1:0]  lane_y1,
    input  wire [LANES*6-1:0]   lane_fx,
    input  wire [LANES*6-1:0]   lane_fy,
    input  wire [LANES*8-1:0]   lane_tx0,
    input  wire [LANES*4-1:0]   lane_cx0,
    input  wire [LANES*8-1:0]   lane_tx1,
    input  wire [LANES*4-1:0]   lane_cx1,

    output reg                  stall,
    output reg                  stall_miss,

    output reg  [11:0]          rd_csb_n,
    output reg  [107:0]         rd_addr,

    output reg                  iss_valid,
    output reg                  iss_last,
    output reg  [LANES-1:0]     iss_lanes,
    output reg  [LANES-1:0]     iss_border,
    output reg  [LANES*3-1:0]   iss_bank_x0,
    output reg  [LANES*3-1:0]   iss_bank_x1,
    output reg  [LANES-1:0]     iss_parity,
    output reg  [LANES-1:0]     iss_yclamp,
    output reg  [LANES*6-1:0]   iss_fx,
    output reg  [LANES*6-1:0]   iss_fy,
    output reg                  iss_sof,
    output reg                  iss_eol,
    output reg                  iss_eof,
    output reg  [7:0]           iss_stamp,
    output reg                  iss_fresh,
    output reg                  iss_aged,
    input  wire                 out_pop,

    output reg                  fill_req_valid,
    input  wire                 fill_req_ready,
    output reg  [5:0]           fill_req_slot,
    output reg  [7:0]           fill_req_tx,
    output reg  [7:0]           fill_req_ty,
    output reg  [7:0]           fill_req_rows,
    input  wire                 fill_done_valid,
    input  wire [5:0]           fill_done_slot,
    input  wire [7:0]           fill_done_tx,
    input  wire [7:0]           fill_done_ty,
    input  wire [2:0]           fill_done_row,

    input  wire                 pf_valid,
    output wire                 pf_ready,
    input  wire [7:0]           pf_tx,
    input  wire [7:0]           pf_ty,
    input  wire [7:0]           pf_rows,

    output reg                  ev_miss,
    output reg                  ev_split
);

    localparam BANKS   = 12;
    localparam SLOTS   = 64;
    localparam CLASSES = 4;

    integer index;
    integer other;
    integer slot;
    integer cls;
    integer bank;

    genvar lane;
    genvar peer;
    genvar bank_index;
    genvar class_index;

    // ========================================================================
    // Helpers
    // ========================================================================

    function [2:0] column_bank;
        input [3:0] column;
        begin
            if (column >= 4'd6)
                column_bank = column[2:0] - 3'd6;
            else
                column_bank = column[2:0];
        end
    endfunction

    function [15:0] hot16;
        input [3:0] value;
        begin
            hot16 = 16'd1 << value;
        end
    endfunction

    function [7:0] hot8;
        input [2:0] value;
        begin
            hot8 = 8'd1 << value;
        end
    endfunction

    // ========================================================================
    // Tag storage
    // ========================================================================

    // A slot {ty[0], tx[4:0]} keeps only the tile bits its index lacks
    reg  [SLOTS*3-1:0]  tag_txh;
    reg  [SLOTS*7-1:0]  tag_tyh;
    reg  [SLOTS*8-1:0]  tag_valid;
    reg  [SLOTS*8-1:0]  tag_pending;
    reg  [SLOTS*2-1:0]  tag_age;

    // ========================================================================
    // Group at the tag stage
    // ========================================================================

    reg  [LANES-1:0]    skid_border;
    reg  [LANES*11-1:0] skid_y0;
    reg  [LANES*11-1:0] skid_y1;
    reg  [LANES*6-1:0]  skid_fx;
    reg  [LANES*6-1:0]  skid_fy;
    reg  [LANES*8-1:0]  skid_tx0;
    reg  [LANES*4-1:0]  skid_cx0;
    reg  [LANES*8-1:0]  skid_tx1;
    reg  [LANES*4-1:0]  skid_cx1;
    reg                 skid_sof;
    reg                 skid_eol;
    reg                 skid_eof;
    reg  [7:0]          skid_stamp;
    reg                 skid_fresh;
    reg                 skid_aged;
    reg  [LANES-1:0]    skid_remaining;
    reg                 skid_issued;
    reg                 skid_missed;

    wire                group_valid     = stall | s5_valid;
    wire [LANES-1:0]    group_remaining = stall ? skid_remaining : {LANES{1'b1}};
    wire                group_issued    = stall & skid_issued;
    wire                group_missed    = stall & skid_missed;
    wire [LANES-1:0]    group_border    = stall ? skid_border : lane_border;
    wire [LANES*11-1:0] group_y0        = stall ? skid_y0 : lane_y0;
    wire [LANES*11-1:0] group_y1        = stall ? skid_y1 : lane_y1;
    wire [LANES*6-1:0]  group_fx        = stall ? skid_fx : lane_fx;
    wire [LANES*6-1:0]  group_fy        = stall ? skid_fy : lane_fy;
    wire [LANES*8-1:0]  group_tx0       = stall ? skid_tx0 : lane_tx0;
    wire [LANES*4-1:0]  group_cx0       = stall ? skid_cx0 : lane_cx0;
    wire [LANES*8-1:0]  group_tx1       = stall ? skid_tx1 : lane_tx1;
    wire [LANES*4-1:0]  group_cx1       = stall ? skid_cx1 : lane_cx1;
    wire                group_sof       = stall ? skid_sof : s5_sof;
    wire                group_eol       = stall ? skid_eol : s5_eol;
    wire                group_eof       = stall ? skid_eof : s5_eof;
    wire [7:0]          group_stamp     = stall ? skid_stamp : s5_stamp;
    wire                group_fresh     = stall ? skid_fresh : s5_fresh;
    wire                group_aged      = stall ? skid_aged : s5_aged;
    wire                group_expiring  = (group_stamp == stamp_ahead);

    wire [LANES-1:0]    active = group_remaining & ~group_border;

    // ========================================================================
    // Read columns
    // ========================================================================

    reg                 descending;
    reg  [LANES-1:0]    anchor;
    reg                 anchor_seen;
    reg  [LANES-1:0]    s5_anchor;
    reg                 s5_seen;
    reg  [31:0]         s5_read_hot;
    reg  [31:0]         skid_read_hot;

    wire [LANES*32-1:0] pair_hot;
    wire [LANES*32-1:0] s5_pair_hot;
    wire [LANES-1:0]    straddle;

    always @(*) begin
        anchor_seen = 1'b0;
        s5_seen     = 1'b0;
        for (index = 0; index < LANES; index = index + 1) begin
            anchor[index]    = active[index] & ~anchor_seen;
            anchor_seen      = anchor_seen | active[index];
            s5_anchor[index] = ~lane_border[index] & ~s5_seen;
            s5_seen          = s5_seen | ~lane_border[index];
        end
    end

    // Even-column index in 15:0, odd-column index in 31:16. A new group
    // takes its read columns straight from S5, and a group in the skid from
    // a register set in the cycle before, so the skid select stays off the
    // tag reads.
    always @(*) begin
        s5_read_hot = 32'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            s5_read_hot = s5_read_hot | ({32{s5_anchor[index]}} & s5_pair_hot[index*32 +: 32]);
        end
    end

    wire [31:0] read_hot = stall ? skid_read_hot : s5_read_hot;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_s5_pair
            wire [4:0]  tx0        = lane_tx0[lane*8 +: 5];
            wire        odd_column = tx0[0];
            wire        one_tile   = ~((lane_cx0[lane*4 +: 4] == 4'd11) & (lane_cx1[lane*4 +: 4] == 4'd0));
            wire        back       = descending & one_tile;
            wire [15:0] hot        = hot16(tx0[4:1]);
            wire [15:0] hot_up     = {hot[14:0], hot[15]};
            wire [15:0] hot_down   = {hot[0], hot[15:1]};

            assign s5_pair_hot[lane*32 +: 16]    = (odd_column & ~back) ? hot_up : hot;
            assign s5_pair_hot[lane*32+16 +: 16] = (~odd_column & back) ? hot_down : hot;
        end
    endgenerate

    // ========================================================================
    // Lane terms
    // ========================================================================

    wire [LANES*3-1:0]      col_bank0;
    wire [LANES*3-1:0]      col_bank1;
    wire [LANES*6-1:0]      col_key0;
    wire [LANES*6-1:0]      col_key1;
    wire [LANES*3-1:0]      row_key0;
    wire [LANES*3-1:0]      row_key1;
    wire [LANES-1:0]        row_par0;
    wire [LANES-1:0]        row_par1;
    wire [LANES-1:0]        lane_yclamp;
    wire [LANES-1:0]        in_window;
    wire [LANES*16-1:0]     tile_tx;
    wire [LANES*16-1:0]     tile_ty;
    wire [LANES*16-1:0]     tile_rows;
    wire [LANES*CLASSES-1:0] class_use;
    wire [LANES*BANKS-1:0]  bank_sel;
    wire [LANES*BANKS*9-1:0] bank_word;
    wire [LANES*8-1:0]      lane_col_lo;
    wire [LANES*8-1:0]      lane_col_hi;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
            wire [7:0]  tx0        = group_tx0[lane*8 +: 8];
            wire [3:0]  cx0        = group_cx0[lane*4 +: 4];
            wire [7:0]  tx1        = group_tx1[lane*8 +: 8];
            wire [3:0]  cx1        = group_cx1[lane*4 +: 4];
            wire [10:0] y0         = group_y0[lane*11 +: 11];
            wire [10:0] y1         = group_y1[lane*11 +: 11];
            wire        in_source  = ~group_border[lane];
            wire        odd_column = tx0[0];
            wire        back       = descending & ~straddle[lane];
            wire [15:0] hot        = hot16(tx0[4:1]);
            wire [15:0] hot_up     = {hot[14:0], hot[15]};
            wire [15:0] hot_down   = {hot[0], hot[15:1]};
            wire [15:0] hot1       = odd_column ? hot_up : hot;
            wire [15:0] read_own   = odd_column ? read_hot[31:16] : read_hot[15:0];
            wire [15:0] read_next  = odd_column ? read_hot[15:0] : read_hot[31:16];
            wire        col_use0   = ~odd_column | straddle[lane];
            wire        col_use1   = odd_column | straddle[lane];
            wire        row_use0   = ~y0[3] | ~y1[3];
            wire        row_use1   = y0[3] | y1[3];

            // Bank and word parts
            assign col_bank0[lane*3 +: 3] = column_bank(cx0);
            assign col_bank1[lane*3 +: 3] = column_bank(cx1);
            assign col_key0[lane*6 +: 6]  = {tx0[4:0], cx0 >= 4'd6};
            assign col_key1[lane*6 +: 6]  = {tx1[4:0], cx1 >= 4'd6};
            assign row_key0[lane*3 +: 3]  = y0[3:1];
            assign row_key1[lane*3 +: 3]  = y1[3:1];
            assign row_par0[lane]         = y0[0];
            assign row_par1[lane]         = y1[0];
            assign straddle[lane]         = (cx0 == 4'd11) & (cx1 == 4'd0);
            assign lane_yclamp[lane]      = (y1 == y0);

            // Read pair if this lane anchors
            assign pair_hot[lane*32 +: 16]    = (odd_column & ~back) ? hot_up : hot;
            assign pair_hot[lane*32+16 +: 16] = (~odd_column & back) ? hot_down : hot;
            assign lane_col_lo[lane*8 +: 8]   = back ? tx0 - 8'd1 : tx0;
            assign lane_col_hi[lane*8 +: 8]   = back ? tx0 : tx0 + 8'd1;

            assign in_window[lane] = |(hot & read_own) & (~straddle[lane] | |(hot1 & read_next));

            // Tiles by column parity and row parity
            assign tile_tx[lane*16 +: 8]   = odd_column ? tx1 : tx0;
            assign tile_tx[lane*16+8 +: 8] = odd_column ? tx0 : tx1;
            assign tile_ty[lane*16 +: 8]   = y0[3] ? y1[10:3] : y0[10:3];
            assign tile_ty[lane*16+8 +: 8] = y0[3] ? y0[10:3] : y1[10:3];

            assign tile_rows[lane*16 +: 8]   = (y0[3] ? 8'd0 : hot8(y0[2:0])) | (y1[3] ? 8'd0 : hot8(y1[2:0]));
            assign tile_rows[lane*16+8 +: 8] = (y0[3] ? hot8(y0[2:0]) : 8'd0) | (y1[3] ? hot8(y1[2:0]) : 8'd0);

            assign class_use[lane*CLASSES+0] = in_source & col_use0 & row_use0;
            assign class_use[lane*CLASSES+1] = in_source & col_use1 & row_use0;
            assign class_use[lane*CLASSES+2] = in_source & col_use0 & row_use1;
            assign class_use[lane*CLASSES+3] = in_source & col_use1 & row_use1;

            // Bank selects and words
            for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin : u_bank
                localparam integer COLUMN = bank_index % 6;
                localparam integer PARITY = bank_index / 6;

                wire       on_col0 = (col_bank0[lane*3 +: 3] == COLUMN[2:0]);
                wire       on_col1 = (col_bank1[lane*3 +: 3] == COLUMN[2:0]);
                wire       on_row0 = (y0[0] == PARITY[0]);
                wire       on_row1 = (y1[0] == PARITY[0]);
                wire [5:0] col_key = on_col0 ? col_key0[lane*6 +: 6] : col_key1[lane*6 +: 6];
                wire [2:0] row_key = on_row0 ? y0[3:1] : y1[3:1];

                assign bank_sel[lane*BANKS+bank_index] = in_source & (on_col0 | on_col1) & (on_row0 | on_row1);
                assign bank_word[(lane*BANKS+bank_index)*9 +: 9] = {row_key[2], col_key[5:1], row_key[1:0], col_key[0]};
            end
        end
    endgenerate

    // ========================================================================
    // Bank conflicts between lanes
    // ========================================================================

    // Two pixels clash when they share a bank but not a word; within the two
    // read columns a word holds one pixel, so the keys below decide it
    wire [LANES*LANES-1:0] conflict;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_first
            for (peer = 0; peer < LANES; peer = peer + 1) begin : u_second
                if (peer > lane) begin : u_pair
                    wire [2:0] bank_a0    = col_bank0[lane*3 +: 3];
                    wire [2:0] bank_a1    = col_bank1[lane*3 +: 3];
                    wire [2:0] bank_b0    = col_bank0[peer*3 +: 3];
                    wire [2:0] bank_b1    = col_bank1[peer*3 +: 3];
                    wire [5:0] col_key_a0 = col_key0[lane*6 +: 6];
                    wire [5:0] col_key_a1 = col_key1[lane*6 +: 6];
                    wire [5:0] col_key_b0 = col_key0[peer*6 +: 6];
                    wire [5:0] col_key_b1 = col_key1[peer*6 +: 6];
                    wire [2:0] row_key_a0 = row_key0[lane*3 +: 3];
                    wire [2:0] row_key_a1 = row_key1[lane*3 +: 3];
                    wire [2:0] row_key_b0 = row_key0[peer*3 +: 3];
                    wire [2:0] row_key_b1 = row_key1[peer*3 +: 3];

                    wire [3:0] same_bank    = {bank_a1 == bank_b1, bank_a1 == bank_b0,
                                               bank_a0 == bank_b1, bank_a0 == bank_b0};
                    wire [3:0] same_col_key = {col_key_a1 == col_key_b1, col_key_a1 == col_key_b0,
                                               col_key_a0 == col_key_b1, col_key_a0 == col_key_b0};
                    wire [3:0] same_par     = {row_par1[lane] == row_par1[peer], row_par1[lane] == row_par0[peer],
                                               row_par0[lane] == row_par1[peer], row_par0[lane] == row_par0[peer]};
                    wire [3:0] same_row_key = {row_key_a1 == row_key_b1, row_key_a1 == row_key_b0,
                                               row_key_a0 == row_key_b1, row_key_a0 == row_key_b0};

                    wire col_any  = |same_bank;
                    wire col_diff = |(same_bank & ~same_col_key);
                    wire row_any  = |same_par;
                    wire row_diff = |(same_par & ~same_row_key);

                    assign conflict[lane*LANES+peer] = (col_diff & row_any) | (col_any & row_diff);
                end else begin : u_none
                    assign conflict[lane*LANES+peer] = 1'b0;
                end
            end
        end
    endgenerate

    reg [LANES-1:0] earlier_conflict;

    always @(*) begin
        for (index = 0; index < LANES; index = index + 1) begin
            earlier_conflict[index] = 1'b0;
            for (other = 0; other < index; other = other + 1) begin
                earlier_conflict[index] = earlier_conflict[index] | (active[other] & conflict[other*LANES+index]);
            end
        end
    end

    // ========================================================================
    // Tag reads
    // ========================================================================

    // Class (py, px) reads the 16 slots {py, k, px}, so the four reads never
    // share a slot and each needs only a 16-way select
    reg [CLASSES*3-1:0] look_txh;
    reg [CLASSES*7-1:0] look_tyh;
    reg [CLASSES*8-1:0] look_valid;
    reg [CLASSES*8-1:0] look_pending;
    reg                 look_select;

    always @(*) begin
        look_txh   = {CLASSES*3{1'b0}};
        look_tyh   = {CLASSES*7{1'b0}};
        look_valid = {CLASSES*8{1'b0}};
        look_pending  = {CLASSES*8{1'b0}};
        for (cls = 0; cls < CLASSES; cls = cls + 1) begin
            for (index = 0; index < 16; index = index + 1) begin
                slot        = (cls / 2) * 32 + index * 2 + (cls % 2);
                look_select = read_hot[(cls % 2) * 16 + index];
                look_txh[cls*3 +: 3]   = look_txh[cls*3 +: 3]   | ({3{look_select}} & tag_txh[slot*3 +: 3]);
                look_tyh[cls*7 +: 7]   = look_tyh[cls*7 +: 7]   | ({7{look_select}} & tag_tyh[slot*7 +: 7]);
                look_valid[cls*8 +: 8] = look_valid[cls*8 +: 8] | ({8{look_select}} & tag_valid[slot*8 +: 8]);
                look_pending[cls*8 +: 8]  = look_pending[cls*8 +: 8]  | ({8{look_select}} & tag_pending[slot*8 +: 8]);
            end
        end
    end

    // ========================================================================
    // Hits
    // ========================================================================

    wire [LANES*CLASSES-1:0] class_ok;
    wire [LANES*CLASSES-1:0] class_request;
    wire [LANES-1:0]         lane_hit;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_hit
            for (class_index = 0; class_index < CLASSES; class_index = class_index + 1) begin : u_class
                localparam PX = class_index % 2;
                localparam PY = class_index / 2;

                wire [2:0] want_txh  = tile_tx[lane*16+PX*8+5 +: 3];
                wire [6:0] want_tyh  = tile_ty[lane*16+PY*8+1 +: 7];
                wire [7:0] need      = tile_rows[lane*16+PY*8 +: 8];
                wire [7:0] valid     = look_valid[class_index*8 +: 8];
                wire [7:0] pending      = look_pending[class_index*8 +: 8];
                wire       match     = (look_txh[class_index*3 +: 3] == want_txh) & (look_tyh[class_index*7 +: 7] == want_tyh);
                wire       rows_ok   = ~|(need & ~valid);
                wire       rows_open = |(need & ~valid & ~pending);
                wire       used      = class_use[lane*CLASSES+class_index];

                assign class_ok[lane*CLASSES+class_index]      = ~used | (match & rows_ok);
                assign class_request[lane*CLASSES+class_index] = used & (match ? rows_open : ~|pending);
            end

            assign lane_hit[lane] = &class_ok[lane*CLASSES +: CLASSES];
        end
    endgenerate

    // ========================================================================
    // Part selection
    // ========================================================================

    reg  [3:0]       reserved;
    reg  [LANES-1:0] lane_fit;
    reg  [LANES-1:0] lane_miss;
    reg  [LANES-1:0] part_run;
    reg  [LANES-1:0] lane_fail;
    reg              chain;

    always @(*) begin
        chain = 1'b1;
        for (index = 0; index < LANES; index = index + 1) begin
            lane_fit[index]  = ~group_remaining[index] | group_border[index] |
                               (in_window[index] & lane_hit[index] & ~earlier_conflict[index]);
            lane_miss[index] = ~group_border[index] & in_window[index] & ~lane_hit[index];
            lane_fail[index] = group_remaining[index] & chain & ~lane_fit[index];
            chain            = chain & lane_fit[index];
            part_run[index]  = group_remaining[index] & chain;
        end
    end

    wire             credit_free = ~reserved[3];
    wire             go          = group_valid & (group_issued | credit_free);
    wire [LANES-1:0] part        = {LANES{go}} & part_run;
    wire             issue       = |part;
    wire             finish      = go & chain;
    wire             miss_now    = group_valid & |(lane_fail & lane_miss);
    wire             first_issue = issue & ~group_issued;

    reg  [LANES-1:0] next_anchor;
    reg              next_seen;
    reg  [31:0]      next_read_hot;

    always @(*) begin
        next_seen     = 1'b0;
        next_read_hot = 32'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            next_anchor[index] = active[index] & ~part[index] & ~next_seen;
            next_seen          = next_seen | (active[index] & ~part[index]);
            next_read_hot      = next_read_hot | ({32{next_anchor[index]}} & pair_hot[index*32 +: 32]);
        end
    end

    // ========================================================================
    // Bank addresses
    // ========================================================================

    // A bank's word is that of the first remaining lane using the bank. If
    // that lane is not in the part, no lane of the part reads the bank, so
    // only the selects wait for the part.
    reg  [BANKS-1:0]   bank_read;
    reg  [BANKS*9-1:0] bank_address;
    reg                bank_take;
    reg                bank_seen;

    always @(*) begin
        for (bank = 0; bank < BANKS; bank = bank + 1) begin
            bank_read[bank]           = 1'b0;
            bank_address[bank*9 +: 9] = 9'd0;
            bank_seen                 = 1'b0;
            for (index = 0; index < LANES; index = index + 1) begin
                bank_take                 = group_remaining[index] & bank_sel[index*BANKS+bank] & ~bank_seen;
                bank_seen                 = bank_seen | (group_remaining[index] & bank_sel[index*BANKS+bank]);
                bank_read[bank]           = bank_read[bank] | (part[index] & bank_sel[index*BANKS+bank]);
                bank_address[bank*9 +: 9] = bank_address[bank*9 +: 9] | ({9{bank_take}} & bank_word[(index*BANKS+bank)*9 +: 9]);
            end
        end
    end

    // ========================================================================
    // Demand candidate
    // ========================================================================

    reg              candidate_valid;
    reg  [7:0]       candidate_tx;
    reg  [7:0]       candidate_ty;
    reg  [7:0]       candidate_rows;
    reg              candidate_lane;
    reg              candidate_seen;
    reg              candidate_pick;

    always @(*) begin
        candidate_valid = 1'b0;
        candidate_tx    = 8'd0;
        candidate_ty    = 8'd0;
        candidate_rows  = 8'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            candidate_lane = lane_fail[index] & lane_miss[index];
            candidate_seen = 1'b0;
            for (cls = 0; cls < CLASSES; cls = cls + 1) begin
                candidate_pick  = candidate_lane & ~candidate_seen & class_request[index*CLASSES+cls];
                candidate_seen  = candidate_seen | class_request[index*CLASSES+cls];
                candidate_valid = candidate_valid | candidate_pick;
                candidate_tx    = candidate_tx   | ({8{candidate_pick}} & tile_tx[index*16+(cls%2)*8 +: 8]);
                candidate_ty    = candidate_ty   | ({8{candidate_pick}} & tile_ty[index*16+(cls/2)*8 +: 8]);
                candidate_rows  = candidate_rows | ({8{candidate_pick}} & tile_rows[index*16+(cls/2)*8 +: 8]);
            end
        end
    end

    // ========================================================================
    // Stage registers
    // ========================================================================

    reg              demand_valid;
    reg  [7:0]       demand_tx;
    reg  [7:0]       demand_ty;
    reg  [7:0]       demand_rows;
    reg  [LANES-1:0] group_parity;

    always @(*) begin
        for (index = 0; index < LANES; index = index + 1) begin
            group_parity[index] = group_y0[index*11];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall          <= 1'b0;
            stall_miss     <= 1'b0;
            skid_remaining <= {LANES{1'b0}};
            skid_issued    <= 1'b0;
            skid_missed    <= 1'b0;
            iss_valid      <= 1'b0;
            iss_last       <= 1'b0;
            iss_lanes      <= {LANES{1'b0}};
            iss_sof        <= 1'b0;
            iss_eol        <= 1'b0;
            iss_eof        <= 1'b0;
            iss_fresh      <= 1'b0;
            rd_csb_n       <= {BANKS{1'b1}};
            ev_split       <= 1'b0;
            reserved       <= 4'd0;
            demand_valid   <= 1'b0;
        end else begin
            stall          <= group_valid & ~finish;
            stall_miss     <= miss_now;
            skid_remaining <= group_remaining & ~part;
            skid_issued    <= group_issued | issue;
            skid_missed    <= group_missed | miss_now;
            iss_valid      <= issue;
            iss_last       <= finish;
            iss_lanes      <= part;
            iss_sof        <= group_valid & group_sof;
            iss_eol        <= group_valid & group_eol;
            iss_eof        <= group_valid & group_eof;
            iss_fresh      <= group_valid & group_fresh & ~group_missed & ~miss_now;
            rd_csb_n       <= ~bank_read;
            ev_split       <= issue & group_issued;
            reserved       <= reserved + {3'd0, first_issue} - {3'd0, out_pop};
            demand_valid   <= candidate_valid & miss_now & ~frame_start;
        end
    end

    always @(posedge clk) begin
        if (!stall) begin
            skid_border <= lane_border;
            skid_y0     <= lane_y0;
            skid_y1     <= lane_y1;
            skid_fx     <= lane_fx;
            skid_fy     <= lane_fy;
            skid_tx0    <= lane_tx0;
            skid_cx0    <= lane_cx0;
            skid_tx1    <= lane_tx1;
            skid_cx1    <= lane_cx1;
            skid_sof    <= s5_sof;
            skid_eol    <= s5_eol;
            skid_eof    <= s5_eof;
            skid_stamp  <= s5_stamp;
            skid_fresh  <= s5_fresh;
        end

        iss_border  <= group_border;
        iss_bank_x0 <= col_bank0;
        iss_bank_x1 <= col_bank1;
        iss_parity  <= group_parity;
        iss_yclamp  <= lane_yclamp;
        iss_fx      <= group_fx;
        iss_fy      <= group_fy;
        iss_stamp   <= group_stamp;
        iss_aged    <= group_aged | group_expiring;
        skid_aged   <= group_aged | group_expiring;
        rd_addr     <= bank_address;

        skid_read_hot <= next_read_hot;

        demand_tx   <= candidate_tx;
        demand_ty   <= candidate_ty;
        demand_rows <= candidate_rows;
    end

    // ========================================================================
    // Line and column of the lanes
    // ========================================================================

    reg  [10:0] current_line;
    reg  [7:0]  col_lo;
    reg  [7:0]  col_hi;
    reg  [11:0] first_x;
    reg  [11:0] last_x;
    reg  [1:0]  inside_lanes;
    reg  [7:0]  anchor_col_lo;
    reg  [7:0]  anchor_col_hi;

    wire consume     = ~stall & s5_valid;
    wire line_change = consume & (s5_line != current_line);
    wire part_in_source = |(part & ~group_border);

    // Direction of the lanes, from the first and last lanes inside the source
    always @(*) begin
        first_x      = 12'd0;
        last_x       = 12'd0;
        inside_lanes = 2'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            if (!lane_border[index]) begin
                if (inside_lanes == 2'd0)
                    first_x = {lane_tx0[index*8 +: 8], lane_cx0[index*4 +: 4]};
                last_x = {lane_tx0[index*8 +: 8], lane_cx0[index*4 +: 4]};
                if (inside_lanes != 2'd2)
                    inside_lanes = inside_lanes + 2'd1;
            end
        end
    end

    always @(*) begin
        anchor_col_lo = 8'd0;
        anchor_col_hi = 8'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            anchor_col_lo = anchor_col_lo | ({8{anchor[index]}} & lane_col_lo[index*8 +: 8]);
            anchor_col_hi = anchor_col_hi | ({8{anchor[index]}} & lane_col_hi[index*8 +: 8]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_line <= 11'd0;
            descending   <= 1'b0;
            col_lo       <= 8'd0;
            col_hi       <= 8'hff;
        end else if (frame_start) begin
            current_line <= 11'd0;
            descending   <= 1'b0;
            col_lo       <= 8'd0;
            col_hi       <= 8'hff;
        end else begin
            if (consume)
                current_line <= s5_line;
            if (consume && inside_lanes == 2'd2)
                descending <= (last_x < first_x);
            if (issue && part_in_source) begin
                col_lo <= anchor_col_lo;
                col_hi <= anchor_col_hi;
            end else if (line_change) begin
                col_lo <= 8'd0;
                col_hi <= 8'hff;
            end
        end
    end

    // ========================================================================
    // Fill and prefetch requests
    // ========================================================================

    wire        use_demand = demand_valid;
    wire        ask_valid  = demand_valid | pf_valid;
    wire [7:0]  ask_tx     = use_demand ? demand_tx : pf_tx;
    wire [7:0]  ask_ty     = use_demand ? demand_ty : pf_ty;
    wire [7:0]  ask_rows   = use_demand ? demand_rows : pf_rows;
    wire [5:0]  ask_slot   = {ask_ty[0], ask_tx[4:0]};
    wire [63:0] ask_hot    = 64'd1 << ask_slot;

    wire [2:0]  old_txh    = tag_txh[ask_slot*3 +: 3];
    wire [6:0]  old_tyh    = tag_tyh[ask_slot*7 +: 7];
    wire [7:0]  old_valid  = tag_valid[ask_slot*8 +: 8];
    wire [7:0]  old_pending   = tag_pending[ask_slot*8 +: 8];
    wire [1:0]  old_age    = tag_age[ask_slot*2 +: 2];
    wire [7:0]  old_tx     = {old_txh, ask_tx[4:0]};

    wire        old_held   = |old_valid | |old_pending;
    wire        same_tile  = old_held & (old_txh == ask_tx[7:5]) & (old_tyh == ask_ty[7:1]);
    wire [7:0]  open_rows  = ask_rows & ~old_valid & ~old_pending;
    wire [7:0]  new_rows   = same_tile ? open_rows : ask_rows;
    wire        passed     = descending ? (old_tx > col_hi) : (old_tx < col_lo);
    wire        later      = descending ? (old_tx < ask_tx) : (old_tx > ask_tx);
    wire        row_mate   = (old_tyh == ask_ty[7:1]);
    wire        finished   = ~|old_valid | (old_age == 2'd2) | ((old_age == 2'd1) & passed) |
                             (row_mate & (passed | later));

    // A slot with rows in flight is never re-assigned, so every completion
    // that arrives belongs to the tile the slot holds
    wire        wanted     = same_tile ? |open_rows : (~|old_pending & (use_demand | finished));
    wire        req_free   = ~fill_req_valid | fill_req_ready;
    wire        request    = ask_valid & wanted & req_free & ~frame_start;
    wire        reassign   = request & ~same_tile;
    wire        protect    = request & (use_demand | ~same_tile);

    // A prefetch for a slot whose tile of another column the current line
    // reads cannot go before the line ends, so it is dropped rather than
    // left to block the prefetches behind it. One for the next tile row of
    // the same column waits until the lanes leave the old row instead,
    // because a prefetcher running lines ahead would otherwise drop that
    // whole row and the lanes would wait for each tile of it.
    wire        in_use     = ~same_tile & ~|old_pending & (old_age == 2'd0) & ~finished;
    wire        same_col   = (old_txh == ask_tx[7:5]);
    wire        pf_drop    = (same_tile & ~|open_rows) | (in_use & ~same_col);

    assign pf_ready = pf_valid & ~use_demand & ~frame_start & (pf_drop | (wanted & req_free));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_req_valid <= 1'b0;
            ev_miss        <= 1'b0;
        end else begin
            fill_req_valid <= request | (fill_req_valid & ~fill_req_ready);
            ev_miss        <= request & use_demand;
        end
    end

    always @(posedge clk) begin
        if (request) begin
            fill_req_slot <= ask_slot;
            fill_req_tx   <= ask_tx;
            fill_req_ty   <= ask_ty;
            fill_req_rows <= new_rows;
        end
    end

    // ========================================================================
    // Tag updates
    // ========================================================================

    reg  [SLOTS*8-1:0] done_set;
    reg  [SLOTS-1:0]   slot_read;
    reg  [CLASSES-1:0] class_read;
    reg  [CLASSES-1:0] read_classes;
    reg  [31:0]        read_columns;

    wire [63:0]        done_hot     = 64'd1 << fill_done_slot;
    wire [7:0]         done_row_hot = hot8(fill_done_row);

    // Every completion is for a pending row of the tile in its slot
    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            done_set[slot*8 +: 8] = {8{fill_done_valid & done_hot[slot]}} & done_row_hot;
        end
    end

    // Slots read by a part become current a cycle later; in that cycle a
    // prefetch may still take one, which costs a miss but no wrong pixel
    always @(*) begin
        for (cls = 0; cls < CLASSES; cls = cls + 1) begin
            class_read[cls] = 1'b0;
            for (index = 0; index < LANES; index = index + 1) begin
                class_read[cls] = class_read[cls] | (part[index] & class_use[index*CLASSES+cls]);
            end
        end
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            slot_read[slot] = read_classes[(slot / 32) * 2 + (slot % 2)] & read_columns[(slot % 2) * 16 + (slot % 32) / 2];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_classes <= {CLASSES{1'b0}};
        else
            read_classes <= class_read;
    end

    always @(posedge clk) begin
        read_columns <= read_hot;
    end

    always @(posedge clk) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (reassign && ask_hot[slot]) begin
                tag_txh[slot*3 +: 3] <= ask_tx[7:5];
                tag_tyh[slot*7 +: 7] <= ask_ty[7:1];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid   <= {SLOTS*8{1'b0}};
            tag_pending <= {SLOTS*8{1'b0}};
            tag_age     <= {SLOTS{2'd2}};
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (frame_start) begin
                    tag_valid[slot*8 +: 8]   <= 8'd0;
                    tag_pending[slot*8 +: 8] <= 8'd0;
                end else if (reassign && ask_hot[slot]) begin
                    tag_valid[slot*8 +: 8]   <= 8'd0;
                    tag_pending[slot*8 +: 8] <= new_rows;
                end else begin
                    tag_valid[slot*8 +: 8]   <= tag_valid[slot*8 +: 8] | done_set[slot*8 +: 8];
                    tag_pending[slot*8 +: 8] <= (tag_pending[slot*8 +: 8] & ~done_set[slot*8 +: 8]) |
                                              ({8{request & ask_hot[slot]}} & new_rows);
                end

                if (frame_start)
                    tag_age[slot*2 +: 2] <= 2'd2;
                else if (slot_read[slot] || (protect && ask_hot[slot]))
                    tag_age[slot*2 +: 2] <= 2'd0;
                else if (line_change && tag_age[slot*2 +: 2] != 2'd2)
                    tag_age[slot*2 +: 2] <= tag_age[slot*2 +: 2] + 2'd1;
            end
        end
    end

endmodule
