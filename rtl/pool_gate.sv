// Pooling and gate unit. In pass 1 every depthwise output is added into a
// partial sum per channel, kept in a ring of 10-bit entries, and each channel
// is flushed into its pooled sum in u_pool_scale every fourth output pixel,
// staggered by lane so that four lanes flush per group. After pass 1 the gate
// runs alone on the projection lanes: means, reduce, ReLU, expand and the
// scales written back to u_pool_scale. In pass 2 it scales the depthwise
// outputs into projection operands and drives the projection lanes, their
// drain and the projection requantizer, whose Rproj records it keeps in a
// ring of flops loaded at the gate and after any LOAD.

module pool_gate
    import peipus_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_enable,

    input  logic                       job_start,
    input  logic [7:0]                 expanded_channels,
    input  logic [3:0]                 groups,
    input  logic [5:0]                 output_channels,
    input  logic [5:0]                 reduced_channels,
    input  record_t                    pool_record,

    // Each unit reads its own offsets of the schedule and fields of the slots
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCHEDULE_LENGTH-1:0] schedule,
    input  slot_t                      requant_slot,
    input  slot_t                      pool_slot,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic signed [7:0]          depthwise_result,
    input  logic                       depthwise_valid,
    input  logic [3:0]                 depthwise_lane,

    input  logic                       gate_start,
    input  logic                       reload_request,
    input  logic                       load_accepted,
    output logic                       gate_busy,
    output logic                       gate_done,
    output logic                       records_valid,

    output logic                       pool_enable,
    output logic                       pool_write,
    output logic [7:0]                 pool_address,
    output logic [31:0]                pool_write_data,
    input  logic [31:0]                pool_read_data,

    output logic                       gate_read,
    output logic [7:0]                 gate_read_address,
    input  logic [125:0]               depthwise_data,

    output logic                       reduce_enable,
    output logic [7:0]                 reduce_address,
    input  logic [127:0]               reduce_data,
    output logic                       expand_enable,
    output logic [7:0]                 expand_address,
    input  logic [127:0]               expand_data,

    output logic                       projection_enable,
    output logic [7:0]                 projection_address,

    output logic                       projection_active,
    output logic [7:0]                 operand,
    output logic                       operand_valid,
    output logic                       operand_first,
    output logic                       operand_high,
    output logic                       operand_replay,
    output logic                       gate_weights,
    output logic [127:0]               gate_weight_data,
    output logic                       result_load,
    output logic [4:0]                 drain_select,
    input  logic signed [31:0]         drain_result,

    output logic signed [31:0]         requant_accumulator,
    output record_t                    requant_record,
    output logic                       requant_relu,
    output logic                       requant_clamp,
    input  logic signed [8:0]          requant_result,

    output logic                       packer_valid,
    output logic [4:0]                 packer_index,
    output logic                       packer_last
);

    typedef enum logic [1:0] {
        KIND_OUTPUT,
        KIND_MEAN,
        KIND_REDUCE,
        KIND_EXPAND
    } kind_t;

    // Job shape
    logic       projection_double;
    logic       reduce_double;
    logic [6:0] last_channel;

    assign projection_double = output_channels > 6'd16;
    assign reduce_double = reduced_channels > 6'd16;
    assign last_channel = {groups[2:0] - 3'd1, 4'd15};

    // Output pixels pooled so far, modulo 4 and saturating at 5
    logic [1:0] pixel_phase_q;
    logic [2:0] pixel_count_q;

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            pixel_phase_q <= '0;
            pixel_count_q <= '0;
        end else if (schedule[45] && pool_slot.valid && pool_slot.output_valid
                     && !pool_slot.output_pass && pool_slot.last_group) begin
            pixel_phase_q <= pixel_phase_q + 2'd1;
            if (pixel_count_q != 3'd5) begin
                pixel_count_q <= pixel_count_q + 3'd1;
            end
        end
    end

    // Lane pipeline of a slot: issue at 30 + j, depthwise result at 32 + j, operand at 33 + j
    typedef struct packed {
        logic       valid;
        logic       pool;
        logic       scale;
        logic       flush;
        logic       load;
        logic       first_flush;
        logic [6:0] channel;
        logic       channel_valid;
        logic       first;
        logic       last;
        logic       tail;
    } lane_t;

    logic       issue_q;
    logic [3:0] issue_lane_q;
    lane_t      issue;
    lane_t      lane_1_q;
    lane_t      lane_2_q;
    // The last stage needs only the operand fields
    /* verilator lint_off UNUSEDSIGNAL */
    lane_t      lane_3_q;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_q <= 1'b0;
        end else if (schedule[29]) begin
            issue_q <= 1'b1;
        end else if (issue_lane_q == 4'd15) begin
            issue_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (schedule[29]) begin
            issue_lane_q <= '0;
        end else if (issue_q) begin
            issue_lane_q <= issue_lane_q + 4'd1;
        end
    end

    always_comb begin
        issue.valid = issue_q && pool_slot.valid && pool_slot.output_valid;
        issue.pool = issue.valid && !pool_slot.output_pass;
        issue.scale = issue.valid && pool_slot.output_pass;
        issue.load = pixel_count_q == 3'd0;
        issue.flush = issue.pool && !issue.load && issue_lane_q[1:0] == pixel_phase_q;
        issue.first_flush = pixel_count_q <= 3'd4;
        issue.channel = {pool_slot.group, issue_lane_q};
        issue.channel_valid = 8'(issue.channel) < expanded_channels;
        issue.first = pool_slot.first_group && issue_lane_q == 4'd0;
        issue.last = pool_slot.last_group && issue_lane_q == 4'd15;
        issue.tail = pool_slot.output_last;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lane_1_q <= '0;
            lane_2_q <= '0;
            lane_3_q <= '0;
        end else begin
            lane_1_q <= issue;
            lane_2_q <= lane_1_q;
            lane_3_q <= lane_2_q;
        end
    end

    // Checks hold from the first reset on, and an unknown state before it is not judged
    depthwise_aligned : assert property (@(posedge clk) disable iff (reset !== 1'b0 || $isunknown(lane_2_q.valid))
        lane_2_q.valid |-> depthwise_valid && depthwise_lane == lane_2_q.channel[3:0]);

    // Pooling partials, one 10-bit entry per channel
    logic               partial_clock;
    logic               partial_shift;
    logic               mean_step;
    logic [9:0]         partial_q [128];
    logic [9:0]         partial_tail;
    logic [9:0]         partial_next;
    logic signed [9:0]  depthwise_wide;

    assign depthwise_wide = 10'(depthwise_result);
    assign partial_tail = partial_q[{groups[2:0] - 3'd1, 4'd15}];
    assign partial_shift = lane_2_q.pool || mean_step;

    always_comb begin
        if (lane_2_q.load || lane_2_q.flush) begin
            partial_next = depthwise_wide;
        end else begin
            partial_next = partial_tail + depthwise_wide;
        end
    end

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (partial_shift),
        .scan_enable (scan_enable),
        .gated_clk   (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
        partial_q[0] <= partial_next;
        for (int i = 1; i < 128; i++) begin
            partial_q[i] <= partial_q[i - 1];
        end
    end

    logic [31:0] flush_sum;

    assign flush_sum = (lane_2_q.first_flush ? 32'd0 : pool_read_data) + 32'($signed(partial_tail));

    // Scale words and the scaled operand
    logic [26:0]        scale_hold_q;
    logic [3:0]         scale_lane;
    logic [1:0]         scale_field;
    logic [8:0]         scale;
    logic signed [16:0] scaled_q;
    logic [7:0]         rounded;

    always_ff @(posedge clk) begin
        if (schedule[31] || schedule[34] || schedule[37] || schedule[40] || schedule[43] || schedule[45]) begin
            scale_hold_q <= pool_read_data[26:0];
        end
    end

    assign scale_lane = lane_2_q.channel[3:0];
    assign scale_field = (scale_lane < 4'd12) ? 2'(scale_lane % 4'd3) : 2'(scale_lane[0]);
    assign scale = scale_hold_q[9 * scale_field +: 9];

    always_ff @(posedge clk) begin
        if (lane_2_q.scale) begin
            scaled_q <= depthwise_result * $signed({1'b0, scale});
        end
    end

    // The product lies in -32768..32512, so the rounded operand always fits in 8 bits
    assign rounded = 8'((scaled_q + 17'sd128) >>> 8);

    // Requantizer bookkeeping
    typedef struct packed {
        logic       valid;
        kind_t      kind;
        logic [6:0] index;
        logic       tail;
    } requant_t;

    requant_t requant_input;
    requant_t requant_0_q;
    requant_t requant_1_q;
    requant_t requant_2_q;
    requant_t requant_3_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            requant_0_q <= '0;
            requant_1_q <= '0;
            requant_2_q <= '0;
            requant_3_q <= '0;
        end else begin
            requant_0_q <= requant_input;
            requant_1_q <= requant_0_q;
            requant_2_q <= requant_1_q;
            requant_3_q <= requant_2_q;
        end
    end

    // Gate sequence
    typedef enum logic [2:0] {
        GATE_IDLE,
        GATE_RELOAD,
        GATE_MEAN,
        GATE_REDUCE,
        GATE_EXPAND,
        GATE_FINISH
    } gate_state_t;

    gate_state_t gate_state_q;
    logic        gate_full_q;
    logic [8:0]  step_q;
    logic [5:0]  reduced_q;
    logic [3:0]  expanded_groups_q;
    logic [5:0]  reload_last;
    logic [8:0]  mean_last;
    logic [8:0]  expand_total;
    logic [8:0]  expand_last;
    logic [1:0]  reload_pending_q;

    assign reload_last = projection_double ? 6'd31 : 6'd15;
    assign mean_last = reduce_double ? {1'b0, groups[2:0] - 3'd1, 5'd31} : {2'd0, groups[2:0] - 3'd1, 4'd15};
    assign expand_total = reduce_double ? {groups, 5'd0} : {1'b0, groups, 4'd0};
    assign expand_last = expand_total + 9'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            gate_state_q <= GATE_IDLE;
            gate_full_q <= 1'b0;
            step_q <= '0;
        end else begin
            unique case (gate_state_q)
                GATE_IDLE: begin
                    step_q <= '0;
                    if (gate_start || reload_request) begin
                        gate_state_q <= GATE_RELOAD;
                        gate_full_q <= gate_start;
                    end
                end
                GATE_RELOAD: begin
                    if (step_q != 9'(reload_last) + 9'd1) begin
                        step_q <= step_q + 9'd1;
                    end else if (reload_pending_q == 2'd0) begin
                        step_q <= '0;
                        gate_state_q <= gate_full_q ? GATE_MEAN : GATE_IDLE;
                    end
                end
                GATE_MEAN: begin
                    step_q <= step_q + 9'd1;
                    if (step_q == mean_last) begin
                        gate_state_q <= GATE_REDUCE;
                    end
                end
                GATE_REDUCE: begin
                    step_q <= '0;
                    if (reduced_q == (reduce_double ? 6'd32 : 6'd16)) begin
                        gate_state_q <= GATE_EXPAND;
                    end
                end
                GATE_EXPAND: begin
                    step_q <= step_q + 9'd1;
                    if (step_q == expand_last) begin
                        gate_state_q <= GATE_FINISH;
                    end
                end
                GATE_FINISH: begin
                    if (expanded_groups_q == groups) begin
                        gate_state_q <= GATE_IDLE;
                    end
                end
                default: gate_state_q <= GATE_IDLE;
            endcase
        end
    end

    assign gate_busy = gate_state_q != GATE_IDLE;

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            gate_done <= 1'b0;
        end else if (gate_state_q == GATE_FINISH && expanded_groups_q == groups) begin
            gate_done <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || job_start || load_accepted) begin
            records_valid <= 1'b0;
        end else if (gate_state_q == GATE_RELOAD && step_q == 9'(reload_last) + 9'd1
                     && reload_pending_q == 2'd0) begin
            records_valid <= 1'b1;
        end
    end

    // Rproj records of the 16 or 32 output channels, turned once per drained output
    logic        reload_issue;
    logic        record_shift;
    logic        record_rotate;
    record_t     record_q [32];
    record_t     record_tail;

    assign reload_issue = gate_state_q == GATE_RELOAD && step_q <= 9'(reload_last);
    assign record_tail = projection_double ? record_q[31] : record_q[15];

    always_ff @(posedge clk) begin
        if (reset) begin
            reload_pending_q <= '0;
        end else begin
            reload_pending_q <= {reload_pending_q[0], reload_issue};
        end
    end

    assign record_shift = reload_pending_q[1];

    always_ff @(posedge clk) begin
        if (record_shift || record_rotate) begin
            record_q[0] <= record_shift ? record_t'(pool_read_data[20:0]) : record_tail;
            for (int i = 1; i < 32; i++) begin
                record_q[i] <= record_q[i - 1];
            end
        end
    end

    // Means: pooled sum read at step a, requantizer input at a + 2
    logic       mean_issue;
    logic [6:0] mean_channel;
    logic [1:0] mean_pending_q;
    logic [6:0] mean_channel_1_q;
    logic [6:0] mean_channel_2_q;
    logic       mean_flushed;
    logic [2:0] first_flush_pixel;
    logic [31:0] mean_sum;

    assign mean_issue = gate_state_q == GATE_MEAN && !(reduce_double && step_q[4]);
    assign mean_channel = reduce_double ? {step_q[7:5], step_q[3:0]} : step_q[6:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            mean_pending_q <= '0;
        end else begin
            mean_pending_q <= {mean_pending_q[0], mean_issue};
        end
    end

    always_ff @(posedge clk) begin
        mean_channel_1_q <= mean_channel;
        mean_channel_2_q <= mean_channel_1_q;
    end

    assign mean_step = mean_pending_q[1];
    assign first_flush_pixel = (mean_channel_2_q[1:0] == 2'd0) ? 3'd4 : {1'b0, mean_channel_2_q[1:0]};
    assign mean_flushed = pixel_count_q > first_flush_pixel;
    assign mean_sum = (mean_flushed ? pool_read_data : 32'd0) + 32'($signed(partial_tail));

    // Drain of the lane results into the requantizer
    typedef struct packed {
        logic  valid;
        kind_t kind;
        logic  tail;
    } drain_t;

    drain_t      drain_delay_q [4];
    drain_t      drain_start;
    logic        drain_q;
    kind_t       drain_kind_q;
    logic        drain_tail_q;
    logic [4:0]  drain_index_q;
    logic [4:0]  drain_last_q;
    logic [2:0]  drain_field_q;

    // Last operand of an accumulation, produced by the operand stage below
    drain_t      operand_end;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < 4; i++) begin
                drain_delay_q[i] <= '0;
            end
        end else begin
            drain_delay_q[0] <= operand_end;
            for (int i = 1; i < 4; i++) begin
                drain_delay_q[i] <= drain_delay_q[i - 1];
            end
        end
    end

    // Results load four cycles after the last operand, the drain starts next
    assign drain_start = drain_delay_q[3];
    assign result_load = drain_start.valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            drain_q <= 1'b0;
        end else if (drain_start.valid) begin
            drain_q <= 1'b1;
        end else if (drain_index_q == drain_last_q) begin
            drain_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_start.valid) begin
            drain_kind_q <= drain_start.kind;
            drain_tail_q <= drain_start.tail;
            drain_index_q <= '0;
            drain_field_q <= '0;
            unique case (drain_start.kind)
                KIND_OUTPUT: drain_last_q <= projection_double ? 5'd31 : 5'd15;
                KIND_REDUCE: drain_last_q <= reduce_double ? 5'd31 : 5'd15;
                default:     drain_last_q <= 5'd15;
            endcase
        end else if (drain_q) begin
            drain_index_q <= drain_index_q + 5'd1;
            drain_field_q <= (drain_field_q == 3'd5) ? 3'd0 : drain_field_q + 3'd1;
        end
    end

    assign drain_select = drain_index_q;
    assign record_rotate = drain_q && drain_kind_q == KIND_OUTPUT;

    // Rred words from u_pool_scale and Rge words from the depthwise memory
    logic       reduce_record_q;
    logic [4:0] reduce_record_index_q;
    logic       reduce_record_issue;
    logic [1:0] reduce_record_pending_q;
    record_t    reduce_hold_q;
    logic [4:0] expand_record_q;
    logic [1:0] expand_record_word;
    logic [2:0] expand_group_q;
    logic [125:0] expand_hold_q;
    logic [1:0] expand_record_pending_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            reduce_record_q <= 1'b0;
        end else if (drain_delay_q[0].valid && drain_delay_q[0].kind == KIND_REDUCE) begin
            reduce_record_q <= 1'b1;
        end else if (reduce_record_index_q == (reduce_double ? 5'd31 : 5'd15)) begin
            reduce_record_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_delay_q[0].valid) begin
            reduce_record_index_q <= '0;
        end else if (reduce_record_q) begin
            reduce_record_index_q <= reduce_record_index_q + 5'd1;
        end
    end

    assign reduce_record_issue = reduce_record_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            reduce_record_pending_q <= '0;
        end else begin
            reduce_record_pending_q <= {reduce_record_pending_q[0], reduce_record_issue};
        end
    end

    always_ff @(posedge clk) begin
        if (reduce_record_pending_q[1]) begin
            reduce_hold_q <= record_t'(pool_read_data[20:0]);
        end
    end

    // Rge words at 2, 8 and 14 cycles after the last operand of a group
    always_ff @(posedge clk) begin
        if (reset) begin
            expand_record_q <= '0;
        end else if (drain_delay_q[1].valid && drain_delay_q[1].kind == KIND_EXPAND) begin
            expand_record_q <= 5'd1;
        end else if (expand_record_q != 5'd0) begin
            expand_record_q <= (expand_record_q == 5'd13) ? 5'd0 : expand_record_q + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || job_start || gate_start) begin
            expand_group_q <= '0;
        end else if (expand_record_q == 5'd13) begin
            expand_group_q <= expand_group_q + 3'd1;
        end
    end

    always_comb begin
        gate_read = 1'b0;
        expand_record_word = 2'd0;
        if (drain_delay_q[1].valid && drain_delay_q[1].kind == KIND_EXPAND) begin
            gate_read = 1'b1;
            expand_record_word = 2'd0;
        end else if (expand_record_q == 5'd6) begin
            gate_read = 1'b1;
            expand_record_word = 2'd1;
        end else if (expand_record_q == 5'd12) begin
            gate_read = 1'b1;
            expand_record_word = 2'd2;
        end
    end

    assign gate_read_address = RECORD_GATE_EXPAND_BASE + 8'(3 * expand_group_q) + 8'(expand_record_word);

    always_ff @(posedge clk) begin
        if (reset) begin
            expand_record_pending_q <= '0;
        end else begin
            expand_record_pending_q <= {expand_record_pending_q[0], gate_read};
        end
    end

    always_ff @(posedge clk) begin
        if (expand_record_pending_q[1]) begin
            expand_hold_q <= depthwise_data;
        end
    end

    // Projection requantizer input: a mean or a drained lane result
    always_ff @(posedge clk) begin
        if (mean_step) begin
            requant_accumulator <= mean_sum;
            requant_record <= pool_record;
            requant_relu <= 1'b0;
            requant_clamp <= 1'b0;
        end else if (drain_q) begin
            requant_accumulator <= drain_result;
            requant_relu <= drain_kind_q == KIND_REDUCE;
            requant_clamp <= drain_kind_q == KIND_EXPAND;
            unique case (drain_kind_q)
                KIND_OUTPUT: requant_record <= record_tail;
                KIND_REDUCE: requant_record <= reduce_hold_q;
                default:     requant_record <= expand_hold_q[21 * drain_field_q +: 21];
            endcase
        end
    end

    always_comb begin
        requant_input = '0;
        if (mean_step) begin
            requant_input.valid = 1'b1;
            requant_input.kind = KIND_MEAN;
            requant_input.index = mean_channel_2_q;
        end else if (drain_q) begin
            requant_input.valid = 1'b1;
            requant_input.kind = drain_kind_q;
            requant_input.index = 7'(drain_index_q);
            requant_input.tail = drain_tail_q;
        end
    end

    // Gate results: reduced values into a ring, scales packed into words
    logic [7:0] reduced_ring_q [32];
    logic [7:0] reduced_tail;
    logic       reduced_shift;
    logic       reduced_rotate;

    assign reduced_shift = requant_3_q.valid && requant_3_q.kind == KIND_REDUCE;
    assign reduced_tail = reduce_double ? reduced_ring_q[31] : reduced_ring_q[15];

    always_ff @(posedge clk) begin
        if (reduced_shift || reduced_rotate) begin
            reduced_ring_q[0] <= reduced_shift ? requant_result[7:0] : reduced_tail;
            for (int i = 1; i < 32; i++) begin
                reduced_ring_q[i] <= reduced_ring_q[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || gate_start) begin
            reduced_q <= '0;
        end else if (reduced_shift) begin
            reduced_q <= reduced_q + 6'd1;
        end
    end

    logic        scale_result;
    logic [3:0]  scale_result_lane;
    logic [1:0]  pack_field;
    logic [2:0]  pack_word;
    logic        pack_complete;
    logic [26:0] pack_q;
    logic [26:0] pack_next;
    logic [8:0]  scale_value;
    logic        scale_write;
    logic [7:0]  scale_write_address;

    assign scale_result = requant_3_q.valid && requant_3_q.kind == KIND_EXPAND;
    assign scale_result_lane = requant_3_q.index[3:0];
    assign scale_value = requant_result + 9'd128;

    always_comb begin
        if (scale_result_lane < 4'd12) begin
            pack_field = 2'(scale_result_lane % 4'd3);
            pack_word = 3'(scale_result_lane / 4'd3);
            pack_complete = pack_field == 2'd2;
        end else begin
            pack_field = {1'b0, scale_result_lane[0]};
            pack_word = scale_result_lane[1] ? 3'd5 : 3'd4;
            pack_complete = scale_result_lane[0];
        end
        pack_next = (pack_field == 2'd0) ? 27'd0 : pack_q;
        // A fixed slice per field: the cycle-based simulator drops a variable
        // part-select write once synthesis has turned it into a shift.
        unique case (pack_field)
            2'd0:    pack_next[8:0] = scale_value;
            2'd1:    pack_next[17:9] = scale_value;
            default: pack_next[26:18] = scale_value;
        endcase
    end

    always_ff @(posedge clk) begin
        if (scale_result) begin
            pack_q <= pack_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || gate_start) begin
            expanded_groups_q <= '0;
        end else if (scale_result && scale_result_lane == 4'd15) begin
            expanded_groups_q <= expanded_groups_q + 4'd1;
        end
    end

    assign scale_write = scale_result && pack_complete;
    assign scale_write_address = SCALE_BASE + 8'(6 * expanded_groups_q[2:0]) + 8'(pack_word);

    // Operand stage: scaled output, mean, reduced value or replay
    typedef struct packed {
        logic       valid;
        logic       accumulate;
        logic       first;
        logic       last;
        kind_t      kind;
        logic       tail;
        logic [3:0] lane;
    } replay_t;

    replay_t     replay_push;
    replay_t     replay_q [16];
    logic [7:0]  replay_base_q;
    logic        expand_operand;
    logic        expand_address_issue;
    logic [4:0]  expand_step_lane;
    logic [7:0]  expand_address_q;
    logic        mean_operand;
    logic        output_operand;

    assign output_operand = lane_3_q.scale;
    assign mean_operand = requant_3_q.valid && requant_3_q.kind == KIND_MEAN;
    assign expand_operand = gate_state_q == GATE_EXPAND && step_q >= 9'd2;
    assign expand_step_lane = 5'(step_q - 9'd2) & (reduce_double ? 5'd31 : 5'd15);
    assign reduced_rotate = expand_operand;

    always_comb begin
        replay_push = '0;
        operand_end = '0;
        if (output_operand) begin
            replay_push.valid = projection_double;
            replay_push.accumulate = lane_3_q.channel_valid;
            replay_push.first = lane_3_q.first;
            replay_push.last = lane_3_q.last;
            replay_push.kind = KIND_OUTPUT;
            replay_push.tail = lane_3_q.tail;
            replay_push.lane = lane_3_q.channel[3:0];
            operand_end.valid = lane_3_q.last && !projection_double;
            operand_end.kind = KIND_OUTPUT;
            operand_end.tail = lane_3_q.tail;
        end else if (mean_operand) begin
            replay_push.valid = reduce_double;
            replay_push.accumulate = 8'(requant_3_q.index) < expanded_channels;
            replay_push.first = requant_3_q.index == 7'd0;
            replay_push.last = requant_3_q.index == last_channel;
            replay_push.kind = KIND_REDUCE;
            replay_push.lane = requant_3_q.index[3:0];
            operand_end.valid = requant_3_q.index == last_channel && !reduce_double;
            operand_end.kind = KIND_REDUCE;
        end else if (expand_operand) begin
            operand_end.valid = expand_step_lane == (reduce_double ? 5'd31 : 5'd15);
            operand_end.kind = KIND_EXPAND;
        end else if (replay_q[15].valid) begin
            operand_end.valid = replay_q[15].last;
            operand_end.kind = replay_q[15].kind;
            operand_end.tail = replay_q[15].tail;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < 16; i++) begin
                replay_q[i] <= '0;
            end
        end else begin
            replay_q[0] <= replay_push;
            for (int i = 1; i < 16; i++) begin
                replay_q[i] <= replay_q[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (output_operand && lane_3_q.channel[3:0] == 4'd0) begin
            replay_base_q <= expanded_channels + {lane_3_q.channel[6:4], 4'd0};
        end else if (mean_operand && requant_3_q.index[3:0] == 4'd0) begin
            replay_base_q <= expanded_channels + {requant_3_q.index[6:4], 4'd0};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= (output_operand && lane_3_q.channel_valid)
                          || (mean_operand && 8'(requant_3_q.index) < expanded_channels)
                          || (expand_operand && 6'(expand_step_lane) < reduced_channels)
                          || (replay_q[15].valid && replay_q[15].accumulate);
        end
    end

    always_ff @(posedge clk) begin
        operand_first <= 1'b0;
        operand_high <= 1'b0;
        operand_replay <= 1'b0;
        if (output_operand) begin
            operand <= rounded;
            operand_first <= lane_3_q.first;
            gate_weights <= 1'b0;
        end else if (mean_operand) begin
            operand <= requant_result[7:0];
            operand_first <= requant_3_q.index == 7'd0;
            gate_weights <= 1'b1;
        end else if (expand_operand) begin
            operand <= reduced_tail;
            operand_first <= expand_step_lane == 5'd0;
            gate_weights <= 1'b1;
        end else if (replay_q[15].valid) begin
            operand_first <= replay_q[15].first;
            operand_high <= 1'b1;
            operand_replay <= 1'b1;
            gate_weights <= replay_q[15].kind != KIND_OUTPUT;
        end
    end

    // Weight addresses: projection memory one cycle and gate memories two cycles ahead of the operand stage
    always_ff @(posedge clk) begin
        if (reset) begin
            projection_enable <= 1'b0;
        end else begin
            projection_enable <= (lane_2_q.scale && lane_2_q.channel_valid)
                              || (replay_q[14].valid && replay_q[14].kind == KIND_OUTPUT && replay_q[14].accumulate);
        end
    end

    always_ff @(posedge clk) begin
        if (lane_2_q.scale) begin
            projection_address <= 8'(lane_2_q.channel);
        end else if (replay_q[14].valid) begin
            projection_address <= replay_base_q + 8'(replay_q[14].lane);
        end
    end

    logic mean_address_issue;

    assign mean_address_issue = requant_1_q.valid && requant_1_q.kind == KIND_MEAN;

    always_ff @(posedge clk) begin
        if (reset) begin
            reduce_enable <= 1'b0;
        end else begin
            reduce_enable <= (mean_address_issue && 8'(requant_1_q.index) < expanded_channels)
                          || (replay_q[13].valid && replay_q[13].kind == KIND_REDUCE && replay_q[13].accumulate);
        end
    end

    always_ff @(posedge clk) begin
        if (mean_address_issue) begin
            reduce_address <= 8'(requant_1_q.index);
        end else if (replay_q[13].valid) begin
            reduce_address <= replay_base_q + 8'(replay_q[13].lane);
        end
    end

    // Gate expand weights, word g * cr + h, two steps ahead of the operand
    assign expand_address_issue = gate_state_q == GATE_EXPAND && step_q < expand_total;

    always_ff @(posedge clk) begin
        if (reset) begin
            expand_enable <= 1'b0;
        end else begin
            expand_enable <= expand_address_issue
                          && {1'b0, 5'(step_q) & (reduce_double ? 5'd31 : 5'd15)} < reduced_channels;
        end
    end

    always_ff @(posedge clk) begin
        if (gate_start) begin
            expand_address_q <= '0;
        end else if (expand_enable) begin
            expand_address_q <= expand_address_q + 8'd1;
        end
    end

    assign expand_address = expand_address_q;

    // Gate channel weight register
    logic reduce_pending_q;
    logic expand_pending_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            reduce_pending_q <= 1'b0;
            expand_pending_q <= 1'b0;
        end else begin
            reduce_pending_q <= reduce_enable;
            expand_pending_q <= expand_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (reduce_pending_q) begin
            gate_weight_data <= reduce_data;
        end else if (expand_pending_q) begin
            gate_weight_data <= expand_data;
        end
    end

    // Lane clock runs while operands, accumulations or result loads are due
    logic [3:0] active_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_q <= '0;
        end else if (output_operand || mean_operand || expand_operand || replay_q[15].valid) begin
            active_q <= 4'd6;
        end else if (active_q != 4'd0) begin
            active_q <= active_q - 4'd1;
        end
    end

    assign projection_active = active_q != 4'd0;

    // Output packer
    assign packer_valid = requant_3_q.valid && requant_3_q.kind == KIND_OUTPUT;
    assign packer_index = requant_3_q.index[4:0];
    assign packer_last = requant_3_q.tail && requant_3_q.index[4] == projection_double;

    // u_pool_scale port, one user per cycle
    logic       scale_read;
    logic [2:0] scale_word;
    logic       scale_output;
    logic [2:0] scale_group;
    logic       flush_read;
    logic       flush_write;

    always_comb begin
        scale_read = 1'b1;
        scale_word = 3'd0;
        scale_output = pool_slot.valid && pool_slot.output_valid && pool_slot.output_pass;
        scale_group = pool_slot.group;
        case (1'b1)
            schedule[29]: begin
                scale_word = 3'd0;
                scale_output = requant_slot.valid && requant_slot.output_valid && requant_slot.output_pass;
                scale_group = requant_slot.group;
            end
            schedule[32]: scale_word = 3'd1;
            schedule[35]: scale_word = 3'd2;
            schedule[38]: scale_word = 3'd3;
            schedule[41]: scale_word = 3'd4;
            schedule[43]: scale_word = 3'd5;
            default: scale_read = 1'b0;
        endcase
        scale_read = scale_read && scale_output;
    end

    assign flush_read = issue.flush;
    assign flush_write = lane_2_q.flush;

    always_ff @(posedge clk) begin
        if (reset) begin
            pool_enable <= 1'b0;
            pool_write <= 1'b0;
        end else begin
            pool_enable <= flush_read || flush_write || scale_read || reload_issue || mean_issue
                        || reduce_record_issue || scale_write;
            pool_write <= flush_write || scale_write;
        end
    end

    always_ff @(posedge clk) begin
        case (1'b1)
            flush_read:          pool_address <= 8'(issue.channel);
            flush_write:         pool_address <= 8'(lane_2_q.channel);
            scale_read:          pool_address <= SCALE_BASE + 8'(6 * scale_group) + 8'(scale_word);
            reload_issue:        pool_address <= RECORD_PROJECTION_BASE + step_q[7:0];
            mean_issue:          pool_address <= 8'(mean_channel);
            reduce_record_issue: pool_address <= RECORD_REDUCE_BASE + 8'(reduce_record_index_q);
            scale_write:         pool_address <= scale_write_address;
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (flush_write) begin
            pool_write_data <= flush_sum;
        end else if (scale_write) begin
            pool_write_data <= {5'd0, pack_next};
        end
    end

    logic [6:0] pool_users;
    logic [3:0] operand_sources;

    assign pool_users = {flush_read, flush_write, scale_read, reload_issue, mean_issue, reduce_record_issue, scale_write};
    assign operand_sources = {output_operand, mean_operand, expand_operand, replay_q[15].valid};

    pool_port_single : assert property (@(posedge clk) disable iff (reset !== 1'b0 || $isunknown(pool_users))
        $onehot0(pool_users));

    operand_single : assert property (@(posedge clk) disable iff (reset !== 1'b0 || $isunknown(operand_sources))
        $onehot0(operand_sources));

    // Scale path: a scale word in the u_pool_scale address register reaches the
    // shared operand register SCALE_LATENCY - 1 cycles later, with the first
    // lane of that word, and the operand registers of the lanes one cycle after
    localparam int SCALE_LATENCY = 5;

    typedef struct packed {
        logic       valid;
        logic [2:0] word;
    } scale_token_t;

    scale_token_t scale_token_q [SCALE_LATENCY - 1];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < SCALE_LATENCY - 1; i++) begin
                scale_token_q[i] <= '0;
            end
        end else begin
            scale_token_q[0] <= {scale_read, scale_word};
            for (int i = 1; i < SCALE_LATENCY - 1; i++) begin
                scale_token_q[i] <= scale_token_q[i - 1];
            end
        end
    end

    function automatic logic [3:0] first_scale_lane(input logic [2:0] word);
        return (word < 3'd4) ? 4'(3 * word) : (word[0] ? 4'd14 : 4'd12);
    endfunction

    scale_path : assert property (@(posedge clk)
        disable iff (reset !== 1'b0 || $isunknown(scale_token_q[SCALE_LATENCY - 2].valid))
        scale_token_q[SCALE_LATENCY - 2].valid
        |-> output_operand && lane_3_q.channel[3:0] == first_scale_lane(scale_token_q[SCALE_LATENCY - 2].word));

endmodule
