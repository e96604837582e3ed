// Expansion array: sixteen MAC lanes that take one activation byte and one
// weight word a cycle, word g * cin + c. A slot runs cin MAC cycles, then the
// result registers take the sums three cycles after the next slot starts and
// are drained into the expansion requantizer, one lane a cycle, while the
// next group accumulates. The Rexp records come from the depthwise memory
// just before the lanes that use them.

module expansion_array
    import peipus_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_enable,

    input  logic                       issue,
    // Each unit reads its own offsets of the schedule and fields of the slot
    /* verilator lint_off UNUSEDSIGNAL */
    input  slot_t                      next_slot,
    input  logic [SCHEDULE_LENGTH-1:0] schedule,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [5:0]                 input_channels,

    input  logic [255:0]               pixel_0,
    input  logic [255:0]               pixel_1,

    output logic                       weight_enable,
    output logic [7:0]                 weight_address,
    input  logic [127:0]               weight_data,
    input  logic [125:0]               record_data,

    output logic signed [31:0]         requant_accumulator,
    output record_t                    requant_record,
    output logic                       result_valid
);

    // Weight address and activation index
    logic       mac_q;
    logic [4:0] index_q;
    logic [7:0] address_q;
    logic [7:0] group_base_q;
    logic       buffer_q;
    logic [7:0] group_base;

    assign group_base = next_slot.first_group ? 8'd0 : group_base_q + 8'(input_channels);

    always_ff @(posedge clk) begin
        if (reset) begin
            mac_q <= 1'b0;
        end else if (issue && next_slot.compute) begin
            mac_q <= 1'b1;
        end else if (mac_q && index_q == 5'(input_channels - 6'd1)) begin
            mac_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue && next_slot.compute) begin
            index_q <= '0;
            address_q <= group_base;
            group_base_q <= group_base;
            buffer_q <= next_slot.buffer;
        end else if (mac_q) begin
            index_q <= index_q + 5'd1;
            address_q <= address_q + 8'd1;
        end
    end

    assign weight_enable = mac_q;
    assign weight_address = address_q;

    // Shared activation register ahead of the lane copies
    logic [7:0]   activation_select_q;
    logic [255:0] pixel;

    assign pixel = buffer_q ? pixel_1 : pixel_0;

    always_ff @(posedge clk) begin
        if (mac_q) begin
            activation_select_q <= pixel[8 * index_q +: 8];
        end
    end

    // MAC control pipeline
    logic [2:0] mac_valid_q;
    logic [1:0] mac_first_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            mac_valid_q <= '0;
            mac_first_q <= '0;
        end else begin
            mac_valid_q <= {mac_valid_q[1:0], mac_q};
            mac_first_q <= {mac_first_q[0], mac_q && index_q == 5'd0};
        end
    end

    // Lanes
    localparam int RESULT_LOAD = 3;

    logic               lane_clock;
    logic               lane_enable;
    logic signed [31:0] lane_result [LANES];

    assign lane_enable = mac_q || (|mac_valid_q) || schedule[RESULT_LOAD];

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .scan_enable (scan_enable),
        .gated_clk   (lane_clock)
    );

    for (genvar j = 0; j < LANES; j++) begin : lane
        expansion_lane u_lane (
            .clk              (lane_clock),
            .activation       (activation_select_q),
            .weight           (weight_data[8 * j +: 8]),
            .accumulate       (mac_valid_q[1]),
            .accumulate_first (mac_first_q[1]),
            .result_load      (schedule[RESULT_LOAD]),
            .result           (lane_result[j])
        );
    end

    // Rexp record words, loaded as the depthwise memory returns them
    logic [125:0] record_hold_q;

    always_ff @(posedge clk) begin
        if (schedule[3] || schedule[9] || schedule[15]) begin
            record_hold_q <= record_data;
        end
    end

    // Drain into the requantizer, lane j at offset 4 + j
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
            requant_accumulator <= lane_result[drain_lane_q];
            requant_record <= record_hold_q[21 * drain_field_q +: 21];
        end
    end

    // Requantizer occupancy, result three cycles after the input
    logic [3:0] requant_stage_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            requant_stage_q <= '0;
        end else begin
            requant_stage_q <= {requant_stage_q[2:0], drain_q};
        end
    end

    assign result_valid = requant_stage_q[3];

endmodule
