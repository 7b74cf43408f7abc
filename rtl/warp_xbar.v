// ---------------------------------------------------------------------------
// warp_xbar.v  Bank-to-lane crossbar with delayed selects
// ---------------------------------------------------------------------------

module warp_xbar #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire [359:0]         bank_data,
    input  wire [LANES*3-1:0]   iss_bank_x0,
    input  wire [LANES*3-1:0]   iss_bank_x1,
    input  wire [LANES-1:0]     iss_parity,
    input  wire [LANES-1:0]     iss_yclamp,
    input  wire [LANES*6-1:0]   iss_fx,
    input  wire [LANES*6-1:0]   iss_fy,
    input  wire [LANES-1:0]     iss_border,
    output wire [LANES*120-1:0] xb_window,
    output reg  [LANES*6-1:0]   xb_fx,
    output reg  [LANES*6-1:0]   xb_fy,
    output reg  [LANES-1:0]     xb_border
);

    // ========================================================================
    // Select delay, cycles 8 and 9
    // ========================================================================

    reg [LANES*3-1:0] read_x0;
    reg [LANES*3-1:0] read_x1;
    reg [LANES-1:0]   read_parity;
    reg [LANES-1:0]   read_yclamp;
    reg [LANES*6-1:0] read_fx;
    reg [LANES*6-1:0] read_fy;
    reg [LANES-1:0]   read_border;

    reg [LANES*3-1:0] select_x0;
    reg [LANES*3-1:0] select_x1;
    reg [LANES-1:0]   select_parity;
    reg [LANES-1:0]   select_yclamp;

    always @(posedge clk) begin
        read_x0       <= iss_bank_x0;
        read_x1       <= iss_bank_x1;
        read_parity   <= iss_parity;
        read_yclamp   <= iss_yclamp;
        read_fx       <= iss_fx;
        read_fy       <= iss_fy;
        read_border   <= iss_border;
        select_x0     <= read_x0;
        select_x1     <= read_x1;
        select_parity <= read_parity;
        select_yclamp <= read_yclamp;
        xb_fx         <= read_fx;
        xb_fy         <= read_fy;
        xb_border     <= read_border;
    end

    // ========================================================================
    // Selection, cycle 10
    // ========================================================================

    function [29:0] pick;
        input [179:0] row;
        input [2:0]   column;
        begin
            case (column)
                3'd0:    pick = row[29:0];
                3'd1:    pick = row[59:30];
                3'd2:    pick = row[89:60];
                3'd3:    pick = row[119:90];
                3'd4:    pick = row[149:120];
                default: pick = row[179:150];
            endcase
        end
    endfunction

    wire [179:0] even_row = bank_data[179:0];
    wire [179:0] odd_row  = bank_data[359:180];

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
            wire [2:0]  column_0   = select_x0[lane*3 +: 3];
            wire [2:0]  column_1   = select_x1[lane*3 +: 3];
            wire [29:0] even_0     = pick(even_row, column_0);
            wire [29:0] even_1     = pick(even_row, column_1);
            wire [29:0] odd_0      = pick(odd_row, column_0);
            wire [29:0] odd_1      = pick(odd_row, column_1);
            wire        top_odd    = select_parity[lane];
            wire        bottom_odd = select_parity[lane] ^ ~select_yclamp[lane];
            wire [29:0] p00        = top_odd ? odd_0 : even_0;
            wire [29:0] p10        = top_odd ? odd_1 : even_1;
            wire [29:0] p01        = bottom_odd ? odd_0 : even_0;
            wire [29:0] p11        = bottom_odd ? odd_1 : even_1;

            assign xb_window[lane*120 +: 120] = {p11, p01, p10, p00};
        end
    endgenerate

endmodule
