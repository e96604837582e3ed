// One depthwise MAC lane: nine taps into a 20-bit accumulator. The
// accumulate controls arrive a cycle early and are registered per lane.

module depthwise_lane (
    input  logic               clk,
    input  logic [7:0]         operand,
    input  logic [7:0]         weight,
    input  logic               accumulate,
    input  logic               accumulate_first,
    input  logic               result_load,
    output logic signed [19:0] result
);

    logic signed [7:0]  operand_q;
    logic signed [7:0]  weight_q;
    logic signed [15:0] product_q;
    logic signed [19:0] accumulator_q;
    logic               accumulate_q;
    logic               first_q;

    always_ff @(posedge clk) begin
        operand_q <= operand;
        weight_q <= weight;
        product_q <= operand_q * weight_q;
        accumulate_q <= accumulate;
        first_q <= accumulate_first;
        if (accumulate_q) begin
            if (first_q) begin
                accumulator_q <= 20'(product_q);
            end else begin
                accumulator_q <= accumulator_q + 20'(product_q);
            end
        end
        if (result_load) begin
            result <= accumulator_q;
        end
    end

endmodule
