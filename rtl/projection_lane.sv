// One projection MAC lane with two accumulators, for outputs j and j + 16.
// The accumulate controls arrive a cycle early and are registered per lane.

module projection_lane (
    input  logic               clk,
    input  logic [7:0]         operand,
    input  logic [7:0]         weight,
    input  logic               accumulate,
    input  logic               accumulate_first,
    input  logic               accumulate_high,
    input  logic               result_load,
    output logic signed [31:0] result_low,
    output logic signed [31:0] result_high
);

    logic signed [7:0]       operand_q;
    logic signed [7:0]       weight_q;
    logic signed [15:0]      product_q;
    logic signed [1:0][31:0] accumulator_q;
    logic                    accumulate_q;
    logic                    first_q;
    logic                    high_q;

    always_ff @(posedge clk) begin
        operand_q <= operand;
        weight_q <= weight;
        product_q <= operand_q * weight_q;
        accumulate_q <= accumulate;
        first_q <= accumulate_first;
        high_q <= accumulate_high;
        if (accumulate_q) begin
            if (first_q) begin
                accumulator_q[high_q] <= 32'(product_q);
            end else begin
                accumulator_q[high_q] <= accumulator_q[high_q] + 32'(product_q);
            end
        end
        if (result_load) begin
            result_low <= accumulator_q[0];
            result_high <= accumulator_q[1];
        end
    end

endmodule
