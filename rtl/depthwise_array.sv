// Depthwise array: sixteen single-MAC lanes, one channel each, that run the
// nine taps of a group from the line buffer operands and the tap words of the
// depthwise memory. It also owns that memory's read port, which serves in each
// 16-cycle phase the three Rexp words, the nine tap words and the three Rdw
// words of three different slots, plus the gate's Rge words while the gate
// runs alone. The 20-bit results are drained into the depthwise requantizer
// while the next group runs.

module depthwise_array
    import peipus_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_enable,

    // Each unit reads its own offsets of the schedule and fields of the slots
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCHEDULE_LENGTH-1:0] schedule,
    input  slot_t                      drain_slot,
    input  slot_t                      depthwise_slot,
    input  slot_t                      requant_slot,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic                       gate_read,
    input  logic [7:0]                 gate_address,

    output logic                       memory_enable,
    output logic [7:0]                 memory_address,
    input  logic [127:0]               memory_data,

    input  logic [127:0]               tap_operand,

    output logic signed [31:0]         requant_accumulator,
    output record_t                    requant_record,
    output logic                       result_valid,
    output logic [3:0]                 result_lane
);

    // Depthwise memory schedule
    logic       read_request;
    logic [7:0] read_address;

    always_comb begin
        read_request = 1'b1;
        read_address = '0;
        case (1'b1)
            schedule[1]:  read_address = RECORD_EXPANSION_BASE + 8'(3 * drain_slot.group);
            schedule[7]:  read_address = RECORD_EXPANSION_BASE + 8'(3 * drain_slot.group) + 8'd1;
            schedule[13]: read_address = RECORD_EXPANSION_BASE + 8'(3 * drain_slot.group) + 8'd2;
            schedule[10]: read_address = 8'(9 * depthwise_slot.group);
            schedule[11]: read_address = 8'(9 * depthwise_slot.group) + 8'd1;
            schedule[12]: read_address = 8'(9 * depthwise_slot.group) + 8'd2;
            schedule[14]: read_address = 8'(9 * depthwise_slot.group) + 8'd3;
            schedule[16]: read_address = 8'(9 * depthwise_slot.group) + 8'd4;
            schedule[18]: read_address = 8'(9 * depthwise_slot.group) + 8'd5;
            schedule[19]: read_address = 8'(9 * depthwise_slot.group) + 8'd6;
            schedule[20]: read_address = 8'(9 * depthwise_slot.group) + 8'd7;
            schedule[22]: read_address = 8'(9 * depthwise_slot.group) + 8'd8;
            schedule[25]: read_address = RECORD_DEPTHWISE_BASE + 8'(3 * depthwise_slot.group);
            schedule[31]: read_address = RECORD_DEPTHWISE_BASE + 8'(3 * requant_slot.group) + 8'd1;
            schedule[37]: read_address = RECORD_DEPTHWISE_BASE + 8'(3 * requant_slot.group) + 8'd2;
            gate_read:    read_address = gate_address;
            default:      read_request = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            memory_enable <= 1'b0;
        end else begin
            memory_enable <= read_request;
        end
    end

    always_ff @(posedge clk) begin
        if (read_request) begin
            memory_address <= read_address;
        end
    end

    // Lanes: capture at 12, 13, 14, 16, 18, 20, 21, 22 and 24, accumulate two
    // cycles later, with the controls handed to the lanes a cycle ahead
    localparam int RESULT_LOAD = 27;

    logic               lane_clock;
    logic               lane_enable;
    logic               accumulate;
    logic signed [19:0] lane_result [LANES];

    assign lane_enable = |schedule[RESULT_LOAD:12];
    assign accumulate = schedule[13] || schedule[14] || schedule[15] || schedule[17] || schedule[19]
                     || schedule[21] || schedule[22] || schedule[23] || schedule[25];

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .scan_enable (scan_enable),
        .gated_clk   (lane_clock)
    );

    for (genvar j = 0; j < LANES; j++) begin : lane
        depthwise_lane u_lane (
            .clk              (lane_clock),
            .operand          (tap_operand[8 * j +: 8]),
            .weight           (memory_data[8 * j +: 8]),
            .accumulate       (accumulate),
            .accumulate_first (schedule[13]),
            .result_load      (schedule[RESULT_LOAD]),
            .result           (lane_result[j])
        );
    end

    // Rdw record words
    logic [125:0] record_hold_q;

    always_ff @(posedge clk) begin
        if (schedule[27] || schedule[33] || schedule[39]) begin
            record_hold_q <= memory_data[125:0];
        end
    end

    // Drain into the requantizer, lane j at offset 28 + j
    logic       drain_q;
    logic [3:0] drain_lane_q;
    logic [2:0] drain_field_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            drain_q <= 1'b0;
        end else if (schedule[RESULT_LOAD]) begin
            drain_q <= 1'b1;
        end else if (drain_lane_q == 4'd15) begin
            drain_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (schedule[RESULT_LOAD]) begin
            drain_lane_q <= '0;
            drain_field_q <= '0;
        end else if (drain_q) begin
            drain_lane_q <= drain_lane_q + 4'd1;
            drain_field_q <= (drain_field_q == 3'd5) ? 3'd0 : drain_field_q + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_q) begin
            requant_accumulator <= 32'(lane_result[drain_lane_q]);
            requant_record <= record_hold_q[21 * drain_field_q +: 21];
        end
    end

    // Requantizer occupancy and lane number of each result
    logic [3:0]      requant_stage_q;
    logic [3:0][3:0] requant_lane_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            requant_stage_q <= '0;
        end else begin
            requant_stage_q <= {requant_stage_q[2:0], drain_q};
        end
    end

    always_ff @(posedge clk) begin
        requant_lane_q <= {requant_lane_q[2:0], drain_lane_q};
    end

    assign result_valid = requant_stage_q[3];
    assign result_lane = requant_lane_q[3];

    // One reader of the depthwise memory per cycle. Checks hold from the first
    // reset on, and an unknown state before it is not judged.
    single_reader : assert property (@(posedge clk)
        disable iff (reset !== 1'b0 || $isunknown({schedule, gate_read}))
        $onehot0({schedule[1], schedule[7], schedule[13], schedule[10], schedule[11], schedule[12],
                  schedule[14], schedule[16], schedule[18], schedule[19], schedule[20], schedule[22],
                  schedule[25], schedule[31], schedule[37], gate_read}));

endmodule
