// Requantizer: sat8((acc * M + 2^(S-1)) >>> S), optional ReLU.
// The 32x16 multiply is split into two 32x8 products in the first stage,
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

    // Stage 1: partial products
    logic signed [40:0] low_product_q;
    logic signed [40:0] high_product_q;
    logic [4:0]         shift_1_q;
    logic               relu_1_q;
    logic               gate_1_q;

    always_ff @(posedge clk) begin
        low_product_q <= accumulator * $signed({1'b0, record.multiplier[7:0]});
        high_product_q <= accumulator * $signed({1'b0, record.multiplier[15:8]});
        shift_1_q <= record.shift;
        relu_1_q <= relu;
        gate_1_q <= gate_clamp;
    end

    // Stage 2: full product plus rounding constant
    logic signed [47:0] rounding;
    logic signed [47:0] sum_q;
    logic [4:0]         shift_2_q;
    logic               relu_2_q;
    logic               gate_2_q;

    always_comb begin
        rounding = '0;
        if (shift_1_q != 5'd0) begin
            rounding[shift_1_q - 5'd1] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        sum_q <= 48'(low_product_q) + (48'(high_product_q) <<< 8) + rounding;
        shift_2_q <= shift_1_q;
        relu_2_q <= relu_1_q;
        gate_2_q <= gate_1_q;
    end

    // Stage 3: arithmetic shift and clamp
    logic signed [47:0] shifted;
    logic               above;
    logic               below;
    logic signed [8:0]  clamped;

    always_comb begin
        shifted = sum_q >>> shift_2_q;
        below = shifted < -48'sd128;
        if (gate_2_q) begin
            above = shifted > 48'sd128;
        end else begin
            above = shifted > 48'sd127;
        end
        if (below || (relu_2_q && shifted[47])) begin
            clamped = relu_2_q ? 9'sd0 : -9'sd128;
        end else if (above) begin
            clamped = gate_2_q ? 9'sd128 : 9'sd127;
        end else begin
            clamped = shifted[8:0];
        end
    end

    always_ff @(posedge clk) begin
        result <= clamped;
    end

endmodule
