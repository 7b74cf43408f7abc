// ---------------------------------------------------------------------------
// tb_scan_shift.sv  Shift test through every scan chain of a netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_scan_shift;

    localparam int      CHAINS  = 8;
    localparam int      PATTERN = 128;
    localparam realtime PERIOD  = 40.0;

    // Chain lengths in flops, from the chain file
    int length [CHAINS];
    int longest;
    int cycles;

    bit   pattern  [CHAINS][PATTERN];
    logic observed [CHAINS][];

    logic       tester_clock;
    logic [7:0] scan_in;
    wire  [7:0] scan_out;

    // =======================================================================
    // Block in shift mode
    // =======================================================================

    // Both clock ports from one tester clock, resets held inactive
    olearia_warp dut (
        .clk_core      (tester_clock),
        .rst_core_n    (1'b1),
        .clk_fabric    (tester_clock),
        .rst_fabric_n  (1'b1),
        .axi_arvalid   (),
        .axi_arready   (1'b0),
        .axi_araddr    (),
        .axi_arlen     (),
        .axi_arsize    (),
        .axi_arburst   (),
        .axi_rvalid    (1'b0),
        .axi_rready    (),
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
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .pix_valid     (),
        .pix_ready     (1'b0),
        .pix_data      (),
        .pix_sof       (),
        .pix_eol       (),
        .sync_frame    (1'b0),
        .sync_line     (1'b0),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    initial begin
        tester_clock = 1'b0;
        forever #(PERIOD / 2) tester_clock = ~tester_clock;
    end

    // =======================================================================
    // Patterns
    // =======================================================================

    // Alternating bits, a walking one, a walking zero, then a pseudo-random
    // tail that differs between chains, so that a chain fed from the wrong
    // scan_in or read at the wrong scan_out is seen too
    function automatic void make_pattern(int chain);
        logic [15:0] lfsr;
        lfsr = 16'hace1 ^ (16'(chain + 1) * 16'h1f35);
        for (int index = 0; index < PATTERN; index++) begin
            if (index < 16)
                pattern[chain][index] = index[0];
            else if (index < 33)
                pattern[chain][index] = (index == 24);
            else if (index < 50)
                pattern[chain][index] = (index != 41);
            else begin
                pattern[chain][index] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
        end
    endfunction

    // Pattern seen at a chain's output after this many cycles, or -1
    function automatic int matching_delay(int chain);
        for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
            int index;
            for (index = 0; index < PATTERN; index++)
                if (observed[chain][delay + index] !== logic'(pattern[chain][index]))
                    break;
            if (index == PATTERN)
                return delay;
        end
        return -1;
    endfunction

    // =======================================================================
    // Shift
    // =======================================================================

    initial begin
        int failed;
        int flops;
        string failures;
        string design_name;

        if (!$value$plusargs("design=%s", design_name))
            design_name = "netlist";

        longest = 0;
        flops   = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "FAIL scan-shift no length for chain %0d", chain);
            longest = (length[chain] > longest) ? length[chain] : longest;
            flops += length[chain];
            make_pattern(chain);
        end
        cycles = longest + PATTERN;
        for (int chain = 0; chain < CHAINS; chain++)
            observed[chain] = new[cycles];

        // The input changes a quarter period after the rising edge and the
        // output is sampled a quarter period before the next one
        scan_in = 8'd0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge tester_clock);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
            #(PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++)
                observed[chain][cycle] = scan_out[chain];
        end

        // Bit n of the pattern enters in cycle n and must leave in cycle
        // n + length
        failed = 0;
        failures = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int first;
            int delay;
            wrong = 0;
            first = -1;
            for (int index = 0; index < PATTERN; index++)
                if (observed[chain][length[chain] + index] !== logic'(pattern[chain][index])) begin
                    wrong++;
                    if (first < 0)
                        first = index;
                end
            if (wrong > 0) begin
                delay = matching_delay(chain);
                $display("chain %0d: %0d of %0d bits wrong from bit %0d (got %b), %s, expected after %0d",
                         chain, wrong, PATTERN, first, observed[chain][length[chain] + first],
                         (delay < 0) ? "pattern seen at no delay" : $sformatf("pattern seen after %0d cycles", delay),
                         length[chain]);
                failures = {failures, (failed > 0) ? ", " : "", $sformatf("%0d", chain)};
                failed++;
            end
        end

        if (failed == 0)
            $display("PASS scan-shift %s: %0d chains of %0d flops, %0d-bit pattern at every scan_out after exactly its chain's length (%0d cycles)",
                     design_name, CHAINS, flops, PATTERN, cycles);
        else
            $error("FAIL scan-shift %s: chain %s of %0d broken or of the wrong length", design_name, failures, CHAINS);
        $finish;
    end

endmodule
