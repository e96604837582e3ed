// Projection array: sixteen MAC lanes that serve outputs j and j + 16 with one
// multiplier and two accumulators. Each operand arrives once from the scale
// path or the gate, and when the second accumulator is in use it is replayed
// sixteen cycles later from a delay line. The weights come from the
// projection memory or, for the gate, from the gate channel register.

module projection_array
    import peipus_pkg::*;
(
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_enable,
    input  logic               active,

    input  logic [7:0]         operand,
    input  logic               operand_valid,
    input  logic               operand_first,
    input  logic               operand_high,
    input  logic               operand_replay,
    input  logic               gate_weights,
    input  logic [127:0]       projection_data,
    input  logic [127:0]       gate_data,

    input  logic               result_load,
    input  logic [4:0]         drain_select,
    output logic signed [31:0] drain_result
);

    logic lane_clock;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (active),
        .scan_enable (scan_enable),
        .gated_clk   (lane_clock)
    );

    // Replay line, sixteen cycles deep
    logic [7:0] replay_q [16];
    logic [7:0] lane_operand;

    always_ff @(posedge lane_clock) begin
        replay_q[0] <= operand;
        for (int i = 1; i < 16; i++) begin
            replay_q[i] <= replay_q[i - 1];
        end
    end

    assign lane_operand = operand_replay ? replay_q[15] : operand;

    // MAC controls, one cycle ahead of the lane copies
    logic valid_q;
    logic first_q;
    logic high_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        first_q <= operand_first;
        high_q <= operand_high;
    end

    // Lanes
    logic [127:0]       lane_weights;
    logic signed [31:0] result_low [LANES];
    logic signed [31:0] result_high [LANES];

    assign lane_weights = gate_weights ? gate_data : projection_data;

    for (genvar j = 0; j < LANES; j++) begin : lane
        projection_lane u_lane (
            .clk              (lane_clock),
            .operand          (lane_operand),
            .weight           (lane_weights[8 * j +: 8]),
            .accumulate       (valid_q),
            .accumulate_first (first_q),
            .accumulate_high  (high_q),
            .result_load      (result_load),
            .result_low       (result_low[j]),
            .result_high      (result_high[j])
        );
    end

    // Drain, output 16k + j
    assign drain_result = drain_select[4] ? result_high[drain_select[3:0]] : result_low[drain_select[3:0]];

endmodule
