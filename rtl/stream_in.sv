// Input stream: header decode, beat counting, LOAD writes, the JOB
// descriptor, the double-buffered pixel register and all error handling.
// A header is looked at while s_axis_tready is still low and taken only when
// its packet can go ahead: a LOAD when the datapath is idle, a JOB when no
// job is left, a STRIP when the sequencer has taken the previous one. A short
// STRIP is completed with zero beats, so that its pixels still run.

module stream_in
    import peipus_pkg::*;
(
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_enable,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,

    output logic         job_start,
    output logic [5:0]   input_channels,
    output logic [7:0]   expanded_channels,
    output logic [5:0]   output_channels,
    output logic [5:0]   reduced_channels,
    output logic [15:0]  height,
    output logic [7:0]   strips,
    output logic         relu_expansion,
    output logic         relu_depthwise,
    output record_t      pool_record,

    output logic         strip_pending,
    output logic         strip_pass,
    output logic [7:0]   strip_index,
    output logic [4:0]   strip_width,
    input  logic         strip_take,
    output logic [1:0]   pixel_valid,
    output logic [255:0] pixel_0,
    output logic [255:0] pixel_1,
    input  logic         pixel_release,
    input  logic         release_buffer,
    output logic         stop_merge,

    output logic         load_write,
    output logic [2:0]   load_memory,
    output logic [7:0]   load_address,
    output logic [127:0] load_data,
    output logic         load_accepted,

    input  logic         datapath_idle,
    output logic         status_due,
    output logic [7:0]   status_flags,
    input  logic         status_push,
    input  logic         status_taken
);

    typedef enum logic [3:0] {
        STATE_HEADER,
        STATE_DECODE,
        STATE_CHECK,
        STATE_JOB_BODY,
        STATE_JOB_CHECK,
        STATE_LOAD_BODY,
        STATE_STRIP_BODY,
        STATE_FILL,
        STATE_DISCARD
    } state_t;

    typedef enum logic [1:0] {
        JOB_NONE,
        JOB_RUNNING,
        JOB_FINISHED,
        JOB_ABORTED
    } job_state_t;

    state_t      state_q;
    job_state_t  job_q;
    logic        ready_q;
    logic        accept;
    logic [6:0]  errors_q;
    logic        status_outstanding_q;

    assign accept = s_axis_tvalid && ready_q && !reset;
    assign s_axis_tready = ready_q;

    // Header registers
    logic [3:0]  header_type_q;
    logic [31:0] header_length_q;
    logic [3:0]  header_memory_q;
    logic [7:0]  header_address_q;
    logic        header_pass_q;
    logic [7:0]  header_index_q;
    logic [4:0]  header_width_q;
    logic        header_last_q;
    logic        job_last_q;

    always_ff @(posedge clk) begin
        if (state_q == STATE_HEADER && accept) begin
            header_type_q <= s_axis_tdata[3:0];
            header_length_q <= s_axis_tdata[63:32];
            header_memory_q <= s_axis_tdata[11:8];
            header_address_q <= s_axis_tdata[23:16];
            header_pass_q <= s_axis_tdata[8];
            header_index_q <= s_axis_tdata[23:16];
            header_width_q <= s_axis_tdata[28:24];
            header_last_q <= s_axis_tlast;
        end
    end

    // Job progress
    logic       pass_q;
    logic [7:0] index_q;

    // Header checks, computed in the decode cycle and used in the check cycle
    logic [21:0] strip_beats_q;
    logic        strip_shape_bad_q;
    logic        strip_order_bad_q;
    logic        load_bad_q;
    logic        job_length_bad_q;
    logic [21:0] strip_pixels;
    logic [4:0]  strip_needed;

    assign strip_pixels = height * header_width_q;
    assign strip_needed = 5'd1 + 5'(header_index_q != 8'd0) + 5'(header_index_q != strips - 8'd1);

    always_ff @(posedge clk) begin
        if (state_q == STATE_DECODE) begin
            strip_beats_q <= (input_channels > 6'd16) ? {strip_pixels[20:0], 1'b0} : strip_pixels;
            strip_shape_bad_q <= header_width_q == 5'd0 || header_width_q > 5'(MAX_WIDTH) || header_width_q < strip_needed;
            strip_order_bad_q <= header_pass_q != pass_q || header_index_q != index_q;
            load_bad_q <= header_memory_q > MEMORY_POOL_SCALE || header_length_q == 32'd0
                       || 33'(header_address_q) + 33'(header_length_q) > 33'd256;
            job_length_bad_q <= header_length_q != 32'd1;
        end
    end

    // Beats left in the open packet
    logic [21:0] remaining_q;
    logic        count_end;

    assign count_end = remaining_q == 22'd1;

    // Pixel buffers
    logic [1:0]   buffer_valid_q;
    logic         write_buffer_q;
    logic         write_beat_q;
    logic         two_beats;
    logic         pixel_write;
    logic         pixel_data_zero;
    logic         beat_room;

    logic [1:0]   buffer_valid_next;
    logic         write_buffer_next;
    logic         write_beat_next;
    logic         pixel_complete;
    logic [127:0] beat_data;

    assign two_beats = input_channels > 6'd16;
    assign beat_room = !buffer_valid_q[write_buffer_q];

    // State machine
    state_t      state_next;
    job_state_t  job_next;
    logic [6:0]  errors_next;
    logic        ready_next;
    logic        job_start_next;
    logic        strip_open;
    logic        strip_done;
    logic        load_open;

    always_comb begin
        state_next = state_q;
        job_next = job_q;
        errors_next = errors_q;
        job_start_next = 1'b0;
        pixel_write = 1'b0;
        pixel_data_zero = 1'b0;
        strip_open = 1'b0;
        strip_done = 1'b0;
        load_open = 1'b0;

        unique case (state_q)
            STATE_HEADER: begin
                if (accept) begin
                    state_next = STATE_DECODE;
                end else if (s_axis_tvalid && s_axis_tdata[3:0] == TYPE_JOB && job_q == JOB_RUNNING) begin
                    job_next = JOB_ABORTED;
                    errors_next[ERROR_ORDER] = 1'b1;
                end
            end

            STATE_DECODE: begin
                state_next = STATE_CHECK;
            end

            STATE_CHECK: begin
                state_next = header_last_q ? STATE_HEADER : STATE_DISCARD;
                if (header_type_q == TYPE_JOB) begin
                    if (job_length_bad_q) begin
                        job_next = JOB_ABORTED;
                        errors_next[ERROR_JOB] = 1'b1;
                    end else if (header_last_q) begin
                        job_next = JOB_ABORTED;
                        errors_next[ERROR_SHORT] = 1'b1;
                    end else begin
                        state_next = STATE_JOB_BODY;
                    end
                end else if (job_q == JOB_NONE || job_q == JOB_ABORTED) begin
                    state_next = header_last_q ? STATE_HEADER : STATE_DISCARD;
                end else if (header_type_q == TYPE_LOAD) begin
                    if (load_bad_q) begin
                        job_next = JOB_ABORTED;
                        errors_next[ERROR_LOAD] = 1'b1;
                    end else if (header_last_q) begin
                        job_next = JOB_ABORTED;
                        errors_next[ERROR_SHORT] = 1'b1;
                    end else begin
                        state_next = STATE_LOAD_BODY;
                        load_open = 1'b1;
                    end
                end else if (header_type_q == TYPE_STRIP) begin
                    if (strip_order_bad_q || strip_shape_bad_q || strip_beats_q != 22'(header_length_q)
                        || header_length_q[31:22] != 10'd0) begin
                        job_next = JOB_ABORTED;
                        errors_next[ERROR_ORDER] = strip_order_bad_q;
                        errors_next[ERROR_STRIP] = strip_shape_bad_q || strip_beats_q != 22'(header_length_q)
                                                 || header_length_q[31:22] != 10'd0;
                    end else begin
                        strip_open = 1'b1;
                        if (header_last_q) begin
                            job_next = JOB_ABORTED;
                            errors_next[ERROR_SHORT] = 1'b1;
                            state_next = STATE_FILL;
                        end else begin
                            state_next = STATE_STRIP_BODY;
                        end
                    end
                end else begin
                    job_next = JOB_ABORTED;
                    errors_next[ERROR_TYPE] = 1'b1;
                end
            end

            STATE_JOB_BODY: begin
                if (accept) begin
                    state_next = STATE_JOB_CHECK;
                end
            end

            STATE_JOB_CHECK: begin
                state_next = job_last_q ? STATE_HEADER : STATE_DISCARD;
                if (input_channels == 6'd0 || input_channels > 6'(MAX_CIN)
                    || expanded_channels == 8'd0 || expanded_channels > 8'(MAX_CEXP)
                    || output_channels == 6'd0 || output_channels > 6'(MAX_COUT)
                    || reduced_channels == 6'd0 || reduced_channels > 6'(MAX_CR)
                    || height == 16'd0 || strips == 8'd0) begin
                    job_next = JOB_ABORTED;
                    errors_next[ERROR_JOB] = 1'b1;
                end else begin
                    job_start_next = 1'b1;
                    job_next = JOB_RUNNING;
                    errors_next = '0;
                    if (!job_last_q) begin
                        job_next = JOB_ABORTED;
                        errors_next[ERROR_LONG] = 1'b1;
                    end
                end
            end

            STATE_LOAD_BODY: begin
                if (accept) begin
                    if (count_end) begin
                        state_next = s_axis_tlast ? STATE_HEADER : STATE_DISCARD;
                        if (!s_axis_tlast) begin
                            job_next = JOB_ABORTED;
                            errors_next[ERROR_LONG] = 1'b1;
                        end
                    end else if (s_axis_tlast) begin
                        state_next = STATE_HEADER;
                        job_next = JOB_ABORTED;
                        errors_next[ERROR_SHORT] = 1'b1;
                    end
                end
            end

            STATE_STRIP_BODY: begin
                if (accept) begin
                    pixel_write = 1'b1;
                    if (count_end) begin
                        strip_done = 1'b1;
                        state_next = s_axis_tlast ? STATE_HEADER : STATE_DISCARD;
                        if (!s_axis_tlast) begin
                            job_next = JOB_ABORTED;
                            errors_next[ERROR_LONG] = 1'b1;
                        end else if (job_q == JOB_RUNNING && pass_q && index_q == strips - 8'd1) begin
                            job_next = JOB_FINISHED;
                        end
                    end else if (s_axis_tlast) begin
                        state_next = STATE_FILL;
                        job_next = JOB_ABORTED;
                        errors_next[ERROR_SHORT] = 1'b1;
                    end
                end
            end

            STATE_FILL: begin
                if (beat_room) begin
                    pixel_write = 1'b1;
                    pixel_data_zero = 1'b1;
                    if (count_end) begin
                        state_next = STATE_HEADER;
                    end
                end
            end

            STATE_DISCARD: begin
                if (accept && s_axis_tlast) begin
                    state_next = STATE_HEADER;
                end
            end

            default: state_next = STATE_HEADER;
        endcase

        if (status_push) begin
            job_next = JOB_NONE;
            errors_next = '0;
        end
    end

    // s_axis_tready for the next cycle
    logic header_go;

    // After the last strip of a job every header waits until the status beat
    // of that job has been taken, and then finds no job running. An aborted
    // job's status beat is queued at the edge that would take the header, so
    // the header waits from that cycle on.
    always_comb begin
        unique case (job_q)
            JOB_NONE:     header_go = !status_outstanding_q;
            JOB_ABORTED:  header_go = s_axis_tdata[3:0] != TYPE_JOB && !status_push;
            JOB_FINISHED: header_go = 1'b0;
            default: begin
                case (s_axis_tdata[3:0])
                    TYPE_JOB:   header_go = 1'b0;
                    TYPE_LOAD:  header_go = datapath_idle;
                    TYPE_STRIP: header_go = !strip_pending;
                    default:    header_go = 1'b1;
                endcase
            end
        endcase
        header_go = header_go && s_axis_tvalid && !accept;
    end

    always_comb begin
        unique case (state_next)
            STATE_HEADER:     ready_next = state_q == STATE_HEADER && header_go;
            STATE_JOB_BODY:   ready_next = 1'b1;
            STATE_LOAD_BODY:  ready_next = 1'b1;
            STATE_STRIP_BODY: ready_next = !buffer_valid_next[write_buffer_next];
            STATE_DISCARD:    ready_next = 1'b1;
            default:          ready_next = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= STATE_HEADER;
            job_q <= JOB_NONE;
            errors_q <= '0;
            ready_q <= 1'b0;
            job_start <= 1'b0;
        end else begin
            state_q <= state_next;
            job_q <= job_next;
            errors_q <= errors_next;
            ready_q <= ready_next;
            job_start <= job_start_next;
        end
    end

    // A header in view that is not a STRIP ends the wait for pass 2
    logic header_visible_q;

    assign stop_merge = job_q == JOB_ABORTED || (state_q == STATE_HEADER && header_visible_q);

    always_ff @(posedge clk) begin
        if (reset) begin
            header_visible_q <= 1'b0;
        end else begin
            header_visible_q <= state_q == STATE_HEADER && s_axis_tvalid && s_axis_tdata[3:0] != TYPE_STRIP;
        end
    end

    // Beat count of the open packet
    always_ff @(posedge clk) begin
        if (state_q == STATE_CHECK) begin
            remaining_q <= header_length_q[21:0];
        end else if (pixel_write || (state_q == STATE_LOAD_BODY && accept)) begin
            remaining_q <= remaining_q - 22'd1;
        end
    end

    // Job descriptor
    always_ff @(posedge clk) begin
        if (state_q == STATE_JOB_BODY && accept) begin
            input_channels <= s_axis_tdata[5:0];
            expanded_channels <= s_axis_tdata[15:8];
            output_channels <= s_axis_tdata[21:16];
            reduced_channels <= s_axis_tdata[29:24];
            height <= s_axis_tdata[47:32];
            strips <= s_axis_tdata[55:48];
            relu_expansion <= s_axis_tdata[64];
            relu_depthwise <= s_axis_tdata[65];
            pool_record.shift <= s_axis_tdata[76:72];
            pool_record.multiplier <= s_axis_tdata[95:80];
            job_last_q <= s_axis_tlast;
        end
    end

    // Strips expected next, and the strip handed to the sequencer
    always_ff @(posedge clk) begin
        if (reset) begin
            strip_pending <= 1'b0;
        end else if (strip_open) begin
            strip_pending <= 1'b1;
        end else if (strip_take) begin
            strip_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (strip_open) begin
            strip_pass <= header_pass_q;
            strip_index <= header_index_q;
            strip_width <= header_width_q;
        end
    end

    always_ff @(posedge clk) begin
        if (job_start_next) begin
            pass_q <= 1'b0;
            index_q <= '0;
        end else if (strip_done) begin
            if (index_q == strips - 8'd1) begin
                index_q <= '0;
                pass_q <= 1'b1;
            end else begin
                index_q <= index_q + 8'd1;
            end
        end
    end

    // Pixel buffers, also the staging register of LOAD words

    assign beat_data = pixel_data_zero ? 128'd0 : s_axis_tdata;
    assign pixel_complete = pixel_write && (write_beat_q || !two_beats);

    always_comb begin
        buffer_valid_next = buffer_valid_q;
        write_buffer_next = write_buffer_q;
        write_beat_next = write_beat_q;
        if (pixel_release) begin
            buffer_valid_next[release_buffer] = 1'b0;
        end
        if (pixel_write) begin
            write_beat_next = two_beats && !write_beat_q;
            if (pixel_complete) begin
                buffer_valid_next[write_buffer_q] = 1'b1;
                write_buffer_next = !write_buffer_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_valid_q <= '0;
            write_buffer_q <= 1'b0;
            write_beat_q <= 1'b0;
        end else begin
            buffer_valid_q <= buffer_valid_next;
            write_buffer_q <= write_buffer_next;
            write_beat_q <= write_beat_next;
        end
    end

    // One clock gate per beat of each buffer, so the input beat fans out to
    // register data pins only. Beat 0 of buffer 0 also stages LOAD words.
    logic [3:0]   slot_enable;

    always_comb begin
        slot_enable = '0;
        if (pixel_write) begin
            slot_enable[{write_buffer_q, write_beat_q}] = 1'b1;
        end
        if (state_q == STATE_LOAD_BODY && accept) begin
            slot_enable[0] = 1'b1;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : slot
        logic         slot_clock;
        logic [127:0] beat_q;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_enable[k]),
            .scan_enable (scan_enable),
            .gated_clk   (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            beat_q <= beat_data;
        end
    end

    assign pixel_valid = buffer_valid_q;
    assign pixel_0 = {slot[1].beat_q, slot[0].beat_q};
    assign pixel_1 = {slot[3].beat_q, slot[2].beat_q};

    // LOAD writes, one cycle after each beat
    logic [7:0] load_next_address_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            load_write <= 1'b0;
        end else begin
            load_write <= state_q == STATE_LOAD_BODY && accept;
        end
    end

    always_ff @(posedge clk) begin
        if (load_open) begin
            load_next_address_q <= header_address_q;
            load_memory <= header_memory_q[2:0];
        end else if (state_q == STATE_LOAD_BODY && accept) begin
            load_next_address_q <= load_next_address_q + 8'd1;
        end
        if (state_q == STATE_LOAD_BODY && accept) begin
            load_address <= load_next_address_q;
        end
    end

    assign load_data = slot[0].beat_q;
    assign load_accepted = load_open;

    // Status beat of the job once the input side is quiet
    always_ff @(posedge clk) begin
        if (reset) begin
            status_outstanding_q <= 1'b0;
        end else if (status_push) begin
            status_outstanding_q <= 1'b1;
        end else if (status_taken) begin
            status_outstanding_q <= 1'b0;
        end
    end

    assign status_due = (job_q == JOB_FINISHED || job_q == JOB_ABORTED)
                     && buffer_valid_q == 2'b00 && !strip_pending
                     && state_q != STATE_FILL && state_q != STATE_DECODE && state_q != STATE_CHECK
                     && state_q != STATE_JOB_CHECK;
    assign status_flags = {|errors_q, errors_q};

endmodule
