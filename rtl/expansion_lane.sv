// One expansion MAC lane: operand registers, 8x8 product, INT32 accumulator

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

    always_ff @(posedge clk) begin
        activation_q <= activation;
        weight_q <= weight;
        product_q <= activation_q * weight_q;
        if (accumulate) begin
            if (accumulate_first) begin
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
