// ---------------------------------------------------------------------------
// warp_out.v  Output buffer and pixel stream
// ---------------------------------------------------------------------------

module warp_out #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_port_n,
    input  wire                rst_n,
    input  wire                frame_start,

    input  wire                iss_valid,
    input  wire                iss_last,
    input  wire [LANES-1:0]    iss_lanes,
    input  wire                iss_sof,
    input  wire                iss_eol,
    input  wire                iss_eof,
    input  wire [7:0]          iss_stamp,
    input  wire                iss_fresh,
    input  wire                iss_aged,
    input  wire [7:0]          stamp_now,
    input  wire [7:0]          stamp_ahead,
    input  wire [LANES*30-1:0] lane_pixel,

    output reg                 out_pop,
    output wire                ev_line_left,
    output wire                ev_frame_left,
    output wire                hitlat_valid,
    output wire [7:0]          hitlat_cycles,

    output wire                pix_valid,
    input  wire                pix_ready,
    output wire [LANES*30-1:0] pix_data,
    output wire                pix_sof,
    output wire                pix_eol
);

    localparam ENTRIES = 8;
    localparam FIELDS  = LANES + 13;

    integer lane;

    // ========================================================================
    // Issue fields, aligned with cycle 11
    // ========================================================================

    reg  [2:0]          delay_valid;
    reg  [3*FIELDS-1:0] delay_fields;

    wire [FIELDS-1:0]   issue_fields;
    wire                write_valid;
    wire                write_last;
    wire [LANES-1:0]    write_lanes;
    wire                write_sof;
    wire                write_eol;
    wire                write_eof;
    wire [7:0]          write_stamp;
    wire                write_fresh;

    assign issue_fields = {iss_last, iss_lanes, iss_sof, iss_eol, iss_eof, iss_stamp, iss_fresh};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 3'd0;
        end else begin
            delay_valid <= {delay_valid[1:0], iss_valid};
        end
    end

    always @(posedge clk) begin
        delay_fields <= {delay_fields[2*FIELDS-1:0], issue_fields};
    end

    assign write_valid = delay_valid[2];
    assign {write_last, write_lanes, write_sof, write_eol, write_eof, write_stamp, write_fresh} = delay_fields[3*FIELDS-1 -: FIELDS];

    // Aged marks, checked in every cycle on the way to the entries
    reg  [2:0]          delay_aged;
    wire [3:0]          delay_expiring;
    wire                write_aged;

    assign delay_expiring[0] = (iss_stamp == stamp_ahead);
    assign delay_expiring[1] = (delay_fields[1 +: 8] == stamp_ahead);
    assign delay_expiring[2] = (delay_fields[FIELDS+1 +: 8] == stamp_ahead);
    assign delay_expiring[3] = (write_stamp == stamp_ahead);
    assign write_aged        = delay_aged[2] | delay_expiring[3];

    always @(posedge clk) begin
        delay_aged <= {delay_aged[1:0], iss_aged} | delay_expiring[2:0];
    end

    // ========================================================================
    // Entries
    // ========================================================================

    reg [LANES*30-1:0]  entry_pixel [0:ENTRIES-1];
    wire [ENTRIES*8-1:0] entry_stamp;
    reg [ENTRIES-1:0]   entry_sof;
    reg [ENTRIES-1:0]   entry_eol;
    reg [ENTRIES-1:0]   entry_eof;
    reg [ENTRIES-1:0]   entry_fresh;
    wire [ENTRIES-1:0]  entry_aged;
    wire [ENTRIES-1:0]  entry_expiring;
    reg [ENTRIES-1:0]   entry_complete;
    reg [2:0]           write_pointer;
    reg [2:0]           read_pointer;

    wire [2:0]          next_pointer;
    wire [ENTRIES-1:0]  complete_set;
    wire [ENTRIES-1:0]  complete_clear;
    wire                pop;

    // Parts write their own lanes
    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (write_valid & write_lanes[lane]) begin
                entry_pixel[write_pointer][lane*30 +: 30] <= lane_pixel[lane*30 +: 30];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_sof     <= {ENTRIES{1'b0}};
            entry_eol     <= {ENTRIES{1'b0}};
            entry_eof     <= {ENTRIES{1'b0}};
            entry_fresh   <= {ENTRIES{1'b0}};
            write_pointer <= 3'd0;
        end else if (write_valid) begin
            entry_sof[write_pointer]          <= write_sof;
            entry_eol[write_pointer]          <= write_eol;
            entry_eof[write_pointer]          <= write_eof;
            entry_fresh[write_pointer]        <= write_fresh;
            if (write_last) begin
                write_pointer <= write_pointer + 3'd1;
            end
        end
    end

    // Stamps and aged marks by entry
    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : u_entry_age
            reg  [7:0] stamp;
            reg        aged;
            wire       chosen   = write_valid & (write_pointer == entry);
            wire       expiring = (stamp == stamp_ahead);

            assign entry_stamp[entry*8 +: 8] = stamp;
            assign entry_aged[entry]         = aged;
            assign entry_expiring[entry]     = expiring;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stamp <= 8'd0;
                    aged  <= 1'b0;
                end else if (chosen) begin
                    stamp <= write_stamp;
                    aged  <= write_aged;
                end else begin
                    aged  <= aged | expiring;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Read side
    // ========================================================================

    reg                output_valid;
    reg                output_sof;
    reg                output_eol;
    reg                output_eof;
    reg                output_fresh;
    reg                output_aged;
    reg [7:0]          output_stamp;
    reg [LANES*30-1:0] output_pixel;
    reg                first_offer;

    wire [2:0]         shown_pointer;
    wire               write_shown;
    wire               shown_valid;

    assign pop            = output_valid & pix_ready;
    assign next_pointer   = read_pointer + 3'd1;
    assign complete_set   = {{ENTRIES-1{1'b0}}, write_valid & write_last} << write_pointer;
    assign complete_clear = {{ENTRIES-1{1'b0}}, pop} << read_pointer;

    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            entry_complete <= {ENTRIES{1'b0}};
            read_pointer   <= 3'd0;
        end else begin
            entry_complete <= (entry_complete | complete_set) & ~complete_clear;
            if (pop) begin
                read_pointer <= next_pointer;
            end
        end
    end

    // The stream drives its ports from flops that mirror the head entry.
    // After a pop they take the next entry together with any part that is
    // written into it in the same cycle.
    assign shown_pointer = pop ? next_pointer : read_pointer;
    assign write_shown   = write_valid & (write_pointer == shown_pointer);
    assign shown_valid   = (pop ? entry_complete[next_pointer] : output_valid) | (write_shown & write_last);

    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            output_valid <= 1'b0;
            output_sof   <= 1'b0;
            output_eol   <= 1'b0;
            output_eof   <= 1'b0;
            output_fresh <= 1'b0;
            output_aged  <= 1'b0;
            output_stamp <= 8'd0;
            first_offer  <= 1'b0;
            out_pop      <= 1'b0;
        end else begin
            output_valid <= shown_valid;
            if (write_shown) begin
                output_sof   <= write_sof;
                output_eol   <= write_eol;
                output_eof   <= write_eof;
                output_fresh <= write_fresh;
                output_aged  <= write_aged;
                output_stamp <= write_stamp;
            end else if (pop) begin
                output_sof   <= entry_sof[next_pointer];
                output_eol   <= entry_eol[next_pointer];
                output_eof   <= entry_eof[next_pointer];
                output_fresh <= entry_fresh[next_pointer];
                output_aged  <= entry_aged[next_pointer] | entry_expiring[next_pointer];
                output_stamp <= entry_stamp[next_pointer*8 +: 8];
            end else begin
                output_aged  <= output_aged | (output_stamp == stamp_ahead);
            end
            first_offer <= shown_valid & (pop | ~output_valid);
            out_pop     <= pop;
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (write_shown & write_lanes[lane]) begin
                output_pixel[lane*30 +: 30] <= lane_pixel[lane*30 +: 30];
            end else if (pop) begin
                output_pixel[lane*30 +: 30] <= entry_pixel[next_pointer][lane*30 +: 30];
            end
        end
    end

    // ========================================================================
    // Events and stream
    // ========================================================================

    assign ev_line_left  = pop & output_eol;
    assign ev_frame_left = pop & output_eof;
    assign hitlat_valid  = first_offer & output_fresh;
    assign hitlat_cycles = output_aged ? 8'd255 : stamp_now - output_stamp;

    assign pix_valid = output_valid;
    assign pix_data  = output_pixel;
    assign pix_sof   = output_sof;
    assign pix_eol   = output_eol;

endmodule
