// ---------------------------------------------------------------------------
// warp_cdc.v  Register access bridge from fabric to core clock
// ---------------------------------------------------------------------------

module warp_cdc (
    input  wire        clk_fabric,
    input  wire        fabric_rst_n,
    input  wire        clk_core,
    input  wire        core_rst_n,

    input  wire        acc_start,
    input  wire        acc_write,
    input  wire [11:2] acc_addr,
    input  wire [31:0] acc_wdata,
    output wire        acc_done,
    output wire        acc_error,
    output wire [31:0] acc_rdata,

    output reg         reg_valid,
    output reg         reg_write,
    output reg  [11:2] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata
);

    reg        held_write;
    reg [11:2] held_addr;
    reg [31:0] held_wdata;
    reg        armed;
    reg        request;
    reg        acknowledge;
    reg        core_alive;
    reg [31:0] read_data;

    wire       acknowledge_sync;
    wire       alive_sync;
    wire       open_access;
    wire       raise;
    wire       refuse;
    wire       abandon;
    wire       request_sync;
    wire       take;

    // ========================================================================
    // Fabric side
    // ========================================================================

    // Held fields have no reset, so a fabric reset cannot change them while
    // the core may still be sampling them.
    always @(posedge clk_fabric) begin
        if (acc_start) begin
            held_write <= acc_write;
            held_addr  <= acc_addr;
            held_wdata <= acc_wdata;
        end
    end

    // The acknowledge synchronizer resets to 1 and both synchronizers leave
    // reset together, so a request is raised only once each carries the
    // core's real state.
    assign open_access = acc_start | armed;
    assign raise       = open_access & ~acknowledge_sync & alive_sync;
    assign refuse      = armed & ~acknowledge_sync & ~alive_sync;
    assign abandon     = request & ~acknowledge_sync & ~alive_sync;

    always @(posedge clk_fabric or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            armed   <= 1'b0;
            request <= 1'b0;
        end else begin
            armed   <= open_access & ~raise & ~refuse;
            request <= raise | (request & ~acknowledge_sync & alive_sync);
        end
    end

    assign acc_done  = request & acknowledge_sync;
    assign acc_error = refuse | abandon;

    warp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (clk_fabric),
        .rst_n    (fabric_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    warp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_alive_sync (
        .clk      (clk_fabric),
        .rst_n    (fabric_rst_n),
        .data_in  (core_alive),
        .data_out (alive_sync)
    );

    // ========================================================================
    // Core side
    // ========================================================================

    warp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    assign take = request_sync & ~reg_valid & ~acknowledge;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_valid   <= 1'b0;
            acknowledge <= 1'b0;
            core_alive  <= 1'b0;
        end else begin
            reg_valid   <= take;
            acknowledge <= reg_valid | (acknowledge & request_sync);
            core_alive  <= 1'b1;
        end
    end

    // Capture after the synchronized request
    always @(posedge clk_core) begin
        if (take) begin
            reg_write <= held_write;
            reg_addr  <= held_addr;
            reg_wdata <= held_wdata;
        end
    end

    // Read data has no reset, so a core reset cannot change it while the
    // fabric samples it after the synchronized acknowledge.
    always @(posedge clk_core) begin
        if (reg_valid & ~reg_write) begin
            read_data <= reg_rdata;
        end
    end

    assign acc_rdata = read_data;

endmodule
