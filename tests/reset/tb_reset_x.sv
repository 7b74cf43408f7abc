// ---------------------------------------------------------------------------
// tb_reset_x.sv  No unknown control output after both resets
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_reset_x;

    localparam realtime CORE_PERIOD   = 9.52;
    localparam realtime FABRIC_PERIOD = 20.0;
    localparam realtime FABRIC_OFFSET = 3.7;

    // Resets are held for 10 fabric cycles, well over the 4 that the
    // specification asks, and the outputs are checked from the third cycle
    // of the slower clock on
    localparam int      RESET_CYCLES = 10;
    localparam realtime CHECK_FROM   = 3 * FABRIC_PERIOD;
    localparam int      RUN_CYCLES   = 400;

    logic clk_core;
    logic clk_fabric;
    logic rst_core_n;
    logic rst_fabric_n;

    wire         axi_arvalid;
    wire [31:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire         axi_rready;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire         pix_valid;
    wire [119:0] pix_data;
    wire         pix_sof;
    wire         pix_eol;
    wire [7:0]   scan_out;

    // =======================================================================
    // Block in functional mode, every input idle
    // =======================================================================

    olearia_warp dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_n),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (1'b0),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_rvalid    (1'b0),
        .axi_rready    (axi_rready),
        .axi_rdata     (128'd0),
        .axi_rresp     (2'd0),
        .axi_rlast     (1'b0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .pix_valid     (pix_valid),
        .pix_ready     (1'b0),
        .pix_data      (pix_data),
        .pix_sof       (pix_sof),
        .pix_eol       (pix_eol),
        .sync_frame    (1'b0),
        .sync_line     (1'b0),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end

    initial begin
        clk_fabric = 1'b0;
        #(FABRIC_OFFSET);
        forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
    end

    // =======================================================================
    // Checks
    // =======================================================================

    int      core_samples;
    int      fabric_samples;
    int      unknowns;
    string   first_unknown;
    realtime first_time;
    realtime fabric_release;
    realtime core_release;
    string   design_name;

    function automatic void note(string name, logic [31:0] value, int width);
        logic [31:0] used;
        used = (width == 32) ? value : value & ((32'd1 << width) - 32'd1);
        if ($isunknown(used)) begin
            if (unknowns == 0) begin
                first_unknown = $sformatf("%s = %0b", name, used);
                first_time    = $realtime;
            end
            if (unknowns < 5)
                $display("%0.2f ns: %s = %0b", $realtime, name, used);
            unknowns++;
        end
    endfunction

    // Core outputs in the middle of each core cycle
    always @(negedge clk_core) begin
        if ($realtime >= CHECK_FROM) begin
            core_samples++;
            note("pix_valid", pix_valid, 1);
            note("pix_sof", pix_sof, 1);
            note("pix_eol", pix_eol, 1);
            note("axi_arvalid", axi_arvalid, 1);
            note("axi_rready", axi_rready, 1);
            if (axi_arvalid === 1'b1) begin
                note("axi_araddr", axi_araddr, 32);
                note("axi_arlen", axi_arlen, 8);
                note("axi_arsize", axi_arsize, 3);
                note("axi_arburst", axi_arburst, 2);
            end
        end
    end

    // Fabric outputs in the middle of each fabric cycle
    always @(negedge clk_fabric) begin
        if ($realtime >= CHECK_FROM) begin
            fabric_samples++;
            note("ahb_hreadyout", ahb_hreadyout, 1);
            note("ahb_hresp", ahb_hresp, 1);
        end
    end

    // =======================================================================
    // Resets
    // =======================================================================

    // Both resets are asserted from the start and released 1 ns after an
    // edge of their own clock, fabric first
    initial begin
        if (!$value$plusargs("design=%s", design_name))
            design_name = "design";
        unknowns       = 0;
        core_samples   = 0;
        fabric_samples = 0;
        rst_core_n     = 1'b0;
        rst_fabric_n   = 1'b0;

        repeat (RESET_CYCLES) @(posedge clk_fabric);
        #1 rst_fabric_n = 1'b1;
        fabric_release = $realtime;
        repeat (3) @(posedge clk_core);
        #1 rst_core_n = 1'b1;
        core_release = $realtime;

        repeat (RUN_CYCLES) @(posedge clk_core);

        if (unknowns == 0)
            $display("PASS reset-x %s: no control output unknown in %0d core and %0d fabric samples from %0.0f ns (resets released at %0.1f and %0.1f ns)",
                     design_name, core_samples, fabric_samples, CHECK_FROM, fabric_release, core_release);
        else
            $error("FAIL reset-x %s: %0d unknown samples, first %s at %0.2f ns", design_name, unknowns, first_unknown, first_time);
        $finish;
    end

endmodule
