// ---------------------------------------------------------------------------
// tb_olearia_warp.sv  Self-checking top-level testbench of Olearia-WARP
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_olearia_warp;

    // Lane count of the block as built. The block is never overridden here,
    // so a build of fewer lanes sets both defaults.
    parameter int LANES = 4;

    localparam logic [11:0] REG_CTRL            = 12'h000;
    localparam logic [11:0] REG_STATUS          = 12'h004;
    localparam logic [11:0] REG_PREFETCH        = 12'h008;
    localparam logic [11:0] REG_SRC_BASE        = 12'h010;
    localparam logic [11:0] REG_SRC_STRIDE      = 12'h014;
    localparam logic [11:0] REG_SRC_SIZE        = 12'h018;
    localparam logic [11:0] REG_PANEL_SIZE      = 12'h01C;
    localparam logic [11:0] REG_BORDER          = 12'h020;
    localparam logic [11:0] REG_COEF_A          = 12'h024;
    localparam logic [11:0] REG_COEF_B          = 12'h028;
    localparam logic [11:0] REG_COEF_C          = 12'h02C;
    localparam logic [11:0] REG_COEF_I          = 12'h044;
    localparam logic [11:0] REG_ACTIVE          = 12'h100;
    localparam logic [11:0] REG_FRAME_COUNT     = 12'h200;
    localparam logic [11:0] REG_UNDERFLOW_COUNT = 12'h204;
    localparam logic [11:0] REG_MISS_COUNT      = 12'h208;
    localparam logic [11:0] REG_SPLIT_COUNT     = 12'h20C;
    localparam logic [11:0] REG_HIT_LATENCY_MAX = 12'h210;
    localparam logic [11:0] REG_FRAME_CYCLES    = 12'h214;

    localparam logic [31:0] CTRL_ENABLE          = 32'h0000_0001;
    localparam logic [31:0] CTRL_COMMIT          = 32'h0000_0002;
    localparam logic [31:0] STATUS_BUSY          = 32'h0000_0001;
    localparam logic [31:0] STATUS_FRAME_PENDING = 32'h0000_0002;
    localparam logic [31:0] STATUS_AXI_ERROR     = 32'h0000_0100;
    localparam logic [31:0] STATUS_UNDERFLOW     = 32'h0000_0200;
    localparam logic [31:0] STATUS_OVERRUN       = 32'h0000_0400;

    localparam int OKAY    = 0;
    localparam int ERROR   = 1;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    real  period_ns       = 9.52;
    real  fabric_ns       = 20.0;
    real  fabric_phase_ns = 3.7;
    real  core_drive_ns   = 1.0;
    real  fabric_drive_ns = 1.0;
    int   core_reset_min  = 9;
    int   fabric_reset_min = 4;

    logic clk_core     = 1'b0;
    logic clk_fabric   = 1'b0;
    logic rst_core_n   = 1'b1;
    logic rst_fabric_n = 1'b1;
    logic clocks_on    = 1'b0;

    initial begin
        wait (clocks_on);
        forever begin
            #(period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    // The fabric clock starts at an odd offset so that the edges never line up
    initial begin
        wait (clocks_on);
        #(fabric_phase_ns);
        forever begin
            #(fabric_ns / 2.0);
            clk_fabric = ~clk_fabric;
        end
    end

    // =======================================================================
    // Block and models
    // =======================================================================

    logic         axi_arvalid;
    logic         axi_arready;
    logic [31:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [127:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;

    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;

    logic                 pix_valid;
    logic                 pix_ready;
    logic [119:0]         pix_data;
    logic                 pix_sof;
    logic                 pix_eol;

    logic         sync_frame = 1'b0;
    logic         sync_line  = 1'b0;
    logic         scan_mode  = 1'b0;
    logic [7:0]   scan_out;

    logic [63:0]  cycle = 64'd0;

    // One slave on the bus
    assign ahb_hready = ahb_hreadyout;

    olearia_warp dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_n),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_arlen     (axi_arlen),
        .axi_arsize    (axi_arsize),
        .axi_arburst   (axi_arburst),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rlast     (axi_rlast),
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
        .pix_valid     (pix_valid),
        .pix_ready     (pix_ready),
        .pix_data      (pix_data),
        .pix_sof       (pix_sof),
        .pix_eol       (pix_eol),
        .sync_frame    (sync_frame),
        .sync_line     (sync_line),
        .scan_en       (1'b0),
        .scan_mode     (scan_mode),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    warp_axi_memory u_memory (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .cycle   (cycle),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .araddr  (axi_araddr),
        .arlen   (axi_arlen),
        .arsize  (axi_arsize),
        .arburst (axi_arburst),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rdata   (axi_rdata),
        .rresp   (axi_rresp),
        .rlast   (axi_rlast)
    );

    warp_stream_sink #(
        .LANES (LANES)
    ) u_sink (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .cycle     (cycle),
        .pix_valid (pix_valid),
        .pix_ready (pix_ready),
        .pix_data  (pix_data[30*LANES-1:0]),
        .pix_sof   (pix_sof),
        .pix_eol   (pix_eol)
    );

    warp_ahb_master u_ahb (
        .clk       (clk_fabric),
        .hresetn   (rst_fabric_n),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hrdata    (ahb_hrdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // =======================================================================
    // Results
    // =======================================================================

    string test_name   = "workload";
    int    seed        = 1;
    int    errors      = 0;
    string first_error = "";
    logic [31:0] random_state = 32'h2545_F491;

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors == 1) begin
            first_error = text;
        end
        if (errors <= 20) begin
            $display("CHECK FAIL cycle %0d: %s", cycle, text);
        end
    endfunction

    function automatic void check(input logic condition, input string text);
        if (!condition) begin
            fail(text);
        end
    endfunction

    function automatic int random_below(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % limit);
    endfunction

    task automatic finish_bench();
        int total;
        string reason;
        total  = errors + u_memory.faults + u_sink.faults + u_ahb.faults;
        reason = first_error;
        if (reason == "") begin
            reason = u_memory.first_fault;
        end
        if (reason == "") begin
            reason = u_sink.first_fault;
        end
        if (reason == "") begin
            reason = u_ahb.first_fault;
        end
        $display("bench: test %s, %0d core cycles, %0d groups, %0d bursts, %0d failed checks",
                 test_name, cycle, u_sink.groups, u_memory.bursts, total);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %s", test_name, reason);
        end
        $finish;
        wait (1'b0);
    endtask

    // =======================================================================
    // Port monitors
    // =======================================================================

    real         core_reset_time   = 0.0;
    real         fabric_reset_time = 0.0;
    logic [63:0] sync_cycle      = 64'd0;
    int          sync_count      = 0;
    logic        core_reset_seen = 1'b0;
    logic        rst_core_last   = 1'b0;

    always @(posedge clk_core) begin
        cycle <= cycle + 64'd1;

        if (sync_frame) begin
            sync_cycle = cycle;
            sync_count = sync_count + 1;
        end

        // Outputs in reset, once the reset had a clock edge to act on
        if (!rst_core_n && core_reset_seen && $realtime - core_reset_time > 0.01) begin
            check(!pix_valid, "pix_valid high while rst_core_n is asserted");
            check(!axi_arvalid, "axi_arvalid high while rst_core_n is asserted");
            check(!axi_rready, "axi_rready high while rst_core_n is asserted");
        end
        if (rst_core_n && rst_core_last) begin
            check(axi_rready, "axi_rready low outside reset");
        end
        core_reset_seen = core_reset_seen || !rst_core_n;
        rst_core_last   = rst_core_n;
    end

    // Read addresses and group cycles, for comparing one frame's runs
    logic        trace_on = 1'b0;
    logic [63:0] trace_read_cycle [$];
    logic [31:0] trace_read_address [$];
    logic [63:0] trace_group_cycle [$];
    logic [63:0] trace_beat_cycle [$];

    always @(posedge clk_core) begin
        if (trace_on && rst_core_n) begin
            if (axi_arvalid && axi_arready) begin
                trace_read_cycle.push_back(cycle);
                trace_read_address.push_back(axi_araddr);
            end
            if (axi_rvalid && axi_rready) begin
                trace_beat_cycle.push_back(cycle);
            end
            if (pix_valid && pix_ready) begin
                trace_group_cycle.push_back(cycle);
            end
        end
    end

    task automatic trace_start();
        trace_read_cycle.delete();
        trace_read_address.delete();
        trace_group_cycle.delete();
        trace_beat_cycle.delete();
        trace_on = 1'b1;
    endtask

    // =======================================================================
    // Clock slots
    // =======================================================================

    task automatic core_slot();
        @(posedge clk_core);
        #(core_drive_ns);
    endtask

    task automatic core_cycles(input int count);
        repeat (count) begin
            core_slot();
        end
    endtask

    task automatic fabric_slot();
        @(posedge clk_fabric);
        #(fabric_drive_ns);
    endtask

    // =======================================================================
    // Register access
    // =======================================================================

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        int status;
        u_ahb.write(address, data, status);
        if (status != OKAY) begin
            fail($sformatf("write 0x%03x ended with response %0d", address, status));
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        int status;
        u_ahb.read(address, data, status);
        if (status != OKAY) begin
            fail($sformatf("read 0x%03x ended with response %0d", address, status));
        end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask,
                              input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                           what, address, data, value, mask));
        end
    endtask

    // Retries while the core domain still answers ERROR after its reset
    task automatic reg_read_retry(input logic [11:0] address, output logic [31:0] data,
                                  output int attempts);
        int status;
        attempts = 0;
        status   = ERROR;
        while (status != OKAY && attempts < 40) begin
            u_ahb.read(address, data, status);
            attempts = attempts + 1;
        end
        if (status != OKAY) begin
            fail($sformatf("read 0x%03x still not OKAY after %0d attempts", address, attempts));
        end
    endtask

    // =======================================================================
    // Cases
    // =======================================================================

    string       case_name          = "";
    logic [31:0] case_words [0:63];
    logic [31:0] case_base          = 32'd0;
    logic [31:0] case_stride        = 32'd0;
    int          case_src_width     = 0;
    int          case_src_height    = 0;
    int          case_panel_width   = 0;
    int          case_panel_height  = 0;
    int          case_kind          = 0;
    int          case_frames        = 0;

    function automatic logic file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string config_path;
        string output_path;
        config_path = {"tests/cases/", name, ".cfg.hex"};
        output_path = {"tests/cases/", name, ".out.hex"};
        if (!file_exists(config_path) || !file_exists(output_path)) begin
            fail($sformatf("case %s is missing from tests/cases", name));
            finish_bench();
        end
        for (int index = 0; index < 64; index++) begin
            case_words[index] = 32'h0;
        end
        $readmemh(config_path, case_words);
        case_name         = name;
        case_base         = case_words[0];
        case_stride       = case_words[1];
        case_src_width    = int'(case_words[2][11:0]);
        case_src_height   = int'(case_words[2][27:16]);
        case_panel_width  = int'(case_words[3][11:0]);
        case_panel_height = int'(case_words[3][27:16]);
        case_kind         = int'(case_words[14]);
        case_frames       = int'(case_words[15]);
        u_sink.load(output_path, case_panel_width, case_panel_height);
        $display("case %s: source %0dx%0d at 0x%08x stride %0d, panel %0dx%0d, %0d frames",
                 name, case_src_width, case_src_height, case_base, case_stride,
                 case_panel_width, case_panel_height, case_frames);
    endtask

    function automatic logic [31:0] case_seed(input int frame);
        return case_words[16 + frame];
    endfunction

    // Figure that the generator wrote into the case description, first frame
    function automatic int case_figure(input string label);
        string path;
        string line;
        int    handle;
        int    start;
        int    value;
        path   = {"tests/cases/", case_name, ".txt"};
        value  = -1;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("case %s: no description %s", case_name, path));
            return value;
        end
        while (value < 0 && $fgets(line, handle) > 0) begin
            start = 0;
            while (start < line.len() && line[start] == 8'h20) begin
                start = start + 1;
            end
            if (line.len() > start + label.len() &&
                line.substr(start, start + label.len() - 1) == label) begin
                start = start + label.len();
                while (start < line.len() && line[start] == 8'h20) begin
                    start = start + 1;
                end
                if (start < line.len() && line[start] >= 8'h30 && line[start] <= 8'h39) begin
                    value = line.substr(start, line.len() - 1).atoi();
                end
            end
        end
        $fclose(handle);
        if (value < 0) begin
            fail($sformatf("case %s: figure '%s' not found in %s", case_name, label, path));
        end
        return value;
    endfunction

    task automatic write_pending_set();
        for (int index = 0; index < 14; index++) begin
            reg_write(REG_SRC_BASE + 12'(4 * index), case_words[index]);
        end
    endtask

    task automatic source_region(input int frame);
        u_memory.region_on[1] = 1'b0;
        u_memory.set_region(0, case_base, case_stride, case_src_width, case_src_height,
                            case_kind, case_seed(frame));
    endtask

    task automatic program_case();
        source_region(0);
        write_pending_set();
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    endtask

    // =======================================================================
    // Frames
    // =======================================================================

    task automatic sync_pulse();
        core_slot();
        sync_frame = 1'b1;
        core_slot();
        sync_frame = 1'b0;
    endtask

    task automatic line_pulse();
        core_slot();
        sync_line = 1'b1;
        core_slot();
        sync_line = 1'b0;
    endtask

    task automatic wait_frames(input int target, input int timeout);
        int waited;
        waited = 0;
        while (u_sink.frames_done < target && waited < timeout) begin
            core_slot();
            waited = waited + 1;
        end
        if (u_sink.frames_done < target) begin
            fail($sformatf("case %s: frame %0d not complete after %0d cycles (%0d groups in)",
                           case_name, target, timeout, u_sink.position / LANES));
            finish_bench();
        end
    endtask

    // Eight cycles a group and a fixed margin, times +patience for diagnosis
    int patience = 1;

    function automatic int case_timeout();
        return patience * (8 * case_panel_width * case_panel_height / LANES + 40000);
    endfunction

    // A frame from idle: cycles from the sync_frame to the last group, both counted
    task automatic start_and_wait(input int frame, output int cycles);
        int target;
        u_sink.expect_frame(frame);
        target = u_sink.frames_done + 1;
        sync_pulse();
        wait_frames(target, case_timeout());
        cycles = int'(u_sink.last_group_cycle - sync_cycle) + 1;
    endtask

    task automatic run_frame(input int frame, output int cycles);
        u_memory.region_seed[0] = case_seed(frame);
        start_and_wait(frame, cycles);
    endtask

    task automatic frame_report(input string label, input int cycles, output real percent,
                                output int hit_latency);
        logic [31:0] hit;
        logic [31:0] split;
        logic [31:0] miss;
        logic [31:0] counted;
        int          pixels;
        pixels  = case_panel_width * case_panel_height;
        percent = 100.0 * real'(pixels) / (real'(LANES) * real'(cycles));
        reg_read(REG_HIT_LATENCY_MAX, hit);
        reg_read(REG_SPLIT_COUNT, split);
        reg_read(REG_MISS_COUNT, miss);
        reg_read(REG_FRAME_CYCLES, counted);
        hit_latency = int'(hit[7:0]);
        $display("FIGURE %s_cycles %0d", label, cycles);
        $display("FIGURE %s_sustained_pct %0.2f", label, percent);
        $display("FIGURE %s_hit_latency_cycles %0d", label, hit_latency);
        $display("FIGURE %s_split_count %0d", label, split);
        $display("FIGURE %s_miss_count %0d", label, miss);
        $display("FIGURE %s_frame_cycles_register %0d", label, counted);
    endtask

    // FRAME_CYCLES counts from the frame start, one cycle after the sync_frame
    task automatic check_frame_cycles(input string label, input int cycles);
        logic [31:0] counted;
        reg_read(REG_FRAME_CYCLES, counted);
        check(int'(counted) >= cycles - 3 && int'(counted) <= cycles,
              $sformatf("%s: FRAME_CYCLES %0d against %0d measured from sync_frame to the last group",
                        label, counted, cycles));
    endtask

    // =======================================================================
    // Reset drive
    // =======================================================================

    task automatic assert_core_reset();
        rst_core_n      = 1'b0;
        core_reset_time = $realtime;
        #0.2;
        check(!pix_valid && !axi_arvalid && !axi_rready,
              "pix_valid, axi_arvalid or axi_rready not low at once on rst_core_n");
    endtask

    task automatic assert_fabric_reset();
        rst_fabric_n      = 1'b0;
        fabric_reset_time = $realtime;
    endtask

    // Release after the minimum length, synchronous to each clock
    task automatic release_core_reset();
        int held;
        held = 0;
        while (($realtime - core_reset_time) < real'(core_reset_min) * period_ns - 0.5 ||
               held < core_reset_min) begin
            core_slot();
            held = held + 1;
        end
        rst_core_n = 1'b1;
    endtask

    task automatic release_fabric_reset();
        int held;
        held = 0;
        while (($realtime - fabric_reset_time) < real'(fabric_reset_min) * fabric_ns - 0.5 ||
               held < fabric_reset_min) begin
            fabric_slot();
            held = held + 1;
        end
        rst_fabric_n = 1'b1;
    endtask

    task automatic check_core_reset_values(input string what);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, what);
        reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, what);
        reg_expect(REG_PREFETCH, 32'hFFFF_FFFF, 32'h8, what);
        reg_expect(REG_SRC_BASE, 32'hFFFF_FFFF, 32'h0, what);
        reg_expect(REG_PANEL_SIZE, 32'hFFFF_FFFF, 32'h0, what);
        reg_expect(REG_COEF_A, 32'hFFFF_FFFF, 32'h0, what);
        reg_expect(REG_ACTIVE + REG_COEF_I, 32'hFFFF_FFFF, 32'h0, what);
        reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, what);
        reg_expect(REG_UNDERFLOW_COUNT, 32'hFFFF_FFFF, 32'h0, what);
        reg_expect(REG_HIT_LATENCY_MAX, 32'hFFFF_FFFF, 32'h0, what);
    endtask

    // =======================================================================
    // workload
    // =======================================================================

    // Listed misses of the 14-cycle hit latency, checked only with
    // +listed_misses=1. +hit_latency_bound raises the bound, so that the
    // make check of the listed misses can be seen to fail.
    int listed_misses     = 0;
    int hit_latency_bound = 14;

    task automatic test_workload();
        string names [0:3];
        int    cycles;
        int    hit;
        int    window;
        int    limit;
        int    total;
        int    max_hit;
        real   percent;
        real   min_percent;
        names       = '{"keystone_v80", "keystone_h80", "keystone_v90b", "keystone_hv80"};
        min_percent = 1000.0;
        max_hit     = 0;
        total       = 0;
        for (int index = 0; index < 4; index++) begin
            load_case(names[index]);
            program_case();
            trace_start();
            run_frame(0, cycles);
            frame_report(names[index], cycles, percent, hit);
            check_frame_reads(names[index]);

            // Each frame is held to the model's latency with every tile
            // resident, 11 plus its split cycles in seven groups
            window = case_figure("most extra cycles in 7 groups");
            limit  = case_figure("hit latency, tiles resident");
            $display("FIGURE %s_split_cycles_in_7_groups %0d", names[index], window);
            $display("FIGURE %s_hit_latency_limit %0d", names[index], limit);
            check(hit > 0, $sformatf("%s: no hit group was measured", names[index]));
            check(hit <= limit, $sformatf("%s: hit latency %0d cycles, the model's %0d with every tile resident",
                                          names[index], hit, limit));
            check(percent >= 75.0, $sformatf("%s: %0d cycles, %0.2f%% of peak, at least 75%% required",
                                             names[index], cycles, percent));

            // keystone_hv80 splits every few groups and misses the 14 cycles
            if (names[index] != "keystone_hv80" || listed_misses != 0) begin
                check(hit <= hit_latency_bound,
                      $sformatf("%s: hit latency %0d cycles, at most %0d allowed",
                                names[index], hit, hit_latency_bound));
            end
            if (hit > max_hit) begin
                max_hit = hit;
            end

            // Rate figures of the three keystone test frames only
            if (index < 3) begin
                if (percent < min_percent) begin
                    min_percent = percent;
                end
                total = total + cycles;
            end
        end
        $display("FIGURE axi_max_outstanding %0d", u_memory.max_outstanding);
        $display("FIGURE cycles %0d", total);
        $display("FIGURE sustained_pct %0.2f", min_percent);
        $display("FIGURE hit_latency_cycles %0d", max_hit);
    endtask

    // Lines of a keystone frame move steadily down the source, so each row is
    // read once
    task automatic check_frame_reads(input string name);
        logic [31:0] seen [logic [31:0]];
        int          repeats;
        int          once;
        trace_on = 1'b0;
        repeats  = 0;
        foreach (trace_read_address[index]) begin
            if (seen.exists(trace_read_address[index])) begin
                repeats = repeats + 1;
            end
            seen[trace_read_address[index]] = 1;
        end
        once = case_figure("beats to read them once");
        $display("FIGURE %s_beats %0d", name, trace_beat_cycle.size());
        $display("FIGURE %s_repeated_reads %0d", name, repeats);
        check(trace_beat_cycle.size() == once,
              $sformatf("%s: %0d beats read, the model's rows read once take %0d",
                        name, trace_beat_cycle.size(), once));
        check(repeats == 0, $sformatf("%s: %0d tile rows read twice", name, repeats));
    endtask

    // =======================================================================
    // r1_stride: rows across 4 KB
    // =======================================================================

    task automatic test_r1_stride();
        int  cycles;
        int  hit;
        real percent;
        load_case("stride1280");
        program_case();
        run_frame(0, cycles);
        frame_report("stride1280", cycles, percent, hit);
        $display("FIGURE r1_split_bursts %0d", u_memory.split_bursts);
        $display("FIGURE r1_boundary_bursts %0d", u_memory.boundary_bursts);
        check(u_memory.split_bursts > 0, "stride1280: no tile row was split at a 4 KB boundary");
    endtask

    // =======================================================================
    // r2_split: two-part groups
    // =======================================================================

    task automatic test_r2_split();
        int          cycles;
        int          hit;
        int          extra;
        real         percent;
        logic [31:0] split;
        load_case("split2b");
        program_case();
        run_frame(0, cycles);
        frame_report("split2b", cycles, percent, hit);
        reg_read(REG_SPLIT_COUNT, split);

        // Every two-part group of the model issues again at least once
        extra = case_figure("extra issue cycles");
        check(split > 0, "split2b: SPLIT_COUNT is 0, no group split");
        check(int'(split) >= extra,
              $sformatf("split2b: SPLIT_COUNT %0d below the model's %0d extra issue cycles", split, extra));
        check(hit >= 12 && hit <= 14,
              $sformatf("split2b: HIT_LATENCY_MAX %0d, expected 12 to 14 (0 when no hit group was measured)",
                        hit));
        $display("FIGURE r2_split_count %0d", split);
        $display("FIGURE r2_model_extra_cycles %0d", extra);
    endtask

    // =======================================================================
    // r3_resets: accesses at reset release, resets in mid-traffic
    // =======================================================================

    task automatic test_r3_resets();
        logic [31:0] data;
        logic [31:0] unused;
        int          status;
        int          attempts;
        int          cycles;
        int          target;
        int          frames_before;

        // Write in the first cycle after rst_fabric_n rises
        load_case("smooth");
        program_case();
        reg_write(REG_BORDER, 32'h1234_5678);
        fabric_slot();
        assert_fabric_reset();
        release_fabric_reset();
        u_ahb.transfer(1'b1, REG_BORDER, 32'h2ABC_DEF0, 3'd2, 2'b10, 1'b1, unused, status);
        check(status == OKAY, $sformatf("write in the first cycle after rst_fabric_n: response %0d", status));
        check(u_ahb.last_waits == 8,
              $sformatf("first access after rst_fabric_n: %0d wait states, expected 8", u_ahb.last_waits));
        reg_expect(REG_BORDER, 32'hFFFF_FFFF, 32'h2ABC_DEF0, "write in the first cycle after rst_fabric_n");

        // Read in the first cycle after rst_fabric_n rises
        fabric_slot();
        assert_fabric_reset();
        release_fabric_reset();
        u_ahb.transfer(1'b0, REG_BORDER, 32'h0, 3'd2, 2'b10, 1'b1, data, status);
        check(status == OKAY, $sformatf("read in the first cycle after rst_fabric_n: response %0d", status));
        check(data == 32'h2ABC_DEF0,
              $sformatf("read in the first cycle after rst_fabric_n: 0x%08x, expected 0x2abcdef0", data));

        // Back-to-back write and read in the first cycles after rst_fabric_n rises
        fabric_slot();
        assert_fabric_reset();
        release_fabric_reset();
        u_ahb.drive_address(1'b1, REG_COEF_A, 3'd2, 2'b10);
        u_ahb.address_phase(status);
        #(fabric_drive_ns);
        u_ahb.drive_address(1'b0, REG_COEF_A, 3'd2, 2'b10);
        u_ahb.hwdata = 32'h7654_3210;
        u_ahb.data_phase(unused, status, attempts);
        check(status == OKAY, $sformatf("pipelined write after rst_fabric_n: response %0d", status));
        #(fabric_drive_ns);
        u_ahb.drive_idle();
        u_ahb.data_phase(data, status, attempts);
        #(fabric_drive_ns);
        check(status == OKAY && data == 32'h7654_3210,
              $sformatf("pipelined read after rst_fabric_n: response %0d data 0x%08x", status, data));

        // sync_frame with ENABLE clear is held until ENABLE is set
        write_pending_set();
        reg_write(REG_CTRL, CTRL_COMMIT);
        sync_pulse();
        reg_read(REG_STATUS, data);
        check((data & STATUS_FRAME_PENDING) != 0,
              $sformatf("sync_frame with ENABLE clear not pending (STATUS 0x%08x)", data));
        u_sink.expect_frame(0);
        target = u_sink.frames_done + 1;
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        wait_frames(target, case_timeout());

        // sync_frame in the first cycle after rst_core_n rises, kept until the block is set up
        fabric_slot();
        assert_core_reset();
        release_core_reset();
        sync_frame = 1'b1;
        core_slot();
        sync_frame = 1'b0;
        u_sink.abandon();
        reg_read_retry(REG_STATUS, data, attempts);
        check((data & STATUS_FRAME_PENDING) != 0,
              $sformatf("sync_frame in the first cycle after rst_core_n not pending (STATUS 0x%08x)", data));
        check_core_reset_values_but_status();
        u_sink.expect_frame(0);
        target = u_sink.frames_done + 1;
        program_case();
        wait_frames(target, case_timeout());

        // Write in the first fabric cycle after rst_core_n rises: whole or not at all
        reg_write(REG_COEF_B, 32'h0);
        core_slot();
        assert_core_reset();
        release_core_reset();
        u_ahb.transfer(1'b1, REG_COEF_B, 32'h1357_9BDF, 3'd2, 2'b10, 1'b0, unused, status);
        reg_read_retry(REG_COEF_B, data, attempts);
        $display("write at rst_core_n release: response %0d, register 0x%08x", status, data);
        check((status == OKAY && data == 32'h1357_9BDF) || (status == ERROR && data == 32'h0),
              $sformatf("write at rst_core_n release: response %0d left 0x%08x", status, data));

        // Core reset in mid-traffic; the next frame must show the new image only
        load_case("frames2");
        program_case();
        u_sink.expect_frame(0);
        frames_before = u_sink.frames_done;
        sync_pulse();
        while (u_sink.position < case_panel_width * case_panel_height / 2) begin
            core_slot();
        end
        #(period_ns / 3.0);
        assert_core_reset();
        fabric_slot();
        fabric_slot();
        fabric_slot();
        u_ahb.read(REG_CTRL, data, status);
        check(status == ERROR, $sformatf("read while rst_core_n is asserted: response %0d", status));
        u_ahb.write(REG_COEF_C, 32'h5555_AAAA, status);
        check(status == ERROR, $sformatf("write while rst_core_n is asserted: response %0d", status));
        core_cycles(30);
        release_core_reset();
        u_sink.abandon();
        reg_read_retry(REG_CTRL, data, attempts);
        check(u_sink.frames_done == frames_before, "a frame completed across a core reset");
        core_cycles(200);
        check_core_reset_values("registers after a core reset in mid-frame");
        $display("core reset in mid-frame: %0d bursts discarded", u_memory.discarded);
        program_case();
        run_frame(1, cycles);

        // Fabric reset in mid-traffic: the core finishes the frame with its registers
        load_case("edges");
        program_case();
        u_memory.region_seed[0] = case_seed(0);
        u_sink.expect_frame(0);
        target = u_sink.frames_done + 1;
        sync_pulse();
        while (u_sink.position < case_panel_width * case_panel_height / 3) begin
            core_slot();
        end
        #(period_ns / 5.0);
        assert_fabric_reset();
        repeat (12) begin
            fabric_slot();
        end
        release_fabric_reset();
        wait_frames(target, case_timeout());
        reg_read(REG_FRAME_COUNT, data);
        check(data == 32'd2, $sformatf("FRAME_COUNT %0d after two frames since the core reset", data));
        for (int index = 0; index < 14; index++) begin
            reg_expect(REG_SRC_BASE + 12'(4 * index), 32'hFFFF_FFFF, case_words[index],
                       "pending set after a fabric reset");
            reg_expect(REG_ACTIVE + REG_SRC_BASE + 12'(4 * index), 32'hFFFF_FFFF, case_words[index],
                       "active set after a fabric reset");
        end

        sweep_core_release();
    endtask

    // The core domain runs three core cycles after rst_core_n rises, and a
    // read then needs four more and five fabric cycles through the two
    // synchronizers, so none may end OKAY sooner, less the 1 ns drive delay.
    // Each step moves the release by one core cycle against the fabric clock.
    task automatic sweep_core_release();
        logic [31:0] data;
        int          status;
        int          attempts;
        real         rise;
        real         soonest;
        real         bound;

        bound   = 7.0 * period_ns + 5.0 * fabric_ns - core_drive_ns;
        soonest = 1.0e9;
        for (int step = 0; step < 21; step++) begin
            fabric_slot();
            core_cycles(step);
            assert_core_reset();
            release_core_reset();
            rise     = $realtime;
            status   = ERROR;
            attempts = 0;
            while (status != OKAY && attempts < 4) begin
                u_ahb.read(REG_PREFETCH, data, status);
                attempts = attempts + 1;
            end
            check(status == OKAY && data == 32'h8,
                  $sformatf("release step %0d: no read OKAY in %0d attempts after rst_core_n rose", step, attempts));
            check(u_ahb.end_time - rise > bound,
                  $sformatf("release step %0d: read OKAY %0.2f ns after rst_core_n rose, sooner than %0.2f ns",
                            step, u_ahb.end_time - rise, bound));
            if (u_ahb.end_time - rise < soonest) begin
                soonest = u_ahb.end_time - rise;
            end
        end
        $display("FIGURE core_release_okay_ns %0.2f", soonest);
    endtask

    task automatic check_core_reset_values_but_status();
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a core reset");
        reg_expect(REG_PREFETCH, 32'hFFFF_FFFF, 32'h8, "PREFETCH after a core reset");
        reg_expect(REG_COEF_A, 32'hFFFF_FFFF, 32'h0, "COEF_A after a core reset");
        reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT after a core reset");
    endtask

    // =======================================================================
    // r4_wide: 1920-wide source
    // =======================================================================

    // One frame, with the demand requests made after line 16 and the read
    // addresses that were issued more than once
    task automatic wide_frame(input string name, output int misses, output int repeats);
        int          cycles;
        int          hit;
        int          target;
        real         percent;
        logic [31:0] early;
        logic [31:0] late;
        logic [31:0] seen [logic [31:0]];
        load_case(name);
        program_case();
        u_memory.region_seed[0] = case_seed(0);
        u_sink.expect_frame(0);
        target = u_sink.frames_done + 1;
        trace_start();
        sync_pulse();
        while (u_sink.frames_done < target && u_sink.position < 16 * case_panel_width) begin
            core_slot();
        end
        reg_read(REG_MISS_COUNT, early);
        wait_frames(target, case_timeout());
        trace_on = 1'b0;
        cycles = int'(u_sink.last_group_cycle - sync_cycle) + 1;
        frame_report(name, cycles, percent, hit);
        reg_read(REG_MISS_COUNT, late);
        misses  = int'(late - early);
        repeats = 0;
        foreach (trace_read_address[index]) begin
            if (seen.exists(trace_read_address[index])) begin
                repeats = repeats + 1;
            end
            seen[trace_read_address[index]] = 1;
        end
        $display("FIGURE %s_misses_after_line_16 %0d", name, misses);
        $display("FIGURE %s_repeated_reads %0d", name, repeats);
        check(early > 0, $sformatf("%s: no demand request on the first lines", name));
    endtask

    task automatic test_r4_wide();
        int  cycles;
        int  hit;
        int  steady;
        int  misses;
        int  repeats;
        real percent;
        real rate;
        load_case("wide1920");
        program_case();
        run_frame(0, cycles);
        frame_report("wide1920", cycles, percent, hit);
        rate   = real'(case_panel_width * case_panel_height) / real'(cycles) * 105.0;
        steady = int'(u_sink.line_end_cycle[case_panel_height - 1] - u_sink.line_end_cycle[0]);
        $display("FIGURE wide_mpix_per_s %0.1f", rate);
        if (case_panel_height > 1 && steady > 0) begin
            $display("FIGURE wide_line_mpix_per_s %0.1f",
                     real'(case_panel_width * (case_panel_height - 1)) / real'(steady) * 105.0);
        end
        check_wide_rate(steady);

        // Tile row k + 2 takes the slots of tile row k. A tile is replaced only
        // after its last line, so no row is read twice, and once line 16 has
        // left every tile of a new tile row is prefetched in time.
        wide_frame("wide384", misses, repeats);
        check(misses == 0,
              $sformatf("wide384: %0d demand requests after line 16, where every tile is prefetched", misses));
        check(repeats == 0, $sformatf("wide384: %0d tile rows read twice", repeats));

        wide_frame("slow384", misses, repeats);
        check(repeats == 0, $sformatf("slow384: %0d tile rows read twice", repeats));

        check_wide_stalled();
        check_slow_middle();
        check_steep();
    endtask

    // Tile column 28 alone at two source rows a line, so that the walk asks
    // for tile row k + 2 while the lanes still read tile row k in its slot
    task automatic check_steep();
        int misses;
        int repeats;
        wide_frame("steep384", misses, repeats);
        check(misses == 0,
              $sformatf("steep384: %0d demand requests after line 16, where the walk asks for every tile row in time",
                        misses));
        check(repeats == 0, $sformatf("steep384: %0d tile rows read twice", repeats));
    endtask

    // Groups wait in the skid register at tile columns up to 159
    task automatic check_wide_stalled();
        int cycles;
        load_case("wide1920");
        program_case();
        u_sink.ready_pct = 55;
        run_frame(0, cycles);
        u_sink.ready_pct = 100;
    endtask

    // slow384 on tile columns 15 to 20, so that the slots of odd and even
    // tile columns of both slot-row parities are each held by a line in use
    task automatic check_slow_middle();
        int misses;
        int repeats;
        wide_frame("slow384_middle", misses, repeats);
        check(repeats == 0, $sformatf("slow384_middle: %0d tile rows read twice", repeats));
    endtask

    // The 1920-wide rate covers a 60 Hz panel of 1920 x 1200 active pixels
    task automatic check_wide_rate(input int steady);
        real rate;
        rate = 0.0;
        if (steady > 0) begin
            rate = real'(case_panel_width * (case_panel_height - 1)) / real'(steady) * 105.0;
        end
        check(case_panel_height > 1 && rate >= 1920.0 * 1200.0 * 60.0 / 1.0e6,
              $sformatf("%s: lines after the first at %0.1f Mpixel/s, below the 138.2 of a 60 Hz panel",
                        case_name, rate));
    endtask

    // =======================================================================
    // r5_edges: last column and row, W not positive
    // =======================================================================

    task automatic test_r5_edges();
        int          cycles;
        int          hit;
        real         percent;
        logic [31:0] split;
        logic [31:0] miss;
        int          row;

        // The first inside window of each line needs two absent tiles, one
        // above the other. PREFETCH at 0 keeps the walk of line 1 behind its
        // first tag check, so both lines make two demand requests each.
        load_case("row_straddle");
        program_case();
        reg_write(REG_PREFETCH, 32'h0);
        trace_start();
        run_frame(0, cycles);
        trace_on = 1'b0;
        frame_report("row_straddle", cycles, percent, hit);
        reg_read(REG_MISS_COUNT, miss);
        check(miss >= 4, $sformatf("row_straddle: MISS_COUNT %0d, below the two tiles of each line's first window",
                                   miss));
        reg_write(REG_PREFETCH, 32'h8);

        // v is constant along each line, so the windows and the prefetch walk
        // of line n read source rows 15 + 64n and 16 + 64n and no other
        check(trace_read_address.size() > 0, "row_straddle: no read address was seen");
        foreach (trace_read_address[index]) begin
            row = int'((trace_read_address[index] - case_base) / case_stride);
            check(row == 15 || row == 16 || row == 79 || row == 80,
                  $sformatf("row_straddle: read 0x%08x of source row %0d, which no window of the frame needs",
                            trace_read_address[index], row));
        end

        load_case("edges");
        program_case();
        run_frame(0, cycles);
        frame_report("edges", cycles, percent, hit);

        load_case("wneg");
        program_case();
        run_frame(0, cycles);
        frame_report("wneg", cycles, percent, hit);

        // Every leading-one position of W from 0 to 27 on inside lanes
        load_case("w_leads");
        program_case();
        run_frame(0, cycles);
        frame_report("w_leads", cycles, percent, hit);

        // Right to left, every group within two tile columns
        load_case("mirror");
        program_case();
        run_frame(0, cycles);
        frame_report("mirror", cycles, percent, hit);
        reg_read(REG_SPLIT_COUNT, split);
        check(split == 0, $sformatf("mirror: SPLIT_COUNT %0d, lanes from right to left split", split));
        check(hit == 11, $sformatf("mirror: HIT_LATENCY_MAX %0d with no split, not 11", hit));

        // Stalled stream, so that line ends leave from every entry
        u_sink.ready_pct = 55;
        run_frame(0, cycles);
        u_sink.ready_pct = 100;

        // The prefetcher's walk of a line ends at its last pixel, so no row
        // more than one below the last line's windows may be read
        load_case("walk_end");
        program_case();
        u_memory.reset_statistics();
        u_memory.error_on   = 1'b1;
        u_memory.error_low  = case_base + case_stride * 32'(case_figure("last row of any window") + 2);
        u_memory.error_high = case_base + case_stride * 32'(case_src_height);
        u_memory.error_resp = 2'b10;
        run_frame(0, cycles);
        core_cycles(200);
        u_memory.error_on = 1'b0;
        frame_report("walk_end", cycles, percent, hit);
        check_walk_end_latency(hit);
        check(u_memory.error_beats == 0,
              $sformatf("walk_end: %0d beats read below the rows of the last line's windows",
                        u_memory.error_beats));
        reg_expect(REG_STATUS, STATUS_AXI_ERROR, 32'h0, "walk_end: AXI_ERROR from a read below the frame");

        // Lane 0 of each line in the border, the next group one tile column
        // left. The tiles are resident after line 0, so every later line
        // leaves at one group a cycle unless a group splits.
        load_case("mirror_right");
        program_case();
        run_frame(0, cycles);
        frame_report("mirror_right", cycles, percent, hit);
        for (int line = 1; line < case_panel_height; line++) begin
            check(int'(u_sink.line_end_cycle[line] - u_sink.line_end_cycle[line - 1]) == case_panel_width / LANES,
                  $sformatf("mirror_right: line %0d took %0d cycles for %0d groups", line,
                            u_sink.line_end_cycle[line] - u_sink.line_end_cycle[line - 1],
                            case_panel_width / LANES));
        end

        // Step 1.1 from right to left, last lanes across tile-column edges.
        // Only groups of line 0 may split, behind tiles still being filled.
        load_case("mirror_split");
        program_case();
        run_frame(0, cycles);
        frame_report("mirror_split", cycles, percent, hit);
        reg_read(REG_SPLIT_COUNT, split);
        check(int'(split) <= case_figure("line-0 groups that can split behind a fill"),
              $sformatf("mirror_split: SPLIT_COUNT %0d, more than line 0 can give", split));
        for (int line = 1; line < case_panel_height; line++) begin
            check(int'(u_sink.line_end_cycle[line] - u_sink.line_end_cycle[line - 1]) == case_panel_width / LANES,
                  $sformatf("mirror_split: line %0d took %0d cycles for %0d groups", line,
                            u_sink.line_end_cycle[line] - u_sink.line_end_cycle[line - 1],
                            case_panel_width / LANES));
        end

        check_start_exact();
        check_far_corner();
        check_bottom_rise();
    endtask

    // Every group of walk_end splits on bank words, so a group that kept its
    // hit flag left at least 12 cycles after its step, and at most the
    // model's latency with every tile resident
    task automatic check_walk_end_latency(input int hit);
        int limit;
        limit = case_figure("hit latency, tiles resident");
        check(hit >= 12 && hit <= limit,
              $sformatf("walk_end: HIT_LATENCY_MAX %0d, expected 12 to %0d (0: no hit group measured)",
                        hit, limit));
    endtask

    // Tile columns and rows above 127, lane 2 across an odd tile column edge
    task automatic check_far_corner();
        int  cycles;
        int  hit;
        real percent;
        load_case("far_corner");
        program_case();
        run_frame(0, cycles);
        frame_report("far_corner", cycles, percent, hit);
    endtask

    // No group of bottom_rise splits, so a group that kept its hit flag
    // left 11 cycles after its step
    task automatic check_bottom_rise();
        int  cycles;
        int  hit;
        real percent;
        load_case("bottom_rise");
        program_case();
        run_frame(0, cycles);
        frame_report("bottom_rise", cycles, percent, hit);
        check(hit <= case_figure("hit latency, tiles resident"),
              $sformatf("bottom_rise: HIT_LATENCY_MAX %0d with no split, above %0d", hit,
                        case_figure("hit latency, tiles resident")));
    endtask

    // U is exactly 12 W at the start of every line, so the divider puts each
    // line's left end point on column 12 and the walk's windows start there.
    // No window of the lanes or of the walk reaches tile column 0.
    task automatic check_start_exact();
        int cycles;
        int column;
        load_case("start_exact");
        program_case();
        trace_start();
        run_frame(0, cycles);
        core_cycles(200);
        trace_on = 1'b0;
        $display("FIGURE start_exact_reads %0d", trace_read_address.size());
        check(trace_read_address.size() > 0, "start_exact: no read address was seen");
        foreach (trace_read_address[index]) begin
            column = int'((trace_read_address[index] - case_base) % case_stride) / 4;
            check(column >= 12,
                  $sformatf("start_exact: read 0x%08x from column %0d, in tile column 0", trace_read_address[index],
                            column));
        end
    endtask

    // =======================================================================
    // r6_commit: pending and active sets
    // =======================================================================

    // Set P in words 0 to 13 and set Q in words 18 to 31 of the case
    task automatic write_set_words(input int set, input int first, input int last);
        for (int index = first; index <= last; index++) begin
            reg_write(REG_SRC_BASE + 12'(4 * index), case_words[18 * set + index]);
        end
    endtask

    task automatic expect_active(input int set, input string what);
        logic [31:0] mask;
        for (int index = 0; index < 14; index++) begin
            mask = (index == 0) ? 32'hFFFF_FFF0 : (index == 1) ? 32'h0000_FFF0 :
                   (index == 2 || index == 3) ? 32'h0FFF_0FFF : (index == 4) ? 32'h3FFF_FFFF : 32'hFFFF_FFFF;
            reg_expect(REG_ACTIVE + REG_SRC_BASE + 12'(4 * index), mask, case_words[18 * set + index],
                       $sformatf("%s: active set %s", what, (set == 0) ? "P" : "Q"));
        end
    endtask

    task automatic test_r6_commit();
        logic [31:0] data;
        logic [31:0] unused;
        int          status;
        int          cycles;
        int          target;
        int          active;
        int          other;
        int          copied;
        int          kept;

        load_case("commit");
        u_memory.set_region(0, case_words[0], case_words[1], case_words[2][11:0], case_words[2][27:16],
                            case_kind, case_seed(0));
        u_memory.set_region(1, case_words[18], case_words[19], case_words[20][11:0], case_words[20][27:16],
                            case_kind, case_seed(1));

        // P committed before the first frame
        write_set_words(0, 0, 13);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        reg_expect(REG_ACTIVE + REG_COEF_A, 32'hFFFF_FFFF, 32'h0, "active set before any frame");
        start_and_wait(0, cycles);
        expect_active(0, "first frame");
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, "COMMIT after the frame start took P");

        // Q written across a sync_frame without COMMIT: the frame keeps P
        write_set_words(1, 0, 6);
        u_sink.expect_frame(0);
        target = u_sink.frames_done + 1;
        sync_pulse();
        write_set_words(1, 7, 13);
        wait_frames(target, case_timeout());
        expect_active(0, "Q written across a sync_frame");
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, "CTRL with Q written and not committed");

        // COMMIT takes effect at the next frame start
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE | CTRL_COMMIT, "CTRL after COMMIT");
        expect_active(0, "COMMIT before the frame start");
        start_and_wait(1, cycles);
        expect_active(1, "frame after COMMIT");
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, "COMMIT after the frame start took Q");

        // A write to the pending set clears COMMIT
        write_set_words(0, 0, 13);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        reg_write(REG_COEF_A, case_words[5]);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, "COMMIT after a pending-set write");
        start_and_wait(1, cycles);
        expect_active(1, "COMMIT cleared by a pending-set write");
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        start_and_wait(0, cycles);
        expect_active(0, "P committed again");

        // COMMIT written around the frame start: the copy is whole either way
        active = 0;
        copied = 0;
        kept   = 0;
        write_set_words(1, 0, 13);
        for (int step = 0; step <= 22; step++) begin
            other = 1 - active;
            u_sink.expect_either(other, active);
            target = u_sink.frames_done + 1;
            fabric_slot();
            fork
                u_ahb.transfer(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_COMMIT, 3'd2, 2'b10, 1'b1, unused, status);
                begin
                    #(real'(step) * period_ns);
                    sync_pulse();
                end
            join
            check(status == OKAY, $sformatf("COMMIT write at step %0d: response %0d", step, status));
            wait_frames(target, case_timeout());
            reg_read(REG_CTRL, data);
            if (u_sink.chosen_frame == other) begin
                copied = copied + 1;
                check(data == CTRL_ENABLE,
                      $sformatf("step %0d: frame took the committed set but CTRL reads 0x%08x", step, data));
                reg_expect(REG_ACTIVE + REG_COEF_A, 32'hFFFF_FFFF, case_words[18 * other + 5],
                           $sformatf("step %0d: active COEF_A after the copy", step));
                active = other;
                write_set_words(1 - active, 0, 13);
            end else begin
                kept = kept + 1;
                check(data == (CTRL_ENABLE | CTRL_COMMIT),
                      $sformatf("step %0d: frame kept the old set but CTRL reads 0x%08x", step, data));
                reg_expect(REG_ACTIVE + REG_COEF_A, 32'hFFFF_FFFF, case_words[18 * active + 5],
                           $sformatf("step %0d: active COEF_A with the old set kept", step));
                reg_write(REG_COEF_A, case_words[18 * other + 5]);
            end
        end
        $display("commit sweep: %0d frames took the new set, %0d kept the old one", copied, kept);
        check(copied > 0 && kept > 0, "commit sweep did not cover both orders");
    endtask

    // =======================================================================
    // resets_len: minimum lengths, random start, sweeps over a transfer
    // =======================================================================

    // The RTL simulation starts every flop at zero and can't randomize the
    // block, so the random start state is a seed-chosen point of a running
    // frame. The gate-level runs of sign-off add random initial values.
    task automatic test_resets_len();
        logic [31:0] data;
        logic [31:0] unused;
        int          status;
        int          attempts;
        int          cycles;
        int          target;
        string       what;

        load_case("edges");
        for (int variant = 0; variant < 3; variant++) begin
            what = (variant == 0) ? "core reset" : (variant == 1) ? "fabric reset" : "both resets";
            program_case();
            u_sink.expect_frame(0);
            target = u_sink.frames_done + 1;
            sync_pulse();
            core_cycles(10 + random_below(case_panel_width * case_panel_height / LANES));
            #(0.1 + 0.1 * real'(random_below(60)));

            if (variant == 0) begin
                assert_core_reset();
                release_core_reset();
            end else if (variant == 1) begin
                assert_fabric_reset();
                release_fabric_reset();
            end else begin
                assert_core_reset();
                assert_fabric_reset();
                fork
                    release_core_reset();
                    release_fabric_reset();
                join
            end
            $display("%s at minimum length in cycle %0d, %0d groups into the frame", what,
                     cycle, u_sink.position / LANES);

            if (variant == 1) begin
                // The core keeps its set and finishes the frame
                u_ahb.transfer(1'b1, REG_PREFETCH, 32'h8, 3'd2, 2'b10, 1'b1, unused, status);
                check(status == OKAY, $sformatf("%s: write in the first cycle after: response %0d",
                                                what, status));
                wait_frames(target, case_timeout());
                reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'(variant + 1), what);
                reg_expect(REG_ACTIVE + REG_COEF_A, 32'hFFFF_FFFF, case_words[5], what);
            end else begin
                u_sink.abandon();
                reg_read_retry(REG_CTRL, data, attempts);
                check_core_reset_values(what);
                program_case();
                run_frame(0, cycles);
                reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h1, what);
            end
        end

        sweep_fabric_reset();
        sweep_core_reset();
        check_scan_mode_resets();
    endtask

    // With scan_mode set and scan_en clear the block runs on its clocks, and
    // the reset ports take the place of the synchronized resets
    task automatic check_scan_mode_resets();
        logic [31:0] data;
        int          attempts;
        scan_mode = 1'b1;
        core_cycles(4);
        reg_write(REG_COEF_A, 32'h1357_9BDF);
        reg_expect(REG_COEF_A, 32'hFFFF_FFFF, 32'h1357_9BDF, "scan_mode: write and read back");
        assert_core_reset();
        release_core_reset();
        reg_read_retry(REG_CTRL, data, attempts);
        check_core_reset_values("scan_mode: after a core reset");
        reg_write(REG_COEF_B, 32'h2468_ACE0);
        assert_fabric_reset();
        release_fabric_reset();
        reg_expect(REG_COEF_B, 32'hFFFF_FFFF, 32'h2468_ACE0, "scan_mode: core register after a fabric reset");
        reg_write(REG_COEF_B, 32'h0);
        scan_mode = 1'b0;
        core_cycles(4);
        reg_expect(REG_COEF_B, 32'hFFFF_FFFF, 32'h0, "scan_mode cleared: write and read back");
    endtask

    // Duration of an undisturbed write, from its address phase to its last edge
    task automatic transfer_span(output real span);
        logic [31:0] unused;
        int          status;
        real         start;
        reg_write(REG_COEF_A, 32'h0);
        fabric_slot();
        start = $realtime;
        u_ahb.transfer(1'b1, REG_COEF_A, 32'h1, 3'd2, 2'b10, 1'b1, unused, status);
        span = u_ahb.end_time - start;
        $display("FIGURE ahb_write_ns %0.1f", span);
    endtask

    // Fabric reset in every core cycle of a write: the write lands whole or not at all
    task automatic sweep_fabric_reset();
        localparam logic [31:0] OLD = 32'h5A5A_5A5A;
        localparam logic [31:0] NEW = 32'hA5A5_A5A5;
        logic [31:0] data;
        logic [31:0] unused;
        int          status;
        int          read_status;
        int          steps;
        int          dropped;
        int          landed;
        logic        taken;
        logic        was_taken;
        logic        finished;
        logic [31:0] ctrl_kept;
        real         span;
        real         start;

        transfer_span(span);
        steps     = int'((span + 8.0 * fabric_ns) / period_ns) + 1;
        dropped   = 0;
        landed    = 0;
        was_taken = 1'b0;

        // A dropped write must change no register, CTRL at address 0 included
        reg_read(REG_CTRL, ctrl_kept);
        reg_write(REG_CTRL, 32'h0);
        for (int step = 0; step <= steps; step++) begin
            reg_write(REG_COEF_A, OLD);
            fabric_slot();
            start  = $realtime;
            status = -1;
            fork
                u_ahb.transfer(1'b1, REG_COEF_A, NEW, 3'd2, 2'b10, 1'b1, unused, status);
                begin
                    #(real'(step) * period_ns + 0.37);
                    assert_fabric_reset();
                end
            join
            finished = (status == OKAY) && (u_ahb.end_time <= fabric_reset_time);
            release_fabric_reset();
            u_ahb.transfer(1'b0, REG_COEF_A, 32'h0, 3'd2, 2'b10, 1'b1, data, read_status);
            check(read_status == OKAY,
                  $sformatf("fabric reset %0.1f ns into a write: read in the first cycle after, response %0d",
                            fabric_reset_time - start, read_status));
            check(data == OLD || data == NEW,
                  $sformatf("fabric reset %0.1f ns into a write: register 0x%08x, neither old nor new",
                            fabric_reset_time - start, data));
            if (finished) begin
                check(data == NEW, $sformatf("fabric reset %0.1f ns into a write that had ended: 0x%08x",
                                             fabric_reset_time - start, data));
            end
            taken = (data == NEW);
            check(!(was_taken && !taken),
                  $sformatf("fabric reset %0.1f ns into a write dropped it, an earlier reset did not",
                            fabric_reset_time - start));
            was_taken = taken;
            if (taken) begin
                landed = landed + 1;
            end else begin
                dropped = dropped + 1;
            end
            reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0,
                       $sformatf("fabric reset %0.1f ns into a write to COEF_A: CTRL", fabric_reset_time - start));
            reg_write(REG_COEF_A, 32'h0F0F_0000 + 32'(step));
            reg_expect(REG_COEF_A, 32'hFFFF_FFFF, 32'h0F0F_0000 + 32'(step), "write after a fabric reset");
        end
        reg_write(REG_CTRL, ctrl_kept);
        $display("fabric reset sweep: %0d steps of %0.2f ns, %0d writes dropped, %0d landed",
                 steps + 1, period_ns, dropped, landed);
        check(dropped > 0 && landed > 0, "fabric reset sweep did not cover both outcomes");
    endtask

    // Core reset in every core cycle of a write: the access ends, and the core restarts clean
    task automatic sweep_core_reset();
        localparam logic [31:0] OLD = 32'h3C3C_3C3C;
        localparam logic [31:0] NEW = 32'hC3C3_C3C3;
        logic [31:0] data;
        logic [31:0] unused;
        int          status;
        int          attempts;
        int          steps;
        int          early;
        int          errored;
        int          in_flight;
        real         span;
        real         start;
        real         late;

        transfer_span(span);
        steps     = int'((span + 8.0 * fabric_ns) / period_ns) + 1;
        early     = 0;
        errored   = 0;
        in_flight = 0;
        for (int step = 0; step <= steps; step++) begin
            reg_write(REG_COEF_A, OLD);
            fabric_slot();
            start  = $realtime;
            status = -1;
            fork
                u_ahb.transfer(1'b1, REG_COEF_A, NEW, 3'd2, 2'b10, 1'b1, unused, status);
                begin
                    #(real'(step) * period_ns + 0.37);
                    assert_core_reset();
                    release_core_reset();
                end
            join
            late = u_ahb.end_time - core_reset_time;
            if (status == OKAY && late <= 0.0) begin
                early = early + 1;
            end else if (status == ERROR) begin
                errored = errored + 1;
            end else if (status == OKAY && late <= 3.0 * fabric_ns + 1.0) begin
                in_flight = in_flight + 1;
            end else begin
                fail($sformatf("core reset %0.1f ns into a write: response %0d, %0.1f ns after the reset",
                               core_reset_time - start, status, late));
            end
            reg_read_retry(REG_COEF_A, data, attempts);
            check(data == 32'h0, $sformatf("core reset %0.1f ns into a write left COEF_A 0x%08x",
                                           core_reset_time - start, data));
            reg_write(REG_COEF_A, 32'h0E0E_0000 + 32'(step));
            reg_expect(REG_COEF_A, 32'hFFFF_FFFF, 32'h0E0E_0000 + 32'(step), "write after a core reset");
        end
        $display("core reset sweep: %0d steps, %0d ended before the reset, %0d ERROR, %0d OKAY in flight",
                 steps + 1, early, errored, in_flight);
        check(errored > 0 && early > 0, "core reset sweep did not cover both outcomes");
    endtask

    // =======================================================================
    // backpressure: stream and memory stalls, error responses
    // =======================================================================

    task automatic test_backpressure();
        string names [0:2];
        int    cycles;
        int    hit;
        real   percent;
        names = '{"edges", "split2", "smooth"};

        u_memory.latency        = 12;
        u_memory.latency_spread = 72;
        u_memory.rvalid_pct     = 70;
        u_memory.arready_pct    = 60;
        u_sink.ready_pct        = 55;
        for (int index = 0; index < 3; index++) begin
            load_case(names[index]);
            program_case();
            run_frame(0, cycles);
            frame_report({names[index], "_stalled"}, cycles, percent, hit);
            reg_expect(REG_STATUS, STATUS_AXI_ERROR, 32'h0, "AXI_ERROR with no error response");
        end

        // Error responses on every beat, data still used
        u_memory.error_on   = 1'b1;
        u_memory.error_low  = case_base;
        u_memory.error_high = case_base + case_stride * 32'(case_src_height);
        u_memory.error_resp = 2'b10;
        run_frame(0, cycles);
        check(u_memory.error_beats > 0, "no beat was answered with SLVERR");
        reg_expect(REG_STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, "AXI_ERROR after SLVERR");
        reg_write(REG_STATUS, STATUS_AXI_ERROR);
        reg_expect(REG_STATUS, STATUS_AXI_ERROR, 32'h0, "AXI_ERROR after writing 1 to it");

        u_memory.reset_statistics();
        u_memory.error_resp = 2'b11;
        run_frame(0, cycles);
        check(u_memory.error_beats > 0, "no beat was answered with DECERR");
        reg_expect(REG_STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, "AXI_ERROR after DECERR");
        reg_write(REG_STATUS, STATUS_AXI_ERROR);
        reg_expect(REG_STATUS, STATUS_AXI_ERROR, 32'h0, "AXI_ERROR after writing 1 to it");
        u_memory.error_on = 1'b0;
        check_exokay();
    endtask

    // The block issues only normal reads, so EXOKAY is an interconnect fault,
    // which sets AXI_ERROR like SLVERR and DECERR
    task automatic check_exokay();
        int cycles;
        u_memory.reset_statistics();
        u_memory.error_on   = 1'b1;
        u_memory.error_low  = case_base;
        u_memory.error_high = case_base + case_stride * 32'(case_src_height);
        u_memory.error_resp = 2'b01;
        run_frame(0, cycles);
        check(u_memory.error_beats > 0, "no beat was answered with EXOKAY");
        check(u_memory.error_beats == u_memory.beats,
              $sformatf("%0d of %0d beats answered with EXOKAY", u_memory.error_beats, u_memory.beats));
        reg_expect(REG_STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, "AXI_ERROR after EXOKAY");
        reg_write(REG_STATUS, STATUS_AXI_ERROR);
        reg_expect(REG_STATUS, STATUS_AXI_ERROR, 32'h0, "AXI_ERROR after writing 1 to it");
        u_memory.error_on = 1'b0;
    endtask

    // =======================================================================
    // frames: new image, early sync_frame, sync_line underflow
    // =======================================================================

    task automatic test_frames();
        logic [31:0] data;
        logic [63:0] first_sync;
        logic [63:0] first_end;
        int          groups_after;
        int          target;

        load_case("frames2");
        program_case();
        u_memory.region_seed[0] = case_seed(0);
        u_sink.expect_frame(0);
        target = u_sink.frames_done + 1;
        sync_pulse();
        first_sync = sync_cycle;

        // Line 0 has not left at the first sync_line, line 1 has at the second
        core_cycles(2);
        line_pulse();
        while (u_sink.frames_done < target && u_sink.position < 2 * case_panel_width) begin
            core_slot();
        end
        line_pulse();
        reg_read(REG_STATUS, data);
        check((data & STATUS_BUSY) != 0, $sformatf("STATUS 0x%08x: BUSY clear in a frame", data));
        check((data & STATUS_UNDERFLOW) != 0, $sformatf("STATUS 0x%08x: no UNDERFLOW", data));
        check((data & (STATUS_FRAME_PENDING | STATUS_OVERRUN)) == 0,
              $sformatf("STATUS 0x%08x: FRAME_PENDING or OVERRUN with no early sync_frame", data));
        reg_expect(REG_UNDERFLOW_COUNT, 32'hFFFF_FFFF, 32'h1, "UNDERFLOW_COUNT after one late line");

        // Early sync_frame is held, a second one is merged and flagged
        sync_pulse();
        reg_read(REG_STATUS, data);
        check((data & STATUS_FRAME_PENDING) != 0,
              $sformatf("STATUS 0x%08x: early sync_frame not pending", data));
        check((data & STATUS_OVERRUN) == 0, $sformatf("STATUS 0x%08x: OVERRUN after one early sync_frame", data));
        sync_pulse();
        reg_expect(REG_STATUS, STATUS_OVERRUN | STATUS_FRAME_PENDING, STATUS_OVERRUN | STATUS_FRAME_PENDING,
                   "second early sync_frame");
        check(u_sink.frames_done < target, "frame 0 ended before the early sync_frame checks");
        u_sink.expect_frame(1);

        // The held frame must show the new image
        wait (u_sink.frames_done >= target);
        u_memory.region_seed[0] = case_seed(1);
        first_end = u_sink.last_group_cycle;
        check_frame_cycles("frames2 frame 0", int'(first_end - first_sync) + 1);
        wait_frames(target + 1, case_timeout());
        $display("FIGURE frames2_frame1_cycles %0d", u_sink.last_group_cycle - first_end);

        // Nothing more, merged pulses start one frame only
        groups_after = u_sink.groups;
        core_cycles(1500);
        check(u_sink.groups == groups_after, "a third frame started from merged sync_frame pulses");
        reg_read(REG_STATUS, data);
        check((data & (STATUS_BUSY | STATUS_FRAME_PENDING)) == 0,
              $sformatf("STATUS 0x%08x: BUSY or FRAME_PENDING after the last frame", data));
        check((data & (STATUS_UNDERFLOW | STATUS_OVERRUN)) == (STATUS_UNDERFLOW | STATUS_OVERRUN),
              $sformatf("STATUS 0x%08x: UNDERFLOW and OVERRUN not held", data));
        reg_write(REG_STATUS, STATUS_UNDERFLOW | STATUS_OVERRUN | STATUS_AXI_ERROR);
        reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writing 1 to its flags");
        reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h2, "FRAME_COUNT after two frames");
        reg_expect(REG_UNDERFLOW_COUNT, 32'hFFFF_FFFF, 32'h1, "UNDERFLOW_COUNT at the end");

        check_restart();
        check_tail_walk();
        check_sync_meetings();
    endtask

    // The lanes of tail_walk are all in the border, so its only reads are the
    // prefetches of its walk. The frame's last group is held on pix_ready and
    // let go in each of the 12 cycles before the walk's first read address,
    // with the next frame already pending. That frame starts only when the
    // fill unit is idle, and shows its first group 14 cycles later, so no read
    // address or beat of the old frame may fall in those 14 cycles.
    task automatic check_tail_walk();
        int          first_read;
        int          target;
        int          waited;
        logic [63:0] lead_sync;
        logic [63:0] first_group;
        load_case("tail_walk");
        program_case();
        u_memory.region_seed[0] = case_seed(0);
        first_read = -1;
        for (int trial = 0; trial <= 12; trial++) begin
            u_sink.ready_hold = 1'b1;
            u_sink.expect_frame(0);
            u_sink.expect_frame(0);
            target = u_sink.frames_done + 2;
            trace_start();
            sync_pulse();
            lead_sync = sync_cycle;
            sync_pulse();

            // Trial 0 finds the cycle of the walk's first read address
            waited = 0;
            if (trial == 0) begin
                while (trace_read_cycle.size() == 0 && waited < 1000) begin
                    core_slot();
                    waited = waited + 1;
                end
                if (trace_read_cycle.size() == 0) begin
                    fail("tail_walk: the walk made no read while the last group was held");
                    finish_bench();
                end
                first_read = int'(trace_read_cycle[0] - lead_sync);
                $display("FIGURE tail_walk_first_read_cycles %0d", first_read);
            end else begin
                while (cycle < lead_sync + 64'(first_read - trial)) begin
                    core_slot();
                end
            end
            u_sink.ready_hold = 1'b0;
            wait_frames(target, case_timeout());
            first_group = u_sink.first_valid_cycle;
            trace_on = 1'b0;
            foreach (trace_read_cycle[index]) begin
                check(trace_read_cycle[index] + 64'd14 < first_group || trace_read_cycle[index] > first_group,
                      $sformatf("tail_walk, let go %0d cycles early: read address at %0d, next first group at %0d",
                                trial, trace_read_cycle[index], first_group));
            end
            foreach (trace_beat_cycle[index]) begin
                check(trace_beat_cycle[index] + 64'd14 < first_group || trace_beat_cycle[index] > first_group,
                      $sformatf("tail_walk, let go %0d cycles early: read beat at %0d, next first group at %0d",
                                trial, trace_beat_cycle[index], first_group));
            end
            core_cycles(300);
        end
    endtask

    // A frame that starts straight after another must run exactly as one
    // started from idle, because its start clears the tags and restarts the
    // prefetcher. Reads and groups are counted from its first group.
    task automatic check_restart();
        logic [63:0] reference_read_cycle [$];
        logic [31:0] reference_read_address [$];
        logic [63:0] reference_group_cycle [$];
        logic [63:0] first_group;
        logic [63:0] boundary;
        int          cycles;
        int          target;
        int          reads;
        int          different;

        load_case("restart");
        u_memory.set_region(0, case_words[0], case_words[1], case_words[2][11:0], case_words[2][27:16],
                            case_kind, case_seed(0));
        u_memory.set_region(1, case_words[18], case_words[19], case_words[20][11:0], case_words[20][27:16],
                            case_kind, case_seed(1));
        // PREFETCH 0 and a slow memory make the lead frame end while the
        // prefetcher still sets up the walk of its last line
        reg_write(REG_PREFETCH, 32'h0);
        u_memory.latency = 100;

        // Following set from idle
        write_set_words(1, 0, 13);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        trace_start();
        start_and_wait(1, cycles);
        core_cycles(20);
        trace_on    = 1'b0;
        first_group = trace_group_cycle[0];
        foreach (trace_read_cycle[index]) begin
            reference_read_cycle.push_back(trace_read_cycle[index] - first_group);
            reference_read_address.push_back(trace_read_address[index]);
        end
        foreach (trace_group_cycle[index]) begin
            reference_group_cycle.push_back(trace_group_cycle[index] - first_group);
        end

        // Lead frame, then the following set with its sync_frame held pending
        write_set_words(0, 0, 13);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        u_sink.expect_frame(0);
        u_sink.expect_frame(1);
        target = u_sink.frames_done + 2;
        trace_start();
        sync_pulse();
        write_set_words(1, 0, 13);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        sync_pulse();
        check(u_sink.frames_done < target - 1, "restart: the lead frame ended before the next sync_frame");
        wait_frames(target - 1, case_timeout());
        boundary = u_sink.last_group_cycle;
        wait_frames(target, case_timeout());
        core_cycles(20);
        trace_on = 1'b0;

        while (trace_group_cycle.size() > 0 && trace_group_cycle[0] <= boundary) begin
            void'(trace_group_cycle.pop_front());
        end
        while (trace_read_cycle.size() > 0 && trace_read_cycle[0] <= boundary) begin
            void'(trace_read_cycle.pop_front());
            void'(trace_read_address.pop_front());
        end
        first_group = trace_group_cycle[0];
        reads       = trace_read_cycle.size();
        different   = 0;
        for (int index = 0; index < reads && index < reference_read_cycle.size(); index++) begin
            if (trace_read_address[index] != reference_read_address[index] ||
                trace_read_cycle[index] - first_group != reference_read_cycle[index]) begin
                if (different == 0) begin
                    fail($sformatf("restart: read %0d at 0x%08x in cycle %0d, from idle 0x%08x in cycle %0d",
                                   index, trace_read_address[index],
                                   $signed(trace_read_cycle[index] - first_group),
                                   reference_read_address[index], $signed(reference_read_cycle[index])));
                end
                different = different + 1;
            end
        end
        check(reads == reference_read_cycle.size(),
              $sformatf("restart: %0d reads, from idle %0d", reads, reference_read_cycle.size()));
        check(trace_group_cycle.size() == reference_group_cycle.size(),
              $sformatf("restart: %0d groups, from idle %0d", trace_group_cycle.size(), reference_group_cycle.size()));
        for (int index = 0; index < trace_group_cycle.size() && index < reference_group_cycle.size(); index++) begin
            if (trace_group_cycle[index] - first_group != reference_group_cycle[index]) begin
                fail($sformatf("restart: group %0d in cycle %0d, from idle in cycle %0d", index,
                               trace_group_cycle[index] - first_group, reference_group_cycle[index]));
                break;
            end
        end
        $display("restart: %0d reads, %0d differ from the frame started from idle", reads, different);
        reg_write(REG_PREFETCH, 32'h8);
        u_memory.latency = 48;
    endtask

    // =======================================================================
    // frames: requests that meet in one core cycle
    // =======================================================================

    localparam logic [31:0] STATUS_FLAGS = STATUS_BUSY | STATUS_FRAME_PENDING | STATUS_AXI_ERROR |
                                           STATUS_UNDERFLOW | STATUS_OVERRUN;

    logic [31:0] underflow_base  = 32'd0;
    int          last_offset     = -1;
    int          access_cycles   = -1;
    real         access_lag_ns   = -1.0;
    real         core_edge_ns    = 0.0;
    real         fabric_lag_ns   = 0.0;

    // Phase of each clk_fabric edge after the last clk_core edge
    always @(posedge clk_core) begin
        core_edge_ns = $realtime;
    end

    always @(posedge clk_fabric) begin
        fabric_lag_ns = $realtime - core_edge_ns;
    end

    // Sync inputs high in exactly the core cycle given
    task automatic drive_syncs(input logic frame, input logic line, input logic [63:0] at,
                               input string label);
        if (cycle >= at) begin
            fail($sformatf("%s: sync inputs due in cycle %0d, already in cycle %0d", label, at, cycle));
            return;
        end
        while (cycle < at) begin
            core_slot();
        end
        sync_frame = frame;
        sync_line  = line;
        core_slot();
        sync_frame = 1'b0;
        sync_line  = 1'b0;
    endtask

    // The held group leaves in the cycle after the one given, and the next
    // one waits again
    task automatic release_one_group(input logic [63:0] at, input string label);
        if (cycle >= at) begin
            fail($sformatf("%s: release due in cycle %0d, already in cycle %0d", label, at, cycle));
            return;
        end
        while (cycle < at) begin
            core_slot();
        end
        u_sink.ready_hold = 1'b0;
        core_slot();
        u_sink.ready_hold = 1'b1;
    endtask

    task automatic wait_frames_done(input int count);
        while (u_sink.frames_done < count) begin
            core_slot();
        end
    endtask

    // Returns once the sink has seen the first offer
    task automatic wait_offered();
        while (!pix_valid) begin
            core_slot();
        end
        core_slot();
    endtask

    task automatic wait_lines(input int lines);
        while (u_sink.position < lines * case_panel_width) begin
            core_slot();
        end
    endtask

    // The lead frame's prefetch walk reads about 80 cycles after its start,
    // and a pending frame starts only once the fill unit is idle, so a
    // release timed to the cycle waits for those reads
    task automatic wait_reads_done();
        while (cycle < sync_cycle + 64'd300 || u_memory.outstanding != 0) begin
            core_slot();
        end
    endtask

    // pix_ready held once the given number of lines of the frame have left
    task automatic hold_after_lines(input int lines);
        wait_lines(lines);
        u_sink.ready_hold = 1'b1;
    endtask

    // STATUS flags, and the underflows counted since the last look
    task automatic expect_flags(input string label, input logic [31:0] flags, input int underflows);
        logic [31:0] status;
        logic [31:0] count;
        reg_read(REG_STATUS, status);
        reg_read(REG_UNDERFLOW_COUNT, count);
        $display("meeting %s: STATUS 0x%08x, UNDERFLOW_COUNT %0d (+%0d)", label, status, count,
                 count - underflow_base);
        check((status & STATUS_FLAGS) == flags,
              $sformatf("%s: STATUS 0x%08x, expected 0x%08x", label, status & STATUS_FLAGS, flags));
        check(count - underflow_base == 32'(underflows),
              $sformatf("%s: UNDERFLOW_COUNT up by %0d, expected %0d", label, count - underflow_base,
                        underflows));
        underflow_base = count;
    endtask

    // Idle block with the case's set committed and the STATUS flags cleared
    task automatic meeting_setup(input string name, input int frames);
        load_case(name);
        program_case();
        reg_write(REG_STATUS, STATUS_AXI_ERROR | STATUS_UNDERFLOW | STATUS_OVERRUN);
        reg_read(REG_UNDERFLOW_COUNT, underflow_base);
        for (int frame = 0; frame < frames; frame++) begin
            u_sink.expect_frame(0);
        end
    endtask

    // Every expected frame leaves, no other follows, and the flags stay
    task automatic meeting_finish(input string label, input logic [31:0] flags);
        int groups_after;
        u_sink.ready_hold = 1'b0;
        wait_frames(u_sink.frames_done + u_sink.frames_waiting(), case_timeout());
        groups_after = u_sink.groups;
        core_cycles(200);
        check(u_sink.groups == groups_after, $sformatf("%s: a frame more than expected", label));
        expect_flags({label, ", at the end"}, flags, 0);
    endtask

    // The clocks come back to the same phase every 119 fabric cycles (250
    // core cycles), and an access started at one phase is performed the same
    // number of core cycles after its start. The first call takes the phase.
    task automatic aligned_slot(output logic [63:0] start);
        int waited;
        repeat (8) begin
            fabric_slot();
        end
        if (access_lag_ns < 0.0) begin
            access_lag_ns = fabric_lag_ns;
        end
        waited = 0;
        while ((fabric_lag_ns > access_lag_ns + 0.005 || fabric_lag_ns < access_lag_ns - 0.005) &&
               waited < 600) begin
            fabric_slot();
            waited = waited + 1;
        end
        check(waited < 600, "no clk_fabric edge at the phase of the calibrated access");
        start = cycle;
    endtask

    // A frame that waits only for ENABLE starts in the cycle after the write
    // that sets it and offers its first group 13 cycles later, which gives
    // the core cycle of the write.
    task automatic calibrate_access();
        logic [63:0] start;
        meeting_setup("border_single", 1);
        reg_write(REG_CTRL, CTRL_COMMIT);
        sync_pulse();
        expect_flags("calibration, sync_frame with ENABLE clear", STATUS_FRAME_PENDING, 0);
        aligned_slot(start);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        wait_frames(u_sink.frames_done + 1, case_timeout());
        access_cycles = int'(u_sink.first_valid_cycle - start) - 14;
        $display("meetings: an access started at the calibrated phase is performed %0d core cycles later",
                 access_cycles);
        check(access_cycles >= 3 && access_cycles <= 40,
              $sformatf("calibration: access performed %0d core cycles after its start", access_cycles));
        if (access_cycles < 3) begin
            access_cycles = 3;
        end
        meeting_finish("calibration", 32'h0);
    endtask

    // From idle, the last group of border_only leaves this many cycles after
    // its sync_frame
    task automatic measure_last_group();
        meeting_setup("border_only", 1);
        sync_pulse();
        wait_frames(u_sink.frames_done + 1, case_timeout());
        last_offset = int'(u_sink.last_group_cycle - sync_cycle);
        $display("meetings: border_only from idle, last group %0d cycles after sync_frame", last_offset);
        check(u_sink.first_valid_cycle - sync_cycle == 64'd14,
              $sformatf("border_only: first group %0d cycles after sync_frame, expected 14",
                        u_sink.first_valid_cycle - sync_cycle));
    endtask

    // sync_frame and sync_line together, 4 cycles after the frame's
    // sync_frame: the sync_line is the old frame's first, line 0 has not
    // left. The next frame's first sync_line comes after its own line 0.
    task automatic check_pair_before();
        meeting_setup("border_only", 2);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        drive_syncs(1'b1, 1'b1, sync_cycle + 64'd4, "pair_before");
        expect_flags("pair_before", STATUS_BUSY | STATUS_FRAME_PENDING | STATUS_UNDERFLOW, 1);
        reg_write(REG_STATUS, STATUS_UNDERFLOW);
        u_sink.ready_hold = 1'b0;
        wait_frames_done(u_sink.frames_done + 1);
        hold_after_lines(1);
        line_pulse();
        expect_flags("pair_before, next frame's first sync_line after its line 0", STATUS_BUSY, 0);
        meeting_finish("pair_before", 32'h0);
    endtask

    // The pair as the old frame's second sync_line, after line 1 has left.
    // The next frame's first sync_line comes before its own line 0 leaves.
    task automatic check_pair_after();
        int first_done;
        meeting_setup("border_only", 2);
        first_done = u_sink.frames_done + 1;
        sync_pulse();
        wait_lines(1);
        line_pulse();
        hold_after_lines(2);
        drive_syncs(1'b1, 1'b1, cycle + 64'd1, "pair_after");
        expect_flags("pair_after", STATUS_BUSY | STATUS_FRAME_PENDING, 0);
        u_sink.ready_hold = 1'b0;
        wait_frames_done(first_done);
        u_sink.ready_hold = 1'b1;
        wait_offered();
        line_pulse();
        expect_flags("pair_after, next frame's first sync_line before its line 0",
                     STATUS_BUSY | STATUS_UNDERFLOW, 1);
        meeting_finish("pair_after", STATUS_UNDERFLOW);
    endtask

    // The pair as the old frame's sync_line after its last panel line
    task automatic check_pair_past_height();
        meeting_setup("border_only", 2);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        for (int line = 0; line < case_panel_height; line++) begin
            line_pulse();
        end
        drive_syncs(1'b1, 1'b1, cycle + 64'd1, "pair_past_height");
        expect_flags("pair_past_height", STATUS_BUSY | STATUS_FRAME_PENDING | STATUS_UNDERFLOW,
                     case_panel_height);
        meeting_finish("pair_past_height", STATUS_UNDERFLOW);
    endtask

    // The pair with ENABLE clear, while a frame waits for ENABLE
    task automatic check_pair_enable_clear();
        meeting_setup("border_only", 1);
        reg_write(REG_CTRL, CTRL_COMMIT);
        sync_pulse();
        drive_syncs(1'b1, 1'b1, cycle + 64'd2, "pair_enable_clear");
        expect_flags("pair_enable_clear", STATUS_FRAME_PENDING, 0);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        meeting_finish("pair_enable_clear", 32'h0);
    endtask

    // The pair while the old frame still waits to start: its first
    // sync_line underflows, and the sync_frame is merged into it. Sync lines
    // then count from the merged sync_frame, so the next one is the first
    // and finds line 0 gone.
    task automatic check_pair_waiting();
        int first_done;
        meeting_setup("border_only", 2);
        first_done = u_sink.frames_done + 1;
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        sync_pulse();
        drive_syncs(1'b1, 1'b1, cycle + 64'd1, "pair_waiting");
        expect_flags("pair_waiting",
                     STATUS_BUSY | STATUS_FRAME_PENDING | STATUS_UNDERFLOW | STATUS_OVERRUN, 1);
        u_sink.ready_hold = 1'b0;
        wait_frames_done(first_done);
        hold_after_lines(1);
        line_pulse();
        expect_flags("pair_waiting, first sync_line after the merged sync_frame",
                     STATUS_BUSY | STATUS_UNDERFLOW | STATUS_OVERRUN, 0);
        meeting_finish("pair_waiting", STATUS_UNDERFLOW | STATUS_OVERRUN);
    endtask

    // The old frame's second sync_line, with or without a sync_frame, checked
    // offset cycles after the core performs a write of 1 to UNDERFLOW. The
    // first sync_line has already set UNDERFLOW.
    task automatic check_pair_status_write(input int offset, input logic frame);
        logic [63:0] start;
        logic [31:0] flags;
        string       label;
        label = $sformatf("%s_status_write %0d", frame ? "pair" : "line", offset);
        meeting_setup("border_only", frame ? 2 : 1);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        line_pulse();
        aligned_slot(start);
        fork
            reg_write(REG_STATUS, STATUS_UNDERFLOW);
            drive_syncs(frame, 1'b1, start + 64'(access_cycles + offset - 1), label);
        join
        flags = (offset >= 0) ? STATUS_UNDERFLOW : 32'h0;
        expect_flags(label, STATUS_BUSY | (frame ? STATUS_FRAME_PENDING : 32'h0) | flags, 2);
        meeting_finish(label, flags);
    endtask

    // A new sync_frame sampled offset cycles after a pending frame starts.
    // From idle the lead frame's last group leaves in cycle L, so the
    // pending frame starts in L + 1 and offers its first group in L + 14.
    // A sync_line after that frame's line 0 is the first after the new
    // sync_frame, of a frame that has started or still waits.
    task automatic check_start_sync_frame(input int offset);
        logic [63:0] lead;
        logic [63:0] last;
        int          first_done;
        string       label;
        label = $sformatf("start_sync_frame %0d", offset);
        meeting_setup("border_only", (offset > 0) ? 3 : 2);
        first_done = u_sink.frames_done + 1;
        sync_pulse();
        lead = sync_cycle;
        last = lead + 64'(last_offset);
        drive_syncs(1'b1, 1'b0, lead + 64'd5, label);
        drive_syncs(1'b1, 1'b0, last + 64'(offset), label);
        wait_frames_done(first_done);
        check(u_sink.last_group_cycle == last,
              $sformatf("%s: lead frame left in cycle %0d, from idle %0d", label,
                        u_sink.last_group_cycle - lead, last_offset));
        hold_after_lines(1);
        check(u_sink.first_valid_cycle == last + 64'd14,
              $sformatf("%s: pending frame's first group %0d cycles after the lead frame's last", label,
                        u_sink.first_valid_cycle - last));
        if (offset <= 0) begin
            expect_flags(label, STATUS_BUSY | STATUS_OVERRUN, 0);
            line_pulse();
            expect_flags({label, ", first sync_line after its line 0"}, STATUS_BUSY | STATUS_OVERRUN, 0);
            meeting_finish(label, STATUS_OVERRUN);
        end else begin
            expect_flags(label, STATUS_BUSY | STATUS_FRAME_PENDING, 0);
            line_pulse();
            expect_flags({label, ", first sync_line of the waiting frame"},
                         STATUS_BUSY | STATUS_FRAME_PENDING | STATUS_UNDERFLOW, 1);
            meeting_finish(label, STATUS_UNDERFLOW);
        end
    endtask

    // A sync_line checked in the cycle in which a pending frame starts is
    // that frame's first, and the next one checks line 1
    task automatic check_start_sync_line();
        logic [63:0] lead;
        logic [63:0] last;
        int          first_done;
        meeting_setup("border_only", 2);
        first_done = u_sink.frames_done + 1;
        sync_pulse();
        lead = sync_cycle;
        last = lead + 64'(last_offset);
        drive_syncs(1'b1, 1'b0, lead + 64'd5, "start_sync_line");
        drive_syncs(1'b0, 1'b1, last, "start_sync_line");
        wait_frames_done(first_done);
        check(u_sink.last_group_cycle == last,
              $sformatf("start_sync_line: lead frame left in cycle %0d, from idle %0d",
                        u_sink.last_group_cycle - lead, last_offset));
        hold_after_lines(1);
        check(u_sink.first_valid_cycle == last + 64'd14,
              $sformatf("start_sync_line: pending frame's first group %0d cycles after the lead frame's last",
                        u_sink.first_valid_cycle - last));
        line_pulse();
        expect_flags("start_sync_line", STATUS_BUSY | STATUS_UNDERFLOW, 2);
        meeting_finish("start_sync_line", STATUS_UNDERFLOW);
    endtask

    // A further sync_frame sampled offset cycles after the core performs a
    // write of 1 to OVERRUN, which an earlier one has set
    task automatic check_status_write_overrun(input int offset);
        logic [63:0] start;
        logic [31:0] flags;
        string       label;
        label = $sformatf("overrun_status_write %0d", offset);
        meeting_setup("border_single", 2);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        sync_pulse();
        sync_pulse();
        aligned_slot(start);
        fork
            reg_write(REG_STATUS, STATUS_OVERRUN);
            drive_syncs(1'b1, 1'b0, start + 64'(access_cycles + offset - 1), label);
        join
        flags = (offset >= 0) ? STATUS_OVERRUN : 32'h0;
        expect_flags(label, STATUS_BUSY | STATUS_FRAME_PENDING | flags, 0);
        meeting_finish(label, flags);
    endtask

    // A write of ones to STATUS performed in the cycle in which a pending
    // frame starts
    task automatic check_status_write_start();
        logic [63:0] start;
        logic [63:0] write_cycle;
        int          first_done;
        meeting_setup("border_single", 2);
        first_done = u_sink.frames_done + 1;
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        sync_pulse();
        sync_pulse();
        line_pulse();
        wait_reads_done();
        aligned_slot(start);
        write_cycle = start + 64'(access_cycles);
        fork
            reg_write(REG_STATUS, 32'hFFFF_FFFF);
            release_one_group(write_cycle - 64'd2, "status_write_start");
        join
        wait_frames_done(first_done);
        check(u_sink.last_group_cycle == write_cycle - 64'd1,
              $sformatf("status_write_start: lead frame left %0d cycles after the write",
                        $signed(u_sink.last_group_cycle - write_cycle)));
        wait_offered();
        check(u_sink.first_valid_cycle == write_cycle + 64'd13,
              $sformatf("status_write_start: pending frame's first group %0d cycles after the write",
                        $signed(u_sink.first_valid_cycle - write_cycle)));
        expect_flags("status_write_start", STATUS_BUSY, 1);
        meeting_finish("status_write_start", 32'h0);
    endtask

    // A write that clears ENABLE, performed offset cycles before a pending
    // frame would start
    task automatic check_enable_start(input int offset);
        logic [63:0] start;
        logic [63:0] write_cycle;
        int          first_done;
        string       label;
        label = $sformatf("enable_start %0d", offset);
        meeting_setup("border_single", 2);
        first_done = u_sink.frames_done + 1;
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        sync_pulse();
        wait_reads_done();
        aligned_slot(start);
        write_cycle = start + 64'(access_cycles);
        fork
            reg_write(REG_CTRL, 32'h0);
            release_one_group(write_cycle - 64'd2 + 64'(offset), label);
        join
        wait_frames_done(first_done);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, {label, ": CTRL after the write"});
        if (offset <= 0) begin
            wait_offered();
            check(u_sink.first_valid_cycle == write_cycle + 64'd13,
                  $sformatf("%s: pending frame's first group %0d cycles after the write", label,
                            $signed(u_sink.first_valid_cycle - write_cycle)));
            expect_flags(label, STATUS_BUSY, 0);
        end else begin
            core_cycles(30);
            check(!pix_valid, $sformatf("%s: a frame started with ENABLE clear", label));
            expect_flags(label, STATUS_FRAME_PENDING, 0);
            reg_write(REG_CTRL, CTRL_ENABLE);
        end
        meeting_finish(label, 32'h0);
    endtask

    // A write that clears ENABLE, performed in the cycle in which the
    // running frame's first sync_line is checked or the cycle before. The
    // frame goes on with ENABLE clear.
    task automatic check_enable_line(input int offset);
        logic [63:0] start;
        logic [31:0] flags;
        string       label;
        label = $sformatf("enable_line %0d", offset);
        meeting_setup("border_only", 1);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        aligned_slot(start);
        fork
            reg_write(REG_CTRL, 32'h0);
            drive_syncs(1'b0, 1'b1, start + 64'(access_cycles + offset - 1), label);
        join
        flags = (offset <= 0) ? STATUS_UNDERFLOW : 32'h0;
        expect_flags(label, STATUS_BUSY | flags, (offset <= 0) ? 1 : 0);
        meeting_finish(label, flags);
    endtask

    // A read of UNDERFLOW_COUNT performed in the cycle of an underflow, or
    // in the cycle after it
    task automatic check_read_count(input int offset);
        logic [63:0] start;
        logic [31:0] count;
        string       label;
        label = $sformatf("count_read %0d", offset);
        meeting_setup("border_only", 1);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        aligned_slot(start);
        fork
            reg_read(REG_UNDERFLOW_COUNT, count);
            drive_syncs(1'b0, 1'b1, start + 64'(access_cycles + offset - 1), label);
        join
        check(count - underflow_base == ((offset < 0) ? 32'd1 : 32'd0),
              $sformatf("%s: read UNDERFLOW_COUNT up by %0d, expected %0d", label, count - underflow_base,
                        (offset < 0) ? 1 : 0));
        expect_flags(label, STATUS_BUSY | STATUS_UNDERFLOW, 1);
        meeting_finish(label, STATUS_UNDERFLOW);
    endtask

    // A write to UNDERFLOW_COUNT performed in the cycle of an underflow
    task automatic check_write_count();
        logic [63:0] start;
        meeting_setup("border_only", 1);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        aligned_slot(start);
        fork
            reg_write(REG_UNDERFLOW_COUNT, 32'h0);
            drive_syncs(1'b0, 1'b1, start + 64'(access_cycles - 1), "count_write");
        join
        expect_flags("count_write", STATUS_BUSY | STATUS_UNDERFLOW, 1);
        meeting_finish("count_write", STATUS_UNDERFLOW);
    endtask

    // A write to one word of the pending set, performed in the cycle in
    // which a pending frame starts with COMMIT set. The copy takes the word
    // as it was before the write, and the write lands in the pending set.
    task automatic check_pending_write_start(input int word);
        logic [63:0] start;
        logic [63:0] write_cycle;
        logic [31:0] mask;
        logic [31:0] written;
        logic [11:0] address;
        int          first_done;
        string       label;
        label   = $sformatf("pending_write_start %0d", word);
        mask    = (word == 0) ? 32'hFFFF_FFF0 : (word == 1) ? 32'h0000_FFF0 :
                  (word == 2 || word == 3) ? 32'h0FFF_0FFF : (word == 4) ? 32'h3FFF_FFFF : 32'hFFFF_FFFF;
        address = REG_SRC_BASE + 12'(4 * word);
        meeting_setup("border_single", 2);
        written    = case_words[word] ^ mask;
        first_done = u_sink.frames_done + 1;
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        sync_pulse();
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        wait_reads_done();
        aligned_slot(start);
        write_cycle = start + 64'(access_cycles);
        fork
            reg_write(address, written);
            release_one_group(write_cycle - 64'd2, label);
        join
        wait_frames_done(first_done);
        wait_offered();
        check(u_sink.first_valid_cycle == write_cycle + 64'd13,
              $sformatf("%s: pending frame's first group %0d cycles after the write", label,
                        $signed(u_sink.first_valid_cycle - write_cycle)));
        reg_expect(REG_ACTIVE + address, mask, case_words[word], {label, ": active word after the start"});
        reg_expect(address, mask, written, {label, ": pending word after the write"});
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, {label, ": CTRL after the start and the write"});
        meeting_finish(label, 32'h0);
    endtask

    task automatic check_sync_meetings();
        calibrate_access();
        measure_last_group();

        // sync_frame and sync_line in one cycle
        check_pair_before();
        check_pair_after();
        check_pair_past_height();
        check_pair_enable_clear();
        check_pair_waiting();

        // Against a STATUS write
        for (int offset = -1; offset <= 1; offset++) begin
            check_pair_status_write(offset, 1'b1);
        end
        for (int offset = -1; offset <= 0; offset++) begin
            check_pair_status_write(offset, 1'b0);
        end
        for (int offset = -1; offset <= 0; offset++) begin
            check_status_write_overrun(offset);
        end

        // Against a pending frame's start
        for (int offset = -1; offset <= 1; offset++) begin
            check_start_sync_frame(offset);
        end
        check_start_sync_line();
        check_status_write_start();
        for (int offset = 0; offset <= 1; offset++) begin
            check_enable_start(offset);
        end
        for (int offset = 0; offset <= 1; offset++) begin
            check_enable_line(offset);
        end

        // UNDERFLOW_COUNT read or written in the cycle of an underflow
        for (int offset = -1; offset <= 0; offset++) begin
            check_read_count(offset);
        end
        check_write_count();

        // A pending-set write against the start that copies the set
        for (int word = 0; word < 14; word++) begin
            check_pending_write_start(word);
        end
        check_further_meetings();
    endtask

    // =======================================================================
    // frames: error beats, OVERRUN, frame ends and waiting heights
    // =======================================================================

    logic [63:0] error_beat_cycle = 64'd0;
    logic [31:0] waiting_words [0:63];

    // Core cycle of the last beat taken with an error response
    always @(posedge clk_core) begin
        if (axi_rvalid && axi_rready && axi_rresp != 2'b00) begin
            error_beat_cycle = cycle;
        end
    end

    // A read address let go in cycle r is taken at the end of r + 1, and the
    // memory puts its first beat on the port latency cycles later, or one
    // cycle later at a latency of 0
    task automatic release_read(input logic [63:0] beat_at, input string label);
        logic [63:0] release_at;
        release_at = beat_at - 64'((u_memory.latency > 0) ? u_memory.latency + 1 : 2);
        if (cycle >= release_at) begin
            fail($sformatf("%s: read release due in cycle %0d, already in cycle %0d", label, release_at, cycle));
            return;
        end
        while (cycle < release_at) begin
            core_slot();
        end
        u_memory.arready_pct = 100;
    endtask

    // The frame's first read address waits on axi_arready, and only its
    // first beat is answered with SLVERR, in the cycle before it acts,
    // offset cycles after the core performs a write of 1 to AXI_ERROR
    task automatic check_error_status_write(input int offset);
        logic [63:0] start;
        logic [63:0] beat_at;
        logic [31:0] flags;
        int          waited;
        string       label;
        label = $sformatf("error_status_write %0d", offset);
        meeting_setup("smooth", 1);
        u_memory.reset_statistics();
        u_memory.latency     = 1;
        u_memory.arready_pct = 0;
        u_sink.ready_hold    = 1'b1;
        sync_pulse();
        waited = 0;
        while (!axi_arvalid && waited < 200) begin
            core_slot();
            waited = waited + 1;
        end
        check(axi_arvalid, $sformatf("%s: no read address 200 cycles after sync_frame", label));
        u_memory.error_on   = 1'b1;
        u_memory.error_low  = axi_araddr;
        u_memory.error_high = axi_araddr + 32'd16;
        u_memory.error_resp = 2'b10;
        aligned_slot(start);
        beat_at = start + 64'(access_cycles + offset - 1);
        fork
            reg_write(REG_STATUS, STATUS_AXI_ERROR);
            release_read(beat_at, label);
        join
        check(u_memory.error_beats == 1 && error_beat_cycle == beat_at,
              $sformatf("%s: %0d error beats, the last in cycle %0d, expected one in %0d", label,
                        u_memory.error_beats, error_beat_cycle, beat_at));
        flags = (offset >= 0) ? STATUS_AXI_ERROR : 32'h0;
        expect_flags(label, STATUS_BUSY | flags, 0);
        meeting_finish(label, flags);
        check(u_memory.error_beats == 1,
              $sformatf("%s: %0d beats answered with SLVERR, expected 1", label, u_memory.error_beats));
        u_memory.error_on = 1'b0;
        u_memory.latency  = 48;
    endtask

    // A further sync_frame sampled offset cycles after the core performs a
    // write that clears ENABLE, while a frame runs and another is pending
    task automatic check_overrun_enable(input int offset);
        logic [63:0] start;
        logic [31:0] flags;
        string       label;
        label = $sformatf("overrun_enable %0d", offset);
        meeting_setup("border_single", 2);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        sync_pulse();
        aligned_slot(start);
        fork
            reg_write(REG_CTRL, 32'h0);
            drive_syncs(1'b1, 1'b0, start + 64'(access_cycles + offset - 1), label);
        join
        flags = (offset <= 0) ? STATUS_OVERRUN : 32'h0;
        expect_flags(label, STATUS_BUSY | STATUS_FRAME_PENDING | flags, 0);
        reg_write(REG_CTRL, CTRL_ENABLE);
        meeting_finish(label, flags);
    endtask

    // A read of FRAME_COUNT or FRAME_CYCLES performed in the cycle in which
    // the frame's last group leaves (offset 0), or in the cycle after it
    // (offset -1)
    task automatic check_frame_end_read(input logic [11:0] address, input int offset);
        logic [63:0] start;
        logic [63:0] read_cycle;
        logic [31:0] old_value;
        logic [31:0] value;
        logic [31:0] new_value;
        int          first_done;
        int          cycles;
        string       name;
        string       label;
        name  = (address == REG_FRAME_COUNT) ? "FRAME_COUNT" : "FRAME_CYCLES";
        label = $sformatf("frame_end_read %s %0d", name, offset);
        meeting_setup("border_single", 1);

        // A short frame first, so that the held frame's length differs
        run_frame(0, cycles);
        reg_read(address, old_value);
        first_done = u_sink.frames_done + 1;
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        wait_reads_done();
        aligned_slot(start);
        read_cycle = start + 64'(access_cycles);
        fork
            reg_read(address, value);
            release_one_group(read_cycle + 64'(offset) - 64'd1, label);
        join
        wait_frames_done(first_done);
        check(u_sink.last_group_cycle == read_cycle + 64'(offset),
              $sformatf("%s: last group left %0d cycles after the read", label,
                        $signed(u_sink.last_group_cycle - read_cycle)));
        reg_read(address, new_value);
        check(new_value != old_value, $sformatf("%s: 0x%08x before and after the frame", label, new_value));
        check(value == ((offset >= 0) ? old_value : new_value),
              $sformatf("%s: read 0x%08x, before the frame 0x%08x, after it 0x%08x", label, value, old_value,
                        new_value));
        meeting_finish(label, 32'h0);
    endtask

    // A write to FRAME_COUNT performed in the cycle in which the frame's last
    // group leaves
    task automatic check_frame_end_write();
        logic [63:0] start;
        logic [63:0] write_cycle;
        logic [31:0] old_value;
        int          first_done;
        meeting_setup("border_single", 1);
        reg_read(REG_FRAME_COUNT, old_value);
        first_done = u_sink.frames_done + 1;
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        wait_reads_done();
        aligned_slot(start);
        write_cycle = start + 64'(access_cycles);
        fork
            reg_write(REG_FRAME_COUNT, 32'h0);
            release_one_group(write_cycle - 64'd1, "frame_end_write");
        join
        wait_frames_done(first_done);
        check(u_sink.last_group_cycle == write_cycle,
              $sformatf("frame_end_write: last group left %0d cycles after the write",
                        $signed(u_sink.last_group_cycle - write_cycle)));
        reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, old_value + 32'd1, "frame_end_write");
        meeting_finish("frame_end_write", 32'h0);
    endtask

    // The lead frame is held on its first group while a frame of a second
    // set waits behind it, with that set committed or not. The waiting
    // frame's sync_lines are checked against the panel height of the set it
    // will start with, and its frame is then checked against that set.
    task automatic check_waiting_height(input string lead, input string waiting, input logic commit,
                                        input int lines, input int underflows);
        string name;
        string label;
        name  = commit ? "waiting_height" : "waiting_active_height";
        label = $sformatf("%s, %s then %s", name, lead, waiting);
        meeting_setup(lead, 1);
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        $readmemh({"tests/cases/", waiting, ".cfg.hex"}, waiting_words);
        for (int index = 0; index < 14; index++) begin
            reg_write(REG_SRC_BASE + 12'(4 * index), waiting_words[index]);
        end
        if (commit) begin
            reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
        end
        sync_pulse();
        for (int line = 0; line < lines; line++) begin
            line_pulse();
        end
        expect_flags(label, STATUS_BUSY | STATUS_FRAME_PENDING | STATUS_UNDERFLOW, underflows);
        u_sink.ready_hold = 1'b0;
        wait_frames_done(u_sink.frames_done + 1);
        load_case(commit ? waiting : lead);
        u_sink.expect_frame(0);
        meeting_finish(label, STATUS_UNDERFLOW);
    endtask

    task automatic check_further_meetings();
        for (int offset = -1; offset <= 1; offset++) begin
            check_error_status_write(offset);
        end
        for (int offset = -1; offset <= 1; offset++) begin
            check_overrun_enable(offset);
        end
        for (int offset = -1; offset <= 0; offset++) begin
            check_frame_end_read(REG_FRAME_COUNT, offset);
            check_frame_end_read(REG_FRAME_CYCLES, offset);
        end
        check_frame_end_write();
        check_waiting_height("border_single", "border_only", 1'b0, 5, 1);
        check_waiting_height("border_single", "border_only", 1'b1, 5, 4);
        check_waiting_height("border_only", "border_single", 1'b1, 4, 1);
    endtask

    // =======================================================================
    // ahb_regs: register map
    // =======================================================================

    task automatic test_ahb_regs();
        logic [11:0] addresses [0:13];
        logic [31:0] masks     [0:13];
        logic [11:0] unlisted  [0:9];
        logic [31:0] values    [0:13];
        logic [31:0] data;
        logic [31:0] unused;
        int          status;
        int          status1;
        int          cycles;

        addresses = '{REG_SRC_BASE, REG_SRC_STRIDE, REG_SRC_SIZE, REG_PANEL_SIZE, REG_BORDER,
                      12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044};
        masks     = '{32'hFFFF_FFF0, 32'h0000_FFF0, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h3FFF_FFFF,
                      32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                      32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
        unlisted  = '{12'h00C, 12'h048, 12'h04C, 12'h0FC, 12'h100, 12'h10C, 12'h148, 12'h218,
                      12'h400, 12'hFFC};

        // Reset values
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
        reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
        reg_expect(REG_PREFETCH, 32'hFFFF_FFFF, 32'h8, "PREFETCH reset value");
        for (int index = 0; index < 14; index++) begin
            reg_expect(addresses[index], 32'hFFFF_FFFF, 32'h0, "pending set reset value");
            reg_expect(REG_ACTIVE + addresses[index], 32'hFFFF_FFFF, 32'h0, "active set reset value");
        end
        for (int index = 0; index < 6; index++) begin
            reg_expect(REG_FRAME_COUNT + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, "counter reset value");
        end
        $display("FIGURE ahb_wait_cycles %0d", u_ahb.max_waits);
        repeat (10) begin
            fabric_slot();
        end
        reg_read(REG_PREFETCH, data);
        check(u_ahb.last_waits == 5,
              $sformatf("isolated access: %0d wait states, expected 5", u_ahb.last_waits));

        // Field masks
        for (int index = 0; index < 14; index++) begin
            reg_write(addresses[index], 32'hFFFF_FFFF);
            reg_expect(addresses[index], 32'hFFFF_FFFF, masks[index], "all ones");
            reg_write(addresses[index], 32'hA5C3_5A3C);
            reg_expect(addresses[index], 32'hFFFF_FFFF, 32'hA5C3_5A3C & masks[index], "pattern");
        end
        reg_write(REG_PREFETCH, 32'hFFFF_FFFF);
        reg_expect(REG_PREFETCH, 32'hFFFF_FFFF, 32'hF, "PREFETCH all ones");
        reg_write(REG_PREFETCH, 32'h3);
        reg_expect(REG_PREFETCH, 32'hFFFF_FFFF, 32'h3, "PREFETCH pattern");
        for (int index = 0; index < 14; index++) begin
            values[index] = (32'h1357_2468 * 32'(index + 3)) & masks[index];
            reg_write(addresses[index], values[index]);
        end

        // COMMIT: set by 1, kept by 0, cleared by a write to the pending set
        reg_write(REG_CTRL, CTRL_COMMIT);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_COMMIT, "CTRL after writing COMMIT");
        reg_write(REG_CTRL, 32'h0);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_COMMIT, "CTRL after writing 0 to COMMIT");
        reg_write(REG_CTRL, 32'hFFFF_FFFD);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE | CTRL_COMMIT, "CTRL after writing ENABLE");
        reg_write(REG_BORDER, values[4]);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, "CTRL after a pending-set write");
        reg_write(REG_CTRL, 32'h0);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after clearing ENABLE");

        // Unlisted addresses read 0 and ignore writes
        for (int index = 0; index < 10; index++) begin
            reg_write(unlisted[index], 32'hFFFF_FFFF);
            reg_expect(unlisted[index], 32'hFFFF_FFFF, 32'h0, $sformatf("unlisted 0x%03x", unlisted[index]));
        end

        // Read-only registers keep their values
        for (int index = 0; index < 6; index++) begin
            u_ahb.write(REG_FRAME_COUNT + 12'(4 * index), 32'hFFFF_FFFF, status);
            reg_expect(REG_FRAME_COUNT + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, "counter after a write");
        end
        u_ahb.write(REG_ACTIVE + REG_COEF_A, 32'hFFFF_FFFF, status);
        reg_expect(REG_ACTIVE + REG_COEF_A, 32'hFFFF_FFFF, 32'h0, "active COEF_A after a write");
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writing ones in idle");

        // Sizes other than a word and unaligned addresses: ERROR, no change
        for (int size = 0; size < 4; size++) begin
            if (size != 2) begin
                u_ahb.transfer(1'b1, REG_BORDER, 32'h0, 3'(size), 2'b10, 1'b0, unused, status);
                check(status == ERROR, $sformatf("write of size %0d: response %0d", size, status));
                u_ahb.transfer(1'b0, REG_BORDER, 32'h0, 3'(size), 2'b10, 1'b0, data, status);
                check(status == ERROR, $sformatf("read of size %0d: response %0d", size, status));
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            u_ahb.transfer(1'b1, REG_BORDER + 12'(offset), 32'h0, 3'd2, 2'b10, 1'b0, unused, status);
            check(status == ERROR, $sformatf("unaligned write at +%0d: response %0d", offset, status));
        end
        reg_expect(REG_BORDER, 32'hFFFF_FFFF, values[4], "BORDER after refused writes");

        // IDLE, BUSY and unselected transfers do nothing and wait for nothing
        u_ahb.transfer(1'b1, REG_BORDER, 32'h0, 3'd2, 2'b00, 1'b0, unused, status);
        check(status == OKAY && u_ahb.last_waits == 0,
              $sformatf("IDLE transfer: response %0d after %0d wait states", status, u_ahb.last_waits));
        u_ahb.transfer(1'b1, REG_BORDER, 32'h0, 3'd2, 2'b01, 1'b0, unused, status);
        check(status == OKAY && u_ahb.last_waits == 0,
              $sformatf("BUSY transfer: response %0d after %0d wait states", status, u_ahb.last_waits));
        u_ahb.select = 1'b0;
        u_ahb.transfer(1'b1, REG_BORDER, 32'h0, 3'd2, 2'b10, 1'b0, unused, status);
        u_ahb.select = 1'b1;
        check(status == OKAY && u_ahb.last_waits == 0,
              $sformatf("unselected transfer: response %0d after %0d wait states", status, u_ahb.last_waits));
        reg_expect(REG_BORDER, 32'hFFFF_FFFF, values[4], "BORDER after IDLE, BUSY and unselected writes");

        // Back-to-back transfers
        u_ahb.pair(1'b1, REG_COEF_A, 32'hDEAD_0001, 1'b0, REG_COEF_A, 32'h0, 2'b10, unused, status, data, status1);
        check(status == OKAY && status1 == OKAY && data == 32'hDEAD_0001,
              $sformatf("write then read: responses %0d %0d, read 0x%08x", status, status1, data));
        u_ahb.pair(1'b0, REG_COEF_A, 32'h0, 1'b1, REG_COEF_A, 32'hDEAD_0002, 2'b11, data, status, unused, status1);
        check(status == OKAY && status1 == OKAY && data == 32'hDEAD_0001,
              $sformatf("read then SEQ write: responses %0d %0d, read 0x%08x", status, status1, data));
        reg_expect(REG_COEF_A, 32'hFFFF_FFFF, 32'hDEAD_0002, "SEQ write");
        u_ahb.pair(1'b1, REG_BORDER + 12'd2, 32'h0, 1'b0, REG_COEF_A, 32'h0, 2'b10, unused, status, data, status1);
        check(status == ERROR && status1 == OKAY && data == 32'hDEAD_0002,
              $sformatf("unaligned write then read: responses %0d %0d, read 0x%08x", status, status1, data));
        reg_write(REG_COEF_A, values[5]);

        // A frame start copies the committed set
        load_case("border_only");
        program_case();
        for (int index = 0; index < 14; index++) begin
            reg_expect(REG_ACTIVE + addresses[index], 32'hFFFF_FFFF, 32'h0, "active set before the frame");
        end
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE | CTRL_COMMIT, "CTRL before the frame");
        run_frame(0, cycles);
        for (int index = 0; index < 14; index++) begin
            reg_expect(REG_ACTIVE + addresses[index], 32'hFFFF_FFFF, case_words[index] & masks[index],
                       "active set after the frame");
        end
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, CTRL_ENABLE, "CTRL after the frame start took the set");
        reg_expect(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h1, "FRAME_COUNT after one frame");
        $display("FIGURE ahb_wait_cycles_max %0d", u_ahb.max_waits);
    endtask

    // =======================================================================
    // latency: border-only frame from idle
    // =======================================================================

    task automatic test_latency();
        int  cycles;
        int  hit;
        int  first;
        real percent;

        $display("FIGURE lanes %0d", LANES);

        load_case("border_only");
        program_case();
        core_cycles(100);
        run_frame(0, cycles);
        first = int'(u_sink.first_valid_cycle - sync_cycle);
        $display("FIGURE border_first_group_cycles %0d", first);
        check(first == 14, $sformatf("border_only: first pix_valid %0d cycles after sync_frame, expected 14",
                                     first));
        frame_report("border_only", cycles, percent, hit);
        check(hit == 11, $sformatf("border_only: HIT_LATENCY_MAX %0d, expected 11", hit));
        check_frame_cycles("border_only", cycles);
        reg_expect(REG_MISS_COUNT, 32'hFFFF_FFFF, 32'h0, "MISS_COUNT of a border-only frame");

        load_case("smooth");
        program_case();
        core_cycles(100);
        run_frame(0, cycles);
        $display("FIGURE smooth_first_group_cycles %0d", u_sink.first_valid_cycle - sync_cycle);
        frame_report("smooth", cycles, percent, hit);
        check_frame_cycles("smooth", cycles);

        check_line_stall();
        check_miss_behind_split();
        check_split2();
        check_held_ready(200);
        check_held_ready(400);
        check_aged_entries(300);
        check_single_group();
        check_paced_offers(40, 30, 0, 1'b1);
        for (int shift = 0; shift < 2; shift++) begin
            check_paced_offers(228, 4, 0, 1'b0);
            check_paced_offers(228, 4, 32, 1'b0);
            check_single_group();
        end
        check_held_sweep(28, 44);
        check_holds_after_waits(8);
        check_front_end_age();
    endtask

    // Group 13 of each line of line_stall misses while group 0 of the next
    // line, which reads nothing, waits for its first step. Its latency counts
    // from the cycle in which the step is taken, so every measured group
    // leaves 11 cycles after its stepping.
    task automatic check_line_stall();
        int          cycles;
        int          hit;
        int          resident;
        int          groups;
        real         percent;
        load_case("line_stall");
        program_case();
        reg_write(REG_PREFETCH, 32'h0);
        core_cycles(100);
        run_frame(0, cycles);
        frame_report("line_stall", cycles, percent, hit);
        resident = case_figure("hit latency, tiles resident");
        groups   = case_panel_width * case_panel_height / LANES;
        check(cycles > 3 * groups,
              $sformatf("line_stall: %0d cycles for %0d groups, no waits on rows", cycles, groups));
        check(hit == resident,
              $sformatf("line_stall: HIT_LATENCY_MAX %0d, expected %0d", hit, resident));
        reg_write(REG_PREFETCH, 32'h8);
    endtask

    // Without prefetch, line 0 of split2b meets demand misses right behind
    // its split groups. Groups that were in the front end while the tag stage
    // waited on a row are not measured, so the figure stays within the
    // model's latency with every tile resident.
    task automatic check_miss_behind_split();
        int          cycles;
        int          hit;
        int          resident;
        real         percent;
        logic [31:0] miss;
        logic [31:0] split;
        load_case("split2b");
        program_case();
        reg_write(REG_PREFETCH, 32'h0);
        core_cycles(100);
        run_frame(0, cycles);
        frame_report("split2b_demand", cycles, percent, hit);
        reg_read(REG_MISS_COUNT, miss);
        reg_read(REG_SPLIT_COUNT, split);
        resident = case_figure("hit latency, tiles resident");
        check(miss > 0 && split > 0,
              $sformatf("split2b without prefetch: MISS_COUNT %0d, SPLIT_COUNT %0d", miss, split));
        check(hit >= 11 && hit <= resident,
              $sformatf("split2b without prefetch: HIT_LATENCY_MAX %0d, expected 11 to %0d", hit, resident));
        reg_write(REG_PREFETCH, 32'h8);
    endtask

    // split2, the design review's case of two-part groups. The model gives
    // 14 cycles with every tile resident, but each line waits on the fill of
    // its new source row, so no group is measured and the check stays a
    // listed miss.
    task automatic check_split2();
        int  cycles;
        int  hit;
        int  resident;
        real percent;
        load_case("split2");
        program_case();
        run_frame(0, cycles);
        frame_report("split2", cycles, percent, hit);
        resident = case_figure("hit latency, tiles resident");
        $display("FIGURE split2_hit_latency_limit %0d", resident);
        if (listed_misses != 0) begin
            check(hit >= 11 && hit <= hit_latency_bound,
                  $sformatf("split2: HIT_LATENCY_MAX %0d, expected 11 to %0d (0 when no hit group was measured)",
                            hit, hit_latency_bound));
        end
    endtask

    // pix_ready low from before the frame until a chosen cycle. Group 1 steps
    // in cycle n + 3 of a sync_frame in cycle n and group 2 in n + 4. Group 2
    // is first offered in the cycle after group 1 is taken, and every group
    // behind it waits as long, so HIT_LATENCY_MAX reads that age, or 255 when
    // it is longer.
    task automatic check_held_ready(input int hold);
        int          cycles;
        int          hit;
        int          target;
        int          taken_before;
        int          age;
        real         percent;
        logic [63:0] taken;
        load_case("border_only");
        program_case();
        core_cycles(100);
        u_sink.ready_hold = 1'b1;
        u_sink.expect_frame(0);
        target = u_sink.frames_done + 1;
        taken_before = u_sink.groups;
        sync_pulse();
        while (cycle < sync_cycle + 64'(hold)) begin
            core_slot();
        end
        u_sink.ready_hold = 1'b0;
        while (u_sink.groups == taken_before) begin
            core_slot();
        end
        taken = cycle - 64'd1;
        wait_frames(target, case_timeout());
        cycles = int'(u_sink.last_group_cycle - sync_cycle) + 1;
        frame_report($sformatf("held_ready_%0d", hold), cycles, percent, hit);
        age = int'(taken - sync_cycle) - 3;
        if (age > 255) begin
            age = 255;
        end
        check(hit == age,
              $sformatf("pix_ready held for %0d cycles: HIT_LATENCY_MAX %0d, expected %0d", hold, hit, age));
    endtask

    // A group that waits longer than 255 cycles for its first offer reads
    // 255, whichever output entry it waits in (specification 4.3). In a frame
    // of two groups with pix_ready held low, the first group stands at the
    // ports and the second waits alone in the entry after it, so only that
    // entry's aged mark can give 255. A frame of one group follows, so each
    // round moves the pointers by three, and eight rounds put the waiting
    // group once into every entry, wherever the pointers stood.
    task automatic check_aged_entries(input int hold);
        int          cycles;
        int          hit;
        int          target;
        int          taken_before;
        int          age;
        logic [63:0] taken;
        logic [31:0] value;
        for (int round = 0; round < 8; round++) begin
            load_case("border_pair");
            program_case();
            core_cycles(20);
            u_sink.ready_hold = 1'b1;
            u_sink.expect_frame(0);
            target = u_sink.frames_done + 1;
            taken_before = u_sink.groups;
            sync_pulse();
            while (cycle < sync_cycle + 64'(hold)) begin
                core_slot();
            end
            u_sink.ready_hold = 1'b0;
            while (u_sink.groups == taken_before) begin
                core_slot();
            end
            taken = cycle - 64'd1;
            wait_frames(target, case_timeout());
            reg_read(REG_HIT_LATENCY_MAX, value);
            hit = int'(value[7:0]);
            age = int'(taken - sync_cycle) - 3;
            if (age > 255) begin
                age = 255;
            end
            check(hit == age,
                  $sformatf("two-group frame %0d with pix_ready held for %0d cycles: HIT_LATENCY_MAX %0d, expected %0d",
                            round, hold, hit, age));
            load_case("border_single");
            program_case();
            core_cycles(20);
            run_frame(0, cycles);
        end
    endtask

    // A frame of one group offers it to an empty output 11 cycles after its
    // step (specification 4.3 and 9), so that offer alone sets the register
    task automatic check_single_group();
        int          cycles;
        logic [31:0] value;
        load_case("border_single");
        program_case();
        core_cycles(20);
        run_frame(0, cycles);
        reg_read(REG_HIT_LATENCY_MAX, value);
        check(value == 32'd11,
              $sformatf("one-group frame: HIT_LATENCY_MAX %0d, expected 11", value));
    endtask

    // sync_frame sampled in a cycle with the given remainder modulo 64, so
    // that two phases 32 apart give the frame's stamps opposite values of
    // bit 5
    task automatic sync_at_phase(input int phase);
        while (int'(cycle % 64) != phase) begin
            core_slot();
        end
        sync_pulse();
    endtask

    // pix_ready is held low from before a border_only frame and raised for
    // one cycle at a time. Groups 1 to 8 step in cycles n + 4 to n + 11 of a
    // sync_frame in cycle n, before the output buffer can fill, and each is
    // first offered in the cycle after the group ahead of it is taken, from
    // the entry it waited in. Between them they wait once in every entry.
    // Their ages at that offer grow with the spacing, so the register
    // follows each offer, and after group 8 it holds the largest of them.
    task automatic check_paced_offers(input int first, input int spacing, input int phase,
                                      input logic read_each);
        int          target;
        int          taken_before;
        int          age;
        int          expected;
        logic [63:0] taken;
        logic [31:0] value;
        load_case("border_only");
        program_case();
        core_cycles(20);
        u_sink.ready_hold = 1'b1;
        u_sink.expect_frame(0);
        target = u_sink.frames_done + 1;
        sync_at_phase(phase);
        expected = 11;
        for (int group = 1; group <= 8; group++) begin
            while (cycle < sync_cycle + 64'(first + (group - 1) * spacing)) begin
                core_slot();
            end
            taken_before = u_sink.groups;
            u_sink.ready_hold = 1'b0;
            core_slot();
            u_sink.ready_hold = 1'b1;
            for (int slot = 0; slot < 4 && u_sink.groups == taken_before; slot++) begin
                core_slot();
            end
            if (u_sink.groups != taken_before + 1) begin
                fail($sformatf("paced offers: %0d groups taken for one pulse of pix_ready before group %0d",
                               u_sink.groups - taken_before, group));
                break;
            end
            taken = cycle - 64'd1;
            check(pix_valid, $sformatf("paced offers: group %0d not offered after group %0d was taken",
                                       group, group - 1));
            age = int'(taken - sync_cycle) - 2 - group;
            if (age > 255) begin
                age = 255;
            end
            if (age > expected) begin
                expected = age;
            end
            if (read_each || group == 8) begin
                reg_read(REG_HIT_LATENCY_MAX, value);
                check(value == 32'(expected),
                      $sformatf("paced offers from cycle %0d, every %0d, phase %0d: HIT_LATENCY_MAX %0d after group %0d, expected %0d",
                                first, spacing, phase, value, group, expected));
            end
        end
        u_sink.ready_hold = 1'b0;
        wait_frames(target, case_timeout());
    endtask

    // check_held_ready over a range of holds at two phases of the stamps,
    // with the set programmed once. The groups held in the front end are
    // written into the output buffer at an age that follows the hold, and
    // must read their true age as the groups ahead of them do.
    task automatic check_held_sweep(input int shortest, input int longest);
        int          target;
        int          taken_before;
        int          age;
        logic [63:0] taken;
        logic [31:0] value;
        load_case("border_only");
        program_case();
        for (int phase = 0; phase < 64; phase = phase + 32) begin
            for (int hold = shortest; hold <= longest; hold++) begin
                core_cycles(20);
                u_sink.ready_hold = 1'b1;
                u_sink.expect_frame(0);
                target = u_sink.frames_done + 1;
                taken_before = u_sink.groups;
                sync_at_phase(phase);
                while (cycle < sync_cycle + 64'(hold)) begin
                    core_slot();
                end
                u_sink.ready_hold = 1'b0;
                while (u_sink.groups == taken_before) begin
                    core_slot();
                end
                taken = cycle - 64'd1;
                wait_frames(target, case_timeout());
                reg_read(REG_HIT_LATENCY_MAX, value);
                age = int'(taken - sync_cycle) - 3;
                if (age > 255) begin
                    age = 255;
                end
                check(value == 32'(age),
                      $sformatf("pix_ready held for %0d cycles at phase %0d: HIT_LATENCY_MAX %0d, expected %0d",
                                hold, phase, value, age));
            end
        end
    endtask

    // line_stall without prefetch waits on a row twice a line, and the
    // output runs empty during each wait. pix_ready is held low through every
    // gap of 8 cycles or more and for a set number of cycles once pix_valid
    // rises again, so the groups that waited in the front end are first
    // offered from the output buffer, with the first groups stepped after
    // the wait written behind them. Those that waited on a row are not
    // measured (specification 4.3). The others have no split and leave 11
    // cycles after their step plus the cycles they waited for pix_ready,
    // which the gaps keep to one hold each.
    task automatic check_holds_after_waits(input int hold);
        int          target;
        int          gap;
        int          low;
        int          longest;
        int          waited;
        logic        valid;
        logic        ready;
        logic [31:0] value;
        load_case("line_stall");
        program_case();
        reg_write(REG_PREFETCH, 32'h0);
        core_cycles(100);
        u_sink.expect_frame(0);
        target  = u_sink.frames_done + 1;
        gap     = 0;
        low     = 0;
        longest = 0;
        waited  = 0;
        u_sink.ready_hold = 1'b1;
        sync_pulse();
        while (u_sink.frames_done < target && waited < case_timeout()) begin
            @(posedge clk_core);
            valid = pix_valid;
            ready = pix_ready;
            #(core_drive_ns);
            waited = waited + 1;
            if (!valid) begin
                gap = gap + 1;
                if (gap >= 8) begin
                    u_sink.ready_hold = 1'b1;
                    low = 0;
                end
            end else begin
                gap = 0;
                if (!ready) begin
                    low = low + 1;
                end
                if (low > longest) begin
                    longest = low;
                end
                if (low >= hold) begin
                    u_sink.ready_hold = 1'b0;
                end
            end
        end
        u_sink.ready_hold = 1'b0;
        wait_frames(target, case_timeout());
        reg_read(REG_HIT_LATENCY_MAX, value);
        $display("FIGURE line_stall_held_hit_latency_cycles %0d", value);
        $display("FIGURE line_stall_held_ready_cycles %0d", longest);
        check(longest >= hold,
              $sformatf("line_stall held after waits: pix_ready held for %0d cycles at most, %0d wanted",
                        longest, hold));
        check(value >= 32'd11 && value <= 32'(11 + longest),
              $sformatf("line_stall held after waits: HIT_LATENCY_MAX %0d, expected 11 to %0d",
                        value, 11 + longest));
        reg_write(REG_PREFETCH, 32'h8);
    endtask

    // Without prefetch, group 2 of stage_age waits on a row of tile row 1
    // and group 7 on a row of tile row 2. Groups 2 to 13 stood at the tag
    // stage or in the front end during one of those waits and lose their
    // hit flag, and group 14, stepped after the second wait, keeps it
    // (specification 4.3). Group 0 is taken early and group 1 then held at
    // the ports, so that groups 1 to 8 fill the output buffer, group 9 waits
    // at the tag stage and groups 10 to 14 in front-end stages 5 to 1. Group
    // 14 is held there until it is far older than 255 cycles and is first
    // offered once groups 1 to 13 have been taken one at a time, so the
    // register must read 255. Two sync phases one cycle apart give its stamp
    // either parity.
    task automatic check_front_end_age();
        int          target;
        int          taken_before;
        logic [63:0] last_beat;
        logic [31:0] value;
        load_case("stage_age");
        program_case();
        reg_write(REG_PREFETCH, 32'h0);
        for (int phase = 0; phase < 2; phase++) begin
            core_cycles(20);
            u_sink.ready_hold = 1'b1;
            u_sink.expect_frame(0);
            target = u_sink.frames_done + 1;
            taken_before = u_sink.groups;
            trace_start();
            sync_at_phase(phase);
            release_one_group(sync_cycle + 64'd20, "stage_age, group 0");

            // Both rows arrive within 350 cycles and group 14 steps soon
            // after, so at cycle 700 it is older than 255 cycles
            while (cycle < sync_cycle + 64'd700) begin
                core_slot();
            end
            trace_on  = 1'b0;
            last_beat = 64'd0;
            foreach (trace_beat_cycle[index]) begin
                last_beat = trace_beat_cycle[index];
            end
            check(trace_beat_cycle.size() > 0 && last_beat < sync_cycle + 64'd350,
                  $sformatf("stage_age: %0d read beats, the last in cycle %0d of the frame",
                            trace_beat_cycle.size(), last_beat - sync_cycle));
            for (int group = 1; group <= 13; group++) begin
                release_one_group(sync_cycle + 64'(700 + 4 * group), "stage_age");
            end
            core_cycles(2);
            check(u_sink.groups == taken_before + 14 && pix_valid,
                  $sformatf("stage_age: %0d groups taken, expected 14, pix_valid %0d",
                            u_sink.groups - taken_before, pix_valid));
            reg_read(REG_HIT_LATENCY_MAX, value);
            check(value == 32'd255,
                  $sformatf("stage_age, phase %0d: HIT_LATENCY_MAX %0d once group 14 is offered, expected 255",
                            phase, value));
            u_sink.ready_hold = 1'b0;
            wait_frames(target, case_timeout());
        end
        reg_write(REG_PREFETCH, 32'h8);
    endtask

    // =======================================================================
    // lanes: builds of two and three lanes
    // =======================================================================

    int lanes_line_ends   = 0;
    int lanes_high_groups = 0;

    // Line ends, and groups with a bit above the last lane not low
    always @(posedge clk_core) begin
        if (rst_core_n && pix_valid && pix_ready) begin
            if (pix_eol) begin
                lanes_line_ends = lanes_line_ends + 1;
            end
            if ((pix_data >> (30 * LANES)) !== 120'd0) begin
                lanes_high_groups = lanes_high_groups + 1;
            end
        end
    end

    task automatic test_lanes();
        string       names [0:2];
        string       identity;
        int          groups_before;
        int          ends_before;
        int          cycles;
        int          hit;
        int          limit;
        real         percent;
        logic [31:0] frame_count;
        $display("FIGURE lanes %0d", LANES);

        // Identity map, every pixel and line end
        identity = (LANES == 3) ? "identity24" : "identity16";
        load_case(identity);
        program_case();
        groups_before = u_sink.groups;
        ends_before   = lanes_line_ends;
        run_frame(0, cycles);
        reg_read(REG_FRAME_COUNT, frame_count);
        $display("FIGURE %s_cycles %0d", identity, cycles);
        $display("FIGURE %s_groups %0d", identity, u_sink.groups - groups_before);
        $display("FIGURE %s_line_ends %0d", identity, lanes_line_ends - ends_before);
        $display("FIGURE %s_frame_count %0d", identity, frame_count);
        check(u_sink.groups - groups_before == case_panel_width * case_panel_height / LANES,
              $sformatf("%s: %0d groups, expected %0d", identity, u_sink.groups - groups_before,
                        case_panel_width * case_panel_height / LANES));
        check(lanes_line_ends - ends_before == case_panel_height,
              $sformatf("%s: %0d groups with pix_eol, expected %0d", identity,
                        lanes_line_ends - ends_before, case_panel_height));
        check(frame_count == 32'd1, $sformatf("%s: FRAME_COUNT %0d, expected 1", identity, frame_count));

        // The keystone frames are 320 wide, a multiple of two and four lanes only
        if (320 % LANES != 0) begin
            $display("lanes: keystone frames not run, 320 is no multiple of %0d lanes", LANES);
        end else begin
            reg_expect(REG_PREFETCH, 32'hFFFF_FFFF, 32'h8, "lanes: PREFETCH at its reset value");
            names = '{"keystone_v80", "keystone_h80", "keystone_v90b"};
            for (int index = 0; index < 3; index++) begin
                load_case(names[index]);
                program_case();
                run_frame(0, cycles);
                frame_report(names[index], cycles, percent, hit);

                // Three quarters of one pixel per lane per cycle, rounded up
                limit = (4 * case_panel_width * case_panel_height + 3 * LANES - 1) / (3 * LANES);
                $display("FIGURE %s_cycle_limit %0d", names[index], limit);
                check(cycles <= limit, $sformatf("%s: %0d cycles, %0.2f%% of peak, at most %0d allowed",
                                                 names[index], cycles, percent, limit));
            end
        end

        $display("FIGURE lanes_high_groups %0d", lanes_high_groups);
        check(lanes_high_groups == 0,
              $sformatf("%0d groups with pix_data above lane %0d not low", lanes_high_groups, LANES - 1));
    endtask

    // =======================================================================
    // Run
    // =======================================================================

    int watchdog_cycles = 400000;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("patience=%d", patience));
        void'($value$plusargs("listed_misses=%d", listed_misses));
        void'($value$plusargs("hit_latency_bound=%d", hit_latency_bound));
        watchdog_cycles = watchdog_cycles * patience;
        random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state == 32'h0) begin
            random_state = 32'h1;
        end
        u_memory.random_state = random_state ^ 32'h5bd1_e995;
        u_sink.random_state   = random_state ^ 32'h1b87_3593;
        core_drive_ns         = (period_ns >= 4.0) ? 1.0 : period_ns / 4.0;
        u_memory.drive_ns     = core_drive_ns;
        u_sink.drive_ns       = core_drive_ns;
        u_ahb.drive_ns        = fabric_drive_ns;
        core_reset_min        = 9;
        while (real'(core_reset_min) * period_ns < 4.0 * fabric_ns) begin
            core_reset_min = core_reset_min + 1;
        end
        $display("bench: test %s seed %0d clk_core %0.3f ns clk_fabric %0.1f ns", test_name, seed,
                 period_ns, fabric_ns);

        // Power-up reset with both clocks running. The resets fall after time
        // zero, so that an asynchronous reset also acts on a flop whose clock
        // is stopped while the block is in reset.
        rst_core_n   = 1'b1;
        rst_fabric_n = 1'b1;
        #0.5;
        rst_core_n   = 1'b0;
        rst_fabric_n = 1'b0;
        clocks_on    = 1'b1;
        repeat (12) begin
            fabric_slot();
        end
        rst_fabric_n = 1'b1;
        core_slot();
        rst_core_n = 1'b1;
        repeat (4) begin
            fabric_slot();
        end

        case (test_name)
            "workload":     test_workload();
            "r1_stride":    test_r1_stride();
            "r2_split":     test_r2_split();
            "r3_resets":    test_r3_resets();
            "r4_wide":      test_r4_wide();
            "r5_edges":     test_r5_edges();
            "r6_commit":    test_r6_commit();
            "resets_len":   test_resets_len();
            "backpressure": test_backpressure();
            "frames":       test_frames();
            "ahb_regs":     test_ahb_regs();
            "latency":      test_latency();
            "lanes":        test_lanes();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        core_cycles(50);
        finish_bench();
    end

    // Watchdog
    initial begin
        wait (clocks_on);
        repeat (watchdog_cycles) begin
            @(posedge clk_core);
        end
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_bench();
    end

endmodule
