// ---------------------------------------------------------------------------
// warp_stream_sink.sv  Pixel stream sink and checker
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module warp_stream_sink #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [63:0]           cycle,

    input  logic                  pix_valid,
    output logic                  pix_ready,
    input  logic [30*LANES-1:0]   pix_data,
    input  logic                  pix_sof,
    input  logic                  pix_eol
);

    localparam int DEPTH = 262144;

    // =======================================================================
    // Settings
    // =======================================================================

    real         drive_ns     = 1.0;
    int          ready_pct    = 100;
    logic        ready_hold   = 1'b0;
    logic [31:0] random_state = 32'h0BAD_5EED;

    logic [29:0] expected [0:DEPTH-1];
    int          panel_width  = 4;
    int          panel_height = 1;

    // =======================================================================
    // Progress, timing and faults
    // =======================================================================

    int          frame_queue [$];
    int          alternate_frame   = -1;
    int          chosen_frame      = -1;
    int          frame_number      = -1;
    int          position          = 0;
    int          groups            = 0;
    int          frames_done       = 0;
    logic [63:0] first_valid_cycle = 64'd0;
    logic [63:0] last_group_cycle  = 64'd0;
    logic [63:0] line_end_cycle [0:2047];
    int          mismatches        = 0;
    int          faults            = 0;
    string       first_fault       = "";

    function automatic void fault(input string text);
        faults = faults + 1;
        if (faults == 1) begin
            first_fault = text;
        end
        if (faults <= 12) begin
            $display("CHECK FAIL stream cycle %0d: %s", cycle, text);
        end
    endfunction

    function automatic int next_random(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % limit);
    endfunction

    // =======================================================================
    // Control from the test
    // =======================================================================

    task automatic load(input string path, input int width, input int height);
        for (int index = 0; index < DEPTH; index++) begin
            expected[index] = 30'h0;
        end
        $readmemh(path, expected);
        panel_width  = width;
        panel_height = height;
        frame_queue.delete();
        alternate_frame = -1;
        frame_number    = -1;
        position        = 0;
    endtask

    // Frame of the expected file that the next frame must match
    task automatic expect_frame(input int number);
        frame_queue.push_back(number);
    endtask

    // Next frame may match either of two frames, decided by its first group
    task automatic expect_either(input int number, input int other);
        frame_queue.push_back(number);
        alternate_frame = other;
    endtask

    function automatic logic group_matches(input int number);
        int base;
        base = number * panel_width * panel_height;
        for (int lane = 0; lane < LANES; lane++) begin
            if (pix_data[30 * lane +: 30] !== expected[base + lane]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Forget a frame that a core reset abandoned
    task automatic abandon();
        frame_queue.delete();
        alternate_frame = -1;
        frame_number = -1;
        position     = 0;
    endtask

    function automatic int frames_waiting();
        return frame_queue.size() + ((frame_number >= 0) ? 1 : 0);
    endfunction

    // =======================================================================
    // Stream rules
    // =======================================================================

    logic         held       = 1'b0;
    logic [119:0] held_data  = '0;
    logic         held_sof   = 1'b0;
    logic         held_eol   = 1'b0;
    logic         next_ready;
    logic         offered    = 1'b0;

    initial begin
        pix_ready = 1'b0;
    end

    always @(negedge rst_n) begin
        held    = 1'b0;
        offered = 1'b0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (held) begin
                if (!pix_valid) begin
                    fault("pix_valid fell before pix_ready");
                end else if (pix_data != held_data[30*LANES-1:0] || pix_sof != held_sof ||
                             pix_eol != held_eol) begin
                    fault("pix_data changed while pix_valid waited for pix_ready");
                end
            end
            held      = pix_valid && !pix_ready;
            held_data = 120'(pix_data);
            held_sof  = pix_sof;
            held_eol  = pix_eol;

            if (pix_valid && !offered) begin
                offered = 1'b1;
                if (frame_number < 0 && frame_queue.size() > 0 && position == 0) begin
                    first_valid_cycle = cycle;
                end
            end

            if (pix_valid && pix_ready) begin
                offered = 1'b0;
                take_group();
            end
        end else begin
            held    = 1'b0;
            offered = 1'b0;
        end

        next_ready = !ready_hold && ((ready_pct >= 100) || (next_random(100) < ready_pct));
        #(drive_ns);
        pix_ready = next_ready;
    end

    // =======================================================================
    // Group check
    // =======================================================================

    function automatic void take_group();
        int          base;
        int          line;
        logic [29:0] want;
        logic [29:0] got;

        groups = groups + 1;
        if (frame_number < 0) begin
            if (frame_queue.size() == 0) begin
                fault($sformatf("group with no frame expected (sof %0d)", pix_sof));
                return;
            end
            frame_number = frame_queue.pop_front();
            position     = 0;
            if (alternate_frame >= 0 && !group_matches(frame_number) && group_matches(alternate_frame)) begin
                frame_number = alternate_frame;
            end
            alternate_frame = -1;
            chosen_frame    = frame_number;
        end

        base = frame_number * panel_width * panel_height + position;
        line = position / panel_width;

        if (pix_sof != (position == 0)) begin
            fault($sformatf("pix_sof %0d at frame %0d pixel %0d", pix_sof, frame_number, position));
        end
        if (pix_eol != (((position + LANES) % panel_width) == 0)) begin
            fault($sformatf("pix_eol %0d at frame %0d pixel %0d", pix_eol, frame_number, position));
        end

        for (int lane = 0; lane < LANES; lane++) begin
            want = expected[base + lane];
            got  = pix_data[30 * lane +: 30];
            if (got !== want) begin
                mismatches = mismatches + 1;
                fault($sformatf("frame %0d pixel (%0d, %0d) lane %0d: got %08x expected %08x",
                                frame_number, (position + lane) % panel_width, line, lane, got, want));
            end
        end

        position = position + LANES;
        if (position % panel_width == 0 && line < 2048) begin
            line_end_cycle[line] = cycle;
        end
        if (position == panel_width * panel_height) begin
            last_group_cycle = cycle;
            frames_done      = frames_done + 1;
            frame_number     = -1;
            position         = 0;
        end
    endfunction

endmodule
