// Output stream: a four-beat queue whose head drives the port, the status
// beat, and the done and irq sideband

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

    localparam int DEPTH = 4;

    logic [127:0] data_q [DEPTH];
    logic         last_q [DEPTH];
    logic         status_q [DEPTH];
    logic         valid_q [DEPTH];

    logic         push;
    logic         pop;
    logic [127:0] push_data;
    logic         push_last;
    logic [2:0]   count;

    assign push = beat_push || status_push;
    assign push_data = status_push ? {STATUS_TAG, 112'd0, status_flags} : beat_data;
    assign push_last = status_push || beat_last;
    assign pop = valid_q[0] && m_axis_tready && !reset;

    always_comb begin
        count = '0;
        for (int i = 0; i < DEPTH; i++) begin
            count = count + 3'(valid_q[i]);
        end
    end

    // Control of each entry
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < DEPTH; i++) begin
                valid_q[i] <= 1'b0;
                last_q[i] <= 1'b0;
                status_q[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (push && 3'(i) == count - 3'(pop)) begin
                    valid_q[i] <= 1'b1;
                    last_q[i] <= push_last;
                    status_q[i] <= status_push;
                end else if (pop) begin
                    valid_q[i] <= (i < DEPTH - 1) ? valid_q[(i + 1) % DEPTH] : 1'b0;
                    last_q[i] <= (i < DEPTH - 1) ? last_q[(i + 1) % DEPTH] : 1'b0;
                    status_q[i] <= (i < DEPTH - 1) ? status_q[(i + 1) % DEPTH] : 1'b0;
                end
            end
        end
    end

    // Data of each entry
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push && 3'(i) == count - 3'(pop)) begin
                data_q[i] <= push_data;
            end else if (pop && i < DEPTH - 1) begin
                data_q[i] <= data_q[(i + 1) % DEPTH];
            end
        end
    end

    assign m_axis_tdata = data_q[0];
    assign m_axis_tvalid = valid_q[0];
    assign m_axis_tlast = last_q[0];
    assign status_room = count < 3'(DEPTH);
    assign beat_taken = pop && !status_q[0];
    assign status_taken = pop && status_q[0];

    // Sideband, high the cycle after the status beat is taken
    always_ff @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
            irq <= 1'b0;
        end else begin
            done <= status_taken;
            if (status_taken && data_q[0][ERROR_ANY]) begin
                irq <= 1'b1;
            end else if (irq_clear) begin
                irq <= 1'b0;
            end
        end
    end

    // Checks hold from the first reset on, and an unknown state before it is not judged
    single_push : assert property (@(posedge clk) disable iff (reset !== 1'b0 || $isunknown({beat_push, status_push}))
        !(beat_push && status_push));
    no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || $isunknown({push, pop, count}))
        !(push && !pop && count == 3'(DEPTH)));

endmodule
