// ---------------------------------------------------------------------------
// warp_ahb.v  AHB-Lite register slave, fabric side
// ---------------------------------------------------------------------------

module warp_ahb (
    input  wire        clk,
    input  wire        rst_port_n,
    input  wire        rst_n,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    output wire        acc_start,
    output wire        acc_write,
    output wire [11:2] acc_addr,
    output wire [31:0] acc_wdata,
    input  wire        acc_done,
    input  wire        acc_error,
    input  wire [31:0] acc_rdata
);

    localparam [2:0] SIZE_WORD     = 3'b010;
    localparam [1:0] HTRANS_NONSEQ = 2'b10;
    localparam [1:0] HTRANS_SEQ    = 2'b11;

    // The bus side takes the reset port, so a transfer in the first cycle
    // after reset is captured and waits until the bridge is out of reset.
    reg        bridge_ready;
    reg        ready_out;
    reg        response_error;
    reg        start_pending;
    reg        access_pending;
    reg        access_write;
    reg [11:2] access_addr;
    reg [31:0] read_data;

    wire       address_phase;
    wire       bad_transfer;
    wire       error_first;

    // ========================================================================
    // Address phase
    // ========================================================================

    assign address_phase = ahb_hsel & ahb_hready & ready_out & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
    assign bad_transfer  = (ahb_hsize != SIZE_WORD) | (ahb_haddr[1:0] != 2'b00);

    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            access_write <= 1'b0;
            access_addr  <= 10'd0;
        end else if (address_phase) begin
            access_write <= ahb_hwrite;
            access_addr  <= ahb_haddr[11:2];
        end
    end

    // ========================================================================
    // Data phase
    // ========================================================================

    // Bridge out of reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_ready <= 1'b0;
        end else begin
            bridge_ready <= 1'b1;
        end
    end

    assign error_first = ~ready_out & response_error;

    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            ready_out      <= 1'b1;
            response_error <= 1'b0;
            start_pending  <= 1'b0;
            access_pending <= 1'b0;
        end else if (error_first) begin
            ready_out <= 1'b1;
        end else if (start_pending) begin
            if (bridge_ready) begin
                start_pending  <= 1'b0;
                access_pending <= 1'b1;
            end
        end else if (access_pending) begin
            if (acc_done) begin
                access_pending <= 1'b0;
                ready_out      <= 1'b1;
            end else if (acc_error) begin
                access_pending <= 1'b0;
                response_error <= 1'b1;
            end
        end else if (address_phase) begin
            ready_out      <= 1'b0;
            response_error <= bad_transfer;
            start_pending  <= ~bad_transfer;
        end else begin
            response_error <= 1'b0;
        end
    end

    // Read data
    always @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            read_data <= 32'd0;
        end else if (access_pending & acc_done & ~access_write) begin
            read_data <= acc_rdata;
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    assign acc_start = start_pending & bridge_ready;
    assign acc_write = access_write;
    assign acc_addr  = access_addr;
    assign acc_wdata = ahb_hwdata;

    assign ahb_hreadyout = ready_out;
    assign ahb_hresp     = response_error;
    assign ahb_hrdata    = read_data;

endmodule
