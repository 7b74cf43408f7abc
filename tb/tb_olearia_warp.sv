// ---------------------------------------------------------------------------
// tb_olearia_warp.sv  Self-checking top-level testbench of Olearia-WARP
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_olearia_warp;

    // The block is built at its default lane count, never overridden here
    localparam int LANES = 4;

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
    logic [30*LANES-1:0]  pix_data;
    logic                 pix_sof;
    logic                 pix_eol;

    logic         sync_frame = 1'b0;
    logic         sync_line  = 1'b0;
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
        .scan_mode     (1'b0),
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
        .pix_data  (pix_data),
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

    task automatic test_workload();
        string names [0:2];
        int    cycles;
        int    hit;
        int    window;
        int    limit;
        int    total;
        int    max_hit;
        real   percent;
        real   min_percent;
        names       = '{"keystone_v80", "keystone_h80", "keystone_v90b"};
        min_percent = 1000.0;
        max_hit     = 0;
        total       = 0;
        for (int index = 0; index < 3; index++) begin
            load_case(names[index]);
            program_case();
            run_frame(0, cycles);
            frame_report(names[index], cycles, percent, hit);

            // Each frame is held to 14 and to the model's latency with every
            // tile resident, 11 plus its split cycles in seven groups
            window = case_figure("most extra cycles in 7 groups");
            limit  = case_figure("hit latency, tiles resident");
            if (limit > 14) begin
                limit = 14;
            end
            $display("FIGURE %s_split_cycles_in_7_groups %0d", names[index], window);
            $display("FIGURE %s_hit_latency_limit %0d", names[index], limit);
            check(hit > 0, $sformatf("%s: no hit group was measured", names[index]));
            check(hit <= limit, $sformatf("%s: hit latency %0d cycles, at most %0d allowed",
                                          names[index], hit, limit));
            check(percent >= 75.0, $sformatf("%s: %0d cycles, %0.2f%% of peak, at least 75%% required",
                                             names[index], cycles, percent));
            if (percent < min_percent) begin
                min_percent = percent;
            end
            if (hit > max_hit) begin
                max_hit = hit;
            end
            total = total + cycles;
        end
        $display("FIGURE axi_max_outstanding %0d", u_memory.max_outstanding);
        $display("FIGURE cycles %0d", total);
        $display("FIGURE sustained_pct %0.2f", min_percent);
        $display("FIGURE hit_latency_cycles %0d", max_hit);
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

        // Tile row k + 2 takes the slots of tile row k. A tile is replaced only
        // after its last line, so no row is read twice, and once line 16 has
        // left every tile of a new tile row is prefetched in time.
        wide_frame("wide384", misses, repeats);
        check(misses == 0,
              $sformatf("wide384: %0d demand requests after line 16, where every tile is prefetched", misses));
        check(repeats == 0, $sformatf("wide384: %0d tile rows read twice", repeats));

        wide_frame("slow384", misses, repeats);
        check(repeats == 0, $sformatf("slow384: %0d tile rows read twice", repeats));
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
        real         span;
        real         start;

        transfer_span(span);
        steps     = int'((span + 8.0 * fabric_ns) / period_ns) + 1;
        dropped   = 0;
        landed    = 0;
        was_taken = 1'b0;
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
            reg_write(REG_COEF_A, 32'h0F0F_0000 + 32'(step));
            reg_expect(REG_COEF_A, 32'hFFFF_FFFF, 32'h0F0F_0000 + 32'(step), "write after a fabric reset");
        end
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
        check_held_ready(200);
        check_held_ready(400);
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

    // =======================================================================
    // Run
    // =======================================================================

    int watchdog_cycles = 400000;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("patience=%d", patience));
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
