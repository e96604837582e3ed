// One expansion MAC lane: operand registers, 8x8 product, INT32 accumulator.
// The accumulate controls arrive a cycle early and are registered per lane,
// so one shared register does not drive all sixteen accumulators.

module expansion_lane (
    input  logic               clk,
    input  logic [7:0]         activation,
    input  logic [7:0]         weight,
    input  logic               accumulate,
    input  logic               accumulate_first,
    input  logic               result_load,
    output logic signed [31:0] result
);

    logic signed [7:0]  activation_q;
    logic signed [7:0]  weight_q;
    logic signed [15:0] product_q;
    logic signed [31:0] accumulator_q;
    logic               accumulate_q;
    logic               first_q;

    always_ff @(posedge clk) begin
        activation_q <= activation;
        weight_q <= weight;
        product_q <= activation_q * weight_q;
        accumulate_q <= accumulate;
        first_q <= accumulate_first;
        if (accumulate_q) begin
            if (first_q) begin
                accumulator_q <= 32'(product_q);
            end else begin
                accumulator_q <= accumulator_q + 32'(product_q);
            end
        end
        if (result_load) begin
            result <= accumulator_q;
        end
    end

endmodule
