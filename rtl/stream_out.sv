// Output stream: a head register that drives the port, a queue of eight
// beats behind it, the status beat, and the done and irq sideband. The head is
// refilled in the cycle after it is taken, so m_axis_tready only reaches a
// few control registers. One beat every two cycles is more than any pixel
// rate needs.

module stream_out
    import peipus_pkg::*;
(
    input  logic         clk,
    input  logic         reset,

    input  logic         beat_push,
    input  logic [127:0] beat_data,
    input  logic         beat_last,

    input  logic         status_push,
    input  logic [7:0]   status_flags,
    output logic         status_room,

    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,

    output logic         beat_taken,
    output logic         status_taken,

    output logic         done,
    output logic         irq,
    input  logic         irq_clear
);

    localparam int QUEUE = OUTPUT_ENTRIES - 1;
    localparam int COUNT_BITS = $clog2(QUEUE + 1);

    logic [127:0] queue_data_q [QUEUE];
    logic         queue_last_q [QUEUE];
    logic         queue_status_q [QUEUE];
    logic [COUNT_BITS-1:0] queue_count_q;
    logic [127:0] head_data_q;
    logic         head_last_q;
    logic         head_status_q;
    logic         head_valid_q;

    logic         push;
    logic         pop;
    logic         refill;
    logic [COUNT_BITS-1:0] push_slot;
    logic [127:0] push_data;
    logic         push_last;

    assign push = beat_push || status_push;
    assign push_data = status_push ? {STATUS_TAG, 112'd0, status_flags} : beat_data;
    assign push_last = status_push || beat_last;
    assign pop = head_valid_q && m_axis_tready && !reset;
    assign refill = !head_valid_q && queue_count_q != '0;
    assign push_slot = queue_count_q - COUNT_BITS'(refill);

    // Head register
    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid_q <= 1'b0;
            head_last_q <= 1'b0;
            head_status_q <= 1'b0;
        end else if (refill) begin
            head_valid_q <= 1'b1;
            head_last_q <= queue_last_q[0];
            head_status_q <= queue_status_q[0];
        end else if (pop) begin
            head_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (refill) begin
            head_data_q <= queue_data_q[0];
        end
    end

    // Queue, shifted toward the head on a refill
    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count_q <= '0;
        end else begin
            queue_count_q <= queue_count_q - COUNT_BITS'(refill) + COUNT_BITS'(push);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < QUEUE; i++) begin
            if (push && push_slot == COUNT_BITS'(i)) begin
                queue_data_q[i] <= push_data;
                queue_last_q[i] <= push_last;
                queue_status_q[i] <= status_push;
            end else if (refill && i < QUEUE - 1) begin
                queue_data_q[i] <= queue_data_q[(i + 1) % QUEUE];
                queue_last_q[i] <= queue_last_q[(i + 1) % QUEUE];
                queue_status_q[i] <= queue_status_q[(i + 1) % QUEUE];
            end
        end
    end

    assign m_axis_tdata = head_data_q;
    assign m_axis_tvalid = head_valid_q;
    assign m_axis_tlast = head_last_q;
    assign status_room = 32'(queue_count_q) + 32'(head_valid_q) < OUTPUT_ENTRIES;
    assign beat_taken = pop && !head_status_q;
    assign status_taken = pop && head_status_q;

    // Sideband, high the cycle after the status beat is taken
    always_ff @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
            irq <= 1'b0;
        end else begin
            done <= status_taken;
            if (status_taken && head_data_q[ERROR_ANY]) begin
                irq <= 1'b1;
            end else if (irq_clear) begin
                irq <= 1'b0;
            end
        end
    end

    // Checks hold from the first reset on, and an unknown state before it is not judged
    single_push : assert property (@(posedge clk) disable iff (reset !== 1'b0 || $isunknown({beat_push, status_push}))
        !(beat_push && status_push));
    no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || $isunknown({push, refill, queue_count_q}))
        !(push && !refill && queue_count_q == COUNT_BITS'(QUEUE)));

endmodule
