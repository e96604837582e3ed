// Sequencer: walks the pixels of a strip group by group and issues one slot
// per group on a 16-cycle boundary. Pixel (r, c) with c > 0 gives depthwise
// output (r-1, c-1), and the first pixel of a row gives the last output of
// the row two above, so after the last input row the sequencer adds a row of
// internal pixels and one more to finish the strip. For a one-strip job the
// first rows of pass 2 take the place of those internal pixels, which keeps
// the two passes one stream. A pixel starts only when its input is there,
// the gate is ready for it and the output queue has room for its beats, and
// once started it never stalls.

module sequencer
    import peipus_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,

    input  logic                       job_start,
    input  logic [5:0]                 input_channels,
    input  logic [5:0]                 output_channels,
    input  logic [3:0]                 groups,
    input  logic [15:0]                height,
    input  logic [7:0]                 strips,

    input  logic                       strip_pending,
    input  logic                       strip_pass,
    input  logic [7:0]                 strip_index,
    input  logic [4:0]                 strip_width,
    output logic                       strip_take,
    input  logic [1:0]                 pixel_valid,
    output logic                       pixel_release,
    output logic                       release_buffer,
    input  logic                       stop_merge,

    input  logic                       gate_done,
    input  logic                       gate_busy,
    input  logic                       records_valid,
    output logic                       gate_start,
    output logic                       reload_request,

    input  logic                       beat_taken,

    output logic                       issue,
    output slot_t                      next_slot,
    output slot_t                      drain_slot,
    output slot_t                      depthwise_slot,
    output slot_t                      requant_slot,
    output slot_t                      pool_slot,
    output logic [SCHEDULE_LENGTH-1:0] schedule,
    output logic                       idle
);

    // Job constants
    logic [16:0] rows_1_q;
    logic [16:0] rows_2_q;
    logic [16:0] double_rows_q;
    logic [16:0] double_rows_1_q;
    logic        first_long;
    logic        second_long;
    logic        double_beats;

    always_ff @(posedge clk) begin
        rows_1_q <= 17'(height) + 17'd1;
        rows_2_q <= 17'(height) + 17'd2;
        double_rows_q <= {height, 1'b0};
        double_rows_1_q <= {height, 1'b1};
    end

    assign first_long = input_channels > 6'd16;
    assign second_long = input_channels > 6'd16 || output_channels > 6'd16;
    assign double_beats = output_channels > 6'd16;

    // Run state: one strip, or a one-strip pass 1 merged with its pass 2
    logic        run_q;
    logic        merged_q;
    logic        decided_q;
    logic        run_pass_q;
    logic        run_last_strip_q;
    logic        first_column_q;
    logic [4:0]  last_column_q;
    logic [4:0]  width_q;
    logic [16:0] row_q;
    logic [3:0]  column_q;
    logic [2:0]  group_q;
    logic        buffer_q;
    logic        run_start;

    // Row of the candidate pixel against the strip rows. The flags of the
    // next row are ready before the row moves on, so the issue decision
    // starts from registers.
    typedef struct packed {
        logic ge_1;
        logic ge_2;
        logic eq_1;
        logic eq_2;
        logic eq_h;
        logic eq_h1;
        logic eq_h2;
        logic eq_2h;
        logic eq_2h1;
        logic gt_h;
        logic gt_h1;
        logic lt_h;
        logic lt_2h;
    } row_flags_t;

    function automatic row_flags_t flags_of(input logic [16:0] row);
        row_flags_t flags;
        flags.ge_1 = row != 17'd0;
        flags.ge_2 = row > 17'd1;
        flags.eq_1 = row == 17'd1;
        flags.eq_2 = row == 17'd2;
        flags.eq_h = row == 17'(height);
        flags.eq_h1 = row == rows_1_q;
        flags.eq_h2 = row == rows_2_q;
        flags.eq_2h = row == double_rows_q;
        flags.eq_2h1 = row == double_rows_1_q;
        flags.gt_h = row > 17'(height);
        flags.gt_h1 = row > rows_1_q;
        flags.lt_h = row < 17'(height);
        flags.lt_2h = row < double_rows_q;
        return flags;
    endfunction

    row_flags_t row_flags_q;
    row_flags_t next_row_flags_q;
    logic       row_ge_1;
    logic       row_ge_2;
    logic       row_eq_1;
    logic       row_eq_2;
    logic       row_eq_h;
    logic       row_eq_h1;
    logic       row_eq_h2;
    logic       row_eq_2h;
    logic       row_eq_2h1;
    logic       row_gt_h;
    logic       row_gt_h1;
    logic       row_lt_h;
    logic       row_lt_2h;

    // A run can decide its first pixel in the cycle after it starts, so the
    // start loads row 1's flags itself.
    always_ff @(posedge clk) begin
        if (run_start) begin
            next_row_flags_q <= flags_of(17'd1);
        end else begin
            next_row_flags_q <= flags_of(row_q + 17'd1);
        end
    end

    assign row_ge_1 = row_flags_q.ge_1;
    assign row_ge_2 = row_flags_q.ge_2;
    assign row_eq_1 = row_flags_q.eq_1;
    assign row_eq_2 = row_flags_q.eq_2;
    assign row_eq_h = row_flags_q.eq_h;
    assign row_eq_h1 = row_flags_q.eq_h1;
    assign row_eq_h2 = row_flags_q.eq_h2;
    assign row_eq_2h = row_flags_q.eq_2h;
    assign row_eq_2h1 = row_flags_q.eq_2h1;
    assign row_gt_h = row_flags_q.gt_h;
    assign row_gt_h1 = row_flags_q.gt_h1;
    assign row_lt_h = row_flags_q.lt_h;
    assign row_lt_2h = row_flags_q.lt_2h;

    // Descriptor of the candidate slot
    logic       first_pixel_column;
    logic       output_exists;
    logic       second_section;
    logic       output_top;
    logic       output_bottom;
    logic [4:0] window_column;
    logic [4:0] output_column;
    logic       output_column_valid;
    logic       source_real;
    logic       source_second;
    logic       final_pixel;
    logic       merge_point;
    logic       pixel_start;
    logic       last_group;
    slot_t      candidate;

    always_comb begin
        first_pixel_column = column_q == 4'd0;
        if (first_pixel_column) begin
            output_exists = row_ge_2;
            second_section = row_gt_h1;
            output_top = second_section ? row_eq_h2 : row_eq_2;
            output_bottom = second_section ? row_eq_2h1 : row_eq_h1;
            window_column = width_q;
        end else begin
            output_exists = row_ge_1;
            second_section = row_gt_h;
            output_top = second_section ? row_eq_h1 : row_eq_1;
            output_bottom = second_section ? row_eq_2h : row_eq_h;
            window_column = {1'b0, column_q};
        end
        output_column = window_column - 5'd1;
        output_column_valid = output_column >= 5'(first_column_q) && output_column < last_column_q;
        source_real = row_lt_h || (merged_q && row_lt_2h);
        source_second = merged_q && !row_lt_h;
        final_pixel = merged_q ? row_eq_2h1 : row_eq_h1;
        merge_point = !merged_q && !run_pass_q && strips == 8'd1 && row_eq_h && first_pixel_column;
        pixel_start = group_q == 3'd0;
        last_group = 4'(group_q) == groups - 4'd1;

        candidate.valid = 1'b1;
        candidate.compute = source_real;
        candidate.buffer = buffer_q;
        candidate.group = group_q;
        candidate.first_group = pixel_start;
        candidate.last_group = last_group;
        candidate.row_parity = row_q[0] ^ first_pixel_column;
        candidate.column = window_column;
        candidate.row_valid = {!output_bottom, 1'b1, !output_top};
        candidate.column_valid = {!first_pixel_column, 1'b1, window_column > 5'd1};
        candidate.write_first = first_pixel_column;
        candidate.write_second = window_column > 5'd1;
        candidate.output_valid = output_exists && output_column_valid;
        candidate.output_pass = second_section || run_pass_q;
        candidate.output_last = candidate.output_pass && output_bottom && output_column == last_column_q - 5'd1;
    end

    // Slot timing: a free 16-cycle phase, decisions at phase 14
    logic [3:0] phase_q;
    logic       extend_q;
    logic       decide;
    logic       boundary;
    logic       issue_q;
    logic       long_q;
    slot_t      next_q;
    slot_t      expansion_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase_q <= '0;
        end else begin
            phase_q <= phase_q + 4'd1;
        end
    end

    assign decide = phase_q == 4'd14 && !extend_q;
    assign boundary = phase_q == 4'd15 && !extend_q;

    // Issue conditions
    localparam int CREDIT_BITS = $clog2(OUTPUT_ENTRIES + 1);

    logic [CREDIT_BITS-1:0] credits_q;
    logic       pass_1_issued_q;
    logic       gate_hold;
    logic       second_output;
    logic       input_ready;
    logic       output_ready;
    logic       can_issue;

    assign gate_hold = pass_1_issued_q && !gate_done;
    assign second_output = candidate.output_valid && candidate.output_pass;
    assign input_ready = !source_real || pixel_valid[buffer_q];
    assign output_ready = !second_output || (records_valid && credits_q >= (double_beats ? CREDIT_BITS'(2) : CREDIT_BITS'(1)));
    assign can_issue = run_q && !(merge_point && !decided_q)
                    && (!pixel_start || (input_ready && !gate_hold && output_ready));

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_q <= 1'b0;
        end else begin
            issue_q <= decide && can_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (decide) begin
            next_q <= candidate;
            long_q <= source_second ? second_long : (run_pass_q ? second_long : first_long);
        end
    end

    assign issue = issue_q;
    assign next_slot = next_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            extend_q <= 1'b0;
            expansion_q <= '0;
            drain_slot <= '0;
            schedule <= '0;
        end else begin
            if (boundary) begin
                expansion_q <= issue_q ? next_q : '0;
                drain_slot <= expansion_q;
                extend_q <= issue_q && long_q;
            end else if (phase_q == 4'd15) begin
                extend_q <= 1'b0;
            end
            schedule <= {schedule[SCHEDULE_LENGTH-2:0], boundary && expansion_q.valid};
        end
    end

    // Descriptor hand-over down the pipeline
    always_ff @(posedge clk) begin
        if (reset) begin
            depthwise_slot <= '0;
            requant_slot <= '0;
            pool_slot <= '0;
        end else begin
            if (schedule[9]) begin
                depthwise_slot <= drain_slot;
            end
            if (schedule[25]) begin
                requant_slot <= depthwise_slot;
            end
            if (schedule[29]) begin
                pool_slot <= requant_slot;
            end
        end
    end

    // The pixel buffer is free once the last group of its pixel ends
    assign pixel_release = boundary && expansion_q.compute && expansion_q.last_group;
    assign release_buffer = expansion_q.buffer;

    // Walk the strip
    logic merge_take;
    logic advance;

    assign run_start = !run_q && strip_pending;
    assign merge_take = run_q && merge_point && !decided_q && strip_pending && strip_pass
                     && strip_index == 8'd0 && strip_width == width_q;
    assign strip_take = run_start || merge_take;
    assign advance = decide && can_issue;

    always_ff @(posedge clk) begin
        if (reset) begin
            run_q <= 1'b0;
            merged_q <= 1'b0;
            decided_q <= 1'b0;
            buffer_q <= 1'b0;
        end else if (run_start) begin
            run_q <= 1'b1;
            merged_q <= 1'b0;
            decided_q <= 1'b0;
        end else begin
            if (merge_point && !decided_q && (strip_pending || stop_merge)) begin
                decided_q <= 1'b1;
                merged_q <= merge_take;
            end
            if (advance && last_group) begin
                if (source_real) begin
                    buffer_q <= !buffer_q;
                end
                if (final_pixel) begin
                    run_q <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (run_start) begin
            run_pass_q <= strip_pass;
            run_last_strip_q <= strip_index == strips - 8'd1;
            first_column_q <= strip_index != 8'd0;
            last_column_q <= (strip_index == strips - 8'd1) ? strip_width : strip_width - 5'd1;
            width_q <= strip_width;
            row_q <= '0;
            row_flags_q <= flags_of(17'd0);
            column_q <= '0;
            group_q <= '0;
        end else if (advance) begin
            if (last_group) begin
                group_q <= '0;
                if (5'(column_q) == width_q - 5'd1 || final_pixel) begin
                    column_q <= '0;
                    row_q <= row_q + 17'd1;
                    row_flags_q <= next_row_flags_q;
                end else begin
                    column_q <= column_q + 4'd1;
                end
            end else begin
                group_q <= group_q + 3'd1;
            end
        end
    end

    // Pass 1 is fully issued with the last pixel of the last pass-1 strip
    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            pass_1_issued_q <= 1'b0;
        end else if (advance && last_group && !run_pass_q && run_last_strip_q
                     && row_eq_h1 && first_pixel_column) begin
            pass_1_issued_q <= 1'b1;
        end
    end

    // Output credits: one per queue entry, taken for every beat a pixel will send
    always_ff @(posedge clk) begin
        if (reset) begin
            credits_q <= CREDIT_BITS'(OUTPUT_ENTRIES);
        end else begin
            credits_q <= credits_q + CREDIT_BITS'(beat_taken)
                       - ((advance && pixel_start && second_output) ? (double_beats ? CREDIT_BITS'(2) : CREDIT_BITS'(1)) : '0);
        end
    end

    // Pipeline occupancy after the last issue, counted from the decision so
    // that the end of a run never looks idle
    localparam int POOL_DRAIN = 84;
    localparam int OUTPUT_DRAIN = 150;

    logic [7:0] pool_busy_q;
    logic [7:0] output_busy_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            pool_busy_q <= '0;
            output_busy_q <= '0;
        end else if (advance) begin
            pool_busy_q <= 8'(POOL_DRAIN);
            output_busy_q <= 8'(OUTPUT_DRAIN);
        end else begin
            if (pool_busy_q != 8'd0) begin
                pool_busy_q <= pool_busy_q - 8'd1;
            end
            if (output_busy_q != 8'd0) begin
                output_busy_q <= output_busy_q - 8'd1;
            end
        end
    end

    logic gate_start_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            gate_start_q <= 1'b0;
        end else begin
            gate_start_q <= gate_hold && !gate_busy && !gate_start_q && pool_busy_q == 8'd0;
        end
    end

    assign gate_start = gate_start_q;
    assign reload_request = run_q && pixel_start && second_output && gate_done && !records_valid && !gate_busy;
    assign idle = !run_q && output_busy_q == 8'd0 && !gate_busy && !gate_hold && !gate_start_q;

endmodule
