// ---------------------------------------------------------------------------
// warp_fill.v  AXI4 read master filling tile rows
// ---------------------------------------------------------------------------

module warp_fill (
    input  wire          clk,
    input  wire          rst_port_n,
    input  wire          rst_n,

    input  wire [31:4]   src_base,
    input  wire [15:4]   src_stride,
    input  wire [11:0]   src_width,
    input  wire [11:0]   src_height,

    input  wire          fill_req_valid,
    output wire          fill_req_ready,
    input  wire [5:0]    fill_req_slot,
    input  wire [7:0]    fill_req_tx,
    input  wire [7:0]    fill_req_ty,
    input  wire [7:0]    fill_req_rows,
    output reg           fill_done_valid,
    output reg  [5:0]    fill_done_slot,
    output reg  [7:0]    fill_done_tx,
    output reg  [7:0]    fill_done_ty,
    output reg  [2:0]    fill_done_row,
    output wire          fill_idle,
    output reg           ev_axi_error,

    output reg  [11:0]   wr_csb_n,
    output wire [107:0]  wr_addr,
    output wire [383:0]  wr_data,

    output reg           axi_arvalid,
    input  wire          axi_arready,
    output reg  [31:0]   axi_araddr,
    output reg  [7:0]    axi_arlen,
    output wire [2:0]    axi_arsize,
    output wire [1:0]    axi_arburst,
    input  wire          axi_rvalid,
    output reg           axi_rready,
    input  wire [127:0]  axi_rdata,
    input  wire [1:0]    axi_rresp,
    input  wire          axi_rlast
);

    localparam BURSTS = 18;

    integer index;

    assign axi_arsize  = 3'd4;
    assign axi_arburst = 2'd1;

    // ========================================================================
    // Request queue
    // ========================================================================

    reg  [1:0]  queue_valid;
    reg  [5:0]  queue_slot [0:1];
    reg  [7:0]  queue_tx [0:1];
    reg  [7:0]  queue_ty [0:1];
    reg  [7:0]  queue_rows [0:1];

    reg         pick_valid;
    reg  [5:0]  pick_slot;
    reg  [7:0]  pick_tx;
    reg  [7:0]  pick_ty;
    reg  [2:0]  pick_row;

    reg         product_valid;
    reg         address_valid;

    wire        product_free;
    wire        pick_free = ~pick_valid | product_free;

    reg  [2:0]  next_row;
    reg  [7:0]  next_left;

    // Lowest requested row first
    always @(*) begin
        next_row = 3'd0;
        for (index = 7; index >= 0; index = index - 1) begin
            if (queue_rows[0][index])
                next_row = index[2:0];
        end
        next_left = queue_rows[0] & ~(8'd1 << next_row);
    end

    wire        take_row = queue_valid[0] & pick_free;
    wire        pop      = take_row & (next_left == 8'd0);
    wire        push     = fill_req_valid & ~queue_valid[1];

    assign fill_req_ready = ~queue_valid[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 2'b00;
        end else begin
            if (pop)
                queue_valid <= {1'b0, queue_valid[1] | push};
            else if (push)
                queue_valid <= {queue_valid[0], 1'b1};
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            queue_slot[0] <= queue_valid[1] ? queue_slot[1] : fill_req_slot;
            queue_tx[0]   <= queue_valid[1] ? queue_tx[1] : fill_req_tx;
            queue_ty[0]   <= queue_valid[1] ? queue_ty[1] : fill_req_ty;
            queue_rows[0] <= queue_valid[1] ? queue_rows[1] : fill_req_rows;
        end else if (take_row) begin
            queue_rows[0] <= next_left;
        end else if (push && !queue_valid[0]) begin
            queue_slot[0] <= fill_req_slot;
            queue_tx[0]   <= fill_req_tx;
            queue_ty[0]   <= fill_req_ty;
            queue_rows[0] <= fill_req_rows;
        end

        if (push && queue_valid[0] && !pop) begin
            queue_slot[1] <= fill_req_slot;
            queue_tx[1]   <= fill_req_tx;
            queue_ty[1]   <= fill_req_ty;
            queue_rows[1] <= fill_req_rows;
        end
    end

    // ========================================================================
    // Row pipeline: pick, multiply, address
    // ========================================================================

    wire [10:0] pick_y        = {pick_ty, pick_row};
    wire [9:0]  pick_three_tx = {1'b0, pick_tx, 1'b0} + {2'b00, pick_tx};
    wire [10:0] pick_room     = {1'b0, src_width[11:2]} - {1'b0, pick_three_tx};
    wire [22:0] pick_product  = {12'd0, pick_y} * {11'd0, src_stride};
    wire [1:0]  pick_beats    = pick_room[10] ? 2'd0 : (pick_room >= 11'd3) ? 2'd3 : pick_room[1:0];
    wire        pick_outside  = ({1'b0, pick_y} >= src_height) | (pick_beats == 2'd0);

    reg  [5:0]  product_slot;
    reg  [7:0]  product_tx;
    reg  [7:0]  product_ty;
    reg  [2:0]  product_row;
    reg  [22:0] product_value;
    reg  [9:0]  product_three_tx;
    reg  [1:0]  product_beats;
    reg         product_outside;

    reg  [5:0]  address_slot;
    reg  [7:0]  address_tx;
    reg  [7:0]  address_ty;
    reg  [2:0]  address_row;
    reg  [27:0] address_line;
    reg  [1:0]  address_beats;
    reg         address_outside;
    reg         address_second;

    wire        address_done;
    wire        address_free = ~address_valid | address_done;

    assign product_free = ~product_valid | address_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid    <= 1'b0;
            product_valid <= 1'b0;
            address_valid <= 1'b0;
        end else begin
            if (pick_free)
                pick_valid <= take_row;
            if (product_free)
                product_valid <= pick_valid;
            if (address_free)
                address_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        if (take_row) begin
            pick_slot <= queue_slot[0];
            pick_tx   <= queue_tx[0];
            pick_ty   <= queue_ty[0];
            pick_row  <= next_row;
        end

        if (pick_valid && product_free) begin
            product_slot     <= pick_slot;
            product_tx       <= pick_tx;
            product_ty       <= pick_ty;
            product_row      <= pick_row;
            product_value    <= pick_product;
            product_three_tx <= pick_three_tx;
            product_beats    <= pick_beats;
            product_outside  <= pick_outside;
        end

        if (product_valid && address_free) begin
            address_slot    <= product_slot;
            address_tx      <= product_tx;
            address_ty      <= product_ty;
            address_row     <= product_row;
            address_line    <= src_base + {5'd0, product_value} + {18'd0, product_three_tx};
            address_beats   <= product_beats;
            address_outside <= product_outside;
        end
    end

    // ========================================================================
    // Bursts
    // ========================================================================

    // A row that would cross a 4 KB page is read as two bursts, the second
    // starting at the page boundary
    wire [7:0]  page_beat   = address_line[7:0];
    wire [1:0]  first_beats = (page_beat == 8'hff) ? 2'd1 :
                              (page_beat == 8'hfe && address_beats == 2'd3) ? 2'd2 : address_beats;
    wire        split       = (first_beats != address_beats);
    wire [27:0] second_line = {address_line[27:8] + 20'd1, 8'd0};

    wire [27:0] burst_line  = address_second ? second_line : address_line;
    wire [1:0]  burst_beats = address_second ? address_beats - first_beats : first_beats;
    wire [1:0]  burst_first = address_second ? first_beats : 2'd0;
    wire        burst_last  = address_second | ~split;

    reg         spare_valid;
    reg  [27:0] spare_line;
    reg  [1:0]  spare_beats;
    reg  [4:0]  table_count;
    reg         done_held;

    wire        table_room   = (table_count != BURSTS);
    wire        burst_push  = address_valid & ~address_outside & ~spare_valid & table_room;
    wire        held_load   = address_valid & address_outside & ~done_held;

    assign address_done = held_load | (burst_push & burst_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_second <= 1'b0;
        end else if (burst_push) begin
            address_second <= ~burst_last;
        end
    end

    // ========================================================================
    // Read address channel
    // ========================================================================

    wire ar_pop    = axi_arvalid & axi_arready;
    wire main_free = ~axi_arvalid | ar_pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_arvalid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (main_free)
                axi_arvalid <= spare_valid | burst_push;
            spare_valid <= (spare_valid & ~main_free) | (burst_push & ~main_free);
        end
    end

    always @(posedge clk) begin
        if (main_free) begin
            if (spare_valid) begin
                axi_araddr <= {spare_line, 4'd0};
                axi_arlen  <= {6'd0, spare_beats - 2'd1};
            end else begin
                axi_araddr <= {burst_line, 4'd0};
                axi_arlen  <= {6'd0, burst_beats - 2'd1};
            end
        end
        if (burst_push && !main_free) begin
            spare_line  <= burst_line;
            spare_beats <= burst_beats;
        end
    end

    // ========================================================================
    // Burst descriptors
    // ========================================================================

    reg  [27:0] burst_table [0:BURSTS-1];
    reg  [4:0]  table_write;
    reg  [4:0]  table_read;
    reg  [1:0]  beat_count;

    reg  [27:0] head;

    always @(*) begin
        head = 28'd0;
        for (index = 0; index < BURSTS; index = index + 1) begin
            if (table_read == index[4:0])
                head = burst_table[index];
        end
    end

    wire [5:0]  head_slot = head[27:22];
    wire [2:0]  head_row  = head[21:19];
    wire [1:0]  head_beat = head[18:17];
    wire        head_last = head[16];
    wire [7:0]  head_tx   = head[15:8];
    wire [7:0]  head_ty   = head[7:0];

    wire        beat      = axi_rvalid & axi_rready & (table_count != 5'd0);
    wire        burst_end = beat & axi_rlast;
    wire        row_done  = burst_end & head_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write <= 5'd0;
            table_read  <= 5'd0;
            table_count <= 5'd0;
            beat_count  <= 2'd0;
        end else begin
            if (burst_push)
                table_write <= (table_write == BURSTS - 1) ? 5'd0 : table_write + 5'd1;
            if (burst_end)
                table_read <= (table_read == BURSTS - 1) ? 5'd0 : table_read + 5'd1;
            table_count <= table_count + {4'd0, burst_push} - {4'd0, burst_end};
            if (burst_end)
                beat_count <= 2'd0;
            else if (beat)
                beat_count <= beat_count + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (burst_push)
            burst_table[table_write] <= {address_slot, address_row, burst_first, burst_last, address_tx, address_ty};
    end

    // ========================================================================
    // Bank writes
    // ========================================================================

    // Beat j carries columns 4j to 4j+3; column c goes to bank c mod 6 of the
    // row's parity, word {slot, row[2:1], c div 6}
    wire [1:0]  column_beat = head_beat + beat_count;
    wire [5:0]  beat_banks  = (column_beat == 2'd0) ? 6'b001111 :
                              (column_beat == 2'd1) ? 6'b110011 : 6'b111100;

    reg  [5:0]  write_slot;
    reg  [1:0]  write_pair;
    reg  [5:0]  write_half;
    reg  [29:0] write_pixel [0:5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_csb_n <= 12'hfff;
        end else begin
            wr_csb_n <= ~({beat_banks & {6{beat & head_row[0]}}, beat_banks & {6{beat & ~head_row[0]}}});
        end
    end

    always @(posedge clk) begin
        if (beat) begin
            write_slot <= head_slot;
            write_pair <= head_row[2:1];
            write_half <= (column_beat == 2'd0) ? 6'b000000 :
                          (column_beat == 2'd1) ? 6'b000011 : 6'b111111;

            if (column_beat == 2'd0) begin
                write_pixel[0] <= axi_rdata[29:0];
                write_pixel[1] <= axi_rdata[61:32];
                write_pixel[2] <= axi_rdata[93:64];
                write_pixel[3] <= axi_rdata[125:96];
            end else if (column_beat == 2'd1) begin
                write_pixel[4] <= axi_rdata[29:0];
                write_pixel[5] <= axi_rdata[61:32];
                write_pixel[0] <= axi_rdata[93:64];
                write_pixel[1] <= axi_rdata[125:96];
            end else begin
                write_pixel[2] <= axi_rdata[29:0];
                write_pixel[3] <= axi_rdata[61:32];
                write_pixel[4] <= axi_rdata[93:64];
                write_pixel[5] <= axi_rdata[125:96];
            end
        end
    end

    genvar bank;

    generate
        for (bank = 0; bank < 12; bank = bank + 1) begin : u_bank
            assign wr_addr[bank*9 +: 9]  = {write_slot, write_pair, write_half[bank % 6]};
            assign wr_data[bank*32 +: 32] = {2'b00, write_pixel[bank % 6]};
        end
    endgenerate

    // ========================================================================
    // Completions
    // ========================================================================

    reg  [5:0]  held_slot;
    reg  [7:0]  held_tx;
    reg  [7:0]  held_ty;
    reg  [2:0]  held_row;

    // A row outside the source completes without a read, in a cycle that
    // the data path leaves free
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_done_valid <= 1'b0;
            done_held       <= 1'b0;
            ev_axi_error    <= 1'b0;
        end else begin
            fill_done_valid <= row_done | done_held;
            done_held       <= (done_held & row_done) | held_load;
            ev_axi_error    <= beat & (axi_rresp != 2'b00);
        end
    end

    always @(posedge clk) begin
        if (row_done) begin
            fill_done_slot <= head_slot;
            fill_done_tx   <= head_tx;
            fill_done_ty   <= head_ty;
            fill_done_row  <= head_row;
        end else begin
            fill_done_slot <= held_slot;
            fill_done_tx   <= held_tx;
            fill_done_ty   <= held_ty;
            fill_done_row  <= held_row;
        end

        if (held_load) begin
            held_slot <= address_slot;
            held_tx   <= address_tx;
            held_ty   <= address_ty;
            held_row  <= address_row;
        end
    end

    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n)
            axi_rready <= 1'b0;
        else
            axi_rready <= 1'b1;
    end

    assign fill_idle = ~fill_req_valid & ~|queue_valid & ~pick_valid & ~product_valid & ~address_valid &
                       (table_count == 5'd0) & ~done_held & ~fill_done_valid;

endmodule
