// Miter of the input stream before and after the grade's change to its slot enables

module stream_in_equivalence (
    input          reset,
    input          scan_enable,
    input  [127:0] s_axis_tdata,
    input          s_axis_tvalid,
    input          s_axis_tlast,
    input          strip_take,
    input          pixel_release,
    input          release_buffer,
    input          datapath_idle,
    input          status_push,
    input          status_taken
);

    // Clock, one edge every second step of the solver
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    // Outputs of both copies
    wire         tready_before;
    wire         tready_after;
    wire         job_start_before;
    wire         job_start_after;
    wire [5:0]   input_channels_before;
    wire [5:0]   input_channels_after;
    wire [7:0]   expanded_channels_before;
    wire [7:0]   expanded_channels_after;
    wire [5:0]   output_channels_before;
    wire [5:0]   output_channels_after;
    wire [5:0]   reduced_channels_before;
    wire [5:0]   reduced_channels_after;
    wire [15:0]  height_before;
    wire [15:0]  height_after;
    wire [7:0]   strips_before;
    wire [7:0]   strips_after;
    wire         relu_expansion_before;
    wire         relu_expansion_after;
    wire         relu_depthwise_before;
    wire         relu_depthwise_after;
    wire [20:0]  pool_record_before;
    wire [20:0]  pool_record_after;
    wire         strip_pending_before;
    wire         strip_pending_after;
    wire         strip_pass_before;
    wire         strip_pass_after;
    wire [7:0]   strip_index_before;
    wire [7:0]   strip_index_after;
    wire [4:0]   strip_width_before;
    wire [4:0]   strip_width_after;
    wire [1:0]   pixel_valid_before;
    wire [1:0]   pixel_valid_after;
    wire [255:0] pixel_0_before;
    wire [255:0] pixel_0_after;
    wire [255:0] pixel_1_before;
    wire [255:0] pixel_1_after;
    wire         stop_merge_before;
    wire         stop_merge_after;
    wire         load_write_before;
    wire         load_write_after;
    wire [2:0]   load_memory_before;
    wire [2:0]   load_memory_after;
    wire [7:0]   load_address_before;
    wire [7:0]   load_address_after;
    wire [127:0] load_data_before;
    wire [127:0] load_data_after;
    wire         load_accepted_before;
    wire         load_accepted_after;
    wire         status_due_before;
    wire         status_due_after;
    wire [7:0]   status_flags_before;
    wire [7:0]   status_flags_after;
    wire         irq_on_done_before;
    wire         irq_on_done_after;

    stream_in_before u_before (
        .clk               (clk),
        .reset             (reset),
        .scan_enable       (scan_enable),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (tready_before),
        .job_start         (job_start_before),
        .input_channels    (input_channels_before),
        .expanded_channels (expanded_channels_before),
        .output_channels   (output_channels_before),
        .reduced_channels  (reduced_channels_before),
        .height            (height_before),
        .strips            (strips_before),
        .relu_expansion    (relu_expansion_before),
        .relu_depthwise    (relu_depthwise_before),
        .pool_record       (pool_record_before),
        .strip_pending     (strip_pending_before),
        .strip_pass        (strip_pass_before),
        .strip_index       (strip_index_before),
        .strip_width       (strip_width_before),
        .strip_take        (strip_take),
        .pixel_valid       (pixel_valid_before),
        .pixel_0           (pixel_0_before),
        .pixel_1           (pixel_1_before),
        .pixel_release     (pixel_release),
        .release_buffer    (release_buffer),
        .stop_merge        (stop_merge_before),
        .load_write        (load_write_before),
        .load_memory       (load_memory_before),
        .load_address      (load_address_before),
        .load_data         (load_data_before),
        .load_accepted     (load_accepted_before),
        .datapath_idle     (datapath_idle),
        .status_due        (status_due_before),
        .status_flags      (status_flags_before),
        .status_push       (status_push),
        .status_taken      (status_taken),
        .irq_on_done       (irq_on_done_before)
    );

    stream_in_after u_after (
        .clk               (clk),
        .reset             (reset),
        .scan_enable       (scan_enable),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (tready_after),
        .job_start         (job_start_after),
        .input_channels    (input_channels_after),
        .expanded_channels (expanded_channels_after),
        .output_channels   (output_channels_after),
        .reduced_channels  (reduced_channels_after),
        .height            (height_after),
        .strips            (strips_after),
        .relu_expansion    (relu_expansion_after),
        .relu_depthwise    (relu_depthwise_after),
        .pool_record       (pool_record_after),
        .strip_pending     (strip_pending_after),
        .strip_pass        (strip_pass_after),
        .strip_index       (strip_index_after),
        .strip_width       (strip_width_after),
        .strip_take        (strip_take),
        .pixel_valid       (pixel_valid_after),
        .pixel_0           (pixel_0_after),
        .pixel_1           (pixel_1_after),
        .pixel_release     (pixel_release),
        .release_buffer    (release_buffer),
        .stop_merge        (stop_merge_after),
        .load_write        (load_write_after),
        .load_memory       (load_memory_after),
        .load_address      (load_address_after),
        .load_data         (load_data_after),
        .load_accepted     (load_accepted_after),
        .datapath_idle     (datapath_idle),
        .status_due        (status_due_after),
        .status_flags      (status_flags_after),
        .status_push       (status_push),
        .status_taken      (status_taken),
        .irq_on_done       (irq_on_done_after)
    );

`ifdef CONTROL
    // Port and control outputs, for every input sequence
    always @* begin
        assert (tready_after == tready_before);
        assert (job_start_after == job_start_before);
        assert (input_channels_after == input_channels_before);
        assert (expanded_channels_after == expanded_channels_before);
        assert (output_channels_after == output_channels_before);
        assert (reduced_channels_after == reduced_channels_before);
        assert (height_after == height_before);
        assert (strips_after == strips_before);
        assert (relu_expansion_after == relu_expansion_before);
        assert (relu_depthwise_after == relu_depthwise_before);
        assert (pool_record_after == pool_record_before);
        assert (strip_pending_after == strip_pending_before);
        assert (strip_pass_after == strip_pass_before);
        assert (strip_index_after == strip_index_before);
        assert (strip_width_after == strip_width_before);
        assert (pixel_valid_after == pixel_valid_before);
        assert (stop_merge_after == stop_merge_before);
        assert (load_write_after == load_write_before);
        assert (load_memory_after == load_memory_before);
        assert (load_address_after == load_address_before);
        assert (load_accepted_after == load_accepted_before);
        assert (status_due_after == status_due_before);
        assert (status_flags_after == status_flags_before);
        assert (irq_on_done_after == irq_on_done_before);
    end
`endif

`ifdef DATA
    // Slot contents wherever a reader can take them
    // The expansion array reads a buffer only while it is valid, and the
    // upper beat only when a pixel has two beats (more than 16 input channels).
    // The memories take load_data only with load_write.
    wire two_beats;

    assign two_beats = input_channels_before > 6'd16;

    always @* begin
        if (load_write_before) begin
            assert (load_data_after == load_data_before);
        end
        if (pixel_valid_before[0]) begin
            assert (pixel_0_after[127:0] == pixel_0_before[127:0]);
        end
        if (pixel_valid_before[0] && two_beats) begin
            assert (pixel_0_after[255:128] == pixel_0_before[255:128]);
        end
        if (pixel_valid_before[1]) begin
            assert (pixel_1_after[127:0] == pixel_1_before[127:0]);
        end
        if (pixel_valid_before[1] && two_beats) begin
            assert (pixel_1_after[255:128] == pixel_1_before[255:128]);
        end
    end

    // Host rule of AXI4-Stream: a beat that waits keeps its data and tlast
    reg         waiting_q = 1'b0;
    reg [127:0] waiting_data_q;
    reg         waiting_last_q;

    always @(posedge clk) begin
        waiting_q <= s_axis_tvalid && !tready_before && !reset;
        waiting_data_q <= s_axis_tdata;
        waiting_last_q <= s_axis_tlast;
    end

    always @* begin
        if (waiting_q) begin
            assume (s_axis_tvalid && s_axis_tdata == waiting_data_q && s_axis_tlast == waiting_last_q);
        end
    end

    // The top's datapath_idle, which holds no valid buffer and no pending strip
    always @* begin
        if (datapath_idle) begin
            assume (pixel_valid_before == 2'b00 && !strip_pending_before);
        end
    end
`endif

endmodule

// Clock gate with its latch, in place of the kit's cell
module clock_gate (
    input  clk,
    input  enable,
    input  scan_enable,
    output gated_clk
);

    reg open;

    always @* begin
        if (!clk) begin
            open = enable || scan_enable;
        end
    end

    assign gated_clk = clk && open;

endmodule
