// Requantizer: sat8((acc * M + 2^(S-1)) >>> S), optional ReLU.
// The 32x16 multiply is split into four 16x8 products in the first stage,
// summed with the rounding constant in the second, and shifted and clamped
// in the third, so one result leaves every cycle three cycles after its
// operands. In gate mode the upper clamp is 128, which the scale needs.

module requantizer
    import peipus_pkg::*;
(
    input  logic              clk,
    input  logic signed [31:0] accumulator,
    input  record_t           record,
    input  logic              relu,
    input  logic              gate_clamp,
    output logic signed [8:0] result
);

    // Stage 1: four 16x8 partial products and the rounding constant
    logic [23:0]        product_00_q;
    logic [23:0]        product_01_q;
    logic signed [24:0] product_10_q;
    logic signed [24:0] product_11_q;
    logic [30:0]        rounding_q;
    logic [4:0]         shift_1_q;
    logic               relu_1_q;
    logic               gate_1_q;
    logic [30:0]        rounding;

    always_comb begin
        rounding = '0;
        if (record.shift != 5'd0) begin
            rounding[record.shift - 5'd1] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        product_00_q <= accumulator[15:0] * record.multiplier[7:0];
        product_01_q <= accumulator[15:0] * record.multiplier[15:8];
        product_10_q <= $signed(accumulator[31:16]) * $signed({1'b0, record.multiplier[7:0]});
        product_11_q <= $signed(accumulator[31:16]) * $signed({1'b0, record.multiplier[15:8]});
        rounding_q <= rounding;
        shift_1_q <= record.shift;
        relu_1_q <= relu;
        gate_1_q <= gate_clamp;
    end

    // Stage 2: full 48-bit product plus rounding constant
    logic signed [47:0] sum_q;
    logic [4:0]         shift_2_q;
    logic               relu_2_q;
    logic               gate_2_q;

    always_ff @(posedge clk) begin
        sum_q <= 48'(product_00_q) + (48'(product_01_q) << 8) + (48'(product_10_q) <<< 16)
               + (48'(product_11_q) <<< 24) + 48'(rounding_q);
        shift_2_q <= shift_1_q;
        relu_2_q <= relu_1_q;
        gate_2_q <= gate_1_q;
    end

    // Stage 3: arithmetic shift and clamp. The range check looks at the bits
    // above the result in the unshifted sum, so it runs beside the shifter.
    logic signed [8:0]  shifted;
    logic [39:0]        above_result;
    logic [39:0]        differs;
    logic               negative;
    logic               overflow;
    logic signed [8:0]  clamped;

    always_comb begin
        shifted = 9'(sum_q >>> shift_2_q);
        negative = sum_q[47];
        for (int i = 0; i < 40; i++) begin
            above_result[i] = 6'(i) >= 6'(shift_2_q);
            differs[i] = sum_q[i + 7] != negative;
        end
        overflow = |(differs & above_result);
        if (negative && (overflow || relu_2_q)) begin
            clamped = relu_2_q ? 9'sd0 : -9'sd128;
        end else if (overflow) begin
            clamped = gate_2_q ? 9'sd128 : 9'sd127;
        end else begin
            clamped = shifted;
        end
    end

    always_ff @(posedge clk) begin
        result <= clamped;
    end

endmodule
