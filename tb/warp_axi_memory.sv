// ---------------------------------------------------------------------------
// warp_axi_memory.sv  AXI4 read memory model of the source frames
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module warp_axi_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  cycle,

    input  logic         arvalid,
    output logic         arready,
    input  logic [31:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,

    output logic         rvalid,
    input  logic         rready,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast
);

    // =======================================================================
    // Settings
    // =======================================================================

    real         drive_ns       = 1.0;
    int          latency        = 48;
    int          latency_spread = 0;
    int          arready_pct    = 100;
    int          rvalid_pct     = 100;
    int          max_bursts     = 32;
    logic [31:0] random_state   = 32'h1234_5678;

    // Two source frames can be resident, for a set change between frames
    logic        region_on     [0:1] = '{1'b0, 1'b0};
    logic [31:0] region_base   [0:1] = '{32'd0, 32'd0};
    logic [31:0] region_stride [0:1] = '{32'd0, 32'd0};
    logic [31:0] region_width  [0:1] = '{32'd0, 32'd0};
    logic [31:0] region_height [0:1] = '{32'd0, 32'd0};
    logic [31:0] region_kind   [0:1] = '{32'd0, 32'd0};
    logic [31:0] region_seed   [0:1] = '{32'd0, 32'd0};

    // Error responses on the beats in [error_low, error_high)
    logic        error_on   = 1'b0;
    logic [31:0] error_low  = 32'd0;
    logic [31:0] error_high = 32'd0;
    logic [1:0]  error_resp = 2'b10;

    // =======================================================================
    // Statistics and faults
    // =======================================================================

    int          bursts          = 0;
    int          beats           = 0;
    int          error_beats     = 0;
    int          split_bursts    = 0;
    int          boundary_bursts = 0;
    int          outstanding     = 0;
    int          max_outstanding = 0;
    int          discarded       = 0;
    int          faults          = 0;
    string       first_fault     = "";

    function automatic void fault(input string text);
        faults = faults + 1;
        if (faults == 1) begin
            first_fault = text;
        end
        if (faults <= 10) begin
            $display("CHECK FAIL axi cycle %0d: %s", cycle, text);
        end
    endfunction

    function automatic int next_random(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % limit);
    endfunction

    task automatic reset_statistics();
        bursts          = 0;
        beats           = 0;
        error_beats     = 0;
        split_bursts    = 0;
        boundary_bursts = 0;
        max_outstanding = 0;
        discarded       = 0;
    endtask

    task automatic set_region(input int index, input logic [31:0] base, input logic [31:0] stride,
                              input logic [31:0] width, input logic [31:0] height,
                              input logic [31:0] kind, input logic [31:0] seed);
        region_on[index]     = 1'b1;
        region_base[index]   = base;
        region_stride[index] = stride;
        region_width[index]  = width;
        region_height[index] = height;
        region_kind[index]   = kind;
        region_seed[index]   = seed;
    endtask

    // =======================================================================
    // Source image
    // =======================================================================

    function automatic logic [31:0] hash_word(input logic [31:0] x, input logic [31:0] y,
                                              input logic [31:0] seed);
        logic [31:0] h;
        h = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ (seed * 32'hC2B2AE3D);
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        return h;
    endfunction

    function automatic logic [31:0] smooth_word(input logic [31:0] x, input logic [31:0] y,
                                                input logic [31:0] seed);
        logic [9:0] red;
        logic [9:0] green;
        logic [9:0] blue;
        red   = 10'((4 * x + y) % 1024);
        green = 10'((x + 4 * y) % 1024);
        blue  = 10'((x ^ y ^ seed) % 1024);
        return {2'b10, red, green, blue};
    endfunction

    // Region that holds a whole beat, or -1
    function automatic int beat_region(input logic [31:0] address);
        logic [31:0] offset;
        logic [31:0] row;
        logic [31:0] column;
        for (int index = 0; index < 2; index++) begin
            if (region_on[index] && address >= region_base[index] && region_stride[index] != 0) begin
                offset = address - region_base[index];
                row    = offset / region_stride[index];
                column = offset % region_stride[index];
                if (row < region_height[index] && column + 16 <= 4 * region_width[index]) begin
                    return index;
                end
            end
        end
        return -1;
    endfunction

    function automatic logic [127:0] beat_data(input logic [31:0] address);
        int          index;
        logic [31:0] offset;
        logic [31:0] x;
        logic [31:0] y;
        logic [127:0] data;
        index  = beat_region(address);
        data   = '0;
        if (index < 0) begin
            return {4{32'hDEAD_BEEF}};
        end
        offset = address - region_base[index];
        y      = offset / region_stride[index];
        x      = (offset % region_stride[index]) / 4;
        for (int word = 0; word < 4; word++) begin
            if (region_kind[index] == 1) begin
                data[32 * word +: 32] = smooth_word(x + word, y, region_seed[index]);
            end else begin
                data[32 * word +: 32] = hash_word(x + word, y, region_seed[index]);
            end
        end
        return data;
    endfunction

    // =======================================================================
    // Address checks
    // =======================================================================

    function automatic void check_address(input logic [31:0] address, input logic [7:0] length,
                                          input logic [2:0] size, input logic [1:0] burst);
        int          index;
        logic [31:0] column;
        logic [31:0] tile_column;
        logic [31:0] last_column;
        logic [12:0] end_offset;

        if (size != 3'd4) begin
            fault($sformatf("arsize %0d at 0x%08x, expected 4", size, address));
        end
        if (burst != 2'b01) begin
            fault($sformatf("arburst %0d at 0x%08x, expected INCR", burst, address));
        end
        if (length > 8'd2) begin
            fault($sformatf("arlen %0d at 0x%08x, at most 2", length, address));
        end
        if (address[3:0] != 4'd0) begin
            fault($sformatf("araddr 0x%08x not 16-byte aligned", address));
        end

        end_offset = {1'b0, address[11:0]} + 13'(16 * (int'(length) + 1));
        if (end_offset > 13'h1000) begin
            fault($sformatf("burst at 0x%08x of %0d beats crosses 4 KB", address, length + 1));
        end

        for (int beat = 0; beat <= int'(length) && beat < 3; beat++) begin
            if (beat_region(address + 32'(16 * beat)) < 0) begin
                fault($sformatf("beat %0d of burst 0x%08x lies outside the source rows", beat, address));
            end
        end

        // A short burst away from the last tile column must be a 4 KB split
        index = beat_region(address);
        if (index >= 0 && length < 8'd2) begin
            column      = ((address - region_base[index]) % region_stride[index]) / 4;
            tile_column = column / 12;
            last_column = (region_width[index] - 1) / 12;
            if (tile_column != last_column) begin
                split_bursts = split_bursts + 1;
                if (address[11:0] != 12'd0 && end_offset != 13'h1000) begin
                    fault($sformatf("short burst at 0x%08x of %0d beats meets no 4 KB boundary",
                                    address, length + 1));
                end
            end
        end
        if (end_offset == 13'h1000 || address[11:0] == 12'd0) begin
            boundary_bursts = boundary_bursts + 1;
        end
    endfunction

    // =======================================================================
    // Burst queue
    // =======================================================================

    typedef struct packed {
        logic [31:0] address;
        logic [7:0]  length;
        logic [63:0] due;
    } burst_t;

    burst_t      queue [$];
    int          beat_index   = 0;
    logic [63:0] last_due     = 64'd0;

    logic        ar_waiting   = 1'b0;
    logic [31:0] ar_address   = 32'd0;
    logic [7:0]  ar_length    = 8'd0;
    logic [2:0]  ar_size      = 3'd0;
    logic [1:0]  ar_burst     = 2'd0;

    logic         next_arready;
    logic         next_rvalid;
    logic [127:0] next_rdata;
    logic [1:0]   next_rresp;
    logic         next_rlast;
    burst_t       head;
    logic [31:0]  beat_address;
    logic [63:0]  due;

    initial begin
        arready = 1'b0;
        rvalid  = 1'b0;
        rdata   = '0;
        rresp   = 2'b00;
        rlast   = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            // The interconnect drops the beats still owed at a reset
            discarded    = discarded + queue.size();
            queue.delete();
            beat_index   = 0;
            outstanding  = 0;
            ar_waiting   = 1'b0;
            last_due     = cycle;
            #(drive_ns);
            arready = 1'b0;
            rvalid  = 1'b0;
            rlast   = 1'b0;
        end else begin

            // Address channel rules
            if (ar_waiting) begin
                if (!arvalid) begin
                    fault("axi_arvalid fell before axi_arready");
                end else if (araddr != ar_address || arlen != ar_length || arsize != ar_size ||
                             arburst != ar_burst) begin
                    fault($sformatf("read address changed from 0x%08x while waiting", ar_address));
                end
            end
            ar_waiting = arvalid && !arready;
            ar_address = araddr;
            ar_length  = arlen;
            ar_size    = arsize;
            ar_burst   = arburst;

            // Address handshake
            if (arvalid && arready) begin
                check_address(araddr, arlen, arsize, arburst);
                due = cycle + 64'(latency);
                if (latency_spread > 0) begin
                    due = due + 64'(next_random(latency_spread + 1));
                end
                if (due < last_due) begin
                    due = last_due;
                end
                last_due = due;
                queue.push_back('{address: araddr, length: (arlen > 8'd2) ? 8'd2 : arlen, due: due});
                bursts      = bursts + 1;
                outstanding = queue.size();
                if (outstanding > max_outstanding) begin
                    max_outstanding = outstanding;
                end
            end

            // Data handshake
            if (rvalid && rready) begin
                beats = beats + 1;
                if (rlast) begin
                    void'(queue.pop_front());
                    beat_index = 0;
                end else begin
                    beat_index = beat_index + 1;
                end
                outstanding = queue.size();
            end

            // Next beat, held while the master is not ready
            next_rvalid = rvalid && !rready;
            next_rdata  = rdata;
            next_rresp  = rresp;
            next_rlast  = rlast;
            if (!next_rvalid && queue.size() > 0) begin
                head = queue[0];
                if (head.due <= cycle + 1 && (rvalid_pct >= 100 || next_random(100) < rvalid_pct)) begin
                    beat_address = head.address + 32'(16 * beat_index);
                    next_rvalid  = 1'b1;
                    next_rdata   = beat_data(beat_address);
                    next_rlast   = (beat_index == int'(head.length));
                    next_rresp   = 2'b00;
                    if (error_on && beat_address >= error_low && beat_address < error_high) begin
                        next_rresp  = error_resp;
                        error_beats = error_beats + 1;
                    end
                end
            end

            next_arready = (queue.size() < max_bursts) &&
                           (arready_pct >= 100 || next_random(100) < arready_pct);

            #(drive_ns);
            if (rst_n) begin
                arready = next_arready;
                rvalid  = next_rvalid;
                rdata   = next_rvalid ? next_rdata : '0;
                rresp   = next_rvalid ? next_rresp : 2'b00;
                rlast   = next_rvalid && next_rlast;
            end
        end
    end

    // Reset asserted between edges
    always @(negedge rst_n) begin
        arready = 1'b0;
        rvalid  = 1'b0;
        rlast   = 1'b0;
    end

endmodule
