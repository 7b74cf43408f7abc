// ---------------------------------------------------------------------------
// warp_ahb_master.sv  AHB-Lite master with transfer tasks
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module warp_ahb_master (
    input  logic        clk,
    input  logic        hresetn,

    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    localparam int OKAY    = 0;
    localparam int ERROR   = 1;
    localparam int ABORTED = 2;
    localparam int HUNG    = 3;

    real         drive_ns       = 1.0;
    int          timeout_cycles = 300;
    int          last_waits     = 0;
    int          max_waits      = 0;
    real         end_time       = 0.0;
    logic        select         = 1'b1;
    int          faults         = 0;
    string       first_fault    = "";

    function automatic void fault(input string text);
        faults = faults + 1;
        if (faults == 1) begin
            first_fault = text;
        end
        if (faults <= 10) begin
            $display("CHECK FAIL ahb at %0.1f ns: %s", $realtime, text);
        end
    endfunction

    initial begin
        hsel   = 1'b0;
        haddr  = 12'h000;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hwdata = 32'h0;
    end

    // Masters drive IDLE while the bus is in reset
    always @(negedge hresetn) begin
        hsel   = 1'b0;
        htrans = IDLE;
    end

    task automatic align();
        @(posedge clk);
        #(drive_ns);
    endtask

    task automatic drive_address(input logic write, input logic [11:0] address,
                                 input logic [2:0] size, input logic [1:0] trans);
        hsel   = select;
        haddr  = address;
        htrans = trans;
        hwrite = write;
        hsize  = size;
    endtask

    task automatic drive_idle();
        hsel   = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
    endtask

    // Address phase until HREADY is high, returns after the sampling edge
    task automatic address_phase(output int status);
        int waits;
        waits  = 0;
        status = OKAY;
        forever begin
            @(posedge clk);
            if (!hresetn) begin
                status = ABORTED;
                return;
            end
            if (hreadyout) begin
                return;
            end
            waits = waits + 1;
            if (waits > timeout_cycles) begin
                fault("HREADY stayed low with no transfer in progress");
                status = HUNG;
                return;
            end
        end
    endtask

    // Data phase from the edge after the address phase, returns at its last edge
    task automatic data_phase(output logic [31:0] rdata, output int status, output int waits);
        logic error_first;
        error_first = 1'b0;
        waits       = 0;
        status      = OKAY;
        rdata       = 32'h0;
        forever begin
            @(posedge clk);
            if (!hresetn) begin
                status = ABORTED;
                return;
            end
            if (error_first) begin
                if (!hreadyout || !hresp) begin
                    fault($sformatf("ERROR response not two cycles (hreadyout %0d hresp %0d)",
                                    hreadyout, hresp));
                end
                status = ERROR;
                return;
            end
            if (hreadyout) begin
                if (hresp) begin
                    fault("ERROR response with HREADYOUT high in its first cycle");
                    status = ERROR;
                end
                rdata = hrdata;
                return;
            end
            if (hresp) begin
                error_first = 1'b1;
            end
            waits = waits + 1;
            if (waits > timeout_cycles) begin
                fault("transfer not answered");
                status = HUNG;
                return;
            end
        end
    endtask

    // =======================================================================
    // Single transfer, started now when now is set, else at the next slot
    // =======================================================================

    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans, input logic now,
                            output logic [31:0] rdata, output int status);
        int waits;
        rdata  = 32'h0;
        waits  = 0;
        if (!now) begin
            align();
        end
        if (!hresetn) begin
            status = ABORTED;
            return;
        end

        drive_address(write, address, size, trans);
        address_phase(status);
        #(drive_ns);
        drive_idle();
        hwdata = wdata;
        if (status != OKAY) begin
            return;
        end

        data_phase(rdata, status, waits);
        end_time = $realtime;
        #(drive_ns);
        last_waits = waits;
        if (status == OKAY && waits > max_waits) begin
            max_waits = waits;
        end
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data, output int status);
        logic [31:0] unused;
        transfer(1'b1, address, data, 3'd2, NONSEQ, 1'b0, unused, status);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output int status);
        transfer(1'b0, address, 32'h0, 3'd2, NONSEQ, 1'b0, data, status);
    endtask

    // =======================================================================
    // Two transfers back to back, the second address in the first data phase
    // =======================================================================

    task automatic pair(input logic write0, input logic [11:0] address0, input logic [31:0] wdata0,
                        input logic write1, input logic [11:0] address1, input logic [31:0] wdata1,
                        input logic [1:0] trans1,
                        output logic [31:0] rdata0, output int status0,
                        output logic [31:0] rdata1, output int status1);
        int waits;
        rdata0  = 32'h0;
        rdata1  = 32'h0;
        status1 = ABORTED;
        align();

        drive_address(write0, address0, 3'd2, NONSEQ);
        address_phase(status0);
        #(drive_ns);
        if (status0 != OKAY) begin
            drive_idle();
            return;
        end
        drive_address(write1, address1, 3'd2, trans1);
        hwdata = wdata0;

        data_phase(rdata0, status0, waits);
        #(drive_ns);
        drive_idle();
        hwdata = wdata1;
        if (status0 == ABORTED || status0 == HUNG) begin
            return;
        end

        data_phase(rdata1, status1, waits);
        #(drive_ns);
    endtask

endmodule
